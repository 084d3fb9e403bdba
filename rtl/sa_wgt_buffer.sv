// Weight buffer: two banks of two (39,32) macros, one row of eight weights per address.
// The stream writer and the engine reader share each macro port, and the bank rules keep them
// on different banks in every cycle. Reads are decoded one cycle after the macro capture
// register, so read_data follows read by three cycles.

module sa_wgt_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Stream writer
  input  logic         write,
  input  logic         write_bank,
  input  logic [7:0]   write_addr,
  input  logic [77:0]  write_data,

  // Engine reader
  input  logic         read,
  input  logic         read_bank,
  input  logic [7:0]   read_addr,
  output logic [63:0] read_data,
  output logic [1:0]   corrected_count,
  output logic [1:0]   uncorrectable_count
);

  logic [1:0]  bank_write;
  logic [1:0]  bank_enable;
  logic [7:0]  bank_addr [2];
  logic [38:0] macro_data [2][2];
  logic        read_d1_q;
  logic        read_d2_q;
  logic        bank_d1_q;
  logic        bank_d2_q;
  logic [38:0] selected [2];
  logic [31:0] decoded [2];
  logic [1:0]  corrected;
  logic [1:0]  uncorrectable;
  logic [1:0]  corrected_q;
  logic [1:0]  uncorrectable_q;

  // Port sharing
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write && write_bank == 1'(bank);
    assign bank_enable[bank] = bank_write[bank] || (read && read_bank == 1'(bank));
    assign bank_addr[bank] = bank_write[bank] ? write_addr : read_addr;
  end

  // Macros
  sa_sram_1p_256x39 u_wgt_b0_m0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_addr[0]),
    .write_data (write_data[38:0]),
    .read_data  (macro_data[0][0])
  );

  sa_sram_1p_256x39 u_wgt_b0_m1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_addr[0]),
    .write_data (write_data[77:39]),
    .read_data  (macro_data[0][1])
  );

  sa_sram_1p_256x39 u_wgt_b1_m0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_addr[1]),
    .write_data (write_data[38:0]),
    .read_data  (macro_data[1][0])
  );

  sa_sram_1p_256x39 u_wgt_b1_m1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_addr[1]),
    .write_data (write_data[77:39]),
    .read_data  (macro_data[1][1])
  );

  // Read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1_q <= 1'b0;
      read_d2_q <= 1'b0;
    end else begin
      read_d1_q <= read;
      read_d2_q <= read_d1_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_d1_q <= read_bank;
    bank_d2_q <= bank_d1_q;
  end

  // Decode
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign selected[lane] = bank_d2_q ? macro_data[1][lane] : macro_data[0][lane];

    sa_secded39_dec u_dec (
      .codeword      (selected[lane]),
      .data          (decoded[lane]),
      .corrected     (corrected[lane]),
      .uncorrectable (uncorrectable[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (read_d2_q) begin
      for (int lane = 0; lane < 2; lane++) begin
        read_data[32 * lane +: 32] <= decoded[lane];
      end
    end
  end

  // Error flags of this read
  // The flags are registered before they are counted, because the bank
  // multiplexer and the decoder already take most of the cycle. The counts
  // reach the registers one cycle later than the data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
    end else if (read_d2_q) begin
      corrected_q <= corrected;
      uncorrectable_q <= uncorrectable;
    end else begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
    end
  end

  // Error counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_count <= {1'b0, corrected_q[0]} + {1'b0, corrected_q[1]};
      uncorrectable_count <= {1'b0, uncorrectable_q[0]} + {1'b0, uncorrectable_q[1]};
    end
  end

  writer_and_reader_on_different_banks: assert property (
    @(posedge clk) disable iff (!rst_n) !(write && read && write_bank == read_bank)
  );

endmodule
