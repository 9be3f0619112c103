Run 047: the mended MIP upsampler, bench and trial layouts
==========================================================

Release 1.3 lost ``rec_out`` cycles in three kinds of MIP stream, those
that mix MIP CUs with EXTERNAL CUs or with other sizes. This run holds the
mend's bench figures, a trial layout of the mended RTL on release 1.3's
flow, a trial of a longer upsampler latency that was rejected, two flow
changes that the trial led to, and a clean build of those changes that
stopped in the first routed round. No layout of this run was signed off;
run 048 holds the layout of the release.

The mend (commit afc2145)
-------------------------

Each stage of mip_ups moves on when the stage after it is empty or moves,
so that an empty stage no longer waits for recon to take the MIP output,
and the pending registers take the next block's bundle at the edge that
starts the pending block. The plan came first, in the specification's MIP
engine and Cycle budgets, with review rows W1 and W2.

Bench
-----

Four ``budgets`` scenarios were added with commit 21f7ae3. The figures
below are from the bench of commit 8b3f055, at seed 1, once on release
1.3's RTL (commit 566711c) and once on the mended RTL (the RTL of commits
afc2145 to 8b3f055 is the same), each scenario alone (``+case=NAME``):

=================================  ===============================  =============
Scenario (lost cycles after the    Release 1.3 (566711c)            Mended RTL
first CTU of each picture)
=================================  ===============================  =============
``ctu_mixed`` (case 1, both        30, 7.98 samples a cycle, FAIL   0, PASS
orders of the case)
``mip_external_random`` (case 2)   4, 7.99 samples a cycle, FAIL    0, PASS
``mip64_after_small`` (case 3)     7, FAIL                          0, PASS
``mip_after_empty`` (row W1,       9, printed                       9, printed
no limit)
=================================  ===============================  =============

On the mended RTL the bench's twelve runs passed at seeds 1 to 3, and the
``budgets`` run at seeds 1 to 16. The figures that the mend did not aim
at stayed as they were: the MIP loop at most 22 cycles at the ports, the
workload's mixed picture 4.67 samples a nanosecond, z-order 16x16 CUs 47.87
cycles a CU.

``mip_after_empty`` gives the same 9 cycles on both: 2 before each CU with
a side of 64 and 1 before a 32x32, 16x16 or 8x16 CU that follows a run of
8x4 CUs begun from an empty engine. It is review row W1's case, and the
mend does not close it.

Longer first-row latency (rejected)
-----------------------------------

An upsampler that holds no beat and issues no first beat until 6 edges
after a load into it closes ``mip_after_empty`` (0 lost), but every MIP CU
that reads the CU ahead waits longer: the workload's mixed picture fell
from 4.672 to 4.609 samples a nanosecond, which fails the bench's check at
1% under its pace, z-order 16x16 CUs rose from 47.87 to 48.80 cycles a CU,
and the MIP loop from 20 to 21 in the strip, idle, top32, top16 and
throughput cases. The change was not committed.

Trial layout (RTL of afc2145, flow of release 1.3)
--------------------------------------------------

=========================================  ==========================
Figure                                     Trial
=========================================  ==========================
Cells after synthesis                      106,518, 21,211.9 um2
Placed WNS (flow, after placement)         -63.7 ps
Routed WNS before the routed rounds        -177.1 ps
Flow's last setup / hold                   +0.2 ps / +0.7 ps
Sign-off setup, func SS                    +8.4 ps
Sign-off hold, func and shift FF           -4.8 ps (FAIL)
Sign-off port buffers                      FAIL, ``res_in_valid``
=========================================  ==========================

Sign-off ran ``--only timing`` on it. The worst setup path runs from refs'
``ctu_x0`` to its corner address. The hold misses are at the data pins of
the line memories: ``u_refs.u_line0.u_ram`` ``wd_in[69]`` at -4.8 ps and
line 1 at -2.0 ps; the flow's last round read +0.7 ps there. The routed
WNS of -177.1 ps came from angular's paths through one heavy net that the
route stage had left unbuffered.

The port buffer of ``res_in_valid`` was rebuffered during placement
repair and later removed, so the port drove logic directly.

Flow changes
------------

- Commit a8af55d holds every port net other than the clock against
  repair once the ports are buffered, so that repair can neither rebuffer
  nor remove a port's own buffer. The later routed rounds repair hold to a
  margin of their own, 6 ps (``HOLD_MARGIN_ROUNDS_PS``), not to 0: the
  trial's +0.7 ps in the flow became -4.8 ps in sign-off.
- Commit 8b3f055 takes out the wires of every net named in a violation
  that a routed round leaves, and routes them again from their guides,
  twice at most.

Clean build of commit a8af55d
-----------------------------

A clean clone, built into an empty folder by ``make signoff``, read a
placed WNS of -38.1 ps (-42.1 ps after global placement), kept the port
buffer of ``res_in_valid``, and read -128.3 ps after the route stage. The
first routed round (``6_eco``) left one short on M6, between nets
``_063136_`` and ``net19704`` at (175.3, 161.7), after three calls of the
router, and extraction then stopped on the open design; ``make`` ended
after 1,299 seconds and no sign-off ran. Continued with commit 8b3f055,
the round routed the two nets again, and the router left several
violations on M6 in a column at x 174 to 176 um, y 151 to 167 um, near the
top edge, over the right edge of the line memory ``u_refs.u_line0.u_ram``.
That run ended with the session, before extraction; run 048 repeats it.

Not run
-------

No sign-off of the mended RTL passed in this run, and ``make checks``,
the power figures, the release run, the views and CI were not run.
