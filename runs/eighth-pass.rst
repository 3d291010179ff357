Eighth pass of the top
======================

The eighth pass changes one step of the top's flow: after the clock tree,
``flow/dvs_top/cts.tcl`` drives each tile's clock pin from a BUFx12 of its
own, placed just outside the tile's edge at the pin and kept from later
removal and resizing. The tile, the constraints and every other stage are
the sixth pass's. (The seventh pass, a tile with a 14 ps hold margin, was
never finished: the machine restarted while its top was in the repair stage,
and it was not resumed; ``sixth-pass.rst`` holds what it reached.)

Why
---

The sixth pass failed flat timing by 0.1 ps of hold at FF on one path inside
``u_tile_1`` (``capture_data[89]`` to the scan input of
``qual_min_lo[23]``), which the tile alone reads at +6.5 ps. The top's last
clock wire into that tile, about 147 um from ``max_length6420``, ended at
the tile's two first clock buffers, so the launch and capture clocks parted
at the end of the wire; its delay was derated early on one branch and late
on the other, and reconvergence pessimism removal, which stops at the
wire's driver, did not take it back (``sixth-pass.rst``, *Flat timing
fails*). With a buffer at the pin, the wire ends at one input, and the
branches part behind a cell whose output is common to both.

Build
-----

The build ran in a scratch clone (branch ``tile-clock-buffers``, the sixth
pass's flow with the change) from the sixth pass's placed top and tile,
``make build/dvs_top/final/dvs_top.gds top-views`` on 8 threads. The clock
tree stage ran at 17:17 UTC; the machine then restarted, and the build was
started again from the clock tree database at 17:35 UTC and wrote the GDS at
19:17 UTC, while a clean clone's run shared the cores.

==================  ==========  ================================================
Stage               Run time    Result
==================  ==========  ================================================
clock tree          2 min       eight BUFx12 at the tiles' clock pins, at
                                (84.2 to 429.4, 73.4 and 89.1 to 90.7) um;
                                setup +15.5, hold +15.5 (SS) and +11.5 (FF)
global route        6 min       setup -6.5, hold -1.6 (SS) and -2.4 (FF)
detailed route      30 min      0 violations, 306,773 um
repair, round 1     32 min      extracted before: setup -26.4, hold +1.5, 6
                                slew and capacitance pins; 475 nets changed;
                                rerouted: setup +15.3, hold -9.3 (kept)
repair, round 2     31 min      115 nets changed; rerouted: setup +10.8, hold
                                +5.0 (kept)
SLVT swaps          2 min       35 cells to SLVT: setup +21.5
fill, extraction    2 min       setup +21.5, hold +17.0 (SS) and +5.0 (FF);
                                SLVT 0.5% of the final cells
==================  ==========  ================================================

Against the sixth pass, global route starts 4.1 ps better in setup and
34.8 ps (SS) and 20.1 ps (FF) better in hold, the final netlist has 8,098
buffers against 8,506, and the final hold at FF is 5.4 ps lower (+5.0
against +10.4): the second repair round ended there, and the swap stage
does not repair hold. That round's hold repair (42 buffers on 38 scan
inputs) reached +12.1 ps on its own estimate, and the rerouted, extracted
database read +5.0 ps on this path (whether the round had buffered it was
not read):
``u_sorter.order_above[0][5]`` (QN) straight into the scan input of
``u_sorter.g_capture[6].record[29]``, 6.2 ps of wire, with the capture
clock 64.4 ps later than the launch clock before pessimism removal. Why
global route's hold improved so much, and why the routed setup before
repair reads -26.4 ps, 9.5 ps below the sixth pass's, was not analyzed.

Sign-off
--------

``signoff run signoff/dvs_top.toml --record -j 6`` in the scratch clone
(signoff 1.6d, 20:30 to 20:56 UTC): **SIGNOFF OPEN**, 27 checks passing,
lvs open on its wells item alone (the same 1,040 pieces as in
``wells.rst``, in both runs below), the lock
check not applicable in the scratch clone. Its figures are the record
(``signoff.csv``). A first run from 19:32 UTC ended SIGNOFF FAIL on the
levels check alone, since the tile's GDS had been written again in the
clone (``make`` judged it older than its inputs) and no tile run had judged
it, and so counted no tile power (41.49 mW); ``signoff run
signoff/dvs_tile.toml`` then ended SIGNOFF PASS on that GDS, its record
check 18 of 18, and the top's run was repeated.

Clock skew and mean latency are taken over the 2,761 register clock pins
of the run's timing table at SS (func); clock slew is the run's clock
check at TT.

===================  ==============  ==============
Figure               Sixth pass      Eighth pass
===================  ==============  ==============
setup, SS            +20.4 ps        +21.5 ps
hold, FF             +10.4 ps        +5.0 ps
port skew            30.5 ps         29.9 ps
(limit 44.55 ps)
clock skew           150.5 ps        141.1 ps
clock slew           35.4 ps         36.8 ps
mean clock latency   575.0 ps        574.7 ps
IR drop              1.47%           1.47%
power                108.94 mW       109.00 mW
cell area            3,576.8 um2     3,548.4 um2
wire length          306,065 um      306,248 um
===================  ==============  ==============

The port budgets count from ``u_sequencer.count_active`` at SS in this
run's timing table, the register that ``tools/port_reference.tcl`` names
for the flat check.

The project's checks
--------------------

Run in the scratch clone on the eighth pass's databases with
``make -k check-flat check-boundary check-view-arcs check-scan check-gating
check-wells check-floorplan check-shares check-reset`` from 19:33 to 20:12
UTC (exit status 0), beside the sign-off run and the clean clone's run:

==============  ===============================================================
Check           Result
==============  ===============================================================
flat timing     **pass** in every mode and corner (table below); insertion
                550.3 to 703.3 ps at SS (skew 153.0), 331.0 to 423.2 ps at
                FF (skew 92.2)
boundary        ran (a report, below)
view arcs       pass at every corner: smallest hold margin 3.1 ps, smallest
                setup margin 1.2 ps
scan shift      pass: 36 of 36 chains, the 5 SRAMs unchanged; the tile's 4
                of 4; SRAM wrappers' RTL through a shift: pass
clock gating    91.1% of flops (31,759 of 34,857) see no edge in the 502
                enable-low cycles; 70.6% of flop cycles gated off (activity)
wells           pass: all 130 n-well pieces of the tile and 1,449 of the top
                tapped; GDS merge parts a, b and c pass
floorplan       pass, both levels
shares          pass: SLVT 0.1% of the tile's cells, 0.0% of the top's placed
                cells; 94.3% of flops behind global-enable gates
reset           pass
==============  ===============================================================

Flat timing
~~~~~~~~~~~

``make check-flat``, port budgets counted from the top's own register
(``u_sequencer.count_active`` at SS, ``u_sequencer.cut_address[3]`` at FF,
both found by ``tools/port_reference.tcl``; the sixth pass's tree gave
other registers): 4 sessions in 190 s, none failed, none violated.

========  ======  ====================================  ====================================
Mode      Corner  Setup (worst; into, out of, inside)   Hold (worst; into, out of, inside)
========  ======  ====================================  ====================================
func      SS      +17.3; +93.0, +136.0, +17.3            +17.1; +92.2, +17.3, +17.1
func      FF      +203.6; +248.0, +263.2, +347.7         +3.4; +25.3, +10.5, +3.4
shift     SS      met (10 ns)                            +17.1; +92.2, +17.3, +17.1
shift     FF      met (10 ns)                            +3.4; +25.3, +10.5, +3.4
========  ======  ====================================  ====================================

The worst hold path at FF is now the tile's own worst path
(``u_vertex.moment_cross[12]`` to ``u_vertex.window_cross[14]``, +3.4 ps
alone), at the same slack in every tile. The sixth pass's failing path was
written in full by a flat session of its own (``tools/flat_sta.tcl`` with
``FLAT_HOLD_TO``, func at FF, 20:05 UTC):

==============================================  ===========  ===========  ========
Path at FF, func                                Tile alone   Sixth pass   Eighth
==============================================  ===========  ===========  ========
``u_tile_1``: ``capture_data[89]`` to           +6.5 ps      -0.1 ps      +7.4 ps
``qual_min_lo[23]`` (scan input)
``u_tile_0``: the same path                     +6.5 ps      -            +7.5 ps
==============================================  ===========  ===========  ========

The long wire from ``max_length6420`` is still there; it now ends at
``u_tile_1_clock_buffer6427``, whose output is the last common pin, so the
wire's derated delay (59.2 ps early, 66.1 ps late) lies ahead of the
common pin and is taken back.

Boundary
~~~~~~~~

``make check-boundary`` (flat minus views slack at the tile pins, ps; the
sixth pass under the same reference):

=========================  ========================  ========================
Paths                      Sixth pass (median,       Eighth pass (median,
                           range)                    range)
=========================  ========================  ========================
into the tiles, setup SS   +9.6 (+8.0 to +31.4)      +5.1 (+4.9 to +7.0)
out of the tiles, setup    +8.1 (-16.1 to +10.7)     +13.7 (+11.0 to +14.9)
into the tiles, hold FF    +7.8 (-6.6 to +9.0)       +10.5 (+9.3 to +11.1)
out of the tiles, hold     +3.5 (+0.2 to +50.1)      +0.8 (-1.7 to +5.1)
=========================  ========================  ========================

The spread of every group narrowed to a few ps, and three groups read
flat slack above the views' at every pin. The fourth, hold out of the
tiles at FF, reads flat slack up to 1.7 ps below the views'
(``u_tile_2/res_data[18]``: +12.2 ps on the views, +10.5 ps flat; the flat
arrival is 1.8 ps earlier). So the views read these outputs' hold up to
1.7 ps better than flat timing, against the 12.2 ps of slack they leave.

The cause is the clock transition at which the tile views are written
(``flow/dvs_top/top.mk``: 36, 30 and 27 ps at SS, TT and FF, the means that
the sixth pass's tree gave at the tiles' clock pins). Behind the new
buffers the pins see far sharper edges. The sign-off runs' timing tables
(func) give these transitions at the eight clock pins:

======  ===============================  ===============
Corner  Sixth pass                       Eighth pass
======  ===============================  ===============
SS      25 to 167 ps (``u_tile_1``)      16 to 22 ps
TT      19 to 162 ps                     11 to 16 ps
FF      17 to 161 ps                     9 to 14 ps
======  ===============================  ===============

With a sharper edge at the pin, the tile's clock, and so its outputs,
arrive earlier in flat timing than the views, written at 27 ps, say; that
makes the views' output arrivals about 2 ps late at FF and their hold out
of the tiles optimistic by that much. Setting the three constants to the
eighth pass's pin transitions and rebuilding the top, whose synthesis and
every later stage read the views, would remove it; that was not done. The view-arcs check passed,
because it drove the tile's clock at the same constants as the views and
did not compare them with the layout's transitions. It now does, and fails
on this pass at every corner (``view-arcs.rst``, *Clock transition at the
tiles' pins*); the clean run below ran the check before that change. Flat timing, which uses no view, meets hold out of the tiles
(+10.5 ps at FF). The sixth pass's 167 ps at ``u_tile_1``'s pin came from
the 147 um wire above; the sign-off run's clock slew check counts only the
top's own register pins, so it did not report it.

Clean repetition
----------------

A clean clone's ``make -j3 signoff`` of this pass's flow repeated the tile
and the top byte for byte, both record checks 18 of 18, the top SIGNOFF
OPEN on the wells row alone and flat timing met (``make-signoff.rst``,
*Eighth pass*).

Layout
------

The routed top of the eighth pass, written by the final stage
(``flow/scripts/final.tcl``) and reduced to 64 colours:

.. image:: img/dvs_top_routed_eighth.png
