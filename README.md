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

![Routed and filled layout of run K (make picture on its final GDS)](runs/signoff/layout.png)

**Status: not signed off.** The last run that reached the sign-off from a
clean checkout is run F (`make signoff` on 8 threads; every stage's inputs
are those of commit `6bd93b5`): SIGNOFF OPEN, 26 checks pass, and routed
setup (-0.650 ns at slow), slew and capacitance limits and clock pin slew
at typical stay open under pending rows; the clock report misses `core_clk`
skew (0.800 ns) and insertion (3.615 ns) at slow, and routed utilization is
56.98% against 52% +/- 3.

Since F the flow maps frame control's and the delay model's carry chains to
a prefix tree, repairs setup on global routes without buffering, and its ECO
repairs setup with a 0.3 ns margin, buffers every wire over 600 um before
the antenna repair, and ends with rounds that mend clock pin slew, slew and
capacitance limits and hold on the extracted routes; it runs as two stages,
the second from the database that the first saves (`runs/closure.rst`, runs
X19 to X23, G, H, I). Run X23, the ECO's second part on the database saved
after the repair rounds of X20 (not a clean run), reached the sign-off:
every check passed apart from three pending rows under which nothing failed
any more (setup +0.235 ns at slow, hold +0.020 ns at fast, clock pin slew
104.7 ps at typical, DRC 0, LVS 26 of 26, antenna 0;
`runs/signoff/x23_report.txt`); the own clock report still misses `core_clk`
skew (0.713 ns at slow, insertion 3.435 ns met), and utilization is 57.50%.
Those rows are removed from `signoff/pending`. Run K, `make signoff` on 8
threads at commit `4e85b92` with its stages before the ECO taken from run
I's clean build, ended its ECO with X23's figures to the picosecond (setup
+0.235 ns at slow, hold +0.020 ns at fast, only the five board-facing pad
pins over their slew and capacitance limits; 6,789 s) and was in its
sign-off step when these records were written; its verdict is not part of
them. See [Open items](#open-items).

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
987 s at commit `6e27baa` and 1,300 s at commit `4e85b92` (beside an
8-thread ECO run), against an aim of 20 minutes. `build/` holds every result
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

* No clean run of the current flow has reached the sign-off in these
  records. Its ECO fixes were judged on X23 (the ECO's second part from a
  saved database): the first antenna round, which stalled at 84 to 366
  violations on the layouts of G, X20, H and I (all of the last ones in the
  channel between the central banks, on bus wires over 1 mm, X21), routed
  to 0 once every wire over 600 um was buffered (X22, X23). In one session
  with the repair rounds the same long-wire round read -0.308 ns and the
  antenna round stalled again (I); the ECO therefore runs as two stages.
* `core_clk` skew 0.713 ns at slow on X23's final layout (target 0.6 ns;
  insertion 3.435 ns, met; F: 0.800 and 3.615 ns). The latest sink, bank
  p03's `normalizer_pending_data[16]` register, sits behind a register-tree
  branch whose buf_8 drives 0.332 pF (`clkbuf_7_48_0`, 0.31 ns, slew
  0.25 ns) and a leaf 0.415 ns later, as in F's heavy branch nets. The
  clock nets are routed first, globally and in detail, which removed the
  global router's detours (X6 to X9), but the signal wires routed beside
  them at minimum spacing add 0.3 to 0.7 ns (F: 0.519 ns and 2.988 ns on
  the clock wires alone). Three spacing-rule attempts did not route: every
  clock net (D1, GRT-0273; X10, the first detailed pass three times slower
  with twice the violations) and the 908 trunk nets only (X12, GRT-0232).
  Splitting the heavy branch nets in the tree stage has not been tried.
* Routed utilization 57.50% (X23) against the own check's 52% +/- 3:
  repair, long-wire buffers, hold and delay cells and antenna diodes add
  about 5 points to the outline check's 52.76% of the scan netlist. No
  attempt to lower it has been made.
* Hold at fast is met by 0.020 ns at X23's sign-off, after the mending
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
