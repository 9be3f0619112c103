// Window of consecutive reference samples taken at a variable offset.
module ipr_angular_shift
  import ipr_pkg::*;
#(
  parameter int LENGTH = 195,
  parameter int WIDTH = 11
) (
  input  sample_t [LENGTH-1:0] line,
  input  logic [7:0]           offset,
  output sample_t [WIDTH-1:0]  window
);

  // LOGARITHMIC SHIFTER
  // Largest step first; each level keeps only the entries that later steps can still reach.
  localparam int SPAN = 256 + WIDTH;

  sample_t first [SPAN];

  for (genvar j = 0; j < SPAN; j++) begin : g_input
    assign first[j] = (j < LENGTH) ? line[j] : '0;
  end

  for (genvar s = 0; s < 8; s++) begin : g_stage
    localparam int STEP = 128 >> s;
    localparam int KEEP = WIDTH + STEP - 1;
    sample_t level [KEEP];
    for (genvar j = 0; j < KEEP; j++) begin : g_entry
      if (s == 0) begin : g_first
        assign level[j] = offset[7] ? first[j + STEP] : first[j];
      end else begin : g_next
        assign level[j] = offset[7 - s] ? g_stage[s - 1].level[j + STEP] : g_stage[s - 1].level[j];
      end
    end
  end

  for (genvar j = 0; j < WIDTH; j++) begin : g_output
    assign window[j] = g_stage[7].level[j];
  end

endmodule
