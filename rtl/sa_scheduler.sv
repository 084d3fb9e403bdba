// Pass issue with the bank and slot states.
// The queue head is offered when the map is valid, no self-test runs, both its banks are loaded,
// its slot is not pending and the release record has room. The offer never waits for pass_ready,
// so a pass issues in the cycle the engine raises it. A release puts its bank in use at issue,
// and the bank empties at that pass's pass_reads_done, kept in issue order in a two-entry record.

module sa_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  // Queue head
  input  logic        head_valid,
  input  logic        head_act_bank,
  input  logic        head_wgt_bank,
  input  logic [3:0]  head_slot,
  input  logic        head_emit,
  input  logic        head_release_act,
  input  logic        head_release_wgt,

  // Issue
  input  logic        map_valid,
  input  logic        st_busy,
  input  logic        st_start,
  output logic        pass_valid,
  input  logic        pass_ready,
  output logic        issue,

  // Engine progress
  input  logic        pass_reads_done,
  input  logic        slot_done,
  input  logic [3:0]  slot_done_id,

  // Stream loads
  input  logic        load_start,
  input  logic        load_start_target,
  input  logic        load_start_bank,
  input  logic        load_done,
  input  logic        load_abort,
  input  logic        load_end_target,
  input  logic        load_end_bank,
  output logic [1:0]  act_empty,
  output logic [1:0]  wgt_empty,

  // Status
  output logic [7:0]  bank_states,
  output logic [15:0] slot_pending
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOADED = 2'd1;
  localparam logic [1:0] IN_USE = 2'd2;
  localparam logic [1:0] LOADING = 2'd3;

  localparam logic TARGET_ACT = 1'b0;
  localparam logic TARGET_WGT = 1'b1;

  logic [1:0] act_state_q [2];
  logic [1:0] wgt_state_q [2];
  logic [15:0] slot_pending_q;

  // Release record of each pass with reads left: {release_wgt, wgt_bank, release_act, act_bank}
  logic [3:0] record_q [2];
  logic [1:0] record_count_q;
  logic       record_push;
  logic       record_pop;
  logic [3:0] record_new;
  logic [3:0] record_head;

  // Issue rule
  assign pass_valid = head_valid
                   && map_valid
                   && !st_busy
                   && !st_start
                   && act_state_q[head_act_bank] == LOADED
                   && wgt_state_q[head_wgt_bank] == LOADED
                   && !slot_pending_q[head_slot]
                   && record_count_q != 2'd2;

  assign issue = pass_valid && pass_ready;

  // Release record
  assign record_push = issue;
  assign record_pop = pass_reads_done;
  assign record_new = {head_release_wgt, head_wgt_bank, head_release_act, head_act_bank};
  assign record_head = record_q[0];

  always_ff @(posedge clk) begin
    if (record_push && (record_count_q == 2'd0 || (record_count_q == 2'd1 && record_pop))) begin
      record_q[0] <= record_new;
    end else if (record_pop) begin
      record_q[0] <= record_q[1];
    end
    if (record_push) begin
      record_q[1] <= record_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count_q <= '0;
    end else begin
      record_count_q <= record_count_q + {1'b0, record_push} - {1'b0, record_pop};
    end
  end

  // Bank states
  // At most one event reaches a bank in a cycle: a load only starts on an empty bank and ends
  // on a loading one, a pass only releases a loaded bank, and the record only empties a bank
  // that is in use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        act_state_q[bank] <= EMPTY;
        wgt_state_q[bank] <= EMPTY;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (load_start && load_start_target == TARGET_ACT && load_start_bank == 1'(bank)) begin
          act_state_q[bank] <= LOADING;
        end
        if (load_start && load_start_target == TARGET_WGT && load_start_bank == 1'(bank)) begin
          wgt_state_q[bank] <= LOADING;
        end
        if (load_done && load_end_target == TARGET_ACT && load_end_bank == 1'(bank)) begin
          act_state_q[bank] <= LOADED;
        end
        if (load_done && load_end_target == TARGET_WGT && load_end_bank == 1'(bank)) begin
          wgt_state_q[bank] <= LOADED;
        end
        if (load_abort && load_end_target == TARGET_ACT && load_end_bank == 1'(bank)) begin
          act_state_q[bank] <= EMPTY;
        end
        if (load_abort && load_end_target == TARGET_WGT && load_end_bank == 1'(bank)) begin
          wgt_state_q[bank] <= EMPTY;
        end
        if (issue && head_release_act && head_act_bank == 1'(bank)) begin
          act_state_q[bank] <= IN_USE;
        end
        if (issue && head_release_wgt && head_wgt_bank == 1'(bank)) begin
          wgt_state_q[bank] <= IN_USE;
        end
        if (record_pop && record_head[1] && record_head[0] == 1'(bank)) begin
          act_state_q[bank] <= EMPTY;
        end
        if (record_pop && record_head[3] && record_head[2] == 1'(bank)) begin
          wgt_state_q[bank] <= EMPTY;
        end
      end
    end
  end

  // Slot pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending_q <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (slot_done && slot_done_id == 4'(slot)) begin
          slot_pending_q[slot] <= 1'b0;
        end
        if (issue && head_emit && head_slot == 4'(slot)) begin
          slot_pending_q[slot] <= 1'b1;
        end
      end
    end
  end

  // Status
  assign act_empty = {act_state_q[1] == EMPTY, act_state_q[0] == EMPTY};
  assign wgt_empty = {wgt_state_q[1] == EMPTY, wgt_state_q[0] == EMPTY};
  assign bank_states = {wgt_state_q[1], wgt_state_q[0], act_state_q[1], act_state_q[0]};
  assign slot_pending = slot_pending_q;

  reads_done_needs_record: assert property (
    @(posedge clk) disable iff (!rst_n) !(pass_reads_done && record_count_q == 2'd0)
  );

  slot_done_needs_pending: assert property (
    @(posedge clk) disable iff (!rst_n) !(slot_done && !slot_pending_q[slot_done_id])
  );

endmodule
