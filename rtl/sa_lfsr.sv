// 16-bit Galois LFSR of the self-test patterns, loadable for seeding

module sa_lfsr (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] load_value,
  output logic [15:0] state
);

  logic [15:0] state_q;

  always_ff @(posedge clk) begin
    if (load) begin
      state_q <= load_value;
    end else if (state_q[0]) begin
      state_q <= {1'b0, state_q[15:1]} ^ 16'hB400;
    end else begin
      state_q <= {1'b0, state_q[15:1]};
    end
  end

  assign state = state_q;

endmodule
