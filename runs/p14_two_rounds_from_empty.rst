Run p14: make signoff of the base from an empty build folder, two ECO rounds
===========================================================================

``make signoff REVISION=base SIGNOFF_ARGS=--record`` in a clean clone of
``88e6ae7`` with an empty build folder, at the make files' thread counts
(8 up to placement, 12 from the clock tree on). The clone moved to
``3f6e4c7`` during the ECO's second round and to ``59df107`` before its
detailed route started again; the commits between change only the drop's
patches, the documents, and (``59df107``) the ECO script's start at the
detailed route, none of the base's RTL, bench, constraints or settings.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis, floorplan, placement
     - 4, 2, 14
     - as run p12
   * - Clock tree, AXI step, global route
     - 7, 4, 9
     - macro clock check PASS at the clock tree
   * - Detailed route, final report
     - 48, 7
     - macro clock check PASS; worst setup at SS -43.6 ps with the flow's
       extraction, as the ECO read it (run p12: -43.6 ps)
   * - ECO, first round (``build/flow/eco1``, 5 ps margin)
     - 82
     - sizing to +4.1 ps estimated (90 new, 67 resized); detailed route
       stopped twice with DRT-1231 on pins it did not touch
       (``u_switch_allocator.g_source[3].g_queue[0].g_active.body[0][6]``'s
       scan enable, then ``g_link[2].u_rx_port.xb_word[258]``'s scan input),
       clean at the third attempt
   * - ECO, second round (``build/flow/eco``, 15 ps margin)
     - 25 of repair sessions, then the route (below)
     - before -9.7 ps at SS, hold +8.2 ps at FF (as run p13); sizing to
       +13.1 ps estimated (3 new, 67 resized, 216 nets to route)

The first round's result is the same as run p12's (-9.7 ps at SS before the
second round), and the second round's sessions gave run p13's figures, as
the pinned thread counts make them repeat.

The second round's detailed route was stopped by the kernel at 28.6 minutes
for want of memory: it peaked at 49.0 GB (``Peak memory: 48978020KB``), more
than the machine's 47 GB, with nothing else running at that moment (a trial
clock tree of the drop, 1.9 GB, had been stopped 20 minutes before as the
route passed 44 GB). A 16 GB swap file was then added by hand, and
``ECO_FROM_ROUTE=1 make eco-stage REVISION=base FLOW_WORK=build/flow/eco
ECO_SOURCE=build/flow/eco1/results ECO_SETUP_MARGIN=15`` (``59df107``)
routed again from the kept repair database.

The route started again at 21:03 UTC, clean at its first attempt (0
violations, no DRT-1231), in 26.8 minutes with a peak of 48.3 GB.

Extracted result of the second round (``make path-geometry``, SS,
``6_final.spef``), the same as run p13's::

  path 1: slack 1.9 ps, u_switch_allocator.g_source[1].g_queue[3].g_active.port[3]$_DFFE_PP_/QN -> u_switch_allocator.rd_out_vc[1]$_SDFFE_PN0P_/D
    data path 846.7 ps: logic 375.8 ps in 9 levels, repeaters in fanout trees 420.8 ps, other repeaters 0.0 ps (8 repeaters in all), wire 50.1 ps; 356.3 um of routed wire
  path 2: slack 4.3 ps, ... -> u_switch_allocator.g_source[4].g_queue[1].g_active.body_read[1]$_SDFF_PN0_/D
  path 3: slack 5.9 ps, ... -> u_switch_allocator.g_source[1].g_queue[3].g_active.ready$_SDFF_PN0_/D

Macro clock check on the second round's database: PASS (every macro leads
its registers by at least 60 ps at FF).

After the ECO, ``make signoff-check REVISION=base SIGNOFF_ARGS=--record``
started at 21:43 UTC, and ``make own-checks`` and ``make views`` ran beside
its sign-off run on the same database (the make's own sequence runs them
after it):

- own checks PASS: the four-state reset check on the RTL, the synthesized
  and the final netlist (33 control outputs, 2,112 samples, none unknown);
  scan shift through 16 chains, 24,229 flops, 0 failures; targets
  utilization 43.55%, SLVT share 4.84% (6,813 cells), macro clock lead at
  FF 65.8 ps least (mean 71.4); the pin table of the final database matches
  ``doc/pin_order.rst``;
- views PASS: 11 views in ``build/views``.

Sign-off (signoff run ``gaillac_rtr``, started 21:43 UTC). At the
session's landing (22:46 UTC) these groups had reported, all passing:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  coverage     4 of 4 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 262 s
    PASS  gatesim      24 of 24 items passed, 391 s
    PASS  drc          3 of 3 items passed, 633 s
    PASS  placement    4 of 4 items passed, 661 s
    PASS  grid         7 of 7 items passed, 688 s
    PASS  lvs          7 of 7 items passed, 742 s
    PASS  power        3 of 3 items passed, 1342 s
    PASS  rtl          7 of 7 items passed, 1365 s
    PASS  crossings    2 of 2 items passed, 1431 s
    PASS  macros       7 of 7 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 2915 s
    PASS  routing      6 of 6 items passed, 3099 s
    PASS  parasitics   3 of 3 items passed, 3306 s
    PASS  electrical   13 of 13 items passed, 3306 s
    PASS  slack        36 of 36 items passed, 3310 s
    PASS  corners      11 of 11 items passed, 3310 s

The timing audit of mode func at SS started at 22:38 UTC, and the groups
that wait on it (clocks, SDC, exceptions) and the goals had not reported
when the landing's stop ended the run.

Sign-off again
--------------

The build folder survived into the next session, so ``make signoff-check
REVISION=base SIGNOFF_ARGS=--record`` ran again on the same second-round
database in the same clone (at ``96e2a71``, whose base RTL, bench,
constraints and settings are those of ``88e6ae7``), from 23:07 to 01:07 UTC.
The drop's clock tree and global route (23:09 to 23:40 UTC) and two bench
runs of ``make function`` ran beside it, and the drop's detailed route
waited for the lock until it ended. Every group that had reported
on the first attempt gave the same result, and the rest followed:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 4534 s
    PASS  exceptions   3 of 3 items passed, 6787 s
    PASS  clocks       16 of 16 items passed, 6788 s
    PASS  constrained  19 of 19 items passed, 6788 s
    PASS  sdc          20 of 20 items passed, 6790 s
    PASS  routing      6 of 6 items passed, 7197 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gaillac_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two timing audits (func and shift at SS, one thread each) took 33 and
about 40 minutes of the run's 120. ``--record`` wrote the run's figures to
``runs/signoff.csv``, which now holds this run in place of run p12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p12
     - Run p14
   * - Setup at SS, func
     - -9.7 ps
     - +1.9 ps (``g_source[1].g_queue[3].g_active.port[3]`` to ``rd_out_vc[1]``)
   * - Setup at TT, FF (AXI outputs)
     - +58.7, +84.4 ps
     - +58.7, +84.4 ps
   * - AXI outputs at SS
     - +12.0 ps
     - +12.0 ps
   * - Hold at SS, TT, FF
     - +11.8, +9.5, +3.3 ps
     - +11.9, +9.5, +3.4 ps
   * - Port skew (clk, SS), clock slew (TT)
     - 28.2 ps, 47.5 ps
     - 28.2 ps, 47.5 ps
   * - IR drop VDD, VSS
     - 2.22%, 1.77%
     - 2.22%, 1.77%
   * - Power at the workload
     - 249.8 mW
     - 249.8 mW
   * - Cell area, wire length
     - 20,274 um2, 1,211,400 um
     - 20,275 um2, 1,211,420 um

``signoff-check`` ran the own checks again after its sign-off run, on the
same database: ``own-checks: PASS``, with the figures of the first attempt
(utilization 43.55%, SLVT 4.84%, macro clock lead 65.8 ps, 16 chains of
24,229 flops with 0 failures, the four-state check on the RTL and both
netlists, the pin table).

What is not plain about this run: the second round's detailed route ran
again from the kept repair database after the kernel stopped it, with a
swap file that the machine did not have at the start, and the sign-off run
is a second attempt in a later session on the kept layout. The stages
before it are those of one ``make signoff`` from an empty folder.

Picture: ``p14_final.png`` (routed, second round).

Also in this build folder: the drop at 1080899's patches, synthesis,
floorplan and placement at the make files' counts (8 threads); its clock
tree was stopped when the ECO's route neared the memory limit.
