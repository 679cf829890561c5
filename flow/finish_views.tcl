# Hand-off views

source [file dirname [info script]]/platform.tcl
set view $::env(VIEW)
set odb $::env(ODB)
set views $::env(VIEWS)
file mkdir $views

# Read the layout with one corner's Liberty
# A timing model written with several corners loaded takes the slow corner's
# clock-to-output at the fast corner too, so each corner gets its own session.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set corner [expr {$view in {fast typical} ? $view : "slow"}]
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $odb
puts "views: read $odb with $corner Liberty"

switch $view {
  slow -
  typical -
  fast {
    # Extract with the platform's rules
    # The rules are nominal. Scale capacitance by 12% up at the slow corner
    # and down at the fast one, for the maximum and minimum RC corners, and
    # keep it nominal at the typical corner.
    set factor [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $factor -gndc_factor $factor
    file delete $views/xcorr_chip_$corner.spef
    write_spef $views/xcorr_chip_$corner.spef
    if {![file exists $views/xcorr_chip_$corner.spef] || [file size $views/xcorr_chip_$corner.spef] == 0} {
      error "views: extraction gave no parasitics"
    }
    puts "views: wrote $views/xcorr_chip_$corner.spef, capacitance scaled by $factor"

    # Write the timing model
    # The func constraints set an input transition and no driving cell, so the
    # model's arcs hold no driver delay.
    set ::clock_tree_built 1
    read_sdc [file dirname [info script]]/../constraints/func.sdc
    read_spef $views/xcorr_chip_$corner.spef
    write_timing_model -library_name xcorr_chip_$corner -cell_name xcorr_chip $views/xcorr_chip_$corner.lib
    puts "views: wrote $views/xcorr_chip_$corner.lib"
  }
  abstract {
    # Write the abstract and the scan netlist
    write_abstract_lef $views/xcorr_chip.lef
    puts "views: wrote $views/xcorr_chip.lef"
    # Leave out cells that have no timing view, such as bond pads, pad ring
    # corners and fillers, which carry no function
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
          lappend physical_only [$master getName]
        }
      }
    }
    puts "views: netlist leaves out [join $physical_only { }]"
    write_verilog -remove_cells $physical_only $views/xcorr_chip.v
    puts "views: wrote $views/xcorr_chip.v"
  }
  def {
    # Write the DEF that the GDS is streamed from
    write_def $views/xcorr_chip.def
    puts "views: wrote $views/xcorr_chip.def"
  }
  func -
  shift {
    # Write the mode's constraints as read on the built tree
    set ::clock_tree_built 1
    read_sdc [file dirname [info script]]/../constraints/$view.sdc
    write_sdc $views/xcorr_chip_$view.sdc
    puts "views: wrote $views/xcorr_chip_$view.sdc"
  }
  default {
    error "views: unknown view $view"
  }
}
