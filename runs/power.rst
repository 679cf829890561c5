Power recovery runs
===================

The power recovery is deferred. The design returned to release 1.1 for the
defect repair of release 1.1.1 (commit ``205f6b6``), so the RTL, the tree
stage and ``make power-estimate`` described here are those of commit
``4de499a``, where every run below was made. The scripts
``power_breakdown.py``, ``power_estimate.sh``, ``power_estimate.tcl``,
``power_saif.py`` and ``clock_stages.tcl`` stay in ``scripts/``.

Release 1.1 (run T) draws 62.974 mW at the typical corner with the workload
run's activity, the sign-off's ``power_mw``. ``power/t_breakdown.txt`` puts
29.6 mW of it at the clock pins of registers that hold their value in most
cycles and 23.5 mW in the clock tree's cells. The group clock gates of the
specification's Clock gates section stop those registers' clocks between the
cycles that load them; the goal is ``power_mw`` at most 50.4 mW (20% below
T) with every target of release 1.1 kept. The runs below judge the gated
RTL at placement and at the clock tree stage, with the power figure beside
the timing figures.

Pre-route power estimate
------------------------

``make power-estimate`` (``scripts/power_estimate.sh``) writes the tree
stage's netlist, runs the sign-off's workload (``+test=workload`` at
8.51 ns) on it in Verilator with SAIF tracing, and reports power in OpenSTA at
the typical corner with parasitics estimated from placement. It fails on a
missing database, a checkout without ``tb/``, and a workload run that does
not print ``BENCH PASS`` (each seen once, on a database path that does not
exist, a checkout copy without ``tb/`` and a copy of the cases with one
expected lag word changed). Calibration on run Q (mW):

======================================================  =======  ======  ==========  =====  =====  ====
case                                                    total    clock   sequential  comb.  macro  pad
======================================================  =======  ======  ==========  =====  =====  ====
Q signed off (sign-off's power check)                   62.974   23.517  33.090      4.236  1.980  0.151
Q final layout, sign-off's typical SPEF, own activity   62.918   23.517  33.048      4.231  1.971  0.151
Q final layout, estimated parasitics                    64.269   24.371  33.155      4.600  1.971  0.173
Q tree stage, estimated parasitics                      63.857   24.159  33.182      4.373  1.971  0.172
======================================================  =======  ======  ==========  =====  =====  ====

A tree-stage figure therefore reads about 0.9 mW (1.4%) above the signed-off
figure of the same design. 0.4% of the pins get no activity (the SRAM data
outputs and the register inputs on them, which the SAIF leaves out).

Runs
----

G1 to G8 start from one placement of the gated RTL before the bank's write
flag went back to the free clock (gated RTL of ``6faea51``), on 4 threads.
R12 is the clock tree stage of ``make signoff`` at ``a17cbed`` (the candidate
for release 1.2, 8 threads). Figures are at the slow corner unless marked:
``core_clk`` latest arrivals over register and SRAM clock pins (spread and
insertion), the worst setup and hold slack of the stage's own report, the
worst gating (clock gate enable) setup slack, and the power estimate. Targets:
spread 0.6 ns, insertion 3.5 ns, at the routed and extracted layout.

=====  =========================================  ===============  ===========  ==========  ===========  ========  ========
run    change                                     arrivals (ns)    spread (ns)  setup (ns)  hold (ns)    gating    power
                                                                                            slow / fast  (ns)      (mW)
=====  =========================================  ===============  ===========  ==========  ===========  ========  ========
Q      release 1.1's tree stage (reference)       3.023 to 3.613   0.591        -1.793      0.035 /      —         63.857
                                                                                            0.013
G1     gates as they are, each fed from the       4.277 to 5.340   1.063        -1.720      0.008 /      +0.086    49.366
       trunk with its own tail: 82 gates and                                                -0.023                 (a)
       SRAMs behind 49 hubs; balancing did not
       converge in 10 rounds, delaying the
       register tree 0.15 ns a round
G2     gates copied per 64 registers (106         4.072 to 5.784   1.712        -1.734      -0.031 /     +0.134    —
       copies), each fed from the trunk: 188                                                -0.024
       consumers behind 121 hubs; did not
       converge
G3     copies per 64, the tree builder's own      2.399 to 3.728   1.329        -1.734      0.025 /      —         —
       branches below each gate, only the                                                   0.018
       SRAMs fed: converged in 4 rounds, the
       gated groups 0.3 to 1.0 ns after the
       ungated registers
G4     leaf gates: copies per 8 registers, the    2.626 to 4.502   1.876        -1.738      -0.011 /     -1.004    44.150
       copies sinks of the core tree (1,235                                                 0.017        (b)
       copies)
G5     G4 with copies within 80 um                —                —            —           —            —         —
       (stopped: the stage's script was edited
       while it ran, STA-0341, no database)
G6     G4 with copies within 80 um (2,481         2.641 to 3.394   0.752        -0.311      -0.010 /     +0.044    —
       copies) and the enable and scan enable                                               0.004
       nets buffered after copying (441
       buffers)
G7     G6, and the leaf nets that feed copies     2.589 to 3.140   0.550        -0.325      0.030 /      —         —
       evened out (weaker leaf buffer where                                                 0.003
       early, faster branch where late)
G8     G7, and up to four passes that add a       2.642 to 3.140   0.498        -0.324      0.023 /      —         —
       stage to early registers on no gate                                                  0.010
G9     G8, and each ``sg13g2_buf_8`` leaf that    2.642 to 3.188   0.546        -0.264      -0.022 /     +0.082    52.197
       feeds only copies made an                                                            0.010                  (c)
       ``sg13g2_buf_4`` where the slew at the
       copies stays within 0.1 ns (560 of 638)
G9R    G9's global route (route stage, before     2.070 to 2.463   0.393        -1.857      -0.111 /     —         —
       repair), wire RC of the global routes                                                -0.089
G9D    G9 routed (route stage, extracted):        2.431 to 3.612   1.182        -0.734      -0.326 /     —         —
       clock routes alone read 0.622 ns                                                     -0.379
G10    G9 with copies within 120 um (1,931        2.657 to 3.339   0.683        -0.561      0.017 /      —         49.346
       copies; 414 of 501 leaves made                                                       0.012                  (c)
       ``sg13g2_buf_4``)
G11    G9 with the scan enable nets repaired      2.642 to 3.188   0.546        -0.264      -0.022 /     —         —
       after copying (932 buffers in 114 nets,                                              0.010
       against 441 in 64): largest fanout on a
       copy's scan enable net 8, from 185
R12    ``a17cbed`` (G6's tree code, final RTL):   2.388 to 3.267   0.880        -1.011      0.015 /      —         51.560
       2,449 copies                                                                         -0.017
R12R   R12 routed (route stage, extracted)        2.619 to 3.689   1.070        -0.967      -0.342 /     —         —
                                                                                            -0.382
=====  =========================================  ===============  ===========  ==========  ===========  ========  ========

Q's route stage, for comparison: 2.735 to 3.431 ns (0.695 ns), setup
-0.229 ns, hold -0.283 / -0.165 ns. R12's placement read -0.934 ns of
``core_clk`` setup (Q: -0.381 ns, the gated RTL of the G runs: -0.802 ns).
Its global route held 7.42 m of wire against Q's 7.08 m, with no overflow.
After the ECO's repair rounds R12 read -0.487 ns of setup at slow (Q:
-0.161 ns), with the worst endpoints in frame control's ``step_next``
registers, which the tree had clocked early. The ECO's wire-length round
then left 748 violations in detailed routing after its 12th optimization
pass at 20:30, and the run had not reached the clock skew stage or the
sign-off when this record was written.

(a) Estimated on a tree database of the gated RTL at ``1b22cfa`` built with
G1's settings, with the bank's write flag still gated: SRAM power read 3.88 mW
against 1.97 in Q, because the banks' write enable stayed high for 24% to
58% of the cycles after each write. The write flag went back to the free
clock before R12 (specification, Clock gates).

(b) 64 of 1,307 gates negative: the copies shared their gate's enable net
unbuffered (up to a few hundred loads on one net). G6 buffers those nets.

(c) With the bank's write flag still gated, as in every G run: SRAM power
reads 3.883 mW against 1.960 mW in R12, which has the final RTL. With R12's
SRAM figure G9 reads 50.274 mW and G10 47.423 mW, about 49.4 and 46.5 mW at
sign-off on Q's calibration.

What the runs show:

* G1 to G3. A gate with its own subtree arrives one subtree later than the
  registers beside it, and feeding 80 to 190 such groups early from the
  trunk either delays the whole register tree (G1, G2: insertion over 5 ns)
  or leaves the groups late (G3). None meets 0.6 ns.
* G4. With a copy of the gate for each leaf cluster, the copies' clock pins
  arrive within 0.33 ns (2.514 to 2.848 ns), like leaf buffers. But the
  kit's only clock gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``) are of
  strength 1, and a copy whose registers spread over up to 1,325 um took up
  to 1.88 ns. Copies over 100 um or less took 0.23 to 0.42 ns.
* G6. Bounding each copy's registers to 80 um gives copy delays of 0.14 to
  0.38 ns (2,553 gates in all, 3.35 registers a copy) and gating slack
  +0.044 ns at slow once the shared enable nets are buffered. The copies'
  clock pins spread over 2.570 to 3.052 ns; the ungated registers over 2.641
  to 3.018 ns.
* G7. Evening out the leaf nets that feed copies brings the spread to
  0.550 ns and insertion to 3.140 ns at the tree stage, better than Q's
  0.591 ns and 3.613 ns.
* G8. Up to four passes bring the registers on no gate within 2.736 to
  2.908 ns, and ``core_clk`` to 0.498 ns spread and 3.140 ns insertion at
  the tree stage, with hold met at both corners.
* R12 ran G6's tree code. Its registers on no gate spread over 2.388 to
  3.073 ns: a lone register on a leaf net that mostly feeds copies gets one
  inserted stage per pass, two passes, and stays up to 0.5 ns early. At the
  ECO's repair rounds the worst setup paths (-0.487 ns) end at such
  registers in frame control (``step_next``). G8 adds passes for them; R12
  had started its route before G8 ran, and a clean run of the full flow
  takes longer than the time left in the session, so the release candidate
  keeps G6's code.

Power per gate. ``sg13g2_slgcp_1``'s clock pin takes about 15 fJ of internal
energy a cycle with the gate closed (typical Liberty, passive power of the
rise and fall), against about 25 fJ for a scan flip-flop's clock pin in T's
breakdown, plus about 5 fF of pin capacitance. With 3.35 registers a copy
the copies cost well under the clock pins and leaf-net switching that they
stop.

* G9. Weakening the leaves that feed only copies takes the clock group from
  30.8 mW (R12) to 29.5 mW: 603 leaves of ``sg13g2_buf_4`` take 6.5 mW
  where ``sg13g2_buf_8`` took about 14.3 uW each, but the passes that even
  out the leaves then made more branches faster, and the tree holds 212
  ``sg13g2_buf_16`` (7.2 mW) against 130 (4.5 mW) in R12. Spread 0.546 ns,
  insertion 3.188 ns.
* G9R, G9D. At G9's global route ``core_clk`` spreads 0.393 ns (R12: 0.690 ns
  at the same step), and setup before the route stage's repair reads
  -1.857 ns (R12: -1.507 ns). Routed and extracted, the spread grows to
  1.182 ns (R12: 1.070 ns, Q: 0.695 ns), with setup at -0.734 ns (Q:
  -0.229 ns). The tree-stage balance of leaf gates does not survive the
  detailed routes, so the G9 code is not yet ready for a release run.
* G10. Copies within 120 um (1,931) take the clock group to 26.7 mW, about
  3 mW under G9, but give 0.683 ns of spread and -0.561 ns of setup at the
  tree stage.

* G11. G9's tree stage had repaired the copies' enable nets but not their
  scan enable nets, because the functional mode holds ``scan_en`` by case
  analysis; one ``sg13g2_buf_1`` drove 185 scan enable pins over 2,136 um.
  The stage now frees ``scan_en`` for that repair. The clock figures are
  G9's, and the added buffers sit on a net that is static in the workload.

Power of the leaf-gate tree. R12's tree-stage estimate is 51.560 mW: clock
30.809 (4,266 cells), sequential 14.135, combinational 4.481, SRAMs 1.960
(the write flag on the free clock brings the SRAMs back to Q's 1.97 mW) and
pads 0.175. Less the 0.9 mW by which the estimate reads above the sign-off
on Q, that is about 50.7 mW, above the 50.4 mW goal. G4, with half as many
copies (1,307 gates), read 21.422 mW in the clock group. By cell, R12's
clock group holds 1,190 ``sg13g2_buf_8`` (15.9 mW), 2,521 clock gates
(6.6 mW, 2.6 uW each) and 285 ``sg13g2_buf_16`` (5.9 mW), against 901
(11.5 mW), 1,307 (4.4 mW) and 234 (3.1 mW) in G4: each copy costs its own
power and about an eighth of a leaf buffer that always switches. The
registers' clock pins, the part that the gates stop, fall from 33.2 mW in Q
to 14.1 mW.

Where G9's routed spread comes from
-----------------------------------

``scripts/clock_stages.tcl`` writes every clock buffer and clock gate of a
layout with the arrival at its input and the range of arrivals over the pins
that it drives (slow corner, functional constraints), and
``scripts/clock_stages.py`` compares two such files stage by stage. Run on
G9's tree stage (placement estimate) against G9's routed and extracted
layout (the route stage's own SPEF):

* The typical stage did not move: per driving cell, the median change of a
  tree edge (one driver and its net) is -0.005 ns for ``sg13g2_buf_16``
  (988 edges), ``sg13g2_buf_4`` (2,655) and ``sg13g2_buf_8`` (484), with
  90% of edges under +0.006 ns. The clock gate copies' own stage did not
  grow either (mean 0.234 ns routed against 0.248 ns at the tree stage).
* The spread comes from a few outlying nets. Of the 2,762 drivers that
  feed no other driver, the middle 90% of the latest pins lie within
  2.474 to 3.007 ns, but 58 reach more than 0.3 ns past the median
  (2.756 ns) and 51 start more than 0.3 ns before it; at the tree stage
  these counts were 13 and 0.
* The latest pin (3.612 ns, frame control's event gate copies) is late by
  one net: ``clkbuf_7_52__f_core_clk_pad`` (``sg13g2_buf_16``, five loads
  over 484 um) drove 0.115 pF of wire at the tree stage, 0.185 pF with the
  clock nets routed alone and 0.352 pF once the signal nets were routed
  beside it. Its edge went from 0.206 to 0.464 ns, and the ``sg13g2_buf_4``
  leaf below it, with the slower slew at its input, from 0.229 to
  0.383 ns. The edges above it add 0.13 ns, mostly one trunk net
  (``clkbuf_2_1_0``, +0.152 ns).
* The clock nets ran 82% of their 339 mm of wire on Metal2 and Metal3
  (115 and 161 mm), the layers that carry most signal wire (1.20 and
  1.87 m), so a clock net's coupling depends on the signal wires that happen
  to run beside it.

The skew stage that follows the ECO moves early subtrees later, and sizes up
buffers in chains above late subtrees. It cannot size an
``sg13g2_buf_16`` or a clock gate, so on this layout it would leave the
latest pins where they are, above the 3.5 ns insertion target.

Release candidate R14 and the step counter
------------------------------------------

R13 was ``make signoff`` at ``af81dbc`` (8 threads, empty folder), stopped in
its placement once its synthesis showed why R12's placement failed: the
synthesized netlists of release 1.1 and of the gated RTL both ran frame
control's 48-bit ``step_next`` increment as a chain of about 110 cells
(data arrival 11.95 and 12.62 ns at slow, OpenSTA on the netlist with ideal
clocks and no wires), because Yosys's generic ABC pass turned the prefix tree
back into a chain. With frame control's cells kept out of that pass
(``2a9bc2f``) the path takes 11 cells and 1.88 ns, for 0.6% more cell area
and 52.84% scan netlist utilization (R13: 52.79%, limit 52% +/- 1).

R14 is ``make signoff`` at ``2a9bc2f`` (G11's tree code, 8 threads, empty
folder). Its figures so far, at slow:

==========================  ==========================================
step                        R14
==========================  ==========================================
placement                   core_clk setup -0.376 ns (R12: -0.934 ns)
tree stage                  core_clk 2.452 to 3.130 ns (0.678 ns),
                            setup -0.561 ns, hold +0.043 / +0.016 ns,
                            largest clock pin slew 0.337 ns
global route                0.507 ns; setup after repair -0.179 ns
clock nets routed alone     1.756 to 2.415 ns (0.659 ns)
routed and extracted        2.167 to 3.088 ns (0.921 ns), setup -0.578 ns,
                            hold -0.201 / -0.276 ns
==========================  ==========================================

The registers on no gate alone spread over 2.452 to 3.130 ns at R14's tree
stage: the four leaf passes left registers that lack the gate's whole delay
up to 0.4 ns early.

Clock pin slew of the gate copies
---------------------------------

The sign-off limits clock pin slew to 150 ps at typical, and the ECO buffers
every ``core_clk`` pin over 0.17 ns at slow (about 0.14 ns at typical). The
kit's clock gate is of strength 1, and on G9's routed layout 687 of its 2,553
copies gave their registers more than 0.17 ns (all copies of six to eight
registers; means 0.050, 0.100, 0.127, 0.156, 0.179, 0.199, 0.226 and
0.256 ns for one to eight registers); R14's tree stage reads 0.337 ns at
most. The tree runs G8 to G11 and R12 did not judge this, and the ECO's
buffers behind those copies come after the tree's balance. R14 carries it.

G12 to G15 therefore give every copy one buffer among its registers
(``sg13g2_buf_4`` for three or more, ``sg13g2_buf_2`` for fewer), so that
the copy drives one pin and every gated group has the same two stages. All
four start from R14's placement (copied database, 3 threads for the tree
stage); the estimates are ``make power-estimate`` on their tree stage.

=====  ====================================  ===============  ======  ======  =============  ======  ========
run    change                                arrivals (ns)    spread  setup   hold (ns)      pin     power
                                                              (ns)    (ns)    slow / fast    slew    (mW)
                                                                                             (ns)
=====  ====================================  ===============  ======  ======  =============  ======  ========
R14    G11's code (reference)                2.452 to 3.130   0.678   -0.561  0.043 / 0.016  0.337   —
G12    a buffer behind every copy, copies    2.452 to 3.175   0.724   -0.379  0.037 / 0.015  0.106   52.748
       within 80 um (2,506 copies)
G13    G12 with copies within 120 um         2.519 to 3.165   0.646   -0.707  0.032 / 0.015  0.129   49.654
       (1,890 copies)
G14    G12 with six leaf passes              2.708 to 3.175   0.467   -0.379  0.013 / 0.015  0.106   —
G15    G13 with six leaf passes              2.669 to 3.165   0.496   -0.707  0.065 / 0.016  0.129   49.972
=====  ====================================  ===============  ======  ======  =============  ======  ========

* The buffer behind each copy brings the largest clock pin slew from
  0.337 ns to 0.106 ns (G12) and 0.129 ns (G13) at slow, under the ECO's
  0.17 ns, so the ECO has no copy to buffer after the tree's balance.
* In G12 the copies' buffers take 2.7 mW (1,492 ``sg13g2_buf_4`` at
  2.25 mW, 1,086 ``sg13g2_buf_2`` at 0.41 mW): the gates of the pipeline
  stages let most cycles through, so their buffers switch nearly as often as
  a leaf. The copies themselves fall from 2.6 to 2.2 uW each, since they
  drive one pin. With copies within 120 um (G13, G15) a buffer drives the
  group's wire in place of the copy, and the clock group falls from
  31.9 mW to 28.8 and 29.1 mW (1,962 gates at 4.3 mW against 2,578 at
  5.6 mW, and fewer leaf buffers to feed them).
* Four leaf passes left registers on no gate 0.4 ns early (G12: the 11
  earliest sink drivers are pass-four stages at 2.45 to 2.65 ns); six
  passes add 46 and 11 more stages and bring those registers to 2.708 ns
  (G14) and the spread to 0.467 and 0.496 ns.
* G15's estimate, 49.972 mW, is about 49.1 mW less the 0.9 mW by which the
  estimate read above the sign-off on Q. Its setup at the tree stage
  (-0.707 ns) is worse than G14's (-0.379 ns); the route stage's and ECO's
  repairs take up such figures in R14 (-0.561 ns at its tree stage,
  -0.179 ns after the route stage's repair).

G15 through the route stage
---------------------------

G15's tree stage was routed by the route stage of ``b70c7f1``'s flow (4
threads). ``scripts/clock_stages.py`` on its tree stage against its routed
and extracted layout:

==========================  ==================  ==================  ==================
``core_clk`` at slow        G9 (no buffers)     R14 (G11's code)    G15
==========================  ==================  ==================  ==================
tree stage                  0.546 / 3.188 ns    0.678 / 3.130 ns    0.496 / 3.165 ns
global routes               0.393 ns            0.507 ns            0.490 ns
clock nets routed alone     0.622 ns            0.659 ns            0.528 ns
routed and extracted        1.182 / 3.612 ns    0.921 / 3.088 ns    0.740 / 3.075 ns
middle 90% of sink drivers  2.474 to 3.007 ns   —                   2.499 to 2.823 ns
over median + 0.3 ns        58                  —                   13
under median - 0.3 ns       51                  —                   0
setup, routed               -0.734 ns           -0.578 ns           -0.852 ns
hold, routed (slow / fast)  -0.326 / -0.379 ns  -0.201 / -0.276 ns  -0.087 / -0.258 ns
==========================  ==================  ==================  ==================

The copies' own stage moved by a median of +0.001 ns (1,962 edges) and the
buffers behind them by -0.004 ns. The latest pins (3.075 ns, bank P12's
access gate and the normalizer's gate) lie behind one ``sg13g2_buf_4`` leaf
that feeds four copies (``clkbuf_leaf_435``, +0.152 ns, and its copies
+0.124 ns with the slower slew), on a trunk branch that gained 0.137 ns on
two nets. The skew stage sizes up such a leaf (it drives no register) and
moves the early subtrees into its window; G15's layout goes on through the
ECO and the skew stage (8 threads) from here.

ECO of R14 and G15
------------------

R14 was resumed in its own folder with the ECO's mended reset bypass search
(``f7ff85b``'s ``flow/eco.tcl`` over ``2a9bc2f``, 4 threads), as a record
run and not as a release, and G15 went on from its route stage (8 threads).
Figures at slow from the ECO's logs:

===============================  ====================  ====================
step                             R14                   G15
===============================  ====================  ====================
before repair                    -0.578 / -0.201 ns    -0.852 / -0.087 ns
reset bypass delay cells         9 synchronizers       9 synchronizers
repair part, last reroute        -0.347 ns setup       (second repair +0.055)
antenna part, third reroute      -0.772 ns setup       -0.606 ns setup
clock pins over 0.17 ns slew     4,258 pins            none
buffers behind gate copies       697 (``mend_clock``)  none
last figure read                 +0.040 ns setup       -0.606 ns setup
                                 before mending
                                 round 2
===============================  ====================  ====================

(setup / hold where two figures stand.) The ECO of R14 put an
``sg13g2_buf_8`` behind 697 gate copies for their clock pin slew after the
tree's balance, as the slew record above expected; G15's copies drive
through their own buffers and the ECO found no pin to mend. R14's run was
stopped in its mending rounds at the end of the session, to free its cores
for the CI run; G15's ECO was still running then, and neither reached the
skew stage, the sign-off or a power figure at sign-off.
