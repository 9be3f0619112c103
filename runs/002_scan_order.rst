Run 002: scan chains ordered by clock leaf
==========================================

Run 001 inserted 12,350 hold buffers right after the clock tree, for 9,809 endpoints, most of them
scan inputs. A shift path is a wire from one flop's QN to the next flop's SI, so it meets hold
only where both flops get their clock from the same leaf buffer. The chains were stitched after
the first global placement, before any tree existed, and ordered by place alone.

Fix
---

The chains are now ordered again once the tree is built, before hold repair. Each chain keeps its
flops, so the chain lengths and the strips of the core stay as they were. Its flops are taken leaf
by leaf, and the leaves of one parent buffer together, in the order of their mean position on the
old chain. Buffers that only served the old order are removed. The scan enable keeps its buffer
tree, which the reordering does not touch.

The tree stage of run 001 was repeated on the same placement and RTL (commit 4907d36).

Report lines
------------

::

   Scan: chains pass from one clock leaf to another 2718 times, from 15719
   (layout tool lines of this run: tools/logs/run_002.txt)

Before and after
----------------

===========================  =========  =========
After the clock tree         Run 001    Run 002
===========================  =========  =========
Changes of leaf on chains    15,719     2,718
Hold endpoints missed        9,809      883
Hold buffers inserted        12,350     1,874
===========================  =========  =========

The stage stopped at its constraint check here, because a first version of the reordering also
removed buffers in front of output ports. Only buffers whose output drives no pin and no port are
removed now, and run 003 passed the check with the same counts.
