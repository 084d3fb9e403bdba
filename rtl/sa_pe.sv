// Processing element of the output-stationary array. Every cycle it passes its
// activation east and its weight and flags south, and adds the product of the two
// registered operands to the accumulator. We form the product as radix-4 Booth rows,
// reduce them together with the accumulator (zero on the first step) in carry-save
// form, and close the sum with one 24-bit adder, so there is no product register.
// On the last step the sum is also copied into the shadow register, which otherwise
// shifts the column's drain chain when drain_shift is high.

module sa_pe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  act_in,
  input  logic [7:0]  wgt_in,
  input  logic [2:0]  ctl_in,
  input  logic        drain_shift,
  input  logic [23:0] sum_in,
  output logic [7:0]  act_out,
  output logic [7:0]  wgt_out,
  output logic [2:0]  ctl_out,
  output logic [23:0] sum_out
);

  logic [7:0]  act_q;
  logic [7:0]  wgt_q;
  // Only the valid flag is reset, so ctl_q is written by two processes
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0]  ctl_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [23:0] acc_q;
  logic [23:0] shadow_q;

  logic        valid;
  logic        first;
  logic        last;
  logic [8:0]  booth_bits;
  logic [3:0]  booth_negative;
  logic [23:0] partial_row [4];
  logic [23:0] correction_row;
  logic [23:0] accumulator_row;
  logic [23:0] stage1_sum [2];
  logic [23:0] stage1_carry [2];
  logic [23:0] stage2_sum;
  logic [23:0] stage2_carry;
  logic [23:0] stage3_sum;
  logic [23:0] stage3_carry;
  logic [23:0] mac_sum;

  function automatic logic [23:0] carry_save_sum(
    input logic [23:0] a,
    input logic [23:0] b,
    input logic [23:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [23:0] carry_save_carry(
    input logic [23:0] a,
    input logic [23:0] b,
    input logic [23:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Operand and flag pipeline
  always_ff @(posedge clk) begin
    act_q <= act_in;
    wgt_q <= wgt_in;
    ctl_q[2:1] <= ctl_in[2:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_q[0] <= 1'b0;
    end else begin
      ctl_q[0] <= ctl_in[0];
    end
  end

  assign valid = ctl_q[0];
  assign first = ctl_q[1];
  assign last = ctl_q[2];

  // Booth rows
  assign booth_bits = {wgt_q, 1'b0};

  for (genvar g = 0; g < 4; g++) begin : g_booth
    logic [2:0] group_bits;
    logic       one;
    logic       two;
    logic [8:0] multiple;
    logic [8:0] row_bits;

    assign group_bits = booth_bits[2*g +: 3];
    assign one = group_bits[1] ^ group_bits[0];
    assign two = (group_bits[2] & !group_bits[1] & !group_bits[0]) | (!group_bits[2] & group_bits[1] & group_bits[0]);
    assign booth_negative[g] = group_bits[2];
    assign multiple = ({9{one}} & {act_q[7], act_q}) | ({9{two}} & {act_q, 1'b0});
    assign row_bits = multiple ^ {9{booth_negative[g]}};
    assign partial_row[g] = {15'd0, !row_bits[8], row_bits[7:0]} << (2 * g);
  end

  // Each row carries its sign bit inverted, and 0xFFAB00 (minus the sum of 2^8, 2^10,
  // 2^12 and 2^14, modulo 2^24) restores the sign extension of all four rows. Negative
  // rows are ones' complements, so their missing ones fill the free low bits here.
  assign correction_row = {16'hFFAB, 1'b0, booth_negative[3], 1'b0, booth_negative[2], 1'b0, booth_negative[1], 1'b0, booth_negative[0]};
  assign accumulator_row = first ? 24'd0 : acc_q;

  // Carry-save reduction, six rows to two
  assign stage1_sum[0] = carry_save_sum(partial_row[0], partial_row[1], partial_row[2]);
  assign stage1_carry[0] = carry_save_carry(partial_row[0], partial_row[1], partial_row[2]);
  assign stage1_sum[1] = carry_save_sum(partial_row[3], correction_row, accumulator_row);
  assign stage1_carry[1] = carry_save_carry(partial_row[3], correction_row, accumulator_row);

  assign stage2_sum = carry_save_sum(stage1_sum[0], stage1_carry[0], stage1_sum[1]);
  assign stage2_carry = carry_save_carry(stage1_sum[0], stage1_carry[0], stage1_sum[1]);

  assign stage3_sum = carry_save_sum(stage2_sum, stage2_carry, stage1_carry[1]);
  assign stage3_carry = carry_save_carry(stage2_sum, stage2_carry, stage1_carry[1]);

  // Carry-propagate adder
  assign mac_sum = stage3_sum + stage3_carry;

  // Accumulator and shadow
  always_ff @(posedge clk) begin
    if (valid) begin
      acc_q <= mac_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (valid && last) begin
      shadow_q <= mac_sum;
    end else if (drain_shift) begin
      shadow_q <= sum_in;
    end
  end

  assign act_out = act_q;
  assign wgt_out = wgt_q;
  assign ctl_out = ctl_q;
  assign sum_out = shadow_q;

endmodule
