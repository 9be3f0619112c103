Huanuco-IPR specification
=========================

Huanuco-IPR predicts and reconstructs luma for one pipe of a 4K60 VVC Main 10
decoder. It takes CU headers and residuals from the inverse transform on the
west, predicts each block by matrix-based intra prediction (MIP) or by the
regular predictor with intra sub-partitions (ISP), adds the residual, and sends
reconstructed 10-bit samples east to the in-loop filter. It is one flat ASAP7
block on one clock, ``core_clk`` at 1.0 GHz, with six SRAM macros. The chip
carries two copies, one for each pipe.

Every luma CU of the pipe passes through the block in decoding order, so the
reference store always holds the true neighbours. A CU that another unit
predicts (regular intra without ISP, inter, IBC, palette) arrives as an
EXTERNAL CU whose residual beats carry its reconstructed samples, and takes the
same path with a prediction of zero. ``rec_out`` is therefore the pipe's whole
luma reconstruction. The ports, packets and beat order are in the interface
document (Huanuco-IPR interface).

Prediction is bit-exact to H.266 luma intra prediction at 10 bits:

- MIP as in H.266 section 8.4.5.2.2 (matrix-based intra sample prediction),
  with the weights loaded as data through ``cmd_in``.
- Planar, DC and angular prediction (H.266 sections 8.4.5.2.10 to 8.4.5.2.12)
  with the 4-tap cubic filter, wide-angle mapping and PDPC
  (section 8.4.5.2.14), for ISP sub-partitions only.
- Reference availability and substitution as in H.266 sections 8.4.5.2.7 and
  8.4.5.2.8, with availability taken from the CU header.

Interpretations that the model and the RTL share are listed under
`Prediction rules`_.

Units
-----

==========  ====================================================================
Unit        Function
==========  ====================================================================
cmd         ``cmd_in`` port, packet decode, CU queue of 4 entries, CONFIG
            registers, weight write sequencing
weights     four 256x64 weight macros with the skewed row mapping
isp_seq     splits CUs into prediction blocks and reconstruction blocks, tracks
            blocks in flight, holds a block until what it reads is written back
refs        top line and left column flops, corner store, left-CTU corner copy,
            ISP snapshot, above line buffer (two 256x128 macros), reference
            bundle with substitution
mip_bdry    boundary averaging and the input vector ``p``
mip_mac     ``LANES`` lanes of 8 multiply-adds, offset, shift and clip; the
            reduced block store, a ring of 16 words
mip_ups     linear upsampling, horizontal then vertical, 8 samples a cycle;
            a pending block and the block being upsampled
angular     planar, DC and angular prediction with PDPC, 8 samples a cycle
recon       ``res_in`` port, prediction plus residual, clip, write-back,
            output FIFO and the ``rec_out`` port
==========  ====================================================================

SRAMs, clock gates and the reset register stand behind wrappers:
``ipr_sram_256x64``, ``ipr_sram_256x128`` and ``ipr_clock_gate``.

Internal channels
~~~~~~~~~~~~~~~~~

Units talk over valid/ready channels whose payload types are in ``ipr_pkg``.
A transfer happens at an edge where valid and ready are both high.

==================  ===================  =================  =====================================
Channel             From                 To                 Payload
==================  ===================  =================  =====================================
``cu``              cmd                  isp_seq            decoded CU header (``cu_hdr_t``)
``pblk``            isp_seq              refs               prediction block (``pblk_t``)
``bundle``          refs                 mip_bdry, angular  ``pblk_t`` with ``ref_above``, ``ref_left``
``rblk``            isp_seq              recon              reconstruction block (``rblk_t``)
``mip_pred``        mip_ups              recon              predicted beat (``beat_t``)
``ang_pred``        angular              recon              predicted beat (``beat_t``)
``wb``              recon                refs, isp_seq      write-back beat, no ready
``wgt_wr``          cmd                  weights            row number and row, no ready
==================  ===================  =================  =====================================

- ``pblk`` also carries one entry of kind EXTERNAL for each EXTERNAL CU, so
  that refs sees every CU start. refs drops it without a bundle.
- ``bundle`` has two readies, ``mip_bundle_ready`` and ``ang_bundle_ready``;
  the unit that matches the block's kind takes it.
- ``ref_above[k]`` is ``p[k-1][-1]`` and ``ref_left[k]`` is ``p[-1][k-1]``
  relative to the block origin, so index 0 of both is the corner. Entries up to
  ``ref_w`` and ``ref_h`` are substituted and valid; entries beyond are don't-care.
- ``wb`` carries every reconstructed beat, in order, with a flag on the last beat
  of each reconstruction block. refs and isp_seq must take one every cycle.
- ``mip_busy`` (isp_seq to cmd) is high while a MIP block is held or in flight
  and has not read all its weights; ``mip_weights_done`` (mip_mac to isp_seq)
  pulses once per MIP block after its last weight read. ``pipe_idle`` (isp_seq
  to cmd) is high when no block is held, in flight or waiting for write-back.
- ``cfg_ctu_log2``, ``cfg_pic_width`` and ``cfg_pic_height`` go from cmd to
  isp_seq and refs.
- ``pblk_next`` (isp_seq to refs) flags a candidate that refs may load before
  it is offered: the first block of a CU on the CTU's top edge that reads the
  line buffer, and the first block of a CU that starts a CTU. ``pblk_read``
  gives the line-buffer word pair and position of such a block's x.
- ``ctu_retiring`` (isp_seq to refs) is high in the cycle in which the last
  block ahead of the newest CTU start retires on ``wb``, or in which a CU that
  starts a CTU is issued with no block left ahead of it.
- ``ctu_armed`` (refs to isp_seq) is high once refs has started the CTU of the
  last block it took. ``ctu_flushed`` (refs to isp_seq) pulses when the
  finished CTU's line-buffer write, and the corner read that may follow it,
  are done.
- ``ang_valid_next`` (angular to recon) is the value that ``ang_pred_valid``
  takes at the next edge. recon paces residuals on it.

Blocks and dependencies
~~~~~~~~~~~~~~~~~~~~~~~

isp_seq turns each CU into prediction blocks (``pblk``) and reconstruction
blocks (``rblk``):

- MIP or EXTERNAL CU: one of each, the whole CU.
- ISP CU: one ``rblk`` per sub-partition. One ``pblk`` per sub-partition, except
  that sub-partitions narrower than 4 share one ``pblk`` for each 4-wide group.
- ``ref_w`` and ``ref_h`` are the reference lengths of `Prediction rules`_;
  ``avail_above`` and ``avail_left`` are counted in samples from the block
  origin, from the CU header for the first block and as below for the others.

Sub-partitions after the first read the CU's own reconstruction. For a row
split, a later sub-partition has its above row inside the CU (available, the
previous sub-partition's last row), nothing available above-right, and the
CU's left column at its rows as the header gives it. For a column split, a
later group has its left column inside the CU (available over the CU height,
nothing below-left) and the CU's above row from its own x onwards. The
corner is available when the CU's left (row split) or above (column split)
covers it.

isp_seq issues a ``pblk`` only when every sample that the block reads has been
written back. It keeps the rectangles of the blocks in flight and compares
them with the block's reference strips.

A CU starts a new CTU when it lies in a different CTU from the CU before it,
or when the CTU size has changed. The finished CTU's bottom row must go from
the top line to the line buffer before the new CTU's write-back replaces it.
The new CTU does not wait for that write. Its first block is issued as soon as
its own references are written back, like any other block, and the write runs
alongside the new CTU's first write-back beats:

- When the first block of such a CU becomes the candidate, isp_seq flags it on
  ``pblk_next``. refs starts the new CTU when it loads the block, ahead of the
  take, and raises ``ctu_armed`` at once, because it read what the finished
  CTU's write needs while that CTU was decoded (`Above line buffer`_).
- isp_seq holds the block's ``rblk`` until refs has taken its ``pblk`` and
  ``ctu_armed`` is high. No write-back of the new CTU can then come before
  refs is ready to write the line buffer.
- ``ctu_retiring`` marks the edge E that writes the finished CTU's last beat.
  The write starts at the edge after both ``ctu_retiring`` and the new CTU's
  start and writes one word pair a cycle in ascending order. If the block
  that started the new CTU is still reading its above row, the write waits
  until that read is done (`Top-edge reads`_). The new CTU's write-back
  starts at E + 1 at the earliest, never before the write, and replaces at
  most 8 top-line columns a beat. A block whose x within its CTU is at most
  8 times the beats of the new CTU's blocks pushed before it therefore only
  reaches columns whose pair is written by then (table in `Cycle budgets`_).
  isp_seq marks every other block pushed before ``ctu_flushed``, such as the
  first block of a stream that enters a CTU away from its left edge, and
  holds its ``rblk`` until ``ctu_flushed``.
- One CTU start is handled at a time. A CU that starts a CTU is not issued
  until ``ctu_flushed`` has answered the start before it, and refs does not
  start a CTU before it has read the edge words of the one in progress. Both
  are done within about 12 edges of the previous start's last write-back
  beat, so only a CTU of a few small CUs at the picture's edge (8x8 at the
  least) can make the next start wait.
- ``pipe_idle`` stays low until ``ctu_flushed``, so a CONFIG packet never
  changes the CTU size or the picture under a line-buffer write.

MIP engine
~~~~~~~~~~

mip_bdry, mip_mac and mip_ups work on different MIP blocks at the same time.
While mip_ups upsamples one block, mip_mac can run the matrix product of the
next ones and mip_bdry can reduce the boundary of the block after them. Each
unit keeps the constants of its own block in its own registers and hands them
on with the block, so a unit never reads another unit's registers for a block
that it has already passed on. The one exception is the top line of a block
wider than 16, which mip_ups reads from mip_bdry, as described below.

Edges are counted from T, the edge at which mip_bdry takes the bundle, and F,
the edge of the job handshake with mip_mac (F = T + 1, or T + 2 when a side is
64 long).

========  ==============================================  ==================  =========================================
Unit      Registers                                       Loaded              Held until
========  ==============================================  ==================  =========================================
mip_bdry  top and left lines (64 samples each), size,     T                   mip_mac has sampled the input vector at
          mode, transpose, reduced boundary                                   F + 3, and for a block wider than 16
                                                                              the top line's last read by mip_ups
mip_mac   ``seq_size_id``, ``seq_mode``,                  F                   the job's last step is issued
          ``seq_transpose``, ``seq_base``
mip_mac   each lane's copy of ``p``                       F + 3               the job's last step is multiplied
mip_mac   ``ptemp0``                                      F + 3               ``offset`` loads from it at F + 4
mip_mac   ``offset``                                      F + 4               the job's last step is summed
mip_mac   the block's words of the reduced block store    rows from F + 5     mip_ups's last read of each word
mip_ups   pending block: size, 8 left samples, top        accept, T + 1 at    the block starts in the upsampler
          samples 0 to 15                                 the earliest
mip_ups   active block: word and row bases, factors,      start               the block's last beat is issued (its
          last row and group, 8 left samples, top                             band 0 beats read the top copy later)
          samples 0 to 15
========  ==============================================  ==================  =========================================

Per-step fields (ring word, first step, reduced row, half) travel with each
step through mip_mac's work pipeline. Per-beat fields (ring word, band, group,
factors, the choice of reduced samples and the left sample that the beat's
horizontal step needs) are taken into the select stage at the beat's issue
and travel with it. Every value that a beat reads after its issue edge
travels with it in this way, because the next block's constants load at the
issue of the last beat. The one exception is band 0's top samples, which the
row add stage reads from the active copy (Hazards).

Taking the next bundle
^^^^^^^^^^^^^^^^^^^^^^

``mip_bundle_ready`` is a flop. It is set at every edge at which mip_bdry
holds no block and has no job outstanding, so it rises at the first edge
after the MIP reset ends and stays high while the engine is empty. With a
block held, mip_bdry sets it when both of the following hold, so that the
next bundle can be taken one edge later:

- mip_mac samples the block's input vector by the next edge. The lanes copy
  ``p`` and mip_mac also latches ``pTemp[0]`` at F + 3, so the reduced
  boundary, size and transpose of mip_bdry may change from F + 3 on. The flop
  is set at F + 2 at the earliest, and the next take can come at F + 3, four
  edges after the take before (five when a side is 64 long).
- mip_ups has taken the block's constants. mip_ups accepts a block into its
  pending registers at any edge where mip_bdry holds one that it has not
  taken and the pending registers are empty or move to the active ones at
  that same edge, and it releases mip_bdry at that edge (``blk_release``). A block wider than 16 is released only when
  the upsampler's last beat of band 0 has passed the row add stage, because
  mip_ups reads its top line (64 samples) from mip_bdry in that stage.

The pending block moves to the active registers at the edge that issues the
last beat of the block ahead, or at once when the upsampler is idle, and the
first beat of the new block can issue at the next edge.

Back-to-back jobs
^^^^^^^^^^^^^^^^^

mip_mac's job handshake does not wait for the sequencer to be idle.
``job_ready`` is high when the sequencer is idle or issues the last step of
its job in that cycle, and the reduced block store has room for the job's
words. The next job's first step then follows the last step of the job
before without a gap, so a job costs its steps alone: 4 cycles for sizeId 0
and 1 and 16 for sizeId 2 at ``LANES`` = 4.

Every stage of the work pipeline takes its block's values at the edge that
its first step reaches it. The lanes copy ``p`` and mip_mac latches
``ptemp0`` when the first step leaves the read data stage (F + 3).
``offset`` loads when the first step leaves the multiply stage (F + 4), from
lane 0's copy of ``p`` and from ``ptemp0``, as ``32 - 32 * sum(p) + 64 *
pTemp[0]``. The shift by 6 then gives the reduced sample with ``pTemp[0]``
already added, so no stage after the multiply stage reads ``ptemp0``. At the
edge at which the first step reaches a stage, the last step of the job before
leaves it, so it still uses the old values. The sequencer's size, mode and
transpose load at F. They drive the weight read address, which the weights
unit registers, so the weight macros see one read a cycle, exactly as inside
a sizeId 2 job, and their read timing does not change. ``mip_weights_done``
pulses once a job, after its last read.

Reduced block store
^^^^^^^^^^^^^^^^^^^

The reduced block store has two banks of eight words of eight samples, used
as a ring of 16 words: ring word ``w`` is word ``w mod 8`` of bank ``w / 8``.
An 8-wide reduced block (sizeId 2) takes 8 consecutive ring words, one a
row. A 4-wide one (sizeId 0 and 1) takes 2, with rows ``2r`` and ``2r + 1``
in the two halves of its word ``r``. Blocks take their words in block order,
mip_mac from ``write_base`` and mip_ups from its own copy of the same count,
and mip_ups also counts the reduced rows of the blocks ahead, so that both
units agree on every block's words and rows without passing them.

- mip_mac reserves a job's words at the handshake, which it allows only when
  the reserved words and the job's fit in 16 (``words_used``).
- ``red_rows`` counts the reduced rows written since reset, modulo 64. A row
  is counted at the edge at which its last step leaves the multipliers, one
  edge before it is written, so the first row of a job is readable from
  F + 5 (4-wide) or F + 6 (8-wide). mip_ups compares ``red_rows`` less its
  block's row base with the band that a beat needs.
- mip_ups frees a word with ``red_release`` at the edge that takes into the
  horizontal scale stage the last beat of the word's last band. An 8-wide
  block frees a word every band and a 4-wide one every second band, so words
  come free in the order they were reserved.

In blocks 8 or more wide the upsampler takes at least two cycles to read a
word, so at the edge six cycles before a block's first beat is due fewer
than four words of the blocks ahead are still unread. A job then always
finds room for its 8 words in time, and the store never holds back a stream
of such blocks.

Hazards
^^^^^^^

- Block constants that change under a block still in the upsampler. mip_ups
  copies every constant it uses into its pending registers, and from them
  into its active ones, so a new take in mip_bdry changes nothing that
  mip_ups reads, except the top line of a block wider than 16, which
  mip_bdry keeps until band 0 has read it.
- References read by the upsampler. The left samples at the end of each band
  (8) and top samples 0 to 15 are copied, and each beat takes its left
  sample into the select stage at its issue. Band 0 of a block up to 16 wide
  reads the active top copy in the row add stage. The next block's start
  reloads that copy at the issue of this block's last beat. Beats stay in
  order and each stage holds one beat, so at that edge the third beat before
  the last one has reached or left the row add stage. If it is still there
  the two beats after it fill the two stages ahead of the row add stage, so
  the row add stage moves at that edge. Every band 0 beat has therefore read
  the copy first whenever a block has at least three beats after band 0.
  Only 4x4 blocks have fewer, and their vertical factor is 1, so the vertical
  step returns the horizontal result unchanged and does not use the top
  sample. An assertion in mip_ups checks this for every block.
- The input vector and ``pTemp[0]`` under the next take. The take waits until
  mip_mac has sampled both (F + 3), and ``offset`` takes them from mip_mac's
  own copies.
- A reduced block overwritten before it is read. A job cannot fire until its
  words are free, that is until mip_ups has read the last band of the block
  that held each of them, and its first write comes 5 edges after the
  handshake.
- Output order on ``mip_pred``. There is one upsampler pipeline, and blocks
  enter it in the order in which mip_bdry took them, which is the order of
  the ``pblk`` and ``rblk`` channels, so recon pairs each predicted beat with
  its residual.
- Backpressure from recon. Each stage of the upsampler moves its beat on when
  the stage after it is empty or moves at the same edge, and the output
  register moves when it is empty or ``mip_pred_ready`` is high. When
  ``mip_pred_ready`` is low the stages behind the output therefore close up,
  and a beat issued during the stall fills an empty stage. Once every stage
  is full, the issue, the row reads and ``red_release`` wait, and the words
  stay reserved. mip_mac then stops taking jobs once the store is full, the job
  waits in mip_bdry, ``mip_bundle_ready`` stays low and refs keeps the
  bundle. Nothing is dropped, and the order is kept.
- Reset. Every control flop of the three units is cleared by the MIP reset:
  mip_bdry's held, job and ready flags, mip_mac's sequencer, ``write_base``,
  ``words_used`` and ``red_rows``, and mip_ups's pending and active flags,
  word and row bases and stage valids. Both units restart their counts at 0,
  so they agree after any reset. Data registers are not reset.
- Weight writes. A WEIGHTS packet waits for ``mip_busy`` low, which
  counts the MIP blocks issued by isp_seq against ``mip_weights_done``, so
  a job that runs ahead of the upsampler only ends the wait sooner.

The overlap costs about 450 flops, nearly all of them block registers (the
pending block's 247, the active top copy's 160 and ``ptemp0``'s 10, besides
the ring counts and bases), and no datapath. ``job_ready`` adds a compare of
``words_used``, the upsampler's row check subtracts its row base from
``red_rows``, a flop, before its compare, and its band 0 source is a 2:1
choice in place of the top line read. The accept at the pending block's start
puts the issue decision (row check, stage valids and ``mip_pred_ready``, a
flop of recon) ahead of ``blk_release``, so about a dozen cells now lie
before three endpoints: the pending registers' clock gate, mip_bdry's
``held`` and the D input of ``mip_bundle_ready``. Each stage's move term adds
one cell to its gate enable.

Cycle budgets
~~~~~~~~~~~~~

The ISP turnaround is counted from edge t0, the edge that takes the last
residual beat of a sub-partition at ``res_in``:

======================================================  ======
Step                                                    Edge
======================================================  ======
recon writes the beat back; refs and isp_seq sample it  t0 + 2
refs takes the next ``pblk`` at that same edge          t0 + 2
refs sets ``bundle_valid``                              t0 + 4
angular takes the bundle                                t0 + 5
angular sets ``ang_pred_valid`` for its first beat      t0 + 9
recon sets ``rec_out_valid`` for that beat              t0 + 12
======================================================  ======

isp_seq offers a block combinationally in the cycle in which its last
dependency retires on ``wb``, and the reference store writes each beat at the
edge that takes it, so refs can take the block at the edge that writes the
last beat it reads.

The turnaround to the first predicted sample is therefore 9 cycles, and the
latency from a predicted beat to ``rec_out`` is L = 3. angular gives one beat a
cycle in every block 8 or more wide. 4-wide blocks whose taps move one
position a row (vertical angles 1 to 32 with PDPC, horizontal angles of 171 or
more) give one beat every other cycle after the first; the no-gap rule does
not cover them.

A sizeId 2 MIP block that reads the CU ahead finds the MIP engine empty.
mip_bdry takes its bundle at t0 + 5 (T), mip_mac takes the job at T + 1,
the first reduced row is readable from T + 7, mip_ups issues the first beat
at T + 7 and sets ``mip_pred_valid`` at T + 12. The first predicted sample
therefore comes 17 cycles after t0, inside the MIP loop of 20 cycles, and
``rec_out_valid`` follows at t0 + 20. With a side of 64 the job comes one
edge later, and ``rec_out_valid`` at t0 + 21. A block whose reduced block is
4 wide is one cycle faster.

A stream of MIP blocks that do not read each other is limited by the busiest
unit. mip_bdry takes a block at most every 4 cycles (5 with a side of 64),
mip_mac takes a job every 4 or 16 cycles and mip_ups gives one beat a cycle.
The first beats of consecutive CUs of one size are therefore the larger of
the beats and the steps apart:

==================  ======  =====  =====  ==============
CU                  sizeId  Beats  Steps  Cycles per CU
==================  ======  =====  =====  ==============
4x4                 0       2      4      4
8x4, 4x8            1       4      4      4
8x8, 16x4, 4x16     1       8      4      8
8x16, 16x8          2       16     16     16
16x16               2       32     16     32
==================  ======  =====  =====  ==============

Every other MIP CU 8 or more wide has 16 or more beats, so it also gives 8
samples a cycle. In a stream that mixes such CUs, mip_bdry and mip_mac run
ahead of the upsampler whenever a block has more beats than the engine's
cycles a block, until the pending registers and mip_bdry are both full, and
neither the store nor a stall by recon holds the upsampler back. Three cases
start a block late:

- A block wider than 16 keeps mip_bdry until its last band 0 beat has passed
  the row add stage, and the next take comes 4 edges after that beat's
  issue. The next block's first beat can issue 6 edges after its take (7 for
  sizeId 2, 8 with a side of 64), so no gap opens while the wide block has at
  least 11 beats after band 0. 32x4 has the fewest, 12.
- A block's first row is readable 6 edges after its take when its reduced
  block is 4 wide, 7 for sizeId 2 and 8 with a side of 64 (64x4 included).
  In a run of 8x4 blocks every unit takes 4 cycles a block, so the engine
  keeps the lead it had at the start of the run. With the pending registers
  and mip_bdry full, each take comes at the edge after the pending block
  starts, since the pending registers refill at that start, and its first
  beat is due 8 edges after the take, when even a block with a side of 64
  has its first row.
- When the engine was empty, the upsampler runs as far behind the takes as
  the first row of the block that started it. While no later block has more
  beats than steps (8x4, 8x16 and 16x8 have not), that distance stays, and a
  block whose first row comes later starts late by the difference, one or
  two cycles, which then sets the new distance. A block with more beats than
  steps, or a stall by recon, lets the engine run ahead again. Since first
  rows take 6 to 8 edges, the distance grows by two cycles at most, so these
  blocks start two cycles late in all until the engine is empty again. This
  is a start-up latency, not a loss of the sustained rate; the interface
  states it as an allowance. The bench prints it
  (``mip_after_empty_lost_cycles``, at most 2 in each of its pictures) and
  sets it no limit.

An upsampler that issues no first beat before 8 edges after the take, when it
holds no beat, would close the last case. Every MIP CU that reads the CU
ahead would then wait up to 2 cycles longer, and the full load's mixed
stream fell from 4.67 to 4.61 samples a nanosecond with it (run 047), so the
design keeps the shorter latency.

These rates hold while isp_seq and refs offer the bundles in time. The bench's
figure ``mip16_cycles_per_cu`` stays at 32.

Reconstruction and write-back never wait for ``rec_out``. recon lowers
``res_in_ready`` when its output FIFO has no room for every beat already taken.
It also keeps a residual of a predicted block at most one beat ahead of its
prediction, so that the last residual of a sub-partition cannot be taken long
before its prediction. The last residual of an ISP block waits further, until
an edge at which its prediction is already held or is taken as well, which
recon sees from ``ang_valid_next``. In a 4-wide block that angular gives a
beat every other cycle, one beat ahead is a cycle early, and the turnaround
counted from that residual would grow by one. The beat is combined at the
edge after its prediction arrives either way, so this wait moves no output
beat, and the table above holds for every ISP block.

CTU starts
^^^^^^^^^^

The MIP loop and the stream rate hold across CTU starts, because nothing of a
CTU start lies on the path from the CU ahead to the new block. Take a sizeId 2
MIP CU at the origin of its CTU that reads its left neighbour, the last CU of
the finished CTU (32x32 CUs in 32x32 CTUs, for example):

==================================================================  ===========
Step                                                                Edge
==================================================================  ===========
refs loads the waiting block and starts its CTU, then reads its     before t0
above row on the CTU row's top edge (up to 6 edges)
recon writes back the CU ahead's last beat; refs takes the block;   t0 + 2
``ctu_retiring`` is high before it
first line-buffer write of the finished CTU; left-CTU copy          t0 + 3
refs sets ``bundle_valid``                                          t0 + 4
last line-buffer write (2 pairs for a 32 CTU, 3 or 4 for 64, 6      t0 + 4 to
for 128)                                                            t0 + 8
mip_ups sets ``mip_pred_valid``                                     t0 + 17
recon sets ``rec_out_valid``                                        t0 + 20
==================================================================  ===========

The new CTU's first write-back follows its prediction, well after the write.

A stream of CUs that do not read the CU ahead (independent 16x16 MIP or
EXTERNAL CUs) issues the first block of a new CTU while the finished CTU's
last CUs are still reconstructed. refs takes it and starts the CTU, and its
``rblk`` waits for nothing. recon's combine goes on without a gap, the new
CTU's first beat is written back at E + 1, and every 16x16 CU keeps 32
cycles. The write stays ahead of those beats. The worst alignment is a CTU
that starts 16 samples past a word pair (x0 = 64 for 32 and 64 CTUs, 256 for
128):

====  ================  ==========  ===========================================
Pair  Finished columns  Written at  First new-CTU beat that can reach the pair
====  ================  ==========  ===========================================
0     0 to 7            E + 1       E + 1
1     8 to 31           E + 2       E + 2
2     32 to 55          E + 3       E + 5
3     56 to 79          E + 4       E + 8
4     80 to 103         E + 5       E + 11
5     104 to 127        E + 6       E + 14
====  ================  ==========  ===========================================

A bundle that takes available above samples from the top line takes the above
rotator for its cycle and delays the write by one. Such a bundle reads a row
of the new CTU and so a write-back of it, which comes at E + 4 at the
earliest, and bundles come at most every other cycle. The write still keeps
ahead, with pair 5 at E + 9 at the latest. The one other such bundle is that
of the origin block below a finished CTU (below). It is the new CTU's first
block, so no beat of the new CTU comes before its prediction.

When the finished CTU lies directly above the new one, as in a picture one
CTU wide, the origin block reads the finished CTU's bottom row and through it
the CU ahead. The top line still holds that row, because the new CTU has
written back nothing yet, so refs builds the origin block's above row from
the top line like that of a block inside the CTU, and does not wait for the
write. Its corner is the held one.

Top-edge reads
^^^^^^^^^^^^^^

The line-buffer read for a block on the CTU's top edge does not depend on the
CU ahead, so refs reads it while the block waits. isp_seq gives the word pair
of the block's x on ``pblk_read``, and refs reads one pair a cycle from the
cycle after it loads the block. It first spends a cycle in ``ST_EVAL`` when a
line-buffer write, or a CTU start other than that of the right neighbour, is
due. A MIP block reads its ``W`` samples and the corner only. refs takes the
block during the read, and a MIP block taken before its last pair arrives
builds its stage registers in that pair's cycle when all ``W`` samples above
are available.

This matters after a drain, when the block becomes the candidate only a few
cycles before the CU ahead writes back. In a CTU of the second row, after a
CONFIG packet between two 4x4 EXTERNAL CUs, the 16x8 MIP CU that reads the
lower one (``avail_left`` 2, ``avail_above`` 8) becomes the candidate at edge
c, 3 edges before the write-back edge T of the CU ahead:

====================================================  =============
Step                                                  Edge
====================================================  =============
refs loads the waiting block                          c
word pair reads                                       c + 1, c + 2
write-back of the CU ahead's last beat; refs takes    T = c + 3
the last pair loads the bundle groups                 c + 3
stage registers                                       c + 4
``bundle_valid``                                      c + 5 = T + 2
====================================================  =============

A block whose read needs p word pairs sets ``bundle_valid`` at c + p + 2 (or
c + p + 3 when it is taken in the last pair's cycle or its stage needs that
pair), or at T + 2 if that is later. A MIP block reads 1 or 2 pairs for ``W``
= 16, 2 or 3 for 32 and 3 or 4 for 64, by the alignment of x - 1 within its
pair. Measured at the ports after such a drain, at each alignment:

===============================  ============
MIP block                        Loop (edges)
===============================  ============
16x8, 32x8, 16x16, 32x16, 32x32  20
64x16                            21
64x64                            21 or 22
===============================  ============

The same read runs when the drain comes just before a CTU start, for a MIP CU
as high as the CTU at the origin of the right neighbour that reads the
finished CTU's last CU. Its read starts at c + 1 as above, but the finished
CTU's write becomes due at T + 1, while a read of 4 pairs is still running.
We let the read of the block that started the new CTU keep the port, and the
write follows it. No write-back of the new CTU can come before that block's
own prediction, so the write still runs ahead of the new CTU's beats. Measured
at the ports with a CONFIG packet between the finished CTU's last two 4x4 CUs:

===========================  ===========  ============
MIP block                    CTU          Loop (edges)
===========================  ===========  ============
16x32, 32x32                 32           20
16x64, 32x64                 64           21
64x64                        64           21 or 22
===========================  ===========  ============

What can meet at a CTU start, and what closes it:

- A write-back of the new CTU reaching a top-line column before its pair is
  written: the ``rblk`` holds and the column rule of `Blocks and
  dependencies`_, with the write order above.
- The finished CTU's right column in the left column: a block of the new CTU
  reads it only where the dependency check has seen it written back, and the
  new CTU replaces a row of it only after every block that reads that row.
  The left-CTU copy is taken at the boundary edge (`Reference store`_).
- Reading the line buffer while it is written: the port order and the reads
  that wait (`Above line buffer`_). The edge words are read after the write
  of the CTU before and before this CTU's own write, and the write never
  starts before the next CTU has started.
- A CONFIG packet between CUs: it waits for ``pipe_idle``, and so for
  ``ctu_flushed``. A CONFIG that changes the CTU size makes the next CU a CTU
  start.
- Reset: the line state, ``ctu_armed``, the pending ``ctu_retiring`` and
  isp_seq's wait for ``ctu_flushed`` are control state and reset with the
  rest. A write in progress is abandoned, which is harmless since the line
  buffer is undefined after reset. The first CU after reset starts a CTU with
  no finished CTU, so its write is empty.

Memories
--------

Weights
~~~~~~~

Four ``fakeram_256x64`` macros hold the 768 rows. Matrix ``m`` of a set starts
at word 0 (sizeId 0, 4 words each), 64 (sizeId 1, 4 words each) or 96
(sizeId 2, 16 words each). Row ``j`` of a matrix whose reduced block is ``S``
wide (``S`` = 4 or 8) lies in macro ``(j + j / S) mod 4`` at word
``base + j / 4``. Four consecutive rows (one reduced row) and four rows ``S``
apart (one reduced column, for transposed modes) then lie in four different
macros, so ``LANES`` = 4 rows are read every cycle in either order. Words 192
to 255 are not used.

Above line buffer
~~~~~~~~~~~~~~~~~

Two ``fakeram_256x128`` macros hold the CTU row above: 12 samples (120 bits) a
word, words for samples ``12w`` to ``12w + 11``, even words in macro 0 and odd
words in macro 1, 342 words for 4096 samples. A read of both macros gives 24
samples a cycle.

The finished CTU's bottom row is written from the top-line flops in ascending
word pairs, 2 pairs for a 32 CTU, 3 or 4 for 64 and 6 for 128. The words that
straddle the CTU's left and right edges also hold up to 8 samples each of a
neighbour, which must keep their value, and the macros have no write mask.
While a CTU is decoded, refs therefore reads its first and last word pairs
and keeps the neighbours' samples in 16 flops (edge keep). Those samples do
not change before the CTU's own write. The read of the last pair also keeps
the sample above-right of the CTU, which is the held corner of the next CTU
if that is the right neighbour. The write itself needs no read. It starts at
the edge after both ``ctu_retiring`` and the next CTU's start, and writes one
pair a cycle with its own rotation amount for the above rotator.

The line-buffer work of each CTU runs beside the block states of refs:

1. Once the write of the CTU before it is done, the word pairs of the CTU in
   progress are worked out (``LINE_PLAN``), and its last and first pairs are
   read when the port is free (``LINE_LAST`` to ``LINE_KEEP``).
2. It then waits for the next CTU's start (``LINE_READY``), and after that
   start for ``ctu_retiring`` (``LINE_ARMED``).
3. The pairs are written (``LINE_WRITE``), the next CTU's held corner is read
   if it is needed (``LINE_CORNER``, ``LINE_HOLD``), and ``ctu_flushed``
   pulses.

The port goes to the write first, then to its corner read, the above-row reads
and last the edge words. The one exception is the above-row read of the block
that started the new CTU, which keeps the port until it is done and delays the
write (`Top-edge reads`_). Any other above-row read waits while the write has
the port. Three other cases wait longer:

- A read that reaches the finished CTU's columns waits until the write is
  done. Only a CTU start that is not the right neighbour in the same CTU row
  can meet one. The origin block below a finished CTU takes its above row
  from the top line instead (`CTU starts`_).
- When the finished CTU is not the new CTU's left neighbour, it may be the one
  above-left whose bottom row holds the new CTU's above-left sample. That
  sample is then read after the write, unless the new CTU lies on the
  picture's left or top edge, and the block at the new CTU's origin waits for
  it when its ``avail_corner`` is set.
- A block that takes its corner from the left-CTU copy waits for the copy.

Reference store
~~~~~~~~~~~~~~~

- Top line, 128 samples: the bottom-most reconstructed sample of each column of
  the CTU so far.
- Left column, 128 samples: the right-most reconstructed sample of each row of
  the CTU row so far, which at a CTU start is the left CTU's right column.
- Corner store, one sample for each 4x4 diagonal of the CTU (63 for a 128 CTU),
  written with the bottom-right sample of each reconstructed 4x4 unit. Decoding
  order is monotone along a diagonal, so the last write before a CU is its
  corner.
- Left-CTU copy, 32 samples: the left CTU's right column at rows ``4k + 3``,
  for corners on the CTU's left edge. It is taken at the edge after
  ``ctu_retiring``, which lies between the finished CTU's last write-back beat
  and the new CTU's first, and a block that takes its corner from it is not
  built before that edge.
- Held corner: the line buffer's sample above-left of the CTU, for the corner
  of the block at the CTU's origin.
- Edge keep, 16 samples, and next corner: the neighbours' samples in the two
  words that straddle the CTU's edges, and the sample above-right of the CTU,
  read while the CTU is decoded.
- ISP snapshot: when an ISP CU starts, the CU's left column and above row with
  its corner, up to 129 samples each. Later sub-partitions take their outside
  references and their corner from it, because the CU's own write-back replaces
  those samples in the top line and left column.

Prediction rules
----------------

The reference model and the RTL follow these readings of H.266.

- Reference lengths: ``refW = 2 * nTbW`` and ``refH = 2 * nTbH`` for MIP and
  for a whole CU; for an ISP sub-partition ``refW = nCbW + nTbW`` and
  ``refH = nCbH + nTbH``. MIP reads only ``W`` above and ``H`` left.
- ISP takes no [1 2 1] reference smoothing. The wide-angle mapping of an ISP
  block uses the CU's width and height.
- An angle that is a multiple of 32, including 0, copies reference samples.
  Other angles use the 4-tap cubic filter: H.266 chooses between the cubic and
  the Gaussian filter only for blocks without ISP, and every block here is an
  ISP sub-partition or narrow group.
- PDPC needs ``nTbW >= 4`` and ``nTbH >= 4``. It applies to planar, DC, modes
  18 and 50, and angular modes with a positive angle away from 18 or 50 whose
  scale is not negative.
- A narrow ISP group is predicted once as a ``4 x nTbH`` block from the
  references before its first sub-partition.
- MIP upsampling is horizontal then vertical, with the full-resolution left and
  top references as the outer samples.
- The MIP input vector for sizeId 0 and 1 starts with
  ``p[0] = 512 - pTemp[0]``, then ``p[i] = pTemp[i] - pTemp[0]``.
- For a negative angle, the main reference is extended by projecting the side
  reference, ``ref[x] = p[-1][-1 + Min((x * invAngle + 256) >> 9, nTbH)]``
  (``nTbW`` for horizontal modes).
- Beyond ``refW`` the main reference is padded with one copy of its last
  sample; no filter tap or PDPC read of an ISP block goes further.
- Availability of a later sub-partition is counted per sample, as H.266 does.

Size and floorplan
------------------

Size
~~~~

The plan counted about 50,000 cells. The first full synthesis (run 001, RTL
of commit 48e7559, four lanes) gave 101,730 cells and 20,833 registers,
20,690 um2 with the macros, and trial syntheses by unit gave:

============  ========  =====================================================
Unit          Cells     Main cost
============  ========  =====================================================
angular       49,100    eight filter lanes with PDPC, 2,580 reference flops,
                        window shifters and the negative-angle projection
refs          31,500    top line, left column, corner store, ISP snapshot,
                        2,580 bundle flops, two 128-sample rotators
mip_mac,      21,300    four lanes of eight multiply-adds, the reduced block
bdry, ups               store, 1,280 boundary flops
isp_seq,      7,200     block table and rectangle compares, FIFO
recon, cmd
============  ========  =====================================================

The plan left out the bundle registers between refs and the predictors, the
predictors' own copies of the references (review case S1) and the ISP
snapshot (S2), and it counted one filter lane's worth of angular logic. At two
lanes the MIP engine is 17,896 cells, 3,400 fewer, and it misses the MIP loop
of 20 cycles, so ``LANES`` stays at 4. The planned size is corrected to about
100,000 cells. Registers keep their names and polarity in synthesis, which adds
about 5%.

Outline
~~~~~~~

The core holds the measured cells and the six macros (5,618 um2) at 52%
starting utilization, 1.5 times as wide as high, in whole rows and sites. The
floorplan counts 15,206 um2 of standard cells in the netlist of the frozen
RTL, so the core needs (15,206 + 5,618) um2 / 0.52 = 40,046 um2, which rounds
up to 244.78 x 163.62 um (40,051 um2). With 2.16 um of margin on every side
the die is 249.10 x 167.94 um (41,834 um2).

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit f2ecc5b: 103,124 cells and 20,710 um2 of
cell area after synthesis, of which 5,618 um2 are the six macros and 15,092
um2 standard cells. Its placement in run 013 missed the placement bound
(-80.9 ps against -50 ps in func at SS), in the angular lanes' four-product
sum, the reference shifters' offset fan-out and the MIP boundary's quad pass
signals. Commit eada087 splits the sum over the tap and filter stages and
registers the offsets and pass signals near their loads, with no change of any
cycle count. The freeze now stands at commit eada087: 105,673 cells, 20,556 of
them registers, and 20,956 um2 of cell area (15,338 um2 standard cells).

Two later changes answer review findings: commit 84e91ae bounds four array
reads (row C3), and commit 319d79a loads only the reference entries that an
ISP block reads (rows C1 and P1 to P9). Neither changes a cycle count. The
RTL then gives 104,247 cells, 20,582 of them registers, and 20,869 um2 after
synthesis. Two further changes for the partial load, the reference store
clock (commit 7063c72, rows B1 to B5) and angular's registers by beat use
(commit de3d0b4, rows A1 to A3), change no cycle count either. The RTL of
commit b02623d, which holds both, gives 105,441 cells, 20,584 of them
registers, and 20,929 um2 after synthesis (run 029).

The outline stays as frozen above (the flow's ``CORE_FROZEN``), so the new
RTL starts at 52.6% utilization in place of 52%. The floorplan stops if cells
and macros fill more than 55% of the core. Any later change of the RTL needs
a reason from a report, a review finding or a failing test, and is recorded
with that reason in the run records.

Floorplan
~~~~~~~~~

From west to east: a 20 um entry strip for cmd and the residual port, the
weight group (two columns of two 16.7 x 42 um macros, pins facing a 50 um
channel that holds the four lanes), the line-buffer group (two 16.7 x 84 um
macros facing each other across 25 um, with the reference flops between and
below them) and a 30 um strip for recon and the output FIFO at the east edge.
Every macro is flush with the north edge, in R0 or MY. Each macro has a 2 um
halo and a soft blockage along its pin edge sized for five hold buffers per
input pin. ``cmd_in`` and ``res_in`` pins are on the west edge, ``res_in`` from
y = 4 to 24 um and ``cmd_in`` from 56 to 120 um, and ``rec_out`` on the east
edge from 2 to 116 um, all below y = 120 um, nearer the clock root than the
north edge. Clock, reset and scan are on the south, each scan chain's pins below
the strip of flops that it covers.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7 (M1 only for cell pins). The grid has M1 and M2
rails on every row, M5 straps (0.12 um every 5.4 um) crossed by M6 straps
(0.288 um every 5.4 um), M8 straps of 1.6 um every 21.6 um and M9 straps of
1.6 um every 20 um, with the block's supply pins on M9. The M8 pitch is four
M6 pitches, so that every M8 strap of either net gets its stacks from M5 past
the M6 straps (run 034). The macros join the grid through their M4 pins and
M5. Static IR drop is at most 3% of the supply on each rail, at the
workload's power. In the decoder top this block's drop adds to the top grid's,
so the top's budget is what remains of the chip's.

Timing budgets
~~~~~~~~~~~~~~

At 1.0 GHz with 30 ps of setup uncertainty and 5% OCV, a register-to-register
stage has about 900 ps of logic at the slow corner, about 20 to 22 cells. The
weight read (218 ps clock-to-output at typical, 10% derate because the macro
has only a typical view) goes straight into a register by each lane before
the multipliers. Port budgets of 400 to 500 ps leave 450 to 550 ps inside, so
every port is registered at the boundary. The clock tree has 350 ps of
insertion and 80 ps of skew to spend, and a path from the south-edge clock
pin to a register passes up to ten buffers and two or three clock gates. The
tree's buffers and gates are therefore SLVT, which took the insertion at SS
from 392.0 to 292.0 ps on one placement (run 027). The RTL instantiates its
clock gates as LVT cells, and the clock tree stage swaps them. Each SRAM is
clocked through a buffer of its own beside its clock pin, fed from the leaf of
the tree that clocks it nearest to the registers' mean arrival; hung straight
on a leaf, the SRAMs set the worst insertion and skew at SS (run 013).

Hold is repaired at FF in three stages, each on its own estimate of the
wires: the clock tree stage on placement estimates, the route stage on global
routes and the first routed round on the flow's extraction. Later routed
rounds repair only misses, so sign-off reads the first routed round's margin
less the error of the flow's extraction against its own. On release 1.1's
layout that error was +0.6 ps on average over the endpoints within 30 ps of
the limit and 5.5 ps at the 99.9th percentile, and input ports read 3.2 ps
more, since the repair sessions count their budgets from a register picked
over three corners (run 041). The first routed round therefore repairs to
12 ps, which that layout's errors put at +9.4 ps in sign-off. Global routing
reads the extraction without bias (median -0.1 ps), so the route stage aims
at the same 12 ps. The placement estimate scatters 3.2 ps about global
routing and the route stage repairs after it, so the tree stage keeps 10 ps.
Release 1.2 reads +6.7 ps in sign-off (run 044), at a path from an input
port, whose budget the margins do not reach.

Clock tree
~~~~~~~~~~

The clock takes about half of the partial load: 2.822 of 5.749 mW on
release 1.1, against 3.844 of 8.654 mW in the full load (run 040). Of the
partial load's clock, 1.047 mW is the registers' own clock pins, 0.838 mW the
unit trees between the 10 unit gates and the 532 fine gates, 0.500 mW the
trees below the fine gates, 0.163 mW the trunk above every gate, 0.149 mW
the gates themselves and 0.117 mW the leakage of the tree's SLVT cells. The
registers are well gated (3.6% of their clock edges reach them in the
partial load), so what runs all the time is the trunk, the unit trees and
the fine gates' clock pins. Each unit tree runs whenever its unit gate is
open, and 1.248 mW of the partial load's clock was paid on edges after which
no register took a new value, 0.403 mW of it below the unit gates of cmd,
isp_seq and recon, which were open in nearly every cycle.

The tree is planned as follows.

- Levels. A BUFx16f trunk from the south-edge clock pin feeds the 10 unit
  gates, each unit gate a tree to its fine gates and registers, and each fine
  gate a tree to its registers. Gates are levels of the tree, so a register
  sees up to ten buffers and two gates.
- Clusters. The tree builder groups the sinks of each gate on their own, so
  no leaf mixes registers of two gates. Leaves drive at most 64 pins and aim
  at 37.5 ps of slew at the registers, the builder's figure from the
  libraries. The routed worst clock-pin slew was 54.8 ps in sign-off against
  the limit of 60 ps (run 037), so the aim is kept and no cluster is made
  larger.
- Buffer sizes. BUFx4 to BUFx16f in SLVT, sized by load, with BUFx16f at the
  root. On average a buffer drives a third to a half of the load that 60 ps
  of slew would allow, because the long branches of widely spread gates set
  the sizes. Smaller buffers were tried on the same placement (run 042): a
  list without BUFx12 and BUFx16f gave the same clock power with 165 more
  buffers, and BUFx2 to BUFx8 with a BUFx8 root saved 8.5% of the tree's
  power but added 35 ps of insertion, which the LVT cells below need.
- Wire. Clock nets route on M4 to M7, and the tree is estimated on M5's
  resistance, since the platform's default value is nearly three times M5's.
  The upper half of the levels gets double spacing. Release 1.1 had 96.9 mm
  of clock wire, 86 mm of it in the nets of the two lowest levels.
- Gate places. The placer leaves a gate near its enable logic, 63 um on
  average from the centre of its registers. Moving every gate to that centre
  before the tree gave 283 more buffers and no less clock power by the
  estimate of run 042, because a gate's registers are spread as widely as
  their data, so gates stay where the placer puts them. Lining the registers
  up by gate during placement cut the clock wire by 7% but left the placement
  105 ps short of the clock (run 042). No two gates share an enable except the
  four lanes of mip_mac, idle in the partial load, and no gate is copied.
- Threshold. The tree is built in SLVT, so that its latest register meets the
  insertion limit. The tree stage then moves each buffer and gate, smallest
  subtree first, to its LVT twin (and a gate to ICGx1) where every register
  below it still arrives 10 ps ahead of the latest register and no later than
  330 ps, and the slew at its loads stays under 40 ps at SS, on placement
  estimates. Routing put the latest register up to 10 ps after the step's
  bound (run 043), so the bound lies 20 ps under the insertion limit. On
  release 1.2's placement the tree reached 330.8 ps at SS without the step,
  which then moved 816 of 2,392 cells, for 338.4 ps of insertion and 54.4 ps
  of skew at SS (run 044). SLVT cells leak ten times as much as their LVT
  twins. A branch can still come out far slower routed than estimated: in run
  048 refs' stage registers below an LVT leaf buffer reached 336.3 ps, 81.4 ps
  after the earliest register. The last two routed rounds therefore read the
  routed arrivals at SS and give the latest register's LVT tree cells, nearest
  first, their SLVT twin until the skew is at most 72 ps, and the round's
  repair then mends the paths that the earlier clock moved. The recovery
  stage then gives SLVT tree cells their LVT twin on the routed wires,
  smallest subtree first, where every register below the cell that drives
  the swapped one stays between the tree's earliest arrival and its latest
  less 2 ps, the swapped cell's loads stay under 60 ps of slew at SS, no pin
  of a register, SRAM or gate below it falls under the recovery's setup or
  hold margin or under its own slack where that was lower, and the design's
  worst slacks do not fall. On release 1.4's routed rounds it moved 713
  of the 1,114 SLVT tree cells, which took the partial load from 5.720 to
  5.605 mW together with the logic's RVT pass (run 049).
- SRAMs. Each SRAM has its own buffer beside its clock pin, fed from the
  leaf that clocks it nearest to the registers' mean arrival (Timing
  budgets).

Every setting of the clock tree stage has its reason here or in the stage's
settings: the skew bound of 60 ps leaves 20 ps of the skew limit to routing,
and the tree has no inverters, so that every gate and register sees the
rising edge of the port without a phase to check.

Clocking, reset and test
------------------------

``core_clk`` is the only clock. ``rst_n`` is registered once at entry into the
internal reset ``rst``; only control state is reset. The ready and
``rec_out_valid`` flops are also cleared from ``rst_n`` at the port, so they
are low from the first edge that samples ``rst_n`` low. The gate of the
``rec_out_data`` register is closed by ``rst_n`` at that edge and by ``rst``
after it, so the output data keeps its value through a reset.

Clock gating has two levels. A unit gate stops each unit's clock in every cycle
in which the unit has no work, and stage and lane gates below it cover the
wide registers. A gate over a reset flop is held open while ``rst`` is high,
because a synchronous reset cannot reach a flop whose clock is stopped.
``scan_en`` holds every gate open. The operands of a multiplier or filter are
held when its lane has no valid work.

A macro's clock stays on at every edge where its ``ce`` is high, so that no
access is lost or moved to a later edge. Once the work has drained and no
input is offered, every gate is closed.

Every flop becomes a scan flop after the floorplan, and 16 chains are
stitched after the first global placement, ahead of timing-driven placement.
A shift step between flops under different clock gates needs hold buffers,
so the chains take the flops clock gate by clock gate. Each gate's flops are
cut by place into groups of at most 16, the groups into two columns a chain
by their centres, and each chain runs up its west column and down its east
one, so that both of its ends lie near its pins. ASAP7 scan flops have only
QN, so the chains invert.

ISP path loads
~~~~~~~~~~~~~~

An ISP sample costs about 1.5 times a sample of the mixed stream (run 019).
The reference lines are the largest excess, because every block loaded all
129 entries of each line in refs and again in angular, while the ISP blocks
of both loads read 18 entries above and 17 left on average. The ISP path
therefore loads and moves only the reference entries that a block can read.
Entry ``k`` of a line is ``ref_above[k]`` or ``ref_left[k]``, group ``g`` is
entries ``4g + 1`` to ``4g + 4`` and segment ``s`` is entries ``16s + 1`` to
``16s + 16``. The corner, entry 0, loads with every block.

- The bundle in refs loads the groups ``g`` with ``4g < ref_w`` above and
  ``4g < ref_h`` left. For the first block of an ISP CU, the side that the
  ISP snapshot takes (above for a column split, left for a row split) loads
  up to ``2 * nCbW`` or ``2 * nCbH`` instead, since the snapshot serves every
  later sub-partition. The left line had one gate (``u_gate_left``) and now
  has one a group, like the above line, all at the same level under the refs
  unit gate, with ``bundle_pblk`` on a gate of its own that opens at every
  bundle. Groups past those lengths keep older samples, which the ``bundle``
  channel defines as don't-care. The line-buffer read fills its groups as
  before.
- angular captures ``above`` and ``left`` in segments. Each segment has its
  own gate, a sibling of ``u_gate_capture`` and ``u_gate_left`` under the
  angular unit gate, 18 gates in place of two. A take loads the segments
  with ``16s < ref_w`` above and ``16s < ref_h`` left. The row shift of the
  left line for gathered taps stays a plain shift toward entry 0 of the
  loaded segments. Stale entries then enter only at positions above the
  reference length, and each take loads the line again. The pad past the
  reference length comes from ``blk_main_pad`` and never from a stored
  entry past ``ref_w`` or ``ref_h``.
- The ISP snapshot loads its entries from 24 upward only when ``2 * nCbW``
  (column split) or ``2 * nCbH`` (row split) is more than 24.

The second cause is logic that switches on beats that do not use it. The
side window shifter and the lanes' side operand registers move only in
planar blocks and in blocks with PDPC, the two users of side taps, and the
DC adder tree takes new operands only in DC blocks. The main window moves on
every beat.

No gate level is added, and no cycle count changes. The unit gates of
isp_seq, recon and cmd were left as they were here, although they were open in nearly
every cycle of both loads: their enables would have to cover the port ready
flops through reset, commands that wait on ``mip_busy`` or ``pipe_idle``, and
single-cycle pulses, for about 1.3 points of the ratio. Release 1.2 narrows
them (Unit clocks of cmd, isp_seq and recon).

These measures reach about 74% by the estimate of run 019, not 50%. On the
layout of run 022 they took 10.3% off an ISP sample, and the partial load
came to 68.8% of the full load at the paced rate, 77.3% at the old one (run
025). The
partial load falls below half the full load only when an ISP sample costs no
more than a mixed sample that is not ISP (1.75 pJ in run 019), about 55% less
than now, because the full load carries the same ISP work.

Reference store clock
~~~~~~~~~~~~~~~~~~~~~

refs has two unit gates, siblings below the clock root. ``u_gate_store``
clocks the reference store, whose 320 gates (128 top line, 128 left column,
63 corner and the left-CTU copy) hold 3,510 flops. ``u_gate_unit`` clocks the
rest of refs: the two line-buffer macros, the control registers (the block
and line states, ``pblk_ready``, the read counters, the rotation amounts,
``bundle_valid`` and the snapshot counters) and the gates of the block, CTU,
word pair, edge keep, corner and stage registers, the 65 bundle groups and
the ISP snapshot.

The store loads only on a write-back beat and at the left-CTU copy, and the
rest of refs loads nothing on a write-back beat. With a single gate both halves were
clocked whenever either had work. On run 022 that gate was open in 50.1% of
the partial load's cycles, while write-back beats came in 26.7%.

- ``u_gate_store`` opens on ``wb_valid || retired_q``. ``wb_valid`` is
  recon's write-back flop and ``retired_q`` is ``ctu_retiring`` registered,
  which takes the left-CTU copy. The store has no reset flops and needs no
  reset term. Every store gate's own enable holds ``wb_valid`` or the copy's
  ``retired_q``, so none of them opens while this gate is closed.
- ``u_gate_unit`` keeps its enable without ``wb_valid``: ``rst ||
  pblk_valid || (pblk_next && state == ST_IDLE) || (state != ST_IDLE &&
  state != ST_READ_WAIT) || bundle_valid || snapshot_pending != 0 ||
  read_data_valid || line_busy || ctu_retiring || retired_q ||
  ctu_flushed``. ``line_busy`` is high in every line state but
  ``LINE_IDLE``, ``LINE_READY`` and a ``LINE_ARMED`` that still waits for
  ``ctu_retiring``. An assertion in refs holds that no state change, gate
  enable or macro access of this half comes while the gate is closed.
- The new gate takes ``core_clk`` and ``scan_en`` like every unit gate, at
  the depth of ``u_gate_unit``, and the store gates stay one level below it.
  No gate level is added.

A write-back beat is still written at the edge that takes it from recon, so a
bundle built at that edge reads it. Both gates are open for the left-CTU copy,
since ``retired_q`` is a term of each, and both are closed in the idle
window. No register is
added to or taken from any path, so a 16x16 MIP CU still takes 32 cycles, the
MIP loop 20 and the ISP turnaround 9. Synthesis of this RTL gives 103,845
cells, 20,582 of them registers, and 20,806 um2, against 104,247 cells and
20,869 um2 before, from a different mapping of the same logic.

The store's paths into the bundle groups, the snapshot and the line-buffer
write data now start and end below different gates, so they lose the common
clock path below ``u_gate_unit``. On run 022 at SS the worst of them had
149.9 ps of setup slack, into an above group, with 17.5 ps of reconvergence
credit, of which 7.6 ps lie above the two gates.

The saving is estimated from run 022's power by instance and from the open
shares of the gates in the bench's ``partial`` and ``workload`` runs on this
RTL, which give the old gate the same shares as run 022's activity. Each half
of the old tree is scaled by the share of its own gate. The high figure
splits the tree by its leaves, and the low one by wire, taken as the minimum
spanning tree of each half's sinks on run 022's placement (686 um for the
store and 569 um for the rest, against 1,036 um for all 468 sinks), because
the two halves overlap.

=============================================  ===============  ===============
Figure                                         Partial load     Full load
=============================================  ===============  ===============
Old unit gate open                             50.2%            73.9%
Store gate open                                27.1%            55.4%
Unit gate open                                 29.6%            23.0%
Old tree and clock pins below the gate (mW)    0.688            1.015
Saving (mW)                                    0.23 to 0.30     0.34 to 0.41
=============================================  ===============  ===============

The partial load would then be 68.6% to 68.9% of the full load, against
68.8% on run 022, and idle about 5.4% of the full load. The change saves 3%
to 5% of both loads but does not move their ratio, because the full load's
dense write-back leaves the rest of refs idle in most of its cycles too.

Two other measures were weighed and not taken.

- Writing only the store entries that a block leaves behind would cut
  top-line writes from 2,752 to 568 in the partial load, but from 11,392 to
  1,136 in the full one. From run 022's power of the top-line flops and the
  trees below their gates it would save about 0.14 and 0.45 mW, and the ratio
  would rise to about 70.6%.
- recon's unit gate is open in 99.3% of the partial load's cycles and 100% of
  the full load's, but recon loads anything in only 64.8% and 68.4%. Closing
  it in the others would gain about 0.3 points of the ratio and meets the
  hazards that kept the unit gates of cmd, recon and isp_seq as they were (ISP
  path loads). Release 1.2 narrows all three (Unit clocks of cmd, isp_seq and
  recon).

Angular registers by beat use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the ISP path loads, angular is the largest row of the partial load:
2.323 mW in its cells and 0.479 mW in the clock tree below its gates, of
6.575 mW in all (run 025, on the layout of run 022). Its stage gates already
open once a beat and no more. In the 1,709 cycles of the partial window the
tap, filter, PDPC and output gates each ran in 456 cycles, one for each
output beat. What is left to cut lies in registers that a beat clocks
without using them, and in the unit clock while angular waits on recon. The
figures below come from run 022's split by register group and from the
bench's ``partial`` run on the RTL of commit cdef064 (86 blocks, 456 beats).

- 464 of the 1,508 lane pipeline registers serve PDPC alone: the weight
  exponents of the tap stage (``left_exponent_q``, ``top_exponent_q``), the
  side references and exponents of the filter stage (``left_ref_q``,
  ``top_ref_q``, ``left_exponent_r``, ``top_exponent_r``), and the correction
  and weights of the PDPC stage (``pre_q``, ``left_weight_q``,
  ``top_weight_q``). 368 of the 456 beats (80.7%) belong to blocks without
  PDPC. These registers took 0.210 mW, 0.156 mW of it in their clock pins,
  and about 0.074 mW of the tree below the tap, filter and PDPC gates.
- The coefficient registers (``coefficient_q``, 256 flops, 0.207 mW with
  their logic) load on every beat. Outside planar blocks a lane's four
  coefficients depend only on the fraction bits of the main accumulator,
  ``seq_main_acc[4:0]``, and on constants of the block. 230 of the 456
  beats keep the fraction bits of the beat before them.
- The angular unit gate was open in 1,271 cycles of the window (74.4%). In
  385 of them the output register waits on recon (``ang_pred_valid`` high,
  ``ang_pred_ready`` low) and no register of the unit changes. The full
  load has no such cycle, since recon never waits there.

Angular therefore clocks each register group only for the beats that use it.

- A block flag ``blk_pdpc`` (``pdpc_left`` or ``pdpc_top`` of the block,
  which covers planar and DC blocks that are 4 or more in both sizes) is
  registered at the take. Three new gates load the PDPC registers of each
  stage for beats of such blocks only: ``u_gate_tap_pdpc`` (enable
  ``advance && blk_pdpc``), ``u_gate_filter_pdpc`` (``r1_valid && !stall &&
  blk_pdpc``) and ``u_gate_pdpc_terms`` (``r2_valid && !stall &&
  blk_pdpc``). In a block without PDPC these registers hold values of an
  earlier block, so each lane passes its filtered sample on unchanged and
  feeds zero in place of it into the correction adders, which then stay
  still. With both weights zero the corrected sample would be
  ``(64 * f + 32) >> 6 = f`` for the filtered sample ``f``, so the output
  is the same.
- The planar sum never reads these registers. Its four operands, including
  the side tap, load into ``operand_q`` at the tap stage, and
  ``left_ref_q`` and ``top_ref_q`` feed only the PDPC correction. Planar
  blocks 1 or 2 high, which take no PDPC, therefore leave them alone.
- A new gate ``u_gate_coefficient`` loads ``coefficient_q`` with enable
  ``advance && (blk_planar || seq_coefficient_new)``. The flag
  ``seq_coefficient_new`` moves with the sequence stage. It is set at the
  take, and at every advance it takes ``main_acc_next[4:0] !=
  seq_main_acc[4:0]``. The first beat of every block therefore loads its
  coefficients, and a later beat loads them when its fraction bits differ
  from those of the beat ahead of it. Blocks with an angle that is a
  multiple of 32 load once. Planar coefficients depend on the sample
  position, so planar blocks load on every beat as before.
- The unit gate's enable becomes ``rst || take || (!ang_bundle_ready &&
  !stall)``, where ``stall`` is ``ang_pred_valid && !ang_pred_ready``. It
  was ``rst || busy || take || !ang_bundle_ready``, and ``busy`` implies
  ``!ang_bundle_ready``. In a stall cycle every register on the unit clock
  keeps its value. ``seq_valid``, ``seq_gap``, ``busy``,
  ``ang_bundle_ready``, the stage valids and ``ang_pred_valid`` hold by
  their own rules, and ``dc_phase`` is zero once two edges have followed
  the take, while the first output beat comes five edges after it. Every
  gate below
  is closed as well, since each enable needs ``take``, ``advance``,
  ``!stall`` or a nonzero ``dc_phase``. The registers keep their own hold
  rules for a stall, so that their function does not rest on the gate,
  although no clock edge now reaches them in a stall.

Only one block is in angular at a time, because ``ang_bundle_ready`` stays
low until the last beat of a block has left on ``ang_pred``. The block flags
and ``seq_coefficient_new`` therefore never meet beats of two blocks.

No gate level is added. The four new gates are siblings of ``u_gate_tap``
under the angular unit gate, which then feeds 31 gates in place of 27.
Their enables come from flops (``seq_valid``, ``seq_gap``, the stage valids,
the block flags, ``seq_coefficient_new``) through a few gates, like those of
the existing stage gates. The unit gate's enable now also depends on recon's
``ang_pred_ready`` flop. It cannot be registered, because the gate must open
again at the edge that takes the waiting beat. No register leaves the gated
clocks, and no cycle count changes: the handshakes, valid flags and stages
stay as they are, so the ISP turnaround of 9 cycles, the MIP loop of 20
cycles and 32 cycles a 16x16 MIP CU hold. Synthesis of this RTL gives
104,601 cells, 20,585 of them registers, and 20,886 um2, against 104,247,
20,582 and 20,869 um2 before, and its estimate of the layout meets the clock
with 2 ps to spare (4 ps before).

The saving is estimated with the arithmetic of run 019, from the figures
above:

=========================  ===================================================  ========
Part                       Computation                                          Partial
=========================  ===================================================  ========
PDPC register clock pins   0.156 mW x 0.807                                     0.126 mW
``top_ref_q`` data         0.023 mW x 0.86 (its toggles on beats without PDPC)  0.020 mW
PDPC share of stage trees  0.074 mW x 0.807 x 0.5 (the trees still span lanes)  0.030 mW
Correction adders          at most 0.02 mW                                      0.010 mW
Coefficient registers      (0.091 + 0.006) mW x 0.504 + 0.036 mW x 0.504 x 0.5  0.058 mW
Stall cycles, tree         0.141 mW x 385 / 1,271                               0.043 mW
Stall cycles, pins         27 gates and 10 flops on the unit clock              0.005 mW
Clock pins of new gates    four gates on the unit clock                         -0.001 mW
Total                                                                           0.291 mW
=========================  ===================================================  ========

A tree share goes by the number of flops below the gate (256 of the tap
gate's 625 for the coefficients), and half of it is counted, since the
trees that remain still span the eight lanes.

The full load carries the same 456 ISP beats, spread over 2,794 / 1,709
times the window, and it has no stall cycle. It falls by (0.291 - 0.048) x
1,709 / 2,794 = 0.149 mW. The partial load would then be 6.284 mW of
9.402 mW, 66.8% in place of 68.8%. The limit of 50% stays out of reach,
since it needs about 2.6 mW out of ISP work alone.

On the changed RTL the bench's ``partial`` run gives the clock counts that
the estimate assumes: the unit clock runs in 886 cycles of the window in
place of 1,271, the coefficients load on 226 beats, the PDPC registers on
88, and every other gate runs as before.

Three other measures were weighed and left out. The stage gates already
follow the beats, so gating each stage by its own valid gains nothing.
Leaving out the capture of a reference line that a block never reads
applies to 10 of the 86 blocks. Holding the operands on DC beats and the
unused taps of integer slopes touches 5.4% of the beats.

Unit clocks of cmd, isp_seq and recon
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit gates of cmd, isp_seq and recon were open in nearly every cycle of
both loads, while the registers below them loaded in a fifth or less of the
cycles (cmd, isp_seq) or in two thirds (recon). Each enable held a ``busy``
flop, which stayed high while any work was left in the unit, and the valids
of the unit's input channels, so the gate stayed open through every wait. On
run 040's layout the edges that reached these segments with nothing to load
cost 0.355 mW in each load.

Each of the three enables is now the union of the conditions under which a
register on the unit clock can take a new value. A stage gate below the unit
gate loads only when its own enable is high, and every such enable implies one
of the terms, so no stage gate opens while the unit gate is closed. The
``busy`` flops fed only the enables and are removed.

- cmd: ``rst | in_push | in_pop | queue_pop | config_apply | weight_start |
  wgt_wr_valid``, in place of ``rst | busy | cmd_in_valid``. The input
  buffer moves on a push or a pop. The decode state and the weight counters
  move on a pop (a header or a weight row) or when a wait ends. A CU enters
  the queue only with a pop of the input buffer and leaves it on
  ``queue_pop``. The configuration loads on ``config_apply``.
- isp_seq: ``rst || cu_take || current_load || candidate_load || go || push
  || retire || send || cu_ready == incoming_valid || !checked || (conflict_q
  & ~entry_valid) != 0 || (pblk_held && pblk_ready) || (rblk_valid &&
  rblk_ready) || ctu_change || ctu_flushed || mip_weights_done ||
  mip_busy_next != mip_busy || pipe_idle_next != pipe_idle``, in place of
  ``rst | busy | cu_valid | wb_valid | mip_weights_done``. The seven terms
  after ``rst`` are the loads of the CU, candidate, table, push, ``pblk`` and
  ``rblk`` registers and of the pointers and valids that move with them. A
  write-back beat that does not end a block changes nothing in isp_seq, so
  ``wb_valid`` alone no longer opens the gate. ``retire`` is ``wb_valid &&
  wb.last``. The other terms are the ready, held and waiting flops, which
  change by their own rules, and the status flops. ``ctu_change`` moves the
  CTU-start wait for ``ctu_armed`` and ``ctu_flushed`` ends the wait for the
  line-buffer write.
- recon: ``rst | res_push | rblk_push | mip_push | ang_push | fire |
  wb_valid | store_count != 0``, in place of ``rst | busy | res_in_valid |
  rblk_valid | mip_pred_valid | ang_pred_valid``. ``fire`` covers the pops
  of the residual, prediction and block queues, the beat counters and the
  write-back register. The output register and the store load only with
  ``wb_valid`` or a stored beat. ``store_count != 0`` stands in for
  ``out_load`` to keep ``rec_out_ready``, a port, off the enable, so the gate
  also stays open while stored beats wait on ``rec_out``. Neither load has
  such a cycle.

No cycle count changes. The enable is high in every cycle in which some
register of the unit would take a value other than its own, so every register
follows the same sequence as under a free-running unit clock. The handshakes,
valid flags and ready flops keep their rules, and no register is added to a
path. A 16x16 MIP CU still takes 32 cycles, the MIP loop 20 and the ISP
turnaround 9. On every test of the bench, at four seeds, the block's ports and
the channels between cmd, isp_seq, recon and the other units carry the same
values in every cycle as with the old enables.

Three hazards had kept these gates as they were, as the section ISP path
loads says. Each is covered
as follows.

- Port ready flops through reset. ``cmd_in_ready``, ``res_in_ready``,
  ``rblk_ready``, the two prediction readies and ``rec_out_valid`` run on
  ``core_clk`` before the gates and clear from ``rst_n``, so the unit gates
  do not reach them. ``cu_ready`` is a flop on isp_seq's unit clock. It
  resets low and must rise at the first edge after reset, when no transfer
  is pending. After any other edge it is the inverse of ``incoming_valid``,
  so the term ``cu_ready == incoming_valid`` is high exactly when it still
  has to rise. ``checked`` also resets low and opens the gate at the same
  edge. Every enable keeps ``rst``, because a synchronous reset cannot reach
  a flop whose clock is stopped.
- Commands that wait. A CONFIG packet waits in cmd for an empty queue and
  ``pipe_idle``, and a WEIGHTS packet for an empty queue and ``mip_busy``
  low. The gate stays closed while they wait and opens on ``config_apply``
  or ``weight_start``, at the edge at which the wait ends. Both come from
  flops of cmd and isp_seq. In isp_seq a candidate that waits for a retire,
  for room in the table or for refs opens the gate through ``go`` in the
  cycle it issues, and ``go`` already counts a retire of that cycle.
- Single-cycle pulses and flops that follow by one edge. ``wgt_wr_valid``
  in cmd and ``wb_valid`` in recon are high for one cycle and need the next
  edge to clear, so each is a term of its own. ``loop_issue`` in isp_seq
  feeds only the MIP loop assertion at the top and now runs on ``core_clk``,
  so that it needs no term. It is the one flop of the three units that is
  now clocked in every cycle, idle included. ``mip_weights_done`` from mip_mac is a
  one-cycle input that counts ``mip_pending`` down at its own edge. ``mip_busy`` and
  ``pipe_idle`` are registered from the state before the edge, so the
  enable compares each with its next value. ``conflict_q`` follows the table
  and the candidate by one edge. A candidate load or a push clears
  ``checked`` for that edge, and a retired entry whose conflict bit is still
  set is caught by ``conflict_q & ~entry_valid``.

Each of the three units carries an assertion (``unit_clock_covers_loads``)
that holds, in every cycle in which the unit enable is low, that no register
of the unit would change and no stage gate below it would open. Its terms are
written from each register's own rule and not from the enable.

The enables now depend on more logic than before: the decode of the input
buffer head in cmd, the issue and send conditions of isp_seq and ``fire`` in
recon, besides the readies of the neighbouring units, which are flops. These
are the same signals that already drive the stage gates one level below, but
the unit gate sits one level higher in the tree, so its enable has less of
the cycle. The ports reach the enables as before, ``cmd_in_valid`` in cmd and
``res_in_valid`` in recon, each now through an AND with its ready flop.
Synthesis of this RTL gives 104,686 cells, 20,581 of them registers, and
20,916 um2, against 105,441, 20,584 and 20,929 um2 before. With ideal clocks
and before any repair, the worst paths into the unit gates' enables keep
377 ps (cmd, from ``cmd_in_valid``), 233 ps (isp_seq) and 294 ps (recon) of
slack, against 429, 590 and 460 ps before. On the routed layout of run 043,
with the tree built and the flow's extraction at SS, they keep 166.5, 117.9
and 70.7 ps.

The open shares below count the rising edges of each gated unit clock in the
bench's measured windows on RTL (1,708 cycles of ``partial``, 2,794 of
``workload``). With the new enables each gate is open only in cycles in which
something below it loads, apart from recon while stored beats wait on
``rec_out``, and the shares agree with the load shares
of run 040's gate-level activity to within 0.1 points.

==================  ===============  ===============  ===============  ===============
Unit gate           Partial, before  Partial, after   Full, before     Full, after
==================  ===============  ===============  ===============  ===============
``u_cmd``           95.2%            4.7%             100.0%           6.9%
``u_isp_seq``       99.8%            20.0%            99.9%            18.0%
``u_recon``         99.4%            64.9%            100.0%           68.4%
==================  ===============  ===============  ===============  ===============

With the rest of the clock as on run 040, closing these gates in the cycles
without a load takes about 0.355 mW off both loads. The partial load would
then be (5.749 - 0.355) / (8.654 - 0.355) = 65.0% of the full load, against
66.4%, and idle is unchanged, since all three gates were already closed
there. The limit of 50% stays out of reach by this change alone.

On the layout of run 043 the unit trees of the three units took 0.110 mW of
the partial load, against 0.382 mW on release 1.1 (run 040).

Loads for power
---------------

All three figures are standard-cell power from routed-design activity.

- Full load: the bench's ``workload`` run, a mixed CTU stream with inputs
  always offered and ``rec_out_ready`` always high. By samples it is about 40%
  MIP, 30% ISP and 30% EXTERNAL, over CU sizes 8x8 to 32x32.
- Partial load: the ``partial`` run, the ISP CUs of that stream alone with
  the MIP engine idle, at half the full load's sample rate. A credit counter
  offers residual beats at 2.336 samples a cycle, half of the 4.672
  samples/ns that the ``workload`` run carries since CTU starts no longer
  drain the pipe (12,288 samples from 779.5 ns to 3409.5 ns).
- Idle: the ``idle`` run, clock running, reset done, weights loaded and no
  traffic.

The ``workload`` run fails when its rate, the mixed picture's samples over its
power window, moves more than 1% from twice the partial rate. The ``partial``
run fails when the rate at which ``res_in`` takes samples, from the first
residual beat to the last, is more than 1% above the partial rate, since the
pace must bind. The design takes the partial stream at 2.24 samples a
nanosecond in all, 4% below the pace, because the stream ends with 8x8
CUs split into 2-wide sub-partitions, which the ISP turnaround holds to
about 2.0. The partial figure is measured at the rate that the design takes.

Partial load over full load is close to half the ratio of ISP to mixed energy
per sample plus half the idle floor over full load, so both the idle floor and
the energy per ISP sample are budgets.
