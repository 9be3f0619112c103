Run 015: new RTL, SRAM clock buffers and three repair rounds
============================================================

The RTL of commit eada087 (angular tap sum split over two stages, shifter
offsets and MIP boundary pass signals registered near their loads) went
through the flow with the changes of commit a2c1fc3, with 8 threads, from an
empty build folder to the views in 12 minutes. The outline is the frozen one
(52.6% starting utilization).

Placement
---------

Placed timing in func at SS, after detailed placement and before any timing
repair (``2_2_place.timing.rpt``):

==============================  ============  ============
Flow's timing, SS               Run 013       Run 015
==============================  ============  ============
WNS                             -80.9 ps      -32.1 ps
TNS                             n/a           -865.5 ps
==============================  ============  ============

The worst path left runs from ``u_angular.blk_vertical`` to a lane's tap
operand register; the same RTL at 4 threads gave -5.9 ps.

Clock tree
----------

Each SRAM now has a BUFx4 of its own beside its clock pin, fed from the leaf
that clocks it nearest to the registers' mean arrival (estimated at
placement: 0.7 to 22.4 ps from the mean). The project's clock check on the
final layout, one corner a session:

==============================  ==================  ==================
Corner                          Run 013             Run 015
==============================  ==================  ==================
SS insertion / skew             356.6 / 98.4 ps     316.3 / 48.3 ps
TT insertion / skew             261.2 / 67.4 ps     234.7 / 36.1 ps
FF insertion / skew             210.9 / 53.1 ps     191.2 / 31.9 ps
==============================  ==================  ==================

All three corners pass (limits 350 and 80 ps).

Routing and repair
------------------

Detailed routing and every repair round ended with no violation at the first
call. The first repair round on the extracted design added 1,973 hold
buffers and routed 4,769 nets again; the second, at zero hold margin, routed 2
nets again, and the third none. The flow's extraction showed no slew or load
miss after any round; hold rose from -1.5 ps to +12.1 ps at FF after the first
round.

Sign-off's slack, electrical and clock checks ran on this layout (slack and
electrical finished; the clock check had not ended when the next run was
started):

::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row huanuco_ipr:electrical: remove the row

Setup in func is +24.4 ps at SS and hold +11.0 ps at FF; shift setup is
+6.48 ns at SS. The electrical check fails only because the open slew row
no longer has a miss under it.

What it showed
--------------

CI on this commit failed the project's floorplan and scan check: scan_en
nets drove up to 46 pins at global placement, against the tree's fanout of
24 (``scan enable nets drive at most 46 pins``). The repair inside
timing-driven global placement merges the lowest nets of the scan enable
tree. Runs 016 and 017 follow from that.

The standard cells number 139,835 (LVT 45,376, RVT 80,239, SLVT 14,220; SLVT
10.2%).
