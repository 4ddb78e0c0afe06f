source [file join [file dirname [info script]] load_levels.tcl]

# INPUTS
# CHECK_ALB_SLICE, CHECK_ALB_LANE and CHECK_ALB_MONITOR may each name "netlist spef"
# in place of the flow's final views, as for flat timing.
set top [env_or CHECK_TOP alb_slice]
set lane [env_or BUDGET_PARTITION alb_lane]
set partitions [env_or CHECK_PARTITIONS {alb_lane alb_monitor}]
set work [file normalize [env_or CHECK_WORK $repo/build/support/lane_budget/run]]

# PORT GROUPS
# name, direction, partition pins, budget variable of the partition's SDC
set groups {
  {dsc      in  {dsc_*}                                                  dsc_budget}
  {path     out {path_*}                                                 path_budget}
  {scan_in  in  {scan_in*}                                               scan_in_budget}
  {scan_out out {scan_out*}                                              scan_out_budget}
  {band_in  in  {mtr_valid mtr_dest* mtr_beat* mtr_data* cfg_req_* rst_n scan_en} band_in_budget}
  {band_out out {mtr_ready cfg_rsp_*}                                    band_out_budget}
}
if {$lane eq "alb_monitor"} {
  set groups {
    {south_in  in  {prb_req_ready prb_rsp_valid prb_rsp_dest* prb_rsp_path* prb_rsp_stamp* qd_*} south_in_budget}
    {south_out out {prb_req_valid prb_req_dest* prb_req_path* prb_req_stamp* prb_rsp_ready}     south_out_budget}
  }
}

if {![info exists ::env(CHECK_CORNER)]} {
  # The lane's SDC drops its clock driver when TIMING_VIEWS is set.
  unset -nocomplain ::env(TIMING_VIEWS)

  proc input_stamps {levels} {
    set stamps {}
    foreach level $levels {
      lassign [level_files $level] netlist spef
      foreach corner {SS FF} {
        foreach file [list $netlist [string map [list CORNER $corner] $spef]] {
          if {![file exists $file]} {
            error "missing input $file for $level"
          }
          lappend stamps "$level [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}] [file size $file] $file"
        }
      }
    }
    return [lsort -unique $stamps]
  }

  if {[catch {input_stamps [concat $top $partitions]} stamps]} {
    puts $stamps
    puts "lane budget: FAIL"
    exit 1
  }
  file mkdir $work
  set file [open $work/inputs.txt w]
  puts $file [join $stamps \n]
  close $file

  set settings {}
  foreach name [lsort [concat [array names ::env CHECK_*] [array names ::env BUDGET_*]]] {
    set value $::env($name)
    lappend settings [expr {[regexp {\s} $value] ? "$name=\"$value\"" : "$name=$value"}]
  }
  set file [open $work/commands.txt w]
  puts $file [join [concat $settings sta -no_splash -threads 2 -exit [file normalize [info script]]]]
  foreach view {flat alone} {
    foreach corner {SS FF} {
      puts $file [join [concat $settings SIGNOFF_MODE=func CHECK_CORNER=$corner LANE_BUDGET_VIEW=$view \
        sta -no_splash -threads 2 -exit [file normalize [info script]]]]
    }
  }
  close $file

  # The lane-alone sessions read the in-context paths, so flat runs first.
  set failed 0
  foreach view {flat alone} {
    puts "$view"
    set ::env(LANE_BUDGET_VIEW) $view
    if {[run_sessions [info script] func {SS FF} $work/$view]} {
      set failed 1
    }
  }

  # The views are rewritten by other runs, so a session must not straddle a new one.
  if {[catch {input_stamps [concat $top $partitions]} after] || $after ne $stamps} {
    puts "inputs changed during the run"
    set failed 1
  }
  if {!$failed} {
    set status [catch {exec [env_or PYTHON_EXE python3] [file join [file dirname [info script]] lane_budget.py] --partition $lane $work} message]
    puts $message
    set failed $status
  }
  puts "lane budget: [expr {$failed ? "FAIL" : "PASS"}]"
  exit $failed
}

# SESSION
# Setup is taken at SS and hold at FF, each in its own session.
set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set view $::env(LANE_BUDGET_VIEW)
set delay [dict get {SS max FF min} $corner]
set table $work/$view/${mode}_$corner.tsv

proc worst_path {delay args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc row {file fields} {
  puts $file [join [lmap field $fields {expr {$field eq "" ? "-" : $field}}] \t]
}

set status [catch {
  read_corner $corner
  if {$view eq "flat"} {
    set levels {}
    foreach level [concat $top $partitions] {
      lappend levels [concat $level [level_files $level]]
    }
    read_levels $levels $corner
    read_mode $repo/constraints/alb_slice.sdc
    set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $lane" *] {get_full_name $cell}]]
    if {![llength $instances]} {
      error "$top has no instance of $lane"
    }
  } else {
    read_levels [list [concat $lane [level_files $lane]]] $corner
    read_mode $repo/constraints/$lane.sdc
    set instances alone
  }
  report_parasitic_annotation

  file mkdir [file dirname $table]
  set file [open $table w]

  # BUDGETS
  # Taken from the SDC just read, so that the table always shows the figures timed.
  if {$view eq "alone"} {
    foreach group $groups {
      lassign $group name direction patterns lane_variable
      row $file [list budget $name [set ::$lane_variable]]
    }
  }

  # WORST PATH THROUGH EACH LANE PIN
  foreach instance $instances {
    foreach group $groups {
      lassign $group name direction patterns
      set pins {}
      foreach pattern $patterns {
        if {$view eq "flat"} {
          set found [get_pins -quiet $instance/$pattern]
        } else {
          set found [get_ports -quiet $pattern]
        }
        if {![llength $found]} {
          error "$pattern of group $name matches no pin of $instance"
        }
        lappend pins {*}$found
      }
      set worst {}
      foreach pin $pins {
        set pin_name [get_full_name $pin]
        if {$view eq "flat"} {
          set path [worst_path $delay -through $pin]
        } elseif {$direction eq "in"} {
          set path [worst_path $delay -from $pin]
        } else {
          set path [worst_path $delay -to $pin]
        }
        if {![llength $path]} {
          set path {- - -}
        }
        row $file [concat path $corner $instance $name [regsub {^[^/]*/} $pin_name {}] $path]
        if {[lindex $path 0] ne "-" && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} {
          set worst $path
        }
      }
      set slack [expr {[llength $worst] ? [format %.1f [lindex $worst 0]] : "-"}]
      puts [format "RESULT %-5s %-2s %-8s %-9s %-3s %8s %s" $view $corner $instance $name $delay $slack [lrange $worst 1 2]]
    }
  }

  # SAME PATHS ALONE
  # For each lane pin, the lane-alone slack of the path that was worst in
  # context, from the same port to the same register or from the same register
  # to the same port. Paths that pass through the lane are left out.
  if {$view eq "alone"} {
    set context [open $work/flat/${mode}_$corner.tsv]
    foreach line [split [read $context] \n] {
      lassign [split $line \t] kind corner_read instance name pin slack start end
      if {$kind ne "path" || $slack in {"" "-"}} {
        continue
      }
      set direction [lindex [lsearch -inline -index 0 $groups $name] 1]
      set inside [expr {$direction eq "in" ? $end : $start}]
      if {![string match $instance/* $inside]} {
        row $file [list match $corner $instance $name $pin - through -]
        continue
      }
      set inside [get_pins [string range $inside [string length $instance/] end]]
      if {$direction eq "in"} {
        set path [worst_path $delay -from [get_ports $pin] -to $inside]
      } else {
        set path [worst_path $delay -from [get_cells -of_objects $inside] -to [get_ports $pin]]
      }
      if {![llength $path]} {
        set path {- none -}
      }
      row $file [concat match $corner $instance $name $pin $path]
    }
    close $context
  }
  close $file
} message]

if {$status} {
  puts "RESULT error $view $corner: $message"
  exit 1
}
puts "RESULT pass $mode $corner"
