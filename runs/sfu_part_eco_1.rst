Partition repair on the routed database, first attempt
=====================================================

The partition's remaining misses in ``runs/sfu_part_route_1`` all sit on the broadcast input registers and two signal nets. ``make part-eco`` (then ``flow/common/eco.tcl``, now ``eco/round.tcl``, with ``flow/sfu_part/eco_clock.tcl``) was written to mend them on the routed database: extract it, split each clock leaf that clocks a port register more than 25 ps after the port registers' mean, repair slew and hold, and route only the changed nets again. It ran three times on the routed partition of commit d910117 and never reached the end of detailed routing, so it is not yet part of ``make part-final``.

What the repair did
-------------------

Extraction in the stage gave the same figures as the sign-off run: setup +27.69 ps, and the two slew misses to the picosecond.

.. code-block:: text

   eco: before
   worst slack max 27.69
   worst slack min -5.03
   staging_gate.gate/ENA                 320.00  359.41  -39.41 (VIOLATED)
   _2687_/Y                              320.00  351.83  -31.83 (VIOLATED)
   eco_clock: 335 port registers, mean clock arrival 350.0 ps
   eco_clock: leaf clknet_leaf_59_clk_core_regs split, 8 of 16 loads to clkbuf_leaf_59_clk_core_regs_split
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 208 hold buffers.
   eco: 421 nets changed, 210 routed nets to route again

The split leaf is the one named in the sign-off report (16 loads, 60 fF, 91 ps of delay and 92 ps of slew at SS). The hold repair used a 10 ps margin, as the flow does.

Detailed routing
----------------

In every attempt the router's first iteration jumped from no violation to about 897,000 between 20% and 30% of the die, and its memory grew past 30 GB, so each run was stopped (the first was ended by the kernel for memory).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Database read
     - Nets given to the router
     - Violations at 30% of iteration 0
   * - 1
     - ``5_3_fillcell.odb``, fill removed
     - all 90,992 (every net kept its guides)
     - 896,700
   * - 2
     - ``5_3_fillcell.odb``, fill removed
     - 210 (guides cleared on the 90,571 others)
     - 896,780
   * - 3
     - ``5_2_route.odb``, before fill
     - 210
     - 896,789

The count does not depend on how many nets are routed or on the fill, so the router reads the routed database itself as full of violations, while the same database ended detailed routing with none and passed DRC in sign-off. The first iteration of the original route had 3,944 violations at the same point.

Cause
-----

The stage extracted parasitics in its own session before it routed, to time the database as sign-off does, and ``extract_parasitics`` rewrites the routed wires that it reads. The router's own checker (``drt::check_drc``) on one 20 x 20 um window of the routed database (20 to 40 um by 100 to 120 um), read alone and read then extracted:

.. code-block:: text

   5_2_route.odb as written by the route stage        25 violations
   the same database after extract_parasitics     39,750 violations

Scaled to the die, the second figure is about 2.4 million, which matches the first iteration's 897,000 at 30% of the die. A null repair of the same database with no extraction (read, incremental global route with no edit, detailed route of every net from its guides, ``-droute_end_iter 3``) ended its first iteration with 168 violations, against 22,020 in the original route. It was stopped in its second iteration, at about 25 GB, since routing every net again is not what a repair does.

The settings of the route stage that the database does not store were compared as well and agree: the routing layers (M2 to M6) are stored in the database, neither stage passes via-in-pin layers, and the router's preamble (layers, default vias, track patterns, region queries) is the same in both logs.

Fix
---

``eco/round.tcl`` (formerly ``flow/common/eco.tcl``) now reads parasitics from ``eco/extract.tcl``, which extracts in a session of its own and writes a SPEF, and it extracts again only after the repaired database is written. ``make part-eco`` runs both. Two further faults of the round were found on the second layout. With no edit it stopped with DRT-0626 (no guide at all), so a round without an edit now routes 21 two-pin nets, spread over the block, again. The incremental global route stopped with GRT-0116 on the congestion that the routed block already has, so it now allows congestion, as the flow's own repair after global routing does.

Second layout
-------------

Both rounds ran on the routed partition of ``runs/sfu_part_route_2``.

A null round (``ECO_REPAIR=0``, 21 nets routed again, in a build folder of its own with four threads) read the database without the rewritten wires: its first iteration stood at 89 violations at half of the die, against 22,726 in the route stage's first iteration. It was stopped there to free the machine for the round below, so it was not seen to end with no violation.

The closing repair (``make part-eco``, eight threads) found no setup or slew to mend and repaired the 258 hold endpoints under its 10 ps margin, which placed 223 new and moved cells and changed 446 nets. The resizer had already taken the wires off those nets, and guides were cleared on the 90,264 others:

.. code-block:: text

   eco: before
   worst slack max 16.19
   worst slack min 0.09
   [INFO RSZ-0046] Found 258 endpoints with hold violations.
   final |       0 |       3 |            0 |    +0.2% |  10.001 |   0.000 | gb_word[50]$_DFF_P_/SI
   eco: 446 nets changed, 0 routed nets to route again
   eco: guides cleared on 90264 nets that keep their wires
   [INFO DRT-0199]   Number of violations = 666.     (first iteration)
   [INFO DRT-0199]   Number of violations = 177.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 157.     (third to sixth iterations)
   [INFO DRT-0199]   Number of violations = 156.     (seventh to fourteenth iterations)

The router's first iteration covered the whole die, as a full route does, in 27 GB and about 25 minutes on eight threads, and each later one took 2 to 15 minutes. From the third iteration on the count stayed at 157 and 156, and the run was stopped in its fifteenth iteration, after 1 h 25 min. The same round was run again in a build folder of its own with ``DETAILED_ROUTE_END_ITERATION=2``, so that the router wrote its violation report, which the round then read as a failure (163 violations, and nets left unrouted). By rule, layer and source:

.. code-block:: text

   violations 163
   types  Metal Spacing 154, Short 5, Lef58EolKeepOut 3, Lef58SpacingEndOfLine 1
   layers M2 97, M1 62, M3 4
   srcs   net:VDD 75, net:VSS 61, net:clknet_0_hop\/entries\[2\].entry_clk 11, net:clknet_0_combine.clk 10, ...

Nearly all are spacing on M1 and M2 against the supply rails and against the root nets of the clock trees (``clknet_0_*``), which carry the tree's double-spacing rule. The router cannot move a net that has no guide, and the rails are fixed, so the new cells' nets have to find room among wires that stay where they are. The next round reads the router's report after a few iterations, destroys the wires of the signal and clock nets that it names, gives them guides with an incremental global route and routes again, and keeps new cells a site away from the clock roots' wires. That has not been run.

Left open
---------

The leaf split that this repair was written for is now made where the leaf is built, in the clock-tree stage (``runs/sfu_part_route_2``). ``make part-eco`` stays out of the chain until its detailed routing ends with no violation, and the kit-update ECO, which uses the same round, waits on it too.
