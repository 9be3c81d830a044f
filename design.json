{
  "top": "dryas_msf",
  "files": [
    "rtl/dryas_msf.v",
    "rtl/msf_ahb.v",
    "rtl/msf_ahb_regs.v",
    "rtl/msf_bank.v",
    "rtl/msf_cdc_fifo.v",
    "rtl/msf_clock_gate.v",
    "rtl/msf_clock_mux.v",
    "rtl/msf_clu_regs.v",
    "rtl/msf_delivery.v",
    "rtl/msf_doorbell.v",
    "rtl/msf_drop_counters.v",
    "rtl/msf_ingress.v",
    "rtl/msf_matrix_arbiter.v",
    "rtl/msf_occ.v",
    "rtl/msf_ram_data.v",
    "rtl/msf_ram_tag.v",
    "rtl/msf_reset_sync.v",
    "rtl/msf_rf_32x46.v",
    "rtl/msf_rf_64x64.v",
    "rtl/msf_rr_arbiter.v",
    "rtl/msf_stash_port.v",
    "rtl/msf_sync.v",
    "rtl/msf_window_match.v",
    "rtl/msf_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clu_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "clu_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dryas_msf_tb",
    "files": [
      "model/msf_ref_model.sv",
      "tb/dryas_msf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=conflict",
      "+test=config",
      "+test=doorbell",
      "+test=doorbell_neighbour",
      "+test=reset_fab",
      "+test=reset_clu",
      "+test=reset_both",
      "+test=ahb",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
