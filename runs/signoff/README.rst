Clean make signoff (R5)
=======================

R5 cloned commit ``ae2d674`` into an empty folder, linked ``build/`` to an
empty cache folder and ran ``make signoff`` on 8 threads. Every stage ran
from the committed files:

==========  ========  =====================================================
stage       time (s)  result
==========  ========  =====================================================
synthesis   43        8,957 flops, every one named after its RTL register
floorplan   14        core 2,086.56 um, 51.28% of the scan netlist
power grid  8
placement   426       setup -0.043 ns, TNS -0.130 ns at slow (estimated)
clock tree  303       core_clk 2.588 to 3.077 ns at slow, skew 0.489 ns;
                      setup -0.514 ns, hold +0.004 ns after repair
routing     2,211     0 global-route overflow, 0 detailed-router
                      violations; extracted setup -2.261 ns, hold -0.041 ns
ECO         2,494     extracted setup -1.278 ns (TNS -6.96 ns), hold
                      +0.053 ns slow and +0.017 ns fast; 1 antenna net left
==========  ========  =====================================================

The ECO repaired on the parasitics of the routed layout: repair_design
inserted 33 buffers, setup repair resized 123 cells and swapped pins on 40
(buffering on routed nets failed 121 times with RSZ-0075), and hold repair
inserted 29 buffers. Every signal net was then routed again along the global
routes: the detailed router reached 0 violations, and three rounds of antenna
repair took 39 nets to 1.

The worst path of the routed layout before the ECO ran from the normalizer's
bank select to its magnitude register through the six banks' read-valid
signals, on nets of 0.24 to 0.30 pF driven by two-input gates (1.2 to 3.3 ns
each), with 0.55 ns of clock skew against it.
