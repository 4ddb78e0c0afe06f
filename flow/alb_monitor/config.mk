FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = alb_monitor
include $(FLOW_DIR)/common.mk
include $(FLOW_DIR)/lib/partition.mk

MACRO_NAMES = fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Three times as wide as tall
export CORE_ASPECT_RATIO = 0.3333
export PDN_TCL = $(FLOW_LIB)/pdn_block.tcl
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Six chains on scan_in[5:0] and scan_out[5:0]
export SCAN_CHAIN_BITS = 0 1 2 3 4 5

# SRAM CLOCK
# The monitor's worst paths run from the banks' read data into the update
# and judge logic (monitor_final_05: rd_out at 488 ps of 833), and the SRAMs
# were clocked about 18 ps after the flops around them, since each has a leaf
# buffer of its own beside the register leaves. Their inputs then took 236 of
# the 1,234 hold buffers (runs/hold_classes_01.rst). The SRAMs' buffers are
# fed one level further up the tree, so the banks are clocked before their
# flops: read paths gain that time and the inputs need less hold delay.
export SRAM_CLOCK_LEVELS_UP = 1
