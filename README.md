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

![Routed and filled layout of run M (make picture's script on its final GDS)](runs/signoff/layout.png)

**Status: SIGNOFF PASS from the sign-off command; two own checks fail.**
Run M (`make signoff` on 8 threads in a clean clone of commit `efca604`,
`build/` linked to an empty cache folder): `signoff run --record` SIGNOFF
PASS, 29 checks pass (setup +0.235 ns at slow, hold +0.020 ns at fast in
both modes, clock pin slew 104.7 ps at typical, every core pin within its
slew and capacitance limits, DRC 3 of 3, LVS 26 of 26, antenna 0), and
`signoff run --release` on the same build SIGNOFF PASS, 30 checks
(`runs/signoff/m_report.txt`, `m_release.txt`). Of the own checks, views,
TM2.bR spacing, scan shift and both four-state checks pass; the clock
report misses `core_clk` skew (0.713 ns at slow against 0.6; insertion
3.435 ns, met) and routed utilization is 57.50% against 52% +/- 3
(`runs/signoff/m_checks.txt`), so `make signoff` ends with "not signed
off". Every stage of M gave run K's figures to the picosecond.

The fixes since run F (SIGNOFF OPEN: setup -0.650 ns, slew and capacitance
limits, clock pin slew) are in `runs/closure.rst`: frame control's and the
delay model's carry chains on a prefix tree, setup repair on global routes
without buffering, and an ECO in two stages that repairs setup with a 0.3 ns
margin, buffers every wire over 600 um before the antenna repair (which had
stalled on four layouts before), and mends clock pin slew, the electrical
limits and hold on the extracted routes (runs X19 to X23, G, H, I, K, M). See
[Open items](#open-items).

## Targets against results

| target | specification | result | run |
|---|---|---|---|
| core clock | 8.51 ns (117.5 MHz) at slow, 1.08 V, 125 C | setup +0.235 ns at slow, routed and extracted (met); F: -0.650 ns | M |
| hold, both corners | 0 ns or more | +0.020 ns at fast (met), both modes; removal met in both modes | M |
| lane clocks | 10 ns, positive window at both corners | setup 0.414 to 0.529 ns, hold 0.635 to 0.747 ns at slow; setup 1.857 to 1.897 ns, hold 0.261 to 0.298 ns at fast | M |
| lane data-bit spread | 0.6 ns at both corners | 0.318 to 0.412 ns slow, 0.307 to 0.336 ns fast on the gate's arcs (met); 0.967 to 1.131 ns slow on the timer's worst arcs (not judged) | M |
| core clock skew and insertion | 0.6 ns / 3.5 ns | 0.713 ns / 3.435 ns slow (skew missed, insertion met), 0.394 ns / 1.589 ns fast, final layout | M |
| lane clock skew and insertion | 0.5 ns / 3.5 ns | 0.059 to 0.087 ns / 0.989 ns at slow | M |
| clock pin slew | 150 ps at typical | 104.7 ps (met); F: 206.1 ps | M |
| slew and capacitance limits | the library's and the SDC's | met on every core pin; the five board-facing pad pins are held to their tables' range | M |
| sustained rate, slowest lane | at least 99.99 samples per µs | 100.000 | bench `workload` |
| samples dropped | 0 | 0 | bench `workload` |
| lane pin to lag-0 accumulator | at most 20 core cycles, equal on all channels | 17.2 to 18.1, equal | bench `latency` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30) by the design's own bench, 93.3% (28 of 30) with the extra bench, 100% in control | M |
| coverage | 90% of lines and branches | 100%, 100% (3 points excluded with reasons) | M |
| core utilization | 52% at the frozen outline | 52.76% of the scan netlist (outline check); 57.50% routed (misses the own check's 3-point tolerance) | M |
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
The run table and the records of each run are in
[runs/](runs/README.rst), and the verdicts and report excerpts of R5, R6,
D2, F, X23, K and M are in `runs/signoff/`.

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
8-thread ECO run), 882 s at commit `ddfeaea` and 958 s at commit
`0de0aec`, against an aim of 20 minutes. `build/` holds every result
and can be a link to a cache folder. Each stage
reruns only when the content of its inputs changes. From a clean checkout on
8 threads, run M's stages took: synthesis 61 s, placement 10 min, clock tree
8 min, routing 38 min, the ECO's two stages 27 and 122 min, fill and views
about 5 min, and the sign-off run with the own checks about 53 min
(16,014 s in all, beside 4-thread runs).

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
last build is run M's, at commit `efca604`, whose rtl/ is that of the
release and whose flow/ and constraints/ carry the fixes since:

* `make signoff` (M): SIGNOFF PASS, 29 checks pass. Own checks: views,
  tm2_spacing, scan_shift, xstate_synth and xstate_final pass; clock_report
  (core_clk skew) and utilization fail (`runs/signoff/m_checks.txt`).
* `signoff run signoff/xcorr_chip.toml --release` on the same build:
  SIGNOFF PASS, 30 checks pass (`runs/signoff/m_release.txt`).
* Figures: the table above; the reports are in `runs/signoff/` (M).

No new release is recorded from M, since two own checks fail (open items
below).

## Open items

* The ECO's long-wire round gave different routes in one session with the
  repair rounds (run I: 4,780 of 7,709 changed nets unrouted, -0.308 ns,
  the antenna round stalled) than from the saved database (5,272, +0.120 ns,
  clean); the two-stage ECO avoids this but its cause was not read.
* `core_clk` skew 0.713 ns at slow on M's, K's and X23's final layouts
  (target 0.6 ns; insertion 3.435 ns, met; F: 0.800 and 3.615 ns), a listed
  miss in `signoff/pending`. All of the spread lies within the main register
  tree: the latest sinks sit behind branch buffers (buf_8) driving 0.33 pF
  (`clkbuf_7_48_0`, whose leaves' inputs come 0.19 ns after its output) and
  on pair p23's gated tree, the earliest under two of the four quadrant
  buffers (`clkbuf_2_2_0`, `clkbuf_2_3_0`). The
  clock nets are routed first, globally and in detail, which removed the
  global router's detours (X6 to X9), but the signal wires routed beside
  them at minimum spacing add 0.3 to 0.7 ns (F: 0.519 ns and 2.988 ns on
  the clock wires alone). Three spacing-rule attempts did not route: every
  clock net (D1, GRT-0273; X10, the first detailed pass three times slower
  with twice the violations) and the 908 trunk nets only (X12, GRT-0232).
  Four versions of a skew step in the ECO's mending rounds, which sizes up
  buffers above late subtrees and puts buffers ahead of early ones on the
  extracted arrivals, ran from K's final layout (X24 to X27 in
  `runs/closure.rst`): 0.634 ns after three rounds, then 0.634, 0.616 and
  0.630 ns after one round, and no convergence under 0.6 ns (the second
  rounds of X26 and X27 read 0.653 and 0.648 ns: a buffer ahead of a branch
  buffer delays 0.10 to 0.18 ns, far more than ahead of a leaf). The step is kept on the branch
  `skew-mending`, not in the flow that M signed off.
* Routed utilization 57.50% (M, K) against the own check's 52% +/- 3. The
  scan netlist fills 52.77% of the fixed outline; timing-driven
  placement's fanout repair (the library's limit of 8) and other placement
  repair add 1.65 points, the clock trees 1.55, hold repair 0.57 and the
  ECO's long-wire buffers 0.72 (`runs/closure.rst`, "Utilization by stage",
  from `scripts/utilization_classes.py`). No attempt to lower it has been
  run; the steps that could give some back do not reach 55%.
* Hold at fast is met by 0.020 ns at M's sign-off, after the mending
  round's five delay cells; the margin is thin.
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
