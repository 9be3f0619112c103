Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout](doc/layout.png)

**The design is not signed off.** See "Closed and open" below.

Targets and results
-------------------

Figures come from run 007 (RTL of commit f2ecc5b, layout flow of commit
7ec0fb7, 8 threads) and its whole sign-off run, unless the row names another
source. Run 009 is the same RTL through the flow of commit 688d1c7, which adds
the routed repair stage and SPEF per corner; its sign-off was not complete
when these figures were written. [runs/runs.rst](runs/runs.rst) has the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bit-exact to the model, every `rec_out` beat | all 11 bench runs | 11 of 11 pass | bench, commit f2ecc5b |
| MIP rate, independent 16x16 CUs | at most 32 cycles a CU | 32 (normal and transposed) | bench `workload` |
| MIP rate, z-order 16x16 CUs | printed | 47.87 cycles a CU | bench `workload` |
| ISP turnaround | 9 cycles inside, 9 + 3 at the ports | 12 at the ports; RTL assertion of 9 holds | bench, all runs |
| MIP loop, dependent sizeId 2 CU | 20 inside, 20 + 3 at the ports | 20 at the ports | bench `throughput` |
| Mutants | 26 of 30, 14 of 20 in control | pass, 5 survivors | `make test` |
| Cells | about 50,000 planned; lock 100,000, synthesis at most 1.5x | 103,124 after synthesis | run 007 |
| Outline | 1.5:1, 52% starting utilization | core 244.8 x 163.6 um, die 249.1 x 167.9 um | run 007 |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +13.2 ps | sign-off run 007 |
| Hold, FF, 8 ps | >= 0 | -3.3 ps in func and shift (sign-off, run 007); +10.4 ps in the flow's own timing after the routed repair stage (run 009) | sign-off run 007, run 009 |
| Setup, shift at 100 MHz, SS | >= 0 | +6.41 ns | sign-off run 007 |
| Slew, capacitance, fanout, port buffers | no violation | 116 slew misses at SS, worst on the scan_en tree; 43 input ports without a buffer | sign-off run 007 |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 router violations | run 007 |
| Equivalence with the RTL | proved | placed netlist equivalent (CI); final netlist equal to synthesis (sign-off equiv) | CI and sign-off run 007 |
| LVS, grid, placement, structure, crossings, routing, RTL match | pass | pass | sign-off run 007 |
| Clock tree insertion / skew | at most 350 ps / 80 ps | 387 / 110 ps at SS in run 001 | run 001, `scripts/clock_tree.tcl` |
| SLVT share | at most 35% of cells | 16.6% after synthesis | run 001 |
| Clock-gating share | at least 90% of flops | passed on run 001's layout | run 001, `scripts/gating_share.tcl` |
| Static IR drop | at most 3% per rail | VDD 0.64%, VSS 1.10% (fed over the M9 pins) | sign-off run 007 |
| Power, full load (standard cells) | figure | 10.25 mW (macros 8.16 mW more, from their Liberty) | sign-off run 007, `workload` window |
| Power: idle / partial over full load | at most 15% / 50% | not measured on this RTL's layout | `scripts/power_loads.sh` not run on run 007 or 009 |
| Coverage, lines and branches | 90% | pass | sign-off run 007 |


Closed and open
---------------

Closed:

- Specification, interface, integration notes and the review table
  (doc/), with the reference model (tb/ipr_model_pkg.sv) ahead of the RTL.
- Full RTL of every unit, bit-exact against the model in all eleven bench runs,
  at the planned throughput (32 cycles a 16x16 MIP CU), ISP turnaround (9
  cycles) and MIP loop (20 cycles). Mutants pass.
- The flow from RTL to GDS and hand-off views, driven by make, with scan
  (16 chains), the power grid to M9, and CI through global placement with the
  floorplan and scan check, equivalence and early sign-off. CI passed in a
  fresh clone in 24 minutes.
- Review findings R1 to R11 and the second review's cases S1 and S2 have their
  runs, listed in doc/design_review.rst; all pass in the bench.

Open (each stands in signoff/pending with its figure):

- Hold at the fast corner misses by 3.3 ps on two scan paths, 116 pins break
  the slew limit at SS (worst on the scan_en buffer tree), and 43 input ports
  reach logic with no buffer between.
- The clock tree is over its insertion and skew limits (387 and 110 ps at SS
  in run 001); the SRAM clock pins and one slow leaf set both.
- The layout changes of runs 002 and 003 (scan chains ordered by clock leaf,
  which cut the hold buffers from 12,350 to 1,874, and the SRAM leaf choice)
  overflowed global routing in the north-east corner (runs 006 and 008) and
  were taken out again; the congestion there is the next layout work.
- Idle and partial-load power, the clock-tree script and the scan-shift
  simulation have not run on the final layout of run 007 or 009; the scripts
  ran on stand-ins and on run 001. Full-load power from sign-off is 10.25 mW
  of standard cells.
- The whole sign-off of run 007 had not finished its gate-level simulation,
  DRC, clock, constraint and goal checks when this was written; their
  verdicts are not claimed here.
- Coverage passes (sign-off run 007) but is not yet in CI, and RTL freeze is
  not declared.
- The cell count is about twice the plan (101,730 to 103,124 against 50,000);
  the specification gives the cost of each unit and corrects the planned size.
- Surviving mutants: two data mutants in the angular unit (a gather bit of a
  lane, a DC partial sum) and three clock-gate enables, which change power
  only. They need better tests.
- The equivalence job between the RTL and the synthesized netlist lets an X of
  the RTL take any value, because the RTL reads past array ends in a few
  places; those reads should be bounded in the RTL.
- The design is flat, so flat timing across a hierarchy does not apply.


Using it
--------

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/huanuco_ipr.toml --only lock,design,bench,coverage,mutants` |
| `make ci-layout` | synthesis through global placement, the floorplan and scan check, equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make route`, `make final`, `make gds`, `make views` | the layout stages and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/` |
| `make checks` | the project's own checks on the final layout (Vt mix, gating share, clock tree, power loads, scan shift, four-state reset) |
| `make signoff` | everything from a clean build to GDS and views, then the whole sign-off and `make checks` |

Every stage redoes only when the content of its inputs changes, and every
result is rebuilt from committed files. `build/` is a link to a folder outside
the checkout, made by hand (CI makes its own).

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), the synthesis, layout, equivalence and simulation tools named
in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout and
Python 3.

Documents
---------

- [doc/specification.rst](doc/specification.rst): the design, units, cycle
  budgets, memories, prediction rules, size, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, packets, beat order, reset and
  shared resources.
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  tests.
- [doc/integration.rst](doc/integration.rst): what the decoder top provides and
  gets.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
