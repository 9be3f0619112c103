// Block sequencing and reference dependency tracking.
module ipr_isp_seq
  import ipr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic [2:0] cfg_ctu_log2,

  input  logic       cu_valid,
  output logic       cu_ready,
  input  cu_hdr_t    cu,

  output logic       pblk_valid,
  input  logic       pblk_ready,
  output pblk_t      pblk,
  output logic       pblk_next,
  output logic [12:0] pblk_read,
  output logic       ctu_retiring,
  input  logic       ctu_armed,
  input  logic       ctu_flushed,

  output logic       rblk_valid,
  input  logic       rblk_ready,
  output rblk_t      rblk,

  input  logic       wb_valid,
  input  wb_beat_t   wb,

  input  logic       mip_weights_done,
  output logic       mip_busy,
  output logic       pipe_idle,
  output logic       loop_issue
);

  localparam int TABLE_DEPTH = 8;

  // Line buffer word pair (p / 24) and position in the pair (p mod 24) of sample p = 8n + low,
  // for n up to 1023, as refs works it out.
  function automatic logic [12:0] pair_of(input logic [9:0] n, input logic [2:0] low);
    logic [6:0] partial;
    logic [6:0] product_high;                       // bits 13 to 7 of partial * 171
    logic [7:0] quotient;
    partial = {3'd0, n[9:6]} + {1'b0, n[5:0]};
    product_high = 7'((14'(partial) * 14'd171) >> 7);
    quotient = 8'(n[9:6]) * 8'd21 + {3'd0, product_high[6:2]};
    return {quotient, product_high[1:0], low};
  endfunction

  // CU with the sizes and bounds that every block of it needs
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  log2w;
    logic [2:0]  log2h;
    logic [11:0] x;
    logic [11:0] y;
    logic [6:0]  mode;
    logic        transpose;
    logic        row_split;
    logic        column_split;
    logic        avail_corner;
    logic [7:0]  above;                         // available samples above and above-right
    logic [7:0]  left;                          // available samples left and below-left
    logic [7:0]  width;
    logic [7:0]  height;
    logic [12:0] x_above;                       // x + above
    logic [12:0] y_left;                        // y + left
    logic [12:0] x_end;
    logic [12:0] y_end;
    logic [2:0]  sub_log2w;
    logic [2:0]  sub_log2h;
    logic        narrow;
    logic [1:0]  last_block;
    logic [2:0]  step_log2;
    logic [7:0]  ref_w;
    logic [7:0]  ref_h;
    logic        ctu_start;
    logic        top_edge;                      // on the CTU's top edge
  } cu_plan_t;

  // in-flight reconstruction block
  typedef struct packed {
    rblk_t       blk;
    logic        ctu_start;
    logic        late;                          // may reach the top line before the finished CTU is written
    logic        epoch;                         // CTU start it follows, for the two holds
  } entry_t;

  // UNIT CLOCK
  // The enable is the union of every load below the gate. cu_ready rises at the first edge
  // after reset through the compare with incoming_valid, and the dependency check and the
  // status flops, which follow their inputs by one edge, open it for that edge.
  logic cu_take;
  logic current_load;
  logic candidate_load;
  logic go;
  logic push;
  logic retire;
  logic send;
  logic checked;
  logic [TABLE_DEPTH-1:0] conflict_q;
  logic [TABLE_DEPTH-1:0] entry_valid;
  logic pblk_held;
  logic ctu_wait;
  logic ctu_taken;
  logic ctu_change;
  logic flush_wait;
  logic mip_busy_next;
  logic pipe_idle_next;
  logic unit_en;
  logic unit_clk;

  assign unit_en = rst || cu_take || current_load || candidate_load || go || push || retire || send
                   || cu_ready == incoming_valid || !checked || (conflict_q & ~entry_valid) != '0
                   || (pblk_held && pblk_ready) || (rblk_valid && rblk_ready)
                   || ctu_change || ctu_flushed || mip_weights_done
                   || mip_busy_next != mip_busy || pipe_idle_next != pipe_idle;

  ipr_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // CU INPUT
  logic    incoming_valid;
  cu_hdr_t incoming;
  logic    incoming_clk;

  assign cu_take = cu_valid & cu_ready;

  ipr_clock_gate u_incoming_gate (
    .clk     (unit_clk),
    .en      (cu_take),
    .test_en (scan_en),
    .gclk    (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming <= cu;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      incoming_valid <= 1'b0;
      cu_ready <= 1'b0;
    end else begin
      incoming_valid <= cu_take || (incoming_valid && !current_load);
      cu_ready <= !(cu_take || (incoming_valid && !current_load));
    end
  end

  // CU PLAN
  // A CU starts a CTU when it lies in another CTU than the CU before it. In a full
  // stream that CU sits at the CTU origin, but a stream that leaves CUs out (the
  // ISP-only load) can enter a CTU anywhere, and refs finishes the CTU before it then.
  cu_plan_t    plan;
  logic        last_ctu_valid;
  logic [11:0] last_ctu_x;
  logic [11:0] last_ctu_y;
  logic [2:0]  last_ctu_log2;

  always_comb begin
    logic        isp;
    logic        two_parts;
    logic [2:0]  part_log2;
    logic [11:0] ctu_mask;

    isp = incoming.kind == KIND_ISP;
    two_parts = ({1'b0, incoming.log2w} + {1'b0, incoming.log2h}) == 4'd5;
    part_log2 = two_parts ? 3'd1 : 3'd2;
    ctu_mask = 12'((13'd1 << cfg_ctu_log2) - 13'd1);

    plan.kind = incoming.kind;
    plan.log2w = incoming.log2w;
    plan.log2h = incoming.log2h;
    plan.x = {incoming.x4, 2'b00};
    plan.y = {incoming.y4, 2'b00};
    plan.mode = incoming.mode;
    plan.transpose = incoming.transpose;
    plan.row_split = isp && !incoming.isp_vertical;
    plan.column_split = isp && incoming.isp_vertical;
    plan.avail_corner = incoming.avail_corner;
    plan.above = {incoming.avail_above, 2'b00};
    plan.left = {incoming.avail_left, 2'b00};
    plan.width = 8'd1 << incoming.log2w;
    plan.height = 8'd1 << incoming.log2h;
    plan.x_above = {1'b0, plan.x} + {5'd0, plan.above};
    plan.y_left = {1'b0, plan.y} + {5'd0, plan.left};
    plan.x_end = {1'b0, plan.x} + {5'd0, plan.width};
    plan.y_end = {1'b0, plan.y} + {5'd0, plan.height};
    plan.top_edge = (plan.y & ctu_mask) == 12'd0;
    plan.ctu_start = !last_ctu_valid || (plan.x & ~ctu_mask) != last_ctu_x || (plan.y & ~ctu_mask) != last_ctu_y
                     || cfg_ctu_log2 != last_ctu_log2;

    plan.sub_log2w = incoming.log2w;
    plan.sub_log2h = incoming.log2h;
    plan.narrow = 1'b0;
    plan.last_block = 2'd0;
    plan.step_log2 = 3'd0;
    plan.ref_w = 8'd0;
    plan.ref_h = 8'd0;

    if (incoming.kind == KIND_MIP) begin
      plan.ref_w = plan.width;
      plan.ref_h = plan.height;
    end else if (plan.row_split) begin
      plan.sub_log2h = incoming.log2h - part_log2;
      plan.last_block = two_parts ? 2'd1 : 2'd3;
      plan.step_log2 = plan.sub_log2h;
      plan.ref_w = plan.width + plan.width;
      plan.ref_h = plan.height + (8'd1 << plan.sub_log2h);
    end else if (plan.column_split) begin
      plan.sub_log2w = incoming.log2w - part_log2;
      plan.ref_h = plan.height + plan.height;
      // sub-partitions narrower than 4 are predicted as 4-wide groups
      if (plan.sub_log2w < 3'd2) begin
        plan.narrow = 1'b1;
        plan.last_block = (incoming.log2w == 3'd3) ? 2'd1 : 2'd0;
        plan.step_log2 = 3'd2;
        plan.ref_w = plan.width + 8'd4;
      end else begin
        plan.last_block = two_parts ? 2'd1 : 2'd3;
        plan.step_log2 = plan.sub_log2w;
        plan.ref_w = plan.width + (8'd1 << plan.sub_log2w);
      end
    end
  end

  // CURRENT CU
  cu_plan_t   current;
  logic       current_valid;
  logic [1:0] block_idx;
  logic       current_clk;
  logic       candidate_valid;
  logic       candidate_free;

  assign candidate_free = !candidate_valid || go;
  assign candidate_load = candidate_free && current_valid;
  assign current_load = incoming_valid && (!current_valid || (candidate_load && block_idx == current.last_block));

  ipr_clock_gate u_current_gate (
    .clk     (unit_clk),
    .en      (current_load),
    .test_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= plan;
    last_ctu_x <= plan.x & ~(12'((13'd1 << cfg_ctu_log2) - 13'd1));
    last_ctu_y <= plan.y & ~(12'((13'd1 << cfg_ctu_log2) - 13'd1));
    last_ctu_log2 <= cfg_ctu_log2;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      last_ctu_valid <= 1'b0;
      block_idx <= 2'd0;
    end else if (current_load) begin
      current_valid <= 1'b1;
      last_ctu_valid <= 1'b1;
      block_idx <= 2'd0;
    end else if (candidate_load) begin
      if (block_idx == current.last_block) begin
        current_valid <= 1'b0;
        block_idx <= 2'd0;
      end else begin
        block_idx <= block_idx + 2'd1;
      end
    end
  end

  // CANDIDATE BLOCK
  pblk_t       new_pblk;
  logic [12:0] new_x_above;
  logic [12:0] new_y_left;
  logic [2:0]  new_rblk_log2w;
  logic [2:0]  new_rblk_count;
  logic        new_last_block;
  logic        new_ctu_start;
  logic        new_line_read;

  always_comb begin
    logic        first;
    logic [7:0]  offset;
    logic [11:0] block_x;
    logic [11:0] block_y;

    first = block_idx == 2'd0;
    offset = 8'({6'd0, block_idx} << current.step_log2);
    block_x = current.x + (current.column_split ? {4'd0, offset} : 12'd0);
    block_y = current.y + (current.row_split ? {4'd0, offset} : 12'd0);

    new_pblk = '0;
    new_pblk.kind = current.kind;
    new_pblk.x = block_x;
    new_pblk.y = block_y;
    new_pblk.log2w = current.narrow ? 3'd2 : current.sub_log2w;
    new_pblk.log2h = current.sub_log2h;
    new_pblk.sub_log2w = current.narrow ? current.sub_log2w[1:0] : 2'd2;
    new_pblk.cu_log2w = current.log2w;
    new_pblk.cu_log2h = current.log2h;
    new_pblk.first_of_cu = first;

    if (current.kind != KIND_EXT) begin
      new_pblk.mode = current.mode;
      new_pblk.transpose = current.kind == KIND_MIP && current.transpose;
      new_pblk.isp = current.kind == KIND_ISP;
      new_pblk.isp_vertical = current.column_split;
      new_pblk.ref_w = current.ref_w;
      new_pblk.ref_h = current.ref_h;
    end

    // references of later sub-partitions come partly from the CU itself
    if (first) begin
      new_pblk.avail_above = current.above;
      new_pblk.avail_left = current.left;
      new_pblk.avail_corner = current.avail_corner;
      new_x_above = current.x_above;
      new_y_left = current.y_left;
    end else if (current.row_split) begin
      new_pblk.avail_above = current.width;
      new_pblk.avail_left = (current.left > offset) ? current.left - offset : 8'd0;
      new_pblk.avail_corner = current.left >= offset;
      new_x_above = current.x_end;
      new_y_left = (current.left > offset) ? current.y_left : {1'b0, block_y};
    end else begin
      new_pblk.avail_above = (current.above > offset) ? current.above - offset : 8'd0;
      new_pblk.avail_left = current.height;
      new_pblk.avail_corner = current.above >= offset;
      new_x_above = (current.above > offset) ? current.x_above : {1'b0, block_x};
      new_y_left = current.y_end;
    end

    new_rblk_log2w = current.sub_log2w;
    new_rblk_count = current.narrow ? (3'd4 >> current.sub_log2w) : 3'd1;
    new_last_block = block_idx == current.last_block;
    new_ctu_start = first && current.ctu_start;
    new_line_read = first && current.kind != KIND_EXT && current.top_edge
                    && (current.above != 8'd0 || current.avail_corner);
  end

  pblk_t       candidate;
  logic [12:0] candidate_x_above;
  logic [12:0] candidate_y_left;
  logic [2:0]  candidate_rblk_log2w;
  logic [2:0]  candidate_rblk_count;
  logic        candidate_last_block;
  logic        candidate_ctu_start;
  logic        candidate_line_read;                // may read the line buffer ahead of its issue
  logic [12:0] candidate_read;                     // pair and position of x
  logic [12:0] current_pair;
  logic [4:0]  candidate_beats;                    // of its first reconstruction block, up to 16
  logic [3:0]  new_rblk_log2;
  logic        candidate_reads;
  logic        candidate_clk;

  // Only the first block of a CU reads the line buffer, and its x is the CU's.
  assign current_pair = pair_of({1'b0, current.x[11:3]}, current.x[2:0]);
  assign new_rblk_log2 = {1'b0, new_rblk_log2w} + {1'b0, new_pblk.log2h};

  ipr_clock_gate u_candidate_gate (
    .clk     (unit_clk),
    .en      (candidate_load),
    .test_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= new_pblk;
    candidate_x_above <= new_x_above;
    candidate_y_left <= new_y_left;
    candidate_rblk_log2w <= new_rblk_log2w;
    candidate_rblk_count <= new_rblk_count;
    candidate_last_block <= new_last_block;
    candidate_ctu_start <= new_ctu_start;
    candidate_line_read <= new_line_read;
    candidate_read <= current_pair;
    candidate_beats <= new_rblk_log2 >= 4'd7 ? 5'd16 : 5'(5'd1 << (new_rblk_log2 - 4'd3));
    candidate_reads <= current.kind != KIND_EXT;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_load || (candidate_valid && !go);
    end
  end

  // IN-FLIGHT TABLE
  // Holds every reconstruction block from issue until its last write-back
  // beat. The send pointer feeds rblk and the retire pointer follows wb.
  entry_t      table_entry [TABLE_DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  send_ptr;
  logic [3:0]  retire_ptr;
  logic [3:0]  table_count;
  logic [TABLE_DEPTH-1:0] retire_mask;
  entry_t      push_entry;
  logic [2:0]  push_left;
  logic [11:0] push_x;
  logic [11:0] push_y;
  logic [1:0]  push_kind;
  logic [2:0]  push_log2w;
  logic [2:0]  push_log2h;
  logic        push_last_block;
  logic        push_clk;
  logic        table_full;
  logic        epoch;
  logic [4:0]  ctu_beats;                        // beats of the new CTU's blocks pushed, up to 16
  logic [4:0]  beats_before;
  logic [3:0]  push_log2;
  logic [4:0]  push_beats;                       // beats of the pushed block, up to 16
  logic [4:0]  later_beats;                      // of the narrow group's other sub-partitions

  // a narrow group's sub-partitions all have the first one's size
  assign push_log2 = {1'b0, push_log2w} + {1'b0, push_log2h};
  assign later_beats = push_log2 >= 4'd7 ? 5'd16 : 5'(5'd1 << (push_log2 - 4'd3));
  assign push_beats = push_left == 3'd0 ? candidate_beats : later_beats;

  assign table_count = write_ptr - retire_ptr;
  assign table_full = table_count == 4'(TABLE_DEPTH);
  assign retire = wb_valid && wb.last;
  assign retire_mask = retire ? (TABLE_DEPTH'(1) << retire_ptr[2:0]) : '0;

  // The first reconstruction block is pushed at issue. The other
  // sub-partitions of a narrow group follow one a cycle.
  assign push = go || (push_left != 3'd0 && !table_full);

  // COLUMN RULE
  // The finished CTU is written from the edge after its last beat at one word pair a cycle,
  // and the new CTU's beats replace at most 8 top-line columns each. A block whose x in the
  // CTU is at most 8 beats ahead of the beats pushed before it only reaches written pairs.
  // Any other block pushed before the write is done waits for ctu_flushed.
  logic [4:0] ctu_mask4;                         // CTU size in units of 4, less one

  assign ctu_mask4 = 5'((8'd1 << (cfg_ctu_log2 - 3'd2)) - 8'd1);

  // go needs push_left at zero, so the source is chosen without waiting for go
  always_comb begin
    rblk_t blk;
    logic  start;
    if (push_left == 3'd0) begin
      blk.kind = candidate.kind;
      blk.x = candidate.x;
      blk.y = candidate.y;
      blk.log2w = candidate_rblk_log2w;
      blk.log2h = candidate.log2h;
      blk.last_of_cu = candidate_last_block && candidate_rblk_count == 3'd1;
      start = candidate_ctu_start;
    end else begin
      blk.kind = push_kind;
      blk.x = push_x;
      blk.y = push_y;
      blk.log2w = push_log2w;
      blk.log2h = push_log2h;
      blk.last_of_cu = push_last_block && push_left == 3'd1;
      start = 1'b0;
    end
    beats_before = start ? 5'd0 : ctu_beats;
    push_entry.blk = blk;
    push_entry.ctu_start = start;
    push_entry.late = {1'b0, blk.x[6:2] & ctu_mask4} > {beats_before, 1'b0};
    push_entry.epoch = epoch ^ start;
  end

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_table
    logic   entry_clk;
    entry_t entry;

    ipr_clock_gate u_gate (
      .clk     (unit_clk),
      .en      (push && write_ptr[2:0] == 3'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign table_entry[i] = entry;
  end

  ipr_clock_gate u_push_gate (
    .clk     (unit_clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (push_left == 3'd0) begin
      push_x <= candidate.x + (12'd1 << candidate_rblk_log2w);
    end else begin
      push_x <= push_x + (12'd1 << push_log2w);
    end
    push_y <= push_entry.blk.y;
    push_log2w <= push_entry.blk.log2w;
    push_log2h <= push_entry.blk.log2h;
    push_kind <= push_entry.blk.kind;
    if (push_left == 3'd0) begin
      push_last_block <= candidate_last_block;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_ptr <= 4'd0;
      retire_ptr <= 4'd0;
      entry_valid <= '0;
      push_left <= 3'd0;
      epoch <= 1'b0;
      ctu_beats <= 5'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
        epoch <= push_entry.epoch;
        ctu_beats <= (6'(beats_before) + 6'(push_beats) > 6'd16) ? 5'd16 : beats_before + push_beats;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 4'd1;
      end
      entry_valid <= (entry_valid & ~retire_mask) | (push ? (TABLE_DEPTH'(1) << write_ptr[2:0]) : '0);
      if (go) begin
        push_left <= candidate_rblk_count - 3'd1;
      end else if (push) begin
        push_left <= push_left - 3'd1;
      end
    end
  end

  // DEPENDENCY CHECK
  // A candidate reads the row above from x to x+avail_above-1 and the
  // column left from y to y+avail_left-1, and the corner at (x-1, y-1) only
  // when it is available. Any in-flight block that meets either strip holds
  // it. The compare is registered, so a candidate is checked one cycle after
  // it or the table last changed.
  logic [TABLE_DEPTH-1:0] conflict;
  logic [TABLE_DEPTH-1:0] live_conflict;

  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      logic [12:0] ex;
      logic [12:0] ey;
      logic [12:0] ex_end;
      logic [12:0] ey_end;
      logic [12:0] cx;
      logic [12:0] cy;
      logic above_hit;
      logic left_hit;
      ex = {1'b0, table_entry[i].blk.x};
      ey = {1'b0, table_entry[i].blk.y};
      ex_end = ex + (13'd1 << table_entry[i].blk.log2w);
      ey_end = ey + (13'd1 << table_entry[i].blk.log2h);
      cx = {1'b0, candidate.x};
      cy = {1'b0, candidate.y};
      above_hit = (ey < cy) && (cy <= ey_end) && (ex < candidate_x_above)
                  && (candidate.avail_corner ? ex_end >= cx : ex_end > cx && candidate_x_above > cx);
      left_hit = (ex < cx) && (cx <= ex_end) && (ey < candidate_y_left)
                 && (candidate.avail_corner ? ey_end >= cy : ey_end > cy && candidate_y_left > cy);
      conflict[i] = entry_valid[i] && (above_hit || left_hit);
    end
  end

  assign live_conflict = conflict_q & entry_valid & ~retire_mask;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      conflict_q <= '0;
      checked <= 1'b0;
    end else begin
      conflict_q <= conflict;
      checked <= !(candidate_load || push);
    end
  end

  // ISSUE
  logic pblk_free;
  logic table_empty_after;
  logic candidate_mip_big;                      // sizeId 2
  logic pblk_clk;

  assign pblk_free = !pblk_held;
  assign candidate_mip_big = candidate.log2w >= 3'd3 && candidate.log2h >= 3'd3
                             && !(candidate.log2w == 3'd3 && candidate.log2h == 3'd3);
  assign table_empty_after = table_count == 4'd0 || (table_count == 4'd1 && retire);

  // a CU that starts a CTU waits until the CTU start before it has written the line buffer
  assign go = candidate_valid && push_left == 3'd0 && !table_full && pblk_free
              && (!candidate_reads || (checked && live_conflict == '0))
              && (!candidate_ctu_start || !flush_wait);

  ipr_clock_gate u_pblk_gate (
    .clk     (unit_clk),
    .en      (go),
    .test_en (scan_en),
    .gclk    (pblk_clk)
  );

  // A block is offered in the cycle its last dependency retires, so that refs takes it at the
  // edge that writes the retiring beat. It is held in a register only while refs is not ready.
  pblk_t pblk_q;

  always_ff @(posedge pblk_clk) begin
    pblk_q <= candidate;
  end

  assign pblk_valid = go || pblk_held;
  assign pblk = pblk_held ? pblk_q : candidate;

  // The above row of a block on the CTU's top edge comes from the line buffer and never
  // from a block in flight, so refs may read it while the block waits for its left side. refs
  // also starts the CTU of a waiting first block.
  assign pblk_next = candidate_valid && !pblk_held && (candidate_line_read || candidate_ctu_start);
  assign pblk_read = candidate_read;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pblk_held <= 1'b0;
    end else begin
      pblk_held <= pblk_valid && !pblk_ready;
    end
  end

  // loop_issue feeds only the MIP loop assertion at the top, so it runs on the free clock to
  // keep the unit gate from opening just to clear it.
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_issue <= 1'b0;
    end else begin
      loop_issue <= go && candidate.kind == KIND_MIP && candidate_mip_big
                    && (conflict_q & entry_valid & retire_mask) != '0 && table_count == 4'd1;
    end
  end

  // CTU START
  // The first block of a new CTU is sent to recon only once refs has taken it and started its
  // CTU, because its write-back can follow the finished CTU's last beat at once and the
  // line-buffer write must be ready by then. Late blocks wait until that write is done. Both
  // holds compare the epoch, so that a block of an earlier CTU start that is still unsent
  // never waits for the next one.
  logic   entry_next_start;
  entry_t send_entry;
  logic   send_held;
  logic   rblk_clk;

  assign entry_next_start = entry_valid[3'(retire_ptr[2:0] + 3'd1)] && table_entry[3'(retire_ptr[2:0] + 3'd1)].ctu_start;
  assign ctu_retiring = (retire && entry_next_start) || (go && candidate_ctu_start && table_empty_after);

  assign ctu_change = (go && candidate_ctu_start) || (ctu_wait && !ctu_taken && pblk_valid && pblk_ready)
                      || (ctu_wait && ctu_taken && ctu_armed);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      flush_wait <= 1'b0;
    end else if (go && candidate_ctu_start) begin
      flush_wait <= 1'b1;
    end else if (ctu_flushed) begin
      flush_wait <= 1'b0;
    end
  end

  // RECONSTRUCTION BLOCK OUTPUT
  assign send_entry = table_entry[send_ptr[2:0]];
  assign send_held = send_entry.epoch == epoch && ((send_entry.ctu_start && ctu_wait) || (send_entry.late && flush_wait));
  assign send = send_ptr != write_ptr && !send_held && (!rblk_valid || rblk_ready);

  ipr_clock_gate u_rblk_gate (
    .clk     (unit_clk),
    .en      (send),
    .test_en (scan_en),
    .gclk    (rblk_clk)
  );

  always_ff @(posedge rblk_clk) begin
    rblk <= send_entry.blk;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      send_ptr <= 4'd0;
      rblk_valid <= 1'b0;
      ctu_wait <= 1'b0;
      ctu_taken <= 1'b0;
    end else begin
      if (send) begin
        send_ptr <= send_ptr + 4'd1;
      end
      rblk_valid <= send || (rblk_valid && !rblk_ready);
      if (go && candidate_ctu_start) begin
        ctu_wait <= 1'b1;
        ctu_taken <= pblk_ready;
      end else if (ctu_wait && !ctu_taken && pblk_valid && pblk_ready) begin
        ctu_taken <= 1'b1;
      end else if (ctu_wait && ctu_taken && ctu_armed) begin
        ctu_wait <= 1'b0;
        ctu_taken <= 1'b0;
      end
    end
  end

  // STATUS
  // mip_busy and pipe_idle are computed from the state before the edge and
  // the CU taken at it, so they can lag by a cycle but never run early.
  logic [3:0] mip_pending;

  assign mip_busy_next = (cu_take && cu.kind == KIND_MIP) || (incoming_valid && incoming.kind == KIND_MIP)
                         || (current_valid && current.kind == KIND_MIP) || (candidate_valid && candidate.kind == KIND_MIP)
                         || mip_pending != 4'd0;
  assign pipe_idle_next = !(cu_take || incoming_valid || current_valid || candidate_valid || pblk_valid || rblk_valid
                            || table_count != 4'd0 || push_left != 3'd0 || flush_wait);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mip_pending <= 4'd0;
      mip_busy <= 1'b0;
      pipe_idle <= 1'b1;
    end else begin
      mip_pending <= mip_pending + 4'(go && candidate.kind == KIND_MIP) - 4'(mip_weights_done);
      mip_busy <= mip_busy_next;
      pipe_idle <= pipe_idle_next;
    end
  end

  // ASSERTIONS
  // Gates held open in scan shift load registers that the checks below expect to hold.
  always_ff @(posedge clk) begin
    if (!rst && !scan_en) begin
      entry_t oldest;
      oldest = table_entry[retire_ptr[2:0]];
      if (wb_valid) begin
        assert (entry_valid[retire_ptr[2:0]]);
        assert ({1'b0, wb.x} >= {1'b0, oldest.blk.x} && {1'b0, wb.x} < {1'b0, oldest.blk.x} + (13'd1 << oldest.blk.log2w));
        assert ({1'b0, wb.y} >= {1'b0, oldest.blk.y} && {1'b0, wb.y} < {1'b0, oldest.blk.y} + (13'd1 << oldest.blk.log2h));
      end
      assert (!(mip_weights_done && mip_pending == 4'd0));
      assert (!(push && table_full));
      assert (!(ctu_flushed && !flush_wait));
    end
  end

  // Every register of the unit keeps its value and every gate below stays closed while the
  // unit gate is closed. The terms are written from the registers' own rules, not from unit_en.
  property unit_clock_covers_loads;
    @(posedge clk) disable iff (rst || scan_en)
      !unit_en |-> (!cu_take && !current_load && !candidate_load && !go && !push && !retire && !send
                    && cu_ready == !(incoming_valid && !current_load) && checked && conflict_q == conflict
                    && pblk_held == (pblk_valid && !pblk_ready)
                    && rblk_valid == (rblk_valid && !rblk_ready) && !ctu_change && !ctu_flushed && !mip_weights_done
                    && mip_busy == mip_busy_next && pipe_idle == pipe_idle_next);
  endproperty

  assert property (unit_clock_covers_loads);

endmodule
