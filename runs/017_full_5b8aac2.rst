Run 017: whole flow of commit 5b8aac2 and the whole sign-off
============================================================

A fresh clone of commit 5b8aac2 built the RTL of commit eada087 to GDS and the
hand-off views with 8 threads, in 17 minutes with other jobs beside it. Against
run 015 the scan enable tree's lowest nets are kept as built through
timing-driven placement and released after it. The whole sign-off ran with
``--record`` and 4 jobs from that checkout at commit 9946c45, which differs
only in the open-item list, and the project's own checks ran beside it.

Flow
----

==============================  ============  ============  ============
Flow's timing and extraction    Run 013       Run 015       Run 017
==============================  ============  ============  ============
Placed WNS, func, SS            -80.9 ps      -32.1 ps      -33.3 ps
Placed TNS, func, SS            n/a           -865.5 ps     -790.5 ps
Hold buffers at routing         n/a           5,470         1,986
Hold buffers, repair rounds     1,997         1,973 + 0     2,103 + 242 + 30
Pins over the slew limit, SS    26            0             0
Router violations               0             0             0
Standard cells                  135,773       139,835       136,549
==============================  ============  ============  ============

The placed figures are after detailed placement and before any timing repair,
from ``2_2_place.timing.rpt``; the placement bound is -50 ps. Global routing
did not overflow, and detailed routing and each repair round ended with no
violation at the first call. The repair rounds routed 4,915, 674 and 82 nets
again. The flow's extraction after the last round shows no slew or load miss,
and its own timing of the final layout gives no setup miss at SS and hold at
+7.9 ps at FF.

The floorplan and scan check passed on the global placement. On the final
layout 8 scan enable nets drive 26 to 32 pins, past the tree's 25: design
repair after placement splits and re-buffers some of them. Sign-off's
electrical check has no fanout limit to judge them by (neither Liberty nor
the SDC limits fanout).

Clock tree (project's check, one corner a session):

==============================  ==================
Corner                          Insertion / skew
==============================  ==================
SS                              335.3 / 50.9 ps
TT                              249.1 / 38.9 ps
FF                              200.5 / 32.8 ps
==============================  ==================

SLVT is 10.2% of the standard cells (13,955 of 136,549) and 99.9% of the flops
are behind a clock gate.

Sign-off
--------

::

   PASS  size, structure, placement, design, grid, crossings, lvs, equiv, electrical,
         parasitics, slack, corners, bench, power, ir, macros, coverage, rtl, exceptions,
         constrained, clocks, sdc, routing, gatesim, drc, mutants, goals
   N/A   lock         (no locked copy stood beside that checkout, so nothing was compared)
   N/A   frozen, antenna, rebuilt, levels, faults
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   figures: period_ns=1 setup_slack_ns=0.023555 hold_slack_ns=0.010561 power_mw=18.012
   SIGNOFF PASS huanuco_ipr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run took 100 minutes with 4 jobs. The lock is not applicable in that
checkout only because no locked copy stood beside it; the test command in the
project's checkout passes it. Setup in func is +23.6 ps at SS, hold +10.6 ps at
FF, and shift setup +6.47 ns at SS. No pin breaks the slew or capacitance
limit at any corner. The clock-pin slew at TT is 44.0 ps (limit 60) and the
port registers lie within 24.2 ps of the mean arrival at SS. Power over the
workload is 18.01 mW, of which 8.18 mW are the macros, and static IR drop is
1.21% on VDD and 0.92% on VSS. The layout rules held in 85 of the die's 425
windows (62,710 markers in 14 stock rules, not judged). Mutants: 29 of 30
caught, and 18 of 20 in control. The new survivor is a bit of an entry of the
left reference shifter (``rtl/ipr_angular_shift.sv``), which the bench does
not reach with that bit set.

Project's own checks
--------------------

``make checks`` ran beside the sign-off on the same layout and failed only on
the partial load:

::

   PASS vt_mix: SLVT 13955 of 136549 standard cells (10.2%), limit 35%
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in build/final/huanuco_ipr.v
   PASS scan_shift: 16 chains, 21604 bits checked at the outputs, 2634 cycles
   PASS gating_share: 20543 of 20556 flops behind a clock gate (99.9%), limit 90%
   PASS clock_tree SS: insertion 335.3 ps (limit 350), skew 50.9 ps (limit 80)
   FAIL power_loads: full 9.897 mW, idle 0.479 mW (4.8% of full, limit 15%), partial 8.227 mW (83.1% of full, limit 50%), extracted

The partial load stays a miss (review R8); its cause and the change it needs
are in the open list of the README and in the review table.
