# Gaillac-RTR

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's logic die. It takes
256-bit flits from four link receive ports on the west edge and from the vault port on the north
edge, buffers forwarded flits in SRAM by virtual channel, and sends them on four link transmit
ports on the east edge or to the vault. It is one flat block, `gaillac_rtr`, in ASAP7 at a
1.0 GHz core clock, with 20 `fakeregfile_128x64` macros. This is the base revision, which
arbitrates round-robin. The specification is in `doc/`, starting with `doc/specification.rst`
and `doc/interface.rst`.

![Routed base revision, run p15's signed-off layout (M1, M4 and M5 shown)](runs/p15_final.png)

## Status

**The base revision is signed off: run p15 gives SIGNOFF PASS and its own checks pass.** **The
revision drop is not signed off**: run d5 gives SIGNOFF OPEN, on the forwarded grant share goal
listed in `signoff/pending`, and its own checks end OPEN on the listed utilization.

Both revisions carry the RTL of `6774a5d`: the vault port holds `vault_in_ready` low in every
cycle in which `rst_n` is low, the transmit ports' idle count saturates at 65,535 instead of
stopping at the interval, and `rst_n` has 150 ps outside the block, from the locked limits. Runs
p15 (base) and d5 (drop) lay it out (`runs/p15_d5_reset_ready.rst`) through both ECO rounds, the
clock stage (`doc/flow.rst`, section "Clock leaf nets") and the threshold-voltage swap, whose
results are the final layouts at `9dd849b`.

- Base, run p15: `make signoff-check views REVISION=base SIGNOFF_ARGS=--record` at `9937b44` on
  2026-12-24 from 14:38 UTC, alone on the machine, on the kept layout (the commits after
  `9dd849b` change no input of a flow stage or of sign-off). `signoff run gaillac_rtr` gave
  **SIGNOFF PASS** in 2 h 11 min, and the own checks and the views passed.
- Drop, run d5: `make signoff SIGNOFF_ARGS=--record` at `9dd849b` on 2026-12-24 from 08:24 UTC.
  `signoff run gaillac_rtr_drop` gave **SIGNOFF OPEN** in 2 h 11 min: 28 groups passed and goals
  is open on the listed share. Own checks OPEN on the listed utilization, views PASS (11 views).

Every detailed route preloads jemalloc. Runs p16 (base, `runs/p16_route_memory.rst`) and d6
(drop, `runs/d6_drop_route_memory.rst`) measured every detailed route of both revisions with it:
the highest peak is 41.4 GiB, in the drop's second ECO round and its clock stage. `make
check-memory` needs 43 GiB of memory and swap, for one revision's stages run one at a time, and
building both revisions side by side needs 49 GiB (`make check-memory-both`), so **on a machine of
47 GiB without swap `make signoff` builds and signs off the base and then the drop, one after the
other**; that whole call has not been run (section "Open"). Runs p16 and d6 rebuilt both layouts
through the whole ECO in one build folder and repeated the figures of runs p15 and d5 at each
point where they were compared; neither has a sign-off run.

`runs/signoff.csv` holds the figures of runs p15 and d5. Run d5's call ran the base's sign-off beside
the drop's, and the kernel stopped the base's routing rules check for want of memory, so sign-off
runs now take the heavy lock one at a time (`doc/flow.rst`).

The drop misses one goal: at `WEIGHT` 3:1 the forwarded grant share over the saturated transmit
ports of the sustained workload is above 73.5 to 76.5% (the drop's table below gives the
figures). It rises where the vault's packets are spread over several ports, because the vault
offers one packet at a time from two first-in first-out class queues and a port without a local
request grants a forwarded packet. Meeting it needs a change at the vault, a new feature that the
drop does not take. The miss is listed in `signoff/pending` (`doc/specification.rst`, section
"Vault traffic spread over several ports"), so **the drop is not signed off on that target**.

The base revision, run p15 (sign-off at `9937b44` on the layout of `9dd849b`):

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items), and the bench on the netlists (24 items) | signoff run `gaillac_rtr`, run p15 |
| Saturated transmit load (least busy port) | at least 99% | 100% | bench `+test=workload`, signoff run `gaillac_rtr`, run p15 |
| Pass-through latency without contention | at most 10 cycles | 9 cycles | bench `+test=latency`, signoff run `gaillac_rtr`, run p15 |
| Line and branch coverage | 90% each | 100% of lines and branches (2 points excluded with reason) | signoff run `gaillac_rtr`, run p15 |
| Mutants (all / control) | 85% / 70% | 100% / 100% | signoff run `gaillac_rtr`, run p15 |
| Setup, routed, extracted | 0 | SS +0.5 ps (`u_vault_port.desc_out_dl` to an allocator queue ready register), AXI outputs +11.6 ps; TT +57.8 ps, FF +84.1 ps; shift mode +1.73 ns | signoff run `gaillac_rtr`, run p15 |
| Hold, routed, every corner and mode | 0 | SS +10.8 ps, TT +11.9 ps, FF +4.7 ps | signoff run `gaillac_rtr`, run p15 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; clock slew 48.5 ps at TT (limit 60) | signoff run `gaillac_rtr`, run p15 |
| DRC, LVS | none, match | pass | signoff run `gaillac_rtr`, run p15 |
| IR drop | at most 3% per rail | VDD 2.22%, VSS 2.00% | signoff run `gaillac_rtr`, run p15 |
| Routing, grid, macros, equivalence, RTL match, crossings, power, clocks, SDC, exceptions | pass | pass (0 routing violations, port skew 26.3 ps, clock skew 56.5 ps) | signoff run `gaillac_rtr`, run p15 |
| Power at the workload | no target | 250.1 mW (171.5 mW of it the macros' Liberty) | signoff run `gaillac_rtr`, run p15 |
| Outline | 1.49 to 1.51:1, long side west to east; die 62,000 to 64,000 um2 | 305.37 x 203.58 um, 62,167 um2, 1.5:1 | signoff run `gaillac_rtr`, run p15 |
| Utilization | 43.5 to 44.5% | 43.71% on the final database (20,601 um2 of cells and taps, 5,618 um2 of macros, over the 59,987 um2 core) | run p15, `make targets` |
| SLVT share | at most 28% | 5.27% of cells (7,494) | run p15, `make targets` |
| Scan shift through all 16 chains | every chain shifts | 16 chains, 24,229 flops, 0 failures | run p15, `make scan-shift` |
| Macro clock lead at FF | at least 60 ps | 76.9 ps least (mean 91.0) | run p15, `make targets` |
| Four-state reset check | no control output unknown after reset | passes on the RTL, the synthesized netlist and the final netlist (33 control outputs, 2,112 samples, none unknown) | run p15, `make own-checks` |
| Placed standard cells | about 147,000 (planned 46,000 before synthesis, corrected; synthesized cells at most 150,000) | 130,565 synthesized (as sign-off counts), 142,071 on the final database | run p15 |

The revision drop, run d5 (`make signoff` at `9dd849b`):

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items), and the bench on the netlists (24 items) | signoff run `gaillac_rtr_drop`, run d5 |
| Forwarded share at 3:1, every saturated transmit port of the sustained workload | 73.5 to 76.5% | **86.34%, open** (tx1, four-port workload; `signoff/pending`); 75.00% with the vault sending to one port, 80.30% with the vault over 2 ports, 86.30% over 4 | bench `FIGURE bench_forwarded_share_pct`, signoff run `gaillac_rtr_drop`, run d5 |
| Saturated transmit load (least busy port), at reset weights and at 3:1 | at least 99% | 100% | signoff run `gaillac_rtr_drop`, run d5 |
| Pass-through latency without contention, at reset weights and at 3:1 | at most 10 cycles | 9 cycles | signoff run `gaillac_rtr_drop`, run d5 |
| Line and branch coverage | 90% each | 100% of lines and branches (2 points excluded with reason) | signoff run `gaillac_rtr_drop`, run d5 |
| Mutants (all / control) | 85% / 70% | 100% / 100% | signoff run `gaillac_rtr_drop`, run d5 |
| Setup, routed, extracted | 0 | SS +4.2 ps (allocator), AXI outputs +9.1 ps; TT +56.8 ps, FF +83.4 ps; shift mode +1.74 ns | signoff run `gaillac_rtr_drop`, run d5 |
| Hold, routed, every corner and mode | 0 | SS +10.8 ps, TT +12.6 ps, FF +8.6 ps | signoff run `gaillac_rtr_drop`, run d5 |
| Slew, capacitance, fanout; DRC, LVS | limits; none, match | met, clock slew 47.2 ps at TT (limit 60); pass | signoff run `gaillac_rtr_drop`, run d5 |
| IR drop | at most 3% per rail | VDD 2.20%, VSS 1.75% | signoff run `gaillac_rtr_drop`, run d5 |
| Pins, pin order, outline | the base's | kept (`frozen` against run p15's database); pin table equal to `doc/pin_order.rst` | signoff run `gaillac_rtr_drop`, `make own-checks REVISION=drop`, run d5 |
| Routing, grid, macros, equivalence, RTL match, crossings, power, clocks, SDC, exceptions | pass | pass (0 routing violations, port skew 30.1 ps, clock skew 59.4 ps) | signoff run `gaillac_rtr_drop`, run d5 |
| Power at the workload | no target | 236.9 mW (170.7 mW of it the macros' Liberty) | signoff run `gaillac_rtr_drop`, run d5 |
| Utilization | about 48% | **44.23%, open** (`signoff/pending`): 20,917 um2 of cells and taps, 1.5% more than the base's | run d5, `make targets REVISION=drop` |
| Size | about 8% more logic than the base | 133,216 synthesized cells (base 130,565, +2.0%), 144,697 placed (+1.8%) | signoff run `gaillac_rtr_drop`, run d5 |
| SLVT share | at most 28% | 4.73% of cells (6,848) | run d5, `make targets REVISION=drop` |
| Scan shift, four-state reset check | every chain shifts; no unknown control output | 16 chains, 24,393 flops, 0 failures; RTL and both netlists pass | run d5, `make own-checks REVISION=drop` |
| Macro clock lead at FF | at least 60 ps | 81.0 ps least (mean 93.6) | run d5, `make targets REVISION=drop` |

Every timing and power figure rests on the macro's typical-only Liberty and is an estimate.

![Routed revision drop, run d5's final layout, after the clock stage and the swap (M1, M4 and M5 shown)](runs/d5_final.png)

The weighted arbitration is written as patches in `eco/` (RTL, bench and allocation model), which
`make drop-copy` applies to a copy. Its plan was reviewed against the requirements alone
(findings DD-01 to DD-09 in `doc/design_review.rst`). The ejection-output reservation cases are in
the base's bench, and the drop's takes them from there.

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

- Memory: one revision's detailed routes peak at up to 41.4 GiB (`doc/flow.rst`, section "Memory
  of the detailed route"; runs p16 and d6), so `make signoff` needs 43 GiB of memory and swap, and
  on a machine with less than 49 GiB it builds the revisions one after the other. That order was
  tried with a stand-in make command only; the whole call has not been run on a machine without
  swap. The ECO's second round and clock stage read about 16 times as many route guides as the
  first round (46 million on the drop), which holds 10 to 11 GB more in their routes; where the
  repair makes them was not looked into.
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
  than one session: it serializes the detailed routes (the base flow's, both ECO rounds' and the
  clock stage's, of each revision, about 5 hours from an empty folder), and the two sign-off
  runs, of about 2 h 10 min each, run one after the other.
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
folder: both revisions rebuilt to GDS through the ECO's stages, `signoff run` on each, the own
checks and the views. It is not made yet.

Run r1 (`runs/r1_release.rst`), that command at `3137550`, ended when its build folder was lost
with the machine, and the RTL has changed since. Runs p15 and d5 (`runs/p15_d5_reset_ready.rst`)
are the same command at `6774a5d`, the present RTL, from an empty build folder, started again at
`e918f96` when the ECO changed and continued over later sessions in the same build folder: the
clock stage was added at `9dd849b` and run on the kept rounds, and the base's sign-off ran again
alone at `9937b44` after its first run lost a check to the machine's memory. Their figures are
those of section "Status", but they are not one call from an empty folder.

## Tools

The project needs the machine's tools: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, and rumur (Debian package, installed by `make model`).
`make signoff` needs 43 GiB of memory and swap together (`make check-memory`), and 49 GiB to
build both revisions side by side (`make check-memory-both`; with less it builds them one after
the other), Debian's
`libjemalloc2` for the detailed routes (`make check-route-malloc` installs it when it is missing),
15 cores, and about 60 GB of free disk under `build/` for both revisions (`make eco-prune` removes each ECO
stage's intermediate databases once the next stage has ended). `make ci` stops at its first step
when `build/` has less than 10 GB free.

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
| `make eco` | Repairs the last slew and hold violations on the routed database and routes, fills, extracts and streams the result, in two rounds: the first in `build/flow/eco1` from the base flow's extraction, the second in `build/flow/eco2` from the first round's extraction, with a wider setup margin; then moves clock pins over 50 ps of slew at TT to nearer leaf nets and routes them, in `build/flow/eco_clock`; then swaps cells on the last setup misses to SLVT without routing, in `build/flow/eco`, whose results are signed off; each stage's intermediate databases go once the next stage has ended (`make eco-prune`) |
| `make signoff` | Rebuilds both revisions to GDS and through the ECO, runs the whole `signoff run` on each ECO's results, the own checks and the views (`REVISION=base` or `drop` for one); side by side with 49 GiB of memory and swap, one after the other with 43 to 48 |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure; ends OPEN when a missed target is listed in `signoff/pending` (`doc/checks.rst`) |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, pin table) in `build/views`; `REVISION=drop` writes the drop's into `build/views/drop` |
| `make pin-table` | The pin order table of the final database (or `PIN_TABLE_DESIGN`) as a CSV in the views and as `doc/pin_order.rst`; `make pin-table-check` holds a database, of either revision, to that document |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
