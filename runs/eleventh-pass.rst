Eleventh pass of the top
========================

The eleventh pass takes in the two clock tree changes that the tenth pass
traced and tried (``tenth-pass.rst``, *Port skew* and *Trial of both
fixes*). The top's clock tree stage (``flow/dvs_top/cts.tcl``) now
estimates clock wires as M6 (``set_wire_rc -clock -layer M6``), where the
router lays the tree's long wires, in place of M5. Its port balance
(``flow/dvs_top/port_balance.tcl``) now balances the port registers against
the mean of all the top's flops, which is what sign-off and the port
budgets use, in place of the port registers' own mean. Both changes are in
commit ``621b2cf``. The tile, the constraints and every other script are
the tenth pass's. Later, the hand-off views' script
(``flow/scripts/views.tcl``) was changed to write each timing model before
any timing report (commit ``3642304``), which changes the top's hand-off
models only.

Why
---

The tenth pass's top met its port skew limit of 44.55 ps by only 5.2 ps
(39.4 ps at SS). Its record found two causes. First, the port registers
were balanced around their own mean, 600.4 ps at the clock tree stage,
while the mean over all flops was 612.0 ps. Second, the stage estimated
the clock wires as M5, but the router lays 55.7% of the clock wire on M6
and 10.5% on M7, including over 90% of every clock net longer than 50 um.
The stage's estimated arrivals therefore differed from the final
extraction by 14.1 ps (standard deviation).

Trial and build
---------------

The change was built twice from the tenth pass's placed database. The
first build ran every stage on 6 threads and the second on 8, and the two
came out byte for byte the same (``tenth-pass.rst``, *Trial of both
fixes*). The 8-thread build ran on the branch that held the change,
``make -j3 signoff SIGNOFF_ARGS=--record``, and its record is the one in
``runs/signoff.csv`` (commit ``ba8b9c3``):

==============================  ==============  ==============
Figure (SS unless named)        Tenth pass      Eleventh pass
==============================  ==============  ==============
setup                           +22.5 ps        +20.5 ps
hold, SS; TT; FF                +7.8; +8.65;    +5.9; +8.4;
                                +6.5 ps         +10.1 ps
port skew, SS; TT; FF           39.4 ps         30.9; 26.7;
                                                28.5 ps
clock skew                      181.5 ps        140.3 ps
mean clock latency              566.9 ps        585.5 ps
clock slew, TT                  34.0 ps         40.7 ps
buffers                         7,850           8,221
cell area                       3,529.4 um2     3,556.0 um2
wire                            305,459 um      304,869 um
IR drop                         1.46%           1.48%
power                           108.95 mW       109.05 mW
flat setup, SS                  +17.3 ps        +17.3 ps
flat hold, SS; FF               +7.8; +3.4 ps   +5.9; +3.4 ps
flat clock spread, top's        195.6 ps        152.3 ps
registers
==============================  ==============  ==============

The port skew margin grows from 5.2 ps to 13.7 ps at SS. Setup loses
2.0 ps and hold at SS 1.9 ps, and 371 more buffers come in. At SS hold is
still above the SLVT stage's 5 ps target, so no flop went to RVT. The flat
figures of the tile's own paths (setup +17.3 ps, hold +3.4 ps at FF) do
not move. The top's hand-off models need 0.900 early and 1.078 late at SS
(0.903 and 1.072 at TT, 0.904 and 1.066 at FF), against 0.896 and 1.074 on
the release (``view-arcs.rst``). These figures read each arc at the first
point of its load table; read where timing reads them, the same build's
models need 0.892 early and 1.043 late at SS (``view-arcs.rst``, *Where
timing reads the arcs*). Those models kept the constraints' 5 fF port load
in every arc; written before any timing report, the same build's models
need 0.913 early and 1.063 late at SS (``view-arcs.rst``, *Why the top's
arcs lay above its paths*).

Clean repetition
----------------

A clean clone's ``make -j3 signoff`` of ``ba8b9c3`` (the change and the
record above), from an empty build folder, ran from 05:53:18 to 08:43:14
UTC on 2026-12-22, 2 h 49 min 56 s, exit status 0, peak resident size
16.8 GB (``make-signoff.rst``, *Eleventh pass*). Both levels' final netlists
and DEFs, and every top database from placement to the final layout, came
out byte for byte the same as those of the build above; both levels' GDS
files differ only in their time-stamp records. The tile SIGNOFF PASS and
the top SIGNOFF OPEN on the wells row alone, both record checks 18 of 18,
flat timing (4 sessions, none violated) and every project check passed, and
every figure line of the project's checks is the same as in the build
above. The tile's databases from its global route on differ in 438 to 928
bytes from the earlier builds' (below). The lock check is not applicable
in a clone with no locked files beside it; ``signoff lock`` in the
project's own checkout passed (0 of 2 locked files missing or changed).

The repair after routing moves the clock
----------------------------------------

The tenth pass found that the repair after detailed routing lays every
signal net again, the clock nets included, and that this moved the read
clock gate of the ring by 8.1 ps on one path. It was then measured over
every register of the eleventh pass's build. Two OpenSTA sessions at SS
were run (``openroad``, 3 threads): one read the routed database with the
repair stage's own extraction before the repair (``eco_before.spef``), the
other the repaired and rerouted database with the extraction after it
(``eco_after.spef``). Each session read the latest rising arrival at each
of the 2,780 ``CLK`` pins of the top (2,761 flops and 19 clock gates):

=================  =========  ===========  =============  ============
Group              Pins       Mean shift   Range (ps)     Over 5 ps
=================  =========  ===========  =============  ============
all                2,780      +2.6 ps      -2.4 to +9.4   137
``u_ring``         289        +5.8 ps      +1.7 to +9.4   136
``u_spine``        125        +3.3 ps      +2.8 to +3.7   0
``u_sorter``       817        +2.6 ps      +1.2 to +3.7   0
``u_feeder_a``     619        +2.0 ps      -2.4 to +5.0   0
``u_feeder_b``     604        +2.2 ps      +0.4 to +4.8   0
``u_ingress``      223        +0.9 ps      -0.4 to +4.1   0
=================  =========  ===========  =============  ============

The shift has a standard deviation of 2.0 ps, and 2,579 of the 2,780 pins
arrive later. The ring's registers move most. The repair's own judgement
reads the rerouted database in a session of its own, so the
second round, the SLVT stage and its 5 ps hold target all see the moved
clock. The shift is left in the flow.

One way to avoid it was tried on a scratch copy of this build: the
repair stage kept the wires of the 439 clock nets whose pins had not
changed and took off only the other signal wires. The detailed router did
not keep them. Its first pass reached 32,968 violations (the stage as
committed reaches 4,831 at the same point on the same database), and it
then stopped with DRT-0206, with connectivity breaks in the kept nets,
from ``clknet_0_clk`` to the leaf nets of the feeders. The change is not
in the flow. The other way, holding the clock nets as special nets in a
session of their own and splicing their wiring back in, was not tried.

Timing views, one corner a session
----------------------------------

The sign-off command's notes on closing (``signoff help closing``,
*asap7, at 20,000 cells and more*) warn that a block's timing views must be
written with one corner loaded a session: with several corners loaded, the
fast view gets the slow corner's clock-to-output delay and hides hold
misses at the parent. The tile views here are already written that way.
``flow/dvs_top/top.mk`` runs ``flow/dvs_top/tile_views.tcl`` once for each
corner and each of the five input transitions, with ``CORNERS`` set to
that corner alone, and ``flow/scripts/load.tcl`` then reads only that
corner's libraries. The top's hand-off views are written the same way, one
corner a session. No log of the fast tile view's five sessions in this
build names a slow or typical library. The views also differ as they should: the clock-to-output
arc of ``res_valid`` rising at the first table point is 196.2 ps in the
fast view, 251.8 ps in the typical view and 348.6 ps in the slow view.

Wells
-----

The wells item was tried again three times with signoff 1.6d on the
build above: within its whole run, with ``signoff run
signoff/dvs_top.toml --only lvs`` on its final top (198 s), and within its
``--release`` run (``release.rst``, *Eleventh pass*); a fourth time within
the clean clone's whole run, and a fifth with the lvs group alone on that
clone's final top. On a replaced machine it was tried twice more, within a
new clean clone's whole run and with the lvs group alone on its final top.
Each lists the same 1,040 pieces, the first at (429.381, 129.06) um, and
notes that the tile is traced to its pins and not checked inside
(``wells.rst``, *Tried again*).

The tile's databases in the clean clone
---------------------------------------

The clean clone's tile came out with the same final DEF, netlist, views
and GDS (apart from time stamps) as every earlier build of this flow, and
its SPEF differs only in its date line. Its databases from the global
route stage on (``route/global.odb``, ``route/dvs_tile.odb``,
``eco/dvs_tile.odb``, ``final/dvs_tile.odb``) differ from the earlier
builds' in 438 bytes (global route) and 928 bytes (the others), where
``global_unrepaired.odb`` and every earlier database are the same. An
``openroad`` session read both global route databases and listed every
net's pins in order, its guide count, every cell's master, place and
orientation and every group: the two lists are the same. The difference
lies in the order of some stored list that the DEF does not show, and was
not traced further; the figures, the views and the layout do not change.

On 2026-12-22, on the replaced machine, the tile's global route stage was
run twice more from the clean rebuild's clock tree database, each on its
own 8 threads, side by side, with the stage's own command. Both read the
same figures (setup -35.3 ps before the repair and +5.0 ps after, hold
-0.7 and +8.0 ps). ``global_unrepaired.odb`` and the guide file are the
same bytes in both runs and in the rebuild; ``global.odb`` of the first
run is the same bytes as the rebuild's, and the second run's differs from
both in 642 bytes. So the difference is run to run, and it comes in with
the repair that follows the first global route, not with the machine or the
build's order. ``openroad`` sessions outside the flow then listed, for both
runs' databases, every net with its type, flags, pins in order and guides
(layer and box, in order), every cell with its master, place, orientation,
status, source and module, every object's id and properties, and the
global route grid's capacity and usage on every layer and cell: the lists
are the same. Where the 642 bytes lie was not found in that session.

Later on 2026-12-22 (20:40 to 21:40 UTC) the bytes were read. ``cmp -l``
puts 582 of the 642 in one stretch of 7.3 kB near 20.1 MB, and the other
60 in short lists at 1.19 to 1.53 MB and 14.2 MB whose 32-bit values lie
between 13,993 and 14,603. An ``openroad`` session listed every pin's
preferred access points with their ids, points and layers, and every
guide with its id: the guides' ids are the same in both runs, and so are
every access point's place, layer and access; only the ids of the 14
access points of four cells (``_32233_``, ``_32313_``, ``_32321_``,
``_32701_``) come in another order, ids from 14,499 to 14,603. The
difference is thus the order in which the router's pin access stores the
access points of cells that the repair touched: on a global-route
parasitic estimate, each repair move asks the router to update the pin
access of the moved cells. Three trials of the stage from the same clock
tree database, each run twice side by side with the stage's own command
(``openroad``, 8 threads unless said), showed that it does not follow the
thread count, and that no step of the stage's own removes it:

=====================================  ==============  =====================
Trial                                  Bytes between   Cells whose access
                                       the two runs    points change order
=====================================  ==============  =====================
stage as committed (above)             642             4
one thread for both incremental        642             4 (the same four)
routes after the repair
one thread for the first pin access,   438             2 (``_32233_``,
which the repair's updates reuse                       ``_32313_``)
(14 min in place of 1 min 45 s)
a full pin access again after the      928             2 (the same)
repair, 7 threads
=====================================  ==============  =====================

In every trial the guide file (the same bytes as the rebuild's), the
figures (setup -35.3 ps before the repair and +5.0 after, hold -0.7 and
+8.0 ps), and the ``openroad`` lists of every net with its pins and
guides, every cell with its master, place and module, and every access
point's place and layer were the same in both runs and across the trials. The order is the tool's and
not the thread count's; the flow keeps the stage as it is, since the DEF,
netlist, views and GDS that it leads to repeat byte for byte. Why the
router picks that order was not read in its source.

What is open
------------

- The top is not signed off. Its wells item (``dvs_top:lvs``) stays a
  ``tool:`` row, and ``make check-wells`` stands in for it
  (``wells.rst``).
- The repair after routing moves clock arrivals by up to 9.4 ps (above).
  This is listed, not fixed.
- The tile's databases from the global route on are not repeated byte for
  byte, although their DEF, netlist, views and GDS are (above): the
  router's pin access stores the access points of a few cells that the
  repair moved in another order from run to run, whatever the thread
  count.
- The feeder pipelines still stretch along the spine (``fourth-pass.rst``).
- The top's hand-off models, written before any timing report since commit
  ``3642304``, lie within 1.7 ps of the top's own latest paths. The arcs
  furthest below them end on the long ``scan_out`` port nets, whose routed
  wire the models do not carry in full (``view-arcs.rst``, *Why the top's
  arcs lay above its paths*).

Layout
------

The routed top of the eleventh pass, written by the final stage of the
clean clone (``flow/scripts/final.tcl``) and reduced to 64 colours:

.. image:: img/dvs_top_routed_eleventh.png
