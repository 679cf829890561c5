Parasitic estimates against extraction
======================================

Timing repair before detailed routing works on estimated parasitics
(``estimate_parasitics -placement`` and ``-global_routing``) with the
platform's layer and wire RC from ``setRC.tcl``. Sign-off extracts the routed
layout with OpenRCX and the kit's pattern rules and scales capacitance by 1.12
for the slow corner and 0.88 for the fast one. In R5, repair at global route
ended near 0 ns on its own estimate and the extracted routed layout read
-2.261 ns, with more clock skew. This record compares the two on R5's routed
layout and derives ``flow/wire_rc.tcl``.

Every figure below comes from one run of ``scripts/compare_parasitics.tcl``
on R5's routed database (``routed.odb`` of R5's clean build, before the ECO
stage), with ``flow/wire_rc.tcl`` as committed, followed by
``scripts/compare_parasitics.py``. Slack and arrivals are for the slow corner
in the functional mode.

Method
------

The script reads the database as the route stage does and gives the 358 nets
that share a name with a cell a name of their own, as the ECO stage does.
Without that, the timer dropped the extracted parasitics of those clock nets.
The worst slack on extraction is -2.261 ns either way.

The nets are compared under four parasitic sources:

=======================  ==============================================================
source                   how it is made
=======================  ==============================================================
extracted                ``extract_corners`` of ``flow/views.tcl`` (OpenRCX, C x 1.12 at slow)
placement                ``estimate_parasitics -placement`` with the platform's wire RC
global route             the detailed wires are removed, ``global_route`` as in
                         ``flow/route.tcl``, then the estimate with the platform's layer RC
proposed                 both estimates again after ``flow/wire_rc.tcl``
=======================  ==============================================================

The global router takes a routed net's wires as its route, so the wires are
removed from the session's copy of the database before routing globally.
The estimator joins global routes to the pins inside each routing tile, and
its length per layer therefore differs from the global route length that
``report_wire_length`` gives. To fit values that the estimator uses, the
script measures its own lengths: one layer at a time gets 1 fF and 1 ohm per
um, then the vias alone get 1 ohm each, and the written parasitics are
lengths and via counts. The platform's values times these lengths give
1.0000 of the platform estimate's capacitance.

The per-layer values are least-squares fits, without an offset and with no
negative value, of each net's extracted (nominal) capacitance and resistance
against its lengths per layer and its via count. The wire values for
placement are fits against the Steiner length, which is the placement
estimate's resistance over the platform's wire resistance. All 65,862 signal
and clock nets are used (2,377 clock nets). A net's layer class is the layer
that carries most of its routed length.

Lengths and detour
------------------

Routed nets are shorter than their global routes, because global routes run
from tile to tile. The estimator's length is close to the routed length on
Metal3 to Metal5 and too long on Metal2, where short pin-to-pin hops sit.

======  ===========  =================  ==============  ===========  ============
layer   routed (um)  global route (um)  estimator (um)  routed / GR  routed / est
======  ===========  =================  ==============  ===========  ============
Metal2  1,232,950    1,778,976          1,575,101       0.693        0.783
Metal3  1,787,303    2,414,239          1,760,473       0.740        1.015
Metal4  1,278,816    1,412,647          1,286,230       0.905        0.994
Metal5  1,253,063    1,348,582          1,290,809       0.929        0.971
======  ===========  =================  ==============  ===========  ============

Against the Steiner length, which the placement estimate uses, routing adds
14% for signal nets and 15% for clock nets, and 44% for signal nets that run
mostly on Metal5.

Per-layer values
----------------

R is in ohm per um and C in fF per um, nominal. "Routed" is the fit against
the detailed route's lengths, which gives the physical values; "estimator" is
the fit against the estimator's lengths, which is what ``flow/wire_rc.tcl``
sets.

======  ============  ==========  ===========  ============  ==============  ==============
layer   platform R    platform C  routed R     routed C      estimator R     estimator C
======  ============  ==========  ===========  ============  ==============  ==============
Metal2  2.535         0.1691      0.436        0.1473        0.566           0.1477
Metal3  1.543         0.1828      0.441        0.1685        0.459           0.1528
Metal4  0.631         0.1665      0.436        0.1718        0.589           0.1863
Metal5  0.684         0.0857      0.440        0.1813        0.446           0.1641
via     2.0           —           20.08        —             15.57           —
======  ============  ==========  ===========  ============  ==============  ==============

The routed fit of resistance is exact to 0.6% RMS, with 0.44 ohm per um on
every layer and 20 ohm per via (the tech LEF's via resistance). The platform's
values fold via resistance into Metal2 and Metal3 and give Metal5 half of its
extracted capacitance. The capacitance fits scatter by 34% RMS (routed) and
58% RMS (estimator) over the mean net, because coupling depends on the
neighbours. Clock nets alone fit within 10% of these values (estimator C of
0.139, 0.142, 0.184 and 0.158 fF per um), so one set serves both.

For placement, the Steiner fit gives 1.440 ohm and 0.2310 fF per um for
signal nets (platform 2.073 and 0.1731) and 1.803 ohm and 0.1985 fF per um
for clock nets (platform 2.486 and 0.1448).

By net class
------------

Each ratio is the sum over the class of the estimate over the sum of the
extraction. The platform columns compare with nominal extraction, the
proposed ones with the slow corner's extraction, since the proposal carries
the 1.12 factor.

======  ======  ======  ==========  ==========  ==========  ==========  ==========  ==========
nets    layer   count   platform    platform    proposed    proposed    proposed    proposed
                        GR, C       GR, R       GR, C       GR, R       place, C    place, R
======  ======  ======  ==========  ==========  ==========  ==========  ==========  ==========
clock   all     2,377   1.064       0.956       1.029       1.059       1.186       0.924
signal  all     63,485  0.963       0.853       1.011       1.037       1.138       0.819
signal  Metal2  30,158  1.277       0.855       1.127       1.096       1.435       0.736
signal  Metal3  26,888  1.086       0.787       0.999       1.018       1.228       0.715
signal  Metal4  3,981   0.939       0.937       1.044       1.030       1.134       1.079
signal  Metal5  2,458   0.690       0.985       0.938       0.957       0.894       1.130
clock   Metal2  956     1.245       0.906       1.088       1.086       1.403       0.780
clock   Metal3  1,143   1.135       0.983       1.030       1.050       1.225       0.918
clock   Metal4  154     0.971       1.043       1.048       1.071       1.121       1.326
clock   Metal5  124     0.721       0.909       0.938       0.985       0.862       1.120
======  ======  ======  ==========  ==========  ==========  ==========  ==========  ==========

With the platform's values, the estimate from global routes reads the long
Metal5 nets at 0.69 of their nominal capacitance, which is 0.62 of the slow
corner's, and the short Metal2 nets 28% high. Placement reads signal nets at
0.85 of nominal. The proposal brings every class of the global route estimate
within 13% of the slow extraction and long nets within 7%.

Slack and clock arrivals
------------------------

Endpoint slack is read at the 20 worst ``core_clk`` setup endpoints of the
extraction. Arrivals are the rising clock arrivals at the 8,277 ``core_clk``
register and SRAM clock pins, compared pin by pin with extraction. Setup
skew is that of ``report_clock_skew -setup`` for ``core_clk``.

=====================  ======  ========  ==========  ==========  ==============  ============  =========
source                 worst   worst of  mean        max         arrivals (ns)   arrival mean  setup
                       (ns)    the 20    difference  difference                  difference    skew (ns)
=====================  ======  ========  ==========  ==========  ==============  ============  =========
extracted              -2.261  -2.261    0           0           2.372 to 3.315  0             1.495
placement              +0.231  +1.084    +4.093      5.162       2.600 to 3.097  +0.134        1.244
global route           -1.251  -1.251    +2.127      3.056       2.826 to 3.681  +0.542        1.703
proposed global route  -2.071  -1.858    +0.916      1.365       2.542 to 3.345  +0.164        1.352
proposed placement     -1.856  +0.392    +3.110      4.006       2.881 to 3.400  +0.417        1.310
=====================  ======  ========  ==========  ==========  ==============  ============  =========

With the proposed values, the worst setup slack from global routes is within
0.19 ns of extraction (-2.071 against -2.261 ns) and the clock arrivals are
within 0.37 ns at every sink, 0.16 ns late on average. The setup skew reads
0.14 ns low. At the extraction's 20 worst endpoints the estimate is still
0.92 ns optimistic on average. Those paths (``u_normalizer.magnitude`` from
``u_normalizer.bank_pair[0]_reg``) run through small gates (``sg13g2_nor2_2``,
``sg13g2_nand2_1``, ``sg13g2_buf_2``, ``sg13g2_nor2b_1``) that drive nets of
1,090 to 1,210 um, with slews up to 3.8 ns. Those four nets extract at 0.18 to
0.21 fF per um nominal, up to 30% above the fitted values, and are estimated
at 198 to 214 fF against 231 to 285 fF extracted at slow. Because delay at
such slews grows faster than the load, a per-layer value cannot follow them.
The launch clock's ``clknet_3_1_0`` branch of ``u_normalizer.normalizer_clk``
extracts at 383 fF at slow and is estimated at 277 fF. The platform estimate from global routes read those endpoints 2.1 ns
optimistic.

Placement estimates stay 3.1 ns optimistic at those endpoints even with the
fitted wire values, and this was not analysed further. With the proposed
values, repair at global route sees more of the load of those long nets than
the platform's values showed.

Not checked
-----------

* The fit and the verification use the same layout, so the agreement above
  is a fit, not a prediction. The next flow run is the first independent test.
* Global routing here runs on R5's final routed netlist without
  ``pin_access``; the route stage routes the netlist before repair, after
  ``pin_access``.
* Only the slow corner's setup was compared. Hold and the fast corner were
  not.
* The proposed placement values were only timed on this routed netlist, not
  on a placement-stage layout.

Reproducing
-----------

Run from the repository with OpenROAD on 3 threads (about 6 minutes)::

    ODB=<R5 build>/routed.odb WORK=<output folder> SDC_FUNC=constraints/func.sdc \
      MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 WIRE_RC=flow/wire_rc.tcl \
      openroad -exit -no_init -threads 3 scripts/compare_parasitics.tcl
    python3 scripts/compare_parasitics.py <output folder> $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl

The Python script writes ``tables.rst`` in the output folder. Two workarounds
are in the Tcl script, since this OpenROAD release fails on them:
``report_clock_skew -clocks`` stops on an unset variable, and
``estimate_parasitics -spef_file`` rejected its own option late in one
session, so the estimator command is called directly.
