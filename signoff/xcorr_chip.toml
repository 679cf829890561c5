include = "signoff/xcorr_chip.limits.toml"
design = "design.json"
patience = 4

# DRC rule sets
# The kit's extra rules run flat on one thread. On the full chip two of them
# (front end and latch-up) had not finished after two hours, and a release of
# a design over 10,000 cells leaves them out, so they are not run here.
[decks]
extra_rules = false

[files]
synth = "build/xcorr_chip/synth.v"
odb = "build/xcorr_chip/final.odb"
gds = "build/xcorr_chip/final.gds"

# Pad Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Scan enable run
# The run that raises scan_en is a bench of its own, and the main bench holds
# scan_en low. A main bench that drove scan_en ran the gate simulation of R6's
# final netlist about 16 times slower in every run (latency run 37.6 s against
# 2.3 s), because scan_en was then no longer a constant of the simulation.
[[extra_bench]]
top = "xcorr_tb"
files = ["tb/xcorr_tb.sv"]
inc = ["tb"]
defines = ["SCAN_ENABLE_RUN"]
plusargs = ["+test=scan_enable"]

# Coverage exclusions
[[coverage.exclude]]
module = "normalizer"
text = ["default: begin"]
reason = "the state register is a 4-bit enum with 14 named codes, reset loads STATE_IDLE and every case item assigns a named code, so codes 14 and 15 never occur and the state machine's default item cannot be reached; the text also matches the bank-port decoder's default, which the runs reach"

# Scan lockup latches, placed where a chain passes from one clock to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) hold the last bit of one clock's segment for half a cycle where a scan chain changes clock"

# Lane FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_front.u_lane_rx*.overrun_toggle*", "u_core.u_front.u_lane_rx*.read_gray*", "u_core.u_front.u_lane_rx*.write_gray*"]
reason = "the FIFO pointers cross in Gray code and the overrun flag as a toggle, each through two flip-flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_front.u_lane_rx*.storage*"]
reason = "a FIFO word is read in the core clock only after the synchronized write pointer shows it written, and it holds until popped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.lane_reset*"]
modes = ["func"]
reason = "the pin reset and the host's lane reset bit reach each clock only through a two-stage reset synchronizer, which asserts at once and releases on the clock; the registers that a lane reset clears asynchronously are that lane's capture registers, its FIFO and their synchronizers, whose outputs reach only the lane's own registers, also in reset, and the aligner, which ignores that lane's FIFO outputs while the registered bit is set, so no decision depends on when the clear arrives; the aligner reads the bit itself in core_clk, a timed path"

# Scan outputs in functional mode
[[crossing]]
scheme = "other"
from = ["u_core.u_front.u_lane_rx*.capture_marker*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries the last flop of a chain and is sampled by the tester only in shift mode; in func mode nothing reads it"

# Scan ports, timed by the tester against core_clk at the pins in both modes.
# In func they are idle, and their delays only keep every port constrained.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
load_ff = 10000

# In shift the tester drives and samples every other port against the same
# 25 MHz clock, with the board's 10 pF on each output.
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10000

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10000

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

# The output pads' own Liberty limits lie below the board's 10 pF, while
# their delay tables reach it, so their outside pins are held to the SDC's load.
[[timing.macro_pin]]
name = ["u_pad_irq.g_16ma.u_cell/pad", "u_pad_spi_miso.g_16ma.u_cell/pad", "g_scan[0].u_pad_scan_out.g_4ma.u_cell/pad", "g_scan[1].u_pad_scan_out.g_4ma.u_cell/pad", "g_scan[2].u_pad_scan_out.g_4ma.u_cell/pad"]
reason = "board load of 10 pF on each output pad, beyond the pad's Liberty capacitance limit but inside its delay tables"
