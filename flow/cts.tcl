# Clock trees

source [file dirname [info script]]/views.tcl
set build $::env(BUILD)
read_db $build/place.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Keep the lane delays as drawn
source [file dirname [info script]]/lane_delays.tcl
keep_lane_delays

# Clone clock inverters next to their registers
repair_clock_inverters

# Detach the SRAM clock pins
source [file dirname [info script]]/clock_balance.tcl
set core_root [pad_output_net core_clk]
set sram_pins [detach_sram_clocks $core_root]

# Build the lane trees
# The kit's fanout limit of 8 binds clock nets too, so a leaf cluster holds at
# most 8 sinks. Long-wire repair is left to the core tree's run, since here
# it would buffer the core pad's net and the core tree would then be skipped
# (CTS-0105).
set start [clock seconds]
set lane_roots {}
foreach lane {0 1 2 3} {
  lappend lane_roots [[pad_output_net lane${lane}_clk] getName]
}
set tree_options {-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable}
clock_tree_synthesis {*}$tree_options \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -clk_nets [join $lane_roots " "]

# Build the core tree
# Buffers on the core tree stand 300 um apart. A buffer of the kit takes
# about 0.12 ns at the slow corner whatever it drives up to that length, so
# closer buffers only add insertion delay. The first run leaves its wire unit
# set, which stops a second run (CTS-0065), and a second run crashes placing
# dummy loads, so the core tree is built without them. Every gated net is
# named, since a net that is left out gets no tree.
set core_nets [list [$core_root getName]]
foreach net [gated_clock_nets $core_root] {
  lappend core_nets [$net getName]
}
cts::reset_wire_segment_distance_unit
cts::reset_branching_point_buffers_distance
clock_tree_synthesis {*}$tree_options \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers 300 \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -clk_nets [join $core_nets " "]
global_connect
puts "cts: trees took [expr {[clock seconds] - $start}] s"

# Balance the core tree
set start [clock seconds]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
balance_core_clock $core_root $sram_pins 0.05
global_connect
puts "cts: balancing took [expr {[clock seconds] - $start}] s"

# Legalize the tree buffers
detailed_placement

# Time with the built trees
# The scan enable is left free in this session, so that the shift paths
# from each flop to the next one's scan input are repaired for hold as well.
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at both corners
set start [clock seconds]
repair_timing -setup -setup_margin 0.0
remove_buffer_chains

# Delay the lane captures equally
# Two delay cells ahead of every capture register meet hold at the fast
# corner, so that hold repair no longer gives some bits one cell and others two.
pad_lane_captures 2

# Repair hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
global_connect
puts "cts: repair took [expr {[clock seconds] - $start}] s"

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save
write_db $build/cts.odb
write_sdc $build/cts.sdc

# Report timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  puts [format "cts: %s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
}
report_tns -max -digits 3
report_tns -min -digits 3

# Report the trees
# The SRAMs' BIST clock pins are tied off and have no arrival.
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "direction == input && is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend pins [sta::sta_to_db_pin $pin]
    }
  }
  report_arrivals $clock $pins
}
report_core_groups $core_root
report_clock_nets
report_clock_arrivals cts tree

# Report lane capture windows
source [file dirname [info script]]/lanes.tcl
