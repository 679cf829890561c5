# Clock tree and lane window report

# Targets in ns
set core_skew_target 0.6
set lane_skew_target 0.5
set insertion_target 3.5
set spread_target 0.6
set lanes {0 1 2 3}
set corners {slow fast}
set modes {func shift}

set odb $::env(ODB)
set spef_dir $::env(SPEF_DIR)
set work $::env(WORK)
set report_path $::env(REPORT)
set script [file normalize [info script]]

# Measure one corner and mode
# Each corner and mode gets a session of its own, so that every figure comes
# from one Liberty corner and one set of constraints.
if {[info exists ::env(CLOCK_REPORT_SCENE)]} {
  lassign [split $::env(CLOCK_REPORT_SCENE) _] mode corner
  source [file dirname $script]/../flow/platform.tcl
  set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]

  # Read the layout, views, constraints and parasitics
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc [file dirname $script]/../constraints/$mode.sdc
  read_spef $spef_dir/xcorr_chip_$corner.spef
  set results [open $work/$mode\_$corner.tsv w]

  # Collect each clock's sink pins
  # Registers are the clock's edge-triggered cells. For core_clk the SRAM
  # clock pins are added, since the timer does not count macros as registers.
  proc sink_arrivals {clock} {
    set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {$clock eq "core_clk"} {
      foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
          if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} { lappend pins $pin }
        }
      }
    }
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "clock_report: $clock reaches [get_full_name $pin] with no arrival ($arrival)"
      }
      dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
  }

  # Measure skew and insertion
  foreach clock [concat core_clk [lmap lane $lanes {set clock lane${lane}_clk}]] {
    set arrivals [sink_arrivals $clock]
    if {[dict size $arrivals] == 0} {
      error "clock_report: $clock has no sinks"
    }
    set values [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set late_pin [lindex [dict keys $arrivals] [lsearch -exact -real $values $latest]]
    puts $results [join [list clock $clock [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}] $late_pin] \t]
    puts "clock_report: $mode $corner $clock: [dict size $arrivals] sinks, insertion [format %.3f $earliest] to [format %.3f $latest] ns"
  }

  # Read the scan lockup latches apart
  # They are level-sensitive, so the sink lists above leave them out. They are
  # printed but not judged, for the reason given in the specification's
  # section on clock targets.
  set lockups 0
  foreach clock [concat core_clk [lmap lane $lanes {set clock lane${lane}_clk}]] {
    foreach pin [all_registers -clock [get_clocks $clock] -level_sensitive -clock_pins] {
      set name [get_full_name $pin]
      if {![string match scan_lockup_* $name]} {
        error "clock_report: level-sensitive sink $name is not a scan lockup latch"
      }
      # Count the fall from the clock's falling edge at its pin
      set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
      set rise [get_property $pin arrival_max_rise]
      set fall [expr {[get_property $pin arrival_max_fall] - $half_period}]
      foreach arrival [list $rise $fall] {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "clock_report: $clock reaches $name with no arrival ($arrival)"
        }
      }
      puts $results [join [list lockup $clock $name $rise $fall] \t]
      puts "clock_report: $mode $corner lockup latch $name on $clock: rise [format %.3f $rise], fall [format %.3f $fall] ns"
      incr lockups
    }
  }
  if {$lockups == 0} {
    error "clock_report: no scan lockup latch found"
  }

  # Find the two inputs of the rise-only gates
  set direct_pins [get_pins *.u_delay.u_rise_only/A]
  set delayed_pins [get_pins *.u_delay.u_rise_only/B]
  if {[llength $direct_pins] != 36 || [llength $delayed_pins] != 36} {
    error "clock_report: found [llength $direct_pins] and [llength $delayed_pins] rise-only gate inputs, expected 36 each"
  }

  # Read the late arrival at the end of one path search
  proc path_arrival {what args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
    if {$path eq ""} {
      error "clock_report: no path for $what"
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_report: $what has no arrival ($arrival)"
    }
    return $arrival
  }

  # Measure each lane's capture window and bit spread
  # Arrivals are the late ones at each capture register's D pin, both edges,
  # taken twice. The timer's arrival is the worst over both inputs of the
  # rise-only gate. The gate arcs are those that carry a transition: a rise
  # through the delayed input and a fall through the direct input. The spread
  # target is judged on the gate arcs. Setup and hold are checked only in
  # func, since in shift scan_en steers every capture register to its scan
  # input.
  foreach lane $lanes {
    set captures {}
    foreach register [all_registers -cells] {
      if {[regexp "u_lane_rx${lane}\\.capture_(data|marker)" [get_full_name $register]]} {
        lappend captures $register
      }
    }
    if {[llength $captures] != 9} {
      error "clock_report: lane $lane has [llength $captures] capture registers, expected 9"
    }
    set arrivals {}
    set gate_arrivals {}
    foreach register $captures {
      set pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
      set pin_name [get_full_name $pin]
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "clock_report: lane $lane: $pin_name has no $edge arrival ($arrival)"
        }
        lappend arrivals $arrival
      }
      lappend gate_arrivals \
        [path_arrival "a rise at $pin_name through a delayed gate input" -rise_through $delayed_pins -rise_to $pin] \
        [path_arrival "a fall at $pin_name through a direct gate input" -fall_through $direct_pins -fall_to $pin]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set gate_spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
    set setup NA
    set hold NA
    if {$mode eq "func"} {
      set inputs [get_ports [list lane${lane}_data[*] lane${lane}_marker]]
      set ends [get_pins -of_objects $captures -filter "lib_pin_name == D"]
      # Read each slack before the next search, which frees the paths found
      foreach {delay name} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -from $inputs -to $ends -sort_by_slack]
        if {[llength $paths] == 0} {
          error "clock_report: lane $lane has no timed $name path from its pins to its capture registers"
        }
        set $name [get_property [lindex $paths 0] slack]
      }
    }
    puts $results [join [list lane $lane [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals] $gate_spread $spread $setup $hold] \t]
    puts "clock_report: $mode $corner lane $lane: spread [format %.3f $gate_spread] ns on the gate arcs, [format %.3f $spread] ns on the timer's arcs, setup slack $setup, hold slack $hold"
  }
  close $results
  exit 0
}

# Run every corner and mode
file mkdir $work [file dirname $report_path]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    file delete $work/$scene.tsv
    puts "clock_report: measuring $mode at $corner"
    set ::env(CLOCK_REPORT_SCENE) $scene
    if {[catch {exec -ignorestderr timeout 1800 openroad -exit -no_init -threads 1 $script > $work/$scene.log 2>@1} message]} {
      puts [exec tail -5 $work/$scene.log]
      puts "clock_report: $scene session failed, log in $work/$scene.log"
      puts "CLOCK REPORT FAIL"
      exit 1
    }
    unset ::env(CLOCK_REPORT_SCENE)
  }
}

# Judge and write the report
set misses 0
set clock_rows {}
set lane_rows {}
set lockup_rows {}
proc judge {value limit} {
  global misses
  if {$value eq "NA"} { return "" }
  if {$value > $limit} {
    incr misses
    return MISS
  }
  return met
}
proc judge_slack {value} {
  global misses
  if {$value eq "NA"} { return "" }
  if {$value < 0} {
    incr misses
    return MISS
  }
  return met
}
foreach mode $modes {
  foreach corner $corners {
    set path $work/${mode}_$corner.tsv
    if {![file exists $path]} {
      puts "clock_report: no results in $path"
      puts "CLOCK REPORT FAIL"
      exit 1
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set measured [llength [lsearch -all -regexp $lines {^(clock|lane)\t}]]
    if {$measured != 9} {
      puts "clock_report: $path holds $measured clock and lane lines, expected 9"
      puts "CLOCK REPORT FAIL"
      exit 1
    }
    if {[llength [lsearch -all -regexp $lines {^lockup\t}]] == 0} {
      puts "clock_report: $path holds no lockup latch line"
      puts "CLOCK REPORT FAIL"
      exit 1
    }
    foreach line $lines {
      set fields [split $line \t]
      set kind [lindex $fields 0]
      if {![dict exists {clock 7 lane 8 lockup 5} $kind] || [dict get {clock 7 lane 8 lockup 5} $kind] != [llength $fields]} {
        puts "clock_report: unparsed line in $path: $line"
        puts "CLOCK REPORT FAIL"
        exit 1
      }
      switch $kind {
        clock {
          lassign $fields - clock sinks earliest latest skew late_pin
          set skew_target [expr {$clock eq "core_clk" ? $core_skew_target : $lane_skew_target}]
          lappend clock_rows [format "%-6s %-5s %-10s %6d %9.3f %9.3f %6.3f %-5s %6.3f %6.3f %-5s  %s" \
            $mode $corner $clock $sinks $earliest $latest $skew [judge $skew $skew_target] $latest $insertion_target \
            [judge $latest $insertion_target] $late_pin]
        }
        lane {
          lassign $fields - lane earliest latest spread timer_spread setup hold
          set window [expr {$setup eq "NA" ? "NA" : $setup + $hold}]
          lappend lane_rows [format "%-6s %-5s %4d %9.3f %9.3f %6.3f %-5s %6.3f %8s %8s %8s %-5s" \
            $mode $corner $lane $earliest $latest $spread [judge $spread $spread_target] $timer_spread \
            [expr {$setup eq "NA" ? "NA" : [format %.3f $setup]}] [expr {$hold eq "NA" ? "NA" : [format %.3f $hold]}] \
            [expr {$window eq "NA" ? "NA" : [format %.3f $window]}] [string trim "[judge_slack $setup] [judge_slack $hold]"]]
        }
        lockup {
          lassign $fields - clock latch rise fall
          lappend lockup_rows [format "%-6s %-5s %-10s %9.3f %9.3f  %s" $mode $corner $clock $rise $fall $latch]
        }
      }
    }
  }
}

set report [open $report_path w]
puts $report "xcorr_chip clock and lane report"
puts $report ""
puts $report "Database: $odb"
puts $report "Parasitics: $spef_dir/xcorr_chip_slow.spef (slow), $spef_dir/xcorr_chip_fast.spef (fast)"
puts $report "All times in ns, late arrivals with the constraints' 5% derate, clocks propagated from their pads."
puts $report ""
puts $report "Clock skew and insertion (skew target $core_skew_target on core_clk, $lane_skew_target on lane clocks, insertion target $insertion_target)"
puts $report [format "%-6s %-5s %-10s %6s %9s %9s %6s %-5s %6s %6s %-5s  %s" \
  mode corner clock sinks earliest latest skew "" insert target "" "latest sink"]
puts $report [join $clock_rows \n]
puts $report ""
puts $report "Lane capture (spread target $spread_target over nine bits and both edges, arrivals at the D pins including the 6.5 ns board delay)"
puts $report "Earliest, latest and spread are taken on the arcs that the rise-only gates take and are judged. The timer's"
puts $report "spread takes the worst arc of each gate for both edges and is not judged."
puts $report [format "%-6s %-5s %4s %9s %9s %6s %-5s %6s %8s %8s %8s %-5s" \
  mode corner lane earliest latest spread "" timer setup hold window slack]
puts $report [join $lane_rows \n]
puts $report ""
puts $report "Scan lockup latches (clock pin arrivals of the rising and the falling edge, each from that edge at the clock pin; not"
puts $report "judged, since the skew and insertion targets cover the rising edge at register and SRAM clock pins)"
puts $report [format "%-6s %-5s %-10s %9s %9s  %s" mode corner clock rise fall latch]
puts $report [join $lockup_rows \n]
close $report
puts "clock_report: wrote $report_path"

if {$misses} {
  puts "CLOCK REPORT FAIL: $misses targets missed, see $report_path"
  exit 1
}
puts "CLOCK REPORT PASS"
