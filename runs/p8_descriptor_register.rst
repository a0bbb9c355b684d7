Descriptor register beside the allocator, placement (p8)
========================================================

Run p8 places the RTL of commit ``37ac3fe`` (the descriptor register moved
beside the allocator, in copies, with the bypass checked a cycle ahead) with
the flow of the main line, from an empty build folder, at 6 threads
(``make synth floorplan place place-report FLOW_THREADS=6``). The floorplan
is run p7's. It stops after placement.

Cause
-----

Run p7 missed setup at SS by 52.3 ps over 411 endpoints on its routed
layout. ``make path-geometry`` (``flow/scripts/report_path_geometry.tcl``)
on the ECO's database with its SPEF at SS reproduces sign-off's worst path
and gives, for each of the 20 worst paths, the placement of both registers,
each net's fanout and routed length, and where the delay goes:

.. code-block:: text

    path 1: slack -52.3 ps, g_link[2].u_rx_port.desc_out_dl$_DFF_P_/QN -> u_switch_allocator.link_ready[83]$_SDFF_PN0_/D
      launch at (85.3, 60.6) um, capture at (161.3, 77.1) um, Manhattan distance 92.4 um
      register SDFHx1_ASAP7_75t_L               2   326      0.9      1.1      0.0      0.0
      fanout   BUFx6f_ASAP7_75t_SL              3   325     90.2    117.4     26.1      0.1
      fanout   BUFx12f_ASAP7_75t_SL             5    83     21.0     24.4     28.3     37.8
      ...
      logic    OR3x1_ASAP7_75t_SL               1   130      0.3      0.1     29.4      0.1
      fanout   BUFx6f_ASAP7_75t_SL              5   130    111.9    116.4     22.5      0.1
      data path 889.9 ps: logic 512.1 ps in 17 levels, repeaters in fanout trees 237.8 ps, other repeaters 0.0 ps (9 repeaters in all), wire 139.9 ps; 474.8 um of routed wire
    report_path_geometry: 20 paths, logic 11000 ps, repeaters in fanout trees 4471 ps, other repeaters 56 ps, wire 1982 ps, clock to output 0 ps

The columns are the stage's kind, cell, fanout, logic loads behind the
net's buffer tree, span and routed length (um), cell delay and the wire
delay into the cell (ps). Nineteen of the 20 paths start at a receive
port's descriptor register (``desc_out_dl`` with 326 logic loads,
``desc_out_port``), placed at x = 78 to 85 um, and end 36 to 143 um away at
``link_ready``, a credit count, the ejection space, or a queue's ``ready`` or
read index. Per path, about
550 ps is logic in 12 to 17 levels, 220 ps is buffer trees and 100 ps is
wire. Distance alone (the wire, and two repeaters on nets of two loads or
fewer) costs the least. The 52 ps can be taken from the buffer tree of the
descriptor register (75 to 120 ps, its first net 90 um long) and from the
in-cycle bypass check behind it (the credit flag selected by the
descriptor's VC, six levels, then a select net of 130 loads). The fifth path
is the loop itself:

.. code-block:: text

    loop, link_ready to link_ready: slack -45.1 ps, u_switch_allocator.link_ready[14]$_SDFF_PN0_/QN -> u_switch_allocator.link_ready[9]$_SDFF_PN0_/D
      data path 835.5 ps: logic 516.7 ps in 16 levels, repeaters in fanout trees 206.6 ps, other repeaters 0.0 ps (7 repeaters in all), wire 112.3 ps; 399.1 um of routed wire

It runs through the same bypass check and select, with no level free.

Fix
---

The receive port now sends its descriptor from its write register, and the
allocator registers it at the end of BW, so the latency stays at 9 cycles
and the wire from the west side ends at registers. The allocator holds a
loop copy for each receive port (port and length decoded, queue, output VC
and the bypass flag) and a queue copy for each receive VC (body writes and
head refill), kept apart by ``keep``. The bypass flag is computed before the
register by the rule that gives a queue head's ready flag for the next
cycle, so the loop starts from registered flags and one round-robin per
source replaces two arbitrations and a late select. The vault keeps its own
descriptor register and its in-cycle check, because the logic before that
register (correction of word 0 and the route lookup) had 84 ps of slack at
run p7's placement and cannot carry the wire.

Results
-------

Synthesis gave 130,527 cells and 24,161 flip-flops (run p7: 129,703 and
24,005). The 156 flip-flops added are the four copies of each receive VC
and the loop copies, less the receive ports' descriptor registers. Placement
took 20 minutes at 6 threads:

.. code-block:: text

    final |       0 |     242 |       89 |      3 |    19 |    +0.0% |   40.093 |   -19800.0 |        0.0 |      0 | u_switch_allocator.g_source\[1\]...
    report_place: 132567 standard cells without taps, LVT 38066, RVT 88195, SLVT 6306 (4.8%)
    Design area 25323 um^2 45% utilization.

The repair started at -55.6 ps over 867 endpoints within its 40 ps margin
(run p7: -141.6 ps over 1,030) and ended with none of them left.

============================================ ============== ==============
Figure at placement (SS, ideal clocks)       p7 (d3aa5ce)   p8 (37ac3fe)
============================================ ============== ==============
synthesized cells                            129,703        130,527
flip-flops                                   24,005         24,161
repair's worst setup                         +22.9 ps       +40.1 ps
endpoints within the repair's 40 ps margin   57             0
``make place-report`` worst setup            not recorded   +37.4 ps
``make place-report`` allocation loop        +35.2 ps       +37.3 ps
loop from link_ready to link_ready           +46.8 ps, 17   +95.7 ps, 13
logic levels of the worst allocator path     16             16
SLVT share                                   6.9%           4.8%
============================================ ============== ==============

The p7 loop figures come from ``make path-geometry STAGE=3_place`` on run
p7's placement, in the same session as p8's. No descriptor register starts
any of the 20 worst paths. The copies' inputs have 288 ps or more of slack
and the bypass flag's 48.9 ps (its last gates wait for this cycle's
winners). The worst paths now start at the credit reservation
(``reserve_vc`` compared with the descriptor's output VC in the cycle of
use, +37.3 ps) and at a transmit port's ``stage_full`` (+37.5 ps, whose
staging hold reaches every queue's eligibility through 300 ps of buffer
trees).

The loop from ``link_ready`` to ``link_ready`` gained four levels, and at
about 40 ps per level its 95.7 ps is two levels at placement. The worst path
between allocator registers still has 16 levels and 37.3 ps, about one
level. Run p7 lost about 90 ps on the loop from placement to the routed
layout, so neither leaves the four levels that the later revision needs.
What limits the loop now is the work still done in the cycle of use ahead of
the arbiters: the reservation compare, the staging hold and the vault's
bypass check.

Not run or not checked
----------------------

- The clock tree, routing and sign-off were not run on this RTL, so its
  routed setup is not known.
- The congestion estimate of ``make place-report`` was stopped after 20
  minutes at its third extra iteration (``GRT-0102``), so overflow was not
  measured and the placed picture was not drawn. Its timing part had ended.
- ``make function`` (signoff run ``function``, ``-j 4``) failed on mutants:
  25 of 30 caught (83.3%, at least 85), 20 of 20 control mutants. Bench 15 of
  15 items and coverage 576 of 576 lines and 178 of 178 branches pass. The
  survivors are in the next-cycle readiness rule (``next_ready``, ``reach``):
  in the bypass flag of receive ports 0 and 2 (a winner on the same output,
  the VC compare of a 1-flit winner), in the body refill of rx0 VC2 and VC3,
  and in ``desc_reach``. The bench does not send a descriptor to an empty
  queue in the cycle after another source wins the same output, and needs
  directed runs for those cases.
- A lockstep comparison of the new allocator with run p7's, fed the same
  random descriptors, credits, pops and staging holds for 200,000 cycles at
  four loads, found no difference in any read request (a probe in a work
  folder, not committed). A copy whose bypass flag ignored this cycle's
  winners differed from it within 50 cycles.
