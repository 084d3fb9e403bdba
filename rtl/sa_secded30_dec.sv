// (30,24) extended Hamming decoder for the partial sums

module sa_secded30_dec (
  input  logic [29:0] codeword,
  output logic [23:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Hamming positions 3, 5, 6, 7, 9 .. 15, 17 .. 29, five bits each in data bit order
  localparam logic [119:0] DATA_POSITION = {
    5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22,
    5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13,
    5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3
  };

  // Positions seen by syndrome bits 0 to 4
  localparam logic [149:0] COVER = {30'h3FFF0000, 30'h3F00FF00, 30'h30F0F0F0, 30'h0CCCCCCC, 30'h2AAAAAAA};

  logic [4:0]  syndrome;
  logic        parity_error;
  logic [29:0] flip;
  logic [29:0] repaired;

  // Syndrome and overall parity
  always_comb begin
    for (int check = 0; check < 5; check++) begin
      syndrome[check] = ^(codeword & COVER[30 * check +: 30]);
    end
  end

  assign parity_error = ^codeword;

  // A parity error flips the bit that the syndrome points at, bit 0 for syndrome 0.
  // Syndromes 30 and 31 point past the word and flip nothing.
  assign flip = 30'(parity_error) << syndrome;
  assign repaired = codeword ^ flip;

  always_comb begin
    for (int index = 0; index < 24; index++) begin
      data[index] = repaired[DATA_POSITION[5 * index +: 5]];
    end
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != 5'd0;

endmodule
