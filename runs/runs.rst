Layout runs
===========

Each run that decided a change of the layout flow has a record of its own beside this list. The
figures are those of the extracted layout, read one mode and corner at a time (setup at SS, hold
at FF, functional mode unless noted).

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 9 9 9 8 8 10 29

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cause and fix
   * - `001 <001_baseline.rst>`__
     - 4907d36
     - final
     - -43.6 ps
     - -4.91 ns
     - -28.9 ps
     - 0
     - 0
     - 25,320 um2
     - SRAMs clocked early, one slow leaf, scan order by place; baseline
   * - `002 <002_scan_order.rst>`__
     - 4907d36
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Chains reordered by clock leaf: hold buffers at the tree from 12,350 to 1,874
   * - `003 <003_clock_tree.rst>`__
     - 4907d36
     - clock tree
     - -17.4 ps
     - -0.04 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - SRAMs timed onto a leaf near the mean arrival, SLVT tree, repair prices (tree-stage figures)
   * - `004 <004_routed_repair.rst>`__
     - 4907d36
     - final
     - -26.6 ps
     - -2.86 ns
     - +7.4 ps
     - 0
     - 0
     - n/a
     - A round of repair on extracted wires, now the stage ``6_eco``
   * - `005 <005_full_dc1b9e0.rst>`__
     - dc1b9e0
     - routing
     - 0 (tree)
     - 0 (tree)
     - +9.9 ps (tree)
     - 0
     - 62
     - n/a
     - Whole flow; routing crowded east of the line buffers, 43 shorts, extraction refused
   * - `006 <006_repair_price.rst>`__
     - f2ecc5b
     - global route
     - n/a
     - n/a
     - n/a
     - 21%
     - n/a
     - n/a
     - Higher repair price with runs 002 and 003; global routing overflowed the north-east corner
   * - `007 <007_full_f2ecc5b.rst>`__
     - f2ecc5b
     - final, sign-off
     - +13.2 ps
     - 0
     - -3.3 ps
     - 15%
     - 0
     - 20,710 um2
     - Flow of 7ec0fb7; whole sign-off: hold and slew open, setup met
   * - `008 <006_repair_price.rst>`__
     - f2ecc5b
     - global route
     - n/a
     - n/a
     - n/a
     - 20%
     - n/a
     - n/a
     - Default repair price, tree stage of runs 002 and 003 kept; same overflow, so the tree stage was taken out
   * - `009 <009_full_688d1c7.rst>`__
     - f2ecc5b
     - final, repair
     - 0 (flow)
     - 0 (flow)
     - +10.4 ps (flow)
     - 15%
     - 0
     - 20,710 um2
     - Tree stage of 7ec0fb7 back, routed repair stage: routed clean, setup and hold met in the flow's own timing
   * - `010 <010_ports_slew.rst>`__
     - f2ecc5b
     - final, sign-off (slack, electrical)
     - +19.8 ps
     - 0
     - +11.1 ps
     - none
     - 0
     - 20,710 um2
     - Port buffers, scan_en tree left to repair: ports and hold pass, 12 slew misses at SS
   * - `011 <011_make_signoff.rst>`__
     - f2ecc5b
     - final, views, most of sign-off
     - +12.5 ps
     - 0
     - +10.5 ps
     - none
     - 0
     - 20,710 um2
     - ``make signoff`` from a clean clone with the SRAM leaf choice back; 7 slew misses at SS
   * - `012 <012_routed_margin.rst>`__
     - f2ecc5b
     - routed repair
     - n/a
     - n/a
     - n/a
     - none
     - 55
     - 20,710 um2
     - Slew margin in the routed repair: 100 more buffers, router stalled at 55 violations
   * - `013 <013_full_142a698.rst>`__
     - f2ecc5b
     - final, views, whole sign-off
     - +10.6 ps
     - 0
     - +10.8 ps
     - none
     - 0
     - 20,710 um2
     - Grid via stacks and GDS merge cured of their rule markers; whole sign-off: 26 groups pass, slew open
   * - `014 <014_second_repair.rst>`__
     - f2ecc5b
     - final, views, sign-off (slack, electrical)
     - +10.6 ps
     - 0
     - +10.8 ps
     - none
     - 0
     - 20,710 um2
     - Second round of routed repair: 8 slew misses at SS in sign-off against 24
   * - `015 <015_sram_clocks.rst>`__
     - eada087
     - final, views, sign-off (slack, electrical, clocks)
     - +24.4 ps
     - 0
     - +11.0 ps
     - none
     - 0
     - 20,956 um2
     - New RTL (placed WNS -32.1 ps), a clock buffer by each SRAM, three repair rounds: no slew miss; scan enable nets merged in placement
   * - `016 <016_scan_enable_kept.rst>`__
     - eada087
     - final, views
     - 0 (flow)
     - 0 (flow)
     - +11.8 ps (flow)
     - none
     - 0
     - 20,956 um2
     - Scan enable's lowest nets kept to the end: 21 enables over the slew limit in the flow
   * - `017 <017_full_5b8aac2.rst>`__
     - eada087
     - final, views, whole sign-off
     - +23.6 ps
     - 0
     - +10.6 ps
     - none
     - 0
     - 20,956 um2
     - Scan enable nets kept only through placement; whole sign-off with the record
   * - `018 <018_rebuild_0000ea3.rst>`__
     - eada087
     - final, views, whole sign-off
     - +23.6 ps
     - 0
     - +10.6 ps
     - none
     - 0
     - 20,956 um2
     - Rebuild from committed files on a new machine: the same layout as run 017; whole sign-off at commit 0000ea3 with the new isp case
   * - `019 <019_power_by_unit.rst>`__
     - eada087
     - power analysis of run 018's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,956 um2
     - Power by unit, gate and register group: the partial load's clock is 4.2 of 8.2 mW; full-length reference reloads, side taps and always-on unit clocks are worth about 9 points; 50% needs 4.5 mW less ISP power
   * - `020 <020_views_readback.rst>`__
     - eada087
     - views of run 018, read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,956 um2
     - Liberty for each mode and corner within 0.8 ps of the routed design, except two clock-gate enable arcs that OpenROAD leaves untimed (+11.6 and +6.6 ps at SS)
   * - `021 <021_scan_enable_and_grid.rst>`__
     - eada087
     - final, sign-off (slack, electrical)
     - +21.8 ps
     - 0
     - +11.4 ps
     - none
     - 0
     - 20,956 um2
     - Scan enable's tree held through timing repair: no enable net over 25 pins at final (run 018: 8 nets of 26 to 32); IR at 28 mW of macros passes run 018's layout (VSS 2.78%), grid unchanged
   * - `022 <022_full_e2a5a04.rst>`__
     - 319d79a
     - final, views, checks; sign-off stopped (memory)
     - 0 (flow)
     - 0 (flow)
     - +1.4 ps (flow)
     - none
     - 0
     - 20,869 um2
     - Clean build of the ISP path loads: partial load 68.8%; clock insertion 372.9 ps at SS (limit 350) after the data pins moved north; placed WNS -60.0 ps
   * - `023 <023_pin_ranges.rst>`__
     - 319d79a
     - final
     - 0 (flow)
     - 0 (flow)
     - n/a
     - none
     - 0
     - 20,869 um2
     - Data pins in fixed ranges: insertion 392.0 ps at SS, the rec_out registers spread over the north half
   * - `024 <024_output_registers.rst>`__
     - 319d79a
     - final
     - 0 (flow)
     - 0 (flow)
     - n/a
     - none
     - 0
     - 20,869 um2
     - rec_out registers by their pins: line-buffer SRAM clocks 106 and 122 ps off the mean, insertion 429.3 ps; taken out again
   * - `025 <025_isp_loads_power.rst>`__
     - 319d79a
     - power analysis of run 022's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,869 um2
     - First design change of the ISP path, judged with all three loads: partial load 83.1% to 68.8% of full
   * - `026 <026_column_and_leaves.rst>`__
     - 319d79a
     - final
     - 0 (flow)
     - 0 (flow)
     - n/a
     - none
     - 0
     - 20,869 um2
     - rec_out column and 24 SRAM leaf choices: insertion 366.2 ps at SS, skew 50.8 ps, the whole tree about 30 ps late; floorplan check failed three items; both taken out
   * - `027 <027_slvt_clock_tree.rst>`__
     - 319d79a
     - final
     - -0.1 ps (flow)
     - -0.2 ps (flow)
     - +11.3 ps (flow)
     - none
     - 0
     - 20,869 um2
     - SLVT clock buffers and gates: insertion 292.0 ps at SS, skew 47.1 ps; setup closed by the routed repair
   * - `028 <028_reference_store_clock.rst>`__
     - 7063c72
     - final
     - 0 (flow)
     - 0 (flow)
     - +10.8 ps (flow)
     - none
     - 0
     - 20,806 um2
     - Second design change for the partial load (the store's own gate): partial load 68.4% of full, from 69.6%
   * - `029 <029_close_b02623d.rst>`__
     - b02623d
     - final, sign-off
     - +21.0 ps
     - 0
     - +9.9 ps
     - none
     - 0
     - 20,929 um2
     - Clean-checkout ``make signoff`` with all three design changes: SIGNOFF PASS; partial load 66.3% of full, from 68.4% (third design change)
   * - `030 <030_views_readback_029.rst>`__
     - b02623d
     - views of run 029
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Views read back: LEF and SDC as planned; Liberty within 1.1 ps but for two arcs (6.3 and 3.6 ps, the Liberty larger)
   * - `031 <031_release_1_0.rst>`__
     - b02623d
     - release of run 029
     - +21.0 ps
     - 0
     - +9.9 ps
     - none
     - 0
     - 20,929 um2
     - ``signoff run --release`` on run 029's layout: SIGNOFF PASS, 30 recorded figures equal; release 1.0, commit f2f42eb
   * - `032 <032_hold_census.rst>`__
     - b02623d
     - census of run 029
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,700 of 15,285 hold buffers serve scan inputs alone; shift steps between clock gates keep the clock derates below the gates
   * - `033 <033_views_readback.rst>`__
     - b02623d
     - views of run 029
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Views timed one gate input at a time, as sign-off does: every Liberty arc within 1.1 ps of the routed design
   * - `034 <034_vss_grid.rst>`__
     - b02623d
     - final, sign-off ir and drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - M8 straps every 21.6 um so that every stack from M5 fits: static drop VDD 0.97%, VSS 1.01%, from 1.61% and 2.73%
   * - `035 <035_scan_gate_order.rst>`__
     - b02623d
     - final
     - 0 (flow)
     - 0 (flow)
     - +9.4 ps (flow)
     - none
     - 0
     - 18,581 um2 (cells without fill)
     - Chains stitched clock gate by clock gate before timing-driven placement: 2,142 hold buffers, 1,037 on scan inputs alone, from 15,285 and 12,700
   * - `036 <036_make_signoff_3244798.rst>`__
     - b02623d
     - final, sign-off in part
     - pass (sign-off)
     - 0
     - +10.0 ps (flow)
     - none
     - 0
     - 18,436 um2 (cells without taps and fill)
     - Clean build of commit 3244798: sign-off's electrical group failed on four pins over the slew limit behind rerouted detours; two routed rounds that make their drivers stronger
   * - `037 <037_make_signoff_60b33f3.rst>`__
     - b02623d
     - final, sign-off
     - +29.2 ps
     - 0
     - +7.0 ps
     - none
     - 0
     - 18,437 um2 (cells without taps and fill)
     - Release 1.1, clean build of commit 60b33f3: SIGNOFF PASS; 2,275 hold buffers, 996 on shift paths; static drop 0.96% / 1.01%; every load's power lower; partial load 66.4%
   * - `038 <038_release_1_1.rst>`__
     - b02623d
     - final, sign-off, release run
     - +29.2 ps
     - 0
     - +7.0 ps
     - none
     - 0
     - 18,437 um2 (cells without taps and fill)
     - Release 1.1: clean build of commit 921daf2 on a new machine, the same 28 recorded figures as run 037; release run SIGNOFF PASS, 29 groups, record 30 of 30; CI passed at commit 2aaf0ec
   * - `039 <039_make_signoff_49534fa.rst>`__
     - b02623d
     - final, sign-off, release run
     - +29.2 ps
     - 0
     - +7.0 ps
     - none
     - 0
     - 18,437 um2 (cells without taps and fill)
     - Clean build of commit 49534fa on the replacement machine: the same 28 recorded figures; control mutants 18 of 20 in sign-off and 17 of 20 in the release run; release run SIGNOFF PASS, 29 groups, record 30 of 30
   * - `040 <040_clock_power.rst>`__
     - b02623d
     - power analysis of a rebuild of 60b33f3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Clock power by part of the tree: 2.822 of 5.749 mW in the partial load and 3.844 of 8.654 mW in the full one; 1.248 mW of the partial load's clock is paid for edges after which no register takes a new value, most below the cmd, isp_seq and recon unit gates and at angular's register pins
   * - `041 <041_hold_estimates.rst>`__
     - b02623d
     - hold census of a clean build of release 1.1
     - n/a
     - n/a
     - +7.0 ps
     - n/a
     - n/a
     - n/a
     - Each repairing stage's hold slack at FF against sign-off's extraction. The routed rounds read 3.2 ps more at input ports, whose budgets count from a register picked over three corners, and 0.6 ps more on register paths (P99.9 5.2 ps). The flow takes 10 ps at the tree stage and 12 ps at the route stage and in the first routed round
   * - `042 <042_clock_tree_plan.rst>`__
     - b02623d
     - tree stage variants; attempt 1 through the routed rounds
     - 0 (flow)
     - 0 (flow)
     - +11.1 ps (flow)
     - n/a
     - n/a
     - n/a
     - Tree settings judged on one placement by an activity-weighted estimate: gate moves, smaller buffers and registers lined up by gate gained nothing that the insertion limit allows. Attempt 1 moves tree cells to LVT where their registers stay 10 ps ahead of the latest: full 8.427, partial 5.518, idle 0.474 mW; SS insertion 337.3 ps, skew 71.1 ps
   * - `043 <043_unit_clocks_recovery.rst>`__
     - 8db7ee2
     - final with the recovery stage; power and clock checks
     - 0 (flow)
     - 0 (flow)
     - +12.0 ps (flow)
     - n/a
     - n/a
     - n/a
     - Attempt 2: narrowed unit enables, LVT tree cells and the recovery stage. Partial 5.405 mW (65.2%), full 8.285, idle 0.418 mW; clock 2.309 against 2.822 mW in the partial load. SS insertion 363.1 ps over the limit, so the LVT step now keeps registers under 330 ps (338.4 ps routed)
   * - `044 <044_release_1_2.rst>`__
     - 8db7ee2
     - final, sign-off, release run
     - +7.9 ps
     - 0
     - +6.7 ps
     - none
     - 0
     - 18,743 um2 (cells without taps and fill)
     - Release 1.2, commit f52a9b7: SIGNOFF PASS, 28 groups; full 8.454, partial 5.520 (65.3%), idle 0.459 mW; clock 2.402 against 2.822 mW in the partial load (-14.9%); an earlier build of 56b1737 failed one slew pin after the recovery stage, which now keeps its loads a fifth under the limit
   * - `045 <045_recovery_side_inputs.rst>`__
     - c9dc594
     - final, sign-off
     - +4.9 ps
     - 0
     - +8.1 ps
     - none
     - 0
     - 18,998 um2 (cells without taps and fill)
     - First build on a new machine stopped in the recovery stage (setup 6.1 to 4.4 ps) from a swapped cell on a side input of the worst path; the stage now watches its loads' outputs too. Sign-off passes every group but record
   * - `046 <046_release_1_3.rst>`__
     - 566711c
     - final, sign-off, release run
     - +9.9 ps
     - 0
     - +7.3 ps
     - none
     - 0
     - 18,938 um2 (cells without taps and fill)
     - Release 1.3, the clean make signoff of commit 566711c: SIGNOFF PASS, 28 groups; the mends of the cycle budgets at CTU starts and the bench's restored checks; full 8.670 mW at 4.67 samples/ns, partial 5.609 (64.7%), idle 0.375 mW; seven mutants survive, four new
   * - `047 <047_upsampler_trials.rst>`__
     - afc2145
     - final (trial), sign-off timing; 6_eco (a8af55d)
     - +8.4 ps
     - not read
     - -4.8 ps
     - 0
     - 1 (a8af55d, 6_eco)
     - 21,212 um2 (synthesis)
     - The mended MIP upsampler on release 1.3's flow: sign-off hold missed at two line-memory data pins and the port buffer of res_in_valid was gone; port nets are now held and later routed rounds keep 6 ps of hold; the clean build of a8af55d stopped on one M6 short over line memory 0. A longer first-row latency closed review row W1's case but slowed the mixed stream by 1.3%, and was dropped
   * - `048 <048_release_1_4.rst>`__
     - afc2145
     - final, sign-off, release run
     - +4.3 ps
     - not read
     - +7.8 ps
     - 0
     - 0
     - 19,029 um2 (cells without taps and fill)
     - The mended upsampler's layout: the first clean build missed the clock skew at SS (81.4 ps) and the next the clock-pin slew at TT (64.9 ps); the last two routed rounds now hold both on routed wires; 8c2392a's clean make signoff: SIGNOFF PASS, 28 groups, and the release run at c593310, 29 groups; full 8.735 mW, partial 5.720 (65.5%), idle 0.418 mW
   * - `049 <049_release_1_5.rst>`__
     - afc2145
     - final, sign-off
     - +4.1 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 19,030 um2 (cells without taps and fill)
     - Release 1.5: releases 1.3 and 1.4 rebuilt and their power split by part; the recovery stage's routed LVT step for tree cells and RVT pass for logic, and a last round that splits the full adders on port paths; 9fdffd6's clean make signoff: SIGNOFF PASS, 28 groups; full 8.591 mW, partial 5.605 (65.2%), idle 0.362 mW; views read back within 1.1 ps; setup 0.2 ps, shift setup 0.06 ns and port skew 1.7 ps worse than release 1.4's
   * - `050 <050_recovery_ports.rst>`__
     - afc2145
     - final, sign-off timing only
     - +10.6 ps
     - 0
     - +9.3 ps
     - 0
     - not run
     - not measured
     - Recovery stage keeps port-path cells, holds port registers about the mean arrival, 14 ps setup margin; two trials on release 1.4's fifth routed round, timing group only: setup +9.0 / +10.6 ps, shift +6.484 / +6.489 ns, port skew 18.05 / 17.2 ps; trial B (commit 2f028a0) keeps 74 SLVT cells more than release 1.4; no make checks, no whole sign-off
