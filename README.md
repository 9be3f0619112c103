Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout of run 013](doc/layout.png)

**The design is not signed off.** See "Closed and open" below.

The RTL is frozen at commit f2ecc5b: 103,124 cells and 20,710 um2 after
synthesis (5,618 um2 of it the six macros), in a core of 244.78 x 163.62 um
and a die of 249.10 x 167.94 um (41,834 um2), from 52% starting utilization
at 1.5:1. Later RTL changes need a reason from a report, a review finding or a
failing test.

Targets and results
-------------------

Layout figures come from run 013: the RTL of commit f2ecc5b through the flow
of commit 142a698 with 8 threads, and its whole sign-off from that checkout
(sign-off's `signoff/pending` of commit f28e061). The project's own checks ran
on the same layout with the scripts of commit 67a5b1d and the make target of
the commit after it. Bench, coverage and mutant figures come from the
testbench of commit 5ce2916. [runs/runs.rst](runs/runs.rst) has the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bit-exact to the model, every `rec_out` beat | all 11 bench runs | 11 of 11 pass | sign-off bench of run 013 |
| MIP rate, independent 16x16 CUs | at most 32 cycles a CU | 32 (normal and transposed) | bench `workload` |
| MIP rate, z-order 16x16 CUs | printed | 47.87 cycles a CU | bench `workload` |
| ISP turnaround | 9 cycles inside, 9 + 3 at the ports | 12 at the ports; RTL assertion of 9 holds | bench, all runs |
| MIP loop, dependent sizeId 2 CU | 20 inside, 20 + 3 at the ports | 20 at the ports | bench `throughput` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | CI at commit b2bd119 |
| Coverage, lines and branches | 90% | 99.3% of lines, 98.8% of branches | CI at commit b2bd119 |
| Cells | about 50,000 planned; lock 100,000, synthesis at most 1.5x | 103,124 after synthesis, 135,773 placed and routed | run 013 |
| Outline | 1.5:1, 52% starting utilization | core 244.78 x 163.62 um, die 249.10 x 167.94 um | run 013 |
| Placed timing, func, SS, before timing repair | WNS no worse than -50 ps | -44.6 ps on run 007; -80.9 ps on run 013 | runs 007 and 013, detailed placement |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +10.6 ps | sign-off run 013 |
| Hold, FF, 8 ps | >= 0 | +10.8 ps in func and shift | sign-off run 013 |
| Setup, shift at 100 MHz, SS | >= 0 | +6.44 ns | sign-off run 013 |
| Port buffers | a buffer at every port | every port | sign-off run 013 |
| Slew, capacitance, fanout | no violation | 24 pins over the slew limit at SS, 11 at TT, 9 at FF; capacitance and fanout clean | sign-off run 013 |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 router violations | run 013 |
| Layout rules | no marker outside the kit's stock rules | 0 (59,030 markers in stock rules, not judged; 85 of 425 windows) | sign-off run 013 |
| Gate-level simulation, synthesis and final netlists | every bench run | pass | sign-off run 013 |
| Clock tree in sign-off | clock-pin slew at TT at most 60 ps; port registers within 50 ps of the mean | 48.1 ps; port skew 21.6 ps (latency 305 ps, skew 71 ps at SS) | sign-off run 013 |
| Constraints, exceptions, constrained endpoints | pass | pass | sign-off run 013 |
| Equivalence, LVS, grid, placement, structure, crossings, RTL match, routing, macros, parasitics, corners, goals | pass | pass | sign-off run 013 |
| Clock tree insertion / skew | at most 350 ps / 80 ps at each corner | SS 356.6 / 98.4 ps, TT 261.2 / 67.4 ps, FF 210.9 / 53.1 ps | run 013, `make checks` |
| SLVT share | at most 35% of cells | 11.6% | run 013, `make checks` |
| Clock-gating share | at least 90% of flops | 99.9% | run 013, `make checks` |
| Scan shift through all 16 chains | every bit | 21,403 bits, 2,608 cycles, none wrong | run 013, `make checks` |
| No control output unknown after reset | RTL and netlist | none in either | run 013, `make checks` |
| Static IR drop | at most 3% per rail | VDD 1.12%, VSS 1.59% (fed over the M9 pins) | sign-off run 013 |
| Power, full load (standard cells) | figure | 10.15 mW in sign-off (macros 8.16 mW more); 10.09 mW over the `workload` window | sign-off run 013; run 013, `make checks` |
| Power, idle over full load | at most 15% | 0.47 mW, 4.6% | run 013, `make checks` |
| Power, partial over full load | at most 50% | 8.12 mW, 80.5% | run 013, `make checks` |
| Power on the placed netlist (estimate) | same ratios | full 7.14 mW, idle 3.0%, partial 79.1% | run 010 placement |

Closed and open
---------------

Closed:

- Specification, interface, integration notes and the review table
  (doc/), with the reference model (tb/ipr_model_pkg.sv) ahead of the RTL.
- Full RTL of every unit, bit-exact against the model in all eleven bench
  runs, at the planned throughput (32 cycles a 16x16 MIP CU), ISP turnaround
  (9 cycles) and MIP loop (20 cycles). Coverage and mutants pass in CI.
  RTL freeze is declared at commit f2ecc5b.
- The flow from RTL to GDS and hand-off views, driven by make, with scan (16
  chains stitched by location, scan ports on the south edge, scan_en on a
  buffer tree), the power grid to M9, a buffer at every port, the SDC read
  again after the clock tree, hold repair at FF, and repair on the extracted
  routed design (one round in run 013, two since run 014). Run 013 built it
  from a clean clone in 26 minutes.
- Timing: setup, hold, recovery and pulse width pass in both modes at every
  corner in sign-off (run 013).
- CI (`.ci/run`): lock, design, bench, coverage, mutants, the flow through
  global placement, the floorplan and scan check, equivalence of the placed
  netlist with the RTL, and early sign-off. It passed in a fresh clone at
  commit b2bd119 in 23 minutes; later commits changed only documents, run
  records and the open-item list.
- Review findings R1 to R7, R9 to R11 and the second review's cases S1 and S2
  pass their tests (doc/design_review.rst).
- The design is flat, one level with every unit and all six macros, so flat
  timing across a hierarchy does not apply.

Open (each sign-off miss stands in `signoff/pending` with its figure):

- Slew: 24 pins over the 320 ps limit at SS on run 013 (worst 582 ps), on
  nets buffered by the routed repair and on scan_en branches at the recon
  strip. The flow's own extraction shows the same pins, so the wires, routed
  long where the recon strip is crowded, are the cause; a second repair round
  (run 014) leaves 8.
- Partial-load power is 80.5% of full load (limit 50%, review R8): the energy
  per ISP sample in the angular unit is about 1.5 times that of the mixed
  stream. This needs an RTL change of the angular datapath, which was not made
  (runs/013_full_142a698.rst has the split by unit). Idle is 4.6%.
- Placed timing before repair is -80.9 ps in run 013 against the bound of
  -50 ps, which run 007 met (-44.6 ps). The worst paths since run 010 are in
  the angular lanes (-114.6 ps in run 010), and setup after the tree and in
  sign-off is met.
- The clock tree misses its limits at SS by 6.6 ps of insertion and 18.4 ps of
  skew; the weight SRAM `u_weight3` is clocked earliest and a reference-store
  flop latest. TT and FF pass.
- The verdict of run 013's whole sign-off is SIGNOFF FAIL: 26 groups pass,
  electrical is open (slew, above), and `record` failed because the project
  had no `runs/signoff.csv` yet. A recording run of the main figures
  (`signoff run --record`) was started on run 013 and stopped before its clock
  check ended, so the file is still missing.
- Run 014 adds a second round of routed repair on the first round's
  extraction (commit 9789482, now in the flow). Sign-off's slack passes on it
  and its slew misses fall to 8 pins at SS (24 in run 013), but the round adds
  1,795 hold buffers and new misses of its own, and only sign-off's slack and
  electrical checks ran on it.
- `make signoff` ran from a clean clone through the views and most of the
  sign-off (run 011) and was stopped to free memory; the whole sign-off and the
  own checks then ran on run 013 from its own clean clone, as separate steps.
- Two mutants survive, both clock-gate enables, and no proof of either
  finished within sign-off's time. Without `|sram_ce` the weight unit's gate
  only delays the macro write of a burst's last row to the next clock edge of
  the unit, which comes before any read of that row. With `cmd_in_valid` stuck
  at 1 the command unit gets edges only when it is idle, where every register
  holds its value.
- The equivalence job between the RTL and the synthesized netlist lets an X of
  the RTL take any value, because the RTL reads past array ends in a few
  places; those reads should be bounded in the RTL.
- The cell count is about twice the plan (103,124 after synthesis against
  50,000); the specification gives the cost of each unit and corrects the
  planned size. The layout adds about 18,000 hold buffers, nearly all on scan
  paths between flops on different clock leaves.
- IR drop is judged with the M9 pin shapes as ideal supplies, not with the
  chip's bumps.

The project's own checks
------------------------

Sign-off is the `signoff` command. Beside it the project keeps a few checks of
its own for targets that sign-off does not measure. Each was seen to fail on a
spoiled copy of the routed layout of run 009.

| Check | Script | Run 013 | Spoiled copy of run 009 that it failed on |
|---|---|---|---|
| SLVT at most 35% of standard cells | `scripts/vt_mix.py` | pass, 11.6% | 30,000 RVT cells renamed to SLVT: 35.3% |
| At least 90% of flops behind a clock gate | `scripts/gating_share.tcl` | pass, 99.9% | three angular gates bypassed: 86.4% |
| Insertion at most 350 ps, skew at most 80 ps, each corner | `scripts/clock_tree.tcl` | fail at SS (356.6 / 98.4 ps), pass at TT and FF | 0.5 pF added to one leaf net: 957.7 / 734.8 ps |
| Idle at most 15%, partial at most 50% of full load | `scripts/power_loads.sh` | fail, partial 80.5% | not spoiled; it failed on the real placed netlist of run 010 (79.1%), and earlier on a netlist whose cell models raced |
| A pattern through every scan chain | `scripts/scan_shift.sh` | pass | one flop's scan enable tied low: 1,335 of 21,403 bits wrong; two links swapped: chains not traced |
| No control output unknown after reset | `scripts/reset_xcheck.sh` | pass | the reset of `rec_out_valid`'s flop tied off: unknown after edges 0 and 1 |
| Floorplan and scan targets on the placement | `scripts/check_floorplan.tcl` | pass on run 013's placement in CI | a weight SRAM turned to R180: 2 failed |

The gating share counts a flop behind any gate, and every lower gate sits
under a unit gate, so bypassing a lower gate alone does not show. The
netlist simulations use cell models written from the Liberty functions; the
kit's own Verilog models update flops in the same region as clock gates and
buffers, and a placed netlist failed the bench with them.

Using it
--------

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/huanuco_ipr.toml --only lock,design,bench,coverage,mutants` |
| `make ci-layout` | synthesis through global placement, the floorplan and scan check, equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make route`, `make final`, `make gds`, `make views` | the layout stages and the hand-off views (GDS, LEF, Liberty per corner from an SDC without driving cells, netlist, SPEF per corner, SDC) under `build/` |
| `make checks` | the project's own checks on the final layout, side by side |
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
- [runs/runs.rst](runs/runs.rst): the runs and their records.
