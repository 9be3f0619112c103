Run 036: clean-checkout build of commit 3244798, four pins over the slew limit
==============================================================================

Commit 3244798 carries the chains stitched by clock gate (run 035), the
layout tool's hold option, the whole scan-enable tree held through repair,
the M8 pitch of run 034 and the views timed as sign-off times them (run 033).
``make signoff`` built it from a clean checkout with 8 threads. The layout
stages finished with setup met and hold at +10.0 ps in the flow's timing, no
router violation and 2,275 hold buffers, 996 of them on shift paths alone.

Sign-off failed its electrical group on four pins at SS (two at TT and FF),
the same four that the flow's own report of the last routed round listed::

   FAIL  electrical   7 of 13 items passed, 2232 s
           fail slew/func/SS: 4 pins over; worst load_slew22785/A 0.4626 ns (at most 0.32),
                _116880_/A 0.4138 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2244 s

Cause
-----

The three pins are the ends of three nets of one bus that cross from
x = 181 um to x = 155 um at y = 90 um, through the most crowded gcells of the
die, east of the line macros. Each routed round found them over the limit,
added a buffer or sized one, and routed the new nets again, and the router
led them round the crowded gcells once more: ``net21460`` spans 27 um and was
routed over M7 up to y = 137 um and back, about 200 um of wire behind a
BUFx2. The fourth pin is the buffer that drives one of them.

Fix
---

Two more routed rounds, ``6_4_eco`` and ``6_5_eco``, read the electrical
report of the round before and give the driver of every pin over the slew
limit the strongest buffer, inverter or scan flop of its flavor, then repair
and route as every round does. A pin driven by any other cell stops the
stage. On this run's database the first round took the three drivers from
BUFx2 to BUFx16f and left one pin 4 ps over, behind a flop that a moved
neighbour had lengthened; the second took that flop from SDFHx1 to SDFHx3 and
left none, with setup met and hold at +10.0 ps in the flow (commit 60b33f3).
The clean build of that commit (run 037) made the same layout: its final DEF
equals that of the two rounds run by hand on this database, byte for byte.

This run's sign-off was stopped after its electrical, slack and coverage
groups, and ``make checks`` did not run.
