Closure runs
============

These runs follow R6 and work towards sign-off at the clock, routing and ECO
stages. X runs are experiments on R5's databases (the frozen RTL); A runs take
the RTL with the bank request registers through the whole flow.

X1, clock nets routed first
---------------------------

X1 started from R5's clock tree database, gave every clock net a non-default
rule of double spacing (0.42 um on Metal2 to Metal5) and routed globally in
396 s on 4 threads. The detailed router has no net filter, so the first try
marked every other signal net special while the 2,377 clock nets were routed.
The router then counted the special nets' pins against the clock wires::

    Completing 40% with 5499 violations.
    Completing 80% with 16299 violations.

That try was stopped after 16 minutes in its first iteration. The second try
(X1b) took the 207,920 other signal pins off their nets instead and put them
back afterwards. The clock nets then routed in 278 s with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    x1b: clock detailed routing took 278 s
    x1b: 2377 clock nets routed

Routing the signal nets on top of those wires (X1c) stopped on two SRAM clock
nets whose wires the router could not read back::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(736.93, 692.69) end=(738.24, 693.42), layer Metal2 on net clktail_53_2
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(736.93, 2096.77) end=(737.28, 2096.22), layer Metal2 on net clktail_54_2

Both end on an SRAM clock pin, whose off-grid access the router writes as a
diagonal step. The routing stage (``flow/route.tcl``) therefore routes the
clock nets first as in X1b, removes the wires of the clock nets that reach an
SRAM pin, and routes those again with the signal nets.

X2 and X3, regions for the shared units
---------------------------------------

X2 put the normalizer with the logic of the two central banks into a region
in the channel between those banks (784 by 260 um, 3,680 cells), and the
register file and SPI slave into a region under the north SPI pads (640 by
130 um, 2,223 cells). Made in the floorplan, the regions stopped global
placement, because the placer counts every macro's area into a region's own::

    [INFO GPL-0015] Region area:                204011.869 um^2
    [INFO GPL-0017] Fixed instances area:       1603116.749 um^2
    [INFO GPL-0019] Utilization:                    -6.264 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Made after global placement, with each unit's placement scaled into its
region, they left the legalizer to push the other cells out. The register
file and SPI slave had spread over 1,637 by 1,328 um. X3 kept only the central
region. Both were stopped after the first legalization:

======  ====================  ================  ==============  =============
run     regions               mean / max move   HPWL increase   WNS (ns)
======  ====================  ================  ==============  =============
R5      none                  small, 5 s        0%              -1.756
X2      central and host      27.2 / 579.5 um   19%             -12.076
X3      central               24.9 / 587.7 um   25%             -12.371
======  ====================  ================  ==============  =============

The units therefore stay where timing-driven placement puts them. In R6 the
normalizer's cells centred at (1,553, 996) um, below the lower central bank,
and the register file and SPI slave at (1,844, 1,621) and (1,738, 1,600) um.
With the bank request registers, every path between the normalizer or the
host and a bank starts and ends at a register, so that placement is judged on
run A1 instead.

X4, more leaf passes
--------------------

R5's tree reached 0.489 ns of ``core_clk`` spread over 8,263 register clock
pins at the tree stage, with 95% of them between 2.65 and 2.90 ns. The 248
latest pins (2.90 to 3.08 ns) sit behind one leaf buffer 855 um from the
``sg13g2_buf_8`` that drives it. X4 ran four leaf passes instead of two:

======  ======================  ===========================
run     register spread (ns)    latest register arrival
======  ======================  ===========================
R5      0.489                   3.077 ns
X4      0.408                   3.263 ns
======  ======================  ===========================

The spread fell by 0.08 ns while the insertion grew by 0.19 ns, because the
tails behind the clock gates delayed the register tree further. The flow
keeps two passes.
