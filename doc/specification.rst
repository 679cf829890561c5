bandaisan-xcorr specification
=============================

bandaisan-xcorr is a four-channel intensity interferometry correlator on IHP
SG13G2. Four digitizers each forward an 8-bit photocurrent sample and a
one-second marker bit at 100 MS/s on their own clock. The chip aligns the four
streams on the marker, removes each channel's running mean, delays each channel
by a host-loaded geometric-delay model with a fractional-sample interpolator,
and correlates the six telescope pairs over ``LAGS`` lags. Lag sums build up in
one SRAM bank per pair and are normalized by the product of the pair's channel
means at each frame end. A host reads finished frames over SPI and is told by
``irq`` that a frame is ready.

The chip is hardened as one flat level, ``xcorr_chip``, whose top module holds
the pad ring. ``LAGS`` is 6 (see `Size`_). Ports, registers and SPI commands are
given in the interface document (*bandaisan-xcorr interface*). This document
gives the behaviour, the numbers that verification needs, the clocking and the
floorplan.

Data path
---------

Samples and steps
~~~~~~~~~~~~~~~~~

Each lane delivers one sample per rising edge of its ``lanek_clk``: an unsigned
8-bit photocurrent value ``x`` and a marker bit. The marker is set on exactly one
sample per second on every lane. Once the four lanes are aligned, the chip takes
one sample from each lane together. Such a set is a *step*, and steps are
numbered from 0 at the alignment marker. The step index ``n`` is 48 bits wide.
All arithmetic below is defined on steps, not on clock cycles, so the results
do not depend on the phases of the five clocks.

Names used below:

============  ==========================================================
symbol        meaning
============  ==========================================================
``x_c[n]``    raw sample of channel ``c`` (0 to 3) at step ``n``
``y_c[n]``    sample after mean subtraction, signed 8 bits
``z_c[n]``    interpolated sample, signed 6 bits
``M_c[n]``    running mean after step ``n``, unsigned 8.16 (24 bits)
``r_c[n]``    dither word of channel ``c`` at step ``n``, 32 bits
============  ==========================================================

Dither generator
~~~~~~~~~~~~~~~~

Each channel has a 32-bit Galois LFSR that shifts right once per step with the
feedback mask ``0x80200003``::

    r[n+1] = (r[n] >> 1) ^ (r[n] & 1 ? 0x80200003 : 0)

At the alignment step (``n = 0``) each generator is loaded with its seed:

=======  ==============
channel  seed ``r[0]``
=======  ==============
0        ``0x2F6B1C35``
1        ``0x5A3D9E47``
2        ``0x71C48B29``
3        ``0x6E15D3A3``
=======  ==============

Both roundings in the data path add dither that is uniform over one output step
before truncating, so the rounded streams carry no offset that depends on the
fraction of the mean. Without it, two channels whose means have the same
fraction would show a false correlation that grows with the frame length.

Baseline
~~~~~~~~

The running mean restarts at every alignment. ``M_c[-1] = 0``, and at each step
the mean is updated with the shift ``s[n] = min(k, floor(log2(n + 1)))``::

    M[n] = M[n-1] + ((x[n] * 2**16 - M[n-1]) >>> s[n])

``>>>`` is an arithmetic shift of the signed 25-bit difference (floor). The shift
``k`` is the ``BASELINE_SHIFT`` field (4 to 15, 14 after reset). While ``s`` is
below ``k`` the update weight follows the step count, close to a cumulative
average, so the mean settles within the first ``2**k`` steps. The baseline is
*warm* from the step at which ``s[n] = k``, that is ``n >= 2**k - 1``.

A write to ``BASELINE_SHIFT`` changes ``k`` at a ``core_clk`` edge 3 to 5 core
cycles after the rising edge of ``spi_sclk`` that clocks the write's last bit.
The warm test of a step reads ``k`` in the core cycle in which the step is
taken. The mean update of a step reads it in the core cycle after the step
before it was taken, which is the same cycle when steps come on consecutive
cycles. A step taken up to 3 core cycles after that ``spi_sclk`` edge therefore
uses the old ``k`` in both, and a step taken 6 or more core cycles after it,
whose previous step was taken 5 or more core cycles after it, uses the new
``k`` in both.

The output uses the mean from before the update::

    y[n] = sat8(floor((x[n] * 2**16 - M[n-1] + r[n][15:0]) / 2**16))

``sat8`` saturates to -128 and +127.

Delay model
~~~~~~~~~~~

Each channel has an active model (``D``, ``V``, ``A``) and a shadow copy that the
host writes. All four shadows are copied into the active models together at an
*apply step* (see `Run control`_).

=====  ==================  ====================================================
value  format              meaning
=====  ==================  ====================================================
``D``  unsigned, 48 bits   delay in units of 2**-38 samples (10 integer bits)
``V``  signed, 48 bits     rate in units of 2**-46 samples per microsecond
``A``  signed, 32 bits     acceleration in units of 2**-46 samples per µs²
=====  ==================  ====================================================

The model advances every 100 steps (1 µs at 100 MS/s), counted from the apply
step ``n_a``. At each step ``n = n_a + 100 j`` with ``j >= 1``, before the step
is used::

    D = clamp(D + (V >>> 8), 0, D_MAX)
    V = sat(V + 2 A, -(2**46 - 1), 2**46 - 1)

``D`` is computed with enough bits that the sum cannot wrap before the clamp.
After a loss of alignment the models keep advancing with the steps, but they
are stale and no run uses them until the next apply.
``D_MAX`` is ``1016 * 2**38 - 1``, so the integer part is at most 1,015. Because
``|V| < 1`` sample per microsecond, the integer part of ``D`` changes by at most
one per update. An apply copies the shadow ``V`` as written and the saturation
acts only at an update, so the host must write ``V`` within ``±(2**46 - 1)``. The clamp also holds when the shadow ``D`` is written above
``D_MAX``. After reset and until the first apply, ``D``, ``V`` and ``A`` are 0.

The integer delay of step ``n`` is ``D_int = D[47:38]`` and its phase is
``p = D[37:34]``. The effective delay is ``D_eff = D_MIN + D_int`` samples with
``D_MIN = 2``, the minimum that the delay line's word pairing allows.

Delay line and interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel's ``y`` stream is written into a 1,024-sample ring (a two-port
512x16 SRAM, two samples a word, written when the odd sample of a pair
arrives). For step ``n`` the interpolator reads the four samples
``y[s]``, ``y[s-1]``, ``y[s-2]``, ``y[s-3]`` with ``s = n - D_eff + 1`` and
forms::

    z[n] = sat6(floor((h[p][0] y[s] + h[p][1] y[s-1] + h[p][2] y[s-2]
                       + h[p][3] y[s-3] + r[n][31:23]) / 512))

``sat6`` saturates to -32 and +31. The coefficients are cubic Lagrange weights
for the nodes ``s``, ``s-1``, ``s-2``, ``s-3`` evaluated at a delay of
``D_eff + p/16``, scaled by 128 and rounded, with the largest weight of each
phase corrected so that every row sums to 128. The interpolator therefore has a
gain of 1/4, which maps the 8-bit range of ``y`` onto the 6-bit range of ``z``.
At ``p = 0``, ``z[n]`` is ``y[n - D_eff] / 4`` rounded with dither.

=====  ====  =====  =====  ====
phase  h0    h1     h2     h3
=====  ====  =====  =====  ====
0      0     128    0      0
1      -2    123    8      -1
2      -4    118    17     -3
3      -6    112    26     -4
4      -7    105    35     -5
5      -8    98     44     -6
6      -8    89     54     -7
7      -8    81     63     -8
8      -8    72     72     -8
9      -8    63     81     -8
10     -7    54     89     -8
11     -6    44     98     -8
12     -5    35     105    -7
13     -4    26     112    -6
14     -3    17     118    -4
15     -1    8      123    -2
=====  ====  =====  =====  ====

The table is generated by ``model/coefficients.py``.

Correlator
~~~~~~~~~~

The six pairs are (0, 1), (0, 2), (0, 3), (1, 2), (1, 3) and (2, 3), named P01 to
P23, with pair index 0 to 5 in that order. For the pair (i, j), i < j, lag ``k``
runs from ``-LAGS/2`` to ``LAGS/2 - 1`` and contributes at each step ``n``:

=============  ===============================
lag            product
=============  ===============================
``k >= 0``     ``z_i[n] * z_j[n - k]``
``k < 0``      ``z_i[n + k] * z_j[n]``
=============  ===============================

Lag 0 multiplies the newest sample of both channels. Samples from before the
start of a run (see `Run control`_) count as zero. Products are accumulated in
17-bit short accumulators over blocks of 32 steps, and each block is then
*folded*: its 32-step sum is added to the pair's 40-bit lag sum in the bank. A
block sum lies between -31,744 and +32,768.

Frames
~~~~~~

A frame is a whole number ``L`` of blocks (folds), from 128 to ``2**24 - 1``.
``L`` is taken from ``FRAME_LENGTH`` at the first step of each frame. Frames
follow each other without a gap while the run lasts. Frame numbers count up by
one from 0 after reset and continue across runs. The apply step belongs to no frame: a frame in progress ends before it. A frame's lag sum for lag
``k`` is the sum of its ``32 L`` steps' products, which fits in 40 bits because
``L < 2**24``.

At the end of a frame the chip latches the four means ``M_c`` after the frame's
last step, and the normalizer replaces every lag sum ``S`` of pair (i, j) with::

    P = M_i[23:8] * M_j[23:8]                        (unsigned, 32 bits)
    Q = sign(S) * floor(|S| * 2**32 / P)              (48 bits, 16 fraction bits)

``Q`` is the lag sum over the product of the means with 16 fraction bits. If
``P`` is 0, the result is 0 with the saturation flag set. If ``|S| >= P * 2**15``
the quotient does not fit, and the result is ``+(2**47 - 1)`` for ``S >= 0`` and
``-(2**47 - 1)`` otherwise, with the flag set. A dark channel (mean 0) therefore
gives flagged results instead of a division by zero.

Bank word layout
~~~~~~~~~~~~~~~~

Each pair's bank holds 32 frame slots of 16 words. Frame ``f`` uses slot
``f mod 32``, and word ``w`` of slot ``s`` has address ``16 s + w``.

=======  ====================================================================
word     contents
=======  ====================================================================
0 to     lag ``k = w - LAGS/2``. While accumulating: the lag sum in bits
LAGS-1   [39:0], bits [63:40] zero. After normalization: bit 63 set, bit 62
         the saturation flag, bits [61:48] zero, ``Q`` in bits [47:0]
13       ``M_i`` in bits [23:0], ``M_j`` in bits [55:32], other bits zero
14       step index of the frame's first step in bits [47:0], model epoch in
         bits [55:48], alignment count (alignments gained since reset, the
         first being 1, modulo 256) in bits [63:56]
15       status (below)
=======  ====================================================================

Words from ``LAGS`` to 12 are not written. The status word:

=======  ==================================================================
bits     meaning
=======  ==================================================================
[31:0]   frame number
32       finished: the slot holds the frame's final contents
33       invalid: the frame ended early and its results must be discarded
[35:34]  end cause: 0 normal, 1 loss of alignment, 2 model apply
36       at least one result of this pair is saturated
[47:40]  model epoch under which the frame ran
=======  ==================================================================

Other bits are zero, and bit 36 is 0 in an invalid frame's status. A frame's status is first written, with bit 32 clear, in
the access that writes its first fold, before any lag word of the slot is
overwritten. A host that reads a slot therefore reads the status word, the
data, and the status word again, and accepts the data only if both status
reads show the same frame number with bit 32 set and bit 33 clear.

When a frame ends normally, words 13 and 14 are written, then every lag word is
normalized, then the status is written with bit 32 set. When a frame ends early,
the fold in progress completes and the status is written with bits 32 and 33
set and the cause. Its lag words and words 13 and 14 are then undefined.

Alignment
---------

The aligner reads the heads of the four lane FIFOs. It has two states.

``SEEK``
    A lane whose head sample has no marker discards it. A lane whose head has a
    marker holds it. When all four heads carry a marker, the four samples are
    taken together as step 0 and the aligner enters ``ALIGNED``. While seeking,
    a lane that reports a FIFO overrun discards its head even if it carries a
    marker. After reset the aligner is in ``SEEK``.

``ALIGNED``
    Whenever all four FIFOs hold a sample, one sample is taken from each as the
    next step. At most one step is taken per core cycle.

Alignment is lost, and the aligner returns to ``SEEK``, on any of these
conditions. Each sets its cause bit for the lanes named in ``LOSS_CAUSE``:

=============  ==============================================================
cause          condition
=============  ==============================================================
overrun        a lane's FIFO was full when a sample arrived (the sample is lost)
reset          a lane is held in reset
empty          a lane's FIFO has been empty for more than 16 consecutive core
               cycles while at least one other lane's FIFO held a sample
marker         the four FIFO heads are present and some carry the marker and
               others do not (the cause is set for the lanes without the
               marker). No step is taken, and the marked heads stay for the
               next seek
=============  ==============================================================

On a loss the run stops (see `Run control`_), ``ALIGN_LOST`` is raised, and the
aligner seeks again, discarding samples without a marker. A lane that is only a
few samples late at one marker is therefore realigned at that marker, and a
slip shows again at the next one. A stopped lane clock is reported either as
``empty`` on the stopped lane or as ``overrun`` on a lane that kept running,
whichever condition is met first. Conditions
met while seeking, such as an overrun, set no cause bit. A step in
which all four lanes carry the marker is a *shared marker*. Lanes whose marked
samples reach their pins more than one sample period apart wait in the FIFO.
Skews of up to 4 samples between the lanes' markers are always absorbed. From
16 samples on, the early lanes' FIFOs overrun while they hold their markers, the
held markers are dropped, and the aligner waits for the next marker. Between
the two the outcome depends on the clock phases.

Every shared marker records the number of the frame in progress (or, if no
frame is in progress, the number the next frame will take). At an apply step
during a run it records the frame that the apply ends, which is one frame
earlier than needed and errs on the safe side. At a loss this
number is copied to ``SUSPECT_FRAME``. A lane can slip by a sample without any
other symptom, and the slip then shows only at the next marker. The host must
discard every frame from ``SUSPECT_FRAME`` on.

Run control
-----------

The correlator has three run states, shown in ``STATUS.RUN_STATE``.

``STOPPED``
    After reset and after every loss of alignment. The pair arrays are idle and
    their taps and short accumulators cleared. The active delay models are
    stale.

``SETTLING``
    Entered at an apply step. The arrays stay idle.

``RUNNING``
    Entered from ``SETTLING`` at the first step ``n`` with
    ``n >= n_a + 1056`` and a warm baseline. That step is the first step of a
    run and of its first frame, and frames follow back to back.

The host loads the four shadow models and writes ``MODEL_APPLY``. The apply is
then pending, and the next shared marker while aligned is the apply step
``n_a``: at that step all four shadows are copied into the active models, the
model epoch counts up, and the pending bit clears. If the apply is pending when
alignment is gained, the alignment marker itself is the apply step. Shadow
writes while an apply is pending are refused and raise ``MODEL_REFUSED``.

An apply during ``SETTLING`` restarts the settling count. An apply during
``RUNNING`` ends the frame in progress early (cause 2) and returns to
``SETTLING``, because the delay can jump by many samples at an apply. A loss of
alignment ends the frame in progress early (cause 1), cancels a pending apply
and makes the active models stale, so a new run needs a new apply after the
loss. The models would otherwise continue from the delays that they held when
the loss began, which can be many samples off. A loss takes effect after every
step that the aligner took before it, so an apply step just ahead of a loss
still counts in ``MODEL_EPOCH``, a shared marker just ahead of it still records
its frame for ``SUSPECT_FRAME``, and the run is ``STOPPED`` afterwards.

Warmth is needed only to enter ``RUNNING``. A run continues if a later
``BASELINE_SHIFT`` write makes the baseline cold, and ``STATUS.WARM`` then reads
0.

The 1,056-step wait covers the largest delay window, whose oldest tap lies
1,019 samples back, so no frame reads a delay-line word written before the
apply. Together with the warm baseline it also keeps the start of a run clear
of the mean's settling error.

Clock gates stop the pair arrays while the run is stopped, the divider between
frames, and each channel's delay-model datapath between updates. A pair's gate
closes only when its fold engine is idle and has no request outstanding, so a
loss of alignment during a fold lets the fold and the early-end status write
complete.

Bank schedule
-------------

A bank has one port, which serves three requesters with fixed priority: the
fold engine, then the normalizer, then the host. The normalizer and the host
sit across the die from most banks, so each bank first takes their requests
(request, write flag, address and write data) into registers of its own and
arbitrates only on these and on the fold request of its own pair, which is
placed beside it. The acceptance, the read-valid flags and the read data leave
the bank from registers, and no path runs from a bank's request inputs to its
outputs within a cycle.

A fold reads and writes each lag word, in the order read, read, free, write,
write for each pair of lags. The read data is registered at the SRAM's output,
and the 40-bit add goes into the launch register of the SRAM's data input in
the next cycle, so a pair of lags takes five cycles and a fold ``5 LAGS / 2``
cycles, of which ``2 LAGS`` use the port. The free cycles go to the normalizer
or the host. The first fold of a frame writes ``LAGS`` words without reading
plus the status word. Folds come at most once every 32 core cycles.

The bank registers a normalizer request one cycle after the normalizer raises
it and grants it from that register, and the acceptance reaches the normalizer
one cycle after the grant. A normalizer access therefore takes three cycles,
and a bank grants the normalizer at most once in three cycles. The normalizer
sends at most three accesses in a row to one bank (means, index and first read,
a result and the next read, or the last result and the status) and then divides
for about 59 cycles. A word whose divisor is zero or whose quotient saturates
skips the division, so on such a pair the reads and results follow each other
about 7 and 3 cycles apart. A read still needs at least 7 cycles before its
result, and free fold cycles are 5 apart, so the normalizer takes at most two
of any three free cycles in either case. A host read is held at the bank in the same way and waits
only for fold cycles and for these normalizer grants, so it waits longest when
the normalizer takes every free cycle of a fold. A host read therefore waits at
most ``5 LAGS / 2 + 4`` core cycles (19 cycles or 162 ns at ``LAGS = 6``), and
the SPI bank read command has a dummy byte of 800 ns at 10 MHz between its
address and its first data bit.

The normalizer performs ``6 LAGS`` divisions per frame, plus two metadata
writes and a status write per bank. Counted from its states, without waits for
folds, a bank takes ``26 + 58 LAGS`` core cycles, plus two for each negative
result, so a frame takes at most 2,244 to 2,316 core cycles at ``LAGS = 6`` and 3,636
to 3,756 at ``LAGS = 10``. The shortest frame (128 folds, 4,096 steps) lasts 4,818
core cycles at full rate, so a frame is always normalized before the next one
ends.

At 10 MHz the host needs about 400 µs to read one frame. It can read every
frame only when frames are at least about 2,048 folds (655 µs) long. Shorter
frames are legal. A frame that ends normally and is overwritten before the host
acknowledged it in ``FRAME_ACK`` is counted in ``RING_OVERRUNS`` and raises
``RING_OVERRUN`` when the next frame claims its slot.

Latency
-------

Latency is counted from the rising edge of ``lanek_clk`` at its pin that
launches a sample to the rising edge of ``core_clk`` at which that sample's
lag-0 product is in the short accumulator, with the programmed integer delay at
0. The pipeline is:

======================================================  ==============
segment                                                 core cycles
======================================================  ==============
launch at the pin to the aligner register               4.8 to 6.0
baseline subtract into the delay-line write             1
minimum delay ``D_MIN`` of two samples                  2.35
delay-line read address, read and output register       3
interpolator (products, then sum and rounding)          2
two distribution registers                              2
product register, then the short accumulator            2
total                                                   17.2 to 18.4
======================================================  ==============

The first segment holds the capture register, the FIFO write, the two-flop
pointer synchronizer, the head read and the wait for a later lane of up to one
sample. The bench run ``latency`` measured 17.2 to 18.1 core cycles at zero
delay, over the lane phases that it drives. The latency is at most 20 core
cycles for every lane whose marked samples reach the pins within one sample
period of the latest lane's. It is equal on the four
channels: samples of one index on all four lanes reach the lag-0 accumulators at
the same core edge, because the aligner takes them together and every channel
passes the same number of register stages. A programmed integer delay ``D_int``
adds ``D_int`` samples (10 ns each). The chip records, for each channel, the
``CYCLE`` value at which the shared marker's sample reaches its lag-0
accumulators (``MARK_CYCLE_c``), so the latency can be measured at the ports.

Clocks and resets
-----------------

Clocks
~~~~~~

=============  ==================  ============  ===========
clock          source              ``func``      ``shift``
=============  ==================  ============  ===========
``core_clk``   pad, north edge     8.51 ns       40 ns
``lanek_clk``  pad, lane k centre  10 ns         40 ns
=============  ==================  ============  ===========

The five clocks are asynchronous to each other in ``func``. In ``shift`` the
tester drives all five clock pins with one 25 MHz waveform in phase, and the
shift constraints time them as one synchronous set. Each lane clock clocks only
that lane's capture and FIFO-write registers. Every other register, the ten
SRAMs and the FIFO read sides run on ``core_clk``.

Only two kinds of signal cross between clocks. The FIFO pointers cross as Gray
codes through two-flop synchronizers, and the FIFO words are read only after
the pointer that covers them has been synchronized. The resets cross through
reset synchronizers.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the north edge, 936 um from the west die edge. A
buffered trunk carries it into the core, where one tree serves every register,
clock gate and SRAM clock pin. Its buffers stand up to 300 um apart, because a
kit buffer takes about 0.12 ns at the slow corner whatever it drives up to
that length. The tree is balanced at the slow corner, so that each clock gate's
group and each SRAM clock pin centres within 0.05 ns of the registers. Each
lane clock has a tree of its own inside its lane receiver, with leaf clusters
of at most 8 sinks within 60 um and a buffer every 100 um, over the capture
registers at the data pads and the FIFO-write registers near the clock pad.

The skew and insertion targets are budgets against the paths below. Skew
counts on every path within a clock, insertion on every path to or from a
port:

=================================  ==============================================
path                               budget
=================================  ==============================================
SRAM clock to output register      1.3 ns for wire and skew (see `Interfaces and
                                   timing budgets`_), 0.7 ns of it left after the
                                   0.6 ns of ``core_clk`` skew
``core_clk`` register to port      three cycles (25.5 ns), less the 4.0 ns board
(``spi_miso``, ``irq``)            delay and 3.5 ns of insertion: 18 ns for the
                                   register, the wire and the pad into 10 pF
lane pin to capture register       the capture window below, in which the lane
                                   clock's insertion is matched by the data
                                   bit's delay
=================================  ==============================================

The lane capture window follows from the board's timing. A bit is stable at
the pin from 6.5 ns after the launching edge until the next edge, 3.5 ns, of
which the uncertainty takes 0.3 ns for setup and 0.05 ns for hold. If a bit's
path from its pin to its capture register is longer than the lane clock's path
by an offset, the setup slack before OCV is 3.2 ns less the register's setup
time and the offset, and the hold slack is the offset less the register's hold
time and 0.05 ns. Both must be positive at both corners, although pad delay roughly
doubles from fast to slow, so the offset is held small by matched delays, and
every bit of a lane must have nearly the same offset: the window that the lane
keeps is 3.15 ns less the setup and hold times and the spread of the offsets
over its nine bits. The table gives the routed and extracted figures of run
N's final layout (the clock skew stage on run M's layout, commit
``437acf3``), and beside them those of run R6, which predates the changes
after RTL freeze, the equal capture delays and the spread measured on the
gate's arcs, and of run C's clock tree stage:

==================================  ===============================  ===============================
figure                              slow                             fast
==================================  ===============================  ===============================
``core_clk`` skew, insertion        0.459, 3.318 (N);                0.284, 1.504 (N);
                                    0.924, 3.281 (R6);               0.465, 1.507 (R6)
                                    0.294, 3.466 (C, tree)
lane clock skew, insertion          0.087, 0.989 (N);                0.033, 0.406 (N);
(worst lane)                        0.119, 0.970 (R6);               0.047, 0.408 (R6)
                                    0.124, 1.088 (C, tree)
lane setup slack (worst lane)       0.414 (N); 0.459 (R6);           1.857 (N); 1.873 (R6);
                                    0.428 (C, tree)                  1.871 (C, tree)
lane hold slack (worst lane)        0.635 (N); 0.194 (R6);           0.261 (N); 0.055 (R6);
                                    0.599 (C, tree)                  0.236 (C, tree)
lane data-bit spread (worst lane),  0.412 (N); 0.873 (R6);           0.336 (N); 0.552 (R6);
on the gate's arcs                  0.430 (C, tree)                  0.343 (C, tree)
==================================  ===============================  ===============================

Resets
~~~~~~

``rst_n`` clears every register of the chip asynchronously and is released
through a two-flop reset synchronizer in each of the five clocks. It must be
held low for at least 50 ns. While it is low no port accepts a transfer. The
core leaves reset at the second rising edge of ``core_clk`` after ``rst_n``
rises, so ``CYCLE`` takes the value 1 at the third. This holds when ``rst_n``
rises between 4.0 ns after a rising edge of ``core_clk`` and 4.0 ns before the
next.

``LANE_RESET[k]`` in ``CONTROL`` resets lane k alone: its capture registers, the
write side of its FIFO (in ``lanek_clk``) and the read side of its FIFO (in
``core_clk``). The reset asserts asynchronously in the lane clock and is
released through that lane's reset synchronizer two lane-clock edges after the
bit clears. It must be held for at least 8 cycles of the lane clock, which any
two SPI writes guarantee. While it is set the lane accepts no sample, and the
aligner is not aligned. The first sample taken after the reset ends is the one
captured at the lane's first clock edge out of reset.

The read side is cleared asynchronously, at a time that no timing check
bounds, so the aligner does not use lane k's FIFO outputs while the bit is set.
It reads the bit from the register file in ``core_clk`` and treats lane k's
FIFO as empty and without overrun from the edge that sets the bit. No other
register depends on a lane reset.

After ``rst_n``, the SPI slave waits for ``spi_cs_n`` to be high before it
accepts a transaction. A transaction whose ``spi_cs_n`` fell during reset is
ignored until ``spi_cs_n`` rises.

In ``shift`` mode ``test_mode`` bypasses every reset synchronizer to ``rst_n``,
and every functional reset source (the lane reset bits among them) is gated by
``test_mode`` where it joins ``rst_n``, before it reaches any register's clear
pin. Shifting a pattern through the register file therefore cannot clear other
registers.

Interfaces and timing budgets
-----------------------------

The lanes are SDR, launched on the forwarded rising edge. Data and marker
arrive 0 to 6.5 ns after the rising ``lanek_clk`` at its pin, because the
digitizer board's output spread and cable skew take 65% of the period. The
board drives every input with a transition of 0.5 ns, and the SDC sets it.

===================================  ======================================
path                                 budget at the slow corner
===================================  ======================================
lane data to capture register        10 - 6.5 - 0.3 = 3.2 ns, less the
                                     pad's fall delay and OCV on both paths
SRAM clock to output register        8.51 - 0.25 - 6.6 x 1.05 = 1.3 ns for
                                     wire and skew, with no logic between
fold add (40 bits) into bank input   a full cycle, since input setup is
                                     negative. Hold of 1.05 ns needs delay
                                     cells
SPI, IRQ and reset                   three cycles (25.5 ns), less 4.0 ns
                                     and the pad's delay into 10 pF
===================================  ======================================

The SPI inputs, ``rst_n``, ``spi_miso`` and ``irq`` are timed as three-cycle
paths against ``core_clk``. The SPI inputs are oversampled and change at most
once every five core cycles (SPI timing in the interface document), ``rst_n``
is held for at least 50 ns, and the ``spi_miso`` and ``irq`` output registers
change at most once in any three core cycles. The RTL carries an assertion for
each of these registers. Removal from ``rst_n`` is not timed at the two stages
of the core-domain reset synchronizers (the core's and each lane's read side).
A release near a clock edge can leave only the first stage metastable, since
the second stage loads the first stage's reset value at that edge, and the
second stage resolves it. Their recovery is bound to one core period from
the pin, as for the lane reset synchronizers. In the shift mode
``rst_n`` reaches every clear pin past the synchronizers, and removal is timed
there. It is not timed at the same synchronizer stages in the shift mode
either: with ``test_mode`` high their outputs reach no clear pin, ``rst_n`` is
held high for the whole shift, and the shift loads the stages with chain data
after the release, so a release in their removal window changes nothing that
a shift loads or unloads. Their recovery stays timed.

Each lane's capture registers are placed one at each data pad, and every data
and marker bit passes a matched delay built from the same buffer cells as the
lane's clock spine, so that data and clock track from the fast to the slow
corner. The input pad's fall delay exceeds its rise delay by 0.55 to 0.68 ns at
the slow corner and 0.25 to 0.30 ns at the fast corner. Each bit's matched
delay therefore also holds a rise-only delay, an AND of the bit with a copy of
itself through ``sg13g2_dlygate4sd3_1``, which delays the rising edge by about
the same amount and leaves the setup-critical falling edge alone.

The gate takes only two of its four timing arcs. Let ``a`` be the bit at the
AND's direct input and ``b`` the copy through the delay cell, which follows
``a`` after a delay ``d`` of less than 1 ns at the slow corner. A lane bit keeps
each level for at least 10 - 6.5 = 3.5 ns at the pin and 2.8 ns after the pad,
far longer than ``d``, so ``a`` and ``b`` differ only during the ``d`` after each
edge of ``a``:

=====  ==========================  ==========================  ==========================
edge   before                      during ``d``                after
=====  ==========================  ==========================  ==========================
rise   ``a`` 0, ``b`` 0, output 0  ``a`` 1, ``b`` 0, output 0  ``a`` 1, ``b`` 1, output 1
fall   ``a`` 1, ``b`` 1, output 1  ``a`` 0, ``b`` 1, output 0  ``a`` 0, ``b`` 0, output 0
=====  ==========================  ==========================  ==========================

The output rises when ``b`` rises and falls when ``a`` falls. When ``a`` rises
and when ``b`` falls, the other input holds the output low, so those two arcs
carry no transition. The static timer still takes the later of the two arcs
for each edge and so times a fall through the delay cell that never occurs.
The arrival spread is therefore measured, at each capture register's D pin, on
the two arcs that the gate takes: a rise through the delay cell and a fall
through the direct input. The timer's worst arcs are reported beside it and
are not held to the target.

==================================  ==========================================
target                              value
==================================  ==========================================
``core_clk`` skew                   0.6 ns over every register and SRAM clock
``core_clk`` insertion              3.5 ns from the pad
lane clock skew                     0.5 ns over capture and FIFO-write registers
lane clock insertion                3.5 ns from the pad
lane data-bit arrival spread        0.6 ns over all nine bits, both edges,
                                    on the arcs that the rise-only gate takes
static IR drop                      3% on each of VDD and VSS
==================================  ==========================================

Every target holds at the slow and fast corners with 5% OCV, and setup and hold
are met in both modes.

The skew and insertion targets count the rising edge at the clock pins of the
edge-triggered registers and, on ``core_clk``, of the SRAMs. The four scan
lockup latches (``scan_lockup_*``, three on ``core_clk`` and one on
``lane1_clk``) are not among them. Each stands where a scan chain passes from
one clock to another, takes the last register of its own segment at ``D`` and
drives only the scan input of the next segment's first register. In ``func``
``scan_en`` is held low, so the latch's output reaches no register and it has
no functional path. In ``shift`` its paths are timed by the shift mode's setup
and hold checks at both corners, from the last register of its segment into the
latch and from the latch into the next segment, with the latch's own clock
arrivals. The latch passes its bit half a 40 ns cycle after the launching
edge, so those checks hold with far more margin than the 0.6 ns of skew would
give. A lockup latch is open while its clock is low, so the timer also times
it from the falling edge. At the slow corner the falling edge reaches the
latches 0.70 to 0.76 ns later than the rising edge on ``core_clk`` and 0.86 ns
later on ``lane1_clk``, mostly because the clock input pad's fall delay
exceeds its rise delay (run Q's final layout, 5% derate). That falling-edge
arrival is the one that the sign-off's own ``clock_skew_ns`` takes. The clock
report prints each latch's rising and falling arrivals on lines of their own.

Size
----

``LAGS`` sets the size and is 6, 8 or 10. The plan estimated about 26,000
cells at ``LAGS = 8`` before scan and repair, for a chip of about 33,000 cells,
with ``LAGS`` chosen from the first synthesis as the value nearest 33,000. The
first synthesis of the complete RTL gave 45,989 cells at ``LAGS = 6``, 50,992
at 8 and 56,233 at 10, so ``LAGS`` is 6 and the planned size is
corrected to about 46,000 cells before scan and repair (run record
``runs/lags.rst``).

Floorplan
---------

The die is square, with the pad ring inside its edge and a core utilization of
52% over cells and macros. Pads are 80 by 180 um, the IO row sits 140 um inside
the die edge, and the core starts about 30 um inside the IO row. The pad order
below runs from west to east along the north and south edges and from south to
north along the west and east edges:

=====  ===================================================================
edge   pads, from one corner to the other
=====  ===================================================================
west   ``VDD``, ``IOVDD``, lane 0 centred, ``VSS``, ``IOVSS``
north  SPI (4), ``rst_n``, ``core_clk``, lane 1 centred, ``VDD``, ``IOVDD``,
       ``VSS``, ``IOVSS``
east   ``scan_in[2:0]``, ``scan_en``, ``test_mode``, ``VDD``, ``IOVDD``,
       lane 3 centred, ``irq``, ``scan_out[2:0]``, ``VSS``, ``IOVSS``
south  ``VDD``, ``IOVDD``, lane 2 centred, ``VSS``, ``IOVSS``
=====  ===================================================================

Within each lane group the order is ``data[0]`` to ``data[3]``, ``clk``,
``data[4]`` to ``data[7]``, ``marker``, so the clock pad is the fifth of ten.
The core side ``S`` is the square root of the scan netlist's cell and macro
area over 0.52, rounded to the nearest multiple of 30.24 um so that the core
holds whole sites and rows. The frozen RTL (see `RTL freeze`_) gives a scan
netlist of 978,125 um² of cells with 1,254,541 um² of SRAM (floorplan stage of
run R5), an exact side of
2,072.1 um and so ``S`` = 2,086.56 um, which holds 51.28% of the core. The die
is 2,786 um square. The macros are placed by offsets from the core
edges, valid for any core side ``S`` from 1,880 to 2,100 um (every gap between
macros grows with ``S``):

==========  =====================  ================  ===========  ===========
macro       lower-left x (um)      lower-left y      orientation  pins face
==========  =====================  ================  ===========  ===========
P01 bank    0                      S - 341.3         R0           south
P13 bank    S - 784.5              S - 341.3         R0           south
P02 bank    0                      150               MX           north
P23 bank    S - 784.5              150               MX           north
P03 bank    (S - 784.5)/2          S/2 + 150         R0           south
P12 bank    (S - 784.5)/2          S/2 - 341.3       MX           north
DL1         60                     S - 780.8         R0           south
DL0         60                     561               MX           north
DL3         S - 462.6              S - 780.8         R0           south
DL2         S - 462.6              561               MX           north
==========  =====================  ================  ===========  ===========

Macros keep a halo of at least 20 um and stand at least 40 um apart.

Die and pad ring
~~~~~~~~~~~~~~~~

The die side is the core side plus 350 um on each side (140 um of seal ring
and bond pad, 180 um of pad and about 30 um for the core ring), 2,786.56 um,
rounded to an even number of microns, 2,786 um. The core's lower-left corner is
the first site and row boundary beyond 350 um, at 350.40 by 351.54 um.

Between the corner cells each IO row is 2,786 - 2 x 320 = 2,146 um long. A
lane group takes 10 x 80 = 800 um in its middle, from 993 to 1,793 um, and
leaves 673 um on each side, over which the other pads of that side are spread
evenly:

=====  ====  ====================  =====================
edge   pads  beside the lane       pitch beside the lane
=====  ====  ====================  =====================
west   14    2 and 2               336.5 and 336.5 um
north  20    6 and 4               112.2 and 168.3 um
east   23    7 and 6               96.1 and 112.2 um
south  14    2 and 2               336.5 and 336.5 um
=====  ====  ====================  =====================

The east edge is the fullest, and its pitch of 96.1 um still leaves a filler of
at least 16 um between two pads. Every edge carries one pad of each supply, so
the core ring is fed from all four sides. The 71 pads are listed with their
positions in the integration guide (*bandaisan-xcorr integration*, section
*Pads*).

Macro placement
~~~~~~~~~~~~~~~

The macros follow the data flow. Each channel enters at its lane's pads,
passes the lane receiver, the aligner and the baseline, and is written into
its delay line. The interpolator's 6-bit stream then feeds three pairs:
channel 0 feeds P01, P02 and P03, channel 1 feeds P01, P12 and P13, channel 2
feeds P02, P12 and P23, and channel 3 feeds P03, P13 and P23. The delay lines
therefore stand in the west and east columns, with the front ends of channels
0 and 1 in the band between DL0 and DL1 next to the lane 0 pads, and those of
channels 2 and 3 between DL2 and DL3 next to the lane 3 pads. Each pair's
multiply-accumulate array sits in the band in front of its bank's pins, so
that the single-cycle fold runs over a short distance: the corner banks face
the bands between them and the delay lines, and P03 and P12 face the centre
band, which also holds the aligner and the normalizer. The longest stream,
from channel 1 to the far end of P13's array, is about 2 mm, which the two
distribution registers cover. At S = 2,086.56 um the bands are:

=================================================  ===========
band                                               height (um)
=================================================  ===========
north and south edges, outside the corner banks    150
in front of each corner bank's pins                219.7
front ends, between the two delay lines of a side  525.0
centre, between P12 and P03                        300.0
=================================================  ===========

The north and south bands reach the centre through the 517.6 um gap between
the corner banks, and the closest two macros are a delay line and a centre
bank, about 188 um apart.

.. figure:: ../runs/signoff/layout.png
   :width: 60%

   Layout of run R6, north up: corner banks in the four
   corners, delay lines in the west and east columns, P03 and P12 in the
   centre.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The chip is one flat level, so the whole static drop limit of 3% applies to it:
36 mV on ``VDD`` and 36 mV on ``VSS`` at 1.2 V. Four ``VDD`` and four ``VSS``
pads, one of each on every edge, feed the TopMetal1 and TopMetal2 core ring.
The ring lines are 8 um wide and 5 um apart. The stripes are 4 um wide at a
pitch of 75.6 um (20 rows), TopMetal1 running vertically and TopMetal2
horizontally, and each cell row takes its Metal1 rail from the TopMetal1
stripes above it. Each SRAM gets 2 um Metal5 straps at a 10 um pitch across its
Metal4 supply pins, joined to the TopMetal1 stripes. TopMetal2 lines wider
than 5 um that run beside another for over 50 um stand 5 um apart (rule
TM2.bR), which the ring keeps. The sign-off's power
estimate is 56.9 mW, and its static analysis gives a worst drop of 0.52% on
``VDD`` and 0.46% on ``VSS`` (run R6).


RTL freeze
~~~~~~~~~~

The RTL was frozen at its state of commit ``e537280``, and the outline is
fixed from it: core side 2,086.56 um and die 2,786 um, set as ``CORE_SIDE`` in
the Makefile. ``make check-outline``
measures the cells and macros of the scan netlist over the core inside the pad
ring with ``scripts/utilization.py`` and holds them to 52% within one point
(51.28%). A later RTL change needs a reason from a report, a review finding or
a failing test, and is listed here with that reason.

=============================================  ==========================================
change                                         reason
=============================================  ==========================================
Each bank registers the normalizer's request,  Run R6 fails ``core_clk`` setup by
write flag, address and write data before      -1.808 ns at the slow corner on 34
arbitration. The normalizer's acceptance,      endpoints. Its worst paths run from
read-valid flag and read data are ORed from    ``u_pair_p13.engine_state`` through the
the bank registers instead of being selected   bank's request select into
by the normalizer's pair register. A           ``u_bank_p13.launch_data``, on select nets
normalizer access takes three cycles instead   with a 5 ns slew. Before R6's ECO the
of two (see `Bank schedule`_).                 worst paths ran from the normalizer's bank
                                               select through the six banks' read-valid
                                               flags back into the normalizer, to the
                                               banks and back in one cycle.
Each pair keeps a copy of ``fold_first``,      In R6 ``u_frame_ctrl.fold_status[3]``
``fold_slot``, ``fold_status``, ``end_slot``   drives 840 fF against its 600 fF limit,
and ``end_status``, one cycle behind frame     with its neighbours over the limit too,
control.                                       because it reaches all six pairs.
``spi_miso`` is driven by                      In R6 the ``spi_miso`` pad pin carries
``sg13g2_IOPadOut16mA`` at all times, low      10.25 pF (the board's 10 pF and the
while ``spi_cs_n`` is high, in place of        tristate pad's own 0.25 pF), while the
``sg13g2_IOPadTriOut16mA``.                    tristate and bidirectional pads' delay
                                               tables end at 10 pF. The plain 16 mA
                                               pad's tables reach 15 pF.
The loss of alignment travels to frame         Frame control took the loss while the
control in the step tag pipeline, six stages   steps before it were still in the tag
behind the aligner, as ``z_lost``.             pipeline. An apply step just ahead of a
                                               loss left ``RUN_STATE`` at settling,
                                               and a shared marker just ahead of it
                                               reached ``SUSPECT_FRAME`` one marker
                                               late. The bench runs
                                               ``loss_after_apply`` and
                                               ``suspect_marker`` fail without it.
The aligner masks each lane's ``head_valid``   A lane reset clears the FIFO's read
and overrun with the registered                side through clear-to-Q arcs, which
``LANE_RESET`` bit.                            the timing checks do not time, and the
                                               aligner sampled the clearing
                                               ``head_valid`` at the next edge and
                                               drove the other lanes' ``pop`` from
                                               it. The formal check
                                               ``formal/lane_reset_mask.sby`` fails
                                               without the mask.
=============================================  ==========================================

The host's request was already held at the bank, so the host's wait and read
latency are unchanged. These changes add 1,020 flip-flops (75 in each bank and
95 in each pair) and remove four (the back end's held host pair and the
``spi_miso`` output enable). The outline stays fixed. On the scan netlist of
these changes, with the normalizer's carry chains mapped to a prefix tree,
``make check-outline`` measures 1,042,344 um² of cells (64,219 um² more than
the frozen RTL) and 52.76% of the core, inside 52% within one point with 0.24
points left.

The repair of the loss order and the lane reset mask adds six flip-flops (the
loss's tag stages) and masks eight inputs of the aligner. At the floorplan of
run U the cells and macros fill 52.76% of the core.

Scan
----

Three chains of about equal length cover every register, from ``scan_in[i]`` to
``scan_out[i]``. A chain that passes from one clock to another does so through
a lockup latch (``sg13g2_dllrq_1``). No chain ends on a synchronizer's first
stage. In the RTL ``scan_out`` is tied low, and the flow stitches the chains
after global placement.

Every clock gate is an ``sg13g2_slgcp_1``, whose latch takes the OR of the
gate's enable and ``scan_en`` while the clock is low. While ``scan_en`` is high
every gate is therefore open, and every register behind a gate clocks at each
``core_clk`` edge as an ungated register does. ``test_mode`` does not reach the
gates, so this holds with ``test_mode`` low (functional mode) and high alike.
In a capture cycle ``scan_en`` is low and each gate follows its own enable. In
the chip ``scan_en`` also switches every flip-flop to its scan input, so the
chains shift and the functional state is lost. You must reset the chip with
``rst_n`` after ``scan_en`` has been high.

The RTL has no chains, and there a gated register loads its functional input
at every edge while ``scan_en`` is high. The delay models show this at the
ports. Every shadow register and every active ``A`` load the write data of the
register file, so if the last host transaction was a register write of 0,
every shadow register reads 0 once ``scan_en`` has been high for four core
cycles. Every channel's active ``D`` and ``V`` load from the shared update
adder, whose operand and half-sum registers also load at every edge, so the
sums depend on how many cycles ``scan_en`` was high. ``DELAY_NOW`` is not
defined after ``scan_en`` has been high.
