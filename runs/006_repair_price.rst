Run 006: whole flow with the repair price of run 004
====================================================

The flow of commit 72e66fb (chains ordered by clock leaf, SRAM clock pins on
their own gated tree, SPEF per corner, the repair stage, and the higher repair
price of ``tools/repair.tcl``) ran from a clean build folder on the RTL of
commit f2ecc5b.

Global routing stopped the routing stage:

::

   (layout tool lines of this run: tools/logs/run_006.txt)

Cause
-----

The crowded area is the north-east corner: the recon strip east of the second
line-buffer macro, where the reference store's write-back and the bundle
registers meet the output FIFO. The same corner was the worst in run 005. The
flow of commit 7ec0fb7, with the layout tool's default repair price, routed
this RTL with no violation (run 007), so the higher price, which buys setup
with buffers and larger cells, was taken out again and the whole flow rerun
as run 008.

Run 008, without the price, overflowed the same corner (20% of the die, 9,436
tracks over 115%, and global routing stopped). What both runs share against run 007 is the tree
stage of runs 002 and 003: the scan chains reordered by clock leaf after the
tree and the SRAM clock pins moved to leaves of their own gated trees. Both
were taken out, and the flow rerun as run 009.

=============================  =========  ============  ============
                               Run 007    Run 006       Run 008
=============================  =========  ============  ============
Flow                           7ec0fb7    72e66fb       0d7e4c5
Die over routing capacity      15%        21%           20%
Tracks over 115%               431        8,567         9,436
Router violations              0          not reached   not reached
=============================  =========  ============  ============
