Gaillac-RTR interface
=====================

Gaillac-RTR is the pass-through chaining router of a stacked memory cube's
logic die. Packets arrive on four link receive ports and from the vault, and
leave on four link transmit ports or to the vault. This document gives what
you can see at the ports and registers of the top module ``gaillac_rtr``, in
enough detail to check the block from its pins.

Cycle numbers count core clock cycles. An AXI cycle is the two core cycles
between two rising edges of the AXI clock. An AXI edge is the rising edge of
``clk`` that ends a core cycle in which ``clk_div_en`` is high.

The block has two revisions with the same ports. The base revision
arbitrates round-robin. The revision ``drop`` adds weighted arbitration
between forwarded and local packets at the transmit ports. Rows and
sections marked "revision drop only" apply to it alone, and everything else
applies to both, so you can check either revision from this document.

Ports
-----

In the tables, ``<k>`` is a link number from 0 to 3. Core inputs are sampled
at the rising edge of ``clk`` that ends the cycle. Core outputs come straight
from registers unless the timing column says otherwise. The timing column
also gives the share of the cycle that the logic outside the block may use
(its input or output delay). The module header lists the ports in the order
of the tables.

The module has one parameter, ``TX_STAGE_ENTRIES`` (1 or 2), the depth of
each transmit port's staging queue. It changes no behaviour at the ports
other than what the staging queue section states.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 50 24

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz in functional mode and 100 MHz in scan shift
     - root of the block's one clock tree
   * - ``clk_div_en``
     - in
     - 1
     - High in the core cycle that ends with a rising edge of the 500 MHz
       AXI clock, low in the other. It enables the AXI clock gate.
     - sampled at ``clk``, 400 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous. It also holds
       ``vault_in_ready`` low within the cycle.
     - sampled at ``clk``, 150 ps
   * - ``axi_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, synchronous
     - sampled at AXI edges, 900 ps
   * - ``scan_en``
     - in
     - 1
     - Test enable of the AXI clock gate, and scan shift enable once the
       chains are inserted. Low in functional mode.
     - static in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs. Not connected in the RTL.
     - shift mode only
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Tied low in the RTL. In the final netlist each
       follows the last flop of its chain, which has no reset, so its value
       in functional mode has no meaning.
     - shift mode only

Link receive port k (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 50 24

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``rx<k>_flit``
     - in
     - 256
     - Flit data, four 64-bit words
     - 400 ps
   * - ``rx<k>_head``
     - in
     - 1
     - First flit of a packet
     - 400 ps
   * - ``rx<k>_tail``
     - in
     - 1
     - Last flit of a packet. Stored, but framing is taken from the length
       field.
     - 400 ps
   * - ``rx<k>_vc``
     - in
     - 2
     - VC of the flit, {class, dateline VC}
     - 400 ps
   * - ``rx<k>_valid``
     - in
     - 1
     - A flit is present
     - 400 ps
   * - ``rx<k>_credit``
     - out
     - 4
     - Bit v is high for one cycle for each freed slot of VC v
     - registered, 400 ps
   * - ``rx<k>_far_ready``
     - in
     - 1
     - High while the far end's transmitter is out of reset and counts
       credits. Credits are returned only while it is high.
     - 400 ps

Link transmit port k (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 50 24

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``tx<k>_flit``
     - out
     - 256
     - Flit data after correction
     - registered, 400 ps
   * - ``tx<k>_head``
     - out
     - 1
     - First flit of a packet
     - registered, 400 ps
   * - ``tx<k>_tail``
     - out
     - 1
     - Last flit of a packet
     - registered, 400 ps
   * - ``tx<k>_vc``
     - out
     - 2
     - Output VC, {class, dateline VC}
     - registered, 400 ps
   * - ``tx<k>_valid``
     - out
     - 1
     - A flit is present. The other ``tx<k>`` outputs have no meaning while
       it is low.
     - registered, 400 ps
   * - ``tx<k>_credit``
     - in
     - 4
     - Bit v high in a cycle returns one credit for downstream VC v
     - 400 ps

Vault port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 50 24

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``vault_in_flit``
     - in
     - 288
     - Protected flit from the vault
     - 550 ps
   * - ``vault_in_head``
     - in
     - 1
     - First flit of a packet
     - 550 ps
   * - ``vault_in_tail``
     - in
     - 1
     - Last flit of a packet (framing is taken from the length field)
     - 550 ps
   * - ``vault_in_class``
     - in
     - 1
     - Class of the flit, 0 request, 1 response
     - 550 ps
   * - ``vault_in_valid``
     - in
     - 1
     - A flit is offered
     - 550 ps
   * - ``vault_in_ready``
     - out
     - 2
     - Bit c is high while the injection queue of class c can take a flit
     - registered, then gated by ``rst_n``, 550 ps
   * - ``vault_out_flit``
     - out
     - 288
     - Protected flit to the vault, as stored
     - registered, 550 ps
   * - ``vault_out_head``
     - out
     - 1
     - First flit of a packet
     - registered, 550 ps
   * - ``vault_out_tail``
     - out
     - 1
     - Last flit of a packet
     - registered, 550 ps
   * - ``vault_out_class``
     - out
     - 1
     - Class of the flit
     - registered, 550 ps
   * - ``vault_out_valid``
     - out
     - 1
     - A flit is offered
     - registered, 550 ps
   * - ``vault_out_ready``
     - in
     - 1
     - The vault takes the offered flit
     - 550 ps

AXI4-Lite port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every AXI input is sampled at AXI edges, and every AXI output changes only
after an AXI edge. The logic outside may use 900 ps of the 2,000 ps AXI
cycle on each side. There are no PROT signals.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 50 24

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``axi_awaddr``
     - in
     - 12
     - Write byte address, bits [1:0] ignored
     - 900 ps
   * - ``axi_awvalid``
     - in
     - 1
     - Write address valid
     - 900 ps
   * - ``axi_awready``
     - out
     - 1
     - Write address ready, high while no write address is held
     - registered, 900 ps
   * - ``axi_wdata``
     - in
     - 32
     - Write data
     - 900 ps
   * - ``axi_wstrb``
     - in
     - 4
     - Byte strobes, honoured
     - 900 ps
   * - ``axi_wvalid``
     - in
     - 1
     - Write data valid
     - 900 ps
   * - ``axi_wready``
     - out
     - 1
     - Write data ready, high while no write data is held
     - registered, 900 ps
   * - ``axi_bresp``
     - out
     - 2
     - Write response, OKAY (2'b00) or SLVERR (2'b10)
     - registered, 900 ps
   * - ``axi_bvalid``
     - out
     - 1
     - Write response valid
     - registered, 900 ps
   * - ``axi_bready``
     - in
     - 1
     - Write response ready
     - 900 ps
   * - ``axi_araddr``
     - in
     - 12
     - Read byte address, bits [1:0] ignored
     - 900 ps
   * - ``axi_arvalid``
     - in
     - 1
     - Read address valid
     - 900 ps
   * - ``axi_arready``
     - out
     - 1
     - Read address ready
     - 900 ps
   * - ``axi_rdata``
     - out
     - 32
     - Read data
     - registered, 900 ps
   * - ``axi_rresp``
     - out
     - 2
     - Read response, OKAY (2'b00) or SLVERR (2'b10)
     - registered, 900 ps
   * - ``axi_rvalid``
     - out
     - 1
     - Read response valid
     - registered, 900 ps
   * - ``axi_rready``
     - in
     - 1
     - Read response ready
     - 900 ps

``axi_bvalid`` and ``axi_rvalid`` are also forced low within the cycle while
``axi_rst_n`` is low. No other output follows ``axi_rst_n`` within the cycle.

Flits and packets
-----------------

A link flit has 256 bits in four 64-bit words. Word j is bits 64j+63:64j. A
packet has 1 to 5 flits, and its first flit (the head) carries the header in
word 0:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of word 0
     - Field
     - Meaning
   * - [2:0]
     - destination
     - Destination cube ID
   * - [6:4]
     - length
     - Packet length in flits, 1 to 5
   * - [3], [63:7]
     - payload
     - Carried unchanged, like words 1 to 3 and every later flit

Lengths 0, 6 and 7 are not allowed and are not checked. The router's
behaviour after such a head is undefined.

The VC value on ``rx<k>_vc`` and ``tx<k>_vc`` is {class, dateline VC}. It is
also the index v of the credit bits.

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - v
     - Class
     - Dateline VC
     - Name
   * - 0
     - 0
     - 0
     - request VC0
   * - 1
     - 0
     - 1
     - request VC1
   * - 2
     - 1
     - 0
     - response VC0
   * - 3
     - 1
     - 1
     - response VC1

Framing on the links
~~~~~~~~~~~~~~~~~~~~

A sender puts the flits of a packet on consecutive cycles, all on the same
VC, with ``valid`` high in each. The router keeps this rule on its transmit
ports. After reset a receive port waits for a head. It drops every valid
flit with ``rx<k>_head`` low, counting it in ``RX_DROPPED``, and takes the
first valid flit with ``rx<k>_head`` high as a head. From then on it frames
packets by length alone. It takes the next length minus one valid flits as
the rest of the packet and the valid flit after them as the next head,
whatever their head and tail bits show.

Because the router forwards a packet before its tail has arrived, a gap
inside a packet on a receive port is a sender error and leaves the packet's
later flits undefined.

Protected flit and buffer word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The vault port carries protected flits of 288 bits. The receive ports build
the same layout by encoding each data word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Contents
   * - [255:0]
     - Data, words 0 to 3
   * - [256+8j+7:256+8j]
     - Check byte j, protecting data word j (j = 0 to 3)

Each receive port stores a flit as a 320-bit buffer word across five 64-bit
macros. Macro m holds bits 64m+63:64m.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Contents
   * - [287:0]
     - Protected flit
   * - [313:288]
     - Sideband, 26 bits
   * - [319:314]
     - Sideband check bits, c0 at bit 314 and c5 at bit 319

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Sideband bits
     - Field
   * - [0]
     - Head, as received
   * - [1]
     - Tail, as received
   * - [3:2]
     - Input VC
   * - [5:4]
     - Output VC
   * - [8:6]
     - Output port (0 to 3 transmit, 4 vault)
   * - [11:9]
     - Length
   * - [25:12]
     - Zero

The sideband is only checked and counted. Head, tail and VC on a transmit
port come from the grant, never from the stored bits.

SEC-DED codes
~~~~~~~~~~~~~

Each data word uses a (72,64) Hamming code extended by an overall parity
bit. Number the code positions 1 to 71. Check bits c0 to c6 sit at positions
1, 2, 4, 8, 16, 32 and 64. Data bits d0 to d63 fill the other positions in
increasing order, so d0 is at 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9 and d63 at
71. Check bit ci is the XOR of the data bits whose position has bit i set.
Check bit c7 is the XOR of d0 to d63 and c0 to c6. The check byte is {c7, c6,
..., c0} with c0 at bit 0.

To decode, form s[6:0] as the stored c6..c0 XOR the recomputed ones, and p as
the XOR of all 72 stored bits.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - p
     - s
     - Outcome
   * - 0
     - 0
     - No error
   * - 1
     - 0
     - Single error in c7, corrected (data unchanged)
   * - 1
     - a power of two
     - Single error in that check bit, corrected (data unchanged)
   * - 1
     - other, at most 71
     - Single error in the data bit at position s, corrected
   * - 1
     - above 71
     - Uncorrectable
   * - 0
     - not 0
     - Double error, uncorrectable

The sideband uses the same construction with 26 data bits at positions 3 to
31 (skipping 4, 8 and 16), check bits c0 to c4 at positions 1, 2, 4, 8 and
16, and c5 as the overall parity. Every syndrome value is a valid position
here, so p = 1 always means a corrected single error.

You can check an encoder against these values:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Code
     - Data
     - Check bits
   * - word
     - 64'h0000_0000_0000_0001
     - 8'h83
   * - word
     - 64'h8000_0000_0000_0000
     - 8'hC7
   * - word
     - 64'h0123_4567_89AB_CDEF
     - 8'h9C
   * - word
     - 64'hFFFF_FFFF_FFFF_FFFF
     - 8'hFF
   * - sideband
     - 26'h000_0001
     - 6'h23
   * - sideband
     - 26'h3FF_FFFF
     - 6'h3F

Data errors
~~~~~~~~~~~

A transmit port corrects each of the four words and the sideband. A flit
with at least one corrected single error and no uncorrectable one is counted
in ``TX_CORRECTED``. A flit with an uncorrectable error in any word or in the
sideband is counted in ``TX_UNCORRECTABLE`` and still sent. Its words with a
single error are corrected and its words with an uncorrectable error are sent
as stored. Framing (head, tail, VC, valid) is unaffected.

The vault port corrects word 0 of every injected head before it reads the
destination and the length, so a single error there changes neither the
route nor the framing. The flit itself is queued as it was received. A
transmit port therefore corrects and counts the error as usual, and a flit
returned to the vault leaves with the error in place. A head whose word 0
has an uncorrectable error is decoded from the bits as received.

Flits to the vault are ejected with their stored 288 bits unchanged, so the
vault corrects them. Their sideband is not checked and they are not counted
in any error counter. A vault flit with wrong check bytes therefore reaches a
transmit port as a data error there.

Routing
-------

The head's destination d selects the output. If d equals ``CUBE_ID`` the
packet goes to the vault (output 4). Otherwise it goes to transmit port
``ROUTE[2d+1:2d]``. A transmit port may be the link the packet came in on,
and a vault packet addressed to the own cube returns to the vault.

The output VC on transmit port o is {class, in_dateline | ``DATELINE[o]``}.
The class is bit 1 of the input VC, or ``vault_in_class`` for a vault packet.
The input dateline bit is bit 0 of the input VC, or 0 for a vault packet. A
packet that has crossed a dateline therefore stays on VC1 of its class. A
packet to the vault keeps only its class, on ``vault_out_class``.

A packet uses the configuration in effect in its head's lookup cycle, which
is the cycle after the head is on the ``rx<k>`` pins or transferred on
``vault_in``. The configuration section below gives the cycle in which a
write takes effect.

Pass-through latency
~~~~~~~~~~~~~~~~~~~~

A head on ``rx<k>`` in cycle 0 is on ``tx<o>`` in cycle 9 when it meets no
contention, in either revision. That means that all of these hold in cycle
3, in which it is allocated:

- Receive port k has no other packet waiting or being sent.
- Output o holds no packet, its staging queue holds no flit, no idle is due
  on it, and no other source offers it.
- The output VC holds credit for the whole packet, and no other packet holds
  the reservation of that output VC.

Later flits follow one per cycle. The specification's bound is 10 cycles. A
reservation held by another packet is contention even when the head's
output, port and credit are free, because the head is not offered until the
reserving packet has been granted. Packets from the vault
are offered only once their tail is in the injection queue, and their
latency is not part of the bound.

Credit protocol
---------------

Each link carries 32 credits per VC, one per buffer slot of that VC at the
receiving end.

Transmit credits
~~~~~~~~~~~~~~~~

The router holds four 6-bit credit counters per transmit port, one per
downstream VC. A counter is 0 after reset and rises by one for each cycle in
which the matching ``tx<k>_credit`` bit is high. A packet of length L is
granted on VC v only when the counter of v holds at least L, and the grant
subtracts L. The far end returns at most 32 credits more than the flits it has
received on a VC, so a counter never exceeds 32.

A credit bit is registered at the pins and added one cycle later. With r = 1
when ``tx<k>_credit[v]`` was high in cycle t-1 and g = L when a packet of
length L was granted on VC v in cycle t, the counter at the end of cycle t is
its value at the start of cycle t plus r minus g. The grant in cycle t is
judged on the value at the start of cycle t, which does not yet include r.
Both changes always take effect, so a credit returned in the cycle that a
grant consumes credits is never lost. A credit on the pins in cycle c can be
used by a grant in cycle c+2, and the head of that packet can be on
``tx<k>`` in cycle c+8 at the earliest. While ``rst_n`` is low the credit
inputs are ignored.

The far end must return each credit on ``tx<k>_credit`` at most 20 cycles
after its flit was on the ``tx<k>`` pins. With that delay a transmit port
sends back-to-back 5-flit packets on one VC at one flit per cycle.

Receive credits
~~~~~~~~~~~~~~~

A slot of VC v is freed when its flit is read from the buffer, and
``rx<k>_credit[v]`` pulses two cycles later. Without contention a flit on the
``rx<k>`` pins in cycle 0 gives its credit pulse in cycle 6. Each bit pulses
at most once per cycle, and a port frees at most one slot per cycle.

Credits are returned only while the far end is ready.
``rx<k>_far_ready`` is registered at the pins like the other link inputs,
and ``rx<k>_credit[v]`` can be high in cycle t only when
``rx<k>_far_ready`` was high in cycle t-2. Each VC keeps the number of
credits that it owes the far end:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Owed count of VC v
   * - A cycle with ``rst_n`` low
     - Set to 32
   * - A slot of VC v freed
     - Plus one
   * - A pulse of ``rx<k>_credit[v]``
     - Minus one
   * - A cycle in which the registered ``rx<k>_far_ready`` is low
     - Set to the free entries of VC v, that is 32 less the flits of VC v
       accepted and not yet read

While the registered ``rx<k>_far_ready`` is high, each VC pays one credit
per cycle whenever its count is above 0 or a slot is freed in that cycle, so
no credit is lost.

After ``rst_n`` rises, each receive port returns 32 credits per VC and then
one per freed slot. Let r be the first cycle in which ``rst_n`` is high and
s the later of r and the first cycle in which ``rx<k>_far_ready`` is high.
``rx<k>_credit`` is 4'b1111 in each of 32 consecutive cycles, the first of
which is no earlier than cycle s+2 and no later than cycle s+4, provided
``rx<k>_far_ready`` stays high. A neighbour that leaves reset long after the
router therefore still receives every start-up credit. Each slot of VC v
freed during the burst keeps bit v high for one more cycle after it. A head
accepted in cycle r reaches the buffer before the sender holds any credit,
and its slot is returned like any other. A sender may send up to 32 flits
of each VC from cycle r on, before the burst, and counts them against its
32 credits.

When ``rx<k>_far_ready`` falls while the router runs, the far end has been
reset and its counters cleared. No credit is returned from two cycles after
the fall until two cycles after it rises again, and in the meantime the
owed count of each VC follows its free entries. Once it rises, the port
returns one credit for each free entry, then one per slot freed, so the far
end again holds exactly the free slots of each VC. Flits that arrive while
``rx<k>_far_ready`` is low are taken as usual, and their slots are counted as
used. The rules for driving the input are in "Gaillac-RTR integration
notes", section "Resets".

The port keeps its framing when ``rx<k>_far_ready`` falls. If the far end
was reset in the middle of a packet, the port takes the next valid flits,
whatever their head bits, as the rest of that packet, and the framing of
the link is lost until a core reset of this router.

Vault handshake
---------------

Into the router
~~~~~~~~~~~~~~~

A flit of class c transfers in a cycle in which ``vault_in_valid`` and
``vault_in_ready[c]`` are both high, where c is ``vault_in_class``. In any
other cycle the ``vault_in`` inputs are ignored, so an offer that is refused
has no effect and the vault may change the offered flit and class from
cycle to cycle.

Each class has its own injection queue of 8 flits. ``vault_in_ready[c]``
comes from a register and is gated by ``rst_n`` within the cycle, so it is
low in every cycle in which ``rst_n`` is low. In cycle t it promises this:

- High in cycle t means that queue c has a free entry in cycle t, counting
  every flit transferred before cycle t. A flit of class c offered in cycle
  t transfers.
- Once high, it stays high until a flit of class c transfers or ``rst_n``
  falls, and it is low in the cycle in which ``rst_n`` falls. It may fall in
  the cycle after a transfer of class c, and it rises at the earliest in the
  cycle after an entry is freed.

The vault's ``vault_in_valid``, ``vault_in_class`` and ``vault_in_flit``
must not depend on ``vault_in_ready`` within the cycle. The vault samples
ready at the end of each cycle and decides its offer for the next cycle
from that sample and from its own offer:

- It may offer class c in cycle t+1 when ready[c] was high in cycle t. The
  offer is sure to transfer when no flit of class c transferred in cycle t.
  After a transfer of class c in cycle t it may be refused, and the vault
  learns this from ready[c] low at the end of cycle t+1.
- A flit transferred in cycle t if and only if the vault offered it and
  ready of its class was high in cycle t.
- The vault must not repeat a refused offer of one class while it has a
  flit of the other class to send whose ready was high in the previous
  cycle. A waiting request then delays a response by at most one cycle, and
  never blocks it.

The vault may start a packet of class c in any cycle in which it may offer
class c. It need not wait for room for the whole packet, because every
packet ahead of it in queue c is whole, and the queue holds more flits than
the longest packet, so the rest is taken once those packets are granted.
Flits of the two classes may interleave. Within one class the flits of a
packet come in order, starting with a flit that has ``vault_in_head``
high, and the port frames each class by the length in its head. The vault
may pause between flits of a packet. A packet is offered for allocation
once its tail is in the queue.

To the vault
~~~~~~~~~~~~

A flit transfers in a cycle in which ``vault_out_valid`` and
``vault_out_ready`` are both high. Once ``vault_out_valid`` is high, the flit,
head, tail and class stay unchanged until the transfer. Packets leave whole
and are never interleaved, but a packet's flits may be separated by cycles
with ``vault_out_valid`` low. With ``vault_out_ready`` held high the port
delivers one flit per cycle sustained. The vault must take every flit within
a bounded time, whatever its class and whatever the state of ``vault_in``.

The ejection queue holds 12 flits. The router grants a packet to the vault
only when the queue has room for the whole packet, so it never overflows.

Staging queue and idle cycles
-----------------------------

When ``TX_IDLE`` is N > 0, each transmit port inserts an idle cycle (a cycle
with ``tx<k>_valid`` low) for the far end's clock compensation. The port
counts the flits sent since its last cycle without a flit. Once the count
reaches N, an idle is due, and the port takes it in the first cycle in which
the flit due on the output is a head, or no flit is due, and in which its
staging queue has a free entry. Any cycle without a flit counts as the idle
and restarts the count. A packet is never split by an idle.

A head that meets the idle waits in the staging queue, and the flits behind
it pass through the queue in order until a cycle comes with no flit due,
which empties one entry. When the queue fills, the router leaves the port's
next packet boundary empty for exactly one cycle, which drains one entry, so
each idle costs the port one cycle. The queue is bypassed when empty and adds
no latency.

For N of 16 or more, no run of consecutive cycles with ``tx<k>_valid`` high
is longer than N + 4. With ``TX_IDLE`` = 0 no idle is inserted. Idle cycles
are not counted in ``TX_FLITS``.

Register map
------------

Registers are 32 bits wide at byte addresses. Unlisted bits read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CUBE_ID``
     - RW
     - 0
     - [2:0] own cube ID
   * - 0x004
     - ``ROUTE``
     - RW
     - 0
     - [2d+1:2d] transmit port for destination cube d, d = 0 to 7
   * - 0x008
     - ``DATELINE``
     - RW
     - 0
     - [k] transmit port k crosses the ring's dateline
   * - 0x00C
     - ``TX_IDLE``
     - RW
     - 0
     - [15:0] idle interval in core cycles, 0 for none
   * - 0x010 + 4k
     - ``WEIGHT`` k (revision drop only)
     - RW
     - 0
     - [3:0] forwarded weight W\ :sub:`F` less 1, [11:8] local weight
       W\ :sub:`L` less 1, for transmit port k. In the base revision these
       four addresses are unlisted.
   * - 0x100 + 4k
     - ``RX_FLITS`` k
     - RO
     - 0
     - Flits accepted by receive port k
   * - 0x110 + 4k
     - ``TX_FLITS`` k
     - RO
     - 0
     - Flits sent on transmit port k
   * - 0x120 + 4k
     - ``TX_CORRECTED`` k
     - RO
     - 0
     - Flits sent on port k with a corrected single error and no
       uncorrectable one
   * - 0x130 + 4k
     - ``TX_UNCORRECTABLE`` k
     - RO
     - 0
     - Flits sent on port k with an uncorrectable error in any word or the
       sideband
   * - 0x140 + 4k
     - ``RX_DROPPED`` k
     - RO
     - 0
     - Flits dropped by receive port k while it waits for the first head
       after reset
   * - 0x150
     - ``VAULT_IN_FLITS``
     - RO
     - 0
     - Flits accepted from the vault
   * - 0x154
     - ``VAULT_OUT_FLITS``
     - RO
     - 0
     - Flits delivered to the vault

The reset value of ``WEIGHT`` k gives both groups a weight of 1, and 3:1
forwarded to local is 0x0000_0002. The configuration registers (four in the
base revision, eight in the revision drop) live in the AXI domain. The 22 counters are
32 bits wide, wrap, live in the core domain and clear with ``rst_n``. A flit
ignored during reset is not counted anywhere.

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Outcome
   * - Write to a RW register
     - Bytes with their strobe set are written, response OKAY
   * - Write to a RO register
     - Ignored, response SLVERR
   * - Write to an unlisted address
     - Ignored, response SLVERR
   * - Read of a listed register
     - Its value, response OKAY
   * - Read of an unlisted address
     - 0, response SLVERR

The slave takes a write address and its data independently, in either
order or at the same AXI edge, as AXI4-Lite allows. It has room for one
address and one data beat (with its strobes). ``axi_awready`` is high in
every AXI cycle in which it holds no address, and ``axi_wready`` in every AXI
cycle in which it holds no data. Both come from registers and never follow
the master's valids within the cycle. An address or data beat is taken at an
AXI edge at which its valid and its ready are both high.

The write is performed at the first AXI edge at which the slave has both
the address and the data, each either held or taken at that edge, and no
write response is pending after that edge (``axi_bvalid`` is low, or
``axi_bready`` is high at that edge). The held address and data are then
released, so each ready is high again in the next AXI cycle. The write
response is valid in the AXI cycle after the performing edge and is held
until ``axi_bready`` is high at an AXI edge. A master that offers an address
and its data at the same edge, with both readies high and no response
pending, sees the response in the next AXI cycle, as before. Back-to-back
writes then run at one write per AXI cycle while ``axi_bready`` stays high.
A second address offered while an address is held waits, since
``axi_awready`` is low; the same holds for data.

``axi_arready`` is high in every AXI cycle in which no read response is
pending, whatever ``axi_arvalid`` shows. The read response is valid in the
AXI cycle after the accepting edge, and is held until ``axi_rready`` is high
at an AXI edge. A counter read while the core is in reset is the one
exception, given under reset behaviour. ``axi_rdata`` has no meaning while
``axi_rvalid`` is low and can change in those cycles, for example while a
counter read is held.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more sources with packets for one output
     - At the vault output, and at every output in the base revision,
       round-robin over the sources that offer the output. The transmit
       ports of the revision drop follow section "Weighted arbitration
       (revision drop only)" below, and the rest of this row holds for them
       too. The pointer
       moves past the source granted. A packet holds its output and its
       source for its length, so packets are sent whole and never
       interleaved. The next packet's head can follow a tail with no idle
       cycle. A source that offers the output at every grant of it to
       another source is granted after at most four such grants. A packet
       is offered only while its output VC holds credit for the whole
       packet. When the output is at a packet boundary and its first
       packet in round-robin order, counted whether or not it has credit,
       lacks credit, that output VC is reserved for it. No other packet is
       granted on the reserved VC until the reserving packet has been
       granted, and the output's other VCs carry on. Shorter packets can
       therefore no longer take every credit as it returns. A packet that
       arrives while its VC, or its vault class, holds no other packet joins
       this search a cycle after its first chance of a grant, so a head on
       ``rx<k>`` in cycle 0 joins it in cycle 4. The bound is given in
       "Gaillac-RTR specification", section "Fairness".
   * - One source with packets for several outputs
     - The source offers one packet at a time. Among its VCs (or classes)
       whose head packet has a free output and enough credit, it picks
       round-robin, so a VC that is eligible at every grant of the source
       to another VC is picked after at most three such grants. Packets of one VC leave in arrival order. Packets of
       different VCs may overtake each other.
   * - A credit returned in the cycle a grant consumes credit
     - Both take effect, as the transmit credit arithmetic states.
   * - AXI write performed at the AXI edge that accepts a read of the same
       register
     - The read returns the old value. The write takes effect as usual.
   * - Configuration write under traffic
     - Let the AXI edge that performs the write end core cycle n. The new
       value is used by every head whose lookup cycle is n+2 or later, that
       is a head on ``rx<k>`` or transferred on ``vault_in`` in cycle n+1
       or later. Every earlier packet keeps the route and VC of its own
       lookup, even when it leaves after the write. A new ``TX_IDLE`` is used
       from cycle n+2, so an idle that it makes due is on the ``tx<k>``
       pins from cycle n+3.
   * - ``WEIGHT`` write under traffic (revision drop only)
     - Let the AXI edge that performs the write end core cycle n. If the
       write changes ``WEIGHT`` k, transmit port k starts a new round in
       cycle n+2. The choice in that cycle takes D\ :sub:`F` and
       D\ :sub:`L` at the new weights, and the rest of the old round is
       dropped. A write of the value already held changes nothing. A write
       therefore has taken effect once its response has been accepted.
   * - Counter read under traffic
     - The order between the read and events on the pins within 8 cycles
       of the accepting AXI edge is free. A counter read after 16 cycles
       without traffic on its port is exact. A read accepted before
       ``rst_n`` falls returns a count from before the reset.
   * - Counter read while ``rst_n`` is low, or at the first AXI edge after
       it rises if an AXI edge fell while it was low
     - Held, as given under reset behaviour.

Routes and dateline bits may only change while the ring is drained or held
in reset, because the deadlock argument assumes a fixed configuration.
Changing them under traffic gives the outcome above, but freedom from
deadlock is then not assured. Weights may change under traffic.

Weighted arbitration (revision drop only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each transmit port k chooses between two groups, forwarded packets (from
receive ports 0 to 3) and local packets (from the vault), with weights
W\ :sub:`F` and W\ :sub:`L` from ``WEIGHT`` k. It keeps a deficit for each
group, D\ :sub:`F` and D\ :sub:`L`. In a cycle in which the port is free
and offered, the vault is granted when it offers the port and either
D\ :sub:`L` > 0 or no receive port offers it. Otherwise a receive port is
granted, chosen round-robin among those that offer, and the pointer moves
past it only on such a grant. The granted group's deficit then falls by one
if it is above 0, and when both deficits reach 0 both take their weights at
the same edge. A group is therefore granted past its deficit only when it
alone offers the port, and a free port with an offer always grants.

A round starts with both deficits at their weights: in every cycle of a
core reset, at each refill, and in the cycle given above for a ``WEIGHT``
write. On a port at which both groups always have a packet for that port,
every round is W\ :sub:`L` local grants and then W\ :sub:`F` forwarded
grants, whatever the packet lengths and the number of offering receive
ports. At 3:1 the forwarded share of heads is then exactly 75.00% over any
whole number of rounds. When the vault's packets are spread over several
ports, its one offer at a time lowers the local share at each of them, and
the forwarded share there rises above the one that the weights set.
"Gaillac-RTR specification", section "Vault traffic spread over several
ports", gives the measured shares.

A head that offers its port at every grant of the port to another source is
granted after at most this many such grants. A head short of credit counts
from the cycle in which it holds the reservation and its credit has
returned.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Head
     - Grants to other sources, at most
     - At 1:1 / 3:1 / 16:1 / 1:16 / 16:16 (W\ :sub:`F` : W\ :sub:`L`)
   * - Vault
     - W\ :sub:`F`
     - 1 / 3 / 16 / 1 / 16
   * - Receive port
     - 3 + W\ :sub:`L` (1 + ceil(4 / W\ :sub:`F`))
     - 8 / 6 / 5 / 83 / 35

A head that waits across a ``WEIGHT`` write sees at most the old setting's
bound in grants before cycle n+2 and the new setting's bound from cycle n+2
on. These bounds hold whatever the reservation search finds.

Write ``WEIGHT`` k to set the share, not as a stream. Every write that
changes the value starts a new round, and a round gives the vault its local
grants first. Writes that keep coming before those grants run out therefore
hold off the receive ports of port k for as long as they last, and a receive
head short of credit can wait past the bound above. After the last write the
bound holds again.

The reservation search on a transmit port is the base revision's. It runs
from a pointer of its own over the five sources in the order rx0, rx1, rx2,
rx3, vault, apart from the output pointer above. This pointer moves past the
source of every grant of the port, vault and receive ports alike. A reservation is
released in the cycle after its owner's grant, so the first search after it
starts at the source after the owner, and the owner's next packet comes
last. Take tx0 VC0 at zero credit, a 5-flit packet on rx0 for it, 1-flit
vault packets for it without a break, and other receive ports keeping tx0
busy on another VC. The vault's reservation then passes to rx0 at its
first release, and rx0's packet is granted once its credit has returned, at
any weights. While every search finds a head short of credit, a head takes
the reservation after at most four reservations of other heads. Where the
first waiting head has credit, no reservation is taken, and the wait before
a reservation is not bounded in grants, as in the base revision.

Reset behaviour
---------------

Both resets are synchronous, and ``clk`` and ``clk_div_en`` must keep running
while either is low. Hold ``rst_n`` low for at least 8 cycles. The
configuration registers clear only at an AXI edge at which ``rst_n`` and
``axi_rst_n`` are both low.

Core inputs are ignored in every cycle in which ``rst_n`` is low, and the
logic outside must ignore the core outputs in those cycles. The registered
outputs reach their reset values no later than the third cycle in which
``rst_n`` is low and keep them until it rises. ``vault_in_ready`` is low in
every cycle in which ``rst_n`` is low, the first included, so no flit
transfers from the vault during a reset, and it rises one cycle after
``rst_n``. All flits inside the router are lost. A core reset is also a reset of the four
links. The neighbours' transmit counters toward this router must restart
at 0 with it, and their receive ports must return credit for every free
slot once this router is out of reset, which a Gaillac receive port does
when its far-end ready input follows this router's reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - While ``rst_n`` is low (``axi_rst_n`` high)
     - After ``rst_n`` rises (cycle r is the first high)
   * - ``rx<k>``
     - Flits ignored and not counted. ``rx<k>_credit`` is 0 from the
       third cycle.
     - A head in cycle r is accepted. Non-head flits before the first head
       are dropped and counted in ``RX_DROPPED``. The 32-credit burst starts
       by cycle r+4, or by four cycles after ``rx<k>_far_ready`` rises if
       that is later.
   * - ``tx<k>``
     - ``tx<k>_valid`` is 0 from the third cycle. ``tx<k>_credit`` is
       ignored.
     - Credits on ``tx<k>_credit`` from cycle r on are counted. Counters
       start at 0, so nothing is sent before the far end returns credit.
   * - ``vault_in``
     - ``vault_in_ready`` is 2'b00 in every cycle.
     - ``vault_in_ready`` is 2'b11 from cycle r+1. A flit offered in cycle r
       is not taken.
   * - ``vault_out``
     - ``vault_out_valid`` is 0 from the third cycle.
     - Valid when a flit is ejected.
   * - AXI4-Lite
     - Configuration reads and writes work as usual. A counter read is
       accepted, but its response is held.
     - A counter read accepted at the first AXI edge after ``rst_n`` rises
       is held too if an AXI edge ended a cycle in which ``rst_n`` was low,
       because the counters clear one cycle after the reset.
       A held counter read is answered at the second AXI edge that ends
       cycle r or a later cycle, and ``axi_rvalid`` is high from the AXI
       cycle after that edge.
       The value counts events since reset, so it is 0 if no traffic has
       arrived.
   * - Counters
     - Cleared
     - Count from cycle r
   * - Deficits (revision drop only)
     - Loaded with the weights in every cycle
     - Each transmit port starts in a round at the weights of every
       ``WEIGHT`` write performed at an AXI edge that ends cycle r-2 or
       earlier. A later write starts a new round as under traffic.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - While ``axi_rst_n`` is low (``rst_n`` high)
     - After ``axi_rst_n`` rises
   * - AXI4-Lite
     - ``axi_bvalid`` and ``axi_rvalid`` are 0. No address, data beat or
       read is taken and no write is performed, whatever the readies show.
       The master must hold its valids low, as AXI4-Lite requires. A
       pending response and a held address or data beat are dropped at the
       first AXI edge of the reset, the beat without a write. From the
       second AXI cycle on, ``axi_arready``, ``axi_awready`` and
       ``axi_wready`` are 1, and ``axi_bresp`` and ``axi_rresp`` are 0. A
       write performed before the reset has taken effect.
     - An access in the first AXI cycle is accepted normally.
   * - Configuration
     - Kept
     - Unchanged
   * - Core ports and counters
     - Traffic goes on unchanged, and in the revision drop so do the
       deficits
     - Unchanged
