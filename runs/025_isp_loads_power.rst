Run 025: power of the ISP path loads, the first design change for R8
===================================================================

The ISP path loads (specification, ISP path loads; RTL of commit 319d79a)
address the largest excess that run 019 found in an ISP sample: every block
loaded all 129 entries of both reference lines in refs and again in angular,
and the side taps and the DC tree switched on beats that do not use them.
This run judges the change on the routed layout of run 022 with all three
loads, from ``make checks`` of that run and a split by unit of the same
activity (``scripts/power.tcl`` with ``POWER_INSTANCES``, then
``scripts/power_split.py``, three sessions side by side, 26 minutes each).

The bench changed between the two runs as well. The partial load is now
paced at half the full load's measured rate, 2.199 samples a nanosecond, and
the design takes it at 2.13, where run 018 carried 2.40. Its window grew from
1,522 to 1,708 ns for the same 3,648 samples. The full load's window and
samples are the same (2,794 ns, 12,288 samples). Energies per window and per
sample separate the design change from the pace.

::

   FAIL power_loads: full 9.551 mW, idle 0.492 mW (5.2% of full, limit 15%),
        partial 6.575 mW (68.8% of full, limit 50%), extracted

==================  ===============  ===============  =========================
Row                 Full load (mW)   Partial (mW)     Partial energy (nJ)
                    run 018 / 022    run 018 / 022    run 018 / 022 / change
==================  ===============  ===============  =========================
refs                2.226 / 2.104    1.565 / 1.176    2.38 / 2.01 / -0.37
angular             2.158 / 1.795    3.204 / 2.323    4.88 / 3.97 / -0.91
recon               1.069 / 1.223    0.668 / 0.648    1.02 / 1.11 / +0.09
isp_seq, cmd        0.194 / 0.196    0.195 / 0.188    0.30 / 0.32 / +0.02
MIP units, weights  1.376 / 1.348    0.133 / 0.099    0.20 / 0.17 / -0.03
clock network       2.417 / 2.327    2.206 / 1.916    3.36 / 3.27 / -0.09
scan paths          0.133 / 0.123    0.104 / 0.056    0.15 / 0.10 / -0.06
ports and other     0.325 / 0.434    0.151 / 0.170    0.23 / 0.29 / +0.06
total               9.897 / 9.552    8.227 / 6.575    12.52 / 11.23 / -1.29
==================  ===============  ===============  =========================

=======================  ========  ========
Figure                   Run 018   Run 022
=======================  ========  ========
ISP sample energy        3.433 pJ  3.078 pJ
Mixed sample energy      2.250 pJ  2.172 pJ
ISP over mixed           1.53      1.42
Partial over full        83.1%     68.8%
Idle over full           4.8%      5.2%
=======================  ========  ========

The change took 10.3% off an ISP sample, 0.91 nJ in angular and 0.37 nJ in
refs over the partial window. Run 019 estimated 1.36 mW for the reference
loads and the side taps together, 2.07 nJ over its window, so the change
gave about 60% of the estimate. At the old rate of 2.40 samples a nanosecond
the partial load would be 77.3% of the full load (3.078 pJ at 2.397 samples a
nanosecond), so of the 14.3 points gained, 5.8 come from the design and 8.5
from the defined pace. recon rose by 0.09 nJ in the partial
window and 0.15 mW in the full load, and ports and other logic by 0.06 nJ:
run 022's placement moved recon and the control units north (run 022), and
their wires grew.

50% needs an ISP sample at no more than a mixed sample other than ISP, about
1.75 pJ in run 019, 43% below this run's 3.08 pJ. What is left of it: angular
2.32 mW (its eight lanes' per-beat pipeline most of it), the clock network
1.92 mW, refs 1.18 mW and recon 0.65 mW in the partial load. The unit gates
of cmd, recon and isp_seq stay open in nearly every cycle, which the review of
this change (rows P1 and P2) showed to need more than a change of their
enables.

Not checked: the figures rest on run 022's layout, whose clock tree misses
its insertion limit at SS and which has no sign-off. The split's method and
its limits are those of run 019.
