Run 013: whole flow of commit 142a698 and the whole sign-off
============================================================

A fresh clone of commit 142a698 built the RTL of commit f2ecc5b to GDS and the
hand-off views in 26 minutes with 8 threads. Against run 011 the flow has the
narrower via stacks of the grid (eight rows of cuts from M5 to M8), a GDS
merge that leaves the fakeram cells empty, and design repair at global
routing aiming 20% under the slew and load limits. Global routing did not
overflow, and detailed routing and the routed repair ended with no violation.

The whole sign-off ran from that checkout with 4 jobs, and the project's own
checks ran beside it on the same layout (scripts of commit 67a5b1d).

Sign-off
--------

::

   PASS  size, design, placement, structure, grid, crossings, equiv, lvs, parasitics,
         slack, corners, coverage, power, rtl, macros, ir, bench, routing, exceptions,
         constrained, clocks, sdc, drc, mutants, gatesim, goals
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 24 pins over; worst _157019_/A2 0.5816 ns (at most 0.32), _157019_/A3 0.5816 ns (at most 0.32)
           fail slew/func/TT: 11 pins over; worst _157019_/A2 0.4852 ns (at most 0.32), _157019_/A3 0.4852 ns (at most 0.32)
           fail slew/func/FF: 9 pins over; worst load_slew38164/A 0.462 ns (at most 0.32), _157019_/A2 0.444 ns (at most 0.32)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for huanuco_ipr: run once with --record, and commit it
   SIGNOFF FAIL huanuco_ipr (not signed off): 26 passed; failed: record; open: electrical

The layout rules held on run 013: no marker outside the kit's stock rules in
85 of the die's 425 windows (59,030 markers in stock rules), so the grid's
via stacks and the empty fakeram cells cured M6.W.2 and M4.S.2. In sign-off's
clock check the clock-pin slew at TT is 48.1 ps (limit 60) and the port
registers lie within 21.6 ps of the mean arrival; the latency is 305 ps and the
skew 71 ps at SS. Power over the workload is 18.31 mW, of which 8.16 mW are
the macros, and static IR drop is 1.12% on VDD and 1.59% on VSS. The run took
114 minutes with 4 jobs.

Every timing item passed in both modes at every corner: setup +10.6 ps at
SS and hold +10.8 ps at FF in the functional mode, setup +6.44 ns at SS in
shift. The electrical misses are slew alone: 24 pins at SS, 11 at TT and 9 at
FF. Most lie on nets that the routed repair buffered (``load_slew38164``) or
on scan_en branches at the recon strip (``u_recon.wb[63]/SE`` at 483 ps),
where routing runs long. The margin at global routing did not lower the count
(7 at SS in run 011).

Own checks
----------

::

   PASS vt_mix: SLVT 15701 of 135773 standard cells (11.6%), limit 35%
   PASS gating_share: 20328 of 20341 flops behind a clock gate (99.9%), limit 90%
   FAIL clock_tree SS: insertion 356.6 ps (limit 350), skew 98.4 ps (limit 80)
   PASS clock_tree TT: insertion 261.2 ps (limit 350), skew 67.4 ps (limit 80)
   PASS clock_tree FF: insertion 210.9 ps (limit 350), skew 53.1 ps (limit 80)
   PASS scan_shift: 16 chains, 21403 bits checked at the outputs, 2608 cycles
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in the final netlist
   FAIL power_loads: full 10.087 mW, idle 0.466 mW (4.6% of full, limit 15%), partial 8.124 mW (80.5% of full, limit 50%), extracted

At SS the earliest clock pin is the weight SRAM ``u_weights.u_weight3`` (258.2
ps) and the latest a flop of the reference store (356.6 ps). The SRAM leaf
choice brought the spread from 168.6 ps (run 009) to 98.4 ps, and the latest
pin from 391.5 to 356.6 ps.

Partial load
------------

The partial load (the workload's ISP CUs alone, residuals at half rate) takes
80.5% of the full-load power, against a limit of 50%. The placed netlist of
run 010 gave the same picture before the tree (79.1%). Split by unit on that
placement, at typical:

==========================  ===========  ============
Standard-cell power (mW)    Full load    Partial load
==========================  ===========  ============
angular flops               0.785        1.321
refs flops                  1.135        0.952
recon flops                 0.716        0.443
mip_ups and mip_mac flops   0.729        0.011
other flops                 0.302        0.238
unnamed logic               3.475        2.686
total                       7.142        5.652
==========================  ===========  ============

The angular unit dominates. Its flops take 1.7 times as much power in the
partial load as in the full load, in step with the ISP samples a cycle: about
4 in the partial load (half of 8), against about 2.4 in the full load, where
30% of the samples are ISP. So the angular unit is not clocked in waste while
it waits; the cost is the energy per ISP sample, about 1.5 times that of the
mixed stream, while the specification's budget needs it at or under the mixed
stream's for a partial load of 50%. Lowering it needs a change of the angular
datapath, for example fewer toggling reference copies or held operands on the
filter and PDPC taps that a mode does not use. That is RTL work after the
freeze, with this report as its reason, and it was not made in this run.
