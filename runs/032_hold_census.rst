Run 032: hold buffers of run 029's layout, counted and traced
=============================================================

Run 029's layout holds 15,285 hold buffers, and 12,700 of them serve scan
inputs alone. This run measures where they come from. Nothing in the flow was
changed. Every figure below comes from the build folder of run 029 (commit
b02623d), read only, at the FF corner, unless a row says otherwise.

The measurements were made with three scripts:

- ``scripts/hold_census.tcl`` times every endpoint of a database for hold,
  once for each parasitic source it is given (placement estimate, global
  routing estimate, or a SPEF file), and can take apart the worst hold path of
  every scan input.
- ``scripts/hold_buffers.tcl`` follows every hold buffer of a database
  forward and backward through buffers and inverters to its real loads and
  driver, and counts the cells.
- ``scripts/hold_census.py`` reads the stage logs and netlists of the build
  folder and the tables of the two scripts, and prints every figure here.

The Tcl scripts ran on the rebuilt tree stage (below), once with the derates
and once without, on ``final/huanuco_ipr.odb`` with the placement estimate and
``final/spef/ff.spef``, and on ``layout/4_route.odb`` with the placement and
global routing estimates and ``layout/5_final.spef``. A second pass of all of
them with the committed scripts gave the same output.

The layout tool names each hold buffer it inserts ``hold<N>``, so the stage
netlists (``layout/*.v``) show which stage inserted each one.

Hold buffers by stage
---------------------

=========  ========================  ========  ==============  ========
Stage      Endpoints found           Inserted  New in netlist  In final
=========  ========================  ========  ==============  ========
3_cts      8,543, then 111           10,221    10,214          10,214
4_route    1,499, then 55 and 1      3,049     3,049           3,049
6_eco      88                        2,003     2,003           2,003
6_2_eco    none (28 padded)          13        13              13
6_3_eco    none (10 padded)          6         6               6
Total                                15,292                    15,285
=========  ========================  ========  ==============  ========

The endpoint and buffer counts are the ``RSZ-0046`` and ``RSZ-0032`` lines of
each stage's log; "padded" is the ``RSZ-9495`` count. Seven of the tree stage's
buffers were gone before its database was written, taken by the setup repair
that follows hold repair there. No hold buffer was removed after that.

The final layout has 140,126 standard cells without fill (19,569.6 um2):
119,285 logic and tree cells (18,215.2 um2), 15,285 hold buffers
(1,192.4 um2) and 5,556 taps (162.0 um2). Fill and decap add 138,237 cells
(13,274.2 um2). The hold buffers are 10.9% of the cells and 6.1% of the area
without fill. 12,607 are ``BUFx2_ASAP7_75t_R`` and 2,678 ``BUFx4_ASAP7_75t_R``.

What the hold buffers serve
---------------------------

``scripts/hold_buffers.tcl`` on ``final/huanuco_ipr.odb``:

=====================  ===========  ===========  ==========  ======
Loads reached          From a flop  From a port  From logic  Total
=====================  ===========  ===========  ==========  ======
Scan inputs only       12,643       57           0           12,700
Functional inputs      644          531          1,115       2,290
Scan and functional    293          0            0           293
Output ports only      2            0            0           2
=====================  ===========  ===========  ==========  ======

The 57 scan buffers driven by a port stand behind the 16 ``scan_in`` ports.
The 293 mixed buffers sit on a flop's QN net before it splits into the next
SI and functional loads. The functional and mixed buffers reach 2,319 D pins,
351 logic inputs and 80 SRAM pins.

===========  ==========  ==========  =====  ===============
Stage        Scan only   Functional  Mixed  Output port only
===========  ==========  ==========  =====  ===============
3_cts        8,728       1,351       135    0
4_route      2,260       658         129    2
6_eco        1,698       276         29     0
6_2_eco      8           5           0      0
6_3_eco      6           0           0      0
===========  ==========  ==========  =====  ===============

Why the shift paths miss hold at the tree
-----------------------------------------

The tree stage was rebuilt up to its hold repair. A copy of ``flow/cts.tcl``
ending before its ``TIMING REPAIR`` section, followed by ``write_db``, ran on
run 029's ``layout/2_2_place.odb`` with 4 threads, where run 029 had 8. The
tree builder reported exactly what run 029's log shows (1,709 leaf buffers,
latency 266.4 to 293.0 ps, skew 26.6 ps, 101,995 um of wire), and every one of
the 20,584 flops sits on the leaf net of the same name as in run 029's
``layout/3_cts.v``. The placement of the tree's buffers was not compared.
``scripts/hold_census.tcl`` then timed that database at FF alone with the
placement estimate. It found 8,542 endpoints under the 10 ps margin, against
the 8,543 that the tree stage's repair found at three corners.

The tree has 1,613 leaf nets that drive flops, with 12.8 flops on a leaf on
average (median 10, at most 53). There are 542 clock gates. 541 of them are
the nearest gate above some flop, and 13 flops have no gate above them. Of the
20,568 chain steps from one flop to the next, 15,448 change leaf. 679 of those
stay under the same clock gate, and 14,769 pass to another gate.

============  ======  =======  ========  ==========  =====  =====
Scan step     Paths   Below 0  Below 10  Mean slack  P1     Min
============  ======  =======  ========  ==========  =====  =====
Same leaf     5,120   0        0         +23.3       +14.3  +13.3
Same gate     679     1        11        +23.5       +8.6   -3.3
Other gate    14,769  1,397    7,738     +11.5       -8.3   -20.9
From scan_in  16      16       16        -27.5       -36.3  -36.3
============  ======  =======  ========  ==========  =====  =====

Slacks in ps. Each scan path's slack was taken apart from its worst hold path
(the parts add up to the slack exactly):

===============================  =========  =========  ==========
Part, mean in ps                 Same leaf  Same gate  Other gate
===============================  =========  =========  ==========
Launch early minus capture late  -26.2      -25.9      -26.1
of which nominal skew            0.0        0.0        0.0
Common-path credit               +25.8      +21.8      +13.4
Clock to QN                      +36.1      +36.8      +36.4
Wire, QN to SI                   +1.9       +4.9       +1.7
SI hold time of SDFH             -6.3       -6.1       -6.0
Uncertainty                      -8.0       -8.0       -8.0
Slack                            +23.3      +23.5      +11.5
===============================  =========  =========  ==========

The nominal skew is the mean of each flop's early and late arrival, launch
minus capture. It is zero on average in every class (standard deviation 3.4 ps
between gates), so the tree itself is balanced. What separates the classes is
the spread between early and late clock arrival (26 ps at a mean latency of
177 ps), which the timer credits back only over the part of the clock path
that is common to both flops. A shift path between flops under different gates
keeps about 12.7 ps of that spread, which leaves it a mean slack of 11.5 ps,
just above the 10 ps margin. Half of those paths fall below the margin.

The same database timed with the derates for variation set to 1.0 (the
``HOLD_DERATE`` option, a measurement only, since sign-off times with them)
has 764 scan inputs under 10 ps instead of 7,765, and 22 under 0 ps instead of
1,414. An early-late spread of 8.5 ps remains without derates.

Hold slack before repair, in 2 ps bins with the tail under -24 ps merged:

==============  =========  =========  ==========  ======  ======
Slack, ps       Same leaf  Same gate  Other gate  All SI  Non-SI
==============  =========  =========  ==========  ======  ======
-38 to -24      0          0          0           13      157
-24 to -20      0          0          1           3       24
-20 to -18      0          0          4           4       52
-18 to -16      0          0          5           5       45
-16 to -14      0          0          17          17      20
-14 to -12      0          0          24          25      16
-12 to -10      0          0          45          45      0
-10 to -8       0          0          66          66      0
-8 to -6        0          0          170         170     1
-6 to -4        0          0          244         244     3
-4 to -2        0          1          346         347     14
-2 to 0         0          0          475         475     32
0 to 2          0          0          630         630     74
2 to 4          0          0          926         926     106
4 to 6          0          2          1,365       1,367   76
6 to 8          0          3          1,765       1,768   75
8 to 10         0          5          1,655       1,660   82
10 to 12        0          34         1,383       1,417   105
12 to 14        25         67         1,093       1,185   134
14 to 16        767        69         951         1,787   156
16 to 18        972        67         693         1,732   215
18 to 20        583        64         549         1,196   210
20 and more     2,773      367        2,362       5,502   40,213
==============  =========  =========  ==========  ======  ======

"All SI" includes the 16 paths from ``scan_in``. The non-SI endpoints under
10 ps are 733 D pins and 44 SRAM pins. The final layout follows the same
split: no same-leaf scan input has a hold buffer, 55 of 679 same-gate inputs
have one (56 buffers), and 10,580 of 14,769 other-gate inputs have 12,880
buffers, at most 4 in front of one input.

Estimate against extraction
---------------------------

Each endpoint's hold slack at FF was taken with the placement estimate and
with the extraction on the same database, and with the global routing
estimate where the database keeps its routes. A positive difference means
that the estimate promised more slack than the extraction gives.

==================================  =====  =====  =====  =====  =====  =====  =====
Estimate minus extraction, ps       Mean   SD     P1     P5     P95    P99    Max
==================================  =====  =====  =====  =====  =====  =====  =====
Final, placement, SI                -1.23  3.72   -13.4  -7.95  +3.58  +8.74  +20.4
Final, placement, SI under 30 ps    -0.62  2.69   -8.63  -5.26  +3.41  +8.19  +16.7
Final, placement, D                 -3.95  8.69   -32.6  -18.0  +8.44  +15.4  +33.4
Final, placement, D under 30 ps     -0.93  5.11   -10.9  -10.2  +7.09  +12.8  +29.2
Routed, global routing, SI          -0.71  4.12   -17.2  -8.50  +4.88  +10.2  +25.5
Routed, global routing, SI < 30 ps  -0.26  3.10   -10.7  -5.38  +4.52  +9.27  +25.5
Routed, global routing, D           -0.23  6.80   -20.1  -12.9  +10.4  +17.0  +62.0
Routed, global routing, D < 30 ps   +1.05  5.27   -11.1  -6.89  +11.3  +13.8  +21.4
==================================  =====  =====  =====  =====  =====  =====  =====

"Final" is ``final/huanuco_ipr.odb`` against ``final/spef/ff.spef``. "Routed"
is ``layout/4_route.odb``, whose global routes the estimate could still read,
against ``layout/5_final.spef``, the extraction of the same wires. "Under
30 ps" keeps the endpoints whose extracted slack is under 30 ps. The
placement estimate on ``4_route.odb`` gives nearly the figures of the final
database (SI mean -1.20, P99 +8.66). The SI differences in the other
direction, down to -84 ps, all fall on inputs with 25 ps or more of extracted
slack (121 inputs under -15 ps).

Clock arrivals at the flops:

=============================================  =====  =====  =====  =====
Estimate minus extraction, ps                  Mean   SD     P1     P99
=============================================  =====  =====  =====  =====
Final, placement, late arrival                 +0.21  5.83   -16.7  +10.5
Routed, global routing, late arrival           +22.7  5.74   +15.4  +39.8
Final, placement, launch minus capture         -0.04  2.83   -8.89  +10.1
Routed, global routing, launch minus capture   -2.92  3.92   -18.0  +8.99
Tree before repair against final, other gate   +0.01  3.29   -9.67  +11.2
Tree before repair against final, same leaf    -0.16  0.74   -1.55  +2.13
=============================================  =====  =====  =====  =====

Launch minus capture is the launch flop's early clock arrival minus the
capture flop's late one, over the 20,568 scan steps between flops. The last
two rows compare that difference on the rebuilt tree, on the placement estimate, with that of the
final layout on its extraction. This is how far the tree stage's view of the
clock was off at the end. Within one leaf it stays within about 2 ps, and
between gates the P99 is 11.2 ps.

Hold margins per stage
----------------------

For scan inputs near the limit, the placement estimate is optimistic by
8.2 ps at the 99th percentile and by 16.7 ps at worst. The global routing
estimate is optimistic by 9.3 ps and 25.5 ps. The 10 ps margin therefore
covers the estimate's error on 99% of scan inputs at the tree and after
global routing. The routed rounds work on extraction, so they need no margin
for it.

The margin is still what makes the count large. Before repair, 1,414 scan
inputs miss 0 ps and 7,765 miss 10 ps. The routed round ``6_eco`` was given
88 endpoints under 10 ps (83 of them SI) on ``5_final.spef``, yet its
buffers sit in front of 1,722 scan inputs. 1,639 of those already had 10 ps
or more on those wires (the 1,722 had 14.3 ps on average). The layout tool's log does not say why.
The tree stage likewise buffered 8,376 scan inputs, 619 of them already at
10 ps or more.

Scan order by clock leaf, runs 002 to 009
-----------------------------------------

Run 002 (commit 72e66fb) reordered each chain once the tree was built, before
hold repair. Each chain kept its flops and its strip, took them leaf by leaf
with the leaves of one parent buffer together, and removed buffers that only
served the old order. Changes of leaf fell from 15,719 to 2,718 and hold
buffers at the tree from 12,350 to 1,874. Run 005 carried the order into a
whole flow on other RTL, with 2,391 changes of leaf and 2,373 hold buffers at
the tree.

Commit 688d1c7 took it out together with the SRAM clock leaf choice of
run 003, because global routing overflowed the north-east corner in run 006
(21% of the die) and run 008 (20%), where run 007 without both had 15%. Run
009 started from run 008's placement with neither change and got 15% again.
That shows that the two changes together made the overflow on that placement.
It does not show which of them did:

- No run kept the order without the SRAM leaf choice, or the other way round.
- The order's own wire length and routing demand were never measured.
- Run 005 had the order and a first SRAM leaf choice on RTL dc1b9e0, and its
  first global route had 14% of the die over capacity, close to run 007's 15%.
- The SRAM leaf choice came back in commit 87253ef, with a clock buffer of
  its own for each SRAM since commit a2c1fc3. Run 029's layout has it and
  routed with no violation.

This run measured no routing.

What was not measured
---------------------

- The tree was rebuilt with 4 threads instead of 8. Its leaves match run
  029's by name for every flop, and the tree builder's report is the same,
  but the positions of the tree buffers were not compared.
- The slack before repair is from a session of the FF corner alone. The
  repair itself reported a worst slack of -37.4 ps where this session gives
  -36.3 ps.
- Estimates were compared with the flow's own extraction, not with
  sign-off's.
- The estimate at the tree stage was compared with extraction on the clock
  side only. Its data paths were changed by the repairs that followed.
- About 8.5 ps of the early-late clock spread remains without derates. Where
  it comes from was not traced.
- Why ``6_eco`` buffered scan inputs that already had more than 10 ps is not
  known.
- No run tested the scan order alone for global-route overflow.
