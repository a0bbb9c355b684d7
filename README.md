# Gaillac-RTR

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's logic die. It takes
256-bit flits from four link receive ports on the west edge and from the vault port on the north
edge, buffers forwarded flits in SRAM by virtual channel, and sends them on four link transmit
ports on the east edge or to the vault. It is one flat block, `gaillac_rtr`, in ASAP7 at a
1.0 GHz core clock, with 20 `fakeregfile_128x64` macros. This is the base revision, which
arbitrates round-robin. The specification is in `doc/`, starting with `doc/specification.rst`
and `doc/interface.rst`.

![Routed base revision, run p6 (M4 and M5 shown)](runs/p6_final.png)

## Status

The design is **not signed off**. Run p6 took the frozen RTL of `20c87ed` to GDS with the flow
of `c0db321`, and the whole `signoff run` judged its routed layout in both modes at SS, TT and
FF (signoff run `gaillac_rtr`, with `--record`, from the tree of the landing that adds run p6's
record). It ended **SIGNOFF OPEN** (26 checks passed; slack and electrical open): every miss stands in `signoff/pending` with its figure and
cause. The layout routes clean, and passes DRC (the M6.W.2 markers of run p4 are gone), LVS,
the grid, the macros, placement, equivalence, the RTL match, the crossings, power and the IR
drop (VSS 1.78%, VDD 2.23%, against run p4's 3.60% on VSS). Every bench run passes on the RTL
and on both netlists from three random starts and from all ones. The timing audit passes: port-register skew 34.7 ps at SS
(at most 50), clock slew 24.5 ps (at most 60). The whole run took 2 hours 5 minutes.

What it misses:

- setup at SS by 76.0 ps in the allocation loop (418 endpoints, TNS 5.97 ns), where one bit of
  a descriptor queue's read pointer drives the 173 loads of its 32-way select;
- setup at SS on six AXI outputs by up to 11.9 ps: the readies and responses are combinational
  from AXI inputs;
- hold on link credit inputs into their port registers: -18.9 ps at SS and -9.7 ps at TT (one
  endpoint), -9.2 ps at FF (three), in both modes;
- the 320 ps slew limit on two nets of the vault port's queue read select, each driven by one
  BUFx10 to about 100 pins (52 pins over at SS, 30 at TT, 86 at FF, worst 353.9 ps);
- and, among the own checks, utilization (47.70% against 44%) and the four-state reset check
  on the final netlist's `scan_out` and on the RTL.

Run p4 (RTL `799f581`, branch `run-p4-route`) was the first full pass; its figures are in
`runs/p4_first_full_pass.rst`.

The RTL is **frozen** for the base revision as it stands at commit `20c87ed`, its last change.
The vault port's header correction (DR-19), a far-end-ready input per receive link (DR-16, four
new west-edge pins `rx0_far_ready` to `rx3_far_ready`) and a credit reservation in the allocator
(DR-17) came after run p4. At 44% utilization, the area of run p6's final database (26,565 um2
of cells, taps and macros) gives a core of 60,375 um2, about 301 x 201 um at 1.5:1, and a die
of about 305 x 205 um (62,600 um2) with the present 2.16 um margin on each side. The outline
stays at run p1's die of 294.408 x 196.290 um (57,789 um2), on which run p6 reaches 47.70%.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items), and all 12 on the synthesized and final netlists from four starts | signoff run `gaillac_rtr`, run p6 |
| Saturated transmit load (least busy port) | at least 99% | 100% | bench `+test=workload`, signoff run `gaillac_rtr` |
| Pass-through latency without contention | at most 10 cycles | 9 cycles | bench `+test=latency`, signoff run `gaillac_rtr` |
| Line and branch coverage | 90% each | 557 of 557 lines, 165 of 165 branches (2 points excluded with reason) | signoff run `gaillac_rtr` |
| Mutants (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | signoff run `gaillac_rtr` |
| Setup at SS, routed, extracted | 0 | -76.0 ps, TNS -5.97 ns, 418 endpoints (allocation loop); AXI outputs -11.9 ps (6); TT and FF met | signoff run `gaillac_rtr`, run p6 |
| Hold, routed, every corner | 0 | -18.9 ps at SS (1 endpoint), -9.7 ps at TT (1), -9.2 ps at FF (3), link credit inputs, in both modes | signoff run `gaillac_rtr`, run p6 |
| Slew | Liberty's and the SDC's limits | 52 pins over at SS (342.1 ps against 320), 30 at TT, 86 at FF (353.9 ps), on two nets | signoff run `gaillac_rtr`, run p6 |
| DRC (rules that stock blocks keep) | none | none in 120 sampled windows | signoff run `gaillac_rtr`, run p6 |
| LVS, routing, grid, macros, placement, equivalence, RTL match, crossings, power | pass | pass | signoff run `gaillac_rtr`, run p6 |
| Clock and port-register arrivals, SDC, constraints, exceptions | pass | pass: port-register skew 34.7 ps at SS, 26.7 ps at FF (at most 50); clock slew 24.5 ps | signoff run `gaillac_rtr`, run p6 |
| IR drop | at most 3% per rail | VDD 2.23% (15.6 mV), VSS 1.78% (12.5 mV) | signoff run `gaillac_rtr`, run p6 |
| Power at the workload | no target | 261.0 mW (171.7 mW of it the macros' Liberty) | signoff run `gaillac_rtr`, run p6 |
| Setup at SS after placement, current RTL | kept above +40 ps margin by the flow | +33.3 ps worst (15 endpoints within the margin) | runs p5 and p6 placement, RTL 20c87ed |
| Outline | 1.5:1, long side west to east | core 290.088 x 191.970 um, die 294.408 x 196.290 um (1.4999:1) | fixed by run p1, targets check on p6 |
| Utilization | 44% | 47.70% on the final database (45% at placement) | run p6, `make own-checks` |
| SLVT share | at most 28% | 7.10% of cells | run p6, `make own-checks` |
| Scan shift through all 16 chains | every chain shifts | 16 chains, 23,794 flops, 0 failures | run p6, `make own-checks` |
| Four-state reset check | no control output unknown after reset | synthesized netlist passes; final netlist fails on `scan_out` (chains end on flops without reset); RTL cannot be compiled by Icarus | run p6, `make own-checks` |
| Placed standard cells | about 46,000 (estimate) | 145,997 after the tree and repair | run p6, signoff run `gaillac_rtr` |

Every timing and power figure rests on the macro's typical-only Liberty and is an estimate.

### Size

`TX_STAGE_ENTRIES` is 1. Trial syntheses gave 127,666 cells with one staging entry and 131,982
with two (23,577 and 24,631 flip-flops), so one entry comes nearest the planned 46,000 cells.
Both are far above that estimate, because the vault port's injection and ejection queues (28
flits of 288 bits) and the allocator's descriptor queues (16 VCs of 32 descriptors) are
flip-flop arrays: about 23,600 flip-flops against the 14,200 of the plan. The frozen RTL
synthesizes to 128,308 cells (run p5), within the size limit of 1.5 x 92,000 cells. The run
records in `runs/` give the details.

## Open

- Setup at SS in the allocation loop: -76.0 ps over 418 endpoints on run p6's routed layout.
  One bit of a descriptor queue's read pointer drives the 173 loads of its 32-way select
  through two BUFx24 (168 ps with the wire) before the ready logic. The repair after global
  routing, bounded to the worst 10% of the failing endpoints, does not reach it; a copy of
  the pointer register per half of the select, or a shallower select, is the next step.
- Setup at SS on six AXI outputs (up to -11.9 ps): the readies and responses are
  combinational from AXI inputs, with about 120 ps between the two AXI budgets, the derates
  and the uncertainty.
- Hold on link credit inputs (-18.9 ps at SS, -9.2 ps at FF) and slew on two nets of the vault
  port's queue read select (up to 353.9 ps against 320): both were met on the global-route
  estimate and missed once routed. `flow/scripts/eco_trial.tcl` repairs them on the routed
  database up to the incremental global route (18 slew and 270 hold buffers on run p6); its
  detailed route (the stock step routed every net again, at the pace of a full route),
  extraction and a sign-off run on the result remain, and it is not yet a stage of
  `make signoff`.
- Utilization: 47.70% on run p6's final database against the 44% target (45% at placement;
  the tree's 9,477 hold buffers and the repairs add the rest).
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
| `make signoff` | Rebuilds to GDS, runs the whole `signoff run` and the own checks |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode) in `build/views` |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
