# Synthesis

yosys -import
source [file dirname [info script]]/platform.tcl
set build $::env(BUILD)
set cell_lib [lindex $slow_libs 0]

# Read cells as black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Read RTL
read_slang --ignore-assertions --top xcorr_chip -G LAGS=$::env(LAGS) {*}$::env(RTL_FILES)
hierarchy -check -top xcorr_chip

# Elaborate and flatten
# Yosys's proc and rename go through the yosys command, since Tcl has
# commands of the same names.
yosys proc
flatten
opt_expr
opt_clean

# Optimize words, keeping every register
# These are the steps of Yosys's synth command, changed so that every RTL
# register keeps a flop of its own. The FSM pass is left out, since it
# re-encodes the SPI state as one-hot. Every opt runs with -keepdc, so that
# opt_merge joins no flops with an undefined initial value (all of them here).
# Equal registers, such as each pair's distributed samples or the top bits of
# a binary and a Gray pointer, then stay apart. With -nordff, a register
# behind a constant table is not folded into a ROM's read port.
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

# Map words to gates
opt -fast -full -keepdc
memory_map
opt -full -keepdc

# Map the normalizer's carry chains to a parallel prefix
# With the stock Brent-Kung carry map, the mapped normalizer ran its 40-bit
# negation through 36 NOR and inverter stages, 9.4 ns at the slow corner
# after placement (run A1). Mapped to a Han-Carlson tree, whose log2(n) + 1
# levels cost half Kogge-Stone's area, it kept a short path.
# Mapped everywhere, the trees' wires overflowed global routing in the delay
# model, interpolators and pairs (run A2), so the other units keep the
# ripple map, except frame control and the delay model. Frame control's
# 48-bit step counter increment was the worst routed path of run F
# (-0.650 ns at slow, RSZ-0062 in every repair round); on the prefix map it
# left the worst paths at placement and global route, which kept no
# overflow (run X19). The delay model's sums then led (channel 1's
# delay_sum_high, -1.244 ns routed at slow in run G); with them on the
# prefix map too, placement read -0.381 ns against -0.653 and the routed
# layout -0.229 ns against -1.244 (run X20).
select -assert-min 1 {t:$alu} a:src=*normalizer.sv* %i
techmap -map +/techmap.v -map +/choices/han-carlson.v a:src=*normalizer.sv*
select -assert-min 1 {t:$alu} a:src=*frame_ctrl.sv* %i
techmap -map +/techmap.v -map +/choices/han-carlson.v a:src=*frame_ctrl.sv*
select -assert-min 1 {t:$alu} a:src=*delay_model.sv* %i
techmap -map +/techmap.v -map +/choices/han-carlson.v a:src=*delay_model.sv*
techmap
opt -fast -keepdc
abc
opt -fast -keepdc

# Remove flops that never leave their reset value
opt_dff
opt -fast -keepdc

# Name flops after their register bits
# Each flop takes the name of the bit it drives with the suffix _reg, in
# place of Yosys's flop type, which would put a dollar sign in every name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# Map registers on the slow corner
set dont_use_flags {}
foreach cell $dont_use_cells {
  lappend dont_use_flags -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_flags
opt

# Map logic with delay mapping, buffering and sizing
# ABC's default script maps this design into slow chains of the weakest
# cells. The script in abc.script maps for delay with area recovery and sizes
# the result, and its buffers are removed again at the floorplan.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.02"
close $constraints
abc -D [expr {int($::env(CORE_PERIOD_NS) * 1000)}] -script [file dirname [info script]]/abc.script \
  -constr $build/abc.constr -liberty $cell_lib {*}$dont_use_flags
opt_clean -purge

# Tie constants and split shared nets
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
splitnets
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
autoname

# Report and write
check -assert
tee -o $build/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
