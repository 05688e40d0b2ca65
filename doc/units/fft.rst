FFT pipelines and engines
-------------------------

``fft_sdf`` is the radix-2\ :sup:`2` single-path delay-feedback pipeline that
every transform of the focuser runs on. It follows the specification's "FFT"
section bit for bit, takes natural order in and gives bit-reversed order out,
and accepts one sample per clock. ``fft_reorder`` turns bit-reversed order
into centered order. The per-sweep range unit, the Doppler-line range chain
and the azimuth engine are built from these two blocks, ``phase_rotator``
and the bank conversions.

Pipeline
~~~~~~~~

Stage ``s`` of an ``N = 2**LOG2N`` point transform is a butterfly with a
feedback delay of ``D = (N >> (s+1)) * CHANNELS`` samples. During the first
``D`` samples of each block of ``2D`` the input goes into the delay and the
delay output (the difference of the previous block) leaves. During the second
``D`` samples the butterfly forms the sum, which leaves, and the difference,
which goes back into the delay. The sum and difference are halved with
``round_1`` when the stage's bit of the scaling schedule is set, and clamped
to 18 bits in every case (a halved difference of 2\ :sup:`18` - 1 still needs
the clamp). Behind each even stage with ``s + 1 < M`` a ``fft_rotate``
element multiplies the last quarter of each block by ``-j`` (``+j`` for the
inverse), and behind each odd stage with ``s < M - 1`` a ``fft_twiddle``
element multiplies by ``W_2P ** (j3 * (b1 + 2*b2))``.

With ``CHANNELS = 2`` the H and V samples of a line are interleaved sample by
sample, every delay doubles and one frame is ``2N`` samples. The butterflies
then pair samples of the same channel only.

The pipeline advances only on a step, which happens when a sample (or a
dummy) is available at the input and the output buffer has room for every
sample still in flight. Every register of stage ``s`` is enabled by
``stage_step[s]``, which is the stage 0 step delayed by ``s`` clocks. Each
stage therefore sees exactly the same sequence of steps as stage 0, one clock
later, and the stage boundary register is read in the same clock in which it
is overwritten. This keeps the fan-out of each enable to one stage. Every
element keeps its own position counter, started at reset at minus its lag in
steps, and looks up the forward or inverse flag of the frame it is working
on in a four-entry record table. The records hold the tag, the inverse flag
and two flags (``real`` for the saturation count, ``emit`` for the output) of
each frame in flight. A record is written one clock after the step that opens
its frame, which is safe because its first reader, the stage 0 butterfly,
needs it no earlier than four steps later. Frames stay aligned to the input counter, so dummy
samples always complete whole frames.

Delay lines of more than 64 samples are ``DP16KD`` block RAM with a write
register and an extra output register, shorter ones are LUT RAM, and delays of
one or two samples are registers. ``fft_delay`` runs its read address ahead
of its write address by the RAM size less the delay plus the registers, so the
registers count towards the delay.

Stream rules
~~~~~~~~~~~~

A frame starts with a sample that carries ``sol`` at input position 0. A
sample without ``sol`` at position 0 is dropped, so the pipeline
resynchronizes by itself. The inverse flag (``in_inverse``) is latched with
the ``sol`` sample. The output frame carries the tag of its input line, with
``sol`` on its first and ``eol`` on its last sample, together with the output
position ``out_pos`` (``q``) and the channel ``out_chan``.

When the input stalls, the pipeline stalls with it. After the input frame
whose ``sol`` sample has ``eob`` set, the pipeline instead feeds whole dummy
frames (zeros) until every frame in flight has left. An ``abort`` pulse
clears the ``emit`` flag of every frame in flight with the tag
``abort_block``, drops that block's samples from the input and output buffers,
pads the partial input frame with dummies if it belongs to that block, and
then drains the earlier frames like an ``eob``. Input resumes at the next
``sol`` of any block.

Ports and parameters
~~~~~~~~~~~~~~~~~~~~

================= ====== =====================================================
Port              Dir    Use
================= ====== =====================================================
``clk``, ``rst``  in     processing clock, synchronous reset
``in_*``          stream ``cplx18_t`` sample, ``tag_t`` tag, ``in_inverse``
``out_*``         stream sample, tag, ``out_pos`` and ``out_chan``
``abort``         in     one-cycle pulse with ``abort_block``
``sat_events``    out    saturated samples, summed per clock two clocks late
================= ====== =====================================================

================= ===========================================================
Parameter         Use
================= ===========================================================
``LOG2N``         transform size, 3 to 12
``CHANNELS``      1, or 2 for interleaved H and V
``FWD_SCALE``     scaling schedule of forward frames, bit ``s`` for stage ``s``
``INV_SCALE``     scaling schedule of inverse frames
``W8_LOGIC``      1 builds the ``W_8`` stage (``M - s = 2``) in logic
``BLOCK_MIN``     shortest delay placed in block RAM, 65
================= ===========================================================

``in_ready`` depends only on registers, and ``out_ready`` only pops the output
buffer. No port accepts a transfer while ``rst`` is asserted.

Twiddles
~~~~~~~~

``fft_twiddle`` reads ``{c, d}`` from a ROM of ``3K/4`` entries for
``K = 2P``, addressed by the exponent, which runs four steps ahead of the data.
``d`` is negated for inverse frames. The four products ``a*c``, ``b*d``,
``a*d`` and ``b*c`` come from four ``MULT18X18D`` instances (``fft_mult18``)
with their input, pipeline and output registers used and enabled by the
stage step. Two more register stages form the sums and then ``round_16`` and
the clamp. Exponent 0 goes through the multipliers too, because
``c = 65536, d = 0`` returns the sample unchanged.

``fft_w8`` builds the ``W_8`` stage without multipliers. ``W_8`` and
``W_8**3`` reduce to a product of ``a + b`` or ``b - a`` with 46341, which is
formed as 9 · 19 · 271 in three shift-and-add stages. ``W_8**2`` is the
trivial rotation. The results equal the general formula exactly.

The ROM contents come from ``model/twiddle.py``. ``scripts/gen_twiddles.py``
writes ``rtl/fft/fft_twiddle_pkg.sv`` with the table of ``W_4096``, and each
ROM reads it at a stride. The script checks that every smaller table equals
the strided one before it writes the file. Run it after any change to the
model::

   scripts/gen_twiddles.py

Reorder buffer
~~~~~~~~~~~~~~

``fft_reorder`` writes a bit-reversed frame and reads it in centered order,
where position ``q`` holds bin ``q xor N/2``, which is bit-reversed position
``s(q) = bitrev(q) xor 1``. A single buffer of ``N * CHANNELS`` words serves
as a double buffer. Frame ``f`` is written at address ``{s^f(q), ch}`` and read
at ``{s^(f+1)(q), ch}``, so each location is written by the next frame as soon
as it has been read. Because ``s`` has order four, the address is ``q`` or
``bitrev(q)`` XOR one of four masks. A write of the next frame waits until the
read position has passed it, so the next frame can follow the current one
without a gap. The read side never waits for the write side once a frame is
complete. An abort drops the partial write frame and the frame being read if
either belongs to ``abort_block``.

Engines
~~~~~~~

====================== ========================================================
Unit                   Chain
====================== ========================================================
``range_unit``         H/V pairs split into H then V, forward ``fft_sdf``
                       (``CHANNELS = 2``), ``fft_reorder``, RVP rotation
                       (``phase_rotator``, ``CHANNELS = 2``, line words zero),
                       inverse ``fft_sdf`` fed in centered order, store
                       conversion, H/V pairs out
``doppler_chain``      load conversion, phase A, forward ``fft_sdf``,
                       ``fft_reorder``, phase B, store conversion
``azimuth_engine``     ``compress = 0``: load, forward ``fft_sdf``, store
                       conversion on ``out_store``. ``compress = 1``: load,
                       phase C, inverse ``fft_sdf``, ``out_image``
====================== ========================================================

The range unit converts each 16-bit sample to 18 bits by sign extension and
picks the RVP block words from ``rvp_coef`` by matching the tag's block
against a valid ``rvp_block`` entry at the rotator input. Unmatched blocks get
zero words. Its output is in the order of the specification's table (time
``bitrev(q)`` at position ``q``), with ``sol`` taken from the H sample and
``eol`` from the V sample. The azimuth engine routes around the rotator while
``compress`` is low and sets the inverse flag of each frame from
``compress``. ``compress`` must change only while the engine is empty, which
holds between passes. The control of every engine depends only on valid,
ready, tags and aborts, never on sample values, so the H and V engines of a
pass stay in lockstep.

``sat_count`` counts saturated samples and holds at 65,535. A sample counts
once per stage at which it saturates (a butterfly output, a rotation, a
twiddle product, the rotator or the store conversion), which is how the model
counts. The store conversion of the azimuth engine counts only in pass 1.

Latency
~~~~~~~

The first sample of an output frame leaves ``N * CHANNELS + E`` steps after
the first sample of its input frame, with ``E`` = 31 at 2,048 points, 26 at
1,024 points and 20 at 128 points with one channel. At full rate the stage
stagger and the buffers add ``LOG2N + 1`` clocks, so the first output appears
4,139 clocks after the first input at 2,048 points with two channels and
1,061 clocks at 1,024 points (measured in Verilator). The reorder buffer adds
one frame plus three clocks.

Multipliers and the MULT18X18D model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sim/prims/MULT18X18D.v`` is a behavioral model of the ECP5 multiplier for
simulation only. It supports the input, pipeline and output registers on any
of ``CLK0`` to ``CLK3``, their ``CE`` and ``RST`` selections, ``RESETMODE``
``SYNC`` and ``ASYNC``, the sign modes of ``SIGNEDA`` and ``SIGNEDB``, which
travel with their operands through the input registers, and the ``ROA``,
``ROB``, ``ROC``, ``SROA``, ``SROB`` and ``SIGNEDP`` outputs. Open
``SOURCEA``, ``SOURCEB`` and reset inputs read low, so you must drive every
clock enable that the chosen options select. The model stops with a message
on ``MULT_BYPASS`` or an unknown ``SOURCEB_MODE``. ``fft_mult18`` leaves every unused input of the instance
open, because nextpnr found no route for the ground arcs of the tied-off
``C`` and shift inputs out of context. For synthesis, read the Yosys ECP5
black-box library with ``read_slang ... cells_bb.v --blackboxed-module
MULT18X18D``.

=================== ====================== ==================================
Unit                MULT18X18D used        Requirements estimate
=================== ====================== ==================================
``range_unit``      32 (two FFTs with four 28
                    general stages each,
                    ``W_8`` in logic)
``doppler_chain``   20 (``W_8`` on         22
                    multipliers)
``azimuth_engine``  16                     16
=================== ====================== ==================================

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures come from ``tests/unit/fft/ooc NAME TOP 133 PARAM=VALUE ...``,
which runs ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static --freq 133 --seed 1
--threads 1``. LUT4 is the ``TRELLIS_COMB`` count after packing, which
includes the halves of the carry cells. The azimuth row was run on the
final source. The other rows were run one revision earlier, before the output
reservation counted steps from ``stage_step[1]``, which changes no logic depth
in the stages.

==================================== ======= ======= ====== ====== ===== ====================
Configuration                        Fmax    LUT4    FF     DP16KD MULT  Estimate
                                     (MHz)                               (LUT / RAM / MULT)
==================================== ======= ======= ====== ====== ===== ====================
``fft_sdf`` 2,048 points, 2 channels 157.8   7,985   3,798  14     16
``fft_sdf`` 2,048 points, 1 channel, 150.7   7,208   3,302  10     20
``W8_LOGIC = 0``
``fft_sdf`` 1,024 points, 1 channel  140.9   6,514   2,907  6      16
``range_unit``                       \-      19,744  10,640 36     32    9,700 / 36 / 28
``doppler_chain``                    137.2   14,072  9,197  14     20    8,200 / 20 / 22
``azimuth_engine``                   130.3   10,034  5,774  6      16    6,200 / 13 / 16
==================================== ======= ======= ====== ====== ===== ====================

Verification
~~~~~~~~~~~~

``tests/unit/fft/run`` tests the ``MULT18X18D`` model in Verilator and Icarus
(combinational products in all sign modes, three-register latency with random
clock enables, synchronous and asynchronous reset, input registers on
``CLK1`` with ``CE1``), then ``fft_sdf`` at 64 and 128 points with one and two
channels, with ``W_8`` in logic and on multipliers, and ``fft_reorder``, each
with free-running streams, random stalls on both sides (30%) and an abort in
mid-frame. Every stream ends with an ``eob`` line that must drain without
more input, and frames alternate between forward and inverse. With
``FULL=1`` (the default) it adds ``fft_sdf`` at 2,048 points with two
channels and 1,024 points with one, and the reorder buffer at 2,048 points.
``tests/unit/engines/run`` runs the three engines against the model at the
reduced sizes (with stalls on data and coefficient streams and an abort) and
at full size (with stalls). References are ``fft_r22``, ``reorder_centered``,
``phase_angles``, ``cordic_rotate``, ``store16`` and ``load18`` of
``model/fixedpoint.py``. Outputs and saturation counts must match exactly.
After an abort, lines of other blocks must match exactly, and lines of the
aborted block may only appear as an exact prefix of their reference.

``PLANT`` plants a fault in the checks themselves: 1 flips a reference bit
and shortens the expected multiplier latency, 2 adds one to the expected
saturation count, 3 adds a wrong row of the aborted block and 4 points the
testbench at a missing stimulus file. Each setting makes the checks of its
kind fail.

Limits
~~~~~~

The azimuth engine reaches 134.3 MHz on seed 3 but 130.3 MHz on seed 1 and
107.5 MHz on seed 2. On seed 1 its critical path runs
from the frame-start flag through the step decision into the input registers
of its ``fft_sdf`` (1.3 ns of logic, 5.7 ns of routing), so it is a placement
problem of the step fan-out rather than of logic depth. Every ``fft_sdf``
configuration and the Doppler chain meet 133 MHz on seed 1. The range unit
run had not finished routing when these figures were taken, so its timing is
not known. The LUT counts are above
the requirements' unit estimates (see the table).
The butterflies take most of the logic, about 370 LUT4 each. The range unit
uses four multipliers more than its estimate, and the Doppler chain spends
four of its spare multipliers on ``W_8`` to save about 870 LUT4. The largest
transform is 4,096 points, the size of the twiddle table. Aborted lines that
had already entered a stage are counted in ``sat_count`` if they saturated
before the abort. Engine aborts were tested with zero per-line words only, so
that the test need not model how the coefficient source drops words.
