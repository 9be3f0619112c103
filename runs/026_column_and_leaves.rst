Run 026: output register column with a wider SRAM leaf choice
=============================================================

Run 024 had placed the ``rec_out`` registers by their pins, which took recon's
output gate off the latest clock path, but the line-buffer SRAMs then found
no clock leaf within 100 ps of the registers' mean arrival among the 8
nearest. Run 026 put the column back (commit 64d4d35) and let each SRAM's
clock buffer try the 24 nearest leaves (commit b6d61b9). The build started
again from global placement, with 8 threads.

The SRAMs found good leaves::

   Clock: u_refs.u_line0.u_ram buffered from clknet_leaf_51__021187_, 113.5 um from its driver, 0.3 ps from the mean arrival
   Clock: u_refs.u_line1.u_ram buffered from clknet_leaf_49__021187_, 139.6 um from its driver, 7.9 ps from the mean arrival

and skew came down, but the whole tree stayed late::

   FAIL clock_tree SS: insertion 366.2 ps (limit 350), skew 50.8 ps (limit 80)
        earliest 315.4 ps at u_isp_seq.pblk_q[28], latest 366.2 ps at u_refs.g_left[21].group_value[2]
   PASS clock_tree TT: insertion 278.9 ps (limit 350), skew 41.4 ps (limit 80)
   PASS clock_tree FF: insertion 230.9 ps (limit 350), skew 38.4 ps (limit 80)

The floorplan check on the final layout failed three items::

   FAIL: utilization 64.7% after scan and repair, from a start of 52.0%
   FAIL: MIP channel 46.0 um wide at 60.8% cell density
   FAIL: 16720 of 21119 scan-enable pins on the scan_en tree
   pass: scan enable nets drive at most 25 pins, limit 25 (0 over: )

The last item was not traced further. Placed WNS was -91.8 ps, as in run
024, and the router left no violation. Commit 39cb0d5 takes both changes out,
so the flow is that of run 022 again. No sign-off ran on this layout.

The earliest clock pin at SS is 315.4 ps here, against 284.4 ps in run 018:
the tree of the current RTL is about 30 ps later everywhere, and moving its
latest branches alone does not bring it under 350 ps. Run 022's tree has a
level of buffers between the root buffer and the unit gates that run 021's
has not (``clkbuf_leaf_1_core_clk`` before recon's unit gate, 39.6 ps).

==============================  =========  =========  =========  =========
Figure                          Run 022    Run 023    Run 024    Run 026
==============================  =========  =========  =========  =========
Insertion SS                    372.9 ps   392.0 ps   429.3 ps   366.2 ps
Skew SS                         78.5 ps    89.6 ps    122.3 ps   50.8 ps
Earliest clock pin SS           294.4 ps   302.4 ps   306.9 ps   315.4 ps
Placed WNS, func SS             -60.0 ps   -62.9 ps   -91.8 ps   -91.8 ps
Floorplan check, final layout   1 failed   not run    not run    3 failed
==============================  =========  =========  =========  =========
