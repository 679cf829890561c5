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

![Routed layout of run R6](runs/signoff/layout.png)

**Status: not signed off.** The last complete sign-off is R6 (R5's layout
at commit `ae2d674` with its nets renamed): 24 checks pass, and routed setup
(-1.81 ns), hold (-0.29 ns), electrical limits, clock slew, one antenna net
and metal density fail. Since then the RTL has three changes after freeze
(bank request registers, the pairs' fold status copies, an always-driven
`spi_miso`), the metal fill reaches every density rule (run F2), the flow
reads wire RC fitted to extraction, routes clock nets first and opens
TopMetal1, the ECO reroutes only the nets it changes and repairs hold on its
final routes, and the lane spread is judged on the arcs the rise-only gate
takes. Run C (`make signoff` from a clean checkout) took all of it through
placement, the clock tree and repair on global routes, and stopped in
detailed routing (DRT-0352, guides left congested over the SRAMs; see
`runs/closure.rst`), so the table below still gives R6's sign-off figures.
Every miss of R6 is a row in `signoff/pending`; see [Open items](#open-items).

## Targets against results

| target | specification | result | run |
|---|---|---|---|
| core clock | 8.51 ns (117.5 MHz) at slow, 1.08 V, 125 C | setup -1.808 ns on 34 of 18,556 endpoints, 10.47 ns in all, routed and extracted (missed); -0.043 ns after placement | R6, R5 |
| hold, both corners | 0 ns or more | -0.290 ns slow, -0.202 ns fast on 18 to 39 endpoints; shift-mode removal -0.68 ns at slow from `rst_n` (missed) | R6 |
| lane clocks | 10 ns, positive window at both corners | setup 0.46 to 1.12 ns, hold 0.19 to 0.34 ns at slow; hold 0.06 to 0.10 ns at fast | R5 |
| lane data-bit spread | 0.6 ns at both corners | 0.94 to 1.52 ns slow, 0.57 to 0.82 ns fast on the timer's worst arcs (missed); 0.27 to 0.87 ns slow on the gate's arcs | R5 |
| core clock skew and insertion | 0.6 ns / 3.5 ns | 0.924 ns / 3.28 ns slow (skew missed), 0.465 ns / 1.51 ns fast, routed and extracted; 0.489 ns at the tree stage | R6, R5 |
| lane clock skew and insertion | 0.5 ns / 3.5 ns | 0.05 to 0.12 ns / 0.97 ns | R5 |
| sustained rate, slowest lane | at least 99.99 samples per µs | 100.000 | bench `workload` |
| samples dropped | 0 | 0 | bench `workload` |
| lane pin to lag-0 accumulator | at most 20 core cycles, equal on all channels | 17.2 to 18.1, equal | bench `latency` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% | `signoff --only mutants` at `ae2d674` |
| coverage | 90% of lines and branches | 100%, 100% (3 points excluded with reasons) | `signoff --only coverage` at `ae2d674` |
| core utilization | 52% at the frozen outline | 51.28% of the scan netlist; 54.91% routed | R5 |
| DRC | clean | main and density rules clean, 0 markers, on R6's layout with the redrawn fill; extra rules not run | F2 |
| LVS | clean | 27 of 27 items pass (pins, ports, shorts, opens, devices) | R5, R6 |
| antenna | clean | one net at a ratio of 202.6 against 200 (missed) | R5 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass | R5 |
| scan shift, four-state reset | every chain, no unknown control output | pass on the synthesized and the final netlist (R5's final netlist did not compile) | R6 |
| static IR drop | 3% per rail | 0.46% VSS, 0.52% VDD at 56.9 mW | R6 |
| RTL against the final netlist | proved equal | rtl 7 of 7, equiv 6 of 6, gatesim 24 of 24 | R6 |

The run table and the records of each run are in [runs/](runs/README.rst),
and the verdicts and report excerpts of R5 and R6 are in `runs/signoff/`.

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
| `make eco` | the ECO on extracted parasitics and the reroute (`final.odb`) |
| `make finish views` | GDS with seal ring and fill, and the hand-off views: LEF, Liberty, SPEF at slow, typical and fast, netlist, chain order, SDC of both modes, lane report |
| `make check-views` | every view read back by OpenROAD, OpenSTA and KLayout |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/xcorr_chip.toml --record` and the project's own checks |
| `make check-outline` | the frozen outline's utilization on the floorplan |
| `make picture` | a picture of the final GDS |

`make ci` on 4 threads from a clean clone with an empty `HOME` took 749 s at
commit `529d4ad`, against an aim of 20 minutes. `build/` holds every result
and can be a link to a cache folder. Each stage
reruns only when the content of its inputs changes. From a clean checkout on
8 threads, `make signoff` took 1 h 40 min up to the sign-off run, which takes
about 45 minutes more (run R5).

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

Release 1.0 is not cut and is not signed off. A release needs a complete
`make signoff` from a clean checkout at the release commit, and then
`signoff run signoff/xcorr_chip.toml --release` on that build, and no such
run of the current design has finished: run C stopped in detailed routing
(see `runs/closure.rst`), and the last complete sign-off, R6, judged the
design before the changes after RTL freeze. The open items below are
the reasons.

## Open items

* No sign-off has run on the current design. Run C (`make signoff` from a
  clean checkout) stopped in detailed routing: the router refused guides
  still marked congested (DRT-0352) where 4 tiles of global-route overflow
  were left over the SRAMs, most likely by the antenna repair's incremental
  routing. C's figures up to repair on global routes are in
  `runs/closure.rst`; the table above gives R6's.
* Setup: after repair on global routes C leaves -0.747 ns on frame control's
  48-bit step counter (18 endpoints). Mapping frame control's carry chains to
  the prefix tree as well (run X5, placement only) moves the worst path to
  the interpolator's product at -0.501 ns after placement; it has not been
  routed and is not in the flow.
* Global routing needs TopMetal1 for vertical crossings over the SRAMs since
  the bank request registers came in, and leaves 4 tiles of overflow on
  Metal5 to the detailed router (run C). The clock nets lost their spacing
  rule for it.
* The own ECO stage repairs hold in the functional session with `scan_en`
  free; the shift mode's other hold checks are timed only at sign-off,
  because the multi-mode timer here crashed on a shift-mode path. Shift-mode
  removal from `rst_n` is met by delay cells on the reset bypass, measured so
  far only on an unextracted probe.
* `core_clk` insertion reaches 3.466 ns at the clock tree stage against 3.5,
  so routing may take it over. Skew is 0.294 ns there against 0.6.
* Placement guides for the normalizer and the host's units were tried and
  dropped (runs X2 and X3): the placer fails on regions on this floorplan
  (GPL-0305), and regions made after it cost 12 ns of setup.
* The bench's 40 ns bound on `spi_miso` after a falling `spi_sclk` is
  checked on the RTL only; timing from the pin has not been shown (design
  review row 28).
* The kit's extra DRC rule sets are not run: two of them ran flat for over
  two hours without finishing.
* Three mutants of 30 survive the design's own bench, which is what a
  release counts. The scan-enable run of the extra bench catches one of
  them, so two survive every bench; `tb/README.rst` gives the reasoning for
  each.
