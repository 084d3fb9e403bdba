// Compute-clock side of the register port, with the register map.
// A request is copied at the synchronized rising edge of cross_req and performed in the next
// cycle. The acknowledge rises one cycle after that, with the read data, and falls after the
// request has fallen.
// Events and interrupt, fault map, ECC counters, error injection and pass counters live here.

module sa_regs (
  input  logic         clk,
  input  logic         rst_n,

  // Crossing from the configuration side
  input  logic         cross_req,
  input  logic         cross_we,
  input  logic [7:0]   cross_addr,
  input  logic [34:0]  cross_data,
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,

  // Descriptor queue
  output logic         desc_push,
  output logic [34:0]  desc_data,
  input  logic         desc_rejected,
  input  logic         desc_full,
  input  logic [2:0]   queue_free,

  // Scheduler
  input  logic         issue,
  input  logic [7:0]   bank_states,
  input  logic [15:0]  slot_pending,

  // Engine
  input  logic         engine_idle,
  input  logic         pass_drained,
  input  logic         slot_done,
  input  logic [3:0]   psum_corr_count,
  input  logic [3:0]   psum_unc_count,
  output logic         st_start,
  input  logic         st_busy,
  input  logic         st_done,
  input  logic [17:0]  st_result,
  input  logic         st_map_wr,
  input  logic [3:0]   st_map_col,
  output logic [3:0]   st_sig_column,
  input  logic [23:0]  st_signature,
  input  logic [31:0]  st_act_sig_in,
  input  logic [31:0]  st_act_sig_out,
  output logic [3:0]   fault_col,
  output logic         map_valid,
  output logic         irq,

  // Error injection
  output logic         inject_act,
  output logic         inject_wgt,
  output logic         inject_psum,
  output logic [2:0]   inject_lane,
  output logic [38:0]  inject_mask,
  input  logic         inject_act_done,
  input  logic         inject_wgt_done,
  input  logic         inject_psum_done,

  // Stream input and buffers
  input  logic         packet_overflow,
  input  logic [2:0]   act_corr_count,
  input  logic [2:0]   act_unc_count,
  input  logic [1:0]   wgt_corr_count,
  input  logic [1:0]   wgt_unc_count
);

  localparam logic [31:0] ID_VALUE = 32'h5341_0100;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_EVENT = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_FAULT_MAP = 8'h05;
  localparam logic [7:0] ADDR_SELFTEST_RESULT = 8'h06;
  localparam logic [7:0] ADDR_DESC_HIGH = 8'h09;
  localparam logic [7:0] ADDR_ACT_ECC = 8'h0A;
  localparam logic [7:0] ADDR_WGT_ECC = 8'h0B;
  localparam logic [7:0] ADDR_PSUM_ECC = 8'h0C;
  localparam logic [7:0] ADDR_ERR_INJECT = 8'h0D;
  localparam logic [7:0] ADDR_PASS_COUNT = 8'h0E;
  localparam logic [7:0] ADDR_SIGNATURE0 = 8'h10;
  localparam logic [7:0] ADDR_ACT_SIG_IN = 8'h19;
  localparam logic [7:0] ADDR_ACT_SIG_OUT = 8'h1A;

  localparam logic [1:0] CLASS_ACT = 2'd0;
  localparam logic [1:0] CLASS_WGT = 2'd1;
  localparam logic [1:0] CLASS_PSUM = 2'd2;

  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, increment};
    saturate_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic        req_sync;
  logic        copy;
  logic        cmd_valid;
  logic        reply_q;
  logic        signature_read;
  logic        cmd_we;
  logic [7:0]  cmd_addr;
  logic [34:0] cmd_data;
  logic [31:0] read_value;

  logic        write;
  logic        write_control;
  logic        write_event;
  logic        write_irq_enable;
  logic        write_fault_map;
  logic        write_inject;

  logic        array_idle;
  logic        map_value_ok;
  logic        map_accept;
  logic        map_reject;
  logic        start_request;
  logic        start_accept;
  logic        start_reject;
  logic        clear_counts;
  logic        ecc_uncorrectable;
  logic [6:0]  event_set;
  logic [6:0]  event_clear;

  logic [6:0]  event_q;
  logic [6:0]  irq_enable_q;
  logic [17:0] selftest_result_q;
  logic [15:0] act_corr_q;
  logic [15:0] act_unc_q;
  logic [15:0] wgt_corr_q;
  logic [15:0] wgt_unc_q;
  logic [15:0] psum_corr_q;
  logic [15:0] psum_unc_q;
  logic [15:0] drained_count_q;
  logic [15:0] packet_count_q;

  logic [1:0]  inject_class_q;
  logic [2:0]  inject_lane_q;
  logic        inject_arm_q;
  logic [5:0]  inject_bit_a_q;
  logic        inject_bit_a_en_q;
  logic [5:0]  inject_bit_b_q;
  logic        inject_bit_b_en_q;
  logic        inject_used;

  // Request capture
  sa_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  assign copy = req_sync && !cross_ack && !cmd_valid && !reply_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      reply_q <= 1'b0;
    end else begin
      cmd_valid <= copy;
      reply_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      cmd_we <= cross_we;
      cmd_addr <= cross_addr;
      cmd_data <= cross_data;
    end
  end

  // Self-test selects the signature with its own copy of the low address bits, loaded from
  // this value in the same edge as cmd_addr.
  assign st_sig_column = copy ? cross_addr[3:0] : cmd_addr[3:0];

  // Acknowledge and read data
  // A signature comes from the register beside its multiplexer, which samples it in the cycle
  // the read is performed, so it is loaded one cycle after the other read values, with the
  // acknowledge.
  assign signature_read = cmd_addr >= ADDR_SIGNATURE0 && cmd_addr < ADDR_ACT_SIG_IN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else if (reply_q) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_rdata <= '0;
    end else if (cmd_valid) begin
      cross_rdata <= read_value;
    end else if (reply_q && signature_read) begin
      cross_rdata <= {8'd0, st_signature};
    end
  end

  // Write decode
  assign write = cmd_valid && cmd_we;
  assign write_control = write && cmd_addr == ADDR_CONTROL;
  assign write_event = write && cmd_addr == ADDR_EVENT;
  assign write_irq_enable = write && cmd_addr == ADDR_IRQ_ENABLE;
  assign write_fault_map = write && cmd_addr == ADDR_FAULT_MAP;
  assign write_inject = write && cmd_addr == ADDR_ERR_INJECT;

  assign desc_push = write && cmd_addr == ADDR_DESC_HIGH;
  assign desc_data = cmd_data;

  // Fault map
  // A pass issuing in this cycle or a self-test starting counts as busy, because engine_idle
  // only follows one cycle later.
  assign array_idle = engine_idle && !st_busy && !st_start && !issue;
  assign map_value_ok = cmd_data[3:0] <= 4'd8 || cmd_data[3:0] == 4'hF;
  assign map_accept = write_fault_map && array_idle && map_value_ok && !st_map_wr;
  assign map_reject = write_fault_map && !map_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_col <= 4'hF;
      map_valid <= 1'b0;
    end else if (st_map_wr) begin
      fault_col <= st_map_col;
      map_valid <= 1'b1;
    end else if (map_accept) begin
      fault_col <= cmd_data[3:0];
      map_valid <= 1'b1;
    end
  end

  // Control pulses
  assign start_request = write_control && cmd_data[0];
  assign start_accept = start_request && array_idle && queue_free == 3'd4;
  assign start_reject = start_request && !start_accept;
  assign clear_counts = write_control && cmd_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_start <= 1'b0;
    end else begin
      st_start <= start_accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selftest_result_q <= '0;
    end else if (st_done) begin
      selftest_result_q <= st_result;
    end
  end

  // Events and interrupt
  // A set in the same cycle as a write-one-to-clear wins, so no event is lost.
  assign ecc_uncorrectable = act_unc_count != 3'd0 || wgt_unc_count != 2'd0 || psum_unc_count != 4'd0;
  assign event_set = {start_reject, map_reject, packet_overflow, desc_full, desc_rejected, ecc_uncorrectable, st_done};
  assign event_clear = write_event ? cmd_data[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= (event_q & ~event_clear) | event_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= 7'h7F;
    end else if (write_irq_enable) begin
      irq_enable_q <= cmd_data[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(event_q & irq_enable_q);
    end
  end

  // ECC counters
  // Clearing drops the increments of the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_corr_q <= '0;
      act_unc_q <= '0;
      wgt_corr_q <= '0;
      wgt_unc_q <= '0;
      psum_corr_q <= '0;
      psum_unc_q <= '0;
    end else if (clear_counts) begin
      act_corr_q <= '0;
      act_unc_q <= '0;
      wgt_corr_q <= '0;
      wgt_unc_q <= '0;
      psum_corr_q <= '0;
      psum_unc_q <= '0;
    end else begin
      act_corr_q <= saturate_add(act_corr_q, {1'b0, act_corr_count});
      act_unc_q <= saturate_add(act_unc_q, {1'b0, act_unc_count});
      wgt_corr_q <= saturate_add(wgt_corr_q, {2'd0, wgt_corr_count});
      wgt_unc_q <= saturate_add(wgt_unc_q, {2'd0, wgt_unc_count});
      psum_corr_q <= saturate_add(psum_corr_q, psum_corr_count);
      psum_unc_q <= saturate_add(psum_unc_q, psum_unc_count);
    end
  end

  // Pass and packet counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_count_q <= '0;
      packet_count_q <= '0;
    end else begin
      drained_count_q <= drained_count_q + {15'd0, pass_drained};
      packet_count_q <= packet_count_q + {15'd0, slot_done};
    end
  end

  // Error injection
  assign inject_act = inject_arm_q && inject_class_q == CLASS_ACT && inject_lane_q < 3'd4;
  assign inject_wgt = inject_arm_q && inject_class_q == CLASS_WGT && inject_lane_q < 3'd2;
  assign inject_psum = inject_arm_q && inject_class_q == CLASS_PSUM;
  assign inject_lane = inject_lane_q;
  assign inject_used = (inject_act && inject_act_done) || (inject_wgt && inject_wgt_done) || (inject_psum && inject_psum_done);

  always_comb begin
    for (int position = 0; position < 39; position++) begin
      inject_mask[position] = (inject_bit_a_en_q && inject_bit_a_q == 6'(position)) || (inject_bit_b_en_q && inject_bit_b_q == 6'(position));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_class_q <= '0;
      inject_lane_q <= '0;
      inject_arm_q <= 1'b0;
      inject_bit_a_q <= '0;
      inject_bit_a_en_q <= 1'b0;
      inject_bit_b_q <= '0;
      inject_bit_b_en_q <= 1'b0;
    end else if (write_inject) begin
      inject_class_q <= cmd_data[1:0];
      inject_lane_q <= cmd_data[4:2];
      inject_arm_q <= cmd_data[5];
      inject_bit_a_q <= cmd_data[13:8];
      inject_bit_a_en_q <= cmd_data[14];
      inject_bit_b_q <= cmd_data[21:16];
      inject_bit_b_en_q <= cmd_data[22];
    end else if (inject_used) begin
      inject_arm_q <= 1'b0;
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (cmd_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {slot_pending, bank_states, 1'b0, queue_free, 1'b0, map_valid, st_busy, !engine_idle};
      ADDR_EVENT: read_value = {25'd0, event_q};
      ADDR_IRQ_ENABLE: read_value = {25'd0, irq_enable_q};
      ADDR_FAULT_MAP: read_value = {28'd0, fault_col};
      ADDR_SELFTEST_RESULT: read_value = {14'd0, selftest_result_q};
      ADDR_ACT_ECC: read_value = {act_unc_q, act_corr_q};
      ADDR_WGT_ECC: read_value = {wgt_unc_q, wgt_corr_q};
      ADDR_PSUM_ECC: read_value = {psum_unc_q, psum_corr_q};
      ADDR_ERR_INJECT: read_value = {9'd0, inject_bit_b_en_q, inject_bit_b_q, 1'b0, inject_bit_a_en_q, inject_bit_a_q, 2'd0, inject_arm_q, inject_lane_q, inject_class_q};
      ADDR_PASS_COUNT: read_value = {packet_count_q, drained_count_q};
      ADDR_ACT_SIG_IN: read_value = st_act_sig_in;
      ADDR_ACT_SIG_OUT: read_value = st_act_sig_out;
      default: read_value = '0;
    endcase
  end

  // Handshake order
  access_while_unacknowledged: assert property (
    @(posedge clk) disable iff (!rst_n) !((cmd_valid || reply_q) && cross_ack)
  );

  // The bridge may copy cross_rdata in any cycle in which the acknowledge is high.
  read_data_held_while_acknowledged: assert property (
    @(posedge clk) disable iff (!rst_n) !$past(cross_ack) || $stable(cross_rdata)
  );

endmodule
