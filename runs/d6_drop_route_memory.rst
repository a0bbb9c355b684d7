Run d6: the drop's detailed routes with jemalloc
================================================

Run d6 finishes the drop revision's layout in the build folder of run p16
(``runs/p16_route_memory.rst``), with every detailed route preloading
jemalloc (``doc/flow.rst``, section "Memory of the detailed route"). It
measures the drop's routes, which run p16 left unmeasured, to find what one
revision's stages need when nothing runs beside them: that is what
``make signoff`` needs on a machine of 47 GiB without swap, where it now
builds and signs off the revisions one after the other.
The RTL is that of ``6774a5d``, as in runs p15, d5 and p16. The flow's
inputs are those of run p16 (``1aa2bea`` but for the allocator of the
detailed routes); the commits after it change no input of a flow stage.

The run used the make files' thread counts (12 threads from the clock tree
on), on the machine of 47 GiB with its 16 GiB swap file, on 2026-12-25 and
26, from 22:44 UTC. The run was alone on the machine until 02:49 UTC, after
its last detailed route had ended; from then a local ``.ci/run`` on a clean
clone went beside the clock stage's last check and the swap.

Command:

- ``make route REVISION=drop && make final REVISION=drop && make eco
  REVISION=drop``, at ``1c442cd``, from 22:44 to 03:07 UTC; the stages up
  to the global route were kept by their stamps from run p16, which built
  them.

The machine's memory was sampled every 10 seconds (``free`` and the
largest ``openroad`` process's resident size).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run d6 (jemalloc)
     - Run d5 (glibc)
   * - Detailed route
     - 48 minutes; 0 violations; 1,240,898 um of wire after iteration 0,
       as run d5's record gives, 1,237,870 um at the end; ``Peak memory:
       35797924KB`` (34.1 GiB); 3.2 GB before iteration 0 and 4.7 GB after
       it
     - 58 minutes; peak 39.7 GB
   * - Final report
     - 7 minutes; macro clock check PASS
     - 8 minutes
   * - ECO, first round
     - repair as on run d5: from -27.4 ps at SS and -9.5 ps hold at FF to
       +5.0 ps and +10.0 ps by its estimate, with 80 new and 79 resized
       cells; the detailed route's first attempt stopped with DRT-1231 on
       ``g_link[0].u_tx_port.corrected_head$_DFF_P_/D`` after 24 minutes
       (``Peak memory: 36405460KB``, 34.7 GiB), as on run d5, and the
       second routed clean in 29.1 minutes (``Peak memory: 36377724KB``,
       34.7 GiB; 4.2 GB before iteration 0 and 7.8 GB after it); 78
       minutes in all; its extraction read -68.0 ps at SS, as run d5's
     - the second attempt 26 minutes, 40.3 GB; -68.0 ps at SS
   * - ECO, second round
     - repair as on run d5: nothing kept out, +15.2 ps at SS by its
       estimate with 2 new and 179 resized cells; detailed route clean at
       the first attempt, 30.4 minutes, ``Peak memory: 43389744KB``
       (41.4 GiB); 11.1 GB before iteration 0 and 14.9 GB after it; the
       machine's memory in use peaked at 43,101 MB (``free``); 62 minutes
       in all
     - 29 minutes, 42.7 GB
   * - Clock stage
     - 18 clock pins over the 50 ps target (worst 80.2 ps at TT) moved to
       nearer leaf nets and wires taken off 7 nets, as on run d5; 47.2 ps
       on the estimate; detailed route clean, 26.6 minutes, ``Peak memory:
       43423240KB`` (41.4 GiB); 11.2 GB before iteration 0 and 14.3 GB
       after it; the machine's memory in use peaked at 42,973 MB; the check
       on its extraction read 47.2 ps with no pin over the target; 41
       minutes in all
     - 18 pins moved; route of 7 nets 26 minutes, peak 47.3 GB; 47.2 ps
   * - Threshold-voltage swap
     - 7 cells in one round, from -8.3 to +4.2 ps at SS; its check read
       hold +10.8 ps (SS) and +8.6 ps (FF) in func and +10.0 ps (FF) in
       shift; 13 minutes; macro clock check PASS on the final database
     - 7 cells in one round, from -8.3 to +4.2 ps at SS; the same hold
       figures

From 01:34 UTC, in the second round's route with 32 GB in use, the swap
file held 1 MB; at no sample was more than 1 MB of swap in use.

.. image:: d6_final.png
   :alt: Run d6's drop after the threshold-voltage swap (M1, M4 and M5 shown)

The picture is the final database after the swap, drawn with
``flow/scripts/save_image.tcl`` and reduced to 800 pixels.

The second round's guides
-------------------------

The second round's detailed route reads 46,274,003 route guides
(``DRT-0157``), against 2,867,835 in the first round and 1,511,115 in the
flow's route, and its repaired database (``5_0_eco_repair.odb``) is
1.86 GB, against 336 MB for the first round's final database that it
starts from. The base's second round on run p16 read 44,869,767. Reading
them takes the router from 6.0 GB to 15.3 GB before its first iteration,
which is the 10 to 11 GB that the second rounds hold there and the first
rounds do not. Where the second round's repair session makes these guides
was not looked into, and nothing was changed: a change to the ECO is an
input of both revisions' second rounds, clock stages and swaps, and of
their sign-off.

What this run does not show
---------------------------

- No sign-off run was made on this layout; run d5's sign-off stands for
  the drop.
- The final databases were not compared with run d5's, which went with the
  earlier machine.
- The whole ``make signoff`` on a machine of 47 GiB without swap, one
  revision after the other, was not run: it takes longer than a session.
