Run 023: data pins in fixed ranges
==================================

Run 022's pin placer put the data pins north and took the control units with
them. Commit fb897ee gives each port group a range of its edge, those of runs
017 to 021: ``res_in`` at y = 4 to 24 um and ``cmd_in`` at 56 to 120 um on
the west edge, ``rec_out`` at 2 to 116 um on the east edge. The build ran from
synthesis in a fresh folder, with 8 threads.

The pins kept their ranges, but ``cmd_in`` took the top of its range
(y = 113.7 to 119.9 um), and cmd and isp_seq still settled in the north
(medians at y = 138 and 150 um). Placed WNS was -62.9 ps, the router left no
violation, and clock insertion at SS grew to 392.0 ps::

   clock_tree SS: 20588 clock pins, earliest 302.4 ps at rst_recon$_DFF_P_/CLK,
                  latest 392.0 ps at u_recon.rec_out_data[91]$_DFF_P_/CLK
   FAIL clock_tree SS: insertion 392.0 ps (limit 350), skew 89.6 ps (limit 80)

The clock path to that register, at SS with the extracted wires::

   clkbuf_leaf_2_core_clk/Y           127.5 ps
   u_recon.u_unit_gate.u_icg/GCLK     149.5 ps   at (96.5, 58.3) um
   u_recon.u_out_gate.u_icg/GCLK      212.6 ps   at (127.7, 77.8) um
   clkbuf_2_1__f__021095_/Y           300.2 ps
   clkbuf_leaf_6__021095_/Y           389.7 ps   11 loads, 89.5 ps
   u_recon.rec_out_data[91] CLK       392.0 ps   at (71.0, 130.1) um

The 113 ``rec_out`` registers under recon's output gate lay spread over the
north half, far from their pins on the east edge, so the gate's tree spans
most of the die. Run 024 places them by their pins.
