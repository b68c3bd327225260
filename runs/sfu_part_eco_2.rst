Partition hold repair on the routed database, of record
=======================================================

The routed partition of ``runs/sfu_part_route_2`` missed hold at FF by 1.9 ps in ``func`` and 5.3 ps in ``shift``, on input-port paths, and the first repair round could not route its changes (``runs/sfu_part_eco_1``). ``make part-eco`` (commit bc27730, eight threads) mended both, and ``make part-final`` now builds the final layout from its database.

.. image:: images/sfu_part_eco_2.png
   :width: 60%

The picture (``make image-part IMAGE=6_final.odb``) is the final layout after the repair.

Why the flow's own repair left these paths
------------------------------------------

The flow repairs hold with a 10 ps margin, in one session with the slow and the fast corner loaded. The SDC sets the port budgets against the register nearest the mean clock arrival, and with several corners loaded one register serves all of them, while sign-off loads one corner a session and chooses the register for that corner. On the routed database the flow's session read the worst hold slack as +0.09 ps, where sign-off read -1.9 ps (``func``) and -5.3 ps (``shift``) at FF. A repair in such a session mends 258 endpoints to its margin and still leaves the ones that sign-off fails.

The repair
----------

``eco/hold_ends.tcl`` times hold as sign-off does: one session for each mode and corner, with that mode's SDC and the parasitics that ``eco/extract.tcl`` writes from the routed database. Its figures matched sign-off's to the hundredth of a picosecond:

.. code-block:: text

   hold_ends: func fast:    17185 endpoints timed, worst hold -1.86 ps, 28 under 5 ps
   hold_ends: func typical: 17185 endpoints timed, worst hold 1.01 ps, 6 under 5 ps
   hold_ends: func slow:    17185 endpoints timed, worst hold 1.71 ps, 2 under 5 ps
   hold_ends: shift fast:   25658 endpoints timed, worst hold -5.30 ps, 30 under 5 ps
   hold_ends: shift typical: 25658 endpoints timed, worst hold 1.01 ps, 8 under 5 ps
   hold_ends: shift slow:   25658 endpoints timed, worst hold 1.71 ps, 2 under 5 ps

``eco/hold_fix.tcl`` puts BUFx2 buffers in front of each endpoint under a 5 ps margin in any mode or corner, one for each 8 ps short, provided the endpoint keeps 30 ps of setup slack at 35 ps a buffer. The margin leaves room for the 4 to 6 ps by which flat timing reads hold inside a block worse than the block alone. 30 endpoints took 31 buffers (two for the scan input of ``prm_rdata[8]``), among them the SE pins of two registers in the chain hop's merge adder, an SRAM write-data pin, the scan inputs of lane and parameter read-back registers, and the D pins of the sequencer, stream, broadcast, chain hop and reset input registers.

``eco/round.tcl`` then places only the new cells, with every other cell locked, routes again the 60 changed nets (29 of them routed before), and keeps the wires and the route stage's guides on every other net. With the guides cleared, as in the first round, the router could not move the wires that crowd the new pins and stood at 156 violations; with them kept it rips up and routes the neighbours in a window with a violation, as the route stage does:

.. code-block:: text

   eco: before
   worst slack max 16.19
   worst slack min 0.09
   hold_fix: 6 tables, 25658 endpoints read, 30 under 5 ps given 31 buffers
   eco: 60 nets changed, 29 routed nets to route again
   [INFO DRT-0199]   Number of violations = 383.    (iteration 0, 17 min)
   [INFO DRT-0199]   Number of violations = 158.    (iteration 1, 17 min)
   [INFO DRT-0199]   Number of violations = 157.    (iteration 2, 2 min)
   [INFO DRT-0199]   Number of violations = 2.      (iteration 3, 2 min)
   [INFO DRT-0199]   Number of violations = 0.      (guide tiles)
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max 16.14
   worst slack min 5.14

Detailed routing took 39.6 min and 28.4 GB at its peak; the whole stage, with extraction and the six timing sessions, about an hour. Wire length went from 406,898 to 406,940 um and vias from 851,288 to 851,648.

Sign-off
--------

The first whole run (``make signoff-part``, eight jobs, 33 min) passed every check and failed only the pending row for hold, since nothing failed under it any more: setup +16.1 ps, hold +4.2 ps (worst of both modes and three corners), DRC, LVS, the RTL comparison, gate simulation, mutants and the routing checks passed. The row was removed, and the run of record was made on the same databases (``make signoff-part NUM_CORES=8``, every stage kept, 45 min beside other runs):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 428 s
   PASS  clocks       10 of 10 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 2182 s
   PASS  rtl          7 of 7 items passed, 2684 s
   figures: synth_cells=82918 die_area_um2=24102 core_area_um2=23394 cell_area_um2=11756 wire_length_um=4.0694e+05
            power_mw=34.716 period_ns=0.937 setup_slack_ns=0.016144 hold_slack_ns=0.004206 timed_endpoints=42843
   SIGNOFF PASS sfu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off at its targets in both modes and at the three corners. Its hand-off views are written from this layout by ``make part-abstract`` and ``make handoff-part``.

Rebuilt on a replaced machine
-----------------------------

The build folder was lost with its machine twice. From an empty build folder at commit 5b0e196, ``make part-abstract NUM_CORES=8`` (synthesis 18:03, route stamp 20:06, repair 20:57, views 21:08, 2026-12-22) built the same layout: the repair's log reads the same figures as above (``hold_fix: 6 tables, 25658 endpoints read, 30 under 5 ps given 31 buffers``, ``eco: 60 nets changed, 29 routed nets to route again``, no violation after detailed routing). Its whole run (``make signoff-part``, eight jobs, beside the top's repair round on six threads, 28 min) wrote the same figures into ``runs/signoff.csv``, so that file did not change:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  clocks       10 of 10 items passed, 869 s
   PASS  drc          3 of 3 items passed, 1341 s
   PASS  rtl          7 of 7 items passed, 1586 s
   figures: bench_chain_hop_cycles=4 synth_cells=82918 die_area_um2=24102 core_area_um2=23394 cell_area_um2=11756 wire_length_um=4.0694e+05 power_mw=34.716 period_ns=0.937 setup_slack_ns=0.016144 hold_slack_ns=0.004206 timed_endpoints=42843 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS sfu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The build folder was lost with its machine a third time. From an empty build folder at commit 3becf29 (whose changes reach no partition stage), ``make part-cts-views NUM_CORES=8`` and ``make part-abstract NUM_CORES=8`` (synthesis 19:32, clock tree 19:46, route stamp 20:36, repair 21:09, views 21:15, 2026-12-23, beside the top's build on six threads) built the same layout again: ``hold_fix: 6 tables, 25658 endpoints read, 30 under 5 ps given 31 buffers``, ``eco: 60 nets changed, 29 routed nets to route again``, ``eco: 0 routing violations after detailed routing``. Its whole run (``make signoff-part NUM_CORES=8``, eight jobs, beside the top's repair round on six threads, 18 min) gave SIGNOFF PASS with the same figures, and ``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  clocks       10 of 10 items passed, 650 s
   PASS  rtl          7 of 7 items passed, 827 s
   PASS  drc          3 of 3 items passed, 973 s
   figures: bench_chain_hop_cycles=4 synth_cells=82918 die_area_um2=24102 core_area_um2=23394 cell_area_um2=11756 wire_length_um=4.0694e+05 power_mw=34.716 period_ns=0.937 setup_slack_ns=0.016144 hold_slack_ns=0.004206 timed_endpoints=42843 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS sfu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
