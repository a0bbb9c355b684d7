Gaillac-RTR integration notes
=============================

Gaillac-RTR is delivered as one flat hard block, ``gaillac_rtr``, with the
link receive ports on its west edge, the link transmit ports on its east
edge, the vault port on its north edge, and the AXI4-Lite, clock, reset and
scan ports on its south edge. The die's link layers flank it west and east.
These notes give what the chip must provide around the block. The ports
themselves are defined in "Gaillac-RTR interface", and every pin's place is
listed in "Gaillac-RTR pin order".

The block comes in two revisions with the same ports, pins, outline and
latency bound. The base revision arbitrates round-robin. The revision
``drop`` adds weighted arbitration between forwarded and local traffic at
the transmit ports, set by four ``WEIGHT`` registers. Everything below
holds for both revisions unless it names one. Section `Choosing a
revision`_ compares them.

Clocks
------

Drive ``clk`` at 1.0 GHz from the south edge. The block builds its own
500 MHz AXI4-Lite clock by gating ``clk`` with ``clk_div_en`` in its one
clock gate, so you provide no second clock, and the AXI port's phase
reaches the block as ``clk_div_en``. ``clk_div_en`` must come from the
clock generator as a register output in the ``clk`` domain and follow these
rules in functional mode:

- It is high in the core cycle that ends with a rising edge of the chip's
  500 MHz clock and low in the cycle before, so it alternates 1, 0, 1, 0.
- It is never high in two consecutive core cycles, because that would give
  the AXI logic a 1 ns cycle against timing closed for 2 ns.
- The AXI4-Lite master outside is clocked by the 500 MHz clock in that phase.

A cycle in which it stays low only stretches an AXI cycle and is safe.

The rising edge of ``clk`` that ends a cycle with ``clk_div_en`` high is an
AXI edge. The block's AXI registers load at AXI edges, and its AXI clock is
high for the first half of the core cycle after each of them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Core cycle
     - n
     - n+1
     - n+2
     - n+3
   * - ``clk_div_en``
     - 1
     - 0
     - 1
     - 0
   * - AXI edge at the end of the cycle
     - yes
     - no
     - yes
     - no
   * - Rising edge of the master's 500 MHz clock at the end of the cycle
     - yes
     - no
     - yes
     - no

The AXI port budget of 900 ps on each side counts from the AXI edge as it
arrives at the block's AXI registers, so the master's clock must rise with
that edge, within your own clock skew budget. Every AXI output changes only
after an AXI edge, except that ``axi_rst_n`` forces ``axi_bvalid`` and
``axi_rvalid`` low within the cycle. In the revision
drop the ``WEIGHT`` registers are AXI registers like the others, and their
copy into the core domain is a synchronous path inside the block, so the
drop asks nothing more of the clocks.

Keep ``scan_en`` low in functional mode, because it forces the clock gate
on. In scan shift, ``clk`` runs at 100 MHz and ``scan_en`` holds the gate
open, so the AXI flops shift with every other flop.

Resets
------

Both resets are synchronous and active low, and ``clk`` and ``clk_div_en``
must keep running while either is asserted. Hold ``rst_n`` low for at least
8 core cycles. Drive ``rst_n`` from a register beside the block's south
edge, because it holds ``vault_in_ready`` low within the cycle and has only
150 ps outside the block.

A chip reset that clears the block and configures it before traffic works
in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - You do
     - The block does
   * - 1
     - Drive ``rst_n`` and ``axi_rst_n`` low together, for at least 8 core
       cycles and across at least one AXI edge.
     - Clears every queue, credit counter and event counter, and clears the
       configuration registers at an AXI edge at which both resets are low.
   * - 2
     - Release ``axi_rst_n``. Write ``CUBE_ID``, ``ROUTE``, ``DATELINE`` and
       ``TX_IDLE``, and in the revision drop ``WEIGHT`` k.
     - Accepts configuration accesses while the core is in reset. A counter
       read is accepted and its response held until the core is out of
       reset.
   * - 3
     - Release ``rst_n``, with ``rx<k>_far_ready`` driven as given below.
     - Accepts a head from cycle r, the first cycle with ``rst_n`` high,
       returns 32 credits per VC on each receive link once its far end is
       ready, and sends nothing until the far end returns credit. In the
       revision drop each transmit port starts its first round at the
       weights written at AXI edges that end cycle r-2 or earlier.

You may also configure the block after step 3 instead, as long as no
traffic has entered the ring, because routes and dateline bits may change
only while the ring is drained or the core is in reset.

``axi_rst_n`` alone resets only the AXI4-Lite interface and leaves traffic
running. It keeps the configuration, and in the revision drop the weights
and the round in progress at each transmit port. The configuration
registers clear only when both resets are low at the same AXI edge, so
assert both for a full chip reset.

Linked routers
~~~~~~~~~~~~~~

The core reset is also a reset of the four links. Every flit inside the
block is lost, and the block restarts its credit state on both sides of each
link. The neighbours' transmit counters toward the block must restart at 0
with it. A Gaillac neighbour does that only with its own core reset, so you
must reset the two routers of a link together, with their ``rst_n`` low in
at least one common cycle. They may leave reset in any order and at any
distance in time, because each receive port holds its credits until its
far-end ready input says that the far end counts them. Both revisions
follow the same link and reset rules, so a base router and a drop router
may share a link.

Far-end ready
~~~~~~~~~~~~~

Drive ``rx<k>_far_ready`` from the link layer of receive link k. High means
that the far end's transmitter is out of reset and counts credits from
counters that have restarted at 0 since this router's own reset began. While
it is low the receive port returns no credit and recounts its debt from its
free entries, and when it rises the port returns one credit for each free
slot, as "Gaillac-RTR interface", section "Receive credits", states. Let f
be the first cycle in which the input is low, r\ :sub:`F` the first cycle in
which the far end is out of reset afterwards, and d\ :sub:`max` the longest
delay of the link layers between the two routers' pins over flits and
credits, in core cycles. You must keep these rules:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Reason
   * - f + d\ :sub:`max` + 2 <= r\ :sub:`F`, and the input stays low from
       f until r\ :sub:`F` or later
     - The port sends credit pulses up to the cycle after f, and they must
       reach the far end while it still ignores credits.
   * - The input rises only after every flit that the far end sent before
       its reset has reached the ``rx<k>`` pins or met this router's own
       reset
     - While the input is low, the slots of such flits are counted as used.
       A flit arriving after the rise would take a slot that was already
       returned as credit.

A link layer can meet both rules by passing the far end's ``rst_n`` to
``rx<k>_far_ready`` through its own delay of at most d\ :sub:`max`, when
the two routers' resets overlap and each lasts at least
2 d\ :sub:`max` + 2 cycles. With the link layers' 7-cycle share this is 16
cycles.

The input also covers a far end that is reset alone, for the credits that
this router returns to it. The far end gets one credit for each free slot of
each VC when the input rises again, as long as its reset fell between
packets. A packet cut short by the far end's reset leaves the receive port
out of frame until this router's own core reset.

Configuration
-------------

Write ``CUBE_ID``, ``ROUTE`` and ``DATELINE`` only while the ring is drained
or while ``rst_n`` holds the core in reset, when configuration writes are
still accepted. Every ring must have its ``DATELINE`` bit set on exactly one
link, and every route must reach its destination in fewer hops than the ring
has cubes. The deadlock argument ("Gaillac-RTR deadlock argument") assumes
this, and a change under traffic can deadlock the ring.

``TX_IDLE`` may change at any time. Set it to the far end's clock
compensation need, in core cycles between idle cycles, or leave it at 0 when
the link layers need no idle. An interval of N costs at most one cycle in
N + 1 of the port's bandwidth.

In the revision drop, ``WEIGHT`` k may also change at any time. A write that
changes it starts a new round on transmit port k, so it has taken effect
once its write response has been accepted. Its fields and their reset value
are given in section `Choosing a revision`_.

Link layers
-----------

The far end must return each credit on ``tx<k>_credit`` at most 20 core
cycles after its flit was on the ``tx<k>`` pins. The router's own parts of
that loop take 14 cycles, so the two link layers together may take 14
cycles round trip, 7 each way. A longer delay is still correct, but a port
then no longer sends back-to-back 5-flit packets on one VC at full rate.

Each link layer must deliver every flit and every credit, and keep the flits
of a packet in consecutive cycles.

Vault
-----

The vault must take every flit on ``vault_out`` within a bounded time,
whatever its class and whatever ``vault_in_ready`` shows. On ``vault_in`` it
may interleave the two classes.

``vault_in_ready[c]`` comes from a register, gated by ``rst_n`` within the
cycle, and promises one free entry in the injection queue of class c,
counting every flit already taken.
Once high it stays high until a flit of class c transfers or ``rst_n``
falls. Sample it in a register at the vault and decide each offer for the
next cycle from that sample, as "Gaillac-RTR interface", section "Vault
handshake", gives. An offer made on a high sample is refused only when the
vault itself filled the last entry of that class in the cycle before, and a
refused offer is ignored, so the vault may then offer the other class. No
path may run from ``vault_in_ready`` to ``vault_in_valid``,
``vault_in_class`` or ``vault_in_flit`` within a cycle, because the two
550 ps port budgets leave it only about 130 ps and no constraint on either
side covers it. On run p7's ECO database at SS, ``make vault-loop`` found
``vault_in_ready`` at the pin 269.4 ps after the mean clock arrival and
``vault_in_valid`` needed at the pin by 587.4 ps. Those 318.0 ps belong to
the block's own layout, and your timing closes against the port budgets,
so keep the registered copy.

In a core reset ``vault_in_ready`` is 2'b00 in every cycle in which
``rst_n`` is low, the first included, so the vault keeps any flit that it
offers then. It is 2'b11 again from cycle r+1, where r is the first cycle
with ``rst_n`` high, so a flit offered in cycle r is not taken.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Ports
     - Outside the block
     - Clock
   * - ``rx<k>_*``, ``tx<k>_*``
     - 400 ps
     - ``clk``, 1,000 ps
   * - ``vault_in_*``, ``vault_out_*``
     - 550 ps
     - ``clk``, 1,000 ps
   * - ``axi_*``
     - 900 ps
     - AXI clock, 2,000 ps
   * - ``rst_n``
     - 150 ps
     - ``clk``, 1,000 ps
   * - ``clk_div_en``
     - 400 ps
     - ``clk``, 1,000 ps

Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. Two
inputs reach outputs within the cycle. ``axi_rst_n`` forces ``axi_bvalid``
and ``axi_rvalid`` low, and that path has about 170 ps inside the block.
``rst_n`` forces ``vault_in_ready`` low, and that path has about 270 ps
inside the block, between the 150 ps of ``rst_n`` and the 550 ps of the
vault port. Every other output, the AXI readies included, comes from a
register.

Power
-----

The block's static IR drop is held to 3% per rail (21 mV at 0.7 V), measured
from feed points on its M9 straps that stand for the parent grid's
connections. The drop in the parent grid above those points adds to it, so
the chip must budget its own share separately. The analysis counts 3 mW in
each of the 20 macros, an estimate because the macro abstract has no power.
The block's supply straps are on M8 and M9, and its signals use M1 to M7.

Test
----

Scan has 16 chains of ``SDFHx1`` flops, from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz with ``scan_en`` high. The cell has only a
QN output, so each chain inverts. In the RTL ``scan_out`` is tied low, and
the chains exist only in the netlist after insertion. Each ``scan_out[i]`` is
the AND of its chain's last flop and ``scan_en``, so with ``scan_en`` low it is
0, as in the RTL.

Pins
----

The pin script (``flow/scripts/pins.tcl``) places every signal pin from the
die's size alone, at the floorplan, and no later stage moves a pin.
Neighbouring pins along an edge are 0.144 um apart and alternate between two
layers.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 12 14

   * - Edge
     - Ports
     - Layers
     - Pins
     - Order from
   * - West
     - Link receive 0 to 3, with credits and far-end ready, link 0 to the
       north
     - M4, M6
     - 1,064
     - north
   * - North
     - Vault in, then vault out, from 42% to 98% of the die's width
     - M5, M7
     - 587
     - west
   * - East
     - Link transmit 0 to 3, with credits, link 0 to the north
     - M4, M6
     - 1,060
     - north
   * - South
     - AXI4-Lite, clocks and resets in the middle, each scan chain's input
       and output under its sixteenth of the width
     - M5, M7
     - 143
     - west

"Gaillac-RTR pin order" lists all 2,854 signal pins with their direction,
edge, layer, centre in um and order along the edge, counted from 1 at the
north end of the west and east edges and at the west end of the north and
south edges. ``VDD`` and ``VSS`` are the M9 straps of the power grid, which
the LEF view carries, and are not listed. The document is generated by
``flow/scripts/pin_table.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Result
   * - ``make pin-table``
     - Writes the table as ``build/views/gaillac_rtr.pins.csv`` and the
       document, from the final database or from ``PIN_TABLE_DESIGN``
   * - ``make views``
     - Writes the same CSV with the other views
   * - ``make pin-table-check``
     - Writes the table of a database again and fails when any row differs
       from the document
   * - ``make pin-table-bad``
     - Runs the check on a database with ``tx2_valid`` moved 2.88 um, which
       must fail it

The revision drop keeps the base's pins. Its sign-off configuration holds
its pins, their order and the outline to the base's final database, so one
document serves both revisions. ``make pin-table REVISION=drop`` writes the
drop's CSV into ``build/views/drop`` and leaves the document alone, and
``make pin-table-check REVISION=drop`` holds the drop's final database to
it.

The document in the repository was written from the routed ECO's final
database of run p12. In that run, ``make pin-table-check`` found the final
database giving the table that the floorplan database had given, row for
row.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views`` from the final
database of the flow, which is the routed ECO's
(``build/flow/eco/results/6_final.odb`` and ``6_final.gds``), the flow's
variable file (``build/flow/base/objects/vars.sh``) and the block's
constraints (``flow/sdc/gaillac_rtr.sdc``). ``make views REVISION=drop``
writes the same set for the revision drop into ``build/views/drop``, from
the drop's routed ECO (``build/flow/drop_eco/results``) and the drop's
variable file (``build/flow/drop/objects/vars.sh``). ``VIEWS_RESULTS``,
``VIEWS_VARS`` and ``VIEWS_DIR`` take other folders.

Each view comes from a script ``flow/scripts/views_*.tcl`` or
``pin_table.tcl`` in an OpenROAD session of its own, on 4 threads for the
``views_*`` scripts, with its log in the views folder's ``logs``. The target fails when the database or
the GDS is missing, when a script stops, or when a view is missing or empty
afterwards, and ``make views-bad`` shows it failing on a missing database.
On run p9's routed ECO database the whole set took 11 minutes, of which
the three Liberty sessions took 6. ``make views REVISION=drop`` wrote the
drop's 11 views from run d4's second-round ECO database in 13 minutes of
sessions (views PASS).

.. list-table::
   :header-rows: 1
   :widths: 12 34 20 34

   * - View
     - Files
     - Corners and modes
     - Written by
   * - GDS
     - ``gaillac_rtr.gds``
     -
     - A copy of the flow's ``6_final.gds``
   * - LEF
     - ``gaillac_rtr.lef``
     -
     - ``write_abstract_lef``
   * - Liberty
     - ``gaillac_rtr_ss.lib``, ``gaillac_rtr_tt.lib``, ``gaillac_rtr_ff.lib``
     - SS, TT and FF, mode ``func``
     - ``write_timing_model``
   * - Netlist
     - ``gaillac_rtr.v``, ``gaillac_rtr.pg.v``
     -
     - ``write_verilog``
   * - SPEF
     - ``gaillac_rtr.spef``
     - The platform's one RC corner
     - ``extract_parasitics``
   * - SDC
     - ``gaillac_rtr.func.sdc``, ``gaillac_rtr.shift.sdc``
     - ``func`` and ``shift``
     - ``write_sdc``
   * - Pin table
     - ``gaillac_rtr.pins.csv``
     -
     - ``flow/scripts/pin_table.tcl``

Layout and netlists
~~~~~~~~~~~~~~~~~~~

The abstract is the size of the die, which its script checks. Signal pins
are on M4 to M7, where the pin placement puts them, and the script fails on
a signal pin outside M1 to M7. ``VDD`` and ``VSS`` are the power grid's M9
straps, as the script also checks. The obstructions cover the block's shapes
on M1 to M9, so the M8 straps and M9 between the supply pins are blocked as
well. They also cover the threshold-voltage implant layers, which
``write_abstract_lef`` carries over from the cells. The kit's SRAM macro has
no layout, so its 20 instances are empty cells in the GDS, as in the flow's
own GDS.

``gaillac_rtr.v`` is the netlist for simulation and timing. It has no supply
connections and leaves out the cells without a signal pin (taps, fill and
decaps), like the flow's ``6_final.v``. ``gaillac_rtr.pg.v`` has every cell
and its ``VDD`` and ``VSS`` connections, for LVS.

Parasitics
~~~~~~~~~~

The SPEF is extracted as the flow's final stage does, with the platform's
rules (``rcx_patterns.rules``). The platform has one set of rules, with one
process corner, so one SPEF serves SS, TT and FF. Wire variation between
corners is not modelled.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session that loads that corner's cell
libraries alone, with the macro's typical view, which is the only one the
kit has. With several corners in one session, every model would get the slow
corner's clock-to-output delay, and the fast one would hide hold misses in
your design. Keep that rule if you write models yourself: one corner to a
session. The session reads the SPEF and the block's SDC in mode ``func``
after the clock tree, with propagated clocks. The models differ from the
block's own constraints in two ways, both because of how
``write_timing_model`` works:

- The driving cell of the SDC (``BUFx4_ASAP7_75t_R``) is left out. The tool
  counts it into every arc, which moved the clocked arcs by 16 to 27 ps at SS
  on run p4's database, and your own timing counts your driver again.
- Every AXI4-Lite arc is written against the rising edge of ``clk``. The tool
  writes arcs only against clocks that enter at a port, and the AXI clock is
  generated inside the block, so for the models ``clk`` passes the AXI clock
  gate. The AXI registers take only every second edge of ``clk``. You must
  therefore give the paths between the AXI4-Lite master and these ports two
  core cycles for setup (``set_multicycle_path -setup 2`` with
  ``-hold 1``), as the block's SDC does with its 2,000 ps AXI clock.

The arcs are
nominal delays. The tool writes them without the SDC's 5% derate and
without clock uncertainty, so apply both in your own analysis, with
``-cell_check`` for the setup and hold arcs. The models also leave out:

- power, since the views carry no power data;
- mode ``shift``, which only its SDC describes;
- the input slew, since every input arc is a single value;
- the dependence of the AXI port on ``clk_div_en``, which you must keep to
  the phase given under `Clocks`_;
- any arc for the AXI address, write data and strobe bits that no register
  reads, for the response bits that are always 0, and for ``scan_en``, which
  is held low in ``func``;
- any timing inside the block, such as the allocation loop, which the
  block's own sign-off covers.

Paths through the macro rest on its typical view at every corner, so they
are estimates. Both revisions have the same ports and the same pins, so
their models have the same arcs, but the delays of each come from its own
database and must not be swapped.

The port budgets count from the mean clock arrival at the block's registers.
Your clock tree must therefore reach the ``clk`` pin early by the insertion
delay that the models give as the clock tree arcs of ``clk``, or the input
hold arcs are not met. The two paths from an input to outputs within a
cycle, from ``axi_rst_n`` to ``axi_bvalid`` and ``axi_rvalid`` and from
``rst_n`` to ``vault_in_ready``, are combinational arcs in the models.

``make views`` on run p15's second-round ECO database (the base, RTL of
``5fb5934``, outline 305.37 x 203.58 um) gave the models these figures, as
``scripts/views_figures.py build/views`` prints them from the three Liberty
models. Each is the larger of the rising and falling values, a delay at a
5 fF load, and the insertion delay is that of a rising ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, least to greatest
     - 222.7 to 461.1
     - 177.1 to 352.5
     - 149.9 to 290.9
   * - ``tx0_flit[0]`` clock-to-output
     - 563.7
     - 416.1
     - 330.8
   * - ``rx0_flit[0]`` setup
     - -219.9
     - -191.3
     - -170.1
   * - ``rx0_flit[0]`` hold
     - 268.8
     - 221.6
     - 195.3
   * - ``axi_rdata[0]`` clock-to-output
     - 585.0
     - 430.7
     - 342.0
   * - ``axi_rst_n`` to ``axi_bvalid``
     - 106.3
     - 73.5
     - 55.0
   * - ``rst_n`` to ``vault_in_ready``, the later bit
     - 227.8
     - 174.2
     - 146.0

Constraints
~~~~~~~~~~~

The SDC views are written by ``write_sdc`` after the block's SDC is read
with the SS libraries and the SPEF, ``::clock_tree_built`` set and
propagated clocks. The port delays refer to the register clock pin that is
nearest the mean clock arrival at SS (``-reference_pin``), so they hold for
this database only. The driving cell and the 5 fF load stay in.

Read with the kit's cell libraries as shipped, mode ``shift`` gives
``axi_clk`` no latency through the AXI clock gate, and the AXI paths then
show hold misses that are not real (-258.2 ps at SS on run p4's database,
against -33.7 ps in the sign-off run of run p4). The clock arc of the kit's
ICG cells carries the condition ``(ENA) + (!ENA * SE)``. Sign-off reads the
ICG cells without it, and you must do the same to time mode ``shift``.

Choosing a revision
-------------------

The revision drop is the base with weighted arbitration added at the four
transmit ports. Each transmit port then chooses between two groups,
forwarded packets from the four receive ports and local packets from the
vault, by a weight and a deficit per group, and round-robin among the
receive ports inside the forwarded share. The output to the vault keeps the
base's round-robin. The rule is in "Gaillac-RTR specification", section
"Weighted arbitration (revision drop)", and its outcome at the ports in
"Gaillac-RTR interface", section "Weighted arbitration (revision drop
only)".

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Base
     - Drop
   * - Arbitration at a transmit port
     - Round-robin over the four receive ports and the vault
     - Forwarded and local groups by ``WEIGHT`` k, round-robin among the
       receive ports within the forwarded group. A free port with an offer
       always grants.
   * - Registers
     - ``CUBE_ID``, ``ROUTE``, ``DATELINE``, ``TX_IDLE`` and 22 counters
     - The same, and ``WEIGHT`` k at 0x010 + 4k
   * - Forwarded share at 3:1 on a saturated transmit port
     - Not set
     - 86.34% on the worst port against 73.5 to 76.5%, a listed miss, and
       75.00% on a port to which the vault sends alone (bench of the drop
       at 08bd1c7)
   * - Longest wait of an offering source, in grants to others
     - 4
     - The vault W\ :sub:`F`, a receive port
       3 + W\ :sub:`L` (1 + ceil(4 / W\ :sub:`F`)): 3 and 6 at 3:1, 1 and
       8 at 1:1
   * - Pass-through latency without contention
     - 9 cycles, bound 10 (bench ``latency``, CI on ``c11f344``)
     - 9 cycles at 1:1 and at 3:1, held by the drop's ``latency+idle`` run
       (signoff run ``bench_drop`` at 7765670)
   * - Saturated transmit load
     - 100% (bench ``workload``, CI on ``c11f344``)
     - At least 99% at 1:1 and at 3:1, held by the drop's ``workload`` run
       (signoff run ``bench_drop`` at 7765670)
   * - Ports, pins, outline, clocks, resets, port budgets
     - As in these notes
     - The same

``WEIGHT`` k holds the weights of transmit port k less one: W\ :sub:`F` in
bits [3:0] and W\ :sub:`L` in bits [11:8], each 1 to 16. The reset value 0
gives 1:1, and 3:1, forwarded to local, is 0x0000_0002. A saturated port
then carries one vault packet and three forwarded packets in every round,
whatever their lengths, so the share of heads is exact while the share of
flits follows the lengths. When the vault sends to several transmit ports,
its one offer at a time gives each of them fewer local grants than the
weights ask for, so the forwarded share rises above 76.5% there. The shares
of each workload and the cause are in "Gaillac-RTR specification", section
"Vault traffic spread over several ports".

In the base revision 0x010 to 0x01C are unlisted, so a write there gets
SLVERR and a read returns 0 with SLVERR. Software that must run on either
revision can therefore tell them apart by reading ``WEIGHT`` 0, which the
drop answers with OKAY.

Take the base when round-robin among the five sources serves your traffic.
Take the drop when local and forwarded traffic at a transmit port must
share it in a set ratio, and the vault's packets for that port are not
spread over other ports as well. Nothing around the block changes between them: the
same pins, outline, clocks, resets, link and vault rules, port budgets and
latency bound apply, and one pin order document covers both. The base stays
buildable as the drop's fallback.

Each revision's size, layout results and sign-off state, with the runs
that gave them, are in the README's status tables.
