DESIGN = huanuco_ipr
BUILD_DIR ?= build
RTL_FILES ?= rtl/ipr_pkg.sv $(filter-out rtl/ipr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Layout results depend on the thread count, so it is fixed.
THREADS = 8

include flow/config.mk
include tools/tools.mk

export DESIGN BUILD_DIR THREADS ECO_EDITS
export RTL_FILES := $(RTL_FILES)
export SDC_FUNC = constraints/func.sdc
export SDC_SHIFT = constraints/shift.sdc
export SIGNOFF_SDC_DIR = /opt/signoff
export SYNTH_DIR = $(BUILD_DIR)/synth
export LAYOUT_DIR = $(BUILD_DIR)/layout
export FINAL_DIR = $(BUILD_DIR)/final
export VIEWS_DIR = $(BUILD_DIR)/views
export EQUIV_DIR = $(BUILD_DIR)/equivalence

NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOW_COMMON = flow/config.mk tools/tools.mk tools/repair.tcl flow/setup.tcl flow/lib.tcl $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: all ci-layout early test checks signoff picture synth floorplan global_place place cts route final spef gds \
  views equivalence check_floorplan eco clean FORCE
.DELETE_ON_ERROR:

all: gds views

# The layout part of continuous integration ends at global placement.
ci-layout: global_place check_floorplan equivalence

# SIGN-OFF
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Constraints and taps on the global placement, before the clock tree and routing.
early: $(LAYOUT_DIR)/2_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/2_1_global_place.def --out $(BUILD_DIR)/signoff/early

# The whole sign-off reads the files of the default build folder, so it starts from a clean one. It
# writes its figures to runs/signoff.csv. The project's checks read the same final files and run beside
# it, and the target fails if either fails.
signoff:
	$(MAKE) clean
	$(MAKE) all
	$(MAKE) --no-print-directory -k -j 2 signoff-record checks

.PHONY: signoff-record
signoff-record:
	signoff run $(SIGNOFF_CONFIG) -j 4 --record

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Each stamp holds a
# checksum of the input files and of settings given on the command line, and is rewritten only when
# that checksum moves.
OVERRIDES = $(foreach name,$(sort $(.VARIABLES)),$(if $(filter command line,$(origin $(name))),$(name)=$($(name))))

define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(sort $(1)); echo '$(OVERRIDES)'; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $@; then rm $$$$new; else mv $$$$new $@; fi
endef

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl flow/config.mk $(SDC_FUNC))

$(NETLIST): $(SYNTH_DIR)/synth.sum
	$(run_synthesis)

# LAYOUT STAGES
# $(call layout_stage,NAME,SCRIPT,PREVIOUS,MORE): NAME.odb from SCRIPT, which reads PREVIOUS. MORE
# names further files that the script sources.
define layout_stage
$(LAYOUT_DIR)/$(1).sum: $(3) FORCE
	$$(call stamp,$(2) $(FLOW_COMMON) $(3) $(4))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	STAGE=$(1) PREVIOUS=$(3) $$(call run_stage,$(2),$(LAYOUT_DIR)/$(1).log)
endef

$(eval $(call layout_stage,1_1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call layout_stage,1_2_scan,flow/scan_swap.tcl,$(LAYOUT_DIR)/1_1_floorplan.odb,flow/scan.tcl))
$(eval $(call layout_stage,1_3_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/1_2_scan.odb))
$(eval $(call layout_stage,2_1_global_place,flow/global_place.tcl,$(LAYOUT_DIR)/1_3_pdn.odb,flow/scan.tcl))
$(eval $(call layout_stage,2_2_place,flow/place.tcl,$(LAYOUT_DIR)/2_1_global_place.odb))
$(eval $(call layout_stage,3_cts,flow/cts.tcl,$(LAYOUT_DIR)/2_2_place.odb,flow/scan.tcl))
$(eval $(call layout_stage,4_route,flow/route.tcl,$(LAYOUT_DIR)/3_cts.odb))
$(eval $(call layout_stage,5_final,flow/final.tcl,$(LAYOUT_DIR)/4_route.odb))

floorplan: $(LAYOUT_DIR)/1_3_pdn.odb
global_place: $(LAYOUT_DIR)/2_1_global_place.odb
place: $(LAYOUT_DIR)/2_2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
final: $(FINAL_DIR)/$(DESIGN).def spef

# The routed and filled design gets three rounds of repair on its extracted wires. The wires that
# each round routes again come out longer than it estimated, and some broke the slew limit (24 pins
# at SS in run 013, 8 after a second round in run 014), so each later round repairs them on their
# own extraction.
$(eval $(call layout_stage,6_eco,flow/eco.tcl,$(LAYOUT_DIR)/5_final.odb,$(ECO_EDITS)))
$(eval $(call layout_stage,6_2_eco,flow/eco.tcl,$(LAYOUT_DIR)/6_eco.odb))
$(eval $(call layout_stage,6_3_eco,flow/eco.tcl,$(LAYOUT_DIR)/6_2_eco.odb))

# Two more rounds make stronger the drivers of pins that are still over the slew limit, whose rerouted
# wires came out far longer than their span (run 036), and give the latest clock branches their SLVT
# tree cells back where the routed skew is over its bound (run 048). A round with nothing over either
# limit changes nothing.
$(eval $(call layout_stage,6_4_eco,flow/eco.tcl,$(LAYOUT_DIR)/6_3_eco.odb,flow/slew_edits.tcl flow/clock_skew.tcl))
$(eval $(call layout_stage,6_5_eco,flow/eco.tcl,$(LAYOUT_DIR)/6_4_eco.odb,flow/slew_edits.tcl flow/clock_skew.tcl))

# A stage recovers power on the routed design: SLVT cells take their LVT twin wherever the
# routed slack allows.
$(eval $(call layout_stage,6_6_recover,flow/recover.tcl,$(LAYOUT_DIR)/6_5_eco.odb,scripts/vt_mix.py))

# A last routed round splits the cells with two outputs on port paths into gates of one output
# each, since the timing model of the views leaves out their arcs from one output to the other.
$(eval $(call layout_stage,6_7_ports,flow/eco.tcl,$(LAYOUT_DIR)/6_6_recover.odb,flow/port_cells.tcl))

$(FINAL_DIR)/$(DESIGN).def: $(LAYOUT_DIR)/6_7_ports.odb
	@mkdir -p $(@D)
	for kind in odb def v; do cp $(LAYOUT_DIR)/6_7_ports.$$kind $(FINAL_DIR)/$(DESIGN).$$kind; done

# PARASITICS
# One SPEF a corner, each extracted in a session that has that corner alone.
CORNERS = ss tt ff
SPEF_FILES = $(CORNERS:%=$(FINAL_DIR)/spef/%.spef)

spef: $(SPEF_FILES)

$(FINAL_DIR)/spef/%.spef: $(FINAL_DIR)/$(DESIGN).def flow/spef.tcl
	@mkdir -p $(@D)
	SESSION_CORNER=$* PREVIOUS=$(FINAL_DIR)/$(DESIGN).odb $(call run_stage,flow/spef.tcl,$(FINAL_DIR)/spef/$*.log)

# GDS
gds: $(FINAL_DIR)/$(DESIGN).gds

$(LAYOUT_DIR)/gds.sum: $(FINAL_DIR)/$(DESIGN).def FORCE
	$(call stamp,flow/def2gds.py $(FINAL_DIR)/$(DESIGN).def $(CELL_GDS) $(LAYER_MAP))

$(FINAL_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/gds.sum
	klayout -zz -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd out=$@ -rd tech=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='fakeram.*' -r flow/def2gds.py > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each mode and corner (each timed in a session of its own, from an SDC without
# drivers), the final netlist, SPEF for each corner and the SDC of each mode.
VIEW_MODES = func shift

views: $(VIEWS_DIR)/views.done

$(LAYOUT_DIR)/views.sum: $(FINAL_DIR)/$(DESIGN).def FORCE
	$(call stamp,flow/views.tcl $(TOOL_VIEW_SETTINGS) $(FLOW_COMMON) $(FINAL_DIR)/$(DESIGN).odb)

$(VIEWS_DIR)/views.done: $(LAYOUT_DIR)/views.sum $(FINAL_DIR)/$(DESIGN).gds $(SPEF_FILES)
	@mkdir -p $(@D)
	for mode in $(VIEW_MODES); do for corner in $(CORNERS); do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner SESSION_CORNER=$$corner PREVIOUS=$(FINAL_DIR)/$(DESIGN).odb \
	    $(call run_stage,flow/views.tcl,$(VIEWS_DIR)/views_$${mode}_$$corner.log) || exit 1; \
	done; done
	for corner in $(CORNERS); do cp $(FINAL_DIR)/spef/$$corner.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef; done
	cp $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/
	touch $@

# ECO
# The round of repair on extracted wires, alone or with edits of its own:
# make eco ECO_EDITS=eco/NAME.tcl
eco: $(FINAL_DIR)/$(DESIGN).def

# CHECKS
# The floorplan and scan check runs on the global placement, or on CHECK_DB.
CHECK_DB ?= $(LAYOUT_DIR)/2_1_global_place.odb

check_floorplan: $(CHECK_DB)
	PREVIOUS=$(CHECK_DB) $(call run_stage,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)
	@tail -1 $(LAYOUT_DIR)/check_floorplan.log

equivalence: $(LAYOUT_DIR)/2_1_global_place.odb
	$(call run_equivalence,$(LAYOUT_DIR)/2_1_global_place.v)

# The project's own checks on the final layout. Every check runs, and the target fails if any did.
export FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
export FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN).v
export SPEF_DIR = $(FINAL_DIR)/spef
export CHECKS_DIR = $(BUILD_DIR)/checks

CHECK_NAMES = vt_mix gating_share clock_tree_SS clock_tree_TT clock_tree_FF power_loads scan_shift reset_xcheck gate_rules \
  floorplan_final
.PHONY: $(CHECK_NAMES:%=check-%)

# The checks run side by side, since the simulations take most of an hour each. The read-back of
# the hand-off views follows them, once the simulations' builds have given back their memory.
checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	  $(MAKE) --no-print-directory -k -j $(words $(CHECK_NAMES)) $(CHECK_NAMES:%=check-%) || status=1; \
	  $(MAKE) --no-print-directory check-views_readback || status=1; \
	  if [ $$status = 0 ]; then echo "PASS checks"; else echo "FAIL checks: see the lines above"; exit 1; fi

# Each view in a session of its own, against the routed layout (scripts/views_readback.tcl).
.PHONY: check-views_readback
check-views_readback:
	@mkdir -p $(CHECKS_DIR)
	@READBACK_DIR=$(CHECKS_DIR)/readback openroad -exit -no_init -no_splash scripts/views_readback.tcl \
	  > $(CHECKS_DIR)/views_readback.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/views_readback.log || tail -5 $(CHECKS_DIR)/views_readback.log; \
	  [ $$status = 0 ] || echo "FAIL views_readback: exit status $$status, see $(CHECKS_DIR)/views_readback.log"; exit $$status

check-vt_mix:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/vt_mix.py $(FINAL_DEF) > $(CHECKS_DIR)/vt_mix.log 2>&1; status=$$?; cat $(CHECKS_DIR)/vt_mix.log; exit $$status

check-gating_share:
	@mkdir -p $(CHECKS_DIR)
	@openroad -exit -no_init -no_splash scripts/gating_share.tcl > $(CHECKS_DIR)/gating_share.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|gating_share)' $(CHECKS_DIR)/gating_share.log || tail -5 $(CHECKS_DIR)/gating_share.log; exit $$status

# One session a corner, so that no delay of another corner mixes in.
check-clock_tree_SS check-clock_tree_TT check-clock_tree_FF: check-clock_tree_%:
	@mkdir -p $(CHECKS_DIR)
	@CLOCK_CORNER=$* openroad -exit -no_init -no_splash scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|clock_tree)' $(CHECKS_DIR)/clock_tree_$*.log || tail -5 $(CHECKS_DIR)/clock_tree_$*.log; exit $$status

# The floorplan and scan check again, on the final layout, since every repair after global placement
# may change the scan enable's tree.
check-floorplan_final:
	@mkdir -p $(CHECKS_DIR)
	@PREVIOUS=$(FINAL_DIR)/$(DESIGN).odb $(call run_stage,scripts/check_floorplan.tcl,$(CHECKS_DIR)/floorplan_final.log)
	@grep -E '^pass: scan enable' $(CHECKS_DIR)/floorplan_final.log; echo "PASS floorplan_final: $$(tail -1 $(CHECKS_DIR)/floorplan_final.log)"

check-power_loads check-scan_shift check-reset_xcheck check-gate_rules: check-%:
	@mkdir -p $(CHECKS_DIR)
	@scripts/$*.sh > $(CHECKS_DIR)/$*.log 2>&1; status=$$?; cat $(CHECKS_DIR)/$*.log; exit $$status

# PICTURE
# OpenROAD draws the final DEF, since it cannot read the layout tool's database.
picture: doc/layout.png

doc/layout.png: $(FINAL_DIR)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ openroad -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(EQUIV_DIR) $(CHECKS_DIR)

FORCE:
