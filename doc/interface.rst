Huanuco-IPR interface
=====================

Huanuco-IPR has one clock, ``core_clk``, and one synchronous active-low reset,
``rst_n``. Every data port is a valid/ready pair: a transfer happens at a rising
edge of ``core_clk`` where valid and ready are both high. A sender must hold its
valid and data stable until the transfer. Every port is registered at the block
boundary, so no ready depends on a valid in the same cycle.

Ports
-----

=================  ====  =====  =====  ===============================================
Port               Dir   Width  Edge   Function
=================  ====  =====  =====  ===============================================
core_clk           in    1      south  clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
rst_n              in    1      south  synchronous reset, active low
cmd_in_valid       in    1      west   command beat offered
cmd_in_ready       out   1      west   command beat taken
cmd_in_data        in    64     west   command beat
res_in_valid       in    1      west   residual beat offered
res_in_ready       out   1      west   residual beat taken
res_in_data        in    128    west   eight 16-bit signed residuals
rec_out_valid      out   1      east   reconstructed beat offered
rec_out_ready      in    1      east   reconstructed beat taken
rec_out_data       out   112    east   eight samples, position and shape
scan_en            in    1      south  scan shift enable
scan_in            in    16     south  scan chain inputs
scan_out           out   16     south  scan chain outputs
=================  ====  =====  =====  ===============================================

``scan_en`` must be low in functional operation. Before scan insertion the RTL
ties ``scan_out`` low and reads ``scan_in`` nowhere.

Command packets
---------------

Every packet starts with a 64-bit header beat whose bits 63 to 60 give its kind.
Bits that a table does not name are reserved and must be zero. A header with a
reserved kind is taken and discarded.

======  ========  ===================================================
Kind    Name      Beats
======  ========  ===================================================
0       CONFIG    1
1       WEIGHTS   1 header, then ``count`` row beats
2       CU        1
======  ========  ===================================================

CONFIG
~~~~~~

=======  =============  =======================================================
Bits     Field          Meaning
=======  =============  =======================================================
12:0     pic_width      picture width in samples, 8 to 4096, a multiple of 8
25:13    pic_height     picture height in samples, 8 to 2304, a multiple of 8
27:26    ctu_size       0: 32, 1: 64, 2: 128; 3 is reserved
=======  =============  =======================================================

A CONFIG packet takes effect for the CUs that follow it in the command stream.
The block waits until every earlier CU has been reconstructed and written back
before it applies the new values, so a CONFIG never changes a CU in flight.
After reset the values are a 4096 x 2304 picture with 128 x 128 CTUs.

WEIGHTS
~~~~~~~

The header gives ``first`` (bits 9:0, 0 to 767) and ``count`` (bits 20:10,
1 to 768, with ``first + count`` at most 768). Each of the ``count`` beats that
follow is one weight row, rows ``first`` to ``first + count - 1`` in order.
Field ``i`` of a row (bits ``8i+7:8i``) holds the 7-bit weight of input ``i`` in
its low bits, and its bit 7 is ignored.

Rows are numbered over the three matrix sets of H.266 section 8.4.5.2.2
(matrix weighted intra sample prediction). Row ``j`` of matrix ``m`` holds the
weights ``mWeight[i][j]`` of output sample ``j`` (``j = y * predSize + x`` of
the reduced block), so that

=========  ========  ============================  ==============
Set        Matrices  Global row                    Inputs used
=========  ========  ============================  ==============
sizeId 0   16        ``16 * m + j``                0 to 3
sizeId 1   8         ``256 + 16 * m + j``          0 to 7
sizeId 2   6         ``384 + 64 * m + j``          0 to 6
=========  ========  ============================  ==============

A full load is 768 rows. It must be sent after every reset and before the first
MIP CU. The weight memories are single ported, so a WEIGHTS packet waits in the
command stage until every earlier MIP CU has read all its weights, and a MIP CU
that follows the packet is not started before its last row is written. Apart
from this waiting, the order of weight writes against MIP reads is exactly the
command order.

CU
~~

=======  ==============  ==========================================================
Bits     Field           Meaning
=======  ==============  ==========================================================
59:58    cu_kind         0: MIP, 1: ISP, 2: EXTERNAL; 3 is reserved
57:55    log2_width      2 to 6
54:52    log2_height     2 to 6
51:42    x4              left edge in 4-sample units
41:32    y4              top edge in 4-sample units
31:25    mode            ISP: intra mode 0 to 66. MIP: mode id in bits 29:25
30       transpose       MIP only: transposed mode (this bit is mode bit 5)
24       isp_vertical    ISP only: 0 splits into rows, 1 into columns
23:18    avail_left      available 4-sample units of left and below-left, 0 to 32
17:12    avail_above     available 4-sample units of above and above-right, 0 to 32
11       avail_corner    the sample above-left of the CU is available
=======  ==============  ==========================================================

Fields that the CU's kind does not use are ignored.

Availability counts from the CU's top-left corner outwards: ``avail_left``
units cover samples ``(x - 1, y .. y + 4 * avail_left - 1)`` and ``avail_above``
units cover ``(x .. x + 4 * avail_above - 1, y - 1)``. They are at most
``2 * height / 4`` and ``2 * width / 4``. The decoder's CU parser sets them from
its coding tree and the picture edges; the block does not check them.

CUs arrive in decoding order. A CU larger than 64 in either dimension arrives
as 64-wide or 64-high pieces in z-order, each with its own header. An ISP CU
must not be 4 x 4; 4 x 8 and 8 x 4 CUs split into two sub-partitions and the
others into four. A MIP CU uses sizeId 0 for 4 x 4, sizeId 1 for 4 x N, N x 4
and 8 x 8, and sizeId 2 otherwise. The mode id must be below 16, 8 and 6 for
the three sets.

Residual order
--------------

A CU is reconstructed as prediction blocks: the whole CU for MIP and EXTERNAL,
and each sub-partition for ISP, top to bottom or left to right. Residuals of a
block arrive in raster order, eight per ``res_in`` beat. Sample ``i`` of a beat
is bits ``16i+15:16i``, a two's complement value. An EXTERNAL CU carries its
final reconstructed samples (0 to 1023) in the residual field, and its
prediction is zero.

A residual beat may be offered before its CU header. ``res_in`` takes at most
one beat ahead of the header, so a sender must not hold a header back until
earlier residuals are taken.

Each beat covers a small rectangle whose shape follows the block's width:

======  =====  ===========  ================================================
Width   Shape  Shape code   Sample ``i`` of the beat at offset
======  =====  ===========  ================================================
8 up    8x1    0            ``(i, 0)``
4       4x2    1            ``(i mod 4, i / 4)``
2       2x4    2            ``(i mod 2, i / 2)``
1       1x8    3            ``(0, i)``
======  =====  ===========  ================================================

Beats cover the block in raster order of their rectangles: along a row of
beats from left to right, then down. A block of ``w x h`` takes ``w * h / 8``
beats.

Narrow ISP sub-partitions (4 x N split into 1 x N, 8 x N split into 2 x N)
are predicted as 4-wide groups, as H.266 does (section 8.4.5.1, general
decoding for intra blocks), but their residuals and outputs still come one
sub-partition at a time with shapes 1x8 and 2x4.

Output beats
------------

=======  =========  ===================================================
Bits     Field      Meaning
=======  =========  ===================================================
79:0     samples    sample ``i`` in bits ``10i+9:10i``, 0 to 1023
91:80    x          picture x of sample 0
103:92   y          picture y of sample 0
105:104  shape      shape code as in the table above
111:106  zero
=======  =========  ===================================================

``rec_out`` leaves in the order of ``res_in``, one output beat for each
residual beat. The picture can be rebuilt from the output fields alone.
Reconstruction is ``clip(pred + res, 0, 1023)``.

Timing at the ports
-------------------

- ``cmd_in_ready``, ``res_in_ready`` and ``rec_out_valid`` come straight from
  flops.
- ``rec_out_data`` changes only at an edge that sets ``rec_out_valid``. It
  holds its value while ``rec_out_valid`` is low, in reset too, so an idle
  block drives no toggles east.
- ``rec_out`` leaves from an output FIFO. ``res_in_ready`` falls when the FIFO
  cannot take every beat already accepted, so backpressure on ``rec_out`` stops
  residual input but never stops reconstruction of a beat already accepted.
- The latency from a predicted sample to ``rec_out`` is ``L = 3`` cycles when
  the FIFO is empty, ``rec_out_ready`` is high and the residual beat has arrived.
- ISP turnaround: from the edge that accepts the last residual beat of a
  sub-partition to the edge that sets ``rec_out_valid`` for the first beat of
  the next sub-partition is at most ``9 + L = 12`` cycles, when
  ``rec_out_ready`` is high and the next residual beat is offered.
- MIP loop: for a sizeId 2 MIP CU that reads the CU ahead of it, at most
  ``20 + L = 23`` cycles from the last residual beat of the CU ahead to its
  first ``rec_out`` beat under the same conditions.
- With inputs always offered and ``rec_out_ready`` high, ``rec_out`` carries a
  beat every cycle inside a non-ISP CU 8 or more wide and inside an ISP
  sub-partition 8 or more wide.
- Over a stream of CUs 8 or more wide that do not read the CU just ahead, CTU
  starts included, ``rec_out`` carries 8 samples a cycle, with one start-up
  allowance. The MIP engine counts as empty when it holds no MIP CU: after
  reset, after a CONFIG packet (which waits until every earlier CU is written
  back), and from the last ``rec_out`` beat of every MIP CU taken so far until
  the next MIP CU's command is taken. After an empty engine, when a run of MIP
  CUs with no more beats than the engine's steps (8x4, 8x16, 16x8) follows, a
  later MIP CU whose first reduced row takes longer than that of the CU that
  started the run can come up to two cycles late, and such CUs come two
  cycles late in all until the engine is empty again (specification, Cycle
  budgets).

Reset
-----

``rst_n`` is sampled at every rising edge. Edges are counted from the first
edge that samples ``rst_n`` low (edge R) and from the first edge that samples
it high again (edge E).

- At edge R, ``cmd_in_ready``, ``res_in_ready`` and ``rec_out_valid`` go low,
  and no transfer happens at R or at any later edge until the readies rise. A
  beat that a sender offered at edge R was not taken.
- The block discards everything in flight: queued commands, partial packets,
  residuals, predictions and FIFO contents. Control state returns to its reset
  value.
- ``cmd_in_ready`` and ``res_in_ready`` are set at edge E + 1, one cycle after
  the internal reset ends, so the first transfer can happen at edge E + 2. ``rec_out_valid`` stays low until a new
  beat is reconstructed.
- Weights, the above line buffer and the reference flops are undefined after
  reset. A full WEIGHTS load must come before the first MIP CU, and the first
  CU after reset must start a new CTU.
- CONFIG returns to 4096 x 2304 with 128 x 128 CTUs.

Shared resources
----------------

=======================================  =====================================================
Where requests meet                      Outcome
=======================================  =====================================================
WEIGHTS rows against MIP weight reads    Command order. A WEIGHTS packet waits until every
                                         earlier MIP CU has read its weights; a later MIP CU
                                         waits for the last row.
Above line buffer reads against the      The finished CTU's bottom row is written from the
CTU write-back                           top-line flops once both its last write-back beat
                                         and the next CTU's start have come, while the new
                                         CTU goes on. A read waits while the write has the
                                         port and, where it reaches the finished CTU's
                                         columns, until the write is done. The new CTU's
                                         above-left corner sample is read and held before
                                         the write when the finished CTU is its left
                                         neighbour, and after it otherwise. Words that
                                         straddle a CTU edge keep the samples outside the
                                         finished CTU.
CONFIG against CUs in flight             CONFIG waits until every earlier CU is written back.
Write-back against a later block's       A block's references are captured before its first
reads                                    write-back and held until its last prediction, across
                                         every sub-partition of a 4-wide group. A block that
                                         reads samples of a block still in flight waits for
                                         that block's write-back.
rec_out backpressure against the ISP     Reconstruction and write-back never wait for
loop                                     rec_out. ``res_in_ready`` falls instead.
=======================================  =====================================================
