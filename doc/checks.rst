The project's own checks
========================

Sign-off is the ``signoff`` command. Beside it we keep a few checks of our
own for targets that sign-off does not measure. ``make checks`` runs them side
by side on the final layout, and the floorplan check also runs in CI on the
global placement. Each was seen to fail on a bad input, given in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - Check
     - Script
     - Run 049 (commit 9fdffd6)
     - Bad input that it failed on
   * - SLVT at most 35% of standard cells
     - ``scripts/vt_mix.py``
     - pass, 4.3%
     - run 009's layout with 30,000 RVT cells renamed to SLVT: 35.3%
   * - At least 90% of flops behind a clock gate
     - ``scripts/gating_share.tcl``
     - pass, 99.9%
     - run 009's layout with three angular gates bypassed: 86.4%
   * - Insertion at most 350 ps, skew at most 80 ps, each corner
     - ``scripts/clock_tree.tcl``
     - pass, SS 320.5 / 61.2 ps, TT 245.8 / 49.2, FF 207.1 / 44.7
     - run 009's layout with 0.5 pF on one leaf net: 957.7 / 734.8 ps
   * - Idle at most 15%, partial at most 50% of full load
     - ``scripts/power_loads.sh``
     - fail, partial 65.2%; idle 4.2%
     - the real placed netlist of run 010 (79.1%), a netlist whose cell
       models raced, and a window that kept the bench's real constants
       (run 048: the power reader stopped with ``stoll``)
   * - A pattern through every scan chain
     - ``scripts/scan_shift.sh``
     - pass, 22,327 bits
     - one flop's scan enable tied low: 1,335 of 21,403 bits wrong; two links
       swapped: chains not traced
   * - No control output unknown after reset
     - ``scripts/reset_xcheck.sh``
     - pass
     - the reset of ``rec_out_valid``'s flop tied off: unknown after edges 0
       and 1
   * - Macro enables under a running clock, every gate closed when idle
     - ``scripts/gate_rules.sh`` with ``tb/ipr_gate_checks.sv``
     - pass
     - the two surviving control mutants: ``|sram_ce`` stuck at 0 in the
       weight unit (macro ``ce`` under a stopped clock at edge 685 of
       ``smoke``), ``cmd_in_valid`` stuck at 1 in the command unit (its gate
       open in the idle window at edge 795)
   * - Floorplan and scan targets, on the global placement (CI) and on the
       final layout (``floorplan_final``)
     - ``scripts/check_floorplan.tcl``
     - final: pass (channel 55.5%, utilization 61.9%); global placement:
       pass in CI at commit 2aaf0ec (channel 55.2%, utilization 58.6%,
       run 038). The trace through any single-input cell is now the flow's
       own; the trace of commit b02623d stopped at a clock inverter and
       counted 2,145 scan-enable pins off the tree on run 029
     - a weight SRAM turned to R180: 2 failed; run 018's final layout: 8 scan
       enable nets of 26 to 32 pins; a copy with one wire on M8; run 029's
       final layout with one clock gate's scan enable on a net of its own:
       21,125 of 21,126 pins on the tree
   * - Each Liberty file within 3 ps of the routed layout on every arc, and
       the LEF on the die and the pin plan; the gap between the netlist with
       each SPEF and the DEF is printed, not judged (last step of ``make
       checks``)
     - ``scripts/views_readback.tcl``
     - pass, largest gap 1.1 ps (``rec_out_data`` clock-to-output at SS);
       LEF on the die and the pin plan
     - release 1.4's views (run 049, as in run 048): the setup arc of
       ``cmd_in_valid`` 7.8 ps under the routed design's at SS; run 030's
       views written with inputs switching together: 6.3 ps at ``rst_n``

The gating share counts a flop behind any gate, and every lower gate sits
under a unit gate, so bypassing a lower gate alone does not show. The netlist
simulations use cell models written from the Liberty functions, because the
kit's own Verilog models update flops in the same region as clock gates and
buffers, and a placed netlist failed the bench with them. The gate rules bind
checks to the macro and clock gate cells, which sign-off's bench may not do,
so sign-off's mutation check still counts the two mutants as survivors.

``make checks`` ends with the read-back of the hand-off views
(``scripts/views_readback.tcl``), once the simulations have finished and
given back their memory.

Stops in the flow
-----------------

Some stages stop the build on a fault that a later check would see only in
part. Each was seen to stop on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Stop
     - Script
     - Bad input that it stopped on
   * - The scan enable's tree is the same after each timing repair as before
       it, traced through every cell with a single input
     - ``flow/lib.tcl``
     - run 036's tree stage with a stand-in repair that splits one held
       net: 985 nets held, 986 after it
   * - The power grid leaves out no via
     - ``flow/pdn.tcl``
     - run 029's M8 pitch of 20 um: 322 stacks from M5 to M8 failed (run 034)
   * - Every cell with two outputs between a port and the registers has a
       known split into gates of one output
     - ``flow/port_cells.tcl``
     - release 1.4's recovered layout with the full adder left out of the
       known splits: stopped at ``_133278_`` on the path of ``cmd_in_valid``
       (run 049)
