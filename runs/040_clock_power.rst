Run 040: clock power of release 1.1 by part of the tree
=======================================================

The clock takes 2.822 of the partial load's 5.749 mW (49%) and 3.844 of the
full load's 8.654 mW (44%), and the partial load's clock is 73% of the full
load's. This run splits that power by part of
the tree, by unit and by clock gate, counts the edges that reach registers
which then hold their value, and describes the tree that the tree builder made.
No RTL, constraint or layout changed.

The layout is a clean rebuild of the layout inputs of release 1.1 (commit
60b33f3), made at commit 051cb7b, which changes documents only. We read its
final DEF, netlist and the SS, TT and FF parasitics. The three loads were
simulated again by the power check with the scripts of this run's commit, and
its windows were kept. The check gives run 037's figures to the digit, so the
rebuild is taken to be release 1.1:

::

   power_loads: POWER workload 8.6543 mW (extracted wires; macros 2.9259 mW left out, 100.0% of pins annotated), window 779.50 to 3573.50 ns
   power_loads: POWER idle 0.6017 mW (extracted wires; macros 0.7734 mW left out, 100.0% of pins annotated), window 794.50 to 3794.50 ns
   power_loads: POWER partial 5.7493 mW (extracted wires; macros 2.3678 mW left out, 100.0% of pins annotated), window 8.50 to 1716.50 ns
   FAIL power_loads: full 8.654 mW, idle 0.602 mW (7.0% of full, limit 15%), partial 5.749 mW (66.4% of full, limit 50%), extracted

Method
------

- ``scripts/power.tcl`` with ``POWER_INSTANCES`` writes each instance's power
  as in run 019. A clock gate now also gets the internal power that goes with
  its gated clock output, found as the drop in its internal power when that
  pin is set still. The rest of its internal power is paid on every edge of
  the clock above it, open or closed. The check's output is unchanged.
- ``scripts/clock_power.py`` walks the clock from the ``core_clk`` port
  through buffers and gates. A gate with no gate above it is a unit gate (10),
  the others are fine gates (532). Buffers go to the part named by the nearest
  gate above them, except the six buffers that drive SRAM clock pins alone.
  Buffer rows hold internal and switching power, and a buffer's switching is
  that of the net it drives, wire and input pins included. Register clock pins
  hold the internal power of the pin. The 13 registers on the ungated clock
  take the median energy per transition of their cell, as in run 019.
- In each window the script also reads the rising edges of every gated clock
  and the changes of every register output. A register takes a new value in
  a cycle when its output changes after that cycle's clock edge. With
  ``--top 600`` it lists every gate.
- ``scripts/clock_levels.tcl`` writes every tree cell and clock pin with its
  depth, arrival and slew, one corner a session without derates, as the
  project's clock check times them. ``scripts/clock_levels.py`` adds the
  loads (SS parasitics and the pins' Liberty capacitance), the routed clock
  wire of the DEF and the largest load each cell could drive within 60 ps at
  SS, from the cell's output transition table at its own input slew.

Clock power by part of the tree
-------------------------------

=================================================  ================  =======  =======  ======
Part (mW)                                          Cells             Full     Partial  Idle
=================================================  ================  =======  =======  ======
Tree above every gate                              18 buffers        0.163    0.163    0.163
Unit trees, from a unit gate to the fine gates     273 buffers       1.046    0.838    0.000
Trees below the fine gates                         1,662 buffers     0.743    0.500    0.000
SRAM clock buffers                                 6 buffers         0.012    0.009    0.000
Unit gates, every edge                             10 gates          0.008    0.008    0.006
Fine gates, every edge                             532 gates         0.173    0.112    0.000
Gates, open edges (output arc and gated net)       542 gates         0.045    0.029    0.000
Register clock pins (internal)                     20,584 registers  1.537    1.047    0.016
Leakage of tree cells and gates                    2,501 cells       0.115    0.117    0.121
Clock                                                                3.844    2.822    0.306
Rest of the design                                                   4.811    2.928    0.295
Sum                                                                  8.6543   5.7494   0.6016
Power check                                                          8.6543   5.7493   0.6017
=================================================  ================  =======  =======  ======

The rows add up to the check's total within 0.0001 mW in every load, inside
the 0.001 mW we allowed. The SRAMs' own clock pins are in the macro figure,
which the check leaves out.

Clock power by unit, partial load (full load in brackets), mW. A buffer above
every gate counts with a unit when it feeds that unit alone and with the
shared trunk otherwise.

=============  ================  ================  ================  ===============  ===============  ================
Unit           Above the gates   Unit tree         Below fine gates  Gates            Register pins    Total
=============  ================  ================  ================  ===============  ===============  ================
angular        0.009 (0.009)     0.138 (0.084)     0.226 (0.138)     0.020 (0.012)    0.494 (0.329)    0.900 (0.585)
refs           0.016 (0.016)     0.318 (0.496)     0.140 (0.200)     0.089 (0.158)    0.167 (0.180)    0.809 (1.126)
recon          0.008 (0.008)     0.189 (0.190)     0.118 (0.213)     0.018 (0.019)    0.240 (0.406)    0.577 (0.842)
isp_seq        0.000 (0.000)     0.108 (0.108)     0.013 (0.013)     0.012 (0.012)    0.089 (0.089)    0.226 (0.225)
cmd            0.007 (0.007)     0.085 (0.090)     0.003 (0.005)     0.007 (0.008)    0.049 (0.055)    0.154 (0.167)
mip_ups        0.000 (0.000)     0.000 (0.043)     0.000 (0.144)     0.001 (0.009)    0.000 (0.377)    0.007 (0.579)
mip_mac        0.000 (0.000)     0.000 (0.029)     0.000 (0.013)     0.001 (0.006)    0.000 (0.053)    0.011 (0.110)
weights        0.013 (0.013)     0.000 (0.002)     0.000 (0.013)     0.000 (0.003)    0.000 (0.031)    0.014 (0.067)
mip_bdry       0.000 (0.000)     0.000 (0.004)     0.000 (0.003)     0.001 (0.001)    0.000 (0.010)    0.006 (0.024)
shared trunk   0.099 (0.099)     0.000 (0.000)     0.000 (0.000)     0.000 (0.000)    0.000 (0.000)    0.099 (0.099)
top            0.011 (0.011)     0.000 (0.000)     0.000 (0.000)     0.000 (0.000)    0.008 (0.008)    0.019 (0.019)
=============  ================  ================  ================  ===============  ===============  ================

Gates are the three gate rows together. Totals include the SRAM buffers (refs
0.009, weights 0.000 partial) and the leakage of each unit's tree cells (refs
0.071, angular 0.013). In the idle load only the tree above every gate
(0.163 mW), the unit gates' every-edge power (0.006 mW), the ungated registers
(0.016 mW) and the leakage run.

The refs unit trees are the largest entry of the full load's table. They sit
below ``u_refs.u_gate_unit`` and ``u_refs.u_gate_store``, and every open edge
of the store gate reaches the 320 sample gates below it. Those gates take
0.125 of the refs gates' 0.137 mW of every-edge power in the full load and
0.061 of 0.076 mW in the partial load.

Edges delivered for nothing
---------------------------

A gate's edge is wasted when no register below it takes a new value in that
cycle. Its price is the power of the segment below the gate (its own open-edge
power, the buffers down to the next gates, those gates' every-edge power and
the clock pins of the registers right below it) divided by its open edges.
Shares are of the window's cycles (2,795 full, 1,709 partial, 3,001 idle).

==========================  =====================  =====================  ========================
Unit gate                   Open / loads, full     Open / loads, partial  Wasted mW, full / partial
==========================  =====================  =====================  ========================
``u_cmd.u_unit_gate``       100.0% / 6.9%          95.1% / 4.7%           0.129 / 0.125
``u_isp_seq.u_unit_gate``   99.9% / 18.0%          99.8% / 20.1%          0.147 / 0.144
``u_recon.u_unit_gate``     100.0% / 68.4%         99.3% / 64.8%          0.079 / 0.086
``u_refs.u_gate_unit``      23.0% / 23.0%          29.6% / 26.8%          0.000 / 0.016
``u_refs.u_gate_store``     55.4% / 55.3%          27.1% / 23.8%          0.000 / 0.032
``u_angular.u_gate_unit``   31.7% / 31.7%          51.8% / 51.8%          0.000 / 0.000
``u_mip_ups.u_unit_gate``   31.4% / 27.8%          0.0% / 0.0%            0.006 / 0.000
``u_mip_mac.u_unit_gate``   11.7% / 11.7%          0.0% / 0.0%            0.000 / 0.000
==========================  =====================  =====================  ========================

The cmd, isp_seq and recon unit clocks run in nearly every cycle of both loads
for work in a fifth or less of them (cmd, isp_seq) or two thirds (recon). The
angular and refs unit gates open almost only when something below them loads.
Their segments cost 0.157 mW (angular) and 0.164 plus 0.259 mW (refs) in the
partial load, but by this count none of it is wasted.

Fine gates with the most wasted power in the partial load (full load in
brackets). For a group of gates the shares are means and the powers are sums.

=========================================  =====  ===============  ===============  ===============
Gate                                       Gates  Open / loads     Segment mW       Wasted mW
=========================================  =====  ===============  ===============  ===============
``u_angular.u_gate_tap``                   1      26.7% / 17.7%    0.166 (0.111)    0.056 (0.015)
``u_refs.u_store.g_line[].u_gate_top``     128    1.3% / 0.8%      0.081 (0.208)    0.025 (0.006)
``u_angular.u_gate_filter``                1      26.7% / 22.8%    0.168 (0.109)    0.024 (0.002)
``u_recon.u_ang_head_gate``                1      26.7% / 15.9%    0.045 (0.031)    0.018 (0.000)
``u_angular.g_segment[].u_gate_left``      8      1.8% / 1.2%      0.050 (0.032)    0.017 (0.001)
``u_recon.u_res_head_gate``                1      26.7% / 20.2%    0.071 (0.146)    0.017 (0.008)
``u_angular.u_gate_pdpc``                  1      26.7% / 18.1%    0.046 (0.031)    0.015 (0.001)
``u_angular.u_gate_pdpc_terms``            1      5.1% / 1.3%      0.020 (0.012)    0.015 (0.002)
``u_refs.u_gate_snapshot_low``             1      9.3% / 6.7%      0.051 (0.033)    0.015 (0.000)
``u_angular.u_gate_out``                   1      26.7% / 18.7%    0.046 (0.031)    0.014 (0.000)
=========================================  =====  ===============  ===============  ===============

Totals, mW:

========================================================================  =====  =======  =====
Wasted                                                                    Full   Partial  Idle
========================================================================  =====  =======  =====
Segments below unit gates, nothing below loads                            0.362  0.403    0.000
Segments below fine gates, nothing below loads                            0.055  0.290    0.000
Root segment (tree above every gate), nothing anywhere loads              0.000  0.000    0.186
Register pins whose register holds while another of the same gate loads   0.905  0.555    0.000
Total                                                                     1.322  1.248    0.186
Share of the clock                                                        34.4%  44.2%    60.5%
========================================================================  =====  =======  =====

Counting every register pin on its own, 1.045 of the full load's 1.537 mW of
register clock pins and 0.844 of the partial load's 1.047 mW are paid on edges
after which the register holds its value. In the partial load angular alone
pays 0.390 of its 0.494 mW this way, recon 0.182 of 0.240 and refs 0.133 of
0.167.

The tree
--------

Every tree cell is SLVT. Cells by depth from the root (the root buffer is
depth 1, a clock pin counts one more than the cell that drives it):

=========  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Cell       Count  1    2    3    4    5    6    7    8    9    10
=========  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
BUFx4      853    0    0    1    0    3    36   72   87   652  2
BUFx8      464    0    1    0    3    8    38   21   82   309  2
BUFx12     129    0    0    0    0    3    2    3    24   97   0
BUFx16f    513    1    2    2    6    9    24   16   280  168  5
ICGx2      542    0    1    3    4    7    17   280  229  0    1
=========  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Levels at SS. Load is the driven net's parasitic capacitance and input pins.
The ratio is the load over the largest load that keeps the cell's output
transition within 60 ps at its own input slew.

=====  =====  ==============  ==========  ===========  =============  =======
Depth  Cells  Input arrival   Fanout      Load fF      Load ratio     Wire um
              ps              mean / max  mean / max   mean / max
=====  =====  ==============  ==========  ===========  =============  =======
1      1      28.0            4.0 / 4     33.8         0.47           174
2      4      66.5 to 69.2    1.5 / 2     6.6 / 9.4    0.15 / 0.21    100
3      6      86.7 to 97.7    2.2 / 5     15.2 / 42.6  0.36 / 0.58    471
4      13     113.6 to 131.1  2.3 / 7     10.0 / 35.4  0.21 / 0.48    566
5      30     136.5 to 161.2  3.9 / 10    12.4 / 31.0  0.32 / 2.48    1,580
6      117    159.3 to 225.7  3.4 / 14    9.6 / 41.7   0.25 / 0.78    2,400
7      392    176.9 to 258.9  2.2 / 43    5.7 / 62.0   0.28 / 0.85    5,206
8      702    208.4 to 283.5  7.1 / 64    12.6 / 47.7  0.31 / 0.67    35,175
9      1,226  236.1 to 267.8  13.4 / 53   13.5 / 39.2  0.37 / 0.69    50,735
10     10     259.9 to 273.4  18.7 / 41   15.0 / 27.4  0.29 / 0.40    358
=====  =====  ==============  ==========  ===========  =============  =======

The clock nets carry 29.55 pF at SS, 16.64 pF of it wire and 12.91 pF input
pins. By cell, the mean load ratio is 0.31 for BUFx4, 0.46 for BUFx8, 0.48 for
BUFx12, 0.27 for BUFx16f and 0.27 for ICGx2. 498 of the 513 BUFx16f drive less
than half of what 60 ps allows. The one cell over its limit is
``u_weights.u_unit_gate`` (ICGx2, 28.2 fF against 11.4 fF), whose output slew
is 151 ps at SS. It drives the three weight gates, one buffer and the four
SRAM clock buffers.

Routed clock wire by layer, from the DEF (2,502 nets, um):

======  =====  ======  =====  ======  ======  ======  ======
Depth   M2     M3      M4     M5      M6      M7      Total
======  =====  ======  =====  ======  ======  ======  ======
1 to 7  247    591     1,005  1,159   3,940   3,553   10,497
8       865    1,832   1,736  3,550   6,222   20,970  35,175
9       2,820  11,206  7,159  8,733   6,010   14,806  50,735
10      25     63      79     53      83      54      358
port    0      0       0      0       15      77      93
All     3,957  13,693  9,979  13,496  16,270  39,462  96,857
======  =====  ======  =====  ======  ======  ======  ======

Nets driven from depths 8 and 9, which are the fine gates and the leaf buffers
below them, hold 86 mm of the 97 mm. The six SRAM clock buffers stand beside
their macros (15 um of wire).

Limits of the tree
------------------

Arrivals at the 20,590 register and SRAM clock pins, counted from the
``core_clk`` port without derates:

======  =========  ========  ====================  ===================
Corner  Insertion  Skew      Worst clock-pin slew  SRAM pin arrivals
======  =========  ========  ====================  ===================
SS      314.2 ps   59.8 ps   63.5 ps               288.6 to 294.7 ps
TT      245.1 ps   51.8 ps   55.6 ps               213.8 to 221.2 ps
FF      208.2 ps   47.9 ps   52.5 ps               173.0 to 183.3 ps
======  =========  ========  ====================  ===================

Insertion and skew equal run 037's clock check at all three corners. The
latest pin is ``u_refs.left_corner[6]`` at SS (``left_corner[0]`` at TT and
FF), the earliest ``rst_refs`` at every corner. The worst slew is at
``u_angular.g_segment[5].above_value[29]/CLK`` at every corner, one of 24 pins
of a BUFx12 leaf net, whose other pins are below 51 ps. The slew hardly falls
at FF, so it is set by that net's wire. Sign-off reported 54.8 ps for the
worst clock-pin slew in run 037. We did not trace the difference from our
63.5 ps.

Which limit each part of the tree is built for:

- Depths 1 to 6 (171 cells, 32 gates). Large buffers over long M6 and M7
  wire, loaded at a fifth to a half of what the slew allows, so no limit is
  near them. The spread of arrivals at the fine gates (176.9 to 258.9 ps at
  depth 7) is taken up by unequal depth below.
- Depths 7 to 10 (2,330 cells). The fine gates and the leaf clusters. A leaf
  buffer at depth 9 drives 13 pins on average (53 at most), and the nets at
  depths 8 and 9 hold 86 mm of wire. These cells too are loaded at about a
  third of the slew limit. These levels carry the 60 ps clock-pin slew, but
  no cluster is sized up to it, and the one pin over it owes its slew to a
  long branch of wire.
- Insertion and skew. 314.2 ps of 350 ps and 59.8 ps of 80 ps at SS leave 36
  ps and 20 ps, so neither limit is reached.
- SRAM clock pins. Each macro has its own BUFx4 (depth 6 for the weights, 8
  for the line buffers). At SS the weight macros' pins reach 57.6 to 58.5 ps
  of slew and the line buffers' 54.9 to 55.2 ps. After the one register pin
  above, the four weight pins are the nearest of all clock pins to the limit,
  because their buffers hang on the overloaded ``u_weights.u_unit_gate``.
  They arrive 20 to 26 ps before the latest register pin, so they do not set
  the insertion.

Leakage and the scan wire
-------------------------

Leakage by Vt at TT, from the full load's instance file, in mW (cells without
fill, taps and decaps):

=====  =======  =========  =============  ===========  ===========  ======
Vt     Cells    Registers  Clock buffers  Clock gates  Other cells  Total
=====  =======  =========  =============  ===========  ===========  ======
LVT    42,447   0.0592     0              0            0.0181       0.0773
RVT    62,380   0          0              0            0.0058       0.0058
SLVT   17,878   0          0.0973         0.0182       0.1401       0.2556
All    122,705  0.0592     0.0973         0.0182       0.1640       0.3388
=====  =======  =========  =============  ===========  ===========  ======

SLVT is 14.6% of the cells and 75% of the leakage. The clock's SLVT buffers and
gates leak 0.115 mW, a fifth of the idle load.

The chains have 20,566 flop-to-flop links of 101.0 mm between the placement
origins of the flops (run 037 gives 101.1 mm at the tree stage). Every
register output drives its link in functional operation. We priced the link
at 0.173 fF/um, the platform's signal wire capacitance, plus the 0.611 fF
scan input, at 0.7 V and each output's own change rate in the window. This
estimate gives 0.110 mW in the full load (0.045 mW of it the scan inputs),
0.050 mW in the partial load and 0.000 mW in the idle load. The 36 mm of
wire added since release 1.0 would be about 0.023 mW of the full load and
0.011 mW of the partial load. The 1,556 buffers whose loads are scan inputs
alone take 0.023, 0.011 and 0.000 mW.

Findings
--------

- In the partial load 1.248 mW of the 2.822 mW clock, 21.7% of the load,
  is paid for edges delivered for nothing. 0.693 mW goes to segments below
  gates that open while nothing below them loads, 0.355 mW of it below the
  cmd, isp_seq and recon unit gates. The other 0.555 mW is register clock
  pins that are clocked while another register of the same gate loads:
  angular 0.264, recon 0.136 and refs 0.104 mW.
- The full load wastes 1.322 mW the same way. Removing all the waste in both
  loads would give (5.749 - 1.248) / (8.654 - 1.322) = 61.4%, so this alone
  does not reach 50%.
- Power that is not wasted by this count is still large where one gate opens
  a wide segment for a few loads. The refs store gate opens 0.259 mW of
  segment in the partial load, with 320 sample gates below it, while a top
  sample gate opens in 1.3% of cycles on average.
- The tree is built with much stronger buffers than its slew needs, and 89%
  of its wire lies in the nets at depths 8 and 9. With 16.6 pF of clock wire
  against 12.9 pF of pins, the tree's switching depends more on the length of
  the leaf nets than on the buffers' size.
- The idle load pays 0.306 mW of clock, of which 0.163 mW is the tree above
  every gate and 0.121 mW the tree cells' leakage.

Not checked
-----------

- Waste is priced at each segment's mean energy per open edge. Edges that
  load and edges that do not are taken to cost the same.
- A register that is loaded with the value it holds counts as taking no new
  value, since its output does not change.
- The gates' every-edge power is their internal power with the gated clock
  output set still. The Liberty arcs of ``ICGx2`` depend on the states of the
  enable and output pins, which the still setting also changes.
- The load limit uses the driving cell's transition table. The wire's own
  slew degradation to the far pins is not in it.
- The scan wire figures are estimates from flop positions, not from the
  routed nets, which are shared with the functional loads.
- Leakage depends on the cells' states. It is 0.115, 0.117 and 0.121 mW for
  the tree cells in the three loads.

Commands, with ``R`` the rebuild's folder and ``M`` this run's folder. Each
instance run took about 7.7 minutes and 3 GB on one thread. The instance run
of the partial load read a window cut from the check's full dump by
``scripts/vcd_window.py`` with the check's own edges (8.5 to 1716.5 ns),
byte for byte the check's own window file::

   CHECKS_DIR=$M/checks FINAL_NETLIST=$R/final/huanuco_ipr.v FINAL_DEF=$R/final/huanuco_ipr.def \
     SPEF_DIR=$R/final/spef scripts/power_loads.sh
   FINAL_DEF=$R/final/huanuco_ipr.def SPEF_DIR=$R/final/spef POWER_LOAD=partial \
     POWER_VCD=$M/partial.vcd POWER_INSTANCES=$M/partial.instances \
     openroad -exit -no_init -no_splash -threads 1 scripts/power.tcl
   CLOCK_CORNER=SS CLOCK_LEVELS=$M/levels_SS.txt FINAL_DEF=$R/final/huanuco_ipr.def \
     SPEF_DIR=$R/final/spef openroad -exit -no_init -no_splash scripts/clock_levels.tcl
   scripts/clock_power.py $R/final/huanuco_ipr.v $R/final/huanuco_ipr.def \
     workload=$M/workload.instances,$M/checks/power/workload.vcd,8.6543 \
     partial=$M/partial.instances,$M/partial.vcd,5.7493 \
     idle=$M/idle.instances,$M/checks/power/idle.vcd,0.6017
   scripts/clock_levels.py $R/final/huanuco_ipr.def $M/levels_SS.txt $M/levels_TT.txt \
     $M/levels_FF.txt --spef $R/final/spef/ss.spef --cells $M/tree_cells_SS.txt --lib SS_LIB ...

``--lib`` is given once for every SS library of the kit and for the two SRAM
libraries. ``--cells`` writes every tree cell's load, limit and ratio.
