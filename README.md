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
flow of `a3367aa` from an empty build folder, and then through the routed ECO stage (`make eco`).
No sign-off run has judged it yet. Its figures are the flow's own, on extracted parasitics with
both corners loaded and the AXI clock left out:

- detailed route with no violation left and no antenna violation, in 66 minutes at 12 threads;
- setup at SS **-52.3 ps** on the routed, extracted layout (run p6: -76.0 ps), +118.7 ps at FF;
  the flow does not time TT;
- hold -15.4 ps at SS and -12.1 ps at FF before the ECO, repaired by it to +10.2 and +8.3 ps on
  its own estimate (292 hold and 8 slew buffers, 300 nets routed again);
- the ECO's detailed route of those nets with no violation left, in 34 minutes (the whole stage
  46 minutes), and the macro clock check passing on its final database;
- about 48.0% utilization (26,727 um2 of cells, taps and macros over the 55,688 um2 core).

**Run p6** (`runs/p6_frozen_rtl_tree.rst`) took the RTL of `20c87ed` to GDS with the flow of
`c0db321`, and the whole `signoff run` judged its routed layout in both modes at SS, TT and FF
(signoff run `gaillac_rtr`, with `--record`). It ended **SIGNOFF OPEN** (26 checks passed; slack
and electrical open). The layout routed clean, and passed DRC, LVS, the grid, the macros,
placement, equivalence, the RTL match, the crossings, power and the IR drop (VSS 1.78%, VDD
2.23%). It missed setup at SS by 76.0 ps in the allocation loop and by 11.9 ps on six AXI
outputs, hold at every corner on link credit inputs (-18.9 ps at SS), the slew limit on two
nets of the vault port, and, among the own checks, utilization (47.70%) and the four-state
reset check. Its databases were lost with the machine that held them, before its ECO was
routed. `signoff/pending` still holds its rows: they are replaced from run p7's figures before
run p7's sign-off run.

The RTL was **frozen** at `20c87ed`. Two changes came after the freeze, each with its reason
from run p6's sign-off run, and the RTL now stands at `d3aa5ce`, its last change:

- the allocation loop missed setup by 76.0 ps from a descriptor queue's read pointer through
  its 32-way select; two registers per queue now hold the body entries at and after the read
  pointer, so the select runs a cycle ahead (`48e1b36`, `d3aa5ce`);
- six AXI outputs missed setup by up to 11.9 ps on paths from `axi_rst_n`; the pin now reaches
  only `axi_bvalid` and `axi_rvalid`, as AXI4-Lite asks (`01d5261`, `b20cc84`;
  `doc/interface.rst` gives the outputs in reset).

Before them, the vault port's header correction (DR-19), a far-end-ready input per receive link
(DR-16, four west-edge pins `rx0_far_ready` to `rx3_far_ready`) and a credit reservation in the
allocator (DR-17) came after run p4. At 44% utilization, the area of run p6's final database
(26,565 um2 of cells, taps and macros) gives a core of 60,375 um2, about 301 x 201 um at 1.5:1,
and a die of about 305 x 205 um (62,600 um2) with the present 2.16 um margin on each side. The
outline stays at run p1's die of 294.408 x 196.290 um (57,789 um2).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items) on the RTL | signoff run `function`, RTL `d3aa5ce` |
| Bench runs on netlists | all pass | all 12 on the synthesized and final netlists from four starts | signoff run `gaillac_rtr`, run p6 |
| Saturated transmit load (least busy port) | at least 99% | 100% | signoff run `function`, RTL `d3aa5ce` |
| Pass-through latency without contention | at most 10 cycles | 9 cycles | signoff run `function`, RTL `d3aa5ce` |
| Line and branch coverage | 90% each | 570 of 570 lines, 180 of 180 branches (2 points excluded with reason) | signoff run `function`, RTL `d3aa5ce` |
| Mutants (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | signoff run `function`, RTL `d3aa5ce` |
| Setup at SS, routed, extracted | 0 | -52.3 ps (flow's figure, not sign-off's) | run p7, `make eco` log |
| | | -76.0 ps, TNS -5.97 ns, 418 endpoints (allocation loop); AXI outputs -11.9 ps (6); TT and FF met | signoff run `gaillac_rtr`, run p6 |
| Hold, routed, every corner | 0 | -15.4 ps at SS, -12.1 ps at FF before the ECO; +10.2 and +8.3 ps on the ECO's estimate after it | run p7, `make eco` log |
| | | -18.9 ps at SS (1 endpoint), -9.7 ps at TT (1), -9.2 ps at FF (3), link credit inputs | signoff run `gaillac_rtr`, run p6 |
| Slew | Liberty's and the SDC's limits | 52 pins over at SS (342.1 ps against 320), 30 at TT, 86 at FF (353.9 ps), on two nets | signoff run `gaillac_rtr`, run p6 |
| DRC (rules that stock blocks keep) | none | none in 120 sampled windows | signoff run `gaillac_rtr`, run p6 |
| LVS, routing, grid, macros, placement, equivalence, RTL match, crossings, power | pass | pass | signoff run `gaillac_rtr`, run p6 |
| Clock and port-register arrivals, SDC, constraints, exceptions | pass | pass: port-register skew 34.7 ps at SS, 26.7 ps at FF (at most 50); clock slew 24.5 ps | signoff run `gaillac_rtr`, run p6 |
| IR drop | at most 3% per rail | VDD 2.23% (15.6 mV), VSS 1.78% (12.5 mV) | signoff run `gaillac_rtr`, run p6 |
| Power at the workload | no target | 261.0 mW (171.7 mW of it the macros' Liberty) | signoff run `gaillac_rtr`, run p6 |
| Setup at SS after placement | kept above +40 ps margin by the flow | +22.9 ps worst (57 endpoints within the margin) | run p7 placement, RTL `d3aa5ce` |
| Outline | 1.5:1, long side west to east | core 290.088 x 191.970 um, die 294.408 x 196.290 um (1.4999:1) | fixed by run p1, targets check on p6 |
| Utilization | 44% | about 48.0% on run p7's final database (flow report); 47.70% on run p6's | run p7; run p6, `make own-checks` |
| SLVT share | at most 28% | 7.10% of cells | run p6, `make own-checks` |
| Scan shift through all 16 chains | every chain shifts | 16 chains, 23,794 flops, 0 failures | run p6, `make own-checks` |
| Four-state reset check | no control output unknown after reset | synthesized netlist passes; final netlist fails on `scan_out` (chains end on flops without reset); RTL cannot be compiled by Icarus | run p6, `make own-checks` |
| Placed standard cells | about 46,000 (estimate) | 146,591 on run p7's final database; 145,997 on run p6's | run p7 flow report; signoff run `gaillac_rtr`, run p6 |

Every timing and power figure rests on the macro's typical-only Liberty and is an estimate.

### Size

`TX_STAGE_ENTRIES` is 1. Trial syntheses gave 127,666 cells with one staging entry and 131,982
with two (23,577 and 24,631 flip-flops), so one entry comes nearest the planned 46,000 cells.
Both are far above that estimate, because the vault port's injection and ejection queues (28
flits of 288 bits) and the allocator's descriptor queues (16 VCs of 32 descriptors) are
flip-flop arrays: about 23,600 flip-flops against the 14,200 of the plan. The frozen RTL
synthesized to 128,308 cells (run p5) and the current RTL to 129,703 (run p7), within the size
limit of 1.5 x 92,000 cells. The run
records in `runs/` give the details.

## Open

- Run p7's sign-off run: `make signoff` (the whole `signoff run` and the own checks on the ECO's
  results) has not run on it, and `signoff/pending` still holds run p6's rows.
- Setup at SS: -52.3 ps on run p7's routed, extracted layout (the flow's figure), against
  -76.0 ps on run p6. The repair after global routing stood at -24.4 ps over 90 endpoints on
  its estimate, led by the allocator's `link_ready` registers. The path and the next change
  come from run p7's sign-off run.
- Setup at SS on `axi_awready` and `axi_wready` (-11.5 and -10.3 ps in run p7's AXI step): both
  are combinational from `axi_awvalid` and `axi_wvalid`, inside the 200 ps that the two 900 ps
  budgets leave. Taking `axi_rst_n` off them narrowed the miss (run p6's AXI step: -16.3 and
  -12.2 ps); closing it needs readies from registers, with the address and data taken apart.
- Hold and slew on the routed layout: the ECO stage repairs them on the routed database (on
  run p7: 292 hold and 8 slew buffers); what is left is measured by the sign-off run only.
- Utilization: about 48.0% on run p7's final database (47.70% on run p6's) against the 44%
  target; placement ends at 45%, and the tree's hold buffers and the repairs add the rest.
- The four-state reset check fails on the final netlist's `scan_out` (X after reset, because the
  chains end on flops without reset), and cannot compile the RTL (Icarus 13 refuses the
  allocator's variable selects on the outer dimension of packed arrays).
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
| `make model` | Both Murphi models and their bad variants (outside CI) |
| `make synth floorplan place` | The flow through detailed placement, in `build/flow/base` |
| `make place-report` | Placed timing, the allocation loop, threshold-voltage counts and a picture |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts grt route final` | Clock tree (with the AXI hold stage), global route, detailed route and GDS |
| `make stage-timing STAGE=4_cts` | Times a saved stage one corner at a time in mode func, as `signoff` does |
| `make eco` | Repairs the last slew and hold violations on the routed database and routes, fills, extracts and streams the result, in `build/flow/eco` |
| `make signoff` | Rebuilds to GDS and through the ECO, runs the whole `signoff run` on the ECO's results and the own checks |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode) in `build/views` |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
