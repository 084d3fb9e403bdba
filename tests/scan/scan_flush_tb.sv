// Scan flush of a stitched netlist of sa_tile or sa_top

`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CHAINS = 4
);

  localparam time HALF_PERIOD = 20ns;
  localparam int PATTERN_BITS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay open, since shift mode selects SCD on every flop
`ifdef LEVEL_TOP
  sa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(clk),
    .cfg_rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  sa_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int chain_length [CHAINS];
  int longest;
  int window;
  logic seen [CHAINS][$];

  // Marker, a fixed run, then the chain number and its complement, so that
  // two chains crossed at the same depth do not pass for each other.
  function automatic logic pattern_bit(int chain, int index);
    logic [PATTERN_BITS-1:0] word;
    word = {4'b1110, 8'b0011_0101, chain[7:0], ~chain[7:0], 4'b0110};
    return word[PATTERN_BITS-1-index];
  endfunction

  function automatic logic expected_bit(int chain, int cycle);
    int index;
    index = cycle - chain_length[chain];
    if (index < 0 || index >= PATTERN_BITS) return 1'b0;
    return pattern_bit(chain, index);
  endfunction

  // Drive and sample with the clock low, then one rising edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
    scan_in = bits;
    #(HALF_PERIOD);
    sampled = scan_out;
    clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
  endtask

  initial begin
    string length_file;
    int file;
    int chain;
    int length;
    int misses;
    int flops;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] sampled;

    // Chain lengths
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN FLUSH FAIL: no +lengths file");
      $fatal(1);
    end
    file = $fopen(length_file, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL: cannot read %s", length_file);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) chain_length[c] = 0;
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1) begin
        $display("SCAN FLUSH FAIL: bad length line %0d %0d", chain, length);
        $fatal(1);
      end
      chain_length[chain] = length;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] == 0) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d", c);
        $fatal(1);
      end
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    window = longest + PATTERN_BITS + 16;

    // Reset in shift mode
    repeat (4) shift('0, sampled);
    rst_n = 1'b1;
    repeat (4) shift('0, sampled);

    // Zero flush, long enough to clear the longest chain
    repeat (window) shift('0, sampled);

    // Pattern pass
    for (int cycle = 0; cycle < window; cycle++) begin
      for (int c = 0; c < CHAINS; c++) bits[c] = cycle < PATTERN_BITS ? pattern_bit(c, cycle) : 1'b0;
      shift(bits, sampled);
      for (int c = 0; c < CHAINS; c++) seen[c].push_back(sampled[c]);
    end

    // One line per chain
    misses = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int found;
      wrong = 0;
      for (int cycle = 0; cycle < window; cycle++) begin
        if (seen[c][cycle] !== expected_bit(c, cycle)) wrong++;
      end

      // Where the pattern came out, for the diagnosis of a miss
      found = -1;
      for (int delay = 0; delay + PATTERN_BITS <= window && found < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int index = 0; index < PATTERN_BITS; index++) begin
          if (seen[c][delay + index] !== pattern_bit(c, index)) match = 1'b0;
        end
        if (match) found = delay;
      end

      flops += chain_length[c];
      if (wrong == 0) begin
        $display("chain %2d  length %5d  pattern after %5d  ok", c, chain_length[c], found);
      end else begin
        misses++;
        if (found < 0) begin
          $display("chain %2d  length %5d  pattern not seen      MISS (%0d bits wrong)", c, chain_length[c], wrong);
        end else begin
          $display("chain %2d  length %5d  pattern after %5d  MISS (%0d bits wrong)", c, chain_length[c], found, wrong);
        end
      end
    end

    // $finish still lets this time step run on, so the failure sits in the else branch
    if (misses == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, 2 * window + 8);
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains missed", misses, CHAINS);
      $fatal(1);
    end
  end

endmodule
