Phase rotator
-------------

``phase_rotator`` multiplies every sample of a line by ``exp(+j*2*pi*theta)``,
where ``theta`` comes from the forward-difference phase generator of the
specification's "Phase generator" section and the rotation follows its
"CORDIC rotation" section bit for bit. The same module serves the per-sweep
range unit, the Doppler-line range chains and the azimuth engines. It takes
one sample per clock with no bubble between lines, as long as the next line's
words arrive on the coefficient stream while the current line runs.

Design
~~~~~~

The unit is a straight pipeline with a holding stage in front and a small
FIFO behind.

#. Stage A holds the sample that was accepted last. A sample that opens a
   line (``sol`` on lane 0) waits there until the next line's words are in
   the holding register, and is then passed on together with them. The
   holding register is refilled from the coefficient stream as soon as its
   word is used, so the following line can start on the next cycle.
#. ``phase_gen`` keeps the five 52-bit states. Every state and every
   initial sum is split at bit 26. The lower 26 bits and their carries are
   formed one cycle before the upper 26 bits, and each upper adder takes
   the carry that its own lower adder registered for the same update, so the
   result is exactly the 52-bit recurrence. A simulation-only model of the
   plain recurrence inside ``phase_gen`` is compared with the split states on
   every update. The angle ``s0[51:32]`` lies wholly in the upper half and is
   ready three cycles after stage A.
#. ``cordic_rotate`` takes the quarter turn, 16 rotation steps and the final
   rounding and saturation, one register each, so it has 18 stages. Each
   step is written as a single adder with a conditional complement.
#. ``stream_fifo`` (32 entries) receives every sample. The input is only
   accepted while fewer than 32 samples are held between stage A and the
   FIFO output, so the pipeline itself never stalls and ``out_ready`` drives
   no clock enables.

With ``CHANNELS = 2`` the samples of a line alternate H and V, starting with
H, and each pair shares one phase. The lane toggles on every accepted sample
of a live block, so the generator advances once per pair. Either both
samples of the first pair or only the H sample may carry ``sol``.

Ports
~~~~~

================ ====== ==================================================
Port             Dir    Use
================ ====== ==================================================
``clk``, ``rst`` in     processing clock, synchronous reset
``block_coef``   in     ``b0`` to ``b4``, sampled with the input sample
                        that carries ``sol`` on lane 0
``coef_*``       stream one ``line_coef_t`` (``p0`` to ``p2``) per line,
                        in line order
``in_*``         stream sample, tag and ``USER_W`` user bits
``out_*``        stream rotated sample with its own tag and user bits
``abort``        in     one-cycle pulse, drops the block ``abort_block``
``sat``          out    one-cycle pulse, one clock after an output transfer
                        whose sample saturated
================ ====== ==================================================

============ ======= =====================================================
Parameter    Default Meaning
============ ======= =====================================================
``CHANNELS`` 1       1, or 2 for interleaved H and V pairs
``USER_W``   1       width of the user field that travels with each sample
============ ======= =====================================================

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A sample is offered at the output about 23 clocks after it is accepted (stage
A, 3 generator stages, 18 CORDIC stages, FIFO write and FIFO output
register). The unit accepts one sample per clock indefinitely when
``out_ready`` stays high and the coefficient stream delivers each line's words
before the previous line ends. ``coef_ready`` and ``in_ready`` depend only on
registers, and every port is held not ready in reset.

Abort and reset
~~~~~~~~~~~~~~~

An ``abort`` drops every sample of ``abort_block`` that is still in the unit,
including the one in the FIFO output register, and every later input sample
of that block until a sample with ``sol`` of another block is accepted. The
dropped samples do not use coefficients. The held word for the next line is
discarded unless the last line that started belongs to another block and was
not its last line, so the coefficient source must restart with the first line
of the next block after it aborts a block. When the aborted block sent the
last live sample, the lane restarts at H. Reset clears the same state and
holds every port not ready until it ends.

Verification
~~~~~~~~~~~~

``tests/unit/phase/run`` builds the testbench for both channel counts, draws
vectors from ``model/fixedpoint.py`` (``phase_angles`` and
``cordic_rotate``) with random 40-bit, small and corner words and full-scale
samples, and compares every output sample, tag, user field and ``sat``
pulse. It prints one line per case and ends with ``N passed, N failed``.

===================== ==================================================
Case                  Content
===================== ==================================================
``streaming_1/2``     lines of 1 to 40 pairs, no stalls, no bubble allowed
``short_lines_1/2``   lines of 1 to 3 pairs back to back, no bubble allowed
``stalls_1/2``        random input, output and coefficient stalls
``aborts_1/2``        three blocks of six aborted at random samples, stale
                      samples sent after each abort
``aborts_fast_1``     four aborts in eight short blocks at full rate
``reduced_lines_2``   128-pair lines, no bubble allowed
``full_lines_1/2``    2,048-sample lines (1,024 pairs with two channels)
``reset_1/2``         reset in mid-traffic, first access right after it
===================== ==================================================

Every check was seen to fail on a planted fault. ``PLANT=angle`` (expected
angle off by one) fails all cases, ``PLANT=p2`` and ``PLANT=b4`` (one LSB on a
word) fail the three long-line cases, in which the error reaches the angle,
and ``PLANT=coef_late`` fails the no-bubble cases. ``CORRUPT=40`` flips one
bit of a lower state, and the split check in ``phase_gen`` stops the run.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out of context, Yosys ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 with
``--85k --package CABGA554 --speed 8 --out-of-context --placer static
--freq 133 --threads 1 --seed 1``, run by ``tests/unit/phase/ooc``.

============ ========== ============ ======= ======= ========= ======
Parameters   Fmax (MHz) TRELLIS_COMB LUTRAM  FF      DP16KD    MULT
============ ========== ============ ======= ======= ========= ======
CHANNELS=1   190.0      3,217        28      2,814   0         0
CHANNELS=2   178.1      3,215        28      2,814   0         0
============ ========== ============ ======= ======= ========= ======

TRELLIS_COMB counts both halves of each carry cell (728 CCU2C and 1,315
LUT4 after synthesis). The CORDIC takes about two thirds of it. An earlier
run in which the FIFO reported departures combinationally reached
136.9 MHz, limited by the path from the FIFO head through the credit counter,
so departures are now reported one cycle late.

Not done
~~~~~~~~

The conditional complement in each CORDIC step costs one LUT4 per bit in
front of the carry chain (about 700 LUT4). A hand-placed CCU2C with the
complement in its third LUT input would remove it, but the shared synthesis
flow cannot elaborate a CCU2C instance, so it is not used. Timing has been
run on seed 1 only.
