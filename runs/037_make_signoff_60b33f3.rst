Run 037: release 1.1, clean-checkout build of commit 60b33f3
=============================================================

Commit 60b33f3 adds to commit 3244798 (run 036) the two routed rounds that
make stronger the drivers of pins still over the slew limit. ``make signoff``
built it from a clean checkout into an empty build folder with 8 threads.
The first attempt was stopped by hand during routing and ``make signoff`` was
started again from the beginning. In the second, the layout, GDS and views
were built, and sign-off then failed its DRC group when the disk filled with
older build folders (``errno=28`` writing a DRC window). The old folders were
removed, and the recipe's last two steps, ``signoff run -j 4 --record`` and
``make checks``, ran again on the same build folder, side by side. Nothing of
the layout was built again.

Its final DEF equals, byte for byte, the one made by running the two new
rounds by hand on run 036's database.

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 125 s
   PASS  size         2 of 2 items passed, 128 s
   PASS  structure    6 of 6 items passed, 163 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  placement    4 of 4 items passed, 249 s
   PASS  crossings    2 of 2 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 1032 s
   PASS  equiv        6 of 6 items passed, 1078 s
   PASS  electrical   13 of 13 items passed, 2001 s
   PASS  parasitics   3 of 3 items passed, 2005 s
   PASS  slack        36 of 36 items passed, 2011 s
   PASS  corners      11 of 11 items passed, 2012 s
   PASS  power        3 of 3 items passed, 2667 s
   PASS  bench        14 of 14 items passed, 3069 s
   PASS  coverage     3 of 3 items passed, 3070 s
   PASS  routing      6 of 6 items passed, 3140 s
   PASS  ir           2 of 2 items passed, 3349 s
   PASS  macros       11 of 11 items passed, 3366 s
   PASS  exceptions   3 of 3 items passed, 4229 s
   PASS  constrained  19 of 19 items passed, 4230 s
   PASS  clocks       10 of 10 items passed, 4231 s
   PASS  sdc          20 of 20 items passed, 4231 s
   PASS  gatesim      22 of 22 items passed, 4270 s
   PASS  rtl          7 of 7 items passed, 4557 s
   PASS  drc          3 of 3 items passed, 4896 s
   PASS  mutants      2 of 2 items passed, 5076 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huanuco_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks
--------------

::

   PASS vt_mix: SLVT 17878 of 122705 standard cells (14.6%), limit 35%
   PASS gating_share: 20571 of 20584 flops behind a clock gate (99.9%), limit 90%
   PASS clock_tree SS: insertion 314.2 ps (limit 350), skew 59.8 ps (limit 80)
   PASS clock_tree TT: insertion 245.1 ps (limit 350), skew 51.8 ps (limit 80)
   PASS clock_tree FF: insertion 208.2 ps (limit 350), skew 47.9 ps (limit 80)
   FAIL power_loads: full 8.654 mW, idle 0.602 mW (7.0% of full, limit 15%),
        partial 5.749 mW (66.4% of full, limit 50%), extracted
   PASS scan_shift: 16 chains, 21640 bits checked at the outputs, 2638 cycles
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in build/final/huanuco_ipr.v
   PASS gate_rules: macro enables and idle clock gates in runs smoke, reset and idle
   PASS floorplan_final: 0 failed (utilization 60.5%, MIP channel 57.2%)

``scripts/views_readback.tcl`` on this run's views, all steps::

   PASS readback lef: 347 pins, every pin on its planned edge and layer
   readback sdc func ss: setup slack 20.9 ps, hold slack 22.2 ps
   readback sdc func ff: setup slack 220.4 ps, hold slack 10.0 ps
   PASS readback arcs: largest gap between Liberty and routed design 1.0 ps (tolerance 3)

Against release 1.0
-------------------

==============================================  ==============  ==============
Figure                                          Run 029 (1.0)   Run 037 (1.1)
==============================================  ==============  ==============
Hold buffers, tree stage                        10,108          1,865
Hold buffers, global routing                    2,985           338
Hold buffers, first routed round                2,003           51
Hold buffers in the final layout                15,285          2,275
of which on shift paths alone                   12,700          996
Standard cells without taps and fill, placed    115,952         116,800
Standard cells without taps and fill, final     134,570         122,705
Their area, final                               19,407.5 um2    18,437.0 um2
Utilization, floorplan check, final             62.9%           60.5%
Chains' wire flop to flop, tree stage           65.3 mm         101.1 mm
Setup, func SS (sign-off)                       +21.0 ps        +29.2 ps
Hold, FF (sign-off)                             +9.9 ps         +7.0 ps
Setup, shift SS (sign-off)                      +6.47 ns        +6.50 ns
Clock insertion / skew, SS                      310.9 / 57.5    314.2 / 59.8
Clock insertion / skew, TT                      238.7 / 45.0    245.1 / 51.8
Clock insertion / skew, FF                      202.1 / 40.4    208.2 / 47.9
Clock-pin slew / port skew, SS (sign-off)       48.7 / 16.0 ps  54.8 / 22.7 ps
Static drop, VDD / VSS                          1.61% / 2.73%   0.96% / 1.01%
Mutants, all / control                          29/30, 17/20    29/30, 17/20
Coverage, lines / branches                      99.3% / 98.5%   99.3% / 98.5%
SLVT share                                      12.4%           14.6%
Power, full / idle / partial load               9.121 / 0.623   8.654 / 0.602
                                                / 6.044 mW      / 5.749 mW
Partial over full load                          66.3%           66.4%
==============================================  ==============  ==============

Hold buffers were counted with ``scripts/hold_buffers.tcl`` on the final
database, cells in the final netlists. Every load's power fell, by 0.47,
0.02 and 0.30 mW: the hold buffers' switching is gone, and outweighs the
chains' longer wire. The partial load's share of the full load rose by 0.1
point, since both fell by about 5%.

What moved the other way
------------------------

- Hold at FF in sign-off is +7.0 ps, from +9.9 ps. The flow repairs to 10 ps
  on its own extraction, which gave this layout +10.0 ps; sign-off's own
  extraction reads 3 ps less, as run 035 measured on run 029 (99th
  percentile 3.0 ps).
- Clock skew rose by 2.3 to 7.5 ps at the three corners, insertion by 3 to
  6 ps, the worst clock-pin slew from 48.7 to 54.8 ps and the port skew at SS
  from 16.0 to 22.7 ps, all within the limits (80, 350, 60 and 50 ps).
- The SLVT share rose from 12.4% to 14.6%: about 1,200 more SLVT cells from
  repair, over 11,865 fewer cells in all.
- The chains' wire from flop to flop is 101.1 mm, from 65.3 mm, since a clock
  gate's flops often lie far apart.

Not checked
-----------

CI (``.ci/run``) was not run on commit 60b33f3 or on the release commit.
