Clock tree and routing runs
===========================

R1 took placement P5 through the clock tree and global routing on the
2,000 um core with the stock-derived layer reserve of 0.65 on Metal2 and 0.5
on Metal3. Global routing ended with congestion in three tiles at delay line
3's pin edge and at the lane 3 fence::

    [ERROR GRT-0116] Global routing finished with congestion.
    comment: capacity:22 usage:23 overflow:1

The same run showed ``scan_en`` unbuffered to every scan enable pin, since
repair leaves a net that case analysis holds constant. Placement now releases
the case analysis for electrical repair. R2 and R3 ran on the 2,056 um core
with a reserve of 0.55 and 0.45 and routed globally without overflow; the two
changes were made together and are not separated.

R3 (placement P7, commit ``e537280``) gives the first complete clock tree:

==============  =========================  =================  ============
clock           insertion (ns)             skew (ns)          target
==============  =========================  =================  ============
``core_clk``    2.025 to 3.501             1.476              0.6 / 3.5
lane clocks     0.875 to 1.029             0.077 to 0.153     0.5 / 3.5
==============  =========================  =================  ============

The SRAM clock pins and clock gates sit at about 2.0 to 2.2 ns and registers
up to 3.5 ns, so the tree builder did not balance the macro branch against the
register branch. Four settings of the tree builder changed nothing. Setup was
-0.541 ns after the tree and -2.624 ns at global route, which has not been
analysed. Antenna repair took 329 violations to 0 in five rounds. Detailed
routing converged in 977 s::

    [INFO DRT-0199]   Number of violations = 22031.
    [INFO DRT-0199]   Number of violations = 5287.
    [INFO DRT-0199]   Number of violations = 4595.
    [INFO DRT-0199]   Number of violations = 130.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.

The routed database carries the setup miss of the tree and global route
(-2.6 ns) and hold misses of -0.49 ns at slow and -0.56 ns at fast.

Not done: the ECO stage, the clock and lane reports on the routed layout with
extracted parasitics, the full sign-off run (DRC, LVS, IR drop, timing with
extraction) and ``make signoff``.

First full sign-off run
-----------------------

S0 ran ``signoff run signoff/xcorr_chip.toml`` on the routed database of R3
(commit ``eb856d5``) with the configuration of that commit. These checks
passed: lock, design, size, bench, placement, equiv, coverage, parasitics,
grid, corners, constrained, exceptions, sdc, macros, gatesim, power, routing,
mutants, ir and lvs (27 of 27 items, in 1,959 s). These failed::

    FAIL  structure    4 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
    FAIL  crossings    12543 crossings with no [[crossing]] entry
    FAIL  antenna      104 nets break an antenna rule
    FAIL  electrical   slew/func/slow_1p08V_125C: 972 pins over; worst ... 9.392 ns (at most 2.507)
    FAIL  slack        setup/func/slow_1p08V_125C: -6.0373 ns; 1238 of 18266 endpoints miss
                       hold/func/slow_1p08V_125C: -0.33231 ns; hold/shift/slow_1p08V_125C: -1.6814 ns
                       recovery/func/slow_1p08V_125C: -0.62697 ns
    FAIL  clocks       slew/func/typ_1p20V_25C: 200.16 ps (at most 150); 8 of 8816 pins over
    FAIL  rtl          748 of 8800 registers' next states differ from the RTL

The kit's main DRC rules and four of its six extra rule sets finished without
a marker; the extra front-end and latch-up sets ran flat on one thread and had
not finished after two hours. Each failure was traced to a cause:

=============  ==================================================================  ===========================
check          cause                                                               fix
=============  ==================================================================  ===========================
structure      the scan lockup latches were not listed                             ``[[allow]]`` entry
crossings      the lane FIFO crossings were not listed                             ``[[crossing]]`` entries
rtl            synthesis merged equal registers, re-encoded the SPI state and      ``flow/synth.tcl`` keeps and
               named flops after combinational nets                                names every register
slack (shift)  functional D captures across clocks were timed for hold in shift    hold released on them in
                                                                                   ``constraints/shift.sdc``
antenna        detailed routes broke the rule again after the global-route repair  antenna rounds after
                                                                                   detailed routing
electrical,    no repair after placement saw routed parasitics: placement          repair at global route and
slack (func)   estimates short nets at a third of their global-route capacitance,  an ECO stage on extracted
               and some nets detour round the SRAMs (``end_status[29]``: 4.6 mm    parasitics
               routed for a 1.2 mm bounding box)
clocks         the first clock tree                                                own tree balancing
=============  ==================================================================  ===========================

With the new entries, structure (7/7) and crossings (6/6) pass on the routed
netlist, and with the shift-mode exception sdc, exceptions and constrained
still pass while shift hold rises from -1.68 ns to -0.33 ns, an SRAM address
pin that func mode shares.

Repair at global route (R4)
---------------------------

R4 reran the placement and clock tree of R3 (with the same slack, -0.377 and
-0.541 ns) and then the new routing stage, which repairs slew, capacitance, setup and hold on the global routes and then
repairs antennas on the detailed routes. An ORFS-style sequence that rerouted
incrementally between electrical and timing repair stopped in the timing
repair on a net with disconnected segments (GRT-0267), so all repairs now run
before one incremental reroute.

==========================================  ===========  ===========  ===========
point                                       setup slow   hold slow    hold fast
==========================================  ===========  ===========  ===========
global routes, before repair                -2.302       -0.595       -0.777
global routes, after repair (975 s)         -1.938       +0.120       -0.070
routed and extracted                        -3.531       -0.076       -0.087
==========================================  ===========  ===========  ===========

Detailed routing converged to 0 violations in 1,113 s. Check_antennas then
found 109 nets, and two rounds of diode repair and incremental routing (438 s
and 406 s) took them to 0. Extracted, the worst path runs through nets that
repair at global route had judged short: an ``o21ai_1`` in the normalizer
drives 1,188 um of routed wire (bounding box 669 um) with a slew of 4.2 ns.
The total routed length (5.46 m) is below the global router's (6.70 m), so the
detours are confined to some nets.

The ECO stage on R4's routed database stopped twice before it worked:
resized cells that stayed locked overlapped their neighbours (DPL-0033), and
after that the detailed router found non-orthogonal wires (DRT-1010) on nets
that pin swaps and other repairs had changed. Resized cells are now unlocked
for legalization, and the ECO removes every signal wire and routes again
along the kept global routes (removing them before the incremental global
route stopped it with GRT-0232, so the changed nets are routed globally
first). The third attempt ran through:

==========================================  ===========  ===========  ===========
point                                       setup slow   hold slow    hold fast
==========================================  ===========  ===========  ===========
routed (R4), extracted                      -3.531       -0.076       -0.087
after the ECO, extracted                    -2.798       -0.206       -0.161
==========================================  ===========  ===========  ===========

Setup TNS fell from -361.9 to -195.5 ns. Buffering failed on routed nets
(RSZ-0075, no estimated parasitics), so setup was repaired by 234 resizes and
104 pin swaps; repair_design inserted 98 buffers and hold repair 41. The full
detailed reroute converged to 0 violations, and antenna repair took 33 nets to
0 in two rounds. Hold is worse after the ECO than before it, because the
hold repair was judged on the old routes and every net was routed again.

P8, timing-driven global placement
----------------------------------

P8 placed the R4 netlist with timing-driven global placement. After placement
repair, setup slack at slow was -0.108 ns (TNS -0.108 ns) against -0.377 ns
(TNS -0.611 ns) for P7, and global placement took 201 s against 75 s. Its
virtual repair removed the lane's rise-only delay cells, which were marked
dont_touch only after global placement, so P8's lane report stopped and its
lane figures are missing. The cells are now marked before global placement.

C1, equal delays on the lane captures
-------------------------------------

On every tree so far, hold repair gave each lane bit one or two
``sg13g2_dlygate4sd3_1`` cells (about 0.6 ns each at the slow corner), which
spread the bits of a lane by that much. Lane 1 of R4, routed::

    lane1_data[4] rise 8.098  IOPadIn buf_2 dlygate4sd3_1 and2_1 dlygate4sd3_1
    lane1_data[3] rise 8.728  IOPadIn buf_2 dlygate4sd3_1 and2_1 dlygate4sd3_1 dlygate4sd3_1

C1 reran the clock tree stage on the placement of R5 with two delay cells
ahead of every capture register, kept from repair (``pad_lane_captures`` in
``flow/lane_delays.tcl``), before hold repair. At the tree stage:

==============================  =================  =================
lane figure (ns)                R5 tree            C1
==============================  =================  =================
spread, gate arcs, slow         0.289 to 0.884     0.288 to 0.348
spread, gate arcs, fast         0.308 to 0.557     0.300 to 0.323
spread, timer's arcs, slow      0.953 to 1.577     0.974 to 1.072
spread, timer's arcs, fast      0.586 to 0.846     0.587 to 0.626
setup slack, slow               0.522 to 1.125     0.403 to 0.486
hold slack, fast                0.034 to 0.054     0.237 to 0.277
==============================  =================  =================

Core setup and hold were unchanged (setup -0.514 ns in both). The
timer's arcs still time a fall through the delay cell of each rise-only AND,
which the gate does not take, so that measure stays near 1 ns at the slow
corner. The change came after R5 had started, so R5 does not carry it.
