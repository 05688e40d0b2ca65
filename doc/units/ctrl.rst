Register port, sequencer and flash update
=========================================

The control unit (``rtl/ctrl/ctrl.sv``) runs in the processing domain. It
contains the SPI slave of the register port, the register file, the block
sequencer that owns the block timeline and both SRAM banks, the coefficient
store, the flash update engine and the ADC control port. Everything that the
payload computer sees at the pins and registers is specified in
``interface.rst``. This section covers how the unit works inside.

=================== ====================== ===========================================
Module              File                   Contents
=================== ====================== ===========================================
``ctrl``            ``ctrl.sv``            register file, counters, event queue, read mux
``ctrl_spi_slave``  ``ctrl_spi_slave.sv``  SCK, CS and MOSI sampled at 100 MHz, MISO
``ctrl_seq``        ``ctrl_seq.sv``        arm points, banks, parts, passes, voids
``ctrl_coef``       ``ctrl_coef.sv``       table RAM, block words, RVP words, line streams
``ctrl_flash``      ``ctrl_flash.sv``      flash SPI master, address guard, CRC-32
``ctrl_adc_spi``    ``ctrl_adc_spi.sv``    24-bit write frames to the ADC
=================== ====================== ===========================================

Register port
-------------

The SPI slave samples the pins with the processing clock, SCK through its own
three flops and CS and MOSI through ``sync_bit``. The bit count, the command,
the address and the shift registers move on a rising edge seen between the
second and third SCK flops. Reads at 25 MHz leave too little of the period
for MISO to wait for that, so the MISO register looks at the first SCK flop
(``sck_sample``) as well. While a rising edge is in the first two flops and
not yet counted, it outputs the next bit instead of the current one: bit 30
of the output shift register, or bit 31 of the next read word at the last
bit of the dummy byte or of a word. MISO therefore follows an edge by one
cycle after it is sampled. ``sck_sample`` is read only by the chain and by
the MISO register, and the master samples MISO a whole SCK period later, so
a metastable sample costs at most one cycle of that period. The read word is
fetched a whole word ahead (at the end of the address field, then at the
start of each word), and the read mux needs three cycles, so it is ready long
before its first bit is due.

While the frame limit is in force at the fall of CS, the slave counts the
data words of a read or write frame. On the first rising edge of SCK after
the 1,024th word it pulses ``frame_over`` and ignores the frame until CS
rises, and MISO stays low from the first bit of word 1,025 on. The slave also
pulses ``frame_start`` and ``frame_end`` for the record window.

The register file decodes the address one cycle after the slave sets or
steps it, which is many cycles before the word's write arrives, so the
refusal of read-only and unmapped addresses adds only an AND to the write
enables. A ``WINDOW`` write is judged on its value and taken one cycle after
the others, which keeps the range compare off the other write enables.
The counter clear addresses (``FAULTS_1_0`` to ``BLOCK_COUNTS``) are decoded
the same way, and the void and stale counters take their clear after the
incrementer, so no path runs from the SPI address into a counter in one
clock. A clear still takes effect in the cycle of its write.
A refused write reaches neither the register file, the coefficient store nor
the page buffer.

Block sequencer
---------------

Timeline
~~~~~~~~

The block boundary of the sequencer is the arm point, which capture signals
with ``boundary`` half a sweep before each block boundary that it counts.
Capture keeps that count through trigger outages and processing resets, and
a timer carries it through a capture outage (see the Block grid section of
the capture unit). Capture accepts ``arm`` during the last sweep of the
previous block and starts the new block on the trigger at the boundary.

Each arm point takes the next 16-bit block number ``n`` (shown in ``BLOCK``),
whose tag is ``n mod 4`` and whose bank is ``n mod 2``. While ``CONTROL``
bit 0 is clear, an arm point takes no block number and sends no event. The arm point is the
binding point of the RVP part. The block is armed only if all of these hold,
and is voided otherwise, with the cause in the event word:

#. the SRAM domain is ready,
#. its bank is free (not capturing, captured or in its passes),
#. an RVP buffer is committed with number ``n``.

If the bank still holds a block that is capturing, that older block never
delivered ``cap_done`` during a whole block period, so it is voided as
stalled (cause 6), and the arm point is then handled again with the bank
free, so the new block is armed if the other conditions hold. Capture voids
every block that a fault reaches and decides the armed block at its boundary
(see the specification's "Blocks and capture faults"), so a stalled block
means a ``cap_done`` that was lost. A block that is still being processed
when its bank is needed is never overwritten: the new capture block is
voided and processing goes on.

After a processing-domain reset, and after power-up, the sequencer arms
nothing until ``START_SLOTS = N_A + 4`` slots of ``SLOT_CLOCKS`` processing
clocks (``4 * SWEEP_SAMPLES``) have passed. Capture ends the block that was
running when the reset came, and its samples already on the way are dropped
because no tag is accepted.

Passes
~~~~~~

``cap_done`` for the live capture block frees its RVP buffer, clears the tag
from ``cap_accept`` and queues the block. When no block is in its passes, the
sequencer binds the queued block's pass tables (the second binding point),
copies the 16 block words of the bound set into ``block_a``, ``block_b``,
``block_c`` and ``wrap_line`` in 16 cycles, and starts pass 1. Each
``pass_done`` starts the next pass, and passes 2 and 3 start the coefficient
stream in the same cycle as ``pass_start``. After pass 3 the bank and the
table buffer are freed, a done event is sent and the other bank's block
starts if it is queued. The SRAM side ends pass 3 at its last read, while the
azimuth engines still hold up to a line, so the top level passes that
``pass_done`` on only once the block's last image sample has also left the
engines. A queued block's pass 1 therefore always finds the engines empty. At most one block is queued, because there are two
banks.

Voids and aborts
~~~~~~~~~~~~~~~~

Every void passes through one state, which sends the event, frees every part
buffer committed or bound with the block's number, clears its tag from
``cap_accept``, and frees its bank. A block that was capturing also gets
``capture_abort`` with its tag, and a block in its passes gets
``engine_abort``, ``pass_abort`` and a stop of the coefficient streams.

Both aborts also leave as copies, ``engine_abort_copy`` (``ABORT_COPIES``)
and ``capture_abort_copy`` (``CAPTURE_COPIES``), each with its block tag. A
copy is a kept flop of its own, loaded on the same clock and condition as the
original, so that each group of loads can have a copy placed beside it. The
top level uses seven engine copies and ten capture copies, seven for the
parts of the range unit, one for each slice beside it and one for the motion
compensation unit.

================================= ==================================================
Event                             Blocks voided
================================= ==================================================
capture fault for a live block    that block, capture_abort
capture fault for any other tag   none, reported as a fault event
motion record miss                that block while it is capturing, capture_abort, kind 8 word
``sram_ready`` falls              every block in a bank, in bank order
block boundary                    the new block, for the reasons above
processing start without tables   that block
processing-domain reset           everything without a void event (the reset event reports them), registers back to their defaults
================================= ==================================================

A block is live for a capture fault while its bank is capturing it, from
its arm until its ``cap_done`` or its void, and the fault names it by its tag.
Capture names only a block that the fault reaches, or the armed block at its
boundary, and it names a tag that no live block has for a fault that voids
nothing (see the Faults section of the capture unit). The fault event (kind 2)
carries the last armed block number and its tag, as ``BLOCK`` shows them.

The sequencer latches each incoming message and handles one a cycle in this
order: SRAM reset, capture fault, motion record miss, ``cap_done``,
``pass_done``, block boundary, commits, re-anchor. Capture faults are latched
per block tag, so faults of different blocks that arrive on consecutive
clocks are all kept and are handled in tag order, lowest first. A second
fault for a tag whose fault is still waiting replaces its cause. The miss is
not latched.
``miss_ready`` is high whenever the sequencer would reach the miss in that
order, and the motion unit holds the miss until then (see
``units/motion.rst``). The block number compares of an arm and of a commit are
registered, so a block boundary or a commit is handled only after an idle
cycle in which the sequencer handled no other message and no commit arrived.
Otherwise it waits a cycle, and the messages after it in the order wait with
it. The table match of a queued block is registered for both banks and needs
no wait. A re-anchor of the capture grid is reported as an event of kind 7
with the last armed block number, and ``ctrl`` sets ``EVENTS`` bit 12 for
it. A ``cap_done`` or ``pass_done`` that does not match the live state is
dropped and counted as a stale message.

Binding rules
~~~~~~~~~~~~~

A part is the RVP words (bound at the arm point) or the pass tables and block
words (bound at processing start). Each part has two buffers and a fill
index. Window writes go to the fill buffer only while it is free, and a
commit with block number ``m`` marks it committed and moves the fill index to
the other buffer. A commit is refused, with an event, if the fill buffer is
not free, if another buffer of the part already holds ``m``, or if ``m`` can
no longer be bound: for the RVP part ``m`` must not be older than the next
block number, and for the tables ``m`` must be that or newer, or a block that
is capturing or captured and not voided. A refused commit leaves the buffer
free, so a late load for a voided block never occupies a buffer.

Each RVP buffer also keeps ``COMMIT_RVP`` bit 16, the motion compensation
enable, from its commit until it is freed. ``MOTION_QUEUE`` bit 8 and the
SPI frame limit are set while either buffer is not free and has the enable.
At every arm point the sequencer pulses ``slot`` with the block number,
whether it was armed, and the enable of the buffer that it bound, and in
every cycle of its void state it pulses ``void_valid`` with the number of the
block being voided.

Coefficient store
-----------------

The pass tables of both sets are in one RAM of ``2 * 2**ceil(log2(2*N_A + N_R))``
lines of 120 bits, a set holding table A (``N_A`` lines), table B (``N_A``)
and table C (``N_R``). At full size the low 108 bits are held in four slices
of 2,048 lines, one 2,048 x 9 DP16KD for each slice and 9-bit column (48 in
all), and the high 12 bits in six 8,192 x 2 DP16KD. Every block RAM output
is registered in the fabric before the slice is selected, because the block
RAM's 4.3 ns clock to output leaves too little of the period for the select.
A store of 2,048 lines or fewer (the reduced and small sizes) has one slice.
Reads and writes never meet on one line, because window writes go only to a
free set and the streams read the bound one, so the arrays carry
``no_rw_check`` and Yosys builds no bypass logic for them. Block words of
both sets are in a 32 x 40 LUT RAM. RVP words are in flip-flops because the
range unit reads both buffers at once. The window address is decoded a cycle
ahead of the write, as in the register file.

The streams read one line every four cycles at most, with one read in
flight that takes three cycles, and hold each line until the engine takes
it. Pass 2 streams table A on ``coef0`` and table B on ``coef1``, pass 3
streams table C on ``coef0``, in line order from line 0.

Flash update engine
-------------------

The engine is an SPI mode 0 master at 25 MHz (``FLASH_HALF = 2``). It uses
only the commands 06h, 05h, 03h, 02h and D8h, and never writes the status
register. An erase or program whose target lies below ``GOLDEN_END`` is
refused before anything is sent, which is a second guard besides the flash's
block-protect bits. Erase works on 64 KB sectors and program on whole 256-byte
pages from the page buffer. The engine polls the status register after every
write until WIP clears.

Verify reads ``FLASH_LENGTH`` bytes from ``FLASH_ADDR`` through the reflected
CRC-32 (polynomial EDB88320h, initial and final value FFFFFFFFh). The image is
marked bootable only after a verify that covered exactly the update region
less its last page (``UPDATE_BASE``, ``UPDATE_SIZE - 256``) and matched
``FLASH_EXPECT``. Mark then programs the eight bytes ``53 41 52 42`` and the
CRC, most significant byte first, at the start of the last page of the update
region. Any erase or program clears the verified and marked flags.

Boot policy
~~~~~~~~~~~

The golden image sits at flash address 0, under the block-protect bits with
the status register locked (SRWD set, WP# held low by the board). Each image
carries the address that the device configures from at the next PROGRAMN
pulse: the golden image carries ``UPDATE_BASE``, and the update image carries
the golden image's address, 0. An update packed without an address would be
reloaded by every pulse if the device kept the golden image's address across
PROGRAMN, and only a power cycle would then return to the golden image.

These device behaviors are assumed and are not simulated:

* power-up always configures from address 0, so the golden image boots by
  default,
* a low pulse on PROGRAMN configures from the boot address of the running
  image, which starts the update image from the golden image and returns to
  the golden image from the update image,
* if that configuration fails (bad preamble or CRC), the device falls back to
  the golden image at address 0,
* the update image's all-zero address field with multi-boot set (below) is
  taken as address 0.

The payload computer drives PROGRAMN and starts the update image only after it
has read the marker (``FLASH_CMD`` bit 28 after a mark, or the marker bytes
read back). An update that configures but does not answer is left with one
more PROGRAMN pulse, which returns to the golden image, so the payload
computer stays in control without a power cycle.

``ecppack --bootaddr`` sets the multi-boot bit (bit 20) of control register 0,
which the bitstream loads with its ``LSC_PROG_CNTRL0`` command, and writes
address bits 23 to 16 into the 8-bit ``BOOTADDR`` word of the configuration
memory (tile ``EFB1_PICB1``). The address must therefore be 64 KB aligned. For
address 0 the word stays 00h, as in an image packed without the option, and the
update image differs from such an image only in the multi-boot bit. The Trellis
multi-boot assembler (``ecpmulti``) gives the last image of its chain the same
form to point back to address 0. The flash holds no jump command, so a failed
configuration reaches the golden image only through the assumed fallback.

``make flight`` packs both images from the routed design
``build/pnr/seedN/focuser.config`` of seed ``SHIP_SEED`` (``SEED=n`` picks
another, and ``make pnr`` must have routed it) into ``build/flight/seedN/``:

===================== ==========================================================
File                  Contents
===================== ==========================================================
``golden.bit``        golden image, ``ecppack --compress --bootaddr`` set to
                      ``UPDATE_BASE``, written at address 0 before launch
``update.bit``        update image, ``ecppack --compress --bootaddr 0``
``update_region.bin`` the whole update region as it reads after a mark:
                      ``update.bit``, FFh up to ``UPDATE_SIZE - 256``, and the
                      marker page (``53 41 52 42``, the CRC-32 of everything
                      before it, most significant byte first, then FFh)
``update_region.txt`` ``FLASH_ADDR``, ``FLASH_LENGTH`` and ``FLASH_EXPECT`` for
                      the verify
``check.txt``         the read-back of every file and the update engine's run
===================== ==========================================================

To install the update, you erase the update region, program every page of
``update_region.bin`` below the last (pages of FFh can be left out, because
the erase leaves FFh), verify with the values of ``update_region.txt`` and
mark. The mark command then writes the last page exactly as the file holds it.

The target reads each file back with ``flow/flight_check.py``. The script
parses the command stream of each bitstream, checks its CRC-16 after every
frame, the usercode and every block RAM write, and reads control register 0
and the ``BOOTADDR`` word from the decompressed frames at the bit positions of
the Trellis database. It fails unless the golden image boots to
``UPDATE_BASE`` and fits below ``GOLDEN_END``, the update image boots to 0,
both images have compressed frames and no jump command, and the region file
holds the image, FFh padding and a marker page whose CRC equals the CRC-32 of
the region less its last page. The target then runs the update engine
(``tests/unit/flight/tb_region.sv``) on the region file at full size, which
takes about two minutes: a verify with ``FLASH_EXPECT`` set from the marker
page must pass, and the mark must write the same page.

In CI, ``tests/unit/flight`` packs a small configuration (one block RAM and the
flash clock) in the same way, checks it, and runs the check once on each bad
file: an update and a golden image packed without an address, a golden image
with a wrong address, an update with the update region's address, a wrong
marker, a wrong stored CRC, a changed padding byte, a region built from an
image without an address, a short region, a corrupted frame, the wrong
compression setting and a missing file. Each must fail with its own reason.
Trellis's own unpacker must read the same control register and ``BOOTADDR``
word from the golden image. The engine runs there on a 64 KB region, once on a
good file and once each on a wrong CRC and a wrong marker, which must fail.

Protocol model
--------------

``formal/bank_protocol.m`` (``make -C formal bank_protocol``) is a Murphi model
of the messages between the sequencer, capture, the per-sweep writer, the
bank controllers and the engines, at three block numbers and two banks, with
two buffers each for the RVP and table parts and an SRAM domain reset at any
point. Capture follows the block grid, an arm point and then a block
boundary in turn. A block in capture sends the first half of its lines
before the next arm point and its last line between that arm point and its
own end, so its last half sweep overlaps the time in which the next block is
armed. Up to two faults a run come at any point of that timeline: a capture
fault (a clock loss, capture reset, frame error or trigger fault), which
holds capture until it recovers, or a boundary trigger off the grid. A fault
of the block in capture may also meet the armed block's boundary fault in
one capture clock. A message that a state does not expect fails an
assertion.

The model checks that no capture write lands in a bank in its passes, that a
bank holds only its own block's data at processing start, that passes start
only after the previous pass ended, that a bound part belongs to the live
block carrying its number, that a voided block holds no part, bank or
accepted tag, and that every run ends with all blocks done or voided and
every buffer free (the stuck-state deadlock check). Two properties cover the
faults:

* No bank is held past the first boundary after a fault ends. At every block
  boundary, no bank is owned by a block that is still capturing although a
  fault that has ended reached its samples, or that was voided at an earlier
  boundary.
* A block whose boundary finds capture ready is captured. If capture is up
  and the boundary trigger is on the grid, the armed block must still be
  live and held by capture, and it may be voided later only by an SRAM reset
  or by a fault that reaches its own samples.

With four threads the model explores 10,879,712 states in about 60 s. The
run with four block numbers was not repeated after the fault steps were
added.

Writing the model settled these points, each now a rule of the RTL:

* ``cap_accept`` for a tag is cleared when its block is voided or its
  ``cap_done`` arrives, otherwise a voided block's writes keep landing.
* ``cap_done`` for a block that is not capturing is ignored. Taking it lets a
  stale ``cap_done`` start a pass on a bank that another block owns.
* A commit for a block that can no longer be bound is refused, and a void
  frees every buffer with that number, otherwise a buffer is never freed.
* A pass start or done that is in flight when the SRAM domain enters reset
  must land (and be dropped) before the domain leaves reset. The first
  counterexample showed a pass start issued just before the sequencer saw
  ``sram_ready`` fall, which then started a pass on a freed bank. The SRAM
  reset is held for far longer than a pulse synchronizer's latency, and the
  sequencer ignores a ``pass_done`` with no pass outstanding.
* A fault names the block whose samples it reaches. Naming the last armed
  block instead, as release 1.1 does for a clock loss and a capture reset,
  voids an armed block whose boundary later finds capture ready, and with
  that check off it leaves the block in capture holding its bank past the
  next boundary.
* An arm that capture has taken survives a fault, because the processing
  side sends it again. If capture forgets it, the block is lost at a
  boundary that finds capture ready.
* The armed block is decided at its boundary. Voiding it because a fault
  came after its arm point breaks the second property for a fault that ends
  in time.
* Both faults of one capture clock are reported. With one report, the
  armed block keeps its bank past the next boundary, and it is voided as
  stalled two boundaries late.
* A fault after a block's last line may still name that block, because the
  capture domain cannot tell whether the block's tail has left the capture
  FIFO. If its ``cap_done`` then arrives first, the block is captured whole
  and keeps its bank, which is correct. The first version of the first
  property flagged this case, so the property asks only about blocks that
  are still capturing.
* A block voided as stalled no longer costs the block of that arm point,
  which is armed once the bank is free.

The model assumes the timing that the grid gives: a block sends its last
line by its boundary, an arm sent while capture is ready is taken before the
boundary, every fault message is handled before the next boundary, and
faults other than the two of one clock come at least a handshake apart. A
block voided as stalled after its last line was sent is not counted against
the second property, because the model's writer may be slower than a block
period.

Each rule has a switch in the model. ``make -C formal bank_protocol_mutants``
turns each of the five switches of the first four rules off and expects a
counterexample. ``make -C formal bank_protocol_planted`` turns each
fault rule off and expects its property to fail:

=============================================== =========================================================
Rule switched off                               Property that fails
=============================================== =========================================================
``FAULT_NAMES_SAMPLES``                         a block whose boundary finds capture ready is captured
``KEEP_ARM``                                    a block whose boundary finds capture ready is captured
``DECIDE_AT_BOUNDARY``                          a block whose boundary finds capture ready is captured
``REPORT_BOTH``                                 no bank is held past the first boundary after the fault
``FAULT_NAMES_SAMPLES`` and ``CHECK_CAPTURED``  no bank is held past the first boundary after the fault
=============================================== =========================================================

The testbench cases for the first four rules are ``capture_fault_sweep_*``
(stale ``cap_done`` and cleared tag), ``stale_commit``, ``missing_geometry``
and ``sram_reset_pass_1_offset_*``, whose offsets put ``sram_ready`` falling
around the pass 1 start (six of them issue the pass start into the reset).
Those for the fault rules are ``stalled_after_fault_cause_*``,
``fault_after_arm_1us``, ``clock_loss_ends_last_sweep``,
``spurious_trigger_after_arm``, ``two_faults_one_clock`` and
``stalled_cap_done_lost`` in ``tb_ctrl``, and the ``after_arm_*`` scenarios
of the top-level testbench (``units/testbench.rst``).

The model leaves out the block-number wrap (tags never alias in three
blocks), the processing-domain reset, the timer through a capture outage
(capture recovers in one step, and the re-anchor window is not modelled),
durations (the gearbox's realignment time, the fault handshakes and the
order in which the sequencer handles faults that arrive together), the sweep
count inside a block, and the window writes.

Verification
------------

``tests/unit/ctrl/run`` lints the unit, runs ``tb_ctrl`` with ``N_A = 4`` and
``N_R = 8`` through all cases, runs the normal case at the reduced size
(``N_A = 64``, ``N_R = 128``), runs the normal case with the table RAM cut
into four slices of 8 lines (``DUT_COEF_SLICE_MAX = 3``), so that the slice
select of the full size is simulated, runs ``tb_flash`` against
``sim/flash_model.sv`` and synthesizes both sizes. Assertions in
``ctrl_seq`` compare each registered block number match with its source
wherever it is used, and every abort copy with its original on every clock.
``tb_ctrl`` builds the sequencer with nine capture copies and checks in the
capture fault cases that every copy pulses with ``capture_abort``. The testbench models capture (triggers, arm,
``block_started``, faults at a chosen sweep), the per-sweep writer
(``cap_done`` only for accepted tags unless a stale one is planted), the bank
controllers (pass order and bank ownership) and the engines (every
coefficient line checked against the block that owns the pass). The payload
computer loads each block's geometry through the SPI port and reads status,
all at exactly 25 MHz, sampling MISO on the SCK rising edge through 15 ns of
delay, the assumed figures of the MISO budget in ``interface.rst``. Each read
starts at another phase of the processing clock.

The ``register_port`` case writes and reads back every read-write register
within its defined bits, reads a burst of seven registers at ten phases,
fills and reads back the page buffer in one burst each, clears an event bit
and a fault counter, and reads the read-only and write-only classes. It then
writes to six read-only and eight unmapped addresses (``ID`` and the first
address past the table window among them) and checks that each is refused,
flagged in ``EVENTS`` bit 8 and ``REFUSED`` and changes nothing, runs a
burst from writable into refused addresses, writes the window offsets 0, 15,
``SWEEP_SAMPLES - N_R + 1`` and 4,095 (refused) and 16 and
``SWEEP_SAMPLES - N_R`` (taken), raises the interrupt on a refusal, and sends
frames cut in the address, in a data word, after the header alone and in a
read, and two unknown commands.

The cases below reach the sequencer's void paths that the other cases miss.
Each checks the event words, ``BLOCK_COUNTS``, the aborts and the
pass starts against ``interface.rst``, and checks that the blocks after the
fault are processed without a void.

=============================== =======================================================================
Case                            Content
=============================== =======================================================================
``sram_down_at_arm``            ``sram_ready`` falls with block 0 in its passes and block 1 capturing,
                                and stays low past block 2's arm point. Blocks 0 and 1 are voided in
                                bank order with cause 5, block 2 is voided with cause 5 and never
                                armed, and blocks 3 and 4 are good.
``sram_ready_at_arm``           as above, with ``sram_ready`` rising in the cycle of block 2's arm
                                point, so block 2 is armed and good
``sram_reset_before_arm``       an SRAM reset with a ``pass_done`` in it before the first arm point,
                                no void, one stale message, blocks 0 to 2 good
``sram_reset_bank_1_free``      the same while block 0 captures, block 0 voided with cause 5 and
                                aborted, no pass for it, blocks 1 and 2 good
``sram_reset_bank_0_free``      the same while block 1 captures after block 0 is done, block 1 voided
                                with cause 5, blocks 2 and 3 good
``stalled_after_fault_cause_6`` a capture reset in block 0's last half sweep after block 1 was armed,
                                named by capture as block 0's fault. Block 0 is voided at once with
                                cause 14 and gets ``capture_abort``, block 1 is captured and is the
                                first good block, no block is voided as stalled or for its bank.
``stalled_after_fault_cause_1`` the same with a clock loss, block 0 voided with cause 9
``fault_after_arm_1us``         a 1 us fault of block 0 (cause 2) after block 1 was armed, block 0
                                voided within 20 clocks, block 1 good
``clock_loss_ends_last_sweep``  the clock lost from sweep 1 of block 0 and back in its last sweep.
                                Block 0 is voided with cause 9, block 1 re-anchors the grid at its
                                boundary and is good, and the re-anchor event (kind 7) sets
                                ``EVENTS`` bit 12 and raises the interrupt, which clears with it.
``spurious_trigger_after_arm``  a trigger off the grid before block 0's last window sample, block 0
                                voided with cause 12, block 1 good
``two_faults_one_clock``        a frame error of block 0 and block 1's boundary trigger off the grid
                                in one capture clock. Both are voided, block 0 first, each within
                                20 clocks, with ``capture_abort`` for both and no pass for either.
                                Block 2 is the first good block.
``stalled_cap_done_lost``       block 0's ``cap_done`` lost on its way. Block 0 is voided as stalled
                                (cause 6) at the arm point that needs its bank, and that arm point is
                                then taken with the bank free, so block 2 is armed. Only blocks 0 and
                                1 (which has no RVP part) are voided.
=============================== =======================================================================

Each of these cases was also run once with a wrong expected cause or count,
or without its fault or its stale ``pass_done``, and failed. Those runs are
not part of ``run --planted``.

``run --planted`` builds fourteen planted faults, and each must fail: MISO
sampled through 21 ns of delay, tables loaded for the wrong block, an early
first arm after reset, the engine's address guard removed, the flash's
protect bits cleared, MISO steered from the second SCK flop as before, a
refused address not flagged, ``FLASH_CRC`` decoded as writable, the window
limit one too high, a commit judged on the commit number before the latest
(caught by an assertion), the table match of both banks taken from bank 0
(caught by an assertion), every table slice written at once, and one
capture abort copy loaded on every void of a block with a bank instead of a
capturing one (caught by the copy assertion in the missing geometry case), and a capture model
that names the armed block for a fault in the last half sweep, as release 1.1 did. Selecting
the slice a cycle early is not a fault that can be caught, because the read
address holds while its line is in flight.

Resources and timing
--------------------

Out of context at full size, with Yosys 0.69 ``synth_ecp5 -nowidelut``,
``flow/carry_ends.py`` as in the full-design flow, and nextpnr-ecp5 0.11.1
``--85k --package CABGA554 --speed 8 --out-of-context --placer static``, the
clock constrained to 133 MHz, one thread a run. To repeat a run, use
``SEED=n tests/unit/ctrl/ooc``. LUT4 and FF are the Yosys counts. The parts
were synthesized alone for their shares before the register port changes,
and since then only the whole unit and, at commit 177c346, the coefficient
store (``synth_ecp5 -nowidelut -top ctrl_coef``) have been measured.

=============================== ===== ===== ====== ==========
Part                            LUT4  FF    DP16KD MULT18X18D
=============================== ===== ===== ====== ==========
whole unit, commit 177c346      3,189 3,561 55     0
whole unit, commit a823fa9      3,235 3,365 55     0
whole unit, commit 02711a4      3,279 3,356 55     0
whole unit, commit f00204a      3,219 3,365 55     0
whole unit, commit c0f8c1b      3,579 3,722 55     0
coefficient store, 177c346      529   1,906 54     0
sequencer                       698   289   0      0
flash engine                    491   327   1      0
SPI slave                       159   174   0      0
register file, counters, ports  1,211 827   0      0
=============================== ===== ===== ====== ==========

==== =========== =========== =========== =========== =========== ======
Seed f00204a     02711a4     a823fa9     177c346     c0f8c1b     Target
==== =========== =========== =========== =========== =========== ======
1    130.3 MHz   138.0 MHz   136.5 MHz   146.0 MHz   140.4 MHz   133
2    130.2 MHz   134.8 MHz   136.8 MHz   144.3 MHz   145.7 MHz   133
3    137.2 MHz   137.6 MHz   142.7 MHz   156.0 MHz   not run     133
==== =========== =========== =========== =========== =========== ======

The one-fault rule (capture faults latched per block tag, the stalled block
no longer voiding the new one, ``EVENTS`` bit 12) was run on seeds 1 and 2
beside the RTL before it. Before, the unit has 3,416 LUT4 and 3,694 FF and
reaches 144.2 and 142.4 MHz. After, it has 3,378 LUT4 and 3,703 FF and
reaches 140.0 and 146.0 MHz.

Commit c0f8c1b adds the motion compensation decode, the motion register
reads, the frame limit and the record miss (``units/motion.rst``), 374 LUT4
and 151 FF more than the same synthesis of commit 41fbc9c. The read
multiplexer of the seven motion registers is about 170 of those LUT4. Commit
c28cd3b moves that multiplexer into the motion unit, which registers its
output, and leaves the register file only the select and ``MOTION_QUEUE``
bit 8. The same synthesis (Yosys only) then counts 3,450 LUT4 and 3,691 FF,
against 3,579 LUT4 and 3,722 FF at commit fd52043.

Commit 02711a4 changes only the out-of-context script, which now opens the
unused carry chain ends. That alone moved every seed above 133 MHz, but seed
2 stayed within 2 MHz of it, limited by a sequencer path from
``queued_bank`` through ``bank_number[queued_bank]`` and the 16-bit table
match into the enables of the registers that S_DEQUEUE loads (7.4 ns). With
only the table match registered, seed 1 was limited the same way by the
commit checks, from ``p_commit_number`` through the commit compares, so the
arm and commit compares are registered as well and used only after an idle
cycle (see Passes). At commit a823fa9 every seed was limited by the
table RAM instead, from the block RAM output (4.26 ns clock to output)
through the 4 to 1 depth select into ``coef0_data``::

   Info:   clk-to-q  4.26  4.26 Source u_coef.line_low.0.0.DOB3
   Info:      logic  0.18  5.43 Source u_coef.line_low.0.0_DOB3_LUT4_B.F
   Info:      setup  0.00  7.33 Source coef0_data_TRELLIS_FF_Q_5.M
   Info: 4.62 ns logic, 2.70 ns routing

Commit 177c346 registers every block RAM output before the select. The
unit is then limited by register port and sequencer logic, at 6.4 to 6.9 ns
with more than two thirds of it in routing. On seed 2 the worst path runs
from a sequencer register through seven LUTs into the enable of another
(6.93 ns), and on seed 1 from the register address of the SPI slave through
the counter clear and its incrementer (6.85 ns)::

   Info:   clk-to-q  0.40  0.40 Source u_spi.addr_TRELLIS_FF_Q_12.Q
   Info:      setup  0.00  6.85 Source group_value_LUT4_Z_5_D_LUT4_A_B_LUT4_C_Z_LUT4_Z_A_TRELLIS_FF_Q.DI
   Info: 2.17 ns logic, 4.68 ns routing

Earlier, two changes were needed to reach 133 MHz at first. The first run
reached 114 MHz, limited by the page buffer's block RAM output into the read
mux, so the buffer output has a second register. The second reached 131 MHz
through the 36-way read mux, which is split into four registered 16-way
groups and a final select. The SPI slave takes the read word three cycles
after its fetch, well inside the dummy byte. A ``WINDOW`` write is taken a
cycle after the others, which keeps its range compare off every write
enable.

Not done
--------

* The register port, sequencer and flash engine use about 2,660 LUT4
  (3,189 for the unit less 529 for the coefficient store) against the 2,000
  estimate. The register file with its read mux and counters is the largest
  part, then the sequencer and the flash engine, whose shares were last
  measured before the register port changes.
* Most of the coefficient store's 529 LUT4 form the 4-way slice select
  behind its block RAMs.
* Commits a823fa9 and 177c346 add a cycle to an arm or a commit after
  another message and to each coefficient line. Of the top-level scenarios,
  only ``basic``, ``geometry_stale`` and ``resets_eth`` have been run on
  them (``tests/top/run --jobs 2 basic geometry_stale resets_eth`` on the
  RTL of commit 177c346, 80 checks passed, every image byte equal to the
  model). The other 23 have not.
* The table window is write-only, so a load can be checked only through the
  streams.
* The full size is synthesized and placed, but simulated only at the small
  and reduced sizes.
