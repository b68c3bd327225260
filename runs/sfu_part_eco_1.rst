Partition repair on the routed database, first attempt
=====================================================

The partition's remaining misses in ``runs/sfu_part_route_1`` all sit on the broadcast input registers and two signal nets. ``make part-eco`` (``flow/common/eco.tcl`` with ``flow/sfu_part/eco_clock.tcl``) was written to mend them on the routed database: extract it, split each clock leaf that clocks a port register more than 25 ps after the port registers' mean, repair slew and hold, and route only the changed nets again. It ran three times on the routed partition of commit d910117 and never reached the end of detailed routing, so it is not yet part of ``make part-final``.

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

The count does not depend on how many nets are routed or on the fill, so the router reads the routed database itself as full of violations, while the same database ended detailed routing with none and passed DRC in sign-off. The cause has not been found. The first iteration of the original route had 3,944 violations at the same point. Settings that differ from the route stage were compared (none found), and the pre-routing step's SRAM move and strap-via removal are stored in the database.

Left open
---------

The four partition misses stay as they were in ``runs/sfu_part_route_1``. The next attempt is the same edits ahead of global routing (a partition hook before ``global_route``), which costs a full detailed route of about 1.5 hours and 27 GB, so it must not run beside the top's routing and sign-off on this machine.
