# Revision drop patches

The revision drop is the base RTL, bench and allocation model with the
patches in this folder applied, in name order, to a copy. `make drop-copy`
copies `rtl/`, `tb/`, `model/` and `design.json` into `build/drop/src`,
applies each `*.patch` with `patch -p1` and no fuzz, and writes
`build/drop/design.json`, whose paths point into the copy. The base sources
are never patched in place. The rule that the patches implement is in
"Gaillac-RTR specification", section "Weighted arbitration (revision drop)",
and what it changes at the ports and registers is in the rows of
"Gaillac-RTR interface" marked "revision drop only".

| Patch | Contents |
|---|---|
| `10-drop-rtl.patch` | The drop's RTL, in `rtl/` only: the four `WEIGHT` registers in `rtr_axi_regs`, their path to the allocator, and the weighted choice between the vault and the receive ports at each transmit port in `rtr_switch_allocator`. The credit reservation keeps the base's search from the five-source pointer of each port; each queue's reservation checks are taken on the held reservation and on the claim, and each output's update chooses between them last. |
| `20-drop-bench.patch` | The drop's bench: the group rule in the reference model, the `WEIGHT` registers, the share phases, spread runs and four-port shares of `workload`, the drop's cases in `latency+idle`, `axi+dateline`, `core_reset+axi_reset` and `credit_starve`. The cases of `reserve` on the ejection output come from the base's bench, because the drop keeps the base's ejection output. It touches only `tb/`, so it applies after the RTL patch. |
| `30-drop-model.patch` | The drop's allocation model: `model/allocator.m` cut down to one transmit port, with the weight copy, the deficits, the group rule and the reservation search of the drop's RTL. `make model REVISION=drop` checks the patched copy with the weight settings of `model/allocator_drop-*.sed` and the bad variants of `tests/cases/model/allocator_drop-*.sed`. |

The bench patch keeps the twelve runs of `design.json`. It raises the
watchdog to 150,000 cycles, because `workload` now runs about 106,000, and it
keeps the SEC-DED positions in a table, which makes the saturated runs about
ten times faster.

With the RTL and bench patches, `make bench REVISION=drop` passes all twelve
runs.
In the drop, `axi_channels` takes 0x020 and 0x030 as its unlisted
addresses and reads each `WEIGHT` back as its two fields. `lengths` checks
the heads on tx2, and on each port fed by all five sources at 1:1 and at
2:3, against the group rule of the reference model, and each source's wait
against the interface's bound. It queues 36 packets on each source of tx2
so that all 50 length pairs are still seen under the drop's order.

These checks leave out the following:

- The first 10 heads on tx2 in `lengths`, while its withheld credit comes
  back, and the heads after the 60th, when one source runs dry, are not
  checked against the group rule, because the model takes both sources to
  offer at every grant. A source granted twice in a row is counted and
  printed, not judged.

Each patch is a `git diff` against the base sources. To change one, apply
the patches before it to a clean copy of the base sources under git, edit
the copy, and write the patch again with `git diff`, so that it still
applies without fuzz. CI builds the copy on every landing, so a change to
`rtl/`, `tb/` or `model/` that stops a patch from applying fails it.
