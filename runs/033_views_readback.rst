Run 033: timing views that time inputs as sign-off does
=======================================================

Run 030 left two arcs of the func Liberty files larger than OpenROAD's timing of
the routed design: ``rst_n`` setup by 6.3, 4.6 and 3.8 ps at SS, TT and FF, and
``rec_out_ready`` hold by 3.6 and 2.0 ps at SS and TT, against our tolerance of
3 ps. This run traces both gaps to the layout tool's delay calculation, writes
the views of run 029's layout again with that tool's timing brought in line
with sign-off's, and reads them back.

Cause
-----

The worst ``rst_n`` setup path ends at the D pin of ``u_recon.res_in_ready`` in
both tools. The worst ``rec_out_ready`` hold path ends at
``u_recon.store_count[0]`` in the layout tool and at ``u_recon.store_wr[1]`` in
OpenROAD, which gives 118.42 ps there and 116.55 ps at ``store_count[0]`` at SS.
These are plain scan flops with a synchronous reset, so the arcs are setup and
hold of a data pin. No recovery or removal check, clock gate enable or second
corner is involved, and the view session reads the func constraints without
their driver lines. The launch is at the port, so neither side has common-path
credit. The capture latency follows the clock transition in the model as in the
routed design (3.9 ps from 0 to 20 ps at SS). The model is also true to the
session that wrote it. At zero input and clock transitions its ``rst_n`` fall
setup is 107.48 ps, and the session's own path gives 107.49 ps.

The difference lies in one gate on each path. ``_112561_``, an ``AO32x1`` in
front of ``u_recon.res_in_ready``, has ``A1`` and ``B1`` on one net. The layout
tool times two inputs that carry one signal as switching together, by default.
On a late edge it adds delay to such a gate, and on an early edge it takes
delay away. OpenROAD, which sign-off runs, times each input alone::

   layout tool, as in run 030:           47.30    2.07  942.09 v _112561_/B1 (AO32x1_ASAP7_75t_L)
                                  0.93   19.05   51.68  993.76 v _112561_/Y (AO32x1_ASAP7_75t_L)
   OpenROAD, routed design:       0.93   17.75   47.61  274.99 v _112561_/Y (AO32x1_ASAP7_75t_L)

The layout tool's stage takes 2.07 ps of wire and 51.68 ps in the cell, which is
the table's 43.37 ps plus 5.85 ps for the joint inputs, with the 5% derate.
OpenROAD's stage of 47.61 ps holds the same wire and the table's value with the
derate. The hold path to ``store_count[0]`` passes ``_112475_`` (``A2`` and
``A3`` on one net), which lost 5.1 ps in the same way and became the worst hold
path in the layout tool. The tool's messages are kept with its other log
excerpts.

Fix
---

``flow/views.tcl`` now sources the layout tool's own settings for the view
sessions (``TOOL_VIEW_SETTINGS`` of the tools' make include). These settings
turn the joint timing of inputs off, so that each input of a gate is timed
alone, as sign-off times it. The layout stages keep the default. The layout,
the netlist and the constraints are unchanged. The new func and shift SDC
files, the LEF, the netlist and the GDS equal run 030's byte for byte.

The six view sessions ran by hand in make's environment with 4 threads, as the
``views`` recipe runs them, on a copy of run 029's ``final/`` folder. The SPEF
and the GDS were copied as the recipe copies them. ``scripts/views_readback.tcl``
then ran its default steps (LEF, routed design, Liberty, netlist). The routed
figures equal run 030's. For the figures before the fix, the Liberty step alone
ran again on run 029's views against the same routed and netlist figures.

Read-back
---------

Largest difference of the Liberty from the routed design, in ps, over the ports
of each group:

========================  ==========  ==========  ==========  ==========  ==========  ==========
Arc                       SS before   SS after    TT before   TT after    FF before   FF after
========================  ==========  ==========  ==========  ==========  ==========  ==========
rst_n setup               +6.3        +0.0        +4.6        -0.0        +3.8        +0.1
rec_out_ready hold        +3.6        +0.1        +2.0        +0.1        +0.7        +0.0
rec_out_ready setup       +0.6        -0.2        -0.0        -0.0        -0.0        -0.0
cmd_in_data hold          +0.8        +0.1        +1.1        -0.1        +0.3        -0.1
res_in_data hold          +0.7        +0.0        +0.4        +0.0        +0.3        +0.0
rec_out_data late         +1.1        +1.1        +0.9        +0.9        +0.8        +0.8
Largest, every arc        6.3         1.1         4.6         0.9         3.8         0.8
========================  ==========  ==========  ==========  ==========  ==========  ==========

Every other arc moved by 0.4 ps at most. The clock-to-output arcs did not move,
and ``rec_out_data`` late at SS is now the largest difference. The script's
lines after the fix::

   readback arcs ss rec_out_ready    1 ports: setup 136.8 ps (Liberty -0.2), hold 118.4 ps (Liberty +0.1); netlist against DEF 0.0 ps
   readback arcs ss rst_n            1 ports: setup 103.4 ps (Liberty +0.0), hold 156.3 ps (Liberty +0.0); netlist against DEF 0.0 ps
   readback arcs ss rec_out_data*  112 ports: late 629.9 ps (Liberty +1.1), early 350.7 ps (Liberty -0.5); netlist against DEF 0.0 ps
   readback arcs tt rst_n            1 ports: setup 57.4 ps (Liberty -0.0), hold 128.5 ps (Liberty -0.0); netlist against DEF 0.0 ps
   readback arcs ff rst_n            1 ports: setup 30.9 ps (Liberty +0.1), hold 118.8 ps (Liberty -0.0); netlist against DEF 0.0 ps
   PASS readback arcs: largest gap between Liberty and routed design 1.1 ps (tolerance 3)

The LEF read back as in run 030 (``PASS readback lef: 347 pins``), and the
netlist with each SPEF gave the routed design's figures (0.0 ps).

What was not checked
--------------------

- The SDC step of the read-back did not run again. Both SDC files equal run
  030's, so its figures stand.
- The shift Liberty files were written with the same setting but not compared
  with the routed design, as in run 030. At SS their port arcs equal the func
  file's within 0.01 ps.
- The layout stages still time joint inputs together, so their repairs see the
  ``rst_n`` and ``rec_out_ready`` paths a few ps worse than sign-off does.
  That costs margin only, and the layout was not rebuilt.
- The view sessions ran with 4 threads, where the recipe gives the layout
  tool 8. The SDC, LEF and netlist came out equal to run 030's, but no Liberty
  file was written with both counts to compare.
- ``make views`` itself did not run in this build folder, because make would
  have redone the layout stages. A clean build runs the same sessions through
  the recipe.
