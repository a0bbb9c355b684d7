# Revision drop patches

The drop's patch is not written yet. This folder holds no patch, so
`make drop-copy` and every target run with `REVISION=drop` stop with an error
instead of building the base under the drop's name.

Each `*.patch` here applies with `patch -p1` to a copy of `rtl/`, `tb/` and
`design.json`, in name order and without fuzz. `make drop-copy` makes that copy
in `build/drop/src` and writes `build/drop/design.json`, whose paths point into
the copy. The base sources are never patched in place. The rule that the patch
implements is in `doc/specification.rst`, section "Weighted arbitration".
