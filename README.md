# Colville-SFU

Colville-SFU is the 16-lane softmax and layer-norm unit of a tensor streaming inference processor, one of twenty on the chip. It takes BF16 rows 16 elements per beat on a 256-bit stream with no backpressure, gathers each row's statistics in a first pass and returns the normalized row in a second, as a base-2 softmax or as a layer norm with gamma and beta. It is implemented in ASAP7 at 1.067 GHz (`clk_core`, 937 ps), as a top `sfu_top` with eight copies of one hardened partition `sfu_part`. The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

![Placed top level (runs/sfu_top_place_2): eight partitions in one row, the keep-out (red) and the compute block above it](doc/images/sfu_top_place.png)

## Status

The design is not signed off. It is at full size at both levels and placed at 937 ps, and no level has a clock tree, routing or GDS yet, so no whole `signoff` run has been made.

Closed so far:
- The specification, the interface description, the review table and the double-precision reference model.
- The RTL of both levels, with the benches of both levels passing every run under `signoff run --only lock,design,bench`.
- Constraints for `func` and `shift` at both levels, and the flow through detailed placement, with both levels within 5% of the period at the slow corner with OCV.

Open, with the figures in `signoff/pending` and `runs/`:
- Mutants: the partition bench catches 26 of 30 of its draw (the bar is 26), since it compares the chain sums bit for bit. The top bench catches 18 of 30 against 26, because it sees only the BF16 outputs, and the survivors change low FP32 bits in the lanes and the evaluator.
- Size: the partition synthesizes to 82,934 cells and the top's own logic to about 22,600, so the unit places about 714,000 cells against the planning estimate of 204,000, and the partition exceeds the 72,000 cells that the locked 48,000 allows. The specification records the measured sizes.
- Not started: scan stitching checks by simulation, the four-state reset simulation, clock trees, routing, GDS, hand-off views, flat timing across the hierarchy, IR drop, DRC and LVS, and the kit-update ECO.
- The sequencer is placed above the keep-out rather than beside its stream pins below it.

## Targets and results

Figures at placement come from the runs named, on the files of commit a00a51c. Bench figures come from `make ci` on the same RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps, placement stage within 47 ps | partition +17.4 ps, top +17.2 ps (ideal clock) | `runs/sfu_part_place_3`, `runs/sfu_top_place_2` |
| Same, with the kit update's wire capacitance | met after the ECO | partition +4.6 ps, top -13.0 ps | same runs |
| Hold, 8 ps uncertainty, FF | met | not repaired yet (-11.9 ps in the partition before repair) | same runs |
| Pass-2 latency, port to port | at most 21 cycles | 20 (`bench_pass2_latency_cycles`) | top bench, `test=workload` |
| Throughput | 16 elements per cycle | 16 (`bench_elements_per_cycle`) | top bench, `test=workload` |
| Chain hop | at most 6 cycles | 4 (`bench_chain_hop_cycles`) | partition bench |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | placement reports |
| Outline | about 4:1, long side south | 977.4 x 240.84 um, 4.06:1 | `flow/sfu_top/config.mk` |
| Partition start utilization | 54% | sized at 54% on the first synthesis, 51.7% placed | `runs/sfu_part_place_3` |
| Plain channels | at most 12 um | 8 um | `make check-floorplan-top` |
| Keep-out, 30 x 30 um at 62% / 40% | no cells or M1 to M7 metal | no cells placed; metal not routed yet | `make check-floorplan-top` |
| Placed cells | about 204,000 and 16 SRAMs | 8 x 86,011 + 25,822 = 713,910 and 16 SRAMs | placement reports |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured | |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test and the coefficient check, the testbenches and mutants of both levels under `signoff`, the partition through global placement with its constraint, placement and supply checks and the floorplan and scan check, early views of that placement, the top's synthesis, and `signoff run --early` on both levels.

| Command | What it does |
|---|---|
| `make ci` | The checks above, as CI runs them (`.ci/run`). About 40 minutes on 15 cores, above the 20 minutes aimed at, mostly the top's mutants and the partition's synthesis and placement. |
| `make part-place` | `sfu_part` from RTL through detailed placement, with a report and a picture in `build/sfu_part/reports`. |
| `make part-abstract` | LEF and Liberty views of the placed partition, one corner a session. |
| `make top-place` | The partition views, then `sfu_top` through detailed placement. |
| `make check-floorplan-part`, `make check-floorplan-top` | Utilization, keep-out, pin sides, macro orientation, scan chains and routing layers of a placed level. |
| `python3 tests/gen_cases.py` | Writes the bench cases in `tests/cases` from the model (`--check` compares). |
| `python3 model/gen_coeffs.py` | Writes the polynomial tables `rtl/sfu_*_coeff.sv` (`--check` compares). |

`build/` holds every result and is not committed. Each flow stage is run again when the content of its inputs changes.

Required tools, as installed on the build machine: the `signoff` command, which is the project's sign-off and the only source of a SIGNOFF PASS; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform; Yosys with its built-in slang front end; Verilator; Icarus Verilog; KLayout; Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. SRAMs, clock gates and synchronizers sit behind `sfu_sram_*`, `sfu_clock_gate`, `sfu_sync` and `sfu_reset_sync`. |
| `models/` | Simulation model of the `fakeregfile_128x64` macro, whose kit model has the wrong ports. |
| `model/` | The double-precision reference model, the bit-accurate model of the pass-1 arithmetic that the partition bench compares chain sums with, and the coefficient generator. |
| `tb/`, `tests/` | The top and partition testbenches, the case generator and its cases. |
| `constraints/` | SDC for each level and mode (`func`, `shift`). |
| `flow/` | Flow settings and scripts: `common/` and one folder for each level. |
| `scripts/` | The floorplan and scan target check. |
| `signoff/` | Sign-off configurations, the locked limits and the pending list. |
| `runs/` | The run table and a record of each run that decided something. |
| `doc/` | Specification, interface, design review and integration notes. |
