# Gaillac-RTR

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's logic die. It takes
256-bit flits from four link receive ports on the west edge and from the vault port on the north
edge, buffers forwarded flits in SRAM by virtual channel, and sends them on four link transmit
ports on the east edge or to the vault. It is one flat block, `gaillac_rtr`, in ASAP7 at a
1.0 GHz core clock, with 20 `fakeregfile_128x64` macros. This is the base revision, which
arbitrates round-robin. The specification is in `doc/`, starting with `doc/specification.rst`
and `doc/interface.rst`.

![Routed base revision, run p15 after its second ECO round (M1, M4 and M5 shown)](runs/p15_final.png)

## Status

**Neither revision is signed off on the present RTL, and each is one step from it.** Since
`5fb5934` the vault port holds `vault_in_ready` low in every cycle in which `rst_n` is low, the
transmit ports' idle count saturates at 65,535 instead of stopping at the interval, and `rst_n`
has 150 ps outside the block, from the locked limits. Both changes are in both revisions. Runs
p15 (base) and d5 (drop) lay out this RTL (`runs/p15_d5_reset_ready.rst`): both ECO rounds, then
since `9dd849b` the clock stage (`doc/flow.rst`, section "Clock leaf nets"), then the
threshold-voltage swap. `make signoff SIGNOFF_ARGS=--record` ran at `9dd849b` on 2026-12-24 from
08:24 UTC, in the build folder of the earlier sessions, with every stage kept by its stamps:

- Drop, run d5: **SIGNOFF OPEN**, 28 groups passed and one open, goals, on the listed forwarded
  share below (`signoff run gaillac_rtr_drop`, 2 h 11 min). Setup at SS +4.2 ps (allocator),
  AXI outputs +9.1 ps; TT +56.8 ps, FF +83.4 ps; hold SS +10.8 ps, TT +12.6 ps, FF +8.6 ps;
  clock slew 47.2 ps at TT (limit 60); port skew 30.1 ps, clock skew 59.4 ps; IR drop VDD
  2.20%, VSS 1.75%; routing 0 violations; DRC and LVS pass; power 236.9 mW (170.7 mW of it the
  macros' Liberty); 133,216 synthesized cells, 144,697 placed. Own checks OPEN on the listed
  utilization (44.23%; SLVT 4.73%, macro clock lead 81.0 ps, scan shift, four-state check and
  pin table pass); views PASS (11 views). `runs/signoff.csv` holds these figures.
- Base, run p15: **SIGNOFF FAIL**, on one item that did not run to its end: the routing group's
  rules check, whose OpenROAD session the kernel stopped for want of memory (exit -9) while the
  drop's sign-off run and the base's own checks ran beside it. Every other group, 27, passed:
  setup at SS +0.5 ps (`u_vault_port.desc_out_dl` to an allocator queue ready register), AXI
  outputs +11.6 ps; TT +57.8 ps, FF +84.1 ps; hold SS +10.8 ps, TT +11.9 ps, FF +4.7 ps; clock
  slew 48.5 ps; port skew 26.3 ps, clock skew 56.5 ps; IR drop VDD 2.22%, VSS 2.00%; DRC and
  LVS pass; power 250.1 mW; 130,565 synthesized cells, 142,071 placed. `signoff run
  gaillac_rtr.toml --only routing` on the same database then passed all 6 routing items (1304 s),
  but a partial run signs nothing off. Own checks PASS (utilization 43.71%, SLVT 5.27%, macro
  clock lead 76.9 ps). The base's views were stopped, to keep the memory for the drop's routing
  check, and did not run on this layout. `runs/signoff.csv` keeps run p14's base figures.

The next step is `make signoff-check views REVISION=base` on the kept layout, alone on the
machine.

The drop also misses a goal: at `WEIGHT` 3:1 the forwarded grant share over the saturated
transmit ports of the sustained workload is above 73.5 to 76.5% (the drop's table below gives the
figures). It rises where the vault's packets are spread over several ports, because the vault offers one packet at a time from two
first-in first-out class queues and a port without a local request grants a forwarded packet.
Meeting it needs a change at the vault, a new feature that the drop does not take. The miss is
listed in `signoff/pending` (`doc/specification.rst`, section "Vault traffic spread over several
ports"), so **the drop is not signed off on that target** whatever its sign-off run gives. Run
d4's SIGNOFF PASS judged the share only where the vault sends to one port.

The tables below give the last sign-off of each revision, runs p14 and d4, made on the RTL before
`5fb5934`. Their timing, area and power figures are those of that RTL and layout (run d5's are
in the list above); the drop's share row is the present bench's, which run d5 gave again.

**Run p14** (`runs/p14_two_rounds_from_empty.rst`) is `make signoff REVISION=base
SIGNOFF_ARGS=--record` from a clean clone of `88e6ae7` with an empty build folder, through both
ECO rounds (the commits that the clone took on during the run change only the drop's patches, the
documents and the ECO's start at its detailed route). Two steps did not run straight through.
The second round's detailed route was stopped by the kernel at 49 GB, above the machine's 47 GB,
and ran again from its kept repair database with a 16 GB swap file added by hand
(`ECO_FROM_ROUTE=1`, `doc/flow.rst`). The sign-off run was ended by a session's stop before its
timing audit reported, and `make signoff-check REVISION=base SIGNOFF_ARGS=--record` ran again on
the kept layout in the next session, at `96e2a71` (the same base inputs), where it took 120
minutes. The worst setup at SS is +1.9 ps and the worst hold +3.4 ps (FF, AXI outputs). The own
checks (`make own-checks`: the four-state reset check on the RTL and both netlists, scan shift
through all 16 chains, the targets, among them utilization at 43.55%, and the pin order against
`doc/pin_order.rst`) pass, and `make views` wrote the hand-off views from the same layout.

**Revision drop.** The weighted arbitration is written as patches in `eco/` (RTL, bench and
allocation model), which `make drop-copy` applies to a copy. Its plan was reviewed against the
requirements alone (findings DD-01 to DD-09 in `doc/design_review.rst`). On the bench with the
patches all 12 runs pass, lines and branches are 100%, and 30 of 30 and 20 of 20 mutants are caught (since 1332771
the ejection-output reservation cases are in the base's bench and the drop's takes them from
there). **Run d4** (`runs/d4_drop_pinned.rst`) took the drop (RTL of 3850c9f) at the make files'
thread counts through detailed route (0 violations, -28.6 ps at SS before the ECO) and both ECO
rounds, with two deviations from one `make eco REVISION=drop`: the second round stopped in its
repair with RSZ-0074, c4c8184 fixed the ECO at that cause, and the round ran again alone from the
first round's results; the sign-off run came in the next session, on the kept layout, at
`3137550` (documents only after c4c8184). The first round's hold buffer at the `vault_out_ready`
port, a weak buffer driving 72 um, cost 77 ps at SS; the second round sized it up (+2.0 ps at
sign-off). `make signoff-check REVISION=drop SIGNOFF_ARGS=--record` took 144 minutes and gave
SIGNOFF PASS; its own checks passed, with the targets check of that clone holding the drop to the
base's utilization band, and the targets check of `0b55270`, which holds it to about 48%, gives
OPEN on the same database. `make views REVISION=drop` wrote its 11 views.

The base revision, run p14 (`make signoff REVISION=base` from `88e6ae7`, sign-off at `96e2a71`):

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items), and the bench on the netlists (24 items) | signoff run `gaillac_rtr`, run p14 |
| Saturated transmit load (least busy port) | at least 99% | 100% | bench `+test=workload`, signoff run `gaillac_rtr`, run p14 |
| Pass-through latency without contention | at most 10 cycles | 9 cycles | bench `+test=latency`, signoff run `gaillac_rtr`, run p14 |
| Line and branch coverage | 90% each | 100% of lines and branches (2 points excluded with reason) | signoff run `gaillac_rtr`, run p14 |
| Mutants (all / control) | 85% / 70% | 100% / 100% | signoff run `gaillac_rtr`, run p14 |
| Setup, routed, extracted | 0 | SS +1.9 ps (allocator), AXI outputs +12.0 ps; TT +58.7 ps, FF +84.4 ps; shift mode +1.86 ns | signoff run `gaillac_rtr`, run p14 |
| Hold, routed, every corner and mode | 0 | SS +11.9 ps, TT +9.5 ps, FF +3.4 ps | signoff run `gaillac_rtr`, run p14 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | signoff run `gaillac_rtr`, run p14 |
| DRC, LVS | none, match | pass | signoff run `gaillac_rtr`, run p14 |
| IR drop | at most 3% per rail | VDD 2.22%, VSS 1.77% | signoff run `gaillac_rtr`, run p14 |
| Routing, grid, macros, equivalence, RTL match, crossings, power, clocks, SDC, exceptions | pass | pass (port skew 28.2 ps, clock skew 58.6 ps) | signoff run `gaillac_rtr`, run p14 |
| Power at the workload | no target | 249.8 mW (171.9 mW of it the macros' Liberty) | signoff run `gaillac_rtr`, run p14 |
| Outline | 1.49 to 1.51:1, long side west to east; die 62,000 to 64,000 um2 | 305.37 x 203.58 um, 62,167 um2, 1.5:1 | signoff run `gaillac_rtr`, run p14 |
| Utilization | 43.5 to 44.5% | 43.55% on the ECO's final database (20,507 um2 of cells and taps, 5,618 um2 of macros, over the 59,987 um2 core) | run p14, `make targets` |
| SLVT share | at most 28% | 4.84% of cells (6,813) | run p14, `make targets` |
| Scan shift through all 16 chains | every chain shifts | 16 chains, 24,229 flops, 0 failures | run p14, `make scan-shift` |
| Macro clock lead at FF | at least 60 ps | 65.8 ps least (mean 71.4) | run p14, `make targets` |
| Four-state reset check | no control output unknown after reset | passes on the RTL, the synthesized netlist and the final netlist (33 control outputs, 2,112 samples, none unknown) | run p14, `make own-checks` |
| Placed standard cells | about 147,000 (planned 46,000 before synthesis, corrected; synthesized cells at most 150,000) | 130,734 synthesized (as sign-off counts), 140,694 on the ECO's database | run p14 |

The revision drop, run d4 (`make place eco REVISION=drop` from `c4c8184` with the second ECO
round run again alone, sign-off at `3137550`):

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items), and the bench on the netlists (24 items) | signoff run `gaillac_rtr_drop`, run d4 |
| Forwarded share at 3:1, every saturated transmit port of the sustained workload | 73.5 to 76.5% | **86.34%, open** (tx1, four-port workload; `signoff/pending`); 75.00% with the vault sending to one port, 80.30% with the vault over 2 ports, 86.30% over 4 | bench `FIGURE bench_forwarded_share_pct`, bench of the drop at `08bd1c7` (run d4 judged the one-port phases alone: 75.00%) |
| Saturated transmit load (least busy port), at reset weights and at 3:1 | at least 99% | 100% | signoff run `gaillac_rtr_drop`, run d4 |
| Pass-through latency without contention, at reset weights and at 3:1 | at most 10 cycles | 9 cycles | signoff run `gaillac_rtr_drop`, run d4 |
| Line and branch coverage | 90% each | 100% of lines and branches (2 points excluded with reason) | signoff run `gaillac_rtr_drop`, run d4 |
| Mutants (all / control) | 85% / 70% | 100% / 100% | signoff run `gaillac_rtr_drop`, run d4 |
| Setup, routed, extracted | 0 | SS +1.0 ps (`axi_rst_n` to `axi_rvalid`), `vault_out_ready` +2.0 ps; TT +52.1 ps, FF +81.0 ps; shift mode +1.85 ns | signoff run `gaillac_rtr_drop`, run d4 |
| Hold, routed, every corner and mode | 0 | SS +11.4 ps, TT +7.2 ps, FF +3.5 ps | signoff run `gaillac_rtr_drop`, run d4 |
| Slew, capacitance, fanout; DRC, LVS | limits; none, match | met; pass | signoff run `gaillac_rtr_drop`, run d4 |
| IR drop | at most 3% per rail | 2.20% | signoff run `gaillac_rtr_drop`, run d4 |
| Pins, pin order, outline | the base's | kept (`frozen` against run p14's database); pin table equal to `doc/pin_order.rst` | signoff run `gaillac_rtr_drop`, `make own-checks REVISION=drop`, run d4 |
| Routing, grid, macros, equivalence, RTL match, crossings, power, clocks, SDC, exceptions | pass | pass (port skew 35.4 ps, clock skew 61.1 ps) | signoff run `gaillac_rtr_drop`, run d4 |
| Power at the workload | no target | 235.9 mW (170.7 mW of it the macros' Liberty) | signoff run `gaillac_rtr_drop`, run d4 |
| Utilization | about 48% | **44.28%, open** (`signoff/pending`): 20,944 um2 of cells and taps, 2.1% more than the base's | run d4, `make targets REVISION=drop` at `0b55270` |
| Size | about 8% more logic than the base | 133,743 synthesized cells (base 130,734, +2.3%), 144,779 placed (+2.9%) | signoff run `gaillac_rtr_drop`, run d4 |
| SLVT share | at most 28% | 4.89% of cells (7,083) | run d4, `make targets REVISION=drop` |
| Scan shift, four-state reset check | every chain shifts; no unknown control output | 16 chains, 24,393 flops, 0 failures; RTL and both netlists pass | run d4, `make own-checks REVISION=drop` |
| Macro clock lead at FF | at least 60 ps | 70.9 ps least (mean 89.9) | run d4, `make targets REVISION=drop` |

Every timing and power figure rests on the macro's typical-only Liberty and is an estimate.

### Size

The planned size was 46,000 cells before synthesis. It is corrected to about 130,000
synthesized cells (129,703 in run p7) with about 24,000 flip-flops, and about 147,000 cells on the
final routed database. The descriptor queues (16 VCs of 32 descriptors), the vault's injection
and ejection queues (28 flits of 288 bits) and the 320-bit pipeline registers are flip-flops by
function; `doc/specification.rst`, section "Size", gives where the cells go. The specification's
cell limit is 100,000, with synthesized cells held to 1.5 times that, for both revisions.
`TX_STAGE_ENTRIES` is 1: trial syntheses gave 127,666 cells with one staging entry and 131,982
with two.

## Open

- The ECO's detailed route peaks at 46.7 GiB at 12 threads, more than this machine's 47.2 GiB
  holds beside its system. `make signoff` needs a swap file on top (16 GiB was added by hand
  here, not by the project), and `make check-memory` stops it at the start when memory and swap
  are under 52 GiB. Capping malloc's arenas made the route's pin access about 30 times slower
  (`doc/flow.rst`, section on the ECO); the route's memory itself is not reduced.
- The base's swapped layout has +0.5 ps at SS, less than the swap's 3 ps aim: the worst path's
  cells are all SLVT but its two flip-flops.
- The tree builder can leave a leaf net with a group of sinks 20 to 30 um from the rest (run d5:
  two nets, 80.2 ps of clock slew at TT against 60 ps). The ECO's clock stage moves such pins to
  nearer leaf nets after the fact (`doc/flow.rst`, section "Clock leaf nets"); the tree itself is
  built as before.
- The second ECO round's estimate missed its routed result by 8.1 ps on the base and 23.5 ps on
  the drop (p15: +3.1 estimated, -5.0 routed; d5: +15.2 and -8.3), beyond the 15 ps margin set
  from run p12. The drop's first round missed by 73 ps (+5.0 estimated, -68.0 routed, with slew
  misses at SS that its estimate did not show).
- The routed ECO's detailed route stops with DRT-1231 on pins of nets it did not touch (twice on
  run p12, each time on a flop's scan input about 10 um from the nearest changed cell, and on
  each of run d5's first-round attempts before the restart, on
  `g_link[0].u_tx_port.corrected_head`); each stop costs a restart of 10 to 27 minutes.
- The revision drop's utilization: 44.23% on run d5 (44.28% on run d4), against about 48%
  (`signoff/pending`, row `targets:gaillac_rtr_drop:utilization`; the targets check ends OPEN on
  it). Its plan adds 1.5% of cell area and 2.0% of synthesized cells on runs p15 and d5, not the
  8% of logic that the requirements expect,
  and the outline is the base's; the design is not padded to reach the figure.
- The ECO's hold repair can put a weak buffer ahead of a port's long input wire (run d4's first
  round, 77 ps at SS on `vault_out_ready`), which only the second round's sizing mended (+2.0 ps
  at sign-off); nothing in the ECO guards against it. Run d4's AXI reset path to `axi_rvalid`
  signs off with +1.0 ps at SS.
- The drop's allocation model (`make model REVISION=drop`) checks the group rule's waits with two
  receive ports; the four-port figures, among them "at most four reservations of others", are
  derived by hand. `WEIGHT` writes that keep coming before a round's local grants end can hold
  off a port's receive ports for as long as they go on (`doc/deadlock.rst`, section "Revision
  drop").
- Release 1.0 (section "Release 1.0") is not made. `make signoff` of both revisions takes more
  than one session: it serializes the steps of 40 to 47 GiB each (the detailed route and both
  ECO rounds' detailed routes of each revision, about 5 hours from an empty folder), and the two
  sign-off runs take about 2.5 hours side by side.
- The drop's forwarded grant share at 3:1 where the vault's packets are spread over several
  transmit ports misses 73.5 to 76.5% (figures in the drop's table; `signoff/pending`, row
  `gaillac_rtr_drop:goals:bench_forwarded_share_pct/max`; section "Status").
- The hand-off Liberty models time the AXI ports against `clk` through a stand-in for `axi_clk`
  (`doc/integration.rst`), carry no derate or uncertainty, and rest on the macro's typical view.
- Limits of the credit reservation (one per output) and the waits that remain are in
  `doc/specification.rst` and `doc/deadlock.rst`; the routers of a link must still be reset
  together (`doc/integration.rst`).

## Release 1.0

Release 1.0 is `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build
folder: both revisions rebuilt to GDS through both ECO rounds, `signoff run` on each, the own
checks and the views. It is not made yet.

Run r1 (`runs/r1_release.rst`), that command at `3137550`, ended when its build folder was lost
with the machine, and the RTL has changed since. Runs p15 and d5 (`runs/p15_d5_reset_ready.rst`)
are the same command at `6774a5d`, the present RTL, from an empty build folder, started again at
`e918f96` when the ECO changed and continued in a second session; their sign-off runs were started
by hand and failed (section "Status"). On 2026-12-24 `make signoff SIGNOFF_ARGS=--record` ran at
`9dd849b` on the kept stages, with the clock stage and the swap: the drop ended SIGNOFF OPEN on its
listed share, and the base's run lost its routing rules check to the kernel's memory limit
(section "Status").

## Tools

The project needs the machine's tools: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, and rumur (Debian package, installed by `make model`).
`make signoff` needs 52 GiB of memory and swap together (`make check-memory`), 15 cores, and
about 60 GB of free disk under `build/` for both revisions.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, on the base and, side by side, on the revision drop (`make drop-copy`): bench, coverage and mutants through `signoff`, the flow through global placement, the floorplan and pin order checks (their bad cases on the base), and `signoff run --early`; each step's log is in `build/ci` |
| `make bench` | Design description and testbench through `signoff` |
| `make function` | Bench, coverage and mutants |
| `make drop-copy` | The revision drop's sources: `rtl/`, `tb/`, `model/` and `design.json` copied to `build/drop/src` with `eco/*.patch` applied; add `REVISION=drop` to any other target to run it on that copy |
| `make model` | Both Murphi models and their bad variants (outside CI); `REVISION=drop` runs the drop's allocation model instead (`model/allocator.m` with `eco/30-drop-model.patch`, in the drop's copy) |
| `make synth floorplan place` | The flow through detailed placement, in `build/flow/base` |
| `make place-report` | Placed timing, the allocation loop, threshold-voltage counts and a picture |
| `make place-picture` | Draws the placed design with each unit in its own colour |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts grt route final` | Clock tree (with the AXI hold stage), global route, detailed route and GDS |
| `make stage-timing STAGE=4_cts` | Times a saved stage one corner at a time in mode func, as `signoff` does |
| `make vault-loop STAGE_DESIGN=... STAGE_SPEF=...` | Times the vault's ready loop as if the vault were combinational (DR-20) |
| `make path-geometry STAGE=3_place` | The worst paths and the allocation loop with their registers' places, each net's fanout and wire, and their delay split into logic, buffer trees and wire (`GEOMETRY_SPEF` for a routed stage) |
| `make eco` | Repairs the last slew and hold violations on the routed database and routes, fills, extracts and streams the result, in two rounds: the first in `build/flow/eco1` from the base flow's extraction, the second in `build/flow/eco2` from the first round's extraction, with a wider setup margin; then moves clock pins over 50 ps of slew at TT to nearer leaf nets and routes them, in `build/flow/eco_clock`; then swaps cells on the last setup misses to SLVT without routing, in `build/flow/eco`, whose results are signed off |
| `make signoff` | Rebuilds both revisions to GDS and through the ECO, runs the whole `signoff run` on each ECO's results, the own checks and the views (`REVISION=base` or `drop` for one) |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure; ends OPEN when a missed target is listed in `signoff/pending` (`doc/checks.rst`) |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, pin table) in `build/views`; `REVISION=drop` writes the drop's into `build/views/drop` |
| `make pin-table` | The pin order table of the final database (or `PIN_TABLE_DESIGN`) as a CSV in the views and as `doc/pin_order.rst`; `make pin-table-check` holds a database, of either revision, to that document |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
