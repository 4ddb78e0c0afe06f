source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/common.tcl

# VT SWAP ON THE FINAL DATABASE
# Sign-off times the functional mode on extracted parasitics, and the routed
# ECO before it works on global-route estimates in the flow's mode. Endpoints
# that still miss VT_ECO_MARGIN ps of setup here get the cells of their worst
# paths swapped to the SLVT twin, which has the same footprint and pins, so the
# routing stands and only the GDS is written again. lane_final_04 missed setup
# at sign-off by 0.9 ps on one SRAM data pin.
load_design 6_final.odb 6_final.sdc
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set margin [expr {$::env(VT_ECO_MARGIN) * 1.0}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Registers, latches and clock gates keep their VT. A faster register speeds
# every hold path from it, and a clock gate's output is a clock. The first
# monitor trial that swapped the launching register u_replies.ready_q took its
# sign-off hold from +8.7 to +6.9 ps, on the paths from that register.
proc slvt_twin {master_name} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return [$twin getName]
}

set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {![llength $paths]} break
  set changed 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
      set cell [$pin instance]
      set inst [sta::sta_to_db_inst $cell]
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} continue
      puts "vt: [$inst getName] [[$inst getMaster] getName] to $twin"
      replace_cell [get_cells [get_full_name $cell]] $twin
      incr changed
    }
  }
  incr swapped $changed
  if {!$changed} break
}
puts "vt: $swapped cells swapped to SLVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
