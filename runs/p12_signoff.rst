Present outline to sign-off in one make run (p12)
=================================================

Run p12 is the first ``make signoff REVISION=base SIGNOFF_ARGS=--record``
from a clean clone (commit ``9d6de2f``) with an empty build folder. It
takes the main line's RTL (run p10's: the reservation compare and the
staging hold registered a cycle ahead) through synthesis, the floorplan of
305.37 x 203.58 um, placement, the clock tree, the AXI step, global and
detailed routing, the routed ECO, the whole ``signoff run`` (signoff run
``gaillac_rtr``), the own checks and the views, at the make files' thread
counts. It repeats run p11, which its machine's replacement cut off: every
figure up to the ECO is the same as run p11's (130,754 cells, 25,320 um2
placed, 436.0 ps insertion, 7,108 hold buffers). Run d2 of the drop shared
the machine, and its detailed route held the lock for 25 minutes between
this run's detailed route and its ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis, floorplan, placement
     - 5, 3, 16
     - 130,754 cells, 24,229 flip-flops; 25,320 um2, 42%
   * - Clock tree, AXI step
     - 8, 5
     - insertion 436.0 ps at SS, spread 49.4 ps; 7,108 hold buffers; AXI
       hold +10.1 ps (SS), +5.9 ps (FF), +9.7 ps (FF, shift)
   * - Global route
     - 12
     - no overflow (M2 44.2%)
   * - Detailed route
     - 51
     - no violation, 38.1 GB at the peak
   * - Final report
     - 7
     - every macro leads its registers by at least 60 ps at FF
   * - Routed ECO
     - 120
     - setup at SS -43.6 ps before, +4.1 ps after sizing (90 new and 67
       resized cells); hold at FF 2.0 ps before, 10.0 ps after; AXI
       outputs +10.7 ps at SS (``axi_rst_n`` to ``axi_rvalid``); detailed
       route clean at the third attempt (62 minutes with 25 minutes
       waiting for the lock)
   * - ``signoff run``
     - 59
     - SIGNOFF FAIL: 26 checks passed, slack and goals failed

The ECO's detailed route stopped twice with DRT-1231, each time on the
scan input of a flop that the ECO did not touch, 9.5 and 9.7 um from the
nearest changed cell (``eco_route.sh`` takes that net's wires off and
routes again):

.. code-block:: text

    [ERROR DRT-1231] Pin g_link\[2\].u_rx_port.xb_word\[258\]$_DFF_P_/SI does not have access point
    eco: detailed route attempt 2 stopped on pins without access:
    eco: detailed route done, Number of violations = 0

Setup at SS
-----------

Sign-off and ``make path-geometry STAGE=6_final`` on the ECO's result with
its extracted parasitics agree to the tenth of a picosecond:

.. code-block:: text

    fail setup/func/SS: -0.009659 ns (at least 0), u_switch_allocator.g_source[1].g_queue[3].g_active.valid$_SDFFE_PN0P_/QN to u_switch_allocator.g_source[1].g_queue[3].g_active.ready$_SDFF_PN0_/D; 3 of 50003 endpoints miss, by 0.01388 ns in all
    path 1: slack -9.7 ps, ... launch at (99.4, 78.2) um, capture at (117.2, 78.4) um, Manhattan distance 18.0 um
      data path 865.5 ps: logic 487.7 ps in 11 levels, repeaters in fanout trees 302.1 ps, ... wire 75.7 ps; 407.0 um of routed wire
    path 2: slack -4.0 ps, _228334_/QN -> u_switch_allocator.g_source[0].g_queue[1].g_active.ready$_SDFF_PN0_/D
    path 3: slack -0.2 ps, u_switch_allocator.g_decode[2].g_link.port[0]$_DFF_P_/QN -> u_switch_allocator.link_ready[57]$_SDFF_PN0_/D
    loop, link_ready to link_ready: slack 68.2 ps

The ECO judged its sizing at +4.1 ps with the extracted parasitics of the
unchanged nets and the global route's estimate of the 379 nets it changed.
After those nets were routed and extracted, the worst path read 13.8 ps
worse. The flow's extraction and sign-off's are the same (the two SPEF files
differ only in their date line, and both timers give -9.7 ps), so the gap
is the estimate of the changed nets, not the corner or the rules. The paths
left are the queue heads' ``ready`` registers, as in runs p9 and p11, with
a third of the delay in fanout trees.

The fix is a second ECO round timed with the extracted parasitics of the
first round's routed result, which judges the changed nets as sign-off
does, on the three endpoints left.

Sign-off and own checks
-----------------------

``signoff run`` (signoff run ``gaillac_rtr``, ``--record``) ended:

.. code-block:: text

    SIGNOFF FAIL gaillac_rtr (not signed off): 26 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/die_area_um2: nothing fails under the pending row gaillac_rtr:goals:die_area_um2: remove the row
    fail pending/output_setup/func/SS: nothing fails under the pending row gaillac_rtr:slack:output_setup/func/SS: remove the row

The goals check failed only on the pending row of the die area, which the
present outline meets, and the AXI output row is likewise spent; both rows
are removed. Setup at SS is the one real miss.

============================== ================== ==================
Figure                         run p9 (partial)   run p12
============================== ================== ==================
setup, func, SS                -42.8 ps, 185      -9.7 ps, 3
                               endpoints, 1.56 ns endpoints, 13.9 ps
AXI output setup, SS           -1.0 ps            +12.0 ps
setup, TT / FF                 +52.9 / +82.9 ps   +58.7 / +84.4 ps
hold, SS / TT / FF (worst of   +16.4 / +16.4 /    +11.8 / +9.5 /
both modes)                    +9.8 ps            +3.3 ps
IR drop, VDD / VSS             2.20% / 1.77%      2.22% / 1.77%
port skew, clock skew          not run            28.2 ps, 58.5 ps
power at the workload          not run            249.8 mW
die                            63,160 um2         62,167 um2, 1.5:1
DRC, LVS, routing, grid,       DRC, LVS pass;     pass
clocks, SDC, equivalence,      the rest not run
crossings, bench on netlists
============================== ================== ==================

The sign-off run took 59 minutes and about 25 GB at its peak, most of the
time in the timing audit (58 minutes, the clocks, SDC and exceptions
checks waiting on it).

``make own-checks`` on the ECO's layout passed every check:

.. code-block:: text

    xprop: 33 control outputs, 2112 samples, 0 unknown (RTL, synthesized and final netlists)
    scan_shift: 16 chains, 24229 flops on chains, 0 failures
    targets: PASS utilization          43.55%                             target 44% (43.5 to 44.5)
    targets: PASS slvt_share           4.80% (6756 cells)                 target at most 28%
    targets: PASS macro_offset_ff      65.9 ps (mean 71.5)                target at least 60 ps
    pin-table-check: PASS, build/flow/eco/results/6_final.odb gives the table of doc/pin_order.rst
    own-checks: PASS

Utilization is 43.55% (run p9: 43.02% in the larger die), inside its band
by 0.05 point: 140,690 standard cells and 7,964 taps (20,507 um2) and the
20 macros (5,618 um2) over the 59,987 um2 core.

What is left open: setup at SS (three endpoints, next step above) and
the ECO's restarts on DRT-1231.
