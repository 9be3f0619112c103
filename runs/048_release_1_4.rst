Run 048: release 1.4, the layout of the mended MIP upsampler
============================================================

Release 1.4 carries the mends of the MIP upsampler (commit afc2145,
run 047) in a new layout. Five builds are in this run: a clean build of
commit 8b3f055 that met timing but missed the specification's clock skew at
SS; a rebuild of its last routed rounds with a routed skew bound (commit
37bec82); the clean ``make signoff`` of 37bec82, whose final DEF was byte
for byte the rebuild's and whose sign-off failed the clock-pin slew at TT;
a rebuild of the last routed rounds with a clock-pin slew bound (commit
8c2392a); and the clean ``make signoff`` of 8c2392a, the release's layout.

Clean build of commit 8b3f055
-----------------------------

A clone at commit 8b3f055, built into an empty folder by ``make signoff``,
read -42.1 ps after global placement, -38.1 ps after placement and
-128.3 ps after the route stage, as the clean build of a8af55d in run 047
did. The first routed round (``6_eco``) left one M6 spacing violation over
the right edge of line memory ``u_refs.u_line0.u_ram`` after three router
calls; the router named its wires over that memory as the cause. The first
retry of commit 8b3f055's loop left one as well, and the second closed on
its third call. The later rounds routed clean at their first call, and the
flow ended at +0.3 ps of setup and +10.0 ps of hold.

On that layout sign-off's ``timing`` and ``electrical`` groups passed
(setup +4.3 ps at func SS, hold +7.8 ps at FF), but ``make checks`` failed
the clock tree at SS::

   FAIL clock_tree SS: insertion 336.3 ps (limit 350), skew 81.4 ps (limit 80)
   PASS clock_tree FF: insertion 220.1 ps (limit 350), skew 59.5 ps (limit 80)
   PASS clock_tree TT: insertion 261.5 ps (limit 350), skew 67.3 ps (limit 80)

The latest register, refs' ``stage_above_fill[9]``, hangs on an LVT leaf
buffer (``clkbuf_leaf_2__021885_``, 97.4 ps with its wire at SS) below an
LVT clock gate, on a root net of 176.5 um that spreads refs' stage
registers from y = 43 to 142 um. The tree stage had let that branch take
LVT at 293.1 ps at most on placement estimates; routed it came to 336.3 ps.
The earliest register, in mip_mac, was at 254.9 ps. Nothing had moved the
cells after the tree stage.

The power check stopped as well: the power reader read the workload's
window with ``stoll``, since the window opened with the bench's real
constants (2.336 and 0.01), and it reads a real value only when it is a
whole number. Commit 45a76e2 leaves real variables out of the window.

The sign-off run of that build was stopped after its ``gatesim`` group,
once the clock check had failed; its ``lock`` group read nothing, since the
clone lay outside the project's own folder.

Routed skew bound (commit 37bec82)
----------------------------------

The last two routed rounds (``6_4_eco`` and ``6_5_eco``) now read the
routed arrivals at SS without derates and give the latest register's LVT
tree cells, nearest first, their SLVT twin while the skew is over 72 ps.
On the same layout the round swapped two leaf buffers::

   Clock: clkbuf_leaf_2__021885_ from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, ... at 336.3 ps, 81.4 ps after ...
   Clock: clkbuf_leaf_1__021885_ from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, ... at 327.1 ps, 72.2 ps after ...
   Clock: 2 tree cells back to SLVT, registers from 255.0 to 323.7 ps at SS

and the next round read 254.8 to 315.1 ps and swapped none. The rounds'
repair mended the paths that the earlier clock moved; the flow ended at
+0.3 ps of setup and +10.1 ps of hold, and sign-off's ``timing`` and
``electrical`` groups on that layout gave setup +4.3 ps and hold +7.8 ps
again.

Clean build of commit 37bec82
-----------------------------

A clone at 37bec82 built the same final DEF as the rebuild above, byte for
byte. Its ``make checks`` passed the clock tree at every corner (SS 315.0 /
60.2 ps, TT 244.8 / 50.7, FF 207.2 / 46.6), and its sign-off passed every
group that it reached but ``clocks``::

   FAIL  clocks       8 of 10 items passed, 2882 s
           fail slew/func/TT: 64.863 ps (at most 60), u_refs.u_store.g_line[120].left_value[5]$_DFF_P_/CLK; 2 of 21273 pins over

The two registers hang at the end of a 140 um leaf net of four loads
(``clknet_leaf_1__022134_``, a BUFx16f LVT leaf buffer at (108.3, 95.0) um)
that runs round weight memory 3; the flow's extraction gave 64.1 ps at TT
and 69.5 ps at SS there. Its SLVT twin took off only 1.1 ps. That build's
sign-off was then stopped, and its power check had been stopped by mistake
along with a duplicate run of it, so it read no power.

Clock-pin slew bound (commit 8c2392a)
-------------------------------------

The same two rounds now read every clock pin's slew at TT and give the pins
over 55 ps a BUFx4 SLVT buffer of their own, placed among them, on a new
clock net, which the round routes again with the old one::

   Clock: u_refs.u_store.g_line[120].left_value[4]$_DFF_P_/CLK at 63.7 ps of slew at TT
   Clock: u_refs.u_store.g_line[120].left_value[5]$_DFF_P_/CLK at 64.1 ps of slew at TT
   Clock: clock_slew26117 drives 2 clock pins of clknet_leaf_1__022134_ from (88.88, 67.63) um

The next round found no pin over 55 ps and no skew over 72 ps. On the
rebuilt layout, sign-off's ``timing``, ``clocks`` and ``electrical`` groups
passed (clock-pin slew 52.6 ps at TT; setup +4.3 ps, hold +7.8 ps), and
``make checks``' clock tree read SS 320.5 / 65.7 ps, TT 245.8 / 51.7, FF
207.3 / 46.7.

Clean build of commit 8c2392a
-----------------------------

A clone at 8c2392a with ``build/`` on an empty folder ran ``make signoff``.
Its final DEF is byte for byte the rebuild's above, and its first routed
round closed on the same call as the builds before. The target took 8,026
seconds (2 hours 14 minutes): layout and views 54 minutes with 8 threads,
then sign-off (``-j 4 --record``) 83 minutes with ``make checks`` beside it.
It exits with status 2, from ``power_loads``, the listed miss::

   PASS  routing      6 of 6 items passed, 3352 s
   PASS  gatesim      24 of 24 items passed, 3869 s
   PASS  drc          3 of 3 items passed, 4393 s
   PASS  mutants      2 of 2 items passed, 4698 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS huanuco_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record gives cell area 19,028.5 um2, wire 1.508 m, setup +4.3 ps, hold
+7.8 ps, 106,512 cells after synthesis and 49.93 mW for the whole workload
run with macros; IR drop is VDD 1.03% (7.2 mV) and VSS 1.09% (7.7 mV).
The mutation check caught 27 of 30 and 16 of 20 in control, with release
1.3's seven survivors. ``make checks`` beside it::

   PASS clock_tree SS: insertion 320.5 ps (limit 350), skew 65.7 ps (limit 80)
   PASS clock_tree TT: insertion 245.8 ps (limit 350), skew 51.7 ps (limit 80)
   PASS clock_tree FF: insertion 207.3 ps (limit 350), skew 46.7 ps (limit 80)
   PASS vt_mix: SLVT 6298 of 127006 standard cells (5.0%), limit 35%
   PASS gating_share: 21261 of 21273 flops behind a clock gate (99.9%), limit 90%
   PASS scan_shift: 16 chains, 22327 bits checked at the outputs, 2724 cycles
   PASS gate_rules, reset_xcheck, floorplan_final (MIP channel 55.5%, utilization 61.9%)
   FAIL power_loads: full 8.735 mW, idle 0.418 mW (4.8% of full, limit 15%), partial 5.720 mW (65.5% of full, limit 50%), extracted

The bench in sign-off printed ``ctu_mixed_lost_cycles`` 0,
``mip_external_random_lost_cycles`` 0, ``mip64_after_small_lost_cycles`` 0,
``mip_after_empty_lost_cycles`` 9 and ``mixed_samples_per_ns`` 4.67;
every figure that release 1.3 also recorded is the same.

On the rebuilt layout (the same DEF and views), ``scripts/views_readback.tcl``
failed on one arc: the Liberty's setup arc of ``cmd_in_valid`` is 7.8 ps
under the routed design's at SS (7.5 at TT, 6.9 at FF), every other arc
within 1.2 ps; the worst routed path from that port runs through a full
adder's carry output into its sum. ``scripts/hold_buffers.tcl`` counted
3,675 hold buffers, 1,416 at scan inputs and 48 at scan ports, and 118,406
standard cells without taps and fill after placement, 127,006 at the end.
The full load takes 0.7% more power than release 1.3's at the same rate;
the cause was not traced. CI's mutation check at commit 8c2392a gave 27 of
30 and 16 of 20, with release 1.3's seven survivors.

Release run
-----------

``signoff run signoff/huanuco_ipr.toml --release -j 4`` ran on the same
build after the recorded figures were committed (commit c593310, whose
layout inputs are those of 8c2392a), in 4,204 seconds (70 minutes)::

   PASS  record       72 of 72 items passed, 0 s
   SIGNOFF PASS huanuco_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

- Nothing else of the release was left out: the release run is below.
- The clock power split (``scripts/clock_power.py``) was not run.
- The views' flat timing, the Liberty's clock tree paths and minimum period,
  and the macros' share of sign-off's whole-workload power were not read.

``.ci/run`` ran in a fresh clone of commit 8c2392a with an empty HOME beside
the builds and passed in 15 minutes 19 seconds.
