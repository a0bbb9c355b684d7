Revision drop through global route (d1)
=======================================

Run d1 takes the revision drop (``make drop-copy`` on commit ``e48697f``,
patches ``eco/10-drop-rtl.patch`` and ``eco/20-drop-bench.patch``) through
synthesis, floorplan, placement, the clock tree, the AXI step and global
route, in the base's outline (305.37 x 203.58 um) with the base's pin
script, beside run p11 of the base. It ran from an empty build folder
with ``make place grt REVISION=drop`` at 4 threads for every stage
(``FLOW_THREADS=4 ROUTE_THREADS=4``), not the make files' 8 and 12, so
that it fitted beside run p11, and with the axi stage of ``2b3fd72``. A
rebuild at the pinned thread counts will not repeat its figures exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Drop (d1)
     - Base (p11)
   * - Synthesis
     - 4
     - 131,867 cells, 24,393 flip-flops
     - 130,754 cells, 24,229 flip-flops
   * - Placement
     - 15
     - repair ends at +40.0 ps against its 40 ps margin, 1 endpoint within
       it (``u_vault_port.vault_out_flit[150]``); 25,493 um2, 42%
     - +40.3 ps, none within the margin; 25,320 um2, 42%
   * - Clock tree
     - 16
     - insertion 461.1 ps at SS, spread 57.2 ps; 211 setup endpoints
       below zero before repair, none after; 4,552 hold buffers
     - 436.0 ps, spread 49.4 ps; 376 endpoints before repair, none after;
       7,108 hold buffers
   * - AXI step
     - 6
     - hold +10.0 ps at SS and in shift mode, +1.7 ps at FF (held AXI
       paths); ``axi_bvalid`` 1.8 ps of hold at FF against 16.3 ps of setup
       room at SS, left without a buffer
     - +10.1, +9.7 and +0.5 ps; ``axi_bvalid`` 0.5 ps against 14.6 ps
   * - Global route
     - 29
     - no overflow (M2 45.3%, M3 35.0%, M4 35.5%, M5 13.0%, M6 23.8%);
       -8.7 ps over 66 endpoints after repair, worst into
       ``u_switch_allocator.g_source[1].g_queue[3].g_active.ready``
     - no overflow (M2 44.2%); -10.9 ps over 114 endpoints, worst into
       ``u_vault_port.vault_out_flit[200]``

The drop adds 1,113 synthesized cells (0.85%) and 164 flip-flops, the
figure the plan gives for its registers. That is far less than the 8% of
logic that the requirements expected, so the drop sits at 42% after
placement, as the base does, and is expected near the base's 44% on the
final database, not at 48%. Nothing is added to reach 48%.

The weighting joins the allocation loop, and the loop's registers remain
among the worst endpoints after global route, as in the base. The drop is
within 2 ps of the base at global route, so it needs no change of its own
ahead of detailed routing.

Not run: detailed route, the routed ECO, sign-off and the own checks of
the drop. The base's detailed route and sign-off run held the machine's
memory (a detailed route takes about 39 GB of its 48 GB).
