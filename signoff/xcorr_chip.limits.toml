# bandaisan-xcorr chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# The requirements estimate about 33,000 cells, and this ceiling is twice that
cells = 66000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Forwarded lane clocks
[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "lane*_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Lane data and marker, against the lane clock at its pin
[[timing.port]]
name = "lane*_data*"
modes = ["func"]
input_ns = [0.0, 6.5]
against = "pin"

[[timing.port]]
name = "lane*_marker"
modes = ["func"]
input_ns = [0.0, 6.5]
against = "pin"

# Host and reset, against core_clk with 10 pF on the board
[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

# Sustained rate on the slowest lane, in samples per microsecond
[[goal]]
figure = "bench_lane_msps"
min = 99.99

# Lane samples that never reached the correlator during the workload
[[goal]]
figure = "bench_samples_dropped"
max = 0

# Outline fixed at RTL freeze: a 2,086.56 um core at 52% utilization of the
# frozen design, inside a 2,786 um square die
[[goal]]
figure = "die_area_um2"
max = 7761800
