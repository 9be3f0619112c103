Design review
=============

The plan's review found the faults below, each with a failing case. Each row
gives the fix now in the specification, the test or run that covers it, and
its result on the frozen RTL and the final layout. No requirement was eased.
Rows S1 and S2 come from a second reading of the plan against the
requirements, after the first RTL was planned.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - Four 16x16 MIP CUs in z-order: each reads the one ahead, so no design
       reaches 32 cycles a CU on that stream; with weight row ``r`` in macro
       ``r mod 4`` a transposed mode reads four rows from one macro.
     - high
     - Sustained rate read as the rate with no reconstruction wait (limit on
       ``mip16_cycles_per_cu``); MIP loop bounded at 20 cycles; rows skewed
       across macros as ``(j + j / S) mod 4``.
     - bench ``workload`` prints ``mip16_cycles_per_cu`` (normal and
       transposed) and ``mip16_zorder_cycles_per_cu``; ``throughput`` checks
       the loop at the ports; RTL assertion on the MIP loop.
     - pass: 32 cycles a CU (normal and transposed), 47.87 in z-order, MIP loop 20 at the ports
   * - R2
     - Quad split of a 32x32 in a 128 CTU: the first CU's write-back destroys
       the corners of the second and third CUs.
     - high
     - Corner store of one sample per 4x4 diagonal; left-CTU column copy every
       fourth row; line-buffer corner held for the CTU's top edge.
     - bench ``edges`` (deep splits, ISP modes 2, 18, 34, 50, 66 on the CTU's
       left edge and inside), ``isp`` and ``workload`` against the model.
     - pass
   * - R3
     - Reset with ``rec_out_ready`` low and headers queued: gated flops never
       see the reset, stale beats leave after it.
     - high
     - Every clock gate over a reset flop is open while reset is applied.
     - bench ``reset`` (``rec_out_ready`` low across reset, queue not empty).
     - pass; no control output unknown after reset in the routed netlist of run 013
   * - R4
     - Readies cleared one edge after ``rst_n`` falls, so a handshake
       completes at an edge that samples ``rst_n`` low.
     - medium
     - Ready and ``rec_out_valid`` flops also cleared from ``rst_n``; reset
       stated by edges in the interface document.
     - bench ``reset`` (offers on every port while ``rst_n`` falls and in the
       first cycle after release).
     - pass
   * - R5
     - ``rec_out_ready`` falls inside a 16x16 ISP CU and the next
       sub-partition starts 58 cycles late.
     - medium
     - recon reconstructs and writes back every accepted beat into an output
       FIFO; ``res_in_ready`` falls instead. Turnaround checked inside and at
       the ports.
     - bench ``backpressure``; port check of ``9 + L`` in every run; RTL
       assertion of 9 cycles.
     - pass; largest turnaround 12 at the ports
   * - R6
     - A 4x8 and an 8x8 CU at (0,0) give equal first beats with samples in
       different places.
     - medium
     - Two-bit beat shape in ``rec_out_data``.
     - The bench rebuilds the picture from ``rec_out`` fields alone in every
       run.
     - pass
   * - R7
     - The MIP lanes in a 33 um channel reach 92% density and spill away from
       their macros.
     - medium
     - Channel of about 50 um; offset, clip, reduced block and upsampler south
       of the macros.
     - Floorplan check after global placement (channel density under 60%);
       global-route overflow.
     - pass: channel 46.0 um at 55.2% density (run 010); routed with no violation (run 013)
   * - R8
     - Partial load over 50% of full load with one level of fine gates.
     - high
     - Unit-level gates ahead of stage and lane gates; loads defined in the
       specification; idle floor and energy per sample carried as budgets.
     - Power runs ``idle``, ``partial`` and ``workload`` on the placed, then
       the routed netlist.
     - miss: partial load 83.1% of full on runs 017 and 018 (80.5% on run 013, 79.1% placed in run 010), limit 50%; idle 4.8%
   * - R9
     - A regular intra CU after a MIP CU has no neighbours upstream.
     - medium
     - ``rec_out`` is the pipe's luma reconstruction stream; integration note.
     - Integration notes; bench ``external`` (MIP, then EXTERNAL, then MIP).
     - pass
   * - R10
     - A 128x128 CU cannot be described by the header.
     - low
     - CUs over 64 arrive as 64-sample pieces in z-order.
     - bench ``external`` with 128x128, 128x64 and 64x128 CUs followed by CUs
       that read their edges.
     - pass
   * - R11
     - A no-gap rule inside a CU contradicts the ISP turnaround.
     - low
     - No gap inside a non-ISP CU or an ISP sub-partition; the gap between
       sub-partitions is bounded by the turnaround.
     - bench ``isp`` and ``throughput`` measure every gap.
     - pass
   * - S1
     - A 64x64 ISP CU split into rows in planar mode: write-back of each beat
       replaces the above row that later rows of the same sub-partition still
       need; a narrow group loses its left column to its first sub-partition.
     - high
     - A block's references are captured before its first write-back and held
       until its last prediction, across every sub-partition of a 4-wide group.
     - bench ``isp`` (64-wide row splits, 4xN and 8xN column splits) against
       the model.
     - pass
   * - S2
     - An 8x8 ISP CU split into four 8x2 rows, mode 34: the corner of the second
       sub-partition, (15,17), is in no store once the first is written back.
     - high
     - ISP snapshot of the CU's left column and above row at CU start; later
       sub-partitions take their corner and outside references from it.
     - bench ``isp`` and ``edges`` (heights 1 and 2 with negative angles, on
       and off the CTU's left edge).
     - pass

The results come from the bench in the whole sign-off of run 018 (RTL of
commit eada087, bench of commit 0000ea3) and from the project's own checks on
that layout, which equals run 017's. R8 stays a
miss: the partial load carries 2.40 ISP samples a nanosecond against 4.40
samples of the mixed full load, and each ISP sample costs about 1.5 times a
mixed one. A split of run 013's routed power by register group showed that
the partial load would stay at 58.7% of the full load even with no angular
power at all, so the fix is a change of the ISP datapath across refs, angular
and recon, which was not made.
