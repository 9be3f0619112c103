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
FLOW_COMMON = flow/config.mk tools/tools.mk flow/setup.tcl flow/lib.tcl $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: all ci-layout synth floorplan global_place place cts route final gds views equivalence check_floorplan eco clean FORCE
.DELETE_ON_ERROR:

all: gds views

# The layout part of continuous integration ends at global placement.
ci-layout: global_place check_floorplan equivalence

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
$(eval $(call layout_stage,3_cts,flow/cts.tcl,$(LAYOUT_DIR)/2_2_place.odb))
$(eval $(call layout_stage,4_route,flow/route.tcl,$(LAYOUT_DIR)/3_cts.odb))
$(eval $(call layout_stage,5_final,flow/final.tcl,$(LAYOUT_DIR)/4_route.odb))

floorplan: $(LAYOUT_DIR)/1_3_pdn.odb
global_place: $(LAYOUT_DIR)/2_1_global_place.odb
place: $(LAYOUT_DIR)/2_2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
final: $(FINAL_DIR)/$(DESIGN).def

$(FINAL_DIR)/$(DESIGN).def: $(LAYOUT_DIR)/5_final.odb
	@mkdir -p $(@D)
	for kind in odb def v; do cp $(LAYOUT_DIR)/5_final.$$kind $(FINAL_DIR)/$(DESIGN).$$kind; done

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
# GDS, LEF, Liberty at each corner, netlist, SPEF at each corner and SDC.
views: $(VIEWS_DIR)/views.done

$(LAYOUT_DIR)/views.sum: $(FINAL_DIR)/$(DESIGN).def FORCE
	$(call stamp,flow/views.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/5_final.odb)

$(VIEWS_DIR)/views.done: $(LAYOUT_DIR)/views.sum $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner PREVIOUS=$(LAYOUT_DIR)/5_final.odb \
	    $(call run_stage,flow/views.tcl,$(VIEWS_DIR)/views_$$corner.log) || exit 1; \
	done
	cp $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/
	touch $@

# ECO
# One round of edits on the final database: make eco ECO_EDITS=eco/NAME.tcl
eco: $(LAYOUT_DIR)/6_eco.odb

$(eval $(call layout_stage,6_eco,flow/eco.tcl,$(LAYOUT_DIR)/5_final.odb,$(ECO_EDITS)))

# CHECKS
# The floorplan and scan check runs on the global placement, or on CHECK_DB.
CHECK_DB ?= $(LAYOUT_DIR)/2_1_global_place.odb

check_floorplan: $(CHECK_DB)
	PREVIOUS=$(CHECK_DB) $(call run_stage,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)
	@tail -1 $(LAYOUT_DIR)/check_floorplan.log

equivalence: $(LAYOUT_DIR)/2_1_global_place.odb
	$(call run_equivalence,$(LAYOUT_DIR)/2_1_global_place.v)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(EQUIV_DIR)

FORCE:
