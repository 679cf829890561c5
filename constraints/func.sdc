# Functional mode

set lanes {0 1 2 3}

# Core clock
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks
foreach lane $lanes {
  create_clock -name lane${lane}_clk -period 10.0 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 0.3 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

# Use the built tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The five clocks come from separate sources of unknown phase. Declare them
# asynchronous but keep their paths, so that the crossing bounds below apply.
set_clock_groups -name forwarded -asynchronous -allow_paths \
  -group [get_clocks core_clk] \
  -group [get_clocks lane0_clk] \
  -group [get_clocks lane1_clk] \
  -group [get_clocks lane2_clk] \
  -group [get_clocks lane3_clk]

# Hold scan off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the path in the functional mode
set_case_analysis 0 [get_ports test_mode]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board transition and load
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# Lane data and marker
foreach lane $lanes {
  set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_marker]]
  set_input_delay -clock lane${lane}_clk -max 6.5 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 0.0 $lane_inputs
}

# Host interface and reset
set host_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set host_outputs [get_ports {spi_miso irq}]
set_input_delay -clock core_clk -max 4.0 $host_inputs
set_input_delay -clock core_clk -min 0.0 $host_inputs
set_output_delay -clock core_clk -max 4.0 $host_outputs
set_output_delay -clock core_clk -min 0.0 $host_outputs

# The SPI inputs are sampled through synchronizers and change at most once in
# five core cycles, and rst_n is held low for at least 50 ns. Give them three
# core cycles. The RTL asserts that each first register holds for three cycles.
set_multicycle_path -setup 3 -from $host_inputs -to [get_clocks core_clk]
set_multicycle_path -hold 2 -from $host_inputs -to [get_clocks core_clk]

# rst_n is released into two-stage reset synchronizers in the core clock
# domain, which treat it as asynchronous. A release near a clock edge can
# leave only the first stage metastable, because the second stage's D input
# is the first stage's reset value at that edge, and the second stage
# resolves it. Removal is therefore not timed at these stages, which keeps
# hold repair from delaying rst_n ahead of the lane reset synchronizers.
# Recovery is bound to one core period from the pin, like the lane resets.
set core_reset_stages [get_pins {u_core.u_core_reset.stages*_reg/RESET_B u_core.u_front.u_lane_rx*.u_read_reset.stages*_reg/RESET_B}]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stages

# The spi_miso and irq registers change at most once in three core
# cycles, which the RTL asserts. Give the outputs three core cycles.
set_multicycle_path -setup 3 -to $host_outputs
set_multicycle_path -hold 2 -to $host_outputs

# Test ports are idle in the functional mode
set_input_delay -clock core_clk -max 4.0 [get_ports scan_in[*]]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_in[*]]
set_output_delay -clock core_clk -max 4.0 [get_ports scan_out[*]]
set_output_delay -clock core_clk -min 0.0 [get_ports scan_out[*]]
# Each scan_out follows the last register of its chain, a lane register, and
# is read by the tester only in the shift mode. No receiver samples it here,
# so its setup check is dropped and its hold check kept.
set_false_path -setup -to [get_ports scan_out[*]]

# Lane to core crossings
# The FIFO pointers cross as Gray codes and the FIFO words are read only after
# their pointer has been synchronized. Bound each crossing to one core period
# so that pointer bits skew by less than a lane period, and drop its hold check.
foreach lane $lanes {
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
}

# Core to lane crossings
# Reset and lane reset reach the lane registers through reset synchronizers.
# Bound them to one core period and drop their hold check.
foreach lane $lanes {
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}
