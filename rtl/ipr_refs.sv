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
  input  logic [12:0] pblk_read,                  // line-buffer pair and position of x for pblk_next
  input  logic        ctu_retiring,
  output logic        ctu_armed,
  output logic        ctu_flushed,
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

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_EVAL,
    ST_BUILD,
    ST_READ,
    ST_READ_DRAIN,
    ST_READ_WAIT,
    ST_READ_EVAL
  } state_t;

  // Line buffer work of the CTU in progress, beside the block states: its word pairs and edge
  // words while it is decoded, then its bottom row once the next CTU has started.
  typedef enum logic [3:0] {
    LINE_IDLE,
    LINE_PLAN,
    LINE_LAST,
    LINE_FIRST,
    LINE_KEEP,
    LINE_READY,
    LINE_ARMED,
    LINE_WRITE,
    LINE_CORNER,
    LINE_HOLD
  } line_state_t;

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
  line_state_t line_state;
  logic   read_data_valid;
  logic [4:0] snapshot_pending;
  logic   ctu_event;
  logic   retired_pending;                        // ctu_retiring seen, write not started
  logic   retired_q;                              // edge after ctu_retiring: left-CTU copy
  logic   line_busy;
  logic   write_pending;                          // the finished CTU's line is not yet written

  // A block that waits with its above row read only needs the clock for its take, and an armed
  // write only for ctu_retiring.
  assign write_pending = line_state == LINE_ARMED || line_state == LINE_WRITE || line_state == LINE_CORNER
                         || line_state == LINE_HOLD;
  assign line_busy = !(line_state == LINE_IDLE || line_state == LINE_READY || (line_state == LINE_ARMED && !retired_pending));
  assign unit_en = rst || pblk_valid || (pblk_next && state == ST_IDLE) || (state != ST_IDLE && state != ST_READ_WAIT)
                   || bundle_valid || snapshot_pending != 5'd0 || read_data_valid || line_busy || ctu_retiring
                   || retired_q || ctu_flushed;

  ipr_clock_gate u_gate_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  ipr_clock_gate u_gate_store (
    .clk     (clk),
    .en      (wb_valid || retired_q),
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
    .copy_en      (retired_q),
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
  logic [7:0]  block_read_length;                 // above samples read after the corner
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
  logic        pblk_right;                        // starts the right neighbour of the CTU in progress
  logic [11:0] ctu_right_x0;
  logic        line_free;
  logic        prefetch;                          // next block loaded before its take
  logic        prefetched;
  logic        block_opens_ctu;                   // the block started its CTU

  assign take = pblk_valid && pblk_ready;
  assign cfg_mask = (12'd1 << cfg_ctu_log2) - 12'd1;
  assign pblk_at_left = (pblk.x & cfg_mask) == 12'd0;
  assign pblk_at_top = (pblk.y & cfg_mask) == 12'd0;
  assign pblk_later = pblk.isp && !pblk.first_of_cu;
  assign pblk_line_read = !pblk_later && pblk_at_top && (pblk.avail_above != 8'd0 || (pblk.avail_corner && !pblk_at_left));
  assign pblk_new_ctu = !ctu_valid || (pblk.x & ~cfg_mask) != ctu_x0 || (pblk.y & ~cfg_mask) != ctu_y0 || cfg_ctu_log2 != ctu_log2;
  assign pblk_right = ctu_valid && (pblk.x & ~cfg_mask) == ctu_right_x0 && (pblk.y & ~cfg_mask) == ctu_y0 && cfg_ctu_log2 == ctu_log2;

  // The next block's line-buffer read and its CTU start are done while it waits for the
  // write-back of the block ahead, so that the MIP loop holds on the CTU's top edge and at a CTU
  // start. The block is loaded again at its take.
  assign prefetch = pblk_next && !pblk_valid && state == ST_IDLE
                    && (pblk_new_ctu || (pblk.kind != KIND_EXT && pblk_line_read && !bundle_valid));

  // isp_seq gives the read's first pair with the block, so that a block loaded ahead of its take
  // starts its read at once when nothing else is due. A block that starts the right neighbour
  // CTU needs no evaluation either, because its read never reaches the finished CTU.
  logic       read_direct;
  logic [7:0] pblk_read_length;
  logic [4:0] pblk_before;                        // position of x - 1 in its pair

  assign read_direct = prefetch && pblk.kind != KIND_EXT && pblk_line_read
                       && (pblk_new_ctu ? line_free && pblk_right && !bundle_valid : !write_pending);
  assign pblk_read_length = (pblk.kind == KIND_MIP && pblk.ref_w < pblk.avail_above) ? pblk.ref_w : pblk.avail_above;
  assign pblk_before = pblk_read[4:0] == 5'd0 ? 5'd23 : pblk_read[4:0] - 5'd1;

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
    block_read_length <= pblk_read_length;
    block_above_fill_index <= pblk.x[6:2] + pblk.avail_above[6:2] - 5'd1;
    block_left_fill_index <= pblk.y[6:2] + pblk.avail_left[6:2] - 5'd1;
    block_corner_index <= {1'b0, pblk.x[6:2]} + 6'd31 - {1'b0, pblk.y[6:2]};
    block_copy_index <= pblk.y[6:2] - 5'd1;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      block_new_ctu <= 1'b0;
      block_opens_ctu <= 1'b0;
      prefetched <= 1'b0;
    end else begin
      if (take || prefetch) begin
        block_new_ctu <= pblk_new_ctu && !line_free;
      end else if (ctu_event) begin
        block_new_ctu <= 1'b0;
      end
      if (ctu_event) begin
        block_opens_ctu <= 1'b1;
      end else if ((take && !prefetched) || prefetch) begin
        block_opens_ctu <= 1'b0;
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
  // A new CTU starts when its first block is loaded, or in ST_EVAL if the line buffer work of the
  // CTU before it is not yet ready for it then.
  logic [11:0] finished_x0;
  logic [11:0] finished_y0;
  logic [2:0]  finished_log2;
  logic        finished_valid;
  logic        same_row;                          // new CTU is the right neighbour of the finished one
  logic        stacked;                           // finished CTU lies directly above the new one
  logic        corner_read;                       // held corner read after the write
  logic [11:0] finished_last;                     // last sample of the finished CTU's row
  logic        load_event;
  logic        eval_event;
  logic [11:0] event_x;
  logic [11:0] event_y;
  logic [11:0] new_x0;
  logic [11:0] new_y0;
  logic        same_row_next;
  logic        corner_read_next;
  logic        ctu_plan;                          // edge after a CTU start
  logic        ctu_clk;

  assign line_free = line_state == LINE_IDLE || line_state == LINE_READY;
  assign load_event = (take || prefetch) && pblk_new_ctu && line_free;
  assign eval_event = state == ST_EVAL && block_new_ctu && line_free;
  assign ctu_event = load_event || eval_event;
  assign event_x = eval_event ? block.x : pblk.x;
  assign event_y = eval_event ? block.y : pblk.y;
  assign new_x0 = event_x & ~cfg_mask;
  assign new_y0 = event_y & ~cfg_mask;
  assign same_row_next = ctu_valid && cfg_ctu_log2 == ctu_log2 && new_y0 == ctu_y0 && new_x0 == ctu_x0 + (12'd1 << ctu_log2);
  assign corner_read_next = !same_row_next && new_x0 != 12'd0 && new_y0 != 12'd0;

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
    finished_y0 <= ctu_y0;
    finished_log2 <= ctu_log2;
    finished_last <= ctu_x0 | ((12'd1 << ctu_log2) - 12'd1);
    finished_valid <= ctu_valid;
    same_row <= same_row_next;
    stacked <= ctu_valid && cfg_ctu_log2 == ctu_log2 && new_x0 == ctu_x0 && new_y0 == ctu_y0 + (12'd1 << ctu_log2);
    corner_read <= corner_read_next;
    ctu_x0 <= new_x0;
    ctu_right_x0 <= new_x0 + (12'd1 << cfg_ctu_log2);
    ctu_y0 <= new_y0;
    ctu_log2 <= cfg_ctu_log2;
  end

  // CTU WORDS
  // The word pairs of the CTU in progress are worked out once the CTU before it is written, and
  // stay until its own bottom row is written after the next CTU starts.
  logic [12:0] first_pair;
  logic [12:0] last_pair;
  logic [12:0] block_pair;                        // pair of the block's x
  logic [7:0]  first_addr;
  logic [4:0]  first_position;                    // position of the CTU's first sample in its pair
  logic [7:0]  last_addr;
  logic [4:0]  last_position;                     // position of its last sample in its pair
  logic [11:0] ctu_last;
  logic [12:0] corner_pair;                       // pair of the new CTU's x0 - 1
  logic [11:0] corner_x;
  logic [7:0]  corner_addr;
  logic [4:0]  corner_position;
  logic        pair_clk;
  logic        corner_pair_clk;

  assign ctu_last = ctu_x0 | ((12'd1 << ctu_log2) - 12'd1);
  assign first_pair = pair_of({1'b0, ctu_x0[11:3]}, ctu_x0[2:0]);
  assign last_pair = pair_of({1'b0, ctu_last[11:3]}, ctu_last[2:0]);
  assign block_pair = pair_of({1'b0, block.x[11:3]}, block.x[2:0]);
  assign corner_x = ctu_x0 - 12'd1;
  assign corner_pair = pair_of({1'b0, corner_x[11:3]}, corner_x[2:0]);

  ipr_clock_gate u_gate_pair (
    .clk     (gclk),
    .en      (line_state == LINE_PLAN),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    first_addr <= first_pair[12:5];
    first_position <= first_pair[4:0];
    last_addr <= last_pair[12:5];
    last_position <= last_pair[4:0];
  end

  ipr_clock_gate u_gate_corner_pair (
    .clk     (gclk),
    .en      (ctu_plan),
    .test_en (scan_en),
    .gclk    (corner_pair_clk)
  );

  always_ff @(posedge corner_pair_clk) begin
    corner_addr <= corner_pair[12:5];
    corner_position <= corner_pair[4:0];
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

  // EDGE KEEP AND HELD CORNER
  // While a CTU is decoded, the words that straddle its edges are read and the neighbours'
  // samples in them kept, so that its write needs no read. A left edge at pair position 8 leaves
  // positions 0 to 7 to the neighbour and one at 16 leaves 12 to 15. A right edge at 7 leaves 8
  // to 11 and one at 15 leaves 16 to 23. The line holds these samples, and the one above-right
  // of the CTU, until that write. The read of the last pair also keeps that sample, which is the
  // held corner of the next CTU if that is the right neighbour.
  logic           pre_read;                       // an edge word read has the port
  logic           last_read_q;                    // last pair on the macro outputs
  logic           first_read_q;
  logic           held_en;
  logic           held_clk;
  logic           next_clk;
  logic           keep_left_clk;
  logic           keep_right_clk;
  sample_t        held_corner;
  sample_t        next_corner;
  sample_t        pair_corner;                    // corner_position's sample of the pair read
  sample_t [7:0]  keep_left;
  sample_t [7:0]  keep_right;
  logic           corner_ready;                   // held corner belongs to the CTU in progress
  logic           copy_ready;                     // left-CTU copy belongs to the CTU in progress

  // the block states' own reads come first
  assign pre_read = (line_state == LINE_LAST || line_state == LINE_FIRST) && state != ST_READ;
  assign held_en = (ctu_event && same_row_next) || line_state == LINE_HOLD;

  always_ff @(posedge gclk) begin
    if (rst) begin
      last_read_q <= 1'b0;
      first_read_q <= 1'b0;
      corner_ready <= 1'b0;
      copy_ready <= 1'b0;
    end else begin
      last_read_q <= pre_read && line_state == LINE_LAST;
      first_read_q <= pre_read && line_state == LINE_FIRST;
      corner_ready <= ctu_event ? !corner_read_next : (corner_ready || line_state == LINE_HOLD);
      copy_ready <= ctu_event ? (retired_pending || retired_q) : (copy_ready || retired_q);
    end
  end

  // x0 - 1 sits at 3 mod 4 in its pair
  always_comb begin
    case (line_state == LINE_HOLD ? corner_position[4:2] : last_position[4:2])
      3'd0: pair_corner = line_pair[3];
      3'd1: pair_corner = line_pair[7];
      3'd2: pair_corner = line_pair[11];
      3'd3: pair_corner = line_pair[15];
      3'd4: pair_corner = line_pair[19];
      default: pair_corner = line_pair[23];
    endcase
  end

  ipr_clock_gate u_gate_held (
    .clk     (gclk),
    .en      (held_en),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_corner <= line_state == LINE_HOLD ? pair_corner : next_corner;
  end

  ipr_clock_gate u_gate_next (
    .clk     (gclk),
    .en      (last_read_q),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_corner <= pair_corner;
  end

  ipr_clock_gate u_gate_keep_left (
    .clk     (gclk),
    .en      (first_read_q),
    .test_en (scan_en),
    .gclk    (keep_left_clk)
  );

  ipr_clock_gate u_gate_keep_right (
    .clk     (gclk),
    .en      (last_read_q),
    .test_en (scan_en),
    .gclk    (keep_right_clk)
  );

  always_ff @(posedge keep_left_clk) begin
    for (int i = 0; i < 8; i++) begin
      keep_left[i] <= (i < 4 && first_position >= 5'd12) ? line_pair[12 + i] : line_pair[i];
    end
  end

  always_ff @(posedge keep_right_clk) begin
    for (int i = 0; i < 8; i++) begin
      keep_right[i] <= (i < 4 && last_position < 5'd12) ? line_pair[8 + i] : line_pair[16 + i];
    end
  end

  // CTU WRITE
  // Pairs are written from first_addr up to last_addr, one a cycle from the edge after both the
  // finished CTU's last write-back beat and the next CTU's start, and the new CTU's beats never
  // overtake them. A bundle built from the rotated top line takes the rotator for its cycle and
  // delays the write. Such a bundle reads a write-back of the new CTU or, for the origin block of
  // a CTU below the finished one, comes before the new CTU's first write-back.
  // The above-row read of the block that started the new CTU also goes first, because after a
  // drain it can still run when the CU ahead retires. No beat of the new CTU can come before that
  // block's own prediction, so the write still keeps ahead of them.
  line_state_t    line_state_next;
  logic           write_turn;                     // the write has the port and the rotator
  logic           read_ahead;                     // the new CTU's first block reads in the next cycle
  logic           write_start;
  logic           steal_next;
  logic [7:0]     write_addr;
  logic [4:0]     write_amount;                   // rotation of the top line for the pair, units of 4
  logic [4:0]     above_amount;
  logic [4:0]     left_amount;
  sample_t [127:0] above_rotated;
  sample_t [127:0] left_rotated;
  logic [23:0]    keep_old;                       // pair positions outside the finished CTU
  sample_t [23:0] keep_value;
  logic           write_even;
  logic           write_odd;
  logic           retire_seen;

  assign retire_seen = ctu_retiring || retired_pending;
  assign write_start = line_state == LINE_ARMED && retire_seen && finished_valid;

  always_comb begin
    line_state_next = line_state;
    case (line_state)
      LINE_IDLE, LINE_READY: begin
        if (ctu_event) begin
          line_state_next = LINE_ARMED;
        end
      end
      LINE_ARMED: begin
        if (write_start) begin
          line_state_next = LINE_WRITE;
        end else if (retire_seen) begin
          line_state_next = corner_read ? LINE_CORNER : LINE_PLAN;
        end
      end
      LINE_WRITE: begin
        if (write_turn && write_addr == last_addr) begin
          line_state_next = corner_read ? LINE_CORNER : LINE_PLAN;
        end
      end
      LINE_CORNER: begin
        line_state_next = LINE_HOLD;
      end
      LINE_HOLD: begin
        line_state_next = LINE_PLAN;
      end
      LINE_PLAN: begin
        line_state_next = LINE_LAST;
      end
      LINE_LAST: begin
        if (pre_read) begin
          line_state_next = first_position != 5'd0 ? LINE_FIRST : LINE_KEEP;
        end
      end
      LINE_FIRST: begin
        if (pre_read) begin
          line_state_next = LINE_KEEP;
        end
      end
      LINE_KEEP: begin
        line_state_next = LINE_READY;
      end
      default: begin
        line_state_next = LINE_IDLE;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      line_state <= LINE_IDLE;
      write_turn <= 1'b0;
      retired_pending <= 1'b0;
      retired_q <= 1'b0;
      ctu_armed <= 1'b0;
      ctu_flushed <= 1'b0;
    end else begin
      line_state <= line_state_next;
      write_turn <= line_state_next == LINE_WRITE && !steal_next && !read_ahead;
      retired_pending <= retire_seen && line_state != LINE_ARMED;
      retired_q <= ctu_retiring;
      if (ctu_event) begin
        ctu_armed <= 1'b1;
      end else if ((take || prefetch) && pblk_new_ctu) begin
        ctu_armed <= 1'b0;
      end
      ctu_flushed <= line_state != LINE_PLAN && line_state_next == LINE_PLAN;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_start) begin
      write_addr <= first_addr;
      write_amount <= 5'(first_addr * 8'd6);
    end else if (write_turn) begin
      write_addr <= write_addr + 8'd1;
      write_amount <= write_amount + 5'd6;
    end
  end

  always_comb begin
    for (int p = 0; p < 24; p++) begin
      keep_old[p] = (write_addr == first_addr && 5'(p) < first_position) || (write_addr == last_addr && 5'(p) > last_position);
      if (p < 8) begin
        keep_value[p] = keep_left[p];
      end else if (p < 12) begin
        keep_value[p] = keep_right[p - 8];
      end else if (p < 16) begin
        keep_value[p] = keep_left[p - 12];
      end else begin
        keep_value[p] = keep_right[p - 16];
      end
    end
    write_even = !(write_addr == first_addr && first_position >= 5'd12);
    write_odd = !(write_addr == last_addr && last_position < 5'd12);

    for (int j = 0; j < 12; j++) begin
      line_wdata0[10 * j +: 10] = keep_old[j] ? keep_value[j] : above_rotated[j];
      line_wdata1[10 * j +: 10] = keep_old[j + 12] ? keep_value[j + 12] : above_rotated[j + 12];
    end
    line_wdata0[127:120] = 8'd0;
    line_wdata1[127:120] = 8'd0;
  end

  // ABOVE ROW READ
  // The read starts at sample x - 1, position s of its pair. Pair c then holds window entries
  // 24c - s to 24c + 23 - s, which are six whole 4-entry groups of ref_above. The read waits
  // while the CTU write has the port.
  logic [7:0]  read_addr;
  logic [2:0]  read_count;
  logic [8:0]  read_start;                        // window entry of the pair being read
  logic        read_last;                         // pair being read is the last one
  logic [2:0]  read_shift;                        // (s - 3) / 4
  logic [2:0]  read_data_pair;
  logic [5:0]  read_first_group;                  // first group of the arriving pair in ref_above, plus one
  logic        read_issue;
  logic        line_port;                         // the CTU write or its corner read has the port
  logic [4:0]  before_position;
  logic        read_reaches;                      // read meets the finished CTU's columns
  logic        read_hold;
  logic        above_from_store;
  sample_t [23:0] read_rotated;

  assign line_port = write_turn || line_state == LINE_CORNER;
  assign read_issue = state == ST_READ && !line_port;
  assign read_ahead = block_opens_ctu && state == ST_READ && !(read_last && !line_port);
  assign before_position = block_pair[4:0] == 5'd0 ? 5'd23 : block_pair[4:0] - 5'd1;

  // Only a CTU start that is not the right neighbour can read what its write changes, from
  // sample x - 1 to x + length - 1.
  assign read_reaches = {1'b0, block.x} <= {1'b0, finished_last} + 13'd1
                        && {1'b0, block.x} + {5'd0, block_read_length} > {1'b0, finished_x0};
  assign read_hold = bundle_valid || (write_pending && !same_row && read_reaches);

  // When the finished CTU lies directly above, the top line still holds its bottom row until the
  // new CTU's first block is written back, so the block at the origin takes its above row from
  // there and does not wait for the write. Its corner is the held one.
  assign above_from_store = stacked && block_at_top && block_at_left && !block_later
                            && {1'b0, block_read_length} <= (9'd1 << ctu_log2);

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
    if (read_direct) begin
      read_addr <= pblk_read[12:5] - {7'd0, pblk_read[4:0] == 5'd0};
      read_count <= 3'd0;
      read_start <= 9'd0 - {4'd0, pblk_before};
      read_last <= 9'd24 - {4'd0, pblk_before} > {1'b0, pblk_read_length};
      read_shift <= pblk_before[4:2];
    end else if (state == ST_EVAL) begin
      read_addr <= block_pair[12:5] - {7'd0, block_pair[4:0] == 5'd0};
      read_count <= 3'd0;
      read_start <= 9'd0 - {4'd0, before_position};
      read_last <= 9'd24 - {4'd0, before_position} > {1'b0, block_read_length};
      read_shift <= before_position[4:2];
    end else if (read_issue) begin
      read_addr <= read_addr + 8'd1;
      read_count <= read_count + 3'd1;
      read_start <= read_start + 9'd24;
      read_last <= $signed({read_start[8], read_start}) + 10'sd48 > $signed({2'b00, block_read_length});
    end
    if (read_issue) begin
      read_data_pair <= read_count;
      read_first_group <= {3'd0, read_count} * 6'd6 - {3'd0, read_shift};
    end
  end

  // LINE BUFFER PORT
  // The CTU write comes first, then its corner read, the above-row reads and last the edge words
  // of the CTU in progress, which only ever meet above-row reads.
  always_comb begin
    line_ce0 = 1'b0;
    line_ce1 = 1'b0;
    line_we = 1'b0;
    line_addr = read_addr;
    if (write_turn) begin
      line_ce0 = write_even;
      line_ce1 = write_odd;
      line_we = 1'b1;
      line_addr = write_addr;
    end else if (line_state == LINE_CORNER) begin
      line_ce0 = 1'b1;
      line_ce1 = 1'b1;
      line_addr = corner_addr;
    end else if (read_issue) begin
      line_ce0 = 1'b1;
      line_ce1 = 1'b1;
    end else if (pre_read) begin
      line_ce0 = 1'b1;
      line_ce1 = 1'b1;
      line_addr = line_state == LINE_LAST ? last_addr : first_addr;
    end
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
  logic        stage_above_rotated;               // the bundle takes above samples from the rotator
  logic        early_stage;
  logic        read_stage;                        // stage built from the block's own above row
  logic        needs_held;
  logic        needs_copy;
  logic        build_hold;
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
    end else if (read_stage) begin
      above_first = above_bundle[1];
    end else begin
      above_first = top_at_0[block.x[6:2]];
    end

    left_first = block_row_later ? snapshot[1] : left_at_0[block.y[6:2]];
    above_fill_raw = read_stage ? above_at_4[block.avail_above[6:2] - 5'd1] : top_at_3[block_above_fill_index];
    left_fill_raw = left_at_3[block_left_fill_index];

    if (block_later) begin
      corner_raw = snapshot[0];
    end else if (read_stage && !block_at_left) begin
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

  // The origin block's corner is the held corner, and the corner of a block lower on the left
  // edge comes from the left-CTU copy, so each waits until that is taken for its CTU.
  assign needs_held = !block_later && block_at_top && block_at_left && block.avail_corner;
  assign needs_copy = !block_later && !block_at_top && block_at_left && block.avail_corner;
  assign build_hold = (needs_held && !corner_ready) || (needs_copy && !copy_ready);

  // A MIP block taken before its last pair arrives builds its stage in that pair's cycle when the
  // stage reads nothing of the pair. The first pair holds the corner, and the first sample too
  // unless the corner ends its pair (shift 5). The fill is not used when all W samples above are
  // available.
  assign early_stage = state == ST_READ_DRAIN && !prefetched && block.kind == KIND_MIP
                       && block.avail_above >= block.ref_w && read_data_pair > (read_shift == 3'd5 ? 3'd1 : 3'd0);
  assign read_stage = state == ST_READ_EVAL || early_stage;
  assign stage_load = ((state == ST_EVAL && !block_new_ctu && block.kind != KIND_EXT && (!block_line_read || above_from_store)
                        && !prefetched) || read_stage) && !build_hold;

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
    stage_above_own <= read_stage;
    stage_above_rotated <= above_units_next != 6'd0 && !block_column_later && !read_stage;
    stage_left_snapshot <= block_row_later;
  end

  // ROTATION AMOUNTS
  // Registered for the fanout into the rotators. The CTU write has an amount of its own, pair a
  // starting at sample 24a, and write_turn picks it in the cycles of the write.
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      above_amount <= block.x[6:2];
      left_amount <= block.y[6:2];
    end
  end

  ipr_refs_rotate u_rotate_above (
    .line_in  (top_line),
    .amount   (write_turn ? write_amount : above_amount),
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
  // pblk_ready is registered from the next state. A block loaded ahead of its take is also
  // taken while its above row is read.
  state_t next_state;
  logic   bundle_valid_next;
  logic   fire_next;
  logic   rotated_next;

  assign bundle_valid_next = fire || (bundle_valid && !bundle_take);
  assign fire_next = next_state == ST_BUILD && !bundle_valid_next;
  assign rotated_next = stage_load ? above_units_next != 6'd0 && !block_column_later && !read_stage
                                   : stage_above_rotated;
  assign steal_next = fire_next && rotated_next;

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= ST_IDLE;
      pblk_ready <= 1'b0;
    end else begin
      state <= next_state;
      pblk_ready <= next_state == ST_IDLE || next_state == ST_READ_WAIT || (next_state == ST_BUILD && !bundle_valid_next)
                    || ((next_state == ST_READ || next_state == ST_READ_DRAIN) && prefetched && !take);
    end
  end

  always_comb begin
    next_state = state;
    case (state)
      ST_IDLE: begin
        if (read_direct) begin
          next_state = ST_READ;
        end else if (take || prefetch) begin
          next_state = ST_EVAL;
        end
      end
      ST_EVAL: begin
        if (block_new_ctu) begin
          next_state = ST_EVAL;                   // the CTU starts in this cycle or a later one
        end else if (block.kind == KIND_EXT) begin
          next_state = prefetched ? ST_READ_WAIT : ST_IDLE;
        end else if (block_line_read && !above_from_store) begin
          if (!read_hold) begin
            next_state = ST_READ;
          end
        end else if (prefetched) begin
          next_state = ST_READ_WAIT;
        end else if (!build_hold) begin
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
      ST_READ: begin
        if (read_issue && read_last) begin
          next_state = ST_READ_DRAIN;
        end
      end
      ST_READ_DRAIN: begin
        if (prefetched && !take) begin
          next_state = ST_READ_WAIT;
        end else if (!early_stage) begin
          next_state = ST_READ_EVAL;
        end else if (!build_hold) begin
          next_state = ST_BUILD;
        end else begin
          next_state = ST_READ_EVAL;
        end
      end
      ST_READ_WAIT: begin
        if (take) begin
          next_state = (block_line_read && !above_from_store) ? ST_READ_EVAL : ST_EVAL;
        end
      end
      ST_READ_EVAL: begin
        if (!build_hold) begin
          next_state = ST_BUILD;
        end
      end
      default: begin
        next_state = ST_IDLE;
      end
    endcase
  end

  // ASSERTIONS
  // Gates held open in scan shift load registers that these checks expect to hold, so they are
  // off while scan_en is high.
  logic later_take;

  assign later_take = take && pblk.kind == KIND_ISP && !pblk.first_of_cu;

  // A write-back beat never replaces a top-line column of the finished CTU whose pair is not yet
  // in the line buffer. A pair written at the same edge reads the column before the beat.
  logic [12:0] unwritten_position;
  logic [7:0]  unwritten_low;
  logic [7:0]  finished_high;
  logic [3:0]  beat_columns;

  always_comb begin
    logic [12:0] pair_start;
    pair_start = 13'({5'd0, write_addr} + {12'd0, write_turn}) * 13'd24;
    unwritten_position = pair_start > {1'b0, finished_x0} ? pair_start : {1'b0, finished_x0};
    unwritten_low = 8'({1'b0, finished_x0[6:0]} + 8'(unwritten_position - {1'b0, finished_x0}));
    finished_high = 8'({1'b0, finished_x0[6:0]} + (8'd1 << finished_log2) - 8'd1);
    case (wb.shape)
      SHAPE_8X1: beat_columns = 4'd8;
      SHAPE_4X2: beat_columns = 4'd4;
      SHAPE_2X4: beat_columns = 4'd2;
      default:   beat_columns = 4'd1;
    endcase
  end

  property line_write_ahead;
    @(posedge clk) disable iff (rst || scan_en)
      (wb_valid && line_state == LINE_WRITE) |->
        ({1'b0, wb.x[6:0]} > finished_high || {1'b0, wb.x[6:0]} + {4'd0, beat_columns} <= unwritten_low);
  endproperty

  assert property (line_write_ahead);

  // Nothing is written back between the finished CTU's last beat and the start of its write.
  property quiet_before_write;
    @(posedge clk) disable iff (rst || scan_en)
      retired_pending |-> !wb_valid;
  endproperty

  assert property (quiet_before_write);

  // Every write-back beat lies in the CTU in progress or in the finished one, and one of the
  // finished CTU never comes once the write of its line has started.
  logic [11:0] ctu_mask;
  logic [11:0] finished_mask;
  logic        in_finished;

  assign ctu_mask = (12'd1 << ctu_log2) - 12'd1;
  assign finished_mask = (12'd1 << finished_log2) - 12'd1;
  assign in_finished = finished_valid && (wb.x & ~finished_mask) == finished_x0 && (wb.y & ~finished_mask) == finished_y0;

  property write_back_in_ctu;
    @(posedge clk) disable iff (rst || scan_en)
      (wb_valid && ctu_valid) |-> (((wb.x & ~ctu_mask) == ctu_x0 && (wb.y & ~ctu_mask) == ctu_y0)
                                   || (in_finished && line_state == LINE_ARMED));
  endproperty

  assert property (write_back_in_ctu);

  // ctu_retiring comes once for each CTU start and never while its write runs
  property retiring_once;
    @(posedge clk) disable iff (rst || scan_en)
      ctu_retiring |-> (!retired_pending && line_state != LINE_WRITE && line_state != LINE_CORNER
                        && line_state != LINE_HOLD);
  endproperty

  assert property (retiring_once);

  // the block taken after it was loaded ahead of its take is the one that was loaded
  property prefetch_matches;
    @(posedge clk) disable iff (rst || scan_en)
      (take && prefetched) |-> (pblk.x == block.x && pblk.y == block.y && pblk.kind == block.kind
                                && pblk.log2w == block.log2w && pblk.avail_above == block.avail_above
                                && pblk.avail_corner == block.avail_corner && !pblk_new_ctu);
  endproperty

  assert property (prefetch_matches);

  // Later ISP blocks meet the turnaround budget: bundle set at the second edge after the take.
  // Reset must stay low from the take on, since it clears the bundle.
  property later_isp_budget;
    @(posedge clk) disable iff (rst || scan_en)
      ($past(later_take, 3) && !$past(rst, 3) && !$past(rst, 2) && !$past(rst, 1))
        |-> (bundle_valid && bundle_pblk == $past(pblk, 3));
  endproperty

  assert property (later_isp_budget);

  // availability in whole 4-sample units on the sides built from the store
  property store_sides_in_units;
    @(posedge clk) disable iff (rst || scan_en)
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
    @(posedge clk) disable iff (rst || scan_en)
      (take && pblk.kind != KIND_EXT) |->
        ((!pblk.first_of_cu && pblk.isp_vertical) || (pblk.x & x_align_mask) == 12'd0) &&
        ((!pblk.first_of_cu && !pblk.isp_vertical) || (pblk.y & y_align_mask) == 12'd0);
  endproperty

  assert property (store_sides_aligned);

  // Write-back beats open only the store's gate, so every other load in refs must come with the
  // unit gate's enable.
  property unit_clock_covers_loads;
    @(posedge clk) disable iff (rst || scan_en)
      !unit_en |-> (next_state == state && line_state_next == line_state && !take && !prefetch && !ctu_event
                    && !ctu_plan && !held_en && !stage_load && !fire && !read_data_valid && snapshot_pending == 5'd0
                    && !line_ce0 && !line_ce1 && !write_turn && !retired_q && !last_read_q && !first_read_q
                    && !ctu_flushed);
  endproperty

  assert property (unit_clock_covers_loads);

  // The snapshot has finished its shift before the next sub-partition arrives, since that
  // waits for the write-back of the one before.
  property snapshot_settled;
    @(posedge clk) disable iff (rst || scan_en)
      (state == ST_EVAL && block_later) |-> snapshot_pending == 5'd0;
  endproperty

  assert property (snapshot_settled);

endmodule
