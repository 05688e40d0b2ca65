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
   becomes one to keep. The record count of ``MOTION_QUEUE`` falls a clock
   after a record leaves, so a word 0 in that clock still finds the queue
   full.
#. At a deadline the engine reads words 4, 1, 2 and 3 of the head record and
   forms ``b0 + r0``, ``b1 + r1`` and ``b2 + r2`` in one 40-bit adder, a
   word a clock, straight into entry ``m mod 2`` of the sum register. The
   entry becomes valid with its block tag and sweep when the ``s2`` sum
   fits.

The range unit compares both entries with the tag and sweep index of the
line at its rotator input and takes ``b0`` to ``b2`` from the entry that
matches. This compare and multiplexer are the only cells of the upgrade
outside the unit. ``b3`` and ``b4`` always come from the RVP buffer.

Blocks and deadlines
~~~~~~~~~~~~~~~~~~~~

The sequencer pulses ``slot`` at every arm point that it decides, armed or
voided, with the block number and ``COMMIT_RVP`` bit 16 of the RVP part that
it bound. It pulses ``void_valid`` on every void that it makes afterwards.
The unit keeps the last two arm points, each with its number, whether it was
armed with compensation, whether it is voided, and its next sweep ``m``.

The top level registers the range unit's input handshake and pulses
``sweep_end`` one clock after the range unit takes the pair with ``eol``.
A deadline of a block that is held, compensated and not voided is kept
pending until the engine decides it:

* With the head record at the block and sweep of the deadline, the entry is
  valid 10 clocks after the range unit took the last pair, or 14 when a head
  read is in progress. The specification allows 64.
* With another record at the head, or an empty queue, the unit raises
  ``miss`` and marks the block voided at once. The head record is then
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
a frame that writes words of the window     counted as cut short (kind 9 cause 2) when the frame
but does not commit a record, including a   ends, with bit 16 set only if word 0 was taken
frame that starts at 141h to 144h
a frame cut at its 1,025th word inside a    the frame word (cause 3) is sent first, then the cut
record                                      record word (cause 2)
a second refusal of the same source before  the older word is lost, the counters count both
the first one leaves for the event queue
``sweep_end`` of a block that is held but   ignored, and the block's records are dropped at the
voided or not compensated                   head
a sum entry of a block four back            cleared at the arm point of the block with the same
                                            tag, so a new block never matches it
=========================================== ====================================================

The refusal words wait in the unit until a cycle in which the sequencer
sends no event word, and then enter the register file's two-word event queue
like any other event (``EVENTS`` bit 10, ``LAST_EVENT``, status datagram).
Two refusals of one source come at least one SPI word apart, so the loss in
the table needs the sequencer to send an event word on every clock of that
word.

Reset
~~~~~

The unit resets with its own copy of the processing reset. The queue
pointers, the held blocks, the sum entries, ``miss`` and the refusal words
clear asynchronously. The nine fault counters clear through the flops'
synchronous reset on the first clock edge of the reset, because the same
reset input serves the counter clear (a write to 041h to 045h) and so needs
no multiplexer. A count that meets a clear is added on the next clock, so the
counter reads 1 as the interface requires. The block RAM contents are not
cleared, because no row is read before a record commits it again.

Register port changes
---------------------

The register file decodes 041h to 045h and the record window as writable,
passes the record words and the counter clears to the unit through flops,
reads 040h to 046h from the unit's outputs with ``MOTION_QUEUE`` bit 8 added
from the sequencer's RVP buffers, and takes ``EVENTS`` and ``IRQ_ENABLE`` to
12 bits. The SPI slave judges the frame limit at the fall of CS, counts the
data words of read and write frames, and after the 1,024th word of a limited
frame drives MISO low and ignores SCK until CS rises. It reports the cut with
``frame_over`` and the address of the frame's first word.

Resources
---------

The unit alone, out of context at full size (``SEED=n tests/unit/motion/ooc``
at commit c0f8c1b, Yosys 0.69 ``synth_ecp5 -nowidelut``, ``flow/carry_ends.py``,
nextpnr-ecp5 0.11.1 ``--out-of-context --placer static`` with the clock at
133 MHz), packs to the same cells on every seed. Yosys counts 540 LUT4 and
144 CCU2C.

==== ============ ========== ====== ========== ==========
Seed TRELLIS_COMB TRELLIS_FF DP16KD MULT18X18D Fmax (MHz)
==== ============ ========== ====== ========== ==========
1    838          753        1      0          136.1
2    838          753        1      0          139.3
3    838          753        1      0          138.0
==== ============ ========== ====== ========== ==========

The whole design was synthesized and packed at full size by
``BUILD_DIR=build/synth tests/synth/run`` at commit c0f8c1b, and the same
synthesis and ``nextpnr-ecp5 --pack-only`` were run on an export of commit
41fbc9c, the commit before the upgrade. The difference is every cell that
the upgrade adds.

============================ ========== ========== ======= =================
Cell                         41fbc9c    c0f8c1b    Added   Limit
============================ ========== ========== ======= =================
TRELLIS_COMB                 57,059     58,572     1,513   1,326, not met
TRELLIS_FF                   57,966     58,901     935
LUT RAM (TRELLIS_RAMW)       599        599        0
DP16KD                       177        178        1       178 of 208
MULT18X18D                   110        110        0       0
============================ ========== ========== ======= =================

The added cells split as follows. The unit's share is its packed count out
of context. The register port's share is the difference of the control
unit's out-of-context synthesis (``tests/unit/ctrl/ooc``) between the two
commits, and the range unit's share is the LUT4 that carry its instance
name in the two netlists. The rest, about 60, is the sweep end flops of the
top level and the differences of technology mapping elsewhere.

====================================================== ================
Part                                                   TRELLIS_COMB
====================================================== ================
``motion_comp``, in the reserved block                 838
register port: read multiplexer of 040h to 046h        about 170
register port: decode, frame limit, events, sequencer  about 210
range unit: word select of ``b0`` to ``b2``            about 230
====================================================== ================

The limit of a tenth of the phase generators (1,326) is missed by 187. The
unit itself fits the reserved block's 1,496 LUT and flip-flop sites. Three
parts are set by the specification's ports rather than by the design: the
word select picks among two sum entries and two RVP buffers, so it takes
three LUT4 a bit where the RVP select took one; the adder takes its block
word from two RVP buffers and three words, a 6 to 1 multiplexer of 40 bits
(about 190 LUT4); and the seven 32-bit motion registers are read in
parallel. The 16-bit fault counters take about 200 more.

Not yet done
------------

* The pre-place step that puts the unit into the reserved block and its
  block RAM at ``X62/Y82/EBR2`` is not written. Until it is, the floorplan's
  placeholders still fill the block, so a place-and-route run puts the new
  cells outside it.
* The unit tests of the specification's Verification section
  (``tests/unit/motion/run``), the phase unit's ``generator_sums`` and the
  top-level ``mc_*`` scenarios are not written. Only a smoke run against a
  scratch testbench was made (a record used, an ``s2`` sum out of range, a
  missing record, drops of every class, a full queue, a cut record, an abort
  and a frame over the limit).
* No routed timing of the whole design with the unit has been run.
