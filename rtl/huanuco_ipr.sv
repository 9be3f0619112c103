// Luma MIP and ISP prediction and reconstruction block of one decoder pipe.
module huanuco_ipr
  import ipr_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         cmd_in_valid,
  output logic         cmd_in_ready,
  input  logic [63:0]  cmd_in_data,

  input  logic         res_in_valid,
  output logic         res_in_ready,
  input  logic [127:0] res_in_data,

  output logic         rec_out_valid,
  input  logic         rec_out_ready,
  output logic [111:0] rec_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // RESET
  // One registered copy of the reset per unit to keep each copy's fanout low.
  logic rst_cmd;
  logic rst_seq;
  logic rst_refs;
  logic rst_mip;
  logic rst_ang;
  logic rst_recon;

  always_ff @(posedge core_clk) begin
    rst_cmd <= !rst_n;
    rst_seq <= !rst_n;
    rst_refs <= !rst_n;
    rst_mip <= !rst_n;
    rst_ang <= !rst_n;
    rst_recon <= !rst_n;
  end

  // INTERNAL CHANNELS
  logic        cu_valid;
  logic        cu_ready;
  cu_hdr_t     cu;

  logic        pblk_valid;
  logic        pblk_ready;
  pblk_t       pblk;
  logic        pblk_next;
  logic [12:0] pblk_read;
  logic        ctu_retiring;
  logic        ctu_armed;
  logic        ctu_flushed;

  logic        bundle_valid;
  pblk_t       bundle_pblk;
  ref_line_t   ref_above;
  ref_line_t   ref_left;
  logic        mip_bundle_ready;
  logic        ang_bundle_ready;

  logic        rblk_valid;
  logic        rblk_ready;
  rblk_t       rblk;

  logic        mip_pred_valid;
  logic        mip_pred_ready;
  beat_t       mip_pred;

  logic        ang_pred_valid;
  logic        ang_valid_next;
  logic        ang_pred_ready;
  beat_t       ang_pred;

  logic        wb_valid;
  wb_beat_t    wb;

  logic        wgt_wr_valid;
  logic [9:0]  wgt_wr_row;
  logic [63:0] wgt_wr_data;

  logic [2:0]  cfg_ctu_log2;
  logic [12:0] cfg_pic_width;
  logic [12:0] cfg_pic_height;

  // MIP engine internal
  logic                 job_valid;
  logic                 job_ready;
  logic [1:0]           job_size_id;
  logic [4:0]           job_mode;
  logic                 job_transpose;
  logic [7:0][10:0]     job_p;
  logic [9:0]           job_ptemp0;
  logic                 wgt_rd_valid;
  logic [1:0]           wgt_rd_size_id;
  logic [4:0]           wgt_rd_mode;
  logic                 wgt_rd_transpose;
  logic [2:0]           wgt_rd_row;
  logic                 wgt_rd_half;
  logic [3:0][7:0][6:0] wgt_rd_data;
  logic                 blk_held;
  logic [2:0]           blk_log2w;
  logic [2:0]           blk_log2h;
  sample_t [63:0]       blk_top;
  sample_t [7:0]        blk_left;
  logic                 blk_release;
  logic [5:0]           red_rows;
  logic                 red_rd_bank;
  logic [2:0]           red_rd_row;
  sample_t [7:0]        red_rd_data;
  logic                 red_release;

  logic        mip_busy;
  logic        mip_weights_done;
  logic        pipe_idle;
  logic        loop_issue;

  // COMMANDS AND SEQUENCING
  ipr_cmd u_cmd (
    .clk            (core_clk),
    .rst            (rst_cmd),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cmd_in_valid   (cmd_in_valid),
    .cmd_in_ready   (cmd_in_ready),
    .cmd_in_data    (cmd_in_data),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu             (cu),
    .wgt_wr_valid   (wgt_wr_valid),
    .wgt_wr_row     (wgt_wr_row),
    .wgt_wr_data    (wgt_wr_data),
    .cfg_ctu_log2   (cfg_ctu_log2),
    .cfg_pic_width  (cfg_pic_width),
    .cfg_pic_height (cfg_pic_height),
    .mip_busy       (mip_busy),
    .pipe_idle      (pipe_idle)
  );

  ipr_isp_seq u_isp_seq (
    .clk              (core_clk),
    .rst              (rst_seq),
    .scan_en          (scan_en),
    .cfg_ctu_log2     (cfg_ctu_log2),
    .cu_valid         (cu_valid),
    .cu_ready         (cu_ready),
    .cu               (cu),
    .pblk_valid       (pblk_valid),
    .pblk_ready       (pblk_ready),
    .pblk             (pblk),
    .pblk_next        (pblk_next),
    .pblk_read        (pblk_read),
    .ctu_retiring     (ctu_retiring),
    .ctu_armed        (ctu_armed),
    .ctu_flushed      (ctu_flushed),
    .rblk_valid       (rblk_valid),
    .rblk_ready       (rblk_ready),
    .rblk             (rblk),
    .wb_valid         (wb_valid),
    .wb               (wb),
    .mip_weights_done (mip_weights_done),
    .mip_busy         (mip_busy),
    .pipe_idle        (pipe_idle),
    .loop_issue       (loop_issue)
  );

  // REFERENCES
  ipr_refs u_refs (
    .clk              (core_clk),
    .rst              (rst_refs),
    .scan_en          (scan_en),
    .cfg_ctu_log2     (cfg_ctu_log2),
    .cfg_pic_width    (cfg_pic_width),
    .cfg_pic_height   (cfg_pic_height),
    .pblk_valid       (pblk_valid),
    .pblk_ready       (pblk_ready),
    .pblk             (pblk),
    .pblk_next        (pblk_next),
    .pblk_read        (pblk_read),
    .ctu_retiring     (ctu_retiring),
    .ctu_armed        (ctu_armed),
    .ctu_flushed      (ctu_flushed),
    .bundle_valid     (bundle_valid),
    .bundle_pblk      (bundle_pblk),
    .ref_above        (ref_above),
    .ref_left         (ref_left),
    .mip_bundle_ready (mip_bundle_ready),
    .ang_bundle_ready (ang_bundle_ready),
    .wb_valid         (wb_valid),
    .wb               (wb)
  );

  // MIP ENGINE
  ipr_weights u_weights (
    .clk              (core_clk),
    .rst              (rst_mip),
    .scan_en          (scan_en),
    .wgt_wr_valid     (wgt_wr_valid),
    .wgt_wr_row       (wgt_wr_row),
    .wgt_wr_data      (wgt_wr_data),
    .wgt_rd_valid     (wgt_rd_valid),
    .wgt_rd_size_id   (wgt_rd_size_id),
    .wgt_rd_mode      (wgt_rd_mode),
    .wgt_rd_transpose (wgt_rd_transpose),
    .wgt_rd_row       (wgt_rd_row),
    .wgt_rd_half      (wgt_rd_half),
    .wgt_rd_data      (wgt_rd_data)
  );

  ipr_mip_bdry u_mip_bdry (
    .clk              (core_clk),
    .rst              (rst_mip),
    .scan_en          (scan_en),
    .bundle_valid     (bundle_valid),
    .bundle_pblk      (bundle_pblk),
    .ref_above        (ref_above),
    .ref_left         (ref_left),
    .mip_bundle_ready (mip_bundle_ready),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_size_id      (job_size_id),
    .job_mode         (job_mode),
    .job_transpose    (job_transpose),
    .job_p            (job_p),
    .job_ptemp0       (job_ptemp0),
    .blk_held         (blk_held),
    .blk_log2w        (blk_log2w),
    .blk_log2h        (blk_log2h),
    .blk_top          (blk_top),
    .blk_left         (blk_left),
    .blk_release      (blk_release)
  );

  ipr_mip_mac u_mip_mac (
    .clk              (core_clk),
    .rst              (rst_mip),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_size_id      (job_size_id),
    .job_mode         (job_mode),
    .job_transpose    (job_transpose),
    .job_p            (job_p),
    .job_ptemp0       (job_ptemp0),
    .wgt_rd_valid     (wgt_rd_valid),
    .wgt_rd_size_id   (wgt_rd_size_id),
    .wgt_rd_mode      (wgt_rd_mode),
    .wgt_rd_transpose (wgt_rd_transpose),
    .wgt_rd_row       (wgt_rd_row),
    .wgt_rd_half      (wgt_rd_half),
    .wgt_rd_data      (wgt_rd_data),
    .mip_weights_done (mip_weights_done),
    .red_rows         (red_rows),
    .red_rd_bank      (red_rd_bank),
    .red_rd_row       (red_rd_row),
    .red_rd_data      (red_rd_data),
    .red_release      (red_release)
  );

  ipr_mip_ups u_mip_ups (
    .clk            (core_clk),
    .rst            (rst_mip),
    .scan_en        (scan_en),
    .blk_held       (blk_held),
    .blk_log2w      (blk_log2w),
    .blk_log2h      (blk_log2h),
    .blk_top        (blk_top),
    .blk_left       (blk_left),
    .blk_release    (blk_release),
    .red_rows       (red_rows),
    .red_rd_bank    (red_rd_bank),
    .red_rd_row     (red_rd_row),
    .red_rd_data    (red_rd_data),
    .red_release    (red_release),
    .mip_pred_valid (mip_pred_valid),
    .mip_pred_ready (mip_pred_ready),
    .mip_pred       (mip_pred)
  );

  // REGULAR PREDICTOR
  ipr_angular u_angular (
    .clk              (core_clk),
    .rst              (rst_ang),
    .scan_en          (scan_en),
    .bundle_valid     (bundle_valid),
    .bundle_pblk      (bundle_pblk),
    .ref_above        (ref_above),
    .ref_left         (ref_left),
    .ang_bundle_ready (ang_bundle_ready),
    .ang_pred_valid   (ang_pred_valid),
    .ang_valid_next   (ang_valid_next),
    .ang_pred_ready   (ang_pred_ready),
    .ang_pred         (ang_pred)
  );

  // RECONSTRUCTION
  ipr_recon u_recon (
    .clk            (core_clk),
    .rst            (rst_recon),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .res_in_valid   (res_in_valid),
    .res_in_ready   (res_in_ready),
    .res_in_data    (res_in_data),
    .rblk_valid     (rblk_valid),
    .rblk_ready     (rblk_ready),
    .rblk           (rblk),
    .mip_pred_valid (mip_pred_valid),
    .mip_pred_ready (mip_pred_ready),
    .mip_pred       (mip_pred),
    .ang_pred_valid (ang_pred_valid),
    .ang_valid_next (ang_valid_next),
    .ang_pred_ready (ang_pred_ready),
    .ang_pred       (ang_pred),
    .wb_valid       (wb_valid),
    .wb             (wb),
    .rec_out_valid  (rec_out_valid),
    .rec_out_ready  (rec_out_ready),
    .rec_out_data   (rec_out_data)
  );

  // ASSERTIONS
  // MIP loop: a sizeId 2 block released by the write-back of the last block
  // in flight shows its first prediction beat within 18 edges of its issue,
  // which is 20 edges after the residual that completed that write-back. CTU
  // starts are included. A reset or scan shift inside the window ends it.
  logic       mip_loop_pending;
  logic [4:0] mip_loop_edges;

  always_ff @(posedge core_clk) begin
    if (!rst_n || rst_seq || scan_en) begin
      mip_loop_pending <= 1'b0;
      mip_loop_edges <= 5'd0;
    end else if (loop_issue) begin
      mip_loop_pending <= 1'b1;
      mip_loop_edges <= 5'd0;
    end else if (mip_loop_pending) begin
      if (mip_pred_valid) begin
        mip_loop_pending <= 1'b0;
      end else begin
        assert (mip_loop_edges < 5'd17);
        mip_loop_edges <= mip_loop_edges + 5'd1;
      end
    end
  end

endmodule
