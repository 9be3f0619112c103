Run 044: release 1.2, commit f52a9b7
====================================

Release 1.2 is the third attempt at cutting the clock power by a third: run 043's changes with the LVT step
bounded at 330 ps and the recovery stage's slew bound. A first clean build of
commit 56b1737 failed sign-off's electrical check on one pin, at 324.7 ps of
slew against 320 ps (``rebuffer26881/A`` at SS, in both modes), whose driver
the recovery stage had moved from SLVT to LVT on the flow's extraction. Its
sign-off was stopped after the groups below had passed or failed, and commit
f52a9b7 keeps a swapped cell's loads a fifth under the limit. This record is
of commit f52a9b7.

Build and sign-off
------------------

A clone of commit f52a9b7 with ``build/`` on a copy of the first build's
folder ran ``make all``. The new flow settings changed every stage's
checksum, so every stage ran again from synthesis, 13 minutes 45 seconds with
8 threads. The steps of ``make signoff`` then ran by hand: ``signoff run
signoff/huanuco_ipr.toml -j 4 --record`` (52 minutes) with ``make checks``
beside it (30 minutes), to fit the session.

::

   PASS  electrical   13 of 13 items passed, 1425 s
   PASS  slack        36 of 36 items passed, 1431 s
   PASS  clocks       10 of 10 items passed, 2372 s
   PASS  drc          3 of 3 items passed, 2944 s
   PASS  mutants      2 of 2 items passed, 3094 s
   SIGNOFF PASS huanuco_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS vt_mix: SLVT 5221 of 126292 standard cells (4.1%), limit 35%
   PASS scan_shift: 16 chains, 21643 bits checked at the outputs, 2638 cycles
   PASS gating_share: 20569 of 20581 flops behind a clock gate (99.9%), limit 90%
   PASS clock_tree SS: insertion 338.4 ps (limit 350), skew 54.4 ps (limit 80)
   PASS clock_tree TT: insertion 263.0 ps (limit 350), skew 44.5 ps (limit 80)
   PASS clock_tree FF: insertion 221.5 ps (limit 350), skew 38.6 ps (limit 80)
   FAIL power_loads: full 8.454 mW, idle 0.459 mW (5.4% of full, limit 15%), partial 5.520 mW (65.3% of full, limit 50%), extracted

The other project checks (floorplan and scan, gate rules, reset) pass.
``make checks`` exits with status 2 on ``power_loads``, the listed miss.
Sign-off's mutation check left three survivors: bit 4 of the constant in
angular's segment compare, ``|sram_ce`` stuck at 0 in weights and
``left_load[28]`` stuck at 1 in refs. ``cmd_in_valid`` stuck at 1, a
survivor of release 1.1, is gone with cmd's new enable.

Before and after
----------------

==========================================  ===================  ===================
Figure                                      Release 1.1 (037)    Release 1.2 (044)
==========================================  ===================  ===================
Full load                                   8.654 mW             8.454 mW
Partial load, share of full                 5.749 mW, 66.4%      5.520 mW, 65.3%
Idle, share of full                         0.602 mW, 7.0%       0.459 mW, 5.4%
Clock, partial load                         2.822 mW             2.402 mW (-14.9%)
Clock, full load                            3.844 mW             3.338 mW (-13.2%)
Clock, idle                                 0.306 mW             0.297 mW
Rest of the design, partial load            2.928 mW             3.118 mW
Rest of the design, full load               4.811 mW             5.116 mW
Setup, func SS (sign-off)                   +29.2 ps             +7.9 ps
Hold, FF (sign-off)                         +7.0 ps              +6.7 ps
Clock insertion / skew, SS                  314.2 / 59.8 ps      338.4 / 54.4 ps
Clock insertion / skew, TT                  245.1 / 51.8 ps      263.0 / 44.5 ps
Clock insertion / skew, FF                  208.2 / 47.9 ps      221.5 / 38.6 ps
SLVT share                                  14.6%                4.1%
Hold buffers, all / shift paths alone       2,275 / 996          3,747 / 1,275
Standard cells placed / final               116,800 / 122,705    116,980 / 126,292
Cells after synthesis                       105,435              104,680
Cell area (sign-off)                        18,437 um2           18,743 um2
Wire (sign-off)                             1.450 m              1.652 m
==========================================  ===================  ===================

Clock power by part, partial load (mW), from ``scripts/clock_power.py`` on
this layout's windows as in run 040: tree above every gate 0.187 (0.163),
unit trees 0.585 (0.838), trees below the fine gates 0.466 (0.500), SRAM
clock buffers 0.009 (0.009), gates on every edge 0.098 (0.120), gates' open
edges 0.028 (0.029), register clock pins 0.944 (1.047), tree leakage 0.085
(0.117), release 1.1's in brackets. The rows add to the check's total within
0.0001 mW in each load.

The saving and its limits
-------------------------

The clock fell by 0.420 mW in the partial load and 0.506 mW in the full one,
a seventh, not the third that was aimed at. Of the partial load's
saving, 0.253 mW came off the unit trees, most of it edges that loaded
nothing below the unit gates of cmd, isp_seq and recon (0.403 mW of such
edges in run 040). What limits the rest:

- The registers' own clock pins are 0.944 mW, 39% of the clock. Of release
  1.1's 1.047 mW, 0.555 mW were pins clocked in cycles when another register
  of the same gate loaded (run 040), which only finer gates in angular,
  recon and refs can cut. That is RTL work beyond this release.
- Insertion at SS sets how many tree cells can be LVT. The changed netlist's
  tree already reached 330.8 ps at SS without any LVT cell (run 043), so the
  step moved 816 of 2,392 cells, against 1,900 of 2,517 on release 1.1's
  placement (run 042), and the tree's leakage fell from 0.117 to 0.085 mW
  rather than to 0.045 mW.
- The trunk above every gate rose from 0.163 to 0.187 mW with the new
  placement's tree.

The rest of the design rose by 0.190 mW in the partial load and 0.305 mW in
the full one, against the recovery stage's leakage saving (leakage by the
flow's report 284.8 to 206.6 uW). The layout carries 1,472 more hold buffers,
from the routed margin of 12 ps and the LVT step, and 13.9% more wire in
sign-off's count. The split by unit of that rise was not made. A saving shared
by both loads moves the ratio little, as run 019 showed: the partial load fell
by 0.229 mW and the full by 0.200 mW, so the ratio moved from 66.4% to 65.3%.
Of the partial load's clock saving, 0.403 mW lies in cmd, isp_seq and recon
(0.957 against 0.554 mW of clock), 0.265 mW of it in their unit trees (0.382
against 0.117 mW), which were paid for edges that loaded nothing.

Figures that moved the wrong way
--------------------------------

- Setup at SS fell from +29.2 to +7.9 ps. The recovery stage moves logic to
  LVT until paths keep 10 ps on the flow's extraction, and sign-off reads
  less than that on the worst one. It stays above the limit of 0.
- Hold at FF is +6.7 ps against +7.0 ps. The routed margin of 12 ps (run
  041) did not raise it: the worst hold path starts at an input port, whose
  budget the repair sessions still count from a register picked over three
  corners, 3.2 ps later at FF than sign-off's (run 041). Review row K1 stays
  open.
- Insertion at SS rose from 314.2 to 338.4 ps, within 350, from the new
  netlist's tree and the LVT cells. Skew fell at every corner.
- Hold buffers rose from 2,275 to 3,747; the shift paths' share stays under
  2,000 (1,275).
- Cell area rose by 306 um2 and wire by 0.20 m with the hold buffers and the
  new placement.

Release run
-----------

``signoff run signoff/huanuco_ipr.toml --release -j 4`` ran on the same
build after the recorded figures were committed (commit 5ad8ab0, whose
layout inputs are those of f52a9b7)::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS huanuco_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

- The Liberty read-back (``scripts/views_readback.tcl``) was not run on this
  build.
- ``make signoff`` itself was not run in one piece: the build folder was a
  copy of the failed build's, although every stage ran again, and the checks
  ran beside the sign-off.
- The rise of the rest of the design was not split by cause.
