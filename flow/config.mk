# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS = LVT RVT SLVT

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIBS_SS = $(strip $(call corner_libs,SS))
export LIBS_TT = $(strip $(call corner_libs,TT))
export LIBS_FF = $(strip $(call corner_libs,FF))

MACROS = fakeram_256x64 fakeram_256x128
export MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
export MACRO_LEFS = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

# CELLS
# Flops come from LVT alone. DFFHQx4 and the asynchronous flop have no scan twin.
SEQUENTIAL_BARRED = $(foreach kind,DFF* DHL* DLL* SDF* ICG*,$(kind)_ASAP7_75t_R $(kind)_ASAP7_75t_SL)
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* $(SEQUENTIAL_BARRED)
export HOLD_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export TAP_CELL = TAPCELL_ASAP7_75t_L
export PLACE_SITE = asap7sc7p5t
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export SCAN_FLOPS = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L

# SYNTHESIS
export SYNTH_EFFORT ?= medium

# FLOORPLAN
export CORE_UTILIZATION = 0.52
# The outline was frozen at run 013's core, 244.78 x 163.62 um (4533 sites, 606 rows), so that later
# RTL changes keep the floorplan that the limits and the channels were set for.
export CORE_FROZEN = 4533 606
export CORE_UTILIZATION_MAX = 0.55
export CORE_ASPECT = 1.5
export CORE_MARGIN_UM = 2.16
export ENTRY_STRIP_UM = 20
export MIP_CHANNEL_UM = 50
export LINE_CHANNEL_UM = 25
export RECON_STRIP_UM = 30
export MACRO_HALO_UM = 2
export MACRO_STACK_GAP_UM = 1.08
export HOLD_BUFFERS_PER_PIN = 5
export TAP_DISTANCE_UM = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# SCAN
export SCAN_CHAINS = 16

# PLACEMENT
export PLACE_DENSITY = 0.62
export CHANNEL_DENSITY_LIMIT = 0.60
export MAX_FANOUT = 24

# CLOCK TREE
# The tree's buffers and clock gates are SLVT. In LVT the tree of run 027's placement reached 412 ps
# at SS after routing, and in SLVT 307 ps (run 027).
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L:ICGx2_ASAP7_75t_SL
export MACRO_CLOCK_PIN = clk
export CLOCK_WIRE_LAYER = M5
export CLOCK_MAX_SKEW_PS = 60
# LVT tree cells: registers below a swapped cell stay 10 ps ahead of the latest register, and its
# loads under 40 ps of slew at SS, on placement estimates (run 042). They also stay under 330 ps:
# routed insertion at SS came out 10 ps above the step's bound (run 043, 353 ps bound, 363.1 ps
# routed, over the limit of 350), and 338.4 ps with this bound.
export CLOCK_LVT_GUARD_PS = 10
export CLOCK_LVT_LATEST_PS = 330
export CLOCK_LVT_SLEW_PS = 40
# Hold margins by stage, from each estimate's error against sign-off's extraction at FF (run 041).
# The first routed round repairs last, so sign-off reads its margin less the error of the flow's
# extraction, 5.5 ps at the 99.9th percentile of the endpoints under 30 ps: 12 ps lifts 216
# endpoints for about +9.4 ps in sign-off, where 10 ps gave +7.0. Global routing reads extraction
# without bias (median -0.1 ps), so the route stage aims at the same 12 ps and leaves its tail to
# the routed round. The placement estimate scatters 3.2 ps about global routing and the route stage
# repairs after it, so the tree stage keeps 10 ps rather than pad endpoints that routing moves.
export HOLD_MARGIN_CTS_PS = 10
export HOLD_MARGIN_ROUTE_PS = 12
export HOLD_MARGIN_ROUTED_PS = 12

# Later routed rounds repair only what the round before left under the same error, 5.5 ps, since
# their own routing can pull an endpoint down again: with no margin there, run 047's trial layout
# ended at +0.7 ps in the flow and -4.8 ps in sign-off, at two SRAM data pins.
export HOLD_MARGIN_ROUNDS_PS = 6
export SETUP_MARGIN_PS = 0

# Wires after detailed routing come out longer than global routing foretells. Sign-off found 12 pins
# over the slew limit at SS on nets that the routed repair had buffered (run 010), and with a margin
# there the routed repair's 100 new buffers left 55 router violations (run 012). Design repair at
# global routing aims a fifth under the limits instead, and the routed repair keeps them plain.
export ROUTE_SLEW_MARGIN_PCT = 20

# ROUTING
# Signals stay on M1 to M7, with M1 for cell pins alone. M8 and M9 carry the supplies.
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export ROUTE_LAYER_ADJUSTMENT = 0.25

# RECOVERY
# Swapped cells keep 14 ps of setup slack at every corner, because the swaps bring thousands of paths
# down to this slack at once, and the flow's extraction gives some nets less capacitance than
# sign-off's: after run 049's recovery at 10 ps, the flow timed the angular lanes' filtered_q paths
# up to 7.1 ps later than sign-off did, which left 4.1 ps at sign-off.
export RECOVERY_SETUP_MARGIN_PS = 14
# A new extraction moves paths that no swap touched by a few tenths of a picosecond (run 043).
export RECOVERY_SETTLING_PS = 0.5
# Loads of a swapped cell stay a fifth under the slew limit of 320 ps at SS (run 044).
export RECOVERY_MAX_SLEW_PS = 256
# The recovery stage's LVT step for tree cells: the registers below a swapped cell arrive this much
# before the tree's latest one, for the gap between the flow's extraction and the check's, and the
# slew at the cell's loads stays under a bound at SS. The clock pins' limit is 60 ps at TT, and at
# the tree stage's 40 ps the bound refused 655 of the 1,114 SLVT tree cells of release 1.4's layout
# (run 049).
export RECOVERY_CLOCK_GUARD_PS = 2
export RECOVERY_CLOCK_SLEW_PS = 60
# The port registers' distance from the mean arrival, as the flow times it, comes within a guard
# band under its value before the tree step, since the flow's arrivals differ from sign-off's by
# 14 to 28 ps from register to register (run 049).
export RECOVERY_PORT_GUARD_PS = 1
