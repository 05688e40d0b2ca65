External interface budgets
==========================

Each external interface of the focuser is budgeted here from the pin to its
first register. nextpnr times none of these paths against the board, so the
budgets are worked by hand. A figure marked "assumed" is a typical data sheet
or board value chosen for this budget. You must replace every assumed figure by
the value from the data sheet of the part and the board's trace report before
sign-off, and rework the margin. Figures marked "derived" follow from the
others or from the clock and reset plan, and "standard" figures
come from the interface standard.

============================ ========== ======== ======== ========
Interface                    Clock      Setup    Hold     Status
============================ ========== ======== ======== ========
ADC lanes, ``DEL_VALUE`` 28  150 MHz    +0.67    +0.67    met
ADC lanes, no delay          150 MHz    +1.37    −0.04    missed
SRAM write, address, control 160 MHz    +1.2     +2.2     met
SRAM read, trained eye       160 MHz    +0.32    +0.32    met
RGMII transmit               125 MHz    +0.5     +0.7     met
SPI slave inputs             100 MHz    +0.5     +1.0     met
SPI slave MISO at 25 MHz     100 MHz    +5                met
Configuration flash          25 MHz     +6                met
MDIO                         2 MHz      +179     +10      met
ADC control port             12.5 MHz   +37      +37      met
Sweep trigger                150 MHz    open              open
============================ ========== ======== ======== ========

Margins are in ns. The open row depends on routed delays that are not
measured yet, and its section gives the range that those delays must meet.
The SRAM read row rests on the trained eye of each byte lane, and its
``DELAYF`` step, duty cycle and drift figures are assumed.

ADC lanes
---------

Each of the four data lanes and the frame lane carries 300 Mb/s, a unit
interval of 3.33 ns, source synchronous with the 150 MHz DDR bit clock
``adc_dco``. ``IDDRX2F`` captures them on the edge clock from ``ECLKSYNCB``.
The ADC centers its bit clock in the bit, so without an input delay the
capture point lies at 1.67 ns plus the edge-clock insertion.

==================================================== ======== ========
Figure                                               ns       Source
==================================================== ======== ========
unit interval                                        3.33     derived
ADC data-to-clock skew, each edge                    ±0.30    assumed
board skew between a lane and DCO                    ±0.10    assumed
edge-clock insertion against the lanes               0.70     assumed
``IDDRX2F`` setup / hold                             0.60     assumed
                                                     / 0.60
``DELAYG`` step, ``DEL_MODE`` ``USER_DEFINED``       0.025    assumed
==================================================== ======== ========

The eye at the pin runs from 0.40 to 2.93 ns after each data edge (3.33 less
0.40 at each side), and the register needs its setup and hold inside it, so
the capture point must lie between 1.00 and 2.33 ns. A ``DELAYG`` of ``n``
steps on each lane delays the data against the edge clock, so the capture
point becomes

   t = 1.67 + 0.70 − 0.025 n  (ns)

With ``n`` = 0 it lies at 2.37 ns, 0.04 ns past the end of the window. The
window is met for ``n`` from 2 to 54, and ``n`` = 28 (0.70 ns) puts the capture
point at 1.67 ns, the center, with 0.67 ns of margin on each side. Because the
margin is symmetric, the result holds for any step size from 1.5 to 48 ps, so
the spread of the delay cell over voltage and temperature does not matter at
this setting.

The RTL must therefore place ``DELAYG`` with ``DEL_MODE`` ``"USER_DEFINED"``
and ``DEL_VALUE`` 28 on ``adc_d[3:0]`` and ``adc_fco`` between the input
buffer and the ``IDDRX2F``, and no delay on ``adc_dco``. A delay on the clock
pair moves the capture point the wrong way. nextpnr packs the delay into the
I/O logic of each pad (``IOLOGICA.DELAY.DEL_VALUE``).

SRAM write, address and control
-------------------------------

Address, control and write data leave through I/O registers on the 160 MHz
SRAM clock, and each chip clock leaves inverted through ``ODDRX1F``, so the
chip edge comes half a period after the data changes and only the skew
between outputs counts. The figures and the result are those of the I/O
timing section of the SRAM unit document.

============================================= ============ ========
Figure                                        ns           Source
============================================= ============ ========
period                                        6.25         derived
FPGA clock to pad, I/O register               2.5 to 4.5   assumed
skew between output pins of one bank          0.4          assumed
trace mismatch within one bus                 0.1          assumed
SRAM input setup / hold                       1.4 / 0.4    assumed
============================================= ============ ========

Setup margin is 3.125 − 0.4 − 0.1 − 1.4 = 1.2 ns, and hold margin is
3.125 − 0.4 − 0.1 − 0.4 = 2.2 ns.

SRAM read with the returned clock
---------------------------------

The read data of each bank is captured on its returned clock (``sa_clk_ret``,
``sb_clk_ret``), chip 0's clock trace continued back to a ``PCLKT`` pin and
matched in length to the data traces. Data and returned clock then share the
FPGA output delay and the forward trace, so these cancel. Every DQ input
passes a ``DELAYF`` and is captured on both edges of the returned clock, and
each byte lane of nine pins is trained at every start to one edge and one
delay in the middle of the widest range of positions at which it reads a
burst exactly (SRAM unit document, Read eye training). The insertion delay of
the returned clock, the routed delay from each pad to its capture flops and
the skew between the two chip clocks are therefore no longer terms of the
budget. They only move the eye along the axis of positions, and the training
follows it. What remains is the width of the eye of one lane, the way the
training counts it, and what can move after the training.

============================================= ============ ========
Figure                                        ns           Source
============================================= ============ ========
period                                        6.25         derived
SRAM clock to data valid                      3.0          assumed
SRAM output hold                              1.0          assumed
return leg against data trace                 ±0.1         assumed
fabric register setup / hold, with jitter     0.3 / 0.3    assumed
``DELAYF`` step, 127 steps                    0.020 to     assumed
                                              0.030
returned clock high time, duty 45% to 55%     2.81 to 3.44 assumed
insertion delay drift against the data path,  ±0.25        assumed
``DELAYF`` included, after training
SRAM output timing drift after training       ±0.2         assumed
jitter and crosstalk outside the burst        ±0.1         assumed
============================================= ============ ========

Measured at the pins from the returned clock edge on which the chip launches
a word, the data of a lane is valid from 3.0 + 0.1 = 3.1 ns to
6.25 + 1.0 − 0.1 = 7.15 ns, a 4.05 ns window, and a capture flop reads it
exactly over 4.05 − 0.6 = 3.45 ns of sample instants. The chip 1 skew does not
narrow this window any more, because each lane is trained on its own.

The 256 positions cover one period. With the smallest step, 127 steps span
2.54 ns, less than either half of the returned clock, so each seam between the
two edges is a gap of up to 3.44 − 2.54 = 0.90 ns. With the largest step they
span 3.81 ns and each seam is an overlap of up to 3.81 − 2.81 = 1.0 ns, 33.3
steps. The eye is wider than any gap, so some position always passes. A run
that crosses a seam gains no width from delays 0 to 34 after it (the largest
overlap, 33.25 steps, and the rest of a step), and every other passing
position counts one step. Worked through every combination of the step and
duty figures above, the widest run of a lane then counts at least 92 steps:
3.45 ns at 20 ps is 172 steps and must cross a gap of up to 45 steps, leaving
127, less 35; at 25 ps the 138 steps cross a gap of up to 10.5 steps or an
overlap; at 30 ps the 115 steps of the eye either lie within one edge and
count whole, or cross an overlap of at least 12.4 steps and count
115 + 12.4 − 35.

Counted at the smallest step, 92 steps are 1.84 ns, and the chosen position
lies at least 45 steps, 0.90 ns, from either end of the eye. After the
training the sample point can move against the eye by the insertion delay
drift (0.25 ns), the SRAM output drift (0.2 ns), jitter outside the burst
(0.1 ns) and one step for the position of each end of the run (0.03 ns at most),
0.58 ns on each side. The least width that the training accepts, 60 steps
(1.2 ns at 20 ps), holds 0.6 ns on each side and so covers these terms. A lane
whose widest run counts fewer than 60 steps fails the training. At the least
width of 92 steps that the figures above give, each side has
0.90 − 0.58 = +0.32 ns, which the summary row gives as the setup and the
hold margin.

The nine pins of a lane share one delay, so the lane's eye is the common
eye of its capture flops, narrowed by the spread of their routed delays
from the pad. The routes are locked beside the pads and measured after
routing (SRAM unit document, I/O timing): a spread of ``s`` takes ``s`` from
the lane's width and ``s / 2`` from each side. The least width of 92 steps
stays at or above the accepted 60 steps, and each side's margin at or above
zero, for ``s`` up to (92 − 60) × 0.020 = 0.64 ns, the limit that
``tests/unit/sram/capture_pads.py`` applies. At the largest spread routed on
the pinned subsystem, 0.387 ns, the widest run counts at least 72 steps and
each side keeps +0.13 ns.

The drift of the insertion delay with temperature is the term that a trained
eye still depends on. At 0.25 ns it is a fifth of the 1.3 ns half of the
narrowest release 1.1 window and 0.28 of the 0.90 ns trained half-eye, so the
bank does not retrain while it holds data, and a retraining costs one SRAM
domain reset, which voids both blocks in flight. The step figure, its spread
over the process, voltage and temperature, and the duty cycle of the
returned clock are assumed from the usual range of the device family and
must be replaced by the data sheet values. A step of less than 20 ps
overstates the width in nanoseconds by the ratio, and a duty cycle outside 45%
to 55% or a step above 30 ps gives overlaps longer than 34 steps, so the
training could count a run across a seam as wider than it is.

The capture FIFO adds no budget of its own. The alignment register feeds the
distributed RAM one returned cycle later, a path that nextpnr times in the
returned clock domain, and the routed clock-crossing check bounds the RAM's
read at least 12.5 ns after its write for both capture edges and the largest
``DELAYF`` setting (SRAM unit document, Clock crossings).

RGMII transmit
--------------

``TXD`` and ``TX_CTL`` leave through ``ODDRX1F`` on the 125 MHz clock, and
``TXC`` leaves through ``ODDRX1F`` on the 90° copy, so the clock edge reaches
the pins 2.0 ns after each data edge. The transmitter is source synchronous
and the PHY must not add its own clock delay.

============================================= ============ ========
Figure                                        ns           Source
============================================= ============ ========
half period                                   4.00         derived
TXC delay after data                          2.00         derived
output skew between ``ODDRX1F`` pins          0.40         assumed
trace mismatch, data to clock                 0.10         assumed
PHY setup / hold at its pins                  1.0 / 0.8    assumed
============================================= ============ ========

Setup margin is 2.0 − 0.5 − 1.0 = 0.5 ns and hold margin
4.0 − 2.0 − 0.5 − 0.8 = 0.7 ns.

SPI slave
---------

The port samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` together through
one two-stage synchronizer on the 100 MHz processing clock and takes MOSI from
the same sample in which it first sees SCK high. The port's pin timing is
specified in the SPI register port section of the interface document. The input
budget below checks the setup and hold given there, and that section also
derives the MISO read path (35 ns path, 5 ns left at 25 MHz).

============================================= ============ ========
Figure                                        ns           Source
============================================= ============ ========
sampling period                               10.0         derived
skew between the SCK and MOSI paths, pad to   ±1.0         assumed
first register
register setup / hold                         0.5 / 0.0    assumed
MOSI setup / hold required at the pins        2 / 12       specified
============================================= ============ ========

The sample that first sees SCK high can be taken up to 10 ns after the SCK
edge, so MOSI must hold for 10 + 1.0 = 11 ns, 1.0 ns less than the 12 ns
required of the master. It can also be taken as soon as SCK arrives, so MOSI
must be set up 1.0 + 0.5 = 1.5 ns before, 0.5 ns less than the 2 ns required.
The 18 ns minimum high and low times of SCK exceed one sampling period plus
the skew, so no level is missed.

Configuration flash
-------------------

The flash engine runs SPI mode 0 at 25 MHz through ``USRMCLK``. It launches
MOSI on the falling edge of CCLK and samples MISO on the rising edge that
follows the falling edge that launched it, so MISO has half a period to
return.

============================================= ============ ========
Figure                                        ns           Source
============================================= ============ ========
half period                                   20           derived
flash clock to output                         6            assumed
board delay, both ways                        2            assumed
CCLK pad and ``USRMCLK`` path to the flash    6            assumed
and input path to the sampling register
============================================= ============ ========

Margin is 20 − 6 − 2 − 6 = 6 ns. The flash's own setup and hold on MOSI are
met with half a period (20 ns) less the same paths.

MDIO
----

MDC runs at 2 MHz from the processing clock (``MDC_HALF`` of 25). MDIO
changes as MDC falls. Read data passes a two-stage synchronizer and is taken
on the processing clock edge that raises MDC, so the sample shows the pin as
it was 10 to 20 ns before that edge.

============================================= ============ ========
Figure                                        ns           Source
============================================= ============ ========
half period                                   250          derived
MDIO setup / hold at the PHY                  10 / 10      standard
PHY MDC to MDIO valid, reads                  0 to 300     standard
output skew, MDC against MDIO                 1            assumed
input synchronizer, two processing clocks     10 to 20     derived
============================================= ============ ========

Writes meet the PHY's setup and hold with 250 − 1 − 10 = 239 ns each. A read
bit is driven up to 300 ns after an MDC rising edge and taken at the next
rising edge, 500 ns later, so it has 500 − 300 − 20 − 1 = 179 ns of setup.
The PHY changes it no earlier than that next edge, and the sample shows the
pin at least 10 ns before it, which is the read hold margin. The summary
gives the read margins, the smaller ones.

The figures are those of the management interface timing in IEEE 802.3,
clause 22.

ADC control port
----------------

A write to the ADC control register shifts 24 bits out on ``adc_sdio`` with
``adc_csb`` low and ``adc_sclk`` at 12.5 MHz, data changing on the falling
edge, so the ADC sees the data half a period (40 ns) before and after each
rising edge.

============================================= ============ ========
Figure                                        ns           Source
============================================= ============ ========
half period                                   40           derived
output skew, ``adc_sclk`` to ``adc_sdio``     1            assumed
board mismatch                                0.1          assumed
ADC SDIO setup / hold                         2 / 2        assumed
============================================= ============ ========

Setup and hold margins are 40 − 1.1 − 2 = 37 ns.

Sweep trigger
-------------

The trigger is an LVDS pair in bank 3, on the right side, while the ADC lanes
and their edge clock are in bank 6 on the left. A gearbox on the trigger
cannot use the left edge clock (nextpnr stops with "Unable to route edge
clock source"), so an ``ECLKBRIDGECS`` carries ``adc_dco`` to an
``ECLKSYNCB`` on the right side. The trigger's ``IDDRX2F`` samples it on that
edge clock once in every bit time and hands its four bits to ``clk_capture``
with the lanes' bits. The gearbox then cuts the trigger into words with the
data, which gives the anchor rule of the capture unit document (Trigger and
sample 0).

The trigger is not synchronous to the bit clock, so it has no setup or hold
target. An edge inside the setup and hold window of a sampling instant is
taken in that bit time or the next, and the registers of the gearbox behind
the ``IDDRX2F`` give a metastable sample time to settle. The budget must
instead keep the trigger's bits numbered like the lanes' bits, always with
the same offset.

============================================= ============ ========
Figure                                        ns           Source
============================================= ============ ========
unit interval, half edge clock period         3.33         derived
lane delay, which the trigger does not pass   0.70         derived
right edge clock lag behind the left, ``d``   not known
``IDDRX2F`` edge-to-divided clock transfer    not known
setup, ``t``
trigger pulse width at the ADC board          ≥ 40         assumed
============================================= ============ ========

The trigger is sampled ``0.70 + d`` after the lanes in every bit time. Its
``IDDRX2F`` takes its four bits from the right edge clock half an edge clock
period before the ``clk_capture`` edge, so it transfers the same bit times as
the lanes' gearboxes while ``3.33 − d − t`` is positive. That is the margin
of this interface, and it stays open until the bridge's insertion delay and
the transfer setup are known from the device's timing data, because nextpnr
times neither. A larger ``d`` that still meets it only moves the sampling
instant, so sample 0 stays on the same ADC sample for a board and an image.
In simulation ``d`` and ``t`` are zero.

The place-and-route check of the capture unit on its pins
(``tests/unit/capture/ooc``) shows that nextpnr promotes both edge clocks,
the left one to bank 6 and the bridged one to bank 3, and routes the unit.
Sweep windows are placed by counting 7,500 capture clocks from the block's
first trigger, and later triggers only check that count against a tolerance
in capture clocks.
