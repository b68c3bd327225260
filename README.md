# Colville-SFU

Colville-SFU is the 16-lane softmax and layer-norm unit of a tensor streaming inference processor, one of twenty on the chip. It takes BF16 rows 16 elements per beat on a 256-bit stream with no backpressure, gathers each row's statistics in a first pass and returns the normalized row in a second, as a base-2 softmax or as a layer norm with gamma and beta. It is implemented in ASAP7 at 1.067 GHz (`clk_core`, 937 ps), as a top `sfu_top` with eight copies of one hardened partition `sfu_part`. The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

![Placed top level: eight partitions, the keep-out (red) and the compute block beside it](doc/images/sfu_top_place.png)

## Status

FIGURES_STATUS

## Targets and results

FIGURES_TABLE

## Building and testing

The test command is `make ci`. It runs the reference model's self-test and the coefficient check, the testbenches and mutants of both levels under `signoff`, the partition through global placement with its constraint, placement and supply checks and the floorplan and scan check, early views of that placement, the top's synthesis, and `signoff run --early` on both levels.

| Command | What it does |
|---|---|
| `make ci` | The checks above, as CI runs them (`.ci/run`). About 35 minutes on 15 cores. |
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
| `model/` | The double-precision reference model and the coefficient generator. |
| `tb/`, `tests/` | The top and partition testbenches, the case generator and its cases. |
| `constraints/` | SDC for each level and mode (`func`, `shift`). |
| `flow/` | Flow settings and scripts: `common/` and one folder for each level. |
| `scripts/` | The floorplan and scan target check. |
| `signoff/` | Sign-off configurations, the locked limits and the pending list. |
| `runs/` | The run table and a record of each run that decided something. |
| `doc/` | Specification, interface, design review and integration notes. |
