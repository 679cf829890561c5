# Core clock balancing

# Find the net that a clock pad drives into the core
proc pad_output_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "clock_balance: no pad on port $port"
}

# Detach the SRAM clock pins before the tree is built
# The tree builder gives macros a shallow tree of their own, which clocks the
# SRAMs about a nanosecond ahead of the registers that read them. The pins are
# hung on the register tree once it is built.
proc detach_sram_clocks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  puts "clock_balance: detached [llength $pins] SRAM clock pins from [$net getName]"
  return $pins
}

# List the nets behind the clock gates on a net
proc gated_clock_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Collect the buffers and sink pins below a net
# Sinks are the clock pins of registers, SRAMs and clock gates. The walk stops
# at a clock gate.
proc walk_clock_tree {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock_balance: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}


proc register_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![$inst isBlock] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Move a point out of the macro blockages
proc free_location {x y} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set margin 5000
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc midrange {iterms} {
  set arrivals [lmap iterm $iterms {pin_arrival $iterm}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# Collect feed sources on the trunk and the register tree
proc feed_sources {root_net} {
  set sources {}
  foreach inst [lindex [walk_clock_tree $root_net] 0] {
    if {[string match clkfeed_* [$inst getName]] || [string match clktail_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    lassign [iterm_location $output] x y
    lappend sources [list $net [pin_arrival $output] $x $y [llength [net_loads $net]]]
  }
  return $sources
}

# Find the buffers that lead only to clock gates
proc gate_tree_buffers {root_net gates} {
  set register_path {}
  foreach iterm [lindex [walk_clock_tree $root_net] 1] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      set register_pin $iterm
      break
    }
  }
  set gate_buffers [dict create]
  foreach start [concat [list $register_pin] [lmap gate $gates {$gate findITerm CLK}]] {
    set path {}
    set driver [net_driver [$start getNet]]
    while {[is_clock_buffer [$driver getInst]]} {
      lappend path [$driver getInst]
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$start eq $register_pin} {
      set register_path $path
    } else {
      foreach inst $path {
        if {$inst ni $register_path} {
          dict set gate_buffers $inst 1
        }
      }
    }
  }
  set buffers [dict keys $gate_buffers]
  foreach inst $buffers {
    foreach iterm [net_loads [[$inst findITerm X] getNet]] {
      set load [$iterm getInst]
      if {$load ni $buffers && [[$load getMaster] getName] ne "sg13g2_slgcp_1"} {
        error "clock_balance: gate tree buffer [$inst getName] also drives [$load getName]"
      }
    }
  }
  return $buffers
}

# Estimate the delay of one feed stage
# A buffer and the wire it drives, at the slow corner with the estimated
# clock wire, as measured on test chains in the built tree.
proc stage_delay {length_um} {
  return [expr {0.105 + 1.0e-4 * $length_um + 1.0e-7 * $length_um * $length_um}]
}

# Delays of the cells that make up a tail, at the slow corner
# Tails use buffers only. Delay cells scale differently from buffers between
# corners, and a group balanced with them at the slow corner was 0.1 ns early
# at the fast one.
proc tail_cells {} {
  return {sg13g2_buf_2 0.11 sg13g2_buf_1 0.10 sg13g2_buf_4 0.125}
}

# Delay of the cell that taps the hub and drives the wire to the sink
proc tail_tap_delay {cell length_um} {
  switch $cell {
    sg13g2_buf_8 {return [expr {0.10 + 1.5e-4 * $length_um}]}
    sg13g2_buf_4 {return [expr {0.13 + 2.5e-4 * $length_um}]}
    default {return [expr {0.14 + 5.0e-4 * $length_um}]}
  }
}

# Plan a feed from one of the sources to a location
# A feed is a chain of buffers spread evenly from the source driver to its
# end. Each source takes at most two feeds, so that the tree it belongs to
# slows by little, and keeps a fanout of 8 or less.
proc plan_feed {sources used target end_x end_y} {
  set best {}
  set best_cost 1e9
  foreach source $sources {
    lassign $source net arrival x y loads
    set key [$net getName]
    set feeds [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    if {$loads + $feeds >= 8 || $feeds >= 2} continue
    set distance [expr {(abs($x - $end_x) + abs($y - $end_y)) / 1000.0}]
    for {set stages 1} {$stages <= 8} {incr stages} {
      set length [expr {$distance / $stages}]
      if {$length > 450} continue
      set estimate [expr {$arrival + $stages * [stage_delay $length]}]
      set cost [expr {abs($estimate - $target) + 0.01 * $stages + 2e-5 * $distance}]
      if {$estimate > $target} {
        set cost [expr {$cost + 1.0}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $x $y $stages $estimate]
      }
    }
  }
  if {$best eq ""} {
    error "clock_balance: no source can feed ($end_x, $end_y)"
  }
  return $best
}

# Build a chain of cells from a net towards a location
# The first cell sits at the driver of the net and the others are spread
# evenly up to the end, or gathered at the end. Returns the cells and the
# net that the last one drives.
proc build_chain {name net start_x start_y end_x end_y cells {gather 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count [llength $cells]
  set insts {}
  set index 0
  foreach cell $cells {
    set fraction [expr {$gather ? min($index, 1) : double($index) / $count}]
    lassign [free_location [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
      [expr {round($start_y + $fraction * ($end_y - $start_y))}]] x y
    incr index
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend insts $inst
  }
  return [list $insts $net]
}

# Remove a chain and leave its loads unconnected
proc remove_chain {insts} {
  foreach inst $insts {
    set output [[$inst findITerm X] getNet]
    foreach iterm [net_loads $output] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Choose the tail cells for a delay from the hub to a sink
# A tail is a buffer that taps the hub and drives the wire to the sink, more
# buffers for delay, and a buffer at the sink. A short tail may be the tap
# alone, a weak tap only up to 50 um: an sg13g2_buf_2 alone on 196 um into
# an SRAM's two clock pins gave 0.259 ns of slew at slow (A2). The tap's size
# sets the fine step.
proc plan_tail {delay length_um} {
  set best {}
  set best_error 1e9
  lassign [tail_cells] small small_delay medium medium_delay large large_delay
  foreach tap {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    set tap_delay [tail_tap_delay $tap $length_um]
    if {$length_um <= ($tap eq "sg13g2_buf_2" ? 50 : 150) && abs($delay - $tap_delay) < $best_error} {
      set best_error [expr {abs($delay - $tap_delay)}]
      set best [list $tap]
    }
    for {set larges 0} {$larges <= 8} {incr larges} {
      for {set mediums 0} {$mediums <= 2} {incr mediums} {
        for {set smalls 0} {$smalls <= 2} {incr smalls} {
          set estimate [expr {$tap_delay + $larges * $large_delay + $mediums * $medium_delay + $smalls * $small_delay + 0.12}]
          if {abs($delay - $estimate) < $best_error - 1e-3} {
            set best_error [expr {abs($delay - $estimate)}]
            set best [concat $tap [lrepeat $larges $large] [lrepeat $mediums $medium] [lrepeat $smalls $small] sg13g2_buf_4]
          }
        }
      }
    }
  }
  return $best
}

# Group sinks that lie close together behind one hub
proc group_consumers {consumers radius size spread} {
  set free [dict keys $consumers]
  set groups {}
  while {[llength $free] > 0} {
    set free [lassign $free first]
    lassign [dict get $consumers $first location] x y
    set latency [dict get $consumers $first latency]
    set members [list $first]
    set rest {}
    foreach name $free {
      lassign [dict get $consumers $name location] other_x other_y
      if {[llength $members] < $size && abs($other_x - $x) + abs($other_y - $y) <= $radius
          && abs([dict get $consumers $name latency] - $latency) <= $spread} {
        lappend members $name
      } else {
        lappend rest $name
      }
    }
    set free $rest
    lappend groups $members
  }
  return $groups
}

# Choose buffers for a delay
proc delay_cells {delay} {
  return [lrepeat [expr {max(1, round($delay / 0.125))}] sg13g2_buf_4]
}

# Find the trunk from the pad down to the first branch
proc clock_trunk {root_net} {
  set nets {}
  set net $root_net
  while {[llength [set loads [net_loads $net]]] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    lappend nets $net
  }
  set nets [lrange $nets 0 end-1]
  if {[llength $nets] == 0} {
    error "clock_balance: no trunk below [$root_net getName]"
  }
  return $nets
}

# Find the earliest arrival that a feed from the trunk can reach
proc earliest_feed {sources end_x end_y} {
  set earliest 1e9
  foreach source $sources {
    lassign $source net arrival x y
    set distance [expr {(abs($x - $end_x) + abs($y - $end_y)) / 1000.0}]
    set stages [expr {max(1, int(ceil($distance / 450.0)))}]
    set earliest [expr {min($earliest, $arrival + $stages * [stage_delay [expr {$distance / $stages}]])}]
  }
  return $earliest
}

# Balance the core clock tree
# The leaves of the register tree and of each gated tree are evened out
# first. Every clock gate and SRAM is then fed from the trunk or the register
# tree. Sinks that lie close together share a feed that ends in a hub, and
# each sink has its own tail of buffers and delay cells from the hub. The feed
# reaches the hub early and the tail makes up the rest, so that the middle of
# each group's arrivals meets the middle of the register tree's. Where a gate
# far from the root cannot be reached that early, the register tree is
# delayed behind the trunk. Tails are rebuilt until every group is within the
# tolerance.
proc balance_core_clock {root_net sram_pins tolerance} {
  set block [ord::get_db_block]

  # Split the nets over the fanout limit
  # The tree builder can join up to 16 branches at one point of a small
  # region, above the kit's limit of 8.
  set gates {}
  foreach iterm [lindex [walk_clock_tree $root_net] 1] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  set tree_buffers [lindex [walk_clock_tree $root_net] 0]
  foreach gate $gates {
    lappend tree_buffers {*}[lindex [walk_clock_tree [[$gate findITerm GCLK] getNet]] 0]
  }
  set split 0
  foreach inst $tree_buffers {
    set net [[$inst findITerm X] getNet]
    set loads [net_loads $net]
    if {[llength $loads] <= 8} continue
    set box [$net getTermBBox]
    set axis [expr {[$box dx] > [$box dy] ? 0 : 1}]
    set loads [lsort -integer -command [list compare_distance $axis 0] $loads]
    set parts [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set part [lrange $loads $first [expr {$first + $size - 1}]]
      set output [odb::dbNet_create $block clksplit_[incr split]]
      $output setSigType CLOCK
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $output
      }
      create_buffer clksplit_$split sg13g2_buf_16 [centroid $part] $net $output
    }
  }
  if {$split > 0} {
    puts "clock_balance: $split buffers added where a net was over the fanout limit"
    estimate_parasitics -placement
  }

  # Even out the leaves
  foreach pass {1 2} {
    set changes [lrange [equalize_tree $root_net 0.06 clkleaf_${pass}_0] 1 end]
    set index 0
    foreach gate $gates {
      set gate_changes [lrange [equalize_tree [[$gate findITerm GCLK] getNet] 0.06 clkleaf_${pass}_[incr index]] 1 end]
      set changes [lmap a $changes b $gate_changes {expr {$a + $b}}]
    }
    puts [format "clock_balance: leaves, pass %d: %d buffers added, %d made weaker, %d branches made faster" $pass {*}$changes]
    detailed_placement
    estimate_parasitics -placement
  }

  # Measure each gate's own latency
  set consumers [dict create]
  foreach gate $gates {
    set pins [register_pins [lindex [walk_clock_tree [[$gate findITerm GCLK] getNet]] 1]]
    set clock_pin [$gate findITerm CLK]
    dict set consumers [$gate getName] [dict create inputs [list $clock_pin] pins $pins \
      latency [expr {[midrange $pins] - [pin_arrival $clock_pin]}] location [iterm_location $clock_pin]]
  }
  foreach pin $sram_pins {
    lassign $pin inst_name mterm_name
    dict lappend srams $inst_name [[$block findInst $inst_name] findITerm $mterm_name]
  }
  dict for {inst_name iterms} $srams {
    dict set consumers $inst_name [dict create inputs $iterms pins $iterms latency 0.0 \
      location [iterm_location [lindex $iterms 0]]]
  }

  # Remove the tree that the builder gave the gates
  set gate_buffers [gate_tree_buffers $root_net $gates]
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }
  set nets [lmap inst $gate_buffers {[$inst findITerm X] getNet}]
  foreach inst $gate_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "clock_balance: removed [llength $gate_buffers] buffers of the gate tree"
  estimate_parasitics -placement

  # Group the sinks behind hubs
  set hubs {}
  foreach members [group_consumers $consumers 100000 6 0.3] {
    set need 1e9
    foreach name $members {
      set need [expr {min($need, -[dict get $consumers $name latency])}]
    }
    lassign [free_location {*}[centroid [lmap name $members {lindex [dict get $consumers $name inputs] 0}]]] hub_x hub_y
    lappend hubs [dict create members $members need $need x $hub_x y $hub_y]
  }

  # Delay the register tree where the trunk cannot reach a hub in time
  # A hub must arrive a tail of about 0.25 ns ahead of its earliest sink.
  set trunk [clock_trunk $root_net]
  set trunk_sources {}
  foreach net $trunk {
    set driver [net_driver $net]
    lassign [iterm_location $driver] x y
    lappend trunk_sources [list $net [pin_arrival $driver] $x $y [llength [net_loads $net]]]
  }
  set target [midrange [register_pins [lindex [walk_clock_tree $root_net] 1]]]
  set shortfall 0.0
  foreach hub $hubs {
    set earliest [earliest_feed $trunk_sources [dict get $hub x] [dict get $hub y]]
    set shortfall [expr {max($shortfall, $earliest - ($target + [dict get $hub need] - 0.25))}]
  }
  set branch_driver [[lindex [net_loads [lindex $trunk end]] 0] getInst]
  if {$shortfall > 0.02} {
    delay_register_tree $branch_driver $shortfall clkdelay_1
    estimate_parasitics -placement
  }

  # Build a feed to each hub
  # A trunk net may take four feeds, since the far gates have no other early
  # source.
  set target [midrange [register_pins [lindex [walk_clock_tree $root_net] 1]]]
  set sources [feed_sources $root_net]
  set used [dict create]
  foreach net $trunk {
    dict set used [$net getName] -2
  }
  set feed_index 0
  set count [llength $hubs]
  for {set hub_index 0} {$hub_index < $count} {incr hub_index} {
    set hub [lindex $hubs $hub_index]
    dict set hub goal [expr {$target + [dict get $hub need] - 0.25}]
    lset hubs $hub_index [build_hub $hub $sources used clkfeed_[incr feed_index]]
  }
  puts "clock_balance: [dict size $consumers] gates and SRAMs behind [llength $hubs] hubs"
  detailed_placement

  # Build and correct the tails
  # Each round measures every group against the register tree's midrange and
  # rebuilds the tails that are off, with the error learned so far. A hub that
  # arrives too late for one of its sinks gets an earlier feed, and where no
  # source is earlier, the register tree is delayed a little more.
  set tails [dict create]
  set offsets [dict create]
  set tail_index 0
  set delay_index 1
  set rounds 10
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set target [midrange [register_pins [lindex [walk_clock_tree $root_net] 1]]]
    set worst 0.0
    set rebuild {}
    dict for {name consumer} $consumers {
      if {![dict exists $tails $name]} {
        dict set offsets $name 0.0
        lappend rebuild $name
        continue
      }
      set error [expr {[midrange [dict get $consumer pins]] - $target}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) > $tolerance} {
        dict set offsets $name [expr {max(-0.3, min(0.3, [dict get $offsets $name] + 0.7 * $error))}]
        lappend rebuild $name
      }
    }
    if {[llength $rebuild] == 0 || $round == $rounds} {
      puts [format "clock_balance: round %d, register tree midrange %.3f ns, worst group %.3f ns off, %d groups outside %.3f ns" \
        $round $target $worst [llength $rebuild] $tolerance]
      break
    }
    set sources [feed_sources $root_net]
    set refed 0
    set stuck 0.0
    for {set hub_index 0} {$hub_index < $count} {incr hub_index} {
      set hub [lindex $hubs $hub_index]
      set driver [net_driver [dict get $hub net]]
      set hub_arrival [pin_arrival $driver]
      lassign [iterm_location $driver] hub_x hub_y
      set lateness 0.0
      set model_lateness 0.0
      foreach name [dict get $hub members] {
        lassign [iterm_location [lindex [dict get $consumers $name inputs] 0]] x y
        set delay [expr {$target - [dict get $consumers $name latency] - [dict get $offsets $name] - $hub_arrival}]
        set length [expr {(abs($x - $hub_x) + abs($y - $hub_y)) / 1000.0}]
        set tap [expr {$length <= 150 ? [tail_tap_delay sg13g2_buf_8 $length] : [tail_tap_delay sg13g2_buf_8 $length] + 0.12}]
        set lateness [expr {max($lateness, $tap - $delay)}]
        set model_lateness [expr {max($model_lateness, $tap - $delay - [dict get $offsets $name])}]
      }
      if {$lateness <= $tolerance} continue
      set goal [expr {$hub_arrival - $lateness - 0.05}]
      set plan [plan_feed $sources $used $goal [dict get $hub x] [dict get $hub y]]
      if {[lindex $plan 4] > $hub_arrival - $tolerance} {
        set stuck [expr {max($stuck, min($model_lateness, 0.15))}]
        foreach name [dict get $hub members] {
          dict set offsets $name 0.0
        }
        continue
      }
      foreach name [dict get $hub members] {
        if {[dict exists $tails $name]} {
          remove_chain [dict get $tails $name]
          dict unset tails $name
        }
        if {$name ni $rebuild} {
          lappend rebuild $name
        }
      }
      dict incr used [[dict get $hub source] getName] -1
      remove_chain [dict get $hub feed]
      dict set hub goal $goal
      lset hubs $hub_index [build_hub $hub $sources used clkfeed_[incr feed_index]]
      incr refed
    }
    puts [format "clock_balance: round %d, register tree midrange %.3f ns, worst group %.3f ns off, %d tails and %d feeds to build" \
      $round $target $worst [llength $rebuild] $refed]
    if {$stuck > $tolerance} {
      delay_register_tree $branch_driver $stuck clkdelay_[incr delay_index]
    }
    foreach name $rebuild {
      if {[dict exists $tails $name]} {
        remove_chain [dict get $tails $name]
      }
    }
    estimate_parasitics -placement
    foreach hub $hubs {
      set hub_net [dict get $hub net]
      set driver [net_driver $hub_net]
      set hub_arrival [pin_arrival $driver]
      lassign [iterm_location $driver] hub_x hub_y
      foreach name [dict get $hub members] {
        if {$name ni $rebuild} continue
        set inputs [dict get $consumers $name inputs]
        lassign [iterm_location [lindex $inputs 0]] x y
        set delay [expr {$target - [dict get $consumers $name latency] - [dict get $offsets $name] - $hub_arrival}]
        set cells [plan_tail $delay [expr {(abs($x - $hub_x) + abs($y - $hub_y)) / 1000.0}]]
        lassign [build_chain clktail_[incr tail_index] $hub_net $hub_x $hub_y $x $y $cells 1] insts net
        foreach iterm $inputs {
          $iterm disconnect
          $iterm connect $net
        }
        dict set tails $name $insts
      }
    }
    detailed_placement
  }
}

# Delay the register tree behind the trunk
# The cells go in front of the first buffer that branches.
proc delay_register_tree {branch_driver delay name} {
  set input [$branch_driver findITerm A]
  set net [$input getNet]
  lassign [iterm_location $input] x y
  set cells [delay_cells $delay]
  lassign [build_chain $name $net $x $y $x $y $cells] insts output
  $input disconnect
  $input connect $output
  puts [format "clock_balance: register tree delayed by %.3f ns behind the trunk (%d cells)" $delay [llength $cells]]
}

# Build the feed of a hub
proc build_hub {hub sources used_name name} {
  upvar $used_name used
  set plan [plan_feed $sources $used [dict get $hub goal] [dict get $hub x] [dict get $hub y]]
  lassign $plan net source_x source_y stages
  dict incr used [$net getName]
  lassign [build_chain $name $net $source_x $source_y [dict get $hub x] [dict get $hub y] \
    [concat sg13g2_buf_8 [lrepeat [expr {$stages - 1}] sg13g2_buf_16]]] insts hub_net
  dict set hub source $net
  dict set hub feed $insts
  dict set hub net $hub_net
  return $hub
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc create_buffer {name master location input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [free_location {*}$location] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Split a clock net whose far loads see a slow edge
# The far half of the loads moves to a copy of the driver placed among them,
# fed from the driver's own input where that net has room, and otherwise to
# a buffer fed from the net itself.
proc split_net {net name} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  set driver_inst [$driver getInst]
  set loads [net_loads $net]
  lassign [iterm_location $driver] x y
  set box [$net getTermBBox]
  set axis [expr {[$box dx] > [$box dy] ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_distance $axis [lindex [list $x $y] $axis]] $loads]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set input [[$driver_inst findITerm A] getNet]
  set source $net
  if {[llength [net_loads $input]] < 8} {
    set source $input
  }
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  create_buffer $name [[$driver_inst getMaster] getName] [centroid $far] $source $output
}

# Even out the leaves of one tree
# A net whose registers see a slow edge is split. Registers that hang on an
# inner net of the tree get a buffer of their own, since they are a level
# short. A leaf buffer that is early is made weaker where its edge allows.
# Above a late leaf, the weakest buffer that drives a long net is made
# stronger.
proc equalize_tree {net tolerance prefix} {
  set block [ord::get_db_block]
  lassign [walk_clock_tree $net] buffers sinks
  set registers [register_pins $sinks]
  set center [median [lmap iterm $registers {pin_arrival $iterm}]]
  set by_net [dict create]
  foreach iterm $registers {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set inserted 0
  set weakened 0
  set moved 0
  set late [dict create]
  set upsized [dict create]
  set index 0
  dict for {net_name pins} $by_net {
    set leaf_net [$block findNet $net_name]
    set driver [net_driver $leaf_net]
    set driver_inst [$driver getInst]
    set arrival [midrange $pins]
    set slew [tcl::mathfunc::max {*}[lmap iterm $pins {get_property [sta_pin $iterm] slew_max}]]
    if {$slew > 0.15 && [is_clock_buffer $driver_inst]} {
      split_net $leaf_net ${prefix}_[incr index]
      incr moved
      continue
    }
    set others [expr {[llength [net_loads $leaf_net]] - [llength $pins]}]
    if {$others > 0} {
      if {$arrival < $center - $tolerance} {
        foreach cluster [cluster_pins $pins 60000 8] {
          set output [odb::dbNet_create $block ${prefix}_[incr index]]
          $output setSigType CLOCK
          foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $output
          }
          create_buffer ${prefix}_$index sg13g2_buf_4 [centroid $cluster] $leaf_net $output
          incr inserted
        }
      }
      continue
    }
    if {![is_clock_buffer $driver_inst]} continue
    if {$arrival < $center - $tolerance && $slew < 0.08} {
      set master [[$driver_inst getMaster] getName]
      set weaker [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4]
      if {[dict exists $weaker $master]} {
        $driver_inst swapMaster [[ord::get_db] findMaster [dict get $weaker $master]]
        incr weakened
      }
    } elseif {$arrival > $center + $tolerance} {
      dict lappend late [[[$driver_inst findITerm A] getNet] getName] [$driver_inst findITerm A]
    }
  }
  dict for {parent_name leaf_inputs} $late {
    set parent_net [$block findNet $parent_name]
    set parent [net_driver $parent_net]
    set parent_inst [$parent getInst]
    set grandparent_net [[$parent_inst findITerm A] getNet]
    set loads [net_loads $parent_net]
    if {[[$parent_inst getMaster] getName] eq "sg13g2_buf_16" && [llength $loads] >= 4
        && [get_property [sta_pin [lindex $leaf_inputs 0]] slew_max] > 0.15} {
      split_net $parent_net ${prefix}_[incr index]
      incr moved
      continue
    }
    set driver $parent
    set widest ""
    set widest_length 150.0
    while {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
      set inst [$driver getInst]
      set box [[$driver getNet] getTermBBox]
      set length [expr {([$box dx] + [$box dy]) / 1000.0}]
      if {[[$inst getMaster] getName] ne "sg13g2_buf_16" && $length > $widest_length} {
        set widest $inst
        set widest_length $length
      }
      set driver [net_driver [[$inst findITerm A] getNet]]
    }
    if {$widest ne "" && ![dict exists $upsized [$widest getName]]} {
      dict set upsized [$widest getName] 1
      set stronger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
      $widest swapMaster [[ord::get_db] findMaster [dict get $stronger [[$widest getMaster] getName]]]
      incr moved
    }
  }
  return [list $center $inserted $weakened $moved]
}

# Split pins into clusters of nearby pins
proc cluster_pins {pins radius size} {
  set clusters {}
  while {[llength $pins] > 0} {
    set pins [lassign $pins first]
    lassign [iterm_location $first] x y
    set cluster [list $first]
    set rest {}
    foreach iterm $pins {
      lassign [iterm_location $iterm] other_x other_y
      if {[llength $cluster] < $size && abs($other_x - $x) + abs($other_y - $y) <= $radius} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    set pins $rest
    lappend clusters $cluster
  }
  return $clusters
}

proc compare_distance {axis position a b} {
  set distance_a [expr {abs([lindex [iterm_location $a] $axis] - $position)}]
  set distance_b [expr {abs([lindex [iterm_location $b] $axis] - $position)}]
  return [expr {$distance_a < $distance_b ? -1 : 1}]
}


# Report arrivals by group
# Latest arrivals are the slow corner's with the late derate, and earliest
# arrivals are the fast corner's with the early derate.
proc report_arrivals {label iterms} {
  set latest {}
  set earliest {}
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    lappend latest [get_property $pin arrival_max_rise]
    lappend earliest [get_property $pin arrival_min_rise]
  }
  set low [tcl::mathfunc::min {*}$latest]
  set high [tcl::mathfunc::max {*}$latest]
  set early_low [tcl::mathfunc::min {*}$earliest]
  set early_high [tcl::mathfunc::max {*}$earliest]
  puts [format "cts: %-44s %5d pins, latest %.3f to %.3f ns (%.3f), earliest %.3f to %.3f ns (%.3f)" \
    $label [llength $iterms] $low $high [expr {$high - $low}] $early_low $early_high [expr {$early_high - $early_low}]]
}

proc report_core_groups {root_net} {
  lassign [walk_clock_tree $root_net] buffers sinks
  set registers {}
  set srams {}
  set gates {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      lappend srams $iterm
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    } else {
      lappend registers $iterm
    }
  }
  report_arrivals "core_clk registers on the main tree" $registers
  report_arrivals "core_clk SRAM clock pins" $srams
  foreach gate [lsort -command compare_names $gates] {
    set pins [register_pins [lindex [walk_clock_tree [[$gate findITerm GCLK] getNet]] 1]]
    regsub {^u_core\.u_(front|back)\.(.*)\.u_cell$} [$gate getName] {\2} label
    report_arrivals [string map {\\ ""} $label] $pins
  }
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Report the fanout and pin slew of the clock nets
proc report_clock_nets {} {
  set block [ord::get_db_block]
  set nets 0
  set fanout 0
  set worst_net ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    set loads [llength [net_loads $net]]
    if {$loads > $fanout} {
      set fanout $loads
      set worst_net [$net getName]
    }
  }
  set slew 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input && is_clock"] {
    set value [get_property $pin slew_max]
    if {[string is double -strict $value] && $value > $slew} {
      set slew $value
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "cts: %d clock nets, largest fanout %d (%s)" $nets $fanout $worst_net]
  puts [format "cts: largest clock pin slew %.3f ns at the slow corner (%s)" $slew $worst_pin]
}


# Report clock arrivals at the sinks that skew is judged on
# core_clk is judged over its registers and SRAM clock pins, each lane clock
# over its registers. Clock gates are left out, since they are fed early on
# purpose. The figures are the latest arrivals, those of the slow corner.
proc report_clock_arrivals {stage label} {
  set block [ord::get_db_block]
  foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
    set iterms {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "direction == input && is_clock"] {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
    if {$clock eq "core_clk"} {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach mterm {A_CLK B_CLK} {
          set iterm [$inst findITerm $mterm]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend iterms $iterm
          }
        }
      }
    }
    set arrivals {}
    foreach iterm $iterms {
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      error "report_clock_arrivals: no arrivals on $clock"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%s: %s, %s: %d sinks, latest arrival %.3f to %.3f ns, spread %.3f ns" \
      $stage $label $clock [llength $arrivals] $low $high [expr {$high - $low}]]
  }
}

# Rename nets that share a cell's name
# A clock buffer and the net that it drives are created under one name, and
# the SPEF reader takes a node such as clktail_297_1:8 of such a net for a pin
# of the cell (STA-1652), so those nets were timed without their wires: run
# X6's routed clock arrivals read 0.626 ns of spread where the same wires
# renamed read 0.774 ns. Every extraction renames them first.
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
  return $renamed
}
