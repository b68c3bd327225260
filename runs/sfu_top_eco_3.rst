sfu_top_eco_3: the top's repair round with room and a pin-access check, stopped in detailed routing again
==========================================================================================================

Run: ``make top-eco NUM_CORES=6`` at commit 0ebb670 (the edits of commit 3259f48, with ``eco/pin_room.tcl`` and ``eco/pin_check.tcl`` as the round's hooks, commit c6efd39), on the top's sixth build rebuilt from an empty build folder on a replaced machine: ``make top-route NUM_CORES=6`` from the partition's clock-tree views (synthesis 18:38, detailed route done 20:53 with no violation, 2026-12-22), the partition rebuilt beside it (``runs/sfu_part_eco_2``). The round ran 21:08 to 22:08. Its log and databases are in the build folder, not in the repository; the excerpts below are copied from its log.

What the round did
------------------

.. code-block:: text

   clock_skew: 8 groups given stages, 27 in all
   port_clock: cfg_port.core.prm_rdata_q[255]$_DFF_P_/CLK from clknet_leaf_170_clktop_group5_out 43.8 / 54.2 ps after the mean (SS / FF) to clknet_4_4_0_clktop_group6_out, 18.1 um away, whose registers stand at -1.9 / -6.5 ps
   pin_slew: 9 driver resizes, 2 buffers
   hold_shift: 1009 endpoints moved by the edits, hold by up to 165.85 ps; 6 tables written
   port_hold: 339 data inputs, 214 endpoints of their hold paths under 37 ps given 32 ps more margin; 6 tables written
   hold_fix: 6 tables, 15195 endpoints read, 128 under 5 ps given 195 buffers
   pin_room: 224 new cells keep 1 sites free on each side
   eco: 520 nets changed, 296 routed nets to route again
   pin_check: 1236 cell pins on 520 nets, 0 without an access point, pin access 216 s

The pin-access check passed. Detailed routing on six threads (peak 14.6 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1806.     (iteration 0, 15 min)
   [INFO DRT-0199]   Number of violations = 175.      (iteration 1, 15 min)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin bcast_data_q\[313\]$_DFF_P_/SI does not have access point

No stamp was written, so the layout of record stays ``runs/sfu_top_eco_1``.

Cause, from the pre-routing database (``5_4_eco_pre_drt.odb``, read in a scratch session)
------------------------------------------------------------------------------------------

- The same pin stopped the round of ``runs/sfu_top_eco_2``, with other edits. Its register (``SDFHx1``, MX, at 555.174, 230.310 um), its scan-input net ``net14462`` (driven by ``hold14467``, the route stage's hold buffer, with ``_16162_/A`` as the other load) and every cell within 3 um stand where the route stage placed them: the round touched none of them. The nearest new cell, ``eco_hold_17220877``, stands 1.4 um east.
- The pin has an M2 shape (x 555.641 to 555.764 um at y 230.463) beside its M1 shapes. The net's wire from the route stage reaches it by a planar M2 segment that ends on that shape at x 555.741 um, with no via there.
- The router's message comes from its search-and-repair worker set-up: a pin is taken into a worker when a wire end or via of its net inside the worker's box lands on the pin's shape, and the router then needs one of the pin's access points of this session inside the same box. The reading, inferred and not traced in the router: a worker of the second iteration (whose boxes are offset from the first's) held the landing and none of the access points, and one of the first iteration's 175 violations (where they stood was not reported) called a worker there. ``eco/pin_check.tcl`` asks a different question (does the pin have an access point at all), so it passed. That the landing lies off every access point was read from the pin's shapes and the wire; the access points themselves were not printed, since the scratch session that was to list them did not finish within 15 minutes and was stopped.

Fix for the next round
----------------------

``eco/pin_room.tcl`` now also sets the round's neighbour rule (``ECO_NEIGHBOR_UM`` of ``eco/round.tcl``, 0 before at the top) to ``ECO_PIN_NEIGHBOR_UM``, 1.5 um: the signal nets of every cell within 1.5 um of a new or moved cell are routed again from their pins, so that their landings are made at this session's access points. ``net14462`` is among them. More nets are routed again, so the round's detailed routing takes longer.

Weakness, listed: the rule covers the pins near the new cells, where the violations that call the second iteration's workers arise; a landing off its access points farther away, in a worker that a violation reaches, would stop the router the same way. A check that lists every wire landing off its pin's access points is not written.
