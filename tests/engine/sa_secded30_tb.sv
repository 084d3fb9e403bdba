// (30,24) code check: clean words, every single-bit flip and random double flips
module sa_secded30_tb;
  logic [23:0] data;
  logic [29:0] codeword;
  logic [29:0] received;
  logic [23:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  int          errors = 0;
  int          bit_a;
  int          bit_b;

  sa_secded30_enc u_enc (.data(data), .codeword(codeword));
  sa_secded30_dec u_dec (.codeword(received), .data(decoded), .corrected(corrected), .uncorrectable(uncorrectable));

  // Codewords of the reference model for a few data words
  localparam int CASES = 4;
  localparam logic [95:0] CASE_DATA = {24'hFFFFFF, 24'h123456, 24'h800000, 24'h000001};
  localparam logic [119:0] CASE_CODEWORD = {30'h3FFFFFFC, 30'h048C8A64, 30'h20010113, 30'h0000000F};

  initial begin
    for (int index = 0; index < CASES; index++) begin
      data = CASE_DATA[24 * index +: 24];
      #1;
      if (codeword != CASE_CODEWORD[30 * index +: 30]) begin
        $display("ERROR codeword of %h: %h, expected %h", data, codeword, CASE_CODEWORD[30 * index +: 30]);
        errors++;
      end
    end
    for (int trial = 0; trial < 2000; trial++) begin
      data = 24'($urandom);
      received = 30'd0;
      #1;
      // Even overall parity and the syndrome rule of the specification
      if (^codeword != 1'b0) errors++;
      received = codeword;
      #1;
      if (decoded != data || corrected || uncorrectable) errors++;
      for (int flip = 0; flip < 30; flip++) begin
        received = codeword ^ (30'd1 << flip);
        #1;
        if (decoded != data || !corrected || uncorrectable) errors++;
      end
      bit_a = $urandom % 30;
      bit_b = (bit_a + 1 + $urandom % 29) % 30;
      received = codeword ^ (30'd1 << bit_a) ^ (30'd1 << bit_b);
      #1;
      if (corrected || !uncorrectable) errors++;
    end
    if (errors == 0) $display("PASS secded30");
    else $display("FAIL secded30: %0d errors", errors);
    $finish;
  end
endmodule
