Run 012: slew margin in the routed repair, layout rules of the grid and GDS
===========================================================================

Run 012 carried three changes on the flow of run 011 (commit 37c9417):

- the routed repair stage aimed 20% under the slew and load limits, against
  the 12 slew misses that sign-off found on run 010;
- the stacked via from the M5 straps to the M8 straps has at most eight rows
  of cuts, so that its M6 pad is 0.60 um tall, where the rule M6.W.2 allows
  0.64 um (the 20-row stack left 1.536 um and 103 markers on run 009);
- the GDS merge clears the fakeram cells, which have no layout, so that
  sign-off draws their pins itself and does not judge the kit's abstract
  (36 markers of M4.S.2 at the macros' pin edges on run 009).

The two rule fixes were shown on run 009's data before this run: the grid
stage, run again from that run's scan database and streamed, had no M6.W.2
marker left over the whole die, and sign-off's black-box handling removed
every M4.S.2 marker at the macro pins.

Result
------

The flow reached the routed repair stage. With the margin, that stage found
115 slew misses, inserted 100 buffers besides 1,988 hold buffers, and routed
4,986 nets again. Detailed routing then stalled at 53 to 55 violations, most
of them shorts on M6 beside the west edge of the second line-buffer macro,
and extraction refused the layout (99 nets touching another net's metal).
The run was stopped there.

The margin moved to the design repair at global routing, ahead of detailed
routing, and the routed repair went back to the plain limits of run 010
(commit 142a698). That flow is run 013.
