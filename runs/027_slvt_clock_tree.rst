Run 027: SLVT clock tree
========================

Runs 022 to 026 missed the insertion limit at SS on the current RTL (372.9 to
429.3 ps against 350 ps). Moving pins and registers shifted the latest sink
but never took the tree below 366 ps, and each change cost something
elsewhere. The tree itself is slow: its 2,147 buffers and the 537 clock gates
were LVT, and a path from the clock pin to a register passes up to ten of
them. This run builds the same layout with SLVT buffers and gates. The clock
gates stay LVT in the RTL and in synthesis, and the clock tree stage swaps
them to ``ICGx2_ASAP7_75t_SL`` before the tree is built, so that the RTL,
its equivalence and the placed netlist keep one cell.

The run started from run 023's placement (commit fb897ee's flow, RTL of
commit 319d79a, 8 threads), with the clock tree stage and every stage after it
run again with the new settings. Both trees were also taken to the first
extraction on that placement.

::

   clock_tree SS: 20588 clock pins, earliest 244.8 ps at u_recon.g_store[0].entry[104]$_DFF_P_/CLK,
                  latest 292.0 ps at u_recon.rec_out_data[86]$_DFF_P_/CLK
   PASS clock_tree SS: insertion 292.0 ps (limit 350), skew 47.1 ps (limit 80)
   PASS clock_tree TT: insertion 228.9 ps (limit 350), skew 44.6 ps (limit 80)
   PASS clock_tree FF: insertion 194.9 ps (limit 350), skew 42.9 ps (limit 80)
   pass: MIP channel 46.0 um wide at 58.8% cell density
   pass: scan enable nets drive at most 25 pins, limit 25 (0 over: )
   PASS vt_mix: SLVT 14231 of 134513 standard cells (10.6%), limit 35%

The faster tree moved the launch and capture clocks of the angular shifter
paths apart: after the first extraction the design missed setup by 88.2 ps
(TNS -15.95 ns, 361 of the failing endpoints in the angular lanes), against
13.4 ps in run 022. The three routed repair rounds closed it to -0.1 ps at
SS in the flow's own timing, with hold at +11.3 ps at FF. The router left no
violation.

=====================================  ===============  ===============
Figure                                 LVT tree         SLVT tree
=====================================  ===============  ===============
Insertion / skew SS, final             392.0 / 89.6 ps  292.0 / 47.1 ps
                                       (run 023)
Latest network latency SS, first       411.7 ps         306.6 ps
extraction (rise, flow report)
WNS / TNS SS, first extraction         -7.0 / -7.0 ps   -88.2 / -15,952 ps
WNS SS, final (flow)                   0 (run 023)      -0.1 ps
MIP channel density, final             n/a              58.8%
SLVT share                             n/a              10.6%
=====================================  ===============  ===============

Not run on this layout: sign-off, the power loads and the bench on the final
netlist. The run used the stage scripts with the new settings given in the
environment rather than a build from synthesis, because the settings change no
stage before the clock tree. A clean build of the closing RTL repeats it.

Power
-----

``scripts/power_loads.sh`` on this layout, later the same day, with the
split by unit of ``scripts/power_split.py``::

   FAIL power_loads: full 9.702 mW, idle 0.578 mW (6.0% of full, limit 15%),
        partial 6.748 mW (69.6% of full, limit 50%), extracted

The faster tree costs power in every load. Its own rows come to 2.734,
2.200 and 0.287 mW in the full, partial and idle loads, against 2.327, 1.916
and 0.173 mW of the LVT tree of run 022 (run 025), and 0.13 mW of that is
the SLVT leakage. The partial load's share rose from 68.8% to 69.6%. This
layout is the reference for the second design change (run 028).
