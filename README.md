# Colville-SFU

Colville-SFU is the 16-lane softmax and layer-norm unit of a tensor streaming inference processor, one of twenty on the chip. It takes BF16 rows 16 elements per beat on a 256-bit stream with no backpressure, gathers each row's statistics in a first pass and returns the normalized row in a second, as a base-2 softmax or as a layer norm with gamma and beta. It is implemented in ASAP7 at 1.067 GHz (`clk_core`, 937 ps), as a top `sfu_top` with eight copies of one hardened partition `sfu_part`. The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

![Routed, repaired and signed-off top level of the current RTL, runs/sfu_top_eco_6 (after the mend and the clock-pin alignment of commit dc6e615), drawn from its final database by flow/common/layout_image.py: the eight partitions (hatched), the evaluator (orange) in the gap between partitions 4 and 5 above the keep-out (red), the sequencer's registers (blue), the broadcast spine (green) and the control port's registers (purple) in the north strip, other cells grey, and the pins in red along the edges](doc/images/sfu_top_route.png)

## Status

The RTL changed at commit 8560b1f (see the RTL freeze below). On the current RTL both levels are signed off. The partition, whose RTL is unchanged, gives SIGNOFF PASS in both modes (`func` and `shift`), 28 checks passed (`runs/sfu_part_eco_2`, rebuilt from an empty build folder on the build machine of 2026-12-24, whole run at commit 353db65, and again on 2026-12-26, whose flow printed the same figures; the whole run was not repeated there), and so does its kit-update ECO, 29 checks passed (`runs/sfu_part_kit_eco_2`). The top, laid out again from the current RTL (`runs/sfu_top_eco_6`), gives SIGNOFF PASS, 29 checks passed (whole run with `--record` of the layout built by the flow of commit dc6e615, run at commit 9690ecc, which changed only the kit-update ECO's recipe), and flat timing across the hierarchy passes in both modes at SS and FF. Its layout came through the repair round on the routed database (commit d87ff93), the trunk stage, a mend on the routed database (`make top-mend`: two repeaters, one of them on the long M2 wire into `u_part_0/rst_core_n` that had set a 9.0 ps setup miss and a 326.9 ps edge, and one more trunk buffer for `u_part_0`) and an alignment of the partitions' clock pins at SS and FF together (`make top-align`), which flat timing asked for: with the trunk stage's SS alignment alone the port registers stood 31.7 ps from their mean at FF (limit 30). The top's kit-update ECO on the current RTL is not signed off (`runs/sfu_top_kit_eco_6`; `signoff/pending`, row `top_kit_eco`): the layout of its first five rounds passes the top's own `slack`, `electrical` and `parasitics` checks in a partial sign-off run, but flat timing of it fails in `func`; the sixth round added for that has not run as a stage, and the whole run has not run. So release 1.0 is not declared, and `make signoff` does not pass. The last top kit-update ECO that was finished and signed off is of the RTL of commit 0c791ec (`runs/sfu_top_kit_eco_5`), and it carries both faults that commit 8560b1f mends (after a core reset of one or two `clk_core` cycles later rows take other rows' statistics, and a layer-norm row whose var + epsilon is zero gives infinities where every output must be NaN); its figures below are marked as such.

Closed so far:
- The specification, the interface description, the review table, the double-precision reference model and a bit-accurate model of the whole datapath.
- The RTL of both levels. Its benches pass every run. The partition's benches cover 99.8% of lines and 98.3% of branches, and the top's 98.8% and 98.1%. Mutants: 28 of 30 are caught in the partition's draw (20 of 20 of its control draw) and 27 of 30 in the top's (18 of 20), against a bar of 26, at commit d87ff93 (the partition in `signoff run --only lock,design,bench,coverage,mutants`, the top in the whole run of its second build). The top bench compares every output bit for bit with the bit-accurate model, has a case that reaches the low bits of the lanes and round-bit rows in `test=numerics` that catch a sticky bit set one place off in a lane's merge adder, and runs core resets of one and of two `clk_core` cycles at every offset of a pass-1 row (`test=short_reset`), `PRM_DATA` reads and writes cut by such resets at every `clk_core` edge of the access (in `test=params`), and layer-norm rows whose var + epsilon is zero (`test=zero_variance`). The partition's `test=stream,case=limits` drives statistics words that no row yields (R = +inf, and R = 2^-123 under an M far below the row), a layer-norm row that overflows each lane combine, and rows whose sums show a slot taken one place off after a pass-1 idle stretch beyond the accumulator's window.
- The partition, SIGNOFF PASS: setup +16.1 ps at SS with 5% OCV, hold +4.2 ps (worst of both modes and three corners), and every other check of its whole run, DRC, LVS, gate simulation, equivalence, the RTL comparison, coverage and mutants among them (`runs/sfu_part_eco_2`). The route stage left hold at -1.9 ps (`func`) and -5.3 ps (`shift`) at FF on input-port paths (`runs/sfu_part_route_2`). `make part-eco` then times hold one mode and corner a session, as sign-off does, puts 31 buffers in front of the 30 endpoints under 5 ps, and routes the 60 changed nets again with no violation.
- The top on the current RTL, SIGNOFF PASS, 29 checks passed (`runs/sfu_top_eco_6`): setup +3.2 ps at SS, hold +8.0 ps at FF in both modes, port registers 24.5 / 23.2 / 39.0 ps from their mean at SS / TT / FF (limit 46.85, 0 of 266 over), slew 303.4 ps at most at SS (limit 320), clock slew 40.1 ps (limit 60), IR drop 1.74% and 1.78% (top share 2%), every register proved equal to the RTL, LVS with no short or open, DRC, gate simulation of 24 runs, coverage and mutants (27 of 30, 18 of 20 in the control draw). The routed top missed setup by 40.3 ps and hold by 15.8 ps before its repair on the routed database. The repair round: group clock stages, setup sizing, partition pin edges with a buffer halfway along a long wire, slew to 20 ps under the limit, and hold buffers, with as many as setup allows on two input endpoints (`eco/hold_fit.tcl`); 4,952 nets routed again with no violation. The trunk stage swaps three trunk buffers to RVT; the mend adds two repeaters (`eco/top_mend.tcl`) and a trunk buffer (`eco/trunk_delay.tcl`) and routes 78 nets again with no violation; the alignment swaps two trunk buffers' Vt, after which the pins, read at their drivers, lie within 9.1 ps of each other at SS and 12.8 ps at FF. On the RTL of commit 0c791ec the top also gave SIGNOFF PASS (setup +13.8 ps, hold +6.2 ps, `runs/sfu_top_eco_5`); earlier rounds are on record in `runs/sfu_top_eco_1` to `runs/sfu_top_eco_4`.
- The kit update derived from the platform, with its extraction rules checked on the routed partition: 10.00% more wire capacitance on an M2 net and 14.84% on an M5 net (`runs/kit_update`). The partition's kit-update ECO changed no instance and passes its own whole run at the update's extraction rules, SIGNOFF PASS, setup +0.16 ps at SS and hold +5.6 ps (`runs/sfu_part_kit_eco_2`).
- On the RTL of commit 0c791ec, the top's kit-update ECO on the signed-off top gave SIGNOFF PASS at the update's extraction rules, 30 checks passed (`runs/sfu_top_kit_eco_5`, whole run from commit 0e775cb): setup +13.4 ps at SS, hold +8.8 ps in both modes, port registers 37.5 / 20.7 / 35.6 ps from their mean at SS / TT / FF (limit 46.85, 0 of 266 over), clock slew 36.6 ps, slew 310.5 ps at most (limit 320), IR drop 1.76% and 1.80% (top share 2%), DRC on the windows that the tool draws, LVS, and the frozen ports, logic, pins, pin order and outline. At the update's capacitance the signed-off top read setup -49.6 ps at SS. Four rounds on the routed database answer it, as for the earlier frozen top (`runs/sfu_top_kit_eco_1` to `runs/sfu_top_kit_eco_4`): sizing and Vt swaps with 24 hold buffers; clock stages for the stream groups, three resized trunk buffers, 331 delay buffers on input hold paths and 44 repeaters; 11 more repeaters; and five clock stages of their own for registers still within 15 ps (`eco/kit_late.tcl`). The second round's DRT-1231 stop was routed again in a fresh session. Flat timing of the ECO layout passes in both modes at SS and FF (setup +8.4 ps, hold +6.2 ps, partitions' port registers within 28.8 ps of their mean), and `make check-eco-top` passes: 824 of 37,038 instances changed (2.22%), no banned instance, SRAMs and outline unchanged.
- The project's own checks, each seen to fail on a bad input: the scan flush through all 36 chains, the four-state reset simulation, the targets that `signoff` does not measure, flat timing across the hierarchy, and the ECO's target check (instances changed, banned instances, SRAM placement and outline). On the signed-off top of the current RTL (`runs/sfu_top_eco_6`), flat timing passes in both modes at SS and FF (setup +1.9 ps at SS, hold +2.9 ps at FF, partitions' port registers within 27.2 ps of their mean at SS and 27.1 ps at FF, limit 30; `runs/flat_sta`), `make check-targets` meets every target with no banned master at either level (764,187 placed cells; `runs/check_targets`), the scan flush passes through all 36 chains on the final netlists (`runs/scan_flush`) and the four-state reset simulation passes (`runs/fourstate`).

Open, with the figures in `signoff/pending` and `runs/`:
- The top's kit-update ECO on the current RTL (pending row `top_kit_eco`, `runs/sfu_top_kit_eco_6`). The layout of five rounds and the trunk stage (built at commit 24a15f4; every rebuild from an empty build folder since has printed the same figures at each stage it reached) passes a partial sign-off run (`--only parasitics,slack,electrical`: setup +5.356 ps, hold +6.469 ps, the worst slew 0.309 ns at SS) and `make check-eco-top` (586 of 37,187 instances changed, 1.58%, no banned master), but flat timing of it fails in `func`: setup -42.6 ps at SS, hold -1.8 ps at FF, and the partitions' port registers 31.6 ps (SS) and 33.1 ps (FF) from their mean against 30 ps. Its `shift` sessions have not run. Flat timing read in scratch sessions at the chain's start (pin by pin) and on the first four rounds' results shows what the top's own view misses: a partition input's setup at SS 18 to 41 ps behind a sharp edge and up to 100.5 ps behind an edge over 300 ps, and its hold at FF up to 15.8 ps on the paths from the top's registers. There `u_part_7/prm_valid` and `u_part_0/rst_core_n` miss flat setup, and the stream inputs `in_data` flat hold at the start; on the fourth round's result eight endpoints are under zero (eight on the five-round layout, whose own paths have not been read), seven behind `u_part_7/prm_valid` (-42.4 ps flat, +11.5 ps in the view) and `u_part_0/rst_n` (-37.4 ps, +14.5 ps in the view). `make top-kit-eco` now runs a sixth round that gives the partition input pins those margins (`eco/kit_round6.tcl`, `eco/kit_early.tcl`, `eco/pin_hold.tcl`). Run on the first round's result in scratch sessions, its edits gained about 50 ps at each of `u_part_7/prm_valid` and `u_part_0/rst_core_n` before placement (115 hold buffers), and, routed before the `rst_core_n` move was added, they took flat setup at `u_part_7/prm_valid` from -60.1 to -25.9 ps. If the moves keep that share after routing, both pins stay short, by about 9 and 3 ps: no clock leaf within 150 um of `prm_valid_q[7]` is earlier, and that register stands 355 um from the pin. The round has not run as a stage, and it does not address the port registers' window. The ECO's whole sign-off run, `make flat-sta-eco` and its hand-off views have not run. From an empty build folder the chain to the sixth round takes about 7 hours on the build machine of 2027-01-01, so the chain and the whole `make signoff` are longer than one build session.
- Weaknesses of the top bench: it checks for quiet outputs from the eighth core edge after a reset takes hold, while the interface allows results only up to the sixth, so edges 7 and 8 are not checked. Its exact comparison ties it to this arithmetic, so any change inside the accuracy rule needs the bit-accurate model and the cases made again. The low-bit probes of `test=low_bits` were widened until they caught two survivors, so a new draw may land on faults next to them that they miss. The mend of the parameter answers (`prm_ack_q`) has no test that fails without it: a probe of the earlier RTL saw it take a stale answer after a one-edge reset at two offsets of the access sweep, but the interface allows the outcome that followed (a read returns the data of either performance), so the bench cannot tell the two apart. `test=short_reset` resets at one point of the tile (row 8 of pass 1) and one clock phase, and the parameter sweep at one phase of the two clocks with the stream idle. The twelve bench runs took 43 s together before the round-bit rows were added to `test=numerics` and 34 s after, each time with a layout running beside them, so they stand near the 40 s that keeps gate simulation and mutants short.
- Mutant survivors, for which no test is written because, read from the RTL and the mutated netlist, they change no output under inputs that the interfaces allow. `signoff` leaves them as survivors: its search for such differences does not finish on designs of this size, and no run has shown them visible. In the partition's draw, mutant 2 removes the lane combine's overflow flag for a rise of 2 with no shift: at exponent 253 the result is then the same infinity, and at 254 a rise of 2 needs a sum that two FP32 operands cannot make. Mutant 7 changes a trailing-zero count of the S2 adder in the lane combine, which moves only the sticky bit of an operand 25 or 26 places down. That bit lies below the guard bit of a sum, so it acts only in a subtraction, and both S2 operands are sums of squares. In the top's draw, mutant 18 flips a bit of the mean adder's leading-zero count only for a nonzero sum below 2^10 in its 36-bit adder, and no operands give one: operands at most one place apart leave a multiple of 2^10, and a smaller operand two or more places down cannot cancel the top bit. Mutants 21 and 96 hold the broadcast's valid at 1 in every cycle, since synthesis folds the reset into an AND. A broadcast that stays valid only writes the last row again with its own word, and it differs from the RTL only where a core reset dropped that write, in a tile that the reset has also dropped, while the gap rule has every pass-2 read follow its row's broadcast in the same tile. Mutant 24 reads the stats SRAM in every cycle, but the statistics word is taken only at the edge after a pass-2 read. Mutant 99 loads partition 1's `prm_addr_q` in every cycle, which differs from the RTL only while the partition has no request open, when the register drives nothing but the address pins of the idle gamma/beta SRAM. Two of the tests that catch mutants rest on inputs at the edge of the interface: the partition's mutants 5 and 28 are caught only with statistics words that the top's evaluator never writes for a row of finite elements, and the round-bit rows test one bit position of each lane's trailing-zero logic, at four alignment distances of the first merge.
- A weakness of the top of the RTL of commit 0c791ec's routing: eight nets along the north strip into `u_part_0`'s inputs run mostly on M2 from BUFx2, BUFx3 and INVx4 drivers up to 228 um away (`net10444` into `seq_row_end`: 163 um on M2), and their edges at the update's capacitance reach 326 to 662 ps at SS. Their timing passes (flat timing reads the slow edge into the partition; `seq_row_end` has 322 ps of setup), but the partition's own sign-off assumes far sharper inputs, and no limit applies to a partition's inputs at the top: the partition's views and the top's SDC set none (`runs/sfu_top_kit_eco_5`, third round). The top of the current RTL has the same kind of wires: after its mend, the round's own view read `u_part_0/bcast_data[23]`, `[28]` and `[22]` at 417.6, 412.9 and 355.7 ps at SS, and the mend's first half of the `rst_core_n` wire had been routed 147.9 um on M2 (`runs/sfu_top_eco_6`). Flat timing of that layout passes, but nothing in the flow keeps such a wire off M2.
- Weaknesses of the repair on the routed database: `eco/route_resume.tcl` runs the rest of `eco/round.tcl` by reading that file's text from its write before detailed routing on; it stops if that line is not found exactly once, but a change to the lines before it that the rest depends on would not be seen. A DRT-1231 stop costs the detailed routing up to it (about 35 minutes in the second round), since no check before routing finds such a pin. The top's repair round now has the same fallback (not yet run); the first kit-update round still has none, since changing its stage's files would rebuild the whole chain behind `eco/round.tcl`. Wire landings off their access points farther than 1.5 um from new cells are found by no check, and the pin-access check's branch for a pin without an access point has not been seen to fail. `eco/kit_skew.tcl` guards the hold of a register's data input, not of its scan input, so a clock stage can leave a scan path under the margin for `eco/hold_fix.tcl` to mend; `eco/kit_late.tcl` allows that on purpose down to -10 ps (one buffer went in on the fourth round). Up to the layouts of `runs/sfu_top_kit_eco_4`, both files' guard that the session's worst setup does not fall read the first path that `find_timing_paths` returns, unsorted; in a trial such a call returned `clk_cfg`'s worst path (+76.0 ps) and not the design's, so the guard may have compared one path group only. It undid no stage in that fourth round, whose worst setup rose from -9.0 to +13.5 ps. The call is now sorted (`-sort_by_slack`) in those files, in `eco/pin_path.tcl` and in `eco/kit_clock.tcl`, which takes effect when their rounds next run. The round times its edits on the parasitics it starts from, so it cannot see what routing the changed nets and their neighbours again costs (up to 44 ps on one spine path in `runs/sfu_top_kit_eco_1`; slew rose above the limit on two pins in the first build of `runs/sfu_top_eco_5`, hence the slew margin). `eco/slew_fix.tcl` keeps a driver's Vt, so a driver already at the strongest allowed RVT buffer stays over 300 ps in the round (`place11264/A`, 341.9 ps before the round; under 320 ps after routing in the second build). The trunk stage's hold guard reads the partitions' views: at the inputs of `u_part_0` it read 10.6 ps where flat timing reads 3.3 ps at FF. `eco/slew_fix.tcl` keeps its own violators' report parser, and `eco/common.tcl` has the same for `eco/trunk_vt.tcl`; they are to be folded when the round next changes. `eco/kit_repeat.tcl` assumes that halving a wire takes about half its delay: that held for the slow wires of the second round and not for wires of 45 to 90 ps from a strong driver, where a repeater on the path into `prm_wdata_q[235]` made it 8.8 ps slower. A net that an edit splits loses its extracted parasitics in the round's session, so every later figure of that session on it is optimistic; the repeaters therefore run last. `eco/kit_clock.tcl` predicts the partitions' flat port-register spread from their clock pins before routing (26.9 ps), and routing the resized trunk buffers' nets again left 32.5 ps. The hold tables' reading, the session's worst setup and the data input ports, which `eco/kit_late.tcl`, `eco/kit_skew.tcl`, `eco/pin_path.tcl`, `eco/kit_input_hold.tcl` and `eco/port_hold.tcl` each repeated, are now procedures of `eco/common.tcl`, and `eco/kit_clock.tcl` makes and undoes its edits through one procedure each; `eco/kit_skew.tcl` now stops on a table slack that is not a number where it skipped it. `eco/hold_fit.tcl` repeats the settings and the table reading of `eco/hold_fix.tcl`, since a change to `eco/hold_fix.tcl` would rebuild the partition's layout from its repair on; they are to be folded when that repair next runs. `eco/hold_fix.tcl` and `eco/clock_skew.tcl` keep their own table reading, since they read the setup column too and the partition's repair runs the first. `eco/repair_setup.tcl`, in the partition's kit-update round, sets no barred list. It changed nothing in the round of record, and `make check-eco-part` fails on any banned master. `eco/trunk_corners.tcl` repeats the chain, twin, swap and hold-projection procedures of `eco/trunk_vt.tcl`, and the mend's recipe repeats the fallback lines of `make top-eco`'s, since a change to `eco/trunk_vt.tcl` or to the round's stage would route the repair round or the mend again; they are to be folded when those stages next run. `eco/kit_early.tcl` times the register on its new leaf net without parasitics for the branch that the move adds (it allows 3 ps for it), and the fourth round's routing then routes that branch; it has run only in a scratch session. `prm_valid_q[7]`, which the RTL puts beside `u_part_7`, was placed 355 um from it in the top's layout, and no check of the floorplan or the targets measures how far a partition's spine registers stand from it. `eco/trunk_delay.tcl` reads the pins' arrivals at their drivers, not at the partitions' port registers, and the alignment's hold guard reads the partitions' views, as the trunk stage's does; flat timing is what judged the result (+2.9 ps of hold at FF, on a scan input of `u_part_3`). The partitions that arrive late at FF (`u_part_4`, `u_part_5`) have only LVT trunk buffers of their own and no faster Vt is allowed, so the alignment can only move the early ones later. Flat setup at SS is +1.9 ps, on `prm_valid_q[7]` into `u_part_7` behind a slow input edge inside the partition, thinner than sign-off's +3.2 ps.
- Size: the first estimate of 204,000 cells did not hold. The floating-point adders, multipliers and the exp2 polynomial of the planned function take about 2,300 cells each. The plan was therefore corrected to the first synthesis: about 84,000 cells a partition and 23,000 at the top, about 757,000 placed in all. The locked cell ceilings (168,000 and 46,000) are twice those figures.
- Release 1.0 waits for the top's kit-update ECO on the current RTL and then for one `make signoff` that runs every level in one piece. Two earlier attempts at it, on the RTL of commit 0c791ec, stopped in the top's second kit-update round: under `make -j 3` the round was stopped out of memory beside two whole runs, and under `make -j 2` it stopped with DRT-1231 before the fresh-session routing existed (`runs/sfu_top_kit_eco_5`).
- A gap in the layer-norm accuracy rule: rows whose squares (x - K)^2 fall partly below 2^-126, under a small epsilon, give outputs outside the rule, which neither the NaN case of a zero FP32 var + epsilon nor the free range covers. Example: K = 2^-60, 254 elements with x - K = 2^-64, one with 2^-60, and epsilon 2^-126: every output misses (the bit-accurate model gives 0xBCE0 where the interval is about 0xBCCA to 0xBCCB); with epsilon 2^-100 or 2^-64 none does. The rule needs a decision, either a free clause for such rows or a wider interval.

RTL freeze: the RTL under `rtl/` was frozen at commit af48109, the RTL of both first layouts. Since then an RTL change needs a reason from a report, a review or a failing test. Three changes have been made. At commit 2f31bef the partitions' parameter answers are registered beside each partition before the control port merges them, because the merge across the row missed setup by 260 ps at the top's global route (`runs/sfu_top_route_2`). At commit e12c573 a register stage is added on the stream and beside each partition on the sequencer, broadcast and parameter spines, because the spines missed setup by 61.4 ps at SS in the second top layout. Pass-2 latency becomes 21 cycles, the specification's limit, and the change has its row in the design review. At commit 8560b1f the top's registers that take partition outputs (the chain return `token_valid` and the parameter answers `prm_ack_q`) are held clear through the two edges by which the partitions follow a core reset, and a zero var + epsilon total gives NaN in the evaluator, because the top bench's `short_reset` (a core reset of one or two `clk_core` cycles during pass 1, after which later tiles took other rows' statistics) and `zero_variance` (infinities where every output must be NaN) failed on the earlier RTL.

## Targets and results

Figures come from the runs named. The partition's layout of record (`runs/sfu_part_eco_2`) is its second layout, built on the flow of commit 7b535ee with the partition RTL of commit af48109, after the hold repair of commit bc27730, signed off whole and rebuilt unchanged from an empty build folder on the build machines of 2026-12-24 and 2026-12-26. The top's figures come from its layout of the current RTL (`runs/sfu_top_eco_6`): the repair round of commit d87ff93, the trunk stage, the mend and the alignment of commit dc6e615, and its whole sign-off run, SIGNOFF PASS, run at commit 9690ecc. Flat timing comes from the same layout's sign-off outputs (`runs/flat_sta`). Bench figures come from the bench runs of the current RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | partition +16.1 ps; top +3.2 ps (-40.3 ps before the repair); flat +1.9 ps | `runs/sfu_part_eco_2`, `runs/sfu_top_eco_6`, `runs/flat_sta` |
| Hold, 8 ps uncertainty, SS to FF | met | partition +4.2 ps in both modes; top +8.0 ps in both modes (-15.8 ps before the repair); flat +2.9 ps at FF in both modes | same runs |
| Port registers against their mean | within 5% of the period (46.9 ps) at every corner | partition 36.8 ps at SS, 33.5 at TT, 32.0 at FF; top 24.5 / 23.2 / 39.0 ps at SS / TT / FF, 0 of 266 over; every partition's port registers within 27.2 ps of their mean at SS and 27.1 ps at FF in flat timing (limit 30) | same runs |
| Pass-2 latency, port to port | at most 21 cycles | 21 (`bench_pass2_latency_cycles`) | top bench, `test=workload` |
| Throughput | 16 elements per cycle | 16 (`bench_elements_per_cycle`) | top bench, `test=workload` |
| Chain hop | at most 6 cycles | 4 (`bench_chain_hop_cycles`) | partition bench |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make check-targets` |
| Outline | about 4:1, long side south | 977.4 x 240.84 um, 4.06:1 | `make check-targets` |
| Partition utilization | 54% at the start | sized at 54% on the first synthesis, 57.9% routed in the first layout | `runs/sfu_part_route_1` |
| Plain channels | at most 12 um | 8 um | `make check-targets` |
| Keep-out, 30 x 30 um at 62% / 40% | no cells or M1 to M7 metal | no cells, and no wire, via or fill on M1 to M7 | `make check-targets` |
| Placed cells | first estimate about 204,000; corrected plan about 757,000 (about 84,000 a partition and 23,000 at the top at first synthesis), and 16 SRAMs | 764,187 = 37,179 at the top + 8 x 90,876 (fill, decap and taps aside) and 16 SRAMs | `make check-targets` on the layout of `runs/sfu_top_eco_6` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.80% (VDD), 0.75% (VSS); top 1.74% (VDD), 1.78% (VSS) | sign-off `ir`, `runs/sfu_part_route_2`, `runs/sfu_top_eco_6` |
| Masters banned by the kit update | none | partition 0; top 0 (3 BUFx12f on the first repaired top, from the repair's setup sizing, since barred) | `make check-targets` (`runs/check_targets`), `eco/check_eco.tcl` |

After the kit update (10% more wire capacitance on M1 to M3, 15% on M4 to M7, banned masters barred), at the update's extraction rules. The figures come from the partition's ECO of record (`runs/sfu_part_kit_eco_2`) and from the top's ECO on the frozen top of the RTL of commit 0c791ec, four rounds and the trunk stage with its whole run, SIGNOFF PASS, from commit 0e775cb, and flat timing of its outputs (`runs/sfu_top_kit_eco_5`); the ECO of the earlier frozen top is in `runs/sfu_top_kit_eco_1` to `runs/sfu_top_kit_eco_4`:

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV | met | partition +0.16 ps; top +13.4 ps (-49.6 ps before the rounds, -18.9 / -2.5 / -3.8 after the first three, in their own view) | `runs/sfu_part_kit_eco_2`, `runs/sfu_top_kit_eco_5` |
| Hold, SS to FF | met | partition +5.6 ps; top +8.8 ps in both modes | same runs |
| Port registers against their mean | within 46.85 ps | partition within (SIGNOFF PASS); top 37.5 ps at SS, 20.7 at TT, 35.6 at FF, 0 of 266 over | same runs |
| Slew, capacitance | at most 320 ps | pass at both levels; top 310.5 ps at most, 11.9 fF of 23.04 | same runs |
| Flat timing | met | top: setup +8.4 ps at SS, hold +6.2 ps at FF in both modes; partitions' port registers within 28.8 ps of their mean at SS and 24.6 ps at FF (limit 30) | `runs/sfu_top_kit_eco_5` |
| Instances changed | under 5% | partition 0 of 90,878; top 824 of 37,038 (2.22%) after four rounds | `make check-eco` |
| Banned instances, SRAMs, outline | none; unchanged | none at either level; SRAMs and outline unchanged | `make check-eco` |
| IR drop | 1% partition, 2% top | partition 0.80% (VDD), 0.75% (VSS); top 1.76% (VDD), 1.80% (VSS) | same runs |
| LVS, frozen ports and logic, DRC | as before the update | pass at both levels (the top's `drc` on the windows the tool draws) | same runs |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test and the coefficient check, the benches, coverage and mutants of both levels under `signoff`, and the partition's flow through global placement. On the placed partition, `flow/common/ci_checks.tcl` reads the constraints of each mode in a session of its own and fails on a name that matches nothing or an endpoint that `check_setup` reports; with the functional constraints it also fails on a placement that does not legalize, a macro that is not fixed, leaves the core or overlaps another, a supply pin without a net, or a supply grid that is not connected. `scripts/check_floorplan.tcl` holds the same database and the flow's settings to the floorplan and scan targets, and `signoff run --early` runs on it. Early views of the partition's floorplan let CI synthesize the top, and `signoff run --early` runs on the top's netlist.

| Command | What it does |
|---|---|
| `make ci` | The checks above, as CI runs them (`.ci/run`). CI's global placement of the partition leaves out the timing- and routability-driven iterations, which judge no constraint, macro or supply, so that the step takes about a minute where the layout runs take 7 min 28 s. From a clean clone with an empty HOME at commit f497653, beside the top's repair round on six threads, it passed in 753 s (12 min 33 s); at commit 5a9f3ee, beside two detailed-routing runs of six threads each and scratch timing sessions, it passed in 1,275 s (21 min 15 s), over the 20 minutes that CI allows, so CI is run with no layout beside it. |
| `make -j 2 signoff` | Every level from RTL to GDS, the whole `signoff` run of each with `--record` (writes `runs/signoff.csv`), the kit-update ECO of each level with its own whole run, then the project's own checks below; with no row left in `signoff/pending`, every whole run also applies the release bars (`--release`). Threads are pinned per level (`PART_CORES=8`, `TOP_CORES=6`), as the layouts of record were built. The top's kit-update chain comes first, and `-j 2` runs the other whole runs one at a time beside it: under `-j 3` a kit-update round (up to 12.4 GB) was stopped out of memory beside two whole runs. It has not passed: flat timing of the top's kit-update ECO fails in `func` (see Open), and its whole run has not run. |
| `make part-final`, `make part-abstract` | `sfu_part` through the clock tree, routing, fill and GDS, then its LEF and Liberty views at SS, TT and FF, one corner a session. |
| `make top-final` | `sfu_top` to GDS, built from views of the partition with its clock tree, repaired on the routed database by `make top-eco`, with the partitions' clock pins aligned by RVT swaps of their own trunk buffers on the routed and filled database (`make top-trunk`, `eco/trunk_vt.tcl`, which changes no wire), mended by one more round on the routed database (`make top-mend`: repeaters on the wires over 310 ps of slew or on the worst paths under 10 ps of setup, `eco/top_mend.tcl`, and a trunk buffer for a partition whose pin is over 10 ps early at FF, `eco/trunk_delay.tcl`; 47 to 51 minutes on six threads), with the pins then set for SS and FF together by Vt swaps (`make top-align`, `eco/trunk_corners.tcl`), and the routed partition's GDS merged in. `PART_VIEWS_TARGET=` takes the partition views as they are. |
| `make top-eco` | The top's repair on its routed database, timed with the routed partition's views: extraction, hold timed one mode and corner a session, then one round of group clock stages (`eco/clock_skew.tcl`), a late port register's clock from a nearby leaf (`eco/port_clock.tcl`), setup sizing (`eco/setup_sizing.tcl`), partition pin edges (`eco/pin_slew.tcl`), the cells of a slow-edged partition input's path (`eco/pin_path.tcl`), slew (`eco/slew_fix.tcl`), more hold margin on input paths (`eco/port_hold.tcl`) and on paths from partition outputs (`eco/part_hold.tcl`), and hold buffers (`eco/hold_fix.tcl`), with a free site beside each new cell (`eco/pin_room.tcl`) and a pin-access check (`eco/pin_check.tcl`). Only the changed nets are routed again, with those of the cells within 1.5 um of a new one. It took 44 minutes on six threads on an earlier build machine (15 cores, 47 GB), 33 of them detailed routing at up to 16.0 GB (`runs/sfu_top_eco_5`, second build; 1 h 25 min on the older machine, `runs/sfu_top_eco_4`). |
| `make part-eco` | The partition's hold repair on its routed database, part of the chain before `part-final`: extraction in a session of its own, hold timed one mode and corner a session (`eco/hold_ends.tcl`), delay buffers in front of the endpoints under 5 ps (`eco/hold_fix.tcl`), and only the changed nets routed again, every other net keeping its wires and guides (`eco/round.tcl`). It took about an hour, 40 minutes of it detailed routing in 28 GB (`runs/sfu_part_eco_2`). |
| `make kit-update`, `make kit-update-check` | Derive the kit update from the installed platform under `build/kit_update` (banned masters, scaled layer estimates and extraction rules), and check the scaled rules on one M2 and one M5 net of the routed partition. |
| `make part-kit-eco`, `make top-kit-eco`, `make check-eco` | The kit-update ECO on the frozen routed databases, each level in a build folder of its own (`build/sfu_part_eco`, `build/sfu_top_eco`), and its own targets: instances changed, banned instances, SRAM placement and outline (`make check-eco-part`, `make check-eco-top`). At the top, `make top-kit-eco` runs six rounds on the routed database, each from the last one's routed result kept under its own name (`5_4_eco_round1.odb` to `5_4_eco_round3.odb`, `5_5_round4.odb`): the first round's sizing and hold repair, the second's clock, input-hold and repeater edits, the third's repeaters, and the fourth's clock stages for the spine registers still short (`eco/kit_late.tcl`) with an earlier leaf for a register that launches into a partition pin under 10 ps (`eco/kit_early.tcl`) (1 h 17 min, 1 h 7 min, 34 min and 32 min on six threads on an earlier build machine for the frozen top of the RTL of commit 0c791ec, the second with a DRT-1231 stop; 1 h 37 min, 1 h 53 min and 1 h 8 min for the first three on the top of the current RTL, the second again with a DRT-1231 stop, `runs/sfu_top_kit_eco_6`), then a fifth round on the fourth's routed result for the pins that its routing left over the slew bound (`eco/kit_mend.tcl`: a repeater halfway along each wire over 310 ps at SS and, if the repeaters' hold guard leaves a pin, stronger drivers; kept as `5_5_round5.odb`; 27 minutes on 2026-12-27), then a sixth round for the margins that flat timing reads at the partition input pins and the partitions' views do not show (`eco/kit_round6.tcl`: setup of 25 ps plus half the pin's edge by sizing and an earlier clock leaf, and 17.3 ps more hold on the paths from registers, `eco/pin_hold.tcl`; kept as `5_5_round6.odb`; not yet run as a stage), then the partitions' clock pins aligned on the sixth round's routed and filled result as at `make top-trunk`. On the build machine of 2026-12-26 the first four rounds took 1 h 6 min, 1 h 12 min, 43 min and 43 min from the rebuilt databases, and the trunk stage, GDS and views 14 minutes. A later round that stops in detailed routing with DRT-1231 lists the pin's net (`eco/route_retry.tcl`) and is routed again in a fresh session from its database before detailed routing, with that net's wire taken off (`eco/route_again.sh`, `eco/route_resume.tcl`, at most three times). `make signoff-part-eco` and `make signoff-top-eco` run the ECO's whole sign-off; `make handoff-part-eco` and `make handoff-top-eco` write the ECO's views. |
| `make handoff` | The hand-off views of both levels under `build/handoff` (see below). `make handoff-part` builds the partition's alone. |
| `make scan-flush` | Shift through every chain and four captures, in Verilator, on the final netlists of both levels. |
| `make fourstate` | Four-state simulation of the top in Icarus: no control output is unknown after reset. |
| `make check-targets` | SLVT share, utilization, channels, keep-out, pin sides, outline, placed-cell total and banned masters, on both final databases. |
| `make -j 2 flat-sta` | Flat timing of the whole unit in `sta` from the sign-off outputs of both levels, each mode at SS and FF. Each session takes about 11.6 GB, so no more than two side by side. |
| `make pin-edge` | A report, not a check: the worst setup slack inside the partition's kit-update ECO at SS from each input, with the input's edge set to 0, 100, 200, 300 and 450 ps, in its views' constraints and routed parasitics at the update's rules (`scripts/pin_edge.tcl`, `build/pin_edge/sfu_part_eco_ss.txt`). It fails on a missing file, an input with no path or a slack it cannot read. |
| `make check-floorplan-part`, `make check-floorplan-top` | The floorplan and scan chain check of one placed level. |
| `python3 tests/gen_cases.py` | Writes the bench cases in `tests/cases` from the model (`--check` compares). |
| `python3 model/gen_coeffs.py` | Writes the polynomial tables `rtl/sfu_*_coeff.sv` (`--check` compares). |

`build/` holds every result and is not committed. Each flow stage is run again when the content of its inputs changes. On the previous build machine (15 cores, 47 GB), from an empty build folder at commit 3becf29 (2026-12-23): the partition took 18 minutes to its clock tree and the views the top is built from, 1 h 4 min to its routed layout, 33 minutes for the hold repair on the routed database and 6 minutes for GDS and views, all on 8 threads (1 h 47 min in all); its whole sign-off run took 18 minutes at `-j 8`, its kit-update round 13 minutes and that round's whole run 16 minutes. The top, started after the partition's clock-tree views, took 1 h 3 min to its routed layout on 6 threads, then 45 minutes for its repair on the routed database, 8 minutes for the trunk stage and 3 minutes for fill and GDS; its whole run took 60 minutes at `-j 8`, most of it `drc`, which reported last. On the new frozen top the top's kit-update rounds took 1 h 17 min, 1 h 7 min (about 35 minutes of it a detailed routing that stopped with DRT-1231), 34 min and 32 min on 6 threads, and the trunk stage, GDS and views 10 minutes. On the build machine of 2026-12-24 (15 cores, 47 GB), from an empty build folder on 2026-12-24 with continuous-integration trials and benches beside it (load up to 23): the partition took 2 h 7 min to its routed layout, 1 h 9 min more to its hold repair, GDS and views (3 h 16 min in all), its whole run 36 minutes, its kit-update round and views 8 minutes and that round's whole run 24 minutes; the top took 2 h 17 min to its routed layout, and its repair round stopped after 1 h (`runs/sfu_top_eco_6`). On the build machine of 2026-12-26 (15 cores, 47 GB), from an empty build folder at commit 82406e5 (`make -j 2 top-kit-eco`, little beside it): the partition took 2 h to its views after the hold repair (50 minutes of it detailed routing), and its kit-update round, GDS and views 13 minutes more; the top, started after the partition's clock-tree views at 19 minutes, took 1 h 21 min to its routed layout, 45 minutes for its repair round, 3 for the trunk stage, 29 for the mend, 4 for the alignment and 3 for fill and GDS (3 h 24 min from the empty folder), its kit-update rounds 1 h 6 min, 1 h 12 min, 43 min and 43 min, and the trunk stage, GDS and views 14 minutes (7 h 23 min from the empty folder); memory peaked at 43.7 GB of 47 while both levels were in detailed routing. A full `make signoff` has not been run in one piece. From these stage times its longest chain (partition to views, top repair and trunk stage, the top's four kit-update rounds and trunk stage, its whole run) came to about 7 h 15 min on the stage times of 2026-12-24, with each level's sign-off beside the next build; with the times of 2026-12-26 it is about 8 h 30 min with the whole run, more than one build session, so the kit-update rounds rely on a build folder that is kept between sessions.

Required tools, as installed on the build machine: the `signoff` command, which is the project's sign-off and the only source of a SIGNOFF PASS; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform; Yosys with its built-in slang front end; Verilator; Icarus Verilog 13 or later; KLayout; Python 3 with NumPy.

## Hand-off views

`make handoff` writes, for each level, the GDS, the final netlist, the LEF abstract, Liberty at SS, TT and FF (each written in a session of its own from the constraints without `set_driving_cell`), the final SPEF under each corner's name, since one set of extraction rules serves every corner, and the SDC of both modes. They are built, not committed.

| Level | Views | From |
|---|---|---|
| `sfu_part` | all of the above | the signed-off layout, `runs/sfu_part_eco_2`; built on the build machine of 2026-12-24 at commit 65d1bd5 (`make handoff-part`, Liberty 0.30 MB a corner) |
| `sfu_top` (`make handoff-top`) | all of the above | the signed-off layout of the current RTL, `runs/sfu_top_eco_6` (after the mend and the alignment); built on the build machine of 2026-12-24 at commit 65d1bd5, each corner's Liberty in a session of its own (0.55 to 0.56 MB a corner). The earlier RTL's views were built from `runs/sfu_top_eco_5` at commit e4a41e8 |
| `sfu_part` after the kit-update ECO (`make handoff-part-eco`, under `build/handoff/sfu_part_eco`) | all of the above, SPEF from the update's extraction rules | `runs/sfu_part_kit_eco_2`; built on the build machine of 2026-12-24 at commit 65d1bd5 |
| `sfu_top` after the kit-update ECO (`make handoff-top-eco`, under `build/handoff/sfu_top_eco`) | all of the above, SPEF from the update's extraction rules | the ECO's layout of `runs/sfu_top_kit_eco_5` (RTL of commit 0c791ec); not built on the build machines of 2026-12-24 and 2026-12-26, and the top of the current RTL has no kit-update ECO yet |

The SRAMs have typical views only, so every timing figure on a path through an SRAM, in the partition's Liberty views too, is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. SRAMs, clock gates and synchronizers sit behind `sfu_sram_*`, `sfu_clock_gate`, `sfu_sync` and `sfu_reset_sync`. |
| `models/` | Simulation models of the `fakeregfile_128x64` macro, whose kit model has the wrong ports, and of `fakeram_256x128` for Icarus, which cannot read the kit's. |
| `model/` | The double-precision reference model, the bit-accurate model of the whole datapath, with which the partition bench compares chain sums and the top bench every output, and the coefficient generator. |
| `tb/`, `tests/` | The top and partition testbenches, the case generator and its cases. |
| `constraints/` | SDC for each level and mode (`func`, `shift`). |
| `flow/` | Flow settings and scripts: `common/` and one folder for each level. |
| `scripts/` | The project's own checks: floorplan, targets, flat timing, scan flush and four-state simulation. |
| `signoff/` | Sign-off configurations of both levels and of the kit-update ECO, the locked limits and the pending list. |
| `eco/` | The repair round on a routed database, the kit-update derivation and its check, and the ECO's own target check. |
| `runs/` | The run table and a record of each run that decided something. |
| `doc/` | Specification, interface, design review and integration notes. |
