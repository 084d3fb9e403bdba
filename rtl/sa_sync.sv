// Two-stage synchronizer for one level signal

module sa_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      sync_meta_q <= d;
      sync_q <= sync_meta_q;
    end
  end

  assign q = sync_q;

endmodule
