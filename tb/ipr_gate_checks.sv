// MACRO ENABLE UNDER A STOPPED CLOCK

module ipr_macro_clock_check (
  input logic clk,
  input logic ce
);

  logic ce_at_edge;
  bit   clocked;
  bit   reported;

  always @(posedge huanuco_ipr_tb.core_clk) ce_at_edge = ce;

  always @(posedge clk) clocked = 1'b1;

  // The enable is read at the rising edge and judged at the falling one, once the gated clock had its chance to rise.
  always @(negedge huanuco_ipr_tb.core_clk) begin
    if (huanuco_ipr_tb.gate_checks_on && ce_at_edge === 1'b1 && !clocked && !reported) begin
      reported = 1'b1;
      huanuco_ipr_tb.fail($sformatf("macro %m has ce high at an edge where its clock is stopped"));
    end
    clocked = 1'b0;
  end

endmodule

// The checks bind to the macro and clock gate cells rather than to their wrappers, which a
// netlist flattens.
bind fakeram_256x64 ipr_macro_clock_check u_clock_check (.clk(clk), .ce(ce_in));
bind fakeram_256x128 ipr_macro_clock_check u_clock_check (.clk(clk), .ce(ce_in));

// CLOCK GATES CLOSED WHILE IDLE

module ipr_gate_idle_check (
  input logic gclk
);

  bit reported;

  always @(posedge gclk) begin
    if (huanuco_ipr_tb.idle_gates_closed && !reported) begin
      reported = 1'b1;
      huanuco_ipr_tb.fail($sformatf("clock gate %m is open in the idle window"));
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L ipr_gate_idle_check u_idle_check (.gclk(GCLK));
