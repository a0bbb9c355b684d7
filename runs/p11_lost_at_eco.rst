Present outline and RTL up to the routed ECO, lost with its machine (p11)
=========================================================================

Run p11 took the RTL of the main line (run p10's: the credit reservation's
compare and the staging hold registered a cycle ahead) through the flow of
``2b3fd72``, and the routed ECO of ``8cd6e7c``, in the outline of
305.37 x 203.58 um (62,167 um2, 1.5:1), from an empty build folder at the
make files' thread counts. The machine it ran on was replaced while the
ECO's detailed route was running, and its build folder and logs went with
it. The figures below were read from its logs before that; no sign-off run
was made on it, and nothing here is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 15
     - 130,754 cells, 24,229 flip-flops
   * - Placement
     - (not kept)
     - repair ends at +40.3 ps against its 40 ps margin; 25,320 um2, 42%
   * - Clock tree
     - 10
     - insertion 436.0 ps at SS, spread 49.4 ps; 376 setup endpoints below
       zero before repair, none after; 7,108 hold buffers
   * - AXI step
     - 6
     - ``input1379`` resized from BUFx2 to BUFx6f (input to output, SS);
       ``axi_bvalid`` 0.5 ps of hold at FF, left without a buffer (14.6 ps of
       setup room)
   * - Global route
     - 12
     - no overflow; -10.9 ps over 114 endpoints after repair, worst into
       ``u_vault_port.vault_out_flit[200]``
   * - Detailed route
     - 50
     - no violation; 38.8 GB at the peak
   * - Routed ECO
     - (cut off)
     - the setup repair by sizing took the extracted worst setup from
       -41.0 ps to +5.7 ps (63 cells resized), hold 11.0 ps (SS) and 10.0 ps
       (FF); the AXI sessions left ``axi_bvalid`` 1.5 ps of FF hold without
       a buffer, buffered one output (``axi_rvalid``) and resized
       ``output2796`` from BUFx2 to BUFx4f (13.7 ps); its detailed route was
       cut off

Before the ECO, ``make path-geometry STAGE=6_final`` with the extracted
parasitics at SS put the worst path (-41.0 ps) from the gap copies into the
credit count inside the switch allocator, and the allocation loop
(``link_ready`` to ``link_ready``) at +70.7 ps: the loop that the drop's
weighting joins has that room at SS after routing.

Run p12 repeats this run from an empty build folder with ``make signoff
REVISION=base``.
