# Routing

source [file dirname [info script]]/views.tcl
set build $::env(BUILD)
read_db $build/cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Keep the lane delays as drawn
source [file dirname [info script]]/lane_delays.tcl
keep_lane_delays

# Set routing layers and their capacity
# Metal2 carries most pin access, so it keeps the largest reserve, which
# shortens detailed routing. With 0.65 on Metal2 and 0.5 on Metal3 on a
# 1,995.84 um core, three tiles at an SRAM's pin edge and at the lane 3 fence
# stayed one track over.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally
set start [clock seconds]
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose
puts "route: global routing took [expr {[clock seconds] - $start}] s"

# Time on global routes
estimate_parasitics -global_routing
report_corner_slack route "global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene slow > $build/route_electrical_before.rpt
write_db $build/global_route.odb

# Repair on global routes
# Placement estimates long nets short, and the routes around the SRAMs are
# longer still, so slew, capacitance, setup and hold are repaired again here.
# Both test inputs are released for the electrical repair, as in placement,
# and the scan enable stays free for hold, so that the shift paths from each
# flop to the next one's scan input are repaired as well. The changed nets
# are routed once, after all repairs, because a timing repair on nets rerouted
# incrementally stopped on a net with disconnected segments (GRT-0267).
set start [clock seconds]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports test_mode]
puts "route: electrical repair took [expr {[clock seconds] - $start}] s"
repair_timing -setup -setup_margin 0.0
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
set_case_analysis 0 [get_ports scan_en]
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: repair took [expr {[clock seconds] - $start}] s"
report_corner_slack route "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene slow > $build/route_electrical_after.rpt

# Repair antennas on the global routes
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
detailed_placement
check_placement
puts "route: antenna repair took [expr {[clock seconds] - $start}] s"

# Fill the rows
# Fill cells go in before detailed routing, and no decap cells are used,
# because decap cells break the kit's Metal1 spacing rule (M1.b).
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route in detail
set start [clock seconds]
detailed_route -output_drc $build/route_drc.rpt -verbose 1
puts "route: detailed routing took [expr {[clock seconds] - $start}] s"

# Count antenna violations on the detailed routes
# The ECO stage routes every signal net again and repairs antennas on its own
# routes, so they are only counted here.
check_antennas

# Save
write_db $build/routed.odb

# Report timing on the routed layout
extract_corners $build/routed
report_corner_slack route routed
source [file dirname [info script]]/lanes.tcl
