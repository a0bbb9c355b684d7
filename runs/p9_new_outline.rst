New outline, clock trunk and descriptor register (p9)
=====================================================

Run p9 takes the RTL of commit ``31a4f44`` (registered AXI write readies,
the descriptor registered beside the allocator, Icarus-clean selects) to GDS
with the flow of ``2e2cc20``: the outline of 307.8 x 205.2 um, the clock
trunk with its macro spur and clustering, the scan order by clock branch,
``scan_out`` gated by ``scan_en``, and the rewritten routed ECO stage. It ran
from an empty build folder, stage by stage with the make targets that
``make signoff`` calls, at the make files' thread counts (8 up to
placement, 12 from the clock tree on).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 3
     - 130,626 cells, 24,191 flip-flops
   * - Placement
     - 16
     - repair ends at +31.9 ps with 12 endpoints within its 40 ps margin
       (run p7: +22.9 ps and 57); 42% utilization (25,410 um2)
   * - Clock tree
     - 15
     - insertion 437.9 ps at SS, spread 44.8 ps (run p7: 467.9 and 49.1);
       setup -5.8 ps after repair (run p7: -22.1 ps); 7,026 hold buffers
       (run p7: 8,898)
   * - AXI step
     - 4
     - 90 hold buffers; hold +10.0 ps at each corner
   * - Global route
     - 14
     - no overflow (M2 44.2%, M3 34.4%, M4 34.0%, M5 12.8%, M6 24.1%);
       -21.3 ps over 87 endpoints after repair (run p7: -24.4 ps over 90)
   * - Detailed route
     - 65
     - no violation after the fifth pass, 39.6 GB at the peak; 1.23 m of wire

The scan stitch first stopped with FLW-0934: it ended each chain on a flop
that reset clears together with its whole fan-in, and with the AXI write
data now held in registers without reset only three such flops were left.
Each ``scan_out`` is now the AND of its chain's last flop and ``scan_en``
(``ca64073``), which holds it at 0 outside shift, as the RTL ties it, and the
floorplan check traces each chain through that gate.

.. code-block:: text

    scan_stitch: 3 flops are cleared by reset with their whole fan-in
    [ERROR FLW-0934] No flop that reset clears is left to end chain 3

The placed picture by unit (``runs/p9_placed_units.png``, ``make
place-picture``) shows the vault port's queues across the north half, the
allocator in the centre and south-west, partly in the macro channels of
rows 1 to 3, and the crossbar between them. The south-east quarter stays
nearly empty.

Setup after routing
-------------------

``make path-geometry STAGE=6_final`` with the base flow's extracted
parasitics, at SS:

.. code-block:: text

    path 1: slack -43.0 ps, u_switch_allocator.reserve_valid[0]$_SDFFE_PN0P_/QN -> u_switch_allocator.g_source[3].g_queue[3].g_active.ready$_SDFF_PN0_/D
      launch at (161.1, 72.2) um, capture at (129.1, 54.4) um, Manhattan distance 49.8 um
      data path 872.9 ps: logic 611.9 ps in 16 levels, repeaters in fanout trees 201.9 ps, ... wire 59.0 ps
    loop, link_ready to link_ready: slack 5.1 ps
    loop, allocator register to allocator register: slack -43.0 ps

The receive ports' descriptor registers no longer appear among the worst
paths: registering the descriptor beside the allocator removed the cause of
run p7's worst class. The worst paths now start at the credit reservation
(``reserve_valid``, ``reserve_vc``), at the output state (``output_rest``)
and at the transmit ports' credit returns, and end in the queue heads'
ready registers, 12 to 50 um away. Logic depth costs the most (16 levels,
612 ps), then the fanout trees (200 ps); wire is under 7%. This is the
credit reservation's compare inside the loop that DR-17 asked to measure
after routing: -43.0 ps at SS. The RTL of run p10 (``e5e61d1``) registers
that compare a cycle ahead, so it is the next run's change.

Routed ECO
----------

``make eco`` first stopped in its second session (FF, AXI clock in) with
GRT-0116: the incremental global route counted the detailed routes around
its 34 changed nets as congestion. The sessions now end the incremental
route with ``-allow_congestion`` and leave the result to the detailed
router and sign-off. The stage then took 52 minutes:

.. code-block:: text

    eco: before slow, worst setup -43.0 ps, worst hold -3.8 ps
    eco: after slow, worst setup -43.0 ps, worst hold 10.3 ps
    eco: after fast, worst setup 128.9 ps, worst hold 10.0 ps
    eco: added 61 BUFx2_ASAP7_75t_R, 12 BUFx4f, 1 BUFx6f, 4 BUFx16f, 1 BUFx24 (first session)
    eco: added 17 BUFx2_ASAP7_75t_R (FF, flow mode, AXI clock in)
    eco_axi: after, AXI paths from axi_clk, worst setup -1.0 ps, axi_rst_n to axi_bvalid (SS)
    eco: detailed route done, Number of violations = 0

Every cell it added is one that the flow allows.

Sign-off
--------

``signoff run --only slack,electrical,clocks,drc,lvs,ir,goals,placement``
on the ECO's results (signoff run ``p9_eco``) gave placement, LVS, DRC and
the IR drop as passed, electrical and slack as failed. The clocks and goals
checks had not ended when the figures below were taken, so they are not
judged here, and no whole sign-off run was made on this layout.

============================== ================== ==================
Figure                         run p7             run p9
============================== ================== ==================
setup, func, SS                -52.3 ps, 411      -42.8 ps, 185
                               endpoints, 6.1 ns  endpoints, 1.56 ns
AXI output setup, SS           -5.4 ps (readies)  -1.0 ps (axi_rst_n
                                                  to axi_bvalid)
setup, TT / FF                 +48.0 / +78.3 ps   +52.9 / +82.9 ps
hold, SS / TT / FF (worst of   +9.4 / +7.9 /      +16.4 / +16.4 /
both modes)                    -2.1 ps            +9.8 ps
slew                           8 pins over, up    none over
                               to 400.3 ps
IR drop, VDD / VSS             2.24% / 1.78%      2.20% / 1.77%
DRC, LVS                       pass               pass
============================== ================== ==================

The own checks on the ECO's results: scan shift passes through 16 chains of
24,191 flops, the four-state check passes on the final netlist (33 control
outputs, 2,112 samples, none unknown; run p7 failed on ``scan_out``), and
the targets check gives SLVT 5.53% and a macro clock lead of 66.9 ps at FF,
but utilization 43.02% (20,611 um2 of cells and taps and 5,618 um2 of
macros over 60,963 um2) against 43.5 to 44.5%. The outline is therefore
redrawn at 305.37 x 203.58 um, where this area gives 43.7%; no run has yet
been made in it.

What is left open: setup in the allocator (the next run carries run p10's
RTL), the one AXI reset path (``axi_rst_n`` to ``axi_bvalid``, 1.0 ps), and
utilization, which the new outline addresses. The clocks and goals checks,
the bench on the netlists, equivalence, the crossings and the timing audit
were not run on this layout.
