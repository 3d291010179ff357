Fifth pass of the top
=====================

The fifth pass changes the top's constraints alone: the tiles' cell gets
its own derates (0.89 early, 1.07 late), so that the top reads every
clock-to-output arc of the tile views no better than the tiles' own paths
(cause and check in ``view-arcs.rst``). The tile is unchanged: its final
database, views and sign-off run are those of the fourth pass.

Build
-----

The build ran in a scratch clone of the branch with the change, with the
tile's build folder copied from the fourth pass's (the same tile, so its
stages were brought up to date with ``make -t``) and every stage of the top
run by ``make build/dvs_top/final/dvs_top.gds`` on 8 threads, while the
clean clone's run of the fourth pass (``make-signoff.rst``) shared the
cores. The top's synthesis gave the same netlist as the fourth pass's, byte
for byte, since the derates reach no synthesis step.

==================  ==========  ================================================
Stage               Run time    Result
==================  ==========  ================================================
synthesis to        7 min       the fourth pass's netlist; 127 trees, 1,022
placement                       repeaters; 21,205 cells placed
clock tree          2 min       setup +17.7, hold +16.3 (SS) and +9.4 (FF);
                                4,732 hold buffers (4,276 in the fourth pass)
global route        6 min       no overflow; setup -8.7, hold -23.1 (SS) and
                                -13.3 (FF); no repair
detailed route      39 min      0 violations, 283,198 vias, 302,623 um
repair, round 1     38 min      extracted before: setup -24.9, hold -20.4, 24
                                slew pins; 56 buffers and 265 hold buffers;
                                rerouted: setup +13.4, hold -10.8 (kept)
repair, round 2     34 min      60 hold buffers; rerouted: setup +19.6, hold
                                +10.2 (kept)
SLVT swaps          2 min       4 cells to SLVT: setup +20.1
fill, extraction    1 min       setup +20.1, hold +18.4 (SS) and +10.2 (FF)
==================  ==========  ================================================

Sign-off
--------

``signoff run signoff/dvs_top.toml --record -j 6`` in the scratch clone
(signoff 1.6d, 30 min): **SIGNOFF OPEN**, 27 checks passing, lvs open on
its wells item alone (the same 1,040 pieces as in ``wells.rst``), the lock
check not applicable since the scratch clone has no lock folder beside it.

===================  ==============  ==============
Figure               Fourth pass     Fifth pass
===================  ==============  ==============
setup, SS            +17.5 ps        +20.1 ps
hold, FF             +9.4 ps         +10.2 ps
port skew            43.7 ps         29.2 ps
(limit 44.55 ps)
clock skew           150.0 ps        143.5 ps
clock slew           39.5 ps         34.2 ps
mean clock latency   569.1 ps        575.0 ps
IR drop              1.43%           1.46%
power                108.81 mW       108.85 mW
cell area            3,549.8 um2     3,571.8 um2
wire length          302,754 um      302,934 um
===================  ==============  ==============

``make check-view-arcs`` with the fifth pass's constraints: **pass**, every
arc covered at every corner, the smallest hold margin 3.1 ps and the
smallest setup margin 1.2 ps.

The project's checks
--------------------

Run in the scratch clone on the fifth pass's databases, after the clean
clone's run had ended (``make check-flat``, then ``make -k check-floorplan
check-shares check-scan check-wells check-gating``, ``make check-boundary``
and ``make views``):

==============  ===============================================================
Check           Result
==============  ===============================================================
flat timing     met in both modes and corners (290 s): setup +15.2 ps at SS
                (into the tiles +67.5, out of them +115.2, inside +17.3),
                hold +2.0 ps at FF (into +21.3, out of +12.2, inside +2.0) and
                +7.3 ps at SS; insertion 547.4 to 702.6 ps at SS (skew 155.2)
floorplan       pass, both levels
shares          pass: SLVT 0.1% of the tile's cells, 0.0% of the top's placed
                cells; 94.3% of flops behind global-enable gates
scan shift      pass: 36 of 36 chains, the 5 SRAMs unchanged; SRAM wrappers'
                RTL through a shift: pass
wells           pass: every n-well piece of both layouts tapped; GDS merge
                parts a, b and c pass
clock gating    91.1% of flops see no edge in the 502 enable-low cycles
view arcs       pass (above)
views           both levels' sets pass their check; the top's models need
                0.899 early and 1.085 late on the block's cell to cover
                every arc (hold up to 35.2 ps and setup up to 24.3 ps better
                than the top's own paths at SS under 0.95 and 1.05)
==============  ===============================================================

Flat minus views slack at the tile pins (``make check-boundary``), against
the fourth pass's final build:

=========================  ===========================  ===========================
Paths                      Fourth pass (median, range)  Fifth pass (median, range)
=========================  ===========================  ===========================
into the tiles, setup SS   +11.7 (+8.3 to +23.3)        +9.8 (+8.4 to +65.9)
out of the tiles, setup    -1.3 (-15.4 to +3.5)         +7.9 (-50.3 to +10.4)
into the tiles, hold FF    +5.4 (-19.4 to +8.7)         +7.6 (-31.1 to +8.7)
out of the tiles, hold     -7.1 (-11.7 to +19.8)        +3.6 (+0.3 to +42.5)
=========================  ===========================  ===========================

Hold out of the tiles now reads no better in the views than in flat timing
at any pin. The negative ends are all ``scan_out`` pins, whose paths end at
the top's ports, and ``scan_in`` pins, whose paths start there: the two
timings take different registers as the reference of the port budgets, as
recorded for the fourth pass, and here that moves the port end of the path
by 30 to 50 ps. These rows were not analyzed further.

``signoff run --only lock`` in the working tree (which has the lock beside
it) passed at both levels after the merge. Check-reset (the RTL is
unchanged) and a clean clone's repetition were not run on the fifth pass.

A stage that differs from run to run
------------------------------------

The clean clone's run of the fourth pass (``make-signoff.rst``) placed the
top byte for byte as recorded, and its clock tree database differed. Its log
and the recorded one agree line for line up to the mirroring pass at the end
of the stage (``optimize_mirroring``): 8,779 cells mirrored against 8,781,
and the HPWL after it 278,705.1 against 278,705.2 um. The stage was then run
four times more from the fourth pass's placed database, two at a time on 8
threads each, with the stage's own settings (scratch folders under
``/var/cache``):

=======================  ================  =====================================
Run                      Cells mirrored    Clock tree database
=======================  ================  =====================================
as in the flow, run a1   8,778             differs from a2 and from both builds
as in the flow, run a2   8,779             differs from a1
without the mirroring    none              b1 and b2 byte for byte the same
pass, runs b1 and b2
=======================  ================  =====================================

Everything before the mirroring pass repeated exactly in every run. The
mirroring pass is the first and only step found that differs from run to
run; the stored OpenROAD source keeps its net boxes in a hash map keyed by
net pointers, which would make its order depend on memory layout, but the
installed build's source was not read. Without it the stage read setup
+13.2 ps and hold +12.1 ps (SS) and +11.0 ps (FF), against +16.4, +13.9 and
+10.1 ps with it. The pass is also called at the end of the top's placement
stage, where the clean clone repeated the database this time.

A build without the mirroring pass (stopped)
--------------------------------------------

A second scratch build took the fifth pass's flow with the mirroring pass
left out at both stages that call it, the top's placement and its clock
tree, from the fifth pass's synthesis onwards. Its placement changed with
the pass gone, and the clock tree stage's hold repair no longer converged:
it found the same 1,613 endpoints as the fifth pass (worst -131.2 ps) and
stopped at -53.7 ps with RSZ-0064, "unable to repair all hold checks within
margin", where the fifth pass reached +12.0 ps with 4,732 buffers. Global
route then read hold -59.3 ps (SS) and -44.8 ps (FF). The build was stopped
at the start of detailed routing. The cause of the repair's stop was not
analyzed.

The clock tree stage alone without the pass (runs b1 and b2 above) started
from the fourth pass's placement, which kept the pass, and repaired hold
as before. The placement stage itself, pass included, was then run twice
more from the fifth pass's grid database, one run after the other on 8
threads (scratch folders p1 and p2): both mirrored 6,563 cells and wrote the
same database byte for byte as the fifth pass's build. With both clean
clones, which repeated the fourth pass's placed database, the pass has not
been seen to differ at placement. The next build leaves the pass out of the
clock tree stage alone.

Layout
------

The routed top of the fifth pass, written by the final stage
(``flow/scripts/final.tcl``) and reduced to 64 colours:

.. image:: img/dvs_top_routed_fifth.png
