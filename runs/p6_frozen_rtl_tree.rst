Frozen RTL, clock tree and global route (p6)
============================================

Run p6 takes the frozen RTL (commit ``20c87ed``) through placement, the
clock tree and global routing, with the flow of commit ``c0db321``. It was
started to route and sign off the frozen RTL, and reached the end of global
routing in this session. The detailed route, the GDS and the whole sign-off run remain.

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

Open
----

- Detailed routing, fill, the GDS, the whole sign-off run and the own
  checks.
- ``axi_awready`` and ``axi_wready`` miss setup at SS by 12 to 16 ps with one
  corner loaded: their path from ``axi_wvalid`` has about 120 ps between the
  AXI budgets, the derates on the two reference pins and the uncertainty, and
  takes about 136 ps at SS.
- Utilization: 48% after the tree and the AXI stage, against 45% after
  placement, most of it the 9,477 hold buffers.
- Setup in the allocation loop with global-route parasitics (-89.4 ps).

.. image:: p6_cts.png
   :width: 640

The picture shows the tree stage's database (M1, M4 and M5, pins): the
receive ports' SRAM columns on the west, the logic spread east of them.
