// Fault bench of sa_top: column clocks held off, stored activation words upset, ECC counters saturated (+test=NAME)
`timescale 1ns/1ps
module sa_fault_tb;
  import sa_tb_pkg::*;
  import sa_fault_pkg::*;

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

  // Faults enter through the kit's clock-gate cells and the SRAM macros, which keep their
  // instance paths in a flattened netlist as well as in the RTL.
  bind sg13g2_slgcp_1 sa_gate_fault u_gate_fault ();
  bind RM_IHPSG13_1P_256x48_c2_bm_bist sa_sram_fault u_sram_fault ();

  // Watchdog
  initial begin
    wait (env.configured);
    #(env.clk_period_ns * 160000.0);
    $display("ERROR watchdog: no verdict in phase %s", env.phase);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int column;
    int prior;
    wait (env.configured);
    #1;
    column = 8;
    prior = 2;
    void'($value$plusargs("column=%d", column));
    void'($value$plusargs("prior=%d", prior));
    if (gate_probes != 18)
      env.fail($sformatf("%0d column clock gates found, expected 18", gate_probes));
    case (env.test_name)
      "column": test_column(column);
      "unrepairable": test_unrepairable(prior, column);
      "vector_ecc": test_vector_ecc();
      "saturation": test_saturation();
      default: env.fail($sformatf("unknown test %s", env.test_name));
    endcase
    $display("FIGURE cycles %0d", env.cycle);
    env.finish();
  end

  // Helpers
  function automatic desc_t make_desc(int k, int act_bank, int act_start, int wgt_bank, int wgt_start, int slot,
                                      bit emit = 1'b1, bit release_act = 1'b0);
    desc_t d;
    d = '0;
    d.k = 9'(k);
    d.act_bank = 1'(act_bank);
    d.act_start = 8'(act_start);
    d.wgt_bank = 1'(wgt_bank);
    d.wgt_start = 8'(wgt_start);
    d.slot = 4'(slot);
    d.emit = emit;
    d.release_act = release_act;
    return d;
  endfunction

  // SELFTEST_RESULT fields
  localparam logic [17:0] REPAIRED = 18'h10;
  localparam logic [17:0] UNREPAIRABLE = 18'h20;
  localparam logic [17:0] ACT_PATH = 18'h40;

  function automatic logic [17:0] failed_bits(int column);
    return 18'(1) << (8 + column);
  endfunction

  task automatic run_selftest(logic [17:0] expected, string what);
    logic [31:0] result;
    env.reg_write(REG_EVENT, 32'h1);
    env.reg_write(REG_CONTROL, CTRL_SELFTEST_START);
    env.poll_reg(REG_EVENT, 32'h1, 32'h1, 400, {what, ": SELFTEST_DONE"});
    env.reg_read(REG_SELFTEST_RESULT, result);
    env.note($sformatf("%s: SELFTEST_RESULT 0x%05h", what, result[17:0]));
    if (result[17:0] != expected)
      env.fail($sformatf("%s: SELFTEST_RESULT 0x%05h, expected 0x%05h", what, result[17:0], expected));
  endtask

  // Two passes over the loaded banks with the map in force, checked bit-exact
  task automatic exact_passes(string what);
    env.phase = what;
    env.out_ready_percent = 70;
    env.issue(make_desc(256, 0, 0, 0, 0, 0));
    env.issue(make_desc(64, 0, 100, 0, 37, 1));
    env.wait_idle();
    env.out_ready_percent = 100;
  endtask

  // One column's clock held off from power-on. Its registers freeze, so its signature is
  // constant and the activations east of it stop, and the activation rule marks it.
  // Column 0 is left out: all the columns east of it then see its frozen activations, and
  // the column that the rule marks depends on the power-on contents.
  task automatic test_column(int column);
    logic [17:0] expected;
    env.phase = $sformatf("clock of column %0d held off", column);
    if (column < 1 || column > 8) begin
      env.fail($sformatf("column %0d is not 1 to 8", column));
      return;
    end
    columns_off = 9'(1) << column;
    env.release_power_on_reset();
    env.load_act(0, 0, 256);
    env.load_wgt(0, 0, 256);
    env.wait_stream_sent();
    expected = failed_bits(column) | ACT_PATH | REPAIRED | 18'(column);
    run_selftest(expected, "self-test");
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'(column), "FAULT_MAP set by the self-test");
    env.expect_reg(REG_STATUS, 32'h7, 32'h4, "MAP_VALID after the self-test");
    exact_passes($sformatf("passes around column %0d", column));
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1, "only SELFTEST_DONE");
  endtask

  // A new failed column beside a prior map is unrepairable and keeps the map. Once the
  // column is healthy again, the next self-test reports no fault and clears UNREPAIRABLE.
  task automatic test_unrepairable(int prior, int column);
    logic [17:0] expected;
    env.phase = $sformatf("prior map %0d, clock of column %0d held off", prior, column);
    env.release_power_on_reset();
    env.reg_write(REG_FAULT_MAP, 32'(prior));
    columns_off = 9'(1) << column;
    expected = failed_bits(prior) | failed_bits(column) | ACT_PATH | UNREPAIRABLE | 18'(prior);
    run_selftest(expected, "self-test with a second column");
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'(prior), "FAULT_MAP kept by an unrepairable self-test");
    env.expect_reg(REG_STATUS, 32'h7, 32'h4, "MAP_VALID kept by an unrepairable self-test");

    env.phase = "column healthy again";
    columns_off = '0;
    env.reg_write(REG_FAULT_MAP, 32'hF);
    run_selftest(18'h0000F, "self-test of a healthy array");
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'hF, "FAULT_MAP after a healthy self-test");
    env.load_act(0, 0, 256);
    env.load_wgt(0, 0, 256);
    exact_passes("passes on the healthy array");
  endtask

  // Bits of one stored activation vector, flipped in the chosen macros after the packet is written
  task automatic flip_vector(int bank, int address, logic [3:0] macros, logic [38:0] mask);
    int target;
    for (int macro = 0; macro < 4; macro++) begin
      if (macros[macro]) begin
        target = flips_done + 1;
        flip_bank = bank;
        flip_macro = macro;
        flip_address = address;
        flip_mask = {9'd0, mask};
        flip_requests++;
        #0.01;
        if (flips_done != target)
          env.fail($sformatf("no macro took the flip of bank %0d macro %0d", bank, macro));
      end
    end
  endtask

  // Upsets in the stored codewords. Check bits 1 and 2 make a double error that leaves the
  // data bits alone, and bit 5 a single error that is corrected, so the packets stay as loaded.
  task automatic test_vector_ecc();
    env.phase = "stored vector upsets";
    env.release_power_on_reset();
    env.reg_write(REG_FAULT_MAP, 32'hF);
    env.load_act(0, 0, 96);
    env.load_wgt(0, 0, 96);
    env.wait_stream_sent();
    repeat (4) @(posedge clk);

    // All four codewords of vector 9 uncorrectable, read in one cycle
    flip_vector(0, 9, 4'b1111, 39'h6);
    env.issue(make_desc(32, 0, 0, 0, 0, 0));
    env.wait_idle();
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, {16'd4, 16'd0}, "four uncorrectable codewords in one vector");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_ECC_UNCORRECTABLE, "ECC_UNCORRECTABLE from one vector");
    env.clear_events();

    // Three of them in vector 40
    flip_vector(0, 40, 4'b1011, 39'h6);
    env.issue(make_desc(32, 0, 32, 0, 32, 1));
    env.wait_idle();
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, {16'd7, 16'd0}, "three more uncorrectable codewords");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_ECC_UNCORRECTABLE, "ECC_UNCORRECTABLE from three codewords");
    env.clear_events();

    // Four corrected codewords in vector 70 raise no event
    flip_vector(0, 70, 4'b1111, 39'h20);
    env.issue(make_desc(32, 0, 64, 0, 64, 2));
    env.wait_idle();
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, {16'd7, 16'd4}, "four corrected codewords in one vector");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "corrected codewords raise no event");
    env.expect_reg(REG_WGT_ECC, 32'hFFFF_FFFF, 32'h0, "no weight error");
    env.expect_reg(REG_PSUM_ECC, 32'hFFFF_FFFF, 32'h0, "no partial-sum error");
  endtask

  // ERR_INJECT puts one corrected error into each of vectors 0 to 63, one packet each, and a
  // releasing pass frees the bank for the next packet. Every K = 64 pass over them then adds
  // 64 to CORRECTED, which stops at 0xFFFF after 1,024 passes.
  task automatic test_saturation();
    localparam int VECTORS = 64;
    localparam int PASSES = 1040;
    env.phase = "injections";
    env.release_power_on_reset();
    env.reg_write(REG_FAULT_MAP, 32'hF);
    env.load_act(0, 0, 256);
    env.load_wgt(0, 0, 64);
    env.wait_stream_sent();
    for (int v = 0; v < VECTORS; v++) begin
      env.issue(make_desc(32, 0, 0, 0, 0, 15, 1'b0, 1'b1));
      env.reg_write(REG_ERR_INJECT, err_inject_word(CLASS_ACT, v % 4, 1'b1, 1 + v % 38, 1'b1, 0, 1'b0));
      env.load_act(0, v, 1);
      env.wait_stream_sent();
      env.poll_reg(REG_ERR_INJECT, 32'h20, 32'h0, 10, "ARM clears after its vector");
    end
    env.wait_idle();
    env.reg_write(REG_CONTROL, CTRL_CLEAR_ECC);

    env.phase = "passes to saturation";
    for (int p = 0; p < PASSES; p++) begin
      env.issue(make_desc(64, 0, 0, 0, 0, p % 16, p % 64 == 0));
      if (p == 511) begin
        env.wait_idle();
        env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, 32'(512 * VECTORS), "ACT_ECC half-way");
      end
    end
    env.wait_idle(80000);
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, 32'h0000_FFFF, "CORRECTED stops at 0xFFFF");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "corrected errors raise no event");
    env.reg_write(REG_CONTROL, CTRL_CLEAR_ECC);
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, 32'h0, "ACT_ECC cleared after saturation");
    env.issue(make_desc(64, 0, 0, 0, 0, 0));
    env.wait_idle();
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, 32'(VECTORS), "ACT_ECC counts again after the clear");
  endtask

endmodule
