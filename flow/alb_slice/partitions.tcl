# PARTITION ORIGINS
# The lanes stand in a row under the north strip of port-buffer rows, R0 and
# one channel apart at most. The monitor is centred over the south
# strip. pins.tcl runs before the macros are placed, so both use this rule.
proc partition_origin {inst} {
  lassign [core_um] core_xl core_yl core_xh core_yh
  set master [[$inst getMaster] getName]
  lassign [master_size_um $master] width height
  set north_strip [expr {$::env(NORTH_STRIP_ROWS) * $::env(ROW_HEIGHT)}]
  set south_strip [expr {$::env(SOUTH_STRIP_ROWS) * $::env(ROW_HEIGHT)}]
  if {$master eq "alb_monitor"} {
    return [list [snap_up [expr {($core_xl + $core_xh - $width) / 2}] 0.048] \
                 [snap_up [expr {$core_yl + $south_strip}] 0.048]]
  }
  # Lane 0 stands at the core's west edge and lane 3 at its east edge, and
  # lanes 1 and 2 at a third and two thirds between them, snapped down to the
  # grid. Snapping each origin from one channel's step made one gap 10.037 um
  # (slice_final_03); a gap over one channel stops the floorplan.
  regexp {([0-9]+)$} [$inst getName] -> index
  set first [snap_up $core_xl 0.048]
  set last [snap_down [expr {$core_xh - $width}] 0.048]
  set origins [lmap i {0 1 2 3} {snap_down [expr {$first + $i * ($last - $first) / 3.0}] 0.048}]
  foreach left [lrange $origins 0 2] right [lrange $origins 1 3] {
    if {$right - $left - $width > $::env(TOP_CHANNEL) + 0.0005} {
      error [format "lanes at %.3f and %.3f are %.3f um apart" $left $right [expr {$right - $left - $width}]]
    }
  }
  set x [lindex $origins $index]
  return [list $x [snap_down [expr {$core_yh - $north_strip - $height}] 0.048]]
}
