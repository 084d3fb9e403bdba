// Reset synchronizer: asserts at once, releases after two clock edges

module sa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      sync_meta_q <= 1'b1;
      sync_q <= sync_meta_q;
    end
  end

  // In test mode the reset pin drives the flops directly, so scan controls every reset
  assign rst_n_sync = test_mode ? rst_n : sync_q;

endmodule
