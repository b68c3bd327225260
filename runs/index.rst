Runs
====

Placement runs that decided something, at the slow corner with 5% OCV and the kit's wire
capacitance ("update" adds 10% on M1 to M3 and 15% on M4 to M7). Hold is before any repair.
Overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - WNS update (ps)
     - Hold (ps)
     - Cells placed
     - Cell area (um2)
     - Utilization
   * - :doc:`sfu_part_place_1`
     - placed
     - -54.7
     - -449.3
     - -63.2
     - -10.7
     - 92,062
     - 11,814
     - 54.4%
   * - :doc:`sfu_part_place_2`
     - placed
     - +16.2
     - 0
     - +3.1
     - -10.5
     - 82,599
     - 10,728
     - 49.4%
   * - :doc:`sfu_part_place_3`
     - placed
     - +17.4
     - 0
     - +4.6
     - -11.9
     - 86,011
     - 11,232
     - 51.7%
   * - :doc:`sfu_top_place_1`
     - placed
     - -112.4
     - -4,266.5
     - -149.8
     - +15.3
     - 25,686
     - 3,392
     - 8.5%
   * - :doc:`sfu_top_place_2`
     - placed
     - +17.2
     - 0
     - -13.0
     - +15.3
     - 25,822
     - 3,412
     - 8.5%

The second top run (guides for the sequencer and the control port) reached -96.1 ps, TNS
-3,503.7 ps, -134.9 ps with the update's wires, 25,579 cells.

:doc:`check_floorplan` shows the floorplan check failing on a wrong pin side.

:doc:`sfu_part_eco_1` records the repair on the routed partition that could not be routed, its cause and its fix. :doc:`kit_update` records the kit update's derivation and its check on the routed partition, and :doc:`sfu_part_kit_eco_1` the kit-update ECO tried on it. :doc:`sfu_top_cts_3` records the top of the current RTL, stopped twice at the clock tree, and :doc:`sfu_top_grt_4` its fourth build, with clock groups of their own for the stream registers, stopped at global routing, and the synthesis trials that followed; :doc:`sfu_top_grt_5` the fifth, with the evaluator's units kept as modules, stopped in the repair after global routing on the control port's answer registers, and the sixth, with those registers placed beside their partitions, routed with no violation; :doc:`sfu_top_eco_1` its final stage, sign-off with the routed partition's views, the causes of its misses and its repair on the routed database. :doc:`sfu_top_eco_2` records the next repair round, stopped in detailed routing with DRT-1231, and the fix for it. :doc:`sfu_top_eco_3` records the round after it, with room around the new cells and a pin-access check, stopped again with DRT-1231 on the same pin, and the next fix. :doc:`sfu_top_eco_4` records the round with that fix, which routed with no violation, its timing run, in which the port registers stand inside their window at every corner, and its whole run, the top's first SIGNOFF PASS. :doc:`sfu_top_eco_5` records the top rebuilt from an empty build folder with the two edits for the flat-timing misses in its repair round and a trunk stage that aligns the partitions' clock pins, whose flat timing passes and whose whole run failed on two slew pins, and its second build with the slew edit's margin, SIGNOFF PASS with flat timing passing, the top's layout of record. :doc:`sfu_top_kit_eco_1` records the top's kit-update round, its first try stopped in the setup repair, and the routed second try, which misses setup, slew and the port registers' window. :doc:`sfu_top_kit_eco_2` records a second round on its routed database, with clock edits, input hold buffers and repeaters, after which the port registers' window and slew pass, and :doc:`sfu_top_kit_eco_3` a third, with repeaters only, after which setup still misses by 9.0 ps. :doc:`sfu_top_kit_eco_4` records a fourth, with clock stages of their own for 13 spine registers, and its whole run, the top ECO's SIGNOFF PASS, with flat timing of its layout. :doc:`sfu_top_kit_eco_5` records the kit-update ECO on the new frozen top, the attempts at one ``make signoff``, and the second round's DRT-1231 stop with the fresh-session routing that answers it. :doc:`sfu_top_eco_6` records the top laid out again from the RTL of commit 8560b1f, whose repair round stopped with DRT-1231 and left one partition pin short of setup, the placement guide that answers the second, the second build with the guide, whose whole run failed on two buffers that the repair round had put at a partition's pins, the round run again with those buffers halfway along their wires, 9.0 ps of setup and 6.9 ps of slew short on one net, the mend on the routed database that answers it (SIGNOFF PASS, with flat timing missing the port registers' window at FF by 1.7 ps), the trunk buffer and the alignment at both corners that answer that, SIGNOFF PASS with flat timing passing, the top's layout of record, and the first tries of its kit-update ECO. :doc:`sfu_top_kit_eco_6` records the kit-update ECO on that top: its first three rounds, the setup path into ``u_part_7`` that they leave short, the fourth round's clock edit for it, tried in a scratch session, and the fourth round as a stage, stopped in detailed routing; then the whole chain rebuilt from an empty build folder on a replaced build machine, with the same figures at every stage, through the fourth round and the trunk stage; the partial sign-off run, flat timing and the ECO's targets of that layout; and the fifth round for the slew pin that the fourth leaves, run on the chain rebuilt once more.

Routed runs, signed off whole at the slow corner with 5% OCV (commit af48109 for the partition RTL):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells placed
     - Wire (um)
     - Verdict
   * - :doc:`sfu_part_route_1`
     - +27.7
     - -9.4
     - 91,119
     - 399,683
     - FAIL: size, rtl, slack (hold), clocks, electrical; OPEN when run again with the constant registers listed (every miss pending)
   * - :doc:`sfu_part_route_2`
     - +16.2
     - -5.3 (FF, shift)
     - 90,847
     - 406,898
     - FAIL on three pending rows under which nothing failed any more; with them removed, slack OPEN (hold at FF) and clocks and electrical PASS
   * - :doc:`sfu_part_eco_2`
     - +16.1
     - +4.2
     - 90,878
     - 406,940
     - PASS, after the repair on the routed database of ``sfu_part_route_2`` (31 hold buffers); the first whole run failed only on the pending hold row, which was then removed
   * - :doc:`sfu_part_kit_eco_2`
     - +0.2
     - +5.6
     - 90,878
     - 406,940
     - PASS (``signoff/sfu_part_eco.toml``), the kit-update ECO of ``sfu_part_eco_2`` at the update's extraction rules; the round changed no instance
   * - :doc:`sfu_top_route_1`
     - -287.1
     - -3.0
     - 26,697
     - 388,268
     - OPEN (every miss pending): electrical, slack, rtl, mutants, levels; drc and lvs pass
   * - :doc:`sfu_top_route_2`
     - -61.4
     - -2.8 (FF)
     - 27,673
     - 403,521
     - timing and layout checks only: FAIL on one stale pending row and on goals (no bench in the run); slack and electrical open
   * - :doc:`sfu_top_eco_1`
     - +9.4 (-74.7 before the repair)
     - +4.8 (FF; -37.0 before)
     - 36,765
     - 411,812
     - FAIL on clocks alone (port-register skew at TT and FF), 28 checks passed, drc and lvs among them; setup +9.4 ps and hold +4.8 ps in the whole run
   * - :doc:`sfu_top_eco_2`
     - not timed
     - not timed
     - not counted
     - not routed
     - no sign-off: the repair round stopped in detailed routing with DRT-1231 on a register's scan input among new hold buffers
   * - :doc:`sfu_top_eco_3`
     - not timed
     - not timed
     - not counted
     - not routed
     - no sign-off: the round with room and a pin-access check passed that check and stopped in detailed routing with DRT-1231 on the same pin, whose net kept its wire from the route stage
   * - :doc:`sfu_top_eco_4`
     - +5.9
     - +6.2 (FF)
     - not counted
     - 411,918
     - SIGNOFF PASS, 29 checks passed (``drc`` on a sample of 490 windows); port registers 41.1 ps at FF against 46.85; flat timing fails by 1.8 ps (setup) and 1.6 ps (hold)
   * - :doc:`sfu_top_eco_5`
     - +10.5
     - +6.1 (FF)
     - 37,030
     - 411,950
     - FAIL on electrical alone (slew 325.7 and 326.4 ps at SS on two north-strip pins, limit 320), 28 checks passed: repair round with the flat-timing edits and the trunk stage, rebuilt from an empty build folder; flat timing passes in both modes (setup +10.5 ps, hold +3.1 ps, port registers 27.5 ps)
   * - :doc:`sfu_top_eco_5` (second build)
     - +13.8
     - +6.2 (FF)
     - 37,030
     - 411,940
     - SIGNOFF PASS, 29 checks passed (``drc`` on 490 windows): the same round with slew mended to 20 ps under the limit; port registers 42.7 ps at FF against 46.85; flat timing passes in both modes (setup +13.8 ps, hold +3.3 ps, port registers 27.2 ps)
   * - :doc:`sfu_top_eco_6`
     - +3.2
     - +8.0 (FF)
     - 37,179
     - 419,772
     - SIGNOFF PASS, 29 checks passed, the layout of record: the repair round of commit d87ff93, the trunk stage, the mend (two repeaters, one trunk buffer) and the alignment at SS and FF of commit dc6e615; port registers 24.5 / 23.2 / 39.0 ps at SS / TT / FF; flat timing passes in both modes (setup +1.9 ps, hold +2.9 ps, port registers 27.2 ps). The mend alone (commit fc7e2bc) also gave SIGNOFF PASS, with flat timing 31.7 ps over the port registers' window at FF; earlier builds of this record failed on one net (-9.0 ps, 326.9 ps of slew) and on two pin buffers (-137.4 ps)
   * - :doc:`sfu_top_kit_eco_1`
     - -35.8
     - +1.2 (FF)
     - 36,925 at the top
     - not counted
     - FAIL (``signoff/sfu_top_eco.toml``): the kit-update round of ``sfu_top_eco_4`` at the update's extraction rules; slack (4 spine registers), electrical (9 slew pins) and clocks (port registers 63.5 ps at FF) fail, 27 checks pass, ``drc`` among them; the first try stopped with RSZ-0074
   * - :doc:`sfu_top_kit_eco_2`
     - -13.8
     - +11.8 (FF)
     - 36,925 at the top
     - not counted
     - Second kit-update round, slack, clocks and electrical only (``--only``, not a record): port registers 33.7 ps at FF and slew pass; setup misses on 3 endpoints; flat: partitions' port registers 32.5 ps (limit 30)
   * - :doc:`sfu_top_kit_eco_3`
     - -9.0
     - +12.2 (FF)
     - 36,925 at the top
     - not counted
     - Third kit-update round, slack, clocks and electrical only (``--only``, not a record): clocks and electrical pass, setup misses on 4 spine registers; flat: setup -9.0 ps, partitions' port registers 34.3 ps; the rounds do not converge on setup
   * - :doc:`sfu_top_kit_eco_4`
     - +13.5
     - +7.5 (FF)
     - 36,925 at the top
     - not counted
     - SIGNOFF PASS (``signoff/sfu_top_eco.toml``), 30 checks passed (``drc`` on 490 windows): fourth kit-update round, clock stages for 13 spine registers; flat: setup and hold pass in both modes, partitions' port registers 33.5 ps at SS (limit 30)
   * - :doc:`sfu_top_kit_eco_5`
     - +13.4 (-49.6 before the rounds)
     - +8.8
     - 37,038 at the top
     - 412,710
     - SIGNOFF PASS (``signoff/sfu_top_eco.toml``), 30 checks passed (``drc`` on the windows the tool draws): four kit-update rounds and the trunk stage on the frozen top of ``sfu_top_eco_5`` (second build); the second round's DRT-1231 stop routed again in a fresh session; flat timing passes in both modes, partitions' port registers 28.8 ps at SS (limit 30); 2.22% of instances changed
   * - :doc:`sfu_top_kit_eco_6`
     - +5.36 (+4.85 after the fourth round, -51.6 before the rounds; partial run)
     - +6.47 (partial run)
     - 37,187 at the top
     - not counted
     - no sign-off: four kit-update rounds and the trunk stage on the top of ``sfu_top_eco_6``, rebuilt from an empty build folder on a new machine with the same figures as the earlier records; a partial run (``--only parasitics,slack,electrical``) fails ``electrical`` on one slew pin, ``_11624_/A1`` 320.8 ps at SS (limit 320); flat timing fails in ``func`` (setup -42.4 ps at SS, hold -1.9 ps at FF, port registers 31.6 / 33.1 ps); 1.57% of instances changed; a fifth round for the slew pin (``eco/kit_mend.tcl``, one repeater) leaves no pin of the top's cells over 320 ps; a partial run of its layout passes ``electrical``, ``slack`` and ``parasitics`` (setup +5.36 ps, hold +6.47 ps, worst slew 309 ps), 1.58% of instances changed; its whole run not yet run

The project's own checks, each seen to fail on a bad input: :doc:`scan_flush`, :doc:`fourstate`,
:doc:`check_targets` and :doc:`flat_sta`.
