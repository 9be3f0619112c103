// Untimed reference model of the Huanuco-IPR prediction and reconstruction.
package ipr_model_pkg;

  // SIZES
  localparam int PIC_STRIDE = 4096;
  localparam int PIC_ROWS = 2304;
  localparam int REF_SIZE = 129;                 // corner plus 128 samples
  localparam int MAIN_OFFSET = 80;               // index 0 of the angular main reference
  localparam int MAIN_SIZE = 288;
  localparam int WEIGHT_ROWS = 768;

  // ANGULAR TABLES

  // intraPredAngle for predModeIntra -14 to 80, H.266 section 8.4.5.2.12
  localparam int INTRA_PRED_ANGLE[95] = '{
    512, 341, 256, 171, 128, 102, 86, 73, 64, 57, 51, 45, 39, 35,              // -14 to -1
    0, 0,                                                                       // planar, DC
    32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1,                    // 2 to 17
    0, -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29,      // 18 to 33
    -32, -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1,    // 34 to 49
    0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29,                     // 50 to 65
    32, 35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512             // 66 to 80
  };

  // Magnitudes of intraPredAngle and of invAngle = Round(512 * 32 / intraPredAngle),
  // H.266 section 8.4.5.2.12
  localparam int ANGLE_MAGNITUDE[31] = '{
    0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29,
    32, 35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512
  };
  localparam int INV_ANGLE_MAGNITUDE[31] = '{
    0, 16384, 8192, 5461, 4096, 2731, 2048, 1638, 1365, 1170, 1024, 910, 819, 712, 630, 565,
    512, 468, 420, 364, 321, 287, 256, 224, 191, 161, 128, 96, 64, 48, 32
  };

  // Interpolation filter coefficients fC (cubic) and fG (Gaussian), H.266 section 8.4.5.2.12
  localparam int FILTER_CUBIC[32][4] = '{
    '{ 0, 64,  0,  0}, '{-1, 63,  2,  0}, '{-2, 62,  4,  0}, '{-2, 60,  7, -1},
    '{-2, 58, 10, -2}, '{-3, 57, 12, -2}, '{-4, 56, 14, -2}, '{-4, 55, 15, -2},
    '{-4, 54, 16, -2}, '{-5, 53, 18, -2}, '{-6, 52, 20, -2}, '{-6, 49, 24, -3},
    '{-6, 46, 28, -4}, '{-5, 44, 29, -4}, '{-4, 42, 30, -4}, '{-4, 39, 33, -4},
    '{-4, 36, 36, -4}, '{-4, 33, 39, -4}, '{-4, 30, 42, -4}, '{-4, 29, 44, -5},
    '{-4, 28, 46, -6}, '{-3, 24, 49, -6}, '{-2, 20, 52, -6}, '{-2, 18, 53, -5},
    '{-2, 16, 54, -4}, '{-2, 15, 55, -4}, '{-2, 14, 56, -4}, '{-2, 12, 57, -3},
    '{-2, 10, 58, -2}, '{-1,  7, 60, -2}, '{ 0,  4, 62, -2}, '{ 0,  2, 63, -1}
  };
  localparam int FILTER_GAUSS[32][4] = '{
    '{16, 32, 16,  0}, '{16, 32, 16,  0}, '{15, 31, 17,  1}, '{15, 31, 17,  1},
    '{14, 30, 18,  2}, '{14, 30, 18,  2}, '{13, 29, 19,  3}, '{13, 29, 19,  3},
    '{12, 28, 20,  4}, '{12, 28, 20,  4}, '{11, 27, 21,  5}, '{11, 27, 21,  5},
    '{10, 26, 22,  6}, '{10, 26, 22,  6}, '{ 9, 25, 23,  7}, '{ 9, 25, 23,  7},
    '{ 8, 24, 24,  8}, '{ 8, 24, 24,  8}, '{ 7, 23, 25,  9}, '{ 7, 23, 25,  9},
    '{ 6, 22, 26, 10}, '{ 6, 22, 26, 10}, '{ 5, 21, 27, 11}, '{ 5, 21, 27, 11},
    '{ 4, 20, 28, 12}, '{ 4, 20, 28, 12}, '{ 3, 19, 29, 13}, '{ 3, 19, 29, 13},
    '{ 2, 18, 30, 14}, '{ 2, 18, 30, 14}, '{ 1, 17, 31, 15}, '{ 1, 17, 31, 15}
  };

  // intraHorVerDistThres by nTbS, H.266 section 8.4.5.2.12 (blocks without ISP only)
  localparam int HOR_VER_DIST_THRESHOLD[7] = '{24, 24, 24, 14, 2, 0, 0};

  // COMMAND QUEUE ENTRIES
  typedef enum int {ENTRY_CONFIG, ENTRY_WEIGHT, ENTRY_CU} entry_kind_t;

  typedef struct {
    entry_kind_t kind;
    int          row;                            // weight row
    logic [63:0] beat;
  } entry_t;

  class ipr_model;

    // STATE
    logic [111:0] expect_q[$];
    logic [6:0]   weight[WEIGHT_ROWS][8];
    bit [9:0]     picture[];
    int           pic_width;
    int           pic_height;
    int           ctu_size;

    entry_t       entry_q[$];                    // commands from the first unstarted CU on
    int           queued_cus;
    int           weight_rows_left;
    int           weight_row;

    bit           cu_active;
    int           cu_kind;
    int           cu_x;
    int           cu_y;
    int           cu_log2_width;
    int           cu_log2_height;
    int           cu_mode;
    bit           cu_transpose;
    bit           cu_vertical;
    int           cu_above_units;
    int           cu_left_units;
    bit           cu_corner;
    int           part_count;
    int           part_index;
    int           part_log2w;
    int           part_log2h;
    int           beat_index;
    int           pred_column;                   // offset of the sub-partition in a narrow group
    logic [9:0]   block_pred[64][64];            // [y][x] of the current prediction block

    function new();
      picture = new[PIC_STRIDE * PIC_ROWS];
      for (int row = 0; row < WEIGHT_ROWS; row++)
        for (int field = 0; field < 8; field++)
          weight[row][field] = '0;
      reset();
    endfunction

    // Expected beats still queued are dropped too, because reset empties the output FIFO.
    // Weights and picture keep their contents, which the block leaves undefined.
    function void reset();
      entry_q.delete();
      expect_q.delete();
      queued_cus = 0;
      weight_rows_left = 0;
      weight_row = 0;
      cu_active = 0;
      part_index = 0;
      beat_index = 0;
      pic_width = PIC_STRIDE;
      pic_height = PIC_ROWS;
      ctu_size = 128;
    endfunction

    // PICTURE

    function logic [9:0] sample(int x, int y);
      if (x < 0 || y < 0 || x >= PIC_STRIDE || y >= PIC_ROWS)
        return '0;
      return picture[y * PIC_STRIDE + x];
    endfunction

    function void write_sample(int x, int y, int value);
      if (x < 0 || y < 0 || x >= PIC_STRIDE || y >= PIC_ROWS)
        return;
      picture[y * PIC_STRIDE + x] = value[9:0];
    endfunction

    // ARITHMETIC HELPERS

    static function int clip_sample(int value);
      if (value < 0)
        return 0;
      if (value > 1023)
        return 1023;
      return value;
    endfunction

    static function int floor_log2(int value);
      int result;
      result = 0;
      while (value > 1) begin
        value = value >> 1;
        result++;
      end
      return result;
    endfunction

    static function int min_int(int a, int b);
      return (a < b) ? a : b;
    endfunction

    static function int abs_int(int a);
      return (a < 0) ? -a : a;
    endfunction

    // PDPC weight 32 >> ((k << 1) >> nScale), zero once the shift reaches 6
    static function int pdpc_weight(int k, int scale);
      int shift;
      shift = (k << 1) >> scale;
      return (shift > 5) ? 0 : (32 >> shift);
    endfunction

    // Mean of count samples from first on, rounded, for count a power of two
    static function int average(logic [9:0] line[129], int first, int count);
      int sum;
      sum = 0;
      for (int i = 0; i < count; i++)
        sum += int'(line[first + i]);
      return (count > 1) ? ((sum + (count >> 1)) >> floor_log2(count)) : sum;
    endfunction

    static function int intra_pred_angle(int mode);
      return INTRA_PRED_ANGLE[mode + 14];
    endfunction

    static function int inv_angle(int angle);
      for (int k = 0; k < 31; k++)
        if (ANGLE_MAGNITUDE[k] == abs_int(angle))
          return INV_ANGLE_MAGNITUDE[k];
      return 0;
    endfunction

    // Wide angle mode mapping, H.266 section 8.4.5.2.6; ISP passes the CU size
    static function int map_wide_angle(int mode, int log2w, int log2h);
      int ratio;
      ratio = abs_int(log2w - log2h);
      if (log2w > log2h && mode >= 2 && mode < ((ratio > 1) ? 8 + 2 * ratio : 8))
        return mode + 65;
      if (log2h > log2w && mode <= 66 && mode > ((ratio > 1) ? 60 - 2 * ratio : 60))
        return mode - 67;
      return mode;
    endfunction

    // REFERENCE SAMPLES

    // Availability marking and substitution, H.266 sections 8.4.5.2.7 and 8.4.5.2.8.
    // Entries past ref_w and ref_h repeat the last one, so that callers may read them.
    function void build_refs(input int x, input int y, input int ref_w, input int ref_h,
                             input int avail_above, input int avail_left, input bit avail_corner,
                             output logic [9:0] above[129], output logic [9:0] left[129]);
      int  value[2 * REF_SIZE];
      bit  valid[2 * REF_SIZE];
      int  length;
      int  found;
      bit  any;

      // scan order: left from the bottom up, corner, above from left to right
      length = ref_h + 1 + ref_w;
      for (int k = 1; k <= ref_h; k++) begin
        value[ref_h - k] = int'(sample(x - 1, y + k - 1));
        valid[ref_h - k] = (k - 1) < avail_left;
      end
      value[ref_h] = int'(sample(x - 1, y - 1));
      valid[ref_h] = avail_corner;
      for (int k = 1; k <= ref_w; k++) begin
        value[ref_h + k] = int'(sample(x + k - 1, y - 1));
        valid[ref_h + k] = (k - 1) < avail_above;
      end

      any = 0;
      for (int i = 0; i < length; i++)
        any |= valid[i];
      if (!any) begin
        for (int i = 0; i < length; i++)
          value[i] = 512;
      end else begin
        if (!valid[0]) begin
          found = 0;
          while (!valid[found])
            found++;
          value[0] = value[found];
        end
        for (int i = 1; i < length; i++)
          if (!valid[i])
            value[i] = value[i - 1];
      end

      for (int k = 0; k < REF_SIZE; k++) begin
        above[k] = 10'(value[ref_h + min_int(k, ref_w)]);
        left[k] = 10'(value[ref_h - min_int(k, ref_h)]);
      end
    endfunction

    // MIP

    // Matrix-based intra sample prediction, H.266 sections 8.4.5.2.2 to 8.4.5.2.4
    function void predict_mip(input logic [9:0] above[129], input logic [9:0] left[129],
                              input int log2w, input int log2h, input int mode_id, input bit transpose,
                              output logic [9:0] pred[64][64]);
      int width;
      int height;
      int size_id;
      int boundary;
      int pred_size;
      int in_size;
      int first_row;
      int top_step;
      int left_step;
      int sum;
      int reduced_top[4];
      int reduced_left[4];
      int temp[8];
      int p[8];
      int offset;
      int acc;
      int reduced[8][8];
      int up_hor;
      int up_ver;
      int log2_hor;
      int log2_ver;
      int full[65][65];                          // [y + 1][x + 1], row 0 and column 0 hold the references

      width = 1 << log2w;
      height = 1 << log2h;
      if (width == 4 && height == 4)
        size_id = 0;
      else if (width == 4 || height == 4 || (width == 8 && height == 8))
        size_id = 1;
      else
        size_id = 2;
      boundary = (size_id == 0) ? 2 : 4;
      pred_size = (size_id == 2) ? 8 : 4;
      in_size = 2 * boundary - ((size_id == 2) ? 1 : 0);
      case (size_id)
        0: first_row = 16 * mode_id;
        1: first_row = 256 + 16 * mode_id;
        default: first_row = 384 + 64 * mode_id;
      endcase

      // boundary averaging
      // Every bound of an inner loop is assigned once, because Verilator 5.046 drops
      // the first assignment of a reassigned one.
      top_step = width / boundary;
      left_step = height / boundary;
      for (int b = 0; b < boundary; b++) begin
        reduced_top[b] = average(above, 1 + b * top_step, top_step);
        reduced_left[b] = average(left, 1 + b * left_step, left_step);
      end

      // pTemp and input vector
      for (int b = 0; b < boundary; b++) begin
        temp[b] = transpose ? reduced_left[b] : reduced_top[b];
        temp[b + boundary] = transpose ? reduced_top[b] : reduced_left[b];
      end
      if (size_id == 2) begin
        for (int i = 0; i < in_size; i++)
          p[i] = temp[i + 1] - temp[0];
      end else begin
        p[0] = 512 - temp[0];
        for (int i = 1; i < in_size; i++)
          p[i] = temp[i] - temp[0];
      end
      sum = 0;
      for (int i = 0; i < in_size; i++)
        sum += p[i];
      offset = 32 - 32 * sum;

      // matrix product, clip and transpose
      for (int y = 0; y < pred_size; y++)
        for (int x = 0; x < pred_size; x++) begin
          acc = 0;
          for (int i = 0; i < in_size; i++)
            acc += int'(weight[first_row + y * pred_size + x][i]) * p[i];
          if (transpose)
            reduced[x][y] = clip_sample(((acc + offset) >>> 6) + temp[0]);
          else
            reduced[y][x] = clip_sample(((acc + offset) >>> 6) + temp[0]);
        end

      // upsampling, horizontal then vertical
      up_hor = width / pred_size;
      up_ver = height / pred_size;
      for (int y = 0; y <= height; y++)
        for (int x = 0; x <= width; x++)
          full[y][x] = 0;
      for (int x = 0; x < width; x++)
        full[0][x + 1] = int'(above[x + 1]);
      for (int y = 0; y < height; y++)
        full[y + 1][0] = int'(left[y + 1]);
      for (int y = 0; y < pred_size; y++)
        for (int x = 0; x < pred_size; x++)
          full[(y + 1) * up_ver][(x + 1) * up_hor] = reduced[y][x];
      log2_hor = floor_log2(up_hor);
      log2_ver = floor_log2(up_ver);
      if (up_hor > 1) begin
        for (int n = 1; n <= pred_size; n++)
          for (int m = 0; m < pred_size; m++)
            for (int d = 1; d < up_hor; d++)
              full[n * up_ver][m * up_hor + d] =
                ((up_hor - d) * full[n * up_ver][m * up_hor] + d * full[n * up_ver][(m + 1) * up_hor] + (up_hor >> 1)) >> log2_hor;
      end
      if (up_ver > 1) begin
        for (int m = 1; m <= width; m++)
          for (int n = 0; n < pred_size; n++)
            for (int d = 1; d < up_ver; d++)
              full[n * up_ver + d][m] =
                ((up_ver - d) * full[n * up_ver][m] + d * full[(n + 1) * up_ver][m] + (up_ver >> 1)) >> log2_ver;
      end

      for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++)
          pred[y][x] = (y < height && x < width) ? 10'(full[y + 1][x + 1]) : 10'd0;
    endfunction

    // PLANAR, DC AND ANGULAR

    // H.266 sections 8.4.5.2.9 to 8.4.5.2.12 and 8.4.5.2.14. With isp set, the block is an
    // ISP sub-partition or narrow group of a CU of 2^cu_log2w x 2^cu_log2h; without it, the
    // rules for a whole block with reference line 0 apply.
    function void predict_angular(input logic [9:0] above[129], input logic [9:0] left[129],
                                  input int log2w, input int log2h, input int cu_log2w, input int cu_log2h,
                                  input int mode, input bit isp, output logic [9:0] pred[64][64]);
      int width;
      int height;
      int ref_w;
      int ref_h;
      int wide_mode;
      int angle;
      int inv;
      int scale;
      int distance;
      bit smooth;
      bit gauss;
      bit vertical;
      int top[REF_SIZE];
      int side[REF_SIZE];
      int main_source[REF_SIZE];
      int side_source[REF_SIZE];
      int main_ref[MAIN_SIZE];
      int main_length;
      int main_count;
      int side_count;
      int position;
      int index;
      int fraction;
      int acc;
      int dc;
      int weight_top;
      int weight_left;
      int shift;
      int value[64][64];

      width = 1 << log2w;
      height = 1 << log2h;
      ref_w = isp ? (1 << cu_log2w) + width : 2 * width;
      ref_h = isp ? (1 << cu_log2h) + height : 2 * height;
      for (int k = 0; k < REF_SIZE; k++) begin
        top[k] = int'(above[k]);
        side[k] = int'(left[k]);
      end

      wide_mode = isp ? map_wide_angle(mode, cu_log2w, cu_log2h) : map_wide_angle(mode, log2w, log2h);
      angle = (wide_mode == 0 || wide_mode == 1) ? 0 : intra_pred_angle(wide_mode);
      inv = inv_angle(angle);

      // filter choice
      smooth = 0;
      gauss = 0;
      if (!isp && wide_mode == 0) begin
        smooth = width * height > 32;
      end else if (!isp && wide_mode != 1) begin
        distance = min_int(abs_int(wide_mode - 50), abs_int(wide_mode - 18));
        if (width * height > 32 && distance > HOR_VER_DIST_THRESHOLD[(log2w + log2h) >> 1]) begin
          if (angle % 32 == 0)
            smooth = 1;
          else
            gauss = 1;
        end
      end

      // [1 2 1] reference smoothing, blocks without ISP only
      if (smooth) begin
        top[0] = (side[1] + 2 * above[0] + top[1] + 2) >> 2;
        side[0] = top[0];
        for (int k = 1; k < ref_w; k++)
          top[k] = (int'(above[k - 1]) + 2 * int'(above[k]) + int'(above[k + 1]) + 2) >> 2;
        for (int k = 1; k < ref_h; k++)
          side[k] = (int'(left[k - 1]) + 2 * int'(left[k]) + int'(left[k + 1]) + 2) >> 2;
      end

      if (wide_mode == 0) begin
        for (int y = 0; y < height; y++)
          for (int x = 0; x < width; x++)
            value[y][x] = ((((height - 1 - y) * top[x + 1] + (y + 1) * side[height + 1]) << log2w)
                         + (((width - 1 - x) * side[y + 1] + (x + 1) * top[width + 1]) << log2h)
                         + width * height) >> (log2w + log2h + 1);
      end else if (wide_mode == 1) begin
        dc = 0;
        if (width >= height)
          for (int x = 0; x < width; x++)
            dc += top[x + 1];
        if (height >= width)
          for (int y = 0; y < height; y++)
            dc += side[y + 1];
        if (width == height)
          dc = (dc + width) >> (log2w + 1);
        else if (width > height)
          dc = (dc + (width >> 1)) >> log2w;
        else
          dc = (dc + (height >> 1)) >> log2h;
        for (int y = 0; y < height; y++)
          for (int x = 0; x < width; x++)
            value[y][x] = dc;
      end else begin
        // main reference along the predicted direction
        vertical = wide_mode >= 34;
        main_length = vertical ? ref_w : ref_h;
        main_count = vertical ? width : height;
        side_count = vertical ? height : width;
        for (int k = 0; k < REF_SIZE; k++) begin
          main_source[k] = vertical ? top[k] : side[k];
          side_source[k] = vertical ? side[k] : top[k];
        end
        for (int k = -MAIN_OFFSET; k < MAIN_SIZE - MAIN_OFFSET; k++)
          main_ref[MAIN_OFFSET + k] = main_source[(k < 0) ? 0 : min_int(k, main_length)];
        if (angle < 0)
          for (int k = 1; k <= side_count; k++)
            main_ref[MAIN_OFFSET - k] = side_source[min_int((k * inv + 256) >> 9, side_count)];

        for (int j = 0; j < side_count; j++) begin
          position = (j + 1) * angle;
          index = position >>> 5;
          fraction = position & 31;
          for (int i = 0; i < main_count; i++) begin
            if (angle % 32 == 0) begin
              acc = main_ref[MAIN_OFFSET + i + index + 1];
            end else begin
              acc = 0;
              for (int t = 0; t < 4; t++)
                acc += (gauss ? FILTER_GAUSS[fraction][t] : FILTER_CUBIC[fraction][t])
                       * main_ref[MAIN_OFFSET + i + index + t];
              acc = clip_sample((acc + 32) >>> 6);
            end
            if (vertical)
              value[j][i] = acc;
            else
              value[i][j] = acc;
          end
        end
      end

      // PDPC
      if (width >= 4 && height >= 4) begin
        if (wide_mode == 0 || wide_mode == 1) begin
          scale = (log2w + log2h - 2) >> 2;
          for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++) begin
              weight_top = pdpc_weight(y, scale);
              weight_left = pdpc_weight(x, scale);
              value[y][x] = clip_sample((side[y + 1] * weight_left + top[x + 1] * weight_top
                                         + (64 - weight_left - weight_top) * value[y][x] + 32) >>> 6);
            end
        end else if (wide_mode == 18 || wide_mode == 50) begin
          scale = (log2w + log2h - 2) >> 2;
          for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++) begin
              if (wide_mode == 18) begin
                weight_top = pdpc_weight(y, scale);
                acc = (top[x + 1] - top[0] + value[y][x]) * weight_top + (64 - weight_top) * value[y][x];
              end else begin
                weight_left = pdpc_weight(x, scale);
                acc = (side[y + 1] - side[0] + value[y][x]) * weight_left + (64 - weight_left) * value[y][x];
              end
              value[y][x] = clip_sample((acc + 32) >>> 6);
            end
        end else if (angle > 0 && wide_mode > 50) begin
          scale = min_int(2, log2h - floor_log2(3 * inv - 2) + 8);
          if (scale >= 0)
            for (int x = 0; x < width; x++) begin
              weight_left = pdpc_weight(x, scale);
              shift = ((x + 1) * inv + 256) >> 9;
              if (weight_left != 0)
                for (int y = 0; y < height; y++)
                  value[y][x] = clip_sample((side[y + shift + 1] * weight_left
                                             + (64 - weight_left) * value[y][x] + 32) >>> 6);
            end
        end else if (angle > 0 && wide_mode < 18) begin
          scale = min_int(2, log2w - floor_log2(3 * inv - 2) + 8);
          if (scale >= 0)
            for (int y = 0; y < height; y++) begin
              weight_top = pdpc_weight(y, scale);
              shift = ((y + 1) * inv + 256) >> 9;
              if (weight_top != 0)
                for (int x = 0; x < width; x++)
                  value[y][x] = clip_sample((top[x + shift + 1] * weight_top
                                             + (64 - weight_top) * value[y][x] + 32) >>> 6);
            end
        end
      end

      for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++)
          pred[y][x] = (y < height && x < width) ? 10'(value[y][x]) : 10'd0;
    endfunction

    // COMMANDS

    function void put_cmd(logic [63:0] beat);
      entry_t entry;
      entry.beat = beat;
      entry.row = 0;
      if (weight_rows_left > 0) begin
        entry.kind = ENTRY_WEIGHT;
        entry.row = weight_row;
        weight_row++;
        weight_rows_left--;
        push_entry(entry);
        return;
      end
      case (beat[63:60])
        4'd0: begin
          entry.kind = ENTRY_CONFIG;
          push_entry(entry);
        end
        4'd1: begin
          weight_row = int'(beat[9:0]);
          weight_rows_left = int'(beat[20:10]);
        end
        4'd2: begin
          entry.kind = ENTRY_CU;
          push_entry(entry);
        end
        default: ;
      endcase
    endfunction

    // CONFIG and weight rows wait behind every CU queued before them, because a CU
    // reads the weights and configuration that precede it in command order.
    function void push_entry(entry_t entry);
      if (entry.kind == ENTRY_CU)
        queued_cus++;
      if (queued_cus == 0)
        apply_entry(entry);
      else
        entry_q.push_back(entry);
    endfunction

    function void apply_entry(entry_t entry);
      if (entry.kind == ENTRY_WEIGHT) begin
        if (entry.row < WEIGHT_ROWS)
          for (int field = 0; field < 8; field++)
            weight[entry.row][field] = entry.beat[8 * field +: 7];
      end else if (entry.kind == ENTRY_CONFIG) begin
        pic_width = int'(entry.beat[12:0]);
        pic_height = int'(entry.beat[25:13]);
        if (entry.beat[27:26] != 2'd3)
          ctu_size = 32 << entry.beat[27:26];
      end
    endfunction

    function void apply_leading_entries();
      while (entry_q.size() > 0 && entry_q[0].kind != ENTRY_CU)
        apply_entry(entry_q.pop_front());
    endfunction

    // Takes the next CU from the queue. A header with a reserved kind or size is dropped.
    function void start_cu();
      entry_t      entry;
      logic [63:0] beat;
      int          parts_log2;
      while (!cu_active) begin
        apply_leading_entries();
        if (entry_q.size() == 0)
          return;
        entry = entry_q.pop_front();
        queued_cus--;
        beat = entry.beat;
        cu_kind = int'(beat[59:58]);
        cu_log2_width = int'(beat[57:55]);
        cu_log2_height = int'(beat[54:52]);
        cu_x = 4 * int'(beat[51:42]);
        cu_y = 4 * int'(beat[41:32]);
        cu_mode = (cu_kind == 0) ? int'(beat[29:25]) : int'(beat[31:25]);
        cu_transpose = beat[30];
        cu_vertical = beat[24];
        cu_left_units = int'(beat[23:18]);
        cu_above_units = int'(beat[17:12]);
        cu_corner = beat[11];
        if (cu_kind == 3 || cu_log2_width < 2 || cu_log2_width > 6 || cu_log2_height < 2 || cu_log2_height > 6
            || (cu_kind == 1 && cu_log2_width == 2 && cu_log2_height == 2)) begin
          $warning("ipr_model: CU header %h dropped", beat);
          continue;
        end
        cu_active = 1;
        part_index = 0;
        beat_index = 0;
        part_log2w = cu_log2_width;
        part_log2h = cu_log2_height;
        part_count = 1;
        if (cu_kind == 1) begin
          parts_log2 = (cu_log2_width + cu_log2_height == 5) ? 1 : 2;
          part_count = 1 << parts_log2;
          if (cu_vertical)
            part_log2w = cu_log2_width - parts_log2;
          else
            part_log2h = cu_log2_height - parts_log2;
        end
      end
    endfunction

    // PREDICTION BLOCKS

    function int part_x();
      return cu_x + ((cu_kind == 1 && cu_vertical) ? part_index << part_log2w : 0);
    endfunction

    function int part_y();
      return cu_y + ((cu_kind == 1 && !cu_vertical) ? part_index << part_log2h : 0);
    endfunction

    // ISP sub-partitions after the first read the CU's own reconstruction. Outside the
    // CU they keep the availability of the CU header, and inside it only what is
    // already reconstructed is available.
    function void predict_block();
      logic [9:0] above[129];
      logic [9:0] left[129];
      int         group;
      int         offset;
      int         pred_log2w;
      int         avail_above;
      int         avail_left;
      bit         avail_corner;

      pred_column = 0;
      if (cu_kind == 2) begin
        for (int y = 0; y < 64; y++)
          for (int x = 0; x < 64; x++)
            block_pred[y][x] = '0;
      end else if (cu_kind == 0) begin
        build_refs(cu_x, cu_y, 2 << cu_log2_width, 2 << cu_log2_height, 4 * cu_above_units, 4 * cu_left_units,
                   cu_corner, above, left);
        predict_mip(above, left, cu_log2_width, cu_log2_height, cu_mode, cu_transpose, block_pred);
      end else begin
        group = (part_log2w < 2) ? (4 >> part_log2w) : 1;
        pred_column = (part_index % group) << part_log2w;
        if (pred_column == 0) begin
          pred_log2w = (part_log2w < 2) ? 2 : part_log2w;
          if (part_index == 0) begin
            avail_above = 4 * cu_above_units;
            avail_left = 4 * cu_left_units;
            avail_corner = cu_corner;
          end else if (cu_vertical) begin
            offset = part_index << part_log2w;
            avail_above = (4 * cu_above_units > offset) ? 4 * cu_above_units - offset : 0;
            avail_left = 1 << cu_log2_height;
            avail_corner = offset - 1 < 4 * cu_above_units;
          end else begin
            offset = part_index << part_log2h;
            avail_above = 1 << cu_log2_width;
            avail_left = (4 * cu_left_units > offset) ? 4 * cu_left_units - offset : 0;
            avail_corner = offset - 1 < 4 * cu_left_units;
          end
          build_refs(part_x(), part_y(), (1 << cu_log2_width) + (1 << pred_log2w), (1 << cu_log2_height) + (1 << part_log2h),
                     avail_above, avail_left, avail_corner, above, left);
          predict_angular(above, left, pred_log2w, part_log2h, cu_log2_width, cu_log2_height, cu_mode, 1, block_pred);
        end
      end
    endfunction

    // RECONSTRUCTION

    function void put_res(logic [127:0] beat);
      int          width;
      int          rect_w;
      int          rect_h;
      int          per_row;
      int          origin_x;
      int          origin_y;
      int          block_x;
      int          block_y;
      int          sx;
      int          sy;
      int          residual;
      int          rec;
      logic [79:0] samples;
      logic [1:0]  shape;

      if (!cu_active)
        start_cu();
      if (!cu_active) begin
        $error("ipr_model: residual beat %h arrived with no CU queued", beat);
        return;
      end
      if (beat_index == 0) begin
        predict_block();
        if (part_index == 0)
          apply_leading_entries();
      end

      width = 1 << part_log2w;
      rect_w = (width < 8) ? width : 8;
      rect_h = 8 / rect_w;
      per_row = width / rect_w;
      origin_x = (beat_index % per_row) * rect_w;
      origin_y = (beat_index / per_row) * rect_h;
      block_x = part_x();
      block_y = part_y();
      case (part_log2w)
        0: shape = 2'd3;
        1: shape = 2'd2;
        2: shape = 2'd1;
        default: shape = 2'd0;
      endcase

      for (int i = 0; i < 8; i++) begin
        sx = origin_x + i % rect_w;
        sy = origin_y + i / rect_w;
        residual = int'($signed(beat[16 * i +: 16]));
        rec = clip_sample(int'(block_pred[sy][pred_column + sx]) + residual);
        write_sample(block_x + sx, block_y + sy, rec);
        samples[10 * i +: 10] = rec[9:0];
      end
      expect_q.push_back({6'd0, shape, 12'(block_y + origin_y), 12'(block_x + origin_x), samples});

      beat_index++;
      if (beat_index == (1 << (part_log2w + part_log2h)) / 8) begin
        beat_index = 0;
        part_index++;
        if (part_index == part_count)
          cu_active = 0;
      end
    endfunction

  endclass

endpackage
