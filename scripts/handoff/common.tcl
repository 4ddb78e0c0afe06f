set repo [file normalize [file join [file dirname [info script]] ../..]]
source $repo/scripts/load_levels.tcl
set level $::env(HANDOFF_LEVEL)
set handoff [file normalize $::env(HANDOFF_DIR)]
set out $handoff/$level
set work $out/work
set partitions [expr {$level eq "alb_slice" ? {alb_lane alb_monitor} : {}}]
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set srams {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64}

# The kit's own Liberty gives timing groups on output ports
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# LIBERTY
# Every Vt flavour of the kit at the corner, as in scripts/load_levels.tcl.
# The SRAMs have a typical view only, which serves every corner.
proc kit_libraries {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach file [lsort [glob -nocomplain $::kit_lib/asap7sc7p5t_*VT_${tag}_nldm_*.lib*]] {
    if {![regexp {FAKE|250407} $file]} {
      lappend files $file
    }
  }
  if {![llength $files]} {
    error "no $corner Liberty under $::kit_lib"
  }
  return $files
}

# The kit's cells and SRAMs at one corner or several, with the hand-off views
# of the partitions unless the partitions are read as netlists
proc read_libraries {corners {partition_views 1}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [concat [kit_libraries $corner] [lmap sram $::srams {file join $::kit_lib $sram.lib}]] {
      read_liberty {*}$where $file
    }
    if {$partition_views} {
      foreach partition $::partitions {
        quietly "$partition view" {read_liberty {*}$where $::handoff/$partition/${partition}_$corner.lib}
      }
    }
  }
}

# The level as netlists and parasitics, with each partition's read once for
# each of its instances (scripts/load_levels.tcl), and the model's constraints
proc read_design {corner} {
  read_libraries $corner 0
  set levels [list [list $::level $::out/$::level.v $::out/$::level.spef]]
  foreach partition $::partitions {
    lappend levels [list $partition $::handoff/$partition/$partition.v $::handoff/$partition/$partition.spef]
  }
  quietly levels {read_levels $levels $corner}
}

# The shift mode leaves scan_en free and holds nothing constant, so a model
# written under it keeps the scan arcs as well as the functional ones. The
# clock port loses its driving cell, which write_timing_model would count
# into every arc.
proc model_constraints {model_sdc} {
  set shift $::out/${::level}_shift.sdc
  set stream [open $shift]
  set lines [split [read $stream] \n]
  close $stream
  set driver [lsearch -all -regexp $lines {^set_driving_cell .*\[get_ports \{clk\}\]$}]
  if {[llength $driver] != 1} {
    error "[llength $driver] driving cells on clk in $shift, expected one"
  }
  set stream [open $model_sdc w]
  puts -nonewline $stream [join [lreplace $lines $driver $driver] \n]
  close $stream
  return $model_sdc
}

# Runs a command and returns what it printed. A warning or an error fails,
# so that a damaged file cannot pass half read.
proc quietly {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error "$what: $message"
  }
  set problems [lsearch -all -inline -regexp [split $text \n] {^\[?(Warning|WARNING|Error|ERROR)}]
  if {[llength $problems]} {
    error "$what: [llength $problems] warnings or errors, the first: [lindex $problems 0]"
  }
  return $text
}

# Ports of a netlist, bit by bit, with their directions
proc netlist_ports {file} {
  set stream [open $file]
  set ports {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
      continue
    }
    if {$high eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $stream
  if {![dict size $ports]} {
    error "no ports in $file"
  }
  return $ports
}

# CONSTRAINTS THAT STAND ALONE
# A handed-over SDC sources nothing, reads no variable and names no path into
# the kit, the tools or this repository.
proc check_self_contained {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set build [file dirname [file normalize $::repo/build/handoff]]
  foreach pattern [list {\msource\M} {\$::env|\menv\(} /opt/ $::env(FLOW_HOME) $::repo $build] {
    set found [lsearch -regexp $lines $pattern]
    if {$found >= 0} {
      error "$file line [expr {$found + 1}] matches '$pattern': [lindex $lines $found]"
    }
  }
}

# Every input but a clock's needs an input delay, and every output an output
# delay, each with -max and -min
proc check_port_delays {file} {
  set stream [open $file]
  set delays {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_(input|output)_delay .* -(max|min) .*\[get_ports \{([^\}]*)\}\]$} $line -> kind side names]} {
      foreach name $names {
        dict set delays $kind,$name $side 1
      }
    }
  }
  close $stream
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} {
      continue
    }
    foreach side {max min} {
      if {![dict exists $delays $direction,$name $side]} {
        lappend missing "$name ($direction, $side)"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] port delays missing from $file, the first: [lindex $missing 0]"
  }
}
