# Timing ECO on the routed layout

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/lane_delays.tcl
set eco_script [file normalize [info script]]

# Extract a saved copy in a session of its own
# Extraction reorders the wires of the database that it reads. The detailed
# router then misread the reordered wires that an ECO keeps, as diagonal
# wires (DRT-1010) and as 606,362 violations in its first pass, so the ECO
# session never extracts before it routes. This branch serves the copy.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT).odb
  extract_corners $::env(ECO_EXTRACT)
  exit
}
proc extract_apart {prefix} {
  write_db $prefix.odb
  exec env ECO_EXTRACT=$prefix openroad -exit -no_init -threads [ord::thread_count] $::eco_script >& $prefix.log
  file delete $prefix.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $prefix\_$corner.spef
  }
}

# Two parts, each a stage of its own
# ECO_PART=repair runs the repair rounds on routed.odb and saves
# eco_repair.odb; ECO_PART=antenna reads that database in a new session and
# runs the long-wire round, the antenna repair and the mending to eco.odb.
# Run in one session (run I), the long-wire round's reroute left 4,780 of the
# 7,709 changed nets with wires to take off and read -0.308 ns at slow, and
# the first antenna round stalled (138 violations after ten passes); from the
# database saved at the same point (X22, X23) it left 5,272 and read
# +0.120 ns, and the antenna rounds routed to 0. The session's own global
# routing state is the difference that was seen; its cause was not read.
set build $::env(BUILD)
set part $::env(ECO_PART)
if {$part eq "repair"} {
  read_db $build/routed.odb
} elseif {$part eq "antenna"} {
  read_db $build/eco_repair.odb
} else {
  error "eco: ECO_PART is $part, not repair or antenna"
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_TOP_LAYER)
set block [ord::get_db_block]
set eco_start [clock seconds]

# Keep the lane delays as drawn
keep_lane_delays

# Give nets names that no cell has
# The clock balancing names some buffers and the nets they drive alike. The
# SPEF reader takes a node such as clkfeed_6_1:12 of such a net for a pin of
# the cell (STA-1652), so those nets, clock feeds among them, were timed
# without their wires. Yosys also stops on a netlist with a cell and a wire
# of one name. The nets are renamed before extraction and again at the end.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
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
}
rename_nets_apart

# Count slew, capacitance and fanout violators at both corners
# Returns the slew and capacitance violators on core pins, leaving out the
# pad cells' pad pins, which carry the board load.
proc report_electrical {label} {
  global build
  set core_violators 0
  foreach corner {slow fast} {
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
      report_check_types -$check -violators -scenes $corner > $build/eco_check.rpt
      set file [open $build/eco_check.rpt]
      set lines [split [read $file] "\n"]
      close $file
      set pins 0
      foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        incr pins
        if {$check ne "max_fanout" && ![string match "*/pad *" $line]} {
          incr core_violators
        }
      }
      lappend counts $check $pins
    }
    puts "eco: $label at $corner: [join $counts { }]"
  }
  return $core_violators
}

# Time the routed layout
extract_apart $build/eco_${part}_before
report_corner_slack eco "$part before"
report_electrical "$part before"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $build/eco_${part}_electrical_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes fast >> $build/eco_${part}_electrical_before.rpt

# Let the resizer use the extracted parasitics
# Without a parasitics source the resizer builds no buffered net (RSZ-0075)
# and repair_design falls back to wire load models (EST-0027). The
# detailed-routing source builds buffer trees from the global routes read
# back from the guides, which missed pins (RSZ-0074). With the placement
# source, nets keep their extracted parasitics, and a net that repair changes
# or makes is estimated on its Steiner tree.
est::set_parasitics_src placement

# Set up the placer's grid
# The resizer moves each buffer it inserts to a legal spot, and without the
# placer's grid insert_buffer stopped with a floating-point exception.
check_placement

# Note every cell's master, place and connections
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# Note every net's global-route guides
proc net_guides {} {
  set guides {}
  foreach net [[ord::get_db_block] getNets] {
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict set guides [$net getName] $boxes
  }
  return $guides
}

# Lock every placed cell
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

# Legalize new and resized cells
# A cell that repair resized keeps its place but may now overlap a locked
# neighbour, so it is unlocked to move into free space, as are new cells.
proc legalize_changes {before locked} {
  set block [ord::get_db_block]
  set unlocked 0
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr unlocked
    }
  }
  puts "eco: $unlocked new or resized cells unlocked"
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
}

# Unroute the nets that the repair changed
# A net counts as changed when a cell on it is new, resized, moved or
# connected differently, which also catches pin swaps. Nets whose guides the
# incremental global router changed are unrouted as well. Power and special
# nets are never unrouted.
proc unroute_changed {before guides} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach net_name [lindex $state 2] {
      if {$net_name ne ""} { dict set touched $net_name 1 }
    }
  }
  set changed_guides 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $guides $name]} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {$boxes ne [dict get $guides $name]} {
      dict set touched $name 1
      incr changed_guides
    }
  }
  set unrouted 0
  set clock_nets 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    odb::dbWire_destroy $wire
    incr unrouted
  }
  puts "eco: [dict size $touched] nets to unroute ($changed_guides by guides alone), $unrouted unrouted, $clock_nets of them clock nets"
}

# Route the unrouted nets in detail
# Should the router still stop on an old wire, every signal wire apart from
# the clock nets is removed and routed again along the guides.
proc route_changes {build label} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  set start [clock seconds]
  clear_congested_guides
  if {[catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]} {
    puts "eco: detailed routing of the changed nets stopped: $message"
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
    puts "eco: $unrouted signal nets unrouted, clock nets kept"
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  }
  puts "eco: $label detailed routing took [expr {[clock seconds] - $start}] s"
}

# Delay the test-mode reset bypass
# In shift mode test_mode takes rst_n past the synchronizers straight to the
# clear pins, and its release came 0.67 ns (slow) and 0.40 ns (fast) before
# the removal time at lane 3's read pointer (R5). Three delay cells go on the
# bypass input of each synchronizer's output gate only (the first gate after
# the last stage, past buffers and inverters), the input whose drivers reach
# the rst_n pad within a few cells, so the path through the synchronizer
# keeps its timing. That input also asserts the reset in the functional mode,
# where rst_n has three core cycles.
proc reaches_pad {iterm pad_net depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  if {$net eq $pad_net} { return 1 }
  if {$depth == 0} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [reaches_pad $input $pad_net [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}
proc delay_reset_bypass {count} {
  set block [ord::get_db_block]
  set pad_net [[[$block findInst u_pad_rst_n.u_cell] findITerm p2c] getNet]
  set delayed 0
  foreach stage [$block getInsts] {
    if {![string match *_reset.stages*1*_reg [$stage getName]]} continue
    set gates {}
    set nets [list [[$stage findITerm Q] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} continue
        if {[string match sg13g2_buf_* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend gates [list $inst $load]
        }
      }
    }
    foreach entry $gates {
      lassign $entry gate stage_pin
      foreach input [$gate getITerms] {
        if {![$input isInputSignal] || $input eq $stage_pin} continue
        if {![reaches_pad $input $pad_net 4]} continue
        set pin [sta::find_pin "[$gate getName]/[[$input getMTerm] getName]"]
        for {set index 0} {$index < $count} {incr index} {
          set name "[$gate getName]_bypass_delay$index"
          insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -buffer_name $name -net_name ${name}_out
        }
        puts "eco: $count delay cells ahead of [get_full_name $pin]"
        incr delayed
      }
    }
  }
  if {$delayed == 0} {
    error "delay_reset_bypass: no bypass input found"
  }
}

# Repair slew, capacitance, setup and hold
# Slew and capacitance get a margin of 20%, because a net that repair makes
# is judged on its Steiner tree and routed longer: with 10% the routes of
# run D2 left 26 slew and 64 capacitance violators at slow, most within 20%.
proc repair_all {before} {
  repair_design -slew_margin 20 -cap_margin 20
  # Buffer removal merges two nets, and the incremental global router then
  # stopped on a merged route that missed a pin (GRT-0703), so the setup
  # repair removes no buffer, and only chains of its own are taken out.
  # Setup is repaired with a margin of 0.3 ns: in run X20 the timer read
  # +0.118 and +0.159 ns after the two rounds' repairs, which found no
  # endpoint to repair, and -0.159 and -0.113 ns on the extracted routes of
  # the same rounds.
  repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
  remove_new_buffer_chains $before
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
}

# Remove chains of rebuffer cells that this repair made
# As in the earlier stages (remove_buffer_chains), the setup repair can
# string single-fanout rebuffer cells on one spot, which legalization then
# spreads. In run D2 the ECO's repair left 27 of them in series on the worst
# path (rebuffer28330 to rebuffer28355, about 3.3 ns at slow), on an
# estimate of -0.405 ns that read -1.374 ns once routed. Only cells made in
# this round are removed, so that no routed net is merged.
proc remove_new_buffer_chains {before} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [dict exists $before $name]} continue
    set neighbours 0
    foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
      set iterms [$net getITerms]
      if {[llength $iterms] != 2} continue
      foreach iterm $iterms {
        set other [$iterm getInst]
        if {$other ne $inst && [string match rebuffer* [$other getName]]} { incr neighbours }
      }
    }
    if {$neighbours > 0} { lappend chained $name }
  }
  puts "eco: [llength $chained] chained rebuffer cells made by this repair"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}

# Route and time the changes of one repair round
proc route_round {before guides label} {
  global build
  remove_fillers
  legalize_changes $before [lock_placed]
  global_route -end_incremental -allow_congestion
  unroute_changed $before $guides
  route_changes $build $label
  extract_apart $build/eco_$label
  report_corner_slack eco "$label rerouted"
  report_electrical "$label rerouted"
}

# Tell whether the extracted routes meet setup, hold and the electrical
# limits on core pins
proc eco_met {} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
      if {$path ne "" && [get_property $path slack] < 0} { return 0 }
    }
  }
  return [expr {[report_electrical check] == 0}]
}

# First round
if {$part eq "repair"} {
  set before [cell_states]
  set guides [net_guides]
  global_route -start_incremental
  set start [clock seconds]
  delay_reset_bypass 3
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  puts "eco: electrical repair took [expr {[clock seconds] - $start}] s"
  if {[catch {repair_all $before} message]} {
    puts "eco: first repair stopped: $message"
  }
  puts "eco: repair took [expr {[clock seconds] - $start}] s"
  report_corner_slack eco "after repair"
  report_electrical "after repair"
  route_round $before $guides first
}

# Repair again on the new routes
# Nets that a round changed were judged on their Steiner trees. A second
# round repairs on the extracted routes of the first, and changes far fewer
# nets (31 in run X14, against 1,558). A third round in X14 stopped the
# session: the setup repair's rebuffering could not build a tree from the
# global routes of a net that the second round had changed (RSZ-0074), so
# there is one further round only, and a repair that stops is reported and
# its changes routed.
foreach label {second} {
  if {$part ne "repair" || [eco_met]} break
  set before [cell_states]
  set guides [net_guides]
  global_route -start_incremental
  if {[catch {repair_all $before} message]} {
    puts "eco: $label repair stopped: $message"
  }
  report_corner_slack eco "$label repair"
  route_round $before $guides $label
}

# End of the repair part
if {$part eq "repair"} {
  write_db $build/eco_repair.odb
  puts "eco: repair part took [expr {[clock seconds] - $eco_start}] s"
  exit
}

# Buffer wires over 600 um before the antenna repair
# In runs G, X20 and H the first antenna round did not finish routing (84,
# about 120 and 97 violations after many passes). All of the last 179
# violations of X21 lay in the channel between the two central banks, on
# wires over 1 mm on one layer (the normalizer's write data to the banks'
# request registers, frame control's status copies): the antenna repair takes
# the wires off the nets that it gives diodes, and the filled channel could
# not take them back (47 shorts to VSS straps). With every wire over 600 um
# buffered first (X22, from X20's database before the round: 5,272 nets
# rerouted to no violation, setup +0.305 -> +0.120 ns at slow, hold -0.004
# -> -0.033 ns at fast, which the hold mending below takes up), the first
# antenna round routed to 0 violations in 1,090 s.
set before [cell_states]
set guides [net_guides]
global_route -start_incremental
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20
route_round $before $guides wirelength

# Repair once more on the long-wire round's routes
# The new buffers add delay to paths that the earlier rounds had met, and
# how much depends on the global routes: from X20's saved database the
# long-wire round read +0.120 ns at slow (X22, X23), in run I's own session
# -0.308 ns (its incremental global routes left 4,780 of the 7,709 changed
# nets with wires to take off, against 5,272 from the saved database). A
# further repair round on the extracted routes, as the second round, takes
# that up before the antenna repair. It runs only when setup is short: hold
# and the electrical limits are mended after the antenna repair, and from the
# saved database (X23) the round was not needed (final setup +0.235 ns and
# hold +0.020 ns by the sign-off).
proc eco_setup_met {} {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0]
    if {$path ne "" && [get_property $path slack] < 0} { return 0 }
  }
  return 1
}
if {![eco_setup_met]} {
  set before [cell_states]
  set guides [net_guides]
  global_route -start_incremental
  if {[catch {repair_all $before} message]} {
    puts "eco: third repair stopped: $message"
  }
  report_corner_slack eco "third repair"
  route_round $before $guides third
}

# Repair antennas until none is left
# The ratio margin leaves room for the last nets, which stayed just over the
# limit (202.6 against 200) with a margin of 10.
proc repair_antenna_rounds {label} {
  global build
  set round 0
  while {[check_antennas] > 0} {
    incr round
    if {$round > 3} {
      puts "eco: antenna violations remain after 3 rounds"
      break
    }
    remove_fillers
    set before [cell_states]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
    # The repair has already taken the wires off the nets that it gives
    # diodes (X21: 217 nets, none left routed for unroute_changed). The nets
    # on cells that legalization moves are unrouted as well, and all are
    # routed again along new global routes. Before the global routes were
    # updated here, the first round of runs G and X20 (443 and 436 diodes,
    # some legalized 164 um from their pins) went from about 5,000
    # violations to 84 and 366 in 12 and 7 passes, shorts and spacing on
    # Metal4 and TopMetal1, where F's had reached 0 in 6.
    set guides [net_guides]
    global_route -start_incremental
    legalize_changes $before [lock_placed]
    global_route -end_incremental -allow_congestion
    unroute_changed $before $guides
    route_changes $build "$label antenna round $round"
  }
  repair_sram_antennas $label
}

# Count each SRAM's own metal at its inputs
# The antenna checker reads an SRAM input's gate area from the SRAM's LEF
# but not the metal behind the pin that the LEF gives with it
# (ANTENNAPARTIALMETALAREA), which the kit's deck finds in the SRAM's layout.
# In run U delay line 3's SRAM B_ADDR[7] read 172.7 in the checker, under
# the kit's limit of 200, and 255.5 in the project's stricter copy of the
# kit's deck, whose bound is 220: the pin's 16.38 um2 of Metal2 over its
# gate of 0.20085 um2 add 81.5. Release 1.1's worst, 205.4, was also an
# SRAM address input. Each SRAM input whose checker ratio plus that share
# exceeds 180 gets a diode beside its pin, outside the SRAM's halo, and its
# net is routed again. The bound is a proc, since the skew stage and the
# last-violation stage read only the procs of this script.
proc sram_antenna_ratio {} { return 180.0 }

# The SRAM's own metal over the gate, for each input pin of its LEF
proc sram_pin_shares {} {
  global cell_lefs sram_masters
  set shares [dict create]
  foreach path $cell_lefs {
    set file [open $path]
    set macro ""
    set pin ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set metal 0.0
        set gate 0.0
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)} $line -> area]} {
        set metal [expr {$metal + $area}]
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        set gate [expr {max($gate, $area)}]
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        if {$macro in $sram_masters && $gate > 0} {
          dict set shares $macro/$pin [expr {$metal / $gate}]
        }
        set pin ""
      }
    }
    close $file
  }
  foreach master $sram_masters {
    if {[llength [dict keys $shares $master/*]] == 0} {
      error "eco: no antenna gate area read for any pin of $master"
    }
  }
  return $shares
}

# The checker's highest cumulative metal ratio at one pin of a net
# Only the layers on which no diffusion protects the gate count: where the
# checker asks the kit's metal limit (200) and not the far higher limit of
# a gate that a driver or diode already reaches.
proc checker_ratio {net_name pin_name} {
  global build
  set report $build/sram_antenna_net.txt
  file delete $report
  check_antennas -verbose -net $net_name -report_file $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set inside 0
  set ratio ""
  set last ""
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $pin_name}]
      if {$inside} { set ratio 0.0 }
    } elseif {$inside && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set last $value
    } elseif {$inside && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required] && $last ne ""} {
      if {$required > 0.0 && $required <= 200.0} {
        set ratio [expr {max($ratio, $last)}]
      }
      set last ""
    }
  }
  if {$ratio eq ""} {
    error "eco: the antenna checker's report of $net_name names no pin $pin_name"
  }
  return $ratio
}

# SRAM inputs over the ratio, with the SRAM's own metal counted
proc sram_antenna_pins {shares} {
  set block [ord::get_db_block]
  set over {}
  set worst 0.0
  set worst_pin ""
  set checked 0
  suppress_message ANT 1
  suppress_message ANT 2
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set key $master/[[$iterm getMTerm] getName]
      if {![dict exists $shares $key]} continue
      if {[$net getWire] eq "NULL"} continue
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set ratio [expr {[checker_ratio [$net getName] $pin_name] + [dict get $shares $key]}]
      incr checked
      if {$ratio > $worst} {
        set worst $ratio
        set worst_pin $pin_name
      }
      if {$ratio > [sram_antenna_ratio]} {
        lappend over [list $iterm $ratio]
      }
    }
  }
  unsuppress_message ANT 1
  unsuppress_message ANT 2
  if {$checked == 0} {
    error "eco: no routed SRAM input found for the antenna count"
  }
  puts [format "eco: SRAM inputs: %d routed, worst ratio %.1f with the SRAM's metal (%s), %d over %.0f" \
    $checked $worst $worst_pin [llength $over] [sram_antenna_ratio]]
  return $over
}

# Put a diode beside each SRAM input over the ratio and route its net again
proc repair_sram_antennas {label} {
  global build
  set shares [sram_pin_shares]
  set over [sram_antenna_pins $shares]
  if {[llength $over] == 0} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  remove_fillers
  set before [cell_states]
  set guides [net_guides]
  global_route -start_incremental
  foreach entry $over {
    lassign $entry iterm ratio
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $halo - [$diode getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $halo}]
    }
    set index 0
    while {[$block findInst sram_diode_$index] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $diode sram_diode_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    puts [format "eco: diode sram_diode_%d on %s/%s (ratio %.1f)" $index \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $ratio]
  }
  legalize_changes $before [lock_placed]
  global_route -end_incremental -allow_congestion
  unroute_changed $before $guides
  route_changes $build "$label SRAM antennas"
  set left [sram_antenna_pins $shares]
  if {[llength $left] > 0} {
    puts "eco: [llength $left] SRAM inputs still over [sram_antenna_ratio] after their diodes"
  }
}
repair_antenna_rounds first

# Mend hold after the antenna repair
# The hold repair judges the nets that it splits on their Steiner trees, and
# its last few endpoints come back on the routes: run D2 ended at -0.016 ns
# at fast on bank p13's SRAM input A_DIN[25] (0.36 ns of SRAM hold time), and
# X14 and X17 read -0.020 and -0.018 ns at fast after every reroute, where the
# repair had reached +0.03 and +0.08 ns on its estimate. The routes are timed
# once more after antenna repair. Each endpoint with less than 0.01 ns of
# hold slack at either corner (run F ended with 0.5 ps at fast) gets one
# delay cell (sg13g2_dlygate4sd3_1, about 0.24 ns at fast and 0.6 ns at
# slow) ahead of its pin where its setup slack is 1 ns or more, and the
# changes are routed, and their antennas repaired.
proc mend_hold {min_hold_slack min_setup_slack} {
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
    puts [format "eco: hold %.3f ns at %s at %s, setup slack %s ns" $slack $corner $name $setup_slack]
    dict set pins $name $setup_slack
  }
  set index 0
  dict for {name setup_slack} $pins {
    if {![string is double -strict $setup_slack] || $setup_slack < $min_setup_slack} {
      puts "eco: $name left short of hold, setup slack $setup_slack"
      continue
    }
    set cell_name "mend_hold_$index"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    puts "eco: delay cell $cell_name* ahead of $name"
    incr index
  }
  return $index
}
# Mend slow clock pins
# Sign-off holds every register and SRAM clock pin to 150 ps of slew at the
# typical corner. In run F 16 pins of the delay model's gated clocks read up
# to 206 ps there (252 ps at slow): the tree builder's leaf buffers stood
# 300 to 360 um from their registers (operand_clock's leaf at (2025, 1617)
# um, its seven registers within 30 by 60 um at (2118..2146, 1924..1984)),
# and the leaf wire, 0.26 pF on one buf_16, took 0.12 ns. The ECO has no
# typical corner, and these pins read about 1.22 times their typical slew at
# slow, so each core_clk register clock pin over 0.17 ns at slow is mended:
# such pins of one net are grouped where they lie within 100 um of each
# other, and each group gets a buffer (sg13g2_buf_8) at its centre, driven
# from the leaf net. The lane clocks, whose trees are kept as drawn, are
# left alone.
proc mend_clock_slew {max_slew} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $max_slew} continue
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $inst_name[string range $name $slash end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: clock pin $name left at $slew ns: not a cell pin on a net"
      continue
    }
    set location [[$iterm getInst] getLocation]
    dict lappend nets [[$iterm getNet] getName] [list $name [lindex $location 0] [lindex $location 1] $slew $iterm]
  }
  set index 0
  dict for {net_name pins} $nets {
    # Group the pins of one net that lie within 100 um of each other
    set groups {}
    foreach pin $pins {
      lassign $pin name x y
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach other $group {
          if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= 100 * $dbu} { set near 1 }
        }
        if {$near} { lappend joined {*}$group } else { lappend rest $group }
      }
      lappend joined $pin
      set groups [concat $rest [list $joined]]
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set loads {}
      set first_load [lindex $group 0 4]
      foreach pin $group {
        lassign $pin name x y slew
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads [get_pins $name]
        puts [format "eco: clock pin %s at %.3f ns" $name $slew]
      }
      set x [expr {double($sum_x) / [llength $group] / $dbu}]
      set y [expr {double($sum_y) / [llength $group] / $dbu}]
      set cell_name "mend_clock_$index"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] \
        -buffer_name $cell_name -net_name ${cell_name}_net
      # The buffer and its net take a number after the names given
      set new_net [$first_load getNet]
      $new_net setSigType CLOCK
      puts [format "eco: buffer on %s at (%.1f, %.1f) um drives %d pins of %s" [$new_net getName] $x $y [llength $group] $net_name]
      incr index
    }
  }
  return $index
}

# Mend the last slew and capacitance violators
# repair_design judges a net on its Steiner tree with the wire RC of
# wire_rc.tcl. On routes longer than that tree it counted nets as repaired
# and changed nothing (264 nets, no cell resized or added, in run F's second
# round), and run F ended with 16 slew and 17 capacitance pins over their
# limits at slow on the extracted routes: a nor2_1 driving 447 fF against
# 300, and bank p12's SRAM input A_DIN[60] at 1.059 ns against 0.595. Each
# driver of such a pin is sized up to at least twice its drive where the
# library has that size and the cell holds no state; otherwise a buffer
# (sg13g2_buf_4) goes on its output at its own place and drives its loads.
# Pad pins, which face the board load, and clock nets are left alone.
proc electrical_violator_pins {} {
  global build
  set pins {}
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      report_check_types -$check -violators -scenes $corner > $build/eco_check.rpt
      set file [open $build/eco_check.rpt]
      set lines [split [read $file] "\n"]
      close $file
      foreach line $lines {
        if {![string match *VIOLATED* $line] || [string match "*/pad *" $line]} continue
        dict set pins [lindex $line 0] 1
      }
    }
  }
  return [dict keys $pins]
}
proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells ${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> size]} continue
    if {$size < 2 * $drive} continue
    set kept 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} { set kept 1 }
    }
    if {$kept} continue
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    if {$best eq "" || $size < $best_drive} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}
proc mend_electrical {index} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name [electrical_violator_pins] {
    # The database escapes the brackets in instance names that the timer's
    # reports print bare, and keeps those of pin names
    set slash [string last / $name]
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $inst_name[string range $name $slash end]]
    if {$iterm eq "NULL"} {
      puts "eco: $name left over its limit: not a cell pin"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      puts "eco: $name left over its limit: no net or a clock net"
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      puts "eco: $name left over its limit: its net [$net getName] has no driving cell"
      continue
    }
    dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] [list $name [$net getName]]
  }
  set mended 0
  dict for {driver entry} $drivers {
    lassign $entry name net_name
    set iterm [$block findITerm $driver]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set larger ""
    if {![[$inst getMaster] isSequential] && [llength [$inst getITerms]] > 0} {
      set larger [larger_master $master]
    }
    if {$larger ne "" && [[$inst getMaster] getType] eq "CORE"} {
      replace_cell [$inst getName] $larger
      puts "eco: $driver ($name over its limit) sized up from $master to $larger"
    } else {
      set location [$inst getLocation]
      set dbu [$block getDbUnitsPerMicron]
      set cell_name "mend_electrical_${index}_$mended"
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
        -buffer_name $cell_name -net_name ${cell_name}_net
      puts "eco: buffer $cell_name* on $net_name after $driver ($master; $name over its limit)"
    }
    incr mended
  }
  return $mended
}

# A cell sized up loads its input net more, and a net near its limit then
# goes over it, so the mending is repeated on the updated timing, up to
# three passes, until no driver is left to mend.
proc mend_electrical_passes {} {
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set mended [mend_electrical $pass]
    puts "eco: electrical mending pass $pass changed $mended drivers"
    if {$mended == 0} break
    incr total $mended
  }
  return $total
}

# Mend in rounds
# The steps judge new cells and nets on their Steiner trees, and the routes
# can take a mended endpoint back under its margin: on F's final database
# one round left the scan input of a register behind a new clock buffer at
# -0.006 ns of hold at fast once routed (run M2). The routes are extracted
# after each round, and the steps run again until they change nothing, three
# rounds at most.
set label antennas
for {set round 1} {$round <= 3} {incr round} {
  extract_apart $build/eco_$label
  report_corner_slack eco "before mending round $round"
  set before [cell_states]
  set guides [net_guides]
  global_route -start_incremental
  # The clock and electrical mending go first, so that the hold mending
  # times the new clock buffers and the sized and buffered nets, and all
  # are routed together.
  set mended [mend_clock_slew 0.17]
  incr mended [mend_electrical_passes]
  incr mended [mend_hold 0.01 1.0]
  puts "eco: mending round $round changed $mended cells"
  if {$mended == 0} {
    global_route -end_incremental -allow_congestion
    break
  }
  remove_fillers
  legalize_changes $before [lock_placed]
  global_route -end_incremental -allow_congestion
  unroute_changed $before $guides
  route_changes $build "mending round $round"
  repair_antenna_rounds "mending round $round"
  set label mended_$round
}

# Rename nets again for the netlist
rename_nets_apart

# Save
# The last-violation stage (flow/mend_drc.tcl) reads this layout.
write_db $build/eco.odb

# Time the result
extract_corners $build/eco_after
report_corner_slack eco after
report_electrical after
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $build/eco_electrical_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes fast >> $build/eco_electrical_after.rpt
puts "eco: took [expr {[clock seconds] - $eco_start}] s"
source [file dirname [info script]]/lanes.tcl
