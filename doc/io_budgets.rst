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
SRAM read, returned clock    160 MHz    −0.51    +1.17    missed
RGMII transmit               125 MHz    +0.5     +0.7     met
SPI slave inputs             100 MHz    +0.5     +1.0     met
SPI slave MISO at 20 MHz     100 MHz    +8                met
Configuration flash          25 MHz     +6                met
MDIO                         2 MHz      +179     +10      met
ADC control port             12.5 MHz   +37      +37      met
Sweep trigger                150 MHz    open              open
============================ ========== ======== ======== ========

Margins are in ns. The open row depends on routed delays that are not
measured yet, and its section gives the range that those delays must meet.
The SRAM read row takes its data-side delays from the routed design and its
clock insertion delay from an assumption.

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
FPGA output delay and the forward trace, so these cancel. What remains is the
chip's clock-to-data spread, the trace mismatch, the skew between the two
chip clocks for chip 1, the capture register's window, and the difference

   S = (returned clock insertion, pad to register clock pin)
       − (pad to register data input)

which nextpnr does not report against the board and which you must take from
the routed design for every data pin.

============================================= ======== ========
Figure                                        ns       Source
============================================= ======== ========
period                                        6.25     derived
SRAM clock to data valid                      3.0      assumed
SRAM output hold                              1.0      assumed
return leg against data trace                 ±0.1     assumed
chip 1 clock against chip 0 clock, outputs    ±0.4     assumed
and traces
fabric register setup / hold, with jitter     0.3      assumed
                                              / 0.3
============================================= ======== ========

Measured at the pins from the returned clock edge on which the chip launches
a word, chip 0's data is valid from 3.0 + 0.1 = 3.1 ns to
6.25 + 1.0 − 0.1 = 7.15 ns, a 4.05 ns window. Chip 1 is clocked by the other
forwarded clock, so its window narrows by 0.4 ns at each end to 3.5 to
6.75 ns (3.25 ns). The data is captured on the next rising edge, at
6.25 + S in the same time frame, so both chips are met when

   3.5 + 0.3 ≤ 6.25 + S ≤ 6.75 − 0.3, which is −2.45 ≤ S ≤ 0.20 ns.

Capture on the falling edge moves the range to 0.68 ≤ S ≤ 3.33 ns. The range
is 2.65 ns wide for either edge, so every data pin of a bank must fall inside
one of them together, and the spread of ``S`` over the 72 pins and the process
corners must stay below 2.65 ns. A global clock's insertion delay is usually
longer than the path from a pad to a register beside it, so ``S`` is expected
to be positive and the falling edge the likely choice, or a ``DELAYG`` on the
data inputs, which lowers ``S`` by 0.025 ns a step (assumed).

The routed design gives the data side of ``S`` for every pin and part of the
clock side. Both are counted from the input buffers, which are LVCMOS25 on the
data pins and on the returned clocks and drop out. On the four seeds of the
eighth full-design run (netlist of commit 44dcd76, ``make signoff``), the
routed delay from a data pin's buffer to its capture flop is 0.35 to 1.33 ns,
and nextpnr routes 0.25 ns from the clock pad to its global buffer and 0.12 to
0.13 ns from the row buffer to each flop. The global buffer, the spine and the
row buffers have no delay in nextpnr's model, so the clock side stays assumed
at 1.5 to 2.5 ns, the insertion delay of the SRAM unit document. ``S`` then
lies between 1.5 ns less the slowest data route and 2.5 ns less the fastest.

====== ============== ============== ==================== ========
Seed   Slowest data   Fastest data   S (ns)               Setup /
       route (ns)     route (ns)                          hold
====== ============== ============== ==================== ========
1      1.08           0.35           0.42 to 2.15         −0.26 /
                                                          +1.17
2      1.30           0.35           0.20 to 2.15         −0.48 /
                                                          +1.17
3      1.33           0.35           0.17 to 2.15         −0.51 /
                                                          +1.17
4      1.17           0.35           0.33 to 2.15         −0.35 /
                                                          +1.17
====== ============== ============== ==================== ========

The slowest routes are chip 1 pins on every seed, so the falling-edge range
of 0.68 to 3.33 ns is missed at its lower end by up to 0.51 ns, and the
summary row gives the worst seed. Chip 0 alone needs ``S`` of at least
0.28 ns and meets it on every seed, by 0.15 ns at least (SRAM unit document).
The row is met once the real insertion delay exceeds the slowest data route
by 0.68 ns, or the skew between the two forwarded clocks is smaller than
assumed.

Since commit 8930135 each capture flop is bound where its pad reaches it
soonest and its route is locked. On the pinned subsystem run
(``PARTS=0 PINS=1 tests/unit/sram/ooc``, seeds 1 and 2) the slowest data route
is then 0.747 ns on chip 0 and 0.722 ns on chip 1, which meets the row with
+0.10 ns of setup on chip 1 and +1.17 ns of hold. The summary row stays at
the full-design figures until the full design is routed with this change.

Compared with capture on the internal SRAM clock (a window of 0.25 ns more
than the register needs, −0.1 ns setup margin in the SRAM unit document), the
returned clock leaves 2.65 ns of room for ``S``.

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
derives the MISO read path (42 ns shortest SCK period, 8 ns left at 20 MHz).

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
