# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt: same D, CLK and QN, with SE on
# the scan enable and SI left open until the chains are stitched after global
# placement. dbInst swapMaster needs equal pin lists, so each flop is rebuilt by
# name. SCAN_ENABLE_NET names the enable where it is not the scan_en port's net,
# and flops matching SCAN_KEEP_FLOPS stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
if {[info exists ::env(SCAN_ENABLE_NET)]} {
  set scan_enable [$block findNet $::env(SCAN_ENABLE_NET)]
} else {
  set scan_enable [[$block findBTerm scan_en] getNet]
}
if {$scan_enable eq "NULL"} {
  error "no scan enable net"
}
set keep_pattern [expr {[info exists ::env(SCAN_KEEP_FLOPS)] ? $::env(SCAN_KEEP_FLOPS) : ""}]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$keep_pattern ne "" && [string match $keep_pattern [$inst getName]]} {
    puts "scan: [$inst getName] kept out of the chains"
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match SDFH* $master_name] \
        && ![string match ICG* $master_name] && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && [$module getName] ne [[$block getTopModule] getName]} {
    $module addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES' TEST ENABLE
# A gate that synthesis put in front of registers with a shared enable
# (flow/lib/synth_clock_gates.tcl) has its test enable tied low. It goes on the
# scan enable, as the RTL's own gates have it, so that shifting opens every
# gate. A tie cell left without loads goes with it.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  if {$old_net ne "NULL"} {
    $test_pin disconnect
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  $test_pin connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates' test enables put on the scan enable"

if {[llength $kept] > 0} {
  error "flops without a scan twin: [lrange $kept 0 10]"
}
puts "scan: $swapped flops swapped to SDFH"
