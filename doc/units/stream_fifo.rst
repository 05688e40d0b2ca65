Stream FIFO
-----------

``stream_fifo`` is the output buffer of a pipeline that cannot stall. The
writer takes a credit for every entry before the entry enters its pipeline
and gets the credit back through ``retire``, so the FIFO has no write ready.
Each entry carries an alive flag and its block tag beside the data, and a
kill drops every entry of one block at once. The phase rotator uses one
behind its CORDIC, and the detection unit uses one for magnitudes and one for
pixels.

Design
~~~~~~

The FIFO has two forms, which behave the same at the ports except for their
latency. With ``RAM_STYLE = "auto"`` the block RAM form is chosen when the
stored bits ``(WIDTH + 3) * 2**DEPTH_LOG2`` reach 1,024, and the distributed
form otherwise.

In the distributed form the entries are in LUT RAM with an asynchronous
read. The entry at the read pointer is the head, and it moves into the output
register (``rd_data``, ``rd_valid``) whenever that register is empty or
delivers.

In the block RAM form the data is in ``DP16KD`` cells and is read one entry
ahead into the RAM's own output register, which holds the head. The alive
flag and the block tag go to a 3-bit LUT RAM beside it, so that the head's
dead flag is registered when the head is read, and later kills are added to
it while the head waits. The slow RAM output therefore feeds only the output
register. The RAM is read on a clock where it is not empty and the head is
free or moves on. The memory carries Yosys's ``no_rw_check`` attribute, so no
collision logic is built. A read and a write never meet on one entry,
because the RAM would then hold ``DEPTH`` entries, and the writer's credits
keep it below that whenever it writes. A simulation assertion checks this on
every clock.

A kill makes dead every entry of ``kill_block`` that has been written so
far, including one written on the kill clock and the one in the output
register. For each block tag the FIFO keeps the write pointer after the
block's last kill (its kill mark), and an entry of that block is dead while
the read pointer has not reached the mark. The mark clears one clock after
the read pointer meets it. A dead head is fetched and discarded without
becoming valid, and a dead output word is dropped.

``retire`` counts, on each clock, the entries that left on the clock before.
An entry leaves when it is delivered, when it is fetched dead, or when it is
dropped from the output register, so every credit comes back exactly once.

Parameters
~~~~~~~~~~

============== ========== ===================================================
Parameter      Default    Meaning
============== ========== ===================================================
``WIDTH``      32         data bits per entry
``DEPTH_LOG2`` 5          log2 of the number of entries (and credits)
``RAM_STYLE``  ``"auto"`` ``"auto"``, ``"block"`` or ``"distributed"``
============== ========== ===================================================

Ports
~~~~~

================ ====== ======================================================
Port             Dir    Use
================ ====== ======================================================
``clk``, ``rst`` in     processing clock, synchronous reset
``wr_valid``     in     write one entry, allowed only with a credit held
``wr_alive``     in     entry is live (a dead entry is stored and discarded)
``wr_block``     in     block tag of the entry
``wr_data``      in     ``WIDTH`` data bits
``rd_valid``     out    output register holds a live entry (a register)
``rd_ready``     in     output register may be delivered
``rd_data``      out    data of the output register
``kill``         in     one-cycle pulse, drops every entry of ``kill_block``
                        written so far
``retire``       out    0 to 2, entries that left on the previous clock
================ ====== ======================================================

Latency and sizing
~~~~~~~~~~~~~~~~~~

=============== =================== ================ =======================
Form            Storage             Write to         Resources (rotator,
                                    ``rd_valid``     ``WIDTH = 55``)
=============== =================== ================ =======================
distributed     TRELLIS_DPR16X4     1 clock          30 DPR16X4, 122 LUT4
block           DP16KD, flags in    2 clocks         2 DP16KD, 2 DPR16X4,
                TRELLIS_DPR16X4                      70 LUT4
=============== =================== ================ =======================

The resource figures come from ``synth_ecp5 -nowidelut`` on the module
alone, with ``DEPTH_LOG2 = 5``. The latency is held in the module's
``LATENCY`` localparam. A full-rate writer needs as many credits as clocks
in its loop from taking a credit to getting it back, which grows with this
latency. The phase rotator and the detection unit therefore check their
depth at elaboration with the block RAM latency (``FIFO_LATENCY`` and
``FIFO_LAT``), whichever form is chosen, and a simulation check compares
that figure with ``LATENCY`` of each instance.

================================== ========= ======= ===== ===========
Instance                           ``WIDTH`` Entries Bits  Form
================================== ========= ======= ===== ===========
``phase_rotator`` output           55        32      1,856 block
``detect`` magnitudes              32        32      1,120 block
``detect`` magnitudes, reduced     28        32      992   distributed
``detect`` pixels                  25        16      448   distributed
================================== ========= ======= ===== ===========

The reduced magnitude FIFO is that of ``AZ_LOG2 = 6``, where the look index
is four bits narrower.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The full design was synthesized with ``flow/synth.sh`` and packed with
``nextpnr-ecp5 --pack-only`` (as ``tests/synth/run`` does) at commit
a4ca334, against the netlist of the commit before the block RAM form,
packed the same way. The seven rotator FIFOs take two ``DP16KD`` each and
the two full-size magnitude FIFOs one each.

=============== ====== ======
Figure          Before After
=============== ====== ======
DP16KD          161    177
TRELLIS_DPR16X4 799    599
LUT4 (Yosys)    27,222 26,829
TRELLIS_FF      56,851 57,572
TRELLIS_COMB    58,461 56,868
=============== ====== ======

The flip-flops grow in the CORDIC side-band stages (``u_cordic.side``) of
three rotators, the second Doppler-line rotator of both channels and the
azimuth rotator of channel 1. The earlier netlist keeps 4 or 8 of the 18
bits of each stage there, and this one keeps 15, because a ``DP16KD``
column cannot be removed while the other columns of its cell are read.
The other rows come from the pack report, except the LUT4 count.

Out of context (``tests/unit/phase/ooc``, 133 MHz target), the rotator
reaches 193.8 MHz on seed 1 and 177.0 MHz on seed 2 with 1,950
TRELLIS_COMB, and the full-size detection unit 155.5 MHz on seed 1 with
1,530 TRELLIS_COMB.

Verification
~~~~~~~~~~~~

The block RAM form is exercised by ``tests/unit/phase/run`` and by the
full-size cases of ``tests/unit/detect/run``, and the distributed form by
the reduced detection cases and the pixel FIFO. Both runs include aborts,
stalls and resets, and end with a check that every credit has come back.
