Ethernet unit
=============

The Ethernet unit sends every detected pixel line as one UDP/IPv4 datagram
over gigabit RGMII, one datagram per channel per pixel line, and sends each
status event word as a datagram of its own. It only transmits. Destination
and source addresses come from registers.

Design
------

Each channel has a line writer in the processing domain and a frame FIFO
(``async_fifo``, 33 bits wide) into the Ethernet domain. At the first pixel of
a line the writer decides whether the whole line fits. If it does, the writer
puts a header word and then the pixels, four to a word, into the FIFO. If it
does not, it drops the whole line and counts it. Lines are therefore either
queued whole or not at all, and a datagram never carries part of a line.

In the Ethernet domain each FIFO feeds a two-word output register
(``eth_word_buffer``), which takes the block RAM output straight into flops.
The frame and event FIFOs keep their next pointers in registers
(``FAST_FLAGS``), so that the empty and full flags do not wait for a pointer
adder.
The framer (``eth_tx``) starts a datagram only when a complete line is
queued, so the link can never run dry in mid-frame in normal operation. It
picks the two channels and the event FIFO round robin, builds the Ethernet,
IPv4, UDP and payload headers, appends the pixels and the FCS and leaves the
inter-frame gap. ``eth_rgmii_tx`` drives TXD and TX_CTL through ``ODDRX1F``
cells and forwards TXC from the 90° clock through one more ``ODDRX1F``, so
TXC rises 2 ns into each nibble. The MDIO master and the PHY reset run in the
processing domain, which avoids a crossing.

=================== ================ ===================================================
Module              Clock            Contents
=================== ================ ===================================================
``eth_subsys``      both             FIFOs, crossings, counters
``eth_line_writer`` processing       line admission, packing, zero fill of short lines
``eth_word_buffer`` Ethernet         FIFO output register, word count
``eth_tx``          Ethernet         source choice, headers, IPv4 checksum, MAC, CRC-32
``eth_rgmii_tx``    Ethernet, 90°    ``ODDRX1F`` on TXD, TX_CTL and TXC
``eth_mdio``        processing       MDIO master, MDC at 2 MHz
=================== ================ ===================================================

Ports
-----

============================ ====== ========== ==================================================
Port                         Dir    Clock      Use
============================ ====== ========== ==================================================
``pix_valid/ready/data/tag`` in     processing two pixel streams, H on index 0 and V on index 1
``block_number``             in     processing block in pass 3, sampled at each line's first pixel
``event_valid/ready/data``   in     processing status event words, one datagram each
``enable``                   in     processing admits lines and sends datagrams while high
``src_mac`` to ``dst_port``  in     processing addresses and ports, quasi-static
``mdio_*``, ``phy_reset``    in/out processing PHY management
``frames_sent``              out    processing good frames sent since the Ethernet reset, wraps
``lines_dropped``            out    processing lines refused or cut, since the processing reset, wraps
``lines_lost``               out    processing lines lost at domain resets, since power-up, wraps
``events_lost``              out    processing event words lost at domain resets, since power-up, wraps
``rgmii_*``, ``mdc``,        pins   Ethernet   to the PHY
``mdio``, ``phy_rst_n``
============================ ====== ========== ==================================================

=============== ======= ===========================================================
Parameter       Default Meaning
=============== ======= ===========================================================
``AZ_LOG2``     10      pixels in a line are ``2**(AZ_LOG2-1)`` (512, or 32 reduced)
``FIFO_LOG2``   10      words in each frame FIFO, two DP16KD each at 10
``EVENT_LOG2``  4       words in the event FIFO, in distributed RAM
``MDC_HALF``    25      processing clocks in half an MDC period
=============== ======= ===========================================================

The top level must pass ``AZ_LOG2`` so that the reduced configuration frames
32-pixel lines.

Datagram layout
---------------

Every datagram is an Ethernet II frame with an IPv4 header of 20 bytes (no
options, DF set, TTL 64, identification equal to the low half of the datagram
number) and a UDP header whose checksum is 0 (not computed). Multi-byte
fields are big-endian. Offsets count from the first byte after the SFD.

====== ===== ======================= ==================================================
Offset Bytes Field                   Value
====== ===== ======================= ==================================================
0      6     destination MAC         ``dst_mac``
6      6     source MAC              ``src_mac``
12     2     EtherType               0x0800
14     20    IPv4 header             total length 44 + payload
34     2     UDP source port         ``src_port``
36     2     UDP destination port    ``dst_port``
38     2     UDP length              24 + payload
40     2     UDP checksum            0
42     2     magic                   0x5346
44     1     version                 1
45     1     type                    1 image line, 2 status
46     4     datagram number         counts every datagram started since the Ethernet
                                     reset, from 0
50     2     block number            the line's block, which is the latest number up
                                     to ``block_number`` at the line's first pixel
                                     whose low two bits equal the line's block tag, or
                                     ``block_number`` at the event
52     1     channel                 0 H, 1 V, or for status bits 15:8 of the events
                                     lost at resets
53     1     flags                   bit 0 first line of the block, bit 1 last line,
                                     bits 3:2 block tag, or for status bits 7:0 of the
                                     events lost at resets
54     2     pixel line j            line number from the tag, or for status the lines
                                     lost at resets
56     2     count                   pixels in the line, or 1 event word
58     n     payload                 pixels in azimuth order (pixel q at 58 + q), or
                                     the 32-bit event word
58+n   4     FCS                     CRC-32
====== ===== ======================= ==================================================

A full-size image datagram is 570 bytes before the FCS. With preamble, FCS
and gap a line takes 594 byte times (4.75 µs), so the link carries at most
107.7 MB/s of pixels against an average of 10.24 MB/s (82 Mb/s) and a pass 3
burst of 50 MB/s. A status datagram is 62 bytes. Frames shorter than 60 bytes
would be padded with zeros, which no datagram here needs.

Line admission
--------------

A line starts at a pixel with ``sol``. The writer admits it when ``enable``
is high, the FIFO is out of reset, and the FIFO has room for the header word,
all ``2**(AZ_LOG2-3)`` pixel words and one more word. Otherwise every pixel up
to ``eol`` is taken and discarded, and ``lines_dropped`` counts the line
unless ``enable`` was low. ``pix_ready`` is high except in reset, so a full
FIFO never stalls the detection unit.

The unit relies on lines of exactly ``2**(AZ_LOG2-1)`` pixels. To keep the
framing if a line breaks that rule, a line that ends early is filled with zero
pixels (``pix_ready`` is low while the zero words are written), and the pixels
after the expected last one are discarded up to ``eol``. A line whose first
pixel also carries ``eol`` is dropped and counted. A ``sol`` inside a line is
taken as an ordinary pixel.

Events are not dropped. ``event_ready`` falls when the unit holds 17 event
words (16 in the event FIFO and one in its output register) and while either
domain is in reset.

MAC and RGMII
-------------

A frame is seven bytes of 0x55, the SFD 0xD5, the frame bytes and the FCS,
followed by at least 12 idle byte times (13 in practice, because the next
source is chosen a cycle ahead). TXD carries bits 3:0 of a byte while TXC is
high and bits 7:4 while it is low. TX_CTL is TX_EN in the high half and TX_EN
xor TX_ER in the low half. TX_ER is used once, when the frame FIFO empties in
mid-frame (which only a reset of the processing domain causes). The unit then
sends one error byte and ends the frame, so the PHY marks it invalid.

Configuration is quasi-static. The framer copies the addresses and ports
while ``enable`` (synchronized into the Ethernet domain) is low and no frame
is in flight, and holds the copy while it is high. You must change them only
while ``enable`` is low. While ``enable`` is low nothing is sent, and queued
lines and events wait until it rises again.

MDIO and PHY reset
------------------

``mdio_start`` is taken when ``mdio_busy`` is low and starts a clause 22
frame: 32 preamble ones, start, operation (01 write, 10 read), PHY and
register address, turnaround and 16 data bits. MDIO changes as MDC falls and
read data is taken as MDC rises. MDC runs at 2 MHz from the 100 MHz clock.
``mdio_rdata`` holds the last read. ``phy_rst_n`` is the inverse of
``phy_reset``, registered, and its flop has no reset. Note that a reset of
the processing domain still asserts the PHY reset, because it returns
``CONTROL`` bit 5 (``phy_reset``) to 1.

Clock crossings
---------------

====================== ====================== ========================================
Signal                 Direction              Method
====================== ====================== ========================================
pixel words, per       processing to Ethernet ``async_fifo``, Gray pointers
channel
event words            processing to Ethernet ``async_fifo``, Gray pointers
``enable``             processing to Ethernet ``sync_bit``
addresses and ports    processing to Ethernet quasi-static, held while enabled
``frames_sent``        Ethernet to processing Gray counter, ``sync_bit``, taken when
                                              two samples agree
lines and events in    processing to Ethernet Gray counters, ``sync_bit``, read when
                                              the FIFOs reopen
lines and events lost  Ethernet to processing ``sync_bit``, changed once a reset,
                                              taken when two samples agree
resets                 both                   ``reset_sync``
====================== ====================== ========================================

Resets
------

A reset of the Ethernet domain clears the FIFOs on both sides. The frame in
flight stops at once, so the PHY sees it cut short and the receiver drops it
on its FCS. A line that was being written is cut, and lines that start while
the FIFO is held in reset are dropped, and both are counted in
``lines_dropped``. Lines and events already queued are lost with the FIFOs
and are counted in ``lines_lost`` and ``events_lost``. The receiver sees the
gap in the line numbers and the datagram number restarting at 0. The first
line that starts once the FIFO write side leaves reset is admitted.

A reset of the processing domain clears the writers, the FIFOs and the
counters there, except the loss counts. The FIFO output registers are cleared
with the FIFO read sides, and the frame in flight ends with an error byte.
The lines and events that were queued are counted in ``lines_lost`` and
``events_lost``. The writers leave reset on the same edge as the FIFO write
sides (two cycles after the processing reset), so a line offered in the first
cycle that ``pix_ready`` is high is admitted.

Loss counts
~~~~~~~~~~~

Four counters that only power-up clears (their flops have initial values and
no reset) count what goes into the FIFOs and what leaves them whole: lines
whose last word was written, per channel, and event words written, in the
processing domain, and line and status datagrams whose FCS was sent, in the
Ethernet domain. The processing counts cross in Gray code. Either reset
empties the FIFOs, so one cycle after the FIFO read sides leave reset (a
three-stage ``reset_sync`` of both resets, used as data) the Ethernet side
sets the lines lost to the lines in less the line datagrams out, and the
events lost likewise. Counting starts only after each domain has been in
reset once, because the pulses counted are undefined before that. Both
values are sent in every status datagram and cross back to ``lines_lost``
and ``events_lost``, which take a value when two samples agree.

The result is exact when the counts in have stopped and settled and the
counts out are final by the time the read sides leave reset. The counts in
stop when the FIFO write sides enter reset. A datagram whose last word had
left the FIFO before a processing reset can still end up to 12 Ethernet
clocks later, and counts as sent. A reset of 200 ns or more covers both, and
every reset of the design is longer. A line cut in the writer by a
processing reset is not counted anywhere, because the reset also voids its
block.

Verification
------------

``tests/unit/eth/run`` lints the unit, runs ``tb_eth`` at the reduced size
(32 pixels a line, 64-word FIFOs) and at full size (512 pixels, 1,024 words),
and then runs the reduced testbench on six copies of the unit, each with one
planted fault (CRC polynomial, IPv4 checksum inversion, room check, gap
length, MDIO read alignment, status datagrams counted as lines). Every
planted fault fails the testbench. The
testbench receives the pins with ``sim/rgmii_sink.sv``, which checks preamble,
SFD, FCS, gap and the setup and hold of TXD and TX_CTL around both TXC edges,
and parses and compares every datagram with the lines that were offered.

===== ============================================ ========================================
Phase Case                                         Checked
===== ============================================ ========================================
1     lines with idle gaps, two events             all arrive exactly, no timing or gap
                                                   error
2     pixels at full rate on both channels, beyond missing lines equal the dropped count
      the link
3     ``enable`` low                               nothing sent, nothing counted
4     Ethernet reset in mid-frame with three       frame in flight lost, every missing line
      events queued, a line in the first cycle     dropped or lost and counted, every
      after it                                     missing event counted, later lines
                                                   arrive, the next status datagram
                                                   carries the loss counts
5     processing reset in mid-frame with three     at most one bad frame, lines and
      events queued, a line and an MDIO write in   events lost counted exactly, the line
      the first cycle after it                     and the write succeed
6     MDIO reads and writes against a PHY model,   data, MDC period
      PHY reset
===== ============================================ ========================================

Resources and timing
--------------------

The figures come from ``tests/unit/eth/ooc``: Yosys
``synth_ecp5 -nowidelut``, then ``flow/carry_ends.py`` as in the full-design
flow, then nextpnr-ecp5 ``--out-of-context --placer static``, with the
Ethernet clocks constrained to 166 MHz and the processing clock to 133 MHz.
Because an out-of-context run has no pads, the script replaces each
``ODDRX1F`` by two flops and turns the MDIO tristate into logic. The I/O
timing of the RGMII pins belongs to the full-design run. To repeat a run, use
``SEED=n tests/unit/eth/ooc``.

============= ======= ==== ============= =============== ===== ===== ====== ==========
Configuration Commit  Seed Ethernet Fmax Processing Fmax LUT4  FF    DP16KD MULT18X18D
============= ======= ==== ============= =============== ===== ===== ====== ==========
full          5111ce0 1    169.7 MHz     143.1 MHz       2,305 2,330 4      0
full          5111ce0 2    176.6 MHz     145.5 MHz       2,305 2,330 4      0
full          5111ce0 3    177.3 MHz     150.6 MHz       2,305 2,330 4      0
full          018d98b 1    155.0 MHz     141.4 MHz       2,284 2,250 4      0
full          02711a4 1    147.2 MHz     133.7 MHz       2,281 2,148 4      0
full          f80296a 1    151.8 MHz     133.7 MHz       2,268 2,148 4      0
full          f80296a 2    147.9 MHz     133.6 MHz       2,268 2,148 4      0
reduced       older   1    182.1 MHz     167.9 MHz       1,776 1,196 2      0
============= ======= ==== ============= =============== ===== ===== ====== ==========

The LUT4 column counts each carry cell as two LUTs and each distributed RAM
as six, against a budget of 2,500 LUTs and 8 DP16KD. Commit 02711a4 only
adds the carry-end step to the script. The reduced row was taken before the
FIFO and reset changes that precede commit 8f71756 and has not been
repeated.

Three causes kept the Ethernet clock below 166 MHz, each exposed once the one
before was fixed:

#. The empty flag of each FIFO was registered, but its next value came
   through ``fetch``, the read pointer adder and the Gray compare (6.6 ns on
   seed 1 at f80296a). The FIFOs now use ``FAST_FLAGS``, which keeps the
   next pointer in a register and only selects between two compares.
#. Yosys builds a 16-bit Gray decode as a ripple of about ten LUTs, however
   the function is written. The decodes of the line and event counts into
   the FIFOs (6.5 ns on seed 1 at 018d98b) and of the frame count on the
   processing side now take two registered steps, within each nibble and
   then across the nibbles. The counts are read only long after a reset, and
   ``frames_sent`` follows a cycle later.
#. The framer's ``start`` reached its phase counters through their muxes,
   which became the worst path once the first decodes were rewritten. The
   counters are now loaded on every idle cycle, and ``start`` only selects
   the phase and the header fields.

On the processing side the line writer compares the FIFO level with a
constant instead of subtracting it from the depth first, which keeps one
carry chain off the room check. The worst path of seed 1 at 5111ce0 is now
the read level of a line FIFO, from the synchronized write pointer through
its Gray decode and the level subtraction into the level register of
``eth_word_buffer`` (5.89 ns)::

   Info:   clk-to-q  0.40  0.40 Source g_channel[0].u_fifo.u_wr_gray.chain_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q_1.Q
   Info:      logic  0.18  3.99 Source g_channel[0].u_buffer.in_level_CCU2C_S1_B1_LUT4_Z.F
   Info:      logic  0.33  5.77 Source g_channel[0].u_buffer.in_level_CCU2C_S0$CCU2_COMB0.F
   Info: 2.20 ns logic, 3.69 ns routing

On the processing side it is the same decode of the read pointer into the
write level and the room check of the line writer (7.0 ns on seed 1). The
routed delay of every crossing between the two clocks was at most 1.42 ns on
the three runs at 5111ce0 (Gray pointers and loss counts into their first
synchronizer flop).

Not done
--------

Of the top-level scenarios, only ``basic``, ``geometry_stale`` and
``resets_eth`` have been run on the changes of commits 018d98b and 5111ce0
(``tests/top/run --jobs 2 basic geometry_stale resets_eth`` on the RTL of
commit 177c346, 80 checks passed). The UDP checksum is not computed (0 is
legal for IPv4). There is no
receive path, no pause frame handling and no link-state check, and the RGMII
output timing against the PHY is left to the full-design run.
