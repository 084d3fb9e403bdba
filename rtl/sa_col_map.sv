// Static column controls from the fault map, or from the self-test while it runs

module sa_col_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] fault_col,
  input  logic       st_busy,
  input  logic       st_test_run,
  input  logic [3:0] st_check_col,
  output logic [8:0] col_bypass,
  output logic [8:0] col_enable,
  output logic [8:1] take_prev,
  output logic       leave_skip
);

  localparam logic [3:0] NO_FAULT = 4'hF;

  logic [3:0] retired;
  logic       physical;
  logic [8:0] bypass_q;
  logic [8:2] take_prev_q;

  // Self-test test runs use every column at its own index
  assign retired = st_busy ? st_check_col : fault_col;
  assign physical = st_busy && st_test_run;

  // Registered, so that the array sees them as static with no path from the map logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_q <= '0;
      col_enable <= 9'h0FF;
      take_prev_q <= '0;
      leave_skip <= 1'b0;
    end else begin
      for (int column = 0; column < 9; column++) begin
        bypass_q[column] <= !physical && column != 0 && retired == 4'(column - 1);
        col_enable[column] <= physical || (retired != 4'(column) && !(column == 8 && retired == NO_FAULT));
      end
      for (int column = 2; column < 9; column++) begin
        take_prev_q[column] <= !physical && retired != NO_FAULT && 4'(column) > retired;
      end
      leave_skip <= !physical && retired == 4'd8;
    end
  end

  // Column 1 takes the previous lane exactly when it bypasses column 0, so one register serves both
  assign col_bypass = bypass_q;
  assign take_prev = {take_prev_q, bypass_q[1]};

endmodule
