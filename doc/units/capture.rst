ADC capture and down-conversion
-------------------------------

``capture`` receives both channels of the dual ADC at the pins, finds the
word boundary on the frame lane, places every sweep of a block by counting
capture clocks from the block's first trigger, and down-converts each sweep
to 25 MS/s complex samples exactly as the specification's "Down-conversion"
section defines. The window of ``N_R`` samples of every sweep leaves in the
processing domain as H and V pairs with a ``tag_t``. One instance serves both
channels, which therefore run in lockstep by construction.

Design
~~~~~~

================================ ========== ==================================================
Block                            Clock      Content
================================ ========== ==================================================
DELAYG × 5                       pins       fixed delay of ``LANE_DELAY`` taps (28) on the four
                                            data lanes and the frame
ECLKSYNCB, CLKDIVF ÷2            pins       150 MHz left edge clock from ``adc_dco``, 75 MHz
                                            ``clk_capture``
ECLKBRIDGECS, ECLKSYNCB          pins       150 MHz right edge clock from ``adc_dco`` for the
                                            trigger in bank 3
IDDRX2F × 6                      capture    data lanes H0, H1, V0, V1, the frame and the
                                            trigger, four bits a clock each
``capture_deserializer``         capture    4-to-6 gearbox with bit slip, frame training
``capture_framer``               capture    arm, sweep and window counters, trigger check,
                                            capture faults
``capture_ddc``                  capture    fs/4 mixer, half-band filter, decimation by 2
``async_fifo`` (1,024 × 70)      both       crossing to the processing domain, 4 DP16KD
``capture_clock_monitor``        processing bit clock watchdog and restart sequence
``capture_boundary``             processing block boundary timer through a capture outage
handshakes, ``sync_pulse``       both       arm, faults, ``block_started``, ``sweep_seen``
================================ ========== ==================================================

``capture_core`` holds everything after the gearboxes and is the unit that is
placed and routed out of context. ``capture`` adds the clock and I/O
primitives.

Lanes and words
~~~~~~~~~~~~~~~

Each channel uses two lanes at 300 Mb/s. Lane 0 carries bits 11 to 6 and
lane 1 bits 5 to 0 of every 12-bit sample, most significant bit first. The
frame (FCO) is high for the first three bit times of every six-bit word, so
a correct frame word is ``111000``. ``adc_data`` is ``{V1, V0, H1, H0}``. The
bit clock is centered in the bit, and each IDDRX2F samples on both edges of
the edge clock. ``Q0`` of an IDDRX2F is taken as the earliest of its four bits.

The gearbox appends four bits per lane every capture clock and cuts a word
whenever six unused bits are held, which gives two words in every three
clocks, or one sample per channel at 50 MS/s. All six lanes share one cut
position. Training compares the frame word with ``111000`` and drops one bit
(a slip) on every mismatch, ignoring the two words that follow a slip. After
16 good words in a row ``aligned`` is set. While aligned, every word is
checked again, and one bad word clears ``aligned`` and restarts training. The
six rotations of ``111000`` are all different, so only the true boundary can
pass training.

Lane timing
~~~~~~~~~~~

Every data lane and the frame pass a ``DELAYG`` in fixed mode
(``DEL_MODE`` ``USER_DEFINED``, ``DEL_VALUE`` 28) before the gearbox, and the
bit clock and the trigger pass none. The edge clock reaches the gearboxes later than the
lanes, so without the delay the lanes would be sampled after the center of
their eye. Delaying the clock instead would move the sampling point the wrong
way. Figures marked (a) are assumed and must be replaced by the ADC data
sheet, the board's trace report and the device's I/O timing before sign-off.

=========================================== ===========
Figure                                      ns
=========================================== ===========
unit interval at 300 Mb/s                   3.33
ADC data-to-clock skew, each edge (a)       ±0.30
board skew between a lane and DCO (a)       ±0.10
edge-clock insertion against the lanes (a)  0.70
``IDDRX2F`` setup / hold (a)                0.60 / 0.60
``DELAYG`` tap (a)                          0.025
lane delay, 28 taps                         0.70
=========================================== ===========

The bit clock is centered in the bit, so it samples 1.67 ns after each data
edge, and the edge-clock insertion moves that to 2.37 ns. The skews leave a
valid eye from 0.40 to 2.93 ns, and setup and hold require the sampling
point between 1.00 and 2.33 ns. Without the delay the hold side misses by
0.04 ns. The 0.70 ns lane delay moves the sampling point to 1.67 ns, which
leaves 0.67 ns of setup and 0.66 ns of hold margin. The tap delay and its
spread over process, voltage and temperature are not known from a data
sheet here. A spread of a quarter of the delay (±0.18 ns) would still leave
0.48 ns on each side. No tool run checks this budget, because nextpnr does
not time the pins against the board. Yosys keeps ``DELAYG`` as a black box,
and ``tests/synth/run`` at commit d4d1d38 packs each into the IOLOGIC of
its lane's pin with ``DEL_VALUE`` 28. On the RTL of commit 311959e the same
run (10 passed, 11 minutes) keeps five ``DELAYG``, six ``IDDRX2F``, two
``ECLKSYNCB`` and the ``ECLKBRIDGECS``, and the packer promotes ``eclk`` to
bank 6 ``ECLK0`` and ``eclk_right`` to bank 3 ``ECLK1``.

``sim/prims/DELAYG.v`` delays every edge by ``DEL_VALUE`` times 25 ps. In
the unit testbench ``sim/adc_source.sv`` moves the bit clock 0.70 ns late
(``clock_lag_ns``) and drives each lane to the wrong level for 1.0 ns on each
side of every bit edge (``unsettled_ns``, the skews plus setup or hold), so
the gearboxes see only the 1.33 ns eye of the budget. With ``LANE_DELAY`` 0
they sample 0.04 ns outside it, and every scenario fails on wrong samples or
faults.

Trigger and sample 0
~~~~~~~~~~~~~~~~~~~~

The trigger is sampled once in every ADC bit time, like a data lane, and
passes the gearbox as a sixth lane. Its bits are therefore cut into words at
the cut positions of the data and lose the same bits on a slip. The trigger
enters in bank 3, which the left edge clock cannot reach, so an
``ECLKBRIDGECS`` carries ``adc_dco`` to a second ``ECLKSYNCB`` on the right
side, and the trigger's ``IDDRX2F`` runs on that edge clock and on
``clk_capture``. A trigger sampled once per capture clock would know the
rise only to four bits, and even with the gearbox's word phase taken into
account, a rise in the first bit or the last two bits of a word would then
give one of two samples, depending on the phase of the capture clock.

Number the bit times of the ADC's serial stream in the order in which the
ADC sends them. Word ``w`` is the six bit times that the ADC frames as
sample ``w`` of each channel, with the frame lane high in the first three.
The trigger level of bit time ``j`` is the level at the instant at which the
data lanes are sampled in that bit time. Sample 0 of a block is then given
by the following rule:

* The trigger rises in bit time ``j`` when it is high in ``j`` and low in
  ``j - 1``.
* If ``j`` is bit ``b`` of word ``w`` (``j = 6w + b``, ``b`` from 0 to 5),
  sample ``n = 0`` of the sweep is word ``w + 1``. Sample 0 is thus the first
  word that begins after the bit time of the rise.
* The rule does not depend on where the gearbox cuts words, on the phase of
  the capture clock against the bit stream, or on the slips since the last
  restart.

A rise that moves by one bit time moves sample 0 only if it crosses a word
boundary, and then by exactly one word (one sample at 50 MS/s, 20 ns):

========================== ========= ======== ============
Rise in bit time ``j``     Word      Bit      Sample 0
========================== ========= ======== ============
``6w - 1``                 ``w - 1`` 5        word ``w``
``6w``                     ``w``     0        word ``w + 1``
``6w + 1`` to ``6w + 4``   ``w``     1 to 4   word ``w + 1``
``6w + 5``                 ``w``     5        word ``w + 1``
``6w + 6``                 ``w + 1`` 0        word ``w + 2``
========================== ========= ======== ============

The rule applies to the trigger that starts a block and to the trigger that
anchors the block grid. A rise is seen only in a word that the gearbox
passes as aligned with the frame word ``111000``. The bit before the first
bit of such a word is the last trigger bit of the previous such word, so
after training, the first good word is judged against the last good word
before the training (or against a low level after a capture reset). Later
triggers of a block never move sample 0 and are checked in capture clocks
(see Sweep timing).

In hardware the trigger's sampling instant trails that of the data lanes by
the lane delay (0.70 ns), which the trigger does not pass, plus the extra
insertion delay of the bridged edge clock (see the trigger section of the
external interface budgets). A trigger edge within that offset before
the lanes' sampling instant of bit time ``j`` is therefore taken in ``j + 1``.
The offset is fixed for a board and an image, so the rule keeps sample 0 on
the same ADC sample through every slip and restart. In simulation the offset
is zero, because ``sim/adc_source.sv`` changes the trigger together with the
lanes and the bridge model adds no delay.

``sim/adc_source.sv`` raises the trigger of sweep ``k`` in bit time
``6 (FIRST_RISE + k * SWEEP_WORDS) + rise_bit`` (``rise_bit`` is 3 by
default, and 6 or more reaches into the next word), holds it high for
``trigger_bits`` bit times (``6 * TRIGGER_HIGH`` by default), and records in
``last_rise`` the word ``w`` of the latest rise. The extra bit time of a slip (``slip_word``) belongs to no
word, and it repeats the trigger level of the bit time before it.

Sweep timing
~~~~~~~~~~~~

You start a block by pulsing ``arm`` with its tag on ``arm_block``, normally
in answer to ``boundary`` (see Block grid). The arm latches
``window_offset`` and ``trigger_tolerance`` and is carried into the capture
domain by a four-phase handshake. It is held until the capture domain is out
of reset, so an arm given in the first cycle after any reset is kept. The
block then starts on the trigger at the next counted block boundary, at most
``trigger_tolerance`` clocks from it. The arm must be in the capture domain
before that boundary's tolerance window opens, and an arm that comes later,
or while a block runs, waits for the following boundary. A second arm before
the start replaces the first. If no trigger comes within the tolerance, the
block is voided with cause 3 (none by half a sweep after the boundary) or 4
(one outside the tolerance), and no sample of it leaves.

From the starting trigger, sweeps are placed by counting words (sample
``n`` wraps after ``2 * SWEEP_SAMPLES`` words) and, equivalently, capture
clocks (``3 * SWEEP_SAMPLES`` a sweep, 7,500 at full size). Later triggers
never move the placement. Each is checked against the clock count:

* Expected trigger ``k`` (``k = 1 .. N_A-1``) is due ``k * 3 * SWEEP_SAMPLES``
  clocks after the first. A trigger seen at most ``trigger_tolerance`` clocks
  from that time passes.
* A trigger seen anywhere else in the block voids it with cause 4, early or
  late.
* If no trigger has passed by half a sweep after the due time, the block is
  voided with cause 3.

Trigger edges are seen only on the clocks that carry a word, so a trigger
moved by one sample is seen one or two clocks off. The check of the last
sweep's trigger ends half a sweep into that sweep, and the block ends when
that check and the last window sample are both done. Until its last window
sample, the block still checks every trigger edge: an edge after that check
which is more than ``trigger_tolerance`` clocks from the next counted boundary
voids the block with cause 4, like a spurious trigger anywhere else in the
block. The trigger at the next boundary is never a fault of the block and may
start the next block. After the last window sample no trigger is a fault of
the block, and the armed block is judged only by its own boundary trigger.

``sweep_seen`` pulses for every trigger edge on an aligned word, in a block
or not. ``block_started`` pulses once per started block.

Block grid
~~~~~~~~~~

The capture domain keeps the block boundary by counting capture clocks from
the last anchored trigger: ``3 * SWEEP_SAMPLES`` a sweep (7,500 at full size)
and ``N_A`` sweeps a block. Every started block anchors the grid on its first
trigger. The count runs on when triggers are missing or a block is voided,
so the boundaries after a trigger outage of any length are where they were.
Half a sweep before each counted boundary the capture domain pulses
``boundary`` in the processing domain. This is the arm point of the
sequencer, which arms the next block then or voids it.

A stop of the ADC clock shorter than the watchdog's 2 µs leaves the count
behind the triggers by the stopped clocks, with no capture reset, so every
trigger after it is early against the count. The watchdog reports every such
stop of three capture clocks or more (see Clock loss and restart), and the
report reaches the framer before the first word from after the stop. After a
report, a trigger that lies more than the tolerance but at most 160 clocks
before the start of a counted sweep moves the count onto it, so that the next
boundary is again where the triggers put it. The report holds until a trigger
that rose after the restart lies within the tolerance of a counted sweep
start, so a second move can follow when the first trigger after the stop was
cut by it. The last words from before the stop are still in the gearbox and
the word delay when the report arrives, and the first word after the stop
shows a trigger that rose during it as a rise at the restart, so no trigger
in the first 12 words after the report ends it. Such a trigger still moves
the count if it lies off the grid. In the testbench the report arrives 2 to
4 clocks after the restart and the first word from after the stop 9 or 10
clocks after it, 3 to 5 good words after the report. While the report holds, a
trigger up to 160 clocks late moves the count too, which undoes a move onto a
spurious early trigger at the next trigger. Without a report the count moves
only onto a trigger at most 6 clocks early, which covers the slip of a stop
too short to report, and only when that trigger repeats the slip of an earlier
one to within a clock with no trigger within the tolerance between them.
Without a report, therefore, neither a late trigger nor a single spurious
trigger moves the count. The tolerance is that of the block in capture, or of
the armed block when none is in capture.

The report itself voids the block in capture with cause 1 if the block has
window samples to come, because words after the stop are lost even when the
triggers still pass. The first trigger outside the tolerance voids it with
cause 4 otherwise. When an early trigger moves the count onto a block
boundary, it starts the armed block there, because the stop behind the slip
ended before that boundary. A stop in the last sweep of a block therefore
voids that block only, and the next block starts on its own boundary trigger.
A stop too short to report in the last sweep is the exception when its slip
exceeds the tolerance: the boundary trigger is then the first early one and
cannot move the count, so the armed block finds no trigger within its
tolerance and is voided with cause 3.

A processing reset does not reset the capture domain. It ends the running
block without a fault (the FIFO refuses its samples while the reset lasts,
and the block is void anyway) and drops a pending arm, while the watchdog
and the grid keep running on ``rst_power``, which only power-up and a loss of
PLL lock assert. Capture therefore resumes at the next boundary that the grid
counts.

While the capture domain is in reset (a clock loss or ``capture_reset``) the
grid is lost, and ``capture_boundary`` carries the boundary in the
processing domain. It counts processing clocks between two arm points of the
grid in a row, which measures the block period at the actual ratio of the
ADC and oscillator clocks, and accepts the count only within 1/1024 of
``N_A * 4 * SWEEP_SAMPLES``. Without a grid it pulses ``boundary`` one
measured period after the last arm point, and again every period. A
processing reset does not clear it. At 100 ppm a block is 10.24 µs longer or
shorter than nominal at full size, so a timer of nominal length would be more
than half a sweep off after five blocks. The measured period is exact to one
processing clock (10 ns) a block.

The timer also predicts an arm point whose grid event was lost while the
grid still looked anchored, which happens when the clock stops less than
2 µs before the arm point. It then pulses ``boundary`` as soon as the grid is
seen lost, and counts the next period from the arm point that it missed.

An arm sent while the grid is lost carries a re-anchor request. The capture
domain opens a window of one sweep when it takes the arm, and the first
trigger in it anchors the grid and starts the block. ``reanchored`` then
pulses, and the sequencer reports the re-anchored boundary with its block
number in an event (below). If the window passes without a trigger, the
block is voided with cause 3 and the next predicted boundary tries again.
The window must contain the boundary trigger and not the one a sweep later,
so a re-anchoring arm is sent only in time for its boundary, at least 64
processing clocks before it (the boundary is ``2 * SWEEP_SAMPLES`` processing
clocks after the ``boundary`` pulse of its arm point). An arm given while the capture domain is held waits (see Armed block).

Until a period has been measured (after power-up, two arm points of a grid
are needed), the grid anchors on the first trigger that it sees, with or
without an arm, and an armed block starts on that trigger. Until then a clock
loss or a capture reset loses the grid, and no arm point comes until it
anchors again.

A payload computer that must move the grid, for instance after the radar's
trigger timing restarted at a new phase, sets ``capture_reset`` for a moment.
The next armed block then re-anchors on the first trigger within half a
sweep of the predicted boundary.

Re-anchor event
^^^^^^^^^^^^^^^

The sequencer reports each re-anchor as an event word of kind 7:

=========== ====================================================
Bits        Field
=========== ====================================================
31:28       kind, 7 (re-anchored)
27:24       0
17:16       block tag of the block that starts at the boundary
15:0        its block number, the last armed number in ``BLOCK``
=========== ====================================================

It goes into ``LAST_EVENT`` and the status datagram like every event, and it
sets ``EVENTS`` bit 12, which can raise the interrupt (``IRQ_ENABLE`` bit 12).

Down-conversion
~~~~~~~~~~~~~~~

The mixer multiplies sample ``n`` by ``(-j)**n``. Even samples are kept in an
8-deep I line and odd samples in a 16-deep Q line, both 13 bits. I of complex
sample ``m`` is the oldest entry of the I line (``v_I[2m-14]``) times 8. Q
is the 16-tap odd-phase sum of the half-band filter. The symmetric taps are
folded into 8 pre-added pairs, and three MULT18X18D per channel work through
them in three groups on the three clocks after each odd sample. Odd samples
are exactly three clocks apart while the lanes are aligned, so the Q line
holds still for the whole sum. This is a functional assumption inside one
clock domain, and the testbench asserts it on every odd sample of a running
block. The products are added in two adder stages and accumulated over the
three groups, then ``round_13`` and ``sat16`` give Q. The unit uses 6 of its
8 MULT18X18D. Yosys infers them from the ``*`` operator.

The window takes samples ``m = window_offset .. window_offset + N_R - 1`` of
each sweep. Their tags are ``line`` (sweep number in the block), ``sol`` and
``eol`` at the first and last window sample, ``sob`` on sweep 0, ``eob`` on
sweep ``N_A - 1`` and ``block`` from the arm. ``window_offset`` must lie in
the specification's range (16 to ``SWEEP_SAMPLES - N_R``). The hardware does
not check it.

The FIFO carries the two samples and the flags, 70 bits. It holds
``2**(RANGE_LOG2 - 1)`` entries and at least 512: 1,024 in four DP16KD at
full size, which fill in 40.96 µs of window stream (25 M pairs a second),
and 512 at the reduced size. You can hold ``out_ready`` low for at most that
long before an overflow. The depth follows the range size because the range
unit's forward transform refuses input for one zero frame of
``2 * 2**RANGE_LOG2`` processing clocks after a block's last line, and the
next block's first window can meet it (22.88 µs at full size,
``runs/full-length.md``). With 512 entries the full-size design overflowed
there. The read side rebuilds ``line``, which restarts at 0 on a line
start with ``sob`` and counts up by one at every other line start.

Clock loss and restart
~~~~~~~~~~~~~~~~~~~~~~

A 4-bit counter on ``clk_capture`` with no reset toggles its top bit every 8
capture clocks. The processing domain synchronizes it and declares the clock
lost when no edge arrives for 200 clocks (2 µs). From then on the capture
domain is held in reset, ``clock_ok`` is low and one fault pulse with cause 1
is given.

The same counter's bit 1 toggles every 2 capture clocks (26.7 ns), and its
synchronized edges are seen 1 to 4 processing clocks apart while the clock
runs. A gap of 5 processing clocks or more is reported as a short stop, once
a gap, while ``clock_ok`` is high. A stop of three capture clocks or more
always gives one, and a stop of one or two may not. The report is a toggle
that a synchronizer carries into the capture domain. It can come up to two
capture clocks after the clock restarts, and arrives at most six capture
clocks after it, so the gearbox's words pass six registers before the framer
and no word from after the stop is judged before its report. The toggle is
held low while the capture domain is held in reset.

The edge clock and divider are left running while the clock is lost, so the
watchdog can see the clock return. After 8 edges without a timeout the
processing domain runs the restart sequence, each step 8 processing clocks
long: ``STOP`` of both ECLKSYNCBs high, ``RST`` of the CLKDIVF and the six
IDDRX2Fs high, ``RST`` low, ``STOP`` low. Because both edge clocks are
stopped while the reset is released, the trigger's gearbox groups its bits
like the lanes' gearboxes. The capture reset is then released and the
watchdog waits for 8 more edges before it sets ``clock_ok``. The gearbox
retrains, and capture resumes at the next arm. The same sequence runs after
``rst_power``, so the capture domain starts cleanly at power-up.

Faults
~~~~~~

A fault voids the block whose samples it reaches and no other (see the
specification's "Blocks and capture faults"). A block is in capture from its
starting trigger until one processing clock after its last window sample
(``eob`` and ``eol``) leaves the FIFO, and the armed block is the one of the
last ``arm`` that has neither started nor been voided. A voided block's
samples stop at once (the partial line is not completed), and its samples
already in the FIFO still leave. The downstream units must drop them by block
tag, as for any abort.

===== ======================== ============================================================
Cause Name                     When
===== ======================== ============================================================
1     clock lost               no watchdog edge for 2 µs, or a short stop reported while a
                               block has window samples to come
2     frame error              a word with a wrong frame pattern while a block has window
                               samples to come
3     trigger missing          no trigger within tolerance by half a sweep after it was due
4     trigger early or late    a trigger outside the tolerance window during a block or in
                               its boundary check window
5     overflow                 a window sample finds the FIFO full
6     capture reset            ``capture_reset`` rises while the clock runs
===== ======================== ============================================================

The boundary check window runs from ``trigger_tolerance`` clocks before the
counted boundary to half a sweep after it. An earlier trigger does not void
the armed block.

Each void leaves as one ``fault`` pulse with ``fault_cause`` and
``fault_block``, the tag of the voided block:

========================================== ======= ==============================================
Fault                                      Cause   ``fault_block``
========================================== ======= ==============================================
short stop, frame error, overflow, a       1 to 5  the block in capture
sweep's trigger check
the boundary trigger outside the           3, 4    the armed block
tolerance or missing
clock loss or capture reset rising         1, 6    the block in capture, and the armed block if its
                                                   boundary has passed
the same with neither block                1, 6    the tag two after that of the last ``arm``,
                                                   which no live block has, so that it voids
                                                   nothing and is still counted
capture domain held at the armed block's   1, 6    the armed block, cause 1 while ``clock_ok`` is
boundary                                           low and 6 otherwise
========================================== ======= ==============================================

The armed block's boundary is, for this rule, ``2 * SWEEP_SAMPLES``
processing clocks after the ``boundary`` pulse of its arm point (see Armed
block). The faults of the capture domain cross by two four-phase handshakes,
one for the block in capture and one for the armed block, so faults of both
blocks in one capture clock both arrive. A second fault of the same block
that meets its handshake in flight is dropped, because its block is already
void. A frame error with no window sample to come gives no fault and only
retrains. A reset of the capture domain clears both handshakes, and the clock
loss or reset then reports the blocks that they named. At most one pulse
leaves in a processing clock. Faults that arise in one processing clock leave
on consecutive clocks, in this order: the clock loss or reset of the block in
capture, that of the armed block, the capture domain's fault of the block in
capture, its fault of the armed block, and the fault that voided nothing. A
clock loss or reset whose block had a fault from the capture domain in the
same clock is reported as voiding nothing.

Armed block
^^^^^^^^^^^

The processing side keeps the last arm until its block starts
(``block_started``, with the tag of the started block) or one of the faults
above voids it. An arm is due at the boundary half a sweep after the latest
``boundary`` pulse if it comes at least 64 processing clocks before that
boundary, and otherwise at the following one, which it becomes due at when
the next ``boundary`` pulse comes. The sequencer arms within a few dozen
clocks of the pulse. While the capture domain is held, the arm waits. A reset
of the capture domain makes it forget an arm it had taken, so the arm is sent
again when the hold ends, if a re-anchoring arm still has the 64 clocks (see
Block grid). An arm still held back at the boundary it is due at voids its
block, and a hold that starts after that boundary, before the block started,
voids it at once. A fault of 2 µs or less after the arm, or a capture reset
that ends in time for the gearbox to realign before the boundary trigger,
therefore leaves the armed block to its boundary, where it starts normally,
or re-anchors the grid if the reset lost it.

Resets
~~~~~~

``capture_reset`` (a register level) and a clock loss hold the capture
domain in reset through ``reset_sync``, one processing clock after the level
rises. Because the FIFO clears both of its sides on either side's reset,
``out_valid`` is low for the whole capture reset and for every processing
reset. An arm given during a capture reset waits for its end, and an arm
that the capture domain took before the reset is sent again after it (see
Armed block). ``rst_power`` resets the watchdog, so the capture domain
stays held after power-up until the restart sequence has run. ``rst_proc``
resets only the processing side of the unit, and a capture fault that was
raised before it is acknowledged without being reported.

A capture reset while the clock runs gives a fault with cause 6 for the
block in capture, as a clock loss gives cause 1, so that the sequencer voids
the block at once and sends ``capture_abort`` downstream. The reset clears the
FIFO under the running block, and the range unit frames its FFT input by
counting from a line start. Without the abort it keeps the partial line, the
first line of the next block completes it, and every later line of that
block straddles two sweeps. The ``resets_capture`` scenario of the top-level
testbench showed exactly this (block 6 differed from the model in every
line) before the fault was added.

Ports
~~~~~

===================== === ========== ====================================================
Port                  Dir Clock      Meaning
===================== === ========== ====================================================
``adc_dco``           in  pin        ADC bit clock, 150 MHz DDR
``adc_fco``           in  pin        frame, ``111000`` per word
``adc_data[3:0]``     in  pin        ``{V1, V0, H1, H0}``
``adc_trigger``       in  pin        sweep trigger
``clk_proc``          in  processing 100 MHz
``rst_proc``          in  processing domain reset, ends the running block
``rst_power``         in  processing power-up reset, watchdog and boundary timer
``capture_reset``     in  processing level, holds the capture domain in reset
``window_offset``     in  processing latched at ``arm``
``trigger_tolerance`` in  processing capture clocks, latched at ``arm``
``arm``               in  processing pulse, start block ``arm_block`` at the next trigger
``arm_block``         in  processing block tag
``out_valid``         out processing stream of H and V pairs
``out_ready``         in  processing
``out_h``, ``out_v``  out processing ``cplx16_t``
``out_tag``           out processing ``tag_t``
``block_started``     out processing pulse
``sweep_seen``        out processing pulse per trigger
``boundary``          out processing pulse, arm point half a sweep before a block boundary
``reanchored``        out processing pulse, the grid was anchored again by an armed block
``fault``             out processing pulse, with ``fault_cause`` and ``fault_block``
``fault_cause``       out processing see Faults
``fault_block``       out processing block tag of the voided block, see Faults
``clock_ok``          out processing level
``aligned``           out processing level, synchronized
``clk_capture``       out capture    75 MHz, for the top level's use
===================== === ========== ====================================================

The parameters are ``RANGE_LOG2``, ``AZ_LOG2``, ``SWEEP_SAMPLES``,
``FIFO_DEPTH_LOG2`` (``RANGE_LOG2 - 1``, at least 9) and ``TIMEOUT_CYCLES`` (200).

Latency
~~~~~~~

A word reaches the framer seven capture clocks after its IDDRX2F transfer,
six of them in the registers that let a short stop's report arrive first. A
window sample is written into the FIFO ten capture clocks after its odd word
reaches the framer. The FIFO
adds three to four processing clocks before ``out_valid``. A clock loss is
reported 2 µs after the last watchdog edge plus two processing clocks.

Clock crossings
~~~~~~~~~~~~~~~

The unit's crossings are the FIFO (pointers, read data and resets),
single-bit synchronizers for the watchdog and its beat, the short stop
report, ``aligned``, the grid's anchored level, the timer's measured-period level and the three handshakes (the arm
and the two fault channels), four ``sync_pulse`` cells (``block_started``,
``sweep_seen``, the grid's arm point and the re-anchor), the handshake data
of the arm (block, offset, tolerance, re-anchor), of the faults (cause, block)
and of the started block's tag (loaded with the start and read when
``block_started`` arrives), the capture ``reset_sync``, the
``reset_sync`` that carries the processing reset into the framer, and the
restart sequence into both ECLKSYNCB, the CLKDIVF and the six IDDRX2F.
``scripts/cdc_check.py`` models ``DELAYG`` as a buffer from ``A`` to ``Z``.
On the full-size netlist of commit d4d1d38 (``tests/unit/cdc/run``) it finds
71 crossings in the whole design, all synchronized. With the trigger's edge
clock, the same test synthesized the reduced configuration of commit acd7d4f
and found 95 crossings, all synchronized (46 checks passed).

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Figures are for the full size, from ``tests/unit/capture/ooc`` (Yosys
``synth_ecp5 -nowidelut``, then nextpnr-ecp5 ``--85k --package CABGA554
--speed 8 --out-of-context --placer static``) on ``capture_core``, with
``clk_capture`` constrained to 100 MHz and ``clk_proc`` to 133 MHz. ``SEED``
selects the placer seed. Seeds 1 and 2 were run on commit acd7d4f
(``SEED=1`` and ``SEED=2 tests/unit/capture/ooc``), side by side.

==================== =========== =========== =========== ===========
Figure               Seed 1      Seed 2      Before grid Target
==================== =========== =========== =========== ===========
LUT4                 1,563       1,563       1,352       2,800
TRELLIS_FF           1,959       1,959       1,868
DP16KD               2           2           2           2
MULT18X18D           6           6           6           8
Fmax ``clk_capture`` 119.3 MHz   128.5 MHz   130.6 MHz   100 MHz
Fmax ``clk_proc``    160.4 MHz   157.4 MHz   187.5 MHz   133 MHz
==================== =========== =========== =========== ===========

The bit-resolution trigger changed only the primitives in ``capture``, so
``capture_core`` is the same logic as before it. The seed 1 figure of the
earlier run was 124.4 MHz for the capture clock and 159.0 MHz for the
processing clock. The figures before the grid are the worst of seeds 1 to 3
(136.9, 153.2 and 130.6 MHz for the capture clock, 190.0, 187.9 and 187.5
MHz for the processing clock). The longest capture path runs from the
framer's boundary compare through the start decision to the grid counters.
The LUT4 figure is nextpnr's count before packing and includes the carry
LUTs. The reduced configuration of the whole unit synthesizes to 773 LUT4,
341 CCU2C and 1,923 flip-flops with the same block RAM and multipliers.
``scripts/cdc_check.py`` finds 28 crossings in the unit, all synchronized,
among them the restart sequence into both edge clocks and the trigger's
``IDDRX2F``. The routed delays of the crossing paths were below 2.7 ns
before the grid and have not been measured again.

The one-fault rule (the second fault handshake, the armed block, the fault
slots and the registered last-sample flags) was placed with the same script
and tools on seeds 1 and 2, beside the RTL before it:

==================== =========== =========== =========== ===========
Figure               Before, 1   Before, 2   After, 1    After, 2
==================== =========== =========== =========== ===========
LUT4                 1,573       1,573       1,754       1,754
TRELLIS_FF           1,967       1,967       2,039       2,039
Fmax ``clk_capture`` 120.3 MHz   119.0 MHz   119.1 MHz   108.3 MHz
Fmax ``clk_proc``    156.5 MHz   155.1 MHz   153.9 MHz   163.0 MHz
==================== =========== =========== =========== ===========

The first routed run of the rule reached only 129.1 MHz for the processing
clock on seed 1, on a path from the FIFO's block RAM output
(4.26 ns clock to output) through the last-sample flags into the fault
slots, so those flags are registered. ``scripts/cdc_check.py`` then finds 31
crossings in the unit (28 before), all synchronized, the started block's tag
among them as handshake data. On its pins, routed, the unit reaches 107.6 and
109.2 MHz for the capture clock and 116.2 and 116.7 MHz for the processing
clock on seeds 1 and 2, and the edge clocks are promoted as below.

The same script then places the whole unit on its pins (``capture_pins``
in ``tests/unit/capture``, pins and I/O types from ``constraints/focuser.lpf``,
the oscillator pin standing in for a 100 MHz processing clock) and fails
unless nextpnr promotes ``eclk`` to a bank 6 edge clock and ``eclk_right``
to a bank 3 edge clock. Both seeds pass, with 111.4 and 113.3 MHz for the
capture clock and 112.3 and 105.4 MHz for the processing clock. With the
trigger's ``IDDRX2F`` moved to the left edge clock, the run stops::

   ERROR: Unable to route edge clock source 'u_capture.eclk' to pin
   'u_capture.eclk$eclk6_0$buffer.ECLKI' using dedicated routing.

With the grid rules of commit be956cc (the short stop report, six word
registers, the held slip of an early trigger and the 12-word hold of a
report), ``capture_core`` on seed 1 packs into 2,098 TRELLIS_COMB and 2,286
TRELLIS_FF and reaches 110.2 MHz for the capture clock and 159.8 MHz for the
processing clock, routed, and the unit on its pins 115.4 MHz
and 115.5 MHz, with both edge clocks promoted as above.

Verification
~~~~~~~~~~~~

``tests/unit/capture/run`` tests the five primitive models in Icarus, lints
the unit with ``verilator -Wall``, and runs the testbench (``tb_capture``
with ``sim/adc_source.sv``) in Verilator at the reduced size (160 samples a
sweep, ``N_R`` 128, ``N_A`` 64) and at full size. Every window sample is
compared with ``downconvert()`` of ``model/fixedpoint.py``, together with
its tag. Each block is checked from its own starting trigger, with sample 0
exactly the word after the word of the rise. Expected
faults are compared exactly, and a transfer while either reset is asserted
fails the run. The input is random with full-scale bursts that saturate Q in
both directions. The output is ready 70% of the time. In the scenarios
marked grid below, every block must start a whole number of blocks after the
first one, the count of re-anchors is checked, and each arm point that the
timer predicted while the clock ran must lie within 6 words (120 ns) of the
grid's own arm points. In ``jump_mid``, ``jump_last`` and ``jump_boundary``
the jumped triggers start later blocks a word off the first block's grid, so
every block must start a whole number of blocks of sweeps after the first,
with no re-anchor.

``sim/adc_source.sv`` models the ADC at the pins. It sends one sample per
channel per word from a queue (``push`` or ``load`` of a file of ``hhh vvv``
hex lines, zeros once empty) and raises the trigger of sweep ``k`` in word
``FIRST_RISE + k * SWEEP_WORDS``. The trigger therefore follows the ADC's own
sample count, as a trigger from the radar's timing would, and a drifting bit
clock moves it too. Its knobs can be set at any time:

================================ ==========================================================
Knob                             Effect
================================ ==========================================================
``ppm``                          bit clock period scaled by ``1 + ppm * 1e-6``
``stop_word``, ``stop_ns``       bit clock and lanes held for ``stop_ns`` before that word
``slip_word``                    one extra bit time on every lane before that word
``drop_sweep``, ``drop_until``   the triggers of those sweeps left out
``lose_word``, ``lose_words``    bit clock stopped for that many word times before that
                                 word, their samples lost and the trigger timing kept
``lose_bits``                    that many bit times more in the stop, cut from the next
                                 word, so the frame breaks
``extra_word``                   one more trigger pulse, as wide as the others, rising in
                                 bit ``rise_bit`` of that word
``extra_sweep``, ``extra_bits``  one more pulse rising that many bit times after the rise
                                 of that sweep's trigger, before it if negative
``trigger_bits``                 bit times that every trigger pulse is high
``jump_sweep``, ``jump_bits``    every trigger from that sweep on that many bit times
                                 earlier
``shift_sweep``, ``shift_words`` that sweep's trigger moved by whole words
``rise_bit``                     bit time of every rise, counted from the first bit of
                                 its word (3, see Trigger and sample 0)
``clock_lag_ns``                 bit clock edges moved later, as by the edge-clock insertion
``unsettled_ns``                 each lane at the wrong level this long on each side of a
                                 bit edge
================================ ==========================================================

==================== ==================================================== ================
Scenario             Stimulus                                             Faults
==================== ==================================================== ================
``basic`` (grid)     two blocks back to back, one trigger moved by one    none
                     sample (within tolerance 2)
``drift_fast/slow``  bit clock at +100 and -100 ppm                       none
(grid)
``clock_stop``       bit clock stopped 5 µs mid-sweep, then a good block  1
``slip``             one extra bit on every lane mid-block                2
``anchor``           rise in bit 0 of its word, a slip, rise in bit 5, a  2 for tags 0 and 1
                     slip, rise in bit 0 again
``short_slip``       clock stopped 1 µs with a slip                       1
``short_stop``       bit clock stopped 1.5 µs in sweep 20 of block 0,     1 for block 0
(grid)               the triggers on their own timebase, blocks 1 and 2
                     armed at their arm points and captured
``last_stop*``       the same in block 0's last sweep: 1.32 µs from 0.58  1 for block 0
(grid)               µs after its trigger, 0.9 µs from 0.5 µs, 1.6 µs
                     from 3 µs, 0.42 µs from 2 µs (block 0's window
                     ends before the moved trigger), and 1.32 µs plus
                     3 bit times (frame broken)
``tiny_*`` (grid)    bit clock stopped 2 to 4 words (3 to 6 capture       1 for block 0
                     clocks) in sweep 20 or 63 at all four phases of the
                     watchdog's beat, some with 1 to 5 bit times more
                     (frame broken)
``extra_last_*``     an extra trigger pulse 19, 20, 21, 36, 37 or 38      4 for block 0
(grid)               clocks before the trigger of block 0's last sweep
``extra_boundary``   an extra pulse 101 clocks before block 1's boundary  4 for block 0
(grid)               trigger, in block 0's window
``extra_boundary_    an extra pulse 30 clocks before block 1's boundary   none
late`` (grid)        trigger, after block 0's last window sample
``extra_mid``,       an extra pulse 50 or 14 clocks before the trigger    4 for block 0
``extra_mid_near``   of sweep 30
(grid)
``ring_last_*``      with 40 ns triggers, a 40 ns pulse 16 to 28 bit      4 for block 0
(grid)               times (4 to 7 clocks) after the trigger of block
                     0's last sweep
``ring_prev_*``,     the same 19 or 24 bit times after the trigger of     4 for block 0
``ring_mid_20``      sweep 62, and 20 after that of sweep 30
(grid)
``near_mid_*``,      the same 18 or 24 bit times before the trigger of    4 for block 0
``near_last_*``      sweep 30, and 18, 22 or 28 before that of sweep 63
(grid)
``spurious_pair``    tolerance 0, the triggers of sweeps 30 and 31 left   4 for block 0
(grid)               out, a 40 ns pulse 6 bit times before the first
                     and 24 before the second (2 and 6 clocks early)
``jump_none`` (grid) tolerance 0, 40 ns triggers                          none
``jump_mid``,        tolerance 0, 40 ns triggers, every trigger from      4 for block 0
``jump_last``        sweep 30 or 63 on 6 bit times earlier
``jump_boundary``    the same from block 1's boundary trigger on, which   3 for block 1
                     lies before the boundary check window
``*_40ns`` (grid)    ``short_stop`` and the ``last_stop*`` scenarios      1 for block 0
                     with 40 ns triggers
``stop_after_*``     bit clock stopped 20 words from word 298 of block    none
(grid)               0's last sweep, after its last window sample, with
                     the default and with 40 ns triggers
``stop_spurious_*``  the ``short_stop`` stop with 40 ns triggers, and a   1 for block 0
(grid)               40 ns pulse 30 or 90 clocks before the trigger of
                     sweep 22, while the report holds
``stop_ring_*``      the same stop, and a 40 ns pulse 18 or 24 bit        1 for block 0
(grid)               times after the trigger of sweep 21, which moves
                     the count
``high_100ns_*``,    bit clock stopped 3, 5 or 6 words (100 ns triggers)  1 for block 0
``high_1us_*``       or 5 to 40 words (1 µs triggers) from the word
(grid)               before the word of sweep 20's rise, restarting while
                     the pulse is high, and 40 words from 0 and 20 words
                     before it
``high_last_*``      the same, 4, 28 or 40 words, at the trigger of       1 for block 0
(grid)               block 0's last sweep
``after_rise_*``     with 100 ns triggers, bit clock stopped 5 to 40      1 for block 0
(grid)               words from 1 to 4 words after the word of sweep
                     20's rise, one with 3 bit times more
``missing`` (grid)   trigger of sweep 5 left out                          3
``early``, ``late``  trigger of sweep 7 moved 3 samples                   4
(grid)
``overflow``         output not ready until the FIFO fills                5
``capture_reset``    ``capture_reset`` for 2 µs mid-block, arm in the     6
                     first cycle after it
``proc_reset``       ``rst_proc`` for 200 ns mid-block, arm in the first  none
(grid)               cycle after it
``full``             full size, first four sweeps of a block              none
``outage`` (grid)    a block armed at every arm point, triggers missing   3 for tags 0 to 3
                     from the middle of the first block over the next
                     three boundaries
``loss_fast/slow``   a block armed at every arm point, ADC clock at +100  1 for the running
(grid, 1 re-anchor)  and -100 ppm, clock lost for 6.3 block periods in    block, 1 for each
                     the third block with the trigger timing kept         of the six armed
                                                                          blocks at its
                                                                          boundary
``reset_after_arm``  ``capture_reset`` for 500 ns 40 words after block 1  6 for block 0
(grid)               was armed, in block 0's last window
``slip_after_arm``   a slipped word at the same point                     2 for block 0
(grid)
==================== ==================================================== ================

In every scenario with a short stop the testbench times the stop from the
capture clock's own edges. A stop of 39 ns or more must be reported within
six capture clocks of the restart, and no word from after the stop may reach
the framer in that time. The first word from after the stop must be one of
the 12 good words after the report, which cannot end it (3 to 5 in every
scenario). Every sample that block 0 sends before its void is
compared with the model, none may come from a line after the stop, and
blocks 1 and 2 are compared whole.

Every fault scenario ends with a good block that must match the model. In
the clock-stop and capture-reset scenarios no block period has been measured
yet, so the arm that comes in the first cycle after the capture reset is
kept and starts on the first trigger. In the clock-loss scenarios the block
after the loss re-anchors the grid, and its timer-predicted arm point lies
156 words ahead of the boundary, as the counted ones do. ``PLANT`` selects a planted fault, and each makes the run fail:
``tap`` (one coefficient), ``mixer`` (one sign), ``tolerance`` (a wider
window), ``timeout`` (a dead watchdog), ``reset`` (``out_valid`` forced during
reset), ``prims`` (a fault in each primitive model), ``delay`` (no lane
delay), ``ratio`` (the nominal block period instead of the measured one,
whose predicted arm points land 14 words off), ``regrid`` (the grid taken
from any trigger between blocks), ``slip_start`` (no armed block started
on a moved boundary trigger), ``stop_void`` (no void on a short stop
report), ``stop_lag`` (two word registers before the framer instead of
six), ``single_near`` (a single early trigger up to 6 clocks off moves the
count without a report), ``repeat_any`` (any two such triggers move it),
``report_early`` (only an early trigger moves the count while a report
holds), ``settle_off`` (a trigger on the grid in the 12 words after a
report ends it), ``settle_short`` (3 words instead of 12),
``offset`` (a wrong window offset),
``nofault`` (the fault knobs left off), ``spacing`` (the odd-sample
assertion made stricter) and ``anchor`` (the trigger sampled by one flip-flop
on each capture clock, its sample standing for all four bits).

Not done
~~~~~~~~

* Pin-to-IDDRX2F timing and the edge clock tree are not timed here. The
  lane budget above rests on assumed figures only.
* The full-size simulation covers four sweeps, not a whole block. Block
  length and sweep counters are covered at the reduced size only.
* ``ALIGNWD`` of IDDRX2F is not modeled (the unit ties it low), and the
  primitive models follow the behavior described here, not a vendor model.
  The ``ECLKBRIDGECS`` model adds no delay, so simulation does not show the
  right edge clock's lag (see the trigger budget).
* A stop of one or two capture clocks may go unreported. If it keeps the
  frame (a whole number of samples) and the triggers stay within the
  tolerance, its block is delivered with the lost samples, and a one-word
  stop did so at two of four beat phases in a trial run that is not in the
  table.
* A block that starts on a trigger edge reaching the framer after a stop
  report, from the last words before the stop or shown at the restart, is
  not voided by the report. A stop of two words (three clocks) that begins
  one to three words after the word of a boundary trigger's rise, or one
  across that rise, therefore delivers the block with every window moved
  by the lost words and no fault, and a longer one voids it with cause 4 a
  sweep later instead of cause 1. The report cannot tell the last word from
  before the stop from the first after it, so voiding every block that
  starts in the 12 words would also void one whose trigger rose after the
  restart.
* Nothing in the hardware checks ``window_offset``.
* With ``window_offset`` at its largest, the last window sample of a block is
  in the word of the next block's trigger, so a next trigger early by a
  sample cannot start that block, which is voided with cause 4.
* The trigger check after the last sweep's check uses the running block's
  ``trigger_tolerance`` for the next boundary, not the armed block's, so a
  change of tolerance between two blocks can void the older one for a next
  trigger that the newer one takes.
* A clock loss or capture reset in the same processing clock as a fault of
  the block in capture from the capture domain sends two messages, the void
  and a fault that voided nothing, and both are counted.
* The processing side follows one armed block. A second ``arm`` before the
  first block started or was voided replaces it, and the sequencer never
  hears of the first again (the sequencer arms once an arm point).
* After power-up the grid anchors on the first trigger on an aligned word,
  and until two arm points of that grid have been counted, a clock loss
  loses the boundary.
