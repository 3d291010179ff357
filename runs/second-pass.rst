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
detailed route     49 min, 12               0 violations after 7 passes (router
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
cell area, utilization      4,859 um2 in a 7,337.2 um2 core, 66.6% by the
                            run's utilization figure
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

Top
---

The top was synthesized and placed on the tile views of the routed tile.
Its abstract is the final tile's byte for byte (the SLVT swap leaves the
Liberty views unchanged as well), so the macros check holds the two alike.

==================  =======================  ==========================================
Stage               Run time, threads        Result
==================  =======================  ==========================================
synthesis           3 min                    19,704 cells
placement           3 min, 4                 20,589 cells, setup -48.7 (ideal clocks)
clock tree          2 min, 4                 setup +4.6, hold +10.3, +6.0 at FF;
                                             3,825 hold buffers
global route        10.5 min, 4              resistance-aware, no overflow;
                                             setup -38.9, hold -8.2 at FF; no repair
detailed route      38 min, 10               0 violations after 7 passes,
                                             322,626 um, 277,314 vias
repair              35 min, 10               extracted before: setup -32.0, hold
                                             -23.0 at FF, 129 slew and capacitance
                                             pins; 342 hold and 43 slew buffers,
                                             878 nets changed, all signal nets
                                             routed again (0 violations)
fill, extraction    1 min, 12                setup -25.6, hold +0.1 at FF,
                                             36 slew pins
==================  =======================  ==========================================

Three changes made this top's clock tree and routing:

- **Spine and sequencer clock.** The spine and sequencer registers lie at
  the spine's centre, next to the tree's root, and were clocked 125 to 129
  ps before the mean register. The candidate inputs' paths into the
  sequencer (``cand_orbit`` to ``enable_spine``, ``window_zero`` and the
  ``bx`` counter) missed by 21.0 ps after the repair. One BUFx4 between each
  of their leaf nets and them took the clock tree stage to +4.6 ps.
- **Clock drivers.** After the SRAM clock gates hang on their leaves, every
  clock buffer or clock gate whose sinks slew over 55 ps at SS takes the
  next size, for two rounds. The five SRAM gates went to ICGx6p67DC and two
  leaves to BUFx24.
- **Resistance-aware routing.** With the stock global routing, the estimates
  of a trial top read setup -463.7 ps and hold -360.8 ps, where placement
  estimates had read +7.9 and +5.9. A 90 um spine net on the lower layers
  took 600 ps. Resistance-aware routing put such nets higher, and the
  estimates read -19.6 and -10.6.

The repair at the top's global route is skipped. Its buffers follow the
global routes, and a long-wire buffer on a spine net that the router had
taken over tile 5 lay 74 um from its row, beyond the legalizer that
``repair_design`` runs (DPL-0036, twice, also with ``-max_wire_length
1000``). The repair stage after detailed routing times the extracted wires
and makes up for it.

The repair stage's own session judged its rerouted top worse and kept the
routed database, although a separate session read the rerouted database at
setup -25.6 ps, hold +0.1 ps and 36 slew pins, against -32.0 ps, -23.0 ps
and 129 before the repair. The cause in the first session was not found. The
stage now judges the rerouted database in a session of its own
(``flow/scripts/eco_judge.tcl``). For this build that judgement was run on
the saved rerouted database, which it kept, instead of repeating the
35-minute stage. An earlier start of the stage stopped on 47 overlaps,
because cells that the repair resized stayed locked; the stage now frees
them before legalization.

.. image:: img/dvs_top_routed.png

The worst setup paths after the repair are the candidate inputs into the
sequencer (``cand_valid`` to ``u_sequencer.enable_spine``, -25.6 ps, and
``window_zero``, -22.1 ps) and the ``reset_centre`` register to the tiles'
capture clock gates (-13.2 ps). The 36 slew pins are mostly port buffers on
the scan inputs (worst 489 ps at ``input4751/A``), whose nets climb over the
lower tiles to their pins on the spine edge.

Weaknesses
----------

- The mutant checks leave three survivors that no test reaches, each with an
  argument and no proof. At the tile, bit 24 of ``range_below`` stuck at 0
  changes the value only when it is already negative (the products stay
  under 2^24), so ``range_ok`` does not change. Also at the tile, the mutant
  that holds the cut stage's clock gate open differs only when the enable
  is low and the cut stage reloads, and the tile's captured enable falls
  only at phase 2 of a window, when the cut stage holds the never-issued
  slot 16. At the top, the spine's ``op_cfg`` gate term changes only
  ``op_data`` in cycles with ``op_valid`` and ``op_cfg`` low, which the tiles
  neither store nor decode. A scratch bench that probed inside the design
  gave equal checksums with and without the last two mutants.
- The repair stage's in-session judgement at the top is unexplained.
- The scan inputs of the lower row climb over their tile to pins on the spine
  edge, and their port buffers slew up to 489 ps.
- Several stages were run again after script changes without rebuilding
  earlier stages whose scripts did not change in effect (global routing's
  optional settings, the repair stage's swap and judgement). Their outputs
  were given new times (``make -t``) so that make would not rebuild them. The
  pair scheduler's group function came after the tile was synthesized; the
  tile's sign-off run holds the routed netlist equivalent to that text.

Top sign-off
------------

The first whole run on this top (``signoff run signoff/dvs_top.toml -j 10``,
25 minutes, most of it DRC) passed 24 checks and ended SIGNOFF FAIL on ``ir``:
one bump point of ``[power] sources`` lay beyond the die, which the smaller
tile outline had narrowed. The sources were written again from the top's
grid (``make top-sources``, 30 bumps on each rail) and the whole run was
repeated with ``--record``:

==========================  ====================================================
Check or figure             Top sign-off run (``build/signoff/dvs_top``)
==========================  ====================================================
verdict                     SIGNOFF OPEN: 25 checks pass; lvs, slack, clocks
                            and electrical are open, each under its pending row
setup WNS, SS func          -44.8 ps, 9 of 6,926 endpoints (163 ps in all),
                            ``cand_valid`` to ``u_sequencer.enable_spine``
hold WNS, FF                +0.1 ps (met in every mode and corner)
clocks                      port skew 77.0 ps at SS, 58.6 at TT, 46.8 at FF
                            against 44.55 ps (``u_sorter.pair_valid`` 77 ps
                            before the mean of 419 port registers); clock slew
                            87.6 ps at TT at ``u_ingress.cfg_fault``
electrical                  36 slew pins at SS (worst 489 ps, scan input port
                            buffers), none over the capacitance limit
lvs                         wells: 1,040 n-wells reported untapped, all inside
                            the tiles (a ``tool:`` row, below); opens, shorts
                            and ports pass
power, IR                   108.5 mW over the sustained traffic (89.4 mW in the
                            tiles and SRAMs); static drop 10.2 mV, 1.46%
DRC                         0 violations on 177 of 884 windows (281,282
                            markers in the 18 rules that stock blocks break)
coverage, mutants           100% lines and branches; 29 of 30, 20 of 20
die, wire                   84,601 um2; 318,030 um, 281,356 vias
==========================  ====================================================

Against the first pass, hold went from -44.9 ps to met and the top's clock
slew misses from two pins to one, while setup moved from -34.1 ps on the
sorter to -44.8 ps on the candidate inputs, and port skew grew from 51.7 ps
to 77.0 ps, now on ``u_sorter.pair_valid``, which is clocked early. The
cause of that spread was not analyzed. Sign-off reads the candidate input paths 19 ps worse than the
flow's final timing (-25.6 ps).

The ``wells`` item lists 1,040 n-well pieces with no tap, the first at
(429.4, 129.1) um inside ``u_tile_7``. The tile's own layout has 130 pieces,
so the eight tiles hold 1,040, and the tile's own LVS finds every one
tapped. The check traces the tile only to its pins and does not see the
taps inside its layout. This stands as a ``tool:`` row in the pending list,
and ``make check-wells`` stands in for it: through the tiles' own layouts,
every one of the top GDS's 1,449 n-well pieces touches one of its 10,780 tap
cells.

Own checks
----------

All ran on the final databases and netlists of this pass (``make -k
check-wells check-flat check-gating check-scan``, then ``check-floorplan``,
``check-shares`` and ``check-reset``).

==================  ==========================================================
Check               Result
==================  ==========================================================
scan shift          36 of 36 chains pass (tile 4 of 4 in 59 s, top with the
                    tiles 36 of 36 in 872 s, Icarus)
reset               every one of the 6 outputs known from R-5 (Icarus)
flat timing, func   setup -26.2 ps at SS on 8 endpoints (``cand_valid`` into
                    the sequencer; ``scan_in[26]`` to tile 5's first scan
                    flop at -17.4 ps), hold -3.2 ps at SS and -2.1 ps at FF
                    on tile 1's result outputs into the sorter's captures
flat timing, shift  setup met by 3.9 ns, hold as in func
clock               insertion 529 to 728 ps at SS, skew 199 ps; top mean
                    640.6 ps, tile means 590.4 to 635.8 ps
gated cycles        70.8% of the block's flop cycles gated off on the
                    sustained workload, 28.8% clocked
shares              94.3% of 34,879 flops behind global-enable gates; SLVT
                    0.4% of the tile's final cells and 0.2% of the top's
floorplan           pass; channels 7.83 um, tile utilization 62.3% at the
                    floorplan
well taps           tile 130 of 130 n-well pieces, top 1,449 of 1,449
==================  ==========================================================

The flat hold misses (2 to 3 ps) sit on paths from tile 1's result
registers into the sorter's captures. The top's own timing on the tile views
met hold there.

Build time
----------

``make signoff`` did not run in one piece in this pass: its stages ran as
separate make invocations between fixes. The stages that made the final
results took these times on this machine's 15 cores, shared with other runs:

=============================  ==========  ===================================
Part                           Time        Notes
=============================  ==========  ===================================
tile, synthesis to views       78 min      49 of them in detailed routing
top, synthesis to GDS          94 min      38 in detailed routing, 35 in the
                                           repair stage's second routing
tile sign-off run              12.5 min    beside the top's build in make -j
top sign-off run               25 min      DRC 25 of them
own checks                     21 min      beside the top's sign-off run
=============================  ==========  ===================================

In one ``make -j3 signoff`` these add to about 3 hours 20 minutes along its
longest chain (tile, top, top sign-off run).
