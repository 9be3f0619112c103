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
     - miss: partial load 66.3% of full on run 029 after three design changes (83.1% on runs 017 and 018, 68.8% on run 022, 68.4% on run 028), limit 50%; idle 6.8%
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

Rows R1 to R11, S1 and S2 show the results of the whole sign-off of run 018
(RTL of commit eada087, bench of commit 0000ea3) and of the project's checks
on that layout. The bench results hold for the RTL of commit 319d79a too
(sign-off bench at commit e2a5a04), and the whole sign-off passed again on
runs 029 and 037 (RTL of commit b02623d). R8 stays a miss after three design changes,
the ISP path loads (rows P1 to P9), the reference store clock (rows B1 to B5)
and angular's registers by beat use (rows A1 to A3): the partial load is
66.3% of the full load on run 029, and 50% needs an ISP sample to cost no
more than a mixed sample other than ISP (run 019).

Closure findings
----------------

A reading of the repository at commit 5fc6583 found the cases below. Rows C1
to C6 give the fix at the cause and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C1
     - Partial load at 83.1% of full; the split by register group behind
       the diagnosis was run on run 013 and kept nowhere.
     - high
     - Power split by unit, gate and register group on the routed layout
       (``scripts/power_split.py``, ``scripts/gate_shares.py``); the ISP path
       loads only the reference entries that a block reads (rows P1 to P9).
     - runs 019 and 025
     - miss: partial load 68.8% of full on run 022 after the change (83.1% on run 018), 66.3% on run 029 after two more changes; the split is in run 019
   * - C2
     - The partial run offered ``res_in`` every other cycle and carried 2.40
       samples a nanosecond, not half of the full load's 4.40.
     - medium
     - Credit pacing at half of the full load's rate, 2.336 samples a
       nanosecond since CTU starts no longer drain the pipe (2.199 before);
       the ``workload`` run fails 1% off twice that pace and the ``partial``
       run above it.
     - bench ``workload`` and ``partial``
     - pass; the design takes the paced stream at 2.24 samples a nanosecond,
       because its last 8x8 CUs split into 2-wide sub-partitions wait on the
       turnaround
   * - C3
     - Equivalence of the RTL with the synthesized netlist let an RTL X take
       any value, since four reads could pass an array end.
     - medium
     - The four reads (mip_mac weight index, mip_ups low select, recon FIFO
       read, angular angle rank) are bounded; the job runs without the
       setting.
     - equivalence of the RTL with its synthesized netlist; bench
     - pass: proved on commit 84e91ae; bench unchanged
   * - C4
     - Mutants ``|sram_ce`` stuck at 0 in the weight unit's gate enable and
       ``cmd_in_valid`` stuck at 1 in the command unit's survive; no test
       states the gating rules.
     - medium
     - The specification states that a macro's clock runs at every edge with
       ``ce`` high and that every gate is closed once work has drained; checks
       bound to the macro and gate cells judge both in the ``smoke``,
       ``reset`` and ``idle`` runs.
     - ``make checks`` (``gate_rules``)
     - pass on the design; each mutant fails it (macro ``ce`` under a stopped
       clock at edge 685 of ``smoke``; cmd unit gate open in the idle window
       at edge 795). Sign-off's mutation check still counts both as
       survivors, since its bench may not bind into the design.
   * - C5
     - Run 018's final layout has 8 scan enable nets of 26 to 32 pins against
       the tree's 25, and the floorplan and scan check reads the global
       placement only.
     - medium
     - Timing repair holds the scan enable's nets after the clock tree, at
       global route and in every repair round; the check judges the whole
       tree and also runs on the final layout.
     - ``make checks`` (``floorplan_final``), run 021
     - pass: at most 25 pins on the final layouts of runs 021, 022 and 029; run 018's final layout fails the check
   * - C6
     - Clock-tree insertion at SS is 335.3 ps against 350, so a gate level
       added for power would spend most of the margin.
     - medium
     - New gates are siblings of existing ones; every run reports insertion
       and skew at each corner.
     - ``make checks`` (``clock_tree_SS``, ``_TT``, ``_FF``)
     - pass: 310.9 / 57.5 ps at SS, 238.7 / 45.0 at TT, 202.1 / 40.4 at FF on run 029, with SLVT buffers and clock gates (run 027); runs 022 to 026 missed at SS with LVT ones (366.2 to 429.3 ps)

ISP path loads
--------------

The change of the ISP path (specification, ISP path loads) had its own review
before its RTL was written, on the requirements and the changed
specification alone. Rows P1 to P9 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - P1
     - cmd and recon unit gates opened only on work cycles: after reset no
       condition holds, the readies are never set, and at edge R a ready is
       not cleared, so a beat is taken in reset.
     - high
     - The unit gates of cmd, recon and isp_seq are kept as they were.
     - bench ``reset``
     - pass
   * - P2
     - A WEIGHTS or CONFIG packet waiting on ``mip_busy`` or ``pipe_idle``
       behind a closed cmd gate hangs; isp_seq can miss the single-cycle
       ``mip_weights_done``.
     - high
     - As P1.
     - bench ``mip``, ``workload``
     - pass
   * - P3
     - The plan cannot reach 50%: the full load carries the same ISP work, so
       an ISP sample must cost no more than a mixed sample that is not ISP.
     - high
     - The specification states the arithmetic; ``power_loads`` stays listed
       with its figure.
     - ``make checks`` (``power_loads``), runs 025, 028 and 029
     - miss: 68.8% on run 022 (run 025), 66.3% on run 029 after two more changes; 65.2% on run 049
   * - P4
     - Snapshot extent undefined: a 16x8 CU split into columns at mode 66
       reads the CU's above entry 24 in its last sub-partition; a 4x16 CU
       split into rows at mode 57 reads left rows 24 to 31.
     - medium
     - The first block of an ISP CU loads the snapshot side to twice the CU
       side.
     - bench ``isp`` pins both CUs
     - pass
   * - P5
     - Group numbering not tied to entries: a 4x8 group at mode 60 would read
       entry 8 and the pad at 9 from unloaded groups.
     - medium
     - Group ``g`` is entries ``4g + 1`` to ``4g + 4``, the corner loads with
       every block, and the pad comes from ``blk_main_pad``.
     - bench ``isp`` pins a 4x8 group at mode 60 and an 8x8 CU at mode 65
     - pass
   * - P6
     - Raw port valids on unit gate enables break the registered-port budget.
     - medium
     - Moot with P1; the new enables come from ``fire``, ``take``,
       ``advance`` and flops registered at the take.
     - sign-off ``slack``
     - pass: sign-off setup +21.0 ps at SS on run 029
   * - P7
     - The left line's row shift with fewer segments was undefined.
     - medium
     - A plain shift toward entry 0; each take loads the line again.
     - bench ``isp``, ``edges`` (4-wide blocks with gathered taps)
     - pass
   * - P8
     - The claim that no gate level is added named neither the old gates nor
       the new count.
     - low
     - 32 group gates in refs, 16 segment gates and 3 side gates in angular,
       all siblings of existing gates.
     - ``make checks`` (``clock_tree_*``, ``gating_share``)
     - pass: gating share 99.9%, insertion 310.9 ps at SS on run 029
   * - P9
     - The averages of 18 and 17 entries were said of the full load.
     - low
     - They are the ISP blocks of both loads, which are the same blocks.
     - run 019
     - pass

Reference store clock
---------------------

The split of refs' unit clock (specification, Reference store clock) had its
own review before its RTL was written, on the requirements and the changed
specification alone. Rows B1 to B5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - B1
     - The saving split the old tree by its leaves. Two trees over the same
       area can cost 1.4 times the wire of one, which leaves 0.17 mW in the
       partial load, 0.24 mW in the full one and the ratio at 68.8%.
     - low
     - The estimate is a range. Its low end splits the tree by the minimum
       spanning tree of each half's sinks on run 022's placement, 1.21 times
       that of all sinks.
     - run 022's placement and power by instance; bench ``partial`` and
       ``workload`` for the gate shares
     - measured on run 028: 0.44 mW partial, 0.47 mW full, ratio 69.6% to
       68.4% (estimate 0.23 to 0.30 and 0.34 to 0.41 mW)
   * - B2
     - The store's paths into the bundle groups, the snapshot and the
       line-buffer write data lose the common clock path below the old unit
       gate, about 10 to 20 ps at SS, and the two trees may skew apart.
     - medium
     - Measured on run 022 at SS: worst setup slack from the store 149.9 ps
       into the above groups, 172.5 ps into the left groups, 172.2 ps into the
       line-buffer data and 689.3 ps or more into the snapshot and the copy.
       The worst path's reconvergence credit is 17.5 ps, of which 7.6 ps stay
       above the two gates.
     - sign-off ``slack`` on the layout of the change
     - pass: sign-off setup +21.0 ps at SS on run 029, whose worst path does not start in the store
   * - B3
     - The idle figure was not recomputed against the lower full load.
     - low
     - Idle is 0.492 mW on run 022 and gains only the new gate's clock pin,
       about 5.4% of the lower full load against the limit of 15%.
     - ``make checks`` (``gate_rules``) holds both gates closed in the idle
       run, and fails on a copy whose store gate opens in ``ST_IDLE``;
       ``power_loads`` on the next layout
     - gate rules pass; idle 7.0% of full on run 028 (6.0% on run 027), 0.053 mW of the rise in the tree above the gates
   * - B4
     - The unit gate's enable without ``wb_valid`` rests on the claim that
       nothing else in refs loads on a write-back beat alone.
     - low
     - An assertion in refs holds that no state change, gate enable or macro
       access of the unit clock comes while the unit gate is closed. Every
       store gate's enable contains ``wb_valid`` or ``ctu_event``, which open
       the store gate.
     - every bench run; a copy of refs without ``snapshot_pending`` in the
       enable fails bench ``smoke`` on the assertion, and one without
       ``pblk_valid`` hangs it on the watchdog
     - pass
   * - B5
     - The left-CTU copy at a CTU that starts with an EXTERNAL CU was not
       covered by a test.
     - low
     - EXTERNAL blocks pass ``ST_EVAL`` with ``block_new_ctu``, so the copy
       loads. Bench ``isp`` pins two CTUs that start with an EXTERNAL CU and
       have an ISP CU at mode 34 on their left edge, whose corner comes from
       the copy.
     - bench ``isp``; a copy whose store gate opens on ``wb_valid`` alone
       fails it
     - pass

Angular registers by beat use
-----------------------------

The change of angular's register loads (specification, Angular registers by
beat use) had its own review before its RTL went in, on the requirements
and the changed specification alone. Rows A1 to A3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - A1
     - A planar CU split into rows 2 or 1 high (16x8, 8x8, 32x4) right after
       a planar block with PDPC: were ``left_ref_q`` or ``top_ref_q`` an
       operand of the planar sum, it would read the earlier block's values.
     - medium
     - The planar sum takes all four operands from ``operand_q`` at the tap
       stage, and the two side references feed only the PDPC correction. The
       specification says so.
     - bench ``isp`` pins planar 16x16 and 32x16 row splits with PDPC, each
       followed by planar 16x8, 8x8 and 32x4 row splits, and a DC 16x8 row
       split after planar 16x2; assertion ``a_no_weight`` in every lane
       (a block without PDPC weights no sample)
     - pass; a lane that corrects planar blocks without PDPC from the held
       terms fails the pinned picture alone at the first 16x2 block, and a
       flag without ``pdpc_top`` fires the assertion in ``isp``
   * - A2
     - Mode 66 on an 8-wide sub-partition: a compare of the whole main
       accumulator reloads ``coefficient_q`` on every beat although the
       fraction stays 0, and puts up to 17 bits of compare into the
       sequence stage.
     - low
     - ``seq_coefficient_new`` compares bits 4 to 0 of the accumulator only.
     - assertion ``a_coefficient_held`` in every lane (a held coefficient
       equals the one that the beat would load) in every bench run; bench
       ``partial`` loads the coefficients on 226 of 456 beats
     - pass; a compare of bits 3 to 0 fires the assertion in ``isp`` and
       ``partial``
   * - A3
     - The saving's arithmetic: the stall share is 0.043 mW, the PDPC tree
       share was counted whole although the remaining trees still span the
       lanes, the new gates' clock pins were left out, and the window ratio
       was inverted.
     - low
     - The specification gives the estimate part by part, with half of each
       tree share, the new gates' pins and the 1,709-cycle window: 0.291 mW
       partial, 0.149 mW full, 66.8%.
     - run 029 against run 028, with the split by unit
     - measured: 0.268 mW partial, 0.111 mW full, ratio 68.4% to 66.3%

Two points could not be shown from the documents and were left to the first
layout of this RTL: the unit gate's enable path from recon's
``ang_pred_ready`` flop, which ends at a gate one level above the stage
gates, and the zero input and bypass that each lane's PDPC stage gains. Run
029 signed off with both, at +21.0 ps of setup at SS, its worst path in the
MIP upsampler.

Release 1.1 findings
--------------------

Release 1.0 left the hold buffers of the shift paths and five open items. Rows
H1 to H6 give the fix at the cause and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - H1
     - Run 029's layout holds 15,285 hold buffers, 12,700 of them in front of
       scan inputs alone. Chains stitched by place before the clock tree put
       14,769 of 20,568 shift steps between flops under different clock
       gates, and such a step keeps the derates of the clock path below the
       gates (mean hold slack 11.5 ps at the tree against the 10 ps margin).
       The layout tool also padded ends that met the margin, 2,003 buffers in
       the first routed round for 88 failing ends.
     - medium
     - Chains stitched clock gate by clock gate, in groups of up to 16 flops
       by place, before timing-driven placement; hold repair keeps nothing in
       hand at ends that meet the margin. The margin stays 10 ps, which the
       estimates' measured errors need (run 032).
     - runs 032 and 035; ``scripts/hold_buffers.tcl`` on the release layout
       (run 037)
     - pass: 2,275 hold buffers, 996 in front of scan inputs alone (run 037)
   * - H2
     - The flow held the scan enable's tree through timing repair only down to
       the first cell not named BUF, INV or HB; in run 029 repair had put a
       clock inverter there, and the nets below it were not held.
     - low
     - The flow's trace passes every cell with a single input, and the
       floorplan check uses the same trace. Every timing repair logs the held
       nets and stops if the tree changed under it.
     - the timing repair lines of each stage's log (run 037); floorplan check
       on the final layout
     - pass: every repair held the whole tree and found it unchanged after
       it (run 037)
   * - H3
     - The Liberty read back in a parent differed from the routed design by
       6.3 ps at ``rst_n`` setup and 3.6 ps at ``rec_out_ready`` hold (run
       030). The layout tool times two inputs of one gate on one net as
       switching together, and sign-off times each alone.
     - low
     - The view sessions time each input of a gate alone, through the layout
       tool's view settings.
     - ``scripts/views_readback.tcl`` (runs 030 and 033)
     - pass: largest gap 1.1 ps, from 6.3 ps (run 033); 1.0 ps on run 037's
       views
   * - H4
     - Static drop on VSS was 2.73% against 1.61% on VDD at the same power
       (run 029). At a 20 um M8 pitch the grid stage dropped 322 stacks from
       M5 to M8 where an M8 strap met M6 straps, and VSS had none above
       y = 124 um.
     - medium
     - M8 straps every 21.6 um, four M6 pitches, at an offset that clears
       both nets; the grid stage stops on any via that does not fit.
     - the grid stage's report of failed vias; sign-off ``ir`` and ``drc``
       (runs 034 and 037)
     - pass: no via dropped; VDD 0.96%, VSS 1.01% (run 037)
   * - H5
     - The README named release 1.0 by a tag, which a clean clone does not
       carry.
     - low
     - Each release is named by its commit in the README's release table and
       in its release record.
     - reading of the README and runs 031 and 038
     - pass
   * - H6
     - The README's table gave one run's figures where another clean build of
       the same commit gave a different one (control mutants 17 and 18 of 20)
       and a run time that did not hold.
     - low
     - The README gives each such figure with the run that gave it.
     - reading of the README
     - pass

Unit clocks
-----------

Rows U1 to U6 are the failing cases of the narrowed unit enables of cmd,
isp_seq and recon (specification, Unit clocks of cmd, isp_seq and recon).
Each copy named below is a scratch copy of the changed RTL with one term
taken out, run on the bench with assertions on. Before the RTL landed, the
section was read against the RTL register by register, and the RTL against
the old RTL. That reading found no missed load, and its two extra copies are
in rows U4 and U5.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - U1
     - A load left out of an enable: a register keeps a stale value at an
       edge that the gate does not pass, and a stream stalls or a cycle
       count moves.
     - high
     - Each enable is the union of the change conditions of every register
       on its unit clock, listed unit by unit in the specification. An
       assertion in each unit (``unit_clock_covers_loads``) checks every
       register's own rule and every stage gate's enable whenever the unit
       enable is low.
     - every bench test in Verilator and in the simulator; the ports and
       the channels of the three units traced cycle by cycle against the
       old RTL on all 11 tests at seeds 1, 2, 7 and 11
     - pass; traces equal in all 44 runs
   * - U2
     - ``cu_ready`` in isp_seq resets low on the unit clock and must rise at
       the first edge after reset. Without ``busy``, which reset high, no
       load opens the gate then and the cu channel never starts.
     - high
     - Term ``cu_ready == incoming_valid``, high only while the flop still
       has to rise. ``checked`` resets low and opens the gate at the same
       edge. The other readies and ``rec_out_valid`` are on ``core_clk``.
     - bench ``reset`` (resets in mid-traffic, a transfer in the first cycle
       after each); a copy without the term and with ``checked`` reset high
       fires the assertion and hangs every test on the watchdog
     - pass
   * - U3
     - A CONFIG packet that waits for ``pipe_idle``, or a WEIGHTS packet
       that waits for ``mip_busy`` low, with no other traffic: the old
       enable opened only on ``cmd_in_valid`` or ``busy``, and a narrowed
       one that leaves out the end of the wait holds the command forever.
     - high
     - Terms ``config_apply`` and ``weight_start``, at the edge at which
       the wait ends.
     - a copy without ``weight_start`` fires the assertion in ``smoke``,
       ``mip`` and ``backpressure`` and hangs ``smoke`` and ``mip`` on the
       watchdog
     - pass
   * - U4
     - ``wgt_wr_valid`` (cmd) and ``wb_valid`` (recon) are one-cycle pulses.
       Without an edge after them a weight row is written again, or a
       write-back beat is written back twice and sent twice.
     - high
     - Each pulse is a term of its own. ``loop_issue``, which feeds only an
       assertion, moves to ``core_clk``.
     - a copy without ``wgt_wr_valid`` fires the assertion in
       ``backpressure`` and ``idle``, and ``idle`` also finds the weights
       unit gate open in its idle window; a copy without ``wb_valid`` fires
       the assertion and fails every test on a wrong ``rec_out`` beat; a
       copy without ``store_count != 0`` (stored beats waiting on
       ``rec_out`` with the gate closed) fires it in ``backpressure``, the
       only test that holds ``rec_out_ready`` low with beats stored
     - pass; the other tests pass on the copy without ``wgt_wr_valid``,
       because traffic after the last weight row opens the gate anyway
   * - U5
     - ``mip_busy``, ``pipe_idle`` and ``conflict_q`` follow their inputs by
       one edge. If the gate closes with them stale, ``mip_busy`` stays high
       after the last weights of a MIP block and a WEIGHTS packet waits for
       ever, or a candidate is held on a retired entry.
     - high
     - The enable compares ``mip_busy`` and ``pipe_idle`` with their next
       values. ``!checked`` opens the edge after a candidate load or a push,
       and ``conflict_q & ~entry_valid`` the edge after a retire.
     - a copy without the two compares fires the assertion in every test
       and hangs seven of them on the watchdog; a copy without ``!checked``
       fires it in eight tests and hangs four; a copy without
       ``conflict_q & ~entry_valid`` fires it and fails every test
     - pass
   * - U6
     - The enables now pass through the decode of cmd's input head,
       ``go`` and ``send`` in isp_seq and ``fire`` in recon, and end at the
       unit gates, which sit one level above the stage gates that use the
       same signals. A path from ``rec_out_ready`` through ``out_load``
       would add a port to recon's enable.
     - medium
     - ``store_count != 0`` stands in for ``out_load``, so no new port
       reaches an enable.
     - synthesis of the changed RTL and its estimate of the layout; sign-off
       ``slack`` on the next layout
     - synthesis: at least 233 ps of slack into each unit gate's enable
       with ideal clocks; run 043's routed layout at SS: 166.5, 117.9 and
       70.7 ps (cmd, isp_seq, recon); sign-off slack in the release run

Release 1.2 findings
--------------------

Release 1.1 left three findings on its hold margin and its clock tree. Rows
K1 to K3 give the fix and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - K1
     - Hold at FF fell from +9.9 to +7.0 ps, because the routed rounds aim at
       10 ps on the flow's extraction, which reads more hold slack than
       sign-off's.
     - medium
     - Each repairing stage's estimate measured against sign-off's
       extraction (run 041). The first routed round repairs to 12 ps, the
       route stage to 12 ps, the tree stage to 10 ps, each margin derived in
       the flow's settings from those errors. The input ports' budgets still
       count from a register picked over three corners in the repair
       sessions, 3.2 ps optimistic at FF; that stays open.
     - run 041 (errors, predicted +9.4 ps); sign-off of run 044
     - margins derived in the specification (Timing budgets); +6.7 ps in
       sign-off (run 044) against +9.4 ps predicted, at a path from an input
       port, whose three-corner budget stays open
   * - K2
     - The worst clock-pin slew rose from 48.7 to 54.8 ps and the port skew
       from 16.0 to 22.7 ps.
     - low
     - The reworked tree (specification, Clock tree) is judged at every
       corner with the worst pin named.
     - sign-off ``clocks`` and the project's clock check on run 044
     - sign-off ``clocks`` passes at SS, TT and FF (run 044); insertion /
       skew SS 338.4 / 54.4, TT 263.0 / 44.5, FF 221.5 / 38.6 ps, with the
       latest pin named by the clock check
   * - K3
     - The clock tree stage's settings were the builder's defaults beyond a
       skew bound and a buffer list, with no written reason.
     - low
     - Every setting of the stage has its reason in the specification's
       section Clock tree or beside it in the flow's settings, from the
       figures of runs 040, 042 and 043.
     - reading of the specification and ``flow/config.mk``
     - pass

MIP engine overlap
------------------

The plan for the overlap of blocks in the MIP engine (specification, MIP
engine) was reviewed on the requirements and the plan alone, and the RTL was
written while the review ran. Rows M1 to M4 give the failing case, the fix in
the specification and the RTL, and the bench runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - M1
     - Back-to-back 8x8 MIP CUs A at (8,0) and B at (8,8) beside an
       EXTERNAL CU whose left column is 100 above and 900 below: B moves
       into the upsampler's active registers at the edge that issues A's
       last beat, so if that beat read its left sample later, sample (8,7)
       would come out 400 too high. The plan did not list the left sample
       with the values that travel with a beat.
     - high
     - Each beat takes its left sample into the select stage at its issue,
       so the reload does not reach it. The specification now lists it and
       states that every value a beat reads after its issue travels with
       it, except band 0's top samples, which have their own rule.
     - bench ``budgets`` case ``left_sample``: 64 back-to-back pairs of 8x8 and
       8x4 MIP CUs beside an EXTERNAL column of 100 over 900 and the reverse,
       every mode, against the model
     - pass at seeds 1 to 3; fails with a sample 400 too high when the last
       beat takes the next block's left sample
   * - M2
     - A 64x64 CTU of 16x16 areas, each a 16x8 and then four 8x4 MIP CUs, no
       neighbour available: with four slots taken in block order the 16x8
       waits for the slot of the 8x4 two blocks back, and an 8x4 for the
       16x8's second slot, so an area takes 37 cycles in place of 32.
     - high
     - The reduced block store is a ring of 16 words. A job reserves its
       words at the handshake, and mip_ups frees each word at the last read
       of its last band, so the store never holds back a stream of CUs 8 or
       more wide. The first row of every block at F + 6 and a third bank
       were not taken. With the ring, the one cycle that a sizeId 2 block
       can lose after 4-wide ones is lost once after the engine has been
       empty, and the later first row made every 8x8 CU that isp_seq holds
       wait a cycle longer (8.25 cycles a CU in z-order).
     - bench ``budgets`` cases ``mip_mixed`` (16x16 areas of a 16x8 and four
       8x4 CUs, at most 32 cycles an area) and ``mip_mixed_random`` (random MIP
       trees of CUs 8 or more wide over 32 and 64 CTUs, 8 samples a cycle)
     - pass at seeds 1 to 3: 32.00 cycles an area and 8.00 samples a cycle;
       with the next job held until the reduced store is empty, 63.00 cycles an
       area. isp_seq's hold on an unavailable corner, which had held 8x4 CUs to
       6.02 cycles a CU, was taken out
   * - M3
     - Back-to-back 8x4 MIP jobs: ``ptemp0`` reloads at the edge at which the
       last step of the job ahead enters the sum stage, so a sum stage that
       added ``pTemp[0]`` after the shift, or an offset formed from
       mip_bdry's input vector, would take the next block's values.
     - low
     - ``offset`` loads at F + 4 from lane 0's copy of ``p`` and from
       ``ptemp0``, with ``64 * pTemp[0]`` folded in, so no stage after the
       multiply stage reads ``ptemp0``. The specification now says so.
     - bench ``budgets`` case ``ptemp``: columns of 8x4 MIP CUs whose jobs run
       back to back with differing pTemp[0], against the model
     - pass at seeds 1 to 3 (56 jobs back to back); fails when the offset takes
       mip_bdry's live pTemp[0]
   * - M4
     - The plan set ``mip_bundle_ready`` only for a block held in mip_bdry,
       so after reset the first MIP bundle would never be taken.
     - low
     - ``mip_bundle_ready`` is set at every edge at which mip_bdry holds no
       block and has no job outstanding, including the first edge after the
       reset ends; ``rst`` stays in mip_bdry's unit enable.
     - bench ``budgets`` case ``mip_reset``: resets of 1 to 5 edges in MIP
       traffic, each followed by a weight load and a 16x16 MIP CU
     - pass at seeds 1 to 3; fails when mip_bundle_ready is set only for a held
       block

CTU starts
----------

The plan for the CTU start without a drain (specification, CTU starts,
Top-edge reads and Above line buffer) was reviewed on the requirements and
the plan alone, and the RTL was written while the review ran. Rows T1 to T6
are its findings. Each was run as a directed simulation against the model.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - T1
     - 96 x 64 picture of 32 CTUs with the pipe idle before the first CU of
       CTU (2,0): that CU starts the CTU with nothing ahead, so the plan's
       write of CTU (1,0) starts before the straddling words are read, and
       CTU (0,1) reads stale samples 24 to 31 as its above row.
     - high
     - The write starts at the edge after both ``ctu_retiring`` and the next
       CTU's start, and the edge words are read while their own CTU is
       decoded.
     - bench ``budgets`` case ``ctu_idle``: the pipe left idle before a CTU
       start, and a repeated CONFIG there, with MIP CUs of the CTU row below
     - pass at seeds 1 to 3, MIP loop 20 at the ports; a lost ctu_retiring
       stalls the run
   * - T2
     - Finished CTU at x0 = 64 (16 samples past a word pair, so pair 1 has no
       slack) and a new-CTU block whose bundle uses the above rotator at
       E + 2 without reading a write-back of the new CTU: pair 1 is written
       after the new CTU's second beat replaced columns 8 to 15.
     - high
     - Only a bundle with available above samples from the top line takes
       the rotator. It reads a row of the new CTU, at E + 4 at the earliest,
       or is the first block of a CTU below the finished one. The write table
       is given at the 16-sample alignment, and an assertion in refs holds
       that no write-back beat replaces a column whose pair is not yet
       written.
     - bench ``budgets`` case ``ctu_align``: CTU starts at all three pair
       alignments with 32, 64 and 128 CTUs, the last row reading every finished
       column
     - pass at seeds 1 to 3, 32.00 cycles a CU; a first write one edge late
       fires refs' write assertion and a wrong sample
   * - T3
     - Picture one CTU wide (32 x 64, 32 CTUs): a MIP 32x32 at (0,32) reads
       the CU just ahead through the line buffer and waits for the whole
       write, so the MIP loop is 22 to 25 cycles.
     - high
     - The origin block below a finished CTU takes its above row from the
       top line, which still holds the finished CTU's bottom row.
     - bench ``budgets`` case ``one_ctu``: pictures one CTU wide, 32 and 64
       CTUs, a MIP CU the CTU's size at each later origin reading the CU ahead
     - pass at seeds 1 to 3, MIP loop 21 at the ports; 26 when the origin block
       does not take its above row from the top line
   * - T4
     - CONFIG between the last two 4x4 CUs of a CTU, then a MIP 32x32 at the
       next CTU's origin reading the second one: the plan's 6-cycle CTU
       start lies between the candidate and the bundle, so the loop is 24
       (CTU row 0) and 28 (row 1) at the ports.
     - high
     - The edge words and the next held corner are read while the finished
       CTU is decoded, and a CTU starts when refs loads its first block, so
       a start costs no cycle on the loop.
     - bench ``budgets`` case ``ctu_config``: a CONFIG packet between the last
       two 4x4 CUs of a CTU, then a MIP CU the CTU's size at the next CTU's
       origin reading the second 4x4, in CTU rows 0 and 1, 32 and 64 CTUs
     - pass at seeds 1 to 3: 20 at the ports for the 32x32 CUs in both rows, 21
       and 22 for the 64x64 CUs in rows 0 and 1 (figure mip_loop_config_max
       22). The case first failed on the mended RTL at 26, where the finished
       CTU's write interrupted a 4-pair top-edge read; refs now lets the read
       of the block that starts a CTU finish first
   * - T5
     - CONFIG between two 4x4 CUs ahead of a MIP 64x64 on a 128 CTU's top
       edge: the block reads 4 word pairs after it becomes the candidate, and
       the loop is 24 at the ports.
     - high
     - isp_seq gives the pair of a waiting block's x (``pblk_read``), refs
       reads from the cycle after it loads the block, and a MIP block taken
       before its last pair builds its stage in that pair's cycle. The budget
       is given by pair count.
     - bench ``budgets`` case ``top_edge``: 16x8 to 64x64 MIP CUs on a
       second-row CTU's top edge after a CONFIG between 4x4 CUs, at three
       alignments
     - pass at seeds 1 to 3: 20 at the ports up to 32 wide, 22 for 64x16 and
       64x64; 26 when the read waits for the take
   * - T6
     - 16x16 MIP CUs with no neighbour over 2 x 2 CTUs of 64: at each CTU row
       start the plan has the origin block wait for a corner read after the
       write, although its corner is at x = -1, about 24 cycles a row.
     - medium
     - The origin block waits for the held corner only when its
       ``avail_corner`` is set, and the corner is read only for a CTU off the
       picture's left and top edges.
     - bench ``budgets`` case ``ctu_corner``: 16x16 MIP CUs over 2 x 2 CTUs of
       64 and two CTU rows of 128
     - pass at seeds 1 to 3, 32.00 cycles a CU; 32.37 when the origin always
       waits for the corner

Upsampler stage movement
------------------------

The plan for the upsampler's own stage movement and the accept at the
pending block's start (specification, MIP engine and Cycle budgets) was
reviewed on the requirements and the plan alone before its RTL was
committed. Rows W1 and W2 are its findings. The cases that led to the plan
(a stall by recon that kept an empty stage, and a block with a side of 64
one cycle late after a run of 8x4 blocks) have their own bench scenarios,
``ctu_mixed``, ``mip_external_random`` and ``mip64_after_small``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - W1
     - With the engine empty and every bundle offered at once, an 8x4 MIP
       block and then a 64x4 one: the 64x4's first row is readable at T + 8,
       a cycle after its first beat is due. Likewise 8x16, 8x4, 8x4 and
       64x64, or 8x4, 16x8, 8x4 and 64x64, which loses a cycle twice. The
       plan's third case named sizeId 2 blocks and a single loss.
     - medium
     - None in the RTL. An upsampler that holds no beat and waits until 8
       edges after the take closes every such gap, but every MIP CU that
       reads the CU ahead then waits up to 2 cycles longer, and the full
       load's mixed stream fell from 4.67 to 4.61 samples a nanosecond,
       outside the bench's 1% of its pace. The specification states the
       rule by first-row latency and bounds the loss at two cycles in all
       until the engine is empty again; it is start-up latency after the
       engine drains, not a shortfall of the sustained rate, and the
       interface states it as an allowance with that bound.
     - bench ``budgets`` case ``mip_after_empty``: six 192x64 pictures of
       8x4 MIP CUs with a 64x64, 32x64, 16x64, 32x32, 16x16 or 8x16 MIP CU
       at the end, loss printed
     - 2 cycles before each CU with a side of 64 and 1 before the others,
       9 in all, at seeds 1 to 3 (run 047)
   * - W2
     - The plan's timing paragraph still said that the accept term comes
       from flops. The accept at the pending block's start puts the issue
       decision, about a dozen cells, ahead of the pending clock gate,
       mip_bdry's ``held`` and ``mip_bundle_ready``.
     - low
     - The specification now names the path and its endpoints. No register
       was added, since the layout meets the clock with it.
     - run 048: the routed layout's paths to those endpoints, at SS with
       the flow's extraction and the constraints' derates
     - setup slack +141.6 ps at the pending clock gate's enable, +226.2 ps
       at ``held`` and +163.1 ps at ``mip_bundle_ready`` (run 048); the
       worst path of the block is in angular
