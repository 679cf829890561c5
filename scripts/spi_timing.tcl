# SPI output timing at the pins

set report_path $::env(REPORT)
set script [file normalize [info script]]
set board_load_pf 10.0

# Core cycles from the first synchronizer stage to the spi_miso register
# A falling spi_sclk is taken by the first stage at edge k and reaches
# sclk_sync at k+1. At k+1 sclk_previous still holds the high level, so
# bit_sent is true and spi_miso_reg loads transmit_byte[7] at k+2. A rising
# spi_cs_n reaches cs_n_sync at k+1, which clears selected, and spi_miso_reg
# loads 0 at k+2. Both counts are 2, read from spi_slave and sync_2ff. A
# Verilator simulation of spi_slave alone, 40 register reads at varied
# phases, gave 2 edges for all 680 spi_miso changes after a falling spi_sclk
# and all 40 after a rising spi_cs_n.
set cases {
  sclk {spi_sclk fall u_core.u_spi.u_sclk_sync.first_stage_reg {rise fall} 2}
  cs_n {spi_cs_n rise u_core.u_spi.u_cs_n_sync.first_stage_reg {fall} 2}
}
set output_register u_core.u_spi.spi_miso_reg

file delete $report_path
set lines {}
proc say {line} {
  global lines
  puts "spi_timing: $line"
  lappend lines $line
}

# Write the report and the verdict
proc finish {verdict} {
  global lines report_path
  lappend lines $verdict
  file mkdir [file dirname $report_path]
  set file [open $report_path w]
  puts $file [join $lines \n]
  close $file
  puts $verdict
  exit [expr {[string match "*PASS" $verdict] ? 0 : 1}]
}

# Check a figure read from the timer
proc checked {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no value for $what ($value)"
  }
  return $value
}

# Refuse a path through a driver without parasitics
proc check_annotated {cells} {
  global unannotated
  foreach cell $cells {
    if {[lsearch -glob $unannotated "*[string map {[ \\[ ] \\] * \\* ? \\?} $cell]/*"] >= 0} {
      error "$cell drives a net without parasitics"
    }
  }
}

# Capture a report in a string
proc report_text {args} {
  sta::redirect_string_begin
  set status [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Find the worst late path
# Returns the arrivals and pin names at its first and last points, and the
# cells that it passes.
proc path_ends {what args} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "no path for $what"
  }
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  return [list \
    [checked [get_property $first arrival] "the start of $what"] \
    [checked [get_property $last arrival] "the end of $what"] \
    [get_full_name [get_property $first pin]] \
    [get_full_name [get_property $last pin]] \
    [dict keys [dict create {*}[concat {*}[lmap point [lrange $points 1 end-1] {
      list [file dirname [get_full_name [get_property $point pin]]] {}
    }]]]]]
}

if {[catch {
  set bound 40.0
  if {[info exists ::env(SPI_BOUND_NS)]} {
    set bound $::env(SPI_BOUND_NS)
  }
  if {![string is double -strict $bound] || $bound <= 0} {
    error "SPI_BOUND_NS is not a positive number of ns ($bound)"
  }
  set odb $::env(ODB)
  set spef $::env(SPEF)
  foreach file [list $odb $spef] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  say "database $odb"
  say "parasitics $spef"

  # Read the layout, libraries, constraints and parasitics at slow
  source [file dirname $script]/../flow/platform.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc [file dirname $script]/../constraints/func.sdc
  read_spef $spef

  # List drivers without parasitics
  # The extraction leaves out the nets from the pads' pad pins to the ports,
  # which join at the bond pad and have no wire, so those are not counted.
  set unannotated [lsearch -all -inline -not [split [report_text report_parasitic_annotation -report_unannotated] \n] */pad]

  # Set the board load on spi_miso
  # The constraints give 10.0 in the Liberty unit. Set it again in farads
  # through the unit scale so that the figure cannot depend on that unit.
  set capacitance_scale [sta::unit_scale capacitance]
  set_load [expr {$board_load_pf * 1e-12 / $capacitance_scale}] [get_ports spi_miso]
  set load_text [report_text report_checks -path_delay max -to [get_ports spi_miso] -fields {capacitance} -digits 3]
  if {![regexp -line {^\s*([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] \S+/pad \(sg13g2_IOPadOut} $load_text - load]
      || $load < $board_load_pf} {
    puts $load_text
    error "the spi_miso pad does not see the [format %.1f $board_load_pf] pF load"
  }
  say [format "load on spi_miso %.3f pF at the pad (%.1f pF set)" $load $board_load_pf]

  # Read the core_clk period
  set period [checked [get_property [get_clocks core_clk] period] "the core_clk period"]

  # Find the registers
  foreach name [concat $output_register [lmap {name spec} $cases {lindex $spec 2}]] {
    if {[get_cells -quiet $name] eq ""} {
      error "no instance $name"
    }
  }
  set miso_clock_pin [get_pins $output_register/CLK]
  set miso_clock_name [get_full_name $miso_clock_pin]

  # Measure the core_clk insertion at the spi_miso register
  set insertion [checked [get_property $miso_clock_pin arrival_max_rise] "core_clk at $miso_clock_name"]

  # Measure clock to output through the pad into the board load
  # The path's first point is the register's Q pin, so the delay is taken
  # from the clock arrival at its CLK pin.
  set output_delays {}
  foreach edge {rise fall} {
    lassign [path_ends "$output_register to spi_miso ($edge)" -from $miso_clock_pin -${edge}_to [get_ports spi_miso]] \
      - arrival start end cells
    if {$start ne "$output_register/Q" || $end ne "spi_miso"} {
      error "the path to spi_miso runs from $start to $end"
    }
    dict set output_delays $edge [expr {$arrival - $insertion}]
    dict set output_cells $edge $cells
    check_annotated [concat $output_register $cells]
  }

  # Sum each bound
  set misses 0
  foreach {name spec} $cases {
    lassign $spec port pin_edge sync_register output_edges cycles
    set data_pin [get_pins $sync_register/D]
    set data_name [get_full_name $data_pin]
    say ""
    say "spi_miso after $pin_edge of $port (bound $bound ns)"

    # Measure the input pad and wire
    lassign [path_ends "$port to $data_name" -${pin_edge}_from [get_ports $port] -to $data_pin] departure arrival start end input_cells
    set input_delay [expr {$arrival - $departure}]
    check_annotated $input_cells
    if {$start ne $port || $end ne $data_name} {
      error "the path from $port runs from $start to $end"
    }

    # Read the setup time of the first stage on that path
    # The report subtracts the setup time from the required time, so the
    # figure in its delay column is the setup time negated.
    set path_text [report_text report_checks -path_delay max -${pin_edge}_from [get_ports $port] -to $data_pin -format full -digits 4]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $path_text - setup_adjustment]} {
      puts $path_text
      error "no library setup time at $data_name"
    }
    set setup [expr {-[checked $setup_adjustment "the setup time at $data_name"]}]

    set sampling [expr {$period + $setup}]
    set core_cycles [expr {$cycles * $period}]
    set output_edge [lindex $output_edges 0]
    foreach edge $output_edges {
      if {[dict get $output_delays $edge] > [dict get $output_delays $output_edge]} {
        set output_edge $edge
      }
    }
    set output_delay [dict get $output_delays $output_edge]
    set total [expr {$input_delay + $sampling + $core_cycles + $insertion + $output_delay}]
    say [format "  1 input pad and wire   %7.3f ns  %s %s to %s through %s" $input_delay $port $pin_edge $data_name [join $input_cells ", "]]
    say [format "  2 sampling phase       %7.3f ns  %.2f ns period plus setup %.3f ns at %s" $sampling $period $setup $data_name]
    say [format "  3 core cycles          %7.3f ns  %d cycles from %s to %s" $core_cycles $cycles $sync_register $output_register]
    say [format "  4 core_clk insertion   %7.3f ns  core_clk to %s" $insertion $miso_clock_name]
    say [format "  5 output to pin        %7.3f ns  %s to spi_miso %s into %.1f pF through %s" \
      $output_delay $miso_clock_name $output_edge $board_load_pf [join [dict get $output_cells $output_edge] ", "]]
    set verdict [expr {$total > $bound ? "MISS" : "met"}]
    if {$total > $bound} {
      incr misses
    }
    say [format "  total                  %7.3f ns  against %.3f ns, %s" $total $bound $verdict]
  }
} message]} {
  say "error: $message"
  finish "SPI TIMING FAIL"
}

say ""
if {$misses} {
  finish "SPI TIMING FAIL: $misses bounds missed"
}
finish "SPI TIMING PASS"
