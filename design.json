{
  "top": "timpani_pmi",
  "files": [
    "rtl/timpani_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/beam_pass.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cov_ingest.sv",
    "rtl/cov_store.sv",
    "rtl/gram_reg.sv",
    "rtl/lane_add3.sv",
    "rtl/lane_csa.sv",
    "rtl/lane_determinant.sv",
    "rtl/lane_hermitian.sv",
    "rtl/lane_log2.sv",
    "rtl/lane_product_rows.sv",
    "rtl/lane_quadratic.sv",
    "rtl/lane_square_rows.sv",
    "rtl/mbist.sv",
    "rtl/metric_lane.sv",
    "rtl/proj_block.sv",
    "rtl/proj_diag.sv",
    "rtl/projection.sv",
    "rtl/report_buf.sv",
    "rtl/reset_sync.sv",
    "rtl/search_ctrl.sv",
    "rtl/search_noise.sv",
    "rtl/selector.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_ctrl.sv",
    "rtl/timpani_pmi.sv",
    "rtl/twiddle_rotator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "timpani_pmi_tb",
    "files": [
      "tb/timpani_pmi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=subset_errors",
      "+test=backpressure",
      "+test=ahb",
      "+test=mbist",
      "+test=mbist_fault +mem_fault=u_acc0,u_report_buf",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=resets_together",
      "+test=fullscale_ties"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/timpani_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
