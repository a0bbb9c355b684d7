Run p13: second ECO round on run p12
====================================

Commit 7cbac3a. In the clean clone of run p12 (9d6de2f, whose stages up to the
first ECO round were kept), run p12's ECO folder became the first round
(``build/flow/eco1``), and the second round ran by
``make eco-stage REVISION=base FLOW_WORK=build/flow/eco ECO_SOURCE=build/flow/eco1/results ECO_SETUP_MARGIN=15``,
then ``make check-macro-clock``, ``make path-geometry`` and
``make signoff-check REVISION=base SIGNOFF_ARGS=--record``. The first
round was made by 9d6de2f's scripts; 7cbac3a only reads its margin (5 ps) from
``ECO_SETUP_MARGIN``. A make signoff from an empty build folder with 7cbac3a
has not been run.

Second round (log of eco.tcl and eco_route.sh):

- before: setup at SS -9.7 ps (same as sign-off of run p12), hold at FF +8.2 ps;
- setup sizing with 15 ps margin: +13.1 ps estimated; 3 new, 67 resized cells,
  218 nets routed again;
- detailed route clean at the first attempt (0 violations, no DRT-1231);
  stage 52 minutes;
- macro clock check PASS.

Extracted result (make path-geometry, SS, 6_final.spef)::

  path 1: slack 1.9 ps, u_switch_allocator.g_source[1].g_queue[3].g_active.port[3]$_DFFE_PP_/QN -> u_switch_allocator.rd_out_vc[1]$_SDFFE_PN0P_/D
    data path 846.7 ps: logic 375.8 ps in 9 levels, repeaters in fanout trees 420.8 ps, other repeaters 0.0 ps (8 repeaters in all), wire 50.1 ps; 356.3 um of routed wire
  path 2: slack 4.3 ps, u_switch_allocator.g_source[1].g_queue[3].g_active.port[3]$_DFFE_PP_/QN -> u_switch_allocator.g_source[4].g_queue[1].g_active.body_read[1]$_SDFF_PN0_/D
    data path 831.0 ps: logic 376.2 ps in 11 levels, repeaters in fanout trees 373.3 ps, other repeaters 33.3 ps (8 repeaters in all), wire 48.1 ps; 326.2 um of routed wire
  path 3: slack 5.9 ps, u_switch_allocator.g_source[1].g_queue[3].g_active.port[3]$_DFFE_PP_/QN -> u_switch_allocator.g_source[1].g_queue[3].g_active.ready$_SDFF_PN0_/D
    data path 840.7 ps: logic 459.7 ps in 13 levels, repeaters in fanout trees 329.1 ps, other repeaters 0.0 ps (7 repeaters in all), wire 51.9 ps; 246.0 um of routed wire

The estimate was again about 11 ps optimistic (+13.1 ps estimated, +1.9 ps
extracted).

Sign-off (signoff run gaillac_rtr, started 15:11 UTC): at the session's stop
the run had not ended. Every check that had reported passed; slack reported
36 of 37 items passed, the one failure being the pending row for setup at SS,
under which nothing fails any more, so the row is removed from
signoff/pending. Checks not yet reported at the stop, and the run's
verdict, are not known; own checks and views were not run on this database.

Picture: ``p13_final.png`` (routed, second round).
