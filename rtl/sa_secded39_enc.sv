// (39,32) extended Hamming encoder

module sa_secded39_enc (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  logic [38:1] spread;
  logic [38:1] hamming;
  logic        parity;
  int          index;

  // Data bits into the positions that are not powers of two
  always_comb begin
    spread = '0;
    index = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        spread[position] = data[index];
        index = index + 1;
      end
    end
  end

  // Check bit 2^check covers the positions with that bit set
  always_comb begin
    hamming = spread;
    for (int check = 0; check < 6; check++) begin
      parity = 1'b0;
      for (int position = 3; position < 39; position++) begin
        if (((position >> check) & 1) == 1) begin
          parity = parity ^ spread[position];
        end
      end
      hamming[1 << check] = parity;
    end
  end

  assign codeword = {hamming, ^hamming};

endmodule
