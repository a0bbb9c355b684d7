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

Revision drop
-------------

In the revision drop each transmit port chooses between the vault and the
receive ports by weights and deficits, as "Gaillac-RTR specification",
section "Weighted arbitration (revision drop)", describes. The rule only
picks one of the offers that the base's rules have formed. It adds no
queue, VC, route or dateline, and it has no say in whether a source offers
a packet. The ejection output keeps the base's round-robin. Most of the
argument above therefore carries over unchanged, and only the fairness
property P3 needs new evidence.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Part of the argument
     - Why it holds in the drop
     - Evidence
   * - Ranking of the queues
     - The queues, the VCs and the dateline rule are the base's. The drop
       changes only the order of grants, and the ranking holds for any
       order.
     - ``credit`` and ``credit-classes`` in "Protocol models", which
       explore every order of grants
   * - Whole packets
     - A source offers a packet only with credit for the whole packet,
       and the rule grants only offers. Every grant of the drop is
       therefore one that the base's rules allow.
     - Drop allocation model: credit never below zero, space conservation
   * - Classes
     - A packet without credit is not offered, so its group is not
       pending and the other group is granted. Both groups span both
       classes, and a response never waits on request credit.
     - Drop allocation model: an offered port is never left idle,
       whatever the group and the deficits
   * - P1, delivery
     - The ejection output is unchanged.
     - As in the base
   * - P2, progress
     - A free transmit port with an offer grants in that cycle at any
       deficits, because D\ :sub:`F` + D\ :sub:`L` >= 1 at the start of
       every cycle and a group past its deficit is granted when it alone
       offers.
     - Drop allocation model, and the allocator's assertions in every
       bench run of the drop
   * - P3, fairness
     - The order of grants follows the weights, and the reservation search
       runs from a pointer that is not the granting pointer. Both change
       the wait of a head, so the bounds below are checked again.
     - Drop allocation model and the drop's bench

The deadlock-free result needs only that every wait is bounded. The bounds
themselves are given in "Gaillac-RTR interface", section "Weighted
arbitration (revision drop only)".

Drop allocation model
~~~~~~~~~~~~~~~~~~~~~

The drop's allocation model is the base's allocation model cut down to one
transmit port and given the drop's port logic as the RTL holds it: the
weight copy and its change flag, the deficit registers that lag the rule by
one grant with the registered outcome of the last grant, the refill when
both deficits would reach zero, the new round in the first cycle of new
weights, the output pointer over the receive ports and the five-source
pointer of the reservation search. It is kept as the patch
``eco/30-drop-model.patch`` to ``model/allocator.m``. You run it with ``make
model REVISION=drop``, which applies the patch to the drop's copy (``make
drop-copy``), checks each setting below and then the bad variants, and ends
with ``MODEL PASS``. A time-out counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Size
   * - Sources
     - 2 receive ports and the vault
   * - Queues
     - 2 VCs on source 0, 1 on source 1, 1 class on the vault
   * - Packet lengths
     - 1 and 2 flits on source 0 and the vault, 2 on source 1
   * - Output
     - One transmit port, with a counted VC of credit limit 2 shared by
       source 0 and the vault, and a second VC for source 1 that always
       has room
   * - Weights
     - 1 or 2 for each group, written at any cycle (``allocator_drop``,
       ``allocator_drop-vault``), or held at 16:1 and 1:16
   * - Watched head
     - VC 1 of source 0, or the vault (the ``vault`` runs)

At every cycle the model checks that both deficits are never zero together
and that neither exceeds its weight, that an offered port grants, and the
base's checks on credit, busy sources and held outputs. It counts two waits
of the watched head:

- Grants to other sources while the head is eligible and holds credit. The
  count must stay within the interface's bound at the weights in force,
  with two receive ports: 1 + W\ :sub:`L` (1 + ceil(2 / W\ :sub:`F`)) for a
  receive port and W\ :sub:`F` for the vault. It restarts at a grant of the
  head's own source and in the first cycle of new weights.
- Grants of other packets on the head's VC while it lacks credit. The
  count must stay within 3 + 3 W\ :sub:`L` + W\ :sub:`F` for the receive
  port and 2 for the vault. It restarts at the head's grant and in the
  first cycle of new weights. It grows with both weights, because no
  reservation is taken while the first waiting head has credit, and the
  rule may then grant another head than the one that the search found.

Runs of the same model with the bound lowered give the largest counts for
the receive port: 6 at 1:1 and 2:1, 9 at 1:2 and 20 at 16:1, each failing
with a bound one lower. For the vault a bound of 1 fails at 1:1 and 2:1.

The model leaves out the ejection output (round-robin as in the base, and
covered by the base's model), the third and fourth receive ports, a second
vault class, packets of 3 to 5 flits, a core reset in mid-run, and credit
on source 1's VC. Weights of 3 to 15 are not checked. Writes among weights
of 1 to 3 had passed 12 million states after 150 s on 2 threads and were
stopped, so writes are checked between weights of 1 and 2 only.

These figures come from one ``make model REVISION=drop`` run at commit
b887e3d with 4 threads per run, which ended with ``MODEL PASS`` in about 5
minutes.

================================== ============ ======== ==========================================
Run                                States       Time     Result
================================== ============ ======== ==========================================
``allocator_drop``                 4,534,948    27 s     pass
``allocator_drop-vault``           2,511,600    14 s     pass
``allocator_drop-16to1``           3,310,996    32 s     pass
``allocator_drop-1to16``           9,312,868    102 s    pass
``allocator_drop-vault-16to1``     2,148,696    23 s     pass
``allocator_drop-no-refill``                    0 s      both deficits at zero
``allocator_drop-stuck-deficit``                7 s      vault waits past the group rule's bound
``allocator_drop-no-new-round``                 1 s      deficit above its weight
``allocator_drop-rule-search``                  5 s      passed over by other grants
``allocator_drop-endless-writes``               29 s     passed over by other grants
================================== ============ ======== ==========================================

The bad variants are sed scripts in ``tests/cases/model/``. The variants
``no-refill`` and ``stuck-deficit`` never refill the deficits, and
``stuck-deficit`` also leaves out the check on both deficits, so that the
vault's starvation shows instead. ``no-new-round`` ignores the change
flag. The last two are described below.

Cases of the drop
~~~~~~~~~~~~~~~~~

The bench figures come from ``make bench REVISION=drop`` at commit e48697f
(signoff run ``bench_drop``, 12 of 12 runs passed), and the model figures
from ``make model REVISION=drop`` at the same sources.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - How the argument holds
     - Evidence
   * - Reserved output VC whose owner's group has no deficit left
     - Once its credit is back, the owner offers at every grant. Its group
       is granted when the other group's deficit runs out or the other
       group does not offer, and heads of the other group on the reserved
       VC are masked and do not make their group pending.
     - Model: every run, with the watched head as owner in every
       reachable deficit state. Bench: ``credit_starve`` at 3:1, with receive owners at
       D\ :sub:`F` = 0 granted after at most 1 grant of others (bound 6)
       and the vault after 0 (bound 3).
   * - Weight written under traffic
     - A write that changes ``WEIGHT`` k starts a new round in the first
       cycle in which the copy holds it, so the deficits never exceed the
       new weights and the new setting's bounds hold from that cycle.
     - Model: writes between every pair of settings at any cycle
       (``allocator_drop``, ``allocator_drop-vault``). Bench:
       ``axi+dateline``, 3:1 written after 1:16 and after 16:1, 36 and 37
       heads against the reference model with none unlike it, and
       ``credit_starve`` with rx0 holding tx0 REQ0 through the write,
       granted after 0 grants of others.
   * - Weights of 16:1 and 1:16
     - The bounds grow with the weights but stay finite: at four receive
       ports a receive head waits at most 5 grants at 16:1 and 83 at
       1:16, and the vault 16 and 1.
     - Model: ``allocator_drop-16to1``, ``allocator_drop-1to16`` and
       ``allocator_drop-vault-16to1``. Bench: ``credit_starve`` enumerates
       every deficit state of the reference model's rule at both settings
       and matches the interface's table. The RTL runs these settings
       only with one group offering, in ``axi+dateline``.
   * - One group without credit for a long time
     - The other group is granted by the fallback. Its deficit runs to 0
       and stays there, the starved group's deficit is kept and never
       grows, and when credit returns the starved group is granted first.
     - Model: credit returns are free inputs, so every length of time
       without credit is explored. Bench: ``credit_starve`` at 3:1 with
       the vault's head short of credit while receive ports keep the port
       busy, and ``axi+dateline`` with the local group idle for 1,000
       cycles at 1:16 before a write.
   * - Latency bound
     - The group choice is made in the SA cycle and a lone offer is
       granted at any deficits, so a flit without contention takes 9
       cycles at any weights.
     - Bench: ``latency+idle`` at 3:1, 9 cycles for every flit, and rx1's
       head behind the vault's reservation on tx0 14 cycles after its
       pins, excused as contention.

The reservation search
~~~~~~~~~~~~~~~~~~~~~~

The search for the first waiting head runs from the base's five-source
pointer, which moves past the source of every grant, and not in the order
in which the rule grants. A search that takes the vault first whenever
D\ :sub:`L` > 0 lets the vault take the reservation again at every release
and starves a receive port at any weights (finding DD-08 of "Gaillac-RTR
design review"). The model shows the difference: with the search in the
rule's order (``allocator_drop-rule-search``), the watched receive head is
passed over by more than 60 grants of others while it lacks credit, where
the drop's search keeps it within 6 at 1:1.

A head short of credit takes the reservation when the search finds it
first. While the first waiting head has credit, no reservation is taken,
and the head short of credit waits for the grants of the rule. The model
bounds that wait at its size by 3 + 3 W\ :sub:`L` + W\ :sub:`F` grants,
as given above. For four receive ports it is derived in the specification
only.

Weight writes
~~~~~~~~~~~~~

Each write that changes ``WEIGHT`` k starts a new round on port k with the
local group first. A write that comes before the local grants of the round
have ended puts the local group first again, so writes that keep coming at
such intervals hold off the receive ports of that port for as long as they
go on, even though each write alone keeps the bounds. The model finds this
case (``allocator_drop-endless-writes``, in which the count of grants
passing a head short of credit does not restart at new weights). The
argument therefore needs one more assumption for the drop:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Assumption
     - Meaning
   * - Weight writes
     - Software does not rewrite ``WEIGHT`` k without end while traffic
       flows through port k. Any finite number of writes keeps every
       wait bounded.
