FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = alb_monitor
include $(FLOW_DIR)/common.mk
include $(FLOW_DIR)/lib/partition.mk

MACRO_NAMES = fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# OUTLINE
# The outline frozen with the RTL (doc/spec.rst, Floorplan), which the slice's
# floorplan and the die-area goal rest on. The sweep marks added after the
# freeze (990 flops) would have grown the die to 187.543 x 62.868 um at the
# 56% starting utilization, and the slice with it, so the outline is kept and
# the starting utilization rises instead (runs/monitor_final_06.rst).
export CORE_UTILIZATION =
export DIE_AREA  = 0 0 179.977 60.346
export CORE_AREA = 0.27 0.27 179.707 60.076
export PDN_TCL = $(FLOW_LIB)/pdn_block.tcl

# CLOCK GATES
# Registers that share an enable take an integrated clock gate in place of a
# hold multiplexer at every flop (flow/lib/synth_clock_gates.tcl). The sweep
# marks' rings, the update queues' slots and the settings registers are the
# largest groups. Without the gates the netlist filled 61.0% of the frozen
# outline against the specification's 56% (runs/monitor_utilization_02.rst).
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/synth_clock_gates.tcl
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
# After global placement each gate's registers are split by place into groups
# of at most CLOCK_GATE_MAX_FLOPS, each behind its own copy of the gate
# (flow/lib/gate_split.tcl), so that no gate carries a deep tree of its own.
export CLOCK_GATE_MAX_FLOPS = 64
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/global_place_gates.tcl
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Six chains on scan_in[5:0] and scan_out[5:0]
export SCAN_CHAIN_BITS = 0 1 2 3 4 5

# The clock port drives a chain of buffers from its pin to the tree's root
# (flow/lib/cts_done.tcl), as in the lane. Without it the tree put its root
# 103 um from the pin, and the port's wire gave the root buffer's input
# 69.6 ps of slew at SS against 60 (runs/monitor_final_06.rst).
export CLOCK_PORT_NAME = clk
export CLOCK_PORT_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_PORT_STEP = 40

# SRAM CLOCK
# The monitor's worst paths run from the banks' read data into the update
# and judge logic (monitor_final_05: rd_out at 488 ps of 833), and the SRAMs
# were clocked about 18 ps after the flops around them, since each has a leaf
# buffer of its own beside the register leaves. Their inputs then took 236 of
# the 1,234 hold buffers (runs/hold_classes_01.rst). The SRAMs' buffers are
# fed one level further up the tree, so the banks are clocked before their
# flops: read paths gain that time and the inputs need less hold delay.
export SRAM_CLOCK_LEVELS_UP = 1

# CLOCK SLEW
# The gates' own tree came out with long last nets (80.5 ps of slew at SS in
# the own check, against 60), which the slice's repair of its top tree takes
# in this level too (flow/lib/cts_done_slew.tcl), with the slice's move of a
# single load halfway toward its driver.
export POST_CTS_TCL = $(FLOW_LIB)/cts_done_slew.tcl
export CLOCK_SLEW_TARGET = 40
export CLOCK_LOAD_MOVE = 0.5
# As in the slice (flow/alb_slice/config.mk), the tree builder's buffers go
# no stronger than BUFx12 in that repair: a net still over the target is split
# instead. In monitor_final_09 the repair left 17 BUFx24 and 5 BUFx16f, which
# drew 0.50 mW at TT in sign-off's power.
export CLOCK_UPSIZE_CAP = BUFx12_ASAP7_75t_L

# GATES ON THE REGISTERS' TREE
# The tree builder gives the clock gates a tree of their own, which parts
# from the registers' tree at the root, so paths between gated and free
# registers, and between gates, share no clock path to credit against the
# derates. The gates move onto the registers' tree (flow/lib/gate_rehang.tcl).
export CLOCK_GATE_REHANG = 1

# HOLD MARGINS
# The tree step and global route repair hold to 10 ps in their estimates
# (15 in the lane), and the routed ECO mends every endpoint that the
# extracted parasitics read under 8 ps (flow/lib/eco_timing.tcl). On the
# placement of monitor_final_08 the tree step with the gates on the
# registers' tree took 733 hold buffers at 15 ps and 409 at 10 ps
# (runs/hold_recovery_01.rst).
export HOLD_SLACK_MARGIN = 10
export ECO_HOLD_TARGET = 8
