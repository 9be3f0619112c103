Run 011: ``make signoff`` from a clean clone
============================================

A fresh clone of commit 7623394 ran ``make signoff``: the clean build from
the RTL of commit f2ecc5b to GDS and hand-off views, then the whole sign-off
with 4 jobs. Its flow is that of run 010 with the SRAM leaf choice of run 003
back in the tree stage: each SRAM clock pin tries the eight nearest leaves of
its own tree and keeps the one that clocks it nearest to the registers' mean
arrival.

::

   Clock: u_refs.u_line0.u_ram on clknet_leaf_31__020927_, 26.3 um from its driver, 14.9 ps from the mean arrival
   Clock: u_weights.u_weight3.u_ram on clknet_leaf_1__021331_, 50.0 um from its driver, 33.7 ps from the mean arrival

Global routing did not overflow with the SRAM leaf choice alone, and detailed
routing and the routed repair ended with no violation. The build to the views
took 57 minutes beside other runs.

Sign-off
--------

The whole sign-off was stopped after 88 minutes, to give its memory to the
sign-off of run 013. By then these groups had ended:

::

   PASS  design, size, structure, grid, crossings, lvs, equiv, placement, coverage,
         parasitics, corners, bench, macros
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 7 pins over; worst rebuffer1667/A 0.4854 ns (at most 0.32), load_slew41000/A 0.4301 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst rebuffer1667/A 0.3953 ns (at most 0.32), load_slew41000/A 0.3622 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row huanuco_ipr:slack: remove the row

Every timing item passed (setup +12.5 ps at SS, hold +10.5 ps at FF, in both
modes). The pending row for slack was stale and was removed in commit f28e061.
The slew misses lie on nets that design repair buffered before detailed
routing. Gate-level simulation, mutants, power, IR drop, layout rules,
routing, the RTL match, the clock, constraint and exception checks and the
goals had not ended; their verdicts are not claimed. The project's own checks,
which ``make signoff`` runs last, did not start.

===========================  ==========  ==========
Sign-off                     Run 010     Run 011
===========================  ==========  ==========
Setup, func, SS              +19.8 ps    +12.5 ps
Hold, func and shift, FF     +11.1 ps    +10.5 ps
Pins over slew, SS           12          7
Standard cells (final)       136,196     136,830
SLVT share                   12.5%       10.6%
===========================  ==========  ==========
