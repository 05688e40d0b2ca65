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
to 18 bits.

A halving stage forms ``a + b + 1`` in one adder, with the rounding carried
in through an extra bit below the operands, and takes its upper bits. The
halved difference is the halved sum less ``b``, because ``2b`` is even, so the
stage needs two adders and no rounding adder. The halved sum always fits in 18
bits, and the halved difference overflows only at +2\ :sup:`17` (``a`` =
2\ :sup:`17` - 1, ``b`` = -2\ :sup:`17`), so only that one value is clamped. A
stage that never halves clamps both results from their two top bits. Only a
stage whose bit differs between ``FWD_SCALE`` and ``INV_SCALE`` chooses at run
time. It carries the scale into the sum adder and picks either the halved sum
or ``a`` as the minuend of the difference, and its scale flag is a register
loaded from the record table. The flag is one clock late, which is harmless
because it is used only in the second half of a block, whose previous
position always lies in the same frame.

Behind each even stage with ``s + 1 < M`` a ``fft_rotate``
element multiplies the last quarter of each block by ``-j`` (``+j`` for the
inverse), and behind each odd stage with ``s < M - 1`` a ``fft_twiddle``
element multiplies by ``W_2P ** (j3 * (b1 + 2*b2))``. The rotation negates only
the one part that changes sign (the real part for ``-j``, the imaginary part
for ``+j``) and swaps the two. The negation overflows only for
-2\ :sup:`17`, which it detects from its top two bits.

``DIRECTION`` fixes the direction of an instance. With ``"forward"`` or
``"inverse"`` the inverse flags are constants, so the rotations, twiddle
conjugation and scale choice reduce to wiring, and ``in_inverse`` is ignored.
Only the azimuth engine uses ``"both"``.

With ``CHANNELS = 2`` the H and V samples of a line are interleaved sample by
sample, every delay doubles and one frame is ``2N`` samples. The butterflies
then pair samples of the same channel only.

The pipeline advances only on a step, which happens when a sample (or a
dummy) is available at the input and the output buffer has room for every
sample still in flight. Every register of stage ``s`` is enabled by
``stage_step[s]``, which is the input step delayed by ``s + 2`` clocks. Each
stage therefore sees exactly the same sequence of steps as the input
register, one clock later than the stage before, and the stage boundary
register is read in the same clock in which it is overwritten. This keeps the
fan-out of each enable to one stage, and the step decision itself drives only
the tags of the input buffer, the frame counter and one delay register that
is placed with them. The samples of the input buffer sit in two slots, and
the head moves by turning a slot pointer. The two input registers load on
every clock, the head or zero for a dummy, because stage 0 reads the sample
only two clocks after its step. Every
element keeps its own position counter, started at reset at minus its lag in
steps, and looks up the forward or inverse flag of the frame it is working
on in a four-entry record table. The records hold the tag, the inverse flag
and two flags (``real`` for the saturation count, ``emit`` for the output) of
each frame in flight. A record is written one clock after the step that opens
its frame, which is safe because its first reader, the stage 0 butterfly,
needs it no earlier than the second half of the frame. Frames stay aligned to
the input counter, so dummy samples always complete whole frames.

Each butterfly registers its input beside its adders, because the element
that drives it, or the input register for stage 0, may be placed far away.
The register costs one step in every stage. In a stage that chooses its
scale at run time, the delay line registers the operand and the difference
apart, together with the choice between them, and selects after these
registers (``LATE_SELECT``), so a single LUT follows the difference adder.
Other stages select ahead of the write register, where the select shares the
clamp's LUT. The overflow flags are registered before they are qualified, and
they still appear in the clock after the step.

Delay lines of ``BLOCK_MIN`` (17) samples and more are ``DP16KD`` block RAM
with a write register and an extra output register, shorter ones are LUT
RAM, and delays of two samples are registers. With the late select, the
registers in front of the select serve as the write register. A delay of one
sample is a register for the operand and one for the difference, and the
adders read the operand register directly. ``fft_delay`` runs its read
address ahead of its write address by the RAM size less the delay plus the
registers, so the registers count towards the delay. The two pointers never
meet, so the memories carry ``no_rw_check`` and Yosys builds no
read-during-write bypass (about 50 LUT4 and 80 flip-flops per block RAM
otherwise).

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

The small output buffers (``fft_fifo``, in the transform, the reorder buffer
and the store conversion) write on every push and do not test for a full
buffer, because each user holds its pushes back by its own count of free
entries. The full test had put the level into the write enable, a loop that
limited seed 2 of the ninth full-design run to 95.0 MHz through an azimuth
transform's output buffer (1.85 ns of logic, 8.67 ns of routing). In
simulation an assertion stops on a push into a full buffer, and
``tests/unit/fft/run`` shows it firing on one push too many
(``tb_fifo_full``).

Ports and parameters
~~~~~~~~~~~~~~~~~~~~

================= ====== =====================================================
Port              Dir    Use
================= ====== =====================================================
``clk``, ``rst``  in     processing clock, synchronous reset
``in_*``          stream ``cplx18_t`` sample, ``tag_t`` tag, ``in_inverse``
``out_*``         stream sample, tag, ``out_pos`` and ``out_chan``
``abort``         in     one-cycle pulse with ``abort_block``
``sat_events``    out    saturated samples, summed per clock three clocks late
================= ====== =====================================================

================= ===========================================================
Parameter         Use
================= ===========================================================
``LOG2N``         transform size, 3 to 12
``CHANNELS``      1, or 2 for interleaved H and V
``FWD_SCALE``     scaling schedule of forward frames, bit ``s`` for stage ``s``
``INV_SCALE``     scaling schedule of inverse frames
``W8_LOGIC``      1 builds the ``W_8`` stage (``M - s = 2``) in logic
``DIRECTION``     ``"both"`` (per frame from ``in_inverse``), ``"forward"``
                  or ``"inverse"``
``BLOCK_MIN``     shortest delay placed in block RAM, 17
================= ===========================================================

``in_ready`` depends only on registers, and ``out_ready`` only pops the output
buffer. No port accepts a transfer while ``rst`` is asserted. Every input port
of the FFT blocks and the range unit closes through a ``running`` flop that
``rst`` clears at once (an asynchronous clear) and the clock sets again, so
the port is shut from the first clock of a reset, ``rst`` enters no ready or
valid logic, and the port stays closed for the first clock after the reset.
Only control state (valid flags, counters, the record flags) is reset. Sample
data, tags, delay lines and block RAM outputs are not.

Twiddles
~~~~~~~~

``fft_twiddle`` reads ``{c, d}`` from a ROM of ``3K/4`` entries for
``K = 2P``, addressed by the exponent, which runs four steps ahead of the data.
ROMs of 24 entries and more are placed in block RAM, smaller ones in logic.
A block RAM ROM is split into RAMs of 512 words, each with a fabric register
on its output, and the select between them comes after that register. The
synthesis does not use the ``DP16KD`` output register, and the RAM's own
clock-to-output of 4.3 ns left too little time for a select in the same
clock. ``d`` is negated for inverse frames. The four products ``a*c``, ``b*d``,
``a*d`` and ``b*c`` come from four ``MULT18X18D`` instances (``fft_mult18``)
with their input, pipeline and output registers used and enabled by the
stage step. Three more register stages form the sums, ``round_16`` and the
clamp, one each, so that no carry chain feeds the clamp in the same clock.
Exponent 0 goes through the multipliers too, because ``c = 65536, d = 0``
returns the sample unchanged. The element takes six steps.

``fft_w8`` builds the ``W_8`` stage without multipliers, in seven steps, and
its results equal the general formula exactly. ``W_8`` and ``W_8**3`` reduce
to ``±(a + b)`` and ``±(b - a)`` times 46341. The two parts take the sum and
the difference, swapped for ``W_8**3`` forward and ``W_8`` inverse, and the
sign is left to the rounding. The product with 46341 = 181 · 256 + 5 takes
four adders in three stages (``5u``, ``181u = 36 · 5u + u``, then
``181u · 256 + 5u``). The rounding stage forms ``round_16(m)`` or
``round_16(-m)``. Because ``-m = ~m + 1`` and the ``+ 1`` reaches bit 15 only
when ``m[14:0]`` is zero, it adds 1 or 2 to the inverted or plain upper bits
in one 23-bit adder. Exponents 0 and 2 bypass the multiplier: the sample, with
its parts swapped for ``W_8**2``, is loaded into the product register shifted
by 16 bits, and the same rounding negates the part that changes sign and the
clamp catches -2\ :sup:`17`. The output therefore needs no select, and no
negation or select sits in front of the constant multiplier.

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
                       (``CHANNELS = 2``), ``stream_slice``,
                       ``fft_reorder``, ``stream_slice``, RVP rotation
                       (``phase_rotator``, ``CHANNELS = 2``, line words zero),
                       inverse ``fft_sdf`` fed in centered order, store
                       conversion, H/V pairs out
``doppler_chain``      load conversion, phase A, forward ``fft_sdf``,
                       ``stream_slice``, ``fft_reorder``, ``stream_slice``,
                       phase B, store conversion
``azimuth_engine``     ``compress = 0``: load, forward ``fft_sdf``, stream
                       register, store conversion on ``out_store``.
                       ``compress = 1``: load, phase C, inverse ``fft_sdf``,
                       stream register, ``out_image``
====================== ========================================================

The range unit converts each 16-bit sample to 18 bits by sign extension and
picks the RVP block words from ``rvp_coef`` by matching the tag's block
against a valid ``rvp_block`` entry at the rotator input. Unmatched blocks get
zero words. Its output is in the order of the specification's table (time
``bitrev(q)`` at position ``q``), with ``sol`` taken from the H sample and
``eol`` from the V sample. The azimuth engine routes around the rotator while
``compress`` is low and sets the inverse flag of each frame from ``compress``.
``compress`` must change only while the engine is empty, which holds between
passes. The control of every engine depends only on valid, ready, tags and
aborts, never on sample values, so the H and V engines of a pass stay in
lockstep.

The rotator's input is the output of a register slice (``rotator_slice``)
behind the reorder buffer. The choice of words (RVP buffer for ``b3`` and
``b4``, RVP buffer or motion sum entry for ``b0`` to ``b2``) is made from the
tag as a sample enters the slice and travels through the slice with it, so no
path runs from the reorder buffer's read side to the rotator's block words in
one clock, and six registered choice bits drive the word select. The rotator
loads the words with every sample and keeps those of a line's first sample.
The choice is made at least a clock before the rotator takes the sample, and
longer while the rotator stalls. This is exact because a line's RVP buffer is
bound from its block's arm point until the block's last line is stored, and
its sum entry is written at most 64 clocks after the line's deadline, while
the line's first sample enters the slice at least ``2 * N_R + 3`` clocks after
it. The entry is not written again until the rotator has taken that sample
(specification, section Motion compensation). Only a voided block's buffer or
entry can change earlier, and its samples are then dropped.

The abort enters the range unit as ``ABORT_COPIES`` copies of ``abort`` and
``abort_block``, one for each of its seven parts (pair split, forward
transform, slice, reorder buffer, rotator with its slice, inverse transform
and store), and fewer copies are shared round the parts. The top level drives
seven copies from the sequencer, so that no one flop reaches across the unit.
Both slices drop the aborted block's samples on the abort clock, as the other
parts do, so the rotator slice adds no abort latency.

In the Doppler chain the slice behind the reorder buffer (``centered_slice``)
feeds phase B from flops, so phase B's coefficient handshake never waits on
the pop of the reorder's output buffer. It drops the aborted block's samples
on the abort clock, like the slice in front of the reorder buffer.

``sat_count`` counts saturated samples and holds at 65,535. A sample counts
once per stage at which it saturates (a butterfly output, a rotation, a
twiddle product, the rotator or the store conversion), which is how the model
counts. The store conversion of the azimuth engine counts only in pass 1.

Latency
~~~~~~~

The first sample of an output frame leaves ``N * CHANNELS + E`` steps after
the first sample of its input frame, with ``E`` = 46 at 2,048 points with two
channels, 39 at 1,024 points and 29 at 128 points with one channel. At full
rate the stage stagger and the buffers add ``LOG2N + 3`` clocks, so the first
output appears 4,156 clocks after the first input at 2,048 points with two
channels and 1,076 clocks at 1,024 points. The reorder buffer adds
one frame plus three clocks, and in the range unit and the Doppler chain the
slice in front of the rotator (phase B in the Doppler chain) adds one clock
more.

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
black-box library as the full-design flow does (``read_slang -v cells_bb.v
-v flow/cells_io_bb.v ...``).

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
which reads the sources as the full-design flow does and runs ``synth_ecp5
-nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 133 --threads 1``, seed 1 unless
stated. From 82fd7d4 on, it also runs ``flow/carry_ends.py`` on the netlist
before placement, as ``flow/synth.sh`` does, and redoes the synthesis when
that script changes. The script stops without a netlist stamp when the step
fails, which was seen with a copy of the step that always fails. The cell
counts are the Yosys ones, taken before the step. LUT-eq counts LUT4 + 2 CCU2C + 2
``TRELLIS_DPR16X4``. Each ``fft_sdf`` row is the instance of one engine:
range forward (2,048 points, 2 channels, ``FWD_SCALE`` 2,044), range inverse
(``INV_SCALE`` 0), Doppler (1 channel, ``W8_LOGIC = 0``, 2,046) and azimuth
(1,024 points, 31 forward and 1,020 inverse). The earlier pipeline ran every
instance with run-time direction. The engine rows include their phase
rotators, read from the same sources in both columns, so only the FFT part and
the store conversion differ.

Each entry gives the figure before and now. The azimuth rows list seeds 1, 2
and 3 where more than one figure is given. The earlier azimuth engine was
placed with the phase rotator of its own revision, so its Fmax is a reference
for the step path only.

========================= ============= ============= ============== ======= ==== =========================================
Configuration             LUT4          CCU2C         FF             DP16KD  MULT Fmax (MHz)
========================= ============= ============= ============== ======= ==== =========================================
range forward ``fft_sdf`` 4,326 / 2,363 1,245 / 1,122 3,798 / 3,279  14 / 17 16   141.0 / 151.8
range inverse ``fft_sdf`` 4,261 / 2,978 1,245 / 1,168 3,798 / 3,290  14 / 17 16   153.4 / 163.6
Doppler ``fft_sdf``       3,748 / 1,928 1,154 / 1,023 3,302 / 2,844  10 / 13 20   133.3 / 151.3
azimuth ``fft_sdf``       3,829 / 2,871 1,258 / 914   2,907 / 2,605  6 / 9   16   137.9 / 125.2, 137.4, 139.1
``range_unit``            9,422 / 6,121 3,186 / 2,968 10,458 / 9,351 36 / 42 32   not run
``doppler_chain``         4,618 / 2,731 2,585 / 2,456 8,833 / 8,291  14 / 17 20   not run
``azimuth_engine``        4,271 / 3,314 2,000 / 1,638 5,592 / 5,290  6 / 9   16   133.4, 130.6, 133.2 / 137.0, 127.6, 135.0
========================= ============= ============= ============== ======= ==== =========================================

========================= ============= ========== ======
Configuration             LUT-eq before LUT-eq now Change
========================= ============= ========== ======
range forward ``fft_sdf`` 7,022         4,705      -33.0%
range inverse ``fft_sdf`` 6,957         5,412      -22.2%
Doppler ``fft_sdf``       6,260         4,070      -35.0%
azimuth ``fft_sdf``       6,549         4,795      -26.8%
``range_unit``            16,284        12,331     -24.3%
``doppler_chain``         10,162        7,909      -22.2%
``azimuth_engine``        8,575         6,786      -20.9%
========================= ============= ========== ======

The savings come from these changes, in order of size:

* Halving stages use two adders with the rounding carried in, and clamp only
  the one value that can overflow. A fixed direction makes every scale,
  rotation and conjugation a constant.
* The block RAM delays and the reorder buffer carry ``no_rw_check``, which
  removes the read-during-write bypass that Yosys otherwise adds around every
  ``DP16KD``. Delays of 17 to 64 samples and twiddle ROMs of 24 to 96 entries
  move from LUT RAM and logic into block RAM, three more ``DP16KD`` a
  transform (18 for the six transforms).
* The rotations negate one part and detect overflow from the negation's top
  bits. The saturation tests of the twiddle products and the store
  conversion read the top bits instead of comparing against the limits.
* The twiddle element takes the frame of each product from its address
  counter, which saves a counter.

The azimuth timing closes on seeds 1 and 3. Before, its critical path ran from
the frame-start flag through the step decision into the input registers. The
step now drives only the input register, the head of the input buffer and the
frame counter (stage 0 steps a clock later), the run-time scale flag is a
register, and the store conversion tests overflow from its top bits. On seed 2
the path still runs from ``head_valid`` through the step decision to the head
enable (1.8 ns of logic, 6.1 ns of routing).

Doppler chain and azimuth engine timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both engines were placed and routed at full size on seeds 1 to 3, each with
its own synthesis, by these commands::

   SEED=n tests/unit/fft/ooc doppler_sn doppler_chain 133 RANGE_LOG2=11 SCALE=2046
   SEED=n tests/unit/fft/ooc azimuth_sn azimuth_engine 133 AZ_LOG2=10 FWD_SCALE=31 INV_SCALE=1020

From 82fd7d4 on, the three seeds were given at once (``SEEDS="1 2 3"``),
which places two at a time.

The figures of six commits are given. At ac3103e the phase rotators have
registered ports and a spare line-word register. At 383b3a2 the spare is
gone and the azimuth engine registers the input of its store conversion
(``stream_register``). At c504bad the azimuth engine also registers the input
of its transform. From 82fd7d4 on, the flow opens the unused carry chain ends
after synthesis, as the full-design flow does. At cd51876 every butterfly
registers its input and selects its delay input after registers, and 65c12e4
keeps that late select to the stages with a run-time scale, after 86b693d
made the store register's skid load whenever it is empty. The cell counts
are the Yosys ones, TRELLIS_COMB and Fmax the routed nextpnr ones. Every seed
of a commit gave the same TRELLIS_COMB.

================== ======= ===== ===== ===== ====== ==== ============ =====================
Unit               Commit  LUT4  CCU2C FF    DP16KD MULT TRELLIS_COMB Fmax (MHz), seeds 1-3
================== ======= ===== ===== ===== ====== ==== ============ =====================
``doppler_chain``  ac3103e 2,994 2,456 8,539 17     20   9,722        143.7, 142.2, 135.1
``doppler_chain``  383b3a2 2,725 2,468 8,297 17     20   9,493        152.2, 136.9, 133.7
``doppler_chain``  82fd7d4 2,697 2,467 8,618 17     20   8,537        152.7, 153.7, 148.4
``doppler_chain``  65c12e4 2,694 2,467 9,061 17     20   8,538        155.6, 158.6, 154.3
``azimuth_engine`` ac3103e 3,446 1,638 5,414 9      16   8,012        124.0, 136.8, 138.2
``azimuth_engine`` 383b3a2 3,379 1,644 5,402 9      16   7,965        105.0, 135.7, 131.8
``azimuth_engine`` c504bad 3,445 1,644 5,511 9      16   8,031        138.6, 140.2, 129.6
``azimuth_engine`` 82fd7d4 3,470 1,643 5,765 9      16   7,412        146.2, 137.6, 122.3
``azimuth_engine`` cd51876 3,535 1,643 6,504 9      16   7,493        153.6, 150.8, 153.8
``azimuth_engine`` 65c12e4 3,433 1,643 6,393 9      16   7,379        154.1, 159.7, 152.3
``azimuth_engine`` 8faaddd 3,392 1,640 6,398 11     16   7,162        157.5, 157.0, 154.3
``azimuth_engine`` f246046 3,396 1,640 6,398 11     16   7,166        155.1, 135.3, 149.3
================== ======= ===== ===== ===== ====== ==== ============ =====================

The Doppler chain meets 133 MHz on every seed, though seed 3 of 383b3a2 only
by 0.7 MHz. Its worst paths lie in the transform and at the hand-off from the
transform's output buffer to the reorder buffer. On seed 3 that path runs
from the output buffer's head pointer through the push decision into the
reorder buffer's keep flag and on to the block RAM write enable (1.42 ns of
logic, 6.05 ns of routing)::

   Info:      logic  0.18  3.45 Source fft.push_slot_LUT4_B_Z_LUT4_D_Z_LUT4_Z_1.F
   Info:    routing  1.79  5.24 Net fft.push_slot_LUT4_B_Z_LUT4_D_Z[3] (84,26) -> (74,45)
   Info:    routing  1.93  7.35 Net reorder.keep (74,45) -> (64,70)
   Info:                          Sink reorder.mem.0.2.WEA

A ``stream_register`` between the transform and the reorder buffer would cut
it, as it did in the azimuth engine, and has not been tried. Dropping the
spare word saved 269 LUT4 and 242 FF in the chain's two rotators.

In the azimuth engine the store register moved the worst path of seeds 1
and 3 into the transform's input buffer, from ``head_valid`` through the
step decision to the head enable, whose last LUT was placed 1.5 to 2.7 ns of
routing away from the buffer in each direction::

   Info:      logic  0.18  3.05 Source fft.head_load_LUT4_Z_D_LUT4_Z.F
   Info:    routing  2.23  5.27 Net in_valid_LUT4_A_Z_LUT4_C_Z[3] (49,24) -> (74,44)
   Info:                          Sink fft.head_load_LUT4_Z.D
   Info:      logic  0.18  5.45 Source fft.head_load_LUT4_Z.F
   Info:    routing  2.67  8.12 Net fft.head_load (74,44) -> (45,23)

The input register of c504bad feeds the transform's data and valid from
flops instead of from the mode multiplexer and the rotator output. It costs
66 LUT4 and 109 FF and one clock of latency in each pass. Seeds 1 and 2 then
meet 133 MHz, and seed 3 misses it at 129.6 MHz on the path that limits the
azimuth ``fft_sdf`` alone, from the stage 0 input register across the device
into the stage 0 butterfly and its delay write data (2.71 ns of logic,
5.00 ns of routing)::

   Info:   clk-to-q  0.40  0.40 Source fft.stage_in_TRELLIS_FF_Q_9.Q
   Info:    routing  2.15  2.55 Net fft.stage_in[378] (50,66) -> (39,87)
   Info:                          Sink fft.g_stage[0].bfly.delay.g_ram.write_data_TRELLIS_FF_Q_33.DI

That path lies wholly inside ``fft_sdf``.

With the carry chain ends opened at 82fd7d4, seed 3 of the azimuth engine
fell to 122.3 MHz on a path from the transform's output buffer head through
the store register's take decision to the clock enables of its 53 skid
flip-flops, whose enable LUT was placed 21 columns away from them (1.48 ns
of logic, 6.70 ns of routing)::

   Info:   clk-to-q  0.40  0.40 Source fft.out_fifo.head_TRELLIS_FF_Q_1.Q
   Info:      logic  0.18  4.78 Source store_input.in_ready_LUT4_A_1.F
   Info:    routing  1.73  6.51 Net store_input.in_ready_LUT4_A_1_Z[1] (88,32) -> (66,39)
   Info:      logic  0.18  6.69 Source store_input.in_ready_LUT4_A_1_Z_LUT4_D.F
   Info:    routing  1.49  8.18 Net store_input.in_ready_LUT4_A_1_Z_LUT4_D_Z (66,39) -> (87,33)
   Info:                          Sink store_input.skid_data_TRELLIS_FF_Q_13.CE

Seeds 1 and 2 of 82fd7d4 ended in the stage 1 and stage 8 butterflies, from
the run-time scale flag through both adders of the halving and the delay
input select into the delay's write register (2.73 and 2.77 ns of logic,
4.10 and 4.50 ns of routing).

Three changes remove these paths, and each keeps every output and
saturation count bit-exact:

* Each butterfly registers its input beside its adders, which costs one step
  and 36 flip-flops a stage. A run of 82fd7d4 with only this register added,
  which was not committed, gave 144.3 MHz on seed 1 and 129.9 MHz on seed 3.
  The path of seed 3 then ran inside the stage 8 butterfly, from the new
  register through both adders of the run-time halving, the clamp and the
  delay input select (2.66 ns of logic, 5.04 ns of routing).
* In a stage with a run-time scale, the delay line registers the operand and
  the difference apart and selects after the registers, and every butterfly
  registers its overflow flags before they are qualified, so a single LUT
  follows the difference adder. At cd51876 every stage selected late, which
  cost 287 LUT4 in the Doppler chain, whose fixed-scale stages had shared the
  select with the clamp's LUT.
* ``stream_register`` loads its skid on every clock while the skid is empty,
  so the skid's enable comes from a flop.

At 65c12e4 both engines meet 133 MHz on every seed by 19 MHz or more. Most
worst paths run through the two adders of a halving butterfly into its
overflow flags or its delay input, as on seed 3 of the azimuth engine
(2.59 ns of logic, 3.97 ns of routing)::

   Info:   clk-to-q  0.40  0.40 Source fft.g_stage[5].bfly.scale_TRELLIS_FF_Q.Q
   Info:    routing  1.22  1.61 Net fft.g_stage[5].bfly.scale (32,66) -> (32,76)
   Info:    routing  1.11  6.27 Net fft.g_stage[5].bfly.v[35] (34,75) -> (31,72)
   Info:                          Sink fft.g_stage[5].bfly.over_hold_TRELLIS_FF_Q_1.DI

Seed 1 of the Doppler chain ends in the ready register of the phase A
rotator (2.20 ns of logic, 4.23 ns of routing), and seed 2 runs from the
output counter through the output buffer's write decision into its live
flags (1.48 ns, 4.83 ns). Against 82fd7d4 the registers add 628 flip-flops
to the azimuth engine and 443 to the Doppler chain. Neither LUT4 count
grows, and TRELLIS_COMB is 33 lower in the azimuth engine and one higher in
the Doppler chain.

``tests/unit/fft/run``, ``tests/unit/engines/run``, ``tests/unit/phase/run``
and ``tests/lint/run`` pass at 65c12e4. The top-level scenarios and the
full-design place and route were not run again with these changes.

At f246046 the transform's output buffer writes without a full test (section
Stream rules above). Out of context the azimuth engine did not gain from it,
because the level loop showed only in the full design. Seeds 1 and 3 end in
halving butterflies as before, and seed 2 fell from 157.0 to 135.3 MHz on
a path outside the buffer, from the compression rotator's late credit flag
``fired`` to its ``in_ready`` (2.20 ns of logic, 5.19 ns of routing, 2.71 ns
of it in one hop), which 8faaddd showed on seed 1 at 157.5 MHz. The
full-design run has not been repeated with the change.

Range unit and transform timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The range unit, the range forward transform alone (2,048 points, two
channels) and the azimuth transform alone (1,024 points, direction per frame)
are placed out of context at 133 MHz with the flow above. The figures come
from these commands, run for one seed at a time with two placements at
once::

   SEEDS="1 2 3" tests/unit/fft/ooc range range_unit 133 RANGE_LOG2=11 FWD_SCALE=2044 INV_SCALE=0 STORE_SHIFT=2 ABORT_COPIES=7
   SEEDS="1 2 3" tests/unit/fft/ooc fft2048 fft_sdf 133 LOG2N=11 CHANNELS=2 FWD_SCALE=2044 INV_SCALE=2044 'DIRECTION="forward"'
   SEEDS="1 2 3" tests/unit/fft/ooc fft1024 fft_sdf 133 LOG2N=10 CHANNELS=1 FWD_SCALE=31 INV_SCALE=1020 'DIRECTION="both"'

The script stops with an error for a seed that reports no routed frequency
and for one below the target. LUT-eq is LUT4 + 2 CCU2C + 2
``TRELLIS_DPR16X4`` from Yosys, and TRELLIS_COMB is the packed count of
nextpnr.

==================== ======= ===== ===== ====== ====== ==== ====== ============ ======================
Configuration        Commit  LUT4  CCU2C FF     DP16KD MULT LUT-eq TRELLIS_COMB Fmax seeds 1, 2, 3
==================== ======= ===== ===== ====== ====== ==== ====== ============ ======================
``range_unit``       8f71756 6,121 2,968 9,351  42     32   12,331 14,145       141.0, not run, not run
``range_unit``       bf01ee4 5,861 2,908 10,028 42     32   11,951 13,745       140.7, 127.8, not run
``range_unit``       689faa1 5,919 2,907 10,145 42     32   12,017 13,831       147.7, 134.8, not run
``range_unit``       be927b8 5,919 2,907 10,156 42     32   12,017 13,831       137.0, 145.9, not run
``range_unit``       065ff8b 5,918 2,907 10,226 42     32   12,016 13,830       154.0, 153.1, 154.8
``range_unit``       82fd7d4 5,916 2,913 10,229 42     32   12,026 12,696       158.8, 150.1, 157.2
``range_unit``       65c12e4 5,909 2,913 11,039 42     32   12,019 12,689       154.3, 160.8, 147.7
``range_unit``       69b2136 5,917 2,913 11,039 42     32   12,027 12,697       151.4, 136.0, not run
``range_unit``       e15047b 5,873 2,913 11,043 44     32   11,927 12,485       159.1, 159.2, not run
``range_unit``       3c0a7d7 5,881 2,910 11,044 44     32   11,929 12,485       130.7, 160.7, 149.1
``range_unit``       8faaddd 6,138 2,910 11,044 44     32   12,186 12,742       128.2, 134.4, 140.0
``range_unit``       6f58091 6,460 2,910 11,152 44     32   12,508 13,064       123.2, 151.7, 154.5
``range_unit``       971264e 6,223 2,910 11,164 44     32   12,271 12,827       140.5, 157.6, 159.3
``fft_sdf`` 2,048    689faa1 2,229 1,097 3,620  17     16   4,521  5,195        145.2, 159.9, 159.8
``fft_sdf`` 2,048    065ff8b 2,229 1,097 3,657  17     16   4,521  5,195        159.0, 157.6, 156.8
``fft_sdf`` 2,048    65c12e4 2,233 1,097 4,064  17     16   4,525  4,743        150.6, 162.8, 164.5
``fft_sdf`` 1,024    e5cd211 2,870 914   2,606  9      16   4,794  5,400        117.2, 142.3, not run
``fft_sdf`` 1,024    bf01ee4 2,892 914   2,813  9      16   4,816  5,422        130.3, stopped, not run
``fft_sdf`` 1,024    689faa1 2,898 914   2,822  9      16   4,822  5,428        141.1, 124.3, 140.1
``fft_sdf`` 1,024    065ff8b 2,898 914   2,859  9      16   4,822  5,428        141.2, 143.1, 140.7
``fft_sdf`` 1,024    65c12e4 2,870 914   3,487  9      16   4,794  5,026        160.6, 162.5, 159.8
==================== ======= ===== ===== ====== ====== ==== ====== ============ ======================

The runs found the paths below, in this order, and each change keeps every
output and saturation count bit-exact. The figures in brackets are the logic
and the routing delay of the path.

========================================== ================== ===============================================
Critical path                              Run                Change
========================================== ================== ===============================================
``W_8`` product through the 22-bit         range unit,        ``fft_w8`` and ``fft_twiddle`` round in a
rounding adder and the clamp into the      8f71756, seed 1,   stage of their own
output select (2.3 ns, 4.9 ns)             141.0 MHz
``head_valid`` through the step decision,  1,024 points,      the input register loads on every clock, so the
placed between the frame flags and the 36  e5cd211, seed 1,   step enables only the frame counter, the frame
input registers it enabled (1.5 ns,        117.2 MHz          flags and the input buffer tags
7.1 ns)
Twiddle ROM of 1,536 words: block RAM      range unit and     each RAM of 512 words is registered before the
clock-to-output (4.3 ns) and a select of   2,048 points,      select
three RAMs (4.6 ns, 2.2 ns)                trees on top of
                                           e5cd211, seed 1,
                                           146.3, 148.4 MHz
Head tag through the head enable of 55     2,048 points,      the samples of the input buffer sit in two
registers back to ``head_valid`` (1.4 ns,  tree on top of     slots, and only the tags follow the head
5.5 ns)                                    e5cd211, seed 1,
                                           144.6 MHz
Reorder write position through the ready   range unit,        a stream slice feeds the reorder buffer, and
test, the output buffer of the transform   bf01ee4, seed 2,   the frame tag is written a clock after the
and the write test into the tag enable     127.8 MHz          first sample
(1.7 ns, 6.2 ns)
Stage saturation counts summed across the  1,024 points,      the counts are summed by groups of four stages
pipeline in one clock (2.0 ns, 5.7 ns)     bf01ee4, seed 1,   first, so ``sat_events`` is a clock later
                                           130.3 MHz
Step decision placed beside stage 0,       1,024 points,      the decision feeds a delay register kept with
whose enable register it fed, and back to  689faa1, seed 2,   the control, and stage 0 steps a clock later
the frame flags (1.3 ns, 6.8 ns)           124.3 MHz
Range unit pair enable through its own     range unit,        the pair registers load whenever the slot
``in_valid`` and ``in_ready`` (0.9 ns,     689faa1, seed 2,   frees, and the saturation sources are summed a
6.5 ns), and the saturation count          134.8 MHz          clock before the count
Stage 0 input register across the device   azimuth engine,    every butterfly registers its input beside its
into the stage 0 butterfly and its delay   c504bad, seed 3,   adders
write data (2.7 ns, 5.0 ns)                129.6 MHz
Transform output buffer head through the   azimuth engine,    the skid loads on every clock while it is empty
store register's take decision to its      82fd7d4, seed 3,
skid enables (1.5 ns, 6.7 ns)              122.3 MHz
Butterfly input register through both      azimuth engine,    run-time scale stages select the delay input
adders of the run-time halving, the clamp  82fd7d4 with the   after registers, and the overflow flags are
and the delay input select (2.7 ns,        input register,    registered before they are qualified
5.0 ns)                                    seed 3, 129.9 MHz
========================================== ================== ===============================================

At 065ff8b every configuration meets 133 MHz on every seed placed, and the
slowest paths lie inside the butterflies. In the range unit and the
2,048-point transform they run from a twiddle or rotation output through the
two chained adders of a halving stage into its saturation flag or delay
input (about 2.5 ns of logic and 4 ns of routing). In the 1,024-point
transform they run through the halving chosen per frame in stages 0 and 9,
where the forward and inverse schedules differ (about 2.7 ns of logic and
4.3 ns of routing). The 1,024-point run of bf01ee4 on seed 2 was stopped once
seed 1 had shown the saturation path. The pipelining adds about 870
flip-flops to the range unit (9,351 to 10,226) and lowers its LUT-eq by 315.

From 82fd7d4 on, the flow opens the unused carry chain ends after synthesis,
and the range unit packs into 12,696 TRELLIS_COMB against 13,830 at 065ff8b
with nearly the same Yosys counts. At
65c12e4 every butterfly registers its input, which adds 810 flip-flops to the
range unit and leaves its LUT-eq 7 lower. The range unit meets 133 MHz on
every seed at both commits. At 65c12e4 seeds 1 and 2 end in halving
butterflies of the forward transform, from the delay output through both
adders into the delay input or the overflow flags (about 2.55 ns of logic
and 3.8 ns of routing). Seed 3 runs from the output buffer head of the
inverse transform through the unit's output decision into the store
saturation flag (1.84 ns of logic, 4.94 ns of routing)::

   Info:   clk-to-q  0.40  0.40 Source fft_inverse.out_fifo.head_TRELLIS_FF_Q.Q
   Info:    routing  1.10  4.60 Net out_ready_LUT4_B_Z[3] (64,28) -> (76,28)
   Info:      logic  0.18  5.62 Source take_h_LUT4_Z.F
   Info:      setup  0.00  6.77 Source store_sat_TRELLIS_FF_Q.DI

Runs before 69b2136 placed the unit with a single abort input, and from
69b2136 on it is placed with ``ABORT_COPIES=7`` as in the top level. The copies
add 8 LUT4 and 8 TRELLIS_COMB against 65c12e4, and the unit meets 133 MHz on
seeds 1 and 2 (seed 3 was not run). No abort net lies on either worst path.
Seed 1 runs inside the rotator's output FIFO, from its distributed RAM output
through the head register into the read valid flag (1.65 ns of logic,
4.95 ns of routing). Seed 2 runs from the output buffer head of the inverse
transform through its push decision and the store's take decision, whose LUT
was placed 14 columns and 22 rows away, to the clock enable of the held H
half (1.29 ns of logic, 6.06 ns of routing)::

   Info:   clk-to-q  0.40  0.40 Source fft_inverse.out_fifo.head_TRELLIS_FF_Q_2.Q
   Info:    routing  2.05  5.81 Net h_held_LUT4_C_D_LUT4_D_Z[3] (68,37) -> (82,15)
   Info:    routing  1.36  7.35 Net take_h (82,15) -> (73,29)
   Info:                          Sink h_held_TRELLIS_FF_Q.CE

From 167494b the rotator's output FIFO lies in block RAM, which adds two
``DP16KD`` to the unit. At e15047b, the first placement with it, seeds 1 and 2
end in halving butterflies of the forward transform (about 2.55 ns of logic
and 3.7 ns of routing). At 3c0a7d7 the rotator's credit count takes
``in_fire`` a clock late (``doc/units/phase.rst``, "Late credit count"). Seed 2
then gives 160.7 MHz and seed 3 149.1 MHz, and seed 1 misses the margin at
130.7 MHz on a path that
does not touch the rotator. It runs from the forward transform's output FIFO
head through the pop decision into the adder of the FIFO level, whose carry
cells were placed 26 columns away (2.03 ns of logic, 5.61 ns of routing)::

   Info:   clk-to-q  0.40  0.40 Source fft_forward.out_fifo.head_TRELLIS_FF_Q.Q
   Info:    routing  2.20  6.79 Net fft_forward.out_fifo.level_TRELLIS_FF_Q_DI_CCU2C_S1_B1 (69,72) -> (95,63)
   Info:      setup  0.00  7.65 Source fft_forward.out_fifo.level_TRELLIS_FF_Q_4.DI

Stepping the level by a selected increment or decrement keeps pop out of the
carry chain, and with it seed 1 reached 162.4 MHz (commit b67869e). The same
change altered the order of Yosys's optimization across the transform, and
the overflow hold logic of every butterfly mapped to about twice as many LUT4
(75 to 141 in stage 7). The 2,048-point transform alone grew from 2,233 to
2,842 LUT4 and the range unit from 5,881 to 6,520, so the change was
withdrawn at 8e848e7 and the FIFO level is unchanged. ``tests/unit/engines/run``
(51 passed) and the top-level ``basic`` scenario (25 passed) pass at 3c0a7d7.

The motion sum select (from f642740) put the choice of block words on the
path from the reorder buffer's read side into the rotator. At 8faaddd seeds
1 and 3 run from the reorder buffer's output FIFO read through the block and
sweep compares and the word select into the rotator's block word register
(1.65 ns of logic and 6.14 or 5.49 ns of routing), and seed 2 through the
pair enable (1.76 ns, 5.68 ns)::

   Info:   clk-to-q  0.40  0.40 Source reorder.out_fifo.pop_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
   Info:    routing  0.51  2.15 Net ctr_tag[0] (71,51) -> (71,51)
   Info:    routing  2.07  5.77 Net sum_valid_LUT4_B_Z_LUT4_D_Z[3] (71,50) -> (54,61)
   Info:      setup  0.00  7.80 Source rvp.a_block_coef_TRELLIS_FF_Q_60.DI

At 6f58091 a register slice stands between the reorder buffer and the
rotator, and the words are selected from its registered tag. Seed 1 fell to
123.2 MHz, from the slice's tag through the compares and out to the 200 word
bits of the rotator's block word register, with two hops of 2.2 and 2.3 ns
(1.48 ns of logic, 6.64 ns of routing). At 971264e the choice is made as a
sample enters the slice and travels with it, so the slice's six choice bits
drive the word select alone. Every seed then meets 133 MHz. Seed 1 ends in
the compares between the reorder buffer's read and the slice (1.65 ns of
logic, 5.46 ns of routing), and seeds 2 and 3 in halving butterflies of the
forward transform (about 2.5 ns of logic and 3.8 ns of routing). Against
8faaddd the unit grows by 85 TRELLIS_COMB and 120 flip-flops. 971264e also
holds the output buffer change of ``fft_fifo`` (no full test). a6687a5 adds
only a simulation check, and its netlist equals that of 971264e apart from
source positions. At a6687a5 ``tests/unit/engines/run`` passes with ``FULL=0`` (39
passed, and 54 at full size on bd33809, whose logic is the same),
``tests/unit/engines/latency`` passes (62 passed on bd33809), and
``tests/top/run basic registers resets_proc`` gives 75 passed, 0 failed.
``tests/unit/fft/run`` passes at 5f3ef8a (115 passed) and ``tests/lint/run``
at a6687a5. The full-design place and route was not run with these changes.

The transforms alone were placed again at 65c12e4 only. The 1,024-point
transform rises from 141.2, 143.1 and 140.7 MHz at 065ff8b to 160.6, 162.5
and 159.8 MHz. Its run-time halving no longer limits it, and every seed ends
in a halving butterfly through both adders into the overflow flags or the
delay input (about 2.5 ns of logic and 3.7 ns of routing). The 2,048-point
transform gives 150.6, 162.8 and 164.5 MHz. Its seed 1 runs from the block
RAM output register of the stage 4 delay, placed 18 rows from the adders,
into the overflow flags (2.53 ns of logic, 4.11 ns of routing). The input
registers add 407 and 628 flip-flops to the two transforms against 065ff8b.

``fft_w8`` alone (``LOG2N`` 11, two channels, direction per frame) went from
907 to 583 LUT-eq in Yosys. In the Doppler configuration (1 channel, forward,
``FWD_SCALE`` 2,046), synthesized alone at bf01ee4, the transform with
``W_8`` in logic is 4,417 LUT-eq against 4,054 with ``W_8`` on multipliers,
so ``W_8`` in logic now costs 363 LUT-eq and saves four ``MULT18X18D``. At
e5cd211 the same pair gave 4,612 against 4,063, a difference of 549 LUT-eq.

Verification
~~~~~~~~~~~~

``tests/unit/fft/run`` tests the ``MULT18X18D`` model in Verilator and Icarus
(combinational products in all sign modes, three-register latency with random
clock enables, synchronous and asynchronous reset, input registers on
``CLK1`` with ``CE1``), then ``fft_sdf`` at 64 and 128 points with one and two
channels, with ``W_8`` in logic and on multipliers, and ``fft_reorder``, each
with free-running streams, random stalls on both sides (30%) and an abort in
mid-frame. Every stream ends with an ``eob`` line that must drain without
more input, and frames alternate between forward and inverse. Before the
pipelines it drives ``fft_w8`` alone, with and without 30% stalls, through
3,200 samples of every exponent in both directions and compares each result
and saturation flag with ``complex_multiply`` and the ``W_8`` twiddles of the
model. The samples include every pair of corner values (±2\ :sup:`17`, ±1, 0,
±2\ :sup:`15`) and pairs whose sum or difference is a multiple of
2\ :sup:`15`, where the rounding of a negated product carries into bit 15. With
``FULL=1`` (the default) it adds ``fft_sdf`` at 2,048 points with two
channels and 1,024 points with one, and the reorder buffer at 2,048 points.
``tests/unit/engines/run`` runs the three engines against the model at the
reduced sizes (with stalls on data and coefficient streams and an abort) and
at full size (with stalls). At the reduced size the range unit also runs with
two motion sum entries that match two of six lines, while three other lines
miss an entry by block or by sweep, and the model replaces ``b0`` to ``b2``
of the matching lines. With ``PLANT=5`` each sum sits in the other entry and
the data check fails. With ``PLANT=6`` an entry becomes valid only as its
line enters the rotator slice, and the unit's word choice check stops the
simulation. References are ``fft_r22``, ``reorder_centered``,
``phase_angles``, ``cordic_rotate``, ``store16`` and ``load18`` of
``model/fixedpoint.py``. Outputs and saturation counts must match exactly.
After an abort, lines of other blocks must match exactly, and lines of the
aborted block may only appear as an exact prefix of their reference.

``tb_fft_reset`` runs ``fft_sdf`` as the reduced range forward transform and
the reduced azimuth transform through a power-up reset, two zero frames,
model frames and four processing resets at random samples of full-scale
frames, each followed by model frames. The saturation count, summed from the
reset as a unit sums it, must equal the model's at every mark. It runs in
Verilator from a zero start, with and without 20% stalls, and in Icarus on
the Yosys netlist with every flip-flop at a random power-up value, where the
count must never be unknown. A netlist that starts with every flip-flop
unknown stays unknown, because the delay pointers take their initial values
only and the first reset clock sees an unknown step enable. The device
starts every flip-flop at its initial value, so the test randomizes them
instead.

``PLANT`` plants a fault in the checks themselves: 1 flips a reference bit
(also of the ``W_8`` element) and shortens the expected multiplier latency, 2
adds one to the expected
saturation count, 3 adds a wrong row of the aborted block and 4 points the
testbench at a missing stimulus file. Each setting makes the checks of its
kind fail. A copy of ``fft_w8`` whose rounding never carries into bit 15 fails
both ``W_8`` cases at their eighth sample.

Limits
~~~~~~

The FFT part of the range forward transform, the range inverse transform
and the azimuth transform are 33%, 22% and 27% smaller, short of the 35%
target. The Doppler transform reaches 35%. What is left is mostly per-element
position counters (one in every butterfly, rotation and twiddle element, about
14 LUT-eq each), the two address counters of every delay, the run-time scale
logic of the azimuth butterflies and the ``W_8`` stage in logic (about 800
LUT-eq in each range transform before it was rebuilt). The azimuth ``fft_sdf``
alone failed 133 MHz on seed 1 (125.2 MHz) before its input was registered,
and the engine figures are given under "Doppler chain and azimuth engine
timing". The butterfly input registers and the late selects add 443
flip-flops to each Doppler chain, 628 to each azimuth engine and 810 to the
range unit, about 2,950 in the design. The range unit (12,019 LUT-eq at
65c12e4) is still above its estimate of 9,700 LUTs. The block RAM count of
the six transforms grows by 18. The range unit uses four
multipliers more than its estimate, and the Doppler chain spends four of its
spare multipliers on ``W_8``. The largest transform is 4,096 points, the size
of the twiddle table. Aborted lines that had already entered a stage are
counted in ``sat_count`` if they saturated before the abort. Engine aborts were
tested with zero per-line words only, so that the test need not model how the
coefficient source drops words.
