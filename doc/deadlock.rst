Gaillac-RTR deadlock argument
=============================

Gaillac-RTR routers are joined by their links into chains and rings. This
document shows that packets in such a network cannot deadlock, under the two
assumptions stated at the end. It ranks every queue in the manner of Lemma
2.1 of "Storage-Efficient, Deadlock-Free, Adaptive Routing Algorithms for
Torus Networks" and shows that each packet can always move to a
higher-ranked queue or be delivered.

The network model
-----------------

Every link is one-way, from a transmit port of one cube to a receive port of
the next. A ring is a closed path of such links around N cubes, and a chain
is an open one. Number the cubes of a ring 0 to N-1 along the direction of
travel so that the link from cube N-1 to cube 0 is the dateline, the one link
whose transmit port has its ``DATELINE`` bit set.

A packet occupies these queues in each cube, and moves between them only as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Queue
     - Shared by
     - Next queue of its packets
   * - Injection queue, one per class
     - one class
     - A receive VC of the next cube, or the ejection queue
   * - Receive VC, per receive port, class and dateline VC
     - one class, one link
     - A receive VC of the next cube, or the ejection queue
   * - Staging queue, one per transmit port
     - both classes
     - The receive VC whose credit its packet already holds
   * - Ejection queue
     - both classes
     - Delivery to the vault

A packet leaves on a transmit port on VC1 of its class when it arrived on
VC1 or when the port's ``DATELINE`` bit is set, and on VC0 otherwise.

Whole packets
-------------

A packet is granted an output only when the downstream receive VC has
credit for the whole packet, or the ejection queue has room for the whole
packet. This is the cut-through rule of "Ghost Packets: A Deadlock-free
Solution for k-ary n-cube Networks", section 2 (Definition 3): a packet
advances into the next queue only when that queue has room for it. Once
granted, a packet's flits are read one per cycle and reach storage that is
already reserved for them, so a packet never waits half in one queue and
half in the next. In the terms of the Storage-Efficient paper, a packet that
moves occupies both queues for a finite time only.

The same holds at the other end of each queue. A receive port is granted a
head before its tail has arrived, but the upstream router granted that
packet whole, so its flits arrive in consecutive cycles whatever happens
downstream. A vault packet is offered only once its tail is in the injection
queue, so an output is never held waiting on the vault.

The staging queue is part of a move and not a place to wait. A flit enters
it only after its packet holds credit for the downstream VC, and it leaves
at the latest when the queue next sees a cycle without a due flit, which the
port forces by stopping grants to itself while the queue is full. Its packets
are counted in the rank of the downstream VC whose slots they hold.

Ranking the queues
------------------

For a ring of N cubes, rank the queues of one class as follows. Cube x is
the cube that holds the queue.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Queue
     - Rank
   * - Injection queue of cube x
     - 0
   * - Receive VC0 of the ring's link into cube x
     - 1 + x
   * - Receive VC1 of the ring's link into cube x
     - N + 1 + x
   * - Ejection queue of cube x
     - 2N + 1

Each move raises the rank:

- A packet on VC0 into cube x < N-1 moves on to VC0 into cube x+1, whose rank
  is higher by one.
- A packet on VC0 into cube N-1 that goes on crosses the dateline and moves
  to VC1 into cube 0, with rank N+1 against N.
- A packet on VC1 into cube x moves on to VC1 into cube x+1. It never needs
  VC1 into cube 0 again, because it has already crossed the dateline and a
  route has fewer than N hops.
- An injected packet moves from rank 0 to a receive VC, and every packet
  addressed to its cube moves to the ejection queue, which has the highest
  rank.

A chain uses VC0 only, ranked by position in the same way. Different rings
and chains share only the injection and ejection queues, which sit below and
above every receive VC, so the ranks of all rings join into one total order.

Without the dateline the VC0 queues of a ring would form a cycle, VC0 into
cube 0 waiting on VC0 into cube 1 and so on around to cube 0. With every VC0
queue full of packets waiting for the next, nothing could move, and the
whole-packet rule alone cannot prevent this. The dateline cuts that cycle,
and VC1 has no cycle because no packet on VC1 passes the dateline again.

The classes
-----------

Requests and responses never share a queue that one of them can hold. Each
class has its own injection queue, its own receive VCs and its own credits,
and the vault port has one ready per class (``vault_in_ready[1:0]``), so
that a request waiting for its queue never blocks a response. With one ready
for both classes, a whole request waiting for request credit would stop
every response behind it, while that request credit waited on responses at
another cube: a protocol deadlock. Flits of the two classes may therefore
interleave on ``vault_in``.

Two queues are shared by both classes, and neither can be held. The
staging queue drains in bounded time, as shown above. The ejection queue
drains because the vault takes every flit in bounded time, whatever its
class.

The argument
------------

Lemma 2.1 of the Storage-Efficient paper states that no packet remains in a
single queue forever when three properties hold and the queues have a total
order in which each packet is either in the delivery queue of its
destination or can move to a higher-ordered queue. The ranking above
gives the order. The properties map to this design as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - How it holds here
   * - P1, delivery
     - The ejection queue is the delivery queue, and the vault takes every
       flit in bounded time.
   * - P2, progress
     - A queue's head packet whose next queue has room is granted: the
       output is held for at most 5 cycles by another packet, credit
       returns within the far end's bounded delay, and the staging queue
       holds an output for a bounded time.
   * - P3, fairness
     - Round-robin per source over its eligible queues and per output over
       the sources that offer it, and a credit reservation per output for
       a head that lacks credit. See the section on the reservation below.

A receive VC and an injection queue are first in, first out, so only the
head packet of each is offered, and the packets behind it follow in order.

It follows that the network has no deadlock. Suppose that a set of packets
never moves, and take the one in the highest-ranked queue. Its next queue
ranks higher, so the packets there are not in the set and keep leaving, and
with them credit returns for the slots they held. The packet is then
eligible in bounded time, and it can only fail to be granted while other
packets keep taking that credit, so the network as a whole never stops. No
packet circles forever either, because every route has fewer than N hops.

Credit reservation
------------------

The allocator offers a packet only when its output VC holds credit for the
whole packet. Without more, a 5-flit packet could wait while shorter packets
from other sources for the same output VC took each credit as it returned,
and round-robin would not help, because the long packet's source would not
offer it at all. Each output therefore reserves its VC for the first waiting
head in round-robin order when that head lacks credit at a packet boundary,
as "Gaillac-RTR specification", section "Fairness", describes.

The argument above still holds with the reservation:

- A reservation only delays other packets for the same output VC. The
  output's other VCs, and every other output, carry on.
- The reserved packet needs nothing but credit of its own downstream VC, a
  queue of higher rank, and a free output and source, which are released
  after at most 5 cycles. The downstream VC drains by the argument above,
  and no other packet takes the credit that it returns, so the reserved
  packet becomes eligible in bounded time and is granted. The reservation
  is then released.
- A packet held off by a reservation waits for the reserved packet alone,
  which never waits for it, so the reservation adds no cycle of waits.

P3 therefore holds for a packet that lacks credit as well, with the two
remaining waits that the specification lists: a reservation serving another
VC of the same output, which ends when that VC's downstream returns credit,
and a head whose output is busy whenever its source is free. Both end in
bounded time while the network moves, so the argument proves freedom from
deadlock and livelock. It does not give a bound in grants for the whole
design.

Assumptions
-----------

The argument holds only under these assumptions, which the integration must
keep.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Assumption
     - Meaning
   * - Vault consumption
     - The vault takes every flit on ``vault_out`` within a bounded time,
       whatever its class and whatever the state of ``vault_in_ready``.
       If it stopped taking requests until it could inject their
       responses, the shared ejection queue would let requests block
       responses at another cube.
   * - Fixed configuration
     - ``CUBE_ID``, ``ROUTE`` and ``DATELINE`` do not change while any
       packet is in the ring. They are written only while the ring is
       drained or held in reset. Every route follows one ring or chain,
       reaches its destination in fewer hops than the ring has cubes, and
       every ring has its ``DATELINE`` bit set on exactly one link.
   * - Link layers
     - Every flit sent is delivered, every credit is returned, and the
       delay of each is bounded.

A packet takes its route and output VC in its head's lookup cycle, at each
cube. A configuration written under traffic therefore leaves packets that
were routed by the old tables at one cube and by the new ones at the next.
Such a packet can cross a dateline twice, or a ring can have no dateline or
two for a while, and the ranking above no longer holds. Two datelines on one
ring are enough to close a cycle of VC1 queues.

Model checking
--------------

The credit protocol and the allocation pipeline are model-checked in Murphi
at the smallest size at which requests collide, with deadlock among the
properties checked. The models are in ``model/`` and run with ``make
model``. The allocation model includes the credit reservation. Its sizes,
what it leaves out and the figures of the last run are in "Protocol
models".
