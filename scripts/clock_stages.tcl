# Clock tree drivers of a layout, one line each
#
# For every buffer and clock gate that drives a clock net: its cell, name,
# input and output nets, the latest rise arrival at its input, the range of
# latest arrivals over the pins that it drives, their number, the half
# perimeter of the net's pins in um and the slew at its output, at the slow
# corner of the functional constraints. scripts/clock_stages.py compares two
# such files of one tree, stage by stage. Parasitics are read from
# CLOCK_STAGES_SPEF (the prefix of a _slow and a _fast SPEF written by the
# flow's extraction, whose nets are renamed apart from cells as the flow
# renames them) or, where it is empty, estimated from placement with the
# flow's wire RC.
#
# Environment: CLOCK_STAGES_ODB, CLOCK_STAGES_SPEF, CLOCK_STAGES_OUT,
# SDC_FUNC; run from the checkout's top folder.

source flow/views.tcl
read_db $::env(CLOCK_STAGES_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source flow/clock_balance.tcl
if {$::env(CLOCK_STAGES_SPEF) ne ""} {
  rename_nets_apart
  foreach corner {slow fast} {
    set spef $::env(CLOCK_STAGES_SPEF)_$corner.spef
    if {![file readable $spef]} {
      error "clock_stages: no $spef"
    }
    read_spef -corner $corner $spef
  }
} else {
  source $platform_dir/setRC.tcl
  source flow/wire_rc.tcl
  estimate_parasitics -placement
}
# The arrivals report builds the timing graph before single pins are read
report_clock_arrivals clock_stages $::env(CLOCK_STAGES_ODB)

set out [open $::env(CLOCK_STAGES_OUT) w]
set drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_*lgcp*" $master]} {
    lassign {CLK GCLK} input output
  } elseif {[string match "sg13g2_buf_*" $master]} {
    lassign {A X} input output
  } else {
    continue
  }
  set output_net [[$inst findITerm $output] getNet]
  if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} continue
  set arrival [get_property [sta_pin [$inst findITerm $input]] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  set load_arrivals {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} continue
    set load_arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {[string is double -strict $load_arrival] && abs($load_arrival) < 1e6} {
      lappend load_arrivals $load_arrival
    }
  }
  if {[llength $load_arrivals] == 0} continue
  set box [$output_net getTermBBox]
  puts $out [format "%s %s %s %s %.4f %.4f %.4f %d %.1f %.4f" $master [$inst getName] \
    [[[$inst findITerm $input] getNet] getName] [$output_net getName] $arrival \
    [tcl::mathfunc::min {*}$load_arrivals] [tcl::mathfunc::max {*}$load_arrivals] \
    [llength $load_arrivals] [expr {([$box dx] + [$box dy]) / 1000.0}] \
    [get_property [sta_pin [$inst findITerm $output]] slew_max]]
  incr drivers
}
close $out
if {$drivers == 0} {
  error "clock_stages: no clock drivers with arrivals"
}
puts "clock_stages: $drivers drivers written to $::env(CLOCK_STAGES_OUT)"
