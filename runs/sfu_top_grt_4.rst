Top with south clock groups and ABC's area script, to global routing
====================================================================

The fourth top build takes the RTL of commit e12c573, synthesis of the top flat with ABC's area script (commit 642a75a), and a clock structure with groups of their own for the registers in the strip below the partitions. It was built with ``make top-grt PART_VIEWS_TARGET= NUM_CORES=6`` against the clock-tree views of the partition of ``runs/sfu_part_route_2``, and stopped after global routing, since setup there missed by 123 ps inside the evaluator. Nothing was routed.

.. image:: images/sfu_top_grt_4.png
   :width: 100%

The picture (``make image-top IMAGE=5_1_grt.odb``) shows the global-routed database: the partitions in a row, the evaluator (orange) and the sequencer (blue) in the gap between the fifth and sixth partitions, the broadcast (purple) and the control port (green) in the strip above.

Clock structure
---------------

In the third build one tree per group spanned both strips and left hold at -174 ps (``runs/sfu_top_cts_3``). ``flow/sfu_top/clock_trunk.tcl`` now puts the registers below the partitions in groups 8 to 15, one under each partition, each on a root in the south strip fed by a second trunk along that strip from the foot of the feed. ``flow/sfu_top/clock_groups.tcl`` and ``flow/sfu_top/post_grt.tcl`` assign registers to a group by the leaves of its tree rather than by the nearest partition, and set each chain to its partition's pin arrival plus the partition's port-register latency, as for the north groups.

.. code-block:: text

   clock_trunk: group 0 (u_part_0, north) with 58 registers      ... group 5 (u_part_5, north) with 1566 registers
   clock_trunk: group 8 (u_part_0, south) with 32 registers      ... group 15 (u_part_7, south) with 32 registers
   clock_trunk: south trunk to 8 groups

After the repair at global routing, from the stage log (slow corner, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Groups
     - Delay stages
     - Register mean less target (ps)
   * - north, 0 to 7
     - 4 to 13
     - -10.5 to +10.0
   * - south, 8 to 15
     - 17 to 19
     - -7.7 to +14.3

The partition clock pins stood at 653.5 to 665.7 ps. The south groups share only the clock root and the first feed run with the partitions, so on-chip variation weighs on the stream paths into the partitions' ``in_data``: hold repair after the tree found 3,773 endpoints under its 20 ps margin and added 5,941 buffers (the first was ``u_part_3/in_data[18]``), and after global routing 897 more endpoints took 1,582 buffers. Hold then stood at +18.5 ps in the stage's own view.

Setup
-----

Setup after the repair at global routing was -123.4 ps (TNS -1,782.7 ps). A session on the global-routed database (``estimate_parasitics -global_routing``, slow corner) put every failing endpoint inside the evaluator's arithmetic, and none on the paths between the top and the partitions:

.. code-block:: text

   endpoints  worst (ps)  endpoint
        8     -123.41     stats_eval.adder.adder.norm_magnitude[*]/D
        9      -45.64     stats_eval.poly.product_sum[*]/D
       22      -33.60     stats_eval.multiplier.product[*]/D (SDFF_PP0)
        5      -33.15     stats_eval.poly.product_carry[*]/D
        7      -23.23     stats_eval.multiplier.product[*]/D (SDFF_PP1)
       17      -20.87     stats_eval.adder.adder.sum[*]/D
        1       -0.69     cfg_port.core.prm_rdata_q[*]/D

The adder path after the tree had a data path of 915 ps through 25 cells, among them three MAJx2, with 884 ps to spend.

Synthesis trials
----------------

Each trial synthesized the top in a work folder of its own and was timed in ``sta`` at SS with the top's SDC, an ideal clock and no wires.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Worst register path (ps)
     - Adder stage arrival (ps)
     - Cells
   * - flat, area script (this build)
     - +73.1
     - 805.6
     - 24,060
   * - flat, area script with a delay target of 600 ps on its mapping
     - +73.1
     - 805.6
     - 24,060
   * - flat, each evaluator unit mapped by ABC on its own first (area script)
     - -62.9
     - 907.3
     - 24,887
   * - the same with the speed script
     - -7.7
     - 825.6
     - 24,439
   * - flat but for the adder, multiplier, polynomial and mean units kept as modules
     - +90.2
     - 652.9
     - 24,836

The delay target left the netlist as it was, since it lies under the top's longest path in ABC's model. Mapping the units first, by a wrapper around the flow's ``abc`` call that selected each unit's input cones, made them slower. Keeping the four units as modules through synthesis (``SYNTH_KEEP_MODULES``) gave the fastest netlist.
