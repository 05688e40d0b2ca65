Clock and reset plan
====================

The focuser runs on two independent timebases. The 25 MHz board oscillator
feeds two PLLs, which give the processing, SRAM and Ethernet clocks, and the
ADC's own bit clock gives the capture clock. Every clock has its own reset,
asserted asynchronously and released on its own clock, and no event resets
more than its own domain. The clocks and resets are made in
``rtl/top/clock_reset.sv``, except the capture clock, which the capture unit
builds from the ADC bit clock.

Clocks
------

================ ====== ====================================== ===================================
Clock            MHz    Source                                 Contents
================ ====== ====================================== ===================================
``osc_25m``      25     pin H24 (``PCLKT3_1``), board          both PLL references, power-on
                        oscillator                             counter, processing reset stretch
``adc_dco``      150    pin H3 (``PCLKT6_1``), ADC bit clock   edge clock of the ``IDDRX2F`` lanes
                        (DDR), through ``ECLKSYNCB``, and      and, on the right side, of the
                        through ``ECLKBRIDGECS`` to a right    trigger's ``IDDRX2F``
                        ``ECLKSYNCB``
``clk_capture``  75     ``CLKDIVF`` ÷2 of the edge clock       gearbox, alignment, down-conversion,
                                                               sweep framing
``clk_proc``     100    PLL A ``CLKOP``                        per-sweep range unit, engines,
                                                               detection, sequencer, register
                                                               port, flash master, MDIO
``clk_sram``     160    PLL A ``CLKOS``                        bank controllers and their I/O
                                                               registers, forwarded chip clocks
``clk_eth``      125    PLL B ``CLKOP``                        MAC, framer, RGMII data
``clk_eth90``    125    PLL B ``CLKOS``, 90° after             the ``ODDRX1F`` that forwards TXC
                        ``clk_eth``
``sa_clk_ret``   160    pin N6 (``PCLKT7_0``), chip 0 clock    read capture registers of bank A
                        of bank A returned from the board      and the write side of its read
                                                               capture FIFO
``sb_clk_ret``   160    pin K23 (``PCLKT2_1``), the same for   the same for bank B
                        bank B
================ ====== ====================================== ===================================

The capture clock drifts against the oscillator (±100 ppm is assumed). The
returned clocks have the SRAM clock's frequency and a phase that the FPGA
output delay and the board set, so they are treated as unrelated to it. The
two returned-clock ports are in the pin plan, and the RTL that uses them is
added with the read capture of the SRAM unit.

Each clock enters nextpnr with a frequency. The LPF sets ``osc_25m``,
``adc_dco`` and both returned clocks with ``FREQUENCY PORT``, and nextpnr
derives the PLL outputs and the ``CLKDIVF`` output from them. The PLL outputs
also carry ``FREQUENCY_PIN`` attributes, which the clock-crossing check
compares with the dividers.

The outputs below are not clocks inside the FPGA. Each is driven as data by a
register of the listed clock.

=================== ======== ============ ==========================================
Output              MHz      Clock        How
=================== ======== ============ ==========================================
``sa_clk``,         160      SRAM         ``ODDRX1F`` with D0 = 0 and D1 = 1, so
``sb_clk``                                each chip edge comes half a period after
                                          the data changes; never reset
``rgmii_txc``       125      Ethernet 90° ``ODDRX1F`` with D0 = 1 and D1 = 0; never
                                          reset
CCLK (no port)      25       processing   ``USRMCLK``, flash engine at ``FLASH_HALF``
                                          of 2
``mdc``             2        processing   register, ``MDC_HALF`` of 25
``adc_sclk``        12.5     processing   register, ADC control port
=================== ======== ============ ==========================================

PLL settings
------------

Both PLLs take ``osc_25m`` with ``CLKI_DIV`` of 1 and feed back from
``CLKOP``. An output rises ``CPHASE + FPHASE/8`` VCO periods after its divider
starts, so the phase of ``CLKOS`` against ``CLKOP`` is the difference of those
figures over the output divider, in output periods.

===== ======= ========== ======== ====== === ====== ====== =======================
PLL   VCO     CLKFB_DIV  Output   MHz    DIV CPHASE FPHASE Phase
===== ======= ========== ======== ====== === ====== ====== =======================
A     800 MHz 4          CLKOP    100    8   7      0      reference
A                        CLKOS    160    5   4      0      not related to CLKOP
B     625 MHz 5          CLKOP    125    5   4      0      reference
B                        CLKOS    125    5   5      2      (5.25 − 4)/5 = 0.25 of
                                                           a period, 90° (2.0 ns)
===== ======= ========== ======== ====== === ====== ====== =======================

The VCO of PLL A is 25 × 4 × 8 = 800 MHz, the top of its range, and divides
to 100 and 160 MHz. ``ecppll -i 25 -o 100 --clkout1 160`` settles on a
600 MHz VCO and gives 200 MHz for the second output, because its search keeps
the first VCO that meets the primary frequency, so this set is derived by
hand. PLL B runs its VCO at 25 × 5 × 5 = 625 MHz. ``ecppll -i 25 -o 125
--clkout1 125 --phase1 90`` prints ``CPHASE`` values of 2 and 3 for the same
90° offset, and the RTL uses 4 and 5. Both sets give 90° by the rule above.
Both PLLs run with dynamic phase, standby and the reset input unused, and
their ``LOCK`` outputs are combined into ``plls_locked``, which no register
reads yet.

The pin check places both PLLs with exactly these parameters and confirms
that nextpnr derives 100, 160, 125 and 125 MHz. Note that the testbench of the
PLL model in ``sim/prims`` checks the 2.0 ns lag of the 90° output with the
``ecppll`` set (``CPHASE`` 2 and 3), not with the set of the RTL. Neither run
shows the phase on the device.

Resets
------

A power-on counter on ``osc_25m``, which has no reset, holds ``power_on``
high for the first 256 oscillator cycles (10.24 µs) after configuration. Each
domain reset is then built from ``power_on``, the lock of its PLL and a request
from the register port, and released by a two-stage ``reset_sync`` on its own
clock.

=================== ================= =========================================== ==================
Reset               Clock             Asserted by                                 Synchronizer
=================== ================= =========================================== ==================
``rst_proc``        processing        ``power_on``, PLL A unlocked, or a          ``reset_sync`` in
                                      ``proc_reset`` request stretched to 63      ``clock_reset``
                                      oscillator cycles (2.52 µs), held in one
                                      oscillator flop (``proc_arst``)
unit resets         processing        ``proc_arst``, released two clocks after    one ``reset_local``
                                      ``rst_proc``                                per unit, kept apart
                                                                                  in synthesis
``rst_power``       processing        ``power_on`` or PLL A unlocked only         ``reset_sync`` in
                                                                                  ``clock_reset``
``rst_sram``        SRAM              ``power_on``, PLL A unlocked, or            ``reset_sync`` in
                                      ``CONTROL.sram_reset``                      ``clock_reset``
bank resets         SRAM              the same request (``sram_arst``)            one ``reset_sync``
                                                                                  in each bank, then
                                                                                  two-stage
                                                                                  ``reset_local``
                                                                                  copies released on
                                                                                  one edge: one for
                                                                                  the controller, one
                                                                                  per group of nine
                                                                                  DQ enables and one
                                                                                  for CE# and WE#
``rst_eth``         Ethernet          ``power_on``, PLL B unlocked, or            ``reset_sync`` in
                                      ``CONTROL.eth_reset``                       ``clock_reset``
capture reset       capture           ``CONTROL.capture_reset`` or the            ``reset_sync`` in
                                      clock-loss watchdog until the restart       the capture unit
                                      sequence ends
read capture resets returned clocks   the bank reset                              two falling-edge
                                                                                  flops in each read
                                                                                  capture FIFO
=================== ================= =========================================== ==================

The ``proc_reset`` request is a one-cycle pulse from a register that the reset
itself clears. It therefore crosses to the oscillator clock by ``sync_pulse``
and is stretched there, so the processing reset lasts long enough for every
other domain's synchronizers to see it. The request bits 1 to 3 of ``CONTROL``
are levels and hold their domain in reset while they are set.

The forwarded SRAM clocks and TXC are never reset, so the chips and the PHY
keep their clocks through any reset.

What each reset does
--------------------

=================== ===========================================================================
Reset               Effect
=================== ===========================================================================
processing          Both blocks in flight are voided, every register returns to its reset
                    value and the geometry must be loaded again. The capture domain is not
                    reset: the running block ends, and capture resumes at the next block
                    boundary that it counts. The SRAM domain drops its queued
                    commands and discards the data of reads already issued, and its read
                    data FIFO reopens only when none is outstanding. The block boundary
                    timer is not cleared.
SRAM                Passes in flight stop and both blocks in flight are voided. CE# stays
                    high for the pipeline depth and a turnaround before the first access.
                    Read capture restarts, and the bank reports ready only after its read
                    latency has been measured again with a known pattern.
Ethernet            The frame in flight is dropped, and image lines are dropped and counted
                    until the reset ends.
capture             The running block is voided at once as capture fault cause 6, and
                    the arm in flight is kept. The gearbox retrains and capture resumes
                    at the next arm.
=================== ===========================================================================

A port never accepts a transfer while the logic behind it is in reset, and
each side of an asynchronous FIFO sees the other side's reset. The capture
clock loss and its restart sequence (``ECLKSYNCB`` stop, ``CLKDIVF`` reset,
release) are described in the capture unit document, and every crossing
between the domains is listed in the clock-crossing document.
