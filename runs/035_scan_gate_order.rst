Run 035: scan chains stitched by clock gate
===========================================

Run 032 traced 12,700 of run 029's 15,285 hold buffers to shift paths alone.
A shift path is a wire from one flop's QN to the next flop's SI. Between two
flops under different clock gates the timer keeps the derates of the clock
path below the gates, and such a path had a mean hold slack of 11.5 ps at the
tree, just above the 10 ps margin, so half of the 14,769 of them were
buffered. Steps within one leaf never were. The chains had been stitched by
place alone, before any clock tree existed, and 15,448 of 20,568 steps
changed leaf.

Attempts on the tree stage
--------------------------

Each attempt ran the stage scripts on run 029's database of the stage before,
with run 029's RTL (commit b02623d) and 8 threads unless noted.

- Chains ordered again after the tree, each keeping its flops, leaf by leaf
  and gate by gate in the order of their mean place on the old chain (run
  002's method, with the gate as the outer key): hold endpoints at the tree
  fell from 8,543 to 844, but the chains' wire from flop to flop rose from
  65.3 mm to 179.2 mm. Global routing then found 18% of the die over what
  detailed routing can fill, and setup repair there stopped at -61.6 ps. A
  leaf spread over both halves of a strip takes its mean place at the top of
  the strip, so each leaf meant a trip up and down. This is also what run
  002's order did, and it explains the overflow that took it out again
  (commit 688d1c7).
- The whole chain set stitched again after the tree, leaf by leaf, in two
  columns a chain (4 threads for the tree stage, 8 after): 1,608 leaf changes,
  90.2 mm of wire, 1,338 hold endpoints at the tree. The wires came after the
  placement had been made for the old chains, and the first extraction missed
  setup by 33.1 ps (TNS -1.43 ns) where run 029 met it.
- The same with the layout tool's hold option that keeps nothing in hand at
  ends that already meet the margin (4 threads): 1,884 hold buffers at the
  tree in place of 2,119 for the same 1,338 endpoints.

Fix
---

The chains are now stitched by clock gate when they are first made, after
the quick placement and ahead of timing-driven placement, so that placement
and every repair see the new wires. Each gate's flops are cut by place into
groups of at most 16, about a leaf of the tree. The groups are cut by the x
of their centre into two columns a chain with equal flop counts, and each
chain runs up its west column and down its east one. Inside a group the next
flop is the nearest one. The tree builder then puts most neighbours on one
leaf or on leaves of one gate. Every hold repair also gets the layout tool's
option that stops its padding of ends that meet the margin, since run 032
found the first routed round of run 029 putting 2,003 hold buffers before 88
failing ends.

The margin itself stays at 10 ps. Run 032 measured the placement estimate
against the final extraction at a 99th percentile of +8.7 ps for scan inputs
and the global routing estimate at +10.2 ps, so the blanket margin is what
those two stages need. On run 029's final layout the flow's extraction gave
every endpoint on average 0.67 ps more hold slack than sign-off's own
extraction (99th percentile 3.0 ps, largest 6.7 ps, 19,546 endpoints under
30 ps). A routed margin of 3 ps would do for 99 endpoints in 100, but would
take the sign-off hold figure from about +10 ps to near zero, so it was left
at 10 ps.

The run went from run 029's power grid database through every later stage
with the flow of commit 80ef8db and 8 threads.

Report lines
------------

::

   Scan: 542 clock gates, 1925 groups
   Scan: 87772 um from flop to flop
   [INFO RSZ-0046] Found 1305 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1663 hold buffers.
   Scan enable: 971 nets held through timing repair, 971 after it
   [INFO GRT-9010] 8296 gcell edges exceed the adjusted capacity by 8864 tracks; all have free tracks.
   [INFO RSZ-0046] Found 321 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 397 hold buffers.
   Hold buffers: scan flop 981
   Hold buffers: scan port 56

Before and after
----------------

============================================  ============  ============
Figure                                        Run 029       Run 035
============================================  ============  ============
Chain steps that change leaf / gate, tree     15,448 /      4,718 /
                                              14,769        1,668
Chains' wire flop to flop, tree               65.3 mm       99.8 mm
Placed WNS, func SS                           -36.0 ps      -26.1 ps
Hold endpoints / buffers, tree stage          8,543 /       1,305 /
                                              10,108        1,663
Hold endpoints / buffers, global routing      1,499 /       321 /
                                              2,985         397
Hold buffers, first routed round              2,003         67
Global routing, edges / tracks over           8,557 /       8,296 /
                                              9,154         8,864
WNS / TNS SS after detailed routing (flow)    -16.4 /       0 / 0
                                              -49.7 ps
Hold buffers in the final layout              15,285        2,142
of which scan inputs only                     12,700        1,037
Standard cells without fill, final            140,126       127,895
Their area                                    19,569.6 um2  18,580.7 um2
Final WNS SS / worst hold FF (flow)           0 / +10.2 ps  0 / +9.4 ps
============================================  ============  ============

The hold buffers were counted with ``scripts/hold_buffers.tcl`` on the final
databases, the chain figures with the tree stage's databases. Run 029's
figures are run 032's.

Not checked here
----------------

This run is not signed off and its power was not measured when this was
written: the power grid changed after it (run 034), so the clean build of the
release (runs 036 and 037) carries both changes and gives the figures of
record. The chains' wire is half again as long as before, and every flop's QN
drives it, so the functional loads pay for it in switching power while they
save the hold buffers'. The flow still times the scan enable's hold, which
sign-off holds constant in both modes, and its tree is now held whole through
timing repair. In the first attempt that left enable pins 3.5 ps short of hold
in the flow's own timing, which repair may not mend; run 035 had none.
