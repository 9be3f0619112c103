Run 009: whole flow of commit 688d1c7 on the RTL of commit f2ecc5b
==================================================================

The flow with the tree stage of commit 7ec0fb7 and the later additions (SPEF
per corner in a session of its own, the routed repair stage ``6_eco``) ran on
the RTL of commit f2ecc5b with 8 threads, from the placement of run 008
onwards, in 17 minutes to the final database, then 3.5 minutes to the GDS.

Global routing gave the same picture as run 007 (15% of the die over fill, 431
tracks over 115%), and detailed routing ended with no violation. The routed
design matches run 007 exactly (-128.3 ps setup, -14.2 ps hold in the flow's
own timing). The repair stage then inserted 2,084 hold buffers, rerouted the
2,081 nets it changed, and ended with no router violation:

::

   (layout tool lines of this run: tools/logs/run_009.txt)
   ss:  tns max 0.0  wns max 0.0  worst slack min 27.4
   tt:  tns max 0.0  wns max 0.0  worst slack min 18.5
   ff:  tns max 0.0  wns max 0.0  worst slack min 10.4

These are the flow's own figures from the SPEF of each corner. Sign-off's
slack, electrical and clock checks were started on this layout and had not
finished when the README's figures were written, so run 007's sign-off
figures stand there.

=============================  ===========  ============
                               Run 007      Run 009
=============================  ===========  ============
Flow                           7ec0fb7      688d1c7
Router violations              0            0
Setup WNS, flow, SS            -128.3 ps    0
Hold, flow, FF                 -14.2 ps     +10.4 ps
Hold, sign-off, FF             -3.3 ps      not finished
=============================  ===========  ============
