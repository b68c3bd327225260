sfu_top_eco_4: the top's repair round that routes, with the port registers inside their window
===============================================================================================

Run: ``make top-eco NUM_CORES=6`` at commit e1be52e on the rebuilt sixth build (``runs/sfu_top_eco_3`` gives the rebuild), 23:00 to 00:25 (2026-12-22/23), then ``make top-final NUM_CORES=6`` (5 min). The round is the one of ``runs/sfu_top_eco_3`` with one change: the signal nets of the cells within 1.5 um of a new or moved cell are routed again from their pins (``eco/pin_room.tcl`` sets ``ECO_NEIGHBOR_UM``). Excerpts from its log:

.. code-block:: text

   eco: before
   worst slack max -74.73
   worst slack min -36.56
   clock_skew: 8 groups given stages, 27 in all
   port_clock: cfg_port.core.prm_rdata_q[255]$_DFF_P_/CLK from clknet_leaf_170_clktop_group5_out 43.8 / 54.2 ps after the mean (SS / FF) to clknet_4_4_0_clktop_group6_out, 18.1 um away, whose registers stand at -1.9 / -6.5 ps
   pin_slew: 9 driver resizes, 2 buffers
   slew_fix: 1 of 1 pins mended, 2 resizes
   hold_shift: 1009 endpoints moved by the edits, hold by up to 165.85 ps; 6 tables written
   port_hold: 339 data inputs, 214 endpoints of their hold paths under 37 ps given 32 ps more margin; 6 tables written
   hold_fix: 6 tables, 15195 endpoints read, 128 under 5 ps given 195 buffers
   pin_room: 224 new cells keep 1 sites free on each side
   pin_room: signal nets of the cells within 1.5 um of a new or moved cell are routed again
   eco: 4143 cells within 1.5 um of 310 new or moved cells add 4725 signal nets
   eco: 5245 nets changed, 5021 routed nets to route again
   pin_check: 14672 cell pins on 5245 nets, 0 without an access point, pin access 221 s
   [INFO DRT-0199]   Number of violations = 8569.    (iteration 0, 19.5 min)
   [INFO DRT-0199]   Number of violations = 658.     (iteration 1, 20.9 min)
   [INFO DRT-0199]   Number of violations = 422.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max 5.85
   worst slack min 6.21

The second iteration, where the two rounds before stopped with DRT-1231, passed. The round took 1 h 25 min, detailed routing about an hour of it at a peak of 15.7 GB. The routed wire length after the first iteration was 412,476 um.

Timing run
----------

``signoff run -j 6 signoff/sfu_top.toml --only timing --out build/signoff/top9_timing`` on the final database (7 min), with the pending row for the port registers' clock skew taken out:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 129 s
   PASS  slack        30 of 30 items passed, 131 s
   PASS  clocks       16 of 16 items passed, 433 s
   PASS  sdc          23 of 23 items passed, 434 s
   figures: period_ns=0.937 setup_slack_ns=0.005854 hold_slack_ns=0.006213 timed_endpoints=26215 exceptions=11 excepted_endpoints=316 max_delays_ns=0.937
   SIGNOFF PARTIAL sfu_top (not signed off): 8 passed; not run: lock, design, bench, ...

From its report: ``port_skew/func/SS/clk_core`` 20.8 ps (at most 46.85), ``seq.sample_valid`` the farthest; TT 26.4 ps and FF 41.1 ps, ``stream_data[25]`` the farthest; 0 of 266 port registers over at every corner. Clock slew 35.7 ps (limit 60). Setup +5.9 ps at SS (``cfg_port.core.prm_wdata[26]`` to ``prm_wdata_q[250]``), hold +6.2 ps at FF in both modes (``stats_eval.poly/multiplier[1]`` to ``product_carry[43]/SI``), hold +16.8 ps at SS. So the port-register skew that failed ``runs/sfu_top_eco_1`` at TT and FF passes, and its pending row is removed.

The layout picture (`doc/images/sfu_top_route.png`, `make image-top`) is drawn from this final database. The whole run of this layout is recorded under its own heading below once it has finished.
