Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout of run 046 (commit 566711c)](doc/layout.png)

**Status: release 1.3 (commit 566711c), not signed off, three targets missed.** A
clean clone of commit 566711c, built into an empty folder by `make signoff`
(run 046), gives SIGNOFF PASS with the locked limits and bench, 28 groups,
and `signoff run --release` on that build, at commit 6a1ada0 with the
recorded figures, gives SIGNOFF PASS, 29 groups, record 65 of 65. Every project
check passes but one: the partial-load power is 64.7% of the full load
against 50%. That target stays listed in `signoff/pending` with its figure
and cause, so the design is not signed off. Two targets of this README's
table are missed as well: the placed WNS before repair (-79.3 ps against the
specification's -50 ps) and the full load's power, which rose above release
1.2's with its rate. Release 1.3 mends eight faults of
release 1.2 (issue 23): ISP sub-partitions take the cubic filter as H.266
does, 4-wide ISP parts meet the turnaround counted from their last residual,
CTU starts no longer drain the pipe, the MIP engine overlaps blocks, the MIP
loop holds on a CTU's top edge after a CONFIG packet, the design's
assertions hold across short resets and in scan shift, and `rec_out_data`
keeps its value in reset. The bench counts the turnaround and the MIP loop
from the last residual, checks CTU starts, and takes the 16x16 MIP rate over
streams of CTUs (issue 24).

Releases
--------

| Version | Commit | Runs | What changed | Open |
|---|---|---|---|---|
| 1.0 | f2f42eb | 029 (`make signoff` of b02623d), 031 (release) | closing RTL with three design changes for the partial load, SLVT clock tree | partial load 66.3%; 15,285 hold buffers, 12,700 of them on shift paths; Liberty read-back gaps of 6.3 and 3.6 ps; VSS drop 2.73%; scan-enable tree held only in part |
| 1.1 | 60b33f3 | 037 (`make signoff` of 60b33f3), 038 (`make signoff` of 921daf2 and the release run), 039 (`make signoff` of 49534fa and the release run) | chains stitched by clock gate (hold buffers 2,275, 996 on shift paths), M8 straps that keep every stack (VSS drop 1.01%), views timed as sign-off times them, the scan-enable tree held whole, two routed rounds for pins over the slew limit | partial load 66.4%; hold at FF +7.0 ps against +9.9 ps in 1.0 |
| 1.2 | f52a9b7 | 040 to 043 (measures and attempts), 044 (build of f52a9b7, the steps of `make signoff` by hand, and the release run) | unit clocks of cmd, isp_seq and recon open only when a register below loads; LVT tree cells where the insertion limit allows; a recovery stage that moves SLVT logic to LVT on the routed design; hold margins by stage from their measured error | partial load 65.3%; clock power 14.9% lower in the partial load, not a third; 3,747 hold buffers against 2,275; ISP turnaround 13, MIP loop up to 39 and stream rates of 32.3 to 37.3 cycles a 16x16 CU across CTU starts, found later (issues 23 and 24) |
| 1.3 | 566711c | 045 (release 1.2's flow on a new machine), 046 (`make signoff` of 566711c, and the release run at 6a1ada0) | the eight mends of issue 23, the plans of the CTU start and the MIP engine's overlap reviewed and committed before their RTL (rows M1 to M4, T1 to T6); the bench's restored checks (issue 24); the recovery stage watches a swapped cell's loads; `make signoff` runs the checks beside the sign-off | partial load 64.7%; four new mutants survive |

Each release is named by its commit; the repository carries no tags. A release
is rebuilt by checking its commit out into a clean folder, pointing `build/` at
an empty folder and running `make signoff`. Release 1.0's commit f2f42eb
differs from b02623d only in documents, run records, the pending list and the
floorplan check's trace, so it builds run 029's layout again. Release 1.3 is
a new layout, not an ECO, and no ECO script or patch of an earlier release
is left in the tree.

Targets and results
-------------------

Every figure of release 1.3 is from run 046, the clean `make signoff` of
commit 566711c (sign-off with `--record` and `make checks` beside it on the
same layout), unless the row names another run. Release 1.2's are run 044's
and release 1.1's run 037's; release 1.0's are in run 029's record.
[runs/runs.rst](runs/runs.rst) has the records. Rows marked "old count" give
release 1.2's figure as its bench counted it; issue 24 restored the counts.

| Target | Limit | Release 1.1 (run 037) | Release 1.2 (run 044) | Release 1.3 (run 046) |
|---|---|---|---|---|
| Bit-exact to H.266 (the corrected model), every `rec_out` beat | all bench runs | 14 of 14 items (old model) | 14 of 14 items (old model; later ISP parts took the Gaussian filter) | 15 of 15 items, 12 runs |
| ISP turnaround, from the last residual's edge | 9 cycles inside, 9 + 3 at the ports | 12 (old count) | 12 (old count); 13 from the residual | 12 at the ports |
| MIP loop, sizeId 2 CU reading the CU ahead, CTU starts included | 20 inside, 20 + 3 at the ports | 20 (old count, CTU starts left out) | 20 (old count, CTU starts left out); 26 to 39 at CTU starts, 24 on a top edge after a CONFIG | 22 at the ports (20 for CUs up to 32 wide, 21 or 22 for 64-wide CUs at CTU starts and top edges) |
| MIP rate, independent 16x16 CUs over CTUs of 32, 64 and 128 | at most 32 cycles a CU | 32 (one CTU) | 32 (one CTU); 32.3 to 37.3 over CTU streams | 32.00 |
| Stream rate, EXTERNAL 16x16 CUs over 64 CTUs | at most 32 cycles a CU | not measured | 32.6 | 32.00 |
| MIP rate, small CUs in one CTU (8x4, 8x8, 16x4, 8x16, 16x8) | w * h / 8 cycles a CU (4, 8, 8, 16, 16) | not measured | 10, 11, 11, 17, 17 | 4, 8, 8, 16, 16 |
| MIP rate, mixed CUs 8 or more wide | 8 samples a cycle | not measured | not measured | 8.00 (random trees), 32 cycles a 16x16 area of 16x8 and 8x4 CUs |
| MIP rate, z-order 16x16 CUs | printed | 47.87 | 47.87 | 47.87 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (18 of 20 in run 039's sign-off, 17 in its release run) | 3 survivors, 18 of 20 in control | 27 of 30, 16 of 20 in control (7 survivors, see below) |
| Coverage, lines and branches | 90% | 99.3%, 98.5% | pass | 99.4%, 98.4% |
| Cells after synthesis | lock 100,000, at most 1.5x | 105,435 | 104,680 | 107,403 |
| Outline | die 249.10 x 167.94 um, goal 41,840 um2 | 41,834 um2 | 41,834 um2 | 41,834 um2 |
| Placed WNS, func SS, before repair | no worse than -50 ps | -32.9 ps | -50.5 ps (flow) | -79.3 ps (flow, miss) |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +29.2 ps | +7.9 ps | +9.9 ps |
| Hold, FF | >= 0 | +7.0 ps | +6.7 ps | +7.3 ps |
| Setup, shift at 100 MHz | >= 0 | +6.50 ns | pass (figure not read) | +6.47 ns |
| Slew, capacitance, port buffers | no violation | none (after two routed rounds for slew, run 036) | none | none |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 | 0 | 0 |
| Layout rules, LVS, equivalence, gate-level simulation | pass | pass (22 of 22 simulations) | pass (22 of 22 simulations) | pass (24 of 24 simulations) |
| Clock tree insertion / skew, each corner | 350 / 80 ps | SS 314.2 / 59.8, TT 245.1 / 51.8, FF 208.2 / 47.9 ps | SS 338.4 / 54.4, TT 263.0 / 44.5, FF 221.5 / 38.6 ps | SS 296.5 / 45.9, TT 227.8 / 38.6, FF 191.5 / 35.3 ps |
| Clock-pin slew, port skew | 60 ps, 50 ps | 54.8 ps, 22.7 ps | pass (figures not read) | 42.4 ps, 22.3 ps |
| SLVT share | at most 35% | 14.6% | 4.1% | 3.6% |
| Clock-gating share | at least 90% of flops | 99.9% | 99.9% | 99.9% |
| Scan shift through 16 chains | every bit | 21,640 bits | 21,643 bits | 22,327 bits |
| No control output unknown after reset | RTL and netlist | none | none | none |
| Gating rules (macro enables, idle gates) | pass | pass | pass | pass |
| Floorplan and scan targets | pass | pass (MIP channel 57.2% on the final layout) | pass | pass (MIP channel 56.8%, utilization 61.7%) |
| Static IR drop, macros at 4 and 6 mW | at most 3% per rail | VDD 0.96%, VSS 1.01% | pass (figures not read) | VDD 1.04%, VSS 1.10% |
| Views read back against the routed layout | 3 ps on every arc | 1.0 ps | not run | 1.0 ps |
| Power, full load (standard cells) | figure, none above the release before | 8.654 mW | 8.454 mW at 4.40 samples/ns | 8.670 mW at 4.67 samples/ns (above 1.2; 1.856 against 1.922 pJ a sample) |
| Power, idle over full load | at most 15% | 7.0% (0.602 mW) | 5.4% (0.459 mW) | 4.3% (0.375 mW) |
| Power, partial over full load | at most 50% | 66.4% (5.749 mW, miss) | 65.3% (5.520 mW, miss) | 64.7% (5.609 mW, miss) |
| Clock power (tree, gates, register clock pins), partial / full | figure, a third under release 1.1 (issue 17) | 2.822 / 3.844 mW (run 040) | 2.402 / 3.338 mW (-14.9%, -13.2%; miss) | not measured |
| Hold buffers in the final layout | figure | 2,275 | 3,747 | 3,158 |
| of which on shift paths alone | fewer than 2,000 | 996 | 1,275 | 1,355 |
| Standard cells without taps and fill: placed / final | figure | 116,800 / 122,705 | 116,980 / 126,292 | 119,557 / 125,010 |
| Cell area and utilization, final (sign-off) | figure | 18,437.0 um2, 60.5% | 18,743 um2 | 18,938 um2, 61.7% |

The hold-buffer figures come from `scripts/hold_buffers.tcl` on the final
layout. The clock power rows come from `scripts/clock_power.py` on each
layout's own windows (runs 040 and 044); it was not run on release 1.3. The
full load of release 1.3 carries 6.2% more samples a nanosecond than release
1.2's, since CTU starts no longer drain the pipe, so its power is above
release 1.2's while its energy a sample is 3.4% below; the partial load's
pace follows it at half the rate.

Some figures differ between clean builds of one commit, although the layout
is the same. Sign-off's mutation check proved `cmd_in_valid` stuck at 1
equivalent in a later clean build of commit f2f42eb (18 of 20 control mutants)
where run 029 counted it as a survivor (17 of 20), and again in run 039's
clean build of commit 49534fa, where runs 037 and 038 counted it as a
survivor; the release run on run 039's build counted it as a survivor again.
The time of `make signoff` also varies with the machine's other work: run 029
took about three hours with the checks, run 037 about two hours, run 038 on a
new machine 2 hours 53 minutes, run 039 77 minutes and run 044 66 minutes.
Run 046, on this machine, took 75 minutes: layout and views 16 minutes, then
sign-off (59 minutes) with the project's checks beside it.

Closed and open
---------------

Closed in release 1.3:

- Every fault of issue 23 has a test in the bench that failed on release 1.2
  and passes now (run 046): ISP blocks take the cubic filter for every
  angle (the corrected model); 4-wide ISP parts give the turnaround of 12 at
  the ports from their last residual; MIP loops across CTU starts of 21 and
  22 cycles at the ports, against 26 to 39; 16x16 MIP and EXTERNAL streams
  over CTUs of 32, 64 and 128 at 32.00 cycles a CU; small MIP CUs at w * h / 8
  cycles a CU; the top-edge strip after a CONFIG at 20; no design assertion
  fires across resets of 1 to 5 edges or in scan shift; `rec_out_data` holds
  its value in reset.
- The bench's turnaround and MIP loop checks count from the last residual's
  edge, the MIP loop check covers CTU starts, and `mip16_cycles_per_cu` is
  taken over streams of CTUs of 32, 64 and 128 (issue 24).
- The CTU start without a drain and the MIP engine's overlap had their plans
  reviewed on the requirements and the plan alone (rows T1 to T6 and M1 to
  M4), and every row's failing case is a scenario of the bench's `budgets`
  run. Case T4 failed on the first mended RTL and led to refs' last change.
- The interface states the stream rate across CTU starts, that `rec_out_data`
  changes only at an edge that sets `rec_out_valid`, that one residual beat
  may come ahead of its header, and that fields a CU's kind does not use are
  ignored. The integration notes give release 1.3's figures, with the views
  read back (run 046).
- The recovery stage watches the outputs of a swapped cell's loads, after a
  swapped cell on a side input of the worst path cost 1.7 ps (run 045).
- Review findings of earlier releases stay as they were closed; R8, C1 and
  P3, the partial load, are not (doc/design_review.rst).

Open:

- Partial-load power is 64.7% of the full load against 50% (review R8). The
  clock fell by 14.9% in release 1.2's partial load, not by the third that
  issue 17 aimed at, in three attempts (runs 042, 043 and 044); release 1.3's
  clock was not split. 50% needs an ISP sample to cost no more than a mixed
  sample other than ISP (run 019).
- The full load's power, 8.670 mW, is above release 1.2's 8.454 mW, because
  the full load now carries 6.2% more samples a nanosecond; its energy a
  sample fell by 3.4%.
- Seven mutants survive sign-off's mutation check in run 046, four of them
  new, and no bench test tells them from the design on a legal input:
  bit 0 of the constant in isp_seq's `later_beats` shift only sets a CU's
  late flag more often, which is never set in a stream that leaves no CU
  out; recon's pace term `ang_next != 2'd0` stuck at 1 differs only in a
  state that angular's beat spacing never leaves recon in; refs'
  `same_row_next` with its row compare stuck at 1 changes samples only when
  whole CTUs are left out, which the integration notes forbid; bit 3 of
  refs' `line_state` reset value sends a spurious flush pulse after reset
  that the design's own assertion in isp_seq catches (the simulations exit
  1), while every port check passes. These readings come from directed
  simulations and probes, not proofs. The three of release 1.2 stand with
  their reasons: `|sram_ce` stuck at 0 (weights) survives because its bench
  may not bind into the design, and the project's gate rules catch it;
  `left_load[28]` stuck at 1 in refs only loads a bundle group past the
  reference length, which the channel defines as don't-care; bit 4 of the
  constant 96 in angular's segment 6 compare changes the load only for
  `ref_h` from 97 to 112, which no block shape gives.
- The placed WNS before repair reads -79.3 ps on the flow's estimate, past
  the specification's placement bound of -50 ps, on a path from angular's
  block registers into the lanes' operands (run 046); the routed design
  meets setup with +9.9 ps.
- Hold at FF is +7.3 ps. The worst hold path of release 1.2 started at an
  input port, whose budget the repair sessions count from a register picked
  over three corners, 3.2 ps later at FF than sign-off's (row K1).
- A 64-wide MIP CU whose line-buffer read follows a drain takes 22 of the 23
  cycles that the MIP loop allows at the ports. The specification's bound on
  how long the first block of an ISP CU can hold the finished CTU's
  line-buffer write (about 12 edges) was not measured.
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
- Sign-off's RTL match rests 2,331 of 64,514 compare points on random cycles
  (run 046).
- The design takes the paced partial stream at 2.24 samples a nanosecond, 4%
  below the pace, because 2-wide ISP sub-partitions hold the turnaround.
- The cell count is about twice the plan (107,403 after synthesis).
- IR drop is judged with the M9 pins as ideal supplies.
- The SRAM views are typical only, so paths through them, their power and
  the IR drop are estimates.
- CI (`.ci/run`) passed in a fresh clone of commit 0215bc6 with an empty
  HOME on this machine, in 10 minutes 41 seconds (`make test`, the placed
  flow with the floorplan check and equivalence, and `make early`).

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
| `make checks` | the project's own checks on the final layout, side by side (beside a sign-off run they ran out of memory in run 022, and fitted in the 47 GB of runs 044 and 046) |
| `make signoff` | everything from a clean build to GDS and views, then the whole sign-off with `--record` and `make checks` beside it (75 minutes in run 046, see above); it exits with status 2 while `make checks` fails on the partial load |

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
