Top to GDS, first pass
======================

The top was taken from synthesis to GDS by ``make top-final NUM_CORES=8`` on the flow of commit 74f6042, with the RTL of commit af48109. Its floorplan, placement, clock tree and routing used views of the partition written from the partition's clock-tree database (``make part-cts-views``), so that both levels could be routed side by side, and the routed partition's GDS was merged at the end. It was signed off whole by ``signoff run -j 8 --record signoff/sfu_top.toml``, which times the partitions with the views of the routed partition (``make part-abstract``).

Clock trunk
-----------

The tool's own tree was tried first, with the partitions as macro sinks. It put the eight partition clock pins between 619 and 757 ps at SS and the top's registers between 990 and 1,168 ps (placement parasitics with clock wires on M5), so the partitions' pins were 138 ps apart and the top's registers 178 ps apart. The partitions are now driven by a trunk of the flow's own (``flow/sfu_top/clock_trunk.tcl``):

- ``clk_core`` enters on the south edge below the compute block. A feed of BUFx10 repeaters, about 90 um apart, climbs beside the keep-out to the strip above the partitions.
- There a binary trunk runs in x, each node midway between its two children, so both runs below a node are equally long and every partition pin is reached through the same number of buffers. Pins that the trunk reaches more than 12 ps early take a trim buffer, up to two (``clock_groups.tcl``).
- The top's own registers are grouped by the nearest partition. Each group's root hangs from the trunk buffer that drives its partition, through a chain of BUFx4 delay stages that brings the group's mean arrival to the partition pin's arrival plus the partition's insertion delay from its view (411.7 ps at SS), and the tool builds a local tree for each group.

At the tree stage (placement parasitics, SS):

.. code-block:: text

   clock_groups: u_part_0 clock pin 652.8 ps          clock_groups: u_part_4 clock pin 669.3 ps
   clock_groups: u_part_1 clock pin 653.9 ps          clock_groups: u_part_5 clock pin 660.3 ps
   clock_groups: u_part_2 clock pin 655.0 ps          clock_groups: u_part_6 clock pin 667.1 ps
   clock_groups: u_part_3 clock pin 657.7 ps          clock_groups: u_part_7 clock pin 658.9 ps
   clock_groups: group 3, 16 delay stages, partition pin 656.2 ps, registers 1081.0 ps, target 1067.9 ps
   clock_groups: group 4, 11 delay stages, partition pin 668.4 ps, registers 1078.9 ps, target 1080.1 ps
   clock_groups: group 5, 10 delay stages, partition pin 659.9 ps, registers 1072.9 ps, target 1071.6 ps

The partition pins are within 16.5 ps of each other, against 138 ps from the tool's tree, and every group is within 13 ps of its target. The insertion delay is large, about 1.07 ns at SS to the top's registers, because the feed and the trunk cover about 800 um and the partitions add their own 410 ps.

Timing
------

Before repair at the tree stage the worst setup slack was -248.9 ps, on paths from the sequencer and the control port to the pins of the farthest partitions (``seq_row`` to ``u_part_7`` and ``u_part_0``, ``prm_wdata`` to ``u_part_7``). The sequencer's ``seq_row[3]`` leaves the compute block at 1,169 ps and takes 792 ps over about 500 um of buffered wire to ``u_part_7``, against a partition budget that assumes 400 um. With 5% OCV on about 700 ps of clock path that the two ends do not share, the same paths that met with ideal clocks at placement miss by some 250 ps. Repair after the tree inserted 182 buffers, resized 1,107 cells and inserted 301 hold buffers, and left setup unmet.

This is the reason on record for the first RTL change after the freeze: the ``seq_*`` and ``prm_*`` spines need a register stage near the far partitions, with the stream data delayed to match, as the broadcast spine already has.

Routing
-------

The first global route left 58 gcells over on M2 to M4 in the 1.5 um margin east of ``u_part_7``, where that partition's chain outputs leave its east edge. The keep-out at 62% of the width fixes that margin, because the die and the gap shrink together as it is widened. Global routing now runs with the layers' whole capacity (``flow/sfu_top/pre_grt.tcl``) and ends with no overflow, using 7.9% of the resources. Repair after global routing is skipped at the top (``global_route.env``), because its incremental route stopped on that overflow.

Detailed routing on M2 to M7 ended with no violation after seven iterations, in 1 h 3 min and 12.7 GB on 8 threads, with 388,268 um of wire and 297,658 vias. The whole top took about 1 h 50 min from synthesis to GDS, of which the clock stage took 19 min, most of it repair that could not close the spine paths.

Sign-off
--------

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 78 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 162 pins over; worst seq.sample_k[2]$_DFF_P_/D 1.255 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.28709 ns, in_data[150] to seq.sample_k[6]$_DFF_P_/D; 210 of 7206 endpoints miss
                      fail hold/func/SS: -0.003017 ns, token_data[59]$_DFFE_PP_/QN to token_data[52]$_DFFE_PP_/SI; 2 of 7128 endpoints miss
                      fail output_hold/func/FF: -0.021703 ns, u_part_1/scan_out[3] to scan_out[7]; 89 of 327 endpoints miss
   FAIL  rtl          fail registers: 306 of 2658 registers' next states differ from the RTL
   OPEN  mutants      18 of 30 caught
   PASS  size, placement, design, structure, grid, parasitics, corners, equiv, macros, bench, clocks, constrained,
         exceptions, routing, sdc, gatesim, power, coverage, ir
   PASS  lvs          7 of 7 items passed (metal and vias traced to the cells' and partitions' pins)
   drc                (stopped in this run; see below)

That first run was stopped in ``drc`` with no verdict. The crossings were then listed in ``signoff/sfu_top.toml`` from the drafts it wrote (the control port's four-phase handshake and the two reset synchronizers), and the whole run was made again on a copy of the same results (``build/snapshot/route_1``, named by ``-D top=... -D part=... -D views=...``), with ``signoff run -j 6 --record`` and its own ``--out``. It took 3 h 0 min, of which ``drc`` over 490 of the die's 2,450 windows of 10 um took all but the first 37 min:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 1104 s
   PASS  lvs          7 of 7 items passed, 2230 s
   PASS  drc          3 of 3 items passed, 10821 s
           note: the deck ran on 490 of the die's 2450 windows; --seed draws others
           note: 222796 markers lie in 20 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN sfu_top (not signed off): 24 passed; open: mutants, rtl, slack, electrical, levels

Every miss is on the pending list, so the verdict is OPEN, and the run wrote the top's figures to ``runs/signoff.csv``. Output hold was -2.9 ps at SS, -13.7 ps at TT and -21.7 ps at FF (3, 43 and 89 of 327 outputs). The other misses are in ``signoff/pending``:

- The worst setup paths run from ``in_data[146]`` and ``in_data[150]`` (the row's K in lane 9) to ``seq.sample_k``, whose nets carry slews of over 1.2 ns. Skipping repair after global routing left these long nets unbuffered after repair at the tree stage had taken buffers out, and the same nets give 162 of the slew misses. Repair after global routing must come back at the top, with the overflow east of ``u_part_7`` dealt with another way.
- The spine paths to the far partitions described above.
- Output hold on stream and scan outputs that pass straight from partition pins to top pins.

Flat timing
-----------

``make flat-sta`` (``scripts/flat_sta.tcl``) linked the top with the partition netlist and each copy's parasitics, from the whole runs of both levels:

.. code-block:: text

   flat_sta func slow: setup -250.9 ps, hold -92.9 ps, port registers within 61.5 ps of their mean, 3 checks failed
   flat_sta func fast: setup -32.3 ps, hold -68.1 ps, port registers within 45.5 ps of their mean, 3 checks failed
      u_part_0: 317 port registers, clk_core at 856.4 to 921.1 ps
      u_part_4: 380 port registers, clk_core at 893.7 to 958.5 ps
      u_part_6: 380 port registers, clk_core at 898.9 to 963.7 ps

The partitions' port registers arrive between 854 and 964 ps at SS, while the top's sequencer registers arrive near 1,105 ps. The groups were tuned to the partition pin plus the view's ``max_clock_tree_path`` (411.7 ps), which is the latest register of the partition, while its port registers sit at a mean of 331 ps from its pin in the partition's own sign-off. The groups are therefore at least 80 ps late by construction, which costs setup on the top-to-partition paths and gives the flat hold misses into the top's input registers. The groups' target should be the partition's mean port register arrival. The two ``shift`` runs of the flat timing were stopped, when the four sessions together ran the machine out of memory beside the top's sign-off run, and have not been run again.

Not run: any ECO at the top.

