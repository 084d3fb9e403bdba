{
  "top": "sa_tile",
  "files": [
    "rtl/sa_clock_gate.sv",
    "rtl/sa_pe.sv",
    "rtl/sa_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2,
      "target_ns": 7.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sa_top_tb",
    "files": [
      "rtl/sa_sync.sv",
      "rtl/sa_reset_sync.sv",
      "rtl/sa_sram_1p_256x39.sv",
      "rtl/sa_sram_2p_256x30.sv",
      "rtl/sa_secded39_enc.sv",
      "rtl/sa_secded39_dec.sv",
      "rtl/sa_secded30_enc.sv",
      "rtl/sa_secded30_dec.sv",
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
      "rtl/sa_top.sv",
      "tb/sa_tb_pkg.sv",
      "tb/sa_tb_env.sv",
      "tb/sa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_r0_c0",
    "plusargs": [
      "+test=workload",
      "+test=repair"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yasawa_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sa_tile/config.mk",
    "sdc": [
      "flow/constraints/sa_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
