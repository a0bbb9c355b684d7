Placement of the current RTL (p3)
=================================

This run repeated p2's flow, unchanged, on the RTL of commit ``25875f9``,
which carries the allocator's shortened loop, its new staging-queue gap
rule and the vault port's reset changes. It shows where the placed design
stands for the clock tree and routing stages.

Synthesis gave 125,040 cells and 22,172 um2, with 23,585 flops. After
global placement ``repair_timing`` found 576 violating endpoints (725 in p2)
and ended at +0.2 ps in the flow's mode after 191 resizes (111 threshold
voltage swaps), 26 buffers and 3 clones, in 780 s.

Results
-------

================================= =========== ===========
Figure (SS, func, placement RC)   p2          p3
================================= =========== ===========
WNS                               +0.2 ps     -2.2 ps
TNS                               0           -9.8 ps
worst hold (ideal clocks)         +9.4 ps     +8.6 ps
allocation loop, worst            +7.1 ps     -2.2 ps
global route overflow             0           0
utilization                       44.2%       44.2%
standard cells without taps       126,720     127,234
SLVT share                        5.0%        5.3%
================================= =========== ===========

The worst paths stay inside the allocator's loop. The worst runs from
``u_switch_allocator.output_rest[4]`` to
``u_switch_allocator.g_source[2].g_queue[0].g_active.ready``. The next one
outside it starts at the input ``vault_out_ready``, which has 450 ps after its
550 ps budget to reach the enables of the 288-bit ``vault_out_flit`` register
(-2.1 ps). Detailed placement moved these paths by a few picoseconds after the
repair had closed them in the flow's mode, so the run ends slightly short of
zero. This is well inside the placement target of -50 ps, and the loop still
has no spare gate levels.

The global route estimate (43.3% of M2, 31.9% of M3, 30.0% of M4, 9.0% of M5,
22.0% of M6 and 0.8% of M7, no overflow) ran in a session of its own, because
the one in ``make place-report`` was stopped by a 50-minute time limit while
the machine also ran a detailed route. It took 48 minutes alone::

    [INFO GRT-0303] Global routing runtime = 00:48:17

``make check-floorplan`` passed every item on this database (44.2%, 16 chains
of 1,474 to 1,475 flops).

What was not checked
--------------------

As for p2: no clock tree, routing, extraction, fast corner or DRC. All
figures rest on the macro's typical-only Liberty and are estimates.
