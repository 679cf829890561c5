[tasks]
lags6
lags8
lags10

[options]
mode prove
multiclock on
--pycode-begin--
import os
output("timeout " + os.environ.get("FOLD_TIMEOUT", "300"))
output("aigsmt " + os.environ.get("FOLD_WITNESS", "yices"))
--pycode-end--

[engines]
abc pdr

[script]
lags6: read_slang --ignore-assertions -G LAGS=6 corr_pair.sv clock_gate.sv scan_clock_gates.sv --top corr_pair
lags8: read_slang --ignore-assertions -G LAGS=8 corr_pair.sv clock_gate.sv scan_clock_gates.sv --top corr_pair
lags10: read_slang --ignore-assertions -G LAGS=10 corr_pair.sv clock_gate.sv scan_clock_gates.sv --top corr_pair
read_slang --ignore-assertions frame_ctrl.sv --top frame_ctrl
expose corr_pair/w:engine_state corr_pair/w:fold_start corr_pair/w:end_pending
--pycode-begin--
import os
defines = os.environ.get("FOLD_DEFINES", "")
for lags in ("6", "8", "10"):
    output(f"lags{lags}: read_verilog -formal -sv -DLAGS={lags} {defines} fold_engine.sv")
--pycode-end--
prep -top fold_engine

# Run from the repository root
[files]
rtl/corr_pair.sv
rtl/clock_gate.sv
rtl/frame_ctrl.sv
tb/scan_clock_gates.sv
formal/fold_engine.sv
