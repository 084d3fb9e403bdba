// Weight feeder: skews logical column l by l cycles, then maps logical onto physical columns.
// Physical column p takes logical p, or p - 1 east of a retired column, and a disabled column
// gets zero weights without flags. The valid, first and last flags share one skew line with
// taps for every column. In self-test every lane carries the same pattern, and lane 7 has an
// eighth stage for the spare's physical skew in the test runs.

module sa_wgt_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        st_busy,
  input  logic [63:0] wgt_rd_data,
  input  logic [7:0]  st_wgt,
  input  logic        step_valid,
  input  logic        step_first,
  input  logic        step_last,
  input  logic [8:1]  take_prev,
  input  logic [8:0]  col_enable,
  output logic [71:0] wgt,
  output logic [26:0] wgt_ctl
);

  logic [7:0] lane_in [8];
  logic [7:0] skewed [9];
  logic [2:0] flags_in;
  logic [2:0] flag_skew_q [8];
  logic [2:0] flags_skewed [9];

  // Buffer or self-test pattern
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_in[lane] = st_busy ? st_wgt : wgt_rd_data[8 * lane +: 8];
    end
  end

  assign flags_in = {step_last, step_first, step_valid};

  // Skew lines: lane l has l stages, lane 7 one more for the spare
  assign skewed[0] = lane_in[0];

  for (genvar lane = 1; lane < 8; lane++) begin : g_lane
    localparam int DEPTH = lane == 7 ? 8 : lane;

    logic [DEPTH-1:0][7:0] skew_q;

    always_ff @(posedge clk) begin
      skew_q[0] <= lane_in[lane];
      for (int stage = 1; stage < DEPTH; stage++) begin
        skew_q[stage] <= skew_q[stage - 1];
      end
    end

    assign skewed[lane] = skew_q[lane - 1];

    if (lane == 7) begin : g_spare
      assign skewed[8] = skew_q[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 8; stage++) begin
        flag_skew_q[stage] <= '0;
      end
    end else begin
      flag_skew_q[0] <= flags_in;
      for (int stage = 1; stage < 8; stage++) begin
        flag_skew_q[stage] <= flag_skew_q[stage - 1];
      end
    end
  end

  always_comb begin
    flags_skewed[0] = flags_in;
    for (int stage = 1; stage < 9; stage++) begin
      flags_skewed[stage] = flag_skew_q[stage - 1];
    end
  end

  // Physical columns
  for (genvar column = 0; column < 9; column++) begin : g_column
    logic [7:0] wgt_q;
    logic [2:0] ctl_q;
    logic [7:0] wgt_next;
    logic [2:0] ctl_next;

    if (column == 0) begin : g_first
      assign wgt_next = skewed[0];
      assign ctl_next = flags_skewed[0];
    end else begin : g_other
      assign wgt_next = take_prev[column] ? skewed[column - 1] : skewed[column];
      assign ctl_next = take_prev[column] ? flags_skewed[column - 1] : flags_skewed[column];
    end

    always_ff @(posedge clk) begin
      wgt_q <= col_enable[column] ? wgt_next : 8'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctl_q <= '0;
      end else begin
        ctl_q <= col_enable[column] ? ctl_next : 3'd0;
      end
    end

    assign wgt[8 * column +: 8] = wgt_q;
    assign wgt_ctl[3 * column +: 3] = ctl_q;
  end

endmodule
