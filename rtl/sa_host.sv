// Host side of the array: register port, descriptor queue, pass scheduling, stream input and
// the SEC-DED activation and weight buffers that the engine reads.

module sa_host (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  // The scan controls are used once the flow inserts the scan chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  // Stream input
  input  logic [127:0] s_axis_tdata,
  input  logic [10:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         irq,

  // Pass issue
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic [8:0]   pass_k,
  output logic         pass_act_bank,
  output logic [7:0]   pass_act_start,
  output logic         pass_wgt_bank,
  output logic [7:0]   pass_wgt_start,
  output logic [3:0]   pass_slot,
  output logic         pass_accumulate,
  output logic         pass_emit,

  // Pass progress
  input  logic         pass_reads_done,
  input  logic         pass_drained,
  input  logic         slot_done,
  input  logic [3:0]   slot_done_id,
  input  logic         engine_idle,

  // Buffer reads
  input  logic         act_rd_en,
  input  logic         act_rd_bank,
  input  logic [7:0]   act_rd_addr,
  output logic [127:0] act_rd_data,
  input  logic         wgt_rd_en,
  input  logic         wgt_rd_bank,
  input  logic [7:0]   wgt_rd_addr,
  output logic [63:0]  wgt_rd_data,

  // Partial-sum ECC
  input  logic [3:0]   psum_corr_count,
  input  logic [3:0]   psum_unc_count,
  output logic         inj_psum_valid,
  output logic [2:0]   inj_psum_lane,
  output logic [29:0]  inj_psum_mask,
  input  logic         inj_psum_done,

  // Self-test and fault map
  output logic         st_start,
  input  logic         st_busy,
  input  logic         st_done,
  input  logic [17:0]  st_result,
  input  logic         st_map_wr,
  input  logic [3:0]   st_map_col,
  output logic [3:0]   fault_col,
  output logic         map_valid,
  output logic [3:0]   st_sig_column,
  input  logic [23:0]  st_signature,
  input  logic [31:0]  st_act_sig_in,
  input  logic [31:0]  st_act_sig_out
);

  // Register crossing
  logic         cross_req;
  logic         cross_we;
  logic [7:0]   cross_addr;
  logic [34:0]  cross_data;
  logic         cross_ack;
  logic [31:0]  cross_rdata;

  // Queue and scheduler
  logic         desc_push;
  logic [34:0]  desc_data;
  logic         desc_rejected;
  logic         desc_full;
  logic [2:0]   queue_free;
  logic         head_valid;
  logic         head_release_act;
  logic         head_release_wgt;
  logic         issue;
  logic [7:0]   bank_states;
  logic [15:0]  slot_pending;
  logic [1:0]   act_empty;
  logic [1:0]   wgt_empty;

  // Stream loads and buffer writes
  logic         load_start;
  logic         load_start_target;
  logic         load_start_bank;
  logic         load_done;
  logic         load_abort;
  logic         load_end_target;
  logic         load_end_bank;
  logic         write_act;
  logic         write_wgt;
  logic         write_bank;
  logic [7:0]   write_addr;
  logic [155:0] write_data;

  // Error injection and counts
  logic         inject_act;
  logic         inject_wgt;
  logic [2:0]   inject_lane;
  logic [38:0]  inject_mask;
  logic         inject_act_done;
  logic         inject_wgt_done;
  logic [2:0]   act_corr_count;
  logic [2:0]   act_unc_count;
  logic [1:0]   wgt_corr_count;
  logic [1:0]   wgt_unc_count;

  sa_reg_bridge u_reg_bridge (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_data  (cross_data),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  sa_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .cross_req        (cross_req),
    .cross_we         (cross_we),
    .cross_addr       (cross_addr),
    .cross_data       (cross_data),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata),
    .desc_push        (desc_push),
    .desc_data        (desc_data),
    .desc_rejected    (desc_rejected),
    .desc_full        (desc_full),
    .queue_free       (queue_free),
    .issue            (issue),
    .bank_states      (bank_states),
    .slot_pending     (slot_pending),
    .engine_idle      (engine_idle),
    .pass_drained     (pass_drained),
    .slot_done        (slot_done),
    .psum_corr_count  (psum_corr_count),
    .psum_unc_count   (psum_unc_count),
    .st_start         (st_start),
    .st_busy          (st_busy),
    .st_done          (st_done),
    .st_result        (st_result),
    .st_map_wr        (st_map_wr),
    .st_map_col       (st_map_col),
    .st_sig_column    (st_sig_column),
    .st_signature     (st_signature),
    .st_act_sig_in    (st_act_sig_in),
    .st_act_sig_out   (st_act_sig_out),
    .fault_col        (fault_col),
    .map_valid        (map_valid),
    .irq              (irq),
    .inject_act       (inject_act),
    .inject_wgt       (inject_wgt),
    .inject_psum      (inj_psum_valid),
    .inject_lane      (inject_lane),
    .inject_mask      (inject_mask),
    .inject_act_done  (inject_act_done),
    .inject_wgt_done  (inject_wgt_done),
    .inject_psum_done (inj_psum_done),
    .packet_overflow  (load_abort),
    .act_corr_count   (act_corr_count),
    .act_unc_count    (act_unc_count),
    .wgt_corr_count   (wgt_corr_count),
    .wgt_unc_count    (wgt_unc_count)
  );

  assign inj_psum_lane = inject_lane;
  assign inj_psum_mask = inject_mask[29:0];

  sa_desc_queue u_desc_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             (desc_push),
    .push_data        (desc_data),
    .rejected         (desc_rejected),
    .full             (desc_full),
    .free             (queue_free),
    .pop              (issue),
    .head_valid       (head_valid),
    .head_k           (pass_k),
    .head_act_start   (pass_act_start),
    .head_wgt_start   (pass_wgt_start),
    .head_act_bank    (pass_act_bank),
    .head_wgt_bank    (pass_wgt_bank),
    .head_slot        (pass_slot),
    .head_accumulate  (pass_accumulate),
    .head_emit        (pass_emit),
    .head_release_act (head_release_act),
    .head_release_wgt (head_release_wgt)
  );

  sa_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_act_bank     (pass_act_bank),
    .head_wgt_bank     (pass_wgt_bank),
    .head_slot         (pass_slot),
    .head_emit         (pass_emit),
    .head_release_act  (head_release_act),
    .head_release_wgt  (head_release_wgt),
    .map_valid         (map_valid),
    .st_busy           (st_busy),
    .st_start          (st_start),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .issue             (issue),
    .pass_reads_done   (pass_reads_done),
    .slot_done         (slot_done),
    .slot_done_id      (slot_done_id),
    .load_start        (load_start),
    .load_start_target (load_start_target),
    .load_start_bank   (load_start_bank),
    .load_done         (load_done),
    .load_abort        (load_abort),
    .load_end_target   (load_end_target),
    .load_end_bank     (load_end_bank),
    .act_empty         (act_empty),
    .wgt_empty         (wgt_empty),
    .bank_states       (bank_states),
    .slot_pending      (slot_pending)
  );

  sa_stream_in u_stream_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .act_empty         (act_empty),
    .wgt_empty         (wgt_empty),
    .load_start        (load_start),
    .load_start_target (load_start_target),
    .load_start_bank   (load_start_bank),
    .load_done         (load_done),
    .load_abort        (load_abort),
    .load_end_target   (load_end_target),
    .load_end_bank     (load_end_bank),
    .inject_act        (inject_act),
    .inject_wgt        (inject_wgt),
    .inject_lane       (inject_lane),
    .inject_mask       (inject_mask),
    .inject_act_done   (inject_act_done),
    .inject_wgt_done   (inject_wgt_done),
    .write_act         (write_act),
    .write_wgt         (write_wgt),
    .write_bank        (write_bank),
    .write_addr        (write_addr),
    .write_data        (write_data)
  );

  sa_act_buffer u_act_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write               (write_act),
    .write_bank          (write_bank),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .read                (act_rd_en),
    .read_bank           (act_rd_bank),
    .read_addr           (act_rd_addr),
    .read_data           (act_rd_data),
    .corrected_count     (act_corr_count),
    .uncorrectable_count (act_unc_count)
  );

  sa_wgt_buffer u_wgt_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write               (write_wgt),
    .write_bank          (write_bank),
    .write_addr          (write_addr),
    .write_data          (write_data[77:0]),
    .read                (wgt_rd_en),
    .read_bank           (wgt_rd_bank),
    .read_addr           (wgt_rd_addr),
    .read_data           (wgt_rd_data),
    .corrected_count     (wgt_corr_count),
    .uncorrectable_count (wgt_unc_count)
  );

endmodule
