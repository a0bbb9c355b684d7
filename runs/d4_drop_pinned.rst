Revision drop at the make files' thread counts, routed and through the ECO (d4)
===============================================================================

Run d4 takes the revision drop (patches of 3850c9f and 9ddf744, in a clean
clone at ``96e2a71``) through the flow at the make files' counts, 8 threads
up to placement and 12 from the clock tree on, with ``make place eco
REVISION=drop``. Synthesis, floorplan and placement were kept by their
stamps from the previous session's run at the same counts; every later
stage ran in this one. The base's run p14 sign-off held the lock for the
first two hours, so the drop's detailed route waited for it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis, floorplan, placement (kept)
     - n/a
     - 133,763 cells, as run d3
   * - Clock tree, AXI step
     - 11, 5
     - insertion 460.8 ps at SS (spread 61.9 ps), as run d3; macro clock
       check PASS
   * - Global route
     - 14
     - no overflow (M2 45.5%, M3 35.3%, M4 36.0%); repair ends at -0.7 ps
       on 4 endpoints (``u_vault_port.vault_out_flit``), the same lines as
       run d3's trial at 4 and 3 threads
   * - Detailed route
     - 54 (after 60 waiting for the lock)
     - 0 violations, peak 40.0 GB
   * - Final report
     - 6
     - macro clock check PASS
   * - ECO, first round (``build/flow/drop_eco1``, 5 ps margin)
     - 46
     - 82 new and 58 resized cells, 57 of them hold buffers; sizing to
       +5.3 ps estimated; routed at the first attempt, 0 violations,
       peak 40.0 GB

Before the ECO, with the flow's extraction (``make path-geometry``, func,
SS), the worst path is the allocator's, as on run d2 but from another
start: -28.6 ps from ``g_source[0].g_queue[3].g_active.valid`` to
``link_ready[21]`` (87.7 um apart). The allocation loop itself
(``link_ready`` to ``link_ready``) has +57.7 ps.

First round: a hold buffer on a port's long wire
------------------------------------------------

The first round sized the allocator's paths to +5.3 ps by its estimate and
raised hold at FF from +2.0 ps to its 10 ps margin with 57 hold buffers.
After its route, the round's own timing read -49.2 ps at SS, and
``make path-geometry`` -37.1 ps, on 20 paths from ``vault_out_ready`` to
``u_vault_port.vault_out_flit``::

  path 1: slack -37.1 ps, vault_out_ready -> u_vault_port.vault_out_flit[17]$_DFFE_PP_/D
    stage    cell                        fanout  tree  span_um  wire_um  cell_ps  wire_ps
    distance BUFx2_ASAP7_75t_R                1     3     69.6     72.3     77.3      0.0
    fanout   BUFx12f_ASAP7_75t_SL             3     3      2.5      2.3     25.6     24.0
    ...
    data path 338.3 ps: logic 89.1 ps in 3 levels, repeaters in fanout trees 95.7 ps, other repeaters 77.3 ps (4 repeaters in all), wire 76.3 ps; 219.6 um of routed wire

Before the round, the port drove its input buffer ``input2758``
(``BUFx12f``, at 219.8, 143.9 um) directly. The round put the hold buffer
``hold35470``, a ``BUFx2`` in RVT, next to the pin at (259.5, 173.6) um,
so that it drives the 72 um to the input buffer alone, which costs
77.3 ps at SS. The round judged that net with the global route's estimate,
which read the new buffer's setup cost as small enough to keep +5.3 ps.
This is the same kind of error that the second round is there for (the
first round's nets are all extracted when it starts), but larger: on run
p14 of the base the estimate was 13.8 ps too good, here more than 42 ps on
this path. The allocator's worst register path after the first round is
-16.5 ps (``gap_copy[1]`` to ``link_ready[21]``), and the loop +62.8 ps.

Second round
------------

The second round's first session stopped at 03:01 UTC, four minutes in, in
``repair_design``::

  [WARNING EST-0026] Missing route to pin _167999_/A in net _000300_.
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_switch_allocator.g_source\[2\].g_queue\[3\].g_active.valid$_SDFFE_PN0P_/QN' and net '_000300_' at grid (110865, 49875): found route to 7 pins, expected 8
  Error: eco.tcl, 63 RSZ-0074

The incremental global route, built from the first round's detailed
wires, missed one pin of the net. c4c8184 has each session keep such nets
(named by the estimate's EST-0026 warnings) out of the repair, with their
wires and extracted parasitics (``doc/flow.rst``). No earlier session of
either revision logged EST-0026, so the first round's results are those
that the new scripts give; the second round was started again alone, from
the first round's results, with ``make eco-stage REVISION=drop
FLOW_WORK=build/flow/drop_eco ECO_SOURCE=build/flow/drop_eco1/results
ECO_SETUP_MARGIN=15`` at c4c8184, where it named two nets::

  eco: 2 nets that the global route misses kept out of the repair: _000300_ _117754_

The first round's stamp covers the ECO scripts, so a later ``make eco
REVISION=drop`` runs both rounds again.

Its sizing took the allocator and the ``vault_out_ready`` paths from
-49.2 ps to -3.5 ps by its estimate, short of its 15 ps margin (1 new and
186 resized cells), and the AXI sessions kept the AXI outputs above 7.9 ps::

  eco: SPEF over the global-route estimate slow, worst setup -49.2 ps, worst hold 11.4 ps
  eco: after the setup repair slow, worst setup -3.5 ps, worst hold 11.4 ps
  eco: after fast, worst setup 123.3 ps, worst hold 10.0 ps
  eco: wrote 5_1_grt.odb, 621 nets to route in detail

The route was clean at its first attempt (0 violations, 29 minutes, peak
46.5 GiB), and the round took 55 minutes in all. The macro clock check on
its database passes.

Result
------

Extracted, ``make path-geometry`` on the second round's ``6_final`` (func,
SS), against the first round's::

  path 1: slack 1.0 ps, axi_rst_n -> axi_rvalid
  path 2: slack 2.3 ps, vault_out_ready -> u_vault_port.vault_out_flit[19]$_DFFE_PP_/D
    distance BUFx12f_ASAP7_75t_SL             1     3     70.1     73.1     23.1      0.0
    ...
  loop, link_ready to link_ready: slack 62.5 ps
  loop, allocator register to allocator register: slack 8.4 ps, u_switch_allocator.g_decode[3].g_link.port[2]$_DFF_P_/QN -> u_switch_allocator.link_ready[49]$_SDFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Figure (SS, func, extracted)
     - Before the ECO
     - First round
     - Second round
   * - Worst path
     - -28.6 ps (allocator)
     - -37.1 ps (``vault_out_ready``)
     - +1.0 ps (``axi_rst_n`` to ``axi_rvalid``)
   * - ``vault_out_ready`` to ``vault_out_flit``
     - not among the 20 worst
     - -37.1 ps
     - +2.3 ps
   * - Allocator register to register
     - -28.6 ps
     - -16.5 ps
     - +8.4 ps
   * - ``link_ready`` loop
     - +57.7 ps
     - +62.8 ps
     - +62.5 ps

The second round sized ``hold35470`` from ``BUFx2`` in RVT to ``BUFx12f``
in SLVT, which drives the 73 um in 23.1 ps in place of 77.3 ps. This time
the round's estimate (-3.5 ps) was 4.5 ps worse than the extraction. The
AXI output path is timed here with both clocks in one session, which sign-off
does one corner at a time; the AXI sessions' own figure for it was +7.9 ps.

The first round's hold buffer at a port with a long input wire is a cause
that the ECO does not guard against: the second round mended it by sizing,
with 2.3 ps left (2.0 ps at sign-off, below), and a later run can meet it
again.

Sign-off
--------

In the next session the build folder was still there. In the same clone,
moved to ``3137550`` (the commits after ``c4c8184`` change documents only),
``make flow-vars REVISION=drop`` wrote the drop's variable file again
(``drop-copy`` kept the copy: its inputs were unchanged), and
``make signoff-check REVISION=drop SIGNOFF_ARGS=--record`` ran on the second
round's layout from 04:49 UTC, with ``make views REVISION=drop`` beside it.
The release run of both revisions (another clone and build folder) started
a minute later and took its light stages beside it; the sign-off run held
the release's lock file, so that no detailed route ran beside it.

The verdict, after 144 minutes (the timing audits of func and shift at SS
ended at 7,646 s)::

  PASS  frozen       3 of 3 items passed, 393 s
  PASS  drc          3 of 3 items passed, 790 s
  PASS  lvs          7 of 7 items passed, 1627 s
  PASS  slack        36 of 36 items passed, 2497 s
  PASS  clocks       16 of 16 items passed, 7648 s
  PASS  ir           2 of 2 items passed, 7917 s
  PASS  routing      6 of 6 items passed, 8654 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS gaillac_rtr_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (signoff run ``gaillac_rtr_drop``)
     - Run d4
   * - Setup, func, SS / TT / FF
     - +1.0 ps (``axi_rst_n`` to ``axi_rvalid``) / +52.1 ps / +81.0 ps
   * - Setup, ``vault_out_ready`` to ``vault_out_flit`` registers, SS
     - +2.0 ps
   * - Setup, shift, SS
     - +1.85 ns
   * - Hold, func, SS / TT / FF
     - +11.4 ps / +7.2 ps / +3.5 ps (``axi_rst_n`` to ``axi_bvalid``)
   * - Forwarded share at 3:1, worst transmit port
     - 75.00% (goal 73.5 to 76.5%); with the vault spread over two and four
       ports 80.3% and 87.25%, printed and not judged
   * - Saturated transmit load, pass-through latency
     - 100%, 9 cycles
   * - IR drop, port skew, clock skew
     - 2.20%, 35.4 ps, 61.1 ps
   * - Power at the workload
     - 235.9 mW (170.7 mW of it the macros' Liberty)
   * - Synthesized cells, placed cells, registers
     - 133,743, 144,779, 24,393
   * - Die, outline, pins (``frozen`` against the base's run p14 database)
     - 62,167 um2 at 1.5:1, kept

``runs/signoff.csv`` now holds this run's rows for ``gaillac_rtr_drop``
beside run p14's for ``gaillac_rtr``.

Views PASS: 11 views in ``build/views/drop``, 13 minutes of sessions; the
fast model's clock-to-output differs from the slow one's (``tx0_valid``,
smallest load: 466.6 ps at FF, 793.3 ps at SS), as one corner to a session
gives.

The targets check of ``0b55270`` (run from the main clone on the same
database) holds the drop to the specification's "about 48%":

::

  targets: OPEN utilization          44.28%                             target 48% (47.5 to 48.5)
  targets: PASS slvt_share           4.89% (7083 cells)                 target at most 28%
  targets: PASS macro_offset_ff      70.9 ps (mean 89.9)                target at least 60 ps

It is listed in ``signoff/pending`` with its cause: 20,944 um2 of cells and
taps against the base's 20,507 um2 (run p14), 2.1% more, where the
requirements expect about 8% more logic; the outline is the base's, and the
design is not padded.

Picture: ``d4_final.png`` (routed, second round).
