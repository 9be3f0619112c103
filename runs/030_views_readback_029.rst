Run 030: hand-off views of run 029, read back
=============================================

The views of the closing layout (run 029) were built by ``make all`` in the
clean checkout of commit b02623d and read back once with
``scripts/views_readback.tcl``, as run 020 read those of run 018: the LEF
with the technology LEF, each func Liberty in a parent netlist that
instantiates the block by its ports, the final DEF with each corner's SPEF,
the hand-off netlist with each SPEF, and each mode's SDC on the netlist with
the SPEF at SS and FF. Every session read one corner.

LEF
---

::

   readback lef size 249.102 x 167.940 um, floorplan 249.10 x 167.94: equal
   readback lef cmd_in_*    66 pins, west, M4, SIGNAL
   readback lef res_in_*   130 pins, west, M4, SIGNAL
   readback lef rec_out_*  114 pins, east, M4, SIGNAL
   readback lef core_clk     1 pins, south, M5, SIGNAL
   readback lef rst_n        1 pins, south, M5, SIGNAL
   readback lef scan_*      33 pins, south, M5, SIGNAL
   readback lef VDD          1 pins, inside, M9, POWER
   readback lef VSS          1 pins, inside, M9, GROUND
   PASS readback lef: 347 pins, every pin on its planned edge and layer

Liberty against the routed design
---------------------------------

The routed design's worst figure over each port group at SS, with the
largest difference of the Liberty from it in parentheses::

   readback arcs ss cmd_in_valid     1 ports: setup 122.0 ps (Liberty -0.1), hold 114.6 ps (Liberty -0.0)
   readback arcs ss cmd_in_data*    64 ports: setup 98.0 ps (Liberty -0.2), hold 182.8 ps (Liberty +0.8)
   readback arcs ss res_in_valid     1 ports: setup 212.7 ps (Liberty +0.3), hold 121.4 ps (Liberty +0.1)
   readback arcs ss res_in_data*   128 ports: setup 64.2 ps (Liberty -0.0), hold 149.4 ps (Liberty +0.7)
   readback arcs ss rec_out_ready    1 ports: setup 136.8 ps (Liberty +0.6), hold 118.4 ps (Liberty +3.6)
   readback arcs ss rst_n            1 ports: setup 103.4 ps (Liberty +6.3), hold 156.3 ps (Liberty +0.0)
   readback arcs ss scan_in*        16 ports: setup -43.6 ps (Liberty -0.1), hold 177.0 ps (Liberty -0.1)
   readback arcs ss cmd_in_ready     1 ports: late 582.5 ps (Liberty +0.8), early 496.1 ps (Liberty -0.2)
   readback arcs ss res_in_ready     1 ports: late 583.0 ps (Liberty +0.8), early 504.7 ps (Liberty -0.1)
   readback arcs ss rec_out_valid    1 ports: late 584.8 ps (Liberty +0.8), early 490.8 ps (Liberty -0.3)
   readback arcs ss rec_out_data*  112 ports: late 629.9 ps (Liberty +1.1), early 350.7 ps (Liberty -0.5)
   readback arcs ss scan_out*       16 ports: late 587.6 ps (Liberty +0.8), early 342.3 ps (Liberty -0.3)
   FAIL readback arcs: largest gap between Liberty and routed design 6.3 ps (tolerance 3)

Every arc but two agrees within 1.1 ps at every corner. ``rst_n`` setup is
6.3, 4.6 and 3.8 ps larger in the Liberty than in the routed design at SS,
TT and FF, and ``rec_out_ready`` hold 3.6 and 2.0 ps larger at SS and TT.
Both gaps make the Liberty the more demanding side for the parent. Their
cause was not traced: the worst paths from these ports end at recon's
registers in the layout tool's timing as well. The two setup gaps of run
020 at ``cmd_in_valid`` and ``rec_out_ready``, which ended at clock-gate
enables, are gone (-0.1 and +0.6 ps). The read-back stays failed against
our tolerance of 3 ps.

Netlist, parasitics and constraints
-----------------------------------

The hand-off netlist with each corner's SPEF gave the same port figures as
the DEF with the same SPEF (0.0 ps at every port and corner). It holds
278,369 instances and 140,745 nets. ``report_parasitic_annotation`` found no
partly annotated driver and 95 drivers without parasitics, all of them
outputs with no net: unused carry and sum outputs of adder cells and the
unused read data bits 120 to 127 of the line-buffer macros. Each mode's SDC
on the netlist::

   readback sdc func ss: setup slack 14.2 ps, hold slack 31.8 ps
   readback sdc func ff: setup slack 211.6 ps, hold slack 10.2 ps
   readback sdc shift ss: setup slack 9216.9 ps, hold slack 136.4 ps
   readback sdc shift ff: setup slack 9578.0 ps, hold slack 61.1 ps

Sign-off times the same layout at +21.0 ps of setup at SS and +9.9 ps of
hold at FF; OpenROAD does not time the clock gates' enables.

Not read: the GDS (sign-off's layout checks read it in run 029), the shift
Liberty files against the routed design, and the TT corner of the SDC.
