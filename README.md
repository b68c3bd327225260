# Colville-SFU

Colville-SFU is the 16-lane softmax and layer-norm unit of a tensor streaming inference processor, one of twenty on the chip. It takes BF16 rows 16 elements per beat on a 256-bit stream with no backpressure, gathers each row's statistics in a first pass and returns the normalized row in a second, as a base-2 softmax or as a layer norm with gamma and beta. It is implemented in ASAP7 at 1.067 GHz (`clk_core`, 937 ps), as a top `sfu_top` with eight copies of one hardened partition `sfu_part`. The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

![Routed top level of runs/sfu_top_route_2, drawn from its final database by flow/common/layout_image.py: the eight partitions (hatched), the compute block in the gap between partitions 4 and 5 around the keep-out (red), the sequencer's registers (blue), the broadcast spine (green) and the control port's registers (purple) in the north strip, other cells grey, and the pins in red along the edges](doc/images/sfu_top_route.png)

## Status

The design is not signed off. Both levels are at full size and have been taken to GDS. Each level has had a whole `signoff` run in both modes (`func` and `shift`) on its first layout: both end OPEN, with every miss on the pending list and `drc` and `lvs` passing at both levels (`runs/sfu_part_route_1`, `runs/sfu_top_route_1`). A second top layout, with the clock retuned after global routing and one RTL change, has been routed and has had the timing and layout checks of `signoff` but not yet a whole run (`runs/sfu_top_route_2`). The RTL was frozen at commit af48109 and has had one change since.

Closed so far:
- The specification, the interface description, the review table and the double-precision reference model.
- The RTL of both levels. Its benches pass every run, with 99.6% of lines and 97.9% of branches covered in the partition and 98.6% and 97.7% in the top.
- The partition to GDS: setup met at every corner (+27.7 ps at SS with 5% OCV), and DRC, LVS, IR drop (0.88% against 1%), gate simulation, equivalence, coverage and mutants pass in its whole run (`runs/sfu_part_route_1`).
- The top to GDS, with the partitions on a balanced clock trunk of its own: DRC on 490 windows, LVS, IR drop (1.77%), crossings, clocks, gate simulation, equivalence, power and coverage pass in its whole run (`runs/sfu_top_route_1`).
- The project's own checks: the scan flush through all 36 chains with the partition netlists in place, the four-state reset simulation, the targets that `signoff` does not measure, and flat timing across the hierarchy in both modes at SS and FF (`runs/flat_sta`).

Open, with the figures in `signoff/pending` and `runs/`:
- Partition: hold misses of up to 9.4 ps and a port skew of 60.8 ps (limit 46.9) on the broadcast input registers' clock leaf, 14 clock pins at 68 ps of slew (limit 60), and two slew misses. A repair on the routed database split that leaf and added the hold buffers, but the detailed router, run again on the routed partition, reports about 897,000 violations in its first iteration whatever it is given, so it was not finished (`runs/sfu_part_eco_1`). The next attempt makes the same edits before global routing.
- Top: the first layout missed setup by 287 ps at SS, because the register groups were tuned to the partition's latest register instead of its port registers and repair after global routing was skipped, and flat timing found hold misses of 92.9 ps and the partitions' port registers 61.5 ps from their mean (limit 30). The second layout, with both causes mended and the clock retuned from the global routes, misses setup by 61.4 ps at SS on 52 endpoints of the long spines to the farthest partitions (TT and FF met), hold by 2.8 ps at FF on one scan path, and has 53 slew misses (worst 445 ps). The spines want a register stage near the far partitions. Its whole run, with `drc`, and its flat timing are still to be made.
- The RTL comparison of the top finds 306 registers that differ or have no partner (the sequencer's row queue, the evaluator's words and others), while equivalence to the synthesized netlist and gate simulation pass. It has not been analysed.
- Mutants: the top bench catches 18 of 30 of its draw against 26. By reading the RTL five survivors look equivalent under the interface's rules, and seven change low bits in the lanes' arithmetic and the evaluator.
- Size: the first estimate of 204,000 cells did not hold, because the floating-point adders, multipliers and the exp2 polynomial of the planned function take about 2,300 cells each, so the plan was corrected to the first synthesis: about 84,000 cells a partition and 23,000 at the top, about 757,000 placed in all. The locked cell ceilings (168,000 and 46,000) are twice those figures.
- The kit-update ECO has not been started.

RTL freeze: the RTL under `rtl/` was frozen at commit af48109, the RTL of both first layouts. Since then an RTL change needs a reason from a report, a review or a failing test. One change has been made, at commit 2f31bef: the partitions' parameter answers are registered beside each partition before the control port merges them, because the merge across the row missed setup by 260 ps at the top's global route (`runs/sfu_top_route_2`). It adds one core cycle to a parameter access, which the handshake hides, and the top bench passes with it.

## Targets and results

Figures come from the runs named. The first layouts (`runs/sfu_part_route_1`, `runs/sfu_top_route_1`) were built on the flow of commit d910117 (partition) and 74f6042 (top) with the RTL of commit af48109, and signed off whole. The top's second layout (`runs/sfu_top_route_2`) was built on the flow of commit 82f673b with the RTL of commit 2f31bef and has had the timing and layout checks only. Bench figures come from the whole sign-off runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | partition +27.7 ps; top -61.4 ps on 52 spine endpoints (first layout -287.1 ps); flat -250.9 ps on the first layouts | `runs/sfu_part_route_1`, `runs/sfu_top_route_2`, `runs/flat_sta` |
| Hold, 8 ps uncertainty, SS to FF | met | partition -9.4 ps; top -2.8 ps at FF, output hold met (first layout -21.7 ps); flat -92.9 ps on the first layouts | same runs |
| Port registers against their mean | within 5% of the period (46.9 ps) at every corner | partition 60.8 ps at SS; the top's own registers pass; all partitions' port registers 61.5 ps from their mean in flat timing of the first layouts | same runs |
| Pass-2 latency, port to port | at most 21 cycles | 20 (`bench_pass2_latency_cycles`) | top bench, `test=workload` |
| Throughput | 16 elements per cycle | 16 (`bench_elements_per_cycle`) | top bench, `test=workload` |
| Chain hop | at most 6 cycles | 4 (`bench_chain_hop_cycles`) | partition bench |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make check-targets` |
| Outline | about 4:1, long side south | 977.4 x 240.84 um, 4.06:1 | `make check-targets` |
| Partition utilization | 54% at the start | sized at 54% on the first synthesis, 57.9% routed | `runs/sfu_part_route_1` |
| Plain channels | at most 12 um | 8 um | `make check-targets` |
| Keep-out, 30 x 30 um at 62% / 40% | no cells or M1 to M7 metal | no cells, and no wire, via or fill on M1 to M7 | `make check-targets` |
| Placed cells | first estimate about 204,000; corrected plan about 757,000 (about 84,000 a partition and 23,000 at the top at first synthesis), and 16 SRAMs | 756,625 = 27,673 at the top + 8 x 91,119 (fill, decap and taps aside) and 16 SRAMs | `make check-targets`, second top layout |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.88%; top 1.74% (VDD), 1.78% (VSS) on the second layout | sign-off `ir` |
| Masters banned by the kit update | none | 0 at both levels | `make check-targets` |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test and the coefficient check, the benches, coverage and mutants of both levels under `signoff`, the partition's synthesis and floorplan with `signoff run --early` on it, early views of that floorplan, the top's synthesis, and `signoff run --early` on the top.

| Command | What it does |
|---|---|
| `make ci` | The checks above, as CI runs them (`.ci/run`). About 20 minutes on 15 cores, most of it the top's mutants and coverage and the partition's synthesis. |
| `make signoff` | Every level from RTL to GDS, the whole `signoff` run of each with `--record` (writes `runs/signoff.csv`), then the project's own checks below. |
| `make part-final`, `make part-abstract` | `sfu_part` through the clock tree, routing, fill and GDS, then its LEF and Liberty views at SS, TT and FF, one corner a session. |
| `make top-final` | `sfu_top` to GDS, built from views of the partition with its clock tree, with the routed partition's GDS merged in. `PART_VIEWS_TARGET=` takes the partition views as they are. |
| `make part-eco` | The partition's repair on its extracted routed database. Not part of `make part-final`, because its detailed routing does not finish (`runs/sfu_part_eco_1`). |
| `make scan-flush` | Shift through every chain and four captures, in Verilator, on the final netlists of both levels. |
| `make fourstate` | Four-state simulation of the top in Icarus: no control output is unknown after reset. |
| `make check-targets` | SLVT share, utilization, channels, keep-out, pin sides, outline, placed-cell total and banned masters, on both final databases. |
| `make -j 4 flat-sta` | Flat timing of the whole unit in `sta` from the sign-off outputs of both levels, each mode at SS and FF. |
| `make check-floorplan-part`, `make check-floorplan-top` | The floorplan and scan chain check of one placed level. |
| `python3 tests/gen_cases.py` | Writes the bench cases in `tests/cases` from the model (`--check` compares). |
| `python3 model/gen_coeffs.py` | Writes the polynomial tables `rtl/sfu_*_coeff.sv` (`--check` compares). |

`build/` holds every result and is not committed. Each flow stage is run again when the content of its inputs changes. The partition takes about 2.5 hours to GDS on 8 threads, most of it detailed routing, and the top about 1 hour 50 minutes.

Required tools, as installed on the build machine: the `signoff` command, which is the project's sign-off and the only source of a SIGNOFF PASS; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform; Yosys with its built-in slang front end; Verilator; Icarus Verilog 13 or later; KLayout; Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. SRAMs, clock gates and synchronizers sit behind `sfu_sram_*`, `sfu_clock_gate`, `sfu_sync` and `sfu_reset_sync`. |
| `models/` | Simulation models of the `fakeregfile_128x64` macro, whose kit model has the wrong ports, and of `fakeram_256x128` for Icarus, which cannot read the kit's. |
| `model/` | The double-precision reference model, the bit-accurate model of the pass-1 arithmetic that the partition bench compares chain sums with, and the coefficient generator. |
| `tb/`, `tests/` | The top and partition testbenches, the case generator and its cases. |
| `constraints/` | SDC for each level and mode (`func`, `shift`). |
| `flow/` | Flow settings and scripts: `common/` and one folder for each level. |
| `scripts/` | The project's own checks: floorplan, targets, flat timing, scan flush and four-state simulation. |
| `signoff/` | Sign-off configurations, the locked limits and the pending list. |
| `runs/` | The run table and a record of each run that decided something. |
| `doc/` | Specification, interface, design review and integration notes. |
