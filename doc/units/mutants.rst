Planted faults
==============

The planted-fault stage shows that the checks in CI can fail. Each row of
``tests/mutants/table.tsv`` names one line of the design, the constraints or
the flow settings, a fault drawn for it from a fixed list of operators, and
the check that must catch it. ``tests/mutants/run`` applies each fault to its
own copy of the working tree and runs the row's check there. A row passes
only when that check fails on the mutated copy and passes on an unmutated
copy.

Operators
---------

The operators are defined in ``tests/mutants/operators.py``. Their names are
written into the table, so an operator is never changed or removed once a
row uses it. A new kind of fault gets a new name.

===================== ===============================================================
Operator              Fault
===================== ===============================================================
``sv.add_sub``        binary ``+`` and ``-`` swapped
``sv.compare``        comparison inverted (``==`` and ``!=``, ``<`` and ``>=``,
                      ``>`` and ``<=``)
``sv.and_or``         ``&&`` and ``||``, or binary ``&`` and ``|``, swapped
``sv.drop_not``       a unary ``~`` or ``!`` removed
``sv.literal``        numeric literal one higher (one lower where it would overflow
                      its width), ``'0`` and ``'1`` swapped
``sv.stuck``          right-hand side of an assignment replaced by ``'0`` (by ``'1``
                      where it is already zero)
``py.compare``        comparison or membership test inverted
``py.and_or``         ``and`` and ``or`` swapped
``py.drop_not``       a ``not`` removed
``py.literal``        numeric literal one higher
``py.swap_name``      I/O standard or side name replaced by its counterpart
                      (``LVCMOS25`` and ``LVCMOS33``, ``LVDS`` to ``LVCMOS25``,
                      ``left`` and ``right``, ``top`` and ``bottom``)
``lpf.io_type``       ``IO_TYPE`` changed in the same way
``lpf.frequency``     ``FREQUENCY`` value halved
``lpf.move_site``     ``LOCATE`` moved to an unused ball of the same bank
``lpf.swap_bus``      sites of two neighbouring bits of a bus swapped
``flow.drop_option``  one option removed from a tool command, with its value
``flow.literal``      numeric option value one lower (one higher for 0 and 1),
                      never the speed grade
===================== ===============================================================

Operators see only the code of a line. Comments and string literals are left
alone.

Where lines are drawn from
--------------------------

Lines are drawn from ``rtl/**/*.sv``, ``constraints/focuser.lpf``, the rule
tables of ``scripts/pinplan.py`` (the two voltage maps and ``check``) and
the shell and Tcl scripts in ``flow/``. A line can be drawn when its text,
without indentation, occurs once in its file and at least one operator has a
site in it. Declarations of ports, signals and module parameters are not
drawn, because a wider vector or an overridden default is nearly always an
equivalent fault. ``localparam`` values and all assignments are drawn.

Every file has one check, the cheapest suite that builds it. The list is
``CHECKS`` in ``tests/mutants/rows.py``.

============================================ ===============================
Files                                        Check
============================================ ===============================
``constraints/focuser.lpf``,                 ``tests/unit/pins/run``
``scripts/pinplan.py``
``rtl/common/`` (FIFO, synchronizers)        ``tests/unit/common/run``
``rtl/capture/``                             ``tests/unit/capture/run``
``rtl/detect/``, ``stream_fifo``             ``tests/unit/detect/run``
``rtl/phase/``                               ``tests/unit/phase/run``
``rtl/mc/``                                  ``tests/unit/motion/run``
``rtl/ctrl/``                                ``tests/unit/ctrl/run``
``rtl/sram/``                                ``tests/unit/sram/run``
``rtl/fft/``                                 ``tests/unit/fft/run``
``rtl/range/``, ``doppler/``, ``azimuth/``   ``tests/unit/engines/run``
``rtl/eth/``                                 ``tests/unit/eth/run``
``flow/*.sh``, ``flow/synth.tcl``            ``tests/synth/run``
other RTL (top level, packages)              ``tests/top/run``
============================================ ===============================

Table rules
-----------

``table.tsv`` has one row per fault, with these fields:

============ ==============================================================
Field        Contents
============ ==============================================================
``id``       ``M`` and a number, never reused
``seed``     seed of the draw that produced the row
``file``     file of the line
``anchor``   text of the line without indentation, which the fault follows
``context``  enclosing module or function and the nearest label comment
``operator`` operator from the list above
``mutated``  the line with the fault, without indentation
``check``    suite that must fail
============ ==============================================================

The table is committed before it is run, and rows are only ever appended.
An existing row is never edited. What happens to a row later is recorded in
``tests/mutants/notes.tsv``, which is also append-only:

============== ============================================================
Action         Meaning
============== ============================================================
``follow``     the line was moved, renamed or rewritten, and the note
               gives the new file and anchor with the same fault applied
``equivalent`` the fault was shown to change no behaviour, and the note
               gives the reason and the replacement row
``retired``    the fault does not build, or its logic was deleted
============== ============================================================

A row leaves the stage only through a ``retired`` note. An equivalent row
stays in the report with its reason and is not run.

Drawing rows
------------

``tests/mutants/draw.py draw`` appends one row per stratum that you name,
with the seed that you give (or one taken from the clock, which is printed
and recorded in the rows):

.. code-block:: sh

   tests/mutants/draw.py draw --seed 4127 --unit detect --unit phase --unit common --unit eth --constraints 1

``--unit NAME`` draws one RTL line whose check is ``tests/unit/NAME/run``.
``--constraints N`` draws N lines from the constraints, the pin plan's rule
tables and the flow settings together. ``--rows N`` draws from every file
that has a check. Each drawn line is weighted equally, then an operator is
picked among those with a site in it, then a site. A drawn fault that does
not build in a copy of the sources (Verilator lint of its module, Python
compilation or ``bash -n``) is discarded before it is written and another
line is drawn.

The other commands add notes:

.. code-block:: sh

   tests/mutants/draw.py follow M006 --anchor '.wr_valid (o_valid[OUT_LAT-1]),'
   tests/mutants/draw.py equivalent M001 --reason "..." --seed 4128
   tests/mutants/draw.py retire M004 --reason "does not build"

``follow`` applies the row's operator to the new line, at the site whose
edit matches the old one. ``equivalent`` also draws the replacement row from
the same check. ``retire`` takes ``does not build`` or ``logic deleted``.

Running
-------

``tests/mutants/run`` is a stage of ``tests/run_all.py``. It copies every
tracked and new file of the working tree (not ``build/``) once into
``build/mutants/work/snapshot``, and then gives every job its own copy of
that snapshot, with ``BUILD_DIR`` under ``build/mutants/work/<job>/out``.
Every check named by an active row is run once on an unmutated copy.

For each row the anchor must match exactly one line of the named file. The
mutated text replaces it with the original indentation. For
``lpf.swap_bus`` the line that held the new site takes the old one. The
mutated file must then pass the same build gate as in the draw, with no
error that the unmutated file does not give, before the check is run.

======================= ============================================ ======
Result                  Meaning                                      Counts
======================= ============================================ ======
``caught``              check exited non-zero with at least one      pass
                        failed test in its summary
``NOT CAUGHT``          check passed                                 fail
``anchor missing``      the anchor matches no line or several (the   fail
                        nearest lines are printed)
``does not build``      the build gate gave a new error              fail
``check crashed``       non-zero exit without a failed count         fail
``check timed out``     longer than eight times the check's cost in  fail
                        ``CHECKS``, and at least 900 s
``check fails clean``   the check also fails on the unmutated copy   fail
``equivalent``,         listed with the reason from the notes        none
``retired``
======================= ============================================ ======

Known failures
--------------

A row that is not caught yet can be listed in ``tests/known_failures.txt``
with a line ``mutants/<id> <reason>``. The stage reads only these lines of
the file, and still runs every listed row.

======================================= ====================================
Listed row                              Outcome
======================================= ====================================
not caught (any result but ``caught``)  listed miss, printed with its
                                        reason, counted neither way
caught                                  stale entry, counts as a failure
names no active row                     stale entry, counts as a failure
======================================= ====================================

An unlisted row that is not caught fails the stage as before. You can try
the rules on a small table and list of your own (``--table``, ``--known``).

Jobs run five at a time (``--jobs``, or ``MUTANT_JOBS``), longest first.
The stage ends with ``N passed, N failed`` and exits non-zero on any
failure. Other options:

============================== ==================================================
Option                         Use
============================== ==================================================
``--only M003 M005``           run only these rows
``--harmless``                 run only a trailing comment added to the first
                               active RTL row's line, which must be reported as
                               ``NOT CAUGHT`` and fail the stage
``--table FILE``               run another table, for example rows you are
                               trying out, without notes
``--known FILE``               read the listed rows from another file
``--no-clean``                 skip the runs on the unmutated copy
``--timeout-scale X``          scale every time-out
============================== ==================================================

Current rows
------------

Rows M001 to M006 were drawn with seeds 4127 and 4128, M007 to M010 with
seeds 4129 to 4132. The notes mark M001 and M008 equivalent and retire M004
and M007, whose stuck-at faults assign ``'0`` to an enum variable and are
rejected by Verilator. The draw now discards such faults before they are
written.

===== ======================== ================= ============= ============================
Row   File                     Operator          Check         Result
===== ======================== ================= ============= ============================
M001  ``detect.sv``            ``sv.literal``    unit/detect   equivalent, replaced by M006
M002  ``phase_rotator.sv``     ``sv.stuck``      unit/phase    caught
M003  ``async_fifo.sv``        ``sv.literal``    unit/common   caught
M004  ``eth_tx.sv``            ``sv.stuck``      unit/eth      retired, does not build
M005  ``focuser.lpf``          ``lpf.swap_bus``  unit/pins     caught
M006  ``detect.sv``            ``sv.add_sub``    unit/detect   caught
M007  ``eth_tx.sv``            ``sv.stuck``      unit/eth      retired, does not build
M008  ``eth_mdio.sv``          ``sv.literal``    unit/eth      equivalent, replaced by M009
M009  ``eth_line_writer.sv``   ``sv.and_or``     unit/eth      caught
M010  ``capture_deserializer`` ``sv.compare``    unit/capture  caught
M011  ``motion_comp.sv``       ``sv.stuck``      unit/motion   caught
M012  ``motion_comp.sv``       ``sv.and_or``     unit/motion   caught
M013  ``motion_comp.sv``       ``sv.literal``    unit/motion   caught
===== ======================== ================= ============= ============================

These results are from ``tests/mutants/run`` on commit 8b91bad on an idle
machine, which ended with ``9 passed, 0 failed`` after 820 s.

The stage time is set by the Ethernet rows. A mutant that stalls the
Ethernet testbench runs each of its nine simulations to the testbench's
time limit: M009 took 747 s on an idle machine and 981 s in a
clean-checkout CI run, against 280 s for the unmutated copy. A CI run of
commit 8b91bad under the former limit of four times the cost (1,440 s for
the Ethernet check) ended the stage with one failed row; that run's stage
log was not kept, so the row is not known, and the time-out of a slow
Ethernet or motion row is the likely cause. The limit is now eight times
the cost and at least 900 s.

The harmless demonstration (``--harmless M003``) adds a comment to the line
of M003, which is caught. The stage reports it ``NOT CAUGHT`` and ends with
``0 passed, 1 failed``.
