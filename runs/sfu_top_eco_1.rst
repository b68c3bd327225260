Top: final stage of the sixth build, and its repair on the routed database
==========================================================================

.. image:: images/sfu_top_eco_1.png
   :width: 100%

The picture (``make image-top IMAGE=6_final.odb``) is the final layout after the repair: partitions hatched, the keep-out red, the evaluator (orange), sequencer (blue), broadcast (green) and control port (purple).

The sixth top build (``runs/sfu_top_grt_5``) was routed with no violation. ``make top-final PART_VIEWS_TARGET= NUM_CORES=6`` (commit 28294fc) then wrote its GDS with the routed partition's layout merged in, and the first sign-off of its timing and logic groups showed what the build's own view had not: the top's earlier stages time the partitions with the views of the partition's clock-tree stage, and sign-off with the routed partition's views.

Sign-off of the routed top before the repair
--------------------------------------------

``signoff run -j 6 signoff/sfu_top.toml --only timing`` and ``--only logic`` (commit 28294fc, own ``--out`` each):

.. code-block:: text

   OPEN  slack        25 of 30 items passed
         fail setup/func/SS: -0.07474 ns, part_rst_n[0]$_DFF_P_/QN to u_part_0/rst_core_n; 31 of 10615 endpoints miss
         fail hold/func/TT: -0.007155 ns, stream_data[43]$_DFF_P_/QN to u_part_1/in_data[11]; 6 of 10537 endpoints miss
         fail hold/func/FF: -0.036966 ns, stream_data[43]$_DFF_P_/QN to u_part_1/in_data[11]; 177 of 10537 endpoints miss
         (shift the same, 180 endpoints at FF)
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst place11264/A 0.3417 ns (at most 0.32)
   OPEN  rtl          5 of 6 items passed
         fail registers: 220 of 4379 registers' next states differ from the RTL
   PASS  parasitics, corners, size, equiv, structure, crossings

The evaluator's mean path, -25.3 ps after global routing, met. Flat timing of the same layout (``scripts/flat_sta.tcl`` on those outputs and the partition's sign-off outputs) failed setup by 183.9 ps at SS and hold by 45.8 ps at FF, with the port registers of all partitions within 29.3 ps of their mean (limit 30).

Causes
------

Hold. Each register group's clock was set at the slow corner to its partition's clock pin plus the partition's port-register latency (``flow/sfu_top/clock_groups.tcl``). Timed one mode and corner a session with the routed partition's views, the stream registers of the south groups 8 to 15 launch into the partitions' stream inputs too early at FF, by the following worst hold slack on the paths they launch, while those paths keep 240 ps or more of setup at SS and the registers' data inputs 69.6 ps or more of hold at FF (a session of one corner, the sign-off's parasitics):

.. code-block:: text

   group   registers   hold of launched paths, FF   setup of launched paths, SS
   8       32          -27.4                        465.8
   9       32          -37.0                        508.2
   10      33          -27.5                        497.4
   11      31          -19.6                        501.0
   12      32          -27.3                        240.0
   13      32          -36.4                        508.6
   14      32          -29.9                        517.3
   15      32          -30.8                        514.5

The stage's own view after global routing had read hold as met (+10.9 ps), with the clock-tree views of the partition and estimated wires; why it read these paths 40 to 50 ps better than sign-off was not traced further. The routed view's hold constraint at ``in_data[11]`` at FF is 136.1 ps against 153.3 ps in the clock-tree view, so the views alone do not explain it. The other hold misses are 13 answer registers of ``u_part_5`` (``cfg_port.core.prm_rdata_q``, -17.2 ps at FF).

Setup. Two families. The parameter spine's far end: ``cfg_port.core.prm_wdata`` at the west end to ``prm_wdata_q`` beside partitions 6 and 7, 0.83 ns of buffered wire, with the launch clock (group 2) 128 ps later than the capture (group 7), -58.7 ps; the answers come back the other way (``prm_rdata_q`` of group 7 to ``cfg_port.core.access_rdata``, -11.6 ps), so the round trip is short of time in both directions and no clock skew mends it. And the reset of ``u_part_0``: synthesis merged ``seq.result_reset_delay[0]`` into ``part_rst_n[0]``, since both load ``core_rst_n`` and neither has a reset, so the register that feeds ``u_part_0``'s ``rst_core_n`` also feeds the sequencer and sits between them, 0.76 ns of wire away, with a 532 ps edge at the partition's pin (-74.7 ps).

Flat timing. The partition's views are written without a driving cell, so their input constraints hold for a sharp edge. The 532 ps edge at ``rst_core_n`` made the partition's own input buffer take 323 ps, so flat timing read -183.9 ps where the views read -74.7; likewise ``prm_valid_q[5]`` into ``u_part_5`` (205 ps at the pin, -63.1 ps flat). The flat hold misses are the same stream paths as above, 9 ps worse than in the views.

Slew. ``place11264/A``, at the far end of a 130 um wire from a BUFx5 (35 fF of wire), 341.7 ps against 320.

RTL comparison. The 220 registers that differ and the 28 without a partner come from the same merging: flat synthesis folds reset-less registers whose next state equals another register's (``seq.seq_k`` into ``seq.row_k``, both loading ``beat_k`` on ``sample_valid``; ``seq.result_reset_delay[0]`` into ``part_rst_n[0]``) or a constant. From independent start states a merged netlist differs for a cycle, so the comparison cannot pair them, and the result valid and end delay chains behind ``seq.result_reset_delay`` differ with them. Listed as moved registers (``[[retimed]]`` in ``signoff/sfu_top.common.toml``: the 28 bits named only in the RTL and ``seq.result_reset_delay``), the comparison passes, 6 of 6 items, with what they feed resting on the random runs; listing only the 28 left the 220 differing, and listing the two delay chains as well was not needed.

The repair, ``make top-eco``
----------------------------

A stage on the route stage's database before fill, like the partition's hold repair, timed with the routed partition's views (``PART_VIEWS`` set to the partition's results): extraction in a session of its own, hold tables one mode and corner a session (the typical corner with the partition's typical view), then one round (``eco/round.tcl``) with these edits, in order:

- ``eco/hold_snapshot.tcl``: this session's hold and setup slack at every table endpoint.
- ``eco/clock_skew.tcl``: delay stages between a group's chain and its root, as many as the worst launched hold needs at 13 ps a stage at FF, where the paths the stages worsen can bear them: the setup of what the group launches out of the group, timed path by path, keeps 30 ps at 28 ps a stage; a captured input from outside the group that the stages put under the margin must have the setup slack for the hold buffers it will then need. Paths inside the group keep their slack. All eight south groups took stages, 25 in all (2 to 4 each); group 5 (the answer registers) was refused.
- ``eco/setup_sizing.tcl``: ``repair_timing -setup`` on the extracted wires, 95 instances resized (35 up, 60 Vt swaps), worst setup in the round's view -74.7 to +20.1 ps. ``repair_design`` is left out: with read parasitics and no estimate it repairs against wire-load models, and in a trial it inserted 58 buffers for 63 slew misses where sign-off found one.
- ``eco/pin_slew.tcl``: partition input pins whose edge is over 100 ps and whose setup slack is under half the edge plus 20 ps, 3 of the 260 pins over 100 ps: the net's driver made stronger (9 resizes), then a BUFx4 at the pin where the edge stays over 300 ps (``u_part_0/seq_row[0]`` 618 ps and ``u_part_0/rst_core_n`` 515 ps, each then under 18 ps). ``u_part_5/prm_valid`` (199 ps) kept no buffer: its driver went to INVx8 (152 ps).
- ``eco/slew_fix.tcl``: ``place11265`` from BUFx5 to BUFx8.
- ``eco/hold_shift.tcl``: the tables moved by what the edits changed (1,005 endpoints).
- ``eco/hold_fix.tcl``: 45 buffers in front of the 22 endpoints left under 5 ps.

.. code-block:: text

   eco: before
   worst slack max -74.74
   worst slack min -36.97
   clock_skew: group 9, 32 registers, launched hold short by 41.97 ps: 4 stages; captured hold 25.96 -> -34.04 ps (30 inputs fed from the group only left out, 1 to take buffers), launched setup 508.25 -> 396.25 ps
   clock_skew: group 12, 32 registers, launched hold short by 32.34 ps: 3 stages; captured hold 24.08 -> -20.92 ps (30 inputs fed from the group only left out, 1 to take buffers), launched setup 222.82 -> 138.82 ps
   clock_skew: 8 groups given stages, 25 in all
   final |  0 |  95 |  0 |  0 |  3 | +0.0% |  20.107 |  0.0 |  0.0 |  0 | stats_eval.row_token\[55\]$_DFFE_PP_/D
   pin_slew: 2040 partition input pins timed, 260 over 100 ps, 3 of them with too little setup slack for it
   pin_slew: u_part_5/prm_valid: edge 198.5 ps, setup 35.4 ps; driver INVx8_ASAP7_75t_L: 152.3 ps, 63.1 ps
   slew_fix: place11264/A: driver place11265 is now BUFx8_ASAP7_75t_R
   hold_shift: 1005 endpoints moved by the edits, hold by up to 165.84 ps; 6 tables written
   hold_fix: 6 tables, 15195 endpoints read, 22 under 5 ps given 45 buffers
   eco: 264 nets changed, 192 routed nets to route again
   [INFO DRT-0199]   Number of violations = 1678.   (iteration 0, 21.9 min)
   [INFO DRT-0199]   Number of violations = 165.    (iteration 1, 23.9 min)
   [INFO DRT-0199]   Number of violations = 140.    (iteration 2, 1.8 min)
   [INFO DRT-0199]   Number of violations = 4.      (iteration 3, 1.6 min)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max 9.43
   worst slack min 1.43

The stage took 1 h 15 min on six threads (commit f2ffd3f), 49.6 min of it detailed routing at 14.5 GB. Wire length went from 411,931 to 411,812 um and vias to 353,658.

Rounds that were stopped or replaced
------------------------------------

- The first read the captured inputs' hold by the database's escaped names, found none of the bracketed ones, and so put 22 stages on seven groups while their scan inputs from other groups lost up to 60 ps of hold; it was stopped in detailed routing, and the script now fails if a group's inputs are not found in the tables.
- The second counted every captured input as losing the stages' delay, refused all eight groups because of their scan inputs, and left 177 stream endpoints to delay buffers in the 6.5 um strip under the partitions; it was stopped before routing. The third was stopped before its edits, to add the partition pin buffers.
- The fourth routed with no violation (``eco: after`` setup -46.7 ps, hold +1.2 ps). Its sign-off of the timing group (``--only timing``, own ``--out``) passed hold at every corner in both modes, and slew, and failed setup on one path and the port registers' clock skew: it had buffered ``u_part_5/prm_valid``, whose 199 ps edge then cost the buffer's 90 ps at SS (-46.7 ps), and it had given group 12 no stages, because an endpoint's slack came from another launch. With 7 of the 8 south groups delayed, group 12's 32 registers stood 92 ps before the mean of the 266 port registers (limit 46.9 ps). Before the repair 257 of the 266 had been over, the south groups some 90 ps early at every corner: the stages that mend hold also bring the stream registers to their partitions' port registers. The fifth, with the pin buffer limited to edges over 300 ps, was stopped to time the launched setup path by path, which let group 12 take its stages.

Flat timing of the fourth round (``scripts/flat_sta.tcl`` on its sign-off outputs): setup -79.2 ps at SS on ``prm_valid_q[5]`` into ``u_part_5`` (15 endpoints), hold -21.9 ps at FF in ``shift`` on ``scan_in`` into the partitions' first scan registers (31 endpoints) and 0.0 ps on one endpoint at SS; the port registers of all partitions within 29.5 ps of their mean. ``u_part_5/prm_valid``'s register is clocked by group 3 and placed far from partition 5, and its path reads 32 ps worse flat than in the views even with a sharp edge.

Banned masters. ``make check-targets`` on the final databases found three BUFx12f (``place10682``, ``place11090``, ``place11152``), which the kit update bans and the flow bars: the round's session reads the database and its Liberty only, and so ``repair_timing`` had no barred list. ``eco/setup_sizing.tcl`` now sets it (commit 2ee9603); the layout under sign-off was made before that change.

Sign-off of the repaired top
----------------------------

The whole run of this layout: ``make signoff-top PART_VIEWS_TARGET= NUM_CORES=6`` (``signoff run -j 8 --record``, own ``--out build/signoff/sfu_top``), started at commit 61a1599 with the setup, hold and slew rows removed from ``signoff/pending``. The verdicts:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  clocks       14 of 16 items passed
         fail port_skew/func/TT/clk_core: 0.051631 ns (at most 0.04685), cfg_port.core.prm_rdata_q[255]$_DFF_P_/CLK at 0.7809, mean 0.7292; 1 of 266 port registers over
         fail port_skew/func/FF/clk_core: 0.055726 ns (at most 0.04685), cfg_port.core.prm_rdata_q[255]$_DFF_P_/CLK at 0.6595, mean 0.6038; 92 of 266 port registers over
   PASS  lock, size, placement, structure, grid, design, parasitics, equiv, corners, crossings, macros, exceptions,
         bench, constrained, sdc, routing, gatesim, coverage, power, rtl, ir, mutants, lvs, drc, levels, goals

Worst slack, each mode and corner (``worst`` in each ``sta.tsv``):

.. code-block:: text

   mode   corner   setup (ps)   hold (ps)
   func   SS         +9.4        +16.3
   func   TT       +190.7         +8.8
   func   FF       +256.7         +4.8
   shift  SS       +101.1        +16.3
   shift  TT       +282.2         +8.8
   shift  FF       +389.7         +4.8

The port registers' clock skew. The mean is that of every ``clk_core`` sink. The stream registers' stages were counted for hold at FF at 13 ps a stage and take about 25 ps at SS, so at SS the stream registers stand within the window (0.918 to 0.965 ns against a mean of 0.943) and at FF three south groups stay 48 to 52 ps before the mean (0.552 to 0.556 ns against 0.604). ``cfg_port.core.prm_rdata_q[255]``, on a group 5 leaf at the east end, stands after the mean by 45.7 ps at SS, 51.6 at TT and 55.7 at FF. Before the repair 257 of the 266 were over at every corner, the stream registers 90 ps before the mean. The row ``sfu_top:clocks:port_skew/*`` in ``signoff/pending`` now holds it.

For the next round (commit after this record), ``eco/clock_skew.tcl`` also counts each group's stages for the window: a group whose registers take data from an input port takes the count that puts them inside the window less 5 ps at both corners of the round's session, if one is at or above its hold count. ``eco/port_clock.tcl`` moves the clock pin of a port register later than the window less 5 ps one level up its tree. Tried in a session on the route stage's database (not routed): groups 11, 14 and 15 take one stage more than before (3, 4, 4; 28 in all), and ``prm_rdata_q[255]`` (44.9 ps after the mean at SS and 55.2 at FF in that session) moves from its leaf net to the net above it, the one port register of the 122 registers that stand later than that. That round (``make top-eco``, six threads, with the barred list in the setup repair) routed with no violation and read setup +9.5 ps and hold -7.7 ps in its own view after routing; the hold miss is not yet traced, and its final stage and sign-off were not run.

The run ended after 2 h 7 min with ``SIGNOFF FAIL sfu_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record``. ``drc`` passed on 490 of the die's 2,450 windows (1 h 53 min), and ``levels`` and ``goals`` passed. The verdict is FAIL rather than OPEN because the pending row for the port-register skew was written while the run went on, after it had read the list. ``--record`` wrote its 15 figures to ``runs/signoff.csv`` (power 291.3 mW, wire 411,810 um). The three BUFx12f (above) are in this layout, so ``make check-targets`` fails on it, and the next ``make top-eco`` builds a layout without them, on which the whole run has to be made again.

Own checks on the final databases of this layout: ``make scan-flush`` passes (71,971 flops on 36 chains, 284,396 register values over 4 patterns, 0 wrong), ``make fourstate`` passes (2,046 ``clk_core`` and 192 ``clk_cfg`` edges, 16 results), and ``make check-targets`` passes every target but the banned masters (763,773 placed cells, 1.01 times the corrected plan; SLVT 0%; keep-out clear). Flat timing of this layout (``make flat-sta-*`` on the whole run's outputs, two sessions at a time after four beside the run had run the machine out of memory):

.. code-block:: text

   flat_sta func slow:  setup -1.2 ps,  hold 0.7 ps,   port registers within 29.4 ps of their mean, 1 checks failed
   flat_sta func fast:  setup 278.7 ps, hold -21.6 ps, port registers within 27.0 ps of their mean, 1 checks failed
   flat_sta shift slow: setup 101.1 ps, hold 0.7 ps,   port registers within 29.4 ps of their mean, all checks passed
   flat_sta shift fast: setup 389.7 ps, hold -21.6 ps, port registers within 27.0 ps of their mean, 1 checks failed

The setup miss is ``prm_valid_q[5]`` into ``u_part_5`` (3 endpoints; -79.2 ps in the previous round, whose pin buffer this round left out in favour of an INVx8 driver). The hold misses are ``scan_in`` into the partitions' first scan registers (-21.6 ps into ``u_part_4``, 15 endpoints in all) and ``in_row_end`` into ``seq.sample_row_end`` (-4.7 ps), paths that the views read as met.
