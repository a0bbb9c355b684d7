Gaillac-RTR own checks
======================

Gaillac-RTR is signed off by the ``signoff`` command at one flat level. A few
things that the block must meet are not judged by that command, and the
scripts under ``checks/`` cover them: a four-state simulation of reset, a
scan shift through every chain, the block targets that sign-off does not
measure, and the pin order against its document. Flat timing across a hierarchy needs no script here, because the
block has one level.

You run them from the repository root with ``make``. They need Icarus
Verilog 13, OpenROAD and ``FLOW_HOME`` pointing at the flow scripts, and the
target check also needs the flow's variable file
(``build/flow/base/objects/vars.sh``, made by ``make flow-vars``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Runs
   * - ``own-checks``
     - Every check below, going on past a failure, and fails if any failed
   * - ``xprop-rtl``
     - Four-state reset check on the RTL of ``design.json``
   * - ``xprop-synth``
     - The same on the synthesized netlist (``XPROP_SYNTH_NETLIST``, default
       ``1_2_yosys.v``)
   * - ``xprop-final``
     - The same on the final netlist (``XPROP_FINAL_NETLIST``, default
       ``6_final.v``)
   * - ``scan-shift``
     - Scan shift on a placed database (``SCAN_DESIGN``, default
       ``6_final.odb``)
   * - ``targets``
     - Block targets on a database (``TARGETS_DESIGN``, default
       ``6_final.odb``)
   * - ``pin-table-check``
     - Pin order of a database (``PIN_TABLE_DESIGN``, default
       ``6_final.odb``) against "Gaillac-RTR pin order"
   * - ``own-checks-bad``
     - Each check on its bad input, which must fail it

The defaults are the ECO's final results in ``build/flow/eco/results``
(``CHECKS_RESULTS``), and the base flow's synthesized netlist. To run
a check on an earlier stage, name the file, for example
``make scan-shift SCAN_DESIGN=build/flow/base/results/3_place.odb``. A
missing file, a tool that stops or a simulation that ends without its verdict
line fails the check. Logs go to ``build/checks/REVISION/`` (``base`` or
``drop``), one folder for each revision, since both can run at once.

Four-state reset check
----------------------

The testbench ``checks/xprop/xprop_tb.sv`` instantiates ``gaillac_rtr`` in
Icarus (``-g2012``) with the macro model ``sim/fakeregfile_128x64.sv``. Every
input is known from time 0: link, vault and AXI inputs are idle (0, with
``vault_out_ready``, ``axi_bready`` and ``axi_rready`` high), ``scan_en`` and
``scan_in`` are 0. ``clk`` runs at 1 GHz and ``clk_div_en`` alternates 1, 0,
1, 0 from the start. ``rst_n`` and ``axi_rst_n`` are low for 8 core cycles and
rise together in cycle 0. From cycle 0 to cycle 63 every control output is
sampled in the middle of each cycle and must be 0 or 1, never X or Z:

- ``scan_out`` and ``rx<k>_credit``
- ``tx<k>_head``, ``tx<k>_tail``, ``tx<k>_vc`` and ``tx<k>_valid``
- ``vault_in_ready``, ``vault_out_head``, ``vault_out_tail``,
  ``vault_out_class`` and ``vault_out_valid``
- ``axi_awready``, ``axi_wready``, ``axi_bresp``, ``axi_bvalid``,
  ``axi_arready``, ``axi_rresp`` and ``axi_rvalid``

The data outputs ``tx<k>_flit``, ``vault_out_flit`` and ``axi_rdata`` are
not checked. The check prints each output that was unknown, with the number
of unknown cycles and the first and last of them, and ends with ``XPROP
PASS`` or ``XPROP FAIL``.

Netlists are simulated with the kit's cell models. The kit ships them for
RVT only, so ``checks/cell_models.sh`` writes a run-time copy to
``build/checks/cells/`` in which the same models also carry the LVT and SLVT
cell names. The threshold voltage does not change a cell's function. In
Icarus every flop and latch of those models starts at X.

Scan shift
----------

The flow replaces every flop by ``SDFHx1`` and stitches 16 chains from
``scan_in[k]`` to ``scan_out[k]``, with ``scan_en`` as shift enable. The
check writes the netlist from the placed database with ``write_verilog`` and
simulates it in Icarus with the testbench ``checks/scan_shift/scan_shift_tb.sv``:

- ``clk`` runs at 100 MHz with ``scan_en`` high. ``clk_div_en`` is held low,
  so the AXI flops shift only if the clock gate's test enable is
  ``scan_en``.
- Resets are low and the other inputs idle.
- Each chain is fed blocks of 32 alternating bits and 32 bits with one
  walking one, offset by 5 bits from chain to chain.

Every flop starts at X, so a chain's output turns known after exactly as many
shifts as the chain has flops, which gives its length. The next 128 output
bits must equal the input delayed by that length, inverted when the length is
odd, because ``SDFHx1`` has only a QN output. The check fails on a chain that
stays unknown, on any wrong bit, on a polarity that does not follow the
length, and when the chain lengths do not add up to the number of ``SDFH``
flops in the netlist. A chain still unknown after twice the longest flushed
chain plus 128 shifts counts as broken, which keeps a failing run short. The
log gives each chain's length and polarity.

Targets
-------

``checks/targets/targets.tcl`` reads a database in OpenROAD and prints each
figure with its target and PASS or FAIL. It exits with 1 when a target is
missed or a figure cannot be measured.

A target that is known to be missed is listed in ``signoff/pending`` under
the key ``targets:NAME:FIGURE``, where NAME is the revision's sign-off name
(``gaillac_rtr`` or ``gaillac_rtr_drop``, ``TARGETS_NAME``), with its best
figure and cause. Sign-off leaves such rows to the project. As sign-off does
with its own rows, the check still measures and prints a listed figure, as
OPEN with the row's reason, and it then exits with 0 and ends with
``targets: OPEN``; ``make own-checks`` ends OPEN too. A listed figure that
meets its target fails the check, since its row must be removed, and so does
a figure that cannot be measured, listed or not.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Figure
     - Target
     - Measured as
   * - ``utilization``
     - 44% (pass from 43.5 to 44.5) for the base, about 48% (47.5 to 48.5)
       for the drop, from the specification's outline targets
       (``TARGETS_UTILIZATION``)
     - Standard cells, taps and macros over the core area. Fill and decap
       cells are left out.
   * - ``slvt_share``
     - At most 28%
     - SLVT cells (``*_ASAP7_75t_SL``) over all standard cells, without
       taps, fill, decap and macros
   * - ``macro_offset_ff``
     - At least 60 ps
     - At the fast corner, for each macro, the earliest clock arrival at the
       flops that launch into its data inputs less the latest arrival at
       its ``rclk`` and ``wclk``. The figure is the smallest over the 20
       macros.

The clock figures are timed in mode ``func`` with the fast Liberty files of
the flow, the macro's typical view, propagated clocks and no derates. The
parasitics are read from the SPEF beside the database
(``6_final.spef`` for ``6_final.odb``), or else estimated from placement, and
the log says which. A database whose ``clk`` port still drives every
register has no clock tree, and ``macro_offset_ff`` then fails as not
measured. The insertion delay at the 40 macro clock pins and their skew are
printed as ``INFO`` for the record, with no target.

Sign-off judges the rest of the block targets, so they are not repeated
here: the skew at the port registers (check ``clocks``) and signals on M1 to
M7 only (check ``routing``, with ``top_layer`` M7).

Pin order
---------

``flow/scripts/pin_table.tcl`` reads a database in OpenROAD and lists every
signal pin with its direction, edge, layer, centre and order along its edge.
It fails on a pin with no shape or several, and on a pin that touches no
edge of the die or two of them. The check writes the document again into
``build/checks/pin_table/`` and compares its tables, from the section
"Edges" on, with those of ``doc/pin_order.rst``. The title paragraph is left
out of the comparison, since it names the database. Any difference fails
the check, which prints the first rows that differ and keeps the whole
``diff``. With ``REVISION=drop`` it reads the drop's final database and
compares it with the same document, since the drop keeps the base's pins.

Bad inputs
----------

Each check has a bad input in ``tests/cases/``. ``make own-checks-bad`` runs
the check on it through ``checks/expect_failure.sh``, which passes only when
the check fails and prints the failure that the input plants.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Check
     - Bad input
     - Required failure
   * - Four-state
     - ``xprop_unreset_valid.v``, a router netlist whose ``tx2_valid``
       comes from a flop without reset
     - ``xprop: FAIL tx2_valid unknown``
   * - Scan shift
     - ``scan_chain_loop.tcl``, applied to ``SCAN_DESIGN``, feeds the last
       flop of chain 3 from its own output
     - ``scan_shift: FAIL chain 3 scan_out is still unknown``
   * - Targets
     - ``targets_spoiled.tcl``, applied to ``TARGETS_DESIGN``, swaps 4 in 10
       RVT and LVT cells to SLVT
     - ``FAIL slvt_share``
   * - Targets (``targets-bad-row``)
     - ``pending_met_target.txt`` as the pending list, with a row for the
       SLVT share, which the database meets
     - ``FAIL slvt_share`` and ``its row must be removed``
   * - Pin order
     - ``pin_moved.tcl``, applied to ``PIN_TABLE_DESIGN``, moves
       ``tx2_valid`` 2.88 um south along the east edge
     - ``pin-table-check: FAIL``

Last runs
---------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Input
     - Result
   * - ``xprop-rtl``
     - RTL at commit 37ac3fe
     - PASS. 33 control outputs, 2,112 samples, none unknown. Before that
       commit Icarus 13 did not build ``rtr_switch_allocator.sv``, which
       selected a bit after a variable index (``win[o][s]`` or
       ``rest[o][1]`` in a loop over ``o``). Every variable index in it is
       now the last of its select.
   * - ``xprop-synth``
     - ``1_2_yosys.v`` of the first base synthesis (118,903 cells)
     - FAIL. ``vault_out_head``, ``vault_out_tail``, ``vault_out_class``,
       ``axi_bresp[1]`` and ``axi_rresp[1]`` are unknown in all 64 cycles.
       The other 28 control outputs are known from cycle 0.
   * - ``xprop-bad``
     - ``xprop_unreset_valid.v``
     - Failed as required
   * - ``targets-bad``
     - Run p12's routed ECO database with ``targets_spoiled.tcl``
     - Failed as required, ``FAIL slvt_share 42.50% (59795 cells)``
   * - ``scan-shift-bad``
     - Run p12's routed ECO database with ``scan_chain_loop.tcl``
     - Failed as required, ``scan_shift: FAIL chain 3 scan_out is still
       unknown after 3156 shifts``
   * - ``pin-table-check``
     - The floorplan database of the present outline that
       "Gaillac-RTR pin order" was written from, and the same run's
       ``3_2_place_iop``, ``3_3_place_gp`` and ``3_place`` databases
     - PASS, 2,854 signal pins, every row equal
   * - ``pin-table-check``
     - Run p9's floorplan and routed ECO databases, against a table written
       from the latter
     - PASS. No pin moved between the two.
   * - ``pin-table-bad``
     - ``pin_moved.tcl`` on the floorplan database of the present outline
     - Failed as required, with 15 rows different
   * - ``xprop-rtl``, ``xprop-synth``, ``xprop-final``, ``scan-shift``,
       ``targets``, ``pin-table-check``
     - Run p12's synthesized netlist and routed ECO database
       (``make own-checks`` in ``make signoff REVISION=base``)
     - PASS: 33 control outputs and none unknown on each netlist, 16
       chains and 24,229 flops shifted, utilization 43.55%, SLVT 4.80%,
       macro clock lead 65.9 ps at FF, every pin row equal

.. list-table:: Runs of this session's targets check (the open-item rows, at the commit that adds them)
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Input
     - Result
   * - ``targets``
     - Run p14's second-round ECO database (base)
     - PASS: utilization 43.55%, SLVT 4.84% (6,813 cells), macro clock
       lead 65.8 ps at FF
   * - ``targets REVISION=drop``, before its row was added
     - Run d4's second-round ECO database
     - FAIL: utilization 44.28% against 47.5 to 48.5%; SLVT 4.89% (7,083
       cells) and macro clock lead 70.9 ps pass
   * - ``targets REVISION=drop``, with the row
     - Run d4's second-round ECO database
     - OPEN, exit 0: the same figures, utilization printed as OPEN with the
       row's reason
   * - ``targets-bad``, ``targets-bad-row``
     - Run p14's second-round ECO database
     - Both failed as required (``FAIL slvt_share 42.53% (59832 cells)``;
       ``FAIL slvt_share 4.84%`` and ``its row must be removed``)

.. list-table:: Runs p15 and d5 (``make own-checks`` at 9937b44 and ``make own-checks REVISION=drop`` at 9dd849b, on each revision's final database after the clock stage and the threshold-voltage swap, 2026-12-24)
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Input
     - Result
   * - ``xprop-rtl``, ``xprop-synth``, ``xprop-final``
     - Each revision's RTL, synthesized netlist and final netlist
     - PASS on both: 33 control outputs, 2,112 samples, none unknown
   * - ``scan-shift``
     - Each revision's final database
     - PASS: 16 chains, 24,229 flops (base) and 24,393 (drop), 0 failures
   * - ``targets``
     - The base's final database
     - PASS: utilization 43.71%, SLVT 5.27% (7,494 cells), macro clock
       lead 76.9 ps at FF
   * - ``targets REVISION=drop``
     - The drop's final database
     - OPEN, exit 0: utilization 44.23% against 47.5 to 48.5%, printed as
       OPEN with its row in ``signoff/pending``; SLVT 4.73% (6,848 cells)
       and macro clock lead 81.0 ps pass
   * - ``pin-table-check``
     - Each revision's final database
     - PASS on both: the table of ``doc/pin_order.rst``

The scan shift and target scripts, and their bad inputs, were tried on a
smaller placed database during development. Those figures say nothing about
this design and are not listed.
