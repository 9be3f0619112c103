Run 016: the scan enable's lowest nets kept to the end
======================================================

Run 015 failed the project's floorplan and scan check in CI: the repair
inside timing-driven global placement had merged the lowest nets of the scan
enable tree into nets of up to 45 loads, against the fanout of 24 that the
tree is built with. On run 015's final layout 159 scan enable nets drove more
than 25 pins.

This run marked the tree's lowest nets don't-touch when the tree is built and
left them so to the end; everything else is the flow and RTL of run 015. The
floorplan and scan check then passed on the global placement, and no scan
enable net on the final layout drove more than 25 pins.

==============================  ============  ============
Flow's timing and extraction    Run 015       Run 016
==============================  ============  ============
Placed WNS, SS                  -32.1 ps      -35.6 ps
Hold buffers at routing         5,470         3,073
Hold buffers, repair rounds     1,973 + 0     2,004 + 60 + 15
Pins over the slew limit, SS    0             21
Router violations               0             0
Standard cells                  139,835       138,120
==============================  ============  ============

The 21 pins over the slew limit (worst 345.7 ps against 320 ps) are all scan
enable inputs: 19 clock-gate ``SE`` pins in the reference store
(``u_refs.u_store.g_line[*].u_gate_*``) and two angular flops. Their nets are
the kept ones, which design repair does not buffer, and all three rounds left
the same pins.

The nets are therefore kept only through the timing-driven placement and
released after it (run 017). No sign-off check ran on this layout.
