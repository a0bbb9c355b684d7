First placed run (p1)
=====================

This run took the RTL of commit ``c123432`` with ``TX_STAGE_ENTRIES = 1`` through
``make place`` at 1.0 GHz. It fixed the outline and showed that the flow's own
timing mode was dominated by the scan enable.

Outline
-------

Synthesis gave 124,437 cells and 22,145 um2, of which 5,504 um2 are the 20
macros and 23,577 are flops. The plan expected about 46,000 cells and 14,200
flops. The vault port alone holds 9,533 flops, because its injection queues
(two classes of 8 flits) and its ejection queue (12 flits) are flop arrays.

The core was sized before placement from the synthesized cell area plus the
scan flops (23,577 times 0.073 um2 more per SDFHx1) and 5% for repair, with the
macros' 5,618 um2, at 44%. The placed run then measured:

============================ ===========
Figure                       Value
============================ ===========
cells and taps               18,989 um2
macros                       5,618 um2
core                         290.088 x 191.97 um (55,688 um2)
die                          294.408 x 196.29 um (1.5:1)
utilization                  44.2%
placed instances             126,801
============================ ===========

The outline stays at these dimensions from here on. You can repeat the
figures with ``make check-floorplan``, which printed::

    check_floorplan: PASS utilization: 44.2% (cells 18989 um2, macros 5618 um2, core 55688 um2)
    check_floorplan: PASS chains: 16 chains of 1473 to 1474 flops cover all 23577 scan flops

Timing
------

``make place-report`` times the functional mode at the slow corner with
placement parasitics, ideal clocks, 5% derates and 30 ps of setup
uncertainty. The flow's own report at detailed placement read far worse::

    detailed place report_wns
    wns max -1635.72

The worst path in that report started at ``scan_en``. ``repair_design`` had
buffered the 23,577 shift enables as a chain of more than twenty BUFx16f and
BUFx24 cells across the die, and the flow's mode timed that chain at 1 GHz
with a 400 ps input delay. The chain is harmless in sign-off, where func holds
scan_en low and shift allows 6 ns, but it would have steered timing-driven
placement and every later repair towards scan_en.

The flow's mode now gives paths from scan_en ten cycles, the shift period, and
a setup repair runs between ``repair_design`` and detailed placement. Run p2
carries both changes.

======================= =========== ====================
Figure (SS, func)       p1          note
======================= =========== ====================
WNS                     -103.6 ps   no setup repair yet
TNS                     -26.1 ns
worst hold              +8.9 ps     ideal clocks
flow mode WNS           -1,635.7 ps scan_en chain
======================= =========== ====================

The worst functional path runs from ``g_link[1].u_rx_port.desc_vc[1]`` into
``u_switch_allocator.link_ready[59]`` through 16 cells, several of them
unsized (a NOR2x1 with a 212 ps slew).

Checks
------

``signoff run --early`` on this database passed lock, placement (taps),
exceptions, constrained and sdc in both modes. The congestion estimate and the
threshold-voltage counts were not taken in this run, because the report
script stopped at the allocator query before it reached them. Figures rest on
the macro's typical-only Liberty and are estimates.
