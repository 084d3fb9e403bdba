// Clocks, resets, register host, stream source and sink, and reference state for the sa_top benches
`timescale 1ns/1ps
module sa_tb_env
  import sa_tb_pkg::*;
(
  output logic         clk,
  output logic         rst_n,
  output logic         cfg_clk,
  output logic         cfg_rst_n,
  output logic [127:0] s_axis_tdata,
  output logic [10:0]  s_axis_tuser,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic         s_axis_tlast,
  input  logic [127:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic         m_axis_tlast,
  output logic         reg_req,
  output logic         reg_we,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic         irq,
  output logic         scan_en,
  output logic         test_mode,
  output logic [15:0]  scan_in
);

  // Run settings
  real    clk_period_ns = 7.2;
  real    cfg_period_ns = 20.0;
  int     seed = 1;
  string  test_name = "workload";
  bit     configured = 1'b0;
  longint cycle = 0;
  longint cfg_cycle = 0;
  int     errors = 0;
  string  phase = "power-on";
  bit     verbose = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period_ns = text.atoreal();
    if ($value$plusargs("cfg_ns=%s", text))
      cfg_period_ns = text.atoreal();
    if ($value$plusargs("seed=%d", seed))
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0001_0000_01B3);
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    configured = 1'b1;
  end

  // Own generator, so that a seed gives the same traffic on every simulator and netlist
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR t=%0.1f ns cycle %0d [%s]: %s", $realtime, cycle, phase, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  t=%0.1f ns cycle %0d [%s]: %s", $realtime, cycle, phase, message);
  endfunction

  task automatic finish();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first in the lines above", errors);
    $finish;
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    #1.3;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #2.9;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // Resets
  // Both resets start high and fall shortly after time 0, so that asynchronous resets see an edge.
  bit reset_acted = 1'b0;

  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #0.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_acted = 1'b1;
  end

  task automatic release_power_on_reset();
    repeat (6) @(posedge clk);
    repeat (6) @(posedge cfg_clk);
    #(cfg_period_ns * real'(rand_range(10, 90)) / 100.0);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period_ns * real'(rand_range(10, 90)) / 100.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // rst_n low for the given number of clk periods, starting at a random point of the cycle
  task automatic pulse_rst(int periods);
    #(clk_period_ns * real'(rand_range(1, 99)) / 100.0);
    rst_n = 1'b0;
    #(clk_period_ns * real'(periods));
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_rst(int periods);
    #(cfg_period_ns * real'(rand_range(1, 99)) / 100.0);
    cfg_rst_n = 1'b0;
    #(cfg_period_ns * real'(periods));
    cfg_rst_n = 1'b1;
  endtask

  // Ports of a domain in reset must refuse transfers
  int rst_low_edges = 0;
  int cfg_rst_low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_acted && rst_low_edges >= 1) begin
        if (s_axis_tready)
          fail("s_axis_tready is high while rst_n is low");
        if (m_axis_tvalid)
          fail("m_axis_tvalid is high while rst_n is low");
        if (irq)
          fail("irq is high while rst_n is low");
      end
      rst_low_edges <= rst_low_edges + 1;
    end else begin
      rst_low_edges <= 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (reset_acted && cfg_rst_low_edges >= 1 && reg_ack)
        fail("reg_ack is high while cfg_rst_n is low");
      cfg_rst_low_edges <= cfg_rst_low_edges + 1;
    end else begin
      cfg_rst_low_edges <= 0;
    end
  end

  // Reference state
  logic [127:0] act_mem [2][256];
  logic [63:0]  wgt_mem [2][256];
  bit           act_known [2][256];
  bit           wgt_known [2][256];
  logic [23:0]  slot_mem [16][16][8];
  bit           slot_known [16];

  // Stream parser state, as the slave should see the beats
  bit           parse_in_packet = 1'b0;
  bit           parse_target = 1'b0;
  bit           parse_bank = 1'b0;
  int           parse_start = 0;
  int           parse_address = 0;
  bit           parse_overflow = 1'b0;

  function automatic void forget_model();
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        act_known[b][a] = 1'b0;
        wgt_known[b][a] = 1'b0;
      end
    end
    for (int s = 0; s < 16; s++)
      slot_known[s] = 1'b0;
    parse_in_packet = 1'b0;
  endfunction

  initial forget_model();

  function automatic void model_beat(logic [127:0] data, logic [10:0] user, logic last);
    if (!parse_in_packet) begin
      if (!user[10])
        return;
      parse_in_packet = 1'b1;
      parse_target = user[9];
      parse_bank = user[8];
      parse_start = int'(user[7:0]);
      parse_address = int'(user[7:0]);
      parse_overflow = 1'b0;
    end
    if (!parse_target) begin
      if (parse_address > 255) begin
        parse_overflow = 1'b1;
      end else if (!parse_overflow) begin
        act_mem[parse_bank][parse_address] = data;
        act_known[parse_bank][parse_address] = 1'b1;
      end
      parse_address++;
    end else begin
      if (parse_address + 1 > 255) begin
        parse_overflow = 1'b1;
      end else if (!parse_overflow) begin
        wgt_mem[parse_bank][parse_address] = data[63:0];
        wgt_mem[parse_bank][parse_address + 1] = data[127:64];
        wgt_known[parse_bank][parse_address] = 1'b1;
        wgt_known[parse_bank][parse_address + 1] = 1'b1;
      end
      parse_address += 2;
    end
    if (last) begin
      // The rows before an overflow may or may not have been written.
      if (parse_overflow) begin
        for (int a = parse_start; a < 256; a++) begin
          if (parse_target)
            wgt_known[parse_bank][a] = 1'b0;
          else
            act_known[parse_bank][a] = 1'b0;
        end
      end
      parse_in_packet = 1'b0;
    end
  endfunction

  // Stream source
  localparam int BEAT_DEPTH = 8192;
  logic [127:0] beat_data [BEAT_DEPTH];
  logic [10:0]  beat_user [BEAT_DEPTH];
  logic         beat_last [BEAT_DEPTH];
  int           beats_queued = 0;
  int           beats_sent = 0;
  int           in_gap_percent = 0;
  bit           in_flush = 1'b0;
  bit           in_noisy_user = 1'b0;

  // Drivers sit in always blocks: Verilator runs a non-blocking assignment in an initial block as a blocking one.
  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  end

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready)
      beats_sent++;
    if (in_flush) begin
      beats_sent = beats_queued;
      in_flush = 1'b0;
      present_idle();
    end else if (s_axis_tvalid && !s_axis_tready) begin
      // hold the beat until it is taken
    end else if (beats_sent < beats_queued && !chance(in_gap_percent)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_data[beats_sent % BEAT_DEPTH];
      s_axis_tuser <= beat_user[beats_sent % BEAT_DEPTH];
      s_axis_tlast <= beat_last[beats_sent % BEAT_DEPTH];
    end else begin
      present_idle();
    end
  end

  task automatic present_idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= rand128();
    s_axis_tuser <= 11'(rand32());
    s_axis_tlast <= rand32() % 2 == 0;
  endtask

  task automatic push_beat(logic [127:0] data, logic [10:0] user, logic last);
    while (beats_queued - beats_sent >= BEAT_DEPTH)
      @(posedge clk);
    beat_data[beats_queued % BEAT_DEPTH] = data;
    beat_user[beats_queued % BEAT_DEPTH] = user;
    beat_last[beats_queued % BEAT_DEPTH] = last;
    beats_queued++;
  endtask

  // A beat for the slave and for the reference state
  task automatic send_beat(logic [127:0] data, logic [10:0] user, logic last);
    model_beat(data, user, last);
    push_beat(data, user, last);
  endtask

  // tuser inside a packet is ignored by the slave, so it carries noise
  function automatic logic [10:0] inner_user();
    logic [10:0] user;
    user = 11'(rand32());
    if (!in_noisy_user)
      user[10] = 1'b0;
    return user;
  endfunction

  function automatic logic [127:0] pattern_vector(int pattern, int width_bytes);
    logic [127:0] v;
    v = '0;
    for (int i = 0; i < width_bytes; i++) begin
      case (pattern)
        1: v[8*i +: 8] = 8'h80;
        2: v[8*i +: 8] = 8'h7F;
        3: v[8*i +: 8] = (i < width_bytes / 2) ? 8'h80 : 8'h7F;
        default: v[8*i +: 8] = 8'(rand32());
      endcase
    end
    return v;
  endfunction

  // Packet loads run in one loader process; callers post a request and wait until its beats are queued.
  // pattern 0 random, 1 all -128, 2 all 127, 3 low half -128 and high half 127
  bit load_lock = 1'b0;
  int load_kind = 0;
  int load_bank = 0;
  int load_start = 0;
  int load_count = 0;
  int load_pattern = 0;
  int load_requests = 0;
  int load_done = 0;

  task automatic post_load(int kind, int bank, int start, int count, int pattern);
    while (load_lock)
      wait (!load_lock);
    load_lock = 1'b1;
    load_kind = kind;
    load_bank = bank;
    load_start = start;
    load_count = count;
    load_pattern = pattern;
    load_requests++;
    wait (load_done == load_requests);
    load_lock = 1'b0;
  endtask

  task automatic load_act(int bank, int start, int count, int pattern = 0);
    post_load(0, bank, start, count, pattern);
  endtask

  task automatic load_wgt(int bank, int start, int rows, int pattern = 0);
    post_load(1, bank, start, rows, pattern);
  endtask

  task automatic send_file_beats(int first, int count);
    post_load(2, 0, first, count, 0);
  endtask

  initial begin
    logic [127:0] even_row;
    logic [127:0] odd_row;
    forever begin
      wait (load_done != load_requests);
      case (load_kind)
        0: begin
          for (int n = 0; n < load_count; n++)
            send_beat(pattern_vector(load_pattern, 16), n == 0 ? {1'b1, 1'b0, 1'(load_bank), 8'(load_start)} : inner_user(),
                      n == load_count - 1);
        end
        1: begin
          for (int n = 0; n < load_count / 2; n++) begin
            even_row = pattern_vector(load_pattern, 8);
            odd_row = pattern_vector(load_pattern, 8);
            send_beat({odd_row[63:0], even_row[63:0]}, n == 0 ? {1'b1, 1'b1, 1'(load_bank), 8'(load_start)} : inner_user(),
                      n == load_count / 2 - 1);
          end
        end
        default: begin
          for (int i = load_start; i < load_start + load_count; i++)
            send_beat(file_stream[i][127:0], file_stream[i][138:128], file_stream[i][139]);
        end
      endcase
      load_done++;
    end
  end

  task automatic wait_stream_sent(int timeout_cycles = 20000);
    longint start;
    start = cycle;
    while (beats_sent < beats_queued) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("stream input stalled: %0d of %0d beats taken", beats_sent, beats_queued));
        break;
      end
    end
  endtask

  // Stream sink
  localparam int PACKET_DEPTH = 256;
  logic [127:0] exp_data [PACKET_DEPTH][32];
  int           exp_pass [PACKET_DEPTH];
  longint       first_beat_cycle [PACKET_DEPTH];
  int           packets_expected = 0;
  int           packets_done = 0;
  int           packets_cut = 0;
  int           out_beat = 0;
  int           out_ready_percent = 100;
  bit           out_stall = 1'b0;
  bit           out_held = 1'b0;
  logic [128:0] out_held_beat = '0;

  initial m_axis_tready = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !reset_acted) begin
      out_held = 1'b0;
    end else begin
      if (out_held) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its beat was taken");
        else if ({m_axis_tlast, m_axis_tdata} != out_held_beat)
          fail("m_axis beat changed while m_axis_tready was low");
      end
      if (m_axis_tvalid && m_axis_tready)
        take_beat();
      out_held = m_axis_tvalid && !m_axis_tready;
      out_held_beat = {m_axis_tlast, m_axis_tdata};
    end
    m_axis_tready <= !out_stall && chance(out_ready_percent);
  end

  function automatic void take_beat();
    int index;
    int row;
    if (packets_done == packets_expected) begin
      fail($sformatf("unexpected m_axis beat 0x%032h (no packet outstanding)", m_axis_tdata));
      return;
    end
    index = packets_done % PACKET_DEPTH;
    if (out_beat == 0)
      first_beat_cycle[index] = cycle;
    if (m_axis_tdata != exp_data[index][out_beat]) begin
      row = out_beat / 2;
      fail($sformatf("packet %0d (pass %0d) beat %0d (row %0d, columns %0d..%0d): seen 0x%032h expected 0x%032h",
                     packets_done, exp_pass[index], out_beat, row, 4 * (out_beat % 2), 4 * (out_beat % 2) + 3,
                     m_axis_tdata, exp_data[index][out_beat]));
    end
    if (m_axis_tlast != (out_beat == 31))
      fail($sformatf("packet %0d beat %0d: m_axis_tlast is %0b", packets_done, out_beat, m_axis_tlast));
    out_beat++;
    if (out_beat == 32) begin
      out_beat = 0;
      if (exp_pass[index] + 1 > issued_floor)
        issued_floor = exp_pass[index] + 1;
      packets_done++;
    end
  endfunction

  // Pass bookkeeping
  int  passes_pushed = 0;        // descriptors accepted since power-on
  int  issued_floor = 0;         // passes known to have issued
  int  passes_at_reset = 0;
  int  packets_at_reset = 0;
  longint push_ack_cycle [1024];

  always @(negedge rst_n) begin
    if (reset_acted) begin
      if (out_beat != 0)
        packets_cut++;
      out_beat = 0;
      packets_done = packets_expected;
      issued_floor = passes_pushed;
      passes_at_reset = passes_pushed;
      packets_at_reset = packets_done;
      forget_model();
    end
  end

  function automatic void expect_slot_packet(int slot, int pass_index);
    int index;
    index = packets_expected % PACKET_DEPTH;
    for (int r = 0; r < array_rows; r++) begin
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < 4; j++)
          exp_data[index][2*r + h][32*j +: 32] = sext24(slot_mem[slot][r][4*h + j]);
      end
    end
    exp_pass[index] = pass_index;
    packets_expected++;
  endfunction

  // Array sizes as variables, so that the compiler does not unroll the model's loops
  int array_rows = 16;
  int array_columns = 8;
  int selftest_steps = 64;

  // Reference pass: C over the modelled banks, stored into the slot model
  function automatic bit model_pass(desc_t d);
    int sum;
    logic [23:0] value;
    bit known;
    known = 1'b1;
    for (int k = 0; k < int'(d.k); k++) begin
      if (!act_known[d.act_bank][int'(d.act_start) + k] || !wgt_known[d.wgt_bank][int'(d.wgt_start) + k])
        known = 1'b0;
    end
    if (d.accumulate && !slot_known[d.slot])
      known = 1'b0;
    for (int i = 0; i < array_rows; i++) begin
      for (int l = 0; l < array_columns; l++) begin
        sum = 0;
        for (int k = 0; k < int'(d.k); k++)
          sum += int'($signed(act_mem[d.act_bank][int'(d.act_start) + k][8*i +: 8]))
               * int'($signed(wgt_mem[d.wgt_bank][int'(d.wgt_start) + k][8*l +: 8]));
        value = 24'(sum);
        if (d.accumulate)
          slot_mem[d.slot][i][l] = sat24(longint'($signed(slot_mem[d.slot][i][l])) + longint'($signed(value)));
        else
          slot_mem[d.slot][i][l] = value;
      end
    end
    slot_known[d.slot] = known;
    return known;
  endfunction

  // Register host
  bit          reg_lock = 1'b0;
  bit          reg_aborted = 1'b0;
  int          reg_timeout = 3000;
  longint      reg_ack_cycle = 0;
  logic [31:0] desc_low_cache = '0;
  bit          desc_low_cached = 1'b0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(negedge cfg_rst_n)
    desc_low_cached = 1'b0;

  // Four-phase access by one host process; callers post a request and wait for it.
  // A configuration reset aborts the access: the host drops the request at the next edge.
  bit          host_we = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;
  int          host_requests = 0;
  int          host_done = 0;

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    while (reg_lock)
      wait (!reg_lock);
    reg_lock = 1'b1;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_requests++;
    wait (host_done == host_requests);
    rdata = host_rdata;
    reg_lock = 1'b0;
  endtask

  always begin
    int waited;
    wait (host_done != host_requests);
    reg_aborted = 1'b0;
    host_rdata = '0;
    @(posedge cfg_clk);
    while (!cfg_rst_n)
      @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= host_we;
    reg_addr <= host_addr;
    reg_wdata <= host_wdata;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_aborted = 1'b1;
        break;
      end
      if (reg_ack) begin
        reg_ack_cycle = cycle;
        break;
      end
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("no reg_ack for %s of register 0x%02h", host_we ? "write" : "read", host_addr));
        reg_aborted = 1'b1;
        break;
      end
    end
    host_rdata = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= rand32() % 2 == 0;
    reg_addr <= 8'(rand32());
    reg_wdata <= rand32();
    if (!reg_aborted) begin
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n || !reg_ack)
          break;
        waited++;
        if (waited > reg_timeout) begin
          fail($sformatf("reg_ack stays high after the request for register 0x%02h", host_addr));
          break;
        end
      end
    end
    if (host_we && host_addr == REG_DESC_LOW) begin
      desc_low_cache = host_wdata;
      desc_low_cached = !reg_aborted && cfg_rst_n;
    end
    host_done++;
  end

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, value, mask));
  endtask

  // Poll a register until the masked value matches; a fixed number of reads, then a failure
  task automatic poll_reg(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, int reads, string what);
    logic [31:0] data;
    for (int n = 0; n < reads; n++) begin
      reg_read(addr, data);
      if ((data & mask) == (value & mask))
        return;
    end
    fail($sformatf("%s: register 0x%02h still reads 0x%08h after %0d reads, waiting for 0x%08h (mask 0x%08h)",
                   what, addr, data, reads, value, mask));
  endtask

  task automatic expect_irq(bit value, string what);
    repeat (3) @(posedge clk);
    if (irq != value)
      fail($sformatf("%s: irq is %0b, expected %0b", what, irq, value));
  endtask

  // Descriptors
  task automatic push_desc(desc_t d);
    if (!desc_low_cached || desc_low_cache != desc_low_word(d))
      reg_write(REG_DESC_LOW, desc_low_word(d));
    reg_write(REG_DESC_HIGH, desc_high_word(d));
  endtask

  task automatic wait_queue_space();
    logic [31:0] status;
    int reads;
    reads = 0;
    while (passes_pushed - issued_floor >= 4) begin
      reg_read(REG_STATUS, status);
      if (passes_pushed - (4 - int'(status[6:4])) > issued_floor)
        issued_floor = passes_pushed - (4 - int'(status[6:4]));
      reads++;
      if (reads > 400) begin
        fail($sformatf("queue never frees: STATUS 0x%08h", status));
        break;
      end
    end
  endtask

  localparam int FILE_BEATS = 4096;
  logic [139:0] file_stream [FILE_BEATS];
  logic [34:0]  file_desc [512];
  logic [127:0] file_expect [8192];
  int           file_stream_count = 0;
  int           file_desc_count = 0;
  int           file_expect_count = 0;

  // A vector set: {name}_stream.hex, {name}_desc.hex, {name}_expect.hex under tests/cases
  task automatic read_case(string name);
    for (int i = 0; i < FILE_BEATS; i++)
      file_stream[i] = '1;
    for (int i = 0; i < 512; i++)
      file_desc[i] = '1;
    for (int i = 0; i < 8192; i++)
      file_expect[i] = '1;
    $readmemh({"tests/cases/", name, "_stream.hex"}, file_stream);
    $readmemh({"tests/cases/", name, "_desc.hex"}, file_desc);
    $readmemh({"tests/cases/", name, "_expect.hex"}, file_expect);
    file_stream_count = 0;
    while (file_stream_count < FILE_BEATS && file_stream[file_stream_count] != '1)
      file_stream_count++;
    file_desc_count = 0;
    while (file_desc_count < 512 && file_desc[file_desc_count] != '1)
      file_desc_count++;
    file_expect_count = 0;
    for (int i = 0; i < file_desc_count; i++)
      file_expect_count += int'(file_desc[i][32]);
    if (file_stream_count == 0 || file_desc_count == 0)
      fail($sformatf("vector set %s is missing or empty", name));
    note($sformatf("vector set %s: %0d beats, %0d descriptors, %0d packets", name, file_stream_count, file_desc_count,
                   file_expect_count));
  endtask

  // Issue one pass: wait for queue room, model it, expect its packet, push it.
  // file_packet >= 0 takes the expected packet from the vector set and cross-checks the bench's own product.
  bit    issue_lock = 1'b0;
  desc_t issue_desc = '0;
  int    issue_file_packet = -1;
  bit    issue_crosscheck = 1'b1;
  int    issue_requests = 0;
  int    issue_done = 0;

  task automatic issue(desc_t d, int file_packet = -1, bit crosscheck = 1'b1);
    while (issue_lock)
      wait (!issue_lock);
    issue_lock = 1'b1;
    issue_desc = d;
    issue_file_packet = file_packet;
    issue_crosscheck = crosscheck;
    issue_requests++;
    wait (issue_done == issue_requests);
    issue_lock = 1'b0;
  endtask

  initial begin
    forever begin
      wait (issue_done != issue_requests);
      issue_now(issue_desc, issue_file_packet, issue_crosscheck);
      issue_done++;
    end
  end

  task automatic issue_now(desc_t d, int file_packet, bit crosscheck);
    bit known;
    int index;
    wait_queue_space();
    while (packets_expected - packets_done >= PACKET_DEPTH - 1)
      @(posedge clk);
    known = model_pass(d);
    if (d.emit) begin
      index = packets_expected % PACKET_DEPTH;
      expect_slot_packet(d.slot, passes_pushed);
      if (file_packet >= 0) begin
        for (int b = 0; b < 32; b++) begin
          if (crosscheck && known && exp_data[index][b] != file_expect[32*file_packet + b])
            fail($sformatf("bench product and vector file differ at packet %0d beat %0d", file_packet, b));
          exp_data[index][b] = file_expect[32*file_packet + b];
        end
      end else if (!known) begin
        fail($sformatf("bench bug: pass %0d reads data the bench does not know", passes_pushed));
      end
    end
    push_desc(d);
    push_ack_cycle[passes_pushed % 1024] = reg_ack_cycle;
    passes_pushed++;
  endtask

  task automatic wait_packets(int timeout_cycles = 20000);
    longint start;
    start = cycle;
    while (packets_done < packets_expected) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("output stalled: %0d of %0d packets received", packets_done, packets_expected));
        break;
      end
    end
  endtask

  // Every packet out, then STATUS idle with an empty queue and no pending slot
  task automatic wait_idle(int timeout_cycles = 20000);
    wait_packets(timeout_cycles);
    poll_reg(REG_STATUS, 32'hFFFF_0073, 32'h0000_0040, 60, "array idle");
    issued_floor = passes_pushed;
  endtask

  task automatic expect_pass_count(string what);
    expect_reg(REG_PASS_COUNT, 32'hFFFF_FFFF,
               {16'(packets_done - packets_at_reset), 16'(passes_pushed - passes_at_reset)}, what);
  endtask

  task automatic clear_events();
    reg_write(REG_EVENT, 32'h7F);
  endtask

endmodule
