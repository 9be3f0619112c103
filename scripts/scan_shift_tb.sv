`timescale 1ns/1ps
// Shifts a random pattern through every scan chain and checks what leaves each one.
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;         // shift clock, 100 MHz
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

  logic sent [CHAINS][$];
  int   longest;
  int   cycles;
  int   checked;
  int   errors;
  logic expected;

  initial begin
    core_clk = 1'b0;
    rst_n = 1'b1;
    cmd_in_valid = 1'b0;
    cmd_in_data = '0;
    res_in_valid = 1'b0;
    res_in_data = '0;
    rec_out_ready = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    longest = 0;
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = 2 * longest + 64;
    checked = 0;
    errors = 0;

    // SHIFT
    // A bit that enters before edge k leaves after edge k + LENGTH - 1, once for every inverter
    // on its way complemented.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (sent[chain]) begin
        scan_in[chain] = $urandom_range(0, 1);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      #(PERIOD_NS / 4.0);
      foreach (sent[chain]) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= MAX_REPORTS)
              $display("scan_shift: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      #(PERIOD_NS / 4.0);
      core_clk = 1'b0;
    end

    // RESULT
    if (errors == 0 && checked > 0)
      $display("PASS scan_shift: %0d chains, %0d bits checked at the outputs, %0d cycles", CHAINS, checked, cycles);
    else
      $error("FAIL scan_shift: %0d of %0d bits wrong at the outputs", errors, checked);
    $finish;
  end

endmodule
