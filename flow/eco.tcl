# Timing ECO on the routed layout

source [file dirname [info script]]/views.tcl
set build $::env(BUILD)
read_db $build/routed.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Keep the lane delays as drawn
source [file dirname [info script]]/lane_delays.tcl
keep_lane_delays

# Time the routed layout
extract_corners $build/eco_before
report_corner_slack eco before
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene slow

# Note every cell's master, place and connections
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair slew, setup and hold
# Cells that were already placed stay locked, so that only new and resized
# cells move when the repair is legalized.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0

# Legalize new and resized cells
# A cell that repair resized keeps its place but may now overlap a locked
# neighbour, so it is unlocked to move into free space.
set resized 0
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized resized cells unlocked"
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Count the nets whose pins changed
# A cell counts as changed when its master, place or any pin's net differs,
# which also catches the pins that timing repair swapped.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach net_name [lindex $state 2] {
    if {$net_name ne ""} { dict set touched $net_name 1 }
  }
}

# Route the changed nets globally
global_route -end_incremental

# Unroute every signal net
# Rerouting only the changed nets left wires that the detailed router read
# as non-orthogonal (DRT-1010) on nets that no cell change explains, so every
# signal wire is removed and routed again along the kept global routes.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: [dict size $touched] nets changed, $unrouted nets unrouted"

# Route again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# Repair antennas on the new routes
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}

# Give nets names that no cell has
# The clock balancing names some buffers and the nets they drive alike.
# Yosys stops on such a Verilog netlist (a cell and a wire of one name), and
# the parasitics of those nets were not matched, so each such net is renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  for {set index 1} {[$block findNet $new_name] ne "NULL"} {incr index} {
    set new_name ${name}_net$index
  }
  $net rename $new_name
  incr renamed
}
puts "eco: $renamed nets renamed apart from cells"

# Save
write_db $build/final.odb
write_def $build/final.def
write_sdc $build/final.sdc
write_verilog $build/final.v

# Time the result
extract_corners $build/eco_after
report_corner_slack eco after
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene slow
source [file dirname [info script]]/lanes.tcl
