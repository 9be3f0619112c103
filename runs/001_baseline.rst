Run 001: baseline of the routed flow
====================================

The flow as committed ran from the RTL of commit 4907d36 to the final layout, with eight threads,
to measure where timing and the clock tree stood. Sign-off timing was read afterwards in
OpenROAD, one session for each mode and corner, on SPEF extracted one corner at a time.

Synthesis gave 101,730 cells. Routing was clean (no router violations, no gcell edge short of
free tracks), but neither setup at SS nor hold at FF was met, and the clock tree broke both of its
bounds at every corner.

Report lines
------------

::

   clock_tree SS: 20839 clock pins, earliest 277.3 ps at u_weights.u_weight2.u_ram/clk,
     latest 387.1 ps at u_angular.above[851]$_DFF_P_/CLK
   FAIL clock_tree SS: insertion 387.1 ps (limit 350), skew 109.8 ps (limit 80)
   FAIL clock_tree TT: insertion 298.9 ps (limit 350), skew 95.0 ps (limit 80)
   FAIL clock_tree FF: insertion 248.9 ps (limit 350), skew 86.2 ps (limit 80)
   (layout tool lines of this run: tools/logs/run_001.txt)

Causes
------

- The register arrivals were tight (99.8% of them between 294 and 342 ps at SS), but two groups
  stood out. The SRAM clock pins were hung on the leaf nearest to them, which was an early one,
  so the weight SRAMs were clocked at 277 ps. About 30 flops of ``u_angular.above`` sat on one leaf
  buffer that the router reached over a long and slow wire (127 ps for one stage), at 387 ps.
- The scan chains were cut into strips by x and ordered by place alone, so consecutive flops were
  on different clock leaves 15,700 times. Most of the 9,809 hold misses after the tree were these
  shift paths.
- Repair after global routing worked on estimates. On the extracted wires, hold at FF missed by
  up to 29 ps on ``u_angular.above`` paths, and setup at SS by 44 ps.
- The worst setup paths run through about 25 cells inside one stage of the angular lanes
  (``seq_side_acc`` to ``r1_main_window``) and of the MIP boundary sums.

Figures
-------

=========================  ==============
Stage reached              final (GDS not made)
Setup WNS, SS              -43.6 ps
Setup TNS, SS              -4.91 ns
Hold WNS, FF               -28.9 ps
Shift mode, SS and FF      met (hold 22.5 ps at FF)
Global route overflow      0
Router violations          0
Cell area                  25,320 um2 (63% of the core)
Hold buffers               12,350 at the tree, 4,197 at routing
=========================  ==============
