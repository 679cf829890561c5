# Parasitic estimates against extraction

source [file dirname [info script]]/../flow/views.tcl
set work $::env(WORK)
file mkdir $work
set started [clock seconds]
proc progress {message} {
  puts [format "compare_parasitics: %4d s: %s" [expr {[clock seconds] - $::started}] $message]
}

# Read the routed layout
read_db $::env(ODB)
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
progress "read [llength [$block getNets]] nets from $::env(ODB)"

# Give nets names that no cell has
# Layouts routed before the ECO stage renamed them still have clock nets
# named like their buffers, and the timer drops their extracted parasitics.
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
progress "$renamed nets renamed apart from cells"

# List the clock nets
set out [open $work/clock_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { puts $out [$net getName] }
}
close $out

# Collect the core clock sinks
# The timer does not count the SRAMs as registers, so their clock pins are
# added by name.
set sinks [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} { lappend sinks $pin }
  }
}
progress "[llength $sinks] core_clk sinks"

# Record slack and clock arrivals under one parasitic source
# The endpoints are the 20 worst core_clk setup endpoints on extracted
# parasitics, so that every source is read at the same pins.
set endpoints {}
proc record_timing {label} {
  global work endpoints sinks
  set worst [find_timing_paths -path_delay max -scenes slow -path_group core_clk \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "compare_parasitics: no core_clk setup path under $label"
  }
  # Read the paths before the next search, which frees them
  set worst_slack [get_property [lindex $worst 0] slack]
  if {[llength $endpoints] == 0} {
    foreach path $worst { lappend endpoints [get_full_name [get_property $path endpoint]] }
  }
  set out [open $work/endpoints_$label.tsv w]
  foreach pin $endpoints {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $pin]] 0]
    puts $out "$pin\t[get_property $path slack]"
  }
  close $out

  set out [open $work/arrivals_$label.tsv w]
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "compare_parasitics: no clock arrival at [get_full_name $pin] under $label"
    }
    puts $out "[get_full_name $pin]\t$arrival"
  }
  close $out

  # Report every clock, because -clocks fails in this release on an unset variable
  report_clock_skew -setup -scenes slow -digits 3 > $work/skew_$label.rpt
  report_tns -max -digits 3 > $work/tns_$label.rpt
  set out [open $work/worst_$label.txt w]
  puts $out $worst_slack
  close $out
  progress [format "%s: worst core_clk setup slack %.3f ns" $label $worst_slack]
}

# Extract as at sign-off
extract_corners $work/extracted
progress "extracted"
record_timing extracted

# Estimate from placement
# The estimate is called directly, because estimate_parasitics rejected its
# own -spef_file option with a garbled message late in one session.
proc estimate {source spef} {
  if {$source eq "global_routing" && ![grt::have_routes]} {
    error "compare_parasitics: no global routes to estimate from"
  }
  est::estimate_parasitics_cmd $source $spef
}
estimate placement $work/placement.spef
record_timing placement

# Measure detailed route lengths per layer
report_wire_length -net [get_nets *] -detailed_route -verbose -file $work/routed_length.txt
progress "wrote routed lengths"

# Remove the detailed routes
# The global router takes a routed net's wires as its route, so the wires of
# every signal and clock net are removed from this session's copy first.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr removed
}
progress "removed the wires of $removed nets"

# Route globally as the route stage does
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50
progress "routed globally"
report_wire_length -net [get_nets *] -global_route -verbose -file $work/global_length.txt
progress "wrote global route lengths"

# Estimate from global routes
estimate global_routing $work/global_route.spef
record_timing global_route

# Measure the estimator's own lengths
# The estimate joins global routes to the pins inside each routing tile, so
# its length per layer differs from the reported global route length. One
# layer at a time gets 1 fF and 1 ohm per um and the rest nearly nothing, and
# then the vias alone get 1 ohm each, so the written parasitics are lengths.
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set vias {Via1 Via2 Via3 Via4}
foreach measured [concat $routing_layers vias] {
  foreach layer $routing_layers {
    set value [expr {$layer eq $measured ? 1e-3 : 1e-10}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance [expr {$measured eq "vias" ? 1e-3 : 1e-10}]
  }
  estimate global_routing $work/unit_$measured.spef
  progress "measured $measured"
}
source $platform_dir/setRC.tcl

# Estimate again with the proposed values
if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) ne ""} {
  source $::env(WIRE_RC)
  estimate global_routing $work/proposed_global_route.spef
  record_timing proposed_global_route
  estimate placement $work/proposed_placement.spef
  record_timing proposed_placement
}
progress done
