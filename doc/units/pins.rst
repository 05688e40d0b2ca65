Pin and bank plan
=================

The pinout is generated from the Trellis I/O database of the LFE5U-85F in the
CABGA554 package by ``scripts/pinplan.py``. The script reads the package pin
list and each pin's bank and clock function from ``iodb.json``, the edge clock
inputs from the ``ECLK_L`` tile and the PLL reference pads from the ``PLL0_*``
tiles and ``tilegrid.json``. It assigns every top-level port, checks the rules
below and writes ``constraints/focuser.lpf`` and the tables at the end of this
page. It stops with an error if a database field it needs is missing, and
with a list of rule violations if the plan breaks a rule. Never edit the LPF
by hand. To regenerate it, run::

   scripts/pinplan.py --lpf constraints/focuser.lpf --rst doc/units/pins.rst

Rules
-----

======================= ==================================================== =========
Interface               Rule                                                 VCCIO
======================= ==================================================== =========
ADC data, DCO, FCO      LVDS, bank 6 on the left side, DCO on a pair whose   2.5 V
                        true pin feeds the left edge clock (``ECLKSYNCB``)
Sweep trigger           LVDS, bank 3                                         2.5 V
SRAM A (99 pins)        LVCMOS25, 32 in bank 0, 32 in bank 7, 35 in bank 6,  2.5 V
                        top and left sides only, one run along the edge
SRAM B (99 pins)        LVCMOS25, 40 in bank 1, 32 in bank 2, 27 in bank 3,  2.5 V
                        top and right sides only, one run along the edge
Returned clocks         LVCMOS25 on a ``PCLKT`` input in one of the banks of 2.5 V
                        its own SRAM bus (0, 7, 6 for A and 1, 2, 3 for B)
RGMII TX, MDC, MDIO,    LVCMOS25, bank 3                                     2.5 V
PHY reset
Oscillator              LVCMOS25, bank 3, PCLK pin wired to a PLL reference  2.5 V
ADC control             bank 3 or 4                                          2.5 V
SPI slave, status       LVCMOS33, bank 4                                     3.3 V
Configuration flash     LVCMOS33, the ``SN/CSN``, ``D0/MOSI`` and            3.3 V
                        ``D1/MISO`` pins of bank 8
======================= ==================================================== =========

An LVDS port names only its true pin, which must be pio A or C of its site.
The complement (B or D) is implied and is reserved by the plan. No pin holds
two ports, and every IO type must match the VCCIO of its bank. A run along the
edge is broken only by the groups named in the next sections. Banks 0, 1, 2
and 7 must be full and bank 6 must have exactly one free pin, and the plan
must use 237 package pins in all.

Left side and the ADC group
---------------------------

The database shows that the two bank 6 pairs that can drive the left edge clock
(``PCLKT6_1`` on H3/J3 and ``PCLKT6_0`` on H2/H1) are both at site R47C0, the
first site of bank 6 below bank 7 (whose last site is R44C0). The ``ECLKI``
muxes of ``ECLK_L`` accept ``PCLKT6_0``, ``PCLKT6_1``, ``PCLKT7_0`` and
``PCLKT7_1``, but no ``GR_PCLK`` pin. The ADC group therefore takes the top of
bank 6 (sites R47 to R53), between the bank 7 pins and the lower 35 bank 6 pins
of SRAM A, and SRAM A's run is broken by the ADC group only. The bit clock
``adc_dco`` is on ``PCLKT6_1`` and the frame clock ``adc_fco`` on
``PCLKT6_0``, so that either can serve as the edge clock source. Bank 6 holds
47 of its 48 pins. The free pin (N1, site R56C0A) lies between the ADC group
and SRAM A, and the plan keeps it free as a guard between the LVDS inputs and
the SRAM outputs. The run check accepts an unused pin only next to the group
that may break the run.

The ADC pairs need termination on the board, because the plan sets no
on-chip differential resistor.

Returned clocks
---------------

Each SRAM bus has a returned clock (``sa_clk_ret``, ``sb_clk_ret``). The board
continues the clock trace of chip 0 past the chip and back to the FPGA, matched
in length to the data traces, so the returned clock has passed the same output
buffer and trace as the clock that the chip sees. It must enter on a ``PCLKT``
input, because only those pads reach the primary clock network directly, and
within the banks of its own bus, so that its trace stays in that corner.

The script puts each returned clock on the ``PCLKT`` pad of its run that is
nearest the address and control group and inserts the port into the run at
that position:

========== ===== ======== ===== ======== ========================================
Port       Pin   Function Bank  Site     Other candidates in the bus's banks
========== ===== ======== ===== ======== ========================================
sa_clk_ret N6    PCLKT7_0 7     R44C0C   K4 (``PCLKT7_1``), A12 (``PCLKT0_0``),
                                         E11 (``PCLKT0_1``)
sb_clk_ret K23   PCLKT2_1 2     R44C126A N21 (``PCLKT2_0``), D13 (``PCLKT1_0``),
                                         E13 (``PCLKT1_1``), H25 (``PCLKT3_0``)
========== ===== ======== ===== ======== ========================================

The ``PCLKT6`` pads of SRAM A's banks carry the ADC clocks, and ``PCLKT3_1``
carries the oscillator. The check design below confirms that nextpnr promotes
both returned clocks to the global network from these pins. The LPF sets a
160 MHz ``FREQUENCY`` on each, so nextpnr times the paths inside each read
capture domain. It does not time the pads against the board, so the external
interface budgets derive the range that the difference between the clock's
insertion delay and each pad-to-flip-flop delay must meet.

Oscillator and bank 3
---------------------

``osc_25m`` is on ``PCLKT3_1`` (H24, site R47C126A). The ``PLL0_LR`` tile
wires this pad straight to the reference input of the lower-right PLL, and as
a PCLK input it also reaches the primary clock network and through it any
other PLL. The pin is the first of bank 3 below bank 2, so it breaks SRAM B's
run at the bank 2 to bank 3 boundary. The placement check below lets nextpnr
choose the PLL sites. You should lock PLL B (Ethernet) to ``EHXPLL_LR`` in the
top, next to the RGMII pins and the direct reference path.

Below SRAM B, bank 3 holds the four ADC control pins, the sweep trigger pair
(T24 and U24, site R83C126A) and the nine Ethernet pins, and keeps five pins
free, including the ``LRC_GPLL0`` pair. The trigger is not one of the ADC's
own pairs, and its timing rests on the counted sweep grid of the capture unit,
so it does not need to sit beside the bit clock. Note that an ``IDDRX2F``
on the trigger cannot use the left edge clock of the ADC lanes, because
nextpnr has no dedicated route from it to bank 3. The capture unit
therefore bridges ``adc_dco`` to a second ``ECLKSYNCB`` on the right side
with ``ECLKBRIDGECS`` and clocks the trigger's ``IDDRX2F`` from it, and the
check design below does the same (see the trigger budget in the external
interface budgets).

Configuration flash
-------------------

The flash data and select lines use the configuration pins of bank 8 after
configuration. The flash clock is the dedicated CCLK pin, driven through
``USRMCLK``, so it has no port. CCLK is not one of the 259 package pins of the
Trellis database, so the plan counts 237 of them, and 238 pins with CCLK. The
LPF sets ``CONFIG_IOVOLTAGE=3.3`` and must not set
``MASTER_SPI_PORT=ENABLE``, because nextpnr warns that ``USRMCLK`` does not
work with it.

Clocking
--------

Every clock, its source and its PLL settings are given in the clock and reset
plan. The check design below holds both PLLs with exactly the parameters of
``rtl/top/clock_reset.sv``.

Simulation models
-----------------

Yosys knows ``EHXPLLL``, ``ODDRX1F`` and ``USRMCLK`` only as black boxes, so
``sim/prims`` holds a behavioral model of each, read only for simulation.

=========== ==================================================================
Model       Behavior
=========== ==================================================================
EHXPLLL     measures the CLKI period, and after two steady periods starts
            every enabled output from a CLKI rising edge with the period
            ``CLKI period × CLKI_DIV × DIV / (CLKFB_DIV × feedback DIV)`` and
            the phase rule of the clock and reset plan, so the feedback
            output is aligned to CLKI.
            LOCK rises after ``PLL_LOCK_DELAY`` steady periods. RST stops the
            outputs and clears LOCK. A jump in the CLKI period restarts the
            lock. Dynamic phase steps, STDBY and the output enable pins are
            not modeled.
ODDRX1F     registers D0 and D1 on the rising edge of SCLK. Q shows D0 while
            SCLK is high and D1 while it is low. RST clears both halves at once.
USRMCLK     drives the internal net ``CCLK`` from USRMCLKI, with ``CCLK_OE``
            low while USRMCLKTS is high. A flash model reads both by
            hierarchical reference. ``CCLK`` reads low while released, because
            Verilator cannot resolve a tristate net through such a reference.
=========== ==================================================================

``tests/unit/prims/run`` runs each model's testbench in Verilator and Icarus.
The PLL testbench checks the periods of both planned PLLs (10.000, 6.250,
8.000 and 8.000 ns), the 2.000 ns lag of the 90° output, a CLKOS2 with a fine
phase step, LOCK after reset, and silence in reset. Each model also has a
fault that ``-DPLANT_<MODEL>`` turns on (a 1% VCO error, swapped DDR halves, an
inverted CCLK), and the script expects its testbench to fail with it.

Checks
------

``tests/unit/pins/run`` regenerates the LPF and the tables into the build
folder and compares them with the committed files. It plants ten faults and
expects each to be reported by its own rule:

================== ==========================================================
Fault              Rule that must report it
================== ==========================================================
dco-not-eclk       DCO on a ``GR_PCLK`` pair cannot drive the edge clock
osc-bank4          oscillator outside bank 3
vccio              LVCMOS25 port in the 3.3 V bank 4
sram-a-bank        an SRAM A pin in bank 3 leaves bank 7 short of full
lvds-complement    LVDS port on a complement pin
sram-b-gap         hole in SRAM B's run
double-use         one pin holds two ports
return-not-pclk    ``sa_clk_ret`` on the complement pin ``PCLKC7_1``
return-other-bank  ``sb_clk_ret`` in bank 7, outside its bus's banks
trigger-bank       sweep trigger outside bank 3
================== ==========================================================

It runs the script on an empty database folder and expects an error. It
compares the ports of ``focuser_top`` with the LPF in both directions, so a
port without a pin and a pin without a port both fail. Finally it places a
check design, which holds every port, an ``ECLKSYNCB`` and ``CLKDIVF`` on
``adc_dco``, an ``IDDRX2F`` on ``adc_trig`` behind the edge clock bridge, a
register on each returned clock and both PLLs, with nextpnr and the generated
LPF. It checks the bank voltages in the result, the derived PLL frequencies,
the bank 3 edge clock and the promotion of both returned clocks to the global
network.

The plan does not cover board signal integrity or the DQS-group rules, which
no interface here uses. The I/O timing of every external interface is budgeted
in the document External interface budgets.

.. pinplan: begin generated tables

Bank summary
~~~~~~~~~~~~

==== ========= ==== ==== =============================================
Bank VCCIO (V) Pins Used Interfaces
==== ========= ==== ==== =============================================
0    2.5       32   32   SRAM A
1    2.5       40   40   SRAM B
2    2.5       32   32   SRAM B
3    2.5       48   43   Clock, Trigger, ADC control, SRAM B, Ethernet
4    3.3       14   8    Host
6    2.5       48   47   ADC LVDS, SRAM A
7    2.5       32   32   SRAM A
8    3.3       13   3    Flash
==== ========= ==== ==== =============================================

The plan uses 237 of the 259 package pins, plus the dedicated CCLK pin.

Pin table
~~~~~~~~~

============ ==== ==== ====== ======== ======== =============
Port         Pin  Bank Side   Site     IO type  Function
============ ==== ==== ====== ======== ======== =============
osc_25m      H24  3    right  R47C126A LVCMOS25 PCLKT3_1
adc_d[0]     K2   6    left   R50C0A   LVDS     GR_PCLK6_0
adc_d[1]     K3   6    left   R50C0C   LVDS     GR_PCLK6_1
adc_d[2]     L2   6    left   R53C0A   LVDS
adc_d[3]     K1   6    left   R53C0C   LVDS
adc_dco      H3   6    left   R47C0A   LVDS     PCLKT6_1
adc_fco      H2   6    left   R47C0C   LVDS     PCLKT6_0
adc_trig     T24  3    right  R83C126A LVDS
adc_csb      V21  3    right  R80C126B LVCMOS25
adc_sclk     W23  3    right  R80C126A LVCMOS25
adc_sdio     W22  3    right  R80C126C LVCMOS25
adc_sync     W21  3    right  R80C126D LVCMOS25
sa_a[0]      K4   7    left   R44C0A   LVCMOS25 PCLKT7_1
sa_a[1]      M4   7    left   R41C0D   LVCMOS25
sa_a[2]      M6   7    left   R41C0C   LVCMOS25 GR_PCLK7_0
sa_a[3]      J4   7    left   R41C0B   LVCMOS25
sa_a[4]      K5   7    left   R41C0A   LVCMOS25 GR_PCLK7_1
sa_a[5]      L5   7    left   R38C0D   LVCMOS25
sa_a[6]      H4   7    left   R38C0C   LVCMOS25
sa_a[7]      K6   7    left   R38C0B   LVCMOS25
sa_a[8]      J6   7    left   R38C0A   LVCMOS25
sa_a[9]      H6   7    left   R35C0D   LVCMOS25
sa_a[10]     H5   7    left   R35C0C   LVCMOS25 VREF1_7
sa_a[11]     F4   7    left   R35C0B   LVCMOS25
sa_a[12]     F5   7    left   R35C0A   LVCMOS25
sa_a[13]     F3   7    left   R20C0D   LVCMOS25
sa_a[14]     E4   7    left   R20C0C   LVCMOS25
sa_a[15]     F1   7    left   R20C0B   LVCMOS25
sa_a[16]     F2   7    left   R20C0A   LVCMOS25
sa_a[17]     D1   7    left   R17C0D   LVCMOS25
sa_a[18]     E3   7    left   R17C0C   LVCMOS25
sa_a[19]     E1   7    left   R17C0B   LVCMOS25
sa_a[20]     D2   7    left   R17C0A   LVCMOS25
sa_adv       D3   7    left   R14C0B   LVCMOS25
sa_ce_n      B3   7    left   R14C0D   LVCMOS25
sa_clk[0]    D4   7    left   R14C0A   LVCMOS25
sa_clk[1]    L4   7    left   R44C0B   LVCMOS25 PCLKC7_1
sa_clk_ret   N6   7    left   R44C0C   LVCMOS25 PCLKT7_0
sa_dq[0]     A13  0    top    R0C65B   LVCMOS25 PCLKC0_0
sa_dq[1]     A12  0    top    R0C65A   LVCMOS25 PCLKT0_0
sa_dq[2]     D11  0    top    R0C63B   LVCMOS25 PCLKC0_1
sa_dq[3]     E11  0    top    R0C63A   LVCMOS25 PCLKT0_1
sa_dq[4]     B11  0    top    R0C60B   LVCMOS25 GR_PCLK0_0
sa_dq[5]     C11  0    top    R0C60A   LVCMOS25 GR_PCLK0_1
sa_dq[6]     A11  0    top    R0C58B   LVCMOS25
sa_dq[7]     A10  0    top    R0C58A   LVCMOS25
sa_dq[8]     B10  0    top    R0C56B   LVCMOS25
sa_dq[9]     C10  0    top    R0C56A   LVCMOS25
sa_dq[10]    D10  0    top    R0C54B   LVCMOS25
sa_dq[11]    E10  0    top    R0C54A   LVCMOS25
sa_dq[12]    C9   0    top    R0C51B   LVCMOS25
sa_dq[13]    D9   0    top    R0C51A   LVCMOS25
sa_dq[14]    D8   0    top    R0C49B   LVCMOS25
sa_dq[15]    E8   0    top    R0C49A   LVCMOS25
sa_dq[16]    C8   0    top    R0C20B   LVCMOS25
sa_dq[17]    B8   0    top    R0C20A   LVCMOS25
sa_dq[18]    A9   0    top    R0C18B   LVCMOS25
sa_dq[19]    A8   0    top    R0C18A   LVCMOS25
sa_dq[20]    A6   0    top    R0C15B   LVCMOS25
sa_dq[21]    A5   0    top    R0C15A   LVCMOS25
sa_dq[22]    B6   0    top    R0C13B   LVCMOS25
sa_dq[23]    C6   0    top    R0C13A   LVCMOS25
sa_dq[24]    D6   0    top    R0C11B   LVCMOS25
sa_dq[25]    E6   0    top    R0C11A   LVCMOS25
sa_dq[26]    C5   0    top    R0C9B    LVCMOS25
sa_dq[27]    D5   0    top    R0C9A    LVCMOS25
sa_dq[28]    A4   0    top    R0C6B    LVCMOS25
sa_dq[29]    B4   0    top    R0C6A    LVCMOS25
sa_dq[30]    A3   0    top    R0C4B    LVCMOS25 ULC_GPLL1C_IN
sa_dq[31]    A2   0    top    R0C4A    LVCMOS25 ULC_GPLL1T_IN
sa_dq[32]    C2   7    left   R11C0A   LVCMOS25 ULC_GPLL0T_IN
sa_dq[33]    C1   7    left   R11C0B   LVCMOS25 ULC_GPLL0C_IN
sa_dq[34]    C4   7    left   R11C0C   LVCMOS25
sa_dq[35]    C3   7    left   R11C0D   LVCMOS25
sa_dq[36]    N5   7    left   R44C0D   LVCMOS25 PCLKC7_0
sa_dq[37]    N2   6    left   R56C0B   LVCMOS25 VREF1_6
sa_dq[38]    N3   6    left   R56C0C   LVCMOS25
sa_dq[39]    M3   6    left   R56C0D   LVCMOS25
sa_dq[40]    P4   6    left   R71C0A   LVCMOS25
sa_dq[41]    P5   6    left   R71C0B   LVCMOS25
sa_dq[42]    P6   6    left   R71C0C   LVCMOS25
sa_dq[43]    N4   6    left   R71C0D   LVCMOS25
sa_dq[44]    R4   6    left   R74C0A   LVCMOS25
sa_dq[45]    T5   6    left   R74C0B   LVCMOS25
sa_dq[46]    R6   6    left   R74C0C   LVCMOS25
sa_dq[47]    T4   6    left   R74C0D   LVCMOS25
sa_dq[48]    V4   6    left   R77C0A   LVCMOS25
sa_dq[49]    U5   6    left   R77C0B   LVCMOS25
sa_dq[50]    U6   6    left   R77C0C   LVCMOS25
sa_dq[51]    U4   6    left   R77C0D   LVCMOS25
sa_dq[52]    W4   6    left   R80C0A   LVCMOS25
sa_dq[53]    V6   6    left   R80C0B   LVCMOS25
sa_dq[54]    W5   6    left   R80C0C   LVCMOS25
sa_dq[55]    W6   6    left   R80C0D   LVCMOS25
sa_dq[56]    T3   6    left   R83C0A   LVCMOS25
sa_dq[57]    U3   6    left   R83C0B   LVCMOS25
sa_dq[58]    R3   6    left   R83C0C   LVCMOS25
sa_dq[59]    P3   6    left   R83C0D   LVCMOS25
sa_dq[60]    P2   6    left   R86C0A   LVCMOS25
sa_dq[61]    P1   6    left   R86C0B   LVCMOS25
sa_dq[62]    T2   6    left   R86C0C   LVCMOS25
sa_dq[63]    R1   6    left   R86C0D   LVCMOS25
sa_dq[64]    V1   6    left   R89C0A   LVCMOS25
sa_dq[65]    U2   6    left   R89C0B   LVCMOS25
sa_dq[66]    U1   6    left   R89C0C   LVCMOS25
sa_dq[67]    T1   6    left   R89C0D   LVCMOS25
sa_dq[68]    V3   6    left   R92C0A   LVCMOS25
sa_dq[69]    W1   6    left   R92C0B   LVCMOS25
sa_dq[70]    W2   6    left   R92C0C   LVCMOS25 LLC_GPLL0T_IN
sa_dq[71]    W3   6    left   R92C0D   LVCMOS25 LLC_GPLL0C_IN
sa_we_n      B1   7    left   R14C0C   LVCMOS25
sb_a[0]      B23  1    top    R0C119B  LVCMOS25
sb_a[1]      A24  1    top    R0C121A  LVCMOS25 URC_GPLL1T_IN
sb_a[2]      A25  1    top    R0C121B  LVCMOS25 URC_GPLL1C_IN
sb_a[3]      C25  2    right  R11C126A LVCMOS25 URC_GPLL0T_IN
sb_a[4]      C26  2    right  R11C126B LVCMOS25 URC_GPLL0C_IN
sb_a[5]      C23  2    right  R11C126C LVCMOS25
sb_a[6]      C24  2    right  R11C126D LVCMOS25
sb_a[7]      D23  2    right  R14C126A LVCMOS25
sb_a[8]      D24  2    right  R14C126B LVCMOS25
sb_a[9]      B26  2    right  R14C126C LVCMOS25
sb_a[10]     B24  2    right  R14C126D LVCMOS25
sb_a[11]     D25  2    right  R17C126A LVCMOS25
sb_a[12]     E26  2    right  R17C126B LVCMOS25
sb_a[13]     E24  2    right  R17C126C LVCMOS25
sb_a[14]     D26  2    right  R17C126D LVCMOS25
sb_a[15]     F25  2    right  R20C126A LVCMOS25
sb_a[16]     F26  2    right  R20C126B LVCMOS25
sb_a[17]     E23  2    right  R20C126C LVCMOS25
sb_a[18]     F24  2    right  R20C126D LVCMOS25
sb_a[19]     F22  2    right  R35C126A LVCMOS25
sb_a[20]     F23  2    right  R35C126B LVCMOS25
sb_adv       J21  2    right  R38C126A LVCMOS25
sb_ce_n      H22  2    right  R35C126C LVCMOS25 VREF1_2
sb_clk[0]    A23  1    top    R0C119A  LVCMOS25
sb_clk[1]    K21  2    right  R38C126B LVCMOS25
sb_clk_ret   K23  2    right  R44C126A LVCMOS25 PCLKT2_1
sb_dq[0]     E13  1    top    R0C69A   LVCMOS25 PCLKT1_1
sb_dq[1]     E14  1    top    R0C69B   LVCMOS25 PCLKC1_1
sb_dq[2]     D13  1    top    R0C71A   LVCMOS25 PCLKT1_0
sb_dq[3]     D14  1    top    R0C71B   LVCMOS25 PCLKC1_0
sb_dq[4]     C13  1    top    R0C74A   LVCMOS25 GR_PCLK1_0
sb_dq[5]     C14  1    top    R0C74B   LVCMOS25 GR_PCLK1_1
sb_dq[6]     B13  1    top    R0C76A   LVCMOS25
sb_dq[7]     B14  1    top    R0C76B   LVCMOS25
sb_dq[8]     A14  1    top    R0C78A   LVCMOS25
sb_dq[9]     A15  1    top    R0C78B   LVCMOS25
sb_dq[10]    D16  1    top    R0C80A   LVCMOS25
sb_dq[11]    E16  1    top    R0C80B   LVCMOS25
sb_dq[12]    B16  1    top    R0C83A   LVCMOS25
sb_dq[13]    C16  1    top    R0C83B   LVCMOS25
sb_dq[14]    A16  1    top    R0C85A   LVCMOS25
sb_dq[15]    A17  1    top    R0C85B   LVCMOS25
sb_dq[16]    B17  1    top    R0C96A   LVCMOS25
sb_dq[17]    C17  1    top    R0C96B   LVCMOS25
sb_dq[18]    D17  1    top    R0C98A   LVCMOS25
sb_dq[19]    E17  1    top    R0C98B   LVCMOS25
sb_dq[20]    C18  1    top    R0C101A  LVCMOS25
sb_dq[21]    D18  1    top    R0C101B  LVCMOS25
sb_dq[22]    E19  1    top    R0C103A  LVCMOS25
sb_dq[23]    D19  1    top    R0C103B  LVCMOS25
sb_dq[24]    C19  1    top    R0C105A  LVCMOS25
sb_dq[25]    B19  1    top    R0C105B  LVCMOS25
sb_dq[26]    A18  1    top    R0C107A  LVCMOS25
sb_dq[27]    A19  1    top    R0C107B  LVCMOS25
sb_dq[28]    A21  1    top    R0C110A  LVCMOS25
sb_dq[29]    A22  1    top    R0C110B  LVCMOS25
sb_dq[30]    B21  1    top    R0C112A  LVCMOS25
sb_dq[31]    C21  1    top    R0C112B  LVCMOS25
sb_dq[32]    D21  1    top    R0C114A  LVCMOS25
sb_dq[33]    E21  1    top    R0C114B  LVCMOS25
sb_dq[34]    C22  1    top    R0C116A  LVCMOS25
sb_dq[35]    D22  1    top    R0C116B  LVCMOS25
sb_dq[36]    H23  2    right  R38C126C LVCMOS25
sb_dq[37]    L22  2    right  R38C126D LVCMOS25
sb_dq[38]    K22  2    right  R41C126A LVCMOS25 GR_PCLK2_1
sb_dq[39]    J23  2    right  R41C126B LVCMOS25
sb_dq[40]    M21  2    right  R41C126C LVCMOS25 GR_PCLK2_0
sb_dq[41]    M23  2    right  R41C126D LVCMOS25
sb_dq[42]    L23  2    right  R44C126B LVCMOS25 PCLKC2_1
sb_dq[43]    N21  2    right  R44C126C LVCMOS25 PCLKT2_0
sb_dq[44]    N22  2    right  R44C126D LVCMOS25 PCLKC2_0
sb_dq[45]    J24  3    right  R47C126B LVCMOS25 PCLKC3_1
sb_dq[46]    H25  3    right  R47C126C LVCMOS25 PCLKT3_0
sb_dq[47]    H26  3    right  R47C126D LVCMOS25 PCLKC3_0
sb_dq[48]    K25  3    right  R50C126A LVCMOS25 GR_PCLK3_0
sb_dq[49]    J26  3    right  R50C126B LVCMOS25
sb_dq[50]    K24  3    right  R50C126C LVCMOS25 GR_PCLK3_1
sb_dq[51]    L24  3    right  R50C126D LVCMOS25
sb_dq[52]    L25  3    right  R53C126A LVCMOS25
sb_dq[53]    M26  3    right  R53C126B LVCMOS25
sb_dq[54]    K26  3    right  R53C126C LVCMOS25
sb_dq[55]    L26  3    right  R53C126D LVCMOS25
sb_dq[56]    N26  3    right  R56C126A LVCMOS25
sb_dq[57]    N25  3    right  R56C126B LVCMOS25 VREF1_3
sb_dq[58]    N24  3    right  R56C126C LVCMOS25
sb_dq[59]    M24  3    right  R56C126D LVCMOS25
sb_dq[60]    P23  3    right  R71C126A LVCMOS25
sb_dq[61]    P22  3    right  R71C126B LVCMOS25
sb_dq[62]    P21  3    right  R71C126C LVCMOS25
sb_dq[63]    N23  3    right  R71C126D LVCMOS25
sb_dq[64]    R23  3    right  R74C126A LVCMOS25
sb_dq[65]    T22  3    right  R74C126B LVCMOS25
sb_dq[66]    R21  3    right  R74C126C LVCMOS25
sb_dq[67]    T23  3    right  R74C126D LVCMOS25
sb_dq[68]    V23  3    right  R77C126A LVCMOS25
sb_dq[69]    U22  3    right  R77C126B LVCMOS25
sb_dq[70]    U21  3    right  R77C126C LVCMOS25
sb_dq[71]    U23  3    right  R77C126D LVCMOS25
sb_we_n      H21  2    right  R35C126D LVCMOS25
mdc          V26  3    right  R89C126A LVCMOS25
mdio         U25  3    right  R89C126B LVCMOS25
phy_rst_n    U26  3    right  R89C126C LVCMOS25
rgmii_tx_ctl P24  3    right  R83C126D LVCMOS25
rgmii_txc    R24  3    right  R83C126C LVCMOS25
rgmii_txd[0] P25  3    right  R86C126A LVCMOS25
rgmii_txd[1] P26  3    right  R86C126B LVCMOS25
rgmii_txd[2] T25  3    right  R86C126C LVCMOS25
rgmii_txd[3] R26  3    right  R86C126D LVCMOS25
spi_cs_n     AA23 4    bottom R95C107B LVCMOS33
spi_irq      AB25 4    bottom R95C112A LVCMOS33
spi_miso     AA24 4    bottom R95C110B LVCMOS33
spi_mosi     AB24 4    bottom R95C110A LVCMOS33
spi_sck      AA22 4    bottom R95C107A LVCMOS33
status[0]    AA25 4    bottom R95C112B LVCMOS33
status[1]    AE25 4    bottom R95C114A LVCMOS33
status[2]    AD25 4    bottom R95C114B LVCMOS33
flash_cs_n   AB2  8    bottom R95C13A  LVCMOS33 SN/CSN
flash_miso   AD2  8    bottom R95C11A  LVCMOS33 D1/MISO/IO1
flash_mosi   AE2  8    bottom R95C11B  LVCMOS33 D0/MOSI/IO0
============ ==== ==== ====== ======== ======== =============

.. pinplan: end generated tables
