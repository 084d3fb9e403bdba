// Unit testbench of sa_host: register crossing, descriptor queue, stream input, scheduler

`timescale 1ns / 1ps

module sa_host_tb;

  // Clocks and resets
  real clk_period = 7.2;
  real cfg_period = 20.0;
  bit  full_run = 1'b1;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic cfg_rst_n_pin = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    void'($value$plusargs("cfg_period=%f", cfg_period));
    void'($value$plusargs("full=%d", full_run));
  end

  initial begin
    #1;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #2.3;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  sa_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n_pin),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n)
  );

  sa_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n_pin),
    .test_mode  (1'b0),
    .rst_n_sync (cfg_rst_n)
  );

  // Device ports
  logic [127:0] s_axis_tdata = '0;
  logic [10:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         master_req = 1'b0;
  logic         reg_req;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic         pass_valid;
  logic         pass_ready;
  logic [8:0]   pass_k;
  logic         pass_act_bank;
  logic [7:0]   pass_act_start;
  logic         pass_wgt_bank;
  logic [7:0]   pass_wgt_start;
  logic [3:0]   pass_slot;
  logic         pass_accumulate;
  logic         pass_emit;
  logic         pass_reads_done;
  logic         pass_drained = 1'b0;
  logic         slot_done = 1'b0;
  logic [3:0]   slot_done_id = '0;
  logic         engine_idle;
  logic         act_rd_en;
  logic         act_rd_bank;
  logic [7:0]   act_rd_addr;
  logic [127:0] act_rd_data;
  logic         wgt_rd_en;
  logic         wgt_rd_bank;
  logic [7:0]   wgt_rd_addr;
  logic [63:0]  wgt_rd_data;
  logic [3:0]   psum_corr_count = '0;
  logic [3:0]   psum_unc_count = '0;
  logic         inj_psum_valid;
  logic [2:0]   inj_psum_lane;
  logic [29:0]  inj_psum_mask;
  logic         inj_psum_done = 1'b0;
  logic         st_start;
  logic         st_busy = 1'b0;
  logic         st_done = 1'b0;
  logic [17:0]  st_result = '0;
  logic         st_map_wr = 1'b0;
  logic [3:0]   st_map_col = '0;
  logic [3:0]   fault_col;
  logic         map_valid;
  logic [3:0]   st_sig_column;
  logic [3:0]   sig_column_q;
  logic [23:0]  st_signature;
  logic [31:0]  st_act_sig_in = 32'h1234_5678;
  logic [31:0]  st_act_sig_out = 32'h9ABC_DEF0;

  // The register master sits in the configuration domain, so cfg_rst_n also clears its request
  assign reg_req = master_req && cfg_rst_n_pin;

  // Self-test side of the signature read: the column is registered, the signature returned
  always_ff @(posedge clk) begin
    sig_column_q <= st_sig_column;
  end

  assign st_signature = sig_column_q <= 4'd8 ? 24'h0A0000 + 24'(sig_column_q * 24'h010101) : '0;

  sa_host dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .irq             (irq),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_k          (pass_k),
    .pass_act_bank   (pass_act_bank),
    .pass_act_start  (pass_act_start),
    .pass_wgt_bank   (pass_wgt_bank),
    .pass_wgt_start  (pass_wgt_start),
    .pass_slot       (pass_slot),
    .pass_accumulate (pass_accumulate),
    .pass_emit       (pass_emit),
    .pass_reads_done (pass_reads_done),
    .pass_drained    (pass_drained),
    .slot_done       (slot_done),
    .slot_done_id    (slot_done_id),
    .engine_idle     (engine_idle),
    .act_rd_en       (act_rd_en),
    .act_rd_bank     (act_rd_bank),
    .act_rd_addr     (act_rd_addr),
    .act_rd_data     (act_rd_data),
    .wgt_rd_en       (wgt_rd_en),
    .wgt_rd_bank     (wgt_rd_bank),
    .wgt_rd_addr     (wgt_rd_addr),
    .wgt_rd_data     (wgt_rd_data),
    .psum_corr_count (psum_corr_count),
    .psum_unc_count  (psum_unc_count),
    .inj_psum_valid  (inj_psum_valid),
    .inj_psum_lane   (inj_psum_lane),
    .inj_psum_mask   (inj_psum_mask),
    .inj_psum_done   (inj_psum_done),
    .st_start        (st_start),
    .st_busy         (st_busy),
    .st_done         (st_done),
    .st_result       (st_result),
    .st_map_wr       (st_map_wr),
    .st_map_col      (st_map_col),
    .fault_col       (fault_col),
    .map_valid       (map_valid),
    .st_sig_column   (st_sig_column),
    .st_signature    (st_signature),
    .st_act_sig_in   (st_act_sig_in),
    .st_act_sig_out  (st_act_sig_out)
  );

  // Register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] EVENT = 8'h03;
  localparam logic [7:0] IRQ_ENABLE = 8'h04;
  localparam logic [7:0] FAULT_MAP = 8'h05;
  localparam logic [7:0] SELFTEST_RESULT = 8'h06;
  localparam logic [7:0] DESC_LOW = 8'h08;
  localparam logic [7:0] DESC_HIGH = 8'h09;
  localparam logic [7:0] ACT_ECC = 8'h0A;
  localparam logic [7:0] WGT_ECC = 8'h0B;
  localparam logic [7:0] PSUM_ECC = 8'h0C;
  localparam logic [7:0] ERR_INJECT = 8'h0D;
  localparam logic [7:0] PASS_COUNT = 8'h0E;
  localparam logic [7:0] SIGNATURE0 = 8'h10;
  localparam logic [7:0] ACT_SIG_IN = 8'h19;
  localparam logic [7:0] ACT_SIG_OUT = 8'h1A;

  localparam int EV_SELFTEST_DONE = 0;
  localparam int EV_ECC_UNCORRECTABLE = 1;
  localparam int EV_DESC_REJECTED = 2;
  localparam int EV_QUEUE_FULL = 3;
  localparam int EV_PACKET_OVERFLOW = 4;
  localparam int EV_MAP_REJECTED = 5;
  localparam int EV_SELFTEST_REJECTED = 6;

  localparam int ST_EMPTY = 0;
  localparam int ST_LOADED = 1;
  localparam int ST_IN_USE = 2;
  localparam int ST_LOADING = 3;

  // Checking
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns (cycle %0d): %s", $time, cycle, message);
  endtask

  task automatic check_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endtask

  // Data patterns
  function automatic logic [31:0] mix(input int kind, input int bank, input int generation, input int index);
    logic [31:0] value;
    value = 32'(kind) * 32'h9E37_79B1 ^ 32'(bank) * 32'h85EB_CA6B ^ 32'(generation) * 32'hC2B2_AE35 ^ 32'(index) * 32'h27D4_EB2F;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  function automatic logic [127:0] act_vector(input int bank, input int generation, input int address);
    return {mix(0, bank, generation, 4 * address + 3), mix(0, bank, generation, 4 * address + 2),
            mix(0, bank, generation, 4 * address + 1), mix(0, bank, generation, 4 * address)};
  endfunction

  function automatic logic [63:0] wgt_row(input int bank, input int generation, input int row);
    return {mix(1, bank, generation, 2 * row + 1), mix(1, bank, generation, 2 * row)};
  endfunction

  // SEC-DED code against the definition: data bits at the Hamming positions that are not powers
  // of two, check bit 2^j the parity of the positions with bit j set, bit 0 the overall parity
  logic [31:0] code_data;
  logic [38:0] code_word;
  logic [38:0] code_read;
  logic [31:0] code_decoded;
  logic        code_corrected;
  logic        code_uncorrectable;

  sa_secded39_enc u_code_enc (
    .data     (code_data),
    .codeword (code_word)
  );

  sa_secded39_dec u_code_dec (
    .codeword      (code_read),
    .data          (code_decoded),
    .corrected     (code_corrected),
    .uncorrectable (code_uncorrectable)
  );

  function automatic logic [38:0] reference_codeword(input logic [31:0] data);
    logic [38:0] word;
    int index;
    word = '0;
    index = 0;
    for (int position = 1; position < 39; position++) begin
      if (position != 1 && position != 2 && position != 4 && position != 8 && position != 16 && position != 32) begin
        word[position] = data[index];
        index++;
      end
    end
    for (int check = 0; check < 6; check++) begin
      for (int position = 1; position < 39; position++) begin
        if (position != (1 << check) && position[check]) begin
          word[1 << check] ^= word[position];
        end
      end
    end
    word[0] = ^word[38:1];
    return word;
  endfunction

  task automatic test_code();
    $display("[%0t] SEC-DED code", $time);
    for (int trial = 0; trial < 40; trial++) begin
      code_data = trial == 0 ? 32'h0 : (trial == 1 ? 32'hFFFF_FFFF : 32'($urandom));
      #1;
      check_equal("codeword", longint'(code_word), longint'(reference_codeword(code_data)));
      code_read = code_word;
      #1;
      if (code_decoded != code_data || code_corrected || code_uncorrectable) begin
        fail($sformatf("clean word 0x%010h decoded wrong", code_word));
      end
      for (int first = 0; first < 39; first++) begin
        code_read = code_word ^ (39'd1 << first);
        #1;
        if (code_decoded != code_data || !code_corrected || code_uncorrectable) begin
          fail($sformatf("single error at bit %0d not corrected", first));
        end
        for (int second = first + 1; second < 39; second += 1 + trial % 5) begin
          code_read = code_word ^ (39'd1 << first) ^ (39'd1 << second);
          #1;
          if (code_corrected || !code_uncorrectable) begin
            fail($sformatf("double error at bits %0d and %0d not detected", first, second));
          end
        end
      end
    end
  endtask

  // Bench drives and samples
  // Inputs change shortly after a rising edge and outputs are sampled at the falling edge,
  // which keeps the bench processes out of races with the device flops.
  localparam realtime DRIVE_SKEW = 0.05;

  logic        ack_sample;
  logic [31:0] rdata_sample;
  logic        ready_sample;

  always @(negedge cfg_clk) begin
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
  end

  always @(negedge clk) begin
    ready_sample = s_axis_tready;
  end

  task automatic cfg_edge();
    @(posedge cfg_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic clk_edge();
    @(posedge clk);
    #(DRIVE_SKEW);
  endtask

  // Register master
  // It acts on reg_ack as sampled at each rising edge, as a synchronous master does, and gives
  // up its request when cfg_rst_n is asserted.
  realtime master_edge = -1.0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    done = 1'b0;
    rdata = '0;
    if ($realtime != master_edge) begin
      cfg_edge();
    end
    if (!cfg_rst_n_pin) begin
      return;
    end
    master_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    forever begin
      cfg_edge();
      if (!cfg_rst_n_pin) begin
        master_req = 1'b0;
        return;
      end
      if (ack_sample) begin
        break;
      end
    end
    rdata = rdata_sample;
    master_req = 1'b0;
    forever begin
      cfg_edge();
      if (!cfg_rst_n_pin) begin
        return;
      end
      if (!ack_sample) begin
        break;
      end
    end
    master_edge = $realtime;
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, wdata, unused, done);
    if (!done) begin
      fail($sformatf("write to 0x%02h not completed", address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    bit done;
    reg_access(1'b0, address, '0, rdata, done);
    if (!done) begin
      fail($sformatf("read of 0x%02h not completed", address));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
    end
  endtask

  task automatic push_desc(input int k, input int act_bank, input int act_start, input int wgt_bank, input int wgt_start,
                           input int slot, input bit accumulate, input bit emit, input bit release_act, input bit release_wgt);
    reg_write(DESC_LOW, {7'd0, 8'(wgt_start), 8'(act_start), 9'(k)});
    reg_write(DESC_HIGH, {22'd0, release_wgt, release_act, emit, accumulate, 4'(slot), 1'(wgt_bank), 1'(act_bank)});
  endtask

  task automatic clear_events();
    reg_write(EVENT, 32'h7F);
  endtask

  task automatic queue_free(output int free);
    logic [31:0] value;
    reg_read(STATUS, value);
    free = int'(value[6:4]);
  endtask

  // Bank generations
  // A packet's generation is committed when the device marks its bank loaded, so every pass can
  // be checked against the packet it must read.
  int pending_gen [2][2];
  int committed_gen [2][2];
  logic [7:0] previous_states = '0;
  longint load_time [2][2];

  function automatic int bank_state(input int target, input int bank);
    return int'(dut.bank_states[4 * target + 2 * bank +: 2]);
  endfunction

  always @(posedge clk) begin
    for (int target = 0; target < 2; target++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (dut.bank_states[4 * target + 2 * bank +: 2] == 2'(ST_LOADED)
            && previous_states[4 * target + 2 * bank +: 2] != 2'(ST_LOADED)) begin
          committed_gen[target][bank] = pending_gen[target][bank];
          load_time[target][bank] = cycle;
        end
      end
    end
    previous_states <= dut.bank_states;
  end

  // Buffer writes only go to a bank that is being loaded
  always @(posedge clk) begin
    if (rst_n && dut.write_act && bank_state(0, int'(dut.write_bank)) != ST_LOADING
        && bank_state(0, int'(dut.write_bank)) != ST_EMPTY) begin
      fail($sformatf("activation bank %0d written in state %0d", dut.write_bank, bank_state(0, int'(dut.write_bank))));
    end
    if (rst_n && dut.write_wgt && bank_state(1, int'(dut.write_bank)) != ST_LOADING
        && bank_state(1, int'(dut.write_bank)) != ST_EMPTY) begin
      fail($sformatf("weight bank %0d written in state %0d", dut.write_bank, bank_state(1, int'(dut.write_bank))));
    end
  end

  // Stream master
  int  gap_percent = 0;
  bit  stream_user_noise = 1'b1;
  longint beats_accepted = 0;
  longint last_wgt_accept = -10;

  longint stall_cycles = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beats_accepted++;
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
    end
  end

  task automatic send_beat(input logic [127:0] data, input logic [10:0] user, input bit last);
    while ($urandom_range(99) < gap_percent) begin
      clk_edge();
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    do begin
      clk_edge();
    end while (!ready_sample);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  endtask

  // A packet of a given generation; first = 0 sends it without its first-beat flag
  task automatic send_packet(input int target, input int bank, input int start, input int beats, input int generation,
                             input int skip = 0, input bit first = 1'b1);
    logic [127:0] data;
    logic [10:0]  user;
    pending_gen[target][bank] = generation;
    clk_edge();
    for (int beat = skip; beat < beats; beat++) begin
      if (target == 0) begin
        data = act_vector(bank, generation, start + beat);
      end else begin
        data = {wgt_row(bank, generation, start + 2 * beat + 1), wgt_row(bank, generation, start + 2 * beat)};
      end
      if (beat == 0 && first) begin
        user = {1'b1, 1'(target), 1'(bank), 8'(start)};
      end else if (stream_user_noise && first) begin
        user = 11'($urandom);
      end else begin
        user = '0;
      end
      send_beat(data, user, beat == beats - 1);
    end
  endtask

  task automatic wait_loaded(input int target, input int bank);
    int count = 0;
    while (bank_state(target, bank) != ST_LOADED) begin
      @(posedge clk);
      count++;
      if (count > 20000) begin
        fail($sformatf("bank %0d/%0d never loaded", target, bank));
        return;
      end
    end
  endtask

  task automatic load_bank(input int target, input int bank, input int start, input int beats, input int generation);
    send_packet(target, bank, start, beats, generation);
    wait_loaded(target, bank);
  endtask

  // Engine model
  // Reads start in the cycle after issue, one vector and one weight row per cycle, and
  // pass_ready is high when no pass reads or in the cycle of the last read. pass_reads_done
  // comes with the last read or one cycle later.
  typedef struct {
    int k;
    int act_bank;
    int act_start;
    int wgt_bank;
    int wgt_start;
    int slot;
    bit accumulate;
    bit emit;
    int act_gen;
    int wgt_gen;
  } pass_t;

  pass_t  expected_passes [$];
  longint issue_cycles [$];
  longint reads_done_cycles [$];
  int     issued_count = 0;
  bit     engine_hold = 1'b0;
  bit     output_stall = 1'b0;
  int     drain_delay = 30;
  int     drained_total = 0;
  int     slot_done_total = 0;
  longint slot_done_cycle [16];

  pass_t  current;
  int     reads_left = 0;
  int     read_index = 0;
  int     undrained = 0;
  longint drain_due [$];
  int     emit_slots [$];
  longint emit_due [$];

  assign pass_ready = !engine_hold && reads_left <= 1;
  int   reads_done_delay = 1;
  logic reads_done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_done_q <= 1'b0;
    end else begin
      reads_done_q <= reads_left == 1;
    end
  end

  assign pass_reads_done = reads_done_delay == 0 ? reads_left == 1 : reads_done_q;
  assign engine_idle = undrained == 0 && !st_busy;
  assign act_rd_en = reads_left != 0;
  assign act_rd_bank = 1'(current.act_bank);
  assign act_rd_addr = 8'(current.act_start + read_index);
  assign wgt_rd_en = reads_left != 0;
  assign wgt_rd_bank = 1'(current.wgt_bank);
  assign wgt_rd_addr = 8'(current.wgt_start + read_index);

  function automatic string pass_text(input pass_t pass);
    return $sformatf("K=%0d A%0d@%0d (gen %0d) W%0d@%0d (gen %0d) slot %0d acc %0d emit %0d", pass.k, pass.act_bank,
                     pass.act_start, pass.act_gen, pass.wgt_bank, pass.wgt_start, pass.wgt_gen, pass.slot,
                     pass.accumulate, pass.emit);
  endfunction

  task automatic expect_pass(input int k, input int act_bank, input int act_start, input int wgt_bank, input int wgt_start,
                             input int slot, input bit accumulate, input bit emit, input int act_gen, input int wgt_gen);
    pass_t pass;
    pass.k = k;
    pass.act_bank = act_bank;
    pass.act_start = act_start;
    pass.wgt_bank = wgt_bank;
    pass.wgt_start = wgt_start;
    pass.slot = slot;
    pass.accumulate = accumulate;
    pass.emit = emit;
    pass.act_gen = act_gen;
    pass.wgt_gen = wgt_gen;
    expected_passes.push_back(pass);
  endtask

  always @(posedge clk or negedge rst_n) begin
    pass_t issued;
    int drains;
    if (!rst_n) begin
      reads_left <= 0;
      read_index <= 0;
      undrained <= 0;
      pass_drained <= 1'b0;
      slot_done <= 1'b0;
      drain_due.delete();
      emit_slots.delete();
      emit_due.delete();
    end else begin
      drains = 0;
      pass_drained <= 1'b0;
      slot_done <= 1'b0;
      if (drain_due.size() != 0 && drain_due[0] <= cycle) begin
        void'(drain_due.pop_front());
        pass_drained <= 1'b1;
        drained_total++;
        drains = 1;
      end
      if (emit_due.size() != 0 && emit_due[0] <= cycle && !output_stall) begin
        void'(emit_due.pop_front());
        slot_done <= 1'b1;
        slot_done_id <= 4'(emit_slots[0]);
        slot_done_cycle[emit_slots[0]] = cycle;
        void'(emit_slots.pop_front());
        slot_done_total++;
      end
      if (pass_reads_done) begin
        reads_done_cycles.push_back(cycle);
      end

      if (pass_valid && pass_ready) begin
        issued.k = int'(pass_k);
        issued.act_bank = int'(pass_act_bank);
        issued.act_start = int'(pass_act_start);
        issued.wgt_bank = int'(pass_wgt_bank);
        issued.wgt_start = int'(pass_wgt_start);
        issued.slot = int'(pass_slot);
        issued.accumulate = pass_accumulate;
        issued.emit = pass_emit;
        issued.act_gen = committed_gen[0][pass_act_bank];
        issued.wgt_gen = committed_gen[1][pass_wgt_bank];
        if (expected_passes.size() == 0) begin
          fail($sformatf("unexpected pass %s", pass_text(issued)));
        end else if (pass_text(issued) != pass_text(expected_passes[0])) begin
          fail($sformatf("pass %s, expected %s", pass_text(issued), pass_text(expected_passes[0])));
          void'(expected_passes.pop_front());
        end else begin
          void'(expected_passes.pop_front());
        end
        issue_cycles.push_back(cycle);
        issued_count++;
        current <= issued;
        reads_left <= issued.k;
        read_index <= 0;
        undrained <= undrained + 1 - drains;
        drain_due.push_back(cycle + longint'(issued.k) + longint'(drain_delay));
        if (issued.emit) begin
          emit_slots.push_back(issued.slot);
          emit_due.push_back(cycle + longint'(issued.k) + longint'(drain_delay) + 32);
        end
      end else begin
        undrained <= undrained - drains;
        if (reads_left != 0) begin
          reads_left <= reads_left - 1;
          read_index <= read_index + 1;
        end
      end
    end
  end

  // Read data, checked three cycles after the read
  logic [127:0] act_expect [3];
  logic [63:0]  wgt_expect [3];
  bit           read_check [3];
  longint       act_reads = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_check[0] <= 1'b0;
      read_check[1] <= 1'b0;
      read_check[2] <= 1'b0;
    end else begin
      read_check[0] <= act_rd_en;
      act_expect[0] <= act_vector(current.act_bank, current.act_gen, int'(act_rd_addr));
      wgt_expect[0] <= wgt_row(current.wgt_bank, current.wgt_gen, int'(wgt_rd_addr));
      for (int stage = 1; stage < 3; stage++) begin
        read_check[stage] <= read_check[stage - 1];
        act_expect[stage] <= act_expect[stage - 1];
        wgt_expect[stage] <= wgt_expect[stage - 1];
      end
      if (read_check[2]) begin
        act_reads++;
        if (act_rd_data !== act_expect[2]) begin
          fail($sformatf("activation read 0x%032h, expected 0x%032h", act_rd_data, act_expect[2]));
        end
        if (wgt_rd_data !== wgt_expect[2]) begin
          fail($sformatf("weight read 0x%016h, expected 0x%016h", wgt_rd_data, wgt_expect[2]));
        end
      end
    end
  end

  // Self-test model
  int          st_length = 200;
  bit          st_outcome_map = 1'b1;
  logic [3:0]  st_outcome_col = 4'hF;
  logic [17:0] st_outcome_result = 18'h0000F;
  int          st_counter = 0;
  int          st_starts = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_busy <= 1'b0;
      st_done <= 1'b0;
      st_map_wr <= 1'b0;
      st_counter <= 0;
    end else begin
      st_done <= 1'b0;
      st_map_wr <= 1'b0;
      if (st_start) begin
        st_starts++;
        st_busy <= 1'b1;
        st_counter <= st_length;
        if (undrained != 0 || reads_left != 0) begin
          fail("self-test started while a pass is in the array");
        end
      end else if (st_busy) begin
        st_counter <= st_counter - 1;
        if (st_counter == 1) begin
          st_busy <= 1'b0;
          st_done <= 1'b1;
          st_result <= st_outcome_result;
          st_map_wr <= st_outcome_map;
          st_map_col <= st_outcome_col;
        end
      end
      if (pass_valid && (st_busy || st_start)) begin
        fail("pass offered while self-test runs");
      end
    end
  end

  // Waiting helpers
  task automatic clk_cycles(input int count);
    repeat (count) clk_edge();
  endtask

  task automatic wait_issued(input int count, input int limit = 20000);
    int waited = 0;
    while (issued_count < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d passes issued", issued_count, count));
        return;
      end
    end
  endtask

  task automatic wait_quiet(input int limit = 40000);
    int waited = 0;
    while (expected_passes.size() != 0 || undrained != 0 || reads_left != 0 || emit_due.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("passes not finished (%0d expected left)", expected_passes.size()));
        expected_passes.delete();
        return;
      end
    end
  endtask

  task automatic compute_reset(input int length = 4);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n_pin = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period * 0.2);
    rst_n_pin = 1'b1;
    while (!rst_n) @(posedge clk);
    expected_passes.delete();
    for (int target = 0; target < 2; target++) begin
      for (int bank = 0; bank < 2; bank++) begin
        committed_gen[target][bank] = -1;
      end
    end
  endtask

  // Port rules during reset and pass issue
  longint ready_rise_cycle = 0;
  logic   pass_ready_previous = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && (s_axis_tready || irq || pass_valid || st_start)) begin
      fail("stream, interrupt or pass output active in reset");
    end
    if (pass_valid && !map_valid) begin
      fail("pass offered without a valid fault map");
    end
    if (pass_ready && !pass_ready_previous) begin
      ready_rise_cycle = cycle;
    end
    pass_ready_previous <= pass_ready;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && reg_ack) begin
      fail("reg_ack high in configuration reset");
    end
  end

  // Reset values and plain register access
  task automatic test_reset_values();
    $display("[%0t] reset values", $time);
    reg_expect(ID, 32'h5341_0100);
    reg_expect(STATUS, 32'h0000_0040);
    reg_expect(EVENT, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h7F);
    reg_expect(FAULT_MAP, 32'hF);
    reg_expect(SELFTEST_RESULT, 32'h0);
    reg_expect(DESC_LOW, 32'h0);
    reg_expect(DESC_HIGH, 32'h0);
    reg_expect(CONTROL, 32'h0);
    reg_expect(ACT_ECC, 32'h0);
    reg_expect(WGT_ECC, 32'h0);
    reg_expect(PSUM_ECC, 32'h0);
    reg_expect(ERR_INJECT, 32'h0);
    reg_expect(PASS_COUNT, 32'h0);
    for (int column = 0; column < 9; column++) begin
      reg_expect(SIGNATURE0 + 8'(column), 32'h0A0000 + 32'(column * 32'h010101));
    end
    reg_expect(ACT_SIG_IN, 32'h1234_5678);
    reg_expect(ACT_SIG_OUT, 32'h9ABC_DEF0);
    reg_expect(8'h07, 32'h0);
    reg_expect(8'h0F, 32'h0);
    reg_expect(8'h1B, 32'h0);
    reg_expect(8'hFF, 32'h0);
    check_equal("map_valid", longint'(map_valid), 0);
    check_equal("fault_col", longint'(fault_col), 15);
    check_equal("irq", longint'(irq), 0);
    check_equal("s_axis_tready", longint'(s_axis_tready), 1);
  endtask

  task automatic test_registers();
    $display("[%0t] register access", $time);
    reg_write(IRQ_ENABLE, 32'h55);
    reg_expect(IRQ_ENABLE, 32'h55);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'h7F);
    reg_write(ERR_INJECT, 32'hFFFF_FFFF);
    reg_expect(ERR_INJECT, 32'h007F_7F3F);
    reg_write(ERR_INJECT, 32'h0);
    reg_expect(ERR_INJECT, 32'h0);
    reg_write(DESC_LOW, 32'hFFFF_FFFF);
    reg_expect(DESC_LOW, 32'h01FF_FFFF);
    reg_write(DESC_LOW, 32'h0);
    reg_write(8'h07, 32'hFFFF_FFFF);
    reg_expect(8'h07, 32'h0);
    reg_write(ID, 32'h0);
    reg_expect(ID, 32'h5341_0100);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0000_0040);
    reg_write(EVENT, 32'h7F);
    reg_expect(EVENT, 32'h0);
    reg_write(FAULT_MAP, 32'h3);
    reg_expect(FAULT_MAP, 32'h3);
    reg_expect(STATUS, 32'h0000_0044);
    check_equal("fault_col", longint'(fault_col), 3);
  endtask

  // Descriptor queue: range checks and the full queue
  task automatic test_queue();
    int free;
    $display("[%0t] descriptor queue", $time);
    compute_reset();
    push_desc(31, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    reg_expect(EVENT, 32'h1 << EV_DESC_REJECTED);
    clear_events();
    push_desc(257, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    reg_expect(EVENT, 32'h1 << EV_DESC_REJECTED);
    clear_events();
    push_desc(64, 0, 193, 0, 0, 0, 0, 0, 0, 0);
    reg_expect(EVENT, 32'h1 << EV_DESC_REJECTED);
    clear_events();
    push_desc(57, 0, 0, 0, 200, 0, 0, 0, 0, 0);
    reg_expect(EVENT, 32'h1 << EV_DESC_REJECTED);
    clear_events();
    queue_free(free);
    check_equal("QUEUE_FREE after rejects", free, 4);

    // Four good descriptors fill the queue, with limits at both ends
    push_desc(256, 0, 0, 0, 0, 0, 0, 1, 0, 0);
    push_desc(32, 0, 224, 0, 224, 1, 1, 0, 0, 0);
    push_desc(57, 0, 199, 0, 100, 2, 0, 1, 0, 0);
    queue_free(free);
    check_equal("QUEUE_FREE after three", free, 1);
    push_desc(33, 0, 10, 0, 223, 3, 1, 1, 0, 0);
    reg_expect(EVENT, 32'h0);
    queue_free(free);
    check_equal("QUEUE_FREE after four", free, 0);

    // A fifth is acknowledged, dropped and flagged
    push_desc(100, 0, 1, 0, 2, 4, 0, 0, 0, 0);
    reg_expect(EVENT, 32'h1 << EV_QUEUE_FULL);
    queue_free(free);
    check_equal("QUEUE_FREE after full", free, 0);
    clear_events();
    push_desc(20, 0, 1, 0, 2, 4, 0, 0, 0, 0);
    reg_expect(EVENT, 32'h1 << EV_DESC_REJECTED);
    clear_events();

    // The four run unchanged and in order once banks and map are ready
    load_bank(0, 0, 0, 256, 1);
    load_bank(1, 0, 0, 128, 1);
    clk_cycles(200);
    check_equal("passes before MAP_VALID", issued_count, 0);
    expect_pass(256, 0, 0, 0, 0, 0, 0, 1, 1, 1);
    expect_pass(32, 0, 224, 0, 224, 1, 1, 0, 1, 1);
    expect_pass(57, 0, 199, 0, 100, 2, 0, 1, 1, 1);
    expect_pass(33, 0, 10, 0, 223, 3, 1, 1, 1, 1);
    reg_write(FAULT_MAP, 32'hF);
    wait_quiet();
    reg_expect(STATUS, 32'h0000_1144);
  endtask

  // The fault map after rst_n, and its acceptance rule
  task automatic test_map_valid();
    int start;
    $display("[%0t] fault map and MAP_VALID", $time);
    compute_reset();
    start = issued_count;
    load_bank(0, 0, 0, 256, 2);
    load_bank(1, 0, 0, 128, 2);
    push_desc(64, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    clk_cycles(300);
    check_equal("passes without MAP_VALID", issued_count - start, 0);
    reg_write(FAULT_MAP, 32'h9);
    reg_expect(EVENT, 32'h1 << EV_MAP_REJECTED);
    reg_expect(FAULT_MAP, 32'hF);
    reg_expect(STATUS, 32'h0, 32'h4);
    clear_events();
    clk_cycles(100);
    check_equal("passes after a rejected map", issued_count - start, 0);
    expect_pass(64, 0, 0, 0, 0, 0, 0, 0, 2, 2);
    reg_write(FAULT_MAP, 32'hF);
    wait_quiet();

    // Not accepted while a pass runs
    expect_pass(256, 0, 0, 0, 0, 1, 0, 0, 2, 2);
    push_desc(256, 0, 0, 0, 0, 1, 0, 0, 0, 0);
    wait_issued(start + 2);
    reg_write(FAULT_MAP, 32'h2);
    reg_expect(EVENT, 32'h1 << EV_MAP_REJECTED);
    reg_expect(FAULT_MAP, 32'hF);
    clear_events();
    wait_quiet();
    reg_write(FAULT_MAP, 32'h8);
    reg_expect(FAULT_MAP, 32'h8);
    check_equal("fault_col", longint'(fault_col), 8);
    reg_expect(EVENT, 32'h0);

    // rst_n clears it
    compute_reset();
    reg_expect(FAULT_MAP, 32'hF);
    reg_expect(STATUS, 32'h0000_0040);
  endtask

  // Self-test: acceptance, no issue while it runs, map from its result
  task automatic test_selftest();
    int start;
    int free;
    $display("[%0t] self-test and pass issue", $time);
    compute_reset();
    start = issued_count;
    load_bank(0, 0, 0, 256, 3);
    load_bank(1, 0, 0, 128, 3);
    st_length = 3000;
    st_outcome_map = 1'b1;
    st_outcome_col = 4'd3;
    st_outcome_result = 18'h00013;
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'h3, 32'h3);
    push_desc(64, 0, 0, 0, 0, 0, 0, 1, 0, 0);
    push_desc(32, 0, 32, 0, 32, 1, 0, 1, 0, 0);
    queue_free(free);
    check_equal("QUEUE_FREE during self-test", free, 2);
    reg_write(CONTROL, 32'h1);
    reg_expect(EVENT, 32'h1 << EV_SELFTEST_REJECTED);
    reg_write(FAULT_MAP, 32'hF);
    reg_expect(EVENT, (32'h1 << EV_SELFTEST_REJECTED) | (32'h1 << EV_MAP_REJECTED));
    clear_events();
    check_equal("passes during self-test", issued_count - start, 0);
    expect_pass(64, 0, 0, 0, 0, 0, 0, 1, 3, 3);
    expect_pass(32, 0, 32, 0, 32, 1, 0, 1, 3, 3);
    while (!st_done) @(posedge clk);
    wait_quiet();
    reg_expect(EVENT, 32'h1 << EV_SELFTEST_DONE);
    reg_expect(SELFTEST_RESULT, 32'h13);
    reg_expect(FAULT_MAP, 32'h3);
    check_equal("self-test starts", st_starts, 1);
    clear_events();

    // Rejected while a pass is in the array, even with an empty queue
    expect_pass(256, 0, 0, 0, 0, 2, 0, 0, 3, 3);
    push_desc(256, 0, 0, 0, 0, 2, 0, 0, 0, 0);
    wait_issued(start + 3);
    reg_write(CONTROL, 32'h1);
    reg_expect(EVENT, 32'h1 << EV_SELFTEST_REJECTED);
    clear_events();
    wait_quiet();
    check_equal("self-test starts", st_starts, 1);

    // An unrepairable result leaves MAP_VALID low
    compute_reset();
    start = issued_count;
    st_length = 500;
    st_outcome_map = 1'b0;
    st_outcome_result = 18'h0002F;
    reg_write(CONTROL, 32'h1);
    while (!st_done) @(posedge clk);
    reg_expect(SELFTEST_RESULT, 32'h2F);
    reg_expect(STATUS, 32'h0, 32'h7);
    load_bank(0, 1, 0, 64, 4);
    load_bank(1, 1, 0, 32, 4);
    push_desc(64, 1, 0, 1, 0, 0, 0, 0, 0, 0);
    clk_cycles(300);
    check_equal("passes after an unrepairable self-test", issued_count - start, 0);
    expect_pass(64, 1, 0, 1, 0, 0, 0, 0, 4, 4);
    reg_write(FAULT_MAP, 32'hF);
    wait_quiet();
    clear_events();
    st_outcome_map = 1'b1;
  endtask

  // Stream input: rates, overflow, resynchronization after rst_n
  task automatic test_stream();
    longint first_beat;
    longint beats_before;
    int start;
    $display("[%0t] stream input", $time);
    compute_reset();
    reg_write(FAULT_MAP, 32'hF);
    start = issued_count;

    // One activation beat per cycle, one weight beat per two cycles
    gap_percent = 0;
    first_beat = cycle;
    load_bank(0, 0, 0, 256, 10);
    if (cycle - first_beat > 256 + 12) begin
      fail($sformatf("256 activation beats took %0d cycles", cycle - first_beat));
    end
    first_beat = cycle;
    load_bank(1, 0, 0, 128, 10);
    if (cycle - first_beat < 255 || cycle - first_beat > 256 + 12) begin
      fail($sformatf("128 weight beats took %0d cycles", cycle - first_beat));
    end

    // Overflow drops the packet and leaves the bank empty
    gap_percent = 30;
    send_packet(0, 1, 250, 10, 11);
    clk_cycles(10);
    reg_expect(EVENT, 32'h1 << EV_PACKET_OVERFLOW);
    check_equal("act bank 1 after overflow", bank_state(0, 1), ST_EMPTY);
    clear_events();
    send_packet(1, 1, 250, 4, 11);
    clk_cycles(10);
    reg_expect(EVENT, 32'h1 << EV_PACKET_OVERFLOW);
    check_equal("wgt bank 1 after overflow", bank_state(1, 1), ST_EMPTY);
    clear_events();

    // Packets that end exactly at 255
    load_bank(0, 1, 224, 32, 12);
    load_bank(1, 1, 224, 16, 12);
    reg_expect(EVENT, 32'h0);
    expect_pass(32, 1, 224, 1, 224, 0, 0, 0, 12, 12);
    push_desc(32, 1, 224, 1, 224, 0, 0, 0, 1, 1);
    wait_quiet();
    check_equal("act bank 1 released", bank_state(0, 1), ST_EMPTY);
    check_equal("wgt bank 1 released", bank_state(1, 1), ST_EMPTY);

    // rst_n in mid-packet: the rest of the packet is dropped
    stream_user_noise = 1'b0;
    gap_percent = 10;
    beats_before = beats_accepted;
    fork
      send_packet(0, 1, 0, 64, 13);
      begin
        while (beats_accepted < beats_before + 20) @(posedge clk);
        compute_reset();
      end
    join
    reg_write(FAULT_MAP, 32'hF);
    clk_cycles(10);
    check_equal("act bank 1 after reset in a packet", bank_state(0, 1), ST_EMPTY);
    reg_expect(EVENT, 32'h0);

    // A beat without the first-beat flag is dropped
    send_packet(0, 0, 0, 3, 14, 0, 1'b0);
    clk_cycles(10);
    check_equal("act bank 0 after a flagless packet", bank_state(0, 0), ST_EMPTY);

    // The resent packet loads, also with a first beat in the first cycle after rst_n
    fork
      compute_reset();
      begin
        while (rst_n) @(posedge clk);
        send_packet(0, 1, 0, 64, 15);
      end
    join
    reg_write(FAULT_MAP, 32'hF);
    wait_loaded(0, 1);
    load_bank(1, 1, 0, 32, 15);
    expect_pass(64, 1, 0, 1, 0, 0, 0, 0, 15, 15);
    push_desc(64, 1, 0, 1, 0, 0, 0, 0, 0, 0);
    wait_quiet();
    stream_user_noise = 1'b1;
    gap_percent = 20;
  endtask

  // Scheduler races around bank release and slot reuse
  task automatic test_release_races();
    int start;
    longint reload_done;
    longint stalls;
    $display("[%0t] bank release and slot races", $time);
    compute_reset();
    reg_write(FAULT_MAP, 32'hF);
    start = issued_count;
    load_bank(0, 0, 0, 256, 20);
    load_bank(1, 0, 0, 128, 20);

    // The reload waits with TREADY low until the releasing pass has done its last read
    expect_pass(256, 0, 0, 0, 0, 1, 0, 0, 20, 20);
    push_desc(256, 0, 0, 0, 0, 1, 0, 0, 0, 1);
    wait_issued(start + 1);
    check_equal("wgt bank 0 in use", bank_state(1, 0), ST_IN_USE);
    expect_pass(32, 0, 0, 0, 0, 2, 0, 0, 20, 21);
    push_desc(32, 0, 0, 0, 0, 2, 0, 0, 0, 0);
    stalls = stall_cycles;
    load_bank(1, 0, 0, 128, 21);
    wait_quiet();
    if (stall_cycles - stalls < 100) begin
      fail($sformatf("reload stalled only %0d cycles behind the releasing pass", stall_cycles - stalls));
    end
    if (load_time[1][0] <= reads_done_cycles[reads_done_cycles.size() - 2]) begin
      fail("weight bank reloaded before the releasing pass finished reading");
    end
    if (issue_cycles[issue_cycles.size() - 1] < load_time[1][0]) begin
      fail("pass issued before its weight bank was reloaded");
    end

    // With the reload late, the next pass waits for it
    expect_pass(64, 0, 0, 0, 0, 3, 0, 0, 20, 21);
    push_desc(64, 0, 0, 0, 0, 3, 0, 0, 0, 1);
    push_desc(32, 0, 16, 0, 16, 4, 0, 0, 0, 0);
    wait_issued(start + 3);
    clk_cycles(400);
    check_equal("passes while the released bank is empty", issued_count - start, 3);
    check_equal("wgt bank 0 empty", bank_state(1, 0), ST_EMPTY);
    expect_pass(32, 0, 16, 0, 16, 4, 0, 0, 20, 22);
    load_bank(1, 0, 0, 128, 22);
    reload_done = load_time[1][0];
    wait_quiet();
    if (issue_cycles[issue_cycles.size() - 1] < reload_done) begin
      fail("pass issued before its weight bank was reloaded");
    end

    // An emitting pass keeps its slot until its packet is out
    output_stall = 1'b1;
    expect_pass(32, 0, 0, 0, 0, 5, 0, 1, 20, 22);
    expect_pass(48, 0, 8, 0, 8, 5, 1, 1, 20, 22);
    push_desc(32, 0, 0, 0, 0, 5, 0, 1, 0, 0);
    push_desc(48, 0, 8, 0, 8, 5, 1, 1, 0, 0);
    wait_issued(start + 5);
    clk_cycles(500);
    check_equal("passes while the slot is pending", issued_count - start, 5);
    reg_expect(STATUS, 32'h0020_0000, 32'hFFFF_0000);
    output_stall = 1'b0;
    wait_issued(start + 6);
    if (issue_cycles[issue_cycles.size() - 1] <= slot_done_cycle[5]) begin
      fail("pass issued to a slot whose packet was not out");
    end
    wait_quiet();
    reg_expect(STATUS, 32'h0000_0000, 32'hFFFF_0000);

    // The same race on an activation bank, with the weight bank staying loaded
    expect_pass(256, 0, 0, 0, 0, 6, 0, 0, 20, 22);
    push_desc(256, 0, 0, 0, 0, 6, 0, 0, 1, 0);
    wait_issued(start + 7);
    check_equal("act bank 0 in use", bank_state(0, 0), ST_IN_USE);
    expect_pass(32, 0, 0, 0, 0, 7, 0, 0, 23, 22);
    push_desc(32, 0, 0, 0, 0, 7, 0, 0, 0, 0);
    load_bank(0, 0, 0, 256, 23);
    wait_quiet();
    if (issue_cycles[issue_cycles.size() - 1] < load_time[0][0]) begin
      fail("pass issued before its activation bank was reloaded");
    end
  endtask

  // Back-to-back issue in the cycle pass_ready rises and at each last read
  task automatic test_back_to_back(input int delay);
    int start;
    longint first;
    $display("[%0t] back-to-back issue, pass_reads_done %0d cycles after the last read", $time, delay);
    compute_reset();
    reads_done_delay = delay;
    reg_write(FAULT_MAP, 32'hF);
    gap_percent = 0;
    load_bank(0, 0, 0, 256, 30);
    load_bank(0, 1, 0, 256, 30);
    load_bank(1, 0, 0, 128, 30);
    load_bank(1, 1, 0, 128, 30);
    start = issued_count;
    clk_edge();
    engine_hold = 1'b1;
    push_desc(40, 0, 3, 0, 5, 6, 0, 0, 0, 0);
    push_desc(33, 1, 0, 0, 0, 7, 0, 0, 1, 0);
    push_desc(50, 0, 200, 1, 100, 8, 0, 1, 1, 1);
    push_desc(32, 1, 0, 1, 0, 9, 0, 0, 0, 0);
    expect_pass(40, 0, 3, 0, 5, 6, 0, 0, 30, 30);
    expect_pass(33, 1, 0, 0, 0, 7, 0, 0, 30, 30);
    expect_pass(50, 0, 200, 1, 100, 8, 0, 1, 30, 30);
    clk_cycles(20);
    check_equal("passes while the engine holds", issued_count - start, 0);
    clk_edge();
    engine_hold = 1'b0;
    wait_issued(start + 1);
    first = issue_cycles[issue_cycles.size() - 1];
    check_equal("first issue at the rise of pass_ready", first, ready_rise_cycle);
    wait_issued(start + 3);
    check_equal("second issue", issue_cycles[issue_cycles.size() - 2] - first, 40);
    check_equal("third issue", issue_cycles[issue_cycles.size() - 1] - first, 73);

    // The fourth needs both banks that the second and third released
    clk_cycles(100);
    check_equal("issue on released banks", issued_count - start, 3);
    expect_pass(32, 1, 0, 1, 0, 9, 0, 0, 31, 31);
    gap_percent = 20;
    load_bank(0, 1, 0, 32, 31);
    clk_cycles(50);
    check_equal("issue before the second bank is back", issued_count - start, 3);
    load_bank(1, 1, 0, 16, 31);
    wait_quiet();
    reads_done_delay = 1;
  endtask

  // ECC counters, error injection and the interrupt
  task automatic test_ecc();
    logic [31:0] value;
    int drained_start;
    int packets_start;
    int starts;
    $display("[%0t] ECC, error injection and interrupt", $time);
    compute_reset();
    drained_start = drained_total;
    packets_start = slot_done_total;
    starts = st_starts;
    reg_write(FAULT_MAP, 32'hF);

    // Single error in activation lane 2 (data bit 0 at position 3)
    reg_write(ERR_INJECT, 32'h0000_4328);
    reg_expect(ERR_INJECT, 32'h0000_4328);
    load_bank(0, 0, 0, 32, 40);
    reg_expect(ERR_INJECT, 32'h0000_4308);

    // Double error in weight lane 1 (check bits 1 and 2, so the data reads back unchanged)
    reg_write(ERR_INJECT, 32'h0042_4125);
    load_bank(1, 0, 0, 16, 40);
    reg_expect(ERR_INJECT, 32'h0042_4105);
    check_equal("irq before any read", longint'(irq), 0);
    expect_pass(32, 0, 0, 0, 0, 0, 0, 1, 40, 40);
    push_desc(32, 0, 0, 0, 0, 0, 0, 1, 0, 0);
    wait_quiet();
    reg_expect(ACT_ECC, 32'h0000_0001);
    reg_expect(WGT_ECC, 32'h0001_0000);
    reg_expect(EVENT, 32'h1 << EV_ECC_UNCORRECTABLE);
    check_equal("irq on ECC_UNCORRECTABLE", longint'(irq), 1);
    reg_write(IRQ_ENABLE, 32'h7D);
    clk_cycles(3);
    check_equal("irq with the event masked", longint'(irq), 0);
    reg_write(IRQ_ENABLE, 32'h7F);
    clear_events();
    clk_cycles(3);
    check_equal("irq after clearing", longint'(irq), 0);

    // Parity bit of activation lane 0
    reg_write(ERR_INJECT, 32'h0000_4020);
    load_bank(0, 1, 0, 32, 41);
    reg_expect(ERR_INJECT, 32'h0000_4000);
    expect_pass(32, 1, 0, 0, 0, 1, 0, 0, 41, 40);
    push_desc(32, 1, 0, 0, 0, 1, 0, 0, 1, 0);
    wait_quiet();
    reg_expect(ACT_ECC, 32'h0000_0002);
    reg_expect(WGT_ECC, 32'h0002_0000);

    // A lane that the class does not have stays armed
    reg_write(ERR_INJECT, 32'h0000_4334);
    load_bank(0, 1, 100, 4, 42);
    reg_expect(ERR_INJECT, 32'h0000_4334);

    // Partial-sum injection is handed to the engine
    reg_write(ERR_INJECT, 32'h005D_4736);
    check_equal("inj_psum_valid", longint'(inj_psum_valid), 1);
    check_equal("inj_psum_lane", longint'(inj_psum_lane), 5);
    check_equal("inj_psum_mask", longint'(inj_psum_mask), (1 << 7) | (1 << 29));
    clk_edge();
    inj_psum_done = 1'b1;
    clk_edge();
    inj_psum_done = 1'b0;
    clk_cycles(2);
    check_equal("inj_psum_valid after use", longint'(inj_psum_valid), 0);
    reg_expect(ERR_INJECT, 32'h005D_4716);

    // Partial-sum counts, saturation and clearing
    clear_events();
    clk_edge();
    psum_corr_count = 4'd3;
    clk_cycles(10);
    psum_corr_count = 4'd0;
    psum_unc_count = 4'd1;
    clk_cycles(2);
    psum_unc_count = 4'd0;
    reg_expect(PSUM_ECC, 32'h0002_001E);
    reg_expect(EVENT, 32'h1 << EV_ECC_UNCORRECTABLE);
    clk_edge();
    psum_corr_count = 4'd8;
    psum_unc_count = 4'd8;
    clk_cycles(8200);
    psum_corr_count = 4'd0;
    psum_unc_count = 4'd0;
    reg_expect(PSUM_ECC, 32'hFFFF_FFFF);
    reg_write(CONTROL, 32'h2);
    reg_expect(PSUM_ECC, 32'h0);
    reg_expect(ACT_ECC, 32'h0);
    reg_expect(WGT_ECC, 32'h0);
    check_equal("self-test starts from CLEAR_ECC_COUNTS", st_starts - starts, 0);
    clear_events();

    // Pass and packet counts since rst_n
    reg_read(PASS_COUNT, value);
    check_equal("passes drained", longint'(value[15:0]), drained_total - drained_start);
    check_equal("packets completed", longint'(value[31:16]), slot_done_total - packets_start);
    check_equal("passes drained in this test", drained_total - drained_start, 2);
  endtask

  // Register crossing under resets
  // Every writable register is written with fresh values and read back, which shows that both
  // sides are idle and that no access turned into another.
  int readback_round = 0;
  int taken [3];
  int dropped [3];

  task automatic readback_all();
    logic [31:0] irq_enable;
    logic [31:0] inject;
    logic [31:0] desc_low;
    readback_round++;
    irq_enable = 32'($urandom) & 32'h7F;
    inject = 32'($urandom) & 32'h007F_3F1F;
    inject[1:0] = 2'd3;
    desc_low = 32'($urandom) & 32'h01FF_FFFF;
    reg_write(IRQ_ENABLE, irq_enable);
    reg_write(ERR_INJECT, inject);
    reg_write(DESC_LOW, desc_low);
    reg_write(FAULT_MAP, 32'(readback_round % 9));
    reg_expect(IRQ_ENABLE, irq_enable);
    reg_expect(ERR_INJECT, inject);
    reg_expect(DESC_LOW, desc_low);
    reg_expect(FAULT_MAP, 32'(readback_round % 9));
    reg_expect(ID, 32'h5341_0100);
    reg_write(ERR_INJECT, 32'h0);
  endtask

  // Length of one undisturbed crossing access, in configuration cycles
  task automatic access_length(output int cycles);
    realtime begin_time;
    logic [31:0] value;
    cfg_edge();
    master_edge = $realtime;
    begin_time = $realtime;
    reg_read(IRQ_ENABLE, value);
    cycles = int'(($realtime - begin_time) / cfg_period + 0.5);
  endtask

  // kind 0: cfg_rst_n, 1: rst_n, 2: both, asserted at a point of an access to IRQ_ENABLE or DESC_HIGH
  task automatic reset_in_access(input int kind, input int access, input realtime offset);
    logic [31:0] value;
    logic [31:0] rdata;
    bit done;
    realtime cfg_length;
    realtime clk_length;
    int free_before;
    int free_after;
    compute_reset();
    reg_write(IRQ_ENABLE, 32'h11);
    reg_write(DESC_LOW, {7'd0, 8'd0, 8'd0, 9'd64});
    queue_free(free_before);
    cfg_length = (4.0 * cfg_period > 5.0 * clk_period) ? 4.0 * cfg_period : 5.0 * clk_period;
    clk_length = 4.0 * clk_period;
    cfg_edge();
    master_edge = $realtime;
    fork
      begin
        if (access == 0) begin
          reg_access(1'b1, IRQ_ENABLE, 32'h22, rdata, done);
        end else begin
          reg_access(1'b1, DESC_HIGH, 32'h0, rdata, done);
        end
      end
      begin
        #(offset);
        if (kind != 1) begin
          cfg_rst_n_pin = 1'b0;
        end
        if (kind != 0) begin
          rst_n_pin = 1'b0;
        end
        if (kind == 1) begin
          #(clk_length);
        end else begin
          #(cfg_length);
        end
        cfg_rst_n_pin = 1'b1;
        rst_n_pin = 1'b1;
      end
    join
    if (kind == 1 && !done) begin
      fail("access not completed after rst_n");
    end

    // First access right after the resets end
    cfg_edge();
    while (!cfg_rst_n || !rst_n) cfg_edge();
    master_edge = $realtime;
    reg_read(IRQ_ENABLE, value);
    if (kind == 0 && value != 32'h11 && value != 32'h22) begin
      fail($sformatf("IRQ_ENABLE 0x%02h after cfg_rst_n in an access", value));
    end
    if (kind != 0 && value != 32'h7F && value != 32'h22) begin
      fail($sformatf("IRQ_ENABLE 0x%02h after rst_n in an access", value));
    end
    if (access == 0 && value == 32'h22) begin
      taken[kind]++;
    end else if (access == 0) begin
      dropped[kind]++;
    end
    queue_free(free_after);
    if (access == 1 && free_after == free_before - 1) begin
      taken[kind]++;
    end else if (access == 1) begin
      dropped[kind]++;
    end
    if (kind == 0 && free_after != free_before && free_after != free_before - 1) begin
      fail($sformatf("QUEUE_FREE %0d to %0d across cfg_rst_n", free_before, free_after));
    end
    if (kind != 0 && free_after != 4 && free_after != 3) begin
      fail($sformatf("QUEUE_FREE %0d after rst_n", free_after));
    end
    if (access == 0 && free_after != free_before && kind == 0) begin
      fail("descriptor pushed by a write to IRQ_ENABLE");
    end
    reg_expect(EVENT, 32'h0);
    if (kind != 1) begin
      reg_expect(DESC_LOW, 32'h0);
    end
    readback_all();
  endtask

  task automatic test_crossing();
    int length;
    int clk_span;
    $display("[%0t] register crossing, clk %0.2f ns, cfg_clk %0.2f ns", $time, clk_period, cfg_period);
    compute_reset();
    readback_all();
    readback_all();
    access_length(length);
    $display("  crossing access takes %0d cfg_clk cycles", length);
    for (int step = 0; step < length + 2; step++) begin
      for (int access = 0; access < 2; access++) begin
        reset_in_access(0, access, cfg_period * (step + 0.1 + 0.37 * access));
        reset_in_access(2, access, cfg_period * (step + 0.6 + 0.2 * access));
      end
    end
    clk_span = int'(length * cfg_period / clk_period) + 3;
    for (int step = 0; step < clk_span; step++) begin
      for (int access = 0; access < 2; access++) begin
        reset_in_access(1, access, clk_period * (step + 0.25 + 0.4 * access));
      end
    end
    $display("  access in flight took effect / not: cfg_rst_n %0d / %0d, rst_n %0d / %0d, both %0d / %0d",
             taken[0], dropped[0], taken[1], dropped[1], taken[2], dropped[2]);
  endtask

  // Register port time in compute cycles
  realtime req_rise;
  realtime ack_rise_total = 0.0;
  int      ack_rise_count = 0;

  always @(posedge reg_req) req_rise = $realtime;

  always @(posedge reg_ack) begin
    if (dut.u_reg_bridge.addr_q != DESC_LOW) begin
      ack_rise_total += $realtime - req_rise;
      ack_rise_count++;
    end
  end

  task automatic measure_crossing();
    realtime begin_time;
    logic [31:0] value;
    $display("[%0t] register port timing", $time);
    compute_reset();
    ack_rise_total = 0.0;
    ack_rise_count = 0;
    cfg_edge();
    master_edge = $realtime;
    begin_time = $realtime;
    for (int count = 0; count < 100; count++) begin
      reg_read(ID, value);
    end
    $display("  crossing access: reg_req to reg_ack %0.1f clk cycles, %0.1f clk cycles per access",
             ack_rise_total / ack_rise_count / clk_period, ($realtime - begin_time) / 100.0 / clk_period);
    begin_time = $realtime;
    for (int count = 0; count < 100; count++) begin
      push_desc(0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    end
    $display("  descriptor (DESC_LOW and DESC_HIGH writes): %0.1f clk cycles", ($realtime - begin_time) / 100.0 / clk_period);
    clear_events();
  endtask

  // Sequence
  initial begin
    for (int target = 0; target < 2; target++) begin
      for (int bank = 0; bank < 2; bank++) begin
        pending_gen[target][bank] = -1;
        committed_gen[target][bank] = -1;
      end
    end
    gap_percent = 20;
    #(10 * cfg_period);
    rst_n_pin = 1'b1;
    cfg_rst_n_pin = 1'b1;
    while (!rst_n || !cfg_rst_n) @(posedge cfg_clk);
    if (full_run) begin
      test_code();
    end
    test_reset_values();
    test_registers();
    if (full_run) begin
      test_queue();
      test_map_valid();
      test_selftest();
      test_stream();
      test_release_races();
      test_back_to_back(0);
      test_back_to_back(1);
      test_ecc();
      measure_crossing();
    end
    test_crossing();
    if (errors == 0) begin
      $display("PASS sa_host_tb clk %0.2f ns cfg_clk %0.2f ns", clk_period, cfg_period);
    end else begin
      $display("FAIL sa_host_tb clk %0.2f ns cfg_clk %0.2f ns: %0d errors", clk_period, cfg_period, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL sa_host_tb: timeout");
    $finish;
  end

endmodule
