Run 020: hand-off views of run 018's layout, read back as the top reads them
============================================================================

The hand-off views of run 018 had a Liberty file per corner in func only, an
SDC of func only with its driver lines removed, and nothing had read them
back. The decoder top needs the port timing of both modes at every corner,
the constraints of each mode in a form it can read without the sign-off's
files, and some proof that the views agree with the layout.

``flow/views.tcl`` now runs once for each mode and corner. ``flow/setup.tcl``
splits the mode's constraints into the lines without ``set_driving_cell``,
from which the session times the design, and the driver lines, which the SS
session appends as written to the mode's hand-off SDC after ``write_sdc``, so
that they name the cell alone and serve every corner. The Makefile loops over
``func`` and ``shift`` and the three corners and copies SPEF and GDS. We keep
one Liberty per mode and corner, the set that an integrator's scenes
(mode by corner) expect, each made under its own scene's constraints.

Make wanted to redo synthesis, because this build folder holds copies of run
018's final layout, views and synthesis but not the stage databases. The six
view sessions therefore ran directly, in make's own environment (its recipe
with ``VIEW_MODE`` and ``VIEW_CORNER`` set), with 4 threads, about 40 s each,
and SPEF and GDS were copied as the recipe does. ``scripts/views_readback.tcl``
then read the views in OpenROAD, one corner a session: the LEF with the
technology LEF, each func Liberty in a parent netlist that instantiates the
block by the netlist's ports, the final DEF with each corner's SPEF, the
hand-off netlist with each SPEF, and each mode's SDC on the netlist.

Views
-----

=================================  ==========================================================
File                               Made by
=================================  ==========================================================
``huanuco_ipr.gds``                copy of the final GDS (byte for byte, ``cmp``)
``huanuco_ipr.lef``                ``write_abstract_lef -bloat_occupied_layers``, func SS session
``huanuco_ipr_MODE_CORNER.lib``    ``write_timing_model``, six sessions of one mode and corner
``huanuco_ipr.v``                  ``write_verilog``, func SS session (equal to the final netlist)
``huanuco_ipr_CORNER.spef``        copy of the final stage's extraction of that corner
``huanuco_ipr_MODE.sdc``           ``write_sdc`` in the SS session of the mode, drivers appended
=================================  ==========================================================

================================  ==============================  ===================================
Hand-off views                    Run 018                         Run 020
================================  ==============================  ===================================
Liberty files                     3, func at SS, TT, FF           6, func and shift at SS, TT, FF
SDC files                         func, without its drivers       func and shift, drivers kept
Read back                         not read                        LEF, Liberty, netlist with SPEF, SDC
Liberty against routed design     not compared                    within 0.8 ps, two arcs excepted
================================  ==============================  ===================================

The func Liberty files of run 020 equal run 018's but for the library name,
and the func SDC equals run 018's but for the two driver lines.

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

The supply pins are the 12 VDD and 13 VSS straps on M9, as the floorplan
places them. M8 carries straps but no pin, and lies under the whole-die
obstruction like M1 to M7.

Liberty against the routed design
---------------------------------

Every input had a delay of 0 and a transition of 20 ps and every output a
delay of 0 from the clock at the port, with the loads, case analysis and
derates of the func SDC, in both sessions. Setup is the period less the
setup slack, hold the negative hold slack, clock-to-output the arrival at the
port. The table gives the routed design's worst figure over the ports and,
in parentheses, the largest difference of the Liberty from it at any port.

=======================  ==================  ==================  ==================
Arc                      SS                  TT                  FF
=======================  ==================  ==================  ==================
cmd_in_data setup        0.1 (+0.0)          -24.0 (-0.0)        -34.4 (-0.0)
cmd_in_valid setup       70.5 (+11.6)        32.7 (+8.0)         15.2 (+6.0)
cmd_in_* hold            191.1 (+0.7)        154.0 (+0.5)        133.0 (+0.3)
res_in_* setup           192.8 (+0.3)        113.3 (+0.1)        70.2 (+0.0)
res_in_* hold            199.7 (+0.8)        156.9 (+0.6)        135.5 (+0.4)
rec_out_data late        671.0 (+0.8)        480.7 (+0.7)        372.6 (+0.6)
rec_out_data early       398.7 (-0.6)        291.8 (-0.4)        230.3 (-0.4)
rec_out_valid late       616.6 (-0.1)        459.1 (+0.7)        368.4 (+0.8)
rec_out_valid early      542.1 (-0.1)        402.9 (+0.1)        322.2 (+0.2)
rec_out_ready setup      94.2 (+6.6)         64.0 (+4.5)         53.8 (+1.0)
rec_out_ready hold       145.6 (-0.2)        105.8 (-0.1)        85.6 (+0.0)
=======================  ==================  ==================  ==================

All figures are in ps. The readies, ``rst_n`` and the scan ports agree within
0.6 ps. Two setup arcs are larger in the Liberty than in OpenROAD's timing of
the routed design. Both ports also drive the enable of a clock gate, and
OpenROAD does not time the enable of the ICG cells, while the layout tool
does::

   Endpoint: u_cmd.u_in_head_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
   ...
    -51.3 1119.4   library setup time
           917.8   slack (MET)

A one-off session of the layout tool on the final database, with the same
constraints, gave 82.2 ps for ``cmd_in_valid`` and 101.1 ps for
``rec_out_ready`` at SS, against 82.1 and 100.8 ps in the Liberty. The
Liberty is therefore right, and OpenROAD's reading of the routed design
misses the gate enables.

The Liberty's setup and hold arcs carry the block's 5% derate. Its
clock-to-output arcs do not: without any derate in the parent they equal the
routed design's underated figures (606.7 against 606.7 ps at ``rec_out_data[0]``,
SS), and with the func SDC's derate on the parent they equal the derated
ones. The parent must therefore derate the block's cell as it derates its own.

The script's own verdict::

   readback arcs ss cmd_in_valid     1 ports: setup 70.5 ps (Liberty +11.6), hold 191.1 ps (Liberty -0.0); netlist against DEF 0.0 ps
   readback arcs ss rec_out_data*  112 ports: late 671.0 ps (Liberty +0.8), early 398.7 ps (Liberty -0.6); netlist against DEF 0.0 ps
   FAIL readback arcs: largest gap between Liberty and routed design 11.6 ps (tolerance 3)

The two modes' Liberty files differ only in the clock gates' pulse width and
clock tree paths, by 0.5 ps at most, and in a ``same_signal`` attribute on
five ``rec_out_data`` bits.

Netlist and parasitics
----------------------

The hand-off netlist read with each corner's SPEF gave the same port figures
as the DEF with the same SPEF (0.0 ps difference at every port and corner).
``report_parasitic_annotation`` found no partly annotated driver and 110
unannotated ones at every corner, none of which drives a load: 57 ``CON`` and
5 ``SN`` outputs of full adders whose nets end at the pin, and 8 read-data
bits of each SRAM that no logic reads (bit 7 of each weight field, bits 120
to 127 of each line buffer word).

Constraints
-----------

Each mode's hand-off SDC was read alone on the netlist with the corner's
SPEF, with no file of the sign-off's in reach. Both read without an error or
a warning.

================  =================  =================  =================================
Mode, corner      Setup slack        Hold slack         Sign-off of run 018
================  =================  =================  =================================
func, SS          +16.8 ps           +26.3 ps           +23.6 ps, +27.5 ps
func, FF          +225.6 ps          +10.4 ps           +223.0 ps, +10.6 ps
shift, SS         +9,210.6 ps        +140.7 ps          +6,467.5 ps, +27.5 ps
shift, FF         +9,578.5 ps        +64.6 ps           +6,715.7 ps, +10.6 ps
================  =================  =================  =================================

In func the file gives sign-off's hold and its setup at FF within 3 ps, and
the setup at SS 6.8 ps worse, which was not traced. In shift OpenROAD leaves
every register behind a clock gate untimed: ``scan_en`` holds the gates' test
enable at 1, and OpenROAD then passes no clock edge through an ICG cell.
Its shift figures therefore cover only the few free-running registers. The
shift Liberty files do not have this gap, since the layout tool that wrote
them times the gated registers, and every port arc in them equals func's
within 0.01 ps.

What failed or was not checked
-------------------------------

- The comparison fails the script's 3 ps tolerance on ``cmd_in_valid`` and
  ``rec_out_ready`` for the reason above. The Liberty agrees there with the
  layout tool's timing, which includes the gate enables.
- The first pass's SS session of the routed design ended with a Tcl error
  after its last report, because the script file was rewritten while it ran.
  That session was run again alone and wrote the same figures. A second pass
  of the script then read the LEF, the Liberty files and the SDC files and
  compared them with the first pass's routed and netlist figures.
- The GDS was not read back; it is a byte copy of the final GDS that run
  018's DRC and LVS read. The SRAMs in it are empty cells.
- The shift Liberty files were compared with the func ones, not with the
  routed design in shift. ``scan_en`` has no arc in any Liberty file.
- The script was seen to fail on a spoiled copy of the LEF with
  ``rec_out_data[0]`` moved to the north edge on M5:
  ``FAIL readback lef: 347 pins, off the plan: {rec_out_data[0] on north M5}``.
