Kit-update ECO on the partition, of record
==========================================

``make part-kit-eco NUM_CORES=8`` ran the kit-update round on the signed-off partition of ``runs/sfu_part_eco_2``, in its own build folder (``build/sfu_part_eco``), starting from the hold repair's routed database before fill (``5_4_eco_routed.odb``), with the update of ``runs/kit_update``: the scaled layer estimates and extraction rules, and the 123 banned masters barred.

The round
---------

Extraction with the update's rules ran in a session of its own, then ``eco/hold_ends.tcl`` timed hold one mode and corner a session at those parasitics, and the round's edits ran in order: ``eco/replace_banned.tcl``, ``eco/repair_setup.tcl`` (slew, capacitance and setup repair with allowed masters), ``eco/hold_fix.tcl`` and ``eco/unchanged.tcl``.

.. code-block:: text

   hold_ends: func fast:    17185 endpoints timed, worst hold 5.64 ps, 0 under 5 ps
   hold_ends: func typical: 17185 endpoints timed, worst hold 8.06 ps, 0 under 5 ps
   hold_ends: func slow:    17185 endpoints timed, worst hold 9.23 ps, 0 under 5 ps
   hold_ends: shift fast:   25658 endpoints timed, worst hold 5.64 ps, 0 under 5 ps
   hold_ends: shift typical: 25658 endpoints timed, worst hold 8.06 ps, 0 under 5 ps
   hold_ends: shift slow:   25658 endpoints timed, worst hold 9.23 ps, 0 under 5 ps
   eco: before
   worst slack max 0.16
   worst slack min 5.82
   replace_banned: 0 instances of 123 banned masters replaced
   repair_design -verbose -cap_margin 10 -slew_margin 20        (no change)
   [INFO RSZ-0098] No setup violations found
   hold_fix: 6 tables, 25658 endpoints read, 0 under 5 ps given 0 buffers
   eco: the edits changed no instance and no net; the routed database is the round's result

At the update's capacitance setup falls from +16.1 to +0.16 ps at SS in the round's own view, hold rises at every corner (the extra wire capacitance slows the short paths too), no banned master is in use and repair finds no slew or capacitance limit broken, so the round changes nothing. ``eco/unchanged.tcl`` then writes the routed database, with fill, as the round's result. Before it existed, the same round routed 21 two-pin nets again to test the router: on four threads its first iteration took 41 minutes and found 79 violations, and the second stood at 78 at 60% of the die when it was stopped, so a round with no edit no longer routes.

The final stage, the GDS and the views at SS, TT and FF (one corner a session) were then built from that database, with the update's extraction rules for the final SPEF.

The ECO's own targets
---------------------

``make check-eco-part`` (``eco/check_eco.tcl``) against the frozen final database:

.. code-block:: text

   pass  instances changed, sfu_part: 0 of 90878 (0.00%, limit 5.0%): 0 added, 0 removed, 0 resized, 0 moved
   pass  banned instances, sfu_part: 0 of 123 banned masters' instances
   pass  macro placement and outline, sfu_part: 2 macros, moved: 0 , outline 0 0 108864 221400

Sign-off
--------

``make signoff-part-eco NUM_CORES=8`` runs ``signoff/sfu_part_eco.toml`` whole, with every corner extracted by the update's rules and the frozen final database as the ``[frozen]`` start.
It passed (27 minutes beside a top detailed route on six threads):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 392 s
   PASS  corners      14 of 14 items passed, 400 s
   PASS  slack        36 of 36 items passed, 401 s
   PASS  frozen       5 of 5 items passed, 494 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  rtl          7 of 7 items passed, 1612 s
   figures: cell_area_um2=11756 wire_length_um=4.0694e+05 power_mw=35.033 period_ns=0.937
            setup_slack_ns=0.000157 hold_slack_ns=0.005643 timed_endpoints=42843
   SIGNOFF PASS sfu_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +0.16 ps at the update's capacitance, as the round's own view had it: the margin is nearly gone, and any further rise in wire capacitance, or a top that reads the partition's inputs later than its budgets, would need a repair round with a setup margin. Hold is +5.6 ps, IR drop, DRC, LVS, gate simulation and the RTL comparison pass as in the first sign-off.

Rebuilt on a replaced machine
-----------------------------

From the partition rebuilt at commit 5b0e196 (``runs/sfu_part_eco_2``), ``make part-kit-eco NUM_CORES=8`` gave the same round (``replace_banned: 0 instances of 123 banned masters replaced``, ``hold_fix: 6 tables, 25658 endpoints read, 0 under 5 ps given 0 buffers``, ``eco: the edits changed no instance and no net``), ``make check-eco-part`` passed (0 of 90,878 instances changed, no banned instance, macros and outline unchanged), and the whole run (``make signoff-part-eco``, eight jobs, 29 min beside the top's repair round on six threads) gave the same figures, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 394 s
   PASS  frozen       5 of 5 items passed, 495 s
   PASS  clocks       10 of 10 items passed, 932 s
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  rtl          7 of 7 items passed, 1740 s
   figures: power_mw=35.033 period_ns=0.937 setup_slack_ns=0.000157 hold_slack_ns=0.005643 timed_endpoints=42843
   SIGNOFF PASS sfu_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From the partition rebuilt a third time at commit 3becf29 (``runs/sfu_part_eco_2``), ``make part-kit-eco NUM_CORES=8`` (2026-12-23, 13 min) gave the same round again (``replace_banned: 0 instances of 123 banned masters replaced``, ``hold_fix: 6 tables, 25658 endpoints read, 0 under 5 ps given 0 buffers``, ``eco: the edits changed no instance and no net``), ``make check-eco-part`` passed (0 of 90,878 instances changed, 0 banned instances, 2 macros unmoved, outline unchanged), and the whole run (``make signoff-part-eco NUM_CORES=8``, eight jobs, 16 min beside the top's repair round on six threads) gave the same figures, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 172 s
   PASS  frozen       5 of 5 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  clocks       10 of 10 items passed, 458 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  rtl          7 of 7 items passed, 931 s
   figures: power_mw=35.033 period_ns=0.937 setup_slack_ns=0.000157 hold_slack_ns=0.005643 timed_endpoints=42843
   SIGNOFF PASS sfu_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
