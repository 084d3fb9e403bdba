// (30,24) extended Hamming encoder for the partial sums

module sa_secded30_enc (
  input  logic [23:0] data,
  output logic [29:0] codeword
);

  // Hamming positions 3, 5, 6, 7, 9 .. 15, 17 .. 29, five bits each in data bit order
  localparam logic [119:0] DATA_POSITION = {
    5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22,
    5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13,
    5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3
  };

  // Positions seen by check bits 1, 2, 4, 8 and 16
  localparam logic [149:0] COVER = {30'h3FFF0000, 30'h3F00FF00, 30'h30F0F0F0, 30'h0CCCCCCC, 30'h2AAAAAAA};

  logic [29:1] spread;
  logic [29:1] hamming;

  // Data bits into place
  always_comb begin
    spread = '0;
    for (int index = 0; index < 24; index++) begin
      spread[DATA_POSITION[5 * index +: 5]] = data[index];
    end
  end

  // Check bits
  always_comb begin
    hamming = spread;
    for (int check = 0; check < 5; check++) begin
      hamming[1 << check] = ^(spread & COVER[30 * check + 1 +: 29]);
    end
  end

  assign codeword = {hamming, ^hamming};

endmodule
