Run 019: standard-cell power by unit on the layout of run 018
=============================================================

The partial load stands at 83.1% of the full load against the specification's
limit of 50% (run 018). Before any design change we split the power of the
three loads by unit, by clock gate and by register group, to see where an ISP
sample's energy goes. No RTL, bench or layout changed. The analysis reads the
routed layout of run 018 (commit 9f8c936, RTL of commit eada087), its TT
parasitics and the three activity windows that its ``power_loads`` check wrote.
The scripts are those of this run's commit.

Method
------

- ``scripts/power.tcl`` with ``POWER_INSTANCES`` now writes each instance's
  internal, switching and leakage power. For every register it also writes the
  internal power of its clock pin, found as the drop in the register's internal
  power when that pin is set still, and the pin's transition density. The
  check's own run does not set ``POWER_INSTANCES`` and prints as before.
- ``scripts/power_split.py`` puts each instance into a row and a column. Registers
  and clock gates go to their unit by name. A gate or repair buffer joins the
  register group nearest downstream of it. Clock tree buffers (``clkbuf_*``),
  hold buffers (``hold*``) whose loads are scan inputs only, other buffers and
  inverters of the scan path, and port buffers (``input*``, ``output*``,
  ``scan_out_buffer*``) have rows of their own.
- Columns: clock is the internal power of the registers' clock pins plus the
  internal and output switching power of the unit's clock gates. Register is the
  rest of the registers' internal power. Logic internal is that of the gates.
  Switching is the power of all data nets driven from the row. The clock tree
  buffers are also split by the clock gate nearest above them.
- ``scripts/gate_shares.py`` counts, in each window of the activity files, the
  rising edges of every gate's gated clock and the output beats (rising edges
  with ``rec_out_valid`` and ``rec_out_ready`` high), eight samples a beat.

The 13 registers on the ungated clock keep the clock's activity whatever is
set, so their clock pins take the median energy per transition of registers of
the same cell (0.016 mW in each load). The rows add up to the check's totals within
0.0001 mW in every load: 9.8968, 8.2271 and 0.4790 mW, macros left out.

Power by unit
-------------

Full load (workload window, 2,794 ns), mW:

==================  ======  ========  =========  =========  =======  ======
Row                 Clock   Register  Logic int  Switching  Leakage  Total
==================  ======  ========  =========  =========  =======  ======
cmd                 0.062   0.001     0.002      0.004      0.001    0.071
weights             0.032   0.000     0.001      0.009      0.001    0.044
isp_seq             0.098   0.003     0.006      0.013      0.003    0.123
refs                0.516   0.497     0.273      0.900      0.040    2.226
mip_bdry            0.011   0.012     0.020      0.063      0.007    0.112
mip_mac             0.057   0.025     0.075      0.131      0.014    0.302
mip_ups             0.385   0.074     0.141      0.309      0.009    0.918
angular             0.586   0.058     0.423      0.964      0.126    2.158
recon               0.420   0.109     0.189      0.346      0.005    1.069
clock network       2.407   0.000     0.000      0.000      0.010    2.417
scan hold buffers   0.000   0.000     0.092      0.029      0.001    0.123
scan path other     0.000   0.000     0.001      0.008      0.000    0.010
port buffers        0.000   0.000     0.030      0.122      0.000    0.152
other               0.008   0.000     0.020      0.144      0.001    0.173
total               4.581   0.779     1.274      3.042      0.220    9.897
==================  ======  ========  =========  =========  =======  ======

Partial load (1,522 ns), mW:

==================  ======  ========  =========  =========  =======  ======
Row                 Clock   Register  Logic int  Switching  Leakage  Total
==================  ======  ========  =========  =========  =======  ======
cmd                 0.055   0.001     0.001      0.003      0.001    0.061
weights             0.000   0.000     0.000      0.000      0.001    0.001
isp_seq             0.102   0.003     0.008      0.018      0.003    0.134
refs                0.546   0.216     0.169      0.593      0.040    1.565
mip_bdry            0.000   0.014     0.017      0.059      0.008    0.098
mip_mac             0.000   0.000     0.000      0.000      0.021    0.022
mip_ups             0.000   0.000     0.000      0.000      0.012    0.012
angular             1.028   0.077     0.583      1.387      0.128    3.204
recon               0.282   0.050     0.107      0.224      0.005    0.668
clock network       2.196   0.000     0.000      0.000      0.010    2.206
scan hold buffers   0.000   0.000     0.071      0.023      0.002    0.095
scan path other     0.000   0.000     0.001      0.008      0.000    0.009
port buffers        0.000   0.000     0.014      0.051      0.000    0.066
other               0.008   0.000     0.009      0.067      0.001    0.085
total               4.218   0.361     0.982      2.433      0.233    8.227
==================  ======  ========  =========  =========  =======  ======

Idle (3,000 ns): 0.479 mW, of which 0.286 mW leakage, 0.173 mW the 21 tree
buffers above every gate and 0.016 mW the ungated registers.

"Other" is mostly gates that reach no register (0.165 and 0.077 mW) and the
six reset registers at the top. Of the 16,315 hold buffers, 13,438 lead only to
scan inputs. They still switch with every functional change of the register
before them, 0.123 and 0.095 mW. The other 2,877 sit on data paths and are
counted in their units.

The clock tree by the gate above it, partial load (full load in brackets):
0.672 mW (0.877) below ``u_refs.u_gate_unit``, 164 buffers that feed 361 gates
and 72 registers; 0.173 (0.173) above every gate; 0.150 (0.104) below the 33
above-bundle group gates of refs; 0.130 (0.130) below recon's unit gate; 0.119
(0.119) below isp_seq's; 0.114 (0.062) below angular's tap gate.

Clock gate shares
-----------------

Share of cycles with the gated clock running, from the windows of run 018
(2,795, 1,523 and 3,001 clock edges). Idle is 0.0% for every gate. The script lists
all 486 gates.

=========  ========  =======  =========  ==========================================
Full       Partial   Regs     Unit       Gate
=========  ========  =======  =========  ==========================================
100.0%     93.8%     34       cmd        ``u_unit_gate``
99.9%      99.8%     50       isp_seq    ``u_unit_gate``
100.0%     99.9%     37       recon      ``u_unit_gate``
55.0%      29.9%     107      recon      ``u_wb_gate`` (write-back beats)
73.9%      56.6%     72       refs       ``u_gate_unit`` (above 361 gates)
3.9%       5.6%      1,333    refs       ``u_gate_left`` (left bundle, every build)
3.9%       5.6%      40 each  refs       32 ``g_above[].u_gate_group`` (mean)
3.1%       5.7%      1,050    refs       ``u_gate_snapshot_high``
5.7%       10.4%     240      refs       ``u_gate_snapshot_low``
3.2%       1.4%      10 each  refs       128 ``u_store.g_line[].u_gate_top`` (mean)
0.6%       0.5%      10 each  refs       128 ``u_store.g_line[].u_gate_left`` (mean)
0.4%       0.2%      10 each  refs       63 ``u_store.g_corner[].u_gate_corner`` (mean)
31.7%      70.3%     10       angular    ``u_gate_unit``
3.1%       5.6%      1,450    angular    ``u_gate_capture``
5.7%       10.4%     1,290    angular    ``u_gate_left``
19.4%      35.6%     113      angular    ``u_gate_sequence``
16.3%      29.9%     705      angular    ``u_gate_tap``
16.3%      29.9%     513      angular    ``u_gate_filter``
31.4%      0.0%      18       mip_ups    ``u_unit_gate``
11.7%      0.0%      62       mip_mac    ``u_unit_gate``
=========  ========  =======  =========  ==========================================

Over all 20,543 registers behind gates, 6.5% of register clock edges are
delivered in both loads. The registers are well gated. What runs all the time
is the gates themselves and the tree above them.

Energy per sample
-----------------

Samples are counted from the output beats in each window of the activity file
(the VCD, not the bench figures).

=======  ========  =======  =====  =======  ==========  =================
Load     Power     Window   Beats  Samples  Samples/ns  Energy per sample
=======  ========  =======  =====  =======  ==========  =================
full     9.897 mW  2794 ns  1,536  12,288   4.398       2.250 pJ (mixed)
partial  8.227 mW  1522 ns  456    3,648    2.397       3.433 pJ (ISP)
=======  ========  =======  =====  =======  ==========  =================

An ISP sample costs 1.53 times a mixed sample. The full window holds the same
ISP work as the partial window: 86 bundles taken by angular and 456 angular
beats in each. ISP is therefore 3,648 of the full window's 12,288 samples
(29.7%), and a mixed sample other than ISP costs 1.75 pJ. The two loads'
windows give ratio = (8.227 - dP) / (9.897 - dF) for savings dP and dF. A
saving that only touches ISP work has dF = 0.545 dP, and it would take
dP = 4.5 mW (1.9 pJ, 55% of an ISP sample) to reach 50%.

Where an ISP sample goes: angular 3.204 mW plus 0.547 mW of tree below its
gates (1.57 pJ a sample, of which the eight lanes are 2.09 mW), refs 1.565
plus 1.024 mW of tree (1.08 pJ), recon 0.668 plus 0.251 (0.38 pJ), isp_seq
and cmd with their trees 0.41 mW (0.17 pJ), and the idle floor 0.479 mW
(0.20 pJ).

Findings
--------

The savings below are estimates from the partial (dP) and full (dF) tables,
with the ratio they would give alone. Mode and reference counts come from the
angular and refs registers in the partial window: 86 bundles, mean ``ref_w``
18.0 and ``ref_h`` 17.0 samples.

(a) Confirmed, the largest. Every build loads all 1,290 left-bundle flops
(``rtl/ipr_refs.sv:690``, gate ``u_gate_left`` on ``fire``) and all 32 above
groups (``rtl/ipr_refs.sv:668``, ``group_en`` holds ``fire``), and angular
copies both lines whole (``rtl/ipr_angular.sv:343`` and ``:387``). The left
copy also shifts all 129 entries on every gathered row (``lf_shift``), where
the lanes read only ``left[71:0]``. The blocks use 35 of the 256 line samples
(13.7%). These four arrays with the tree below their gates take 1.078 mW in
the partial load (0.734 flops, 0.344 tree) and 0.687 mW in the full one.
Loading only the groups a block reads would save about 80%: dP 0.86, dF 0.55
mW, ratio 78.8% (-4.3 points). The ISP snapshot (``rtl/ipr_refs.sv:760`` and
``:772``, 1,290 flops whose gates run in 5.7% and 10.4% of partial cycles)
adds 0.178 mW, so -0.7 points more.

(b) Confirmed as power, rejected as a lever on the ratio. The rotators
(``rtl/ipr_refs_rotate.sv``, instanced at ``rtl/ipr_refs.sv:592`` and ``:598``)
are driven straight from the top line and left column, so they switch on every
write-back beat of every kind, not per block. With the bundle's substitution
muxes they take 0.235 mW partial and 0.314 mW full. Holding their inputs
outside builds saves more in the full load (about dP 0.19, dF 0.25 mW), and
the ratio would rise by 0.2 points.

(c) Rejected for the filter operands, confirmed for the side taps. 95% of ISP
beats use a fractional 4-tap filter (40.4% cubic, 38.6% Gaussian, 15.8% cubic
with PDPC). Integer slopes and DC are 5.4%, with no planar block in the
load, so the filter operands (``operand_q``, ``coefficient_q``,
``rtl/ipr_angular_lane.sv:274``) rarely load for nothing: at most about 0.08
mW. PDPC is off on 80.7% of beats, yet every beat selects and loads
``side_q`` through the 20-entry side window shifter
(``rtl/ipr_angular.sv:601``, ``rtl/ipr_angular_shift.sv``), 0.353 mW with its
logic. The DC adder tree (``u_dc``, ``rtl/ipr_angular.sv:624``) switches with
every capture and left shift for 1.8% DC beats, 0.088 mW. Holding both when
not used: dP 0.36, dF 0.22 mW, ratio 81.3% (-1.8 points).

(d) Confirmed, modest. isp_seq, recon and cmd keep their unit clocks on in
99.8%, 99.9% and 93.8% of partial-load cycles, while write-back runs in 29.9%.
Their unit trees and ungated registers cost about 0.45 mW in either load.
Gating them to their work cycles: dP 0.29, dF 0.20 mW, ratio 81.9% (-1.3
points). The angular unit clock runs 70.3% of partial cycles for 35.6% of
sequence beats, but its tree is only 0.094 mW (about 0.05 mW to gain).

(e) Rejected as stated. The store registers are gated one sample at a time:
a top sample is clocked in 1.4% of partial cycles, a left sample in 0.5%, a
corner in 0.2%. But every refs cycle clocks all 319 sample gates and the 164
buffers above them (``rtl/ipr_refs_store.sv:95`` to ``:130`` and the corner gates, all on the
clock of ``u_refs.u_gate_unit``): 0.755 mW partial, 0.991 mW full. Gates per 8-sample
group behind a store gate on write-back would cut this by about two thirds,
but that also favours the full load (dP 0.50, dF 0.65 mW, +0.4 points).

Others seen:

- The tree above every gate costs 0.173 mW in all three loads and is a third
  of the idle floor.
- The angular lane pipeline registers are clocked 1.03 mW in the partial load
  (``pair_sum_q``, ``operand_q``, ``coefficient_q``, ``pre_q`` and the output),
  one load per beat of eight samples. Their gating is right. The cost is the
  per-beat work itself.

Ranked by ratio points: (a) with the snapshot -5.1 (dP 1.00, dF 0.63 mW), (c) -1.8, (d) -1.3,
together 74.2% (dP 1.68, dF 1.07 mW). (b) and (e) would save about 0.7 mW in
the partial load and 0.9 mW in the full one without lowering the ratio. Even
all of these together leave the partial load far above 50%. The limit needs
about 4.5 mW out of ISP work alone, most of it from the angular lanes and refs,
or a different relation between the loads.

Not checked
-----------

- The clock-pin split assumes that a register's other internal power does not
  depend on its clock activity. All pins were annotated from the VCD, so no
  activity was propagated.
- Ownership of a gate by the nearest downstream register puts shared logic in
  one group. The window shifters count with the lane registers they feed.
- Savings are scaled from measured figures, not measured on changed RTL.
- The scripts fail on a bad input: ``gate_shares.py`` with a scope that
  holds no gate clocks, and ``power_split.py`` with an instance missing from
  the netlist, both exit 1 with a message.

Commands, with ``R`` the build folder of run 018 (each per-instance power
run took 26 minutes and 3 GB, three side by side)::

   FINAL_DEF=$R/final/huanuco_ipr.def SPEF_DIR=$R/final/spef POWER_LOAD=partial \
     POWER_VCD=$R/checks/power/partial.vcd POWER_INSTANCES=build/power/partial.instances \
     openroad -exit -no_init -no_splash -threads 3 scripts/power.tcl
   scripts/power_split.py $R/final/huanuco_ipr.v workload=build/power/workload.instances \
     partial=build/power/partial.instances idle=build/power/idle.instances
   scripts/gate_shares.py $R/final/huanuco_ipr.v workload=$R/checks/power/workload.vcd \
     partial=$R/checks/power/partial.vcd idle=$R/checks/power/idle.vcd

Report lines::

   POWER partial 8.2272 mW (extracted wires; macros 3.8211 mW left out, 100.0% of pins annotated)
   partial: cells 8.2271 mW, macros 3.8211 mW left out; clock pins of the 13 registers on the ungated clock estimated at 0.0169 mW
   WINDOW workload 2795 cycles, 1536 output beats, 12288 samples, 6.5% of gated register clocks delivered (20543 registers behind gates)
   WINDOW partial 1523 cycles, 456 output beats, 3648 samples, 6.5% of gated register clocks delivered (20543 registers behind gates)
      31.7%      70.3%      0.0%  10+8 gates  angular   u_angular.u_gate_unit.u_icg
      73.9%      56.6%      0.0%  72+361 gates  refs      u_refs.u_gate_unit.u_icg
