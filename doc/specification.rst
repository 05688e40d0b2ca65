Focuser specification
=====================

The focuser turns two polarizations of dechirped FMCW radar echoes into
detected 8-bit images. Each 100 us sweep is captured, down-converted and
compressed in range as it arrives, and written into one of two external SRAM
banks. While the next block is captured into the other bank, the previous
block is focused in place by three passes through its bank and detected
images leave over gigabit RGMII as UDP datagrams. This document fixes every
format, order and rule that the RTL, the models and the tests are built
against. The register map and the pins are in ``interface.rst``.

.. contents::
   :local:
   :depth: 1

Sizes
-----

Every size is a parameter. The full-size product and the reduced
configuration used by the top-level testbench differ only in these values.

==================== ============== ========= =========
Parameter            Meaning        Full size Reduced
==================== ============== ========= =========
``RANGE_LOG2``       log2 range FFT 11        7
``AZ_LOG2``          log2 lines     10        6
``SWEEP_SAMPLES``    complex/sweep  2,500     160
``WINDOW_OFFSET``    register       16 to 452 16
==================== ============== ========= =========

``N_R = 2**RANGE_LOG2`` is the number of range samples in a line and
``N_A = 2**AZ_LOG2`` the number of sweeps (lines) in a block. A sweep lasts
``2 * SWEEP_SAMPLES`` ADC samples, which is ``3 * SWEEP_SAMPLES`` capture
clocks. ``WINDOW_OFFSET`` must be at least 16, so that the decimator history of
every window lies inside its own sweep, and at most ``SWEEP_SAMPLES - N_R``.
The window must also start no later than the deskew delay of the RVP
rotation, and that delay no later than the nearest echo of the swath, so
that no echo wraps around the window.

Sample formats
--------------

=========== =============================================================
Name        Format
=========== =============================================================
ADC         12-bit two's complement
cplx16      16-bit signed I and Q (``sar_pkg::cplx16_t``)
cplx18      18-bit signed I and Q (``sar_pkg::cplx18_t``)
magnitude   19-bit unsigned
look sum    21-bit unsigned
pixel       8-bit unsigned
=========== =============================================================

Every sample on a stream between units carries a ``sar_pkg::tag_t``: start
and end of line (``sol``, ``eol``), first and last line of the block or pass
(``sob``, ``eob``), the block tag (block number modulo 4) and the line
number. A sample whose line has ``eob`` set is the last the unit receives for
a while, so every unit drains it to its output without waiting for more
input.

Sample order at each boundary
-----------------------------

Position ``q`` counts the samples of a line in the order they travel.
``bitrev`` reverses the low ``RANGE_LOG2`` or ``AZ_LOG2`` bits. Centered order
puts bin ``k = q xor N/2`` at position ``q``, so the most negative frequency
comes first.

=============================== ================ ==================================
Boundary                        Line             Order within line
=============================== ================ ==================================
capture to range unit           sweep            time, window sample ``q``
range FFT to reorder            sweep            bin ``bitrev(q)``
reorder to RVP rotation         sweep            centered bins
inverse FFT to bank             sweep            time ``bitrev(q)``, written at
                                                 sample address ``bitrev(q)``
bank to pass 1                  range sample r   sweep ``q``
pass 1 to bank                  range sample r   Doppler bin ``bitrev(q)``, written
                                                 at line address ``bitrev(q)``
bank to pass 2                  Doppler bin a    time ``q``
pass 2 FFT to reorder           Doppler bin a    range bin ``bitrev(q)``
reorder to residual rotation    Doppler bin a    centered range bins
pass 2 to bank                  Doppler bin a    centered range bin, written at
                                                 sample address ``q``
bank to pass 3                  range line p     Doppler bin ``(a_w + q) mod N_A``
pass 3 to detection             range line p     azimuth time ``bitrev(q)``
detection to Ethernet           pixel line       azimuth pixel ``q``
=============================== ================ ==================================

The Doppler wrap line ``a_w`` is a per-block register. Because the pass 3
input starts at ``a_w``, the inverse FFT output carries a linear phase ramp,
which detection ignores. The range unit feeds its inverse FFT in centered
order, which multiplies the time samples by ``(-1)**n``. The pass 2 phase
coefficients absorb that factor.

Arithmetic
----------

All arithmetic is two's complement. ``x >>> s`` is an arithmetic shift right.
``round_s(x)`` is ``(x + 2**(s-1)) >>> s`` (round half up) and ``sat_w(x)``
clamps to the ``w``-bit signed range. Saturation events are counted per unit.
The bit-exact model implements exactly these steps.

Down-conversion
~~~~~~~~~~~~~~~

The ADC sample index ``n`` counts from 0 at the start of each sweep. The mixer
forms ``v[n] = x[n] * (-j)**n`` (13-bit, exact). The half-band filter has 31
taps ``h[k]``, ``k = 0..30``, with ``u = k - 15``:

* ``h[15] = 65536``
* ``h[k] = 0`` for even ``u`` other than 0
* ``h[k] = floor(131072 * 0.5 * sinc(u/2) * (0.54 + 0.46*cos(2*pi*u/30)) + 0.5)``
  for odd ``u``, with ``sinc(t) = sin(pi*t)/(pi*t)``

The filter output is decimated on odd ``n``. Complex sample ``m`` of the sweep
is ``z[m] = sat16(round_13(sum_k h[k] * v[2m+1-k]))``. Only the center tap
reaches I, so I is exactly ``8 * v_I[2m-14]``. The window takes samples
``m = WINDOW_OFFSET .. WINDOW_OFFSET + N_R - 1``.

FFT
~~~

Every transform is a radix-2\ :sup:`2` decimation-in-frequency FFT of
``N = 2**M`` points on cplx18 data, natural order in and bit-reversed order
out. Stage ``s = 0..M-1`` pairs positions ``i`` and ``i + L`` with
``L = N >> (s+1)`` inside blocks of ``2L``. For the upper position ``i``
(``t = i mod 2L < L``):

* ``u = a + b`` and ``v = a - b`` (19 bits)
* if bit ``s`` of the stage's scaling schedule is set, ``u = round_1(u)`` and
  ``v = round_1(v)``
* both saturate to 18 bits

After an even stage ``s`` with ``s + 1 < M``, the positions with
``t >= 3L/2`` are multiplied by ``-j`` (forward) or ``+j`` (inverse). The
negation saturates, so -131072 becomes 131071.

After an odd stage ``s`` with ``s < M - 1``, let ``P = 2L`` be the span of the
pair's first stage, ``t = i mod 2P``, ``b1 = (t >= P)``,
``b2 = (t mod P >= P/2)`` and ``j3 = t mod (P/2)``. The sample is multiplied
by the twiddle ``W_2P ** (j3 * (b1 + 2*b2))``.

A twiddle ``W_K ** e`` is the pair
``c = floor(65536*cos(2*pi*e/K) + 0.5)``,
``d = floor(-65536*sin(2*pi*e/K) + 0.5)``, with ``d`` negated for the inverse
transform. The product of ``a + jb`` is
``re = sat18(round_16(a*c - b*d))`` and ``im = sat18(round_16(a*d + b*c))``.
A twiddle of 1, ``-j`` or ``W_8`` may be built in LUTs, because the formula
gives exactly the same result. ``model/twiddle.py`` is the one definition of
the twiddle tables, and the ROM files are generated from it.

Bank conversions
~~~~~~~~~~~~~~~~

Data is stored as cplx16. An engine converts ``sat16(round_S(x))`` on write
and ``x << L`` on read, with ``S = STORE_SHIFT`` and ``L = LOAD_SHIFT``. The
range unit takes its cplx16 input into the FFT by sign extension, value
unchanged. The shifts and the FFT scaling schedules are derived in the scaling
section of the geometry document and held in ``model/config.py``, from which
``rtl/pkg/focuser_config_pkg.sv`` is generated.

Phase generator
~~~~~~~~~~~~~~~

A phase is a fraction of a cycle held in 52 bits and wraps at one cycle. The
generator is a forward-difference chain of five 52-bit states
``s0..s4``. At the first sample of a line it loads

================= =================== ============
State             Initial value       Word LSB
================= =================== ============
``s0``            ``p0<<12 + b0<<12`` 2**-40
``s1``            ``p1<<12 + b1<<12`` 2**-40
``s2``            ``p2<<8 + b2<<8``   2**-44
``s3``            ``b3<<4``           2**-48
``s4``            ``b4``              2**-52
================= =================== ============

where ``p0..p2`` are the 40-bit per-line words and ``b0..b4`` the 40-bit block
words, all sign-extended before the shift and summed modulo ``2**52``. After
each sample, ``s0 += s1``, ``s1 += s2``, ``s2 += s3``, ``s3 += s4``, all from
the old values. The angle for sample ``n`` of the line is ``s0[51:32]`` after
``n`` updates, so sample 0 uses the loaded value.

CORDIC rotation
~~~~~~~~~~~~~~~

A sample ``a + jb`` is multiplied by ``exp(+j*2*pi*theta/2**20)``.

#. ``q = ((theta + 2**17) >> 18) mod 4`` and ``z0 = theta - q*2**18`` taken as a
   signed 20-bit value, so ``-2**17 <= z0 < 2**17``.
#. Rotate by ``q`` quarter turns: ``(a, b)``, ``(-b, a)``, ``(-a, -b)`` or
   ``(b, -a)``, then shift both left by 2 into 22-bit registers ``x0, y0``.
#. For ``i = 0..15``, with ``d = +1`` if ``z >= 0`` else ``-1``:
   ``x' = x - d*(y >>> i)``, ``y' = y + d*(x >>> i)``, ``z' = z - d*A_i``,
   where ``A_i = floor(atan(2**-i)/(2*pi) * 2**20 + 0.5)``.
#. The output is ``sat18(round_3(x16))`` and ``sat18(round_3(y16))``.

The gain is ``K/2 = 0.8234`` (K = 1.64676), and the scaling schedules absorb it.

Magnitude
~~~~~~~~~

CORDIC vectoring folds the sample into the right half plane
(``x0 = |a| << 2``, ``y0 = sign(a) * b << 2``, with ``a = 0`` counted as
positive), then for ``i = 0..11``: if ``y >= 0``, ``x' = x + (y >>> i)``,
``y' = y - (x >>> i)``, otherwise ``x' = x - (y >>> i)``,
``y' = y + (x >>> i)``. The magnitude is ``round_2(x12)``, below ``2**19``.

Looks and log scale
~~~~~~~~~~~~~~~~~~~

Pixel ``(j, i)`` of a channel's image is the look sum
``S = m(2j, 2i) + m(2j, 2i+1) + m(2j+1, 2i) + m(2j+1, 2i+1)`` of range lines
``2j`` and ``2j+1`` and azimuth samples ``2i`` and ``2i+1``. For ``S > 0``,
``e = floor(log2 S)`` and ``f`` is the five bits below the leading one
(``f = (S << (20 - e)) >> 15 & 31``). The log value is
``Lg = 32*e + T[f]`` with ``T[f] = floor(32*log2(1 + f/32) + 0.5)``, and
``Lg = 0`` for ``S = 0``. The pixel is
``clamp(((Lg - LOG_OFFSET) * LOG_GAIN + 8) >>> 4, 0, 255)``. One step of
``Lg`` is 0.188 dB.

SRAM word and address map
-------------------------

Chip 0 of each bank holds H and chip 1 holds V, at the same address. A word is
``DQ[31:0] = {re, im}`` and ``DQ[35:32]`` the odd parity of bytes 3 to 0. The
parity is checked on every read, and a mismatch is counted per chip and passed
on with the data. The address is ``line * N_R + sample`` (``{line, sample}``
at full size).

SRAM read training
------------------

Each bank captures its read data on the clock that chip 0 returns, through a
``DELAYF`` on every DQ input and two capture flops per pin, one on each edge.
The nine pins ``DQ[9l+8:9l]`` form byte lane l (lanes 0 to 3 on chip 0, 4 to 7
on chip 1) and always share one edge and one delay. At every SRAM domain
reset, and at configuration, each bank writes a four-word burst to addresses
0 to 3 and reads it back at all 256 positions of every lane (128 delays on
each edge), takes the middle of each lane's widest passing run, aligns the
lanes to one latency and then trains its read delay. A lane whose widest run
is narrower than 60 taps, counted at the smallest tap of 20 ps, fails, and
its bank stays not ready until the next SRAM domain reset. The rules, the
burst, the run count across the seams of the two edges and the timing are in
the SRAM unit document (Read eye training). The results are in the registers
``EYE_A0`` to ``EYE_B7`` of the interface.

The training overwrites the first four words of each bank. An SRAM domain
reset voids both blocks in flight, so no image depends on them.

Streams and ports
-----------------

Units exchange samples over valid/ready streams: a transfer happens on a
clock edge where both are high, and valid never waits for ready. An ``abort``
pulse with ``abort_block`` makes a unit drop every sample of that block tag,
fill the rest of a partial line with dummy samples so that earlier lines
drain, and then resume at the next ``sol``. No port accepts a transfer while
the logic behind it is in reset.

The H and V engines of a pass run in lockstep from one stream of sample
pairs. Per-line phase coefficients arrive on their own stream, one
``line_coef_t`` per line in line order, and each phase generator holds the
next line's words while it works on the current one.

Blocks and capture faults
-------------------------

Block ``n`` has a boundary, the trigger that starts it, which the capture
domain counts on the grid (or the processing domain predicts through a
capture outage), and an arm point half a sweep before it, at which the
sequencer arms the block or voids it. A block is in capture from its starting
trigger until one processing clock after its last window sample (the sample
with ``eob`` and ``eol``) has left the capture unit. Between its arm point
and its boundary it is the armed block. At most one block is in capture and
at most one is armed, and the last half sweep of one block overlaps the armed
time of the next.

A capture fault voids at once the block whose samples it reaches, and the
sequencer frees that block's bank in the same void. It never voids a block
that it does not reach:

==================================== ===============================================
Fault                                Block voided
==================================== ===============================================
clock loss or capture reset          the block in capture, when the loss is detected
                                     or the reset rises
short stop of the ADC clock under    the block in capture, if it has window samples
2 µs that the watchdog reports       to come
frame error, FIFO overflow           the block in capture
trigger outside the tolerance, or    the block in capture whose sweep it checks, up to
missing                              its last window sample
clock loss or capture reset, with    none, reported as a fault that voided nothing
no block in capture
==================================== ===============================================

The armed block is not touched by a fault that ends before its boundary. It
is decided at its boundary. It is captured if by then the capture domain is
out of reset and aligned and the boundary trigger lies at most
``trigger_tolerance`` clocks from the counted boundary. After a short stop of
the ADC clock that the watchdog reported, the boundary trigger may instead lie
up to 160 clocks before it, and moves the grid (``units/capture.rst``, Block
grid). After the grid was lost, the trigger must lie within the re-anchor
window of one sweep that opens when capture takes the arm, and then
re-anchors the grid. Otherwise the block is voided, and its bank freed:

=========================================== ================= ===================================
Armed block at its boundary                 Cause             Voided
=========================================== ================= ===================================
capture domain held in reset at the         9 or 14           at the boundary, arm point plus
boundary                                                      half a sweep
capture domain held in reset after the      9 or 14           when the loss is detected or the
boundary, before the block started                            reset rises
trigger in the boundary check window but    12                at that trigger
outside the tolerance
no trigger within the tolerance (capture    11                half a sweep after the boundary, or
not aligned included)                                         at the end of the re-anchor window
=========================================== ================= ===================================

Causes are those of the void event in ``interface.rst`` (8 plus the capture
cause). The boundary check window runs from ``trigger_tolerance`` clocks
before the counted boundary to half a sweep after it. An earlier trigger does
not void the armed block. Two faults in one capture clock, one of the block in capture and one
of the armed block, void both blocks at once. A slipped ADC word during the
last half sweep of block ``n``, after block ``n + 1`` was armed, therefore
voids block ``n`` only if block ``n`` still has window samples to come, and
block ``n + 1`` is captured when the gearbox has realigned before its
boundary trigger. The units' documents give the messages
(``units/capture.rst``, Faults) and the sequencer's handling
(``units/ctrl.rst``, Voids and aborts).

Motion compensation
-------------------

The motion-compensation upgrade corrects every sweep of a compensated block
for the antenna's line-of-sight deviation from the nominal track. The payload
computer sends one record a sweep over the register port (see the interface's
Motion records). The new unit ``motion_comp`` adds each record's three words
to the RVP block words ``b0`` to ``b2`` once a sweep and hands the sums to the
range unit, whose RVP rotation applies them between the range FFT and the
inverse transform, where every sample is one range bin of one sweep. The
phase generator, CORDIC and rotator keep their netlist. Both channels share
one phase centre, so one record serves H and V. A block committed without
compensation is focused exactly as by release 1.0.

The RTL of the upgrade, its unit tests and the step that places it in the
reserved block are built (``units/motion.rst``, ``floorplan.rst``).

Record words
~~~~~~~~~~~~

A record carries the 16-bit block number, the sweep index and the words
``r0``, ``r1`` and ``r2`` in the format of ``p0``, ``p1`` and ``p2`` of
``line_coef_t`` (40-bit two's complement, LSBs ``2**-40``, ``2**-40`` and
``2**-44`` of a cycle). For sweep ``m`` of a compensated block the RVP
generator loads, at the sweep's first centered bin,

================= ================================================
State             Initial value
================= ================================================
``s0``            ``(b0 + r0)<<12``
``s1``            ``(b1 + r1)<<12``
``s2``            ``(b2 + r2)<<8``
``s3``, ``s4``    ``b3<<4``, ``b4``, as without compensation
================= ================================================

so the record adds ``r0*2**-40 + r1*2**-40*q + r2*2**-44*q*(q-1)/2`` cycles
to the phase of centered position ``q``, modulo one cycle. The payload computer fits the
phase that removes the line-of-sight change ``dr(q)`` of the sweep,
``-2*dr(q)/lambda`` cycles, over the bins of the swath in the generator's
forward-difference basis, as the RVP words are fitted (rounded from the
highest order down, whole cycles dropped). ``dr(q)`` is taken at the centre of
the sweep's window. The model applies the same sums.

The sum carry
~~~~~~~~~~~~~

Each sum of a 40-bit block word and a 40-bit record word needs 41 bits. The
generator's inputs stay 40 bits wide, and the sums are carried as follows.

* ``b0 + r0`` and ``b1 + r1`` are formed modulo ``2**40``. Both words are
  placed at bit 12 of the 52-bit state, so the 40 bits span one whole cycle
  (``s0``) or one whole cycle a sample (``s1``). The dropped 41st bit is a
  whole number of cycles in every sample's angle, so the wrap is exact.
* ``b2 + r2`` is formed in 41 bits and must fit in 40. The word is placed at
  bit 8, so its 40 bits span only 1/16 of a cycle a sample squared, and a
  wrap there would add ``q*(q-1)/32`` cycles to position ``q``. Saturation
  would be wrong by the clipped amount. A record whose ``s2`` sum does not
  fit in 40 bits is therefore not used, and its sweep is treated as missing
  (the block is voided and reported). The record leaves the queue at the
  deadline and is counted in ``MOTION_VOIDS`` bits 31 to 16 only. It is not a
  dropped record, so it sets no ``EVENTS`` bit 11 and no ``MOTION_STALE`` or
  ``MOTION_UNUSED`` count. The limit is the ``p2`` range of the
  geometry document, a second difference within +-1/32 cycle. At full size
  the RVP ``b2`` is 7.45e-5 cycle (1/420 of the limit) and the records at
  the motion bounds below add 1.2e-9 cycle, so only a malformed record
  reaches it.

This keeps the generator netlist unchanged and exact. Widening ``b2`` to 41
bits would also be exact, but it changes the generator's sign extension in
every phase rotator of the design.

Queue, retire and match
~~~~~~~~~~~~~~~~~~~~~~~

Committed records wait in a 64-record queue in arrival order. The unit
learns every block from the sequencer: at each arm point it gets the block
number, whether the block was armed or voided there, and the enable of the
RVP part bound to it, and it gets every later void with its number. It learns
the sweeps of a compensated block from the range unit's input stream: the
deadline of sweep ``m`` is the clock on which the range unit takes the last
pair of that sweep's window (the interface's Record deadline gives it against
the trigger). The block level therefore follows the counted grid of the
capture domain through trigger outages and voided blocks, because the arm
points come from it, and the sweep level follows the very samples that the
sums rotate, so a record can never slip by a sweep.

The unit holds the blocks of the last two arm points, which are the only
ones that can still have deadlines, each with its state and its next sweep
``m`` (0 at the arm point, ``N_A`` after the last deadline). It looks only at
the head record (block ``b``, sweep ``s``) and retires at least one record
every 8 processing clocks:

================================================= ============================
Head record                                       Action
================================================= ============================
``b`` is a held block, armed with compensation    used at the deadline of
and not voided, and ``s = m``                     ``m``
as above, ``s = m - 1``                           dropped, duplicate
as above, ``s < m - 1``                           dropped, stale
as above, ``s > m``                               kept, so the deadline of
                                                  ``m`` finds no record
``b`` is a held block that is voided, at its arm  dropped, voided block
point or later
``b`` is a held block armed without compensation  dropped, not compensated
``b`` is older than both held blocks              dropped, stale
``b`` is newer than the last arm point            kept
================================================= ============================

Block numbers are compared modulo ``2**16``, so "newer" means less than
``2**15`` ahead. A processing reset empties the queue and forgets every
block. Until the next arm point the unit then holds no block, so every
record that arrives is kept, and that arm point makes the records of older
blocks stale (``formal/record_queue.m``).

At the deadline of sweep ``m`` of a compensated block, the head record must
be ``(b, m)`` with an ``s2`` sum that fits. The unit then reads its words,
adds them to ``b0`` to ``b2`` of that block's bound RVP words, and writes the
three sums into entry ``m mod 2`` of its sum register with the block tag and
``m``, within 64 processing clocks. An entry stays valid until it is written
again, until its block is aborted, or until the arm point of the next block
with the same tag (the block four later), whichever comes first. Otherwise it asks the sequencer to void
the block, which sends the kind 8 event with the block and sweep and aborts
the block's capture as for any capture void. The void then drops the block's
records as they reach the head.

The range unit picks ``b0`` to ``b2`` at its rotator input from the entry
whose block tag and sweep equal the line's tag, and otherwise from the RVP
buffer of the line's block, as it does today. ``b3`` and ``b4`` always come
from the RVP buffer. The sum is needed when the rotator takes the sweep's
first centered sample. The forward transform puts out the first sample of a
frame ``N_R * 2 + 46`` steps after its first input at full size, the reorder
buffer reads a frame only once the whole frame is in and three clocks later,
and a register slice between the reorder buffer and the rotator adds one
clock. After the deadline the rotator therefore waits at least the range FFT's
latency, the rest of the frame through the transform, the reorder buffer's
three clocks and the slice's one: ``2 * N_R + 4`` processing clocks at any
size, and 4,146 (41.46 us) at full size, where 46 more steps pass before the
first output. The unit takes 64. ``tests/unit/engines/latency`` sends two
blocks of four lines at the sweep rate and back to back, and measures at least
4,164 clocks at full size and 302 at the reduced size at the rotator's input
(commit bd33809, 62 passed, and with ``PLANT=1`` the bounds are raised by 100
and it fails).

Two sum entries are enough, because the range unit cannot take the last pair
of sweep ``m`` until its rotator has taken the first sample of sweep
``m - 2``. The reorder buffer writes frame ``m - 1`` only into places that
frame ``m - 2`` has been read from, the slice behind it holds at most two
samples, and the transform stops within its 16-entry output buffer, about 62
steps into frame ``m``, when it cannot write. The same probe checks this order
at every window end.

The architecture (section Motion compensation) places the deadline a sweep
and the range FFT's latency after the trigger. That point falls after the
load of the last sweep of every block, which the transform drains at full
rate after ``eob``, whenever the window sits earlier in the sweep than its
last position. The deadline is therefore the end of the window, and the range
FFT's latency is the time in which the sum is formed and handed over.

Motion bounds
~~~~~~~~~~~~~

The 3 degree phase bar holds for the whole chain, so the upgrade may spend
only what the shipping design leaves. The release quality run
(``runs/quality.md``) measured 0.62 degrees, on the weak target. That error
is rounding noise against a target 40 dB above the thermal noise, so it
changes with the noise. Seeds 1 to 4 of the same run
(``python3 -m model.quality --seed N``, commit 55da878) gave 0.27 to 0.84
degrees as their worst, and the reserve below covers the difference. The
rest is split between the record fit and the terms that the records leave
uncorrected, and the motion bounds follow from those shares. The errors are
added, not combined in quadrature, because they can line up on one target.

The geometry document gives the figures used: a wavelength of 3.189 mm, so
1 mm of line of sight is 0.627 cycle (225.8 degrees) of two-way phase, range
bins of 12.21 kHz and 0.915 m, a swath from 349,288 m to 350,712 m and a look
angle of 20 degrees at 350 km, which puts the orbit 328,892 m above a flat
scene. The look angle then runs from 19.68 to 20.32 degrees across the swath.
A cross-track displacement ``y`` (towards the swath) and a vertical one
``z`` (up) change the range of a bin at look angle ``theta`` by
``dr = -y*sin(theta) + z*cos(theta)``.

Record fit
   A quadratic fit of ``-2*dr/lambda`` over the 1,557 swath bins leaves
   0.083 degrees per metre of ``y`` and 0.0007 degrees per metre of ``z``
   (least squares in the generator basis), and the word rounding leaves
   0.0002 degrees.

Look angle within the beam
   The record is fitted on the beam centre, while a target is seen up to
   ``lambda * (1.2 kHz + 4.7 kHz) / (2 * 7,500 m/s) = 1.25 mrad`` away in
   azimuth, which scales ``dr`` by ``cos`` of that angle. The error is
   ``7.9e-7 * dr``, 0.18 degrees per metre of line of sight.

Residual envelope shift
   The records correct the phase but do not move the echo, so a target
   stays ``dr / 0.915 m`` bins off its place. At a fixed sample this costs up
   to half a cycle per bin of shift, 196.7 degrees per metre of line of
   sight. Motion within a sweep adds a beat of ``2 * v / lambda`` for a
   line-of-sight rate ``v``, a shift of ``2 * v / (lambda * 12.21 kHz)``
   bins, 9.25 degrees per m/s. Because ``dr`` is taken at the window centre,
   that term leaves no phase at the centre beyond the shift.

============================== ======= ====================== =================
Term                           Share   Rate                   At the bounds
============================== ======= ====================== =================
shipping design                0.62    measured               0.62
record fit and word rounding   0.10    0.083 per m of ``y``   0.001
look angle within the beam     0.10    0.18 per m             0.001
envelope shift, displacement   1.35    196.7 per m            1.33
envelope shift, rate           0.45    9.25 per m/s           0.39
reserve                        0.38
total                          3.00                           2.34
============================== ======= ====================== =================

All figures are degrees. The envelope shares give a line-of-sight bound of
1.35 / 196.7 = 6.86 mm and a rate bound of 0.45 / 9.25 = 48.7 mm/s. With
``sin(theta)`` at most 0.3472 and ``cos(theta)`` at most 0.9416 across the
swath, the bounds are met by

============================ ================ =============
Motion, each at its worst    Displacement     Rate
============================ ================ =============
cross-track ``y``            10.0 mm          62.8 mm/s
vertical ``z``               3.5 mm           22.0 mm/s
line of sight, both at once  6.77 mm          42.5 mm/s
============================ ================ =============

which is 3.1 and 1.1 wavelengths. At the peak of a target the envelope
shift costs below 0.002 dB, because ``sinc`` of the 0.0096-bin shift is
0.9998. The quality run measures at the sample nearest the target, which
can lie half a bin from the peak. There the slope of the response,
``pi*cot(pi*x) - 1/x`` per bin at ``x = 0.5``, is 2 per bin, so the shift
costs up to ``20*log10(1 + 2*0.0096) = 0.17 dB``, well inside 0.5 dB.

The quality run moves the antenna by
``y(t) = -10 mm * sin(2*pi*t/1 s + phi)`` and
``z(t) = 3.5 mm * sin(2*pi*t/1 s + phi)``, with ``t`` from the block centre,
in one block with ``phi = 0`` (the largest rate at the centre) and one with
``phi = pi/2`` (the largest displacement). With the records every target must
meet 0.5 dB and 3 degrees. Without them the first block shifts every target
by a Doppler of 26.7 Hz, 0.265 ms (2.65 sweeps) of azimuth at 100.8 kHz/s,
out of its place, and the second rotates every target by the two-way phase
of the displacement at the block centre, 4.18 to 4.24 cycles across the
swath (65 to 85 degrees beyond whole cycles), less the curvature over the
block, so both fail visibly. The run counts a target as failing visibly only when it
misses a bar by three times or more (1.5 dB or 9 degrees).

The bounds hold in the full-size run (``runs/quality.md``, seeds 1 to 4).
With the records the worst target lost 0.113 dB and turned 1.76 degrees,
and the strong targets of the displacement block turned 1.17 to 1.31
degrees, as the envelope shift term predicts. Without the records every
target missed a bar by 19 times or more.

The ``motion_comp`` unit
~~~~~~~~~~~~~~~~~~~~~~~~

``motion_comp`` runs in the processing domain, so the upgrade adds no clock
crossing, pin or clock.

======================= === ===================== ==========================================================
Port                    Dir Width                 Use
======================= === ===================== ==========================================================
``clk``, ``rst``        in  1                     processing clock, unit reset
``record_valid``        in  1                     a word of the record window was taken, one cycle
``record_index``        in  3                     its word, 0 to 4 (address less 140h)
``record_data``         in  32                    the word
``frame_start``         in  1                     CS fell, one cycle
``frame_end``           in  1                     CS rose, or the port ended the frame, one cycle
``read_select``         in  3                     the register to read, 0 for ``MOTION_QUEUE`` to 6 for
                                                  ``MOTION_LAST``
``read_value``          out 32                    that register (``MOTION_QUEUE`` less bit 8) a clock
                                                  later, from flops
``counter_clear``       in  5                     a write to ``MOTION_VOIDS`` to ``MOTION_FRAMES``
``frame_over``          in  1                     a limited frame passed 1,024 words, with ``frame_address``
``frame_address``       in  16                    the address of that frame's first word
``refuse_valid``        out 1                     a kind 9 event word on ``refuse_data``, held until taken
``refuse_ready``        in  1                     the register file's event queue took it
``refuse_data``         out 32                    the kind 9 word
``dropped``             out 1                     a record was dropped at the head, one cycle (``EVENTS``
                                                  bit 11)
``slot``                in  1                     the sequencer decided an arm point, one cycle
``slot_number``         in  16                    the block number taken there
``slot_armed``          in  1                     the block was armed, not voided at its arm point
``slot_compensated``    in  1                     bit 16 of the RVP part bound to it
``void_valid``          in  1                     a later void of a block, one cycle
``void_number``         in  16                    its number
``miss``                out 1                     a compensated block has no usable record at a deadline,
                                                  held until taken
``miss_ready``          in  1                     the sequencer took the miss into its void state
``miss_number``         out 16                    the block number
``miss_sweep``          out ``AZ_LOG2``           the sweep index
``miss_range``          out 1                     the record was there but its ``s2`` sum did not fit
``sweep_end``           in  1                     the range unit took a pair with ``eol``, one cycle
``sweep_end_tag``       in  ``tag_t``             its tag (block tag and sweep index)
``rvp_coef``            in  2 × ``block_coef_t``  the RVP words of up to two blocks, as given to the range
                                                  unit
``rvp_block``           in  2 × 2                 their block tags
``rvp_valid``           in  2                     entry holds a bound part
``sum_words``           out 2 × ``line_coef_t``   ``b0 + r0``, ``b1 + r1`` and ``b2 + r2`` in the ``p0`` to
                                                  ``p2`` fields, from registers
``sum_block``           out 2 × 2                 block tag of each entry
``sum_line``            out 2 × ``AZ_LOG2``       sweep index of each entry
``sum_valid``           out 2                     entry holds a sum
``abort``               in  1                     a capture abort copy, clears the entries of that block
``abort_block``         in  2                     its block tag
======================= === ===================== ==========================================================

The register file decodes the record window and the motion registers, sends
the read select from a flop, and forms ``MOTION_QUEUE`` bit 8 and the frame limit
from the enables of its own RVP buffers. The sequencer voids a block on
``miss`` through its void state, sending the kind 8 word in place of a kind 1
word. The top level takes ``sweep_end`` from the range unit's input handshake,
so the range unit's ports change only by the sum entries.

During a processing reset every output of the unit is low and no input is
taken. In the first cycle after it ``sum_valid`` and ``miss`` are low, the
queue is empty and the registers read 0. A record whose CS falls in that
cycle or later is taken. The sequencer arms no block for ``N_A + 4`` slots
after the reset, so no deadline of a compensated block can come before the
first arm point. ``sweep_end`` pulses for blocks that the unit does not know
are ignored.

The queue is one DP16KD as 512 × 36. Record ``k`` occupies rows ``8k`` to
``8k + 4``, one SPI word a row, so every word is written as it arrives and
the commit only moves the write pointer. A record is refused when all 64
slots are held at its word 0, because its words would otherwise overwrite
the head. The sums leave through registers, since they change once a sweep
and their latency is free.

The added cells (window decode, queue control, retire and match, the adders
and the sum registers) must stay within a tenth of the phase generator units,
which packed to 13,263 ``TRELLIS_COMB`` with their FIFOs in the shipping
netlist, so 1,326, and use no multiplier. Except for the word select in the
range unit, they are placed in the reserved block of ``floorplan.rst``
(1,496 LUT sites) by a pre-place step, and the DP16KD is bound to
``X62/Y82/EBR2``, a free site nearest the block's centre column (63, with
``X64/Y82/EBR3`` as near) in the shipping placement (seed 2 of the eighth full-design run, netlist of commit
44dcd76, where row 82 above the block has free sites at columns 55, 58, 60,
62, 64 and 71). The device total becomes 178 of 208 DP16KD. The rest of the
design keeps the shipping floorplan.

Verification
~~~~~~~~~~~~

The model side exists. ``chain.motion_words`` forms the sums and the voids
of a compensated block, ``chain.run`` focuses it, and
``python3 -m model.vectors --motion on,off`` writes the records, the sums
and the expected images of compensated and plain blocks (see the model
document). ``tests/unit/motion/run`` tests ``motion_comp`` against the
model's record arithmetic with a behavioral sequencer and range unit, in
these cases:

===================== ======================================================================
Case                  Content
===================== ======================================================================
``record_window``     whole records, frames cut in every word, frames that start at 141h to
                      144h, a burst past 144h, all at 25 MHz SCK
``queue_full``        64 records held, the 65th refused, a record taken as the head leaves
``retire``            every row of the head table, records of two held blocks, block numbers
                      across the ``2**16`` wrap
``deadline``          a record taken 1,024 clocks, one clock and zero clocks before its
                      deadline, sums compared with the model
``sum_carry``         ``b0 + r0`` and ``b1 + r1`` across the 40-bit wrap, ``b2 + r2`` at
                      both ends of its range and one past them
``void_drain``        a void with 64 records of its block queued, the queue empty of them
                      within 512 clocks
``reset``             a processing reset in a record frame and with records queued, a record
                      and a deadline in the first cycle after it
===================== ======================================================================

``tests/unit/phase/run`` has ``generator_sums``, which loads the sums
through the block word input and compares every angle with the 52-bit
recurrence of the specification, so the generator's netlist is checked
unchanged in use (``units/phase.rst``). The top-level testbench has the
scenarios below, each at the reduced size against the model
(``units/testbench.rst``). At the reduced size a record frame (7.5 us) is
longer than a sweep (6.4 us), so the table bursts beside records are 64
words long, and after a late record the block's later records are not sent,
because a backlog would make the next block's records late too.

==================== ========================================================================
Scenario             Content
==================== ========================================================================
``mc_on``            compensated blocks with a record every sweep, images equal to the model
``mc_off``           records sent for blocks committed without compensation, images equal to
                     release 1.0 and every record counted as not compensated
``mc_trigger_fault`` a trigger fault at a mid-block sweep with at least 56 records queued, the
                     next block compensated and equal to the model
``mc_tables_burst``  a table set loaded in bursts beside a record every sweep, no block
                     voided
``mc_frame_limit``   a 1,025-word frame cut and reported
``mc_toggle``        compensation switched on and off between blocks, every block good
``mc_faults_void``   a missing record and an ``s2`` sum out of range, each voiding its block
                     with its report, the next block good
``mc_record_late``   a record sent after its deadline, its block voided with its report and the
                     record dropped as a record of a voided block, the next block good
``mc_faults_queue``  a stale, a duplicate, a cut and a future record, a full queue, each with
                     its report
``mc_reset``         a processing reset with records queued and in a record frame, a record
                     taken in the first cycle after it
==================== ========================================================================

Unit documents
--------------

Each unit's own document gives its design, ports, latency, resources and
timing, and the choices it makes where this document leaves the detail open.

========================= ==================================================
Document                  Contents
========================= ==================================================
``units/geometry.rst``    system parameters, scaling schedules, coefficients
``units/model.rst``       bit-exact model and test vector format
``units/capture.rst``     ADC lanes, alignment, down-conversion, sweep timing
``units/fft.rst``         FFT pipelines, reorder buffer, the three engines
``units/phase.rst``       phase generator and CORDIC rotator
``units/stream_fifo.rst`` output FIFO with credits and per-block drop
``units/detect.rst``      magnitude, looks and log scale
``units/sram.rst``        bank controllers, scheduler, I/O timing budget
``units/ctrl.rst``        sequencer, geometry binding, flash and boot policy
``units/motion.rst``      motion records, queue, retire and match, sums
``units/eth.rst``         datagram layout, MAC and RGMII transmit
``units/pins.rst``        pin and bank plan, clocking
``units/cdc.rst``         clock-crossing list and routed bounds
``units/testbench.rst``   top-level testbench scenarios
``units/mutants.rst``     planted-fault checks
========================= ==================================================
