View and floorplan check runs
=============================

These runs took R6's layout (R5's final database with its nets renamed apart
from cells) through the new view rules and checks. The build folder held
links to R6's ``final.odb``, ``final.gds``, ``scan_chains.txt`` and placed
databases, and ``make`` was told to treat ``final.odb`` and ``final.gds`` as
current (``-o``), with ``THREADS=2``.

V1: views and read-back on R6
-----------------------------

``make views`` wrote all thirteen files of ``views/`` again from R6's
``final.odb``, the typical corner for the first time, and ``make check-views``
read them back::

    views_slow: done in 45 s
    views_typical: done in 49 s
    views_fast: done in 48 s
    views_abstract: done in 19 s
    views_def: done in 5 s
    views_func: done in 2 s
    views_shift: done in 7 s
    CLOCK REPORT FAIL: 16 targets missed, see build/xcorr_chip/views/lane_report.txt
    lane_report: wrote build/xcorr_chip/views/lane_report.txt
    READ VIEWS PASS

The lane report took 2 min and is identical to R6's below its header, with
the same 16 misses (``core_clk`` skew at slow in both modes and the bit spread
of 14 lane and corner pairs), so ``make check-clock_report`` fails as it
should. The read-back took 50 s. Every session ran to its end without an
error or a warning. Its figures:

======================================  ==========================================
item                                    R6's views
======================================  ==========================================
LEF                                     ``BLOCK`` of 2,786 by 2,786 um, 59 pins
                                        with 4 supplies
timing models                           59 pins each, at 1.08 V 125 C, 1.20 V
                                        25 C and 1.32 V -40 C
``irq`` clock-to-output, 1 pF           7.025 slow, 4.249 typical, 2.835 fast (ns)
netlist                                 55 ports, the LEF's signal pins
drivers without parasitics              178 at each corner: 55 on port nets
                                        and 123 outputs with no load, none with
                                        a wire
worst setup and hold slack, func        -1.808 and -0.290 slow, 1.361 and -0.235
                                        typical, 1.873 and -0.202 fast (ns)
worst setup and hold slack, shift slow  14.746 and -0.680 (ns)
scan chain cells in the netlist         8,961 of 8,961
GDS                                     407 cells, one top cell, 27 layers,
                                        extent 0 0 2786 2786 equal to the die
======================================  ==========================================

The slacks equal R6's sign-off figures, which shows that the netlist, SPEF
and SDC views carry the same timing as the database. The drivers without
parasitics are the nets of the 50 input ports and the 5 output pads' pad pins,
which have no wire between the port and the pad cell's pad pin under the bond
pad, and 123 outputs with no load (59 dummy loads of the clock trees and the
64 unused port A outputs of the delay lines).
The timing models list the supplies as plain input pins, and the netlist has
no supply ports, so the check compares the netlist with the LEF's signal pins
only.

V1 bad inputs
-------------

The read-back was run three times on copies of R6's views with bad views in
them, the last with a cut typical SPEF and the unfilled GDS together (2
misses in all):

=============================================  ======  ==================================================
bad input                                      exit    misses
=============================================  ======  ==================================================
slow SPEF cut in the middle of a line          1       ``Error: 1670 ... xcorr_chip_slow.spef line
                                                       1499582, syntax error`` in ``func_slow`` and
                                                       ``shift_slow``, which then stop (11 misses)
typical SPEF cut after its 39,999th net        1       25,925 drivers on wired nets without parasitics
                                                       (1 miss)
fast timing model written from the slow one    1       ``irq`` clock-to-output 7.025 ns at fast, equal to
                                                       slow (1 miss)
GDS before fill (R6's ``stream.gds``)          1       no shapes on the nine fill layers (1 miss)
=============================================  ======  ==================================================

The SPEF cut at a net boundary is read without a message, so only the
annotation count finds it. The wrong-corner model is the fault that a model
written with several corners loaded makes.

The lane report's rule was run once with an ``openroad`` that only printed an
error and exited 1. The rule removed the report and failed, and
``make check-clock_report`` failed with it.

F1: floorplan check on R6
-------------------------

``scripts/check_floorplan.py --scan`` with the Makefile's routing layers
passed on R6's placed, globally routed and final databases, 117 checks each,
in 4, 5 and 23 s. On ``final.odb`` it first missed utilization at 91.99%,
because it counted fill and decap cells. They are now left out, as in
``scripts/utilization.py``, and it reads 54.91%, R6's routed figure.

=====================  ===========  ==============================  ============
database               utilization  chains (flops)                  lockups
=====================  ===========  ==============================  ============
``place.odb``          52.60%       2,986, 2,985, 2,986             4 of 4
``global_route.odb``   54.54%       2,986, 2,985, 2,986             4 of 4
``final.odb``          54.91%       2,986, 2,985, 2,986             4 of 4
=====================  ===========  ==============================  ============

The pad ring closes on every edge (52, 66, 68 and 52 pads and fillers), with
four corners and 71 bond pads. Each check is shown missing on a crafted
floorplan by ``tests/test_check_floorplan.py`` (21 cases, 2 s), which
``make ci`` runs. No run reached the new check in CI itself, so CI's time was
not measured again. The last CI took 612 s, and the added test takes about
2 s, against the aim of 20 minutes.
