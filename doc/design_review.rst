Design review
=============

The architecture was reviewed before design work by reviewers who had only
the requirements and the plan, and a second set of cases came from a later
reading of the plan. Each row is a fault shown with a concrete failing case,
the fix that the design carries, and the test or run that covers it. A row
whose cover does not exist yet says so.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A whole geometry set bound at capture start stays in use until the end
       of processing, so with two buffers the idle window is T - P (10 to
       20 ms) while a set takes 19.7 ms to load at 25 MHz SCK.
     - high
     - RVP terms are bound at capture start, the pass 2 and pass 3 tables at
       processing start, each double-buffered. A table buffer is idle for
       about 2T - P (120 ms). A part not committed when bound voids the block.
     - ``tests/unit/ctrl`` (binding rules); load budget in ``doc/units/ctrl.rst``
   * - R2
     - The coefficient store had no RAM: two sets need 983,040 bits.
     - high
     - A coefficient store with a budget of 54 DP16KD, three 40-bit words per
       generator per line.
     - ``tests/synth`` (DP16KD count within the device)
   * - R3
     - A per-line polynomial started at bin 0 of a natural-order FFT output
       is wrong past the frequency wrap (37 degrees per bin for a 300 MHz
       sweep).
     - high
     - Centered order before every phase generator that follows an FFT, and
       pass 3 reads start at the Doppler wrap line.
     - ``tests/unit/engines``, ``make quality`` (targets at both swath edges,
       non-zero Doppler centroid)
   * - R4
     - A 1 us stop of the ADC clock moves the word boundary without tripping
       the 2 us time-out, and a narrow trigger window voids blocks forever.
     - high
     - Frame pattern checked on every word. A mismatch, the time-out and a
       trigger error all void, retrain and re-arm. The toggle comes from a
       never-reset divider, and the clock restart is sequenced from the
       processing domain. The watchdog also reports every stop of three
       capture clocks or more under the time-out, which voids the block in
       capture. A stop leaves the grid count behind the triggers. After a
       report a trigger up to 160 clocks before its counted sweep start
       moves the count onto it, in a block's last sweep too, where it starts
       the armed block, and until a trigger that rose after the restart is
       on the grid again a late one moves it back. No trigger in the 12
       words after the report, which carry the last words from before the
       stop and the first one after it, ends the report. Without a report only a trigger up to 6 clocks early
       that repeats the slip of the one before moves it, so a single
       spurious trigger leaves the grid alone (capture unit, Block grid).
     - ``tests/unit/capture`` (clock stop with the triggers paused, word
       slip, trigger faults, clock stops with the triggers on their own
       timebase in the middle and in the last sweep of a block, extra
       trigger pulses before the last sweep and the boundary, 40 ns pulses
       4 to 7 clocks before and after a trigger in the middle and in the
       last two sweeps of a block, a jump of the trigger timebase, a
       spurious pulse while a report holds, and stops across the rise of
       100 ns and 1 us triggers or just after it)
   * - R5
     - After a capture fault, a partial line left in the range FFT joins the
       first samples of the next block, and every later sweep straddles two
       frames.
     - medium
     - Line and block flags travel with the samples, and every counting unit
       has an abort that drops its partial line.
     - ``tests/unit/fft``, ``tests/unit/engines``, ``tests/top`` (fault then a
       good block matching the model)
   * - R6
     - Complex multipliers for the phases push the multiplier count to 128 to
       148 of 156.
     - medium
     - The CORDIC rotates the sample itself, and trivial and W8 twiddles are
       done in LUTs. At least 10% of the multipliers stay free.
     - ``tests/synth`` (MULT18X18D at most 140)
   * - R7
     - Only the running update engine guards the golden image, so a wrong
       sector base or an upset erases it.
     - medium
     - Block-protect bits with the status register locked by WP# low, and the
       engine's address check as a second guard.
     - ``tests/unit/ctrl`` (flash model honors the protect bits, an erase of
       the golden region is refused)
   * - R8
     - MULT18X18D and the clock and I/O primitives are black boxes, so
       neither the RTL nor the netlist simulation can match the model.
     - medium
     - Behavioral models of every black-box primitive used, each unit-tested.
     - ``tests/unit/prims``, ``tests/unit/fft``, ``tests/unit/capture``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Block 7's terms are committed, block 7 is voided by a missing trigger,
       and block 8 binds block 7's terms (or the buffer never frees).
     - high
     - Each part is committed with its block number and bound only to that
       block. A voided block's parts are freed at once.
     - ``tests/unit/ctrl`` (stale commit after a void), ``formal/bank_protocol.m``
   * - S2
     - A capture fault 20 us into block N+1 aborts the range unit while the
       last sweep of block N is still inside it, so block N loses a line.
     - high
     - Samples carry a block tag. An abort drops only the voided block's
       samples, and a line with ``eob`` drains without further input.
     - ``tests/unit/fft`` and ``tests/unit/engines`` (abort in mid-frame with an
       earlier frame inside), ``tests/top`` scenarios ``capture_fault_stop`` and
       ``capture_fault_slip``
   * - S3
     - Trigger sampling jitter moves single sweeps by one complex sample
       (36 degrees at 2.5 MHz) inside a wide trigger window.
     - high
     - Every window is placed by counting capture clocks from the block's
       first trigger. Later triggers are only checked, within
       ``trigger_tolerance`` clocks.
     - ``tests/unit/capture`` (a trigger moved within tolerance, early and
       late triggers, 100 ppm drift)
   * - S4
     - An update image that configures but does not answer on SPI is marked
       bootable and locks the payload computer out.
     - high
     - The golden image boots by default and starts the update only on
       command. The fallback is a device behavior, stated with its
       assumptions in ``doc/units/ctrl.rst`` and not simulated.
     - ``tests/unit/ctrl`` (update engine), boot behavior not simulated
   * - S5
     - After a lost trigger, "the next block start" can mean the next sweep
       or the original 1,024-sweep boundary.
     - medium
     - The next block start is the original boundary. The capture domain
       counts it from the last anchored trigger through a trigger outage, a
       scaled timer carries it through a clock loss (row C5), and a
       re-anchor is reported with its block number.
     - ``tests/unit/capture`` (trigger outage over three boundaries, clock
       loss at +100 and -100 ppm), ``tests/unit/ctrl`` (arm on the counted
       boundary, re-anchor event), ``tests/top`` scenario ``trigger_outage``
   * - S6
     - A reset of the processing domain alone has no defined result and can
       shift the block framing by hundreds of sweeps.
     - medium
     - Both blocks in flight are voided, registers return to their reset
       values and geometry must be reloaded. Capture starts a block only when
       armed, so framing restarts at a block boundary.
     - ``tests/unit/ctrl`` (processing reset in mid-block), ``tests/top``
       scenario ``resets_proc``

Read-capture review
-------------------

The change that captures each bank's read data with a clock returned from
the board was reviewed in the same way, together with the fixes of the
second review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - DQ0 of SRAM A holds its write-data and enable registers on the SRAM
       clock and its read register on the returned clock, but an I/O cell
       has one clock, so the packer stops on all 72 data pins of each bank.
     - high
     - The output and enable registers stay in the I/O cell on the SRAM
       clock. Read data is captured on the falling edge of the returned
       clock in a fabric flop (``g_dq[i].read_capture``) that a pre-place
       script locks beside its pad, and crosses to the SRAM clock in a
       capture FIFO written and read on every cycle.
     - ``tests/unit/sram/ooc`` with ``PINS=1`` (capture flops locked, clocks
       reported), read budget in ``doc/units/sram.rst`` with the pad-to-flop
       and insertion delays still assumed
   * - C2
     - The capture FIFO start crosses a synchronizer that can resolve a cycle
       later after one start than another, so every read run takes the word
       before its first read and drops its last, with good parity.
     - high
     - After every start the bank writes a pattern with wrong parity to
       address 0, reads it back, and counts the read delay before it reports
       ready.
     - ``tests/unit/sram`` (start resolved a cycle late, delay trained one
       longer, planted ``latency``), ``formal/bank_pipeline.m`` (planted
       ``latency`` and ``gap``)
   * - C3
     - A 40 ns processing reset just after 16 reads are issued lets their
       data into the reopened read data queue, so every later pass is 16
       words off.
     - medium
     - The bank clears its queue heads, stops issuing, drops the data and
       the done marks of everything issued before, and reports ready only
       when none is in flight.
     - ``tests/unit/sram`` (processing reset after a read command, planted
       ``flush``), ``formal/bank_pipeline.m`` (planted ``flush``),
       ``tests/top`` scenario ``reset_proc_reads``
   * - C4
     - An SRAM reset in a read run holds the clock output, and the chips
       drive their last two reads on the first edges after it, against a
       write accepted in the first cycle.
     - medium
     - The forwarded clocks and every I/O register run through the reset.
       CE# stays high for 16 cycles after it, longer than the pipeline depth
       and a turnaround, and the bank trains before it reports ready.
     - ``tests/unit/sram`` (one-cycle reset with a read on the bus, capture
       write in the first ready cycle, idle cycles counted at the pins)
   * - C5
     - The processing-domain slot timer drifts 768 capture clocks a block
       against the trigger timebase and loses the boundary at a processing
       reset during an outage.
     - medium
     - The boundary is counted in the capture domain from the last anchored
       trigger and carried through an ADC clock loss by a scaled timer that
       a processing reset does not clear.
     - ``tests/unit/capture`` (a trigger outage over three block boundaries,
       a clock loss of 6.3 blocks at +100 and -100 ppm), ``tests/top``
       scenarios ``trigger_outage`` and ``clock_loss_drift``

Motion-compensation review
--------------------------

The upgrade was reviewed in the same way before its design, with the
requirements and the plan of the upgrade alone. The fixes are in the
specification's Motion compensation section and the interface's Motion
records. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC1
     - Block k is compensated with 64 records queued when a trigger fault
       at sweep 100 voids it. Records dropped only at a start of sweep of a
       compensated block stay queued for the 924 sweeps left, the full queue
       refuses k+1:0 to 63, and block k+1 is voided as well.
     - high
     - The unit learns every block from the sequencer's arm points, which
       follow the counted capture grid through outages and voids, and drops
       the records of a voided block as they reach the head, whatever the
       cause, at least one every 8 clocks.
     - ``tests/unit/motion`` cases ``void_drain`` and ``retire`` (40
       passed). ``tests/top`` scenario ``mc_trigger_fault``: a trigger
       fault at sweep 32 of 64 with 59 records queued, the voided block's
       records dropped and counted, the next block equal to the model (36
       passed, plant ``fault_drop`` caught)
   * - MC2
     - The range unit ties the generator's line words to zero, so synthesis
       removed their logic. Driving them adds two 40-bit accumulators and
       about 320 flops to the range unit, ahead of the CORDIC and outside
       the reserved block, and a 64-record queue in LUT RAM takes about
       1,088 of the block's 1,496 LUT sites.
     - high
     - ``motion_comp`` adds each record to ``b0`` to ``b2`` once a sweep in
       the reserved block and hands the sums to the range unit's block word
       select through registers. The ``s0`` and ``s1`` sums wrap exactly at
       40 bits, and an ``s2`` sum that does not fit voids the block. The queue
       is one DP16KD at ``X62/Y82/EBR2`` (178 of 208).
     - ``tests/unit/motion`` case ``sum_carry``. ``tests/unit/phase`` cases
       ``generator_sums`` and ``generator_sums_netlist`` (the sums through
       the rotator against the 52-bit recurrence) and the ``tests/synth``
       fingerprint of the generator, CORDIC and rotator against commit
       1c285b7. The added cells are 1,278 ``TRELLIS_COMB`` against the
       1,326 limit (``units/motion.rst``). The floorplan check of the
       tenth full-design run and of the release run's seeds 1, 2 and 4
       places every unit cell in the block (``runs/pnr-10-full-design.md``,
       ``runs/pnr-11-release.md``)
   * - MC3
     - A table set sent in one SPI frame takes 19.7 ms at 25 MHz, while 64
       records last 6.4 ms, so the queue runs dry during the frame and every
       compensated block that loads a set is voided.
     - high
     - While a committed or bound RVP part has compensation on, every frame
       is limited to 1,024 words (1.31 ms, 13.1 sweeps). A longer frame is
       cut and reported (event kind 9, cause 3), and records interleave with
       the table bursts (7.4% and 20.5% of the port).
     - ``tests/top`` scenarios ``mc_tables_burst`` (a set in 64-word
       bursts beside a record every sweep, no block voided, because a
       1,024-word burst outlasts the reduced queue) and ``mc_frame_limit``
       (a 1,025-word frame cut and reported, plant ``frame_limit``
       caught), ``tests/unit/motion`` case ``record_window``. The full-size
       1,024-word bursts run only in ``make full`` with compensation on
   * - MC4
     - Block k was bound compensated and the enable is cleared at sweep 500
       for block k+1. Records refused while it is clear never enter from
       k:564 on, so block k is voided there. Setting it again refuses k+1's
       records until its capture starts.
     - medium
     - The enable is ``COMMIT_RVP`` bit 16, committed and bound with the RVP
       part and its block number. The queue takes any record while it has
       room, and records of blocks bound without compensation are dropped
       and counted.
     - ``tests/top`` scenarios ``mc_toggle`` (compensation switched on and
       off between blocks, every block good, plant ``enable`` caught) and
       ``mc_off`` (images equal to the uncompensated model, every record
       counted as not compensated)
   * - MC5
     - The record fit was allowed the whole 3 degrees on top of the 0.62
       degrees that the shipping design spends, with the envelope shift and
       the look angle within the beam left uncorrected, so targets at the
       stated motion could exceed the bar.
     - medium
     - The bar is split: 0.62 shipping, 0.10 fit and rounding, 0.10 look
       angle, 1.35 envelope shift by displacement, 0.45 by rate, 0.38
       reserve. This bounds the line of sight to 6.86 mm and 48.7 mm/s, met
       by 10 mm cross-track and 3.5 mm vertical at a 1 s period.
     - ``make quality`` with motion at those bounds in two blocks
       (``runs/quality.md``, commit 55da878, seeds 1 to 4): with the records
       at most 0.113 dB and 1.76 degrees, without them every target misses
       a bar by 19 times or more, and with ``--plant sign`` every
       compensated target fails

Hardware margin review
----------------------

The release 1.2 changes (read eye training on both edges of the returned
clock, the one-fault rule and the flight images) were reviewed in the same
way, with the requirements and the plan of the changes alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HM1
     - At a returned-clock insertion delay of 2.3 ns chip 0's lanes train to
       the falling edge near 12 taps and chip 1's to the rising edge near
       108. The falling flop reaches the capture FIFO a cycle ahead of the
       rising one, so the two halves of a word sit in adjacent entries, the
       bank's read delay training finds no delay at which all 72 bits match,
       and the bank never reports ready between about 2.0 and 2.7 ns. An
       alternating pattern repeats every two words and misses a lane two
       cycles late.
     - high
     - Each lane keeps the latency of its check read and, when it is one
       below the bank's largest, passes a one-cycle alignment register ahead
       of the FIFO. The training burst has four words that all differ in
       every lane. The 256 positions form a ring joined across the latency
       step, and the read delay training runs after the lanes are aligned.
     - ``tests/unit/sram`` at ten points of the eye grid (insertion 0 and
       6 ns with chip 1 skewed by -0.7 and +0.7 ns, and 1.0, 1.4, 2.3 and
       2.7 ns), every bank ready and every pass exact; ``make eye``, 480 of
       480 points (``runs/eye-grid.md``);
       the top-level scenario ``sram_eye``; the capture of release 1.1 fails
       its data at 1.0 ns in the same bench
   * - HM2
     - A slipped ADC word 20 us before boundary n+1, after block n+1 was
       armed, realigns within a microsecond and touches no sample of block
       n+1. A rule that voids every block armed before the fault ends voids
       block n+1, so processing resumes a block later than the requirements
       allow. A clock loss ending in the last sweep and a spurious trigger
       after the arm fail the same way, and a model property that asks only
       that no bank stays held is met by voiding everything.
     - high
     - A fault voids at once only the block whose samples it reaches, named
       by the tag on them, and frees its bank. The armed block is decided at
       its own boundary from whether capture is ready and the boundary
       trigger is on the grid. Trigger faults follow the same rule, and both
       faults of one capture clock are reported.
     - ``tests/unit/ctrl`` cases ``stalled_after_fault_cause_*``,
       ``fault_after_arm_1us``, ``clock_loss_ends_last_sweep``,
       ``spurious_trigger_after_arm``, ``two_faults_one_clock`` and plant
       ``fault_names_armed``; ``tests/top`` scenarios ``after_arm_slip``,
       ``after_arm_clock_loss``, ``after_arm_capture_reset`` and
       ``after_arm_spurious_trigger``, each with the next block exact, three
       of which fail on the release 1.1 RTL; ``make -C formal
       bank_protocol`` with both properties (10,879,712 states) and
       ``bank_protocol_planted``, five plants caught
       (``units/ctrl.rst``, Protocol model)
   * - HM3
     - The golden image carries the update region as its boot address and the
       update carries none. If the device keeps the last boot address across
       PROGRAMN, an update that configures but does not answer is reloaded
       by every pulse, and only a power cycle returns to the golden image.
     - medium
     - ``make flight`` packs the update with the golden image's address (0)
       as its boot address and the golden image with ``UPDATE_BASE``, and
       reads both back (``units/ctrl.rst``, Boot policy).
     - ``tests/unit/flight`` in CI (12 bad files each fail with their own
       reason, among them an update packed without its address); ``make
       flight`` on seed 3 of the release 1.1 netlist
       (``runs/flight-images.md``)
   * - HM4
     - The ``DELAYF`` span (127 taps of a nominal 25 ps) exceeds the half
       period by 0.05 ns. With a tap spread of ±20% and a duty cycle off by
       5% (both assumed) each seam has a gap or an overlap of up to about
       0.6 ns, so a run counted in nominal taps across a seam puts the centre
       up to 0.3 ns off and reads a 1.9 ns eye as 2.4 ns.
     - low
     - Not fixed as planned. A run that crosses a seam passes on both edges
       all through the overlap, so no transition lies there to measure it.
       The training counts every seam that a run crosses as the largest
       overlap the assumed figures allow (35 taps at 30 ps and a 45% or 55%
       duty cycle) and counts widths in taps of the smallest figure, 20 ps.
       This never overstates a run. The chosen position is then at least
       (ceil(w/2) - 1) taps from either end of the passing window, but not
       always at its middle (``units/sram.rst``, Read eye training).
     - ``make eye`` at taps of 20, 25 and 30 ps and duty cycles of 45% and
       55%, every point checked against that bound: 460 of 480 with a skip
       of 34 taps (missed by 4 to 7 ps), 480 of 480 with 35, least counted
       width 93 taps, least margin 0.926 ns (``runs/eye-grid.md``)
