// Self-checking top-level testbench of sa_top, one test per run (+test=NAME)
`timescale 1ns/1ps
module sa_top_tb;
  import sa_tb_pkg::*;

  wire         clk;
  wire         rst_n;
  wire         cfg_clk;
  wire         cfg_rst_n;
  wire [127:0] s_axis_tdata;
  wire [10:0]  s_axis_tuser;
  wire         s_axis_tvalid;
  wire         s_axis_tready;
  wire         s_axis_tlast;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tready;
  wire         m_axis_tlast;
  wire         reg_req;
  wire         reg_we;
  wire [7:0]   reg_addr;
  wire [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         irq;
  wire         scan_en;
  wire         test_mode;
  wire [15:0]  scan_in;
  wire [15:0]  scan_out;

  sa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sa_tb_env env (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in)
  );

  // Watchdog
  longint watchdog_cycles = 80000;

  initial begin
    wait (env.configured);
    void'($value$plusargs("timeout_cycles=%d", watchdog_cycles));
    #(env.clk_period_ns * real'(watchdog_cycles));
    $display("ERROR watchdog: no verdict after %0d cycles, in phase %s", watchdog_cycles, env.phase);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // One process per test keeps each one a separate coroutine for the C++ compiler
  task automatic conclude();
    $display("FIGURE cycles %0d", env.cycle);
    env.finish();
  endtask

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name != "workload" && env.test_name != "random" && env.test_name != "k32" && env.test_name != "repair"
        && env.test_name != "selftest" && env.test_name != "ecc" && env.test_name != "errors" && env.test_name != "races"
        && env.test_name != "resets" && env.test_name != "review") begin
      env.fail($sformatf("unknown test %s", env.test_name));
      env.finish();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "workload") begin
      test_workload();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "random") begin
      test_random();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "k32") begin
      test_k32();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "repair") begin
      test_repair();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "selftest") begin
      test_selftest();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "ecc") begin
      test_ecc();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "errors") begin
      test_errors();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "races") begin
      test_races();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "resets") begin
      test_resets();
      conclude();
    end
  end

  initial begin
    wait (env.configured);
    #1;
    if (env.test_name == "review") begin
      test_review();
      conclude();
    end
  end

  // Helpers
  function automatic desc_t make_desc(int k, int act_bank, int act_start, int wgt_bank, int wgt_start, int slot,
                                      bit accumulate = 1'b0, bit emit = 1'b1, bit release_act = 1'b0,
                                      bit release_wgt = 1'b0);
    desc_t d;
    d.k = 9'(k);
    d.act_bank = 1'(act_bank);
    d.act_start = 8'(act_start);
    d.wgt_bank = 1'(wgt_bank);
    d.wgt_start = 8'(wgt_start);
    d.slot = 4'(slot);
    d.accumulate = accumulate;
    d.emit = emit;
    d.release_act = release_act;
    d.release_wgt = release_wgt;
    return d;
  endfunction

  task automatic bring_up(bit write_map);
    env.phase = "bring-up";
    env.release_power_on_reset();
    env.expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-on reset");
    if (write_map) begin
      env.reg_write(REG_FAULT_MAP, 32'hF);
      env.expect_reg(REG_STATUS, 32'h4, 32'h4, "MAP_VALID after a FAULT_MAP write");
    end
  endtask

  task automatic check_reset_values(string what, bit desc_low_zero);
    env.expect_reg(REG_STATUS, 32'hFFFF_FF77, 32'h0000_0040, {what, ": STATUS"});
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, {what, ": EVENT"});
    env.expect_reg(REG_IRQ_ENABLE, 32'h7F, 32'h7F, {what, ": IRQ_ENABLE"});
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'hF, {what, ": FAULT_MAP"});
    env.expect_reg(REG_SELFTEST_RESULT, 32'h3_FFFF, 32'h0, {what, ": SELFTEST_RESULT"});
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, 32'h0, {what, ": ACT_ECC"});
    env.expect_reg(REG_WGT_ECC, 32'hFFFF_FFFF, 32'h0, {what, ": WGT_ECC"});
    env.expect_reg(REG_PSUM_ECC, 32'hFFFF_FFFF, 32'h0, {what, ": PSUM_ECC"});
    env.expect_reg(REG_ERR_INJECT, 32'h7F_7F3F, 32'h0, {what, ": ERR_INJECT"});
    env.expect_reg(REG_PASS_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": PASS_COUNT"});
    for (int p = 0; p < 9; p++)
      env.expect_reg(REG_SIGNATURE0 + 8'(p), 32'hFF_FFFF, 32'h0, $sformatf("%s: SIGNATURE%0d", what, p));
    env.expect_reg(REG_ACT_SIG_IN, 32'hFFFF_FFFF, 32'h0, {what, ": ACT_SIG_IN"});
    env.expect_reg(REG_ACT_SIG_OUT, 32'hFFFF_FFFF, 32'h0, {what, ": ACT_SIG_OUT"});
    if (desc_low_zero)
      env.expect_reg(REG_DESC_LOW, 32'h1FF_FFFF, 32'h0, {what, ": DESC_LOW"});
  endtask

  // Every descriptor of the vector set in order, each emitting one taking the next expected packet.
  // The bench's own product is compared as well only where the set's loads precede its passes.
  task automatic issue_case_descriptors(int first, int count, bit crosscheck = 1'b0);
    int packet;
    desc_t d;
    packet = 0;
    for (int p = 0; p < first; p++)
      packet += int'(env.file_desc[p][32]);
    for (int p = first; p < first + count; p++) begin
      d = desc_t'(env.file_desc[p]);
      env.issue(d, d.emit ? packet : -1, crosscheck);
      if (d.emit)
        packet++;
    end
  endtask

  task automatic wait_irq(int timeout_cycles, string what);
    for (int n = 0; n < timeout_cycles; n++) begin
      @(posedge clk);
      if (irq)
        return;
    end
    env.fail($sformatf("%s: irq did not rise within %0d cycles", what, timeout_cycles));
  endtask

  task automatic start_selftest();
    env.reg_write(REG_CONTROL, CTRL_SELFTEST_START);
  endtask

  task automatic wait_selftest_done(string what);
    env.poll_reg(REG_EVENT, 32'h1, 32'h1, 400, {what, ": SELFTEST_DONE"});
    env.poll_reg(REG_STATUS, 32'h3, 32'h0, 20, {what, ": self-test busy after SELFTEST_DONE"});
  endtask

  // Program-side bank state for generated traffic: loaded and not yet released
  bit act_ready [2];
  bit wgt_ready [2];
  int act_low [2];
  int act_high [2];
  int wgt_low [2];
  int wgt_high [2];

  function automatic void forget_banks();
    for (int b = 0; b < 2; b++) begin
      act_ready[b] = 1'b0;
      wgt_ready[b] = 1'b0;
    end
  endfunction

  task automatic random_passes(int count);
    int ab;
    int wb;
    int length;
    int start;
    int span;
    int k;
    int slot;
    desc_t d;
    for (int n = 0; n < count; n++) begin
      ab = env.rand_range(0, 1);
      wb = env.rand_range(0, 1);
      if (!act_ready[ab]) begin
        length = env.chance(30) ? 256 : env.rand_range(32, 256);
        start = env.rand_range(0, 256 - length);
        env.load_act(ab, start, length);
        act_ready[ab] = 1'b1;
        act_low[ab] = start;
        act_high[ab] = start + length;
      end
      if (!wgt_ready[wb]) begin
        length = env.chance(30) ? 256 : 2 * env.rand_range(16, 128);
        start = env.rand_range(0, 256 - length);
        env.load_wgt(wb, start, length);
        wgt_ready[wb] = 1'b1;
        wgt_low[wb] = start;
        wgt_high[wb] = start + length;
      end
      span = act_high[ab] - act_low[ab];
      if (wgt_high[wb] - wgt_low[wb] < span)
        span = wgt_high[wb] - wgt_low[wb];
      if (env.chance(50))
        k = env.rand_range(32, span < 64 ? span : 64);
      else if (env.chance(60))
        k = env.rand_range(32, span);
      else
        k = span;
      slot = env.rand_range(0, 15);
      d = make_desc(k, ab, env.rand_range(act_low[ab], act_high[ab] - k), wb, env.rand_range(wgt_low[wb], wgt_high[wb] - k),
                    slot, env.slot_known[slot] && env.chance(45), env.chance(80), env.chance(30), env.chance(30));
      env.issue(d);
      if (d.release_act)
        act_ready[ab] = 1'b0;
      if (d.release_wgt)
        wgt_ready[wb] = 1'b0;
    end
  endtask

  // Three K = 256 passes of extreme values into one slot: columns 0..3 reach the top, 4..7 the bottom
  task automatic saturation_passes(int bank, int slot);
    env.load_act(bank, 0, 256, 1);
    env.load_wgt(bank, 0, 256, 3);
    env.issue(make_desc(256, bank, 0, bank, 0, slot, 1'b0, 1'b0));
    env.issue(make_desc(256, bank, 0, bank, 0, slot, 1'b1, 1'b1));
    env.issue(make_desc(256, bank, 0, bank, 0, slot, 1'b1, 1'b1, 1'b1, 1'b1));
    if (env.slot_mem[slot][0][0] != 24'h7F_FFFF || env.slot_mem[slot][15][7] != 24'h80_0000)
      env.fail("bench bug: saturation passes do not saturate");
  endtask

  // Workload: K = 64 back to back, with the throughput figure
  task automatic test_workload();
    int first;
    int count;
    longint span;
    longint shortest;
    longint longest;
    real macs;
    bring_up(1'b1);
    env.read_case("workload");
    env.phase = "workload";
    env.send_file_beats(0, env.file_stream_count);
    issue_case_descriptors(0, env.file_desc_count);
    env.wait_idle(60000);
    env.expect_pass_count("after the workload");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "no event in the workload");
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, 32'h0, "no activation ECC error in the workload");
    env.expect_reg(REG_WGT_ECC, 32'hFFFF_FFFF, 32'h0, "no weight ECC error in the workload");
    env.expect_reg(REG_PSUM_ECC, 32'hFFFF_FFFF, 32'h0, "no partial-sum ECC error in the workload");

    // Passes 16..47 run on the second and third bank pairs, while the next pair loads
    first = 16;
    count = 32;
    if (env.packets_done < first + count + 1) begin
      env.fail($sformatf("only %0d packets, too few for the throughput window", env.packets_done));
      return;
    end
    span = env.first_beat_cycle[first + count] - env.first_beat_cycle[first];
    macs = 128.0 * 64.0 * real'(count) / real'(span);
    shortest = 1 << 30;
    longest = 0;
    for (int p = first + 1; p <= first + count; p++) begin
      if (env.first_beat_cycle[p] - env.first_beat_cycle[p - 1] < shortest)
        shortest = env.first_beat_cycle[p] - env.first_beat_cycle[p - 1];
      if (env.first_beat_cycle[p] - env.first_beat_cycle[p - 1] > longest)
        longest = env.first_beat_cycle[p] - env.first_beat_cycle[p - 1];
    end
    env.note($sformatf("passes %0d..%0d: %0d cycles between first beats, intervals %0d..%0d cycles", first,
                       first + count - 1, span, shortest, longest));
    $display("FIGURE macs_per_cycle %0.2f", macs);
    $display("FIGURE workload_start_ns %0.1f", real'(env.first_beat_cycle[first]) * env.clk_period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(env.first_beat_cycle[first + count]) * env.clk_period_ns);
    if (macs < 128.0)
      env.fail($sformatf("throughput %0.2f MACs per cycle is below 128", macs));
  endtask

  // Random traffic with backpressure on both streams
  task automatic test_random();
    bring_up(1'b1);
    env.in_gap_percent = 35;
    env.out_ready_percent = 55;
    env.in_noisy_user = 1'b1;
    forget_banks();

    env.phase = "saturation";
    saturation_passes(1, 10);

    env.phase = "generated traffic";
    random_passes(16);
    env.wait_idle(80000);
    env.expect_pass_count("after generated traffic");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "no event after generated traffic");
    env.expect_irq(1'b0, "no interrupt after generated traffic");

    // rst_n clears the bank states, so that the vector set starts from empty banks
    env.phase = "reset between parts";
    env.pulse_rst(env.rand_range(4, 9));
    repeat (3) @(posedge clk);
    env.reg_write(REG_FAULT_MAP, 32'hF);

    env.phase = "random vector set";
    env.read_case("random");
    env.send_file_beats(0, env.file_stream_count);
    issue_case_descriptors(0, env.file_desc_count);
    env.wait_idle(80000);
    env.expect_pass_count("after the random vector set");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_PACKET_OVERFLOW, "overflowing packet of the random vector set");
    env.expect_irq(1'b1, "PACKET_OVERFLOW raises irq");
    env.clear_events();
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "EVENT after clearing");
    env.expect_irq(1'b0, "irq after clearing EVENT");
  endtask

  // K = 32 back to back: results, and gaps only while the queue is empty
  task automatic test_k32();
    longint map_ack;
    longint latency;
    longint allowed;
    longint arrival;
    longint extra;
    int tolerance;
    longint worst;
    int gaps;
    int late;
    longint gap_cycles;
    real macs;
    bring_up(1'b0);
    env.read_case("k32");
    env.phase = "k32 load";
    env.send_file_beats(0, env.file_stream_count);
    env.wait_stream_sent();
    env.poll_reg(REG_STATUS, 32'h3300, 32'h1100, 20, "banks ACT0 and WGT0 loaded");

    // The first four wait for MAP_VALID, so that the queue is full when the array starts
    env.phase = "k32 passes";
    issue_case_descriptors(0, 4, 1'b1);
    env.expect_reg(REG_STATUS, 32'h77, 32'h00, "four passes queued while MAP_VALID is 0");
    env.reg_write(REG_FAULT_MAP, 32'hF);
    map_ack = env.reg_ack_cycle;
    issue_case_descriptors(4, env.file_desc_count - 4, 1'b1);
    env.wait_idle(60000);
    env.expect_pass_count("after the K = 32 passes");

    // A pass is due K cycles after the one before it, or once its descriptor has arrived.
    // The latency from an acknowledge to the first beat is taken from the first pass.
    latency = env.first_beat_cycle[0] - map_ack;
    tolerance = int'(env.cfg_period_ns / env.clk_period_ns) + 20;
    allowed = env.first_beat_cycle[0];
    gaps = 0;
    late = 0;
    worst = 0;
    gap_cycles = 0;
    for (int p = 1; p < env.packets_done; p++) begin
      arrival = (env.push_ack_cycle[p] > map_ack ? env.push_ack_cycle[p] : map_ack) + latency;
      allowed = allowed + 32 > arrival ? allowed + 32 : arrival;
      extra = env.first_beat_cycle[p] - env.first_beat_cycle[p - 1] - 32;
      if (env.verbose)
        env.note($sformatf("pass %0d: descriptor acknowledged at %0d, first beat at %0d, %0d cycles after the pass before",
                           p, env.push_ack_cycle[p], env.first_beat_cycle[p], extra + 32));
      if (extra > 0) begin
        gaps++;
        gap_cycles += extra;
      end
      if (env.first_beat_cycle[p] - allowed > worst)
        worst = env.first_beat_cycle[p] - allowed;
      if (env.first_beat_cycle[p] > allowed + tolerance) begin
        late++;
        if (late <= 5)
          env.fail($sformatf("pass %0d starts output at cycle %0d, %0d cycles after the latest due time (descriptor acknowledged at %0d)",
                             p, env.first_beat_cycle[p], env.first_beat_cycle[p] - allowed, env.push_ack_cycle[p]));
      end
    end
    macs = 128.0 * 32.0 * real'(env.packets_done - 1)
         / real'(env.first_beat_cycle[env.packets_done - 1] - env.first_beat_cycle[0]);
    env.note($sformatf("K = 32: %0d passes, %0d intervals longer than K (%0d cycles in all), %0d late (worst %0d cycles past due, %0d allowed), %0.1f MACs per cycle",
                       env.packets_done, gaps, gap_cycles, late, worst, tolerance, macs));
    $display("FIGURE k32_macs_per_cycle %0.2f", macs);
    $display("FIGURE k32_gaps %0d", gaps);
  endtask

  // Repair: every fault map, the vector set and one set of inputs for all maps
  task automatic test_repair();
    logic [3:0] maps [16];
    int cases;
    int beats;
    desc_t d;
    logic [3:0] sweep [11];
    bring_up(1'b0);
    for (int i = 0; i < 16; i++)
      maps[i] = 4'hE;
    $readmemh("tests/cases/repair_map.hex", maps);
    env.read_case("repair");
    cases = env.file_desc_count;
    beats = env.file_stream_count / cases;
    for (int c = 0; c < cases; c++) begin
      env.phase = $sformatf("repair vector case %0d, map %0h", c, maps[c]);
      if (maps[c] == 4'hE)
        env.fail("repair_map.hex is short");
      env.reg_write(REG_FAULT_MAP, 32'(maps[c]));
      env.expect_reg(REG_FAULT_MAP, 32'hF, 32'(maps[c]), "FAULT_MAP read back");
      env.expect_reg(REG_STATUS, 32'h4, 32'h4, "MAP_VALID");
      env.send_file_beats(beats * c, beats);
      issue_case_descriptors(c, 1, 1'b1);
      env.wait_idle();
    end

    // Same inputs under every map
    env.phase = "repair, same inputs";
    env.load_act(1, 0, 256);
    env.load_wgt(1, 0, 256);
    sweep[0] = 4'hF;
    for (int m = 0; m < 9; m++)
      sweep[m + 1] = 4'(m);
    sweep[10] = 4'hF;
    for (int m = 0; m < 11; m++) begin
      env.phase = $sformatf("repair, same inputs, map %0h", sweep[m]);
      env.reg_write(REG_FAULT_MAP, 32'(sweep[m]));
      env.expect_reg(REG_FAULT_MAP, 32'hF, 32'(sweep[m]), "FAULT_MAP read back");
      env.issue(make_desc(150, 1, 20, 1, 50, 12));
      env.issue(make_desc(32, 1, 200, 1, 3, 12, 1'b1));
      env.issue(make_desc(256, 1, 0, 1, 0, 13));
      env.wait_idle();
    end
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "no event in the repair sweep");
    env.expect_pass_count("after the repair sweep");
  endtask

  // Self-test on a healthy array, with no prior map and with prior maps
  task automatic test_selftest();
    logic [23:0] signatures [45];
    logic [19:0] results [10];
    logic [31:0] sig_in;
    logic [31:0] sig_out;
    int priors [3];
    int prior;
    for (int i = 0; i < 45; i++)
      signatures[i] = '1;
    for (int i = 0; i < 10; i++)
      results[i] = '1;
    $readmemh("tests/cases/selftest_signature.hex", signatures);
    $readmemh("tests/cases/selftest_result.hex", results);
    for (int run = 0; run < 5; run++) begin
      if (selftest_signature(run, env.selftest_steps) != signatures[9 * run])
        env.fail($sformatf("bench signature of run %0d is 0x%06h, the vector file has 0x%06h", run,
                           selftest_signature(run, env.selftest_steps), signatures[9 * run]));
    end
    bring_up(1'b0);

    env.phase = "healthy self-test";
    start_selftest();
    env.expect_reg(REG_STATUS, 32'h3, 32'h3, "BUSY and SELFTEST_BUSY while the self-test runs");
    wait_irq(20000, "SELFTEST_DONE");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1, "EVENT after the self-test");
    env.expect_reg(REG_SELFTEST_RESULT, 32'h3_FFFF, 32'(results[0]), "SELFTEST_RESULT of a healthy array");
    env.expect_reg(REG_STATUS, 32'h7, 32'h4, "MAP_VALID set and busy clear after the self-test");
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'hF, "FAULT_MAP after the self-test");
    for (int p = 0; p < 9; p++)
      env.expect_reg(REG_SIGNATURE0 + 8'(p), 32'hFF_FFFF, 32'(signatures[18 + p]), $sformatf("SIGNATURE%0d of run 2", p));
    env.reg_read(REG_ACT_SIG_IN, sig_in);
    env.reg_read(REG_ACT_SIG_OUT, sig_out);
    if (sig_in != sig_out)
      env.fail($sformatf("ACT_SIG_IN 0x%08h and ACT_SIG_OUT 0x%08h differ on a healthy array", sig_in, sig_out));
    env.clear_events();
    env.expect_irq(1'b0, "irq after clearing SELFTEST_DONE");

    env.phase = "pass after the self-test";
    env.load_act(0, 0, 64);
    env.load_wgt(0, 0, 64);
    env.issue(make_desc(64, 0, 0, 0, 0, 0, 1'b0, 1'b1, 1'b1, 1'b1));
    env.wait_idle();

    // A prior map is checked and kept
    priors[0] = 0;
    priors[1] = env.rand_range(1, 7);
    priors[2] = 8;
    for (int n = 0; n < 3; n++) begin
      prior = priors[n];
      env.phase = $sformatf("self-test with prior map %0d", prior);
      env.reg_write(REG_FAULT_MAP, 32'(prior));
      env.expect_reg(REG_FAULT_MAP, 32'hF, 32'(prior), "prior FAULT_MAP");
      if (n == 1)
        env.reg_write(REG_IRQ_ENABLE, 32'h7E);
      start_selftest();
      wait_selftest_done("self-test with a prior map");
      env.expect_reg(REG_SELFTEST_RESULT, 32'h3_FFFF, 32'(results[1 + prior]), "SELFTEST_RESULT with a prior map");
      env.expect_reg(REG_FAULT_MAP, 32'hF, 32'(prior), "FAULT_MAP kept");
      env.expect_reg(REG_STATUS, 32'h7, 32'h4, "MAP_VALID after the self-test");
      env.reg_read(REG_ACT_SIG_IN, sig_in);
      env.reg_read(REG_ACT_SIG_OUT, sig_out);
      if (sig_in != sig_out)
        env.fail($sformatf("ACT_SIG_IN 0x%08h and ACT_SIG_OUT 0x%08h differ after a passing check run", sig_in, sig_out));
      for (int p = 0; p < 9; p++) begin
        if (p != prior)
          env.expect_reg(REG_SIGNATURE0 + 8'(p), 32'hFF_FFFF, 32'(signatures[27 + p]), $sformatf("SIGNATURE%0d of the check run", p));
      end
      if (n == 1) begin
        env.expect_irq(1'b0, "SELFTEST_DONE masked by IRQ_ENABLE");
        env.reg_write(REG_IRQ_ENABLE, 32'h7F);
        env.expect_irq(1'b1, "SELFTEST_DONE unmasked");
      end else begin
        env.expect_irq(1'b1, "SELFTEST_DONE raises irq");
      end
      env.reg_write(REG_EVENT, 32'h1);
      env.expect_irq(1'b0, "irq after clearing SELFTEST_DONE");
      env.load_act(0, 0, 96);
      env.load_wgt(0, 0, 96);
      env.issue(make_desc(96, 0, 0, 0, 0, n, 1'b0, 1'b1, 1'b1, 1'b1));
      env.wait_idle();
    end
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "no event left");
  endtask

  // ECC: the vector set, then single and double errors in every class
  task automatic corrupt_data(int class_id, int bank, int address, int lane, int bit_a, int bit_b);
    int index;
    int bits [2];
    bits[0] = bit_a;
    bits[1] = bit_b;
    for (int n = 0; n < 2; n++) begin
      index = secded_data_index(bits[n]);
      if (index >= 0) begin
        if (class_id == CLASS_ACT)
          env.act_mem[bank][address][32*lane + index] ^= 1'b1;
        else
          env.wgt_mem[bank][address][32*lane + index] ^= 1'b1;
      end
    end
  endtask

  task automatic test_ecc();
    logic [31:0] settings [3];
    logic [31:0] counts [4];
    int act_beats;
    int class_list [15];
    int lane_list [15];
    int a_list [15];
    int b_list [15];
    int corrected [3];
    int uncorrectable [3];
    int bank;
    bit double_error;
    bring_up(1'b1);

    env.phase = "ECC vector set";
    for (int i = 0; i < 3; i++)
      settings[i] = '1;
    $readmemh("tests/cases/inject_reg.hex", settings);
    $readmemh("tests/cases/inject_count.hex", counts);
    env.read_case("inject");
    act_beats = 0;
    while (act_beats < env.file_stream_count && !env.file_stream[act_beats][139])
      act_beats++;
    act_beats++;
    env.reg_write(REG_ERR_INJECT, settings[0]);
    env.expect_reg(REG_ERR_INJECT, 32'h7F_7F3F, settings[0], "ERR_INJECT armed reads back with ARM");
    env.send_file_beats(0, act_beats);
    env.wait_stream_sent();
    env.poll_reg(REG_ERR_INJECT, 32'h20, 32'h0, 10, "ARM clears after the activation packet");
    env.reg_write(REG_ERR_INJECT, settings[1]);
    env.send_file_beats(act_beats, env.file_stream_count - act_beats);
    env.wait_stream_sent();
    env.poll_reg(REG_ERR_INJECT, 32'h20, 32'h0, 10, "ARM clears after the weight packet");
    env.reg_write(REG_ERR_INJECT, settings[2]);
    issue_case_descriptors(0, env.file_desc_count);
    env.wait_idle();
    env.expect_reg(REG_ERR_INJECT, 32'h20, 32'h0, "ARM clears after the partial-sum write");
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, counts[0], "ACT_ECC of the vector set");
    env.expect_reg(REG_WGT_ECC, 32'hFFFF_FFFF, counts[1], "WGT_ECC of the vector set");
    env.expect_reg(REG_PSUM_ECC, 32'hFFFF_FFFF, counts[2], "PSUM_ECC of the vector set");
    env.expect_reg(REG_EVENT, 32'h7F, counts[3], "EVENT of the vector set");
    env.expect_irq(1'b1, "ECC_UNCORRECTABLE raises irq");
    env.reg_write(REG_CONTROL, CTRL_CLEAR_ECC);
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, 32'h0, "ACT_ECC cleared");
    env.expect_reg(REG_WGT_ECC, 32'hFFFF_FFFF, 32'h0, "WGT_ECC cleared");
    env.expect_reg(REG_PSUM_ECC, 32'hFFFF_FFFF, 32'h0, "PSUM_ECC cleared");
    env.expect_reg(REG_EVENT, 32'h7F, counts[3], "CLEAR_ECC_COUNTS leaves EVENT");
    env.clear_events();
    env.expect_irq(1'b0, "irq after clearing EVENT");

    // class, lane, BIT_A, BIT_B (-1 when off); a negative BIT_A uses BIT_B alone
    class_list = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 2};
    lane_list  = '{0, 1, 2, 3, 1, 3, 0, 1, 1, 0, 0, 7, 3, 5, 2};
    a_list     = '{0, 3, 38, 16, 5, 1, 7, -1, 9, 0, 5, 29, 0, 1, 4};
    b_list     = '{-1, -1, -1, -1, 6, 37, -1, 32, 10, 20, -1, -1, -1, 2, 16};
    for (int c = 0; c < 3; c++) begin
      corrected[c] = 0;
      uncorrectable[c] = 0;
    end
    for (int n = 0; n < 15; n++) begin
      env.phase = $sformatf("ECC class %0d lane %0d bits %0d %0d", class_list[n], lane_list[n], a_list[n], b_list[n]);
      double_error = a_list[n] >= 0 && b_list[n] >= 0;
      bank = n % 2;
      if (class_list[n] != CLASS_ACT)
        env.load_act(bank, 8, 64);
      env.reg_write(REG_ERR_INJECT, err_inject_word(class_list[n], lane_list[n], 1'b1, a_list[n] < 0 ? 0 : a_list[n],
                                                    a_list[n] >= 0, b_list[n] < 0 ? 0 : b_list[n], b_list[n] >= 0));
      if (class_list[n] == CLASS_ACT) begin
        env.load_act(bank, 8, 64);
        if (double_error)
          corrupt_data(CLASS_ACT, bank, 8, lane_list[n], a_list[n], b_list[n]);
      end
      env.load_wgt(bank, 100, 64);
      if (class_list[n] == CLASS_WGT && double_error)
        corrupt_data(CLASS_WGT, bank, 100, lane_list[n], a_list[n], b_list[n]);
      if (class_list[n] == CLASS_ACT) begin
        env.wait_stream_sent();
        env.poll_reg(REG_ERR_INJECT, 32'h20, 32'h0, 10, "ARM clears after the activation packet");
      end
      if (class_list[n] == CLASS_WGT) begin
        env.wait_stream_sent();
        env.poll_reg(REG_ERR_INJECT, 32'h20, 32'h0, 10, "ARM clears after the weight packet");
      end
      env.issue(make_desc(32 + n, bank, 8, bank, 100, n, 1'b0, 1'b1, 1'b1, 1'b1));
      env.wait_idle();
      env.expect_reg(REG_ERR_INJECT, 32'h20, 32'h0, "ARM clear after use");
      if (double_error)
        uncorrectable[class_list[n]]++;
      else
        corrected[class_list[n]]++;
      env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, {16'(uncorrectable[0]), 16'(corrected[0])}, "ACT_ECC");
      env.expect_reg(REG_WGT_ECC, 32'hFFFF_FFFF, {16'(uncorrectable[1]), 16'(corrected[1])}, "WGT_ECC");
      env.expect_reg(REG_PSUM_ECC, 32'hFFFF_FFFF, {16'(uncorrectable[2]), 16'(corrected[2])}, "PSUM_ECC");
      if (double_error) begin
        env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_ECC_UNCORRECTABLE, "ECC_UNCORRECTABLE after a double error");
        env.expect_irq(1'b1, "irq after a double error");
        env.clear_events();
        env.expect_irq(1'b0, "irq after clearing EVENT");
      end else begin
        env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "a corrected error raises no event");
      end
    end
    env.reg_write(REG_CONTROL, CTRL_CLEAR_ECC);
    env.expect_reg(REG_ACT_ECC, 32'hFFFF_FFFF, 32'h0, "ACT_ECC cleared");
    env.expect_reg(REG_WGT_ECC, 32'hFFFF_FFFF, 32'h0, "WGT_ECC cleared");
    env.expect_reg(REG_PSUM_ECC, 32'hFFFF_FFFF, 32'h0, "PSUM_ECC cleared");
  endtask

  // Error cases of descriptors, queue, packets, map, self-test and the register map
  task automatic test_errors();
    desc_t bad [8];
    desc_t d;
    logic [31:0] data;
    logic [7:0] unlisted [6];
    logic [7:0] read_only [9];
    bring_up(1'b0);

    env.phase = "bad descriptors";
    bad[0] = make_desc(31, 0, 0, 0, 0, 0);
    bad[1] = make_desc(257, 0, 0, 0, 0, 0);
    bad[2] = make_desc(0, 0, 0, 0, 0, 0);
    bad[3] = make_desc(511, 0, 0, 0, 0, 0);
    bad[4] = make_desc(64, 0, 193, 0, 0, 0);
    bad[5] = make_desc(32, 0, 0, 0, 225, 0);
    bad[6] = make_desc(256, 1, 1, 1, 0, 0);
    bad[7] = make_desc(256, 1, 0, 1, 1, 0);
    for (int n = 0; n < 8; n++) begin
      env.push_desc(bad[n]);
      env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_DESC_REJECTED, $sformatf("bad descriptor %0d rejected", n));
      env.expect_reg(REG_STATUS, 32'h70, 32'h40, "queue unchanged by a rejected descriptor");
      env.expect_irq(1'b1, "DESC_REJECTED raises irq");
      env.clear_events();
      env.expect_irq(1'b0, "irq after clearing DESC_REJECTED");
    end

    env.phase = "queue full";
    env.load_act(0, 0, 256);
    env.load_wgt(0, 0, 256);
    env.wait_stream_sent();
    env.poll_reg(REG_STATUS, 32'h3300, 32'h1100, 20, "ACT0 and WGT0 loaded");
    env.issue(make_desc(256, 0, 0, 0, 0, 0));
    env.issue(make_desc(32, 0, 224, 0, 224, 1));
    env.issue(make_desc(256, 0, 0, 0, 0, 2, 1'b0, 1'b1));
    env.issue(make_desc(100, 0, 7, 0, 9, 3));
    env.expect_reg(REG_STATUS, 32'h77, 32'h00, "four queued and none issued without MAP_VALID");
    env.push_desc(make_desc(64, 0, 0, 0, 0, 9));
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_QUEUE_FULL, "QUEUE_FULL on a fifth descriptor");
    env.expect_reg(REG_STATUS, 32'h70, 32'h00, "queue still four after the discarded write");
    start_selftest();
    env.expect_reg(REG_EVENT, 32'h7F, (32'h1 << EV_QUEUE_FULL) | (32'h1 << EV_SELFTEST_REJECTED),
                   "SELFTEST_START rejected with a queued descriptor");
    env.expect_reg(REG_STATUS, 32'h2, 32'h0, "no self-test after a rejected start");
    for (int v = 9; v <= 14; v++) begin
      env.reg_write(REG_FAULT_MAP, 32'(v));
      env.expect_reg(REG_FAULT_MAP, 32'hF, 32'hF, $sformatf("FAULT_MAP write of %0d ignored", v));
    end
    env.expect_reg(REG_EVENT, 32'h7F, (32'h1 << EV_QUEUE_FULL) | (32'h1 << EV_SELFTEST_REJECTED) | (32'h1 << EV_MAP_REJECTED),
                   "MAP_REJECTED for values 9 to 14");
    env.expect_reg(REG_STATUS, 32'h4, 32'h0, "MAP_VALID still 0");
    env.clear_events();

    env.phase = "map and self-test while busy";
    env.reg_write(REG_FAULT_MAP, 32'hF);
    env.reg_write(REG_FAULT_MAP, 32'h3);
    env.expect_reg(REG_STATUS, 32'h1, 32'h1, "BUSY while the first pass runs");
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'hF, "FAULT_MAP write while busy ignored");
    start_selftest();
    env.expect_reg(REG_EVENT, 32'h7F, (32'h1 << EV_MAP_REJECTED) | (32'h1 << EV_SELFTEST_REJECTED),
                   "MAP_REJECTED and SELFTEST_REJECTED while busy");
    env.wait_idle();
    env.expect_pass_count("four passes, the discarded one not run");
    env.expect_reg(REG_SELFTEST_RESULT, 32'h3_FFFF, 32'h0, "no self-test ran");
    env.clear_events();

    env.phase = "packet overflow";
    env.load_act(1, 250, 10);
    env.wait_stream_sent();
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_PACKET_OVERFLOW, "PACKET_OVERFLOW of an activation packet");
    env.expect_reg(REG_STATUS, 32'h0C00, 32'h0, "ACT1 empty after an overflow");
    env.clear_events();
    env.load_wgt(1, 251, 8);
    env.wait_stream_sent();
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_PACKET_OVERFLOW, "PACKET_OVERFLOW of a weight packet");
    env.expect_reg(REG_STATUS, 32'hC000, 32'h0, "WGT1 empty after an overflow");
    env.clear_events();

    // Beats with no start flag where a first beat is expected are taken and dropped
    env.send_beat(env.rand128(), 11'h0FF, 1'b0);
    env.send_beat(env.rand128(), 11'h1AA, 1'b1);
    env.send_beat(env.rand128(), 11'h2FF, 1'b0);
    env.load_act(1, 192, 64);
    env.load_wgt(1, 192, 64);
    env.wait_stream_sent();
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "packets that end at address 255 do not overflow");
    env.poll_reg(REG_STATUS, 32'hCC00, 32'h4400, 20, "ACT1 and WGT1 loaded");
    env.issue(make_desc(64, 1, 192, 1, 192, 4, 1'b0, 1'b1, 1'b1, 1'b1));
    env.wait_idle();

    env.phase = "register map";
    env.reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    env.expect_reg(REG_IRQ_ENABLE, 32'h7F, 32'h7F, "IRQ_ENABLE all ones");
    env.reg_write(REG_IRQ_ENABLE, 32'h0000_0055);
    env.expect_reg(REG_IRQ_ENABLE, 32'h7F, 32'h55, "IRQ_ENABLE 0x55");
    env.reg_write(REG_ERR_INJECT, err_inject_word(1, 6, 1'b0, 45, 1'b1, 19, 1'b0));
    env.expect_reg(REG_ERR_INJECT, 32'h7F_7F3F, err_inject_word(1, 6, 1'b0, 45, 1'b1, 19, 1'b0), "ERR_INJECT read back");
    env.reg_write(REG_DESC_LOW, 32'h01AB_CDEF);
    env.expect_reg(REG_DESC_LOW, 32'h1FF_FFFF, 32'h01AB_CDEF, "DESC_LOW read back");
    unlisted = '{8'h07, 8'h0F, 8'h1B, 8'h20, 8'h80, 8'hFF};
    read_only = '{REG_ID, REG_STATUS, REG_SELFTEST_RESULT, REG_ACT_ECC, REG_WGT_ECC, REG_PSUM_ECC, REG_PASS_COUNT,
                  REG_SIGNATURE0, REG_ACT_SIG_IN};
    for (int n = 0; n < 6; n++) begin
      env.reg_write(unlisted[n], 32'hFFFF_FFFF);
      env.expect_reg(unlisted[n], 32'hFFFF_FFFF, 32'h0, "an unlisted address reads 0");
    end
    for (int n = 0; n < 9; n++)
      env.reg_write(read_only[n], 32'h0);
    env.expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    env.expect_reg(REG_PASS_COUNT, 32'hFFFF_FFFF, {16'd5, 16'd5}, "PASS_COUNT after writes");
    env.expect_reg(REG_STATUS, 32'hFFFF_FF77, 32'h0000_1144, "STATUS after writes");
    env.expect_reg(REG_IRQ_ENABLE, 32'h7F, 32'h55, "IRQ_ENABLE after writes elsewhere");
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'hF, "FAULT_MAP after writes elsewhere");
    env.expect_reg(REG_ERR_INJECT, 32'h7F_7F3F, err_inject_word(1, 6, 1'b0, 45, 1'b1, 19, 1'b0), "ERR_INJECT after writes elsewhere");
    env.expect_reg(REG_DESC_LOW, 32'h1FF_FFFF, 32'h01AB_CDEF, "DESC_LOW after writes elsewhere");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "EVENT after writes elsewhere");
  endtask

  // Bank and slot races
  task automatic test_races();
    int base;
    bring_up(1'b1);

    // The reloading packet is offered at once and must wait for the releasing pass's last read
    env.phase = "weight bank released and reloaded";
    env.load_act(0, 0, 128);
    env.load_wgt(0, 0, 128);
    env.issue(make_desc(128, 0, 0, 0, 0, 0, 1'b0, 1'b1, 1'b0, 1'b1));
    env.load_wgt(0, 0, 128);
    env.issue(make_desc(128, 0, 0, 0, 0, 1, 1'b0, 1'b1, 1'b1, 1'b0));
    env.wait_idle();

    // The reloading packet trickles in, so that the next pass must not start on the old bank
    env.phase = "activation bank released and reloaded slowly";
    env.load_act(0, 0, 96);
    env.load_wgt(1, 0, 96);
    env.wait_stream_sent();
    env.issue(make_desc(96, 0, 0, 1, 0, 2, 1'b0, 1'b1, 1'b1, 1'b0));
    env.in_gap_percent = 85;
    env.load_act(0, 0, 96);
    env.issue(make_desc(96, 0, 0, 1, 0, 3, 1'b0, 1'b1, 1'b1, 1'b1));
    env.wait_idle();
    env.in_gap_percent = 0;

    // An emitting pass holds its slot until its packet has left
    env.phase = "slot pending with the output stalled";
    env.load_act(1, 0, 64);
    base = env.packets_done;
    env.out_stall = 1'b1;
    env.issue(make_desc(64, 1, 0, 0, 0, 5));
    env.issue(make_desc(40, 1, 10, 0, 20, 5, 1'b1, 1'b1));
    env.issue(make_desc(64, 1, 0, 0, 64, 5, 1'b0, 1'b0));
    env.issue(make_desc(33, 1, 30, 0, 5, 5, 1'b1, 1'b1, 1'b1, 1'b0));
    repeat (400) @(posedge clk);
    env.expect_reg(REG_STATUS, 32'hFFFF_0071, 32'h0020_0010, "slot 5 pending, three passes held in the queue");
    if (env.packets_done != base)
      env.fail("a packet left while m_axis_tready was low");
    env.out_stall = 1'b0;
    env.out_ready_percent = 30;
    env.wait_idle();
    env.out_ready_percent = 100;

    // A pass that does not emit must wait for a pending slot as well
    env.phase = "non-emitting pass on a pending slot";
    env.load_act(1, 0, 64);
    env.out_stall = 1'b1;
    env.issue(make_desc(64, 1, 0, 0, 0, 7));
    env.issue(make_desc(64, 1, 0, 0, 60, 7, 1'b0, 1'b0));
    env.issue(make_desc(50, 1, 14, 0, 2, 7, 1'b1, 1'b1, 1'b1, 1'b1));
    repeat (300) @(posedge clk);
    env.expect_reg(REG_STATUS, 32'hFFFF_0070, 32'h0080_0020, "slot 7 pending, two passes held");
    env.out_stall = 1'b0;
    env.wait_idle();
    env.expect_pass_count("after the races");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "no event in the races");
  endtask

  // Resets
  task automatic reset_in_mid_packet();
    int base;
    env.phase = "rst_n in mid-packet";
    env.in_gap_percent = 10;
    base = env.beats_sent;
    env.load_act(0, 0, 200);
    while (env.beats_sent < base + 60)
      @(posedge clk);
    env.pulse_rst(env.rand_range(4, 8));
    env.expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "access in the first cycle after rst_n");
    env.wait_stream_sent();
    env.expect_reg(REG_STATUS, 32'hFFFF_FF77, 32'h0000_0040, "rest of the cut packet dropped, banks empty");
    env.expect_reg(REG_EVENT, 32'h7F, 32'h0, "no event from the dropped beats");
    env.reg_write(REG_FAULT_MAP, 32'hF);
    env.load_act(0, 0, 64);
    env.load_wgt(0, 0, 64);
    env.issue(make_desc(64, 0, 0, 0, 0, 0, 1'b0, 1'b1, 1'b1, 1'b1));
    env.wait_idle();
    env.in_gap_percent = 0;
  endtask

  task automatic reset_in_mid_output();
    int cut;
    env.phase = "rst_n in mid-output";
    env.out_ready_percent = 50;
    env.load_act(1, 0, 64);
    env.load_wgt(1, 0, 64);
    env.issue(make_desc(64, 1, 0, 1, 0, 4));
    env.issue(make_desc(64, 1, 0, 1, 0, 5, 1'b0, 1'b1, 1'b1, 1'b1));
    cut = env.packets_cut;
    while (env.out_beat < 10)
      @(posedge clk);
    env.pulse_rst(env.rand_range(4, 7));
    env.expect_reg(REG_STATUS, 32'hFFFF_FF77, 32'h0000_0040, "access in the first cycle after rst_n, all cleared");
    repeat (300) @(posedge clk);
    if (env.packets_cut != cut + 1)
      env.fail("the packet in flight was not cut by rst_n");
    env.expect_reg(REG_PASS_COUNT, 32'hFFFF_FFFF, 32'h0, "PASS_COUNT cleared by rst_n");
    env.out_ready_percent = 100;
  endtask

  task automatic reset_during_access();
    logic [31:0] data;
    for (int offset = 0; offset < 4; offset++) begin
      env.phase = $sformatf("rst_n %0d cfg cycles into a register write", offset);
      fork
        env.reg_write(REG_IRQ_ENABLE, 32'h30 + 32'(offset));
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge cfg_clk);
          env.pulse_rst(4);
        end
      join
      env.reg_read(REG_IRQ_ENABLE, data);
      if (data[6:0] != 7'h7F && data[6:0] != 7'(32'h30 + offset))
        env.fail($sformatf("IRQ_ENABLE reads 0x%02h after rst_n in mid-write", data[6:0]));
      env.expect_reg(REG_STATUS, 32'hFFFF_FF73, 32'h0000_0040, "STATUS after rst_n in mid-write");
    end
  endtask

  // cfg_rst_n in each cycle of an access, then every writable register read back
  task automatic cfg_reset_sweep(real cfg_ns);
    logic [31:0] irq_enable;
    logic [31:0] fault_map;
    logic [31:0] err_inject;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] target;
    longint start;
    int length;
    int kind;
    env.cfg_period_ns = cfg_ns;
    repeat (4) @(posedge cfg_clk);
    env.phase = $sformatf("cfg_rst_n sweep at %0.1f ns", cfg_ns);
    env.push_desc(make_desc(31, 0, 0, 0, 0, 0));
    irq_enable = 32'h2A;
    fault_map = 32'h6;
    err_inject = err_inject_word(1, 3, 1'b0, 17, 1'b1, 40, 1'b1);
    env.reg_write(REG_IRQ_ENABLE, irq_enable);
    env.reg_write(REG_FAULT_MAP, fault_map);
    env.reg_write(REG_ERR_INJECT, err_inject);
    start = env.cfg_cycle;
    env.reg_write(REG_ERR_INJECT, err_inject);
    length = int'(env.cfg_cycle - start);
    env.reg_write(REG_DESC_LOW, 32'h00AB_CDE1);
    env.expect_reg(REG_DESC_LOW, 32'h1FF_FFFF, 32'h00AB_CDE1, "DESC_LOW before the sweep");
    for (int d = 0; d <= length + 1; d++) begin
      kind = d % 5;
      case (kind)
        0: begin target = REG_IRQ_ENABLE; value = 32'h40 | 32'(d); end
        1: begin target = REG_FAULT_MAP; value = 32'(d % 9); end
        2: begin target = REG_ERR_INJECT; value = err_inject_word(d % 3, d % 8, 1'b0, d, 1'b1, 63 - d, 1'b0); end
        3: begin target = REG_DESC_LOW; value = 32'h0100_0000 | 32'(d); end
        default: begin target = REG_STATUS; value = '0; end
      endcase
      fork
        env.reg_access(kind != 4, target, value, data);
        begin
          wait (reg_req === 1'b1);
          repeat (d) @(posedge cfg_clk);
          env.pulse_cfg_rst(4);
        end
      join

      // Read-back starts in the first cfg_clk cycle after the reset ends
      env.reg_read(REG_IRQ_ENABLE, data);
      if (data[6:0] == value[6:0] && kind == 0)
        irq_enable = value;
      else if (data[6:0] != irq_enable[6:0])
        env.fail($sformatf("IRQ_ENABLE reads 0x%02h after cfg_rst_n at cycle %0d, expected 0x%02h", data[6:0], d, irq_enable[6:0]));
      env.reg_read(REG_FAULT_MAP, data);
      if (data[3:0] == value[3:0] && kind == 1)
        fault_map = value;
      else if (data[3:0] != fault_map[3:0])
        env.fail($sformatf("FAULT_MAP reads 0x%0h after cfg_rst_n at cycle %0d, expected 0x%0h", data[3:0], d, fault_map[3:0]));
      env.reg_read(REG_ERR_INJECT, data);
      if ((data & 32'h7F_7F3F) == value && kind == 2)
        err_inject = value;
      else if ((data & 32'h7F_7F3F) != err_inject)
        env.fail($sformatf("ERR_INJECT reads 0x%08h after cfg_rst_n at cycle %0d, expected 0x%08h", data, d, err_inject));
      env.expect_reg(REG_DESC_LOW, 32'h1FF_FFFF, 32'h0, $sformatf("DESC_LOW cleared by cfg_rst_n at cycle %0d", d));
      env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_DESC_REJECTED, "EVENT kept through cfg_rst_n");
      env.expect_reg(REG_STATUS, 32'h77, 32'h44, "STATUS after cfg_rst_n");
    end
    env.clear_events();
  endtask

  // Traffic, then a reset of minimum length at a random time: 0 rst_n, 1 cfg_rst_n, 2 both
  bit poll_run = 1'b0;
  logic [31:0] poll_last_irq_enable = 32'h7F;

  task automatic register_poller();
    logic [31:0] data;
    logic [7:0] addresses [4];
    addresses = '{REG_STATUS, REG_EVENT, REG_PASS_COUNT, REG_ID};
    while (poll_run) begin
      if (env.chance(25)) begin
        poll_last_irq_enable = 32'h40 | 32'(env.rand_range(0, 63));
        env.reg_write(REG_IRQ_ENABLE, poll_last_irq_enable);
      end else begin
        env.reg_read(addresses[env.rand_range(0, 3)], data);
      end
    end
  endtask

  task automatic reset_from_traffic(int variant);
    logic [31:0] data;
    int wait_cycles;
    logic [31:0] irq_before;
    env.phase = $sformatf("minimum-length reset %0d from traffic: setup", variant);
    env.pulse_rst(6);
    repeat (3) @(posedge clk);
    env.reg_write(REG_FAULT_MAP, 32'hF);
    env.reg_write(REG_IRQ_ENABLE, 32'h7F);
    poll_last_irq_enable = 32'h7F;
    env.in_gap_percent = 30;
    env.out_ready_percent = 60;
    env.load_act(0, 0, 256);
    env.load_wgt(0, 0, 256);
    env.load_act(1, 0, 128);
    env.load_wgt(1, 0, 128);
    env.issue(make_desc(env.rand_range(32, 128), 0, env.rand_range(0, 100), 0, env.rand_range(0, 100), 1));
    env.issue(make_desc(env.rand_range(32, 128), 0, env.rand_range(0, 100), 0, env.rand_range(0, 100), 2));
    env.issue(make_desc(env.rand_range(32, 128), 1, 0, 1, 0, 3));
    env.issue(make_desc(env.rand_range(32, 128), 0, 50, 1, 0, 4, 1'b0, 1'b1, 1'b1, 1'b1));

    env.phase = $sformatf("minimum-length reset %0d from traffic", variant);
    poll_run = 1'b1;
    wait_cycles = env.rand_range(20, 700);
    fork
      register_poller();
      begin
        repeat (wait_cycles) @(posedge clk);
        irq_before = poll_last_irq_enable;
        if (variant != 1)
          env.in_flush = 1'b1;
        case (variant)
          0: env.pulse_rst(4);
          1: env.pulse_cfg_rst(4);
          default: begin
            fork
              env.pulse_rst(4);
              env.pulse_cfg_rst(4);
            join
          end
        endcase
        poll_run = 1'b0;
      end
    join
    env.note($sformatf("reset after %0d cycles of traffic, %0d packets out", wait_cycles, env.packets_done));

    if (variant == 1) begin
      env.wait_idle(40000);
      env.expect_pass_count("queued passes finish through cfg_rst_n");
      env.expect_reg(REG_DESC_LOW, 32'h1FF_FFFF, 32'h0, "DESC_LOW cleared by cfg_rst_n");
    end else begin
      repeat (20) @(posedge clk);
      env.wait_stream_sent();
      env.reg_read(REG_IRQ_ENABLE, data);
      if (data[6:0] != 7'h7F && data[6:0] != poll_last_irq_enable[6:0] && data[6:0] != irq_before[6:0])
        env.fail($sformatf("IRQ_ENABLE reads 0x%02h after rst_n", data[6:0]));
      env.reg_write(REG_IRQ_ENABLE, 32'h7F);
      check_reset_values("after a minimum-length reset", variant == 2);
      forget_banks();
      env.reg_write(REG_FAULT_MAP, 32'hF);
      env.load_act(1, 0, 64);
      env.load_wgt(1, 0, 64);
      env.issue(make_desc(64, 1, 0, 1, 0, 6, 1'b0, 1'b1, 1'b1, 1'b1));
      env.wait_idle();
    end
    env.in_gap_percent = 0;
    env.out_ready_percent = 100;
  endtask

  task automatic test_resets();
    real ratios [3];
    bring_up(1'b0);
    env.phase = "reset values";
    check_reset_values("after power-on reset", 1'b1);
    env.reg_write(REG_FAULT_MAP, 32'hF);
    reset_in_mid_packet();
    reset_in_mid_output();
    reset_during_access();

    ratios[0] = env.cfg_period_ns;
    ratios[1] = env.clk_period_ns * 0.77;
    ratios[2] = env.clk_period_ns * 6.3;
    env.reg_write(REG_FAULT_MAP, 32'hF);
    for (int r = 0; r < 3; r++)
      cfg_reset_sweep(ratios[r]);
    env.cfg_period_ns = ratios[0];
    for (int variant = 0; variant < 3; variant++)
      reset_from_traffic(variant);
  endtask

  // Review cases: MAP_VALID after rst_n, descriptors during self-test
  task automatic test_review();
    longint started;
    bring_up(1'b0);

    env.phase = "no pass before MAP_VALID";
    env.load_act(0, 0, 128);
    env.load_wgt(0, 0, 128);
    env.issue(make_desc(100, 0, 0, 0, 0, 0));
    repeat (400) @(posedge clk);
    env.expect_reg(REG_STATUS, 32'h3377, 32'h1130, "pass held in the queue while MAP_VALID is 0");
    if (env.packets_done != 0)
      env.fail("a pass ran without MAP_VALID");
    env.reg_write(REG_FAULT_MAP, 32'hF);
    env.wait_idle();

    env.phase = "rst_n clears the map";
    env.reg_write(REG_FAULT_MAP, 32'h5);
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'h5, "FAULT_MAP before rst_n");
    env.pulse_rst(5);
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'hF, "FAULT_MAP after rst_n");
    env.expect_reg(REG_STATUS, 32'h4, 32'h0, "MAP_VALID after rst_n");
    env.load_act(0, 0, 128);
    env.load_wgt(0, 0, 128);
    env.issue(make_desc(64, 0, 0, 0, 0, 1));
    repeat (300) @(posedge clk);
    if (env.packets_done != env.packets_expected - 1)
      env.fail("a pass ran after rst_n before FAULT_MAP was written");
    env.expect_reg(REG_STATUS, 32'h77, 32'h30, "pass queued after rst_n");

    // The queued pass keeps the self-test out, so it is run first by a map write
    env.reg_write(REG_FAULT_MAP, 32'hF);
    env.wait_idle();
    env.pulse_rst(4);

    env.phase = "self-test sets MAP_VALID";
    start_selftest();
    wait_selftest_done("self-test after rst_n");
    env.expect_reg(REG_SELFTEST_RESULT, 32'h3_FFFF, 32'hF, "healthy SELFTEST_RESULT");
    env.expect_reg(REG_STATUS, 32'h4, 32'h4, "MAP_VALID after a self-test that retired nothing");
    env.load_act(0, 0, 128);
    env.load_wgt(0, 0, 128);
    env.issue(make_desc(128, 0, 0, 0, 0, 2));
    env.wait_idle();

    // A prior map adds the check run, which gives the register port time to push during the self-test
    env.phase = "descriptors during self-test";
    env.clear_events();
    env.reg_write(REG_FAULT_MAP, 32'h2);
    started = env.cycle;
    start_selftest();
    env.issue(make_desc(64, 0, 10, 0, 20, 3));
    env.expect_reg(REG_STATUS, 32'h73, 32'h33, "descriptor held in the queue during the self-test");
    env.issue(make_desc(80, 0, 40, 0, 3, 3, 1'b1, 1'b1, 1'b1, 1'b1));
    wait_selftest_done("self-test with descriptors queued");
    env.note($sformatf("self-test with a prior map done within %0d cycles", env.cycle - started));
    env.wait_idle();
    env.expect_reg(REG_EVENT, 32'h7F, 32'h1 << EV_SELFTEST_DONE, "SELFTEST_DONE");
    env.expect_reg(REG_SELFTEST_RESULT, 32'h3_FFFF, (32'h1 << 10) | 32'h2, "SELFTEST_RESULT with prior map 2");
    env.expect_reg(REG_FAULT_MAP, 32'hF, 32'h2, "prior map kept");
    env.expect_pass_count("passes after the self-test");

    env.phase = "resets in test mode";
    test_mode_resets();
  endtask

  // rst_n low for four periods from a falling clk edge; returns the rising clk edges until s_axis_tready is high
  task automatic reset_and_time_release(output int edges);
    @(negedge clk);
    env.rst_n = 1'b0;
    #0.1;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || irq !== 1'b0)
      env.fail("stream handshakes and irq are not low at once when rst_n falls");
    repeat (4) @(negedge clk);
    env.rst_n = 1'b1;
    edges = 0;
    while (s_axis_tready !== 1'b1 && edges < 10) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
  endtask

  // With test_mode high the reset pins act without their synchronizers
  task automatic test_mode_resets();
    int normal_edges;
    int test_edges;
    env.wait_stream_sent();
    reset_and_time_release(normal_edges);
    env.test_mode = 1'b1;
    repeat (2) @(posedge clk);
    reset_and_time_release(test_edges);
    env.note($sformatf("s_axis_tready rises %0d clk edges after rst_n, %0d in test mode", normal_edges, test_edges));
    if (normal_edges >= 10 || test_edges != normal_edges - 2)
      env.fail("test mode does not skip the two synchronizer stages of rst_n");
    env.pulse_cfg_rst(4);
    check_reset_values("after both resets in test mode", 1'b1);

    env.reg_write(REG_FAULT_MAP, 32'h4);
    env.load_act(1, 0, 64);
    env.load_wgt(1, 0, 64);
    env.issue(make_desc(64, 1, 0, 1, 0, 9, 1'b0, 1'b1, 1'b1, 1'b1));
    env.wait_idle();
    env.expect_pass_count("pass in test mode");
    env.test_mode = 1'b0;
  endtask

endmodule
