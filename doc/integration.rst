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
link. You must reset the neighbours' credit state for these links with it:
their transmit counters toward this block must restart at 0 and wait for
the block's 32-credit burst, and their receive ports must clear and announce
their own credits again.

Each receive port announces its 32 credits per VC once, starting in the
second cycle after ``rst_n`` rises, and a transmit port ignores every credit
that arrives while its own router is in reset. The two routers on a link
must therefore be reset together, and released close together. For two
routers A and B joined by a link, let a be the first cycle in which a
router's ``rst_n`` is low, r the first cycle in which it is high again, and
d\ :sub:`min` and d\ :sub:`max` the shortest and longest delay of the link
layers between the two routers' pins, in core cycles, over flits and
credits in both directions. You must keep these rules:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Reason
   * - r\ :sub:`B` >= a\ :sub:`A` + d\ :sub:`max` + 2, and the same with
       A and B swapped
     - A router's outputs are at their reset values from its third reset
       cycle. Every flit and credit that it sent before then reaches the
       other router while that one is still in reset and is ignored.
   * - r\ :sub:`B` <= r\ :sub:`A` + d\ :sub:`min` + 2, and the same with
       A and B swapped
     - Each router leaves reset no later than the first start-up credit of
       the other can reach its pins, so no credit of the burst is lost.

One ``rst_n`` for both routers keeps both rules when it is held low for
at least d\ :sub:`max` + 2 cycles, as well as the 8 cycles that each router
needs. If A left reset 200 cycles before B, A's burst would reach B while
B was in reset, B's counters would start at 0, and the link from B to A
would stay dead. When the chip cannot release the resets of two dies this
close together, the link layer must hold every credit that it receives for
a router in reset and deliver it once that router is out of reset, and it
must drop what it holds of the earlier traffic when either router enters
reset.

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
