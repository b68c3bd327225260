Top to GDS, second pass
=======================

The second pass mends the three causes that ``runs/sfu_top_route_1`` found at the top: register groups tuned to the wrong target, clock estimates at the tree stage that extraction did not bear out, and no repair after global routing. It was built by ``make top-route`` and ``make top-final`` with ``PART_VIEWS_TARGET=`` on the flow of commit 82f673b and the RTL of commit 2f31bef, from the same partition views and routed partition as the first pass.

Clock targets
-------------

The groups now aim at the partition pin's arrival plus the mean arrival of the partition's port registers behind it, 331 ps at SS (``flow/sfu_top/partition_clock.tcl``), where the first pass used the view's latest register, 411.7 ps. After global routing, ``flow/sfu_top/post_grt.tcl`` measures the partition pins and the groups again with global-route parasitics, gives every partition pin a trim buffer of its own (two pins had shared a trunk net with the group chains and moved with every change there), adds trims to the early pins, and adds or removes delay stages in each group's chain at the measured 26.4 ps a stage.

.. code-block:: text

   clock_groups: group 1, 15 delay stages, partition pin 652.7 ps, registers 1001.7 ps, target 983.7 ps
   post_grt: global route, group 1, 15 delay stages, registers 1041.1 ps, target 971.2 ps
   post_grt: global route, group 6, 31 delay stages, registers 1404.5 ps, target 986.2 ps
   post_grt: global route, u_part_4 clock pin 624.0 ps
   post_grt: after repair, group 1, 13 delay stages, registers 990.2 ps, target 992.2 ps
   post_grt: after repair, group 6, 15 delay stages, registers 1002.5 ps, target 986.2 ps

At global route the groups came out 40 to 418 ps later than the tree stage had estimated them, and the partition pins 38 ps apart. After the second tuning the pins were within 11.1 ps of each other (651.2 to 662.3 ps) and every group within 17 ps of its target.

Global-route trials
-------------------

The tuning and the repair after it took four trials at global route, each judged on its own report before the next.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS (ps)
     - TNS (ps)
     - Cause found
   * - A
     - first tuning and repair
     - stopped
     - stopped
     - repair stopped on EST-0104: nets edited after the global-route estimate stay marked stale; a placement estimate first clears them
   * - B
     - as A, estimate fixed
     - -259.7
     - -6,175
     - the control port captured the partitions' read data through an OR merge across the row, 743 ps after the far partition's pin; one pin moved 37 ps when a trim changed the trunk net it shared
   * - C
     - every pin on a trim of its own; control port capture clocked 300 and 160 ps late
     - -95.4
     - -634
     - 830 hold buffers, seven of them on the read-data path; setup repair removed all 46 buffers that repair_design had put on long nets, so the sequencer's K input came back with 0.88 ns slews
   * - D
     - RTL: the partitions' answers registered beside them; no skew; no buffer removal
     - -22.8
     - -69
     - 7 endpoints left, prm_wdata and prm_valid to u_part_7 and the sequencer's K sample

The RTL change of trial D is the first after the freeze (commit 2f31bef). A parameter access now takes one more core cycle, which the handshake hides. The top bench passed all 13 items with it, and coverage and mutants gave the same figures as before (``make ci-function-top``).

Routing and GDS
---------------

The first detailed route was ended by the kernel for memory after 42 minutes, when two flat timing sessions and the partition's sign-off run stood beside it (47 GB in all). Run again alone beside the sign-off, it ended with no violation after seven iterations in 1 h 13 min and 13.2 GB on 8 threads, with 403,521 um of wire and 303,891 vias (388,268 um and 297,658 in the first pass). ``make check-targets`` on the final databases:

.. code-block:: text

   pass  keep-out metal: 28,852 routed nets, wires 0, vias 0, special wires 0, special vias 0, fill 0 on M1 to M7, routing blockages on M1 M2 M3 M4 M5 M6 M7
   pass  aspect ratio: 977.400 x 240.840 um, 4.06:1 with the long side south, target 4.0:1 within 5.0%
   FAIL  placed cells: 756,625 = 27,673 at the top + 8 x 91,119, 3.71 times the budget of 204,000 (limit 224,400)
   pass  banned masters, sfu_top: 0 instances

The top has 976 cells more than in the first pass: the 264 answer registers, the trims and delay stages, and the repair buffers after global routing.

.. image:: images/sfu_top_route_2.png
   :width: 600

Sign-off, timing and layout checks
----------------------------------

There was not time for a whole run before this record. ``signoff run -j 12 signoff/sfu_top.toml --only lock,size,placement,structure,design,grid,equiv,macros,parasitics,slack,corners,electrical,clocks,constrained,exceptions,sdc,crossings,routing,ir,power,levels,goals --out build/signoff/sfu_top_route_2`` took 9 min, with the partition's views and GDS of ``runs/sfu_part_route_1``:

.. code-block:: text

   FAIL  slack        27 of 31 items passed, 142 s
           fail pending/output_hold/*: nothing fails under the pending row sfu_top:slack:output_hold/*: remove the row
           fail setup/func/SS: -0.061444 ns (at least 0), seq.seq_k[3]$_DFFE_PP_/QN to u_part_7/seq_k[3]; 52 of 7734 endpoints miss, by 1.15 ns in all
           fail hold/func/FF: -0.002812 ns (at least 0), stats_eval/multiplier/half_high_carry[2]$_DFF_P_/QN to _8373_/SI; 1 of 7656 endpoints miss
   OPEN  electrical   7 of 13 items passed, 142 s
           fail slew/func/SS: 53 pins over; worst _6804_/E 0.4454 ns (at most 0.32), place8963/Y 0.4273 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 532 s
   PASS  ir           2 of 2 items passed, 507 s
   PASS  routing      6 of 6 items passed, 492 s
   SIGNOFF FAIL sfu_top (not signed off): 18 passed; failed: slack, goals; open: electrical, levels

The output hold row was taken off the pending list, since nothing fails under it any more. ``goals`` failed only because the bench was not in this run, so the throughput and latency figures were missing.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - First layout
     - Second layout
   * - Setup WNS
     - -287.1 ps, 210 endpoints
     - -61.4 ps, 52 endpoints
   * - Setup at TT and FF
     - -168.3 and -118.4 ps
     - met
   * - Hold WNS
     - -3.0 ps (SS), -6.8 ps (TT, FF)
     - met at SS and TT, -2.8 ps at FF
   * - Output hold
     - -21.7 ps at FF, 89 outputs
     - met
   * - Slew misses
     - 162, worst 1.255 ns
     - 53, worst 445 ps
   * - Top cells
     - 26,697
     - 27,673
   * - Wire
     - 388,268 um
     - 403,521 um

The 52 setup misses are all on long spines: the parameter spine from the control port at the west end to ``u_part_7`` (24 endpoints), the broadcast spine's west branch to ``u_part_0`` and ``u_part_1`` (18), the sequencer's spine to ``u_part_0`` and ``u_part_7`` (7) and the K sample from ``in_data`` (2). They want a register stage near the far partitions, with the data delayed to match, and the remaining slews a repair on the routed database.

Not run on this layout: drc, lvs, gatesim, rtl, the bench, coverage and mutants (the last three ran on the same RTL in ``make ci-function-top``: 13 of 13 bench items, coverage passed, mutants 18 of 30).
