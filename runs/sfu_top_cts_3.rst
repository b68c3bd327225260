Top with the stream register, stopped at the clock tree
=======================================================

The third top build takes the RTL of commit e12c573 (a register stage on the 256-bit stream and beside each partition on the spines) and synthesis of the top flat, with its small arrays as plain flip-flops (commit 226f863). It was built with ``make top-grt PART_VIEWS_TARGET= NUM_CORES=6`` against the clock-tree views of the partition of ``runs/sfu_part_route_2``, twice, and both builds were stopped after the clock-tree stage because its repair left misses that only a change of the clock structure and of synthesis can remove. Nothing was routed.

Floorplan and placement
-----------------------

The floorplan scripts had found each partition's stream bits by the top pin on the partition's ``in_data`` net. With the stream register between them that net has no pin, so the floorplan stopped (``u_part_0 in_data[0] does not come from a top in_data pin``). The macro and pin scripts now follow the net back and forth through the register, a buffer or an inverter (commit 3d19472).

.. code-block:: text

   placed standard cells 27616, 3839.4 um2
   utilization of the free core 9.6%
   kit wires: setup WNS -91.6 ps, TNS -287.9 ps, hold WNS -16.2 ps
   update wires: setup WNS -119.4 ps, TNS -722.3 ps, hold WNS -15.9 ps
   -91.6     5      scan_en                                  u_part_0/scan_en
   -28.5     19     stats_eval.adder.adder.add_smaller[9]    stats_eval.adder.adder.norm_magnitude[27]

The scan enable misses are long wires to the end partitions in the flow's functional timing (sign-off holds ``scan_en`` low in that mode), and repair shortens them. The adder path is new.

Flat synthesis and the evaluator's adder
----------------------------------------

The RTL comparison passes on the flat netlist (5,474 of 5,474 registers proved), where the hierarchical one left 308 registers differing. The same change slows the evaluator's adder. Yosys maps its carry as a Kogge-Stone tree in both cases, and ABC rebuilds it. ABC maps each module for its own longest path and saves area on every shorter one, and its speed script sets no delay target. Flat, its longest path is 1,238 ps (the mean adder into ``stats_word``), so the float adder, at about 900 ps in ABC's model, becomes a chain of 12 MAJx2 cells. Timed in ``sta`` on the synthesized netlists with an ideal 937 ps clock and no wires:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Adder path arrival (ps)
     - Cells on the path (MAJ)
     - Registers differing in ``rtl``
   * - hierarchical, evaluator kept (commit cce76d7)
     - 560.2
     - 15 (7)
     - 308 of 4,381
   * - flat (this build)
     - 891.3
     - 19 (12)
     - 0 of 5,474
   * - flat with the adder kept as a module
     - 618.6
     - 14 (4)
     - 220 of 4,382

Repair after the tree stops at -68.8 ps on this path. A delay target for ABC, so that it keeps every path of the flat top near the clock period, is the change to try next.

Clock tree, first build
-----------------------

The stream register puts 32 registers in the strip below each partition, about 230 um from the north strip where each group's root and the rest of its registers stand. The tree builder clones a root whose sinks lie in clusters far apart and hangs each clone on the root's input net. The delay chain that ``flow/sfu_top/clock_groups.tcl`` puts in front of each root after the tree never reaches the clones, so the stream registers were clocked about 200 ps ahead of their group:

.. code-block:: text

   clone_1_clktop_group6 BUFx10_ASAP7_75t_L in net15772 (CLOCK) out clonenet_1_clktop_group6_out loads 32
     738.30 ^ clone_1_clktop_group6/Y      747.89 ^ stream_data[192]$_DFF_P_/CLK
     978.23 ^ stream_data[191]$_DFF_P_/CLK (through clktop_group5 and its tree)
   [INFO RSZ-0032] Inserted 4667 hold buffers.
   final |  0 | 4667 | 0 | +0.2% | -5.414 | -59.521 | stream_data[128]$_DFF_P_/D

Clock tree, second build
------------------------

The builder clones no fixed driver, so the group roots are now fixed while the tree is built and placed again after it, and ``flow/sfu_top/post_cts.tcl`` stops if a clone is found (commit 345389a). The trees then span both strips with two or three levels and leaf wires of up to 300 ps (group 6, 257 sinks, path depth 2 to 3), and hold repair gave up:

.. code-block:: text

   wns max -233.04
   worst slack min -225.61
   [INFO RSZ-0046] Found 4265 endpoints with hold violations.
   final |  2 | 90 | 0 | +0.3% | -174.060 | -22605.465 | cfg_port.core.prm_rdata_q[18]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 90 hold buffers.
   final |  8 | 909 | 137 | 7 | 167 | +0.0% | -74.707 | -463.8 | -1127.2 | 34 | cfg_port.core.prm_rdata_q[241]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Build
     - Setup before repair (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
     - Hold buffers
   * - first, roots cloned
     - -265.0
     - -68.8
     - -225.6
     - -5.4
     - 4,667
   * - second, roots fixed
     - -233.0
     - -74.7
     - -225.6
     - -174.1
     - 90

Synthesis with ABC's area script
--------------------------------

ABC's area script (``ABC_AREA = 1``) maps with ``map``, which aims at the least delay, where the speed script's ``&nf`` recovers area up to the longest path. The top was synthesized once more with it, on the RTL of this build, in a work folder of its own, and both netlists were timed in ``sta`` at SS with the top's SDC, an ideal clock and no wires:

.. code-block:: text

   speed script (this build)   adder sum[1]  arrival 891.3 ps   22,849 cells
   area script                 adder sum[1]  arrival 805.6 ps   24,060 cells
                               worst D path  stats_word[30..34]/D  818.4 ps, slack +73.1 ps

The top's configuration now sets ``ABC_AREA = 1``. No layout of that synthesis has been built.

Next
----

The stream registers want groups of their own in the south strip, one under each partition, each on a root there with its own delay chain tuned to the same target as the north group, so that no tree spans the partition height. Synthesis wants the delay target above. The figures of this record were read from the stage logs and from ``sta`` on the synthesized netlists; no sign-off check was run on these databases.
