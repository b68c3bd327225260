sfu_top_eco_5: the top's repair with the flat-timing edits, and its partitions' clock pins aligned
=================================================================================================

Why: flat timing of the signed-off top of ``runs/sfu_top_eco_4`` missed by 1.8 ps of setup behind ``u_part_5/prm_valid`` and by 1.6 ps of hold on a path from a partition output (``runs/flat_sta``), and every partition's port registers stood within 29.7 ps of their mean against 30. The two edits that answer the misses (``eco/pin_path.tcl``, ``eco/part_hold.tcl``) ran only in the kit-update rounds. The build folder was lost with its machine, so every stage ran again anyway, and the edits joined ``make top-eco`` before it.

Build: from an empty build folder at commit 3becf29 (2026-12-23), every stage input as at commit f176dee, ``make part-cts-views NUM_CORES=8``, then ``make top-route NUM_CORES=6 PART_VIEWS_TARGET=`` beside ``make part-abstract NUM_CORES=8`` (``runs/sfu_part_eco_2`` gives the partition, which came out the same as before). The top's stamps: synthesis 19:47, clock tree 20:01, global route 20:14, route 20:50 (1 h 3 min to the routed layout). ``make top-final NUM_CORES=6 PART_VIEWS_TARGET=`` then ran the repair round (21:15 to 22:00), the new trunk stage (``make top-trunk``, 22:08, after one start that stopped at once on a Makefile error fixed in commit f176dee) and fill and GDS (22:11).

Repair round
------------

``make top-eco``: the round of ``runs/sfu_top_eco_4`` with ``eco/pin_path.tcl`` after ``eco/pin_slew.tcl`` and ``eco/part_hold.tcl`` after ``eco/port_hold.tcl``. Excerpts from its log:

.. code-block:: text

   eco: before
   worst slack max -74.74
   worst slack min -36.97
   clock_skew: 8 groups given stages, 28 in all
   port_clock: 122 registers later than 41.85 ps after the mean, 1 on port paths moved to another leaf
   pin_slew: 2040 partition input pins timed, 260 over 100 ps, 3 of them with too little setup slack for it
   pin_slew: 9 driver resizes, 2 buffers
   pin_path: u_part_5/prm_valid: edge 146.0 ps, setup 63.1 ps to 129.2 ps (wanted 93.0); place12429 BUFx3_ASAP7_75t_R>BUFx6f_ASAP7_75t_R, place12430 BUFx2_ASAP7_75t_R>BUFx6f_ASAP7_75t_R
   slew_fix: 1 of 1 pins mended, 2 resizes
   hold_shift: 1012 endpoints moved by the edits, hold by up to 165.84 ps; 6 tables written
   port_hold: 339 data inputs, 246 endpoints of their hold paths under 37 ps given 32 ps more margin; 6 tables written
   part_hold: 1072 partition outputs, 1072 endpoints of their hold paths given 10 ps more margin; 6 tables written
   hold_fix: 6 tables, 15195 endpoints read, 172 under 5 ps given 307 buffers
   pin_room: 337 new cells keep 1 sites free on each side
   eco: 4882 cells within 1.5 um of 426 new or moved cells add 5450 signal nets
   eco: 6126 nets changed, 5789 routed nets to route again
   pin_check: 16690 cell pins on 6126 nets, 0 without an access point, pin access 96 s
   [INFO DRT-0199]   Number of violations = 8964.
   [INFO DRT-0199]   Number of violations = 686.
   [INFO DRT-0199]   Number of violations = 448.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max 10.46
   worst slack min 6.07

Against ``runs/sfu_top_eco_4``: ``eco/pin_path.tcl`` put two stronger buffers on the path into ``u_part_5/prm_valid``, whose setup in the round's view rose from 63.1 to 129.2 ps, above the wanted share of its 146.0 ps edge. ``eco/part_hold.tcl`` gave the 1,072 endpoints of paths from partition outputs 10 ps more hold margin, so ``eco/hold_fix.tcl`` put in 307 delay buffers (195 before) on 172 endpoints (128 before). Detailed routing took 36 min (peak 15.6 GB), with no DRT-1231, and the worst setup of the round's own view rose from +5.9 to +10.5 ps.

Trunk stage
-----------

``make top-trunk`` (new, ``eco/trunk_vt.tcl``): hold tables of the repaired, routed and filled database from the round's parasitics of its routed result, one mode and corner a session, then the swaps in a session of their own:

.. code-block:: text

   hold_ends: func fast: 10864 endpoints timed, worst hold 6.07 ps, 0 under 5 ps
   hold_ends: shift fast: 15195 endpoints timed, worst hold 6.07 ps, 0 under 5 ps
   trunk_vt: clock pins at SS u_part_0 656.5, u_part_1 666.0, u_part_2 665.6, u_part_3 665.8, u_part_4 659.2, u_part_5 667.2, u_part_6 653.7, u_part_7 655.7 ps, median 662.4 ps; worst setup 10.46 ps, worst hold 6.07 ps
   trunk_vt: u_part_0: clktrunk_trim_u_part_0_route1 BUFx10_ASAP7_75t_L > BUFx10_ASAP7_75t_R: pin 656.5 to 664.4 ps, worst setup 10.46 ps, launched 138.56 ps, inputs' hold in the tables 10.08 ps
   trunk_vt: u_part_0: clktrunk_trim_u_part_0_1 BUFx10_ASAP7_75t_L > BUFx10_ASAP7_75t_R: pin 656.5 to 662.8 ps, worst setup 10.46 ps, launched 140.16 ps, inputs' hold in the tables 10.65 ps
   trunk_vt: u_part_0: clktrunk_trim_u_part_0_0 BUFx10_ASAP7_75t_L > BUFx10_ASAP7_75t_R: pin 656.5 to 666.8 ps, worst setup 10.46 ps, launched 136.21 ps, inputs' hold in the tables 8.32 ps
   trunk_vt: u_part_0: clktrunk_trim_u_part_0_1 kept as BUFx10_ASAP7_75t_R, pin at 662.8 ps
   trunk_vt: u_part_6: clktrunk_trim_u_part_6_1 kept as BUFx10_ASAP7_75t_R, pin at 661.8 ps
   trunk_vt: u_part_7: clktrunk_trim_u_part_7_1 kept as BUFx10_ASAP7_75t_R, pin at 663.8 ps
   trunk_vt: 3 swaps; clock pins at SS u_part_0 662.8, u_part_1 666.0, u_part_2 665.6, u_part_3 665.8, u_part_4 659.2, u_part_5 667.2, u_part_6 661.8, u_part_7 663.8 ps; worst setup 10.46 ps, worst hold 6.07 ps

The partitions' clock pins spanned 13.5 ps at SS after the round and 8.0 ps after the three swaps; ``u_part_4``, 3.2 ps before the median, stays as it is (the stage acts from 4 ps). No wire changed and setup and hold of the session did not move. A trial of the stage on the route stage's result (before the repair, with the partition's clock-tree views) had stopped the session on its first arrival read (Graph::pinVertices), since no timing query had built the graph; the stage now reads the worst slacks first (commit 17c72bc). That trial then timed seven swaps and kept none, since the unrepaired database's hold tables read -48 to -58 ps at the partitions' inputs.

.. image:: images/sfu_top_eco_5.png

The final database (``make image-top IMAGE=6_final.odb``): the eight partitions, the evaluator (orange) in the gap between partitions 4 and 5 above the keep-out (red), the sequencer (blue), the broadcast spine (green) and the control port's registers (purple) in the north strip.

Whole run
---------

``make signoff-top NUM_CORES=6 PART_VIEWS_TARGET=`` (``signoff run -j 8 --record signoff/sfu_top.toml --out build/signoff/sfu_top``) on this layout and the partition of ``runs/sfu_part_eco_2``, from commit f176dee's stage inputs, 22:13 to 23:13 beside the top's first kit-update round on six threads; ``drc`` reported last at 3,547 s:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 112 s
           fail slew/func/SS: 2 pins over; worst place11264/A 0.3264 ns (at most 0.32), place11106/A 0.3257 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst place11264/A 0.3264 ns (at most 0.32), place11106/A 0.3257 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 113 s
   PASS  clocks       16 of 16 items passed, 478 s
   PASS  ir           2 of 2 items passed, 667 s
   PASS  lvs          7 of 7 items passed, 892 s
   PASS  rtl          6 of 6 items passed, 892 s
   PASS  drc          3 of 3 items passed, 3547 s
   figures: bench_elements_per_cycle=16 bench_pass2_latency_cycles=21 synth_cells=24836 die_area_um2=2.354e+05 core_area_um2=2.3277e+05 cell_area_um2=4530.4 wire_length_um=4.1195e+05 power_mw=291.39 period_ns=0.937 setup_slack_ns=0.010465 hold_slack_ns=0.006074 timed_endpoints=26215 exceptions=11 excepted_endpoints=316 max_delays_ns=0.937
   SIGNOFF FAIL sfu_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

From ``report.json``: setup +10.5 ps at SS (``sta.tsv``: +10.465 ps func, +109.1 ps shift), hold +6.1 ps at FF in both modes; port registers 21.9 / 28.4 / 42.9 ps from their mean at SS / TT / FF (at most 46.85, 0 of 266 over); clock slew 35.3 ps at TT; slew at TT and FF pass (311.3 and 304.5 ps at ``place11264/A``). ``--record`` wrote this failed run's figures into ``runs/signoff.csv`` under ``sfu_top``.

The two pins are the far ends of long wires in the north strip, read in a session on the final database with sign-off's SS parasitics: ``net11260`` from ``place11265`` (BUFx8 RVT) over about 130 um and 35.1 fF of wire to ``place11264/A`` and ``spine_row[40]/D``, and ``net11102`` from ``place11107`` (BUFx5 LVT) over about 162 um and 40.2 fF to ``place11106/A`` and two ``prm_wdata_q`` inputs. The round had read ``place11264/A`` at 341.9 ps, resized its driver to BUFx8 RVT and read it under 320 ps; ``place11106/A`` was not over in the round. Routing the round's changed nets and their neighbours again moved both above the limit. The round's own view after routing (``eco: after``) read the same two slews, 326.36 and 325.66 ps, as sign-off's extraction.

What a swap in the same footprint can do, timed in that session: ``place11265`` to BUFx8 LVT brings ``place11264/A`` to 318.5 ps; ``place11107`` has no faster Vt in the flow's libraries (LVT and RVT only), and BUFx4f, the other master of its width, makes ``place11106/A`` worse (339.7 ps). Wider masters on the same wires: BUFx6f 315.6 ps, BUFx8 304.6 ps, BUFx10 297.1 ps, so that pin needs a resize and its nets routed again. The fix is therefore made where the slew is mended, in the round: ``eco/slew_fix.tcl`` now sets the session's limit 20 ps under the kit's (for the top's own pins; the partitions' pins are ``eco/pin_slew.tcl``'s), so that the routing's change has room (commit 6461c08). A design limit of 295 ps in that session listed 13 of the top's pins between 297.9 and 326.4 ps. The trunk stage also swaps a violator's driver to a faster Vt of the same footprint where the session's libraries have one, after the routing. The round, the trunk stage, GDS and the whole run are being run again on that flow.

Second build, with the slew margin
----------------------------------

``make top-final NUM_CORES=6 PART_VIEWS_TARGET=`` from commit 6461c08 ran the repair round again from the same routed top (23:35 to 00:19), then the trunk stage (00:22) and fill and GDS (00:25). Every edit before the slew edit did as in the first build; from its log:

.. code-block:: text

   slew_fix: 12 pins over their slew limit
   slew_fix: place11709/A: driver place11710 is now BUFx8_ASAP7_75t_R
   slew_fix: place11106/A: driver place11107 is now BUFx6f_ASAP7_75t_L
   slew_fix: spine_k[29]$_DFF_P_/D: driver place11310 is now BUFx8_ASAP7_75t_R
   slew_fix: not mended: place11264/A (driver place11265, BUFx10_ASAP7_75t_R)
   slew_fix: not mended: cfg_port.core.prm_rdata_q[210]$_DFF_P_/D (driver u_part_6, sfu_part)
   slew_fix: 10 of 12 pins over 300 ps mended, 14 resizes
   hold_fix: 6 tables, 15195 endpoints read, 172 under 5 ps given 307 buffers
   eco: 5009 cells within 1.5 um of 433 new or moved cells add 5589 signal nets
   eco: 6277 nets changed, 5940 routed nets to route again
   pin_check: 17040 cell pins on 6277 nets, 0 without an access point, pin access 121 s
   [INFO DRT-0199]   Number of violations = 9211.
   [INFO DRT-0199]   Number of violations = 720.
   [INFO DRT-0199]   Number of violations = 467.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max 13.78
   worst slack min 6.25
   trunk_vt: clock pins at SS u_part_0 655.7, u_part_1 665.2, u_part_2 664.9, u_part_3 664.8, u_part_4 658.9, u_part_5 667.1, u_part_6 653.0, u_part_7 655.2 ps, median 661.8 ps; worst setup 13.78 ps, worst hold 6.25 ps
   trunk_vt: 3 swaps; clock pins at SS u_part_0 662.0, u_part_1 665.2, u_part_2 664.9, u_part_3 664.8, u_part_4 658.9, u_part_5 667.1, u_part_6 661.2, u_part_7 663.4 ps
   trunk_vt: 0 drivers swapped for slew, 0 pins left over their limit

Two pins stayed over 300 ps in the round: ``place11264/A``, whose driver reached the strongest RVT buffer the flow allows (BUFx10; the edit keeps a driver's Vt), and an input fed straight from a partition output. After routing no pin of the top is over the kit's limit in the trunk stage's session, which reads the same parasitics as sign-off. Detailed routing took 33 min (peak 16.0 GB) and the round's worst setup after routing is +13.8 ps (+10.5 ps in the first build). The trunk stage swapped the same three buffers.

Whole run of the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-top NUM_CORES=6 PART_VIEWS_TARGET=`` (``signoff run -j 8 --record``, own ``--out build/signoff/sfu_top``) on the second build and the partition of ``runs/sfu_part_eco_2``, from commit 6461c08's stage inputs, 00:25 to 01:22 (2026-12-24) beside the top's first kit-update round on six threads and flat timing; ``drc`` reported last at 3,284 s:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        30 of 30 items passed, 117 s
   PASS  clocks       16 of 16 items passed, 468 s
   PASS  ir           2 of 2 items passed, 693 s
   PASS  rtl          6 of 6 items passed, 696 s
   PASS  lvs          7 of 7 items passed, 873 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 3284 s
   figures: bench_elements_per_cycle=16 bench_pass2_latency_cycles=21 synth_cells=24836 die_area_um2=2.354e+05 core_area_um2=2.3277e+05 cell_area_um2=4530.7 wire_length_um=4.1194e+05 power_mw=291.39 period_ns=0.937 setup_slack_ns=0.013783 hold_slack_ns=0.006246 timed_endpoints=26215 exceptions=11 excepted_endpoints=316 max_delays_ns=0.937
   SIGNOFF PASS sfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From ``report.json`` and the timing tables: setup +13.8 ps at SS (func; shift +113.1 ps), hold +6.2 ps at FF in both modes; port registers 22.2 / 28.2 / 42.7 ps from their mean at SS / TT / FF (at most 46.85, 0 of 266 over); slew 311.8 ps at most at SS (``cfg_port.core.prm_rdata_q[210]/D``, fed from a partition output), 288.2 ps at TT; clock slew 35.3 ps at TT; IR drop 1.74% (VDD) and 1.78% (VSS). ``runs/signoff.csv`` now holds these figures under ``sfu_top``. Flat timing of this build passes in both modes (``runs/flat_sta``), ``make check-targets`` and the scan flush pass (``runs/check_targets``, ``runs/scan_flush``), and ``make clock-arrival`` gives the integration notes' clock table. This is the top's layout of record before the kit update. Its kit-update ECO has not yet run; the first round started beside this whole run and did not finish in the session.
