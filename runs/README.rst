Runs
====

Every run below is the complete chip at ``LAGS = 6`` on 8 threads (6 for the
last placement), slow corner 1.08 V and 125 C for setup, with 5% OCV and the
specification's uncertainty. Slack is that of ``core_clk``; hold is the worst
hold slack at either corner. Placement figures use parasitics estimated from
placement and ideal clocks; later stages use propagated clocks. Area is the
core utilization of cells and SRAMs. A dash means that the stage did not
produce the figure.

======  ==========================================  =============  ========  =========  =========  ========  =====  =======
run     change                                      stage reached  WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC    util.
======  ==========================================  =============  ========  =========  =========  ========  =====  =======
P1      first placement, default ABC script         place          -6.5      —          —          —         —      —    
P2      delay-oriented ABC script                   place          -2.056    —          —          —         —      —    
P3      second repair after legalization            place          -1.950    -215.9     -0.664     —         —      —    
P4      buffer chains removed, product and          place          -0.904    -4.71      -0.664     —         —      56.9%
        operand registers
P5      scan enable buffered                        place          -0.911    -4.46      -0.664     —         —      57.1%
R1      P5 through clock tree and global route      global route   —         —          —          3         —      57.1%
P6      negation register, core at 52%              place          -0.561    —          -0.669     —         —      52.3%
R2      P6, smaller Metal2 and Metal3 reserve       global route   -2.487    -306.7     -0.613     0         —      52.3%
P7      interpolator weights registered             place          -0.377    -0.611     -0.672     —         —      54.0%
R3      P7 through the clock tree                   clock tree     -0.541    -1.641     +0.020     —         —      —
R3      P7, global route and antenna repair         global route   -2.624    -296.8     -0.559     0         —      —
R3      P7, detailed route (977 s)                  routed         -2.624    -296.8     -0.559     0         0      —
S0      full sign-off run on R3                     sign-off       -6.037    —          -0.332     —         —      —
R4      repair at global route (975 s)              global route   -1.938    —          -0.070     0         —      —
R4      detailed route, extracted                   routed         -3.531    -361.9     -0.087     0         0      —
R4      ECO on extracted parasitics, full reroute   routed         -2.798    -195.5     -0.206     0         0      —
P8      timing-driven global placement              place          -0.108    -0.108     -0.659     —         —      —
R5      ``make signoff`` from a clean checkout:     place          -0.043    -0.130     -0.661     —         —      —
        frozen RTL, named registers, 2,086.56 um
        core, timing-driven placement
R5      balanced clock tree                         clock tree     -0.514    -0.684     +0.004     —         —      —
R5      repair at global route (677 s)              global route   -2.433    —          -0.058     0         —      —
R5      detailed route, extracted                   routed         -2.261    -154.5     -0.041     0         0      —
R5      ECO, full reroute, extracted                routed         -1.278    -6.96      +0.017     0         0      54.9%
R5      sign-off run on R5's final layout           sign-off       -1.278    —          -0.669     —         4      —
R6      R5's layout, nets renamed apart from cells  sign-off       -1.808    -10.47     -0.290     —         4      54.9%
C1      equal lane capture delays                   clock tree     -0.514    —          +0.004     —         —      —
F1      R6's GDS, gap fill on Metal2 to Metal5      sign-off DRC   —         —          —          —         0      —
F2      F1, pieces under 1 um wide dropped          sign-off DRC   —         —          —          —         0      —
E9      ECO on R5's routed layout, changed nets     routed         -2.585    -32.0      -0.005     0         0      —
        rerouted only, extracted
X1b     R5's tree, clock nets routed first          clock routes   —         —          —          0         0      —
X2      R5, regions for the shared units            place          -12.076   —          —          —         —      —
X3      R5, central region only                     place          -12.371   —          —          —         —      —
X4      R5, four leaf passes                        clock tree     —         —          —          —         —      —
A1      bank request registers, fitted wire RC      place          -1.551    -10.909    -0.623     —         —      52.79%
A2      A1 with prefix carry trees everywhere       place          -0.788    -1.320     -0.631     —         —      52.75%
A2      A2's clock tree                             clock tree     -1.891    -16.319    -0.008     —         —      —
A2      A2's global route, stopped after 351        global route   —         —          —          —         —      —
        extra iterations without convergence
X5      C with frame control on the prefix map      place          -0.501    -2.366     -0.622     —         —      —
C       ``make signoff`` from a clean checkout      place          -0.773    -4.489     -0.622     —         —      —
C       C's clock tree                              clock tree     -0.542    -4.414     -0.003     —         —      —
C       C's global route, Metal2 to Metal5,         global route   —         —          —          —         —      —
        stopped after 221 extra iterations
C       global route with TopMetal1 open            global route   —         —          -0.661     4         —      —
C       repair on global routes (own estimate)      global route   -0.747    -5.6       +0.001     4         —      —
C       after repair, every path group; stopped     global route   —         —          -0.254     4         —      —
        in detailed routing on DRT-0352
X6      C's route stage with the guide fix          clock routes   —         —          -0.254     4         0      —
        (past DRT-0352; clock nets routed)
X7      X6's signal nets routed, extracted (all     routed         -0.922    —          -0.307     4         0      —
        groups; core_clk spread 1.073 ns)
X8      C's tree, clock nets routed globally first  global route   -3.531    —          -0.166     1         —      —
        (all groups; stopped on EST-0104)
X9      C's tree, clock nets alone, extracted       clock routes   —         —          —          0         0      —
        (spread 0.469 ns, insertion 2.851 ns)
X10     X8 with double spacing on every clock net   global route   -1.974    —          -0.117     113       —      —
        (all groups); first detailed pass 67,408
D1      ``make signoff`` from a clean checkout:     clock tree     -0.542    -4.414     -0.003     —         —      —
        placement and tree equal to C's
D1      route stage with the spacing rule, stopped  global route   —         —          —          —         —      —
        in the incremental route (GRT-0273)
D2      D's route stage without the rule            global route   -1.461    —          -0.177     1         —      —
        (after repair, all groups)
D2      detailed route, extracted (all groups;      routed         -0.830    —          -0.230     1         0      —
        core_clk spread 0.825 ns)
D2      ECO on extracted parasitics, changed nets   routed         -1.348    —          -0.016     —         0      —
        rerouted, three antenna rounds
D2      ``make signoff``: SIGNOFF FAIL (grid, ir,   sign-off       -1.348    -23.02     -0.016     —         0      56.98%
        stale antenna row; slack, clocks and
        electrical open); ``--release``: FAIL
X11     D2's route stage on 4 threads from a copy   routed         -0.830    —          -0.230     1         0      —
        of D's tree (same figures)
X12     C's tree, spacing rule on the 908 trunk     global route   -1.005    —          -0.298     79        —      —
        nets; stopped in antenna repair (GRT-0232)
X13     ECO on D2's routed database, two further    routed         -1.373    —          -0.020     —         0      —
        rounds (first reroute; stopped)
X14     X13 with its own rebuffer chains removed    routed         -0.674    —          -0.020     —         0      —
        (second reroute); third round RSZ-0074
X17     X14 with a hold margin of 0.08 ns (second   routed         -0.683    —          -0.021     —         0      —
        reroute; stopped)
X18     the flow's ECO on D2's routed database      routed         -0.648    —          -0.033     —         0      —
        (after antenna repair, hold unmended)
F       ``make signoff`` from a clean clone:        routed         -0.830    —          -0.230     1         0      —
        stages before the ECO as D's and D2's
F       ECO: own rebuffer chains removed, second    routed         -0.650    —          +0.000     —         0      —
        round, hold mended after antenna repair
F       ``make signoff``: SIGNOFF OPEN (slack,      sign-off       -0.650    -5.819     +0.0005    —         0      56.98%
        clocks, electrical); ``--release``: FAIL
X19     F with frame control on the prefix map      place          -0.653    —          —          —         —      —
X19     X19's clock tree (all groups)               clock tree     -1.755    —          +0.010     —         —      —
X19     X19's global route, before repair (all      global route   -4.855    —          -0.114     0         —      —
        groups)
X19     X19's route stage: setup repaired on        global route   -0.424    -3.3       —          —         —      —
        global routes, then stopped (GRT-0267 on a
        merged net when the chains were removed)
M1      ECO mending steps on F's final database,    routed         -0.650    -5.819     +0.014     —         —      —
        F's extraction, not rerouted
M2      M1's round routed and extracted             routed         -0.643    —          -0.006     —         —      —
G       ``make signoff``: frame control on the      routed         -1.244    —          -0.321     0         —      —
        prefix map, no buffering in the route
        stage's setup repair
G       ECO to the second round (stopped in the     routed         -0.366    —          +0.021     —         —      —
        first antenna round: 84 violations after
        12 passes)
X20     G with the delay model on the prefix map    routed         -0.229    —          -0.283     0         —      —
        (6 threads)
X20     ECO again: setup margin 0.3 ns, antenna     routed         +0.305    —          -0.004     —         0      —
        rounds on updated global routes (second
        round rerouted; first antenna round
        stalled at about 120 violations)
H       ``make signoff`` at ``bf98991``: stages     routed         -0.229    —          -0.283     0         —      —
        before the ECO as X20's
H       ECO to the second round, as X20's           routed         +0.305    —          -0.004     —         0      —
X21     X20's ECO with the database saved before    routed         +0.305    —          -0.004     —         179    —
        the antenna round and a violation report
        each pass: all 179 left in the channel
        between the central banks
X22     X21's saved database, long wires buffered   routed         +0.120    —          -0.033     —         0      —
        (600 um) and routed: 215 to 209 antenna
        nets; first antenna round routed to 0
X23     X21's saved database, rest of the ECO       sign-off       +0.235    —          +0.020     —         0      57.50%
        from the long-wire round (antenna to 0 in
        three rounds); sign-off fails only on
        three stale pending rows
I       ``make signoff`` at ``f24229a``: long-wire  routed         -0.308    —          -0.045     —         2      —
        round in the ECO's session (stopped in the
        first antenna round at 138 violations)
J       ``477b63e`` from I's route stage (stopped   routed         +0.305    —          -0.004     —         0      —
        at the ECO's second round)
K       ``make signoff`` at ``4e85b92`` (two-stage  sign-off       +0.235    —          +0.020     —         0      57.50%
        ECO), stages to route from I's build: ECO
        as X23's to the picosecond; SIGNOFF PASS,
        --release PASS, own skew and utilization
        checks fail
X24     skew step in the ECO's mending rounds,      routed         +0.252    —          +0.018     —         —      —
        from K's final layout, window 0.55 ns:
        spread 0.710 to 0.634 ns
X25     skew step, no leaf sizing, up to four       routed         +0.235    —          -0.093     —         —      —
        buffers a leaf: 0.713 to 0.634 ns after
        one round (stopped in the second)
X26     skew step on whole subtrees, window         routed         +0.236    —          +0.003     —         —      —
        0.5 ns: 0.616 ns after one round, 0.653
        after two (killed for memory in the third)
X27     X26 with each buffer timed in the session:  routed         +0.237    —          +0.016     —         —      —
        0.630 ns after one round, 0.648 after two
        (stopped at the third)
M       ``make signoff`` at ``efca604`` from an     sign-off       +0.235    —          +0.020     —         0      57.50%
        empty folder: K's figures at every stage;
        SIGNOFF PASS, --release PASS, own skew and
        utilization checks fail
X28     clock skew stage by hand from M's final     routed         +0.235    —          +0.030     —         —      —
        layout: moves timed on extracted wires,
        one round kept: 0.713 to 0.459 ns
X29     placement with the timing-driven repair     place          -0.138    —          -0.624     —         —      54.63%
        virtual (M: 54.42%, -0.788 ns)
X30     long-wire round on sg13g2_buf_4, before     routed         +0.305    —          -0.009     —         —      —
        routing: 0.28 points back
X31     area recovery at placement: 0.10 points     place          -0.869    —          -0.628     —         —      54.33%
        back
N       skew stage of ``437acf3`` on M's stages,    sign-off       +0.235    —          +0.030     —         0      57.51%
        one round: core_clk 0.459 ns; SIGNOFF
        PASS, own utilization check fails
X32     second skew round from N, window 0.35 ns:   routed         +0.235    —          +0.031     —         —      —
        0.619 ns (a sized tail came 0.36 ns
        early); not kept by the stage's rule
Q       ``make signoff`` at ``437acf3`` from an     sign-off       +0.235    —          +0.030     —         0      57.51%
        empty folder: M's and N's figures; SIGNOFF
        PASS, --release PASS, own utilization
        check fails (listed)
T       ``make signoff`` at ``e6ecfa2`` (release    sign-off       +0.235    —          +0.030     —         0      57.51%
        1.1) from an empty folder: Q's figures;
        SIGNOFF PASS, --release PASS, every own
        check passes
DX      the kit's extra DRC rule sets on Q's GDS    sign-off DRC   —         —          —          —         0      —
        (equal to T's but for time stamps): pass
G1      group clock gates, each gate fed from the   clock tree     -1.720    —          -0.023     —         —      —
        trunk: core_clk 1.063 ns spread
G4      leaf gate copies per 8 registers: 1.876     clock tree     -1.738    —          -0.011     —         —      —
        ns (copies up to 1.9 ns at slow)
G6      copies within 80 um, enables buffered:      clock tree     -0.311    —          -0.010     —         —      —
        0.752 ns
G9      leaves evened, four passes, lighter         clock tree     -0.264    —          -0.022     —         —      —
        leaves: 0.546 ns, about 49.4 mW estimated
G11     G9 with the scan enable nets repaired       clock tree     -0.264    —          -0.022     —         —      —
R12     ``make signoff`` at ``a17cbed`` (G6's       place          -0.934    —          -0.637     —         —      —
        tree code): placement
R12     tree stage: 0.880 ns, 51.56 mW estimated    clock tree     -1.011    —          -0.017     —         —      —
R12     routed: core_clk 1.070 ns                   routed         -0.967    —          -0.382     0         0      —
R13     ``make signoff`` at ``af81dbc``: stopped    synthesis      —         —          —          —         —      52.79%
        at placement for the step counter chain
R14     ``make signoff`` at ``2a9bc2f`` (G11's      place          -0.376    —          -0.629     —         —      52.84%
        tree code, prefix-tree step counter)
R14     tree stage: 0.678 ns, 50.59 mW estimated    clock tree     -0.561    —          +0.016     —         —      —
R14     routed: core_clk 0.921 ns; ECO stopped      routed         -0.578    —          -0.276     —         —      —
        (reset bypass search)
G12     a buffer behind every gate copy: pin        clock tree     -0.379    —          +0.015     —         —      —
        slew 0.106 ns, 0.724 ns, 52.75 mW est.
G15     copies within 120 um, six leaf passes:      clock tree     -0.707    —          +0.016     —         —      —
        0.496 ns, 49.97 mW estimated
G15     routed: core_clk 0.740 ns                   routed         -0.852    —          -0.258     —         —      —
U       ``make signoff`` at ``50ca654`` (release    place          -0.785    -6.940     —          —         —      52.76%
        1.1 with the defect repair)
U       tree stage: core_clk 0.316 ns               clock tree     -1.750    -11.925    +0.007     —         —      —
U       route stage after repair, stopped in the    global route   -0.898    -10.529    -0.236     61        —      —
        antenna repair's overflow search
U       route stage at ``3816cde`` (antenna repair  routed         -1.282    -12.228    -0.298     —         0      —
        allows congestion): core_clk 0.963 ns
U       ECO, repair part                            routed         -0.047    —          -0.003     —         0      —
U       ECO, long-wire round (then stopped)         routed         +0.058    —          -0.210     —         —      —
U       ECO again from ``eco_repair.odb``: one      routed         +0.122    —          -0.002     —         1      —
        short left (bank p03's SRAM)
U       skew round 1 at ``0b5bef6``, moves routed   routed         +0.181    —          -0.033     —         —      —
        its hold reroute stalled and was stopped
U       ``make signoff THREADS=8 SKEW_ROUNDS=0``    sign-off       +0.122    —          +0.014     —         0      57.48%
        at ``427e4eb`` (release 1.1.1): SIGNOFF
        PASS, --release PASS; own clock_report and
        antenna_strict fail
U2      ``make signoff THREADS=8 SKEW_ROUNDS=0``    sign-off       +0.122    —          +0.014     —         0      57.48%
        at ``421b96a`` on U's build (synthesis
        equal, no stage after it reran): SIGNOFF
        PASS, --release PASS; own checks as U
======  ==========================================  =============  ========  =========  =========  ========  =====  =======

A1's and A2's utilization is that of the outline check on the scan netlist.
X1 to X32, A1, A2, C, D1, D2, F, G, H, I, J, K, M, N, Q, T and DX are recorded in ``closure.rst``, U and U2 in ``repair.rst`` and E9 in
``eco.rst``. G1 to G15, R12, R13 and R14 are recorded in ``power.rst``, where the power
estimates stand beside the timing figures (G runs on 4 threads). From X7 on, slack is the worst over every path group.

The DRC figure of R5's sign-off row counts the kit's rules with markers (all
four are metal density rules); earlier DRC figures are the detailed router's
own count. F1 and F2 redraw the fill on R6's streamed GDS and run the
sign-off's DRC alone (see Metal fill runs). R5's sign-off hold figure is the
shift-mode removal miss from ``rst_n`` (func-mode hold passed there, on
incomplete clock parasitics); R6's is func-mode hold.

R5's -2.433 ns after repair at global route is a recovery path from
``rst_n`` into lane 0's reset synchronizer, the worst over every path group;
its routed figure (-2.261 ns) is that of ``core_clk``, in the normalizer.

S0 is the sign-off tool's own timing of R3's routed layout with extracted
parasitics. R4 and later runs time routed layouts with the same extraction
(``extract_corners`` in ``flow/views.tcl``), so their routed figures are
comparable with S0 and not with R3's.

The slack of R2 and R3 at global route is that of global routes with a
propagated clock tree whose ``core_clk`` skew was 1.48 ns
(``route/clock_tree.txt``), against 0.6 ns specified. Hold at placement is not
repaired; it is repaired after the clock tree (R3: +0.068 ns slow, +0.020 ns
fast), and global routing brings it back below zero. The DRC count of R3 is
the detailed router's own count, which fell from 22,031 after the first pass
to 0 after the fifth. The routed slack that ``flow/route.tcl`` prints after
extraction equals the global-route figures to the picosecond, so it may not
reflect the extracted parasitics; it has not been checked.
P7 utilization is after placement repair (52.5% at the floorplan).

Records
-------

* ``lags.rst``: the size at each ``LAGS`` and the choice of 6.
* ``repair.rst``: run U, the layout of release 1.1.1 (the defect repair).
* ``place.rst``: the placement runs, their causes and fixes.
* ``route.rst``: the clock tree and routing runs.
* ``place/``: report excerpts of P7 (timing, utilization, lanes, worst path),
  and ``place.png`` is P7's layout.
* ``route/``: excerpts of R3 (clock trees, global routing, antenna repair).
* ``route.rst`` also records S0, R4, its ECO, P8 and C1.
* ``signoff/``: R5, the clean ``make signoff``: its record (``README.rst``),
  the sign-off run's verdicts and failures (``report.txt``), the own checks
  (``checks.txt``) and the clock and lane report (``r5_lane_report.txt``).
* ``signoff/r6_report.txt``, ``signoff/r6_lane_report.txt``: R6, R5's layout
  with its nets renamed apart from cells.
* ``signoff/d2_report.txt``, ``signoff/d2_checks.txt``,
  ``signoff/d2_release.txt``, ``signoff/d2_lane_report.txt``: run D's sign-off
  (route stage D2), its own checks, the ``--release`` run on the same build,
  and its clock and lane report.
* ``signoff/layout.png``: run T's final GDS (release 1.1; Q's and N's drew the same layout), drawn by ``make picture``
  (``scripts/gds_picture.py``) at 1,000 pixels; the pictures of K's and M's
  GDS were one file byte for byte.
* ``signoff/x23_report.txt``, ``signoff/x23_lane_report.txt``: X23's sign-off
  lines, figures and own checks, and its clock and lane report.
* ``signoff/k_report.txt``, ``signoff/k_release.txt``, ``signoff/k_checks.txt``,
  ``signoff/k_lane_report.txt``: run K's sign-off, the ``--release`` run on
  the same build, its own checks and its clock and lane report.
* ``signoff/m_report.txt``, ``signoff/m_release.txt``, ``signoff/m_checks.txt``,
  ``signoff/m_lane_report.txt``: run M's sign-off, the ``--release`` run on
  the same build, its own checks and its clock and lane report.
* ``signoff/n_report.txt``, ``signoff/n_checks.txt``,
  ``signoff/n_lane_report.txt``: run N's sign-off, its own checks and its
  clock and lane report.
* ``signoff/q_report.txt``, ``signoff/q_release.txt``, ``signoff/q_checks.txt``,
  ``signoff/q_lane_report.txt``: run Q's sign-off, the ``--release`` run on
  the same build, its own checks and its clock and lane report.
* ``signoff/t_report.txt``, ``signoff/t_release.txt``, ``signoff/t_checks.txt``,
  ``signoff/t_lane_report.txt``, ``signoff/t_worst_paths.txt``: run T (release
  1.1): its sign-off, the ``--release`` run on the same build, its own checks,
  its clock and lane report with the lockup latch lines, and its worst setup
  and hold paths.
* ``power/t_breakdown.txt``: the power of T's build by unit and by kind, made
  by ``scripts/power_breakdown.py`` (a generated file).
* ``power.rst``: the power recovery runs G1 to G8 and R12's tree stage, judged
  at the tree stage with a power estimate beside the timing figures.
* ``signoff/q_worst_paths.txt``: the worst setup path at slow and the worst
  hold path at fast of Q's sign-off (N's are the same).
* ``signoff.csv``: the figures that N's sign-off run recorded (Q's ``--record``
  wrote the same file) (K's and M's
  ``--record`` wrote the file before, with the ECO's layout).
* ``views.rst``: V1, the hand-off views written and read back from R6's
  layout, with the read-back failing on bad views, and F1, the floorplan
  check on R6's databases.
