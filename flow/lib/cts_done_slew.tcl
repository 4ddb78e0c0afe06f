# TREE STEP HOOK OF A PARTITION WITH A SLEW REPAIR
# POST_CTS_TCL of a partition that sets CLOCK_SLEW_TARGET. The tree builder
# gave the monitor's clock gates a tree of their own, whose last nets drive up
# to eight leaf buffers over 76 x 46 um, and their inputs read up to 80.5 ps
# of slew at SS in the own clock check against 60 ps
# (runs/monitor_utilization_02.rst). The slice's repair of its top tree
# (flow/lib/clock_slew_repair.tcl) runs first, up to CLOCK_SLEW_TARGET ps on
# every clock pin in the placement estimate, then the partitions' own hook
# (flow/lib/cts_done.tcl) as in every partition.
source $::env(FLOW_LIB)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
set clock_slew_target $::env(CLOCK_SLEW_TARGET)
set clock_load_move $::env(CLOCK_LOAD_MOVE)
if {[info exists ::env(CLOCK_UPSIZE_CAP)] && $::env(CLOCK_UPSIZE_CAP) ne ""} {
  set clock_upsize_cap $::env(CLOCK_UPSIZE_CAP)
}
source $::env(FLOW_LIB)/clock_slew_repair.tcl

# Where CLOCK_GATE_REHANG is 1, the clock gates move from the tree builder's
# tree of their own onto the registers' tree (flow/lib/gate_rehang.tcl), and
# the slew repair runs again on the nets that they joined.
if {[info exists ::env(CLOCK_GATE_REHANG)] && $::env(CLOCK_GATE_REHANG)} {
  set gate_rehang_root $::env(CLOCK_PORT_NAME)
  source $::env(FLOW_LIB)/gate_rehang.tcl
  source $::env(FLOW_LIB)/clock_slew_repair.tcl
}
source $::env(FLOW_LIB)/cts_done.tcl
