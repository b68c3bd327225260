Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. Each finding below was worked as a concrete case, the plan was fixed, and the test or run named in the last column shows the fix. Later findings that change the architecture are added to the same table. Bench runs are named by their plusargs (``test=gap`` is ``+test=short`` of the top bench ``sfu_top_tb``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pass 2 in partition 0 learns of a row boundary over the sequencer spine, and the statistics SRAM is read after it, so a subtract placed early waits four cycles and pass 2 takes 23 cycles against the limit of 21.
     - high
     - The spine is registered only at its ends, and the budget counts it and the SRAM read. The statistics are needed late: in softmax the polynomial runs on frac(x) and -M is an exponent shift at the scale stage, and in layer norm the subtract takes the polynomial's slots. Pass 2 takes 20 cycles in both modes.
     - ``test=gap``: back-to-back pass-2 rows of 16 beats whose statistics differ, every output checked. ``FIGURE pass2_latency_cycles`` at most 21 (``test=workload``).
   * - R2
     - A softmax tile followed at once by a layer-norm tile. A mode write lands at a beat that the host cannot place, so the last softmax beats read (M, 1/sum) as (mean, rsqrt), or the first layer-norm beats accumulate as max and exp sum.
     - high
     - Mode, rows per tile and epsilon are written into a pending set, which is copied into the active set at the first pass-1 beat of a tile. Status shows when it was taken.
     - ``test=mixed``: mixed-mode tiles back to back with the writes at random points of the previous tile and a random ``clk_cfg`` phase, every output checked.
   * - R3
     - Partition 0's ``chain_in_*`` has no driver. Tied inactive, no row total reaches the evaluator. Tied active, the chain floods with false tokens.
     - high
     - The top drives partition 0's ``chain_in_*`` with an identity token once per pass-1 row, sampled 28 cycles after the row's last beat, after the partition's own lane combine.
     - ``test=gap`` with one-row tiles in each mode. The partition bench drives ``chain_in_*`` only from its own test sequence.
   * - R4
     - Layer norm of 767 elements of 300.0 and one of 302.0. sumsq/N and mean^2 are both near 90,000, where the FP32 spacing is 0.0078, so a variance of 0.0052 comes out as -0.0156 and rsqrt makes the row NaN. A bit-accurate model would repeat the error.
     - high
     - The lanes accumulate x - K, with K the row's first element in lane 9. mean = K + S1/N and the variance is clamped at zero. The reference model computes in double precision from the definitions.
     - ``test=numerics``: near-constant rows, all-equal rows and rows with mean/std near 1000, against the double-precision reference.
   * - R5
     - A reset of the core alone in mid-tile returns the core's copies of mode and tile rows to their defaults while the control registers keep the programmed values, so reads and behaviour disagree without a sign, and the reverse for a reset of the control domain alone.
     - medium
     - Every register that controls the core lives once, in the core domain, and the port carries each access across. No acknowledge while ``rst_cfg_n`` is asserted. A core-side access waits without acknowledge while the core is in reset. ``STATUS.CORE_RESET`` shows the core in reset.
     - ``test=core_reset`` and ``test=cfg_reset``: each reset alone in mid-tile and mid-access, then a read and a stream beat in the first cycle after it ends.
   * - R6
     - ``scan_en`` registered at the partition edge, like every other partition port, reaches the partitions one shift edge late, so every partition flip-flop captures at the first shift edge, and the register itself sits on a chain.
     - high
     - The scan ports and ``scan_en`` are exempt from the edge-register rule. ``scan_en`` is buffered from the top pin to every partition and timed in mode ``shift``.
     - ``make scan-flush``: a shift through all 36 chains with the partition netlists in place, then four captures (``runs/scan_flush``).
   * - R7
     - The kit update bans BUFx12, BUFx12f, BUFx16f, BUFx24, INVx11, INVx13 and CKINVDCx11 to x20, which the tree builder and repair could use on the trunk and spines. Swapping a trunk buffer on a frozen database moves every partition's clock arrival. The added wire capacitance costs the pass-2 and chain logic 13 to 20 ps a cycle with no margin planned.
     - high
     - The banned masters are kept out of synthesis, repair and the clock tree from the first synthesis. Repair keeps margin for the scaled capacitance, and each level is timed with it before the ECO.
     - ``make check-targets``: count of banned masters in each final database, zero expected (``runs/check_targets``). Timing of each level with the scaled capacitance.
   * - R8
     - The sequencer, broadcast and parameter spines run the length of the partition row in the 13 um strip north of it, mostly on M2 and M4, and were registered only at their ends. In the second top layout they missed setup by up to 61.4 ps at SS on 50 endpoints, the worst the sequencer's K to partition 7, and the K sample from ``in_data`` missed too (``runs/sfu_top_route_2``). Buffering alone was 22.8 ps short at global route already.
     - high
     - A register stage beside each partition on all three spines, and a stream stage beside the ``in_data`` pins that keeps each beat two edges ahead of its controls at the partitions and gives the sequencer its K sample. Pass-2 latency goes from 20 to 21 cycles (limit 21), the statistics path from 94 to 95 cycles of the 112-cycle gap, and a parameter access takes one more core cycle inside the handshake.
     - The top bench at the new latency (``bench_pass2_latency_cycles``), ``test=gap`` at the 112-cycle gap, the parameter loads of ``test=mixed``, and the setup of the spines in the top's next layout.
   * - S1
     - Mode, tile rows and a 32-bit epsilon need several writes, but the pending set was copied at every tile start. If the next tile's first beat arrives after the mode write and before the rows write has crossed, the tile runs with half the new settings, and the sequencer then counts passes wrongly for every later tile, because the stream has no tile marker.
     - high
     - A ``COMMIT`` bit, written last, gates the copy and is cleared when a tile takes the pending set. The interface description fixes the outcome when a write and the tile's first beat meet at one edge.
     - ``test=mixed``, including a tile that starts with the settings half written and not committed.
   * - S2
     - An FP32 mean loses what the shift by K gained. With 6,143 elements of 256.0 and one of 258.0, mean = K + S1/N rounds the offset of 10.67 FP32 steps to 11, so x - mean is off by 3.1% and 6,143 outputs are off by about 6 ulp.
     - high
     - The mean is formed, stored and subtracted as a 40-bit float with a 31-bit fraction. rsqrt is stored with a 16-bit fraction in the rest of the 64-bit statistics word.
     - ``test=numerics``, the row of 6,143 x 256.0 and one 258.0.
   * - S3
     - The stream output budget was taken to include the clock insertion delay, which the long trunk to partition 0 makes large, so that all 256 outputs would miss after the partitions were hardened.
     - medium
     - No change to the budgets. The port budgets count from the mean clock arrival at the port registers, because the chip's tree balances the unit against its neighbours, and sign-off times them so. The insertion delay is reported in the integration notes for that balance, and the port registers of all partitions are held within 30 ps of their mean.
     - Timing of ``out_*`` and ``in_*`` in every mode and corner by sign-off. Clock skew of the port registers at every corner.
   * - S4
     - A one-ulp check on every layer-norm output cannot pass when beta cancels the scaled value. A row of +1 and -1 with epsilon 2^-16, gamma 1 and beta -1 gives -7.63e-6, whose ulp is 3e-8, while the FP32 spacing of the scaled value is already 6e-8 and the quadratic rsqrt errs by about 2e-6.
     - medium
     - The acceptance rule keeps one ulp for the three functions and softmax outputs, and holds a layer-norm output to one ulp of the largest of the scaled value, beta and the result.
     - ``test=numerics``, the alternating row with beta -1.
   * - S5
     - A layer-norm row whose terms x - K are large against their mean. Each addition in the FP32 sums of x - K rounds at 2^-24 of its partial sum, which the sum of |x - K| bounds, and the evaluator's FP32 S1/N rounds once more, so the mean is off by that much. An element that lies next to the mean has a result near zero, whose own ulp is far smaller than that error after scaling by r. The evaluator's own check found 400 to 800 of 5.2 million outputs outside one ulp on random rows with an outlying K, all inside it with exact statistics from the same sums.
     - medium
     - The FP32 accumulation is the plan's, so the acceptance rule holds a layer-norm output to one ulp of the largest of the scaled value, beta, the result and 2^-8 |gamma| r times the mean of |x - K| over the row. The bound is 2^16 times the single rounding of the sums, enough for their longest chain of additions. It leaves the other cases of the rule unchanged, for example the row of 767 x 300.0 and one 302.0, where S1 is exact.
     - ``test=numerics`` and every layer-norm row of the other runs, against intervals from the model.
