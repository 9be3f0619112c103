Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories). The chip carries two copies.

![Routed layout of runs 017 and 018 (the same layout)](doc/layout.png)

**Sign-off passes on run 018 at commit 0000ea3 (SIGNOFF PASS), but one target is missed:**
partial-load power is 83.1% of full load against 50% (review R8), which the
project's own check measures. See "Closed and open" below.

The RTL is frozen at commit eada087: 105,673 cells and 20,956 um2 after
synthesis (5,618 um2 of it the six macros), in a core of 244.78 x 163.62 um
and a die of 249.10 x 167.94 um (41,834 um2). The outline was set at the
first freeze (commit f2ecc5b, 52% starting utilization at 1.5:1) and is kept;
the new RTL fills 52.6% of it. Commit eada087 changed the angular lanes, the
reference shifters and the MIP boundary unit because run 013's placement
missed the placement bound; no cycle count changed. Later RTL changes need a
reason from a report, a review finding or a failing test.

Targets and results
-------------------

Layout figures come from run 018: a fresh clone of commit 9f8c936 (the RTL
of commit eada087 through the flow of commit 5b8aac2, 8 threads) built on a
new machine from committed files alone, and its whole sign-off (`signoff run
--record`) at commit 0000ea3, which adds one directed case to the bench. Run
018 repeated run 017's layout exactly (equal placed timing, cell count and
layout picture) and wrote the same 26 figures. The project's own checks ran
on the same layout. Bench, coverage and mutant figures come from that
sign-off and from CI at commit 0000ea3. [runs/runs.rst](runs/runs.rst) has
the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bit-exact to the model, every `rec_out` beat | all bench runs | all 11 runs pass (14 of 14 items) | sign-off bench of run 018 |
| MIP rate, independent 16x16 CUs | at most 32 cycles a CU | 32 (normal and transposed) | bench `workload` |
| MIP rate, z-order 16x16 CUs | printed | 47.87 cycles a CU | bench `workload` |
| ISP turnaround | 9 cycles inside, 9 + 3 at the ports | 12 at the ports; RTL assertion of 9 holds | bench, all runs |
| MIP loop, dependent sizeId 2 CU | 20 inside, 20 + 3 at the ports | 20 at the ports | bench `throughput` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 (100%), 18 of 20 in control (90%) | sign-off run 018 |
| Coverage, lines and branches | 90% | 99.3% of lines, 98.8% of branches | sign-off run 018 |
| Cells | about 50,000 planned; lock 100,000, synthesis at most 1.5x | 105,673 after synthesis, 136,549 standard cells placed and routed | runs 017 and 018 |
| Outline | 1.5:1, 52% starting utilization | core 244.78 x 163.62 um, die 249.10 x 167.94 um; the frozen RTL starts at 52.6% | runs 017 and 018 |
| Placed timing, func, SS, before timing repair | WNS no worse than -50 ps | -33.3 ps (TNS -790.5 ps) | runs 017 and 018, detailed placement |
| Setup, func, SS, 5% OCV, 30 ps | >= 0 | +23.6 ps | sign-off run 018 |
| Hold, FF, 8 ps | >= 0 | +10.6 ps in func and shift | sign-off run 018 |
| Setup, shift at 100 MHz, SS | >= 0 | +6.47 ns | sign-off run 018 |
| Port buffers | a buffer at every port | every port | sign-off run 018 |
| Slew, capacitance, fanout | no violation | none at any corner (no fanout limit is set) | sign-off run 018 |
| Routing on M1 to M7, supplies M8/M9 | no violation | 0 router violations | runs 017 and 018 |
| Layout rules | no marker outside the kit's stock rules | 0 (62,710 markers in 14 stock rules, not judged; 85 of 425 windows) | sign-off run 018 |
| Gate-level simulation, synthesis and final netlists | every bench run | pass, 22 of 22 | sign-off run 018 |
| Clock tree in sign-off | clock-pin slew at TT at most 60 ps; port registers within 50 ps of the mean | 44.0 ps; port skew 24.2 ps at SS (latency 299 ps, skew 48 ps at SS) | sign-off run 018 |
| Constraints, exceptions, constrained endpoints | pass | pass | sign-off run 018 |
| Equivalence, LVS, grid, placement, structure, crossings, RTL match, routing, macros, parasitics, corners, goals | pass | pass | sign-off run 018 |
| Clock tree insertion / skew | at most 350 ps / 80 ps at each corner | SS 335.3 / 50.9 ps, TT 249.1 / 38.9 ps, FF 200.5 / 32.8 ps | run 018, `make checks` |
| SLVT share | at most 35% of cells | 10.2% | run 018, `make checks` |
| Clock-gating share | at least 90% of flops | 99.9% | run 018, `make checks` |
| Scan shift through all 16 chains | every bit | 21,604 bits, 2,634 cycles, none wrong | run 018, `make checks` |
| No control output unknown after reset | RTL and netlist | none in either | run 018, `make checks` |
| Static IR drop | at most 3% per rail | VDD 1.21%, VSS 0.92% (fed over the M9 pins) | sign-off run 018 |
| Power, full load (standard cells) | figure | 18.01 mW in sign-off, of which 8.18 mW are the macros; 9.90 mW of standard cells over the `workload` window | sign-off run 018; run 018, `make checks` |
| Power, idle over full load | at most 15% | 0.48 mW, 4.8% | run 018, `make checks` |
| Power, partial over full load | at most 50% | 8.23 mW, 83.1% | run 018, `make checks` |
| Record of the main figures | within 2% of `runs/signoff.csv` | 26 figures written by run 017 and again by run 018, equal both times | sign-off runs 017 and 018 |
| Power on the placed netlist (estimate) | same ratios | full 7.14 mW, idle 3.0%, partial 79.1% | run 010 placement (RTL of commit f2ecc5b) |

Closed and open
---------------

Closed:

- Sign-off: SIGNOFF PASS on run 018 (commit 0000ea3) with `--record`, 27 groups passing
  (size, design, placement, structure, grid, crossings, lvs, equiv,
  electrical, parasitics, slack, corners, bench, power, ir, macros, coverage,
  rtl, exceptions, constrained, clocks, sdc, routing, gatesim, drc, mutants,
  goals). Not applicable there: lock (that checkout had no locked copy beside
  it to compare; `make test` in the project's checkout passes it), frozen,
  antenna (no antenna rules in the kit), rebuilt, levels, faults, and record,
  whose figures this run wrote (`runs/signoff.csv`, generated by `signoff run
  --record`; equal to those of run 017, the same layout at commit 9946c45).
- Specification, interface, integration notes and the review table
  (doc/), with the reference model (tb/ipr_model_pkg.sv) ahead of the RTL.
- Full RTL of every unit, bit-exact against the model in every bench run, at
  the planned throughput (32 cycles a 16x16 MIP CU), ISP turnaround (9 cycles)
  and MIP loop (20 cycles). Coverage and mutants pass in CI. RTL freeze is
  declared at commit eada087.
- Mutants: 30 of 30 caught over all modules. Run 017's survivor, a bit of
  the left reference shifter that only PDPC left taps 16 to 19 rows away
  reach, now fails the `isp` run, which pins an 8x64 CU split into 2-wide
  columns at angle 2 (run 018).
- Placed timing in func at SS is -33.3 ps before timing repair (runs 017 and 018),
  within the bound of -50 ps.
- The flow from RTL to GDS and hand-off views, driven by make, with scan (16
  chains stitched by location, scan ports on the south edge, scan_en on a
  buffer tree), the power grid to M9, a buffer at every port, a clock buffer
  beside each SRAM, the SDC read again after the clock tree, hold repair at
  FF, and three rounds of repair on the extracted routed design. Run 018 built
  it from a fresh clone on a new machine, from committed files alone, in 16
  minutes, and came out equal to run 017.
- Timing: setup, hold, recovery and pulse width pass in both modes at every
  corner in sign-off; slew, capacitance and port buffers pass (run 018).
- Clock tree within 350 ps of insertion and 80 ps of skew at every corner
  (run 018).
- CI (`.ci/run`): lock, design, bench, coverage, mutants, the flow through
  global placement, the floorplan and scan check, equivalence of the placed
  netlist with the RTL, and early sign-off. It passed in a fresh clone of
  commit 0000ea3 with an empty HOME on the new machine in 21 minutes; later
  commits changed only documents and run records.
- Review findings R1 to R7, R9 to R11 and the second review's cases S1 and S2
  pass their tests (doc/design_review.rst).
- The design is flat, one level with every unit and all six macros, so flat
  timing across a hierarchy does not apply.

Open:

- Partial-load power is 83.1% of full load (limit 50%, review R8). The
  split of run 013's routed power by register group (`scripts/power_split.py`)
  shows that the partial load would stay at 58.7% of the full load even with
  no angular power at all: the partial load carries 2.40 samples a
  nanosecond, all through the ISP loop of refs, angular and recon, against
  4.40 in the mixed stream, and each ISP sample costs about 1.5 times a mixed
  one. The target needs a change of the ISP datapath across refs, angular
  and recon, which was not made. Idle is 4.8%.
- The bench's partial load offers `res_in` every other cycle, but the ISP
  loop itself limits it to 2.40 samples a nanosecond, so the offer never
  binds; the specification's partial load (half the full stream's rate) would
  be 2.20. The partial figure is therefore measured at a slightly higher rate
  than defined.
- Two mutants survive, both clock-gate enables, and no proof of either
  finished within sign-off's time. Without `|sram_ce` the weight unit's gate
  only delays the macro write of a burst's last row to the next clock edge of
  the unit, which comes before any read of that row. With `cmd_in_valid` stuck
  at 1 the command unit gets edges only when it is idle, where every register
  holds its value.
- recon's turnaround assertion counts from the prediction, not from the last
  residual, for blocks 4 or fewer samples wide, where angular may need two
  passes a beat; there it accepts a late prediction. 4-wide blocks with
  row-shifted taps give a beat every other cycle, which the specification
  states and the no-gap rule does not cover.
- Sign-off's RTL match passes, but notes that 2,268 of its 62,363 compare
  points (outputs of the angular unit) rest on 20,000 random cycles and not on
  a proof (run 018).
- The equivalence job between the RTL and the synthesized netlist lets an X of
  the RTL take any value, because the RTL reads past array ends in a few
  places; those reads should be bounded in the RTL.
- The cell count is about twice the plan (105,673 after synthesis against
  50,000); the specification gives the cost of each unit and corrects the
  planned size. The layout adds about 4,400 hold buffers, nearly all on scan
  paths between flops on different clock leaves.
- On the final layout 8 scan enable nets drive 26 to 32 pins, past the 25 the
  tree was built with, where repair after placement re-buffered them; the
  project's floorplan and scan check judges the tree on the global placement
  only.
- The line-buffer macros stand from y = 81.7 um to the north edge, and nets
  between the recon strip and the logic west of them cross the macros on M6
  or go round them. In runs 013 and 014 such detours broke the slew limit;
  runs 015 and 017 show no miss, but no margin for that was designed.
- IR drop is judged with the M9 pin shapes as ideal supplies, not with the
  chip's bumps.

The project's own checks
------------------------

Sign-off is the `signoff` command. Beside it the project keeps a few checks of
its own for targets that sign-off does not measure. Each was seen to fail on a
spoiled copy of the routed layout of run 009.

| Check | Script | Run 018 | Spoiled copy of run 009 that it failed on |
|---|---|---|---|
| SLVT at most 35% of standard cells | `scripts/vt_mix.py` | pass, 10.2% | 30,000 RVT cells renamed to SLVT: 35.3% |
| At least 90% of flops behind a clock gate | `scripts/gating_share.tcl` | pass, 99.9% | three angular gates bypassed: 86.4% |
| Insertion at most 350 ps, skew at most 80 ps, each corner | `scripts/clock_tree.tcl` | pass (SS 335.3 / 50.9 ps) | 0.5 pF added to one leaf net: 957.7 / 734.8 ps |
| Idle at most 15%, partial at most 50% of full load | `scripts/power_loads.sh` | fail, partial 83.1% | not spoiled; it failed on the real placed netlist of run 010 (79.1%), and earlier on a netlist whose cell models raced |
| A pattern through every scan chain | `scripts/scan_shift.sh` | pass | one flop's scan enable tied low: 1,335 of 21,403 bits wrong; two links swapped: chains not traced |
| No control output unknown after reset | `scripts/reset_xcheck.sh` | pass | the reset of `rec_out_valid`'s flop tied off: unknown after edges 0 and 1 |
| Floorplan and scan targets on the placement | `scripts/check_floorplan.tcl` | pass on run 018's placement and in CI | a weight SRAM turned to R180: 2 failed; it also failed on run 015's real placement (scan enable nets of 46 pins) |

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
