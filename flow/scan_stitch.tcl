# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set strip_height [expr {round(60.0 * $dbu)}]

# Find each flop's clock
set domain_of {}
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain_of [$inst getName]]} {
      error "scan: [$inst getName] is clocked by two clocks"
    }
    dict set domain_of [$inst getName] $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain_of [$inst getName]]} {
    error "scan: [$inst getName] has no clock"
  }
  lappend flops $inst
}
puts "scan: [llength $flops] scan flops"

# Keep each synchronizer's two stages together
# A first stage is followed at once by its second stage, which is the only
# flop on its output, so that no chain ends on a first stage and no first
# stage feeds a third register. First stages are found by name, or as flops
# fed from a pad through inverters alone (the SPI syncs with reset value 1).
proc through_inverters {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "back" && [$iterm isOutputSignal]} {
      if {[regexp {^sg13g2_(inv|buf)_} $master]} {
        lappend found {*}[through_inverters [[$inst findITerm A] getNet] back]
      } else {
        lappend found $iterm
      }
    } elseif {$direction eq "forward" && [$iterm isInputSignal]} {
      if {[regexp {^sg13g2_(inv|buf)_} $master]} {
        foreach out_iterm [$inst getITerms] {
          if {[$out_iterm isOutputSignal]} {
            lappend found {*}[through_inverters [$out_iterm getNet] forward]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
set second_of {}
foreach flop $flops {
  set name [$flop getName]
  set first [regexp {first_stage|reset\.stages\\?\[0} $name]
  if {!$first} {
    foreach driver [through_inverters [[$flop findITerm D] getNet] back] {
      if {[string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} { set first 1 }
    }
  }
  if {!$first} continue
  set followers {}
  foreach iterm [through_inverters [[$flop findITerm Q] getNet] forward] {
    set load [$iterm getInst]
    if {[string match sg13g2_sdfrbpq_* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend followers $load
    }
  }
  if {[llength $followers] != 1} {
    error "scan: synchronizer stage $name feeds [llength $followers] flops"
  }
  dict set second_of $name [lindex $followers 0]
}
set seconds {}
dict for {first second} $second_of {
  lappend seconds [$second getName]
}
puts "scan: [dict size $second_of] synchronizers kept whole"

# Group flops into units by clock
proc unit_centre {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set units {}
foreach flop $flops {
  set name [$flop getName]
  if {$name in $seconds} continue
  set unit [list $flop]
  if {[dict exists $second_of $name]} {
    lappend unit [dict get $second_of $name]
  }
  dict lappend units [dict get $domain_of $name] $unit
}

# Order units along a serpentine over horizontal strips
proc serpentine {units strip_height start_east} {
  set keyed {}
  foreach unit $units {
    lassign [unit_centre $unit] x y
    set strip [expr {$y / $strip_height}]
    set eastward [expr {($strip % 2 == 0) != $start_east}]
    lappend keyed [list $strip [expr {$eastward ? $x : -$x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order lane units along their pad edge
proc along_edge {units axis} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [unit_centre $unit] $axis] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Share the core flops between three chains
# Chain 0 ends in lanes 1 and 0, chain 1 in lane 2 and chain 2 in lane 3.
# Each takes a horizontal band of core flops (north, south, middle) sized so
# that the three chains come out of equal length.
set lane_units [dict create \
  lane0_clk [along_edge [dict get $units lane0_clk] 1] \
  lane1_clk [along_edge [dict get $units lane1_clk] 0] \
  lane2_clk [along_edge [dict get $units lane2_clk] 0] \
  lane3_clk [along_edge [dict get $units lane3_clk] 1]]
proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength $unit] }
  return $count
}
set chain_lanes {{lane1_clk lane0_clk} {lane2_clk} {lane3_clk}}
set target [expr {[llength $flops] / 3.0}]
set core_units [lsort -integer -decreasing -command {apply {{a b} {
  expr {[lindex [unit_centre $a] 1] - [lindex [unit_centre $b] 1]}
}}} [dict get $units core_clk]]
set core_share {}
foreach lanes $chain_lanes {
  set lane_flops 0
  foreach lane $lanes { incr lane_flops [flop_count [dict get $lane_units $lane]] }
  lappend core_share [expr {max(0, round($target - $lane_flops))}]
}
set bands {{} {} {}}
set band_of_chain {0 2 1}
set band 0
set taken 0
set band_targets [list [lindex $core_share 0] [lindex $core_share 2] [lindex $core_share 1]]
foreach unit $core_units {
  if {$band < 2 && $taken >= [lindex $band_targets $band]} {
    incr band
    set taken 0
  }
  lset bands $band [concat [lindex $bands $band] [list $unit]]
  incr taken [llength $unit]
}

# Find the pads' core nets
proc pad_core_iterm {block port pin} {
  foreach iterm [[$block findNet $port] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      return [$pad findITerm $pin]
    }
  }
  error "scan: no pad on $port"
}

# Add a lockup latch between two clocks
# The latch is open while the launching clock is low, so the next flop takes
# the bit half a cycle late, whatever the skew between the two trees.
proc add_lockup {block chain index launch_flop} {
  global latch_master tie_master
  set name "scan_lockup_${chain}_${index}"
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [[$launch_flop findITerm Q] getNet]
  [$latch findITerm GATE_N] connect [[$launch_flop findITerm CLK] getNet]
  set box [$launch_flop getBBox]
  foreach inst [list $latch $tie] {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  set latch_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $latch_net
  return [list $latch $latch_net]
}

# Stitch the chains
set chain_file [open $::env(BUILD)/scan_chains.txt w]
puts $chain_file "# chain position instance clock kind"
set lengths {}
for {set chain 0} {$chain < 3} {incr chain} {
  set sequence [serpentine [lindex $bands [lindex $band_of_chain $chain]] $strip_height 1]
  foreach lane [lindex $chain_lanes $chain] {
    set sequence [concat $sequence [dict get $lane_units $lane]]
  }
  set scan_in_iterm [pad_core_iterm $block "scan_in\[$chain\]" p2c]
  set previous_net [$scan_in_iterm getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_core_$chain"]
    $scan_in_iterm connect $previous_net
  }
  set previous_flop NULL
  set previous_clock ""
  set position 0
  set latches 0
  foreach unit $sequence {
    foreach flop $unit {
      set clock [dict get $domain_of [$flop getName]]
      if {$previous_flop ne "NULL" && $clock ne $previous_clock} {
        lassign [add_lockup $block $chain $latches $previous_flop] latch previous_net
        puts $chain_file "$chain $position [$latch getName] $previous_clock lockup"
        incr position
        incr latches
      }
      [$flop findITerm SCD] connect $previous_net
      puts $chain_file "$chain $position [$flop getName] $clock flop"
      incr position
      set previous_net [[$flop findITerm Q] getNet]
      set previous_flop $flop
      set previous_clock $clock
    }
  }

  # Drive scan_out from the last flop instead of its tie cell
  set scan_out_iterm [pad_core_iterm $block "scan_out\[$chain\]" c2p]
  set tie_net [$scan_out_iterm getNet]
  $scan_out_iterm disconnect
  $scan_out_iterm connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  lappend lengths $position
  puts "scan: chain $chain has $position cells with $latches lockup latches, ends in [lindex $chain_lanes $chain]"
}
close $chain_file
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * [tcl::mathfunc::max {*}$lengths]} {
  error "scan: chain lengths $lengths differ by more than 2%"
}
