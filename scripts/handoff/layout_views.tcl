source [file join [file dirname [info script]] common.tcl]
set database $::env(HANDOFF_RESULTS)/6_final.odb

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# NETLISTS
# Fill, decap and tap cells have no signal pin. They are left out of the
# plain netlist, as in the flow's own, and kept in the supply netlist, since
# decaps and taps hold devices that LVS counts.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v

# PARASITICS
# The platform's rules hold one extraction corner, which sign-off also uses
# for every timing corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/$level.spef
