Runs p15 and d5: both revisions laid out on the RTL with the vault's ready held in reset
=======================================================================================

The RTL of ``5fb5934`` holds ``vault_in_ready`` low in every cycle in which
``rst_n`` is low and lets each transmit port's idle count saturate, and the
locked limits give ``rst_n`` 150 ps outside the block, where it had 400 ps.
Both changes reach both revisions, so each is laid out again. Run p15 is the
base and run d5 the drop, in one ``make signoff SIGNOFF_ARGS=--record`` from
a clean clone of ``6774a5d`` (the RTL of ``5fb5934`` with one comment
corrected) with an empty build folder under ``/var/cache``, at the make
files' thread counts (8 up to placement, 12 from the clock tree on). It
started on 2026-12-23 at 19:09 UTC.

The new path from ``rst_n`` to ``vault_in_ready`` crosses the die from the
south edge to the north edge (pins at 153.3 um and 128.4 um along them). At
placement, in mode func at SS with placement parasitics, it has +41.1 ps on
the base and +42.2 ps on the drop, with about 225 ps of the block's 270 ps
used::

  rst_n (in)                     2.9
  input1400/Y (BUFx2)           23.1
  _129043_/Y (INVx1)             9.7
  place25101/Y (BUFx6f)         24.5
  place25100/Y (BUFx12f)        68.7
  _227909_/Y (NOR2x1)           29.9
  place21111/Y (BUFx6f)         34.7
  output3859/Y (BUFx3)          34.9
  vault_in_ready[1] (out)        0.6   slack 41.1 (MET)

On the base's final database before the ECO, with the flow's extraction at
SS, the path has +44.8 ps. Hold repair at global route had put two
``BUFx2`` after the ``rst_n`` pin by then, for the pin's paths to the
registers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base, p15 (minutes)
     - Drop, d5 (minutes)
     - Result
   * - Synthesis, floorplan, placement
     - 5, 3, 16
     - 4, 2, 13
     - 130,585 and 133,236 synthesized cells (runs p14 and d4: 130,734
       and 133,743)
   * - Clock tree, AXI step
     - 10, 6
     - 12, 6
     - 141,939 and 144,607 cells after the tree
   * - Global route
     - 18
     - 27
     - no overflow on either (M2 44.4% on the base); repair inserted 515
       and 775 hold buffers (runs p14 and d4: 235 and 602) and ended at
       -39.5 ps on the base (448 endpoints, the allocator's queue ready
       registers) and -65.0 ps on the drop (469 endpoints, the allocator's
       decode registers), where run d4 ended at -0.7 ps
   * - Detailed route
     - 58
     - 58 (after 52 waiting for the base's)
     - 0 violations on both; 1,215,417 and 1,240,898 um of wire (runs p14
       and d4: 1,211,255 and 1,248,505); peaks 39.3 and 39.7 GB
   * - Final report
     - 9
     - 8
     - macro clock check PASS on both final databases, as on both trees
   * - ECO, first round
     - before it, with the flow's extraction, setup at SS -28.4 ps and
       hold +2.9 ps (FF); its repair, by its own estimate, to +4.0 ps and
       +10.0 ps with 107 new and 110 resized cells
     - before it, setup at SS -27.4 ps and hold -9.5 ps (FF); its repair,
       by its own estimate, to +5.0 ps and +10.0 ps with 80 new and 79
       resized cells
     - base: 75 minutes (session of 2026-12-24); detailed route clean at
       the first attempt (27 minutes, 39.4 GB); after it, with its own
       extraction, setup at SS -12.3 ps. Drop: 103 minutes; the detailed
       route's first attempt stopped with DRT-1231 after 26 minutes, the
       second routed clean (26 minutes, 40.3 GB); after it setup at SS
       -68.0 ps (see below)
   * - ECO, second round
     - 57 minutes; 9 nets kept out from the estimate's warnings, one more
       net after RSZ-0074 and one cell after ODB-0372; by its estimate
       +3.1 ps with 159 resized cells; detailed route clean at the first
       attempt (29 minutes, 45.6 GB)
     - 58 minutes; nothing kept out; by its estimate +15.2 ps with 2 new
       and 179 resized cells; detailed route clean at the first attempt
       (29 minutes, 42.7 GB)
     - macro clock check PASS on both second rounds' final databases

Second ECO round: a net that the estimate does not name
-------------------------------------------------------

The base's second round kept nine nets out of the repair, from the
estimate's EST-0026 warnings, and ``repair_design`` still stopped::

  eco: 9 nets that the global route misses kept out of the repair: net17850 net17744 net17866 net17786 net17748 _102953_ _105429_ _115715_ _115763_
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_166841_/Y' and net '_115728_' at grid (160455, 65265): found route to 6 pins, expected 7

Five of the nine nets are the inputs of one cell, ``_166824_``, near
(160, 65) um, and ``_115728_`` lies beside them. A trial of the round's
repair session on the first round's results, with the guard for RSZ-0074
alone, got past ``repair_design`` and then stopped in the setup repair::

  [ERROR ODB-0372] Attempt to disconnect iterm _166824_/D of dont_touch net net17748

The pin swap of the sizing repair tried to move a pin of a kept net. Each
repair of the ECO now runs inside ``eco_repair`` (``e918f96``), which keeps
out the net that RSZ-0074 names or the cell that ODB-0372 names and runs the
repair again. In the same trial (4 threads, in a folder of its own, without
the detailed route) the session then ended::

  eco: repair_design stopped with RSZ-0074 on net _115728_, kept out of the repair and run again
  eco: repair_timing stopped with ODB-0372 on cell _166824_, kept out of the repair and run again
  eco: after slow, worst setup 3.1 ps, worst hold 10.4 ps
  eco: 0 new, 159 resized and 0 moved instances on 460 nets, 460 of them already without wires, wires taken off 0

The change is an input of both ECO rounds' stamps, so at 23:35 UTC the run
was stopped, the clone moved to ``e918f96`` and the same command started
again. Every stage up to the final report of both revisions was kept by its
stamp, and both first ECO rounds started again from their beginning.

After the restart both first rounds repeated their repair exactly (107 new
and 110 resized cells on the base, 80 and 79 on the drop, the same estimated
slack), so the guard did not act in them. The drop's detailed route stopped
again with DRT-1231 on the same pin, about 25 minutes in, and the base's
detailed route took the lock at 00:20 UTC. The session's stop at about 00:25
UTC ended both rounds before either wrote its results. The stamps keep every
stage up to both final reports; the next session runs the same command after
``git pull`` in the same clone, and both first ECO rounds run again from
their start.

The ECO rounds, 2026-12-24
--------------------------

The build folder survived the sessions' change. In this session the same
clone, moved to ``84ff366`` (commits after ``e918f96`` change no input of a
flow stage), ran the same ``make signoff SIGNOFF_ARGS=--record`` from
00:43 UTC. Every stage up to both final reports was kept by its stamp, and
both first ECO rounds started again from their beginning.

At 00:47 UTC the call's outer script was stopped (its two ``make place
eco`` children, one a revision, went on and wrote into the same log) and
``8719b25`` was committed: in the script's earlier form the base's
sign-off run would have started as soon as the base's ECO ended, taken the
shared lock and held off the drop's second detailed route for about two
hours. The sign-off runs, own checks and views of this session were
therefore started by hand, with the commands that ``make signoff-check``
and ``make views`` run, each revision once both its ECO and every detailed
route had ended (section "Sign-off").

Both first rounds repeated their repair exactly, as after the last
session's restart, and the guard of ``e918f96`` did not act in them. The
drop's detailed route stopped once more with DRT-1231 on
``g_link[0].u_tx_port.corrected_head$_DFF_P_/D``; the route script took the
wires off that net, and the second attempt routed clean.

The drop's first round came out at -68.0 ps at SS with its own extraction,
against its estimate of +5.0 ps. The second round's session read slew
misses at SS on about 40 ``B`` and ``A2`` pins (up to 365 ps against the
320 ps limit), which the estimate had not shown; its repair added a
``BUFx24`` and a ``BUFx2`` and resized 179 cells, to +15.2 ps by its
estimate. The base's second round went as in the last session's trial:
``repair_design`` stopped with RSZ-0074 on ``_115728_`` and the setup
repair with ODB-0372 on ``_166824_``; each was kept out and the repair ran
again, to +3.1 ps by its estimate with 159 resized cells. This is the
guard's first run through a whole round at the make files' thread counts.

Both revisions' ECOs ended with the macro clock check passing on their
final databases: the base's at 03:00 UTC, the drop's at 03:30 UTC.

Sign-off
--------

Once the drop's second-round detailed route had written its database
(03:18 UTC), a shell script outside the project (``/var/cache/logs/after.sh``)
started on the base, side by side, ``flock -s build/heavy.lock signoff run
signoff/gaillac_rtr.toml --record``, ``make own-checks REVISION=base`` and
``make views REVISION=base``; once the drop's ``make place eco`` had ended
(03:30 UTC), the same three for the drop. These are the commands that
``make signoff-check`` and ``make views`` run, the own checks beside the
sign-off run rather than after it. The clone was at ``8719b25`` (its commits
after ``84ff366`` change only the outer script).

Both sign-off runs failed on setup at SS in mode func, and on nothing else.

Base (``signoff run gaillac_rtr``, 03:18 to 05:25 UTC, 127 minutes)::

  FAIL  slack        35 of 36 items passed, 2453 s
        fail setup/func/SS: -0.005037 ns (at least 0), u_vault_port.desc_out_dl$_DFF_P_/QN to u_switch_allocator.g_source[2].g_queue[3].g_active.ready$_SDFF_PN0_/D; 3 of 50003 endpoints miss, by 0.006862 ns in all
  PASS  clocks       16 of 16 items passed, 6862 s
  PASS  ir           2 of 2 items passed, 6926 s
  PASS  routing      6 of 6 items passed, 7542 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL gaillac_rtr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed (lock, size, design, structure, bench 15 of 15,
grid, coverage, equiv, mutants, crossings, macros, gatesim 24 of 24, drc,
rtl, lvs, placement, parasitics, electrical, corners, power, exceptions,
constrained, sdc). Figures of the run: setup at SS +11.6 ps on the AXI
outputs, TT +57.8 ps, FF +84.1 ps; hold SS +10.8 ps, TT +11.9 ps, FF +4.7 ps
(``axi_rst_n`` to ``axi_bvalid``); shift mode setup +1.73 ns; IR drop VDD
2.22%, VSS 2.00%; port skew 26.3 ps, clock skew 56.5 ps; power at the
workload 250.1 mW (171.5 mW of it the macros' Liberty); 130,565 synthesized
cells, 142,071 placed, 24,229 registers; utilization 43.71%.

Drop (``signoff run gaillac_rtr_drop``, from 03:30 UTC)::

  FAIL  slack        35 of 36 items passed, 1929 s
        fail setup/func/SS: -0.008291 ns (at least 0), _232510_/QN to u_switch_allocator.g_source[2].g_queue[1].g_active.ready$_SDFF_PN0_/D; 1 of 50331 endpoints miss, by 0.008291 ns in all
  FAIL  clocks       14 of 16 items passed, 7247 s
        fail slew/func/TT: 80.227 ps (at most 60), u_switch_allocator.g_source[1].g_queue[2].g_active.body[26][0]$_DFFE_PP_/CLK; 16 of 24393 pins over
        fail slew/shift/TT: 80.227 ps (at most 60), u_switch_allocator.g_source[1].g_queue[2].g_active.body[26][0]$_DFFE_PP_/CLK; 16 of 24393 pins over
  PASS  ir           2 of 2 items passed, 7555 s

Up to the ``ir`` group every other group passed, ``frozen`` among them
(pins and outline against the base's second-round database). The worst
clock slew pin is on ``clknet_leaf_47_clock_root`` (16 pins are over in
all; the others were not looked up): its ``BUFx12`` driver at (54, 80) um
has 30 sinks, 18 of them within about 6 um and 12 about 21 um east at
x = 74 to 77 um, and at SS the far sink ``body[26][0]`` reads 85.1 ps of
slew against 36.2 ps at the driver, so the wire, not the driver, sets it. A
Vt swap of the driver would not mend that; a clock buffer for the far
group, with the net routed again, is the repair to try.

Both ``--record`` runs wrote their figures into the layout clone's
``runs/signoff.csv``, which is not committed: the committed file keeps the
signed-off runs p14 and d4 (and the drop's bench figures of ``08bd1c7``),
which the README's tables give.

Threshold-voltage swap
----------------------

``4d94a1f`` adds ``eco-vt-stage`` after the second ECO round
(``doc/flow.rst``, section "Threshold-voltage swap"), and moves the second
round to ``build/flow/eco2``. Trial sessions outside make, at 4 and 2
threads, first read both second-round databases with the flow's extraction:
-5.0 ps on the base and -8.3 ps on the drop, as sign-off gave, and the two
SPEFs were the same. The swap session and the check session were each seen
to fail on a bad input (every SLVT cell barred; the unswapped database).

At 05:32 UTC, after the base's sign-off run had ended, ``build/flow/eco``
was renamed ``build/flow/eco2`` in the layout's build folder and
``make eco REVISION=base`` ran. Both rounds were kept by their stamps, and
the swap stage ran::

  eco_vt: round 1, worst setup -5.0 ps at u_switch_allocator.g_source[2].g_queue[3].g_active.ready$_SDFF_PN0_/D, 4 cells swapped
  eco_vt: round 2, worst setup -4.3 ps at u_switch_allocator.g_source[2].g_queue[3].g_active.ready$_SDFF_PN0_/D, 1 cells swapped
  eco_vt: round 3, worst setup -1.5 ps at u_switch_allocator.g_source[1].g_queue[2].g_active.ready$_SDFF_PN0_/D, 3 cells swapped
  eco_vt: round 4, worst setup 0.3 ps at u_switch_allocator.g_source[2].g_queue[0].g_active.ready$_SDFF_PN0_/D, 5 cells swapped
  eco_vt: round 5, worst setup 0.5 ps at u_switch_allocator.g_source[2].g_queue[3].g_active.ready$_SDFF_PN0_/D, 0 cells swapped
  eco_vt: the worst path to u_switch_allocator.g_source[2].g_queue[3].g_active.ready$_SDFF_PN0_/D has no cell left to swap, so the margin of 3.0 ps is not reached
  eco_vt: checked func mode at slow
  eco_vt: checked func mode at fast
  eco_vt: checked shift mode at fast

The worst path's cells are all SLVT but its launching and capturing
flip-flops. Hold read +10.8 ps at SS and +4.7 ps at FF in mode func and
+10.0 ps at FF in shift. The stage took 11 minutes, and the macro clock
check passed on its final database.

On the drop, whose sign-off run was still going, the stage ran as
``make eco-vt-stage REVISION=drop FLOW_WORK=build/vttest_drop
ECO_SOURCE=build/flow/drop_eco/results``, in a work folder of its own: 7
cells in one round, to +3.8 ps at SS (hold +10.4 ps at SS, +8.6 ps at FF in
func, +9.8 ps at FF in shift), in 11 minutes. Its final report's SPEF
differs from the second round's only in the swapped cells' names.

Clock ECO, 2026-12-24 (second session)
--------------------------------------

The next session started at 06:55 UTC on a new checkout of ``89eb8df``,
with the build folder kept: ``build`` was linked to it again by hand, and
``build/flow/drop_eco`` was renamed ``build/flow/drop_eco2``.

A trial session at TT on the drop's second-round database listed the clock
pins over 60 ps: the 12 far sinks of ``clknet_leaf_47_clock_root`` (76.6
to 80.2 ps) and 4 sinks of ``clknet_leaf_808_clock_root`` (67.5 ps), whose
buffer at (48, 28) um drives 26 sinks within about 9 um, one 14 um south
and 4 about 27 um east. These are sign-off's 16 pins and figure. The
base's swapped database reads 48.5 ps at most on its register clock pins.

``9dd849b`` adds ``eco-clock-stage`` between the second round and the swap
(``doc/flow.rst``, section "Clock leaf nets"). Its check session failed on
the drop's second-round database (18 pins over the 50 ps target) and passed
on the base's swapped one. ``make eco REVISION=drop``, from 07:30 UTC, kept
both rounds by their stamps; the clock stage moved 18 pins (the 12, the 4,
and two of leaf 808's sinks at 52.7 and 50.6 ps) to five leaf nets 4 to
19 um from them, took the wires off 7 nets, and read a worst clock slew of
47.2 ps at TT on the global route's estimate. The moved pins' clock arrival
at TT changed by -9.4 to +0.3 ps on that estimate. The detailed route of
the 7 nets ended with 0 violations after 26 minutes (peak 47.3 GB), and the
check on the extracted result read 47.2 ps, with no pin over the target.
The stage took 38 minutes. The swap then took 7 cells in one round, from
-8.3 to +4.2 ps at SS, with hold at +10.8 ps (SS), +8.6 ps (FF) in func and
+10.0 ps (FF) in shift, in 10 minutes, and the macro clock check passed.

``make eco REVISION=base`` then found no clock pin over the target, so the
clock stage copied the second round's results, and the swap repeated its
13 cells to +0.5 ps at SS, as before.

Sign-off of the final layouts
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` started at 08:24 UTC at ``9dd849b``
in the same build folder; both revisions' stages were kept by their stamps.


Drop, ``signoff run gaillac_rtr_drop``, 2 h 11 min::

  SIGNOFF OPEN gaillac_rtr_drop (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  OPEN  goals  7 of 8 items passed: bench_forwarded_share_pct/max 86.34 (at most 76.5), listed in signoff/pending

Setup at SS +4.2 ps, AXI outputs +9.1 ps, hold at FF +8.6 ps, clock slew
47.2 ps at TT, routing 0 violations, IR drop 2.20%. Own checks OPEN on the
listed utilization (44.23%); views PASS.

Base, ``signoff run gaillac_rtr``::

  SIGNOFF FAIL gaillac_rtr (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
  routing rules: error, openroad exited with -9 (tile21-2)

The kernel stopped that session for want of memory (25.4 GB resident) while
the drop's run and the base's own checks ran beside it, with 9 GB of swap in
use. Every other group passed: setup at SS +0.5 ps, hold at FF +4.7 ps,
clock slew 48.5 ps. The base's views were then stopped by hand to keep
memory for the drop's routing check, and did not run. ``signoff run
signoff/gaillac_rtr.toml --only routing --out build/signoff_routing_base``
on the same database, from 11:02 UTC, passed 6 of 6 routing items (SIGNOFF
PARTIAL, which signs nothing off). Own checks PASS (utilization 43.71%).
``runs/signoff.csv`` takes the drop's figures of this run and keeps run
p14's base figures.

Base sign-off alone, 2026-12-24 (third session)
-----------------------------------------------

The next session started at 14:36 UTC on a new checkout of ``9937b44``,
with the build folder kept and linked again by hand. The disk had 2.4 GB
free: the build folder had grown to 90 GB, with seven copies of each ECO
stage's database and two trial work folders. That is why the CI run of the
last landing failed, in three steps that had nothing to do with the
changes, with a Verilator compile error and ``close for
.../3_3_place_gp.odb failed: basic_ios::clear: iostream error``. The trial
folders were removed, and ``make eco-prune`` (``b6de9d3``) took the
intermediate databases of both revisions' first and second rounds and
clock stages, 33 GB, without changing a stamp. A local ``.ci/run`` on a
clean clone of ``9937b44`` then passed 14 of 14 steps in 24 minutes.

``make signoff-check views REVISION=base SIGNOFF_ARGS=--record`` started at
14:38 UTC on the kept layout, with nothing heavy beside it. Sign-off took
7,835 s (2 h 11 min). ``free`` showed 31 GB in use on the machine at 15:59
UTC, the most of the four readings taken::

  PASS  routing      6 of 6 items passed, 7835 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS gaillac_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the earlier run's 27 groups came out the same: setup at SS
+0.46 ps, hold at FF +4.7 ps, clock slew 48.5 ps at TT, IR drop 2.22%,
power 250.1 mW. The own checks passed::

  targets: PASS utilization          43.71%                             target 44% (43.5 to 44.5)
  targets: PASS slvt_share           5.27% (7494 cells)                 target at most 28%
  targets: PASS macro_offset_ff      76.9 ps (mean 91.0)                target at least 60 ps
  scan_shift: 16 chains, 24229 flops on chains, 0 failures

``runs/signoff.csv`` now holds run p15's base figures beside run d5's. The
layout pictures ``runs/p15_final.png`` and ``runs/d5_final.png`` were
drawn again from the final databases (``flow/scripts/save_image.tcl`` at
1,600 pixels, reduced to 800 with ``convert -resize 800x -colors 64``), so
the drop's shows the clock stage's routes.

The pin table check passed and ``own-checks: PASS`` ended the own checks.
``make views`` then wrote the base's 11 views into ``build/views``
(``views: PASS, 11 views in build/views``), and the call ended at 17:12 UTC.
Run p15 is signed off. Run d5 stays SIGNOFF OPEN on the listed forwarded
share, and its own checks OPEN on the listed utilization.
