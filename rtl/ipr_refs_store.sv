// Reference store: top line, left column, corner store and left-CTU copy, written from write-back beats.
module ipr_refs_store
  import ipr_pkg::*;
(
  input  logic            clk,                    // store clock of refs
  input  logic            rst,
  input  logic            scan_en,
  input  logic            wb_valid,
  input  wb_beat_t        wb,
  input  logic            copy_en,                // new CTU: copy the left column at rows 4k+3
  output sample_t [127:0] top_line,               // indexed by x mod 128
  output sample_t [127:0] left_col,               // indexed by y mod 128
  output sample_t [62:0]  corner_store,           // indexed by x/4 - y/4 + 31 within 128
  output sample_t [31:0]  left_copy               // left_col[4k+3] at the CTU start
);

  // WRITE-BACK BEAT
  // The beat is written at the edge that takes it from recon, so that a block taken by refs at
  // that same edge already reads it. recon's write-back register drives the decode directly.
  logic        beat_valid;
  logic [6:0]  beat_x;
  logic [6:0]  beat_y;
  logic [1:0]  beat_shape;
  beat_t       beat_samples;

  assign beat_valid = wb_valid;
  assign beat_x = wb.x[6:0];
  assign beat_y = wb.y[6:0];
  assign beat_shape = wb.shape;
  assign beat_samples = wb.samples;

  // BOTTOM ROW AND RIGHT COLUMN OF THE BEAT
  // bottom[j] is the value for column j mod 8, right[j] for row j mod 8
  sample_t [7:0] bottom;
  sample_t [7:0] right;
  logic [7:0]    column_mask;                     // columns in the 8-column group of beat_x
  logic [7:0]    column_mask_next;                // columns in the group after it
  logic [7:0]    row_mask;                        // rows in the 8-row group of beat_y

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (beat_shape)
        SHAPE_8X1: bottom[j] = beat_samples[3'(j) ^ {beat_x[2], 2'b00}];
        SHAPE_4X2: bottom[j] = beat_samples[4 + j % 4];
        SHAPE_2X4: bottom[j] = beat_samples[6 + j % 2];
        default:   bottom[j] = beat_samples[7];
      endcase

      case (beat_shape)
        SHAPE_8X1: right[j] = beat_samples[7];
        SHAPE_4X2: right[j] = beat_samples[3 + 4 * (j % 2)];
        SHAPE_2X4: right[j] = beat_samples[1 + 2 * (j % 4)];
        default:   right[j] = beat_samples[j];
      endcase
    end

    // an 8x1 beat at x mod 8 = 4 spans two column groups
    case (beat_shape)
      SHAPE_8X1: begin
        column_mask = beat_x[2] ? 8'hf0 : 8'hff;
        column_mask_next = beat_x[2] ? 8'h0f : 8'h00;
        row_mask = 8'h01 << beat_y[2:0];
      end
      SHAPE_4X2: begin
        column_mask = 8'h0f << {beat_x[2], 2'b00};
        column_mask_next = 8'h00;
        row_mask = 8'h03 << {beat_y[2:1], 1'b0};
      end
      SHAPE_2X4: begin
        column_mask = 8'h03 << {beat_x[2:1], 1'b0};
        column_mask_next = 8'h00;
        row_mask = 8'h0f << {beat_y[2], 2'b00};
      end
      default: begin
        column_mask = 8'h01 << beat_x[2:0];
        column_mask_next = 8'h00;
        row_mask = 8'hff;
      end
    endcase
  end

  // TOP LINE AND LEFT COLUMN
  logic [15:0] column_group;
  logic [15:0] column_group_next;
  logic [15:0] row_group;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      column_group[g] = beat_valid && beat_x[6:3] == 4'(g);
      column_group_next[g] = beat_valid && beat_x[6:3] + 4'd1 == 4'(g);
      row_group[g] = beat_valid && beat_y[6:3] == 4'(g);
    end
  end

  for (genvar k = 0; k < 128; k++) begin : g_line
    logic top_en;
    logic left_en;
    logic top_clk;
    logic left_clk;

    assign top_en = (column_group[k / 8] && column_mask[k % 8]) || (column_group_next[k / 8] && column_mask_next[k % 8]);
    assign left_en = row_group[k / 8] && row_mask[k % 8];

    ipr_clock_gate u_gate_top (
      .clk     (clk),
      .en      (top_en),
      .test_en (scan_en),
      .gclk    (top_clk)
    );

    ipr_clock_gate u_gate_left (
      .clk     (clk),
      .en      (left_en),
      .test_en (scan_en),
      .gclk    (left_clk)
    );

    sample_t top_value;
    sample_t left_value;

    always_ff @(posedge top_clk) begin
      top_value <= bottom[k % 8];
    end

    always_ff @(posedge left_clk) begin
      left_value <= right[k % 8];
    end

    assign top_line[k] = top_value;
    assign left_col[k] = left_value;
  end

  // CORNER STORE
  // A beat holds up to two bottom-right samples of 4x4 units, sample 3 on diagonal_base and
  // sample 7 on corner_high_index.
  logic [5:0] diagonal_base;
  logic       corner_low_hit;
  logic       corner_high_hit;
  logic [5:0] corner_high_index;

  always_comb begin
    diagonal_base = {1'b0, beat_x[6:2]} + 6'd31 - {1'b0, beat_y[6:2]};
    corner_low_hit = 1'b0;
    corner_high_hit = 1'b0;
    corner_high_index = diagonal_base;
    case (beat_shape)
      SHAPE_8X1: begin
        corner_low_hit = beat_y[1:0] == 2'd3;
        corner_high_hit = beat_y[1:0] == 2'd3;
        corner_high_index = diagonal_base + 6'd1;
      end
      SHAPE_4X2: begin
        corner_high_hit = beat_y[1:0] == 2'd2;
      end
      SHAPE_2X4: begin
        corner_high_hit = beat_x[1:0] == 2'd2;
      end
      default: begin
        corner_low_hit = beat_x[1:0] == 2'd3;
        corner_high_hit = beat_x[1:0] == 2'd3;
        corner_high_index = diagonal_base - 6'd1;
      end
    endcase
  end

  for (genvar e = 0; e < 63; e++) begin : g_corner
    logic low_en;
    logic high_en;
    logic corner_clk;

    assign low_en = beat_valid && corner_low_hit && diagonal_base == 6'(e);
    assign high_en = beat_valid && corner_high_hit && corner_high_index == 6'(e);

    ipr_clock_gate u_gate_corner (
      .clk     (clk),
      .en      (low_en || high_en),
      .test_en (scan_en),
      .gclk    (corner_clk)
    );

    sample_t corner_value;

    always_ff @(posedge corner_clk) begin
      corner_value <= low_en ? beat_samples[3] : beat_samples[7];
    end

    assign corner_store[e] = corner_value;
  end

  // LEFT-CTU COPY
  logic copy_clk;

  ipr_clock_gate u_gate_copy (
    .clk     (clk),
    .en      (copy_en),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int k = 0; k < 32; k++) begin
      left_copy[k] <= left_col[4 * k + 3];
    end
  end

endmodule
