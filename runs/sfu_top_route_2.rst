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
