[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12
timeout 50

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --ignore-assertions lane_align.sv
expose lane_align/w:empty_count lane_align/w:warm_count
read_slang lane_reset_mask.sv --top lane_reset_mask
prep -top lane_reset_mask

# Run from the repository root. LANE_ALIGN can name another aligner.
[files]
formal/lane_reset_mask.sv
--pycode-begin--
import os
output("lane_align.sv " + os.environ.get("LANE_ALIGN", "rtl/lane_align.sv"))
--pycode-end--
