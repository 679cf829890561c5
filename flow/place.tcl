# Placement

source [file dirname [info script]]/views.tcl
set build $::env(BUILD)
set stop_after $::env(STOP_AFTER)
read_db $build/pdn.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a register's data input back to its pad
# The walk starts at the D pin and passes only through combinational cells,
# which are the lane's matched delay cells.
proc input_pad {inst} {
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[string match sg13g2_IOPad* [[$source getMaster] getName]]} { return $source }
        if {[[$source getMaster] isSequential]} continue
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

# Place lane capture registers at their pads
# Each capture register sits just inside the core edge in line with its pad,
# so that data and clock reach the lane's registers over matched short wires.
set core [$block getCoreArea]
set edge_inset [expr {round(4.0 * $dbu)}]
set captures 0
foreach lane {0 1 2 3} {
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![regexp "u_lane_rx${lane}\\.capture_(data|marker)" $name]} continue
    set inst [sta::sta_to_db_inst $register]
    set pad [input_pad $inst]
    if {$pad eq "NULL"} {
      error "place: no pad drives capture register $name"
    }
    set pad_box [$pad getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {[$pad_box xMax] <= [$core xMin]} {
      set x [expr {[$core xMin] + $edge_inset}]
      set y [expr {$pad_y - $height / 2}]
    } elseif {[$pad_box xMin] >= [$core xMax]} {
      set x [expr {[$core xMax] - $edge_inset - $width}]
      set y [expr {$pad_y - $height / 2}]
    } elseif {[$pad_box yMax] <= [$core yMin]} {
      set x [expr {$pad_x - $width / 2}]
      set y [expr {[$core yMin] + $edge_inset}]
    } else {
      set x [expr {$pad_x - $width / 2}]
      set y [expr {[$core yMax] - $edge_inset - $height}]
    }
    # Snap to a site and take the row's orientation
    set row_height [expr {round(3.78 * $dbu)}]
    set site_width [expr {round(0.48 * $dbu)}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set row_index [expr {($y - [$core yMin]) / $row_height}]
    $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr captures
  }
}
puts "place: $captures lane capture registers placed at their pads"
if {$captures != 36} {
  error "place: placed $captures lane capture registers, expected 36"
}

# Keep the lane delay cells as drawn
# Repair, including the virtual repair of timing-driven global placement,
# would otherwise remove, resize or buffer the cells that match the lane
# clock spine.
foreach inst [$block getInsts] {
  if {[string match *.u_delay.u_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Global placement
# Placement is timing driven. It pulls the cells of critical nets together,
# which left 0.108 ns of setup slack to repair after placement against 0.377
# without it (run P8).
set start [clock seconds]
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven -timing_driven
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Keep each SRAM's unit on the side of its pins
# Every signal pin of the SRAMs lies on one long edge, the bottom in R0 and
# the top in MX. Global placement put some of a unit's cells beyond the
# other edge: 130 of bank p03's and 179 of bank p12's in run U (98 and 2 in
# release 1.1's placement), among them request, launch and address
# registers, so their buses crossed the SRAM, where TopMetal1 is the only
# vertical layer. U's global routes then carried 61 overflow, its routed
# core_clk spread grew to 0.963 ns in the channel between the central
# banks, and a net crossing bank p03's SRAM was left shorted to its grid
# after the ECO. Each cell of the unit that lies within the SRAM's width and
# nearer the far edge than the pin edge (on the SRAM, where global placement
# lets cells overlap it, or beyond it) is moved to the pin side at the same distance from the
# SRAM's halo, keeping its x, but no deeper than half the room before the
# next SRAM or the core edge, and legalization settles it with the rest.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set moved_total 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_name [$inst getName]
  if {![regexp {^(.*)\.u_memory\.u_sram$} $macro_name -> unit]} {
    error "place: macro $macro_name is not a unit's SRAM"
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "place: SRAM $macro_name in orientation $orient"
  }
  # Room on the pin side, to the core edge or to the halo of the next SRAM,
  # of which a unit takes the half nearer its own SRAM
  set core [$block getCoreArea]
  if {$orient eq "R0"} {
    set limit [$core yMin]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {![[$other getMaster] isBlock] || $other eq $inst} continue
      if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
      if {[$other_box yMax] <= [$box yMin]} { set limit [expr {max($limit, [$other_box yMax] + $halo)}] }
    }
    set room [expr {[$box yMin] - $halo - $limit}]
  } else {
    set limit [$core yMax]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {![[$other getMaster] isBlock] || $other eq $inst} continue
      if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
      if {[$other_box yMin] >= [$box yMax]} { set limit [expr {min($limit, [$other_box yMin] - $halo)}] }
    }
    set room [expr {$limit - [$box yMax] - $halo}]
  }
  set moved 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] ne "PLACED"} continue
    if {![string match $unit.* [$cell getName]]} continue
    lassign [$cell getLocation] x y
    set height [[$cell getMaster] getHeight]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient eq "R0" && $y + $height / 2 > $middle} {
      set depth [expr {min(max(0, $y - [$box yMax] - $halo), $room / 2 - $height)}]
      set y [expr {[$box yMin] - $halo - $depth - $height}]
    } elseif {$orient eq "MX" && $y + $height / 2 < $middle} {
      set depth [expr {min(max(0, [$box yMin] - $halo - $y - $height), $room / 2 - $height)}]
      set y [expr {[$box yMax] + $halo + $depth}]
    } else {
      continue
    }
    $cell setLocation $x $y
    incr moved
  }
  puts "place: [regsub {^u_core\.u_(front|back)\.} $unit {}]: $moved cells moved from beyond its SRAM to the side of its pins"
  incr moved_total $moved
}
puts "place: $moved_total cells moved to the pin side of their SRAMs"

# Fence each lane's write side beside its clock pad
# Every other register on a lane clock (the FIFO words, write pointer and
# reset synchronizer) goes into a fence of 160 by 160 um inside the core edge
# at the lane's clock pad, so that the lane's clock spine stays short. The
# fences are made after global placement, which diverges on them (GPL-0304,
# a region's fixed area counted over the whole core), and their registers are
# spread over the fence for the legalizer to settle.
set fence_size [expr {round(160.0 * $dbu)}]
foreach lane {0 1 2 3} {
  set clock_pad NULL
  foreach iterm [[$block findNet lane${lane}_clk] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set clock_pad [$iterm getInst]
    }
  }
  set pad_box [$clock_pad getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set half [expr {$fence_size / 2}]
  if {[$pad_box xMax] <= [$core xMin]} {
    set fence [list [$core xMin] [expr {$pad_y - $half}] [expr {[$core xMin] + $fence_size}] [expr {$pad_y + $half}]]
  } elseif {[$pad_box xMin] >= [$core xMax]} {
    set fence [list [expr {[$core xMax] - $fence_size}] [expr {$pad_y - $half}] [$core xMax] [expr {$pad_y + $half}]]
  } elseif {[$pad_box yMax] <= [$core yMin]} {
    set fence [list [expr {$pad_x - $half}] [$core yMin] [expr {$pad_x + $half}] [expr {[$core yMin] + $fence_size}]]
  } else {
    set fence [list [expr {$pad_x - $half}] [expr {[$core yMax] - $fence_size}] [expr {$pad_x + $half}] [$core yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} continue
    lassign $fence x0 y0 x1 y1
    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
      error "place: lane $lane fence overlaps a macro halo"
    }
  }
  set region [odb::dbRegion_create $block lane${lane}_write]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$fence
  set group [odb::dbGroup_create $region lane${lane}_write]
  set members {}
  foreach register [all_registers -clock [get_clocks lane${lane}_clk] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    $group addInst $inst
    lappend members $inst
  }
  lassign $fence x0 y0 x1 y1
  set columns 6
  set rows [expr {([llength $members] + $columns - 1) / $columns}]
  set index 0
  foreach inst $members {
    set x [expr {$x0 + ($index % $columns) * ($x1 - $x0) / $columns}]
    set y [expr {$y0 + ($index / $columns) * ($y1 - $y0 - [[$inst getMaster] getHeight]) / $rows}]
    $inst setLocation $x $y
    incr index
  }
  set members [llength $members]
  puts "place: lane $lane write side fenced with $members registers"
}

# Stitch scan chains by location
source [file dirname [info script]]/scan_stitch.tcl
global_connect
estimate_parasitics -placement

# Check the globally placed design
# Each check stops the run: an unconstrained endpoint, an illegal macro or an
# unconnected supply pin. The grid itself is checked when it is built, since
# cells off their rows reach no rail until detailed placement.
if {$stop_after eq "global"} {
  set failures 0
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]
  puts "ci: constraint setup [expr {$clean ? {clean} : {has errors}}]"
  if {!$clean} { incr failures }

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set legal [expr {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      set legal 0
    }
    if {[$inst getOrient] ni {R0 MX}} { set legal 0 }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        set legal 0
      }
    }
    lappend macros $inst
    if {!$legal} {
      puts "ci: illegal macro [$inst getName]"
      incr failures
    }
  }
  puts "ci: [llength $macros] macros checked"

  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open_supplies
        if {$open_supplies <= 10} { puts "ci: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  puts "ci: unconnected supply pins: $open_supplies"
  if {$open_supplies} { incr failures }

  report_worst_slack -max -digits 3
  if {$failures} {
    error "ci: $failures placement checks failed"
  }
  puts "ci: placement checks passed"

  # Legalize for the floorplan check
  # Global placement lets cells overlap fixed objects up to its overflow
  # target, so macro halos are judged on legal positions. Rows are cut under
  # each macro and its halo, so legal positions lie outside them.
  detailed_placement
  write_db $build/global.odb
  exit
}

# Repair electrical limits and setup timing
# The functional constraints hold scan_en and test_mode at 0, and repair
# leaves a net that case analysis holds constant alone. Release both for the
# electrical repair, so that the 8,700 scan enable pins get a buffer tree and
# the reset nets behind the test-mode bypass are buffered for shift mode too.
set start [clock seconds]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.0
remove_buffer_chains
global_connect
puts "place: repair took [expr {[clock seconds] - $start}] s"

# Detailed placement
set start [clock seconds]
detailed_placement
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Repair setup again on legal positions
set start [clock seconds]
repair_timing -setup -setup_margin 0.0
remove_buffer_chains
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "place: second repair and legalization took [expr {[clock seconds] - $start}] s"

# Save
write_db $build/place.odb
write_sdc $build/place.sdc
write_def $build/place.def

# Report timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  puts [format "place: %s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
}
report_tns -max -digits 3
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_clocks $clock] -sort_by_slack] 0]
  puts [format "place: %s at slow: worst setup slack %.3f ns" $clock [get_property $path slack]]
}
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -path_group core_clk -format full_clock_expanded -fields {fanout cap slew} -digits 3

# Report lane capture windows
source [file dirname [info script]]/lanes.tcl
