SRAM controllers and transpose scheduler
========================================

The SRAM subsystem owns both external banks. Each bank is two 2M x 36
pipelined synchronous SRAMs with late write on one 98-pin bus, chip 0 holding
H and chip 1 holding V at the same address. One bank takes the capture writes
of the block being received while the other is read and written in place by
the three focusing passes. The scheduler turns each pass into the column or
row order of the transpose, and each bank controller turns the resulting read
and write streams into bus cycles, batched so that the bus seldom turns.

Design
------

The scheduler (``sram_sched``) runs in the processing domain. It generates
the read addresses of the running pass, tags the read data it hands to the
engines, and generates the write addresses of the engine output and of the
capture stream. Each bank has three ``async_fifo`` queues into and out of the
SRAM domain: read commands, write commands with their data, and read data.
A write command passes a register slice (``stream_slice``) in the processing
domain before its queue, because the scheduler's capture target lookup and
the queue's write enable lie far apart on the device.
Reads and writes travel in separate queues so that the controller can batch
them. That is safe because a pass reads every address before it writes it and
the next pass starts only after every write is in the bank.

The bank controller (``sram_bank``) runs in the SRAM domain. It stages the
head of each queue in a two-entry register (``sram_skid``) and chooses each
access one cycle ahead from the heads as they will be on the next edge, so
the choice never drives the wide head registers directly. It serves one
direction until that queue runs dry, or until it has made ``RUN_LEN``
accesses and the other queue holds at least ``RUN_LEN``. A change of
direction costs one idle bus cycle. Write data follows its address by two
cycles, as the late-write SRAM expects. Read data comes back through the
read capture described below and is taken at a delay that the bank measures
after every start. Odd byte parity is added to every write and checked on
every read, and the data is passed on with one error flag per chip.

The choice is written for three LUT levels from the flops. The run count
is kept one edge late, from the registered issue and turn, with flags for
the two counts that end a run, and ``run_full`` is loaded from those flags.
The late count plus the last registered issue equals the run while
``run_full`` is low, so the choice makes the same access on every cycle as
a count kept beside the turn. The read check takes two register steps after
the capture register, one per byte lane and one per chip, so the trained
read delay is unchanged and the read data reaches its queue one edge later.

``sram_pins`` holds the I/O cells of one bank. Address, ADV/LD# and write
data leave through ``ODDRX1F`` with both data inputs equal, and CE#, WE# and
the DQ output enables through ``OFS1P3BX``, so each pin is driven from a
register in its I/O cell. Each chip clock is forwarded inverted through an
``ODDRX1F``, so the chip samples in the middle of the output data eye.
ADV/LD# is held low, so every access loads its own address and bursts are
not used.

Every address, control, write data and enable bit passes one fabric flop
(the output stage) before its I/O register, so that the route from the
controller to the pads has a cycle of its own. The DQ enable is fanned out
before that through eight group flops, one per nine pins, and one flop per
pin, because a single enable net across 72 pads took 4 ns of routing. These
copies have one input each, so synthesis would merge them back into one flop
per level. They are declared ``keep``, and ``flow/synth.tcl`` keeps every
flop behind a kept wire as a cell of its own. The training flag that inverts
the write parity is copied the same way, one kept flop per byte lane.

None of the I/O registers or enable pin flops takes the bank reset, because
one reset flop reaching the LSR input of all 98 I/O cells of a bank limited
the SRAM clock in the full-design run. The ``OFS1P3BX`` cells are preset at
configuration and the fabric flops start inactive through their initial
values, which Yosys turns into each flop's ``REGSET``. The netlist smoke test
checks that the bus stays inactive from configuration to the first access
(Verification). Only the two output stage flops of CE# and WE# take the bank reset,
as an asynchronous preset, so that a command held in the output stage when
the reset asserts never reaches the chips. CE# and WE# are therefore high
from the first SRAM clock edge of a reset. The controller registers that feed
the other stages are reset, so the DQ pins are released from the second edge,
while the forwarded clocks keep running.

Read capture
~~~~~~~~~~~~

Chip 0's clock trace of each bank continues back to a PCLK input
(``sa_clk_ret``, ``sb_clk_ret``), matched in length to the data traces. Every
DQ input passes from its ``BB`` through a ``DELAYF`` in its own I/O cell
(``DEL_MODE`` ``USER_DEFINED``, ``DEL_VALUE`` 0) and is then captured on both
edges of this returned clock, in two fabric flops per pin
(``g_dq[i].capture_rise`` and ``g_dq[i].capture_fall``). The capture flops
cannot be I/O registers, because an ECP5 I/O cell has one clock for its
input, output and enable registers and the output side needs the SRAM clock.

The nine DQ pins ``DQ[9l+8:9l]`` form byte lane l, so lanes 0 to 3 are chip 0
and lanes 4 to 7 chip 1. The nine ``DELAYF`` cells of a lane share their
``LOADN``, ``MOVE`` and ``DIRECTION`` inputs and always hold the same setting.
A lane is nine adjacent pins of the pin plan and of the word layout, not a
byte with its parity bit. The traces of a bus are matched, so the grouping is
free, and the training below checks all nine pins of a lane together.

Each lane selects one edge. On every falling edge of the returned clock the
select register of each pin (``g_dq[i].selected``) takes the rising capture
flop, loaded half a cycle earlier, or the falling capture flop, loaded one
cycle earlier. A word on the falling flop is therefore older than one on
the rising flop of the same select edge. The alignment register
(``g_dq[i].delayed``) holds the selected bit one more returned cycle, and the
capture FIFO is written from it for a lane marked late and from the select
register otherwise, so every lane puts the same word into the same FIFO
entry (HM1). The lane's edge and late flags come from the bank in the SRAM
domain and pass a two-flop synchronizer per lane in the returned domain.
They change only while the bank trains, never while it reads for a pass.

``flow/place_capture.py`` is a nextpnr pre-place script that binds both
capture flops of each pin where its pad reaches them soonest. It searches the
routing graph from every pad, binds the pad with the slowest best route
first, and gives no two flops a route through the same wire. The capture flops
are bound before any other flop, and the run stops if a flop is not driven by
a placed pad's ``DELAYF`` or its pad reaches no free flop within 0.825 ns.
``flow/route_capture.py``, a pre-route script, then locks each of those
routes, so the router cannot lengthen them. The script also binds every
output stage flop of ``sram_pins`` (address, CE#, WE#, write data and output
enable) beside the I/O cell it feeds, so that the last fabric hop to each pad
is a few tiles long and the controller is drawn towards its pins. Last, it
binds the output register of each capture FIFO group (see below) beside the
middle of its group's pads, so that the group's distributed RAM, which lies
between its capture flops and this register, is placed there as well, and
the synchronizer and copies of each lane's edge and late flags beside the
middle of the lane's pads, so that the flags reach the select and alignment
multiplexers of their nine pins within a few tiles. The two flops of a slice
share a clock and its polarity, so each slice takes flops of one group and
one edge only.

Before it binds anything, ``place_capture.py`` checks that nextpnr has
packed each DQ pin's ``DELAYF`` into the same I/O cell as its ``ODDRX1F``
and ``OFS1P3BX``. Each capture flop must take the ``INDD`` output of an
``IOLOGIC`` or ``SIOLOGIC`` cell that has the delay (``DELAY.DEL_VALUE``
with ``LOADN`` and ``MOVE`` connected), the output register (``MODE``
``IDDRX1_ODDRX1`` with ``TXDATA0``) and the enable register
(``TSREG.OUTREGMODE`` with ``IOLTO``), and every pin must have one such cell
with both its capture flops. Otherwise the run stops, because a delay in the
fabric would add a routed delay that the training cannot tell from the
insertion delay.

``sram_read_fifo`` carries the captured words into the SRAM clock domain. It
is written on every falling edge of the returned clock and read on every SRAM
cycle, whatever the bus carries, so its fill never changes while the bank
runs. Its read pointers start when the write side is seen running through a
two-flop synchronizer. That synchronizer can resolve a cycle apart between
starts, so the read delay through the FIFO can differ by one from one start
to the next.

The FIFO is split into six groups of 12 bits (``GROUP_W``), each with its
own distributed RAM, write pointer and read pointer, so that no pointer has
to reach RAM along the whole pin run. The last stage of the returned-side
reset release is copied per group and loaded from one flop, so every group
leaves reset on the same returned edge. The start is copied per group one
SRAM edge late, and each group read pointer is held at 1 until its copy is
set, which makes up for that edge. From the second cycle after ``started``
every entry is read on the same cycle as with a single pointer, so the read
delay is unchanged.

Read eye training
~~~~~~~~~~~~~~~~~

After every start (configuration and every SRAM domain reset) each bank
trains the capture position of every lane, after the quiet time and before
it trains its read delay (Read delay training).
The training uses a four-word burst at addresses 0 to 3, written once and
read back at every position. Every lane's nine bits differ between any two
words of the burst, and every DQ bit rises and falls between some pair of
consecutive words, so a lane that reads a wrong word or a word one or two
cycles late fails. A position passes only on the four words in order on four
cycles, which a released bus that keeps its last level cannot show. The burst is written with every parity bit inverted, like
the read delay pattern, which is its first word.

======= ======================= ==============================================
Address Data, bits 63 to 0      DQ bits 71 to 0 as written
======= ======================= ==============================================
0       ``3CA596C3_5A0FE187``   ``03CA596C3_05A0FE187``
1       ``43526D5C_21F85E68``   ``E43526D5C_721F85E68``
2       ``FC2D93A8_FE813DD6``   ``1FC2D93A8_BFE813DD6``
3       ``1991A4D7_0A5EC327``   ``E1991A4D7_40A5EC327``
======= ======================= ==============================================

The DQ column is ``{parity, data[63:32], parity, data[31:0]}`` in hexadecimal,
nine digits a chip, where each parity bit is the exclusive OR of its byte
(odd parity inverted). ``sram_bank`` checks the distinct-value and toggle
rules on these constants when it is elaborated.

Positions
^^^^^^^^^

A lane's capture position is one edge and one delay. The training numbers the
256 positions u = 0 to 255 in the order it visits them:

=========== ========= ============
u           Edge      Delay
=========== ========= ============
0 to 127    rising    u
128 to 255  falling   u − 128
=========== ========= ============

A higher delay samples earlier data, so the sample instant moves back in
time as u grows, and the positions form one period of the returned clock on a
ring. The rising flop at delay 127 meets the falling flop at delay 0 (the
low seam), and the falling flop at delay 127 meets the rising flop at delay 0
of the previous cycle (the high seam, where u wraps from 255 to 0 and the
lane latency steps by one). With a tap of τ and a returned clock high for H and
low for L = 6.25 ns − H at the capture flops, the delay span of 127τ overlaps
the low seam by 127τ − L and the high seam by 127τ − H, and a negative overlap
is a gap.

A seam could be placed exactly from a transition that both edges see inside
its overlap. A passing run that crosses a seam passes on both edges all
through that overlap, so it holds no such transition, and the training
cannot measure the seam that it needs. It therefore counts every seam that a
run crosses as the largest overlap that the assumed figures allow. With a
30 ps tap and a duty cycle of 45% or 55% the overlap is
127 − 2.8125 ns / 30 ps = 33.25 taps, and ``SEAM_TAPS`` = 35, so that the
first counted position after a seam lies at least one whole tap beyond the
last one before it. In counting terms, a run that comes across a seam (open
at u = 127 and passing at u = 128, or open at u = 255 and passing at u = 0)
keeps going through delays 0 to 34 of the next edge but gains no width
from them. A run that starts after a failing position counts them, because
at those instants the other edge failed too, so they repeat nothing that is
counted. A gap is taken as an overlap too. This never overstates a run, and
it keeps the chosen position at least half the counted width from both ends
of the eye (see Results). A transition inside a seam's overlap is seen on
both edges as two separate runs, and the longer one is taken whole.

Pass rule and sweep
^^^^^^^^^^^^^^^^^^^

The lane latency is the number of SRAM clock edges from the edge that loads
a read into the command register (edge 0 of the controller pipeline) to the
edge that loads its word into the capture FIFO output register. At a
position a lane passes when its nine bits of the FIFO output equal words 0,
1, 2 and 3 of the burst on four consecutive cycles, the first of them at a
lane latency of 6 to 13 after the first read of the burst. A value that is
not a whole burst in order at one such latency, including an unknown one,
fails. Each lane copies its nine bits of the FIFO output into a register of
the trainer, compares the copy with each word of the burst in a second
register step, then finds the four words on four successive cycles in a
chain of three flops (word 0 found, words 0 and 1 found, words 0 to 2
found), with no state fed back into the compares, so values on the bus
before the burst cannot hide it. The first word must come in the first
cycle of the window or later and the last in its last cycle or earlier;
the window has no gap, so the whole burst then lies in it. The lane keeps
the first burst that it finds and the cycle of its last word.

The bank visits the positions in order, all lanes at the same position, one
every 16 SRAM cycles. Counting the cycles of a position from 0, the reads
of addresses 0 to 3 enter the command register at the ends of cycles 1 to 4,
so a word at lane latency L is at the FIFO output in cycle L + 2, and each
lane looks for the burst in the FIFO output from cycle 8 to cycle 18, which
is cycle 2 of the next position. At the start of the next position every
``DELAYF`` steps by one (a ``MOVE`` pulse with ``DIRECTION`` 0), after the
last word has passed the capture flops and before the next burst reaches
them. Before u = 0 and u = 128 the bank loads
every ``DELAYF`` to 0 (``LOADN`` low) instead and sets the edge. The sweep
takes 4,096 SRAM cycles.

The bank counts the runs of passing positions of every lane as it goes, one
lane a cycle after each position, with the count state of the eight lanes in
distributed RAM. The width of a run is the number of its counted positions,
and its start is the first of those. A run that is open at u = 127 continues
at u = 128 across the low seam. A run that is open at u = 255 joins the run
that was open from u = 0, across the high seam, less that run's counted
positions below delay 35. The lane keeps its widest run, the first one on a
tie.

Centre and check read
^^^^^^^^^^^^^^^^^^^^^

For a widest run of width w that starts at position s on edge e and delay
d\ :sub:`s`, the lane takes c = floor(w / 2) counted positions after the start:

* delay d\ :sub:`s` + c on edge e if d\ :sub:`s` + c ≤ 127,
* otherwise delay 35 + (d\ :sub:`s` + c − 128) on the other edge, because
  a run that goes on to the other edge has come across a seam.

The bank then loads every ``DELAYF`` to 0, steps each lane to its own delay
(one ``MOVE`` pulse every two cycles, 127 at most), sets each lane's edge and
waits 16 cycles. It reads the burst once more, and each lane must pass at its
chosen position. The lane latency of that read is the lane's latency. Every
lane whose latency is one below the largest latency of the bank is marked
late and passes the alignment register, so that the whole word reaches the
FIFO output on one edge. The read delay training below then runs on the
aligned lanes.

A lane fails the training when

* its widest run is narrower than ``EYE_MIN_WIDTH`` = 60 taps (1.2 ns at the
  smallest tap of 20 ps, derived in External interface budgets, SRAM read with the returned
  clock),
  no passing position included,
* every position passes, so no edge of the eye is seen,
* it fails the check read, or
* its latency is more than one below the largest latency of the bank.

A bank with a failed lane sets ``train_failed``, shows every lane's result,
keeps CE# high and stays not ready, so ``sram_ready`` stays low, until the
next SRAM domain reset. A bank whose lanes all pass sets ``train_done`` and
goes on to the read delay training. The eye training takes about 4,500 SRAM
cycles (28 µs) from the start to the read delay training.

Results
^^^^^^^

Every counted position of a run lies at least one tap after the one counted
before it, so w taps of the smallest tap figure (20 ps) never exceed the
time over which the lane passes, whatever the tap and duty cycle within the
assumed figures. The chosen position lies at least floor(w / 2) counted
positions after the run's start and at least ceil(w / 2) − 1 before its end,
and every skipped position only adds to that distance. Its sample instant is therefore at least
(ceil(w / 2) − 1) × τ from either end of the lane's passing window. For taps
of 20, 25 and 30 ps and duty cycles of 45% and 55% this is the property that
the training guarantees, not a position at the exact middle of the eye.
At a tap of 20 ps every seam is a gap, and a chosen position in a run that
crosses a seam can lie up to (35 + gap) / 2 taps from the middle of the eye.

Training and resets
^^^^^^^^^^^^^^^^^^^

While a bank trains it is not ready, so ``sram_ready`` is low and no
processing port of the subsystem takes a transfer. The bank issues only its
training accesses, and CE# is high between them. An SRAM domain reset during
the training stops it at once. The reset clears every result and flag, holds
``LOADN`` low, so every ``DELAYF`` returns to 0, and sets every lane to the
falling edge and not late, the capture of release 1.1. When the reset ends
the training starts again from the beginning, with the quiet time and the
burst write. A processing domain reset does not reach the SRAM domain, so a
training in progress goes on. It clears the processing-domain copies of the
results, which are loaded again once the reset has ended and the bank has
finished. A request in the first cycle after either reset is refused, like
every request until ``sram_ready`` is high.

Read delay training
~~~~~~~~~~~~~~~~~~~

After every start the bank keeps CE# high for 16 cycles, so that nothing
issued before the start is still on the bus or in the capture path, and waits
for the capture FIFO to start. It then trains the eye (above) and measures its
read delay before it reports ready:

1. It writes the pattern, the burst's first word with every parity bit
   inverted, to address 0, so that no word written by a pass can match it.
2. It writes the burst's second word to address 1 on the next cycle. A
   released bus can keep the last level driven on it, and this write leaves
   a word other than the pattern there, so only the read can show the
   pattern.
3. It waits 16 cycles, because the capture path also sees both words while
   the FPGA drives them for the writes.
4. It reads address 0 and counts the cycles until the pattern reaches the
   capture register. The count sets the read delay (``read_delay``). A
   pattern that arrives too early or too late for a read delay of 0 to
   ``DELAY_MAX`` - 1, or not at all, starts the write again.

The training overwrites the first four words of each bank. An SRAM reset
voids both blocks in flight, and the next capture writes every word, so no
result depends on them.

=================== ========== ================================================
Module              Clock      Contents
=================== ========== ================================================
``sram_subsys``     both       queues, crossings, busy counters, reset view
``sram_sched``      processing pass and capture addresses, tags, read credits,
                               pass control, parity error counters
``sram_bank``       SRAM       queue heads, batching, command and data
                               pipeline, parity, read delay training,
                               processing-reset flush
``sram_eye``        SRAM       eye training sequencer, one burst check per
                               lane, a shared run count with its state in
                               distributed RAM, lane results
``sram_read_fifo``  returned,  capture FIFO, eight entries of distributed
                    SRAM       RAM in six groups
``sram_skid``       either     two-entry stream register
``sram_pins``       SRAM,      ``ODDRX1F``, ``OFS1P3BX``, ``BB`` and
                    returned   ``DELAYF`` cells, capture, select and
                               alignment flops
=================== ========== ================================================

Ports
-----

Ports follow the subsystem's fixed interface. Every processing-domain port
is a valid/ready stream or a pulse, as the specification's stream rules say.

========================= ====== ========== ====================================================
Port                      Dir    Clock      Use
========================= ====== ========== ====================================================
``cap_valid/ready``,      in     processing capture samples, written at ``{line, bitrev(q)}``
``cap_h/v/tag``
``cap_bank``,             in     processing bank and acceptance for each block tag, samples of a
``cap_accept``                              tag that is not accepted are taken and dropped
``cap_done``,             out    processing pulse when the ``eob`` line of an accepted block
``cap_done_block``                          is in its bank
``pass_start``,           in     processing starts pass ``pass_num`` (1, 2 or 3) of ``pass_block``
``pass_num/bank/block``,                    on ``pass_bank``, held while an aborted pass
``wrap_line``                               drains
``pass_abort``            in     processing stops the running pass
``pass_done``             out    processing pulse when a pass completes, never for an aborted pass
``sram_ready``            out    processing low from at most three clocks after the SRAM
                                            domain enters reset until both banks have
                                            trained, and until the reads of a
                                            processing reset have drained
``rd_valid/ready``,       out    processing pass read data and tags
``rd_h/v/tag``
``wr_valid/ready``,       in     processing pass write data in engine output order, ``wr_tag``
``wr_h/v/tag``                              is not used
``parity_errors``         out    processing saturating counts, bank A chip 0, A1, B0, B1
``bank_busy_cycles``      out    processing accesses per bank modulo 2\ :sup:`16`, since the
                                            SRAM reset
``lane_edge``             out    SRAM       [b][l] chosen edge of lane l of bank b (A is 0), 1 rising
``lane_delay``            out    SRAM       [b][l] chosen ``DELAYF`` setting, 7 bits
``lane_width``            out    SRAM       [b][l] width of the widest run in taps, 8 bits
``lane_latency``          out    SRAM       [b][l] lane latency of the check read, 4 bits
``lane_late``             out    SRAM       [b][l] lane passes the alignment register
``lane_failed``           out    SRAM       [b][l] lane failed the training
``train_done``            out    SRAM       [b] eye training ended with every lane passing
``train_failed``          out    SRAM       [b] eye training ended with a failed lane
``lane_*_proc``           out    processing copies of the six lane ports above, each lane's
                                            taken from a handshake after the training, 0 until
                                            then and while the bank has not finished
``lane_valid_proc``       out    processing [b][l] lane l's copy has been taken
``train_*_proc``          out    processing ``train_done`` and ``train_failed`` through ``sync_bit``
``sa_clk_ret``,           in     returned   chip 0 clock of each bank returned from the board,
``sb_clk_ret``                              on a PCLK input
``sa_*``, ``sb_*``        pins   SRAM       bank A and bank B buses
========================= ====== ========== ====================================================

On each bus ``dq[35:0]`` is chip 0 and ``dq[71:36]`` chip 1, each
``{parity[3:0], re, im}``, and ``clk[c]`` is the clock of chip ``c``.

===================== ======= ==========================================================
Parameter             Default Meaning
===================== ======= ==========================================================
``RANGE_LOG2``        11      log2 samples per line
``AZ_LOG2``           10      log2 lines per block
``QUEUE_LOG2``        5       log2 depth of each read and write command queue
``RETURN_LOG2``       6       log2 depth of each read data queue, which is also the
                              number of read credits
``RUN_LEN``           16      accesses before the bus may turn with work waiting
``DELAY_MAX``         16      longest read delay that training accepts, also the
                              idle time before and after the training write
``TURN_IDLE``         1       idle cycle at every change of direction, 0 only for
                              parts and boards that allow back-to-back turns
``SEAM_TAPS``         35      delays after a crossed seam that add no run width
``EYE_MIN_WIDTH``     60      least width of a lane's widest run, in taps
===================== ======= ==========================================================

Pass orders
-----------

The address is ``line * N_R + sample``, zero-extended to 21 bits. Counters run
in increasing order over every column or row.

====== =============================== ============================ ===============
Pass   Read, outer then inner          Write of output position q   ``rd_tag.line``
====== =============================== ============================ ===============
1      sample r, line q                line ``bitrev(q)``, sample r r
2      line a, sample q                line a, sample q             a
3      sample p, line                  none                         p
       ``(wrap_line + q) mod N_A``
====== =============================== ============================ ===============

``rd_tag`` has ``sol`` and ``eol`` on the first and last sample of each line,
``sob`` and ``eob`` on the first and last line of the pass, and
``block = pass_block``.

Controller pipeline
-------------------

Cycle 0 is the edge that loads the command register. The chip edge falls half
a cycle after each internal edge because its clock is inverted. The read
edges after 2.5 depend on the board, on each lane's trained position and on
the synchronizer, and the figures are those of the unit testbench after a
normal start with a 2.0 ns insertion delay, where every lane trains to the
rising edge (lane latency 9, ``read_delay`` = 9).

===== ======================================================================
Edge  Event
===== ======================================================================
−1    choice of the next access registered
0     command register loaded, queue head popped
1     address, CE# and WE# in the output stage
2     address, CE# and WE# in the I/O registers, write data with parity in
      the controller
2.5   chip latches the address
3     write data and output enable in the output stage
3.5   chip drives the read data, valid ``t_CO`` later
4     write data and output enable in the I/O registers, marked write done,
      chip samples the write data at 4.5
4.9   capture flop, rising edge of the returned clock
5.4   select register, the next falling edge
6.4   capture FIFO entry written, from the select register (from the
      alignment register one edge later for a late lane)
9     capture FIFO output register
10    fabric capture register
11    parity checked per byte lane
12    read data and error flags written into the read data queue
===== ======================================================================

The marked write of a pass or a capture block signals done when its data
enters the I/O registers (edge 4). Every earlier write of that queue is ahead
of it on the bus, so ``pass_done`` and ``cap_done`` follow only after every
write is in the bank.

Read credits
~~~~~~~~~~~~

The scheduler holds one credit per read data queue entry (64). A read command
takes a credit and the credit returns when its data leaves the queue. The SRAM
side never waits for space, because with every credit held the queue can hold
every read in flight. A credit freed by the engine reaches the queue's write
side through two SRAM-clock synchronizer flops, while a read issued against
it first crosses the command queue (two flops and the output register) and
then the eleven or more edges above, so the space is always seen first. The testbench
asserts that the queue is never full when data arrives.

Bus efficiency
~~~~~~~~~~~~~~

With both queues backed up the bus carries runs of 16 reads and 16 writes
with one idle cycle after each, 32 accesses in 34 cycles (94%). The measured
efficiency over whole passes, from the first to the last access on the bank,
with 20% random stalls on every engine stream, is below.

=========================== =================== ====================
Pass                        Accesses / cycles   Bus efficiency
=========================== =================== ====================
Pass 1, reduced size        16,384 / 17,509     93.6%
Pass 2, reduced size        16,384 / 17,624     93.0%
Pass 1, full size           4,194,304 /         94.1%
                            4,458,310
Pass 2, full size           4,194,304 /         94.0%
                            4,460,331
=========================== =================== ====================

The figures come from ``FULL_BLOCK=1 tests/unit/sram/run`` on commit
6b2dee5. The full-size pass 1 runs while the other bank captures a whole
block. On commit 94164eb, with the read data one edge earlier, the figures
were 93.5%, 92.9%, 94.1% and 94.0%, and before the returned clock the
full-size figures were 94.1% and 94.0% as well. The training, the longer
read delay and the parity step cost nothing here, because the read credits
(64) cover far more than the eleven cycles of the read path.

Pass control and resets
-----------------------

A pass completes when the engines have taken every read and, for passes 1
and 2, when the marked last write has signalled done. ``pass_abort`` stops
the read commands, drops the engine writes and the read data of the pass, and
waits until every credit has returned and any marked write has signalled. A
``pass_start`` that arrives meanwhile is held and begins when the drain ends.
Writes already queued still reach the bank, ahead of any later write to it,
so only a read of the voided block could see them.

A reset of the SRAM domain alone clears every queue of both banks, because
either side's reset clears an ``async_fifo``, and the write slices drop what
they hold while the domain is down. The capture, write and read ports close
at once, through a ``reset_sync`` that the banks' ready flops set, so no port
takes a transfer in the reset. A transfer that the closing meets at an edge
can be seen by one side only, and it belongs to a block that the reset
voids. ``sram_ready`` and the scheduler's state follow the banks' ready
flops through one ``sync_bit`` each and one flop, so every flop that uses the
level sees it change on the same edge, up to three processing clocks after
the reset starts. The running pass then stops without ``pass_done``, and
the capture port, the write port and the read port accept nothing until
``sram_ready`` is high again. The forwarded clocks run through the reset,
so the chips finish the accesses they latched before it. The two accesses
already in the output stages still reach the pins in the first two cycles
of the reset, and from the second edge CE# and WE# are high and the DQ pins
released. A write among them stores whatever is on the bus, in a block that
the reset voids.

After the reset each bank keeps CE# high for 16 more cycles, trains its eye
and then its read delay (about 4,550 SRAM cycles, 28 µs, in all), and
``sram_ready`` rises when both banks are ready. The first cycle with ``sram_ready`` high accepts a
capture sample and a ``pass_start``. The sequencer voids both blocks in
flight.

A reset of the processing domain alone clears the command and read data
queues, because either side's reset clears them, and each bank sees it
through its own synchronizer (``flush``). The bank then empties its queue
heads, issues nothing more, and drops the read data and the done marks of
every access issued before. It reports ready again only when no read and no
marked write of the stopped pass is in flight, so ``sram_ready`` stays low
for up to 20 SRAM cycles after the processing reset ends. Writes already on
their way to the pins still reach the bank, and because a processing reset
voids both blocks in flight, they only change words of voided blocks.

Clock crossings
~~~~~~~~~~~~~~~

==================================== ======================================
Crossing                             Method
==================================== ======================================
read and write command queues         ``async_fifo``, processing to SRAM
read data queues                      ``async_fifo``, SRAM to processing
marked write done, two per bank       ``sync_pulse``
access count, per bank                16-bit Gray count, ``sync_bit``
bank ready, per bank                  ``sync_bit``, one flop, then one
                                      ``sram_down`` flop for every use
SRAM reset into the port gates        ``reset_sync``, set from the banks'
                                      ready flops
processing reset into each bank       ``reset_sync``
read data, returned to SRAM clock     capture FIFO, written and read every
                                      cycle two to four entries apart
capture FIFO start, per bank          ``sync_bit``, one flop
lane edge and late flags, SRAM to     ``sync_bit`` per lane and flag, changed
returned clock                        only while the bank trains
lane results, SRAM to processing      toggle handshake per lane, request
                                      and acknowledge through ``sync_bit``,
                                      the result word held while it crosses
training ended flags                  ``sync_bit``
bank reset into the returned clock    two flops on the falling edge
==================================== ======================================

The capture FIFO's data crossing has no handshake, so its timing rests on
the read offset. Take W\ :sub:`0` as the falling edge of the returned clock
that sets ``running``. On that edge every group writes entry 0 and starts its
write pointer, so entry e is written on W\ :sub:`e` = W\ :sub:`0` + eT, with
T = 6.25 ns for both clocks. Take s\ :sub:`0` as the SRAM clock edge on which
the first stage of ``u_running`` takes the new value. The second stage follows
on s\ :sub:`1`, the start copies on s\ :sub:`2`, and from then on the output
register loads entry e on s\ :sub:`e+2`. Every entry is therefore read

   s\ :sub:`0` − W\ :sub:`0` + 2T

after it is written, the same for every entry until the next start.
s\ :sub:`0` comes after W\ :sub:`0`, because ``running`` changes at least
0.33 ns (its fastest clock-to-out) after W\ :sub:`0` and the first stage needs
its input held for only 0.23 ns, and it comes within about two periods, one
more if the first stage resolves late. The minimum write-to-read interval is
therefore 2T = 12.5 ns, from the returned clock edge at the RAM to the SRAM
clock edge at the output register, with the skew within each clock left out.
The word loaded on s\ :sub:`2` comes from the read pointer held at 1 and is
read only T + s\ :sub:`0` − W\ :sub:`0` after its write, but the bank reads no
data until it trains, at least 16 cycles after the start. An entry is
rewritten 8T after it is written, at least four periods after it is read, so
its old contents need no bound. ``tests/unit/cdc/read_offset_tb.sv`` checks
the offset in simulation for SRAM clock phases from 0.05 to 6.2 ns and for a
late start, and ``flow/cdc_routed.py`` holds the write side, the RAM's
write-to-read delay and the read path of every group to these 12.5 ns
(Resources and timing).

I/O timing at 160 MHz
---------------------

Every figure marked (a) is assumed and must be replaced by the SRAM and
LFE5U-85F data sheet values, the board's trace report or the routed design
before sign-off. The period T is 6.25 ns.

========================================================== ========= =========
Figure                                                     Min (ns)  Max (ns)
========================================================== ========= =========
FPGA clock to pad, I/O register (a)                        2.5       4.5
Skew between output pins of one bank (a)                             0.4
Trace delay, each direction (a)                            0.5       0.5
Trace mismatch within one bus and its returned clock (a)             0.1
SRAM input setup / hold (a)                                1.4 / 0.4
SRAM clock to data valid, t_CO (a)                                   3.0
SRAM output hold, t_DOH (a)                                1.0
Fabric flop setup / hold (a)                               0.3 / 0.3
Pad to capture flop after the input buffer, t_PAD, routed  0.35      0.75
Returned clock insertion after the input buffer, t_INS (a) 1.5       2.5
========================================================== ========= =========

Both t_PAD and t_INS are counted from the output of the pad's input buffer.
The data pins and the returned clocks are all LVCMOS25, whose buffer takes
0.83 to 0.88 ns in the Trellis speed grade 8 tables, so it drops out of the
read budget. t_PAD is nextpnr's routed delay from that buffer to each capture
flop, over both banks of the pinned run on seeds 1 and 2 at commit 8930135
(see Reads). The eighth full-design run, placed before that change, routed
up to 1.33 ns. Of t_INS, nextpnr routes the path from the clock pad to its global
buffer (0.25 ns) and the leaf from the row buffer to the flop (0.12 to
0.13 ns), the same on every seed. The global buffer, the spine and the row
buffers have no delay in nextpnr's model, so t_INS stays assumed as a whole.

Writes
~~~~~~

Clock and data leave through the same kind of I/O register, so only their
skew counts, and the inverted clock puts the chip edge half a period after
the data changes. Setup margin is 3.125 − 0.4 − 0.1 − 1.4 = 1.2 ns and hold
margin 3.125 − 0.4 − 0.1 − 0.4 = 2.2 ns, for address, control and write data
alike.

Reads
~~~~~

Since the read eye training, each byte lane finds its own capture position,
so neither t_INS nor t_PAD nor the skew between the forwarded clocks limits
the reads any more. The read budget on the trained eye is in External
interface budgets (SRAM read with the returned clock), with its assumed
``DELAYF`` step, duty cycle and drift figures. The analysis below is that of
release 1.1, which captured every pin on the falling edge at a fixed point,
and its figures are kept because they explain the capture placement that is
still used.

The returned clock travels from chip 0 to the FPGA on a trace matched to the
data traces, so the FPGA output delay and both trace delays drop out of the
read budget. Take R as the time the returned clock's rising edge for chip
edge k reaches its pad. The data driven after that chip edge is valid at the
pads from R + t_CO + 0.1 until R + T + t_DOH − 0.1, and the capture flop
samples it at R + T/2 + d, where d = t_INS − t_PAD is the returned clock's
lead over the data inside the FPGA.

* Setup margin is T/2 + d − t_CO − 0.1 − 0.3 = d − 0.275 ns.
* Hold margin is T/2 + t_DOH − 0.1 − 0.3 − d = 3.725 − d ns.

Any d from 0.275 to 3.725 ns closes, a window of 3.45 ns. Chip 1 is clocked
by the other forwarded clock, whose pin can lead or lag chip 0's by the 0.4 ns
output skew of one bank, while its data is still captured on chip 0's
returned clock. Its window therefore shrinks by 0.4 ns at each end, to d from
0.675 to 3.325 ns. With t_INS assumed, d lies between 1.5 − t_PAD,max and
2.5 − t_PAD,min.

The limit on t_PAD therefore follows from the least t_INS. Chip 0 closes
setup for t_PAD up to 1.5 − 0.275 = 1.225 ns and chip 1 up to
1.5 − 0.675 = 0.825 ns. Hold closes for any t_PAD,min above zero.

On the eighth full-design run (netlist of commit 44dcd76, ``make signoff``,
``cdc_routed.txt``) chip 1 missed setup on every seed. The worse bank of each
chip gave the figures below, with the margins that follow from the assumed
t_INS.

====== ============= ============= ============= =============
Seed   t_PAD chip 0  t_PAD chip 1  Setup, chip   Hold, chip
       (ns)          (ns)          0 / 1 (ns)    0 / 1 (ns)
====== ============= ============= ============= =============
1      0.58 to 1.01  0.35 to 1.08  +0.21 / −0.26 +1.80 / +1.17
2      0.53 to 1.07  0.35 to 1.30  +0.15 / −0.48 +1.75 / +1.17
3      0.35 to 0.98  0.35 to 1.33  +0.25 / −0.51 +1.57 / +1.17
4      0.53 to 1.01  0.35 to 1.17  +0.21 / −0.35 +1.75 / +1.17
====== ============= ============= ============= =============

Two things made these routes long. First, the flop nearest a pad by tile
distance is often not one that the pad's input wire reaches directly. The
four pads of a left or right I/O site enter the fabric on different rows and
the top pads two rows down, so ``X0/Y44/PIOD`` reaches a flop in
``X3/Y45`` in 0.714 ns but the nearest one, in ``X2/Y44``, in 0.803 ns at
best. The old binding put all four pads of a site into the tile of the pad's
own row, where they competed for its inputs. Second, nothing times a route
from a pad to its capture flop, so the router lengthens it freely. With the
shortest-route binding alone, the pad ``X6/Y0/PIOA`` routed 0.972 ns to a flop
it reaches in 0.729 ns.

Since commit 8930135 both are fixed, and every pad's shortest route is at
most 0.729 ns (top pads) on the graph. The limit that ``place_capture.py``
applies is set by ``CAPTURE_ROUTE_MAX_NS``, and at 0.7 ns the script stops
on bank A's ``g_dq[9]``, a top pad. ``tests/unit/sram/capture_pads.py``
runs after routing in ``PINS=1 tests/unit/sram/ooc``. At release 1.1 it
failed the run if the slowest flop of a chip exceeded its limit. Since the
read eye training it lists both capture flops of every DQ pin with the
routing walk of ``flow/cdc_routed.py`` and fails the run if a byte lane's
spread, from its fastest route on the fast corner to its slowest on the
slow corner, exceeds 0.64 ns (External interface budgets, SRAM read with the
returned clock). On the pinned run of the subsystem (``PARTS=0 PINS=1``,
seed 1, the eye RTL before the centring register step) every lane's spread
lay between 0.133 and 0.387 ns, and with ``CAPTURE_SPREAD_LIMIT_NS=0.2`` the
same run failed on nine lanes. The table gives the
slowest flop of each bank and chip on the pinned run. The first rows come
from commit 8745ea9 with only the measurement added, and the
``ROUTE_CAPTURE=0`` row (commit 8930135) binds the flops by the new rule but
leaves their routes to the router.

========================== ==== ======= ======= ======= ======= ========
Run, ``PARTS=0 PINS=1``    Seed A, chip A, chip B, chip B, chip Result
                                0 (ns)  1 (ns)  0 (ns)  1 (ns)
========================== ==== ======= ======= ======= ======= ========
commit 8745ea9             1    0.999   1.178   0.834   0.941   fails
commit 8745ea9             2    0.926   1.164   0.977   0.925   fails
``ROUTE_CAPTURE=0``        1    0.972   0.858   0.972   0.786   fails
commit 8930135             1    0.747   0.721   0.747   0.722   passes
commit 8930135             2    0.747   0.721   0.747   0.722   passes
========================== ==== ======= ======= ======= ======= ========

The fastest flop of every chip stays at 0.35 ns (0.62 ns on bank B chip 0)
on the fast corner. At commit 8930135 the read setup margin is then +0.48 ns
on chip 0 and +0.10 ns on chip 1 on both seeds, and hold +1.57 and +1.17 ns.
The ninth full-design run (netlist of commit f84bdae, flow of commit
1c285b7, ``runs/pnr-09-full-design.md``) routed the same figures on all four
seeds, 0.349 to 0.747 ns on chip 0 and 0.349 to 0.722 ns on chip 1 in
``cdc_routed.txt``, because the routes are locked. Chip 1's 0.10 ns still rests on the assumed t_INS of 1.5 ns and the
assumed 0.4 ns skew between the forwarded clocks. If the real insertion
delay is shorter than 1.4 ns, chip 1 needs one of these:

* A second returned clock per bank, from chip 1's clock trace, for chip 1's
  capture flops. Its window then loses the skew term at both ends and the
  t_PAD limit rises to 1.225 ns, as for chip 0, but it needs one more
  ``PCLKT`` pin per bank and a board trace.
* A ``DELAYG`` on the returned clock input, which moves the capture point
  later and trades chip 1's hold margin (1.17 ns) for setup. Whether the
  delayed clock still reaches its global buffer on the dedicated path is not
  checked, and a fabric route there would add delay of its own.
* A smaller skew figure between the two forwarded clocks of a bank, from
  the data sheet. Each 0.1 ns less gives chip 1 0.1 ns of setup margin.

A ``DELAYG`` on the data pins only helps hold, which has margin already, and
capture on the rising edge costs T/2 on the hold side.

The capture FIFO adds no budget of its own. The capture flop feeds the
distributed RAM one returned cycle later, a path that nextpnr times in the
returned clock domain, and the RAM is read at least 12.5 ns after it is
written, which the routed clock-crossing check bounds (Clock crossings).

Bank pipeline model
-------------------

``formal/bank_pipeline.m`` is a Murphi model of one bank controller, cycle by
cycle. Run it with ``make -C formal bank_pipeline`` (rumur, two threads). It
holds a block of 2 lines of 2 samples, the smallest at which a pass reads one
line while the previous line's writes are queued, and a second size of 2
lines of 4 samples with three-entry queues. It contains the read and write
command queues, the batching state with ``RUN_LEN`` of 2, the I/O register,
the chip's latch and data slot, a data bus that keeps the last level driven
on it while released, a capture path that sees every bus cycle and is one
cycle longer after a late start, the controller's read flags beside it, the
read delay training with both its writes, the processing-reset flush, the
read data queue with its credits, a one-line engine that writes a line only
after it has read all of it, the pass barrier and an abort at any cycle.
Every rule firing is one SRAM clock with free stalls on the scheduler, the
engine input and the engine output, and with an SRAM domain reset (its
capture path choosing its length again) or a processing reset at any cycle.
Both resets restart the block with a capture over whatever the stopped pass
left.

It checks that:

* the FPGA and a chip never drive the data bus in adjacent slots without an
  idle slot (ownership),
* every read returns the value of the previous pass, from a cycle that was a
  read of the expected address, and every write lands on an address that
  holds the previous pass's value (data),
* read data reaches the engine in read order, and a pass ends with every
  queue empty and every credit back (order),
* the read data queue never overflows,
* the read delay training finds the pattern in its window at the first read
  after every start, so the bank is ready a fixed time after it (training),
* a pass can always end from every reachable state (liveness, which also
  catches deadlock and a training that never ends).

It leaves out the clock crossings other than the capture path's length (a
push becomes visible one cycle later and the stalls cover any rate), the
capture stream into the other bank, parity, the eye training and more than
one bank. An SRAM reset lasts one cycle in the model, the shortest case, and
the training counts are scaled to the model's two-cycle capture path. The
model compares the pattern as it leaves the capture path, so the register
steps of the RTL's compare and the matching offset of its training counts are
not in it.

====================== ===================== ========================== =========
Size                   States                Rules fired                Time
====================== ===================== ========================== =========
2 lines of 2 samples   34,578                3,319,488                  18 s
2 lines of 4 samples   250,419               24,040,224                 159 s
====================== ===================== ========================== =========

The times are from ``make -C formal bank_pipeline`` on a shared, loaded
machine with two checker threads. The larger size takes more than half of the
five-minute limit, so a model that grows further must be cut down first.

``make -C formal bank_pipeline_planted`` plants nine faults and requires a
counterexample for each.

============================ ================================ =============================
Planted fault                Counterexample                   Decision and test
============================ ================================ =============================
no idle cycle at a turn      FPGA and chip drive adjacent     one idle cycle each way,
                             slots                            ``plant_turnaround``
no read credits              read data queue overflow         credits equal queue depth,
                                                              queue-full assertion
turn only after a full run   deadlock at the end of a pass    also turn when the current
                             with fewer than ``RUN_LEN``      queue is empty, slow-write
                             writes left                      pass in the testbench
pass ends when the last      next pass reads before writes    mark the last write and wait
write is queued              land                             for its done, ``plant_early``
drain ends before every      aborted read data reaches the    drain waits for every credit,
credit returns               next pass                        held start in the testbench
fixed read delay             after a late start the engine    train after every start,
                             takes a cycle that is not a      ``plant_latency``
                             read
short training gap           training sees the write's own    wait 16 cycles after the
                             pattern and never ends           training writes, every start
                                                              in the testbench trains
no second training write     training sees the pattern held   write the burst's second
                             on the released bus and never    word before the read, bus
                             ends                             keeper runs in the testbench
no processing-reset flush    a read or marked write of the    flush until none is in
                             stopped pass reaches the next    flight, ``plant_flush``
============================ ================================ =============================

Writing the model settled three points of the design. A marked write of the
stopped pass that is still in the pin pipeline at a processing reset signalled
done to the capture that followed, so the flush drops marks as well as reads
and waits for both. The training must wait after its write, because the
capture path sees every bus cycle, including the FPGA's own write. A quiet
time after a start shorter than the capture path was not found to be a fault
in the model, because the training's own wait covers it. The RTL keeps 16
cycles anyway so that CE# stays high longer than the chip pipeline and a
turnaround after every reset.

Verification
------------

The SRAM model drives read data only inside its valid window at the
capture flop and unknown data outside it, and the testbench sets each bank's
returned-clock insertion delay, chip 1's skew, the ``DELAYF`` tap and the
returned clock's duty cycle (``units/testbench.rst``, SRAM model and returned
clocks). The read eye training is tested at ten points of the grid in
``tests/unit/sram/run``, with an SRAM reset and a processing reset in
mid-training, three trainings that find no eye, and the capture of release
1.1, which must fail its data at an insertion delay of 1.0 ns. ``make eye``
runs the whole grid of 480 points (``runs/eye-grid.md``). The runs and
figures below this paragraph predate the training.

``tests/unit/sram/run`` lints the RTL, tests the ``IDDRX1F``, ``DELAYF`` and
``OFS1P3BX`` models, runs the bank pipeline model and its planted faults, and
runs the testbench with four ``sram_model`` chips at the reduced size (64
lines of 128 samples) and at 16 lines of 32 samples. The testbench captures a
block with a rejected block tag ahead of it, runs pass 1 while the other bank
captures, runs passes 2 and 3 with 20% stalls on every engine stream, plants
one parity error, runs a pass with slow writes, and aborts a pass and starts
the next one during the drain. It then runs the reset cases:

* an SRAM domain reset in mid-pass with a capture running, after which the
  capture FIFO start resolves a cycle late (``late_resolution``, a
  testbench knob in ``sram_read_fifo``). Both banks must train one cycle
  more, and a capture sample and a ``pass_start`` held into the first ready
  cycle must be accepted and work,
* a 40 ns processing reset just after a read command is issued in pass 1,
  then pass 3 started in the first ready cycle, which must read no stale
  word,
* a processing reset while the marked last write of pass 2 is in the bank's
  pipeline, after which no ``pass_done`` may come and the next pass 2 must
  leave the bank right at its ``pass_done``,
* a one-cycle SRAM reset while a read is on the bus, then a capture write
  in the first ready cycle. The bus must stay idle for at least three cycles
  from the last read to the first access, and the read delays must return
  to their power-up figures,
* in a run of its own (``+retrain``, 16 lines of 32 samples), an SRAM reset
  after which one data bit of bank A's stored training pattern is turned
  before the training read. Bank A must write and read the pattern twice
  and bank B once before ``sram_ready`` rises, both read delays must equal
  their power-up figures, and a capture sample held into the first ready
  cycle and passes 2 and 3 on bank A must then work.

It compares the bank contents with a reference at every ``pass_done`` and
checks every read word and tag, the turnaround and contention on the bus,
and that no port takes a transfer while either domain is in reset.
``FULL=1`` adds a run at full size (1,024 lines of 2,048 samples) that
captures the first and last lines and reads three columns from a wrap line
near the end, over the whole 21-bit address, and ``FULL_BLOCK=1`` runs the
capture and passes 1 to 3 of a whole full-size block. Planted faults
(``+plant=`` and wrong parameters) must each fail a check. ``latency``
forces bank B's read delay back to its power-up figure after the late start,
``flush`` holds both banks' ``flush`` input low, and ``retrain`` leaves the
training pattern intact, so bank A trains only once.

=============================================== ============= ===========
Run (commit 6b2dee5)                            Checks        Wall time
=============================================== ============= ===========
``FULL_BLOCK=1 tests/unit/sram/run``, in all    178 passed    41 min
default part, of which                          159 passed    12 min
full-size block, of which                       19 passed     28 min

``make model``, both models                     no error      4 min
=============================================== ============= ===========

The wall times are from a shared machine under heavy load. None of the
178 checks failed, each of the ten planted faults failed a check, and the
trained read delays stayed at 8 after power-up and 9 after the late start.
The same run on commit 94164eb also passed 178 checks. ``make model``
found no error in the block protocol model (2,122,843 states) or in the
bank pipeline model at either size (27,181 and 199,476 states). The model
is unchanged, because the bank makes the same accesses on the same cycles
and only its read data reaches the queue one edge later, which the credits
cover. The top-level scenarios that work the SRAM subsystem hardest,
``tests/top/run basic sram_parity resets_sram reset_proc_reads`` on the same
commit, passed 97 checks (25, 23, 23 and 26) with none failed. ``tests/unit/cdc/run``
passed 46 checks. With no full-size netlist in its build folder it checked
``focuser_top`` at the reduced size, where all 93 crossings are
synchronized, so the full-size crossing list was not checked again.

After the pattern compare step of commit e30cbab (Resources and timing),
``FULL_BLOCK=1 tests/unit/sram/run`` passed 178 checks with none failed
(159 in the default part and 19 in the full-size block, 38 min in all),
every planted fault was caught, and the trained read delays were again 8
after power-up and 9 after the late start. ``make model`` found no error,
with the same state counts as above, because the model does not contain
the compare. ``tests/top/run resets_sram reset_proc_reads basic`` passed 74
checks (23, 26 and 25) with none failed. ``sram_parity`` and
``tests/unit/cdc/run`` were not run on that commit. A copy of the bank with
the read delay still taken as the count less 3 trains 9 after power-up, and
the tiny-size testbench (``+seed=2``) fails 14 of its 68 checks on read data
and parity, so the count offset is covered. That copy is not kept as a
planted fault.

The netlist smoke test (``make netlist``, ``runs/netlist-smoke.md``) checks
the bus after configuration on the synthesized reduced netlist. Every flop
starts at its ``REGSET`` value, as the device loads it, and the testbench
forces none. A bank's first access is the first time its CE# pin is low.
From time 0 until then CE# and WE# must be high and the ``T`` input of each of
its 72 DQ pads must be 1, and the first access must be the training write to
address 0. ``+plant=enable_init`` starts one DQ enable output stage flop of
bank B at 0 and must fail the check.

=================================== ====================================
Run (commit 6568116)                Result
=================================== ====================================
first access, bank A and bank B     10,367.5 ns, after 1,636 SRAM clocks
CE#, WE# and DQ pads until then     inactive in both banks
``+plant=enable_init``              DQ 0 of bank B driven at 142.5 ns
=================================== ====================================

The chip model (``sim/sram_model.sv``) latches commands on its clock, commits
a write with the data two edges later, and drives read data from ``T_CO``
after the next edge until ``T_DOH`` after the one after, with garbage in
between. It returns its clock (``clk_ret``) and drives the bus ``BOARD_DELAY``
later, as seen at the FPGA pins. The testbench uses 3.0 ns, 1.0 ns and
0.5 ns, delays each forwarded clock by 0.5 ns and each returned clock by a
further 1.2 ns, a stand-in for d in the read budget. Chip 0's model of each
bank drives the returned clock.

Resources and timing
--------------------

``tests/unit/sram/ooc`` synthesizes each part with ``synth_ecp5 -nowidelut``
and places and routes it out of context (``--placer static``, one thread,
two runs at a time). The SRAM side, including the returned clocks, is
constrained at 213 MHz, a third above 160 MHz, and the processing side at
133 MHz, a third above 100 MHz. Like ``flow/synth.tcl``, the script keeps
every flop behind a kept wire as a cell of its own, so the copied enable,
reset and pointer flops stay apart. The figures below come from
``tests/unit/sram/ooc`` on commit 5f41ca8 with the read and write queues
built with ``LATE_LEVELS``, except the bank row, which comes from commit
6b2dee5 (258.5 MHz, 323 LUT4 and 740 FF on commit 5f41ca8). The other parts
give the same figures on commit 6b2dee5. The bank has more flops than
before because its 72 DQ enable copies are kept in this run too, and
because of the parity step and the other registers below.

================= ============================================ ====== ===== ====== ====
Part              Fmax, MHz                                    LUT4   FF    DP16KD MULT
================= ============================================ ====== ===== ====== ====
``sram_bank``     307.4 (SRAM)                                 343    848    0      0
``sram_sched``    184.1 (processing)                           844    333    0      0
capture FIFO      699.3 (returned), 451.9 (SRAM)               152    126    0      0
read queue        337.7 (SRAM), 318.9 (processing)             204    120    0      0
write queue       292.4 (SRAM), 293.6 (processing)             462    186    0      0
read data queue   286.1 (SRAM), 331.6 (processing)             114    87     2      0
================= ============================================ ====== ===== ====== ====

The queues use ``async_fifo`` with ``FAST_FLAGS`` set, which keeps each
pointer's successor in a register so that no adder sits in front of the full
or empty flag. Without it the read and write queues reached 201 and 213 MHz
on the SRAM side and the read data queue 195 MHz. The option leaves every
cycle unchanged, and the testbench gives the same access counts with and
without it.

The read and write command queues also set ``LATE_LEVELS``.
Their ``rd_level`` is then a register loaded with the level for the state
after the edge, from a write pointer decoded one edge earlier, so the Gray
decode and the subtraction take a cycle each. Because the write pointer only
grows, the older copy can understate the data held but never overstate it,
and ``wr_level`` likewise can overstate the fill but never the free space.
The bank compares the levels in one more register, so its run-length check
sees a queue two edges late. The levels only choose when to turn, and every
access still needs a valid head, so a late level can cost a turn but never
issue a wrong access. ``tests/unit/common/run`` asserts both bounds on every
clock of a random run and requires the levels to settle on the words held
once traffic stops. The option moves only the turns, and the reduced-size
bus efficiency stays at 93.5% and 93.0% in passes 1 and 2.

The ``PINS=1`` run places the whole subsystem with both buses and both
returned clocks on their pins from ``constraints/focuser.lpf``, its
processing ports driven by a shift register, and the capture, output stage
and capture FIFO output flops locked by ``place_capture.py``. The internal
clocks, reset and probe take free sites. ``SEED`` sets nextpnr's seed (1 by
default). Every SRAM pin packs into IOLOGIC (124 IOLOGIC, 72 SIOLOGIC), and
all 144 capture flops are locked where their pads reach them soonest,
with their routes (see Reads).

========================================= ======= ========== ========== ==========
Run on the pins, MHz                      SRAM    processing returned A returned B
========================================= ======= ========== ========== ==========
commit 94164eb                            222.4   157.4      306.8      304.3
commit 20f74e0, flops merged              131.7   158.7      284.0      342.8
commit 20f74e0 RTL, flops kept            219.8   154.5      300.3      322.3
commit 20f74e0 RTL, flops kept, seed 1    204.8   153.2      316.6      348.3
commit 5f41ca8, nextpnr's own seed        205.3   162.0      371.8      420.2
commit 5f41ca8 with fb92b49, seed 1       203.2   156.0      412.4      354.5
commit 44dcd76 RTL, seed 1                223.7   151.9      411.5      412.9
commit 44dcd76 RTL, seed 2                205.7   156.7      351.3      382.9
commit 6b2dee5, seed 1                    228.7   160.6      340.7      414.8
commit 6b2dee5, seed 2                    244.0   159.2      290.3      412.9
commit 6b2dee5, seed 3                    243.1   160.7      296.0      424.3
commit 8930135, seed 1                    231.9   156.6      292.7      410.7
commit 8930135, seed 2                    226.7   160.3      364.0      412.4
commit e30cbab, seed 1                    219.2   152.2      334.6      346.0
commit e30cbab, seed 2                    220.6   157.2      255.8      382.9
commit e30cbab, seed 3                    222.4   155.7      318.1      407.5
========================================= ======= ========== ========== ==========

Up to commit 20f74e0 the run did not keep the copied flops, so synthesis
folded the 72 DQ enable flops of each bank into one, and the worst path
was that flop's 7.1 ns route to ``g_dq[68]`` across the whole pin run. With
the copies kept and the returned clocks on their planned sites, the same RTL
reaches 219.8 MHz with nextpnr's own seed, limited by the bank's choice
logic (a queue head's ``move`` through the turn to a run-count enable, five
LUTs and 4.55 ns), and 204.8 MHz on seed 1, limited by the read queue's
level (the synchronized write pointer through the Gray decode, the
subtraction and the compare into ``read_enough``, 4.88 ns). With
``LATE_LEVELS`` that path is gone from both runs after the change.

The capture FIFO pointer groups shorten the worst returned-clock paths
from 3.3 ns (a capture flop to the far RAM, bank A) and 3.1 ns (the write
pointer to the RAM, bank B) to 2.4 and 2.8 ns on seed 1, now the release
copies of the group resets. The
SRAM clock is still limited by control logic inside the bank, not by the pin
run: the turn logic again (4.87 ns) with nextpnr's own seed, and a
controller flop through five LUTs into the read data queue's registered
full flag (4.92 ns) on seed 1. Between seeds the SRAM clock moves by more
than the changes here gain, so these runs neither meet nor clearly miss the
213 MHz margin.

Commit 44dcd76 gives each DQ enable group and the CE# and WE# stage their
own reset copy. On seed 1 the pinned run then meets the margin at 223.7 MHz.
On seed 2 it reaches 205.7 MHz, limited by a read capture FIFO group's
distributed RAM read into its output register, which the placer put 34
columns from the RAM (4.86 ns, 3.45 ns of it one route).

Commits 01e2ead and 6b2dee5 remove both causes and the paths that followed
them:

* ``place_capture.py`` binds each capture FIFO group's output register
  beside the middle of its group's pads, at most four tiles from it. The
  group's RAM lies between its capture flops and that register, so the
  placer puts it there too, and the long route moves to the flop-to-flop
  hop into the bank's capture register.
* The bank counts the run one edge late and loads ``run_full`` from flags
  of that count, and each pop is written from its own head, so that the
  choice takes at most three LUT levels from the flops when the bank is
  synthesized alone (four on a few endpoints in the subsystem netlist,
  where synthesis trades depth for area on paths it does not see as
  critical).
* The read parity is checked per byte lane and then per chip in two
  register steps, the read flag is selected a cycle ahead through a one-hot
  copy of ``read_delay``, and the training pattern compare starts from the
  FIFO output beside the capture register. The last two keep every cycle as
  it was. The parity steps delay the read data by one edge after the capture
  register, so the trained read delay is unchanged.
* Each byte lane has its own kept copy of the training flag that inverts the
  write parity.

An uncommitted state with the FIFO outputs locked and the choice and parity
changed, but not the read flag select and the pattern compare, reached
223.0 MHz on seed 1, limited by the read flag's 16-to-1 select (five LUTs,
4.48 ns), and 218.7 MHz on seed 2, limited by the pattern compare's
18-input AND along the pin run (4.57 ns). At commit 6b2dee5 the pinned run meets the margin on all three seeds, with
at least 15.7 MHz to spare. The worst SRAM paths are then the write queue's
fetch into its read pointer logic in ``async_fifo`` (five LUTs, 4.37 ns,
seed 1), the WE# command flop's 2.5 ns route to the first DQ enable group
flop (4.10 ns, seed 2) and the read flags through the ``in_flight`` OR into
the enable of ``flushing`` (four LUTs, 4.11 ns, seed 3). Each run is
``PARTS=0 PINS=1 SEED=n tests/unit/sram/ooc``.

At commit 8930135 the capture flops and their routes are locked first, the
output stage flops then lie up to four tiles from their I/O cells and the
FIFO output registers up to five from their groups' middles (three and four
before). Seed 1 gains 3.2 MHz on the SRAM clock and seed 2 loses 17.3 MHz, to
226.7 MHz, limited by a bank's ``hold`` flop through the write queue's
``fetch`` into its read pointer logic (five LUTs, 4.41 ns), away from the pin
run. Both still meet 213 MHz. Seed 3 was not run.

Seed 1 of the ninth full-design run (netlist of commit f84bdae, placed with
the capture FIFO output registers locked) missed the SRAM clock on the
training pattern compare, 7.36 ns against 6.25 ns. The path ran from a
``pattern_group`` flop of bank A through a 2.42 ns route and a LUT, then a
4.07 ns route and a second LUT into ``pattern_seen``. The six groups follow
the pin run around the bank's corner, because group g compares the bits of
capture FIFO group g, so no placement of a six-input AND is near all of them.

Commit e30cbab adds a register step. Adjacent groups are joined in pairs
(``pattern_pair``), and ``pattern_seen`` is the AND of the three pairs, so
every path of the compare has one LUT between flops. The match is then three
edges behind the capture register, and the training counts move by one edge
with it. The read delay is the count less 4, the accepted counts are 4 to
``DELAY_MAX`` + 3, and the read is given up at ``DELAY_MAX`` + 4, so a given
board delay trains the same ``read_delay`` as before (8 after power-up and 9
after the late start in the testbench). Training ends one SRAM clock later,
so each bank reports ready one clock later after every start. Each bank
gains three flops, and the subsystem uses 3,313 TRELLIS_COMB and 3,890 FF on
the pins.

The pinned runs at commit e30cbab (``PARTS=0 PINS=1 SEED=n
tests/unit/sram/ooc``) still meet 213 MHz on seeds 1 to 3 but lose 12.7 MHz
on seed 1 and 6.1 MHz on seed 2 against commit 8930135. On both seeds the
SRAM clock is limited by the path that limited seed 2 before, bank B's
``hold`` flop through the write queue's ``fetch`` into its read pointer
logic (five LUTs, 4.56 ns and 4.53 ns), away from the pin run. That path
does not touch the compare, so the loss comes from its placement. Seed 3
reaches 222.4 MHz, limited by bank A's turn logic through a queue head's
``move`` (five LUTs, 4.50 ns). Returned clock A drops to
255.8 MHz on seed 2, limited by the 3.23 ns route of a capture FIFO reset
release copy to group 5's write pointer. The compare itself is not reported,
because nextpnr prints only the worst path of each clock, and the fix is not
yet shown in a full-design run.

The re-encoded choice, the one-hot read flag select and the pattern compare
were checked against the bank of commit 44dcd76 with a Yosys miter and a
bounded proof (``sat -seq 28``) at ``DELAY_MAX`` 2 and ``RUN_LEN`` 4, 2 and
3, the last with ``TURN_IDLE`` 0, the old bank's read data delayed by one
edge. Every output agrees on every cycle
from reset, through training, runs and turns. A planted off-by-one in the
late run count gives a counterexample within the same bound. The proof is
not part of any test, and it predates the pattern compare step of commit
e30cbab, after which training ends one clock later and the outputs no longer
agree cycle for cycle.

Until commit fb92b49, ``place_capture.py`` put the preset WE# stage flop of
bank B in one tile with two address stage flops that have no reset, at
X124/Y35, and nextpnr reported ``post-placement validity check failed for
Bel 'X124/Y35/SLICEA.K0'``. Each tile now takes flops of one reset net and
mode only, and the seed 1 run reports no validity error.

At commit 6b2dee5 the subsystem uses 3,304 TRELLIS_COMB, 3,884 FF and 4
DP16KD on the pins (3,274 and 3,668 at commit 44dcd76), against the budget
of 4,500 LUT4, 8 DP16KD and no multiplier. The new flops are the parity
step, the one-hot delay, the pattern groups and the training flag copies.
The worst crossing from a returned clock is the capture FIFO's running
flag.

nextpnr has no timing arc through the distributed RAM from its write clock to
its read data, so it does not time the capture FIFO's data crossing. The
routed clock-crossing check (``flow/cdc_routed.py``) does, for every group of
both banks, against the 12.5 ns read offset derived under Clock crossings. It
adds the write side, the RAM's write-to-read delay (0.717 ns, from the Trellis
tables) and the read path with the output register's setup time. The figures
below come from ``make signoff`` on the four seeds of the eighth full-design
run (netlist of commit 44dcd76) with the check of commit 19c86de, and give the
worst group of each bank.

====== ================================== ================================== ==========
Seed   Bank A, ns (write + RAM + read)    Bank B, ns (write + RAM + read)    Least
                                                                             slack, ns
====== ================================== ================================== ==========
1      6.03, group 5 (1.94 + 0.72 + 3.37) 6.01, group 5 (2.01 + 0.72 + 3.29) 6.47
2      6.02, group 5 (2.35 + 0.72 + 2.95) 4.94, group 4 (1.78 + 0.72 + 2.44) 6.48
3      6.42, group 5 (2.27 + 0.72 + 3.43) 6.17, group 5 (2.05 + 0.72 + 3.41) 6.08
4      6.25, group 4 (1.77 + 0.72 + 3.75) 5.01, group 4 (2.04 + 0.72 + 2.26) 6.26
====== ================================== ================================== ==========

Every group has at least 6.08 ns of slack. The read path from the RAM to the
output register makes up most of the worst totals, up to 3.75 ns of routing.

Read eye training on the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pinned run (``PARTS=0 PINS=1 SEED=1``, with ``rtl/sram/sram_eye.sv``
among its sources) packs every DQ pin's ``DELAYF`` into the I/O cell of its
``ODDRX1F`` and ``OFS1P3BX``: 124 IOLOGIC and 72 SIOLOGIC, as before the
training, and ``place_capture.py`` reports all 144 pins packed. A copy of the
pins with the DQ ``ODDRX1F`` replaced by a fabric path stops the run with
``I/O cell ...g_dq[49].u_buffer$IOL ... holds no ODDRX1F``. All 288 capture
flops are locked within 0.739 ns of their ``DELAYF`` outputs.

========================= ======= ========== ========== ========== ======== ======
Run on the pins, seed 1   SRAM    processing returned A returned B COMB     FF
========================= ======= ========== ========== ========== ======== ======
eye training, work tree   186.4   160.1      363.2      340.6      6,093    6,022
========================= ======= ========== ========== ========== ======== ======

The returned clocks and the processing clock meet their margins. The SRAM
clock misses 213 MHz (it meets 160 MHz), limited by the eye training's own
control logic, which earlier versions of this run showed at 132 to 194 MHz as
its register steps were added. The bank alone (``sram_bank`` with
``sram_eye``) reached 225.0 MHz before the shared run count. The subsystem
grows from 3,313 to 6,093 TRELLIS_COMB and from 3,890 to 6,022 FF on the
pins, over the 4,500 LUT4 of the unit estimate.

Later pinned runs (``PINS=1 tests/unit/sram/ooc``, seed 1), one per change
to the trainer, each named by the path that limited the SRAM clock:

=============================================== ======= ==================================================
Trainer on the pins                             SRAM    Limiting path
=============================================== ======= ==================================================
commit ac0b678                                  200.4   lane match sequence, ``word_match`` to the
                                                        ``check_start`` enable (3.9 ns of routing)
burst found in a chain of flops                 203.4   alignment compare and state decode into
                                                        ``lane_late`` (4 LUTs, 1.77 ns route)
alignment from flops                            210.3   run state read into the three-operand sum
                                                        ``held_joined``
``head_net`` kept instead of the sum            195.1   run state read into ``held_longer``
run state read into a register                  189.8   lane select and state decode into
                                                        ``index_valid`` (6 LUTs)
lane latency, pass and scan window in flops     204.9   FIFO output to the lane's compare (2.91 ns route)
lane copy of the FIFO outputs, commit 8389d98   198.5   sequencer, ``phase`` to the ``lane_index``
                                                        enable (6 LUTs, 3.74 ns of routing)
second training write, synchronized ready,      209.5   sequencer state to ``lane_index`` (6 LUTs,
commit 8492c5e                                          3.30 ns of routing)
=============================================== ======= ==================================================

Each change removed its path, and the next path came from another part of
the trainer at a similar figure, because the trainer's control spreads over
the pin run of its bank. At commit 8389d98 the bank alone reaches 221.6 MHz
(1,302 LUT4, 1,476 FF) and the subsystem uses 5,668 TRELLIS_COMB and 5,995
FF on the pins; the processing clock reaches 157.9 MHz and the returned
clocks 339.0 and 368.7 MHz. At commit 8492c5e the bank alone reaches
242.4 MHz (1,271 LUT4, 1,477 FF) and the subsystem uses 5,678 TRELLIS_COMB
and 6,002 FF on the pins, with the processing clock at 152.1 MHz. The SRAM
clock still misses the 213 MHz margin target; it meets the 160 MHz clock.

``flow/cdc_routed.py`` on the routed pinned design (a constraints file with
the four clock frequencies) passes 59 bounds with none failed. The worst
rising capture flop to select register hop is 1.468 ns against the 2.812 ns
high time of a 45% duty cycle, and every read capture FIFO group keeps at
least 8.49 ns of its 12.5 ns read offset. With ``CDC_RETURN_DUTY_MIN=20``
(1.25 ns) both banks fail, as they must.

What is not done
----------------

* The training cannot measure the seam that its widest run crosses, because
  that seam's overlap passes on both edges and holds no transition. It
  counts every seam that a run crosses as the largest overlap of the assumed
  figures, 35 taps, so such a run is reported up to 35 taps plus any gap short,
  and its chosen position can lie that far off the middle of the eye while
  keeping half the reported width on both sides. A step above 30 ps or a
  duty cycle outside 45% to 55% would break the guarantee.
* The eye training adds about 4,500 SRAM cycles (28 µs) to every start, so
  ``sram_ready`` rises that much later after configuration and after every
  SRAM domain reset.
* The ``DELAYF`` step, its spread and the returned clock's duty cycle have no
  device figure. The simulation model has no delay at setting 0, and
  nextpnr gives the ``DELAYF`` no delay at any setting.
* The SRAM clock misses its 213 MHz margin in the pinned run (186.4 MHz),
  and the subsystem is over its LUT estimate (Read eye training on the pins).
* A corrupted burst word makes the eye training fail for good until the next
  SRAM reset, because the training does not write and sweep again.
* The whole design has not been placed and routed with the training, so the
  routed clock-crossing check of the new capture path (``flow/cdc_routed.py``)
  has run only on the subsystem placed on its pins.
* The clock-crossing check models the ``DELAYF`` as a path from ``A`` to
  ``Z`` only. Its controls come from the SRAM domain and change the delay
  only while the bank trains, when no read is used.
* The pattern compare step of commit e30cbab is checked in the testbench
  and timed in the pinned runs only, where nextpnr reports just the worst
  path of each clock. The ninth full-design run's failing path is not yet
  shown fixed on the device.
* The pinned run meets 213 MHz on seeds 1 to 3 at commit 6b2dee5, but the
  whole design has not been placed and routed with these changes, so the
  SRAM paths of the eighth full-design run (the training flag on seed 4
  and the parity check on seed 1) are fixed in the RTL and not yet shown
  fixed on the device.
* In the subsystem netlist synthesis maps a few choice endpoints in four
  LUT levels (through the head register's ``move``) and the read data
  queue's full flag in five. Neither limits the pinned runs.
* The returned clock's delay through its global buffer, spine and row
  buffers has no figure in nextpnr, so t_INS is assumed in the read budget.
  With it, chip 1 missed read setup on every seed of the eighth run, by up to
  0.51 ns. The pinned run at commit 8930135 meets it by 0.10 ns, but the full
  design has not been routed with the new capture placement.
* ``route_capture.py`` locks the capture routes before the global clocks are
  routed. Its routes use no global wire in the pinned runs, but a route that
  blocks a clock would only show as a routing failure. The tiles beside the
  capture flops are not reserved, so the placer may still put other logic
  there.
* The reset crossings into the returned domain and into each bank are
  ``reset_sync`` stages, which the routed check does not bound.
* The output stage flops and the DQ enable pin flops rely on their
  configuration-time initial value (``REGSET`` set by Yosys from the
  declaration) to keep CE#, WE# and the DQ pins inactive until the first
  clock edges. The netlist smoke test checks this on the synthesized
  netlist only. No test reads the ``REGSET`` of the I/O registers back from
  the routed design, and the bus is not checked on a board.
* The bank pipeline model chooses and issues an access in the same cycle,
  and has no output stage. The RTL's extra stages are covered only as more
  cycles of latency.
* The full-size block run (``FULL_BLOCK=1``, about half an hour) is not part
  of the default run. ``FULL=1`` runs a short full-size check of the address
  width.
