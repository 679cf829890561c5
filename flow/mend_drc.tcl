# Mend the detailed router's last violations on the ECO's layout
#
# The detailed router can end its passes with a few violations that no pass
# clears. In run U the ECO's first antenna round ended its 64 passes with one
# short to VSS on Metal5 over bank p03's SRAM, where only Metal5 (between
# the SRAM grid's straps) and TopMetal1 are free, and the later rounds
# kept it, since they route along the same global routes. This stage reads
# the ECO's layout and checks it with the detailed router's checker. For
# each violation it takes off the signal nets in it, widens their global
# routes and routes them again in detail. The widening grows from attempt to
# attempt. Clock and power nets are kept. The stage saves mended.odb, which the clock skew
# stage reads; its log names each net taken off and the count of violations
# after each attempt, and a layout that still has violations is saved as it
# is, for the sign-off's DRC to judge.
#
# The stage then mends the last hold misses that the ECO's mending leaves
# (see "Mend the last hold misses" below) and checks the layout again.

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/lane_delays.tcl
set build $::env(BUILD)
set start [clock seconds]

# Take the ECO's procedures from its script without running its top level
proc source_procs {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set command ""
  set count 0
  foreach line [split $text "\n"] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  return $count
}
# Extract a saved copy in a session of its own, as the ECO does
set eco_script [file normalize [info script]]
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT).odb
  extract_corners $::env(ECO_EXTRACT)
  exit
}
source_procs [file dirname [info script]]/eco.tcl

read_db $build/eco.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER)
keep_lane_delays
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read a violation report of the detailed router
# Each violation is three lines: its type, its sources and its box. A line
# that does not fit stops the stage.
proc read_violations {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set violations {}
  set index 0
  while {$index < [llength $lines]} {
    set type_line [lindex $lines $index]
    set srcs_line [lindex $lines [expr {$index + 1}]]
    set box_line [lindex $lines [expr {$index + 2}]]
    if {![regexp {^violation type: (.+)$} $type_line -> type]
        || ![regexp {^\s*srcs:\s*(.*)$} $srcs_line -> srcs]
        || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
               $box_line -> x1 y1 x2 y2 layer]} {
      error "mend_drc: $path line [expr {$index + 1}] does not read as a violation: $type_line"
    }
    # The report writes a name as the database holds it, brackets escaped
    set nets {}
    foreach source [regexp -all -inline {\S+} $srcs] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
    lappend violations [dict create type $type nets $nets box [list $x1 $y1 $x2 $y2] layer $layer]
    incr index 3
  }
  return $violations
}

# Check the whole layout
proc check_layout {label} {
  global build
  set path $build/mend_drc_$label.rpt
  file delete $path
  drt::check_drc -output_file $path
  if {![file exists $path]} {
    error "mend_drc: the checker wrote no report for $label"
  }
  set violations [read_violations $path]
  puts "mend_drc: $label: [llength $violations] violations"
  foreach violation $violations {
    puts [format "mend_drc:   %s on %s at %s, nets %s" [dict get $violation type] \
      [dict get $violation layer] [dict get $violation box] [dict get $violation nets]]
  }
  return $violations
}

# A signal net that this stage may take off
# The lane nets that the flow keeps as drawn are marked dont_touch.
proc free_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} { return 0 }
  return [expr {[$net getSigType] ni {POWER GROUND CLOCK}}]
}

# The signal nets of the violations
proc nets_to_reroute {violations} {
  global block
  set names {}
  foreach violation $violations {
    foreach name [dict get $violation nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "mend_drc: the report names net $name, which the layout does not hold"
      }
      if {[free_net $net]} { dict set names $name 1 }
    }
  }
  return [dict keys $names]
}

# Widen the global routes of nets by a number of routing cells on each side
# In U the short's net crossed the SRAM on TopMetal1 in one column of
# routing cells (x 1,332 to 1,339.2 um) beside the SRAM grid's straps and
# vias, where the detailed router found no legal track and jogged across a
# strap on Metal5, pass after pass. A wider route gives it the columns on
# either side.
proc widen_guides {names cells} {
  global block
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set margin [expr {$cells * $step}]
  set die [$block getDieArea]
  foreach name $names {
    set net [$block findNet $name]
    set guides [$net getGuides]
    foreach guide $guides {
      set box [$guide getBox]
      set wide [odb::Rect]
      $wide init [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
        [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $wide 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
  }
  puts "mend_drc: global routes of [llength $names] nets widened by $cells routing cells ([expr {$margin / double([$block getDbUnitsPerMicron])}] um) on each side"
}

# Take nets off and route them again in detail
# Marking nets for the incremental global router, by connecting a pin again
# or by moving a cell and back, wrote no new guides for them in a probe on
# run U's eco_repair.odb, so the nets keep their global routes, widened.
proc reroute_nets {names label} {
  global block build
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "mend_drc: $label: [llength $names] nets taken off: [join $names { }]"
  set started [clock seconds]
  detailed_route -output_drc $build/mend_drc_route.rpt -verbose 1
  puts "mend_drc: $label: detailed routing took [expr {[clock seconds] - $started}] s"
}

# Attempts with a widening route
# Only the violation's own nets are taken off. On U's eco.odb, taking off
# their neighbours within 10 um as well (four nets, with the route widened
# by two cells) gave 166 violations after five passes where there had been
# one. Widened by one cell, the route left two shorts of the same net; by
# four cells, three violations from the sixth pass on; by ten cells (a
# probe in a scratch checkout), none after the fourth pass. The attempts
# widen the routes by 10, then 20 and then 40 cells more.
proc mend_violations {violations label} {
  set attempt 0
  foreach cells {10 20 40} {
    if {[llength $violations] == 0} break
    incr attempt
    set names [nets_to_reroute $violations]
    if {[llength $names] == 0} {
      puts "mend_drc: $label attempt $attempt: no signal net to take off"
      continue
    }
    widen_guides $names $cells
    reroute_nets $names "$label attempt $attempt (route widened by $cells cells)"
    set violations [check_layout "${label}_attempt_$attempt"]
  }
  # Repair the antennas of the rerouted nets
  if {$attempt > 0} {
    repair_antenna_rounds "mend_drc $label"
    set violations [check_layout "${label}_after"]
  }
  return $violations
}
set violations [mend_violations [check_layout before] first]

# Mend the last hold misses
# The ECO's mending (mend_hold in flow/eco.tcl) puts a delay cell,
# sg13g2_dlygate4sd3_1, only ahead of an input whose setup slack is 1 ns or
# more, since the cell takes about 0.6 ns at slow. U's ECO left hold at fast
# short at bank p03's launch_data[29] and [31] D pins (-0.004 and -0.002 ns
# on the skew stage's extraction of mended.odb), whose setup slack at slow
# is 0.62 and 0.65 ns. Such an input with hold slack under 0.01 ns and
# setup slack of 0.3 to 1 ns gets an sg13g2_buf_1 ahead of it, about
# 0.15 ns at slow and 0.05 ns at fast on a short net; one with 1 ns or more
# gets the ECO's delay cell. The layout is extracted first, in a session of
# its own, and checked again after the routing.
proc mend_hold_last {min_hold_slack min_setup_slack delay_setup_slack} {
  # Read every path end before the next timing query, which frees them
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -slack_max $min_hold_slack -group_path_count 100] {
      lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $corner]
    }
  }
  set pins {}
  foreach end $ends {
    lassign $end name slack corner
    if {[dict exists $pins $name]} continue
    set setup_slack [get_property [get_pins $name] slack_max]
    puts [format "mend_drc: hold %.3f ns at %s at %s, setup slack %s ns" $slack $corner $name $setup_slack]
    dict set pins $name $setup_slack
  }
  set index 0
  dict for {name setup_slack} $pins {
    if {![string is double -strict $setup_slack] || $setup_slack < $min_setup_slack} {
      puts "mend_drc: $name left short of hold, setup slack $setup_slack"
      continue
    }
    set cell [expr {$setup_slack >= $delay_setup_slack ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1"}]
    set cell_name "mend_hold_last_$index"
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    puts "mend_drc: $cell $cell_name* ahead of $name"
    incr index
  }
  return $index
}
rename_nets_apart
extract_apart $build/mend_drc_hold
report_corner_slack mend_drc "before the hold mending"
set before [cell_states]
set guides [net_guides]
global_route -start_incremental
set held [mend_hold_last 0.01 0.3 1.0]
puts "mend_drc: $held cells put ahead of inputs short of hold"
if {$held > 0} {
  remove_fillers
  legalize_changes $before [lock_placed]
  global_route -end_incremental -allow_congestion
  unroute_changed $before $guides
  route_changes $build "mend_drc hold"
  repair_antenna_rounds "mend_drc hold"
  set violations [mend_violations [check_layout after_hold] hold]
} else {
  global_route -end_incremental -allow_congestion
}
if {[llength $violations] > 0} {
  puts "mend_drc: [llength $violations] violations remain, saved for the sign-off's DRC to judge"
}

write_db $build/mended.odb
puts "mend_drc: took [expr {[clock seconds] - $start}] s"
