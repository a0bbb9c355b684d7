Placement with setup repair (p2)
================================

This run took the same RTL as p1 (commit ``c123432``, ``TX_STAGE_ENTRIES =
1``) in the fixed outline, with two changes to the flow. In the flow's own
mode the paths from ``scan_en`` now have ten cycles, the shift period, and a
``repair_timing -setup`` runs on the placed design after ``repair_design``
and before detailed placement.

.. image:: p2_placed.png

The picture is the placement density map that ``make place-report`` draws
(``flow/scripts/save_image.tcl``). The macro band is on the west, with
its three cell-free routing gaps. The allocator, the crossbar and the vault
queues fill the centre at the placer's target density of 0.6, and the south
east corner is nearly empty.

Repair
------

With scan_en taken out of the flow's critical paths, the placer and the
repair worked on the functional paths. ``repair_timing`` started from::

    [INFO RSZ-0094] Found 725 endpoints with setup violations.
        0* | ... | -81.684 | ... | u_switch_allocator.g_credit\[0\].g_vc\[1\].count\[4\]$_SDFF_PN0_/D

and ended at +0.6 ps after 320 resizes (254 of them threshold voltage swaps),
26 buffers and 5 clones, in 586 s.

Results
-------

================================= =========== ===========
Figure (SS, func, placement RC)   p1          p2
================================= =========== ===========
WNS                               -103.6 ps   +0.2 ps
TNS                               -26.1 ns    0
worst hold (ideal clocks)         +8.9 ps     +9.4 ps
flow mode WNS                     -1,635.7 ps 0
allocation loop, worst            not taken   +7.1 ps
global route overflow             not run     0
utilization                       44.2%       44.2%
standard cells without taps       not taken   126,720
LVT / RVT / SLVT                  not taken   37,299 / 83,074 / 6,347 (5.0% SLVT)
================================= =========== ===========

The estimated routing use after ``global_route -allow_congestion`` was 42.8%
on M2, 32.5% on M3, 30.9% on M4, 9.6% on M5, 21.4% on M6 and 0.8% on M7, with
no overflow on any layer.

Critical paths
--------------

The worst paths end in the switch allocator. The descriptor registers of the
receive ports (``g_link[2].u_rx_port.desc_out_port[1]``, +0.2 ps) and the
staging flag of the transmit ports (``g_link[1].u_tx_port.stage_full``,
+0.9 ps) reach the credit counters and ``link_ready`` through about 16 cells.
Inside the loop, ``g_source[1].g_queue[2].g_active.body_read[0]`` to ``ready``
takes 20 cells and leaves 7.1 ps. The loop keeps no spare gate levels at this
stage, so the weighted arbitration of the later revision has no room in it
without a change to its logic.

The stages took 269 s (floorplan with scan swap), 828 s (global placement and
stitching), 1,064 s (repair) and 479 s (detailed placement), about 45 minutes
after synthesis on 8 threads.

What was not checked
--------------------

Clock tree, routing and extraction are later stages, so hold, clock skew and
the macro clock offset are not judged here, and DRC was not run. Timing at the
fast corner was not run. All figures rest on the macro's typical-only Liberty
and are estimates.
