Allocation loop fix to GDS (p7)
===============================

Run p7 takes the RTL of commit ``d3aa5ce`` from synthesis to GDS with the
flow of commit ``a3367aa`` (built from their merge, ``65724f5``), at the
make files' thread counts (8 up to placement, 12 from the clock tree on).
The machine that held run p6's databases was replaced before run p6's ECO
and sign-off could run on them again, so every stage ran from an empty
build folder.

RTL changes after the freeze
----------------------------

Two RTL changes came after the freeze at ``20c87ed``, each with its reason
from run p6's sign-off run (signoff run ``gaillac_rtr``):

- The switch allocator's allocation loop missed setup at SS by 76.0 ps,
  from one bit of a descriptor queue's read pointer through the 173 loads of
  its 32-way body select into the ready register. Two registers now hold the
  body entries at and after each queue's read pointer, each taking the
  descriptor being stored when it lands there, and the registered pulled
  flag picks between them (commits ``48e1b36`` and ``d3aa5ce``). The select
  runs a cycle ahead, and an assertion holds the picked entry to the array
  entry whenever the body is not empty.
- Six AXI outputs missed setup at SS by up to 11.9 ps on paths that
  included ``axi_rst_n``. The pin now reaches only the two response valids,
  each through one AND2 of its register and the pin; the readies and
  response codes come from registers and the master's valids
  (commits ``01d5261`` and ``b20cc84``, with ``doc/interface.rst`` and the
  bench's AXI reset checks).

On this RTL the bench, coverage and mutants pass (``make function``, signoff
run ``function``): 15 of 15 bench items, 570 of 570 lines and 180 of 180
branches, 30 of 30 mutants and 20 of 20 control mutants.

Placement
---------

Synthesis gave 129,703 cells (run p6: 128,308); the clock tree reaches
23,923 registers (run p6: 23,711), the difference being mostly the two
registers per queue. Placement took 19 minutes at 8 threads, of which
the repair took 10:

.. code-block:: text

    final |       0 |    1504 |      104 |     10 |    48 |    +0.1% |   22.941 |   -19800.0 |        0.0 |     57 | u_switch_allocator.g_source\[0\].g_queue\[1\].g_active.ready$_SDFF_PN0_/D
    Design area 25266 um^2 45% utilization.
    report_place: 132322 standard cells without taps, LVT 38502, RVT 84722, SLVT 9098 (6.9%)

The repair's own session ends at +22.9 ps with 57 endpoints within its
40 ps margin (run p6: +33.3 ps and 15). ``make place-report`` times the
allocation loop at +35.2 ps, from ``output_rest[12]`` to a queue's ready
register; the read pointer no longer starts the loop's worst path.

Clock tree
----------

The stage took 26 minutes (run p6: 66):

.. code-block:: text

    post_cts: before repair, AXI clock left out, 333 setup endpoints below zero at SS
    [INFO RSZ-0099] Repairing 49 out of 333 (15.00%) violating endpoints...
        final |       0 |     568 |       15 |      2 |    25 |    +0.0% |  -22.111 |      -59.1 |     -215.4 |     34 | u_switch_allocator.link_ready\[83\]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 8898 hold buffers.
    clock_report: clk at slow, 23923 registers, insertion delay mean 467.9 ps, from 447.1 to 496.2 (spread 49.1)
    clock_report: clk at fast, 23923 registers, insertion delay mean 282.4 ps, from 268.3 to 304.1 (spread 35.8)
    clock_report: least macro clock offset at fast is 82.7 ps (g_link[1].u_rx_port.u_sram_1.u_macro)
    check_macro_clock: PASS every macro leads its registers by at least 60 ps at FF

The AXI step took 5 minutes. ``axi_awready`` and ``axi_wready`` stay 11.5
and 10.3 ps short of setup at SS: both are the AND of ``axi_awvalid`` and
``axi_wvalid`` with a register, inside the 200 ps that the two 900 ps
budgets leave. The AXI change above took ``axi_rst_n`` off them; run p6's
AXI step had them at -16.3 and -12.2 ps, timed the same way, so the change
narrows the miss but does not close it.

.. code-block:: text

    axi_slack: slow axi_awready 34.5 -11.5
    axi_slack: slow axi_wready 33.6 -10.3
    axi_slack: slow axi_rvalid 42.7 -0.2
    axi_repair: shift mode, corner fast, before, worst hold -31.7 ps, after 10.0 ps

Global route
------------

No overflow, 1.47 m of wire, M2 at 48.8% of its capacity, M3 35.8%, M4
37.2%, M5 13.9%, M6 26.8%, M7 1.9%. The stage took 20 minutes (run p6: 53).
The repair after it, with global-route parasitics and both corners:

.. code-block:: text

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0094] Found 423 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 42 out of 423 (10.00%) violating endpoints...
        final |       1 |     899 |        7 |      1 |     7 |    +0.0% |  -24.363 |     -288.0 |     -495.9 |     90 | u_switch_allocator.link_ready\[83\]$_SDFF_PN0_/D
    [INFO RSZ-0046] Found 607 endpoints with hold violations.
        final |       0 |     607 |            0 |    +0.2% |  10.006 |   0.000 | u_switch_allocator.source_rest[14]$_SDFF_PN0_/SI

Setup with global-route parasitics stands at -24.4 ps over 90 endpoints
(run p6: -89.4 ps over 265), and hold at +10.0 ps at both corners, every
endpoint within the repair's margin (run p6: +7.1 ps).

Detailed route and GDS
----------------------

``make route`` took 66 minutes at 12 threads (run p6: 127), 39.1 GB at the
peak, and left no violation after the fifth pass:

.. code-block:: text

    pass   violations   minutes
    0      45,810       20
    1       6,026       22
    2       4,491       11
    3         155        5
    4           0        1
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 1205699 um.
    Total number of vias = 1615227.

``make final`` took 8 minutes. Its final report, with the flow's two-corner
session (the AXI clock's false latency there gives the -145.7 ps and
-156.2 ps below, on AXI paths):

.. code-block:: text

    clock_report: clk at slow, 23923 registers, insertion delay mean 440.5 ps, from 419.6 to 474.2 (spread 54.6)
    clock_report: clk at fast, 23923 registers, insertion delay mean 266.7 ps, from 251.4 to 291.6 (spread 40.2)
    clock_report: least macro clock offset at fast is 82.7 ps (g_link[1].u_rx_port.u_sram_1.u_macro)
    clock_report: worst hold slack at the macro inputs at fast 53.3 ps
    clock_report: worst setup slack at slow -145.7 ps
    clock_report: worst hold slack at fast -156.2 ps
    check_macro_clock: PASS every macro leads its registers by at least 60 ps at FF

The final database holds 146,591 standard cells and 20 macros; the cells,
taps and macros cover 26,727 um2 of the 55,688 um2 core, about 48.0%
(run p6: 47.70%).

Routed ECO
----------

``make eco`` ran on the final database with its extracted parasitics, both
corners loaded and the AXI clock left out, in 46 minutes:

.. code-block:: text

    eco: before slow, worst setup -52.3 ps, worst hold -15.4 ps
    eco: before fast, worst setup 118.7 ps, worst hold -12.1 ps
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
    [INFO RSZ-0046] Found 292 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 292 hold buffers.
    eco: 146591 unchanged cells locked for legalization
    eco: after slow, worst setup -52.3 ps, worst hold 10.2 ps
    eco: after fast, worst setup 118.7 ps, worst hold 8.3 ps
    eco: 300 instances new, resized or moved, wires taken off 300 nets

Setup at SS on the routed, extracted layout stands at -52.3 ps, against
run p6's -76.0 ps timed the same way (its ECO trial). The figures after the
repair are the repair's own estimate, before the changed nets are routed
and extracted. The detailed route of the ECO's database ran without a
DRT-1231 stop, in 34 minutes, 40.4 GB at the peak (beside nothing else),
and left no violation after its fourth pass (975, 75, 64, 0). Its final
report gives the same clock figures as the base flow's, within 0.5 ps, and
``check_macro_clock`` passes on it.

.. image:: p7_final.png
   :width: 640

The picture is the base flow's final database drawn by
``flow/scripts/save_image.tcl`` (M4 and M5 wires), scaled to 800 pixels.

Sign-off
--------

A first whole run (signoff run ``p7_full``, not recorded) judged the ECO's
results with run p6's pending rows in 62 minutes. It ended SIGNOFF FAIL on
two counts that the rows explain: the hold rows of SS and TT had nothing
left under them, and the record check found setup moved by more than its
0.02 ns from the figure recorded for run p6. The rows were then set to its
figures. ``make signoff SIGNOFF_ARGS=--record`` then ran from a clean clone
of ``3720a71`` with ``build`` linked to this run's folder: every stage's
content stamp matched, so it rebuilt nothing, ran the whole ``signoff run``
on the same layout (signoff run ``gaillac_rtr``) and the own checks, in
61 minutes in all:

.. code-block:: text

    SIGNOFF OPEN gaillac_rtr (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: FAIL xprop-rtl xprop-final targets

``make signoff`` exits 1 on the own checks' misses, which ``signoff/pending``
lists under keys of their own (utilization and the four-state check).

The first run's failing items, which its rows now list:

.. code-block:: text

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst g_link[3].u_rx_port.xb_word[264]$_DFF_P_/D 0.4003 ns (at most 0.32), hold37966/Y 0.3984 ns (at most 0.32)
    FAIL  slack        32 of 38 items passed
            fail setup/func/SS: -0.052323 ns (at least 0), g_link[2].u_rx_port.desc_out_dl$_DFF_P_/QN to u_switch_allocator.link_ready[83]$_SDFF_PN0_/D; 411 of 49555 endpoints miss, by 6.105 ns in all
            fail output_setup/func/SS: -0.00537 ns (at least 0), axi_awvalid to axi_awready; 2 of 1409 endpoints miss, by 0.009574 ns in all
            fail hold/func/FF: -0.002079 ns (at least 0), u_axi_regs.axi_rdata[12]$_DFFE_PP_/QN to u_counters.count[620]$_SDFF_PN0_/SI; 6 of 49555 endpoints miss, by 0.009201 ns in all

Setup by corner in mode func: SS -52.3 ps, TT +48.0 ps, FF +78.3 ps; hold
SS +9.4 ps, TT +7.9 ps, FF -2.1 ps. DRC, LVS, equivalence, the RTL match,
the bench on both netlists (24 of 24 items), coverage (570 of 570 lines,
180 of 180 branches) and mutants (30 of 30) pass; IR drop VDD 2.24% and VSS
1.78%; power 261.4 mW at the workload (172.1 mW of it the macros' Liberty);
port-register skew 26.0 ps at SS.

The worst setup path crosses from the west side to the allocator (the
delays in ns, clock tree lines left out):

.. code-block:: text

     2    1.9143    0.0372    0.0687    0.5490 ^ g_link[2].u_rx_port.desc_out_dl$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3   28.3729    0.0577    0.0262    0.5753 ^ place26479/Y (BUFx6f_ASAP7_75t_SL)
     5   12.3290    0.0225    0.0661    0.6413 ^ place26478/Y (BUFx12f_ASAP7_75t_SL)
    17   14.9591    0.0207    0.0276    0.6689 ^ place26477/Y (BUFx12f_ASAP7_75t_SL)
     ...
    16   22.1204    0.0381    0.0229    0.9064 v place21050/Y (BUFx6f_ASAP7_75t_SL)
     ...
     5   32.1719    0.0483    0.0226    1.1055 v place19698/Y (BUFx6f_ASAP7_75t_SL)
     5   20.2415    0.0278    0.0818    1.1873 v place19687/Y (BUFx12f_ASAP7_75t_SL)
     5    4.9381    0.0132    0.0419    1.2292 v place19683/Y (BUFx12f_ASAP7_75t_SL)
     ...
                    0.0625    0.0006    1.4389 v u_switch_allocator.link_ready[83]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                       -0.0523   slack (VIOLATED)

Of the five worst paths in the clock ``clk``, four start at receive port
descriptor registers (``desc_out_dl``, ``desc_out_port``) and end at
``link_ready`` or a queue's ``ready`` register; the fifth runs from one
``link_ready`` register to another.

The own checks (``make own-checks`` on the ECO's results): scan shift
passes (16 chains, 24,005 flops, 0 failures); the targets pass but
utilization (48.05%), with SLVT 7.67% and the least macro clock lead at FF
78.1 ps; the four-state check passes on the synthesized netlist and fails
on the final netlist's ``scan_out`` and on the RTL, as on run p6.

What the ECO left
-----------------

The sign-off run on the ECO's results (above) shows what its repair could not
see. Every one of its 292 hold buffers is an HB4xp67, a cell that the flow
keeps out (``FLOW_DONT_USE``): the stock stage scripts call ``set_dont_use``
themselves and ``load.tcl`` does not, and ``eco.tcl`` did not either. Four
of them drive the SRAM read data of receive ports over long wires, and sign-off
finds 8 pins over the 320 ps slew limit there at SS (up to 400.3 ps). The
repair cannot see it, because a net that it splits loses its extracted
parasitics and the new nets carry none until they are routed and extracted.

A probe of ``eco.tcl`` with ``set_dont_use`` added (repair only, in a work
folder of its own, not committed) shows the other side of the same cause:
with the flow's buffers the first ten hold buffers took the worst hold at SS
from -15.4 ps to -39.7 ps, on ``g_link[0].u_rx_port.xb_word[121]``, and the
repair ended there after 293 buffers, since each split net loses the delay
of its wire. The strong delay of the HB4xp67 hid that loss. An ECO repair
that sees its own new nets needs parasitics for them.

Two more probes of the repair alone (scripts and results in the build
folder, not committed) looked for them. Calling ``estimate_parasitics
-placement`` before reading the SPEF stopped the incremental global route
with EST-0104 (inconsistent parasitics state). Calling ``estimate_parasitics
-global_routing`` after ``global_route -start_incremental`` and then reading
the SPEF again, so that unchanged nets keep their extracted parasitics and
changed nets take the incremental global route's, worked with the flow's
cells:

.. code-block:: text

    eco: spef over the global-route source slow, worst setup -52.3 ps, worst hold -15.4 ps
    [INFO RSZ-0038] Inserted 12 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 292 hold buffers.
    eco: after slow, worst setup -52.3 ps, worst hold 10.2 ps
    eco: after fast, worst setup 118.7 ps, worst hold 10.0 ps
    eco: 304 instances new, resized or moved, wires taken off 0 nets

Its database holds no cell that the flow keeps out, and 605 signal nets
without wires: the incremental global route had already taken the wires off
the nets that the repair changed, so the script's own count found none left.
Its detailed route, extraction and a sign-off run have not been made; they
are the next step for the stage, together with a one-corner repair of the
AXI paths.

The ECO also leaves the AXI clock out of its two-corner session, as the
flow's other two-corner repairs do, and nothing after it repairs the AXI
paths one corner at a time as the ``axi`` stage does before routing: sign-off
finds 6 endpoints 2.1 ps short of hold at FF, from AXI registers into scan
inputs of counter registers.

The ECO stage rewritten
-----------------------

The stage now sets the flow's ``set_dont_use``, estimates every net from the
incremental global route before it reads the SPEF, and follows its
two-corner session with one-corner hold repairs at FF (flow and shift mode)
and SS (flow mode) with the AXI clock in (see the flow guide, section Routed
ECO). It ran on run p7's final database, SDC and SPEF at 4 threads, as far
as the database that the detailed route reads, in 16 minutes beside other
work. The detailed route, fill, extraction, GDS and a sign-off run of its
result were not made.

.. code-block:: text

    eco: SPEF over the global-route estimate slow, worst setup -52.3 ps, worst hold -15.4 ps
    [INFO RSZ-0038] Inserted 12 buffers in 9 nets.
    eco: 21 signal nets without wires after repair_design
    [INFO RSZ-0032] Inserted 292 hold buffers.
    eco: 605 signal nets without wires after repair_timing
    eco: 304 new, 0 resized and 0 moved instances on 605 nets, 605 of them already without wires, wires taken off 0
    eco_axi: before, AXI paths from axi_clk, worst hold -2.3 ps (7 endpoints below zero), u_axi_regs.axi_rdata[12]$_DFFE_PP_/QN to u_counters.count[620]$_SDFF_PN0_/SI
    [INFO RSZ-0032] Inserted 98 hold buffers.
    eco_axi: after, flow mode, fast, worst setup 78.3 ps, worst hold 8.8 ps
    eco: wrote 5_1_grt.odb, 801 nets to route in detail

The nets that the repair splits or creates lose their wires while it runs,
so nothing is left for the script to take off; the count after each step
shows where they go. No instance was resized or moved, so no untouched net
had its wires taken off.

.. list-table::
   :header-rows: 1

   * - figure, before the detailed route
     - old stage (run p7)
     - rewritten stage
   * - hold at SS, two-corner session
     - +10.2 ps
     - +10.2 ps
   * - hold at FF, two-corner session
     - +8.3 ps
     - +10.0 ps
   * - hold at FF, one corner, AXI clock in
     - not timed (sign-off: -2.1 ps)
     - -2.3 ps before, +8.8 ps after (``axi_rst_n`` to ``axi_bvalid``)
   * - hold at FF, shift mode
     - not timed
     - +10.0 ps
   * - worst slew at SS / FF
     - not timed per corner (sign-off: 400.3 ps at SS)
     - 280.4 ps / 274.0 ps, limit 320 ps
   * - cells added
     - 292 HB4xp67, 8 buffers
     - 390 BUFx2_ASAP7_75t_R; BUFx4f_L 5, BUFx16f_R 4, BUFx6f_L 2, BUFx24_R 1
   * - nets to route
     - wires taken off 300 (nets already without wires not counted)
     - 801, each with global-route guides

These figures rest on the global-route estimate for the 801 changed nets.
The SS session in flow mode also times setup into the AXI registers at
-25.3 ps (31 endpoints, from ``rst_n`` to ``u_axi_regs.read_response``),
which no repair in the stage addresses. Sign-off's SS report of run p7 has
the same path at -8.8 ps; the difference has not been traced.
