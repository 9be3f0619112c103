// MIP upsampling, horizontal then vertical, one beat of eight samples a cycle.
module ipr_mip_ups
  import ipr_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // held block from mip_bdry
  input  logic            blk_held,
  input  logic [2:0]      blk_log2w,
  input  logic [2:0]      blk_log2h,
  input  sample_t [63:0]  blk_top,
  input  sample_t [7:0]   blk_left,
  output logic            blk_release,

  // reduced block from mip_mac
  input  logic [5:0]      red_rows,                 // reduced rows written since reset, modulo 64
  output logic            red_rd_bank,
  output logic [2:0]      red_rd_row,
  input  sample_t [7:0]   red_rd_data,
  output logic            red_release,              // the oldest word of the ring has had its last read

  // predicted beats to recon
  output logic            mip_pred_valid,
  input  logic            mip_pred_ready,
  output beat_t           mip_pred
);

  // Row y of the block lies in band n = y / upVer, between the horizontally upsampled reduced rows
  // n - 1 and n, with refT standing for row -1. Each beat computes its row n samples afresh from
  // the reduced block, and the last row of a band leaves them in the row buffer for band n + 1.

  // PENDING BLOCK REGISTERS

  logic           pending_valid;
  logic           taken;                           // the wide block held by mip_bdry is pending or active
  logic [2:0]     pending_log2w;
  logic [2:0]     pending_log2h;
  sample_t [7:0]  pending_left;
  sample_t [15:0] pending_top;

  // ACTIVE BLOCK REGISTERS

  logic           active;
  logic [3:0]     word_base;                       // first ring word of the block
  logic [3:0]     next_word_base;
  logic [5:0]     row_base;                        // reduced rows of the blocks before it
  logic [5:0]     next_row_base;
  logic           big;                             // reduced block 8 wide
  logic           narrow;                          // 4-wide block, 4x2 beats
  logic           wide;                            // more than 16 wide, refT read from mip_bdry
  logic [2:0]     shift_h;                         // log2 upHor
  logic [2:0]     shift_v;                         // log2 upVer
  logic [5:0]     last_row;
  logic [2:0]     last_group;
  sample_t [7:0]  left;                            // refL at the last row of each band
  sample_t [15:0] top;                             // refT, samples 0 to 15
  logic [5:0]     row;
  logic [2:0]     group;

  // PIPELINE REGISTERS

  logic                open_select;              // the stage can take a beat at this edge
  logic                open_row_scale;
  logic                open_row_add;
  logic                open_column_scale;
  logic                open_column_add;
  logic                open_output;
  logic                issue;
  logic                valid_select;
  logic                valid_row_scale;
  logic                valid_row_add;
  logic                valid_column_scale;
  logic                valid_column_add;

  // select stage
  logic                select_bank;
  logic [2:0]          select_word;
  logic [7:0][3:0]     select_low;                 // 0 to 7 a reduced slot, 8 the left reference
  logic [7:0][2:0]     select_high;
  sample_t             select_left;
  logic [7:0][4:0]     select_dx;
  logic [4:0]          select_shift_h;             // one-hot
  logic [4:0]          select_shift_v;             // one-hot
  logic [1:0][4:0]     select_dy;                  // samples 0 to 3, samples 4 to 7
  logic [2:0]          select_group;
  logic                select_band0;
  logic                select_narrow;
  logic                select_store;               // last row of a band, fill the row buffer
  logic                select_top_done;            // last beat that reads refT
  logic                select_word_done;           // last beat that reads the ring word

  // horizontal scale stage
  sample_t [7:0]       row_scale_low;
  sample_t [7:0]       row_scale_high;
  logic [7:0][4:0]     row_scale_dx;
  logic [4:0]          row_scale_shift_h;          // one-hot
  logic [4:0]          row_scale_shift_v;          // one-hot
  logic [1:0][4:0]     row_scale_dy;
  logic [2:0]          row_scale_group;
  logic                row_scale_band0;
  logic                row_scale_narrow;
  logic                row_scale_store;
  logic                row_scale_top_done;

  // horizontal add stage
  logic [7:0][15:0]    row_add_product;
  sample_t [7:0]       row_add_low;
  logic [4:0]          row_add_shift_h;            // one-hot
  logic [4:0]          row_add_shift_v;            // one-hot
  logic [1:0][4:0]     row_add_dy;
  logic [2:0]          row_add_group;
  logic                row_add_band0;
  logic                row_add_narrow;
  logic                row_add_store;
  logic                row_add_top_done;

  // vertical scale stage
  sample_t [7:0]       column_scale_current;
  sample_t [7:0]       column_scale_previous;
  logic [4:0]          column_scale_shift_v;       // one-hot
  logic [1:0][4:0]     column_scale_dy;

  // vertical add stage
  logic [7:0][15:0]    column_add_product;
  sample_t [7:0]       column_add_previous;
  logic [4:0]          column_add_shift_v;         // one-hot

  sample_t [7:0][7:0]  row_buffer;

  // BEAT GENERATOR

  logic       accept;
  logic       accept_wide;
  logic       top_release;
  logic       load;
  logic       load_big;
  logic [5:0] beat_last_row;                       // lower row of a 4x2 beat
  logic [2:0] band;
  logic [2:0] band_last;
  logic [4:0] dy_first;
  logic [4:0] dy_last;
  logic [5:0] rows_written;
  logic       rows_ready;
  logic       beat_last;
  logic [5:0] next_row;

  // A stage takes a beat when it is empty or its own beat moves on at the same edge, so a stall
  // at the output closes the gaps behind it.
  assign open_output = !mip_pred_valid | mip_pred_ready;
  assign open_column_add = !valid_column_add | open_output;
  assign open_column_scale = !valid_column_scale | open_column_add;
  assign open_row_add = !valid_row_add | open_column_scale;
  assign open_row_scale = !valid_row_scale | open_row_add;
  assign open_select = !valid_select | open_row_scale;
  assign beat_last_row = narrow ? row + 6'd1 : row;
  assign band = 3'(row >> shift_v);
  assign band_last = 3'(beat_last_row >> shift_v);
  assign dy_first = 5'(row & ((6'd1 << shift_v) - 6'd1)) + 5'd1;
  assign dy_last = 5'(beat_last_row & ((6'd1 << shift_v) - 6'd1)) + 5'd1;
  assign rows_written = red_rows - row_base;
  assign rows_ready = rows_written > {3'b000, band_last};
  assign beat_last = (beat_last_row == last_row) && (group == last_group);
  assign next_row = narrow ? row + 6'd2 : (group == last_group) ? row + 6'd1 : row;
  assign issue = active & rows_ready & open_select;

  // A block up to 16 wide is copied whole into the pending registers, so mip_bdry is released at
  // once. A wider one keeps its top line in mip_bdry until band 0 has read it. The pending
  // registers take the next block at the edge at which their block starts, to keep mip_bdry a
  // block ahead in runs of 8x4 blocks.
  assign accept = blk_held & !taken & (!pending_valid | load);
  assign accept_wide = blk_log2w > 3'd4;
  assign blk_release = (accept & !accept_wide) | top_release;
  assign load = pending_valid & (!active | (issue & beat_last));
  assign load_big = pending_log2w != 3'd2 && pending_log2h != 3'd2 && !(pending_log2w == 3'd3 && pending_log2h == 3'd3);

  // reduced sample of row n, column c, as placed by mip_mac
  function automatic logic [2:0] slot_of(logic is_big, logic [2:0] n, logic [2:0] c);
    return {is_big ? c[2] : n[0], c[1:0] + n[1:0]};
  endfunction

  logic [7:0][3:0] beat_low;
  logic [7:0][2:0] beat_high;
  logic [7:0][4:0] beat_dx;
  logic [7:0][5:0] beat_x;
  logic [7:0][2:0] beat_band;
  logic [7:0][2:0] beat_column;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_x[j] = narrow ? 6'(j % 4) : {group, 3'(j)};
      beat_band[j] = (narrow && j >= 4) ? band_last : band;
      beat_column[j] = 3'(beat_x[j] >> shift_h);
      beat_dx[j] = 5'(beat_x[j] & ((6'd1 << shift_h) - 6'd1)) + 5'd1;
      beat_high[j] = slot_of(big, beat_band[j], beat_column[j]);
      if (beat_column[j] == 3'd0) begin
        beat_low[j] = 4'd8;
      end else begin
        beat_low[j] = {1'b0, slot_of(big, beat_band[j], beat_column[j] - 3'd1)};
      end
    end
  end

  // CLOCK GATES

  logic       unit_enable;
  logic       unit_clk;
  logic       pending_clk;
  logic       block_clk;
  logic       select_clk;
  logic       row_scale_clk;
  logic       row_add_clk;
  logic       column_scale_clk;
  logic       column_add_clk;
  logic       output_clk;

  assign unit_enable = rst | accept | active | load | valid_select | valid_row_scale | valid_row_add
                     | valid_column_scale | valid_column_add | mip_pred_valid;

  ipr_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  ipr_clock_gate u_pending_gate (
    .clk     (unit_clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  ipr_clock_gate u_block_gate (
    .clk     (unit_clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  ipr_clock_gate u_select_gate (
    .clk     (unit_clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  ipr_clock_gate u_row_scale_gate (
    .clk     (unit_clk),
    .en      (open_row_scale & valid_select),
    .test_en (scan_en),
    .gclk    (row_scale_clk)
  );

  ipr_clock_gate u_row_add_gate (
    .clk     (unit_clk),
    .en      (open_row_add & valid_row_scale),
    .test_en (scan_en),
    .gclk    (row_add_clk)
  );

  ipr_clock_gate u_column_scale_gate (
    .clk     (unit_clk),
    .en      (open_column_scale & valid_row_add),
    .test_en (scan_en),
    .gclk    (column_scale_clk)
  );

  ipr_clock_gate u_column_add_gate (
    .clk     (unit_clk),
    .en      (open_column_add & valid_column_scale),
    .test_en (scan_en),
    .gclk    (column_add_clk)
  );

  ipr_clock_gate u_output_gate (
    .clk     (unit_clk),
    .en      (open_output & valid_column_add),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  // CONTROL

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      active <= 1'b0;
      taken <= 1'b0;
      next_word_base <= 4'd0;
      next_row_base <= 6'd0;
      valid_select <= 1'b0;
      valid_row_scale <= 1'b0;
      valid_row_add <= 1'b0;
      valid_column_scale <= 1'b0;
      valid_column_add <= 1'b0;
      mip_pred_valid <= 1'b0;
    end else begin
      if (accept) begin
        pending_valid <= 1'b1;
      end else if (load) begin
        pending_valid <= 1'b0;
      end
      if (accept && accept_wide) begin
        taken <= 1'b1;
      end else if (top_release) begin
        taken <= 1'b0;
      end
      if (load) begin
        active <= 1'b1;
        next_word_base <= next_word_base + (load_big ? 4'd8 : 4'd2);
        next_row_base <= next_row_base + (load_big ? 6'd8 : 6'd4);
      end else if (issue && beat_last) begin
        active <= 1'b0;
      end
      if (open_select) valid_select <= issue;
      if (open_row_scale) valid_row_scale <= valid_select;
      if (open_row_add) valid_row_add <= valid_row_scale;
      if (open_column_scale) valid_column_scale <= valid_row_add;
      if (open_column_add) valid_column_add <= valid_column_scale;
      if (open_output) mip_pred_valid <= valid_column_add;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load) begin
      row <= '0;
      group <= '0;
    end else if (issue) begin
      row <= next_row;
      group <= (narrow || group == last_group) ? 3'd0 : group + 3'd1;
    end
  end

  always_ff @(posedge pending_clk) begin
    pending_log2w <= blk_log2w;
    pending_log2h <= blk_log2h;
    pending_left <= blk_left;
    pending_top <= blk_top[15:0];
  end

  always_ff @(posedge block_clk) begin
    word_base <= next_word_base;
    row_base <= next_row_base;
    big <= load_big;
    narrow <= pending_log2w == 3'd2;
    wide <= pending_log2w > 3'd4;
    shift_h <= pending_log2w - (load_big ? 3'd3 : 3'd2);
    shift_v <= pending_log2h - (load_big ? 3'd3 : 3'd2);
    last_row <= 6'((7'd1 << pending_log2h) - 7'd1);
    last_group <= (pending_log2w == 3'd2) ? 3'd0 : 3'(((7'd1 << pending_log2w) >> 3) - 7'd1);
    left <= pending_left;
    top <= pending_top;
  end

  // SELECT

  // Ring word w is word w mod 8 of bank w / 8. An 8-wide reduced block has a word a row, a 4-wide
  // one two rows a word. A word is freed by the last beat of its last band.
  logic [3:0] ring_word;

  assign ring_word = word_base + (big ? {1'b0, band} : {3'b000, band[1]});

  always_ff @(posedge select_clk) begin
    select_bank <= ring_word[3];
    select_word <= ring_word[2:0];
    select_low <= beat_low;
    select_high <= beat_high;
    select_left <= left[band];
    select_dx <= beat_dx;
    select_shift_h <= 5'b00001 << shift_h;
    select_shift_v <= 5'b00001 << shift_v;
    select_dy[0] <= dy_first;
    select_dy[1] <= dy_last;
    select_group <= group;
    select_band0 <= band == 3'd0;
    select_narrow <= narrow;
    select_store <= dy_last == 5'(6'd1 << shift_v);
    select_top_done <= wide && band == 3'd0 && (beat_last || (next_row >> shift_v) != 6'd0);
    select_word_done <= dy_last == 5'(6'd1 << shift_v) && group == last_group && (big || band_last[0]);
  end

  assign red_rd_bank = select_bank;
  assign red_rd_row = select_word;
  assign red_release = valid_select & open_row_scale & select_word_done;

  always_ff @(posedge row_scale_clk) begin
    for (int j = 0; j < 8; j++) begin
      row_scale_low[j] <= select_low[j][3] ? select_left : red_rd_data[select_low[j][2:0]];
      row_scale_high[j] <= red_rd_data[select_high[j]];
    end
    row_scale_dx <= select_dx;
    row_scale_shift_h <= select_shift_h;
    row_scale_shift_v <= select_shift_v;
    row_scale_dy <= select_dy;
    row_scale_group <= select_group;
    row_scale_band0 <= select_band0;
    row_scale_narrow <= select_narrow;
    row_scale_store <= select_store;
    row_scale_top_done <= select_top_done;
  end

  // HORIZONTAL

  // ((up - d) * a + d * b + up / 2) >> s is computed as a + ((d * (b - a) + up / 2) >> s)
  function automatic logic [15:0] scale(sample_t high, sample_t low, logic [4:0] factor);
    logic signed [10:0] difference;
    logic signed [5:0]  weight;
    logic signed [15:0] product;
    difference = {1'b0, high} - {1'b0, low};
    weight = {1'b0, factor};
    product = difference * weight;
    return product;
  endfunction

  // the rounding offset up / 2 becomes a carry into the final add: bit s - 1 of the product
  function automatic sample_t interpolate(sample_t base, logic [15:0] product, logic [4:0] shift);
    logic signed [15:0] step;
    logic               round;
    logic [10:0]        result;
    step = '0;
    for (int k = 0; k < 5; k++) begin
      if (shift[k]) begin
        step = signed'(product) >>> k;
      end
    end
    round = |(shift[4:1] & product[3:0]);
    result = {1'b0, base} + step[10:0] + 11'(round);
    return result[9:0];
  endfunction

  always_ff @(posedge row_add_clk) begin
    for (int j = 0; j < 8; j++) begin
      row_add_product[j] <= scale(row_scale_high[j], row_scale_low[j], row_scale_dx[j]);
    end
    row_add_low <= row_scale_low;
    row_add_shift_h <= row_scale_shift_h;
    row_add_shift_v <= row_scale_shift_v;
    row_add_dy <= row_scale_dy;
    row_add_group <= row_scale_group;
    row_add_band0 <= row_scale_band0;
    row_add_narrow <= row_scale_narrow;
    row_add_store <= row_scale_store;
    row_add_top_done <= row_scale_top_done;
  end

  sample_t [7:0] current;
  sample_t [7:0] previous;

  // band 0 reads groups 0 and 1 of refT from the active copy and the others from mip_bdry
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      current[j] = interpolate(row_add_low[j], row_add_product[j], row_add_shift_h);
      if (row_add_band0 && row_add_group[2:1] == 2'd0) begin
        previous[j] = top[8 * row_add_group[0] + (row_add_narrow ? j % 4 : j)];
      end else if (row_add_band0) begin
        previous[j] = blk_top[8 * row_add_group + j];
      end else begin
        previous[j] = row_buffer[row_add_group][row_add_narrow ? j % 4 : j];
      end
    end
  end

  assign top_release = valid_row_add & open_column_scale & row_add_top_done;

  // row buffer, one gate per group of eight samples
  for (genvar g = 0; g < 8; g++) begin : g_row_buffer
    logic clock;

    ipr_clock_gate u_row_gate (
      .clk     (unit_clk),
      .en      (open_column_scale && valid_row_add && row_add_store && row_add_group == 3'(g)),
      .test_en (scan_en),
      .gclk    (clock)
    );

    sample_t [7:0] samples;

    always_ff @(posedge clock) begin
      samples <= current;
    end

    assign row_buffer[g] = samples;
  end

  always_ff @(posedge column_scale_clk) begin
    column_scale_current <= current;
    column_scale_previous <= previous;
    column_scale_shift_v <= row_add_shift_v;
    column_scale_dy <= row_add_dy;
  end

  // VERTICAL

  always_ff @(posedge column_add_clk) begin
    for (int j = 0; j < 8; j++) begin
      column_add_product[j] <= scale(column_scale_current[j], column_scale_previous[j],
                                     column_scale_dy[j / 4]);
    end
    column_add_previous <= column_scale_previous;
    column_add_shift_v <= column_scale_shift_v;
  end

  always_ff @(posedge output_clk) begin
    for (int j = 0; j < 8; j++) begin
      mip_pred[j] <= interpolate(column_add_previous[j], column_add_product[j], column_add_shift_v);
    end
  end

  // ASSERTIONS

  // A beat issued into an empty pipeline is offered six cycles later. The checks that look back
  // need rst low at every edge from the antecedent on, since a reset in between clears the stages.
  // Checks that read the block or stage registers are off in scan shift, where every gate is open.
  logic issue_empty;

  assign issue_empty = issue && !valid_select && !valid_row_scale && !valid_row_add && !valid_column_scale
                     && !valid_column_add && !mip_pred_valid;

  assert property (@(posedge clk) disable iff (rst || scan_en)
    $past(issue_empty, 6) && !$past(rst, 6) && !$past(rst, 5) && !$past(rst, 4) && !$past(rst, 3) && !$past(rst, 2)
    && !$past(rst, 1) |-> mip_pred_valid);

  // the next block follows the last beat without a gap once its first rows are ready
  assert property (@(posedge clk) disable iff (rst || scan_en)
    $past(issue && beat_last && pending_valid && 6'(red_rows - next_row_base) > 6'd1) && !$past(rst)
    |-> issue || !open_select);

  // The next block's start reloads the top copy, so no band 0 beat that reads it may still wait
  // before the row add stage. Blocks with upVer = 1 (4x4) do not use the top sample.
  logic top_copy_waiting;

  assign top_copy_waiting = (issue && band == 3'd0 && group[2:1] == 2'd0 && shift_v != 3'd0)
                          || (valid_select && select_band0 && select_group[2:1] == 2'd0 && !select_shift_v[0])
                          || (valid_row_scale && row_scale_band0 && row_scale_group[2:1] == 2'd0
                              && !row_scale_shift_v[0]);

  always_ff @(posedge clk) begin
    if (!rst && !scan_en) begin
      assert (!(top_release && !taken));
      assert (!(load && top_copy_waiting));
    end
  end

endmodule
