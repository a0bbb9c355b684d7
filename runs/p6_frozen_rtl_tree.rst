Frozen RTL to GDS and sign-off (p6)
===================================

Run p6 takes the frozen RTL (commit ``20c87ed``) from synthesis to GDS with
the flow of commit ``c0db321``, and through the whole ``signoff run`` in
modes func and shift at SS, TT and FF (signoff run ``gaillac_rtr``, with
``--record``). The stages up to global routing ran in one session; the
detailed route, the GDS and the sign-off ran from the saved global route in
the next, with the stage stamps unchanged.

Synthesis, floorplan and placement ran again from the start: the stage stamps
that run p5 had written no longer matched their inputs (a hash of the RTL,
the flow scripts and the tool versions), and the cause was not found. The
files themselves were unchanged. The rebuild gave the same 128,308 cells and
the same placement as run p5 (worst setup +33.261 ps in the repair's own
session, 45% utilization), in 31 minutes at 8 threads.

Power grid
----------

The floorplan adds one VSS strap on M7 near each end of the two channels
between macro columns, at 40.18, 54.32, 73.64 and 87.78 um. On run p4 each
channel held two VDD straps and one VSS strap, and the VSS drop reached
25.2 mV (3.6%) there against 14 mV for VDD. The grid was changed while the
floorplan stage of this run was already running, but before its power grid
step, which read the new script (the log lists the four straps). The stage's
stamps were then written again from the new inputs, so that ``make`` keeps
the placed database. The drop has not been measured on this grid yet.

Clock tree
----------

The tree and its branches came out as on run p5:

.. code-block:: text

    clock_branches: took out 5 delay buffers, macros now lead by 44.6 to 73.3 ps at FF
    clock_branches: 3 delay cells at the register tree root, macros lead by 87.7 to 116.3 ps at FF
    clock_report: clk at slow, 23711 registers, insertion delay mean 469.1 ps, from 450.9 to 508.9 (spread 57.9)
    clock_report: clk at fast, 23711 registers, insertion delay mean 282.9 ps, from 272.0 to 312.8 (spread 40.7)
    clock_report: least macro clock offset at fast is 82.0 ps (g_link[1].u_rx_port.u_sram_1.u_macro)
    check_macro_clock: PASS every macro leads its registers by at least 60 ps at FF

The first attempt repaired setup with ``-repair_tns 25`` and no bound on the
passes. After 230 iterations (about 55 minutes) it still stood at -17.6 ps,
the figure that it had reached by the 140th, and it was stopped. The second
attempt gives the worst 15% of the failing endpoints two passes each:

.. code-block:: text

    post_cts: before repair, AXI clock left out, 349 setup endpoints below zero at SS
    [INFO RSZ-0099] Repairing 52 out of 349 (15.00%) violating endpoints...
    post_cts: after setup repair, 8 setup endpoints below zero at SS
    final |       1 |    9477 |            0 |    +2.7% |  10.001 |   0.000 | ...
    [INFO RSZ-0032] Inserted 9477 hold buffers.

The stage took 66 minutes. Hold at both corners closed to its 10 ps margin
with 9,477 buffers. Run p4's hold repair had stopped at 6,677 buffers on false
AXI misses.

AXI step
--------

The AXI paths are then repaired one corner and one mode at a time (stage
``axi``). Its first version put two hold buffers for the shift-mode AXI
registers on ``axi_wvalid``, which also feeds ``axi_awready`` without a
register between, and took that output from -16 to -48 ps of setup at SS
(``make stage-timing STAGE=4_cts``). The step now holds the nets on paths from
AXI inputs to AXI outputs during each repair, buffers the AXI register pins
that the repair cannot reach, and leaves an AXI output without a buffer where
SS has no setup room for one.

With these changes the step took 10 minutes:

.. code-block:: text

    axi_repair: flow mode, corner slow, before, worst hold -53.0 ps, after 10.0 ps
    axi_hold: axi_awready hold 3.7 ps at FF, setup -16.3 ps at SS, left without a buffer
    axi_hold: axi_wready hold 1.8 ps at FF, setup -12.2 ps at SS, left without a buffer
    axi_repair: flow mode, corner fast, before, worst hold -9.1 ps, after 1.8 ps
    axi_repair: shift mode, corner fast, before, worst hold -22.2 ps, after 9.9 ps

Timed one corner at a time in mode func with placement parasitics
(``make stage-timing STAGE=4_cts``):

=================== ==================== ====================
Figure              SS                   FF
=================== ==================== ====================
worst setup         -20.2 ps             +67.7 ps
setup TNS           -0.15 ns             0
worst hold          +10.1 ps             +1.7 ps (axi_wready)
=================== ==================== ====================

The setup misses at SS are the seven AXI outputs fed from AXI inputs (-16.1
to -1.7 ps), the vault port's ``vault_in_ready`` (-20.2 and -15.2 ps, from
``vault_in_class`` with its 550 ps budget) and six allocator ``ready``
registers (-19.1 to -2.9 ps).

Global route
------------

The global route has no overflow, with M2 at 48.5% of its capacity, M3 at
36.5%, M4 at 37.6%, M5 at 14.2%, M6 at 25.9% and M7 at 1.8%, and 1.47 m of
wire. The router took 5 minutes 24 s after pin access. The repair after it
then ran with global-route parasitics and both corners loaded, the AXI clock
left out:

.. code-block:: text

    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 7 nets.
    [INFO RSZ-0094] Found 634 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 63 out of 634 (10.00%) violating endpoints...
        final |  0 | 1435 | 36 | 1 | 18 | +0.0% | -89.375 | -1708.5 | -1945.4 | 265 | u_switch_allocator.g_source[1].g_queue[2...
    [INFO RSZ-0046] Found 903 endpoints with hold violations.

Setup with global-route parasitics stands at -89.4 ps, with 265 endpoints
below zero, against -20.2 ps with placement parasitics after the tree. The
worst endpoints are in the allocation loop, where run p4's extracted layout
also missed (-84.7 ps). An earlier attempt that kept the repair's last phase
spent 190 iterations at about 10 s each over 520 endpoints without moving
the worst slack, and was stopped; the phase is now skipped.

The hold repair that follows found 903 endpoints below its 10 ps margin at
either corner and ended at +7.1 ps (RSZ-0064, not every endpoint within the
margin, none below zero). Antenna repair found no violation, and the stage
wrote ``5_1_grt.odb`` after 53 minutes, most of it the two repairs. The
incremental routes after them wrote no congestion report, which the router
writes only on overflow.

Detailed route
--------------

``make route`` started from the saved global route: the stamps of the tree,
the AXI step and the global route matched their inputs, so those stages
were kept. Twelve threads, 127 minutes for the stage (1 hour 52 minutes of
it the router), 38.1 GB at the peak, and no violation left after the sixth
pass:

.. code-block:: text

    pass   violations   minutes
    0      45,307       35
    1       6,276       44
    2       4,612       22
    3         112       10
    4           1        1
    5           0        0
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 1209392 um.
    Total number of vias = 1610414.

The passes track run p4's (44,754 and 5,543 violations after the first
two), with 3% more wire. Fill reported 48% utilization, and ``make final``
(extraction, reports and the GDS merge) took 15 minutes. On the final
database, with the flow's two-corner session:

.. code-block:: text

    clock_report: clk at slow, 23711 registers, insertion delay mean 444.5 ps, from 422.3 to 481.6 (spread 59.3)
    clock_report: clk at fast, 23711 registers, insertion delay mean 269.4 ps, from 254.4 to 298.6 (spread 44.1)
    clock_report: least macro clock offset at fast is 79.4 ps (g_link[1].u_rx_port.u_sram_1.u_macro)
    clock_report: worst hold slack at the macro inputs at fast 45.8 ps
    check_macro_clock: PASS every macro leads its registers by at least 60 ps at FF

.. image:: p6_final.png
   :width: 640

The picture is the final database drawn by ``flow/scripts/save_image.tcl``
(M4 and M5 wires), scaled to 800 pixels: the receive ports' SRAM columns on
the west, the allocator and crossbar wiring east of them, and the
south-east corner left with little logic.

Sign-off
--------

Before the whole run, ``--only`` runs gave the figures for the rows of
``signoff/pending``: slack, electrical and the logic and layout checks on
``5_route.odb`` (signoff run ``p6_pre``, from a copy of the configuration
that named that database, outside the project), then grid, power, ir, drc
and lvs on the final database (signoff run ``p6_preB``). The copy's grid
and ir checks failed on ``5_route.odb``, whose late cells are not yet tied
to the supplies (the final stage ties them), and were run again on the final
database. The first of these runs was stopped once its slack, electrical
and logic checks had ended, before its routing check. The rows of run p4 for the VSS drop, the M6.W.2 markers, the AXI
output hold and the hold of SRAM read data went, since nothing failed under
them; rows for the routed figures below came in.

The whole ``signoff run signoff/gaillac_rtr.toml --record`` then ran in
2 hours 5 minutes (a first start was stopped by mistake after 10 minutes
and started again). The timing audit ran both modes side by side this time,
in about 95 minutes:

.. code-block:: text

    PASS  bench        15 of 15 items passed, 165 s
    PASS  coverage     4 of 4 items passed, 252 s          lines 557 of 557, branches 165 of 165
    PASS  mutants      2 of 2 items passed, 443 s          30 of 30, control 20 of 20
    PASS  gatesim      24 of 24 items passed, 746 s
    PASS  lvs          7 of 7 items passed, 962 s
    OPEN  electrical   7 of 13 items passed, 1259 s
    OPEN  slack        28 of 36 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 1494 s
    PASS  power        3 of 3 items passed, 1740 s
    PASS  rtl          7 of 7 items passed, 1923 s
    PASS  ir           2 of 2 items passed, 1941 s
    PASS  exceptions   3 of 3 items passed, 6993 s
    PASS  constrained  19 of 19 items passed, 6996 s
    PASS  clocks       16 of 16 items passed, 6996 s
    PASS  sdc          20 of 20 items passed, 7000 s
    PASS  routing      6 of 6 items passed, 7493 s
    SIGNOFF OPEN gaillac_rtr (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passes are lock, design, size, grid, placement, structure,
macros, crossings, equiv, parasitics, corners and goals. Main figures:

=============================== =========================================
Figure                          Run p6
=============================== =========================================
setup, func, SS                 -76.0 ps, 418 of 49,133 endpoints, TNS 5.97 ns
setup at the outputs, func, SS  -11.9 ps, 6 of 1,409 outputs (AXI)
setup, TT and FF                met
hold, SS / TT / FF (both modes) -18.9 ps (1) / -9.7 ps (1) / -9.2 ps (3)
slew over 320 ps, SS / TT / FF  52 / 30 / 86 pins on two nets, worst 353.9 ps
port-register skew, clk         34.7 ps at SS, 29.1 at TT, 26.7 at FF (at most 50)
clock slew                      24.5 ps at TT (at most 60)
IR drop                         VDD 2.23% (15.6 mV), VSS 1.78% (12.5 mV)
power at the workload           261.0 mW (171.7 mW of it the macros' Liberty)
DRC (judged rules)              none in 120 sampled windows
placed cells, utilization       145,997, 47.70%
wire, vias                      1,209,392 um, 1,610,414
=============================== =========================================

The worst setup path runs from a descriptor queue's read pointer through
its 32-way select into the queue's ready register:

.. code-block:: text

    body_read[1]$_SDFF_PN0_/QN (SDFHx1)            80.1 ps   0.5495
    place25492/Y (BUFx24, 90 loads)                48.9 ps   0.5984
    wire37638/Y (BUFx24, 83 loads)                119.7 ps   0.7182
    _212997_/Y (OA211x2)                          161.8 ps   0.8800
    ... OR3, OA211, OR3 (14 loads), NAND2 (19 loads), BUFx6f, AO33, AO222, OR4, OA221
    ready$_SDFF_PN0_/D                                       1.4865
    required 1.4104, slack -0.0760 ns

The worst hold path is a link credit input into its port register, whose
clock arrives at 486.6 ps at SS against 415.0 ps at the register that the
input budget refers to; the data path is one wire buffer (BUFx6f):

.. code-block:: text

    tx0_credit[0] (in)            0.4325
    wire9892/Y (BUFx6f)           0.4621
    credit_return[0]$_DFF_P_/D    0.4777   required 0.4967, slack -0.0189 ns

The six AXI outputs (``axi_awready``, ``axi_wready``, ``axi_rresp[1]``,
``axi_bresp[1]``, ``axi_arready`` and one more) are combinational from
``axi_rst_n`` through its input buffer and one AND4 (-11.9 to -1.4 ps). The
slew misses are the pins of two nets, each driven by one BUFx10 to about
100 loads, of the vault port's queue read select (one from
``u_vault_port.read_index[1]``).

``runs/signoff.csv`` holds this run's 14 main figures.

Own checks
----------

``make own-checks`` on the final database (in the same session as the
sign-off run):

.. code-block:: text

    scan_shift: 16 chains, 23794 flops on chains, 0 failures
    SCAN PASS
    xprop: PASS on build/flow/base/results/1_2_yosys.v (33 control outputs, 2112 samples, 0 unknown)
    xprop: FAIL scan_out unknown in 64 of 64 cycles, first in cycle 0, last in cycle 63   (6_final.v)
    xprop: FAIL Icarus could not build rtl
    targets: FAIL utilization          47.70%                             target 44% (43.5 to 44.5)
    targets: PASS slvt_share           7.10% (10371 cells)                target at most 28%
    targets: PASS aspect_ratio         1.4999:1 (294.408 x 196.290 um)    target 1.5:1 within 1%, long side west to east
    targets: PASS macro_offset_ff      74.3 ps (mean 91.3)                target at least 60 ps
    targets: INFO macro_insertion_ff   139.7 to 180.8 ps
    targets: INFO macro_skew_ff        41.1 ps over 40 clock pins
    targets: INFO port_insertion_ff    217.9 to 300.9 ps, mean 273.5, over 2843 registers
    targets: INFO port_skew_ff         83.0 ps

The three misses stand in ``signoff/pending`` under ``targets-utilization``,
``xprop-final`` and ``xprop-rtl``. The targets script's port-register figure
counts every register within reach of a port through logic. It is not the
figure that the clocks check judges: on run p4 it read 92.4 ps, while the
clocks check reported 32.9 ps of port-register skew at FF and passed.

ECO trial
---------

``flow/scripts/eco_trial.tcl`` tries the repair of the last violations on
the routed database, up to the incremental global route, without a
detailed route. It reads ``6_final.odb`` with its extracted SPEF in both
corners (the AXI clock left out, as in the flow's other two-corner
repairs), takes the fillers out, repairs slew and capacitance with 10% of
margin and hold with 10 ps, legalizes, takes the wires off every net that
touches a new, resized or moved instance, and routes those globally again.
It ran in 8 minutes at 4 threads beside the sign-off run, and wrote its
database outside the stage results (not committed, not signed off):

.. code-block:: text

    eco_trial: before slow, worst setup -76.0 ps, worst hold -22.1 ps
    eco_trial: before fast, worst setup 117.3 ps, worst hold -10.2 ps
    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 18 nets.
    [INFO RSZ-0046] Found 271 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 270 hold buffers.
    eco_trial: after slow, worst setup -76.0 ps, worst hold 10.9 ps
    eco_trial: after fast, worst setup 117.3 ps, worst hold 9.6 ps
    eco_trial: 1197 instances new, resized or moved, wires taken off 1962 nets

Its figures before the repair are near sign-off's (setup -76.0 ps at SS as
there; hold -22.1 ps at SS against sign-off's -18.9 ps, and -10.2 ps at FF
against -9.2 ps). Those after it are optimistic: the nets that the repair
made or changed carry no parasitics in that session until they are routed
and extracted. The setup miss in the allocation loop is not touched by it.

A detailed route of the trial's database (the stock detail route step on a
copy, 12 threads) ran track assignment over every net (670,829 vertical
wires) and its first pass reached 80% in 20 minutes, with 3,015 violations
and 36.5 GB, at about the pace of run p6's full route (35 minutes for that
pass). It was stopped there: on this database the router routes the whole
design again rather than the 1,962 nets without wires, so the ECO stage
needs about two hours of detailed routing unless the untouched wires are
kept. Its extraction and a sign-off run on it remain.

Open
----

- Setup at SS in the allocation loop (-76.0 ps), and on six AXI outputs
  (-11.9 ps).
- Hold on link credit inputs and slew on two vault port nets: the ECO trial
  above, then its detailed route, extraction and a sign-off run (see the
  ECO stage below).
- Utilization 47.70% against 44%, and the four-state reset check on the
  final netlist's ``scan_out`` and on the RTL.

ECO stage on run p6
-------------------

The trial above became the stage ``make eco`` (``flow/scripts/eco.tcl`` and
``eco_route.sh``, commit ``a3367aa``), which keeps the untouched wires. On
run p6's final database it inserted 18 slew and 270 hold buffers, locked the
145,996 unchanged cells around the legalization, changed 289 instances and
took the wires off 291 nets. Its first detailed route stopped about 25
minutes in, with DRT-1231 on the scan enable pin of an allocator queue flop
whose net the repair had not touched, at the same point on a second start.
The retry that unroutes that net passed it: the first pass ended with 889
violations and the second stood at 478 at 60% when the session ended. The
machine was then replaced and run p6's databases went with it, so the ECO's
route, its extraction and a sign-off run on it were not made on run p6.
Run p7 (``p7_loop_fix.rst``) rebuilt the layout from an empty build folder.

.. image:: p6_cts.png
   :width: 640

The picture above shows the tree stage's database (M1, M4 and M5, pins): the
receive ports' SRAM columns on the west, the logic spread east of them.
