Run 046: release 1.3, commit 566711c
====================================

Release 1.3 carries the eight mends of the cycle budgets at CTU starts, the
ISP turnaround and the MIP loop, and the bench's restored checks. A clean clone of commit 566711c with ``build/`` on an empty folder ran
``make signoff`` in one piece: 75 minutes 14 seconds, of which the layout
and views took 16 minutes with 8 threads, and sign-off (``-j 4 --record``)
59 minutes with ``make checks`` beside it. The target exits with status 2,
from ``power_loads``, the listed miss::

   PASS  bench        15 of 15 items passed, 1326 s
   PASS  electrical   13 of 13 items passed, 1446 s
   PASS  slack        36 of 36 items passed, 1454 s
   PASS  gatesim      24 of 24 items passed, 3294 s
   PASS  drc          3 of 3 items passed, 3333 s
   PASS  mutants      2 of 2 items passed, 3625 s
   SIGNOFF PASS huanuco_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS vt_mix: SLVT 4516 of 125010 standard cells (3.6%), limit 35%
   PASS gating_share: 21261 of 21273 flops behind a clock gate (99.9%), limit 90%
   PASS scan_shift: 16 chains, 22327 bits checked at the outputs, 2724 cycles
   PASS clock_tree SS: insertion 296.5 ps (limit 350), skew 45.9 ps (limit 80)
   PASS clock_tree TT: insertion 227.8 ps (limit 350), skew 38.6 ps (limit 80)
   PASS clock_tree FF: insertion 191.5 ps (limit 350), skew 35.3 ps (limit 80)
   FAIL power_loads: full 8.670 mW, idle 0.375 mW (4.3% of full, limit 15%), partial 5.609 mW (64.7% of full, limit 50%), extracted

The floorplan and scan, gate-rule and reset checks pass as well. Beside the
sign-off, ``scripts/views_readback.tcl`` read every view back
(``PASS readback arcs: largest gap between Liberty and routed design 1.0 ps``)
and ``scripts/hold_buffers.tcl`` counted the hold buffers.

The bench
---------

==============================================  =============  ===============
Figure (bench, sign-off)                        Release 1.2    Release 1.3
==============================================  =============  ===============
ISP turnaround from the last residual           13             12
MIP loop, all runs and CTU starts               39             22
MIP loop after a CONFIG on a top edge           24             20 (strip), 22
16x16 MIP over CTUs of 32 / 64 / 128            37.3 / 33.2 /  32.00
                                                32.3
EXTERNAL 16x16 over 64 CTUs                     32.6           32.00
8x4, 8x8, 16x4, 8x16, 16x8 MIP in one CTU       10, 11, 11,    4, 8, 8, 16, 16
                                                17, 17
Mixed picture of the workload run               4.40 /ns       4.67 /ns
==============================================  =============  ===============

Release 1.2's column is the restored bench on release 1.2's design with the
cubic filter mend (commit dadb15d's bench on c9dc594's RTL, seed 1).

The layout
----------

========================================  ===================  ===================
Figure                                    Release 1.2 (044)    Release 1.3 (046)
========================================  ===================  ===================
Cells after synthesis                     104,680              107,403
Registers                                 not read             21,273
Placed WNS before repair (flow)           -50.5 ps             -79.3 ps
Setup, func SS (sign-off)                 +7.9 ps              +9.9 ps
Hold, FF (sign-off)                       +6.7 ps              +7.3 ps
Shift setup, SS                           not read             +6.47 ns
Clock insertion / skew, SS                338.4 / 54.4 ps      296.5 / 45.9 ps
Clock-pin slew, port skew                 not read             42.4 ps, 22.3 ps
Tree cells LVT                            816 of 2,392         1,889 of 2,901
SLVT share                                4.1%                 3.6%
Hold buffers, all / shift paths alone     3,747 / 1,275        3,158 / 1,355
Standard cells placed / final             116,980 / 126,292    119,557 / 125,010
Cell area (sign-off)                      18,743 um2           18,938 um2
Wire (sign-off)                           1.652 m              1.485 m
IR drop VDD / VSS                         not read             1.04% / 1.10%
Full load                                 8.454 mW             8.670 mW
Partial load, share of full               5.520 mW, 65.3%      5.609 mW, 64.7%
Idle, share of full                       0.459 mW, 5.4%       0.375 mW, 4.3%
========================================  ===================  ===================

The full load's power rose because its rate rose: the mixed picture now
takes 2,630 ns for its 12,288 samples, against 2,794 ns, so its energy a
sample fell from 1.922 to 1.856 pJ. The partial load's pace follows at half
that rate. The clock tree is shorter at every corner, so more tree cells
took their LVT twin within the insertion limit.

The placed WNS before repair, -79.3 ps on the flow's estimate, misses the
specification's placement bound of -50 ps. The worst path runs from
angular's block register ``blk_negative`` into lane 7's operand register,
a path whose RTL this release did not change; a first build of commit
83ae02c read -120.2 ps on angular's DC sum there, and release 1.2 -50.5 ps on
mip_bdry's quad sum. Repair after the clock tree closes it, and sign-off's
setup is +9.9 ps.

Mutants
-------

Sign-off's mutation check passes its bars (27 of 30, 16 of 20 in control)
and names seven survivors. Three are release 1.2's, with the reasons in the
README. Four are new, in logic of this release: bit 0 of the constant in
isp_seq's ``later_beats`` shift, refs' ``same_row_next`` with its row compare
stuck at 1, recon's pace term ``ang_next != 2'd0`` stuck at 1, and bit 3 of
refs' ``line_state`` reset value. Directed simulations and probes after the
run found no legal input that tells them from the design at the ports. The
``later_beats`` constant only sets a CU's late flag more often, and that flag
is never set in a stream that leaves no CU out. The pace term differs only
in a state that angular's beat spacing never leaves recon in; a probe on it
never fired in the twelve runs. ``same_row_next`` stuck at 1 changes samples
only when whole CTUs are left out, which the integration notes forbid; a
stream that leaves them out tells it apart. The ``line_state`` reset value
sends a spurious flush pulse after reset, which the design's assertion in
isp_seq catches in every run (exit status 1), while every port check
passes. No test was added for them.

Release run
-----------

``signoff run signoff/huanuco_ipr.toml --release -j 4`` ran on the same
build after the recorded figures were committed (commit 6a1ada0, whose
layout inputs are those of 566711c), in 56 minutes::

   PASS  mutants      2 of 2 items passed, 3316 s
   PASS  record       65 of 65 items passed, 0 s
   SIGNOFF PASS huanuco_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

- The clock power split (``scripts/clock_power.py``) was not run.
- The views' flat timing in OpenROAD was not read.
- The Liberty's clock tree paths and the macros' minimum period were not
  read.

``.ci/run`` ran in a fresh clone of commit 0215bc6 with an empty HOME
beside the release run, and passed in 10 minutes 41 seconds.
