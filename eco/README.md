# Revision drop patches

The revision drop is the base RTL and bench with the patches in this folder
applied, in name order, to a copy. `make drop-copy` copies `rtl/`, `tb/` and
`design.json` into `build/drop/src`, applies each `*.patch` with `patch -p1`
and no fuzz, and writes `build/drop/design.json`, whose paths point into the
copy. The base sources are never patched in place. The rule that the patches
implement is in "Gaillac-RTR specification", section "Weighted arbitration
(revision drop)", and what it changes at the ports and registers is in the
rows of "Gaillac-RTR interface" marked "revision drop only".

| Patch | Touches | Contents |
|---|---|---|
| `10-drop-rtl.patch` | `rtl/` only | The four `WEIGHT` registers in `rtr_axi_regs`, their path to the allocator, and the weighted choice between the vault and the receive ports at each transmit port in `rtr_switch_allocator` |
| `20-drop-bench.patch` | `tb/` and `design.json` only | The drop's checks in the bench and the reference model, written apart from the RTL |

Each patch is a `git diff` against the base sources as they are on this
branch. To change one, apply it to a clean copy of the base sources under
git, edit the copy, and write the patch again with `git diff`, so that it
still applies without fuzz.

Until the bench patch is here, `make bench REVISION=drop` runs the base bench
on the drop's RTL. Its checks of round-robin order at the transmit ports then
fail, because the drop grants by the weighted rule, and so do its checks that
0x010 and 0x014 answer as unlisted addresses, because they hold `WEIGHT` 0
and 1 in the drop.
