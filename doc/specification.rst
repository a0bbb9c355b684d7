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

This is the base revision, which arbitrates round-robin. A later revision
adds weighted arbitration between local and forwarded traffic inside the
allocator, in the same outline, pins and latency bound.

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
     - Macro write, and the descriptor register to the allocator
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
choices and the update closes in one cycle. Descriptors enter through a
register from the receive ports, credit returns through a register at the
east pins, and read addresses leave through the RA register, so the loop
holds only short wires in the centre. About four gate levels of the loop are
kept free for the weighted arbitration of the later revision.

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

The reservation state is registered, and the mask that it applies comes
from registers only, so it adds one gate at the requests and nothing after
the credit comparison or the arbiters. The search for the first waiting
head starts and ends at registers, beside the loop.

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
The cell has only a QN output, so the chains invert. Each chain ends on an
AXI register that reset clears and that changes only on an AXI write (a
configuration bit or the write response flag), so ``scan_out`` is known from
the end of reset. ``scan_en`` drives the
test enable of the one clock gate, so a shift reaches the AXI flops too. The
RTL carries the scan ports with ``scan_out`` tied low and ``scan_in``
unconnected. Shift runs at 100 MHz in mode ``shift``.

Floorplan
---------

The die is a 1.5:1 rectangle with its long side west to east, because flits
flow from the west edge to the east edge. The core is planned at about
238 x 159 um and will be fixed from the first placed run.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Region
     - x (um)
     - Contents
   * - West band
     - 0 to 20
     - Receive pins, input registers, RX1 logic, write registers for macro A
   * - Macro band
     - 20 to 92
     - Four rows of five macros, rx0 to the north and rx3 to the south, with
       three cell-free routing gaps of about 8 um between rows
   * - Centre
     - 92 to 160
     - Crossbar and allocator, with the vault queues along the north edge
       and the AXI registers and clock gate along the south edge
   * - East band
     - 160 to 238
     - Correction, staging queues, output registers, credit input
       registers, transmit pins

Each macro row is A (R0), B (MY), channel, C (R0), D (MY), channel, E (R0).
The mirrored pairs abut, so each channel serves the pin faces of two macros
and holds their write drivers and read registers. Channels are at least
15 um wide, because ASAP7 rows under 14 um beside a macro get no tap cells.
Over a macro only M5 to M7 are free, so the 320-bit word crosses each row
once on M6. Each gap between rows adds about 300 horizontal tracks on M2, M4
and M6.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Ports
     - Pins
   * - West
     - Link receive 0 to 3 with their credit outputs and far-end ready
       inputs
     - 4 x 266 = 1,064
   * - East
     - Link transmit 0 to 3 with their credit inputs
     - 4 x 265 = 1,060
   * - North
     - Vault in and vault out
     - 294 + 293 = 587
   * - South
     - AXI4-Lite, clocks, resets and scan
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

``vault_in_ready`` comes straight from a register and promises one free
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

Outline
~~~~~~~

Utilization counts placed cells, tap cells and macros over the core area, on
the final routed database. The synthesized area understates the placed
area, because scan flops and then tap cells, the clock tree and repair add
about 15%. The plan takes about 11,000 um\ :sup:`2` of placed standard cells
and 20 x 8.36 x 33.6 = 5,618 um\ :sup:`2` of macros. At 44% that needs
16,618 / 0.44 = 37,770 um\ :sup:`2`, and at 1.5:1 a core of about
238 x 159 um. The flop estimate above points to more: 8,500 um\ :sup:`2` of
flops and about 2,300 um\ :sup:`2` of logic, plus 15%, give about
12,400 um\ :sup:`2` of placed cells and a core of about 248 x 165 um. Both are estimates. The
outline is fixed from the utilization of the first placed run.

The macro band height checks against the core: four rows of 33.6 um and
three gaps of 8 um take 158.4 um.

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

Later revision: weighted arbitration
------------------------------------

The later revision is not built yet. It keeps the base revision's outline,
pins, pass-through latency bound and limits, and changes only how each
transmit port chooses among the sources that offer it. The ejection output
stays round-robin.

The sources of a transmit port fall into two groups: forwarded traffic
(receive ports 0 to 3) and local traffic (the vault). Each transmit port
holds one weight and one deficit for each group, not one for each source.
Deficits count grants, because the target is a share of grants.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State per transmit port
     - Meaning
   * - Forwarded weight W\ :sub:`F`, local weight W\ :sub:`L`
     - 1 to 16, from register ``WEIGHT`` k
   * - Forwarded deficit D\ :sub:`F`, local deficit D\ :sub:`L`
     - Grants left to the group in the current round, 0 to 16
   * - Output round-robin pointer
     - As in the base revision, used among the receive ports

In a cycle in which the port is free and at least one source offers it, a
group is pending when at least one of its sources offers the port. If a
pending group has a deficit above 0, the deficits are used as they are.
Otherwise both are reloaded to their weights in that cycle, before the
choice. The port then grants the local group if it is pending and its
deficit is above 0, and the forwarded group otherwise. Within the forwarded
group the receive port is chosen round-robin among those that offer the
port, with the output pointer of the base revision. The granted group's
deficit falls by one, and the other keeps its value. Cycles without a grant
change no deficit.

Every free port with an offer therefore grants in that cycle, as in the
base revision, so the rule is work-conserving: a group without credit is
not pending and cannot hold up the other, and a response never waits on
request credit. No weight is 0, so no group is shut out. A group that is
idle does not save up grants, because its deficit is reloaded with the
other's once the pending group has used its own. When both groups keep
offering the port, every round has W\ :sub:`F` forwarded grants and
W\ :sub:`L` local grants, whatever the number of receive ports that offer
it. At 3:1 the vault gets 25% of the grants with one, two or four
forwarding receive ports.

A weight and a deficit for each of the five sources would not hold the
share. With a weight of 3 on each receive port and 1 on the vault, two
busy receive ports take 6 grants in each round of 7 and the vault 14%, and
four take 12 of 13 and leave the vault 8%. The ratio then follows the
number of active receive ports, which no fixed setting can follow.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x010 + 4k
     - ``WEIGHT`` k
     - RW
     - 0
     - [3:0] forwarded weight less 1, [11:8] local weight less 1, for
       transmit port k

The registers live in the AXI domain with the other configuration and
clear under the same rule. A new weight is used from the port's next
reload, so it may be written under traffic. The reset value gives each
group a weight of 1.

The group choice joins the allocation loop after the offers. The deficits
and their zero flags are registered, and the next deficits are computed for
both possible outcomes one cycle ahead, so only a select follows the grant.

The later revision's bench must show the share with more than one
forwarding source, because a single receive port gives 3:1 with a weight
for each source as well. With ``WEIGHT`` at 3:1 and 5-flit and 1-flit
packets mixed, one transmit port is saturated by the vault and by one, two
and then four receive ports in turn. Over each phase of at least 1,000
grants the vault's share must be 25% within 2 percentage points, and the
port must carry at least 99% of the cycles. In a further phase the vault
has nothing to send, and the receive ports must take every cycle.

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

Each figure names the run that gave it. Runs p1 and p2 are recorded in
``runs/``, and the bench figures come from ``signoff run --only
lock,design,bench,coverage,mutants`` at commit a58f1e5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Planned
     - Measured
     - Run
   * - Standard cells as placed
     - about 46,000
     - 126,720
     - p2
   * - Flip-flops
     - about 23,500 (estimate)
     - 23,577, before the far-end ready inputs and the credit reservation
       (about 200 more)
     - p1, p2
   * - ``TX_STAGE_ENTRIES``
     - 1
     - 1 (127,666 synthesized cells; 131,982 with 2)
     - trial synthesis
   * - Core outline (um)
     - about 238 x 159
     - 290.088 x 191.970
     - p1, fixed from then on
   * - Utilization
     - 44%
     - 44.2% (placed)
     - p2
   * - Pass-through latency (cycles)
     - 9
     - 9
     - bench ``latency``
   * - Saturated transmit load
     - at least 99%
     - 100%
     - bench ``workload``
   * - Static IR drop (mV)
     - at most 21
     - not yet run (needs routing)
     -
   * - SLVT share
     - at most 28%
     - 5.0% (placed)
     - p2
   * - Murphi models
     - no error, no deadlock
     - no error, no deadlock; a head short of credit passed over by at most
       5 grants at the model's size
     - ``make model`` at 29a8c04
