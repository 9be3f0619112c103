Run 010: port buffers and a free scan_en tree
=============================================

Sign-off of run 007 had two electrical misses: 43 input ports that met logic
with no buffer, and 116 pins over the 320 ps slew limit at SS, led by the
scan_en tree at 748 ps. The tree was built with ``dont_touch``, so design
repair could not mend its long upper nets.

Fixes
-----

- Every port except the clock gets a buffer of its own after the scan chains
  are stitched (212 inputs and 131 outputs).
- The scan_en tree is left to design repair, which buffers and sizes its upper
  levels for slew.
- The routed repair stage repairs slew and load before timing.

The run used the RTL of commit f2ecc5b and the flow of commit 87253ef with the
tree stage of commit 688d1c7 (SRAM clock pins on the nearest leaf), 8 threads,
from a clean build folder. It reached the final database and GDS with no
router violation. The floorplan and scan check failed once on its placement,
taking a ``CKINVDCx16`` between two flops of chain 5 for a break; the check was
mended in commit 641778d and then passed.

Sign-off
--------

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks ran on this layout.
The clock check was stopped unfinished to free memory for the whole sign-off
of run 011.

::

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row huanuco_ipr:slack: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 12 pins over; worst _157045_/A2 0.4335 ns (at most 0.32), _173296_/A2 0.4286 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst _157045_/A2 0.3773 ns (at most 0.32), _173296_/A2 0.3586 ns (at most 0.32)

Every timing item passed. The only failing item of ``slack`` is the stale
pending row. All 12 slew misses lie on nets that the routed repair stage had
buffered (``load_slew36134`` drives ``_157045_`` about 60 um away, for example),
whose routed wires came out longer than the repair estimated. Commit 37c9417
makes that repair aim 20% under the limits.

===========================  ==========  ==========
Sign-off                     Run 007     Run 010
===========================  ==========  ==========
Setup, func, SS              +13.2 ps    +19.8 ps
Hold, func and shift, FF     -3.3 ps     +11.1 ps
Setup, shift, SS             +6.41 ns    +6.46 ns
Ports without a buffer       43          0
Pins over slew, SS           116         12
Pins over slew, FF           44          2
Standard cells (final)       n/a         136,196
SLVT share                   n/a         12.5%
===========================  ==========  ==========

The layout flow added 11,948 hold buffers at the tree, 3,549 at global
routing and 2,108 in the routed repair, nearly all on scan paths between
flops on different clock leaves.
