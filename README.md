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
(DR-17) came after run p4. Every bench run, coverage and mutant check passes on it.

Run p6 takes this RTL through the clock tree and global routing, with a flow that answers run
p4's misses: one more VSS strap at each end of the channels between macro columns (the VSS
drop), macro-grid via stacks of at most four by four cuts (M6.W.2), hold repair that no longer
stops on false AXI misses (SRAM read data at SS, link credit inputs), a one-corner, one-mode
repair of the AXI paths (shift-mode hold), and the repair after global routing with slew
margin (setup and slew on long nets). After the tree, timed one corner at a time with placement
parasitics, it misses setup by 20.2 ps at SS (TNS 0.15 ns, seven AXI outputs, the vault port's
`vault_in_ready` and six allocator registers) and meets hold at SS (+10.1 ps) and FF (+1.7 ps).
Its global route has no overflow. After the repair there, with global-route parasitics and
both corners loaded, setup stands at -89.4 ps in the allocation loop (265 endpoints) and hold
at +7.1 ps. It is not yet routed in detail, so the figures below from routed layouts are still
run p4's.

With `patience = 3`, the timing audit behind the clocks, sdc, constrained and exceptions checks
passes on run p4's routed layout (signoff run `p4_audit2`, 152 minutes): port-register skew
31 to 33 ps against 50, clock slew 20.7 ps against 60. A whole sign-off run therefore takes
about three hours on this design, most of it that audit.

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
| Clock and port-register arrivals, SDC, constraints, exceptions | pass | pass: port-register skew 32.9 ps at FF, 31.1 ps at SS (at most 50) | signoff run `p4_audit2`, configuration of bba4c22 |
| IR drop | at most 3% per rail | VDD 2.02%, VSS 3.60% (25.2 mV, among the macro columns) | signoff run `p4` |
| Setup at SS after placement, current RTL | kept above +40 ps margin by the flow | +33.3 ps worst (15 endpoints within the margin) | runs p5 and p6 placement, RTL 20c87ed |
| Timing after the clock tree, current RTL, one corner at a time | 0 | setup -20.2 ps at SS (TNS -0.15 ns); hold +10.1 ps at SS, +1.7 ps at FF | run p6, `make stage-timing STAGE=4_cts`, 91437aa |
| Outline | 1.5:1, long side west to east | core 290.088 x 191.970 um, die 294.408 x 196.290 um (1.4999:1) | fixed by run p1, targets check on p4 |
| Utilization | 44% | 46.95% on the final database (44% at placement); 45% at placement for the frozen RTL, 48% after its tree | run p4, targets check; runs p5 and p6 |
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

- Run p6: detailed routing from its saved global route (about two hours at 12 threads), fill and GDS, then the whole `signoff
  run` (about three hours, most of it the timing audit) and the own checks. Every miss that run
  finds must stand in `signoff/pending` before the run judges it; the rows there still carry
  run p4's figures, with what changed since.
- Setup at SS after the tree: the AXI readies are combinational from AXI inputs, and their path
  from `axi_wvalid` has about 120 ps between the two AXI budgets, the derates on the two reference
  pins and the uncertainty; it takes about 136 ps (-16.1 ps on `axi_awready`). The vault port's
  `vault_in_ready` (-20.2 ps from `vault_in_class`) and six allocator registers miss too. The
  repair after global routing comes back to them with routed parasitics.
- The VSS drop with the channel straps has not been measured yet (run p4: 3.60%).
- Utilization: 46.95% on run p4's final database against the 44% target, and run p6's tree adds
  9,477 hold buffers (2.7% of the area) to the 45% of its placement.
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
