Gaillac-RTR design review
=========================

The plan of Gaillac-RTR was reviewed against the requirements before any
design work, from three sides: ordinary operation, limits and errors, and
the budgets. Each finding below was shown with a failing case, and the plan
was fixed before the specification was written. The last column says whether
the test or run that covers a finding has been made. A finding is closed only
by a run that has passed. DR-16 to DR-21 come from a second review of the
plan, made after the RTL was written, and each was worked against the RTL
as it stood with a bench run or a written rule.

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
       grants.
     - The later revision's bench: grant share at 3:1 within 2% on a
       saturated port, and full throughput, with 1-flit and 5-flit mixes.
     - not yet run (later revision)
   * - DR-08
     - serious
     - The allocation loop reached back to descriptors beside the macro rows
       (140 to 300 um round trip), and the later revision's deficit update
       added about five gate levels after the grant: 1,010 to 1,060 ps
       against about 895 ps available.
     - Descriptors, read pointers and credit counters live in the allocator
       in the centre. The later revision computes deficits one cycle
       ahead. Four gate levels of the base loop are kept free.
     - Placed-timing run at the slow corner, with the loop's worst path
       reported, for both revisions.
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
       about 300 horizontal tracks each.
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
       238 x 159 um) and fixed from the first placed run.
     - Utilization of the first placed run and of the final routed
       database.
     - Passed at placement: run p2, 44.2%. After the
       clock tree 46.95% (run p4: 6,677 hold buffers and
       the tree), and the same on run p4's final
       database (targets check), above the 44% target.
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
       delivered once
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
       loop with the reservation not yet measured after the clock tree
   * - DR-18
     - serious
     - Weights for each of the five sources give 6:1 forwarded to local
       with two busy receive ports and 12:1 with four, instead of 3:1.
     - One weight and deficit for all forwarded traffic and one for local
       traffic at each transmit port, with round-robin among the receive
       ports inside the forwarded share.
     - The later revision's share test with one, two and four receive
       ports against the vault.
     - not built yet (later revision); rule and test in the specification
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
     - A timing check of the loop with the vault as a combinational arc.
       The bench cannot show it.
     - Already handled in the RTL (registered ready); the rule is written;
       no check run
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
