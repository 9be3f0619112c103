`timescale 1ns/1ps
// Resets the block from an unknown state with idle inputs and checks that no control output is unknown.
module reset_xcheck_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 5;
  localparam int AFTER_CYCLES = 40;
  localparam int MAX_REPORTS = 10;

  logic         core_clk;
  logic         rst_n;
  logic         cmd_in_valid;
  logic         cmd_in_ready;
  logic [63:0]  cmd_in_data;
  logic         res_in_valid;
  logic         res_in_ready;
  logic [127:0] res_in_data;
  logic         rec_out_valid;
  logic         rec_out_ready;
  logic [111:0] rec_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  huanuco_ipr dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_ready  (cmd_in_ready),
    .cmd_in_data   (cmd_in_data),
    .res_in_valid  (res_in_valid),
    .res_in_ready  (res_in_ready),
    .res_in_data   (res_in_data),
    .rec_out_valid (rec_out_valid),
    .rec_out_ready (rec_out_ready),
    .rec_out_data  (rec_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int checked;
  int unknown;

  initial begin
    core_clk = 1'b0;
    rst_n = 1'b0;
    cmd_in_valid = 1'b0;
    cmd_in_data = '0;
    res_in_valid = 1'b0;
    res_in_data = '0;
    rec_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    checked = 0;
    unknown = 0;

    // Checks start after the first edge that samples rst_n low, where the interface clears the
    // readies and rec_out_valid.
    for (int cycle = 0; cycle < RESET_CYCLES + AFTER_CYCLES; cycle++) begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      #(PERIOD_NS / 4.0);
      checked++;
      if ($isunknown({cmd_in_ready, res_in_ready, rec_out_valid})) begin
        unknown++;
        if (unknown <= MAX_REPORTS)
          $display("reset_xcheck: after edge %0d (rst_n %b): cmd_in_ready %b, res_in_ready %b, rec_out_valid %b",
                   cycle, rst_n, cmd_in_ready, res_in_ready, rec_out_valid);
      end
      if (cycle == RESET_CYCLES - 1) rst_n = 1'b1;
      #(PERIOD_NS / 4.0);
      core_clk = 1'b0;
    end

    if (unknown == 0)
      $display("PASS reset_xcheck: control outputs known after all %0d edges, %0d of them in reset", checked, RESET_CYCLES);
    else
      $error("FAIL reset_xcheck: control outputs unknown after %0d of %0d edges", unknown, checked);
    $finish;
  end

endmodule
