// AXI4-Stream slave that loads the activation and weight banks.
// Beats enter a pin register backed by a skid register, so TREADY comes from a flop and a
// beat that arrives while the packet logic stalls is kept. The packet logic seeks a first beat
// (tuser[10]), waits until the addressed bank is empty, then writes one vector or one weight
// row per cycle as SEC-DED codewords through a write register, and drops the rest of a packet
// that runs past address 255.

module sa_stream_in (
  input  logic         clk,
  input  logic         rst_n,

  // Stream pins
  input  logic [127:0] s_axis_tdata,
  input  logic [10:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // Bank states
  input  logic [1:0]   act_empty,
  input  logic [1:0]   wgt_empty,
  output logic         load_start,
  output logic         load_start_target,
  output logic         load_start_bank,
  output logic         load_done,
  output logic         load_abort,
  output logic         load_end_target,
  output logic         load_end_bank,

  // Error injection
  input  logic         inject_act,
  input  logic         inject_wgt,
  input  logic [2:0]   inject_lane,
  input  logic [38:0]  inject_mask,
  output logic         inject_act_done,
  output logic         inject_wgt_done,

  // Buffer write port
  output logic         write_act,
  output logic         write_wgt,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [155:0] write_data
);

  localparam logic [1:0] SEEK = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] DROP = 2'd2;

  localparam logic TARGET_ACT = 1'b0;
  localparam logic TARGET_WGT = 1'b1;

  logic         accept;
  logic         take;
  logic         skid_next;

  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic [10:0]  beat_user_q;
  logic         beat_last_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic [10:0]  skid_user_q;
  logic         skid_last_q;
  logic         ready_q;

  logic [1:0]   mode_q;
  logic         target_q;
  logic         bank_q;
  logic [8:0]   row_q;
  logic         half_q;

  logic         seeking;
  logic         beat_target;
  logic         beat_bank;
  logic [8:0]   row;
  logic         bank_empty;
  logic         load_beat;
  logic         overflow;
  logic         write;
  logic         beat_end;
  logic [31:0]  word [4];
  logic [38:0]  codeword [4];
  logic [38:0]  word_mask [4];

  // Pin register and skid register
  assign accept = s_axis_tvalid && ready_q;
  assign skid_next = skid_valid_q ? (beat_valid_q && !take) : (beat_valid_q && !take && accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (!beat_valid_q || take) begin
        beat_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_next;
      ready_q <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_valid_q || take) begin
      if (skid_valid_q) begin
        beat_data_q <= skid_data_q;
        beat_user_q <= skid_user_q;
        beat_last_q <= skid_last_q;
      end else begin
        beat_data_q <= s_axis_tdata;
        beat_user_q <= s_axis_tuser;
        beat_last_q <= s_axis_tlast;
      end
    end
    if (!skid_valid_q) begin
      skid_data_q <= s_axis_tdata;
      skid_user_q <= s_axis_tuser;
      skid_last_q <= s_axis_tlast;
    end
  end

  assign s_axis_tready = ready_q;

  // Packet decision
  assign seeking = mode_q == SEEK;
  assign beat_target = seeking ? beat_user_q[9] : target_q;
  assign beat_bank = seeking ? beat_user_q[8] : bank_q;
  assign row = seeking ? {1'b0, beat_user_q[7:0]} : row_q;
  assign bank_empty = beat_target == TARGET_WGT ? wgt_empty[beat_bank] : act_empty[beat_bank];

  // A first beat is processed in the cycle its bank is found empty. Beats before a first beat
  // are dropped, which is how the slave finds the packet boundary again after rst_n.
  assign load_beat = beat_valid_q && (mode_q == LOAD || (seeking && beat_user_q[10] && bank_empty));
  assign overflow = load_beat && row[8];
  assign write = load_beat && !row[8];
  assign beat_end = beat_target == TARGET_ACT || half_q;

  always_comb begin
    take = 1'b0;
    if (beat_valid_q) begin
      if (mode_q == DROP || (seeking && !beat_user_q[10])) begin
        take = 1'b1;
      end else if (overflow) begin
        take = 1'b1;
      end else if (write) begin
        take = beat_end;
      end
    end
  end

  assign load_start = load_beat && seeking;
  assign load_start_target = beat_target;
  assign load_start_bank = beat_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= SEEK;
      half_q <= 1'b0;
    end else if (overflow) begin
      mode_q <= beat_last_q ? SEEK : DROP;
      half_q <= 1'b0;
    end else if (write) begin
      mode_q <= (beat_end && beat_last_q) ? SEEK : LOAD;
      half_q <= beat_target == TARGET_WGT && !half_q;
    end else if (mode_q == DROP && beat_valid_q && beat_last_q) begin
      mode_q <= SEEK;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      target_q <= beat_target;
      bank_q <= beat_bank;
    end
    if (write) begin
      row_q <= row + 9'd1;
    end
  end

  // Codewords
  // A weight beat carries rows 2n and 2n+1 in its low and high halves, written in two cycles.
  assign word[0] = (beat_target == TARGET_WGT && half_q) ? beat_data_q[95:64] : beat_data_q[31:0];
  assign word[1] = (beat_target == TARGET_WGT && half_q) ? beat_data_q[127:96] : beat_data_q[63:32];
  assign word[2] = beat_data_q[95:64];
  assign word[3] = beat_data_q[127:96];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    sa_secded39_enc u_enc (
      .data     (word[lane]),
      .codeword (codeword[lane])
    );

    assign word_mask[lane] = ((beat_target == TARGET_ACT && inject_act) || (beat_target == TARGET_WGT && inject_wgt)) && inject_lane == 3'(lane) ? inject_mask : 39'd0;
  end

  assign inject_act_done = write && beat_target == TARGET_ACT && inject_act;
  assign inject_wgt_done = write && beat_target == TARGET_WGT && inject_wgt;

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_act <= 1'b0;
      write_wgt <= 1'b0;
      load_done <= 1'b0;
      load_abort <= 1'b0;
    end else begin
      write_act <= write && beat_target == TARGET_ACT;
      write_wgt <= write && beat_target == TARGET_WGT;
      load_done <= write && beat_end && beat_last_q;
      load_abort <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_bank <= beat_bank;
      write_addr <= row[7:0];
      for (int lane = 0; lane < 4; lane++) begin
        write_data[39 * lane +: 39] <= codeword[lane] ^ word_mask[lane];
      end
    end
  end

  // The bank of a finished packet is still in target_q and bank_q in the cycle after its last
  // beat, because the next first beat loads them one cycle later at the earliest.
  assign load_end_target = target_q;
  assign load_end_bank = bank_q;

endmodule
