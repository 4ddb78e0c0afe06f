# OUTPUT PORT BUFFERS
# buffer_ports gives every port the one master of BUFFER_PORTS_ARGS. Where a
# level sets OUTPUT_PORT_BUFFER, each output port's buffer takes that master
# instead, after scan stitching, so that the input ports keep the weaker
# buffer that delays their short paths into the partitions. The slice's worst
# setup path at sign-off ran from the monitor's prb_req_dest[2] through its
# BUFx2 output buffer (46.7 ps at SS into the port's 10 fF, 64.8 ps of slew)
# to the port (slice_final_12). Fails if the master is unknown, a swap fails or
# no output port is driven by a buffer.
set master_name $::env(OUTPUT_PORT_BUFFER)
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  error "output buffers: no master $master_name"
}
set swapped 0
set found 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set old [[$inst getMaster] getName]
  if {![string match BUF* $old]} continue
  incr found
  if {$old eq $master_name} continue
  if {![$inst swapMaster $master]} {
    error "output buffers: could not give [$inst getName] the master $master_name"
  }
  incr swapped
}
if {$found == 0} {
  error "output buffers: no output port is driven by a buffer"
}
puts "output buffers: $swapped of $found output port buffers now $master_name"
