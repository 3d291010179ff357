Sixth pass of the top
=====================

The sixth pass changes one step of the top's flow: the clock tree stage no
longer ends with ``optimize_mirroring`` (``flow/dvs_top/cts.tcl``), whose
result differed from run to run (``fifth-pass.rst``, *A stage that differs
from run to run*). The tile, the constraints and every other stage are the
fifth pass's.

Build
-----

The build ran in a scratch clone of the fifth pass's branch with the change,
from the fifth pass's placed top (placement is the stage before the change,
and it repeated byte for byte in three runs) and the fourth pass's tile,
``make build/dvs_top/final/dvs_top.gds`` on 8 threads, from 09:31 to 11:31
UTC on 2026-12-21, while other runs shared the cores.

==================  ==========  ================================================
Stage               Run time    Result
==================  ==========  ================================================
clock tree          2 min       no mirroring pass; 4,732 hold buffers (the
                                fifth pass's count); setup +15.5, hold +13.2
                                (SS) and +10.9 (FF)
global route        6 min       setup -10.6, hold -36.4 (SS) and -22.5 (FF)
detailed route      40 min      0 violations, 287,569 vias, 305,757 um
repair, round 1     35 min      extracted before: setup -16.9, hold -18.6, 26
                                slew and capacitance pins; 64 buffers and 313
                                hold buffers, 797 nets changed; rerouted:
                                setup +5.5, hold -6.6 (kept)
repair, round 2     33 min      144 nets changed; rerouted: setup +10.5, hold
                                +10.4 (kept)
SLVT swaps          2 min       21 cells to SLVT: setup +20.4
fill, extraction    2 min       setup +20.4, hold +14.2 (SS) and +10.4 (FF)
==================  ==========  ================================================

Sign-off
--------

``signoff run signoff/dvs_top.toml --record -j 6`` in the scratch clone
(signoff 1.6d, 11:45 to 11:52 UTC without DRC's wait, 16 minutes in all):
**SIGNOFF OPEN**, 27 checks passing, lvs open on its wells item alone (the
same 1,040 pieces as in ``wells.rst``; this was the fourth run of the group
with signoff 1.6d), the lock check not applicable in the scratch clone. Its
figures are the record (``signoff.csv``).

===================  ==============  ==============
Figure               Fifth pass      Sixth pass
===================  ==============  ==============
setup, SS            +20.1 ps        +20.4 ps
hold, FF             +10.2 ps        +10.4 ps
port skew            29.2 ps         30.5 ps
(limit 44.55 ps)
clock skew           143.5 ps        150.5 ps
clock slew           34.2 ps         35.4 ps
mean clock latency   575.0 ps        575.0 ps
IR drop              1.46%           1.47%
power                108.85 mW       108.94 mW
cell area            3,571.8 um2     3,576.8 um2
wire length          302,934 um      306,065 um
===================  ==============  ==============

The project's checks
--------------------

Run in the scratch clone on the sixth pass's databases with
``make -k check-flat check-boundary check-view-arcs check-scan check-gating
check-wells check-floorplan check-shares check-reset``, from 12:18 UTC,
while the clean clone's run and another build shared the cores:

==============  ===============================================================
Check           Result
==============  ===============================================================
flat timing     **fail**: setup met (+17.3 ps at SS, inside the tiles); hold
                -13.7 ps at SS and -1.7 ps at FF on one input path, and
                -0.1 ps at FF inside ``u_tile_1`` in both modes (below);
                insertion 546.2 to 708.8 ps at SS (skew 162.6)
boundary        ran (a report); run again with the new reference, below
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

Flat timing fails
-----------------

Flat timing (``make check-flat``, as committed at the time of the run)
found three endpoints under zero:

=====================================================  ========  =========  ===========
Path                                                   Mode      Corner     Hold slack
=====================================================  ========  =========  ===========
``rst_n`` to ``u_sequencer.reset_spine``               func      SS         -13.7 ps
``rst_n`` to ``u_sequencer.reset_spine``               func      FF         -1.7 ps
``u_tile_1/capture_data[89]`` to                       func and  FF         -0.1 ps
``u_tile_1/qual_min_lo[23]`` (scan input)              shift
=====================================================  ========  =========  ===========

Setup met everywhere (+17.3 ps at SS, inside the tiles; into the tiles
+59.8, out of them +113.0 ps). In the fifth pass the first path read
+7.3 ps at SS and the third +2.0 ps at FF.

*The reset input.* The port budgets count from the register nearest the
mean clock arrival (``at_mean_arrival``). A flat session sees the tiles'
32,096 registers as well as the top's 2,761 and chose
``u_tile_6/u_vertex.vertex_px_sum[7]`` at SS, while the top's own timing,
which sees the tiles as macros, chose ``u_sorter.pair_valid`` (the sign-off
run's choice too, read in its timing tables). ``tools/top_path.tcl`` times
the same path in the top's own timing: hold +37.2 ps at SS and +24.9 ps at
FF, with the input's external delay starting 50.9 ps (SS) and 26.6 ps (FF)
later than in the flat session. The flat means bear this out: at SS the
top's registers average 611.4 ps of insertion and the tiles' 560.3 to
593.4 ps, so the mean over all registers lies 35.9 ps before the top's
(19.0 ps at FF); the rest of the offset comes from the registers picked
nearest those means. The same offset moves every ``scan_in`` row of
check-boundary by 52.8 ps (SS) and 32.7 ps (FF), which are the offsets left
unanalyzed in ``fifth-pass.rst``. The integration notes (*Timing*) state
that the budgets count from the top's own registers and tell a parent's
tools to write that register out; the flat check did not. It now does
(below), and this miss, read under the old reference, stays recorded here.

*Inside tile 1.* The tile alone reads this path at +6.5 ps at FF
(``tools/top_path.tcl`` on the tile's final database and constraints; the
tile's worst hold path is another, at +3.4 ps). Flat timing reads -0.1 ps,
6.6 ps less. A flat session of its own (``tools/flat_sta.tcl`` with
``FLAT_HOLD_TO`` naming the endpoint, func at FF, 17:00 UTC) wrote both
clock paths in full. They share the top's tree down to
``max_length6420`` (a BUFx16f that the top's repair put on the clock net),
whose net runs about 147 um, from (346.3, 74.3) um to ``u_tile_1``'s clock
pin at (199.5, 73.0) um, and then on inside the tile to the tile's two
first clock buffers: ``clkbuf_0_clk``, ahead of the capture clock gate that
clocks the launch register, and ``delaybuf_16_clk``, at the head of the
delay-balanced trunk that clocks the capture register. The paths part at
the end of that net, not at a cell, so the wire's delay, about 60 ps, is
derated early on one branch and late on the other, and reconvergence
pessimism removal, which stops at the last common pin (the BUFx16f's
output), does not take it back: the two first stages read 77.3 and 84.5 ps
in flat timing against 15.9 and 16.7 ps (after the port's 6.5 ps) in the
tile alone, 6.4 ps more apart. The other seven tiles' registers are
clocked 20 to 30 ps earlier than ``u_tile_1``'s (flat means 341.0 to
356.9 ps against 371.4 ps at FF), which fits a long last wire into tile 1
alone. Two fixes follow: at the top, a clock buffer beside each tile's
clock pin, so that the wire past the last common pin stays short; in the
tile, one root buffer at the clock pin ahead of both branches, so that they
part behind a cell. A larger hold margin in the tile covers the loss
without removing it. None of them is part of the sixth pass. A trial of the
first (a BUFx12 beside each tile's clock pin, inserted after the tree and
kept from the later repairs; branch ``tile-clock-buffers`` in a scratch
clone, from the sixth pass's placed top) was started at 17:17 UTC and had
not finished at landing.

The flat check's port reference
-------------------------------

``make check-flat`` and ``make check-boundary`` now write a copy of the
top's constraints whose ``set outside [at_mean_arrival clk]`` names the
register that the top's own timing chooses at that corner
(``tools/port_reference.tcl``, one openroad session a corner, loaded as the
sign-off run loads the top; ``tools/reference_sdc.tcl`` writes the copy).
Both modes take the functional mode's register, since the sign-off run's
timing tables of the sixth pass show both modes counting from the same
register at each corner (``u_sorter.pair_valid`` at SS,
``u_feeder_b.table_d0[13]`` at FF), while a session that reads the shift
constraints with ``scan_en`` held at 1 loses the gated registers' clock
and picks another. ``tests/cases/reference_sdc.sh`` runs the substitution
on eight small and broken inputs (all pass; two edited copies of the tool
were each caught by a case).

``make check-flat`` with the new reference, run on the sixth pass's
databases in the scratch clone from 13:49 to 13:56 UTC: **fail**, two of the
four sessions violated, as the check now reports with exit status 1.

========  ======  ====================================  ====================================
Mode      Corner  Setup (worst; into, out of, inside)   Hold (worst; into, out of, inside)
========  ======  ====================================  ====================================
func      SS      +17.3; +59.8, +161.6, +17.3            +15.5; +122.3, +36.9, +16.6
func      FF      +213.8; +241.3, +278.4, +347.7         **-0.1**; +36.9, +13.4, -0.1
shift     SS      met (10 ns)                            +15.5; +122.3, +36.9, +16.6
shift     FF      met (10 ns)                            **-0.1**; +36.9, +13.4, -0.1
========  ======  ====================================  ====================================

Both registers named by ``tools/port_reference.tcl`` (``u_sorter.pair_valid``
at SS, ``u_feeder_b.table_d0[13]`` at FF) are those of the sign-off run's
tables. The reset input's path no longer appears among the worst; the one
path left under zero is the one inside ``u_tile_1``.

``make check-boundary`` with the new reference in both timings, from 14:00
to 14:18 UTC, against its run under the old reference (flat minus views
slack at the tile pins, ps):

=========================  ========================  ========================
Paths                      Old reference (median,    Top's own reference
                           range)                    (median, range)
=========================  ========================  ========================
into the tiles, setup SS   +9.7 (+8.0 to +83.8)      +9.6 (+8.0 to +31.4)
out of the tiles, setup    +8.0 (-68.7 to +10.7)     +8.1 (-16.1 to +10.7)
into the tiles, hold FF    +7.8 (-38.8 to +9.0)      +7.8 (-6.6 to +9.0)
out of the tiles, hold     +3.5 (+0.2 to +50.1)      +3.5 (+0.2 to +18.0)
=========================  ========================  ========================

The ``scan_in`` arrivals at the tile pins now agree within 0.6 ps in the
two timings, where they differed by 52.8 ps (SS) and 32.7 ps (FF). The
lowest hold row, -6.6 ps, is ``u_tile_1/scan_in[1]``: its arrivals agree,
so the difference lies on the capture side, inside the same tile whose
inside path loses 6.6 ps under the top's clock;
the lowest setup row, ``u_tile_1/scan_out[0]`` at -15.8 ps, was not
analyzed.

Clean repetition
----------------

A clean clone's ``make -j3 signoff`` of commit ``daabe5c``, which holds this
pass's flow and figures, is recorded in ``make-signoff.rst`` (*Sixth
pass*).

A trial with a larger tile hold margin (not merged)
---------------------------------------------------

To cover the hold that a tile loses under the top's clock, a scratch clone
took the sixth pass's flow with the tile's hold margin raised from 8 to
14 ps in every back-end stage (branch ``seventh-pass``, from the tile's
placed database, which that margin does not reach), and rebuilt the tile,
its views and the top from synthesis, on 8 threads beside the clean run:

==========================  ================================================
Step                        Result
==========================  ================================================
tile, global route repair   setup +5.1, hold +30.4 (SS) and +13.8 (FF)
tile, final                 setup +16.0, hold +28.8 (SS) and +10.0 (FF)
tile sign-off run           **SIGNOFF PASS**, 26 checks (record not
                            compared, written in the clone): setup +16.0,
                            hold +10.0 at FF, 8.53 mW, cell area 4,935.5 um2
top, clock tree             setup repair stopped short (RSZ-0062): setup
                            +4.6, hold +11.7 (SS) and +4.5 (FF)
top, global route           setup +4.0, hold -33.7 (SS) and -26.7 (FF)
top, routed and extracted   setup -36.8, hold -39.1, 4 slew pins (the sixth
                            pass: -16.9, -18.6, 26)
top, first repair round     killed by the kernel (exit 137) at 16:16 UTC
                            while the clean run's sign-off and checks held
                            the memory; started again at 16:39 UTC
==========================  ================================================

The tile gains 6.6 ps of hold at FF for 1.3 ps of setup. The top on the new
tile views starts its repair from worse slack than the sixth pass; why its
routed setup is 20 ps worse was not analyzed. The trial had not finished
when this was written, and its flat timing was not run.

Layout
------

The routed top of the sixth pass, written by the final stage
(``flow/scripts/final.tcl``) and reduced to 64 colours:

.. image:: img/dvs_top_routed_sixth.png
