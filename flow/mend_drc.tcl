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
set violations [check_layout before]
set attempt 0
foreach cells {10 20 40} {
  if {[llength $violations] == 0} break
  incr attempt
  set names [nets_to_reroute $violations]
  if {[llength $names] == 0} {
    puts "mend_drc: attempt $attempt: no signal net to take off"
    continue
  }
  widen_guides $names $cells
  reroute_nets $names "attempt $attempt (route widened by $cells cells)"
  set violations [check_layout "attempt_$attempt"]
}

# Repair the antennas of the rerouted nets
if {$attempt > 0} {
  repair_antenna_rounds mend_drc
  set violations [check_layout after]
}
if {[llength $violations] > 0} {
  puts "mend_drc: [llength $violations] violations remain, saved for the sign-off's DRC to judge"
}

write_db $build/mended.odb
puts "mend_drc: took [expr {[clock seconds] - $start}] s"
