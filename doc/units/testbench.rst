Top-level testbench
===================

The top-level testbench (``tests/top/tb_top.sv``) drives ``focuser_top`` at
the reduced configuration through its pins and checks every image byte
against the bit-exact model. It runs in Verilator with ``--binary --timing``.
Around the design it places:

======================= ====================== ==============================================
Model                   File                   Connected to
======================= ====================== ==============================================
25 MHz oscillator       ``tb_top.sv``          ``osc_25m``, both PLL models run from it
dual ADC                ``sim/adc_source.sv``  bit clock, frame, four lanes, sweep trigger
                                               (the trigger can be held low for an outage)
four SRAM chips         ``sim/sram_model.sv``  both 98-pin buses, chip 0 on DQ[35:0], clocks
                                               delayed 0.3 ns by the board trace, read
                                               data valid only inside its window (below)
payload computer        ``sim/spi_master.sv``  SPI slave port and ``irq``, MISO delayed 12 ns
configuration flash     ``sim/flash_model.sv`` flash pins, clock from the ``USRMCLK`` model,
                                               WP# low, bottom 64 KB under the protect bits
PHY receiver            ``sim/rgmii_sink.sv``  RGMII transmit pins, deaf while ``phy_rst_n``
                                               is low
PHY management          ``tb_top.sv``          ``mdc`` and ``mdio``, clause 22, PHY address 1
ADC control receiver    ``tb_top.sv``          ``adc_sclk``, ``adc_csb``, ``adc_sdio``
======================= ====================== ==============================================

The ADC samples, the geometry and the expected images come from the vector
writer of the bit-exact model (``python3 -m model.vectors``), which the run
script calls with a fixed seed per scenario into ``build/top/vectors/``.

The 12 ns on MISO is the pad, board and master input share of the register
port's read budget (Interface, SPI register port, Timing), so a read faster
than the port supports fails here as it would on the board. The testbench
sets the flash update region to 64 KB to 68 KB (``GOLDEN_END``,
``UPDATE_BASE`` and ``UPDATE_SIZE`` of ``focuser_top``), which keeps a verify
under 1.3 ms of simulated time. The full-size region is 4 MB.

SRAM model and returned clocks
------------------------------

The SRAM model drives a read word onto the bus ``t_CO`` plus the board trace
after its clock edge and makes it valid at the capture flops only inside the
window of the read budget (External interface budgets, SRAM read with the
returned clock). Outside the window the word is unknown: X under Icarus and
random bits from a generator of the model's own under Verilator, so the
testbench's random sequence is the same as without it. Measured at the FPGA
pins from the returned clock edge that launched the word, the window of one
chip is

==================================== =========== ====================================
Edge                                 ns          Terms
==================================== =========== ====================================
opens                                3.4         clock to data 3.0, trace mismatch
                                                 0.1, capture register setup 0.3
closes                               6.85        period 6.25, output hold 1.0, trace
                                                 mismatch 0.1, capture register hold
                                                 0.3
width                                3.45
==================================== =========== ====================================

The capture register's setup and hold are taken off the window because the
flops in simulation have none, so a sample inside the window is exactly a
sample that the budget allows. The simulated design has no route delays, so
the read data also takes the slowest routed delay from a pad of its chip to
the capture flop (0.747 ns on chip 0 and 0.722 ns on chip 1, the pinned runs
of the read budget), which moves both ends of the window later.
``window_open()`` and ``window_close()`` of each model instance give its
window at the flop, chip 1's with its skew.

The ``DELAYF`` model (``sim/prims/DELAYF.v``) holds a setting of 0 to 127
and delays every edge of ``A`` by the setting times the tap, with no delay at
setting 0. While ``LOADN`` is low the setting is ``DEL_VALUE`` and ``CFLAG``
is low. With ``LOADN`` high each rising edge of ``MOVE`` steps the setting by
one, up with ``DIRECTION`` 0 and down with 1, and stops at 0 and 127, where
``CFLAG`` rises if the step was towards that limit. These rules are assumed
from the cell's port names and have not been checked against the device
documentation, in particular which edge of ``MOVE`` steps and when
``DIRECTION`` is taken. The model takes ``DIRECTION`` at the rising edge and
reports an error (``$error``, which fails any run) if it changes while
``MOVE`` is high, so that a device that takes it at the falling edge would
step the same way. The
step time and any glitch while the setting moves are not modeled.
``tests/unit/sram/run`` tests the model in Verilator at taps of 25, 20 and
30 ps and in Icarus at 30 ps, and a planted fault that wraps the setting
past its limits must fail the test.

Every run takes these plusargs, so one build runs every point:

=========================== ======= ===========================================================
Plusarg                     Default Effect
=========================== ======= ===========================================================
``+return_insertion_ns=``   2.0     returned clock delay from its pad to the capture flops, the
                                    clock network's insertion delay
``+return_duty=``           50      high time of the returned clock at the flops, in percent of
                                    the period
``+chip_skew_ns=``          0       chip 1's clock against chip 0's, so chip 1's window moves by
                                    it; a negative skew delays chip 0 and its returned clock
``+delayf_tap_ps=``         25      step of every ``DELAYF`` model
``+sram_window_ns=``        3.45    window width, narrowed equally at both ends
``+sram_unknown``                   read data unknown at every instant
``+sram_keeper``                    every released DQ line holds the last level that the FPGA
                                    or a chip drove on it
=========================== ======= ===========================================================

The SRAM unit testbench (``tests/unit/sram/tb_sram.sv``) uses the same model
and knobs for its read eye runs, each at 16 lines of 32 samples:

========================= ===================================================================
Run                       Expected
========================= ===================================================================
``+eye``                  both banks trained within 2 ms with no lane failed, every lane's
                          sample instant inside its chip's window and at least
                          (ceil(w/2) − 1) taps from either end, every width at least 60 taps
                          and no more than the window at 20 ps, all nine ``DELAYF`` of a lane
                          at its delay, the processing copies equal, then a block captured
                          and moved through passes 1 to 3 exactly, and pass 1 in bank B
``+eye_reset_sram``       a second SRAM reset 10 µs into a training: every ``DELAYF`` at 0,
                          every lane on the falling edge and every result cleared during it,
                          no bus access in it, the training repeated in the same number of
                          cycles as after power-up with the same settings, a sample held from
                          the first cycle after the reset refused until ``sram_ready`` and
                          then written, then the ``+eye`` checks
``+eye_reset_proc``       a processing reset 10 µs into a training: the processing copies 0
                          in the reset and until the bank has trained, the training done in
                          the same number of cycles as after power-up, the first-cycle
                          sample as above, then the ``+eye`` checks
``+eye_none``             with ``+sram_window_ns=1.0``, ``+sram_unknown`` or
                          ``+sram_window_ns=6.25``: both banks report a failed training with
                          every lane failed, ``sram_ready`` stays low, no access and no
                          transfer for 50 µs, the failure in the processing copies, an SRAM
                          reset clears the results and the training fails again
``+sram_keeper``          after power-up and after an SRAM reset: the eye trained with every
                          lane passing, ``sram_ready`` high within 30 µs of the reset's
                          release, then a block moved through both banks exactly; with
                          ``+eye`` at insertion 6.0 ns, skew −0.7 ns, tap 20 ps and duty
                          45% the ``+eye`` checks
========================= ===================================================================

``tests/unit/sram/run`` runs ``+eye`` at ten points of the grid of ``make
eye`` (``runs/eye-grid.md``), the three other runs, and the capture of release
1.1, built from that release's SRAM RTL (commit d66e1e3), at the default
insertion delay, where it must pass, and at 1.0 ns, where it must fail.

With the defaults the capture of release 1.1 (falling edge, no delay) samples
0.98 ns after chip 0's window opens, and at an insertion delay of 1.0 ns it
samples 0.02 ns before it opens, so that capture fails there (SRAM unit
test). Each edge of the skewed and returned clocks is scheduled in its own
forked process, because Verilator drops an intra-assignment delay that a
later edge overtakes and missed edges of a delayed assign driven from such
a process.

How a run proceeds
------------------

The testbench plays the payload computer. It reads ``ID``, programs the
Ethernet addresses and sets ``eth_enable``, then enables the sequencer with no
RVP part committed for blocks 0 to 3. Block 0 is therefore voided at its arm
point, and the interrupt of that void gives the phase of the sequencer's sweep
slots. From it the testbench works out the sweep trigger at which block 4 will
start and queues the first vector block on the ADC lanes from that sweep on.
It fails the check ``sweep trigger clear of the arm point`` if a trigger lies
within 200 ns of the predicted arm point, because the start sweep would then
be ambiguous. Blocks 0 to 3 are voided by design. They give time to load two
complete table sets (256 lines, about 1.4 ms each at 25 MHz) before block 4
needs its tables. In the scenarios below, F is this first block with an
image (block 4).

Geometry is loaded beside the scenario by a process that polls ``STATUS``. It
writes the RVP words of the next block into the RVP fill buffer as soon as
that buffer is free, and the block words, wrap line, log scale and table
lines into the table fill buffer as soon as that is free, and commits each.
The next block's part is therefore loaded while the current block is in its
passes. Only the table lines that differ from what the fill buffer already
holds are sent. Writes and reads run at 25 MHz, and the master samples MISO
on each SCK rising edge through 15 ns of delay, as the Interface document
(SPI register port, Timing) budgets. Every register access goes through one
process, in call order, because Verilator inlines a task at each call and
the master's timed loops inlined at every access made the testbench take the
C++ compiler many minutes.

Motion records
~~~~~~~~~~~~~~

With ``+scenario=motion``, or ``+feed_records`` on any block scenario, the
testbench also sends the navigation records. The vectors must then come from
``python3 -m model.vectors --motion``. The RVP part of each image block is
committed with ``COMMIT_RVP`` bit 16 as the vector block's ``motion.txt``
gives it, and a feeder process sends the record of every sweep of every image
block through the record window, one five-word frame a record, with the
model's words and the block number and sweep in word 0. Its frames go through
the same register port process as every other access, so they never overlap
a table burst or a register read.

The record of stream sweep ``k`` is sent at the trigger of sweep
``k - 56`` (``+record_lead``), so at most 57 records are held and the queue
never refuses one. When its frame has ended, the feeder compares the time
with the record deadline of the interface, taken at its latest (the trigger,
then ``2 * (WINDOW_OFFSET + N_R)`` ADC words, 9 capture clocks and 60 ns),
and counts the record late if less than 10.24 µs (1,024 processing clocks)
remain. From the first commit with bit 16 set, every frame is counted
against the 1,024-word limit. Table lines are sent in bursts of
``+table_burst`` words (64 by default, 1,024 in the motion runs, which at the
reduced size is one whole table set in one frame). ``STATUS`` is polled every
50 µs instead of every sweep while records are sent, because a poll every
reduced sweep takes 40% of the port.

At the reduced size a record frame (7.5 µs) outlasts a sweep (6.4 µs), so
the feeder lives on its lead of 358 µs and loses about 1.4 µs a sweep to the
records and the polls. The two whole table sets take 2.7 ms of the port, and
they must be in before the records of the first compensated block are due,
so the motion runs start their images at block 6 (``+first_image=6``). At
full size a record takes 7.4% of the port, and the 56 sweeps of lead cover a
1,024-word burst (13.1 sweeps) four times over.

The full-length bench uses the same feeder. ``tests/full/run --motion on``
writes the vectors with the model's ``--motion on``, passes
``+feed_records`` and ``+table_burst=1024``, and so commits compensation for
every image block, and ``--motion off`` sends the same records for blocks
without compensation. ``make full`` runs with ``MOTION=on``. At the reduced
size that bench's block grid lies 335 µs earlier, which would put the first
records under the second table set, so its images start at block 7.

The feeder's tasks can be reused by other scenarios. Per-record changes are
keyed by ``record_key(number, sweep)`` and must be set before the feeder
reaches that sweep.

==================================================== ===========================================================
Name                                                 Use
==================================================== ===========================================================
``feed_blocks(first, vectors, first_sweep)``         feeds the blocks of ``run_blocks`` in order, started by it
                                                     when ``feed_records`` is set
``feed_block(number, vector, first_sweep)``          the records of one block number from one vector block,
                                                     block sweep ``m`` timed on stream sweep ``first_sweep + m``
``send_record(number, sweep, stream_sweep, vector)`` one record frame, counted and judged against its deadline
``feed_block_off[number]``                           a block number that gets no records
``rvp_motion[number]``                               the enable committed with the block's RVP part, set from
                                                     the vectors by ``start_geometry``
``record_skip[key]``                                 the record is not sent
``record_replace[key]``                              five words sent in place of the model's record
``record_xor[key]``                                  bits flipped in the five words (word ``w`` in bits
                                                     ``32w + 31`` to ``32w``)
``record_delay[key]``                                nanoseconds added to the send time, and the record is not
                                                     judged late
``record_copies[key]``                               how many times the record is sent (2 for a duplicate)
``record_words[key]``                                how many words are sent (fewer than 5 cut the record)
``record_lead``                                      sweeps ahead of its own that a record is sent
``motion_plain``                                     cleared by a scenario that checks the motion counters
                                                     itself
==================================================== ===========================================================

Every kind 8 word is taken as the void of its block, with the testbench cause
16 (``VC_RECORD``) and its sweep in ``record_miss_sweep``, and every kind 9
word is kept in ``record_refusals``. On the RTL, every sum entry that the
motion unit writes is compared, as it is written, with the model's
``sums.hex`` of the block and sweep that it names.

The datagram receiver parses every frame that the RGMII receiver passes. It
checks the Ethernet, IPv4 and UDP headers (destination, EtherType, header
checksum, port), the magic and version, and that datagram numbers step by one.
Each image line is compared byte for byte with the model's image of the
vector block that the scenario assigned to that block number. Status
datagrams are sorted into voids (with their cause), done events, refused
commits and reset events.

Scenarios
---------

Each scenario runs in its own process. ``tests/top/run`` gives each its
plusargs (``+scenario=`` and the options below).

Blocks and geometry:

====================== ================================= =====================================================
Run                    Stimulus                          Expected
====================== ================================= =====================================================
``basic``              three vector blocks back to back  blocks 4 to 6 exact, blocks 0 to 3 voided (cause 3)
``geometry_late``      the RVP part of F+1 committed two F+1 voided with cause 3, the late commit refused
                       sweeps after its arm point        (event kind 4, cause 1), F+2 exact
``geometry_stale``     both parts of F+1 committed, then F+1 voided with cause 11, no commit refused, F+2
                       a trigger of F+1 left out         and F+3 exact from their own parts (review case S1)
``sram_parity``        the parity bit of byte 0 flipped  exactly one error in that chip's ``PARITY_*`` count,
                       in the SRAM model after capture   every other count 0, F and F+1 exact, because the
                       wrote the word and before pass 1  data is passed on unchanged
                       reads it
``sram_eye``           returned clock insertion delay    F and F+1 exact, ``EYE_A0`` to ``EYE_B7`` valid (bit 31)
                       0.5 ns, duty cycle 45%, chip 1    in both banks after training, no lane or bank failed,
                       skew +0.7 ns, where chip 0 trains every width at least 60 taps and every latency 6 to
                       to the rising edge and late and   13, ``STATUS`` bits 10 and 11 clear, and on the RTL
                       chip 1 to the falling edge in the each register equal to the SRAM domain result
                       SRAM unit test
``overrun``            pass 3 of F held (azimuth output  F+2 voided with cause 2, no write into F's bank while
                       ready forced low) past the arm    it is held, F and F+1 exact
                       point of F+2, which needs F's
                       bank
====================== ================================= =====================================================

Sweep trigger and ADC clock:

====================== ================================= =====================================================
Run                    Stimulus                          Expected
====================== ================================= =====================================================
``trigger_missing``    the trigger in the middle of F    F voided with cause 11, one fault of cause 3 counted,
                       left out                          F+1 exact from the original boundary (S5)
``trigger_early``      that trigger 3 words (4.5 capture F voided with cause 12, one fault of cause 4, F+1
                       clocks) early, tolerance 1        exact
``trigger_late``       that trigger 3 words late         as ``trigger_early``
``trigger_moved``      that trigger 1 word late,         no void, no fault counted, F and F+1 exact (S3)
                       tolerance 2
``trigger_outage``     no trigger from the middle of F+1 F exact, F+1 voided with cause 11, F+2 and F+3
                       to the middle of F+3              voided, F+4 exact from the original boundary
``clock_loss_drift``   ADC bit clock 100 ppm slow, lost  F exact, F+1 voided with cause 9, F+2 voided, F+3
                       from the middle of F+1 for        exact from the original boundary (review case C5)
                       exactly one block of ADC time
``capture_fault_stop`` bit clock stopped for 2.3 to      F exact, F+1 voided with a capture cause, F+2 exact
                       2.9 µs at a random sample in the  from the first trigger after its arm, fault counted,
                       middle third of F+1               ``EVENTS`` bit 1 set
``capture_fault_slip`` one extra bit before a random     as above
                       word of F+1
``drift_plus``         ADC bit clock +100 ppm            F and F+1 exact, clock and alignment held
``drift_minus``        ADC bit clock −100 ppm            as above
``trigger_bits``       every rise in bit 0 of its word   F, F+1 and F+2 exact, sample 0 of each block the
                       during F, in bit 5 during F+1 and word after the word of its rise, so F+2 one word
                       in bit 0 of the next word during  later against its trigger than F+1, tolerance 2
                       F+2
``trigger_bits_slip``  as ``capture_fault_slip``, with   as ``capture_fault_slip``, and sample 0 of each
                       every rise in bit 0 of the next   block the word after the word of its rise
                       word
====================== ================================= =====================================================

The trigger scenarios place each rise with the ADC model's ``rise_bit``
(capture unit, Trigger and sample 0). When a rise moves into the next word,
the testbench queues one filler word ahead of the block's samples, so that
the vector block still begins at the sample 0 that the rule gives and the
images can be compared. ``trigger_bits`` moves the rise a quarter sweep
before the first trigger of F+1 and of F+2, after the last trigger check of
the block before. ``trigger_bits_slip`` queues the filler word at power-up.

With ``+probe_anchor`` the testbench judges sample 0 directly. It watches
the ADC pins at the model's own sampling instant and notes the word and bit
of each trigger rise and the samples of every word. A hierarchical probe on
the capture framer takes the first four words that it passes to the
down-converter after each block start. The word at the pins that carries
those four samples in a row must be the word after the word of the rise, at
mixer phase 0, and the rise must lie in the bit that ``rise_bit`` sets. The
check ``sample 0 is the word after the word of the trigger's rise`` is made
for every block start that the scenario planned, and ``sample 0 judged at
every planned block start`` fails if any was missed.

In ``clock_loss_drift`` the clock stops for exactly 64 sweeps of ADC time, so
the trigger grid resumes where it would have been. F+3 then starts 64
stream sweeps early in the ADC model's own sweep count, and the testbench
plans its samples there.

Faults around the arm point, each on seed 1 with three image blocks and
``+scenario=after_arm``. The arm point of F+1 lies half a sweep (160 words)
before F+1's boundary, and F's last window sample 127 words after it, so a
fault 40 words after the arm point reaches F's samples and ends long before
the boundary. Each run expects only F voided, F+1 and F+2 exact, a capture
fault counted and ``EVENTS`` bit 1 set:

=============================== ============================== ==================================================
Run                             Stimulus                       Expected
=============================== ============================== ==================================================
``after_arm_slip``              one extra bit 40 words after   F voided with cause 10, no re-anchor
                                the arm point of F+1, in F's
                                last sweep
``after_arm_clock_loss``        bit clock stopped for exactly  F voided with cause 9, F+1 re-anchors the grid
                                one sweep of ADC time from 10  (one kind 7 event, for F+1), ``EVENTS`` bit 12
                                words after the arm point of   set, the interrupt raised with only
                                the sweep before F's last, so  ``IRQ_ENABLE`` bit 12 set and cleared with the
                                it comes back 10 words after   bit
                                F+1's arm point
``after_arm_capture_reset``     ``capture_reset`` forced for   F voided with cause 14, the reset after F+1's arm
                                500 ns from 200 ns after F+1's and over before its boundary, F+1 re-anchors the
                                arm                            grid with the event, bit and interrupt as above
``after_arm_spurious_trigger``  a trigger pulse of 8 words,    F voided with cause 12, no re-anchor
                                40 words after the arm point
                                of F+1
=============================== ============================== ==================================================

In ``after_arm_clock_loss`` the trigger after the stop is F+1's boundary, so
F+1 starts one stream sweep early and the testbench plans F+1 and F+2 there.
The loss is seen 2 µs after the stop, in F's second to last sweep, and the
arm point of F+1 passes while the capture domain is held. The capture reset
is forced on the line from the register file, because two ``CONTROL``
writes hold it for a whole frame (about 2.3 µs), which leaves too little of
the 2.7 µs from the sequencer's arm to the boundary for the gearbox to
realign. The testbench takes the time of the arm and of the reset from the
design, so this run needs the RTL.

Domain resets:

====================== ================================= =====================================================
Run                    Stimulus                          Expected
====================== ================================= =====================================================
``resets_capture``     ``capture_reset`` for 5 µs in     F exact, F+1 voided, F+2 exact
                       the middle of F+1
``resets_sram``        ``sram_reset`` for 3 µs from the  one SRAM down event (30000000h) ahead of the voids,
                       start of F's pass 2 while F+1 is  F and F+1 voided with cause 5, ``STATUS`` bit 2 low
                       captured, with                    at the first read after the release, during the eye
                       ``+ready_skew_ns=0.5``: the       training, and high within 100 µs, no SRAM command at
                       request reaches the SRAM domain   the pins while the SRAM domain is in reset, the ready
                       0.25 ns before a processing edge, level of the sequencer and the scheduler changing
                       and a fall of ``sram_ready`` that only at processing clock edges, F+2 exact
                       close to an edge reaches the
                       sequencer's pending SRAM down
                       flag after that edge
``resets_eth``         ``eth_reset`` for 2 µs after a    the first datagram after the release whole, the
                       quarter of F's lines left         lines of F exact with one gap per channel, every
                                                         lost line counted, datagram numbers restart at 0,
                                                         F+1 and F+2 exact
``resets_proc``        ``proc_reset`` while F+1 is in    an ``ID`` read in the first cycle after a processing
                       its passes and F+2 is captured    reset answered, F exact before the reset, ``ID``
                                                         read 0 during it, ``CONTROL`` at its reset value,
                                                         the reset event the first status datagram after
                                                         the reset and no void or done event for the
                                                         blocks in flight, then after the ports are
                                                         programmed again block 2 exact
``reset_proc_reads``   ``proc_reset`` just after a read  as ``resets_proc`` without the first-cycle search,
                       batch of pass 1 of F+1 is issued  and SRAM reads in flight when the reset asserted
                                                         (review case C3)
``phy_reset``          ``phy_reset`` held while F        ``phy_rst_n`` follows the bit, nothing received
                       starts to leave, released after   while it is low, frames sent equal frames received
                       half its lines were sent          plus those lost in the PHY reset, the lost lines of
                                                         F form one gap, F+1 exact
====================== ================================= =====================================================

Motion compensation, both on seed 6 with images from block 6 (F = 6) and two
image blocks:

====================== ================================= =====================================================
Run                    Stimulus                          Expected
====================== ================================= =====================================================
``mc_on``              antenna motion in both blocks     F and F+1 exact against the model's compensated
                       (``--motion on``), both committed images, every sum entry equal to the model's in
                       with compensation, a record every every sweep, 128 records used, the queue empty
                       sweep, tables in 1,024-word       and every motion counter 0 at the end, no kind 8 or
                       bursts                            9 word, ``EVENTS`` bit 11 clear, ``MOTION_QUEUE``
                                                         bit 8 set, no frame over 1,024 words, every record
                                                         committed 1,024 clocks before its deadline
``mc_off``             the same blocks and records       F and F+1 exact against the model's images without
                       (``--motion off``), committed     compensation (those of release 1.0), no sum entry
                       without compensation              written, 128 records counted in ``MOTION_UNUSED``
                                                         bits 31 to 16 and none used, every other motion
                                                         counter 0, ``EVENTS`` bit 11 set, ``MOTION_QUEUE``
                                                         bit 8 clear
====================== ================================= =====================================================

The motion fault scenarios use the same feeder with ``+record_lead=63`` (60 in
``mc_faults_queue``), the largest lead at which a record never finds 64
records held. At the reduced size a record frame (7.5 µs) outlasts a sweep
(6.4 µs), so the port carries only about 0.85 records a sweep. Where a
scenario needs the queue full or the port free, the records of one block are
sent earlier (``send_early``) and are not judged against their deadlines.
Their vectors are seed 6 with every block compensated (``--motion on``) or
seed 7 with compensation on, off and on again (``--motion on,off``). Each
scenario clears ``motion_plain`` except ``mc_toggle`` and checks the motion
registers itself. F is block 7 in ``mc_trigger_fault`` and
``mc_tables_burst`` and block 6 in the others.

====================== ================================= =====================================================
Run                    Stimulus                          Expected
====================== ================================= =====================================================
``mc_trigger_fault``   F and F+1 compensated, F's        at least 56 records held in the sweep before the
                       records sent 20 sweeps early, the fault, F voided with cause 11 and no kind 8 word,
                       trigger of sweep 32 of F left out the 32 records of sweeps 32 to 63 counted in
                       (sweep 100 of 1,024 at full size  ``MOTION_UNUSED`` bits 15 to 0 with ``EVENTS``
                       becomes the middle of a 64-sweep  bit 11, 96 records used, the queue empty, F's sums
                       block)                            equal to the model up to sweep 31 and none later,
                                                         F+1 exact with every sum equal (review case MC1)
``mc_tables_burst``    F+1's whole table set (1,024      F and F+1 exact with every sum, no void, no kind 8
                       words) in 16 bursts of 64 words,  or 9 word, 128 records used, every motion counter
                       queued between F's records, which 0, every frame within 1,024 words (MC3)
                       are sent 240 sweeps early
``mc_frame_limit``     1,025-word reads from FC00h,      without the limit the frame is whole (its 1,025th
                       which wrap to ``ID``, with the    word reads ``ID``), with a compensated RVP part
                       limit
                       off and on, and a 1,024-word      committed a 1,024-word frame is whole and a
                       read from FC01h under the limit   1,025-word frame is cut (its last word reads 0),
                                                         event kind 9 cause 3 with address FC00h in
                                                         ``LAST_EVENT`` and a datagram, ``MOTION_FRAMES`` 1,
                                                         the next frame taken
``mc_toggle``          F compensated, F+1 without, F+2   all three exact against the model's images (plain
                       compensated, records for all      for F+1), the checks of ``mc_off`` and ``mc_on``
                       three                             together: 128 records used, 64 counted in
                                                         ``MOTION_UNUSED`` bits 31 to 16, no sum for F+1
                                                         (MC4)
``mc_faults_void``     F's record of sweep 20 not sent,  F voided with a kind 8 word naming sweep 20, its 43
                       F+1 plain compensated, F+2's      later records counted as of a voided block, F+1
                       record of sweep 62 with ``r2`` at exact, F+2 voided with a kind 8 word naming sweep
                       the end of its range that takes   62, ``MOTION_VOIDS`` 00010002h, ``MOTION_LAST``
                       ``b2 + r2`` out of 40 bits, and   with bit 31, sweep 62 and F+2, ``EVENTS`` bit 11
                       no record of sweep 63             cleared before F+2 and still clear after its void,
                                                         146 records used, sums up to the void and none
                                                         after
``mc_record_late``     F's record of sweep 20 scheduled  F voided with a kind 8 word naming sweep 20, the
                       three sweeps after its trigger,   late record's frame ended after the deadline (the
                       after its deadline, F's later     check prints by how much), the late record counted
                       records not sent (a backlog would in ``MOTION_UNUSED`` bits 15 to 0 with ``EVENTS``
                       also make F+1's late, since a     bit 11, ``MOTION_VOIDS`` 1, ``MOTION_LAST`` sweep 20
                       frame outlasts a sweep at this    and F, 84 records used, F+1 exact with every sum,
                       size), F+1 compensated            no stale, refused or long frame
``mc_faults_queue``    F's record of sweep 10 sent       F, F+1 and F+2 exact, ``MOTION_STALE`` and
                       twice, a record of sweep 3        ``MOTION_REFUSED`` 00010001h, a kind 9 word cause 2
                       before that of sweep 30, three    for F and cause 1 for F+2 (both with bit 16), 64
                       words of the record of sweep 40   records held while F+1 runs and none dropped,
                       before the whole one, F+1 plain   128 used, no kind 8 word, no sum for F+1
                       without records, F+2's records
                       sent 35 sweeps early and its last
                       one twice
``mc_reset``           block 1 compensated with its 64   sums of block 1 equal before the reset, the queue
                       records queued, a processing      and every motion register 0 after a reset in a
                       reset 10 sweeps into it in the    record frame that runs on past the reset, a record
                       middle of a record frame, then    frame begun 30 ns before the reset ends ignored, a
                       two more resets, then blocks from record frame begun in the first processing cycle
                       0 again with block 4 compensated  after it taken (1 held), block 4 exact with that
                                                         record used in sweep 0 and every sum equal, 64
                                                         used and no fault counted
====================== ================================= =====================================================

The reset of ``mc_reset`` is requested by forcing the request pulse into the
oscillator stretch of the clock and reset unit (``proc_request``), which is
where a ``CONTROL`` write enters it. The force is needed because one SPI
frame cannot both request the reset and hold a record frame open. The
scenario measures the time from the request to the fall of ``rst_proc`` in
the first reset and places the record frames of the next two against it,
and each check states where CS fell against that fall. It runs on the RTL
only.

At the reduced size a 1,024-word burst (1.31 ms) outlasts the whole 64-record
queue (410 µs), so no compensated block can survive one. ``mc_tables_burst``
therefore uses bursts of 64 words, which hold the records back for 12.8
reduced sweeps, as a 1,024-word burst does for 13.1 sweeps at full size. The
records of F go out between the bursts before F starts, because the port
cannot carry a record every sweep at this size. The limit itself is shown by
``mc_frame_limit``.

Ports without blocks (the ADC model is stopped, so these run in seconds, except
``registers``, which restarts it for its last check):

====================== =====================================================================================
Run                    Expected
====================== =====================================================================================
``registers``          reset values of every register, every RW register reads back what was written
                       under its field mask (all ones and two patterns), ``WINDOW`` and ``CONTROL`` with
                       their defined bits, ``PAGE`` in 64-word bursts, ``EVENTS`` cleared only by a 1 with
                       ``irq`` following, RO registers unchanged by a write, WO registers and the windows
                       read 0, 14 unmapped addresses read 0 and their writes change no register, a frame
                       with an unknown command ignored, a word cut short discarded while the word before
                       it stands, cut headers and a cut read leave the next frame intact, no void
                       while the sequencer is enabled before the first sweep trigger, and once the ADC
                       model restarts, a void (no RVP part) counted in ``BLOCK_COUNTS`` and cleared by
                       a write
``registers_fast``     40 ``ID`` reads and ten 7-word burst reads at 25 MHz SCK, each frame started at a
                       random phase of the processing clock
``mdio``               a write reaches the PHY model, a read returns its register, a start while busy is
                       ignored, busy shown in ``MDIO`` and ``STATUS``, MDC at 2 MHz
``adc_port``           a 24-bit frame MSB first at 12.5 MHz, busy shown in ``ADC_SPI`` and ``STATUS``,
                       back to back frames both sent, ``adc_sync`` follows ``CONTROL`` bit 6
``flash_update``       status read through the engine, mark refused before a verify, the update sector
                       erased, two pages programmed and one read back, the region verified with the
                       image's CRC-32 and marked, the boot marker read back as the payload computer does
                       before it pulses PROGRAMN, erases and programs of the golden region, an unaligned
                       program and an empty verify refused by the engine with nothing sent to the flash,
                       an erase with the engine's guard forced open refused by the protect bits, the golden
                       region unchanged, ``EVENTS`` bit 0 set
``xcheck``             the same signature of every control output from 20 µs to 100 µs under two seeds
====================== =====================================================================================

A frame while the ADC port is busy cannot be made at the pins, because a
write frame at 25 MHz (2.24 µs) outlasts an ADC frame (1.92 µs). PROGRAMN and
the device's choice of image are not modeled, so the boot sequence is
simulated up to the marker read.

Two expectations follow the interface document (Losses at resets, and the
events), and each is written in one function of the testbench:

* ``lines_lost_counter`` reads the count of lines lost at an Ethernet reset
  from the lines dropped field of ``ETH_COUNTS`` and the lines field of
  ``ETH_LOSSES``. Every missing line must be counted.
* ``proc_reset_losses_reported`` expects the reset event as the only report
  of the blocks in flight at a processing reset. It must be the first status
  datagram after the reset (taken at the rise of ``rst_proc``), and no void
  or done event may name a block in flight.

Every scenario with blocks ends with these checks:

=============================================== ==============================================================
Check                                           Fails when
=============================================== ==============================================================
``block n H/V image matches vector block v``    a line is missing or any byte differs
``block n voided and reported``                 an expected void has no status datagram
``block n void cause``                          the void datagram carries another cause than the scenario's
``no void of block n``                          a block the scenario ran was voided without cause
``no datagram of a block without an image``     a line of a voided or unplanned block arrives
``datagram headers``                            a header field is wrong or a line arrives twice
``datagram numbers in sequence``                a number is skipped outside a reset
``RGMII frames``                                the receiver counts an FCS, symbol, preamble, gap or
                                                setup and hold error outside a reset
``SRAM commands``                               a chip model sees a burst or an out-of-range address
``control outputs known after reset``           a control output is X or Z (only a four-state simulator
                                                can see this)
``H and V engines in lockstep``                 the lockstep conditions of the top level fail in any cycle
``void counter matches the void datagrams``     ``BLOCK_COUNTS`` differs from the void datagrams received
                                                between two reads of it 20 µs apart that agree
=============================================== ==============================================================

The top level's own lockstep assertions fire as ``$error``. The run script
fails the scenario if any ``%Error`` line appears in its log, so any
assertion of the design fails the scenario that triggered it.

Because Verilator is a two-state simulator, the unknown-output check is made
a second way. The ``xcheck`` scenario is run twice with random initial values
(``+verilator+rand+reset+2``) under two seeds, and a CRC of every control
output, sampled on each oscillator edge, must come out the same. An address
bus counts only while its chips are selected.

Running
-------

Run every scenario with::

   tests/top/run

The script generates the vectors, builds once into ``build/top/obj_rtl``,
runs the scenarios side by side (``--jobs``, which also sets the compile
jobs), prints one line per scenario and ends with ``N passed, N failed``. It
exits non-zero on any failure. Each run leaves its log in
``build/top/<scenario>.log``. You can name scenarios to run only those
(``tests/top/run basic drift_plus``), and ``--reuse`` runs the binary of the
last build.

A scenario that fails for a known reason is listed in
``tests/known_failures.txt`` as ``top/<scenario> <reason>``. The script reads
those lines and reports a listed scenario that fails as a listed miss, which
does not count as a failure in its summary line. A listed scenario that passes
fails the run as a stale entry, and so does a line that names no scenario.
Any other failing scenario fails the run. The script first checks its own
tally on four made-up cases (``runner self-test``), and
``TOP_PLANT_FAIL=<scenario>[,<scenario>]`` adds a failing check to the named
scenarios, so that you can see an unlisted failure fail the run.

To run the ``basic`` scenario on a synthesized netlist, set ``NETLIST``::

   NETLIST=build/synth_reduced/focuser_top.v tests/top/run

``make netlist`` synthesizes that netlist and runs it. The netlist must be
synthesized at the reduced size. It is read with the Yosys ECP5 simulation
cells and the primitive models in ``sim/prims``, and the checks that look
inside the design (lockstep) are left out. Where ``sim/prims`` models a cell
that the Yosys library also declares, the run script renames the Yosys module
in a copy of the cell models, because Verilator keeps the first of two modules
with one name. This matters for ``DP16KD``, which the Yosys library declares
only as an empty black box. The Yosys model of ``TRELLIS_IO`` compares its
enable with Z, which Verilator rejects, so it is renamed in the same way and
the two-state pad in ``tests/top/netlist_io.v`` takes its place.

``+trace`` prints the sequencer's arms, passes and events and the first
samples of capture, the range unit and detection. It also writes the bank at
each pass start (``bank_tag<t>_before_pass<p>.hex``, in the format of the
model's bank files) and the pass 3 output (``pass3_tag<t>.hex``) into the
working folder, so that a wrong image can be traced to the unit that made it.

The scenarios ``overrun``, ``reset_proc_reads`` and the guard part of
``flash_update`` force or watch signals inside the design, and so does
``+probe_anchor``, so they run on the RTL only.

Showing that the checks fail
----------------------------

``tests/top/run --plants`` adds runs with a planted fault, and each must make
its check fail. With scenario names, only the plants of those scenarios run
(``tests/top/run mc_on --plants``), and at most ``--jobs`` runs at a time:

================ ============================================= =========================================
Plant            Fault                                         Check that must fail
================ ============================================= =========================================
``image``        one expected pixel of block 4 flipped         ``block 4 H image matches``
``void``         block 4 expected void                         ``block 4 voided and reported``
``header``       wrong expected destination port               ``datagram headers``
``id``           wrong expected ``ID``                         ``register port answers with the ID``
``counter``      expected void count off by one                ``void counter matches``
``lockstep``     azimuth ready forced apart for two cycles     ``H and V engines in lockstep``
``trigger``      ``registers`` with the ADC model left running ``no arm point before the first sweep
                                                               trigger``
``report``       ``resets_proc`` taking every event since      ``blocks in flight at the processing reset
                 power-up as after the reset                   reported by the reset event alone``
``anchor_word``  ``trigger_bits`` expecting sample 0 one word  ``sample 0 is the word after the word of
                 later                                         the trigger's rise``
``eye``          ``sram_eye`` comparing each ``EYE_*``         ``EYE registers equal the SRAM domain
                 register with the other chip's lane           results``
``record``       ``mc_on`` with bit 31 of ``r0`` flipped in    ``block 6 H image matches``
                 the record of sweep 32 of block 6
``sum``          ``mc_on`` expecting each sum entry to hold    ``block 6 sums match the model``
                 the sums of the next sweep
``fault_drop``   ``mc_trigger_fault`` with the record of       ``records of the voided block dropped and
                 sweep 40 of F left out                        counted``
``frame_limit``  ``mc_frame_limit`` with the last frame of     ``1,025-word frame cut and reported``
                 1,024 words
``enable``       ``mc_toggle`` with F+1 committed with         ``block 7 H image matches``
                 compensation against its plain vectors
``miss_sweep``   ``mc_faults_void`` leaving out the record of  ``kind 8 word of block 6 names sweep 20``
                 sweep 19 instead of 20
``record_late``  ``mc_record_late`` with the record of sweep   ``record of block 6 sweep 20 sent after
                 20 sent on time                               its deadline``
``duplicate``    ``mc_faults_queue`` without the duplicate     ``duplicate and stale records counted``
``reset_record`` ``mc_reset`` with the first-cycle record      ``record written in the first cycle after
                 begun 1 µs before the reset ends              the reset taken``
``reanchor_irq`` ``after_arm_clock_loss`` with the interrupt    ``interrupt on the re-anchor event``
                 enabled on ``EVENTS`` bit 1 instead of 12
``xcheck``       an uninitialized byte mixed into the          the two-seed comparison
                 signature
================ ============================================= =========================================

Results
-------

The figures below come from several runs on a machine shared with other
work, seeds as in the run script. The check counts are the testbench's own.

* ``basic``, ``capture_fault_stop`` and ``capture_fault_slip``:
  ``tests/top/run capture_fault_stop capture_fault_slip basic --jobs 3`` at
  commit acd7d4f.
* ``trigger_early``, ``trigger_moved`` and ``resets_capture``: ``tests/top/run
  --reuse --jobs 3 trigger_early trigger_moved resets_capture`` with the
  binary of that run, at commit cb65966, whose RTL and testbench are those
  of acd7d4f.
* ``registers``, ``phy_reset`` and ``resets_eth``: ``tests/top/run
  resets_eth phy_reset basic registers --jobs 4`` at commit 90b01cb.
* ``trigger_missing``: the
  binary of that run, started alone with the run script's plusargs, counted
  as the run script counts (the testbench's checks and one for a clean end).
* ``resets_sram``: ``tests/top/run resets_sram basic --jobs 3`` at commit
  525bef6.
* ``overrun``, ``resets_proc`` and ``reset_proc_reads``: ``tests/top/run basic
  registers overrun phy_reset resets_proc reset_proc_reads --jobs 4`` on the
  RTL and testbench of commit e0c145f.
* ``geometry_late``, ``geometry_stale``, ``trigger_outage``,
  and ``clock_loss_drift``: ``tests/top/run`` with the
  other 19 scenarios at commit b1d74b2, stopped after these had ended.
* ``trigger_bits`` and ``trigger_bits_slip``: ``tests/top/run trigger_bits
  trigger_bits_slip capture_fault_slip --jobs 3`` at commit 89db468, which
  holds the capture RTL of b933754. ``capture_fault_slip`` passed there too
  (25 passed, 0 failed, 936 s).
* ``mc_on`` and ``mc_off``: ``tests/top/run --jobs 3 mc_on mc_off basic
  registers`` at commit 5fff8b8, where ``basic`` passed 25 in 234 s and
  ``registers`` 25 in 96 s. In both the least margin of a record before its
  deadline was 220 µs, and in ``mc_on`` 145 frames were sent under the limit,
  the longest of 1,024 words.
* The motion fault scenarios: ``tests/top/run --reuse --jobs 3 --plants
  mc_trigger_fault mc_tables_burst mc_frame_limit mc_toggle mc_faults_void
  mc_faults_queue mc_reset`` at commit 5155280 on the binary of fa07a20,
  whose testbench differs only in the ``fault_drop`` plant. In
  ``mc_trigger_fault`` 59 records were held in the sweep before the fault. In
  ``mc_tables_burst`` the table set took 1.55 ms with 18 records of F between
  its bursts, and the least record margin was 335 µs. In ``mc_reset`` the
  reset ended 2,600 ns after the request, and the first reset met a record
  frame 3,020 ns into it that ran on 1,820 ns past the reset.
* ``mc_record_late``: ``tests/top/run --plants mc_record_late`` on the
  working tree of commit 4642ed6 with this scenario added, 38 passed with
  its plant. The late record's frame ended 148.42 µs after its deadline,
  and F+1's records had a least margin of 56.20 µs.
* The rest: ``tests/top/run`` at commit d633b92. They were not run after
  the changes of c73171e to 90b01cb.
* The ``after_arm_*`` scenarios: ``tests/top/run --jobs 4 --plants`` with
  them and the other fault scenarios (``trigger_*``, ``clock_loss_drift``,
  ``capture_fault_*``, ``trigger_bits_slip``, ``resets_capture``,
  ``geometry_stale``, ``mc_trigger_fault``) on the working tree of commit
  bb5f0fd with the release 1.2 capture and sequencer changes: 16 scenarios
  and the plants ``reanchor_irq`` and ``fault_drop``, 424 checks passed and
  none failed. In ``after_arm_clock_loss`` and ``after_arm_capture_reset``
  the interrupt rose 670 ns before the re-anchor datagram arrived, and the
  forced reset lay from 2,480 to 1,980 ns before F+1's boundary, 210 ns
  after the arm.
* All scenarios and ``xcheck`` after that: ``tests/top/run --jobs 4
  --reuse`` on the binary of that run, 1,086 checks passed and none failed
  in 1,514 s. The four ``after_arm_*`` rows of the table below are from this
  run.

The plants ``record`` and ``sum`` were run with ``tests/top/run --reuse
--jobs 2 mc_on --plants`` on the binary of commit 5fff8b8, and each failed its
check. With ``record``, 901 bytes of the H image and 910 of the V image of
block 6 differed, and the sum entry of sweep 32 with them. With ``sum``,
every one of the 128 entries differed from the sums of the next sweep.
``tests/full/run --config reduced --motion on`` (three compensated blocks
from block 7) passed 47 checks and ``--motion off`` 44, at commit 0ec67da
with the bench of 5fff8b8, with a least record margin of 31 µs.

The plants ``frame_limit``, ``enable``, ``miss_sweep``, ``duplicate`` and
``reset_record`` each failed their check in that run. ``fault_drop`` first
sent a second copy of a record of F and missed its check, because the copy
found the queue full and was refused (the refusal and kind 9 checks failed
instead). It now leaves a record out, and ``tests/top/run --reuse --jobs 2
--plants mc_trigger_fault`` on the binary of 5d96233 caught it (31 of the 32
records counted) beside a passing ``mc_trigger_fault`` (36 passed, 432 s).
After these changes ``tests/top/run --jobs 3 mc_on mc_off basic`` at commit
5d96233 passed ``basic`` with 25 checks (269 s), ``mc_on`` with 37 (336 s)
and ``mc_off`` with 35 (306 s), after a build of 780 s.

The ``after_arm_*`` scenarios were also run with the release 1.1 RTL (commit
bb5f0fd, built from a copy of the tree with this testbench, which has since
dropped one setup check). Three of the four failed:

=============================== =============================================================================
Scenario                        Result with the release 1.1 RTL
=============================== =============================================================================
``after_arm_slip``              passed every check, because a frame error already named the block in capture
``after_arm_clock_loss``        7 failed: the arm of F+1 was refused while capture was held, F+1 voided with
                                cause 9, the grid re-anchored by F+2, ``EVENTS`` bit 12 never set
``after_arm_capture_reset``     12 failed: F+1 voided with cause 14, F voided as stalled (cause 6) at F+2's
                                arm point and F+2 with cause 2, no re-anchor event
``after_arm_spurious_trigger``  3 failed: the trigger after the last sweep's check was not checked, so F was
                                not voided and its image was sent
=============================== =============================================================================

The check ``grid kept, no re-anchor`` was shown to fail by running
``after_arm_slip`` with the plant ``reanchor_irq``, whose void interrupt
then rose.

``xcheck`` and the other plants were not run. The plants ``trigger``, ``report``
and ``counter`` were run alone, and each failed its check. The plant
``anchor_word`` was run alone on the binary of 89db468 and failed its check
at all three block starts (25 passed, 3 failed).

The two new scenarios also ran on the capture RTL of 7f5154e, which samples
the trigger once per capture clock (the same testbench, built from a copy of
the tree with that ``capture.sv``). ``trigger_bits`` failed 6 checks: sample
0 of F and of F+2 (rise in bit 0) was the word of the rise, one word early,
and both images of F and F+2 differed in about 1,700 bytes, while F+1 (rise
in bit 5) was exact. ``trigger_bits_slip`` failed 7 checks: all three blocks
anchored one word early, and the images of F and F+2 differed.

================================ ====== ====== ======== ===================================================================
Scenario                         Passed Failed Wall (s) Result
================================ ====== ====== ======== ===================================================================
``basic``                        25     0      915      pass
``registers``                    24     0      202      pass
``registers_fast``               3      0      32       pass
``geometry_late``                25     0      523      pass
``geometry_stale``               29     0      596      pass
``trigger_missing``              22     0      490      pass
``trigger_early``                22     0      633      pass
``trigger_late``                 22     0      652      pass
``trigger_moved``                23     0      637      pass
``trigger_outage``               26     0      666      pass
``clock_loss_drift``             25     0      581      pass
``after_arm_slip``               27     0      155      pass
``after_arm_clock_loss``         30     0      153      pass
``after_arm_capture_reset``      31     0      154      pass
``after_arm_spurious_trigger``   27     0      153      pass
``sram_parity``                  23     0      579      pass
``sram_eye``                     26     0      204      pass (read eye run, see below)
``overrun``                      25     0      472      pass
``phy_reset``                    24     0      584      pass
``mdio``                         8      0      22       pass
``adc_port``                     8      0      5        pass
``flash_update``                 13     0      254      pass
``capture_fault_stop``           25     0      937      pass
``capture_fault_slip``           25     0      938      pass
``trigger_bits``                 29     0      931      pass
``trigger_bits_slip``            29     0      935      pass
``resets_capture``               23     0      691      pass
``resets_sram``                  23     0      568      pass
``resets_eth``                   26     0      654      pass
``resets_proc``                  25     0      728      pass
``reset_proc_reads``             26     0      733      pass
``drift_plus``                   23     0      594      pass
``drift_minus``                  23     0      598      pass
``mc_on``                        37     0      287      pass
``mc_off``                       35     0      259      pass
``mc_trigger_fault``             36     0      362      pass
``mc_tables_burst``              35     0      388      pass
``mc_frame_limit``               9      0      246      pass
``mc_toggle``                    40     0      368      pass
``mc_faults_void``               41     0      451      pass
``mc_faults_queue``              44     0      488      pass
``mc_record_late``               37     0      127      pass (run alone, see below)
``mc_reset``                     31     0      444      pass
================================ ====== ====== ======== ===================================================================

With the read eye training RTL and the SRAM model's window, ``tests/top/run
--jobs 4`` ran all 39 scenarios on the working tree on top of commit bb5f0fd,
before it was committed: 996 checks passed and 1 failed, in 1,903 s after a
build of 453 s. Every scenario passed except ``resets_sram``, whose check
that ``sram_ready`` is back at the first read after the reset no longer
holds, because each bank now trains its eye first (about 28 µs). That check
was replaced by the two in the scenario table, and ``tests/top/run
resets_sram sram_eye --plants --jobs 4`` then passed 51 checks: 24 in
``resets_sram``, whose first ``STATUS`` read after the release showed bit 2
low and whose poll saw it high 52.3 µs after the release, 26 in
``sram_eye``, and the ``eye`` plant, which failed its check. In ``sram_eye``
chip 0's lanes trained to the rising edge at delay 45 and were marked late,
and chip 1's to the falling edge at delay 111, all 119 taps wide, and both
images were exact. The other 37 scenarios were not run again after that
change. The bound of that run was 60 µs, and it was then widened to the
loop's 100 µs, because the poll shares the port with the geometry loader.

A listed miss is a scenario in ``tests/known_failures.txt``. Each such
entry says what fails and why, as far as it is known.

The run script's handling of the list was shown on ``adc_port``:
with ``TOP_PLANT_FAIL=adc_port`` and no entry the run ended ``8 passed, 1
failed`` and exited 1, with an entry ``top/adc_port`` it reported a listed
miss and ended ``8 passed, 0 failed`` with exit 0, and with the entry but no
planted failure it reported a stale entry and ended ``8 passed, 1 failed``
with exit 1.

The four register-port and flash scenarios take seconds to minutes each,
and a scenario with blocks takes 4 to 8 ms of simulated time, 11 to 21
minutes at 8 µs of simulated time a second on the loaded machine. With 26
scenarios on 8 cores the run takes well over the 10 minutes aimed at for CI.

Not covered
-----------

The tables of the vector scene do not change from block to block, so a table
line that a later block changes is never loaded while its buffer is free. The
control unit's testbench covers that case. The capture domain's ports are
not accessed in the first cycle after its reset, and the SRAM read capture
domains have no reset scenario of their own yet. A committed table part
arriving after ``cap_done`` (late tables, cause 4) is covered by the control
unit's testbench only.

A late record (word 4 taken at its deadline or after it) and a record frame
that starts inside the window after 140h are covered by the motion unit's
testbench only. The top level misses a record by leaving it out. At the
reduced size the port cannot carry a record every sweep, so the scenarios
never run a compensated block on records that arrive one a sweep for longer
than the lead lasts, and no table burst longer than 64 words meets a
compensated block. The reduced full-length run (``tests/full/run --config
reduced --motion on``) also loads its whole table sets before its first
records are due.
