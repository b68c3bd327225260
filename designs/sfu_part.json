{
  "top": "sfu_part",
  "files": [
    "rtl/sfu_chain_hop.sv",
    "rtl/sfu_clock_gate.sv",
    "rtl/sfu_csa_tree.sv",
    "rtl/sfu_exp2_coeff.sv",
    "rtl/sfu_float_add.sv",
    "rtl/sfu_fp32_add.sv",
    "rtl/sfu_fp32_mul.sv",
    "rtl/sfu_increment.sv",
    "rtl/sfu_lane.sv",
    "rtl/sfu_lane_convert.sv",
    "rtl/sfu_lane_exp2.sv",
    "rtl/sfu_lane_round.sv",
    "rtl/sfu_leading_zeros.sv",
    "rtl/sfu_part.sv",
    "rtl/sfu_sram_gb.sv",
    "rtl/sfu_sram_stats.sv",
    "rtl/sfu_stat_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sfu_part_tb",
    "files": [
      "tb/sfu_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=stream +case=workload +part=7",
      "+test=stream +case=lengths +part=6 +seed=2",
      "+test=stream +case=gap +part=0 +seed=3",
      "+test=stream +case=mixed +part=3 +seed=4",
      "+test=params +case=params +part=5 +seed=5",
      "+test=stream +case=limits +part=1 +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sfu_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfu_part/config.mk",
    "sdc": [
      "constraints/sfu_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chain_hop_cycles",
    "claimed": 4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}