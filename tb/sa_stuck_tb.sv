// Stuck-column regression: one stuck PE register bit per run (+case=N of tests/cases/stuck_fault.hex)
`timescale 1ns/1ps
module sa_stuck_tb;
  import sa_tb_pkg::*;

  wire         clk;
  wire         rst_n;
  wire         cfg_clk;
  wire         cfg_rst_n;
  wire [127:0] s_axis_tdata;
  wire [10:0]  s_axis_tuser;
  wire         s_axis_tvalid;
  wire         s_axis_tready;
  wire         s_axis_tlast;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tready;
  wire         m_axis_tlast;
  wire         reg_req;
  wire         reg_we;
  wire [7:0]   reg_addr;
  wire [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         irq;
  wire         scan_en;
  wire         test_mode;
  wire [15:0]  scan_in;
  wire [15:0]  scan_out;

  sa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sa_tb_env env (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in)
  );

  // Fault of this run: kind 0 act_q, 1 wgt_q, 2 acc_q of the PE at array row and physical column
  int fault_kind = 0;
  int fault_row = 0;
  int fault_column = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;
  bit fault_ready = 1'b0;

  // The forced bit holds from before reset to the end of the run. Verilator keeps a force on one bit of a
  // register, so every candidate bit has its own force statement and only the selected one fires.
  `define SA_STUCK_TILE(TILE, TILE_ROW, TILE_COLUMN) \
    for (genvar r = 0; r < 8; r++) begin : g_``TILE``_row \
      for (genvar c = 0; c < 3; c++) begin : g_col \
        for (genvar b = 0; b < 24; b++) begin : g_acc \
          initial begin \
            wait (fault_ready); \
            if (fault_kind == 2 && fault_row == 8 * TILE_ROW + r && fault_column == 3 * TILE_COLUMN + c && fault_bit == b) \
              force dut.TILE.g_row[r].g_col[c].u_pe.acc_q[b] = fault_value; \
          end \
        end \
        for (genvar b = 0; b < 8; b++) begin : g_operand \
          initial begin \
            wait (fault_ready); \
            if (fault_kind == 0 && fault_row == 8 * TILE_ROW + r && fault_column == 3 * TILE_COLUMN + c && fault_bit == b) \
              force dut.TILE.g_row[r].g_col[c].u_pe.act_q[b] = fault_value; \
            if (fault_kind == 1 && fault_row == 8 * TILE_ROW + r && fault_column == 3 * TILE_COLUMN + c && fault_bit == b) \
              force dut.TILE.g_row[r].g_col[c].u_pe.wgt_q[b] = fault_value; \
          end \
        end \
      end \
    end

  `SA_STUCK_TILE(u_tile_r0_c0, 0, 0)
  `SA_STUCK_TILE(u_tile_r0_c1, 0, 1)
  `SA_STUCK_TILE(u_tile_r0_c2, 0, 2)
  `SA_STUCK_TILE(u_tile_r1_c0, 1, 0)
  `SA_STUCK_TILE(u_tile_r1_c1, 1, 1)
  `SA_STUCK_TILE(u_tile_r1_c2, 1, 2)

  // Watchdog
  initial begin
    wait (env.configured);
    #(env.clk_period_ns * 60000.0);
    $display("ERROR watchdog: no verdict in phase %s", env.phase);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [27:0] faults [27];
    logic [19:0] results [27];
    logic [31:0] result;
    int case_index;
    int pass_errors;
    string kinds [3];
    string forced;
    kinds = '{"act_q", "wgt_q", "acc_q"};
    wait (env.configured);
    for (int i = 0; i < 27; i++) begin
      faults[i] = '1;
      results[i] = '1;
    end
    $readmemh("tests/cases/stuck_fault.hex", faults);
    $readmemh("tests/cases/stuck_result.hex", results);
    case_index = 0;
    void'($value$plusargs("case=%d", case_index));
    if (case_index < 0 || case_index > 26 || faults[case_index] == '1) begin
      env.fail($sformatf("no stuck fault on line %0d of stuck_fault.hex", case_index));
      env.finish();
    end
    fault_kind = int'(faults[case_index][27:24]);
    fault_column = int'(faults[case_index][23:20]);
    fault_row = int'(faults[case_index][19:12]);
    fault_bit = int'(faults[case_index][11:4]);
    fault_value = faults[case_index][0];
    forced = $sformatf("u_tile_r%0d_c%0d.g_row[%0d].g_col[%0d].u_pe.%s[%0d]=%0d", fault_row / 8, fault_column / 3,
                       fault_row % 8, fault_column % 3, kinds[fault_kind], fault_bit, fault_value);
    fault_ready = 1'b1;
    env.note($sformatf("stuck bit %s (physical column %0d, array row %0d)", forced, fault_column, fault_row));

    env.phase = "self-test";
    env.release_power_on_reset();
    env.reg_write(REG_CONTROL, CTRL_SELFTEST_START);
    env.poll_reg(REG_EVENT, 32'h1, 32'h1, 400, "SELFTEST_DONE");
    env.reg_read(REG_SELFTEST_RESULT, result);
    if (result[17:0] != 18'(results[case_index]))
      env.fail($sformatf("SELFTEST_RESULT 0x%05h, expected 0x%05h", result[17:0], results[case_index]));
    if (!result[4] || result[5] || int'(result[3:0]) != fault_column)
      env.fail($sformatf("column %0d not retired: SELFTEST_RESULT 0x%05h", fault_column, result[17:0]));
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'(result[3:0]), "FAULT_MAP set by the self-test");
    env.expect_reg(REG_STATUS, 32'h7, 32'h4, "MAP_VALID after the self-test");

    // A full pass with the map that the self-test left
    env.phase = "pass on the repaired array";
    pass_errors = env.errors;
    env.out_ready_percent = 70;
    env.load_act(0, 0, 256);
    env.load_wgt(0, 0, 256);
    env.issue(make_desc(256, 0, 0, 0, 0, 0));
    env.issue(make_desc(64, 0, 100, 0, 37, 1));
    env.wait_idle();
    $display("STUCK case %0d | %s | retired %0d | SELFTEST_RESULT 0x%05h | exact %s | %s", case_index, forced,
             result[3:0], result[17:0], env.errors == pass_errors ? "yes" : "no", env.errors == 0 ? "PASS" : "FAIL");
    env.finish();
  end

  function automatic desc_t make_desc(int k, int act_bank, int act_start, int wgt_bank, int wgt_start, int slot);
    desc_t d;
    d = '0;
    d.k = 9'(k);
    d.act_bank = 1'(act_bank);
    d.act_start = 8'(act_start);
    d.wgt_bank = 1'(wgt_bank);
    d.wgt_start = 8'(wgt_start);
    d.slot = 4'(slot);
    d.emit = 1'b1;
    return d;
  endfunction

endmodule
