// Command port, packet decode, CU queue, configuration and weight writes.
module ipr_cmd
  import ipr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_in_valid,
  output logic        cmd_in_ready,
  input  logic [63:0] cmd_in_data,

  output logic        cu_valid,
  input  logic        cu_ready,
  output cu_hdr_t     cu,

  output logic        wgt_wr_valid,
  output logic [9:0]  wgt_wr_row,
  output logic [63:0] wgt_wr_data,

  output logic [2:0]  cfg_ctu_log2,
  output logic [12:0] cfg_pic_width,
  output logic [12:0] cfg_pic_height,

  input  logic        mip_busy,
  input  logic        pipe_idle
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [3:0] PACKET_CONFIG = 4'd0;
  localparam logic [3:0] PACKET_WEIGHTS = 4'd1;
  localparam logic [3:0] PACKET_CU = 4'd2;

  typedef enum logic [1:0] {
    ST_HEADER,
    ST_CONFIG_WAIT,
    ST_WEIGHT_WAIT,
    ST_WEIGHT_ROW
  } state_t;

  // UNIT CLOCK
  // The enable is the union of every load below the gate. A command that waits on
  // pipe_idle or mip_busy opens it at the edge that the wait ends, and wgt_wr_valid
  // keeps it open for the edge that clears the pulse.
  logic in_push;
  logic in_pop;
  logic queue_pop;
  logic config_apply;
  logic weight_start;
  logic unit_en;
  logic unit_clk;

  assign unit_en = rst | in_push | in_pop | queue_pop | config_apply | weight_start | wgt_wr_valid;

  ipr_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // INPUT BUFFER
  logic        in_head_valid;
  logic        in_spare_valid;
  logic [63:0] in_head;
  logic [63:0] in_spare;
  logic        in_head_load;
  logic        in_spare_load;
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;
  logic        in_head_clk;
  logic        in_spare_clk;

  assign in_push = cmd_in_valid & cmd_in_ready;
  assign in_count = {1'b0, in_head_valid} + {1'b0, in_spare_valid};
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};
  assign in_head_load = (in_push && (!in_head_valid || (in_pop && !in_spare_valid))) || (in_pop && in_spare_valid);
  assign in_spare_load = in_push && in_head_valid && !(in_pop && !in_spare_valid);

  ipr_clock_gate u_in_head_gate (
    .clk     (unit_clk),
    .en      (in_head_load),
    .test_en (scan_en),
    .gclk    (in_head_clk)
  );

  ipr_clock_gate u_in_spare_gate (
    .clk     (unit_clk),
    .en      (in_spare_load),
    .test_en (scan_en),
    .gclk    (in_spare_clk)
  );

  always_ff @(posedge in_head_clk) begin
    in_head <= in_spare_valid ? in_spare : cmd_in_data;
  end

  always_ff @(posedge in_spare_clk) begin
    in_spare <= cmd_in_data;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      in_head_valid <= 1'b0;
      in_spare_valid <= 1'b0;
    end else begin
      in_head_valid <= in_count_next != 2'd0;
      in_spare_valid <= in_count_next == 2'd2;
    end
  end

  // the ready flop also clears from the raw reset pin
  always_ff @(posedge clk) begin
    if (!rst_n || rst) begin
      cmd_in_ready <= 1'b0;
    end else begin
      cmd_in_ready <= in_count_next <= 2'd1;
    end
  end

  // DECODE
  state_t      state;
  logic [3:0]  packet_kind;
  cu_hdr_t     header;
  logic        queue_push;
  logic        queue_full;
  logic        queue_empty;
  logic        row_write;
  logic        config_load;
  logic [9:0]  weight_row;
  logic [10:0] weight_left;
  logic [27:0] config_word;
  logic        config_clk;

  assign packet_kind = in_head[63:60];

  assign header.kind = in_head[59:58];
  assign header.log2w = in_head[57:55];
  assign header.log2h = in_head[54:52];
  assign header.x4 = in_head[51:42];
  assign header.y4 = in_head[41:32];
  assign header.mode = in_head[31:25];
  assign header.transpose = in_head[30];
  assign header.isp_vertical = in_head[24];
  assign header.avail_left = in_head[23:18];
  assign header.avail_above = in_head[17:12];
  assign header.avail_corner = in_head[11];

  assign config_apply = state == ST_CONFIG_WAIT && queue_empty && pipe_idle;
  assign weight_start = state == ST_WEIGHT_WAIT && queue_empty && !mip_busy;
  assign row_write = state == ST_WEIGHT_ROW && in_head_valid;

  // CU headers with the reserved kind are dropped like unknown packets
  always_comb begin
    in_pop = 1'b0;
    queue_push = 1'b0;
    if (state == ST_HEADER && in_head_valid) begin
      if (packet_kind == PACKET_CU) begin
        queue_push = !queue_full && header.kind != 2'd3;
        in_pop = !queue_full || header.kind == 2'd3;
      end else begin
        in_pop = 1'b1;
      end
    end else if (row_write) begin
      in_pop = 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state <= ST_HEADER;
      weight_row <= 10'd0;
      weight_left <= 11'd0;
    end else begin
      case (state)
        ST_HEADER: begin
          if (in_head_valid && packet_kind == PACKET_CONFIG) begin
            state <= ST_CONFIG_WAIT;
          end else if (in_head_valid && packet_kind == PACKET_WEIGHTS) begin
            weight_row <= in_head[9:0];
            weight_left <= in_head[20:10];
            state <= (in_head[20:10] == 11'd0) ? ST_HEADER : ST_WEIGHT_WAIT;
          end
        end
        ST_CONFIG_WAIT: begin
          if (config_apply) begin
            state <= ST_HEADER;
          end
        end
        ST_WEIGHT_WAIT: begin
          if (weight_start) begin
            state <= ST_WEIGHT_ROW;
          end
        end
        default: begin
          if (row_write) begin
            weight_row <= weight_row + 10'd1;
            weight_left <= weight_left - 11'd1;
            if (weight_left == 11'd1) begin
              state <= ST_HEADER;
            end
          end
        end
      endcase
    end
  end

  // CONFIGURATION
  assign config_load = state == ST_HEADER && in_head_valid && packet_kind == PACKET_CONFIG;

  ipr_clock_gate u_config_gate (
    .clk     (unit_clk),
    .en      (config_load),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_word <= in_head[27:0];
  end

  // a reserved CTU size keeps the current one
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      cfg_pic_width <= 13'd4096;
      cfg_pic_height <= 13'd2304;
      cfg_ctu_log2 <= 3'd7;
    end else if (config_apply) begin
      cfg_pic_width <= config_word[12:0];
      cfg_pic_height <= config_word[25:13];
      if (config_word[27:26] != 2'd3) begin
        cfg_ctu_log2 <= 3'd5 + {1'b0, config_word[27:26]};
      end
    end
  end

  // WEIGHT ROWS
  logic row_clk;

  ipr_clock_gate u_row_gate (
    .clk     (unit_clk),
    .en      (row_write),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    wgt_wr_row <= weight_row;
    wgt_wr_data <= in_head;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      wgt_wr_valid <= 1'b0;
    end else begin
      wgt_wr_valid <= row_write;
    end
  end

  // CU QUEUE
  // Entry 0 drives the cu channel, and the queue shifts down as it empties.
  cu_hdr_t     queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [2:0]  queue_count;
  logic [2:0]  push_slot;

  assign queue_pop = cu_valid & cu_ready;
  assign queue_full = queue_valid[QUEUE_DEPTH-1];
  assign queue_empty = !queue_valid[0];
  assign cu_valid = queue_valid[0];
  assign cu = queue_entry[0];

  always_comb begin
    queue_count = 3'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + 3'(queue_valid[i]);
    end
  end

  assign push_slot = queue_count - 3'(queue_pop);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;
    logic take_new;
    logic shift_in;

    assign take_new = queue_push && push_slot == 3'(i);
    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign shift_in = queue_pop && queue_valid[i+1];
    end else begin : g_last
      assign shift_in = 1'b0;
    end

    ipr_clock_gate u_gate (
      .clk     (unit_clk),
      .en      (take_new || shift_in),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    cu_hdr_t entry;

    always_ff @(posedge entry_clk) begin
      if (take_new) begin
        entry <= header;
      end else begin
        entry <= queue_entry[(i + 1) % QUEUE_DEPTH];
      end
    end

    assign queue_entry[i] = entry;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= (queue_pop ? {1'b0, queue_valid[QUEUE_DEPTH-1:1]} : queue_valid)
                     | (queue_push ? (QUEUE_DEPTH'(1) << push_slot) : '0);
    end
  end

  // ASSERTIONS
  // Every register of the unit keeps its value and every gate below stays closed while the
  // unit gate is closed. The terms are written from the registers' own rules, not from unit_en,
  // and scan shift, which holds every gate open, is left out.
  logic queue_change;

  assign queue_change = queue_push || queue_pop;

  property unit_clock_covers_loads;
    @(posedge clk) disable iff (rst || scan_en)
      !unit_en |-> (!in_head_load && !in_spare_load && in_count_next == in_count && !config_load && !row_write
                    && wgt_wr_valid == row_write && !queue_change
                    && !(state == ST_HEADER && in_head_valid && packet_kind != PACKET_CU)
                    && !(state == ST_CONFIG_WAIT && queue_empty && pipe_idle)
                    && !(state == ST_WEIGHT_WAIT && queue_empty && !mip_busy));
  endproperty

  assert property (unit_clock_covers_loads);

endmodule
