Run 050: the recovery stage holds port paths, port registers and a wider setup margin
=====================================================================================

Release 1.5 (run 049) fell short of release 1.4 in three figures: setup at
func SS (+4.1 against +4.3 ps), shift setup (+6.41 against +6.47 ns) and port
skew (19.9 against 18.2 ps). This run traces the three on run 049's build of
commit 9fdffd6 and tries two forms of the mend on release 1.4's fifth routed
round (``6_5_eco``, the same database in both builds). Commit 2f028a0 holds
the second form. Neither trial has had a whole sign-off, ``make checks`` or
the release run; what was run is listed below.

Causes, read on run 049's build
-------------------------------

- Setup at SS. The flow's timer (with the flow's extraction, three corners
  loaded) was read at each of the 1,460 endpoints under 30 ps in sign-off's
  func SS report. On average the flow times them 7.8 ps lower than
  sign-off, but the ``filtered_q`` endpoints of angular lanes 1 and 3 it
  times up to 7.1 ps higher: sign-off's worst path, ``pair_sum_q[0][0]`` to
  ``filtered_q[5]`` of lane 1, is +4.07 ps at sign-off and +10.09 ps in the
  flow. The recovery stage let swaps take paths down to its 10 ps margin, and
  on that path the XNOR2x2 went from LVT to RVT. Its output net has 8.39 fF in
  the flow's extraction and 10.41 fF in sign-off's. Over all nets the flow's
  extraction gives a median 1.087 times sign-off's capacitance (5th
  percentile 1.033, lowest 0.775; 326.1 against 302.5 pF in all). An
  extraction with the open layout tool from the DEF gave sign-off's
  capacitances exactly, but the flow's timer on it came out up to 24 ps more
  optimistic at some endpoints (the kit's technology LEF gives the cuts no
  resistance), so the flow keeps its own extraction and a wider margin.
- Shift setup. The worst shift path runs from ``res_in_valid`` to the enable
  of ``u_recon.u_res_head_gate``; the RVT pass had given four of its five
  cells (the input buffer, an OA211, an AO21 and a buffer) their RVT twin.
  The same pass lengthened the valid inputs' setup arcs in the Liberty.
- Port skew. Sign-off's figure at SS came from the ``rec_out_data``
  registers, 19.9 ps after the mean clock arrival; the registers of ``rst_n``,
  ``res_in_ready`` and ``cmd_in_ready`` stood 17.9 ps before it. The tree
  step had held the tree's earliest and latest registers, not the port
  registers' distance from the mean, and the mean moved 5.5 ps later. The
  flow's register arrivals stand 14 to 28 ps above sign-off's clock arrivals,
  more for later registers, so the flow's distances are not sign-off's.

The change (commit 2f028a0)
---------------------------

- Cells on port paths (the fan-out of every input but ``core_clk`` and
  ``scan_en``, and the fan-in of every output) keep their threshold in both
  Vt passes: 2,443 cells, 547 of them registers, the same count as sign-off's
  port registers.
- The tree step keeps the mean arrival of all 21,273 registers up to date
  and refuses a swap that takes the port registers further after or before
  it than a guard band (``RECOVERY_PORT_GUARD_PS``) under their furthest at
  the start, or than before the swap. Refused cells go again in rounds until
  a round takes none.
- ``RECOVERY_SETUP_MARGIN_PS`` goes from 10 to 14 ps.

Trials
------

Both started from ``6_5_eco`` and ran ``6_6_recover`` and ``6_7_ports``
with 8 threads (about 15 and 1 minutes). Trial A had no guard band (the
bound was the start itself), trial B 1 ps, as committed. The timing figures
are from ``signoff run --only timing`` on each trial's final files, with its
own output folder (about 22 minutes each). The power figures are estimates:
``scripts/power.tcl`` on each ``6_6_recover`` DEF and extraction, with run
049's partial and full-load windows, since only thresholds changed; the same
estimate on run 049's own ``6_6_recover`` gave 5.6038 and 8.5912 mW, within
0.001 mW of its ``make checks``.

===============================  ==============  ==============  ==============
Figure                           Release 1.4     Trial A         Trial B
===============================  ==============  ==============  ==============
Tree cells SLVT to LVT           none            735 of 1,114    500 of 1,114
Port registers after / before    20.7 / 23.1     14.3 / 23.1     15.4 / 22.1
mean, flow's timing (ps)
SLVT to LVT, LVT to RVT          (stage of 1.4)  10,441; 13,352  10,213; 13,282
SLVT cells after recovery        6,298 (final)   5,909 (4.7%)    6,372 (5.0%)
Setup func SS                    +4.3 ps         +9.0 ps         +10.6 ps
Hold func FF                     +7.8 ps         +9.3 ps         +9.3 ps
Setup shift SS                   +6.47 ns        +6.484 ns       +6.489 ns
Port skew                        18.2 ps         18.05 ps        17.2 ps
Clock skew SS                    65.7 ps         59.3 ps         59.2 ps
Partial / full load (estimate)   5.720 / 8.735   5.618 / 8.619   5.649 / 8.660
Partial over full                65.5%           65.2%           65.2% (65.23)
===============================  ==============  ==============  ==============

Trial A meets every figure of release 1.4 in this table, port skew by
0.15 ps. Trial B, the committed form, holds port skew with a wider margin
but keeps 6,372 SLVT cells after recovery, 74 more than release 1.4's 6,298
(5.02% against 4.96%), so its SLVT share is worse than release 1.4's: a
miss against the issue's list. The committed code with a guard band of 0
decides as trial A did by construction (a swap is refused above the start
or the value before it, and the value before it never exceeds the start),
but that build was not run from the committed script.

Not run or not checked
----------------------

- No clean ``make signoff`` of commit 2f028a0 and no release run. A
  sign-off of trial B's build with ``--record`` and ``make checks`` beside it
  was started after this record; its result is not here.
- ``make checks`` (the power loads on the final layout, the views'
  read-back against 3 ps, clock tree, scan shift) did not run on either
  trial; the Liberty's arcs of the valid inputs were not read.
- Hold buffers, the clock power split and IR drop were not measured on the
  trials.
