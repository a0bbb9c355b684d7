Allocation loop levels, placement (p10)
=======================================

Run p10 places the RTL of commit ``e5e61d1`` with the flow and floorplan of
the main line (die 307.8 x 205.2 um), from an empty build folder, at 6
threads (``make synth floorplan place place-report FLOW_THREADS=6`` and
``make path-geometry STAGE=3_place``). It stops after placement. Run p8 used
the earlier, smaller outline, so it compares only roughly. The same RTL as
run p8 (``31a4f44``) was also placed at the present floorplan, at 8 threads,
and read with the same reports, which gives the comparison at equal
floorplan in the table below.

Cause
-----

After run p8 the loop still did three things in the cycle of use ahead of
the arbiters: the compare of each reservation's VC with every queue head
and bypassed descriptor, the staging hold from the transmit ports'
``stage_full`` registers, and the vault's bypass check. The first two
started 19 of run p8's 20 worst placed paths:

.. code-block:: text

    path 1: slack 37.3 ps, u_switch_allocator.reserve_vc[1]$_DFFE_PP_/QN -> u_switch_allocator.link_ready[17]$_SDFF_PN0_/D
      data path 839.0 ps: logic 625.1 ps in 16 levels, repeaters in fanout trees 176.8 ps, ...
    path 2: slack 37.5 ps, g_link[2].u_tx_port.stage_full$_SDFF_PP0_/QN -> u_switch_allocator.g_credit[0].g_vc[3].count[3]$_SDFF_PN0_/D
      data path 850.9 ps: logic 471.0 ps in 13 levels, repeaters in fanout trees 318.0 ps, ...

Fix
---

Both are now registered a cycle ahead, exactly, as the specification's
section "Allocation" describes. Each queue head holds a ``blocked`` flag and
each receive port's loop copy a ``shut`` flag, loaded from the next
reservation state for the packet that the register will hold. The transmit
port sends ``stage_full_next``, and the allocator registers the wanted gap
from it, in one copy per source. A head is then eligible from three
registers. The reservation search judges the claimed head's credit by its
ready flag, which shortens the path into the reservation and so into the new
flags (``reserve_valid`` at +167.1 ps or more, run p8 +61.7 ps).

The vault's bypass stays in the cycle of use. The logic before the vault
port's descriptor register has +38.2 ps of slack with run p8's RTL at the
present floorplan (+69.0 ps in run p8, +86.0 ps here), which leaves no room
for the wire to the allocator and the check behind it.

Results
-------

Synthesis gave 130,754 cells and 24,229 flip-flops. Placement took 15
minutes. The repair started at -30.9 ps over 632 endpoints within its 40 ps
margin, and its worst endpoint was an input path (``vault_out_ready`` into
``vault_out_flit``), not the allocator. It moved those input paths back and
forth from its 120th iteration on and stopped with 269 endpoints within the
margin:

.. code-block:: text

    final |       0 |     372 |        9 |      1 |     1 |    +0.0% |   20.884 |   -19800.0 |        0.0 |    269 | u_switch_allocator.g_source\[0\]...
    report_place: 131967 standard cells without taps, LVT 37463, RVT 88067, SLVT 6437 (4.9%)
    Design area 25319 um^2 42% utilization.

Figures before the repair are read on the global placement
(``3_3_place_gp``), and those after it on ``3_place``, both with
``flow/scripts/report_path_geometry.tcl`` at SS. The free levels count the
slack at about 40 ps a level.

============================================= ============== ============== ==============
Figure at placement (SS, ideal clocks)        p8 (37ac3fe)   31a4f44,       p10 (e5e61d1)
                                              old outline    present die    present die
============================================= ============== ============== ==============
synthesized cells                             130,527        130,626        130,754
flip-flops                                    24,161         24,191         24,229
worst allocator path before repair            not measured   -63.2 ps, 14   -9.0 ps, 14
loop from link_ready, before repair           not measured   +54.5 ps, 12   +78.7 ps, 13
endpoints within the repair's margin, start   867            1,039          632
endpoints within the repair's margin, end     0              12             269
worst setup                                   +37.4 ps       +30.0 ps       +19.5 ps
worst allocator path                          +37.3 ps, 16   +30.0 ps, 17   +20.9 ps, 13
loop from link_ready to link_ready            +95.7 ps, 13   +75.3 ps, 12   +78.4 ps, 13
allocator endpoints under 40 / 60 ps          3 / 212        14 / 366       47 / 307
free levels, loop / worst allocator path      2 / 1          2 / 0.75       2 / 0.5
============================================= ============== ============== ==============

Before the repair, the worst allocator path gained 54 ps (about 1.3
levels). After it, the paths into the allocator among the 100 worst have
at most 16 levels (13.9 on average), against 17 (15.3) with run p8's RTL,
and none starts at a reservation compare or at ``stage_full``. The placed
slack does not show the gain, because the repair of this run spent its
effort on the vault's input paths (71 of the 100 worst paths) and left the
allocator's endpoints less repaired. The placed slack of the two runs at
the present floorplan differs by less than the spread of placement and
repair.

The worst path now starts at the vault's descriptor register, whose
``desc_out_dl`` drives 212 logic loads behind 301 ps of buffer tree, and
runs through the vault's bypass check into a queue's ready flag. The loop
from ``link_ready`` runs through the same check (five levels from the
credit flags) before the arbiters:

.. code-block:: text

    path 1: slack 19.5 ps, u_vault_port.desc_out_dl$_DFF_P_/QN -> u_switch_allocator.g_source[0].g_queue[3].g_active.ready$_SDFF_PN0_/D
      data path 850.4 ps: logic 485.4 ps in 14 levels, repeaters in fanout trees 301.1 ps, other repeaters 0.0 ps (8 repeaters in all), wire 63.8 ps
    loop, link_ready to link_ready: slack 78.4 ps, u_switch_allocator.link_ready[22]$_SDFF_PN0_/QN -> u_switch_allocator.link_ready[17]$_SDFF_PN0_/D
      data path 730.4 ps: logic 469.7 ps in 13 levels, repeaters in fanout trees 226.4 ps, other repeaters 0.0 ps (6 repeaters in all), wire 34.3 ps

The credit counters are placed at the east side (``link_ready`` at x = 215
to 265 um), and the worst allocator path ends 157 um from its start. Run p7
lost about 90 ps between placement and routing in this logic, so no run
here leaves the four levels that the revision drop needs. Two steps remain
open: copies of the vault's descriptor register for each consumer group,
and flags of the vault's check registered a cycle ahead for every output,
VC and length, so that the credit flags leave the loop's check.

Not run or not checked
----------------------

- The clock tree, routing and sign-off were not run, so the routed setup of
  this RTL is not known.
- ``make place-report`` was terminated by a signal, not by its own
  time-out, in its congestion estimate at its third extra iteration
  (``GRT-0102``), after its timing part had ended. Overflow was not measured and the placed picture was not
  drawn.
- ``signoff run`` with ``lock,design,bench,coverage,mutants`` (``-j 4``)
  failed on mutants: 22 of 30 caught (73.3%, at least 85), 20 of 20 control
  mutants. Bench 15 of 15 runs and coverage 4 of 4 items pass. Five
  survivors are in the next-cycle readiness rule, as in run p8 (the bypass
  flag of receive ports 0 and 2, two body refills, ``desc_reach``). Three
  are in the new blocked flags: the reservation of tx1 taken as valid for
  the head of rx3 VC2, the owner's exemption kept for the incoming head
  after rx3 VC0's last queued packet is popped, and a reservation of tx3
  missed for the incoming head of rx3 VC3.
  The bench sends no descriptor that meets a reservation in those states.
- The function was compared with run p8's allocator in lockstep on random
  descriptors, credit returns, ejection pops, staging holds and resets: 12
  traffic profiles of 200,000 cycles, with reservations held in 0.2 to 99.9%
  of the cycles, found no difference in any read request. Seven copies
  broken by hand differed in 5 to 12 profiles each. The lockstep bench and
  its copy of the old allocator are in a work folder and not committed. It
  kills two of the three new survivors. The third (one queue's owner
  exemption) was not reached in 1,000,000 cycles of targeted traffic,
  whereas the same fault in every queue differs in 7 profiles.
