source [file join [file dirname [info script]] common.tcl]
set lef $out/$level.lef
set netlist $out/$level.v
set supply_netlist $out/$level.pg.v

# KIT AND PARTITION ABSTRACTS
set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $kit_lef/$sram.lef
}
foreach partition $partitions {
  quietly "$partition abstract" {read_lef $handoff/$partition/$partition.lef}
}

# SUPPLY NETLIST
# Linked against the abstracts of the cells, SRAMs and partitions. Every
# supply pin of every instance must be connected.
quietly "supply netlist" {read_verilog $supply_netlist}
link_design $level
puts "read: $supply_netlist"
set instances 0
set supply_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected in $supply_netlist"
    }
    dict incr supply_nets [[$iterm getNet] getName]
  }
}
if {[lsort [dict keys $supply_nets]] ne {VDD VSS}} {
  error "supply pins in $supply_netlist meet the nets [dict keys $supply_nets], not VDD and VSS"
}
puts "RESULT $level supply netlist: $instances instances, every supply pin on VDD or VSS"

# ABSTRACT
quietly abstract {read_lef $lef}
puts "read: $lef"
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$lef has no macro $level"
}
if {[$master getType] ne "BLOCK"} {
  error "$level is of class [$master getType], not BLOCK"
}

# PIN SHAPES AND SUPPLIES
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes 0
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
  if {!$boxes} {
    error "pin $name of $level has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict lappend supplies [$mterm getSigType] $name
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type] || [llength [dict get $supplies $type]] != 1} {
    error "$level needs one $type pin, has [expr {[dict exists $supplies $type] ? [dict get $supplies $type] : "none"}]"
  }
}

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
if {![dict size $obstructed]} {
  error "$level has no obstructions"
}

# SIGNAL PINS AGAINST THE NETLIST
set ports [netlist_ports $netlist]
puts "read: $netlist"
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set signal_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $signal_pins $name]} {
    error "port $name of $netlist has no pin in $lef"
  }
  if {[dict get $signal_pins $name] ne [dict get $ports $name]} {
    error "pin $name is [dict get $signal_pins $name] in $lef and [dict get $ports $name] in $netlist"
  }
}
foreach name [dict keys $signal_pins] {
  if {![dict exists $ports $name]} {
    error "pin $name of $lef is no port of $netlist"
  }
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "RESULT %s abstract %.3f x %.3f um, %d signal pins, %s %s, obstructions on %s" $level $width $height \
  [dict size $signal_pins] [dict get $supplies POWER] [dict get $supplies GROUND] [lsort [dict keys $obstructed]]]
