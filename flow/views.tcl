# Read views and corners

source [file dirname [info script]]/platform.tcl

# Read physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Read Liberty at both timing corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Read an SDC strictly
# Any object query in the file that matches nothing stops the run, so that a
# renamed port or register cannot silently drop a constraint.
proc read_constraints {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {[llength [::loose_QUERY {*}$options -quiet $pattern]] == 0} {
            error "constraint 'QUERY $pattern' matches nothing"
          }
        }
      }
      return [::loose_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "reading $path: $message"
  }
}

# Remove chains of repair buffers
# repair_timing can string dozens of single-fanout rebuffer cells on a side
# path. They stand on one spot until legalization spreads them, and the path
# then fails by a nanosecond or more. Every rebuffer cell that is the only
# load or the only driver of another one is removed before legalization.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set neighbours 0
    foreach net [list $input_net $output_net] {
      set iterms [$net getITerms]
      if {[llength $iterms] != 2} continue
      foreach iterm $iterms {
        set other [$iterm getInst]
        if {$other ne $inst && [string match rebuffer* [$other getName]]} { incr neighbours }
      }
    }
    if {$neighbours > 0} { lappend chained [$inst getName] }
  }
  puts "remove_buffer_chains: [llength $chained] chained rebuffer cells"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}

# Extract the routed layout for both corners
# The kit's rules are nominal. Capacitance is scaled by 1.12 for the slow
# corner and 0.88 for the fast one, the maximum and minimum RC corners, by
# rewriting the SPEF's capacitance unit, and each corner reads its own copy.
proc extract_corners {prefix} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set in [open $prefix.spef]
    set out [open $prefix\_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        set line "*C_UNIT [expr {$value * $factor}] $unit"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      error "extract_corners: no C_UNIT line in $prefix.spef"
    }
    read_spef -corner $corner $prefix\_$corner.spef
  }
}

# Report worst slack and totals at both corners
proc report_corner_slack {stage label} {
  foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    puts [format "%s: %s at %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $label $corner $setup $hold]
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
}

# Clear the congested mark on global-route guides
# The detailed router refuses guides that the global router marked congested
# (DRT-0352). Routes that allow congestion leave no mark, but other
# incremental routing, such as antenna repair's, can. The guides are made
# again without the mark, so that the detailed router takes the last
# overflow as it takes any other.
proc clear_congested_guides {} {
  set marked {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend marked $guide
      }
    }
  }
  foreach guide $marked {
    set copy [odb::dbGuide_create [$guide getNet] [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
    odb::dbGuide_destroy $guide
  }
  puts "clear_congested_guides: [llength $marked] congested guides made again"
}
