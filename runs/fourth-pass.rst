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
spread itself is left as it is in this pass. ``scan_en`` has a designed tree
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
