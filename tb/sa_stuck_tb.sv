// Stuck-column regression: stuck PE register or tile pin bits around one to three self-tests (+case=N)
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

  // Fault of the current self-test: kind 0 act_q, 1 wgt_q, 2 acc_q of the PE at array row and physical column,
  // 3 the act_in pin of the tile that holds that column, 4 its act_out pin
  int fault_kind = 15;
  int fault_row = 0;
  int fault_column = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;
  bit fault_on = 1'b0;

  // Each forced bit holds while fault_on is set. Verilator keeps a force on one bit of a register, so every
  // candidate bit has its own force statement and only the selected one fires. Verilator refuses a force on
  // an input port, so an act_in pin is forced on the tile's net behind it (act_line[r][1]), which feeds
  // column 0 of the tile and the bypass of column 1 exactly as the pin does.
  // Each process wakes only on the edges of fault_on, since a wait on the selection expression in every
  // one of the 6,912 processes made each case about 200 times slower.
  `define SA_STUCK_BIT(SELECTED, TARGET) \
    initial begin \
      forever begin \
        @(posedge fault_on); \
        if (SELECTED) begin \
          force TARGET = fault_value; \
          @(negedge fault_on); \
          release TARGET; \
        end \
      end \
    end

  `define SA_STUCK_TILE(TILE, TILE_ROW, TILE_COLUMN) \
    for (genvar r = 0; r < 8; r++) begin : g_``TILE``_row \
      for (genvar c = 0; c < 3; c++) begin : g_col \
        for (genvar b = 0; b < 24; b++) begin : g_acc \
          `SA_STUCK_BIT(fault_kind == 2 && fault_row == 8 * TILE_ROW + r && fault_column == 3 * TILE_COLUMN + c \
                        && fault_bit == b, dut.TILE.g_row[r].g_col[c].u_pe.acc_q[b]) \
        end \
        for (genvar b = 0; b < 8; b++) begin : g_operand \
          `SA_STUCK_BIT(fault_kind == 0 && fault_row == 8 * TILE_ROW + r && fault_column == 3 * TILE_COLUMN + c \
                        && fault_bit == b, dut.TILE.g_row[r].g_col[c].u_pe.act_q[b]) \
          `SA_STUCK_BIT(fault_kind == 1 && fault_row == 8 * TILE_ROW + r && fault_column == 3 * TILE_COLUMN + c \
                        && fault_bit == b, dut.TILE.g_row[r].g_col[c].u_pe.wgt_q[b]) \
        end \
      end \
      for (genvar b = 0; b < 8; b++) begin : g_pin \
        `SA_STUCK_BIT(fault_kind == 3 && fault_row == 8 * TILE_ROW + r && fault_column == 3 * TILE_COLUMN \
                      && fault_bit == b, dut.TILE.act_line[r][1][b]) \
        `SA_STUCK_BIT(fault_kind == 4 && fault_row == 8 * TILE_ROW + r && fault_column == 3 * TILE_COLUMN + 2 \
                      && fault_bit == b, dut.TILE.act_out[8 * r + b]) \
      end \
    end

  `SA_STUCK_TILE(u_tile_r0_c0, 0, 0)
  `SA_STUCK_TILE(u_tile_r0_c1, 0, 1)
  `SA_STUCK_TILE(u_tile_r0_c2, 0, 2)
  `SA_STUCK_TILE(u_tile_r1_c0, 1, 0)
  `SA_STUCK_TILE(u_tile_r1_c1, 1, 1)
  `SA_STUCK_TILE(u_tile_r1_c2, 1, 2)

  // Driver side of a forced pin
  // A force on a port could also reach the net that drives it, which would move the fault onto the
  // activation signature or into the PE behind the pin. The driver must leave the stuck value at least once.
  function automatic logic pin_driver();
    int index;
    int row;
    row = fault_row % 8;
    index = 8 * row + fault_bit;
    if (fault_kind == 3) begin
      case (fault_column)
        0: return fault_row < 8 ? dut.act_rows[index] : dut.act_rows[64 + index];
        3: return fault_row < 8 ? dut.act_out_r0_c0[index] : dut.act_out_r1_c0[index];
        default: return fault_row < 8 ? dut.act_out_r0_c1[index] : dut.act_out_r1_c1[index];
      endcase
    end
    case (fault_column)
      2: return fault_row < 8 ? dut.u_tile_r0_c0.act_line[row][4][fault_bit] : dut.u_tile_r1_c0.act_line[row][4][fault_bit];
      5: return fault_row < 8 ? dut.u_tile_r0_c1.act_line[row][4][fault_bit] : dut.u_tile_r1_c1.act_line[row][4][fault_bit];
      default: return fault_row < 8 ? dut.u_tile_r0_c2.act_line[row][4][fault_bit] : dut.u_tile_r1_c2.act_line[row][4][fault_bit];
    endcase
  endfunction

  bit driver_free = 1'b0;

  always @(posedge clk) begin
    if (fault_on && fault_kind >= 3 && pin_driver() !== fault_value)
      driver_free = 1'b1;
  end

  // Watchdog
  initial begin
    wait (env.configured);
    #(env.clk_period_ns * 60000.0);
    $display("ERROR watchdog: no verdict in phase %s", env.phase);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Cases
  localparam int CASES = 64;
  localparam logic [3:0] NO_STUCK = 4'hF;

  initial begin
    logic [95:0] faults [CASES];
    logic [59:0] results [CASES];
    logic [31:0] test_word;
    logic [17:0] expected;
    logic [31:0] result;
    logic [31:0] map_before;
    logic [31:0] status_before;
    int case_index;
    int pass_errors;
    bit loaded;
    string kinds [5];
    string forced;
    string exact;
    kinds = '{"act_q", "wgt_q", "acc_q", "act_in", "act_out"};
    wait (env.configured);
    for (int i = 0; i < CASES; i++) begin
      faults[i] = '1;
      results[i] = '1;
    end
    $readmemh("tests/cases/stuck_fault.hex", faults);
    $readmemh("tests/cases/stuck_result.hex", results);
    case_index = 0;
    void'($value$plusargs("case=%d", case_index));
    if (case_index < 0 || case_index >= CASES || faults[case_index] == '1 || results[case_index] == '1
        || !faults[case_index][28]) begin
      env.fail($sformatf("no stuck case on line %0d of stuck_fault.hex and stuck_result.hex", case_index));
      env.finish();
    end

    loaded = 1'b0;
    for (int test = 0; test < 3; test++) begin
      test_word = faults[case_index][32 * test +: 32];
      expected = results[case_index][20 * test +: 18];
      if (!test_word[28])
        break;

      // Fault
      fault_kind = int'(test_word[27:24]);
      fault_column = int'(test_word[23:20]);
      fault_row = int'(test_word[19:12]);
      fault_bit = int'(test_word[11:4]);
      fault_value = test_word[0];
      if (test_word[27:24] == NO_STUCK)
        forced = "none";
      else if (fault_kind >= 3)
        forced = $sformatf("u_tile_r%0d_c%0d.%s[%0d]=%0d", fault_row / 8, fault_column / 3, kinds[fault_kind],
                           8 * (fault_row % 8) + fault_bit, fault_value);
      else
        forced = $sformatf("u_tile_r%0d_c%0d.g_row[%0d].g_col[%0d].u_pe.%s[%0d]=%0d", fault_row / 8, fault_column / 3,
                           fault_row % 8, fault_column % 3, kinds[fault_kind], fault_bit, fault_value);
      env.phase = $sformatf("self-test %0d", test);
      env.note($sformatf("stuck bit %s (physical column %0d, array row %0d)", forced, fault_column, fault_row));
      driver_free = 1'b0;
      // The force processes wait for an edge of fault_on, so it must not rise at time 0
      if ($time == 0)
        #1;
      fault_on = test_word[27:24] != NO_STUCK;

      // Self-test
      if (test == 0)
        env.release_power_on_reset();
      else
        env.reg_write(REG_EVENT, 32'h1);
      if (test_word[30]) begin
        env.reg_write(REG_FAULT_MAP, 32'hF);
        env.expect_reg(REG_STATUS, 32'h4, 32'h4, "MAP_VALID after FAULT_MAP");
      end
      env.reg_read(REG_FAULT_MAP, map_before);
      env.reg_read(REG_STATUS, status_before);
      env.reg_write(REG_CONTROL, CTRL_SELFTEST_START);
      env.poll_reg(REG_EVENT, 32'h1, 32'h1, 400, "SELFTEST_DONE");
      env.reg_read(REG_SELFTEST_RESULT, result);
      if (result[17:0] != expected)
        env.fail($sformatf("SELFTEST_RESULT 0x%05h, expected 0x%05h", result[17:0], expected));
      if (test == 0 && fault_kind <= 2 && (!result[4] || result[5] || int'(result[3:0]) != fault_column))
        env.fail($sformatf("column %0d not retired: SELFTEST_RESULT 0x%05h", fault_column, result[17:0]));
      if (fault_on && fault_kind >= 3 && !driver_free)
        env.fail($sformatf("the force of %s also holds the net that drives it", forced));
      if (expected[5]) begin
        env.expect_reg(REG_FAULT_MAP, 32'hF, map_before, "FAULT_MAP kept by an unrepairable self-test");
        env.expect_reg(REG_STATUS, 32'h7, status_before & 32'h4, "MAP_VALID kept by an unrepairable self-test");
      end else begin
        env.expect_reg(REG_FAULT_MAP, 32'hF, 32'(result[3:0]), "FAULT_MAP set by the self-test");
        env.expect_reg(REG_STATUS, 32'h7, 32'h4, "MAP_VALID after the self-test");
      end

      // Full passes with the map that the self-test left
      exact = "-";
      if (test_word[29]) begin
        env.phase = $sformatf("pass after self-test %0d", test);
        pass_errors = env.errors;
        env.out_ready_percent = 70;
        if (!loaded) begin
          env.load_act(0, 0, 256);
          env.load_wgt(0, 0, 256);
          loaded = 1'b1;
        end
        env.issue(make_desc(256, 0, 0, 0, 0, 0));
        env.issue(make_desc(64, 0, 100, 0, 37, 1));
        env.wait_idle();
        exact = env.errors == pass_errors ? "yes" : "no";
      end

      $display("STUCK case %0d | %s | retired %s | SELFTEST_RESULT 0x%05h | exact %s", case_index, forced,
               result[3:0] == NO_STUCK ? "none" : $sformatf("%0d", result[3:0]), result[17:0], exact);
      fault_on = 1'b0;
      @(posedge clk);
    end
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
