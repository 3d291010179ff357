Second full pass
================

Both levels were built again from a clean build folder with the changes
that the first full pass called for. Slack is in ps at the slow corner (SS)
unless a corner is named, with 5% derates and the specification's
uncertainty.

Changes
-------

- The pair scheduler keeps eight copies of the pair's line numbers, one for
  each 8-bit group of an operand line, marked ``keep`` so that synthesis does
  not merge them. The first pass missed setup by 59.9 ps on the single
  select register, whose QN drove the multiplexers of all 64 bits of a line.
- Repairs at global route are legalized inside an incremental routing, as
  the stock flow does, in place of a second full routing.
- A repair stage (``flow/scripts/eco.tcl``) runs on the routed database at
  both levels, before fill. It times the extracted wires. Where only slew
  fails, it swaps the drivers of the slewing nets to their SLVT twins, which
  keeps every footprint and wire. Otherwise it locks every placed cell,
  repairs slew (with 10% margin), setup and hold, and routes the signal nets
  again in detail along their guides. A repair that makes slack or slew
  worse is dropped.
- The top's global routing is resistance-aware, and its repair waits for
  the stage after detailed routing (below).
- The top's spine and sequencer registers are clocked through one BUFx4 more
  than their leaf nets give, and the top's clock drivers whose sinks slew
  over 55 ps are upsized after the tree.

Tile
----

=================  =======================  ===========================================
Stage              Run time, threads        Result
=================  =======================  ===========================================
synthesis          2.5 min                  33,941 cells, 4,233 um2
placement          7 min, 12                setup +2.9 (ideal clock)
clock tree         2 min, 12                setup +9.4, hold +19.7, +6.6 at FF
global route       11 min, 12               setup -35.3 before the repair, +5.0 after;
                                            hold +8.0 at FF; no overflow
detailed route     49 min, 12               0 violations after 5 passes (router
                                            45 min), 128,284 um, 331,872 vias
repair             3 min, 3                 one driver to SLVT, no routing
fill, extraction   1 min                    setup +17.3, hold +3.4 at FF
=================  =======================  ===========================================

The extracted tile had 9 pins over the 320 ps slew limit by up to 1.6 ps,
all on one net: an ``AOI221x1`` that drives the eight copies of the line
numbers. The repair stage swapped it to ``AOI221x1_ASAP7_75t_SL`` and timed
the same wires again: no slew or capacitance violation, and setup and hold
unchanged. Before this swap was part of the stage, a repair that rerouted
the tile (108 buffers, 45 minutes) ended with 27 pins over the limit, and the
stage dropped it.

The select fanout no longer shows among the ten worst paths. The worst
setup path runs from ``u_vertex.vertex_y[11]`` to
``u_vertex.term_square_y_low[19]`` (+17.3 ps), and the worst hold path from
``u_vertex.moment_cross[12]`` to ``u_vertex.window_cross[14]`` (+3.4 ps at
FF).

.. image:: img/dvs_tile_routed.png

Tile sign-off
-------------

``signoff run signoff/dvs_tile.toml --record`` on the final tile ended
**SIGNOFF PASS** (``build/signoff/dvs_tile``), in 12.5 minutes and again in
20 minutes on the RTL text that takes each line group through a function
(the equivalence check holds the routed netlist to that text): 26 checks
passed and the rest had nothing to judge (frozen, macros, antenna, rebuilt,
levels, goals, faults, record). Its figures are in ``runs/signoff.csv``.

==========================  ====================================
Figure                      Tile sign-off run
==========================  ====================================
setup WNS, SS func          +17.3 ps (shift +5,672 ps)
hold WNS, FF                +3.4 ps
clock insertion, SS         231.8 ps, register skew 29.0 ps
clock slew                  33.0 ps
cells placed                36,048 (33,941 after synthesis)
cell area, utilization      4,859 um2, 66.6% of a 7,337.2 um2 core
wire                        128,285 um, 331,872 vias
power, workload             8.44 mW (clock 1.89 mW)
static IR drop              0.09% (0.63 mV)
DRC                         0 violations (33,015 stock markers)
coverage, mutants           100% lines and branches; 29 of 30, 19 of 20
==========================  ====================================

Three earlier runs on this pass's tile were stopped and are not recorded.
The first ran before the SLVT swap and showed the 9 slew pins. The second
read a pending row for slack under which nothing failed any more. The third
failed LVS on four M2 wires that the database held and the GDS did
not: the repair stage had written its database after an extraction, which
drops the router's patch wires in memory. The stage now applies its swaps
in a session of its own.
