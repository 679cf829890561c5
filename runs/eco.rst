Timing ECO on R5's routed layout
================================

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs the routed database on
extracted parasitics and routes again only the nets that the repair changed.
Every run below read R5's ``routed.odb`` and was started by hand on 6
threads::

    BUILD=build/xcorr_chip SDC_FUNC=constraints/func.sdc SDC_SHIFT=constraints/shift.sdc \
      HOLD_MARGIN=0.03 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
      openroad -exit -no_init -threads 6 flow/eco.tcl

Its steps, in order, are these:

#. Rename the 358 nets that share a cell's name, then save a copy and extract
   it in a session of its own.
#. Put three ``sg13g2_dlygate4sd3_1`` cells on the bypass input of each reset
   synchronizer's output gate.
#. Run ``repair_design`` (10% slew and capacitance margin), ``repair_timing
   -setup`` without buffer removal and ``repair_timing -hold``, on extracted
   parasitics for kept nets and Steiner estimates for changed ones.
#. Remove the fill cells and legalize with every unchanged cell locked.
#. Route the changed nets globally, remove their wires only, and route them
   in detail.
#. Extract the new routes apart, repair hold once more, and route its buffers
   incrementally.
#. Repair antennas and route again until ``check_antennas`` is clean (three
   rounds at most).
#. Rename nets again, save, and time the result.

Causes and fixes
----------------

Extraction reorders wires
~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier ECO removed every signal wire because a partial reroute stopped on
non-orthogonal wires (DRT-1010). E6 showed that the nets named by the router
are not the changed ones. Lines from its log::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2364.96, 692.69) end=(2365.92, 715.26), layer Metal2 on net u_core.u_back.u_bank_p23.u_memory.u_sram_A_BIST_DIN_57
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2465.28, 2084.46) end=(2466.24, 2183.58), layer Metal3 on net net17485

In ``routed.odb`` the first net has a vertical Metal2 path that starts on the
SRAM pin with an extended point and a second Metal2 path that jogs right by
0.96 um. The router joined the start of one path to the end of the other.
2,265 nets of R5's routed layout have such a corner, and all 41 nets named in
E6 are among them. After ``extract_parasitics`` in the same session, only 27
nets still decode with that pattern, because extraction orders every wire of
the database it reads. The ECO had always extracted before it routed, so the
router read the reordered wires of every kept net. When E8 removed the 2,265
nets' wires as well, DRT-1010 was gone but the first detailed-routing pass
reported 606,362 violations (against 22,637 when every wire is removed).

The ECO now writes a copy of the database and extracts it in a second
openroad session (``extract_apart``), and only reads the SPEF files. The kept
wires stay as the router drew them. The unrouted nets are those on a new,
resized, moved or reconnected cell, together with any net whose global-route
guides changed (none did). Clock nets keep their wires unless a cell on them
changed. Should the router still stop, every signal wire apart from the
clock nets is removed and routed again.

Buffering on routed nets
~~~~~~~~~~~~~~~~~~~~~~~~

``read_spef`` does not set the resizer's parasitics source. With none set,
``makeBufferedNet`` returns nothing (RSZ-0075, 121 times in R5) and
``repair_design`` warns EST-0027. ``repair_timing`` sets the detailed-routing
source itself only while ``design_is_routed`` holds, which stops being true
once ``repair_design`` has inserted a buffer. The detailed-routing source
(E3) builds buffer trees from global routes read back from the guides, and
those missed a pin (RSZ-0074). The ECO therefore sets the placement source:
kept nets keep their extracted parasitics and a changed or new net is
estimated on its Steiner tree. Buffer removal in ``repair_timing`` merges two
nets, and the incremental global router stopped on the merged route (E5,
GRT-0703), so setup repair runs with ``-skip_buffer_removal``. Buffering also
needs the placer's grid (``check_placement``), or the first inserted buffer
stops openroad with a floating-point exception in the placer (E1, E2).

The R5 clock feed nets
~~~~~~~~~~~~~~~~~~~~~~

R5's own timing was read from a SPEF in which 358 nets had the name of a
cell. The SPEF reader took their nodes for pins (STA-1652, over 1,000
warnings), so clock feed and tail nets had no wires in the timing. With the
nets renamed first, the same routed layout reads hold -0.313 ns at slow and
-0.217 ns at fast, against -0.015 and -0.041 ns in R5 and -0.290 and
-0.202 ns at sign-off (R6). That gap is why R5's ECO repaired too little hold.

Reset removal in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` set, ``rst_n`` reaches the clear pins through input B1 of
each synchronizer's output gate (``sg13g2_o21ai_1``, driven by
``fanout17483``), with 1.6 ns of arrival at slow against a clock latency of
2.44 ns. R5's final layout, timed with ``constraints/shift.sdc``::

    Endpoint: u_core.u_front.u_lane_rx3.read_pointer[4]_reg (removal check against rising-edge clock core_clk)
    slow -0.669 ns, fast -0.397 ns

``repair_timing -hold`` in the functional session cannot see this check,
because ``constraints/func.sdc`` keeps the synchronizers in the path and
gives ``rst_n`` a hold multicycle of 2. The ECO therefore inserts three
delay cells on B1 of all nine gates (0.24 ns each at fast, about 0.55 ns at
slow), which leaves the path through the synchronizer alone. In the
functional mode B1 asserts the reset, whose timing has three core cycles.
The tester's timing of ``rst_n`` in ``constraints/shift.sdc`` is unchanged.

OpenSTA's modes were tried for a hold repair in both modes in one session.
``read_sdc -mode shift`` on a session whose only mode was ``default``
renamed that mode to ``shift``, so that the functional scenes lost their
paths, and ``get_property`` on a path of a scene defined with
``define_scene -mode shift`` stopped openroad with signal 11. Shift-mode hold
is therefore not repaired in the ECO. With ``scan_en`` free in the
functional session, the scan paths from each flop to the next one's scan
input are repaired, and shift mode is timed afterwards.

Runs
----

====  ==================================================  =========  ==========================================
run   change                                              time       result
====  ==================================================  =========  ==========================================
E1    partial reroute, detailed-routing parasitics        1 min 39   signal 8 in ``insert_buffer``
      source                                                         (``Opendp::pointOffMacro``)
E2    bypass delays before fill removal                   1 min 35   same crash
E3    ``check_placement`` ahead of repair                 1 min 45   RSZ-0074 in ``repair_design``
E4    placement parasitics source                         1 min 46   RSZ-3006: bypass delays dont_touch
E5    bypass delays left free                             2 min 07   GRT-0703 in setup repair
E6    ``-skip_buffer_removal``                            13 min 35  DRT-1010 on 41 kept nets; the full
                                                                     reroute then stopped on a clock net
E7    nets with misread corners unrouted, found after     8 min      DRT-1010 again; stopped
      extraction (27)
E8    the same nets found before extraction (1,723        13 min     606,362 violations in the first pass;
      beyond the changed ones)                                       stopped
E9    extraction in a separate session                    54 min 35  routed: first pass 6,386 violations,
                                                                     0 after the last; antennas clean
====  ==================================================  =========  ==========================================

In E5 to E9 the repair itself gave the same figures: ``repair_design``
inserted 46 buffers and resized 56 cells (121 slew, 206 capacitance and 21
fanout violations found), setup repair inserted 16 buffers, resized 30 cells
and swapped pins on 25 (slack -2.052 to +0.011 ns on 162 endpoints, with no
RSZ-0075), and hold repair inserted 131 buffers (-0.313 to +0.030 ns on 137
endpoints). 2,184 nets were changed, 1,503 of them with wires, 65 of them
clock nets on resized or moved flops.

E9
--

E9 routed the 1,503 changed nets in 667 s to 0 violations, with every other
wire kept. Its figures, in the functional mode, from the ECO's own timing
(setup and hold in ns, violator counts in pins):

====================================  ==========  ==========  ==========  ==========  ============  ============
point                                 setup slow  setup fast  hold slow   hold fast   slew (s/f)    cap (s/f)
====================================  ==========  ==========  ==========  ==========  ============  ============
R5 routed, nets renamed, extracted     -2.261      +1.881      -0.313      -0.217      257 / 5       169 / 31
after repair, estimated                +0.011      +1.881      +0.031      +0.030      52 / 5        112 / 5
changed nets routed, extracted         -2.590      +1.881      +0.033      +0.019      89 / 5        115 / 8
final, after antenna rounds            -2.585      +1.881      -0.005      +0.016      87 / 5        106 / 8
====================================  ==========  ==========  ==========  ==========  ============  ============

Setup TNS before the ECO was -160.7 ns and hold TNS -3.5 ns. Fanout
violators fell from 20 to 0. The second hold repair on the extracted routes
found 7 endpoints under the 0.03 ns margin and inserted 6 buffers. 38 nets
were unrouted for it (6 of them because their guides changed, 3 clock nets)
and routed in 410 s. Antenna repair then found 107 nets (213 diodes), 5 nets
after the first round (493 s), 2 after the second (408 s) and none after the
third (372 s), with a ratio margin of 20. The whole run took 3,275 s. Final
setup TNS is -32.0 ns and hold TNS -0.005 ns, and the 213 diodes left 12
fanout violators at each corner. Shift-mode timing, the reset removal and the
clock skew of E9's final layout were not measured (``scripts/clock_report.tcl``
was run only on R5's final layout, where ``core_clk`` skew read 0.796 ns at
slow on its incomplete clock parasitics).

Weaknesses
----------

Setup is worse after routing than the repair judged it (+0.011 ns on
estimates, -2.590 ns extracted). The Steiner estimate of a net whose driver
was resized or buffered drops its extracted detour, so the repair undervalues
the long nets round the SRAMs. The worst path was not read in this record.
A repair on global-route estimates of only those nets, or a second setup
repair on the extracted routes, has not been tried.

The repair leaves 52 slew and 112 capacitance violators at slow on its own
estimates. They were not listed. The scan and ``spi_miso`` pads' Liberty
limits are known to be among them.

Shift-mode hold is not repaired in the ECO, and the bypass delay count (three)
comes from R5's removal miss, not from a timing of the new layout.

The ECO's hold figures at the start of E9 (-0.313 and -0.217 ns) were within
0.025 ns of sign-off's on the same layout (R6: -0.290 and -0.202 ns), and on
the pessimistic side, so a ``HOLD_MARGIN`` of 0.03 ns on the final routes is
expected to leave about 0.05 ns at sign-off. That has not been checked by a
sign-off run.
