Run 029: clean-checkout sign-off of commit b02623d
==================================================

The closing run of the current RTL, which holds all three design changes for
the partial load (the ISP path loads, the reference store clock and angular's
registers by beat use) and the SLVT clock tree of run 027. A fresh clone of
commit b02623d ran ``make signoff`` into an empty build folder, with 8 threads
for the layout: clean, the flow to GDS and views (19 minutes), the whole
sign-off with ``--record`` and 4 jobs (105 minutes, beside other jobs), then
``make checks`` on the same layout.

Flow
----

Synthesis gave 105,441 cells, 20,584 of them registers, and 20,929 um2. The
placed design met the placement bound, WNS -36.0 ps and TNS -0.87 ns in func
at SS, and the timing repair after the clock tree closed it. The router left
no violation, and the final layout has 134,570 standard cells at 62.9%
utilization.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 2360 s
   PASS  corners      11 of 11 items passed, 2360 s
   PASS  bench        14 of 14 items passed, 3432 s
   PASS  ir           2 of 2 items passed, 4748 s
   PASS  gatesim      22 of 22 items passed, 5097 s
   PASS  drc          3 of 3 items passed, 6166 s
   PASS  mutants      2 of 2 items passed, 6314 s
           note: survivor 5 (all): rtl/ipr_angular.sv:381: bit 4 of a constant inverted in 'bundle_pblk.ref_h > 8'(16 * s)'
           note: survivor 93 (control): rtl/ipr_weights.sv:42: '|sram_ce' stuck at 0
           note: survivor 104 (control): rtl/ipr_cmd.sv:48: u_cmd.cmd_in_valid stuck at 1
           note: survivor 107 (control): rtl/ipr_refs.sv:652: u_refs.left_load[28] stuck at 1
   SIGNOFF PASS huanuco_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup in func is +21.0 ps at SS, hold +9.9 ps at FF, shift setup +6.47 ns
at SS. Clock-pin slew is 48.7 ps, port skew 16.0 ps. Static IR drop at the
specified macro power is 1.61% on VDD and 2.73% on VSS. Coverage is 99.3% of
lines and 98.5% of branches, and mutants 29 of 30 and 17 of 20 in control.
The 28 figures went to ``runs/signoff.csv``.

Project's own checks
--------------------

::

   PASS vt_mix: SLVT 16622 of 134570 standard cells (12.4%), limit 35%
   PASS gating_share: 20571 of 20584 flops behind a clock gate (99.9%), limit 90%
   PASS clock_tree SS: insertion 310.9 ps (limit 350), skew 57.5 ps (limit 80)
   PASS clock_tree TT: insertion 238.7 ps (limit 350), skew 45.0 ps (limit 80)
   PASS clock_tree FF: insertion 202.1 ps (limit 350), skew 40.4 ps (limit 80)
   PASS scan_shift: 16 chains, 21640 bits checked at the outputs, 2638 cycles
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in build/final/huanuco_ipr.v
   PASS gate_rules: macro enables and idle clock gates in runs smoke, reset and idle
   FAIL: 18981 of 21126 scan-enable pins on the scan_en tree      (floorplan_final)
   FAIL power_loads: full 9.121 mW, idle 0.623 mW (6.8% of full, limit 15%),
        partial 6.044 mW (66.3% of full, limit 50%), extracted

The floorplan check's trace of the scan enable passed only cells named BUF,
INV or HB, and repair had put a clock inverter (``CKINVDCx20``) into the
tree, so 2,145 pins looked detached. Traced through every cell with a single
input (commit 56175df), all 21,126 pins are on the tree, no net drives more
than 25 pins, and every other item passes, among them the MIP channel at
59.7%::

   pass: 21126 of 21126 scan-enable pins on the scan_en tree
   pass: scan enable nets drive at most 25 pins, limit 25 (0 over: )
   0 failed

The flow's own trace, which holds the tree through timing repair, has the
same gap: below that inverter the nets were not held. It is left as it is in
this release, because changing it changes every layout stage.

Third design change for the partial load
----------------------------------------

The third change (commit de3d0b4; specification, Angular registers by beat
use; review rows A1 to A3) addressed angular, the largest row of the partial
load in run 028 (2.255 mW). Its PDPC registers were clocked on every beat
although 80.7% of the partial load's beats have no PDPC, its coefficient
registers reloaded equal values, and its unit clock ran while the output
waited on recon. Run 028 is the reference: the same flow, with the reference
store clock and without this change.

The new gates opened as planned: the coefficient gate in 13.2% of the
partial load's cycles, the three PDPC gates in 5.1%, and angular's unit gate
in 51.8% of them, against 74.4% in run 028. The full load's unit gate share
stays at 31.7%, since recon never stalls angular there. Power by unit (mW),
run 028 against run 029:

==================  ===============  ===============  ===============
Row                 Full             Partial          Idle
==================  ===============  ===============  ===============
refs                2.026 / 2.059    1.115 / 1.125    0.061 / 0.063
angular             1.728 / 1.601    2.255 / 2.055    0.176 / 0.171
recon               1.228 / 1.230    0.633 / 0.612    0.017 / 0.015
isp_seq, cmd        0.204 / 0.201    0.198 / 0.194    0.009 / 0.008
MIP units, weights  1.408 / 1.393    0.091 / 0.091    0.050 / 0.050
clock network       2.320 / 2.327    1.879 / 1.827    0.319 / 0.304
scan paths          0.108 / 0.101    0.050 / 0.051    0.002 / 0.002
ports and other     0.211 / 0.209    0.090 / 0.090    0.008 / 0.009
total               9.232 / 9.121    6.312 / 6.044    0.642 / 0.623
==================  ===============  ===============  ===============

The change saved 0.268 mW of the partial load and 0.111 mW of the full load
(estimate 0.291 and 0.149 mW), and the ratio fell from 68.4% to 66.3%.
angular's own clock pins took 0.516 mW of the partial load against 0.682 mW,
and the clock network 0.052 mW less.

Three changes took the partial load from 83.1% (run 018) to 66.3% of the
full load; the pace at half the full load's rate gave 8.5 points of that
(run 025). 50% stays out of reach, because the full load carries the same
ISP work, so an ISP sample must cost no more than a mixed sample other than
ISP, and one still costs about 1.6 times as much. ``power_loads`` stays in
the pending list with this figure.

Not run on this layout: the equivalence of the placed netlist (CI runs it at
global placement; sign-off's ``equiv`` and ``rtl`` passed).
