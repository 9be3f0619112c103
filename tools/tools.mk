# TOOL COMMANDS
SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck
SIM_TOOL = poppy

# synthesis, from tools/synth.tcl
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# One layout stage: $(call run_stage,SCRIPT,LOG). The run fails on any error of the script.
run_stage = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -40 $(2); exit 1; }

# Options of the layout tool's own for the clock tree: a bound on skew, which the tree would
# else spend on timing, and buffers alone.
export TOOL_CTS_OPTIONS = -max_skew $(CLOCK_MAX_SKEW_PS) -no_inverters

# An option of the layout tool's own for every hold repair: ends that meet the hold margin get no
# further padding against coupling, which no limit asks for. Without it the first routed round of
# run 029 put 2,003 hold buffers before 88 ends that missed the margin, most of them in front of
# scan inputs that met it (run 032).
export TOOL_HOLD_OPTIONS = -hold_missed_only

# Settings of the layout tool's own for every repair, read by each stage after the constraints.
# Left empty: with tools/repair.tcl the repairs added enough buffers and upsized cells to
# overflow global routing east of the line-buffer macros (run 006).
export TOOL_REPAIR_SETTINGS =

# Settings of the layout tool's own for the sessions that write the hand-off views.
export TOOL_VIEW_SETTINGS = tools/views.tcl

# EQUIVALENCE
run_equivalence = tools/equivalence.sh $(1)

# SIMULATION
run_simulation = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)
