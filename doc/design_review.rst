Gaillac-RTR design review
=========================

The plan of Gaillac-RTR was reviewed against the requirements before any
design work, from three sides: ordinary operation, limits and errors, and
the budgets. Each finding below was shown with a failing case, and the plan
was fixed before the specification was written. The last column says whether
the test or run that covers a finding has been made. A finding is closed only
by a run that has passed. DR-16 to DR-21 come from a second review of the
plan, made after the RTL was written, and each was worked against the RTL
as it stood with a bench run or a written rule. The plan of the revision
drop had a review of its own, given in the second table.

.. list-table::
   :header-rows: 1
   :widths: 6 7 27 25 23 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-01
     - serious
     - The vault path to the crossbar was a cycle shorter or longer than a
       receive port's. A vault packet granted after a 5-flit forwarded
       packet met its tail on the output and one flit was lost. In the other
       order the output idled for a cycle.
     - Every source reaches the crossbar exactly 3 cycles after its grant.
     - Bench run ``lengths``: vault and forwarded packets of every length
       alternate on one transmit port, checking order, integrity and no
       idle cycle.
     - Run ``lengths`` passed, signoff run ``verif_4``: bench PASS, verdict
       PARTIAL
   * - DR-02
     - serious
     - The allocator held outputs but not sources. A receive port granted a
       5-flit packet on one output could be granted another output in the
       next cycle and would need two reads per cycle. A source could also
       offer a packet for a held output while another VC's packet for a free
       output waited.
     - A busy count per source withdraws its offer, and held outputs are
       masked before the source's choice.
     - Murphi model of the allocation pipeline in ``model/``. Bench run
       ``workload``, in which every source holds packets for several
       outputs.
     - Run ``workload`` passed, signoff run ``verif_4``: bench PASS, verdict
       PARTIAL. The Murphi model was not run for this table
   * - DR-03
     - serious
     - One vault ready served both classes. A whole request waiting for
       request credit blocked every response behind it, while request
       credit waited on responses, which is a protocol deadlock.
     - ``vault_in_ready`` has one bit per class, and the vault offers a
       class only while its ready is high. Flits of the two classes may
       interleave on ``vault_in``.
     - Murphi model of the credit protocol in ``model/``. Bench run
       ``class_block``: request credit withheld while responses flow.
     - Run ``class_block`` passed, signoff run ``verif_4``: bench PASS, verdict
       PARTIAL. The Murphi model was not run for this table
   * - DR-04
     - serious
     - A core reset alone stranded the neighbours' credits. A VC that held
       30 flits left the upstream counter at 2 for good, so no 5-flit
       packet could enter again. Fixed counter values after reset could
       overrun the downstream buffer.
     - The core reset is a link reset. Transmit counters start at 0 and
       fill from the far end. Receive ports return 32 credits per VC and
       drop flits until the next head.
     - Bench run ``core_reset``: reset in mid-traffic, then traffic in the
       first cycle after it, checking credits and delivery.
     - Run ``core_reset`` passed, signoff run ``verif_4``: bench PASS, verdict
       PARTIAL
   * - DR-05
     - serious
     - An AXI reset alone, or a live write, moved dateline bits under
       traffic. With no dateline or two of them the ring has a VC cycle and
       can deadlock.
     - Configuration clears only while both resets are low, and an AXI
       reset alone resets only the AXI interface. Configuration writes are
       accepted while the core is in reset. Routes and dateline bits change
       only while the ring is drained or in reset.
     - Bench run ``axi_reset``: AXI reset in mid-traffic with traffic
       unchanged, and an access in the first AXI cycle after it. Bench run
       ``core_reset``: configuration written while the core is in reset.
       Bench run ``transfer_reset``: each reset in the middle of an AXI
       write or counter read.
     - Runs ``axi_reset`` and ``core_reset`` passed, signoff run ``verif_4``:
       bench PASS, verdict PARTIAL
   * - DR-06
     - serious
     - The 32 sideband bits of a buffer word had no check bits. One upset
       in the stored VC bit put a flit on the downstream VC1 with VC0's
       credit and overflowed VC1. A flipped head or tail bit broke framing.
     - The sideband has its own SEC-DED (26 bits and 6 check bits). Head,
       tail and VC on the link come from the grant.
     - Bench run ``ecc``: single and double errors injected in data and
       sideband, through the vault port and the macro model.
     - Run ``ecc`` passed, signoff run ``verif_4``: bench PASS, verdict PARTIAL
   * - DR-07
     - serious
     - In the later revision's weighted arbitration, a registered mask lost
       throughput (4 flits in 5 cycles with 1-flit packets at 3:1), a zero
       weight shut a source out, a masked response waited on request
       credit, and counting flits gave 94:6 instead of 75:25.
     - Weights start at 1, the arbiter falls back to every source with
       credit, deficits refill in the cycle they run out, and deficits count
       grants. A weight write starts a new round (DD-04).
     - The drop's ``workload`` phases: grant share at 3:1 within 2% on a
       saturated port and full throughput, with 1-flit, 5-flit and mixed
       lengths (DD-02). The planted fault with deficits that count flits
       must fail them.
     - RTL written, not yet run through the flow. Run ``workload`` passed
       on the drop (signoff run ``bench_drop`` at ebae539): 75.00% of heads in all 48 windows, flit
       shares of 75.00, 93.75 and 37.50%, saturated load 100%. The
       planted fault with deficits that count flits is not written
   * - DR-08
     - serious
     - The allocation loop reached back to descriptors beside the macro rows
       (140 to 300 um round trip), and the later revision's deficit update
       added about five gate levels after the grant: 1,010 to 1,060 ps
       against about 895 ps available.
     - Descriptors, read pointers and credit counters live in the allocator
       in the centre. Four gate levels of the base loop were to be kept
       free. The drop registers each port's grant outcome and updates the
       deficits in the next cycle from registers, so it adds no level to
       the loop, only three gate loads (DD-07). It needs at least 10 ps of
       setup slack at SS on the base's paths through the receive requests
       and the vault's grant.
     - Placed-timing run at the slow corner, with the loop's worst path
       reported, for both revisions. For the drop, the worst paths through
       the OR of the receive requests and through the vault's grant.
     - Passed at placement: run p2, worst setup
       slack +0.2 ps at SS, loop +7.1 ps with no
       spare levels. Missed after the clock tree: run
       p4, -25.8 ps at SS in the loop (one corner,
       placement parasitics), because the tree's derates
       take 30 to 40 ps. Missed after routing: run p4,
       -84.7 ps at SS (signoff run ``p4``), where one
       inverter drives a long routed net of the loop in
       229 ps and the repair after global routing was
       skipped. Missed after routing: run p7, -52.3 ps
       at SS from receive-port descriptor registers,
       loop -45.1 ps. Run p8 (placement only, descriptor
       registered beside the allocator): loop from
       ``link_ready`` +95.7 ps in 13 levels (p7: +46.8 ps
       in 17), worst allocator path +37.3 ps in 16
       levels, so about two spare levels at placement
       and none expected after routing.
   * - DR-09
     - serious
     - Over a macro only M5 to M7 are free, so east-west nets crossing a
       macro row have M6 alone (525 tracks per row). The 320-bit word,
       addresses and power vias use 91 to 100% of them after the global
       route's adjustment.
     - Three cell-free routing gaps of about 8 um between macro rows add
       about 300 horizontal tracks each. The present outline widens them to
       10.8 um.
     - Global-route run of the first placed database: overflow and the
       congestion map over the macro band.
     - Passed at placement: run p2, no global-route
       overflow. Passed at global route after the clock
       tree: run p4, no overflow. Passed after detailed
       routing: run p4, no violation after the sixth
       pass, routing check PASS (signoff run ``p4``).
   * - DR-10
     - serious
     - The outline was sized from the synthesized area. Scan flops
       (1,200 um\ :sup:`2`), tap cells and about 15% growth from the clock
       tree and repair put the planned 44% at 47 to 56% once placed.
     - The core is sized from the expected placed area (about
       238 x 159 um) and fixed from the first placed run. After run p7,
       the core was sized again from its final routed area, to
       303.48 x 200.88 um, and after run p9 to 301.05 x 199.26 um.
     - Utilization of the first placed run and of the final routed
       database.
     - Passed at placement: run p2, 44.2%. After the
       clock tree 46.95% (run p4: 6,677 hold buffers and
       the tree), and the same on run p4's final
       database (targets check), above the 44% target.
       Run p7's final database: 48.05%. Its area is
       43.9% of the present core, which no routed run
       has yet.
   * - DR-11
     - minor
     - Vault packets had no route lookup and no output VC, so nothing
       could allocate them.
     - The vault port looks up the routing table and dateline bit for each
       injected head.
     - Bench runs ``lengths`` and ``workload``: vault packets to every
       transmit port and back to the vault.
     - Runs ``lengths`` and ``workload`` passed, signoff run ``verif_4``: bench
       PASS, verdict PARTIAL
   * - DR-12
     - minor
     - An ejection queue of one largest packet gave the vault 5 flits in 9
       cycles and blocked the receive VCs behind it.
     - The ejection queue holds 12 flits, enough for one flit per cycle.
     - Bench run ``vault_stall``: vault-bound traffic with ready held high
       (throughput measured) and with ready stalled.
     - Run ``vault_stall`` passed, signoff run ``verif_4``: bench PASS, verdict
       PARTIAL
   * - DR-13
     - minor
     - A 60 ps macro clock advance built from buffers shrinks to about
       33 ps at the fast corner, below the macro's 50 ps hold time.
     - The advance is at least 60 ps at the fast corner (about 100 ps at
       the slow one).
     - Hold at the fast corner on the macro inputs, in the timing run after
       the clock tree.
     - Passed after the clock tree: run p4, every macro
       leads by at least 85.0 ps at FF, worst hold at
       the macro inputs +53.3 ps at FF (placement
       parasitics). On the routed layout (signoff run
       ``p4``) the macro inputs meet hold, but the lead
       reaches about 250 ps at SS, and SRAM read data
       misses hold there by up to 33.7 ps (71
       endpoints), because the macro's typical-only
       clock-to-output does not follow the corner.
   * - DR-14
     - minor
     - The credit loop inside two routers takes about 14 cycles of the 32
       credits per VC, and no share was left to the link layers.
     - The far end returns each credit at most 20 cycles after its flit,
       which leaves the link layers 7 cycles each way.
     - Bench run ``credit_limit``: far-end credit delay of exactly 20
       cycles at full rate.
     - Run ``credit_limit`` passed, signoff run ``verif_4``: bench PASS,
       verdict PARTIAL
   * - DR-15
     - open
     - Once every source reaches the crossbar at the same depth, nothing
       fills the staging queue beyond the entry a flit passes through.
     - The staging queue holds a head that meets a due idle cycle, which
       ``TX_IDLE`` inserts for the far end's clock compensation.
     - Bench run ``idle``, and the coverage and mutant checks on the
       staging queue.
     - Run ``idle``, coverage and mutants passed, signoff run ``verif_4``:
       bench PASS, verdict PARTIAL
   * - DR-16
     - serious
     - Two linked routers leave reset 200 cycles apart. The first one's
       receive ports return their 32 start-up credits per VC while the
       other is still in reset and drops them, so the link toward the first
       router stays dead.
     - Each receive link has an input ``rx<k>_far_ready``, registered at
       the pins, which the link layer holds high while the far end's
       transmitter is out of reset and counts credits. A receive port
       returns credits only while it is high, and while it is low each VC
       owes the far end its free entries. The start-up credits wait for a
       late neighbour, and a far end reset alone gets its credit back. The
       routers of a link are still reset together, but in any order of
       release.
     - Bench run ``late_neighbour``: the neighbour leaves reset 200 cycles
       after the router, with ``rx<k>_far_ready`` low until then, and then
       traffic on every link.
     - Run ``late_neighbour`` passed (signoff run ``dr16_bench``), and run
       ``neighbour_reset`` with it: no credit during the neighbours' reset,
       the burst 2 cycles after ``rx<k>_far_ready`` rises, every packet
       delivered once. Drop: RTL written, not yet run through the flow, so
       neither path has been timed
   * - DR-17
     - serious
     - An output VC at zero credit, a 5-flit packet from rx0 and a steady
       stream of 1-flit packets from rx1 for it, credits returned one at a
       time. Only rx1 ever has credit for its whole packet, so rx0 waits
       without bound.
     - At a packet boundary each output finds its first waiting head in
       round-robin order, whatever its credit. When that head lacks credit,
       its output VC is reserved for it until it is granted, and no other
       packet is granted on that VC while the output's other VCs carry on.
       The reservation is registered and masks the requests with one gate,
       so the loop of DR-08 gains no depth after the credit comparison or
       the arbiters.
     - Murphi allocation model: a head short of credit sees at most 5
       grants of others, and a variant without the reservation fails. Bench
       run ``credit_starve``: rx0's packet must be granted within 64
       returned credits.
     - Model passed (``make model`` at 29a8c04, 3,549,940 states,
       ``MODEL PASS``). Run ``credit_starve`` passed (signoff run
       ``dr16_bench2``): rx0's packet granted with the first 5 returned
       credits, and every long packet of the sweep within 6. Timing of the
       loop with the reservation after routing, run p9 (``make
       path-geometry STAGE=6_final`` and signoff run ``p9_eco``, SS):
       -43.0 ps from ``reserve_valid`` into a queue head's ready register,
       16 logic levels, the worst path of the block. The RTL of run p10
       registers the compare a cycle ahead; not yet routed
   * - DR-18
     - serious
     - Weights for each of the five sources give 6:1 forwarded to local
       with two busy receive ports and 12:1 with four, instead of 3:1.
     - One weight and deficit for all forwarded traffic and one for local
       traffic at each transmit port, with round-robin among the receive
       ports inside the forwarded share.
     - The drop's ``workload`` phases with one, two and four forwarding
       receive ports on every transmit port, with each receive port's share
       of the forwarded heads and its longest wait checked (DD-03).
     - RTL written, not yet run through the flow. Run ``workload`` passed
       on the drop (signoff run ``bench_drop`` at ebae539): at two and four forwarding receive ports
       each port carried its part of the forwarded heads within one, with
       every head as the reference model predicted
   * - DR-19
     - serious
     - A vault head with one flipped bit in its length or destination was
       decoded before correction, so it was framed by a wrong length or
       sent to the wrong port.
     - The vault port corrects word 0 of each injected head after its input
       register and decodes the corrected word. The flit is queued as
       received.
     - Bench run ``vault_head_ecc``: length and destination upsets in a
       vault head, then the packets behind it.
     - Passed after the fix, signoff run ``merged_bench``: the run failed
       on the RTL before it (signoff run ``issue5_bench``)
   * - DR-20
     - minor
     - The vault could offer a class only while its ready was high, which
       asks for a ready-to-valid path with about 130 ps between the two
       port budgets, and no constraint covers it.
     - ``vault_in_ready`` is a register and promises room for one entry.
       The vault registers it and decides each offer from that copy, as the
       interface and integration notes now say.
     - A timing check of the loop with the vault as a combinational arc
       (``make vault-loop`` on a routed stage). The bench cannot show it.
     - Measured on run p7's ECO database at SS: ``vault_in_ready`` leaves
       the pin 269.4 ps after the mean clock arrival, and ``vault_in_valid``
       is needed at the pin by 587.4 ps, so a vault that turned ready into
       valid within the cycle would have 318.0 ps for the round trip. The
       rule of a registered copy stands, since the port budgets give the
       vault only 130 ps
   * - DR-21
     - minor
     - With a 31-cycle credit round trip, 5-flit packets on one VC reach
       only 30 flits in 33 cycles (91%).
     - The round trip must stay within 28 cycles, which the far end's
       20-cycle credit return already gives.
     - Bench run ``credit_delay``: 5-flit packets on one VC with every
       credit returned 20 cycles after its flit.
     - Passed, signoff run ``issue5_bench``: 100% at 20 cycles (91.0% at
       23 cycles, printed and not judged)

The review also recomputed the following and found them sound: the 9-cycle
latency for head and tail (bench run ``latency``), back-to-back packets from
one receive port, the 320-bit buffer word and 128 flits per port, the credit
check on the output VC after the dateline change, AXI writes reaching the
route lookup as synchronous paths, macro write-to-read spacing, pin density,
macro read timing after derating, centre routing at about 55%, the IR drop
estimate of 10 to 15 mV, and scan shift through the AXI clock gate. It also
accepted a flop count of about 14,200. The specification's own estimate is
about 23,300, so the scan chains are sized from the synthesized count
instead.

Review of the revision drop's plan
----------------------------------

The plan of the revision drop (specification, section "Weighted arbitration
(revision drop)") was reviewed with the requirements only, against the base
sections that it relies on and the interface. Shares and waits were worked
by hand and in a cycle model of the rule. Every fix below is in the plan
now. DD-08 was found later, when the drop's RTL was written and run in the
base's bench. The drop's RTL and bench now exist as patches and have been
run in the bench (signoff run ``bench_drop`` at ebae539), but not through synthesis or
the layout flow, so no finding on timing is closed.

.. list-table::
   :header-rows: 1
   :widths: 6 7 27 25 23 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DD-01
     - serious
     - The share holds only at a port where the vault offers in every free
       cycle, but the vault is one source with one offer at a time. At 3:1
       with each receive port k sending only to tx k and the vault's heads
       for tx0 and tx1 in random order, the vault's offer for one port
       leaves the other port without a local offer, and a lost local turn
       is not saved. The forwarded share was 79 to 80% on both ports, and
       83 to 85% with the vault over all four, where 75% needs a vault
       grant in every cycle. The bench measured only single-port phases
       with a dedicated vault, which give 75.00%.
     - None in the design. No rule at the transmit ports reaches 75% there,
       a vault choice that prefers ports with local deficit left gains only
       2 to 3 points, and a change at the vault would be a new feature,
       which the drop does not add. The goal is judged on every saturated
       port of the sustained workload, the spread ports included, and the
       miss is listed with its cause.
     - ``workload``: ``forwarded_share_pct`` over the phases, the spread
       runs over two and four ports and the four-port workload, against
       73.5 to 76.5%.
     - Open, listed. The bench of the drop at 08bd1c7 gave 86.34% (tx1 in
       the four-port workload), at most 80.30% over two ports and 86.30%
       over four, every such port at 100% load
   * - DD-02
     - serious
     - Every phase gave both groups the same packet length. Deficits that
       count flits (weights 15 and 5, each grant taking its length) give
       exactly 75.00% there and pass, but give a grant share of 37.50%
       with 5-flit forwarded and 1-flit local packets (93.75% the other way
       round).
     - Phases with 5-flit forwarded against 1-flit local packets and the
       reverse, at one, two and four forwarding receive ports on every
       transmit port, gated to 73.5 to 76.5% of grants, with the flit
       share checked against 93.75% and 37.50%.
     - ``workload`` mixed-length phases. The planted fault with deficits
       that count flits must fail them.
     - RTL written, not yet run through the flow. The mixed-length phases
       passed (signoff run ``bench_drop`` at ebae539) with grant shares of 75.00% and flit shares of
       93.75% and 37.50%. The planted fault is not written
   * - DD-03
     - minor
     - The phases checked only each head's group. An output pointer that
       never moves gives rx1 every forwarded grant and rx2 none at n = 2,
       still at 75.00%, and the reference model, which predicted the group
       only, passed it.
     - Each forwarding receive port must carry its part of the forwarded
       heads within one head, and each source's longest wait must stay
       within the bound at 3:1. The reference model predicts the granted
       source.
     - ``workload`` phases at n = 2 and 4. The planted fault with a frozen
       pointer must fail them.
     - RTL written, not yet run through the flow. The phases passed
       (signoff run ``bench_drop`` at ebae539), with no head unlike the model. The planted fault is not
       written
   * - DD-04
     - minor
     - After a weight write the old deficits lasted until the next refill,
       which never comes while one group is idle. At 1:16 with the vault
       idle, D\ :sub:`L` stays 16. After a write of 3:1 the vault took 16
       grants in a row, and a receive port holding the reservation waited
       21 grants against the bound of 6. A read of ``WEIGHT`` could not
       tell when the write took effect.
     - A write that changes ``WEIGHT`` k starts a new round on port k in
       the second cycle after its AXI edge, found by a change flag on the weight
       copy, off the loop. A waiting head sees at most the old setting's
       bound before that cycle and the new one's after it.
     - ``axi+dateline``: 3:1 written after a forwarded-only stretch at 1:16,
       and after the vault alone at 16:1, the next 20 heads against the
       reference model. ``credit_starve`` after such a write. The planted
       fault without the new round must fail. The drop's allocation model
       with writes at any cycle.
     - RTL written, not yet run through the flow. Both write cases in
       ``axi+dateline`` matched the model head by head, and
       ``credit_starve`` after the write passed (signoff run ``bench_drop`` at ebae539). The planted
       fault is not written. The drop's allocation model passed with
       writes between weights of 1 and 2 at any cycle, and fails without
       the new round (``make model REVISION=drop`` at b887e3d). It also
       shows that writes which keep coming before a round's local grants
       end hold off the receive ports while they last, so the deadlock
       argument assumes that writes end
   * - DD-05
     - minor
     - The interface, from which the bench is written, was not revised for
       the drop. A bench that held tx0 at 1:16 to its four-grant bound
       failed correct RTL, in which a reservation owner on rx0 waits 83
       grants.
     - The interface has the drop's rows, marked as applying to the drop
       only: ``WEIGHT`` registers, the group rule and share, the wait
       bounds at each setting and in the round of a write, the write's
       timing, and the deficits under each reset. The base's rows are
       kept for the base and for the ejection output.
     - ``axi+dateline`` and ``credit_starve`` with their expected values
       taken from the interface.
     - Interface written. RTL written, not yet run through the flow.
       ``credit_starve`` passed and the drop's part of ``axi+dateline``
       passed (signoff run ``bench_drop`` at ebae539). The bench patch then
       moved ``axi_channels`` off 0x010, which the drop gives to
       ``WEIGHT`` 0, and every run passes (signoff run ``bench_drop`` at
       7765670)
   * - DD-06
     - minor
     - "Without contention" did not exclude a reservation held by another
       packet, in either revision. A 5-flit vault head short of credit
       reserves tx0 REQ0, and a 1-flit head on rx1 for that VC, with its
       output, port and credit free, reaches tx0 in cycle 14 against the
       bound of 10.
     - The interface defines no contention exactly, in cycle 3 of the
       head, and excludes a reservation held by another packet. The
       specification cites it for both revisions.
     - ``latency+idle``: the plain case at 3:1 held to 9 cycles, and the
       reserved case held to its stated cycle and excused from the figure.
     - The base's ``latency`` run was reviewed: its heads meet no
       contention under the new definition. RTL written, not yet run
       through the flow. Run ``latency+idle`` passed on the drop
       (signoff run ``bench_drop`` at ebae539): 9 cycles at 3:1, and rx1's head on tx0 14 cycles after
       its pins behind the vault's reservation
   * - DD-07
     - minor
     - The loop count placed the deficit update on the vault's grant
       only. The forwarded outcome is selected by the OR of the four
       receive requests, formed in the loop, so that OR and the vault's
       grant each drove about 14 more selects and needed a buffer: two
       levels (60 to 90 ps at SS) on the path that already misses.
     - Each port registers its grant outcome (2 flops) and forms the
       deficits that the next choice uses from registers. The recount
       gives no added level and three added gate loads, about 5 to 10 ps
       at SS, which the base allocator must leave as slack.
     - Synthesis and placed timing of the drop, with the worst paths
       through the OR of the receive requests and through the vault's
       grant at SS.
     - RTL written, not yet run through the flow, so not yet timed
   * - DD-08
     - serious
     - The reservation search took the vault first whenever
       D\ :sub:`L` > 0. Take tx0 VC0 at zero credit, a 5-flit packet of
       rx0 waiting for it, the vault streaming 1-flit packets on VC0, and
       rx1 and rx2 keeping tx0 busy on another VC. (1) While the vault
       waits for credit, the fallback grants to rx1 and rx2 run
       D\ :sub:`F` to 0. (2) Each vault grant then finds
       D\ :sub:`L` = 1 and D\ :sub:`F` = 0 and refills both, so
       D\ :sub:`L` > 0 at every search. (3) The vault takes the
       reservation again at each release, and rx0 is never granted, at
       any weights. This undoes the fix of DR-17.
     - The search runs from a five-source pointer per transmit port,
       moved past every granted source, which is the base's search
       unchanged (20 flops against the plan). The reservation then passes
       from its owner to the next waiting head after it, and the owner's
       next packet comes last.
     - The base bench's ``credit_starve`` on the drop's copy, and the
       drop's starvation cases in the same run. The drop's allocation
       model, with a variant that searches in the rule's order.
     - RTL written, not yet run through the flow. ``credit_starve``
       passed (signoff run ``bench_drop`` at ebae539): rx0's packet granted after 6 returned
       credits, every long packet of the sweep within 6,
       and each weighted case within its bound. Again at e48697f (signoff
       run ``bench_drop``). The drop's allocation model keeps a receive
       head short of credit within 6 grants of others at 1:1, and the
       search in the rule's order passes it over more than 60 times
       (``make model REVISION=drop`` at b887e3d)
   * - DD-09
     - minor
     - Writes to ``WEIGHT`` k that keep changing it, each before the new
       round's local grants are used up, let the vault win every round,
       since each write starts a round and a round grants the local group
       first. A receive head of port k that is short of credit is then
       passed over for as long as the writes go on (weights 1:1, 1:2, 1:1,
       2:2 with a vault grant after each, rx0's 2-flit head on the same VC
       short of credit).
     - No change to the rule. Software sets the share and does not rewrite
       it as a stream, and the interface says so (section on ``WEIGHT``
       writes under traffic). A rule that postponed writes to a natural
       refill would bring back DD-04, and one that started rounds on the
       forwarded side would starve the vault instead.
     - The drop's allocation model: with writes between weights of 1 and
       2 at any cycle the bounds hold between writes, and the bad case
       ``allocator_drop-endless-writes`` shows the hold-off
       (``make model REVISION=drop`` at b887e3d).
     - Closed by the interface rule; the deadlock argument assumes that
       writes end

The review also worked the following through the drop's plan and found them
sound: the ``WEIGHT`` addresses, fields and strobes, the invariant
D\ :sub:`F` + D\ :sub:`L` >= 1 with its refill and fallback, the exact
share on a port saturated in the plan's sense with its window error, the
wait bounds within a setting over every deficit state, the credit
reservation against the deficits (but not its search order, see DD-08),
one group starved of credit for 1,000
cycles, the 9-cycle latency at any weights, and responses against request
credit.
