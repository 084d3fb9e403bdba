// Output engine: sends each emitting pass's slot as one 32-beat packet, in drain order.
// Once a pass has drained, its 16 rows are read from all eight macros at once in cycles
// when no drain reads port A. A row comes back from the drain columns' decode registers four
// cycles after its read and waits in a three-row buffer. A read is made only while a buffer
// row is free, counting the row that leaves in the same cycle, which keeps one beat per cycle.
// Beats leave through an output register backed by a skid register, so TREADY only selects
// between two precomputed next states and the row buffer waits on the skid register instead.

module sa_out_engine (
  input  logic         clk,
  input  logic         rst_n,

  // Drained passes
  input  logic         drained,
  input  logic         drained_emit,
  input  logic [3:0]   drained_slot,

  // Partial-sum reads
  input  logic [7:0]   drain_read,
  output logic         engine_read,
  output logic [7:0]   engine_address,
  input  logic [191:0] read_sum,
  input  logic [7:0]   read_corrected,
  input  logic [7:0]   read_uncorrectable,
  output logic [3:0]   psum_corr_count,
  output logic [3:0]   psum_unc_count,

  // Stream output
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         slot_done,
  output logic [3:0]   slot_done_id
);

  // Slots waiting to be sent
  logic [3:0]   queue_q [16];
  logic [3:0]   queue_write_q;
  logic [3:0]   queue_read_q;
  logic [4:0]   queue_count_q;
  logic         queue_push;
  logic         queue_pop;

  // Row reads
  logic         reading_q;
  logic [3:0]   read_slot_q;
  logic [3:0]   read_row_q;
  logic [1:0]   rows_q;
  logic [3:0]   pending_q;
  logic [3:0]   pending_last_q;
  logic [3:0]   pending_slot_q [4];

  // Row buffer
  logic [191:0] row_data_q [3];
  logic         row_last_q [3];
  logic [3:0]   row_slot_q [3];
  logic [1:0]   buffer_write_q;
  logic [1:0]   buffer_read_q;
  logic [1:0]   buffered_q;
  logic         upper_q;
  logic         row_push;
  logic         row_pop;

  // Next beat out of the buffer
  logic         source_valid;
  logic         source_take;
  logic [95:0]  source_beat;
  logic         source_last;
  logic [3:0]   source_slot;

  // Output and skid registers
  logic [95:0]  beat_q;
  logic         valid_q;
  logic         last_q;
  logic [3:0]   beat_slot_q;
  logic [95:0]  skid_beat_q;
  logic         skid_valid_q;
  logic         skid_last_q;
  logic [3:0]   skid_slot_q;

  // Next states when the beat is taken, and when it is held
  logic [95:0]  ready_beat;
  logic         ready_valid;
  logic         ready_last;
  logic [3:0]   ready_slot;
  logic [95:0]  stall_beat;
  logic         stall_valid;
  logic         stall_last;
  logic [3:0]   stall_slot;
  logic         stall_skid_valid;

  // Drained emitting passes, at most 16 because each holds a pending slot
  assign queue_push = drained && drained_emit;
  assign queue_pop = !reading_q && queue_count_q != 5'd0;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[queue_write_q] <= drained_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_write_q <= queue_write_q + 4'(queue_push);
      queue_read_q <= queue_read_q + 4'(queue_pop);
      queue_count_q <= queue_count_q + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // Row reads, each taking a buffer row until its second beat leaves
  assign engine_read = reading_q && (rows_q != 2'd3 || row_pop) && drain_read == 8'd0;
  assign engine_address = {read_slot_q, read_row_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_row_q <= '0;
      rows_q <= '0;
      pending_q <= '0;
    end else begin
      if (queue_pop) begin
        reading_q <= 1'b1;
        read_row_q <= '0;
      end else if (engine_read) begin
        reading_q <= read_row_q != 4'd15;
        read_row_q <= read_row_q + 4'd1;
      end
      rows_q <= rows_q + 2'(engine_read) - 2'(row_pop);
      pending_q <= {pending_q[2:0], engine_read};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_slot_q <= queue_q[queue_read_q];
    end
    pending_last_q <= {pending_last_q[2:0], read_row_q == 4'd15};
    pending_slot_q[0] <= read_slot_q;
    pending_slot_q[1] <= pending_slot_q[0];
    pending_slot_q[2] <= pending_slot_q[1];
    pending_slot_q[3] <= pending_slot_q[2];
  end

  // Decoded row into the buffer, four cycles after the read decision
  assign row_push = pending_q[3];

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_data_q[buffer_write_q] <= read_sum;
      row_last_q[buffer_write_q] <= pending_last_q[3];
      row_slot_q[buffer_write_q] <= pending_slot_q[3];
    end
  end

  // Beats: lower half (logical columns 0 to 3), then upper half. The buffer hands a beat on
  // whenever the skid register is empty, which does not depend on TREADY.
  assign source_valid = buffered_q != 2'd0;
  assign source_take = source_valid && !skid_valid_q;
  assign source_beat = upper_q ? row_data_q[buffer_read_q][191:96] : row_data_q[buffer_read_q][95:0];
  assign source_last = source_valid && upper_q && row_last_q[buffer_read_q];
  assign source_slot = row_slot_q[buffer_read_q];
  assign row_pop = source_take && upper_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffered_q <= '0;
      upper_q <= 1'b0;
    end else begin
      if (row_push) begin
        buffer_write_q <= buffer_write_q == 2'd2 ? 2'd0 : buffer_write_q + 2'd1;
      end
      if (row_pop) begin
        buffer_read_q <= buffer_read_q == 2'd2 ? 2'd0 : buffer_read_q + 2'd1;
      end
      buffered_q <= buffered_q + 2'(row_push) - 2'(row_pop);
      if (source_take) begin
        upper_q <= !upper_q;
      end
    end
  end

  // Next states. A taken beat is replaced from the skid register, or else from the buffer.
  // A held beat stays, and the buffer's beat goes to the skid register behind it.
  assign ready_beat = skid_valid_q ? skid_beat_q : source_beat;
  assign ready_valid = skid_valid_q || source_take;
  assign ready_last = skid_valid_q ? skid_last_q : source_last;
  assign ready_slot = skid_valid_q ? skid_slot_q : source_slot;

  assign stall_beat = valid_q ? beat_q : source_beat;
  assign stall_valid = valid_q || source_take;
  assign stall_last = valid_q ? last_q : source_last;
  assign stall_slot = valid_q ? beat_slot_q : source_slot;
  assign stall_skid_valid = skid_valid_q || (valid_q && source_take);

  // Output and skid registers. TREADY comes late from outside, so it only selects between
  // the two next states at the flip-flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      valid_q <= m_axis_tready ? ready_valid : stall_valid;
      last_q <= m_axis_tready ? ready_last : stall_last;
      skid_valid_q <= m_axis_tready ? 1'b0 : stall_skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= m_axis_tready ? ready_beat : stall_beat;
    beat_slot_q <= m_axis_tready ? ready_slot : stall_slot;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_beat_q <= source_beat;
      skid_last_q <= source_last;
      skid_slot_q <= source_slot;
    end
  end

  // Lanes sign-extended from 24 to 32 bits
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign m_axis_tdata[32 * lane +: 32] = {{8{beat_q[24 * lane + 23]}}, beat_q[24 * lane +: 24]};
  end

  assign m_axis_tvalid = valid_q;
  assign m_axis_tlast = last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done <= 1'b0;
      slot_done_id <= '0;
    end else begin
      slot_done <= valid_q && m_axis_tready && last_q;
      slot_done_id <= beat_slot_q;
    end
  end

  // Partial-sum ECC flags from the drain columns' decode registers, drains and engine together
  function automatic logic [3:0] count_flags(input logic [7:0] flags);
    count_flags = '0;
    for (int lane = 0; lane < 8; lane++) begin
      count_flags = count_flags + 4'(flags[lane]);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_corr_count <= '0;
      psum_unc_count <= '0;
    end else begin
      psum_corr_count <= count_flags(read_corrected);
      psum_unc_count <= count_flags(read_uncorrectable);
    end
  end

  queue_not_full: assert property (
    @(posedge clk) disable iff (!rst_n) !(queue_push && queue_count_q == 5'd16)
  );

  buffer_not_full: assert property (
    @(posedge clk) disable iff (!rst_n) !(row_push && buffered_q == 2'd3)
  );

  skid_behind_output: assert property (
    @(posedge clk) disable iff (!rst_n) !(skid_valid_q && !valid_q)
  );

endmodule
