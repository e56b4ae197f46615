{
  "top": "yorktona_hme",
  "files": [
    "rtl/hme_sync.sv",
    "rtl/hme_reset_sync.sv",
    "rtl/hme_clock_gate.sv",
    "rtl/hme_sram_256x48.sv",
    "rtl/hme_sram_256x64.sv",
    "rtl/hme_afe_if.sv",
    "rtl/hme_zcd.sv",
    "rtl/hme_nco.sv",
    "rtl/hme_resampler.sv",
    "rtl/hme_window.sv",
    "rtl/hme_bin_seq.sv",
    "rtl/hme_twiddle.sv",
    "rtl/hme_mul25x16.sv",
    "rtl/hme_bin_lane.sv",
    "rtl/hme_result_mul.sv",
    "rtl/hme_result_square.sv",
    "rtl/hme_result_root.sv",
    "rtl/hme_result.sv",
    "rtl/hme_host_if.sv",
    "rtl/yorktona_hme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "afe_clk",
      "period_ns": 122.07,
      "target_ns": 122.07
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "afe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yorktona_hme_tb",
    "files": [
      "tb/yorktona_hme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=registers",
      "+case=signal",
      "+case=frames",
      "+case=afe_resets",
      "+case=core_resets",
      "+case=nco",
      "+case=exact",
      "+case=rate",
      "+case=gate_resets",
      "+case=halves"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hme_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}