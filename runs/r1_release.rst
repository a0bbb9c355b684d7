Run r1: release 1.0, make signoff of both revisions from an empty build folder
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``3137550`` with
an empty build folder (its own, under ``/var/cache``), at the make files'
thread counts (8 up to placement, 12 from the clock tree on). It started on
2026-12-23 at 04:50 UTC. The command builds the base and signs it off while
it builds the drop beside it, then signs off the drop
(``scripts/signoff_both.sh``).

The run is in progress. A session's stop ends it, and the next session runs
the same command in the same clone and build folder: the stage stamps keep
every stage that ended, and the stage that was cut off runs again from its
start.

The drop's sign-off run of run d4 (another clone and build folder) ran for
the first 144 minutes, and held this run's lock file (``HEAVY_LOCK`` set to
it on that command line), so that neither revision's detailed route started
beside it.

Session of 2026-12-23
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (minutes)
     - Drop (minutes)
     - Result
   * - Synthesis, floorplan, placement
     - 4, 4, 15
     - 3, 1, 15
     - constraints checks PASS (func, shift, flow) on both
   * - Clock tree, AXI step, global route
     - 8, 5, 14
     - 11, 5, 18
     - macro clock check PASS on both at the clock tree; global route
       repair inserted 235 and 602 hold buffers, the same counts as runs
       p14 and d4
   * - Detailed route, final report
     - 137 (of it 49.6 routing, from 07:14 UTC, when run d4's sign-off run
       let go of the lock), 7
     - 185 (of it 50.4 routing, from 08:05 UTC, after the base's), 7
     - 1,211,255 and 1,248,505 um of wire, the same as runs p14 and d4;
       peaks 38.8 and 39.6 GB; 0 violations; macro clock check PASS on
       both final databases
   * - ECO, first round
     - from 08:14 UTC; repair sessions to 08:45, then the detailed route
       from about 09:00 (after the drop's route): stopped twice with
       DRT-1231 on the same pin as run p14
       (``u_switch_allocator.g_source[3].g_queue[0].g_active.body[0][6]``'s
       scan enable), clean at the third attempt (26.8 minutes, 38.9 GB);
       fill and final report running at 10:25 UTC
     - from 09:10 UTC; repair sessions ended (481 nets to route in
       detail), its detailed route waiting for the lock
     - cut off by the session's stop, with the stages after it

The base's synthesized netlist is byte-identical to run p14's, kept in the
build folder of runs p14 and d4. The drop's differs from run d4's only in
its ``src`` attributes, which name the build folder of the copy.

At the session's stop (about 10:30 UTC) the base's first ECO round was in
its final report and the drop's first round was waiting for its detailed
route; both, and everything after them, run again in the next session. No
sign-off run of run r1 has been made yet.

End of the run
--------------

Run r1 went no further. The next session's machine was a new one, with
nothing under ``/var/cache``, so its build folder was gone, and the RTL had
changed by then (``vault_in_ready`` held low in the first reset cycle, the
idle count, and the 150 ps budget of ``rst_n``). Release 1.0 is made from
the layout of that RTL instead: runs p15 and d5.
