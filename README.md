Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout of run 029 (commit b02623d)](doc/layout.png)

**Status: release 1.0 (tag `v1.0`), not signed off, one target missed.** A
clean checkout of commit b02623d built by `make signoff` (run 029) gives
SIGNOFF PASS with the locked limits, and `signoff run --release` on that
layout passes too (run 031). Every project check passes but one: the
partial-load power is 66.3% of the full load against 50%, after three
reviewed design changes (runs 025, 028 and 029). That target stays listed in
`signoff/pending` with its figure and cause, so the design is not signed off.
Release 1.0 hands off run 029's layout; the commit tagged `v1.0` differs from
b02623d only in documents, run records, the pending list and the floorplan
check's trace, none of them an input of the layout.

Targets and results
-------------------

Every figure is from run 029, the clean-checkout `make signoff` of commit
b02623d (sign-off with `--record`, then `make checks` on the same layout),
unless the row names another run. [runs/runs.rst](runs/runs.rst) has the
records.

| Target | Limit | Run 029 |
|---|---|---|
| Bit-exact to the model, every `rec_out` beat | all bench runs | 14 of 14 items |
| MIP rate, independent 16x16 CUs | at most 32 cycles a CU | 32 |
| MIP rate, z-order 16x16 CUs | printed | 47.87 |
| ISP turnaround | 9 cycles inside, 9 + 3 at the ports | 12 at the ports |
| MIP loop, dependent sizeId 2 CU | 20 inside, 20 + 3 at the ports | 20 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 |
| Coverage, lines and branches | 90% | 99.3%, 98.5% |
| Cells after synthesis | lock 100,000, at most 1.5x | 105,435 |
| Outline | die 249.10 x 167.94 um, goal 41,840 um2 | 41,834 um2 |
| Placed WNS, func SS, before repair | no worse than -50 ps | -36.0 ps |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +21.0 ps |
| Hold, FF | >= 0 | +9.9 ps |
| Setup, shift at 100 MHz | >= 0 | +6.47 ns |
| Slew, capacitance, port buffers | no violation | none |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 |
| Layout rules, LVS, equivalence, gate-level simulation | pass | pass (22 of 22 simulations) |
| Clock tree insertion / skew, each corner | 350 / 80 ps | SS 310.9 / 57.5, TT 238.7 / 45.0, FF 202.1 / 40.4 ps |
| Clock-pin slew, port skew | 60 ps, 50 ps | 48.7 ps, 16.0 ps |
| SLVT share | at most 35% | 12.4% |
| Clock-gating share | at least 90% of flops | 99.9% |
| Scan shift through 16 chains | every bit | 21,640 bits |
| No control output unknown after reset | RTL and netlist | none |
| Gating rules (macro enables, idle gates) | pass | pass |
| Floorplan and scan targets | pass | pass (MIP channel 59.7% on the final layout; 55.0% on the global placement, CI at commit 56175df) |
| Static IR drop, macros at 4 and 6 mW | at most 3% per rail | VDD 1.61%, VSS 2.73% |
| Power, full load (standard cells) | figure | 9.121 mW |
| Power, idle over full load | at most 15% | 6.8% |
| Power, partial over full load | at most 50% | 66.3% (miss) |

Closed and open
---------------

Closed in release 1.0:

- Sign-off of the RTL of commit b02623d: SIGNOFF PASS on run 029, 28 groups
  passing, lock included.
- The clock tree meets 350 ps and 80 ps at every corner with SLVT buffers
  and gates (run 027).
- Review findings R1 to R7, R9 to R11, S1, S2, C2 to C6, P1, P2, P4 to P9,
  A1 to A3 and B1 to B5 are closed by their tests or runs; R8, C1 and P3,
  the partial load, are not (doc/design_review.rst).
- Hand-off views of run 029, read back in run 030, and the integration notes
  (doc/integration.rst) with the clock, port, scan, power and instance
  figures of runs 029 and 030.
- CI (`.ci/run`) passed in a fresh clone of commit 56175df with an empty HOME
  in 20 minutes.

Open:

- Partial-load power is 66.3% of the full load against 50% (review
  R8). Three design changes were made, each reviewed before its RTL and
  judged on a routed layout: the ISP path loads (run 025, 83.1% to 68.8%),
  the reference store's own clock gate (run 028, 69.6% to 68.4%) and
  angular's registers by beat use (run 029, 68.4% to 66.3%). 50% needs an
  ISP sample to cost no more than a mixed sample other than ISP (1.75 pJ),
  about 40% less than now (2.83 pJ), because the full load carries the same
  ISP work.
- The read-back of the Liberty files differs from the routed design by up
  to 6.3 ps (`rst_n` setup) and 3.6 ps (`rec_out_ready` hold), the Liberty
  the larger, against our tolerance of 3 ps; not traced (run 030).
- The flow holds the scan enable's tree through timing repair only down to
  the first cell that is not named BUF, INV or HB; repair put a clock
  inverter there in run 029, and the nets below it were not held. The final
  layout still has no net over 25 pins (floorplan check, which now traces
  through any single-input cell).
- Four mutants survive sign-off's mutation check, none proved equivalent.
  The clock-gate enables `|sram_ce` (weights) and `cmd_in_valid` (cmd)
  survive because its bench may not bind into the design; the project's gate
  rules catch both. `left_load[28]` stuck at 1 in refs only loads a bundle
  group past the reference length, which the channel defines as don't-care.
  Bit 4 of the constant 96 in angular's segment 6 compare changes the load
  only for `ref_h` from 97 to 112, which no block shape gives.
- The bundle and angular copies leave entries past the reference lengths
  stale; nothing in the RTL asserts that no read goes past them.
- Sign-off's RTL match rests 2,294 of 62,447 compare points on random cycles.
- The design takes the paced partial stream at 2.13 samples a nanosecond,
  2.9% below the pace, because 2-wide ISP sub-partitions hold the turnaround.
- The cell count is about twice the plan (105,435 after synthesis).
- IR drop is judged with the M9 pins as ideal supplies; VSS keeps 0.27
  points of margin at the specified macro power.
- The SRAM views are typical only, so paths through them, their power and
  the IR drop are estimates.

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
| `make signoff` | everything from a clean build to GDS and views, then the whole sign-off with `--record` and `make checks` (about 3 hours with 8 threads) |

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
