// Self-test: three test runs with LFSR patterns, a vote on the column signatures, and a
// check run of the repaired map. Each run seeds the 17 LFSRs through one chain, launches a
// K = 64 pass in the sequencer and compresses the drained sums of every physical column and
// the activation streams entering column 0 and leaving the last active column. After each
// run a nine-cycle scan compares every signature with every other one.

module sa_selftest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Host
  input  logic         st_start,
  input  logic [3:0]   fault_col,
  output logic         st_busy,
  output logic         st_done,
  output logic [17:0]  st_result,
  output logic         st_map_wr,
  output logic [3:0]   st_map_col,
  input  logic [3:0]   st_sig_column,
  output logic [23:0]  st_signature,
  output logic [31:0]  st_act_sig_in,
  output logic [31:0]  st_act_sig_out,

  // Column controls and runs
  output logic         st_test_run,
  output logic [3:0]   st_check_col,
  output logic         st_launch,

  // Patterns
  output logic [127:0] st_act,
  output logic [7:0]   st_wgt,

  // Observed streams
  input  logic [127:0] act_rows,
  input  logic [127:0] act_leave,
  input  logic [127:0] act_leave_skip,
  input  logic         leave_skip,
  input  logic [215:0] bottom_sums,
  input  logic [8:0]   drain_shift
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    SCAN,
    RECORD,
    DECIDE,
    FINISH
  } state_t;

  localparam logic [3:0] NO_FAULT = 4'hF;

  // Steps of a run, counted from its first seeding cycle. The pass issues at step 13, so
  // the seeds are in place when its first data reaches the feeders at step 17.
  localparam logic [6:0] SEED_LAST   = 7'd16;
  localparam logic [6:0] LAUNCH_STEP = 7'd13;
  localparam logic [6:0] BASE_STEP   = 7'd17;
  localparam logic [6:0] IN_FIRST    = 7'd18;
  localparam logic [6:0] IN_LAST     = 7'd96;
  localparam logic [6:0] RUN_LAST    = 7'd121;

  // Seed steps: weight seed first, then rows 0 to 15, then on to the next run's base
  localparam logic [15:0] WEIGHT_BASE = 16'h5EED;
  localparam logic [15:0] TO_ROW_0    = 16'h4DF4;
  localparam logic [15:0] ROW_STEP    = 16'h1F35;
  localparam logic [15:0] TO_NEXT_RUN = 16'hFB27;

  // Synthesis keeps this coding, so that the netlist's state register compares bit for bit
  // with the RTL's in an equivalence check.
  (* fsm_encoding = "none" *)
  state_t      state_q;
  state_t      state_d;
  logic [6:0]  step_q;
  logic [6:0]  step_d;
  logic [2:0]  run_q;
  logic [2:0]  run_d;
  logic        busy_q;
  logic        busy_d;
  logic [15:0] seed_q;
  logic        seeding;
  logic        seeding_q;
  logic        misr_clear_q;
  logic        launch_q;

  // Scan and decision state
  logic [3:0]  scan_q;
  logic [3:0]  scan_d;
  logic [23:0] candidate_q;
  logic [3:0]  candidate_index_q;
  logic        candidate_valid_q;
  logic [8:0]  equal_q;
  logic [3:0]  compare_index_q;
  logic        compare_valid_q;
  logic [3:0]  equal_count;
  logic        majority_q;
  logic [8:0]  majority_mark_q;
  logic [8:1]  west_differs_q;
  logic        check_ok_q;
  logic [8:0]  check_mask;
  logic        act_ok;
  logic [8:0]  run_mark;
  logic [8:0]  act_rule_mark;

  logic [3:0]  prior_q;
  logic [8:0]  prior_mask;
  logic [8:0]  once_q;
  logic [8:0]  twice_q;
  logic [8:0]  act_marked_q;
  logic [8:0]  failed;
  logic [3:0]  failed_count;
  logic [3:0]  failed_col;
  logic [3:0]  check_col_q;
  logic        check_prior_q;

  // Result fields
  logic [3:0]  map_q;
  logic        map_write_q;
  logic        repaired_q;
  logic        unrepairable_q;
  logic        act_path_q;
  logic        no_majority_q;
  logic [8:0]  failed_q;
  logic        retried_q;

  // Column masks
  function automatic logic [8:0] column_mask(input logic [3:0] column);
    for (int index = 0; index < 9; index++) begin
      column_mask[index] = column == 4'(index);
    end
  endfunction

  // Controller
  assign st_test_run = run_q < 3'd3;
  assign st_check_col = check_col_q;

  always_comb begin
    state_d = state_q;
    step_d = step_q;
    run_d = run_q;
    busy_d = busy_q;
    scan_d = scan_q;
    case (state_q)
      IDLE: begin
        if (st_start) begin
          state_d = RUN;
          step_d = '0;
          run_d = '0;
          busy_d = 1'b1;
        end
      end
      RUN: begin
        step_d = step_q + 7'd1;
        if (step_q == RUN_LAST) begin
          state_d = SCAN;
          scan_d = '0;
        end
      end
      SCAN: begin
        scan_d = scan_q + 4'd1;
        if (scan_q == 4'd10) begin
          state_d = RECORD;
        end
      end
      RECORD: begin
        step_d = '0;
        if (run_q < 3'd2) begin
          state_d = RUN;
          run_d = run_q + 3'd1;
        end else if (run_q == 3'd2) begin
          state_d = DECIDE;
        end else if (act_ok && check_ok_q) begin
          state_d = FINISH;
        end else if (run_q == 3'd3 && !check_prior_q && act_marked_q[check_col_q] && check_col_q != 4'd0) begin
          state_d = RUN;
          run_d = 3'd4;
        end else begin
          state_d = FINISH;
        end
      end
      DECIDE: begin
        if (failed_count == 4'd1 && !no_majority_q) begin
          state_d = RUN;
          run_d = 3'd3;
        end else begin
          state_d = FINISH;
        end
      end
      default: begin
        state_d = IDLE;
        busy_d = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= '0;
      run_q <= '0;
      busy_q <= 1'b0;
      scan_q <= '0;
    end else begin
      state_q <= state_d;
      step_q <= step_d;
      run_q <= run_d;
      busy_q <= busy_d;
      scan_q <= scan_d;
    end
  end

  // Broadcast controls
  // The pattern generators, the column MISRs and the pass sequencer lie up to 3 mm from the
  // controller, so their seeding, clear and launch strobes come from registers decoded from
  // the next state, not from a decode of the state register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeding_q <= 1'b0;
      misr_clear_q <= 1'b0;
      launch_q <= 1'b0;
    end else begin
      seeding_q <= state_d == RUN && step_d <= SEED_LAST;
      misr_clear_q <= state_d == RUN && step_d == 7'd0;
      launch_q <= state_d == RUN && step_d == LAUNCH_STEP;
    end
  end

  assign seeding = seeding_q;
  assign st_launch = launch_q;

  broadcast_follows_state: assert property (
    @(posedge clk) disable iff (!rst_n)
      seeding_q == (state_q == RUN && step_q <= SEED_LAST)
      && misr_clear_q == (state_q == RUN && step_q == 7'd0)
      && launch_q == (state_q == RUN && step_q == LAUNCH_STEP)
  );

  assign st_busy = busy_q;

  // Seeds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_q <= WEIGHT_BASE;
    end else if (state_q == IDLE) begin
      seed_q <= WEIGHT_BASE;
    end else if (state_q == RUN && step_q == 7'd0) begin
      seed_q <= seed_q + TO_ROW_0;
    end else if (seeding) begin
      seed_q <= seed_q + ROW_STEP;
    end else if (state_q == RUN && step_q == BASE_STEP) begin
      seed_q <= seed_q + TO_NEXT_RUN;
    end
  end

  // Pattern generators, clocked only during self-test. The rule that replaces a zero seed by
  // 1 is left out, because no seed of runs 0 to 4 is zero.
  logic        lfsr_clk;
  logic [15:0] act_state [16];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] wgt_state;
  /* verilator lint_on UNUSEDSIGNAL */

  sa_clock_gate u_lfsr_gate (
    .clk         (clk),
    .enable      (busy_q),
    .test_enable (scan_en),
    .gated_clk   (lfsr_clk)
  );

  for (genvar row = 0; row < 16; row++) begin : g_act_lfsr
    logic [15:0] chain_in;

    if (row == 15) begin : g_head
      assign chain_in = seed_q;
    end else begin : g_link
      assign chain_in = act_state[row + 1];
    end

    sa_lfsr u_lfsr (
      .clk        (lfsr_clk),
      .load       (seeding),
      .load_value (chain_in),
      .state      (act_state[row])
    );

    assign st_act[8 * row +: 8] = act_state[row][7:0];
  end

  sa_lfsr u_wgt_lfsr (
    .clk        (lfsr_clk),
    .load       (seeding),
    .load_value (act_state[0]),
    .state      (wgt_state)
  );

  assign st_wgt = wgt_state[7:0];

  // Column signatures, taken while each column shifts its sums out
  logic [23:0] signature [9];

  for (genvar column = 0; column < 9; column++) begin : g_column_misr
    sa_misr #(
      .WIDTH (24),
      .TAPS  (24'h000087)
    ) u_misr (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (misr_clear_q),
      .enable    (busy_q && drain_shift[column]),
      .data      (bottom_sums[24 * column +: 24]),
      .signature (signature[column])
    );

  end

  // Signature read
  // The register block sends the next value of its address register, so this copy matches the
  // address in the cycle the read is performed. The selected signature is registered here, beside
  // its multiplexer, and the register block takes it one cycle later, so only a register output
  // crosses the die to the read data.
  logic [3:0]  sig_column_q;
  logic [23:0] selected_signature;
  logic [23:0] selected_signature_q;

  always_ff @(posedge clk) begin
    sig_column_q <= st_sig_column;
  end

  always_comb begin
    selected_signature = '0;
    for (int column = 0; column < 9; column++) begin
      if (sig_column_q == 4'(column)) begin
        selected_signature = signature[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    selected_signature_q <= selected_signature;
  end

  assign st_signature = selected_signature_q;

  // Activation streams, folded to 32 bits. The leaving stream trails the entering one by
  // one cycle per active column, nine in the test runs and eight in a check run.
  logic [127:0] leaving;
  logic [31:0]  in_fold;
  logic [31:0]  out_fold;
  logic [6:0]   out_first;
  logic [6:0]   out_last;
  logic         in_window;
  logic         out_window;

  assign leaving = leave_skip ? act_leave_skip : act_leave;
  assign in_fold = act_rows[31:0] ^ act_rows[63:32] ^ act_rows[95:64] ^ act_rows[127:96];
  assign out_fold = leaving[31:0] ^ leaving[63:32] ^ leaving[95:64] ^ leaving[127:96];
  assign out_first = st_test_run ? IN_FIRST + 7'd9 : IN_FIRST + 7'd8;
  assign out_last = st_test_run ? IN_LAST + 7'd9 : IN_LAST + 7'd8;
  assign in_window = state_q == RUN && step_q >= IN_FIRST && step_q <= IN_LAST;
  assign out_window = state_q == RUN && step_q >= out_first && step_q <= out_last;

  sa_misr #(
    .WIDTH (32),
    .TAPS  (32'h00400007)
  ) u_act_in_misr (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (misr_clear_q),
    .enable    (in_window),
    .data      (in_fold),
    .signature (st_act_sig_in)
  );

  sa_misr #(
    .WIDTH (32),
    .TAPS  (32'h00400007)
  ) u_act_out_misr (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (misr_clear_q),
    .enable    (out_window),
    .data      (out_fold),
    .signature (st_act_sig_out)
  );

  assign act_ok = st_act_sig_in == st_act_sig_out;

  // Scan: signature j is the candidate in scan cycle j + 1, and its nine
  // compares are registered beside the column MISRs in scan cycle j + 2, so
  // that the vote reads nine flags rather than nine signatures spread along
  // the partial-sum channel
  always_ff @(posedge clk) begin
    candidate_q <= signature[scan_q];
    candidate_index_q <= scan_q;
    for (int column = 0; column < 9; column++) begin
      equal_q[column] <= signature[column] == candidate_q;
    end
    compare_index_q <= candidate_index_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      compare_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= state_q == SCAN && scan_q <= 4'd8;
      compare_valid_q <= candidate_valid_q;
    end
  end

  always_comb begin
    equal_count = '0;
    for (int column = 0; column < 9; column++) begin
      equal_count = equal_count + 4'(equal_q[column]);
    end
  end

  assign check_mask = column_mask(check_col_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      majority_q <= 1'b0;
      majority_mark_q <= '0;
      west_differs_q <= '0;
      check_ok_q <= 1'b0;
    end else if (state_q == RUN) begin
      majority_q <= 1'b0;
      majority_mark_q <= '0;
      west_differs_q <= '0;
      check_ok_q <= 1'b0;
    end else if (compare_valid_q) begin
      if (equal_count >= 4'd5 && !majority_q) begin
        majority_q <= 1'b1;
        majority_mark_q <= ~equal_q;
      end
      for (int column = 1; column < 9; column++) begin
        if (compare_index_q == 4'(column - 1)) begin
          west_differs_q[column] <= !equal_q[column];
        end
      end
      if (compare_index_q != check_col_q && (equal_q | check_mask) == 9'h1FF) begin
        check_ok_q <= 1'b1;
      end
    end
  end

  // Activation rule: the westmost column that differs from its west neighbour, else column 0
  always_comb begin
    act_rule_mark = 9'd1;
    for (int column = 8; column >= 1; column--) begin
      if (west_differs_q[column]) begin
        act_rule_mark = 9'(1) << column;
      end
    end
  end

  always_comb begin
    if (!act_ok) begin
      run_mark = act_rule_mark;
    end else if (majority_q) begin
      run_mark = majority_mark_q;
    end else begin
      run_mark = '0;
    end
  end

  // Decision
  assign prior_mask = column_mask(prior_q);
  assign failed = twice_q | prior_mask;

  always_comb begin
    failed_count = '0;
    failed_col = NO_FAULT;
    for (int column = 8; column >= 0; column--) begin
      failed_count = failed_count + 4'(failed[column]);
      if (failed[column]) begin
        failed_col = 4'(column);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_q <= NO_FAULT;
      once_q <= '0;
      twice_q <= '0;
      act_marked_q <= '0;
      check_col_q <= NO_FAULT;
      check_prior_q <= 1'b0;
      map_q <= NO_FAULT;
      map_write_q <= 1'b0;
      repaired_q <= 1'b0;
      unrepairable_q <= 1'b0;
      act_path_q <= 1'b0;
      no_majority_q <= 1'b0;
      failed_q <= '0;
      retried_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (st_start) begin
            prior_q <= fault_col;
            once_q <= '0;
            twice_q <= '0;
            act_marked_q <= '0;
            check_col_q <= NO_FAULT;
            check_prior_q <= 1'b0;
            map_q <= fault_col;
            map_write_q <= 1'b0;
            repaired_q <= 1'b0;
            unrepairable_q <= 1'b0;
            act_path_q <= 1'b0;
            no_majority_q <= 1'b0;
            failed_q <= '0;
            retried_q <= 1'b0;
          end
        end
        RECORD: begin
          if (run_q <= 3'd2) begin
            once_q <= once_q | run_mark;
            twice_q <= twice_q | (once_q & run_mark);
            if (!act_ok) begin
              act_path_q <= 1'b1;
              act_marked_q <= act_marked_q | run_mark;
            end else if (!majority_q) begin
              no_majority_q <= 1'b1;
            end
          end else if (act_ok && check_ok_q) begin
            map_q <= check_col_q;
            map_write_q <= 1'b1;
            repaired_q <= !check_prior_q;
          end else if (run_q == 3'd3 && !check_prior_q && act_marked_q[check_col_q] && check_col_q != 4'd0) begin
            check_col_q <= check_col_q - 4'd1;
            retried_q <= 1'b1;
          end else begin
            unrepairable_q <= 1'b1;
          end
        end
        DECIDE: begin
          failed_q <= failed;
          if (no_majority_q || failed_count >= 4'd2) begin
            unrepairable_q <= 1'b1;
          end else if (failed_count == 4'd0) begin
            map_q <= NO_FAULT;
            map_write_q <= 1'b1;
          end else begin
            check_col_q <= failed_col;
            check_prior_q <= failed_col == prior_q;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Outputs
  assign st_done = state_q == FINISH;
  assign st_map_wr = state_q == FINISH && map_write_q;
  assign st_map_col = map_q;
  assign st_result = {retried_q, failed_q, no_majority_q, act_path_q, unrepairable_q, repaired_q, map_q};

endmodule
