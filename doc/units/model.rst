Bit-exact model
===============

The bit-exact model computes every sample of the focuser exactly as the RTL
does, following the Arithmetic section of the specification step by step. It
is written in Python 3.11 with NumPy, and every function works on whole arrays
of int64 over any leading axes, so a full-size block of both channels runs in
under a minute. The RTL must match the model byte for byte, and the unit
testbenches compare against the same functions.

The model is in three files:

================== ==========================================================
File               Contents
================== ==========================================================
``fixedpoint.py``  the arithmetic of each step, one function per step
``chain.py``       the units and passes, and ``run`` for a whole block
``vectors.py``     test vectors for the top-level testbench
================== ==========================================================

The twiddle tables come from ``model/twiddle.py`` and the sizes and scaling
schedules from ``model/config.py``.

Arithmetic functions
--------------------

Every function takes and returns integer arrays. Complex data is passed as
separate real and imaginary arrays, and transforms work over the last axis.

=================================== ==========================================
Function                            Result
=================================== ==========================================
``halfband_taps()``                 the 31 filter taps
``downconvert(adc, offset, n)``     ``(re, im)`` of the window, cplx16
``fft_r22(re, im, scale, inverse)`` ``(re, im, count)``, bit-reversed order
``bitrev_indices(m)``               ``bitrev(q)`` for ``q = 0 .. 2**m - 1``
``reorder_centered(re, im)``        bit-reversed FFT output to centered order
``reorder_natural(re, im)``         bit-reversed FFT output to natural order
``phase_angles(line, block, n)``    20-bit angles of samples ``0 .. n-1``
``cordic_rotate(re, im, theta)``    ``(re, im, sat)``, cplx18
``magnitude(re, im)``               19-bit magnitude
``store16(x, shift)``               ``(value, sat)`` of the bank write
``load18(x, shift)``                the bank read
``looks(magnitudes)``               look sums of 2 x 2 cells
``log_pixels(sum, offset, gain)``   8-bit pixels
=================================== ==========================================

``count`` holds the saturation events of each transform (one per leading
index), and ``sat`` flags each sample. Line words are either a tuple
``(p0, p1, p2)`` or an array whose last axis holds them, and block words are
``(b0, ..., b4)`` in the same way. Words may be given signed or as unsigned
40-bit values.

Running the chain
-----------------

``chain.run(cfg, adc_h, adc_v, registers, records=None)`` takes the ADC
samples of both channels as arrays of ``N_A`` sweeps by
``2 * SWEEP_SAMPLES``, a ``chain.Registers`` with the fields below, and the
motion records of the block, which are used only when ``motion`` is set.

================= ============ ============================================
Field             Shape        Meaning
================= ============ ============================================
``rvp``           5 words      RVP block words of the range unit
``block_a``       5 words      block words of the pass 2 Doppler phase
``table_a``       N_A x 3      pass 2 Doppler phase, one row per Doppler bin
``block_b``       5 words      block words of the pass 2 residual phase
``table_b``       N_A x 3      pass 2 residual phase, one row per Doppler bin
``block_c``       5 words      block words of the pass 3 compression
``table_c``       N_R x 3      pass 3 compression, one row per range line
``wrap_line``     integer      Doppler wrap line ``a_w``
``window_offset`` integer      taken from the configuration if not given
``log_offset``    integer      taken from the configuration if not given
``log_gain``      integer      taken from the configuration if not given
``motion``        boolean      compensation enable committed with the RVP
                               part, off if not given
================= ============ ============================================

It returns a dictionary. Channel H is index 0 and V index 1 of every array.

================ ======================= ==================================
Key              Shape                   Contents
================ ======================= ==================================
``capture``      2 x N_A x N_R (re, im)  window samples in time order
``bank0``        2 x N_A x N_R (re, im)  capture bank after the range unit
``bank1``        2 x N_A x N_R (re, im)  bank after pass 1
``bank2``        2 x N_A x N_R (re, im)  bank after pass 2
``pass3``        2 x N_R x N_A (re, im)  pass 3 output in travel order
``magnitude``    2 x N_R x N_A           magnitudes in azimuth time order
``look_sum``     2 x N_R/2 x N_A/2       look sums
``image``        2 x N_R/2 x N_A/2       pixels, pixel line j, pixel i
``saturation``   dictionary of 2 counts  events per stage and per unit
``motion_words`` N_A x 5 or ``None``     RVP words of each sweep of a
                                         compensated block
================ ======================= ==================================

A bank array is indexed ``[channel, line, sample]``, so its SRAM address is
``line * N_R + sample``. The units are also available alone as
``range_unit``, ``pass1``, ``pass2``, ``pass3`` and ``detect``, for unit
testbenches. A full-size block of both channels took 49.5 s and 0.97 GB of
memory.

Motion records
--------------

``records`` holds one row ``(r0, r1, r2)`` for every sweep of the block, or
``None`` in place of a row where no usable record reaches the head of the
queue by that sweep's deadline. ``chain.motion_words(cfg, rvp, records)``
forms the RVP words of every sweep as the specification's section Motion
compensation gives them:

============ ==============================================================
Word         Sweep ``m`` of a compensated block
============ ==============================================================
``b0``       ``(b0 + r0) mod 2**40``
``b1``       ``(b1 + r1) mod 2**40``
``b2``       ``b2 + r2``, both sign-extended, which must lie in
             ``-2**39 .. 2**39 - 1``
``b3, b4``   the RVP words, unchanged
============ ==============================================================

The range unit then rotates sweep ``m`` with row ``m``. The sweeps are
taken in order, and the first sweep without a record, or whose ``b2`` sum
does not fit, raises ``chain.BlockVoided`` with the sweep index and the
cause (``missing`` or ``range``). A voided block has no image. With
``motion`` clear the records are not looked at, and every output equals
that of ``chain.run`` without them, byte for byte.

The payload computer's side is in ``model/coefgen.py``.
``coefgen.motion_records(cfg, geometry, motion)`` evaluates the phase
``-2 * dr(q) / lambda`` of every sweep at the centre of its window and fits
the three words over the swath, and ``coefgen.record_error`` gives the
worst difference between the generated and the exact phase. The geometry
document describes the motion.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below,
and the RTL must do the same.

* The range unit takes its cplx16 input into the 18-bit FFT by sign
  extension, without a shift.
* A saturation event is one complex sample clamped in either part by one
  operation. The operations that can clamp are the butterfly, the ``-j`` or
  ``+j`` rotation, the twiddle product, the CORDIC output and the bank write.
  The bank read never clamps. The down-conversion can clamp Q, and that
  clamp is not counted. The units count as
  follows: the range unit counts its two transforms, the RVP rotation and the
  bank write; pass 1 its transform and bank write; pass 2 both rotations, its
  transform and bank write; pass 3 its rotation and transform.
* Pass 2 processes the Doppler lines in line-address order, so row ``a`` of
  tables A and B belongs to Doppler bin ``a`` in natural order. Row ``p`` of
  table C belongs to range line ``p``, which is the centered range bin.
* The RVP rotation uses zero line words and the RVP block words, and its
  sample index is the position in centered order.
* The azimuth samples ``2i`` and ``2i+1`` of a look are azimuth times, which
  arrive at positions ``q`` and ``q + N_A/2`` of the pass 3 output. Pixel line
  ``j`` covers range lines ``2j`` and ``2j+1``.
* A record of a compensated block changes only the RVP rotation of its own
  sweep, and both channels take the same sums.
* The CORDIC and magnitude registers never overflow 22 bits for 18-bit inputs
  (the largest is about ``2**19 * 1.414 * 1.647``), so their width needs no
  wrap or clamp rule.

Test vectors
------------

The vector writer runs a scene through the chain and writes every input and
expected result of the top-level testbench::

   python3 -m model.vectors --config reduced --out DIR --seed N [--blocks K]

Every random choice comes from the seed and the block number. A block holds
two to four point targets at random ranges across the swath, with their beam
centers in the middle third of the block. The point-target simulator
(``model/scene.py``) makes their ADC samples and the coefficient generator
(``model/coefgen.py``) fits the coefficients for the geometry. Without those
two files, a synthetic scene of dechirped tones with an azimuth chirp is used,
with a pass 3 table that holds the matching compression and small random
terms in the other tables. ``--synthetic`` forces the synthetic scene. The log offset and
gain are set from the look sums. ``--scales`` replaces the five scaling
schedules of the configuration (hexadecimal, in the order range forward,
range inverse, Doppler, azimuth forward, azimuth inverse), and the values
used are written to ``config.txt``. The testbench must be built with the same
schedules.

``--motion on,off,...`` moves the antenna in every block, writes the
records, and sets the compensation enable of each block from the pattern,
which repeats over the blocks (``--motion on`` compensates every block,
``--motion on,off`` every other one). The motion has the amplitudes of the
specification's Motion bounds, 10 mm cross-track and 3.5 mm vertical, in a
phase drawn from the seed and the block number. Its period is 1 s at full
size and two blocks at the reduced size, so that the records change along
the short block. The targets, noise and coefficients are those that the
same seed gives without ``--motion``.

Each block is written to ``DIR/blockK``. Every value is hexadecimal without a
prefix, in two's complement at its field width.

=================== ========== ===============================================
File                Lines      Line contents
=================== ========== ===============================================
``adc_h.hex``       N_A x 2S   one 12-bit ADC sample of H, sweep by sweep,
                               in transmit order (S is ``SWEEP_SAMPLES``)
``adc_v.hex``       N_A x 2S   the same for V
``registers.txt``   8          ``name value``, see below
``table_a.hex``     N_A        one ``line_coef_t``, 30 digits ``{p2,p1,p0}``
``table_b.hex``     N_A        as table A
``table_c.hex``     N_R        as table A
``bank0.hex``       N_A x N_R  two 36-bit SRAM words, chip 0 (H) then chip 1
                               (V), 9 digits each, in address order
``bank1.hex``       N_A x N_R  as ``bank0.hex``, after pass 1
``bank2.hex``       N_A x N_R  as ``bank0.hex``, after pass 2
``pass3.hex``       N_R x N_A  H re, H im, V re, V im, 5 digits each, in
                               travel order
``image_h.hex``     N_R N_A/4  one pixel of H, pixel lines ``j``, pixels ``i``
``image_v.hex``     N_R N_A/4  the same for V
``saturation.txt``  16         ``stage count_h count_v``, in decimal
``motion.txt``      1          ``enable 1`` or ``enable 0``, with ``--motion``
``records.hex``     N_A        the record of sweep ``m`` on line ``m``, 30
                               digits ``{r2,r1,r0}``, with ``--motion``
``sums.hex``        N_A        ``b0 + r0``, ``b1 + r1`` and ``b2 + r2`` of sweep
                               ``m``, 30 digits ``{s2,s1,s0}``, for a block
                               with ``enable 1``
=================== ========== ===============================================

An SRAM word is ``{parity[3:0], re[15:0], im[15:0]}`` with odd parity of each
byte, as in the SRAM word section of the specification. The keys of
``registers.txt`` are ``window_offset`` (12 bits), ``wrap_line``
(``AZ_LOG2`` bits), ``log_offset`` (10 bits), ``log_gain`` (8 bits) and the
block words ``rvp``, ``block_a``, ``block_b`` and ``block_c``, each one
``block_coef_t`` of 50 digits ``{b4,b3,b2,b1,b0}``.

The words of a record line are those of the record window in the
interface's Motion records: ``r0[31:0]`` is word 1 and ``r0[39:32]`` the low
byte of word 4, and so on. The testbench adds word 0 with its own block
number and the sweep index. Every record of a vector block is usable, so
the expected outputs with ``enable 1`` are those of the compensated block,
and with ``enable 0`` those of release 1.0 on the same ADC samples.

Scaling and signal level
------------------------

With the schedules of ``model/config.py`` set in every stage, each inverse
transform divides a compressed target by ``N``, so a full-scale tone reaches
the bank after the range unit at about 20 LSB and the image at a few LSB. The
vectors still check every step, but most samples after pass 1 are small. The
writer prints the peak and RMS at each boundary so that you can see this. The
model tests use the schedules ``7f, 0, 7f, 15, 2a``, which keep the peak of the
synthetic scene above 500 LSB at every boundary without saturation.

Checks
------

``tests/unit/model/run`` checks each function against an independent integer
or floating-point reference, then runs the reduced chain and compares every
stage with a floating-point version of the same stage fed from the model's own
input. It ends with ``N passed, N failed``. ``MODEL_FULL=1`` adds a timed
full-size block, which is not run in CI.

====================================== =====================================
Check                                  Reference
====================================== =====================================
half-band taps                         the tap formula, evaluated separately
down-conversion                        float convolution, exact
FFT, sizes 2 to 2,048, both directions ``numpy.fft``, error within
                                       ``0.5 * M + 1`` LSB
phase angles                           the difference chain in Python
                                       integers, exact
CORDIC rotation                        complex exponential times 0.8234,
                                       within ``2 + 4e-5 * |z|`` LSB
magnitude                              ``|z|`` times 1.64676, within 3 LSB
log scale                              Python integer arithmetic, exact
chain stages                           float transforms and rotations, RMS
                                       error within the rounding noise
vector files                           sizes and odd parity of every word
record sums of ``s0`` and ``s1``       the difference chain loaded with the
                                       block and record words apart, exact
record sums of ``s2``                  both ends of the 40-bit range fit,
                                       one past either end voids
missing record                         voids at its own sweep
compensation off                       every stage equal to the chain
                                       without records
compensated range unit                 float transforms, record ``m``
                                       rotating sweep ``m``
record fit at full size                the line-of-sight phase at the
                                       bounds, within 0.002 degrees
moved echo                             two-way phase of the exact range
                                       change, within 0.002 cycle
vector files with motion               sums recomputed from
                                       ``registers.txt`` and ``records.hex``
====================================== =====================================

To confirm that the checks catch faults, set ``MODEL_TEST_PLANT`` to one of
``tap`` (one tap off by one), ``twiddle`` (conjugated twiddles), ``order``
(centered order left natural), ``angle`` (one CORDIC angle off by 40),
``carry`` (the ``b2`` sum wrapped like the others instead of voiding) or
``slip`` (each record applied one sweep late). Each one makes at least one
check fail.
