# Gaillac-RTR

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's logic die. It takes
256-bit flits from four link receive ports on the west edge and from the vault port on the north
edge, buffers forwarded flits in SRAM by virtual channel, and sends them on four link transmit
ports on the east edge or to the vault. It is one flat block, `gaillac_rtr`, in ASAP7 at a
1.0 GHz core clock, with 20 `fakeregfile_128x64` macros. This is the base revision, which
arbitrates round-robin. The specification is in `doc/`, starting with `doc/specification.rst`
and `doc/interface.rst`.

![Routed base revision, run p4 (M4 and M5 shown)](runs/p4_final.png)

## Status

The design is **not signed off**. Run p4 took the base revision's RTL of `799f581` to GDS and
through the whole `signoff run` in both modes at SS, TT and FF (signoff run `p4`, branch
`run-p4-route`). That run ended SIGNOFF FAIL, not OPEN: the VSS drop was judged before its row
was written, and the timing audit behind the clocks, sdc, constrained and exceptions checks did
not finish in the default hour on the extracted layout (the configuration now sets
`patience = 3`). Every other miss is listed in that branch's `signoff/pending`. The layout routes
clean and passes LVS, the grid, the macros, placement, equivalence, the RTL match, the crossings
and power, and its scan chains shift (own check). It misses setup by 84.7 ps at SS in the
allocation loop, hold at SS on SRAM read data and at FF on the link credit inputs, the slew limit
on 26 pins, the VSS drop limit and one DRC rule of the macro grid. `signoff/pending` carries
those misses to the main line, each with what has changed since.

The RTL is **frozen** for the base revision as it stands at commit `20c87ed`, its last change.
The vault port's header correction (DR-19), a far-end-ready input per receive link (DR-16, four
new west-edge pins `rx0_far_ready` to `rx3_far_ready`) and a credit reservation in the allocator
(DR-17) came after run p4. Every bench run, coverage and mutant check passes on it. Run p5 placed
this RTL with the power-grid fix for the DRC miss and 40 ps of setup margin. Its clock tree stage,
which now ends with one-corner hold buffers on the AXI outputs, was still running when this
README was written, and it is not routed.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (15 items) | signoff run `function`, a45aada |
| Saturated transmit load (least busy port) | at least 99% | 100% | bench `+test=workload`, a45aada |
| Pass-through latency without contention | at most 10 cycles | 9 cycles | bench `+test=latency`, a45aada |
| Line and branch coverage | 90% each | 557 of 557 lines, 165 of 165 branches (2 points excluded with reason) | signoff run `function`, a45aada |
| Mutants (all / control) | 85% / 70% | 30 of 30 / 20 of 20 | signoff run `function`, a45aada |
| Setup at SS, routed, extracted | 0 | -84.7 ps, TNS -11.88 ns, 534 endpoints (allocation loop) | signoff run `p4`, RTL 799f581 |
| Hold, routed, every corner | 0 | -33.7 ps at SS (71 endpoints, SRAM read data), -6.5 ps at FF (13, link credit inputs), -3.7 ps at FF on 7 AXI outputs, -11.6 ps at FF in shift mode (58) | signoff run `p4` |
| Slew | Liberty's and the SDC's limits | 26 pins over at SS (338 ps against 320) | signoff run `p4` |
| DRC (rules that stock blocks keep) | none | 31 markers of M6.W.2 in 120 sampled windows (macro grid's stacked vias) | signoff run `p4` |
| LVS, routing, grid, macros, placement, equivalence, RTL match, crossings | pass | pass | signoff run `p4` |
| Clock and port-register arrivals, SDC, constraints, exceptions | pass | not judged: the timing audit ran past its hour | signoff run `p4` |
| IR drop | at most 3% per rail | VDD 2.02%, VSS 3.60% (25.2 mV, among the macro columns) | signoff run `p4` |
| Setup at SS after placement, current RTL | kept above +40 ps margin by the flow | +33.3 ps worst (15 endpoints within the margin) | run p5 placement, RTL 20c87ed |
| Outline | 1.5:1, long side west to east | core 290.088 x 191.970 um, die 294.408 x 196.290 um (1.4999:1) | fixed by run p1, targets check on p4 |
| Utilization | 44% | 46.95% on the final database (44% at placement); 45% at placement for the frozen RTL | run p4, targets check; run p5 |
| SLVT share | at most 28% | 6.35% of cells | run p4, targets check |
| Scan shift through all 16 chains | every chain shifts | 16 chains, 23,585 flops, 0 failures | run p4, `make scan-shift` |
| Four-state reset check | no control output unknown after reset | synthesized netlist passes; final netlist fails on `scan_out` (chains end on flops without reset); RTL cannot be compiled by Icarus | run p4, `make own-checks` |
| Placed standard cells | about 46,000 (estimate) | 142,388 after the tree and repair (126,720 placed in p2) | run p4, see below |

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

- The whole `signoff run` with `patience = 3`, so that the clocks, sdc, constrained and
  exceptions checks are judged on a routed layout and the run can end OPEN. On run p4 those four
  checks were run again by themselves (signoff run `p4_audit`) and had not finished after 71
  minutes, when this README was written.
- Timing closure of the frozen RTL (run p5): the clock tree stage, whose repair now leaves the AXI
  clock out of the two-corner session (it had gone from -35.6 to -17.6 ps at SS when this README
  was written), then global routing with the stock repair on global-route parasitics. Run p4
  skipped that repair, which would have rebuffered the long nets behind its setup and slew misses. The macro clock's lead over its registers must also be
  bounded at SS, not only kept above 60 ps at FF, or SRAM read data misses hold there (DR-13).
- Shift-mode hold: the flow repairs in its own mode only, so AXI input paths that miss hold in
  shift mode (run p4) need a repair or an ECO step that times mode shift.
- Utilization: 46.95% on run p4's final database against the 44% target (the tree and 6,677 hold
  buffers add three points to the placed 44%), and the frozen RTL places at 45% (run p5).
- The four-state reset check fails on the final netlist's `scan_out` (X after reset, because the
  chains end on flops without reset), and cannot compile the RTL (Icarus 13 refuses the
  allocator's variable selects on the outer dimension of packed arrays).
- The Makefile does not yet build the hand-off views (LEF, Liberty, SPEF, SDC) beside the GDS and
  netlist.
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
| `make cts grt route final` | Clock tree, global route, detailed route and GDS |
| `make stage-timing STAGE=4_cts` | Times a saved stage one corner at a time in mode func, as `signoff` does |
| `make signoff` | Rebuilds to GDS, runs the whole `signoff run` and the own checks |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
