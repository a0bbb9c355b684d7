Gaillac-RTR integration notes
=============================

Gaillac-RTR is delivered as one flat hard block, ``gaillac_rtr``, with the
link receive ports on its west edge, the link transmit ports on its east
edge, the vault port on its north edge, and the AXI4-Lite, clock, reset and
scan ports on its south edge. The die's link layers flank it west and east.
These notes give what the chip must provide around the block. The ports
themselves are defined in "Gaillac-RTR interface".

Clocks
------

Drive ``clk`` at 1.0 GHz from the south edge. The block builds its own
500 MHz AXI4-Lite clock by gating ``clk`` with ``clk_div_en``, so you provide
no second clock. ``clk_div_en`` must come from the clock generator as a
register output in the ``clk`` domain and follow these rules in functional
mode:

- It is high in the core cycle that ends with a rising edge of the chip's
  500 MHz clock and low in the cycle before, so it alternates 1, 0, 1, 0.
- It is never high in two consecutive core cycles, because that would give
  the AXI logic a 1 ns cycle against timing closed for 2 ns.
- The AXI4-Lite master outside is clocked by the 500 MHz clock in that phase.

A cycle in which it stays low only stretches an AXI cycle and is safe.
Keep ``scan_en`` low in functional mode, because it forces the clock gate
on.

Resets
------

Both resets are synchronous and active low, and ``clk`` and ``clk_div_en``
must keep running while either is asserted. Hold ``rst_n`` low for at least
8 core cycles.

The core reset is also a reset of the four links. Every flit inside the
block is lost, and the block restarts its credit state on both sides of each
link. The neighbours' transmit counters toward the block must restart at 0
with it. A Gaillac neighbour does that only with its own core reset, so you
must reset the two routers of a link together, with their resets low in at
least one common cycle. They may leave reset in any order and at any
distance in time, because each receive port holds its credits until its
far-end ready input says that the far end counts them.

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

``axi_rst_n`` alone resets only the AXI4-Lite interface and leaves traffic
running. The configuration registers clear only when both resets are low at
the same AXI edge, so assert both for a full chip reset.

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
may interleave the two classes. Sample ``vault_in_ready`` in a register at
the vault and decide each offer from that sample, as "Gaillac-RTR
interface", section "Vault handshake", gives. No path may run from
``vault_in_ready`` to ``vault_in_valid``, ``vault_in_class`` or
``vault_in_flit`` within a cycle, because the two 550 ps port budgets leave
it only about 130 ps and no constraint on either side covers it.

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
   * - ``rst_n``, ``clk_div_en``
     - 400 ps
     - ``clk``, 1,000 ps

Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. Two
paths run from inputs to outputs within one AXI cycle: ``axi_awvalid`` and
``axi_wvalid`` to ``axi_awready`` and ``axi_wready``, and ``axi_rst_n`` to every
AXI ready and valid output. Both leave about 170 ps inside the block. No core
port has such a path.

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
the chains exist only in the netlist after insertion.

Hand-off views
--------------

``make`` builds these views from the block's own checkout and the installed
tools. None has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - Layout for chip assembly
   * - LEF
     - Abstract with pins and blockages for chip floorplanning and routing
   * - Liberty
     - Timing model of the block's ports
   * - Netlist
     - Verilog netlist after routing, with scan inserted
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for the functional and scan shift modes

The block is not signed off yet. The results and their runs are listed in
the specification's results table.
