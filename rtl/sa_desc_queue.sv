// Four-entry pass descriptor queue with range checks.
// Entries shift toward entry 0, so the head fields come straight from registers. A push is
// checked against the K and start-address limits, and a push that finds four entries queued is
// discarded even when the head issues in the same cycle.

module sa_desc_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Push from the register map
  input  logic        push,
  input  logic [34:0] push_data,
  output logic        rejected,
  output logic        full,
  output logic [2:0]  free,

  // Head, popped at issue
  input  logic        pop,
  output logic        head_valid,
  output logic [8:0]  head_k,
  output logic [7:0]  head_act_start,
  output logic [7:0]  head_wgt_start,
  output logic        head_act_bank,
  output logic        head_wgt_bank,
  output logic [3:0]  head_slot,
  output logic        head_accumulate,
  output logic        head_emit,
  output logic        head_release_act,
  output logic        head_release_wgt
);

  // Descriptor word: {WGT_START, ACT_START, K} from DESC_LOW over the ten DESC_HIGH bits
  logic [34:0] entry_q [4];
  logic [2:0]  count_q;
  logic [8:0]  push_k;
  logic [9:0]  act_end;
  logic [9:0]  wgt_end;
  logic        in_range;
  logic        accept;
  logic [2:0]  write_index;

  // Range checks
  assign push_k = push_data[18:10];
  assign act_end = {2'd0, push_data[26:19]} + {1'b0, push_k};
  assign wgt_end = {2'd0, push_data[34:27]} + {1'b0, push_k};
  assign in_range = push_k >= 9'd32 && push_k <= 9'd256 && act_end <= 10'd256 && wgt_end <= 10'd256;

  assign rejected = push && !in_range;
  assign full = push && in_range && count_q == 3'd4;
  assign accept = push && in_range && count_q != 3'd4;
  assign free = 3'd4 - count_q;

  // Storage
  assign write_index = pop ? count_q - 3'd1 : count_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (accept && write_index == 3'(index)) begin
        entry_q[index] <= push_data;
      end else if (pop && index < 3) begin
        entry_q[index] <= entry_q[(index + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + {2'd0, accept} - {2'd0, pop};
    end
  end

  // Head fields
  assign head_valid = count_q != 3'd0;
  assign head_k = entry_q[0][18:10];
  assign head_act_start = entry_q[0][26:19];
  assign head_wgt_start = entry_q[0][34:27];
  assign head_act_bank = entry_q[0][0];
  assign head_wgt_bank = entry_q[0][1];
  assign head_slot = entry_q[0][5:2];
  assign head_accumulate = entry_q[0][6];
  assign head_emit = entry_q[0][7];
  assign head_release_act = entry_q[0][8];
  assign head_release_wgt = entry_q[0][9];

  pop_needs_entry: assert property (
    @(posedge clk) disable iff (!rst_n) !(pop && !head_valid)
  );

endmodule
