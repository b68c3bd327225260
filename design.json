{
  "top": "sfu_top",
  "files": [
    "rtl/sfu_bcast.sv",
    "rtl/sfu_cfg_core.sv",
    "rtl/sfu_cfg_host.sv",
    "rtl/sfu_cfg_port.sv",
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
    "rtl/sfu_recip_coeff.sv",
    "rtl/sfu_reset_sync.sv",
    "rtl/sfu_rsqrt_coeff.sv",
    "rtl/sfu_seq.sv",
    "rtl/sfu_sram_gb.sv",
    "rtl/sfu_sram_stats.sv",
    "rtl/sfu_stat_merge.sv",
    "rtl/sfu_stats_eval.sv",
    "rtl/sfu_stats_inverse.sv",
    "rtl/sfu_stats_mean.sv",
    "rtl/sfu_stats_poly.sv",
    "rtl/sfu_sync.sv",
    "rtl/sfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfu_top_tb",
    "files": [
      "tb/sfu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=gap",
      "+test=numerics",
      "+test=mixed +seed=5",
      "+test=params +seed=6",
      "+test=core_reset +seed=7",
      "+test=cfg_reset +seed=8",
      "+test=registers",
      "+test=low_bits",
      "+test=short_reset +seed=11",
      "+test=zero_variance"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sfu_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "sfu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfu_top/config.mk",
    "sdc": [
      "constraints/sfu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}