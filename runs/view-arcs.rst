Tile views and flat timing at the boundary
==========================================

``make check-boundary`` on the fourth pass's final build read the paths out
of the tiles up to 11.7 ps better for hold in the views' timing than in flat
timing (median 7.1 ps at FF), and the cause was not analyzed then. These
runs found it, on the same build (``ae8fdea``), in ``sta`` on one thread.

One path read in both timings
-----------------------------

``u_tile_5/res_data[22]`` to ``u_sorter.g_capture[5].record[22]``, hold at
FF in functional mode (``/var/cache`` scratch sessions of
``tools/boundary_compare.tcl`` with ``report_checks -format
full_clock_expanded``). The top's clock reaches the tile's ``clk`` pin at the
same time in both (193.7 and 194.8 ps), and the capture side is the same to
0.3 ps. The launch differs inside the tile:

================================  ==============  ==============
From the tile's ``clk`` to        Views (ps)      Flat (ps)
the output pin
================================  ==============  ==============
derated arc or path               187.8           175.1
arrival at ``res_data[22]``       381.5           369.9
hold slack                        +12.0           +1.3
================================  ==============  ==============

Cause
-----

The view has one arc per output and edge. ``write_timing_model`` writes it
at the tile's latest path, and the top times that one arc for hold as well
as for setup, under its global derates (0.95 early, 1.05 late). Flat timing
derates the tile's own paths instead, and the tile's earliest path is
shorter than its latest: in the path above, the earliest path launches the
register's other output edge and sees the pins' smaller capacitances, 10.2
ps less than the latest underated (187.3 against 197.5 ps). So 0.95 x
196.2 ps of arc against 0.95 x 187.3 ps of earliest path reads hold 8.5 ps
better in the views, at the tables' first load; the path's own load (2.6 fF)
and the top's clock slew at the pin make up the rest of the 11.6 ps.

A second ``timing()`` group with the earliest path's values was tried by
hand in a copy of the fast view: ``sta`` kept the first group for the
earliest arrival as well (the path read the same 187.8 ps), so one view
cannot carry both.

The check
---------

``make check-view-arcs`` (``tools/view_arcs.tcl``, ``tools/view_arcs.py``)
times the tile alone with its functional constraints less
``set_driving_cell``, as the views are written, and with the constraints'
derates, as flat timing derates the tile's paths, the clock at each corner's
view transition (36, 30 and 27 ps) and every output at the tables' first
load (1.44 fF). It sets each arc, under the cell derates that
``constraints/dvs_top.func.sdc`` gives the tile, beside the tile's earliest
and latest path for the same edge, and fails when the top would read an arc
earlier than flat timing for hold or later for setup.
``tests/cases/view_arcs.sh`` feeds it 19 small and broken inputs (derates
that do not cover, missing arcs, paths or files, unparsed lines, a different
load); each gave the expected status and reason.

On the fourth pass's final build (``make check-view-arcs``, 22 s): **fail**,
all 222 arcs (37 outputs, two edges, three corners) not covered. The spread
is given underated here, as the cause above reads it:

========  =====================  ===========================  ===========================
Corner    Latest minus earliest  Hold, flat minus views       Setup, views minus flat
          path, underated (ps)   (smallest, median; ps)       (smallest, median; ps)
========  =====================  ===========================  ===========================
SS        11.8 to 21.5           -17.9, -12.9                 -5.7, -2.5
TT        8.2 to 14.4            -12.1, -8.6                  -3.8, -1.7
FF        5.7 to 10.2            -8.7, -5.9                   -2.8, -1.3
========  =====================  ===========================  ===========================

The FF hold figures account for most of check-boundary's offsets out of the
tiles (-11.7 to +19.8 ps, median -7.1); the rest lies in the top's clock
slew at the tiles' pins against the views' 27 ps and in the loads. The
paths into the tiles from a neighbouring tile's ``scan_out`` (the scan_in
rows of check-boundary's hold table, down to -19.4 ps) start on these arcs
too.

What this means for the release
-------------------------------

Sign-off of the top times the tiles by their views, so its hold figure for
paths out of the tiles is up to 8.7 ps (FF) and 17.9 ps (SS) better than
flat timing, and setup up to 2.8 ps (FF) and 5.7 ps (SS) better. The release
build's flat timing, which has no tile view, met both in every mode and
corner (setup +17.3 ps at SS, hold +1.3 ps at FF and +14.0 ps at SS; runs in
``fourth-pass.rst``). The check stays in ``make signoff``'s checks and fails
on the release build.

The top's hand-off models
-------------------------

The top's Liberty models (``make views``) come from the same model writer
and carry the same single arc. ``make report-handoff-arcs``
(``tools/view_arcs_top.tcl``, one corner a session, as the models are
written, 81 s for three corners) times the top's own earliest and latest
paths under its constraints' derates (the SRAMs' 0.90 and 1.10 included) on
the release build, and reports how a parent with 0.95 and 1.05 would read
the 306 outputs' arcs:

========  =====================  ==================  ==================  ===================
Corner    Latest minus earliest  Hold reads better   Setup reads better  Cell derates that
          path, derated (ps)     by up to (ps)       by up to (ps)       cover every arc
========  =====================  ==================  ==================  ===================
SS        70.5 to 122.3          37.4 (pair_valid)   16.7 (scan_out[5])  0.896, 1.074
TT        53.5 to 89.2           26.4 (pair_valid)   9.2                 0.901, 1.068
FF        43.7 to 71.4           21.2 (pair_valid)   5.0                 0.904, 1.063
========  =====================  ==================  ==================  ===================

Hold is the larger gap, as in the tile, but setup is not covered either:
the slow model's arc for ``scan_out[5]`` rising is 697.9 ps, and the top's
latest path under its own derates 749.5 ps, more than a parent's 5% restores
(``build/dvs_top/handoff/arcs/slow.tsv``). The integration notes
(*Known limits*) ask the parent to give the block's cell 0.896 early and
1.074 late.

Why some arcs lie below the latest path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section reads each arc at the first point of its load table. Static
timing reads it elsewhere, at the load plus the pin's capacitance, and at
that point no arc lies below its path (*Where timing reads the arcs*,
below). The section is kept as it was run.

``tools/port_wires.tcl`` loads the routed top as the models are written
(no port drivers, 1.44 fF on every output, one corner), removes the
derates, which the model writer leaves out, and splits each output's latest
path at the port net: the arrival at the last cell's output and the wire
delay from there to the port. ``tools/port_wire_gaps.py`` sets these beside
the slow models' arcs. Run at SS on the release build (with the release's
constraints) and on the fifth pass's:

=============================================  ====================  ====================
Figure, 612 arcs at SS                         Release               Fifth pass
=============================================  ====================  ====================
model arc minus underated latest arrival       -15.9 to +14.7 ps     -16.2 to +14.4 ps
                                               (median +4.7)         (median +5.0)
wire delay from the last cell to the port      0.1 to 25.7 ps        0.1 to 23.7 ps
                                               (median 1.3)          (median 1.3)
model arc minus arrival at the last cell       -3.4 to +14.9 ps      -3.0 to +14.6 ps
                                               (median +10.7)        (median +10.5)
correlation of the first two rows              -0.69                 -0.68
=============================================  ====================  ====================

Most arcs lie a few picoseconds above the underated path. The arcs that
fall below it are those whose port net is long: every arc among the five
furthest below ends on a ``scan_out`` port whose wire from its output buffer
takes 14 to 26 ps (``scan_out[5]`` rising in the release: 25.7 ps, the arc
15.9 ps below the path). Both tables were made on 2026-12-21 from the release's
and the fifth pass's final databases. The model's arc ends at most 15 ps after the last
cell's output, also where the wire takes 21 to 26 ps (7 to 13 ps on those
arcs), so the model writer does not carry the routed wire's delay to the
port in full. How it models that net was not
read in its source. Under the derates the gap grows by the derates' share,
which gives the 16.7 ps of the table above. The scan outputs' buffers sit
up to about 25 ps of wire from their ports; placing them at the ports would
shrink the gap, and was not tried.

The fix
-------

The tile's earliest path is 2.4 to 5.4% shorter than the arc at every
corner, and its latest up to 1.5% longer. Derating the tile's cell by that
spread in the top's constraints (0.89 early, that is 0.95 x 0.937, and 1.07
late, 1.05 x 1.019) covers every arc: the same paths and views give hold
margins of 3.1 ps or more and setup margins of 1.2 ps or more at every
corner (``tools/view_arcs.py`` run outside make with those constraints). Flat
timing has no tile cell, so the lines leave it unchanged. The top must be
built again with these constraints, since its repair and sign-off then see
less hold slack on the paths out of the tiles; that build is the fifth pass
(below).

Clock transition at the tiles' pins
-----------------------------------

The tile views, and this check's own sessions, drive the tile's clock at
one transition a corner (``TILE_CLOCK_TRANSITION_*`` in
``flow/dvs_top/top.mk``: 36, 30 and 27 ps), meant as the mean transition
that the top's tree gives at the tiles' clock pins. Until now nothing held
the constants to the layout, so the check passed whatever the pins saw. On
the eighth pass, whose buffers at the tiles' clock pins give sharper edges,
the views read hold out of the tiles up to 1.7 ps better than flat timing
(``eighth-pass.rst``, *Boundary*).

``make check-view-arcs`` now also writes the transition at each tile's
clock pin in the top's final layout, one openroad session a corner, loaded
as for the port reference (``tools/tile_clock_pins.tcl``), and fails when a
corner's mean lies more than 5 ps from its constant
(``tools/clock_pin_transition.py``). ``tests/cases/clock_pin_transition.sh``
feeds the comparison 17 small and broken inputs (all pass); three edited
copies of it (the difference taken with its sign, the failing exit status
dropped, the largest transition taken for the mean) were each caught by one
case or more. The session script fails on the tile's own database (no tile
instance) and on a missing parasitics file.

Run on the eighth pass's databases in its scratch clone (2026-12-21):
**fail** at every corner, while the arcs themselves still pass.

======  ========  ====================  ========  ==========
Corner  Views     Tile clock pins       Mean      Difference
======  ========  ====================  ========  ==========
SS      36.0 ps   15.7 to 22.1 ps       16.9 ps   +19.1 ps
TT      30.0 ps   11.2 to 16.2 ps       12.1 ps   +17.9 ps
FF      27.0 ps   9.1 to 13.8 ps        10.0 ps   +17.0 ps
======  ========  ====================  ========  ==========

The sixth pass's pins (its sign-off run's timing tables) spread from 17 ps
(FF) to 167 ps (SS), the top of the range at ``u_tile_1`` behind its 147 um wire; their
means, read from those tables, are 49.4 ps (SS) and 41.4 ps (FF),
13.4 and 14.4 ps from the constants, so the rule would have failed there
too. Setting the constants to the eighth pass's means and building the top
again (the views are inputs of the top's synthesis and of every later
stage) is the fix, and the ninth pass made it (17, 12 and 10 ps).

Run on the ninth pass's databases in its scratch clone (2026-12-22, by
``make signoff``): **pass** at every corner, the arcs too (smallest hold
margin 2.7 ps, smallest setup margin 1.1 ps).

======  ========  ====================  ========  ==========
Corner  Views     Tile clock pins       Mean      Difference
======  ========  ====================  ========  ==========
SS      17.0 ps   15.7 to 22.6 ps       16.9 ps   +0.1 ps
TT      12.0 ps   11.2 to 16.6 ps       12.1 ps   -0.1 ps
FF      10.0 ps   9.1 to 14.2 ps        9.9 ps    +0.1 ps
======  ========  ====================  ========  ==========

The pins hardly moved from the eighth pass's, since the buffer beside each
pin sets its edge (``ninth-pass.rst``).

Run on the tenth pass's databases in its scratch clone (2026-12-22, by
``make signoff``): **pass** at every corner, with the ninth pass's figures
(smallest hold margin 2.7 ps, smallest setup margin 1.1 ps; pins at 16.9,
12.1 and 9.9 ps on the mean), since the tenth pass changes no tile and no
clock wire (``tenth-pass.rst``).

Where timing reads the arcs
---------------------------

The model writer (OpenSTA's ``write_timing_model``, read in its source
``search/MakeTimingModel.cc``) gives each output pin the capacitance of
the net inside the level, and builds the clock-to-output table so that its
value at that capacitance is the arrival at the port with no outside load;
each further point adds the driving cell's own delay change for the extra
load. Static timing reads the table at the total capacitance of the net
outside, the model pin's own capacitance included. An ``sta`` session run
outside the flow on 2026-12-22 showed it: the eleventh pass's slow model in a
one-instance netlist, ``pair_valid`` loaded with 1.44 fF, read a net of
5.81 fF (the pin's 4.37 plus 1.44) and a delay of 225.427 ps with an ideal
clock. The table at 5.808 fF gives 876.13 ps, and less the model's
``max_clock_tree_path`` of 650.70 ps that is 225.43 ps; the table's first
point (1.44 fF) would give 213.0 ps.

``tools/view_arcs.py`` read every arc at the first point, 1.44 fF, the
load at which the level's own paths are timed, and so compared the paths
with a value that timing does not read. It now reads each arc at 1.44 fF
plus the pin's capacitance, by linear interpolation along the table, as
static timing does, and fails on an output without a capacitance
(``tests/cases/view_arcs.sh`` has three new inputs with four checks, 23
checks in all; run outside make on 2026-12-22, all 23 give the expected result,
and with the old reading three of the four new checks miss). Both uses were run again on the eleventh pass's clean rebuild on
2026-12-22, with paths timed anew:

- The tile's views (pin capacitances 0.35 to 1.79 fF), ``make
  check-view-arcs``: **pass** at every corner. The smallest hold margin
  under the tile derates of 0.89 and 1.07 falls from 2.7 to 0.7 ps at SS
  (``res_data[19]`` rising), 1.5 ps at TT and 2.2 ps at FF; the smallest
  setup margin rises from 1.3 to 6.3 ps at SS, 4.5 ps at TT and 3.5 ps at
  FF. The tile derates stand.
- The top's hand-off models (pin capacitances 0.2 to 10.4 fF), ``make
  report-handoff-arcs``: under a parent's 0.95 and 1.05, hold reads up to
  44.6 ps better than the top's own paths at SS (``scan_out[32]`` rising),
  32.4 ps at TT and 25.8 ps at FF, and setup at least 5.3, 4.3 and 3.9 ps
  worse on every arc. The cell derates that cover every arc are 0.892 early
  and 1.043 late at SS, 0.893 and 1.043 at TT, 0.893 and 1.042 at FF,
  against 0.900 and 1.078 read at the first point on the same build.

``tools/port_wire_gaps.py`` on the new SS table, with the underated paths
of ``tools/port_wires.tcl`` at 1.44 fF on the same build: every arc lies
10.4 to 15.9 ps above its underated latest path (median 13.4), where read
at the first point they lay 12.6 below to 14.7 above. The long ``scan_out``
port wires (up to 21.7 ps on this build) no longer put an arc below its
path: the pin's capacitance of up to 10.4 fF carries the net's load into
the reading. Why the arcs lay a steady 10 to 16 ps above the underated
path is traced in *Why the top's arcs lay above its paths*, below.

For a parent this moves the hand-off figure from setup to hold: the early
derate has to be stronger (0.892 against 0.900), and the late one can be
weaker (1.043 against 1.078), since no arc reads setup better than the
top's paths. The integration notes (*Known limits*) gave these figures
until the fix below.

Why the top's arcs lay above its paths
--------------------------------------

``flow/scripts/views.tcl`` ran ``report_clock_latency`` and two
``report_checks`` before ``write_timing_model``. The reports time the top
with its constraints' ``set_load 5`` on every output. The model writer then
takes the port loads off to find each output's arrival with no outside
load, but OpenSTA does not compute the drivers' delays again when an
output's load changes: the delays of the report, at 5 fF, stay in every
arc. The tile's views script had met this before and writes its model
first (``fourth-pass.rst``); the top's did not. OpenSTA's issue 455
("Output-port external load changes don't invalidate the driver delay
(stale timing)", parallaxsw/OpenSTA) describes the same invalidation.

Shown on 2026-12-22 in two ways:

- A one-flop netlist with a 20 fF port net (``sta`` 3.1.0, outside the flow): with a
  ``report_checks`` ahead of the writer, the rising arc's first table
  value is 117.09 ps; without it, 99.91 ps. In the same session, a
  ``set_load 0`` after a report left the arrival at the 5 fF figure until
  the SPEF was read again.
- The eleventh pass's routed top, rebuilt on a new machine
  (``make-signoff.rst``), slow corner: the model written with the reports
  ahead differs from the model written first in all 612 arcs and in
  nothing else, by 12 to 14 ps at the first table point (``pair_valid``
  rising 863.67 against 849.80 ps).

The fix writes the model first and reports after it. The LEF, both
netlists, the SPEF and the GDS of the hand-off set come out the same bytes;
only the three Liberty models change. ``make report-handoff-arcs`` now
also times each output's latest path at 1.44 fF without derates
(``tools/port_wires.tcl``) and fails when an arc, read at 1.44 fF plus its
pin's capacitance, lies more than 3 ps from it
(``tools/port_wire_gaps.py --limit 3``; ``tests/cases/port_wire_gaps.sh``
gives it 14 cases, and four edited copies of the script were each caught).
On the same build, model arc minus the underated latest arrival, 612 arcs
a corner:

======  ============================  ============================
Corner  Written after the reports     Written first
======  ============================  ============================
SS      +10.4 to +15.9 (median 13.4)  -1.7 to -0.1 (median -0.2)
        fails the 3 ps rule           passes
TT      +7.4 to +11.7 (median 9.1)    -1.5 to -0.1 (median -0.2)
FF      +5.6 to +9.8 (median 6.5)     -1.7 to -0.1 (median -0.2)
======  ============================  ============================

The arcs that now lie up to 1.7 ps below their paths end on the long
``scan_out`` port nets (9 to 22 ps of wire): the writer's table, read by
linear interpolation at the pin's lumped capacitance, falls slightly short
of the routed wire's delay. The 3 ps limit stands above that and below the
5.6 ps of the smallest shift that the stale load gave.

What a parent reads changes with it (``tools/view_arcs.py`` under 0.95 and
1.05, the same paths):

======  ==========================  ==========================
Corner  Written after the reports   Written first
======  ==========================  ==========================
SS      hold up to 44.6 ps better,  hold up to 30.6 ps better
        setup at least 5.3 worse;   (``pair_valid`` falling),
        0.892 early, 1.043 late     setup up to 9.6 better;
                                    0.913 early, 1.063 late
TT      0.893 early, 1.043 late     0.914 early, 1.063 late
                                    (hold 22.1, setup 7.1 better)
FF      0.893 early, 1.042 late     0.916 early, 1.064 late
                                    (hold 17.5, setup 5.9 better)
======  ==========================  ==========================

The stale load had made the arcs pessimistic for setup and so had hidden
that a parent's 5% does not cover the top's own late derates (the SRAMs'
1.10, the tiles' 1.07): with the true arcs, 1.064 late is needed, and
0.913 early covers hold. The integration notes (*Known limits*) give 0.913
early and 1.064 late, which cover every arc at every corner. Release 1.0's
top models and every earlier pass's were written with the reports ahead,
so their arcs carry the same 5 fF load.
