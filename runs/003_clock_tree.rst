Run 003: SRAM clock pins, SLVT tree and repair prices
=====================================================

In run 001 the register clock pins arrived within 48 ps of each other at SS for all but a few,
and the clock tree failed its bounds on two groups at the ends. The SRAM clock pins were hung on
the leaf nearest to each of them, which lay on a short branch, so the weight SRAMs were clocked
first (277 ps). About 30 flops of ``u_angular.above`` were clocked last (387 ps), behind one leaf
buffer that the router reached over a long wire.

Fixes
-----

- Each SRAM tries the eight leaves of its own clock's tree that are nearest to its clock pin, and
  keeps the one that clocks the pin nearest to the mean arrival of the registers, timed with the
  wire to it.
- The tree is built from SLVT buffers. The builder's own estimate of the insertion delay fell
  from 298 to 328 ps to 294 to 318 ps on the same placement. Raising the slew aim at the leaves to
  50 ps, tried too, made it longer (307 to 336 ps) and was dropped.
- The repair settings of run 004 apply from the tree stage on.

The tree stage ran first on the placement of run 001 (RTL of commit 4907d36), and then in the
whole flow of run 005 on the RTL of commit dc1b9e0.

Report lines
------------

::

   (layout tool lines of this run: tools/logs/run_003.txt)
   Clock: u_refs.u_line0.u_ram on clknet_leaf_50__021420_, 20.7 um from its driver, 31.3 ps from the mean arrival
   Clock: u_weights.u_weight1.u_ram on clknet_leaf_0__021823_, 72.5 um from its driver, 5.2 ps from the mean arrival

Before and after
----------------

===============================  =========  =========
After the clock tree, SS         Run 001    Run 003
===============================  =========  =========
Tree estimate of insertion       328 ps     318 ps
Setup WNS                        -52.5 ps   -17.4 ps
Setup TNS                        -7.24 ns   -0.04 ns
Hold buffers                     12,350     1,924
===============================  =========  =========

A first version chose the leaf by the arrival of its registers, without the wire to the SRAM, and
clocked ``u_weights.u_weight0.u_ram`` last of all (383 ps with derates at the tree stage). Timing
each candidate with its wire mended that. The routed run of this stage was stopped to give its
cores to run 005, so its routed figures are those of run 005.
