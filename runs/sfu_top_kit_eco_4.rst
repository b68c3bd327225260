Kit-update ECO on the top: fourth round and its whole run
=========================================================

.. image:: images/sfu_top_kit_eco_4.png
   :width: 100%
   :alt: Final database of the top's fourth kit-update round: the eight partitions hatched, the keep-out red, the evaluator orange, the sequencer blue, the broadcast spine green, the control port purple, other cells grey

The picture is drawn from the round's final database by ``flow/common/layout_boxes.tcl`` and ``flow/common/layout_image.py``, with the groups and width of ``make image-top`` (``IMAGE_ODB`` set to ``build/sfu_top_eco/results/asap7/sfu_top/base/6_final.odb``). The 15 clock stages and one hold buffer of the round do not show at this scale.

Why a round of clock stages
---------------------------

Three rounds of sizing and repeaters moved the setup misses from endpoint to endpoint (-35.8, -13.8, -9.0 ps at SS), because each round routes its changed data wires and their neighbours again, and a halfway repeater on a wire of 45 to 90 ps from a strong driver costs about what it saves (``runs/sfu_top_kit_eco_3``). The four registers still short after the third round sit at the far end of the parameter spine and launch into the partitions with 387 to 571 ps of setup to spare. A delay stage in front of such a register's clock pin moves no data wire: it adds one cell beside the register and splits the clock leaf at the pin.

``eco/kit_late.tcl`` gives every register of the top within ``ECO_LATE_TARGET`` (15 ps) of setup in the round's session stages of a BUFx4, one at a time (at most three), while the register's data inputs keep ``ECO_HOLD_MARGIN`` + ``ECO_LATE_HOLD_EXTRA`` (10 ps) of hold in the tables, its scan input at least ``ECO_LATE_SCAN_FLOOR`` (-10 ps, which ``eco/hold_fix.tcl`` later in the round mends with delay buffers, since a scan path has hundreds of ps of setup), the paths it launches keep 60 ps of setup, and the worst setup of the session does not fall. The hold of each input is its least value over the six tables (both modes, three corners, one corner a session as sign-off times), moved by the change that the stage makes in the round's own session. The target of 15 ps is the routing's change between rounds (about 9 ps) with some room. The file replaces ``eco/kit_skew.tcl`` for later rounds, whose undo assumed that ``insert_buffer`` keeps the names it is given (it appends a number) and which read only the data input's hold; here the stage is found as the clock pin's new driver. Registers of the top's port paths, partitions, SRAMs and clock gates are left alone.

Trials on the third round's routed database and its extracted parasitics, in scratch sessions (not saved):

- a fixed cost of 15 ps a stage against the least table hold stopped ``prm_wdata_q[235]`` after one stage at +8.3 ps (worst +8.3 ps);
- with the stage's measured hold change, the second stage on ``prm_wdata_q[235]`` was undone, its scan input left at 2.8 ps;
- with the scan input allowed to go to the floor: 13 registers took 15 stages, worst setup -8.97 to +14.77 ps in the session, worst hold +2.33 ps (that scan input).

The round
---------

``make top-kit-eco NUM_CORES=6`` from commit c0130f3 runs the fourth round on the third round's routed database, kept as ``5_4_eco_round3.odb`` (the third round's stage now copies it under that name; the copy was made by hand once from the unchanged stage result). Its edits: ``eco/hold_snapshot.tcl``, ``eco/kit_late.tcl``, ``eco/hold_shift.tcl``, ``eco/port_hold.tcl``, ``eco/part_hold.tcl``, ``eco/hold_fix.tcl``, ``eco/unchanged.tcl``. Extraction and hold tables from 15:05, the round until 16:07 (about an hour on six threads), then fill, GDS and the views until 16:13:

.. code-block:: text

   eco: before
   worst slack max -8.97
   worst slack min 12.20
   kit_late: 13 endpoints under 15 ps of setup
   kit_late: prm_wdata_q[235]$_DFF_P_/D: setup -9.0 to 30.8 ps, 2 stages, launched paths 429.3 ps, hold in the tables after it 388.9 (data) / 2.8 (scan) ps; target met
   kit_late: prm_addr_q[70]$_DFF_P_/D: setup -6.0 to 37.3 ps, 2 stages, launched paths 477.5 ps, hold in the tables after it 316.2 (data) / 16.2 (scan) ps; target met
   kit_late: prm_wdata_q[252]$_DFF_P_/D: setup -3.7 to 17.1 ps, 1 stages, launched paths 387.1 ps, ...
   kit_late: prm_wdata_q[220]$_DFF_P_/D: setup -3.0 to 16.8 ps, 1 stages, launched paths 486.9 ps, ...
   (9 more at +2.2 to +15.0 ps, one stage each)
   kit_late: 13 endpoints under 15 ps, 13 registers took 15 stages, 0 stages undone
   hold_shift: 543 endpoints moved by the edits, hold by up to 29.33 ps; 6 tables written
   hold_fix: 6 tables, 15195 endpoints read, 1 under 5 ps given 1 buffers
   eco: 291 cells within 1.5 um of 16 new or moved cells add 403 signal nets
   eco: 427 nets changed, 411 routed nets to route again
   [INFO DRT-0199]   Number of violations = 1806.  72.  57.  1.  1.  0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max 13.49
   worst slack min 7.48

Routing the 411 nets again cost about 1.3 ps of the session's +14.77 ps, inside the target's room. ``make check-eco-top``: 951 of 36,925 instances changed (2.58%, limit 5%): 552 added, 301 resized, 118 moved, none removed; no banned instance; SRAMs and outline unchanged.

The whole run
-------------

``make signoff-top-eco`` (``signoff run -j 8 --record signoff/sfu_top_eco.toml``) from commit 255bfd1, which removed the pending row for the top ECO's setup, 16:30 to 18:12 (1 h 42 min; ``drc`` alone 100 min, beside flat timing and trial sessions):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 136 s
   PASS  slack        30 of 30 items passed, 144 s
   PASS  frozen       5 of 5 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 522 s
   PASS  ir           2 of 2 items passed, 1307 s
   PASS  lvs          7 of 7 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 6016 s
           note: the deck ran on 490 of the die's 2450 windows; --seed draws others
   figures: ... setup_slack_ns=0.013494 hold_slack_ns=0.007482 ...
   SIGNOFF PASS sfu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +13.5 ps at SS (``func``; ``shift`` +76.0 ps), hold +7.5 ps at FF in both modes (+31.2 ps at SS), as the round's own view had them. Port registers of ``clk_core`` 37.3 / 23.2 / 29.7 ps from their mean at SS / TT / FF (limit 46.85, 0 of 266 over), clock slew 38.1 ps at TT (limit 60), slew at most 307.3 ps (``bcast_data_q[21]``, limit 320), capacitance at most 11.9 fF of 23.04, IR drop 1.76% (VDD) and 1.80% (VSS) against the top's 2%, LVS traced with no short or open, the frozen ports, logic, pins, pin order and outline unchanged, and the RTL comparison, gate simulation, bench, coverage and mutants as in the first sign-off. ``runs/signoff.csv`` was written with ``--record``. With ``runs/sfu_part_kit_eco_2``, both levels pass the kit-update ECO's own sign-off, each from a whole run of its own, not from one ``make signoff``.

Flat timing
-----------

``make flat-sta-eco`` on the whole run's outputs (the partition's from ``runs/sfu_part_kit_eco_2``), two sessions at a time beside the run's later checks, 40 minutes:

.. code-block:: text

   flat_sta func slow: setup 8.4 ps, hold 18.9 ps, port registers within 33.5 ps of their mean, 1 checks failed
   flat_sta func fast: setup 265.6 ps, hold 6.2 ps, port registers within 27.3 ps of their mean, all checks passed
   flat_sta shift slow: setup 76.0 ps, hold 18.9 ps, port registers within 33.5 ps of their mean, 1 checks failed
   flat_sta shift fast: setup 376.9 ps, hold 6.2 ps, port registers within 27.3 ps of their mean, all checks passed

Setup and hold pass flat in both modes at SS and FF: the stages answer setup flat as well, and the hold of the first round's stream paths (-8.5 ps at FF) stays answered. The one miss is the partitions' port registers at SS, 33.5 ps from their mean against 30 (27.3 ps at FF passes). At SS each partition's own port registers span 43.8 ps (for example ``u_part_0`` 944.3 to 988.1 ps), which leaves the eight clock pins about 4.7 ps below the partitions' average before the earliest registers pass 30 ps. ``u_part_4`` (933.7 ps), ``u_part_6`` (936.5) and ``u_part_7`` (937.9) are 6 to 13 ps earlier than the other five (944.2 to 946.5).

A next attempt, measured in a scratch session on this round's final database with the whole run's parasitics (not saved, not routed): each of those three partitions has trunk buffers of its own between the last shared branch and its clock pin. Swapping their threshold voltage from LVT to RVT keeps the footprint and the pins, so no wire changes and the session's prediction holds after the swap. At the trim buffers' outputs, SS / FF arrival:

.. code-block:: text

   base                                     u_part_4 690.1 / 402.9   u_part_6 693.6 / 401.0   u_part_7 695.9 / 401.9   (the other five 702.2 to 705.1 / 408.7 to 413.1)
   clktrunk_trim_u_part_4_route0 to RVT     u_part_4 707.6 / 409.5
   clktrunk_trim_u_part_6_0 to RVT          u_part_6 708.3 / 406.2
   and clktrunk_trim_u_part_6_1             u_part_6 716.9 / 408.7
   clktrunk_trim_u_part_7_0 to RVT          u_part_7 711.3 / 407.4
   and clktrunk_trim_u_part_7_1             u_part_7 720.1 / 409.9

With the u_part_4 swap and only the second buffer each for u_part_6 and u_part_7 (about +8.7 ps each, taken from the second swaps' figures above, not measured alone), the prediction from these arrivals is 27.4 ps at SS and 26.5 ps at FF; the session's worst setup stayed +13.4 ps and worst hold +7.5 ps, the partitions' inputs kept at least 35 ps of hold and their outputs at least 46 ps of setup. The prediction was then checked with the project's flat timing (``scripts/flat_sta.tcl``, func at SS and FF) on a copy of the whole run's final netlist with those three buffers (``clktrunk_trim_u_part_4_route0``, ``clktrunk_trim_u_part_6_1``, ``clktrunk_trim_u_part_7_1``) set to ``BUFx10_ASAP7_75t_R`` and the whole run's parasitics unchanged, in a scratch folder (a netlist edit, not a layout):

.. code-block:: text

   u_part_4: 380 port registers, clk_core at 950.8 to 994.5 ps      (933.7 before)
   u_part_6: 380 port registers, clk_core at 945.5 to 989.3 ps      (936.5)
   u_part_7: 380 port registers, clk_core at 947.0 to 990.8 ps      (937.9)
   pass  port register arrival: 2977 registers, mean 971.6 ps, farthest 27.5 ps from it, limit 30.0 ps
   flat_sta func slow: setup 8.4 ps, hold 19.4 ps, port registers within 27.5 ps of their mean, all checks passed
   flat_sta func fast: setup 264.7 ps, hold 6.2 ps, port registers within 26.3 ps of their mean, all checks passed

Both corners pass, within 0.2 ps of the prediction. The swap still needs a stage of its own after the fourth round (the Vt swap on the routed, filled database, then GDS and the views), a whole run again and flat timing in both modes; it was not made in this session, since the whole run takes 1 h 42 min.

Weaknesses found in this round
------------------------------

- ``eco/kit_late.tcl`` (as ``eco/kit_skew.tcl``) checks that the session's worst setup does not fall by the first path that ``find_timing_paths`` returns, unsorted. In a later trial such a call returned ``clk_cfg``'s worst path (+76.0 ps) and not the design's, so the guard may compare one path group only. It undid no stage here, and the worst setup rose from -9.0 to +13.5 ps; it is to be sorted (``-sort_by_slack``) when the file next runs.
- A stage's hold cost is measured in the round's session, with the flow's constraints and the slow and fast corners; the shift mode and the typical corner take the same change from the tables. The extra 5 ps above the margin is for that difference, and sign-off's hold of +7.5 ps shows what was left.
- The scan input of ``prm_wdata_q[235]`` was left at 2.8 ps by the second stage and mended by one delay buffer of ``eco/hold_fix.tcl``, which routes one scan net again beside the register.
