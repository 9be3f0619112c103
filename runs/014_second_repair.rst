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

Sign-off's slack and electrical checks ran on this layout:

::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst _127532_/A 0.5034 ns (at most 0.32), load_slew40288/A 0.4975 ns (at most 0.32)
           fail slew/func/TT: 6 pins over; worst load_slew40288/A 0.4395 ns (at most 0.32), _127532_/A 0.4125 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst load_slew40288/A 0.4115 ns (at most 0.32), _127532_/A 0.3727 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   figures: period_ns=1 setup_slack_ns=0.010584 hold_slack_ns=0.010778

==============================  ============  ============
Sign-off                        Run 013       Run 014
==============================  ============  ============
Pins over slew, SS / TT / FF    24 / 11 / 9   8 / 6 / 5
Setup, func, SS                 +10.6 ps      +10.6 ps
Hold, FF                        +10.8 ps      +10.8 ps
==============================  ============  ============

The other sign-off groups did not run on this layout, so the layout of run 013
stays the reference, with its whole sign-off.
