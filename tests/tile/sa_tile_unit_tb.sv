// Unit testbench of sa_tile against a cycle model of the processing elements

`timescale 1ns/1ps

module sa_tile_unit_tb;

  localparam int ROWS = 8;
  localparam int COLUMNS = 3;
  localparam int K = 32;
  localparam int PASSES = 2;
  localparam int RANDOM_CYCLES = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] act_in = '0;
  logic [63:0] act_skip_in = '0;
  logic [23:0] wgt_in = '0;
  logic [8:0]  wgt_ctl_in = '0;
  logic [71:0] sum_in = '0;
  logic [2:0]  drain_shift = '0;
  logic [2:0]  col_bypass = '0;
  logic [2:0]  col_enable = '1;
  logic        scan_en = 1'b0;
  logic [63:0] act_out;
  logic [63:0] act_skip_out;
  logic [23:0] wgt_out;
  logic [8:0]  wgt_ctl_out;
  logic [71:0] sum_out;
  logic [3:0]  scan_out;

  sa_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .act_in       (act_in),
    .act_skip_in  (act_skip_in),
    .act_out      (act_out),
    .act_skip_out (act_skip_out),
    .wgt_in       (wgt_in),
    .wgt_ctl_in   (wgt_ctl_in),
    .sum_in       (sum_in),
    .drain_shift  (drain_shift),
    .col_bypass   (col_bypass),
    .col_enable   (col_enable),
    .wgt_out      (wgt_out),
    .wgt_ctl_out  (wgt_ctl_out),
    .sum_out      (sum_out),
    .scan_en      (scan_en),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  always #3.6 clk = !clk;

  // Port registers
  // Under Verilator, flops sample what a process resumed at the same clock edge
  // writes, so the stimulus changes 1 ns after the edge and reaches the ports
  // through flops on clk, as it does at the top.
  logic [63:0] stim_act_in = '0;
  logic [63:0] stim_act_skip_in = '0;
  logic [23:0] stim_wgt_in = '0;
  logic [8:0]  stim_wgt_ctl_in = '0;
  logic [71:0] stim_sum_in = '0;
  logic [2:0]  stim_drain_shift = '0;
  logic [2:0]  stim_col_bypass = '0;
  logic [2:0]  stim_col_enable = '1;
  logic        stim_scan_en = 1'b0;

  always @(posedge clk) begin
    act_in <= stim_act_in;
    act_skip_in <= stim_act_skip_in;
    wgt_in <= stim_wgt_in;
    wgt_ctl_in <= stim_wgt_ctl_in;
    sum_in <= stim_sum_in;
    drain_shift <= stim_drain_shift;
    col_bypass <= stim_col_bypass;
    col_enable <= stim_col_enable;
    scan_en <= stim_scan_en;
  end

  // Element registers seen through the hierarchy
  logic [7:0]  dut_act [ROWS][COLUMNS];
  logic [7:0]  dut_wgt [ROWS][COLUMNS];
  logic [2:0]  dut_ctl [ROWS][COLUMNS];
  logic [23:0] dut_acc [ROWS][COLUMNS];
  logic [23:0] dut_shadow [ROWS][COLUMNS];

  for (genvar r = 0; r < ROWS; r++) begin : g_probe_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_probe_col
      assign dut_act[r][c] = dut.g_row[r].g_col[c].u_pe.act_q;
      assign dut_wgt[r][c] = dut.g_row[r].g_col[c].u_pe.wgt_q;
      assign dut_ctl[r][c] = dut.g_row[r].g_col[c].u_pe.ctl_q;
      assign dut_acc[r][c] = dut.g_row[r].g_col[c].u_pe.acc_q;
      assign dut_shadow[r][c] = dut.g_row[r].g_col[c].u_pe.shadow_q;
    end
  end

  // Cycle model
  logic [7:0]  model_act [ROWS][COLUMNS];
  logic [7:0]  model_wgt [ROWS][COLUMNS];
  logic [2:0]  model_ctl [ROWS][COLUMNS];
  logic [23:0] model_acc [ROWS][COLUMNS];
  logic [23:0] model_shadow [ROWS][COLUMNS];

  function automatic logic [23:0] product(input logic [7:0] a, input logic [7:0] b);
    int value;
    value = int'($signed(a)) * int'($signed(b));
    return value[23:0];
  endfunction

  always @(posedge clk) begin
    logic [7:0]  next_act [ROWS][COLUMNS];
    logic [7:0]  next_wgt [ROWS][COLUMNS];
    logic [2:0]  next_ctl [ROWS][COLUMNS];
    logic [23:0] next_acc [ROWS][COLUMNS];
    logic [23:0] next_shadow [ROWS][COLUMNS];
    logic [7:0]  west;
    logic [7:0]  skip;
    logic [23:0] sum;

    next_act = model_act;
    next_wgt = model_wgt;
    next_ctl = model_ctl;
    next_acc = model_acc;
    next_shadow = model_shadow;
    for (int c = 0; c < COLUMNS; c++) begin
      if (col_enable[c] || scan_en) begin
        for (int r = 0; r < ROWS; r++) begin
          west = (c == 0) ? act_in[8*r +: 8] : model_act[r][c-1];
          skip = (c == 0) ? act_skip_in[8*r +: 8] : (c == 1) ? act_in[8*r +: 8] : model_act[r][0];
          next_act[r][c] = col_bypass[c] ? skip : west;
          next_wgt[r][c] = (r == 0) ? wgt_in[8*c +: 8] : model_wgt[r-1][c];
          next_ctl[r][c] = (r == 0) ? wgt_ctl_in[3*c +: 3] : model_ctl[r-1][c];
          if (!rst_n) begin
            next_ctl[r][c][0] = 1'b0;
          end
          sum = (model_ctl[r][c][1] ? 24'd0 : model_acc[r][c]) + product(model_act[r][c], model_wgt[r][c]);
          if (model_ctl[r][c][0]) begin
            next_acc[r][c] = sum;
          end
          if (model_ctl[r][c][0] && model_ctl[r][c][2]) begin
            next_shadow[r][c] = sum;
          end else if (drain_shift[c]) begin
            next_shadow[r][c] = (r == 0) ? sum_in[24*c +: 24] : model_shadow[r-1][c];
          end
        end
      end
    end
    model_act <= next_act;
    model_wgt <= next_wgt;
    model_ctl <= next_ctl;
    model_acc <= next_acc;
    model_shadow <= next_shadow;
  end

  always @(negedge rst_n) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        model_ctl[r][c][0] <= 1'b0;
      end
    end
  end

  // Comparison in the middle of every cycle
  int checking = 0;
  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic compare(input string what, input int r, input int c, input logic [23:0] seen, input logic [23:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: %s(%0d,%0d) is %h, expected %h", cycle, what, r, c, seen, expected);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking != 0) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          compare("act_q", r, c, 24'(dut_act[r][c]), 24'(model_act[r][c]));
          compare("wgt_q", r, c, 24'(dut_wgt[r][c]), 24'(model_wgt[r][c]));
          compare("ctl_q", r, c, 24'(dut_ctl[r][c]), 24'(model_ctl[r][c]));
          compare("acc_q", r, c, dut_acc[r][c], model_acc[r][c]);
          compare("shadow_q", r, c, dut_shadow[r][c], model_shadow[r][c]);
        end
        compare("act_out", r, 0, 24'(act_out[8*r +: 8]), 24'(model_act[r][2]));
        compare("act_skip_out", r, 0, 24'(act_skip_out[8*r +: 8]), 24'(model_act[r][1]));
      end
      for (int c = 0; c < COLUMNS; c++) begin
        compare("wgt_out", 0, c, 24'(wgt_out[8*c +: 8]), 24'(model_wgt[ROWS-1][c]));
        compare("wgt_ctl_out", 0, c, 24'(wgt_ctl_out[3*c +: 3]), 24'(model_ctl[ROWS-1][c]));
        compare("sum_out", 0, c, sum_out[24*c +: 24], model_shadow[ROWS-1][c]);
      end
      compare("scan_out", 0, 0, 24'(scan_out), 24'd0);
    end
  end

  // Stimulus helpers
  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic drive_random();
    stim_act_in <= {$urandom, $urandom};
    stim_act_skip_in <= {$urandom, $urandom};
    stim_wgt_in <= 24'($urandom);
    stim_wgt_ctl_in <= 9'($urandom);
    stim_sum_in <= {$urandom, $urandom, $urandom};
    stim_drain_shift <= 3'($urandom);
  endtask

  // Passes on the skewed schedule. Logical column l sits on physical column
  // physical[l], and its element (i, l) computes A[i][k] * B[k][l] in cycle
  // start + i + k + l. Drained sums are checked against the matrix product.
  logic signed [7:0] matrix_a [PASSES][ROWS][K];
  logic signed [7:0] matrix_b [PASSES][K][COLUMNS];
  logic [23:0]       expected_c [PASSES][ROWS][COLUMNS];

  task automatic run_passes(input string name, input logic [2:0] bypass, input logic [2:0] enable,
                            input int logical_columns, input int physical [COLUMNS], input bit from_skip);
    int start;
    int last_cycle;
    int pass_errors;
    int k;
    int q;
    int row;
    int drained;

    for (int p = 0; p < PASSES; p++) begin
      for (int i = 0; i < ROWS; i++) begin
        for (int kk = 0; kk < K; kk++) begin
          matrix_a[p][i][kk] = 8'($urandom);
        end
      end
      for (int kk = 0; kk < K; kk++) begin
        for (int l = 0; l < COLUMNS; l++) begin
          matrix_b[p][kk][l] = 8'($urandom);
        end
      end
    end
    for (int p = 0; p < PASSES; p++) begin
      for (int i = 0; i < ROWS; i++) begin
        for (int l = 0; l < COLUMNS; l++) begin
          expected_c[p][i][l] = '0;
          for (int kk = 0; kk < K; kk++) begin
            expected_c[p][i][l] += product(matrix_a[p][i][kk], matrix_b[p][kk][l]);
          end
        end
      end
    end
    stim_col_bypass <= bypass;
    stim_col_enable <= enable;
    next_cycle();
    start = cycle + 2;
    last_cycle = start + PASSES * K + ROWS + COLUMNS + ROWS + 2;
    pass_errors = errors;
    drained = 0;

    while (cycle < last_cycle) begin
      drive_random();
      stim_drain_shift <= '0;

      // Activations, row i delayed by i
      for (int i = 0; i < ROWS; i++) begin
        q = (cycle + 2 - start - i) / K;
        k = (cycle + 2 - start - i) % K;
        if (cycle + 2 - start - i >= 0 && q < PASSES) begin
          if (from_skip) begin
            stim_act_skip_in[8*i +: 8] <= matrix_a[q][i][k];
          end else begin
            stim_act_in[8*i +: 8] <= matrix_a[q][i][k];
          end
        end
      end

      // Weights and flags, logical column l delayed by l
      for (int c = 0; c < COLUMNS; c++) begin
        if (!enable[c]) begin
          stim_wgt_in[8*c +: 8] <= '0;
          stim_wgt_ctl_in[3*c +: 3] <= '0;
        end
      end
      for (int l = 0; l < logical_columns; l++) begin
        q = (cycle + 2 - start - l) / K;
        k = (cycle + 2 - start - l) % K;
        if (cycle + 2 - start - l >= 0 && q < PASSES) begin
          stim_wgt_in[8*physical[l] +: 8] <= matrix_b[q][k][l];
          stim_wgt_ctl_in[3*physical[l] +: 3] <= {k == K - 1, k == 0, 1'b1};
        end else begin
          stim_wgt_ctl_in[3*physical[l] +: 3] <= 3'b000;
        end
      end

      // Drain: row 7 of pass p and logical column l holds its sum from cycle start + p*K + K + 7 + l
      for (int l = 0; l < logical_columns; l++) begin
        for (int p = 0; p < PASSES; p++) begin
          row = cycle + 1 - (start + p * K + K + ROWS - 1 + l);
          if (row >= 0 && row < ROWS - 1) begin
            stim_drain_shift[physical[l]] <= 1'b1;
          end
        end
      end

      @(negedge clk);
      for (int l = 0; l < logical_columns; l++) begin
        for (int p = 0; p < PASSES; p++) begin
          row = cycle - (start + p * K + K + ROWS - 1 + l);
          if (row >= 0 && row < ROWS) begin
            drained++;
            if (sum_out[24*physical[l] +: 24] !== expected_c[p][ROWS-1-row][l]) begin
              errors++;
              if (errors <= 10) begin
                $display("%s pass %0d: C[%0d][%0d] drained as %h, expected %h", name, p, ROWS - 1 - row, l,
                         sum_out[24*physical[l] +: 24], expected_c[p][ROWS-1-row][l]);
              end
            end
          end
        end
      end
      next_cycle();
    end
    $display("%s: %0d sums drained, %0d errors", name, drained, errors - pass_errors);
    if (drained != PASSES * ROWS * logical_columns) begin
      errors++;
      $display("%s: expected %0d drained sums", name, PASSES * ROWS * logical_columns);
    end
  endtask

  initial begin
    int physical [COLUMNS];

    // Reset and flush every register to a known value
    drive_random();
    repeat (3) next_cycle();
    #1.3;
    rst_n = 1'b1;
    for (int n = 0; n < ROWS + 4; n++) begin
      drive_random();
      stim_drain_shift <= '1;
      stim_wgt_ctl_in <= 9'b011_011_011;
      next_cycle();
    end
    checking = 1;

    physical = '{0, 1, 2};
    run_passes("no repair", 3'b000, 3'b111, 3, physical, 1'b0);
    physical = '{1, 2, 0};
    run_passes("column 0 retired", 3'b010, 3'b110, 2, physical, 1'b0);
    physical = '{0, 2, 0};
    run_passes("column 1 retired", 3'b100, 3'b101, 2, physical, 1'b0);
    physical = '{0, 1, 0};
    run_passes("column 2 retired", 3'b000, 3'b011, 2, physical, 1'b0);
    physical = '{0, 1, 2};
    run_passes("west column retired", 3'b001, 3'b111, 3, physical, 1'b1);

    // Random traffic with changing bypass, enables, scan_en and one reset
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      drive_random();
      if (n % 97 == 0) begin
        stim_col_bypass <= 3'($urandom);
        stim_col_enable <= 3'($urandom);
      end
      stim_scan_en <= ($urandom % 16) == 0;
      if (n == RANDOM_CYCLES / 2) begin
        #1.3;
        rst_n = 1'b0;
      end
      if (n == RANDOM_CYCLES / 2 + 3) begin
        #1.3;
        rst_n = 1'b1;
      end
      next_cycle();
    end
    @(negedge clk);

    if (errors == 0 && checks > 0) begin
      $display("TILE UNIT PASS: %0d cycles, %0d checks", cycle, checks);
      $finish;
    end else begin
      $display("TILE UNIT FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #1ms;
    $display("TILE UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
