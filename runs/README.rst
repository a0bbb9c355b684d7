Runs
====

Each row is one run of the base revision at 1.0 GHz, from ``make place``
(synthesis, floorplan, pins, macros, power grid, scan, global placement,
repair and detailed placement). Timing is read by ``make place-report`` in
mode func at the slow corner, with placement parasitics, ideal clocks, 5%
derates (10% on the macro) and 30 ps of setup uncertainty. Overflow is the
global router's total after ``global_route -allow_congestion`` on the placed
database. Area is cells and taps over the core, macros included. DRC is
counted only after detailed routing. Every
figure rests on the macro's typical-only Liberty and is an estimate.

=== ======= ========= ========= ========= ========= ======== ===== ============ =========================
Run RTL     Stage     WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC   Area         Record
=== ======= ========= ========= ========= ========= ======== ===== ============ =========================
p1  c123432 placement -103.6    -26.1     +8.9      not run  n/a   44.2%        `p1 <p1_first_placement.rst>`_
p2  c123432 placement +0.2      0         +9.4      0        n/a   44.2%        `p2 <p2_setup_repair.rst>`_
p3  25875f9 placement -2.2      -0.01     +8.6      0        n/a   44.2%        `p3 <p3_current_rtl.rst>`_
p4  799f581 GDS       -84.7     -11.88    -33.7     0        31    46.95%       `p4 <p4_first_full_pass.rst>`_
p5  20c87ed placement +33.3     0         n/a       not run  n/a   45%          `p5 <p5_frozen_rtl.rst>`_
p6  20c87ed GDS       -76.0     -5.97     -18.9     0        0     47.70%       `p6 <p6_frozen_rtl_tree.rst>`_
p7  d3aa5ce GDS, ECO  -52.3     -6.11     -2.1      0        0     48.05%       `p7 <p7_loop_fix.rst>`_
p8  37ac3fe placement +37.4     0         +9.0      not run  n/a   45%          `p8 <p8_descriptor_register.rst>`_
p9  31a4f44 GDS, ECO  -42.8     -1.56     +9.8      0        0     43.02%       `p9 <p9_new_outline.rst>`_
p10 e5e61d1 placement +19.5     0         +8.7      not run  n/a   42%          `p10 <p10_loop_levels.rst>`_
p11 e5e61d1 routed    -41.0     n/a       n/a       0        0     42% placed   `p11 <p11_lost_at_eco.rst>`_
p12 e5e61d1 sign-off  -9.7      -0.014    +3.3      0        0     43.55%       `p12 <p12_signoff.rst>`_
p13 e5e61d1 2nd ECO   +1.9      0         n/a       0        0     43.55%       `p13 <p13_second_eco_round.rst>`_
p14 e5e61d1 sign-off  +1.9      0         +3.4      0        0     43.55%       `p14 <p14_two_rounds_from_empty.rst>`_
p15 6774a5d sign-off  +0.5      0         +4.7      0        0     43.71%       `p15 <p15_d5_reset_ready.rst>`_
p16 6774a5d 1st ECO   -12.3     n/a       +10.0     0        0     n/a          `p16 <p16_route_memory.rst>`_
=== ======= ========= ========= ========= ========= ======== ===== ============ =========================

Run p4 went to GDS. Its timing is sign-off's (signoff run ``p4``): SS,
func, extracted parasitics, with the worst hold at any corner (SS, SRAM read
data). Its DRC count is the markers of the one rule that stock blocks do
not break, in the 120 windows that the deck sampled; its overflow is that of
the global route on the tree's database. After the clock tree, with
placement parasitics, it stood at -25.8 ps and -0.60 ns, hold -5.8 ps. RTL ``799f581`` is the
same RTL as ``25875f9``; it names the last commit that changed it.

Run p6 went to GDS. Its timing is sign-off's (signoff run ``gaillac_rtr``):
SS, func, extracted parasitics, with the worst hold at any corner (SS, a
link credit input). After its tree, timed one corner at a time with
placement parasitics (``make stage-timing STAGE=4_cts``), it stood at
-20.2 ps and -0.15 ns, hold +1.7 ps at FF. Its overflow is that of its global
route, and its DRC count the markers of rules that stock blocks do not
break, in the 120 sampled windows.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run
of each revision, written by ``signoff run --record``, a row each, keyed by
the run's name: signoff run ``gaillac_rtr`` of run p14 for the base and
signoff run ``gaillac_rtr_drop`` of run d4 for the drop.

Run p7 went to GDS and through the routed ECO stage. Its timing is
sign-off's (signoff run ``gaillac_rtr``): SS, func, extracted parasitics, on
the ECO's layout, with the worst hold at any corner (FF, AXI registers into
counter scan inputs). Its overflow is that of its global route, its area
the own targets check's on the ECO's database, and its DRC count the markers
of rules that stock blocks do not break, in the 120 sampled windows.

Run p10 is placed at the die of 307.8 x 205.2 um, as is run p9. Runs p1 to p8
used run p1's die of 294.408 x 196.290 um, so their placed figures compare
with it only roughly. Its timing is ``make place-report``'s, as for the
other placed runs.

Run p9 went to GDS and through the routed ECO stage, in the outline of
307.8 x 205.2 um. Its timing is sign-off's (signoff run ``p9_eco``, a run of
the slack, electrical, DRC, LVS and IR checks only): SS, func, extracted
parasitics, on the ECO's layout, with the worst hold at any corner (FF). Its
overflow is that of its global route, its area the own targets check's on
the ECO's database, and its DRC count that of sign-off's DRC check.

Run p11 was routed in the present outline (305.37 x 203.58 um) and cut off
in its routed ECO when its machine was replaced; its build folder went with
the machine. Its setup is ``make path-geometry``'s on the routed database
with the flow's extracted parasitics (SS, func), before the ECO; its area is
the placed figure. No sign-off run was made on it.

Run p12 is the first whole ``make signoff REVISION=base`` from an empty
build folder. Its figures are sign-off's (signoff run ``gaillac_rtr``, in
``runs/signoff.csv``) on the routed ECO's layout: setup at SS in mode func,
the worst hold at any corner and mode (FF), DRC by sign-off's check, and
utilization by the own targets check.

Runs p14 and p15 are read the same way, on the ECO's final database. Run
p15's is its SIGNOFF PASS run at 9937b44, after the clock stage and the
threshold-voltage swap.

Revision drop
-------------

Each row is one run of the revision drop (``make drop-copy``: the base's
RTL with the patches in ``eco/``) in the base's outline and pins.

=== ======= ============ ========= ======== ===== ============ ===============================
Run RTL     Stage        WNS (ps)  Overflow DRC   Area         Record
=== ======= ============ ========= ======== ===== ============ ===============================
d1  e48697f global route -8.7      0        n/a   42% placed   `d1 <d1_drop_first_pass.rst>`_
d2  9d6de2f routed       -25.2     0        0     42% placed   `d2 <d2_drop_routed.rst>`_
d3  3850c9f global route -0.7      0        n/a   43% placed   `d3 <d3_drop_blocked_flags.rst>`_
d4  3850c9f sign-off     +1.0      0        0     44.28%       `d4 <d4_drop_pinned.rst>`_
d5  6774a5d sign-off     +4.2      0        0     44.23%       `d5 <p15_d5_reset_ready.rst>`_
d6  6774a5d final ECO    +4.2      0        0     n/a          `d6 <d6_drop_route_memory.rst>`_
=== ======= ============ ========= ======== ===== ============ ===============================

Run d1's setup is the global route's after its repair (SS, func, global
route parasitics); it ran at 4 threads a stage, not the make files' counts.
Run d3's is taken the same way, at 4 threads up to placement and 3 from the
clock tree on (a trial).
Run d4's is sign-off's (signoff run ``gaillac_rtr_drop``, SIGNOFF PASS,
in ``runs/signoff.csv``) on the second ECO round's database: setup at SS in
mode func, DRC by sign-off's check, and utilization by the own targets
check, which holds the drop to about 48% and lists 44.28% as open
(``signoff/pending``). ``make path-geometry`` gave the same +1.0 ps before
it.
Run d5's is its sign-off run at 9dd849b (SIGNOFF OPEN on the listed
forwarded share), read as run d4's, on the final database after the clock
stage and the swap.
Run d2's is ``make path-geometry``'s on its routed database before the ECO
(SS, func, the flow's extracted parasitics); its DRC count is the detailed
router's.

Run d6's is the threshold-voltage swap's check on its final database (SS,
func, the clock stage's extraction), with jemalloc in every detailed route;
its DRC count is the detailed router's, and its area was not measured.

Run p16 went through the ECO's second round's detailed route, with jemalloc in every
detailed route. Its timing is the second round's reading before its repair (func, SS
for setup and the worst of SS and FF for hold, the first round's
extraction); its DRC count is the detailed router's, and its area was not
measured.
