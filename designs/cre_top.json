{
  "top": "cre_top",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_lane_align.sv",
    "rtl/cre_lane_add.sv",
    "rtl/cre_lane_normalize.sv",
    "rtl/cre_lane.sv",
    "rtl/cre_psum_ram.sv",
    "rtl/cre_result_ram.sv",
    "rtl/cre_slice.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_clock_divider.sv",
    "rtl/cre_reset.sv",
    "rtl/cre_axi_slave.sv",
    "rtl/cre_config.sv",
    "rtl/cre_ingress_queue.sv",
    "rtl/cre_job_table.sv",
    "rtl/cre_state_ram.sv",
    "rtl/cre_match.sv",
    "rtl/cre_result_alloc.sv",
    "rtl/cre_completion_queue.sv",
    "rtl/cre_descriptor_ram.sv",
    "rtl/cre_peer_ram.sv",
    "rtl/cre_address_gen.sv",
    "rtl/cre_window_check.sv",
    "rtl/cre_egress.sv",
    "rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cre_top_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=drops",
      "+test=spacing",
      "+test=credit",
      "+test=axi_traffic",
      "+test=release",
      "+test=fp_special",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both"
    ],
    "files": [
      "tb/cre_top_tb.sv"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "cre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_top/config.mk",
    "sdc": [
      "constraints/cre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
