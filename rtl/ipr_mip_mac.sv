// MIP matrix product in LANES lanes, with the reduced blocks in a ring of sixteen words.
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
  output logic [5:0]           red_rows,           // rows written modulo 64, readable from the next cycle
  input  logic                 red_rd_bank,
  input  logic [2:0]           red_rd_row,
  output sample_t [7:0]        red_rd_data,
  input  logic                 red_release         // the oldest word has had its last read
);

  // Lane l takes the row of macro l + LANES * substep, so with fewer than four lanes one read
  // serves 4 / LANES cycles.
  localparam int SUBSTEPS = 4 / LANES;

  typedef struct packed {
    logic       valid;
    logic       first;                             // first step of a job
    logic [3:0] word;                              // ring word of the reduced row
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
  logic [3:0] seq_base;                            // first ring word of the job
  logic       seq_big;
  logic [1:0] seq_size_id;
  logic [4:0] seq_mode;
  logic       seq_transpose;
  logic [3:0] write_base;                          // first ring word of the next job
  logic [4:0] words_used;                          // ring words reserved and not yet read out
  work_t      work_issue;
  work_t      work_read;                           // read strobes on the macro pins
  work_t      work_data;                           // read data on the macro outputs
  work_t      work_multiply;
  work_t      work_sum;

  logic       job_fire;
  logic       job_big;
  logic [4:0] job_words;
  logic       seq_last;
  logic       room;

  // A job fires in the last step of the one before, so the sequencer steps every cycle. It
  // reserves its words of the ring at the handshake, and mip_ups frees them one by one.
  assign job_big = job_size_id == 2'd2;
  assign job_words = job_big ? 5'd8 : 5'd2;
  assign seq_last = (seq_step == (seq_big ? 4'd15 : 4'd3)) && (seq_substep == 2'(SUBSTEPS - 1));
  assign room = words_used <= 5'd16 - job_words;
  assign job_ready = (!seq_active | seq_last) & room;
  assign job_fire = job_valid & job_ready;

  // CLOCK GATES

  logic       unit_enable;
  logic       unit_clk;
  logic       job_clk;
  logic       ptemp_clk;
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

  ipr_clock_gate u_ptemp_gate (
    .clk     (unit_clk),
    .en      (work_data.valid & work_data.first),
    .test_en (scan_en),
    .gclk    (ptemp_clk)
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
      write_base <= 4'd0;
      words_used <= 5'd0;
      mip_weights_done <= 1'b0;
    end else begin
      if (job_fire) begin
        seq_active <= 1'b1;
        write_base <= write_base + job_words[3:0];
      end else if (seq_last) begin
        seq_active <= 1'b0;
      end
      words_used <= words_used + (job_fire ? job_words : 5'd0) - 5'(red_release);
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
    seq_base <= write_base;
    seq_big <= job_big;
    seq_size_id <= job_size_id;
    seq_mode <= job_mode;
    seq_transpose <= job_transpose;
  end

  // Steps run along reduced rows in output order, so transposed modes read rows a column apart. An
  // 8-wide block takes a word a row, and a 4-wide one packs two rows into the halves of a word.
  always_comb begin
    work_issue.valid = seq_active;
    work_issue.first = (seq_step == 4'd0) && (seq_substep == 2'd0);
    work_issue.big = seq_big;
    work_issue.row = seq_big ? seq_step[3:1] : {1'b0, seq_step[1:0]};
    work_issue.word = seq_base + (seq_big ? {1'b0, seq_step[3:1]} : {3'b000, seq_step[1]});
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

  // pTemp[0] is latched with the input vector, because mip_bdry may take the next block at that edge
  logic signed [23:0] offset;                      // 32 - 32 * sum(p) + 64 * pTemp[0]
  logic signed [13:0] p_sum;
  logic [9:0]         ptemp0;

  always_ff @(posedge ptemp_clk) begin
    ptemp0 <= job_ptemp0;
  end

  always_comb begin
    p_sum = '0;
    for (int i = 0; i < 8; i++) begin
      p_sum = p_sum + 14'(signed'(g_lane[0].p[i]));
    end
  end

  always_ff @(posedge offset_clk) begin
    offset <= 24'sd32 - 24'(p_sum) * 24'sd32 + 24'(signed'({1'b0, ptemp0})) * 24'sd64;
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

  // Ring word w is word w mod 8 of bank w / 8. An 8-wide row has columns 4 to 7 in half 1, and
  // a 4-wide block puts row 2r + 1 in half 1. Position k of a half holds the column whose row came
  // from macro k, so no lane ever switches positions.
  logic write_half;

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
            .en      (work_sum.valid && work_sum.word == {1'(b), 3'(r)} && write_half == 1'(h)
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

  // a row is counted as its last step leaves the multipliers, and written at the next edge
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      red_rows <= '0;
    end else if (work_multiply.valid && work_multiply.row_last) begin
      red_rows <= red_rows + 6'd1;
    end
  end

  // ASSERTIONS

  // The first reduced row of a job is counted five edges after the handshake (four for a 4-wide
  // block). Each check needs rst low at every edge from the handshake on, since a reset in between
  // clears the count. Checks that read the job or stage registers are off in scan shift, where
  // every gate is open.
  logic job_fire_big;
  logic job_fire_small;

  assign job_fire_big = job_fire && job_big && LANES == 4;
  assign job_fire_small = job_fire && !job_big && LANES == 4;

  assert property (@(posedge clk) disable iff (rst || scan_en)
    $past(job_fire_big, 6) && !$past(rst, 6) && !$past(rst, 5) && !$past(rst, 4) && !$past(rst, 3) && !$past(rst, 2)
    && !$past(rst, 1) |-> red_rows == $past(red_rows) + 6'd1);
  assert property (@(posedge clk) disable iff (rst || scan_en)
    $past(job_fire_small, 5) && !$past(rst, 5) && !$past(rst, 4) && !$past(rst, 3) && !$past(rst, 2) && !$past(rst, 1)
    |-> red_rows == $past(red_rows) + 6'd1);

  // mip_ups frees the oldest reserved word, and every write lands in a reserved word
  logic [3:0] oldest_word;
  logic [3:0] write_distance;

  assign oldest_word = write_base - words_used[3:0];
  assign write_distance = work_sum.word - oldest_word;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (LANES == 1 || LANES == 2 || LANES == 4);
      assert (words_used <= 5'd16);
    end
    if (!rst && !scan_en) begin
      assert (!(red_release && (words_used == 5'd0 || {red_rd_bank, red_rd_row} != oldest_word)));
      assert (!(work_sum.valid && {1'b0, write_distance} >= words_used));
    end
  end

endmodule
