Top placement, first run
========================

The top was placed with the views of the first partition run (108.864 x 221.4 um, ideal clock), so
its figures at the partition pins are estimates. Synthesis gave 22,586 cells of the top's own, against
the 12,000 of the planning estimate, most of them in the statistics evaluator (3,155) and the
sequencer, broadcast and control port.

Floorplan
---------

The die is 977.4 x 240.84 um (4.06:1). With partitions 108.864 um wide and 8 um channels, the keep-out
centre at 62% of the width needs a gap of 54.5 um between partitions 4 and 5, and leaves 1.55 um east of
partition 7. The width can only move between 970.5 um (the gap still holds the keep-out and two
channels) and 983.9 um (no east margin).

Three faults were found and fixed on the way:

- The floorplan stage stopped at ``get_clocks -to is not a known keyword``. The constraints written
  after the floorplan had a ``set_max_delay`` with an empty ``-from`` and a ``set_false_path -hold``
  with no ``-to``. Replacing every flop by its scan twin after the constraints were read had deleted
  the instances that the exceptions named, and OpenSTA kept the exceptions with empty lists, which
  makes the hold exception apply everywhere. Scan flops are now put into the netlist before the
  database and its constraints are made (``flow/common/scan_replace.tcl``).
- ``check_floorplan`` found 56 tap cells inside the keep-out. The tap step does not see the placement
  blockage, so the rows are now cut across the gap at the keep-out's height.
- Supply pins appeared on M1, M2, M6 and M8 as well as M9, because the core reached the die edge and
  the straps ending there became pins. The core is now inset by 1.08 um, and only the M9 straps are pins.

Results
-------

``make top-place PART_VIEWS_TARGET=`` (4 threads, 16 minutes), then ``make check-floorplan-top``
(all checks pass, chains 32 to 34 of 827 and 828 flops on ``clk_core``, chain 35 of 148 on
``clk_cfg``):

.. code-block:: text

   placed standard cells 25686, 3391.9 um2
   utilization of the free core 8.5%
   kit wires: setup WNS -112.4 ps, TNS -4266.5 ps, hold WNS 15.3 ps
   update wires: setup WNS -149.8 ps, TNS -5978.7 ps, hold WNS 15.3 ps

All of the twenty worst paths start at the ``in_valid`` pin and end at the sequencer's active
settings (``seq.epsilon[*]``, ``seq.rows_active[*]``, ``seq.mode_active``), 8 cells deep after the
420 ps input budget. The pin is sampled without a register before the logic that copies the pending
set, so the RTL should register ``in_valid`` first, as the plan's edge 0 describes. The picture also
shows the sequencer above the keep-out while its stream pins are below it, and the control port
split between two places in the north strip.

The crossings all end on synchronizer first stages (``*_sync.sync_stage``), with slack above 287 ps
on the bound of 937 ps.

Second run, with guides
-----------------------

The sequencer was then held below the keep-out and the control port at the west end of the north
strip for the placement that seeds the timing-driven one, as in the partition:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS kit wires (ps)
     - TNS (ps)
     - WNS update wires (ps)
   * - first
     - -112.4
     - -4,266.5
     - -149.8
   * - with guides
     - -96.1
     - -3,503.7
     - -134.9

The twenty worst paths still start at ``in_valid`` and end at ``seq.epsilon[*]``,
``seq.rows_active[*]`` and ``seq.mode_active``, now 6 to 7 cells deep. The placement cannot close
them while the pin feeds that logic directly; the target of -47 ps is not met at the top.
