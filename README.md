# bandaisan-xcorr

bandaisan-xcorr is a four-channel intensity interferometry correlator chip on
IHP SG13G2. Four digitizers forward 8-bit photocurrent samples and a
one-second marker at 100 MS/s on their own clocks. The chip aligns the four
streams on the marker, removes each channel's running mean, delays each
channel by a host-loaded geometric-delay model with a 16-phase interpolator,
and correlates the six telescope pairs over six lags at 117.5 MHz. Lag sums
build up in one SRAM bank per pair, are normalized by the product of the
pair's channel means at each frame end, and are read over SPI. The chip is
hardened flat as `xcorr_chip`, with its pad ring, ten SRAMs and about 46,000
cells before scan.

![Placed layout](runs/place.png)

**Status: not signed off.** The RTL, testbench, reference model, constraints
and the flow through placement are in place, placement meets its timing
target, and the functional sign-off groups pass. The first clock tree and
routing ran, but clock skew and routed timing miss, and the full sign-off run
has not completed; see [Open items](#open-items).

## Targets against results

| target | specification | result | run |
|---|---|---|---|
| core clock | 8.51 ns (117.5 MHz) at slow, 1.08 V, 125 C | WNS -0.377 ns after placement (target -0.43); -2.62 ns at global route with the first clock tree | P7, R3 |
| lane clocks | 10 ns | WNS +0.323 ns after placement | P7 |
| sustained rate, slowest lane | at least 99.99 samples per µs | 100.000 | bench `workload` |
| samples dropped | 0 | 0 | bench `workload` |
| lane pin to lag-0 accumulator | at most 20 core cycles, equal on all channels | 17.2 to 18.1, equal | bench `latency` |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 100% | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.3%, 98.7% | `signoff --only coverage` |
| core utilization | 52% | 52.5% at the floorplan, 54.0% after placement repair, 55.98% routed (missed) | P7, R3 |
| lane window, slow / fast | positive setup and hold | 0.69 to 0.81 / 1.94 to 1.98 ns routed and extracted, setup and hold positive on every lane | R3 |
| lane data-bit spread | 0.6 ns at both corners | 1.44 to 1.56 ns slow, 0.80 to 0.83 ns fast routed on the timer's worst arcs (missed); 0.22 to 0.31 ns at placement on the gate's arcs | R3, P7 |
| clock skew and insertion | core 0.6 / 3.5 ns, lanes 0.5 / 3.5 ns | core 1.75 / 3.68 ns slow (missed), 0.77 / 1.60 ns fast; lanes 0.07 to 0.16 / 1.00 ns, routed and extracted | R3 |
| static IR drop | 3% per rail | not measured | |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass on the filled GDS | R3 |
| scan shift, four-state reset | every chain, no unknown control output | pass on the routed netlist | R3 |
| DRC, LVS | clean | not run; the detailed router reports 0 violations | R3 |

Figures come from commit e537280 (P7) and from the runs that the table names. The run table and the records of each
run are in [runs/](runs/README.rst); the checks on the routed layout are in
`runs/route/checks.txt`.

## Requirements

The project needs the tools installed on an IHP SG13G2 design machine:
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off and is not part of
this repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with pad ring and SRAMs, power grid, scan replacement and placement |
| `make route` | clock trees, routing and ECO on the placed database |
| `make finish views` | GDS with seal ring and fill, and the hand-off views |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/xcorr_chip.toml` and the project's own checks |

`build/` holds every result and can be a link to a cache folder. Each stage
reruns only when the content of its inputs changes.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | behaviour, numbers for verification, clocking, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, SPI, registers, shared resources |
| [doc/design_review.rst](doc/design_review.rst) | review findings with fixes and covering tests |
| [doc/flow.rst](doc/flow.rst) | the physical flow |
| [doc/signoff.rst](doc/signoff.rst) | `make signoff` and the project's own checks |
| [tb/README.rst](tb/README.rst) | the testbench runs |

## Open items

* The chip has been routed once (run R3, 0 detailed-router violations), but
  the ECO stage, the full `signoff run` and `make signoff` have not run. The
  timing figures after placement are from global routing.
* The first `core_clk` tree has 1.48 ns of skew against 0.6 ns, and setup at
  global route misses by 2.62 ns, with hold misses of -0.49 ns (slow) and
  -0.56 ns (fast) on the routed database.
* The lane data-bit spread is measured on the arcs that the rise-only AND gate
  takes (a fall follows the first falling input). The timer's own worst arcs
  also time a fall through the delay cell and read 0.86 to 1.56 ns. After the
  first tree the spread misses at the slow corner on either measure.
* Static IR drop, DRC, LVS, antenna and power have not run.
* The testbench compares every word of the first valid frame and of invalid
  frames, and one rotating pair of each later frame, to stay inside the
  40-second budget (`+compare_full` compares everything).
* Four mutants of 30 survive: a delay-model rate saturation that reasoning
  shows changes no output but that the proof did not settle, a lost reset on
  an interpolator weight register that is reloaded in every cycle, a lane reset
  synchronizer stage that is never reset (its effect is discarded while the
  aligner seeks), and a clock gate's scan enable stuck at 0 (functional runs
  hold `scan_en` low). The check passes at 26 of 30, on the bar.
* No run drives `scan_en` high in the testbench; the scan shift simulation of
  the final netlist (`scripts/scan_shift_sim.sh`) has run only on a globally
  placed netlist.
