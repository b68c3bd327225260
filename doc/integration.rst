Integration notes
=================

These notes are for the chip team that places the unit and drives it. The ports, registers and transfer rules are in the interface description, and the function in the specification.

Driving the stream
------------------

The compiler places every beat, and the unit never stalls. A tile of T rows (1 to 128) is streamed once as pass 1 and once more, in the same row order and with the same row lengths, as pass 2. Rows are 16 to 512 beats long. The first pass-2 beat of a row must come at least 112 cycles after the last pass-1 beat of the same row, so a tile of T rows of B beats streamed back to back needs idle cycles between its passes only when (T - 1) B is under 111. Results appear 21 cycles after each pass-2 beat, in both modes.

Programming
-----------

A tile's settings are written to ``MODE``, ``ROWS`` and ``EPSILON`` in any order, then ``COMMIT`` is written with 1. The next tile takes them at its first beat, and ``COMMIT`` reads 0 from then on. A tile that starts before ``COMMIT`` is written keeps the previous settings. Gamma and beta are loaded by writing the first address to ``PRM_ADDR`` and then 32-bit slices to ``PRM_DATA``, four to a word, with the address advancing by itself. Each access to a core-side register takes a few cycles of both clocks, so a whole load of 8,192 elements into one partition takes about 4,096 accesses.

After a core reset the settings are back at their reset values and must be written again, while gamma and beta are kept. ``STATUS.CORE_RESET`` shows when the core is in reset, and accesses to core-side registers wait without acknowledge until it leaves.

Clocks and timing
-----------------

``clk_core`` (937 ps) and ``clk_cfg`` (10 ns) are asynchronous. The stream budgets are 420 ps input delay and 375 ps output delay, and the control port has 5 ns each way. Budgets count from the mean clock arrival at the unit's port registers, so the chip's clock tree must balance those registers against the neighbouring memory slices. The unit's own tree is meant to keep its port registers within 30 ps of their mean.

Inside a partition the mean clock arrival at the port registers, from the partition's ``clk_core`` pin, is 331 ps at SS, 238 ps at TT and 186 ps at FF (``runs/sfu_part_route_1``). At the top, ``clk_core`` enters below the compute block beside the keep-out and climbs to a binary trunk of repeaters along the north strip, which reaches every partition pin through the same number of buffers, each pin behind trim buffers of its own. The top's own registers are grouped by the nearest partition, and each group hangs from that partition's trunk buffer through a delay chain that brings the group's mean to the partition pin's arrival plus the 331 ps of the partition's port registers, so that both ends of every path between the levels are clocked together. The trims and chains are set at the clock stage from placement estimates and set again after global routing from the global routes, which moved the groups by 40 ps or more. In the second top layout at global route, the partition pins arrived at 651 to 662 ps from the ``clk_core`` pin at SS and every group within 17 ps of its target (``runs/sfu_top_route_2``), so the unit's insertion delay to its port registers is about 0.99 ns at SS.

Test
----

Scan shift runs both clocks at 10 ns with ``scan_en`` high. There are 36 chains: chain 4k+j is chain j of partition k, chains 32 to 34 hold the top's ``clk_core`` flip-flops and chain 35 its ``clk_cfg`` flip-flops. Every chain lies in one clock domain. The kit's scan flip-flop has only an inverted output, so a chain's output is inverted once for each flip-flop it passes.

Placement and power
-------------------

The die is 977.4 x 240.84 um with its long side south. The stream pins are on the south edge, each partition's 64 stream bits directly below it, and the clock, reset and stream controls below the compute block. The control port and its clock and reset are on the west edge, and the scan pins on the north edge. The 30 x 30 um keep-out for the thermal sensor and process monitor is centred at 62% of the width and 40% of the height and holds no cell and no metal on M1 to M7. The unit routes signals up to M7. Its supply straps run on M8 and M9, with the M9 straps as its supply pins, and its static IR drop budget is 2% at the top and 1% inside each partition.
