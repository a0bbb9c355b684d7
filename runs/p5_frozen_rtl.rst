Frozen RTL, placement (p5)
==========================

Run p5 places the frozen RTL of the base revision (commit ``20c87ed``, with
the vault header correction, ``rx<k>_far_ready`` and the credit reservation)
with the flow of commit ``ba49add``: the macro grid's via stacks held to four
rows and columns of cuts, and the placement repair keeping 40 ps of setup
margin for the clock tree. It was built in a worktree of branch ``p5``, whose
flow and RTL equal those of the main line.

Synthesis gave 128,308 cells (125,346 before the two RTL changes), and the
floorplan's grid has M6 pads of at most 0.294 um in the macro stacks, against
1.574 um on run p4's grid. Placement took 39 minutes at 8 threads, of which
the repair took 9::

    final |       0 |     635 |      120 |      9 |    43 |    +0.1% |   33.261 |   -19800.0 |        0.0 |     15 |
    [INFO RSZ-0045] Inserted 120 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 635 instances: 173 up, 0 up match, 0 down, 462 VT
    Design area 25046 um^2 45% utilization.

=============================== ============== ==============
Figure                          p4 (799f581)   p5 (20c87ed)
=============================== ============== ==============
synthesized cells               125,020        128,308
worst setup after placement     -2.17 ps       +33.3 ps
endpoints within 40 ps          not measured   15
placement utilization           44%            45%
=============================== ============== ==============

The worst slack is that of the repair's own session (SS, ideal clocks,
placement parasitics). The 0.7 points of area that the two RTL changes added
take the placed utilization to 45%, above the 44% target, in the outline
fixed by run p1.

The floorplan check, its bad case and ``signoff run --early`` passed on the
global placement (``make check-floorplan check-floorplan-bad early``): 2,854
pins on their sides, 16 chains of 1,487 to 1,488 flops over 23,794 scan
flops, and placement, sdc, constrained and exceptions PASS (``SIGNOFF
PARTIAL``).

The clock tree stage was started twice. The first attempt repaired setup in
the flow's two-corner session and spent its iterations on ``axi_awready``,
whose -113 ps there is the false latency of ``axi_clk`` (386 endpoints below
zero before the repair, against 864 on run p4); it was stopped after 210
iterations. The stage now leaves the AXI clock out of that repair. The second
attempt saw the real misses, 349 endpoints below zero at SS (226 in the
allocator, 122 in the vault port) with the worst at -35.6 ps. After 210
iterations (about 45 minutes) its repair stood at -17.6 ps, with the
endpoints' total from -3,755 ps down to -719 ps, when this record was
written. The
end of the session stops it, and ``make cts`` restarts the stage from the
saved placement.
