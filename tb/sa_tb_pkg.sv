// Register map, descriptor layout and reference arithmetic for the sa_top benches
package sa_tb_pkg;

  // register numbers
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_CONTROL         = 8'h01;
  localparam logic [7:0] REG_STATUS          = 8'h02;
  localparam logic [7:0] REG_EVENT           = 8'h03;
  localparam logic [7:0] REG_IRQ_ENABLE      = 8'h04;
  localparam logic [7:0] REG_FAULT_MAP       = 8'h05;
  localparam logic [7:0] REG_SELFTEST_RESULT = 8'h06;
  localparam logic [7:0] REG_DESC_LOW        = 8'h08;
  localparam logic [7:0] REG_DESC_HIGH       = 8'h09;
  localparam logic [7:0] REG_ACT_ECC         = 8'h0A;
  localparam logic [7:0] REG_WGT_ECC         = 8'h0B;
  localparam logic [7:0] REG_PSUM_ECC        = 8'h0C;
  localparam logic [7:0] REG_ERR_INJECT      = 8'h0D;
  localparam logic [7:0] REG_PASS_COUNT      = 8'h0E;
  localparam logic [7:0] REG_SIGNATURE0      = 8'h10;
  localparam logic [7:0] REG_ACT_SIG_IN      = 8'h19;
  localparam logic [7:0] REG_ACT_SIG_OUT     = 8'h1A;

  localparam logic [31:0] ID_VALUE = 32'h5341_0100;

  // CONTROL pulses
  localparam logic [31:0] CTRL_SELFTEST_START = 32'h1;
  localparam logic [31:0] CTRL_CLEAR_ECC      = 32'h2;

  // EVENT bits
  localparam int EV_SELFTEST_DONE      = 0;
  localparam int EV_ECC_UNCORRECTABLE  = 1;
  localparam int EV_DESC_REJECTED      = 2;
  localparam int EV_QUEUE_FULL         = 3;
  localparam int EV_PACKET_OVERFLOW    = 4;
  localparam int EV_MAP_REJECTED       = 5;
  localparam int EV_SELFTEST_REJECTED  = 6;

  // ERR_INJECT classes
  localparam int CLASS_ACT  = 0;
  localparam int CLASS_WGT  = 1;
  localparam int CLASS_PSUM = 2;

  // {DESC_HIGH[9:0], DESC_LOW[24:0]}, the layout of the vector files
  typedef struct packed {
    logic       release_wgt;
    logic       release_act;
    logic       emit;
    logic       accumulate;
    logic [3:0] slot;
    logic       wgt_bank;
    logic       act_bank;
    logic [7:0] wgt_start;
    logic [7:0] act_start;
    logic [8:0] k;
  } desc_t;

  function automatic logic [31:0] desc_low_word(desc_t d);
    return {7'd0, d.wgt_start, d.act_start, d.k};
  endfunction

  function automatic logic [31:0] desc_high_word(desc_t d);
    return {22'd0, d.release_wgt, d.release_act, d.emit, d.accumulate, d.slot, d.wgt_bank, d.act_bank};
  endfunction

  function automatic bit desc_valid(desc_t d);
    return d.k >= 32 && d.k <= 256 && int'(d.act_start) + int'(d.k) <= 256 && int'(d.wgt_start) + int'(d.k) <= 256;
  endfunction

  function automatic logic [31:0] err_inject_word(int class_id, int lane, bit arm, int bit_a, bit a_en, int bit_b, bit b_en);
    logic [31:0] w;
    w = '0;
    w[1:0] = 2'(class_id);
    w[4:2] = 3'(lane);
    w[5] = arm;
    w[13:8] = 6'(bit_a);
    w[14] = a_en;
    w[21:16] = 6'(bit_b);
    w[22] = b_en;
    return w;
  endfunction

  function automatic logic [23:0] sat24(longint value);
    if (value > 64'sd8388607)
      return 24'h7FFFFF;
    if (value < -64'sd8388608)
      return 24'h800000;
    return 24'(value);
  endfunction

  function automatic logic [31:0] sext24(logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  // Data bit carried at a Hamming codeword position, or -1 for parity and check bits
  function automatic int secded_data_index(int position);
    int index;
    if (position <= 0 || (position & (position - 1)) == 0)
      return -1;
    index = 0;
    for (int p = 3; p < position; p++) begin
      if ((p & (p - 1)) != 0)
        index++;
    end
    return index;
  endfunction

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return state[0] ? ((state >> 1) ^ 16'hB400) : (state >> 1);
  endfunction

  function automatic logic [15:0] lfsr_seed(int value);
    logic [15:0] seed;
    seed = 16'(value);
    return seed == 16'd0 ? 16'd1 : seed;
  endfunction

  // MISR of one healthy column in self-test run n (every column gets the same weights).
  // The step and row counts come in as arguments so that the compiler does not unroll the loops.
  function automatic logic [23:0] selftest_signature(int run, int steps = 64, int rows = 16);
    logic [15:0] act_state [16];
    logic [15:0] wgt_state;
    int sums [16];
    logic [23:0] misr;
    for (int i = 0; i < rows; i++) begin
      act_state[i] = lfsr_seed(32'hACE1 + 32'h1F35 * i + 32'h3C6B * run);
      sums[i] = 0;
    end
    wgt_state = lfsr_seed(32'h5EED + 32'h3C6B * run);
    for (int k = 0; k < steps; k++) begin
      for (int i = 0; i < rows; i++) begin
        sums[i] += int'($signed(act_state[i][7:0])) * int'($signed(wgt_state[7:0]));
        act_state[i] = lfsr_next(act_state[i]);
      end
      wgt_state = lfsr_next(wgt_state);
    end
    misr = '0;
    for (int i = rows - 1; i >= 0; i--)
      misr = {misr[22:0], 1'b0} ^ (misr[23] ? 24'h000087 : 24'h0) ^ 24'(sums[i]);
    return misr;
  endfunction

endpackage
