# SHARED SETTINGS OF ALL LEVELS
export REPO_DIR  := $(abspath $(FLOW_DIR)/..)
export FLOW_LIB  := $(FLOW_DIR)/lib
export PLATFORM   = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# DESIGN INPUTS
export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/rtl_files.py $(DESIGN_NAME) \
  --search $(REPO_DIR)/rtl $(addprefix --stop ,$(RTL_STOP)))
export SDC_FILE   := $(REPO_DIR)/constraints/$(DESIGN_NAME).sdc

# SYNTHESIS
# Libraries at SS, LVT first so that flops and clock buffers come out LVT.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export GDS_ALLOW_EMPTY = fake.*
export ABC_CLOCK_PERIOD_IN_PS = 833

# FLOORPLAN
export CORE_UTILIZATION  = 56
# A row's height between core and die keeps the bottom row's VSS rail and its
# vias inside the die. With no margin pdngen drops those vias and the rail
# right of the metric table floats.
export CORE_MARGIN       = 0.27
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The macro placer only checks the fixed macros here, against this halo
export MACRO_PLACE_HALO  = 1 1
export FOOTPRINT_TCL       = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_LIB)/scan_swap.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL  = $(FLOW_LIB)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_LIB)/place_repair.tcl
export SCAN_CHAIN_LIMIT = 800

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2

# FINAL VT SWAP (the partitions take 25 ps, flow/lib/partition.mk)
# Setup slack wanted on extracted parasitics in the functional mode, in ps
export VT_ECO_MARGIN = 10

# ROUTED ECO: NETS NEAR THEIR SLEW LIMIT
# Signal nets whose extracted slew comes within ECO_SPLIT_MARGIN percent of the
# limit are split behind ECO_SPLIT_BUFFER (flow/lib/eco_timing.tcl)
export ECO_SPLIT_MARGIN = 10
export ECO_SPLIT_BUFFER = BUFx12_ASAP7_75t_L
# A level that sets ECO_HOLD_TARGET (ps) gets its endpoints under that hold
# slack on the extracted parasitics mended by chains of ECO_HOLD_BUFFER, one
# for each ECO_HOLD_STEP ps short (BUFx2 RVT gives 11 to 13 ps at FF with one
# load), where setup there has ECO_HOLD_SETUP_COST ps for each (about its
# delay at SS with margin) (flow/lib/eco_timing.tcl)
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_STEP = 10
export ECO_HOLD_SETUP_COST = 40
