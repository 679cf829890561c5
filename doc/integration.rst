bandaisan-xcorr integration
===========================

``xcorr_chip`` is a wire-bonded die of 2,786 by 2,786 um on IHP SG13G2, with
a seal ring at its edge and one ring of 71 pads: 55 signal pads and 16 supply
pads, one of each supply on every edge. This guide gives what you need to
put the die on its package and board and to test it: the pads and supplies,
the board timing that the constraints assume, the reset sequence, the SPI and
scan protocols and the hand-off views. The ports, registers and SPI commands
are specified in the interface document (*bandaisan-xcorr interface*), and the
behaviour in the specification (*bandaisan-xcorr specification*).

Die and bond pads
-----------------

Every pad cell is 80 um wide and 180 um deep and stands 140 um inside the die
edge. Its bond pad is 70 um square, centred on the pad along the edge, with
its centre 105 um inside the die edge. Within a lane group the pads abut, so
the smallest bond pad pitch is 80 um. The other pads are spread over the rest
of their edge, with IO fillers between them.

Pads
----

Positions are the pad centre along its edge, measured from the die's
south-west corner: along x on the north and south edges and along y on the
west and east edges. They follow from the frozen die size and the pad order
of the floorplan script.

West edge (lane 0):

========  ==================  =======================
position  pad                 cell
========  ==================  =======================
488       ``VDD``             ``sg13g2_IOPadVdd``
824       ``IOVDD``           ``sg13g2_IOPadIOVdd``
1033      ``lane0_data[0]``   ``sg13g2_IOPadIn``
1113      ``lane0_data[1]``   ``sg13g2_IOPadIn``
1193      ``lane0_data[2]``   ``sg13g2_IOPadIn``
1273      ``lane0_data[3]``   ``sg13g2_IOPadIn``
1353      ``lane0_clk``       ``sg13g2_IOPadIn``
1433      ``lane0_data[4]``   ``sg13g2_IOPadIn``
1513      ``lane0_data[5]``   ``sg13g2_IOPadIn``
1593      ``lane0_data[6]``   ``sg13g2_IOPadIn``
1673      ``lane0_data[7]``   ``sg13g2_IOPadIn``
1753      ``lane0_marker``    ``sg13g2_IOPadIn``
1961      ``VSS``             ``sg13g2_IOPadVss``
2297      ``IOVSS``           ``sg13g2_IOPadIOVss``
========  ==================  =======================

North edge (host interface and lane 1):

========  ==================  =======================
position  pad                 cell
========  ==================  =======================
376       ``spi_sclk``        ``sg13g2_IOPadIn``
488       ``spi_cs_n``        ``sg13g2_IOPadIn``
600       ``spi_mosi``        ``sg13g2_IOPadIn``
712       ``spi_miso``        ``sg13g2_IOPadOut16mA``
824       ``rst_n``           ``sg13g2_IOPadIn``
936       ``core_clk``        ``sg13g2_IOPadIn``
1033      ``lane1_data[0]``   ``sg13g2_IOPadIn``
1113      ``lane1_data[1]``   ``sg13g2_IOPadIn``
1193      ``lane1_data[2]``   ``sg13g2_IOPadIn``
1273      ``lane1_data[3]``   ``sg13g2_IOPadIn``
1353      ``lane1_clk``       ``sg13g2_IOPadIn``
1433      ``lane1_data[4]``   ``sg13g2_IOPadIn``
1513      ``lane1_data[5]``   ``sg13g2_IOPadIn``
1593      ``lane1_data[6]``   ``sg13g2_IOPadIn``
1673      ``lane1_data[7]``   ``sg13g2_IOPadIn``
1753      ``lane1_marker``    ``sg13g2_IOPadIn``
1877      ``VDD``             ``sg13g2_IOPadVdd``
2045      ``IOVDD``           ``sg13g2_IOPadIOVdd``
2213      ``VSS``             ``sg13g2_IOPadVss``
2381      ``IOVSS``           ``sg13g2_IOPadIOVss``
========  ==================  =======================

East edge (test interface, lane 3 and interrupt):

========  ==================  =======================
position  pad                 cell
========  ==================  =======================
368       ``scan_in[2]``      ``sg13g2_IOPadIn``
464       ``scan_in[1]``      ``sg13g2_IOPadIn``
560       ``scan_in[0]``      ``sg13g2_IOPadIn``
656       ``scan_en``         ``sg13g2_IOPadIn``
752       ``test_mode``       ``sg13g2_IOPadIn``
848       ``VDD``             ``sg13g2_IOPadVdd``
944       ``IOVDD``           ``sg13g2_IOPadIOVdd``
1033      ``lane3_data[0]``   ``sg13g2_IOPadIn``
1113      ``lane3_data[1]``   ``sg13g2_IOPadIn``
1193      ``lane3_data[2]``   ``sg13g2_IOPadIn``
1273      ``lane3_data[3]``   ``sg13g2_IOPadIn``
1353      ``lane3_clk``       ``sg13g2_IOPadIn``
1433      ``lane3_data[4]``   ``sg13g2_IOPadIn``
1513      ``lane3_data[5]``   ``sg13g2_IOPadIn``
1593      ``lane3_data[6]``   ``sg13g2_IOPadIn``
1673      ``lane3_data[7]``   ``sg13g2_IOPadIn``
1753      ``lane3_marker``    ``sg13g2_IOPadIn``
1849      ``irq``             ``sg13g2_IOPadOut16mA``
1961      ``scan_out[2]``     ``sg13g2_IOPadOut4mA``
2073      ``scan_out[1]``     ``sg13g2_IOPadOut4mA``
2185      ``scan_out[0]``     ``sg13g2_IOPadOut4mA``
2297      ``VSS``             ``sg13g2_IOPadVss``
2409      ``IOVSS``           ``sg13g2_IOPadIOVss``
========  ==================  =======================

South edge (lane 2):

========  ==================  =======================
position  pad                 cell
========  ==================  =======================
488       ``VDD``             ``sg13g2_IOPadVdd``
824       ``IOVDD``           ``sg13g2_IOPadIOVdd``
1033      ``lane2_data[0]``   ``sg13g2_IOPadIn``
1113      ``lane2_data[1]``   ``sg13g2_IOPadIn``
1193      ``lane2_data[2]``   ``sg13g2_IOPadIn``
1273      ``lane2_data[3]``   ``sg13g2_IOPadIn``
1353      ``lane2_clk``       ``sg13g2_IOPadIn``
1433      ``lane2_data[4]``   ``sg13g2_IOPadIn``
1513      ``lane2_data[5]``   ``sg13g2_IOPadIn``
1593      ``lane2_data[6]``   ``sg13g2_IOPadIn``
1673      ``lane2_data[7]``   ``sg13g2_IOPadIn``
1753      ``lane2_marker``    ``sg13g2_IOPadIn``
1961      ``VSS``             ``sg13g2_IOPadVss``
2297      ``IOVSS``           ``sg13g2_IOPadIOVss``
========  ==================  =======================

Each lane's clock pad is the middle of its ten pads, so that the lane clock's
spine to the nine capture registers is short. On the package and the board,
route each lane's clock, data and marker as one group of matched length,
because the capture window is set by the skew between them.

Supplies
--------

=========  ======  =====  ==================================================
supply     value   pads   feeds
=========  ======  =====  ==================================================
``VDD``    1.2 V   4      core ring and grid, every standard cell and the ten
                          SRAMs, and the core-side rail of the pad ring
``VSS``    0 V     4      core ground, as ``VDD``
``IOVDD``  3.3 V   4      pad ring rail of the pad drivers and receivers
``IOVSS``  0 V     4      pad ring ground, as ``IOVDD``
=========  ======  =====  ==================================================

The pad ring is closed by corner cells and fillers, so each supply's four pads
share one rail round the die. The core supply pads join the TopMetal1 and
TopMetal2 core ring. The timing corners are 1.08 V core and 3.0 V pad supply at
125 C (slow), 1.20 V and 3.3 V at 25 C (typical), and 1.32 V and 3.6 V at
-40 C (fast). Run M's sign-off (as run K's) estimates 62.9 mW at the typical corner and
a static IR drop of 0.55% on ``VDD`` and 0.48% on ``VSS``, against 3% on
each.

Board timing
------------

The constraints (``constraints/func.sdc``) assume the following at the chip's
pins. Timing is closed against these figures only, so a board that departs
from them needs its own analysis with the hand-off views.

=============================  =============================================
item                           assumed at the pins
=============================  =============================================
``core_clk``                   8.51 ns (117.5 MHz), 50% duty cycle
lane clocks                    10 ns (100 MHz), 50% duty cycle, asynchronous
                               to ``core_clk`` and to each other
clock uncertainty              0.25 ns setup on ``core_clk``, 0.3 ns on each
                               lane clock, 0.05 ns hold on every clock
lane data and marker           change 0 to 6.5 ns after the rising edge of
                               their lane clock
SPI inputs and ``rst_n``       0 to 4.0 ns against ``core_clk``, timed over
                               three core cycles
``spi_miso`` and ``irq``       4.0 ns of board delay against ``core_clk``,
                               timed over three core cycles
output load                    10 pF on every output
input transition               0.5 ns on every input
``scan_en``, ``test_mode``     held low
=============================  =============================================

The clock uncertainty is the only allowance in the constraints for the jitter
of the clock sources, so the board's clocks must stay inside it. The host's
SPI clock is not related to ``core_clk``, so the 4.0 ns figures bound the
board's delay only, and the protocol's limits are those of the section
`SPI at 10 MHz`_. The lanes are SDR: the
digitizer launches a sample on a rising edge of its forwarded clock, and the
chip captures it at the next rising edge. The board therefore has to deliver
every data and marker bit settled by 6.5 ns after the launching edge, and
keep it until the next edge arrives, measured at the pins. The margin left
inside the chip is the capture window of the lane report. These figures are
from the lane report of run M's final layout, routed and extracted, at
commit ``efca604`` (``runs/signoff/m_lane_report.txt``, the same as run
K's):

======  =============================  =============================
corner  setup slack, worst lane (ns)   hold slack, worst lane (ns)
======  =============================  =============================
slow    0.414 (lane 1)                 0.635 (lane 1)
fast    1.857 (lane 1)                 0.261 (lane 1)
======  =============================  =============================

Each output pad is timed into 10 pF, the board's load plus the pin. A larger
load slows the edge and lengthens the pad delay beyond what was timed.

Reset
-----

============================  ==========================  ======================
reset                         clears                      minimum length
============================  ==========================  ======================
``rst_n`` pin, active low     every register of the chip  50 ns low
``CONTROL.LANE_RESET[k]``     lane k's capture registers  8 cycles of
                              and FIFO                    ``lanek_clk``
============================  ==========================  ======================

Bring the chip out of reset in this order:

1. Apply both supplies and start ``core_clk`` and the four lane clocks, with
   ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high.
2. Hold ``rst_n`` low for at least 50 ns. It clears every register
   asynchronously.
3. Release ``rst_n``. Each of the five clock domains leaves reset at the
   second rising edge of its own clock after ``rst_n`` rises, so a lane whose
   clock is not running stays in reset. The core leaves reset at the second
   rising edge of ``core_clk``, and this edge is exactly predictable when
   ``rst_n`` rises between 4.0 ns after one rising edge of ``core_clk`` and
   4.0 ns before the next.
4. Keep ``spi_cs_n`` high for at least 30 ns after ``rst_n`` rises before the
   first transaction. A transaction whose ``spi_cs_n`` fell during reset is
   ignored until ``spi_cs_n`` rises.

A lane can be reset alone through its ``LANE_RESET`` bit in ``CONTROL``. Two
SPI writes, one setting the bit and one clearing it, always hold it for more
than 8 lane clock cycles.

SPI at 10 MHz
-------------

The SPI slave uses mode 0, at up to 10 MHz, and is oversampled in
``core_clk``. Its timing limits (clock high and low times, chip select setup
and hold, data setup and hold, output valid) are given in the interface
document's section *SPI*. At 10 MHz, ``spi_miso`` is valid at most 40 ns after
the falling edge of ``spi_sclk`` (39.654 ns on the final layout of run T, release 1.1, at
the slow corner with OCV and 10 pF, from the ``spi_timing`` check of
``make signoff``). The interface allows a clock low time of
45 ns, which leaves 5 ns before the host samples it at the next rising edge
for the board's delay and the host's setup time, so run the host's clock with
a longer low time where the board is slow. ``spi_miso`` is driven at all times
and is low while ``spi_cs_n`` is high. A board that shares MISO between several
slaves must put a tristate buffer, enabled by ``spi_cs_n``, between the pin and
the shared line, and its delay counts against the same margin. ``irq`` is
driven at all times, and an event reaches the
pin up to three core cycles late.

Test mode and scan
------------------

Three scan chains run from ``scan_in[i]`` to ``scan_out[i]`` through every
register of the chip. A chain that passes from one clock to another does so
through a lockup latch, which passes its bit within the same cycle and adds
no shift cycle.

=====  ==============  ===============  ==========================  ===========================
chain  input           output           flops                       lockup latches
=====  ==============  ===============  ==========================  ===========================
0      ``scan_in[0]``  ``scan_out[0]``  3,324                       2                          
1      ``scan_in[1]``  ``scan_out[1]``  3,325                       1                          
2      ``scan_in[2]``  ``scan_out[2]``  3,324                       1                          
=====  ==============  ===============  ==========================  ===========================

The order of every chain is in ``xcorr_chip_scan_chains.txt`` among the
hand-off views, one line a cell. To shift:

1. Set ``test_mode`` high. It bypasses every reset synchronizer, so ``rst_n``
   reaches every register's clear pin directly, and it blocks the lane reset
   bits.
2. Hold ``rst_n`` high for the whole shift, because a low ``rst_n`` clears
   every chain at once.
3. Set ``scan_en`` high. Every register then takes its scan input, and every
   clock gate passes the clock.
4. Drive all five clock pins (``core_clk`` and ``lane0_clk`` to
   ``lane3_clk``) with one 25 MHz clock, in phase.
5. Drive ``scan_in[i]`` 0 to 4.0 ns after each rising clock edge. A bit
   appears at ``scan_out[i]`` after as many rising edges as the chain has
   flops. Strobe ``scan_out[i]`` at the end of the cycle, since the shift
   constraints reserve 4.0 ns before the next edge for the tester, with
   10 pF on each output.

Hold the SPI inputs and the lane data and marker pins static during the
shift. The shift constraints (``constraints/shift.sdc``) time shift only: a
capture cycle with ``scan_en`` low is covered by no constraint set, and no
test patterns are delivered.

SRAM test pins
--------------

The ten SRAMs have no test access at the pins, and they are not on the scan
chains. Their wrappers tie every BIST input to 0 (``A_BIST_EN``,
``A_BIST_CLK`` and the other ``*_BIST_*`` pins, both ports), the read delay
select ``A_DLY`` and ``B_DLY`` to 1 and the bit masks to all ones. The
single-port banks tie their read enable to the memory enable. The two-port
delay lines write on port A only and read on port B only, with ``A_REN`` and
``B_WEN`` tied to 0. The memories can be exercised only through their
function: the delay lines by lane traffic, and the banks by a run and SPI bank
reads.

Hand-off views
--------------

``make views`` writes the views from the final database, and
``make check-views`` reads each of them back with the tool that integration
uses. The views are build products and are not kept in the repository. The
last set read back by hand is R6's (run V1 in ``runs/views.rst``); run M's
views were written by its ``make signoff`` and read back by its own views
check, which passed.

========================================  ==============================================
file in ``build/xcorr_chip/``             content
========================================  ==============================================
``final.gds``                             layout with seal ring and fill, top cell
                                          ``xcorr_chip``
``views/xcorr_chip.lef``                  abstract, class ``BLOCK``, 2,786 by 2,786 um
``views/xcorr_chip_slow.lib``             timing model at 1.08 V, 125 C
``views/xcorr_chip_typical.lib``          timing model at 1.20 V, 25 C
``views/xcorr_chip_fast.lib``             timing model at 1.32 V, -40 C
``views/xcorr_chip.v``                    final netlist with the scan chains, without
                                          bond pads, corners and fillers
``views/xcorr_chip_scan_chains.txt``      order of every chain: chain, position,
                                          instance, clock, flop or lockup
``views/xcorr_chip_slow.spef``            parasitics, capacitance scaled by 1.12
``views/xcorr_chip_typical.spef``         parasitics, nominal
``views/xcorr_chip_fast.spef``            parasitics, capacitance scaled by 0.88
``views/xcorr_chip_func.sdc``             functional constraints
``views/xcorr_chip_shift.sdc``            scan shift constraints
``views/xcorr_chip.def``                  the final database as DEF
``views/lane_report.txt``                 clock skew and insertion, and each lane's
                                          window slack and bit spread at both corners
========================================  ==============================================

Each timing model is written with its own corner alone loaded, from the
functional constraints and that corner's parasitics. Note these limits of
the views:

* The timing models list ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` as plain
  input pins with no power attributes.
* The netlist has no supply ports.
* The SPEF has no entry for the net between a port and its pad cell, which
  has no wire, nor for outputs that drive nothing, such as the delay lines'
  unused port A data outputs.

Open items
----------

Release 1.1 (commit ``e6ecfa2``) is signed off. Run T, ``make signoff`` on 8
threads in a clean clone of that commit with ``build/`` linked to an empty
cache folder, gave SIGNOFF PASS from the sign-off command and from its
``--release`` run, and every one of the project's own checks passed.
``runs/closure.rst`` gives the stages and ``runs/signoff/`` the reports.

Release 1.1 has three RTL defects that release 1.1.1 repairs: after a loss
that closely follows an apply step, ``STATUS.RUN_STATE`` can stay at
settling until the next alignment; after a loss that closely follows a
shared marker, ``SUSPECT_FRAME`` can name the frame of the marker before, up
to one second earlier; and a lane reset reaches the aligner through an
untimed path, which in rare cases leaves another lane reading the wrong FIFO
word until it is reset itself. The second defect errs on the safe side, since
the host then discards valid frames but keeps none with slipped samples. With
release 1.1, read ``RUN_STATE`` as stopped while ``STATUS.ALIGNED`` is 0, and
set and clear ``LANE_RESET`` for all four lanes together. Release 1.1.1
(commit ``421b96a``, run U) is not signed off. The sign-off command passes
on its layout (SIGNOFF PASS with 29 checks, ``--release`` with 30), but two
of the project's own checks fail: ``core_clk`` skew 0.898 ns and insertion
3.543 ns at slow, and skew 0.605 ns at fast, against 0.6 and 3.5 ns; and the
stricter antenna deck reads 255.5 at delay line 3's SRAM input ``B_ADDR[7]``,
against 220. Its other figures are within the targets of the table below;
they are given in the README's targets table. The table below is release
1.1's.

=====================================  ==========================================
item                                   state (run T)
=====================================  ==========================================
sign-off verdict                       SIGNOFF PASS (29 checks); ``--release``
                                       SIGNOFF PASS (30 checks); every own
                                       check passes
setup, functional, slow corner         +0.235 ns (met)
hold and removal, both modes           met at every corner, +0.030 ns at fast
                                       (removal at the core-domain reset
                                       synchronizer stages is not timed in
                                       shift mode, as in func)
slew and capacitance limits            met on every core pin
clock pin slew                         104.7 ps at typical (limit 150)
supply pins, IR drop                   pass (0.55% on ``VDD``)
antenna, DRC, LVS                      pass
``core_clk`` skew and insertion        0.459 ns and 3.318 ns at slow, 0.284
                                       and 1.504 ns at fast, on the final
                                       layout (targets 0.6 and 3.5; met)
lane data-bit spread                   0.31 to 0.41 ns on the gate's arcs (met)
core utilization                       52.77% of the frozen core for the scan
                                       netlist (specification 52%, met within
                                       one point); 57.51% on the final layout
``spi_miso`` at the pins               39.654 ns after ``spi_sclk`` falls,
                                       38.579 ns after ``spi_cs_n`` rises, at
                                       slow with OCV and 10 pF (limit 40)
antenna, stricter deck                 worst ratio 205.4 (one SRAM address
                                       input), none over the 220 that may
                                       stand
kit's extra DRC rule sets              pass on run Q's GDS, which is T's
                                       layout (run DX); not run to its end on
                                       T's own build
``spi_miso`` load                      plain 16 mA pad, whose tables reach
                                       15 pF
=====================================  ==========================================

These were not checked:

* the kit's extra DRC rule sets on T's own build (they passed on run Q's GDS,
  whose layout is T's, in 14,033 s),
* timing of a scan capture cycle, and test patterns or fault coverage,
* a test of the SRAMs other than through their function,
* dynamic IR drop, simultaneous switching of the outputs, and the package and
  board parasitics.
