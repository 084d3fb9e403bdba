// 256 x 39 single-port SRAM with a read capture register

module sa_sram_1p_256x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic        read_q;
  logic [38:0] read_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Macro, BIST port tied off
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       ({9'd0, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Read capture
  // The macro output settles about 5.3 ns after the edge at the slow corner, so it is
  // registered before any logic and loaded only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_q <= enable & !write;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data_q <= macro_read_data[38:0];
    end
  end

  assign read_data = read_data_q;

endmodule
