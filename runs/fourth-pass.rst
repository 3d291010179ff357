Fourth pass of the top
======================

The fourth pass works the third pass's open items down by class, each at its
cause. The tile's RTL and flow are unchanged in effect, and its routed
database is the second pass's: rebuilt from a clean clone with the pinned
thread count, its final DEF and netlist came out byte for byte the same.
The top was built twice. The first build (below, *First build*) showed
three more faults, which were fixed before the final build. Slack is in ps
at SS unless a corner is named, with the specification's 5% derates.

Classes and fixes
-----------------

**Operand bus and spine controls.** Every net that reaches all eight tiles
(the 120 live operand bits, ``op_valid``, ``op_first``, ``op_cfg``,
``pipe_en``, ``rst_n``, and ``scan_en``) now gets a scripted repeater tree
at placement, before repair (``flow/dvs_top/spine_tree.tcl``). The nets are
found by query from the pins of ``u_tile_0``, after the buffers that
timing-driven placement leaves on them are removed. A root buffer sits
beside the net's driver, a trunk runs on the spine's centre line, a repeater
under each tile column at the bit's pin drives the pins of both tiles of the
column, and a repeater is added wherever a trunk segment would pass 60 um.
Repeaters are upsized until the slew at their loads is under 60 ps at SS,
and the trees are kept from repair by ``set_dont_touch``. The worst path of
the third pass's trial that buffered the bus before ``repair_design``
(-117.7 ps at global route) was read first: its trunk segments ran up to
115 um from weak drivers, and an operand buffer's input slewed 852 ps once
the global router laid the wire on the lower layers, so the trees here split
every segment over 60 um.

**Tile views.** The tile's Liberty views tabulate setup and hold against the
input transition (5 to 320 ps, one session a table point), put the kit's
320 ps ``max_transition`` on every signal input, declare VDD and VSS as
supply pins, and add to each input's constraints its worst slack shift under
the tile's own 5% derates, which ``write_timing_model`` leaves out. A latency
report ahead of the model writer had also left the tile constraints' 5 fF
port load in the clock-to-output arcs (14.3 ps at SS on ``res_data[20]``).
``make check-boundary`` (``tools/boundary_compare.tcl``) lists the ten worst
boundary paths in the views' timing and in flat timing side by side.

**Top electrical.** The ten slew pins of the third pass were long two-pin
nets inside the feeders' last stages and the ``scan_en`` fan-out. Read around
``_22087_``, the feeder B pipeline runs from its table SRAMs in the west head
to the spine register at the centre, 230 um, inside the 18 um spine band:
placement spreads each stage's registers over about 100 um of the band
(``line`` from x 136 to 264 um, ``px_round`` from 157 to 222 um), and the
rounding adder of one stage then spans 62 um, from ``_22086_`` at x 159 um by
the ``px_round`` registers to ``_22087_`` at x 221 um by ``line[24]``. The
spread itself is left as it is in this pass. Area does not force it: the
placed band from x 31 to 480 um holds 17,579 cells of 2,601 um2 in its
8,122 um2, 32% (an ``openroad`` query of the placed database, run after the
fourth pass), under the placer's 0.6 density target. The pipeline's ends are
fixed 230 um apart, the table SRAMs' pins in the west head and the spine
register placed by script at the band's centre for the operand bus, and the
wirelength-driven placer spreads the stages between them, each over about
230 um divided by the number of stages. The data has to cross that distance
in any placement, and spread over the stages it costs each stage a share of
the wire rather than one stage all of it; the slew pins it caused are
repaired (none at sign-off). Shortening it would take a floorplan that puts
the tables and the spine register nearer each other, a change to the plan's
floorplan that this pass did not make. ``scan_en`` has a designed tree
now (a branch buffer for the top's flops nearest each tile column, hung on
the column's repeater), and the repair after routing releases ``scan_en``
from case analysis, so its fan-out is repaired too. Both builds of this pass
end with no slew or capacitance violation.

**Repair at global route.** It stays out; the cause is in
``runs/global-repair.rst``.

**Wells.** No project cause was found for the sign-off item's 1,040 pieces
(``runs/wells.rst``). The check did find that the top's stream step wrote
every shape of the cells shared with the tile twice, and the top's GDS is
now streamed by ``flow/scripts/stream_top.py``.

**Clock-gating share.** Settled in the specification and measured on the
workload (``runs/clock-gating.rst``).

**Reproducible build.** Every stage runs on 8 threads, fixed in the Makefile
(a command-line value is ignored). The keep-or-drop rules read only the
database. *Clean build* below gives the clean clone's run.

**Changes after freeze.** The SRAM wrappers hold ``we_in`` low while
``scan_en`` is high, and the operand line index field is tied at the spine.
Both are in the design review (*Review of the second pass*), with the
mutant survivors.

First build
-----------

The first build (commit ``3a09b45`` for the trees, then the Vt stage's
rule) showed three faults, each fixed before the final build:

- The Vt stage took setup from +4.3 to +20.6 ps with 68 SLVT swaps and then
  dropped them: its rule counted setup misses against zero, and there were
  none. It now counts them against its 20 ps margin.
- ``global_connect`` leaves the pins of a dont-touch instance alone, so the
  1,017 kept repeaters had no supply net in the database. Sign-off's
  ``grid`` and ``ir`` checks failed on their 2,034 supply pins, as did
  ``make check-floorplan``. The trees now connect them before they are kept.
- Sign-off read the input path from ``ro_ready`` to ``u_ring.ro_valid`` at
  -10.8 ps (8 endpoints, 28 ps in all), where the flow read +20.6 ps.
  ``at_mean_arrival`` takes the register nearest the mean clock arrival as
  the port budgets' reference when the SDC is read, and the flow read its
  SDC before the SPEF, sign-off after it. The flow counted from
  ``u_ring.ro_data[25]``, sign-off from ``u_feeder_a.round_side[14]``, 41 ps
  later. With the SDC read again after the SPEF (``SDC_ON_PARASITICS`` in
  the top's stages), an SS session on that database chose sign-off's register
  and read -10.81 ps, as sign-off did.

The first build's flat timing met setup (+17.3 ps, +79.3 ps into the tiles,
from -127.8 ps in the third pass), and missed hold by 3.4 ps at FF on 17
result paths out of the tiles. ``check-boundary`` read the old views 16 ps
optimistic (median, flat minus views) for setup into the tiles and 14 ps
for hold out of them, which led to the views' derate and load fixes.

Final build
-----------

The final build ran in the working tree from commit ``ae8fdea``. The tile's
stages were brought up to date with ``make -t``, since their scripts had
changed only by a procedure that the tile's stages do not call; its views
and every stage of the top ran (``make -j3 top-views`` and ``make
build/dvs_top/final/dvs_top.gds``, 8 threads a stage), while the clean
clone's build shared the cores. The clean clone's tile came out byte for
byte the same as the working tree's (final DEF, netlist, and SPEF but for its
date line), as did its tile views.

==================  ==========  ================================================
Stage               Run time    Result
==================  ==========  ================================================
views, synthesis,   5 min       views with derate shifts (+27 ps on the operand
floorplan                       bus's setup at SS); 19,492 cells
placement           4 min       361 placement buffers removed from the tile
                                inputs; 127 trees, 1,018 kept repeaters (253
                                BUFx4f, 763 BUFx6f, 2 BUFx8) and 4 ``scan_en``
                                branch buffers; setup met with ideal clocks;
                                one slew pin (``place4566/A``, 680 ps)
clock tree          2 min       setup +16.4, hold +13.9 (SS) and +10.1 (FF);
                                4,276 hold buffers
global route        4 min       no overflow, 348,162 um; setup -14.0, hold
                                -23.4 (SS) and -16.2 (FF); no repair
detailed route      30 min      0 violations, 280,572 vias
repair, round 1     47 min      extracted before: setup -28.3, hold -44.3,
                                29 slew pins; 446 hold buffers; rerouted:
                                setup -28.0, hold +9.8, no slew pin (kept)
repair, round 2     45 min      rerouted: setup +17.5, hold +9.4 (kept)
SLVT swaps          2 min       37 cells to SLVT: setup +20.4
fill, extraction    1 min       setup +20.4, hold +13.7 (SS) and +9.4 (FF)
==================  ==========  ================================================

Each tile's operand, enable and reset inputs at placement, at SS with
derates and ideal clocks, against the 534.6 ps share of the period that the
top owns (``build/dvs_top/place/spine_tiles.txt``):

=========  ========  ======  =====  ==========
Tile       Earliest  Latest  Slew   Worst slew
=========  ========  ======  =====  ==========
u_tile_0   202.6     349.2   27.3   ``op_cfg``
u_tile_1   124.9     262.3   42.5   ``op_cfg``
u_tile_2   122.7     240.6   43.1   ``op_cfg``
u_tile_3   167.3     327.5   27.4   ``op_cfg``
u_tile_4   202.5     349.0   27.3   ``op_cfg``
u_tile_5   124.9     262.4   42.6   ``op_cfg``
u_tile_6   122.3     240.6   43.1   ``op_cfg``
u_tile_7   167.3     327.5   27.4   ``op_cfg``
=========  ========  ======  =====  ==========

.. image:: img/dvs_top_routed.png

Top sign-off
------------

``signoff run signoff/dvs_top.toml --record`` on the final build
(``build/signoff/dvs_top``, 35 minutes, 21 of them DRC), after the tile's run
(SIGNOFF PASS, 27 checks, the same figures as recorded):

==========================  ====================================================
Check or figure             Top sign-off run
==========================  ====================================================
verdict                     SIGNOFF OPEN: 28 checks pass; lvs is open on its
                            ``tool:`` row (wells)
setup WNS                   +17.5 ps at SS func; +137.5 TT, +201.5 FF; shift
                            +5,488 ps
hold WNS                    +9.4 ps at FF (+13.7 SS, +14.7 TT), every mode
clocks                      port skew 43.7 ps (limit 44.55), clock slew 39.5 ps,
                            register skew 150.0 ps, mean arrival 569.1 ps at SS
electrical                  no pin over the slew or capacitance limit
grid, ir                    every supply pin on its net; 1.43% (10.0 mV) at
                            108.8 mW, against 2.5%
drc                         0 violations on the 36 windows drawn
mutants, coverage           30 of 30 and 20 of 20; lines and branches 100%
==========================  ====================================================

The first build's run of the same command ended SIGNOFF FAIL on setup
(-10.8 ps), grid and ir, and on electrical, under whose pending row nothing
failed any more.

Flat timing and the boundary
----------------------------

``make check-flat`` on the final build: setup +17.3 ps at SS (+89.1 ps into
the tiles, +111.2 ps out of them), hold +1.3 ps at FF and +14.0 ps at SS,
met in both modes and corners. Clock insertion runs from 523.8 to 685.6 ps
at SS (skew 161.9 ps), and from 315.8 to 413.8 ps at FF.

``make check-boundary`` on the final build (``build/checks/boundary``), flat
minus views slack over every tile pin timed in both:

=========================  ===========================  ===============
Paths                      Third pass's first build,    Final build,
                           old views (median, range)    fixed views
=========================  ===========================  ===============
into the tiles, setup SS   -16.1 (-22.1 to +11.8)       +11.7 (+8.3 to +23.3)
out of the tiles, setup    +13.9 (-16.4 to +18.3)       -1.3 (-15.4 to +3.5)
into the tiles, hold FF    -9.2 (-30.0 to -6.8)         +5.4 (-19.4 to +8.7)
out of the tiles, hold     -13.6 (-17.9 to +5.1)        -7.1 (-11.7 to +19.8)
=========================  ===========================  ===============

The views now err on the safe side for setup into the tiles, by 8 to 23 ps,
and read hold out of the tiles up to 11.7 ps better than flat timing, which
the top's 12 ps hold margin covered in this build. The cause of these
remaining offsets was not analyzed; the ``scan_in`` rows also move with the
register that each timing takes as the port budgets' reference. The ten worst
of each side, by flat and by views slack:

**Into the tiles, setup at SS**

=======================  ========  ===========  ==========  ==========  =============  ============  ==========  =========
Tile pin                 Worst in  Views slack  Flat slack  Difference  Views arrival  Flat arrival  Views slew  Flat slew
=======================  ========  ===========  ==========  ==========  =============  ============  ==========  =========
``u_tile_1/scan_in[0]``  FV        65.8         89.1        +23.3       1112.2         1110.6        90.3        90.5
``u_tile_0/op_cfg``      FV        91.1         99.6        +8.5        1024.1         1024.2        21.7        22.0
``u_tile_4/op_cfg``      FV        89.4         102.6       +13.2       1023.9         1024.0        21.6        21.9
``u_tile_1/scan_in[3]``  FV        88.7         112.0       +23.3       1088.9         1087.2        103.8       103.9
``u_tile_4/scan_in[1]``  FV        97.4         112.4       +15.0       1082.4         1080.7        92.3        92.5
``u_tile_0/scan_in[1]``  FV        103.2        113.3       +10.1       1078.5         1076.8        92.2        92.4
``u_tile_6/scan_in[1]``  FV        100.7        115.0       +14.2       1075.9         1074.2        97.3        97.5
``u_tile_1/scan_in[2]``  FV        92.6         115.9       +23.3       1090.2         1088.5        97.3        97.4
``u_tile_7/scan_in[1]``  FV        108.8        119.2       +10.4       1074.4         1072.8        97.2        97.4
``u_tile_1/scan_in[1]``  FV        99.7         123.0       +23.2       1061.7         1060.0        60.7        60.8
=======================  ========  ===========  ==========  ==========  =============  ============  ==========  =========

1040 tile pins are on a setup path in both timings. Flat minus views slack runs from +8.3 to +23.3 ps, median +11.7 ps.

**Out of the tiles, setup at SS**

========================  ========  ===========  ==========  ==========  =============  ============  ==========  =========
Tile pin                  Worst in  Views slack  Flat slack  Difference  Views arrival  Flat arrival  Views slew  Flat slew
========================  ========  ===========  ==========  ==========  =============  ============  ==========  =========
``u_tile_5/scan_out[0]``  FV        112.8        111.2       -1.6        770.3          763.0         118.3       120.2
``u_tile_5/scan_out[3]``  FV        147.6        147.1       -0.5        747.9          743.7         99.7        100.5
``u_tile_4/scan_out[0]``  FV        156.0        149.8       -6.2        738.7          736.1         113.0       115.0
``u_tile_7/scan_out[3]``  FV        150.8        150.6       -0.2        724.2          719.7         107.2       107.6
``u_tile_7/scan_out[0]``  FV        153.9        152.5       -1.5        741.5          734.8         102.9       104.6
``u_tile_6/scan_out[0]``  FV        159.3        154.0       -5.3        731.8          729.5         93.4        95.7
``u_tile_2/scan_out[0]``  FV        159.8        154.2       -5.6        742.9          742.3         66.0        68.2
``u_tile_0/scan_out[0]``  FV        157.3        156.5       -0.9        736.7          729.8         93.3        95.5
``u_tile_5/scan_out[1]``  FV        158.3        158.2       -0.1        731.6          727.9         96.9        97.1
``u_tile_1/scan_out[0]``  F         177.2        161.9       -15.4       709.1          715.7         113.0       114.8
``u_tile_5/scan_out[2]``  V         163.2        163.2       -0.1        733.7          730.0         96.4        96.5
========================  ========  ===========  ==========  ==========  =============  ============  ==========  =========

296 tile pins are on a setup path in both timings. Flat minus views slack runs from -15.4 to +3.5 ps, median -1.3 ps.

**Into the tiles, hold at FF**

=======================  ========  ===========  ==========  ==========  =============  ============  ==========  =========
Tile pin                 Worst in  Views slack  Flat slack  Difference  Views arrival  Flat arrival  Views slew  Flat slew
=======================  ========  ===========  ==========  ==========  =============  ============  ==========  =========
``u_tile_2/scan_in[2]``  FV        36.6         23.5        -13.1       363.9          345.7         39.3        38.8
``u_tile_2/scan_in[0]``  FV        37.0         24.0        -13.0       360.7          342.6         45.3        45.1
``u_tile_2/scan_in[1]``  FV        42.0         28.9        -13.0       365.2          347.1         37.2        36.8
``u_tile_2/scan_in[3]``  FV        42.9         29.7        -13.2       367.5          349.2         50.3        49.8
``u_tile_5/scan_in[3]``  FV        49.3         38.9        -10.4       372.3          354.1         59.8        59.2
``u_tile_1/scan_in[1]``  F         58.9         39.5        -19.4       358.5          340.4         38.6        38.3
``u_tile_4/scan_in[3]``  FV        54.3         40.5        -13.8       364.2          346.0         51.9        51.5
``u_tile_3/scan_in[3]``  FV        50.8         41.0        -9.8        362.7          344.6         49.2        48.9
``u_tile_3/scan_in[2]``  FV        51.6         41.7        -9.8        363.7          345.5         53.5        53.0
``u_tile_6/scan_in[2]``  FV        55.9         42.2        -13.7       366.3          348.2         49.7        49.2
``u_tile_3/scan_in[0]``  V         54.2         44.4        -9.8        365.0          346.9         45.7        45.5
=======================  ========  ===========  ==========  ==========  =============  ============  ==========  =========

1040 tile pins are on a hold path in both timings. Flat minus views slack runs from -19.4 to +8.7 ps, median +5.4 ps.

**Out of the tiles, hold at FF**

=========================  ========  ===========  ==========  ==========  =============  ============  ==========  =========
Tile pin                   Worst in  Views slack  Flat slack  Difference  Views arrival  Flat arrival  Views slew  Flat slew
=========================  ========  ===========  ==========  ==========  =============  ============  ==========  =========
``u_tile_5/res_data[22]``  FV        12.0         1.3         -10.7       381.5          369.9         9.2         9.5
``u_tile_5/res_data[18]``  FV        12.4         1.4         -10.9       382.6          370.9         8.7         8.9
``u_tile_5/res_data[19]``  F         13.2         2.4         -10.8       383.6          371.8         9.7         10.1
``u_tile_0/res_data[3]``   FV        12.2         3.4         -8.8        364.5          355.3         6.4         6.6
``u_tile_5/res_data[1]``   FV        11.4         3.5         -7.9        370.5          361.8         6.9         7.2
``u_tile_5/res_data[20]``  FV        12.4         3.6         -8.8        382.9          373.4         9.3         9.3
``u_tile_5/res_data[24]``  FV        12.6         3.9         -8.8        383.2          373.7         7.4         7.6
``u_tile_0/res_data[16]``  F         13.8         4.2         -9.5        367.6          357.3         8.5         8.9
``u_tile_5/res_data[28]``  F         13.0         4.4         -8.6        383.5          373.9         8.3         8.7
``u_tile_0/res_data[18]``  F         16.1         4.7         -11.5       370.2          358.2         8.1         8.1
``u_tile_6/res_data[0]``   V         12.9         7.0         -5.8        361.6          355.4         7.3         7.5
``u_tile_6/res_data[11]``  V         12.7         7.1         -5.5        361.3          355.1         8.4         8.8
``u_tile_6/res_data[5]``   V         12.8         7.3         -5.6        361.1          355.1         7.7         8.1
``u_tile_1/res_data[29]``  V         11.8         10.7        -1.2        370.6          368.6         8.7         9.1
=========================  ========  ===========  ==========  ==========  =============  ============  ==========  =========

296 tile pins are on a hold path in both timings. Flat minus views slack runs from -11.7 to +19.8 ps, median -7.1 ps.

The project's own checks
------------------------

``make -k -j3 check-floorplan check-shares check-scan check-reset check-flat
check-boundary check-gating check-wells views`` on the final build passed:

==============  ===============================================================
Check           Result
==============  ===============================================================
floorplan       both levels pass, every supply pin on its net (the first build
                failed here on the repeaters' 2,034 supply pins)
shares          SLVT 0.1% of the tile's cells; 94.3% of 34,857 flops behind
                global-enable gates
scan            36 of 36 chains, 5 of 5 SRAMs unchanged after the shift; the
                SRAM wrappers' RTL through a shift, 0 words changed
reset           every output known from R-5
flat timing     met in both modes and corners (above)
gating          91.1% of flops (31,759 of 34,857) with no clock edge in the 502
                enable-low cycles of the power window
wells           every n-well piece of both layouts tapped; the merge check
                passes its three parts
views           both levels' hand-off sets agree with their netlists
==============  ===============================================================

Weaknesses and what was not run
-------------------------------

- Port skew is 43.7 ps against a limit of 44.55 ps, 0.85 ps of margin.
- The feeder pipelines stay stretched along the spine (cause above); no slew
  pin is left, but the long two-pin nets are there.
- The views' remaining offsets against flat timing (table above) were not
  analyzed.
- The repair at global route stays out (``runs/global-repair.rst``).
- The final build's tile stages were brought up to date with ``make -t``
  after a change without effect on them; the clean clone's build rebuilt
  them and matched byte for byte.
- Three builds of the top in this pass were stopped part way, each to take
  a flow fix (the supply pins, the constraints' reading order, the views'
  derates), and their partial results are not recorded.


Clean build
-----------

``make -j3 signoff`` was started at 00:44 in a fresh clone of ``ae8fdea``
(``/var/cache/dvs-clean8``, with ``build/`` on an empty folder). Its tile
came out byte for byte the same as the working tree's (final DEF and
netlist; the SPEF differs only in its date line), as did the three tile
views, and its tile run ended SIGNOFF PASS with the recorded figures. The
top's placed and routed databases were byte for byte the same as the final
build's. At 03:09 the kernel killed its first repair stage (exit 137) while
the working tree's sign-off run and checks held most of the memory, and the
run was resumed at 03:27 with the same command in the same clone. Before the
top's sign-off step, the clone's ``runs/signoff.csv`` and
``signoff/pending`` were replaced by those of ``3e31076``, which records the
final build's figures; no build input changed. Its result is not in this
record.
