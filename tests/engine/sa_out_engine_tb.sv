// Output engine bench: packets, stream rules, backpressure, port A contention and reset
`timescale 1ns / 1ps

module sa_out_engine_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         drained = 1'b0;
  logic         drained_emit = 1'b0;
  logic [3:0]   drained_slot = '0;
  logic [7:0]   drain_read = '0;
  logic         engine_read;
  logic [7:0]   engine_address;
  logic [191:0] read_sum = '0;
  logic [7:0]   read_corrected = '0;
  logic [7:0]   read_uncorrectable = '0;
  logic [3:0]   psum_corr_count;
  logic [3:0]   psum_unc_count;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         slot_done;
  logic [3:0]   slot_done_id;

  always #3.6 clk = !clk;

  sa_out_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .drained            (drained),
    .drained_emit       (drained_emit),
    .drained_slot       (drained_slot),
    .drain_read         (drain_read),
    .engine_read        (engine_read),
    .engine_address     (engine_address),
    .read_sum           (read_sum),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .psum_corr_count    (psum_corr_count),
    .psum_unc_count     (psum_unc_count),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .slot_done          (slot_done),
    .slot_done_id       (slot_done_id)
  );

  int errors = 0;
  longint cycle = 0;

  // Stimulus modes
  int ready_mode = 0;      // 0 always, 1 random, 2 long stalls, 3 alternate
  int contention = 0;      // percent of cycles with a drain on port A

  // Partial-sum macros and their read pipeline: the row is in the decode register four
  // cycles after the read decision
  logic [23:0]  memory [8][256];
  logic [9:0]   read_pipe [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (engine_read && drain_read != 8'd0) begin
      $display("ERROR cycle %0d: engine reads while a drain reads", cycle);
      errors++;
    end
    read_pipe[0] <= {drain_read != 8'd0, engine_read || drain_read != 8'd0, engine_address};
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    if (read_pipe[2][8]) begin
      for (int lane = 0; lane < 8; lane++) begin
        read_sum[24 * lane +: 24] <= memory[lane][read_pipe[2][7:0]];
      end
      if (read_pipe[2][9]) read_sum <= {6{$urandom}};
      read_corrected <= 8'($urandom);
      read_uncorrectable <= 8'($urandom);
    end else begin
      read_corrected <= '0;
      read_uncorrectable <= '0;
    end
  end

  // Counts one cycle after the flags
  function automatic int ones(input logic [7:0] flags);
    int count = 0;
    for (int lane = 0; lane < 8; lane++) count += int'(flags[lane]);
    return count;
  endfunction

  logic [7:0] corrected_seen;
  logic [7:0] uncorrectable_seen;
  logic       counting = 1'b0;

  always @(posedge clk) begin
    corrected_seen <= read_corrected;
    uncorrectable_seen <= read_uncorrectable;
    counting <= rst_n;
    if (rst_n && counting) begin
      if (int'(psum_corr_count) != ones(corrected_seen) || int'(psum_unc_count) != ones(uncorrectable_seen)) begin
        $display("ERROR cycle %0d: counts %0d %0d, flags %b %b", cycle, psum_corr_count, psum_unc_count,
                 corrected_seen, uncorrectable_seen);
        errors++;
      end
    end
  end

  // Drain contention and ready patterns
  int stall_left = 0;

  always @(posedge clk) begin
    drain_read <= ($urandom % 100) < contention ? 8'(1 << ($urandom % 8)) : 8'd0;
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ($urandom % 2) != 0;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= 1'b1;
          if ($urandom % 16 == 0) stall_left = 1 + $urandom % 12;
        end
      end
      default: m_axis_tready <= !m_axis_tready;
    endcase
  end

  // Expected packets, in drain order
  logic [3:0]   expect_slot [$];
  logic [3071:0] expect_rows [$];
  int           beat = 0;
  int           packets_done = 0;
  int           slots_done = 0;
  int           packets_sent = 0;
  logic [15:0]  pending = '0;

  // First-beat delay after the drained pulse, and empty cycles while packets are due
  longint drained_cycle = 0;
  longint first_delay = 0;
  logic   streaming = 1'b0;
  int     gaps = 0;

  // Stream rules: a beat not taken stays, with the same data and last
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  logic         done_due = 1'b0;
  logic [3:0]   done_slot;

  always @(posedge clk) begin
    if (drained && drained_emit) drained_cycle = cycle;
    if (rst_n) begin
      if (m_axis_tvalid && !streaming) first_delay = cycle - drained_cycle;
      if (streaming && !m_axis_tvalid) gaps++;
      if (m_axis_tvalid) streaming = 1'b1;
      if (held_valid && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last)) begin
        $display("ERROR cycle %0d: beat changed before it was taken", cycle);
        errors++;
      end
      if (slot_done != done_due || (done_due && slot_done_id != done_slot)) begin
        $display("ERROR cycle %0d: slot_done %b id %0d, expected %b id %0d", cycle, slot_done, slot_done_id,
                 done_due, done_slot);
        errors++;
      end
      if (slot_done) begin
        pending[slot_done_id] = 1'b0;
        slots_done++;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;
      done_due <= 1'b0;
      if (m_axis_tvalid && m_axis_tready) begin
        if (expect_slot.size() == 0) begin
          $display("ERROR cycle %0d: beat with no packet", cycle);
          errors++;
        end else begin
          logic [95:0] half;
          logic [127:0] wide;
          half = expect_rows[0][96 * beat +: 96];
          for (int lane = 0; lane < 4; lane++) wide[32 * lane +: 32] = 32'(signed'(half[24 * lane +: 24]));
          if (m_axis_tdata != wide || m_axis_tlast != (beat == 31)) begin
            $display("ERROR cycle %0d: slot %0d beat %0d data %h last %b, expected %h", cycle, expect_slot[0], beat,
                     m_axis_tdata, m_axis_tlast, wide);
            errors++;
          end
          if (beat == 31) begin
            done_due <= 1'b1;
            done_slot <= expect_slot[0];
            void'(expect_slot.pop_front());
            expect_rows.pop_front();
            packets_done++;
            beat = 0;
            streaming = expect_slot.size() != 0;
          end else begin
            beat++;
          end
        end
      end
    end else begin
      held_valid <= 1'b0;
      done_due <= 1'b0;
      streaming = 1'b0;
    end
  end

  // A drained pass: rows written, then the drained pulse. Slots in flight are never reused.
  task automatic drain_pass(input logic emit);
    logic [3:0]   slot;
    logic [3071:0] rows;
    do slot = 4'($urandom); while (pending[slot]);
    for (int row = 0; row < 16; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        memory[lane][{slot, 4'(row)}] = 24'($urandom);
        rows[192 * row + 24 * lane +: 24] = memory[lane][{slot, 4'(row)}];
      end
    end
    if (emit) begin
      pending[slot] = 1'b1;
      expect_slot.push_back(slot);
      expect_rows.push_back(rows);
      packets_sent++;
    end
    drained <= 1'b1;
    drained_emit <= emit;
    drained_slot <= slot;
    @(posedge clk);
    drained <= 1'b0;
    drained_emit <= 1'b0;
  endtask

  task automatic wait_all(input string name);
    int timeout = 0;
    while ((expect_slot.size() != 0 || done_due) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    @(posedge clk);
    if (expect_slot.size() != 0) begin
      $display("ERROR %s: %0d packets not sent", name, expect_slot.size());
      errors++;
    end
    $display("checked %s: %0d packets", name, packets_done);
  endtask

  // Several passes, with at most 16 slots waiting
  task automatic run_passes(input string name, input int count, input int gap);
    for (int n = 0; n < count; n++) begin
      while (pending == 16'hFFFF) @(posedge clk);
      drain_pass(n % 5 != 3);
      repeat (gap) @(posedge clk);
    end
    wait_all(name);
  endtask

  // Full rate: with TREADY high and port A free, a packet leaves in 32 consecutive cycles,
  // and its first beat is valid 8 cycles after the drained pulse
  task automatic check_full_rate();
    ready_mode = 0;
    contention = 0;
    repeat (4) @(posedge clk);
    gaps = 0;
    drain_pass(1'b1);
    wait_all("full rate");
    if (first_delay != 8 || gaps != 0) begin
      $display("ERROR full rate: first beat %0d cycles after drained, %0d gaps", first_delay, gaps);
      errors++;
    end
  endtask

  // Back to back packets at full rate, with no gap between them either
  task automatic check_back_to_back();
    ready_mode = 0;
    contention = 0;
    repeat (4) @(posedge clk);
    gaps = 0;
    for (int n = 0; n < 4; n++) drain_pass(1'b1);
    wait_all("back to back");
    if (gaps != 0) begin
      $display("ERROR back to back: %0d gaps in four packets", gaps);
      errors++;
    end
  endtask

  // Reset in the middle of a packet: TVALID falls, and the packet is dropped without TLAST
  task automatic check_reset();
    ready_mode = 1;
    contention = 20;
    drain_pass(1'b1);
    drain_pass(1'b1);
    while (beat < 10) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #0.1;
    if (m_axis_tvalid) begin
      $display("ERROR reset: tvalid still high");
      errors++;
    end
    expect_slot.delete();
    expect_rows.delete();
    pending = '0;
    beat = 0;
    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (60) begin
      @(posedge clk);
      if (m_axis_tvalid) begin
        $display("ERROR reset: a beat after reset with no drained pass");
        errors++;
      end
    end
    run_passes("after reset", 12, 20);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    @(posedge clk);

    check_full_rate();
    check_back_to_back();

    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = mode;
      contention = 0;
      run_passes($sformatf("ready mode %0d", mode), 20, 0);
      contention = 50;
      run_passes($sformatf("ready mode %0d, port A half used", mode), 20, 8);
      contention = 90;
      run_passes($sformatf("ready mode %0d, port A mostly used", mode), 10, 40);
    end

    check_reset();

    if (slots_done != packets_done) begin
      $display("ERROR %0d slot_done pulses for %0d packets", slots_done, packets_done);
      errors++;
    end
    if (errors == 0) $display("PASS output engine bench, %0d packets", packets_done);
    else $display("FAIL output engine bench: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL output engine bench: timeout");
    $finish;
  end

endmodule
