Revision drop routed, ECO sessions only (d2)
============================================

Run d2 takes the revision drop (``make drop-copy`` on commit ``9d6de2f``:
the base RTL with the patches in ``eco/``) from an empty build folder
through detailed routing, the final report and the routed ECO's repair
sessions, in the base's outline and pin script, at the make files' thread
counts (8 up to placement, 12 from the clock tree on). It ran in the same
clean clone as run p12, with ``make place``, ``make grt``, ``make route`` and
``make eco`` at ``REVISION=drop``, its detailed route taking the lock
between run p12's detailed route and its ECO. The ECO's detailed route was
stopped before it began, so that run p12's sign-off run, own checks and
views had the machine's memory; the drop has no signed-off layout yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 5
     - 131,867 cells, as in run d1 (base: 130,754)
   * - Placement
     - 15
     - 25,493 um2, 42% (base: 25,320 um2)
   * - Clock tree
     - 11
     - insertion 461.1 ps at SS, spread 57.2 ps; 4,552 hold buffers, as in
       run d1 at 4 threads
   * - AXI step, global route
     - 6, 23
     - no overflow
   * - Detailed route
     - 67
     - no violation after the last pass, 38.6 GB at the peak
   * - Routed ECO, repair sessions
     - about 35
     - worst setup at SS with the extracted parasitics -30.6 ps before,
       -7.3 ps after sizing (76 new and 92 resized cells); hold at FF
       4.7 ps before, 10.1 ps after

``make path-geometry REVISION=drop STAGE=6_final`` with the flow's
extracted parasitics, before the ECO:

.. code-block:: text

    path 1: slack -25.2 ps, u_switch_allocator.g_source[1].g_queue[3].g_active.advanced[0]$_SDFF_PN0_/QN -> u_switch_allocator.g_source[0].g_queue[1].g_active.blocked$_SDFF_PN0_/D
      data path 830.6 ps: logic 534.5 ps in 12 levels, repeaters in fanout trees 215.0 ps, ... wire 81.0 ps; 341.3 um of routed wire
    loop, link_ready to link_ready: slack 41.8 ps

The drop's worst paths run from a queue head's ``advanced`` flag into the
``blocked`` registers of queues at other sources, 72 um away, with a
quarter of the delay in fanout trees. Before the ECO the drop is better
than the base at SS (-30.6 ps against run p12's -43.6 ps, each as the ECO
read it), but sizing takes the base to +4.1 ps and the drop only to
-7.3 ps, and the base's ECO estimate proved 13.8 ps optimistic at sign-off
(run p12). The allocation loop keeps 41.8 ps before the ECO (run p11's base: 70.7 ps
before its ECO).
The drop therefore needs a fix at the cause of these paths, not only
sizing, before its sign-off run.

Not run: the ECO's detailed route, the drop's sign-off run, its own checks
and its views.
