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
   holding register is refilled from the coefficient stream on the clock its
   word is used, so the following line can start on the next cycle.
#. ``phase_gen`` keeps the five 52-bit states. Every state and every
   initial sum is split at bit 26. The lower 26 bits and their carries are
   formed one cycle before the upper 26 bits, and each upper adder takes
   the carry that its own lower adder registered for the same update, so the
   result is exactly the 52-bit recurrence. Each state adder also loads the
   initial value (see "Carry cells"), so a load costs no LUT. A
   simulation-only model of the plain recurrence inside ``phase_gen`` is
   compared with the split states on every update. The angle ``s0[51:32]``
   lies wholly in the upper half and is ready three cycles after stage A.
#. ``cordic_rotate`` takes the quarter turn, 16 rotation steps and the final
   rounding and saturation, one register each, so it has 18 stages. Every
   step of ``x``, ``y`` and ``z`` is one ``add_sub`` chain, and the quarter
   turn picks one input for each output and negates it in a chain of its
   own.
#. ``stream_fifo`` (32 entries) receives every sample. The input is only
   accepted while fewer than 32 samples are held between stage A and the
   FIFO output, so the pipeline itself never stalls and ``out_ready`` drives
   no clock enables.

With ``CHANNELS = 2`` the samples of a line alternate H and V, starting with
H, and each pair shares one phase. The lane toggles on every accepted sample
of a live block, so the generator advances once per pair. Either both
samples of the first pair or only the H sample may carry ``sol``.

Carry cells
~~~~~~~~~~~

The adders that dominate the unit are built from instantiated ``CCU2C``
cells, so that a sign-controlled add or subtract costs half a cell per bit
and nothing else. Each half of the cell computes a propagate term from its
16-bit table over ``{D, C, B, A}`` and a generate term from the same table
at ``C = D = 0``. A half therefore adds two terms ``first(A, B)`` and
``second(A, B, C, D)`` as long as ``second`` is zero at ``C = D = 0``. The
table holds their XOR, and its low four bits hold ``first``.

``carry_chain`` places ``WIDTH`` such bits on ``ceil((WIDTH + 1) / 2)``
cells when it takes a carry-in, and on ``ceil(WIDTH / 2)`` cells when it
does not. The carry-in enters through an extra lowest slot that propagates
nothing and generates its ``A`` input, so every chain starts from a
constant ``CIN`` of zero.
``add_sub`` is a ``carry_chain`` with the control on ``C`` and on the
carry-in.

============================ ======== ===================================
Use                          INIT     Function
============================ ======== ===================================
``add_sub``                  ``96AA`` ``a + (b ^ s) + s`` with ``D`` high
``add_sub`` (``ACTIVE_LOW``) ``69AA`` ``a + (b ^ !s) + !s``
carry-in slot                ``000A`` carry out = ``A`` (``0005`` for !A)
state load (``phase_gen``)   ``DE12`` ``(s & !start) + (start ? init : t)``
gain pair (``detect``)       ``7888`` ``(e & g0) + (2e & g1)``
============================ ======== ===================================

Synthesis must read ``CCU2C`` as a black box (``flow/cells_io_bb.v``), and
every simulation must compile ``sim/prims/CCU2C.v``. That model follows the
cell's function, including ``INJECT1_0`` and ``INJECT1_1``. A SAT miter in
Yosys, run once and not part of the unit test, showed it equal to the Yosys
simulation model for four table pairs and all four inject settings.

The residual angle ``z`` is narrowed in the later steps. Before step ``i``
it lies in an interval that the module tracks exactly at elaboration,
starting from ``[-2**17, 2**17)`` and applying ``z - d*A_i``, which takes no
rounding. The bits above that width are copies of the sign and are not
built, and the low bits below the trailing zeros of ``A_i`` pass through.
The last step needs no ``z``. A simulation-only full-width ``z`` is
compared with the narrow one at every stage.

================ == == == == == == == == == == == == == == == ==
Step ``i``       0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
================ == == == == == == == == == == == == == == == ==
``z`` bits in    18 18 18 17 16 15 14 13 12 11 10 9  8  7  6  5
adder bits       1  12 15 16 15 14 13 9  9  9  9  8  7  4  4  0
================ == == == == == == == == == == == == == == == ==

The shift by 2 leaves the two low bits of ``x0`` and ``y0`` zero, so steps 0
and 1 add only the upper 20 and 21 bits. The output rounding uses
``(x + 4) >>> 3 = ({x[21], x[21:2]} + 1) >>> 1``, and the rounded value
saturates exactly when its three top bits are not all equal.

Ports
~~~~~

================ ====== ==================================================
Port             Dir    Use
================ ====== ==================================================
``clk``, ``rst`` in     processing clock, synchronous reset
``block_coef``   in     ``b0`` to ``b4``, valid with the input sample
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

A sample is offered at the output about 24 clocks after it is accepted (stage
A, 3 generator stages, 18 CORDIC stages, FIFO write and FIFO output
register). The unit accepts one sample per clock indefinitely when
``out_ready`` stays high and the coefficient stream delivers each line's words
before the previous line ends. ``in_ready``, ``coef_ready`` and
``out_valid`` are registers, and the reset enters none of them as logic.
Each ready flop is loaded with its condition formed from the next state of
the credit count, stage A and the holding register, so the handshakes are
the same on every clock as with the condition formed from the present
state.

The credit count (``held``) takes each accepted sample one clock late, from
the ``fired`` flop, and the room test adds it back. The count that
``in_ready`` is formed from is therefore the same as if the sample were
counted on its own clock, but ``in_fire``, which comes from the sample
source, enters no carry chain. It only selects between two finished
comparisons and sets the next state of stage A.

Abort and reset
~~~~~~~~~~~~~~~

An ``abort`` drops every sample of ``abort_block`` that is still in the unit,
including the one in the FIFO output register, and every later input sample
of that block until a sample with ``sol`` of another block is accepted. The
dropped samples do not use coefficients. The held word for the next line is
discarded unless the last line that started belongs to another block and was
not its last line, so the coefficient source must restart with the first line
of the next block after it aborts a block. A word taken on the abort clock
is kept, so the source must offer only the restarted stream from that clock
on. When the aborted block sent the last live sample, the lane restarts at
H.

Reset clears the same state. The port flops (``in_ready``, ``coef_ready``
and the FIFO output valid) are reset like any other state, so every port
goes idle on the first clock edge that samples the reset and stays idle
until one edge after it ends. A transfer on that first edge completes as if
it came before the reset. Because every unit of the
processing domain enters reset on the same edge, the sample is lost with
the rest of the pipeline contents, as any sample in flight would be.

Coefficient fork
~~~~~~~~~~~~~~~~

The H and V engines of a pass take the same line words. ``coef_fork`` gives
every engine its own copy of the coefficient store's stream, so that no
engine's readiness reaches another engine's logic. Each consumer has a
register for the word, a flag for room and a flag that it has taken the
current word. A consumer loads the word when it has room and has not taken
it, and the source's word retires when every consumer has it. The source's
``in_ready`` is one gate of the room and taken flags, and a consumer's
``out_valid`` is its own register, gated by ``abort``.

On ``abort`` every copy is dropped and the taken flags clear. A word that a
consumer holds is hidden during the abort clock, because the store may still
offer the aborted block's next word on that clock and the rotator keeps a word
taken then. A consumer takes at most one word every second clock, which is
far more than one word per line needs.

Stream register
~~~~~~~~~~~~~~~

``stream_register`` is a two-entry register stage (output register and skid)
that an engine places between two of its blocks where their handshake would
otherwise form one long path. Both directions leave from flops, and
``in_ready`` is loaded from the next skid state, so neither the reset nor the
downstream ready reaches the upstream logic. On ``abort`` it drops every
word of ``abort_block``, which it finds at ``BLOCK_LSB`` in the data. It adds
one clock of latency and no bubble.

Verification
~~~~~~~~~~~~

``tests/unit/phase/run`` builds the testbench for both channel counts, draws
vectors from ``model/fixedpoint.py`` (``phase_angles`` and
``cordic_rotate``) with random 40-bit, small and corner words and full-scale
samples, and compares every output sample, tag, user field and ``sat``
pulse. It prints one line per case and ends with ``N passed, N failed``.

========================== ==================================================
Case                       Content
========================== ==================================================
``streaming_1/2``          lines of 1 to 40 pairs, no stalls, no bubble allowed
``short_lines_1/2``        lines of 1 to 3 pairs back to back, no bubble allowed
``stalls_1/2``             random input, output and coefficient stalls
``aborts_1/2``             three blocks of six aborted at random samples, stale
                           samples sent after each abort
``aborts_fast_1``          four aborts in eight short blocks at full rate
``reduced_lines_2``        128-pair lines, no bubble allowed
``full_lines_1/2``         2,048-sample lines (1,024 pairs with two channels)
``reset_1/2``              reset in mid-traffic, first access right after it
``generator_sums``         motion sums on the block word input of the rotator
                           as the range unit ties it, 2,048-pair lines
``generator_sums_netlist`` the same vectors on the rotator's Yosys netlist
========================== ==================================================

At the end of every case the testbench also checks that every input credit
has come back (``held`` is zero), which catches a FIFO that loses an entry
without reporting it. In the reset cases every port must be idle on each
reset edge after the first, and a sample that leaves on the first edge counts
as delivered before the reset. With ``in_ready`` held high through reset,
``reset_1`` fails this check.

Every check was seen to fail on a planted fault. ``PLANT=angle`` (expected
angle off by one) fails all rotator cases, ``PLANT=p2`` and ``PLANT=b4`` (one LSB on a
word) fail the three long-line cases, in which the error reaches the angle,
and ``PLANT=coef_late`` fails the no-bubble cases. ``CORRUPT=40`` flips one
bit of a lower state, and the split check in ``phase_gen`` stops the run.

Stage A reloads the block words with every accepted sample, so that the abort
stays off their wide enable, and the generator reads them only with a
starting sample. A simulation assertion checks at every generator load that
the block words in stage A equal those offered with the starting sample. A
copy of the rotator that loaded them a clock late stopped ``streaming_1`` and
``streaming_2`` on this assertion. That copy is not part of the run.

The run starts with three carry-cell cases. ``tb_ccu2c`` drives all 512 pin
states of 24 cells (six table pairs, four inject settings) against its own
reference, ``add_sub`` of widths 1 to 6 exhaustively and of width 22 with
random operands, and the active-low, load and gain-pair chains
exhaustively. ``carry_cell`` runs it in Verilator, ``carry_cell_icarus`` in
Icarus, and ``carry_cell_planted`` builds the model with ``PLANT_CCU2C``
(the upper half reads the lower half's inject setting) and passes only if
the testbench fails.

After them, ``coef_fork`` runs ``tb_coef_fork`` with two consumers. The
source sends 4,000 words with random stalls on every side, aborts at random
(the old word still offered on the abort clock) and one reset in
mid-traffic. Every
consumer must receive every word of the current stream exactly once and in
order, and nothing of an aborted stream after the abort clock.
``coef_fork_planted`` builds a copy that shows a held word on the abort clock
and passes only if the testbench fails. Keeping the taken flags through an
abort, or the room flags high through reset, was also seen to fail it.

``stream_register`` runs ``tb_stream_register``, which sends 6,000 words in
blocks of 1 to 24 with random stalls, aborts the block being sent or the one
before it at random and resets once in mid-traffic. Words of live blocks
must leave in order and complete, and no word of an aborted block may leave
after the abort clock. ``stream_register_planted`` keeps an aborted word in
the skid and must fail. An ``in_ready`` held high (overflow) and an output
register that ignores the abort were also seen to fail it.

Motion sums
^^^^^^^^^^^

``generator_sums`` checks the generator in the form that the
motion-compensation upgrade uses (specification, The sum carry). Its
testbench ``tb_generator_sums`` connects the rotator as the range unit
does, with two channels, one user bit, the line word stream held valid at
zero and the block words changed with every line. It sends 17 lines of
2,048 pairs with 10% input and output stalls. ``sums.py`` forms the loaded
words as the specification does, ``b0 + r0`` and ``b1 + r1`` modulo
``2**40`` and ``b2 + r2`` in 41 bits, which must fit in 40. It then steps the
five 52-bit states itself, one update a pair, instead of using the model's
closed form. The testbench compares the angle at the CORDIC input with that
recurrence for every sample, and the rotated sample with ``cordic_rotate``.
``generator_sums_netlist`` runs the same vectors on the rotator synthesized
by Yosys (``synth_ecp5 -nowidelut``, the Yosys cell models with the carry
cell and block RAM of ``sim/prims``). The netlist has no angle to probe, so
there the angles are checked only through the rotated samples.

=========== ===============================================================
Lines       Content
=========== ===============================================================
block 0     sweeps 0, 1, 2, 511 and 1,023 of a full-size block at the motion
            bounds, RVP words from ``coefgen``, records from
            ``coefgen.motion_records``, sums equal to ``chain.motion_words``
block 1     ``b0`` to ``b2`` near the top of the 40-bit range and random
            ``b3`` and ``b4``, with ``s0`` and ``s1`` wrapped upwards, ``s2``
            at ``2**39 - 1``, a line of plain block words and a random record
block 2     ``b0`` to ``b2`` near the bottom and random ``b3`` and ``b4``, with
            ``s0`` and ``s1`` wrapped downwards, ``s2`` at ``-2**39`` and a
            line of plain block words
=========== ===============================================================

Before the vectors are written, the script checks that the 52-bit phase of
every position ``q`` equals the phase of the plain block words plus the
record's term ``r0*2**-40 + r1*2**-40*q + r2*2**-44*q*(q-1)/2`` modulo one
cycle, so the wrap is shown exact in the test's own arithmetic as well.

``PLANT=sum_bit`` flips bit 20 of one expected ``b1 + r1``, and
``PLANT=saturate`` clamps the expected ``b0 + r0`` and ``b1 + r1`` to the
40-bit range instead of wrapping them. Both fail both cases, and
``PLANT=angle``, ``b4`` and ``p2`` fail ``generator_sums``. An expectation
that forms ``b0 + r0`` or ``b1 + r1`` in 41 bits without the wrap gives the
same angles, because the dropped bit is a whole cycle, so it cannot serve as
a plant.

Netlist against commit 1c285b7
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The upgrade must leave the generator, the CORDIC and the rotator exactly as
they were shipped. Before the full-size synthesis, ``tests/synth/run``
synthesizes ``phase_gen``, ``cordic_rotate`` and ``phase_rotator`` alone
(``tests/synth/fingerprint.py``), with the parameters that it reads from the
range unit's ``rvp`` instance, and compares each netlist with
``tests/synth/phase_reference.json``. That file is generated by
``tests/synth/fingerprint.py --generate`` from commit 1c285b7, the last
state without the upgrade, and names the Yosys version that made it. A
different Yosys version fails the check, and the reference must then be
generated again.

A fingerprint holds the cell counts and a hash of the netlist without names,
attributes or source positions. Each cell starts from its type and
parameters and each port bit from its port name and index. Every round folds
the labels of the neighbours in, pin by pin, until the classes stop
splitting. ABC orders the inputs of a LUT by the names around it, so a LUT4
is taken in the input order that gives its smallest table, and inputs that
the table lets trade places count as one. A renamed signal therefore leaves
the hash as it was, while a changed cell, parameter or connection changes it.

=================== ======================= ===== ===== ===== ======= ======
Module              Parameters              LUT4  CCU2C FF    DPR16X4 DP16KD
=================== ======================= ===== ===== ===== ======= ======
``phase_gen``       defaults                5     176   643   0       0
``cordic_rotate``   ``SIDE_W=18``           86    504   1,284 0       0
``phase_rotator``   ``CHANNELS=2 USER_W=1`` 265   695   2,640 2       2
=================== ======================= ===== ===== ===== ======= ======

Two more syntheses of ``phase_gen`` check the check. A copy with ``b1``
placed one bit low keeps every cell count and must change the hash
(``fingerprint plant caught``), and a copy with two signals renamed and
lines moved must keep it (``fingerprint kept with signals renamed``).
Before the input order of LUTs was taken into account, the renamed copy
changed the hash through one OR gate whose inputs ABC had swapped.
``FINGERPRINT_PLANT=shift`` or ``FINGERPRINT_PLANT=channels`` (the rotator
with one channel) given to ``tests/synth/fingerprint.py`` makes the check
itself fail. The five syntheses add about 25 s to the suite and the count
of the packed instances about 8 s.

After packing, ``tests/synth/instances.py`` counts the cells of the same
instances in the full-size netlist. Both commits give the figures below
(``OUT_DIR=<dir> flow/synth.sh``, then ``nextpnr-ecp5 --pack-only --write``,
on commit 8faaddd and on an export of 1c285b7).

======================== ============ ========== ============ ====== ==========
Instance                 TRELLIS_COMB TRELLIS_FF TRELLIS_RAMW DP16KD MULT18X18D
======================== ============ ========== ============ ====== ==========
``u_range.rvp``          1,549        2,415      2            2      0
``u_range.rvp.u_gen``    235          562        0            0      0
``u_range.rvp.u_cordic`` 1,094        1,233      0            0      0
======================== ============ ========== ============ ====== ==========

The rotator's figure includes its generator and CORDIC. In the design the
range unit ties the line words to zero, so the per-line sums and their
registers are removed. Cells are assigned by name. Yosys names a cell after a
net that it drives or reads, and a net keeps the name of the port that it
crosses, so a cell named after the driver of an input port or a reader of an
output port is counted in the parent. Without this rule the range unit's word
select and the buffers that feed it would count as part of the rotator (1,781
``TRELLIS_COMB`` at 1c285b7 and 2,009 with the upgrade). A cell that nextpnr
adds goes with a cell that it shares a net with.

The same hash, taken over the cells of each instance in the two full-size
netlists before packing, is equal for ``u_gen`` and ``u_cordic`` at both
commits. For the rotator as a whole it differs, although every count is
equal, because ABC maps some LUTs of stage A and of the abort compare in
other ways. That comparison needs both full syntheses, so it is not part of
the suite.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out of context, Yosys ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 with
``--85k --package CABGA554 --speed 8 --out-of-context --placer static
--freq 133 --threads 1``, run by ``tests/unit/phase/ooc``, which reads the
black boxes as ``flow/synth.tcl`` does. LUT4, CCU2C and FF come from the
Yosys statistics, TRELLIS_COMB and Fmax from nextpnr on seed 1. TRELLIS_COMB
counts both halves of every carry cell and four LUTs for every
``TRELLIS_DPR16X4``.

============ ======= ===== ===== ===== ====== ============ ==========
CHANNELS     Design  LUT4  CCU2C FF    DP16KD TRELLIS_COMB Fmax (MHz)
============ ======= ===== ===== ===== ====== ============ ==========
1            before  1,315 728   2,814 0      3,217        190.0
1            after   313   692   2,632 0      2,151        167.8
2            before  1,315 728   2,814 0      3,215        178.1
2            after   309   692   2,632 0      2,147        179.8
============ ======= ===== ===== ===== ====== ============ ==========

Both channel counts use 33% fewer TRELLIS_COMB than before. Seed 2 gives
182.5 MHz with one channel and 159.7 MHz with two. The savings are listed
below in Yosys LUT-equivalents (LUT4 plus two for every CCU2C and every
TRELLIS_DPR16X4), 2,827 before and 1,757 after with one channel. The first
two rows were measured on the submodule alone.

========================================= ===============
Change                                    LUT-equivalents
========================================= ===============
CORDIC steps on ``add_sub``, narrow ``z`` -544
state load in the carry cells             -165
FIFO kill marks instead of entry flags    -192
quarter turn and rounding                 -169
========================================= ===============

The kill marks replace a flag and a block comparison in each of the 32 FIFO
entries. For each block tag the FIFO keeps the write pointer after the
block's last kill, and an entry of that block is dead while the read pointer
has not reached the mark. The mark is cleared one clock after the read
pointer meets it, so the comparison stays off the fetch path. The FIFO now
also reports a killed output word or a fetched entry killed on the same
clock as retired. The earlier FIFO lost those credits, and with it the
``aborts_1`` case ends two credits short and fails the credit check.

Registered ports
^^^^^^^^^^^^^^^^

With the ports registered (``in_ready`` and ``coef_ready`` loaded from the
next state, the reset taken out of the port logic), the figures below come
from ``SEED=n tests/unit/phase/ooc phase_rotator`` and
``SEED=n tests/unit/phase/ooc phase_rotator CHANNELS=2`` for seeds 1 to 3 at
commit 383b3a2, against the figures above (commit 8f71756, seeds 1 and 2).

======== ====== ===== ===== ===== ============ ======================
CHANNELS Design LUT4  CCU2C FF    TRELLIS_COMB Fmax (MHz), seeds 1-3
======== ====== ===== ===== ===== ============ ======================
1        before 313   692   2,632 2,151        167.8, 182.5, not run
1        after  308   698   2,635 2,166        177.4, 183.2, 164.9
2        before 309   692   2,632 2,147        179.8, 159.7, not run
2        after  304   698   2,635 2,162        174.1, 177.2, 173.7
======== ====== ===== ===== ===== ============ ======================

No seed falls below 133 MHz. The worst path of seed 1 with one channel runs
from the angle (``state_high[0]``) into the CORDIC quarter turn (1.71 ns of
logic, 3.93 ns of routing), and that of seed 3 lies inside the output FIFO's
LUT RAM. The six extra carry cells form the credit count less the retiring
entries, so that the room test waits only for ``in_fire``.

``coef_fork`` with the 120-bit line words and two consumers synthesizes to
13 LUT4 and 246 FF, where the ``stream_slice`` that it replaces took 129
LUT4 and 242 FF, because a consumer takes at most one word every second
clock and needs no skid register. The top level has two forks, so it saves
232 LUT4. ``stream_register`` at 53 bits takes 65 LUT4 and 109 FF. These
counts come from ``synth_ecp5 -nowidelut`` on the module alone.

Late credit count
^^^^^^^^^^^^^^^^^

On the eighth full-design run (``runs/pnr-08-full-design.md``) the worst
processing path of seed 4 ran from the range unit's reorder buffer through the
RVP rotator's ``in_fire`` into the adder of the credit count and back to the
``in_ready`` flop (1.65 ns of logic, 8.85 ns of routing). Because ``in_fire``
was an input of that adder, its LUT was placed beside the counter, about 40
columns from stage A and the ready flops, and the path crossed that distance
twice. Seed 1's worst path (9.9 ns) has the same form in the phase B rotator of
a Doppler chain and ends in ``coef_ready``::

   Info:    routing  3.18  5.42 Net u_range.rvp.in_fire_LUT4_Z_D[2] (72,2) -> (30,33)
   Info:    routing  2.52  8.11 Net u_range.rvp.held_next_CCU2C_S1_2_B1_CCU2C_S1_COUT_CCU2C_CIN_S1[2] (30,33) -> (48,3)
   Info:      setup  0.00  10.51 Source u_range.rvp.in_ready_TRELLIS_FF_Q.DI

The count now takes ``in_fire`` a clock late (see "Latency and throughput").
The latency, the throughput and every handshake are unchanged, so no user of
the rotator needs a change. The figures below come from
``SEED=n tests/unit/phase/ooc phase_rotator`` (one channel), before at commit
e15047b and after at commit 3c0a7d7.

======== ====== ===== ===== ===== ============ ==========================
CHANNELS Design LUT4  CCU2C FF    TRELLIS_COMB Fmax (MHz), seeds 1 and 2
======== ====== ===== ===== ===== ============ ==========================
1        before 260   698   2,639 1,950        193.8, 177.0
1        after  262   695   2,640 1,942        178.2, 195.5
2        before 253   698   2,639 1,943        192.4, 183.8
2        after  265   695   2,640 1,945        183.9, 183.0
======== ====== ===== ===== ===== ============ ==========================

The two-channel rows, the form of the range unit's rotator, come from
``SEED=n tests/unit/phase/ooc phase_rotator CHANNELS=2`` at the same two
commits. Every figure is above 133 MHz.

Seed 1 now ends in the credit count itself, from ``fired`` through the
count's adder and the room comparison into ``in_ready`` (2.18 ns of logic,
3.43 ns of routing), a path that starts and ends in the rotator's own flops.
Seed 2 is limited by the clock-to-output time of the output FIFO's block
RAM (4.26 ns). ``tests/unit/phase/run`` passes at 3c0a7d7 (39 passed).

In the full-size netlist of ``tests/synth/run`` on the RTL of 3c0a7d7 (run at
8e848e7, 10 passed) no carry cell lies within six LUTs after ``in_fire`` in
any of the seven rotators. In the release netlist the first cell of the
count's adder lies there in the range unit's rotator and in phase B of the
channel 1 Doppler chain, the two that were checked. The packed design takes
57,068 TRELLIS_COMB and 57,974 TRELLIS_FF, against 57,059 and 57,966 for the
release netlist. The whole design has not been placed and routed with the
change.

Not done
~~~~~~~~

The rounding of ``x`` and ``y`` in the last steps cannot be narrowed exactly,
because every low bit can carry into the rounded result. The initial sums
of ``phase_gen`` are still formed in parallel with the states, since lines
of one sample may start on every clock. The rotator alone has been timed on
three seeds.
