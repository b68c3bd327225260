Colville-SFU specification
==========================

Colville-SFU is the softmax and layer-norm unit of one 16-lane group of a tensor streaming inference processor. It takes a stream of BF16 rows, 16 elements per beat, and returns each row normalized, either as a base-2 softmax or as a layer norm with gamma and beta. A row is streamed twice. Pass 1 gathers the row's statistics, and pass 2 returns the normalized row. The compiler times every beat, so the unit never stalls and never pushes back. The chip holds twenty units, one for each group of 16 lanes.

The unit is built in ASAP7 at 1.067 GHz (``clk_core``, 937 ps). It has two levels. The partition ``sfu_part`` holds two lanes, a chain hop and two SRAMs, and is hardened once and placed eight times. The top ``sfu_top`` holds the eight partitions, the sequencer, the statistics evaluator, the broadcast, the control port and the pins. Ports, registers and transfer rules are given in the interface description.

Number formats
--------------

Stream data, gamma and beta are BF16 (1 sign bit, 8 exponent bits, 7 fraction bits). Epsilon is FP32. Accumulation is in FP32 with rounding to nearest even. Results are rounded to BF16, to nearest even.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Handling
   * - Subnormal input, gamma, beta or epsilon
     - Read as zero of the same sign.
   * - Result below 2^-126 in magnitude
     - Returned as zero. The unit tests after rounding, and the acceptance rule takes either side of 2^-126.
   * - Zero result
     - The sign of a zero result is free.
   * - Result above the largest BF16 value
     - Rounded as usual, which gives infinity.
   * - NaN result
     - Always the quiet NaN 0x7FC0.
   * - Softmax input outside [-32768, 32767]
     - A finite value is replaced by the nearest bound. A -inf element contributes zero and returns 0.
   * - Softmax row with a NaN or +inf
     - Every output of the row is NaN. A row of only -inf elements also returns NaN.
   * - Layer-norm row with a NaN or an infinity
     - Every output of the row is NaN. So is every output of a row whose var + epsilon, as the evaluator forms it in FP32 (D + m^2 epsilon), is zero, negative or NaN. This includes a row whose squares (x - K)^2 fall below 2^-126 under an epsilon of zero. An infinite epsilon gives beta.
   * - Layer-norm row or epsilon out of range
     - The result is free for a row in which some |x - K| is 2^54 or more, and for an epsilon of 2^108 or more.
   * - Infinite or NaN gamma or beta
     - IEEE arithmetic for that element alone.

Softmax
-------

Softmax inputs are base-2 logits, because the producer folds log2(e) into its output scale. The result for element *i* of a row of N elements is

   y_i = 2^x_i / sum_j 2^x_j.

Pass 1 keeps, in each lane, a running maximum M rounded up to an integer and the sum S of 2^(x - M). When a new element raises M, S is rescaled by an exponent shift of the old sum. Each term is formed as 2^f x 2^(floor(x) - M), where f = x - floor(x) is in [0, 1) and 2^f comes from the exp2 polynomial. f is taken to 24 fraction bits.

At the end of a row the lane's partial sums are combined into one (M, S) pair, the two lanes of a partition are combined, and the chain adds the eight partitions in turn. Two pairs combine as M = max(M_a, M_b) and S = S_a 2^(M_a - M) + S_b 2^(M_b - M). The statistics evaluator forms R = 1/S with the reciprocal polynomial.

Pass 2 evaluates 2^f on each element before the statistics are needed, multiplies by R, and applies floor(x) - M as an exponent shift before rounding.

Layer norm
----------

The result for element *i* of a row of N elements is

   y_i = gamma_i (x_i - mean) / sqrt(var + epsilon) + beta_i,

with the population variance var = sum (x - mean)^2 / N. N is 16 times the number of beats of the row in pass 1.

Pass 1 accumulates S1 = sum (x - K) and S2 = sum (x - K)^2 in FP32, where the shift K is the row's first element in lane 9. The shift keeps S2/N - (S1/N)^2 from cancelling on rows whose mean is large against their spread. The evaluator forms

   mean = K + S1/N,  var = max(S2/N - (S1/N)^2, 0),  r = rsqrt(var + epsilon)

with 1/N formed exactly by radix-4 division (N is 16 times a beat count from 16 to 512) and r from the rsqrt polynomial. The variance is computed without forming 1/N first: with N = 2^e m and m in [1, 2), the evaluator forms D = S2 m 2^-e - (S1 2^-e)^2, clamps it at zero, and takes r = m rsqrt(D + m^2 epsilon), which keeps the squares in range. The mean is formed and stored as a 40-bit float with a 31-bit fraction, and the pass-2 subtract x - mean is done at that width. An FP32 mean would not do. For a row of 6,144 elements of 256.0 with one of 258.0, S1/N is 3.255e-4, but the FP32 spacing at 256 is 3.05e-5, so an FP32 mean is off by 3% of x - mean and every output is off by about 6 BF16 ulp. r is stored with a 16-bit fraction, which is well inside the output's precision.

Pass 2 subtracts the mean, multiplies by r, multiplies by gamma, adds beta and rounds. The scaled value gamma_i (x_i - mean) r is held in FP32 before beta is added, so it is zero below 2^-126 and infinite beyond the largest FP32 value, even where beta would bring the result back into range.

Pass-1 order
------------

The order of the FP32 additions in pass 1 is fixed, so that the partition's chain sums can be checked bit for bit against ``model/sfu_bits.py``. Each lane accumulates a row in three interleaved slots, one for each stage of the adder. A beat belongs to slot 0, 1 or 2 by its distance from the row's last beat, counted in accumulator clock cycles modulo 3, so the last beat is in slot 0. Idle cycles between two beats count up to 13, after which the accumulator's clock gate closes and the slots hold. Each slot starts from +0 and adds its terms one at a time in stream order. In softmax an element that raises the slot's maximum M first shifts the slot's sum down by the rise (at most 255 places, zero below 2^-126), and its term is the FP32 value 2^f 2^(floor(x) - M) formed with the new M. In layer norm the terms are d = x - K and d d, each rounded to FP32. At the row end slot 2 is merged with slot 1, and slot 0 with that result. The partition merges lane 0 with lane 1, and each partition merges the token it receives with its own pair. A layer-norm merge adds S1 to S1 and S2 to S2. A softmax merge keeps the larger M, shifts the other sum down by the difference and adds the two sums. Every addition and product rounds to nearest even, reads subnormal inputs as zero and flushes a result below 2^-126 after rounding to zero of its sign. A softmax row that holds a NaN or +inf has S and R equal to NaN, which makes every output of the row NaN.

Polynomials
-----------

Exp2, reciprocal and rsqrt are second-order piecewise polynomials with 32 segments, p(t) = c0 + c1 t + c2 t^2. The coefficients are fitted per segment and stored as fixed-point codes: c0 in 28 bits unsigned with 26 fraction bits, c1 in 24 bits signed with 22 fraction bits, and c2 in 16 bits signed with 14 fraction bits. The tables are generated by ``model/gen_coeffs.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - Function
     - Argument
     - Segment
     - t
   * - exp2
     - f in [0, 1), 24-bit fraction F
     - F[23:19]
     - F[18:0] / 2^24
   * - reciprocal
     - mantissa 1 + M/2^23 in [1, 2)
     - M[22:18]
     - M[17:0] / 2^23
   * - rsqrt
     - w in [1, 4), w = m for an even exponent and 2m for an odd one
     - {exponent odd, M[22:19]}
     - M[18:0] / 2^23 (even), M[18:0] / 2^22 (odd)

The rounded polynomials are within about 2e-6 of the functions, against half a BF16 ulp of 2^-9.

Accuracy
--------

The reference model (``model/sfu_ref.py``) computes every result in double precision from the definitions above. It decides the NaN case of a layer-norm row on D + m^2 epsilon formed in FP32 as the evaluator forms it, from row sums rounded once. An output passes when it lies within one BF16 ulp of the reference, where ulp(v) = 2^(max(floor(log2 |v|), -126) - 7). A layer-norm output is held to one ulp of the largest of the scaled value s_i = gamma_i (x_i - mean) r, beta_i, the result, and 2^-8 |gamma_i| r A, where A is the mean of |x - K| over the row. A correct unit cannot do better in either case. When beta cancels the scaled value, the result is far smaller than the terms it came from. When the terms x - K are large against their mean, their FP32 sums leave an absolute error near 2^-24 A times the number of additions on the mean, because each addition rounds at 2^-24 of its partial sum and the partial sums are bounded by the sum of |x - K|. Scaling by r and gamma carries that error onto every output, so an output close to zero cannot be held to its own ulp. For example a row of alternating +1 and -1 with epsilon 2^-16, gamma 1 and beta -1 has results near -7.6e-6, whose own ulp (3e-8) is smaller than the FP32 spacing of the scaled value near 1. Zero passes for any result below 2^-126 in magnitude, an infinity passes where the result rounds to it or lies within the tolerance of the largest finite value, and a NaN result must be 0x7FC0. The model gives each expected output as an interval of BF16 codes, which the benches compare with the codes ordered by value.

Pipeline and latencies
----------------------

Every partition port except scan is registered at the partition edge, so each top-level net has a whole cycle. The sequencer samples ``in_valid`` and ``in_row_end`` at edge 0, registers its decoded controls at edge 1 and sends them over its spine to a register stage beside each partition at edge 2, so the partitions sample ``seq_*`` at edge 3. A stream stage beside the ``in_data`` pins registers each beat at edge 0, so the partitions' data registers sample it at edge 1, two edges before its controls as the partition's interface wants, and the sequencer takes the row's K from that stage. The broadcast and parameter spines also end in a register stage beside each partition. The stages beside the partitions were added after the second top layout, where the spines across the partition row missed setup by up to 61 ps at SS in one cycle; they cost one cycle of pass-2 latency, one of the statistics path and one of each parameter access.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Latency
     - Cycles
     - Definition
   * - Pass 2, port to port
     - 21
     - From the edge that samples a beat at ``in_data`` to the edge that drives its result at ``out_data``. The limit is 21.
   * - Chain hop
     - 4
     - From the edge that samples ``chain_in_valid`` to the edge that drives ``chain_out_valid``. The next partition samples it one edge later, so a hop costs 5 cycles against the limit of 6.
   * - Statistics gap G
     - 112
     - Least number of cycles from the last pass-1 beat of a row to the first pass-2 beat of the same row that the compiler must leave. The design needs 95: the statistics word is written into the partitions 99 cycles after the row's last beat at the pins (stream stage 1, lane combine 28, chain 40, return 1, evaluation 24, broadcast 5), and a pass-2 row reads it 4 cycles after its first beat at the pins. The difference is held as margin for later pipeline changes.

The statistics reach the lanes about four cycles after a pass-2 row's first beat reaches the partition (five after it reaches the unit's pins), because the row boundary is seen through the sequencer spine and the statistics SRAM is read after it. The pass-2 pipeline is therefore ordered so that they are needed late. In softmax mode the polynomial runs on f first and -M is applied at the scale stage. In layer-norm mode the subtract sits where the polynomial sits in softmax mode.

The statistics of a row pass through the lanes' combine, the chain (eight hops of 5 cycles), the return to the evaluator, the evaluation and the broadcast. The least row length of 16 beats bounds the rows in flight, so the hop keeps its own partials in a FIFO of 4 entries.

Clocks, resets and test
-----------------------

``clk_core`` runs the stream and every register that controls the core. ``clk_cfg`` runs the control port. Every crossing between the two is in the top, behind synchronizer wrappers. A register that controls the core exists once, in the core domain, and the control port carries each access across and back, so a reset of one domain alone cannot leave two copies that disagree.

Each domain has a two-stage reset synchronizer, and its logic is reset synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset. The synchronized core reset is registered into each partition.

Both modes are timed: ``func`` with both clocks at speed, and ``shift`` with both clocks at 10 ns and ``scan_en`` timed as a data input. Every flip-flop is on a scan chain of its own clock domain, so no lockup latches are needed. The kit's scan flip-flop has only an inverted output, so chains invert. ``scan_en`` is buffered from the top pin to every partition and is not registered at the partition edge, because a registered copy would lag the top by one shift edge. Clock gates are instantiated through a wrapper around the kit's ICG cell with its test enable on ``scan_en``.

Port budgets count from the mean clock arrival at the port registers, because the chip's clock tree balances the unit against the neighboring memory slices. The input delay is 420 ps on the stream input and the output delay 375 ps on the stream output, and 5 ns on the control port against ``clk_cfg``.

Floorplan
---------

The planning estimate of 24,000 cells per partition did not hold. The first synthesis gave 86,335 cells and 10,920 um2 of standard cells for the partition, mostly the floating-point adders (six in each lane and four in the lane combine and chain hop, about 2,300 cells each), the multipliers with their carry-save trees and the exp2 polynomial, and 8,750 flip-flops. The top's own logic came to about 22,600 cells, of which the statistics evaluator is the largest part. The design is therefore about 700,000 cells in all rather than 204,000, with the same function. The sizes below follow from the measured areas.

With the scan flip-flops the partition's cells take 11,520 um2, which at the starting utilization of 54% needs 21,340 um2 of free core. The SRAM column and its halos add 1,960 um2. A height of about twice the width keeps eight partitions in one row on a die of about 4:1, which gives a partition of 108.864 x 221.4 um with its core inset by 1.08 um. The SRAMs stand in a column along the east edge in R0, the 256x128 at the south and the 128x64 above it, with their pins on the west face towards the lanes. Lane 0 is placed west of lane 1. Stream data enters and leaves at the south edge. The chain pins sit in the upper 15 um of the west and east edges, clear of the keep-out band, at the same heights on both sides so that neighbours line up. The partition routes on M2 to M6 and its supply grid ends on M6, whose straps are its supply pins.

The top is one row of the eight partitions along the south edge, partition 0 at the west, with plain channels of 8 um, a 6.48 um band below the row for the stream port buffers and a 12.96 um strip above it. Between partitions 4 and 5 a wider gap holds the 30 x 30 um keep-out of the chip's thermal sensor and process monitor, centred at 62% of the die width and 40% of its height, with no cells and no metal on M1 to M7. With partitions 108.864 um wide the gap is 54.5 um, and the die is 977.4 x 240.84 um (4.06:1). The width can only move between 970.5 um, where the gap still holds the keep-out and two channels, and 983.9 um, where no margin is left east of partition 7. The top's compute block fills the gap around the keep-out, near the middle of the die. The north strip carries the sequencer and broadcast spines and, at its west end, the control port. The top routes on M2 to M7, and over a partition only on M7. The supply grid is an M8 and M9 mesh over the whole die, joined to the partitions' M6 straps. Static IR drop is held to 1% inside a partition and 2% at the top, 3% in all.

The clock enters below the compute block and a balanced trunk along the north strip feeds one clock pin per partition, allowing for the partitions' own insertion delay, so that the port registers of all partitions arrive within 30 ps of their mean at every corner. The SRAMs' clock pins are on the register tree.

Partition port budgets
----------------------

The partition's port budgets follow from the top floorplan. Every partition port is registered, so each budget is the part of the cycle that the top's wire and the register outside take. Times are from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Outside (ps)
     - Hold (ps)
     - Source or destination
   * - ``seq_*``, ``prm_*`` inputs, ``rst_core_n``
     - 450
     - 25
     - Registers in the compute block, up to 400 um of buffered wire
   * - ``prm_rdata``, ``prm_ack``
     - 420
     - 0
     - The control port's answer registers, one set beside each partition, ahead of the merge of all eight
   * - ``bcast_*``
     - 300
     - 25
     - Broadcast spine, registered about every 150 um
   * - ``chain_in_*``, ``chain_out_*``
     - 470, 460
     - 25, 0
     - The neighbour's register across an 8 um channel
   * - ``in_data``, ``out_data``
     - 470, 425
     - 10, 0
     - The top pins' 420 ps and 375 ps budgets plus about 50 ps of port buffer and wire
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - 3,400, 3,050, 3,050
     - 0
     - The top pins' 3 ns, and ``scan_en`` fanned out over about 600 um

Late kit update
---------------

The kit update bans every xp33 cell and every buffer and inverter above x10 (BUFx12, BUFx12f, BUFx16f, BUFx24, INVx11, INVx13 and CKINVDCx11 to x20) in all Vt, and raises wire capacitance by 10% on M1 to M3 and 15% on M4 to M7. The flow keeps the banned masters out of synthesis, repair and the clock tree from the first synthesis, because swapping a trunk buffer on a frozen database would move every partition's clock arrival. Repair keeps setup margin for the higher capacitance.
