// Rotation of a 128-sample line by a multiple of four samples.
module ipr_refs_rotate
  import ipr_pkg::*;
(
  input  sample_t [127:0] line_in,
  input  logic [4:0]      amount,                 // in units of 4 samples
  output sample_t [127:0] line_out                // line_out[m] = line_in[(4 * amount + m) mod 128]
);

  // The fine stages only reach the low outputs. A block w wide reads outputs below 2w and lies
  // at a multiple of max(4, w/2) inside its CTU, and a line buffer word pair reads outputs
  // below 24 at an even amount (6a mod 32 for pair a). Outputs from 16 up therefore never see
  // amount[0], from 32 up never amount[1] and from 64 up never amount[2].
  sample_t [127:0] by64;
  sample_t [127:0] by32;
  sample_t [127:0] by16;
  sample_t [127:0] by8;

  for (genvar m = 0; m < 128; m++) begin : g_coarse
    assign by64[m] = amount[4] ? line_in[(m + 64) % 128] : line_in[m];
    assign by32[m] = amount[3] ? by64[(m + 32) % 128] : by64[m];
  end

  for (genvar m = 0; m < 128; m++) begin : g_fine
    if (m < 64) begin : g_16
      assign by16[m] = amount[2] ? by32[m + 16] : by32[m];
    end else begin : g_16_pass
      assign by16[m] = by32[m];
    end

    if (m < 32) begin : g_8
      assign by8[m] = amount[1] ? by16[m + 8] : by16[m];
    end else begin : g_8_pass
      assign by8[m] = by16[m];
    end

    if (m < 16) begin : g_4
      assign line_out[m] = amount[0] ? by8[m + 4] : by8[m];
    end else begin : g_4_pass
      assign line_out[m] = by8[m];
    end
  end

endmodule
