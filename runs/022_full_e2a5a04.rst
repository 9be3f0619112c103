Run 022: clean build of the ISP path loads, clock tree over its limit
=====================================================================

The first clean build after the closure changes: the RTL with bounded array
reads (commit 84e91ae) and the ISP path loads (commit 319d79a), the scan
enable's tree held through timing repair (commit b7ca0ea), the views per mode
and corner, and the new project checks. It ran at commit e2a5a04 with 8
threads into an empty build folder and reached GDS and views in 23 minutes.

Flow
----

Synthesis gave 104,247 cells and 20,869 um2 (run 018: 105,673 and 20,956).
The placed design missed the placement bound, -60.0 ps and TNS -8.57 ns in
func at SS after detailed placement (``2_2_place.timing.rpt``), on paths from
the above shifter's select flops to the lanes' operand registers. Timing
repair after the clock tree closed it (WNS 0, hold +1.4 ps in the flow), the
router left no violation, and the final layout has 137,812 standard cells.

Project's own checks
--------------------

::

   PASS vt_mix: SLVT 14848 of 137812 standard cells (10.8%), limit 35%
   PASS gating_share: 20569 of 20582 flops behind a clock gate (99.9%), limit 90%
   PASS scan_shift: 16 chains, 21642 bits checked at the outputs, 2638 cycles
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in build/final/huanuco_ipr.v
   PASS gate_rules: macro enables and idle clock gates in runs smoke, reset and idle
   FAIL clock_tree SS: insertion 372.9 ps (limit 350), skew 78.5 ps (limit 80)
   PASS clock_tree TT: insertion 285.4 ps (limit 350), skew 68.5 ps (limit 80)
   PASS clock_tree FF: insertion 235.1 ps (limit 350), skew 61.5 ps (limit 80)
   FAIL: MIP channel 46.0 um wide at 61.4% cell density        (floorplan_final)
   FAIL power_loads: full 9.551 mW, idle 0.492 mW (5.2% of full, limit 15%),
        partial 6.575 mW (68.8% of full, limit 50%), extracted

The floorplan check on the final layout passed every other item, among them
no scan enable net over 25 pins and a utilization of 63.7%. On the global
placement the channel holds 56.7% (limit 60%). The power figures are the
judgement of the ISP path loads, in run 025.

Sign-off
--------

The whole sign-off with ``--record`` and 8 jobs ran beside ``make checks``
and an analysis session, and the kernel stopped it for lack of memory after
19 minutes, its own process at 15.6 GB. Lock, size, placement, design,
structure, grid and crossings had passed. It was not run again on this
layout, because the clock tree had missed its limit. Sign-off and the
project's checks must not run side by side at this size.

Cause
-----

The pin placer had the whole west and east edges to choose from and put the
data pins north: ``cmd_in`` at y = 124 to 166 um, ``res_in`` at 67 to 122 and
``rec_out`` at 33 to 166, where runs 017 to 021 had 58 to 119, 6 to 21 and
2 to 116. cmd, isp_seq and recon's queues followed them (medians at y = 157
and 149 um), far from the clock root on the south edge, and the latest clock
pin is ``u_recon.rec_out_data[107]``. The final placement also moved isp_seq,
refs and recon cells into the MIP channel (846, 562 and 344 cells) where run
021 had MIP cells, which raised its density. Run 023 fixes the pin ranges.

=========================================  ====================  ===================
Figure                                     Run 021 (RTL eada087)  Run 022
=========================================  ====================  ===================
Placed WNS / TNS, func SS                  -33.3 / -790.5 ps     -60.0 / -8,572 ps
Standard cells, final                      137,764               137,812
Insertion / skew SS                        337.1 / 48.1 ps       372.9 / 78.5 ps
Insertion / skew TT                        250.0 / 35.8 ps       285.4 / 68.5 ps
Insertion / skew FF                        201.1 / 29.9 ps       235.1 / 61.5 ps
MIP channel density, final                 54.2%                 61.4%
=========================================  ====================  ===================
