// Reconstruction of predicted beats, write-back and the rec_out port.
module ipr_recon
  import ipr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         res_in_valid,
  output logic         res_in_ready,
  input  logic [127:0] res_in_data,

  input  logic         rblk_valid,
  output logic         rblk_ready,
  input  rblk_t        rblk,

  input  logic         mip_pred_valid,
  output logic         mip_pred_ready,
  input  beat_t        mip_pred,

  input  logic         ang_pred_valid,
  input  logic         ang_valid_next,
  output logic         ang_pred_ready,
  input  beat_t        ang_pred,

  output logic         wb_valid,
  output wb_beat_t     wb,

  output logic         rec_out_valid,
  input  logic         rec_out_ready,
  output logic [111:0] rec_out_data
);

  localparam int OUT_DEPTH = 4;                 // output register and three stored beats

  typedef struct packed {
    logic [1:0]  shape;
    logic [11:0] y;
    logic [11:0] x;
    beat_t       samples;
  } out_beat_t;

  // last beat index of a block
  function automatic logic [8:0] last_beat(logic [2:0] log2w, logic [2:0] log2h);
    logic [3:0] beats_log2;
    beats_log2 = {1'b0, log2w} + {1'b0, log2h} - 4'd3;
    return 9'((10'd1 << beats_log2) - 10'd1);
  endfunction

  // HANDSHAKES
  logic res_push;
  logic rblk_push;
  logic mip_push;
  logic ang_push;

  assign res_push = res_in_valid & res_in_ready;
  assign rblk_push = rblk_valid & rblk_ready;
  assign mip_push = mip_pred_valid & mip_pred_ready;
  assign ang_push = ang_pred_valid & ang_pred_ready;

  // UNIT CLOCK
  // The enable is the union of every load below the gate. The port flops run on the
  // free clock, and wb_valid keeps the gate open for the edge that clears the pulse.
  // Stored beats stand in for out_load, so that rec_out_ready stays off the enable.
  logic fire;
  logic [1:0] store_count;
  logic unit_en;
  logic unit_clk;

  assign unit_en = rst | res_push | rblk_push | mip_push | ang_push | fire | wb_valid | store_count != 2'd0;

  ipr_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // RECONSTRUCTION BLOCK QUEUE
  // Entry 0 is the block being combined. The queue shifts down when its last
  // beat is combined.
  rblk_t      queue_entry [4];
  logic [8:0] queue_last [4];                      // last beat index of each block
  logic [8:0] rblk_last;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_pop;
  logic [2:0] push_slot;

  assign push_slot = queue_count - 3'(queue_pop);
  assign queue_count_next = queue_count + 3'(rblk_push) - 3'(queue_pop);
  assign rblk_last = last_beat(rblk.log2w, rblk.log2h);

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic       entry_clk;
    logic       take_new;
    logic       shift_in;
    rblk_t      entry;
    logic [8:0] entry_last;

    assign take_new = rblk_push && push_slot == 3'(i);
    if (i < 3) begin : g_shift
      assign shift_in = queue_pop && queue_count > 3'(i + 1);
    end else begin : g_end
      assign shift_in = 1'b0;
    end

    ipr_clock_gate u_gate (
      .clk     (unit_clk),
      .en      (take_new || shift_in),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    // an entry shifts only while the one above it is valid, else it takes the new block
    always_ff @(posedge entry_clk) begin
      if (queue_count > 3'(i + 1)) begin
        entry <= queue_entry[(i + 1) % 4];
        entry_last <= queue_last[(i + 1) % 4];
      end else begin
        entry <= rblk;
        entry_last <= rblk_last;
      end
    end

    assign queue_entry[i] = entry;
    assign queue_last[i] = entry_last;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // RESIDUAL FIFO
  logic         res_head_valid;
  logic         res_spare_valid;
  logic [127:0] res_head;
  logic [127:0] res_spare;
  logic         res_pop;
  logic         res_head_from_port;
  logic         res_head_load;
  logic         res_spare_load;
  logic [1:0]   res_count;
  logic [1:0]   res_count_next;
  logic         res_head_clk;
  logic         res_spare_clk;

  assign res_count = {1'b0, res_head_valid} + {1'b0, res_spare_valid};
  assign res_count_next = res_count + 2'(res_push) - 2'(res_pop);
  assign res_head_from_port = res_push && (!res_head_valid || (res_pop && !res_spare_valid));
  assign res_head_load = res_head_from_port || (res_pop && res_spare_valid);
  assign res_spare_load = res_push && !res_head_from_port;

  ipr_clock_gate u_res_head_gate (
    .clk     (unit_clk),
    .en      (res_head_load),
    .test_en (scan_en),
    .gclk    (res_head_clk)
  );

  ipr_clock_gate u_res_spare_gate (
    .clk     (unit_clk),
    .en      (res_spare_load),
    .test_en (scan_en),
    .gclk    (res_spare_clk)
  );

  always_ff @(posedge res_head_clk) begin
    res_head <= res_spare_valid ? res_spare : res_in_data;
  end

  always_ff @(posedge res_spare_clk) begin
    res_spare <= res_in_data;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      res_head_valid <= 1'b0;
      res_spare_valid <= 1'b0;
    end else begin
      res_head_valid <= res_count_next != 2'd0;
      res_spare_valid <= res_count_next == 2'd2;
    end
  end

  // PREDICTION FIFOS
  logic       mip_head_valid;
  logic       mip_spare_valid;
  beat_t      mip_head;
  beat_t      mip_spare;
  logic       mip_pop;
  logic       mip_head_load;
  logic       mip_spare_load;
  logic [1:0] mip_count;
  logic [1:0] mip_count_next;
  logic       mip_head_clk;
  logic       mip_spare_clk;

  assign mip_count = {1'b0, mip_head_valid} + {1'b0, mip_spare_valid};
  assign mip_count_next = mip_count + 2'(mip_push) - 2'(mip_pop);
  assign mip_head_load = (mip_push && (!mip_head_valid || (mip_pop && !mip_spare_valid))) || (mip_pop && mip_spare_valid);
  assign mip_spare_load = mip_push && mip_head_valid && !(mip_pop && !mip_spare_valid);

  ipr_clock_gate u_mip_head_gate (
    .clk     (unit_clk),
    .en      (mip_head_load),
    .test_en (scan_en),
    .gclk    (mip_head_clk)
  );

  ipr_clock_gate u_mip_spare_gate (
    .clk     (unit_clk),
    .en      (mip_spare_load),
    .test_en (scan_en),
    .gclk    (mip_spare_clk)
  );

  always_ff @(posedge mip_head_clk) begin
    mip_head <= mip_spare_valid ? mip_spare : mip_pred;
  end

  always_ff @(posedge mip_spare_clk) begin
    mip_spare <= mip_pred;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mip_head_valid <= 1'b0;
      mip_spare_valid <= 1'b0;
    end else begin
      mip_head_valid <= mip_count_next != 2'd0;
      mip_spare_valid <= mip_count_next == 2'd2;
    end
  end

  logic       ang_head_valid;
  logic       ang_spare_valid;
  beat_t      ang_head;
  beat_t      ang_spare;
  logic       ang_pop;
  logic       ang_head_load;
  logic       ang_spare_load;
  logic [1:0] ang_count;
  logic [1:0] ang_count_next;
  logic       ang_head_clk;
  logic       ang_spare_clk;

  assign ang_count = {1'b0, ang_head_valid} + {1'b0, ang_spare_valid};
  assign ang_count_next = ang_count + 2'(ang_push) - 2'(ang_pop);
  assign ang_head_load = (ang_push && (!ang_head_valid || (ang_pop && !ang_spare_valid))) || (ang_pop && ang_spare_valid);
  assign ang_spare_load = ang_push && ang_head_valid && !(ang_pop && !ang_spare_valid);

  ipr_clock_gate u_ang_head_gate (
    .clk     (unit_clk),
    .en      (ang_head_load),
    .test_en (scan_en),
    .gclk    (ang_head_clk)
  );

  ipr_clock_gate u_ang_spare_gate (
    .clk     (unit_clk),
    .en      (ang_spare_load),
    .test_en (scan_en),
    .gclk    (ang_spare_clk)
  );

  always_ff @(posedge ang_head_clk) begin
    ang_head <= ang_spare_valid ? ang_spare : ang_pred;
  end

  always_ff @(posedge ang_spare_clk) begin
    ang_spare <= ang_pred;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ang_head_valid <= 1'b0;
      ang_spare_valid <= 1'b0;
    end else begin
      ang_head_valid <= ang_count_next != 2'd0;
      ang_spare_valid <= ang_count_next == 2'd2;
    end
  end

  // COMBINE
  rblk_t      head_blk;
  logic       head_known;
  logic       pred_ok;
  logic       beat_last;
  logic [8:0] beat_idx;
  logic [5:0] column_offset;
  logic [5:0] row_offset;
  logic [2:0] row_beats_last;
  beat_t      pred_sel;
  beat_t      rec_samples;
  logic       wb_clk;

  assign head_blk = queue_entry[0];
  assign head_known = queue_count != 3'd0;
  assign beat_last = beat_idx == queue_last[0];
  assign row_beats_last = 3'((4'd1 << (head_blk.log2w - 3'd3)) - 4'd1);

  always_comb begin
    case (head_blk.kind)
      KIND_MIP: begin
        pred_ok = mip_head_valid;
        pred_sel = mip_head;
      end
      KIND_ISP: begin
        pred_ok = ang_head_valid;
        pred_sel = ang_head;
      end
      default: begin
        pred_ok = 1'b1;
        pred_sel = '0;
      end
    endcase
  end

  assign fire = head_known & res_head_valid & pred_ok;
  assign res_pop = fire;
  assign mip_pop = fire && head_blk.kind == KIND_MIP;
  assign ang_pop = fire && head_blk.kind == KIND_ISP;
  assign queue_pop = fire && beat_last;

  // sum and clip
  always_comb begin
    for (int i = 0; i < BEAT_SAMPLES; i++) begin
      logic [16:0] total;
      total = {res_head[16*i+15], res_head[16*i +: 16]} + {7'd0, pred_sel[i]};
      if (total[16]) begin
        rec_samples[i] = '0;
      end else if (|total[15:10]) begin
        rec_samples[i] = 10'd1023;
      end else begin
        rec_samples[i] = total[9:0];
      end
    end
  end

  // beat position within the block
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      beat_idx <= 9'd0;
      column_offset <= 6'd0;
      row_offset <= 6'd0;
    end else if (fire) begin
      if (beat_last) begin
        beat_idx <= 9'd0;
        column_offset <= 6'd0;
        row_offset <= 6'd0;
      end else begin
        beat_idx <= beat_idx + 9'd1;
        if (head_blk.log2w >= 3'd3) begin
          if (column_offset[5:3] == row_beats_last) begin
            column_offset <= 6'd0;
            row_offset <= row_offset + 6'd1;
          end else begin
            column_offset <= column_offset + 6'd8;
          end
        end else begin
          row_offset <= row_offset + (6'd8 >> head_blk.log2w);
        end
      end
    end
  end

  // WRITE-BACK REGISTER
  ipr_clock_gate u_wb_gate (
    .clk     (unit_clk),
    .en      (fire),
    .test_en (scan_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb.x <= head_blk.x + 12'(column_offset);
    wb.y <= head_blk.y + 12'(row_offset);
    wb.shape <= shape_of(head_blk.log2w);
    wb.last <= beat_last;
    wb.samples <= rec_samples;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= fire;
    end
  end

  // OUTPUT FIFO
  // Every beat taken at res_in has a place reserved here, so a write-back
  // beat never waits for rec_out.
  out_beat_t  wb_out;
  out_beat_t  store [3];
  out_beat_t  store_head;
  logic [1:0] store_wr;
  logic [1:0] store_rd;
  logic [1:0] store_count_next;
  logic       out_free;
  logic       out_load;
  logic       store_write;
  logic       store_read;
  logic       out_clk;
  logic       rec_out_valid_next;

  assign wb_out = '{shape: wb.shape, y: wb.y, x: wb.x, samples: wb.samples};
  assign store_head = store_rd[1] ? store[2] : store[{1'b0, store_rd[0]}];
  assign out_free = !rec_out_valid || rec_out_ready;
  assign out_load = out_free && (store_count != 2'd0 || wb_valid);
  assign store_read = out_load && store_count != 2'd0;
  assign store_write = wb_valid && !(out_load && store_count == 2'd0);
  assign store_count_next = store_count + 2'(store_write) - 2'(store_read);
  assign rec_out_valid_next = out_load || (rec_out_valid && !rec_out_ready);

  for (genvar i = 0; i < 3; i++) begin : g_store
    logic      entry_clk;
    out_beat_t entry;

    ipr_clock_gate u_gate (
      .clk     (unit_clk),
      .en      (store_write && store_wr == 2'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wb_out;
    end

    assign store[i] = entry;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      store_wr <= 2'd0;
      store_rd <= 2'd0;
      store_count <= 2'd0;
    end else begin
      store_count <= store_count_next;
      if (store_write) begin
        store_wr <= (store_wr == 2'd2) ? 2'd0 : store_wr + 2'd1;
      end
      if (store_read) begin
        store_rd <= (store_rd == 2'd2) ? 2'd0 : store_rd + 2'd1;
      end
    end
  end

  // rst acts only from the edge after the one that samples rst_n low, so the pin itself holds
  // the output register at that edge. rec_out_data then changes only at an edge that sets
  // rec_out_valid.
  logic out_capture;

  assign out_capture = out_load && rst_n && !rst;

  ipr_clock_gate u_out_gate (
    .clk     (unit_clk),
    .en      (out_capture),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rec_out_data <= (store_count != 2'd0) ? {6'd0, store_head} : {6'd0, wb_out};
  end

  // RESIDUAL PACING
  // A residual is taken only while every residual already held for a
  // predicted block has its prediction, so at most one residual waits.
  // The last residual of an ISP block waits further, until its own
  // prediction is held or is taken at the same edge. Angular gives some
  // 4-wide blocks a beat every other cycle, and a last residual taken ahead
  // of its prediction would start the ISP turnaround early.
  // The ready is worked out for a residual taken at this edge and for none,
  // and for both values of fire, and res_in_valid and fire select at the
  // end. The port input then stays off the counting, an idle port keeps its
  // ready steady, and the late fire stays off the compares.
  logic [3:0] taken;                            // beats taken and not yet sent
  logic       room_taken;
  logic       room_none;
  logic [2:0] head_ends;                        // head block's last beat at beat_idx + 0, 1 or 2
  logic [1:0] ready_taken;                      // by the value of fire
  logic [1:0] ready_none;

  // a beat leaves rec_out at this edge only through the port's ready
  assign taken = 4'(res_count) + 4'(wb_valid) + 4'(store_count) + 4'(rec_out_valid);
  assign room_taken = taken + 4'd1 < 4'(OUT_DEPTH) || (taken + 4'd1 <= 4'(OUT_DEPTH) && rec_out_valid && rec_out_ready);
  assign room_none = taken < 4'(OUT_DEPTH) || (rec_out_valid && rec_out_ready);

  for (genvar k = 0; k < 3; k++) begin : g_head_ends
    assign head_ends[k] = queue_last[0] == beat_idx + 9'(k);
  end

  for (genvar f = 0; f < 2; f++) begin : g_fire
    logic       pop;
    logic       known;                          // head block after this edge
    logic [1:0] kind;
    logic [1:0] ends;                           // it ends 0 or 1 beats past its next beat
    logic [1:0] mip_next;
    logic [1:0] ang_next;
    logic       ang_coming;                     // a prediction is taken at the next edge
    logic [1:0] held;                           // residuals held after this edge if none is taken
    logic       pace_empty;                     // a residual may follow none held
    logic       pace_one;                       // or one held

    always_comb begin
      pop = f == 1 && beat_last;
      known = queue_count + 3'(rblk_push) - 3'(pop) != 3'd0;
      if (!pop) begin
        kind = (queue_count != 3'd0) ? queue_entry[0].kind : rblk.kind;
      end else begin
        kind = (queue_count > 3'd1) ? queue_entry[1].kind : rblk.kind;
      end
      for (int k = 0; k < 2; k++) begin
        if (pop) begin
          ends[k] = ((queue_count > 3'd1) ? queue_last[1] : rblk_last) == 9'(k);
        end else if (queue_count == 3'd0) begin
          ends[k] = rblk_last == 9'(k);
        end else begin
          ends[k] = head_ends[k + f];
        end
      end
      mip_next = mip_count + 2'(mip_push) - 2'(f == 1 && head_blk.kind == KIND_MIP);
      ang_next = ang_count + 2'(ang_push) - 2'(f == 1 && head_blk.kind == KIND_ISP);
      ang_coming = ang_valid_next && ang_next <= 2'd1;
      held = res_count - 2'(f);

      pace_empty = 1'b1;
      pace_one = known;
      if (known && kind == KIND_MIP) begin
        pace_one = mip_next != 2'd0;
      end
      if (known && kind == KIND_ISP) begin
        pace_empty = !ends[0] || ang_next != 2'd0 || ang_coming;
        pace_one = ang_next == 2'd2 || (ang_next == 2'd1 && (!ends[1] || ang_coming));
      end
    end

    // a residual taken at this edge leaves one held at most only where none was held
    assign ready_taken[f] = held == 2'd0 && pace_one && room_taken;
    assign ready_none[f] = (held == 2'd0 ? pace_empty : held == 2'd1 && pace_one) && room_none;
  end

  // PORT FLOPS
  // Readies and rec_out_valid also clear from the raw reset pin, so they are
  // low from the first edge that samples rst_n low.
  always_ff @(posedge clk) begin
    if (!rst_n || rst) begin
      res_in_ready <= 1'b0;
      rblk_ready <= 1'b0;
      mip_pred_ready <= 1'b0;
      ang_pred_ready <= 1'b0;
      rec_out_valid <= 1'b0;
    end else begin
      res_in_ready <= res_push ? ready_taken[fire] : ready_none[fire];
      rblk_ready <= queue_count_next <= 3'd3;
      mip_pred_ready <= mip_count_next <= 2'd1;
      ang_pred_ready <= ang_count_next <= 2'd1;
      rec_out_valid <= rec_out_valid_next;
    end
  end

  // ASSERTIONS
  // ISP turnaround: the last beat of a sub-partition that ends a prediction
  // block is combined at the edge after its residual arrived, and the next
  // block's first prediction beat is taken within nine more edges
  // (ang_pred_valid set nine edges after the residual). The queue entries
  // hold only through their gates, so the check is off in scan shift.
  logic       head_fresh;
  logic       turn_end;
  logic       turn_wait;
  logic [3:0] turn_edges;

  assign turn_end = fire && beat_last && head_blk.kind == KIND_ISP && !head_blk.last_of_cu
                    && (head_blk.log2w >= 3'd2 || (head_blk.x[1:0] + (2'd1 << head_blk.log2w[1:0])) == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || rst || scan_en) begin
      head_fresh <= 1'b0;
      turn_wait <= 1'b0;
      turn_edges <= 4'd0;
    end else begin
      head_fresh <= res_head_from_port;
      if (turn_end) begin
        assert (head_fresh);
        assert (ang_count == 2'd1 && !ang_push);
        turn_wait <= 1'b1;
        turn_edges <= 4'd0;
      end else if (turn_wait) begin
        if (ang_push) begin
          turn_wait <= 1'b0;
        end else begin
          assert (turn_edges < 4'd8);
          turn_edges <= turn_edges + 4'd1;
        end
      end
    end
  end

  // The counts follow the head block's kind, which holds only through the queue gates, so these
  // checks are off in scan shift too.
  always_ff @(posedge clk) begin
    if (rst_n && !rst && !scan_en) begin
      assert (!(store_write && store_count == 2'd3));
      assert (!(rblk_push && queue_count == 3'd4));
      assert (!(res_push && res_count == 2'd2));
      assert (taken <= 4'(OUT_DEPTH));
    end
  end

  // Every register of the unit keeps its value and every gate below stays closed while the
  // unit gate is closed. The terms are written from the registers' own rules, not from unit_en.
  property unit_clock_covers_loads;
    @(posedge clk) disable iff (rst)
      !unit_en |-> (queue_count_next == queue_count && res_count_next == res_count && mip_count_next == mip_count
                    && ang_count_next == ang_count && !res_head_load && !res_spare_load && !mip_head_load
                    && !mip_spare_load && !ang_head_load && !ang_spare_load && !rblk_push && !queue_pop && !fire
                    && wb_valid == fire && store_count_next == store_count && !store_write && !store_read && !out_load);
  endproperty

  assert property (unit_clock_covers_loads);

endmodule
