Run 018: rebuild on a new machine and the whole sign-off of commit 0000ea3
==========================================================================

A fresh clone of commit 9f8c936 (the flow of commit 5b8aac2 and the RTL of
commit eada087, unchanged) built the layout and the hand-off views from
committed files alone, with 8 threads, on a machine that had none of the
earlier builds. It took 16 minutes. The checkout then moved to commit
0000ea3, which only adds a directed CU to the bench's ``isp`` run; ``make
all`` redid no stage. The whole sign-off ran there with ``--record`` and 8
jobs, and the project's own checks beside it.

Flow
----

The flow repeated run 017 exactly: placed WNS -33.3 ps and TNS -790.5 ps in
func at SS after detailed placement (``2_2_place.timing.rpt``), no router
violation, 30 hold buffers in the last repair round, 136,549 standard cells,
and a layout picture byte for byte equal to run 017's (``make picture``), so
``doc/layout.png`` is unchanged.

Sign-off
--------

::

   PASS  size, placement, design, structure, grid, crossings, bench, equiv, macros,
         coverage, lvs, electrical, parasitics, slack, corners, power, gatesim, ir,
         routing, rtl, exceptions, constrained, clocks, sdc, drc, mutants, goals
   N/A   lock         (no locked copy stood beside that checkout, so nothing was compared)
   N/A   rebuilt, frozen, antenna, levels, faults
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   note: survivor 93 (control): rtl/ipr_weights.sv:42: '|sram_ce' stuck at 0
   note: survivor 104 (control): rtl/ipr_cmd.sv:48: u_cmd.cmd_in_valid stuck at 1
   note: (rtl) not a full proof: 2268 of 62363 compare points rest on 20000 random cycles
   SIGNOFF PASS huanuco_ipr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run took 68 minutes. The 26 figures it wrote are equal to those of run
017, so ``runs/signoff.csv`` did not change. The lock is not applicable in
that checkout only because no locked copy stood beside it; the test command
in the project's checkout passes it. Setup in func is +23.6 ps at SS, hold
+10.6 ps at FF, shift setup +6.47 ns at SS; clock-pin slew at TT 44.0 ps,
port skew 24.2 ps at SS; power over the workload 18.01 mW, of which 8.18 mW
are the macros; static IR drop 1.21% on VDD. Coverage is 99.3% of lines and
98.8% of branches. Gate-level simulation passed all 22 runs, with the new
``isp`` run on both netlists.

Mutants: 30 of 30 caught over all modules (run 017: 29), 18 of 20 in control.
The survivor of run 017, a bit of the left reference shifter's fourth stage,
reaches the window only at entries 17 to 19, which only the
PDPC left taps of 2-wide sub-partitions 64 high at angle 2 read (16 + the row
in the beat). No run made such a CU; the ``isp`` run now pins one (an 8x64
CU split into columns, mode 52), and the mutant fails that run. The two
control survivors are the clock-gate enables listed in the README.

The rtl check's note says that 2,268 of its 62,363 compare points, outputs of
the angular unit, rest on 20,000 random cycles rather than on a proof; the
check passes as it stands.

Project's own checks
--------------------

``make checks`` ran beside the sign-off on the same layout, with the same
results as run 017:

::

   PASS vt_mix: SLVT 13955 of 136549 standard cells (10.2%), limit 35%
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in build/final/huanuco_ipr.v
   PASS gating_share: 20543 of 20556 flops behind a clock gate (99.9%), limit 90%
   PASS scan_shift: 16 chains, 21604 bits checked at the outputs, 2634 cycles
   PASS clock_tree SS: insertion 335.3 ps (limit 350), skew 50.9 ps (limit 80)
   PASS clock_tree TT: insertion 249.1 ps (limit 350), skew 38.9 ps (limit 80)
   PASS clock_tree FF: insertion 200.5 ps (limit 350), skew 32.8 ps (limit 80)
   FAIL power_loads: full 9.897 mW, idle 0.479 mW (4.8% of full, limit 15%), partial 8.227 mW (83.1% of full, limit 50%), extracted

The partial load stays a miss (review R8).
