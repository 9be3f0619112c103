// Window of consecutive reference samples taken at a registered offset.
module ipr_angular_shift
  import ipr_pkg::*;
#(
  parameter int LENGTH = 195,
  parameter int WIDTH = 11,
  parameter int GROUP = 16                       // entries of a level switched by one select flop
) (
  input  logic                 clk,              // loads the offset with the sequence stage
  input  sample_t [LENGTH-1:0] line,
  input  logic [7:0]           offset_next,
  output sample_t [WIDTH-1:0]  window
);

  // LOGARITHMIC SHIFTER
  // Largest step first; each level keeps only the entries that later steps can still reach.
  localparam int SPAN = 256 + WIDTH;

  sample_t first [SPAN];

  for (genvar j = 0; j < SPAN; j++) begin : g_input
    assign first[j] = (j < LENGTH) ? line[j] : '0;
  end

  // Each level holds its offset bit in equal flops, one for every GROUP entries, because a single
  // flop driving a thousand selects is too slow. The flops must stay separate in the netlist.
  for (genvar s = 0; s < 8; s++) begin : g_stage
    localparam int STEP = 128 >> s;
    localparam int KEEP = WIDTH + STEP - 1;
    localparam int COPIES = (KEEP + GROUP - 1) / GROUP;

    (* keep *) logic [COPIES-1:0] select;
    sample_t level [KEEP];

    always_ff @(posedge clk)
      select <= {COPIES{offset_next[7 - s]}};

    for (genvar j = 0; j < KEEP; j++) begin : g_entry
      if (s == 0) begin : g_first
        assign level[j] = select[j / GROUP] ? first[j + STEP] : first[j];
      end else begin : g_next
        assign level[j] = select[j / GROUP] ? g_stage[s - 1].level[j + STEP] : g_stage[s - 1].level[j];
      end
    end
  end

  for (genvar j = 0; j < WIDTH; j++) begin : g_output
    assign window[j] = g_stage[7].level[j];
  end

endmodule
