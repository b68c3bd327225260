# Colville-SFU

Colville-SFU is the 16-lane softmax and layer-norm unit of a tensor streaming inference processor, one of twenty on the chip. It takes BF16 rows 16 elements per beat on a 256-bit stream with no backpressure, gathers each row's statistics in a first pass and returns the normalized row in a second, as a base-2 softmax or as a layer norm with gamma and beta. It is implemented in ASAP7 at 1.067 GHz (`clk_core`, 937 ps), as a top `sfu_top` with eight copies of one hardened partition `sfu_part`. The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

![Routed and repaired top level of runs/sfu_top_eco_4, drawn from its final database by flow/common/layout_image.py: the eight partitions (hatched), the evaluator (orange) in the gap between partitions 4 and 5 above the keep-out (red), the sequencer's registers (blue), the broadcast spine (green) and the control port's registers (purple) in the north strip, other cells grey, and the pins in red along the edges](doc/images/sfu_top_route.png)

## Status

The design is not signed off as a whole. The partition `sfu_part` is: its layout after the hold repair on the routed database passes its whole `signoff` run in both modes (`func` and `shift`), SIGNOFF PASS (`runs/sfu_part_eco_2`), and its kit-update ECO passes its own whole run at the update's extraction rules, SIGNOFF PASS (`runs/sfu_part_kit_eco_2`). The top of the current RTL now reaches GDS: its sixth build was routed with no violation, and `make top-eco` repairs it on the routed database against the routed partition's views (group clock stages, setup sizing, partition pin edges, slew and hold buffers), after which it routed again with no violation and reads setup +9.4 ps and hold +1.4 ps in the round's own view (`runs/sfu_top_eco_1`). Its whole sign-off run (`make signoff-top`, `-j 8 --record`, 2 h 7 min) gave SIGNOFF FAIL with 28 checks passed and one failed: setup +9.4 ps at SS and hold +4.8 ps at FF in both modes, slew, the RTL comparison, equivalence, DRC, LVS, gate simulation, the bench, coverage and mutants pass, and `clocks` fails on the port registers' clock skew at TT and FF (`runs/sfu_top_eco_1`). So the top is not signed off, and this layout also holds three masters that the kit update bans. A later repair round on the rebuilt sixth build routes with no violation and passes sign-off's timing checks: setup +5.9 ps at SS, hold +6.2 ps at FF in both modes, and the port registers within 41.1 ps of their mean at FF (limit 46.85), 0 of 266 over at every corner (`runs/sfu_top_eco_4`, timing run only); that layout's whole run has not finished.

Closed so far:
- The specification, the interface description, the review table, the double-precision reference model and a bit-accurate model of the whole datapath.
- The RTL of both levels. Its benches pass every run, with 99.6% of lines and 97.9% of branches covered in the partition and 98.6% and 97.7% in the top. Mutants: 26 of 30 caught in the partition's draw and in the top's, against a bar of 26, since the top bench compares every output bit for bit with the bit-accurate model and has a case that reaches the low bits of the lanes.
- The partition, SIGNOFF PASS: setup +16.1 ps at SS with 5% OCV, hold +4.2 ps (worst of both modes and three corners), and every other check of its whole run, DRC, LVS, gate simulation, equivalence, the RTL comparison, coverage and mutants among them (`runs/sfu_part_eco_2`). The route stage left hold at -1.9 ps (`func`) and -5.3 ps (`shift`) at FF on input-port paths (`runs/sfu_part_route_2`); `make part-eco` times hold one mode and corner a session, as sign-off does, puts 31 buffers in front of the 30 endpoints under 5 ps, and routes the 60 changed nets again with no violation. Port registers stood within 36.8 ps of their mean (limit 46.9), clock slew at 45.7 ps (limit 60), IR drop at 0.80% in the route stage's run.
- The kit update derived from the platform, with its extraction rules checked on the routed partition: 10.00% more wire capacitance on an M2 net and 14.84% on an M5 net (`runs/kit_update`).
- The project's own checks, each seen to fail on a bad input: the scan flush through all 36 chains, the four-state reset simulation, the targets that `signoff` does not measure, flat timing across the hierarchy, and the ECO's target check (instances changed, banned instances, SRAM placement and outline). On the repaired top's layout (`runs/sfu_top_eco_1`) the scan flush passes through all 36 chains and the four-state reset simulation passes; `make check-targets` fails only on the three BUFx12f above, and flat timing fails as below.

Open, with the figures in `signoff/pending` and `runs/`:
- Top sign-off: the whole run of the repaired layout fails `clocks`: the registers on port paths stand within 46.9 ps of the mean clock arrival at SS, but at FF three south groups stand 48 to 52 ps before it and `cfg_port.core.prm_rdata_q[255]` 55.7 ps after it (51.6 ps at TT), since the south groups' delay stages were counted for hold at FF and shrink from SS to FF more than the rest of the tree. The next rounds count the stages for that window too and move the late register's clock onto a nearby leaf inside the window (`eco/clock_skew.tcl`, `eco/port_clock.tcl`). One such round moved it up its own tree instead, routed with no violation and read hold -7.7 ps in its own view, from the long branch that move drew; the round after it, with the nearby leaf and 32 ps more hold margin on paths from data inputs (`eco/port_hold.tcl`), stopped in detailed routing with DRT-1231 on a broadcast register's scan input among nine new hold buffers (`runs/sfu_top_eco_2`). The round after it kept a free site on each side of every new cell (`eco/pin_room.tcl`) and checked pin access on the nets it routes again (`eco/pin_check.tcl`, 1,236 pins, none without an access point), and stopped again with DRT-1231 on the same pin, whose cell and net the round had not touched: the net keeps its wire from the route stage, which lands on the pin's M2 shape off the router's access points (`runs/sfu_top_eco_3`). The round now also routes again the signal nets of every cell within 1.5 um of a new or moved cell (5,245 nets in all), and so routes with no violation; its timing run passes `slack` and `clocks` (`runs/sfu_top_eco_4`). Until its whole run passes, the top is not signed off. Before the repair the routed top missed setup by 74.7 ps at SS on 31 endpoints and hold by 37.0 ps at FF on 177, all with the routed partition's views, and the RTL comparison had 220 of 4,379 registers differing (`runs/sfu_top_eco_1`). Causes: the south register groups' clocks stood about 90 ps before the partitions' port registers at every corner (which also failed the port registers' clock skew, 257 of 266 over); the parameter spine's far end and its answers back make a round trip that no clock skew mends; synthesis merged `seq.result_reset_delay[0]` into `part_rst_n[0]`, leaving the reset of `u_part_0` on a long wire with a 532 ps edge; and the same merging of reset-less registers is what the RTL comparison could not pair. The merged registers are now listed for the comparison (`[[retimed]]`), which then passes.
- The first repaired top had three BUFx12f, which the kit update bans: the repair's session had no barred list. `eco/setup_sizing.tcl` now sets it, and on the later round's layout `make check-targets` meets every target, with no banned master at either level (763,925 placed cells, 1.01 times the corrected plan; `runs/check_targets`).
- Flat timing of the later repaired top (`runs/sfu_top_eco_4`) fails by little in `func`: setup -1.8 ps at SS on 4 endpoints and hold -1.6 ps at FF on 1, with every partition's port registers within 29.7 ps of their mean (`runs/flat_sta`; `shift` not finished, the endpoints not yet traced). Flat timing of the first repaired top failed by little: `func` setup -1.2 ps at SS on 3 endpoints, from `prm_valid_q[5]` into `u_part_5` (the register sits far from partition 5), and hold -21.6 ps at FF on 15 endpoints, from `scan_in` into the partitions' first scan registers and 4.7 ps from `in_row_end`; the port registers of all partitions stand within 29.4 ps of their mean (limit 30). In `shift` the same hold miss stands at FF, and SS passes every flat check. Before the repair flat setup was -183.9 ps and hold -45.8 ps. The partition's views are written without a driving cell, and flat timing reads some paths through a partition pin worse than the views do; the top's repair does not yet see that.
- The kit-update ECO: at the partition it is done and its own targets pass (0 of 90,878 instances changed, no banned instance, SRAMs and outline unchanged): at the update's capacitance setup is +0.16 ps at SS in the round's view and hold at least +5.64 ps, so the round changed nothing (`runs/sfu_part_kit_eco_2`); its whole sign-off run at the update's extraction rules gives SIGNOFF PASS, with setup +0.16 ps at SS and hold +5.6 ps. At the top its round is written (the same edits as `make top-eco`, after the banned masters are replaced) and has not run. A weakness: `eco/repair_setup.tcl`, in the partition's round, sets no barred list either; it changed nothing in the round of record, and `make check-eco-part` fails on any banned master. Release 1.0 waits for a signed-off top.
- Weaknesses of the top bench: it checks for quiet outputs from the eighth core edge after a reset takes hold, where the interface allows results only up to the sixth, so edges 7 and 8 are not checked. Its exact comparison ties it to this arithmetic, so any change inside the accuracy rule needs the bit-accurate model and the cases made again. The low-bit probes of `test=low_bits` were widened until they caught two survivors, so a new draw may land on faults next to them that they miss. Mutant 12 of the top's draw (a leading-zero count stuck in one lane's merge adder) is reachable and has no test yet.
- Size: the first estimate of 204,000 cells did not hold, because the floating-point adders, multipliers and the exp2 polynomial of the planned function take about 2,300 cells each, so the plan was corrected to the first synthesis: about 84,000 cells a partition and 23,000 at the top, about 757,000 placed in all. The locked cell ceilings (168,000 and 46,000) are twice those figures.

RTL freeze: the RTL under `rtl/` was frozen at commit af48109, the RTL of both first layouts. Since then an RTL change needs a reason from a report, a review or a failing test. Two changes have been made. At commit 2f31bef the partitions' parameter answers are registered beside each partition before the control port merges them, because the merge across the row missed setup by 260 ps at the top's global route (`runs/sfu_top_route_2`). At commit e12c573 a register stage is added on the stream and beside each partition on the sequencer, broadcast and parameter spines, because the spines missed setup by 61.4 ps at SS in the second top layout. Pass-2 latency becomes 21 cycles, the specification's limit, and the change has its row in the design review.

## Targets and results

Figures come from the runs named. The partition's layout of record (`runs/sfu_part_eco_2`) is its second layout, built on the flow of commit 7b535ee with the partition RTL of commit af48109, after the hold repair of commit bc27730, and signed off whole. The top's figures come from its sixth build, of the current RTL, repaired on the routed database by `make top-eco` at commit f2ffd3f, and from its whole sign-off run started at commit 61a1599 (`runs/sfu_top_eco_1`). Flat timing comes from the same layout's sign-off outputs. Bench figures come from the bench runs of the current RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | partition +16.1 ps; top +9.4 ps (-74.7 ps before the repair), +5.9 ps after the later round (timing run); flat -1.2 ps on one path into `u_part_5` (first repaired layout) | `runs/sfu_part_eco_2`, `runs/sfu_top_eco_1`, `runs/sfu_top_eco_4` |
| Hold, 8 ps uncertainty, SS to FF | met | partition +4.2 ps in both modes; top +4.8 ps at FF in both modes (-37.0 ps at FF before the repair), +6.2 ps after the later round (timing run); flat -21.6 ps at FF in `func` on `scan_in` paths (first repaired layout) | same runs |
| Port registers against their mean | within 5% of the period (46.9 ps) at every corner | partition 36.8 ps at SS, 33.5 at TT, 32.0 at FF; top: 257 of 266 over before the repair (90 ps), after it within at SS and 92 over at FF (55.7 ps), 1 at TT (51.6 ps); after the later round 0 over at every corner (20.8 ps SS, 26.4 TT, 41.1 FF); all partitions' port registers within 29.4 ps of their mean in flat timing | same runs |
| Pass-2 latency, port to port | at most 21 cycles | 21 (`bench_pass2_latency_cycles`) with the stream and spine stages of commit e12c573; 20 in the layouts of the previous RTL | top bench, `test=workload` |
| Throughput | 16 elements per cycle | 16 (`bench_elements_per_cycle`) | top bench, `test=workload` |
| Chain hop | at most 6 cycles | 4 (`bench_chain_hop_cycles`) | partition bench |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make check-targets` |
| Outline | about 4:1, long side south | 977.4 x 240.84 um, 4.06:1 | `make check-targets` |
| Partition utilization | 54% at the start | sized at 54% on the first synthesis, 57.9% routed in the first layout | `runs/sfu_part_route_1` |
| Plain channels | at most 12 um | 8 um | `make check-targets` |
| Keep-out, 30 x 30 um at 62% / 40% | no cells or M1 to M7 metal | no cells, and no wire, via or fill on M1 to M7 | `make check-targets` |
| Placed cells | first estimate about 204,000; corrected plan about 757,000 (about 84,000 a partition and 23,000 at the top at first synthesis), and 16 SRAMs | 763,925 = 36,917 at the top + 8 x 90,876 (fill, decap and taps aside) and 16 SRAMs; 763,773 on the first repaired top | `make check-targets` on the layout of `runs/sfu_top_eco_4` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.80% (VDD), 0.75% (VSS); top 1.74% (VDD), 1.78% (VSS) on the repaired sixth build (the same as on the second layout) | sign-off `ir`, `runs/sfu_top_eco_1` |
| Masters banned by the kit update | none | partition 0; top 0 after the later round (3 BUFx12f on the first repaired top, from the repair's setup sizing, since barred) | `make check-targets`, `eco/check_eco.tcl` |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test and the coefficient check, the benches, coverage and mutants of both levels under `signoff`, the partition's synthesis and floorplan with `signoff run --early` on it, early views of that floorplan, the top's synthesis, and `signoff run --early` on the top.

| Command | What it does |
|---|---|
| `make ci` | The checks above, as CI runs them (`.ci/run`). It took 711 s (11.9 minutes) from a clean clone of commit 5b0e196 with an empty HOME on 15 cores, beside the partition's synthesis and floorplan on 8 threads, and 1,022 s on the machine before from commit 5957f54 beside the top's detailed route on 6 threads; the partition's synthesis and the top's mutants lead it. |
| `make signoff` | Every level from RTL to GDS, the whole `signoff` run of each with `--record` (writes `runs/signoff.csv`), the kit-update ECO of each level with its own whole run, then the project's own checks below. It has not yet run in one piece. |
| `make part-final`, `make part-abstract` | `sfu_part` through the clock tree, routing, fill and GDS, then its LEF and Liberty views at SS, TT and FF, one corner a session. |
| `make top-final` | `sfu_top` to GDS, built from views of the partition with its clock tree, repaired on the routed database by `make top-eco`, with the routed partition's GDS merged in. `PART_VIEWS_TARGET=` takes the partition views as they are. |
| `make top-eco` | The top's repair on its routed database, timed with the routed partition's views: extraction, hold timed one mode and corner a session, then one round of group clock stages (`eco/clock_skew.tcl`), setup sizing (`eco/setup_sizing.tcl`), partition pin edges (`eco/pin_slew.tcl`), slew (`eco/slew_fix.tcl`) and hold buffers (`eco/hold_fix.tcl`), and only the changed nets routed again. It took 1 h 15 min on six threads, 50 minutes of it detailed routing in 14.5 GB (`runs/sfu_top_eco_1`). |
| `make part-eco` | The partition's hold repair on its routed database, part of the chain before `part-final`: extraction in a session of its own, hold timed one mode and corner a session (`eco/hold_ends.tcl`), delay buffers in front of the endpoints under 5 ps (`eco/hold_fix.tcl`), and only the changed nets routed again, every other net keeping its wires and guides (`eco/round.tcl`). It took about an hour, 40 minutes of it detailed routing in 28 GB (`runs/sfu_part_eco_2`). |
| `make kit-update`, `make kit-update-check` | Derive the kit update from the installed platform under `build/kit_update` (banned masters, scaled layer estimates and extraction rules), and check the scaled rules on one M2 and one M5 net of the routed partition. |
| `make part-kit-eco`, `make top-kit-eco`, `make check-eco` | The kit-update ECO on the frozen routed databases, each level in a build folder of its own (`build/sfu_part_eco`, `build/sfu_top_eco`), and its own targets: instances changed, banned instances, SRAM placement and outline (`make check-eco-part`, `make check-eco-top`). `make signoff-part-eco` and `make signoff-top-eco` run the ECO's whole sign-off; `make handoff-part-eco` writes the partition ECO's views. |
| `make handoff` | The hand-off views of both levels under `build/handoff` (see below). `make handoff-part` builds the partition's alone. |
| `make scan-flush` | Shift through every chain and four captures, in Verilator, on the final netlists of both levels. |
| `make fourstate` | Four-state simulation of the top in Icarus: no control output is unknown after reset. |
| `make check-targets` | SLVT share, utilization, channels, keep-out, pin sides, outline, placed-cell total and banned masters, on both final databases. |
| `make -j 2 flat-sta` | Flat timing of the whole unit in `sta` from the sign-off outputs of both levels, each mode at SS and FF. Each session takes about 11.6 GB, so no more than two side by side. |
| `make check-floorplan-part`, `make check-floorplan-top` | The floorplan and scan chain check of one placed level. |
| `python3 tests/gen_cases.py` | Writes the bench cases in `tests/cases` from the model (`--check` compares). |
| `python3 model/gen_coeffs.py` | Writes the polynomial tables `rtl/sfu_*_coeff.sv` (`--check` compares). |

`build/` holds every result and is not committed. Each flow stage is run again when the content of its inputs changes. The partition took 2 h 48 min from an empty build folder to its routed layout and views on 8 threads (1 h 44 min of it detailed routing, in 26.5 GB), then about an hour for the hold repair on the routed database, and its whole sign-off run 33 to 45 minutes at `-j 8`. The top of the current RTL took about 3 hours to its routed layout on 6 threads (1 h 12 min of it detailed routing), then 1 h 15 min for its repair on the routed database and a few minutes for fill and GDS; its whole run with `drc` took about 3 hours at `-j 6` on the first layout. A full `make signoff` has not been timed in one piece.

Required tools, as installed on the build machine: the `signoff` command, which is the project's sign-off and the only source of a SIGNOFF PASS; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform; Yosys with its built-in slang front end; Verilator; Icarus Verilog 13 or later; KLayout; Python 3 with NumPy.

## Hand-off views

`make handoff` writes, for each level, the GDS, the final netlist, the LEF abstract, Liberty at SS, TT and FF (each written in a session of its own from the constraints without `set_driving_cell`), the final SPEF under each corner's name, since one set of extraction rules serves every corner, and the SDC of both modes. They are built, not committed.

| Level | Views | From |
|---|---|---|
| `sfu_part` | all of the above | the signed-off layout, `runs/sfu_part_eco_2` |
| `sfu_top` | none yet | the repaired top (`runs/sfu_top_eco_1`) has not finished its whole sign-off run |
| `sfu_part` after the kit-update ECO (`make handoff-part-eco`, under `build/handoff/sfu_part_eco`) | all of the above, SPEF from the update's extraction rules | `runs/sfu_part_kit_eco_2` |
| `sfu_top` after the kit-update ECO | none yet | waits for a routed top |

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
