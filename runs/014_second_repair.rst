Run 014: a second round of routed repair
========================================

Sign-off of run 013 found 24 pins over the slew limit at SS. The flow's own
extraction of that layout shows the same pins (26 over the limit, worst
618 ps at ``_157019_/A2``), so the flow could have seen them: they are mostly
nets that the routed repair buffered and routed again, longer than it had
estimated, and scan_en branches at the recon strip.

The repair stage now writes its extraction, and a second round (stage
``6_2_eco``) repairs on it (commit 9789482). The flow ran from a clean build
folder on the RTL of commit f2ecc5b in 23 minutes to the views, and every
stage up to the first round gave the same result as run 013.

==============================  ============  ============
Flow's own extraction, SS       Run 013       Run 014
==============================  ============  ============
Pins over the slew limit        26            10
Worst slew                      618 ps        544 ps
Hold buffers of the last round  1,997         1,795 more
Router violations               0             0
Standard cells                  135,773       137,581
==============================  ============  ============

The second round mends most of the first round's misses but makes a few of its
own on the nets it buffers, and it adds another 1,795 hold buffers, so the
rounds do not converge by themselves. The long wires lie where routing is
crowded (the recon strip east of the second line-buffer macro), which is where
the next change belongs.

Sign-off's slack and electrical checks were started on this layout; the
layout of run 013 stays the reference, with its whole sign-off.
