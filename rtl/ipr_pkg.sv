// Shared types and sizes of the prediction and reconstruction units.
package ipr_pkg;

  localparam int SAMPLE_BITS = 10;
  localparam int BEAT_SAMPLES = 8;
  localparam int REF_LEN = 129;                 // corner plus 128 samples
  localparam int LANES = 4;

  typedef logic [SAMPLE_BITS-1:0] sample_t;
  typedef sample_t [BEAT_SAMPLES-1:0] beat_t;
  typedef sample_t [REF_LEN-1:0] ref_line_t;

  // CU kinds as coded in the header
  localparam logic [1:0] KIND_MIP = 2'd0;
  localparam logic [1:0] KIND_ISP = 2'd1;
  localparam logic [1:0] KIND_EXT = 2'd2;

  // beat shapes as coded on rec_out
  localparam logic [1:0] SHAPE_8X1 = 2'd0;
  localparam logic [1:0] SHAPE_4X2 = 2'd1;
  localparam logic [1:0] SHAPE_2X4 = 2'd2;
  localparam logic [1:0] SHAPE_1X8 = 2'd3;

  // Decoded CU header, cmd to isp_seq
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  log2w;
    logic [2:0]  log2h;
    logic [9:0]  x4;
    logic [9:0]  y4;
    logic [6:0]  mode;                          // intra mode, or MIP mode id in [4:0]
    logic        transpose;
    logic        isp_vertical;
    logic [5:0]  avail_left;                    // 4-sample units
    logic [5:0]  avail_above;                   // 4-sample units
    logic        avail_corner;
  } cu_hdr_t;

  // CU start event, isp_seq to refs, one for every CU of every kind
  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] x;
    logic [11:0] y;
    logic [2:0]  log2w;
    logic [2:0]  log2h;
    logic        isp_vertical;
  } cu_start_t;

  // Prediction block, isp_seq to refs, passed on by refs to mip or angular
  typedef struct packed {
    logic [1:0]  kind;                          // KIND_MIP or KIND_ISP
    logic [11:0] x;                             // block origin in samples
    logic [11:0] y;
    logic [2:0]  log2w;                         // predicted block, a 4-wide group for narrow ISP
    logic [2:0]  log2h;
    logic [1:0]  sub_log2w;                     // sub-partition width of a narrow group (0 or 1), else 2
    logic [2:0]  cu_log2w;
    logic [2:0]  cu_log2h;
    logic [6:0]  mode;
    logic        transpose;
    logic        isp;                           // ISP sub-partition or group
    logic        isp_vertical;
    logic        first_of_cu;                   // first prediction block of its CU
    logic [7:0]  ref_w;                         // reference samples wanted above, after the corner
    logic [7:0]  ref_h;                         // reference samples wanted left, after the corner
    logic [7:0]  avail_above;                   // available samples above, from x onwards
    logic [7:0]  avail_left;                    // available samples left, from y onwards
    logic        avail_corner;
  } pblk_t;

  // Reconstruction block, isp_seq to recon, one for every sub-partition or CU
  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] x;
    logic [11:0] y;
    logic [2:0]  log2w;
    logic [2:0]  log2h;
    logic        last_of_cu;
  } rblk_t;

  // Write-back beat, recon to refs
  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [1:0]  shape;
    logic        last;                          // last beat of its reconstruction block
    beat_t       samples;
  } wb_beat_t;

  // Output beat layout
  function automatic logic [111:0] pack_out(beat_t samples, logic [11:0] x, logic [11:0] y, logic [1:0] shape);
    return {6'd0, shape, y, x, samples};
  endfunction

  // Beat shape of a block of width 2^log2w
  function automatic logic [1:0] shape_of(logic [2:0] log2w);
    case (log2w)
      3'd0: return SHAPE_1X8;
      3'd1: return SHAPE_2X4;
      3'd2: return SHAPE_4X2;
      default: return SHAPE_8X1;
    endcase
  endfunction

endpackage
