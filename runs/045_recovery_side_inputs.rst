Run 045: recovery stage and a side input's slew
===============================================

This machine replaced the one of run 044, so we first built commit efa1041
(release 1.2's flow, with the cubic filter mend of c9dc594) into an empty
folder with ``make all``. Synthesis to the final route took 14 minutes 49
seconds with 8 threads, and the build stopped in the recovery stage::

   before       setup SS    6.1 ps  hold FF   12.1 ps  leakage  270.20 uW
   after swap   setup SS    4.4 ps  hold FF   12.1 ps  leakage  177.74 uW
   FLOW ERROR: setup slack 4.4 ps after recovery

The stage swaps an SLVT cell only while the output pins of the cell and of
its inputs' drivers keep 10 ps of setup, and no cell of the worst path
(refs' left group into mip_bdry's quad sum) had been swapped. Replaying the
swaps on the routed design showed the cause: the slew at the output of an
OAI22 on the path rose from 38.0 to 41.2 ps with the same load, because the
timer carries the worst slew of all of a cell's inputs to its output, and a
swapped cell drove the OAI22's other input. Every later delay of the path
grew with that slew, by 1.7 ps in all.

The stage now also watches the output pins of the cells that a swapped cell
drives (commit 4e45b6e, ``flow/recover.tcl``). Run again on the
same routed design, it swapped 12,367 cells against 12,370 and setup stayed
at 6.1 ps.

The whole sign-off then ran on that build (``signoff run -j 4``, 59 minutes
beside another layout build)::

   PASS  slack, electrical, clocks, drc, lvs, equiv, gatesim (22 of 22), bench (14 of 14)
   FAIL  record       29 of 30 items passed
   SIGNOFF FAIL huanuco_ipr (not signed off): 27 passed; failed: record

``record`` compares the figures with those of run 044, which came from
release 1.2's RTL, and fails where one moved beyond its tolerance, as it
should on a changed design.

========================================  ===================  ===================
Figure (sign-off)                         Release 1.2 (044)    efa1041 (045)
========================================  ===================  ===================
Setup, func SS                            +7.9 ps              +4.9 ps
Hold, FF                                  +6.7 ps              +8.1 ps
Shift setup, SS                           not read             +6.42 ns
Clock arrival (mean) SS / TT / FF         not read             281.0 / 216.9 / 182.8 ps
Port skew / clock-pin slew                not read             23.7 ps / 40.2 ps
Static IR drop, worst rail                not read             1.10% (7.7 mV)
Cells after synthesis                     104,680              105,623
Cell area                                 18,743 um2           18,998 um2
Coverage, lines / branches                not read             99.2% / 98.5%
Mutants, all / control                    3 survivors          96.7% / 90.0%
========================================  ===================  ===================

Not run on this build: ``make checks`` and the views' read-back.
