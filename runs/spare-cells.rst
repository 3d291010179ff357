Spare cells
===========

Release 1.1 adds spare cells to both levels, so that a functional fix after
tape-out can be made in metal and vias alone. Each cluster holds 17 cells
(the specification, *Spare cells*): two INVx2, an INVx4, a BUFx2 and a
BUFx4, the two-input NAND, NOR, AND, OR, XOR and XNOR, an AOI21 and an
OAI21, a scan flop SDFHx1, a clock gate ICGx1, and a high and a low tie.
The tile has 24 clusters on a grid of six columns by four rows, and the top
has 15, eight along the spine and seven in the heads. The flow change is
commit ``17ca9a6``, and the build is that of ``runs/make-signoff.rst``,
*Release 1.1*.

.. image:: img/dvs_tile_spares.png

The picture is drawn by ``make spare-map`` from the final tile of the 1.1
build (``tools/spare_map.tcl`` and ``tools/spare_map.py``), with the spares
in red over the logic cells.

.. image:: img/dvs_top_spares.png

How they are placed
-------------------

The placement stage of each level creates the clusters before its
timing-driven global placement (``flow/scripts/spares.tcl``). Each cluster
takes the first free span of two adjacent rows nearest its centre, clear of
taps, macros, their halos and the top's hand-placed registers. The cells are
placed ``FIRM`` and marked ``dont_touch``, and every input is connected to
the cluster's low tie. The logic is then placed around them, so every row
stays filled and tapped, and the filler stage fills around them as around any
fixed cell.

Three faults were found on the way, each in a scratch run before the build:

- ``global_connect`` passes over ``dont_touch`` cells (ODB-0383), so the
  spares' supply pins were left open. ``tools/check_floorplan.tcl`` read 816
  supply pins off their nets on a scratch tile. The placement stage now
  connects them itself, before it sets ``dont_touch``.
- The top's port balance (``flow/dvs_top/port_balance.tcl``) took the mean
  clock arrival over every flop. A spare flop, which no clock reaches, read
  an arrival of -inf, so the mean became -inf and the stage took 31 port
  registers off their delay buffers. Flops that no clock reaches are now left
  out.
- Scan stitching took every SDFH cell. The spare flops are now left off the
  chains.

The project's own checks leave the spare flops and clock gates out of the
flop counts where they count clocked flops, each with a line that gives
their number: the scan shift's off-chain count, the gating measurement, the
gated share of ``make check-shares`` and the active-edge check of flat
timing. A spare is a ``spare_*`` cell whose clock pin a tie cell drives, so
any other flop clocked by a tie still fails those checks. The scan shift
check reads the netlist only and goes by the name alone.

Count, area and distance
------------------------

``make check-spares`` read both final layouts of the 1.1 build and passed,
and then failed, as it must, on every one of its spoiled copies (eleven of
the tile, three of the top).

==============================  ====================  ====================
Figure                          Tile                  Top
==============================  ====================  ====================
clusters                        24                    15
spare cells                     408                   255
share of standard cells         1.12% of 36,280       0.96% of 26,464
area                            47.94 um2             29.96 um2
farthest logic cell, any type   19.01 um (limit 20)   36.29 um (limit 40)
spare inputs on their tie       720                   450
==============================  ====================  ====================

The distance is measured along the axes between cell centres, from each
logic cell to the nearest spare of each cell type, and the table gives the
largest over all types. In the tile it ranges from 17.6 um (NAND2) to
19.0 um (the low tie), in the top from 35.9 to 36.3 um. The top's farthest
cells are the sorter's capture registers beside the tiles' result pins,
halfway between two spine clusters.

::

    spares: inventory: 408 spares in 24 clusters, 47.94 um2, 1.12% of 36280 standard cells other than taps, fillers and decaps PASS
    spares: distance: every logic cell within 20 um of each spare cell, largest 19.01 um to TIELOx1_ASAP7_75t_L PASS
    spares: clock and scan: 1128 spare pins off clock nets, logic nets and ports, no spare in 4 chains of 4012 flops PASS
    spares: placement: 408 spares fixed, dont_touch and where placed PASS
    SPARES PASS
    spares: inventory: 255 spares in 15 clusters, 29.96 um2, 0.96% of 26464 standard cells other than taps, fillers and decaps PASS
    spares: distance: every logic cell within 40 um of each spare cell, largest 36.29 um to NOR2x1_ASAP7_75t_L PASS
    SPARES PASS
    SPARES CASES PASS: 11 bad inputs failed the check
    SPARES CASES PASS: 3 bad inputs failed the check

The spoiled copies are a spare output wired to a logic input, a logic net on
a spare input, a cluster removed, a spare flop added to a chain file, a spare
flop's scan input on a flop's output, an unparsed chain file line, a spare
moved by one site, a spare resized, every spare removed, a limit of 1 um and
a missing input. The top takes the first, third and fifth. Each one must
fail on the items it spoils (``tests/cases/spares_bad_inputs.tcl``).

The sign-off command lists no spare in any of its checks. Its structure,
equivalence, crossing, timing and power checks passed on both levels with no
entry for them, so no listing was added.

Before and after
----------------

The eleventh pass is the clean rebuild of ``2d478a0`` (``make-signoff.rst``,
*Eleventh pass with the views fix*), and 1.1 is the build of
``make-signoff.rst``, *Release 1.1*. Every figure is the sign-off command's,
at SS unless named, except flat timing (``make check-flat``).

==============================  ==============  ==============  ==============  ==============
Figure                          Tile, 11th      Tile, 1.1       Top, 11th       Top, 1.1
==============================  ==============  ==============  ==============  ==============
placed cells                    36,048          36,280          26,506          26,464
cell area                       4,859.0 um2     4,895.8 um2     3,556.0 um2     3,566.7 um2
utilization                     66.6%           67.1%           82.0%           82.0%
setup                           +17.3 ps        +13.6 ps        +20.5 ps        +22.9 ps
hold, SS                        +17.1 ps        +20.5 ps        +5.9 ps         +8.5 ps
hold, FF                        +3.4 ps         +4.4 ps         +10.1 ps        +8.7 ps
port skew, worst corner         16.0 ps         16.1 ps         30.9 ps         29.0 ps
clock skew                      29.0 ps         31.8 ps         140.3 ps        159.2 ps
clock slew, TT                  33.0 ps         30.2 ps         40.7 ps         50.2 ps
mean clock latency              231.8 ps        231.6 ps        585.5 ps        586.5 ps
power                           8.44 mW         8.43 mW         109.05 mW       109.12 mW
IR drop                         0.09%           0.09%           1.48%           1.46%
wire                            128,285 um      128,455 um      304,869 um      308,928 um
vias                            331,872         333,017         291,355         294,292
==============================  ==============  ==============  ==============  ==============

Flat timing of the whole hierarchy was met in both modes at both corners on
both builds: setup +17.3 ps on the eleventh pass and +13.6 ps on 1.1 (the
tile's own worst path each time), hold at SS +5.9 and +8.5 ps, and hold at
FF +3.4 and +4.4 ps (the tile's own).

The top's buffers fell from 8,221 to 7,954, 30 of them spares, and its
cell area grew by 10.7 um2, its spares' 30.0 um2 less a smaller repair. The
tile's buffers fell from 3,411 to 3,282, 48 of them spares, and its cell
area grew by 36.8 um2, of which 47.9 um2 are its spares (final stage
counts).

Margins that shrank
-------------------

Two figures lost more than 3 ps against their limits.

The tile's setup slack fell by 3.7 ps. Its worst path is still the vertex
unit's square of a coordinate, now ``vertex_x[7]`` to
``term_square_x_high[16]`` in place of ``vertex_y[11]`` to
``term_square_y_low[19]``. Both launch from a register whose clock arrives
about 43 ps after the capture register's (253.0 against 210.5 ps, and 250.2
against 207.4 ps), and the new path's data take 793.6 ps against 789.7 ps,
through the same 20 levels of XOR and NAND logic. The spares' fixed clusters
change the placement from which every later stage starts, and this path
came out 3.9 ps longer. It is inside the tile's margin, and flat timing
reads the same path.

The top's worst clock slew at TT rose from 40.7 to 50.2 ps against the
limit of 60 ps. The worst pin is now ``enable_feeder_b``'s clock, which
shares a leaf net with ``enable_feeder_a`` at x = 126 um and a delay buffer
at x = 224 um, driven from x = 186 um: 100 um of wire and 26.8 fF on one
BUFx12. In the eleventh pass the worst pin was ``reset_centre``'s. The
grouping is the tree builder's, from a placement that the spares changed.
The top's clock skew rose by 18.9 ps for the same reason; it has no limit of
its own, and the port skew, which has, fell from 30.9 to 29.0 ps.
Trial of a metal-only change
----------------------------

``make spare-trial`` wires the inverter pair of the tile's cluster ``r1c2``
into one net of a copy of the routed tile and judges the result with the
sign-off command's ``frozen`` and ``routing`` groups
(``signoff/dvs_tile_spare_trial.toml``). It is not part of the release.

1. ``flow/scripts/spare_eco_trial.tcl`` reads the final tile with its SPEF,
   takes the flop data pin nearest the cluster whose paths keep 200 ps of
   setup slack and 30 ps of hold slack, and puts the pair between that pin
   and its net. It clears ``dont_touch`` on the two spares and their tie
   net, takes their inputs off the tie, connects them, sets the flags again,
   removes the wires of the four nets it changed and writes the patched DEF.
2. ``flow/scripts/spare_eco_route.py`` reads that DEF in a session of its
   own, turns every other routed net into a special net with its shapes as
   special wires, routes the four nets globally and in detail, and splices
   their wiring into the patched DEF, from which it writes the trial
   database.
3. ``signoff run signoff/dvs_tile_spare_trial.toml --only frozen,routing``
   compares the trial database with the released final tile, keeping the
   base layers, pins, pin order and outline.

On the 1.1 build's final tile the trial chose net ``_04284_`` into
``u_vertex.window_slice_middle[5]``, 8.3 um from the cluster, with
249.8 ps of setup and 208.5 ps of hold slack. The four changed nets were
``_04284_``, ``eco_trial_middle``, ``eco_trial_output`` and
``spare_r1c2_low``, and 36,029 nets were held. The router ended with no
violation in 1.5 minutes.

::

    PASS  frozen       4 of 4 items passed, 75 s
    PASS  routing      6 of 6 items passed, 277 s

=====================  =====
Figure                 Value
=====================  =====
``cells_added``        0
``cells_removed``      0
``cells_resized``      0
``cells_moved``        0
``nets_rerouted``      4
``router_violations``  0
=====================  =====

Each ``frozen`` item (base layers, pins, pin order, outline) read
0 changes, and the ``routing`` group found no open, short or rule
violation among the 36,041 signal nets.

The first version of the trial routed the changed nets in place, on the
final database with every other net's wires kept. The router then took up
every net of the tile again. It stopped after 4 minutes on a pin of
``capture_data[79]``, a net that the change never touched (DRT-1231, no
access point), and, with that net's wires removed too, after another 25
minutes on a pin of ``net4930``. Removing the fill first made no difference,
so the fill does not stand in the way of a metal-only change. The router's
habit of routing every net of a routed database does, and the held-net
method in step 2 is the fix. It is the method that a fix after tape-out
must use.

Not run on the trial database: timing, power, DRC and LVS. The trial is not
in ``make signoff``, and its database is not released.
Weaknesses and limits
---------------------

- ``make check-spares`` fails on a layout in which an ECO has used a spare,
  since it has no list of spares in use. A fix that uses spares must give
  the check that list, with the ECO.
- The scan shift check reads the netlist alone and takes any ``spare_*``
  scan flop off the chain count by its name. A spare flop that an ECO puts
  into the function, but not on a chain, would pass that check unnoticed.
- The spare flop is ``SDFHx1``, which has only ``QN``, as the logic's flops
  do. A register stage needs the flop and one of the cluster's inverters.
- A spare flop or clock gate needs a clock from the tree, and a metal fix
  takes it from the nearest clock leaf net, which adds a load to that leaf.
  Its timing must be signed off again.
- The spares' supply pins are connected by the placement stage as ordinary
  pins of ``VDD`` and ``VSS``, so the DEF lists those two nets in its
  ``NETS`` section with the spares' pins as well as in ``SPECIALNETS``.
  The sign-off command's grid check passes on both levels, and LVS on the
  tile and on every item of the top but the wells item.
- The trial was judged on its base layers, pins, outline and routing only.
  Its timing, power, DRC and LVS were not run.
