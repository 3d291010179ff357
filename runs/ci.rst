Continuous integration from a clean clone
=========================================

``.ci/run`` was run three times from a fresh clone in a folder outside the
working tree, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set. Other flow runs shared the machine's 15 cores each time, so
the times are upper figures. The lock check reads N/A there, since such a
clone has no locked files beside it.

==============  ==========  ======================================================
Run             Time        Result
==============  ==========  ======================================================
first           16 min      failed: the top's early run found ``u_tile_0``
                            without a LEF, since the top's configuration had no
                            ``[[macro]]`` entry for the tile
second          20 min      failed: the design check wanted ``dvs_tile`` among
                            design.json's macros, and the top's early run found
                            no typical view of the tile
third           17 min      passed: function checks of both levels with coverage
                            and mutants, the tile through placement, the top's
                            synthesis, early runs of both levels and the
                            floorplan check
==============  ==========  ======================================================

Figures of the third run: bench 14 of 14 items at both levels; lines and
branches 100%; mutants 29 of 30 and 20 of 20 at the top (412 s) and 29 of 30
and 19 of 20 at the tile (197 s); the early runs passed lock, placement (taps),
exceptions, constrained and sdc at the tile, and sdc, constrained and
exceptions at the top on its synthesized netlist.

After RTL freeze
----------------

``.ci/run`` was run again from a fresh clone of commit ``c3d071b`` plus the
records after it, with an empty HOME, under ``nice`` while the top's detailed
routing used 12 of the 15 cores. It passed in 1,157 s (19 min). Both levels
passed lock (N/A there), design, bench (14 of 14), coverage (100% of lines and
branches) and mutants, the early runs of both levels and the tile's
floorplan check. The top's synthesis in that run read tile views written from
the placed tile, as the Makefile's ``test`` target sets.

A last run from a fresh clone of ``40edca3``, with the machine otherwise idle,
passed in 991 s (17 min) with the same checks and results.

Second full pass
----------------

``.ci/run`` was run from a fresh clone of commit ``abd032e`` (the pair
scheduler's group function), with an empty HOME, under ``nice`` while the
top's repair stage and the tile's sign-off run shared the cores (load 27 to
30 on 15 cores). It passed in 1,063 s (18 min): lock N/A, design, bench
(14 of 14), coverage and mutants at both levels, the early runs of both
levels and the tile's floorplan check. Two earlier starts did not count. The one on ``d0abad1`` lost its tile
function run to a stop aimed at another sign-off run of the tile, and the
one on ``1d232b4`` was stopped so that CI would test the later RTL text.

``.ci/run`` was run once more from a fresh clone of commit ``b98e42b``, the
recorded second pass, with an empty HOME and the machine otherwise idle. It
passed in 526 s (9 min) with the same checks passing.

Third pass of the top
---------------------

``.ci/run`` was run from a fresh clone of commit ``f218cf2`` (the third
pass's flow), with an empty HOME, under ``nice`` while the top's sign-off run
shared the cores. It passed in 851 s (14 min): lock N/A, design, bench
(14 of 14), coverage and mutants at both levels, the early runs of both
levels and the tile's floorplan check.

Fourth pass of the top
----------------------

``.ci/run`` was run from a fresh clone of commit ``ae8fdea`` (the fourth
pass's flow, with the tile views' derate tables), with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, while two builds of the top
shared the cores. It passed in 1,137 s (19 min): lock N/A, design, bench
(14 of 14), coverage and mutants at both levels, the early runs of both
levels and the tile's floorplan check. The top's synthesis there read tile
views written from the placed tile, with their derate shifts.

After the fifth pass was merged, ``.ci/run`` was run again from a fresh clone
of ``d9102c9`` outside the working tree, with an empty HOME and the same four
variables, while a top build shared the cores: it passed in 989 s (``make -j3
test``: function checks of both levels, the tile through placement, the top's
synthesis with the fifth pass's constraints, both early runs and the
floorplan check).

Sixth pass
----------

``.ci/run`` was run from a fresh clone of ``d71e1f1`` (the sixth pass with
the flat check's new port reference) outside the working tree, with an empty
HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, under ``nice``
while a trial build of the top shared the cores. It passed in 677 s
(``make -j3 test``: design, bench (14 of 14), coverage and mutants at both
levels, the tile through placement, the top's synthesis, both early runs and
the tile's floorplan check; lock N/A in the clone).

Eighth pass
-----------

``.ci/run`` was run from a fresh clone of ``a420e33`` (the eighth pass's
flow and record) outside the working tree and passed in 515 s. A second
run, from a fresh clone of ``8a2b39b`` (the tile views' settings file), was
under way when the machine was replaced; its result was lost and it is not
counted.

Ninth pass
----------

``.ci/run`` was run from a fresh clone of ``07802c7`` (the ninth pass's
flow, record and records of its runs) outside the working tree, with an
empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, on an
otherwise idle machine, from 00:49 UTC on 2026-12-22. It passed in 642 s
(``make -j3 test``: design, bench, coverage and mutants at both levels,
the tile through placement, the top's synthesis on tile views written from
the placed tile at the new clock transitions, both early runs and the
tile's floorplan check; lock N/A in the clone).

Tenth pass
----------

``.ci/run`` was run from a fresh clone of ``831cf6d`` (the tenth pass's
flow, record and records of its runs) outside the working tree, with an
empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, from
05:22 UTC on 2026-12-22, while a clean clone's ``make -j3 signoff`` of
another branch shared the cores. It passed in 579 s (``make -j3 test``:
design, bench, coverage and mutants at both levels, the tile through
placement, the top's synthesis on tile views from the placed tile, both
early runs and the tile's floorplan check; lock N/A in the clone).

Eleventh pass
-------------

``.ci/run`` was run from a fresh clone of ``63a0c2e`` (the eleventh pass's
flow and the records of its runs) outside the working tree, with an empty
HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, from 11:26 UTC
on 2026-12-22, with no other flow run on the machine. It passed in 525 s
(``make -j3 test``; lock N/A in the clone).

Arc reading
-----------

``.ci/run`` was run from a fresh clone of ``2426856`` (the view arc check
that reads each arc at the load plus the pin's capacitance, and its
records) outside the working tree, with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set, from 15:49 UTC on 2026-12-22, with
no other flow run on the machine. It passed in 579 s (``make -j3 test``;
lock N/A in the clone). The later commits of that session change records
only. ``make test`` does not run ``tests/cases/view_arcs.sh``; it was run
outside make (``view-arcs.rst``, *Where timing reads the arcs*).

Case scripts in the test command
--------------------------------

``.ci/run`` was run from a fresh clone of ``9490e68`` (the top views
written before any timing report, the 3 ps rule on the top's arcs, and
``make check-cases`` in ``make test``) outside the working tree, on a
replaced machine, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set, from 19:29 UTC on 2026-12-22, with no other flow run on
the machine. It passed in 579 s (``make -j3 test``; lock N/A in the
clone), and its ``make check-cases`` ran all five case scripts of
``tests/cases``, each with its expected verdicts.

Documents and the placement log line
------------------------------------

``.ci/run`` was run from a fresh clone of ``2d478a0`` (documents brought
in line with the records, and the top's placement stage printing "placed
by script" in its log) outside the working tree, with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, from 22:01 UTC on
2026-12-22, while a clean clone's ``make -j3 signoff`` shared the cores. It
passed in 593 s (``make -j3 test``; lock N/A in the clone), with the five
case scripts of ``tests/cases`` giving their expected verdicts.

Twentieth wells retry
---------------------

``.ci/run`` was run from a fresh clone of ``a7582d6`` (the wells row's
twentieth retry in ``signoff/pending`` and ``runs/wells.rst``) outside the
working tree, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set, from about 01:10 UTC on 2026-12-23, with no other flow run
on the machine. It passed in 578 s (``make -j3 test``; lock N/A in the
clone).

Release 1.1 flow
----------------

``.ci/run`` was run from a fresh clone of ``1166729`` (the spare cells in
both levels' placement, ``make check-spares``, the supply labels of the
hand-off GDS and the spine trees' branch buffers) outside the working tree,
with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set,
from 06:42 UTC on 2026-12-23, while two clean clones' ``make -j3 signoff``
shared the cores. It passed in 743 s (``make -j3 test``; lock N/A in the
clone), with the case scripts of ``tests/cases`` giving their expected
verdicts and the floorplan check passing on the placed tile with its 408
spares.

Release 1.2 flow
----------------

``.ci/run`` was run from a fresh clone of ``0a17819`` (``make check-slvt``
added to ``make signoff``) outside the working tree, with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, from 18:40 UTC on
2026-12-23, on a new machine, while the final checks of two ``make -j3
signoff`` builds shared the cores. It passed in 1,190 s (``make -j3 test``;
lock N/A in the clone), with the case scripts of ``tests/cases`` giving
their expected verdicts. ``make check-slvt`` is not part of the test
command, since it needs the final databases.

Release 1.4
-----------

``.ci/run`` was run from a fresh clone of ``0ac1837`` (the two new edge
cases of the testbench and their run record) outside the working tree, with
an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, from
15:26:51 UTC on 2026-12-24, while the release's ``make -j3 signoff`` ran its
tile synthesis and placement beside it. It passed in 1,217 s (``make -j3
test``; lock N/A in the clone), with the case scripts of ``tests/cases``
giving their expected verdicts. The mutant checks killed 30 of 30 and 20 of
20 at the top and 29 of 30 and 19 of 20 in the tile, and the eleven bench
runs took 38.5 s together at each level (``rtl_simulation_s``).
