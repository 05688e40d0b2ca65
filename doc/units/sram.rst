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
cycles, as the late-write SRAM expects, and read data is sampled three cycles
after its address leaves the pins. Odd byte parity is added to every write
and checked on every read, and the data is passed on with one error flag per
chip.

``sram_pins`` holds the I/O cells of one bank. Address, ADV/LD# and write
data leave through ``ODDRX1F`` with both data inputs equal, so each pin is
driven from a register in its I/O cell. CE#, WE# and the DQ output enables
use ``OFS1P3BX``, whose global set and reset presets them high at
configuration. None of the I/O registers takes the bank reset. The fabric
registers that feed them are reset, so CE# and WE# load ones and the enables
release the pins on the first SRAM clock edge of a reset, while the
forwarded clocks keep running. A single reset flop reaching the LSR input of
all 98 I/O cells of a bank limited the SRAM clock in the full-design run, and
this removes that net. Every DQ input is sampled by an ``IDDRX1F`` (``Q0``
only). Each chip clock is forwarded inverted through an ``ODDRX1F``, so the
chip samples in the middle of the output data eye. ADV/LD# is held low, so
every access loads its own address and bursts are not used.

=================== ========== ================================================
Module              Clock      Contents
=================== ========== ================================================
``sram_subsys``     both       queues, crossings, busy counters, reset view
``sram_sched``      processing pass and capture addresses, tags, read credits,
                               pass control, parity error counters
``sram_bank``       SRAM       queue heads, batching, command and data
                               pipeline, parity
``sram_skid``       either     two-entry stream register
``sram_pins``       SRAM       ``ODDRX1F``, ``OFS1P3BX``, ``BB`` and
                               ``IDDRX1F`` cells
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
``sram_ready``            out    processing low while the SRAM domain is in reset
``rd_valid/ready``,       out    processing pass read data and tags
``rd_h/v/tag``
``wr_valid/ready``,       in     processing pass write data in engine output order, ``wr_tag``
``wr_h/v/tag``                              is not used
``parity_errors``         out    processing saturating counts, bank A chip 0, A1, B0, B1
``bank_busy_cycles``      out    processing accesses per bank modulo 2\ :sup:`16`, since the
                                            SRAM reset
``sa_*``, ``sb_*``        pins   SRAM       bank A and bank B buses
========================= ====== ========== ====================================================

On each bus ``dq[35:0]`` is chip 0 and ``dq[71:36]`` chip 1, each
``{parity[3:0], re, im}``, and ``clk[c]`` is the clock of chip ``c``.

================ ======= ==========================================================
Parameter        Default Meaning
================ ======= ==========================================================
``RANGE_LOG2``   11      log2 samples per line
``AZ_LOG2``      10      log2 lines per block
``QUEUE_LOG2``   5       log2 depth of each read and write command queue
``RETURN_LOG2``  6       log2 depth of each read data queue, which is also the
                         number of read credits
``RUN_LEN``      16      accesses before the bus may turn with work waiting
``READ_DELAY``   6       cycles from the command register to the fabric capture
                         register
``TURN_IDLE``    1       idle cycle at every change of direction, 0 only for
                         parts and boards that allow back-to-back turns
================ ======= ==========================================================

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
a cycle after each internal edge because its clock is inverted.

===== ======================================================================
Edge  Event
===== ======================================================================
−1    choice of the next access registered
0     command register loaded, queue head popped
1     address, CE# and WE# in the I/O registers
1.5   chip latches the address
2     write data with parity in the fabric register
3     write data and output enable in the I/O registers, chip samples at 3.5
4     ``IDDRX1F`` samples the read data of the command
5     ``IDDRX1F`` presents it on ``Q0``
6     fabric capture register, parity check
7     read data and error flags written into the read data queue
===== ======================================================================

The marked write of a pass or a capture block signals done when its data
enters the I/O registers (edge 3). Every earlier write of that queue is ahead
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
then the seven edges above, so the space is always seen first. The testbench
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
Pass 1, reduced size        16,384 / 17,512     93.6%
Pass 2, reduced size        16,384 / 17,622     93.0%
Pass 1, full size           4,194,304 /         94.1%
                            4,458,349
Pass 2, full size           4,194,304 /         94.0%
                            4,460,291
=========================== =================== ====================

The full-size figures come from the ``FULL_BLOCK=1`` run, whose pass 1 runs
while the other bank captures a whole block.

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
either side's reset clears an ``async_fifo``. ``sram_ready`` falls at once
(asynchronous assertion), the running pass stops without ``pass_done``, and
the capture port, the write port and the read port accept nothing until
``sram_ready`` is high again. The first cycle with ``sram_ready`` high
accepts a capture sample and a ``pass_start``. The sequencer voids both
blocks in flight. CE# and WE# are high and the DQ pins released from the first
SRAM clock edge of the reset until the first access after it.

Clock crossings
~~~~~~~~~~~~~~~

==================================== ======================================
Crossing                             Method
==================================== ======================================
read and write command queues         ``async_fifo``, processing to SRAM
read data queues                      ``async_fifo``, SRAM to processing
marked write done, two per bank       ``sync_pulse``
access count, per bank                16-bit Gray count, ``sync_bit``
SRAM reset into processing domain     ``reset_sync``
==================================== ======================================

I/O timing at 160 MHz
---------------------

Every figure marked (a) is assumed and must be replaced by the SRAM and
LFE5U-85F data sheet values and the board's trace report before sign-off.
The period is 6.25 ns.

========================================== ========= =========
Figure                                     Min (ns)  Max (ns)
========================================== ========= =========
FPGA clock to pad, I/O register (a)        2.5       4.5
Skew between pins of one bank, output (a)            0.4
Trace delay, each direction (a)            0.5       0.5
Trace mismatch within one bus (a)                    0.1
SRAM input setup / hold (a)                1.4 / 0.4
SRAM clock to data valid (a)                         3.0
SRAM output hold (a)                       1.0
FPGA input setup / hold, ``IDDRX1F`` (a)   1.0 / 1.0
========================================== ========= =========

Outputs. Clock and data leave through the same kind of I/O register, so only
their skew counts, and the inverted clock puts the chip edge half a period
after the data changes. Setup margin is 3.125 − 0.4 − 0.1 − 1.4 = 1.2 ns and
hold margin 3.125 − 0.4 − 0.1 − 0.4 = 2.2 ns, for address, control and write
data alike.

Read capture. Data for the command launched at internal edge 0 is valid at
the FPGA pins from 0.5T + 4.5 + 0.5 + T + 3.0 + 0.5 = 17.9 ns to
0.5T + 2.5 + 0.5 + 2T + 1.0 + 0.5 = 20.1 ns, and ``IDDRX1F`` samples at
3T = 18.75 ns. Setup margin is 18.75 − 17.9 − 1.0 = −0.1 ns and hold margin
20.1 − 18.75 − 1.0 = 0.4 ns. The window is only 0.25 ns wider than the
input register needs, because the round trip contains the full 2 ns spread
of the FPGA output delay. The read capture therefore does not close on paper
with these figures. Moving the capture to a phase-shifted copy of the SRAM
clock only centers the 0.25 ns. Returning each forwarded chip clock through a
matched board loop to a clock input, and capturing with it, removes the FPGA
output spread from the round trip and leaves about 1.7 ns of window, at the
cost of one pin per bank and one more crossing. ``READ_DELAY`` sets the
capture cycle.

Bank pipeline model
-------------------

``formal/bank_pipeline.m`` is a Murphi model of one bank controller, cycle by
cycle. Run it with ``make -C formal bank_pipeline`` (rumur, under five
seconds). It holds a block of 2 lines of 2 samples, the smallest at which a
pass reads one line while the previous line's writes are queued, and a second
size of 2 lines of 4 samples with three-entry queues. It contains the read
and write command queues, the batching state with ``RUN_LEN`` of 2, the I/O
register, the chip's latch and data slot, the capture register, the read data
queue with its credits, a one-line engine that writes a line only after it has
read all of it, the pass barrier and an abort at any cycle. Every rule firing
is one SRAM clock with free stalls on the scheduler, the engine input and the
engine output.

It checks that:

* the FPGA and a chip never drive the data bus in adjacent slots without an
  idle slot (ownership),
* every read returns the value of the previous pass, and every write lands on
  an address that holds the previous pass's value (data),
* read data reaches the engine in read order, and a pass ends with every
  queue empty and every credit back (order),
* the read data queue never overflows,
* a pass can always end from every reachable state (liveness, which also
  catches deadlock).

It leaves out the clock crossings (a push becomes visible one cycle later and
the stalls cover any rate), the reset of the SRAM domain, the capture stream
into the other bank, parity, and more than one bank. ``make -C formal
bank_pipeline_planted`` plants five faults and requires a counterexample for
each.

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
============================ ================================ =============================

Verification
------------

``tests/unit/sram/run`` lints the RTL, tests the ``IDDRX1F`` and
``OFS1P3BX`` models, runs the bank pipeline model and its planted faults, and
runs the testbench with four ``sram_model`` chips at the reduced size (64
lines of 128 samples) and at 16 lines of 32 samples. The testbench captures a
block with a rejected block tag ahead of it, runs pass 1 while the other bank
captures, runs passes 2 and 3 with 20% stalls on every engine stream, plants
one parity error, runs a pass with slow writes, aborts a pass and starts the
next one during the drain, and resets the SRAM domain in mid-pass with a
capture running. It compares the bank contents with a reference at every
``pass_done`` and checks every read word and tag, the turnaround and
contention on the bus, and the reset rules. ``FULL=1`` adds a run at full
size (1,024 lines of 2,048 samples) that captures the first and last lines
and reads three columns from a wrap line near the end, over the whole 21-bit
address, and ``FULL_BLOCK=1`` runs the capture and passes 1 to 3 of a whole
full-size block. Planted faults (``+plant=`` and wrong parameters) must each
fail a check.

=============================================== ============= ===========
Run                                             Checks        Wall time
=============================================== ============= ===========
``tests/unit/sram/run``                         116 passed    5 min
``FULL_BLOCK=1``, full-size block only          19 passed     23 min
``make -C formal bank_pipeline``                both sizes    5 s
=============================================== ============= ===========

The chip model (``sim/sram_model.sv``) latches commands on its clock, commits
a write with the data two edges later, and drives read data from ``T_CO``
after the next edge until ``T_DOH`` after the one after, with garbage in
between. Its 6.0 and 4.0 ns fold the board and FPGA delays of the budget into
the chip, and the testbench delays each forwarded clock by 0.3 ns.

Resources and timing
--------------------

``tests/unit/sram/ooc`` synthesizes each part with ``synth_ecp5 -nowidelut``
and places and routes it out of context (``--placer static``, one thread).
The SRAM side is constrained at 213 MHz and the processing side at 133 MHz.

================= ===================================== ====== ===== ====== ====
Part              Fmax, MHz                             LUT4   FF    DP16KD MULT
================= ===================================== ====== ===== ====== ====
``sram_bank``     280.6 (SRAM)                          230    608   0      0
``sram_sched``    184.1 (processing)                    844    333   0      0
read queue        258.5 (SRAM), 238.1 (processing)      185    72    0      0
write queue       259.2 (SRAM), 212.6 (processing)      444    138   0      0
read data queue   230.3 (SRAM), 248.1 (processing)      99     59    2      0
================= ===================================== ====== ===== ====== ====

Two banks and the scheduler come to about 2,760 LUT4, 2,090 FF, 4 DP16KD
and no multiplier, plus about 60 LUT4 of synchronizers and busy counters,
against the budget of 4,500 LUT4, 8 DP16KD and no multiplier. The I/O cells
add 196 ``ODDRX1F``, 144 ``IDDRX1F`` and 144 output-enable registers, all in
IOLOGIC. The command queues are in distributed RAM because 32 entries are
enough for runs of 16 and a 64-entry queue of 87 bits would take three
DP16KD per bank.

A second run placed the whole subsystem with both buses on their pins from
``constraints/focuser.lpf``, its processing ports driven by a shift register
(build only). Every SRAM pin packed into IOLOGIC (124 IOLOGIC, 72 SIOLOGIC),
the subsystem used 2,696 LUT4 and 4 DP16KD, and the clocks reached 163.6 MHz
(SRAM) and 137.4 MHz (processing). The SRAM domain meets 160 MHz there but
not the 213 MHz margin. Its worst path is inside ``async_fifo``, from the
read-side Gray compare to the clock enable of the 87-bit output register of
the write queue, with 2 ns of routing to reach all of it.

What is not done
----------------

* The read capture does not close in the I/O budget above, see the I/O timing
  section. The clock return is a pin plan change.
* ``sram_pins`` needs pin-constrained I/O, so the out-of-context runs stop at
  the fabric registers. The I/O register timing is covered by the budget only.
* Placed on the pins, the SRAM domain reaches 163.6 MHz, short of the 213 MHz
  margin. The worst path is in the write queue's read side.
* The bank pipeline model chooses and issues an access in the same cycle. The
  RTL chooses one cycle ahead from predicted heads, which the model covers
  only as one more cycle of queue latency.
* The ``IDDRX1F`` model presents ``Q0`` one cycle after the sampling edge, and
  ``READ_DELAY`` assumes that latency.
* The full-size block run (``FULL_BLOCK=1``, about half an hour) is not part
  of the default run. ``FULL=1`` runs a short full-size check of the address
  width.
