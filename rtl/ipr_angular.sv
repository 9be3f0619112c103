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
  input  logic      ang_pred_ready,
  output beat_t     ang_pred
);

  // Angle magnitudes and invAngle, H.266 section 8.4.5.2.12, indexed by magnitude rank
  localparam int ANGLE [31] = '{0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29,
                                32, 35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512};
  localparam int INV_ANGLE [31] = '{0, 16384, 8192, 5461, 4096, 2731, 2048, 1638, 1365, 1170, 1024,
                                    910, 819, 712, 630, 565, 512, 468, 420, 364, 321, 287, 256, 224,
                                    191, 161, 128, 96, 64, 48, 32};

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

  localparam angle_table_t SCALE_LOG2 = scale_log2_table();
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

  // Lanes that go through the datapath together when a beat takes several passes
  function automatic int lane_group(input logic [1:0] shape, input logic [1:0] pass_log2, input int lane);
    int key;
    case (shape)
      SHAPE_4X2: key = (lane & 3) << 1;
      SHAPE_2X4: key = (lane & 1) << 2;
      default:   key = lane;
    endcase
    return key >> (3 - pass_log2);
  endfunction

  function automatic int group_first(input logic [1:0] shape, input logic [1:0] pass_log2, input int pass);
    case (shape)
      SHAPE_4X2: return pass << (2 - pass_log2);
      SHAPE_2X4: return pass;
      default:   return pass << (3 - pass_log2);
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
  logic              take;
  int                mapped;
  int                magnitude_index;
  logic              is_planar;
  logic              is_dc;
  logic              is_vertical;                // main reference above, also planar and DC
  logic              is_negative;
  logic signed [10:0] angle;
  logic [14:0]       inv_angle;
  logic [1:0]        shape;
  logic              pdpc_size;
  int                scale_angular;
  logic              pdpc_left;
  logic              pdpc_top;
  logic [1:0]        pdpc_scale;
  logic [1:0]        main_passes;
  logic [1:0]        side_passes;
  logic signed [16:0] main_anchor_init;
  logic [30:0]       tap_angle;
  sample_t           below_left;
  sample_t           above_right;
  sample_t           above_pad;
  sample_t           left_pad;
  logic [6:0]        clamp_start;
  sample_t           clamp_value;
  logic              extension_negative;
  sample_t [63:0]    extension;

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
    inv_angle = (!is_planar && !is_dc && !is_negative && (pdpc_left || pdpc_top)) ? 15'(INV_ANGLE[magnitude_index]) : '0;

    // passes: lanes of one pass must reach main and side references within 8 positions
    main_passes = 2'd0;
    if (!is_vertical && !is_negative)
      case (shape)
        SHAPE_8X1: main_passes = (ANGLE[magnitude_index] <= 32) ? 2'd0 : (ANGLE[magnitude_index] <= 74) ? 2'd1
                               : (ANGLE[magnitude_index] <= 224) ? 2'd2 : 2'd3;
        SHAPE_4X2: main_passes = (ANGLE[magnitude_index] <= 64) ? 2'd0 : (ANGLE[magnitude_index] <= 192) ? 2'd1 : 2'd2;
        SHAPE_2X4: main_passes = (ANGLE[magnitude_index] <= 128) ? 2'd0 : 2'd1;
        default:   main_passes = 2'd0;
      endcase
    side_passes = 2'd0;
    if (is_vertical)
      case (shape)
        SHAPE_4X2: side_passes = (inv_angle <= 15'd1024) ? 2'd0 : (inv_angle <= 15'd3072) ? 2'd1 : 2'd2;
        SHAPE_2X4: side_passes = (inv_angle <= 15'd2048) ? 2'd0 : 2'd1;
        default:   side_passes = 2'd0;
      endcase
    else
      case (shape)
        SHAPE_1X8: side_passes = (inv_angle <= 15'd512) ? 2'd0 : (inv_angle <= 15'd1194) ? 2'd1
                               : (inv_angle <= 15'd3584) ? 2'd2 : 2'd3;
        SHAPE_4X2: side_passes = (inv_angle <= 15'd2048) ? 2'd0 : 2'd1;
        default:   side_passes = 2'd0;
      endcase

    // anchor of the first pass: lane 0, or the lane with the largest u for negative angles
    // (du + 1) * angle with du of 0, 1, 3 or 7 for the lane of a negative angle
    main_anchor_init = 17'(angle);
    if (is_negative)
      case (lane_du(shape, is_vertical, negative_anchor(shape, is_vertical)))
        1:       main_anchor_init = 17'(angle) <<< 1;
        3:       main_anchor_init = 17'(angle) <<< 2;
        7:       main_anchor_init = 17'(angle) <<< 3;
        default: main_anchor_init = 17'(angle);
      endcase
    if (is_planar || is_dc)
      main_anchor_init = '0;

    tap_angle = '0;
    if (is_vertical && !is_negative)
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

  ipr_angular_project u_project (
    .ref_above (ref_above),
    .ref_left  (ref_left),
    .mode      (bundle_pblk.mode),
    .negative  (extension_negative),
    .extension (extension)
  );

  // CLOCK GATES
  logic busy;
  logic stall;
  logic seq_valid;
  logic advance;
  logic r1_valid;
  logic r2_valid;
  logic r3_valid;
  logic lf_shift;
  logic [1:0] dc_phase;
  logic blk_dc;
  logic clk_unit;
  logic clk_capture;
  logic clk_extension;
  logic clk_left;
  logic clk_sequence;
  logic clk_tap;
  logic clk_filter;
  logic clk_pdpc;
  logic clk_out;
  logic clk_dc;

  ipr_clock_gate u_gate_unit (.clk(clk), .en(rst || busy || take || !ang_bundle_ready), .test_en(scan_en), .gclk(clk_unit));
  ipr_clock_gate u_gate_capture (.clk(clk_unit), .en(take), .test_en(scan_en), .gclk(clk_capture));
  ipr_clock_gate u_gate_extension (.clk(clk_unit), .en(take && extension_negative), .test_en(scan_en), .gclk(clk_extension));
  ipr_clock_gate u_gate_left (.clk(clk_unit), .en(take || lf_shift), .test_en(scan_en), .gclk(clk_left));
  ipr_clock_gate u_gate_sequence (.clk(clk_unit), .en(take || advance), .test_en(scan_en), .gclk(clk_sequence));
  ipr_clock_gate u_gate_tap (.clk(clk_unit), .en(advance), .test_en(scan_en), .gclk(clk_tap));
  ipr_clock_gate u_gate_filter (.clk(clk_unit), .en(r1_valid && !stall), .test_en(scan_en), .gclk(clk_filter));
  ipr_clock_gate u_gate_pdpc (.clk(clk_unit), .en(r2_valid && !stall), .test_en(scan_en), .gclk(clk_pdpc));
  ipr_clock_gate u_gate_out (.clk(clk_unit), .en(r3_valid && !stall), .test_en(scan_en), .gclk(clk_out));
  ipr_clock_gate u_gate_dc (.clk(clk_unit), .en(blk_dc && dc_phase != 2'd0), .test_en(scan_en), .gclk(clk_dc));

  // CAPTURED REFERENCES AND BLOCK CONSTANTS
  sample_t [128:0]    above;                     // p[k-1][-1]
  sample_t [128:0]    left;                      // p[-1][k-1], shifts by rows
  sample_t [63:0]     above_extension;
  logic               blk_vertical;
  logic               blk_planar;
  logic               blk_negative;
  logic               blk_gauss;
  logic [1:0]         blk_shape;
  logic [2:0]         blk_log2w;
  logic [2:0]         blk_log2h;
  logic [1:0]         blk_sub;
  logic signed [10:0] blk_angle;
  logic [14:0]        blk_inv;
  logic               blk_pdpc_left;
  logic               blk_pdpc_top;
  logic               blk_pdpc_corner;
  logic [1:0]         blk_pdpc_scale;
  logic [1:0]         blk_pass_log2;
  logic               blk_tap_on;
  logic [30:0]        blk_tap_angle;
  logic [4:0]         blk_tap_height;
  sample_t            blk_corner;
  logic [7:0]         blk_main_length;
  logic [7:0]         blk_side_length;
  sample_t            blk_main_pad;
  sample_t            blk_side_pad;
  logic [6:0]         blk_clamp_start;
  sample_t            blk_clamp_value;
  sample_t            blk_below_left;
  sample_t            blk_above_right;

  always_ff @(posedge clk_capture) begin
    above <= ref_above;
    blk_vertical <= is_vertical;
    blk_planar <= is_planar;
    blk_dc <= is_dc;
    blk_negative <= is_negative;
    blk_gauss <= !is_planar && !is_dc && ANGLE[magnitude_index] % 32 != 0
                 && (is_vertical ? bundle_pblk.log2w > 3'd3 : bundle_pblk.log2h > 3'd3);
    blk_shape <= shape;
    blk_log2w <= bundle_pblk.log2w;
    blk_log2h <= bundle_pblk.log2h;
    blk_sub <= bundle_pblk.sub_log2w;
    blk_angle <= (is_planar || is_dc) ? 11'sd0 : angle;
    blk_inv <= inv_angle;
    blk_pdpc_left <= pdpc_left;
    blk_pdpc_top <= pdpc_top;
    blk_pdpc_corner <= pdpc_size && !is_planar && !is_dc && magnitude_index == 0;
    blk_pdpc_scale <= pdpc_scale;
    blk_pass_log2 <= (main_passes > side_passes) ? main_passes : side_passes;
    blk_tap_on <= shape == SHAPE_8X1 && is_vertical;
    blk_tap_angle <= tap_angle;
    blk_tap_height <= 5'((7'd1 << bundle_pblk.log2h) >> 2);
    blk_corner <= ref_above[0];
    blk_main_length <= is_vertical ? bundle_pblk.ref_w : bundle_pblk.ref_h;
    blk_side_length <= is_vertical ? bundle_pblk.ref_h : bundle_pblk.ref_w;
    blk_main_pad <= is_vertical ? above_pad : left_pad;
    blk_side_pad <= is_vertical ? left_pad : above_pad;
    blk_clamp_start <= clamp_start;
    blk_clamp_value <= clamp_value;
    blk_below_left <= below_left;
    blk_above_right <= above_right;
  end

  always_ff @(posedge clk_extension)
    above_extension <= extension;

  // The left reference moves down one row whenever a row of an 8-wide vertical block
  // leaves the tap stage, so that the PDPC left taps sit at fixed positions.
  always_ff @(posedge clk_left)
    if (take)
      left <= ref_left;
    else
      left <= {left[128], left[128:1]};

  // BEAT SEQUENCE
  // Beats run in the output order, and a beat whose lanes spread over more than eight
  // reference positions runs as 2, 4 or 8 passes of fewer lanes.
  logic [5:0]         seq_x;                     // lane 0 of the current pass
  logic [5:0]         seq_y;
  logic [2:0]         seq_pass;
  logic signed [16:0] seq_main_acc;              // (u + 1) * angle of the main anchor lane
  logic [20:0]        seq_side_acc;              // (v + 1) * invAngle + 256 of the side anchor lane
  logic signed [7:0]  seq_main_base;             // v of the main anchor, plus one for planar and DC
  logic [7:0]         seq_side_base;             // u + 1 of the side anchor
  logic [7:0]         seq_lane_u;                // low bits of (u + 1) * angle of lane 0
  logic [11:0]        seq_lane_v;                // low bits of (v + 1) * invAngle + 256 of lane 0

  logic signed [16:0] angle_multiple [9];
  logic [20:0]        inv_multiple [9];
  logic [6:0]         block_width;
  logic [6:0]         block_height;
  logic [2:0]         sub_width;
  logic [3:0]         beat_rows;
  logic               last_pass;
  logic               last_column;
  logic               last_beat;
  logic [5:0]         next_x;
  logic [5:0]         next_y;
  logic [2:0]         next_pass;
  int                 u0;
  int                 v0;
  int                 next_u0;
  int                 next_v0;
  int                 main_anchor;
  int                 side_anchor;
  int                 next_main_anchor;
  int                 next_side_anchor;
  logic signed [16:0] main_acc_next;
  logic [20:0]        side_acc_next;
  logic [7:0]         lane_u_next;
  logic [11:0]        lane_v_next;

  // An accumulator follows its lane by adding the step times the angle; past eight rows or
  // columns the lane has wrapped back to the block edge, where it restarts.
  function automatic logic signed [16:0] step_angle(input logic signed [16:0] acc, input logic [6:0] from,
                                                    input logic [6:0] to, input logic signed [16:0] multiple [9]);
    logic signed [7:0] delta;
    logic signed [7:0] back;
    delta = $signed({1'b0, to}) - $signed({1'b0, from});
    back = -delta;
    if (delta >= 8'sd0 && delta <= 8'sd8)
      return acc + multiple[delta[3:0]];
    if (delta < 8'sd0 && delta >= -8'sd8)
      return acc - multiple[back[3:0]];
    return multiple[(to >= 7'd7) ? 4'd8 : 4'(to + 7'd1)];
  endfunction

  function automatic logic [20:0] step_inv(input logic [20:0] acc, input logic [6:0] from, input logic [6:0] to,
                                           input logic [20:0] multiple [9]);
    logic signed [7:0] delta;
    logic signed [7:0] back;
    delta = $signed({1'b0, to}) - $signed({1'b0, from});
    back = -delta;
    if (delta >= 8'sd0 && delta <= 8'sd8)
      return acc + multiple[delta[3:0]];
    if (delta < 8'sd0 && delta >= -8'sd8)
      return acc - multiple[back[3:0]];
    return multiple[(to >= 7'd7) ? 4'd8 : 4'(to + 7'd1)] + 21'd256;
  endfunction

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      angle_multiple[k] = 17'(blk_angle) * 17'(k);
      inv_multiple[k] = 21'(blk_inv) * 21'(k);
    end
    block_width = 7'd1 << blk_log2w;
    block_height = 7'd1 << blk_log2h;
    sub_width = 3'd1 << blk_sub;
    beat_rows = 4'd8 >> blk_sub;

    last_pass = seq_pass == 3'((1 << blk_pass_log2) - 1);
    last_column = 7'(seq_x) + 7'd8 >= block_width;
    case (blk_shape)
      SHAPE_8X1: last_beat = last_column && 7'(seq_y) + 7'd1 >= block_height;
      SHAPE_4X2: last_beat = 7'(seq_y) + 7'd2 >= block_height;
      default:   last_beat = 7'(seq_y) + 7'(beat_rows) >= block_height && 4'(seq_x) + 4'(sub_width) >= 4'd4;
    endcase

    next_x = seq_x;
    next_y = seq_y;
    next_pass = seq_pass + 3'd1;
    if (last_pass) begin
      next_pass = '0;
      case (blk_shape)
        SHAPE_8X1: begin
          if (last_column) begin
            next_x = '0;
            next_y = seq_y + 6'd1;
          end else begin
            next_x = seq_x + 6'd8;
          end
        end
        SHAPE_4X2: next_y = seq_y + 6'd2;
        default: begin
          if (7'(seq_y) + 7'(beat_rows) >= block_height) begin
            next_y = '0;
            next_x = seq_x + 6'(sub_width);
          end else begin
            next_y = seq_y + 6'(beat_rows);
          end
        end
      endcase
    end

    u0 = blk_vertical ? int'(seq_y) : int'(seq_x);
    v0 = blk_vertical ? int'(seq_x) : int'(seq_y);
    next_u0 = blk_vertical ? int'(next_y) : int'(next_x);
    next_v0 = blk_vertical ? int'(next_x) : int'(next_y);
    side_anchor = group_first(blk_shape, blk_pass_log2, int'(seq_pass));
    next_side_anchor = group_first(blk_shape, blk_pass_log2, int'(next_pass));
    main_anchor = blk_negative ? negative_anchor(blk_shape, blk_vertical) : side_anchor;
    next_main_anchor = blk_negative ? negative_anchor(blk_shape, blk_vertical) : next_side_anchor;

    main_acc_next = step_angle(seq_main_acc, 7'(u0 + lane_du(blk_shape, blk_vertical, main_anchor)),
                               7'(next_u0 + lane_du(blk_shape, blk_vertical, next_main_anchor)), angle_multiple);
    side_acc_next = step_inv(seq_side_acc, 7'(v0 + lane_dv(blk_shape, blk_vertical, side_anchor)),
                             7'(next_v0 + lane_dv(blk_shape, blk_vertical, next_side_anchor)), inv_multiple);
    lane_u_next = 8'(step_angle(17'(seq_lane_u), 7'(u0), 7'(next_u0), angle_multiple));
    lane_v_next = 12'(step_inv(21'(seq_lane_v), 7'(v0), 7'(next_v0), inv_multiple));
  end

  assign advance = seq_valid && !stall;

  always_ff @(posedge clk_unit)
    if (rst)
      seq_valid <= 1'b0;
    else if (take)
      seq_valid <= 1'b1;
    else if (advance && last_pass && last_beat)
      seq_valid <= 1'b0;

  always_ff @(posedge clk_sequence)
    if (take) begin
      seq_x <= '0;
      seq_y <= '0;
      seq_pass <= '0;
      seq_main_acc <= main_anchor_init;
      seq_side_acc <= 21'(inv_angle) + 21'd256;
      seq_main_base <= (is_planar || is_dc) ? 8'sd1 : 8'sd0;
      seq_side_base <= 8'd1;
      seq_lane_u <= (is_planar || is_dc) ? 8'd0 : 8'(angle);
      seq_lane_v <= 12'(inv_angle) + 12'd256;
    end else begin
      seq_x <= next_x;
      seq_y <= next_y;
      seq_pass <= next_pass;
      seq_main_acc <= main_acc_next;
      seq_side_acc <= side_acc_next;
      seq_main_base <= 8'(next_v0 + lane_dv(blk_shape, blk_vertical, next_main_anchor) + int'(blk_planar || blk_dc));
      seq_side_base <= 8'(next_u0 + lane_du(blk_shape, blk_vertical, next_side_anchor) + 1);
      seq_lane_u <= lane_u_next;
      seq_lane_v <= lane_v_next;
    end

  // TAP WINDOWS
  // Both lines run from position -64 (projected extension) to 130. The main reference is
  // above for vertical modes, planar and DC, and left for horizontal modes.
  logic signed [11:0] main_base;
  logic [11:0]        side_base;
  sample_t [194:0]    above_line;
  sample_t [194:0]    left_line;
  sample_t [10:0]     above_window;
  sample_t [10:0]     left_window;
  sample_t [10:0]     main_window;
  sample_t [7:0]      side_window;
  logic [7:0]         main_offset;
  logic [7:0]         side_offset;
  logic signed [11:0] main_past_end;
  logic signed [11:0] main_clamped;
  logic signed [11:0] side_past_end;
  logic [7:0]         lane_u [8];
  logic [11:0]        lane_v [8];
  logic [2:0]         tap_main_offset [8];
  logic [2:0]         tap_side_offset [8];
  logic [4:0]         tap_fraction [8];
  logic [7:0]         tap_mask;
  logic [5:0]         lane_x [8];                // sample position of each lane in the block
  logic [5:0]         lane_y [8];

  always_comb begin
    main_base = 12'(seq_main_base) + 12'(seq_main_acc >>> 5);
    side_base = 12'(seq_side_base) + 12'(seq_side_acc >> 9);
    main_offset = 8'(main_base + 12'sd64);
    side_offset = 8'(side_base + 12'd64);
    for (int i = 0; i < 195; i++) begin
      above_line[i] = (i < 64) ? above_extension[63 - i] : (i < 193) ? above[i - 64] : '0;
      left_line[i] = (i < 64) ? above_extension[63 - i] : (i < 193) ? left[i - 64] : '0;
    end

    // Samples past the reference length repeat the last one, and projected samples past
    // nTbH or nTbW repeat the side sample there.
    main_past_end = 12'(blk_main_length) - main_base;
    main_clamped = -12'(blk_clamp_start) - main_base;
    side_past_end = 12'(blk_side_length) - 12'(side_base);
    for (int j = 0; j < 11; j++) begin
      main_window[j] = blk_vertical ? above_window[j] : left_window[j];
      if (12'sd0 + 12'(j) > main_past_end)
        main_window[j] = blk_main_pad;
      else if (blk_negative && 12'sd0 + 12'(j) <= main_clamped)
        main_window[j] = blk_clamp_value;
    end
    for (int j = 0; j < 8; j++) begin
      side_window[j] = blk_vertical ? left_window[j] : above_window[j];
      if (12'sd0 + 12'(j) > side_past_end)
        side_window[j] = blk_side_pad;
    end

    for (int g = 0; g < 8; g++) begin
      lane_u[g] = seq_lane_u + 8'(angle_multiple[lane_du(blk_shape, blk_vertical, g)]);
      lane_v[g] = seq_lane_v + 12'(inv_multiple[lane_dv(blk_shape, blk_vertical, g)]);
      tap_main_offset[g] = 3'(lane_dv(blk_shape, blk_vertical, g) - lane_dv(blk_shape, blk_vertical, main_anchor)
                              + int'(lane_u[g][7:5]) - int'(seq_main_acc[7:5]));
      tap_side_offset[g] = 3'(lane_du(blk_shape, blk_vertical, g) - lane_du(blk_shape, blk_vertical, side_anchor)
                              + int'(lane_v[g][11:9]) - int'(seq_side_acc[11:9]));
      tap_fraction[g] = lane_u[g][4:0];
      tap_mask[g] = lane_group(blk_shape, blk_pass_log2, g) == int'(seq_pass);
      lane_x[g] = seq_x + 6'(blk_vertical ? lane_dv(blk_shape, blk_vertical, g) : lane_du(blk_shape, blk_vertical, g));
      lane_y[g] = seq_y + 6'(blk_vertical ? lane_du(blk_shape, blk_vertical, g) : lane_dv(blk_shape, blk_vertical, g));
    end
  end

  ipr_angular_shift #(.LENGTH(195), .WIDTH(11)) u_shift_above (
    .line   (above_line),
    .offset (blk_vertical ? main_offset : side_offset),
    .window (above_window)
  );

  ipr_angular_shift #(.LENGTH(195), .WIDTH(11)) u_shift_left (
    .line   (left_line),
    .offset (blk_vertical ? side_offset : main_offset),
    .window (left_window)
  );

  // TAP STAGE REGISTERS
  sample_t [10:0] r1_main_window;
  sample_t [7:0]  r1_side_window;
  logic [2:0]     r1_main_offset [8];
  logic [2:0]     r1_side_offset [8];
  logic [4:0]     r1_fraction [8];
  logic [7:0]     r1_mask;
  logic [5:0]     r1_lane_x [8];
  logic [5:0]     r1_lane_y [8];
  logic           r1_last_pass;
  logic           r1_last_beat;
  logic           r1_row_end;

  always_ff @(posedge clk_tap) begin
    r1_main_window <= main_window;
    r1_side_window <= side_window;
    r1_main_offset <= tap_main_offset;
    r1_side_offset <= tap_side_offset;
    r1_fraction <= tap_fraction;
    r1_mask <= tap_mask;
    r1_lane_x <= lane_x;
    r1_lane_y <= lane_y;
    r1_last_pass <= last_pass;
    r1_last_beat <= last_pass && last_beat;
    r1_row_end <= last_pass && last_column;
  end

  assign lf_shift = r1_valid && !stall && r1_row_end && blk_tap_on && (blk_planar || blk_dc || blk_pdpc_left);

  // LANES
  logic [9:0] dc_value;
  sample_t    lane_prediction [8];
  logic [7:0] r2_mask;
  logic       r2_last_pass;
  logic       r2_last_beat;
  logic [7:0] r3_mask;
  logic       r3_last_pass;
  logic       r3_last_beat;

  ipr_angular_dc u_dc (
    .clk      (clk_dc),
    .load     (dc_phase[0]),
    .above    (above[64:1]),
    .left     (left[64:1]),
    .log2w    (blk_log2w),
    .log2h    (blk_log2h),
    .dc_value (dc_value)
  );

  for (genvar g = 0; g < 8; g++) begin : g_lane
    ipr_angular_lane #(.LANE(g)) u_lane (
      .clk_filter  (clk_filter),
      .clk_pdpc    (clk_pdpc),
      .main_window (r1_main_window),
      .side_window (r1_side_window),
      .main_offset (r1_main_offset[g]),
      .side_offset (r1_side_offset[g]),
      .fraction    (r1_fraction[g]),
      .x           (r1_lane_x[g]),
      .y           (r1_lane_y[g]),
      .left_line   (left[71:0]),
      .tap_angle   (blk_tap_angle),
      .tap_height  (blk_tap_height),
      .tap_on      (blk_tap_on),
      .vertical    (blk_vertical),
      .planar      (blk_planar),
      .dc          (blk_dc),
      .gauss       (blk_gauss),
      .log2w       (blk_log2w),
      .log2h       (blk_log2h),
      .below_left  (blk_below_left),
      .above_right (blk_above_right),
      .corner      (blk_corner),
      .dc_value    (dc_value),
      .pdpc_left   (blk_pdpc_left),
      .pdpc_top    (blk_pdpc_top),
      .pdpc_corner (blk_pdpc_corner),
      .pdpc_scale  (blk_pdpc_scale),
      .prediction  (lane_prediction[g])
    );
  end

  always_ff @(posedge clk_filter) begin
    r2_mask <= r1_mask;
    r2_last_pass <= r1_last_pass;
    r2_last_beat <= r1_last_beat;
  end

  always_ff @(posedge clk_pdpc) begin
    r3_mask <= r2_mask;
    r3_last_pass <= r2_last_pass;
    r3_last_beat <= r2_last_beat;
  end

  // OUTPUT
  logic out_last;

  always_ff @(posedge clk_out) begin
    for (int g = 0; g < 8; g++)
      if (r3_mask[g])
        ang_pred[g] <= lane_prediction[g];
    out_last <= r3_last_beat;
  end

  assign stall = ang_pred_valid && !ang_pred_ready;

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
        r1_valid <= seq_valid;
        r2_valid <= r1_valid;
        r3_valid <= r2_valid;
        if (r3_valid)
          ang_pred_valid <= r3_last_pass;
        else
          ang_pred_valid <= 1'b0;
      end
      dc_phase <= {dc_phase[0], take};
    end

  // ASSERTIONS
  // A block whose beats take one pass sets the output flop at the fourth edge after the
  // bundle is taken, so the flop is seen high at the fifth.
  a_first_beat: assert property (@(posedge clk) disable iff (rst)
    $past(take && main_passes == 2'd0 && side_passes == 2'd0, 5) |-> ang_pred_valid);

  // 8-wide blocks in one pass per beat keep one beat a cycle while the output is taken
  a_no_gap: assert property (@(posedge clk) disable iff (rst)
    ang_pred_valid && ang_pred_ready && !out_last && blk_shape == SHAPE_8X1 && blk_pass_log2 == 2'd0
    |=> ang_pred_valid);

  a_reference_length: assert property (@(posedge clk) disable iff (rst)
    take |-> $countones(bundle_pblk.ref_w) <= 2 && $countones(bundle_pblk.ref_h) <= 2);

endmodule
