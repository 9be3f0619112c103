Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout of run 037 (commit 60b33f3)](doc/layout.png)

**Status: release 1.1 (commit 60b33f3), not signed off, one target missed.** A
clean checkout of commit 60b33f3 built by `make signoff` (run 037) gives
SIGNOFF PASS with the locked limits and bench. A clean checkout of commit
921daf2, whose layout inputs are those of 60b33f3, built again on a new
machine (run 038), gave SIGNOFF PASS with the same 28 recorded figures digit
for digit, and `signoff run --release` on that build gave
SIGNOFF PASS, 29 groups, with all 30 items of its record check passed.
Commit 49534fa, built clean on the machine that replaced that one (run 039),
gave the same: SIGNOFF PASS with the 28 recorded figures unchanged, and
`signoff run --release` SIGNOFF PASS, 29 groups, record 30 of 30. Every project check
passes but one: the partial-load power is 66.4% of the full load against 50%.
That target stays listed in `signoff/pending` with its figure and cause, so
the design is not signed off. Release 1.1 hands off run 037's layout; the
commits after 60b33f3 change documents, run records and the pending list only,
none of them an input of the layout.

Releases
--------

| Version | Commit | Runs | What changed | Open |
|---|---|---|---|---|
| 1.0 | f2f42eb | 029 (`make signoff` of b02623d), 031 (release) | closing RTL with three design changes for the partial load, SLVT clock tree | partial load 66.3%; 15,285 hold buffers, 12,700 of them on shift paths; Liberty read-back gaps of 6.3 and 3.6 ps; VSS drop 2.73%; scan-enable tree held only in part |
| 1.1 | 60b33f3 | 037 (`make signoff` of 60b33f3), 038 (`make signoff` of 921daf2 and the release run), 039 (`make signoff` of 49534fa and the release run) | chains stitched by clock gate (hold buffers 2,275, 996 on shift paths), M8 straps that keep every stack (VSS drop 1.01%), views timed as sign-off times them, the scan-enable tree held whole, two routed rounds for pins over the slew limit | partial load 66.4%; hold at FF +7.0 ps against +9.9 ps in 1.0 |

Each release is named by its commit; the repository carries no tags. A release
is rebuilt by checking its commit out into a clean folder, pointing `build/` at
an empty folder and running `make signoff`. Release 1.0's commit f2f42eb
differs from b02623d only in documents, run records, the pending list and the
floorplan check's trace, so it builds run 029's layout again.

Targets and results
-------------------

Every figure of release 1.1 is from run 037, the clean-checkout `make signoff`
of commit 60b33f3 (sign-off with `--record`, then `make checks` on the same
layout), unless the row names another run. Release 1.0's are run 029's.
[runs/runs.rst](runs/runs.rst) has the records.

| Target | Limit | Release 1.0 (run 029) | Release 1.1 (run 037) |
|---|---|---|---|
| Bit-exact to the model, every `rec_out` beat | all bench runs | 14 of 14 items | 14 of 14 items |
| MIP rate, independent 16x16 CUs | at most 32 cycles a CU | 32 | 32 |
| MIP rate, z-order 16x16 CUs | printed | 47.87 | 47.87 |
| ISP turnaround | 9 cycles inside, 9 + 3 at the ports | 12 at the ports | 12 at the ports |
| MIP loop, dependent sizeId 2 CU | 20 inside, 20 + 3 at the ports | 20 | 20 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (18 of 20 in a later clean build of commit f2f42eb) | 29 of 30, 17 of 20 (18 of 20 in run 039's sign-off, 17 in its release run) |
| Coverage, lines and branches | 90% | 99.3%, 98.5% | 99.3%, 98.5% |
| Cells after synthesis | lock 100,000, at most 1.5x | 105,435 | 105,435 |
| Outline | die 249.10 x 167.94 um, goal 41,840 um2 | 41,834 um2 | 41,834 um2 |
| Placed WNS, func SS, before repair | no worse than -50 ps | -36.0 ps | -32.9 ps |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +21.0 ps | +29.2 ps |
| Hold, FF | >= 0 | +9.9 ps | +7.0 ps |
| Setup, shift at 100 MHz | >= 0 | +6.47 ns | +6.50 ns |
| Slew, capacitance, port buffers | no violation | none | none (after two routed rounds for slew, run 036) |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 | 0 |
| Layout rules, LVS, equivalence, gate-level simulation | pass | pass (22 of 22 simulations) | pass (22 of 22 simulations) |
| Clock tree insertion / skew, each corner | 350 / 80 ps | SS 310.9 / 57.5, TT 238.7 / 45.0, FF 202.1 / 40.4 ps | SS 314.2 / 59.8, TT 245.1 / 51.8, FF 208.2 / 47.9 ps |
| Clock-pin slew, port skew | 60 ps, 50 ps | 48.7 ps, 16.0 ps | 54.8 ps, 22.7 ps |
| SLVT share | at most 35% | 12.4% | 14.6% |
| Clock-gating share | at least 90% of flops | 99.9% | 99.9% |
| Scan shift through 16 chains | every bit | 21,640 bits | 21,640 bits |
| No control output unknown after reset | RTL and netlist | none | none |
| Gating rules (macro enables, idle gates) | pass | pass | pass |
| Floorplan and scan targets | pass | pass (MIP channel 59.7% on the final layout) | pass (MIP channel 57.2% on the final layout) |
| Static IR drop, macros at 4 and 6 mW | at most 3% per rail | VDD 1.61%, VSS 2.73% | VDD 0.96%, VSS 1.01% |
| Power, full load (standard cells) | figure, none above release 1.0 | 9.121 mW | 8.654 mW |
| Power, idle over full load | at most 15% | 6.8% (0.623 mW) | 7.0% (0.602 mW) |
| Power, partial over full load | at most 50% | 66.3% (6.044 mW, miss) | 66.4% (5.749 mW, miss) |
| Hold buffers in the final layout | figure | 15,285 | 2,275 |
| of which on shift paths alone | fewer than 2,000 | 12,700 | 996 |
| Standard cells without taps and fill: placed / final | figure | 115,952 / 134,570 | 116,800 / 122,705 |
| Cell area and utilization, final (sign-off) | figure | 19,407.5 um2, 62.9% | 18,437.0 um2, 60.5% |

Release 1.0's hold-buffer figures are run 032's census of its layout, release
1.1's come from `scripts/hold_buffers.tcl` on run 037's final layout.

Some figures differ between clean builds of one commit, although the layout
is the same. Sign-off's mutation check proved `cmd_in_valid` stuck at 1
equivalent in a later clean build of commit f2f42eb (18 of 20 control mutants)
where run 029 counted it as a survivor (17 of 20), and again in run 039's
clean build of commit 49534fa, where runs 037 and 038 counted it as a
survivor; the release run on run 039's build counted it as a survivor again. The time of `make signoff`
also varies with the machine's other work: run 029 took about three hours with
the checks, the later build of commit f2f42eb 85 minutes, run 037 about
two hours, with the checks beside the sign-off (its record tells how it was
stopped twice and resumed), run 038 on a new machine 2 hours 53 minutes
(layout and views 19 minutes, sign-off 99, checks 54), and run 039 on the
machine that replaced it 77 minutes (layout and views 10 minutes, sign-off
36 with six checks side by side, checks 31).

Closed and open
---------------

Closed in release 1.1:

- Hold buffers on shift paths: the chains are stitched clock gate by clock
  gate before timing-driven placement, and hold repair keeps nothing in hand
  at ends that meet the margin (runs 032 and 035, review row H1). The final
  layout has 2,275 hold buffers, 996 of them on shift paths alone, from
  15,285 and 12,700, and 11,865 fewer cells.
- The scan enable's tree is held whole through every timing repair, traced
  through every cell with a single input, and each repair stops if the tree
  changed under it (H2).
- The Liberty views are timed one gate input at a time, as sign-off times
  them; every arc reads back within 1.0 ps of the routed design (runs 033
  and 037, H3).
- Every M8 strap gets its stacks from M5, and the grid stage stops on any via
  left out; static drop is VDD 0.96%, VSS 1.01% (H4).
- Two last routed rounds give the drivers of pins still over the slew limit
  the strongest cell of their kind (runs 036 and 037).
- Releases are named by commit (H5), and figures that vary between clean
  builds are given with their runs (H6).
- Review findings R1 to R7, R9 to R11, S1, S2, C2 to C6, P1, P2, P4 to P9,
  A1 to A3, B1 to B5 and H1 to H6 are closed by their tests or runs; R8, C1
  and P3, the partial load, are not (doc/design_review.rst).

Open:

- Some release 1.0 figures moved the other way, all within their limits (run
  037): hold at FF is +7.0 ps against +9.9 ps, since the flow's extraction
  reads about 3 ps more hold than sign-off's and the repair aims at 10 ps on
  its own; clock skew rose by 2 to 8 ps, clock-pin slew from 48.7 to 54.8 ps,
  port skew from 16.0 to 22.7 ps and the SLVT share from 12.4% to 14.6%.
- Partial-load power is 66.4% of the full load against 50% (review
  R8). Three design changes were made in release 1.0, each reviewed before
  its RTL and judged on a routed layout: the ISP path loads (run 025, 83.1%
  to 68.8%), the reference store's own clock gate (run 028, 69.6% to 68.4%)
  and angular's registers by beat use (run 029, 68.4% to 66.3%). 50% needs an
  ISP sample to cost no more than a mixed sample other than ISP (1.75 pJ),
  about 40% less than in run 029 (2.83 pJ), because the full load carries the same
  ISP work.
- The chains' wire from flop to flop is about 101 mm, half again run 029's
  65 mm, since a clock gate's flops lie far apart; every flop's QN drives it
  in functional operation.
- The flow times the scan enable's hold, which sign-off holds constant in
  both modes; since its tree is held whole, repair cannot mend a miss there.
- The layout stages time two inputs of one gate on one net as switching
  together, which sign-off does not; the views no longer do.
- Four mutants survive sign-off's mutation check in runs 029, 037 and 038,
  none proved equivalent; run 039 proved `cmd_in_valid` stuck at 1
  equivalent and left three. The clock-gate enables `|sram_ce` (weights) and `cmd_in_valid`
  (cmd) survive because its bench may not bind into the design; the
  project's gate rules catch both. `left_load[28]` stuck at 1 in refs only
  loads a bundle group past the reference length, which the channel defines
  as don't-care. Bit 4 of the constant 96 in angular's segment 6 compare
  changes the load only for `ref_h` from 97 to 112, which no block shape
  gives.
- The bundle and angular copies leave entries past the reference lengths
  stale; nothing in the RTL asserts that no read goes past them.
- Sign-off's RTL match rests 2,294 of 62,447 compare points on random cycles
  (run 029).
- The design takes the paced partial stream at 2.13 samples a nanosecond,
  2.9% below the pace, because 2-wide ISP sub-partitions hold the turnaround.
- The cell count is about twice the plan (105,435 after synthesis).
- IR drop is judged with the M9 pins as ideal supplies.
- The SRAM views are typical only, so paths through them, their power and
  the IR drop are estimates.
- CI (`.ci/run`) passed in a fresh clone of commit 2aaf0ec with an empty HOME
  and no other environment than `PATH`, `FLOW_HOME` and `PDK_ROOT` (run 038).
  In a clone outside the project's folder its lock check has nothing to
  compare and is not applicable; the release runs compare the lock.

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
| `make checks` | the project's own checks on the final layout, side by side (not beside a sign-off run: together they ran out of memory in run 022) |
| `make signoff` | everything from a clean build to GDS and views, then the whole sign-off with `--record` and `make checks` (85 minutes to three hours, see above); it exits with status 2 while `make checks` fails on the partial load |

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
