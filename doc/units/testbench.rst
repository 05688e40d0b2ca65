Top-level testbench
===================

The top-level testbench (``tests/top/tb_top.sv``) drives ``focuser_top`` at
the reduced configuration through its pins only and checks every image byte
against the bit-exact model. It runs in Verilator with ``--binary --timing``.
Around the design it places:

======================= ===================== =============================================
Model                   File                  Connected to
======================= ===================== =============================================
25 MHz oscillator       ``tb_top.sv``         ``osc_25m``, both PLL models run from it
dual ADC                ``sim/adc_source.sv`` bit clock, frame, four lanes, sweep trigger
four SRAM chips         ``sim/sram_model.sv`` both 98-pin buses, chip 0 on DQ[35:0], clocks
                                              delayed 0.3 ns by the board trace
payload computer        ``sim/spi_master.sv`` SPI slave port and ``irq``
configuration flash     ``sim/flash_model.sv`` flash pins, clock from the ``USRMCLK`` model
PHY receiver            ``sim/rgmii_sink.sv`` RGMII transmit pins
======================= ===================== =============================================

The ADC samples, the geometry and the expected images come from the vector
writer of the bit-exact model (``python3 -m model.vectors``), which the run
script calls with a fixed seed per scenario into ``build/top/vectors/``.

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
needs its tables.

Geometry is loaded beside the scenario by a process that polls ``STATUS``. It
writes the RVP words of the next block into the RVP fill buffer as soon as
that buffer is free, and the block words, wrap line, log scale and table
lines into the table fill buffer as soon as that is free, and commits each.
The next block's part is therefore loaded while the current block is in its
passes. Only the table lines that differ from what the fill buffer already
holds are sent. The point-target scene of the vector writer uses one
geometry for every block, so after the first two sets only the block words
change. Writes and reads run at 25 MHz, and the master samples MISO on each
SCK rising edge through 15 ns of delay, as the Interface document (SPI
register port, Timing) budgets.

The datagram receiver parses every frame that the RGMII receiver passes. It
checks the Ethernet, IPv4 and UDP headers (destination, EtherType, header
checksum, port), the magic and version, and that datagram numbers step by one.
Each image line is compared byte for byte with the model's image of the
vector block that the scenario assigned to that block number. Status
datagrams are sorted into voids, done events and reset events.

Scenarios
---------

Each scenario is selected with ``+scenario=`` and runs in its own process.

====================== ================================= =====================================================
Run                    Stimulus                          Expected
====================== ================================= =====================================================
``basic``              three vector blocks back to back  blocks 4 to 6 exact, blocks 0 to 3 voided (cause 3)
``capture_fault_stop`` bit clock stopped for 2.3 to      block 4 exact, block 5 voided with a capture cause,
                       2.9 µs at a random sample in the  block 6 exact from the first trigger after its arm,
                       middle third of block 5           fault counted in ``FAULTS_*``, ``EVENTS`` bit 1 set
``capture_fault_slip`` one extra bit before a random     as above
                       word of block 5
``resets_capture``     ``capture_reset`` for 5 µs in     block 4 exact, block 5 voided, block 6 exact
                       the middle of block 5
``resets_sram``        ``sram_reset`` for 3 µs while     blocks 4 and 5 voided, ``sram_ready`` back at the
                       block 4 is in pass 1 and block 5  first read after the release, block 6 exact
                       is captured
``resets_eth``         ``eth_reset`` for 2 µs after a    the first datagram after the release whole, the
                       quarter of block 4's lines left   lines of block 4 exact with one gap per channel at
                                                         least as long as ``lines dropped``, datagram numbers
                                                         restart at 0, blocks 5 and 6 exact
``resets_proc``        ``proc_reset`` while block 5 is   block 4 exact before the reset, ``ID`` read 0 during
                       in its passes and block 6 is      the reset and correctly from the first frame after
                       captured                          it, ``CONTROL`` at its reset value, then after the
                                                         ports are programmed again block 2 exact
``drift_plus``         ADC bit clock +100 ppm            blocks 4 and 5 exact, clock and alignment held
``drift_minus``        ADC bit clock −100 ppm            as above
``xcheck``             power-up with random state, two   the same signature of every control output from
                       seeds                             20 µs to 100 µs
====================== ================================= =====================================================

Every scenario except ``xcheck`` ends with these checks:

=============================================== ==============================================================
Check                                           Fails when
=============================================== ==============================================================
``block n H/V image matches vector block v``    a line is missing or any byte differs
``block n voided and reported``                 an expected void has no status datagram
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
``void counter matches the void datagrams``     ``BLOCK_COUNTS`` differs from the number of void datagrams
=============================================== ==============================================================

The top level's own lockstep assertions fire as ``$error``. The run script
lets the simulation go on after them and fails the run if any ``%Error`` line
appears in its log, so any assertion of the design fails the scenario that
triggered it.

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
runs the scenarios side by side, prints one line per scenario and ends with
``N passed, N failed``. It exits non-zero on any failure. Each run leaves its
log in ``build/top/<scenario>.log``. You can name scenarios to run only those
(``tests/top/run basic drift_plus``). A run takes six to eight minutes on 15 idle
cores, of which the build is about two and a half.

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

Showing that the checks fail
----------------------------

``tests/top/run --plants`` adds runs with a planted fault, and each must make
its check fail:

=============== ============================================= =========================================
Plant           Fault                                         Check that must fail
=============== ============================================= =========================================
``image``       one expected pixel of block 4 flipped         ``block 4 H image matches``
``void``        block 4 expected void                         ``block 4 voided and reported``
``header``      wrong expected destination port               ``datagram headers``
``id``          wrong expected ``ID``                         ``register port answers with the ID``
``counter``     expected void count off by one                ``void counter matches``
``lockstep``    azimuth ready forced apart for two cycles     ``H and V engines in lockstep``
``xcheck``      an uninitialized byte mixed into the          the two-seed comparison
                signature
=============== ============================================= =========================================

Not covered
-----------

The flash update engine and the MDIO master are connected but not exercised
here. The control unit's testbench covers them. The tables of the vector
scene do not change from block to block, so a table line that a later block
changes is never loaded while its buffer is free. The control unit's
testbench covers that case.
