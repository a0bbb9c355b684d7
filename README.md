# Gaillac-RTR

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's logic die. It takes
256-bit flits from four link receive ports on the west edge and from the vault port on the north
edge, buffers forwarded flits in SRAM by virtual channel, and sends them on four link transmit
ports on the east edge or to the vault. It is one flat block, `gaillac_rtr`, in ASAP7 at a
1.0 GHz core clock, with 20 `fakeregfile_128x64` macros. This is the base revision, which
arbitrates round-robin. The specification is in `doc/`, starting with `doc/specification.rst`
and `doc/interface.rst`.

![Routed base revision, run p9 (M4 and M5 shown)](runs/p9_final.png)

## Status

The design is **not signed off**, in either revision. No whole `signoff run` has been made
since run p7's.

**Run p9** (`runs/p9_new_outline.rst`) took the RTL of `31a4f44` to GDS and through the routed
ECO stage with the flow of `2e2cc20` (and the ECO's `-allow_congestion` fix, `d50bd48` on the
main line), in a die of 307.8 x 205.2 um, from an empty build folder. Since run p7 it carries
the AXI write readies from registers with address and data taken apart, the descriptor
registered beside the allocator, an RTL that Icarus builds, the clock trunk with its macro spur
and clustering, the scan order by clock branch, `scan_out` gated by `scan_en`, and the routed
ECO with the flow's cells and one-corner AXI sessions. It routes clean. A partial sign-off run
(signoff run `p9_eco`: slack, electrical, DRC, LVS, IR and placement) passes DRC, LVS, the IR
drop (VDD 2.20%, VSS 1.77%), placement, slew and hold at every corner, and misses:

- setup at SS by 42.8 ps (185 endpoints, 1.56 ns in all; run p7: -52.3 ps, 411, 6.1 ns), inside
  the allocator, from the credit reservation into the queue heads' ready registers;
- AXI output setup at SS by 1.0 ps on one path, `axi_rst_n` to `axi_bvalid`;
- and, among the own checks, utilization (43.02% against 43.5 to 44.5%). Scan shift (16 chains,
  24,191 flops) and the four-state check on the final netlist pass.

Its clocks and goals checks were asked for but had not ended when these figures were taken, and
the bench on the netlists, equivalence, the crossings and the timing audit were not run on this
layout. Every miss stands in `signoff/pending`.

**Run p7** (`runs/p7_loop_fix.rst`, RTL `d3aa5ce`) is the last whole `signoff run` (signoff run
`gaillac_rtr`, SIGNOFF OPEN, 26 checks passed; `runs/signoff.csv` holds its figures): setup
-52.3 ps at SS, AXI readies -5.4 ps, hold -2.1 ps at FF, slew on four ECO hold buffers, 48.05%
utilization, and the four-state check failing on `scan_out`. Run p9's changes answer each of
these classes.

**RTL after run p9.** The main line's RTL (`e5e61d1` and later, run p10,
`runs/p10_loop_levels.rst`, placement only) registers the reservation compare and the staging
hold a cycle ahead, which takes run p9's worst class out of the allocation loop at placement.
Bench, coverage (604 of 604 lines, 190 of 190 branches) and mutants (30 of 30, 20 of 20) pass on
it. It has not been routed.

**Outline.** Run p9's area put 43.02% in the 307.8 x 205.2 um die, so the outline is now
305.37 x 203.58 um (62,167 um2, 1.5:1; core 301.05 x 199.26 um), where that area gives 43.7%,
within the specification's goals on the die (62,000 to 64,000 um2, 1.49 to 1.51). CI's global placement of
the main line's RTL in it (`c11f344`) gives 41.9% with every floorplan item passed; no run has
been routed in it yet.

**Revision drop.** The weighted arbitration is written as patches in `eco/` (RTL, bench and
allocation model), which `make drop-copy` applies to a copy. Its plan was reviewed against the
requirements alone (findings DD-01 to DD-07 in `doc/design_review.rst`), and the bench on its RTL found DD-08. On the bench, with the RTL and bench patches, all 12
runs pass, the forwarded share at 3:1 is 75.00% in every window (goal 73.5 to 76.5%), and
coverage and mutants are complete (signoff runs `bench_drop` and `function_drop`). It adds 1,175
cells (+0.9%) at synthesis. It has not been placed or routed, and its sign-off configuration
(`signoff/gaillac_rtr_drop.toml`) has not been run beyond its lock check.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items) | CI on `c11f344` (signoff run `ci_function`) |
| Saturated transmit load (least busy port) | at least 99% | 100% | bench `+test=workload`, CI on `c11f344` |
| Pass-through latency without contention | at most 10 cycles | 9 cycles | bench `+test=latency`, CI on `c11f344` |
| Line and branch coverage | 90% each | 604 of 604 lines, 190 of 190 branches (2 points excluded with reason) | CI on `c11f344` (signoff run `ci_function`) |
| Mutants (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | CI on `c11f344` (signoff run `ci_function`) |
| Setup, routed, extracted | 0 | SS -42.8 ps, 1.56 ns over 185 endpoints (allocator); AXI output -1.0 ps (1); TT +52.9 ps, FF +82.9 ps | signoff run `p9_eco`, run p9 |
| Hold, routed, every corner | 0 | SS +16.4 ps, TT +16.4 ps, FF +9.8 ps | signoff run `p9_eco`, run p9 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | signoff run `p9_eco`, run p9 |
| DRC, LVS | none, match | pass | signoff run `p9_eco`, run p9 |
| IR drop | at most 3% per rail | VDD 2.20%, VSS 1.77% | signoff run `p9_eco`, run p9 |
| Routing, grid, macros, equivalence, RTL match, crossings, power, clocks, SDC, exceptions | pass | pass on run p7 (port-register skew 26.0 ps at SS); not run on run p9 | signoff run `gaillac_rtr`, run p7 |
| Power at the workload | no target | 261.4 mW (172.1 mW of it the macros' Liberty) | signoff run `gaillac_rtr`, run p7 |
| Outline | 1.49 to 1.51:1, long side west to east; die 62,000 to 64,000 um2 | die 307.8 x 205.2 um (63,160 um2) in run p9; now 305.37 x 203.58 um (62,167 um2), not yet run | run p9, `flow/config.mk` |
| Utilization | 43.5 to 44.5% | 43.02% on the ECO's final database (42% at placement) | run p9, `make targets` |
| SLVT share | at most 28% | 5.53% of cells | run p9, `make targets` |
| Scan shift through all 16 chains | every chain shifts | 16 chains, 24,191 flops, 0 failures | run p9, `make scan-shift` |
| Macro clock lead at FF | at least 60 ps | 66.9 ps least (mean 72.6) | run p9, `make targets` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and on run p9's final netlist (33 control outputs, none unknown) | run p9, `make xprop-final`; `make xprop-rtl` |
| Placed standard cells | about 147,000 (planned 46,000 before synthesis, corrected; synthesized cells at most 150,000) | 130,626 synthesized, 141,978 on the ECO's database | run p9 |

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

- Setup at SS in the allocator: -42.8 ps on run p9, from the credit reservation's compare into
  the queue heads' ready registers (16 logic levels). The main line's RTL registers that compare
  and the staging hold a cycle ahead (run p10); its next limit at placement is the vault's bypass
  check, still made in the cycle of use. Route it in the new outline next.
- AXI output setup at SS: `axi_rst_n` to `axi_bvalid`, -1.0 ps. The reset must force the
  response valid low within the cycle, so only the AND2's placement and size can close it.
- Utilization: 43.02% on run p9; the new outline is drawn for 43.7% and not yet run.
- No whole `signoff run` since run p7, so the clocks, goals, equivalence, crossings and timing
  audit are unjudged on the present design, and `runs/signoff.csv` still holds run p7's figures.
- The revision drop is in the bench only: no placement, routing or sign-off. Its plan adds about
  1% of cells, not the 8% of the requirements, so its utilization will stay near 44% in the base
  outline rather than the 48% that the requirements expect; the design is not padded to reach it.
  The drop's allocation model (`make model REVISION=drop`) checks the group rule's waits with two
  receive ports; the four-port figures, among them "at most four reservations of others", are
  derived by hand. `WEIGHT` writes that keep coming before a round's local grants end can hold off
  a port's receive ports for as long as they go on (`doc/deadlock.rst`, section "Revision drop").
- The hand-off Liberty models time the AXI ports against `clk` through a stand-in for `axi_clk`
  (`doc/integration.rst`), carry no derate or uncertainty, and rest on the macro's typical view.
- Limits of the credit reservation (one per output) and the waits that remain are in
  `doc/specification.rst` and `doc/deadlock.rst`; the routers of a link must still be reset
  together (`doc/integration.rst`).

## Tools

The project needs the machine's tools: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, and rumur (Debian package, installed by `make model`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the flow through global placement, the floorplan and pin order checks and their bad cases, and `signoff run --early` |
| `make bench` | Design description and testbench through `signoff` |
| `make function` | Bench, coverage and mutants |
| `make drop-copy` | The revision drop's sources: `rtl/`, `tb/`, `model/` and `design.json` copied to `build/drop/src` with `eco/*.patch` applied; add `REVISION=drop` to any other target to run it on that copy (the RTL, bench and model patches are written; the drop has been run in the bench only) |
| `make model` | Both Murphi models and their bad variants (outside CI); `REVISION=drop` runs the drop's allocation model instead (`model/allocator.m` with `eco/30-drop-model.patch`, in the drop's copy) |
| `make synth floorplan place` | The flow through detailed placement, in `build/flow/base` |
| `make place-report` | Placed timing, the allocation loop, threshold-voltage counts and a picture |
| `make place-picture` | Draws the placed design with each unit in its own colour |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts grt route final` | Clock tree (with the AXI hold stage), global route, detailed route and GDS |
| `make stage-timing STAGE=4_cts` | Times a saved stage one corner at a time in mode func, as `signoff` does |
| `make vault-loop STAGE_DESIGN=... STAGE_SPEF=...` | Times the vault's ready loop as if the vault were combinational (DR-20) |
| `make path-geometry STAGE=3_place` | The worst paths and the allocation loop with their registers' places, each net's fanout and wire, and their delay split into logic, buffer trees and wire (`GEOMETRY_SPEF` for a routed stage) |
| `make eco` | Repairs the last slew and hold violations on the routed database and routes, fills, extracts and streams the result, in `build/flow/eco` |
| `make signoff` | Rebuilds both revisions to GDS and through the ECO, runs the whole `signoff run` on each ECO's results, the own checks and the views (`REVISION=base` or `drop` for one) |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, pin table) in `build/views`; `REVISION=drop` writes the drop's into `build/views/drop` |
| `make pin-table` | The pin order table of the final database (or `PIN_TABLE_DESIGN`) as a CSV in the views and as `doc/pin_order.rst`; `make pin-table-check` holds a database, of either revision, to that document |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
