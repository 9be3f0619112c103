Run 039: clean-checkout build of commit 49534fa on the replaced machine
=======================================================================

The machine of run 038 had been replaced and its build folders were gone,
and the sign-off command on the new machine reports version 1.6d. Commit
49534fa adds to commit 921daf2 (run 038) only the CI script's check of
``FLOW_HOME`` and run 038's records; no input of a layout stage changed.
It was cloned into a new folder beside the project's, ``build/`` pointed at
an empty folder, and the steps of ``make signoff`` ran one after the other,
with sign-off's ``-j`` (how many checks run side by side) at 6 in place of
the target's 4 to fit the session's time, then the release run on the same build folder with an output folder
of its own.

=====================================  ==========  ==================
Step                                   Start       Time
=====================================  ==========  ==================
``make clean``, ``make all``           14:30       10 minutes
``signoff run -j 6 --record``          14:40       2,117 s (36 min)
``make checks``                        15:16       31 minutes
``signoff run --release -j 6``         16:12       2,486 s (41 min)
=====================================  ==========  ==================

Sign-off, as printed (notes and the figures line left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  crossings    2 of 2 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 531 s
   PASS  lvs          7 of 7 items passed, 562 s
   PASS  bench        14 of 14 items passed, 687 s
   PASS  macros       11 of 11 items passed, 838 s
   PASS  electrical   13 of 13 items passed, 860 s
   PASS  parasitics   3 of 3 items passed, 862 s
   PASS  slack        36 of 36 items passed, 866 s
   PASS  corners      11 of 11 items passed, 866 s
   PASS  power        3 of 3 items passed, 1363 s
   PASS  exceptions   3 of 3 items passed, 1515 s
   PASS  constrained  19 of 19 items passed, 1516 s
   PASS  clocks       10 of 10 items passed, 1516 s
   PASS  sdc          20 of 20 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 1661 s
   PASS  rtl          7 of 7 items passed, 1676 s
   PASS  gatesim      22 of 22 items passed, 1702 s
   PASS  routing      6 of 6 items passed, 1740 s
   PASS  drc          3 of 3 items passed, 1966 s
   PASS  mutants      2 of 2 items passed, 2117 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huanuco_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``git diff`` of ``runs/signoff.csv`` after the run is empty: the 28 recorded
figures are those of runs 037 and 038 digit for digit. The figures read from
its report equal run 038's: setup +29.2 ps (func SS), hold +6.95 ps (FF,
``scan_in[15]`` to a scan input), shift setup +6.50 ns, static drop VDD 0.96%
and VSS 1.01%, worst slew 297.7 ps of 320, clock-pin slew 54.8 ps, port skew
22.7, 18.5 and 17.1 ps at SS, TT and FF.

One figure differs: the mutation check counted 18 of 20 control mutants
(29 of 30 in all), against 17 of 20 in runs 037 and 038. ``cmd_in_valid``
stuck at 1 was proved equivalent in this run and survived in those, as in
the later clean build of commit f2f42eb against run 029. The three other
survivors are the same: bit 4 of the constant in angular's segment compare,
``|sram_ce`` stuck at 0 in weights, and ``left_load[28]`` stuck at 1 in
refs.

Project checks (``make checks``)::

   PASS floorplan_final: 0 failed
   PASS vt_mix: SLVT 17878 of 122705 standard cells (14.6%), limit 35%
   PASS gate_rules: macro enables and idle clock gates in runs smoke, reset and idle
   PASS reset_xcheck: no control output unknown after reset, in the RTL and in build/final/huanuco_ipr.v
   PASS gating_share: 20571 of 20584 flops behind a clock gate (99.9%), limit 90%
   PASS scan_shift: 16 chains, 21640 bits checked at the outputs, 2638 cycles
   PASS clock_tree SS: insertion 314.2 ps (limit 350), skew 59.8 ps (limit 80)
   PASS clock_tree FF: insertion 208.2 ps (limit 350), skew 47.9 ps (limit 80)
   PASS clock_tree TT: insertion 245.1 ps (limit 350), skew 51.8 ps (limit 80)
   FAIL power_loads: full 8.654 mW, idle 0.602 mW (7.0% of full, limit 15%), partial 5.749 mW (66.4% of full, limit 50%), extracted

``make checks`` exits with status 2 on ``power_loads``, the listed miss, as
in runs 037 and 038. ``scripts/hold_buffers.tcl`` on the final database
counted 2,275 hold buffers (181.0 um2), the same classes as run 038: 949
before scan flops alone and 47 before scan ports alone (996 on shift paths
alone), 510 before functional flops, 433 before functional ports, 320 inside
functional logic, 15 before flops on both kinds of path and 1 before a port
and a flop. ``scripts/views_readback.tcl`` was not run on this build.

Release run
-----------

``signoff run signoff/huanuco_ipr.toml --release -j 6`` ran next on the
same build folder, from 16:12 to 16:54, and exited 0. Its groups, as printed
(notes and the figures line left out)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  crossings    2 of 2 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 584 s
   PASS  macros       11 of 11 items passed, 725 s
   PASS  bench        14 of 14 items passed, 832 s
   PASS  parasitics   3 of 3 items passed, 861 s
   PASS  electrical   13 of 13 items passed, 861 s
   PASS  slack        36 of 36 items passed, 868 s
   PASS  corners      11 of 11 items passed, 874 s
   PASS  coverage     3 of 3 items passed, 1330 s
   PASS  rtl          7 of 7 items passed, 1435 s
   PASS  exceptions   3 of 3 items passed, 1614 s
   PASS  constrained  19 of 19 items passed, 1615 s
   PASS  clocks       10 of 10 items passed, 1615 s
   PASS  sdc          20 of 20 items passed, 1616 s
   PASS  power        3 of 3 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  routing      6 of 6 items passed, 2051 s
   PASS  gatesim      22 of 22 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2329 s
   PASS  mutants      2 of 2 items passed, 2467 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS huanuco_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed, and all 30 items of ``record`` passed: every figure
in ``runs/signoff.csv`` was measured again and matched its recorded value
within the check's tolerance. The verdict is the command's as printed. Its
report gives version 1.6d, verdict PASS, release true.

Its mutation check counted 17 of 20 control mutants, with ``cmd_in_valid``
stuck at 1 surviving, where the sign-off run of the same build an hour
earlier had proved it equivalent (18 of 20). The figure varies between runs
of the same build folder, not only between builds.

The partial-load row: ``signoff/pending`` holds ``power_loads`` with run
037's figures (partial load 5.749 mW, 66.4% of the full load, limit 50%).
Sign-off does not judge that project check, so its release verdict is a
pass although the target is missed; the design is not signed off for that
reason, and ``make checks`` fails on it in this run as in runs 037 and 038.
