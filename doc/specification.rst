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
``units/eth.rst``         datagram layout, MAC and RGMII transmit
``units/pins.rst``        pin and bank plan, clocking
``units/cdc.rst``         clock-crossing list and routed bounds
``units/testbench.rst``   top-level testbench scenarios
``units/mutants.rst``     planted-fault checks
========================= ==================================================
