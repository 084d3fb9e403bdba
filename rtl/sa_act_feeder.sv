// Activation feeder: row i of the array is delayed by i cycles behind row 0

module sa_act_feeder (
  input  logic         clk,
  input  logic         st_busy,
  input  logic [127:0] act_rd_data,
  input  logic [127:0] st_act,
  output logic [127:0] act_rows
);

  for (genvar row = 0; row < 16; row++) begin : g_row
    logic [row:0][7:0] skew_q;

    // Buffer or self-test pattern, then the row's skew
    always_ff @(posedge clk) begin
      skew_q[0] <= st_busy ? st_act[8 * row +: 8] : act_rd_data[8 * row +: 8];
      for (int stage = 1; stage <= row; stage++) begin
        skew_q[stage] <= skew_q[stage - 1];
      end
    end

    assign act_rows[8 * row +: 8] = skew_q[row];
  end

endmodule
