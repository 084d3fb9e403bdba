{
  "top": "sa_top",
  "files": [
    "rtl/sa_sync.sv",
    "rtl/sa_reset_sync.sv",
    "rtl/sa_clock_gate.sv",
    "rtl/sa_sram_1p_256x39.sv",
    "rtl/sa_sram_2p_256x30.sv",
    "rtl/sa_secded39_enc.sv",
    "rtl/sa_secded39_dec.sv",
    "rtl/sa_secded30_enc.sv",
    "rtl/sa_secded30_dec.sv",
    "rtl/sa_pe.sv",
    "rtl/sa_tile.sv",
    "rtl/sa_reg_bridge.sv",
    "rtl/sa_regs.sv",
    "rtl/sa_desc_queue.sv",
    "rtl/sa_scheduler.sv",
    "rtl/sa_stream_in.sv",
    "rtl/sa_act_buffer.sv",
    "rtl/sa_wgt_buffer.sv",
    "rtl/sa_host.sv",
    "rtl/sa_lfsr.sv",
    "rtl/sa_misr.sv",
    "rtl/sa_col_map.sv",
    "rtl/sa_pass_seq.sv",
    "rtl/sa_act_feeder.sv",
    "rtl/sa_wgt_feeder.sv",
    "rtl/sa_drain_column.sv",
    "rtl/sa_out_engine.sv",
    "rtl/sa_selftest.sv",
    "rtl/sa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2,
      "target_ns": 7.2
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sa_top_tb",
    "files": [
      "tb/sa_tb_pkg.sv",
      "tb/sa_tb_env.sv",
      "tb/sa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=k32",
      "+test=repair",
      "+test=selftest",
      "+test=ecc",
      "+test=errors",
      "+test=races",
      "+test=resets +seed=3",
      "+test=review",
      "+test=random +seed=7 +cfg_ns=13.1",
      "+test=resets +seed=11 +cfg_ns=6.1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yasawa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sa_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sa_top/config.mk",
    "sdc": [
      "flow/constraints/sa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
