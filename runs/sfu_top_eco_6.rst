sfu_top_eco_6: the top laid out again from the RTL of commit 8560b1f
====================================================================

Why: the RTL changed at commit 8560b1f. The registers that take partition outputs (``token_valid``, the chain return, and ``cfg_port.core.prm_ack_q``, the parameter answers) are now held clear through the two edges by which the partitions follow a core reset, and a zero var + epsilon total gives NaN in the evaluator. The top bench's ``short_reset`` and ``zero_variance`` failed on the earlier RTL and pass on this one. The partition's RTL is unchanged. The build folder had been lost with its machine, so every stage ran from an empty folder.

Build: from an empty build folder on 2026-12-24. ``make -j 2 part-cts-views part-abstract`` at commit 0c791ec (the partition's stage inputs are the same at every later commit of this record), and ``make top-route`` at commit 8560b1f once the partition's clock-tree views were written, then ``make top-final`` at commit 353db65 (the same stage inputs), all with the pinned thread counts (8 for the partition, 6 for the top). Beside them ran continuous-integration trials and benches, which slowed detailed routing. The top's stamps: synthesis 19:58, floorplan 19:59, global placement 20:05, placement 20:08, clock tree 20:20, global route 20:43, route 22:15 (2 h 17 min to the routed layout, 1 h 3 min in ``runs/sfu_top_eco_5``).

.. image:: images/sfu_top_eco_6.png

The routed database before the repair round (``make image-top IMAGE=5_2_route.odb``): the eight partitions, the evaluator (orange) above the keep-out (red), the sequencer (blue), the broadcast spine (green) and the control port's registers (purple) in the north strip.

Repair round
------------

``make top-eco``, unchanged since ``runs/sfu_top_eco_5``. Excerpts from its log:

.. code-block:: text

   eco: before
   worst slack max -63.79
   worst slack min -22.94
   clock_skew: 8 groups given stages, 16 in all
   port_clock: 85 registers later than 41.85 ps after the mean, 0 on port paths moved to another leaf
   pin_slew: 2040 partition input pins timed, 245 over 100 ps, 3 of them with too little setup slack for it
   pin_slew: 3 driver resizes, 0 buffers
   pin_path: u_part_7/prm_valid: edge 118.8 ps, setup -17.8 ps to -17.8 ps (wanted 79.4); no step kept
   pin_path: u_part_6/prm_valid: edge 145.3 ps, setup 26.0 ps to 27.9 ps (wanted 92.7); _08698_ INVx4_ASAP7_75t_L>INVx6_ASAP7_75t_L
   [WARNING RSZ-0062] Unable to repair all setup violations.
   slew_fix: 12 of 13 pins over 300 ps mended, 18 resizes
   slew_fix: not mended: place11188/A (driver place11189, BUFx10_ASAP7_75t_R)
   hold_fix: 6 tables, 15192 endpoints read, 108 under 5 ps given 183 buffers
   eco: 4173 cells within 1.5 um of 289 new or moved cells add 4825 signal nets
   eco: 5310 nets changed, 5111 routed nets to route again
   pin_check: 15272 cell pins on 5310 nets, 0 without an access point, pin access 166 s
   [INFO DRT-0199]   Number of violations = 8095.
   [INFO DRT-0199]   Number of violations = 710.
   [ERROR DRT-1231] Pin cfg_port.access_sync.sync_stage\[37\]$_DFF_P_/SI does not have access point
   Error: round.tcl, 180 DRT-1231

The round stopped in the second iteration of detailed routing, 42 minutes into it, with DRT-1231 on the scan input of a control-port synchronizer (net ``net16877``), a pin that the round had not touched and that ``eco/pin_check.tcl`` had given an access point. The stage failed, so the trunk stage, fill and GDS did not run. The repair round of the top had no fallback for such a stop: the later kit-update rounds list the pin's net (``eco/route_retry.tcl``) and route the round again in a fresh session from its database before detailed routing (``eco/route_again.sh``, ``eco/route_resume.tcl``). ``make top-eco`` now does the same (commit 799996b); it has not yet run in the stage.

The round left one setup path short in its own view: ``prm_valid_q[7]`` into ``u_part_7/prm_valid``, -17.8 ps at SS. Read from the routed database before the round (a session of its own, the round's parasitics): the register stands at x = 410 um, beside the control port's end of its net, and its output runs 560 um east to the pin at x = 969 um through an inverter and four buffers of the strongest allowed sizes (1,061.8 to 1,458.4 ps). It is clocked on a leaf of register group 3 at 979 ps at SS, while ``u_part_7`` takes its clock at 551 ps after the next edge. The pin fans out widely inside the partition (49.9 ps of setup in its view), and the register's own input had 200.4 ps to spare. Setup sizing and ``eco/pin_path.tcl`` found no step, and no leaf of an earlier register group lies within 100 um of the register (group 4's leaves, 33 to 48 ps earlier at SS, stand 110 to 145 um away), so a clock edit of the kind that ``eco/port_clock.tcl`` makes would not reach it either.

The cause is placement: the spine register is free to sit anywhere along its two-pin nets, and the placer put it at the control port's end. The fix puts each partition's ``prm_valid_q`` into the guide of that partition's answer registers, beside its parameter pins (``flow/sfu_top/guides.tcl``, commit 0f25a4d). Judged at global placement on this floorplan, in a scratch work folder (ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - ``prm_valid_q``
     - x now (um)
     - pin slack now (ps)
     - x with the guide (um)
     - pin slack with the guide (ps)
     - its input's slack with the guide (ps)
   * - 5
     - 435.5
     - 236.4
     - 624.1
     - 389.6
     - 496.9
   * - 6
     - 411.3
     - 141.6
     - 713.1
     - 373.1
     - 428.2
   * - 7
     - 410.0
     - 54.6
     - 612.0
     - 193.5
     - 446.4

The least pin slack of the eight goes from 54.6 to 193.5 ps, and the least slack at the registers' own inputs is 165.8 ps (``prm_valid_q[1]``). ``make top-place`` at commit 3aeb264 then placed the top with the guide in the flow (global placement and placement rerun, synthesis and floorplan kept). After legalization and resizing the eight pins read 193.6 ps of setup at the least (``u_part_7``) and the registers' inputs 186.7 ps at the least, in the same ideal-clock timing. The place report reads setup -103.5 ps and TNS -239.0 ps (-104.7 ps and -192.5 ps before), led as before by ``scan_en`` into the partitions, which the later stages repair. The clock tree, routing and the repair round have not been run with the guide.

Not run on this layout, since the repair round did not finish: the trunk stage, fill and GDS, the whole sign-off run, flat timing, ``make check-targets``, the scan flush, the hand-off views and the kit-update ECO. The slew that ``eco/slew_fix.tcl`` could not mend in the round's view (``place11188/A``, 340.5 ps against 320, its driver already the strongest RVT buffer allowed) is also open.

The partition beside it, rebuilt unchanged from the same empty folder, gave SIGNOFF PASS in its whole run (28 checks, setup +16.1 ps, hold +4.2 ps) and in its kit-update ECO's (29 checks, setup +0.16 ps, hold +5.6 ps), as recorded in ``runs/sfu_part_eco_2`` and ``runs/sfu_part_kit_eco_2``.
