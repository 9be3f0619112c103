Integration notes
=================

Huanuco-IPR is hardened once and placed twice in the decoder top, one copy for
each pipe. Each copy writes and reads its own above line buffer, so a pipe must
decode whole pictures or whole tiles. These notes give what the top owner
needs to place, clock, supply and time the two copies. Layout figures are
those of release 1.5 from run 049, a clean ``make signoff`` of commit 9fdffd6
(sign-off and ``make checks`` on one layout, whose last step reads the views
back). Run 049 read no figure for the Liberty's clock tree paths or the
macros' power beside the full load; the notes say so where they would stand.

What the decoder top provides
-----------------------------

- ``core_clk`` from the root that also clocks the inverse transform and the
  in-loop filter, balanced as in `Clock`_.
- ``rst_n`` already synchronized to ``core_clk`` by the chip's reset
  controller. It is registered once inside.
- After every reset, a full WEIGHTS load before the first MIP CU, as in
  `Reset and weight load`_.
- Every luma CU of the pipe in decoding order, including CUs that other units
  predict, as EXTERNAL CUs carrying their reconstructed samples. The
  reference store is only correct when no CU is left out.
- CUs larger than 64 in either dimension as 64-wide or 64-high pieces in
  z-order, each with its own header.
- Availability of the left, above and corner neighbours from the CU parser,
  in 4-sample units, clipped at the picture, slice and tile edges.
- ``scan_en`` low in functional operation.

What the block provides
-----------------------

- ``rec_out`` is the pipe's luma reconstruction stream, in decoding order, with
  each beat's position and shape. The in-loop filter takes it, and so do the
  decoder's other luma predictors (regular intra and IBC), which take their
  neighbours from it.
- ``rec_out`` leaves from an output FIFO. Backpressure on it stops ``res_in``
  but not the reconstruction of beats already taken.

Clock
-----

``core_clk`` enters on M5 at the middle of the south edge (x = 124.57 um), and
the constraints assume a ``BUFx4_ASAP7_75t_L`` driving it. Every register,
clock gate and SRAM hangs on its tree, and there is no other clock. The tree's
buffers and clock gates are SLVT, except 2,361 of the 2,762 buffers and
gates on clock nets, which are LVT: where their registers stay under 330 ps
at SS on placement estimates and within 72 ps of the earliest register once
routed, and, on the routed wires, where every register below the cell that
drives them stays within the tree's earliest arrival and its latest less
2 ps, as the specification's Clock tree section gives (run 049). The port budgets below count from the mean clock
arrival at the block's registers, so the transform's and the filter's port
registers should be balanced to that arrival.

================================  ==================  ==================  ==================  ==========================
Figure                            SS                  TT                  FF                  Source
================================  ==================  ==================  ==================  ==========================
Insertion, latest clock pin       320.5 ps            245.8 ps            207.1 ps            run 049, ``make checks``
Insertion, earliest clock pin     259.2 ps            196.6 ps            162.5 ps            run 049, ``make checks``
Skew, all 21,279 clock pins       61.2 ps             49.2 ps             44.7 ps             run 049, ``make checks``
Mean arrival at the registers     271.3 ps            207.2 ps            172.9 ps            run 048, sign-off
Port register skew, worst corner  18.2 ps                                                     run 048, sign-off
Clock tree path in the Liberty    not read            not read            not read            run 048, views
================================  ==================  ==================  ==================  ==========================

The worst clock-pin slew is 52.6 ps at TT (run 048, sign-off).

The limits are 350 ps of insertion and 80 ps of skew at every corner, and
50 ps between a port register and the mean. ``make checks`` measures from the
pin after its driver and without the 5% derate. Sign-off's port skew is the
largest distance of a port register from the mean. The Liberty's clock tree
paths, given here for a rising clock with 20 ps of transition at the pin,
carry the derate and are there for the top's tree builder to balance
against.

Pins and budgets
----------------

``cmd_in`` and ``res_in`` are on the west edge, facing the inverse
transform, and ``rec_out`` is on the east edge, facing the filter. ``core_clk``,
``rst_n`` and the scan ports are on the south edge. Every port is registered
at the block boundary. Minimum delays are 0 ps everywhere.

==================  =====  =====  ==================  ==========  ===========  ======================
Ports               Edge   Layer  Pin centres (um)    Input (ps)  Output (ps)  Driver and load
==================  =====  =====  ==================  ==========  ===========  ======================
cmd_in_*            west   M4     y 113.7 to 119.9    450         450          BUFx2 in, 5 fF out
res_in_*            west   M4     y 7.6 to 23.9       400         400          BUFx2 in, 5 fF out
rec_out_*           east   M4     y 2.0 to 116.0      500         500          BUFx2 in, 8 fF out
core_clk            south  M5     x 124.57                                     BUFx4
rst_n               south  M5     x 122.56            450                      BUFx2
scan_en             south  M5     x 126.54            450 / 3000               BUFx2
scan_in, scan_out   south  M5     x 6.0 to 243.1      450 / 3000  450 / 3000   BUFx2 in, 5 fF out
==================  =====  =====  ==================  ==========  ===========  ======================

Pin centres come from the floorplan's pin plan, as the LEF read back in run
037 gave them. Run 049 read release 1.5's LEF back and found every pin on its
planned edge and layer. The scan budgets are
given for func and shift. An input budget is the neighbour's share of the
cycle after the mean clock arrival at the block's registers. The transform
must have ``cmd_in`` valid within 450 ps and ``res_in`` within 400 ps, and the
block keeps the remaining 520 and 570 ps after 30 ps of uncertainty. An output
budget is the neighbour's share for its wire and setup, so ``rec_out`` settles
within 470 ps of the mean arrival and the readies within 520 and 570 ps.
``rec_out`` has the larger budget because the filter sits farther away. A
minimum delay of 0 means that the block holds its inputs against a neighbour
whose data changes at the mean clock arrival, and that the neighbour's capture
registers must hold against outputs that change from the block's earliest
clock-to-output (`Read back`_ gives these figures).

Reset and weight load
---------------------

``rst_n`` is sampled at every rising edge. Edge R is the first edge that
samples it low, and edge E the first that samples it high again. After
power-up the top applies this sequence with the clock running:

#. ``scan_en`` low and ``rst_n`` low. Run 029's reset simulation held it for
   5 edges and found no control output unknown after them.
#. ``rst_n`` high. ``cmd_in_ready`` and ``res_in_ready`` rise at edge E + 1,
   so the first transfer can happen at edge E + 2.
#. A CONFIG packet, unless the picture is 4096 x 2304 with 128 x 128 CTUs,
   which is the value after reset.
#. A WEIGHTS packet with ``first`` 0 and ``count`` 768, then 768 row beats,
   the matrices of H.266 section 8.4.5.2.2 in the row order of the interface
   document. A MIP CU that follows waits for the last row.
#. CUs in decoding order. The first CU after reset must start a new CTU.

The same holds after any later reset, because the weights, the line buffer
and the reference flops are undefined after it.

================  ==========================================================
Port              In reset (from edge R)
================  ==========================================================
cmd_in_ready      low from edge R until edge E + 1; no command is taken
res_in_ready      low from edge R until edge E + 1; no residual is taken
rec_out_valid     low from edge R until a new beat is reconstructed
rec_out_data      holds its value, which is undefined after power-up
other inputs      ignored; a beat offered at edge R is not taken
scan_out          the last flop of each chain, as in any cycle
================  ==========================================================

``rst_n`` is the only reset, and the bench's ``reset`` run tests it alone in
mid-traffic. Every run also starts with a reset of 4 edges.

===========================================  ======================================================
Case                                         Where the bench checks it
===========================================  ======================================================
Reset with ``rec_out`` backed up and         first reset of ``run_reset``: fails unless a header was
headers queued (3 edges)                     queued ahead of the residuals and ``rec_out`` held a beat
Reset with every port busy (2 edges)         second reset: fails unless ``cmd_in_valid``,
                                             ``res_in_valid`` and ``rec_out_valid`` were all high at
                                             edge R
Reset inside a weight load (1 edge)          third reset, followed by a full load again
No transfer in reset, ``rec_out`` quiet      every edge from R to E + 1: readies and
                                             ``rec_out_valid`` low, and no handshake at an edge that
                                             samples ``rst_n`` low
Access in the first allowed cycle            edge E + 2 after every reset: a command and a residual
                                             must both be taken there, counted over all resets
Short resets in ISP traffic (1 to 5 edges)   ``run_reset`` sweep: each length at every offset of 1
                                             to 12 edges after a sub-partition's last residual,
                                             60 resets, and fails unless each length falls within
                                             4 edges of a bundle take at least once
Resets in MIP traffic                        24 resets over MIP CUs, each followed by a full
                                             weight load
``rec_out_data`` held in reset               beats held with ``rec_out_ready`` low across a
                                             one-edge reset, once with ready low and once high at
                                             edge R; every run checks at every edge that
                                             ``rec_out_data`` changes only at an edge that sets
                                             ``rec_out_valid``
Scan shift, then reset and traffic           end of the ``idle`` run: 1,300 shift edges at 10 ns
                                             with random ``scan_in`` after the traffic drains,
                                             a reset, and traffic again
Correct output after the reset               every ``rec_out`` beat against the reference model
===========================================  ======================================================

Scan
----

Every flop is a scan flop, in 16 chains stitched clock gate by clock gate
after the first global placement. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, both on the south edge below the two columns of flops that
the chain covers. The
shift clock is ``core_clk`` at 100 MHz (mode ``shift``, 10 ns), with
``scan_en`` high for the whole shift, which also holds every clock gate open.
ASAP7 scan flops have only QN, so a chain can invert.

=====  ===========  ============  =====  =======
Chain  scan_in x    scan_out x    Flops  Inverts
=====  ===========  ============  =====  =======
0      5.96 um      13.64 um      1,329  yes
1      21.28 um     28.96 um      1,330  no
2      36.59 um     44.22 um      1,329  yes
3      51.90 um     59.53 um      1,330  no
4      67.16 um     74.84 um      1,329  yes
5      82.48 um     90.11 um      1,330  no
6      97.79 um     105.42 um     1,329  yes
7      113.10 um    120.73 um     1,330  no
8      128.36 um    136.04 um     1,330  no
9      143.68 um    151.31 um     1,329  yes
10     158.99 um    166.62 um     1,330  no
11     174.25 um    181.93 um     1,329  yes
12     189.56 um    197.24 um     1,330  no
13     204.88 um    212.51 um     1,329  yes
14     220.19 um    227.82 um     1,330  no
15     235.45 um    243.13 um     1,330  no
=====  ===========  ============  =====  =======

Pin positions are the centres on the south edge from the pin plan, and the
lengths and inversions come from run 049's ``make checks``
(``scripts/scan_chains.py``). The chains hold 21,273 flops, so a full load
takes 1,330 shift cycles. Run 049's shift simulation passed a pattern through
every chain, 22,327 bits at the outputs over 2,724 cycles, none wrong. Shift
setup had 6.41 ns of slack at SS and hold +9.4 ps at FF in sign-off (run 049).

Power and supplies
------------------

The block has one supply pair. VDD comes in over 12 and VSS over 13 straps on
M9, 1.6 um wide every 20 um, each running from y = 2.15 um to 165.79 um (VDD
at x = 6.56 um + 20 um n, VSS at x = 3.36 um + 20 um n). M8 carries the
block's own straps under them and is no pin.

=====================================  ==================  ======================================
Figure                                 Value               Source
=====================================  ==================  ======================================
Full load, standard cells              8.59 mW             run 049, ``make checks``
Idle, standard cells                   0.36 mW, 4.2%       run 049, ``make checks``
Partial load, standard cells           5.60 mW, 65.2%      run 049, ``make checks``
Whole workload run with macros, TT     49.93 mW            run 048, sign-off
Static IR drop, VDD                    1.03% (7.2 mV)           run 049, sign-off
Static IR drop, VSS                    1.09% (7.7 mV)           run 049, sign-off
=====================================  ==================  ======================================

The three figures are standard-cell power from routed activity (extracted
wires, TT) over the bench's ``workload``, ``idle`` and ``partial`` runs, with
the macros taken apart. The full load carries 4.67 samples a nanosecond and
the partial load half that pace, as in release 1.3. The partial load misses
the specification's 50% of full load after six design changes, and the README
lists it as open. Sign-off adds the specification's figures for IR analysis, 4
mW for each 256x64 and 6 mW for each 256x128 macro, to what the SRAMs' typical
Liberty gives over its whole workload run, which is mostly MIP streams; the macros'
share of it was not read for release 1.5. The IR drop is static, at that workload
power, fed over the M9 pin shapes as ideal supplies. The chip's limit is 3%
per rail from bump to cell, and the block's own drop adds to the top's, which
leaves the top grid and bumps 1.97% on VDD and 1.91% on VSS
above each copy.

Two instances
-------------

Both copies use the same GDS, LEF, netlist, Liberty and SPEF. Each stands in
R0, which keeps ``cmd_in`` and ``res_in`` toward the transform on the west and
``rec_out`` toward the filter on the east. A mirror about the vertical axis
(MY or R180) would turn the data ports away from their neighbours. MX keeps
the west and east sides but moves the clock, reset and scan pins to the north
edge; it was not tried.

The LEF blocks M1 to M9 over the whole die (249.10 x 167.94 um), so no top
wire crosses a copy. The top's M9 straps must either stop at its edge or lie
on its supply pins, which puts the copy's x on the top's 20 um strap grid. The
die has a margin of 2.16 um around the core in which no cell stands. Each pin
needs routing access from outside on its own layer, M4 on the west and east
edges and M5 on the south edge, so the top keeps those tracks free beside the
pins.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the signed-off
layout. Each Liberty file is written in a session that has one corner and one
mode, from that mode's constraints without ``set_driving_cell``, so that no
other corner's delays and no driver delay enter its arcs.

=================================  ====================================================
File                               Content
=================================  ====================================================
``huanuco_ipr.gds``                the layout, SRAMs as empty cells (see below)
``huanuco_ipr.lef``                the abstract: size, pins, M9 supply pins,
                                   obstructions
``huanuco_ipr_MODE_CORNER.lib``    timing model for ``func`` and ``shift`` at ``ss``,
                                   ``tt`` and ``ff``, cell ``huanuco_ipr``
``huanuco_ipr.v``                  the final netlist with the scan chains
``huanuco_ipr_CORNER.spef``        parasitics of the final layout at each corner
``huanuco_ipr_MODE.sdc``           the constraints of each mode as signed off, with
                                   drivers, loads and the budgets' reference register
=================================  ====================================================

The top reads one Liberty file for each of its scenes, the file of that
scene's mode and corner. The two modes should give the same port arcs,
because ``scan_en`` selects no timing check of a flop, but each file comes
from its own mode's constraints, and run 049 did not compare them. The
setup and hold arcs of the Liberty already hold the block's 5% derate. Its
clock-to-output arcs do not, and take the top's derate like any cell's, so
the top derates the block's cell as its own (0.95 early, 1.05 late). Read so, the model matches the routed
block (`Read back`_).

``scan_en`` has no arc in either mode, because both modes hold it constant, so
its tree to the scan flops and clock gates is not timed by these views. The
constraint files name the register whose clock pin lies nearest the mean
arrival at SS as the reference of every port budget, and they read without any
file of the sign-off's. Release 1.5's func file was not read flat on the
netlist with its SPEF (run 049). In shift, OpenROAD leaves every
register behind a clock gate untimed, because ``scan_en`` holds the gates'
test enable at 1 and it then passes no clock edge through an ICG cell. Flat
shift timing in OpenROAD is therefore not a check of the block, while the
shift Liberty files time the gated registers.

Read back
---------

Run 049 read every view of release 1.5 back as a parent does, one corner a
session (``scripts/views_readback.tcl``, now the last step of ``make
checks``). The LEF matched the die and the pin plan. With the top's derate on
the block's cell, each Liberty file's setup and hold at every input and
clock-to-output at every output matched the routed layout's own timing at
the same corner within 1.1 ps, against the read-back's tolerance of 3 ps.
The view writer leaves out a cell's arcs from one output to another, which
the layout's timer and sign-off count; the layout therefore keeps cells with
two outputs (the full adder) off the paths between ports and registers, and
release 1.4's gap of 7.8 ps at ``cmd_in_valid`` is gone. The views are timed
with each input of a gate taken alone, as sign-off times them, and not with
the layout tool's default, which takes two inputs on one net as switching
together. The netlist read with each SPEF gives the same timing as the DEF
at every port.

================  ==========================  ==========================  ==========================
Arc (Liberty)     SS                          TT                          FF
================  ==========================  ==========================  ==========================
cmd_in setup      191.6 ps (data -13.0 ps)    104.8 ps (data -36.0 ps)    60.3 ps (data -46.1 ps)
cmd_in hold       162.0 ps                    138.3 ps                    126.0 ps
res_in setup      280.2 ps (data 10.7 ps)     184.8 ps (data -20.5 ps)    135.0 ps (data -38.1 ps)
res_in hold       168.5 ps                    143.2 ps                    129.6 ps
rec_out late      696.7 ps                    531.6 ps                    437.6 ps
rec_out early     383.1 ps                    287.2 ps                    233.6 ps
================  ==========================  ==========================  ==========================

The figures are the worst over each port group, at 20 ps of transition, the
func SDC's loads and the parent's derate, from the clock at the block's pin
(run 049). The setup figure of ``cmd_in`` and ``res_in`` is that of the valid
bit, and the data bits' is given beside it. The valid bits' setup arcs are
longer than release 1.4's (111.2 and 226.0 ps at SS), since the recovery
stage gives paths that keep 10 ps of setup slack within their port budgets
slower cells; the budgets of the constraints below are unchanged, and
sign-off holds them. Hold arcs of 126 to 169 ps mean
that a neighbour's data must not change until that long after the clock
reaches this block's pin. A neighbour whose clock tree is balanced to the
arrivals in `Clock`_ gives that by itself, since its registers are then
clocked 173 to 271 ps after the root.

Estimates and what was not checked
----------------------------------

- The SRAMs have a typical view only. Their timing at SS and FF is the
  typical view with twice the usual derate, so every path through them and
  the Liberty's minimum period are estimates. Release 1.5's minimum period
  was not read (run 049). Their power in ``make checks`` rests on that view,
  and sign-off's on that view and the specification's figures for IR
  analysis, so both powers and the IR drop are estimates.
- The GDS holds the SRAMs as empty cells, and the top's merge must put the
  memories' own layout in. Placement, routing, DRC and LVS around them rest
  on their LEF abstracts.
- The IR drop was judged with the M9 pin shapes as ideal supplies, not with
  the chip's bumps or the top's grid.
- No top exists yet, so neither copy has been timed with the transform or the
  filter, and hold between the copies' neighbours rests on the budgets and on
  the top balancing its clock to the arrivals above.
- The LEF carries no antenna figures (the kit has no antenna rules).
- The shift Liberty was compared with the func Liberty, not with the routed
  design in shift.
