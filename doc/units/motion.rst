Motion compensation unit
========================

``motion_comp`` (``rtl/mc/motion_comp.sv``) holds the navigation records
that the payload computer sends through the record window, matches each one
to the sweep that it corrects, and adds its three words to the RVP block
words ``b0`` to ``b2`` of that sweep's block. The range unit's RVP rotator
then takes the sums in place of the block words. The unit runs in the
processing domain and has its own local reset release (``U_MOTION`` in the
top level). The specification's section Motion compensation gives the record
arithmetic, the head table and the port table, and the interface's section
Motion records gives what you see at the register port. This document covers
how the unit does it and the choices it makes where those leave the detail
open.

Design
------

The unit has four parts.

#. The window intake takes the words of the record window (140h to 144h) as
   the register port writes them, and writes each word at once into the
   queue slot after the last committed record. Word 4 commits the record by
   moving the write slot, so a cut record leaves nothing behind.
#. The queue is one block RAM as 512 words of 32 bits. Record ``k`` of the
   64 slots occupies rows ``8k`` to ``8k + 4``. A record whose word 0 finds
   64 records held writes nothing, because its slot is the head's. The read
   data passes one more register in the fabric, because the block RAM's own
   output comes 4.1 ns into the clock.
#. The head engine reads word 0 of the head record, classifies it against
   the blocks of the last two arm points and drops it, keeps it, or uses it
   at a deadline. A drop takes six clocks from the read of one head record
   to the read of the next. The drop follows the head's class of the clock
   before, which is safe because a record that is to be dropped never
   becomes one to keep. Which held block the head record belongs to, and
   whether it is older than both, are taken into flops (``head_hit``,
   ``head_older``) from the next head block and the held blocks' next
   numbers, so the 16-bit compares stand outside the class and deadline
   logic. The flops equal the compares in every clock, which an assertion
   in the RTL checks in every simulation; a planted flop fed from the
   current head block instead of the next one trips it in every motion
   unit test. The record count of ``MOTION_QUEUE`` falls a clock
   after a record leaves, so a word 0 in that clock still finds the queue
   full.
#. At a deadline the engine reads words 4, 1, 2 and 3 of the head record,
   holds the first three, and on the clock of word 3 forms ``b0 + r0``,
   ``b1 + r1`` and ``b2 + r2`` at once in three 40-bit carry chains
   (``carry_chain``), straight into entry ``m mod 2`` of the sum register.
   Each chain cell computes ``a + (b ? d : c)`` with the record bit on
   ``a``, the bits of both RVP buffers on ``c`` and ``d`` and the buffer of
   the deadline's block on ``b``, so no multiplexer stands in front of the
   adders. The entry becomes valid with its block tag and sweep when the
   ``s2`` sum fits.

The range unit compares entry ``m mod 2`` (the line's lowest sweep bit)
with the tag and sweep index of the line at its rotator input and takes
``b0`` to ``b2`` from it when it matches. The other entry can never match,
because the unit writes sweep ``m`` only into entry ``m mod 2``. This compare
and multiplexer are the only cells of the upgrade in the range unit.
``b3`` and ``b4`` always come from the RVP buffer.

Blocks and deadlines
~~~~~~~~~~~~~~~~~~~~

The sequencer pulses ``slot`` at every arm point that it decides, armed or
voided, with the block number and ``COMMIT_RVP`` bit 16 of the RVP part that
it bound. It pulses ``void_valid`` on every void that it makes afterwards.
The unit keeps the last two arm points, each with its number, whether it was
armed with compensation, whether it is voided, and the sweep it decided
last (``m - 1``, held as -1 from the arm point to the first deadline). A
head record at that sweep is a duplicate and one below it is stale, so
neither compare needs an adder.

The top level registers the range unit's input handshake and pulses
``sweep_end`` one clock after the range unit takes the pair with ``eol``.
A deadline of a block that is held, compensated and not voided is kept
pending until the engine decides it:

* With the head record at the block and sweep of the deadline, the entry is
  valid 10 clocks after the range unit took the last pair, or 14 when a head
  read is in progress. The specification allows 64.
* With another record at the head, or an empty queue, the unit raises
  ``miss`` and marks the block voided at once. A record whose word 4 is
  taken in the clock of the deadline counts as another record, because the
  interface handles the deadline first. The unit notes its queue slot with
  the deadline and never matches it. The head record is then
  dropped as a record of a voided block on the next clock, unless it belongs
  to another block.
* With an ``s2`` sum that does not fit, the record is dropped, counted in
  ``MOTION_VOIDS`` bits 31 to 16, and ``miss`` is raised with
  ``miss_range`` set.

``miss`` is held until the sequencer takes it. The sequencer takes it in its
idle state behind an SRAM reset and a capture fault, and voids the block with
a kind 8 word if the block is still capturing. The unit withdraws a miss
that is still held when a void of the same block arrives, so a capture fault
handled first sends no kind 8 word. ``MOTION_VOIDS`` bits 15 to 0 and
``MOTION_LAST`` change when the sequencer takes the miss. While a miss is
held, the next deadline waits, which the sweep period leaves ample time for.

Choices
~~~~~~~

These points are not fixed by the specification or the interface.

=========================================== ====================================================
Case                                        Behavior
=========================================== ====================================================
a frame cut at its 1,025th word inside a    the frame word (cause 3) is sent first, then the cut
record                                      record word (cause 2)
a second refusal of the same source before  the older word is lost, the counters count both
the first one leaves for the event queue
``sweep_end`` of a block that is held but   ignored, and the block's records are dropped at the
voided or not compensated                   head
=========================================== ====================================================

The refusal words wait in the unit until a cycle in which the sequencer
sends no event word, and then enter the register file's two-word event queue
like any other event (``EVENTS`` bit 10, ``LAST_EVENT``, status datagram).
Two refusals of one source come at least one SPI word apart, so the loss in
the table needs the sequencer to send an event word on every clock of that
word.

Counters
~~~~~~~~

The head engine's six counters (``MOTION_QUEUE`` bits 31 to 16,
``MOTION_VOIDS`` bits 31 to 16, ``MOTION_STALE`` and ``MOTION_UNUSED``)
share one incrementer. The engine counts at most once in six clocks, so the
count that follows a clear on the next clock never meets another, and every
count shows on the same clock as with an incrementer of its own. The other
four counters can count together (a frame cut inside a record counts a frame
and a cut record at once, and the sequencer takes a miss at any time), so
each keeps its own.

Reset
~~~~~

The unit resets with its own copy of the processing reset. The queue
pointers, the held blocks, the sum entries, ``miss``, the refusal words and
the register read flops clear asynchronously. The nine fault counters clear
through the flops' synchronous reset on the first clock edge of the reset,
because the same reset input serves the counter clear (a write to 041h to
045h) and so needs no multiplexer. A read returns 0 from the first cycle of
the reset all the same, because it passes the read flops. A count that meets
a clear is added on the next clock, so the counter reads 1 as the interface
requires. The block RAM contents are not
cleared, because no row is read before a record commits it again.

Register port changes
---------------------

The register file decodes 041h to 045h and the record window as writable,
passes the record words and the counter clears to the unit through flops,
and takes ``EVENTS`` and ``IRQ_ENABLE`` to 12 bits. For a read of 040h to
046h it sends the address bits 2 to 0 to the unit (``read_select``), which
returns the register from one registered multiplexer (``read_value``) a
clock later. For every other address it sends 7, which reads 0, so the
unit's word is ORed into each leg of the register file's read multiplexer
instead of taking a leg of its own. The register file adds ``MOTION_QUEUE``
bit 8 from the sequencer's RVP buffers and registers the word once more, so
the read takes the same two clocks as every other register.

The SPI slave judges the frame limit at the fall of CS, counts the data
words of read and write frames, and after the 1,024th word of a limited
frame drives MISO low and ignores SCK until CS rises. It reports the cut
with ``frame_over`` and the address of the frame's first word. Of the word
fetched after the 1,024th it zeroes only bits 31 and 30. Bit 31 goes out
after the last edge of the 1,024th word and is sampled on the edge that cuts
the frame, and bit 30 would follow for the two clocks before the cut takes
MISO low, so no later bit reaches the pin.

Resources
---------

The added cells are measured on the whole design. You synthesize and pack
it at full size with ``BUILD_DIR=<dir> tests/synth/run`` (``flow/synth.sh``,
then ``nextpnr-ecp5 --pack-only``), once on the branch and once on an export
of a commit without the upgrade, and take the difference of the packed
counts. Commit 1c285b7 is the design without the upgrade that holds the
read capture and SRAM work of the same time. The main branch has since
deepened the capture FIFO and added a step to the SRAM training pattern
match, which are not part of the upgrade, so the export is now commit
1c285b7 with those two changes (``git archive 1c285b7``, then ``git diff
7deb7c1 8faaddd -- rtl/capture rtl/sram`` applied). The difference against
it is the upgrade alone.

===================================== ============ ========== ============ ====== ==========
Design                                TRELLIS_COMB TRELLIS_FF TRELLIS_RAMW DP16KD MULT18X18D
===================================== ============ ========== ============ ====== ==========
1c285b7                               57,173       58,353     599          177    110
1c285b7, capture and SRAM of 8faaddd  57,223       58,366     599          179    110
7deb7c1                               58,607       59,361     599          178    110
8faaddd                               58,606       59,375     599          180    110
8faaddd, register port of 14980a3     58,551       59,380     599          180    110
14980a3                               58,501       59,378     599          180    110
6ae5a80                               58,501       59,378     599          180    110
===================================== ============ ========== ============ ====== ==========

=================================================== ============ ====== ==========
Upgrade at commit 6ae5a80                           TRELLIS_COMB Limit  Margin
=================================================== ============ ====== ==========
against 1c285b7 with the capture and SRAM changes   1,278        1,326  48 under
against 1c285b7 alone                               1,328        1,326  2 over
=================================================== ============ ====== ==========

The limit of a tenth of the phase generators (1,326 TRELLIS_COMB) is met by
the upgrade alone. The second row also counts the 50 cells that the capture
and SRAM changes add to the design without the upgrade. Against the export
the upgrade adds 1,012 TRELLIS_FF, one DP16KD (180 of 208 with the deeper
capture FIFO) and no multiplier.

At commit 7deb7c1 the upgrade took 1,434 cells against commit 1c285b7, 108
over the limit, and 1,383 against the export. Commit 14980a3 saves 105:

* The SPI slave zeroes bits 31 and 30 of the word after the 1,024th
  instead of all 32, and the register file ORs the unit's word into its read
  multiplexer (see Register port changes). Together they save 55 cells in
  the whole design, and the two changes below in the unit save the other
  50.
* The head engine's six counters share one incrementer (44 CCU2C fewer, 33
  packed cells fewer in the unit alone).
* The held blocks keep the sweep decided last instead of the next one, so
  the duplicate and stale compares need no adder (12 CCU2C fewer, 21 cells
  fewer in the unit alone).

Commit 6ae5a80 only changes the reset value of the read select.

The unit alone, out of context at full size (``SEED=n tests/unit/motion/ooc``
at commit 6ae5a80, Yosys 0.69 ``synth_ecp5 -nowidelut``,
``flow/carry_ends.py``, nextpnr-ecp5 0.11.1 ``--out-of-context --placer
static`` with the clock at 133 MHz), packs to the same cells on every seed.
Yosys counts 566 LUT4 and 128 CCU2C.

==== ============ ========== ====== ========== ==========
Seed TRELLIS_COMB TRELLIS_FF DP16KD MULT18X18D Fmax (MHz)
==== ============ ========== ====== ========== ==========
1    836          857        1      0          134.8
2    836          857        1      0          138.4
3    836          857        1      0          138.4
==== ============ ========== ====== ========== ==========

Commit 7deb7c1 packed to 885 cells and reached 133.2, 133.2 and 132.8 MHz.
The processing clock is 100 MHz. In the unit the largest parts are now the
read multiplexer of 040h to 046h (about 140 cells, measured by removing it),
the three 40-bit carry chains (120), the four counters with incrementers of
their own and the shared incrementer with its multiplexer. Outside the unit,
the range unit's word select picks among two RVP buffers and a sum entry for
each bit of ``b0`` to ``b2``, where the RVP select took one LUT4 a bit.

These savings were tried and not kept:

* The head engine's counters in LUT RAM, one copy for the incrementer and
  one for each half of the register read, with a flag that reads a cleared
  counter as 0. The twelve DPR16X4 pack to 48 cells and 12 TRELLIS_RAMW, and
  the unit alone came out only 18 cells smaller. One RAM for all nine
  counters, with its read port as the read multiplexer, would queue counts
  that arrive together and so change the clock on which a count shows.
* The shared incrementer's multiplexer as part of the register read, with
  ``read_value`` held for the clock in which a count takes it. The port
  table gives ``read_value`` a clock after ``read_select``.
* Block numbers of voids compared by their tags (about 40 cells in the unit
  alone). That relies on the sequencer voiding no block four or more arm
  points back, which the specification does not state.

Record queue model
------------------

``formal/record_queue.m`` (``make -C formal record_queue``, part of ``make
model``) is a Murphi model of the queue at the level of its messages: the
port commits records in arrival order, the sequencer arms blocks in order
(with compensation, without, or voided at the arm point) and voids one held
block at any time, and the range unit gives the deadline of every sweep in
order, at most one block behind the capture. The unit holds the last two
arm points and matches, drops or keeps the head record by the
specification's head table. It was written after the RTL, from the
specification, and runs in two forms:

* A good sender: the payload computer sends the records of every block that
  it committed with compensation, in order, each before its sweep's deadline
  and never into a full queue, with every plan of compensation and arm-point
  voids over four blocks of three sweeps and a queue of three. A deadline
  that misses fails an assertion, so a voided block's queued records
  (MC1), blocks without compensation and blocks voided at their arm point
  never cost the next block a sweep. Deadlines are taken only when the head
  is not a record to drop: the unit drops one every 8 processing clocks at
  most, so 64 records leave in 512 clocks, less than a sweep at either size.
  462,852 states.
* Any sender: three records of any block and sweep, one processing reset
  before the last arm point, three blocks and a queue of two. 7,137,632
  states in about 15 s on 4 threads.

Both check that a held block with compensation that is not voided has used
one record for each sweep it has decided, and only the record of that block
and sweep; that a record stays at the head only while it is for a later
sweep of such a block or for a block newer than the last arm point (the head
table restated); and that at the end the queue drains. The stuck-state
deadlock check finds no state without a move before the end.

Four rules have a switch. ``make -C formal record_queue_planted`` turns each
off and expects a counterexample in either form: keeping records of a voided
block (both forms), of a block older than both held blocks, or a duplicate
(any sender, the head invariant), and not voiding a block in the unit at its
miss (any sender, the use invariant).

Writing the model settled one point that the specification leaves implicit:
after a processing reset the unit knows no block until the next arm point,
so it keeps every record until then, and only that arm point makes records
of older blocks stale. The model leaves out clock-level timing inside the
engine (a record committed in the deadline's own clock, the 64-clock sum
hand-over, the two sum entries), the ``s2`` overflow (a miss like any
other), block numbers modulo ``2**16``, refusals, cut frames and counters.

Unit tests
----------

``tests/unit/motion/run`` tests the unit alone against the specification
and the interface. The testbench (``tb_motion.sv``) plays the register port,
the sequencer and the range unit. It writes every record word at 25 MHz SCK,
pulses the arm points and voids on a counted sweep grid, takes each ``miss``
three clocks after it rises and voids the block with a capture abort, and
pulses ``sweep_end`` at each deadline. A reference model in the testbench
keeps the queue, the two held blocks and the head table, and retires the
head as soon as the table allows. The testbench reads the registers through
the read port, one a clock in turn, so its copy of each lags by at most
eight clocks. From the model it expects every register, every ``dropped``
pulse, every refusal word and every miss, and the
sums of each used record in entry ``m mod 2`` with its tag and sweep within
64 clocks of the deadline. It also checks that no entry offers a sum to a
sweep of an uncompensated or unknown block, that an entry changes only when
it is written, aborted or cleared at an arm point of its tag, that each
dropped record leaves within 8 clocks per record of what made it droppable
(64 more after a deadline), and that every output is low during a reset and
in its first cycle after it. The sums of every record that reaches a
deadline are written to a log and compared with ``chain.motion_words`` of
the bit-exact model.

===================== ==================================================================
Case                  Content
===================== ==================================================================
``record_window``     a whole record, frames cut after words 0 to 3, frames that start at
                      141h to 144h, a frame over the limit, a refusal word held until
                      taken, counter clears, ignored sweep index bits
``queue_full``        64 records held, the 65th refused and one cut short, a record whose
                      word 0 found the queue full refused after the head left, the next
                      one taken
``retire``            used, a record behind a waiting head, stale, duplicate, a later
                      sweep kept until its deadline misses, voided block, not compensated,
                      older than both held blocks, voided at its arm point, no longer
                      held, a newer block holding back the block being armed
``retire_wrap``       the same rows with block numbers across the ``2**16`` wrap
``deadline_*``        word 4 taken 1,024 clocks and one clock before the deadline, at
                      it, and 1 and 16 clocks after it
``sum_carry``         ``s0`` and ``s1`` across the 40-bit wrap, ``s2`` at both ends of
                      its range and one past them, 40 records of full-range words
``reset``             a reset with records queued, a record frame open and a miss held,
                      a record frame and a deadline in the first cycle after it
``missing``           no record for sweep ``N_A - 3``
``fault_first``       a capture void in the cycle of a deadline and in the cycle of word 4
``clear_meets_count`` a counter clear 2 clocks before to 2 clocks after a count
``void_drain``        a trigger fault at sweep 20 with 64 records of the block queued, the
                      next block compensated in every sweep
``enable``            eight blocks switched on, off four times, on, off and on, with a
                      record for every sweep of every block
``saturate``          65,537 cut records, the count held at FFFFh
``outputs_in_reset``  the reset checks of every case above
===================== ==================================================================

The runner builds the testbench at 128 sweeps a block and at the full 1,024,
and runs every case with each block's last deadline 17 clocks after the next
arm point, then ``void_drain`` and ``enable`` again with deadlines inside the
sweep. Run it with ``tests/unit/motion/run``. A case list, a plant and the
deadline delay can be given to a build directly, for example
``build/unit/motion/reduced/tb_motion +tests=retire +plant=entry``. Four
planted faults must each make their case fail: ``s2_wrap`` expects ``b2 +
r2`` wrapped at 40 bits, ``entry`` expects sweep ``m`` in entry ``m + 1 mod
2``, ``late_sums`` shows the sums to the testbench 64 clocks late, and
``dup_as_stale`` counts duplicates as stale.

Test results
~~~~~~~~~~~~

``tests/unit/motion/run`` at commits c28cd3b and 7deb7c1 (the same unit)
gave 40 passed and 0 failed: the lint, every case at both sizes, the model
comparison (716 sums and 6 out-of-range records, none different) and the
four plants. At commit 7deb7c1 ``tests/unit/ctrl/run`` gave 30 passed,
``tests/lint/run`` 2 passed and ``tests/top/run registers basic`` 50 passed
(25 and 25), all without a failure. ``tests/unit/engines/run`` gave 51
passed at commit d473e24, the last change of the range unit. The registers
scenario reads 040h to 046h in one burst with one record held, and with the
select delayed by one more flop it read the count at 041h and failed, so the
read path has no clock to spare.

At commit 6ae5a80 ``tests/unit/motion/run`` gave 40 passed, ``tests/unit/ctrl/run``
30 passed, ``tests/lint/run`` 2 passed and ``tests/top/run registers basic``
50 passed (25 and 25), all without a failure. The unit asserts in simulation that no two counts meet
at the shared incrementer, and the assertion held in every case. The unit
tests do not reach the clear-meets-count case on a shared counter, and no
suite runs a limited frame past its 1,024th word. The SPI slave's change was compared by hand instead: a testbench (not
kept) ran the slaves of commits 8faaddd and 14980a3 side by side through twelve
read and write frames of 1,023 to 1,030 words, limited and not, and found MISO
and every other output equal on all 2,055,524 clocks. With only bit 31 zeroed
the same testbench found MISO different on 8 clocks.

The planted-fault stage now checks ``rtl/mc`` with ``tests/unit/motion/run``.
Rows M011 to M013 (seed 4133) stick the block word's sign of the ``s2`` fit
test at 0, restart a frame only when CS falls and rises in one clock, and
set a held refusal word in reset. ``tests/mutants/run --only M011 M012 M013
--jobs 1`` at commit 62fca7b caught all three (14, 16 and 34 checks failed),
and the unmutated copy passed.

Commit afc399d
(RTL of commit c0f8c1b) had given 35 passed and 5 failed, from two faults of
the RTL that the later commits fix:

================================ ============================================================
Failing check at afc399d         Cause and fix
================================ ============================================================
``deadline_at``, both sizes      A record whose word 4 was taken in the cycle of its deadline
                                 was used, where the interface handles the deadline first.
                                 The unit now notes the slot of a record committed in the
                                 deadline's clock and never matches it (commit fd52043).
``outputs_in_reset``, every run  ``MOTION_VOIDS`` to ``MOTION_LAST`` still read their counts in
                                 the first cycle of a reset, because the counters clear on the
                                 first clock edge of the reset. Reads now pass a flop that
                                 resets asynchronously (commit c28cd3b).
================================ ============================================================

The reset check was seen to fail on the new read path. The reduced
testbench, built against ``motion_comp.sv`` of commit c28cd3b with the reset
taken off the read flops and run with ``+tests=reset``, reported ``outputs
not low in reset: register 040h 0000000a`` and failed ``outputs_in_reset``.
That plant is not kept in the runner.

Where the fault table leaves room, the testbench reads it as the
specification now states it: a record whose ``s2`` sum does not fit leaves
the queue at its deadline and counts only in ``MOTION_VOIDS`` bits 31 to 16,
with no ``dropped`` pulse.

Not tested here: the order of a word 0 and a head record leaving in the same
cycle (only a word 0 well before the leave), a burst past 144h and the frame
limit itself, which belong to the register port, and ``MOTION_QUEUE`` bits 31
to 16 across their wrap.

Placement
---------

The unit is bound into the reserved block before placement, as the
floorplan document describes, and the routed check fails if any of its
cells lies outside the block or any other cell inside it. On the tenth
full-design run (netlist of commit f750688, ``runs/pnr-10-full-design.md``)
the unit packed to 723 ``TRELLIS_COMB``, 851 ``TRELLIS_FF`` and its DP16KD
at ``X62/Y82/EBR2``, in 119 of the block's 187 logic tiles. Bound there, its
head classification into the ``used_now`` decision is the processing
clock's critical path on seed 1 (9.74 ns, 102.7 MHz), against about 7.4 ns
when the unit is placed alone. The release run of commit d66e1e3 placed the
same netlist with the same results on seeds 1, 2 and 4
(``runs/pnr-11-release.md``).
