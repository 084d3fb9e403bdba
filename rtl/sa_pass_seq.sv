// Pass sequencer: issues buffer reads and times the array, drains and self-test runs.
// A pass (from the host, or a K = 64 self-test run on st_launch) reads one vector and one
// weight row per cycle for K cycles, starting the cycle after issue, and the next pass can
// issue in the cycle of the last read. Every later event follows the last read at a fixed
// offset: drain start of logical column l at +17+l, drain shift window at +21+l .. +36+l.

module sa_pass_seq (
  input  logic       clk,
  input  logic       rst_n,

  // Host passes
  input  logic       pass_valid,
  output logic       pass_ready,
  input  logic [8:0] pass_k,
  input  logic       pass_act_bank,
  input  logic [7:0] pass_act_start,
  input  logic       pass_wgt_bank,
  input  logic [7:0] pass_wgt_start,
  input  logic [3:0] pass_slot,
  input  logic       pass_accumulate,
  input  logic       pass_emit,
  output logic       pass_reads_done,
  input  logic       pass_drained,
  output logic       engine_idle,

  // Self-test runs
  input  logic       st_busy,
  input  logic       st_launch,

  // Buffer reads
  output logic       act_rd_en,
  output logic       act_rd_bank,
  output logic [7:0] act_rd_addr,
  output logic       wgt_rd_en,
  output logic       wgt_rd_bank,
  output logic [7:0] wgt_rd_addr,

  // Weight flags, aligned with the decoded buffer data
  output logic       step_valid,
  output logic       step_first,
  output logic       step_last,

  // Drain columns, one start per logical column
  output logic [7:0] drain_start,
  output logic [3:0] drain_slot,
  output logic       drain_accumulate,
  output logic       drain_emit,

  // Shift windows per physical column
  input  logic [8:1] take_prev,
  input  logic [8:0] col_enable,
  output logic [8:0] drain_shift
);

  localparam logic [8:0] SELFTEST_K = 9'd64;

  // Read-phase state
  logic       issue;
  logic       start;
  logic       reading_q;
  logic       last_q;
  logic       first_q;
  logic       host_q;
  logic       read_enable_q;
  logic [8:0] remaining_q;
  logic       act_bank_q;
  logic [7:0] act_addr_q;
  logic       wgt_bank_q;
  logic [7:0] wgt_addr_q;
  logic [3:0] slot_q;
  logic       accumulate_q;
  logic       emit_q;
  logic       last_read;

  // Flag delay to the decoded data
  logic [2:0] valid_delay_q;
  logic [2:0] first_delay_q;
  logic [2:0] last_delay_q;

  // Drain timing
  logic       event_host_q;
  logic [4:0] event_count_q;
  logic       window_q;
  logic [3:0] window_count_q;
  logic [7:0] window_chain_q;
  logic [8:0] windows;
  logic [2:0] inflight_q;

  assign issue = pass_valid && pass_ready;
  assign start = issue || st_launch;
  assign last_read = reading_q && last_q;

  // The next pass may issue in the cycle of the current pass's last read
  assign pass_ready = !st_busy && (!reading_q || last_q);

  // Read phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      last_q <= 1'b0;
      first_q <= 1'b0;
      host_q <= 1'b0;
      read_enable_q <= 1'b0;
      remaining_q <= '0;
    end else if (start) begin
      reading_q <= 1'b1;
      last_q <= 1'b0;
      first_q <= 1'b1;
      host_q <= issue;
      read_enable_q <= issue;
      remaining_q <= issue ? pass_k : SELFTEST_K;
    end else if (reading_q) begin
      reading_q <= !last_q;
      last_q <= remaining_q == 9'd2;
      first_q <= 1'b0;
      read_enable_q <= read_enable_q && !last_q;
      remaining_q <= remaining_q - 9'd1;
    end
  end

  // Addresses and pass fields
  always_ff @(posedge clk) begin
    if (start) begin
      act_bank_q <= pass_act_bank;
      act_addr_q <= pass_act_start;
      wgt_bank_q <= pass_wgt_bank;
      wgt_addr_q <= pass_wgt_start;
      slot_q <= pass_slot;
      accumulate_q <= pass_accumulate;
      emit_q <= pass_emit;
    end else if (reading_q) begin
      act_addr_q <= act_addr_q + 8'd1;
      wgt_addr_q <= wgt_addr_q + 8'd1;
    end
  end

  assign act_rd_en = read_enable_q;
  assign act_rd_bank = act_bank_q;
  assign act_rd_addr = act_addr_q;
  assign wgt_rd_en = read_enable_q;
  assign wgt_rd_bank = wgt_bank_q;
  assign wgt_rd_addr = wgt_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_reads_done <= 1'b0;
    end else begin
      pass_reads_done <= last_read && host_q;
    end
  end

  // Flags follow the reads by the buffer latency of three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay_q <= '0;
      first_delay_q <= '0;
      last_delay_q <= '0;
    end else begin
      valid_delay_q <= {valid_delay_q[1:0], reading_q};
      first_delay_q <= {first_delay_q[1:0], reading_q && first_q};
      last_delay_q <= {last_delay_q[1:0], last_read};
    end
  end

  assign step_valid = valid_delay_q[2];
  assign step_first = first_delay_q[2];
  assign step_last = last_delay_q[2];

  // Drain event, counted from the last read. Passes are at least 32 cycles apart, so one
  // event is in flight at a time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_host_q <= 1'b0;
      event_count_q <= '0;
    end else if (last_read) begin
      event_host_q <= host_q;
      event_count_q <= 5'd1;
    end else if (event_count_q == 5'd19) begin
      event_count_q <= '0;
    end else if (event_count_q != 5'd0) begin
      event_count_q <= event_count_q + 5'd1;
    end
  end

  // Pass fields for the drains, held until the next pass's last read
  always_ff @(posedge clk) begin
    if (last_read) begin
      drain_slot <= slot_q;
      drain_accumulate <= accumulate_q;
      drain_emit <= emit_q;
    end
  end

  // Drain starts, logical column 0 first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_start <= '0;
    end else begin
      drain_start <= {drain_start[6:0], event_count_q == 5'd16 && event_host_q};
    end
  end

  // Shift window of logical column 0, 16 cycles, then one cycle later per column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b0;
      window_count_q <= '0;
    end else if (event_count_q == 5'd19) begin
      window_q <= 1'b1;
      window_count_q <= 4'd15;
    end else if (window_q) begin
      window_q <= window_count_q != 4'd0;
      window_count_q <= window_count_q - 4'd1;
    end
  end

  assign windows = {window_chain_q, window_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_chain_q <= '0;
      drain_shift <= '0;
    end else begin
      window_chain_q <= windows[7:0];
      drain_shift[0] <= col_enable[0] && windows[0];
      for (int column = 1; column < 9; column++) begin
        if (take_prev[column]) begin
          drain_shift[column] <= col_enable[column] && windows[column - 1];
        end else begin
          drain_shift[column] <= col_enable[column] && windows[column];
        end
      end
    end
  end

  // Issued passes not yet drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_q <= '0;
    end else if (issue && !pass_drained) begin
      inflight_q <= inflight_q + 3'd1;
    end else if (pass_drained && !issue) begin
      inflight_q <= inflight_q - 3'd1;
    end
  end

  assign engine_idle = inflight_q == 3'd0 && !st_busy;

  // Pass rules the timing depends on
  k_in_range: assert property (
    @(posedge clk) disable iff (!rst_n) !(issue && (pass_k < 9'd32 || pass_k > 9'd256))
  );

  launch_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n) !(st_launch && (reading_q || issue))
  );

  drained_was_issued: assert property (
    @(posedge clk) disable iff (!rst_n) !(pass_drained && inflight_q == 3'd0)
  );

endmodule
