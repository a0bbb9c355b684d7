Run p16: the detailed routes with jemalloc, from an empty build folder
======================================================================

Run p16 rebuilds the base revision from an empty build folder on a machine
of 47 GiB without swap, with every detailed route preloading jemalloc
(``doc/flow.rst``, section "Memory of the detailed route"). It measures what
``make signoff`` needs on such machines, where ``check-memory`` stopped it:
the ECO's detailed route with glibc's malloc had peaked at 46.7 GiB (run
p14).
The RTL is that of ``6774a5d``, as in runs p15 and d5, and the flow's inputs
are those of ``1aa2bea`` but for the allocator of the detailed routes.

Commands, at the make files' thread counts (8 up to placement, 12 from the
clock tree on), on 2026-12-25:

- ``make synth floorplan place cts grt`` for both revisions side by side,
  from 16:37 UTC;
- ``make route`` and ``make final`` for the base;
- ``make eco MEMORY_NEEDED_GIB=0`` for the base, the check set aside on the
  command line because the run was made to measure what it should need;
- ``make route REVISION=drop``, stopped in its third iteration.

The base's ECO ran through all four stages, from about 19:15 to 22:10 UTC,
its routes waiting for the lock behind the trials and the drop's route, and
repeated run p15's figures at each point where they were compared.

A 16 GiB swap file was added at 19:08 UTC, before the trials below, as a
guard for them; the machine's memory was sampled every 10 seconds
(``free``) and no swap was in use at any sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Drop
   * - Synthesis, floorplan, placement (minutes)
     - 7, 4, 22
     - 6, 3, about 20
   * - Clock tree, AXI step, global route
     - global route repair inserted 515 hold buffers, as on run p15
     - 775 hold buffers, as on run d5; not routed in this run
   * - Detailed route (jemalloc)
     - 54 minutes; 0 violations; 1,215,417 um of wire after iteration 0, as
       run p15's record gives, 1,212,364 um at the end; peak
       ``Peak memory: 35310876KB`` (33.7 GiB), against 39.3 GB on run p15
       with glibc; 4.5 to 5.4 GB between iterations
     - ``make route REVISION=drop`` from about 20:30 UTC, stopped by hand in
       iteration 2 after about 43 minutes to free the lock for the base's second
       ECO round; iterations 0 and 1 ended with 46,478 and 6,321 violations;
       peak 34,983 MB by the router's count, 34.1 GiB resident at the
       highest 10-second sample, against 39.7 GB for run d5's whole route
       with glibc
   * - Final report
     - 9 minutes; macro clock check PASS
     -
   * - ECO, first round
     - repair as on run p15: from -28.4 ps at SS and +2.9 ps hold at FF to
       +4.0 ps and +10.0 ps by its estimate, with 107 new and 110 resized
       cells; 605 nets to route in detail; detailed route clean at the first attempt (run p15: also), 24.7
       minutes, ``Peak memory: 35845104KB`` (34.2 GiB), against 39.4 GB on
       run p15 with glibc; 4.2 GB before iteration 0 and 8.2 GB after it;
       61 minutes in all; its routed, extracted result read -12.3 ps at SS,
       as run p15's first round
     -
   * - ECO, second round
     - repair as on run p15: the same 9 nets kept out, the same RSZ-0074 and
       ODB-0372 retries, +3.1 ps at SS by its estimate with 159 resized
       cells; 501 nets to route in detail; detailed route clean at the first
       attempt, 31.0 minutes, ``Peak memory: 42587708KB`` (40.6 GiB),
       against 45.6 GB on run p15 with glibc; 10.9 GB before iteration 0 and
       14.4 GB after it; the machine's memory in use peaked at 41,904 MB
       (``free``)
     -
   * - Clock stage, threshold-voltage swap
     - no clock pin over the 50 ps target (worst 48.5 ps at TT), so the
       second round's results were copied; the swap took 13 cells in 5
       rounds to +0.5 ps at SS, and its check read +84.1 ps at FF, hold
       +10.8 ps (SS) and +4.7 ps (FF) in func and +10.0 ps (FF) in shift:
       run p15's figures; macro clock check PASS on the final database
     -

.. image:: p16_eco1_final.png
   :alt: Run p16's base after the ECO's first round (M1, M4 and M5 shown)

The picture is the first round's final database, drawn with
``flow/scripts/save_image.tcl`` and reduced to 800 pixels.

Trials of iteration 0
---------------------

The base flow's detailed route on the same ``5_1_grt.odb``, in a folder of
its own outside the project, stopped after iteration 0, once with glibc's
malloc and once with jemalloc (a first jemalloc trial had run the same way):

.. list-table::
   :header-rows: 1

   * - allocator
     - before iteration 0
     - after iteration 0
     - peak
     - violations, wire after iteration 0
   * - glibc
     - 4,718 MB
     - 33,168 MB
     - 34,932 MB
     - 44,719; 1,215,417 um
   * - jemalloc
     - 3,147 MB
     - 4,915 MB
     - 33,491 MB
     - 44,719; 1,215,417 um

The memory rises within each batch of workers to about 26 to 35 GB and, with
jemalloc, falls back to 7 to 15 GB when the batch ends; with glibc it stays
at the highest level reached. The allocator does not change the result of
the iteration.

What this run does not show
---------------------------

- The end of the drop's flow route and every ECO route of the drop were not
  run with jemalloc in this run; run d6 (``runs/d6_drop_route_memory.rst``)
  ran them.
- Why the second round's route holds 10.9 GB before its first iteration,
  against 4.2 GB in the first round, was not looked into in this run; run
  d6's record gives the route guides that it reads.
- What ``make check-memory`` needs after runs p16 and d6 is in
  ``doc/flow.rst``, section "Memory of the detailed route".
- No sign-off run was made on this run's layout, and the final databases
  were not compared with run p15's, which are gone with the earlier machine.
