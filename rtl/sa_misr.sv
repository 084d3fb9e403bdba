// Multiple-input signature register: shift left, feed back TAPS on a carry out, add the input

module sa_misr #(
  parameter int               WIDTH = 24,
  parameter logic [WIDTH-1:0] TAPS  = WIDTH'(24'h000087)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             enable,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] signature
);

  logic [WIDTH-1:0] signature_q;
  logic [WIDTH-1:0] feedback;

  assign feedback = signature_q[WIDTH-1] ? TAPS : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature_q <= '0;
    end else if (clear) begin
      signature_q <= '0;
    end else if (enable) begin
      signature_q <= {signature_q[WIDTH-2:0], 1'b0} ^ feedback ^ data;
    end
  end

  assign signature = signature_q;

endmodule
