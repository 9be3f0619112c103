Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout of run 018 (RTL of commit eada087), the last signed-off layout](doc/layout.png)

**Status: not signed off on the current RTL.** Sign-off passed on run 018 at
commit 0000ea3 (RTL of commit eada087). Since then the RTL bounds four array
reads and loads only the reference entries that an ISP block reads (commits
84e91ae and 319d79a). Its layout (run 022, commit e2a5a04) misses the
clock-tree insertion limit at SS, 372.9 ps against 350, and its whole
sign-off did not finish there (stopped for lack of memory, see run 022).
Partial-load power fell from 83.1% to 68.8% of full load, against 50%, 5.8
points of it from the RTL change and 8.5 from pacing the partial load at
half the full load's rate (run 025).

Targets and results
-------------------

The signed-off column is run 018 (commit 0000ea3, RTL eada087, the sign-off
with `--record`). The current column is run 022 (commit e2a5a04, RTL 319d79a),
with the project's checks on its layout and the sign-off bench at that
commit. [runs/runs.rst](runs/runs.rst) has the records.

| Target | Limit | Signed off, run 018 | Current RTL, run 022 |
|---|---|---|---|
| Bit-exact to the model, every `rec_out` beat | all bench runs | 14 of 14 items | 14 of 14 items |
| MIP rate, independent 16x16 CUs | at most 32 cycles a CU | 32 | 32 |
| MIP rate, z-order 16x16 CUs | printed | 47.87 | 47.87 |
| ISP turnaround | 9 cycles inside, 9 + 3 at the ports | 12 at the ports | 12 at the ports |
| MIP loop, dependent sizeId 2 CU | 20 inside, 20 + 3 at the ports | 20 | 20 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 29 of 30, 17 of 20 (CI at commit 289dd98) |
| Coverage, lines and branches | 90% | 99.3%, 98.8% | 99.3%, 98.8% |
| Cells after synthesis | lock 100,000, at most 1.5x | 105,673 | 104,247 |
| Outline | die 249.10 x 167.94 um, goal 41,840 um2 | 41,834 um2 | 41,834 um2 |
| Placed WNS, func SS, before repair | no worse than -50 ps | -33.3 ps | -60.0 ps |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +23.6 ps | not signed off |
| Hold, FF, 8 ps | >= 0 | +10.6 ps | not signed off |
| Setup, shift at 100 MHz | >= 0 | +6.47 ns | not signed off |
| Slew, capacitance, port buffers | no violation | none | not signed off |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 | 0 router violations |
| Layout rules, LVS, equivalence, gate-level simulation | pass | pass (22 of 22 simulations) | not signed off |
| Clock tree insertion / skew, each corner | 350 / 80 ps | SS 335.3 / 50.9 ps | SS 372.9 / 78.5 ps (miss), TT 285.4 / 68.5, FF 235.1 / 61.5 |
| Clock-pin slew TT, port skew | 60 ps, 50 ps | 44.0 ps, 24.2 ps | not signed off |
| SLVT share | at most 35% | 10.2% | 10.8% |
| Clock-gating share | at least 90% of flops | 99.9% | 99.9% |
| Scan shift through 16 chains | every bit | 21,604 bits | 21,642 bits |
| No control output unknown after reset | RTL and netlist | none | none |
| Gating rules (macro enables, idle gates) | pass | not checked then | pass |
| Floorplan and scan targets | pass | pass on the placement | placement pass; final layout: MIP channel 61.4% against 60% |
| Static IR drop, macros at 4 and 6 mW | at most 3% per rail | VDD 1.60%, VSS 2.78% (sign-off `ir` on run 018's layout, run 021) | not signed off |
| Power, full load (standard cells) | figure | 9.897 mW | 9.551 mW |
| Power, idle over full load | at most 15% | 4.8% | 5.2% |
| Power, partial over full load | at most 50% | 83.1% (offer every other cycle) | 68.8% (paced at 2.199 samples/ns, taken at 2.13) |

Closed and open
---------------

Closed:

- Sign-off of the RTL of commit eada087: SIGNOFF PASS on run 018 (commit
  0000ea3) with `--record`, 27 groups passing; lock passes in the project's
  checkout.
- Specification, interface, integration notes and the review table (doc/),
  with the reference model (tb/ipr_model_pkg.sv) ahead of the RTL. Review
  findings R1 to R7, R9 to R11, S1, S2, C2 to C5 and P1, P2, P4 to P9 pass
  their tests (doc/design_review.rst).
- Full RTL, bit-exact in every bench run at the planned rates. The RTL was
  frozen at eada087; commits 84e91ae (review finding C3) and 319d79a (R8, C1)
  changed it for review findings, with no cycle count changed.
- The equivalence of the RTL with its synthesized netlist is proved without
  treating an RTL X as free (commit 84e91ae).
- The gating rules are checked: a macro's enable never meets a stopped clock,
  and every gate is closed once the work has drained; the two surviving
  control mutants fail that check (`make checks`, `gate_rules`).
- The partial load is paced at half the full load's measured rate.
- The scan enable's tree is held through every timing repair; no scan enable
  net drives more than 25 pins on the final layout (runs 021, 022).
- Reset is tested alone in mid-traffic with an access in the first allowed
  cycle (doc/integration.rst, Reset and weight load).
- Hand-off views for func and shift at every corner, read back against the
  routed layout of run 018 (run 020).
- CI (`.ci/run`) passed in a fresh clone of commit 289dd98 with an empty
  HOME in 22 minutes; later commits change documents and run records, and
  two flow settings that run 026 tried and that were taken out again.
- The design is flat, one level, so flat timing across a hierarchy does not
  apply.

Open:

- Clock tree of the current RTL: insertion at SS is 372.9 ps against 350 on
  run 022. Fixed pin ranges (run 023) and placing the output registers by
  their pins (run 024) made it worse (392.0 and 429.3 ps); the register
  column with a wider SRAM leaf choice (run 026) gave 366.2 ps at a skew of
  50.8 ps, but failed the floorplan check and was taken out. The earliest
  clock pin arrives after 294 to 315 ps in these runs (284 ps in run 018), so
  the whole tree is late; its upper levels are to be read next. The current
  RTL therefore has no sign-off.
- Partial-load power is 68.8% of full load (limit 50%, review R8), after one
  design change of the ISP path (run 025). An ISP sample must cost no more
  than a mixed sample other than ISP to reach 50% (run 019), and the measured
  change took 10.3% off an ISP sample's energy; the pace at half the full
  load's rate gave the larger part of the gain (5.8 and 8.5 points). Up to two more attempts remain
  before the target is listed as missed for good.
- The design takes the paced partial stream at 2.13 samples a nanosecond,
  2.9% below the pace, because the stream ends with 8x8 CUs split into
  2-wide sub-partitions that the turnaround holds to about 2.0.
- Placed WNS of the current RTL is -60.0 ps against the -50 ps bound, on the
  angular shifter's select paths; synthesis of the new RTL maps them about
  140 ps worse than before (estimate -275 ps against -134 ps).
- The MIP channel holds 61.4% cell density on run 022's final layout (limit
  60%, 56.7% on its global placement), after isp_seq, refs and recon cells
  moved in.
- Four mutants survive sign-off's mutation check in CI at commit 289dd98,
  none proved equivalent. The clock-gate enables ``|sram_ce`` (weights) and
  ``cmd_in_valid`` (cmd) survive because its bench may not bind into the
  design; the project's gate rules catch both. ``left_load[28]`` stuck at 1
  in refs only loads a bundle group past the reference length, which the
  channel defines as don't-care. Bit 4 of the constant 96 in angular's
  segment 6 compare changes the load only for ``ref_h`` from 97 to 112, a
  range that no block shape gives (``ref_h`` is 2 x nCbH, nCbH + nTbH up to
  80, or the MIP height) and that the RTL's assertion on ``ref_h`` rules out.
- The bundle and angular copies now leave entries past the reference lengths
  stale; nothing in the RTL asserts that no read goes past them. A bench run
  with random values loaded there passed bit-exact.
- Sign-off's RTL match rests 2,268 of 62,363 compare points on random cycles
  (run 018).
- recon's turnaround assertion counts from the prediction for blocks 4 or
  fewer wide.
- The cell count is about twice the plan (104,247 after synthesis), with
  about 4,400 hold buffers on scan paths.
- IR drop is judged with the M9 pins as ideal supplies, not with the chip's
  bumps; VSS keeps 0.22 points of margin at the specified macro power.
- The hand-off views and the integration notes' figures are those of run 018
  and 020, the last signed-off layout; they are rebuilt by `make views`.
- Release 1.0 is not made: the current RTL is not signed off.

The project's own checks are listed with the bad inputs that they failed on
in [doc/checks.rst](doc/checks.rst).

Using it
--------

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/huanuco_ipr.toml --only lock,design,bench,coverage,mutants` |
| `make ci-layout` | synthesis through global placement, the floorplan and scan check, equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make route`, `make final`, `make gds`, `make views` | the layout stages and the hand-off views (GDS, LEF, Liberty per mode and corner from an SDC without driving cells, netlist, SPEF per corner, SDC of each mode) under `build/` |
| `make checks` | the project's own checks on the final layout, side by side (not beside a sign-off run: together they ran out of memory in run 022) |
| `make signoff` | everything from a clean build to GDS and views, then the whole sign-off and `make checks` |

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
