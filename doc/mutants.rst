Planted faults
==============

CI proves that its checks can fail by planting faults in copies of the design
and requiring each one to be caught. The faults are listed in
``tests/cases/mutants.csv``. Every row names one line of one file, the fault
put into it, and the check that must catch it. ``scripts/mutants.py`` draws
the rows and runs them.

The table
---------

A row is drawn once and never removed. Only its state and note change later.

========= ===============================================================
Column    Contents
========= ===============================================================
id        ``m001``, ``m002`` and so on, in drawing order
file      path in the repository
line      line number when the row was drawn
original  the line as it was drawn
operator  the fault, from the list below
mutated   the line with the fault in it (empty when the line is dropped)
check     command run from the top of the copy, which must fail
state     ``active``, ``equivalent`` or ``retired``
note      why the row is equivalent or retired
========= ===============================================================

Lines are drawn only from files that a check can judge. Verilog lines come
from the RTL that a unit testbench exercises, tried in this order:
``common``, ``packetizer``, ``staging``, ``regbus``, ``gige``, ``frontend``,
then the datapath benches ``sdram``, ``conv``, ``assembler``, ``encoder`` and
``builder``. A file counts as exercised when its module is reached from the
testbench through the files that ``tb/unit/<unit>/run.sh`` compiles, and it
is judged by the first bench in the list that reaches it. The datapath
benches come last so that each judges only its own unit's files.
``grid_ctrl`` has a unit testbench but is not in the list, so its lines are
not drawn. Lines inside an ``ifdef`` or
``ifndef`` on ``SYNTHESIS`` are never drawn, because a unit testbench either
never compiles them or compiles only a simulation check there. Constraint
lines come from ``constraints/*.lpf`` and are judged by
``flow/check_constraints.py``.

The operators are fixed:

==================== ==========================================================
Operator             Fault
==================== ==========================================================
``swap_eq_ne``       ``==`` becomes ``!=`` or the reverse
``swap_lt_le``       ``<`` becomes ``<=`` or the reverse, in comparisons only
``swap_logical``     ``&&`` becomes ``||`` or the reverse
``swap_bitwise``     binary ``&`` becomes ``|`` or the reverse
``literal_plus_one`` an integer literal beside a comparison grows by one
``invert_if``        ``if (c)`` becomes ``if (!(c))``
``reset_value``      a literal assigned in a reset branch flips between zero
                     and non-zero
``scale_frequency``  a ``FREQUENCY`` value is multiplied by 0.8
``drop_frequency``   a ``FREQUENCY`` line is emptied
``change_io_type``   ``LVCMOS25`` and ``LVCMOS33`` are exchanged
``move_site``        a ``LOCATE`` site moves to an unused pin of the same bank
==================== ==========================================================

A non-blocking assignment is never mistaken for a comparison. The first
``<=`` at the outer level of a statement is taken as the assignment, and any
other ``<=`` as a comparison.

Running the check
-----------------

``make mutants`` runs ``scripts/mutants.py check``. Each active row gets its
own copy of the tree in ``build/mutants/<id>/``, made from the files that git
tracks and any untracked files that are not ignored. The fault is applied to
the copy by text: the original line is looked for at its recorded number,
then anywhere in the file, and the nearest match is replaced. The row's
check then runs in the copy with a limit of 1,200 s (``--time-limit``), and
``JOBS`` rows run at a time (the machine's core count in CI). A check that
fails has caught the fault. A check that runs out of time has decided
nothing, so the row counts as missed.

Each check used by a row also runs once on an unmodified copy
(``build/mutants/baseline/``). It must pass there, because a check that
already fails catches everything and proves nothing.

A row leaves the active set in two ways only:

* its original line is no longer in the file, so it is retired with the note
  ``line gone``;
* the mutated file no longer builds (Verilator lint of the unit's files, or an
  LPF statement that cannot be read), so it is retired with ``does not build``.

The check writes these changes back into the table, and they are committed
with the next change. The check fails when an active row is missed, when a
check fails on the unmodified tree, when fewer than three rows are active, or
when no active row is in the constraints or flow settings. Logs of every run
are in ``build/mutants/``.

New rows can be tried alone before the whole table runs again, with their
baselines (``scripts/mutants.py check --only m010 m011``).

Adding rows
-----------

New rows are drawn, never written by hand::

    python3 scripts/mutants.py draw 2
    python3 scripts/mutants.py draw 1 --files 'rtl/core/conv*.v'
    python3 scripts/mutants.py list

The draw is seeded with the number of rows already in the table, so the same
table and sources always give the same new rows. A line already in the table
is not drawn again. ``--files`` limits the draw to the lines of the files
that match its patterns. While no active row is in the constraints, the next
row is drawn from the constraint files. The table is committed before the new
rows are checked.

A missed fault is first studied. If it changes nothing that any input can
observe, it is equivalent. The row then stays listed with the reason, and
another row is drawn to replace it::

    python3 scripts/mutants.py equivalent m012 "both branches load the same value"
    python3 scripts/mutants.py draw 1

Otherwise the miss is a hole in the testbench, and the testbench is extended
until the row is caught. The row itself is never changed to make it pass.

Constraint check
----------------

``flow/check_constraints.py`` also runs on its own in CI. It fails when:

* ``constraints/pins.lpf`` differs from what ``flow/pinplan.py`` writes now;
* a top-level port of ``lidar_top`` (each bit of a bus) lacks exactly one
  ``LOCATE`` and one ``IOBUF`` with an ``IO_TYPE``, a pin is used twice, or a
  constrained name is not a port;
* a pin in bank 6 or 7 is not ``LVCMOS25``, or a pin in any other bank is not
  ``LVCMOS33`` (banks come from the Trellis database);
* ``constraints/clocks.lpf`` is missing, a clock lacks its ``FREQUENCY``, or
  has a second one or the wrong value;
* a statement in either file cannot be read.

The clock rates are:

=================== ====== =====================================
Clock               MHz    Matched by
=================== ====== =====================================
clk25               25     port ``clk25``
rgmii0/1/2_rxc      125    port of the same name
sys_clk             125    net whose name ends in ``sys_clk``
sys_clk90           125    net whose name ends in ``sys_clk90``
sdram_clk_phase     125    net whose name ends in ``sdram_clk_phase``
pillar_clk          70     net whose name ends in ``pillar_clk``
conv_clk            90     net whose name ends in ``conv_clk``
=================== ====== =====================================

A ``FREQUENCY`` line on any other clock is an error until the clock is added
to the table in the script. The last two 125 MHz entries are phase-shifted
copies of ``sys_clk`` and are optional.
