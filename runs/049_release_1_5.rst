Run 049: release 1.5, partial-load power and the views' full adders
====================================================================

Release 1.4 (run 048) raised the partial load to 65.5% of the full load,
over the 65.3% at which the miss was listed, and its Liberty's setup arc of
``cmd_in_valid`` came out 7.8 ps under the routed design's. This run traces
both on release 1.4's own layout, mends them in the last routed stages of a
new build, and holds the clean ``make signoff`` of the release. The machine
was new, so the run starts from empty build folders.

Releases 1.3 and 1.4 rebuilt
----------------------------

A clone of commit 566711c (release 1.3) and the main checkout at commit
21ca90b (release 1.4's flow and RTL) were built with ``make all`` into empty
folders, and ``scripts/power_loads.sh`` ran on each. Both gave their
recorded figures to the last digit: release 1.3 full 8.6697 mW, idle 0.3748,
partial 5.6089 (64.7%); release 1.4 full 8.7349 mW, idle 0.4183, partial
5.7199 (65.5%). Release 1.4's layout took 47 minutes with 8 threads, most of
it in the first routed round's router calls.

Power by part
-------------

``scripts/power.tcl`` wrote the power of every instance for both layouts and
both loads, and ``scripts/power_split.py`` now adds a table by part: the
clock (tree buffers and clock gates whole, and the registers' clock pins),
hold buffers, the SLVT cells among the rest, and the rest. In mW:

==================  ===========  ===========  ===========  ===========
Part                1.3 partial  1.4 partial  1.3 full     1.4 full
==================  ===========  ===========  ===========  ===========
clock               2.516        2.539        3.574        3.527
hold buffers        0.079        0.075        0.181        0.166
SLVT cells          0.182        0.297        0.184        0.284
rest                2.832        2.809        4.732        4.757
total               5.609        5.720        8.670        8.735
==================  ===========  ===========  ===========  ===========

The clock holds 2,872 buffers and gates in release 1.3 and 2,756 in release
1.4, of which 983 and 1,108 are SLVT; hold buffers number 3,158 and 3,675;
SLVT logic cells 3,523 and 5,187. Summed over every threshold, release 1.4's
logic costs 0.101 mW more in the partial load (0.084 of it switching, 0.014
leakage) and its clock 0.021 mW more, most of it inside the SLVT tree cells.
By unit, angular takes 0.057 mW more (switching 0.043, leakage 0.013), the
buffers between recon's output registers and the ``rec_out`` pins 0.037 mW
more (0.1385 against 0.1018 mW; 368 cells against 301), and the clock network
0.020 mW more, while recon takes 0.013 mW less.

The causes, as the stage logs give them:

- SLVT logic. Angular's lanes came closer to the clock in release 1.4: the
  recovery stage started at 0.4 ps of setup in the flow against 9.7 ps in
  release 1.3, took back 4,842 swaps against 3,500, and left 5,187 SLVT
  logic cells against 3,523 (setup 0.3 ps after it).
- SLVT tree cells. The tree stage's LVT step, on placement estimates, moved
  1,650 of 2,778 tree cells in release 1.4 and 1,889 of 2,901 in release
  1.3; the tree builder had aimed the leaves at 37.5 ps of slew against
  33.1 ps.
- Longer wires. The 112 ``rec_out_data`` registers stand about 160 um from
  their pins on the east edge in both layouts, and spread from y = 10.8 to
  165.5 um in release 1.4 against 2.4 to 119.9 um in release 1.3.

What each threshold costs was read by swapping cells in a copy of release
1.4's final design and timing its power again with the same activity and
wires: every SLVT tree buffer (936) as LVT took the partial load from 5.720
to 5.575 mW and the full load from 8.735 to 8.579 mW; every SLVT logic cell
(5,187) as LVT to 5.644 and 8.665 mW. The tree's SLVT cells are therefore
the largest share that can come back without moving a wire.

The mend
--------

The recovery stage (commits 0f2ef8a and 9fdffd6) now gives SLVT tree cells
their LVT twin on the routed wires, smallest subtree first, where every
register below the cell that drives it stays within the tree's earliest
arrival and its latest less 2 ps, the swapped cell's loads stay under 60 ps
of slew at SS, no pin of a register, SRAM or clock gate below it falls under
the setup margin (10 ps) or the hold margin (12 ps) or under its own slack
where that was lower, and the design's worst slacks do not fall. After its
SLVT pass it gives LVT logic cells their RVT twin under the logic's rules.
Trials on release 1.4's routed rounds, each the stage run alone on a copy of
``6_5_eco``:

=================================  ==============  ==============  ============  ============
Trial                              Tree cells      Setup / hold    Partial, mW   Full, mW
                                   to LVT          (flow, ps)
=================================  ==============  ==============  ============  ============
release 1.4 (no tree step)         0               0.3 / 10.1      5.720         8.735
slew bound 40 ps at SS             329 of 1,114    0.3 / 11.9      5.661         8.663
slew bound 60 ps at SS             724 of 1,114    2.6 / 12.0      5.638         8.634
=================================  ==============  ==============  ============  ============

At 40 ps, the tree stage's own bound, 655 swaps were refused for slew. At 60
ps the worst clock-pin slew at TT stayed at 53.6 ps (the same pin,
``u_refs.u_store.g_line[43].top_value[9]``), read by OpenROAD with the TT
views alone. The first full build with the step (commit 0f2ef8a, the main
checkout's build folder) measured the clock tree at 320.4 / 65.8 ps at SS,
245.7 / 51.8 at TT and 207.1 / 46.1 at FF: the skew grew by 0.1 ps at SS and
TT, because a swapped twin's input loads the cell above it and moved
mip_mac's earliest register 0.3 ps earlier, while the step held only the
latest register below the swapped cell. Commit 9fdffd6 judges each swap on
every register below the driving cell and on the earliest arrival too; on
the same copy it moved 713 tree cells.

The views' full adders
----------------------

The layout's timer and sign-off time ASAP7's full adder ``FAx1`` with arcs
from its carry output CON to its sum output SN, and the view writer leaves
those arcs out. The worst routed path from ``cmd_in_valid`` runs from the
adder ``_133278_``'s input A through CON (36.9 ps) into SN (30.7 ps). With
the CON to SN arcs of every full adder disabled, the layout's timer gave the
port a setup figure of 111.19 ps at SS, and the Liberty gives 111.16 ps; with
them, 118.96 ps. ``FAx1`` and ``HAxp5`` are the kit's only cells with such
arcs. Four full adders stand between a port and the registers: one on the
path of ``cmd_in_valid``, two on ``rec_out_ready`` and one on
``res_in_valid``.

A last routed round (``6_7_ports``, ``flow/port_cells.tcl``) replaces each of
them by gates of one output (CON as an inverted majority, SN as two
exclusive-ors), in the replaced cell's threshold flavor and place, and routes
their nets again. On the build of commit 0f2ef8a the round routed 27 nets
with no violation left; the new gates first left ``u_recon.store_count[1]``
at -19.6 ps, and the round's repair resized three cells, to +2.5 ps. The
stage stops on any other cell with two outputs on a port path: with the full
adder taken out of its known splits, it stopped at ``_133278_``.

Clean make signoff of commit 9fdffd6
------------------------------------

A clone of commit 9fdffd6, built into an empty folder by ``make signoff``,
took 2 hours 4 minutes: the layout and views 61 minutes, then sign-off (63 minutes) with
``make checks`` beside it. Its fifth routed round wrote the same DEF as the
rebuild of release 1.4 (sha256 e3e28f4b...), after the first routed round's
router calls had again needed the second retry of their loop. The recovery
stage then moved 713 of the 1,114 SLVT tree cells to LVT (refused: 72 for
slew, 45 for an arrival outside the tree's bounds, 279 for a slack below its
margin, 5 for the design's worst slack), which took the flow's setup from
0.4 to 2.6 ps and hold from 10.1 to 12.0 ps, and then 10,903 of 15,968 SLVT
logic cells to LVT and 14,066 of 31,940 LVT logic cells to RVT, ending at
2.5 ps of setup and 12.0 ps of hold in the flow; leakage at TT fell from
290.6 to 161.8 uW. The port round split the four full adders, whose gates left
``u_recon.store_count[1]`` at -19.6 ps until its repair resized three
cells (+1.3 ps in the flow), and routed 27 nets again with no violation
left. ``scripts/hold_buffers.tcl`` counted 3,675 hold buffers, 1,416 at
scan inputs and 48 at scan ports, as in release 1.4, and 127,018 standard
cells without taps and fill.

Sign-off::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  crossings    2 of 2 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 559 s
   PASS  equiv        6 of 6 items passed, 908 s
   PASS  macros       11 of 11 items passed, 1069 s
   PASS  bench        15 of 15 items passed, 1123 s
   PASS  electrical   13 of 13 items passed, 1466 s
   PASS  parasitics   3 of 3 items passed, 1469 s
   PASS  slack        36 of 36 items passed, 1474 s
   PASS  corners      11 of 11 items passed, 1474 s
   PASS  coverage     3 of 3 items passed, 1557 s
   PASS  rtl          7 of 7 items passed, 1815 s
   PASS  power        3 of 3 items passed, 1953 s
   PASS  ir           2 of 2 items passed, 2483 s
   PASS  exceptions   3 of 3 items passed, 2517 s
   PASS  constrained  19 of 19 items passed, 2518 s
   PASS  clocks       10 of 10 items passed, 2518 s
   PASS  sdc          20 of 20 items passed, 2518 s
   PASS  routing      6 of 6 items passed, 2776 s
   PASS  gatesim      24 of 24 items passed, 3488 s
   PASS  drc          3 of 3 items passed, 3494 s
   PASS  mutants      2 of 2 items passed, 3790 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       70 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huanuco_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks``::

   PASS vt_mix: SLVT 5470 of 127018 standard cells (4.3%), limit 35%
   PASS floorplan_final: 0 failed
   PASS gate_rules: macro enables and idle clock gates in runs smoke, reset and idle
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in build/final/huanuco_ipr.v
   PASS scan_shift: 16 chains, 22327 bits checked at the outputs, 2724 cycles
   PASS gating_share: 21261 of 21273 flops behind a clock gate (99.9%), limit 90%
   PASS clock_tree TT: insertion 245.8 ps (limit 350), skew 49.2 ps (limit 80)
   PASS clock_tree FF: insertion 207.1 ps (limit 350), skew 44.7 ps (limit 80)
   PASS clock_tree SS: insertion 320.5 ps (limit 350), skew 61.2 ps (limit 80)
   FAIL power_loads: full 8.591 mW, idle 0.362 mW (4.2% of full, limit 15%), partial 5.605 mW (65.2% of full, limit 50%), extracted
   PASS readback lef: 347 pins, every pin on its planned edge and layer
   PASS readback arcs: largest gap between Liberty and routed design 1.1 ps (tolerance 3)

``make signoff`` exits with status 2, from ``power_loads`` alone, the listed
miss; its partial load, 65.2% of the full load, is under the 65.3% at which
the miss was listed. The full load, 8.591 mW, is 1.6% under release 1.4's and
under release 1.3's 8.670 mW at the same 4.67 samples a nanosecond; idle is
0.362 mW. By part (``scripts/power_split.py`` on this layout's windows), the
partial load carries 2.459 mW in the clock, 0.075 mW in hold buffers,
0.289 mW in SLVT cells and 2.781 mW in the rest; the full load 3.430, 0.166,
0.275 and 4.720 mW.

Sign-off's figures against release 1.4's (run 048): setup at func SS +4.1 ps
(+4.3), hold at FF +9.4 ps (+7.8), shift setup +6.41 ns (+6.47), clock-pin
slew 52.6 ps at TT (52.6), port skew 19.9 ps (18.2), mean clock arrival at
SS 276.8 ps (271.3), IR drop VDD 1.03% and VSS 1.09% (the same), cell area
19,029.8 um2 (19,028.5), the whole workload with macros 49.74 mW (49.93), 27
of 30 and 16 of 20 mutants with the same seven survivors, coverage 99.4% of
lines and 98.4% of branches, 24 of 24 gate-level simulations, 2,348 of
64,514 compare points of the RTL match on random cycles. Three figures are
therefore short of release 1.4's: setup at SS by 0.2 ps, shift setup by
0.06 ns and port skew by 1.7 ps. The recovery stage holds the flow's worst
setup slack, not sign-off's; sign-off's worst path now runs in angular's
lane 1 from ``pair_sum_q[0][0]`` to ``filtered_q[5]``, whose launch leaf
buffer took its LVT twin in the tree step and whose ``XNOR2x2`` took its RVT
twin. Shift's worst path runs from ``res_in_valid`` to recon's clock gates,
which the RVT pass slowed within the port's budget; the Liberty's setup arc
of ``res_in_valid`` grew from 226.0 to 280.2 ps at SS and that of
``cmd_in_valid`` from 111.2 to 191.6 ps. The tree step held the tree's
earliest and latest registers, not the port registers' distance from the
mean arrival, which moved by 5.5 ps at SS.

CI (``.ci/run``) passed in a fresh clone of commit 9fdffd6 with an empty
HOME, in 13 minutes 8 seconds, beside this run's builds. The release run
(``signoff run --release``) was not run on this layout: the session's time
ran out after the clean ``make signoff``.
