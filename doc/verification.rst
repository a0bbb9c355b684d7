Gaillac-RTR verification
========================

The router is verified from its pins by one self-checking testbench,
``gaillac_rtr_tb`` in ``tb/gaillac_rtr_tb.sv``. It was written from
"Gaillac-RTR interface" and "Gaillac-RTR specification", not from the RTL.
Its reference model, ``tb/rtr_ref_pkg.sv``, holds the SEC-DED codes, the
route and VC rules, the expected packets and the credit view of each link
neighbour. The package ``tb/rtr_fault_pkg.sv`` arms the fault injection of
the macro model ``sim/fakeregfile_128x64.sv``.

Running the bench
-----------------

``make bench`` runs the twelve runs through ``signoff``, and ``make
function`` adds coverage and mutants. Each run is one ``+test=NAME`` of the
same build. ``signoff`` allows twelve runs, so a run can chain tests with
``+`` (``+test=latency+idle``), and a few tests bring their follow-on cases
with them: ``idle`` is followed by ``idle_raise``, ``idle_toggle`` and
``idle_long``, and ``transfer_reset`` by ``vault_reset``. Each test in a chain starts from its own
reset of both domains, with fresh link neighbours. The bench reads
``+period_ns`` for the clock, and ``+verbose`` prints every packet sent,
forwarded and ejected. A watchdog stops a run after
40,000 cycles, plus the cycles that a long test adds for itself (69,537 in
``idle_long``), and the last line of every run is ``BENCH PASS`` or ``BENCH
FAIL``. A run stops after eight failed checks.

What every run checks
---------------------

The bench drives every input half a cycle before the edge that samples it
and checks every output at each edge. Each link neighbour drives
``rx<k>_far_ready`` low while it is in reset and high otherwise. The
neighbours are reset with ``rst_n``, and except in ``late_neighbour`` and
``neighbour_reset`` they leave reset with it, so ``rx<k>_far_ready`` rises
in the first cycle in which ``rst_n`` is high. These checks are on in all
runs:

- Every flit on ``tx<k>`` and ``vault_out`` belongs to the packet at the
  front of one expected queue (per output, source and input VC), with the
  data after correction, the output VC, head and tail from the packet's
  length, and no gap inside a packet.
- A head leaves on ``tx<k>`` only when the far end returned credit for the
  whole packet at least 8 cycles before (2 cycles to the grant and 6 to the
  pins).
- ``rx<k>_credit`` never gives a sender more than 32 credits per VC. Past the
  32 start-up credits, every credit needs a flit of that VC accepted at
  least 6 cycles before. Both counts start again when the neighbour leaves
  a reset of its own.
- A pulse of ``rx<k>_credit`` in cycle t needs ``rx<k>_far_ready`` high in
  cycle t-2. A credit that arrives while the neighbour is in reset is lost,
  as it would be at a real far end.
- After reset, the 32-cycle credit burst of ``rx<k>`` starts within 4 cycles
  of the first cycle in which ``rst_n`` and ``rx<k>_far_ready`` are both
  high, and ``vault_in_ready`` rises exactly in the second cycle in which
  ``rst_n`` is high.
- While ``rst_n`` is low, from the third cycle on, no valid or credit is
  high, and ``vault_in_ready`` is 2'b00 in every cycle in which ``rst_n`` is
  low, the first included. A vault flit transfers only in a cycle in which
  ``vault_in_valid`` and the ready of its class are both high, and such a
  cycle with ``rst_n`` low fails the run. A flit that is refused stays with
  the vault, which offers it again or gives its packet up as the test
  chooses. While ``axi_rst_n`` is low, ``axi_bvalid`` and ``axi_rvalid`` are
  low, and from its second AXI cycle the three readies are high and both
  response codes are 0.
- No head on ``tx<k>`` follows N or more flits without a cycle without a
  flit, where N is the ``TX_IDLE`` in use in the cycle before the pins (a
  write performed at the AXI edge ending cycle n is in use from cycle n+2),
  and N is not 0. The one exception is a full staging queue: within 6 cycles
  after an idle that was due, a head granted before that idle may still pass
  through the queue. The exception holds for the default
  ``TX_STAGE_ENTRIES`` of 1, and one cycle less would fail the ``idle`` run
  at a ``TX_IDLE`` of 5.
- Every AXI handshake and response follows a model of the slave built from
  the interface's rules. ``axi_awready`` is high exactly while the model
  holds no write address, ``axi_wready`` exactly while it holds no write
  data, and ``axi_arready`` exactly while no read response is pending. The
  model performs a write at the first AXI edge at which it has both the
  address and the data and no response stays pending, and expects the
  response in the next AXI cycle. Every read returns the model's value.
- Every AXI output keeps its value from one AXI edge to the next. The bench
  compares the outputs in the second core cycle of each AXI cycle with
  those of the first.
- At the end of a run, with the router quiet, every credit is back, both
  ``vault_in_ready`` bits are high, and all four configuration registers and
  all 22 counters read their expected values.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 62 12

   * - Run
     - Finding
     - Stimulus and checks
     - Cycles
   * - ``workload``
     - DR-02
     - Every receive port and the vault saturate the transmit ports. Each
       port must carry at least 99% of the cycles (``FIGURE
       saturated_tx_load_pct``) from both of its sources.
     - 3,138
   * - ``latency`` (in ``latency+idle``)
     -
     - Single packets of every length and VC. Every flit takes exactly 9
       cycles pin to pin (``FIGURE pass_through_latency_cycles``), and every
       receive credit comes exactly 6 cycles after its flit.
     - 732
   * - ``lengths``
     - DR-01, DR-11
     - Vault and forwarded packets of all 50 length pairs alternate on tx2
       with no idle cycle. Five sources share each transmit port in turn,
       and a receive port waits at most four grants to others. Pairs of
       receive ports start packets for one output in the same cycle.
     - 5,032
   * - ``dateline`` (in ``axi+dateline``)
     -
     - Random traffic under two ``DATELINE`` settings, with request credit
       withheld for a while. After each link's first head, head and tail
       bits are random, so the ports must frame by length alone. The second
       setting runs with ``TX_IDLE`` at 7.
     - 1,968
   * - ``ecc``
     - DR-06
     - Single, double and triple errors on ``vault_in``, stored errors in
       data, check bytes and sideband, the same stored fault in two words of
       one flit, and a single error at every data and check bit of every
       word on every transmit port.
     - 1,528
   * - ``axi`` (in ``axi+dateline+axi_channels``)
     -
     - Reset values, masks, strobes, error responses, held responses with
       the next write's address and data taken meanwhile, a read and a
       write at one edge, and ``ROUTE``, ``DATELINE`` and ``CUBE_ID``
       changes that land between two heads of a one-flit stream.
     - 1,608
   * - ``axi_channels`` (in ``axi+dateline+axi_channels``)
     -
     - Write address and data 1 to 4 AXI cycles apart in both orders, and at
       one edge. Eight writes back to back with ``axi_bready`` high, one per
       AXI cycle. ``axi_bready`` low for 6 AXI cycles under three writes:
       the second is taken and held, both readies fall and the third waits
       until the first response is taken. A second address offered while
       one is held, and the same for data. Strobes, read-only and unlisted
       addresses with address and data apart. Six reads back to back, one
       every two AXI cycles. Reads of ``DATELINE`` while its write waits
       for data, one of them at the performing edge. Throughout, every
       master input is inverted for an eighth of a core cycle before each
       AXI edge and put back, and no AXI output may move.
     - 1,306
   * - ``core_reset`` (in ``core_reset+axi_reset+transfer_reset``)
     - DR-04, DR-05
     - ``rst_n`` low for 16 cycles in mid-traffic, with a configuration
       write and a held counter read. Heads, dropped body flits and a vault
       flit in the first cycle after it.
     - 1,074
   * - ``axi_reset`` (in ``core_reset+axi_reset+transfer_reset``)
     - DR-05
     - ``axi_rst_n`` low for 4 AXI cycles in mid-traffic with responses
       pending and a ``TX_IDLE`` write offered throughout, which must not
       take effect, accesses in the first AXI cycle after it, then both
       resets.
     - 918
   * - ``transfer_reset`` (in ``core_reset+axi_reset+transfer_reset``)
     - DR-05
     - ``axi_rst_n`` alone for 3 AXI cycles with a write address held and
       no data, then with data held and no address. In the first AXI cycle
       after each, the other half of a new write is offered alone, and must
       not pair with what the reset dropped. ``rst_n`` alone for 16 cycles
       while a write waits for its data and a counter read is held, with a
       second write's data in the first AXI cycle after it. ``rst_n`` alone
       with write data held, and a counter read and the write's address in
       the first AXI cycle after it. Both resets with an address held,
       then a write in the first AXI cycle after them. The master's inputs
       are inverted inside each AXI cycle as in ``axi_channels``.
     - 592
   * - ``vault_reset`` (after ``transfer_reset``, in ``core_reset+axi_reset+transfer_reset``)
     -
     - With ``vault_in_ready`` at 2'b11 and both injection queues empty,
       ``rst_n`` falls for 8 cycles while the vault offers the head of a
       one-flit packet, of each class. ``rst_n`` then falls at each flit of
       a 5-flit packet, at a 3-flit head and with 5-flit packets of both
       classes in flight. The vault offers its next flit in every reset
       cycle. None may transfer, and the vault must still hold the flit when
       ``rst_n`` rises. It then either gives the packet up, when nothing may
       leave the router and ``VAULT_IN_FLITS`` must read 0, or offers it
       again from its head in the first cycle with ``rst_n`` high, when the
       head must transfer in the second and the packet be delivered once.
       Four resets of 8 to 11 cycles in full traffic end the test, the vault
       offering through each.
     - 2,514
   * - ``vault_stall`` (in ``class_block+vault_stall``)
     - DR-12
     - Vault-bound traffic with ``vault_out_ready`` low, then high, where
       the vault must take a flit in each of 400 cycles.
     - 1,560
   * - ``class_block`` (in ``class_block+vault_stall``)
     - DR-03
     - Request credit withheld on tx1 while responses must still pass.
     - 574
   * - ``credit_limit``
     - DR-14
     - Full rate with every credit returned 20 cycles after its flit, a
       receive VC filled to its last slot, counters left one credit short
       for every queue, output and length, two sources meeting on an output
       VC that holds the longer packet's credit, and far ends that return
       credit in a quarter of the cycles.
     - 23,848
   * - ``idle`` (in ``latency+idle``)
     - DR-15
     - ``TX_IDLE`` of 20, 5 and 1 on saturated ports: idles are taken, runs
       are long enough, and the load is at least N / (N + 1). Single
       packets with ``TX_IDLE`` at 20 keep the 9-cycle latency.
     - 3,892
   * - ``idle_raise`` (after ``idle``, in ``latency+idle``)
     -
     - rx1 sends 5-flit packets back to back to tx0 at ``TX_IDLE`` 16, so
       the idle due after the 16th flit waits for the fifth head. A write
       of 20 is placed so that it is in use from the cycle in which flit 17,
       18, 19, 20 or 21 is due. In each case the 20 flits must be followed
       by the idle, in the cycle in which the fifth head was due, and then
       by that head.
     - 662
   * - ``idle_toggle`` (after ``idle``, in ``latency+idle``)
     -
     - rx1 (5-flit packets) and rx2 (1 to 5 flits) keep tx0 busy while
       ``TX_IDLE`` is written 2 and 8 in turn, 40 times, each write 3 to 16
       AXI cycles after the response to the one before. The idle rule of every run judges each head.
     - 1,308
   * - ``idle_long`` (after ``idle``, in ``latency+idle``)
     -
     - rx1 and rx2 keep tx0 busy at ``TX_IDLE`` 0 for 65,537 flits without a
       cycle without a flit, more than the idle count's 16 bits. ``TX_IDLE``
       16 is written at the AXI edge ending cycle n, so that the count is
       65,537 in cycle n+2. The first cycle without a flit must come in the
       cycle in which the first head from cycle n+2 on was due, with only
       body flits before it on the pins from cycle n+3 and that head after
       it.
     - 65,932
   * - ``credit_delay`` (in ``credit_delay+reserve+gaps``)
     - DR-14
     - 5-flit packets at full rate from rx0 VC0 to tx0, with every credit
       returned 20 cycles after its flit, the specification's maximum
       credit delay. tx0 must carry at least 99% of a 1,000-cycle window.
       The same stream with a delay of 23 cycles (a round trip of 31) is
       measured and printed but not judged.
     - 2,656
   * - ``late_neighbour`` (in ``late_neighbour+neighbour_reset``)
     - DR-16
     - The router leaves a 10-cycle core reset and its link neighbours
       leave theirs 200 cycles later, so every ``rx<k>_far_ready`` stays
       low until then. A neighbour's transmit counters ignore every credit
       that ``rx<k>_credit`` returns before then, and its receive port
       returns its 32 credits per VC only when it leaves reset. Each
       neighbour must hold 32 credits per VC 40 cycles after it leaves
       reset. Then every receive link sends one packet per VC and the vault
       sends one packet to each transmit link, and all must arrive within
       400 cycles. A reset of both ends together finishes the run.
     - 610
   * - ``neighbour_reset`` (in ``late_neighbour+neighbour_reset``)
     - DR-16
     - Random traffic on every link. rx2 sends to tx1 only, whose far end
       withholds VC0 and VC1 credit, so rx2's VC0 and VC1 fill up. The rx2
       neighbour's transmitter is then reset alone for 40 cycles, starting
       in the cycle after a tail. Its credit counters clear, and tx1's
       credit is released 10 cycles into the reset. Later the rx0
       neighbour is reset alone for 20 cycles while its traffic flows.
       Each link must carry traffic again, every packet sent before the
       reset must arrive exactly once, and each neighbour must hold
       exactly 32 credits per VC once the router is quiet.
     - 1,700
   * - ``credit_starve``
     - DR-17
     - tx0's counter for output VC0 is emptied. rx0 heads with a 5-flit
       packet for that VC and rx1 streams one-flit packets to it, while its
       far end returns one credit at a time, 9 cycles apart. rx2 streams
       5-flit packets to VC1 of tx0, which has credit. The 5-flit packet
       must be granted within 64 returned credits, and VC1 must carry at
       least half the cycles from rx1's last grant (or from the first
       returned credit) to the 5-flit packet's head. A sweep then repeats
       the case on every transmit port, with every source and queue in
       turn as the one-flit stream, a receive port's 2- to 5-flit packet
       against it, and two sources that follow each other in round-robin
       order streaming 5-flit packets on a VC of the other class. Each long
       packet must be granted within 10 returned credits, and the other VC
       must carry at least half the cycles meanwhile.
     - 16,252
   * - ``vault_head_ecc``
     -
     - The vault injects a one-flit packet whose length bit 2 is flipped on
       ``vault_in`` (001 read as 101), followed by four one-flit packets of
       the same class and then eight more packets. It must leave with its
       corrected header, its tail on its only flit, and every later packet
       intact. The same follows for a one-flit packet whose destination bit
       1 is flipped, which must leave on tx1 and not on tx3.
     - 364
   * - ``meets`` (in ``vault_head_ecc+meets``)
     - DR-01
     - Every transmit credit is held at 0 and each case returns exactly
       what it needs, so the allocation rule fixes the cycle of each grant,
       which the head shows on the transmit pins 6 cycles later. A one-flit
       packet waits for credit with a longer packet behind it in its queue,
       for another port with exactly its credit, and the longer one must be
       granted in the next cycle (every source, VC and length). Every
       ordered pair of sources meets on every transmit port, the second
       offered in the cycle after the first's grant. A longer first packet
       holds the output, and the second must follow its tail. A one-flit
       first packet on the same VC leaves the second exactly its credit,
       and it must be granted in the next cycle, or one credit too few, and
       it must wait until one more credit is on the pins and be granted 2
       cycles later. A one-flit first packet on the other VC of the class
       takes none of the second's credit. Every source and length is also
       offered in the last cycle of another source's packet, on exact
       credit, and must follow its tail with no idle cycle. 510 cases.
     - 17,884
   * - ``reserve`` (in ``credit_delay+reserve+gaps``)
     - DR-17
     - Credits as in ``meets``. Every receive VC and vault class meets a
       reservation of its output VC on every transmit port, in six cases.
       A packet with its own credit is offered 0 or 1 cycle after another
       source's head that is short of credit, and must go at once, because
       no reservation holds yet. Offered 2 or 3 cycles after it, it must
       wait for the reserving packet's grant and tail. Two heads wait for
       one VC of a busy output, the first in round-robin order short of
       credit, and the second must be granted at the boundary, where no
       reservation holds yet. The reserving one-flit packet's next packet,
       behind it in its queue or offered in its grant cycle, and a one-flit
       packet of another source offered to its empty queue while the
       reservation holds, must each be granted 2 cycles after the owner.
       The owner must be granted 2 cycles after its missing credit is on
       the pins. Every receive VC and vault class also meets a held
       reservation of the ejection output in three forms, judged by order
       on ``vault_out`` (see "Reservation of the ejection output" below).
       486 cases.
     - 21,052
   * - ``gaps`` (in ``credit_delay+reserve+gaps``)
     - DR-15
     - ``TX_IDLE`` at 20. A receive port sends ten 5-flit packets back to
       back from an empty port. The head of the fifth meets the first idle
       and fills the staging queue, and the router must leave its next
       boundary empty, 30 cycles after the first grant. A packet of every
       other source is offered in that cycle (to its empty queue) or one
       cycle before (to wait as a head), and must be granted in the next
       cycle. On the pins, between the first and the last flit, a cycle
       without a flit may come only after 20 flits, and a head may never
       follow 20 flits without one. 32 cases.
     - 2,488

The cycle counts of the rows from ``workload`` to ``idle`` are from signoff
run ``verif_2``, before the runs were chained, that of ``credit_delay`` from
``issue5_bench``, those of ``vault_head_ecc``, ``late_neighbour`` and
``neighbour_reset`` from ``dr16_bench``, that of ``credit_starve``
from ``dr16_bench2``, that of ``meets`` from ``function``, in which the
twelve runs took 6.8 s of simulation together (5.6 s in ``baseline``),
that of ``gaps`` from ``function3``, in which the twelve runs took 7.3 s
together and ``credit_delay+reserve+gaps`` 0.6 s of them, and that of
``reserve`` from signoff run ``function`` at 96e2a71 with this bench, in
which the twelve runs took 4.9 s together and ``credit_delay+reserve+gaps``
0.6 s of them (4.9 s and 0.5 s in signoff run ``bench`` at 96e2a71,
before the ejection cases). In ``dr16_bench2`` the twelve runs took 10.1 s of
simulation together, against 40 s allowed. The counts of ``axi_channels``
and ``transfer_reset`` are from signoff run ``bench`` at 086e78b, in which
the twelve runs took 8.7 s of simulation together. Those of
``vault_reset``, ``idle_raise``, ``idle_toggle`` and ``idle_long`` are from a signoff run ``function`` of the commit that added them, in which
the twelve runs took 10.5 s of simulation together and the run that holds
the idle cases 5.5 s of them.

Reservation of the ejection output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the ejection output the room of the ejection queue plays the part of
credit. Its reservation holds no VC, so while it holds, no other head and
no bypassed descriptor for the vault is offered, whatever its class. A
transmit port's grant cycle can be read from its pins, but exact room needs
the vault stalled, which hides the grant, so these cases of ``reserve``
judge the order on ``vault_out``.

Each case fills the 12 entries of the ejection queue while
``vault_out_ready`` is low. Another source's head of 2 to 5 flits for the
vault is offered alone, finds no room and reserves the output. The vault
then takes one flit at a time, so that a shorter packet of the queue under
test has room first. The reserving packet must leave ``vault_out`` right
after the filler packets with no idle cycle, which shows that it was
granted on its room while the vault still stalled, and the shorter
packet's head must follow its tail. Every receive VC and vault class meets
the reservation in each of three forms, 54 cases in all:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Form
     - Shorter packet
   * - Stalled
     - Of the owner's class, offered to its empty queue 2 or 3 cycles after
       the reserving head, before its own room is back.
   * - Other class
     - Of the other class, offered to its empty queue once its room is
       back, so the reservation must hold it off as a bypassed descriptor.
   * - Behind
     - Of the owner's class, queued behind a one-flit packet of its own
       queue for a transmit port without credit. Its room is back before
       that credit returns, so it becomes the queue's head while the
       reservation holds. The one-flit packet must be granted 2 cycles
       after its credit is on the pins.

The ejection cases run before the held transmit credits are returned,
because the third form needs a transmit VC at zero credit. The reserving
head is offered alone, so no form depends on the order of arbitration. The
revision drop keeps the base's ejection output, so its bench takes all
three forms from the base.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Before
     - After
   * - Bench
     - 11 of 12 runs pass (``verif_1``). ``idle`` failed on the RTL of the
       time.
     - 12 of 12 pass (``verif_4``)
   * - Coverage, lines
     - Not measured in the repository, because ``idle`` failed. 520 of 520
       (100%) on a copy without ``idle`` (``verif_probe1``)
     - 525 of 525 (100%, ``verif_4``)
   * - Coverage, branches
     - 153 of 155 (98.71%, ``verif_probe1``)
     - 155 of 155 (100%, ``verif_4``). 156 of 157 (99.36%) in ``verif_2``,
       before the exclusion below
   * - Mutants, all
     - Not run in the repository. 25 of 30 (``verif_probe1``)
     - 30 of 30 (``verif_4``)
   * - Mutants, control
     - 20 of 20 (``verif_probe1``)
     - 20 of 20 (``verif_4``)
   * - Coverage and mutants, with far-end ready and the credit reservation
     - Not measured in the repository while two runs failed. 525 of 525
       lines, 155 of 155 branches, 30 of 30 and 20 of 20 mutants on a copy
       without them (``merged_probe``)
     - 557 of 557 lines, 165 of 165 branches, 28 of 30 mutants, 19 of 20 in
       control logic (``dr16_function``). The three survivors are caught
       by the sweep added to ``credit_starve`` since
   * - Bench, with the second review's runs
     - 12 of 12 pass (``verif_4``)
     - 9 of 12 pass, 3 listed misses (``issue5_bench``). With the vault
       port's header correction, 10 of 12 pass, 2 listed misses
       (``merged_bench``). With ``rx<k>_far_ready`` and the credit
       reservation, 12 of 12 pass (``dr16_bench``, and ``dr16_bench2``
       with the reservation sweep)
   * - Coverage and mutants, with the descriptor registered beside the
       allocator
     - 591 of 591 lines, 188 of 188 branches, 25 of 30 mutants, 20 of 20 in
       control logic (``baseline``)
     - 591 of 591 lines, 188 of 188 branches, 30 of 30 mutants, 20 of 20 in
       control logic, with ``meets`` (``function``)
   * - Coverage and mutants, with the reservation and staging flags
       registered a cycle ahead
     - 22 of 30 mutants without ``meets`` (run p10). With it, 604 of 604
       lines, 190 of 190 branches, 27 of 30 mutants, 20 of 20 in control
       logic (``loop_baseline``)
     - 604 of 604 lines, 190 of 190 branches, 30 of 30 mutants, 20 of 20 in
       control logic, with ``reserve`` and ``gaps`` (``function3``, and
       ``function4`` after a change of message text)
   * - Bench, coverage and mutants, with the ejection cases of ``reserve``
     - 12 of 12 runs pass (signoff run ``bench`` at 96e2a71). No case of a
       held ejection reservation, and each of the five faults below passes
       every run
     - 12 of 12 runs pass, 604 of 604 lines, 190 of 190 branches, 30 of 30
       mutants, 20 of 20 in control logic (signoff run ``function`` at
       96e2a71 with this bench). Each of the five faults fails ``reserve``

The bars are 90% of lines and branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic. The draw follows the RTL, which the ejection
cases left unchanged, and none of the base's 50 mutants sits in the
ejection output's reservation, so the planted faults under "Planted faults" show
what these cases add. Run names are the output folders of
``signoff`` under ``build/signoff/``. ``verif_4`` ran the checks lock,
design, bench, coverage and mutants on the repository, and all five passed
(``SIGNOFF PARTIAL``, because the other checks were not asked for).

Before the macro model imported ``rtr_fault_pkg`` inside its body, the
mutant check could not run in the repository. ``signoff`` boxes the model by
copying its module header, and the box of a header with the import in front
of the port list lost its opening parenthesis, so Yosys stopped on it
(``verif_1`` to ``verif_3``). The run ``verif_probe1`` is a copy of the
repository with that import moved and the failing ``idle`` run left out, on
the RTL before the allocator's staging-queue fix. The survivors below come
from it.

One branch is excluded from coverage: the hold arm of the last staging
entry in ``rtr_tx_port``. With the default ``TX_STAGE_ENTRIES`` of 1, the
entry is full whenever it holds a flit, so no idle is taken and the held
flit is sent in every cycle. Only a queue of two entries reaches the arm.

Mutants
-------

The five survivors of ``verif_probe1`` and the test that answers each are
listed below. Each answer was seen to catch its mutant: the bench was
rebuilt on that run's mutated netlist and run with the mutant's number. Four
of them were drawn again on the RTL of ``verif_4``, as numbers 4,
20, 18 and 25, and were caught there by ``ecc``, ``core_reset`` and
``credit_limit``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - No.
     - Mutant
     - Answer
     - Seen
   * - 4
     - ``rtr_secded_correct``: parity inverted in the flip of data bit 14
       of word 3 on tx3, so that single error is left in and a double error
       with syndrome 20 flips the bit
     - ``ecc``: a single error at every data and check bit of every word on
       every transmit port
     - tx3 data mismatch in flit 3
   * - 7
     - ``rtr_axi_regs``: bit 1 of the held read's counter index stuck at 1
     - ``core_reset``: the held read asks for ``RX_FLITS`` 1, which stays
       0, and the reset ends so that the answer follows rx3's first counted
       head
     - read of 0x104 returns 1
   * - 17
     - ``rtr_switch_allocator``: a one-flit winner's credit ignored when a
       new descriptor is judged (``taken_one``)
     - ``credit_limit``: every ordered pair of sources meets on every
       output with credit for the longer packet alone, and round-robin is
       steered so that the one-flit packet wins
     - the vault's 5-flit packet leaves on tx0 without credit
   * - 23
     - ``rtr_switch_allocator``: length-3 decode of source 1 stuck at 1 in
       the bypass credit check
     - ``credit_limit``: every queue offers every length with one credit
       too few, on every output
     - rx1's 4-flit packet leaves on tx3 with 3 credits
   * - 29
     - ``rtr_switch_allocator``: the 4-credit flag of rx3 VC1's next head
       for tx2 stuck at 1
     - ``credit_limit``: a short packet and a long one behind it, one VC at
       a time, so the long one is the queue's only candidate after the pop
     - rx3's 3-flit packet leaves on tx2 without credit

The three survivors of ``dr16_function`` are all in the allocator's credit
reservation, which ``credit_starve`` then exercised only on tx0 with one
pair of sources. The sweep described under "Runs" answers them. Each was
seen to fail the new ``credit_starve``, with the bench rebuilt on that
run's mutated netlist and run with the mutant's number, and the same build
passed with no mutant on. The mutant check itself was not run again after
the sweep was added.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - No.
     - Mutant
     - Answer
     - Seen
   * - 18
     - ``rtr_switch_allocator``: a bit of tx2's reservation owner stuck at
       1, so a reservation of tx2 never masks rx1's queue 0 head, and
       every grant of that head releases it
     - ``credit_starve``: on tx2, rx1 streams one-flit packets on queue 0
       against rx2's packet on VC0
     - rx2's 2-flit packet not granted after 10 credits, rx1 took 8
   * - 20
     - ``rtr_switch_allocator``: tx1's flag for credit of at least 3
       inverted in the claim, so a 3-flit head short of credit takes no
       reservation
     - ``credit_starve``: every length from 2 to 5 is the long packet on
       every transmit port
     - tx1's 3-flit packets not granted after 10 credits
   * - 91
     - ``rtr_switch_allocator``: an output's reserved VC loaded while the
       reservation holds instead of when it is taken (it shows on tx3)
     - ``credit_starve``: two busy sources on another VC follow each other
       in round-robin order, so tx3's first waiting head moves to that VC
     - tx3's 4-flit packet not granted after 10 credits, rx0 took 10

Survivors of the registered descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once a receive port's descriptor was registered beside the allocator, with
its bypass checked a cycle ahead, five mutants survived (signoff run
``baseline``, 25 of 30). All five are in the rule that computes a head's
ready flag for the next cycle, where a new descriptor, a grant to another
source on the same output or output VC, and the credit of that VC meet in
one cycle. No run had sent a packet into those meetings on exact credit.
``meets`` answers them. Each was seen to fail ``meets``, with the bench
rebuilt on the mutated netlist of ``baseline`` and run with the mutant's
number, and the same build passed with no mutant on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - No.
     - Mutant
     - What the pins show
     - Seen
   * - 16
     - Exact-credit term of the credit lookup of a new descriptor that is
       not granted in its first cycle stuck at 0
     - With exactly its credit, the packet is granted a cycle after the
       tail ahead of it, an idle cycle on the port
     - The vault's 5-flit packet, offered in the last cycle of rx1's
       3-flit packet on tx0, granted 1 cycle late
   * - 17
     - rx0's bypass check ignores rx1's one-flit grant on tx1
     - A grant without credit for the whole packet
     - rx0's 3-flit packet leaves on tx1 on 2 credits, the cycle after
       rx1's one-flit grant on VC1
   * - 19
     - rx2's bypass check reads bit 0 of rx0's granted VC as 0
     - A grant without whole-packet credit after rx0's one-flit grant on
       VC1 or VC3, and a grant a cycle late after one on the other VC of
       the class
     - rx2's one-flit packet leaves on tx1 VC3 with no credit
   * - 20
     - rx0 VC3's next head counted as if a one-flit grant had taken one of
       its credits
     - With exactly its credit, the next packet of the queue is granted a
       cycle late
     - rx0 VC3's packet granted on tx0 in cycle 828, expected 827
   * - 22
     - rx0 VC2's next head after a pop always held
     - The next packet of the queue is granted a cycle late
     - rx0 VC2's packet granted on tx3 in cycle 638, expected 637

Survivors of the registered reservation flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once each queue head held a ``blocked`` flag and each receive port's loop
copy a ``shut`` flag, loaded from the next reservation state, three mutants
survived ``meets`` (signoff run ``loop_baseline``, 27 of 30, 20 of 20 in
control logic). Each changes the flag that a head loads in one state only,
and the next cycle's flag is right again, so only a packet that could be
granted in that one cycle shows it. No run had offered a packet with its own
credit into a reservation of its VC. ``reserve`` answers all three. Numbers
20 and 27 failed it in the signoff run ``function2``, and 28 in
``function3``, after the case with the packet offered 2 or 3 cycles after the
reserving head was added for every queue and port.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - No.
     - Mutant
     - What the pins show
     - Seen
   * - 20
     - rx3 VC2's head for tx1 taken as blocked whenever tx1's first
       waiting head is another queue's on VC2, with no reservation held
     - A packet with its credit is not granted at the boundary at which
       the first head in round-robin order reserves, and waits for that
       packet
     - rx3 VC2's 4-flit packet not granted on tx1, expected in cycle 12693
   * - 27
     - rx3 VC0's packet offered in the cycle of its own queue's reserving
       grant keeps the owner's exemption
     - The owner's next packet is granted in the cycle after the owner's
       one-flit grant, while the reservation still holds
     - rx3 VC0's packet granted on tx3 in cycle 11716, expected 11717
   * - 28
     - rx3 VC3's packet offered to its empty queue while tx3 VC3 is
       reserved for another head is not masked in its first cycle as a
       head
     - A packet with its credit is granted on a VC that another head
       holds reserved
     - rx3 VC3's one-flit packet granted on tx3 in cycle 16373, while rx2
       VC3's 3-flit packet held the reservation

Planted faults
--------------

Checks added with these answers were also run on copies of the RTL with a
fault planted by hand. Each fault failed its run.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Fault
     - Run
     - First failure
   * - Receive credit freed at the buffer write instead of the read
     - ``workload``
     - rx0 returns a credit of VC 0 less than 6 cycles after a flit
   * - ``DATELINE`` used one cycle early
     - ``axi``
     - tx1 head matches no expected packet
   * - Receive framing restarted by a head bit
     - ``dateline``
     - rx1 returns a credit of VC 1 beyond its 32 slots
   * - Fixed priority on tx0
     - ``lengths``
     - source 1 waited 119 grants to others on tx0
   * - Triple errors outside the code taken as single
     - ``ecc``
     - ``TX_CORRECTED`` 0 reads 0x5D, expected 0x5B
   * - ``credit_delay``'s 99% bar applied to its 23-cycle stream as well
       (a bench copy, not the RTL)
     - ``credit_delay``
     - tx0 carries 91.00% of cycles with credit back after 23 cycles
   * - Receive credits returned regardless of ``rx<k>_far_ready``, the
       RTL before DR-16
     - ``late_neighbour``
     - ``rx0_credit 1111 while rx0_far_ready was low 2 cycles before``, in
       cycle 95 on all four links
   * - Credits gated by the unregistered ``rx<k>_far_ready`` pin
     - ``late_neighbour``
     - ``rx0_credit 1111 while rx0_far_ready was low 2 cycles before``, in
       the cycle after the rise, then ``rx0 returns a credit of VC 0 beyond
       its 32 slots``, because the debt was reloaded in the cycle of a
       payment
   * - Debt set to 32 instead of the free entries while ``rx<k>_far_ready``
       is low
     - ``neighbour_reset``
     - ``tx1 head matches no expected packet``: rx2's neighbour got credit
       for slots that still held flits, and its flits overwrote them
   * - Debt kept while ``rx<k>_far_ready`` is low, so the credits that the
       neighbour held at its reset are lost
     - ``neighbour_reset``
     - ``rx0 holds 29 credits of VC 0 after draining, expected 32``, and
       the same for every VC of rx0 and rx2
   * - Reservation masks every VC of the output, not only the reserved one
     - ``credit_starve``
     - ``tx0 VC1 carries 0.00% of cycles while VC0 waits for rx0's
       packet``
   * - No reservation, the RTL before DR-17
     - ``credit_starve``
     - ``rx0's 5-flit packet not granted after 64 credits returned one at
       a time to tx0 VC0; rx1 took 63 of them``
   * - ``axi_awready`` also high while ``axi_awvalid`` is high, with an
       address held
     - ``axi_channels``
     - ``AXI outputs moved between AXI edges while the master's valids were
       inverted``, in cycle 71, where the first address waits one AXI
       cycle for its data
   * - A held write address kept through ``axi_rst_n``
     - ``transfer_reset``
     - ``AXI reset: readies or responses wrong from its second AXI cycle
       (aw 0 w 1 ...)``, then ``awready 0 while a write address held is
       0`` after the reset
   * - ``axi_arready`` low for one more AXI cycle after each read response
     - ``axi_channels``
     - ``arready 0 while a read response pending is 0``
   * - rx2's bypassed descriptor ignores its staging gap copy
     - ``gaps``
     - ``tx0 head in cycle 18776 after 23 flits with an idle due``, with
       rx2's packet offered in the empty boundary
   * - rx0's queue heads ignore their staging gap copy
     - ``gaps``
     - ``tx0 head in cycle 18567 after 20 flits with an idle due``, with
       rx0's packet offered a cycle before the empty boundary
   * - The vault's bypassed descriptor ignores the staging hold
     - ``gaps``
     - ``tx0 head in cycle 19051 after 20 flits with an idle due``, with
       the vault's packet offered in the empty boundary
   * - The staging hold kept for a second boundary
     - ``gaps``
     - rx0's packet granted on tx0 in cycle 18552, expected 18551, the
       cycle after the empty boundary
   * - rx1 VC1's head ignores its ``blocked`` flag
     - ``reserve``
     - rx1 VC1's packet granted on tx0 in cycle 7215, while another head
       holds the reservation of its VC
   * - rx2 VC1's next head from the queue body keeps the owner's exemption
     - ``reserve``
     - rx2 VC1's packet granted on tx0 in cycle 10779, expected 10780, the
       cycle after the reservation ends
   * - A reservation released at the end of its owner's grant cycle
     - ``reserve``
     - rx0 VC0's packet granted on tx0 in cycle 3025, expected 3026, the
       cycle after the reservation ends
   * - A claim judged in the middle of a packet as well as at a boundary
     - ``reserve``
     - rx0 VC0's packet not granted at the boundary in cycle 2982, where
       no reservation holds yet
   * - rx3 VC2's head ignores a held reservation of the ejection output
     - ``reserve``
     - rx3 VC2's 2-flit packet starts on ``vault_out`` in cycle 19711,
       before the tail of rx1 VC2's 3-flit packet, which held the
       ejection reservation. It fails in each of the three forms
   * - The ejection output's reservation holds off only packets of its
       owner's class
     - ``reserve``
     - rx0 VC0's one-flit packet starts on ``vault_out`` in cycle 20093,
       before the tail of rx1 VC2's 2-flit packet, in the other-class form
   * - The vault's bypassed descriptor ignores a held reservation of the
       ejection output
     - ``reserve``
     - The vault's one-flit request starts on ``vault_out`` in cycle 21624,
       before the tail of rx0 VC2's 2-flit packet, in the other-class form
   * - A receive port's bypassed descriptor ignores a held reservation of
       the ejection output
     - ``reserve``
     - rx0 VC0's one-flit packet starts on ``vault_out`` in cycle 20093,
       before the tail of rx1 VC2's 2-flit packet, in the other-class form
   * - A head refilled from its queue's body, or from the incoming
       descriptor at a pop, ignores a held reservation of the ejection
       output
     - ``reserve``
     - rx0 VC0's one-flit packet starts on ``vault_out`` in cycle 21814,
       before the tail of rx1 VC0's 2-flit packet, in the behind form

The fixed-priority fault passed the round-robin check as it was before,
because a source's wait was only counted from its first grant in the
window. The wait now counts from the window's start.

The last six faults were planted together in one copy of the RTL outside
the repository, each switched on by its own plusarg, and the copy with none
of them on passed ``late_neighbour+neighbour_reset`` and ``credit_starve``
with the figures of ``dr16_bench``. The overflow check (no neighbour holds
more than 32 credits per VC) fired on the unregistered pin. With the debt
set to 32 the neighbour spent its extra credit as fast as it came, so its
count stayed within 32 and the fault showed first as overwritten flits.

The eight faults of the allocator's reservation and staging hold were
planted together in one copy of the allocator outside the repository, each
switched on by its own plusarg, and the copy with none of them on passed
``credit_delay+reserve+gaps``. The vault's bypass check reads the staging
hold twice, once in its open flag and once in the output's free flag, so the
planted fault clears both. A first copy cleared the open flag alone and
passed, because the free flag still held the descriptor.

The five faults of the ejection output's reservation were planted together
in another copy of the allocator outside the repository, each switched on
by its own plusarg. The copy with none of them on passed
``credit_delay+reserve+gaps``, and the bench of 96e2a71, before the
ejection cases, passed all twelve runs with each fault on. Only the fault
of rx3 VC2 fails the stalled form, which is of the kind that survivor 27 of
the drop's mutants showed in the drop's RTL. The other four first fail in
the other-class or the behind form. The same faults, all but the class one,
planted in a copy of the drop's allocator fail the drop's ``reserve`` in
the same cases.

Cases of the second plan review
-------------------------------

Four runs were added for cases found by a second reading of the plan. Three
of them failed on the RTL of the time (signoff run ``issue5_bench``). The
vault port then gained its header correction, after which
``vault_head_ecc`` passes (signoff run ``merged_bench``). The receive ports
then gained ``rx<k>_far_ready`` (DR-16) and the allocator its credit
reservation (DR-17), and ``neighbour_reset`` was added beside
``late_neighbour``. All twelve runs pass on that RTL (signoff run
``dr16_bench``).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Result
     - Figure and cause
   * - ``credit_delay``
     - pass
     - 1,000 flits in 1,000 cycles (100%) with credit back after 20 cycles.
       At 23 cycles, the round trip of 31 in the case, tx0 carries 910
       flits (91.0%), the 30 flits in 33 cycles of the case. The
       specification's maximum of 20 cycles (R = 28) already leaves room
       for the 4 extra credits of a 5-flit grant.
   * - ``late_neighbour``
     - pass with ``rx<k>_far_ready`` (``dr16_bench``), fail before it
     - No credit is returned in the 200 cycles in which the neighbours are
       in reset. The burst starts 2 cycles after ``rx<k>_far_ready``
       rises, every neighbour holds 32 credits per VC 40 cycles later, and
       all 20 packets arrive. Before: each ``rx<k>`` returned its 32
       credits per VC within 36 cycles of the router's reset, all 128 were
       lost in the neighbour's reset, and 16 packets waited 400 cycles on
       dead links.
   * - ``neighbour_reset``
     - pass (``dr16_bench``)
     - rx2's neighbour entered its reset holding 2, 2, 1 and 4 credits, with
       VC0 and VC1 backed up. No credit came after the fall, and in the
       200 cycles after the rise rx2 returned 28, 24, 32 and 26 credits
       while its neighbour sent 108 flits. rx0's neighbour entered its reset
       holding 3, 2, 2 and 3 credits. Two VC3 credits came in the first
       two cycles of its reset, as the interface allows, and were lost.
       rx0 then sent 174 flits. Every packet arrived once, and both
       neighbours held exactly 32 credits per VC at the end.
   * - ``credit_starve``
     - pass with the reservation (``dr16_bench``), fail before it
     - rx0's 5-flit packet is granted with the first 5 returned credits,
       and rx1 gets none of them. tx0 VC1 carries 50 flits in the 50 cycles
       before rx0's head. In the sweep of ``dr16_bench2`` every long packet
       on every transmit port is granted with at most 6 returned credits,
       and the other VC is at least 96.55% busy meanwhile. Before: after
       64 credits returned one at a time, rx1 had been granted 64 one-flit
       packets and rx0's 5-flit packet none.
   * - ``vault_head_ecc``
     - pass after the fix (``merged_bench``), fail before it
     - Before the fix: with length 001 read as 101, the packet leaves tx2 with its corrected
       head and no tail on its one flit, and the next four one-flit packets
       follow it on tx2 as its body, so all four are lost. With destination bit 1 flipped, the
       packet leaves on tx3 instead of tx1. The vault port reads the length
       and destination before any correction. The eight packets sent
       after the four lost ones arrive intact.

While runs failed, ``signoff`` measured neither coverage nor mutants in
the repository, because both need every run to pass first. On
``issue5_probe``, a copy of the RTL before the header fix without the three
failing runs, the nine other runs reached 525 of 525 lines, 155 of 155
branches, 30 of 30 mutants and 20 of 20 in control logic, the same as
``verif_4``, so chaining the earlier runs in pairs lost no coverage and no
catch. ``merged_probe`` repeated this on the RTL with the header fix,
without the two failing runs, with the same figures. With all twelve runs
passing, ``dr16_function`` measured both in the repository: 557 of 557
lines, 165 of 165 branches, 28 of 30 mutants and 19 of 20 in control logic.
The three survivors are answered under "Mutants".

The bounds of 64 returned credits in ``credit_starve`` and of 10 in its
sweep are the bench's own.
The specification bounds the wait only at the allocation model's size (at
most 5 grants of other packets on the output VC) and names two waits that
remain. With the reservation, rx0 sees no grant of another packet on VC0,
because it is the first head of tx0 in round-robin order when the first
credit returns. Neither remaining wait is exercised: a packet short of
credit on a second VC of an output that already holds a reservation, and a
head whose output is busy whenever its source is free.

For ``vault_head_ecc`` the reference model reads a vault head's destination
from word 0 after correction. The flit is queued as it was received, so the
model expects the transmit port that sends it to correct the error and
count it in ``TX_CORRECTED``, as "Gaillac-RTR interface", section "Data
errors", gives.

AXI master and model
--------------------

The bench's master offers write addresses, write data and read addresses
from three queues, each request with its own delay per channel, so that an
address and its data can arrive apart and a second request can wait behind
a held one. ``axi_bready`` and ``axi_rready`` follow each request's own
delay unless a test holds them high or low. The monitor keeps the slave's
held address, held data and pending responses as "Gaillac-RTR interface",
section "AXI4-Lite slave", describes them, and judges every AXI edge
against that model. The configuration checks take the edge at which a
write is performed as the write's accepting edge. When address and data
are offered together, as in ``configure`` and the configuration changes
under traffic, that is the edge that takes both.

The model holds a counter read that is accepted at an AXI edge ending a
cycle with ``rst_n`` low, or at the next AXI edge after such an edge, as
"Gaillac-RTR interface", section "Reset behaviour", gives. While the read
is held, ``axi_rvalid`` must stay low as long as ``rst_n`` is low, and the
response must be valid within three AXI cycles of the first cycle with
``rst_n`` high. Its data is checked when it is taken, as for any read.
``core_reset`` has a counter read accepted while ``rst_n`` is low.
``transfer_reset`` starts a 16-cycle core reset just after an AXI edge and
offers a counter read at the first AXI edge after it, so that read is held
as well and judged in the same way.

All twelve runs pass in signoff run ``bench`` at 086e78b, in which design
and bench passed (15 of 15 bench items) and the lock was not compared. The
bench also passed in the sign-off runs of runs p15 (15 of 15 items) and d5,
the latter with the drop's bench.

Vault injection
---------------

The bench's vault driver decides each cycle's offer at the falling edge,
from the ``vault_in_ready`` that the router set at the rising edge, and
offers a class only while its bit is high. It takes the two classes in
turn, so a class whose ready is low leaves the other free to go. The
driver offers without regard to ready in two cases. In every cycle with
``rst_n`` low it offers a random flit, or in ``vault_reset`` its next real
flit. In the first cycle with ``rst_n`` high after a reset in
``core_reset``, and in the cases of ``vault_reset`` that offer a packet
again, it offers its next flit while ``vault_in_ready`` is still 2'b00, and
that flit must transfer in the next cycle. The checks on ``vault_in`` are
those of every run, listed above, and ``class_block`` must also see the
request queue full (``vault_in_ready`` at 2'b10) while responses still go
in.

A vault built to the interface decides from a registered copy of ready,
so no path runs from ready to its offer within a cycle. Whether such a path
could close is a matter of timing, which a zero-delay simulation cannot
show. ``make vault-loop`` times it, and "Gaillac-RTR integration notes",
section "Vault", gives its figure.

Limits of the bench
-------------------

These are known gaps. Each is either outside what the bench may do or not
yet covered.

- ``TX_STAGE_ENTRIES`` of 2 is never simulated, because the bench may not
  override parameters. The two-entry staging queue is unverified.
- The 32-bit counters are never driven to wrap, which needs 2\ :sup:`32`
  events.
- Receive credit timing is exact only in ``latency``. Elsewhere only its
  lower bound of 6 cycles is checked.
- The idle rule of every run fails a missed idle, not an early one. An
  idle before it is due fails only in ``idle``, ``idle_raise``,
  ``idle_long`` and ``gaps``, and none of them judges the cycles around a
  write that lowers ``TX_IDLE``. A design that puts a lowered ``TX_IDLE``
  in use before cycle n+2 is therefore not seen.
- The vault source is left out of the round-robin bound, because it offers
  only whole packets and may not offer in every cycle.
- ``RX_DROPPED`` is driven only in ``core_reset``, with two flits on rx1.
  The random head bits in ``dateline`` check that nothing is dropped once a
  port has its first head.
- The vault driver offers from the same cycle's ``vault_in_ready``, not
  from a registered copy as the interface lets a vault do. An offer on a
  one-cycle-old ready that the router refuses, because the vault's own
  transfer in the cycle before filled the last entry of that class, is
  therefore never made. The only offers refused with ``rst_n`` high are
  those in the first cycle after a reset.
- Nothing checks that ``vault_in_ready[c]`` stays high until a flit of
  class c transfers or ``rst_n`` falls, or that it rises no earlier than the
  cycle after an entry is freed.
- An overrun of the ejection queue shows only as lost or changed flits,
  because the vault holds every flit while its ready is low.
- A held counter read is checked against a bound of three AXI cycles after
  the core reset ends, not at the second AXI edge that ends a cycle with
  ``rst_n`` high, where the interface answers it. A design that answers
  one AXI edge early is not failed by these checks, and would hide mutant
  7, whose catch in ``core_reset`` relies on the answer following rx3's
  first counted head.
- Stored faults go into one flit of one packet at a time, and two faults in
  one flit only where two words are equal.
- The bench on the netlists (``gatesim``) runs only in a full sign-off
  run, and passed 24 of 24 items in that of run p15. The other runs named
  here are RTL runs.
- AXI outputs are compared inside an AXI cycle in a zero-delay simulation.
  A path from a master input to an output that changes no value is not
  seen, so that the readies come straight from registers is left to the
  timing of the AXI outputs.
- A run stops after eight failed checks. The RTL before the vault port's
  header correction failed exactly eight in ``vault_head_ecc``, six in its
  length case and two in its destination case. One more failure there would
  end the run before its last figure, and before ``meets``, which follows it
  in the same run.
- ``late_neighbour`` delays the neighbours of all four links by the same
  200 cycles. A neighbour that leaves reset with the router is the ordinary
  start of every other run.
- ``meets`` checks exact grant cycles on the four transmit ports only. At
  the ejection port the room of the queue plays the part of credit, and an
  exact room needs the vault stalled, which hides the grant cycle.
  ``credit_limit`` covers same-cycle meetings there by order and integrity
  alone. Mutant 16 is caught by one case of ``meets`` only.
- The reservation sweep in ``credit_starve`` and the exact cases of
  ``reserve`` cover the four transmit ports. At the ejection port, where the
  room of the ejection queue plays the part of credit, ``reserve`` meets a
  held reservation only, and judges it by order on ``vault_out``. A grant
  there a cycle early or late is not seen, and the ejection port runs no
  case of a packet offered before the reservation holds, of two heads
  waiting at a boundary, or of the owner's next packet.
- ``gaps`` runs ``TX_IDLE`` at 20 only, with a one-entry staging queue, and
  one feeder per port on VC0. Its idle rule on the pins holds only while
  the queue has drained before the next idle is due, which a one-entry
  queue and packets of at most 5 flits assure for ``TX_IDLE`` of 16 or
  more.
- ``rx<k>_far_ready`` follows the neighbour's reset in the same cycle. The
  link delay and the timing rules that "Gaillac-RTR integration notes"
  give for driving it are not simulated.
- ``neighbour_reset`` resets only the neighbour's transmitter, between two
  packets. Its receive side for ``tx<k>`` keeps running, because the router
  restarts its transmit credit counters only with its own core reset and
  the integration notes require the two routers of a link to be reset
  together. A far end reset in the middle of a packet is not run, because
  the interface states that the receive port then loses its framing until
  a core reset.
- The bench never sends flits while ``rx<k>_far_ready`` is low, which the
  interface allows.
- The overflow check counts the credits that a neighbour holds, not the
  flits of a VC inside the router, so a design that returns too many
  credits shows only as lost or changed flits while the neighbour keeps
  spending them.

Revision drop
-------------

The revision drop's bench is the patch ``eco/20-drop-bench.patch``, applied
after the RTL patch by ``make drop-copy``. It keeps the 12 runs and adds the
group rule to the reference model, which predicts the granted source at
every grant, the ``WEIGHT`` registers with their write timing, the share
windows, the spread runs and the drop's wait bounds. ``lengths`` checks
every head against the group rule in place of the base's round-robin order,
at 1:1 and at 2:3, and ``axi_channels`` uses 0x020 and 0x030 as unlisted
addresses, since the drop gives 0x010 to ``WEIGHT`` 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Run
   * - Bench runs
     - 12 of 12
     - signoff run ``bench_drop`` at 7765670
   * - ``forwarded_share_pct`` (goal 73.5 to 76.5), over every saturated
       port of the workload
     - 86.34, a listed miss
     - bench of the drop at 08bd1c7
   * - ``forwarded_share_alone_pct``, ``_spread2_pct``, ``_spread4_pct``
       and ``_four_port_pct``
     - 75.00 (every one of the 48 windows), 80.30, 86.30 and 86.34
     - bench of the drop at 08bd1c7
   * - Lines, branches
     - 671 of 671, 212 of 212
     - signoff run ``function_drop`` at 7765670
   * - Mutants, control mutants
     - 30 of 30, 20 of 20
     - signoff run ``function_drop`` at 7765670
   * - Bench runs, again
     - 12 of 12, ``forwarded_share_pct`` 75.00 (48 one-port windows only),
       latency 9 cycles
     - signoff run ``bench_drop`` at e48697f
   * - Drop allocation model
     - 5 of 5 settings pass, 5 of 5 bad variants fail as expected
     - ``make model REVISION=drop`` at b887e3d
   * - Mutants, control mutants, before the ejection cases of ``reserve``
     - 29 of 30 (survivor 27), 20 of 20
     - signoff run ``function_drop`` at 3850c9f
   * - Bench runs, lines, branches, with the ejection cases
     - 12 of 12, 671 of 671, 212 of 212
     - signoff run ``function_drop``, RTL of 3850c9f, bench patch of 9ddf744
   * - Mutants, control mutants, with the ejection cases
     - 30 of 30, 20 of 20
     - signoff run ``function_drop``, RTL of 3850c9f, bench patch of 9ddf744
   * - Bench runs, lines, branches, with the three forms of the ejection
       cases from the base
     - 12 of 12, 671 of 671, 212 of 212, ``forwarded_share_pct`` 75.00
       (48 one-port windows only)
     - signoff run ``function_drop`` at 96e2a71 with this bench
   * - Mutants, control mutants, with the three forms
     - 30 of 30, 20 of 20. Number 27 is survivor 27 again, and fails
       ``reserve`` in each of the three forms
     - signoff run ``function_drop`` at 96e2a71 with this bench

The ejection cases of ``reserve`` were first written for the drop, in the
stalled form alone (section "Reservation of the ejection output"), which
added 18 cases (450 in all, 17,570 cycles). They answer survivor 27 of
``function_drop`` at 3850c9f, a stuck bit that leaves the waiting head of
rx3 VC2 blind to a held reservation of the ejection output. On that mutant
the shorter 2-flit packet leaves ahead of rx1's 3-flit owner, which fails
both checks. With the cases, the twelve runs took 4.0 s of simulation
together (4.2 s before them), against 40 s allowed.

All three forms are now in the base's bench, and the patch no longer
carries ejection cases of its own. The drop's stalled form keeps the same
packets and checks, but runs before the held transmit credits are returned,
as in the base. The drop's ``reserve`` has 486 cases in 21,076 cycles, and
the twelve runs took 4.3 s of simulation together (signoff run
``function_drop`` at 96e2a71 with this bench).

The drop's allocation model checks the group rule's wait bounds, the
deficits and the reservation search at two receive ports, and is
described with its sizes in "Gaillac-RTR deadlock argument", section
"Revision drop". It stands beside the bench for the cases that the bench
reaches only at 3:1 or with one group offering: both groups at 16:1 and
1:16, and weight writes at every cycle of a round.

The base RTL with the drop's bench fails the group-rule checks (tx0: 73 of
92 heads unlike the model), the vault's wait bound and the ``WEIGHT``
accesses, which shows the new checks failing on a bad design. ``lengths``
leaves the first ten heads of its tx2 phase, while the withheld credit
returns, and the heads after one source runs dry unchecked against the
model.
