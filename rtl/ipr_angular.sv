// Regular intra predictor for ISP blocks: planar, DC and angular with PDPC, 8 samples a cycle.
module ipr_angular
  import ipr_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      scan_en,
  input  logic      bundle_valid,
  input  pblk_t     bundle_pblk,
  input  ref_line_t ref_above,
  input  ref_line_t ref_left,
  output logic      ang_bundle_ready,
  output logic      ang_pred_valid,
  output logic      ang_valid_next,            // ang_pred_valid after the next edge
  input  logic      ang_pred_ready,
  output beat_t     ang_pred
);

  // Angle magnitudes and invAngle, H.266 section 8.4.5.2.12, indexed by magnitude rank
  localparam int ANGLE [31] = '{0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29,
                                32, 35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512};
  localparam int INV_ANGLE [31] = '{0, 16384, 8192, 5461, 4096, 2731, 2048, 1638, 1365, 1170, 1024,
                                    910, 819, 712, 630, 565, 512, 468, 420, 364, 321, 287, 256, 224,
                                    191, 161, 128, 96, 64, 48, 32};

  // Largest window offsets of each lane over every block shape and mode (main window taps
  // reach offset + 3, at most 16). Lane 7 of a 2x4 beat reads 19 positions past lane 0.
  localparam int MAIN_REACH [8] = '{7, 8, 8, 12, 8, 10, 12, 14};
  localparam int SIDE_REACH [8] = '{0, 16, 3, 17, 4, 18, 6, 19};
  localparam int GATHER_LENGTH = 72;

  function automatic int floor_log2(input int value);
    int result;
    result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  // Wide-angle mapping, H.266 section 8.4.5.2.6, on the CU size for ISP
  function automatic int wide_mode(input logic [6:0] mode, input logic [2:0] cu_log2w, input logic [2:0] cu_log2h);
    int ratio;
    ratio = (cu_log2w > cu_log2h) ? int'(cu_log2w) - int'(cu_log2h) : int'(cu_log2h) - int'(cu_log2w);
    if (cu_log2w > cu_log2h && mode >= 7'd2 && int'(mode) < ((ratio > 1) ? 8 + 2 * ratio : 8))
      return int'(mode) + 65;
    if (cu_log2h > cu_log2w && mode <= 7'd66 && int'(mode) > ((ratio > 1) ? 60 - 2 * ratio : 60))
      return int'(mode) - 67;
    return int'(mode);
  endfunction

  function automatic int set_bits(input int value);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++)
      count += (value >> b) & 1;
    return count;
  endfunction

  typedef int angle_table_t [31];
  typedef int limit_table_t [217];

  // floor(log2(3 * invAngle - 2)) for the PDPC scale of positive angles
  function automatic angle_table_t scale_log2_table();
    angle_table_t table_out;
    for (int j = 0; j < 31; j++)
      table_out[j] = (j == 0) ? 0 : floor_log2(3 * INV_ANGLE[j] - 2);
    return table_out;
  endfunction

  // smallest k whose projected index (k * invAngle + 256) >> 9 reaches 2^side_log2,
  // entry 7 * angle index + side_log2
  function automatic limit_table_t projection_limit_table();
    limit_table_t table_out;
    for (int j = 0; j < 31; j++)
      for (int l = 0; l < 7; l++) begin
        table_out[7 * j + l] = 65;
        for (int k = 64; k >= 1; k--)
          if (j > 0 && ((k * INV_ANGLE[j] + 256) >> 9) >= (1 << l))
            table_out[7 * j + l] = k;
      end
    return table_out;
  endfunction

  // First main window position of a block, floor((du + 1) * angle / 32) for the anchor lane,
  // entry 4 * angle index + log2(du + 1); negative angles use the negated angle
  typedef int start_table_t [128];
  typedef int side_table_t [32];

  function automatic start_table_t main_start_table(input bit negative);
    start_table_t table_out;
    for (int i = 0; i < 128; i++)
      table_out[i] = 0;
    for (int j = 0; j < 31; j++)
      for (int k = 0; k < 4; k++)
        table_out[4 * j + k] = negative ? -(((ANGLE[j] << k) + 31) >> 5) : (ANGLE[j] << k) >> 5;
    return table_out;
  endfunction

  // first side window position, ((invAngle + 256) >> 9) + 1
  function automatic side_table_t side_start_table();
    side_table_t table_out;
    table_out[31] = 1;
    for (int j = 0; j < 31; j++)
      table_out[j] = ((INV_ANGLE[j] + 256) >> 9) + 1;
    return table_out;
  endfunction

  localparam angle_table_t SCALE_LOG2 = scale_log2_table();
  localparam start_table_t MAIN_START_POSITIVE = main_start_table(1'b0);
  localparam start_table_t MAIN_START_NEGATIVE = main_start_table(1'b1);
  localparam side_table_t SIDE_START = side_start_table();
  localparam limit_table_t PROJECTION_LIMIT = projection_limit_table();

  // LANE GEOMETRY
  // u is the coordinate that steps the angle (row for vertical modes), v runs along the
  // main reference. Lane offsets from lane 0 depend on the beat shape.
  function automatic int lane_du(input logic [1:0] shape, input logic vertical, input int lane);
    case (shape)
      SHAPE_8X1: return vertical ? 0 : lane;
      SHAPE_4X2: return vertical ? lane >> 2 : lane & 3;
      SHAPE_2X4: return vertical ? lane >> 1 : lane & 1;
      default:   return vertical ? lane : 0;
    endcase
  endfunction

  function automatic int lane_dv(input logic [1:0] shape, input logic vertical, input int lane);
    case (shape)
      SHAPE_8X1: return vertical ? lane : 0;
      SHAPE_4X2: return vertical ? lane & 3 : lane >> 2;
      SHAPE_2X4: return vertical ? lane & 1 : lane >> 1;
      default:   return vertical ? 0 : lane;
    endcase
  endfunction

  // lowest main reference position for a negative angle: largest u, smallest v
  function automatic int negative_anchor(input logic [1:0] shape, input logic vertical);
    case (shape)
      SHAPE_8X1: return vertical ? 0 : 7;
      SHAPE_4X2: return vertical ? 4 : 3;
      SHAPE_2X4: return vertical ? 6 : 1;
      default:   return vertical ? 7 : 0;
    endcase
  endfunction

  // BUNDLE SETUP
  logic               take;
  int                 mapped;
  int                 magnitude_index;
  logic               is_planar;
  logic               is_dc;
  logic               is_vertical;               // main reference above, also planar and DC
  logic               is_negative;
  logic signed [10:0] angle;
  logic [14:0]        inv_angle;
  logic [1:0]         shape;
  logic               pdpc_size;
  int                 scale_angular;
  logic               pdpc_left;
  logic               pdpc_top;
  logic [1:0]         pdpc_scale;
  int                 anchor;
  logic [2:0]         anchor_du;
  logic [1:0]         anchor_log2;               // log2(du + 1) of the anchor lane
  logic signed [16:0] main_init;
  logic [30:0]        tap_angle;
  logic [3:0]         gather;
  sample_t            below_left;
  sample_t            above_right;
  sample_t            above_pad;
  sample_t            left_pad;
  logic [6:0]         clamp_start;
  sample_t            clamp_value;
  sample_t [63:0]     extension;

  assign take = bundle_valid && ang_bundle_ready && bundle_pblk.kind == KIND_ISP;

  always_comb begin
    mapped = wide_mode(bundle_pblk.mode, bundle_pblk.cu_log2w, bundle_pblk.cu_log2h);
    is_planar = mapped == 0;
    is_dc = mapped == 1;
    is_negative = 1'b0;
    if (mapped < 0) begin
      magnitude_index = 16 - mapped;
    end else if (mapped < 2) begin
      magnitude_index = 0;
    end else if (mapped < 18) begin
      magnitude_index = 18 - mapped;
    end else if (mapped < 34) begin
      magnitude_index = mapped - 18;
      is_negative = mapped > 18;
    end else if (mapped < 50) begin
      magnitude_index = 50 - mapped;
      is_negative = 1'b1;
    end else begin
      magnitude_index = mapped - 50;
    end
    // A header outside the specification's mode and size ranges can give a rank past the
    // tables, so the rank is held at the last entry.
    if (magnitude_index > 30)
      magnitude_index = 30;
    is_vertical = mapped >= 34 || is_planar || is_dc;
    angle = is_negative ? -11'(ANGLE[magnitude_index]) : 11'(ANGLE[magnitude_index]);

    if (bundle_pblk.sub_log2w < 2'd2)
      shape = (bundle_pblk.sub_log2w == 2'd0) ? SHAPE_1X8 : SHAPE_2X4;
    else
      shape = (bundle_pblk.log2w == 3'd2) ? SHAPE_4X2 : SHAPE_8X1;

    // PDPC
    pdpc_size = bundle_pblk.log2w >= 3'd2 && bundle_pblk.log2h >= 3'd2;
    scale_angular = int'(is_vertical ? bundle_pblk.log2h : bundle_pblk.log2w) + 8 - SCALE_LOG2[magnitude_index];
    if (scale_angular > 2)
      scale_angular = 2;
    pdpc_left = pdpc_size && (is_planar || is_dc
                || (is_vertical && (magnitude_index == 0 || (!is_negative && scale_angular >= 0))));
    pdpc_top = pdpc_size && (is_planar || is_dc
                || (!is_vertical && (magnitude_index == 0 || (!is_negative && scale_angular >= 0))));
    if (is_planar || is_dc || magnitude_index == 0)
      pdpc_scale = 2'((4'(bundle_pblk.log2w) + 4'(bundle_pblk.log2h) - 4'd2) >> 2);
    else
      pdpc_scale = 2'(scale_angular);
    // side positions only matter where PDPC weights them, so invAngle need not wait for the scale
    inv_angle = (!is_planar && !is_dc && !is_negative) ? 15'(INV_ANGLE[magnitude_index]) : '0;

    // The main window starts at the lowest lane: lane 0, or for a negative angle the lane with
    // the largest u and v of 0. Its accumulator starts at (du + 1) * angle, du being 0, 1, 3 or 7.
    anchor = is_negative ? negative_anchor(shape, is_vertical) : 0;
    anchor_du = 3'(lane_du(shape, is_vertical, anchor));
    case (anchor_du)
      3'd1:    anchor_log2 = 2'd1;
      3'd3:    anchor_log2 = 2'd2;
      3'd7:    anchor_log2 = 2'd3;
      default: anchor_log2 = 2'd0;
    endcase
    main_init = 17'(angle) <<< anchor_log2;
    if (is_planar || is_dc)
      main_init = '0;

    // Left taps that spread wider than the windows come from the row-shifted left line: PDPC
    // left taps of vertical angles 1 to 32, and main taps of steep horizontal angles.
    gather = '0;
    if (shape == SHAPE_8X1) begin
      gather[0] = is_vertical && !is_planar && !is_dc && !is_negative && magnitude_index != 0 && magnitude_index <= 16;
      gather[2] = !is_vertical && !is_negative && ANGLE[magnitude_index] >= 73;
    end
    if (shape == SHAPE_4X2) begin
      gather[1] = is_vertical && !is_planar && !is_dc && !is_negative && magnitude_index != 0 && magnitude_index <= 16
                  && pdpc_left;
      gather[3] = !is_vertical && !is_negative && ANGLE[magnitude_index] >= 171;
    end
    tap_angle = '0;
    tap_angle[magnitude_index] = 1'b1;

    below_left = '0;
    above_right = '0;
    for (int l = 0; l <= 6; l++) begin
      if (bundle_pblk.log2h == 3'(l))
        below_left = ref_left[(1 << l) + 1];
      if (bundle_pblk.log2w == 3'(l))
        above_right = ref_above[(1 << l) + 1];
    end

    // first projected entry whose side index reaches nTbH (vertical) or nTbW
    clamp_start = 7'd64;
    clamp_value = '0;
    for (int l = 0; l <= 6; l++)
      if ((is_vertical ? bundle_pblk.log2h : bundle_pblk.log2w) == 3'(l)) begin
        clamp_start = 7'(PROJECTION_LIMIT[7 * magnitude_index + l]);
        clamp_value = is_vertical ? ref_left[1 << l] : ref_above[1 << l];
      end

    // reference lengths are nCbW + nTbW and nCbH + nTbH, two bits set at most
    above_pad = '0;
    left_pad = '0;
    for (int i = 1; i <= 128; i++)
      if (set_bits(i) <= 2) begin
        if (bundle_pblk.ref_w == 8'(i))
          above_pad = ref_above[i];
        if (bundle_pblk.ref_h == 8'(i))
          left_pad = ref_left[i];
      end
  end

  // CLOCK GATES
  logic       busy;
  logic       stall;
  logic       seq_valid;
  logic       seq_gap;
  logic       advance;
  logic       r1_valid;
  logic       r2_valid;
  logic       r3_valid;
  logic       lf_shift;
  logic [1:0] dc_phase;
  logic       blk_dc;
  logic       clk_unit;
  logic       clk_capture;
  logic       clk_left;
  logic       clk_sequence;
  logic       clk_tap;
  logic       clk_filter;
  logic       clk_pdpc;
  logic       clk_out;
  logic       clk_dc;
  logic       clk_side;
  logic       clk_above_shift;
  logic       clk_left_shift;
  logic       clk_coefficient;
  logic       clk_tap_pdpc;
  logic       clk_filter_pdpc;
  logic       clk_pdpc_terms;
  logic       blk_side_used;                     // planar or PDPC, the users of side taps
  logic       blk_pdpc;
  logic       seq_coefficient_new;               // fraction moved since the beat ahead
  logic       coefficient_load;

  // Outside planar blocks the coefficients follow the fraction bits of the main accumulator alone.
  assign coefficient_load = advance && (blk_planar || seq_coefficient_new);

  // The unit clock stops while the output waits on recon, since every register below it holds then.
  ipr_clock_gate u_gate_unit (.clk(clk), .en(rst || take || (!ang_bundle_ready && !stall)), .test_en(scan_en), .gclk(clk_unit));
  ipr_clock_gate u_gate_capture (.clk(clk_unit), .en(take), .test_en(scan_en), .gclk(clk_capture));
  ipr_clock_gate u_gate_left (.clk(clk_unit), .en(take || lf_shift), .test_en(scan_en), .gclk(clk_left));
  ipr_clock_gate u_gate_sequence (.clk(clk_unit), .en(take || advance), .test_en(scan_en), .gclk(clk_sequence));
  ipr_clock_gate u_gate_tap (.clk(clk_unit), .en(advance), .test_en(scan_en), .gclk(clk_tap));
  ipr_clock_gate u_gate_filter (.clk(clk_unit), .en(r1_valid && !stall), .test_en(scan_en), .gclk(clk_filter));
  ipr_clock_gate u_gate_pdpc (.clk(clk_unit), .en(r2_valid && !stall), .test_en(scan_en), .gclk(clk_pdpc));
  ipr_clock_gate u_gate_coefficient (.clk(clk_unit), .en(coefficient_load), .test_en(scan_en), .gclk(clk_coefficient));
  ipr_clock_gate u_gate_tap_pdpc (.clk(clk_unit), .en(advance && blk_pdpc), .test_en(scan_en), .gclk(clk_tap_pdpc));
  ipr_clock_gate u_gate_filter_pdpc (.clk(clk_unit), .en(r1_valid && !stall && blk_pdpc), .test_en(scan_en), .gclk(clk_filter_pdpc));
  ipr_clock_gate u_gate_pdpc_terms (.clk(clk_unit), .en(r2_valid && !stall && blk_pdpc), .test_en(scan_en), .gclk(clk_pdpc_terms));
  ipr_clock_gate u_gate_out (.clk(clk_unit), .en(r3_valid && !stall), .test_en(scan_en), .gclk(clk_out));
  ipr_clock_gate u_gate_dc (.clk(clk_unit), .en(blk_dc && dc_phase != 2'd0), .test_en(scan_en), .gclk(clk_dc));
  ipr_clock_gate u_gate_side (.clk(clk_unit), .en(advance && blk_side_used), .test_en(scan_en), .gclk(clk_side));
  ipr_clock_gate u_gate_above_shift (.clk(clk_unit), .en(take || (advance && (blk_vertical || blk_side_used))), .test_en(scan_en), .gclk(clk_above_shift));
  ipr_clock_gate u_gate_left_shift (.clk(clk_unit), .en(take || (advance && (!blk_vertical || blk_side_used))), .test_en(scan_en), .gclk(clk_left_shift));

  // CAPTURED REFERENCES AND BLOCK CONSTANTS
  sample_t [128:0]    above;                     // p[k-1][-1]
  sample_t [128:0]    left;                      // p[-1][k-1], shifts by rows
  logic               blk_vertical;
  logic               blk_planar;
  logic               blk_negative;
  logic [1:0]         blk_shape;
  logic [2:0]         blk_log2w;
  logic [2:0]         blk_log2h;
  logic [1:0]         blk_sub;
  logic signed [10:0] blk_angle;
  logic [14:0]        blk_inv;
  logic [2:0]         blk_anchor_du;
  logic signed [16:0] blk_main_init;
  logic               blk_pdpc_left;
  logic               blk_pdpc_top;
  logic               blk_pdpc_corner;
  logic [1:0]         blk_pdpc_scale;
  logic [3:0]         blk_gather;
  logic               blk_half_rate;             // 4-wide block reading gathered taps
  logic [30:0]        blk_tap_angle;
  sample_t            blk_corner;
  logic [7:0]         blk_main_length;
  sample_t            blk_main_pad;
  logic [6:0]         blk_clamp_start;
  sample_t            blk_clamp_value;
  sample_t            blk_below_left;
  sample_t            blk_above_right;
  logic [7:0]         blk_left_segments;         // left segments loaded at the take

  // SEGMENT LOADS
  // Entries 16s + 1 to 16s + 16 form segment s. A take loads the segments that reach into the
  // reference lengths, and the corners load with every take.
  logic [7:0] above_segment_load;
  logic [7:0] left_segment_load;
  sample_t    above_corner;
  sample_t    left_corner;

  always_comb
    for (int s = 0; s < 8; s++) begin
      above_segment_load[s] = bundle_pblk.ref_w > 8'(16 * s);
      left_segment_load[s] = bundle_pblk.ref_h > 8'(16 * s);
    end

  assign above[0] = above_corner;
  assign left[0] = left_corner;

  always_ff @(posedge clk_capture) begin
    above_corner <= ref_above[0];
    blk_vertical <= is_vertical;
    blk_planar <= is_planar;
    blk_dc <= is_dc;
    blk_negative <= is_negative;
    blk_shape <= shape;
    blk_log2w <= bundle_pblk.log2w;
    blk_log2h <= bundle_pblk.log2h;
    blk_sub <= bundle_pblk.sub_log2w;
    blk_angle <= (is_planar || is_dc) ? 11'sd0 : angle;
    blk_inv <= inv_angle;
    blk_anchor_du <= anchor_du;
    blk_main_init <= main_init;
    blk_pdpc_left <= pdpc_left;
    blk_pdpc_top <= pdpc_top;
    blk_pdpc_corner <= pdpc_size && !is_planar && !is_dc && magnitude_index == 0;
    blk_pdpc_scale <= pdpc_scale;
    blk_gather <= gather;
    blk_half_rate <= gather[1] || gather[3];
    blk_tap_angle <= tap_angle;
    blk_corner <= ref_above[0];
    blk_main_length <= is_vertical ? bundle_pblk.ref_w : bundle_pblk.ref_h;
    blk_main_pad <= is_vertical ? above_pad : left_pad;
    blk_clamp_start <= clamp_start;
    blk_clamp_value <= clamp_value;
    blk_below_left <= below_left;
    blk_above_right <= above_right;
    blk_side_used <= is_planar || pdpc_left || pdpc_top;
    blk_pdpc <= pdpc_left || pdpc_top;
    blk_left_segments <= left_segment_load;
  end

  // Negative angles extend the main line by projecting the side line. The left line stays in
  // place for them, so the projection works on the captured references.
  ipr_angular_project u_project (
    .above     (above[64:0]),
    .left      (left[64:0]),
    .vertical  (blk_vertical),
    .angle     (blk_negative ? blk_tap_angle[16:1] : 16'd0),
    .extension (extension)
  );

  // The left reference moves up one position for every row that leaves the sequence stage in
  // blocks with gathered taps, so that every lane reads its gathered taps at fixed places.
  // Only the segments loaded at the take move, so older samples enter above the reference length.
  sample_t [128:0] left_shifted;

  assign left_shifted = {left[128], left[128:1]};

  always_ff @(posedge clk_left)
    if (take)
      left_corner <= ref_left[0];
    else
      left_corner <= left_shifted[0];

  for (genvar s = 0; s < 8; s++) begin : g_segment
    logic           above_clk;
    logic           left_clk;
    sample_t [15:0] above_value;
    sample_t [15:0] left_value;

    ipr_clock_gate u_gate_above (
      .clk     (clk_unit),
      .en      (take && above_segment_load[s]),
      .test_en (scan_en),
      .gclk    (above_clk)
    );

    ipr_clock_gate u_gate_left (
      .clk     (clk_unit),
      .en      ((take && left_segment_load[s]) || (lf_shift && blk_left_segments[s])),
      .test_en (scan_en),
      .gclk    (left_clk)
    );

    always_ff @(posedge above_clk)
      above_value <= ref_above[16 * s + 16 : 16 * s + 1];

    always_ff @(posedge left_clk)
      if (take)
        left_value <= ref_left[16 * s + 16 : 16 * s + 1];
      else
        left_value <= left_shifted[16 * s + 16 : 16 * s + 1];

    assign above[16 * s + 16 : 16 * s + 1] = above_value;
    assign left[16 * s + 16 : 16 * s + 1] = left_value;
  end

  // BEAT SEQUENCE
  // The main accumulator follows (u + 1) * angle of the anchor lane, the side accumulator
  // (v + 1) * invAngle + 256 of lane 0. A beat steps u and v by 0, 1, 2, 4 or 8, or
  // starts them again at the block edge.
  logic [5:0]         seq_x;                     // beat origin in the block
  logic [5:0]         seq_y;
  logic signed [16:0] seq_main_acc;
  logic [20:0]        seq_side_acc;
  logic signed [11:0] seq_main_base;             // main position of the anchor lane's first tap
  logic [7:0]         above_offset_next;         // shifter offsets, from position -64
  logic [7:0]         left_offset_next;

  logic [6:0]         block_width;
  logic [6:0]         block_height;
  logic [2:0]         sub_width;
  logic [3:0]         beat_rows;
  logic               last_column;
  logic               column_end;
  logic               last_beat;
  logic               row_end;
  logic [5:0]         next_x;
  logic [5:0]         next_y;
  logic [5:0]         step_x;
  logic [5:0]         step_y;
  logic               restart_x;
  logic               restart_y;
  logic [5:0]         step_u;
  logic [5:0]         step_v;
  logic               restart_u;
  logic               restart_v;
  logic signed [16:0] main_acc_next;
  logic [20:0]        side_acc_next;
  logic signed [11:0] main_base_next;
  logic [11:0]        side_base_next;
  logic signed [11:0] main_base_init;
  logic [11:0]        side_base_init;
  logic [4:0]         angle_rank;                // magnitude index as an unsigned table index

  always_comb begin
    block_width = 7'd1 << blk_log2w;
    block_height = 7'd1 << blk_log2h;
    sub_width = 3'd1 << blk_sub;
    beat_rows = 4'd8 >> blk_sub;
    last_column = 7'(seq_x) + 7'd8 >= block_width;
    column_end = 7'(seq_y) + 7'(beat_rows) >= block_height;

    step_x = '0;
    step_y = '0;
    restart_x = 1'b0;
    restart_y = 1'b0;
    case (blk_shape)
      SHAPE_8X1: begin
        last_beat = last_column && 7'(seq_y) + 7'd1 >= block_height;
        row_end = last_column;
        restart_x = last_column;
        step_x = last_column ? 6'd0 : 6'd8;
        step_y = last_column ? 6'd1 : 6'd0;
      end
      SHAPE_4X2: begin
        last_beat = 7'(seq_y) + 7'd2 >= block_height;
        row_end = 1'b1;
        step_y = 6'd2;
      end
      default: begin
        last_beat = column_end && 4'(seq_x) + 4'(sub_width) >= 4'd4;
        row_end = 1'b0;
        restart_y = column_end;
        step_x = column_end ? 6'(sub_width) : 6'd0;
        step_y = column_end ? 6'd0 : 6'(beat_rows);
      end
    endcase
    next_x = restart_x ? 6'd0 : seq_x + step_x;
    next_y = restart_y ? 6'd0 : seq_y + step_y;

    step_u = blk_vertical ? step_y : step_x;
    step_v = blk_vertical ? step_x : step_y;
    restart_u = blk_vertical ? restart_y : restart_x;
    restart_v = blk_vertical ? restart_x : restart_y;

    main_acc_next = seq_main_acc;
    for (int s = 0; s < 4; s++)
      if (step_u == 6'(1 << s))
        main_acc_next = seq_main_acc + (17'(blk_angle) <<< s);
    if (restart_u)
      main_acc_next = blk_main_init;
    side_acc_next = seq_side_acc;
    for (int s = 0; s < 4; s++)
      if (step_v == 6'(1 << s))
        side_acc_next = seq_side_acc + (21'(blk_inv) << s);
    if (restart_v)
      side_acc_next = 21'(blk_inv) + 21'd256;

    // window bases are registered with the beat, so that the shifters start from flops
    main_base_next = 12'(blk_vertical ? next_x : next_y) + 12'(main_acc_next >>> 5) + 12'(blk_planar || blk_dc);
    side_base_next = 12'(blk_vertical ? next_y : next_x) + 12'(side_acc_next >> 9) + 12'd1;

    // first positions from tables, which keeps the path from the bundle short
    angle_rank = 5'(magnitude_index);
    main_base_init = 12'(MAIN_START_POSITIVE[{angle_rank, anchor_log2}]) + 12'(is_planar || is_dc);
    if (is_negative)
      main_base_init = 12'(MAIN_START_NEGATIVE[{angle_rank, anchor_log2}]);
    side_base_init = (inv_angle != '0) ? 12'(SIDE_START[angle_rank]) : 12'd1;

    // the shifters register the offsets with the sequence stage
    if (take) begin
      above_offset_next = 8'((is_vertical ? main_base_init : side_base_init) + 12'd64);
      left_offset_next = 8'((is_vertical ? side_base_init : main_base_init) + 12'd64);
    end else begin
      above_offset_next = 8'((blk_vertical ? main_base_next : side_base_next) + 12'd64);
      left_offset_next = 8'((blk_vertical ? side_base_next : main_base_next) + 12'd64);
    end
  end

  always_ff @(posedge clk_unit)
    if (rst) begin
      seq_valid <= 1'b0;
      seq_gap <= 1'b0;
    end else begin
      if (take)
        seq_valid <= 1'b1;
      else if (advance && last_beat)
        seq_valid <= 1'b0;
      if (take)
        seq_gap <= 1'b0;
      else if (!stall)
        seq_gap <= advance && blk_half_rate;
    end

  always_ff @(posedge clk_sequence)
    if (take) begin
      seq_x <= '0;
      seq_y <= '0;
      seq_main_acc <= main_init;
      seq_side_acc <= 21'(inv_angle) + 21'd256;
      seq_main_base <= main_base_init;
      seq_coefficient_new <= 1'b1;
    end else begin
      seq_x <= next_x;
      seq_y <= next_y;
      seq_main_acc <= main_acc_next;
      seq_side_acc <= side_acc_next;
      seq_main_base <= main_base_next;
      seq_coefficient_new <= main_acc_next[4:0] != seq_main_acc[4:0];
    end

  // TAP WINDOWS
  // Both lines run from position -64 (projected extension) to 130. The main reference is
  // above for vertical modes, planar and DC, and left for horizontal modes.
  sample_t [194:0]    above_line;
  sample_t [194:0]    left_line;
  sample_t [10:0]     above_window;
  sample_t [19:0]     left_window;
  sample_t [16:0]     main_window;
  sample_t [19:0]     side_window;
  logic signed [11:0] main_past_end;
  logic signed [11:0] main_clamped;
  logic [9:0]         angle_multiple [15];       // k * angle for k of -7 to 7, low bits
  logic [13:0]        inv_multiple [8];          // k * invAngle, low bits
  logic [9:0]         lane_u [8];                // low bits of (u + 1) * angle of each lane
  logic [13:0]        lane_v [8];                // low bits of (v + 1) * invAngle + 256
  logic [3:0]         tap_main_offset [8];
  logic [4:0]         tap_side_offset [8];
  logic [4:0]         tap_fraction [8];
  logic [1:0]         tap_column;
  logic [5:0]         lane_x [8];                // sample position of each lane in the block
  logic [5:0]         lane_y [8];

  always_comb begin
    for (int i = 0; i < 195; i++) begin
      above_line[i] = (i < 64) ? extension[63 - i] : (i < 193) ? above[i - 64] : '0;
      left_line[i] = (i < 64) ? extension[63 - i] : (i < 193) ? left[i - 64] : '0;
    end

    // Samples past the reference length repeat the last one, and projected samples past
    // nTbH or nTbW repeat the side sample there.
    main_past_end = 12'(blk_main_length) - seq_main_base;
    main_clamped = -12'(blk_clamp_start) - seq_main_base;
    for (int j = 0; j < 17; j++) begin
      main_window[j] = blk_vertical ? ((j < 11) ? above_window[j] : '0) : left_window[j];
      if (12'sd0 + 12'(j) > main_past_end)
        main_window[j] = blk_main_pad;
      else if (blk_negative && 12'sd0 + 12'(j) <= main_clamped)
        main_window[j] = blk_clamp_value;
    end
    for (int j = 0; j < 20; j++)
      side_window[j] = blk_vertical ? left_window[j] : ((j < 8) ? above_window[j] : '0);

    for (int k = 0; k < 15; k++)
      angle_multiple[k] = 10'(blk_angle) * 10'(k - 7);
    for (int k = 0; k < 8; k++)
      inv_multiple[k] = 14'(blk_inv) * 14'(k);
    for (int g = 0; g < 8; g++) begin
      lane_u[g] = seq_main_acc[9:0] + angle_multiple[lane_du(blk_shape, blk_vertical, g) + 7 - int'(blk_anchor_du)];
      lane_v[g] = seq_side_acc[13:0] + inv_multiple[lane_dv(blk_shape, blk_vertical, g)];
      tap_main_offset[g] = 4'(lane_u[g][9:5] - seq_main_acc[9:5] + 5'(lane_dv(blk_shape, blk_vertical, g)));
      tap_side_offset[g] = 5'(lane_v[g][13:9] - seq_side_acc[13:9] + 5'(lane_du(blk_shape, blk_vertical, g)));
      tap_fraction[g] = lane_u[g][4:0];
      lane_x[g] = seq_x + 6'(blk_vertical ? lane_dv(blk_shape, blk_vertical, g) : lane_du(blk_shape, blk_vertical, g));
      lane_y[g] = seq_y + 6'(blk_vertical ? lane_du(blk_shape, blk_vertical, g) : lane_dv(blk_shape, blk_vertical, g));
    end
    tap_column = {seq_x == 6'd8, seq_x == 6'd0};
  end

  // The side window moves only in planar and PDPC blocks, and the main window with every beat.
  ipr_angular_shift #(.LENGTH(195), .WIDTH(11)) u_shift_above (
    .clk         (clk_above_shift),
    .line        (above_line),
    .offset_next (above_offset_next),
    .window      (above_window)
  );

  ipr_angular_shift #(.LENGTH(195), .WIDTH(20)) u_shift_left (
    .clk         (clk_left_shift),
    .line        (left_line),
    .offset_next (left_offset_next),
    .window      (left_window)
  );

  // An 8-wide block moves the left line after the last beat of each row. A 4-wide block with
  // gathered taps sends a beat every other cycle and moves the line every cycle, two rows a beat.
  assign lf_shift = blk_gather != 4'd0 && ((advance && (row_end || blk_half_rate)) || (seq_gap && !stall));

  // TAP STAGE CONTROL
  logic r1_last_beat;

  always_ff @(posedge clk_tap)
    r1_last_beat <= last_beat;

  // LANES
  logic [9:0] dc_value;
  sample_t    lane_prediction [8];
  logic       r2_last_beat;
  logic       r3_last_beat;

  ipr_angular_dc u_dc (
    .clk      (clk_dc),
    .load     (dc_phase[0]),
    .active   (blk_dc),
    .above    (above[64:1]),
    .left     (left[64:1]),
    .log2w    (blk_log2w),
    .log2h    (blk_log2h),
    .dc_value (dc_value)
  );

  for (genvar g = 0; g < 8; g++) begin : g_lane
    ipr_angular_lane #(
      .LANE          (g),
      .MAIN_REACH    (MAIN_REACH[g]),
      .SIDE_REACH    (SIDE_REACH[g]),
      .GATHER_LENGTH (GATHER_LENGTH)
    ) u_lane (
      .scan_en          (scan_en),
      .clk_tap          (clk_tap),
      .clk_side         (clk_side),
      .clk_coefficient  (clk_coefficient),
      .clk_tap_pdpc     (clk_tap_pdpc),
      .clk_filter       (clk_filter),
      .clk_filter_pdpc  (clk_filter_pdpc),
      .clk_pdpc         (clk_pdpc),
      .clk_pdpc_terms   (clk_pdpc_terms),
      .coefficient_load (coefficient_load),
      .main_window      (main_window),
      .side_window      (side_window),
      .main_offset      (tap_main_offset[g]),
      .side_offset      (tap_side_offset[g]),
      .fraction         (tap_fraction[g]),
      .x                (lane_x[g]),
      .y                (lane_y[g]),
      .column           (tap_column),
      .left_line        (left[GATHER_LENGTH-1:0]),
      .tap_angle        (blk_tap_angle),
      .gather           (blk_gather),
      .vertical         (blk_vertical),
      .planar           (blk_planar),
      .dc               (blk_dc),
      .log2w            (blk_log2w),
      .log2h            (blk_log2h),
      .below_left       (blk_below_left),
      .above_right      (blk_above_right),
      .corner           (blk_corner),
      .dc_value         (dc_value),
      .pdpc             (blk_pdpc),
      .pdpc_left        (blk_pdpc_left),
      .pdpc_top         (blk_pdpc_top),
      .pdpc_corner      (blk_pdpc_corner),
      .pdpc_scale       (blk_pdpc_scale),
      .prediction       (lane_prediction[g])
    );
  end

  always_ff @(posedge clk_filter)
    r2_last_beat <= r1_last_beat;

  always_ff @(posedge clk_pdpc)
    r3_last_beat <= r2_last_beat;

  // OUTPUT
  logic out_last;

  always_ff @(posedge clk_out) begin
    for (int g = 0; g < 8; g++)
      ang_pred[g] <= lane_prediction[g];
    out_last <= r3_last_beat;
  end

  assign stall = ang_pred_valid && !ang_pred_ready;
  assign advance = seq_valid && !seq_gap && !stall;

  // The unit gate is closed outside a stall only while angular is idle, with r3_valid low.
  assign ang_valid_next = !rst && (stall || r3_valid);

  // CONTROL
  always_ff @(posedge clk_unit)
    if (rst) begin
      busy <= 1'b0;
      ang_bundle_ready <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      ang_pred_valid <= 1'b0;
      dc_phase <= '0;
    end else begin
      if (take)
        busy <= 1'b1;
      else if (ang_pred_valid && ang_pred_ready && out_last)
        busy <= 1'b0;
      ang_bundle_ready <= !take && !(busy && !(ang_pred_valid && ang_pred_ready && out_last));
      if (!stall) begin
        r1_valid <= advance;
        r2_valid <= r1_valid;
        r3_valid <= r2_valid;
        ang_pred_valid <= r3_valid;
      end
      dc_phase <= {dc_phase[0], take};
    end

  // ASSERTIONS
  // The output flop is set at the fourth edge after the bundle is taken, so the flop is seen
  // high at the fifth. rst sampled high at any edge from the take on clears the block.
  a_first_beat: assert property (@(posedge clk) disable iff (rst)
    $past(take && !rst, 5) && $past(!rst, 4) && $past(!rst, 3) && $past(!rst, 2) && $past(!rst, 1)
    |-> ang_pred_valid);

  // next valid for recon's residual pacing
  a_valid_next: assert property (@(posedge clk) disable iff (rst)
    ang_valid_next |=> ang_pred_valid);
  a_invalid_next: assert property (@(posedge clk) disable iff (rst)
    !ang_valid_next |=> !ang_pred_valid);

  // The assertions below read registers that hold only while their gates are closed, and
  // scan_en holds every gate open.

  // 8-wide blocks keep one beat a cycle while the output is taken
  a_no_gap: assert property (@(posedge clk) disable iff (rst || scan_en)
    ang_pred_valid && ang_pred_ready && !out_last && blk_shape == SHAPE_8X1 |=> ang_pred_valid);

  a_reference_length: assert property (@(posedge clk) disable iff (rst || scan_en)
    take |-> $countones(bundle_pblk.ref_w) <= 2 && $countones(bundle_pblk.ref_h) <= 2);

  // window offsets stay within the reach that the lanes decode, where the taps are used
  function automatic logic weighted_row(input logic [5:0] k, input logic [1:0] scale);
    return ({1'b0, k, 1'b0} >> scale) <= 8'd5;
  endfunction

  for (genvar g = 0; g < 8; g++) begin : g_reach
    a_main_reach: assert property (@(posedge clk) disable iff (rst || scan_en)
      advance && blk_gather[3:2] == 2'd0 && !blk_dc |-> tap_main_offset[g] <= 4'(MAIN_REACH[g]));
    a_side_reach: assert property (@(posedge clk) disable iff (rst || scan_en)
      advance && blk_gather[1:0] == 2'd0
      && (blk_vertical ? blk_planar || (blk_pdpc_left && weighted_row(lane_x[g], blk_pdpc_scale))
                       : blk_pdpc_top && weighted_row(lane_y[g], blk_pdpc_scale))
      |-> tap_side_offset[g] <= 5'(SIDE_REACH[g]));
  end

endmodule
