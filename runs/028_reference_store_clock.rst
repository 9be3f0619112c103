Run 028: the reference store clock, the second design change for the partial load
==================================================================================

The split of run 027 showed the tree below refs' unit gate as the largest
part of the clock network: 1.073 mW of the full load and 0.730 mW of the
partial load. That gate clocked the 320 store gates and the rest of refs
alike, and opened in 50.1% of the partial load's cycles, while write-back
beats, the only loads of the store, came in 27.1% and the rest of refs had
work in 29.6%. Commit 7063c72 gives the store a gate of its own, a sibling
of the unit gate that opens on ``wb_valid`` or a new CTU (specification,
Reference store clock; review rows B1 to B5).

The change was judged in a clean build of commit 739447e (the change on top
of run 027's flow), with 8 threads, and ``make`` checks ``power_loads``,
``clock_tree_*``, ``floorplan_final`` and ``vt_mix`` on its final layout,
then the split by unit of the same activity.

::

   FAIL power_loads: full 9.232 mW, idle 0.642 mW (7.0% of full, limit 15%),
        partial 6.312 mW (68.4% of full, limit 50%), extracted
   PASS clock_tree SS: insertion 305.4 ps (limit 350), skew 66.8 ps (limit 80)
   PASS clock_tree TT: insertion 235.7 ps (limit 350), skew 53.7 ps (limit 80)
   PASS clock_tree FF: insertion 198.0 ps (limit 350), skew 46.6 ps (limit 80)
   PASS floorplan_final: 0 failed
   PASS vt_mix: SLVT 17164 of 134911 standard cells (12.7%), limit 35%

The gates opened as planned: the store gate in 55.4% and 27.1% of the full
and partial cycles, the unit gate in 23.0% and 29.6% (one gate in 73.9% and
50.1% before). The trees below them took 0.580 mW of the full load and 0.360
mW of the partial load, against 1.073 and 0.730 mW below the one gate.

Power by unit (mW), run 027 against run 028:

==================  ===============  ===============  ===============
Row                 Full             Partial          Idle
==================  ===============  ===============  ===============
refs                2.149 / 2.026    1.183 / 1.115    0.055 / 0.061
angular             1.772 / 1.728    2.319 / 2.255    0.149 / 0.176
recon               1.080 / 1.228    0.581 / 0.633    0.014 / 0.017
isp_seq, cmd        0.201 / 0.204    0.193 / 0.198    0.008 / 0.009
MIP units, weights  1.359 / 1.408    0.100 / 0.091    0.053 / 0.050
clock network       2.734 / 2.320    2.200 / 1.879    0.287 / 0.319
scan paths          0.088 / 0.108    0.041 / 0.050    0.002 / 0.002
ports and other     0.320 / 0.211    0.132 / 0.090    0.009 / 0.008
total               9.702 / 9.232    6.748 / 6.312    0.577 / 0.642
==================  ===============  ===============  ===============

The change saved 0.47 mW of the full load and 0.44 mW of the partial load,
more than its estimate of 0.34 to 0.41 and 0.23 to 0.30 mW, and the ratio
fell from 69.6% to 68.4%. The full load's refs rows fell less than their
tree, because recon and the MIP upsampler gained 0.15 and 0.07 mW on this
placement. Idle rose by 0.065 mW, 0.053 mW of it in the tree above the
gates, which now feeds one more gate (review row B3 estimated only the new
gate's clock pin).

Synthesis gave 103,845 cells and 20,806 um2. The placed design missed the
placement bound by more than before (WNS -84.6 ps at SS), timing repair
closed it (WNS 0, hold +10.8 ps at FF in the flow), and the router left no
violation. The final layout's MIP channel held 60.0% cell density, just under its limit, and utilization was 63.0%. Sign-off was not run on this layout.
