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

The design is **not signed off**. The RTL, the testbench, the Murphi models, the constraints and
the flow through placement are complete for the base revision. Run p4 took the RTL of `799f581`
through the clock tree and global routing; its detailed route had not finished when this README
was written, so there is no GDS and no whole `signoff run` yet. The RTL is **not frozen**: the
second review of the plan (DR-16 to DR-21 in `doc/design_review.rst`) found two faults that
still need RTL changes (start-up credits lost when a neighbour leaves reset late, and a long
packet starved of credit by shorter ones), and the vault port gained a header correction after
run p4. The figures below name the run and commit they come from.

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
| Setup at SS after the clock tree, one corner, placement parasitics | 0 | -25.8 ps, TNS -0.60 ns (allocator loop) | run p4 (`make stage-timing`), RTL 799f581 |
| Hold after the clock tree, one corner | 0 | -4.5 ps at SS, -5.8 ps at FF (seven AXI outputs fed from AXI inputs) | run p4 |
| Macro clock lead at FF | at least 60 ps | 85.0 ps (flow), 81.2 ps (targets check) | run p4 |
| Global-route overflow after the clock tree | 0 | 0 | run p4 |
| Utilization after the clock tree | 44% | 46.95% | run p4 (targets check) |
| IR drop, DRC, LVS, routed timing | per the limits | not measured yet | needs the detailed route |

Every timing and power figure rests on the macro's typical-only Liberty and is an estimate.

### Size

`TX_STAGE_ENTRIES` is 1. Trial syntheses gave 127,666 cells with one staging entry and 131,982
with two (23,577 and 24,631 flip-flops), so one entry comes nearest the planned 46,000 cells.
Both are far above that estimate, because the vault port's injection and ejection queues (28
flits of 288 bits) and the allocator's descriptor queues (16 VCs of 32 descriptors) are
flip-flop arrays: about 23,600 flip-flops against the 14,200 of the plan. The synthesized count
stays within the size limit of 1.5 x 92,000 cells. The run records in `runs/` give the details.

## Open

- Detailed route, fill and GDS of run p4 (`make route final`), and the whole `signoff run` in both
  modes at SS, TT and FF. The global route of p4 is saved, so the detailed route restarts from it.
  After the tree, the allocator's loop misses setup by 25.8 ps at SS and seven AXI outputs miss
  hold by 4 to 6 ps at both corners (`runs/p4_first_full_pass.rst`). The placement repair now keeps
  40 ps of setup margin for the tree's derates (not yet run), and the AXI outputs need a hold
  fix; the AXI slave keeps its
  combinational readies, because with one corner loaded its paths from input to output meet
  setup by 30 ps (the 128 ps shortfall of an earlier trial was the flow's two-corner error).
- Second review of the plan: bench runs `late_neighbour` (DR-16) and `credit_starve` (DR-17) fail
  and are listed in `tb/pending`; with them failing, `signoff` does not measure coverage or
  mutants in the repository, so both are listed too, with the figures of a copy without the two
  runs. DR-16 needs a far-end-ready input per receive link (four new west-edge pins) or stays
  bound by the reset-release rule in `doc/integration.rst`; DR-17 needs a credit reservation in
  the allocation loop, which has no timing margin.
- RTL freeze and the outline's entry in the limits wait for those two changes.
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
| `make cts grt route final` | Clock tree, global route, detailed route and GDS |
| `make stage-timing STAGE=4_cts` | Times a saved stage one corner at a time in mode func, as `signoff` does |
| `make signoff` | Rebuilds to GDS, runs the whole `signoff run` and the own checks |
| `make own-checks` | Scan shift, four-state reset simulation and the targets `signoff` does not measure |

`build/` holds every result; make it a link to a folder with room (for example under
`/var/cache`) before the first run.
