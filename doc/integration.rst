Integration notes
=================

Huanuco-IPR is hardened once and placed twice in the decoder top, one copy for
each pipe. Each copy writes and reads its own above line buffer, so a pipe must
decode whole pictures or whole tiles.

What the decoder top provides
-----------------------------

- ``core_clk`` from the root that also clocks the inverse transform and the
  in-loop filter. The block's insertion delay is at most 350 ps and its skew
  at most 80 ps, so the three blocks balance on one root.
- ``rst_n`` already synchronized to ``core_clk`` by the chip's reset
  controller. It is registered once inside.
- After every reset, a CONFIG packet for the picture and a full WEIGHTS load
  of 768 rows before the first MIP CU. The weights are the matrices of H.266
  section 8.4.5.2.2 in the row order of the interface document; the
  decoder's firmware loads them from the standard's tables. The block does not
  keep them over a reset.
- Every luma CU of the pipe in decoding order, including CUs that other units
  predict, as EXTERNAL CUs carrying their reconstructed samples. The
  reference store is only correct when no CU is left out.
- CUs larger than 64 in either dimension as 64-wide or 64-high pieces in
  z-order, each with its own header.
- Availability of the left, above and corner neighbours from the CU parser,
  in 4-sample units, clipped at the picture, slice and tile edges.
- ``scan_en`` low in functional operation.

What the block provides
-----------------------

- ``rec_out`` is the pipe's luma reconstruction stream, in decoding order, with
  each beat's position and shape. The in-loop filter takes it, and so do the
  decoder's other luma predictors (regular intra and IBC), which take their
  neighbours from it.
- ``rec_out`` leaves from an output FIFO. Backpressure on it stops ``res_in``
  but not the reconstruction of beats already taken.

Pins and budgets
----------------

``cmd_in`` and ``res_in`` are on the west edge, facing the inverse transform;
``rec_out`` is on the east edge, facing the filter; ``core_clk``, ``rst_n`` and
the scan ports are on the south edge. Every port is registered at the block
boundary. The budgets count from the mean clock arrival at the block's
registers:

==========  ==========  ===========  ======================
Ports       Input (ps)  Output (ps)  Load and driver
==========  ==========  ===========  ======================
cmd_in_*    450         450          BUFx2, 5 fF
res_in_*    400         400          BUFx2, 5 fF
rec_out_*   500         500          BUFx2, 8 fF
rst_n       450                      BUFx2
scan_*      450 / 3000  450 / 3000   func / shift
==========  ==========  ===========  ======================

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty views for the slow,
typical and fast corners (each written in a session of its own, from an SDC
without ``set_driving_cell``), the final netlist, SPEF and the SDC of each
mode.
