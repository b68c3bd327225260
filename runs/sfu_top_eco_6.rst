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

Not run on the first build, since its repair round did not finish: the trunk stage, fill and GDS, the whole sign-off run, flat timing, ``make check-targets``, the scan flush, the hand-off views and the kit-update ECO.

The partition beside it, rebuilt unchanged from the same empty folder, gave SIGNOFF PASS in its whole run (28 checks, setup +16.1 ps, hold +4.2 ps) and in its kit-update ECO's (29 checks, setup +0.16 ps, hold +5.6 ps), as recorded in ``runs/sfu_part_eco_2`` and ``runs/sfu_part_kit_eco_2``.

Second build, with the guide
----------------------------

``make top-final`` from the clock tree, on the placement of commit 3aeb264, at commit 50d48c3 and (from the repair round on) 853a60c, six threads, with only CI trials and bench runs beside it: clock tree 9 min 44 s, global route 21 min 24 s, detailed route 1 h 16 min with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
   * - global route, after the flow's repair (1,795 hold buffers)
     - -14.1
     - +18.8
   * - routed, before the repair round (first build: -63.8 / -22.9)
     - -40.3
     - -15.8
   * - after the repair round, in the view of its resumed session
     - -153.8
     - +8.2
   * - after the trunk stage (3 swaps), in its view
     - -137.4
     - +8.2

The guide held: ``u_part_7/prm_valid`` entered the round at +32.6 ps and ``eco/pin_path.tcl`` took it to +74.0 ps. ``eco/slew_fix.tcl`` mended all 16 pins over 300 ps. The round stopped once on its way: ``eco/hold_fix.tcl`` refused two input endpoints whose setup could not take a whole chain (``seq.sample_row_end``, hold -12.07 ps with the extra input margin of ``eco/port_hold.tcl``, setup 84.30 ps; ``seq.sample_valid``, -14.94 and 101.17 ps). ``eco/hold_fit.tcl`` (commit 853a60c) now gives such an endpoint the buffers its setup allows, one and two here, and flat timing is to judge what is left. The round then went on with 129 hold buffers on 82 endpoints and routed 4,960 nets again. Its detailed routing stopped with DRT-1231 on ``prm_wdata_q[21]/SE`` (net ``net13044``), a pin the round had not touched, and the fresh-session routing of commit 799996b routed it again to no violation in one attempt.

.. code-block:: text

   pin_slew: u_part_0/chain_in_data[47]: edge 691.6 ps, setup 183.6 ps; driver BUFx6f_ASAP7_75t_R: 691.6 ps, 183.6 ps; buffer: edge 15.2 ps
   pin_slew: u_part_0/rst_core_n: edge 352.0 ps, setup 118.8 ps; driver BUFx10_ASAP7_75t_L: 352.0 ps, 118.8 ps; buffer: edge 18.0 ps
   hold_fit: seq.sample_row_end$_DFF_P_/D hold -12.07 setup 84.30 ps: 1 of 3 buffers, hold at least -4.07 ps after
   hold_fit: seq.sample_valid$_SDFF_PN0_/D hold -14.94 setup 101.17 ps: 2 of 3 buffers, hold at least 1.06 ps after
   [ERROR DRT-1231] Pin prm_wdata_q\[21\]$_DFF_P_/SE does not have access point
   route_again: attempt 1 with 1 listed nets
   eco: after
   worst slack max -153.75
   eco_pin_120915/A                      320.00  675.64 -355.64 (VIOLATED)
   eco_pin_020914/A                      320.00  670.01 -350.01 (VIOLATED)

The two buffers that ``eco/pin_slew.tcl`` had put in front of ``u_part_0``'s pins stood at the pins, so the long wires from their drivers (the north-strip nets into ``u_part_0``) now ended on the buffers' inputs, at 670 and 676 ps after routing. The round's own view before routing did not show it, because a net that an edit splits loses its extracted parasitics in that session. The whole sign-off run of this build (not recorded, its own ``--out``) agreed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst eco_pin_120915/A 0.6756 ns (at most 0.32), eco_pin_020914/A 0.67 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.13735 ns (at least 0), part_rst_n[0]$_DFF_P_/QN to u_part_0/rst_core_n; 1 of 10613 endpoints miss, by 0.1374 ns in all

Every other check that ran passed (24 in all): among them ``clocks`` (the port registers' window), ``ir``, ``equiv``, ``rtl``, ``lvs``, ``gatesim`` (24 runs), ``bench`` (16 items), ``coverage`` and ``mutants`` (27 of 30, 18 of 20 in the control draw, with the benches of commit 853a60c). ``drc`` had not finished when the run was stopped for the next round's checks, so it has no result here.

The fix (commit d87ff93) puts such a buffer halfway between the net's driver and the pin, so that it cuts the long wire in two. ``make top-eco`` was run again with it (below). The picture is this build's final database (``make image-top IMAGE=6_final.odb``), which that round replaced.

.. image:: images/sfu_top_eco_6_build2.png

Repair round with the buffers halfway
-------------------------------------

``make top-eco`` at commit d87ff93, then ``make top-final`` (trunk stage, fill, GDS), on the same routed database. The edits before routing were the same as in the second build but for the two buffers' places (22 clock stages, 17 slew resizes, 3 buffers from ``eco/hold_fit.tcl``, 129 from ``eco/hold_fix.tcl``), and 4,952 nets were routed again. Detailed routing reached no violation in seven iterations with no DRT-1231 stop.

.. code-block:: text

   eco: after
   worst slack max -25.36
   worst slack min 8.39
   eco_pin_120915/A                      320.00  326.90   -6.90 (VIOLATED)

The buffers' inputs went from 676 and 670 ps to 326.9 ps and under 320 ps, and the round's worst setup from -153.8 to -25.4 ps. The trunk stage swapped three trunk buffers to RVT (the partitions' clock pins then span 667.5 to 677.1 ps at SS), which took setup to -8.96 ps with hold at +8.37 ps, and could not mend the one slew pin left (``eco_pin_120915/A``, driver ``place10701``, BUFx10_ASAP7_75t_L). A partial sign-off run on the final layout (``--only parasitics,slack,electrical``, its own ``--out``) reads the same two misses, both on the net into ``u_part_0/rst_core_n``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst eco_pin_120915/A 0.3269 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.008963 ns (at least 0), part_rst_n[0]$_DFF_P_/QN to u_part_0/rst_core_n; 1 of 10613 endpoints miss, by 0.008963 ns in all
   figures: period_ns=0.937 setup_slack_ns=-0.008963 hold_slack_ns=0.008365

The register ``part_rst_n[0]`` takes its clock at 1,018 ps at SS, on a leaf of register group 4 behind six delay stages, and its output runs through seven buffers, the last the cut wire's first half, into the partition pin (1,700.6 ps). Both misses are to be answered by an edit on this routed database, for example a stronger or LVT driver for the first half, or the register on an earlier leaf; none has been made. The whole sign-off run, flat timing, ``make check-targets``, the scan flush and the kit-update ECO have not been run on this layout.

.. image:: images/sfu_top_eco_6_round3.png

The final database of this round (``make image-top IMAGE=6_final.odb``).
