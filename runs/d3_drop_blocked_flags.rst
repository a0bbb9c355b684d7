Revision drop, blocked flags after the reservation update (d3, trial)
=====================================================================

Run d3 takes the revision drop at 3850c9f, with its changed RTL patch
(``eco/10-drop-rtl.patch``) from an empty build folder through global
route, to judge the change before the drop's detailed route. It is a trial:
it ran beside the base's run p14 at 4 threads up to placement and 3 from
the clock tree on (``FLOW_THREADS=4 ROUTE_THREADS=3``), not at the make
files' 8 and 12, so its stages are not the ones that a make signoff
rebuilds, and its figures are compared with runs d1 and d2 only as a
guide.

Cause, from run d2
------------------

Run d2's worst paths at SS ran from a queue head's ``advanced`` flag, through
the release of the reservation that the popped queue owned (each output's
update), into the ``blocked`` flags of queues at other sources: -25.2 ps
before the ECO with the flow's extraction, 12 levels of logic and 215 ps of
fanout trees. Synthesis placed the VC compare and five more levels after
the update. The change computes each of a queue's four checks twice, on the
held reservation and on the claim, into kept nets, and lets the update
choose last; the flags load the same values (``doc/specification.rst``,
section "Weighted arbitration (revision drop)").

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run d3
     - Runs d1, d2 (before the change, 8 and 12 threads)
   * - Synthesis, without wires
     - 133,763 cells; ``advanced`` to ``blocked`` 589.5 ps in 13 cells,
       any register to ``blocked`` 683.9 ps
     - 131,867 cells; 647.6 ps in 17 cells, 694.1 ps (timed again in this
       session on the unchanged patch)
   * - Placement
     - 25,630 um2, 43%; repair ends at +37.4 ps (``make path-geometry``,
       ideal clocks), worst paths from ``u_vault_port.desc_out_dl``
     - 25,493 um2, 42%; +40.0 ps
   * - Clock tree, placement parasitics, SS
     - insertion 460.8 ps, spread 61.9 ps; ``advanced`` to ``blocked``
       +96.8 ps, any register to ``blocked`` +24.0 ps; worst overall
       ``vault_in_ready`` -41.7 ps, as in the base before global route
     - insertion 461.1 ps, spread 57.2 ps
   * - Global route
     - no overflow (M2 45.5%, M3 35.3%, M4 36.0%); repair ends at -0.7 ps
       on 4 endpoints (``u_vault_port.vault_out_flit``), hold +10.0 ps
     - no overflow (M2 45.3%); -8.7 ps over 66 endpoints (d1)

Excerpt of the global route's repair (``5_1_grt.log``)::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area | WNS | StTNS | EnTNS | Viol | Worst
       0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -42.171 | -964.9 | -2266.7 | 201 | u_vault_port.vault_in_ready[1]
    final|       0 |     394 |       25 |      0 |   1 | +0.0% |  -0.723 |   -0.8 |    -1.7 |   4 | u_vault_port.vault_out_flit[274]

The bench with the changed patch (``make function REVISION=drop``): bench
15 of 15, coverage 4 of 4, mutants passed their bars with one survivor
(number 27 of the draw over all modules, in a kept check of the new logic:
rx3 VC2's head that stays, against a held reservation of the ejection
output). 9ddf744 answers it with ejection cases in the drop's
``reserve``, after which all 30 drawn mutants are caught.

Picture: ``d3_grt.png`` (placed cells at global route).

Not run: detailed route, the routed ECO, the sign-off run, the own checks
and the views of the drop at the make files' thread counts.
