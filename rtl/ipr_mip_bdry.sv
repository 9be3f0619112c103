// MIP boundary reduction and input vector, with the references held for the upsampler.
module ipr_mip_bdry
  import ipr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // reference bundle from refs
  input  logic                  bundle_valid,
  input  pblk_t                 bundle_pblk,
  input  ref_line_t             ref_above,
  input  ref_line_t             ref_left,
  output logic                  mip_bundle_ready,

  // product job to mip_mac
  output logic                  job_valid,
  input  logic                  job_ready,
  output logic [1:0]            job_size_id,
  output logic [4:0]            job_mode,
  output logic                  job_transpose,
  output logic [7:0][10:0]      job_p,             // signed, sampled three edges after the handshake
  output logic [9:0]            job_ptemp0,        // sampled with job_p

  // held block to mip_ups
  output logic                  blk_held,
  output logic [2:0]            blk_log2w,
  output logic [2:0]            blk_log2h,
  output sample_t [63:0]        blk_top,           // refT at full resolution
  output sample_t [7:0]         blk_left,          // refL at the last row of each band
  input  logic                  blk_release
);

  // BLOCK REGISTERS

  logic           held;
  logic [7:0][3:0] quad_pass;                      // one-hot pass in the quad stage, a copy for each quad
  logic [7:0]     quad_bundle;                     // copies of mip_bundle_ready for each quad
  logic [3:0]     sum_pass;                        // one-hot pass in the sum stage
  logic [3:0]     last_pass;                       // one-hot
  logic           job_pending;                     // job not yet offered to mip_mac
  logic           job_fired;                       // handshake at the last edge
  logic [2:0]     log2w;
  logic [2:0]     log2h;
  logic [1:0]     size_id;
  logic [4:0]     mode;
  logic           transpose;
  logic [1:0][4:0] side_select;                    // one-hot log2 of the samples per reduced value
  sample_t [63:0] top;
  sample_t [63:0] left;
  sample_t [3:0]  reduced_top;
  sample_t [3:0]  reduced_left;

  // TAKE

  logic       take;
  logic [1:0] take_size_id;
  logic [2:0] take_log2b;                          // log2 of the boundary size
  logic [2:0] take_log2_long;

  assign take = bundle_valid & mip_bundle_ready & (bundle_pblk.kind == KIND_MIP);

  logic take_narrow;                               // 4 wide or 4 high
  logic take_eight;                                // 8x8

  assign take_narrow = bundle_pblk.log2w == 3'd2 || bundle_pblk.log2h == 3'd2;
  assign take_eight = bundle_pblk.log2w == 3'd3 && bundle_pblk.log2h == 3'd3;

  always_comb begin
    if (bundle_pblk.log2w == 3'd2 && bundle_pblk.log2h == 3'd2) begin
      take_size_id = 2'd0;
    end else if (take_narrow || take_eight) begin
      take_size_id = 2'd1;
    end else begin
      take_size_id = 2'd2;
    end
    take_log2b = (take_size_id == 2'd0) ? 3'd1 : 3'd2;
    take_log2_long = (bundle_pblk.log2w > bundle_pblk.log2h) ? bundle_pblk.log2w : bundle_pblk.log2h;
  end

  // CLOCK GATES

  logic       unit_enable;
  logic       unit_clk;
  logic       block_clk;
  logic       quad_clk;
  logic       reduced_clk;
  logic [3:0] top_clk;
  logic [3:0] left_clk;
  logic [3:0] top_load;
  logic [3:0] left_load;

  assign unit_enable = rst | take | (|quad_pass[0]) | (|sum_pass) | job_valid | job_pending | job_fired
                     | blk_release | (!held & !mip_bundle_ready);

  ipr_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  ipr_clock_gate u_block_gate (
    .clk     (unit_clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  ipr_clock_gate u_quad_gate (
    .clk     (unit_clk),
    .en      (take | (|quad_pass[0])),
    .test_en (scan_en),
    .gclk    (quad_clk)
  );

  ipr_clock_gate u_reduced_gate (
    .clk     (unit_clk),
    .en      (|sum_pass),
    .test_en (scan_en),
    .gclk    (reduced_clk)
  );

  // the reference lines load in quarters, only as far as the block reaches
  for (genvar q = 0; q < 4; q++) begin : g_line_gate
    assign top_load[q] = take & ((q == 0) || (bundle_pblk.log2w > 3'd4 && q < 2) || bundle_pblk.log2w == 3'd6);
    assign left_load[q] = take & ((q == 0) || (bundle_pblk.log2h > 3'd4 && q < 2) || bundle_pblk.log2h == 3'd6);

    ipr_clock_gate u_top_gate (
      .clk     (unit_clk),
      .en      (top_load[q]),
      .test_en (scan_en),
      .gclk    (top_clk[q])
    );

    ipr_clock_gate u_left_gate (
      .clk     (unit_clk),
      .en      (left_load[q]),
      .test_en (scan_en),
      .gclk    (left_clk[q])
    );

    sample_t [15:0] top_quarter;
    sample_t [15:0] left_quarter;

    always_ff @(posedge top_clk[q]) begin
      top_quarter <= ref_above[16 * q + 1 +: 16];
    end

    always_ff @(posedge left_clk[q]) begin
      left_quarter <= ref_left[16 * q + 1 +: 16];
    end

    assign top[16 * q +: 16] = top_quarter;
    assign left[16 * q +: 16] = left_quarter;
  end

  // CONTROL

  // A 64-sample side takes four passes, so the job is offered one pass late to keep the input
  // vector ready by the edge at which mip_mac samples it, three edges after the handshake.
  // The next bundle may be taken at that edge, once mip_ups has released the block.
  logic ready_next;

  assign ready_next = (!held | blk_release) & !job_valid & !job_pending & !job_fired;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      held <= 1'b0;
      mip_bundle_ready <= 1'b0;
      quad_pass <= '0;
      quad_bundle <= '0;
      sum_pass <= '0;
      job_valid <= 1'b0;
      job_pending <= 1'b0;
      job_fired <= 1'b0;
    end else begin
      if (take) begin
        held <= 1'b1;
        mip_bundle_ready <= 1'b0;
        quad_bundle <= '0;
        quad_pass <= {8{(take_log2_long > 3'd4) ? 4'b0010 : 4'b0000}};
        sum_pass <= 4'b0001;
        job_valid <= take_log2_long != 3'd6;
        job_pending <= take_log2_long == 3'd6;
        job_fired <= 1'b0;
      end else begin
        if (blk_release) begin
          held <= 1'b0;
        end
        mip_bundle_ready <= ready_next;
        quad_bundle <= {8{ready_next}};
        sum_pass <= quad_pass[0];
        for (int c = 0; c < 8; c++) begin
          if ((quad_pass[c] & last_pass) != 4'd0) begin
            quad_pass[c] <= '0;
          end else begin
            quad_pass[c] <= {quad_pass[c][2:0], 1'b0};
          end
        end
        job_fired <= job_valid & job_ready;
        if (job_pending) begin
          job_valid <= 1'b1;
          job_pending <= 1'b0;
        end else if (job_ready) begin
          job_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge block_clk) begin
    log2w <= bundle_pblk.log2w;
    log2h <= bundle_pblk.log2h;
    size_id <= take_size_id;
    mode <= bundle_pblk.mode[4:0];
    transpose <= bundle_pblk.transpose;
    side_select[0] <= 5'b00001 << (bundle_pblk.log2w - take_log2b);
    side_select[1] <= 5'b00001 << (bundle_pblk.log2h - take_log2b);
    case (take_log2_long)
      3'd6:    last_pass <= 4'b1000;
      3'd5:    last_pass <= 4'b0010;
      default: last_pass <= 4'b0001;
    endcase
  end

  // REDUCTION

  // Each pass sums a window of 16 samples per side in two stages: quads of four samples, then the
  // sums of 8 and 16 and the rounding. Pass 0 takes its window from the bundle in the cycle of the
  // take, so the last reduced value is written r + 1 edges after the take for r passes. A side of
  // 32 gives two reduced values a pass, a side of 64 one, and shorter sides all of theirs in pass 0,
  // pairs straight from the captured line. Every sum carries its own rounding offset.
  sample_t [1:0][63:0] side_line;
  sample_t [1:0][15:0] side_bundle;
  sample_t [1:0][3:0]  side_value;
  logic [1:0][3:0]     side_write;

  assign side_line[0] = top;
  assign side_line[1] = left;
  assign side_bundle[0] = ref_above[16:1];
  assign side_bundle[1] = ref_left[16:1];

  for (genvar side = 0; side < 2; side++) begin : g_side
    sample_t [15:0]   window;
    logic [3:0][11:0] next_quad;
    logic [3:0][11:0] quad_sum;                    // plus 2
    logic [3:0][10:0] pair_sum;                    // plus 1
    logic [1:0][12:0] octet_sum;                   // plus 4
    logic [13:0]      window_sum;                  // plus 8

    // quad stage
    always_comb begin
      for (int i = 0; i < 16; i++) begin
        window[i] = side_bundle[side][i] & {10{quad_bundle[4 * side + i / 4]}};
        for (int q = 1; q < 4; q++) begin
          window[i] = window[i] | (side_line[side][16 * q + i] & {10{quad_pass[4 * side + i / 4][q]}});
        end
      end
      for (int i = 0; i < 4; i++) begin
        next_quad[i] = {2'b00, window[4 * i]} + {2'b00, window[4 * i + 1]} + {2'b00, window[4 * i + 2]}
                     + {2'b00, window[4 * i + 3]} + 12'd2;
      end
    end

    always_ff @(posedge quad_clk) begin
      quad_sum <= next_quad;
    end

    // sum stage
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        pair_sum[i] = {1'b0, side_line[side][2 * i]} + {1'b0, side_line[side][2 * i + 1]} + 11'd1;
      end
      for (int i = 0; i < 2; i++) begin
        octet_sum[i] = {1'b0, quad_sum[2 * i]} + {1'b0, quad_sum[2 * i + 1]};
      end
      window_sum = {2'b00, quad_sum[0]} + {2'b00, quad_sum[1]} + {2'b00, quad_sum[2]} + {2'b00, quad_sum[3]};
      for (int g = 0; g < 4; g++) begin
        side_value[side][g] = ({10{side_select[side][0]}} & side_line[side][g])
                            | ({10{side_select[side][1]}} & pair_sum[g][10:1])
                            | ({10{side_select[side][2]}} & quad_sum[g][11:2])
                            | ({10{side_select[side][3]}} & octet_sum[g % 2][12:3])
                            | ({10{side_select[side][4]}} & window_sum[13:4]);
        side_write[side][g] = ((|side_select[side][2:0]) & sum_pass[0])
                            | (side_select[side][3] & sum_pass[g / 2])
                            | (side_select[side][4] & sum_pass[g]);
      end
    end
  end

  always_ff @(posedge reduced_clk) begin
    for (int g = 0; g < 4; g++) begin
      if (side_write[0][g]) begin
        reduced_top[g] <= side_value[0][g];
      end
      if (side_write[1][g]) begin
        reduced_left[g] <= side_value[1][g];
      end
    end
  end

  // INPUT VECTOR

  sample_t [7:0] ptemp;

  always_comb begin
    if (size_id == 2'd0) begin
      ptemp[1:0] = transpose ? reduced_left[1:0] : reduced_top[1:0];
      ptemp[3:2] = transpose ? reduced_top[1:0] : reduced_left[1:0];
      ptemp[7:4] = '0;
    end else begin
      ptemp[3:0] = transpose ? reduced_left : reduced_top;
      ptemp[7:4] = transpose ? reduced_top : reduced_left;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (size_id == 2'd2) begin
        job_p[i] = (i < 7) ? {1'b0, ptemp[(i + 1) % 8]} - {1'b0, ptemp[0]} : '0;
      end else if (i == 0) begin
        job_p[i] = 11'd512 - {1'b0, ptemp[0]};
      end else if (i < 4 || size_id == 2'd1) begin
        job_p[i] = {1'b0, ptemp[i]} - {1'b0, ptemp[0]};
      end else begin
        job_p[i] = '0;
      end
    end
  end

  assign job_ptemp0 = ptemp[0];
  assign job_size_id = size_id;
  assign job_mode = mode;
  assign job_transpose = transpose;

  // BLOCK TO UPSAMPLER

  logic [2:0] left_step;                           // log2 of the vertical upsampling factor

  assign left_step = log2h - ((size_id == 2'd2) ? 3'd3 : 3'd2);

  logic [7:0][5:0] left_index;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      left_index[n] = 6'(((n + 1) << left_step) - 1);
      blk_left[n] = left[left_index[n]];
    end
  end

  assign blk_held = held;
  assign blk_log2w = log2w;
  assign blk_log2h = log2h;
  assign blk_top = top;

  // ASSERTIONS

  // blk_release reads mip_ups's stage registers, which load in every cycle of scan shift
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && held));
      assert (!(take && (job_valid || job_pending || job_fired)));
    end
    if (!rst && !scan_en) begin
      assert (!(blk_release && !held));
    end
  end

endmodule
