// Engine smoke test of sa_top: passes end to end, accumulate, repair maps and self-test
`timescale 1ns / 1ps

module sa_engine_smoke_tb;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] FAULT_MAP = 8'h05;
  localparam logic [7:0] SELFTEST_RESULT = 8'h06;
  localparam logic [7:0] DESC_LOW = 8'h08;
  localparam logic [7:0] DESC_HIGH = 8'h09;
  localparam logic [7:0] PSUM_ECC = 8'h0C;
  localparam logic [7:0] ERR_INJECT = 8'h0D;
  localparam logic [7:0] SIGNATURE0 = 8'h10;
  localparam logic [7:0] ACT_SIG_IN = 8'h19;
  localparam logic [7:0] ACT_SIG_OUT = 8'h1A;

  // SELFTEST_RESULT of the reference model for the stuck bits below
  localparam logic [31:0] STUCK_ACT [9] = '{32'h150, 32'h251, 32'h452, 32'h853, 32'h1054, 32'h2055, 32'h4056,
                                            32'h8057, 32'h10058};
  localparam logic [31:0] STUCK_ACC [9] = '{32'h110, 32'h211, 32'h412, 32'h813, 32'h1014, 32'h2015, 32'h4016,
                                            32'h8017, 32'h10018};

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [10:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic [15:0]  scan_out;

  always #3.6 clk = !clk;
  always #10.0 cfg_clk = !cfg_clk;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  logic signed [7:0] act_data [256][16];
  logic signed [7:0] wgt_data [256][8];
  int beat_count = 0;
  int random_ready = 0;

  // Register port
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(posedge cfg_clk);
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge cfg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge cfg_clk); while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  // Stream input
  task automatic send_beat(input logic [127:0] data, input logic [10:0] user, input logic last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    do @(posedge clk); while (!s_axis_tready);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic load_act(input logic bank, input int start, input int count);
    logic [127:0] beat;
    @(posedge clk);
    for (int n = 0; n < count; n++) begin
      for (int i = 0; i < 16; i++) beat[8 * i +: 8] = act_data[start + n][i];
      send_beat(beat, n == 0 ? {1'b1, 1'b0, bank, 8'(start)} : 11'd0, n == count - 1);
    end
  endtask

  task automatic load_wgt(input logic bank, input int start, input int count);
    logic [127:0] beat;
    @(posedge clk);
    for (int n = 0; n < count / 2; n++) begin
      for (int l = 0; l < 8; l++) beat[8 * l +: 8] = wgt_data[start + 2 * n][l];
      for (int l = 0; l < 8; l++) beat[64 + 8 * l +: 8] = wgt_data[start + 2 * n + 1][l];
      send_beat(beat, n == 0 ? {1'b1, 1'b1, bank, 8'(start)} : 11'd0, n == count / 2 - 1);
    end
  endtask

  task automatic push_pass(input int k, input int act_start, input int wgt_start, input int slot,
                           input logic accumulate, input logic emit, input logic act_bank = 1'b0,
                           input logic wgt_bank = 1'b0);
    reg_write(DESC_LOW, 32'(k) | (32'(act_start) << 9) | (32'(wgt_start) << 17));
    reg_write(DESC_HIGH, {22'd0, 2'b00, emit, accumulate, 4'(slot), wgt_bank, act_bank});
  endtask

  // Output packets, with optional random backpressure
  logic [127:0] beats [32];
  logic         lasts [32];

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (beat_count < 32) begin
        beats[beat_count] = m_axis_tdata;
        lasts[beat_count] = m_axis_tlast;
      end
      beat_count = beat_count + 1;
    end
    if (random_ready != 0) m_axis_tready <= ($urandom % 3) != 0;
    else m_axis_tready <= 1'b1;
  end

  // First pass: issue, last partial-sum write and first output beat
  longint cycle = 0;
  longint issue_cycle = -1;
  longint write_cycle = -1;
  longint beat_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (issue_cycle < 0 && dut.pass_valid && dut.pass_ready) issue_cycle = cycle;
    if (write_cycle < 0 && dut.g_drain[7].u_drain_column.last_write_q) write_cycle = cycle;
    if (beat_cycle < 0 && m_axis_tvalid) beat_cycle = cycle;
  end

  function automatic logic signed [23:0] sat24(input longint value);
    if (value > 64'sd8388607) return 24'h7FFFFF;
    if (value < -64'sd8388608) return 24'h800000;
    return 24'(value);
  endfunction

  // Expected C, scaled by the number of accumulated passes
  task automatic check_packet(input string name, input int k, input int act_start, input int wgt_start,
                              input int times);
    int timeout = 0;
    while (beat_count < 32 && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    if (beat_count != 32) begin
      $display("ERROR %s: %0d beats", name, beat_count);
      errors++;
    end
    for (int r = 0; r < 16; r++) begin
      for (int l = 0; l < 8; l++) begin
        longint sum = 0;
        logic signed [23:0] expect_value;
        logic [31:0] lane;
        for (int s = 0; s < k; s++) sum += longint'(act_data[act_start + s][r]) * longint'(wgt_data[wgt_start + s][l]);
        expect_value = sat24(sum * times);
        lane = beats[2 * r + l / 4][32 * (l % 4) +: 32];
        if (lane != 32'(expect_value)) begin
          if (errors < 10) $display("ERROR %s: row %0d column %0d got %0d expected %0d", name, r, l,
                                    $signed(lane), expect_value);
          errors++;
        end
      end
    end
    for (int b = 0; b < 32; b++) begin
      if (lasts[b] != (b == 31)) begin
        $display("ERROR %s: tlast on beat %0d", name, b);
        errors++;
      end
    end
    $display("checked %s", name);
    beat_count = 0;
  endtask

  task automatic wait_selftest(output logic [31:0] result);
    logic [31:0] status;
    do begin
      repeat (50) @(posedge clk);
      reg_read(STATUS, status);
    end while (status[1]);
    reg_read(SELFTEST_RESULT, result);
  endtask

  task automatic check_selftest(input string name, input logic [31:0] expected);
    logic [31:0] result;
    logic [31:0] signature;
    logic [31:0] act_in;
    logic [31:0] act_out;
    reg_write(CONTROL, 32'd1);
    wait_selftest(result);
    reg_read(ACT_SIG_IN, act_in);
    reg_read(ACT_SIG_OUT, act_out);
    $display("%s: result %h, act in %h out %h", name, result, act_in, act_out);
    for (int p = 0; p < 9; p++) begin
      reg_read(SIGNATURE0 + 8'(p), signature);
      $display("  signature %0d %h", p, signature);
    end
    if (result != expected) begin
      $display("ERROR %s: result %h expected %h", name, result, expected);
      errors++;
    end
  endtask

  // Stuck bits: bit 0 of row 3's activation or row 14's accumulator held at 1
  task automatic stick(input logic accumulator, input int column, input logic on);
    case ({accumulator, 4'(column)})
      {1'b0, 4'd0}: if (on) force dut.u_tile_r0_c0.g_row[3].g_col[0].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c0.g_row[3].g_col[0].u_pe.act_q[0];
      {1'b0, 4'd1}: if (on) force dut.u_tile_r0_c0.g_row[3].g_col[1].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c0.g_row[3].g_col[1].u_pe.act_q[0];
      {1'b0, 4'd2}: if (on) force dut.u_tile_r0_c0.g_row[3].g_col[2].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c0.g_row[3].g_col[2].u_pe.act_q[0];
      {1'b0, 4'd3}: if (on) force dut.u_tile_r0_c1.g_row[3].g_col[0].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c1.g_row[3].g_col[0].u_pe.act_q[0];
      {1'b0, 4'd4}: if (on) force dut.u_tile_r0_c1.g_row[3].g_col[1].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c1.g_row[3].g_col[1].u_pe.act_q[0];
      {1'b0, 4'd5}: if (on) force dut.u_tile_r0_c1.g_row[3].g_col[2].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c1.g_row[3].g_col[2].u_pe.act_q[0];
      {1'b0, 4'd6}: if (on) force dut.u_tile_r0_c2.g_row[3].g_col[0].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c2.g_row[3].g_col[0].u_pe.act_q[0];
      {1'b0, 4'd7}: if (on) force dut.u_tile_r0_c2.g_row[3].g_col[1].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c2.g_row[3].g_col[1].u_pe.act_q[0];
      {1'b0, 4'd8}: if (on) force dut.u_tile_r0_c2.g_row[3].g_col[2].u_pe.act_q[0] = 1'b1; else release dut.u_tile_r0_c2.g_row[3].g_col[2].u_pe.act_q[0];
      {1'b1, 4'd0}: if (on) force dut.u_tile_r1_c0.g_row[6].g_col[0].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c0.g_row[6].g_col[0].u_pe.acc_q[0];
      {1'b1, 4'd1}: if (on) force dut.u_tile_r1_c0.g_row[6].g_col[1].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c0.g_row[6].g_col[1].u_pe.acc_q[0];
      {1'b1, 4'd2}: if (on) force dut.u_tile_r1_c0.g_row[6].g_col[2].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c0.g_row[6].g_col[2].u_pe.acc_q[0];
      {1'b1, 4'd3}: if (on) force dut.u_tile_r1_c1.g_row[6].g_col[0].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c1.g_row[6].g_col[0].u_pe.acc_q[0];
      {1'b1, 4'd4}: if (on) force dut.u_tile_r1_c1.g_row[6].g_col[1].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c1.g_row[6].g_col[1].u_pe.acc_q[0];
      {1'b1, 4'd5}: if (on) force dut.u_tile_r1_c1.g_row[6].g_col[2].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c1.g_row[6].g_col[2].u_pe.acc_q[0];
      {1'b1, 4'd6}: if (on) force dut.u_tile_r1_c2.g_row[6].g_col[0].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c2.g_row[6].g_col[0].u_pe.acc_q[0];
      {1'b1, 4'd7}: if (on) force dut.u_tile_r1_c2.g_row[6].g_col[1].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c2.g_row[6].g_col[1].u_pe.acc_q[0];
      {1'b1, 4'd8}: if (on) force dut.u_tile_r1_c2.g_row[6].g_col[2].u_pe.acc_q[0] = 1'b1; else release dut.u_tile_r1_c2.g_row[6].g_col[2].u_pe.acc_q[0];
      default: ;
    endcase
  endtask

  initial begin
    logic [31:0] value;
    for (int a = 0; a < 256; a++) begin
      for (int i = 0; i < 16; i++) act_data[a][i] = 8'($urandom);
      for (int l = 0; l < 8; l++) wgt_data[a][l] = 8'($urandom);
    end
    // Rows of extreme values, to reach saturation when accumulated
    for (int a = 192; a < 256; a++) begin
      for (int i = 0; i < 16; i++) act_data[a][i] = -8'sd128;
      for (int l = 0; l < 8; l++) wgt_data[a][l] = -8'sd128;
    end

    repeat (5) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (5) @(posedge cfg_clk);

    // Pass with no fault, then accumulate onto it
    reg_write(FAULT_MAP, 32'hF);
    load_act(1'b0, 0, 256);
    load_wgt(1'b0, 0, 256);
    push_pass(64, 0, 0, 2, 1'b0, 1'b1);
    check_packet("pass K=64", 64, 0, 0, 1);
    $display("first pass: last write at I + K + %0d, first beat at I + K + %0d", write_cycle - issue_cycle - 64,
             beat_cycle - issue_cycle - 64);
    if (write_cycle - issue_cycle != 64 + 46 || beat_cycle - issue_cycle != 64 + 55) begin
      $display("ERROR first pass timing");
      errors++;
    end
    push_pass(64, 0, 0, 2, 1'b1, 1'b1);
    check_packet("accumulated pass", 64, 0, 0, 2);

    // Back to back: non-emitting K=32 into slot 5, then accumulate K=32 with backpressure
    push_pass(32, 10, 20, 5, 1'b0, 1'b0);
    push_pass(32, 10, 20, 5, 1'b1, 1'b1);
    random_ready = 1;
    check_packet("back-to-back K=32", 32, 10, 20, 2);
    random_ready = 0;

    // Saturation: nine passes of 64 products -128 * -128 exceed 2^23 - 1
    push_pass(64, 192, 192, 7, 1'b0, 1'b0);
    for (int n = 1; n < 9; n++) push_pass(64, 192, 192, 7, 1'b1, n == 8);
    check_packet("saturation", 64, 192, 192, 9);

    // Self-test on a healthy array
    check_selftest("selftest healthy", 32'h0000000F);

    // Every retired column
    for (int f = 0; f < 9; f++) begin
      reg_write(FAULT_MAP, 32'(f));
      push_pass(64, 64, 64, 1, 1'b0, 1'b1);
      check_packet($sformatf("pass with column %0d retired", f), 64, 64, 64, 1);
    end

    // Self-test with a prior map confirms it
    reg_write(FAULT_MAP, 32'd3);
    check_selftest("selftest prior 3", 32'h0000_0803);

    // Partial-sum error injection: single bit in lane 2 corrected on the next accumulate
    reg_write(FAULT_MAP, 32'hF);
    reg_write(ERR_INJECT, 32'h2 | (32'd2 << 2) | (1 << 5) | (32'd7 << 8) | (1 << 14));
    push_pass(64, 0, 0, 9, 1'b0, 1'b0);
    push_pass(64, 0, 0, 9, 1'b1, 1'b1);
    check_packet("psum corrected", 64, 0, 0, 2);
    reg_read(PSUM_ECC, value);
    if (value != 32'h0000_0001) begin
      $display("ERROR psum ECC count %h", value);
      errors++;
    end

    // Stuck bits in every column, from no prior map: results from the reference model
    for (int kind = 0; kind < 2; kind++) begin
      for (int column = 0; column < 9; column++) begin
        reg_write(FAULT_MAP, 32'hF);
        stick(kind == 1, column, 1'b1);
        check_selftest($sformatf("selftest stuck %s column %0d", kind == 1 ? "accumulator" : "activation", column),
                       kind == 1 ? STUCK_ACC[column] : STUCK_ACT[column]);
        push_pass(64, 64, 64, 1, 1'b0, 1'b1);
        check_packet($sformatf("pass with stuck column %0d retired", column), 64, 64, 64, 1);
        stick(kind == 1, column, 1'b0);
      end
    end

    // Stuck wire into tile column c1: retiring column 3 still reads it through the bypass, so
    // the check run fails and the retry retires column 2
    reg_write(FAULT_MAP, 32'hF);
    force dut.act_out_r0_c0[0] = 1'b1;
    check_selftest("selftest stuck wire into column 3", 32'h0002_0852);
    push_pass(64, 64, 64, 1, 1'b0, 1'b1);
    check_packet("pass with column 2 retired after retry", 64, 64, 64, 1);
    release dut.act_out_r0_c0[0];

    if (errors == 0) $display("PASS engine smoke test");
    else $display("FAIL engine smoke test: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL engine smoke test: timeout");
    $finish;
  end

endmodule
