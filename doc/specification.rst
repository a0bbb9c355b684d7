Gaillac-RTR specification
=========================

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's
logic die, built as one flat block (``gaillac_rtr``) in ASAP7 with a 1.0 GHz
core clock. It forwards packets addressed to other cubes of a chain or ring.
Flits enter on four link receive ports at the west edge and on the vault port
at the north edge. Forwarded flits wait in SRAM by virtual channel (VC) and
leave on four link transmit ports at the east edge or to the vault. Every
port, register and handshake is defined in the document "Gaillac-RTR
interface", and this document does not repeat those definitions.

This is the base revision, which arbitrates round-robin. The revision
``drop`` adds weighted arbitration between local and forwarded traffic inside
the allocator, in the same outline, pins and latency bound. Its plan is in
section "Weighted arbitration (revision drop)".

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Function
   * - Receive port (4)
     - ``rtr_rx_port``
     - Input register, SEC-DED encode of each 64-bit word and of the
       sideband, route lookup, output VC, buffer write, descriptors to the
       allocator, credit return
   * - VC buffer (4)
     - ``rtr_sram_128x64_2p`` (5 per port)
     - 128 buffer words of 320 bits, four VCs of 32 flits
   * - Vault port
     - ``rtr_vault_port``
     - Route lookup for injected heads, injection queue per class, ejection
       queue
   * - Switch allocator
     - ``rtr_switch_allocator``
     - Descriptor queues, read pointers, credit counters, one-cycle
       allocation, read control
   * - Crossbar
     - ``rtr_crossbar``
     - 5 x 5 on 320-bit buffer words and their framing
   * - Transmit port (4)
     - ``rtr_tx_port``
     - SEC-DED correction and error events, staging queue, output register,
       credit input register
   * - Registers
     - ``rtr_axi_regs``, ``rtr_counters``
     - AXI4-Lite slave, configuration, 22 event counters
   * - Wrappers
     - ``rtr_clock_gate``, ``rtr_secded_encode``, ``rtr_secded_correct``
     - The AXI clock gate and the two SEC-DED functions

The macro is the kit's two-port ``fakeregfile_128x64`` (8.36 x 33.6 um,
every pin on M4 at its left edge). Its shipped simulation model has the
wrong ports, so the project keeps its own model. Its timing view exists for
the typical corner only, so every figure below that rests on the macro's
timing or power is an estimate.

Pipeline
--------

Cycle 0 is the cycle in which a head flit is on the receive pins. Each stage
loads its register at the end of the cycle named.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work and register loaded
   * - 0
     - RX0
     - Input register at the west pins
   * - 1
     - RX1
     - Encode, header decode, route lookup, output VC, into the write
       register
   * - 2
     - BW
     - Macro write, and the descriptor into its registers beside the
       allocator
   * - 3
     - SA
     - Allocation, into the grant and read-address (RA) register
   * - 4
     - RA
     - Read address on the macro pins, sampled at the end of the cycle
   * - 5
     - BR
     - Read data (218 ps after the macro clock) into the read register
       beside the macros
   * - 6
     - ST
     - Crossbar, into the ST register at the transmit port or vault port
   * - 7
     - TX1
     - SEC-DED correction, into the TX1 register or the staging queue
   * - 8
     - TX2
     - Staging queue head or TX1, into the output register
   * - 9
     -
     - Flit on the transmit pins

The pass-through latency is 9 cycles against the specification's bound of
10. Later flits of a packet follow one per cycle. The grant comes before the
tail has arrived, which is safe because each flit is read two cycles after it
is written.

The vault port reads its injection queue in cycle 4 into a register and
moves the flit through a second register in cycle 5, so it reaches the
crossbar in cycle 6 like a receive port. Every source therefore reaches the
crossbar exactly 3 cycles after its grant, and packets from any two sources
follow each other on an output with no idle cycle and never overlap.

Latency budget
~~~~~~~~~~~~~~

Both revisions must stay within 10 cycles from the receive pins to the
transmit pins. Each keeps the pipeline above and so leaves one cycle spare.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Revision
     - Cycles
     - Bound
     - Spare
   * - Base (round-robin)
     - 9
     - 10
     - 1
   * - Later revision (weighted arbitration)
     - 9
     - 10
     - 1

The later revision adds its weighting inside SA. Its deficits are computed
one cycle ahead, so only a select joins the loop and no stage is added. A
stage added to either revision for timing must fit in the spare cycle, and
then the other revision has none left.

Routing and the dateline
------------------------

The head carries a 3-bit destination cube ID and a length of 1 to 5 flits in
word 0. A head addressed to ``CUBE_ID`` goes to the vault, and any other
looks up its transmit port in the 8-entry ``ROUTE`` table. The chain or ring
is cut at one dateline by setting the ``DATELINE`` bit of the transmit port
that crosses it. A packet that leaves on such a port moves from VC0 to VC1 of
its class and stays on VC1 up to its destination, so no cycle of VC
dependencies closes around the ring. The credit check uses the output VC
after this change.

The vault port looks up the table and the dateline bit for each injected
head in the same way, with the dateline input taken as 0, after correcting
the head's word 0 as described under data protection.

Allocation
----------

The allocator sits in the centre of the die and holds every state that its
loop reads and writes. Sources 0 to 3 are the receive ports and source 4 is
the vault. Outputs 0 to 3 are the transmit ports and output 4 is the
ejection queue.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - State
     - Size
   * - Descriptor queue per receive VC
     - 16 queues of 32 descriptors, head in a register
   * - Descriptor queue per vault class
     - 2 queues of 8 descriptors
   * - Descriptor
     - Output port (3 bits), output dateline bit, length (3 bits)
   * - Read pointer per receive VC
     - 5 bits
   * - Transmit credit counter per output VC
     - 16 counters of 6 bits, 0 to 32
   * - Ejection credit
     - Free entries of the ejection queue, 12 after reset
   * - Busy count per output and per source
     - Cycles left in the packet being sent
   * - Round-robin pointers
     - One per source (over its queues), one per output (over sources)
   * - Credit reservation per output
     - Valid bit, owner (one of 18 queue heads, one-hot) and, on a
       transmit port, the output VC

A receive port sends a descriptor for each head in cycle 2. The vault port
sends one once a packet's tail is in its injection queue. In one cycle, each
source that is not busy offers one queue's head packet whose output is not
busy, is not held by its staging queue, is not reserved for another head,
and has credit for the whole packet (or room in the ejection queue). Each
source picks round-robin among its eligible queues, and each output picks
round-robin among the sources that offer it. A grant of a packet of length L subtracts L from the credit, pops
the descriptor, and holds the source and output for L cycles, during which
the allocator issues one read per cycle through the RA register.

The loop from descriptor heads through credit check, busy masks, the two
choices and the update closes in one cycle. Credit returns enter through a
register at the east pins and read addresses leave through the RA register.
A receive port sends its descriptor from its write register, and the
allocator registers it at the end of cycle 2, so the wire from the west side
ends at a register. The loop therefore holds only short wires in the centre.
The plan kept about four gate levels of the loop free for the weighted
arbitration of the revision drop; section "Weighted arbitration (revision
drop)" gives what the drop adds to the loop and what the placed runs leave.

The allocator holds several copies of a receive port's descriptor register,
one for each group of its consumers, so that no register drives all of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy
     - Consumers
   * - Loop copy, one per receive port
     - Bypass, offer and credit check of a descriptor whose queue is empty;
       holds the port and length decoded, the queue, the output VC and the
       bypass flag
   * - Queue copy, one per receive VC
     - Body writes and the head refill of that queue

Synthesis would merge the copies, since they hold equal bits, so their
registers carry the ``keep`` attribute. A descriptor that finds its queue
empty may be granted in the cycle after it is registered (the bypass).

Every flag that the loop reads for a queue head or for a receive port's
bypassed descriptor is computed a cycle ahead and registered. A head is
eligible when its ready flag is set and its blocked flag and its gap copy
are clear, so the loop starts with one gate on registers.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Flag
     - Held for
     - Loaded with
   * - ``ready``, ``fit``
     - Each queue head, each receive port's loop copy
     - The credit and busy check of the packet that the head register will
       hold (the same head, the body's next entry or the incoming
       descriptor), given this cycle's winners
   * - ``blocked``, ``shut``
     - Each queue head, each receive port's loop copy
     - The reservation of that packet's output VC for another head, taken
       from the next reservation state. A queue popped at this edge loses
       its owner's exemption, as the reservation rule requires.
   * - ``gap_copy``
     - Each transmit port, one copy per source
     - The staging gap that the port wants in the next cycle, from the
       transmit port's ``stage_full_next``

A ready or fit flag also says that the packet's output is free, so a head
reads only its own source's gap copy for its own port and not the output's
busy count. The transmit port sends the value that its ``stage_full``
register will load (``stage_full_next``), and the allocator registers its
own copy of ``stage_full`` from it, so the wire from the east side ends at a
register. Simulation asserts that the copy equals the port's register.

The vault port sends its descriptor from a register of its own, because the
logic before it (correction of word 0 and the route lookup) leaves no time
for the wire to the allocator and for the check behind it. The
vault's bypass is therefore checked in the cycle of use, against the
registered credit flags, busy counts, gap flags and reservation. This check
is the only work that the loop still does ahead of the arbiters.

Fairness
~~~~~~~~

Both round-robin pointers move only on a grant, and only packets that are
offered take part. Round-robin alone gives these bounds:

- A source that offers an output at every grant of that output to another
  source is granted after at most four such grants.
- A queue that is eligible at every grant of its source for another queue
  is picked after at most three such grants (one for the vault's classes).

A packet is offered only while its output VC holds credit for the whole
packet, so round-robin alone does not cover a packet that is short of
credit. Take an output VC at 0 credits, a 5-flit packet from rx0 waiting for
it, and a steady stream of 1-flit packets for the same output VC from rx1.
Each returned credit would make only rx1's packet eligible, and the 5-flit
packet would wait for as long as the stream lasts. Each output therefore
keeps one credit reservation.

In each cycle in which an output holds no packet (a packet boundary) and no
reservation, the allocator finds its first waiting head, counted whether or
not it has credit: the first source from the output's round-robin pointer
that has a head packet for the output, and within that source the first
such queue from the source's own pointer. If that packet's output VC holds
less credit than its length (or the ejection queue less room), the output
VC is reserved for that head at the end of the cycle. While the reservation
holds, no other head and no bypassed descriptor is offered that output VC,
and the output's other VCs carry on. The reservation is released at the end
of the cycle after its owner is granted, and in that cycle the owner's next
packet waits like any other. A new reservation may be taken at the same
edge. A reset clears every reservation.

The reservation state is registered, and each head's mask is registered
with the head's ready flag (the ``blocked`` flag above), so it adds only an
input of the head's eligibility gate and nothing after the credit
comparison or the arbiters. The search for the first waiting head starts
and ends at registers, beside the loop. It judges the first waiting head's
credit by that head's ready flag, which at a packet boundary of the output
is exactly the credit check, because the flag's busy term is then clear.

A claim is judged only at a packet boundary of its output, because in the
middle of a packet the credit is short even at full rate (at the 28-cycle
round trip a 5-flit grant leaves exactly 5 credits for the next one, and
fewer in between). A reservation taken there would hold off shorter packets
that keep the output busy.

Once a packet holds the reservation, no other packet takes credit from its
VC, so it is eligible as soon as the downstream has returned the credits
it lacks and its output and source are free, and the round-robin bounds
above then apply. Before that, the packet waits for earlier heads of its
output in round-robin order to be served. In the allocation model at its
size, a head short of credit saw at most 5 grants of other packets on its
output VC before its own (``make model``, "Protocol models"). The bound
for the full design has not been derived in grants. Two waits remain:

- An output has one reservation for all its VCs. While it serves a head on
  one VC, a packet short of credit on another VC of the same output cannot
  reserve, and other packets can take that VC's credit until the first
  reservation is released. That wait ends when the downstream of the first
  VC returns its credit.
- A head can miss every grant of its source when its output is busy
  whenever the source is free (finding 2 of "Protocol models"). The
  reservation does not change this.

The design is free of deadlock and livelock, as "Gaillac-RTR deadlock
argument" shows, and a reservation only delays other packets for the same
output VC.

Credit protocol
---------------

Each link carries 32 credits per VC, one per slot of the VC at the receiving
end. A transmit counter starts at 0 after reset and fills from the far end's
returns, and each receive port announces its 32 free slots per VC in a burst
after reset, once the far end is ready (``rx<k>_far_ready``). The rules at
the pins are given in the interface document, section "Credit protocol".

The router's own share of the credit loop is fixed by its pipeline:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the loop
     - Cycles
   * - Grant to flit on the transmit pins
     - 6
   * - Credit on ``tx<k>_credit`` to use by a grant
     - 2
   * - Flit on the receive pins to credit on ``rx<k>_credit``, no
       contention
     - 6

Let R be the cycles from a grant to the first grant that can use the credit
returned for its head flit, and D the far end's credit delay, from a flit on
the transmit pins to its credit on ``tx<k>_credit``. Then R = 6 + D + 2. In a
stream of one flit per cycle on one VC, the R - 1 flits sent before a grant
are still outstanding when the grant is judged, and the grant needs L more
credits. Full rate therefore needs 32 >= (R - 1) + L. With 5-flit packets
this gives R <= 28 and D <= 20, which is the specification's maximum credit
delay.

The far end's delay is its forward link layer, its own receive port (6
cycles) and its backward link layer. That leaves 20 - 6 = 14 cycles round
trip to the two link layers, 7 each way. The whole loop is then
6 + 7 + 6 + 7 + 2 = 28 cycles. Shorter packets leave more margin (D <= 24
for 1-flit packets).

A round trip just under the 32 credits is not enough. With R = 31 and 5-flit
packets, grants in cycles 0, 5 and so on to 25 hold 30 credits. The grant
due in cycle 30 finds 2, and waits until cycle 33 for the credits of the
first three flits, so the VC carries 30 flits in 33 cycles (91%). Each cycle
of R above 28 costs a cycle in every round of 6 packets.

Data protection
---------------

Each receive port encodes the four data words with a (72,64) SEC-DED code
and the 26-bit sideband with its own (32,26) code. The vault injects flits
with their check bytes already in place, and the vault port builds only the
sideband and its check bits. The codes are given bit by bit in the interface
document, section "SEC-DED codes".

A vault head's destination and length are read only after word 0 has been
corrected. Link flits have no check bits, but a vault flit does, and a
single upset in the length field would otherwise frame the packet wrongly
(1 read as 5 takes the next four flits of the class as its body) and one in
the destination would send it to the wrong cube. The correction sits in the
vault port's RX1 cycle, after the input register and ahead of the injection
queue, so the vault input keeps its 550 ps budget and the pass-through
latency does not change. Only the decode uses the corrected word. The flit
is queued with the 288 bits as received, so the transmit port corrects the
error again and counts it in ``TX_CORRECTED`` as for any vault flit, and a
flit returned to the vault leaves unchanged. A head whose word 0 holds an
uncorrectable error is decoded from its bits as received.

A transmit port corrects every word and the sideband. When a flit has an
uncorrectable error, the port still sends it, with the words it could not
correct as stored, and counts it in ``TX_UNCORRECTABLE``. Dropping the flit
would break the packet's framing and the far end's credit count. Framing
comes from the grant, never from stored bits, so an upset in the stored head,
tail or VC bits cannot put a flit on the wrong downstream VC. Flits to the
vault leave with their stored 288 bits unchanged and the vault corrects them.

Staging queue
-------------

Each transmit port inserts an idle cycle every ``TX_IDLE`` core cycles, for
the far end's clock compensation. An idle may only fall between packets,
because a packet's flits stay in consecutive cycles on the link. A head that
meets a due idle waits in the staging queue of ``TX_STAGE_ENTRIES`` entries,
and the flits behind it pass through the queue until a cycle with no flit
due empties an entry. When the queue fills, the port raises ``stage_full``,
and the allocator leaves that output's next packet boundary without a grant
for exactly one cycle, which opens such a cycle. Holding grants for as long
as ``stage_full`` stays high would also lose the three cycles of the grant
pipeline, so about six cycles for each idle.
The queue is bypassed when empty, so it adds no latency, and with
``TX_IDLE`` = 0 it is never used. This is the queue's observable function
and the testbench reaches it with the ``idle`` run. The exact rule is in the
interface document, section "Staging queue and idle cycles".

Clocks and resets
-----------------

One clock tree from ``clk`` at the south centre drives every register and
the 40 macro clock pins. The AXI4-Lite clock is a gated branch of the same
tree, the output of the one clock gate ``u_axi_clock_gate`` (cell
``ICGx1_ASAP7_75t_R``), enabled by ``clk_div_en`` straight from the pin and
forced on by ``scan_en``. The clock generator raises ``clk_div_en`` in every
second core cycle, so the branch runs at 500 MHz in phase with the core
clock. Both domains are balanced by one tree, and every crossing between
them is a timed synchronous path.

The macro clock pins are clocked ahead of the surrounding flops by at least
60 ps at the fast corner (about 100 ps at the slow one). The macro's 50 ps
hold time would otherwise need buffers on each of its 1,600 data, address
and enable inputs.

Every reset is synchronous, because ASAP7 has no scan flop with an
asynchronous reset. Each unit registers the raw reset pin in its own
pipeline, so that a flit in the first cycle after reset is accepted.

A core reset alone (``rst_n``) is a reset of the four links. It clears every
queue, descriptor, credit counter, pointer and counter, and the neighbours
must reset their credit state for these links with it. Transmit counters
then start at 0 and fill from the far end's returns, and each receive port
returns 32 credits per VC and drops flits until the next head. Resuming with
fixed counter values could overrun a neighbour, and keeping the old ones
would strand credits for flits that the reset discarded.

A receive port returns credits only while its far-end ready input
``rx<k>_far_ready`` is high, which the link layer drives while the far end's
transmitter is out of reset and counts credits. While the input is low, the
port owes the far end one credit for each free slot of each VC, and it pays
them once the input rises. Two routers joined by a link must still be reset
together, because a Gaillac transmit port restarts its counters only with
its own core reset, but they may leave reset in any order and at any
distance in time. If router A left reset 200 cycles before its neighbour B,
A's receive port would hold its 32 credits per VC until B's transmitter is
out of reset and then send them, so no start-up credit is lost. The rules
for driving the input are in "Gaillac-RTR integration notes", section
"Resets".

The same input restores the credits of a far end that is reset alone,
because the debt of each VC follows its free entries while the input is low.
A far end reset in the middle of a packet is not recovered, because the
port, which forwards a head before its tail arrives, cannot take back a
packet that is already granted.

An AXI reset alone (``axi_rst_n``) resets only the AXI4-Lite handshake and
pending responses. The configuration registers clear only when both resets
are low, so that an AXI reset cannot remove the dateline from a ring under
traffic. While the core alone is in reset, configuration accesses work and
counter reads are held until the core is out of reset. The interface
document, section "Reset behaviour", gives each case at the ports.

Scan
----

Scan uses 16 chains of ``SDFHx1`` flops, stitched by location in the flow.
The cell has only a QN output, so the chains invert. Each ``scan_out`` is the
AND of its chain's last flop and ``scan_en``, so it is 0 whenever ``scan_en``
is low, as in the RTL, and known from reset on. ``scan_en`` drives the
test enable of the one clock gate, so a shift reaches the AXI flops too. The
RTL carries the scan ports with ``scan_out`` tied low and ``scan_in``
unconnected. Shift runs at 100 MHz in mode ``shift``.

Floorplan
---------

The die is 305.37 x 203.58 um, a 1.5:1 rectangle with its long side west to
east, because flits flow from the west edge to the east edge. The core is
301.05 x 199.26 um, inset by 2.16 um on every side. The section `Outline`_
derives both. The macro band is fixed by the floorplan scripts, and the
placer arranges the other regions around it without fences.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Region
     - x (um)
     - Contents
   * - West band
     - 0 to 22.16
     - Receive pins, input registers, RX1 logic, write registers for macro A
   * - Macro band
     - 22.16 to 97.44
     - Four rows of five macros, rx0 to the north and rx3 to the south, with
       three cell-free routing gaps of 10.8 um between rows
   * - Centre
     - 97.44 to about 225
     - Crossbar and allocator, with the vault port along the north edge and
       the AXI registers, counters and clock gate along the south edge
   * - East band
     - about 225 to 307.8
     - Correction, staging queues, output registers, credit input
       registers and transmit pins. The vault port's ejection side reaches
       into its north part.

Each macro row is A (R0), B (MY), channel, C (R0), D (MY), channel, E (R0),
with columns at 22.16, 30.52, 55.62, 63.98 and 89.08 um. The mirrored pairs
abut, so each channel serves the pin faces of two macros and holds their
write drivers and read registers. Both channels are 16.74 um wide, because
ASAP7 rows under 14 um beside a macro get no tap cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macro row
     - y (um)
     - Margin or gap below it
   * - rx0
     - 152.4 to 186.0
     - 10.8 um routing gap (17.04 um to the core above)
   * - rx1
     - 108.0 to 141.6
     - 10.8 um routing gap
   * - rx2
     - 63.6 to 97.2
     - 10.8 um routing gap
   * - rx3
     - 19.2 to 52.8
     - 17.04 um to the core edge

Over a macro only M5 to M7 are free, so a word that crosses a row over its
macros has M6 alone. The receive ports' write words enter each row from the
west and their read words leave it to the east, and apart from M6 over the
macros only the gaps can carry them. A 10.8 um gap holds 300 tracks on M2, 225 on M4 and 168 on M6,
and no row of cells is left in it. Of the 8.9 um that the present outline
adds to the height of run p7's core, 6.5 um widen the three gaps from
8.64 um and the rest goes to the margins above and below the band. The
13.4 um of added width all goes to the centre and the east band, where run
p7 placed its densest logic and its vertical wires.

Pins are placed by the pin script from the die's size alone, so that the
later revision, whose macros may move, keeps them. Neighbouring pins are
0.144 um apart and alternate between two layers.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Ports
     - Layers
     - Pins
   * - West
     - Link receive 0 to 3 with their credit outputs and far-end ready
       inputs, link k in the k-th quarter of the edge from the north
     - M4, M6
     - 4 x 266 = 1,064
   * - East
     - Link transmit 0 to 3 with their credit inputs, link k in the k-th
       quarter of the edge from the north
     - M4, M6
     - 4 x 265 = 1,060
   * - North
     - Vault in and vault out, from 42% to 98% of the die's width
       (129 to 302 um)
     - M5, M7
     - 294 + 293 = 587
   * - South
     - AXI4-Lite, clocks and resets in the middle. Each scan chain's input
       and output sit under its sixteenth of the die's width.
     - M5, M7
     - 106 + 37 = 143

Signals route on M1 to M7. The power grid has followpin rails on M1 and M2
and straps on M8 and M9, joined by via stacks and connected down to the
macros' M4 supply pins. The IR analysis feeds each rail at points on a 40 um
grid on the M9 straps, standing for the parent grid's connections.

Sizes and margins
-----------------

Buffer
~~~~~~

A buffer word holds the 288-bit protected flit (256 data bits and four check
bytes), the 26-bit sideband and its 6 check bits, 288 + 26 + 6 = 320 bits,
which is five 64-bit macros side by side. Each macro has 128 words, so each
receive port holds 128 flits, four VCs of 32. That matches the 32 credits per
VC of the link.

Vault queues
~~~~~~~~~~~~

The ejection queue must let a vault that holds ready high take one flit per
cycle. A grant reaches the ``vault_out`` pins 6 cycles later, as on a
transmit port, and a pop becomes usable credit 2 cycles after the transfer,
so its round trip is 8 cycles. By the argument used for the link credits,
the queue needs (8 - 1) + 5 = 12 entries (``EJECT_DEPTH``). The 6 cycles
assume an ejection path as deep as a transmit port, and a shorter path only
adds margin.

Each class has an injection queue of 8 flits (``INJECT_DEPTH``). It holds one
5-flit packet whole, which a packet needs before it is offered, and three
more flits, so the vault can go on sending the next packet of the class for
about the cycles between a tail and the first read of its packet. Whether one
class alone sustains one flit per cycle of 5-flit packets has not been
derived.

``vault_in_ready`` comes from a register, gated by ``rst_n`` within the
cycle so that no flit transfers in any reset cycle, and promises one free
entry, counting every flit already taken. The vault must not use it within
the cycle. The router may present ready as late as 420 ps into the cycle
(1,000 ps less 30 ps uncertainty and the 550 ps outside), and the vault's
valid, class and flit are expected by 550 ps, so a path from ready to them
would have about 130 ps for a round trip to the mid-die vault switch, and
neither side's port budget would report it. The vault instead decides each offer from
ready as sampled at the end of the previous cycle. Ready falls only after a
transfer of its class or in reset, so an offer made on a high sample is
refused only when the vault itself filled the last entry in the cycle
before. A refused offer is ignored and the vault may then offer the other
class, so a waiting request delays a response by at most one cycle. The
exact rule is in the interface document, section "Vault handshake".

Flop count
~~~~~~~~~~

The estimate below counts the registers that the units above need, with one
staging entry. Each added staging entry adds 4 x 261 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Unit
     - Main registers
     - Flops
   * - Receive ports (4)
     - Input, write and read registers, pointers, credit return with
       free-entry counts (4 x 25)
     - 4,000
   * - Transmit ports (4)
     - ST, TX1, one staging entry, output register, idle counter
     - 4,550
   * - Vault port
     - Input register, injection queues 2 x 8 x 290, two source
       registers, ST register, ejection queue 12 x 291, output register
     - 9,700
   * - Allocator
     - Descriptor queues 16 x 32 x 7 and 2 x 8 x 7, pointers, credit
       counters, RA registers, credit reservations (5 x 19 and 4 x 2)
     - 4,400
   * - Registers
     - Configuration, AXI handshake, 22 x 32 counter bits
     - 850
   * - Total
     -
     - about 23,500

This is an estimate. It is above the earlier planning figure of about 14,200
flops, mainly because of the vault queues and the descriptor queues, and
gives chains of about 1,470 flops. At 0.36 um\ :sup:`2` per ``SDFHx1`` the
flops alone take about 8,500 um\ :sup:`2`.

Size
~~~~

The planned size of 46,000 cells for this revision, and 50,000 after the
drop, was an estimate before synthesis. The frozen RTL synthesizes to about
130,000 cells in ASAP7 (129,703 in run p7), of which about 24,000 are
flip-flops, and the final routed database holds about 147,000 cells once the
clock tree, hold buffers and repair are added. The cells go where the
function puts them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Unit
     - Why it is large
   * - Allocator
     - Descriptor queues of 16 VCs with 32 descriptors each, held in
       flip-flops because each queue is read at its head and written at its
       tail in the same cycle, with the selects that read them
   * - Vault port
     - Injection and ejection queues of 28 flits of 288 bits in flip-flops
   * - Receive and transmit ports
     - Pipeline registers on 320-bit buffer words, SEC-DED encoders and
       correctors on every 64-bit word and on the sideband
   * - Crossbar
     - Five 288-bit five-way selects

The cell limit of the specification is 100,000, with synthesized cells held
to 1.5 times that, which covers both revisions: the drop adds about 8% of
logic to the base. Neither revision is padded or cut to reach a size.

Outline
~~~~~~~

Utilization counts placed cells, tap cells and macros over the core area, on
the final routed database, and must be 43.5 to 44.5%. The outline is sized
from run p7, the closed base revision, whose final routed database holds
26,759 um\ :sup:`2` of cells, taps and macros. At 44% that needs a core of
26,759 / 0.44 = 60,816 um\ :sup:`2`, about 302.0 x 201.4 um at 1.5:1. On
the site grid (0.054 um sites, 0.27 um rows) a core of 5,620 sites by 744
rows (303.48 x 200.88 um, a die of 63,160 um\ :sup:`2`) put run p7's area
at 43.9%. Run p9 in that outline, with about 1,900 fewer hold buffers than
run p7, ended at 43.01% on its final routed database (26,220 um\ :sup:`2`),
below the target. The core is therefore 5,575 sites by 738 rows,
301.05 x 199.26 um or 59,987 um\ :sup:`2`, which puts run p9's area at
43.7%, and the 2.16 um inset (40 sites, 8 rows) gives a die of
305.37 x 203.58 um, 62,167 um\ :sup:`2` at 1.5:1, just inside the
specification's goals of 62,000 to 64,000 um\ :sup:`2` and 1.49 to 1.51.
At 44% the core would need a die below 62,000 um\ :sup:`2`, so the die sits
at the low end of the band. The later revision adds about 1% of cells in
the same outline (the synthesized drop), not the 8% of the plan, so its
utilization stays near 44%, not 48%.

A placed design holds less area than the final one, because the clock tree,
its hold buffers and the repairs after placement come later. They added
5.8% to run p7's area, 2.4 points of this core, so the floorplan check holds
a placed design to 40 to 47%.

The macro band height checks against the core: four rows of 33.6 um and
three gaps of 10.8 um take 166.8 um of the 199.26 um, which leaves 16.23 um
above and below.

Timing margins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Core register to register
     - 1,000 ps less 30 ps setup uncertainty and a 5% derate, about 920 ps
   * - Link ports
     - 400 ps outside, so a register at the pin on each side, about 570 ps
       inside
   * - Vault port
     - 550 ps outside, about 420 ps inside
   * - AXI4-Lite
     - 900 ps outside of the 2,000 ps AXI cycle, about 1,070 ps inside
   * - Hold
     - 8 ps uncertainty, checked at the fast corner too
   * - Macro read
     - 218 ps after the macro clock (typical model, an estimate)

Power and cells
~~~~~~~~~~~~~~~

The static IR drop may be at most 3% per rail, 21 mV at 0.7 V, counting
3 mW in each macro (an estimate, because the macro abstract has no power).
The drop measured in this block adds to the parent grid's own. The earlier
planning estimate was 10 to 15 mV. SLVT cells may be at most 28% of the cell
count.

Weighted arbitration (revision drop)
------------------------------------

The revision ``drop`` adds weighted arbitration between forwarded traffic
(receive ports 0 to 3) and local traffic (the vault) at each transmit port.
It is built from the base RTL and bench with the patches in ``eco/`` applied
to a copy, so the base stays buildable as its fallback (flow guide, section
"Revision drop"). It keeps the base's outline, pins, pin positions,
pass-through latency bound and limits, and its macros may move. Its RTL and
bench are written as patches against the base sources. Its state in the
layout flow is given in the README and in the run records. What the drop changes at the ports and registers is given in the
interface document, in the rows marked for the revision drop.

Only the four transmit ports change. The ejection output keeps the base's
round-robin over the five sources, and everything that decides whether a
source offers an output (credit, busy counts, staging gaps, the credit
reservation) stays as in the base revision.

Arbitration rule
~~~~~~~~~~~~~~~~

Each transmit port holds one weight and one deficit for each group, not one
for each source.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - State per transmit port
     - Meaning
   * - Weights W\ :sub:`F` and W\ :sub:`L`
     - 1 to 16, copied from register ``WEIGHT`` k
   * - Deficits D\ :sub:`F` and D\ :sub:`L`
     - Grants left to each group in the current round, 0 to 16
   * - Output pointer
     - Round-robin position among the four receive ports
   * - Source pointer
     - Round-robin position among the five sources, as in the base
       revision, read only by the search for the credit reservation

In a cycle in which transmit port k is free, let P\ :sub:`F` be true when at
least one receive port offers it, and P\ :sub:`L` when the vault offers it.
Offers are formed as in the base revision, so a source offers only a packet
with credit for the whole packet. The port then works as follows:

1. The local group is granted when P\ :sub:`L` holds and either
   D\ :sub:`L` > 0 or P\ :sub:`F` is false. Otherwise the forwarded group is
   granted when P\ :sub:`F` holds.
2. Within the forwarded group, the receive port is chosen round-robin from
   the output pointer among those that offer the port. The pointer moves past
   the granted receive port, and only on a forwarded grant.
3. At the end of the cycle, the granted group's deficit falls by one if it is
   above 0. If both deficits are then 0, both are loaded with their weights
   instead. A cycle without a grant changes no deficit.
4. In every cycle of a core reset, both deficits are loaded with their weights.
5. In the first cycle in which the port's weight copy holds new weights, the
   choice takes both deficits at the new weights, as at the start of a round,
   and the round in progress is dropped.

At the start of every cycle D\ :sub:`F` + D\ :sub:`L` >= 1. A reset or a new
round loads weights of at least 1, a grant that would leave both deficits at
0 refills them in the same edge, and a grant to a group whose deficit is 0
changes nothing. So when both groups offer, at least one of them has deficit
left and is granted within it. A group is granted past its deficit only when
it alone offers the port. This is the work-conserving fallback: every free
transmit port with an offer grants in that cycle, as in the base revision.

The rule answers each fault that the design review found in the earlier
plans of this revision:

- No cycle is lost at a refill, because the refill happens at the edge of
  the grant that empties the deficits and the next cycle grants as usual.
- No group is shut out, because no weight is 0.
- A response never waits on request credit. A packet without credit is not
  offered, so its group is not pending and the other group's offers are
  granted.
- An idle group saves up at most its current deficit, never more than its
  weight, and the next refill overwrites it.
- The forwarded share does not follow the number of busy receive ports,
  because they share one deficit.
- A weight write takes effect in a fixed cycle. Without step 5 the old
  deficits would last until the next refill, which never comes while one
  group is idle (finding DD-04).

Grant share
~~~~~~~~~~~

At 3:1, forwarded to local, the forwarded share of grants must lie within 2%
of the setting (73.5 to 76.5%) on every transmit port that the sustained
workload saturates. That includes ports to which the vault sends alone and
ports among which it spreads its packets. The goal (``forwarded_share_pct``)
is the share farthest from 75% over all of them. The rule meets it on a port
at which both groups always have a packet for that port, as derived below,
and misses it where the vault's packets are spread over several ports, as
the next subsection shows.

On a port at which both groups always have a packet for that port, both
groups offer it in every cycle in which it is free. From any state a refill
then comes within W\ :sub:`F` + W\ :sub:`L` grants, because every grant
takes one from the sum of the deficits, and after it every round is exactly
W\ :sub:`L` local grants followed by W\ :sub:`F` forwarded grants, the last
of which refills both deficits. The forwarded share of grants over whole
rounds is therefore exactly W\ :sub:`F` / (W\ :sub:`F` + W\ :sub:`L`). The
packet length sets only how many cycles lie between grants, and the number of
offering receive ports sets only how the forwarded grants are shared among
them, so neither changes the share.

At 3:1, forwarded to local, every round is one vault grant and then three
forwarded grants:

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 14 14 14

   * - Packets (forwarded, local)
     - Grants per round
     - Cycles per round
     - Forwarded share of grants
     - Forwarded share of flits
     - Port load
   * - 1 flit, 1 flit
     - 4
     - 4
     - 75.00%
     - 75.00%
     - 100%
   * - 5 flits, 5 flits
     - 4
     - 20
     - 75.00%
     - 75.00%
     - 100%
   * - 5 flits, 1 flit
     - 4
     - 16
     - 75.00%
     - 93.75%
     - 100%
   * - 1 flit, 5 flits
     - 4
     - 8
     - 75.00%
     - 37.50%
     - 100%

The deficits count grants, because the specification's target is a share of
grants. Deficits that count flits (weights of 15 and 5, each grant taking its
packet's length) give the same 75.00% in the first two rows, but a grant
share of 37.50% in the third row and 93.75% in the fourth. Only phases with
mixed lengths tell the two apart, so the bench has them.

A measurement window need not start at a round boundary. In the repeating
sequence of one local and three forwarded grants, any G consecutive grants
hold 3G/4 forwarded grants within 3/4 of a grant. Over 1,000 grants that is
75.00% within 0.08 points, and over 400 grants within 0.19 points, against
the specification's 2% of the setting (73.5 to 76.5%). A window of a whole
number of rounds holds the table's shares exactly. With reset weights (1:1)
the share is 50%.

A weight and a deficit for each of the five sources would not hold the
share. With 3 on each receive port and 1 on the vault, two busy receive ports
take 6 grants of every 7 (85.7%) and four take 12 of every 13 (92.3%). One
busy receive port gives 75% under either rule, so the bench measures with
one, two and four.

Vault traffic spread over several ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the sustained workload the vault sends to several transmit ports, and
those ports share its one offer. The vault is one source. In each cycle it
offers one packet, the head of one of its two class queues, which are
first-in first-out, and once granted it is held for the length of the
packet (finding DR-02). Every other port sees no local request in that
cycle, and the work-conserving rule grants it a forwarded packet. Its local
deficit keeps at most its current value (D\ :sub:`L` is at most 1 at 3:1),
so the port saves no more than one local turn while the vault is away, and
its rounds hold more forwarded grants than the weights give. At four ports and equal lengths, 3:1 needs a quarter of
every port's flits from the vault, which is one vault flit in every cycle
and the vault's whole rate. Every cycle in which the vault's offer loses, or
its head's port is busy, then raises the share at some port.

The drop misses the goal there. The bench of the drop at commit 08bd1c7
measured these forwarded shares of grants at 3:1, with every port below
carrying a flit in every cycle of its window:

.. list-table::
   :header-rows: 1
   :widths: 44 20 16 20

   * - Workload
     - Packets
     - Ports
     - Forwarded share
   * - Vault and 1, 2 or 4 receive ports queued for one port (48 windows)
     - 1 and 5 flits, in pairs
     - each
     - 75.00%
   * - Vault spread over tx0 and tx1, receive port k to tx k only
     - 1 flit
     - tx0, tx1
     - 80.30%, 79.30%
   * -
     - 5 flits
     - tx0, tx1
     - 78.75%, 80.25%
   * -
     - 1 to 5 flits
     - tx0, tx1
     - 78.80%, 78.70%
   * - Vault spread over tx0 to tx3, receive port k to tx k only
     - 1 flit
     - tx0 to tx3
     - 84.90%, 84.90%, 82.90%, 86.30%
   * -
     - 5 flits
     - tx0 to tx3
     - 86.25%, 85.75%, 85.00%, 82.75%
   * -
     - 1 to 5 flits
     - tx0 to tx3
     - 81.60%, 85.20%, 85.20%, 84.30%
   * - Four-port workload, receive port k to tx k only, the vault to all
       four ports and to itself
     - 1 to 5 flits
     - tx0 to tx3
     - 85.01%, 86.34%, 83.96%, 86.30%

``forwarded_share_pct`` is therefore 86.34% (tx1 in the four-port
workload) against 73.5 to 76.5%, and the miss is listed as open in
``signoff/pending`` with this cause. No rule at the transmit ports gives 75%
at ports that share the vault's single offer. A change that could bring the
share closer lies at the vault, in its queues or in its choice of head, and
would be a new feature, which the drop does not add.

Fairness and the credit reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit reservation of the base revision stays as it is: one per output,
judged at a packet boundary, held for the first waiting head when it lacks
credit, and masking that output VC from every other head. The search for the
first waiting head is the base's too. It runs from the port's source pointer
over the five sources in the order rx0, rx1, rx2, rx3, vault, and the pointer
moves past the source of every grant of the port, whether the vault or a
receive port was granted. The rule above makes the grant with its own output
pointer, so the source pointer never chooses a grant. The search reads only
registers, as in the base, so it stays beside the loop.

The reservation is released in the cycle after its owner's grant, and no
other grant of the port comes before the end of the owner's packet. The
first search after a release therefore starts at the source after the
owner, and the owner's next packet comes last. At a later packet boundary
without a reservation, the search starts after the source of the port's
last grant.

The search does not follow the order in which the rule grants, because that
order starves a receive port (finding DD-08). Take tx0 VC0 at zero credit,
a 5-flit packet of rx0 waiting for it, the vault streaming 1-flit packets on
VC0, and rx1 and rx2 keeping tx0 busy on another VC. A search that takes the
vault first whenever D\ :sub:`L` > 0 fails in these steps:

1. While the vault waits for credit, rx1 and rx2 are granted by the
   fallback and D\ :sub:`F` runs to 0.
2. Each vault grant finds D\ :sub:`L` = 1 and D\ :sub:`F` = 0 and refills
   both deficits, so D\ :sub:`L` > 0 at every search.
3. The vault takes the reservation again at each release, and rx0 is never
   granted, at any weights.

With the source pointer, the search after the vault's release starts at
rx0, which takes the reservation and is granted once its credit returns.
Keeping the base's pointer costs 5 flops per transmit port against a search
in the rule's order.

P\ :sub:`F` and P\ :sub:`L` are formed from offers after the reservation's
mask, so a head that is kept off a reserved VC does not make its group
pending. A group whose only packets are kept off a reserved VC leaves the
port to the other group, as any group without credit does.

Once a head holds the reservation and its credit has returned, it offers the
port at every grant, and the rule bounds its wait. The bound for each head
at each setting, and in the round of a weight write, is given in the
interface document, section "Weighted arbitration (revision drop only)". A vault head waits at
most for the W\ :sub:`F` forwarded grants of one round. A receive port's
head waits for at most 3 forwarded grants to other receive ports and for the
local grants in between, which are those left in the current round and
W\ :sub:`L` after each refill, and a refill needs W\ :sub:`F` forwarded
grants. That gives 3 + W\ :sub:`L` (1 + ceil(4 / W\ :sub:`F`)) grants to
others. A new round after a weight write is a state of the new setting, so
from that cycle the new setting's bound holds. These bounds follow from the
rule alone, so the search order does not change them.

Before it holds the reservation, a head short of credit waits for the heads
that the search finds ahead of it. A reservation passes from its owner to
the first waiting head after the owner in the pointer's order, so as long
as every search finds a head short of credit, a head takes the reservation
after at most four reservations of other heads, the one held when it starts
waiting included. When the first waiting head has credit, no reservation
is taken and the pointer moves with the grants of the rule. The wait to
take the reservation is then not bounded in grants, as in the base
revision. The bench holds every long packet of ``credit_starve`` to 64
returned credits, as for the base.

The base revision's bound is 4. The freedom from deadlock in "Gaillac-RTR
deadlock argument" needs only that a free output with an offer grants and
that an offering source is granted within a bounded number of grants, and
both still hold. The drop's allocation model checks the group rule's
bounds with two receive ports, at weights of 1 and 2 written at any cycle
and at 16:1 and 1:16 ("Gaillac-RTR deadlock argument", section "Revision
drop"). The figures for four receive ports are derived here.

WEIGHT registers
~~~~~~~~~~~~~~~~

The four ``WEIGHT`` registers take the free addresses 0x010 to 0x01C after
the configuration registers. Their fields, reset value and write timing are
in the interface document, sections "Register map", "Requests that meet"
and "Reset behaviour".
They live in the AXI domain and clear like the other configuration
registers.

A write that changes ``WEIGHT`` k starts a new round on port k in the first
cycle in which the allocator's copy holds the new weights (step 5). Take
tx0 at 1:16 with the vault idle and forwarded traffic flowing. D\ :sub:`F`
runs to 0 and D\ :sub:`L` stays at 16, and no refill comes. Without the new
round, a write of 3:1 would leave D\ :sub:`L` at 16, the vault would take 16
grants in a row when it resumed, and a receive port holding the reservation
would wait 21 grants against the 6 of the 3:1 setting. From 16:1 the vault
would wait 16 grants against 3. Clamping each deficit to its new weight was
the other choice, but it leaves the time at which a write takes effect
depending on the deficits. With the new round, the write has taken effect
once its response has been accepted, and software needs no other way to see
it.

The change is found from registers: a flag per port is set when the copy's
input differs from the copy, which is exactly the cycle before the copy
changes. A write of the value already held changes nothing. A write during
a core reset is loaded with the deficits in every reset cycle, and the first
round after the reset uses the weights held at that time.

Pipeline and loop budget
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 22 28

   * - New register, per transmit port
     - Bits
     - Clock
     - Placed
     - Loaded
   * - ``WEIGHT`` k
     - 8
     - ``axi_clk``
     - AXI registers, south edge
     - AXI write
   * - Weight copy: W\ :sub:`F`, W\ :sub:`L` (1 to 16) and a flag for each
       weight of 1
     - 12
     - ``clk``
     - Allocator, beside the port's arbiter
     - Every cycle, field plus 1
   * - Weight change flag
     - 1
     - ``clk``
     - Allocator
     - Every cycle, copy input unequal to the copy
   * - Deficits D\ :sub:`F`, D\ :sub:`L`
     - 10
     - ``clk``
     - Allocator
     - Every cycle, from the effective deficits, or the weights in reset
   * - Zero and one flags of each deficit
     - 4
     - ``clk``
     - Allocator
     - With the deficits
   * - Grant outcome: vault granted, receive port granted
     - 2
     - ``clk``
     - Allocator
     - Every cycle, from the port's grants
   * - Output pointer
     - 4
     - ``clk``
     - Allocator
     - On a forwarded grant, past the granted receive port

The four ports add 164 flops and about 1,100 cells of logic. The base's
five-source pointer of each transmit port stays for the reservation search,
and the output pointer is added beside it. The copy moves the
weights from the south edge to the centre in a whole core cycle, with only
the increment on the way, so every use of a weight starts at a register
beside the loop. The path from ``WEIGHT`` to the copy and to the change flag
is a synchronous crossing from ``axi_clk`` to ``clk``, timed like the other
configuration paths.

The deficit update is taken out of the loop. Each port registers the outcome
of its grant and applies it in the next cycle, from registers alone, to form
the effective deficits that the cycle's choice uses:

- After a vault grant: if D\ :sub:`L` = 1 and D\ :sub:`F` = 0, both take
  their weights. Otherwise D\ :sub:`L` falls by one if above 0 and
  D\ :sub:`F` keeps its value.
- After a forwarded grant: if D\ :sub:`F` = 1 and D\ :sub:`L` = 0, both
  take their weights. Otherwise D\ :sub:`F` falls by one if above 0 and
  D\ :sub:`L` keeps its value.
- After a cycle without a grant: both keep their values.
- With the change flag set: both take the copy's weights, whatever the
  outcome.

The deficit registers load the effective deficits in every cycle. They
therefore lag the rule's deficits by one grant, which nothing at the pins
can see. The terms that the choice needs (D\ :sub:`L` > 0 and
D\ :sub:`L` = 0) come from the zero and one flags and the outcome in two or
three gate levels after the clock. They run in parallel with the descriptor
heads, the credit comparison and the source choice that come before the
requests, so they are ready long before P\ :sub:`F`.

An earlier form of the plan prepared the next deficits for the two outcomes
and let the vault's grant select one, with P\ :sub:`F` selecting between a
forwarded grant and none. Counted with its loads, that form puts two buffers
on the loop's worst path (finding DD-07). P\ :sub:`F`, the OR of the four
receive requests, drives the vault's grant gate and also 14 selects (5 bits
of D\ :sub:`F`, 5 of D\ :sub:`L` and 4 flags) and the pointer enable. The
vault's grant drives the same 14 selects on top of its credit, ready and pop
selects. Each needs a buffer, 60 to 90 ps in all at SS. The registered
outcome removes both at the cost of 2 flops per port.

The loop is the base's, with these changes, counted in gate levels:

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - Path
     - Base
     - Drop
     - Levels added
   * - Requests to a receive port's grant
     - Five-way round-robin term, with the vault's request as one blocking
       factor
     - Four-way term, with (no vault request, or D\ :sub:`L` = 0) as that
       factor
     - 0
   * - Requests to the vault's grant
     - Five-way round-robin term
     - P\ :sub:`F` (an OR of the four receive requests) and one complex
       gate with the vault's request and D\ :sub:`L` > 0
     - 0
   * - Load on each receive request
     - Its own grant and four other sources' terms
     - Its own grant, three other receive ports' terms and P\ :sub:`F`
     - 0
   * - Load on P\ :sub:`F`
     - None
     - The vault's grant gate and the forwarded outcome gate
       (P\ :sub:`F` and no vault grant)
     - 0
   * - Grant to credit counters, ready flags, busy counts and pops
     - Select by the grant
     - Unchanged
     - 0
   * - Grant to the deficits
     - None
     - Two outcome flops, one through the forwarded outcome gate
     - 0
   * - Grant to the pointers
     - Source pointer: rotated grant, enable from the requests
     - Source pointer unchanged. Output pointer: rotated receive grant,
       enable from the forwarded outcome gate
     - 1, on a short path
   * - Load on the vault's grant
     - Credit, ready and pop selects
     - Also the outcome flop and the forwarded outcome gate
     - 0
   * - Effective deficits to the grant gates
     - None
     - Two or three levels from registers, beside the loop
     - 0

The drop therefore adds no gate level to the loop's worst path. It adds two
gate loads on the vault's grant and one on P\ :sub:`F`, which are estimated
at 5 to 10 ps at SS (on this loop one level costs 30 to 45 ps, and run p2
timed 20 cells of it in about 900 ps). The base plan kept four levels free,
but the base loop has none to spare: run p7 misses setup at SS by 52.3 ps,
in the allocator's ready logic. The drop closes only if the base allocator
that it patches leaves at least 10 ps of setup slack at SS on the paths
through the receive requests and the vault's grant. The synthesis and placed
timing of the drop must report the worst paths through P\ :sub:`F` and
through the vault's grant at SS, and neither has been run.

Run d2 found the drop's worst paths beside the loop, not in it: from a queue
head's ``advanced`` flag, through the release of the reservation that the
popped queue owned, into the ``blocked`` flags of queues at other sources
(-25.2 ps at SS before the ECO, -7.3 ps after its sizing). Each output's
update (no reservation held, or its owner popped) chose the next reservation,
and every queue's four checks (the head that stays, the body's next entry,
the incoming descriptor with and without a pop) then compared that next
state; synthesis put the VC compare and five more levels after the update.
In the drop's RTL each check is taken twice, on the held reservation and on
the claim, into kept nets, and each output's update chooses between the two
results last, as it chooses the next reservation. The flags are loaded with
the same values. At synthesis, without wires, the worst path from
``advanced`` to ``blocked`` went from 647.6 ps in 17 cells to 589.5 ps in
13 cells (four after the update), at 1,896 cells more (133,763 synthesized);
the worst path into ``blocked`` from any register is now the claim's,
683.9 ps (694.1 ps before).

The weighting adds no stage on a flit's path. It changes only which offer is
granted in the SA cycle, and a lone offer is granted whatever the deficits,
so a packet without contention sees the same pipeline at any weights.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pass-through latency without contention
     - Base
     - Drop
     - Bound
   * - Head on ``rx<k>`` to head on ``tx<o>``
     - 9 cycles
     - 9 cycles (planned)
     - 10 cycles

"Without contention" is defined in the interface document, section
"Pass-through latency", in the same terms for both revisions. It excludes a
reservation of the head's output VC held by another packet. Take tx0 idle,
VC REQ0 at 3 credits, and a 5-flit vault head for tx0 on REQ0 while
D\ :sub:`L` > 0. At the boundary the vault is the only waiting head and
lacks credit, so REQ0 is reserved for it, whatever the source pointer. A 1-flit head for tx0 on REQ0 on
rx1 in cycle 0 finds its output, port and credit free, but is masked until
the vault's packet is granted. With 2 credits on the pins in cycle 1 the
vault is granted in cycle 3 and holds tx0 for cycles 3 to 7, so rx1's head is
granted in cycle 8 and reaches tx0 in cycle 14.

The one cycle of margin is left to the pipeline. Moving the group choice
into a stage of its own would use it up and, since the loop would then span
two cycles, lose back-to-back grants, so the plan keeps the choice inside the
SA cycle.

Bench measurement
~~~~~~~~~~~~~~~~~

The share is measured in the sustained workload (``+test=workload``) and
printed as ``FIGURE forwarded_share_pct``, which sign-off reads as
``bench_forwarded_share_pct``. The run first repeats the base revision's
workload at reset weights, writes 0x0000_0002 to every ``WEIGHT`` k and
repeats it at 3:1. It then saturates one transmit port at a time, and last
spreads the vault over several ports.

For each transmit port p, each number n of forwarding receive ports (1, 2
and 4) and each pair of packet lengths (forwarded, local) of the table above,
one phase runs:

- The vault, in both classes, and n receive ports, on all four VCs, send only
  packets for port p, of the phase's forwarded and local lengths. The n
  receive ports are taken in turn from rx(p+1) onward, so every receive port
  forwards in some phase.
- ``TX_IDLE`` is 0, and the far end returns credit after 4 cycles.
- Grants are counted as heads (``tx<p>_head`` with ``tx<p>_valid``), never as
  flits. A head is local when its packet came from the vault and forwarded
  otherwise, by the tag that the bench writes into each packet.
- The window opens at the 16th head on port p after both a vault head and a
  forwarded head have been seen in the phase, and closes after 1,000 heads
  when both lengths are 1 flit, or 400 heads otherwise.
- In the window, port p must carry a flit in every cycle, and the bench's
  vault and receive senders must each have a packet waiting in every cycle.
  A window that fails either is a failure, because the share it gives is not
  the rule's saturated share.

These checks apply to every window of a phase:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Pass when
   * - Grant share
     - 100 times the forwarded heads over all heads lies within 73.5 to
       76.5%
   * - Flit share, printed for each window
     - Within 0.5 points of the table's share for the phase's lengths
       (75.00%, 93.75% or 37.50%)
   * - Share of each forwarding receive port, for n = 2 and 4
     - Its heads differ from the window's forwarded heads divided by n by
       at most one
   * - Longest wait of each source, counted from the window's start
     - Heads of other sources before its next own head are at most the
       bound at 3:1 (3 for the vault, 6 for a receive port)
   * - Each head against the reference model
     - Same source, receive port included

The bench fails when any of these checks fails.

The spread runs follow the phases. At 3:1, every receive port k sends only
to tx k, and the vault sends in both classes to tx0 and tx1 in random order,
then to all four ports, each time with 1-flit, 5-flit and then 1- to 5-flit
packets. Each window is 1,000 heads (400 with 5-flit packets) on every port
that the vault sends to, opened as in a phase. In the four-port workload at
3:1, the heads of each transmit port are counted by group over its
2,400-cycle window.

``forwarded_share_pct`` is the grant share farthest from 75.00% over all 70
windows: the 48 phases, the 6 windows with the vault over two ports, the 12
with the vault over four, and the four ports of the four-port workload. The
run also prints the farthest share of each of these workloads as
``forwarded_share_alone_pct``, ``forwarded_share_spread2_pct``,
``forwarded_share_spread4_pct`` and ``forwarded_share_four_port_pct``, and
gives no share figure when a window was not measured. A spread or four-port
share outside 73.5 to 76.5% fails no run, because the goal judges it through
``forwarded_share_pct``. A spread run fails when such a port does not carry
a flit in every cycle of its window or a packet is wrong.

The phases take about 79,000 cycles and the spread runs about 14,000. The
drop's twelve runs took 224,000 cycles and 6.6 s of simulation together in
the bench of the drop at commit 08bd1c7, within the 40 s that the bench may
take.

The drop's other checks go into the bench's existing runs, which already
number twelve. Their expected values come from the interface document:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Added for the drop
   * - ``workload``
     - The phases, spread runs and four-port shares above.
       ``saturated_tx_load_pct`` is the least load over the four-port
       workload at reset weights and at 3:1, and must stay at 99% or more.
   * - ``latency+idle``
     - The latency test again at 3:1, held to 9 cycles for every flit.
       ``pass_through_latency_cycles`` is the most over both settings, at
       most 10, and the bench clears it at the start of the test. Then the
       case above with the vault holding the reservation of tx0 REQ0: rx1's
       head must be granted in the first cycle after the vault's packet
       leaves tx0 free (on tx0 in cycle 14), and it is excused from the
       figure because it meets contention.
   * - ``axi+dateline``
     - ``WEIGHT`` k reads 0 after reset. Writes with every strobe pattern
       read back, with unlisted bits 0. A write of 3:1 under a saturated
       1:1 stream of 1-flit packets starts a new round in cycle n+2. A
       write of 0x0000_0F00 (1:16) on tx0, a forwarded-only stretch of
       1,000 cycles, a write of 3:1 and then vault traffic as well, are
       checked head by head against the reference model for the next 20
       heads. The same is done from 0x0000_000F (16:1) with the vault alone
       before the write and both groups after it. A write of the value
       already held leaves the round in progress.
   * - ``core_reset+axi_reset``
     - A ``WEIGHT`` write and read in the first AXI cycle after each reset
       ends. The weights survive each reset alone, and after a core reset
       the first round uses the weights written before it.
   * - ``credit_starve``
     - The starvation cases again at 3:1, with the vault both as the head
       short of credit and as the stream of short packets, held to the
       interface's bounds. Then the same after the 1:16 to 3:1 write
       above, held to the bound for the round of a write.

The reference model (``tb/rtr_ref_pkg.sv``) takes the group rule and the
output pointer, so the bench predicts the granted source of every head in a
saturated window and after a weight write. Coverage must reach the fallback
grant, the refill, the new round after a write and the reset load of the
deficits.

The bench is planned to fail each of these faults, planted by hand in
copies of the drop's RTL and kept as patches in ``tests/cases/drop/``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - Run
     - Expected first failure
   * - Deficits count flits: weights of 15 and 5, and each grant takes its
       packet's length
     - ``workload``
     - Grant share of 37.50% in the phase of 5-flit forwarded and 1-flit
       local packets
   * - Output pointer that never moves
     - ``workload``
     - At n = 2 the second receive port gets no heads, and its wait passes
       6
   * - No new round after a weight write
     - ``axi+dateline``
     - 16 vault heads in a row after the write of 3:1 from 1:16, where the
       model gives one

The bench's changes are written, in the drop's bench patch, and its runs
have been made on the RTL. The planted faults above are not written yet.

Model checking
--------------

The credit protocol and the allocation pipeline are model-checked in Murphi.
The models are in ``model/`` and run with ``make model``, outside CI. The
document "Protocol models" gives their sizes and what they leave out. They
found no overflow, no loss of credit and no deadlock in the design as
specified. They found that whole-packet credit lets shorter packets delay a
longer one on the same output without bound under some credit return
patterns. The allocation model now carries the credit reservation, and with
it a head short of credit sees at most 5 grants of other packets on its
output VC at the model's size, while a variant without the reservation fails
that check. They also showed that a reset of one router needs the far end of
each of its links to return credit for every free slot. A Gaillac receive
port does so after its own core reset and whenever its far-end ready input
falls and rises again.

Measured results
----------------

The figures measured on the layout and by the testbench are kept in one
place, the README's results tables, with the run or commit that gave each,
and every run's own figures are in its record under ``runs/``. The planned
figures are given in the sections above.
