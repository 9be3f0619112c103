Run 038: release 1.1, clean-checkout build and release run of commit 921daf2
=============================================================================

Commit 921daf2 differs from commit 60b33f3 (run 037) in documents, run
records, the pending list and ``runs/signoff.csv``, which holds run 037's
record; no input of a layout stage changed. The machine of run 037 had been
replaced and its build folders were gone. Commit 921daf2 was cloned into a
new folder beside the project's, ``build/`` pointed at an empty folder, and
two commands ran one after the other:

1. ``make signoff``, with 8 threads for the layout;
2. ``signoff run signoff/huanuco_ipr.toml --release -j 4`` with an output
   folder of its own, on the same build folder.

``make signoff``
----------------

=====================================  ==========  ==================
Step                                   Start       Time
=====================================  ==========  ==================
``make clean``, ``make all``           04:25       19 minutes
``signoff run -j 4 --record``          04:44       5,934 s (99 min)
``make checks``                        06:24       54 minutes
=====================================  ==========  ==================

``make signoff`` exited with status 2, since
``make checks`` fails on ``power_loads`` (the partial load, a listed miss),
as in run 037.

Sign-off, as printed (notes and the figures line left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 98 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  crossings    2 of 2 items passed, 759 s
   PASS  lvs          7 of 7 items passed, 844 s
   PASS  coverage     3 of 3 items passed, 2045 s
   PASS  macros       11 of 11 items passed, 2191 s
   PASS  power        3 of 3 items passed, 2736 s
   PASS  bench        14 of 14 items passed, 2864 s
   PASS  electrical   13 of 13 items passed, 3021 s
   PASS  parasitics   3 of 3 items passed, 3031 s
   PASS  slack        36 of 36 items passed, 3038 s
   PASS  corners      11 of 11 items passed, 3039 s
   PASS  ir           2 of 2 items passed, 3381 s
   PASS  rtl          7 of 7 items passed, 3489 s
   PASS  routing      6 of 6 items passed, 4472 s
   PASS  gatesim      22 of 22 items passed, 4651 s
   PASS  exceptions   3 of 3 items passed, 5266 s
   PASS  constrained  19 of 19 items passed, 5267 s
   PASS  clocks       10 of 10 items passed, 5268 s
   PASS  sdc          20 of 20 items passed, 5268 s
   PASS  drc          3 of 3 items passed, 5657 s
   PASS  mutants      2 of 2 items passed, 5934 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huanuco_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 figures that it wrote to ``runs/signoff.csv`` are those of run 037
digit for digit: ``git diff`` of the file after the run is empty. The
figures read from its report equal run 037's too: setup +29.2 ps (func SS),
hold +6.95 ps (FF), static drop VDD 0.96% and VSS 1.01%, worst slew
297.7 ps of 320, clock-pin slew 54.8 ps, port skew 22.7, 18.5 and 17.1 ps at
SS, TT and FF, mutants 29 of 30 and 17 of 20 with the same four survivors.

Project checks (``make checks``)::

   PASS vt_mix: SLVT 17878 of 122705 standard cells (14.6%), limit 35%
   PASS floorplan_final: 0 failed
   PASS gate_rules: macro enables and idle clock gates in runs smoke, reset and idle
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in build/final/huanuco_ipr.v
   PASS scan_shift: 16 chains, 21640 bits checked at the outputs, 2638 cycles
   PASS gating_share: 20571 of 20584 flops behind a clock gate (99.9%), limit 90%
   PASS clock_tree FF: insertion 208.2 ps (limit 350), skew 47.9 ps (limit 80)
   PASS clock_tree SS: insertion 314.2 ps (limit 350), skew 59.8 ps (limit 80)
   PASS clock_tree TT: insertion 245.1 ps (limit 350), skew 51.8 ps (limit 80)
   FAIL power_loads: full 8.654 mW, idle 0.602 mW (7.0% of full, limit 15%), partial 5.749 mW (66.4% of full, limit 50%), extracted

``scripts/hold_buffers.tcl`` on the final database counted 2,275 hold
buffers (181.0 um2): 949 before scan flops alone and 47 before scan ports
alone, so 996 on shift paths alone, 510 before functional flops, 433 before
functional ports, 320 inside functional logic, 15 before flops on both kinds
of path and 1 before a port and a flop. Every figure of the README's table
for release 1.1 that these logs give is equal to run 037's.
``scripts/views_readback.tcl`` was not run on this build.

Release run
-----------

``signoff run signoff/huanuco_ipr.toml --release -j 4`` ran next on the
same build folder, from 07:18 to 09:17, and exited 0. Its groups, as
printed (notes and the figures line left out)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 99 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    6 of 6 items passed, 127 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  crossings    2 of 2 items passed, 555 s
   PASS  lvs          7 of 7 items passed, 1036 s
   PASS  equiv        6 of 6 items passed, 1126 s
   PASS  bench        14 of 14 items passed, 2099 s
   PASS  macros       11 of 11 items passed, 2248 s
   PASS  coverage     3 of 3 items passed, 2818 s
   PASS  electrical   13 of 13 items passed, 2949 s
   PASS  parasitics   3 of 3 items passed, 2968 s
   PASS  slack        36 of 36 items passed, 2976 s
   PASS  corners      11 of 11 items passed, 2978 s
   PASS  power        3 of 3 items passed, 3335 s
   PASS  rtl          7 of 7 items passed, 4005 s
   PASS  ir           2 of 2 items passed, 4237 s
   PASS  routing      6 of 6 items passed, 4449 s
   PASS  exceptions   3 of 3 items passed, 5670 s
   PASS  constrained  19 of 19 items passed, 5673 s
   PASS  clocks       10 of 10 items passed, 5673 s
   PASS  sdc          20 of 20 items passed, 5673 s
   PASS  gatesim      22 of 22 items passed, 5865 s
   PASS  drc          3 of 3 items passed, 6868 s
   PASS  mutants      2 of 2 items passed, 7090 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS huanuco_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed, and all 30 items of ``record`` passed: every figure
in ``runs/signoff.csv`` (run 037's record) was measured again and matched its
recorded value within the check's tolerance. The verdict is the command's as printed.

The partial-load row: ``signoff/pending`` holds ``power_loads`` with run
037's figures (partial load 5.749 mW, 66.4% of the full load's 8.654 mW,
limit 50%; three design changes made, none enough, since the full load
carries the same ISP work). Sign-off does not judge that project check, so
its release verdict is a pass although the target is missed; the design is
not signed off for that reason, as the README says, and ``make checks``
fails on it in this run as in run 037.

CI
--

``.ci/run`` ran in a fresh clone of commit 2aaf0ec, which adds to commit
921daf2 only the check in ``.ci/run`` that ``FLOW_HOME`` names the flow's
folder. It ran with an empty HOME and with every other environment variable
cleared but ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``, beside run 038's
sign-off, from 05:11 to 05:34, and exited 0:

- ``make test``: design, bench, coverage and mutants passed (mutants 29 of
  30 and 17 of 20, the same survivors); ``lock`` is not applicable in a
  clone outside the project's folder, so it compared nothing;
- ``make ci-layout``: floorplan check 0 failed (utilization 58.6%, MIP
  channel 55.2% at global placement, 21,126 of 21,126 scan-enable pins on its
  tree); both equivalence runs of the placed netlist with the RTL
  ``EQUIVALENT`` (exit 0);
- ``make early``: placement, exceptions, constrained and sdc passed.

A first attempt, with ``FLOW_HOME`` cleared too, passed ``make test`` and
then stopped in synthesis, reading the libraries from ``/platforms/asap7``;
commit 2aaf0ec makes CI stop at once with a message in that case.
