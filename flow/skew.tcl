# Clock skew ECO on the routed layout
#
# The tree stage balances core_clk on estimated wires, and the signal wires
# routed beside the clock nets then spread the arrivals: the ECO's final
# layout of runs K and M read 2.722 to 3.435 ns at slow (0.713 ns against
# the target of 0.6), all of it within the register tree below the core
# pad. This stage mends the spread on the extracted routes, in rounds. Each
# round runs in a session of its own from the best layout so far: it reads
# that layout's extracted parasitics, moves whole subtrees of the tree into
# a window of SKEW_WINDOW ns below the latest pin that it leaves, routes the
# changes, mends hold, slew and capacitance as the ECO does, and extracts
# the result. A round's layout becomes the best one only where its spread
# is smaller and setup, hold and the electrical limits hold as before, so a
# round that overshoots is dropped rather than mended. The best layout is
# saved as final.odb.
#
# Earlier versions of this step ran inside the ECO's mending rounds (runs
# X24 to X27 from K's final layout) and left 0.616 to 0.653 ns: a buffer
# ahead of a branch buffer moved its subtree by 0.10 to 0.18 ns against the
# 0.06 ns assumed, a later round made it the latest, and there was no way
# back. Here every move is timed before it is kept, a subtree whose pins
# spread wider than the window allows is split into its children, and a
# round that does not improve the layout is not kept.

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/lane_delays.tcl
set skew_script [file normalize [info script]]
set flow_dir [file dirname $skew_script]
set build $::env(BUILD)

# Take the ECO's steps from its script
# The routing, antenna and mending steps are the ECO's procedures, which
# are read from flow/eco.tcl without running its top level.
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
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT).odb
  extract_corners $::env(ECO_EXTRACT)
  exit
}
set eco_procs [source_procs $flow_dir/eco.tcl]
set eco_script $skew_script

# Read a layout and its extracted parasitics, set up as the ECO
proc open_layout {odb spef} {
  global dont_use_cells platform_dir flow_dir
  read_db $odb
  set_dont_use $dont_use_cells
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  source $platform_dir/setRC.tcl
  source $flow_dir/wire_rc.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER)
  keep_lane_delays
  if {$spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef\_$corner.spef
    }
  }
}

# Every register and SRAM clock pin of core_clk with its arrival at slow
# These are the pins that the clock report judges (scripts/clock_report.tcl).
proc clock_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  set pins [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} { lappend pins $pin }
    }
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "skew: [get_full_name $pin] has no arrival ($arrival)"
    }
    lappend sinks [list [sta::sta_to_db_pin $pin] $arrival]
  }
  return $sinks
}

# The figures that decide whether a round is kept
proc layout_figures {} {
  set arrivals [lmap sink [clock_sinks] {lindex $sink 1}]
  set figures [dict create earliest [tcl::mathfunc::min {*}$arrivals] latest [tcl::mathfunc::max {*}$arrivals]]
  dict set figures spread [expr {[dict get $figures latest] - [dict get $figures earliest]}]
  foreach corner {slow fast} {
    dict set figures setup_$corner [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    dict set figures hold_$corner [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  }
  dict set figures electrical [report_electrical skew]
  dict set figures violations [routing_violations]
  return $figures
}

# Violations of the routing rules, by the detailed router's checker
# A round's reroutes can end their passes with violations left, which no
# later stage mends, so a round that leaves any is not kept. The report
# holds three lines for each violation.
proc routing_violations {} {
  global build
  set path $build/skew_check.rpt
  file delete $path
  drt::check_drc -output_file $path
  if {![file exists $path]} {
    error "skew: the checker wrote no report"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set count 0
  foreach line $lines {
    if {[string match "violation type:*" $line]} { incr count }
  }
  if {[llength $lines] != 3 * $count && !($count == 0 && $lines eq {{}})} {
    error "skew: the checker's report $path does not read as violations"
  }
  return $count
}
proc print_spread {label} {
  set arrivals [lmap sink [clock_sinks] {lindex $sink 1}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "skew: %s: core_clk %.3f to %.3f ns (%.3f ns)" $label $earliest $latest [expr {$latest - $earliest}]]
}
proc print_figures {label figures} {
  puts [format "skew: %s: core_clk %.3f to %.3f ns (%.3f ns), setup %.3f / %.3f ns, hold %.3f / %.3f ns at slow / fast, %d electrical violators, %d routing violations" \
    $label [dict get $figures earliest] [dict get $figures latest] [dict get $figures spread] \
    [dict get $figures setup_slow] [dict get $figures setup_fast] [dict get $figures hold_slow] [dict get $figures hold_fast] \
    [dict get $figures electrical] [dict get $figures violations]]
}

# The clock tree cell that drives a net: a buffer or a clock gate, or ""
proc tree_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} { return $inst }
      return ""
    }
  }
  return ""
}
proc tree_input {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}
proc tree_output {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [$inst findITerm GCLK] }
  return [$inst findITerm X]
}
proc timer_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Worst slacks of a register or SRAM: setup and hold at its inputs, where it
# captures, and at its outputs, where it launches
proc cell_slacks {inst} {
  set slacks [dict create capture_setup 1e9 capture_hold 1e9 launch_setup 1e9 launch_hold 1e9]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [string match *CLK* [$mterm getName]]} continue
    set side [expr {[$iterm isOutputSignal] ? "launch" : "capture"}]
    set pin [timer_pin $iterm]
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < [dict get $slacks ${side}_$kind]} {
        dict set slacks ${side}_$kind $slack
      }
    }
  }
  return $slacks
}

# Range of arrivals over a set of clock pins, from the timer
proc pin_range {iterms} {
  set low 1e9
  set high -1e9
  foreach iterm $iterms {
    set arrival [get_property [timer_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# The tree above the sinks
# Each tree cell gets the range of arrivals below it (tree_low, tree_high),
# the clock pins below it, its parent and children, whether it drives clock
# pins itself (a leaf), and the worst slacks of the cells that it clocks.
# Returns the top cells, whose drivers are not tree cells.
proc build_tree {sinks} {
  global tree_low tree_high tree_pins tree_parent tree_children tree_leaf tree_slack
  array unset tree_low
  array unset tree_high
  array unset tree_pins
  array unset tree_parent
  array unset tree_children
  array unset tree_leaf
  array unset tree_slack
  set block [ord::get_db_block]
  set cells [dict create]
  foreach sink $sinks {
    lassign $sink iterm arrival
    set inst [tree_driver [$iterm getNet]]
    if {$inst eq ""} continue
    set tree_leaf([$inst getName]) 1
    set clocked [$iterm getInst]
    set clocked_name [$clocked getName]
    if {![dict exists $cells $clocked_name]} {
      dict set cells $clocked_name [cell_slacks $clocked]
    }
    set slacks [dict get $cells $clocked_name]
    while {$inst ne ""} {
      set name [$inst getName]
      if {![info exists tree_low($name)]} {
        set above [tree_driver [[tree_input $inst] getNet]]
        set tree_parent($name) [expr {$above eq "" ? "" : [$above getName]}]
        if {$tree_parent($name) ne ""} { lappend tree_children($tree_parent($name)) $name }
        set tree_low($name) $arrival
        set tree_high($name) $arrival
        set tree_pins($name) {}
        set tree_slack($name) $slacks
      }
      set tree_low($name) [expr {min($tree_low($name), $arrival)}]
      set tree_high($name) [expr {max($tree_high($name), $arrival)}]
      lappend tree_pins($name) $iterm
      set merged {}
      dict for {kind value} $tree_slack($name) {
        lappend merged $kind [expr {min($value, [dict get $slacks $kind])}]
      }
      set tree_slack($name) $merged
      set inst [expr {$tree_parent($name) eq "" ? "" : [$block findInst $tree_parent($name)]}]
    }
  }
  set tops {}
  foreach name [lsort [array names tree_low]] {
    if {![info exists tree_children($name)]} { set tree_children($name) {} }
    if {![info exists tree_leaf($name)]} { set tree_leaf($name) 0 }
    if {$tree_parent($name) eq "" || ![info exists tree_low($tree_parent($name))]} { lappend tops $name }
  }
  return $tops
}

# Move the late subtrees earlier
# Walking down from the top, a cell whose pins reach past the window's high
# end and all arrive at least 0.15 ns after its low end starts a chain down
# to its first branch; the weakest buffer of the chain goes up one size, and
# in a feed or tail of three or more, every buffer weaker than sg13g2_buf_8
# does. The timer then reads the subtree, and a sizing that takes any of its
# pins under the window or gains nothing is taken back, and the children
# are tried, as they are where the chain holds no buffer to size or the
# capturing cells lack the setup slack for the step. Leaf buffers are not
# sized: a stronger leaf loads its branch more (run X24: pair p23's leaves
# sized up came 0.02 ns later), while clkbuf_7_48_0 sized up brought its
# pins 0.41 ns earlier.
proc mend_late {tops high_end low_end} {
  global tree_low tree_high tree_pins tree_parent tree_children tree_leaf tree_slack
  set block [ord::get_db_block]
  set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set queue $tops
  set changed 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    lassign [pin_range $tree_pins($name)] low high
    if {$high <= $high_end} continue
    set done 0
    set step [expr {$high - $high_end}]
    set setup [dict get $tree_slack($name) capture_setup]
    if {$low > $low_end + 0.15 && !$tree_leaf($name) && $setup < $step + 0.05} {
      puts [format "skew: %s left late for setup slack (%.3f ns)" $name $setup]
    } elseif {$low > $low_end + 0.15 && !$tree_leaf($name)} {
      set chain {}
      set inst [$block findInst $name]
      while {!$tree_leaf([$inst getName])} {
        lappend chain $inst
        if {[llength $tree_children([$inst getName])] != 1} break
        set inst [$block findInst [lindex $tree_children([$inst getName]) 0]]
      }
      set weakest ""
      foreach inst $chain {
        if {![dict exists $stronger [[$inst getMaster] getName]]} continue
        if {$weakest eq "" || [[$inst getMaster] getWidth] < [[$weakest getMaster] getWidth]} {
          set weakest $inst
        }
      }
      if {$weakest ne ""} {
        set sized [list $weakest]
        if {[llength $chain] >= 3} {
          foreach inst $chain {
            if {$inst ne $weakest && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
              lappend sized $inst
            }
          }
        }
        set masters {}
        foreach inst $sized {
          set master [[$inst getMaster] getName]
          lappend masters $master
          replace_cell [$inst getName] [dict get $stronger $master]
        }
        lassign [pin_range $tree_pins($name)] new_low new_high
        if {$new_low < $low_end || $new_high > $high - 0.005} {
          foreach inst $sized master $masters {
            replace_cell [$inst getName] $master
          }
          puts [format "skew: sizing above %s taken back: its pins %.3f to %.3f ns would read %.3f to %.3f ns" \
            $name $low $high $new_low $new_high]
        } else {
          puts [format "skew: %s sized up above %s, its pins %.3f to %.3f ns, now %.3f to %.3f ns" \
            [join [lmap inst $sized {$inst getName}] " "] $name $low $high $new_low $new_high]
          incr changed [llength $sized]
          set done 1
        }
      }
    }
    if {!$done} {
      lappend queue {*}$tree_children($name)
    }
  }
  return $changed
}

# Move the early subtrees later
# Walking down from the top, a cell whose pins all arrive before the
# window's low end gets a buffer ahead of its clock input, at its own place,
# where the window holds the cell's whole range; otherwise its children are
# tried. The buffer is timed in four sizes, and the size that brings the
# range's low end nearest the window's low end is kept, among those that
# keep its high end a margin under the window's high end; where none does,
# the buffer is removed and the children are tried. The step must leave
# the launching cells 0.05 ns of setup slack and the capturing cells 0.6
# times the step plus 0.02 ns of hold slack (the fast corner's share of a
# buffer's slow delay); the ECO's hold mending takes up what the routes
# leave.
proc mend_early {tops high_end low_end margin prefix} {
  global tree_low tree_high tree_pins tree_parent tree_children tree_leaf tree_slack
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set queue $tops
  set changed 0
  set index 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    lassign [pin_range $tree_pins($name)] low high
    if {$low >= $low_end} continue
    set room [expr {$high_end - $margin - $high}]
    set need [expr {$low_end - $low}]
    set fits [expr {$room > 0.03}]
    set launch_setup [dict get $tree_slack($name) launch_setup]
    set capture_hold [dict get $tree_slack($name) capture_hold]
    set step [expr {min($need, $room)}]
    if {$fits && $launch_setup < $step + 0.05} {
      puts [format "skew: %s left early for slack (launch setup %.3f, capture hold %.3f ns)" $name $launch_setup $capture_hold]
      set fits 0
    }
    set kept 0
    if {$fits} {
      set inst [$block findInst $name]
      set load [tree_input $inst]
      set location [$inst getLocation]
      set xy [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
      set cell_name ${prefix}_$index
      set feed [$load getNet]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [timer_pin $load] -location $xy \
        -buffer_name $cell_name -net_name ${cell_name}_net
      set buffer [tree_driver [$load getNet]]
      if {$buffer eq "" || ![string match ${prefix}_* [$buffer getName]]} {
        error "skew: insert_buffer put no buffer ahead of $name"
      }
      [$load getNet] setSigType CLOCK
      incr index
      set best ""
      set best_score 1e9
      foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        replace_cell [$buffer getName] $master
        lassign [pin_range $tree_pins($name)] new_low new_high
        if {$new_high > $high_end - $margin} continue
        set score [expr {max(0.0, $low_end - $new_low) + 0.1 * max(0.0, $new_low - $low_end)}]
        if {$score < $best_score} {
          set best $master
          set best_score $score
          set best_range [list $new_low $new_high]
        }
      }
      if {$best ne ""} {
        replace_cell [$buffer getName] $best
        lassign $best_range new_low new_high
        puts [format "skew: buffer %s (%s) ahead of %s, its pins %.3f to %.3f ns, now %.3f to %.3f ns" \
          [$buffer getName] $best $name $low $high $new_low $new_high]
        incr changed
        set kept 1
      } else {
        # Taken off by hand: the buffer drives a clock net
        set buffer_net [$load getNet]
        $load disconnect
        $load connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        puts [format "skew: no buffer fits ahead of %s (pins %.3f to %.3f ns)" $name $low $high]
      }
    }
    if {!$kept} {
      lappend queue {*}$tree_children($name)
    }
  }
  return $changed
}

# One round
# SKEW_ROUND=0 only measures the layout that the ECO and the stage that mends
# its last violations leave (mended.odb).
if {[info exists ::env(SKEW_ROUND)]} {
  set round $::env(SKEW_ROUND)
  set window $::env(SKEW_WINDOW)
  if {$round == 0} {
    open_layout $build/mended.odb ""
    rename_nets_apart
    write_db $build/skew_0_layout.odb
    extract_apart $build/skew_0
  } else {
    open_layout $::env(SKEW_FROM)_layout.odb $::env(SKEW_FROM)
    check_placement
    puts "skew: round $round from [file tail $::env(SKEW_FROM)]_layout.odb, $eco_procs procedures of the ECO"

    # The clock moves keep every net on its extracted parasitics
    # The resizer's placement source, which the ECO sets, re-estimates each
    # net that a change touches on its Steiner tree. In a first plan of this
    # round with it, one buffer ahead of clkbuf_4_3_0 read that subtree's
    # pins 0.24 ns earlier instead of later, since its feed net lost its
    # extracted coupling. Without a source, a resized buffer's nets keep
    # their extracted wires, and a new buffer's short net has none.
    set sinks [clock_sinks]
    set all_pins [lmap sink $sinks {lindex $sink 0}]
    set arrivals [lmap sink $sinks {lindex $sink 1}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    # The window: for the sizing, its high end is the latest pin less 0.1 ns
    # and its low end a window below; for the buffers, its high end is the
    # latest pin that the sizing leaves
    set high_end [expr {max($latest - 0.1, $earliest + $window)}]
    set low_end [expr {$high_end - $window}]
    puts [format "skew: round %d: pins %.3f to %.3f ns, sizing window %.3f to %.3f ns" $round $earliest $latest $low_end $high_end]
    set tops [build_tree $sinks]
    puts "skew: [array size tree_low] tree cells, [llength $tops] at the top"

    set before [cell_states]
    set guides [net_guides]
    global_route -start_incremental
    set mended [mend_late $tops $high_end $low_end]
    set left [lindex [pin_range $all_pins] 1]
    set high_end $left
    set low_end [expr {$high_end - $window}]
    puts [format "skew: latest pin after the sizing %.3f ns (timer), buffer window %.3f to %.3f ns" $left $low_end $high_end]
    incr mended [mend_early $tops $high_end $low_end 0.05 mend_skew_$round]
    lassign [pin_range $all_pins] left_low left_high
    puts [format "skew: round %d moved %d cells, the timer reads %.3f to %.3f ns (%.3f ns)" \
      $round $mended $left_low $left_high [expr {$left_high - $left_low}]]
    # SKEW_PLAN_ONLY stops here, to read a round's moves without routing them
    if {[info exists ::env(SKEW_PLAN_ONLY)]} { exit }
    if {$mended == 0} {
      puts "skew: round $round found nothing to move"
      global_route -end_incremental -allow_congestion
      exit
    }
    incr mended [mend_clock_slew 0.17]
    incr mended [mend_electrical_passes]
    remove_fillers
    legalize_changes $before [lock_placed]
    global_route -end_incremental -allow_congestion
    unroute_changed $before $guides
    route_changes $build "skew round $round"
    repair_antenna_rounds "skew round $round"

    # Repair hold on the new routes, and setup where it is short
    # The moves delay some captures and advance some launches, so hold is
    # repaired on the extracted routes as in the ECO's repair rounds, with
    # the resizer's placement source for the nets that it makes or changes.
    extract_apart $build/skew_$round\_moved
    report_corner_slack skew "round $round moved"
    print_spread "round $round moved"
    est::set_parasitics_src placement
    set before [cell_states]
    set guides [net_guides]
    global_route -start_incremental
    if {![eco_setup_met]} {
      repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
      remove_new_buffer_chains $before
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
    mend_electrical_passes
    remove_fillers
    legalize_changes $before [lock_placed]
    global_route -end_incremental -allow_congestion
    unroute_changed $before $guides
    route_changes $build "skew round $round repair"
    repair_antenna_rounds "skew round $round repair"

    # Mend the last hold and electrical misses, as the ECO's mending does
    extract_apart $build/skew_$round\_repaired
    report_corner_slack skew "round $round repaired"
    print_spread "round $round repaired"
    set before [cell_states]
    set guides [net_guides]
    global_route -start_incremental
    set held [mend_electrical_passes]
    incr held [mend_hold 0.01 1.0]
    if {$held > 0} {
      remove_fillers
      legalize_changes $before [lock_placed]
      global_route -end_incremental -allow_congestion
      unroute_changed $before $guides
      route_changes $build "skew round $round mending"
      repair_antenna_rounds "skew round $round mending"
    } else {
      global_route -end_incremental -allow_congestion
    }

    # Save and extract
    rename_nets_apart
    write_db $build/skew_$round\_layout.odb
    extract_apart $build/skew_$round
  }
  set figures [layout_figures]
  print_figures "round $round" $figures
  set file [open $build/skew_$round.figures w]
  puts $file $figures
  close $file
  exit
}

# Save the kept layout as the final one, and time it
if {[info exists ::env(SKEW_SAVE)]} {
  open_layout $::env(SKEW_SAVE)_layout.odb $::env(SKEW_SAVE)
  write_db $build/final.odb
  write_def $build/final.def
  write_sdc $build/final.sdc
  write_verilog $build/final.v
  report_corner_slack skew final
  report_electrical final
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $build/skew_electrical_after.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes fast >> $build/skew_electrical_after.rpt
  print_figures final [layout_figures]
  source $flow_dir/lanes.tcl
  exit
}

# Rounds
# The ECO's layout is extracted and measured first. Each round starts from
# the best layout so far, and is kept when its spread is at least 5 ps
# smaller and it leaves setup and hold met at both corners (or no worse than
# before), no more electrical violators and no more routing violations;
# otherwise the rounds end.
#
# A round runs under a time limit of SKEW_ROUND_LIMIT seconds. On U's
# layout the first round's hold reroute stalled in its third pass: one
# worker's maze search at full load and the other threads idle, with no new
# log line for 87 minutes until it was stopped. A round that reaches the
# limit is stopped and not kept, and the rounds end, as for a round that
# does not gain. Any other failure of a round stops the stage.
proc run_round {round from} {
  global build skew_script
  set log $build/logs/skew_round_$round.log
  set limit $::env(SKEW_ROUND_LIMIT)
  set status [catch {exec timeout --kill-after=60 $limit env SKEW_ROUND=$round SKEW_FROM=$from \
    openroad -exit -no_init -threads [ord::thread_count] $skew_script >& $log} message]
  if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] in {124 137} && $round > 0} {
    puts "skew: round $round stopped at its limit of $limit s; its log is $log"
    return ""
  }
  if {$status || ![file exists $build/skew_$round.figures]} {
    error "skew: round $round failed ($message); its log is $log"
  }
  set file [open $build/skew_$round.figures]
  set figures [read $file]
  close $file
  return $figures
}
set start [clock seconds]
set window $::env(SKEW_WINDOW)
set rounds $::env(SKEW_ROUNDS)
puts "skew: $eco_procs procedures of the ECO read"
foreach name [glob -nocomplain $build/skew_*] {
  file delete $name
}
set best_figures [run_round 0 ""]
print_figures "ECO layout" $best_figures
set best 0
for {set round 1} {$round <= $rounds} {incr round} {
  if {[dict get $best_figures spread] <= $window} break
  set round_start [clock seconds]
  set figures [run_round $round $build/skew_$best]
  if {$figures eq ""} {
    puts "skew: round $round not kept; the rounds end"
    break
  }
  print_figures "round $round" $figures
  set better [expr {[dict get $figures spread] < [dict get $best_figures spread] - 0.005}]
  if {[dict get $figures violations] > [dict get $best_figures violations]} { set better 0 }
  foreach corner {slow fast} {
    foreach kind {setup hold} {
      if {[dict get $figures ${kind}_$corner] < min(0.0, [dict get $best_figures ${kind}_$corner])} { set better 0 }
    }
  }
  if {[dict get $figures electrical] > [dict get $best_figures electrical]} { set better 0 }
  puts "skew: round $round took [expr {[clock seconds] - $round_start}] s"
  if {!$better} {
    puts "skew: round $round not kept; the rounds end"
    break
  }
  puts "skew: round $round kept"
  set best $round
  set best_figures $figures
}
puts "skew: layout of round $best kept after [expr {[clock seconds] - $start}] s"
set log $build/logs/skew_save.log
exec env SKEW_SAVE=$build/skew_$best openroad -exit -no_init -threads [ord::thread_count] $skew_script >& $log
set file [open $log]
foreach line [split [read $file] "\n"] {
  if {[string match "skew: *" $line] || [string match "lanes: *" $line]} { puts $line }
}
close $file
