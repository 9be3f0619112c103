// Runs the testbench as it stands and dumps the nets of its design.
module power_dump;

  huanuco_ipr_tb bench ();

  initial begin
    string file;
    if ($value$plusargs("vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
