# Gaillac-RTR

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's logic die. It takes
256-bit flits from four link receive ports on the west edge and from the vault port on the north
edge, buffers forwarded flits in SRAM by virtual channel, and sends them on four link transmit
ports on the east edge or to the vault. It is one flat block, `gaillac_rtr`, in ASAP7 at a
1.0 GHz core clock, with 20 `fakeregfile_128x64` macros. This is the base revision, which
arbitrates round-robin. The specification is in `doc/`, starting with `doc/specification.rst`
and `doc/interface.rst`.

![Routed base revision, run p7 (M4 and M5 shown)](runs/p7_final.png)

## Status

The design is **not signed off**.

**Run p7** (`runs/p7_loop_fix.rst`) is the current RTL, commit `d3aa5ce`, taken to GDS with the
flow of `a3367aa` from an empty build folder and through the routed ECO stage (`make eco`).
`make signoff SIGNOFF_ARGS=--record` then ran from a clean clone of `3720a71`, whose stages the
content stamps kept, and the whole `signoff run` judged the ECO's layout in both modes at SS, TT
and FF (signoff run `gaillac_rtr`, 61 minutes with the own checks). It ends **SIGNOFF OPEN**
(26 checks passed; slack and electrical open): every miss stands in `signoff/pending` with its
figure and cause. `make signoff` exits 1, since the own checks miss utilization and the
four-state check, which `signoff/pending` lists under keys of their own. The layout
routes clean, and passes DRC, LVS, the grid, the macros, placement, equivalence, the RTL match,
the crossings, power and the IR drop (VDD 2.24%, VSS 1.78%). Every bench run passes on the RTL
and on both netlists. The timing audit passes: port-register skew 26.0 ps at SS (at most 50).

What it misses:

- setup at SS by 52.3 ps (411 endpoints, 6.1 ns in all; run p6: -76.0 ps), worst from a receive
  port's descriptor register across the die into the allocator's `link_ready` registers; TT
  (+48.0 ps) and FF (+78.3 ps) meet it;
- setup at SS on `axi_awready` and `axi_wready` by 5.4 ps (run p6: six outputs, -11.9 ps): both
  are combinational from `axi_awvalid` and `axi_wvalid`;
- hold at FF by 2.1 ps on 6 endpoints in each mode, from AXI registers into the scan inputs of
  counter registers, which run p7's ECO left out; SS (+9.4 ps) and TT (+7.9 ps) meet it;
- the 320 ps slew limit at SS on 8 pins (up to 400.3 ps), on the nets of four weak hold buffers
  that the ECO put on SRAM read data;
- and, among the own checks (`make own-checks`), utilization (48.05% against 44%) and the
  four-state reset check on the final netlist's `scan_out` and on the RTL.

**Run p6** (`runs/p6_frozen_rtl_tree.rst`) took the RTL of `20c87ed` to GDS with the flow of
`c0db321` and through the whole `signoff run` (SIGNOFF OPEN, 26 checks passed), before the ECO
stage existed. It missed setup at SS by 76.0 ps in the allocation loop and by 11.9 ps on six
AXI outputs, hold at every corner on link credit inputs (-18.9 ps at SS), and the slew limit on
two nets of the vault port. Its databases were lost with the machine that held them.

The RTL is **frozen** as it stands at `d3aa5ce`, its last change. It was frozen at `20c87ed`, and
two changes came after that, each with its reason from run p6's sign-off run:

- the allocation loop missed setup by 76.0 ps from a descriptor queue's read pointer through
  its 32-way select; two registers per queue now hold the body entries at and after the read
  pointer, so the select runs a cycle ahead (`48e1b36`, `d3aa5ce`);
- six AXI outputs missed setup by up to 11.9 ps on paths from `axi_rst_n`; the pin now reaches
  only `axi_bvalid` and `axi_rvalid`, as AXI4-Lite asks (`01d5261`, `b20cc84`;
  `doc/interface.rst` gives the outputs in reset).

Before them, the vault port's header correction (DR-19), a far-end-ready input per receive link
(DR-16, four west-edge pins `rx0_far_ready` to `rx3_far_ready`) and a credit reservation in the
allocator (DR-17) came after run p4. At 44% utilization, the area of run p7's ECO database
(26,759 um2 of cells, taps and macros, `make own-checks`) gives a core of 60,816 um2. The
floorplan now draws a core of 303.48 x 200.88 um (43.9% at run p7's area) and a die of
307.8 x 205.2 um (63,160 um2, 1.5:1); runs p1 to p7 used run p1's die of 294.408 x 196.290 um
(57,789 um2).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items), and all 12 on the synthesized and final netlists from four starts | signoff run `gaillac_rtr`, run p7 |
| Saturated transmit load (least busy port) | at least 99% | 100% | bench `+test=workload`, signoff run `gaillac_rtr`, run p7 |
| Pass-through latency without contention | at most 10 cycles | 9 cycles | bench `+test=latency`, signoff run `gaillac_rtr`, run p7 |
| Line and branch coverage | 90% each | 570 of 570 lines, 180 of 180 branches (2 points excluded with reason) | signoff run `gaillac_rtr`, run p7 |
| Mutants (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | signoff run `gaillac_rtr`, run p7 |
| Setup, routed, extracted | 0 | SS -52.3 ps, 6.1 ns over 411 endpoints (allocator ready logic); AXI outputs -5.4 ps (2); TT +48.0 ps, FF +78.3 ps | signoff run `gaillac_rtr`, run p7 |
| Hold, routed, every corner | 0 | SS +9.4 ps, TT +7.9 ps; FF -2.1 ps on 6 endpoints (AXI registers into counter scan inputs), in both modes | signoff run `gaillac_rtr`, run p7 |
| Slew | Liberty's and the SDC's limits | 8 pins over at SS (400.3 ps against 320) on four ECO hold buffers' nets; TT and FF met | signoff run `gaillac_rtr`, run p7 |
| DRC (rules that stock blocks keep) | none | none in 120 sampled windows | signoff run `gaillac_rtr`, run p7 |
| LVS, routing, grid, macros, placement, equivalence, RTL match, crossings, power | pass | pass | signoff run `gaillac_rtr`, run p7 |
| Clock and port-register arrivals, SDC, constraints, exceptions | pass | pass: port-register skew 26.0 ps at SS, 24.8 ps at FF (at most 50); clock slew 22.5 ps at TT (at most 60) | signoff run `gaillac_rtr`, run p7 |
| IR drop | at most 3% per rail | VDD 2.24% (15.7 mV), VSS 1.78% (12.4 mV) | signoff run `gaillac_rtr`, run p7 |
| Power at the workload | no target | 261.4 mW (172.1 mW of it the macros' Liberty) | signoff run `gaillac_rtr`, run p7 |
| Setup at SS after placement | kept above +40 ps margin by the flow | +22.9 ps worst (57 endpoints within the margin) | run p7 placement |
| Outline | 1.49 to 1.51:1, long side west to east; die 62,000 to 64,000 um2 | core 290.088 x 191.970 um, die 294.408 x 196.290 um (1.4999:1, 57,789 um2) | run p7 (run p1's outline), `make own-checks` |
| Utilization | 44% | 48.05% on the ECO's final database (45% at placement) | run p7, `make own-checks` |
| SLVT share | at most 28% | 7.67% of cells | run p7, `make own-checks` |
| Scan shift through all 16 chains | every chain shifts | 16 chains, 24,005 flops, 0 failures | run p7, `make own-checks` |
| Macro clock lead at FF | at least 60 ps | 78.1 ps least (mean 88.8) | run p7, `make own-checks` |
| Four-state reset check | no control output unknown after reset | synthesized netlist passes; final netlist fails on `scan_out` (chains end on flops without reset); RTL passes since commit 37ac3fe | run p7, `make own-checks`; `make xprop-rtl` |
| Placed standard cells | about 147,000 (planned 46,000 before synthesis, corrected; synthesized cells at most 150,000) | 146,891 after the tree, the repairs and the ECO | signoff run `gaillac_rtr`, run p7 |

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

- Setup at SS: -52.3 ps over 411 endpoints on run p7 (run p6: -76.0 ps). The registered body
  head took the read pointer's select out of the loop; most of the worst paths now start at a
  receive port's descriptor registers on the west side and cross the die into the allocator's
  `link_ready` and queue `ready` registers in the same cycle, through two buffer chains on
  long wires. Since then the descriptor is registered beside the allocator, in copies, with
  its bypass checked a cycle ahead and no cycle added (run p8, placement only): it placed at
  +37.4 ps with no descriptor path among the worst, and the loop now starts at the
  reservation compare and the staging hold. Its clock tree, routing and sign-off are the next
  step.
- Setup at SS on `axi_awready` and `axi_wready` (-5.4 ps): both are combinational from
  `axi_awvalid` and `axi_wvalid`, inside the 200 ps that the two 900 ps budgets leave. Closing
  it needs readies from registers, with the address and data taken apart.
- Slew at SS (400.3 ps) and hold at FF (-2.1 ps, 6 endpoints) on run p7 came from the routed
  ECO, which set no `set_dont_use` (its 292 hold buffers were HB4xp67) and left the AXI clock
  out. The stage now uses the flow's cells, estimates the nets that it splits or creates from
  the incremental global route before it reads the SPEF, and repairs hold one corner at a time
  with the AXI clock in. On run p7's database, up to the detailed route, it ends at hold
  +10.2 ps at SS and +8.8 ps at FF with slew met at both, on estimates for its 801 changed
  nets; its detailed route and sign-off are not yet made (see `runs/p7_loop_fix.rst`).
- Utilization: 48.05% on run p7's ECO database against the 44% target; placement ends at 45%,
  and the tree's 8,898 hold buffers and the repairs add the rest.
- The four-state reset check fails on the final netlist's `scan_out` (X after reset, because the
  chains end on flops without reset). On the RTL it passes since commit 37ac3fe, which keeps
  every variable index of the allocator last in its select so that Icarus 13 builds it.
- The hand-off Liberty models time the AXI ports against `clk` through a stand-in for `axi_clk`
  (`doc/integration.rst`), carry no derate or uncertainty, and rest on the macro's typical view.
- The allocation loop has no spare gate levels, so the weighted arbitration of the later
  revision needs its loop redesigned, not only added.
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
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the flow through global placement, the floorplan check and its bad cases, and `signoff run --early` |
| `make bench` | Design description and testbench through `signoff` |
| `make function` | Bench, coverage and mutants |
| `make drop-copy` | The revision drop's sources: `rtl/`, `tb/` and `design.json` copied to `build/drop/src` with `eco/*.patch` applied; add `REVISION=drop` to any other target to run it on that copy (the RTL and bench patches are written; the drop has been run in the bench only) |
| `make model` | Both Murphi models and their bad variants (outside CI) |
| `make synth floorplan place` | The flow through detailed placement, in `build/flow/base` |
| `make place-report` | Placed timing, the allocation loop, threshold-voltage counts and a picture |
| `make place-picture` | Draws the placed design with each unit in its own colour |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts grt route final` | Clock tree (with the AXI hold stage), global route, detailed route and GDS |
| `make stage-timing STAGE=4_cts` | Times a saved stage one corner at a time in mode func, as `signoff` does |
| `make path-geometry STAGE=3_place` | The worst paths and the allocation loop with their registers' places, each net's fanout and wire, and their delay split into logic, buffer trees and wire (`GEOMETRY_SPEF` for a routed stage) |
| `make eco` | Repairs the last slew and hold violations on the routed database and routes, fills, extracts and streams the result, in `build/flow/eco` |
| `make signoff` | Rebuilds to GDS and through the ECO, runs the whole `signoff run` on the ECO's results and the own checks |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode) in `build/views` |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
