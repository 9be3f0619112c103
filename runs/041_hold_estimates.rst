Run 041: hold estimates against sign-off's extraction
=====================================================

Release 1.1 signs off with +7.0 ps of hold at FF (runs 037 to 039), where
release 1.0 had +9.9 ps, although every stage that repairs hold aims at 10 ps.
This run measures, on one routed layout, how far each repairing stage's view
of hold slack lies from sign-off's, and derives the margin that each stage
should repair to. Nothing in the flow was changed.

The layout is a clean build of release 1.1's layout inputs
(``build/final/huanuco_ipr.odb``), with the flow's own extraction of it
(``final/spef/ff.spef``) and sign-off's extraction of the same layout (the FF
parasitics that sign-off's slack group writes). Sign-off's slack group read
+6.954 ps of hold and +29.2 ps of setup on it in the functional mode, the
figures of run 037.

Method
------

- ``scripts/hold_estimates.tcl`` times the hold slack of every endpoint at FF
  with one source of parasitics: the placement estimate, the global routing
  estimate (the database is routed again in the session), or a SPEF file. It
  loads the design in one of two ways. A sign-off session reads FF alone, the
  parasitics before the constraints, and holds ``scan_en`` as the mode does.
  A repair session (``HOLD_VIEW=flow``) goes through ``flow/setup.tcl`` as the
  tree, route and ECO stages do, with three corners, the constraints first and
  ``scan_en`` free.
- ``scripts/hold_estimates.py`` joins the tables by endpoint against a
  reference table and prints the error of each source, the error from one
  stage to the next, and what sign-off would read for a range of margins at
  the last stage.

The reference is sign-off's extraction timed in a sign-off session. A positive
error is slack that the stage sees and sign-off does not. The figures below
keep the 19,335 endpoints under 30 ps in the reference, since repair works
only near its margin. The repair sessions also time the 21,126 scan enable
pins, which sign-off holds constant, and these are left out.

Each session ran in the layout tool with one thread and took about a minute.

Reproducing sign-off
--------------------

The sign-off session on sign-off's extraction reads +7.462 ps at the same
endpoint as sign-off, ``u_recon.g_store[0].entry[52]$_DFF_P_/SI`` from
``scan_in[15]``, against +6.954 ps. The capture side is equal (208.989 ps
required). The 0.51 ps is on the launch side. The input delay counts from the
register nearest the mean clock arrival, which the constraints' helper picks
as it is read. In the layout tool it picks
``u_angular.g_segment[1].left_value[61]$_DFF_P_/CLK`` (164.71 ps early
arrival), and in sign-off's timer
``u_angular.g_lane[2].u_lane.pre_q[15]$_DFF_P_/CLK`` (164.10 ps). Only the
242 endpoints under 30 ps that start at a port are affected, and for them the
reference reads 0.5 ps more than sign-off. This is not corrected below.

The shift mode gives the same worst endpoint and slack at FF. It differs from
the functional mode at 711 endpoints, 111 of them under 30 ps, on paths that
the constant ``scan_en`` switches, and every error figure below is the same in
both modes to the second decimal. The tables are those of the functional mode.

Error of each estimate
----------------------

In a sign-off session, which shows the parasitics alone:

===================================  ======  ======  =====  ======  =======  =======  =======
Source minus sign-off, ps            Count   Mean    SD     P95     P99      P99.9    Max
===================================  ======  ======  =====  ======  =======  =======  =======
Placement, every endpoint            19,335  +0.03   2.14   +2.65   +6.59    +16.87   +29.78
Placement, SI                        16,341  -0.01   1.29   +1.67   +3.61    +8.12    +16.39
Placement, D                         2,876   -0.06   4.25   +5.55   +12.73   +23.80   +29.78
Global routing, every endpoint       19,335  -0.10   2.92   +2.61   +5.97    +11.65   +15.65
Global routing, SI                   16,341  +0.48   1.52   +2.27   +4.84    +11.31   +15.65
Global routing, D                    2,876   -3.44   5.54   +4.24   +8.40    +12.02   +12.69
Flow's extraction, every endpoint    19,335  +0.63   0.62   +1.83   +3.03    +5.21    +7.61
Flow's extraction, SI                16,341  +0.51   0.40   +1.18   +1.90    +3.35    +6.98
Flow's extraction, D                 2,876   +1.28   1.05   +3.20   +4.53    +6.18    +7.61
Flow's extraction, from a port       242     +0.33   0.68   +0.85   +2.33    +6.25    +6.98
===================================  ======  ======  =====  ======  =======  =======  =======

In the repair sessions, which is what the stages see:

===================================  ======  ======  =====  ======  =======  =======  =======
Source minus sign-off, ps            Count   Mean    SD     P95     P99      P99.9    Max
===================================  ======  ======  =====  ======  =======  =======  =======
Placement, every endpoint            19,335  +0.05   2.14   +2.66   +6.62    +16.87   +31.18
Placement, from a port               242     +1.26   4.75   +7.08   +25.80   +30.63   +31.18
Global routing, every endpoint       19,335  +0.03   2.78   +2.70   +6.26    +11.74   +16.41
Global routing, from a port          242     +1.98   2.85   +8.95   +11.45   +15.77   +16.41
Flow's extraction, every endpoint    19,335  +0.68   0.74   +2.02   +4.34    +5.46    +11.16
Flow's extraction, from a register   19,093  +0.63   0.62   +1.83   +3.03    +5.17    +7.61
Flow's extraction, from a port       242     +4.21   1.10   +4.96   +6.50    +10.43   +11.16
Placement minus global routing       19,335  +0.01   3.02   +5.29   +13.41   +19.82   +25.62
Global routing minus extraction      19,335  -0.64   3.02   +1.81   +5.09    +11.01   +18.05
===================================  ======  ======  =====  ======  =======  =======  =======

Worst hold at FF on this layout:

=========================  ================  ===============
Parasitics                 Sign-off session  Repair session
=========================  ================  ===============
Placement estimate         +7.91 ps          +7.91 ps
Global routing estimate    -1.24 ps          +1.24 ps
Flow's extraction          +8.48 ps          +10.04 ps
Sign-off's extraction      +7.46 ps          +8.42 ps
=========================  ================  ===============

The placement and global routing estimates were taken on the final netlist,
after every hold buffer was in place, and the global routes are new ones on
the final placement. The stages saw other netlists, so these two rows show
the estimates' scatter rather than what the tree and route stages saw at
their time.

Why the routed rounds read 3 ps more
------------------------------------

Two causes add up at the worst endpoints.

- Port budgets. The repair sessions load SS, TT and FF, and the helper picks
  the register that is nearest the mean at every corner,
  ``u_refs.g_above[23].g_samples.group_value[14]$_DFF_P_/CLK``. Its early
  arrival at FF is 167.43 ps on the flow's extraction, against 164.02 ps at
  the sign-off session's pick and 163.43 ps at sign-off's. On sign-off's
  extraction every input port path therefore reads 3.24 ps more hold slack in
  repair than in a sign-off session, and about 3.8 ps more than in sign-off.
  Most output ports read 4.5 ps less, but none of them is under 30 ps.
  Sign-off's worst endpoint is an input port path. The routed rounds read
  +12.65 ps there, and sign-off +6.95 ps.
- Extraction. On register-to-register paths, which the helper does not touch,
  the flow's extraction reads 0.63 ps more slack than sign-off's on average,
  and 7.6 ps at most. The D inputs behind longer wires carry most of the tail.
  Both use the platform's extraction rules, but sign-off extracts in OpenROAD
  from the DEF, after setting the cut layers' resistance from the platform's
  RC script. The same cut resistances set before the layout tool's extraction
  moved no endpoint by more than 0.014 ps, so the difference lies between the
  two extractors and not in the vias. On the clock net ``_021101_`` the flow's
  extraction gives 0.568 fF and sign-off's 0.513 fF.

The routed rounds met their 10 ps in their own view (+10.04 ps). The worst
register path in sign-off, ``u_angular.g_segment[7].left_value[92]$_DFF_P_/D``,
had +11.03 ps there and +8.42 ps in sign-off.

Margins per stage
-----------------

Sign-off sees what the last repair left. If the routed round lifts every
endpoint under its margin to exactly that margin and each endpoint keeps its
measured error, the reference reads the least of the lifted slack minus the
error. ``scripts/hold_estimates.py`` computes this from the tables:

=============  ===============  ===============  ===============  ===============
Routed margin  Lifted, ports    Sign-off worst,  Lifted, ports    Sign-off worst,
               as now           ports as now     as in sign-off   ports as in
                                                                  sign-off
=============  ===============  ===============  ===============  ===============
10 ps          0                +7.46 ps         7                +8.42 ps
12 ps          200              +7.46 ps         216              +9.39 ps
13 ps          375              +7.81 ps         405              +10.39 ps
14 ps          623              +8.81 ps         682              +11.04 ps
15 ps          1,526            +9.81 ps         1,613            +11.54 ps
16 ps          3,273            +10.81 ps        3,384            +12.54 ps
=============  ===============  ===============  ===============  ===============

"Ports as in sign-off" is the sign-off session on the flow's extraction, where
the port budgets count from the register that a session of FF alone picks. At
today's 10 ps the model returns the measured figure, +7.46 ps in this timer
for sign-off's +6.95 ps.

For the last stage this model serves better than a percentile of the error
alone. On this layout 200 endpoints lie within 2 ps above 10 ps in the routed
view, 1,151 above 13 ps and 3,469 above 15 ps, so the worst of them in
sign-off lies near the one-in-a-thousand error (P99.9, 5.2 ps on register
paths). The model takes each endpoint's own error in place of that estimate.
For the earlier stages P95 is used, since a later stage mends what they leave.

- Routed rounds: 13 ps, once the ports are timed against the register that a
  single FF session picks. Sign-off then reads about +10.4 ps, set by register
  paths, and 405 endpoints are lifted on this layout. As the sessions are now,
  16 ps is needed for the same aim, and 3,273 endpoints are lifted.
- Route stage: the routed round mends whatever the global routing estimate
  promised in excess. That error is within 1.8 ps at P95, so 15 ps leaves
  about one endpoint in twenty near the margin to the routed rounds, where
  every buffer means a detour in the detailed routes (runs 012 and 036). P99
  would ask 18 ps.
- Tree stage: the placement estimate scatters about the global routing one
  without bias (mean +0.01 ps, SD 3.0 ps), and the route stage repairs again
  before any wire is drawn, at the same price. A higher margin at the tree
  would only do early what the route stage does anyway, so the tree stage
  takes the route stage's 15 ps.

On this layout the repair sessions count 1,860 endpoints between 10 and 15 ps
on the placement estimate (1,464 of them SI), 2,250 on the global routing
estimate (1,553 SI) and 375 between 10 and 13 ps on the extraction (268 SI).
At about one buffer an endpoint, the new margins would add up to about 2,000
hold buffers, most of them on shift paths, against 996 shift-path buffers now
and the release's aim of under 2,000. The limit is 0 ps at FF, with the 8 ps
of hold uncertainty already in every check. If the buffer count cannot be
kept, timing the ports as sign-off does and keeping 10 ps at every stage gives
about +8.4 ps in sign-off at no cost in buffers.

Settings taken
--------------

The margins above would add about 2,000 hold buffers, which the release's
power aim and its shift-path buffer aim cannot carry, and the port timing of
the repair sessions is not changed in this release. The flow therefore takes
12 ps in the first routed round, which the model puts at +9.4 ps in sign-off
with 216 endpoints lifted, and 12 ps at the route stage, whose estimate has
no bias against the extraction (median -0.1 ps). The tree stage keeps 10 ps,
since the route stage repairs again after it. The release's run gives the
figure that sign-off reads.

Report lines
------------

::

   Hold estimates: func, signoff, .../parasitics/FF.spef, 42352 endpoints, worst 7.462 ps
   Hold estimates: func, signoff, .../final/spef/ff.spef, 42352 endpoints, worst 8.476 ps
   Hold estimates: func, flow, .../final/spef/ff.spef, 63478 endpoints, worst 10.044 ps
   Hold estimates: func, flow, .../parasitics/FF.spef, 63478 endpoints, worst 8.416 ps
   flow margin 13 ps:   405 endpoints lifted, reference worst +10.39 ps
   global_routing - flow, under 30 ps  19335  -0.64  3.02  -0.08  +1.81  +5.09  +11.01  +18.05

Not checked here
----------------

- No stage was run with the new margins, so the buffer counts and the sign-off
  figure above are predictions. The release's run gives the measured figure.
- The flow still times ports from the three-corner pick. How the repair
  sessions should count port budgets (a hold repair in a session of FF alone,
  or the constraints read once more after the parasitics) is not decided here.
- The tree and route stages were not rebuilt, so the placement and global
  routing errors are those of the final netlist (see above).
- Only FF was measured. Sign-off's hold at SS and TT (+21.7 and +15.3 ps) was
  not compared.
- A single FF session through ``flow/setup.tcl`` (``SESSION_CORNER=ff``), as
  the extraction stage runs, reads the constraints before the parasitics and
  picks yet another register: +6.79 ps at the same worst endpoint on the
  flow's extraction. No repair runs in such a session.
