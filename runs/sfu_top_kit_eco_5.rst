Kit-update ECO on the new frozen top
====================================

.. image:: images/sfu_top_kit_eco_5.png
   :width: 100%
   :alt: Final database of the top's kit-update ECO on the new frozen top: the eight partitions hatched, the keep-out red, the evaluator orange, the sequencer blue, the broadcast spine green, the control port purple, other cells grey

The picture is drawn from the ECO's final database (after the fourth round and the trunk stage) by ``flow/common/layout_boxes.tcl`` and ``flow/common/layout_image.py``, with the groups and width of ``make image-top`` and ``IMAGE_ODB`` set to ``build/sfu_top_eco/results/asap7/sfu_top/base/6_final.odb``. The rounds' new cells do not show at this scale.

The kit-update ECO of ``make top-kit-eco`` on the top of ``runs/sfu_top_eco_5`` (second build), the frozen top that gives SIGNOFF PASS with flat timing passing. The rounds are those of ``runs/sfu_top_kit_eco_1`` to ``runs/sfu_top_kit_eco_4``, unchanged, with the partitions' clock pins aligned after the fourth round by ``eco/trunk_vt.tcl`` as at ``make top-trunk``. Threads: 6. Times are on the build machine then in use (15 cores, 47 GB), not the one of 2026-12-26.

``make signoff`` in one piece
-----------------------------

Two attempts at one ``make signoff`` began this record, with every stage before the top's second kit-update round cached:

- ``make -j 3 signoff`` from commit 6ac8979 (01:58): the partition's whole run, the top's whole run and the second round side by side. The round's session was stopped by the kernel out of memory at 12.4 GB (``Out of memory: Killed process ... (openroad.bin)``, 02:15), beside the two whole runs; the partition's whole run gave SIGNOFF PASS, 28 checks, and the top's was stopped by hand. The machine's used memory peaked at 34.4 GB in the next attempt, with one whole run fewer.
- ``make -j 2 signoff`` from commit e13a580 (02:17), the longest chain first and the other whole runs one at a time beside it: ``sfu_part`` SIGNOFF PASS (28 passed), ``sfu_part_eco`` SIGNOFF PASS (29 passed), ``sfu_top`` SIGNOFF PASS (29 passed; the pre-update top of ``runs/sfu_top_eco_5`` again), each with ``--record``, and ``runs/signoff.csv`` unchanged by them. The second round stopped with DRT-1231 (below), so make stopped and the ECO's whole runs and the project's checks did not run.

Round 1
-------

Extraction at the update's rules, hold tables, then the round (sizing and Vt swaps, slew, hold), 00:28 to 01:45, beside the frozen top's whole run (log lines):

.. code-block:: text

   eco: before
   worst slack max -49.58
   worst slack min -8.98
   [INFO RSZ-0051] Resized 346 instances: 177 up, 0 up match, 0 down, 169 VT
   slew_fix: 46 pins over their slew limit
   slew_fix: 33 of 46 pins over 300 ps mended, 40 resizes
   hold_fix: 6 tables, 15195 endpoints read, 17 under 5 ps given 24 buffers
   eco: 5407 cells within 1.5 um of 410 new or moved cells add 5757 signal nets
   eco: 6505 nets changed, 5749 routed nets to route again
   pin_check: 18371 cell pins on 6505 nets, 0 without an access point, pin access 93 s
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -18.91
   worst slack min 5.43
   eco_pin_120704/A                      320.00  323.36   -3.36 (VIOLATED)

At the update's capacitance the new frozen top reads -49.6 ps of setup at SS (the earlier frozen top read -57.0 ps). After the round the worst path is the control port's read path into ``cfg_port.core.access_rdata[26]`` (-18.9 ps; read in a session on the routed round with its extracted parasitics): it starts at ``cfg_port.core.prm_rdata_q[250]``, whose clock arrives 89 ps after the capturing register's, and crosses the north strip through seven buffers and four gates, 789 ps from the launching register's output to the capturing register's input. Then ``u_part_0/rst_core_n`` (-5.7 ps) and ``prm_wdata_q[228]`` (-5.2 ps).

Round 2: DRT-1231 on an untouched net
-------------------------------------

The second round (clock stages for the stream groups, three resized trunk buffers, 331 delay buffers on input hold paths, three hold buffers and 44 repeaters) routes 4,574 nets again. It passed ``eco/pin_check.tcl`` (13,591 cell pins on the round's nets, each with an access point) and stopped in the second optimization iteration of detailed routing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10143.
   [INFO DRT-0199]   Number of violations = 493.
   [ERROR DRT-1231] Pin stats_eval.count_square\[14\]$_DFF_P_/SI does not have access point
   Error: round.tcl, 180 DRT-1231

Read in a session on the round's database before detailed routing (``5_4_eco_pre_drt.odb``): the register and ``hold15347``, the hold buffer that drives its scan net ``net15342``, are neither new, moved nor within 1.5 um of a new or moved cell; the net kept its wire and its six guides from the route stage. ``pin_access`` on that database gives every one of the top's 103,765 signal pins an access point, that one among them. So no check before routing finds such a pin: the router tore the net up in a window that a rerouted net crossed and held no access point for it there, as in ``runs/sfu_top_eco_3``, but far from any change.

First fix (commit 6cb376a): ``eco/route_retry.tcl``, a hook of the kit-update rounds 2 to 4 after ``eco/pin_check.tcl``, wrapped ``detailed_route``: on DRT-1231 it read the pin from the router's own output (``utl::teeStringBegin``), took the wire off that pin's net, which keeps its six stored guides, and routed again in the same session. The round again, same edits, from 03:09:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10143.
   [INFO DRT-0199]   Number of violations = 493.
   [ERROR DRT-1231] Pin stats_eval.count_square\[14\]$_DFF_P_/SI does not have access point
   route_retry: DRT-1231 on stats_eval.count_square\[14\]$_DFF_P_/SI; net net15342 routed again from its guides, attempt 2
   [INFO DRT-0199]   Number of violations = 10562.
   [INFO DRT-0199]   Number of violations = 913.
   [INFO DRT-0199]   Number of violations = 716.
   [INFO DRT-0199]   Number of violations = 436.
   [INFO DRT-0199]   Number of violations = 419.
   (419 in each of the next 59 iterations)
   eco: 419 routing violations after detailed routing

The second routing began with 10,562 violations, exactly 419 more than the first (10,143), and ended with exactly those 419: 109 metal spacing, 99 recheck, 80 end-of-line keep-out, 78 shorts, 37 cut spacing and 16 end-of-line spacing, 306 of them in the top 10 um of the die (y 228 to 238 um) along its whole width and 55 around the register. The router keeps its own copy of the design between calls in one session, so the second call started from what the stopped one had left, not from the database. Routing again in the stopped session does not serve.

Second fix (commit e4a41e8): the hook now only lists the pin's net in ``ECO_ROUTE_RETRY_NETS`` and lets the session stop. ``eco/route_again.sh``, after a stopped round, copies the round's database before detailed routing (``5_4_eco_pre_drt.odb``, which ``eco/round.tcl`` writes), and ``eco/route_resume.tcl`` loads it in a fresh session, takes the wires off the listed nets, which keep their stored guides, and runs the rest of ``eco/round.tcl`` from that write on (read from the file itself, so both sessions run the same lines: detailed routing, antenna repair, the violation check, fill, the results and the extraction). It tries at most three times, each only if the last stop listed a net not listed before; any other stop fails the round. ``eco/route_retry.tcl`` was seen to fail in a session on the same database on a message without a pin, an instance not in the block and a pin not on its cell.

Trial of the fresh session, in a scratch work folder (not a stage, not saved), on the stopped round's ``5_4_eco_pre_drt.odb`` with ``net15342`` listed, 6 threads, 04:21 to 04:51:

.. code-block:: text

   route_resume: net net15342 routed again from its guides
   route_resume: the round goes on from its database before detailed routing
   [INFO DRT-0199]   Number of violations = 10139.  497.  291.  14.  0.
   [INFO DRT-0267] cpu time = 02:29:57, elapsed time = 00:29:18, memory = 10246.06 (MB), peak = 12279.91 (MB)
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -2.47
   worst slack min 3.97

The fresh session began with 10,139 violations, four fewer than the stopped first routing, and routed with none in five iterations.

Round 2 as a stage
------------------

``make top-kit-eco`` from commit e4a41e8, 04:19 to 05:26 (1 h 7 min on six threads, about 35 minutes of it the stopped routing): the same edits, the same stop, and the fresh session's result as in the trial:

.. code-block:: text

   eco: before
   worst slack max -18.91
   worst slack min 5.43
   kit_clock: 16 stages on 8 groups, 0 partition clock pins trimmed, 3 trunk buffers resized
   kit_input_hold: 206 endpoints of input hold paths under 39 ps, 205 given 331 buffers
   hold_fix: 6 tables, 15195 endpoints read, 3 under 5 ps given 3 buffers
   kit_repeat: 21 pins over 300 ps, 52 endpoints under 25 ps at the slow corner
   kit_repeat: 44 repeaters
   eco: 4968 nets changed, 4574 routed nets to route again
   route_retry: DRT-1231 on stats_eval.count_square\[14\]$_DFF_P_/SI; net net15342 listed in .../route_retry_nets.txt for a fresh session
   route_again: attempt 1 with 1 listed nets
   [INFO DRT-0199]   Number of violations = 10139.  497.  291.  14.  0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -2.47
   worst slack min 3.97

After the second round the round's own view reads setup -2.5 ps at SS and hold +4.0 ps at FF, with no pin over the slew limit (three were over after the first round, up to 323.4 ps). The worst path after the first round, into ``cfg_port.core.access_rdata[26]``, has no wire of 60 ps or more, so the second round's repeaters did not take it. Read in a session on the second round's routed database with the third round's extraction of it (``eco_before.spef``): it stands at -0.7 ps, since its nets were routed again as neighbours of new cells and the stage ending at ``place10749`` (its wire and the buffer) came out 20.8 ps faster (97.7 to 76.9 ps); the launching register's clock arrives 5.9 ps later than before. The worst endpoints are now ``cfg_port.core.access_rdata[13]`` (-2.5 ps) and ``access_rdata[26]`` (-0.7 ps); every other endpoint of ``clk_core`` has at least 6.4 ps (``prm_addr_q[70]``).

Round 3
-------

The repeaters of ``eco/kit_repeat.tcl`` again (``eco/kit_round3.tcl``: slew bound 310 ps, endpoints under 20 ps, wires of 40 ps or more), 05:26 to 06:00 (34 minutes), no DRT-1231:

.. code-block:: text

   eco: before
   worst slack max -2.47
   worst slack min 3.97
   hold_fix: 6 tables, 15195 endpoints read, 1 under 5 ps given 1 buffers
   kit_repeat: 3 pins over 310 ps, 11 endpoints under 20 ps at the slow corner
   kit_repeat: 11 repeaters
   eco: 373 nets changed, 361 routed nets to route again
   [INFO DRT-0199]   Number of violations = 2845.  124.  120.  0.
   eco: after
   worst slack max -3.79
   worst slack min 8.81

As on the earlier frozen top, the repeaters moved the setup misses rather than removing them: -2.5 ps before, -3.8 ps after routing. Among the repeaters' targets were the two read-path endpoints (``access_rdata[13]`` and ``[26]``), whose wires of 57.2 and 46.9 ps each took one.

The round's report after routing lists eight ``u_part_0`` input pins over 320 ps (``seq_row_end`` 661.6 ps, ``seq_row[6]`` 481.3, ``seq_row[5]`` 435.0, ``seq_valid`` 432.1, ``bcast_data[2]`` 403.9, ``bcast_data[0]`` 394.9, ``prm_wdata[20]`` 338.0, ``chain_in_valid`` 326.4 ps). They are not new. Their wires are the same in the frozen top, after the second round and after the third (for example ``net10444``, into ``seq_row_end``: 163 um on M2, 2 on M3, 50 on M6, from a BUFx3 213 um away, read from each database), and an extraction of the second round's database at the update's rules, in a scratch session, gives the same capacitance as the fourth round's extraction of the third's (55.6 fF for ``net10444``; 42.4 fF at the kit's rules in the frozen top's sign-off). The kit's cell libraries hold each cell pin to 320 ps, while the partition's views and the top's SDC set no limit on a partition's input, so the rounds' reports leave these pins out; ``eco/kit_repeat.tcl`` sets the design's limit of 320 ps again after its search, and the report of the same session then holds the partition inputs to it. Sign-off judges the partitions' inputs through the partition's own run (kit_repeat's note), and flat timing takes the slow edge into the partition's input paths (``seq_row_end``: +322.3 ps of setup at SS in the round's view). These long M2 runs along the north strip into ``u_part_0`` are listed as a weakness of the frozen top: they meet timing, but their edges are far slower than the partition's own sign-off assumes at its inputs.

Round 4
-------

Clock stages of their own for the registers within 15 ps of setup (``eco/kit_late.tcl``), 06:00 to 06:32 (32 minutes), no DRT-1231:

.. code-block:: text

   eco: before
   worst slack max -3.79
   worst slack min 8.81
   kit_late: 5 endpoints under 15 ps of setup
   kit_late: cfg_port.core.access_rdata[26]$_DFFE_PP_/D: setup -3.8 to 17.1 ps, 1 stages, launched paths 580.6 ps, hold in the tables after it 37.0 (data) / 19.9 (scan) ps; target met
   kit_late: cfg_port.core.access_rdata[13]$_DFFE_PP_/D: setup 1.1 to 21.1 ps, 1 stages, launched paths 565.0 ps, hold in the tables after it 43.8 (data) / 22.3 (scan) ps; target met
   kit_late: prm_addr_q[79]$_DFF_P_/D: setup 4.0 to 25.1 ps, 1 stages, ...
   kit_late: prm_addr_q[70]$_DFF_P_/D: setup 10.8 to 31.5 ps, 1 stages, ...
   kit_late: cfg_port.core.access_rdata[11]$_DFFE_PP_/D: setup 12.9 to 31.9 ps, 1 stages, ...
   kit_late: 5 endpoints under 15 ps, 5 registers took 5 stages, 0 stages undone
   hold_fix: 6 tables, 15195 endpoints read, 0 under 5 ps given 0 buffers
   eco: 355 nets changed, 350 routed nets to route again
   [INFO DRT-0199]   Number of violations = 1218.  117.  95.  2.  2.  0.
   eco: after
   worst slack max 13.44
   worst slack min 8.76

Five clock stages, each one BUFx4 in front of a register's clock pin, answer what three rounds of sizing and repeaters moved about: setup +13.4 ps at SS and hold +8.8 ps in the round's own view after routing. The paths that the five registers launch keep at least 509 ps of setup in the round's session (``access_rdata[11]``, ``[13]`` and ``[26]`` 543 to 581 ps), so their later clocks cost nothing downstream.

Trunk stage, GDS and views
--------------------------

``eco/trunk_vt.tcl`` on the fourth round's routed and filled result, 06:32 to 06:39, then fill, GDS and the three views by 06:42:

.. code-block:: text

   trunk_vt: clock pins at SS u_part_0 714.4, u_part_1 714.5, u_part_2 714.9, u_part_3 713.9, u_part_4 709.6, u_part_5 715.1, u_part_6 714.8, u_part_7 716.0 ps, median 714.6 ps; worst setup 13.44 ps, worst hold 8.76 ps
   trunk_vt: u_part_4: clktrunk_trim_u_part_4_route0 BUFx10_ASAP7_75t_L > BUFx10_ASAP7_75t_R: pin 709.6 to 728.9 ps, ...
   trunk_vt: 0 swaps; ...
   trunk_vt: 0 drivers swapped for slew, 0 pins left over their limit

The partitions' clock pins span 6.4 ps at SS after the four rounds (the frozen top's trunk swaps hold), and the one candidate swap would have moved ``u_part_4`` past the others by 14 ps, so none was made. ``make top-kit-eco`` took 2 h 23 min for rounds 2 to 4, the trunk stage, GDS and views (04:19 to 06:42), on six threads.

``make check-eco-top`` on the ECO's final database against the frozen one:

.. code-block:: text

   pass  instances changed, sfu_top: 824 of 37038 (2.22%, limit 5.0%): 435 added, 0 removed, 315 resized, 101 moved
   pass  banned instances, sfu_top: 0 of 123 banned masters' instances
   pass  macro placement and outline, sfu_top: 8 macros, moved: 0 , outline 0 0 977400 240840

The whole run
-------------

``make signoff-top-eco`` (``signoff run -j 8 --record signoff/sfu_top_eco.toml``) from commit 0e775cb, 06:42 to 07:40 (58 minutes, ``drc`` last):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 103 s
   PASS  slack        30 of 30 items passed, 108 s
   PASS  frozen       5 of 5 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 894 s
   figures: ... setup_slack_ns=0.013443 hold_slack_ns=0.008759 ...
   SIGNOFF PASS sfu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +13.4 ps at SS (``prm_addr_q[77]``), hold +8.8 ps, as the fourth round's own view had them. Port registers of ``clk_core`` 37.5 / 20.7 / 35.6 ps from their mean at SS / TT / FF (limit 46.85, 0 of 266 over), clock slew 36.6 ps at TT (limit 60), slew at most 310.5 ps (``place12715/A``, limit 320), capacitance at most 11.9 fF of 23.04, IR drop 1.76% (VDD) and 1.80% (VSS) against the top's 2%, LVS with no short or open, ``drc`` on the windows the tool draws, and the frozen ports, logic, pins, pin order and outline unchanged. ``runs/signoff.csv`` was written with ``--record``.

Flat timing
-----------

``make flat-sta`` with the ECO's sign-off outputs (``FLAT_TOP_OUT=build/signoff/sfu_top_eco``, ``FLAT_PART_OUT=build/signoff/sfu_part_eco``, ``FLAT_DIR=build/flat_sta_eco``; the commands of ``make flat-sta-eco``, one session at a time beside the whole run), 06:48 to 07:40:

.. code-block:: text

   flat_sta func slow: setup 8.4 ps, hold 19.3 ps, port registers within 28.8 ps of their mean, all checks passed
   flat_sta func fast: setup 261.6 ps, hold 6.2 ps, port registers within 24.6 ps of their mean, all checks passed
   flat_sta shift slow: setup 80.6 ps, hold 19.3 ps, port registers within 28.8 ps of their mean, all checks passed
   flat_sta shift fast: setup 391.1 ps, hold 6.2 ps, port registers within 24.6 ps of their mean, all checks passed

Flat timing of the ECO layout passes in both modes at SS and FF, the partitions' port registers within 28.8 ps of their mean at SS (33.5 ps on the earlier frozen top's ECO, ``runs/sfu_top_kit_eco_4``), since the frozen top's trunk stage aligned the partitions' clock pins and the rounds kept them within 6.4 ps. The pending row ``flat_sta_eco`` is removed. Both levels now pass the kit-update ECO's own sign-off, each from a whole run of its own (``runs/sfu_part_kit_eco_2`` and this record), not yet from one ``make signoff``.
