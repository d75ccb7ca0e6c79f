{
  "top": "mopti_htbc",
  "files": [
    "rtl/cg_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_fifo.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/coef_ingress.sv",
    "rtl/coef_distributor.sv",
    "rtl/coef_pool.sv",
    "rtl/coef_crossbar.sv",
    "rtl/ht_vlc_table.sv",
    "rtl/ht_uvlc_code.sv",
    "rtl/ht_uvlc.sv",
    "rtl/ht_mel_encoder.sv",
    "rtl/ht_cleanup.sv",
    "rtl/ht_refine.sv",
    "rtl/ht_distortion.sv",
    "rtl/ht_lane.sv",
    "rtl/byte_stuffer.sv",
    "rtl/byte_packer.sv",
    "rtl/ht_coder.sv",
    "rtl/stream_egress.sv",
    "rtl/log2_approx.sv",
    "rtl/slope_unit.sv",
    "rtl/slope_table.sv",
    "rtl/budget_ingress.sv",
    "rtl/trunc_engine.sv",
    "rtl/host_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist_bank.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mopti_htbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mopti_htbc_tb",
    "files": [
      "tb/htbc_tb_pkg.sv",
      "tb/models/tb_sram_core.sv",
      "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv",
      "tb/tb_host_master.sv",
      "tb/tb_tap_master.sv",
      "tb/mopti_htbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+error+limit+1000",
      "+test=truncation +verilator+error+limit+1000",
      "+test=bist +verilator+error+limit+1000",
      "+test=bist_fault +sram_fault=u_slope_table.g_bank[2]. +fault_bank=10 +verilator+error+limit+1000",
      "+test=tap +verilator+error+limit+1000",
      "+test=registers +verilator+error+limit+1000",
      "+test=backpressure +seed=1 +verilator+error+limit+1000",
      "+test=malformed +verilator+error+limit+1000",
      "+test=resets +verilator+error+limit+1000",
      "+test=bist_midtraffic +verilator+error+limit+1000",
      "+test=extremes +seed=2 +verilator+error+limit+1000",
      "+test=bist_coupling +sram_fault=u_coef_pool.g_bank[5]. +sram_fault_aggressor=200 +fault_bank=5 +verilator+error+limit+1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/htbc/block.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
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
