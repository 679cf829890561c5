# bandaisan-xcorr

bandaisan-xcorr is a four-channel intensity interferometry correlator chip on
IHP SG13G2. Four digitizers forward 8-bit photocurrent samples and a
one-second marker at 100 MS/s on their own clocks. The chip aligns the four
streams on the marker, removes each channel's running mean, delays each
channel by a host-loaded geometric-delay model with a 16-phase interpolator,
and correlates the six telescope pairs over six lags at 117.5 MHz. Lag sums
build up in one SRAM bank per pair, are normalized by the product of the
pair's channel means at each frame end, and are read over SPI. The chip is
hardened flat as `xcorr_chip`, with its pad ring, ten SRAMs and about 54,500
cells in its scan netlist (outline check of the current RTL).

![Routed and filled layout of run U, release 1.1.1 (make picture's script on its final GDS)](runs/signoff/layout.png)

**Status: release 1.1.1 is not signed off.** Its commit is `421b96a` and
its layout is run U, built by `make signoff THREADS=8 SKEW_ROUNDS=0` in a
clean clone of that commit with `build/` linked to a cache folder (its
sign-off at `421b96a` is recorded as U2). The sign-off command passes on it:
`signoff run --record` SIGNOFF PASS (29 checks) and `signoff run --release`
on the same build SIGNOFF PASS (30 checks). Two of the project's own checks
fail, so `make signoff` ends "not signed off", and both misses stand in
`signoff/pending`: the clock report (`core_clk` skew 0.898 ns and insertion
3.543 ns at slow, skew 0.605 ns at fast, against the plan's 0.6 and 3.5 ns)
and the stricter antenna deck (one SRAM address input at a ratio of 255.5,
against a bound of 220). Release 1.1's layout met both. Release 1.1.1 is
also not what `make signoff` builds from a clean checkout of its commit,
since it was built with `SKEW_ROUNDS=0` on the command line; see
[Open items](#open-items). Release 1.1.1 is release 1.1's design with three
RTL defects repaired, one RTL assertion corrected and the documents
corrected ([Release 1.1.1](#release-111)). Release 1.1 (commit `e6ecfa2`,
run T) is signed off, with every own check passing. The power recovery that
followed release 1.1 is deferred and is not part of either release.

## Targets against results

Every figure is from run U, release 1.1.1, unless the row names another
run. U's layout was signed off at `427e4eb` (`runs/signoff/u_report.txt`,
`u_release.txt`, `u_checks.txt`, `u_lane_report.txt`, `u_worst_paths.txt`)
and again at `421b96a` (U2: `u2_report.txt`, `u2_release.txt`,
`u2_checks.txt`), with equal figures.

| target | specification | result | run |
|---|---|---|---|
| core clock | 8.51 ns (117.5 MHz) at slow, 1.08 V, 125 C | setup +0.122 ns at slow, routed and extracted (met) | U |
| hold, both corners | 0 ns or more | +0.014 ns at fast (met), both modes; removal met in both modes | U |
| lane clocks | 10 ns, positive window at both corners | setup 0.465 to 0.533 ns, hold 0.680 to 0.733 ns at slow; setup 1.873 to 1.898 ns, hold 0.272 to 0.290 ns at fast | U |
| lane data-bit spread | 0.6 ns at both corners | 0.289 to 0.373 ns slow, 0.297 to 0.325 ns fast on the gate's arcs (met); 0.949 to 1.020 ns slow on the timer's worst arcs (not judged) | U |
| core clock skew and insertion | 0.6 ns / 3.5 ns over register and SRAM clock pins | 0.898 ns / 3.543 ns slow, 0.605 ns / 1.723 ns fast (**missed**; release 1.1, run T: 0.459 / 3.318 ns met) | U |
| scan lockup latches | outside the clock targets (specification, Clock trees) | printed in the lane report, not judged | U |
| lane clock skew and insertion | 0.5 ns / 3.5 ns | 0.048 to 0.102 ns / 0.956 ns at slow | U |
| clock pin slew | 150 ps at typical | 94.2 ps (met) | U |
| slew and capacitance limits | the library's and the SDC's | met on every core pin; the five board-facing pad pins are held to their tables' range | U |
| `spi_miso` after falling `spi_sclk` / rising `spi_cs_n` | 40 ns each, at the pins | 39.729 ns / 38.332 ns at slow with OCV and 10 pF (met) | U |
| sustained rate, slowest lane | at least 99.99 samples per µs | 100.000 | U, bench `workload` |
| samples dropped | 0 | 0 | U, bench `workload` |
| lane pin to lag-0 accumulator | at most 20 core cycles, equal on all channels | 18.12, equal | U, bench `latency` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% by the design's own bench, 95% in control | U |
| coverage | 90% of lines and branches | 100%, 100% (3 points excluded with reasons) | U |
| core utilization | 52% over the scan netlist's cells and macros, outline fixed at the freeze | 52.76% (met within the outline check's one point); the final layout holds 57.48% (printed, not judged) | U |
| DRC | clean | 3 of 3 items pass with the metal fill, 0 violations | U |
| DRC, the kit's extra rule sets | clean | not run on U; passed on Q's GDS (release 1.1's layout) | DX |
| LVS | clean | 26 of 26 items pass | U |
| antenna | clean | pass (0 nets) by the sign-off; the stricter deck's worst ratio **255.5** on delay line 3's SRAM `B_ADDR[7]`, one over 220 (missed) | U |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass | U |
| scan shift, four-state reset | every chain, no unknown control output | pass (3 chains of 3,326 to 3,327 flops, 0 mismatches); four-state pass on the synthesized and final netlists | U |
| static IR drop | 3% per rail | 0.60% on VDD, 0.56% on VSS | U |
| power at typical, workload activity | none in release 1.1.1 | 65.533 mW | U |
| RTL against the final netlist | proved equal | rtl 7 of 7, equiv 6 of 6, gatesim 24 of 24 | U |

The sign-off's own `clock_skew_ns` figure (1.060 ns in U; 0.861 ns in T and Q,
release 1.1) is not one of the locked bars. It is the spread of the clock arrivals over every sink of
its timing folder without derate, and it takes in the scan lockup latches at
their falling edge, which reaches them about 0.7 ns after the rising edge
because the clock input pad's fall delay exceeds its rise delay. In T, without the
latches, it read 0.437 ns, the clock report's 0.459 ns before the 5% derate;
it was not taken apart so for U.
The specification's section on clock trees gives why the latches are outside
the targets. The run table and the records of each run are in
[runs/](runs/README.rst).

## RTL freeze and outline

The RTL was frozen at commit `e537280`, and the outline is fixed from it:
core 2,086.56 um square, die 2,786 um square (`make check-outline`, which
runs `scripts/utilization.py` on the floorplan and holds the scan netlist's
cells and macros to 52% of the core within one point). Three changes came
after the freeze, each with its reason from R6's reports, and are listed in
the specification's section on the RTL freeze: the banks register the
normalizer's and the host's requests before arbitration, each pair keeps its
own copy of the fold status fields, and `spi_miso` is driven by a plain
16 mA pad. With them the scan netlist holds 52.77% of the fixed core (run T).

## Requirements

The project needs the tools installed on an IHP SG13G2 design machine:
Yosys with `read_slang`, SymbiYosys with ABC and Yices, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout (with its Python module for the layout
picture), Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off and is not part
of this repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, the floorplan check's tests, the lane reset proof and the fold engine proof (`make ci-formal`), `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with pad ring and SRAMs, power grid, scan replacement and placement |
| `make cts` | clock trees with balancing, and setup and hold repair |
| `make route` | global routing with repair, antenna repair and detailed routing (`routed.odb`) |
| `make eco` | the ECO on extracted parasitics and the reroute, in two stages: repair rounds (`eco_repair.odb`, also `make eco-repair`), then long-wire buffering, antenna repair and mending from that database (`eco.odb`) |
| `make mend-drc` | the detailed router's last violations: each one's signal nets taken off, their global routes widened and routed again, the antennas repaired; then a buffer ahead of each input left short of hold (`mended.odb`) |
| `make skew` | the clock skew ECO: rounds that move whole subtrees of `core_clk` on the extracted routes, each kept only when it lowers the spread, leaves no new violation and ends within its time limit (`final.odb`) |
| `make finish views` | GDS with seal ring and fill, and the hand-off views: LEF, Liberty, SPEF at slow, typical and fast, netlist, chain order, SDC of both modes, lane report |
| `make check-views` | every view read back by OpenROAD, OpenSTA and KLayout |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/xcorr_chip.toml --record` with the project's own checks beside it |
| `make drc-extra` | the sign-off's DRC with the kit's extra rule sets, one set at a time, from a configuration made from the chip's (hours; run once on a release build) |
| `make check-outline` | the frozen outline's utilization on the floorplan |
| `scripts/power_estimate.sh DATABASE CHECKOUT WORKDIR` | a power estimate of a placed or clock-tree database at typical: its netlist through the workload run in Verilator, then OpenSTA with parasitics from placement (used for the deferred power recovery, `runs/power.rst`) |
| `make picture` | a picture of the final GDS |

`make ci` (through `.ci/run`) from a clean clone with an empty `HOME` took
987 s at commit `6e27baa`, 1,300 s at commit `4e85b92` (beside an
8-thread ECO run), 882 s at commit `ddfeaea`, 958 s at commit `0de0aec` and
1,030 s at commit `74f6934` (beside an 8-thread build), against an aim of
20 minutes. `build/` holds every result
and can be a link to a cache folder. Each stage
reruns only when the content of its inputs changes. From a clean checkout on
8 threads, run M's stages took: synthesis 61 s, placement 10 min, clock tree
8 min, routing 38 min, the ECO's two stages 27 and 122 min, fill and views
about 5 min, and the sign-off run with the own checks about 53 min
(16,014 s in all, beside 4-thread runs). The clock skew stage, which M did
not have, took 26 min in run N (one round). In run U the last-violation
stage took 2,262 s, the skew stage without rounds 197 s, and `make signoff`
from there 5,288 s.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | behaviour, numbers for verification, clocking, floorplan, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, SPI, registers, shared resources |
| [doc/design_review.rst](doc/design_review.rst) | review findings with fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | pads, supplies, board timing, reset, scan and the hand-off views, for package, board and test |
| [doc/flow.rst](doc/flow.rst) | the physical flow |
| [doc/signoff.rst](doc/signoff.rst) | `make signoff` and the project's own checks |
| [tb/README.rst](tb/README.rst) | the testbench runs and the surviving mutants |
| [formal/README.rst](formal/README.rst) | the proofs that the aligner ignores the FIFO of a lane in reset and that the fold engine's assertions hold at LAGS 6, 8 and 10 |

## Release 1.1

Release 1.1 is commit `e6ecfa2` and is **signed off**. It is built by
`make signoff` from a clean clone of that commit (run T, 8 threads, `build/`
linked to an empty cache folder, 15,606 s beside other runs):

* `signoff run signoff/xcorr_chip.toml --record`: SIGNOFF PASS, 29 checks
  (`runs/signoff/t_report.txt`).
* `signoff run signoff/xcorr_chip.toml --release` on the same build with its
  own `--out`: SIGNOFF PASS, 30 checks (`runs/signoff/t_release.txt`).
* Own checks: views, clock_report, tm2_spacing, scan_shift, utilization,
  xstate_synth, xstate_final, spi_timing and antenna_strict pass
  (`runs/signoff/t_checks.txt`), and `make signoff` ends "signed off".
* Figures: the table above, with the worst paths in
  `runs/signoff/t_worst_paths.txt`, the lane report in
  `runs/signoff/t_lane_report.txt` and the power by unit and kind in
  `runs/power/t_breakdown.txt`.
* Not run on T's own build: the kit's extra DRC rule sets (passed on Q's
  GDS, which is T's layout; see Open items).

Release 1.0 was recorded from run D (route stage D2 at commit `15d8f6e`) and
was not signed off: SIGNOFF FAIL, and `--release` SIGNOFF FAIL
(`runs/signoff/d2_report.txt`, `d2_release.txt`).

## Release 1.1.1

Release 1.1.1 repairs three defects of release 1.1's RTL, corrects one RTL
assertion and carries no other change to the design. The specification's
section on the RTL freeze lists both RTL repairs with their reasons.

* A loss of alignment reached frame control while the steps taken before it
  were still in the six-stage tag pipeline. An apply step just ahead of a
  loss then left `STATUS.RUN_STATE` at settling, and a shared marker just
  ahead of a loss reached `SUSPECT_FRAME` one marker late. The loss now
  travels in the tag pipeline, so frame control takes it after every step
  before it. The bench runs `loss_after_apply` and `suspect_marker` fail on
  release 1.1's RTL and pass on the repair.
* A lane reset clears the FIFO's read side through clear-to-Q arcs that no
  timing check times, and the aligner sampled that lane's `head_valid` at the
  next edge. The aligner now masks each lane's FIFO outputs with the
  registered `LANE_RESET` bit. `make ci-formal` proves, with SymbiYosys, that
  no output or register of the aligner depends on a lane's FIFO outputs while
  its bit is set, and fails on release 1.1's aligner (`formal/README.rst`).
* The specification and the interface document state what the design does
  after the repair: `DELAY_NOW` is not defined after `scan_en` has been high,
  the range of a shadow `V`, when the `STATUS` fields change, the register
  address after 0xFF, a run whose baseline turns cold, and which step first
  uses a `BASELINE_SHIFT` write.
* The assertion `fold_completes` of each pair now asks that the fold states
  have ended FOLD_CYCLES + 1 cycles after a fold start, since a first fold
  is shorter than a full one and an early end's status write may follow it
  at once. It adds no synthesized logic (the synthesized netlist equals
  U's byte for byte). The bench runs `early_end_first_fold_reset` and
  `early_end_first_fold_apply` end a run's first frame early by a lane reset
  and by an apply step, swept over the cycles after its first fold; both
  stop on the old assertion and pass on the new one. `make ci-formal`
  proves the pair's four fold engine assertions at LAGS 6, 8 and 10
  (`formal/README.rst`).

Release 1.1.1 is commit `421b96a` and is **not signed off**: the sign-off
command passes on it, and two of the project's own checks fail. Its layout is run U: `make signoff THREADS=8 SKEW_ROUNDS=0` in a
clean clone, with `build/` linked to a cache folder in which each stage ran
once at the first commit that gave it its present inputs (through the tree
at `50ca654`, the route stage and the ECO at `3816cde`, the last-violation
stage and the rest at `427e4eb`, synthesis again at `421b96a` with a netlist
equal to the earlier one, so no later stage reran); a stage reruns only
when the content of its inputs changes, so `make signoff THREADS=8
SKEW_ROUNDS=0` from an empty folder at `421b96a` runs the same stages.

* `signoff run signoff/xcorr_chip.toml --record` at `421b96a`: SIGNOFF
  PASS, 29 checks (`runs/signoff/u2_report.txt`); at `427e4eb`, before the
  assertion correction, it also passed (`u_report.txt`).
* `signoff run signoff/xcorr_chip.toml --release` on the same build with its
  own `--out`: SIGNOFF PASS, 30 checks (`runs/signoff/u2_release.txt`).
* Own checks: views, tm2_spacing, scan_shift, utilization, xstate_synth,
  xstate_final and spi_timing pass; clock_report and antenna_strict fail
  (`runs/signoff/u2_checks.txt`), so `make signoff` ends "not signed off".
* Figures: the table above, with the worst paths in
  `runs/signoff/u_worst_paths.txt` and the lane report in
  `runs/signoff/u_lane_report.txt` (the same layout).
* Not run on U: the kit's extra DRC rule sets.

U's flow is release 1.1's with three changes: the route stage's antenna
repair allows congestion; a last-violation stage (`flow/mend_drc.tcl`,
`make mend-drc`) after the ECO takes off the nets of each violation that the
detailed router leaves, widens their global routes and routes them again,
then puts a buffer ahead of each input that the ECO leaves short of hold
where its setup slack is too small for the ECO's delay cell; and the clock
skew stage runs no round (`SKEW_ROUNDS=0`), so it only measures the layout
and saves it. On U the ECO left one short over bank p03's SRAM and hold
-0.004 ns at fast at two of that bank's launch registers; the last-violation
stage cleared both (0 violations, hold +0.014 ns). The skew stage's first
round on U stalled in the detailed router and was stopped, and its
predicted spread (0.8 ns) would not have met the 0.6 ns target either.
[runs/repair.rst](runs/repair.rst) gives the figures of every stage.

## Open items

* Release 1.1.1 misses two of the project's own targets, which the
  sign-off's locked limits do not hold: `core_clk` skew and insertion
  (0.898 ns and 3.543 ns at slow against 0.6 and 3.5 ns; release 1.1 met
  them) and the stricter antenna deck (delay line 3's SRAM `B_ADDR[7]` at a
  ratio of 255.5 on Metal3, against the bound of 220; three more gates
  between 200 and 204). The spread comes from U's placement: bank p03's
  pending-data registers lie north of its SRAM and its launch registers
  south, U's global routes carried 61 overflow where T's had none, and the
  routed spread was 0.963 ns before any clock mending. The skew stage's
  first round on U stalled in the detailed router (one worker's maze search
  for 88 minutes) and was stopped, so the release runs no skew round; the
  placement was not changed. The antenna needs a diode beside that SRAM
  input, by an ECO of the routed layout; it was not made.
* The bench runs that end a first frame early (`early_end_first_fold_reset`,
  `early_end_first_fold_apply`) have been seen to fail on the old RTL only
  through the assertion stop; their status-word, `MODEL_EPOCH` and
  `LOSS_CAUSE` checks have not been seen to fail on a bad input. The apply
  run's step sweep cannot be sure to reach the 16-cycle point on every seed
  (`tb/README.rst`).
* The fold engine proof restates the RTL's assertions in its harness; a
  text guard compares them, and that each restatement means the same as its
  SVA property was read, not proved. It has no cover task (a trace needs
  about 2,200 steps); properties that must fail stand in for covers
  (`formal/README.rst`).
* The power recovery (group clock gates in the RTL, leaf gate copies in the
  tree stage, a power goal of 50.4 mW) is deferred. Its last state is commit
  `4de499a`, where neither its clean run R14 nor its tree run G15 reached a
  routed layout that met the clock targets; its runs are recorded in
  `runs/power.rst`. The power breakdown (`scripts/power_breakdown.py`),
  the pre-route estimate (`scripts/power_estimate.sh`) and the clock stage
  comparison (`scripts/clock_stages.tcl`, `.py`) stay in the tree, outside
  the build and CI; they were run at commit `4de499a`, and the estimate was
  `make power-estimate` there.
* The formal check of the lane reset mask reads the aligner alone. That its
  `lane_reset` input is the register that starts the clear, and that only
  the aligner reads the FIFO outputs, rests on the RTL's wiring, which was
  read and not proved. It does not cover the lane reset's release, and the
  netlist is not checked for a hazard at a register input while a masked
  FIFO output changes.
* The kit's extra DRC rule sets passed on Q's GDS (run DX, 14,033 s with the
  six sets side by side; the front-end and latch-up sets took 227 and 145
  minutes). On T's own build, whose GDS differs from Q's only in time
  stamps, the same check with one core was started after T and had not
  finished at the time of this record.
* `spi_miso` after a falling `spi_sclk` has 0.346 ns to spare at slow. About
  3.5 ns of the input path are hold-repair delay cells, added because the
  SPI inputs have a minimum input delay of 0 ns; they were left in place.
* The stricter antenna deck reads 205.4 on one SRAM address input (pair
  P01's bank), under the 220 that may stand. No diodes are placed beside
  the SRAMs' inputs.
* The ECO's long-wire round gave different routes in one session with the
  repair rounds (run I) than from the saved database; the two-stage ECO
  avoids this but its cause was not read.
* The clock skew stage has run on this layout only, and one round sufficed.
  A second round by hand with a narrower window (X32) read 0.619 ns; the
  stage would not keep such a round, but rounds after the first are not
  sure to gain.
* Hold at fast is met by 0.030 ns; the margin is thin.
* The own ECO stage repairs hold in the functional session with `scan_en`
  free; the shift mode's other hold checks are timed only at sign-off,
  because the multi-mode timer here crashed on a shift-mode path.
* Placement guides for the normalizer and the host's units were tried and
  dropped (runs X2 and X3).
* Three mutants of 30 survive the main bench, which is what a release
  counts (27 of 30 caught, and 19 of 20 control mutants), on the repaired
  RTL: the two of release 1.1 that survive every bench, and `scan_en` stuck
  at 0 on channel 3's commit gate, which only the `DELAY_NOW` read after
  `scan_en` caught before the specification left that value undefined. One
  control mutant (channel 3's `word_valid` stuck at 1) survives as well.
  `tb/README.rst` gives the reasoning for each.
* `make ci` through `.ci/run`, from a clean clone of commit `98e2d1a` with
  an empty `HOME` and no other run beside it, passed in 1,203 s (920 s at
  `f77efc4` beside run U's 8-thread ECO), against an aim of 20 minutes; the
  fold engine proofs took 7, 17 and 49 s of it (wall clock, side by side).
  The twelve bench runs took 39.7 s in all in a function run of `f402a1b`;
  with the two runs that end
  a first frame early, the sign-off's bench read 64 s in U2 and 63 s in its
  release run (both beside other runs), against the 40 s that the
  sign-off's note names.
