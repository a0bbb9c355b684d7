First full pass: clock tree and routing (p4)
============================================

This run takes the base revision past placement for the first time. The RTL
is unchanged since commit ``799f581``, as in p3, and the flow is that of
commit ``366aaa2`` up to the global route. The vault port's header
correction and the placement's 40 ps setup margin came after it. The flow changed in five
places on the way, each for a fault that the run itself showed:

- The flow-mode multicycle from ``scan_en`` counts its ten cycles in
  ``clk`` (``-start``). Counted at the capture clock, it gave the AXI
  registers' scan enables a false 9.2 ns hold miss in an earlier trial.
- The M1 and M2 rails are joined by one V1 cut every 0.54 um instead of a
  full array (about 5 million cuts), to keep the detailed router's
  obstacles in memory.
- The clock tree stage removes the 16 tie cells that the scan stitch leaves
  driving nothing (see `Scan`_).
- The repair after the tree is bounded and split into setup, then hold
  (see `Clock tree`_).
- The stock repair after global routing is skipped, because it would have
  repeated the hour that the repair after the tree took.

.. image:: p4_cts.png

The picture is the database after the clock tree, drawn by
``flow/scripts/save_image.tcl`` and scaled to 900 pixels with ImageMagick
(``convert -resize 900x -colors 64``). The 20 macros stand in four rows on
the west with the three cell-free gaps between the rows. The allocator, the
crossbar and the vault queues fill the centre, and the south-east corner and
a band north of it stay nearly empty.

Placement
---------

``make place`` (8 threads, 57 minutes) gave the same placed design as p3:
SS, func, ideal clocks, placement parasitics, WNS -2.17 ps and TNS -9.8 ps,
44% utilization, 16 chains of 1,474 to 1,475 flops. ``make check-floorplan``
and ``make check-floorplan-bad`` passed on the global placement, and
``signoff run --early`` on it passed lock, placement, sdc, constrained and
exceptions (``SIGNOFF PARTIAL``).

Scan
----

The scan shift check (``make scan-shift``) first ran on the global
placement and failed on every chain::

    scan_shift: chain 0 after shift 1475 out x, expected 1
    scan_shift: FAIL chain 5 length 1475, 95 of 128 shifted bits wrong
    scan_shift: FAIL the chains hold 23589 flops of 23585 in the netlist

Every chain passed zeros and turned each expected one into an unknown. The
written netlist held both ``TIELOx1 (.L(scan_out[0]))`` and ``assign
scan_out[0] = scan_out_0__port``: the stitch moves each ``scan_out`` port
from its tie cell to a new net with a buffer and leaves the tie cell on the
old net, which reaches no pin but keeps the port's name. In the database
that is a dangling cell; in any netlist written from it, the tie and the
chain drive one wire. The same database with those tie cells removed
(``flow/scripts/remove_dangling_ties.tcl``, applied as the check's case
script) passed::

    scan_shift: 16 chains, 23585 flops on chains, 0 failures
    SCAN PASS

The clock tree stage now runs that script first; it removed 16 tie cells.

Clock tree
----------

The first attempt ran the stock repair (``repair_timing`` with 10 ps of
setup and hold margin, TNS repair on every endpoint) after the tree::

    [INFO RSZ-0094] Found 956 endpoints with setup violations.
           0* | ... |  -172.176 |   -33191.6 |   -30726.6 |    956 | axi_awready
        1880* | ... |  -116.541 |   -32911.1 |    -7620.4 |    956 | axi_awready

It had run 65 minutes and 1,880 iterations, with the endpoint TNS flat near
-8 ns for the last 30, when it was stopped. The second attempt, from the
same placed database, prints the misses by unit before the repair, repairs
setup with no margin and then hold with 10 ps (``flow/scripts/post_cts.tcl``)::

    post_cts: before repair, 864 setup endpoints below zero at SS
    post_cts:   u_switch_allocator 532
    post_cts:   u_vault_port 302
    post_cts:   u_axi_regs 16
    post_cts:   g_link 4          (and the seven AXI outputs and three flops with generated names)
    [INFO RSZ-0051] Resized 1854 instances: 257 up, 0 up match, 0 down, 1597 VT
    [INFO RSZ-0045] Inserted 92 buffers, 3 to split loads.
    post_cts: after setup repair, 59 setup endpoints below zero at SS
    post_cts:   u_switch_allocator 52  (and the seven AXI outputs)
    [INFO RSZ-0046] Found 4436 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6677 hold buffers.

The stage took 57 minutes. The cause of the misses is the tree itself:
insertion is 467.5 ps at SS, and the 5% derates on the launch and capture
branches take 30 to 40 ps from paths that placement had closed with no
margin. The next placement keeps a setup margin for that.

``clock_report`` lines of the stage::

    clk at slow, 23502 registers, insertion delay mean 467.5 ps, from 449.2 to 495.7 (spread 46.5)
    axi_clk at slow, mean 470.2 ps, +2.7 ps from the clk mean (-71.0 ps in this two-corner session)
    clk at fast, 23502 registers, insertion delay mean 282.5 ps, from 269.1 to 309.4 (spread 40.4)
    axi_clk at fast, mean 285.9 ps, +3.4 ps from the clk mean (+87.0 ps in this two-corner session)
    least macro clock offset at slow is 123.2 ps (g_link[1].u_rx_port.u_sram_1.u_macro)
    least macro clock offset at fast is 85.0 ps (g_link[3].u_rx_port.u_sram_3.u_macro)
    worst hold slack at the macro inputs at slow 118.7 ps
    worst hold slack at the macro inputs at fast 53.3 ps

``check_macro_clock: PASS every macro leads its registers by at least 60 ps
at FF``.

Timing after the tree, one corner at a time
-------------------------------------------

The flow's session loads both corners and reports -117.2 ps of setup and
-173.3 ps of hold, all on AXI paths. ``make stage-timing STAGE=4_cts``
(``flow/scripts/stage_timing.tcl``) times the saved stage one corner at a
time, as sign-off does, in mode func with placement parasitics:

============================= ============= =============
Figure                        SS            FF
============================= ============= =============
worst setup slack             -25.8 ps      +86.7 ps
setup TNS                     -0.60 ns      0
worst hold slack              -4.5 ps       -5.8 ps
hold TNS                      -12.8 ps      -34.0 ps
``axi_awready`` setup         +30.1 ps      +86.7 ps
worst ``clk`` hold            +10.0 ps      +4.9 ps
============================= ============= =============

The setup misses are in the allocator's loop (worst
``u_switch_allocator.g_source[4].g_queue[0].g_active.ready``), and the
hold misses are only the seven AXI outputs that follow an AXI input within
the cycle (``axi_bvalid``, ``axi_arready``, ``axi_rvalid``, ``axi_bresp[1]``,
``axi_wready``, ``axi_awready``, ``axi_rresp[1]``, -3.8 to -5.8 ps at FF),
which the flow's repair could not see through the false two-corner
latency. With one corner loaded, the AXI paths from input to output meet
setup with 30 ps at SS, so the 128 ps shortfall seen in the trial on p1
was the two-corner error, and the AXI slave keeps its combinational
readies.

The targets check (``make targets TARGETS_DESIGN=.../4_cts.odb``): 142,388
standard cells and 7,391 taps, utilization 46.95% (misses the 43.5 to 44.5%
band), SLVT 6.35%, macro clock offset at FF 81.2 ps (mean 91.4), macro
insertion at FF 163.6 to 191.8 ps, port registers at FF 237.5 to 314.7 ps
(mean 290.4, over 2,838 registers).

Global route
------------

No overflow after nine extra iterations, in 6 minutes 52 seconds::

    Layer         Resource        Demand        Usage (%)
    M2              935290        450286           48.14%
    M3             1535571        552091           35.95%
    M4             1407810        519221           36.88%
    M5             1441336        197732           13.72%
    M6             1196744        287622           24.03%
    M7             1173125         11693            1.00%
    [INFO GRT-0018] Total wirelength: 1431790 um
    [INFO GRT-0014] Routed nets: 143312

Detailed route
--------------

``make route`` on branch ``run-p4-route`` (commit ``09c0751``: the flow of
``fef13b0`` with run p4's vault port and placement repair, so that the stamps
of the tree and the global route still hold) restarted from the saved global
route. Twelve threads, 2 hours 2 minutes, 37.1 GB at the peak, and no
violation left after the sixth pass::

    pass   violations   minutes
    0      44,754       38
    1       5,543       44
    2       3,948       18
    3         112        8
    4           1        1
    5           0        0
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 1170562 um.
    Total number of vias = 1545388.

Fill took half a minute, and ``make final`` (extraction, reports and the
GDS merge) 16 minutes. ``check_macro_clock`` passed on the extracted final
database.

.. image:: p4_final.png

The picture is the final database drawn by ``flow/scripts/save_image.tcl``
with M4 (horizontal) and M5 (vertical) wires shown, scaled to 900 pixels.
M5 carries the flits from the west macros to the allocator and the
crossbar, and the south-east corner stays empty.

Sign-off
--------

The whole ``signoff run`` ran on branch ``run-p4-route`` (signoff run ``p4``,
``--record``), in modes func and shift at SS, TT and FF. The branch keeps
run p4's RTL, so its list of open items also holds the three bench runs that
the later RTL fixed (``late_neighbour``, ``credit_starve`` and
``vault_head_ecc``, with their gate-level runs and the coverage and mutant
checks that cannot be measured while they fail). Before the whole run, the
checks were run in five groups, which found two faults of the project and
not of the layout:

- Every gate-level run of the final netlist failed in cycle 0 on the bench's
  check that ``scan_out`` is 0, which holds for the RTL only. The bench now
  leaves ``scan_out`` unchecked. The power and IR checks, which simulate the
  workload on the final netlist, failed for the same reason.
- The structure check found 22 AXI input bits that no register reads and two
  response bits that are always 0. They are listed under ``[[allow]]`` with
  their reasons.

The whole run::

    PASS  lock, design, size, grid, macros, structure, placement, crossings,
          equiv, lvs, parasitics, corners, power, rtl, routing, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    OPEN  bench        12 of 15 items passed      (run p4's RTL, listed)
    OPEN  coverage, mutants                       (cannot run while bench fails)
    OPEN  gatesim      18 of 24 items passed      (the same three runs)
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        26 of 36 items passed
    OPEN  drc          3 of 4 items passed
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 3.5987 % (at most 3), 25.2 mV at clkbuf_leaf_9_clk (40.5, 51.3)
    ERROR sdc, exceptions, constrained, clocks
          error run: openroad had not finished after 60 minutes
    SIGNOFF FAIL gaillac_rtr (not signed off): 16 passed; failed: ir, clocks,
          sdc, constrained, exceptions; open: bench, coverage, mutants, gatesim,
          drc, slack, electrical

The run took 85 minutes, with the tree stage of run p5 beside it. It ends
FAIL for two reasons. The IR drop on VSS was judged before its row was
written; the row now stands in the branch's list. The timing audit behind
sdc, constrained, exceptions and clocks did not finish in the default hour
on the extracted layout (on the placed design, in ``signoff run --early``,
it takes about five minutes), so those four checks were not judged. The
configuration now sets ``patience = 3``. A first run of the four checks by
themselves (signoff run ``p4_audit``) ended with the session. The second,
signoff run ``p4_audit2``, with the configuration of ``bba4c22``, passed all
four in 152 minutes (9,136 s). Its audit runs one mode after the other, 68
minutes for ``func`` at SS and about as long for ``shift``, most of it
tracing paths from each of the 2,850 ports. Its figures:

.. code-block:: text

    PASS  exceptions   3 of 3 items passed, 9129 s
    PASS  constrained  19 of 19 items passed, 9132 s
    PASS  clocks       16 of 16 items passed, 9132 s
    PASS  sdc          20 of 20 items passed, 9136 s
          port_skew/func/SS/clk: 0.031073 ns (at most 0.05), 0 of 2754 port registers over
          port_skew/func/FF/clk: 0.032938 ns (at most 0.05), mean 0.2705
          port_skew/func/FF/axi_clk: 0.0021305 ns (at most 0.1), 0 of 83 port registers over
          slew/func/TT: 20.714 ps (at most 60), 0 of 23585 pins over
    figures: timed_endpoints=1.0025e+05 exceptions=2 excepted_endpoints=0

VDD drops 2.02%
(14.1 mV). The run wrote its figures to ``runs/signoff.csv`` (``--record``):
setup -84.67 ps, hold -33.71 ps, 259.7 mW, 1.17 m of wire.

The misses, with their causes:

================================ ========================== ==========================================
Item                             Figure                     Cause
================================ ========================== ==========================================
setup, func, SS                  -84.7 ps, 534 endpoints,   allocation loop; ``place25606`` (BUFx5,
                                 TNS -11.88 ns              fanout 53) and an INVx4 that takes 229 ps
                                                            on a long routed net from
                                                            ``desc_out_dl`` in the receive port
hold, func and shift, SS         -33.7 ps, 71 (73)          SRAM read data into ``xb_word``: the
                                 endpoints                  macro's clock arrives at 232 ps and its
                                                            registers' at 481 ps, while its
                                                            typical-only clock-to-output stays 196 ps
hold, func, TT and FF            -2.3 and -6.5 ps, 2 and    link credit inputs into their port
                                 13 endpoints               registers, lost to routed wires
output hold, func, every corner  -1.7 to -3.7 ps, 7 outputs AXI outputs that follow an AXI input
hold, shift, TT and FF           -7.5 and -11.6 ps, 21 and  AXI inputs into AXI registers; the flow
                                 58 endpoints               never times mode shift
slew, both modes                 26 pins at SS, 338 ps      long routed nets; no repair after global
                                 against 320                routing
DRC M6.W.2                       31 markers in 120 of 600   M6 pads of the macro grid's stacks from
                                 windows                    M5 to M8, 1.57 um tall
================================ ========================== ==========================================

The repair after global routing was skipped in this run to save its hour,
and it is the step that would have seen the long nets behind the setup and
slew misses on global-route parasitics. The next run is to keep it. The DRC miss
is fixed in the power grid (stacks of at most four rows of cuts, 0.29 um
pads on a new floorplan, checked on run p5's grid). The AXI outputs get one
buffer each in the clock tree stage, timed one corner at a time (+4.1 to
+7.3 ps at FF on p4's tree). The hold on SRAM read data needs the macro
clock's lead bounded at SS as well as held above 60 ps at FF.

Own checks
----------

``make own-checks`` on the final database:

- Scan shift: ``16 chains, 23585 flops on chains, 0 failures``, ``SCAN
  PASS``. Each chain holds 1,474 or 1,475 flops.
- Four-state reset simulation: passes on the synthesized netlist (33 control
  outputs, 2,112 samples, none unknown). On the final netlist ``scan_out``
  is unknown in all 64 cycles, because each chain ends on a flop without
  reset. It cannot compile the RTL (Icarus 13).
- Targets: 142,388 cells and 7,391 taps, utilization 46.95% (FAIL against
  43.5 to 44.5%), SLVT 6.35%, aspect 1.4999:1. On its first run the check
  crashed OpenSTA (signal 11) reading a macro clock pin's arrival straight
  after ``read_spef``; it now times the design once first.
  At FF on the extracted database, without derates: macro clock offset
  75.3 ps at the least (mean 89.9, PASS against 60), macro insertion 152.0
  to 180.1 ps, port registers 216.3 to 308.7 ps (mean 277.5, over 2,838
  registers, a spread of 92.4 ps).


What was not checked
--------------------

Every timing and power figure rests on the macro's typical-only Liberty and
is an estimate. The RTL of this run predates the vault port's header
correction (DR-19) and the fixes for DR-16 and DR-17, so the bench runs for
those cases fail on it and are listed.
