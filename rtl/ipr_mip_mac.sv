// MIP matrix product in LANES lanes, with the reduced block in two banks.
module ipr_mip_mac
  import ipr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // product job from mip_bdry
  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [1:0]           job_size_id,
  input  logic [4:0]           job_mode,
  input  logic                 job_transpose,
  input  logic [7:0][10:0]     job_p,
  input  logic [9:0]           job_ptemp0,

  // weight reads
  output logic                 wgt_rd_valid,
  output logic [1:0]           wgt_rd_size_id,
  output logic [4:0]           wgt_rd_mode,
  output logic                 wgt_rd_transpose,
  output logic [2:0]           wgt_rd_row,
  output logic                 wgt_rd_half,
  input  logic [3:0][7:0][6:0] wgt_rd_data,
  output logic                 mip_weights_done,

  // reduced block to mip_ups
  output logic [1:0][3:0]      red_rows,           // rows of each bank readable from the next cycle
  input  logic                 red_rd_bank,
  input  logic [2:0]           red_rd_row,
  output sample_t [7:0]        red_rd_data,
  input  logic                 red_release
);

  // Lane l takes the row of macro l + LANES * substep, so with fewer than four lanes one read
  // serves 4 / LANES cycles.
  localparam int SUBSTEPS = 4 / LANES;

  typedef struct packed {
    logic       valid;
    logic       first;                             // first step of a job
    logic       bank;
    logic       big;                               // reduced block 8 wide
    logic [2:0] row;                               // reduced row
    logic       half;                              // columns 4 to 7
    logic [1:0] substep;
    logic       row_last;                          // last write of the reduced row
  } work_t;

  // SEQUENCER REGISTERS

  logic       seq_active;
  logic [3:0] seq_step;
  logic [1:0] seq_substep;
  logic       seq_bank;
  logic       seq_big;
  logic [1:0] seq_size_id;
  logic [4:0] seq_mode;
  logic       seq_transpose;
  logic       write_bank;                          // bank of the next job
  logic       read_bank;                           // bank that mip_ups reads
  logic [1:0] bank_busy;
  work_t      work_issue;
  work_t      work_read;                           // read strobes on the macro pins
  work_t      work_data;                           // read data on the macro outputs
  work_t      work_multiply;
  work_t      work_sum;

  logic job_fire;
  logic seq_last;

  assign job_ready = !seq_active & !bank_busy[write_bank];
  assign job_fire = job_valid & job_ready;
  assign seq_last = (seq_step == (seq_big ? 4'd15 : 4'd3)) && (seq_substep == 2'(SUBSTEPS - 1));

  // CLOCK GATES

  logic       unit_enable;
  logic       unit_clk;
  logic       job_clk;
  logic       offset_clk;

  assign unit_enable = rst | job_fire | seq_active | work_read.valid | work_data.valid | work_multiply.valid
                     | work_sum.valid | mip_weights_done | red_release;

  ipr_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  ipr_clock_gate u_job_gate (
    .clk     (unit_clk),
    .en      (job_fire),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  ipr_clock_gate u_offset_gate (
    .clk     (unit_clk),
    .en      (work_multiply.valid & work_multiply.first),
    .test_en (scan_en),
    .gclk    (offset_clk)
  );

  // SEQUENCER

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      bank_busy <= '0;
      mip_weights_done <= 1'b0;
    end else begin
      if (job_fire) begin
        seq_active <= 1'b1;
        write_bank <= !write_bank;
      end else if (seq_last) begin
        seq_active <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (job_fire && write_bank == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (red_release && read_bank == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end
      end
      if (red_release) begin
        read_bank <= !read_bank;
      end
      mip_weights_done <= seq_active & seq_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (job_fire) begin
      seq_step <= '0;
      seq_substep <= '0;
    end else if (seq_active) begin
      if (seq_substep == 2'(SUBSTEPS - 1)) begin
        seq_substep <= '0;
        seq_step <= seq_step + 4'd1;
      end else begin
        seq_substep <= seq_substep + 2'd1;
      end
    end
  end

  always_ff @(posedge job_clk) begin
    seq_bank <= write_bank;
    seq_big <= job_size_id == 2'd2;
    seq_size_id <= job_size_id;
    seq_mode <= job_mode;
    seq_transpose <= job_transpose;
  end

  // steps run along reduced rows in output order, so transposed modes read rows a column apart
  always_comb begin
    work_issue.valid = seq_active;
    work_issue.first = (seq_step == 4'd0) && (seq_substep == 2'd0);
    work_issue.bank = seq_bank;
    work_issue.big = seq_big;
    work_issue.row = seq_big ? seq_step[3:1] : {1'b0, seq_step[1:0]};
    work_issue.half = seq_big & seq_step[0];
    work_issue.substep = seq_substep;
    work_issue.row_last = (seq_substep == 2'(SUBSTEPS - 1)) && (!seq_big || seq_step[0]);
  end

  assign wgt_rd_valid = seq_active & (seq_substep == 2'd0);
  assign wgt_rd_size_id = seq_size_id;
  assign wgt_rd_mode = seq_mode;
  assign wgt_rd_transpose = seq_transpose;
  assign wgt_rd_row = work_issue.row;
  assign wgt_rd_half = work_issue.half;

  // WORK PIPELINE

  always_ff @(posedge unit_clk) begin
    work_read <= work_issue;
    work_data <= work_read;
    work_multiply <= work_data;
    work_sum <= work_multiply;
    if (rst) begin
      work_read.valid <= 1'b0;
      work_data.valid <= 1'b0;
      work_multiply.valid <= 1'b0;
      work_sum.valid <= 1'b0;
    end
  end

  // OFFSET

  // pTemp[0] is still held by mip_bdry when the first step reaches the multipliers
  logic signed [23:0] offset;                      // 32 - 32 * sum(p) + 64 * pTemp[0]
  logic signed [13:0] p_sum;

  always_comb begin
    p_sum = '0;
    for (int i = 0; i < 8; i++) begin
      p_sum = p_sum + 14'(signed'(g_lane[0].p[i]));
    end
  end

  always_ff @(posedge offset_clk) begin
    offset <= 24'sd32 - 24'(p_sum) * 24'sd32 + 24'(signed'({1'b0, job_ptemp0})) * 24'sd64;
  end

  // LANES

  // Each lane keeps its own copy of the input vector, so the broadcast stays off the multipliers.
  sample_t [LANES-1:0] lane_out;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic               operand_clk;
    logic               multiply_clk;
    logic [7:0][10:0]   p;
    logic [7:0][6:0]    weight;
    logic signed [18:0] product [8];
    logic signed [18:0] pair_sum [4];
    logic signed [23:0] total;
    logic signed [17:0] scaled;

    ipr_clock_gate u_operand_gate (
      .clk     (unit_clk),
      .en      (work_data.valid & work_data.first),
      .test_en (scan_en),
      .gclk    (operand_clk)
    );

    ipr_clock_gate u_multiply_gate (
      .clk     (unit_clk),
      .en      (work_multiply.valid),
      .test_en (scan_en),
      .gclk    (multiply_clk)
    );

    always_ff @(posedge operand_clk) begin
      p <= job_p;
    end

    // multiply
    // An idle stage can hold any substep, so the row index wraps inside the four macros.
    assign weight = wgt_rd_data[2'(l + LANES * work_multiply.substep)];

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        product[i] = signed'({1'b0, weight[i]}) * signed'(p[i]);
      end
    end

    always_ff @(posedge multiply_clk) begin
      for (int a = 0; a < 4; a++) begin
        pair_sum[a] <= product[2 * a] + product[2 * a + 1];
      end
    end

    // sum, shift and clip
    always_comb begin
      total = offset;
      for (int a = 0; a < 4; a++) begin
        total = total + 24'(pair_sum[a]);
      end
      scaled = 18'(total >>> 6);
      if (scaled < 0) begin
        lane_out[l] = '0;
      end else if (scaled > 18'sd1023) begin
        lane_out[l] = 10'd1023;
      end else begin
        lane_out[l] = scaled[9:0];
      end
    end
  end

  // REDUCED BLOCK

  // Row r of an 8-wide block is word r, with columns 4 to 7 in half 1. A 4-wide block packs
  // rows 2r and 2r + 1 into the halves of word r. Slot k of a half holds the column whose
  // row came from macro k, so no lane ever switches slots.
  logic [2:0] write_word;
  logic       write_half;

  assign write_word = work_sum.big ? work_sum.row : {1'b0, work_sum.row[2:1]};
  assign write_half = work_sum.big ? work_sum.half : work_sum.row[0];

  sample_t [1:0][7:0][7:0] reduced;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < 8; r++) begin : g_word
      for (genvar h = 0; h < 2; h++) begin : g_half
        for (genvar s = 0; s < SUBSTEPS; s++) begin : g_substep
          logic                clock;
          sample_t [LANES-1:0] slot;

          ipr_clock_gate u_slot_gate (
            .clk     (unit_clk),
            .en      (work_sum.valid && work_sum.bank == 1'(b) && write_word == 3'(r) && write_half == 1'(h)
                      && work_sum.substep == 2'(s)),
            .test_en (scan_en),
            .gclk    (clock)
          );

          always_ff @(posedge clock) begin
            slot <= lane_out;
          end

          assign reduced[b][r][4 * h + LANES * s +: LANES] = slot;
        end
      end
    end
  end

  assign red_rd_data = reduced[red_rd_bank][red_rd_row];

  // ROWS READY

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      red_rows <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (red_release && read_bank == 1'(b)) begin
          red_rows[b] <= '0;
        end else if (work_multiply.valid && work_multiply.row_last && work_multiply.bank == 1'(b)) begin
          red_rows[b] <= red_rows[b] + 4'd1;
        end
      end
    end
  end

  // ASSERTIONS

  // the first reduced row is readable six cycles after the handshake (five for a 4-wide block)
  logic job_fire_big;
  logic job_fire_small;

  assign job_fire_big = job_fire && job_size_id == 2'd2 && LANES == 4;
  assign job_fire_small = job_fire && job_size_id != 2'd2 && LANES == 4;

  assert property (@(posedge clk) disable iff (rst) $past(job_fire_big, 6) |-> red_rows[seq_bank] == 4'd1);
  assert property (@(posedge clk) disable iff (rst) $past(job_fire_small, 5) |-> red_rows[seq_bank] == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (LANES == 1 || LANES == 2 || LANES == 4);
      assert (!(red_release && !bank_busy[read_bank]));
    end
  end

endmodule
