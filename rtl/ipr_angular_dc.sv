// DC value of a prediction block, two cycles after the references are captured.
module ipr_angular_dc
  import ipr_pkg::*;
(
  input  logic            clk,                   // gated, runs for the two cycles after capture
  input  logic            load,                  // first cycle after capture
  input  logic            active,                // DC block, else the operands are held at zero
  input  sample_t [64:1]  above,
  input  sample_t [64:1]  left,
  input  logic [2:0]      log2w,
  input  logic [2:0]      log2h,
  output logic [9:0]      dc_value
);

  // One row of 64 slots holds the longer side. A square block (16 x 16 at most) puts the
  // above samples first and the left samples from slot 48 on.
  sample_t     slot [64];
  logic [12:0] group_sum [8];                    // sums of eight slots
  logic [11:0] above_quad;                       // slots 0 to 3
  logic [11:0] left_quad;                        // slots 48 to 51
  logic [2:0]  width_log2;
  logic [2:0]  height_log2;
  logic [15:0] long_sum;
  logic [15:0] left_sum;
  logic [16:0] total;
  logic [9:0]  value;

  always_comb
    for (int i = 0; i < 64; i++)
      if (!active)
        slot[i] = '0;
      else if (i >= 48 && log2w == log2h)
        slot[i] = left[i - 47];
      else
        slot[i] = (log2h > log2w) ? left[i + 1] : above[i + 1];

  // STAGE 1: PARTIAL SUMS
  always_ff @(posedge clk)
    if (load) begin
      for (int g = 0; g < 8; g++)
        group_sum[g] <= 13'(slot[8 * g]) + 13'(slot[8 * g + 1]) + 13'(slot[8 * g + 2]) + 13'(slot[8 * g + 3])
                      + 13'(slot[8 * g + 4]) + 13'(slot[8 * g + 5]) + 13'(slot[8 * g + 6]) + 13'(slot[8 * g + 7]);
      above_quad <= 12'(slot[0]) + 12'(slot[1]) + 12'(slot[2]) + 12'(slot[3]);
      left_quad <= 12'(slot[48]) + 12'(slot[49]) + 12'(slot[50]) + 12'(slot[51]);
      width_log2 <= log2w;
      height_log2 <= log2h;
    end

  // STAGE 2: SIDE SUMS, ROUNDING AND SHIFT
  always_comb begin
    case ((width_log2 > height_log2) ? width_log2 : height_log2)
      3'd2:    long_sum = 16'(above_quad);
      3'd3:    long_sum = 16'(group_sum[0]);
      3'd4:    long_sum = 16'(group_sum[0]) + 16'(group_sum[1]);
      3'd5:    long_sum = 16'(group_sum[0]) + 16'(group_sum[1]) + 16'(group_sum[2]) + 16'(group_sum[3]);
      default: long_sum = 16'(group_sum[0]) + 16'(group_sum[1]) + 16'(group_sum[2]) + 16'(group_sum[3])
                        + 16'(group_sum[4]) + 16'(group_sum[5]) + 16'(group_sum[6]) + 16'(group_sum[7]);
    endcase
    case (height_log2)
      3'd2:    left_sum = 16'(left_quad);
      3'd3:    left_sum = 16'(group_sum[6]);
      default: left_sum = 16'(group_sum[6]) + 16'(group_sum[7]);
    endcase
    if (width_log2 == height_log2) begin
      total = 17'(long_sum) + 17'(left_sum) + (17'd1 << width_log2);
      value = 10'(total >> (width_log2 + 3'd1));
    end else if (width_log2 > height_log2) begin
      total = 17'(long_sum) + (17'd1 << (width_log2 - 3'd1));
      value = 10'(total >> width_log2);
    end else begin
      total = 17'(long_sum) + (17'd1 << (height_log2 - 3'd1));
      value = 10'(total >> height_log2);
    end
  end

  always_ff @(posedge clk)
    if (!load)
      dc_value <= value;

endmodule
