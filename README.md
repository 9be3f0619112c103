Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout of run 049 (commit 9fdffd6)](doc/layout.png)

**Status: release 1.5 (commit 9fdffd6), not signed off: the partial load stays a listed miss.**
A clean clone of commit 9fdffd6, built into an empty folder by `make signoff`
(run 049), gives SIGNOFF PASS with the locked limits and bench, 28 groups. In
`make checks` every check passes but the partial-load power, 65.2% of the full
load (5.605 of 8.591 mW) against the requirement's 50%; that is under release
1.4's 65.5% and within the 65.3% at which the miss was listed, and it stays in
`signoff/pending` with its figure and cause, so the design is not signed off.
The views' read-back passes on every arc, 1.1 ps at most against 3 ps. Three
figures fall short of release 1.4's, against this release's target that none
should: setup at SS, +4.1 ps against +4.3 ps, shift setup, +6.41 ns
against +6.47 ns, and port skew, 19.9 ps against 18.2 ps (see Open). Release
1.5 mends release 1.4's two regressions in its last layout stages, on release
1.4's own routed rounds: the recovery stage gives the clock tree's SLVT cells
their LVT twin on the routed wires where no register arrives earlier or later
than the tree's bounds and no slack gets worse, and LVT logic cells their RVT
twin where the slack allows; and a last routed round splits the four full
adders on port paths into gates of one output each, since the views' timing
model leaves out their arcs from one output to the other. After the MIP
engine has been empty, MIP CUs can come up to two cycles late in all until it
is empty again, a start-up allowance that the interface states, not a miss of
the sustained rate.

**After release 1.5 (run 050, commit 2f028a0), not a release:** the recovery
stage keeps the threshold of every cell on a port path, holds the port
registers' distance from the mean clock arrival in its tree step, and keeps
14 ps of setup slack, against the three figures in which release 1.5 fell
short of release 1.4. On release 1.4's fifth routed round, sign-off's timing
group alone gave setup +10.6 ps at func SS, shift setup +6.489 ns, port skew
17.2 ps and hold +9.3 ps at FF, and the partial load is estimated at 65.2% of
the full. The same layout keeps 6,372 SLVT cells, 74 more than release 1.4,
so its SLVT share is worse; a trial without the stage's guard band kept
5,909 and met every figure (port skew 18.05 ps). Neither has had a whole
sign-off, `make checks` or the release run; release 1.5 stays the last
release, and its figures below stand.

Releases
--------

| Version | Commit | Runs | What changed | Open |
|---|---|---|---|---|
| 1.0 | f2f42eb | 029 (`make signoff` of b02623d), 031 (release) | closing RTL with three design changes for the partial load, SLVT clock tree | partial load 66.3%; 15,285 hold buffers, 12,700 of them on shift paths; Liberty read-back gaps of 6.3 and 3.6 ps; VSS drop 2.73%; scan-enable tree held only in part |
| 1.1 | 60b33f3 | 037 (`make signoff` of 60b33f3), 038 (`make signoff` of 921daf2 and the release run), 039 (`make signoff` of 49534fa and the release run) | chains stitched by clock gate (hold buffers 2,275, 996 on shift paths), M8 straps that keep every stack (VSS drop 1.01%), views timed as sign-off times them, the scan-enable tree held whole, two routed rounds for pins over the slew limit | partial load 66.4%; hold at FF +7.0 ps against +9.9 ps in 1.0 |
| 1.2 | f52a9b7 | 040 to 043 (measures and attempts), 044 (build of f52a9b7, the steps of `make signoff` by hand, and the release run) | unit clocks of cmd, isp_seq and recon open only when a register below loads; LVT tree cells where the insertion limit allows; a recovery stage that moves SLVT logic to LVT on the routed design; hold margins by stage from their measured error | partial load 65.3%; clock power 14.9% lower in the partial load, not a third; 3,747 hold buffers against 2,275; ISP turnaround 13, MIP loop up to 39 and stream rates of 32.3 to 37.3 cycles a 16x16 CU across CTU starts, found later |
| 1.3 | 566711c | 045 (release 1.2's flow on a new machine), 046 (`make signoff` of 566711c, and the release run at 6a1ada0) | the eight mends of the cycle budgets at CTU starts, the ISP turnaround and the MIP loop, the plans of the CTU start and the MIP engine's overlap reviewed and committed before their RTL (rows M1 to M4, T1 to T6); the bench's restored checks; the recovery stage watches a swapped cell's loads; `make signoff` runs the checks beside the sign-off | partial load 64.7%; four new mutants survive |
| 1.4 | 8c2392a | 047 (bench, trial layout, rejected latency), 048 (`make signoff` of 8c2392a, and the release run at c593310) | the upsampler's stages move on their own and its pending registers refill at the pending block's start (rows W1, W2 reviewed first); the budgets scenarios `ctu_mixed`, `mip_external_random`, `mip64_after_small` and `mip_after_empty`; port nets held against repair; routed rounds that reroute around left violations and hold the routed clock skew and clock-pin slew; the power window without the bench's real variables | partial load 65.5%; Liberty gap of 7.8 ps at `cmd_in_valid` |
| 1.5 | 9fdffd6 | 049 (rebuilds of 1.3 and 1.4, power by part, trials, `make signoff` of 9fdffd6) | the recovery stage's LVT step for tree cells and RVT pass for logic on routed wires; a last routed round that splits cells with two outputs on port paths; the views' read-back in `make checks`; the start-up allowance after an empty MIP engine stated as such | partial load 65.2%; setup 0.2 ps, shift setup 0.06 ns and port skew 1.7 ps worse than 1.4's; longer setup arcs at the valid inputs |

Each release is named by its commit; the repository carries no tags. A release
is rebuilt by checking its commit out into a clean folder, pointing `build/` at
an empty folder and running `make signoff`. Release 1.0's commit f2f42eb
differs from b02623d only in documents, run records, the pending list and the
floorplan check's trace, so it builds run 029's layout again. Release 1.5's
flow is release 1.4's up to the fifth routed round, whose database it builds
again byte for byte (the same DEF as the rebuild of release 1.4 in run 049, whose power equals run 048's); its changes are the recovery stage and a new last routed
round, both stages of `make`, so no ECO script or patch stands outside the
flow, and no earlier release left one. Release 1.5's recorded figures are
committed after commit 9fdffd6, in documents and run records alone.

Targets and results
-------------------

Every figure of release 1.5 is from run 049, the clean `make signoff` of
commit 9fdffd6 (sign-off with `--record` and `make checks` beside it on the
same layout), unless the row names another run. Release 1.4's are run 048's
and release 1.3's run 046's; release 1.2's are in run 044's record, release
1.1's in run 037's and release 1.0's in run 029's.
[runs/runs.rst](runs/runs.rst) has the records.

| Target | Limit | Release 1.3 (run 046) | Release 1.4 (run 048) | Release 1.5 (run 049) |
|---|---|---|---|---|
| Bit-exact to H.266 (the corrected model), every `rec_out` beat | all bench runs | 15 of 15 items, 12 runs | 15 of 15 items, 12 runs | 15 of 15 items, 12 runs |
| ISP turnaround, from the last residual's edge | 9 cycles inside, 9 + 3 at the ports | 12 at the ports | 12 at the ports | 12 at the ports |
| MIP loop, sizeId 2 CU reading the CU ahead, CTU starts included | 20 inside, 20 + 3 at the ports | 22 at the ports (20 for CUs up to 32 wide, 21 or 22 for 64-wide CUs at CTU starts and top edges) | 22 at the ports (20 for CUs up to 32 wide, 21 or 22 for 64-wide CUs at CTU starts and top edges) | 22 at the ports (20 for CUs up to 32 wide, 21 or 22 for 64-wide CUs at CTU starts and top edges) |
| MIP rate, independent 16x16 CUs over CTUs of 32, 64 and 128 | at most 32 cycles a CU | 32.00 | 32.00 | 32.00 |
| Stream rate, EXTERNAL 16x16 CUs over 64 CTUs | at most 32 cycles a CU | 32.00 | 32.00 | 32.00 |
| MIP rate, small CUs in one CTU (8x4, 8x8, 16x4, 8x16, 16x8) | w * h / 8 cycles a CU (4, 8, 8, 16, 16) | 4, 8, 8, 16, 16 | 4, 8, 8, 16, 16 | 4, 8, 8, 16, 16 |
| MIP rate, mixed CUs 8 or more wide | 8 samples a cycle | 8.00 (random trees), 32 cycles a 16x16 area of 16x8 and 8x4 CUs | 8.00 (random trees), 32 cycles a 16x16 area of 16x8 and 8x4 CUs | 8.00 (random trees), 32 cycles a 16x16 area of 16x8 and 8x4 CUs |
| Mixed MIP and EXTERNAL 8x4 CUs across CTU starts (mixed-stream case 1: `ctu_mixed`, lost cycles after each picture's first CTU) | 0 lost cycles | 30 (run 047) | 0 | 0 |
| Random MIP and EXTERNAL pictures (case 2: `mip_external_random`) | 0 lost cycles | 4 (run 047) | 0 | 0 |
| MIP CU with a side of 64 after 8x4 runs (case 3: `mip64_after_small`) | 0 lost cycles | 7 (run 047) | 0 | 0 |
| MIP CUs after 8x4 runs from an empty engine (review row W1: `mip_after_empty`) | start-up allowance of the interface: at most 2 cycles in all after the engine is empty | 9 (run 047) | 9, at most 2 a picture | 9, at most 2 a picture |
| MIP rate, z-order 16x16 CUs | printed | 47.87 | 47.87 | 47.87 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 in control (7 survivors, see below) | 27 of 30, 16 of 20 in control (7 survivors, the same as release 1.3) | 27 of 30, 16 of 20 in control (7 survivors, the same as release 1.3) |
| Coverage, lines and branches | 90% | 99.4%, 98.4% | 99.4%, 98.4% | 99.4%, 98.4% |
| Cells after synthesis | lock 100,000, at most 1.5x | 107,403 | 106,512 (106,518 in synthesis's own count) | 106,512 (106,518 in synthesis's own count) |
| Outline | die 249.10 x 167.94 um, goal 41,840 um2 | 41,834 um2 | 41,834 um2 | 41,834 um2 |
| Placed WNS, func SS, before repair | no worse than -50 ps | -79.3 ps (flow, miss) | -38.1 ps (flow) | -38.1 ps (flow) |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +9.9 ps | +4.3 ps | +4.1 ps (miss: release 1.4 had +4.3 ps) |
| Hold, FF | >= 0 | +7.3 ps | +7.8 ps | +9.4 ps |
| Setup, shift at 100 MHz | >= 0 | +6.47 ns | +6.47 ns | +6.41 ns (miss: release 1.4 had +6.47 ns) |
| Slew, capacitance, port buffers | no violation | none | none | none |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 | 0 | 0 |
| Layout rules, LVS, equivalence, gate-level simulation | pass | pass (24 of 24 simulations) | pass (24 of 24 simulations) | pass (24 of 24 simulations) |
| Clock tree insertion / skew, each corner | 350 / 80 ps | SS 296.5 / 45.9, TT 227.8 / 38.6, FF 191.5 / 35.3 ps | SS 320.5 / 65.7, TT 245.8 / 51.7, FF 207.3 / 46.7 ps | SS 320.5 / 61.2, TT 245.8 / 49.2, FF 207.1 / 44.7 ps |
| Clock-pin slew, port skew | 60 ps, 50 ps | 42.4 ps, 22.3 ps | 52.6 ps (TT), 18.2 ps | 52.6 ps (TT), 19.9 ps (miss: release 1.4 had 18.2 ps) |
| SLVT share | at most 35% | 3.6% | 5.0% | 4.3% |
| Clock-gating share | at least 90% of flops | 99.9% | 99.9% | 99.9% |
| Scan shift through 16 chains | every bit | 22,327 bits | 22,327 bits | 22,327 bits |
| No control output unknown after reset | RTL and netlist | none | none | none |
| Gating rules (macro enables, idle gates) | pass | pass | pass | pass |
| Floorplan and scan targets | pass | pass (MIP channel 56.8%, utilization 61.7%) | pass (MIP channel 55.5%, utilization 61.9%) | pass (MIP channel 55.5%, utilization 61.9%) |
| Static IR drop, macros at 4 and 6 mW | at most 3% per rail | VDD 1.04%, VSS 1.10% | VDD 1.03% (7.2 mV), VSS 1.09% (7.7 mV) | VDD 1.03% (7.2 mV), VSS 1.09% (7.7 mV) |
| Views read back against the routed layout | 3 ps on every arc | 1.0 ps | 7.8 ps at `cmd_in_valid` setup (miss), 1.2 ps elsewhere | 1.1 ps |
| Power, full load (standard cells) | figure, none above the release before | 8.670 mW at 4.67 samples/ns (above 1.2; 1.856 against 1.922 pJ a sample) | 8.735 mW at 4.67 samples/ns (above 1.3's 8.670, miss) | 8.591 mW at 4.67 samples/ns (under 1.4's 8.735 and 1.3's 8.670) |
| Power, idle over full load | at most 15% | 4.3% (0.375 mW) | 4.8% (0.418 mW) | 4.2% (0.362 mW) |
| Power, partial over full load | at most 50% | 64.7% (5.609 mW, miss) | 65.5% (5.720 mW, miss) | 65.2% (5.605 mW, miss within its listed 65.3%) |
| Clock power (tree, gates, register clock pins), partial / full | figure, a third under release 1.1 (the clock plan of runs 040 to 044) | 2.516 / 3.574 mW (run 049) | 2.539 / 3.527 mW (run 049) | 2.459 / 3.430 mW (run 049) |
| Hold buffers in the final layout | figure | 3,158 | 3,675 | 3,675 |
| of which on shift paths alone | fewer than 2,000 | 1,355 | 1,464 (1,416 at scan inputs, 48 at scan ports) | 1,464 (1,416 at scan inputs, 48 at scan ports) |
| Standard cells without taps and fill: placed / final | figure | 119,557 / 125,010 | 118,406 / 127,006 | 118,406 / 127,018 |
| Cell area and utilization, final (sign-off) | figure | 18,938 um2, 61.7% | 19,028.5 um2, 61.9% | 19,029.8 um2, 61.9% |

The hold-buffer figures come from `scripts/hold_buffers.tcl` on the final
layout. The clock power row is the clock part of `scripts/power_split.py`
(tree buffers and gates whole and the registers' clock pins) on each layout's
own windows; release 1.2's was 2.402 / 3.338 mW by `scripts/clock_power.py`
(run 044), and releases 1.3 and 1.4 were measured on their rebuilds in run
049. The full load carries 4.67 samples a nanosecond in releases 1.3 to 1.5.
The rows of the mixed-stream cases give the cycles lost after the first CTU of
each picture in their scenario at the bench's seed; release 1.3's column is
release 1.3's RTL under release 1.4's bench (run 047). Release 1.5 has
release 1.4's RTL and bench.

Some figures differ between clean builds of one commit, although the layout
is the same. Sign-off's mutation check proved `cmd_in_valid` stuck at 1
equivalent in a later clean build of commit f2f42eb (18 of 20 control mutants)
where run 029 counted it as a survivor (17 of 20), and again in run 039's
clean build of commit 49534fa, where runs 037 and 038 counted it as a
survivor; the release run on run 039's build counted it as a survivor again.
The time of `make signoff` also varies with the machine's other work: run 029
took about three hours with the checks, run 037 about two hours, run 038 on a
new machine 2 hours 53 minutes, run 039 77 minutes and run 044 66 minutes.
Run 046 took 75 minutes: layout and views 16 minutes, then sign-off (59
minutes) with the project's checks beside it. Run 048's `make signoff` of
commit 8c2392a took 2 hours 14 minutes, of which the layout and views took 54 minutes and sign-off 83,
most of the added time in the first routed round's router calls. Run 049's `make signoff` of commit 9fdffd6 took 2 hours 4 minutes on a new machine: the layout and views 61 minutes, sign-off 63 minutes with the project's checks beside it.

Closed and open
---------------

Closed in release 1.5:

- The partial load is back within the figure at which its miss was listed:
  65.2% of the full load (5.605 of 8.591 mW, run 049), against
  65.5% in release 1.4 and 65.3% listed. The full load, 8.591 mW, is under
  release 1.4's 8.735 and release 1.3's 8.670 mW at the same rate. Run 049
  rebuilt releases 1.3 and 1.4 and split their power by part: release 1.4's
  partial load carried 0.115 mW more in SLVT cells (5,187 SLVT logic cells
  against 3,523, since angular's paths came closer to the clock and the
  recovery stage took back more swaps), 0.023 mW more in the clock and longer
  wires in angular and on the `rec_out` port buffers. The mend is at the
  SLVT cells, on the routed wires: the recovery stage moved 713 of the
  tree's 1,114 SLVT cells to LVT and 14,066 LVT logic cells to RVT.
- The views' read-back passes on every arc (1.1 ps at most, run 049).
  The view writer leaves out a cell's arcs from one output to another, which
  put release 1.4's `cmd_in_valid` setup arc 7.8 ps short through a full
  adder; the last routed round now splits the four full adders on port paths
  into gates of one output each, and the integration notes no longer ask the
  top to add 8 ps. The read-back is now the last step of `make checks`.
- The loss after an empty MIP engine is stated as what it is: the interface
  allows MIP CUs to come up to two cycles late in all after the engine has
  been empty (after reset, a CONFIG packet, or once every MIP CU taken has
  left `rec_out`), until it is empty again. The bench's `mip_after_empty`
  prints 9 lost cycles over six pictures, at most 2 in each, and counts as no
  miss (review row W1).
- The repository names the faults and changes of earlier releases in place of
  tracker numbers.
- Review findings of earlier releases stay as they were closed; R8, C1 and
  P3, the partial load, are not (doc/design_review.rst).

Open:

- Partial-load power is 65.2% of the full load against the requirement's
  50% (review R8), listed in `signoff/pending`. 50% needs an ISP sample to
  cost no more than a mixed sample other than ISP (run 019).
- Setup at SS is +4.1 ps in sign-off against release 1.4's +4.3 ps, and shift
  setup +6.41 ns against +6.47 ns: both fall short of the target that no
  figure falls under release 1.4's. The recovery stage holds the flow's worst
  setup slack (0.4 ps before it, 2.5 ps after it, 1.3 ps after the port
  round), not sign-off's, which reads this layout's paths with other gaps:
  sign-off's worst path now runs in angular's lane 1, from `pair_sum_q` to
  `filtered_q`, whose launch branch took LVT tree cells and whose logic took
  RVT cells. Shift's worst path runs from `res_in_valid` to recon's clock
  gates, which the RVT pass slowed within its port budget. Port skew is
  19.9 ps against 18.2 ps (limit 50 ps): the tree step moved the registers'
  mean arrival at SS from 271.3 to 276.8 ps and held the tree's earliest and
  latest register, not the port registers' distance from the mean.
- The recovery stage's RVT pass slows every path that keeps 10 ps of setup,
  port paths too, within their budgets: the Liberty's setup arc of
  `cmd_in_valid` is 191.6 ps at SS against release 1.4's 111.2 ps (118.96 ps
  routed), and that of `res_in_valid` 280.2 ps against 226.0 ps. The port
  budgets of the constraints are unchanged and sign-off holds them.
- Run 050's mend of the three figures above (commit 2f028a0) has had sign-off's
  timing group only, on release 1.4's fifth routed round; `make checks`, the
  views' read-back, a whole sign-off and the release run have not run on it,
  and its layout keeps 74 SLVT cells more than release 1.4's. Setting
  `RECOVERY_PORT_GUARD_PS` to 0 decides as run 050's trial A, which kept
  5,909 and met every figure there, but that build was not made from the
  committed script.
- The bound of two cycles in all after an empty MIP engine rests on the
  first-row latencies in the specification's Cycle budgets; the bench
  measures it only in `mip_after_empty`'s six pictures.
- Seven mutants survive sign-off's mutation check, the same seven as in releases 1.3 and 1.4 (27 of 30, 16 of 20 in control, run 049), and no bench test tells them from the design on a legal input: bit 0 of the constant in isp_seq's `later_beats` shift only sets a CU's late flag more often, which is never set in a stream that leaves no CU out; recon's pace term `ang_next != 2'd0` stuck at 1 differs only in a state that angular's beat spacing never leaves recon in; refs' `same_row_next` with its row compare stuck at 1 changes samples only when whole CTUs are left out, which the integration notes forbid; bit 3 of refs' `line_state` reset value sends a spurious flush pulse after reset that the design's own assertion in isp_seq catches (the simulations exit 1), while every port check passes; `|sram_ce` stuck at 0 (weights) survives because its bench may not bind into the design, and the project's gate rules catch it; `left_load[28]` stuck at 1 in refs only loads a bundle group past the reference length, which the channel defines as don't-care; bit 4 of the constant in angular's segment compare (`ref_h > 16 * s`) changes the load only for `ref_h` from 97 to 112, which no block shape gives. These readings come from directed simulations and probes of release 1.3, not proofs; releases 1.4 and 1.5 changed none of that logic.
- Hold at FF is +9.4 ps (sign-off), against +7.8 ps in release 1.4.
- A 64-wide MIP CU whose line-buffer read follows a drain takes 22 of the 23
  cycles that the MIP loop allows at the ports. The specification's bound on
  how long the first block of an ISP CU can hold the finished CTU's
  line-buffer write (about 12 edges) was not measured.
- The first routed round's router calls leave one violation over the right
  edge of line memory 0, which the second retry of its own loop clears; the
  router names the wires over that memory as the cause. The flow stops at
  extraction if a violation is still left.
- The weights unit gate drives the four weight SRAMs' clock buffers itself,
  28 fF against the 11.4 fF that its slew allows (run 040); hanging them on a
  tree buffer's net clocked them 61 to 76 ps late (run 042).
- The flow times the scan enable's hold, which sign-off holds constant in
  both modes; since its tree is held whole, repair cannot mend a miss there.
- The bench checks no output during scan shift, since sign-off runs the same
  bench on netlists, where the chains shift; the RTL ties `scan_out` low. A
  shift with work in flight loads unknown values into gated data flops in the
  RTL, so the bench shifts only after the traffic drains.
- The bundle and angular copies leave entries past the reference lengths
  stale; nothing in the RTL asserts that no read goes past them.
- Sign-off's RTL match rests 2,348 of 64,514 compare points on random cycles (run 049).
- The bench's `mip_external_random` draws its pictures from the seed, and at
  some seeds (13, for one) release 1.3's RTL passes it; it does not check
  the first CTU of each picture, which the mixed-stream cases leave out as
  start-up.
- The design takes the paced partial stream at 2.24 samples a nanosecond, 4%
  below the pace, because 2-wide ISP sub-partitions hold the turnaround.
- The cell count is about twice the plan (106,518 after synthesis).
- IR drop is judged with the M9 pins as ideal supplies.
- The SRAM views are typical only, so paths through them, their power and
  the IR drop are estimates.
- CI (`.ci/run`) passed in a fresh clone of commit 9fdffd6 with an empty HOME on this machine, in 13 minutes 8 seconds (`make test`, the placed flow with the floorplan check and equivalence, and `make early`), beside run 049's builds.
- The release run (`signoff run --release`) was not run on release 1.5: the session's time ran out after the clean `make signoff`.

The project's own checks are listed with the bad inputs that they failed on
in [doc/checks.rst](doc/checks.rst).

Using it
--------

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/huanuco_ipr.toml --only lock,design,bench,coverage,mutants` |
| `make ci-layout` | synthesis through global placement, the floorplan and scan check, equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make route`, `make final`, `make gds`, `make views` | the layout stages and the hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC of each mode) under `build/` |
| `make checks` | the project's own checks on the final layout, side by side, and then the read-back of the hand-off views (beside a sign-off run the checks ran out of memory in run 022, and fitted in the 47 GB of runs 044, 046, 048 and 049) |
| `make signoff` | everything from a clean build to GDS and views, then the whole sign-off with `--record` and `make checks` beside it (2 hours 4 minutes in run 049, see above); it exits with status 2 while `make checks` fails on the partial load |

Every stage redoes only when the content of its inputs changes, and every
result is rebuilt from committed files. `build/` is a link to a folder outside
the checkout, made by hand (CI makes its own). Settings given on make's
command line count as inputs, so a run with another `BUILD_DIR` on the command
line redoes every stage.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), the synthesis, layout, equivalence and simulation tools named
in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout
and Python 3.

Documents
---------

- [doc/specification.rst](doc/specification.rst): the design, units, cycle
  budgets, memories, prediction rules, size, RTL freeze, floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, packets, beat order, reset and
  shared resources.
- [doc/design_review.rst](doc/design_review.rst): review findings, their tests
  and results.
- [doc/integration.rst](doc/integration.rst): what the decoder top provides and
  gets.
- [doc/checks.rst](doc/checks.rst): the project's own checks.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
