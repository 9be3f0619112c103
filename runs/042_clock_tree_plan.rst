Run 042: the clock tree's settings judged on release 1.1's placement
====================================================================

Run 040 put half of the partial load's power in the clock, and most of the
tree's share in the unit trees and the trees below the fine gates. Before any
routed run we built the tree again on release 1.1's placement (the rebuild of
run 040, stage ``2_2_place``) with one setting changed at a time, each aimed
at a cause that run 040 showed, and judged each after the tree stage. The
routed attempt that followed (the first attempt at cutting the clock power by a third) takes the one change
that paid, with no change of the RTL.

Method
------

- Every variant ran the tree stage (``flow/cts.tcl``) from the same placed
  database with 4 threads. The builder's own summary (CTS-0901) gives the
  latency range, skew and wire on placement estimates.
- ``scripts/tree_estimate.tcl`` lists every tree buffer and gate with the
  part of the tree it drives and its output net's capacitance on placement
  estimates. ``scripts/tree_estimate.py`` weights each cell's internal energy
  and its net's switching by the open share of the nearest gate above it,
  from ``scripts/gate_shares.py`` on run 040's windows. The registers' own
  clock pins do not depend on the tree and are left out. The figure only
  compares trees on one placement. On the release 1.1 tree it gives 1.37 mW
  in the partial load, where run 040's split of the same parts from
  gate-level activity gives 1.65 mW.

Settings tried
--------------

======================================================  =======  =============  ======  =======  =========
Variant (tree stage on release 1.1's placement)         Buffers  Latency, ps    Skew    Wire     Partial
======================================================  =======  =============  ======  =======  =========
Release 1.1 settings                                    1,953    263.0 - 296.3  33.3    91.0 mm  1,367 uW
Gates moved to the centre of their sinks first          2,236    257.0 - 280.9  23.9    91.9 mm  1,386 uW
BUFx4 and BUFx8 only, BUFx16f root                      2,118    249.6 - 286.3  36.7    91.2 mm  1,368 uW
BUFx2 to BUFx8, BUFx8 root                              2,760    298.8 - 328.4  29.6    91.7 mm  1,251 uW
BUFx2 to BUFx16f                                        2,023    252.8 - 292.0  39.2    90.6 mm  1,399 uW
All gates ICGx1 in LVT                                  1,988    285.1 - 322.5  37.4    91.5 mm  1,293 uW
Registers lined up by gate in placement                 1,994    263.2 - 290.1  27.0    85.6 mm  1,343 uW
LVT step after the tree (attempt 1)                     1,953    263.0 - 296.3  33.3    91.0 mm  1,281 uW
======================================================  =======  =============  ======  =======  =========

The full load gives the same order (1,863 uW for release 1.1's settings,
1,738 uW with the LVT step). Latency, skew and wire are the builder's figures
before the LVT step, so the last row's are those of the first.

- Gate places. The placer leaves a gate 63 um from the centre of its
  registers on average, weighted by registers. Moving every gate there made
  283 more buffers and no less power, because a gate's registers lie as
  widely as their data (one snapshot gate's 1,050 registers span 85 by
  130 um) and the trunk only moves from one side of the gate to the other.
- Buffer sizes. The builder's BUFx16f cells below the fine gates (473) drive
  81 um of net on average with 17 fF of load. Leaving BUFx12 and BUFx16f out
  gave more buffers and the same power. Adding BUFx2 saved 8.5% only with a
  BUFx8 root, whose 35 ps of extra latency leaves no room for LVT cells.
- Gates. ICGx1 in LVT for every gate saved 5.4% of the tree's power but
  added 22 to 26 ps of latency to every register.
- Placement. The layout tool can price registers' clock pins in placement
  and line registers up by their clock. It cut the clock wire by 7% and the
  estimate by 1.8%, but left the placement's worst setup at -105.1 ps
  (TNS -24.4 ns) against -32.9 ps (-0.47 ns).
- Merging and copying gates. Only the four lanes of mip_mac share enables
  (two groups of four gates), idle in the partial load. No gate was copied:
  the widest ones (the ISP snapshot) are open in 6% to 10% of the partial
  load's cycles, and a copy would need the equivalence check to follow it.

Attempt 1: LVT tree cells
-------------------------

SLVT cells leak ten times as much as their LVT twins, and the tree's 0.117 mW
of leakage is a fifth of idle power. The tree stage now builds the tree in
SLVT and then moves each buffer and gate to its LVT twin, a gate to ICGx1,
smallest subtree first, where every register below it still arrives 10 ps
ahead of the latest register and the slew at its loads stays under 40 ps at
SS, on placement estimates. The SRAM buffers hang on the tree before the step
and count as its sinks. The step moved 1,900 of 2,517 cells and took about a
minute.

The hold margins of run 041 (10, 12 and 12 ps at the tree, route and first
routed round) came in the same run. It was routed through the routed rounds
with 6 threads and measured by the power check and the clock check.

==================================  ===================  ===================
Figure                              Release 1.1 (040)    Attempt 1
==================================  ===================  ===================
Full load                           8.654 mW             8.427 mW
Partial load                        5.749 mW (66.4%)     5.518 mW (65.5%)
Idle                                0.602 mW             0.474 mW
Insertion / skew, SS                314.2 / 59.8 ps      337.3 / 71.1 ps
Insertion / skew, TT                245.1 / 51.8 ps      254.2 / 52.6 ps
Insertion / skew, FF                208.2 / 47.9 ps      209.8 / 42.0 ps
SLVT share                          14.6%                10.9%
Hold buffers inserted, all stages   2,275 in the layout  3,565
==================================  ===================  ===================

The step took 0.23 mW off both loads and 0.13 mW off idle. Insertion at SS
rose by 23 ps and skew by 11 ps, because the step packs most registers
against the latest one and routing then spreads them, and both stay under
their limits (350 and 80 ps). The hold buffers rose by about 1,300, since the
step moves branches by different amounts and the routed margin rose from 10
to 12 ps. Their count on shift paths was not taken on this layout.

What failed
-----------

A first routed run of the step allowed only tree buffers' nets to feed the
SRAM clock buffers, so that the weights unit gate no longer drives the four
weight SRAMs' buffers itself (run 040: 28 fF on that gate, 151 ps of slew).
The weights unit tree then had no buffer net near the mean arrival, the four
weight SRAMs were clocked 61 to 76 ps after it, and the clock check failed at
SS (insertion 364.5 ps, skew 89.7 ps). The change was taken back, and the
weights gate's load stays open.
