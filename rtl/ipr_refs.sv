// Reference builder: reference store, above line buffer and substituted reference bundles.
module ipr_refs
  import ipr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  cfg_ctu_log2,
  input  logic [12:0] cfg_pic_width,
  input  logic [12:0] cfg_pic_height,
  input  logic        pblk_valid,
  output logic        pblk_ready,
  input  pblk_t       pblk,
  input  logic        pblk_next,
  output logic        bundle_valid,
  output pblk_t       bundle_pblk,
  output ref_line_t   ref_above,
  output ref_line_t   ref_left,
  input  logic        mip_bundle_ready,
  input  logic        ang_bundle_ready,
  input  logic        wb_valid,
  input  wb_beat_t    wb
);

  localparam sample_t MID_SAMPLE = 10'd512;
  localparam logic [5:0] ALL_UNITS = 6'd63;       // whole side taken from the snapshot

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_EVAL,
    ST_BUILD,
    ST_CTU_PLAN,
    ST_CTU_START,
    ST_CTU_READ,
    ST_CTU_WRITE,
    ST_CORNER_READ,
    ST_CORNER_HOLD,
    ST_READ_PLAN,
    ST_READ,
    ST_READ_DRAIN,
    ST_READ_WAIT,
    ST_READ_EVAL
  } state_t;

  // Line buffer word pair (p / 24) and position in the pair (p mod 24) of sample p = 8n + low,
  // for n up to 1023. With n = 64h + l, n / 3 is 21h + (h + l) / 3, and the short division is a
  // multiply by 171 / 512.
  function automatic logic [12:0] pair_of(input logic [9:0] n, input logic [2:0] low);
    logic [6:0]  partial;
    logic [14:0] product;
    logic [8:0]  quotient;
    partial = {3'd0, n[9:6]} + {1'b0, n[5:0]};
    product = 15'(partial) * 15'd171;
    quotient = 9'(n[9:6]) * 9'd21 + 9'(product[13:9]);
    return {quotient[7:0], product[8:7], low};
  endfunction

  // UNIT CLOCKS
  // The store loads only on write-back beats and at a new CTU, and nothing else in refs loads
  // on a write-back beat, so the two have sibling gates.
  logic   gclk;
  logic   store_clk;
  logic   unit_en;
  state_t state;
  logic   read_data_valid;
  logic [4:0] snapshot_pending;
  logic   ctu_event;

  // a block that waits with its above row read only needs the clock for its take
  assign unit_en = rst || pblk_valid || (pblk_next && state == ST_IDLE) || (state != ST_IDLE && state != ST_READ_WAIT)
                   || bundle_valid || snapshot_pending != 5'd0 || read_data_valid;

  ipr_clock_gate u_gate_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  ipr_clock_gate u_gate_store (
    .clk     (clk),
    .en      (wb_valid || ctu_event),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  // REFERENCE STORE
  sample_t [127:0] top_line;
  sample_t [127:0] left_col;
  sample_t [62:0]  corner_store;
  sample_t [31:0]  left_copy;

  ipr_refs_store u_store (
    .clk          (store_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wb_valid     (wb_valid),
    .wb           (wb),
    .copy_en      (ctu_event),
    .top_line     (top_line),
    .left_col     (left_col),
    .corner_store (corner_store),
    .left_copy    (left_copy)
  );

  // BLOCK REGISTER
  // The CTU and top-edge decisions are taken with the block, from the CTU in progress.
  pblk_t       block;
  logic        block_new_ctu;
  logic        block_at_left;
  logic        block_at_top;
  logic        block_line_read;                   // above row read from the line buffer
  logic [4:0]  block_above_fill_index;            // top line entry 4i + 3 holding sample x + avail_above - 1
  logic [4:0]  block_left_fill_index;             // left column entry 4i + 3 holding sample y + avail_left - 1
  logic [5:0]  block_corner_index;
  logic [4:0]  block_copy_index;                  // left-CTU copy entry of row y - 1
  logic        take;
  logic        fire;
  logic        pblk_clk;
  logic [11:0] ctu_x0;
  logic [11:0] ctu_y0;
  logic [2:0]  ctu_log2;
  logic        ctu_valid;
  logic [11:0] cfg_mask;
  logic        pblk_at_left;
  logic        pblk_at_top;
  logic        pblk_later;
  logic        pblk_line_read;
  logic        pblk_new_ctu;
  logic        prefetch;                          // above row read for the next block before its take
  logic        prefetched;

  assign take = pblk_valid && pblk_ready;
  assign cfg_mask = (12'd1 << cfg_ctu_log2) - 12'd1;
  assign pblk_at_left = (pblk.x & cfg_mask) == 12'd0;
  assign pblk_at_top = (pblk.y & cfg_mask) == 12'd0;
  assign pblk_later = pblk.isp && !pblk.first_of_cu;
  assign pblk_line_read = !pblk_later && pblk_at_top && (pblk.avail_above != 8'd0 || (pblk.avail_corner && !pblk_at_left));
  assign pblk_new_ctu = !ctu_valid || (pblk.x & ~cfg_mask) != ctu_x0 || (pblk.y & ~cfg_mask) != ctu_y0 || cfg_ctu_log2 != ctu_log2;

  // The next block's line-buffer read starts while it waits for the write-back of the block
  // ahead, so that the MIP loop holds on the CTU's top edge. The block is loaded again at its take.
  assign prefetch = pblk_next && !pblk_valid && state == ST_IDLE && !bundle_valid && pblk.kind != KIND_EXT
                    && pblk_line_read && !pblk_new_ctu;

  ipr_clock_gate u_gate_pblk (
    .clk     (gclk),
    .en      (take || prefetch),
    .test_en (scan_en),
    .gclk    (pblk_clk)
  );

  always_ff @(posedge pblk_clk) begin
    block <= pblk;
    block_at_left <= pblk_at_left;
    block_at_top <= pblk_at_top;
    block_line_read <= pblk_line_read;
    block_above_fill_index <= pblk.x[6:2] + pblk.avail_above[6:2] - 5'd1;
    block_left_fill_index <= pblk.y[6:2] + pblk.avail_left[6:2] - 5'd1;
    block_corner_index <= {1'b0, pblk.x[6:2]} + 6'd31 - {1'b0, pblk.y[6:2]};
    block_copy_index <= pblk.y[6:2] - 5'd1;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      block_new_ctu <= 1'b0;
      prefetched <= 1'b0;
    end else begin
      if (take || prefetch) begin
        block_new_ctu <= pblk_new_ctu;
      end else if (ctu_event) begin
        block_new_ctu <= 1'b0;
      end
      if (prefetch) begin
        prefetched <= 1'b1;
      end else if (take) begin
        prefetched <= 1'b0;
      end
    end
  end

  logic block_later;
  logic block_row_later;
  logic block_column_later;

  assign block_later = block.isp && !block.first_of_cu;
  assign block_row_later = block_later && !block.isp_vertical;
  assign block_column_later = block_later && block.isp_vertical;

  // CTU TRACKING
  logic [11:0] finished_x0;
  logic        finished_valid;
  logic        same_row;                          // new CTU is the right neighbour of the finished one
  logic [11:0] finished_last;                     // last sample of the finished CTU's row
  logic [11:0] new_x0;
  logic [11:0] new_y0;
  logic        ctu_plan;                          // state is ST_CTU_PLAN
  logic        ctu_clk;

  assign new_x0 = block.x & ~cfg_mask;
  assign new_y0 = block.y & ~cfg_mask;
  assign ctu_event = state == ST_EVAL && block_new_ctu;

  ipr_clock_gate u_gate_ctu (
    .clk     (gclk),
    .en      (ctu_event),
    .test_en (scan_en),
    .gclk    (ctu_clk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      ctu_valid <= 1'b0;
      ctu_plan <= 1'b0;
    end else begin
      ctu_plan <= ctu_event;
      if (ctu_event) begin
        ctu_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ctu_clk) begin
    finished_x0 <= ctu_x0;
    finished_last <= ctu_x0 | ((12'd1 << ctu_log2) - 12'd1);
    finished_valid <= ctu_valid;
    same_row <= ctu_valid && cfg_ctu_log2 == ctu_log2 && new_y0 == ctu_y0 && new_x0 == ctu_x0 + (12'd1 << ctu_log2);
    ctu_x0 <= new_x0;
    ctu_y0 <= new_y0;
    ctu_log2 <= cfg_ctu_log2;
  end

  // FINISHED CTU WORDS
  // The finished CTU covers samples finished_x0 to finished_last of its bottom row. Its first
  // and last word pairs are worked out once, in ST_CTU_PLAN.
  logic [12:0] first_pair;
  logic [12:0] last_pair;
  logic [12:0] block_pair;                        // pair of the block's x
  logic [7:0]  first_addr;
  logic [4:0]  first_position;                    // position of finished_x0 in its pair
  logic [7:0]  last_addr;
  logic [4:0]  last_position;                     // position of finished_last in its pair
  logic [12:0] corner_pair;                       // pair of the new CTU's x0 - 1
  logic [11:0] corner_x;
  logic [7:0]  corner_addr;
  logic [4:0]  corner_position;
  logic        corner_read;                       // held corner read after the write
  logic        pair_clk;

  assign first_pair = pair_of({1'b0, finished_x0[11:3]}, finished_x0[2:0]);
  assign last_pair = pair_of({1'b0, finished_last[11:3]}, finished_last[2:0]);
  assign block_pair = pair_of({1'b0, block.x[11:3]}, block.x[2:0]);
  assign corner_x = ctu_x0 - 12'd1;
  assign corner_pair = pair_of({1'b0, corner_x[11:3]}, corner_x[2:0]);

  ipr_clock_gate u_gate_pair (
    .clk     (gclk),
    .en      (ctu_plan),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    first_addr <= first_pair[12:5];
    first_position <= first_pair[4:0];
    last_addr <= last_pair[12:5];
    last_position <= last_pair[4:0];
    corner_addr <= corner_pair[12:5];
    corner_position <= corner_pair[4:0];
    corner_read <= !same_row && ctu_x0 != 12'd0 && ctu_y0 != 12'd0;
  end

  // LINE BUFFER
  logic         line_ce0;
  logic         line_ce1;
  logic         line_we;
  logic [7:0]   line_addr;
  logic [127:0] line_wdata0;
  logic [127:0] line_wdata1;
  logic [127:0] line_rdata0;
  logic [127:0] line_rdata1;

  ipr_sram_256x128 u_line0 (
    .clk   (gclk),
    .ce    (line_ce0),
    .we    (line_we),
    .addr  (line_addr),
    .wdata (line_wdata0),
    .rdata (line_rdata0)
  );

  ipr_sram_256x128 u_line1 (
    .clk   (gclk),
    .ce    (line_ce1),
    .we    (line_we),
    .addr  (line_addr),
    .wdata (line_wdata1),
    .rdata (line_rdata1)
  );

  // read data of a word pair, samples 0 to 11 from the even word
  sample_t [23:0] line_pair;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      line_pair[j] = line_rdata0[10 * j +: 10];
      line_pair[j + 12] = line_rdata1[10 * j +: 10];
    end
  end

  // CTU WRITE-BACK SEQUENCE
  // Pairs are written from last_addr down to first_addr. The last pair is read first, which
  // also gives the new CTU's above-left sample, and the first pair is read again before its
  // write when it straddles the CTU's left edge. When the finished CTU is not the left
  // neighbour, the above-left sample is read on its own after the write, because the
  // finished CTU may be the one above-left whose bottom row holds it.
  logic [7:0]     pair_addr;
  logic [4:0]     above_amount;                   // rotation of the top line, units of 4
  logic [4:0]     left_amount;
  sample_t [127:0] above_rotated;
  sample_t [127:0] left_rotated;
  logic           held_clk;
  sample_t        held_corner;
  logic           held_en;
  logic [23:0]    keep_old;                       // pair positions outside the finished CTU
  logic           write_even;
  logic           write_odd;

  assign held_en = (state == ST_CTU_WRITE && same_row && pair_addr == last_addr) || state == ST_CORNER_HOLD;

  always_comb begin
    for (int p = 0; p < 24; p++) begin
      keep_old[p] = (pair_addr == first_addr && 5'(p) < first_position) || (pair_addr == last_addr && 5'(p) > last_position);
    end
    write_even = !(pair_addr == first_addr && first_position >= 5'd12);
    write_odd = !(pair_addr == last_addr && last_position < 5'd12);

    for (int j = 0; j < 12; j++) begin
      line_wdata0[10 * j +: 10] = keep_old[j] ? line_pair[j] : above_rotated[j];
      line_wdata1[10 * j +: 10] = keep_old[j + 12] ? line_pair[j + 12] : above_rotated[j + 12];
    end
    line_wdata0[127:120] = 8'd0;
    line_wdata1[127:120] = 8'd0;
  end

  ipr_clock_gate u_gate_held (
    .clk     (gclk),
    .en      (held_en),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  // x0 - 1 sits at 3 mod 4 in its pair, and is finished_last for the left neighbour
  always_ff @(posedge held_clk) begin
    case (corner_position[4:2])
      3'd0: held_corner <= line_pair[3];
      3'd1: held_corner <= line_pair[7];
      3'd2: held_corner <= line_pair[11];
      3'd3: held_corner <= line_pair[15];
      3'd4: held_corner <= line_pair[19];
      default: held_corner <= line_pair[23];
    endcase
  end

  // ABOVE ROW READ
  // The read starts at sample x - 1, position s of its pair. Pair c then holds window entries
  // 24c - s to 24c + 23 - s, which are six whole 4-entry groups of ref_above.
  logic [7:0]  read_addr;
  logic [4:0]  read_position;                     // of sample x, then of sample x - 1
  logic [2:0]  read_count;
  logic [8:0]  read_start;                        // window entry of the pair being read
  logic        read_last;                         // pair being read is the last one
  logic [2:0]  read_shift;                        // (s - 3) / 4
  logic [2:0]  read_data_pair;
  logic [5:0]  read_first_group;                  // first group of the arriving pair in ref_above, plus one
  logic        read_issue;
  logic [4:0]  before_position;
  sample_t [23:0] read_rotated;

  assign read_issue = state == ST_READ;
  assign before_position = read_position == 5'd0 ? 5'd23 : read_position - 5'd1;

  always_comb begin
    for (int m = 0; m < 24; m++) begin
      read_rotated[m] = line_pair[(m + 4 * 32'(read_shift) + 3) % 24];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_issue;
    end
  end

  // sample -1 of the picture falls in pair 255, which is never written
  always_ff @(posedge gclk) begin
    if (state == ST_EVAL) begin
      read_addr <= block_pair[12:5];
      read_position <= block_pair[4:0];
    end else if (state == ST_READ_PLAN) begin
      if (read_position == 5'd0) begin
        read_addr <= read_addr - 8'd1;
      end
      read_count <= 3'd0;
      read_start <= 9'd0 - {4'd0, before_position};
      read_last <= 9'd24 - {4'd0, before_position} > {1'b0, block.avail_above};
      read_shift <= before_position[4:2];
    end else if (read_issue) begin
      read_addr <= read_addr + 8'd1;
      read_count <= read_count + 3'd1;
      read_start <= read_start + 9'd24;
      read_last <= $signed({read_start[8], read_start}) + 10'sd48 > $signed({2'b00, block.avail_above});
    end
    if (read_issue) begin
      read_data_pair <= read_count;
      read_first_group <= {3'd0, read_count} * 6'd6 - {3'd0, read_shift};
    end
  end

  // LINE BUFFER PORT
  always_comb begin
    line_ce0 = 1'b0;
    line_ce1 = 1'b0;
    line_we = 1'b0;
    line_addr = pair_addr;
    case (state)
      ST_CTU_READ: begin
        line_ce0 = 1'b1;
        line_ce1 = 1'b1;
      end
      ST_CTU_WRITE: begin
        line_ce0 = write_even;
        line_ce1 = write_odd;
        line_we = 1'b1;
      end
      ST_READ: begin
        line_ce0 = 1'b1;
        line_ce1 = 1'b1;
        line_addr = read_addr;
      end
      ST_CORNER_READ: begin
        line_ce0 = 1'b1;
        line_ce1 = 1'b1;
        line_addr = corner_addr;
      end
      default: begin
      end
    endcase
  end

  // STAGE 1: FILL VALUES AND CORNER
  ref_line_t  above_bundle;
  ref_line_t  left_bundle;
  ref_line_t  snapshot;
  sample_t [31:0]  top_at_0;
  sample_t [31:0]  top_at_3;
  sample_t [31:0]  left_at_0;
  sample_t [31:0]  left_at_3;
  sample_t [31:0]  above_at_4;
  sample_t [63:0]  corner_at;                     // corner store, index 63 unused
  logic        above_any;
  logic        left_any;
  logic        none_available;
  sample_t     above_first;
  sample_t     left_first;
  sample_t     above_fill_raw;
  sample_t     left_fill_raw;
  sample_t     corner_raw;
  sample_t     corner_next;
  sample_t     above_fill_next;
  sample_t     left_fill_next;
  logic [5:0]  above_units_next;
  logic [5:0]  left_units_next;
  logic [7:0]  above_length_next;
  logic [7:0]  left_length_next;
  logic        stage_load;
  logic        stage_clk;
  sample_t     stage_corner;
  sample_t     stage_above_fill;
  sample_t     stage_left_fill;
  logic [5:0]  stage_above_units;                 // leading 4-sample groups kept, ALL_UNITS for all
  logic [5:0]  stage_left_units;
  logic [7:0]  stage_above_length;                // entries to load, groups 4g < length
  logic [7:0]  stage_left_length;
  logic        stage_above_snapshot;
  logic        stage_above_own;
  logic        stage_left_snapshot;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      top_at_0[j] = top_line[4 * j];
      top_at_3[j] = top_line[4 * j + 3];
      left_at_0[j] = left_col[4 * j];
      left_at_3[j] = left_col[4 * j + 3];
      above_at_4[j] = above_bundle[4 * j + 4];
    end
    corner_at = {corner_store[62], corner_store};
  end

  assign above_any = block.avail_above != 8'd0;
  assign left_any = block.avail_left != 8'd0;
  assign none_available = !above_any && !left_any && !block.avail_corner;

  always_comb begin
    if (block_column_later) begin
      above_first = snapshot[1];
    end else if (state == ST_READ_EVAL) begin
      above_first = above_bundle[1];
    end else begin
      above_first = top_at_0[block.x[6:2]];
    end

    left_first = block_row_later ? snapshot[1] : left_at_0[block.y[6:2]];
    above_fill_raw = state == ST_READ_EVAL ? above_at_4[block.avail_above[6:2] - 5'd1] : top_at_3[block_above_fill_index];
    left_fill_raw = left_at_3[block_left_fill_index];

    if (block_later) begin
      corner_raw = snapshot[0];
    end else if (state == ST_READ_EVAL && !block_at_left) begin
      corner_raw = above_bundle[0];
    end else if (block_at_top) begin
      corner_raw = held_corner;
    end else if (block_at_left) begin
      corner_raw = left_copy[block_copy_index];
    end else begin
      corner_raw = corner_at[block_corner_index];
    end

    // substitution along bottom-left, corner, top-right
    if (none_available) begin
      corner_next = MID_SAMPLE;
    end else if (block.avail_corner) begin
      corner_next = corner_raw;
    end else if (left_any) begin
      corner_next = left_first;
    end else begin
      corner_next = above_first;
    end

    if (none_available) begin
      left_fill_next = MID_SAMPLE;
    end else if (left_any) begin
      left_fill_next = left_fill_raw;
    end else if (block.avail_corner) begin
      left_fill_next = corner_raw;
    end else begin
      left_fill_next = above_first;
    end

    above_fill_next = above_any ? above_fill_raw : corner_next;

    // Snapshot sides were substituted when the CU's first block was built, so they are taken whole.
    if (block_column_later) begin
      above_units_next = (above_any || block.avail_corner) ? ALL_UNITS : 6'd0;
    end else begin
      above_units_next = block.avail_above[7:2];
    end

    if (block_row_later) begin
      left_units_next = (left_any || block.avail_corner) ? ALL_UNITS : 6'd0;
    end else begin
      left_units_next = block.avail_left[7:2];
    end

    // The first block of an ISP CU loads the snapshot side to twice the CU side, because the
    // snapshot taken from its bundle serves every later sub-partition.
    above_length_next = block.ref_w;
    left_length_next = block.ref_h;
    if (block.isp && block.first_of_cu && block.isp_vertical) begin
      above_length_next = 8'd2 << block.cu_log2w;
    end
    if (block.isp && block.first_of_cu && !block.isp_vertical) begin
      left_length_next = 8'd2 << block.cu_log2h;
    end
  end

  assign stage_load = (state == ST_EVAL && !block_new_ctu && block.kind != KIND_EXT && !block_line_read) || state == ST_READ_EVAL;

  ipr_clock_gate u_gate_stage (
    .clk     (gclk),
    .en      (stage_load),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_corner <= corner_next;
    stage_above_fill <= above_fill_next;
    stage_left_fill <= left_fill_next;
    stage_above_units <= above_units_next;
    stage_left_units <= left_units_next;
    stage_above_length <= above_length_next;
    stage_left_length <= left_length_next;
    stage_above_snapshot <= block_column_later;
    stage_above_own <= state == ST_READ_EVAL;
    stage_left_snapshot <= block_row_later;
  end

  // ROTATION AMOUNTS
  // Registered for the fanout into the rotators. The above amount also steps through the
  // word pairs of the CTU write-back, pair a starting at sample 24a.
  always_ff @(posedge gclk) begin
    if (state == ST_CTU_START) begin
      pair_addr <= last_addr;
      above_amount <= 5'(last_addr * 8'd6);
    end else if (state == ST_CTU_WRITE) begin
      pair_addr <= pair_addr - 8'd1;
      above_amount <= above_amount - 5'd6;
    end else if (stage_load) begin
      above_amount <= block.x[6:2];
    end
    if (stage_load) begin
      left_amount <= block.y[6:2];
    end
  end

  ipr_refs_rotate u_rotate_above (
    .line_in  (top_line),
    .amount   (above_amount),
    .line_out (above_rotated)
  );

  ipr_refs_rotate u_rotate_left (
    .line_in  (left_col),
    .amount   (left_amount),
    .line_out (left_rotated)
  );

  // STAGE 2: BUNDLE
  // Entries 4g + 1 to 4g + 4 form group g, matching the availability units. A word pair of the
  // line buffer fills six whole groups, and a block on the CTU's top edge keeps the groups that
  // it read there, so each group has a gate of its own and no hold path. A build loads only the
  // groups up to the stage length, and the groups past it keep older samples.
  logic [31:0] above_keep;
  logic [31:0] left_keep;
  logic [31:0] above_load;
  logic [31:0] left_load;
  ref_line_t   above_next;
  ref_line_t   left_next;
  logic        left_clk;
  logic        bundle_take;

  assign fire = state == ST_BUILD && !bundle_valid;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      above_keep[g] = 6'(g) < stage_above_units;
      left_keep[g] = 6'(g) < stage_left_units;
      above_load[g] = 8'(4 * g) < stage_above_length;
      left_load[g] = 8'(4 * g) < stage_left_length;
    end

    above_next[0] = stage_corner;
    left_next[0] = stage_corner;
    for (int k = 1; k < REF_LEN; k++) begin
      if (read_data_valid) begin
        above_next[k] = read_rotated[k % 24];
      end else if (!above_keep[(k - 1) / 4]) begin
        above_next[k] = stage_above_fill;
      end else if (stage_above_snapshot) begin
        above_next[k] = snapshot[k];
      end else begin
        above_next[k] = above_rotated[k - 1];
      end

      if (!left_keep[(k - 1) / 4]) begin
        left_next[k] = stage_left_fill;
      end else if (stage_left_snapshot) begin
        left_next[k] = snapshot[k];
      end else begin
        left_next[k] = left_rotated[k - 1];
      end
    end
    if (read_data_valid) begin
      above_next[0] = read_rotated[0];
    end
  end

  for (genvar g = -1; g < 32; g++) begin : g_above
    logic group_en;
    logic group_clk;

    if (g < 0) begin : g_corner
      sample_t corner_value;

      assign group_en = fire || (read_data_valid && read_data_pair == 3'd0);

      always_ff @(posedge group_clk) begin
        corner_value <= above_next[0];
      end

      assign above_bundle[0] = corner_value;
    end else begin : g_samples
      sample_t [3:0] group_value;

      assign group_en = (fire && above_load[g] && !(stage_above_own && above_keep[g])) || (read_data_valid && 6'(g + 1) - read_first_group < 6'd6);

      always_ff @(posedge group_clk) begin
        group_value <= above_next[4 * g + 4 : 4 * g + 1];
      end

      assign above_bundle[4 * g + 4 : 4 * g + 1] = group_value;
    end

    ipr_clock_gate u_gate_group (
      .clk     (gclk),
      .en      (group_en),
      .test_en (scan_en),
      .gclk    (group_clk)
    );
  end

  for (genvar g = 0; g < 32; g++) begin : g_left
    logic          group_clk;
    sample_t [3:0] group_value;

    ipr_clock_gate u_gate_group (
      .clk     (gclk),
      .en      (fire && left_load[g]),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_value <= left_next[4 * g + 4 : 4 * g + 1];
    end

    assign left_bundle[4 * g + 4 : 4 * g + 1] = group_value;
  end

  // left corner and block, with every bundle
  sample_t left_corner;

  ipr_clock_gate u_gate_left (
    .clk     (gclk),
    .en      (fire),
    .test_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_corner <= left_next[0];
    bundle_pblk <= block;
  end

  assign left_bundle[0] = left_corner;

  assign ref_above = above_bundle;
  assign ref_left = left_bundle;
  assign bundle_take = bundle_valid && (bundle_pblk.kind == KIND_MIP ? mip_bundle_ready : ang_bundle_ready);

  always_ff @(posedge gclk) begin
    if (rst) begin
      bundle_valid <= 1'b0;
    end else if (fire) begin
      bundle_valid <= 1'b1;
    end else if (bundle_take) begin
      bundle_valid <= 1'b0;
    end
  end

  // ISP SNAPSHOT
  // Taken from the first bundle of an ISP CU (left column for a row split, above row for a
  // column split) and shifted by one sub-partition after each use, so that entry 0 is
  // always the next block's corner.
  logic       capture;
  logic       later_fire;
  logic       snapshot_low_clk;
  logic       snapshot_high_clk;
  logic [4:0] capture_step;
  logic [4:0] later_step;
  logic       shift_by_4;
  logic       capture_wide;
  logic       snapshot_wide;                      // snapshot reaches past entry 24

  assign capture = bundle_take && bundle_pblk.isp && bundle_pblk.first_of_cu;
  assign later_fire = fire && block_later;
  assign capture_step = bundle_pblk.isp_vertical ? 5'd1 << bundle_pblk.log2w : 5'd1 << bundle_pblk.log2h;
  assign later_step = block.isp_vertical ? 5'd1 << block.log2w : 5'd1 << block.log2h;
  assign shift_by_4 = snapshot_pending >= 5'd4;
  assign capture_wide = (bundle_pblk.isp_vertical ? bundle_pblk.cu_log2w : bundle_pblk.cu_log2h) > 3'd3;

  always_ff @(posedge gclk) begin
    if (rst) begin
      snapshot_wide <= 1'b0;
    end else if (capture) begin
      snapshot_wide <= capture_wide;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      snapshot_pending <= 5'd0;
    end else if (capture) begin
      snapshot_pending <= capture_step;
    end else if (later_fire) begin
      snapshot_pending <= later_step;
    end else if (shift_by_4) begin
      snapshot_pending <= snapshot_pending - 5'd4;
    end else if (snapshot_pending != 5'd0) begin
      snapshot_pending <= snapshot_pending - 5'd1;
    end
  end

  // Steps of 1 and 2 come only from CUs 4 or 8 high, whose blocks read entries below 16,
  // so entries from 24 up move in steps of 4 alone. Those entries are read only in CUs 16 or
  // more on the snapshot side, and their gate stays closed for smaller ones.
  ipr_clock_gate u_gate_snapshot_low (
    .clk     (gclk),
    .en      (capture || snapshot_pending != 5'd0),
    .test_en (scan_en),
    .gclk    (snapshot_low_clk)
  );

  ipr_clock_gate u_gate_snapshot_high (
    .clk     (gclk),
    .en      ((capture && capture_wide) || (shift_by_4 && snapshot_wide)),
    .test_en (scan_en),
    .gclk    (snapshot_high_clk)
  );

  sample_t [23:0]  snapshot_low;
  sample_t [104:0] snapshot_high;

  always_ff @(posedge snapshot_low_clk) begin
    for (int k = 0; k < 24; k++) begin
      if (capture) begin
        snapshot_low[k] <= bundle_pblk.isp_vertical ? above_bundle[k] : left_bundle[k];
      end else if (shift_by_4) begin
        snapshot_low[k] <= snapshot[k + 4];
      end else begin
        snapshot_low[k] <= snapshot[k + 1];
      end
    end
  end

  always_ff @(posedge snapshot_high_clk) begin
    for (int k = 24; k < REF_LEN; k++) begin
      if (capture) begin
        snapshot_high[k - 24] <= bundle_pblk.isp_vertical ? above_bundle[k] : left_bundle[k];
      end else if (k + 4 < REF_LEN) begin
        snapshot_high[k - 24] <= snapshot[k + 4];
      end
    end
  end

  assign snapshot = {snapshot_high, snapshot_low};

  // CONTROL
  // pblk_ready is registered from the next state.
  state_t next_state;
  logic   bundle_valid_next;

  assign bundle_valid_next = fire || (bundle_valid && !bundle_take);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= ST_IDLE;
      pblk_ready <= 1'b0;
    end else begin
      state <= next_state;
      pblk_ready <= next_state == ST_IDLE || next_state == ST_READ_WAIT || (next_state == ST_BUILD && !bundle_valid_next);
    end
  end

  always_comb begin
    next_state = state;
    case (state)
      ST_IDLE: begin
        if (take || prefetch) begin
          next_state = ST_EVAL;
        end
      end
      ST_EVAL: begin
        if (block_new_ctu) begin
          next_state = ST_CTU_PLAN;
        end else if (block.kind == KIND_EXT) begin
          next_state = ST_IDLE;
        end else if (block_line_read) begin
          if (!bundle_valid) begin
            next_state = ST_READ_PLAN;
          end
        end else begin
          next_state = ST_BUILD;
        end
      end
      ST_BUILD: begin
        if (take) begin
          next_state = ST_EVAL;
        end else if (fire) begin
          next_state = ST_IDLE;
        end
      end
      ST_CTU_PLAN: begin
        next_state = ST_CTU_START;
      end
      ST_CTU_START: begin
        if (finished_valid) begin
          next_state = ST_CTU_READ;
        end else if (corner_read) begin
          next_state = ST_CORNER_READ;
        end else begin
          next_state = ST_EVAL;
        end
      end
      ST_CTU_READ: begin
        next_state = ST_CTU_WRITE;
      end
      ST_CTU_WRITE: begin
        if (pair_addr == first_addr) begin
          next_state = corner_read ? ST_CORNER_READ : ST_EVAL;
        end else if (pair_addr - 8'd1 == first_addr && first_position != 5'd0) begin
          next_state = ST_CTU_READ;
        end
      end
      ST_CORNER_READ: begin
        next_state = ST_CORNER_HOLD;
      end
      ST_CORNER_HOLD: begin
        next_state = ST_EVAL;
      end
      ST_READ_PLAN: begin
        next_state = ST_READ;
      end
      ST_READ: begin
        if (read_last) begin
          next_state = ST_READ_DRAIN;
        end
      end
      ST_READ_DRAIN: begin
        next_state = prefetched ? ST_READ_WAIT : ST_READ_EVAL;
      end
      ST_READ_WAIT: begin
        if (take) begin
          next_state = ST_READ_EVAL;
        end
      end
      ST_READ_EVAL: begin
        next_state = ST_BUILD;
      end
      default: begin
        next_state = ST_IDLE;
      end
    endcase
  end

  // ASSERTIONS
  logic later_take;

  assign later_take = take && pblk.kind == KIND_ISP && !pblk.first_of_cu;

  // no write-back reaches the top line while the finished CTU goes to the line buffer
  property ctu_write_quiet;
    @(posedge clk) disable iff (rst)
      (state == ST_CTU_PLAN || state == ST_CTU_START || state == ST_CTU_READ || state == ST_CTU_WRITE) |-> !wb_valid;
  endproperty

  assert property (ctu_write_quiet);

  // every write-back beat lies in the CTU in progress, so none of the finished CTU comes late
  logic [11:0] ctu_mask;

  assign ctu_mask = (12'd1 << ctu_log2) - 12'd1;

  property write_back_in_ctu;
    @(posedge clk) disable iff (rst)
      (wb_valid && ctu_valid) |-> ((wb.x & ~ctu_mask) == ctu_x0 && (wb.y & ~ctu_mask) == ctu_y0);
  endproperty

  assert property (write_back_in_ctu);

  // the block taken after a line-buffer read ahead of its take is the one that was read for
  property prefetch_matches;
    @(posedge clk) disable iff (rst)
      (take && state == ST_READ_WAIT) |-> (pblk.x == block.x && pblk.y == block.y && pblk.kind == block.kind
                                           && pblk.log2w == block.log2w && pblk.avail_above == block.avail_above
                                           && pblk.avail_corner == block.avail_corner && !pblk_new_ctu);
  endproperty

  assert property (prefetch_matches);

  // later ISP blocks meet the turnaround budget: bundle set at the second edge after the take
  property later_isp_budget;
    @(posedge clk) disable iff (rst)
      ($past(later_take, 3) && !$past(rst, 1) && !$past(rst, 2)) |-> (bundle_valid && bundle_pblk == $past(pblk, 3));
  endproperty

  assert property (later_isp_budget);

  // availability in whole 4-sample units on the sides built from the store
  property store_sides_in_units;
    @(posedge clk) disable iff (rst)
      (take && pblk.kind != KIND_EXT) |->
        ((pblk.first_of_cu || !pblk.isp_vertical || pblk.avail_left[1:0] == 2'd0) &&
         (pblk.first_of_cu || pblk.isp_vertical || pblk.avail_above[1:0] == 2'd0) &&
         (!pblk.first_of_cu || (pblk.avail_left[1:0] == 2'd0 && pblk.avail_above[1:0] == 2'd0)));
  endproperty

  assert property (store_sides_in_units);

  // CU origins at multiples of max(4, size / 2), which the rotators rely on
  logic [11:0] x_align_mask;
  logic [11:0] y_align_mask;

  assign x_align_mask = (12'd1 << (pblk.cu_log2w > 3'd3 ? pblk.cu_log2w - 3'd1 : 3'd2)) - 12'd1;
  assign y_align_mask = (12'd1 << (pblk.cu_log2h > 3'd3 ? pblk.cu_log2h - 3'd1 : 3'd2)) - 12'd1;

  property store_sides_aligned;
    @(posedge clk) disable iff (rst)
      (take && pblk.kind != KIND_EXT) |->
        ((!pblk.first_of_cu && pblk.isp_vertical) || (pblk.x & x_align_mask) == 12'd0) &&
        ((!pblk.first_of_cu && !pblk.isp_vertical) || (pblk.y & y_align_mask) == 12'd0);
  endproperty

  assert property (store_sides_aligned);

  // Write-back beats open only the store's gate, so every other load in refs must come with the
  // unit gate's enable.
  property unit_clock_covers_loads;
    @(posedge clk) disable iff (rst)
      !unit_en |-> (next_state == state && !take && !prefetch && !ctu_event && !ctu_plan && !held_en && !stage_load
                    && !fire && !read_data_valid && snapshot_pending == 5'd0 && !line_ce0 && !line_ce1);
  endproperty

  assert property (unit_clock_covers_loads);

  // The snapshot has finished its shift before the next sub-partition arrives, since that
  // waits for the write-back of the one before.
  property snapshot_settled;
    @(posedge clk) disable iff (rst)
      (state == ST_EVAL && block_later) |-> snapshot_pending == 5'd0;
  endproperty

  assert property (snapshot_settled);

endmodule
