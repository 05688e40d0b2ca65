Geometry, focusing phases and scaling
=====================================

The focuser is built for a W-band payload in a low orbit that dechirps every
sweep against a delayed copy of the transmitted chirp. This page fixes the
geometry that the models use, derives every phase that the payload computer
loads for a block, and derives the FFT scaling schedules. The models are
``model/scene.py`` (point targets to ADC samples), ``model/reference.py``
(double-precision focus), ``model/coefgen.py`` (coefficient words) and
``model/quality.py`` (bit-exact chain against the double-precision focus).

Geometry
--------

The full-size values are those of ``scene.GEOMETRIES["full"]``. Derived
values follow the table.

======================== ============================ ==============
Parameter                Field                        Full size
======================== ============================ ==============
Carrier                  ``carrier``                  94 GHz
Sweep bandwidth          ``bandwidth``                200 MHz
ADC rate, real           ``adc_rate``                 50 MS/s
Effective speed          ``speed``                    7,500 m/s
Reference range          ``reference_range``          349,198 m
Beat at reference range  ``beat_offset``              -10.7 MHz
Deskew delay             ``deskew_delay``             0.6 us
Doppler centroid         ``doppler_centroid``         1.2 kHz
Antenna length           ``antenna_length``           3.2 m
Thermal noise            ``noise``                    8 LSB rms
Look angle at 350 km     ``look_angle``               20 degrees
======================== ============================ ==============

You can focus another geometry by building a ``Geometry`` with other
values. The window rule under Focusing phases must then still hold.

The sweep lasts 2 x 2,500 / 50 MHz = 100 us, so the chirp rate is
K = 200 MHz / 100 us = 2 MHz/us and the sweep rate (PRF) is 10 kHz. The
wavelength is 3.189 mm. A speed of 7,500 m/s is the effective speed of a
circular orbit near 330 km, and the swath center at 350 km slant range
corresponds to a look angle near 20 degrees.

Range
~~~~~

The window holds N_R = 2,048 complex samples at 25 MS/s (81.92 us), so a
range bin is 25 MHz / 2,048 = 12.21 kHz of beat, or
c / (2 K x 81.92 us) = 0.915 m of slant range. The processed bandwidth is
K x 81.92 us = 163.8 MHz, which gives a -3 dB width of 0.886 bins (0.81 m)
for a target whose echo fills the window.

An echo delayed by dt past the reference delay beats at
``beat_offset + K dt`` in the complex band. The half-band filter passes
about +-9.5 MHz, so the swath spans dt = 0.6 us to 10.1 us, which is
1,424 m of slant range (349,288 m to 350,712 m) and 1,556 range bins. The
swath center (beat 0) lies at 350,000 m.

Each sweep holds echo of its own chirp only from t = dt to t = 100 us + dt,
because the receiver's IF filter rejects the neighbouring chirp, which beats
200 MHz away. With ``WINDOW_OFFSET = 16`` the window starts at 0.36 us and
ends at 82.24 us (decimator support 0.06 us to 82.54 us). Every echo in the
swath starts inside the window and lasts past its end, so the start of the
window holds no echo for a target at dt > 0.36 us.

Azimuth
~~~~~~~

====================================== =========================
Quantity                               Value
====================================== =========================
Azimuth FM rate, 2 V^2 / (lambda R)    100.8 kHz/s at 350 km
3-dB Doppler bandwidth, 1.28 V / L     3.0 kHz
Doppler null to null, 4 V / L          9.4 kHz, below the 10 kHz PRF
3-dB exposure                          29.8 ms (298 sweeps)
Exposure null to null                  93.0 ms, inside the 102.4 ms block
Time-bandwidth product (3 dB)          89
Doppler bin                            9.766 Hz
Along-track step per sweep             0.75 m
-3 dB azimuth width                    1.67 sweeps (1.25 m)
====================================== =========================

A 1,024-sweep block therefore holds the whole exposure of a target near the
block center, and the azimuth FFT resolves it to 1.25 m. Targets within half
an exposure of a block edge are focused from a part of their aperture. The
azimuth width is that of the two-way antenna pattern
sinc^2(L (f - f_dc) / (2 V)) across the Doppler band, computed by
``quality.azimuth_theory``.

The Doppler centroid of 1.2 kHz (a squint of 0.015 degrees) sets the pass 3
start line. The band that pass 3 reads runs from
``a_s = round(f_dc / 9.766 Hz) - 512 = -389`` bins, so the wrap line is
``a_w = a_s mod 1024 = 635`` and position q of a range line holds Doppler
``(a_s + q) x 9.766 Hz``, from -3.80 kHz to +6.19 kHz. Every bank line a is
given the Doppler of its alias in that band.

Signal model
------------

``scene.simulate`` forms, for every ADC sample at time t of sweep k and
every target, the real IF signal

   x = A G(theta) cos 2 pi [ (fs/4 + f0) t + (fc + K t) dt - K dt^2 / 2 + phi ]

with f0 the beat offset and dt = 2 (R(t) - R_ref) / c. The range
R(t) = sqrt(R0^2 + V^2 (t_k + t - eta0)^2) is taken at the instant of each
sample, so the intra-sweep Doppler and the migration within a sweep are
exact. G is the two-way pattern sinc^2(L (sin theta - sin theta_c) / lambda)
with sin theta_c = lambda f_dc / (2 V), and the signal is zero outside
dt <= t < T + dt. Gaussian noise is added, and the sum is rounded and
clipped to the 12-bit range.

The scene is flat and the track runs at the height
350 km x cos 20 degrees = 328,892 m, so the look angle runs from 19.68 to
20.32 degrees across the swath. ``scene.Motion`` moves the antenna off the
track by y(t) across (positive towards the swath) and z(t) up, both the
same sinusoid with its own amplitude, period and phase, with t counted
from the block center. The simulator then takes the closest approach at
every ADC sample from R0^2 = (G - y)^2 + (H + z)^2, with G the target's
ground range and H the height, so the echo carries the exact line-of-sight
change, the change of look angle across the swath and the motion within
the sweep.

A target is given by its slant range at closest approach R0, its
zero-Doppler time eta0 (seconds from the first sweep of the block), and an
amplitude (ADC LSB) and phase for each channel. ``Layout.beam_offset``
gives the time from zero Doppler to the beam center.

Focusing phases
---------------

Every phase below is in cycles, and the phase generator rotates the sample
by exp(+j 2 pi phase). ``coefgen.exact_phases`` evaluates them at every
sample. The double-precision focus applies these exact values, and
``coefgen.fit`` turns them into words. The symbols are: nu the beat of a
centered range bin (``(q - N_R/2) x 12.21 kHz``), d = (nu - f0) / K the
delay of that bin, delta the deskew delay, t0 the window start, f the
Doppler of the line, R_c the swath center range and
D(t, f) = sqrt((2 (fc + K t) / c)^2 - (f / V)^2).

RVP (block words only)
   (d^2 - 2 d delta) K / 2. Besides removing the residual video phase, this
   moves the start of every echo to the deskew delay, so that after the
   inverse FFT all echoes start at window sample (delta - t0) x 25 MHz = 6
   and no echo sample wraps around the window. A target at delay d keeps
   ``2048 - (d - delta) x 25 MHz`` samples of echo, so its range width is
   0.886 x 2,048 divided by that count (0.886 bins at the near edge,
   1.00 bins at the far edge). The rule is therefore that the window start
   must not be later than the deskew delay, and the deskew delay not later
   than the echo start of the nearest target of the swath.

Phase A (pass 2, per Doppler line, over time n)
   -(f t + R_c [D(t, f) - D(0, f) - 2 K t / c]) - n / 2 with
   t = t0 - delta + n / 25 MHz. The first term removes the intra-sweep
   Doppler shift (0.46 m of range at the band edge), the second the bulk
   range migration at R_c (0.30 m at the band edge) and its secondary range
   compression, and the last the (-1)^n left by the centered inverse FFT.

Phase B (pass 2, per Doppler line, over centered range bin)
   -(nu (t0 - delta) + d f + f^2 / (2 K)). This removes the phase of the
   window origin and the two terms that the RVP rotation adds to a tone
   shifted by the Doppler f.

Phase C (pass 3, per range line, over position q)
   -R(p) (D(0, f) - 2 / lambda), with R(p) the slant range of line p. This
   is the azimuth matched filter, which leaves 2 fc (R0 - R_ref) / c as the
   phase of the focused target.

The range migration left after phase A is (R0 - R_c)(1/beta - 1), at most
0.6 mm across the swath, so it is not corrected. A target focuses at
centered range bin ``N_R/2 + (f0 + K dt0) / 12.21 kHz`` (``Layout.position_of``)
and at azimuth sample ``eta0 / 100 us``. The inverse FFT output carries a
linear phase ramp because pass 3 starts at the wrap line, and the
double-precision focus has the same ramp.

Coefficient words
-----------------

Each phase is fitted, by least squares over the samples of each line, with
a quadratic per line plus a cubic and quartic shared by the block, in the
forward-difference basis of the phase generator
(1, n, n(n-1)/2, n(n-1)(n-2)/6, n(n-1)(n-2)(n-3)/24). The shared terms are
fitted first to the mean line with the quadratic projected out. The words
are then rounded from the highest order down, and the lower orders are
refitted after each rounding. Whole cycles are dropped from ``p0``, ``p1``
and ``p2``, and ``p0`` carries half an angle step to center the truncation
of the 20-bit angle. The RVP has no per-line table, so its five block words
are fitted the same way. ``b0``, ``b1`` and ``b2`` of phases A, B and C are
zero.

The worst difference between the generated angle (bit-exact, from
``fixedpoint.phase_angles``) and the exact phase is reported by
``coefgen.fit``. At full size it is 0.0002 degrees for every generator,
which is the 20-bit angle step, so the 3 degree budget is left to the
data path. Note that the second difference of a phase must stay within
+-1/32 cycle, the range of ``p2``. Phase C has the largest, 0.0011 cycle at
full size and 0.028 cycle at the reduced size.

``coefgen.coefficients(config, geometry)`` returns a dictionary whose keys
are the fields of ``chain.Registers``, so ``chain.Registers(**words)`` loads
a block.

=================== ========== ========================================
Key                 Shape      Contents
=================== ========== ========================================
``rvp``             5 words    b0 to b4 of the RVP rotation
``block_a``         5 words    block words of phase A
``table_a``         N_A x 3    p0, p1, p2 of phase A for bank line a
``block_b``         5 words    block words of phase B
``table_b``         N_A x 3    p0, p1, p2 of phase B for bank line a
``block_c``         5 words    block words of phase C
``table_c``         N_R x 3    p0, p1, p2 of phase C for range line p
``wrap_line``       integer    a_w
``window_offset``   integer    ``WINDOW_OFFSET``
=================== ========== ========================================

Words are signed integers within 40 bits, and ``coefgen.unsigned_words``
gives the same contents as unsigned register words.

Motion records
--------------

``coefgen.motion_records(config, geometry, motion)`` is the payload
computer's fit. For every sweep it takes the motion at the centre of the
sweep's window, forms ``-2 dr(q) / lambda`` with
``dr = -y sin(theta) + z cos(theta)`` at the look angle of each centered
range bin, and fits r0, r1 and r2 over the 1,557 bins of the swath in the
basis (1, q, q(q-1)/2) of centered position q, rounded from the highest
order down with whole cycles dropped. r0 carries no half angle step,
because ``b0`` already does. At the motion bounds of the specification the
generated phase is within 0.0012 degrees of ``-2 dr / lambda`` over the
swath, and the largest r2 is 20,040 (about 4e-8 of its range).

Scaling
-------

The schedules are set so that a point target at the ADC full scale never
saturates, with about 6 dB of margin at each bank, and so that rounding
adds as little as possible to the thermal noise. The worst case is a target
of 2,015 LSB (full scale less four noise sigmas) on a range bin near the
near edge, whose echo fills the window, at the block center.

The complex amplitude after down-conversion is 8 times the ADC amplitude
(about 2^14). The unnormalized gains of a point target through the chain,
taken from the double-precision focus at full size, are:

========================== ============ =====================
Step                       Gain         Halvings at full size
========================== ============ =====================
Range FFT                  2^11         9
Inverse range FFT          1 (a tone)   0
Azimuth FFT (pass 1)       2^5.0        5
Range FFT (pass 2)         2^10.8       10
Inverse azimuth FFT        2^8.8        8
========================== ============ =====================

Every CORDIC rotation scales by 0.8234, and every bank store and load is a
shift by 2 each way. The range FFT lets its first two stages grow, while the
signal still has 3 bits of headroom in 18 bits. The azimuth FFT halves its
first five stages because its input arrives at half of full scale, and
the last two FFTs halve every stage but the first one or two, where the
chirped or spread input adds with little coherence. The last stage of the
inverse azimuth FFT must halve, because an unscaled last stage passes the
rounding noise of the stage before it to the output at twice the power.

=================== ============ ============
Field               Full         Reduced
=================== ============ ============
``range_fwd_scale`` 0x7FC        0x7C
``range_inv_scale`` 0x000        0x00
``az_fwd_scale``    0x01F        0x07
``doppler_scale``   0x7FE        0x7E
``az_inv_scale``    0x3FC        0x38
``store_shift``     2            2
``load_shift``      2            2
``log_offset``      64           64
``log_gain``        7            7
=================== ============ ============

With these schedules a full-scale target peaks at 0.50 to 0.53 of full
scale at every bank and at the pass 3 output, and nothing saturates
(``runs/quality.md``). Note that the dynamic range of a focused image, from
a full-scale point target down to the thermal noise, is about 19.5 bits at
8 LSB of noise, which is more than the 18-bit pass 3 output holds with
6 dB of margin. Rounding therefore sets a floor of about 0.7 LSB rms at the
pass 3 output, and most of it is added by the eight halving stages of the
inverse azimuth FFT. The rounding error against the double-precision focus
was measured on noise-only blocks by ``python3 -m model.quality --config full``
and the same command with ``--noise 16`` (run on 2026-12-21, working tree
on top of 00327c5):

============== ============ ============ ============ ================
ADC noise      Bank 0       Bank 2       Pass 3       Image noise over
(LSB rms)      rounding     rounding     rounding     thermal
============== ============ ============ ============ ================
8              -15.9 dB     -10.9 dB     +1.2 dB      +3.6 dB
16             -21.9 dB     -16.9 dB     -4.8 dB      +1.3 dB
============== ============ ============ ============ ================

Rounding levels are relative to the thermal noise at the same point. The
receiver gain should therefore place the thermal noise at 16 LSB rms or
more (39 dB below a full-scale sine) if the noise floor of dark areas
matters. Point targets are not affected, and the weak target of the quality
run, 40 dB below the others, keeps its loss within 0.07 dB and its phase
within 0.7 degrees at 8 LSB.

The log scale maps a look sum of 4 (a noise floor near one LSB) to pixel 0
and a look sum of 2^20 (a full-scale target) to pixel 252.

Reduced configuration
---------------------

The reduced configuration (128 samples, 64 sweeps, 160 samples a sweep)
keeps the carrier, bandwidth and ADC rate, so the sweep lasts 6.4 us,
K = 31.25 MHz/us and the PRF is 156.25 kHz. It is a short-range scaled case
with the swath center at 120 m (74 m to 166 m), ``reference_range`` 14.47 m,
``beat_offset`` -22 MHz, ``deskew_delay`` 0.4 us, a Doppler centroid of
20 kHz (wrap line 40) and a 0.45 m antenna. The exposure, 0.23 ms null to
null, fits the 0.41 ms block. Its time-bandwidth product is only 1.5, so the
stationary-phase expressions hold less well than at full size and the
azimuth width is about 20% above ``quality.azimuth_theory``. The images
still focus, and the top-level testbench sees pass 3 levels near half of
full scale.

The reduced swath spans 74 m to 166 m of slant range, so its look angle of
60 degrees at 120 m (a height of 60 m) runs from 37 to 69 degrees across
it. A quadratic then fits the line-of-sight phase poorly (up to 67 degrees
over the swath for the motion at the bounds), so motion vectors at the reduced
size check the arithmetic byte for byte and not the focus.

Running
-------

To print the fit errors, run ``python3 -m model.coefgen --config full``.
To run the quality comparison, run ``python3 -m model.quality --config full``
(or ``make quality``) from the repository root. It takes a few minutes and
ends with a ``passed, failed`` line. Besides the scene at rest it focuses
the same targets, with the same noise, moved at the specification's Motion
bounds in two blocks, and compares them with the double-precision focus of
the scene at rest. For a compensated block that focus takes the noise
through the record phases, because the records rotate the noise too.
``--no-motion`` leaves the motion blocks out, and
``--plant sign`` negates the records, which must make every compensated
target fail. ``tests/unit/physics/run`` runs the fast checks at
the reduced size.
