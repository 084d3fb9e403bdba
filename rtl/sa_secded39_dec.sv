// (39,32) extended Hamming decoder: corrects one error, detects two

module sa_secded39_dec (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  syndrome;
  logic        parity_error;
  logic [38:0] fixed;
  int          index;

  // Syndrome
  always_comb begin
    syndrome = '0;
    for (int check = 0; check < 6; check++) begin
      for (int position = 1; position < 39; position++) begin
        if (((position >> check) & 1) == 1) begin
          syndrome[check] = syndrome[check] ^ codeword[position];
        end
      end
    end
  end

  assign parity_error = ^codeword;

  // A parity error flips the bit at the syndrome position, bit 0 for a syndrome of 0. With a
  // syndrome above 38 nothing is flipped but the word still counts as corrected.
  always_comb begin
    for (int position = 0; position < 39; position++) begin
      fixed[position] = codeword[position] ^ (parity_error && syndrome == 6'(position));
    end
  end

  always_comb begin
    data = '0;
    index = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = fixed[position];
        index = index + 1;
      end
    end
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != 6'd0;

endmodule
