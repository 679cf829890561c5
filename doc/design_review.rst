Design review
=============

The plan was read against the requirements before design work, and again
while the specification was written. Each row gives a case that fails on the
plan as first drafted, its severity, the fix now in the specification, and the
test or run that covers it. Severity is high (breaks a target or corrupts data
in normal use), medium (breaks a target or corrupts data at a limit or on an
error) or low (an edge of a range). Bench runs are named by their ``+test``
argument (see the testbench guide in ``tb/``).

Findings on the first draft of the plan
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Lags -4 to 3 taken as y_i[n] y_j[n-k] put lag 0 four samples deep, so a
       sample reached its lag-0 accumulator after 19.2 cycles at LAGS = 8 and
       20.4 at LAGS = 10, over the limit of 20
     - high
     - Lag k >= 0 multiplies z_i[n] z_j[n-k], lag k < 0 multiplies
       z_i[n+k] z_j[n], so lag 0 uses the newest samples. Latency is counted
       from the pin with the minimum delay in the fixed part
     - bench ``latency`` (MARK_CYCLE on every channel), bench ``lag_check``
   * - 2
     - Lane 2's clock stops for 1 µs or its marker comes 60 ns late; the other
       FIFOs overrun, streams slip, and frames carry on as valid
     - high
     - Alignment is a state, lost on overrun, lane reset, a FIFO empty over 16
       cycles while another holds data, and a partial marker; the frame ends
       invalid, the cause is latched with an IRQ, the aligner seeks again
     - bench ``disturb``, case ``partial_marker``
   * - 3
     - With channel 0 at 1,000 samples of delay, frame 0 reads delay-line words
       never written, and a reset delay of zero reads the word being written
     - high
     - The arrays stay idle for 1,056 steps after the apply step, the integer
       delay resets to its minimum (D_MIN = 2, never the word being written)
       and is clamped, and the mean starts at the first aligned sample
     - bench ``align_max_delay`` (no unknown value in frame 0)
   * - 4
     - At a 2,000 um core DL1 and DL2 stood 13.5 by 7.2 um from the corner
       banks, inside their halos, and scaled coordinates left the core
     - high
     - Delay lines in the west and east columns, corner banks anchored to the
       core corners, every macro placed by offsets valid for S = 1,880 to
       2,000 um with 40 um between macros
     - CI floorplan check (``scripts/check_floorplan.py``)
   * - 5
     - The host writes twelve coefficient registers over 48 to 100 µs and a
       marker falls in between, so two channels run the new model and two the
       old for a second
     - medium
     - Shadow sets copied for all four channels together at the first shared
       marker after the apply bit; shadow writes while pending are refused and
       flagged; the epoch goes into the frame's timestamp word
     - bench ``model_straddle``
   * - 6
     - With data[0] rising and data[7] falling, the pad's rise and fall
       difference (0.55 to 0.68 ns at slow) already fills the 0.6 ns spread;
       measuring rise and fall apart hid it
     - medium
     - A rise-only delay (AND with a copy through ``sg13g2_dlygate4sd3_1``) in
       every bit's matched delay; spread measured over all bits and both edges;
       board transition 0.5 ns set in the SDC
     - per-lane window report at both corners
   * - 7
     - A host read that lands as a fold starts waits 2 LAGS + 1 cycles
       (179 ns at LAGS = 10), after the first data bit is due at 10 MHz
     - medium
     - Dummy byte between address and data, next word fetched while one
       shifts, worst wait stated in the interface document
     - bench ``fold_read``
   * - 8
     - At 128 folds a frame ends every 41 µs while the host needs 310 to
       420 µs to read one, so the ring laps silently and a read can mix frames
     - medium
     - Every frame is readable only from about 2,048 folds; shorter frames are
       legal, unread overwrites are counted, each slot carries its number
     - bench ``ring``
   * - 9
     - Lane reset bits are scan registers; shifting 0101 clears lane
       synchronizers on every other cycle, and the chain test fails
     - medium
     - Every functional reset source is gated by ``test_mode`` where it joins
       ``rst_n``, before any clear pin
     - scan shift simulation of every chain
   * - 10
     - A dark channel (mean 0) or a mean just after reset makes three pairs
       divide by zero or by a product below 1
     - medium
     - Divisor and quotient range checked before dividing; a saturated value
       with a flag bit is written
     - bench ``fold_read`` with case ``dark_channel``
   * - 11
     - 2^24 folds of the largest block sum reach 2^39, one over the 40-bit
       maximum
     - low
     - Frames are at most 2^24 - 1 folds, and larger writes are clamped
     - bench ``registers`` (FRAME_LENGTH written with 2^24)
   * - 12
     - With lane 3 centred on a 2.61 to 2.69 mm die, the east side with
       ``irq``, ``scan_out`` and four supplies needed 640 um and had 587 to 624
     - low
     - East supplies split two and two, seven and six pads on the sides
     - CI floorplan check of pad sides and order
   * - 13
     - LAGS = 7 or 9 has no centred lag range and leaves a fold access unpaired
     - low
     - LAGS is 6, 8 or 10
     - specification, size record ``runs/lags.rst``

Cases found on the plan while the specification was written
-----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Channels with true means of 100.3 and independent noise of 10 LSB rms
       are rounded to x - 100 before the delay line, so both streams keep
       +0.3 LSB and every lag sum of a 10^8-sample frame gains about 9 x 10^6,
       nine times its random error
     - high
     - Dither uniform over one output step, from a per-channel LFSR, is added
       before both roundings (baseline and interpolator), and the model
       carries it bit for bit
     - model test ``test_dither_removes_offset``; bench ``workload`` compares
       the RTL with the model bit for bit
   * - 15
     - A lane clock stops for 50 s; the delay models freeze while alignment is
       lost and continue 5 samples wrong after realignment, in valid frames
     - medium
     - A loss makes the active models stale and cancels a pending apply; a run
       starts only after an apply taken after the loss
     - bench ``disturb``, case ``partial_marker``
   * - 16
     - Frame 0 starts a few tens of samples after alignment, while the shift-k
       mean still carries the first samples' error for 2^k samples, adding
       about 8 x 10^5 to a 65,536-sample frame's lag sums
     - medium
     - The mean is a cumulative average until its shift reaches k, and a run
       starts only with a warm baseline
     - model test of the warm-up; bench checks frame 0's first step
   * - 17
     - Alignment is lost in the middle of a fold; the clock gate freezes the
       fold request, which has top priority, so the normalizer and the host
       never get the bank
     - medium
     - A pair's clock gate closes only when its fold engine is idle and its
       request is low; the fold and the early-end status write complete
     - bench ``loss_in_fold`` (a loss in every cycle of a fold)
   * - 18
     - A lane misses one clock edge; nothing shows until the next marker, and
       the frames between are reported valid with one lane shifted by a lag
     - medium
     - Each shared marker records the frame in progress, copied to
       ``SUSPECT_FRAME`` at a loss; the host discards frames from there
     - bench ``disturb``
   * - 19
     - Frame 37 reuses slot 5 while the host reads frame 5; if the slot's
       number changed only at frame end, the host would accept partial sums of
       frame 37 as frame 5
     - medium
     - The status word gets the new number with the finished bit clear in the
       access of the first fold, before any lag word is overwritten; the host
       reads the status again after the data
     - bench ``ring``
   * - 20
     - An apply during a run moves the delay by many samples, so the four-tap
       window holds samples from two places for a few steps
     - medium
     - An apply ends the frame in progress early (cause 2) and the arrays
       settle again for 1,056 steps
     - bench ``model_straddle``
   * - 21
     - The ``irq`` and ``spi_miso`` paths are timed as three-cycle paths, but a
       frame-ready event one cycle before a write-1-to-clear would toggle
       ``irq`` within two cycles
     - medium
     - ``irq`` is registered only on every third core cycle, and assertions
       check that both output registers hold for three cycles
     - RTL assertions, bench ``registers``
   * - 22
     - A transaction whose ``spi_cs_n`` fell during reset would be taken up in
       the middle of a byte at release
     - low
     - After reset the SPI slave waits for ``spi_cs_n`` high
     - bench ``resets``
   * - 23
     - With a three-stage interpolator and a minimum delay of two samples, the
       latency at the worst clock phases reaches about 20.4 core cycles
     - medium
     - The interpolator has two stages (products, then sum and rounding)
     - bench ``latency``
   * - 24
     - Scan flops (63.5 against 49.0 um² each) take the cell area to about
       922,000 um², so 52% needs a core side of about 2,046 um, beyond the
       1,880 to 2,000 um for which the macro offsets were checked; clamping
       the side left the core at 55.5 to 57% utilization
     - medium
     - The core is sized from the scan netlist, and the offsets are checked up
       to 2,100 um: every macro gap is a constant or grows with the side
     - CI floorplan check (core side range and utilization)
   * - 25
     - A normalized negative result was negated over 48 bits in the cycle that
       writes it, 0.9 ns over the period at placement
     - low
     - The negation takes two cycles, low and high half, before the write
     - bench runs that compare normalized words (``workload``, ``ring``)
   * - 26
     - At placement the 6x6 product and the 17-bit accumulate in one cycle,
       with each tap fanning out to every lag, missed the period by about
       2 ns, as did the delay model's 4:1 operand select ahead of its adders
     - medium
     - A product register per lag (one more cycle of latency, 17.2 to 18.1
       cycles measured against the limit of 20) and an operand register in
       the delay model, whose updates are 100 steps apart
     - bench ``latency``; placed timing in ``runs/``

Cases on the changes after RTL freeze
-------------------------------------

The changes listed in the specification's RTL-freeze section (bank request
registers, the pairs' copies of the fold status, the always-driven
``spi_miso``) were read against the requirements and the changed
specification, case by case, before the routed run that judges them. No case
breaks the RTL. Where a case is covered by nothing yet, the last column says
so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - case
     - severity
     - finding and fix
     - covered by
   * - 27
     - A dark or saturated pair skips the division, so its reads and results
       reach the bank about 7 and 3 cycles apart with no 59-cycle gap, against
       the schedule's argument for the host wait bound
     - low
     - The bound holds, since a read needs 7 cycles before its result and free
       fold cycles are 5 apart, so the normalizer takes at most two of any
       three free cycles. The bank schedule now states the saturation path,
       and its frame times are upper bounds
     - assertion ``host_wait_bounded`` in every run, bench ``dark_channel``;
       no run times a host read while a dark pair is normalized
   * - 28
     - ``spi_miso`` follows ``spi_sclk`` through two synchronizer stages and
       its output register, up to three core cycles (25.5 ns), plus the input
       pad, the clock insertion and the output pad into 10 pF, against the
       interface's 40 ns after the falling ``spi_sclk``
     - medium
     - Holds on the final layout, with 0.35 ns to spare. The constraints time
       the output as a three-cycle path against a 4.0 ns board delay, which
       does not bound the time from the falling ``spi_sclk``, so an own check
       sums the input pad and wire, one period and the first stage's setup
       time, two core cycles, the clock insertion and the output pad into
       10 pF at the slow corner with OCV: 39.654 ns after ``spi_sclk`` falls
       and 38.579 ns after ``spi_cs_n`` rises (runs Q and T). About 3.5 ns of the
       first figure is hold repair's delay cells on the ``spi_sclk`` input
     - ``spi_timing`` check of ``make signoff``; the bench checks 40 ns on
       the RTL without pad delays
   * - 29
     - A board that wires a shared MISO line straight to ``spi_miso`` fights
       the always-driven pad while another slave is selected
     - medium
     - The interface document and the integration guide ask for a tristate
       buffer enabled by ``spi_cs_n``, whose delay counts against the host's
       margin (5 ns at the shortest clock low time)
     - documents only
   * - 30
     - The fold request still comes from the pair's engine state and drives
       the bank's select into ``launch_data``, the end point of R6's worst
       paths
     - medium
     - The select now sees only registers of the bank and its own pair, which
       is placed beside it
     - routed timing of the next run in ``runs/``
   * - 31
     - A pair's fold status copy is one cycle behind frame control at a frame
       boundary
     - low
     - Holds. The fields are valid one cycle after the block's last step,
       the copy one cycle later, and the fold starts a cycle after that. The
       pair reads the copy on every fold cycle, which is safe because frame
       control holds the fields for 32 steps
     - bench ``ring`` and ``loss_in_fold``
   * - 32
     - A fold in the cycle after a normalizer grant, and a normalizer write
       followed by a read of the next word
     - low
     - Holds. The two reads reach the bank's read register a cycle apart, and
       a write commits in its launch cycle, at least 3 cycles before the next
       normalizer access
     - assertions ``normalizer_request_held``, ``normalizer_taken_once`` and
       ``read_answered``; bench ``fold_read``, ``loss_in_fold``
   * - 33
     - A host read during a frame end, while the normalizer and the early-end
       status write compete for the port
     - low
     - Holds at about 17 cycles against the bound of 19. The normalizer goes
       first, so the host reads the new status
     - assertion ``host_wait_bounded``, bench ``fold_read``; no run reads a
       bank during a frame's first fold while the previous frame is
       normalized
   * - 34
     - Two banks answering one requester in the same cycle, now that the
       answers are ORed
     - low
     - Holds. The normalizer changes bank only after its status write is
       accepted, and the host fetches one word at a time
     - assertion ``answers_single`` in every run
   * - 35
     - ``rst_n`` while a normalizer or host request is pending
     - low
     - Holds. The banks, normalizer, pairs and SPI slave share the core reset,
       and ``spi_miso`` resets low
     - bench ``resets``; its ``spi_miso`` level checks are off for the one
       transfer that spans ``rst_n``
