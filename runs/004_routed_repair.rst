Run 004: a round of repair on extracted wires
=============================================

Run 001 ended with hold at FF missed by 29 ps and setup at SS by 44 ps, although the repair after
global routing had reported both met. That repair works on estimated wires. The ECO stage was
made a real one for this: it reads the routed and filled database with the SPEF that the stage
before extracted, repairs setup and then hold, legalizes only new and resized cells, routes again
the nets on cells that changed, and fills again. Repair settings of the layout tool's own were
added at the same time (a higher price of area for speed, and closing of the ends within reach
where others miss), and apply to every stage.

The round ran on the final database of run 001 (RTL of commit 4907d36), and the result was
extracted again, one corner at a time.

Report lines
------------

::

   (layout tool lines of this run: tools/logs/run_004.txt)
   Repair: 6063 nets routed again

Before and after
----------------

===========================  =========  =========
Extracted, flow constraints  Run 001    Run 004
===========================  =========  =========
Setup WNS, SS                -43.6 ps   -26.6 ps
Setup TNS, SS                -4.91 ns   -2.86 ns
Hold WNS, FF                 -28.9 ps   +7.4 ps
Router violations            0          0
===========================  =========  =========

The round took about a minute. It is now a stage of the flow (``6_eco``) between fill and the
final files, so every build gets it. Setup at SS is still missed: the remaining paths are the deep
stages of the angular lanes and the MIP boundary sums, and the clock skew of run 001, which the
round does not change.
