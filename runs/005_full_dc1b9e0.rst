Run 005: whole flow on the RTL of commit dc1b9e0
================================================

The whole flow, with the changes of runs 002 to 004, ran from a clean build folder on the RTL of
commit dc1b9e0 (103,320 cells after synthesis). It used the first version of the SRAM clock
choice of run 003, which did not time the wire to the SRAM.

After the clock tree, the estimate met setup (WNS 0, TNS 0) and hold (+9.9 ps) at every corner,
with 2,373 hold buffers. The tree's own estimate of its insertion delay was 258 to 282 ps. The
weight SRAM ``u_weights.u_weight2.u_ram`` hung on a leaf 76 um away and was clocked last
(378 ps with derates).

Detailed routing did not converge. It ended with 62 violations, 43 of them shorts, and the final
stage stopped in extraction, which keeps no parasitics on a layout with shorts.

Report lines
------------

::

   (layout tool lines of this run: tools/logs/run_005.txt)
   Scan: chains pass from one clock leaf to another 2391 times, from 15976

Cause
-----

The first global route of the tree stage's result asked for more than detailed routing can fill
on 14% of the die, with 468 tracks over 115%, near (201.8, 93.5) um: the channel between the two
line buffer SRAMs and the logic east of it. The repair after global routing then inserted 4,753
hold buffers and 3,876 buffers for setup and resized 34,219 cells, and the second global route
found 16% of the die and 1,639 tracks over 115%. Run 001 had 12% and 269 tracks there, on a
smaller netlist and without the repair prices of run 004.

A rerun of the routing stages with the new SRAM clock choice (run 003) reproduced the same two
global routes. A test without the repair prices was not valid, because the layout tool keeps
them in the database from the placement on, so it has to start from synthesis.
Before and after
----------------

=============================  =========  ============
                               Run 001    Run 005
=============================  =========  ============
Cells after synthesis          101,730    103,320
Setup WNS after the tree       -52.5 ps   0
Hold buffers at the tree       12,350     2,373
Die over routing capacity      12%        16%
Router violations              0          62 (43 shorts)
Stage reached                  final      routing
=============================  =========  ============
