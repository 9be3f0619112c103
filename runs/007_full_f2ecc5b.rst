Run 007: whole flow and whole sign-off on the RTL of commit f2ecc5b
====================================================================

The layout flow of commit 7ec0fb7 ran from a clean build folder on the RTL of
commit f2ecc5b (one angular beat a cycle in every block 8 or more wide), with
8 threads, then ``signoff run signoff/huanuco_ipr.toml -j 4`` on its final
DEF and GDS.

Synthesis gave 103,124 cells (20,710 um2 with the macros). Detailed placement
reached a WNS of -44.6 ps and a TNS of -3.95 ns at SS, within 5% of the period.
Global routing found 15% of the die over what detailed routing can fill (431
tracks over 115%, no gcell edge short of tracks); detailed routing took 24
minutes and ended with no violation.

The flow's own report after routing showed -128.3 ps, on the write-back beat
from recon fanning out through one buffer to the 128 top-line registers of the
reference store (the store writes the beat at the edge that takes it since
commit 48e7559). Sign-off, with its own extraction, read the final layout as
follows:

::

   PASS  size, design, structure, grid, placement, crossings, equiv, lvs
   func SS setup    0.0132 slack (MET)
   func FF hold    -0.0033 slack (VIOLATED)   u_angular.left[1147] -> u_refs.snapshot_high[305]
   shift FF hold   -0.0033 slack (VIOLATED)
   shift SS setup   6.4132 slack (MET)
   max_slew: 117 pins VIOLATED, 56 of them on the scan_en buffer tree (0.748 ns against 0.320)

Cause and next step
-------------------

The hold miss is on a path from a captured reference register of the angular
unit into the ISP snapshot of refs; a repair round on the routed database (the
stage ``6_eco`` of the later flow) is the step for it. The slew misses are the
scan_en tree, whose buffers drive too many scan flops each at the slow corner:
the tree needs a lower fanout or larger buffers.

=============================  ===========  ==================
                               Run 001      Run 007
=============================  ===========  ==================
RTL                            4907d36      f2ecc5b
Cells after synthesis          101,730      103,124
Setup WNS, placement, SS       -104.7 ps    -44.6 ps
Router violations              0            0
Setup slack, sign-off, SS      not run      +13.2 ps
Hold slack, sign-off, FF       not run      -3.3 ps
=============================  ===========  ==================
