Runs p15 and d5: both revisions laid out on the RTL with the vault's ready held in reset
=======================================================================================

The RTL of ``5fb5934`` holds ``vault_in_ready`` low in every cycle in which
``rst_n`` is low and lets each transmit port's idle count saturate, and the
locked limits give ``rst_n`` 150 ps outside the block, where it had 400 ps.
Both changes reach both revisions, so each is laid out again. Run p15 is the
base and run d5 the drop, in one ``make signoff SIGNOFF_ARGS=--record`` from
a clean clone of ``6774a5d`` (the RTL of ``5fb5934`` with one comment
corrected) with an empty build folder under ``/var/cache``, at the make
files' thread counts (8 up to placement, 12 from the clock tree on). It
started on 2026-12-23 at 19:09 UTC.

The new path from ``rst_n`` to ``vault_in_ready`` crosses the die from the
south edge to the north edge (pins at 153.3 um and 128.4 um along them). At
placement, in mode func at SS with placement parasitics, it has +41.1 ps on
the base and +42.2 ps on the drop, with about 225 ps of the block's 270 ps
used::

  rst_n (in)                     2.9
  input1400/Y (BUFx2)           23.1
  _129043_/Y (INVx1)             9.7
  place25101/Y (BUFx6f)         24.5
  place25100/Y (BUFx12f)        68.7
  _227909_/Y (NOR2x1)           29.9
  place21111/Y (BUFx6f)         34.7
  output3859/Y (BUFx3)          34.9
  vault_in_ready[1] (out)        0.6   slack 41.1 (MET)

On the base's final database before the ECO, with the flow's extraction at
SS, the path has +44.8 ps. Hold repair at global route had put two
``BUFx2`` after the ``rst_n`` pin by then, for the pin's paths to the
registers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base, p15 (minutes)
     - Drop, d5 (minutes)
     - Result
   * - Synthesis, floorplan, placement
     - 5, 3, 16
     - 4, 2, 13
     - 130,585 and 133,236 synthesized cells (runs p14 and d4: 130,734
       and 133,743)
   * - Clock tree, AXI step
     - 10, 6
     - 12, 6
     - 141,939 and 144,607 cells after the tree
   * - Global route
     - 18
     - 27
     - no overflow on either (M2 44.4% on the base); repair inserted 515
       and 775 hold buffers (runs p14 and d4: 235 and 602) and ended at
       -39.5 ps on the base (448 endpoints, the allocator's queue ready
       registers) and -65.0 ps on the drop (469 endpoints, the allocator's
       decode registers), where run d4 ended at -0.7 ps
   * - Detailed route
     - 58
     - 58 (after 52 waiting for the base's)
     - 0 violations on both; 1,215,417 and 1,240,898 um of wire (runs p14
       and d4: 1,211,255 and 1,248,505); peaks 39.3 and 39.7 GB
   * - Final report
     - 9
     - 8
     - macro clock check PASS on both final databases, as on both trees
   * - ECO, first round
     - before it, with the flow's extraction, setup at SS -28.4 ps and
       hold +2.9 ps (FF); its repair, by its own estimate, to +4.0 ps and
       +10.0 ps with 107 new and 110 resized cells
     - before it, setup at SS -27.4 ps and hold -9.5 ps (FF); its repair,
       by its own estimate, to +5.0 ps and +10.0 ps with 80 new and 79
       resized cells
     - base: 75 minutes (session of 2026-12-24); detailed route clean at
       the first attempt (27 minutes, 39.4 GB); after it, with its own
       extraction, setup at SS -12.3 ps. Drop: 103 minutes; the detailed
       route's first attempt stopped with DRT-1231 after 26 minutes, the
       second routed clean (26 minutes, 40.3 GB); after it setup at SS
       -68.0 ps (see below)
   * - ECO, second round
     - 57 minutes; 9 nets kept out from the estimate's warnings, one more
       net after RSZ-0074 and one cell after ODB-0372; by its estimate
       +3.1 ps with 159 resized cells; detailed route clean at the first
       attempt (29 minutes, 45.6 GB)
     - 58 minutes; nothing kept out; by its estimate +15.2 ps with 2 new
       and 179 resized cells; detailed route clean at the first attempt
       (29 minutes, 42.7 GB)
     - macro clock check PASS on both second rounds' final databases

Second ECO round: a net that the estimate does not name
-------------------------------------------------------

The base's second round kept nine nets out of the repair, from the
estimate's EST-0026 warnings, and ``repair_design`` still stopped::

  eco: 9 nets that the global route misses kept out of the repair: net17850 net17744 net17866 net17786 net17748 _102953_ _105429_ _115715_ _115763_
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_166841_/Y' and net '_115728_' at grid (160455, 65265): found route to 6 pins, expected 7

Five of the nine nets are the inputs of one cell, ``_166824_``, near
(160, 65) um, and ``_115728_`` lies beside them. A trial of the round's
repair session on the first round's results, with the guard for RSZ-0074
alone, got past ``repair_design`` and then stopped in the setup repair::

  [ERROR ODB-0372] Attempt to disconnect iterm _166824_/D of dont_touch net net17748

The pin swap of the sizing repair tried to move a pin of a kept net. Each
repair of the ECO now runs inside ``eco_repair`` (``e918f96``), which keeps
out the net that RSZ-0074 names or the cell that ODB-0372 names and runs the
repair again. In the same trial (4 threads, in a folder of its own, without
the detailed route) the session then ended::

  eco: repair_design stopped with RSZ-0074 on net _115728_, kept out of the repair and run again
  eco: repair_timing stopped with ODB-0372 on cell _166824_, kept out of the repair and run again
  eco: after slow, worst setup 3.1 ps, worst hold 10.4 ps
  eco: 0 new, 159 resized and 0 moved instances on 460 nets, 460 of them already without wires, wires taken off 0

The change is an input of both ECO rounds' stamps, so at 23:35 UTC the run
was stopped, the clone moved to ``e918f96`` and the same command started
again. Every stage up to the final report of both revisions was kept by its
stamp, and both first ECO rounds started again from their beginning.

After the restart both first rounds repeated their repair exactly (107 new
and 110 resized cells on the base, 80 and 79 on the drop, the same estimated
slack), so the guard did not act in them. The drop's detailed route stopped
again with DRT-1231 on the same pin, about 25 minutes in, and the base's
detailed route took the lock at 00:20 UTC. The session's stop at about 00:25
UTC ended both rounds before either wrote its results. The stamps keep every
stage up to both final reports; the next session runs the same command after
``git pull`` in the same clone, and both first ECO rounds run again from
their start.

The ECO rounds, 2026-12-24
--------------------------

The build folder survived the sessions' change. In this session the same
clone, moved to ``84ff366`` (commits after ``e918f96`` change no input of a
flow stage), ran the same ``make signoff SIGNOFF_ARGS=--record`` from
00:43 UTC. Every stage up to both final reports was kept by its stamp, and
both first ECO rounds started again from their beginning.

At 00:47 UTC the call's outer script was stopped (its two ``make place
eco`` children, one a revision, went on and wrote into the same log) and
``8719b25`` was committed: in the script's earlier form the base's
sign-off run would have started as soon as the base's ECO ended, taken the
shared lock and held off the drop's second detailed route for about two
hours. The sign-off runs, own checks and views of this session were
therefore started by hand, with the commands that ``make signoff-check``
and ``make views`` run, each revision once both its ECO and every detailed
route had ended (section "Sign-off").

Both first rounds repeated their repair exactly, as after the last
session's restart, and the guard of ``e918f96`` did not act in them. The
drop's detailed route stopped once more with DRT-1231 on
``g_link[0].u_tx_port.corrected_head$_DFF_P_/D``; the route script took the
wires off that net, and the second attempt routed clean.

The drop's first round came out at -68.0 ps at SS with its own extraction,
against its estimate of +5.0 ps. The second round's session read slew
misses at SS on about 40 ``B`` and ``A2`` pins (up to 365 ps against the
320 ps limit), which the estimate had not shown; its repair added a
``BUFx24`` and a ``BUFx2`` and resized 179 cells, to +15.2 ps by its
estimate. The base's second round went as in the last session's trial:
``repair_design`` stopped with RSZ-0074 on ``_115728_`` and the setup
repair with ODB-0372 on ``_166824_``; each was kept out and the repair ran
again, to +3.1 ps by its estimate with 159 resized cells. This is the
guard's first run through a whole round at the make files' thread counts.

Both revisions' ECOs ended with the macro clock check passing on their
final databases: the base's at 03:00 UTC, the drop's at 03:30 UTC.
