{
  "top": "batam_pcs",
  "files": [
    "rtl/batam_pcs.v",
    "rtl/bpcs_am_search.v",
    "rtl/bpcs_axil_regs.v",
    "rtl/bpcs_clk_div.v",
    "rtl/bpcs_clock_gate.v",
    "rtl/bpcs_cw_out.v",
    "rtl/bpcs_demux.v",
    "rtl/bpcs_deskew.v",
    "rtl/bpcs_fec_hist.v",
    "rtl/bpcs_gb_in.v",
    "rtl/bpcs_lane_align.v",
    "rtl/bpcs_lock_ctrl.v",
    "rtl/bpcs_prbs13_chk.v",
    "rtl/bpcs_rst_sync.v",
    "rtl/bpcs_sram_2p128x64.v",
    "rtl/bpcs_sram_sp256x32.v",
    "rtl/bpcs_train_seq.v",
    "rtl/bpcs_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.041667,
      "target_ns": 1.041667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "batam_pcs_tb",
    "files": [
      "tb/batam_pcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=latency",
      "+test=valid_patterns",
      "+test=missed_marker",
      "+test=histogram",
      "+test=marker_errors",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=symbol_slip",
      "+test=training",
      "+test=training_drain",
      "+test=prbs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpcs_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 802.3, clause 119"
    ]
  }
}
