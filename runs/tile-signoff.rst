Tile, first full sign-off run
=============================

The tile went from its placed database (setup WNS +4.6 ps, *Tile placement*)
through the clock tree, global and detailed routing, fill, extraction and GDS,
and ``signoff run signoff/dvs_tile.toml`` then ran every check. Slack is in ps
at the slow corner (SS) unless a corner is named, with 5% derates and the
specification's uncertainty.

.. image:: img/dvs_tile_routed.png

Stages
------

===================  ===================================  ============================================
Stage                Run time, threads                    Result
===================  ===================================  ============================================
clock tree           about 10 min, 8                      setup +10.2, hold +6.9 at FF, 2,056 hold buffers
global route         about 10 min, 8                      no overflow, setup -4.0, hold +3.1 at FF
detailed route       1 h 46 min, 8 (cores shared)         violations 5,924, 1,268, 906, 19, then 0
fill, extraction     2 min, 8                             setup -59.9, hold +0.5 at FF
GDS                  1 min                                49.6 MB
views                one session a corner, under 1 min    LEF, Liberty at SS, TT and FF
===================  ===================================  ============================================

Detailed routing started from the saved global-route database
(``flow/scripts/route_detail.tcl``). It used 127,924 um of wire (M2 36,314,
M3 47,605, M4 36,460, M5 4,748, M6 2,797) and 335,011 vias, and its peak
memory was 13.4 GB.

The final tile has 36,503 placed cells, 4,916 um2 of cell area in a core of
105.732 x 70.470 um (7,450.9 um2, 66.4% used) and a die of 107.892 x 72.630 um.
The SLVT share is 0.5% of cells.

Sign-off
--------

The first whole run (``build/signoff/dvs_tile_first``) passed bench, coverage
(lines and branches 100%), mutants (93.3%, control 95%), gatesim on both
netlists, equiv, rtl, crossings, placement, grid, routing, antenna, power,
IR, DRC (0 violations beyond the stock markers), LVS, corners, parasitics,
clocks, sdc, constrained and exceptions. Clock insertion was 231 ps at SS and
register skew 36 ps.

Three checks failed:

- ``slack``: setup -59.9 ps at SS in ``func``, 29 of 7,946 endpoints, all in
  the pair scheduler (``issue_i`` to ``line_i`` and ``line_j``), and hold
  -0.3 ps at FF on ``op_cfg`` to ``capture_cfg``.
- ``electrical``: 65 pins over the 320 ps slew limit at SS, worst 344 ps, on
  the same select fanout.
- ``structure``: the index field of the two operand lines (``op_data`` bits
  61:58 and 125:122) is not read. The tile takes a pair's candidate numbers
  from its schedule, so these bits are now listed as allowed.

The worst path starts at ``issue_i[0]``, which fans out through buffers and an
inverter with 112 loads to the 16-way select of both operand lines::

    issue_i[0]/QN           SDFHx4_SL   fanout 28     320.9
    load_slew2485/Y         BUFx16f_SL  fanout 36     462.7
    _44806_/Y               CKINVDCx9p33_SL  112      526.2
    wire4700/Y              BUFx24_SL   fanout 76     849.1
    line_i[1]/D                                      1111.0   required 1051.1

Global routing had put this path at -4.0 ps, and extraction added 56 ps on
the long select nets. The select should be replicated in the RTL, one
register copy for each group of lines, which needs a new tile run of about
three hours and was not started.

Repair after routing
--------------------

Two repairs on the routed tile were tried and neither is in the flow:

- A repair that added and moved cells (667 cells, 1,219 nets unrouted) made
  detailed routing start again across the whole tile, with 293,039
  violations in its first pass. It was stopped.
- A threshold swap alone, which keeps every footprint and wire, crashed in
  the global router (Signal 11 in ``GlobalRouter::addDirtyNet``, called from
  ``dbInst::swapMaster``) with and without a global routing in the session.

The misses stand in ``signoff/pending`` with their figures.

Power
-----

The first run took power over the whole workload run, most of which is now
the wait for the configuration orbit's gap, and read 1.23 mW and an IR drop
of 0.08%. The workload run now prints the start and end of its sustained
traffic, and both levels take power over that window (86,648 to 91,187 ns).

Second run
----------

The second whole run (``build/signoff/dvs_tile``, ``--record``) read the same
layout with the unread index bits allowed and the power window set. It ended
SIGNOFF OPEN: 24 checks passed, and ``slack`` and ``electrical`` stay open
with the figures above. Power over the sustained traffic is 8.37 mW and the
static IR drop 0.65 mV (0.09%), against the tile's share of 0.5%. The figures
are in ``runs/signoff.csv``.

Weaknesses
----------

The mutant check left three survivors in the tile's draw: the reset terms of
two clock-gate enables in the intersect unit (``u_control_gate`` and
``u_cut_gate``) and bit 24 of ``range_below``. No test reaches them yet. A
reset while the pipeline enable is low, with non-zero state behind those
gates, should show the first two.
