Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout of run 044 (commit f52a9b7)](doc/layout.png)

**Status: release 1.2 (commit f52a9b7), not signed off, one target missed.** A
clone of commit f52a9b7 was built with `make all` in a `build/` folder that
was a copy of an earlier, failed build's (run 044). Every stage ran again from
synthesis, since the flow's settings had changed every stage's checksum. The
steps of `make signoff` then ran by hand, not as one `make signoff`: sign-off
with `--record` gave SIGNOFF PASS with the locked limits and bench, and
`make checks` ran beside it. `signoff run --release` on that build gave
SIGNOFF PASS, 29 groups, record 30 of 30. Every project check passes but one: the partial-load power is 65.3% of
the full load against 50%. That target stays listed in `signoff/pending` with
its figure and cause, so the design is not signed off. Release 1.2 cut the
three loads' power (full 8.454 mW from 8.654, partial 5.520 from 5.749, idle
0.459 from 0.602) and the clock's share of the partial load by 14.9% (2.402
from 2.822 mW), short of the third that issue 17 aimed at (runs 040 to 044).

Releases
--------

| Version | Commit | Runs | What changed | Open |
|---|---|---|---|---|
| 1.0 | f2f42eb | 029 (`make signoff` of b02623d), 031 (release) | closing RTL with three design changes for the partial load, SLVT clock tree | partial load 66.3%; 15,285 hold buffers, 12,700 of them on shift paths; Liberty read-back gaps of 6.3 and 3.6 ps; VSS drop 2.73%; scan-enable tree held only in part |
| 1.1 | 60b33f3 | 037 (`make signoff` of 60b33f3), 038 (`make signoff` of 921daf2 and the release run), 039 (`make signoff` of 49534fa and the release run) | chains stitched by clock gate (hold buffers 2,275, 996 on shift paths), M8 straps that keep every stack (VSS drop 1.01%), views timed as sign-off times them, the scan-enable tree held whole, two routed rounds for pins over the slew limit | partial load 66.4%; hold at FF +7.0 ps against +9.9 ps in 1.0 |
| 1.2 | f52a9b7 | 040 to 043 (measures and attempts), 044 (build of f52a9b7, the steps of `make signoff` by hand, and the release run) | unit clocks of cmd, isp_seq and recon open only when a register below loads; LVT tree cells where the insertion limit allows; a recovery stage that moves SLVT logic to LVT on the routed design; hold margins by stage from their measured error | partial load 65.3%; clock power 14.9% lower in the partial load, not a third; 3,747 hold buffers against 2,275 |

Each release is named by its commit; the repository carries no tags. A release
is rebuilt by checking its commit out into a clean folder, pointing `build/` at
an empty folder and running `make signoff`. Release 1.0's commit f2f42eb
differs from b02623d only in documents, run records, the pending list and the
floorplan check's trace, so it builds run 029's layout again.

Targets and results
-------------------

Every figure of release 1.2 is from run 044, a build of commit f52a9b7 in
which every stage ran again (sign-off with `--record`, and `make checks` beside
it on the same layout), unless the row names another run. Release 1.1's are run 037's and release
1.0's run 029's. [runs/runs.rst](runs/runs.rst) has the records.

| Target | Limit | Release 1.0 (run 029) | Release 1.1 (run 037) | Release 1.2 (run 044) |
|---|---|---|---|---|
| Bit-exact to the model, every `rec_out` beat | all bench runs | 14 of 14 items | 14 of 14 items | 14 of 14 items |
| MIP rate, independent 16x16 CUs | at most 32 cycles a CU | 32 | 32 | 32 |
| MIP rate, z-order 16x16 CUs | printed | 47.87 | 47.87 | 47.87 |
| ISP turnaround | 9 cycles inside, 9 + 3 at the ports | 12 at the ports | 12 at the ports | 12 at the ports |
| MIP loop, dependent sizeId 2 CU | 20 inside, 20 + 3 at the ports | 20 | 20 | 20 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (18 of 20 in a later clean build of commit f2f42eb) | 29 of 30, 17 of 20 (18 of 20 in run 039's sign-off, 17 in its release run) | 3 survivors, 18 of 20 in control |
| Coverage, lines and branches | 90% | 99.3%, 98.5% | 99.3%, 98.5% | pass |
| Cells after synthesis | lock 100,000, at most 1.5x | 105,435 | 105,435 | 104,680 |
| Outline | die 249.10 x 167.94 um, goal 41,840 um2 | 41,834 um2 | 41,834 um2 | 41,834 um2 |
| Placed WNS, func SS, before repair | no worse than -50 ps | -36.0 ps | -32.9 ps | -50.5 ps (flow) |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +21.0 ps | +29.2 ps | +7.9 ps |
| Hold, FF | >= 0 | +9.9 ps | +7.0 ps | +6.7 ps |
| Setup, shift at 100 MHz | >= 0 | +6.47 ns | +6.50 ns | pass (figure not read) |
| Slew, capacitance, port buffers | no violation | none | none (after two routed rounds for slew, run 036) | none |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 | 0 | 0 |
| Layout rules, LVS, equivalence, gate-level simulation | pass | pass (22 of 22 simulations) | pass (22 of 22 simulations) | pass (22 of 22 simulations) |
| Clock tree insertion / skew, each corner | 350 / 80 ps | SS 310.9 / 57.5, TT 238.7 / 45.0, FF 202.1 / 40.4 ps | SS 314.2 / 59.8, TT 245.1 / 51.8, FF 208.2 / 47.9 ps | SS 338.4 / 54.4, TT 263.0 / 44.5, FF 221.5 / 38.6 ps |
| Clock-pin slew, port skew | 60 ps, 50 ps | 48.7 ps, 16.0 ps | 54.8 ps, 22.7 ps | pass (figures not read) |
| SLVT share | at most 35% | 12.4% | 14.6% | 4.1% |
| Clock-gating share | at least 90% of flops | 99.9% | 99.9% | 99.9% |
| Scan shift through 16 chains | every bit | 21,640 bits | 21,640 bits | 21,643 bits |
| No control output unknown after reset | RTL and netlist | none | none | none |
| Gating rules (macro enables, idle gates) | pass | pass | pass | pass |
| Floorplan and scan targets | pass | pass (MIP channel 59.7% on the final layout) | pass (MIP channel 57.2% on the final layout) | pass |
| Static IR drop, macros at 4 and 6 mW | at most 3% per rail | VDD 1.61%, VSS 2.73% | VDD 0.96%, VSS 1.01% | pass (figures not read) |
| Power, full load (standard cells) | figure, none above the release before | 9.121 mW | 8.654 mW | 8.454 mW |
| Power, idle over full load | at most 15% | 6.8% (0.623 mW) | 7.0% (0.602 mW) | 5.4% (0.459 mW) |
| Power, partial over full load | at most 50% | 66.3% (6.044 mW, miss) | 66.4% (5.749 mW, miss) | 65.3% (5.520 mW, miss) |
| Clock power (tree, gates, register clock pins), partial / full | figure, a third under release 1.1 (issue 17) | not split | 2.822 / 3.844 mW (run 040) | 2.402 / 3.338 mW (-14.9%, -13.2%; miss) |
| Hold buffers in the final layout | figure | 15,285 | 2,275 | 3,747 |
| of which on shift paths alone | fewer than 2,000 | 12,700 | 996 | 1,275 |
| Standard cells without taps and fill: placed / final | figure | 115,952 / 134,570 | 116,800 / 122,705 | 116,980 / 126,292 |
| Cell area and utilization, final (sign-off) | figure | 19,407.5 um2, 62.9% | 18,437.0 um2, 60.5% | 18,743 um2 |

Release 1.0's hold-buffer figures are run 032's census of its layout; later
releases' come from `scripts/hold_buffers.tcl` on the final layout. The clock
power rows come from `scripts/clock_power.py` on each layout's own windows
(runs 040 and 044).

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
36 with six checks side by side, checks 31). Run 044 took 66 minutes: layout
and views 14 minutes, sign-off 52 with four checks side by side and the
project's checks beside it (30).

Closed and open
---------------

Closed in release 1.2:

- Clock power measured at its cause (run 040): by part of the tree, by unit
  and by gate, with the edges that reach registers which then load nothing.
- The unit clocks of cmd, isp_seq and recon open only in cycles in which a
  register below them loads, reviewed before the RTL (rows U1 to U6). Their
  clock fell from 0.957 to 0.554 mW in the partial load (run 044).
- The clock tree's plan and every setting of its stage have their reasons in
  the specification (section Clock tree, row K3), from runs 040, 042 and 043.
- Tree buffers and gates take their LVT twin where their registers stay under
  330 ps at SS; a recovery stage moves SLVT logic to LVT on the routed design
  where the routed slack keeps 10 ps at every corner and the loads' slew a
  fifth under the limit. SLVT share 4.1%, idle power 0.459 mW from 0.602.
- The three loads' power all fell against release 1.1, and skew fell at
  every corner.
- Review findings of earlier releases stay as they were closed; R8, C1 and
  P3, the partial load, are not (doc/design_review.rst).

Open:

- Partial-load power is 65.3% of the full load against 50% (review R8). The
  clock fell by 14.9% in the partial load, not by the third that issue 17
  aimed at, in three attempts (runs 042, 043 and 044). What limits it: the
  registers' own clock pins (0.944 mW, and 0.555 mW of release 1.1's were
  clocked while another register of the same gate loaded, which only finer
  gates in angular, recon and refs can cut), the insertion limit, which let
  816 of 2,392 tree cells go to LVT, and a rise of 0.19 mW in the rest of the
  design, with 1,472 more hold buffers and 0.2 m more wire, not yet split by
  cause (run 044). 50% needs an ISP sample to cost no more than a mixed sample
  other than ISP (run 019).
- Hold at FF is +6.7 ps (+7.0 ps in 1.1). The routed margin rose to 12 ps
  from run 041's measured errors, but the worst path starts at an input port,
  whose budget the repair sessions count from a register picked over three
  corners, 3.2 ps later at FF than sign-off's (row K1).
- Setup at SS is +7.9 ps (+29.2 ps in 1.1), since the recovery stage spends
  slack down to 10 ps on the flow's extraction. The placed WNS before repair
  reads -50.5 ps on the flow's estimate, past the specification's placement
  bound of -50 ps, in mip_bdry's quad sum (run 044). Clock insertion at SS is
  338.4 ps against 350 ps.
- Hold buffers rose to 3,747 (1,275 on shift paths alone, under 2,000), from
  the routed margin and the LVT step.
- The weights unit gate drives the four weight SRAMs' clock buffers itself,
  28 fF against the 11.4 fF that its slew allows (run 040); hanging them on a
  tree buffer's net clocked them 61 to 76 ps late (run 042).
- The chains' wire from flop to flop is about 112 mm (run 044; 101 mm
  in 1.1); every flop's QN drives it in functional operation, 0.05 mW in the
  partial load by estimate (run 040).
- The flow times the scan enable's hold, which sign-off holds constant in
  both modes; since its tree is held whole, repair cannot mend a miss there.
- The layout stages time two inputs of one gate on one net as switching
  together, which sign-off does not; the views no longer do.
- Three mutants survive sign-off's mutation check in run 044: `|sram_ce`
  stuck at 0 (weights) survives because its bench may not bind into the
  design, and the project's gate rules catch it; `left_load[28]` stuck at 1 in
  refs only loads a bundle group past the reference length, which the channel
  defines as don't-care; bit 4 of the constant 96 in angular's segment 6
  compare changes the load only for `ref_h` from 97 to 112, which no block
  shape gives.
- The bundle and angular copies leave entries past the reference lengths
  stale; nothing in the RTL asserts that no read goes past them.
- Sign-off's RTL match rests 2,280 of 62,438 compare points on random cycles
  (run 044).
- The design takes the paced partial stream at 2.13 samples a nanosecond,
  2.9% below the pace, because 2-wide ISP sub-partitions hold the turnaround.
- The cell count is about twice the plan (104,680 after synthesis).
- IR drop is judged with the M9 pins as ideal supplies.
- The SRAM views are typical only, so paths through them, their power and
  the IR drop are estimates.
- The Liberty read-back (`scripts/views_readback.tcl`) was not run on
  release 1.2's build.
- CI (`.ci/run`) last passed in a fresh clone of commit 2aaf0ec with an empty
  HOME (run 038); release 1.2's `make test`, the placed flow with equivalence
  and `make early` passed on its own builds (runs 043 and 044), not through
  `.ci/run`.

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
| `make checks` | the project's own checks on the final layout, side by side (beside a sign-off run they ran out of memory in run 022, and fitted in the 47 GB of run 044) |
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
