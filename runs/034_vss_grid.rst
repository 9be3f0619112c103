Run 034: stacks from M5 to M8 on every M8 strap
================================================

Sign-off of run 029 put the static drop at 1.61% on VDD and 2.73% on VSS, at
the same 43.4 mW, although both rails have the same straps::

   pass drop/VDD: 1.6116 % (at most 3), 11.3 mV at u_weights.u_weight0.u_ram (30.5, 144.912)
   pass drop/VSS: 2.7323 % (at most 3), 19.1 mV at hold13725 (86.589, 165.24)
   note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 13 pin shapes on M9

Cause
-----

The drop map of that run (``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``)
has VSS at 15 to 19 mV over the north band above y = 130 um, from the west
edge to the line-buffer macros, and at most 11 mV below it. VDD stays under
11.3 mV everywhere, and its worst points are the weight macros. The worst
drop in each band of the die, in mV:

==================  ===========  ===========  ===========  ===========
y (um)              VDD, 029     VSS, 029     VDD, 034     VSS, 034
==================  ===========  ===========  ===========  ===========
145 to 166          9.8          19.1         4.3          4.6
125 to 145          11.3         18.7         6.6          7.1
85 to 125           9.1          10.5         6.8          6.8
45 to 85            6.5          9.4          4.5          4.5
2 to 45             5.6          4.5          2.6          2.5
==================  ===========  ===========  ===========  ===========

The M9 straps and their vias to M8 are whole on both nets, so the fault lies
below M8. The grid stage's failed-via report (``pdngen -failed_via_report``)
on run 029's floorplan lists 322 stacks from M5 to M8 as obstructed, 46 on
each of seven M8 straps:

=====  =========================================  ===========================
Net    M8 straps without stacks (y, um)           M8 straps with stacks
=====  =========================================  ===========================
VDD    7.36, 67.36, 127.36                        5 of 8
VSS    24.16, 84.16, 144.16, 164.16               5 of 9
=====  =========================================  ===========================

A stack is dropped wherever the crossing of an M5 strap with a 1.6 um M8
strap overlaps an M6 strap of the other net, or ends within M6 spacing of
one of its own. The M6 straps repeat every 5.4 um, and at a 20 um pitch each
M8 strap sits 3.8 um further along that pattern than the one below it, so
some land clear and some do not. VSS lost both of its straps above
y = 124.16 um, and the cells and macros of the north band drew their current
down the 0.12 um M5 straps to that strap. VDD kept 147.36 um there. The grid
was still one connected net, so the supply check passed.

Fix
---

The M8 straps now stand every 21.6 um, four M6 pitches, so every M8 strap
meets the M6 straps in the same way, and the offset of 4.5 um puts both nets'
straps clear of the M6 straps. Offsets from 4.2 to 4.8 um keep every stack,
and 4.1 or 4.9 um drops every stack of one net. Each net now has 8 M8 straps,
all with 46 stacks. M9, the pins, M5 and M6 are unchanged, and M8 and M9 carry
supplies alone. The grid stage also stops now when the failed-via report has
any line. With the old M8 settings it stopped::

   FLOW ERROR: the grid lost vias, see build/layout/1_3_pdn.failed_vias.rpt

Before the full run, the grid was rebuilt on run 029's routed layout in a
scratch session with the same instance powers, resistances and pin sources
as sign-off. It gave back 1.61% and 2.73% with the old grid, and 0.96% on VDD
and 1.01% on VSS with the new one.

Sign-off
--------

The layout of commit d2e885e ran through ``make all`` (8 threads, 24
minutes), then ``signoff run signoff/huanuco_ipr.toml --only ir --out
/var/cache/huanuco_ipr/ir_so_1``::

   PASS  ir           2 of 2 items passed, 1927 s
           pass drop/VDD: 0.96914 % (at most 3), 6.78 mV at clkbuf_0__021141_ (41.58, 91.53)
           pass drop/VSS: 1.0089 % (at most 3), 7.06 mV at u_weights.u_weight1.u_ram (97.244, 144.528)
           note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 13 pin shapes on M9

Both rails now drop about 1%, at 43.2 mW, and the worst VSS point is a weight
macro, as on VDD before. The margin to the specification's 3% grows from 0.27
to 1.99 points on VSS.

The new stacks are the old vias at more places. ``signoff run ... --only drc
--out /var/cache/huanuco_ipr/ir_so_2`` passed, with the deck on 85 of the
425 windows as in run 029's sign-off::

   PASS  drc          3 of 3 items passed, 997 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 62721 markers lie in 13 rules that stock blocks break too, and are not judged

Run 029 had 59,709 such markers in the same 13 rules, though its windows may
not be the same ones. Most of the rise is in
V5.M6.AUX.2 (25,155 to 26,831) and V7.M8.AUX.2 (816 to 1,226), the enclosure
rules of the stacks' cuts, which grow with the 60% more stacks.

Results
-------

=========================================  ====================  ====================
Figure                                     Run 029               Run 034
=========================================  ====================  ====================
M8 straps, VDD / VSS                       8 / 9                 8 / 8
Stacks M5 to M8, VDD / VSS                 230 / 230             368 / 368
Stacks dropped by the grid stage           322                   0
Static IR drop, VDD (sign-off)             1.61% (11.3 mV)       0.97% (6.8 mV)
Static IR drop, VSS (sign-off)             2.73% (19.1 mV)       1.01% (7.1 mV)
Standard cells (final)                     134,570               138,196
Utilization (floorplan check, final)       62.9%                 63.5%
Hold buffers after the clock tree          10,108 + 113          11,854 + 98
WNS / TNS at global routing, SS            -16.4 / -49.7 ps      -6.1 / -6.5 ps
WNS / worst hold after the third round     0 / +10.2 ps          0 / +11.2 ps
Router violations, every stage             0                     0
=========================================  ====================  ====================

The grid changes the placement from global placement on, so the clock tree
and its repairs differ too. The clock tree stage put in 1,731 more hold
buffers, and by type the final layout has 1,784 more BUFx2, 1,300 more BUFx4
and 817 more INVx1. The floorplan and scan check passed on the final layout,
at 63.5% against its bound of 64% and the MIP channel at 59.6%.

Not run
-------

Of sign-off, only the ``ir`` and ``drc`` groups ran on this layout, and the
deck saw a fifth of the die. Timing, LVS and the rest of sign-off, the
checks of ``make checks`` other than the floorplan check, and the views'
read-back did not run, nor did a clean-checkout ``make signoff``. The timing
figures above are the flow's own. The final utilization is 0.5 points under
the floorplan check's bound.
