Physical flow
=============

The chip is built flat, as one level named ``xcorr_chip``, by the project's
own Yosys and OpenROAD scripts in ``flow/``. Each stage reads the previous
stage's database, saves its own database and the constraints it timed with,
and writes a log. ``make`` drives the stages from the repository's root, and
every build product lands in ``build/xcorr_chip/``.

Stages
------

==========  ======================  ================================================================
stage       script                  saves
==========  ======================  ================================================================
synthesis   ``flow/synth.tcl``      ``synth.v``, ``synth_stat.txt``
floorplan   ``flow/floorplan.tcl``  ``floorplan.odb``, ``floorplan.sdc``
power grid  ``flow/pdn.tcl``        ``pdn.odb``, ``pdn.sdc``
placement   ``flow/place.tcl``      ``place.odb``, ``place.sdc``, ``place.def``, ``scan_chains.txt``
clock tree  ``flow/cts.tcl``        ``cts.odb``, ``cts.sdc``
routing     ``flow/route.tcl``      ``routed.odb``, ``global_route.odb``
ECO repair  ``flow/eco.tcl``        ``eco_repair.odb``
ECO         ``flow/eco.tcl``        ``eco.odb``
last DRC    ``flow/mend_drc.tcl``   ``mended.odb``
clock skew  ``flow/skew.tcl``       ``final.odb``, ``final.def``, ``final.sdc``, ``final.v``
==========  ======================  ================================================================

Synthesis reads every file in ``rtl/`` with ``read_slang``, flattens the
design and maps it on the slow Liberty (1.08 V, 125 C). It runs the steps of
Yosys's ``synth`` command one by one, without state-machine re-encoding and
with ``-keepdc`` on every optimization, so that no two registers are merged,
even where they always hold the same value (each pair's distributed samples,
the top bits of a binary and a Gray pointer). Only flops that never leave
their reset value are removed. Each flop is named after the register bit that
it drives, with the suffix ``_reg`` (``u_core.u_spi.state[0]_reg``), so that
the sign-off tool's comparison of the final netlist with the RTL finds a
partner for every register. The normalizer's carry
chains are mapped to Han-Carlson prefix trees, since with the stock
Brent-Kung map its 40-bit negation came out of mapping as a chain of 36 NOR
and inverter stages, 9.4 ns at the slow corner (run A1). Every other unit
keeps the stock map, because prefix trees everywhere added congestion in
the arithmetic units (run A2). Logic is mapped by
ABC with the script in ``flow/abc.script``, which maps for delay with area
recovery and then buffers and sizes the netlist. ABC's default script maps
this design into chains of the weakest cells. Pads, SRAMs, clock gates and the
lane delay cells are instantiated in the RTL and pass through unchanged. Pad
cells are excluded from mapping and from repair, so that no pad ever serves as
a buffer. Constants are driven by tie cells.

The floorplan stage first removes the buffers that ABC inserted, keeping the
lane delay cells, and replaces every flop (``sg13g2_dfrbpq_1``) by its scan
twin with asynchronous reset (``sg13g2_sdfrbpq_1``), with its scan enable on
``scan_en``. Only then is the core sized, so that the outline holds the scan
flops. It then places the pad ring and the ten SRAMs, cuts the rows under each
SRAM and its halo, puts a hard blockage over each SRAM and its halo, and puts
soft blockages in narrow channels between SRAMs. Every pad and SRAM is found
by query: a signal pad by the port on its ``pad`` pin, a supply pad by its
instance name, and an SRAM by the unit that holds it (``u_bank_p01`` to
``u_bank_p23``, ``u_delay_line0`` to ``u_delay_line3``).

The power grid stage builds a TopMetal1 and TopMetal2 core ring joined to the
supply pads, TopMetal1 stripes running vertically and TopMetal2 horizontally,
Metal1 rails along the rows, and Metal5 straps across the SRAMs' Metal4
supply pins. Ring lines are 8 um wide and stand 5 um apart, and stripes are
4 um wide, which keeps TM2.bR.

The placement stage puts each lane capture register just inside the core edge
in line with its pad and runs global placement. It then fences every other
register of each lane clock (FIFO words, write pointer, reset synchronizer)
into a 160 by 160 um box inside the core edge at the lane's clock pad, and
stitches the scan chains by location (see `Scan chains`_). Electrical and
setup repair follow, then detailed placement, a second setup repair on the
legal positions and a second legalization. The functional constraints hold
``scan_en`` at 0, and repair leaves a constant net alone, so the case
analysis is lifted for the electrical repair to give the scan enable's 8,700
pins a buffer tree. After each setup repair, chains of
single-fanout repair buffers are removed (``remove_buffer_chains`` in
``flow/views.tcl``). Such chains stand on one spot until legalization spreads
them, and the path then fails by a nanosecond or more. The stage reports setup
and hold slack at both corners, the worst paths of ``core_clk``, and for each
lane and corner the setup and hold slack at the capture registers and the
spread of the data bits' arrivals (``flow/lanes.tcl``). The AND gate of each
bit's rise-only delay falls as soon as its direct input falls, but the timer
takes the latest arc for both edges and so also times the fall through the
delay cell. The spread is therefore given twice: over the arcs that the gate
takes (rise through the delay cell, fall through the direct input) and over
the timer's worst arcs.

Right after global placement, the stage keeps each SRAM's unit on the side
of its pins. Every signal pin of the SRAMs lies on one long edge (the
bottom in R0, the top in MX), and global placement put some of a unit's
cells nearer the other edge: 130 of bank p03's and 179 of bank p12's in run
U's placement, 98 and 2 in release 1.1's, among them request, launch and
address registers, so their buses crossed the SRAM, where TopMetal1 is the
only vertical layer. U's global routes then carried 61 overflow, its routed
``core_clk`` spread grew to 0.963 ns in the channel between the central
banks, and a net that crossed bank p03's SRAM was left shorted to its grid
after the ECO. Each cell of the unit that lies within the SRAM's width and
nearer its far edge is moved to the pin side, as far from the SRAM's halo
as it was beyond the far halo, but no deeper than half the room before the
next SRAM or the core edge; legalization settles it with the rest.

Global placement is timing driven and keeps the buffers and sizes that its
virtual repair chooses. On the same netlist it left a setup slack of
-0.108 ns after placement repair, against -0.377 ns without it (run P8). The
lane fences are made after global placement, because global placement
diverges on them (GPL-0304).

The clock tree stage builds the four lane trees with the tree builder, with
leaf clusters of at most 8 sinks (the kit's fanout limit binds clock nets
too) and a buffer every 100 um. The ``core_clk`` tree is built in a second run
with buffers 300 um apart, because a kit buffer takes about 0.12 ns at the
slow corner whatever it drives up to that length, and with every net behind a
clock gate named, since a gated net left out gets no tree. The SRAM clock pins
are detached first: the tree builder gives macros a shallow tree of their own,
which clocked the SRAMs about 1.2 ns ahead of the registers (run R3).
``flow/clock_balance.tcl`` then balances the tree at the slow corner. It
holds only what the tree builder's own options cannot do. Each part and what
it adds:

=========================  ==================================================
part                       what it adds over the tree builder
=========================  ==================================================
SRAM clock pins detached   The builder puts every macro on a shallow tree of
                           its own, and no option merges macros into the
                           register tree. The pins are hung on the register
                           tree after balancing (SRAMs 1.2 ns early in R3).
fanout split               The builder joins up to 16 branches at one point
                           of a small region. Its clustering options bound
                           leaves only, and the kit's fanout limit of 8 binds
                           every clock net.
leaf evening               Leaf buffers that drive different wire lengths
                           arrive apart. ``-balance_levels`` keeps the
                           number of levels alike across gates, not the
                           delay of the last one.
gate latency and hubs      The builder balances a gated branch coarsely
                           (``core_clk`` skew of 1.48 ns in R2), and with
                           ``-clk_nets`` it does not balance gated branches at
                           all. Every clock gate and SRAM is fed from the
                           trunk or the register tree through a hub and a
                           tail of buffers, so that each group's arrivals
                           centre within 0.05 ns of the registers'.
register tree delay        Where the trunk cannot reach a far gate's hub in
                           time, the register tree is delayed behind the
                           trunk. No option of the builder trades the
                           register tree's insertion for a gate's.
reports                    Arrivals of each clock over registers and SRAM
                           pins, by gated group, for the tree, the routed
                           clock nets and the final layout.
=========================  ==================================================

The stage then reads the
constraints again with ``clock_tree_built`` set, so that clocks are
propagated and port delays follow the tree, and repairs setup at both
corners. Before hold repair, two ``sg13g2_dlygate4sd3_1`` cells are put ahead
of every lane capture register and kept from repair, because hold repair gave
some bits one delay cell and others two, 0.6 ns apart at the slow corner (run
C1). Hold is then repaired at both corners, with a hold margin of 0.03 ns. In this session ``scan_en`` is
left free, so that the shift paths from each flop to the next one's scan input
are repaired for hold too. It reports insertion and skew for each clock and
each gated group, the largest clock fanout and clock pin slew, and the lane
windows again.

The routing stage routes globally with a reserve of 55% on Metal2, 45% on
Metal3 and 15% on Metal4 and Metal5, and then repairs slew, capacitance, setup
and hold again on the global routes. Placement estimates short nets at a
fraction of their routed capacitance and long nets that detour round the
SRAMs too short, so slack fell by about 1.8 ns from the clock tree to global
routing before this repair (run R3). ``scan_en`` and ``test_mode`` are
released for the electrical repair, as in placement, and ``scan_en`` stays
free for hold. Between the setup and the hold repair, the chained rebuffer
cells are removed with the placement estimate as the parasitic source and
inside an incremental global route, which routes each merged net again
before the global-route estimate is read back; removed on global-route
parasitics, a merged net kept the two routes of its halves and the update
stopped on it (GRT-0267, run X19). The changed nets are routed once after
all repairs, because a timing repair on nets rerouted in between stopped on
a net with disconnected segments (GRT-0267). The stage then repairs antennas with ``sg13g2_antennanp``
diodes, allowing congestion in the repair's own incremental routes as in the
others (without it, run U's first route stage searched for over 25 minutes
for the last of 61 overflows), fills the rows with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` before
detailed routing (decap cells break rule M1.b), and routes in detail on
Metal2 to TopMetal1, and counts the nets that break the antenna rule.
TopMetal1 is open to signals because the SRAMs block both vertical layers
below it, and global routing on Metal2 to Metal5 did not converge after the
bank request registers came in (runs A2 and C). It goes on after 30 extra
iterations and reports the overflow that is left.

The clock nets are routed globally first, alone, with every other signal pin
taken off its net (the routers have no net filter), and the signal nets after
them as an incremental route that keeps the clock routes. Routed together,
the global router detoured clock nets round the congestion like any other
net: a 330 um feed took 2.6 mm of wire in run X6 and its pair was clocked
0.45 ns late. No parasitics are estimated between the two routes, because an
estimate made before the pins were connected again left the reconnected nets
invalid and the resizer then stopped (EST-0104, run X8). Clock nets are also
routed in detail first, in the same way; their arrivals are then measured on
extracted clock wires, and the signal nets are routed around the finished
clock wires.

The tree builder's spacing rule on its 114 root nets is taken off, and the
clock nets are routed at minimum spacing. Signal wires beside them raised the
clock nets' capacitance from 40.9 to 67.9 pF (run X7), so a rule of double
spacing on every clock net (``CLOCK_SPACING``, 0.42 um) was tried: the clock
nets then routed alone without overflow, but the incremental global route
after repair took the rule off one net after each round of extra iterations
and started again without ending (GRT-0273, run D1), and the first detailed
routing pass gave 67,408 violations in 33 minutes against 31,074 in 11
(X10 against X7). The setting is therefore 0.

The route stage writes ``routed.odb``, then extracts parasitics and reports slack at both corners.

Routed timing is read from extracted parasitics in the same way as the
sign-off tool reads it: the kit's OpenRCX rules (``IHP_rcx_patterns.rules``)
give nominal values, and the slow and fast corners take capacitance scaled
by 1.12 and 0.88 (``extract_corners`` in ``flow/views.tcl``).

The ECO stage reads ``routed.odb`` and times it on parasitics extracted from
a copy in a session of its own, because extraction reorders the wires it
reads and the detailed router then misread kept wires as non-orthogonal
(DRT-1010, runs E6 to E8 in ``runs/eco.rst``). Nets that share a cell's name
are renamed first, since the SPEF reader dropped their wires. Repair uses the
extracted parasitics for every net it keeps and a Steiner estimate with the
fitted wire RC for every net it changes or makes (without a parasitics source
the resizer builds no buffered net, RSZ-0075). Three delay cells first go on
the test-mode bypass input of each reset synchronizer's output gate, where
``rst_n`` reaches the clear pins in the shift mode. With every placed cell
locked, a round then repairs slew and capacitance with a 20% margin, setup
without removing older buffers (a removed buffer merged two routes,
GRT-0703) and with a margin of 0.3 ns (run X20), and hold with ``scan_en``
free. Between the setup and the hold
repair, the chains of single-fanout rebuffer cells that this round's setup
repair made are removed: stacked on one spot they cost little on the
repair's estimate, and legalized and routed they cost a nanosecond (27 in
series on run D2's worst path; X13 and X14 in ``runs/closure.rst``). Only
the nets on new, resized, moved or reconnected cells, and those whose global
routes changed, lose their wires and are routed again, so clock nets keep
their routes unless a cell on them changed, and the new routes are
extracted. A second round repairs on them, where the first left setup, hold
or an electrical limit short; a third stopped the session in X14 (RSZ-0074),
and a repair that stops is reported and its changes routed. This part
(``ECO_PART=repair``) saves ``eco_repair.odb``, and the rest
(``ECO_PART=antenna``) reads it in a new session: in one session (run I)
the long-wire round's reroute read -0.308 ns and the first antenna round
stalled, where from the saved database (X22, X23) the same round read
+0.120 ns and the antenna rounds routed to 0. A further
round then buffers every wire over 600 um (``repair_design
-max_wire_length``) and routes its changes. Antenna repair
then runs until ``check_antennas`` is clean (three rounds at most); the
repair takes the wires off the nets that it gives diodes, and their global
routes are updated with the legalized diodes before they are routed in
detail. After each antenna repair the SRAM inputs are counted again with
the SRAM's own metal: the checker reads an SRAM input's gate area from the
SRAM's LEF but not the metal behind the pin that the LEF gives with it
(``ANTENNAPARTIALMETALAREA``), which the kit's deck finds in the SRAM's
layout. Run U's delay line 3 SRAM ``B_ADDR[7]`` read 172.7 in the checker
and 255.5 in the stricter deck (the project's own check, bound 220), its
16.38 um² of Metal2 over a gate of 0.20085 um² adding 81.5. Each SRAM input
whose checker ratio on an unprotected layer plus that share exceeds 180 gets
an ``sg13g2_antennanp`` beside its pin, outside the SRAM's halo, and its net
is routed again. In a probe of this step on U's final layout (4 threads,
not a run of the flow), the count read 254.3 at that pin, put diodes on
three inputs, routed them with no violation left in 566 s, and then read
169.5 at worst. Without the long-wire round, this first antenna round's detailed
routing had not converged on the layouts of runs G, X20 and H (about 120
violations left on Metal4 and TopMetal1 after ten passes in X20), all of
them in the channel between the two central banks on bus wires over 1 mm
(X21); with it, the round routed to 0 violations (X22, from X20's database,
setup +0.305 to +0.120 ns at slow). A setup repair round as the second
follows the long-wire round only when setup is then short. The
routes are extracted once more, and three mending steps run on them before
one last routing round. First, each ``core_clk`` register clock pin over
0.17 ns of slew at slow (about 0.14 ns at typical, against sign-off's 150 ps
there) gets a buffer at the centre of its group of such pins on one leaf
net, since the tree builder left some leaf buffers 300 um and more from
their registers (run F). Second, each driver of a core pin over its slew or
capacitance limit is sized up to twice its drive, or buffered where the
library has no such size or the cell holds state, on the updated timing
until no driver is left: ``repair_design`` judges a net on its Steiner tree
and counted as repaired nets that the extraction read over their limits
(run F). Third, each endpoint with less than 0.01 ns of hold slack at
either corner gets one ``sg13g2_dlygate4sd3_1`` ahead of its pin where its
setup slack is 1 ns or more, since the hold repair's last few endpoints
came back 0.02 to 0.03 ns short after every reroute whatever its margin
(D2, X14, X17). The changes of the three steps are routed together, their
antennas repaired, and the routes extracted again; the steps repeat until
they change nothing, three rounds at most, since a routed round can take a
mended endpoint back under its margin (runs M1 and M2 of the closure record
give the steps' figures on F's final database). The stage
writes ``eco.odb``.

The last-violation stage mends what the detailed router leaves. The router
can end its 64 passes with a violation that no pass clears: in run U the
ECO's first antenna round ended with one short to VSS on Metal5 over bank
p03's SRAM, where only Metal5 between the SRAM grid's straps and TopMetal1
are free to signal wires, and every later round of the ECO kept it, since
they route along the same global routes. The stage checks the whole layout
with the detailed router's checker. For each violation it takes off the
signal nets in it, widens their global routes by 10 routing cells (72 um) on
each side, then by 20 and 40 more in later attempts, and routes them again
in detail (the incremental global router wrote no new routes for nets marked
by a pin connected again, in a probe on run U's ``eco_repair.odb``, so the
old routes are widened instead); it then repairs the antennas of the
rerouted nets with the ECO's antenna rounds and checks again. Clock and
power nets are never taken off, and neither are the neighbours of a
violation: on U's ``eco.odb``, taking off four neighbours within 10 um gave
166 violations where there had been one. The stage writes ``mended.odb``; a
layout that still has violations is saved as it is, with their count in the
log, for the sign-off's DRC to judge.

The same stage then mends the last hold misses. The ECO's mending puts its
delay cell (about 0.6 ns at slow) only ahead of an input with 1 ns of setup
slack or more, and U's ECO left two D pins of bank p03's launch registers
0.004 and 0.002 ns short of hold at fast with 0.62 and 0.65 ns of setup
slack at slow. The stage extracts the layout in a session of its own, and
puts an ``sg13g2_buf_1`` (about 0.15 ns at slow, 0.05 ns at fast on a short
net) ahead of each input with less than 0.01 ns of hold slack and 0.3 to
1 ns of setup slack, and the ECO's delay cell ahead of one with 1 ns or
more. The new cells are legalized and routed as in the ECO's mending, their
antennas repaired, and the layout checked and mended again as above.

The clock skew stage takes ``mended.odb`` to ``final.odb``, which every later
step (views, GDS, sign-off) reads. The tree stage balances ``core_clk`` on
estimated wires, and the signal wires routed beside the clock nets spread
the arrivals again: the ECO's layout of runs K and M read 2.722 to 3.435 ns
at slow over the register and SRAM clock pins, 0.713 ns against the target
of 0.6. The stage mends that spread on the extracted routes, in rounds of
``SKEW_ROUNDS`` at most, each in a session of its own from the best layout
so far. A round takes the arrivals at slow below every buffer and clock gate
of the tree. Walking down from the top, the highest subtree whose pins reach
past a window's high end (the latest pin less 0.1 ns) and all arrive at
least 0.15 ns after its low end (``SKEW_WINDOW`` below) has the weakest
buffer of its first chain sized up, and each subtree whose pins all arrive
before the window gets one buffer ahead of its clock input at its own place,
in the size (``sg13g2_buf_1`` to ``sg13g2_buf_8``) whose step the timer puts
nearest the window's low end without passing 0.05 ns under the latest pin
left. A subtree whose pins spread wider than the window holds, whose move
would take pins out of it, or whose cells lack the setup slack for the
step, is split into its children. Every move is timed with the nets on
their extracted parasitics: with the resizer's placement source, which the
ECO sets, a changed net is estimated on its Steiner tree, and one buffer
ahead of ``clkbuf_4_3_0`` read its subtree 0.24 ns earlier instead of later
(run X28). The round then routes its changes as the ECO does, repairs hold
(``HOLD_MARGIN``) and, where it is short, setup on the extracted routes,
mends the last hold and electrical misses with the ECO's mending steps,
and extracts the result. A round is kept only when its spread is at least
5 ps smaller, setup, hold and the electrical limits hold as before, and the
detailed router's checker finds no more violations than before; otherwise
the rounds end, so a round that overshoots is dropped rather
than mended (the same step inside the ECO's mending rounds, runs X24 to
X27, had no way back and ended at 0.616 to 0.653 ns). The routing, repair
and mending steps are the ECO's own procedures, read from ``flow/eco.tcl``
without its top level. ``SKEW_PLAN_ONLY`` stops a round after its moves, to
read them without routing. Each round runs under a time limit
(``SKEW_ROUND_LIMIT``, 3,600 s): on U's layout the first round's hold
reroute stalled in its third pass, one worker's maze search at full load and
the other threads idle, with no new log line for 87 minutes until it was
stopped. A round that reaches the limit is stopped and not kept, and the
rounds end. Since the limit is a time, a round near it may be kept on one
machine and not on a slower one.

Scan chains
-----------

Three chains of about equal length run from ``scan_in[i]`` to ``scan_out[i]``
through every scan flop. Chain 0 takes the northern band of core flops and
ends in lane 1 and lane 0, chain 1 the southern band and ends in lane 2, and
chain 2 the middle band and ends in lane 3. Within a band the flops are
ordered in a serpentine over 60 um strips, and the lane flops follow in their
order along the pad edge. Where a chain passes from one clock to another, a
lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) is clocked by the
launching flop's clock and opens while it is low. Each synchronizer's first
stage is followed at once by its second stage, so that no chain ends on a
first stage and no first stage feeds a third register. The order of every
chain is written to ``build/xcorr_chip/scan_chains.txt``, one line a cell
(chain, position, instance, clock, and ``flop`` or ``lockup``).

Make targets
------------

==========================  ===================================================
target                      result
==========================  ===================================================
``make synth``              synthesized netlist
``make floorplan``          floorplan with pad ring and SRAMs
``make pdn``                power grid
``make place``              placed design, through detailed placement
``make cts``                clock trees, with setup and hold repair
``make route``              routed, filled design (``routed.odb``)
``make eco-repair``         the ECO's repair rounds (``eco_repair.odb``)
``make eco``                the rest of the timing ECO (``eco.odb``)
``make mend-drc``           the last-violation stage (``mended.odb``)
``make skew``               the clock skew ECO (``final.odb``)
``make check-outline``      ``scripts/utilization.py`` on the floorplan's scan
                            netlist, 52% within one point
``make ci-place``           global placement, scan stitching, the CI checks
                            below, legalization and the floorplan check
``make check-floorplan``    ``scripts/check_floorplan.py`` on the placed design
``make clean``              removes the build folder
==========================  ===================================================

A stage reruns only when the content of its inputs changes: its scripts, the
constraints, the previous stage's output and the settings that it reads. The
hash of each stage's inputs is kept in ``build/xcorr_chip/STAGE.inputs``, so a
touched but unchanged file starts nothing.

``make ci-place`` fails on any of these. Global placement lets cells overlap
fixed objects up to its overflow target, so the design is legalized before the
floorplan check judges the macro halos.

* an object query in the SDC that matches nothing,
* an unconstrained or unclocked endpoint, or a missing port delay,
* a macro that is not fixed, lies outside the core, overlaps another or has
  an orientation other than R0 or MX,
* a supply pin on no net, or a power grid that ``check_power_grid`` rejects,
* any miss of ``scripts/check_floorplan.py``.

Settings
--------

The settings are make variables near the top of the ``Makefile``, grouped by
stage. You can override the ones marked below on the command line, for
example ``make place BUILD=build/trial LAGS=10``.

========================  ================  =================================================================
variable                  value             meaning
========================  ================  =================================================================
``THREADS``               8                 threads for every OpenROAD stage and the fill
``BUILD``                 build/xcorr_chip  build folder (overridable)
``LAGS``                  6                 core size parameter (overridable)
``RTL_FILES``             ``rtl/*.sv``      synthesis sources (overridable)
``CORE_PERIOD_NS``        8.51              mapping target for ABC
``CORE_UTILIZATION``      0.52              cells and macros over the core
``CORE_SIDE``             2086.56           core side in um, fixed at RTL freeze (overridable)
``MACRO_HALO``            20                um kept free of cells around each SRAM
``CHANNEL_LIMIT``         150               um, channels between SRAMs narrower than this get a soft blockage
``PLACE_DENSITY``         0.60              global placement target density
``MIN_ROUTING_LAYER``     Metal2            lowest signal layer
``MAX_ROUTING_LAYER``     Metal5            highest signal layer
``CTS_CLUSTER_SIZE``      8                 sinks per leaf cluster at most
``CTS_CLUSTER_DIAMETER``  60                um, largest leaf cluster
``CTS_BUFFER_DISTANCE``   100               um between buffers of the lane trees
``HOLD_MARGIN``           0.03              ns kept above zero hold slack
``SKEW_WINDOW``           0.5               ns, core_clk spread at slow that the clock skew stage aims for
``SKEW_ROUNDS``           4                 largest number of clock skew rounds
``SKEW_ROUND_LIMIT``      3600              s, time limit of one clock skew round
========================  ================  =================================================================

Die and core
~~~~~~~~~~~~

The core side is the square root of the cell area of the scan netlist plus
the SRAM area (1,254,541 um²) over the utilization of 52%, rounded to the
nearest multiple of 30.24 um. That grid holds whole sites (0.48 um) and whole
rows (3.78 um), so the core is exactly square. The SRAM offsets hold only for
a core side from 1,880 to 2,100 um, so a side outside that range is clamped to
the nearest grid side inside it (1,905.12 or 2,086.56 um), and the utilization
then moves off 52%. The core's lower-left corner is the
first site and row boundary at least 350 um from the die edge: 140 um of seal
ring and bond pad, 180 um of pad, and about 30 um for the core ring. The die
side is the core side plus 700 um, rounded to an even number of microns, so
that each IO row holds whole 1 um IO sites and each edge has a whole-micron
centre. The outline is frozen with the RTL: ``CORE_SIDE`` is 2,086.56 um,
51.28% of the frozen scan netlist, and the die is 2,786 um.

Pad ring
~~~~~~~~

North and south edges are listed from west to east, east and west edges from
south to north. Each lane's ten pads abut at an 80 um pitch and are centred on
their edge, with the clock pad fifth. The other pads on each side of a lane
group are spread evenly over that side, so that an IO filler separates every
supply pad from its neighbours. Corners, fillers and 70 um bond pads complete
the ring.

SRAMs
~~~~~

The SRAMs are placed at the offsets of the specification's floorplan table,
from the core's lower-left corner, rounded down to the 0.48 um site grid in x
and the 0.42 um track grid in y. Rounding down keeps the SRAMs against the
east and north core edges inside the core.

Checks
------

``scripts/check_floorplan.py`` reads a database through ``openroad -python``
and holds it to the floorplan targets. It prints one line a check and exits
with an error on any miss, or when it cannot read the database.

===========================  ==================================================
check                        holds
===========================  ==================================================
outline                      die and core square, core side 1,880 to 2,100 um,
                             core about 30 um inside the IO row
utilization                  cells and SRAMs within 3 points of 52%, fill and
                             decap cells left out
SRAMs                        ten, each of its kit cell, at its offset within
                             0.5 um, in its orientation, fixed, inside the core
spacing and halo             40 um between SRAMs, no cell or row within 20 um
pads                         every pad in an IO row, each edge in the
                             specification's order, every supply on every
                             edge, IO row 140 um inside the die, lane groups
                             abutting, centred, clock fifth
pad ring                     four corners, a bond pad for every pad, each IO
                             row closed by pads and fillers from corner to
                             corner
layers                       routing layers within Metal1 to TopMetal2
scan                         three chains from the ``scan_in`` pads to the
                             ``scan_out`` pads through every scan flop and
                             lockup latch, lengths within 5% (with ``--scan``)
===========================  ==================================================

``make ci-place`` and ``make check-floorplan`` run it with ``--scan``. On the
unstitched power grid database it reports seven misses and fails.
``tests/test_check_floorplan.py``, which ``make ci`` runs, builds a floorplan
with the frozen outline, the pad order, the macro table and three short
chains, which passes, and then breaks one target at a time and requires the
check for it to miss.
