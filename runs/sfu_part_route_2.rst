Partition to GDS, second pass
=============================

The second pass mends the misses of :doc:`sfu_part_route_1` at their causes in the flow. It was built from an empty build folder by ``make part-cts-views part-abstract NUM_CORES=8`` on the flow of commit 7b535ee, with the partition RTL unchanged since commit af48109, in 2 h 48 min (synthesis 6 min, placement 17 min, clock tree 10 min, global route 17 min, detailed route 1 h 44 min in 26.5 GB), and signed off whole by ``signoff run -j 8 signoff/sfu_part.toml --out build/signoff/sfu_part_route_2`` (30 min).

Causes and fixes
----------------

The broadcast input registers' late leaf was made after the tree, not by it. The tree builder clustered the 670 sinks of the register tree into leaves of at most 20 within 50 um (80 clusters), and ``clknet_leaf_59_clk_core_regs`` got the 15 ``bcast_*_q`` registers, 35 fF, which it balanced. ``flow/common/post_cts.tcl`` then hung the statistics SRAM's clock pin (25 fF) on the nearest leaf, which was that one, and its 60 fF made it 60 ps late with 68 ps of slew. Each SRAM clock pin now gets a leaf buffer of its own, a copy of the nearest leaf's buffer on that leaf's parent net, and the script stops if an SRAM pin is left on a register leaf:

.. code-block:: text

   post_cts: sram_gb\/ram/clk on sram_clkbuf_sram_gb_ram_clk (BUFx10_ASAP7_75t_L), beside leaf clknet_leaf_59_clk_core_regs under clknet_3_3_0_clk_core_regs
   post_cts: sram_stats\/ram/wclk on sram_clkbuf_sram_stats_ram_wclk (BUFx10_ASAP7_75t_L), beside leaf clknet_leaf_42_clk_core_regs under clknet_3_6_0_clk_core_regs
   post_cts: sram_stats\/ram/rclk on sram_clkbuf_sram_stats_ram_rclk (BUFx10_ASAP7_75t_L), beside leaf clknet_leaf_42_clk_core_regs under clknet_3_6_0_clk_core_regs

The two slew misses (359 and 352 ps, one a clock gate's enable) came from repair on estimated wires, which stopped at the limit while the routed and extracted wires were up to 12% slower. Repair now aims 20% under the slew limit and 10% under the capacitance limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` in ``flow/common/platform.mk``).

The SRAMs are placed on the M4 track grid by query at macro placement (``flow/sfu_part/macros.tcl``, ``sram_gb`` moved up by 0.024 um), and the power grid script takes the strap via stacks and their M3 and M4 pads out of the strip in front of each SRAM pin edge (``flow/sfu_part/pdn_sram_edge.tcl``), so placement, both routers and the final stage all see the final layout. The stage before detailed routing only checks it:

.. code-block:: text

   pre_drt: 2 SRAMs on the M4 tracks, no strap via in front of their pin edges

Clock tree repair fixed 118 setup endpoints and inserted 2,683 hold buffers, global routing used 24.2% of the M2 to M6 resources with no overflow, and detailed routing ended with no violation after six iterations with 406,898 um of wire and 851,288 vias.

.. image:: images/sfu_part_route_2.png
   :width: 300

The picture is drawn from the final database by ``flow/common/layout_image.py``: lane 0 in blue, lane 1 in orange, the chain hop in green, the two SRAMs on the east edge.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row sfu_part:electrical:slew/*: remove the row
   OPEN  slack        fail hold/func/FF: -0.001864 ns (at least 0), seq_beat[4] to seq_beat_q[4]$_DFF_P_/D; 6 of 17051 endpoints miss
                      fail hold/shift/FF: -0.005305 ns (at least 0), scan_in[0] to prm_rdata[8]$_SDFF_PN0_/SI; 7 of 25524 endpoints miss
   FAIL  clocks       fail pending/port_skew/*: nothing fails under the pending row sfu_part:clocks:port_skew/*: remove the row
                      fail pending/slew/*: nothing fails under the pending row sfu_part:clocks:slew/*: remove the row
   SIGNOFF FAIL sfu_part (not signed off): 26 passed; failed: clocks, electrical; open: slack

Every check passed but slack. The three rows of the pending list for the port skew, the clock slew and the signal slew failed only because nothing fails under them any more, and they were removed. The three checks were then run again with the shortened list (``signoff run -j 4 signoff/sfu_part.toml --only slack,clocks,electrical``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 371 s
   OPEN  slack        34 of 36 items passed, 371 s
   PASS  clocks       10 of 10 items passed, 885 s
   SIGNOFF PARTIAL sfu_part (not signed off): 2 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup slack, ``func``, SS / TT / FF
     - +27.7 / +201.3 / +249.5 ps
     - +16.2 / +165.3 / +224.6 ps
   * - Hold slack, ``func``, SS / TT / FF
     - -9.4 / -2.7 / -6.1 ps
     - +1.7 / +1.0 / -1.9 ps
   * - Hold slack, ``shift``, FF
     - -6.1 ps
     - -5.3 ps
   * - Port register skew, SS / TT / FF (limit 46.9)
     - 60.8 ps at SS
     - 36.8 / 33.5 / 32.0 ps
   * - Clock slew, TT (limit 60)
     - 67.9 ps
     - 45.7 ps
   * - Worst signal slew, SS (limit 320)
     - 359.4 ps
     - 303.0 ps
   * - Clock arrival at the port registers, SS / TT / FF
     - 331 / 238 / 186 ps
     - 333 / 239 / 187 ps
   * - Cells after synthesis, logic cells, registers
     - 82,934, 77,945, 8,456
     - 82,918, 77,945, 8,456
   * - Cell area, wire
     - 11,777 um2, 399,683 um
     - 11,754 um2, 406,898 um
   * - Power, workload at 937 ps (TT)
     - 34.6 mW
     - 34.7 mW, 14.4 mW of it in the SRAMs
   * - Static IR drop (limit 1%)
     - 0.88%
     - 0.80% (VDD), 0.75% (VSS)
   * - Mutants, all and control
     - 86.7% and 95.0%
     - 86.7% and 95.0%
   * - Coverage, lines and branches
     - 99.6% and 97.9%
     - 99.6% and 97.9%
   * - DRC, LVS, gate simulation, equivalence, RTL comparison
     - pass
     - pass (DRC on 51 of 253 windows, LVS by tracing metal to pins)

The hold misses left are on input-port paths at FF, the ``seq_beat`` inputs in ``func`` and ``scan_in[0]`` in ``shift``, by 1.9 and 5.3 ps. The flow repaired hold with a 10 ps margin after the tree and after global routing, and routing took more than that margin on these paths. They are what the repair on the routed database is for, which mended them in timing but whose detailed routing did not converge (``runs/sfu_part_eco_1``).

Timing at the kit update's capacitance
--------------------------------------

Extraction of this database with the scaled rules of ``runs/kit_update`` is the first step of the kit-update ECO, whose figures are given in ``runs/sfu_part_kit_eco_1``.
