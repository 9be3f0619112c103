Run 024: rec_out registers placed by their pins
===============================================

Run 023 left the 113 ``rec_out`` registers spread over the north half, and
the tree below recon's output gate set the latest clock pin. Commit 5a0c27f
placed each register in a column along the east edge, in the row of its pin,
before the scan chains were stitched, fixed through timing-driven placement
and released for legalization. The build started again from global placement.

The column held, but the rest got worse. Placed WNS fell to -91.8 ps (TNS
-10.97 ns), still on the angular shifter's select paths. At the clock tree,
the buffers of the two line-buffer SRAMs found no leaf near them within
100 ps of the registers' mean arrival::

   Clock: u_refs.u_line0.u_ram buffered from clknet_leaf_66__021187_, 63.4 um from its driver, 106.0 ps from the mean arrival
   Clock: u_refs.u_line1.u_ram buffered from clknet_leaf_66__021187_, 84.0 um from its driver, 122.2 ps from the mean arrival

where run 021 found leaves within 6 ps. On the final layout::

   clock_tree SS: 20588 clock pins, earliest 306.9 ps at u_isp_seq.pblk_q[28]$_DFF_P_/CLK,
                  latest 429.3 ps at u_refs.u_line0.u_ram/clk
   FAIL clock_tree SS: insertion 429.3 ps (limit 350), skew 122.3 ps (limit 80)

Commit 289dd98 takes the column out again. No sign-off ran on this layout.

What runs 022 to 024 show together: the earliest clock pin at SS lies above
300 ps in all three (284.4 ps in run 018), so the tree's upper levels are
slower, not only the branches to the far registers. In run 023 the first
leaf buffer of the root, ``clkbuf_leaf_0_core_clk``, drives 40.9 fF in 57.8
ps. The RTL of commit 319d79a adds 51 clock gates (537 in all, 486 before),
32 of them under refs' unit gate, and the tree builder spreads them over more
buffers. The next step is to read the tree's upper levels and the SRAM leaf
choice on run 022's layout, where the miss is smallest, before any further
run.

==============================  =========  =========  =========
Figure                          Run 022    Run 023    Run 024
==============================  =========  =========  =========
Placed WNS, func SS             -60.0 ps   -62.9 ps   -91.8 ps
Insertion SS                    372.9 ps   392.0 ps   429.3 ps
Skew SS                         78.5 ps    89.6 ps    122.3 ps
Earliest clock pin SS           294.4 ps   302.4 ps   306.9 ps
Latest clock pin                rec_out    rec_out    line SRAM
Router violations               0          0          0
==============================  =========  =========  =========
