Kit-update ECO on the top: second round
=======================================

``make top-kit-eco NUM_CORES=6`` from commit a1623df runs a second round on the routed database of the first (``runs/sfu_top_kit_eco_1``), kept as ``5_4_eco_round1.odb`` in the ECO's build folder (``build/sfu_top_eco``). The round extracts its start with the update's rules in a session of its own, times hold one mode and corner a session (``eco/hold_ends.tcl``), and runs its edits in this order: ``eco/hold_snapshot.tcl``, ``eco/kit_clock.tcl``, ``eco/kit_input_hold.tcl``, ``eco/hold_shift.tcl``, ``eco/port_hold.tcl``, ``eco/part_hold.tcl``, ``eco/hold_fix.tcl``, ``eco/kit_repeat.tcl`` and ``eco/unchanged.tcl``. The edits answer what the first round's whole run and flat timing found.

Trial sessions
--------------

The edits were written against sessions on the first round's routed database with its after-routing SPEF, the slow and the fast corner loaded as in the round (scratch sessions, not saved). What they showed, in the order found:

- The stream registers of groups 8 to 15 (32 each, all port registers) stood 13.7 to 38.3 ps (SS) and 41.6 to 63.5 ps (FF) before the mean clock arrival, against 46.85 ps. A stage of the groups' delay cell (BUFx4) measured about 22 ps at SS and 13 ps at FF. Two stages (one for group 13) put them 3.3 to 28.0 ps after the mean at SS and 21.6 to 35.8 ps before it at FF.
- The partitions' clock pins spanned 18.1 ps at SS (``u_part_7`` 700.0 ps, ``u_part_3`` 718.1 ps). A trim buffer in front of a pin adds 17 to 35 ps, too coarse for pins 9 to 18 ps early. Resizing trunk buffers above the pins (BUFx10 to BUFx6f, BUFx5 or BUFx3) moves them by 0.4 to 10 ps; eight such swaps took the pins to 704.9 to 709.9 ps and the predicted flat figure from 36.5 to 26.9 ps, with 45.4 ps or more left on the paths that the partitions launch.
- The stages cost the stream registers' input paths hold: ``stream_data[200]/D`` went from 58.0 to 6.8 ps at SS and from 55.0 to 23.3 ps at FF. With the 32 ps that ``eco/port_hold.tcl`` keeps for flat timing, ``eco/hold_fix.tcl`` counted four buffers at its fast-corner step and refused two endpoints whose setup could not pay for them by its count. ``eco/kit_input_hold.tcl`` was written for this: it times each buffer in the session, 380 buffers on 246 endpoints, after which ``stream_data[200]/D`` read 48.5 ps (SS) and 45.4 ps (FF).
- A net split by a repeater loses its extracted parasitics in the session, so its paths read far faster than they are: with the repeaters before ``eco/hold_shift.tcl`` the tables moved by up to 120 ps and ``eco/hold_fix.tcl`` asked 515 buffers. The repeaters therefore go last. For the same reason ``report_worst_slack`` read -1,651 ps after them while no path under -50 ps was found; the round's own view after routing reads fresh parasitics.
- Slew is read in picoseconds in this session; the partitions' input pins (up to 482.6 ps) are left out, since sign-off judges them in the views and does not count them.

The round
---------

From 08:21 to 09:14 (53 minutes on six threads), then fill, GDS and the views by 09:28:

.. code-block:: text

   hold_ends: shift slow: 15195 endpoints timed, worst hold 24.46 ps, 0 under 5 ps
   eco: before
   worst slack max -35.81
   worst slack min 1.20
   kit_clock: partition clock pins u_part_0 706.7, ..., u_part_6 702.5, u_part_7 700.0 ps at SS, predicted spread 36.5 ps
   kit_clock: trunk buffer clktrunkee BUFx10_ASAP7_75t_L > BUFx6f_ASAP7_75t_L: predicted spread 32.0 ps, ...
   (seven more trunk buffers)
   kit_clock: partition clock pins u_part_0 704.9, ..., u_part_7 705.2 ps at SS, predicted spread 26.9 ps
   kit_clock: group 8, 2 stages, registers at 9.4 to 15.8 ps (SS) and -35.8 to -30.8 ps (FF) from the mean
   (groups 9 to 15 alike; group 13 one stage)
   kit_clock: 15 stages on 8 groups, 0 partition clock pins trimmed, 8 trunk buffers resized
   kit_input_hold: 247 endpoints of input hold paths under 39 ps, 246 given 380 buffers
   hold_shift: 9116 endpoints moved by the edits, hold by up to 35.41 ps; 6 tables written
   port_hold: 339 data inputs, 1 endpoints of their hold paths under 37 ps given 32 ps more margin; 6 tables written
   part_hold: 1072 partition outputs, 1072 endpoints of their hold paths given 10 ps more margin; 6 tables written
   hold_fix: 6 tables, 15195 endpoints read, 19 under 5 ps given 19 buffers
   kit_repeat: 36 pins over 300 ps, 37 endpoints under 25 ps at the slow corner
   kit_repeat: place11106/A, slew 392.5 ps: net net11102 from place11107 (BUFx5_ASAP7_75t_L), 162.6 um: a repeater halfway for 2 of its 3 loads
   kit_repeat: 49 repeaters
   pin_room: 463 new cells keep 1 sites free on each side
   eco: 5070 cells within 1.5 um of 471 new or moved cells add 5478 signal nets
   eco: 6270 nets changed, 5807 routed nets to route again
   [INFO DRT-0199]   Number of violations = 11987.   (iteration 0, 15.6 min, peak 14.4 GB)
   [INFO DRT-0199]   Number of violations = 647.  409.  45.  1.  1.  0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -13.80
   worst slack min 11.82

``make check-eco-top`` against the frozen final database: 919 of 36,925 instances changed (2.49%, limit 5%): 520 added, 301 resized, 118 moved; no banned instance; the SRAMs and the outline unchanged.

Sign-off of the slack, clocks and electrical checks
---------------------------------------------------

``signoff run signoff/sfu_top_eco.toml --only slack,clocks,electrical -j 8 --out build/signoff/top_eco2_probe`` on this round's final database (SIGNOFF PARTIAL by design of ``--only``; not a record):

.. code-block:: text

   pass port_skew/func/SS/clk_core: 0.030834 ns (at most 0.04685), stream_data[192]$_DFF_P_/CLK at 1.026, mean 0.995; 0 of 266 port registers over
   pass port_skew/func/TT/clk_core: 0.016909 ns (at most 0.04685), cfg_port.core.prm_rdata_q[159]$_DFF_P_/CLK at 0.7509, mean 0.7678
   pass port_skew/func/FF/clk_core: 0.033717 ns (at most 0.04685), stream_data[25]$_DFF_P_/CLK at 0.6016, mean 0.6353
   pass slew/func/SS: 0 pins over; worst bcast_data_q[21]$_DFF_P_/D 0.3073 ns (at most 0.32)
   fail setup/func/SS: -0.0138 ns (at least 0), cfg_port.core.prm_wdata[29]$_DFFE_PP_/QN to prm_wdata_q[253]$_DFF_P_/D; 3 of 10615 endpoints miss, by 0.01743 ns in all
   pass hold/func/FF: 0.011816 ns; hold/func/SS 0.030997 ns; hold/func/TT 0.017562 ns (shift alike)

The port registers' window and slew now pass at every corner (63.5 ps at FF and 392.5 ps before), and the pending rows for them were removed. Setup misses on three endpoints other than the first round's four: ``prm_wdata_q[253]`` -13.8 ps, ``cfg_port.core.access_rdata[22]`` -3.5 ps and ``prm_wdata_q[235]`` -0.2 ps. Each worst path has one wire of 68 to 90 ps (``place10992/A`` 89.6 ps, ``place10736/A`` 68.8 ps, ``place11132/A`` 68.7 ps). Routing the changed nets and their neighbours again moves the misses, as in the first round; this round rerouted 5,807 nets.

The partitions' clock pins after routing stood at 700.2 to 713.0 ps at SS (12.8 ps apart against the 5.0 ps predicted before routing): the resized trunk buffers' nets were routed again too. Flat timing of this round (``make flat-sta-func.slow`` with ``FLAT_TOP_OUT=build/signoff/top_eco2_probe`` and the partition ECO's sign-off outputs, func at SS only): setup -13.8 ps on the same three endpoints, hold +19.2 ps, and the partitions' port registers within 32.5 ps of their mean against 30 (``u_part_6`` 939.9 ps the earliest, mean 972.4 ps; 36.5 ps after the first round). The third round (``runs/sfu_top_kit_eco_3``) takes the repeaters again on this round's routed wires.
