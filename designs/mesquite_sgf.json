{
  "top": "mesquite_sgf",
  "files": [
    "rtl/sgf_pkg.sv",
    "rtl/sgf_clock_gate.sv",
    "rtl/sgf_sram_1r1w_64x64.sv",
    "rtl/sgf_free_copy.sv",
    "rtl/sgf_way_state.sv",
    "rtl/sgf_window.sv",
    "rtl/sgf_candidate.sv",
    "rtl/sgf_bank_insert.sv",
    "rtl/sgf_replay.sv",
    "rtl/sgf_age_select.sv",
    "rtl/sgf_mbist.sv",
    "rtl/sgf_bank.sv",
    "rtl/sgf_clock_mux.sv",
    "rtl/sgf_sync.sv",
    "rtl/sgf_lockup.sv",
    "rtl/sgf_hash.sv",
    "rtl/sgf_lane_port.sv",
    "rtl/sgf_req_xbar.sv",
    "rtl/sgf_rsp_xbar.sv",
    "rtl/sgf_live_set.sv",
    "rtl/sgf_regs.sv",
    "rtl/sgf_mbist_ctrl.sv",
    "rtl/sgf_test_ctrl.sv",
    "rtl/mesquite_sgf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgf_tb",
    "files": [
      "tb/sgf_ref_pkg.sv",
      "tb/sgf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_set",
      "+test=arbitration",
      "+test=squash_queue",
      "+test=mbist_traffic",
      "+test=squash_full",
      "+test=mbist_stuck +sram_stuck_inst=u_macro +sram_stuck_word=17 +sram_stuck_bit=40 +sram_stuck_value=1",
      "+test=sram_bypass",
      "+test=replay_commit",
      "+test=resets",
      "+test=ahb",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sgf_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "sgf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile.flow",
    "sdc": [
      "constraints/mesquite_sgf/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
