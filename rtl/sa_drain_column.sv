// Drain of one logical column into its partial-sum macro.
// The column's 16 sums arrive at the bottom of the array, row 15 first, one per cycle. For
// each row the stored sum is read on port A two cycles ahead, decoded into a register, added
// with 24-bit saturation, encoded and written back on port B three cycles after the sum
// arrived. Port A serves the output engine whenever the drain does not read, and the engine
// takes its rows and ECC flags from the same decode register.

module sa_drain_column #(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Pass start, 12 cycles before row 0's capture
  input  logic        start,
  input  logic [3:0]  start_slot,
  input  logic        start_accumulate,
  input  logic        start_emit,

  // Bottom sums of physical columns l and l + 1
  input  logic [23:0] sum_own,
  input  logic [23:0] sum_next,
  input  logic        take_next,

  // Port A sharing with the output engine
  output logic        drain_read,
  input  logic        engine_read,
  input  logic [7:0]  engine_address,
  output logic [23:0] read_sum,
  output logic        read_corrected,
  output logic        read_uncorrectable,

  // Last write of the pass
  output logic        done,
  output logic        done_emit,
  output logic [3:0]  done_slot,

  // Error injection
  input  logic        inj_valid,
  input  logic [2:0]  inj_lane,
  input  logic [29:0] inj_mask,
  output logic        inj_done
);

  // Pass fields
  logic [3:0]  slot_q;
  logic        accumulate_q;
  logic        emit_q;

  // Read side
  logic        read_active_q;
  logic [3:0]  read_row_q;
  logic        port_a_enable_q;
  logic [7:0]  port_a_address_q;
  logic [1:0]  read_pending_q;
  logic [29:0] read_codeword;

  // Arrival, add and encode stages
  logic [4:0]  stage_q;
  logic [23:0] new_sum_q;
  logic [23:0] stored_sum;
  logic [24:0] wide_sum;
  logic [23:0] saturated;
  logic [23:0] saturated_q;
  logic [29:0] encoded;
  logic [3:0]  write_row_q;
  logic        inject;
  logic        inject_used_q;

  // Port B
  logic        port_b_enable_q;
  logic [7:0]  port_b_address_q;
  logic [29:0] port_b_data_q;
  logic        last_write_q;

  // Pass fields, held until the next start at least 32 cycles later
  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= start_slot;
      accumulate_q <= start_accumulate;
      emit_q <= start_emit;
    end
  end

  // Read window, rows 15 down to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_row_q <= '0;
    end else if (start) begin
      read_active_q <= 1'b1;
      read_row_q <= 4'd15;
    end else if (read_active_q) begin
      read_active_q <= read_row_q != 4'd0;
      read_row_q <= read_row_q - 4'd1;
    end
  end

  assign drain_read = read_active_q && accumulate_q;

  // Port A request, the drain first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_enable_q <= 1'b0;
      read_pending_q <= '0;
    end else begin
      port_a_enable_q <= drain_read || engine_read;
      read_pending_q <= {read_pending_q[0], port_a_enable_q};
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      port_a_address_q <= {slot_q, read_row_q};
    end else begin
      port_a_address_q <= engine_address;
    end
  end

  sa_sram_2p_256x30 u_psum (
    .clk           (clk),
    .read_enable   (port_a_enable_q),
    .read_address  (port_a_address_q),
    .read_data     (read_codeword),
    .write_enable  (port_b_enable_q),
    .write_address (port_b_address_q),
    .write_data    (port_b_data_q)
  );

  // Decode the captured word, for the drain or the output engine
  logic [23:0] decoded;
  logic        decode_corrected;
  logic        decode_uncorrectable;

  sa_secded30_dec u_decode (
    .codeword      (read_codeword),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  // Decode register. The flags go from here to the output engine's counters, which sit
  // across the partial-sum band, so nothing after the syndrome tree leaves the column.
  always_ff @(posedge clk) begin
    if (read_pending_q[1]) begin
      read_sum <= decoded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_corrected <= 1'b0;
      read_uncorrectable <= 1'b0;
    end else begin
      read_corrected <= read_pending_q[1] && decode_corrected;
      read_uncorrectable <= read_pending_q[1] && decode_uncorrectable;
    end
  end

  // Stage 2 is the cycle a row's sum and captured word arrive, stage 4 its encode cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[3:0], read_active_q};
    end
  end

  // Arrival: new sum into a register, next to the decoded stored sum
  always_ff @(posedge clk) begin
    new_sum_q <= take_next ? sum_next : sum_own;
  end

  // Add and saturate. Without ACCUMULATE the drain reads nothing, and the decode register
  // may then hold a row of the output engine.
  assign stored_sum = accumulate_q ? read_sum : 24'd0;
  assign wide_sum = {stored_sum[23], stored_sum} + {new_sum_q[23], new_sum_q};

  always_comb begin
    if (wide_sum[24] != wide_sum[23]) begin
      saturated = wide_sum[24] ? 24'h800000 : 24'h7FFFFF;
    end else begin
      saturated = wide_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    saturated_q <= saturated;
  end

  // Encode, with the armed bit flips on the lane's next write
  sa_secded30_enc u_encode (
    .data     (saturated_q),
    .codeword (encoded)
  );

  assign inject = stage_q[4] && inj_valid && inj_lane == LANE && !inject_used_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used_q <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      inject_used_q <= inj_valid && (inject_used_q || inject);
      inj_done <= inject;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row_q <= '0;
    end else if (start) begin
      write_row_q <= 4'd15;
    end else if (stage_q[4]) begin
      write_row_q <= write_row_q - 4'd1;
    end
  end

  // Port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_enable_q <= 1'b0;
      last_write_q <= 1'b0;
      done <= 1'b0;
    end else begin
      port_b_enable_q <= stage_q[4];
      last_write_q <= stage_q[4] && write_row_q == 4'd0;
      done <= last_write_q;
    end
  end

  always_ff @(posedge clk) begin
    port_b_address_q <= {slot_q, write_row_q};
    port_b_data_q <= inject ? encoded ^ inj_mask : encoded;
  end

  assign done_emit = emit_q;
  assign done_slot = slot_q;

  // The output engine reads only when no drain does, and a start never meets a running pass
  engine_after_drain: assert property (
    @(posedge clk) disable iff (!rst_n) !(drain_read && engine_read)
  );

  start_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n) !(start && (read_active_q || stage_q != 5'd0 || port_b_enable_q))
  );

endmodule
