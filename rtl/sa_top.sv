// Yasawa-SA top: host, six array tiles, feeders, drain columns, output engine and self-test

module sa_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Stream input
  input  logic [127:0] s_axis_tdata,
  input  logic [10:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // Stream output
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         irq,

  // Scan, stitched by the flow
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic         rst_n_sync;
  logic         cfg_rst_n_sync;

  // Passes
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
  logic         pass_drained;
  logic         engine_idle;
  logic         slot_done;
  logic [3:0]   slot_done_id;

  // Buffer reads
  logic         act_rd_en;
  logic         act_rd_bank;
  logic [7:0]   act_rd_addr;
  logic [127:0] act_rd_data;
  logic         wgt_rd_en;
  logic         wgt_rd_bank;
  logic [7:0]   wgt_rd_addr;
  logic [63:0]  wgt_rd_data;
  logic         step_valid;
  logic         step_first;
  logic         step_last;

  // Partial-sum ECC
  logic [3:0]   psum_corr_count;
  logic [3:0]   psum_unc_count;
  logic         inj_psum_valid;
  logic [2:0]   inj_psum_lane;
  logic [29:0]  inj_psum_mask;
  logic         inj_psum_done;

  // Self-test and fault map
  logic         st_start;
  logic         st_busy;
  logic         st_done;
  logic [17:0]  st_result;
  logic         st_map_wr;
  logic [3:0]   st_map_col;
  logic [3:0]   fault_col;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         map_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   st_sig_column;
  logic [23:0]  st_signature;
  logic [31:0]  st_act_sig_in;
  logic [31:0]  st_act_sig_out;
  logic         st_test_run;
  logic [3:0]   st_check_col;
  logic         st_launch;
  logic [127:0] st_act;
  logic [7:0]   st_wgt;

  // Column controls
  logic [8:0]   col_bypass;
  logic [8:0]   col_enable;
  logic [8:1]   take_prev;
  logic         leave_skip;
  logic [8:0]   drain_shift;

  // Array edges
  logic [127:0] act_rows;
  logic [71:0]  wgt;
  logic [26:0]  wgt_ctl;
  logic [215:0] bottom_sums;
  logic [63:0]  act_out_r0_c0;
  logic [63:0]  act_out_r0_c1;
  logic [63:0]  act_out_r0_c2;
  logic [63:0]  act_out_r1_c0;
  logic [63:0]  act_out_r1_c1;
  logic [63:0]  act_out_r1_c2;
  logic [63:0]  act_skip_out_r0_c0;
  logic [63:0]  act_skip_out_r0_c1;
  logic [63:0]  act_skip_out_r0_c2;
  logic [63:0]  act_skip_out_r1_c0;
  logic [63:0]  act_skip_out_r1_c1;
  logic [63:0]  act_skip_out_r1_c2;
  logic [23:0]  wgt_out_r0_c0;
  logic [23:0]  wgt_out_r0_c1;
  logic [23:0]  wgt_out_r0_c2;
  logic [8:0]   wgt_ctl_out_r0_c0;
  logic [8:0]   wgt_ctl_out_r0_c1;
  logic [8:0]   wgt_ctl_out_r0_c2;
  logic [71:0]  sum_out_r0_c0;
  logic [71:0]  sum_out_r0_c1;
  logic [71:0]  sum_out_r0_c2;
  logic [3:0]   scan_out_r0_c0;
  logic [3:0]   scan_out_r0_c1;
  logic [3:0]   scan_out_r0_c2;
  logic [3:0]   scan_out_r1_c0;
  logic [3:0]   scan_out_r1_c1;
  logic [3:0]   scan_out_r1_c2;

  // Drain columns
  logic [7:0]   drain_start;
  logic [3:0]   drain_slot;
  logic         drain_accumulate;
  logic         drain_emit;
  logic [7:0]   drain_read;
  logic         engine_read;
  logic [7:0]   engine_address;
  logic [191:0] read_sum;
  logic [7:0]   read_corrected;
  logic [7:0]   read_uncorrectable;
  // Pass ends of logical columns 0 to 6 have no load
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   drain_done;
  logic [7:0]   drain_done_emit;
  logic [3:0]   drain_done_slot [8];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   inj_done;

  // Resets
  sa_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  sa_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n_sync)
  );

  sa_host u_host (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n_sync),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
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

  sa_pass_seq u_pass_seq (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_k           (pass_k),
    .pass_act_bank    (pass_act_bank),
    .pass_act_start   (pass_act_start),
    .pass_wgt_bank    (pass_wgt_bank),
    .pass_wgt_start   (pass_wgt_start),
    .pass_slot        (pass_slot),
    .pass_accumulate  (pass_accumulate),
    .pass_emit        (pass_emit),
    .pass_reads_done  (pass_reads_done),
    .pass_drained     (pass_drained),
    .engine_idle      (engine_idle),
    .st_busy          (st_busy),
    .st_launch        (st_launch),
    .act_rd_en        (act_rd_en),
    .act_rd_bank      (act_rd_bank),
    .act_rd_addr      (act_rd_addr),
    .wgt_rd_en        (wgt_rd_en),
    .wgt_rd_bank      (wgt_rd_bank),
    .wgt_rd_addr      (wgt_rd_addr),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .drain_start      (drain_start),
    .drain_slot       (drain_slot),
    .drain_accumulate (drain_accumulate),
    .drain_emit       (drain_emit),
    .take_prev        (take_prev),
    .col_enable       (col_enable),
    .drain_shift      (drain_shift)
  );

  sa_col_map u_col_map (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .fault_col    (fault_col),
    .st_busy      (st_busy),
    .st_test_run  (st_test_run),
    .st_check_col (st_check_col),
    .col_bypass   (col_bypass),
    .col_enable   (col_enable),
    .take_prev    (take_prev),
    .leave_skip   (leave_skip)
  );

  sa_act_feeder u_act_feeder (
    .clk         (clk),
    .st_busy     (st_busy),
    .act_rd_data (act_rd_data),
    .st_act      (st_act),
    .act_rows    (act_rows)
  );

  sa_wgt_feeder u_wgt_feeder (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .st_busy     (st_busy),
    .wgt_rd_data (wgt_rd_data),
    .st_wgt      (st_wgt),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last),
    .take_prev   (take_prev),
    .col_enable  (col_enable),
    .wgt         (wgt),
    .wgt_ctl     (wgt_ctl)
  );

  // Array, tile row r0 north, column c0 west. Unused east and south outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  sa_tile u_tile_r0_c0 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({scan_out_r0_c0[2], scan_in[1], scan_out_r0_c0[0], scan_in[0]}),
    .scan_out     (scan_out_r0_c0),
    .act_in       (act_rows[63:0]),
    .act_skip_in  (act_rows[63:0]),
    .act_out      (act_out_r0_c0),
    .act_skip_out (act_skip_out_r0_c0),
    .wgt_in       (wgt[23:0]),
    .wgt_ctl_in   (wgt_ctl[8:0]),
    .sum_in       (72'd0),
    .drain_shift  (drain_shift[2:0]),
    .col_bypass   (col_bypass[2:0]),
    .col_enable   (col_enable[2:0]),
    .wgt_out      (wgt_out_r0_c0),
    .wgt_ctl_out  (wgt_ctl_out_r0_c0),
    .sum_out      (sum_out_r0_c0)
  );

  sa_tile u_tile_r0_c1 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({scan_out_r0_c1[2], scan_in[3], scan_out_r0_c1[0], scan_in[2]}),
    .scan_out     (scan_out_r0_c1),
    .act_in       (act_out_r0_c0),
    .act_skip_in  (act_skip_out_r0_c0),
    .act_out      (act_out_r0_c1),
    .act_skip_out (act_skip_out_r0_c1),
    .wgt_in       (wgt[47:24]),
    .wgt_ctl_in   (wgt_ctl[17:9]),
    .sum_in       (72'd0),
    .drain_shift  (drain_shift[5:3]),
    .col_bypass   (col_bypass[5:3]),
    .col_enable   (col_enable[5:3]),
    .wgt_out      (wgt_out_r0_c1),
    .wgt_ctl_out  (wgt_ctl_out_r0_c1),
    .sum_out      (sum_out_r0_c1)
  );

  sa_tile u_tile_r0_c2 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({scan_out_r0_c2[2], scan_in[5], scan_out_r0_c2[0], scan_in[4]}),
    .scan_out     (scan_out_r0_c2),
    .act_in       (act_out_r0_c1),
    .act_skip_in  (act_skip_out_r0_c1),
    .act_out      (act_out_r0_c2),
    .act_skip_out (act_skip_out_r0_c2),
    .wgt_in       (wgt[71:48]),
    .wgt_ctl_in   (wgt_ctl[26:18]),
    .sum_in       (72'd0),
    .drain_shift  (drain_shift[8:6]),
    .col_bypass   (col_bypass[8:6]),
    .col_enable   (col_enable[8:6]),
    .wgt_out      (wgt_out_r0_c2),
    .wgt_ctl_out  (wgt_ctl_out_r0_c2),
    .sum_out      (sum_out_r0_c2)
  );

  sa_tile u_tile_r1_c0 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({scan_out_r1_c0[2], scan_in[7], scan_out_r1_c0[0], scan_in[6]}),
    .scan_out     (scan_out_r1_c0),
    .act_in       (act_rows[127:64]),
    .act_skip_in  (act_rows[127:64]),
    .act_out      (act_out_r1_c0),
    .act_skip_out (act_skip_out_r1_c0),
    .wgt_in       (wgt_out_r0_c0),
    .wgt_ctl_in   (wgt_ctl_out_r0_c0),
    .sum_in       (sum_out_r0_c0),
    .drain_shift  (drain_shift[2:0]),
    .col_bypass   (col_bypass[2:0]),
    .col_enable   (col_enable[2:0]),
    .wgt_out      (),
    .wgt_ctl_out  (),
    .sum_out      (bottom_sums[71:0])
  );

  sa_tile u_tile_r1_c1 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({scan_out_r1_c1[2], scan_in[9], scan_out_r1_c1[0], scan_in[8]}),
    .scan_out     (scan_out_r1_c1),
    .act_in       (act_out_r1_c0),
    .act_skip_in  (act_skip_out_r1_c0),
    .act_out      (act_out_r1_c1),
    .act_skip_out (act_skip_out_r1_c1),
    .wgt_in       (wgt_out_r0_c1),
    .wgt_ctl_in   (wgt_ctl_out_r0_c1),
    .sum_in       (sum_out_r0_c1),
    .drain_shift  (drain_shift[5:3]),
    .col_bypass   (col_bypass[5:3]),
    .col_enable   (col_enable[5:3]),
    .wgt_out      (),
    .wgt_ctl_out  (),
    .sum_out      (bottom_sums[143:72])
  );

  sa_tile u_tile_r1_c2 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({scan_out_r1_c2[2], scan_in[11], scan_out_r1_c2[0], scan_in[10]}),
    .scan_out     (scan_out_r1_c2),
    .act_in       (act_out_r1_c1),
    .act_skip_in  (act_skip_out_r1_c1),
    .act_out      (act_out_r1_c2),
    .act_skip_out (act_skip_out_r1_c2),
    .wgt_in       (wgt_out_r0_c2),
    .wgt_ctl_in   (wgt_ctl_out_r0_c2),
    .sum_in       (sum_out_r0_c2),
    .drain_shift  (drain_shift[8:6]),
    .col_bypass   (col_bypass[8:6]),
    .col_enable   (col_enable[8:6]),
    .wgt_out      (),
    .wgt_ctl_out  (),
    .sum_out      (bottom_sums[215:144])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Drain columns, one per logical column and its partial-sum macro
  for (genvar column = 0; column < 8; column++) begin : g_drain
    sa_drain_column #(
      .LANE (3'(column))
    ) u_drain_column (
      .clk                (clk),
      .rst_n              (rst_n_sync),
      .start              (drain_start[column]),
      .start_slot         (drain_slot),
      .start_accumulate   (drain_accumulate),
      .start_emit         (drain_emit),
      .sum_own            (bottom_sums[24 * column +: 24]),
      .sum_next           (bottom_sums[24 * column + 24 +: 24]),
      .take_next          (take_prev[column + 1]),
      .drain_read         (drain_read[column]),
      .engine_read        (engine_read),
      .engine_address     (engine_address),
      .read_sum           (read_sum[24 * column +: 24]),
      .read_corrected     (read_corrected[column]),
      .read_uncorrectable (read_uncorrectable[column]),
      .done               (drain_done[column]),
      .done_emit          (drain_done_emit[column]),
      .done_slot          (drain_done_slot[column]),
      .inj_valid          (inj_psum_valid),
      .inj_lane           (inj_psum_lane),
      .inj_mask           (inj_psum_mask),
      .inj_done           (inj_done[column])
    );
  end

  // Logical column 7 writes last, so its done marks the pass drained
  assign pass_drained = drain_done[7];
  assign inj_psum_done = inj_done != 8'd0;

  sa_out_engine u_out_engine (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .drained            (drain_done[7]),
    .drained_emit       (drain_done_emit[7]),
    .drained_slot       (drain_done_slot[7]),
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

  sa_selftest u_selftest (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .st_start       (st_start),
    .fault_col      (fault_col),
    .st_busy        (st_busy),
    .st_done        (st_done),
    .st_result      (st_result),
    .st_map_wr      (st_map_wr),
    .st_map_col     (st_map_col),
    .st_sig_column  (st_sig_column),
    .st_signature   (st_signature),
    .st_act_sig_in  (st_act_sig_in),
    .st_act_sig_out (st_act_sig_out),
    .st_test_run    (st_test_run),
    .st_check_col   (st_check_col),
    .st_launch      (st_launch),
    .st_act         (st_act),
    .st_wgt         (st_wgt),
    .act_rows       (act_rows),
    .act_leave      ({act_out_r1_c2, act_out_r0_c2}),
    .act_leave_skip ({act_skip_out_r1_c2, act_skip_out_r0_c2}),
    .leave_skip     (leave_skip),
    .bottom_sums    (bottom_sums),
    .drain_shift    (drain_shift)
  );

  // Scan chains
  // Chains 0 to 11 each enter a tile at its segment 0 or 2 and leave it after
  // the next segment, whose pins are neighbours on the tile's north edge. The
  // layout stitches the top's own flops between the tile and scan_out, and
  // chains 12 to 15 carry only those flops.
  assign scan_out[0] = scan_out_r0_c0[1];
  assign scan_out[1] = scan_out_r0_c0[3];
  assign scan_out[2] = scan_out_r0_c1[1];
  assign scan_out[3] = scan_out_r0_c1[3];
  assign scan_out[4] = scan_out_r0_c2[1];
  assign scan_out[5] = scan_out_r0_c2[3];
  assign scan_out[6] = scan_out_r1_c0[1];
  assign scan_out[7] = scan_out_r1_c0[3];
  assign scan_out[8] = scan_out_r1_c1[1];
  assign scan_out[9] = scan_out_r1_c1[3];
  assign scan_out[10] = scan_out_r1_c2[1];
  assign scan_out[11] = scan_out_r1_c2[3];
  assign scan_out[15:12] = '0;

endmodule
