# Revision drop patches

Each `*.patch` here applies with `patch -p1` to a copy of `rtl/`, `tb/` and
`design.json`, in name order and without fuzz. `make drop-copy` makes that copy
in `build/drop/src` and writes `build/drop/design.json`, whose paths point into
the copy. The base sources are never patched in place. The rule that the patch
implements is in `doc/specification.rst`, section "Weighted arbitration".

| Patch | Contents |
|---|---|
| `10-drop-rtl.patch` | The drop's RTL. Not written yet. |
| `20-drop-bench.patch` | The drop's bench: the group rule in the reference model, the `WEIGHT` registers, the share phases and spread runs of `workload`, and the drop's cases in `latency+idle`, `axi+dateline`, `core_reset+axi_reset` and `credit_starve`. It touches only `tb/`, so it applies after the RTL patch. |

The bench patch keeps the twelve runs of `design.json`. It raises the
watchdog to 150,000 cycles, because `workload` now runs about 99,000, and it
keeps the SEC-DED positions in a table, which makes the saturated runs about
ten times faster.

Until the RTL patch is here, `make drop-copy` builds the base RTL with the
drop's bench. Every run then fails on the first `WEIGHT` access (SLVERR),
so no target with `REVISION=drop` can pass on that copy.
