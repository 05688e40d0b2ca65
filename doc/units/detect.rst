Detection
---------

``detect`` turns the pass 3 output of one channel into 8-bit pixels. It
takes the magnitude of every sample by CORDIC vectoring, adds 2 × 2 looks
(range lines ``2j`` and ``2j+1``, azimuth samples ``2i`` and ``2i+1``) and maps
each look sum through the log table, offset and gain of the specification's
"Magnitude" and "Looks and log scale" sections. One pixel line of
``N_A/2`` pixels leaves for every pair of range lines, in natural order.

Design
~~~~~~

The input arrives in bit-reversed azimuth order, so the even samples of a
line fill its first half and the odd samples its second half. Position ``q``
and position ``q + N_A/2`` of both lines of a pair therefore belong to the
same look ``k = q mod N_A/2``, and pixel ``i = bitrev(k)``.

#. The input register feeds ``cordic_vector`` (fold, 12 steps and the
   rounding, 14 stages). The fold and every step are ``add_sub`` carry
   chains (see "Carry cells" in the phase rotator document), and the last
   step builds no ``y``. Each magnitude travels with its look index, its
   quarter of the pair (odd line, second half) and the block.
#. Magnitudes wait in a 32-entry ``stream_fifo``. The input is accepted only
   while fewer than 32 samples are held between the input and the head of
   that FIFO.
#. The look buffer holds ``N_A/2`` sums of 21 bits (one DP16KD at full size).
   The first quarter of a pair writes its magnitudes, and the other three
   quarters read, add and write back, three clocks from read to write.
#. When the last look of a pair has been read, the readout starts and reads
   the sums in pixel order ``i = 0 .. N_A/2-1``. The log stages (exponent,
   mantissa, table, offset, three adder levels for the gain, clamp) lead
   to a 16-entry pixel FIFO, which again gives the readout one credit per
   entry. The first gain level adds the excess gated by two gain bits in
   one carry chain per pair of bits, so the gating costs no LUT.

The pair number and its ``sob`` and ``eob`` are not carried with each
magnitude. They are registered once, when the last sample of an accepted odd
line arrives, and the readout takes them when the last look of that pair
pops. The next pair cannot overwrite them first, because at most 32 samples
are in flight and a pair has ``2 * N_A`` samples, at least 32 for
``AZ_LOG2 >= 4``. The module checks that relation at elaboration.

The look buffer has one write port and one read port. The readout uses the
read port only while the first quarter of the next pair is being written,
which needs no reads. Each pair alternates the address map between ``k`` and
``bitrev(k)``, so the first quarter of the next pair writes exactly the
addresses in the order that the readout frees them. A first-quarter write of
look ``k`` waits until the readout has issued its read number ``k``. With the
readout running at full rate it is one read ahead, so a pixel line needs no
bubble between pairs.

Two hazards are excluded by the sizes. An address is read again ``N_A/2``
clocks after its previous read, and the write from that read lands three
clocks after it. The readout may start on the clock after the last read of a
pair, and its read number ``t`` wants look ``bitrev(t)``, which was read
``N_A/2 - 1 - bitrev(t)`` clocks before that last read. The readout is safe
when ``t + N_A/2 - 1 - bitrev(t) >= 3`` for every ``t``. Both hold for
``AZ_LOG2 >= 4``, which the module checks at elaboration. Two
simulation assertions check them on every read: no read meets a write still
in flight, and no first-quarter write reaches an address that the readout
has not read.

Ports
~~~~~

================ ====== ==================================================
Port             Dir    Use
================ ====== ==================================================
``clk``, ``rst`` in     processing clock, synchronous reset
``log_offset``   in     ``LOG_OFFSET``, quasi-static
``log_gain``     in     ``LOG_GAIN``, quasi-static
``in_*``         stream pass 3 samples, line field = range line ``p``
``out_*``        stream pixels with ``line = j``, ``sol``/``eol`` on the
                        first and last pixel, ``sob`` on the pixel line of
                        the pair whose even line had ``sob``, ``eob`` on the
                        pixel line whose odd line had ``eob``
``abort``        in     one-cycle pulse, drops the block ``abort_block``
================ ====== ==================================================

The position within a line is counted from ``sol``. Line parity and ``j``
come from the tag's line field. An odd line is used only when the whole even
line of the same pair and block came before it, otherwise its samples are
dropped. ``RANGE_LOG2`` is accepted for symmetry with the other units and is
not used, because the pixel line number comes from the tag.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The unit accepts one sample per clock indefinitely while ``out_ready`` stays
high, and then sends one pixel line of ``N_A/2`` clocks for every
``2 * N_A`` input clocks. The first pixel of a line leaves about 33 clocks
after the last sample of its pair is accepted (15 to the FIFO, FIFO output,
the readout start and 13 readout stages). When the output stalls for long, the
first quarter of the next pair waits for the readout and the input stops.
``log_offset`` and ``log_gain`` are used by pixels as they pass the offset and
gain stages, so change them only between blocks.

Abort and reset
~~~~~~~~~~~~~~~

An ``abort`` drops every magnitude and pixel of ``abort_block`` in the unit,
stops a readout of that block, and drops later input samples of that block
until a sample with ``sol`` of another block is accepted. A pixel line of the
block that had started to leave is cut short. The look buffer keeps the
address map of the last complete pair, so a readout of an earlier block
finishes normally. Reset clears all control state and holds both ports idle
until it ends. Both ports close through a ``running`` flop that ``rst`` clears
at once (an asynchronous clear) and the clock sets again, so ``rst`` enters
neither ``in_ready`` nor ``out_valid``, and the ports open one clock after the
reset ends. Sample data, pair fields and readout fields are not reset, because
their valid flags guard them.

Verification
~~~~~~~~~~~~

``tests/unit/detect/run`` builds the testbench at full size
(``AZ_LOG2 = 10``) and reduced size (``AZ_LOG2 = 6``), draws samples spread
over the whole amplitude range with corner values and zeros, computes the
expected pixels with ``magnitude``, ``looks`` and ``log_pixels`` from
``model/fixedpoint.py``, and compares every pixel and tag.

======================== ================================================
Case                     Content
======================== ================================================
``reduced_streaming``    two full reduced blocks (128 lines), no bubble
                         allowed
``reduced_gain``         offset 200, gain 37, no bubble allowed
``reduced_stalls``       random input and output stalls, gain 201
``reduced_slow_out``     output ready 15% of the time
``reduced_aborts``       three of six blocks aborted, stale samples after
``reduced_aborts_fast``  four of eight blocks aborted at full rate
``full_streaming``       1,024-sample lines, no bubble allowed
``full_stalls``          offset 1023 and gain 255 (all pixels 0)
``full_aborts``          gain 255 (all pixels 255), two aborts
``reduced_reset*``       reset in mid-traffic, first access right after it
======================== ================================================

At the end of every case the testbench checks that the magnitude and pixel
credits have all come back (``mag_held`` and ``out_held`` are zero).

Every check was seen to fail on a planted fault. ``PLANT=magnitude``,
``PLANT=gain`` and ``PLANT=order`` fail all cases except the two whose pixels
are all 0 or all 255. ``PLANT=slow_out`` fails the no-bubble cases.
``CORRUPT=160`` swaps the address map in mid-pair and stops on the
write-before-readout assertion, and the ``early_read`` case of the same run
starts a readout at the last look and stops on the pending-write assertion.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out of context, with the same flow and settings as the phase rotator
(``tests/unit/phase/ooc detect``). LUT4, CCU2C and FF come from the Yosys
statistics, TRELLIS_COMB and Fmax from nextpnr on seed 1.

============== ======= ===== ===== ===== ====== ============ ==========
Size           Design  LUT4  CCU2C FF    DP16KD TRELLIS_COMB Fmax (MHz)
============== ======= ===== ===== ===== ====== ============ ==========
AZ_LOG2 = 10   before  1,338 386   1,781 1      2,470        147.8
AZ_LOG2 = 10   after   506   410   1,500 1      1,670        148.9
AZ_LOG2 = 6    before  1,304 380   1,665 0      2,484        155.6
AZ_LOG2 = 6    after   463   404   1,384 0      1,675        148.7
============== ======= ===== ===== ===== ====== ============ ==========

Both sizes use 32% fewer TRELLIS_COMB than before. Seed 2 gives 155.2 MHz
at full size. At the reduced size the look buffer is placed in LUT RAM. The
requirements estimate 1,800 LUTs per channel, and the unit is now below it. The savings, in Yosys LUT-equivalents (LUT4
plus two for every CCU2C and every TRELLIS_DPR16X4) at full size, are
listed below.

============================================ ===============
Change                                       LUT-equivalents
============================================ ===============
vectoring CORDIC on ``add_sub`` chains       -439
FIFO kill marks and gated gain pairs         -340
pair fields held once                        -13 (and 180 FF)
============================================ ===============

The earlier timing runs found two limits. The first full-size run reached
only 115.9 MHz, limited by the block RAM clock-to-output (4.1 ns) followed by
the leading-one search, so the RAM output is registered once before any
logic. The next reached 136.6 MHz, limited by the end-of-pair decision,
which still went through the first-quarter wait, and the last look of a
pair now pops without it. A first version of the FIFO kill marks compared
the mark with the next read pointer, which put the pop decision in front of
the mark flags and gave 128.2 MHz, so the mark is now compared with the
registered read pointer and cleared one clock later.

After the reset change (commit e5cd211, which leaves the arithmetic and the
pipeline as they were) the full size was placed again on three seeds with the
FFT out-of-context script, which reads the same sources and runs the same
``synth_ecp5`` and ``nextpnr-ecp5`` settings::

   SEEDS="1 2 3" tests/unit/fft/ooc detect detect 133 RANGE_LOG2=11 AZ_LOG2=10

============== ======= ===== ===== ===== ====== ============ ===================
Size           Commit  LUT4  CCU2C FF    DP16KD TRELLIS_COMB Fmax seeds 1, 2, 3
============== ======= ===== ===== ===== ====== ============ ===================
AZ_LOG2 = 10   689faa1 498   410   1,501 1      1,662        148.3, 141.6, 150.0
============== ======= ===== ===== ===== ====== ============ ===================

The detection sources are the same at e5cd211, 689faa1 and 065ff8b. Every
seed meets 133 MHz, seed 2 with the least margin. Its critical path runs
from the mantissa register through the log table and the offset subtraction
into the clipped excess (2.5 ns of logic, 4.6 ns of routing). A register
between the table and the subtraction would split it, should a later run
need more margin.

Not done
~~~~~~~~

The ``y`` registers of the later vectoring steps keep all 22 bits. A
narrower ``y`` needs a bound on ``|y|`` that holds with the truncated
shifts, and that bound has not been derived. The reduced size was not placed
again after the reset change.
