# Routing

source [file dirname [info script]]/views.tcl
set build $::env(BUILD)
read_db $build/cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/wire_rc.tcl
set block [ord::get_db_block]

# Keep the lane delays as drawn
source [file dirname [info script]]/lane_delays.tcl
keep_lane_delays
source [file dirname [info script]]/clock_balance.tcl

# Take every signal pin off its net, and put them back
# The routers have no net filter, so the clock nets are routed alone by
# taking the other pins off their nets. Cells and nets that are kept from
# change are released meanwhile, since a kept net cannot lose its pins.
proc detach_signal_pins {} {
  set block [ord::get_db_block]
  set ::route_kept {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::route_kept $object
    }
  }
  set ::route_detached {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      lappend ::route_detached $iterm $net
      $iterm disconnect
    }
  }
  return [expr {[llength $::route_detached] / 2}]
}

proc attach_signal_pins {} {
  foreach {iterm net} $::route_detached {
    $iterm connect $net
  }
  foreach object $::route_kept {
    $object setDoNotTouch 1
  }
  set ::route_detached {}
  set ::route_kept {}
}

# Set routing layers and their capacity
# Metal2 carries most pin access, so it keeps the largest reserve, which
# shortens detailed routing. With 0.65 on Metal2 and 0.5 on Metal3 on a
# 1,995.84 um core, three tiles at an SRAM's pin edge and at the lane 3 fence
# stayed one track over. The SRAMs block both vertical layers below
# TopMetal1, and with the bank request registers global routing on Metal2 to
# Metal5 did not converge in over 200 extra iterations (runs A2 and C), so
# TopMetal1 is open to signals as well.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER)

# Take the tree builder's spacing rule off its clock root nets
# While overflow is left over the SRAMs, the global router drops such a rule
# from one net after each round of extra iterations and starts the round
# again (GRT-0273), so the rules only prolong global routing. A rule of
# CLOCK_SPACING um on every clock net (off when 0) can take its place: signal
# wires at minimum spacing raised the clock nets' capacitance from 40.9 to
# 67.9 pF (X6's clock wires before and after signal routing, X7) and the
# routed core_clk spread to 1.073 ns. With double spacing the clock nets
# routed alone without overflow, but the incremental route after repair
# dropped the rule net by net without ending (run D1) and the first detailed
# routing pass gave 67,408 violations in 33 minutes (X10).
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
if {$::env(CLOCK_SPACING) > 0} {
  create_ndr -name clock_spacing -spacing "Metal2:Metal5 $::env(CLOCK_SPACING)"
  assign_ndr -ndr clock_spacing -all_clocks
}
set spaced 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr spaced
  }
}
puts "route: tree builder's spacing rule taken off $ruled clock nets, $::env(CLOCK_SPACING) um spacing on $spaced clock nets"
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Route globally
set start [clock seconds]
pin_access
# Leave the last overflow to the detailed router
# Tiles over the SRAMs have no vertical capacity below TopMetal1, and the
# router kept rerouting there without converging, so routing goes on after
# 30 extra iterations and the final congestion report gives what is left.
#
# The clock nets are routed globally first, alone, and the signal nets after
# them as an incremental route that keeps the clock routes. Routed together,
# the router detoured clock nets around the congestion like any other net:
# in run X6 the feed to pair p13 (330 um between its pins) took 2.6 mm of
# wire and 0.292 pF, and that pair's registers were clocked 0.45 ns late.
detach_signal_pins
global_route -congestion_iterations 30 -allow_congestion -verbose
puts "route: clock global routing took [expr {[clock seconds] - $start}] s"
# No parasitics are estimated between the two routes: with pins connected
# after an estimate, the resizer later stopped on the estimator's pending
# invalidations (EST-0104 in repair_design, run X8).
global_route -start_incremental
attach_signal_pins
global_route -end_incremental -allow_congestion -congestion_report_file $build/route_congestion.rpt -verbose
puts "route: global routing took [expr {[clock seconds] - $start}] s"

# Time on global routes
estimate_parasitics -global_routing
report_corner_slack route "global routes"
report_clock_arrivals route "global routes"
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
# Setup is repaired with a margin of 0.2 ns, the gap between the global-route
# estimate and extraction on the worst setup slack of R5's routed layout with
# the fitted wire RC (runs/parasitics.rst).
# The repair inserts no buffers here. Its rebuffering strings single-fanout
# buffers on one spot, which legalization spreads (see remove_buffer_chains),
# and the chains cannot be taken out on global routes: removing a buffer
# merges two routed nets, and the merged route of a net in run X19 came
# apart, on global-route parasitics in the parasitic update and with the
# placement estimate in the incremental route that followed (GRT-0267,
# disconnected segments; the router's own cause was not read). Sizing, pin
# swaps, cloning and load splitting remain, and the ECO buffers on the
# extracted routes.
repair_timing -setup -setup_margin 0.2 -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
set_case_analysis 0 [get_ports scan_en]
global_connect
global_route -start_incremental
detailed_placement
# Route the changed nets without the search for the last overflow, which on
# C's global routes ran for over 30 minutes without ending.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "route: repair took [expr {[clock seconds] - $start}] s"
report_corner_slack route "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene slow > $build/route_electrical_after.rpt

# Repair antennas on the global routes
# The repair reroutes its nets incrementally, and without -allow_congestion it
# searches for the last overflow as the incremental route after repair did on
# C's routes. On run U's global routes (61 overflow) it ran for over 25
# minutes in that search, so the detailed router takes the overflow here too.
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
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

# Route the clock nets in detail first
# The detailed router has no net filter, so every other signal pin is taken
# off its net while the clock nets are routed, and put back afterwards. The
# signal routing then starts from the finished clock wires.
set start [clock seconds]
set detached_pins [detach_signal_pins]
clear_congested_guides
detailed_route -output_drc $build/route_clock_drc.rpt -verbose 1
attach_signal_pins

# Route the SRAM clock nets again with the signal nets
# In run X1c the detailed router misread its own wires into two SRAM clock
# pins as non-orthogonal (DRT-1010), so the clock nets into SRAMs lose their
# wires and are routed again in the second pass.
set sram_clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      odb::dbWire_destroy [$net getWire]
      incr sram_clock_nets
      break
    }
  }
}
puts "route: clock routing took [expr {[clock seconds] - $start}] s, $detached_pins signal pins detached meanwhile, $sram_clock_nets SRAM clock nets left to the second pass"

# Measure the routed clock trees
# Only the clock nets carry wires at this point, so these arrivals come from
# extracted clock wires without their final neighbours. Extraction runs on a
# copy in a session of its own, because it rewrites the wires that it reads,
# and the router then misreads some of them as non-orthogonal (DRT-1010).
write_db $build/route_clock.odb
exec env MEASURE_ODB=$build/route_clock.odb MEASURE_STAGE=route MEASURE_LABEL=clock\ routes \
  openroad -exit -no_init -threads [ord::thread_count] [file dirname [info script]]/clock_measure.tcl \
  >& $build/route_clock.log
set measure [open $build/route_clock.log]
foreach line [split [read $measure] "\n"] {
  if {[string match "route: *" $line]} { puts $line }
}
close $measure

# Route the signal nets in detail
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
# The nets are renamed after the save, so that the database keeps its names
# for the ECO, which renames them itself.
puts "route: [rename_nets_apart] nets renamed apart from cells"
extract_corners $build/routed
report_corner_slack route routed
report_clock_arrivals route routed
source [file dirname [info script]]/lanes.tcl
