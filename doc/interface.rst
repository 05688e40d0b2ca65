Interface
=========

The payload computer controls the focuser through an SPI slave port with an
interrupt line. It writes the registers, loads each block's geometry into the
coefficient windows, reads status and counters, and writes flash images
through the update engine. Status events also leave in the status datagrams.
This document states what is seen at those ports, in enough detail to verify
from.

SPI register port
-----------------

Frame format
~~~~~~~~~~~~

The port uses SPI mode 0 (SCK idle low, both sides sample on the rising
edge), most significant bit first. A frame is one
chip-select period:

============ ====== ===========================================================
Field        Bits   Contents
============ ====== ===========================================================
command      8      02h write, 03h read, any other value ignores the frame
address      16     word address of the first 32-bit register
dummy        8      reads only, MISO is undefined
data         32 × k one word per register, the address steps by one per word
============ ====== ===========================================================

A burst may run through any number of words. A write takes effect as its 32nd
bit is sampled, so a word cut short by CS rising is discarded and earlier
words stand. A read returns each register's value sampled about one field
before the word goes out: during the dummy byte for the first word and at the
start of the previous word for the others. Reads have no side effects. MISO
is driven low while CS is high and during write frames. Bits of a register
that the map does not define read as 0 and are ignored on write.

A frame cut anywhere by CS rising leaves no trace beyond the words it
completed, and the next frame starts afresh at its command byte. A frame
whose command is neither 02h nor 03h writes nothing and leaves MISO low. None of
these raises an event.

A write to an address that is read-only or not in the map, and a write to
``WINDOW`` whose offset lies outside 16 to ``SWEEP_SAMPLES - N_R``, is
refused as a whole. The register keeps its value, ``EVENTS`` bit 8 is set and
``REFUSED`` records the address. A burst is judged word by word, so the words
before a refused one stand and the burst goes on. A read of an address that
is write-only or not in the map returns 0.

The port samples SCK, CS and MOSI with the 100 MHz processing clock, so SCK is
a data signal and not a clock. MISO moves to the next bit one processing
cycle after the first SCK flop (``sck_sample``) takes a rising edge, and the
control unit's document gives the design. A frame that began while the
processing domain was in reset is ignored until CS goes high.

Timing
~~~~~~

Reads and writes run at the same rates. ``t_IN`` is the delay from the SCK
pin to ``sck_sample`` and ``t_CO`` the delay from the MISO register to the
MISO pin.

========================================== ==========================
Parameter                                  Value
========================================== ==========================
SCK frequency                              up to 25 MHz
SCK high and low time                      ≥ 18 ns
CS low to first SCK rising edge            ≥ 20 ns
MOSI setup to SCK rising edge              ≥ 2 ns
MOSI hold after SCK rising edge            ≥ 12 ns
last SCK falling edge to CS high           ≥ 20 ns
CS high between frames                     ≥ 40 ns
MISO valid after SCK rising edge, at pin   ≤ 20 ns + t_IN + t_CO
MISO hold after SCK rising edge, at pin    ≥ 10 ns + t_IN + t_CO
========================================== ==========================

MISO therefore changes 10 to 20 ns after a rising edge of SCK, plus ``t_IN``
and ``t_CO``, which may be before or after the falling edge. A mode 0 master
samples only on the rising edge, so either is correct. The budget of a read
bit at 25 MHz runs from one rising edge of SCK at the master to the next.
Figures marked (a) are assumed and must be replaced by the board's trace
report, the master's data sheet and the routed design before sign-off.

================================================== ========
Item                                               Delay
================================================== ========
SCK trace, master to FPGA (a)                      1 ns
SCK input buffer and route to ``sck_sample`` (a)   2 ns
sampling uncertainty, one processing period        10 ns
``sck_sample`` to the MISO register                10 ns
MISO clock to output, route and buffer (a)         6 ns
MISO trace, FPGA to master (a)                     1 ns
master setup (a)                                   5 ns
total                                              35 ns
SCK period at 25 MHz                               40 ns
margin                                             5 ns
================================================== ========

The unit testbench reads at exactly 25 MHz, with the master sampling MISO on
the SCK rising edge through a delay of 15 ns that stands for the five assumed
items. Each read starts at another of ten phases against the processing
clock (0.5 to 9.5 ns), so the sampling uncertainty is covered to within
0.5 ns and the worst read leaves 5.5 ns. With the delay at 21 ns the same
reads fail (``tests/unit/ctrl/run`` and ``tests/unit/ctrl/run --planted``,
commit 2282df9).

Loading one set of tables at full size (4,096 lines of four words) takes 16,384
words, 21 ms at 25 MHz, in bursts of any length while motion compensation is
off and of at most 1,024 words while it is on (see Motion records, which
also gives the port load with records).

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``EVENTS`` is set whose bit in
``IRQ_ENABLE`` is set. It goes low two cycles after the write that clears the
last such bit, and it is low in reset.

Register map
------------

Addresses are word addresses. Access types: RW read and write, RO read only,
W1C write 1 to clear, WO write only (reads 0), CW counter cleared by any write.
A write to an RO address or to an address missing from the map is refused
(see the frame format above).

======== ================ ====== ============ ===================================================
Address  Name             Access Reset        Contents
======== ================ ====== ============ ===================================================
000h     ID               RO     5AF00001h    unit identification
001h     CONTROL          RW     00000020h    see below
002h     WINDOW           RW     00010010h    [11:0] window offset, 16 to ``SWEEP_SAMPLES - N_R``, [17:16] trigger tolerance
003h     LOG              RW     00100000h    [9:0] log offset, [23:16] log gain
004h     IRQ_ENABLE       RW     0            [12:0] one bit per EVENTS bit
005h     EVENTS           W1C    00000020h    [12:0] sticky event bits, see below, bit 5 from the reset event
006h     STATUS           RO     —            see below
007h     SEQUENCE         RO     —            sequencer state, for diagnosis only
008h     BLOCK            RO     0000FFFFh    [15:0] last armed block number, [31:16] block in or last out of its passes
009h     LAST_EVENT       RO     50000000h    the latest event word, the reset event after reset
00Ah     REFUSED          RO     0            [15:0] address of the last refused write, [16] refused for its value
010h     SRC_MAC_LO       RW     0            source MAC [31:0]
011h     SRC_MAC_HI       RW     0            source MAC [47:32] in [15:0]
012h     DST_MAC_LO       RW     0            destination MAC [31:0]
013h     DST_MAC_HI       RW     0            destination MAC [47:32] in [15:0]
014h     SRC_IP           RW     0            source IPv4 address
015h     DST_IP           RW     0            destination IPv4 address
016h     PORTS            RW     0            [31:16] source UDP port, [15:0] destination port
017h     MDIO             RW     0            write: [15:0] data, [20:16] register, [25:21] PHY, [26] write, [31] start; read: [15:0] last read data, [31] busy
018h     ADC_SPI          RW     0            write: [23:0] frame, sent at once; read: [23:0] last frame, [31] busy
020h     FAULTS_1_0       CW     0            capture faults by cause, [15:0] cause 0, [31:16] cause 1
021h     FAULTS_3_2       CW     0            causes 2 and 3
022h     FAULTS_5_4       CW     0            causes 4 and 5
023h     FAULTS_7_6       CW     0            causes 6 and 7
024h     BLOCK_COUNTS     CW     0            [15:0] voided blocks, [31:16] stale messages
025h     PARITY_A         RO     —            SRAM parity errors, [15:0] bank A chip 0, [31:16] chip 1
026h     PARITY_B         RO     —            bank B chips 0 and 1
027h     ETH_COUNTS       RO     —            [15:0] frames sent, [31:16] lines dropped
028h     SATURATIONS      RO     —            [15:0] engine saturation count
029h     ETH_LOSSES       RO     —            [15:0] lines lost at domain resets, [31:16] events lost at domain resets
030h     COMMIT_RVP       WO     —            [15:0] block number, [16] motion compensation on, commits the RVP fill buffer
031h     COMMIT_TABLES    WO     —            [15:0] block number, commits the table fill buffer
038h     FLASH_CMD        RW     0            write: [2:0] command; read: [31] busy, [30] refused, [29] verified, [28] marked, [7:0] last flash status
039h     FLASH_ADDR       RW     0            [23:0] flash byte address
03Ah     FLASH_LENGTH     RW     0            [23:0] bytes to verify
03Bh     FLASH_EXPECT     RW     0            expected CRC-32 of the update region
03Ch     FLASH_CRC        RO     0            CRC-32 of the last verify
040h     MOTION_QUEUE     RO     0            [6:0] records held, [8] frame limit in force, [31:16] records used
041h     MOTION_VOIDS     CW     0            [15:0] blocks voided at a record deadline, [31:16] records with the s2 sum out of range
042h     MOTION_REFUSED   CW     0            [15:0] records refused with the queue full, [31:16] records cut short
043h     MOTION_STALE     CW     0            [15:0] stale records, [31:16] duplicate records
044h     MOTION_UNUSED    CW     0            [15:0] records of voided blocks, [31:16] records of blocks without compensation
045h     MOTION_FRAMES    CW     0            [15:0] frames over the limit
046h     MOTION_LAST      RO     0            last block voided at a record deadline, see Motion records
050h     EYE_A0           RO     0            read eye training result of bank A lane 0, see Eye training results
051h     EYE_A1 to EYE_A7 RO     0            bank A lanes 1 to 7, at 051h to 057h
058h     EYE_B0 to EYE_B7 RO     0            bank B lanes 0 to 7, at 058h to 05Fh
100h     RVP window       WO     —            RVP block words, see below
120h     block window     WO     —            pass block words and wrap line
140h     record window    WO     —            one motion record, see Motion records
200h     PAGE             RW     —            64 words, the flash page buffer
4000h    table window     WO     —            pass 2 and pass 3 line words
======== ================ ====== ============ ===================================================

Counters saturate at FFFFh. The parity, Ethernet and saturation counters are
kept by their own units and are cleared only by those units' resets.
``ETH_COUNTS``, ``ETH_LOSSES`` and ``MOTION_QUEUE`` bits 31 to 16 wrap
instead. ``ETH_LOSSES`` counts from power-up and no domain reset clears it
(see Losses at resets).

CONTROL
~~~~~~~

===== =============== ===== ==================================================
Bit   Name            Reset Effect
===== =============== ===== ==================================================
0     enable          0     the sequencer arms blocks at its block boundaries, which exist from the first sweep trigger after power-up. While it is clear, an arm point takes no block number and sends no event.
1     capture_reset   0     holds the capture domain in reset
2     sram_reset      0     holds the SRAM domain in reset
3     eth_reset       0     holds the Ethernet domain in reset
4     eth_enable      0     the Ethernet unit sends image and status datagrams
5     phy_reset       1     drives the PHY reset pin, datagrams sent meanwhile are lost (see Losses at resets)
6     adc_sync        0     drives the ADC sync pin
8     proc_reset      —     writing 1 requests a processing-domain reset, reads 0
===== =============== ===== ==================================================

A processing-domain reset returns every register of this map to its reset
value and ends the frame that requested it. The domain resets requested by
bits 1 to 3 are levels and last while the bits are set.

STATUS
~~~~~~

===== ===================================================
Bit   Meaning
===== ===================================================
0     capture clock present
1     capture word alignment found
2     SRAM domain ready
3     MDIO busy
4     flash engine busy
5     ADC port busy
6     RVP fill buffer free, window writes are taken
7     table fill buffer free, window writes are taken
8     RVP fill buffer index
9     table fill buffer index
10    SRAM bank A eye training failed
11    SRAM bank B eye training failed
===== ===================================================

Eye training results
~~~~~~~~~~~~~~~~~~~~

Each SRAM bank trains the read capture of its eight byte lanes at every SRAM
domain reset (SRAM unit document, Read eye training). Lane l of a bank is
``DQ[9l+8:9l]``, so lanes 0 to 3 are chip 0 and lanes 4 to 7 chip 1.
``EYE_A0`` to ``EYE_A7`` and ``EYE_B0`` to ``EYE_B7`` show each lane's
result:

======= ===========================================================
Bits    Meaning
======= ===========================================================
6:0     ``DELAYF`` setting, 0 to 127 taps
7       edge, 1 rising and 0 falling edge of the returned clock
15:8    width of the lane's widest passing run, in taps
19:16   lane latency of the check read, 6 to 13
20      lane delayed one cycle to align with the bank's other lanes
29      lane failed the training
30      the bank's training failed, equal to ``STATUS`` bit 10 or 11
31      result valid, the lane's result has reached the register file
======= ===========================================================

A register reads 0 from an SRAM domain reset until the bank has finished its
eye training again and the lane's result has crossed into the processing
domain, and after a processing domain reset until the bank has sent its
results again. The bank sends the eight results one at a time with a
handshake, lane 0 first, and the last arrives within 1 µs after the bank's
``STATUS`` bit 10 or 11 could first change. Each register takes its whole
result on one cycle. Width times 20 ps, the smallest tap, is a lower bound on the time over
which the lane reads the burst exactly. A width below 60 fails the lane, and
a failed bank keeps ``STATUS`` bit 2 low until the next SRAM domain reset
(``CONTROL`` bit 2).

EVENTS
~~~~~~

Bit ``k`` for ``k`` from 1 to 6 is set by every event word of kind ``k``.
Bit 0 is set when a flash command ends, and bit 7 when an event word was lost
because the queue was full or a window write was dropped because its buffer
was not free. Bit 8 is set when a register write is refused. Bit 9 is set by
every event word of kind 8 and bit 10 by every word of kind 9. Bit 11 is set
when a motion record is dropped at the head of the record queue, which sends
no event word. Bit 12 is set by every event word of kind 7, a re-anchored
block grid. A bit that is set in the same cycle as the write that clears it
stays set.

Coefficient windows
-------------------

Each part of a block's geometry has two buffers. Window writes go to the fill
buffer shown in ``STATUS``, and are dropped (``EVENTS`` bit 7) while that
buffer is not free. Writing the block number to ``COMMIT_RVP`` or
``COMMIT_TABLES`` commits the fill buffer with that number and switches the
fill index. A committed part is used only by the block with that number: the
RVP part from that block's arm point, the tables from the start of its passes.
A 40-bit word is written as a low word (bits 31 to 0) and a high word
(bits 39 to 32 in bits 7 to 0). Values are those of ``line_coef_t`` and
``block_coef_t`` in the specification.

=============== ============================================================
Address         Contents
=============== ============================================================
100h + 2k       RVP block word ``b_k`` low, ``k`` = 0 to 4
101h + 2k       RVP block word ``b_k`` high
120h + 2e       block word entry ``e`` low: ``e = 5t + k`` for table ``t``
                (A = 0, B = 1, C = 2) and word ``b_k``, ``e`` = 15 is the
                wrap line in bits ``AZ_LOG2 - 1`` to 0
121h + 2e       block word entry ``e`` high, writes the entry
4000h + 4j + w  line ``j`` word ``w``
=============== ============================================================

In the block window the high word writes the whole entry, with the low word
last written to any entry. In the table window line ``j`` counts table A
(``j`` from 0 to ``N_A - 1``, Doppler line order), then table B (``N_A`` to
``2 N_A - 1``), then table C (``2 N_A`` to ``2 N_A + N_R - 1``, range line
order). Word 0 is ``p0[31:0]``, word 1 ``p1[31:0]``, word 2 ``p2[31:0]`` and
word 3 holds ``p0[39:32]``, ``p1[39:32]`` and ``p2[39:32]`` in bits 7 to 0, 15
to 8 and 23 to 16. Word 3 writes the line with the words 0 to 2 last written.

Before you set ``CONTROL`` bit 0, load and commit the RVP part and the tables
of blocks 0 and 1. After that, load each part as soon as ``STATUS`` shows its
fill buffer free. The RVP part of block ``n`` must be committed before the
block boundary of ``n`` and its tables before ``cap_done`` of ``n``, which
comes a few sweeps after the following boundary. The first boundary comes
``N_A + 4`` sweeps after the processing domain leaves reset, or later.

A commit is refused, with an event of kind 4, when the fill buffer is not free,
when the other buffer already holds the same number, or when the block can no
longer be bound: an RVP commit must name the next block to be armed or a later
one, and a table commit must name that, a later block, or a block that is
capturing or captured and not voided. The table window is write-only.

Motion records
--------------

With motion compensation, the payload computer sends one navigation record
for every sweep of a compensated block. A record names its block and sweep
and holds three phase words, which the focuser adds to the RVP block words
``b0``, ``b1`` and ``b2`` of that sweep. The specification's section Motion
compensation gives their meaning and the arithmetic. Release 1.0 does not
have the upgrade, and in it the registers at 040h to 046h and the record
window are not decoded.

Record window
~~~~~~~~~~~~~

A record is one write of five words to 140h to 144h, in one frame. The phase
words use the packing of a line in the table window.

======== ==== ======= ========================================================
Address  Word Bits    Field
======== ==== ======= ========================================================
140h     0    15:0    block number
              25:16   sweep index in the block, 0 to ``N_A - 1`` (bits 16 to
                      ``15 + AZ_LOG2``, the rest are ignored)
141h     1    31:0    ``r0[31:0]``
142h     2    31:0    ``r1[31:0]``
143h     3    31:0    ``r2[31:0]``
144h     4    7:0     ``r0[39:32]``
              15:8    ``r1[39:32]``
              23:16   ``r2[39:32]``, this word commits the record
======== ==== ======= ========================================================

Each word is taken as its 32nd bit is sampled. The record commits when word 4
is taken after words 0 to 3 of the same frame, and it then enters the record
queue whole. A frame that ends before word 4 is complete, or that starts
inside the window after 140h, commits nothing, and so does a processing reset
in the middle of a record. A frame that takes at least one word of the window
but commits no record is counted as a record cut short when the frame ends,
and the kind 9 word carries the block number only if word 0 was taken. A frame that starts at 141h to 144h therefore reports
bit 16 clear. A write past 144h in the same burst is refused like any write to
an unmapped address. Reads of the window return 0.

Record queue
~~~~~~~~~~~~

The queue holds 64 records, 6.4 ms of sweeps, in arrival order. It accepts
any record while it has room, whatever the block and whether or not that
block is compensated. A record that finds 64 records held when its word 0 is
taken is refused as a whole when its word 4 arrives, and counted as cut short
if its frame ends before that. ``MOTION_QUEUE`` bits 6 to 0 show the records
held.

Only the record at the head is matched. It is used for its sweep, dropped,
or kept until its block comes, as the specification's section Motion
compensation defines. Send the records of each block in sweep order and the
blocks in order, because a record that waits at the head for a later block or
sweep holds back every record behind it.

Per-block enable
~~~~~~~~~~~~~~~~

Bit 16 of the ``COMMIT_RVP`` write turns compensation on for the block whose
number is in bits 15 to 0, and it is committed, bound, refused and freed with
that RVP part. A block is therefore compensated in every sweep or in none,
and a change takes effect at a block boundary. A block committed with bit 16
clear is focused exactly as without the upgrade, and its records are dropped
at the head.

Record deadline
~~~~~~~~~~~~~~~

The deadline of sweep ``m`` is the processing clock on which the range unit
takes the last sample pair of that sweep's window. That sample enters the
capture unit's FIFO

   ``3 * (m * SWEEP_SAMPLES + WINDOW_OFFSET + N_R) + 9`` capture clocks

after the capture clock on which the framer sees the edge of the block's
anchoring trigger. The window's last sample is formed from ADC word
``2 * (WINDOW_OFFSET + N_R)`` after the edge word, two words take three
capture clocks, and the decimator adds nine. The FIFO offers the sample 30 to
50 ns after its write, and the slice in front of the range unit adds one
processing clock, so the range unit takes it 40 to 60 ns after the write
unless the range unit is stalled. At full size the deadline therefore lies
82.72 to 82.74 us after the counted trigger of the sweep with
``WINDOW_OFFSET`` at 16, and 100.16 to 100.18 us with it at 452. The trigger
pin lies within one ADC word (20 ns) of the word in which its edge is seen
(see the capture unit's Trigger and sample 0).

``tests/unit/capture/latency`` measures 441 capture clocks at the reduced
size and 6,201 at full size, both with ``WINDOW_OFFSET`` at 16, and 48 ns
through the FIFO (commit 96dfd66, 8 passed, and with ``PLANT=latency`` it
fails).

A record is on time for sweep ``m`` when its word 4 is taken at least 1,024
processing clocks (10.24 us) before the deadline and no record ahead of it in
the queue is waiting for a later sweep or block. It is late when word 4 is
taken at the deadline or after it. Between the two the order is free: the
record is used, or the block is voided and the record dropped later. Note
that a frame of 1,024 words runs 1.31 ms, so keep at least 14 records queued
ahead of the sweep being captured.

Faults and reports
~~~~~~~~~~~~~~~~~~

============================= =================================== =============================================
Fault                         Effect                              Report
============================= =================================== =============================================
no usable record at the head  block voided through the capture    event kind 8 with block and sweep,
at a deadline of a            abort, its records dropped later    ``MOTION_VOIDS`` bits 15 to 0,
compensated block                                                 ``MOTION_LAST``, ``BLOCK_COUNTS`` bits 15 to 0
record for that sweep whose   as above, the record leaves the     as above, and ``MOTION_VOIDS`` bits 31 to 16,
``s2`` sum is out of range    queue at the deadline               but not ``EVENTS`` bit 11
record of a block that is     dropped at the head                 ``MOTION_STALE`` bits 15 to 0, ``EVENTS`` bit 11
past, or of a sweep before
the one last used
record with the block and     dropped at the head                 ``MOTION_STALE`` bits 31 to 16, ``EVENTS`` bit 11
sweep of the record last used
record of a voided block      dropped at the head                 ``MOTION_UNUSED`` bits 15 to 0, ``EVENTS`` bit 11
record of a block bound       dropped at the head                 ``MOTION_UNUSED`` bits 31 to 16, ``EVENTS`` bit 11
without compensation
record when the queue is full refused                             event kind 9 cause 1, ``MOTION_REFUSED``
                                                                  bits 15 to 0
record cut short              nothing committed                   event kind 9 cause 2, ``MOTION_REFUSED``
                                                                  bits 31 to 16
frame over 1,024 words while  the frame's later words are         event kind 9 cause 3, ``MOTION_FRAMES``
the limit is in force         refused                             bits 15 to 0
record of a later block, or   kept at the head                    none, ``MOTION_QUEUE`` shows it held
a later sweep before that
sweep's deadline
============================= =================================== =============================================

A record that waits at the head for a later sweep of the block in capture
does not hide a missing one: the deadline of the missing sweep voids the
block, and the waiting record is then dropped as a record of a voided block.
Records of a voided block are dropped as they reach the head, whatever the
cause of the void, at least one every 8 processing clocks, so a voided block
never leaves the queue holding its records.

``MOTION_LAST`` holds the last block voided at a record deadline:

======= ======================================================
Bits    Field
======= ======================================================
15:0    block number
25:16   sweep index (bits 16 to ``15 + AZ_LOG2``)
31      the head record was for that sweep, but its ``s2`` sum
        was out of range
======= ======================================================

Frame limit and port load
~~~~~~~~~~~~~~~~~~~~~~~~~

No record can enter while another frame runs, so a frame must not outlast
the records queued ahead. While ``MOTION_QUEUE`` bit 8 is set, every frame is
limited to 1,024 data words, read or write. Bit 8 is set while an RVP part
that is committed or bound has compensation on, and a frame is judged by the
value of bit 8 when its CS falls. On the first SCK rising edge after the
1,024th word of a limited frame, the frame is reported (event kind 9, cause
3) and the port ignores the rest of it until CS goes high, so its later words
are not written and a read returns zeros. Split table loads and page
transfers into bursts of 1,024 words or fewer, and send records between
them.

============================================ ======= ========= ========= =============
Traffic at 25 MHz SCK, full size             Bits    Time      Period    Share of port
============================================ ======= ========= ========= =============
one record (header and five words)           184     7.44 us   100 us    7.4%
one table set, 16 bursts of 1,024 words      524,672 20.99 ms  102.4 ms  20.5%
longest frame, 1,024 words                   32,792  1.31 ms
============================================ ======= ========= ========= =============

The time of a record includes 40 ns of CS high time and the CS setup and
hold times. Records and one table set a block load the port to about 28%,
and a frame of the longest length holds records back for 13.1 sweeps,
against the 64 that the queue holds.

Counters
~~~~~~~~

``MOTION_QUEUE`` bits 31 to 16 count the records used, and the counters at
041h to 045h count the faults of the table above. All of them restart at 0
with a processing reset, which also empties the queue and voids the blocks in
flight without a kind 8 event.

Events
------

Each event is one 32-bit word, sent on ``event_data`` to the Ethernet unit for
the status datagram, kept in ``LAST_EVENT`` and flagged in ``EVENTS``. The
queue holds two words, and a word that finds it full is lost and flagged in
``EVENTS`` bit 7. While ``CONTROL`` bit 4 is low, up to 19 event words wait
(two in the register file's queue and 17 in the Ethernet unit).

=========== ===============================================
Bits        Field
=========== ===============================================
31:28       kind
27:24       cause
17:16       block tag (block number mod 4)
15:0        block number
=========== ===============================================

===== ============== ===========================================================
Kind  Name           Meaning and cause
===== ============== ===========================================================
1     voided         block voided, cause below
2     fault          capture fault that voided nothing, cause 8 + capture cause, the last armed block
3     SRAM down      ``sram_ready`` fell, voids follow, cause and block number 0
4     refused        commit refused, cause 1 RVP, 2 tables
5     reset          the processing domain left reset, number 0, blocks in flight voided
6     done           the block's pass 3 ended and its last image sample left the engines
7     re-anchored    the block grid was anchored again by the last armed block, cause 0
8     record missing block voided at a record deadline, layout below
9     record refused a record or frame refused at the port, layout below
===== ============== ===========================================================

Kind 7 is the re-anchor event of the capture unit's Block grid section, sent
when a block armed after a capture outage starts on a trigger within half a
sweep of the predicted boundary. Kinds 8 and 9 have their own layout:

====== ==================================== ======================================
Bits   Kind 8                               Kind 9
====== ==================================== ======================================
31:28  8                                    9
27:24  sweep index bits 9 to 6              cause: 1 queue full, 2 cut short,
                                            3 frame over the limit
23:18  sweep index bits 5 to 0              0
17:16  block tag                            bit 16: bits 15 to 0 hold a block number
15:0   block number                         block number of the record (causes 1 and
                                            2, once word 0 was taken), or the
                                            address of the frame's first word (cause 3)
====== ==================================== ======================================

A kind 8 word is the void report of its block, sent instead of a kind 1 word,
and it counts in ``BLOCK_COUNTS``. A reduced configuration fills the sweep
index from bit 18 up. Dropped records send no event word, because a void can
drop up to 64 records at once and the event queue holds two words.

A processing-domain reset voids every block in flight, which is the block in
capture, a captured block waiting for its passes and the block in its passes.
No void event is sent for them, because the reset clears the sequencer that
holds their numbers. The reset event is their report, and it is the first
status datagram after the reset, because events queued before it are lost
(and counted). ``BLOCK_COUNTS`` restarts at 0 with the other registers, and
the first block armed after the reset is numbered 0 again. When the reset
event arrives, treat every block number that has had neither a done nor a
void event (kind 1 or 8) as void.

===== ==============================================================
Cause Reason a block was voided
===== ==============================================================
2     its bank was not free at its arm point
3     no RVP part committed with its number at its arm point
4     no tables committed with its number at the start of its passes
5     SRAM domain reset or not ready
6     capture did not finish it within a block period (its ``cap_done`` was lost)
8–15  capture fault, capture cause = cause − 8, see below
===== ==============================================================

A capture fault voids only the blocks whose samples it reaches, by the rule
in the specification's "Blocks and capture faults", and the void event and
the freeing of the bank follow within a few processing clocks. What you see
for each fault:

================================== ================================ ==========================================
Fault                              Void event                       Counted
================================== ================================ ==========================================
clock loss or capture reset in a   kind 1, cause 9 or 14, for the   ``FAULTS`` cause 1 or 6, ``BLOCK_COUNTS``
block, or in its last half sweep   block in capture, at once        bits 15 to 0
before its last window sample
the same with no block in capture  kind 2, cause 9 or 14            ``FAULTS`` cause 1 or 6
capture still held at the armed    kind 1, cause 9 or 14, for the   ``FAULTS`` cause 1 or 6, ``BLOCK_COUNTS``
block's boundary                   armed block, at its boundary     bits 15 to 0
short stop of the ADC clock under  kind 1, cause 9, for the block   ``FAULTS`` cause 1, ``BLOCK_COUNTS``
2 µs while the block in capture    in capture, at once (nothing     bits 15 to 0
has window samples to come         without such a block)
frame error, trigger fault or      kind 1, cause 10, 11, 12 or 13,  ``FAULTS`` cause 2 to 5, ``BLOCK_COUNTS``
overflow in a block                for that block, at once          bits 15 to 0
boundary trigger missing or        kind 1, cause 11 or 12, for the  ``FAULTS`` cause 3 or 4, ``BLOCK_COUNTS``
outside the tolerance              armed block                      bits 15 to 0
armed block started after a        kind 7                           nothing
capture outage
================================== ================================ ==========================================

A clock loss that spans an armed block's boundary is therefore counted in
``FAULTS`` once when it is detected and once more for each armed block that
it voids at a boundary.

Losses at resets
~~~~~~~~~~~~~~~~

Image lines and event words wait in the Ethernet unit's FIFOs, and a reset of
either the processing or the Ethernet domain empties them and cuts the
datagram in flight. The unit counts what it loses this way, so that you can
tell a reset loss from a loss on the network. It counts the lines and the
event words that enter its FIFOs and the line and status datagrams that
leave whole, in counters that only power-up clears. When the FIFOs reopen
after either reset, everything that went in and did not leave whole was lost
at that reset, and the totals since power-up are updated.

You can read the totals in ``ETH_LOSSES`` and in every status datagram
(bytes 52 and 53 hold the events and bytes 54 and 55 the lines, see the
Ethernet unit's datagram layout). Both wrap at 65,536. The receiver of the
datagrams can therefore account for every line of a block:

* a gap in the line numbers with the loss totals unchanged is a network
  loss, or a line that the unit dropped (``ETH_COUNTS`` bits 31 to 16),
* the datagram number starting again at 0 marks an Ethernet-domain reset,
  and a reset event (kind 5) a processing-domain reset,
* the lines and events lost at a reset are the increase of the totals in
  the first status datagram after it, at the latest the done event of the
  next block.

Two losses are not in these totals. A line that is being written into the
FIFO when the processing domain resets belongs to a block that the reset
voids, and is neither dropped nor counted. The two-word event queue of the
register file is cleared by a processing reset, and the words in it are not
counted. The counts are exact when a reset lasts longer than 200 ns, which
every reset of the design does (a processing reset lasts at least 2.5 µs).

A PHY reset is not a domain reset. The unit goes on sending while
``CONTROL`` bit 5 holds the PHY in reset, the PHY drops those datagrams, and
they count as sent in ``ETH_COUNTS`` and not in ``ETH_LOSSES``. You see them
as a network loss, and ``ETH_COUNTS`` bits 15 to 0 less the datagrams you
received gives their number. To lose none, clear bit 4 before you set bit 5,
because queued lines and events wait while bit 4 is low, and set it again
once the PHY's link is up.

Resets and the first cycle after them
-------------------------------------

Each port belongs to the domain of the logic behind it, and no port takes a
transfer while that domain is in reset. The table gives what each port does
during the reset and in the first cycle after it ends.

====================== ============ ========================================== ==============================================
Port                   Domain       During the reset                           First cycle after the reset
====================== ============ ========================================== ==============================================
SPI register port      processing   MISO low, SCK and MOSI ignored             a frame whose CS falls in this cycle or later
                                                                               is taken, a frame that began in the reset is
                                                                               ignored until CS goes high
registers              processing   held at their reset values                 reset values, ``EVENTS`` bit 5 set, and the
                                                                               reset event queued for the status datagram
``irq``                processing   low                                        low until an enabled ``EVENTS`` bit is set
ADC control port       processing   ``adc_csb`` high, ``adc_sclk`` low         idle, a write to ``ADC_SPI`` starts a frame
``adc_sync``           processing   low                                        follows ``CONTROL`` bit 6
configuration flash    processing   CS high                                    idle, a ``FLASH_CMD`` write is taken
MDC and MDIO           processing   MDC low, MDIO released                     an MDIO start in this cycle is taken
``phy_rst_n``          processing   low, as ``CONTROL`` bit 5 is held at 1     low until you clear ``CONTROL`` bit 5, and an
                                                                               Ethernet reset leaves it alone
status datagrams       both         no event is taken into the FIFO            the event FIFO opens two processing cycles
                                                                               later, the register file's queue holds the
                                                                               reset event until then
RGMII transmit         Ethernet     TX_CTL low, TXC running                    idle, the first datagram starts when a whole
                                                                               line or an event is queued
image lines            both         every line that starts is dropped and      after a processing reset the unit is ready two
                                    counted in ``ETH_COUNTS`` while            cycles later and admits the first line offered,
                                    ``CONTROL`` bit 4 is set                   after an Ethernet reset a line that starts in
                                                                               the next two processing cycles is dropped and
                                                                               counted, because the FIFO opens then
record window          processing   nothing taken, a partial record is         a record whose CS falls in this cycle or later is
                                    dropped without a count                    taken into the empty queue
record queue           processing   emptied, the motion counters and           empty and all 0, no block is compensated until
                                    ``MOTION_LAST`` held at 0                  one armed after the reset binds an RVP part
                                                                               with the enable
ADC lanes and trigger  capture      nothing captured, the block in capture     alignment retrains, capture starts at the next
                                    voided                                     block start after an arm
SRAM buses             SRAM         CE# and WE# high, DQ released, every       CE# high for the pipeline depth and a
                                    ``DELAYF`` at 0 on the falling edge        turnaround, then the eye training from its
                                                                               start and the read latency training,
                                                                               ``sram_ready`` rises about 28 µs later
``EYE_*``              both         0 from an SRAM domain reset, and held at   0 until the bank's training ends
                                    0 through a processing domain reset
====================== ============ ========================================== ==============================================

A processing-domain reset ends the SPI frame that is running, and the port
ignores the rest of it until CS goes high. Note that it also asserts the PHY
reset, because ``CONTROL`` returns to 20h, so the link is down until you
clear bit 5 again. The domain resets that ``CONTROL`` bits 1 to 3 request do
not change any register.

Requests that meet
------------------

======================================================= =====================================================================
Requests                                                Outcome
======================================================= =====================================================================
block boundary and a commit for that block              the boundary is handled first, the block is voided and the commit refused
capture fault and ``cap_done`` for the same block       the fault is handled first, the block is voided, ``cap_done`` is counted as stale
faults of the block in capture and of the armed block   both blocks are voided, each with its own cause, the order is free
in one capture clock
capture reset or clock loss and the armed block's       the block is decided at its boundary: captured if capture is out of
arm point                                               reset and aligned in time for its boundary trigger, else voided there
SRAM reset and ``pass_done``                            the reset is handled first, ``pass_done`` is counted as stale
SRAM reset during a bank's eye training                 the training stops and starts again from its beginning after the reset
processing reset during a bank's eye training           the training goes on, the ``EYE_*`` registers read 0 until it ends
``EYE_*`` read and the end of the training              order free, the read returns all 0 or the whole result of that lane
passes starting and a table commit for that block       the start is handled first, the block is voided and the commit refused
two commits                                             taken in the order of their SPI frames
window write and commit of the same part                in the order of their SPI frames, a later write finds the buffer committed and is dropped
``EVENTS`` clear and a new event of that bit            the bit stays set
counter clear and a count                               the counter reads 1
page buffer access while the flash engine is busy       writes are dropped, reads return undefined data
flash command while the engine is busy                  ignored, ``FLASH_CMD`` bit 30 unchanged
``FLASH_ADDR`` or ``FLASH_LENGTH`` write while busy     order free for the running command, which took both at its start
``FLASH_EXPECT`` write during a verify                  the value at the end of the verify decides bit 29
``FLASH_CMD`` or ``FLASH_CRC`` read while busy          order free, the read returns the state at its fetch
ADC frame while the port is busy                        not sent, ``ADC_SPI`` bits 23 to 0 read back the frame written
MDIO start while MDIO is busy                           ignored by the MDIO master
MDIO access while ``phy_rst_n`` is low                  sent, the PHY in reset ignores it and a read returns undefined data
``CONTROL`` write and a processing reset it requests    the write takes effect, then the reset returns ``CONTROL`` to 20h
``WINDOW`` write and an arm                             an arm takes the value written before it, a block keeps the value
                                                        taken at its arm
refused write and another ``EVENTS`` bit                both bits are set
two refused writes                                      ``REFUSED`` holds the later
Ethernet reset and a line being written                 the line is dropped and counted in ``ETH_COUNTS``
either reset and a datagram in flight                   the datagram is cut and counted in ``ETH_LOSSES``
``ETH_LOSSES`` read and a reset                         order free, the totals change once, within 100 ns after the FIFOs
                                                        reopen
two SPI frames                                          cannot overlap, CS delimits them
record word 4 and the deadline of its sweep             the deadline is handled first, the block is voided and the record is
                                                        later dropped as a record of a voided block
record word 4 less than 1,024 clocks before the         order free, the record is used or the block voided
deadline of its sweep
record word 0 with 64 records held and a record         the record is refused, because the queue is judged before the head
leaving the head                                        record leaves
record committed and a void of its block                the record enters and is dropped at the head as a record of a voided
                                                        block
two records with the same block and sweep               the first is used and the second dropped as a duplicate
record and the ``COMMIT_RVP`` of its block              order free, a record is matched against the enable that the block
                                                        bound at its arm point
capture fault and a record deadline of the same block   the fault is handled first, the block is voided with its capture cause
                                                        and no kind 8 word is sent
record deadline and a processing reset                  the reset is handled first, no kind 8 word is sent
``COMMIT_RVP`` with bit 16 during a frame               the frame keeps the limit judged when its CS fell
======================================================= =====================================================================

Flash update
------------

``FLASH_CMD`` commands:

===== =========== ============================================================
Code  Command     Action
===== =========== ============================================================
1     erase       erase the 64 KB sector holding ``FLASH_ADDR``
2     program     program the 256-byte page at ``FLASH_ADDR`` (page aligned) from PAGE
3     read        read 256 bytes from ``FLASH_ADDR`` into PAGE
4     verify      CRC-32 of ``FLASH_LENGTH`` bytes from ``FLASH_ADDR`` into ``FLASH_CRC``
5     mark        write the boot marker, only after a passing verify
6     status      read the flash status register into ``FLASH_CMD`` [7:0]
===== =========== ============================================================

To install an update image, you erase each 64 KB sector of the update region,
fill PAGE and program each 256-byte page, verify the region less its last page
with ``FLASH_EXPECT`` set to the image's CRC-32, and then mark it. Poll
``FLASH_CMD`` bit 31 (or enable ``EVENTS`` bit 0) between commands, and check
bit 30 after each.

PAGE word ``i`` holds flash bytes ``4i`` to ``4i + 3`` of the page, the first
byte in bits 31 to 24. The engine refuses (``FLASH_CMD`` bit 30) an erase of a
sector or a program of a page below ``GOLDEN_END``, a program that is not page
aligned, a verify of zero bytes, and a mark without a verify of the update
region that matched ``FLASH_EXPECT``. A verify passes when ``FLASH_ADDR`` is
``UPDATE_BASE``, ``FLASH_LENGTH`` is ``UPDATE_SIZE - 256`` and the CRC equals
``FLASH_EXPECT``. At full size ``GOLDEN_END`` and ``UPDATE_BASE`` are 400000h
and ``UPDATE_SIZE`` is 400000h. The boot policy is stated in the control
unit's section.

ADC control port
----------------

A write to ``ADC_SPI`` sends its 24 bits on ``adc_sdio``, most significant bit
first, with ``adc_csb`` low and ``adc_sclk`` at 12.5 MHz, data changing on the
falling edge. The port writes only, as the ADC's three-wire interface is not
read back. ``adc_sync`` follows ``CONTROL`` bit 6.

External interface timing
-------------------------

The pin timing of every external interface is budgeted in the document External interface budgets.

Pins
----

The pin table is generated by ``scripts/pinplan.py``.
