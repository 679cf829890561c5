Release 1.1.1 runs
==================

Release 1.1.1 is release 1.1's design with the RTL repair of the
specification's RTL freeze table: the loss of alignment travels to frame
control in the step tag pipeline, and the aligner masks the FIFO outputs of a
lane in reset. Its layout is run U, ``make signoff`` of the release commit
in a clean clone on 8 threads with ``build/`` linked to an empty cache folder,
with release 1.1's flow.

Run U
-----

Synthesis, floorplan, power grid, placement and the tree stage ran at commit
``50ca654``. The scan netlist fills 52.76% of the fixed core at the floorplan
(release 1.1: 52.77%). Against run X20, whose stages run T repeated, at slow:

================================  ==============  ==============
figure (slow)                     X20 (T)         U
================================  ==============  ==============
placement, ``core_clk``           -0.381          -0.785
clock tree, every group           -1.793          -1.750
tree ``core_clk`` spread,         0.591, 3.613    0.316, 3.330
insertion
global routes, before repair      -1.907          -2.398
global routing overflow           0               61
route stage, after repair         -0.081          -0.898
================================  ==============  ==============

The tree stage's worst path is a shift path: the scan lockup latch
``scan_lockup_0_1`` (``lane1_clk``) drives 0.72 pF to the scan input of
lane 0's ``capture_data[0]``, a 5.1 ns slew at slow. The worst
``core_clk`` path at the tree stage runs from ``u_delay_line0.word_slide``
through the interpolator's weight select into ``u_interp0.product_zero``
(-1.067 ns with parasitics estimated from placement).

Antenna repair in the route stage
---------------------------------

The first global route of U left 61 overflow (Metal5 41, Metal4 11,
TopMetal1 6, Metal2 3, at most one track in any tile), which release 1.1's
routes did not have. The route stage allows congestion in its routes, but
its antenna repair did not: after inserting 442 diodes it sat for over 25
minutes in ``repairAntennas``, ``updateDirtyRoutes`` and FastRoute's maze
routing (stack read by gdb), the search for the last overflow that C's
incremental route after repair had run into. The run was stopped there, the
antenna repair of the route stage and of the ECO was given
``-allow_congestion`` (commit ``3816cde``), and ``make signoff`` was started
again in the same clone at that commit. Every stage before the route stage
kept its result, since their inputs did not change.

The second route stage (antenna repair 114 s, detailed routing 2,085 s, 0
violations after the last pass, 4,029 s in all) and the ECO's repair part
(1,478 s) gave, at slow unless named:

================================  ==============  ==============
figure                            X20 and H (T)   U
================================  ==============  ==============
routed (route stage), setup       -0.229          -1.282
hold after routing, slow, fast    -0.283, -0.165  -0.200, -0.298
routed ``core_clk`` spread        0.695           0.963
antenna nets after routing        not recorded    202
ECO, after repair                 0.269           -0.126
ECO, first rerouted               -0.161          -0.160
ECO, second repair                0.305           -0.131
ECO, second rerouted, setup       0.305           -0.047
ECO, second rerouted, fast hold   -0.004          -0.003
================================  ==============  ==============

The routed -1.282 ns is the tree stage's scan path from the lockup latch,
on a wire whose slew and capacitance break their limits; the ECO's
electrical repair buffers it, and its setup repair starts from -0.412 ns
(``u_bank_p03.launch_write``). The reset bypass search found all nine
synchronizers (three delay cells ahead of each bypass input), as in T. After
the repair part, the worst setup paths end in channel 1's delay model sums
(``g_channel[1].delay_sum_low[24]``). The routed ``core_clk`` spread grew
from 0.316 ns at the tree stage to 0.588 ns on global routes, 0.623 ns on
the routed clock nets alone and 0.963 ns on the full routes, against 0.695
ns in T before its skew stage took it to 0.459 ns.

The late end of the routed spread is a few subtrees. With
``scripts/clock_stages.tcl`` on the routed database and its extracted SPEF
(a probe run, not part of the flow), the 2,522 leaf drivers of ``core_clk``
reach their sinks between 0.302 and 3.615 ns at slow (5% at 0.889 ns, the
median at 2.945 ns, 95% at 3.203 ns), and 29 reach them after 3.35 ns. The
latest twelve hang below two balancing buffers of the tree stage,
``clkleaf_1_0_39`` and ``clkleaf_1_0_40`` (``sg13g2_buf_16``, input at
3.13 ns, output nets at 3.46 ns), and below ``clkbuf_7_51__f`` (input at
2.73 ns), whose 467 um net reaches its seven leaves between 2.93 and 3.28 ns.
These are the subtrees that the skew stage sizes and bypasses.

The ECO's second part began from that layout with the long-wire round,
whose detailed routing took 2,142 s::

    eco: wirelength rerouted at slow: worst setup slack 0.058 ns, worst hold slack -0.210 ns
    eco: wirelength rerouted at fast: worst setup slack 1.871 ns, worst hold slack -0.110 ns

Its first antenna round then unrouted 228 nets for its diodes, and their
detailed routing was still converging when this record was written: 1,486
violations after the first pass, 284 after the third, 188 after the sixth, 159
after the ninth and 102 after the eleventh (release 1.1's first antenna round,
after the same long-wire round, routed to 0). The rest of the ECO (further
antenna rounds, mending), the skew stage, the finish, the views and the
sign-off had not run. That session's stop ended the run; the stages up to
``eco_repair.odb`` stayed in its build folder.

The ECO's second part again
---------------------------

``make signoff`` in the same clone, at commit ``0370ca2`` (documents only
after ``3816cde``, so every stage kept its result), started again at the
ECO's second part. It gave the same figures as before to the picosecond
(long-wire round: 1,997 s of detailed routing, +0.058 ns setup and
-0.210 ns hold at slow) and the same violation counts in the first
antenna round (6,812, 1,486, 1,196 in its first passes). The rest of the
stage, 14,158 s in all:

=====================================  ==========  ======  ==========
round                                  changes     time    violations
=====================================  ==========  ======  ==========
first antenna round 1                  226 nets,   6,305   1
                                       405 diodes
first antenna round 2                  5 nets, 6   934     2
                                       diodes
mending round 1                        26 cells    1,615   3
mending round 1, antenna round 1       1 net, 3    1,106   4
                                       diodes
mending round 2                        1 cell      743     5
mending round 3                        0 cells     —       —
=====================================  ==========  ======  ==========

The times are those of the detailed routing, in seconds, and the violations
are those that the router left at its end. Each routing ended its passes
with the violations of the rounds before it and no fewer; all five that the
last report lists are shorts on Metal5 of one net,
``u_core.u_back.u_bank_p03.select_data[29]_sg13g2_buf_1_X_A_sg13g2_a22oi_1_Y_A1``,
to a VSS strap of the SRAM grid over bank p03's SRAM (x 1,323 to 1,354 um, y
1,668 to 1,680 um). The detailed router's checker, run on the saved
``eco.odb``, finds one of them left (x 1,339.72 um, y 1,677.76 um). The net
runs from an inverter at (1,336, 1,761) um, north of the SRAM beside the
bank's ``normalizer_pending_data[29]`` register, to the select gate of
``launch_data[29]`` at (1,336, 1,504) um, south of it: the bank's pending
data registers lie north of its SRAM and its launch registers south, so the
write data bus crosses the SRAM, where TopMetal1 is the only vertical layer,
in one strip about 100 um wide. Its global route crosses on TopMetal1 in one
column of routing cells (x 1,332 to 1,339.2 um), and the detailed router
jogs upright on Metal5 across the straps instead.

A probe run (UX1, the ECO's second part from ``eco_repair.odb`` on 7
threads in a scratch checkout, writing the database before the first
antenna round and the router's violations after every pass) gave the same
counts as the 8-thread run and put the first antenna round's violations in
the channel between the central banks and above bank p03's SRAM: after the
second pass, 1,196 violations, 200 of them in x 1,200 to 1,500 um, y 1,500
to 1,800 um; after the third, 284, 167 of them there (shorts on Metal4 95,
spacing on TopMetal1 64, shorts on TopMetal1 25 and on Metal5 23). It was
stopped there.

After the ECO, at slow: setup +0.122 ns, hold +0.034 ns; at fast: setup
+1.873 ns, hold -0.002 ns at bank p03's ``launch_data[31]_reg/D``, which the
mending left short because its setup slack, 0.650 ns, is under the 1 ns
that a delay cell (about 0.6 ns at slow) needs. The slew and capacitance
counts are the five board-facing pad pins.

The last-violation stage
------------------------

A new stage between the ECO and the clock skew stage (``flow/mend_drc.tcl``,
commit ``cc27527`` and after) checks ``eco.odb``, takes off the nets of each
violation and then their neighbours, and routes them again. Its runs on U's
``eco.odb``:

* at ``cc27527`` the net names were read without their escapes, so no net
  was found and nothing was taken off (fixed in ``f66ab37``, where a name
  that the layout does not hold now stops the stage);
* at ``f66ab37`` the net was taken off and routed again along its old
  global route: 38 violations in the first pass, 3 from the fifth pass on
  (stopped after eleven passes);
* at ``5dbe231`` its global route was widened by one routing cell (7.2 um)
  on each side first: 1,033 s of routing, and the checker then found two
  shorts of the same net, to a VDD and a VSS strap at x 1,323.76 um, y 1,633
  and 1,638 um. Its second attempt (two cells, and the four signal nets
  whose global routes pass within 10 um taken off as well) went to 115,
  198, 208 and 166 violations in its first passes and 164 after twelve, and
  was stopped.

The incremental global router gave these nets no new routes: in a probe on
``eco_repair.odb``, five nets whose guides were cleared and which were
marked by connecting a pin again, or by moving a cell of theirs and back,
between ``global_route -start_incremental`` and ``-end_incremental``, came
out with no guides. So the stage widens the old ones. From that evidence
the stage now (``5e69613``) takes off only the violation's own nets and
widens their routes. Its first schedule there (4, then 10 and 20 cells
more) went to 38, 54, 21, 10, 10, 3 and 3 violations in the first attempt
(four cells) and was stopped. A probe of the stage with ten cells in its
first attempt (7 threads, in a scratch checkout, on U's ``eco.odb``) went
to 49, 47, 23 and 0 violations in its first four passes (1,561 s of
routing), and the checker and the antenna check then found none (1,733 s in
all). So the schedule became 10, 20 and 40 cells (commit ``0b5bef6``).

At ``0b5bef6`` in U's build (8 threads), the stage's first attempt (ten
cells, 72 um on each side) went to 49, 47, 23 and 0 violations in 1,482 s
of routing; the checker found no violation and the antenna check no net
(``mend_drc: after: 0 violations``, 1,642 s in all). Its database,
``mended.odb``, is the skew stage's input.

The clock skew stage on U
-------------------------

At ``0b5bef6`` the skew stage read ``mended.odb`` (8 threads): core_clk 2.645
to 3.543 ns at slow (0.898 ns), setup +0.122 / +1.873 ns and hold +0.034 /
-0.004 ns at slow / fast, no electrical violator. Hold at fast was short
at two D pins of bank p03's launch registers::

    skew: ECO layout: core_clk 2.645 to 3.543 ns (0.898 ns), setup 0.122 / 1.873 ns, hold 0.034 / -0.004 ns at slow / fast, 0 electrical violators
    mend_drc: hold -0.004 ns at fast at u_core.u_back.u_bank_p03.launch_data[29]_reg/D, setup slack 0.622856 ns
    mend_drc: hold -0.002 ns at fast at u_core.u_back.u_bank_p03.launch_data[31]_reg/D, setup slack 0.650010 ns

(the second and third lines from the probe below, on the same layout). Both
paths start at the bank's ``normalizer_pending_data`` registers north of
its SRAM and cross it, and the setup slack of both ends at slow is under the
1 ns that the ECO's delay cell needs.

Round 1 moved 59 cells (the timer read 2.703 to 3.505 ns, 0.802 ns); routed
(0 violations after six passes) and extracted, it read 2.762 to 3.600 ns
(0.837 ns), hold -0.033 ns at fast. Its hold repair put in 21 buffers, and
the routing of those changes stopped making progress in its third pass:
the log's last line (``Completing 30% with 82 violations``) stood from 20:19
until the run was stopped at 21:46, with the main thread at full load in one
worker's maze search (``drt::FlexGridGraph::search`` under
``FlexDR::guideTilesFlow``, read with gdb) and the seven other threads
idle. The cause inside the router was not read further. The predicted
spread after the round (0.8 ns) would not have met the clock report's
0.6 ns target either.

The last hold misses
--------------------

The last-violation stage now also mends hold misses that the ECO leaves
(commit ``427e4eb``): after the violations, it extracts the layout in a
session of its own and puts an ``sg13g2_buf_1`` ahead of each input with
less than 0.01 ns of hold slack and 0.3 to 1 ns of setup slack (the ECO's
delay cell where the setup slack is 1 ns or more), routes the changes as the
ECO's mending does and checks the layout again.

A probe of that stage on U's ``mended.odb`` (6 threads, scratch checkout,
the layout given as ``eco.odb``, so the checker found no violation and only
the hold part ran): two buffers put in, 13 nets to unroute, the detailed
router at 11, 2, 11 and 0 violations (427 s), no antenna, the checker 0
violations, 920 s in all. Extracted in another session, the probe's layout
read its worst hold at fast +0.012 ns (bank p12's SRAM ``A_DIN[37]``),
``launch_data[29]`` no longer among the ends under 0.03 ns, and setup slack
0.540 ns at slow at that pin.

The build for release 1.1.1 therefore runs ``make signoff THREADS=8
SKEW_ROUNDS=0``: the skew stage measures the mended layout and saves it as
``final.odb`` without rounds. U's core_clk spread, 0.898 ns on the ECO's
layout, then stays over the clock report's 0.6 ns target, and its latest
pin (3.543 ns) over the 3.5 ns insertion target; those are the project's
own clock targets from the plan's clock budget, judged by
``check-clock_report``, not the sign-off's limits.

Run U's sign-off (release 1.1.1)
--------------------------------

``make signoff THREADS=8 SKEW_ROUNDS=0`` at ``427e4eb`` in U's clone and
build (8 threads): the last-violation stage's first attempt went to 49, 47,
23 and 0 violations as before (1,552 s of routing) and the checker found
none; the hold part put ``sg13g2_buf_1`` ahead of ``launch_data[29]`` and
``launch_data[31]`` of bank p03, routed them and found no violation
(2,262 s in all). The skew stage measured core_clk 2.645 to 3.543 ns
(0.898 ns), setup +0.122 / +1.873 ns and hold +0.037 / +0.014 ns at slow /
fast, and saved the layout (197 s). Finish, views and the sign-off
followed; ``make signoff`` took 5,288 s from the last-violation stage on.

* ``signoff run --record``: SIGNOFF PASS, 29 checks; setup +0.1218 ns,
  hold +0.0142 ns (``runs/signoff/u_report.txt``, ``u_worst_paths.txt``).
* ``signoff run --release`` with its own ``--out``, started when the
  sign-off step began: SIGNOFF PASS, 30 checks (``u_release.txt``).
* Own checks: clock_report fails (core_clk 0.898 ns skew and 3.543 ns
  insertion at slow, 0.605 ns skew at fast), antenna_strict fails (255.5 at
  delay line 3's SRAM ``B_ADDR[7]``, one gate over 220), the rest pass
  (``u_checks.txt``).

After the sign-off, a ``make picture`` in the same clone without
``SKEW_ROUNDS=0`` started the skew stage again (its inputs name
``SKEW_ROUNDS``); it was stopped within a minute, before it wrote anything
but its round 0 files and its input record, and the picture was drawn from
the signed-off ``final.gds`` by the picture script directly. The signed-off
``final.odb`` and ``final.gds`` were not touched.

Run U2: U's sign-off at ``421b96a``
-----------------------------------

``421b96a`` adds to ``427e4eb`` the corrected assertion ``fold_completes``
and the bench runs ``early_end_first_fold_reset`` and
``early_end_first_fold_apply``. In U's clone, moved to ``421b96a``,
``make signoff THREADS=8 SKEW_ROUNDS=0`` reran synthesis (57 s); its netlist
equalled U's, so no later stage reran, and the sign-off and the own checks
followed.

* The first attempt's ``signoff run --record`` was killed by the kernel for
  want of memory (exit 137, 11.9 GB resident) while a ``signoff run
  --release`` with its own ``--out`` ran beside it (started when the
  sign-off step began) and, earlier, two counterexample replays of the
  fold engine proof (8.7 and 9.9 GB each, also killed). Every check that it
  had finished had passed, the bench with 19 of 19 items.
* The ``--release`` run beside it: SIGNOFF PASS, 30 checks, 3,058 s
  (``runs/signoff/u2_release.txt``).
* ``make signoff THREADS=8 SKEW_ROUNDS=0`` again, with no other sign-off
  beside it (proofs without traces ran beside it): ``signoff run
  --record`` SIGNOFF PASS, 29 checks, with the figures of U (setup +0.1218 ns, hold +0.0142 ns, 65.533 mW;
  ``u2_report.txt``); the bench's runs took 64 s in all. Own checks as in U:
  clock_report and antenna_strict fail with the same figures, the rest pass
  (``u2_checks.txt``); 2,490 s in all.

