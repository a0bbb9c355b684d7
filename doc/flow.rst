Gaillac-RTR physical flow
=========================

The block is built by OpenROAD-flow-scripts (ORFS) from the project's make
fragments and Tcl hooks in ``flow/``. Every stage works in one ORFS work
folder, ``build/flow/base`` by default, and saves its database in
``results/`` there.

Synthesis, floorplan and placement
----------------------------------

``make synth floorplan place`` runs the stock flow's first three stages with
the settings of ``flow/config.mk`` and the targets of ``flow/flow.mk``.
``make place-global`` stops after global placement and scan stitching, as
continuous integration does for both revisions.

Like the later stages, each of the three is skipped when its inputs are
unchanged, whatever their dates, and writes ``stamps/synth.sha256``,
``stamps/floorplan.sha256`` or ``stamps/place.sha256``. A stamp holds one
sha256 over the stage's own inputs (the RTL files that ``design.json`` lists
for synthesis; the hook scripts for the floorplan and placement), the stamp
of the stage before it, both make fragments, the project SDC, the sign-off
SDC helper, the ORFS makefile, scripts and platform settings, and the
OpenROAD and Yosys versions. A kept stage has its results touched in stage
order, because the stock flow goes by dates. A stage whose inputs changed
first deletes its own and every later stage's results and stamps, because
the stock flow does not see a change in the project's hook scripts.

Floorplan
~~~~~~~~~

``flow/config.mk`` sets the die (305.37 x 203.58 um) and the core inset
(2.16 um), which "Gaillac-RTR specification", section "Outline", derives. Every
hook script reads the die, the core and the macros from the database and
derives its positions from them:

.. list-table::
   :header-rows: 1

   * - script
     - does
   * - ``pins.tcl``
     - places each interface on its edge, as "Gaillac-RTR specification",
       section "Floorplan", lists them, at positions taken from the die's
       size only
   * - ``macros.tcl``
     - finds the 20 macros by their receive port and column, places the band
       20 um inside the core's west edge with 16.74 um channels, centres the
       four rows and their 10.8 um routing gaps in the core, and takes every
       row out of the gaps inside the band
   * - ``check_macros.tcl``
     - stops the flow on a macro that is loose, off the grid, outside the
       core or on another
   * - ``pdn.tcl``
     - the power grid below, with its channel straps placed from the macros
   * - ``check_grid.tcl``
     - stops the flow on a supply pin or grid shape that is not connected

``make check-floorplan`` holds a placed database (``FLOW_PLACED``, by default
``3_place.odb``) to the floorplan and scan targets, and prints one PASS or
FAIL line for each item: signal layers, utilization, macro rows,
orientation, channels and gaps, keep-outs, pin sides and the scan chains. A
placed design must be at 40 to 47% utilization, because the 44% target holds
only after the clock tree and the repairs. ``make check-floorplan-bad`` runs
the stage checks on their bad cases in ``tests/cases/`` and requires every
item of the floorplan check to fail on ``floorplan_spoiled.tcl``.

``make place-picture`` draws ``3_place.odb`` with each unit in its own
colour (``flow/scripts/save_units.tcl`` and ``flow/scripts/draw_units.py``).
The combinational cells lose their hierarchical names in synthesis, so each
unnamed cell takes the unit of the nearest named instance that it feeds. The
crossbar has no register of its own and is drawn as the logic that feeds the
transmit ports' switch registers and the vault port's ejection register.
Set ``PLACE_PICTURE`` to choose the file. ``runs/floorplan_units.png`` is
the placement of the present floorplan, drawn so.

Power grid
~~~~~~~~~~

``flow/scripts/pdn.tcl`` draws the row rails on M1 and M2, 1.6 um straps on
M8 and M9 every 10.8 um with the M9 straps as the block's supply pins, and a
0.16 um M7 strap under each M8 strap on which the rail stacks land. The two
rails of a row are joined by one V1 cut every 0.54 um. The default fills the
whole overlap, about 5 million cuts at this size, which the detailed router
holds as obstacles; on a quarter-size trial it peaked at 28.8 GB. Each macro
has M5 straps across its M4 supply bars, rising to the M8 straps. Each of
those stacks holds at most four rows and columns of cuts, because a full
array spans the M8 strap and its M6 pads (1.57 um) break the deck's 0.64 um
maximum width of M6 (M6.W.2, 31 markers on run p4). With the limit the pads
are 0.29 um, and the deck found no marker of the rule on run p6's GDS.

The M7 straps stop at the macros' halos, so each of the two 16.7 um channels
between macro columns holds only the one or two straps of each net that the
10.8 um pitch lets fall there. On run p4 each channel had two VDD straps and
one VSS strap, and the VSS drop reached 25.2 mV (3.6%) in the channels while
VDD stayed at 14 mV, because each ground rail segment there was fed from one
point and carried its row's current up to 9 um along the rail. The script
therefore adds a VSS strap near each end of a channel where the nearest VSS
strap is more than 3 um away, at positions it computes from the placed
macros (40.18, 54.32, 73.64 and 87.78 um on run p6). On run p6's routed
layout the static drop is 1.78% on VSS (12.5 mV) and 2.23% on VDD (15.6 mV),
both at macros, against 3%.

Clock tree and routing
----------------------

These stages continue from the placed database ``results/3_place.odb``. Their
settings are in ``flow/config_route.mk``, which reads ``flow/config.mk`` and
adds the clock tree, routing and final settings by stage. The targets are in
``flow/route.mk``.

Running the stages
~~~~~~~~~~~~~~~~~~

Run the stages in order, or only the last one, which runs those before it:

.. code-block:: sh

   make cts grt route final
   make signoff

.. list-table::
   :header-rows: 1

   * - target
     - does
     - saves
   * - ``cts``
     - clock tree, macro and AXI branches, repair at SS and FF, detailed placement,
       then the macro clock check
     - ``4_cts.odb``
   * - ``grt``
     - global route and antenna repair
     - ``5_1_grt.odb``
   * - ``route``
     - detailed route, filler cells
     - ``5_2_route.odb``, ``5_route.odb``
   * - ``final``
     - extraction, final report, GDS, then the macro clock check on the
       extracted parasitics
     - ``6_final.odb``, ``6_final.spef``, ``6_final.gds``
   * - ``signoff``
     - both revisions: ``make place`` and ``make eco`` of each, then
       ``signoff run``, ``make own-checks`` and ``make views`` on each; with
       ``REVISION`` on the command line, that revision alone
     - the sign-off reports in ``build/signoff/gaillac_rtr`` and
       ``build/signoff/gaillac_rtr_drop``, the views in ``build/views`` and
       ``build/views/drop``, logs in ``build/logs``
   * - ``check-macro-clock``
     - the macro clock check on ``MACRO_CLOCK_STAGE`` (``4_cts`` or ``6_final``)
     - a log in ``logs/``
   * - ``route-checks-bad``
     - shows that the macro clock check fails on ``tests/cases/macro_clock_late.tcl``
     - ``logs/route_bad_case.log``
   * - ``check-memory``
     - fails unless memory and swap together reach ``MEMORY_NEEDED_GIB``
       (43), what one revision's stages need one at a time; ``route``,
       ``eco`` and ``signoff`` run it first
     - a line on the terminal
   * - ``check-memory-both``
     - exits with 1 unless memory and swap together reach
       ``MEMORY_BOTH_GIB`` (49), what both revisions built side by side
       need; ``make signoff`` without ``REVISION`` reads it to choose
     - a line on the terminal
   * - ``check-route-malloc``
     - fails unless the detailed route's allocator ``DRT_MALLOC`` is there,
       installing Debian's ``libjemalloc2`` when it is missing; ``route`` and
       ``eco`` run it first
     - a line on the terminal
   * - ``views``
     - the hand-off views from ``6_final.odb``, as "Gaillac-RTR integration
       notes", section "Hand-off views", describes; with ``REVISION=drop``,
       from the drop's ECO
     - ``build/views``, ``build/views/drop``
   * - ``pin-table``
     - the pin order table of ``PIN_TABLE_DESIGN`` (default the final
       database), and for the base the document "Gaillac-RTR pin order"
     - ``gaillac_rtr.pins.csv`` in the views folder, ``doc/pin_order.rst``

Set ``FLOW_WORK`` to run in another folder. The synthesis, floorplan and
placement stages run on ``FLOW_THREADS`` threads (8), and the clock tree,
routing and final stages on ``ROUTE_THREADS`` (12), which leaves three cores
for the other revision's lighter stages beside them. The thread count is part of every stamp,
because results repeat exactly only at one count. ``make signoff`` fails when any part fails, and
also when make has no ``own-checks`` target, because the project's own checks
then did not run.

Without ``REVISION``, ``make signoff`` runs ``scripts/signoff_both.sh``, with
each line of the output marked by its revision, in logs named by the call's
start (``build/logs/signoff_*_YYYYMMDDTHHMM.log``). Where ``make
check-memory-both`` fails but ``make check-memory`` passes, as on a machine of
47 GiB without swap, it builds the base through its ECO, signs it off and
writes its views, and then does the same for the drop, so that nothing runs
beside a detailed route (section "Memory of the detailed route"). Where
``make check-memory-both`` passes, it builds both revisions through their
ECOs side by side. Both revisions' sign-off runs,
own checks and views start once both ECOs have ended: the drop's sign-off
holds its pins and outline to the base's final database, and a base sign-off
run started beside the drop's ECO would hold the lock below for about two
hours while the drop's next detailed route waited for it. A detailed route or
the ECO's route takes 34 to 42 GiB (section "Memory of the detailed route"),
and a sign-off run up to about 25 GB in its routing rules check. The
routes and the sign-off runs take ``build/heavy.lock`` (``flock``) one at a
time, so that the two revisions' sign-off runs go one after the other and
never beside a route: side by side, with the own checks beside them, they
ran the machine out of memory (run p15's base). Each revision's own checks simulate in a folder of
their own (``build/checks/REVISION``), since both can run at once. The other
stages of the two revisions run side by side at the thread counts above.

A stage is skipped when its inputs are unchanged, whatever their dates. Each
stage writes ``stamps/STAGE.sha256`` in the work folder after it succeeds. The
stamp holds one sha256 over the stage's input database and SDC, its hook
scripts, both configuration files, the project SDC, the sign-off SDC helper,
the ORFS makefile, scripts and platform configuration, and the OpenROAD
version. A fresh checkout therefore rebuilds nothing that did not change. To
force a stage, delete its stamp.

Clock tree
~~~~~~~~~~

The clock enters at ``clk`` in the middle of the south edge and has to reach
about 24,000 registers spread over the whole core and 20 macros in the west
band. ``flow/scripts/cts.tcl`` builds the upper part of the tree from what it
finds in the placed database (the pin, the register and macro clock pins and
the macro outlines), and the tree builder builds the register tree below it.
Nothing in the scripts depends on the outline's size.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - from, to
   * - register trunk
     - BUFx24, one at the pin and about one per 120 um
     - ``clk`` pin to the mean location of the registers (net ``clock_root``)
   * - register tree
     - tree builder, BUFx12
     - ``clock_root`` to about 800 leaf buffers, each with up to 30 registers
       within 40 um
   * - macro spur
     - BUFx24, one at the pin and about one per 120 um
     - ``clk`` pin to the mean location of the macro clock pins (net
       ``clock_macro``)
   * - macro rows
     - one BUFx24 per macro row
     - ``clock_macro`` to the middle of the row
   * - macro taps
     - one BUFx12 per macro
     - row driver to the macro's two clock pins (25 fF each)
   * - register delay
     - BUFx4, as many as the macros need
     - ahead of the trunk's first buffer

Clock wires are estimated as M5 (19 ohm/um) instead of the platform's
51 ohm/um, since the clock is routed on M4 to M7. On M5 a 120 um wire takes
about as long as a buffer stage, so the trunk and the spur get a repeater
about every 120 um and no more.

Every cell and net is derated by 5% early and late, and only the part of the
clock path that launch and capture share is given back (clock reconvergence
pessimism removal). A path between two registers whose clock paths part at
the H-tree root pays 5% of everything below the root at each end, so the
stages below the root cost slack and the stages above it do not. The trunk
puts the root at the middle of the registers, so the long wire from the pin
is shared by every register path and its derate is given back.

Below the root the tree builder's H-tree halves the clusters at each level
until a branch holds at most 15, and puts repeaters on the long upper
branches. Left to itself it made 2,070 clusters of up to 20 registers within
50 um (2,377 buffers and 1,808 dummy loads for balance). Clusters of 30
within 40 um give 798 (913 buffers and 31 dummy loads) and six levels
instead of eight, but the repeaters keep eight BUFx12 on every path in both,
and a leaf with 30 registers takes about 50 ps at SS against 37 ps with 12.
The larger clusters therefore save clock buffers, area and clock power, not
insertion delay. Larger buffers do not save it either: on run p7's placed
database a tree built with BUFx16f and BUFx24 as well, and BUFx24 at the
root and all 798 leaves, reached the registers at 421.7 ps at SS and
275.9 ps at FF, against 430.1 and 265.9 ps with BUFx12, so the tree keeps
BUFx12.

The macro clock pins must lead the registers that write to the macros and
read from them by at least 60 ps at FF, because the macro's 50 ps hold time
would otherwise need buffers on each of its 1,600 data, address and enable
inputs. The macros therefore have a spur of their own, with five stages
where the registers have about ten. Rows are found as macros whose outlines
overlap in y. Each macro gets its own tap, because one row driver cannot
drive ten 25 fF pins with a clean slew. The hook
``flow/scripts/clock_branches.tcl`` then measures each macro against its
earliest ``clk`` register among those that write to it or read from it:

1. It puts BUFx4 delay cells ahead of the trunk's first buffer until every
   macro leads by at least 80 ps at FF. Every register and the AXI clock gate
   share this delay, so it costs no derate on register paths.
2. It adds BUFx4 delay cells beside each macro that leads by more than 100 ps,
   and takes one out again if that leaves it under 80 ps.

The 20 to 40 ps above the required 60 ps are kept for repair and routing,
which took 14 ps of the least lead between the tree and the extracted layout
in a trial to GDS. On run p7's placed database the spur alone led by 51.8 to
63.8 ps at FF, and two delay cells took that to 82.6 to 94.6 ps with no
delay cell at any macro. The lead is about 1.9 times larger at SS (156 to
170 ps), because the register path holds more cells and the macro path more
wire.

The AXI clock gate ``u_axi_clock_gate`` is taken off ``clk`` before the tree
is built, because the tree builder would treat it as a sink and clock the
AXI registers behind it about 200 ps early. Afterwards a tap cell beside the
gate takes the latest register-tree net within 50 um that arrives about
60 ps before the ``clk`` mean, and delay cells bring the AXI registers to
within 10 ps of that mean. The gate sits beside the south pin, where within
50 um only the trunk's first net is early enough, so on run p7's placed
database it took that net and ten delay cells (see below).

OpenSTA gives a generated clock the fast corner's early source latency and
the slow corner's late one when both corners are loaded in one session. The
AXI registers' arrival is therefore rebuilt from the ``clk`` arrival at the
gate, the gate's delay and the network below it. That gives the same figure
as a session with one corner, which is how sign-off times each corner. The
flow's own repair still sees the mixed latency (see `Known limits`_).

The scan stitch after global placement orders each chain by location, before
any tree exists, and drives each ``scan_out`` through an AND2 of the chain's
last flop and ``scan_en``, so that ``scan_out`` is 0 with ``scan_en`` low, as
the RTL ties it, and known after reset although the last flop has no reset.
Ending each chain on a flop that reset clears with its whole fan-in found
only three such flops once the AXI write data became a held register. A
shift path from one flop's QN to the next flop's SI has no logic, so it
misses hold at FF wherever the capturing flop's clock arrives later than the
launching flop's by more than the clock-to-QN delay less the hold time, the
uncertainty and the derate on the two clock paths below their common point.
On run p7's tree no link between two flops on one leaf buffer needed a hold
buffer, and 2,153 of the 5,848 links between leaves of different parents
did. Once the branches are hung, ``flow/scripts/scan_reorder.tcl`` therefore
orders each chain again: it keeps the chain's flops and its last flop,
groups the others by leaf buffer, orders the leaves by the branches above
them in the order in which the stitch first reached them, and keeps the
stitch's order within a leaf. Buffers that placement repair put on a link
are followed and kept.

After the branches, the POST_CTS hook sets ``::clock_tree_built``, reads the
SDC again so that port budgets count from the mean clock arrival of the
built tree, repairs setup and hold at both corners, and legalizes. It prints
the setup endpoints below zero at SS by unit (``post_cts:`` lines) before and
after the setup repair. The AXI clock is left out of this session by two
exceptions that are taken out again after the repair (see `Known limits`_).
The setup repair covers the worst 15% of the failing endpoints with two
passes each (``-repair_tns 15 -max_passes 2``). Its iterations take the
endpoints one by one, at about 10 s each at this size. Without the bound on
passes it went past 230 iterations on run p6 with the worst slack stuck at
-17.6 ps, and in the first full pass it ran 65 minutes without converging.
Hold is repaired afterwards with 10 ps of margin.

A stage of its own, ``axi`` (``flow/scripts/axi_hold.tcl``), then takes the
tree's database ``4_1_cts.odb`` to ``4_cts.odb`` and repairs the AXI paths
one corner and one mode at a time, each in an OpenROAD session of its own
(``flow/scripts/axi_repair.tcl``):

1. Setup and hold at SS in the flow's mode. The cells on paths from AXI
   inputs to AXI outputs are sized first (see below), then hold is repaired.
2. The AXI outputs at FF. The AXI readies are combinational from AXI inputs,
   so their paths carry the clock's on-chip variation at both ends and miss
   hold at FF by a few ps. Each output below 8 ps of hold gets one buffer:
   RVT where SS has 40 ps of setup or more, LVT where it has 25 ps or more.
   An output with less setup room keeps its hold, because a buffer would
   trade a small hold miss for a larger setup miss.
3. Hold at FF in the flow's mode, then in shift mode.

Each repair asks for the same 10 ps of margin as the two-corner repair, so
endpoints that it already closed are left alone. The nets on paths from AXI
inputs to AXI outputs are held (``set_dont_touch``) during each repair. Those
paths have about 120 ps at SS between the two port budgets, the derates on
their two reference pins and the uncertainty, and on run p6's tree two hold
buffers that the shift-mode repair put on ``axi_wvalid`` took
``axi_awready`` from -16 to -48 ps of setup at SS. AXI register pins that
the repair then cannot reach get BUFx2 cells right at the pin, one round at
a time, until they meet the margin. In shift mode the
constraints hold ``scan_en`` at 1, and the timer then passes no edge through
the AXI clock gate, whose test enable is ``scan_en``. The session therefore
frees ``scan_en`` again, which gives the AXI registers their real latency
and adds only the flow mode's own paths. On the tree of run p4 the shift-mode
step took the AXI inputs from -26.7 ps to +10.0 ps of hold at FF with 98
buffers.

No other repair times setup on the paths from AXI inputs to AXI outputs: the
two-corner sessions leave the AXI clock out and the hold repairs hold their
nets. Run p9 signed off ``axi_rst_n`` to ``axi_bvalid`` at -1.0 ps through
an input buffer of fanout 5, an inverter, a NOR2 and the output buffer
(``gaillac_rtr:slack:output_setup/func/SS``). The SS session of step 1
therefore sizes those cells (``axi_size_io_paths`` in
``flow/scripts/axi_common.tcl``). Each round takes the worst such path below
the 10 ps setup margin, tries every equivalent cell of higher drive or lower
Vt (RVT or LVT, never SLVT, and only cells that the flow uses) on each of its
cells, and keeps the change that gains least among those that reach the
margin, or else the one that gains most, since the same cells carry these
paths' hold at FF. It stops at the margin or when no change gains 0.1 ps. The FF steps
that follow see the sized cells. On run p9's tree database one round took the
input buffer from BUFx2 to BUFx6f (-2.8 ps to +18.8 ps), and on run p9's
routed ECO database one round took the inverter from INVx1 RVT to INVx2 LVT
(-1.0 ps to +11.6 ps, SPEF parasitics).

Tree on run p7's placed database
""""""""""""""""""""""""""""""""

The tree stage was run (``make cts``, 4 threads) on the placed database of
run p7 after its chains had been stitched again by the present
``scan_stitch.tcl``, against run p7's own tree stage on the same placement.
Slack and common path are from one-corner sessions in mode ``func`` with
placement parasitics (``make stage-timing`` settings) on ``4_cts.odb``. The
derate cost is 5% of the launch and capture clock paths, and the credit is
the reconvergence pessimism given back, averaged over the 20 worst setup
paths at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - run p7
     - this tree
   * - insertion delay at SS, mean (spread)
     - 467.9 ps (49.1 ps)
     - 431.5 ps (39.1 ps)
   * - insertion delay at FF, mean (spread)
     - 282.4 ps (35.8 ps)
     - 266.7 ps (32.2 ps)
   * - delay cells at the register root
     - 3
     - 2
   * - clock buffers from the tree builder
     - 2,399 and 1,815 dummy loads
     - 922 and 38 dummy loads, and 29 from ``cts.tcl``
   * - least macro lead at FF
     - 82.7 ps
     - 83.3 ps
   * - 20 worst setup paths at SS: derate cost, credit
     - 47.2 ps, 24.9 ps
     - 42.8 ps, 23.2 ps
   * - setup at SS after the repair
     - -22.1 ps, 34 endpoints
     - -5.0 ps, 1 endpoint
   * - hold endpoints below margin, hold buffers
     - 4,019, 8,898
     - 2,099, 7,311
   * - hold buffers behind an input port
     - 6,178
     - 6,377
   * - hold buffers behind a flop (scan links)
     - 2,355
     - 94
   * - hold buffers behind a macro
     - 332
     - 813

The chain order took the hold buffers on scan links from 2,355 to 94, and
setup after the repair improved by 17 ps. On this ``4_cts.odb`` the scan
shift check passes (16 chains, 24,005 flops, no failure), the four-state
check passes on a netlist written from it (2,112 samples, none unknown), and
``check_macro_clock`` passes and still fails on ``macro_clock_late.tcl``. The insertion delay fell by only
36 ps, one delay cell and the spread's late end, because the path from root
to leaf still holds eight BUFx12. Most hold buffers now sit behind the link
and vault inputs (``rx*_flit`` and ``vault_in_flit``, about 770 each). Their
budgets have a ``-min`` of 0 at a reference register near the clock mean, and
the input register and that reference share only the trunk and the root, so
each input path pays the derate on both clock paths below the root, the
8 ps uncertainty and the 10 ps margin. The macros' read data took 481 more
buffers. The macros lead their registers by 157.1 ps at SS against 132.8 ps
on run p7, which shortens the read paths for hold at SS, but which corner
asked for those buffers was not checked.

The AXI clock gate took ten delay cells behind the trunk's first net, and its
registers sit 28.0 ps after the ``clk`` mean at SS (run p7: 8.7 ps) and
0.2 ps before it at FF. The ``axi`` step's hold repair at SS then started
from -74.0 ps (run p7: -33.7 ps); it ended at +10.0 ps, with ``axi_awready``
and ``axi_wready`` 12.2 and 11.0 ps short of setup at SS (run p7: 11.5 and
10.3). A tap on an H-tree net within 100 um of the gate would need fewer
delay cells.

Repair corners
~~~~~~~~~~~~~~

``CORNERS`` is ``slow fast``. The slow corner reads the platform's WC
Liberty (SS, 0.63 V, 100 C) and the fast corner its BC Liberty (FF, 0.77 V,
25 C). The macro has a typical view only, so the same view stands in both.
Setup and hold are repaired with 10 ps of margin after the tree. The stock
repair after global routing runs with global-route parasitics
(``flow/scripts/global_route.tcl``). Run p4 skipped it, and its routed layout
then missed setup by 84.7 ps at SS where one inverter drove a long routed
net, broke the slew limit on 26 pins and lost hold on the link credit inputs
by a few ps. The repair fixes slew and capacitance with 10% of margin, hold
with 10 ps, and setup to zero margin over the worst 10% of the failing
endpoints, two passes each and without the last phase, which goes over
every failing endpoint again (on run p6 it spent 190 iterations at about
10 s each without moving the worst slack). The AXI clock is left out as
after the tree. The POST hook
(``flow/scripts/global_route_post.tcl``) takes the two exceptions out before
the stage writes its SDC.

Routing
~~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7
(``flow/scripts/global_route.tcl``). M8 and M9 carry only the power grid.
The global router keeps back 45% of M2, 35% of M3 and 20% of M4 to M7 for
detailed routing. With the platform's 25% on every layer, the congestion
estimate of placed run p2 used M2 to 43%, M3 33%, M4 31%, M5 10%, M6 21% and
M7 1%, so the lower layers, which also carry the cell pins, are relieved and
the wires move up to the nearly empty M5 to M7.
Antennas are repaired after global routing and after detailed routing.
ASAP7 has no antenna rules, so both repairs find nothing on this kit. Every
empty site is filled with the platform's filler and decap cells.

The final report gives M8 and M9 the extraction rules' resistance, 8.4e-3
and 8.9e-3 in the units of the platform's ``setRC.tcl``
(``flow/scripts/final_layers.tcl``), because the platform leaves them at
zero and the drop analysis stops on the straps there (PSM-0021). It then reads the extracted SPEF into each corner and
reports the clock tree and the slack by corner
(``flow/scripts/final_timing.tcl``). The GDS is streamed with the
platform's layer map, and ``GDS_ALLOW_EMPTY`` lets the macro, which has no
layout, stay empty.

Reports
~~~~~~~

Each stage log prints lines starting ``clock_branches:`` and
``clock_report:``. They give the insertion delay and spread of ``clk`` at
each corner, the AXI registers against the ``clk`` mean, every macro's lead
at each corner, and the worst setup and hold slack at each corner.

Known limits
~~~~~~~~~~~~

- In the flow's session with both corners, the AXI registers appear about
  85 ps late at FF and 75 ps early at SS. The two-corner repairs therefore
  leave the AXI clock out, and ``flow/scripts/axi_hold.tcl`` repairs its
  hold one corner at a time. Setup on AXI paths is repaired only by the
  sizing of the paths from AXI inputs to AXI outputs: the AXI budgets leave
  about 0.12 ns at SS for those paths, and on run p4 two of them were 11 ps
  short of setup at SS with one corner loaded. ``make stage-timing STAGE=<stage>`` times a saved stage one
  corner at a time (``flow/scripts/stage_timing.tcl``) and gives the true
  figures.
- On the routed run p4, sign-off found SRAM read data 33.7 ps short of hold
  at SS: the macros' clock leads their registers by about 250 ps there with
  derates, while the macro's typical-only clock-to-output stays at 196 ps.
  That run's hold repair after the tree ran out on false AXI misses and the
  repair after global routing was skipped. Both now run, at both corners,
  and on run p6 no SRAM read path misses hold. What misses hold there are
  link credit inputs into their port registers (-18.9 ps at SS, -9.2 ps at
  FF), which met it on the global-route estimate and lost it once routed.
- The repair after global routing holds slew with 10% of margin on its own
  estimate. On run p6 two nets of the vault port's queue read select, each
  driven by one BUFx10 to about 100 pins, came out of detailed routing at up
  to 354 ps at FF against the 320 ps limit.
- The repair after global routing covers only the worst 10% of the failing
  setup endpoints. On run p6 setup at SS ends at -76.0 ps in the allocation
  loop, where one bit of a descriptor queue's read pointer drives the 173
  loads of its 32-way select through two BUFx24. Run p7's RTL registers the
  body entries so that the select runs a cycle ahead; its repair after global
  routing ended at -24.4 ps, and its routed, extracted layout at -52.3 ps
  (the ECO stage's figure before its repair).
- The macro tree's delay buffers are found by the tree builder's name,
  ``delaybuf_*``, on the path from a macro to the root.

Routed ECO
~~~~~~~~~~

``make eco`` repairs the last slew and hold violations on the routed
database in two rounds, each in a work folder of its own, then moves clock
pins over the clock slew target to nearer leaf nets, and then swaps the
threshold voltage of cells on what setup misses remain, in a last stage
without routing. The first round, in ``build/flow/eco1``, starts from the
base flow's final database and extraction. The second, in
``build/flow/eco2``, starts from the first round's final database and
extraction. The clock stage, in ``build/flow/eco_clock``, starts from the
second round's, and the swap, in ``build/flow/eco``, from the clock
stage's; the swap's results are the ones signed off and handed off
(``signoff/gaillac_rtr.toml``, ``make own-checks``, ``make views``). The
drop's stages run in ``build/flow/drop_eco1``, ``build/flow/drop_eco2``,
``build/flow/drop_eco_clock`` and ``build/flow/drop_eco``. ``make signoff``
builds them after the base flow's final stage. Once a stage has ended,
``make eco-prune`` removes the intermediate databases of the stage before
it and keeps its ``6_final`` results, which the stamps and the next stage
read. A routed stage leaves up to seven copies of its 1.9 GB database, and
three such stages for each revision do not fit on the machine's disk beside
the other results.

Both rounds run the same scripts. They differ in the setup margin of the
sizing in ``eco.tcl`` (``ECO_SETUP_MARGIN``): 5 ps in the first round and
15 ps in the second. A sized cell's nets lose their wires and are timed with
the global route's estimate until they are routed again. On run p12 (one
round) that estimate read 13.8 ps better than the extraction after routing:
the session ended at +4.1 ps at SS, and sign-off read -9.7 ps. In the second
round every net that the first round changed has extracted parasitics, so
only the few nets that the second round changes are estimated, and its
15 ps margin is set to cover the error seen on run p12.

Each round has a stage stamp of its own (``stamps/eco.sha256`` in its
folder) over its source's ``6_final.odb``, ``6_final.sdc`` and
``6_final.spef``, its setup margin, every script that the stage runs or sources
(``eco_route.sh``, ``eco.tcl``, ``eco_axi.tcl``, ``eco_common.tcl``,
``axi_common.tcl``, ``eco_spef.py``, ``eco_unroute.tcl``), the final report's hook scripts and the
flow's common inputs.

A round whose detailed route stopped (out of memory, or at a session's end)
can start again at that route: ``ECO_FROM_ROUTE=1 make eco-stage`` with the
round's ``FLOW_WORK``, ``ECO_SOURCE`` and ``ECO_SETUP_MARGIN`` takes the
kept ``5_1_grt.odb`` of its work folder and fails if it is missing, as it
is once the next stage has ended and pruned it. It is
meant only for the same scripts and source; the repair sessions are
deterministic at the pinned thread count, so they would write the same
database again.

The stage runs five repair sessions, each on the database that the one
before it wrote, and uses the flow's cell list (``DONT_USE_CELLS``) in each:

.. list-table::
   :header-rows: 1

   * - session
     - corners and mode
     - repairs
   * - ``eco.tcl``
     - SS and FF together, flow mode, AXI clock left out
     - slew and capacitance with 10% of margin, setup by sizing alone with
       5 ps (first round) or 15 ps (second round) of margin, hold with 10 ps
   * - ``eco_axi.tcl``
     - SS, flow mode
     - hold with 10 ps, AXI paths included, then setup of the paths from AXI
       inputs to AXI outputs by sizing
   * - ``eco_axi.tcl``
     - FF, flow mode
     - hold with 10 ps, AXI paths included, then a buffer on each AXI output
       short of hold whose setup at SS leaves room, as in the ``axi`` stage
   * - ``eco_axi.tcl``
     - FF, shift mode
     - hold with 10 ps, AXI paths included
   * - ``eco_axi.tcl``
     - SS, flow mode
     - as the first SS session

The AXI paths need sessions of their own for the reason given for the
``axi`` stage: with both corners loaded, the divided clock's latency mixes
them. The first SS session sizes the paths from AXI inputs to AXI outputs as
the ``axi`` stage does, with the routed parasitics, ahead of the FF sessions'
hold repair. A second SS session comes last, so that its setup and slew
figures include the buffers that the FF sessions add. The sizing follows
the hold repair in each SS session, because a hold repair after any change
to a cell on a net with SPEF parasitics stopped with EST-0104. As in ``axi_repair.tcl``, the nets on
paths from AXI inputs to AXI outputs are held while the repair runs.

The setup repair in ``eco.tcl`` only swaps cells for larger or faster ones
(no buffers, no cloning, no removal), so each change keeps its place and
only its nets are routed again. With the extracted parasitics the session's
setup figure matched sign-off's within 0.2 ps on run p9 (-43.0 ps against
-42.8 ps), where the global-route estimate of the routing stage had read
-21.3 ps.

A repair on SPEF alone times every net that it splits or creates without a
wire, since those nets have no parasitics in the file and the session has no
estimate to give them. With the flow's cells that took hold at SS from
-15.4 ps to -39.7 ps on run p7. Each session therefore starts the incremental
global route, estimates every net from it (``estimate_parasitics
-global_routing``) and then reads the SPEF, which replaces the estimate on
every routed net. The sessions after the first read the base flow's SPEF
without the nets that the ECO has unrouted so far (``eco_spef.py``), because
those nets' extracted parasitics no longer match their pins. A placement
estimate made before the SPEF is read stops the later global-route estimate
with EST-0104 (inconsistent parasitics state).

Each session legalizes with every cell that it left as it was locked, so
that only new and resized cells move. The nets that the repair splits or
creates lose their wires while the repair runs; the session then takes the
wires off the nets of every resized or moved instance too, routes the
changed nets globally, and prints how many nets have no wires after each
step. Once the last session has written its database, ``eco_route.sh`` saves
it as ``5_1_grt.odb`` and runs the stock detailed route, fill, final report
(with extraction into ``6_final.spef``) and GDS steps, printing each step's
result. It fails on a session that wrote no database, a final report without
SPEF, or a missing GDS.

The detailed router can stop in its first pass with DRT-1231 (a pin without
an access point) on a routed net that the repair did not touch. On run p6's
ECO it stopped so on the scan enable pin of one of the allocator's queue
flops, about 15 minutes into that pass. ``flow/scripts/eco_route.sh`` then
takes the wires off the nets of the pins that the log names
(``flow/scripts/eco_unroute.tcl``) and routes again, at most four times. It
fails when the log names no pin, or only nets that have no wires left. Each
attempt's log is kept as ``logs/5_2_route_attempt_N.log``.

The incremental global route can also miss a pin that the detailed route
reached. The estimate then warns with EST-0026 (missing route to a pin), and
``repair_design`` stops with RSZ-0074 on that net, as run d4's second round
did on net ``_000300_``, a queue's ``valid`` flag in the allocator. Each
session therefore reads the estimate's warnings (``eco_estimate`` in
``flow/scripts/eco_common.tcl``), marks those nets do-not-touch for the
repair, so that they keep their wires and extracted parasitics, and clears
the mark before it saves. It prints the nets that it kept out. No session
before run d4 logged EST-0026.

The warnings do not name every such net. Run p15's second round kept nine
nets out and still stopped with RSZ-0074 on ``_115728_``, beside them, and
its setup repair then stopped with ODB-0372 when a pin swap tried to move a
pin of a kept net on cell ``_166824_``. Each repair therefore runs inside
``eco_repair``, which, when the repair stops with RSZ-0074, keeps that net
out as well, and, when it stops with ODB-0372, marks that cell do-not-touch,
then runs the repair again, at most twenty times. Any other error stops the
session as before. On run p15's second round the repair session then ended
at +3.1 ps at SS by its own estimate, with 159 cells resized (a trial at 4
threads).

The figures that the sessions print rest on the global-route estimate for
the changed nets; the final report of the ECO's folder and sign-off give the
routed figures. The detailed router keeps the untouched wires as they are,
but still visits the whole block in its first pass. On run p7 the detailed
route took 34 minutes at 40.4 GB; the four repair sessions took 16 minutes
at 4 threads.

Memory of the detailed route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every detailed route, the base flow's and each ECO stage's, runs with
jemalloc (Debian's ``libjemalloc2``) preloaded in place of glibc's malloc:
``DRT_MALLOC`` names the library and ``DRT_MALLOC_CONF`` its settings
(``background_thread:true``), both in ``flow/route.mk``, and both are part of
the route's and the ECO stages' stamps. ``make check-route-malloc``, which
``route`` and ``eco`` run first, installs the package when the library is
missing and fails when it is still missing; it was seen to fail with
``DRT_MALLOC`` set to a file that does not exist. ``eco_route.sh`` fails the
same way.

With glibc's malloc the router's resident memory stayed near its highest
point between iterations, when no worker runs: the ECO's route peaked at
46.7 GiB on run p14's second round (``Peak memory: 48978020KB``), and stood at
16.4 GB before its first iteration and 42.6 GB after it. The router's memory
rises within each batch of workers and falls when the batch ends; jemalloc
gives the freed memory back, glibc kept it. On runs p16 (the base,
``runs/p16_route_memory.rst``) and d6 (the drop, ``runs/d6_drop_route_memory.rst``),
at 12 threads:

.. list-table::
   :header-rows: 1

   * - route
     - allocator
     - before iteration 0
     - after iteration 0
     - peak
   * - base flow, iteration 0 only (trial)
     - glibc
     - 4.7 GB
     - 33.2 GB
     - 34.9 GB
   * - base flow, iteration 0 only (trial)
     - jemalloc
     - 3.1 GB
     - 4.9 GB
     - 33.5 GB
   * - base flow, whole route (run p16)
     - jemalloc
     - 3.2 GB
     - 4.5 GB
     - 33.7 GiB (``Peak memory: 35310876KB``); run p15 with glibc: 39.3 GB
   * - base ECO, first round (run p16)
     - jemalloc
     - 4.2 GB
     - 8.2 GB
     - 34.2 GiB (``Peak memory: 35845104KB``); run p15 with glibc: 39.4 GB
   * - base ECO, second round (run p16)
     - jemalloc
     - 10.9 GB
     - 14.4 GB
     - 40.6 GiB (``Peak memory: 42587708KB``); run p15 with glibc: 45.6 GB
   * - drop flow, whole route (run d6)
     - jemalloc
     - 3.2 GB
     - 4.7 GB
     - 34.1 GiB (``Peak memory: 35797924KB``); run d5 with glibc: 39.7 GB
   * - drop ECO, first round, second attempt (run d6)
     - jemalloc
     - 4.2 GB
     - 7.8 GB
     - 34.7 GiB (``Peak memory: 36377724KB``); run d5 with glibc: 40.3 GB
   * - drop ECO, second round (run d6)
     - jemalloc
     - 11.1 GB
     - 14.9 GB
     - 41.4 GiB (``Peak memory: 43389744KB``); run d5 with glibc: 42.7 GB
   * - drop ECO, clock stage (run d6)
     - jemalloc
     - 11.2 GB
     - 14.3 GB
     - 41.4 GiB (``Peak memory: 43423240KB``); run d5 with glibc: 47.3 GB

Both iteration-0 trials ended with the same 44,719 violations and
1,215,417 um of wire, so the allocator did not change that iteration's
result. The whole route with jemalloc wrote after iteration 0 the same
1,215,417 um that run p15's record gives for its glibc route, and ended with
0 violations and 1,212,364 um; the drop's wrote the 1,240,898 um of run d5's
record. Each ECO round of both revisions then repeated its repair exactly
as on runs p15 and d5, and after their routes both first rounds read the
slack of those runs (-12.3 ps at SS on the base, -68.0 ps on the drop).

What the route holds at its peak is the workers of one batch, which the
allocator does not change. The second rounds and the clock stage hold 10 to
11 GB more before their first iteration than the first rounds, because they
read about 16 times as many route guides: 46,274,003 on the drop's second
round and 44,869,767 on the base's, against 2,867,835 on the drop's first
round (``DRT-0157``). The second round's repaired database is 1.86 GB,
against 336 MB for the first round's final database that it starts from.
Where the repair makes these guides was not looked into.

``make check-memory``, which ``route``, ``eco`` and ``signoff`` run first,
fails when memory and swap together are under ``MEMORY_NEEDED_GIB`` (43):
the highest peak above, 41.4 GiB, and 1 GiB for the system (the machine's
memory in use peaked at 43,101 MB beside the drop's second round's route,
with nothing else running), rounded up. One revision's stages run one at a
time, so nothing else runs beside its routes. ``make check-memory-both``
exits with 1 under ``MEMORY_BOTH_GIB`` (49), what both revisions built side
by side need: the same 41.4 and 1 GiB, and 6.3 GiB for a stage of the other
revision beside the route (the final report; an ECO repair session took
5.5 GiB), rounded up. On a machine of 47 GiB without swap
(``tests/cases/meminfo_no_swap.txt``) ``make check-memory`` passes and
``make check-memory-both`` does not, so ``make signoff`` builds and signs off
the base and then the drop; this machine, with a 16 GiB swap file, passes
both. ``make check-memory`` was seen to fail on ``tests/cases/meminfo_32g.txt``
(35 GiB of memory and swap) and on a missing file. The whole ``make
signoff``, one revision after the other, has not been run on a machine
without swap.

Clock leaf nets
^^^^^^^^^^^^^^^

Sign-off judges the clock slew at TT on the register and macro clock pins,
at most 60 ps. Run d5's tree, built at placement, had two leaf nets whose
sinks stand in two groups far apart: ``clknet_leaf_47_clock_root`` (18 sinks
beside its buffer and 12 about 21 um east, at 76.6 to 80.2 ps) and
``clknet_leaf_808_clock_root`` (4 sinks about 27 um east, at 67.5 ps).
The far sinks' slew is set by the wire to them; the buffer's own output
slew is about 22 ps. The repair rounds leave clock nets alone.

``eco-clock-stage`` (``flow/scripts/eco_clock.sh`` and ``eco_clock.tcl``)
runs after the second round, in ``build/flow/eco_clock``
(``drop_eco_clock``). It reads the second round's final database and SPEF
at TT in mode func. Each register or macro clock pin over
``ECO_CLOCK_SLEW`` (50 ps) moves to the leaf net of the nearest other leaf
buffer that is nearer to it than its own, whose output arrival is within
``ECO_CLOCK_TOLERANCE`` (20 ps) of the pin's own clock arrival, and whose
load stays under half as much again as the largest leaf's (45; the tree
builder fills its clusters to 30, so every leaf near a far group is full).
No cell is added, resized or moved. The changed nets lose their wires and
are routed globally; the session times the slews again with the global
route's estimate of those nets and the extraction of all others, and fails
if a pin is still over the target or if a pin over it has no such leaf. The
stage then routes, fills, extracts, reports and streams from the detailed
route on, as an ECO round does (``ECO_FROM_ROUTE=1`` of ``eco_route.sh``),
and times the extracted result at TT again, failing on any clock pin over
the target. The moves are listed in ``results/eco_clock_moves.txt``. With no
pin over the target, the second round's results are copied unchanged.

The check session failed, as it should, on run d5's second-round database
(``FAIL, 18 clock pins over the target of 50 ps at TT``) and passed on run
p15's swapped database (worst 48.5 ps). On run d5's database the repair
session moved 18 pins, from the two nets above and two of
``clknet_leaf_808_clock_root``'s sinks 16 and 23 um south, to five leaf nets
4 to 19 um away, changing 7 nets; the estimate then gave a worst clock slew
of 47.2 ps at TT, and the moved pins' clock arrivals changed by -9.4 to
+0.3 ps at TT (trial session outside make, 4 threads). In ``make eco
REVISION=drop`` the stage made the same moves, its detailed route ended
with 0 violations, and the extracted result read 47.2 ps; the stage took
38 minutes, 26 of them in the detailed route.

Threshold-voltage swap
^^^^^^^^^^^^^^^^^^^^^^

Run p15's second round ended at +3.1 ps at SS by its estimate and read
-5.0 ps on its own extraction (3 endpoints, from
``u_vault_port.desc_out_dl`` to the allocator's queue ready registers), and
run d5's ended at +15.2 ps and read -8.3 ps (1 endpoint). Sign-off read the
same -5.0 and -8.3 ps: its extraction and the final report's gave the same
SPEF. A third repair round would route again; a cell's SLVT twin of the
same size has the same footprint and pins, so a swap leaves every wire and
the extraction as they are.

``eco-vt-stage`` (``flow/scripts/eco_vt.sh`` and ``eco_vt.tcl``) reads the
clock stage's final database and SPEF at SS in mode func. While the worst
setup slack is under ``ECO_VT_MARGIN`` (3 ps), every combinational cell on
the worst path that is not SLVT, is not do-not-touch and has an SLVT twin
that the flow may use (``DONT_USE_CELLS``) takes that twin
(``replace_cell``). When the worst path has no such cell left, the stage
stops there if its slack is at least 0, says that the margin was not
reached, and fails if the slack is negative. Flip-flops are not swapped. It
then times the result at SS and FF in mode func and at FF in mode shift,
each in a session of its own, and fails on any negative setup or hold
slack; then the final report extracts, reports and streams it as in the ECO
rounds. The swaps are listed in ``results/eco_vt_swaps.txt``. With nothing
to swap, the clock stage's results are copied unchanged. The stage's stamp
covers the clock stage's ``6_final`` database, SDC, SPEF and GDS, its
scripts and ``axi_common.tcl``, the final report's hooks and the margin.

The swap session failed, as it should, on run p15's second-round database
with every SLVT cell barred (``DONT_USE_CELLS`` plus ``*_SL``: ``FAIL, the
worst path ... has no cell left to swap``), and the check session failed on
the same database unswapped (``FAIL, func mode at slow: worst setup
-5.0 ps``). On that database the swap took 13 cells in 5 rounds to +0.5 ps,
where the worst path's only cells that are not SLVT are its two flip-flops,
so the 3 ps margin is not reached; on run d5's it took 7 cells in one round
to +3.8 ps. After the swap, hold at FF read +4.7 ps (func) and +10.0 ps
(shift) on the base (trial sessions at 4 and 2 threads, outside make).

Revision drop
~~~~~~~~~~~~~

The revision ``drop`` is built from a patched copy of the base sources, so
that the base's RTL, bench and scripts stay as they are and ``make`` still
rebuilds the base. ``make drop-copy`` copies ``rtl/``, ``tb/``, ``model/``
and ``design.json`` to ``build/drop/src``, applies every ``eco/*.patch`` in
name order with ``patch -p1`` and no fuzz, and writes
``build/drop/design.json``, whose RTL, bench and reference model paths point
into the copy. It stops with an error when ``eco/`` holds no patch or a
patch does not apply. Its stamp, ``build/drop/copy.sha256``, covers every
copied file, the patches in their order, the copy script and the patch
tool's version, and the copy is remade only when that changes, so the drop's
own stage stamps follow the content of the patched sources.

Add ``REVISION=drop`` to any target to run it on the copy:

.. code-block:: sh

   make bench REVISION=drop
   make place REVISION=drop
   make signoff REVISION=drop

The flow then works in ``build/flow/drop`` and its ECO stage in
``build/flow/drop_eco``, with the base's configuration, SDC, pin script and
outline, and hands the copy's RTL to synthesis. Sign-off reads
``signoff/gaillac_rtr_drop.toml``, which includes the same locked limits and
adds the forwarded share goal. Its ``[frozen]`` table holds the pins, the pin
order and the outline to the base ECO's final database,
``build/flow/eco/results/6_final.odb``, so that database must exist before
the drop's ``frozen`` check can run, and macros and cells may move. The own
checks read the drop's results, and the four-state RTL check reads the
copy's file list. Reports go to ``build/signoff/*_drop``.

The RTL, bench and model patches are written and apply without fuzz. ``make
bench REVISION=drop`` builds and runs the drop's bench, and the drop has not
yet been through synthesis or the layout flow. The base's stage stamps do
not change with these targets.
