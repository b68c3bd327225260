Kit-update ECO on the top of the current RTL
============================================

.. image:: images/sfu_top_kit_eco_6.png
   :width: 100%
   :alt: Routed database of the third kit-update round on the top of the current RTL: the eight partitions hatched, u_part_7 at the east end, the keep-out red, the evaluator orange, the sequencer blue, the broadcast spine green, the control port purple, other cells grey

The picture is drawn from the third round's routed database (``build/sfu_top_eco/results/asap7/sfu_top/base/5_4_eco_round3.odb``) by ``flow/common/layout_boxes.tcl`` and ``flow/common/layout_image.py``, with the groups and width of ``make image-top``. The rounds' new cells do not show at this scale. ``u_part_7`` is the easternmost partition (x 867.0 to 975.8 um); ``prm_valid_q[7]`` stands in the north strip at x 612.4 um, above the gap beside the evaluator.

The kit-update ECO of ``make top-kit-eco`` on the top's layout of record on the RTL of commit 8560b1f (``runs/sfu_top_eco_6``: the repair round, the trunk stage, the mend and the alignment at SS and FF), started from the alignment's routed database (``5_8_align_routed.odb``), with the partition's kit-update ECO of record (``runs/sfu_part_kit_eco_2``) as its views. The rounds are those of ``runs/sfu_top_kit_eco_5``, with the top's kit-update rounds keeping 20 ps of setup after a hold buffer (``ECO_HOLD_KEEP=20``) and the trunk stage setting the partitions' clock pins at SS and then at SS and FF together (``eco/trunk_vt.tcl``, then ``eco/trunk_corners.tcl``). Built by the flow of commit ad444b3 (unchanged since 9690ecc), six threads, on the build machine of 2026-12-24, from 14:28 (2026-12-25), with a continuous-integration trial beside the second round.

Round 1
-------

Extraction at the update's rules, hold tables one mode and corner a session, then the round (sizing and Vt swaps, a clock stage, slew, hold), 14:28 to 16:05 (1 h 37 min, about 45 minutes of it detailed routing):

.. code-block:: text

   eco: before
   worst slack max -51.65
   worst slack min 1.77
   [INFO RSZ-0051] Resized 310 instances: 124 up, 1 up match, 0 down, 185 VT
   kit_skew: cfg_port.core.access_rdata[18]$_DFFE_PP_/D: setup -9.3 to 14.0 ps, 1 stages, launched paths 529.0 ps, hold at the input 30.5 ps; met
   slew_fix: 46 of 55 pins over 300 ps mended, 59 resizes
   hold_fix: 6 tables, 15192 endpoints read, 16 under 5 ps given 16 buffers
   replace_banned: 0 instances of 123 banned masters replaced
   eco: 8180 nets changed, 7479 routed nets to route again
   pin_check: 25566 cell pins on 8180 nets, 0 without an access point, pin access 154 s
   [INFO DRT-0199]   Number of violations = 12756.  991.  569.  54.  15.  5.  4.  4.  0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -21.95
   worst slack min 4.67
   place10877/A                          320.00  321.32   -1.32 (VIOLATED)

At the update's capacitance the top of record reads -51.6 ps of setup at SS and +1.8 ps of hold (the frozen top of the earlier RTL read -49.6 and -9.0 ps). The setup repair stopped at -27.5 ps on ``prm_wdata_q[231]`` with sizing and Vt swaps alone (RSZ-0062), as on the earlier top. With 20 ps of setup kept after a hold buffer, the hold repair passed where the first try of ``runs/sfu_top_eco_6`` had stopped on two row-queue inputs.

Round 2
-------

Clock stages for the stream groups, five resized trunk buffers, input-hold buffers, hold buffers and repeaters, 16:05 to 17:58 (1 h 53 min, with the fresh-session routing), a continuous-integration trial beside it:

.. code-block:: text

   eco: before
   worst slack max -21.95
   worst slack min 4.67
   kit_clock: 11 stages on 8 groups, 0 partition clock pins trimmed, 5 trunk buffers resized
   kit_input_hold: 124 endpoints of input hold paths under 39 ps, 124 given 124 buffers
   hold_fix: 6 tables, 15192 endpoints read, 6 under 5 ps given 6 buffers
   kit_repeat: 17 pins over 300 ps, 47 endpoints under 25 ps at the slow corner
   kit_repeat: 26 repeaters
   eco: 3134 nets changed, 2967 routed nets to route again
   pin_check: 7986 cell pins on 3134 nets, 0 without an access point, pin access 152 s
   [INFO DRT-0199]   Number of violations = 6114.  332.
   [ERROR DRT-1231] Pin seq.result_valid_delay\[0\]$_SDFF_PN0_/SE does not have access point
   route_retry: DRT-1231 on seq.result_valid_delay\[0\]$_SDFF_PN0_/SE; net net12880 listed in .../route_retry_nets.txt for a fresh session
   route_again: attempt 1 with 1 listed nets
   route_resume: net net12880 routed again from its guides
   route_resume: the round goes on from its database before detailed routing
   [INFO DRT-0199]   Number of violations = 6137.  346.  225.  5.  0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -21.89
   worst slack min 9.15

The second round stopped with DRT-1231 on the scan enable of a sequencer register, in its second optimization iteration, 48 minutes into detailed routing, as the second round on the earlier frozen top did on another register's scan input; the fresh-session routing of ``eco/route_again.sh`` took it up and routed with no violation in 56 minutes (its first two iterations took 22 minutes each).

The round's own view after routing reads setup -21.9 ps at SS, as before it, and hold +9.2 ps at FF. Read in a session on its routed database with its extraction (``eco_after.spef``; a scratch session, not a stage), the worst endpoint is the partition pin ``u_part_7/prm_valid`` (-21.9 ps), then ``stats_eval.row_token[42]`` (-7.8 ps) and ``cfg_port.core.access_rdata[21]`` (-7.7 ps):

.. code-block:: text

   1074.0 ^ prm_valid_q[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)    clock: group 5, four delay stages, leaf 115
     94.0 1168.0 v prm_valid_q[7]$_SDFF_PN0_/QN
     36.0 1204.0 ^ _08697_/Y (INVx8_ASAP7_75t_R)                   x 614.5 um
     82.7 1286.6 ^ place11673/Y (BUFx6f_ASAP7_75t_R)               x 692.8 um
    125.2 1411.9 ^ place11672/Y (BUFx6f_ASAP7_75t_R)               x 790.1 um
    126.4 1538.3 ^ eco_pin_021052/Y (BUFx10_ASAP7_75t_R)           x 879.8 um
     25.9 1564.2 ^ u_part_7/prm_valid (sfu_part)                   x 969.2 um
   required 1542.3 (partition clock pin 1580.6, library setup 65.9): slack -21.9

``prm_valid_q[7]``, the register that the RTL puts beside ``u_part_7`` on the parameter spine, stands at x = 612.4 um, about 355 um west of the partition's pin, among the other ``prm_valid_q`` bits (x 262 to 712 um), and it takes its clock from one of the latest leaves of clock group 5 (1,073.5 ps at SS). Its data input has 287.2 ps of setup. The same path was the flat setup path of the top of record (+1.9 ps, ``runs/flat_sta``); the update's capacitance takes it to -21.9 ps. Its four wires are already buffered, so the repeaters of the third round gain little on it, and ``eco/kit_late.tcl`` of the fourth round only delays clocks and leaves partition pins alone. The leaves of clock group 4 about 35 um to its west arrive 35 to 45 ps earlier at SS.

A new edit of the fourth round answers it (commit 4ac04d1): ``eco/kit_early.tcl`` moves the clock pin of a top register that launches into a partition pin under 10 ps of setup to the nearest leaf within 60 um that arrives early enough, and keeps the move only if the pin's setup rises, the register's own inputs keep 60 ps of setup, the hold of every endpoint it launches into keeps 15 ps in the tables and the session's worst setup does not fall. In a scratch session on the second round's routed database it moved ``prm_valid_q[7]`` to ``clknet_leaf_20_clktop_group4_out`` (1,032.9 ps, 32.2 um away): the pin read +20.6 ps (the new branch of the leaf net has no parasitics in that session), the register's own inputs 253.4 ps, the hold of its launched endpoints 44.6 ps in the tables (``scan_out[34]`` 37.1 ps at FF in the session, from 73.6), and the session's worst setup -7.8 ps. With ``ECO_EARLY_KEEP=300`` the same session undid the move and left the clock pin on its leaf.

Round 3
-------

The repeaters of ``eco/kit_repeat.tcl`` again (``eco/kit_round3.tcl``), 17:58 to 19:06 (1 h 8 min, 52 minutes of it detailed routing, with scratch sessions and a continuous-integration trial beside it), no DRT-1231:

.. code-block:: text

   eco: before
   worst slack max -21.89
   worst slack min 9.15
   hold_fix: 6 tables, 15192 endpoints read, 0 under 5 ps given 0 buffers
   kit_repeat: cfg_port.core.access_rdata[18]$_DFFE_PP_/D at 0.7 ps of setup: no wire of 40 ps or more on its path
   kit_repeat: 0 pins over 310 ps, 26 endpoints under 20 ps at the slow corner
   kit_repeat: place11672/A, wire 59.5 ps on the path into u_part_7/prm_valid (setup -21.9 ps): net net11668 from place11673 (BUFx6f_ASAP7_75t_R), 98.7 um: a repeater halfway for 1 of its 1 loads
   kit_repeat: 12 repeaters
   eco: 458 nets changed, 446 routed nets to route again
   pin_check: 1459 cell pins on 458 nets, 0 without an access point, pin access 211 s
   [INFO DRT-0199]   Number of violations = 2799.  117.  67.  8.  8.  0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -17.11
   worst slack min 8.53

The round's own view reads -17.1 ps of setup after routing, now on the control port's read path into ``cfg_port.core.access_rdata[27]`` (as the fourth round's session read it). The repeater on the ``u_part_7/prm_valid`` path and the routing of its neighbours took that pin from -21.9 to about -3.7 ps (as ``eco/kit_early.tcl`` read it in the fourth round's session, after ``eco/kit_late.tcl``'s stages), while the clock of ``prm_valid_q[7]`` came 12.4 ps later (1,086.4 ps). The round's report lists four ``u_part_0`` input pins over 320 ps at SS (``bcast_data[28]`` 455.5 ps, ``bcast_data[22]`` 391.1, ``seq_row[4]`` 329.4, ``seq_valid`` 322.8 ps), the north-strip M2 wires of the top of record (``bcast_data[28]`` read 412.9 ps there at the kit's rules), as on the earlier frozen top's ECO (``runs/sfu_top_kit_eco_5``, third round): the kit's cells hold each pin to 320 ps, while the partition's views and the top's SDC set no limit on a partition's input.

Round 4, tried in a scratch session
-----------------------------------

The fourth round's two clock edits, ``eco/kit_late.tcl`` and then ``eco/kit_early.tcl``, were run in a scratch session on the second round's routed database with the tables and extraction that the third round read (not a stage, not saved; commit 5514f1d):

.. code-block:: text

   kit_late: 19 endpoints under 15 ps of setup
   kit_late: u_part_7/prm_valid: not a register of the top, left alone
   kit_late: stats_eval.row_token[42]$_DFFE_PP_/D: setup -7.8 to 36.8 ps, 2 stages, launched paths 524.6 ps, hold in the tables after it 68.0 (data) / -1.9 (scan) ps; target met
   kit_late: cfg_port.core.access_rdata[21]$_DFFE_PP_/D: setup -7.7 to 36.8 ps, 2 stages, launched paths 538.8 ps, hold in the tables after it 34.9 (data) / -0.9 (scan) ps; target met
   kit_late: 19 endpoints under 15 ps, 18 registers took 20 stages, 0 stages undone
   kit_early: 1 partition input pins under 10 ps of setup
   kit_early: u_part_7/prm_valid: prm_valid_q\[7\]$_SDFF_PN0_ from clknet_leaf_115_clktop_group5_out (1074.0 ps) to clknet_leaf_20_clktop_group4_out (1032.9 ps), 32.2 um away: setup -21.9 to 20.6 ps, own inputs 253.4 ps, hold of the launched endpoints 44.6 ps in the tables, worst setup -21.9 to 15.1 ps
   worst slack max 15.09
   worst slack min -4.36

The session read setup +15.1 ps at SS after both edits; the scan inputs that ``eco/kit_late.tcl`` lets fall to -10 ps are left to the round's hold repair, which runs after them. The stage itself starts from the third round's routed database.
Round 4
-------

The fourth round as a stage, with ``eco/kit_early.tcl`` (commit 5514f1d), from the third round's routed database, from 19:07:

.. code-block:: text

   eco: before
   worst slack max -17.11
   worst slack min 8.53
   kit_late: cfg_port.core.access_rdata[27]$_DFFE_PP_/D: setup -17.1 to 0.5 ps, 1 stages, launched paths 525.0 ps, hold in the tables after it 19.5 (data) / 10.1 (scan) ps; a stage undone (setup 23.0 ps, launched 525.1 ps, worst -14. ...
   kit_late: cfg_port.core.access_rdata[18]$_DFFE_PP_/D: setup -13.1 to 9.0 ps, 1 stages, ...; a stage undone (setup 31.6 ps, launched 529.4 ps, worst -8.2 ...
   kit_late: cfg_port.core.access_rdata[24]$_DFFE_PP_/D: setup -7.1 to 14.1 ps, 1 stages, ...; a stage undone (setup 36.7 ps, launched 525.3 ps, worst -3.7 ...
   kit_late: u_part_7/prm_valid: not a register of the top, left alone
   kit_late: 25 endpoints under 15 ps, 24 registers took 26 stages, 3 stages undone
   kit_early: 1 partition input pins under 10 ps of setup
   kit_early: u_part_7/prm_valid: prm_valid_q\[7\]$_SDFF_PN0_ from clknet_leaf_115_clktop_group5_out (1086.4 ps) to clknet_leaf_116_clktop_group5_out (1069.6 ps), 5.2 um away: setup -3.7 to 14.2 ps, own inputs 293.5 ps, hold of the launched endpoints 67.9 ps in the tables, worst setup -3.7 to 0.1 ps
   hold_fix: 6 tables, 15192 endpoints read, 3 under 5 ps given 4 buffers
   eco: 1319 nets changed, 1289 routed nets to route again

``eco/kit_late.tcl`` undid three second stages on the hold of the register's data input, which the tables would then read at 4.8, -1.4 and 9.4 ps against the 10 ps it keeps (``access_rdata[27]``, ``[18]`` and ``[24]``), so those registers stay at +0.5, +9.0 and +14.1 ps in the session. ``eco/kit_early.tcl`` needed 13.7 ps this time, not 31.9 as in the scratch session on the second round's database, so the nearest leaf early enough was another group-5 leaf 5.2 um away, not the group-4 leaf. The session's worst setup after both edits was +0.1 ps.

Its detailed routing began at 19:41 with 3,954 violations after the first iteration. It had not ended when the chain was stopped at the end of the build session; the round's routed result, the trunk stage, GDS, views, the whole run, flat timing and ``make check-eco`` wait for the next build.

Rebuilt from an empty build folder
----------------------------------

The build machine was replaced before the next build session, and its build folder was empty, so the databases above, the fourth round's start among them, were gone. ``make -j 2 top-kit-eco`` at commit 82406e5 rebuilt the whole chain from committed files on the new machine (15 cores, 47 GB) from 00:20 (2026-12-26), the partition on 8 threads and the top on 6, as the records were built. Every figure that the chain printed and that a record of this layout gives came out the same:

.. list-table::
   :header-rows: 1

   * - Stage (end)
     - Read in this rebuild
     - Record
   * - partition route (01:35, 50 min)
     - 851,288 vias
     - 851,288 (``runs/sfu_part_eco_2``)
   * - partition repair (02:12), final and views (02:20)
     - ``eco: after`` +16.14 / +5.14 ps
     - +16.14 / +5.14 ps (``runs/sfu_part_eco_2``)
   * - partition kit-update round (02:26), final and views (02:33)
     - ``eco: after`` +0.16 / +5.82 ps, 0 hold buffers
     - +0.16 / +5.82 ps (``runs/sfu_part_kit_eco_2``)
   * - top route (02:00; synthesis from 00:40, after the partition's clock-tree views)
     - ``eco: before`` -40.31 / -15.81 ps
     - -40.3 / -15.8 ps (``runs/sfu_top_eco_6``)
   * - top repair round (02:20 to 03:05)
     - 4,952 nets changed; ``eco: after`` -25.36 / +8.39 ps, ``eco_pin_120915/A`` 326.90 ps
     - the same (``runs/sfu_top_eco_6``, round with the buffers halfway)
   * - trunk stage (03:08), mend (03:37)
     - mend ``eco: before`` -8.96 / +8.37 ps, 2 repeaters, 81 nets changed, ``eco: after`` +3.19 / +7.95 ps
     - the same (``runs/sfu_top_eco_6``, mend of commit dc6e615)
   * - alignment (03:41), final (03:44)
     - ``trunk_corners`` after 2 swaps: worst setup 3.19 ps, hold 7.97 ps
     - the same (``runs/sfu_top_eco_6``)
   * - kit-update round 1, from 03:45
     - ``eco: before`` -51.65 / +1.77 ps
     - the same (above)

The partition took 2 h from an empty folder to its views after the hold repair, and the top 3 h 24 min to its final layout, with the partition's chain beside it until 02:33. Memory peaked at 43.7 GB in use of 47 (01:59), while the partition's detailed routing (28.4 GB) ran beside the top's (14.0 GB). A continuous-integration trial from a clean clone of commit 82406e5 with an empty HOME passed in 892 s beside the top's repair round.

The first kit-update round ran from 03:45 to 04:51 (1 h 6 min with nothing beside it, against 1 h 37 min beside other work on the earlier machine) and printed the same lines as above: 310 resized instances, 46 of 55 slew pins mended, 16 hold buffers, 8,180 nets changed, the same nine detailed-routing iterations from 12,756 violations to none, and ``eco: after`` -21.95 / +4.67 ps with ``place10877/A`` at 321.32 ps. Its result is kept as ``5_4_eco_round1.odb``. The second round started at 04:51; it was still running at the time of this record, and it, the third and fourth rounds and all that follows them wait for the next build session.

Rounds 2 to 4, trunk stage and views on the rebuilt databases
-------------------------------------------------------------

The same ``make -j 2 top-kit-eco`` went on after the first round, with nothing beside it but a continuous-integration trial in the second round (2026-12-26):

.. list-table::
   :header-rows: 1

   * - Stage (times)
     - Read
   * - round 2 (04:51 to 06:03)
     - 124 input-hold buffers, 6 hold buffers, 26 repeaters, 3,134 nets changed; DRT-1231 on ``seq.result_valid_delay[0]``'s scan enable after two iterations, then the fresh-session routing of ``eco/route_again.sh`` with no violation; ``eco: after`` -21.89 / +9.15 ps, as above
   * - round 3 (06:03 to 06:46)
     - 12 repeaters, 458 nets changed, no DRT-1231, no violation; ``eco: after`` -17.11 / +8.53 ps, as above
   * - round 4 (06:46 to 07:29)
     - the same edits as above (26 clock stages on 24 registers, 3 undone; ``prm_valid_q[7]`` to a group-5 leaf 5.2 um away, -3.7 to +14.2 ps; 4 hold buffers; 1,319 nets changed); no DRT-1231; detailed routing 3,954, 307, 166, 8, 0 violations
   * - trunk stage (07:37), GDS and views (07:43)
     - ``trunk_corners``: 2 swaps, worst setup 4.85 ps, hold 6.47 ps; ``make top-kit-eco`` ended with exit 0

The fourth round's own view after routing:

.. code-block:: text

   eco: after
   worst slack max 4.85
   worst slack min 6.47

Its slew report listed one pin over the kit's 320 ps at SS, ``_11624_/A1`` at 320.80 ps.

The partitions' clock pins after the trunk stage, at SS and FF: ``u_part_0`` 731.4 / 418.2 ps, ``u_part_1`` 721.7 / 417.4, ``u_part_2`` 730.4 / 421.3, ``u_part_3`` 724.6 / 420.7, ``u_part_4`` 734.6 / 443.0, ``u_part_5`` 730.8 / 440.1, ``u_part_6`` 726.7 / 432.4, ``u_part_7`` 727.3 / 432.6 ps.

Partial sign-off run, flat timing and the ECO's targets
--------------------------------------------------------

``signoff run -j 6 signoff/sfu_top_eco.toml --only parasitics,slack,electrical`` on that layout (own ``--out``, not recorded): ``parasitics`` and ``slack`` passed (setup +0.004854 ns, hold +0.006469 ns), and ``electrical`` failed on two items:

.. code-block:: text

   sfu_top_eco:electrical:slew/func/SS: 1 pins over; worst _11624_/A1 0.3208 ns (at most 0.32)
   sfu_top_eco:electrical:slew/shift/SS: 1 pins over; worst _11624_/A1 0.3208 ns (at most 0.32)

The pin's net ``net10236`` has one driver, ``place10241`` (``BUFx6f_ASAP7_75t_L``), and one load, the AO21x1 ``_11624_``. After the third round the round's view listed no pin of the top's cells over 320 ps, so the edge rose over the limit in the fourth round, most likely where its routing of the changed nets and their neighbours moved this wire; the wire's length and layers have not been read. ``make signoff`` at commit f4a4578 from a clean checkout failed on the same two items, with the same figure, on two build machines.

The partition ECO's ``--only parasitics`` run passed (304 s), and ``make check-eco-top`` passed: 585 of 37,187 instances changed (1.57%), no banned master, the eight partitions and the outline unchanged.

Flat timing (``make flat-sta`` with the partial run's outputs; ``make flat-sta-eco`` reads those of the whole run, which has not run): ``func`` at SS failed, setup -42.4 ps (8 endpoints under zero, -227.7 ps in all), hold +18.4 ps, the port registers 31.6 ps from their mean (limit 30); ``func`` at FF failed, hold -1.9 ps, the port registers 33.1 ps from their mean, with ``u_part_4`` and ``u_part_5`` late (their port registers 638.6 to 676.3 and 635.1 to 672.8 ps, the others from about 615 to 665 ps). The ``shift`` sessions were stopped before their end. The failing paths have not been read, so their cause is open.

Round 5: the slew mend
----------------------

``make top-kit-eco`` now runs a fifth round on the fourth's routed result before the trunk stage (``eco/kit_mend.tcl``): each pin of the top's cells over 310 ps at SS takes a repeater halfway along its wire (``eco/kit_repeat.tcl``, with its hold guard of 50 ps at the loads the repeater takes over), and if the guard leaves a pin, ``eco/slew_fix.tcl`` sizes up the drivers of the pins over the same bound. Its result is kept as ``5_5_round5.odb``, where the trunk stage now starts. The round's recipe was run in scratch build folders (not stages, with the Makefile's ``kit_round`` recipe) on the top's routed layout before its repair (``5_route.odb`` of ``make top-route``, built from an empty build folder on 2026-12-27), at the update's rules, with the partition's clock-tree views, the first run stopped after the edits:

.. code-block:: text

   kit_repeat: 42 pins over 310 ps, 135 endpoints under 0 ps at the slow corner
   kit_repeat: left: place10937/A (slew 315.3 ps; hold slack 42.0 ps at the loads it would drive)
   kit_repeat: 83 repeaters
   kit_mend: 1 of 42 pins over 310 ps left by the repeaters
   kit_mend: left: place10937/A (315.29 ps)
   slew_fix: 5 pins over their slew limit
   slew_fix: 5 of 5 pins over 310 ps mended, 5 resizes

With ``ECO_REPEAT_HOLD=0`` the guard left nothing, and ``kit_mend`` sized nothing:

.. code-block:: text

   kit_repeat: 85 repeaters
   kit_mend: 0 of 42 pins over 310 ps left by the repeaters
   eco: 2314 nets changed, 2229 routed nets to route again
   pin_check: 7070 cell pins on 2314 nets, 0 without an access point, pin access 179 s
   [INFO DRT-0199]   Number of violations = 10418.

The first run was stopped after the edits by a scratch place hook; the second went on to detailed routing on 4 threads and was stopped by hand in its second iteration, since its result would say nothing of the fifth round's and it slowed the chain beside it.

That layout, before its repair round, has far more to mend than the fourth round's result (setup at SS is under zero on 135 endpoints there), so the counts say nothing of the fifth round's; they show both branches of the edit. On the fourth round's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was empty again at the start of the next build session (2026-12-27), so ``make -j 2 part-kit-eco top-final`` and then ``make -j 2 top-kit-eco`` rebuilt the chain from committed files (commit 24a15f4 for the kit-update rounds), from 21:54, the partition on 8 threads and the top on 6. Every figure the chain printed matched the records: partition route 851,288 vias, partition repair +16.14 / +5.14 ps, top -40.31 / -15.81 ps before its repair and -25.36 / +8.39 ps after it, mend +3.19 / +7.95 ps, alignment 3.19 / 7.97 ps (top final at 01:06), and ``eco: after`` of the kit-update rounds -21.95 / +4.67 (02:07), -21.89 / +9.15 (03:12, again after a DRT-1231 stop on ``seq.result_valid_delay[0]``'s scan enable), -17.11 / +8.53 (03:55) and +4.85 / +6.47 ps (04:25), the fourth again with ``_11624_/A1`` at 320.80 ps.

The fifth round ran from 04:25 to 04:52 (27 minutes, 6 threads):

.. code-block:: text

   eco: before
   worst slack max 4.85
   worst slack min 6.47
   kit_repeat: 1 pins over 310 ps, 0 endpoints under 0 ps at the slow corner
   kit_repeat: _11624_/A1, slew 320.8 ps: net net10236 from place10241 (BUFx6f_ASAP7_75t_L), 240.0 um: a repeater halfway for 1 of its 1 loads
   kit_repeat: 1 repeaters
   kit_mend: 0 of 1 pins over 310 ps left by the repeaters
   eco: 23 nets changed, 22 routed nets to route again
   pin_check: 68 cell pins on 23 nets, 0 without an access point, pin access 96 s
   [INFO DRT-0199]   Number of violations = 333.  43.  41.  3.  3.  0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max 5.36
   worst slack min 6.47

The wire from ``place10241`` to ``_11624_`` spans 240 um between the pins' centres. The repeater went in (its loads had the hold slack the guard asks for), so ``eco/slew_fix.tcl`` did not run. In the round's own view after routing, at the update's extraction rules, no pin of the top's cells is over 320 ps at SS; the view lists only the four ``u_part_0`` input pins of the north-strip wires (``bcast_data[28]`` 457.5 ps, ``bcast_data[22]`` 393.2, ``seq_row[4]`` 330.9, ``seq_valid`` 322.5 ps), as after the third round, which the partition's views and the top's SDC leave without a limit (the README's weakness of M2 wires into ``u_part_0``). The fourth round's view did not list them, since only an edit that sets the design's slew limit, as ``eco/kit_repeat.tcl`` does, brings them into the report.

The trunk stage then made three Vt swaps at SS and two at SS and FF together (``trunk_corners``: worst setup 5.36 ps, worst hold 6.47 ps), and GDS and views followed; ``make top-kit-eco`` ended with exit 0 at 05:02. A partial sign-off run of that layout, ``signoff run -j 8 signoff/sfu_top_eco.toml --only parasitics,slack,electrical`` (own ``--out``, not recorded), passed all three checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 67 s
   PASS  slack        30 of 30 items passed, 67 s
   figures: period_ns=0.937 setup_slack_ns=0.005356 hold_slack_ns=0.006469

Its report gives ``slew/func/SS`` and ``slew/shift/SS`` as "0 pins over; worst spine_beat[4]$_DFF_P_/D 0.309 ns (at most 0.32)". ``make check-eco-top`` passed on it: 586 of 37,187 instances changed (1.58%, limit 5%; 228 added, 303 resized, 71 moved), no banned master, the eight macros and the outline unchanged.

The trunk stage's log gave the partitions' clock pins, read at their drivers, at ``u_part_0`` 731.1 / 418.0 ps, ``u_part_4`` 734.3 / 442.8 ps and ``u_part_5`` 730.4 / 439.8 ps (SS / FF); the other five were not copied before the build folder was lost.

Flat timing of that layout (``make flat-sta`` with ``FLAT_TOP_OUT`` and ``FLAT_PART_OUT`` naming the partial run's outputs and the partition ECO's ``--only parasitics`` run, 2026-12-28), ``func`` only:

.. code-block:: text

   func slow: setup -42.6 ps, hold +17.4 ps, port registers within 31.6 ps of their mean   FAIL
   func fast: hold -1.8 ps, port registers within 33.1 ps of their mean                    FAIL

The figures are those of the fourth round's layout within 0.2 ps, so the fifth round's repeater changed none of the misses. The sessions' reports were not read before the build folder was lost, so the failing paths are not known. The ``shift`` sessions did not run.

Rebuilt on the build machine of 2026-12-28
------------------------------------------

The build folder was empty again at the start of the next build session, on a build machine with 15 cores of an Intel Xeon at 2.0 GHz and 47 GB. ``make -j 2 top-kit-eco`` at commit b34409d rebuilt the chain from committed files from 06:10, the partition on 8 threads and the top on 6. The figures it printed matched the records: partition route 851,288 vias, partition repair ``eco: after`` +16.14 / +5.14 ps, partition kit-update round +0.16 / +5.82 ps, top ``eco: before`` -40.31 / -15.81 ps, top repair round 4,952 nets changed and ``eco: after`` -25.36 / +8.39 ps. The partition ECO's ``--only parasitics`` run passed in 489 s (293 s on 2026-12-27).

Stage ends (2026-12-28): partition route 08:12, its repair 09:14, views 09:22, its kit-update round 09:31 and views 09:40; top synthesis from 06:39 (after the partition's clock-tree views), route 08:48, repair round 09:27 (after the partition's views) to 10:44, trunk stage 10:50.

Stage by stage this machine took 1.6 to 1.7 times as long as that of 2026-12-26: the partition's route 2 h 2 min from the empty folder against 1 h 15 min, its repair 62 minutes against 37, the top's repair round 77 minutes against 45. At that rate the chain from an empty folder to the ECO's views takes about 11 to 12 hours, more than a build session, so it finishes only where the build folder is kept between sessions.

Setup lost inside the partition behind a slow input edge
--------------------------------------------------------

The partition's timing views are written without a driving cell, so each input's setup constraint in them is one number for a sharp edge at the pin, while flat timing puts the top's real edge on the partition's input buffer. ``make pin-edge`` (``scripts/pin_edge.tcl``) times the partition's kit-update ECO at SS, in the views' constraints and its routed parasitics at the update's rules, with each input's transition set to 0, 100, 200, 300 and 450 ps, and writes the worst setup slack of the paths from each input at each edge. Run on 2026-12-29 on the partition rebuilt from an empty build folder (below), it timed all 255 inputs other than the clock:

.. code-block:: text

   setup lost against a sharp edge (ps), over the 255 inputs: least / median / most
   edge 100 ps:  19.7 / 30.2 /  34.5
   edge 200 ps:  33.2 / 47.7 /  56.8
   edge 300 ps:  46.7 / 61.4 /  74.6
   edge 450 ps:  67.0 / 81.6 / 101.2 (scan_en)

   port            endpoint at 0 ps              slack at 0 ps   loss 100 / 200 / 300 / 450
   prm_valid       prm_wdata_q[30]$_DFFE_PP_/D   363.9           28.8 / 45.1 / 58.1 / 77.8
   seq_valid       seq_valid_q$_SDFF_PN0_/D      611.3           30.2 / 47.6 / 61.5 / 82.3
   seq_row[4]      seq_row_q[4]$_DFF_P_/D        576.2           30.1 / 47.4 / 61.0 / 81.3
   bcast_data[22]  bcast_data_q[22]$_DFF_P_/D    737.6           30.0 / 47.3 / 61.2 / 82.1
   bcast_data[28]  bcast_data_q[28]$_DFF_P_/D    748.8           31.4 / 49.1 / 62.4 / 82.3

The slacks count from the partition's own input budget, so only the losses carry over to the top. ``prm_valid`` has the least slack inside the partition of all inputs other than ``scan_en`` (it enables the 43 request registers), and it is the pin of the frozen top's worst flat setup path (``prm_valid_q[7]`` into ``u_part_7/prm_wdata_q[30]``, +1.9 ps, ``runs/flat_sta``). After the fourth round ``eco/kit_early.tcl`` brought that pin to +14.2 ps in the round's session, against its target of 10 ps, which counts no edge; the rounds after the first do not run the edge budget of ``eco/pin_slew.tcl`` and ``eco/pin_path.tcl`` (half the edge plus 20 ps). An edge of 100 to 200 ps at that pin costs 29 to 45 ps that the top's own timing does not see, of the order of the flat miss at SS (-42.6 ps with the top's own view at +5.36 ps). The four ``u_part_0`` inputs on the north-strip wires (322.5 to 457.5 ps) lose 61 to 82 ps each in the partition. These are leads for the flat miss at SS, not its cause: the flat failing paths of the ECO's layout have still not been read, since the build folder was empty again and the chain did not reach the kit-update rounds in this build session.

Rebuilt on the build machine of 2026-12-29
------------------------------------------

The build folder was empty again at the start of the next build session, on a build machine of the same kind as that of 2026-12-28 (15 cores of an Intel Xeon at 2.0 GHz, 47 GB). ``make -j 2 top-kit-eco`` at commit b34409d (the Makefile's stages unchanged since) rebuilt the chain from committed files from 02:03: partition synthesis 02:11, clock-tree views 02:33, route 04:17 (851,288 vias, as recorded), repair 05:15 (``eco: after`` +16.14 / +5.14 ps), views 05:26, its kit-update round 05:33, final 05:39 and views 05:42; top synthesis 02:34, route 04:51 (``eco: before`` -40.31 / -15.81 ps), then its repair round, which had started only after the partition's views. At that rate, and with the kit-update rounds of the top still ahead (about 6 h 40 min on this machine at the ratio measured on 2026-12-28), the chain from an empty build folder to the ECO's views takes about 13 hours.

Rebuilt on the build machine of 2027-01-01
------------------------------------------

The build folder was empty again at the start of the next build session, on a build machine with 15 cores of an AMD EPYC and 47 GB. ``make -j 2 top-kit-eco`` at commit ffed85c (the Makefile's stages as at commit b34409d) rebuilt the chain from committed files from 06:37, the partition on 8 threads and the top on 6. Stage ends: partition synthesis 06:40, clock-tree views 06:53, route 07:37, repair 08:04, views 08:09, its kit-update round 08:13 and views 08:18; top synthesis 06:53, route 07:54, repair round 08:46, trunk stage 08:49, mend 09:15, alignment 09:19, final 09:21; the top's first kit-update round 09:21 to 10:15 (54 minutes). Every figure that the chain printed and that the records give came out the same (partition route repair ``eco: after`` +16.14 / +5.14 ps, top mend +3.19 / +7.95 ps, first kit-update round -21.95 / +4.67 ps). This machine took about 0.8 times as long as that of 2026-12-26 stage by stage, so the chain to the fifth round's end takes about 5 h 50 min from an empty folder here.

Flat timing read pin by pin at the chain's start
------------------------------------------------

Flat timing of the layout that the kit-update rounds start from (the aligned top ``5_8_align_routed.odb`` at the update's rules) was run in scratch sessions, not stages: its netlist written with the physical-only cells removed, as the flow's final report writes ``6_final.v``, and its parasitics from the first round's extraction (``eco_before.spef``, the update's rules, the same for every corner as in the ECO's sign-off); the partition from the ECO partition's ``signoff run --only parasitics`` (PASS, 240 s). ``scripts/flat_sta.tcl`` read these in ``func`` at FF, and a copy of its loading part then timed, for each of the 2,040 partition input pins other than the clock, the worst path through the pin (setup at SS, hold at FF), set against the pin's slack in the top's own view (a session with the partition ECO's views and the same parasitics for setup and its slew at SS; the first round's hold tables at FF in ``func`` for hold). The view's slack at a pin less the flat slack through it is the pin's loss.

.. code-block:: text

   setup at SS, 1,969 pins with a path in both: loss (ps) by the pin's edge in the view
   edge    0-50 ps: 1,322 pins, least / median / most  18.0 / 26.2 /  41.0
   edge  50-100 ps:   340 pins                          27.8 / 38.3 /  54.3
   edge 100-150 ps:   121 pins                          31.4 / 47.4 /  58.2
   edge 150-200 ps:    88 pins                          25.8 / 51.0 /  66.3
   edge 200-300 ps:    52 pins                          36.4 / 65.0 /  79.3
   edge 300-500 ps:    14 pins                          72.5 / 80.5 / 100.5
   largest loss less half the edge: 22.7 ps (u_part_3/prm_valid, 35.1 ps behind a 24.8 ps edge)

   pin                   view     flat    edge
   u_part_7/prm_valid    +33.9   -51.4   309.6    into u_part_7/prm_wdata_q[30]
   u_part_0/rst_core_n   +25.1   -29.2   132.1    into u_part_0/rst_n
   u_part_0/prm_valid    +92.6   +39.8    90.4

   hold at FF: loss (ps) by pin group (pins with a table value)
   in_data          256 pins   4.1 / 10.9 / 15.0
   prm_addr, prm_wdata, prm_valid   352 pins  -10.4 / 10.6 / 15.8
   seq_*            288 pins  -22.1 /  9.4 / 14.2
   bcast_*          576 pins  -26.4 /  9.8 / 13.8
   rst_core_n         8 pins   -0.6 / 10.2 / 11.8
   chain_in_*       457 pins  -13.2 / 20.0 / 22.7   (from the partition before)
   scan_in           32 pins   29.7 / 31.8 / 35.2   (from the top's ports)

``scripts/flat_sta.tcl`` itself at FF on the same layout: setup +251.5 ps, hold -8.4 ps (12 endpoints, all ``stream_data`` registers into the partitions' ``in_q``: ``stream_data[176]`` into ``u_part_5/in_q[16]``, +1.8 ps in the view), and the port registers 30.2 ps from their mean (``u_part_1`` 609.5 to 647.2 ps against a mean of 639.7 ps; each partition's port registers lie 20 ps before to 17.5 ps after their own mean, so no partition may stand more than about 10 ps before the common mean at FF).

Behind a sharp edge flat timing still reads 18 to 41 ps less setup than the top's own view, so the edge budget of ``eco/pin_slew.tcl`` and ``eco/pin_path.tcl`` (half the edge plus 20 ps, for pins over 100 ps of edge only) does not cover every pin: a pin under 100 ps of edge has no budget at all. At the chain's start two pins fail flat on setup and the stream inputs fail on hold, before any round.

Flat timing of the first round's result
---------------------------------------

The same scratch sessions on the first round's routed result (``5_4_eco_round1.odb`` with the second round's extraction of it), ``scripts/flat_sta.tcl`` in ``func``:

.. code-block:: text

   flat_sta func slow: setup -60.1 ps, hold 21.7 ps, port registers within 28.8 ps of their mean, 1 checks failed
   -60.1 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_wdata_q[30]$_DFFE_PP_
   -22.0 cfg_port.core.prm_rdata_q[242]$_DFF_P_ cfg_port.core.access_rdata[18]$_DFFE_PP_
    -9.5 part_rst_n[0]$_DFF_P_ u_part_0/rst_n$_DFF_P_

Ten more of the 15 endpoints under zero lie behind ``u_part_7/prm_valid``. The pin read -7.0 ps in the top's own view there with a 91.5 ps edge (the first round's buffer halfway along its wire), so it lost 53 ps flat; ``u_part_0/rst_core_n`` read +41.6 ps with a 116.4 ps edge and lost 51 ps. The control port's paths are the top's own misses that the later rounds mend. The fourth round's ``eco/kit_early.tcl`` later brings ``u_part_7/prm_valid`` to +14.2 ps in the view, against a flat loss of about 50 ps at such an edge: this fits the ECO layout's flat setup miss of -42.6 ps, which is therefore most likely on this path (not yet read on that layout). The path of ``rst_core_n`` starts at ``part_rst_n[0]``, whose clock comes through the six delay stages of clock group 4 (1,076.8 ps at SS, 144 ps after the capturing register's), and enters ``u_part_0`` through its input buffer ``input5557`` (BUFx2, 128 ps behind a 77.7 ps edge).

A sixth round for the partition pins' flat margins
--------------------------------------------------

``make top-kit-eco`` now runs a sixth round on the fifth's result before the trunk stage (``KIT6_TOP_EDITS``; result ``5_5_round6.odb``). Its first edit, ``eco/kit_round6.tcl``, sets the others: ``eco/pin_slew.tcl`` and ``eco/pin_path.tcl`` with a margin of 25 ps on half the edge and no buffer in front of a pin (in the first round the buffer's split net had no parasitics in the session, and the path read +69.7 ps before routing and -21.9 ps after it); ``eco/kit_early.tcl`` with the pin's target at 25 ps plus half its edge, over every partition input pin, where no leaf within reach is early enough the earliest one that gains 5 ps, and a move that leaves launched endpoints under its hold guard kept if each of them has 60 ps of setup, for ``eco/hold_fix.tcl`` to take up later in the round (new settings ``ECO_EARLY_SHARE``, ``ECO_EARLY_PARTIAL`` and ``ECO_EARLY_HOLD_SETUP``, which leave the fourth round's edit as it was at their defaults); ``eco/slew_fix.tcl``; and the hold edits, with a new one, ``eco/pin_hold.tcl``: every partition input pin whose worst hold path starts at a register takes 17.3 ps more hold margin (the largest loss on paths from the top's registers above, 15.8 ps, with 1.5 ps to spare). The 25 ps covers the largest setup loss less half the edge above (22.7 ps) with 2.3 ps to spare.

The round's edits were run in scratch sessions (``eco/round.tcl`` in a scratch work folder, stopped after the edits by a scratch edit, not routed) on the first round's result with the second round's extraction and hold tables. Without ``ECO_EARLY_HOLD_SETUP`` the move of ``part_rst_n[0]`` was undone on its hold guard (``hold of the launched endpoints -29.9 ps in the tables``), at endpoints other than the pin (``token_valid``, ``part_lag_n[1]``, a scan input and the parameter answers, with 81.8 to 748 ps of setup in the session; the pin's own hold is 392 ps at FF), and ``hold_fix`` gave 106 buffers. With it, as committed:

.. code-block:: text

   kit_round6: ECO_PIN_BUFFER 100000, ECO_PIN_MARGIN 25, ECO_EARLY_TARGET 25, ECO_EARLY_SHARE 0.5, ECO_EARLY_PARTIAL 5, ECO_EARLY_HOLD_SETUP 60
   pin_slew: u_part_0/rst_core_n: edge 116.4 ps, setup 41.6 ps; driver BUFx6f_ASAP7_75t_R: 116.4 ps, 41.6 ps
   pin_path: u_part_0/rst_core_n: edge 116.4 ps, setup 41.6 ps to 41.6 ps (wanted 83.2); no step kept
   kit_early: 2 partition input pins under 25 ps plus 0.5 of their slew of setup
   kit_early: u_part_7/prm_valid: setup -7.0 ps against 70.8 ps; no leaf within 60 um arrives by 991.5 ps, the earliest taken
   kit_early: u_part_7/prm_valid: prm_valid_q\[7\]$_SDFF_PN0_ from clknet_leaf_115_clktop_group5_out (1072.3 ps) to clknet_leaf_14_clktop_group4_out (1025.1 ps), 44.7 um away: setup -7.0 to 42.6 ps, own inputs 245.8 ps, hold of the launched endpoints 39.4 ps in the tables, worst setup -22.0 to -22.0 ps
   kit_early: u_part_0/rst_core_n: part_rst_n\[0\]$_DFF_P_ from clknet_leaf_29_clktop_group4_out (1076.8 ps) to clknet_leaf_45_clktop_group5_out (1029.6 ps), 28.0 um away: setup 41.6 to 91.5 ps, own inputs 300.7 ps, hold of the launched endpoints -29.9 ps in the tables, worst setup -22.0 to -22.0 ps, the endpoints under the hold guard keep 750.1 ps of setup for eco/hold_fix.tcl
   slew_fix: 8 of 17 pins over 300 ps mended, 9 resizes
   pin_hold: 2040 partition input pins, 1937 with hold paths from registers given 17.3 ps more margin; 6 tables written
   hold_fix: 6 tables, 15192 endpoints read, 88 under 5 ps given 115 buffers
   scratch_stop: u_part_7/prm_valid setup 42.606918 slew 91.539978
   scratch_stop: u_part_0/rst_core_n setup 92.615692 slew 116.407791

So on that database the round's edits gain about 50 ps at each of the two pins in the session, before routing (``u_part_7/prm_valid`` stays short of its 70.8 ps target; the new branch of each leaf net has no parasitics in the session).

The round was also run through placement and routing in a scratch work folder on the same database, with the edits before ``ECO_EARLY_HOLD_SETUP`` (so ``part_rst_n[0]`` kept its leaf), and flat timing was read on its result as above:

.. code-block:: text

   eco: 1331 cells within 1.5 um of 114 new or moved cells add 1434 signal nets
   eco: 1644 nets changed, 1538 routed nets to route again
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -22.57
   worst slack min 8.26
   flat_sta func slow: setup -25.9 ps, hold 22.9 ps, port registers within 28.1 ps of their mean, 1 checks failed
   -25.9 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_wdata_q[30]$_DFFE_PP_
   -15.0 part_rst_n[0]$_DFF_P_ u_part_0/rst_n$_DFF_P_

The round's own worst setup after routing is on the control port's paths, as in the first round's result. In the top's own view after routing ``u_part_7/prm_valid`` reads +27.2 ps (+42.6 ps in the session before routing, -7.0 ps before the edits) and ``u_part_0/rst_core_n`` +36.2 ps. After routing, the move to the group-4 leaf 44.7 um away kept 34 of its 50 ps, and flat timing at ``u_part_7/prm_valid`` went from -60.1 to -25.9 ps; the pin still loses 53 ps flat. The chain's own second and third rounds' results, read the same way, give -75.3 and -57.0 ps flat at that pin (-21.9 and -3.7 ps in their views) and -17.8 and -26.5 ps at ``u_part_0/rst_n`` (+33.9 and +25.1 ps in their views); on the third round's result the port registers stand 32.2 ps from their mean at SS, with ``u_part_4`` and ``u_part_5`` late, before the trunk stage aligns the pins. The chain's fourth round, run with the changed ``eco/kit_early.tcl`` at its defaults, printed the recorded lines (``setup -3.7 to 14.2 ps``, the group-5 leaf 5.2 um away). Its result (``5_5_round4.odb``, ``eco: after`` +4.85 / +6.47 ps as recorded), read the same way with its own extraction, before the fifth round and the trunk stage:

.. code-block:: text

   flat_sta func slow: setup -42.4 ps, hold 14.6 ps, port registers within 32.8 ps of their mean, 2 checks failed
   -42.4 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_wdata_q[30]$_DFFE_PP_
   -42.3 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_wdata_q[11]$_DFFE_PP_
   -42.0 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_wdata_q[28]$_DFFE_PP_
   -41.1 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_wdata_q[25]$_DFFE_PP_
   -37.4 part_rst_n[0]$_DFF_P_ u_part_0/rst_n$_DFF_P_
   -17.5 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_addr_q[1]$_DFFE_PP_
    -9.1 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_addr_q[4]$_DFFE_PP_
    -8.7 prm_valid_q[7]$_SDFF_PN0_ u_part_7/prm_addr_q[2]$_DFFE_PP_

The five-round layout's flat timing also had eight endpoints under zero (-42.6 ps); this layout lacks only the fifth round's one repeater elsewhere and the trunk stage's Vt swaps, so these are most likely the same paths, though that layout's own were not read. Seven lie behind ``u_part_7/prm_valid`` (+11.5 ps in the view, 95.3 ps edge) and ``u_part_0/rst_n`` behind ``u_part_0/rst_core_n`` (+14.5 ps in the view, 120.3 ps edge). If the sixth round's moves keep after routing what the move at ``u_part_7/prm_valid`` kept on the first round's result (34 ps), both pins stay short in flat timing, by about 9 ps and about 3 ps. So the sixth round alone is not expected to close ``u_part_7/prm_valid``: from the fourth round's +14.2 ps, a move of the same size would leave it about 10 ps short flat. Two more settings were tried in scratch sessions on the same database, stopped after the edits: ``ECO_PIN_SLEW`` 50, so that ``eco/pin_slew.tcl`` and ``eco/pin_path.tcl`` take the pin's 91.5 ps edge, found no step (its driver is already the strongest buffer the flow allows, BUFx10); ``ECO_EARLY_REACH`` 120 took as the earliest "leaf" the trunk net that clocks ``u_part_5`` and undid the move on its guards, which showed that ``eco/kit_early.tcl`` counted a net whose load is a partition's clock pin as a leaf. It now counts only nets that clock registers of the top; in the fourth round, whose nearest early-enough net was a leaf of clock group 5, this changes nothing. With that change and ``ECO_EARLY_REACH`` 150 the earliest leaf within reach was again ``clknet_leaf_14_clktop_group4_out`` (1,025.1 ps): no earlier leaf of the top stands within 150 um of ``prm_valid_q[7]``, so no clock move gains more there. What is left for that pin is the register's place, 355 um from the partition's pin.

The round has not run as a stage: the chain of this build session, started before it was written, runs the five rounds.

Left open
---------

- The sixth round as a stage, the trunk stage after it, and flat timing of that layout (``make flat-sta`` on a partial run's outputs, then the whole run with ``--record``, ``make flat-sta-eco``, ``make check-eco-top`` and the hand-off views). From an empty build folder the chain to the sixth round's end takes about 7 hours on the build machine of 2027-01-01, more than a build session leaves once the landing margin is kept.
- The failing paths of the five-round ECO layout's own flat timing have not been read; the readings above are of the chain's start and of the first four rounds' results; the fourth's has as many endpoints under zero.
- ``u_part_7/prm_valid`` and ``u_part_0/rst_core_n``: the sixth round's clock moves are expected to leave them about 9 and 3 ps short in flat timing; at ``prm_valid`` no clock leaf within 150 um is earlier; the register ``prm_valid_q[7]`` stands 355 um from the pin, and no round moves a register.
- ``u_part_0/rst_core_n`` read -9.5, -17.8, -26.5 and -37.4 ps flat on the first four rounds' results; the sixth round's move of ``part_rst_n[0]`` has been run only before placement (+41.6 to +92.6 ps in the session).
- The partitions' port registers. In flat timing each partition's port registers lie about 25.3 ps before to 18.5 ps after their own mean at SS (first round's result) and 21.0 ps before to 16.7 ps after it at FF (chain's start), so the 30 ps window holds only while no partition's registers stand on average more than about 4.7 ps before the common mean at SS (9.0 ps at FF) or more than 11.5 ps (13.3 ps) after it. ``eco/trunk_corners.tcl`` aligns the partitions' clock pins to their median within 4 ps at each corner, which treats early and late alike and does not hold them to that window. The trunk stage has not been changed.
- ``eco/kit_early.tcl`` times the register on its new leaf net without parasitics for the branch that the move adds (it allows 3 ps for it).
- ``prm_valid_q[7]``, which the RTL puts beside ``u_part_7``, was placed 355 um from it in the top's layout, and no check of the floorplan or the targets measures how far a partition's spine registers stand from it.
