Protocol models
===============

The link credit protocol and the switch allocation pipeline of Gaillac-RTR
are checked in two Murphi models, ``model/credit.m`` and
``model/allocator.m``. The revision drop's allocation model is
``model/allocator.m`` changed by ``eco/30-drop-model.patch``, which ``make
drop-copy`` applies to the drop's copy in ``build/drop/src``. It runs with
``make model REVISION=drop`` and is described in "Gaillac-RTR deadlock
argument", section "Revision drop". The models are generated into C by rumur
(Debian package ``rumur``), compiled with ``-O2 -mcx16`` and explored
exhaustively on 2 threads. You run them with ``make model``, which installs
rumur when it is missing, checks each model under a limit of 300 s, and then
checks that every bad variant in ``tests/cases/model/`` fails with the error
it names. A time-out counts as a failure. The target is not part of CI. Logs
and generated verifiers are left in ``build/model/``.

Credit protocol model
---------------------

The model is a unidirectional ring of routers, each with one receive port, one
transmit port and a vault port. Every router injects requests for the router
two hops ahead, so each link carries both forwarded and local packets and the
requests form a cycle of dependencies around the ring. The transmit port of
router 2 crosses the dateline, so a packet leaving it moves to VC1 of its class
and stays there. A packet is forwarded only when the counter of its output VC
holds credit for the whole packet, which is the cut-through rule of "Ghost
Packets: A Deadlock-free Solution for k-ary n-cube Networks", section 2. Every
freed slot returns one credit, and each credit reaches the upstream counter in
a step of its own, so a counter can hold less than a packet needs.

Counters start at zero after reset and fill from the receive ports' returns.
The vault takes every response at once. It takes a request only when the
response that it produces fits in the response injection queue, because that
is the dependency that the per-class injection ready (DR-03) has to break. Each
class has its own injection queue of two flits.

One core reset of router 1 may happen at any point of a run. It clears the
router, restarts the upstream transmit counters at zero, loses the credits in
flight toward the router and sends a full set of credits per VC from its
receive port. The downstream receive port returns one credit for each of its
free slots, because the router's own counters restart at zero. The reset is
taken once per run, so that it cannot clear a deadlock before the liveness
check reaches it.

=========================== ============================ ============================
Item                        ``credit``                   ``credit-classes``
=========================== ============================ ============================
routers                     3                            2
request path                2 hops                       1 hop
responses                   no                           yes, 1 hop back
VC depth                    2 flits                      2 flits
injection queue per class   2 flits                      2 flits
packet lengths              1 and 2 flits                1 and 2 flits
dateline                    transmit port of router 2    transmit port of router 1
=========================== ============================ ============================

The run ``credit-classes`` is the same model with the constants changed by
``model/credit-classes.sed``. Three routers with both classes did not finish in
5 minutes, so the classes are checked on the smallest ring where a request and
its response share the vault (two routers), and the dateline cycle is checked
with requests alone on the smallest ring where forwarded and local packets meet
on a link (three routers).

Lengths of 1 and 2 flits are enough because a 2-flit packet on a 2-flit VC is
the case where a packet needs more than one credit and the counter can hold
less than a packet. Longer packets on deeper VCs repeat the same arithmetic.

The model checks these properties:

- Credit conservation: for every link and VC, the upstream counter, the credits
  in flight and the occupied slots of the downstream VC add up to the VC depth.
- No overflow: a packet never arrives at a VC without room, and a credit never
  arrives at a full counter.
- Order within a flow: every packet carries the number of undelivered packets of
  its flow (source and class) ahead of it, and must be the first when delivered.
- The dateline link carries VC1 only.
- Deadlock: rumur's check for a state with no enabled rule.
- Delivery: from every reachable state, a state with every queue empty can be
  reached (rumur's liveness property).

The model moves a packet across a link in one step, because its flits follow
each other in consecutive cycles once granted and the grant has reserved room
for all of them. It leaves out the following:

- the cycle timing of the link and the credit delay (DR-14 is covered by the
  testbench),
- flits of a packet in separate cycles, so a receive port that drops flits
  until the next head after reset is not exercised,
- the allocator's arbitration (any order of grants is explored),
- a packet addressed to its own cube, and local traffic that never enters a
  link,
- resets of more than one router, and a second reset in one run.

Allocation pipeline model
-------------------------

The model runs the allocator cycle by cycle. Between two clock edges the
environment may deliver a descriptor into any empty queue head, raise a credit
return pin, and change the registered ``stage_full`` of the transmit output.
At the clock edge the model forms the offers, picks a source per output, checks
the grant, adds the credit registered one edge earlier, advances the reads and
applies the grants. A credit return pin in cycle c therefore reaches a grant in
cycle c+2, and a descriptor is visible to allocation one cycle after it
arrives.

The allocation follows the specification. A source that is not busy offers one
queue's head whose output is neither busy nor held by ``stage_full`` nor
reserved for another head, and has credit for the whole packet, taking the
first such queue from its round-robin pointer. Each output takes the first
offering source from its own pointer. A grant of a packet of length L takes L
credits, pops the descriptor, moves both pointers past the granted entry, and
issues one read per cycle for the next L cycles, so the source and the output
can be granted again in the cycle of the last read.

Each output has one credit reservation, as the RTL does. At the edge the model
takes the first head for the output in round-robin order from the state before
the edge, whatever its credit. When the output is free, the head lacks
credit and the output holds no reservation, or releases one at that edge,
the model reserves the output for that head. A reservation is released at
the edge after its owner's grant, and in the cycle between the grant and the
release the owner's next head has no right of its own.

============================= =====================================================
Item                          Size
============================= =====================================================
sources                       2 receive ports and the vault
queues                        2 VCs on source 0, 1 on source 1, 1 class on the vault
descriptor queue              the head register only
outputs                       1 transmit port and the ejection queue
packet lengths                1 and 2 on source 0 and the vault, 2 on source 1
transmit credit               one counter, limit 2
ejection space                limit 2, full at reset
credit reservation            one per output, with its owning queue head
============================= =====================================================

Both VCs of source 0 draw on one transmit counter, as two input VCs of a class
do at a port past the dateline. Source 1 and the vault send to the transmit
port only.

The model checks these properties:

- No output is granted while it is held, and no two sources read for one output
  in the same cycle.
- A source is never granted while it reads a packet (DR-02).
- A credit or ejection count never drops below zero or rises above its limit,
  and the count, the returns in flight and the flits not yet returned add up to
  the limit.
- An output that is offered a packet is granted in that cycle, so a new head
  follows the old tail with no idle cycle when it is offered.
- The head of VC 1 of source 0, while it has credit for its whole packet, loses
  at most 3 cycles in which it is eligible. The count restarts when the head is
  granted or lacks credit.
- The same head, while it lacks credit for its whole packet, sees at most 5
  grants of other packets on its output's counter before its own grant. The
  count restarts only when the head is granted. This is the starvation case
  of DR-17, and 5 is the largest count that the run reaches (a bound of 4
  fails).

The full 5 by 5 allocator did not fit in 5 minutes. Left out are the third and
fourth receive ports, the other transmit ports, a second vault class, deeper
descriptor queues (order within a VC follows from the queue being read at its
head only), the read pointers and the crossbar, packets of 3 to 5 flits, and
credit limits above the longest packet. Starvation is watched on one queue
only, because a counter on every queue multiplied the state count. With one
counter per output the model has no second output VC, so it checks neither
the reservation's VC match nor the wait of a head whose output is reserved
for another VC. Source 1 sends nothing to the ejection queue, because with
those packets the model with the reservation did not finish in 5 minutes.

Results
-------

These figures come from one ``make model`` run of the models at commit 29a8c04,
on the development machine with 2 threads per run, which ended with
``MODEL PASS``. A detailed-route job used most of the machine's cores at the
time, so the times are longer than on an idle machine. The bad variants are
listed in the next section with their times from the same run.

===================== ============ ============ ======== ========
Run                   States       Rules fired  Time     Result
===================== ============ ============ ======== ========
``credit``            1,059,968    8,359,232    180 s    pass
``credit-classes``    1,229,312    9,658,880    160 s    pass
``allocator``         3,549,940    17,639,834   110 s    pass
===================== ============ ============ ======== ========

Note that the credit runs spend most of their time on the liveness property,
and that ``credit`` uses about 60% of the 300 s limit. The allocation model
grew from 1,982,394 states to the figure above with the reservation and its
grant count, after source 1's packets to the ejection queue were removed.

Bad variants
------------

Each variant is a sed script in ``tests/cases/model/`` whose first line names
the error that the patched model must report. ``make model`` fails if the
patch changes nothing, if the run times out, or if the error does not appear.

================================= ============================================= ================================== ======
Variant                           Change                                        Error reported                     Time
================================= ============================================= ================================== ======
``credit-no-dateline``            no VC change at the dateline                  deadlock                           4 s
``credit-head-credit``            forward with credit for one flit              integer overflow in subtraction    0 s
``credit-shared-inject``          one injection queue for both classes          deadlock                           2 s
``credit-reset-no-readvertise``   downstream returns nothing after the reset    credit conservation                0 s
``allocator-no-source-busy``      source busy count not masked                  source reads two packets at once   0 s
``allocator-no-output-busy``      output busy not masked, credit limit 3        output granted while held          18 s
``allocator-head-credit``         grant with credit for one flit                credit below zero                  0 s
``allocator-no-reservation``      no credit reservation taken                   passed over by other grants        19 s
``allocator-busy-starvation``     limits of 3, no grant count, no staging hold  wait past the round-robin bound    114 s
================================= ============================================= ================================== ======

Findings
--------

The following results and decisions come from the models. Each
counterexample is a case for the testbench.

#. Whole-packet credit defeats round-robin. The head of a 2-flit packet can lose
   every round: when its source's turn comes the counter holds one credit, so
   the source offers the 1-flit packet of its other VC instead, and when the
   counter holds two credits the output pointer favours the other sources.
   Round-robin over eligible packets bounds the wait only while the packet
   keeps credit for its whole length. The credit reservation (DR-17) removes
   this: with it the head sees at most 5 grants of others while it lacks
   credit, and without it the same check fails
   (``allocator-no-reservation``). The earlier variant that kept the
   round-robin wait count while the head lacked credit no longer fails with
   the reservation and was removed. The testbench run ``credit_starve`` covers
   the case on the RTL.
#. A reservation released one edge after its owner's grant, with the owner's
   queue still excepted in that cycle, let the owner's next packet take the
   credit as well, so the head behind it waited longer. The owner's right
   therefore ends with its grant, and in the cycle before the release every
   head for that output VC waits.
#. Busy masking can skip a VC. With a credit limit of 3, the watched head of
   source 0 is eligible only in cycles where its source is busy with a packet
   for the ejection queue, and its output is busy whenever the source is free,
   so it waited past the bound (``allocator-busy-starvation``). This follows
   from a source offering one queue per cycle and moving its pointer only on a
   grant. A testbench run can send ejection and forwarding packets from one
   receive port while two other sources keep the transmit port busy. The
   reservation does not change this, because the head has credit. The
   variant holds ``stage_full`` low and drops the grant count, so that it
   still fails within 5 minutes with the reservation in the model.
#. At a credit limit equal to the longest packet, the output busy mask of the
   allocator is redundant, because a held output never has credit left for
   another packet. The variant without the mask passed at limit 2, so it runs
   at limit 3, where it fails as expected.
#. A reset of one router needs the far end of its transmit links to return a
   credit for every free slot, because the router's counters restart at zero.
   Without it the link loses credits for good (``credit-reset-no-readvertise``).
   A Gaillac receive port returns one credit per free slot after its own core
   reset and whenever its far-end ready input falls and rises again (DR-16),
   so the link layer's input covers this. The model does not include that
   input.
#. Two hazards of a reset of one router were found by reasoning and are not in
   the model, because it moves whole packets. A head that the upstream port
   granted before the link reset but sends after it is accepted by the reset
   router, and the upstream counter then receives more credits than the VC
   depth. A transmit port that is inside a packet when the reset starts leaves
   the far end with a head whose descriptor promises flits that never come.
#. With one injection queue for both classes, the two-router ring deadlocks:
   each vault holds a request that waits for request credit, and each receive
   VC holds requests that the other vault cannot take because its response has
   no room (``credit-shared-inject``). Separate queues with one ready per class
   (DR-03) remove the cycle.
#. Without the dateline the three-router ring deadlocks with every request VC
   full of packets bound two hops away (``credit-no-dateline``).
#. Credit checked for the head flit alone drives a counter below zero in both
   models (``credit-head-credit``, ``allocator-head-credit``).
#. Decisions made for the models: the ejection space starts full at reset while
   every transmit counter starts at zero; the vault takes a request only when
   its response fits; an output offered a packet must take one in that cycle,
   but an output whose only eligible packet belongs to a source that offers
   another output may stay idle for that cycle; a head is judged short of
   credit for a reservation only while its output is free, as in the RTL,
   because in the middle of a packet the credit is short at full rate too.
