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

![Routed and filled layout of run Q (make picture's script on its final GDS)](runs/signoff/layout.png)

**Status: SIGNOFF PASS from the sign-off command; the own utilization check
fails (a listed miss).** Run Q (`make signoff` on 8 threads in a clean clone
of commit `437acf3`, which adds the clock skew stage, with `build/` linked to
an empty cache folder, so that every stage ran in it): `signoff run --record`
SIGNOFF PASS, 29 checks pass (setup +0.235 ns at slow, hold +0.030 ns at
fast in both modes, clock pin slew 104.7 ps at typical, every core pin
within its slew and capacitance limits, DRC 3 of 3, LVS 26 of 26, antenna
0), and `signoff run --release` on the same build SIGNOFF PASS
(`runs/signoff/q_report.txt`, `q_release.txt`). Of the own checks, views,
the clock and lane report (`core_clk` skew 0.459 ns and insertion 3.318 ns
at slow), TM2.bR spacing, scan shift and both four-state checks pass;
routed utilization is 57.51% against 52% +/- 3 (`runs/signoff/q_checks.txt`),
a target that three attempts have missed (listed in `signoff/pending`), so
`make signoff` ends with "not signed off". Every stage of Q gave the
figures of runs M (up to the ECO) and N (the skew stage on M's layout) to
the picosecond. Later commits change records only.

The fixes since run F (SIGNOFF OPEN: setup -0.650 ns, slew and capacitance
limits, clock pin slew) are in `runs/closure.rst`: frame control's and the
delay model's carry chains on a prefix tree, setup repair on global routes
without buffering, an ECO in two stages that repairs setup with a 0.3 ns
margin, buffers every wire over 600 um before the antenna repair (which had
stalled on four layouts before), and mends clock pin slew, the electrical
limits and hold on the extracted routes (runs X19 to X23, G, H, I, K, M),
and a clock skew stage that moves whole subtrees of `core_clk` on the
extracted routes in rounds that are kept only when they lower the spread
(X28, N). See [Open items](#open-items).

## Targets against results

| target | specification | result | run |
|---|---|---|---|
| core clock | 8.51 ns (117.5 MHz) at slow, 1.08 V, 125 C | setup +0.235 ns at slow, routed and extracted (met); F: -0.650 ns | Q |
| hold, both corners | 0 ns or more | +0.030 ns at fast (met), both modes; removal met in both modes; M: +0.020 ns | Q |
| lane clocks | 10 ns, positive window at both corners | setup 0.414 to 0.529 ns, hold 0.635 to 0.747 ns at slow; setup 1.857 to 1.897 ns, hold 0.261 to 0.298 ns at fast | M |
| lane data-bit spread | 0.6 ns at both corners | 0.318 to 0.412 ns slow, 0.307 to 0.336 ns fast on the gate's arcs (met); 0.967 to 1.131 ns slow on the timer's worst arcs (not judged) | M |
| core clock skew and insertion | 0.6 ns / 3.5 ns | 0.459 ns / 3.318 ns slow, 0.284 ns / 1.504 ns fast, final layout (met); M, before the skew stage: 0.713 ns / 3.435 ns | Q |
| lane clock skew and insertion | 0.5 ns / 3.5 ns | 0.059 to 0.087 ns / 0.989 ns at slow | M |
| clock pin slew | 150 ps at typical | 104.7 ps (met); F: 206.1 ps | M |
| slew and capacitance limits | the library's and the SDC's | met on every core pin; the five board-facing pad pins are held to their tables' range | M |
| sustained rate, slowest lane | at least 99.99 samples per µs | 100.000 | bench `workload` |
| samples dropped | 0 | 0 | bench `workload` |
| lane pin to lag-0 accumulator | at most 20 core cycles, equal on all channels | 17.2 to 18.1, equal | bench `latency` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30) by the design's own bench, 93.3% (28 of 30) with the extra bench, 100% in control | M |
| coverage | 90% of lines and branches | 100%, 100% (3 points excluded with reasons) | M |
| core utilization | 52% at the frozen outline | 52.76% of the scan netlist (outline check); 57.51% routed, missing the own check's 3-point tolerance after three attempts (X29 to X31) | Q |
| DRC | clean | 3 of 3 items pass with the metal fill, 0 violations; the kit's extra rule sets not run | M |
| LVS | clean | 26 of 26 items pass | M |
| antenna | clean | pass (0 nets) | M |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass | M |
| scan shift, four-state reset | every chain, no unknown control output | pass (3 chains of 3,324 to 3,325 flops, 0 mismatches); four-state pass on the synthesized and final netlists | M |
| static IR drop | 3% per rail | 0.55% on VDD, 0.48% on VSS; power 62.9 mW at typical | M |
| RTL against the final netlist | proved equal | rtl 7 of 7, equiv 6 of 6, gatesim 24 of 24 | M |

Every figure marked M comes from run M's `make signoff` (8 threads, clean
clone of commit `efca604`, `build/` linked to an empty cache folder); the
bench figures come from its sign-off's bench check. Run K, from which M
differs only in taking no stage from another build, gave the same figures.
Figures marked Q come from run Q's `make signoff` (8 threads, clean clone
of commit `437acf3`, `build/` linked to an empty cache folder), which has
the clock skew stage; run N (the same stage and sign-off on M's stages)
gave the same figures, and the rows marked M read the same in Q
(`runs/signoff/q_report.txt`, `q_lane_report.txt`).
The run table and the records of each run are in
[runs/](runs/README.rst), and the verdicts and report excerpts of R5, R6,
D2, F, X23, K, M, N and Q are in `runs/signoff/`.

## RTL freeze and outline

The RTL was frozen at commit `e537280`, and the outline is fixed from it:
core 2,086.56 um square, die 2,786 um square (`make check-outline`, which
runs `scripts/utilization.py` on the floorplan and holds the scan netlist's
cells and macros to 52% of the core within one point). Three changes came
after the freeze, each with its reason from R6's reports, and are listed in
the specification's section on the RTL freeze: the banks register the
normalizer's and the host's requests before arbitration, each pair keeps its
own copy of the fold status fields, and `spi_miso` is driven by a plain
16 mA pad. With them the scan netlist holds 52.76% of the fixed core.

## Requirements

The project needs the tools installed on an IHP SG13G2 design machine:
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout (with its Python module for the layout picture), Python 3 with
pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off and is not part of this
repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, the floorplan check's tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with pad ring and SRAMs, power grid, scan replacement and placement |
| `make cts` | clock trees with balancing, and setup and hold repair |
| `make route` | global routing with repair, antenna repair and detailed routing (`routed.odb`) |
| `make eco` | the ECO on extracted parasitics and the reroute, in two stages: repair rounds (`eco_repair.odb`, also `make eco-repair`), then long-wire buffering, antenna repair and mending from that database (`eco.odb`) |
| `make skew` | the clock skew ECO: rounds that move whole subtrees of `core_clk` on the extracted routes, each kept only when it lowers the spread (`final.odb`) |
| `make finish views` | GDS with seal ring and fill, and the hand-off views: LEF, Liberty, SPEF at slow, typical and fast, netlist, chain order, SDC of both modes, lane report |
| `make check-views` | every view read back by OpenROAD, OpenSTA and KLayout |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/xcorr_chip.toml --record` and the project's own checks |
| `make check-outline` | the frozen outline's utilization on the floorplan |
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
not have, took 26 min in run N (one round).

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

## Release 1.0

Release 1.0 is recorded and is **not signed off**. Its build was run D's
(route stage D2 at commit `15d8f6e`): SIGNOFF FAIL, and `--release` SIGNOFF
FAIL (`runs/signoff/d2_report.txt`, `d2_release.txt`). The current design's
last build is run Q's, at commit `437acf3`, whose rtl/ is that of the
release and whose flow/ and constraints/ carry the fixes since, the clock
skew stage among them:

* `make signoff` (Q): SIGNOFF PASS, 29 checks pass. Own checks: views,
  clock_report, tm2_spacing, scan_shift, xstate_synth and xstate_final
  pass; utilization fails, a listed miss (`runs/signoff/q_checks.txt`).
* `signoff run signoff/xcorr_chip.toml --release` on the same build:
  SIGNOFF PASS (`runs/signoff/q_release.txt`).
* Figures: the table above; the reports are in `runs/signoff/` (Q; M
  before the skew stage, N the skew stage on M's stages).

No new release is recorded from Q: the design is not signed off while the
utilization check fails.

## Open items

* The ECO's long-wire round gave different routes in one session with the
  repair rounds (run I: 4,780 of 7,709 changed nets unrouted, -0.308 ns,
  the antenna round stalled) than from the saved database (5,272, +0.120 ns,
  clean); the two-stage ECO avoids this but its cause was not read.
* `core_clk` skew: met by the clock skew stage (0.459 ns at slow in Q and N,
  from 0.713 ns on M's final layout; X28 and N in `runs/closure.rst`). The
  stage has run once in the flow, on M's layout, and one round sufficed.
  A second round by hand with a narrower window (X32) read 0.619 ns, since
  sizing up a whole tail brought its gate's registers 0.36 ns earlier than
  the timer had it; the stage would not keep such a round, but rounds after
  the first are not sure to gain. The sign-off command's own
  `clock_skew_ns` figure, which is not one of the locked bars, reads
  0.861 ns on N (0.990 on M); what it measures was not read. The project's
  clock report measures what the specification states: the spread of late
  arrivals at slow over every register and SRAM clock pin. The earlier skew
  step inside the ECO's mending rounds (X24 to X27) stays on the branch
  `skew-mending` and is superseded.
* Routed utilization 57.51% (Q and N; M and K 57.50%) against the own check's
  52% +/- 3, a listed miss after three attempts. The scan netlist fills
  52.77% of the fixed outline; placement repair (mostly buffers for the
  library's fanout limit of 8) adds 1.65 points, the clock trees 1.55, hold
  repair 0.57 and the ECO's long-wire buffers 0.72 (`runs/closure.rst`,
  "Utilization by stage", from `scripts/utilization_classes.py`). Placement
  without the timing-driven repair's buffers (X29) added 0.21 points,
  `sg13g2_buf_4` for the long-wire buffers (X30) gave back 0.28 points
  before routing, and area recovery at placement (X31) 0.10 points.
* Hold at fast is met by 0.030 ns at Q's sign-off (0.020 ns at M's); the
  margin is thin.
* The own ECO stage repairs hold in the functional session with `scan_en`
  free; the shift mode's other hold checks are timed only at sign-off,
  because the multi-mode timer here crashed on a shift-mode path.
* Placement guides for the normalizer and the host's units were tried and
  dropped (runs X2 and X3): the placer fails on regions on this floorplan
  (GPL-0305), and regions made after it cost 12 ns of setup.
* The bench's 40 ns bound on `spi_miso` after a falling `spi_sclk` is
  checked on the RTL only; timing from the pin has not been shown (design
  review row 28).
* The kit's extra DRC rule sets are not run: two of them ran flat for over
  two hours without finishing.
* Antenna diodes beside the SRAMs' inputs, which the kit's own deck and the
  sign-off do not see, were not placed or checked with a stricter deck.
* Three mutants of 30 survive the design's own bench, which is what a
  release counts. The scan-enable run of the extra bench catches one of
  them, so two survive every bench; `tb/README.rst` gives the reasoning for
  each.
