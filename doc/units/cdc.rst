Clock crossings
---------------

The focuser has five clocks and a forwarded copy. Every signal that passes
from one of them to another goes through one of the project's own cells in
``rtl/common``, and two scripts check this. ``scripts/cdc_check.py`` finds
every crossing in the synthesized netlist and names its synchronizer.
``flow/cdc_routed.py`` measures each crossing in the routed design and holds
it to a bound. nextpnr ignores false paths between unrelated clocks, so this
is the only place where these paths are timed.

Clock domains
~~~~~~~~~~~~~

A domain is named after the net at its source. The check traces the clock pin
of every register back through DCCA and ECLKSYNCB buffers to a PLL output, a
CLKDIVF or a pin. An instantiated pad buffer (``BB``, as for a returned SRAM
clock) is traced to its pin. A clock driven by anything else (a LUT or a
register) is an error. Frequencies come from the EHXPLLL dividers and the
``FREQUENCY`` lines of the LPF. The check also compares each PLL output with
its ``FREQUENCY_PIN`` attribute.

=============== ======================================= =========
Domain          Source                                  MHz
=============== ======================================= =========
``osc_25m``     pin, board oscillator                   25
``adc_dco``     pin, ADC bit clock through ECLKSYNCB    150
``clk_capture`` CLKDIVF of ``adc_dco``                  75
``clk_proc``    PLL A CLKOP                             100
``clk_sram``    PLL A CLKOS                             160
``clk_eth``     PLL B CLKOP                             125
``clk_eth90``   PLL B CLKOS, 90 degrees                 125
=============== ======================================= =========

``clk_proc`` and ``clk_sram`` come from one VCO but are treated as unrelated,
like every other pair.

Kinds of crossing
~~~~~~~~~~~~~~~~~

A crossing is a register input (data, clock enable or reset) whose
combinational fan-in reaches a register, a distributed RAM or a block RAM of
another domain. Registers include TRELLIS_FF, the I/O registers (IDDRX1F,
IDDRX2F, ODDRX1F, ODDRX2F, IFS1P3 and OFS1P3 cells), the DP16KD ports and
clocked MULT18X18D cells. Each crossing gets one of the kinds below, and any
that fits none is ``UNSYNCHRONIZED`` and fails the check.

================= ===================================================================
Kind              What the netlist must show
================= ===================================================================
Gray pointer      The first stage of a ``sync_bit`` inside an ``async_fifo``, fed
                  directly by that FIFO's Gray pointer register.
FIFO read data    A read register (or the read port of a DP16KD) of an
                  ``async_fifo`` whose only foreign source is that FIFO's memory.
sync_bit          The first stage of a one-bit ``sync_bit``, fed directly by one
                  register.
sync_bit bus      The same for a ``sync_bit`` of more than one bit. The source must
                  be Gray coded or quasi-static, which the check cannot see.
sync_pulse        The first stage of the ``sync_bit`` inside a ``sync_pulse``.
handshake data    A data input whose register is enabled through a synchronizer from
                  the source domain, while the source register is loaded through a
                  synchronizer from the destination domain (a four-phase handshake).
reset_sync        The reset input of a ``reset_sync`` stage.
reset_local       The reset input of a ``reset_local`` stage that shifts in the
                  output of a ``reset_sync`` of its own domain, directly or
                  through earlier stages, whose reset is asserted by every
                  source of this one. The stage then still holds a one when its
                  own reset is released.
restart sequence  The STOP of an ECLKSYNCB, the RST of a CLKDIVF, or the RST of an
                  input gearbox on that edge clock, driven directly by a register of
                  the domain that stops the edge clock.
================= ===================================================================

For every synchronizer stage the check also requires that its input comes
straight from a register, with no logic in between, and that the first stage
drives only the second. A quasi-static configuration bus that reaches another
domain through plain registers is an error even when the destination copies
it only while idle, because the source register is never held by an
acknowledge. Such a bus must go through ``sync_bit`` or a handshake.

The restart sequence is allowed because the processing domain stops the edge
clock before it changes the divider and gearbox resets, and starts it only
after they have settled, so no clock edge can meet the change.

Routed bounds
~~~~~~~~~~~~~

The routed delay of a crossing runs from the clock edge at the source register
to the data input of the destination. It is the clock-to-out of the source,
the routed delay of every net on the path and the delay of every LUT, carry
or RAM read on it, plus the setup time of the destination. The net delays are
nextpnr's own after routing. Cell delays and setup times are the slowest
corner of the speed grade 8 tables of the Trellis database. The global clock
nets have no delay in nextpnr's ECP5 model, so clock skew is not included.

``T_src`` and ``T_dst`` are the source and destination periods and ``S`` is
the number of synchronizer stages (two for every cell in the design).

================= ============================== =========================================
Kind              Bound                          Reason
================= ============================== =========================================
Gray pointer,     every bit and the skew between ``T_src`` keeps two changes of the
sync_bit bus      bits below ``min(T_src,        pointer in order at the receiver.
                  T_dst)``                       ``T_dst`` keeps the pointer at most one
                                                 destination clock late, which the FIFO
                                                 depths assume.
sync_bit,         below ``T_dst``                The first stage must see a change on the
sync_pulse                                       next destination edge, so that handshake
                                                 and pulse latencies hold.
FIFO read data,   below ``S * T_dst``            The word is written on the same edge
handshake data                                   that moves the pointer or request. The
                                                 first stage can take that change at the
                                                 earliest on the next destination edge,
                                                 ``S - 1`` edges later it leaves the
                                                 synchronizer, and one more edge loads
                                                 the word. The pointer's own routing
                                                 delay is left out as a margin.
read capture FIFO write side, RAM write to read  The read pointers of ``sram_read_fifo``
                  and read path below            start ``S`` destination edges after its
                  ``S * T_dst``                  write side is seen running, so every
                                                 entry is read ``S * T_dst`` and a little
                                                 more after it is written.
reset_sync,       not bounded                    Reset assertion is asynchronous and its
reset_local,                                     release is synchronized. The edge clock
restart sequence                                 is stopped during a restart.
================= ============================== =========================================

FIFO read data that crosses inside a DP16KD has no routed path and is listed
as "inside block RAM". A handshake uses two stages for ``S``, which is the
shortest synchronizer in the design and therefore the tightest bound.

Read capture FIFO
^^^^^^^^^^^^^^^^^

The structural check lists each pointer group of ``sram_read_fifo`` as FIFO
read data, but the FIFO has no pointer crossing. It is written on every
returned clock edge and read on every SRAM clock edge at an offset fixed at
each start, and the SRAM unit document (Clock crossings) derives its minimum
write-to-read interval, ``S * T_dst`` with ``S`` the stages of its
``u_running`` synchronizer. The routed check labels these groups
``read capture`` and times, for every output register, the sum of:

- the latest write input of its RAM cell (write address, write data and write
  enable), from the clock-to-out of the returned-clock register that drives it
  through the routed nets and the RAM's write port cell, plus its setup time,
- the RAM's write-to-read delay,
- the routed read path from the RAM output to the register, plus its setup time.

nextpnr has no arc from the write clock of a distributed RAM to its output.
In its ECP5 architecture (``ecp5/arch.cc``), ``getPortTimingClass`` makes
``WCK`` of a ``TRELLIS_COMB`` a clock input and its write pins register
inputs, and ``getCellDelay`` gives that cell arcs only from its LUT, carry and
mux inputs. The check therefore takes the write-to-read delay from the
``SDPRAME`` entries of the Trellis speed grade 8 ``cells.json``: ``WCK`` to
``F0`` 706, 710 and 714 ps and ``WCK`` to ``F1`` 708, 712 and 717 ps, of which
it uses 717 ps. The same file gives the write address and data no setup time
and the write enable 266 ps, and the write port cell (``SRAMWB``) passes each
pin with 0 ps. Constant write inputs, such as the tied write enable and the
unused top address bit, are left out.

The write-side paths are added on top of the write edge, although the
returned clock already times them within its own period, so the figure
overstates the delay by their length. Clock skew within each clock is left
out, as for every routed bound. The check fails when a group's RAM cells,
output registers, write launch or ``u_running`` synchronizer are not found,
when a RAM of ``sram_read_fifo`` is in no group, when the two sides have
different frequencies, when an arc or setup time is missing from the timing
file, and when the number of groups differs from ``CDC_READ_FIFO_GROUPS``
(12 in ``make signoff``). A write input driven by anything but registers of
the RAM's own write clock and edge, LUTs or the write port cell also fails.

The report gives each group's worst bit with its write, RAM and read parts,
its total and its slack. It also lists, per returned clock and chip, the
routed delay from each pad's input buffer to its read capture flop
(``g_dq[i].read_capture``) and the parts of the returned clock's insertion delay that nextpnr routes,
which the read budget in the SRAM unit document uses. A capture flop that is
missing, or is not driven by a pad, or whose clock does not come from a pad
through a global buffer, fails the check.

Running the checks
~~~~~~~~~~~~~~~~~~

Run the structural check on the netlist that is placed and routed:

.. code-block:: sh

   make synth
   scripts/cdc_check.py build/synth/focuser_top.json --lpf constraints/focuser.lpf \
       --json build/cdc/crossings.json --document doc/units/cdc.rst

It prints the domains and every crossing, and exits with 1 when a crossing is
unsynchronized and with 2 when the netlist cannot be read, is not flattened,
contains a cell type that the check does not model, or has a register whose
clock cannot be traced. ``--document`` rewrites the generated section at the
end of this page.

The routed check is a nextpnr script. Add it to a seed run, where it fails the
run on any violation and writes ``cdc_routed.txt`` and ``cdc_routed.json``:

.. code-block:: sh

   CDC_REPORT=build/pnr/seed1/cdc_routed.txt PNR_EXTRA="--post-route flow/cdc_routed.py" \
       SEED=1 flow/pnr.sh

A seed that was routed with ``--write`` can be checked again without
routing, because nextpnr restores the routing from that file:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/focuser.lpf \
       --json build/pnr/seed1/routed.json --run flow/cdc_routed.py

``CDC_NETLIST`` (default ``build/synth/focuser_top.json``), ``CDC_LPF`` and
``CDC_TIMING`` (the Trellis cell timing file) select the inputs. The script
runs the structural check again on the netlist, so the list it measures
always matches that netlist. It must be the netlist that was placed, because
the crossings are found by cell name. The script compares the TRELLIS_FF,
DP16KD, MULT18X18D and EHXPLLL names of the netlist with those of the routed
design and fails on any difference. The only exception is a register that
drives a pad, which the packer may move into the I/O cell. The report gives
the SHA-256 of the netlist file and of the routed register names. A crossing
whose domain has no frequency, or whose registers are missing from the routed
design, fails the check, and so does a kind that is neither bounded nor
listed as not bounded.

``tests/unit/cdc/run`` builds a two-clock test design (``cdc_pair``, one
EHXPLLL at 100 and 160 MHz) with one crossing of every kind except the restart
sequence, which only the capture unit has, and six variants,
each with a planted fault that the check must report: a plain data register,
a configuration bus, logic ahead of a synchronizer, a reset from the other
domain, a hand-made two-register synchronizer, and a bus copied under a
synchronized enable with no acknowledge. It also feeds the check an
unreadable file, a hierarchical netlist and a register on a gated clock, and
it must trace a clock that enters through a ``BB`` to its pin. The
clean design is placed and routed with a small LPF and must meet every bound.
The routed design is then checked against a copy of its netlist in which
the first stage of ``u_mode`` is renamed, and the check must report both the
netlist mismatch and that crossing as not found. The clean design is routed
again with one first stage of the write pointer held in the far corner of the
device by a pre-place script (``stretch.py``), and the check must report that
bound as violated.

``read_offset_tb.sv`` simulates ``sram_read_fifo`` with the SRAM clock 0.05,
1, 3.125 and 6.2 ns behind the returned clock. From the second word after the
start, every word must be read exactly ``2 * T_dst`` after its write plus the
time from the edge that starts the write side to the SRAM edge whose first
synchronizer stage takes it, and one period more after a late start. The
bench must fail when it resolves late but expects the normal offset
(``+plant``).

A second test design, ``read_pair``, carries ``sram_read_fifo`` in two groups
of four bits from a returned clock on bank A's PCLK pin to a 160 MHz PLL clock,
with its capture flops named as in ``sram_pins``. Its routed design must meet
the read capture bound with positive slack and list the pad and clock delays
of its eight capture flops. The check must fail on the same routed design
when ``CDC_READ_FIFO_GROUPS`` is 3 and when the timing file has no ``WCK``
arc for ``SDPRAME``. The design is then routed again with one group's RAM held
in the far corner and its capture flops and output registers held near the
pads (``stretch_read.py``), and the check must report that group as violated.
On seed 1 the clean groups total 2.79 and 2.97 ns and the stretched group
16.86 ns (8.52 ns write side, 7.63 ns read path) against 12.5 ns. Finally the
test checks
``focuser_top``, from ``build/synth`` when that netlist matches the RTL and
otherwise synthesized at the reduced size, which has the same crossings. Each
of the four FIFOs of the architecture must be found.

Limits
~~~~~~

The full-size flow keeps every ``reset_sync`` and ``reset_local`` chain as
cells of their own (``flow/synth.tcl``). The reduced netlist that the check
synthesizes when the full-size one is out of date is mapped without that
step, and there Yosys merges reset synchronizers that have the same clock and
reset, such as the write-side ``reset_sync`` of several FIFOs fed from one
domain, so its table can list fewer of them than the RTL has. Input pins are not crossings
here. The SPI and MDIO pins enter through
``sync_bit``, and the ADC and SRAM inputs are timed by their interface
budgets. The Gray coding of a ``sync_bit bus`` and the quasi-static use of a
configuration bus are design rules that simulation covers, not the netlist.

.. begin generated crossings

The tables below are generated by ``scripts/cdc_check.py`` from ``focuser_top.json``.
Edit the RTL, never the tables.

=========== ====================================== =======
Domain      Source                                 MHz
=========== ====================================== =======
adc_dco     pin adc_dco                            150.000
clk_capture CLKDIVF u_capture.u_divider of adc_dco 75.000
clk_eth     EHXPLLL u_clock_reset.u_pll_b CLKOP    125.000
clk_eth90   EHXPLLL u_clock_reset.u_pll_b CLKOS    125.000
clk_proc    EHXPLLL u_clock_reset.u_pll_a CLKOP    100.000
clk_sram    EHXPLLL u_clock_reset.u_pll_a CLKOS    160.000
osc_25m     pin osc_25m                            25.000
sa_clk_ret  pin sa_clk_ret                         160.000
sb_clk_ret  pin sb_clk_ret                         160.000
=========== ====================================== =======

================ ================= =========== ==== =====================================================
Kind             From              To          Bits Instance
================ ================= =========== ==== =====================================================
Gray pointer     clk_proc          clk_capture 11   ``u_capture.u_core.u_fifo.u_rd_gray``
Gray pointer     clk_capture       clk_proc    11   ``u_capture.u_core.u_fifo.u_wr_gray``
Gray pointer     clk_eth           clk_proc    11   ``u_eth.g_channel[0].u_fifo.u_rd_gray``
Gray pointer     clk_proc          clk_eth     11   ``u_eth.g_channel[0].u_fifo.u_wr_gray``
Gray pointer     clk_eth           clk_proc    11   ``u_eth.g_channel[1].u_fifo.u_rd_gray``
Gray pointer     clk_proc          clk_eth     11   ``u_eth.g_channel[1].u_fifo.u_wr_gray``
Gray pointer     clk_eth           clk_proc    5    ``u_eth.u_event_fifo.u_rd_gray``
Gray pointer     clk_proc          clk_eth     5    ``u_eth.u_event_fifo.u_wr_gray``
Gray pointer     clk_sram          clk_proc    6    ``u_sram.g_bank[0].u_read_queue.u_rd_gray``
Gray pointer     clk_proc          clk_sram    6    ``u_sram.g_bank[0].u_read_queue.u_wr_gray``
Gray pointer     clk_proc          clk_sram    7    ``u_sram.g_bank[0].u_return_queue.u_rd_gray``
Gray pointer     clk_sram          clk_proc    7    ``u_sram.g_bank[0].u_return_queue.u_wr_gray``
Gray pointer     clk_sram          clk_proc    6    ``u_sram.g_bank[0].u_write_queue.u_rd_gray``
Gray pointer     clk_proc          clk_sram    6    ``u_sram.g_bank[0].u_write_queue.u_wr_gray``
Gray pointer     clk_sram          clk_proc    6    ``u_sram.g_bank[1].u_read_queue.u_rd_gray``
Gray pointer     clk_proc          clk_sram    6    ``u_sram.g_bank[1].u_read_queue.u_wr_gray``
Gray pointer     clk_proc          clk_sram    7    ``u_sram.g_bank[1].u_return_queue.u_rd_gray``
Gray pointer     clk_sram          clk_proc    7    ``u_sram.g_bank[1].u_return_queue.u_wr_gray``
Gray pointer     clk_sram          clk_proc    6    ``u_sram.g_bank[1].u_write_queue.u_rd_gray``
Gray pointer     clk_proc          clk_sram    6    ``u_sram.g_bank[1].u_write_queue.u_wr_gray``
FIFO read data   clk_capture       clk_proc    144  ``u_capture.u_core.u_fifo``
FIFO read data   clk_proc          clk_eth     72   ``u_eth.g_channel[0].u_fifo``
FIFO read data   clk_proc          clk_eth     72   ``u_eth.g_channel[1].u_fifo``
FIFO read data   clk_proc          clk_eth     48   ``u_eth.u_event_fifo``
FIFO read data   sa_clk_ret        clk_sram    12   ``u_sram.g_bank[0].u_read_fifo.g_group[0]``
FIFO read data   sa_clk_ret        clk_sram    12   ``u_sram.g_bank[0].u_read_fifo.g_group[1]``
FIFO read data   sa_clk_ret        clk_sram    12   ``u_sram.g_bank[0].u_read_fifo.g_group[2]``
FIFO read data   sa_clk_ret        clk_sram    12   ``u_sram.g_bank[0].u_read_fifo.g_group[3]``
FIFO read data   sa_clk_ret        clk_sram    12   ``u_sram.g_bank[0].u_read_fifo.g_group[4]``
FIFO read data   sa_clk_ret        clk_sram    12   ``u_sram.g_bank[0].u_read_fifo.g_group[5]``
FIFO read data   clk_proc          clk_sram    21   ``u_sram.g_bank[0].u_read_queue``
FIFO read data   clk_sram          clk_proc    72   ``u_sram.g_bank[0].u_return_queue``
FIFO read data   clk_proc          clk_sram    87   ``u_sram.g_bank[0].u_write_queue``
FIFO read data   sb_clk_ret        clk_sram    12   ``u_sram.g_bank[1].u_read_fifo.g_group[0]``
FIFO read data   sb_clk_ret        clk_sram    12   ``u_sram.g_bank[1].u_read_fifo.g_group[1]``
FIFO read data   sb_clk_ret        clk_sram    12   ``u_sram.g_bank[1].u_read_fifo.g_group[2]``
FIFO read data   sb_clk_ret        clk_sram    12   ``u_sram.g_bank[1].u_read_fifo.g_group[3]``
FIFO read data   sb_clk_ret        clk_sram    12   ``u_sram.g_bank[1].u_read_fifo.g_group[4]``
FIFO read data   sb_clk_ret        clk_sram    12   ``u_sram.g_bank[1].u_read_fifo.g_group[5]``
FIFO read data   clk_proc          clk_sram    21   ``u_sram.g_bank[1].u_read_queue``
FIFO read data   clk_sram          clk_proc    72   ``u_sram.g_bank[1].u_return_queue``
FIFO read data   clk_proc          clk_sram    87   ``u_sram.g_bank[1].u_write_queue``
sync_bit bus     clk_proc          clk_eth     192  ``u_eth.u_config_sync``
sync_bit bus     clk_eth           clk_proc    16   ``u_eth.u_frames_sync``
sync_bit bus     clk_proc          clk_eth     48   ``u_eth.u_in_sync``
sync_bit bus     clk_eth           clk_proc    32   ``u_eth.u_lost_sync``
sync_bit bus     clk_sram          sa_clk_ret  2    ``u_sram.g_bank[0].g_pins_a.u_pins.g_lane[0].u_sync``
sync_bit bus     clk_sram          sa_clk_ret  2    ``u_sram.g_bank[0].g_pins_a.u_pins.g_lane[1].u_sync``
sync_bit bus     clk_sram          sa_clk_ret  2    ``u_sram.g_bank[0].g_pins_a.u_pins.g_lane[2].u_sync``
sync_bit bus     clk_sram          sa_clk_ret  2    ``u_sram.g_bank[0].g_pins_a.u_pins.g_lane[3].u_sync``
sync_bit bus     clk_sram          sa_clk_ret  2    ``u_sram.g_bank[0].g_pins_a.u_pins.g_lane[4].u_sync``
sync_bit bus     clk_sram          sa_clk_ret  2    ``u_sram.g_bank[0].g_pins_a.u_pins.g_lane[5].u_sync``
sync_bit bus     clk_sram          sa_clk_ret  2    ``u_sram.g_bank[0].g_pins_a.u_pins.g_lane[6].u_sync``
sync_bit bus     clk_sram          sa_clk_ret  2    ``u_sram.g_bank[0].g_pins_a.u_pins.g_lane[7].u_sync``
sync_bit bus     clk_sram          clk_proc    2    ``u_sram.g_bank[0].u_ended_sync``
sync_bit bus     clk_sram          sb_clk_ret  2    ``u_sram.g_bank[1].g_pins_b.u_pins.g_lane[0].u_sync``
sync_bit bus     clk_sram          sb_clk_ret  2    ``u_sram.g_bank[1].g_pins_b.u_pins.g_lane[1].u_sync``
sync_bit bus     clk_sram          sb_clk_ret  2    ``u_sram.g_bank[1].g_pins_b.u_pins.g_lane[2].u_sync``
sync_bit bus     clk_sram          sb_clk_ret  2    ``u_sram.g_bank[1].g_pins_b.u_pins.g_lane[3].u_sync``
sync_bit bus     clk_sram          sb_clk_ret  2    ``u_sram.g_bank[1].g_pins_b.u_pins.g_lane[4].u_sync``
sync_bit bus     clk_sram          sb_clk_ret  2    ``u_sram.g_bank[1].g_pins_b.u_pins.g_lane[5].u_sync``
sync_bit bus     clk_sram          sb_clk_ret  2    ``u_sram.g_bank[1].g_pins_b.u_pins.g_lane[6].u_sync``
sync_bit bus     clk_sram          sb_clk_ret  2    ``u_sram.g_bank[1].g_pins_b.u_pins.g_lane[7].u_sync``
sync_bit bus     clk_sram          clk_proc    2    ``u_sram.g_bank[1].u_ended_sync``
sync_bit         clk_proc          clk_capture 1    ``u_capture.u_core.g_fault[0].u_ack``
sync_bit         clk_capture       clk_proc    1    ``u_capture.u_core.g_fault[0].u_request``
sync_bit         clk_proc          clk_capture 1    ``u_capture.u_core.g_fault[1].u_ack``
sync_bit         clk_capture       clk_proc    1    ``u_capture.u_core.g_fault[1].u_request``
sync_bit         clk_capture       clk_proc    1    ``u_capture.u_core.u_aligned``
sync_bit         clk_capture       clk_proc    1    ``u_capture.u_core.u_anchored``
sync_bit         clk_capture       clk_proc    1    ``u_capture.u_core.u_arm_ack``
sync_bit         clk_proc          clk_capture 1    ``u_capture.u_core.u_arm_request``
sync_bit         clk_capture       clk_proc    1    ``u_capture.u_core.u_monitor.u_beat``
sync_bit         clk_capture       clk_proc    1    ``u_capture.u_core.u_monitor.u_toggle``
sync_bit         clk_proc          clk_capture 1    ``u_capture.u_core.u_period_valid``
sync_bit         clk_proc          clk_capture 1    ``u_capture.u_core.u_stop``
sync_bit         clk_proc          clk_eth     1    ``u_eth.u_enable_sync``
sync_bit         clk_proc          clk_sram    1    ``u_sram.g_bank[0].u_acknowledge_sync``
sync_bit         sa_clk_ret        clk_sram    1    ``u_sram.g_bank[0].u_read_fifo.u_running``
sync_bit         clk_sram          clk_proc    1    ``u_sram.g_bank[0].u_request_sync``
sync_bit         clk_proc          clk_sram    1    ``u_sram.g_bank[1].u_acknowledge_sync``
sync_bit         sb_clk_ret        clk_sram    1    ``u_sram.g_bank[1].u_read_fifo.u_running``
sync_bit         clk_sram          clk_proc    1    ``u_sram.g_bank[1].u_request_sync``
sync_bit         clk_sram          clk_proc    1    ``u_sram.g_ready_sync[0].u_ready_sync``
sync_bit         clk_sram          clk_proc    1    ``u_sram.g_ready_sync[1].u_ready_sync``
sync_pulse       clk_capture       clk_proc    1    ``u_capture.u_core.u_anchor.u_sync``
sync_pulse       clk_capture       clk_proc    1    ``u_capture.u_core.u_near.u_sync``
sync_pulse       clk_capture       clk_proc    1    ``u_capture.u_core.u_started.u_sync``
sync_pulse       clk_proc          osc_25m     1    ``u_clock_reset.u_proc_request.u_sync``
sync_pulse       clk_sram          clk_proc    1    ``u_sram.g_bank[0].u_cap_mark.u_sync``
sync_pulse       clk_sram          clk_proc    1    ``u_sram.g_bank[0].u_pass_mark.u_sync``
sync_pulse       clk_sram          clk_proc    1    ``u_sram.g_bank[1].u_cap_mark.u_sync``
sync_pulse       clk_sram          clk_proc    1    ``u_sram.g_bank[1].u_pass_mark.u_sync``
handshake data   clk_capture       clk_proc    9    ``u_capture.u_core.slot_block_in``
handshake data   clk_capture       clk_proc    2    ``u_capture.u_core.started_tag``
handshake data   clk_proc          clk_capture 17   ``u_capture.u_core.u_framer.armed_block``
handshake data   clk_sram          clk_proc    50   ``u_sram.g_bank[0].result_held``
reset_sync       clk_proc          clk_capture 2    ``u_capture.u_core.u_capture_reset``
reset_sync       clk_proc          clk_capture 2    ``u_capture.u_core.u_drop``
reset_sync       clk_capture       clk_proc    2    ``u_capture.u_core.u_fifo.u_rd_rst``
reset_sync       clk_proc          clk_capture 2    ``u_capture.u_core.u_fifo.u_wr_rst``
reset_sync       osc_25m           clk_proc    2    ``u_clock_reset.u_power_on_proc``
reset_sync       clk_proc, osc_25m clk_eth     2    ``u_clock_reset.u_rst_eth``
reset_sync       osc_25m           clk_proc    2    ``u_clock_reset.u_rst_power``
reset_sync       osc_25m           clk_proc    2    ``u_clock_reset.u_rst_proc``
reset_sync       clk_proc, osc_25m clk_sram    2    ``u_clock_reset.u_rst_sram``
reset_sync       clk_proc          clk_eth     2    ``u_eth.g_channel[0].u_fifo.u_rd_rst``
reset_sync       clk_eth           clk_proc    2    ``u_eth.g_channel[0].u_fifo.u_wr_rst``
reset_sync       clk_proc          clk_eth     2    ``u_eth.g_channel[1].u_fifo.u_rd_rst``
reset_sync       clk_eth           clk_proc    2    ``u_eth.g_channel[1].u_fifo.u_wr_rst``
reset_sync       clk_proc          clk_eth     2    ``u_eth.u_buffer_reset``
reset_sync       clk_proc          clk_eth     3    ``u_eth.u_clear``
reset_sync       clk_proc          clk_eth     2    ``u_eth.u_event_fifo.u_rd_rst``
reset_sync       clk_eth           clk_proc    2    ``u_eth.u_event_fifo.u_wr_rst``
reset_sync       clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].u_bank_rst``
reset_sync       clk_proc          clk_sram    2    ``u_sram.g_bank[0].u_proc_down``
reset_sync       clk_sram          sa_clk_ret  8    ``u_sram.g_bank[0].u_read_fifo``
reset_sync       clk_proc          clk_sram    2    ``u_sram.g_bank[0].u_read_queue.u_rd_rst``
reset_sync       clk_sram          clk_proc    2    ``u_sram.g_bank[0].u_read_queue.u_wr_rst``
reset_sync       clk_sram          clk_proc    2    ``u_sram.g_bank[0].u_return_queue.u_rd_rst``
reset_sync       clk_proc          clk_sram    2    ``u_sram.g_bank[0].u_return_queue.u_wr_rst``
reset_sync       clk_proc          clk_sram    2    ``u_sram.g_bank[0].u_write_queue.u_rd_rst``
reset_sync       clk_sram          clk_proc    2    ``u_sram.g_bank[0].u_write_queue.u_wr_rst``
reset_sync       clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].u_bank_rst``
reset_sync       clk_proc          clk_sram    2    ``u_sram.g_bank[1].u_proc_down``
reset_sync       clk_sram          sb_clk_ret  8    ``u_sram.g_bank[1].u_read_fifo``
reset_sync       clk_proc          clk_sram    2    ``u_sram.g_bank[1].u_read_queue.u_rd_rst``
reset_sync       clk_sram          clk_proc    2    ``u_sram.g_bank[1].u_read_queue.u_wr_rst``
reset_sync       clk_sram          clk_proc    2    ``u_sram.g_bank[1].u_return_queue.u_rd_rst``
reset_sync       clk_proc          clk_sram    2    ``u_sram.g_bank[1].u_return_queue.u_wr_rst``
reset_sync       clk_proc          clk_sram    2    ``u_sram.g_bank[1].u_write_queue.u_rd_rst``
reset_sync       clk_sram          clk_proc    2    ``u_sram.g_bank[1].u_write_queue.u_wr_rst``
reset_sync       clk_sram          clk_proc    2    ``u_sram.u_sram_hold``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[0].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[10].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[11].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[12].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[1].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[2].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[3].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[4].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[5].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[6].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[7].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[8].u_reset``
reset_local      osc_25m           clk_proc    2    ``g_unit_reset[9].u_reset``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[0].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[1].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[2].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[3].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[4].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[5].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[6].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[7].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].g_pins_rst[8].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[0].u_core_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[0].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[1].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[2].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[3].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[4].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[5].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[6].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[7].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].g_pins_rst[8].u_pins_rst``
reset_local      clk_proc, osc_25m clk_sram    2    ``u_sram.g_bank[1].u_core_rst``
restart sequence clk_proc          clk_capture 1    ``u_capture.g_lane[0].u_iddr``
restart sequence clk_proc          clk_capture 1    ``u_capture.g_lane[1].u_iddr``
restart sequence clk_proc          clk_capture 1    ``u_capture.g_lane[2].u_iddr``
restart sequence clk_proc          clk_capture 1    ``u_capture.g_lane[3].u_iddr``
restart sequence clk_proc          clk_capture 1    ``u_capture.g_lane[4].u_iddr``
restart sequence clk_proc          clk_capture 1    ``u_capture.u_divider``
restart sequence clk_proc          adc_dco     1    ``u_capture.u_eclk``
restart sequence clk_proc          adc_dco     1    ``u_capture.u_eclk_right``
restart sequence clk_proc          clk_capture 1    ``u_capture.u_trigger_iddr``
================ ================= =========== ==== =====================================================

.. end generated crossings

Hold
~~~~

nextpnr reports setup only, so ``flow/hold_check.py`` checks hold on the
routed design. It runs as a nextpnr script and times every register input
against the earliest data launched by a register on the same clock net.
Registers are the TRELLIS_FF cells, distributed RAM writes, the DP16KD ports,
the MULT18X18D input, pipeline and output stages, and the I/O registers
(IREG, OREG, TSREG and the DDR gearboxes). Paths between different clocks
are left to the routed bounds above.

A clock is named after the net at the clock pins. The check traces each clock
net back through DCCA, ECLKSYNCB and edge clock buffers to its source, which
must be a PLL output, a CLKDIVF, a pin (such as a returned SRAM clock on a
PCLK input) or another device clock cell. A register whose clock comes from
anything else, such as a LUT or a register, fails the check with the clock,
its driver and the first register on it named. The SPI clock is not a clock
here, because it is sampled by ``clk_proc`` like any other pin.

A DP16KD port whose clock is tied or unconnected never samples its pins, as
on the spare port of a ROM. Its inputs are counted as not checked, and an
output of that port that drives logic fails the check with the cell named. In
36-bit mode port A writes both data buses and port B reads both, so ``DIA``
and ``DIB`` are timed against ``CLKA`` and ``DOA`` and ``DOB`` are launched by
``CLKB``. The database has no ``CLKB`` to ``DOA`` arc, so the ``CLKB`` to
``DOB`` arc is used for both buses.

The earliest arrival at a register input is the sum of:

- the clock leaf delay at the launching register, fastest value,
- the fastest clock-to-out of the launching cell,
- the fastest routed delay of every net on the path,
- the fastest arc of every LUT, carry, multiplier or RAM read on it.

The requirement is the slowest clock leaf delay at the capturing register,
plus its largest hold time, plus ``HOLD_UNCERTAINTY_PS``. Net delays are the
minimum delays of the routed PIPs, as nextpnr holds them. Cell figures come
from ``cells.json`` of the Trellis speed grade 8 tables. The first value of
``rising`` and ``falling`` in an ``IOPath`` entry gives the arc, and the last
value of ``hold`` in a ``SetupHold`` entry gives the hold time. The database
has no hold time for the ODDRX1F inputs, so those of ODDRX2F are used.
Asynchronous resets, pad inputs and pins without a hold time are not checked
and are counted in the report.

Clock skew
^^^^^^^^^^

nextpnr routes a global clock through its spine and row buffers with no delay
and records only the last two or three PIPs to each register. The check
takes those leaf delays as the clock arrival, which makes the skew between a
block RAM (50 ps) and a slice register (134 ps) visible. It assumes that the
spine itself is balanced, because nextpnr has no figure for it. Set
``HOLD_UNCERTAINTY_PS`` to add a margin for that part. The worst slack of a
clock is the extra skew it tolerates. A clock on fabric routing is walked
completely, so its full skew is included.

Each clock gets one of these results:

============================ ===============================================
Result                       Meaning
============================ ===============================================
met                          At least one input checked, no negative slack.
VIOLATED                     At least one negative slack. The check fails.
NO PATH                      Register inputs are driven, but none from this
                             clock. The check fails.
constant inputs only         Every register input is tied, as for a
                             forwarded clock (``clk_eth90``).
edge clock, no fabric path   An ECLKSYNCB clock that reaches only gearbox
                             ECLK pins. Its data comes from the pads, and
                             the transfer to the divided clock is inside
                             the gearbox. The pins are timed by the
                             interface budgets.
============================ ===============================================

Opposite clock edges are timed as if they were the same edge, which can only
make the slack smaller. Any cell type, I/O mode or arc that the check does
not model, and a broken routing tree, fail the check. The check carries on
after such a cell, so that every clock is still reported, and lists each
cause once with the number of register pins it stops.

Running the hold check
^^^^^^^^^^^^^^^^^^^^^^

Run it on a routed seed, or add it to a seed run with ``--post-route``:

.. code-block:: sh

   HOLD_REPORT=build/pnr/seed1/hold.txt nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
       --json build/pnr/seed1/routed.json --lpf constraints/focuser.lpf --run flow/hold_check.py

   HOLD_REPORT=build/pnr/seed1/hold.txt PNR_EXTRA="--post-route flow/hold_check.py" SEED=1 flow/pnr.sh

The report lists each clock with its registers, the inputs checked, the
inputs fed from other clocks, the inputs fed only from pins or constants, the
inputs not checked and the worst slack in ps. The source of each clock and the
worst path of each clock follow. ``HOLD_TIMING`` selects another cell timing
file. ``make signoff`` runs the hold check and the routed bounds on every seed
in ``SEEDS`` and fails when either fails or a seed has no routed design.

``tests/unit/hold/run`` builds ``hold_pair``, a test design with two PLL
clocks, a forwarded clock, an edge clock with its divided clock, a 36-bit ROM
read on port B with port A unclocked, and one register of each kind. The
routed design must pass. The check must then fail with an uncertainty one
picosecond above the worst slack of ``clk_a``, with every clock on fabric
routing (``--no-promote-globals``, which nextpnr's own report passes), on a
clock whose only register is fed from a pin, and on an unreadable or missing
timing file. Two variants of ``hold_pair`` must fail with the cell named: one
clocks a register from a divided clock made by a register (``FAULT=1``), and
one reads the ROM in 18-bit mode through its unclocked port A (``FAULT=2``).

Full-design results
~~~~~~~~~~~~~~~~~~~

Eighth run
^^^^^^^^^^

``make signoff SEEDS="1 2 3 4"`` with the scripts of commit 19c86de checked
the four seeds of the eighth full-design run, which placed and routed the
netlist of commit 44dcd76 (``runs/pnr-08-full-design.md``), on copies of its
routed designs. Every seed passed both checks. The hold check covered 123,211
to 123,238 register inputs on 9 clocks. The routed bounds found all 141
crossings of the netlist, of which 61 are within bound, 5 are inside block RAM
and 75 are reset or restart crossings that are not bounded. The 61 include the
12 read capture FIFO groups, each within its 12.5 ns read offset. Their totals
(write side, RAM write to read and read path, in ns) are below.

============== ====== ====== ====== ======
Bank and group Seed 1 Seed 2 Seed 3 Seed 4
============== ====== ====== ====== ======
A, group 0     3.66   3.15   3.65   3.68
A, group 1     3.28   3.87   4.54   4.00
A, group 2     3.75   4.19   4.57   4.36
A, group 3     4.65   5.38   5.69   6.00
A, group 4     5.44   5.56   5.82   6.25
A, group 5     6.03   6.02   6.42   5.57
B, group 0     3.50   3.02   4.29   3.37
B, group 1     4.24   3.35   3.43   3.09
B, group 2     3.91   3.25   3.73   3.69
B, group 3     5.52   4.74   5.16   4.45
B, group 4     5.86   4.94   5.44   5.01
B, group 5     6.01   3.83   6.17   4.80
============== ====== ====== ====== ======

The least slack is 6.08 ns (seed 3, bank A group 5). The parts of each worst
path and the routed delays of the read capture pads are in the SRAM unit
document. A bounds check took 29 to 34 s after nextpnr had read the routed
design, and a hold check 132 to 225 s.

Third run
^^^^^^^^^

Both checks were run on seeds 1 and 3 of the third full-design run, which
placed and routed the netlist of commit 03720e6 (``runs/pnr-03-full-design.md``),
with the scripts of commit 6899eba. Each seed was checked with the commands
of ``make signoff``, with ``CDC_NETLIST`` set to the synthesized netlist that
the seeds were routed from. Seeds 2 and 4 of that run did not finish routing.

The hold check passed on both seeds. The table gives seed 1. Seed 3 differs
only in the processing clock (104,072 inputs and 103,962 checked).

======================= ============================ ========= ======= ======= ============= ========== ===============
Clock                   Source                       Registers Inputs  Checked From another  Worst (ps) Result
                                                                               clock
======================= ============================ ========= ======= ======= ============= ========== ===============
``clk_proc``            ``u_pll_a`` CLKOP            47,490    104,063 103,953 105           +347       met
``clk_sram``            ``u_pll_a`` CLKOS            1,796     2,962   2,924   254           +347       met
``clk_eth``             ``u_pll_b`` CLKOP            1,306     1,927   1,707   268           +347       met
``clk_eth90``           ``u_pll_b`` CLKOS            1         0       0       0                        constant inputs
``clk_capture``         CLKDIVF ``u_divider``        1,732     2,575   2,547   28            +347       met
``osc_25m``             pin                          18        26      25      1             +347       met
``u_capture.eclk``      pin ``adc_dco``, edge clock  6         0       0       0                        no fabric path
======================= ============================ ========= ======= ======= ============= ========== ===============

The worst path has the same form on every clock: a register that drives the
``M`` input of a register in a neighbouring slice, arriving at 713 ps against
a requirement of 366 ps (134 ps clock leaf and 232 ps hold). In all, 111,156
register inputs were checked on seed 1 and 111,165 on seed 3. The inputs not
checked are 5,396 asynchronous slice resets, 144 asynchronous I/O resets, 150
pad inputs and 11 synchronous I/O resets, for which the database has no hold
figure.

The routed bounds passed on both seeds. The netlist lists 66 crossings. All
42 bounded ones were found and measured, 5 FIFO read data crossings are
inside block RAM, and 19 reset and restart crossings are not bounded. Every
register name of the routed design was found in the netlist, and the 144
registers missing from it are output-enable registers that the packer moved
into the I/O cells.

============================================ ================ ================ ========
Crossing                                     Seed 1 (ns)      Seed 3 (ns)      Bound
============================================ ================ ================ ========
Gray pointers, largest delay and skew        1.628 and 0.604  1.897 and 0.984  6.250
``u_sram.g_bank[1].u_write_queue`` read data 3.361            3.487            12.500
============================================ ================ ================ ========

A hold check took 248 s and 231 s, and a bounds check 123 s and 103 s, each
with 3.5 to 3.8 GB, on a machine shared with other runs. About 100 s of each
is nextpnr reading the routed design.

These seeds predate the returned SRAM clocks and the per-unit processing
resets, so the read-capture crossings and the ``reset_local`` stages have been
checked only on the test designs. The hold figures do not include the skew
of the global spine, for which nextpnr has no figure.
