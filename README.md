# Gaillac-RTR

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's logic die. It takes
256-bit flits from four link receive ports on the west edge and from the vault port on the north
edge, buffers forwarded flits in SRAM by virtual channel, and sends them on four link transmit
ports on the east edge or to the vault. It is one flat block, `gaillac_rtr`, in ASAP7 at a
1.0 GHz core clock, with 20 `fakeregfile_128x64` macros. This is the base revision, which
arbitrates round-robin. The specification is in `doc/`, starting with `doc/specification.rst`
and `doc/interface.rst`.

![Placed base revision, run p2](runs/p2_placed.png)

## Status

The RTL, the testbench, the Murphi models, the constraints and the flow through placement are
complete for the base revision. The design has not been routed yet, so it is **not signed off**.
Clock tree, routing, GDS and the whole `signoff run` are the next work (see "Open" below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Saturated transmit load (least busy port) | at least 99% | 100% | bench `+test=workload`, CI dry run of a58f1e5 |
| Pass-through latency without contention | at most 10 cycles | 9 cycles | bench `+test=latency`, a58f1e5 |
| Bench runs | all pass | 12 of 12 | `signoff run --only ... bench`, a58f1e5 |
| Line and branch coverage | 90% each | 100% and 100% (2 points excluded with reason) | `signoff` coverage, a58f1e5 |
| Mutants (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | `signoff` mutants, a58f1e5 |
| Setup at SS, placed, ideal clocks | WNS no worse than -50 ps | +0.2 ps, TNS 0 | run p2, RTL c123432, flow d03a384 |
| Setup at SS, placed, current RTL | WNS no worse than -50 ps | -2.2 ps, TNS -9.8 ps | run p3, RTL 25875f9 |
| Global-route overflow after placement | 0 | 0 | run p2 |
| Utilization of the placed design | 44% | 44.2% | run p2 |
| Outline | 1.5:1, long side west to east | core 290.088 x 191.970 um, die 294.408 x 196.290 um | fixed by run p1 |
| SLVT share | at most 28% | 5.0% (placed) | run p2 |
| Placed standard cells | about 46,000 (estimate) | 126,720 | run p2, see below |
| Hold, clock skew, macro clock offset, IR drop, DRC, LVS | per the limits | not measured yet | needs the clock tree and routing |

Every timing and power figure rests on the macro's typical-only Liberty and is an estimate.

### Size

`TX_STAGE_ENTRIES` is 1. Trial syntheses gave 127,666 cells with one staging entry and 131,982
with two (23,577 and 24,631 flip-flops), so one entry comes nearest the planned 46,000 cells.
Both are far above that estimate, because the vault port's injection and ejection queues (28
flits of 288 bits) and the allocator's descriptor queues (16 VCs of 32 descriptors) are
flip-flop arrays: about 23,600 flip-flops against the 14,200 of the plan. The synthesized count
stays within the size limit of 1.5 x 92,000 cells. The run records in `runs/` give the details.

## Open

- Clock tree, routing, fill and GDS (`make cts route final`), and the whole `signoff run` in
  both modes at SS, TT and FF. The stages are in `flow/route.mk`, `flow/config_route.mk` and
  `flow/scripts/` (see `doc/flow.rst`). They were run on a smaller stand-in database, and a clock
  tree of a copy of run p1 was started but had not finished when this README was written. Its
  repair log showed the AXI paths from inputs to outputs within one cycle (`axi_awvalid`,
  `axi_wvalid` and `axi_rst_n` to the AXI readies and valids) about 128 ps short once the tree was
  built, so the AXI slave should register those outputs.
- The own checks of the routed design (`make own-checks`): the scan shift through all 16 chains,
  the four-state reset simulation of the final netlist, and the targets that `signoff` does not
  measure. The four-state simulation cannot run on the RTL, because Icarus 13 refuses the
  allocator's variable selects on the outer dimension of packed arrays; it runs on netlists.
- The allocation loop meets timing at placement with no spare gate levels, so the weighted
  arbitration of the later revision needs its loop redesigned, not only added.
- Whole-packet credit lets shorter packets delay a longer one on the same output without bound
  under some credit return patterns (found by the Murphi allocator model). Freedom from deadlock
  is not affected. See `doc/deadlock.rst` and `doc/models.rst`.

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
| `make cts route final` | Clock tree, routing and GDS |
| `make signoff` | Rebuilds to GDS, runs the whole `signoff run` and the own checks |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
