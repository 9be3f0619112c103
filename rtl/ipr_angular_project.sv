// Main reference extension for negative angles, projected from the side reference.
// Entries whose index passes nTbH or nTbW are replaced where the taps are read.
module ipr_angular_project
  import ipr_pkg::*;
(
  input  sample_t [64:0]   above,                // captured references, index 0 is the corner
  input  sample_t [64:0]   left,
  input  logic             vertical,
  input  logic [16:1]      angle,                // one-hot angle magnitude index, zero unless negative
  output sample_t [63:0]   extension             // entry k - 1 holds ref[-k]
);

  // invAngle magnitudes for angles 1 to 32, H.266 section 8.4.5.2.12
  localparam int INV_ANGLE [17] = '{0, 16384, 8192, 5461, 4096, 2731, 2048, 1638, 1365, 1170,
                                    1024, 910, 819, 712, 630, 565, 512};
  localparam int ANGLE [17] = '{0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32};

  sample_t [64:0] side;
  logic [64:0]    select [64];

  assign side = vertical ? left : above;

  // PROJECTION
  // Entry k only matters up to 2 * |angle|, the deepest row or column that can reach it.
  function automatic int source(input int k, input int j);
    int position;
    position = (k * INV_ANGLE[j] + 256) >> 9;
    return (position > 64) ? 64 : position;
  endfunction

  for (genvar k = 1; k <= 64; k++) begin : g_entry
    logic [64:0] term [17];
    assign term[0] = '0;
    for (genvar j = 1; j <= 16; j++) begin : g_angle
      if (k <= 2 * ANGLE[j]) begin : g_used
        assign term[j] = angle[j] ? 65'd1 << source(k, j) : 65'd0;
      end else begin : g_unused
        assign term[j] = '0;
      end
    end
    always_comb begin
      select[k - 1] = '0;
      for (int j = 0; j <= 16; j++)
        select[k - 1] |= term[j];
      extension[k - 1] = '0;
      for (int i = 0; i <= 64; i++)
        extension[k - 1] |= side[i] & {SAMPLE_BITS{select[k - 1][i]}};
    end
  end

endmodule
