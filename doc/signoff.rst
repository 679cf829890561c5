Finishing and sign-off
======================

The final database of ``xcorr_chip`` (``build/xcorr_chip/final.odb``) is
finished into a GDS with seal ring and fill, written out as hand-off
views, and then judged by the machine's ``signoff`` command and by the
project's own checks. The rules are in ``flow/finish.mk`` and
``flow/checks.mk``, which the ``Makefile`` includes.

Running it
----------

``make signoff`` rebuilds every stage from synthesis to the final database,
streams the GDS, writes the views, runs
``signoff run signoff/xcorr_chip.toml --record --out build/signoff/xcorr_chip``
and then ``make checks``. ``--record`` writes the run's main figures to
``runs/signoff.csv``, which is committed after a run that moves them, so that
later runs are held to within 2% of them. It ends with a summary of the sign-off verdict and of
each own check, and exits with an error unless the verdict is
``SIGNOFF PASS`` and every own check passes. The whole run takes hours, so
start it in the background. The sign-off's log is
``build/xcorr_chip/logs/signoff.log`` and its reports are in
``build/signoff/xcorr_chip/``.

You can also run the parts alone:

=================  ==========================================================
target             result
=================  ==========================================================
``make finish``    ``final.gds`` with seal ring and fill
``make views``     the hand-off views in ``build/xcorr_chip/views/``
``make checks``    every own check below on the final layout, with a summary
``make check-X``   one own check, for example ``make check-tm2_spacing``
=================  ==========================================================

The kit's extra DRC rule sets are left out (``extra_rules = false`` in
``signoff/xcorr_chip.toml``). They run flat on one thread, and on the full
chip the front-end and latch-up sets had not finished after two hours (run
S0), while the other four finished without a marker. A release of a design
over 10,000 cells leaves them out as well. The kit's main rules and its
density rules are run.

Finishing
---------

The GDS is streamed by KLayout from a DEF that is written from ``final.odb``
(``views/xcorr_chip.def``), so that it holds exactly the database. The stream
reads a run-time copy of the platform's technology file in
``build/xcorr_chip/klayout/``. Every LEF is named to the reader, so the fixed
vias are drawn wherever the DEF lies. The cell abstracts are then replaced by
the PDK's layouts of the standard cells, I/O cells, SRAMs and the platform's
bond pad. A cell left without a layout stops the stream, except the SRAMs'
empty bit-cell edge, corner and tap cells.

The seal ring is drawn by the PDK's ``sealring.py`` to the die's outline and
its shapes are copied into the top cell ``xcorr_chip``, since nothing may wrap
the design. The flow's GDS has its pin shapes on the drawing datatype as well
as on the pin datatype, so no pin copy is needed before DRC.

Fill is the project's own (``flow/finish_fill.py``), placed inside the seal
ring as arrays of small fill cells under the top cell:

==================  =====================  ===================================
layers              pattern                clearance
==================  =====================  ===================================
Activ and GatPoly   3.7 um Activ square    1.5 um from every cell outline
                    in 4.14 um GatPoly
                    columns, on a
                    5 um raster
Metal1 to Metal5    2.5 um squares on      0.67 um or more from drawn metal
                    Metal1 and Metal2,     of the same layer, clear of pads,
                    2 um on the others,    and clear of SRAMs up to Metal4
                    on a 3 um raster
Metal2 to Metal5    free area left in      0.45 um from drawn metal and from
                    the core, cut on a     the squares, with the same
                    5 um pitch by 0.5 um   keep-outs
                    lanes, pieces 1 to
                    4.5 um wide
TopMetal1 and 2     5 by 10 um, 3.05 um    3 um from drawn metal, clear of
                    gaps                   pads
==================  =====================  ===================================

The squares alone leave the routed core short of the density floors, because
few 3 um cells fit between the routes. The core's remaining free area on
Metal2 to Metal5 is therefore filled as well: it is cut into 5 um cells by the
lanes and opened by 1 um, so that every piece meets the fill width rules
(1 um at least, 5 um at most). A piece that is still narrower than 1 um where
two parts meet at a corner, or closer than 0.42 um to another piece, is
dropped. Metal1 meets its rules with the squares alone. The free area is
worked out in 400 um tiles on ``THREADS`` threads, and the tile
edges run down the lanes, so that no piece is cut by a tile.

The kit's density deck gives these global densities on R6's layout with this
fill (run F2 of the metal fill runs). It marks no 800 um window under or over
its limits on any layer.

==========  ==========  ==========
layer       density     rule
==========  ==========  ==========
Activ       38.49%      35 to 55%
GatPoly     21.27%      15% or more
Metal1      39.43%      35 to 60%
Metal2      38.53%      35 to 60%
Metal3      49.10%      35 to 60%
Metal4      52.00%      35 to 60%
Metal5      56.51%      35 to 60%
TopMetal1   46.83%      25 to 70%
TopMetal2   38.13%      25 to 70%
==========  ==========  ==========

Metal5 is the layer closest to a ceiling, 3.5 points under 60%. A layout with
more Metal5 routing in the core can need a sparser gap fill on that layer.

The PDK's ``filler.py`` is not used. The own fill keeps the front-end fill
clear of cell outlines instead of flattening every cell's layout, which keeps
the run to a few minutes on the full die.

Hand-off views
--------------

``make views`` writes every view that integration takes from ``final.odb``,
each in an OpenROAD session of its own, and depends on ``final.gds``.

==================================  ==============================================
file in ``views/``                  content
==================================  ==============================================
``xcorr_chip_slow.spef``            parasitics extracted with the platform's
``xcorr_chip_typical.spef``         OpenRCX rules, capacitance scaled by 1.12 at
``xcorr_chip_fast.spef``            the slow corner, 1.0 at the typical corner and
                                    0.88 at the fast corner
``xcorr_chip_slow.lib``             timing model at one corner, from the func
``xcorr_chip_typical.lib``          constraints and that corner's SPEF
``xcorr_chip_fast.lib``
``xcorr_chip.lef``                  abstract
``xcorr_chip.def``                  the final database as DEF, the GDS's source
``xcorr_chip.v``                    final netlist with the scan chains
``xcorr_chip_scan_chains.txt``      order of every chain, copied from the
                                    placement stage's ``scan_chains.txt``
``xcorr_chip_func.sdc``             each mode's constraints as read on the built
``xcorr_chip_shift.sdc``            clock tree
``lane_report.txt``                 per-lane report of ``scripts/clock_report.tcl``
==================================  ==============================================

The timing models are written with a single corner loaded, because a model
written with several corners takes the slow clock-to-output at the fast corner
too. The func constraints set an input transition and no driving cell, so no
driver delay is counted into the model's arcs.

The lane report is a view even when it shows a missed target. Its rule keeps
the report when ``clock_report.tcl`` ends on missed targets and removes it on
any other failure, and ``make check-clock_report`` then judges the verdict in
``logs/clock_report.log``.

Own checks
----------

The own checks cover what the sign-off does not measure. Each prints its
progress, ends with one verdict line (``... PASS`` or ``... FAIL``) and exits
with an error on any miss, and also when it cannot run (a missing tool, file or
result, a crash or a time-out).

========================  ==========================================  ===========================
check                     what it measures                            target
========================  ==========================================  ===========================
``read_views.py``         every view read back once: LEF and Liberty  no error or warning, no
                          by OpenROAD, netlist with each corner's     wired net without
                          SPEF and each mode's SDC by OpenSTA, GDS    parasitics, ports equal,
                          by KLayout                                  GDS extent equal to die
``clock_report.tcl``      ``core_clk`` skew over every register and   skew 0.6 ns, insertion
                          SRAM clock pin, and insertion from the pad  3.5 ns
                          each lane clock's skew over its registers   skew 0.5 ns, insertion
                          and insertion from its pad                  3.5 ns
                          each lane's arrival spread over the nine    0.6 ns
                          capture D pins, both edges, on the arcs
                          that the rise-only gates take (the timer's
                          worst arcs are reported, not judged)
                          setup and hold slack from each lane's pins  0 ns or more
                          to its capture registers (func only)
``tm2_spacing.py``        TopMetal2 space beside every line wider     5 um (TM2.bR)
                          than 5 um along runs of over 50 um, fill
                          included
``scan_shift_sim.sh``     a 512-bit pattern shifted through each      no mismatch
                          chain of the final netlist
``utilization.py``        cells and macros of the scan netlist over   52% +/- 1 point
                          the frozen core, on this build's floorplan
``xstate_check.sh``       no control output unknown after reset, on   no unknown
                          ``synth.v`` and on the final netlist
``spi_timing.tcl``        ``spi_miso`` valid after the falling        40 ns each
                          ``spi_sclk`` and low after the rising
                          ``spi_cs_n``, from the pins, at slow with
                          OCV and 10 pF
``antenna_strict.py``     antenna ratios of the final GDS with a      ratio 220 (kit limit 200
                          diode counted only where it joins the gate  may be passed up to it),
                          at or below the layer                       via ratio 20
========================  ==========================================  ===========================

``read_views.py`` runs ``scripts/read_views.tcl`` in five sessions, two at a
time: OpenROAD reads the technology LEF with ``xcorr_chip.lef`` and the three
timing models, and OpenSTA reads the corner's cell Liberty, ``xcorr_chip.v``,
a mode's SDC and the corner's SPEF (func at each corner, shift at the slow
corner), then runs ``report_parasitic_annotation`` and ``report_checks``. The
check fails on a session that does not run to its end, on any line of the
tools' output marked as an error or a warning, and on any driver without
parasitics whose net has a wire. Drivers without parasitics are allowed on a
port's net, which ends on the pad cell's pad pin with no wire, and on an
output with no load. It also holds the ports of the LEF, each timing model
and the netlist equal (the netlist has no supply ports), each model at its
corner's voltage and temperature with ``irq``'s clock-to-output falling from
slow to typical to fast, every cell of the chain list in the netlist, and the
GDS to one top cell ``xcorr_chip`` with 27 drawing and fill layers and an
extent equal to the DEF's die area. Its logs are in ``checks/views/``. Run
V1 (``runs/views.rst``) shows it failing on a truncated SPEF, a wrong-corner
timing model and an unfilled GDS.

``clock_report.tcl`` runs one OpenROAD session for each corner (slow, fast)
and mode (func, shift), with the views' SPEF and the committed constraints on
the built tree. Arrivals are the late ones, with the constraints' 5% derate,
and insertion counts from the clock port, so the pad's own delay is included.
A lane clock's registers are all edge-triggered registers that it clocks,
which are its capture and FIFO-write registers. The capture registers are the lane
receiver's ``capture_data`` and ``capture_marker`` registers, found by name,
and a lane with other than nine fails the check. In shift mode the
scan enable steers every capture register to its scan input, so the report
gives spread but no window slack there. The report is written to
``views/lane_report.txt``.

``tm2_spacing.py`` reads the TopMetal2 drawing and fill layers from the PDK's
stream layer map, keeps the parts of TopMetal2 wider than 5 um, and measures
the space from them to every other TopMetal2 shape where the two run side by
side for more than 50 um. Rings and straps are included. A layout with no line
wider than 5 um fails, since the core ring is 8 um wide and its absence means
the layer was not read.

``scan_shift_sim.sh`` compiles the final netlist in Verilator with cell models
written by Yosys from the typical Liberty, the clock gate models in
``tb/scan_clock_gates.sv`` and empty SRAM shells. The testbench
``tb/scan_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1, drives all five
clock pins with one 25 MHz clock and shifts a pseudo-random pattern into each
``scan_in[i]``. Each chain's length is its count of flops in
``build/xcorr_chip/scan_chains.txt``, since a lockup latch passes its bit
within the cycle. After that many cycles, 512 bits are compared at
``scan_out[i]``.

``utilization.py`` judges the core utilization that the specification sets
(sections Floorplan and RTL freeze): the cells and macros of the scan netlist
over the frozen core, read from the ``floorplan.odb`` of the same build, within
the one point that ``make check-outline`` allows. Fill and decap cells are not
counted. ``utilization_classes.py`` then prints the final layout's utilization
and its growth over the floorplan by class (placement repair, clock trees, hold
repair, long-wire buffers, antenna diodes and so on), which are not judged.
Given ``final.odb`` of run Q in place of the floorplan, the check fails at
57.51%.

Up to run Q this check held the final layout's cells and macros to 52% +/- 3
points. That bar was the project's own and is no longer applied, because the
specification sets the utilization on the scan netlist at the freeze, and
the growth that placement repair, the clock trees, hold repair and the
long-wire buffers add (4.74 points in run Q) could only be absorbed by a
larger outline, which the freeze fixes. The closure record keeps three
attempts to reduce it (runs X29 to X31).

``spi_timing.tcl`` reads the final layout with the slow corner's SPEF from
the views, the slow Liberty, ``func.sdc`` and 5% derates, and sets 10 pF on
``spi_miso`` again. For each bound it sums five terms and prints each with the
pins it was read at: the late path from the pin to the D pin of the first
synchronizer stage, one core period plus that flop's setup time (the worst
sampling phase), two core cycles from that stage to ``spi_miso_reg`` (counted
from the RTL of ``spi_slave`` and ``sync_2ff``), the ``core_clk`` insertion at
``spi_miso_reg``, and its clock-to-output through the pad into 10 pF. The sum
counts the whole insertion at the output register and none of it at the
synchronizer, so it is an upper bound. The check fails above 40 ns, on a path
through a driver without parasitics and on any figure it cannot read. With the
bound set to 10 ns it fails on run Q's layout.

``antenna_strict.py`` makes a stricter copy of the kit's KLayout antenna deck
in its work folder at run time, as the closing notes of the sign-off command's
help give it (section ihp-sg13g2). The kit's deck counts a gate as protected
when any diode joins its net, even one that only a higher metal reaches. The
copy counts a diode only on the layers at and above the one where it joins.
The copy also writes every gate's cumulative ratio above a floor as a marker
value, so that the worst ratio is printed even when no gate passes the limit.
Each marker is traced to its cell and pin in the GDS and to the instance and
net in ``final.odb``. The check prints the worst metal and via ratios and each
gate at or over 200, and fails above 220, at a via ratio of 20 or more, on any
other antenna marker, and on a marker it cannot name. The deck takes about
half an hour on one thread. With a bound of 200 it fails on run Q's layout,
whose worst gate reads 205.4.

The clock slew on the tree is not measured by an own script, because the
constraints set no clock-path transition limit. The sign-off's own clock-pin
slew and transition checks apply.

Reports
-------

=============================================  ================================
file                                           content
=============================================  ================================
``build/xcorr_chip/views/lane_report.txt``     clock and lane report
``build/xcorr_chip/checks/``                   each own check's work files,
                                               logs and verdict
``build/xcorr_chip/logs/``                     each finishing and view stage's
                                               log, and the sign-off's log
``build/signoff/xcorr_chip/``                  the sign-off's reports
=============================================  ================================
