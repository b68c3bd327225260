Top with the evaluator's units kept as modules, stopped in the repair after global routing
=========================================================================================

The fifth top build takes the synthesis of commit f18a3f1: the top flat, but for the evaluator's adder, multiplier, polynomial and mean units, which are kept as modules so that ABC maps each for its own longest path (``runs/sfu_top_grt_4``). Clock structure, RTL and partition views are those of the fourth build. It was built with ``make top-route PART_VIEWS_TARGET= NUM_CORES=6`` and stopped during the timing repair after global routing, which had stood at the same worst path for over a thousand iterations. Figures are read from the stage logs; no sign-off check was run.

Placement
---------

.. code-block:: text

   kit wires: setup WNS -88.5 ps, TNS -365.9 ps, hold WNS -16.2 ps     (fourth build: -78.1 ps, TNS -5,253.0 ps)
   -88.5     6      scan_en                                   u_part_0/scan_en
   -31.6     23     stats_eval.adder_a[14]$_DFF_P_/QN         stats_eval.adder/adder.add_smaller[3]$_DFF_P_/D
   -23.9     6      u_part_7/prm_rdata[23]                    cfg_port.core.prm_rdata_q[247]$_DFF_P_/D

The evaluator's total negative slack fell from 5,253 to 366 ps. The scan enable paths are long wires that sign-off holds constant in the functional mode; repair shortens them.

Clock tree
----------

The groups were set as in the fourth build (north chains of 3 to 14 stages, south chains of 20 to 21). After the tree, repair left setup at -41.2 ps on 27 endpoints, the worst ``cfg_port.core.prm_rdata_q[247]``, and hold repair put 5,498 buffers on 3,887 endpoints:

.. code-block:: text

   final |  4 | 447 | 82 | 4 | 63 | +0.0% | -41.228 | -18.0 | -75.1 | 27 | cfg_port.core.prm_rdata_q[247]$_DFF_P_/D
   final |  0 | 5498 |  0 | +0.2% | 20.029 | 0.000 | seq.epsilon_pending[12]$_SDFFE_PN0P_/SI

Global routing
--------------

Repair after global routing found 373 setup endpoints and 112 slew misses. Its total negative slack fell from -1,811.5 to -496.3 ps, while the worst path stayed at -102.4 ps, on the same register, from iteration 330 to iteration 1,046, when the build was stopped.

Cause
-----

``cfg_port.core.prm_rdata_q`` holds each partition's answer to a parameter read, registered beside the partition before the control port merges the eight (commit 2f31bef). With the top synthesized flat, these registers are named ``cfg_port.core.*`` and so fall under the placement guide that holds the control port at the west end of the north strip for the first placement. The register of ``u_part_7``, at the east end, then stays far from the partition pins that feed it, although the partition's output budget leaves the top only 420 ps from those pins to the register. ``flow/sfu_top/guides.tcl`` now puts each partition's 32 answer registers beside that partition's parameter pins, at its east end in the north strip, for the first placement, and lets an instance join only the first guide that takes it. Held there by eight regions of 24 or 48 by 10 um, the skip-io placement diverged twice (GPL-0307, then GPL-0305), so the registers are set on a grid in their box and held fixed for that placement only; the next placement starts from there and is free to move them.

Sixth build, placement
----------------------

The sixth build starts from placement with that change. After placement every one of the 20 worst paths at the slow corner is a scan enable path, which sign-off holds constant in the functional mode, and every other register path has more than -26.9 ps before repair:

.. code-block:: text

   kit wires: setup WNS -107.2 ps, TNS -406.8 ps, hold WNS -16.2 ps
   -107.2    6      scan_en       u_part_0/scan_en
   -27.0     10     scan_en       stream_data[1]$_DFF_P_/SE

Sixth build, clock tree and global routing
------------------------------------------

.. image:: images/sfu_top_grt_6.png
   :width: 100%

After the tree, repair met setup (+3.9 ps in the stage's view, ``stats_eval.stats_word[0]`` the worst) and hold repair put 5,593 buffers on 3,775 endpoints. After global routing, the partition clock pins stood at 645.4 to 665.1 ps and the register groups 1 to 15 within -10.7 to +11.2 ps of their targets; repair took setup to -22.8 ps on 39 endpoints and hold repair added 1,369 buffers on 824 endpoints:

.. code-block:: text

   final |  2 | 436 |  39 |  1 | 24 | +0.0% |   3.874 |   0.0 |    0.0 | 10 | stats_eval.stats_word[0]$_DFFE_PP_/D   (tree)
   final |  0 | 592 | 110 |  6 | 72 | +0.0% | -22.811 | -57.2 | -160.9 | 39 | stats_eval.stats_word[0]$_DFFE_PP_/D   (global route)
   tns max -202.60
   wns max -25.29
   worst slack min 10.85

A session on the global-routed database (slow corner, global-route parasitics) found 20 failing endpoints, every one a bit of ``stats_eval.stats_word`` at -25.3 ps, the evaluator's mean path, and no hold endpoint under 5 ps at the fast corner. The spines, the stream and the answer registers meet. Sixth build, detailed routing
-----------------------------

``make top-route`` then routed the sixth build with no violation in 1 h 12 min on six threads (12.8 GB at its peak), and found no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12120.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 1817.    (iteration 1, 27.6 min)
   [INFO DRT-0199]   Number of violations = 1153.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 411662 um.
   Total number of vias = 353103.

.. image:: images/sfu_top_route_6.png
   :width: 100%

The picture (``make image-top IMAGE=5_route.odb``) is the routed database. Its final stage, GDS and whole sign-off run have not been made, so no timing of the routed top is on record.

The failing path at global routing (slow corner) starts at ``stats_eval.mean_adder/normalized_4[4]`` and runs through a NOR2 and eleven alternating NAND3x2 and NOR3x2 cells, a carry-style chain in the mean unit, then through 18 more cells, two of them buffers, into ``stats_eval.stats_word[0]``: 881 ps of data path. The capturing register's clock arrives 129.5 ps before the launching one's, of which clock reconvergence pessimism gives back 95.4 ps. A shorter structure for that chain in the RTL, or the capturing leaf clocked later, would each cover the 25.3 ps; neither has been tried.
