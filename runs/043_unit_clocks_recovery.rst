Run 043: unit clocks, LVT tree cells and the recovery stage together
====================================================================

The second attempt at cutting the clock power by a third puts every change that runs 040 to 042 justified into
one build: the narrowed unit enables of cmd, isp_seq and recon (specification,
Unit clocks of cmd, isp_seq and recon, commits a9573ba and 8db7ee2), the LVT
step of the tree stage and the stage hold margins of run 041, and the new
recovery stage, which moves SLVT logic cells to LVT on the routed design where
the routed slack keeps 10 ps at every corner. It was built with
``make all equivalence`` in a build folder of its own from the working tree
that then became commits 8db7ee2 and 426144b, followed by the recovery stage,
the power check and the clock check.

Results
-------

Synthesis gave 104,686 cells. Both equivalence jobs passed (exit 0), the
RTL against the synthesized netlist and that netlist against the placed one.
The enables of the three unit gates keep 166.5 (cmd), 117.9 (isp_seq) and
70.7 ps (recon) of setup slack at SS on the routed design with the flow's
extraction. The recovery stage moved 11,373 of 14,692 SLVT logic cells to
LVT and took 3,278 back, so the SLVT share fell from 12.3% to 3.2%; its
report gives leakage at TT from 255.1 to 166.7 uW, with the worst setup at SS
from 1.3 to 1.2 ps and hold at FF at 12.0 ps.

::

   Recovery: Vt swap: 11373 of 14692 SLVT cells to LVT, 3278 taken back
   Recovery: after        setup SS    1.2 ps  hold FF   12.0 ps  leakage  166.73 uW  total  113.059 mW
   FAIL power_loads: full 8.285 mW, idle 0.418 mW (5.0% of full, limit 15%), partial 5.405 mW (65.2% of full, limit 50%), extracted
   FAIL clock_tree SS: insertion 363.1 ps (limit 350), skew 69.9 ps (limit 80)

The first routed run of the recovery stage stopped on its own check: the worst
setup path at SS, with no cell of its own swapped, read 1.2 ps after the new
extraction against 1.3 ps before. The stage now allows 0.5 ps for that
settling.

Clock power
-----------

``scripts/clock_power.py`` on this layout's partial window (run 040's method):

==================================  ==============  ==============
Part, partial load (mW)             Release 1.1     Attempt 2
==================================  ==============  ==============
Tree above every gate               0.163           0.190
Unit trees                          0.838           0.556
Trees below the fine gates          0.500           0.457
SRAM clock buffers                  0.009           0.009
Gates, every edge                   0.120           0.082
Gates, open edges                   0.029           0.025
Register clock pins                 1.047           0.944
Leakage of tree cells and gates     0.117           0.045
Clock                               2.822           2.309
Rest of the design                  2.928           3.096
Partial load                        5.749           5.405
==================================  ==============  ==============

The clock fell by 0.513 mW (18%), most of it in the unit trees of cmd,
isp_seq and recon (0.382 to 0.110 mW), the registers' pins below them and the
tree's leakage. The rest of the design rose by 0.168 mW. The layout holds
3,850 hold buffers against 2,275 (1,372 of them on shift paths alone, against
996), from the raised routed margin and the LVT step, and a new placement of
the changed netlist with 8.6 mm more clock wire (99.6 against 91.0 mm in the
builder's summary). The full load came to 8.285 mW and idle to 0.418 mW.

Insertion over the limit
------------------------

The clock check failed at SS: insertion 363.1 ps against 350 ps, at
``u_angular.g_segment[7].above_value[71]``. The new netlist's tree came out
later than release 1.1's before any LVT cell (the builder's latency 286.1 to
317.8 ps against 263.0 to 296.3 ps), and its latest register set the LVT
step's bound at 353.0 ps on placement estimates, which routing then passed by
10 ps. The step now also keeps every register under 330 ps. On the same
placement, routed through the routed rounds:

===========================  =================  ============  =================
Tree stage                   LVT cells          SS insertion  SS skew
===========================  =================  ============  =================
No LVT step                  0 of 2,392         330.8 ps      56.2 ps
Bound 330 ps                 816 of 2,392       338.4 ps      54.4 ps
Bound from the latest only   1,674 of 2,392     363.1 ps      69.9 ps
===========================  =================  ============  =================

With the bound, FF and TT read 221.5 / 38.6 ps and 263.0 / 44.5 ps. The
release build of run 044 takes this setting. It moves half as many tree cells
as this run, so its clock leakage lies between the two.

Not checked here
----------------

Sign-off was not run on this layout, nor the scan shift, the reset check or
the gate rules. Power was not measured on the bounded variant, whose layout is
the one that run 044 rebuilds.
