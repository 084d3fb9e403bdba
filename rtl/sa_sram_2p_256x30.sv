// 256 x 30 two-port SRAM: port A reads through a capture register, port B writes

module sa_sram_2p_256x30 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [29:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [29:0] write_data
);

  logic        read_q;
  logic [29:0] read_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Macro, BIST ports tied off
  // The macro has no collision logic, so a read and a write of one address in the same
  // cycle return an undefined word. The drain and output schedules never do that.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       ({2'd0, write_data}),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read capture, loaded in the cycle after a read
  always_ff @(posedge clk) begin
    read_q <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data_q <= macro_read_data[29:0];
    end
  end

  assign read_data = read_data_q;

endmodule
