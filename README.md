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

![Routed and filled layout of run F](runs/signoff/layout.png)

**Status: not signed off.** The last run that reached the sign-off is run F
(`make signoff` from a clean clone on 8 threads; every stage's inputs are
those of commit `6bd93b5`): SIGNOFF OPEN, 26 checks pass (DRC, LVS, antenna,
grid and IR drop among them; in the slack check, hold and removal pass in
both modes at every corner), and three stay open under rows of
`signoff/pending`: routed setup (-0.650 ns at slow on 16 of 20,588
endpoints, through frame control's step counter), slew and capacitance
limits (16 and 17 pins at slow) and clock pin slew at typical (206.1 ps on
16 pins). `signoff run --release` on the same build: SIGNOFF FAIL on the
same three. Of the own checks, views, TM2.bR spacing, scan shift and both
four-state checks pass; the clock report misses `core_clk` skew (0.800 ns)
and insertion (3.615 ns) at slow, and routed utilization is 56.98% against
52% +/- 3.

Since F the flow maps frame control's and the delay model's carry chains to
a prefix tree, repairs setup on global routes without buffering, and its ECO
repairs setup with a 0.3 ns margin and ends with rounds that mend clock pin
slew, slew and capacitance limits and hold on the extracted routes
(`runs/closure.rst`, runs X19, M1, M2, G, X20). With them the routed layout
read -0.229 ns at slow before the ECO (F's flow: -0.830 ns), and the ECO's
second round +0.305 ns at slow on its extracted routes, with hold at fast
-0.004 ns left to the mending rounds (runs X20 and H). Run H, `make signoff`
from a clean clone of commit `bf98991` on 8 threads, was in the ECO's first
antenna round when these records were written: its detailed routing of the
changed nets went from about 5,000 violations to 140 in eight passes of up
to 4 minutes each, shorts and spacing on Metal4 and TopMetal1, and had not
converged (G and X20 stalled there the same way). H's sign-off is not part
of these records. See [Open items](#open-items).

## Targets against results

| target | specification | result | run |
|---|---|---|---|
| core clock | 8.51 ns (117.5 MHz) at slow, 1.08 V, 125 C | setup -0.650 ns on 16 of 20,588 endpoints, 5.819 ns in all, routed and extracted (missed); -0.773 ns after placement | F |
| hold, both corners | 0 ns or more | +0.0005 ns at fast, both modes (met); removal met in both modes | F |
| lane clocks | 10 ns, positive window at both corners | setup 0.431 to 0.543 ns, hold 0.673 to 0.733 ns at slow; setup 1.869 to 1.898 ns, hold 0.271 to 0.282 ns at fast | F |
| lane data-bit spread | 0.6 ns at both corners | 0.300 to 0.392 ns slow, 0.302 to 0.330 ns fast on the gate's arcs (met); 0.94 to 1.08 ns slow on the timer's worst arcs (not judged) | F |
| core clock skew and insertion | 0.6 ns / 3.5 ns | 0.800 ns / 3.615 ns slow (both missed), 0.536 ns / 1.723 ns fast, final layout; 0.294 ns / 3.466 ns at the tree stage | F |
| lane clock skew and insertion | 0.5 ns / 3.5 ns | 0.057 to 0.110 ns / 1.004 ns at slow | F |
| sustained rate, slowest lane | at least 99.99 samples per µs | 100.000 | bench `workload` |
| samples dropped | 0 | 0 | bench `workload` |
| lane pin to lag-0 accumulator | at most 20 core cycles, equal on all channels | 17.2 to 18.1, equal | bench `latency` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30) by the design's own bench, 100% in control | F |
| coverage | 90% of lines and branches | 100%, 100% (3 points excluded with reasons) | F |
| core utilization | 52% at the frozen outline | 52.76% of the scan netlist (outline check); 56.98% routed (missed the 3-point tolerance) | F |
| DRC | clean | 3 of 3 items pass with the metal fill; the kit's extra rule sets not run | F |
| LVS | clean | 26 of 26 items pass | F |
| antenna | clean | pass (0 nets) | F |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass | F |
| scan shift, four-state reset | every chain, no unknown control output | pass (3 chains, 512 bits each, 0 mismatches); four-state pass on the synthesized and final netlists | F |
| static IR drop | 3% per rail | 0.62% on VDD, 0.51% on VSS; power 65.8 mW | F |
| RTL against the final netlist | proved equal | rtl 7 of 7, equiv 6 of 6, gatesim 24 of 24 | F |

Every figure marked F comes from run F's `make signoff`, whose stage inputs
are those of commit `6bd93b5`; the bench figures come from its sign-off's
bench check. The run table and the records of each run are in
[runs/](runs/README.rst), and the verdicts and report excerpts of R5, R6, D2
and F are in `runs/signoff/`.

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
| `make eco` | the ECO on extracted parasitics and the reroute, in two stages: repair rounds (`eco_repair.odb`, also `make eco-repair`), then long-wire buffering, antenna repair and mending from that database (`final.odb`) |
| `make finish views` | GDS with seal ring and fill, and the hand-off views: LEF, Liberty, SPEF at slow, typical and fast, netlist, chain order, SDC of both modes, lane report |
| `make check-views` | every view read back by OpenROAD, OpenSTA and KLayout |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/xcorr_chip.toml --record` and the project's own checks |
| `make check-outline` | the frozen outline's utilization on the floorplan |
| `make picture` | a picture of the final GDS |

`make ci` (through `.ci/run`) from a clean clone with an empty `HOME` took
987 s at commit `6e27baa`, against an aim of 20 minutes. `build/` holds every result
and can be a link to a cache folder. Each stage
reruns only when the content of its inputs changes. From a clean checkout on
8 threads, run F's stages took: synthesis 41 s, placement 32 min, clock tree
18 min, routing 54 min, ECO 59 min, fill and views about 6 min, and the
sign-off run with the own checks about 47 min (13,015 s in all).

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
last build is run F's, at commit `6bd93b5`, whose rtl/ is that of the release
and whose flow/ and constraints/ carry the fixes since:

* `make signoff` (F): SIGNOFF OPEN, 26 checks pass; slack (setup), clocks
  (clock pin slew at typical) and electrical stay open under pending rows.
  Own checks: views, tm2_spacing, scan_shift, xstate_synth and xstate_final
  pass; clock_report and utilization fail (`runs/signoff/f_checks.txt`).
* `signoff run signoff/xcorr_chip.toml --release` on the same build:
  SIGNOFF FAIL, 27 checks pass; slack, clocks and electrical fail, since a
  release takes no pending row (`runs/signoff/f_release.txt`).
* Figures: the table above; the reports are in `runs/signoff/` (F).

Neither is signed off, because of the open items below, each with its reason.

## Open items

* The ECO's antenna rounds: on the layouts of runs G, X20 and H the first
  round's detailed routing (about 220 nets, 436 to 443 diodes, some
  legalized 164 um from their pins) stalled at 84 to 366 violations, shorts
  and spacing on Metal4 and TopMetal1, where F's had reached 0 in six
  passes. Updating the global routes of the diodes' nets before the
  detailed routing (the antenna repair had already left those 217 nets
  without wires) took X20 from 366 to about 120 violations after ten
  passes, still not 0. All of the last 179 violations lie in the channel
  between the central banks (x 1,200 to 1,500 um, y 950 to 1,800 um), on
  the normalizer's write data and frame control's status copies, wires
  over 1 mm long that the antenna round takes off and that the filled
  channel cannot take back (run X21). This stops the current flow before
  its sign-off. Buffering every wire over 600 um in the ECO (X22) left 209
  of the 215 antenna nets but let the antenna round route to 0 violations
  (1,090 s), at 0.185 ns of setup; it is not in the flow yet.
* Setup: -0.650 ns at slow on 16 endpoints in the last sign-off (F), through
  frame control's 48-bit step counter, a ripple chain. Frame control and
  the delay model are now on the prefix map: the routed layout reads
  -0.229 ns before the ECO, and the ECO's second round +0.305 ns at slow
  (X20, H), but no run with them has reached the sign-off.
* `core_clk` skew 0.800 ns and insertion 3.615 ns at slow on the final
  layout (targets 0.6 and 3.5 ns; 0.536 and 1.723 ns at fast, met). The
  clock nets are routed first, globally and in detail, which removed the
  global router's detours (X6 to X9), but the signal wires routed beside
  them at minimum spacing add 0.3 to 0.7 ns (0.519 ns and 2.988 ns on the
  clock wires alone). Three spacing-rule attempts did not route: every clock
  net (D1, the incremental route after repair looped with GRT-0273; X10, the
  first detailed pass three times slower with twice the violations) and the
  908 trunk nets only (X12, GRT-0232 in antenna repair's incremental route).
  The tree stage's 0.294 ns and 3.466 ns do not predict the routed figures.
* Slew and capacitance: 16 and 17 pins over at slow (F). `repair_design`
  judges a net on its Steiner tree and counted as repaired nets that the
  extraction read over their limits. The ECO's electrical mending (size the
  driver up, or buffer it) cleared every core pin on F's final routes,
  routed and extracted (M2); no sign-off has judged it yet.
* Clock pin slew up to 206.1 ps at typical on 16 pins (F): leaf buffers of
  the delay model's gated clocks 300 to 360 um from their registers. The
  ECO's clock mending (a buffer at each group of such pins) took the worst
  `core_clk` register clock pin from 0.252 to 0.161 ns at slow on F's final
  routes (M2, about 0.13 ns at typical); no sign-off has judged it yet.
* Routed utilization 56.98% against the own check's 52% +/- 3: repair,
  hold and delay cells and antenna diodes add about 4 points to the
  outline check's 52.76% of the scan netlist.
* Hold at fast is met by 0.5 ps at sign-off (F), after one delay cell on
  each of the 4 endpoints that the hold repair left short; the margin is
  that thin. The mending now takes endpoints under 0.01 ns and repeats on
  the new routes (M2 showed a mended round leaving one endpoint 6 ps short
  once routed).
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
