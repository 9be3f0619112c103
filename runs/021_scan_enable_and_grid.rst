Run 021: the scan enable's tree kept through timing repair
==========================================================

On run 018's final layout 8 scan enable nets drove 26 to 32 pins, against the
25 (24 loads and the driver) that the tree is built with. The floorplan and
scan check read only the global placement, where the tree was still whole,
so it passed. Reading the databases of every stage of run 018 showed that the
nets first grew in the clock tree stage. Its setup repair removed 2,077
buffers, among them buffers of the scan enable's tree, and hung their loads on
leaf nets of the tree: ``scan_en_1_630`` kept its 25 enable pins and took on 6
tree buffers. Global routing and the three repair rounds left these 8 nets as
they were.

Every timing repair in the flow (after the clock tree, at global routing and
in each repair round) now marks the nets of the scan enable don't-touch and
releases them after. The nets are found from the ``scan_en`` port through
buffers and inverters, so buffers that design repair has added count too.
``scan_en`` has no setup check in the flow, and no hold buffer stood on the
tree in run 018, so timing repair loses nothing there. Design repair still
sizes and splits the tree for slew.

The floorplan and scan check now judges every net of the tree that reaches a
scan-enable pin of a flop or clock gate, and ``make checks`` runs it on the
final layout as ``floorplan_final``. Fill cells are left out of its
utilization and channel density, and its layer verdict reads routed wires.
On run 018's final layout it fails::

   FAIL: scan enable nets drive at most 32 pins, limit 25 (8 over: scan_en_1_872:26
         scan_en_1_829:27 net28318:27 scan_en_1_874:30 scan_en_1_845:26
         scan_en_1_877:28 scan_en_1_510:27 scan_en_1_630:32)

A copy of that layout with one wire added on M8 also failed the layer verdict.
On this run's final layout every verdict passes::

   pass: 21042 of 21042 scan-enable pins on the scan_en tree
   pass: scan enable nets drive at most 25 pins, limit 25 (0 over: )

The flow library changed, so every layout stage ran again. Floorplan and
placement came out as in run 018 (placed WNS -33.3 ps, TNS -790.5 ps at SS).

Static IR drop at the specification's macro power
--------------------------------------------------

The limits now give the macros 4 mW for each weight macro and 6 mW for each
line buffer macro, 28 mW in all, where run 018's sign-off took 8.18 mW from
the macro models. The sign-off's ``ir`` check on run 018's layout passed at
that power::

   PASS  ir           2 of 2 items passed, 2341 s
         pass drop/VDD: 1.5984 % (at most 3), 11.2 mV at u_weights.u_weight0.u_ram (30.5, 144.912)
         pass drop/VSS: 2.7791 % (at most 3), 19.5 mV at u_weights.u_weight0.u_ram_clock_buffer (41.175, 165.24)

The grid was therefore left as it is. The worst drop of both rails lies at
the north-west weight macro, where VSS keeps 0.22 points of margin.

Results
-------

Timing is the flow's, on the extraction of each stage (setup at SS, hold at
FF); the repair rounds report the state that they start from.

=======================================  ===================  ===================
Figure                                   Run 018              Run 021
=======================================  ===================  ===================
Scan enable net, most pins (final)       32 (8 nets over 25)  25
WNS / TNS, extracted before repair       0 / 0                0 / 0
Hold, extracted before repair            +1.3 ps              +4.4 ps
WNS / TNS / hold after the third round   0 / 0 / +10.4 ps     0 / 0 / +11.7 ps
Hold buffers, tree / routing / rounds    11,955 / 1,986 /     11,945 / 3,415 /
                                         2,103 + 242 + 30     1,970 + 81 + 12
Router violations, every stage           0                    0
Slew and capacitance misses, last round  0                    0
Standard cells (final)                   136,549              137,764
Insertion / skew, SS                     335.3 / 50.9 ps      337.1 / 48.1 ps
Insertion / skew, TT                     249.1 / 38.9 ps      250.0 / 35.8 ps
Insertion / skew, FF                     200.5 / 32.8 ps      201.1 / 29.9 ps
IR drop VDD / VSS, 28 mW of macros       1.60% / 2.78%        not finished
Sign-off setup SS / hold FF (func)       +23.6 / +10.6 ps     +21.8 / +11.4 ps
=======================================  ===================  ===================

The sign-off figures of this run are those of the timing reports of a
sign-off run of ``slack``, ``electrical`` and ``ir``, read while the run was
still going. Its worst slew at SS was 286.1 ps against 320 ps, and no
capacitance limit was missed in the functional mode at SS.

Not run
-------

That run's verdicts, its shift mode and its ``ir`` check had not finished when
this record was written, so the drop on this layout is not known. The grid
and the macros' places are those of run 018, and only the placement of
standard cells differs.

The whole sign-off, the scan shift simulation, the power loads and the reset
check did not run on this layout, nor were the views written again. At
63.5% the final layout's utilization lies close to the check's bound of 64%
(the start of 52% and 12 points), which the global placement meets at 58.7%.
