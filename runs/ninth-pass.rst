Ninth pass of the top
=====================

The ninth pass changes three constants: the clock transition at which the
tile views are written (``TILE_CLOCK_TRANSITION_*`` in
``flow/dvs_top/top.mk``) falls from 36, 30 and 27 ps to 17, 12 and 10 ps at
slow, typical and fast. These are the mean transitions that the eighth
pass's final layout gives at the eight tiles' clock pins (16.9, 12.1 and
10.0 ps), each pin driven by a buffer beside it. The tile, the constraints
and every flow script are the eighth pass's; the top is built again from
synthesis, since synthesis and every later stage read the views.

Why
---

On the eighth pass ``make check-view-arcs`` failed at every corner: the
views were written with a clock edge two to three times slower than the
layout's, so the tiles' clock, and with it their outputs, arrived later in
the views than in flat timing, and the views read hold out of the tiles up
to 1.7 ps better than flat timing did (``eighth-pass.rst``, *Boundary*).
A view that is optimistic at the boundary can hide a hold miss at the top.

Build
-----

``make -j3 signoff SIGNOFF_ARGS=--record`` in a scratch clone of
``4a0fe25`` with an empty build folder, every stage on 8 threads, from
21:47:04 UTC on 2026-12-21, beside a clean clone's run of the same commit
(``make-signoff.rst``, *Ninth pass*). It ended at 00:25:06 UTC, 2 h 38 min
2 s, exit status 0, peak resident size 16.8 GB. The tile came out byte for
byte the same in both clones (final DEF and netlist), and the tile's
sign-off run in the scratch clone ended SIGNOFF PASS, 26 checks, its record
written again with the same figures.

Stage times below are the times between the stages' output databases.

==================  ==========  ================================================
Stage               Run time    Result
==================  ==========  ================================================
clock tree          1 min       setup +15.5, hold +16.9 (SS) and +10.8 (FF)
global route        4 min       setup -13.3, hold -4.9 (SS) and -3.7 (FF)
detailed route      27 min      0 violations, 305,501 um
repair, round 1     30 min      extracted before: setup -21.1, hold -17.1 (SS)
                                and -5.5 (FF), 23 slew and capacitance pins;
                                705 nets changed; rerouted: setup +13.0, hold
                                +1.0 (kept)
repair, round 2     1 min       nothing to repair (every slack at or above 0)
SLVT swaps          1 min       48 cells to SLVT: setup +22.4
fill, extraction    1 min       setup +22.4, hold +1.0 (SS) and +4.0 (FF);
                                SLVT 0.4% of the final cells
==================  ==========  ================================================

Against the eighth pass, global route starts 6.8 ps worse in setup and
3.3 ps (SS) and 1.3 ps (FF) worse in hold, the first repair round ends
clean, so the second one passes the database through, and the final
netlist has 7,850 buffers against 8,098. The second round runs only where
a slack is below zero; the first round repairs hold with a 12 ps margin
on its estimate, and the rerouted, extracted database read +1.0 ps. Why
global route reads worse than the eighth pass was not analyzed.

Sign-off
--------

``signoff run signoff/dvs_top.toml --record`` in the scratch clone
(signoff 1.6d, started by ``make`` at 23:58 UTC): **SIGNOFF OPEN**, 27
checks passing, lvs open on its wells item alone (the same 1,040 pieces as
in ``wells.rst``), the lock check not applicable in the scratch clone. Its
figures are the record (``signoff.csv``).

Clock skew and mean latency are taken over the 2,761 register clock pins
of the run's timing table at SS (func); clock slew is the run's clock
check at TT.

===================  ==============  ==============
Figure               Eighth pass     Ninth pass
===================  ==============  ==============
setup, SS            +21.5 ps        +22.5 ps
hold                 +5.0 ps (FF)    +0.96 ps (SS); +4.1 (TT), +4.0 (FF)
port skew            29.9 ps         39.4 ps
(limit 44.55 ps)
clock skew           141.1 ps        181.5 ps
clock slew           36.8 ps         34.0 ps
mean clock latency   574.7 ps        566.9 ps
IR drop              1.47%           1.46%
power                109.00 mW       108.95 mW
cell area            3,548.4 um2     3,529.4 um2
wire length          306,248 um      305,459 um
===================  ==============  ==============

The worst hold path is the top's own, inside the readout ring:
``u_ring.queue_age[38]`` (QN) straight into the scan input of
``u_ring.ro_data[23]``, 3.5 ps of wire delay, its capture clock behind the ring's
read clock gate (``u_ring.u_read_gate``) 89.0 ps after the launch clock,
+1.0 ps after 11.6 ps of pessimism removal. The widest spread of the
clock is set by the spine's operand registers (``u_spine.op_data[*]``),
clocked last at 672.4 ps, against 490.9 ps for the earliest register
(``enable_feeder_a``). They sit behind the delay buffers that
``flow/dvs_top/cts.tcl`` puts between their leaf nets and them on purpose
(*Clock the spine and sequencer registers later*: the paths out to the
tiles have time to spare, the paths into the sequencer do not); the port
skew, 39.4 ps against 44.55, is
``u_ingress.first_number[1]`` at 527.5 ps against the mean. Why the tree
came out with a wider spread than the eighth pass's was not analyzed.

The project's checks
--------------------

Run by the same ``make`` in the scratch clone (``signoff-checks``), exit
status 0:

==============  ===============================================================
Check           Result
==============  ===============================================================
flat timing     **pass** in every mode and corner (table below); insertion
                519.7 to 715.3 ps at SS (skew 195.6), 312.3 to 430.5 ps at
                FF (skew 118.2)
boundary        ran (a report, below)
view arcs       pass at every corner: smallest hold margin 2.7 ps, smallest
                setup margin 1.1 ps
clock pin       **pass** at every corner: the tiles' clock pins at a mean of
transition      16.9, 12.1 and 9.9 ps against the views' 17, 12 and 10 ps
scan shift      pass: 36 of 36 chains, the 5 SRAMs unchanged; the tile's 4
                of 4; SRAM wrappers' RTL through a shift: pass
clock gating    91.1% of flops (31,759 of 34,857) see no edge in the 502
                enable-low cycles; 70.6% of flop cycles gated off (activity)
wells           pass: all 130 n-well pieces of the tile and 1,449 of the top
                tapped; GDS merge parts a, b and c pass
floorplan       pass, both levels
shares          pass; 94.3% of flops behind global-enable gates
reset           pass
views           pass: the top's 10 hand-off views agree with the netlist;
                its models need 0.898 early and 1.082 late at SS (0.902 and
                1.076 at TT, 0.904 and 1.070 at FF)
==============  ===============================================================

Flat timing
~~~~~~~~~~~

``make check-flat``, 4 sessions in 269 s, none failed, none violated:

========  ======  ====================================  ====================================
Mode      Corner  Setup (worst; into, out of, inside)   Hold (worst; into, out of, inside)
========  ======  ====================================  ====================================
func      SS      +17.3; +85.2, +149.2, +17.3            +1.0; +88.1, +11.1, +17.1
func      FF      +205.3; +255.6, +264.4, +347.7         +3.4; +27.9, +9.5, +3.4
shift     SS      met (10 ns)                            +1.0; +88.1, +11.1, +17.1
shift     FF      met (10 ns)                            +3.4; +27.9, +9.5, +3.4
========  ======  ====================================  ====================================

The worst hold at SS is the top's own path above, at the sign-off run's
figure; at FF it is the tile's own worst path, as on the eighth pass.

Boundary
~~~~~~~~

``make check-boundary`` (flat minus views slack at the tile pins, ps):

=========================  ========================  ========================
Paths                      Eighth pass (median,      Ninth pass (median,
                           range)                    range)
=========================  ========================  ========================
into the tiles, setup SS   +5.1 (+4.9 to +7.0)       +10.3 (+10.0 to +12.3)
out of the tiles, setup    +13.7 (+11.0 to +14.9)    +7.6 (+4.9 to +8.9)
into the tiles, hold FF    +10.5 (+9.3 to +11.1)     +6.8 (+5.6 to +7.5)
out of the tiles, hold     +0.8 (-1.7 to +5.1)       +3.7 (+1.2 to +7.9)
=========================  ========================  ========================

Flat slack now lies above the views' at every one of the 1,336 pins in
every group: the views are pessimistic at the boundary everywhere, by
1.2 ps at least (hold out of ``u_tile_1`` at ``res_data[18]``: +7.2 ps on
the views, +9.6 ps flat in the ten worst rows). Out-of-tile setup moved the
other way by about 6 ps, and into-tile setup and hold by 5 and 4 ps, since
the tiles' clock now arrives earlier in the views as it does in the
layout.

Clean repetition
----------------

A clean clone's ``make -j3 signoff`` of the same commit, run beside this
build, repeated the tile and the top byte for byte (every database from
placement to the final netlist and DEF), both record checks 18 of 18, the
top SIGNOFF OPEN on the wells row alone and every project check passing
with the same figures (``make-signoff.rst``, *Ninth pass*).

Layout
------

The routed top of the ninth pass, written by the final stage
(``flow/scripts/final.tcl``) and reduced to 64 colours:

.. image:: img/dvs_top_routed_ninth.png
