bandaisan-xcorr interface
=========================

This document gives everything that is seen at the ports of ``xcorr_chip``:
the pins, the SPI protocol, the register map and the bank contents as the host
reads them. The behaviour behind them is in the specification
(*bandaisan-xcorr specification*).

Ports
-----

The ports are the pads' outside pins.

====================  =====  ===========================  =================================
port                  dir    pad cell                     function
====================  =====  ===========================  =================================
``core_clk``          in     ``sg13g2_IOPadIn``           core clock, 117.5 MHz
``rst_n``             in     ``sg13g2_IOPadIn``           reset, active low, asynchronous
``lanek_clk``         in     ``sg13g2_IOPadIn``           lane k forwarded clock, 100 MHz
``lanek_data[7:0]``   in     ``sg13g2_IOPadIn``           lane k sample, unsigned
``lanek_marker``      in     ``sg13g2_IOPadIn``           lane k one-second marker
``spi_sclk``          in     ``sg13g2_IOPadIn``           SPI clock, mode 0, up to 10 MHz
``spi_cs_n``          in     ``sg13g2_IOPadIn``           SPI chip select, active low
``spi_mosi``          in     ``sg13g2_IOPadIn``           SPI data in
``spi_miso``          out    ``sg13g2_IOPadOut16mA``      SPI data out, always driven, low
                                                          while ``spi_cs_n`` is high
``irq``               out    ``sg13g2_IOPadOut16mA``      interrupt, active high
``scan_en``           in     ``sg13g2_IOPadIn``           scan shift enable
``test_mode``         in     ``sg13g2_IOPadIn``           test mode (reset bypass)
``scan_in[2:0]``      in     ``sg13g2_IOPadIn``           scan chain inputs
``scan_out[2:0]``     out    ``sg13g2_IOPadOut4mA``       scan chain outputs
``VDD``, ``VSS``      —      ``sg13g2_IOPadVdd/Vss``      core supply, 1.2 V
``IOVDD``, ``IOVSS``  —      ``sg13g2_IOPadIOVdd/IOVss``  pad supply, 3.3 V
====================  =====  ===========================  =================================

In functional use ``scan_en`` and ``test_mode`` are held low and ``scan_in`` is
ignored. The supply ports are pads only and have no RTL port.

Lane timing
~~~~~~~~~~~

Each lane is SDR. The digitizer launches a sample (data and marker) on each
rising edge of ``lanek_clk``, and the pins settle 0 to 6.5 ns after that edge at
the chip's pins. The chip captures it at the next rising edge. The four lane
clocks run at 100 MHz and are asynchronous to ``core_clk`` and to each other.

SPI
---

The SPI slave uses mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is sampled on
the rising edge, and ``spi_miso`` changes after the falling edge. Bytes are sent
most significant bit first. A transaction starts when ``spi_cs_n`` falls and
ends when it rises. ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` are oversampled
in ``core_clk`` through two-flop synchronizers, which sets these limits:

================================================  =========
parameter                                         value
================================================  =========
``spi_sclk`` frequency                            10 MHz max
``spi_sclk`` high time and low time               45 ns min
``spi_cs_n`` fall to first ``spi_sclk`` rise      50 ns min
last ``spi_sclk`` fall to ``spi_cs_n`` rise       50 ns min
``spi_cs_n`` high between transactions            100 ns min
``spi_mosi`` setup before ``spi_sclk`` rise       10 ns min
``spi_mosi`` hold after ``spi_sclk`` rise         40 ns min
``spi_miso`` valid after ``spi_sclk`` fall        40 ns max
``spi_miso`` low after ``spi_cs_n`` rise          40 ns max
``spi_cs_n`` high after ``rst_n`` rises           30 ns min
================================================  =========

The two output limits hold on the final layout. At the slow corner with 5% OCV
and 10 pF on the pin, ``spi_miso`` is valid 39.654 ns after ``spi_sclk`` falls
and low 38.579 ns after ``spi_cs_n`` rises (run T, release 1.1, and run Q). Each figure is the input
pad and wire to the first synchronizer stage, one core period and that stage's
setup time for the worst sampling phase, the two core cycles from that stage
to the ``spi_miso`` register, the ``core_clk`` insertion to that register, and
its clock-to-output through the pad into 10 pF. The ``spi_timing`` check of
``make signoff`` measures them.

Commands
~~~~~~~~

======  ==================  ==================================================
code    command             bytes from the host after the command byte
======  ==================  ==================================================
0x02    write register      address, then 4 data bytes
0x03    read register       address, then 1 dummy byte; the chip then sends
                            4 data bytes per register
0x0B    read bank           pair index, word address high, word address low,
                            then 1 dummy byte; the chip then sends 8 data
                            bytes per word
======  ==================  ==================================================

**Write register.** The write takes effect when the last of its 48 bits has
been received. Bytes after the sixth are ignored. A transaction that ends
earlier writes nothing.

**Read register.** The register is sampled as the last bit of the dummy byte
is received, and its 32 bits follow. If the host keeps clocking, the
next address follows, and so on, and after 0xFF it wraps to 0x00. Reads have
no side effects.

While ``spi_cs_n`` is high the chip drives ``spi_miso`` low, so the first bit
of a response never repeats the previous transaction's last bit. The pin is
never released, because the tristate pads' delay tables end at 10 pF, below the
board's load. A board that shares MISO between several slaves must put a
tristate buffer, enabled by ``spi_cs_n``, between ``spi_miso`` and the shared
line.

**Read bank.** The pair index is 0 to 5 (P01, P02, P03, P12, P13, P23), the word
address is 9 bits (bit 0 of the high byte and the low byte, ``16 slot + word``).
The first word is fetched when the address is complete, and each next word
(address plus one, modulo 512) is fetched while the current word shifts out. A
pair index above 5 returns zeros.

An unknown command is ignored until ``spi_cs_n`` rises, and ``spi_miso`` then
sends zeros. If ``spi_cs_n`` rises in the middle of a byte, the transaction
ends there: a partial write is discarded and the next transaction starts afresh
at its command byte.

Registers
---------

Registers are 32 bits wide. Writes to read-only or unused addresses are
ignored, and unused addresses and bits read 0.

=======  =================  ======  ===============  ======================================
addr     name               access  reset            contents
=======  =================  ======  ===============  ======================================
0x00     ``ID``             RO      ``0x5843_00LL``  ``LL`` is ``LAGS``
0x01     ``CONTROL``        RW      ``0x0000_0E00``  [3:0] ``LANE_RESET``, [11:8]
                                                     ``BASELINE_SHIFT``
0x02     ``FRAME_LENGTH``   RW      2048             [23:0] folds per frame
0x03     ``IRQ_STATUS``     RW1C    0                event bits (below)
0x04     ``IRQ_ENABLE``     RW      0                one enable per event bit
0x05     ``STATUS``         RO      0                state bits (below)
0x06     ``LOSS_CAUSE``     RW1C    0                [4k+3:4k] causes for lane k
0x07     ``FRAME_DONE``     RO      ``0xFFFF_FFFF``  newest frame that ended normally
                                                     and is fully normalized
0x08     ``FRAME_ACK``      RW      ``0xFFFF_FFFF``  newest frame the host has read
0x09     ``RING_OVERRUNS``  RO, W   0                [15:0] frames overwritten
                                                     unread, saturating; a write
                                                     clears it
0x0A     ``SUSPECT_FRAME``  RO      ``0xFFFF_FFFF``  first frame that may hold
                                                     slipped samples, set at each
                                                     loss
0x0B     ``MODEL_APPLY``    RW      0                [0] apply pending
0x0C     ``MODEL_EPOCH``    RO      0                [7:0] applies since reset
0x0D     ``CYCLE``          RO      0                core cycles since reset
0x10+c   ``MARK_CYCLE_c``   RO      0                ``CYCLE`` at channel c's marker
                                                     product (below)
0x18+c   ``DELAY_NOW_c``    RO      0                [13:0] active ``D[47:34]``
0x20+8c  ``D_LO_c``         RW      0                shadow ``D[31:0]``
0x21+8c  ``D_HI_c``         RW      0                shadow ``D[47:32]`` in [15:0]
0x22+8c  ``V_LO_c``         RW      0                shadow ``V[31:0]``
0x23+8c  ``V_HI_c``         RW      0                shadow ``V[47:32]`` in [15:0]
0x24+8c  ``A_c``            RW      0                shadow ``A[31:0]``
=======  =================  ======  ===============  ======================================

``c`` is the channel, 0 to 3. ``LL`` is 06 for ``LAGS = 6``.

Field details:

* ``CONTROL.LANE_RESET[k]`` holds lane k in reset while set.
  ``CONTROL.BASELINE_SHIFT`` is the mean's shift ``k``; a write below 4
  stores 4.
* ``FRAME_LENGTH``: a write below 128 stores 128, and a write of ``2**24`` or
  more stores ``2**24 - 1``. The value is taken at the first step of each frame.
* ``MODEL_APPLY``: writing 1 to bit 0 makes the apply pending. Writing 0 has no
  effect. The bit reads 1 until the apply step, and a loss of alignment clears
  it.
* Shadow model registers: a write while the apply is pending is refused (the
  register keeps its value) and raises ``MODEL_REFUSED``.
* ``MARK_CYCLE_c``: at every shared marker while aligned, the value that
  ``CYCLE`` takes at the ``core_clk`` edge at which the lag-0 short accumulators
  take the product whose channel-c factor is the marker step's sample at the
  zero-phase tap (step ``m + D_eff``, where ``m`` is the marker step). It is
  updated whether or not a run is in progress. Where the delay steps at an
  update, the first step with ``n - D_eff >= m`` counts.
* ``CYCLE`` counts every rising edge of ``core_clk`` at which the core is out of
  reset, and wraps.

``IRQ_STATUS`` and ``IRQ_ENABLE`` bits. ``irq`` is high while any bit is set in
both. Writing 1 to a status bit clears it. An event in the same cycle as the
write that clears its bit stays set.

===  ==================  ===================================================
bit  name                set when
===  ==================  ===================================================
0    ``FRAME_READY``     a frame ends normally and its six slots are final
1    ``ALIGN_LOST``      alignment is lost
2    ``RING_OVERRUN``    a frame overwrites a finished frame not acknowledged
3    ``MODEL_REFUSED``   a shadow model write is refused
4    ``ALIGNED``         alignment is gained
===  ==================  ===================================================

``STATUS`` bits:

=======  ===============  =================================================
bits     name             meaning
=======  ===============  =================================================
0        ``ALIGNED``      the aligner is aligned
[2:1]    ``RUN_STATE``    0 stopped, 1 settling, 2 running
3        ``PENDING``      an apply is pending
4        ``MODELS``       an apply has taken effect since the last loss
5        ``WARM``         the baseline is warm
=======  ===============  =================================================

The fields do not change in one core cycle. At an alignment, an apply step or
a loss they can change up to 7 core cycles apart: ``ALIGNED`` and ``WARM``
first, ``PENDING`` and ``MODELS`` one cycle later, and ``RUN_STATE`` last.

``LOSS_CAUSE`` bits for lane k: ``4k`` overrun, ``4k+1`` reset, ``4k+2`` empty,
``4k+3`` marker. A frame ``f`` counts as acknowledged when
``(FRAME_ACK - f) mod 2**32 < 2**31``.

``irq`` changes at most once in three core cycles, so an event or a clear is
seen at the pin up to three cycles late.

Shared resources
----------------

Where two requests meet on one register or resource, the outcome is:

========================================  ==========================================
case                                      outcome
========================================  ==========================================
fold, normalizer and host on one bank     fold first, then normalizer, then host.
                                          A host read waits at most
                                          ``5 LAGS / 2 + 4`` core cycles, inside the
                                          dummy byte
host reads a slot being normalized        each word is returned as it stands:
                                          bit 63 tells a normalized word from a
                                          raw sum. The status word shows bit 32
                                          clear until the last result is written
host reads a slot that a new frame        the status word changes to the new
claims                                    frame number with bit 32 clear before
                                          the first lag word is overwritten, so a
                                          second status read after the data
                                          detects it
shadow write while an apply is pending    refused, ``MODEL_REFUSED`` raised
``MODEL_APPLY`` near a shared marker      the apply takes effect at the first
                                          shared marker that the aligner takes
                                          in a later core cycle than the one in
                                          which the write completes
model update against the apply step       the apply step loads the models; the
                                          first update is 100 steps later. An
                                          update never coincides with an apply
register write during ``rst_n``           not possible, the SPI slave is in
                                          reset and ignores the transaction
register write during a lane reset        accepted normally
``spi_cs_n`` rises mid-byte               the transaction ends, a partial write is
                                          discarded
IRQ event and write-1-to-clear in the     the event wins, the bit stays set; the
same cycle                                same holds for ``LOSS_CAUSE``, and a
                                          write to ``RING_OVERRUNS`` in the cycle
                                          of an overrun leaves 1
write of 1 to ``MODEL_APPLY`` in the      the apply stays pending for the next
cycle of an apply step or a loss          shared marker
apply step and loss in the same cycle     ``STATUS.MODELS`` is cleared
loss of alignment during a fold           the fold completes, then the status
                                          word is written invalid
two lanes lose alignment together         every cause bit is set for every lane
                                          concerned
========================================  ==========================================
