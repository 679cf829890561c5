# Hand-off view read-back

source [file dirname [info script]]/../flow/platform.tcl
set views $::env(VIEWS)
set session $::env(READ_SESSION)
puts "read_views: session $session on $views"

proc print_ports {label names} {
  puts "read_views: $label ports [llength $names]: [join [lsort $names] { }]"
}

if {$session eq "abstract"} {
  # Read the abstract by OpenROAD
  read_lef $tech_lef
  read_lef $views/xcorr_chip.lef
  set master [[ord::get_db] findMaster xcorr_chip]
  if {$master eq "NULL"} {
    error "read_views: xcorr_chip.lef holds no macro xcorr_chip"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts "read_views: lef macro xcorr_chip class [$master getType] size [expr {[$master getWidth] / double($dbu)}] by [expr {[$master getHeight] / double($dbu)}] um"
  print_ports lef [lmap mterm [$master getMTerms] {$mterm getName}]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName] }
  }
  print_ports lef_supply $supplies

  # Read each corner's timing model by OpenSTA
  define_corners slow typical fast
  foreach corner {slow typical fast} {
    read_liberty -corner $corner $views/xcorr_chip_$corner.lib
    set cell [get_lib_cells xcorr_chip_$corner/xcorr_chip]
    set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set bits {}
    foreach name $names {
      if {[lsearch -glob $names "$name\\\[*"] < 0} {
        lappend bits $name
      }
    }
    print_ports liberty_$corner $bits
  }
  puts "read_views: done"
  exit 0
}

# Read the netlist, constraints and parasitics by OpenSTA
lassign [split $session _] mode corner
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_verilog $views/xcorr_chip.v
link_design xcorr_chip
print_ports netlist [lmap port [get_ports *] {get_full_name $port}]
read_sdc $views/xcorr_chip_$mode.sdc
puts "read_views: clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] { }]"
read_spef $views/xcorr_chip_$corner.spef

# Sort the drivers left without parasitics
# A net with no wire has no SPEF entry and is fine: a port's net ends on the
# pad cell's pad pin under the bond pad, and a driver with no load has none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set counts [dict create port 0 dangling 0 unexplained 0]
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set net [get_nets -quiet $name]
    set driver {}
  } else {
    set driver [get_pins -quiet $name]
    set net {}
    if {[llength $driver] == 1 && [$driver net] ne "NULL"} {
      set net [$driver net]
    }
  }
  set others {}
  if {[llength $net] == 1} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$driver eq "" || [get_full_name $pin] ne [get_full_name $driver]} { lappend others $pin }
    }
  }
  set port_net [expr {[llength $net] == 1 && [llength [get_ports -quiet -of_objects $net]] > 0}]
  set pad_pins 0
  foreach pin $others {
    if {[get_property $pin lib_pin_name] eq "pad"} { incr pad_pins }
  }
  if {$port_net && [llength $others] == $pad_pins} {
    dict incr counts port
  } elseif {!$port_net && [llength $others] == 0} {
    dict incr counts dangling
  } else {
    dict incr counts unexplained
    puts "read_views: $name drives a wired net without parasitics"
  }
}
puts "read_views: unannotated drivers [dict get $counts port] on port nets, [dict get $counts dangling] without load, [dict get $counts unexplained] unexplained"

# Report the worst paths
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Find every scan cell of the chain list in the netlist
if {[info exists ::env(SCAN_CHAINS)]} {
  set chains [open $::env(SCAN_CHAINS)]
  set listed 0
  set missing 0
  while {[gets $chains line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    incr listed
    set name [lindex [split $line] 2]
    if {[llength [get_cells -quiet $name]] != 1} {
      incr missing
      if {$missing <= 5} { puts "read_views: scan cell $name not in the netlist" }
    }
  }
  close $chains
  puts "read_views: scan cells $listed listed, $missing missing"
}
puts "read_views: done"
exit 0
