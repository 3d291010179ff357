Tenth pass of the top
=====================

The tenth pass adds a hold target to the top's SLVT stage
(``flow/scripts/eco_vt.tcl``, ``ECO_HOLD_TARGET=5`` in the stage's rule in
``flow/dvs_top/top.mk``). The stage already slowed the LVT cells of
hold-violating paths to RVT, but only when some hold slack was below zero,
and only cells between two registers. It now works to 5 ps of hold slack at
both corners, and a path with no cell between its registers, such as a
scan input wired to the register before it in its chain, has its startpoint
flop slowed instead, provided every path out of that flop keeps 30 ps of
setup slack above the stage's 20 ps margin. The swaps are kept only where the
sum of the setup misses against the margin and the hold misses against the
target shrinks, as before with a target of 0. RVT and LVT cells have the
same footprint and pins, so no routing follows. The tile, the constraints
and every other script are the ninth pass's.

Why
---

The ninth pass's top met hold at SS by +0.96 ps, on
``u_ring.queue_age[38]`` (QN) straight into the scan input of
``u_ring.ro_data[23]``. The repair stage after detailed routing repairs
hold with a 12 ps margin, so this path was read again on the repair stage's
own extractions of the ninth pass's databases, before the repair
(``route/dvs_top.odb`` with ``eco_before.spef``) and after it
(``eco/dvs_top.odb`` with ``eco_after.spef``), at SS in the func mode, in
one OpenSTA session each:

=========================================  ==============  ==============
Part of the path (ps)                      Before repair   After repair
=========================================  ==============  ==============
launch clock at ``queue_age[38]/CLK``      500.2           502.8
clock to QN (load, slew)                   95.4 (8.93 fF,  88.9 (7.09 fF,
                                           98.1 ps)        80.6 ps)
wire to ``ro_data[23]/SI``                 5.3             3.5
read clock gate output (``GCLK``)          482.2           490.3
capture clock at ``ro_data[23]/CLK``       583.8           591.8
reconvergence pessimism                    -11.6           -11.6
library hold time                          5.5             6.0
slack                                      **+15.2**       **+0.96**
=========================================  ==============  ==============

Before the repair the path lay above the 12 ps margin, so the repair did
not touch it. The repair then lays every signal net again from its guides,
the clock nets included. The wire from the clock buffer ``wire6419`` into
the ring's read clock gate (``u_ring.u_read_gate``) came out 2.3 fF heavier
(21.1 to 23.5 fF), and the gate's output 8.1 ps later, 4.6 ps of it in the
gate and that wire. The launching flop's output net came out 1.8 fF
lighter, its clock-to-output delay 6.6 ps shorter. With 2.6 ps of later
launch clock and 0.5 ps more library hold time, the path lost 14.3 ps. The
second repair round runs only where a slack is below zero, so the database
reached the SLVT stage at +1.0 ps. The second
path under 5 ps, ``queue_age[37]`` into ``ro_data[31]/SI``, has the same
form (+4.3 ps at SS). Neither has a cell between its two registers, so the
SLVT stage's hold step had nothing to slow even when it ran. The SLVT stage
is the last stage with timing repair; the final stage only fills, connects
and extracts, and on the ninth pass its hold slack was within 0.1 ps of
sign-off's (+1.0 against +0.96 at SS, +4.0 against +4.0 at FF).

Build
-----

``make -j3 signoff SIGNOFF_ARGS=--record`` in a scratch clone holding the
flow of ``9b1ebb5``, every stage on 8 threads, with the ninth pass's build
folder copied in and the checkout's file dates set before the databases',
the two changed files after them. Make therefore ran the SLVT stage, the
final stage, the GDS, both sign-off runs and the project's checks, and took
every database up to the second repair round from the ninth pass. It ran
from 01:26:12 to 01:55:37 UTC on 2026-12-22, exit status 0. The tile's
sign-off run ended SIGNOFF PASS, 26 checks, its record written again with
the same figures.

The SLVT stage (``build/dvs_top/vt/vt.log``):

==================  ==============================================================
Step                Result
==================  ==============================================================
before              setup +13.0, hold +1.0, 0 slew and capacitance pins
SLVT, round 0       4 endpoints under 20 ps, 48 cells to SLVT: setup +22.4,
                    hold +1.0
SLVT, round 1       no endpoint under 20 ps
hold, round 0       2 endpoints under 5 ps, 2 cells to RVT, both startpoint
                    flops (``u_ring.queue_age[37]`` and ``[38]``): setup
                    +22.4, hold +6.5
kept                50 swaps: setup +22.4 (SS), hold +7.8 (SS) and +6.5 (FF)
==================  ==============================================================

The final netlist has the ninth pass's 7,850 buffers and 2,761 flops; two
of the flops are now ``SDFHx1_ASAP7_75t_R``.

Sign-off
--------

``signoff run signoff/dvs_top.toml --record`` in the scratch clone
(signoff 1.6d): **SIGNOFF OPEN**, 27 checks passing, lvs open on its wells
item alone (the same 1,040 pieces as in ``wells.rst``), the lock check not
applicable in the scratch clone. Its figures are the record
(``signoff.csv``); only ``hold_slack_ns`` changed.

===================  ==================  ==================
Figure               Ninth pass          Tenth pass
===================  ==================  ==================
setup, SS            +22.5 ps            +22.5 ps
hold, SS             +0.96 ps            +7.8 ps
hold, TT             +4.1 ps             +8.65 ps
hold, FF             +4.0 ps             +6.5 ps
port skew            39.4 ps             39.4 ps
(limit 44.55 ps)
clock skew           181.5 ps            181.5 ps
clock slew           34.0 ps             34.0 ps
mean clock latency   566.9 ps            566.9 ps
IR drop              1.46%               1.46%
power                108.95 mW           108.95 mW
cell area            3,529.4 um2         3,529.4 um2
wire length          305,459 um          305,459 um
===================  ==================  ==================

The two scan paths now hold by +32.2 ps (``ro_data[23]``) and +36.3 ps
(``ro_data[31]``) at SS, and +15.0 and +17.8 ps at FF. The worst hold
paths are now ``u_ring.accept_valid`` into ``u_ring.ro_data[73]/SI`` at SS
(+7.8 ps), a tile output into ``u_sorter.g_capture[1].record[18]`` at TT
(+8.65 ps) and ``reset_centre`` into ``u_spine.op_cfg`` at FF (+6.5 ps).
Setup is unchanged: its worst path, ``l1a_valid`` into
``u_ring.accept_valid``, does not pass through either flop.

The project's checks
--------------------

Run by the same ``make`` (``signoff-checks``), exit status 0. Every check
gave the ninth pass's figures, apart from flat hold at SS:

==============  ===============================================================
Check           Result
==============  ===============================================================
flat timing     **pass** in every mode and corner (table below)
boundary        ran; the same four ranges as on the ninth pass
view arcs       pass at every corner: smallest hold margin 2.7 ps, smallest
                setup margin 1.1 ps
clock pin       **pass** at every corner: 16.9, 12.1 and 9.9 ps against the
transition      views' 17, 12 and 10 ps
scan shift      pass: 36 of 36 chains, the 5 SRAMs unchanged; the tile's 4
                of 4; SRAM wrappers' RTL through a shift: pass
clock gating    pass, the ninth pass's figures
wells           pass: all 130 n-well pieces of the tile and 1,449 of the top
                tapped; GDS merge parts a, b and c pass
floorplan       pass, both levels
shares          pass
reset           pass
views           pass: the top's 10 hand-off views agree with the netlist;
                its GDS now holds 175 cells, the RVT scan flop among them
==============  ===============================================================

Flat timing
~~~~~~~~~~~

``make check-flat``, none failed, none violated:

========  ======  ====================================  ====================================
Mode      Corner  Setup (worst; into, out of, inside)   Hold (worst; into, out of, inside)
========  ======  ====================================  ====================================
func      SS      +17.3; +85.2, +149.2, +17.3            +7.8; +88.1, +11.1, +17.1
func      FF      +205.3; +255.6, +264.4, +347.7         +3.4; +27.9, +9.5, +3.4
shift     SS      met (10 ns)                            +7.8; +88.1, +11.1, +17.1
shift     FF      met (10 ns)                            +3.4; +27.9, +9.5, +3.4
========  ======  ====================================  ====================================

The worst hold at SS is the top's own path, at the sign-off run's figure;
at FF it is the tile's own worst path, as on the eighth and ninth passes.

Why the clock's spread grew on the ninth pass
---------------------------------------------

The ninth pass's clock skew at the top's registers was 181.5 ps, against
141.1 ps on the eighth pass, and its port skew 39.4 ps against 29.9 ps. The
two passes differ only in the clock transition at which the tile views are
written. To find where the tree parts, the eighth pass's top was built
again up to its clock tree stage, in a scratch clone of ``8a2b39b`` with the
ninth pass's tile (the same tile, byte for byte) and views written again at
36, 30 and 27 ps. Both clock tree databases were then timed in one session
each, at SS, on placement parasitics with the clock wires estimated as M5,
as ``flow/dvs_top/cts.tcl`` times them.

- The repeated stage ended at the eighth pass's recorded figures (setup
  +15.5 ps at SS, hold +11.5 ps at FF, ``eighth-pass.rst``).
- The placed tops are the same file, byte for byte. The clock tree stage's
  log lines are the same up to its first timing report, and the spine
  step moves the same clock pins behind its delay buffers.
- The views' clock tree paths, which the tree builder balances the tiles'
  registers against, are about 6 ps shorter with the faster clock edge
  (``max_clock_tree_path`` 244.2 against 238.5 ps, rising, at SS).
- The builder put 52 delay buffers into the ninth pass's tree against 55 in
  the eighth's. 1,170 of the 2,761 register clock pins arrive 17 to 30 ps
  earlier in the ninth pass's tree, 1,149 of them by 23 to 25 ps, which is
  about one buffer's delay:

  =================  =======  ======================  =============
  Registers          Count    Ninth minus eighth      Moved by more
                              (mean, ps)              than 10 ps
  =================  =======  ======================  =============
  ``u_feeder_a``     616      +0.1                    0
  ``u_feeder_b``     601      -23.2                   601
  ``u_ingress``      223      -23.8                   220
  ``u_ring``         287      -12.6                   151
  ``u_sequencer``    95       -21.7                   90
  ``u_sorter``       807      -2.8                    100
  ``u_spine``        124      +0.1                    0
  top level          8        -24.8                   8
  =================  =======  ======================  =============

- The spread of the estimated arrivals grew from 159.1 to 183.2 ps. The
  latest registers, the spine's, sit behind the delay buffers that
  ``cts.tcl`` puts in on purpose (*Clock the spine and sequencer registers
  later*), and did not move.

So a change of about 6 ps in the tiles' insertion delay made the builder
take out three delay buffers, one stage each, and the branches behind them
came 24 ps earlier. The spread then follows. Nothing here is a miss: the
clock skew figure has no limit of its own, and the tree did what its
builder does with the views' figures. What it costs is the port skew below.

Port skew
~~~~~~~~~

The port skew check holds each of the 419 registers on port paths within
44.55 ps of the mean clock arrival at the top's registers, all 2,761 of
them (566.9 ps at SS in the sign-off run). The worst register,
``u_ingress.first_number[1]``, is clocked at 527.5 ps, 39.4 ps early. Two
causes were measured on the ninth pass's databases, and neither is fixed
in this pass:

- ``flow/dvs_top/port_balance.tcl`` balances the port registers around
  their own mean, not around the mean of all registers that sign-off uses.
  Its last round put the port registers' mean at 600.4 ps on the clock tree
  stage's estimate; the mean of all registers on the stage's output
  database, timed the same way, is 612.0 ps. The script's comment says that
  the port budgets count from the mean arrival at the registers on port
  paths; the sign-off figure shows that they count from the mean at all
  registers.
- The clock tree stage's estimate and the final extraction disagree. Held
  against each one's own mean over all registers, a register's arrival
  moves from the stage's estimate to the final extraction by 14.1 ps
  (standard deviation), from -49.9 to +17.5 ps. The ring's registers moved
  25.9 ps earlier on average, the ingress registers 12.9 ps, and the
  feeder_b and spine registers 11.1 and 9.5 ps later. The ring's input
  registers (``u_ring.accept_*``) lay 32.9 ps after the port registers'
  mean in the balance's first round, and ``u_ring.accept_valid`` lies
  29.3 ps before the mean of all registers in the final layout.

The clock tree stage estimates every clock wire as M5
(``set_wire_rc -clock -layer M5`` in ``cts.tcl``). The router lays them
otherwise: of the 9,684 um of clock wire in the tenth pass's final DEF
(447 nets, read from its ``ROUTED`` segments), 55.7% lie on M6 and 10.5% on
M7, whose resistance per length is 61% and 65% of M5's in the platform's
layer table, 15.0% on M4, 5.1% on M5 and 13.8% on M2 and M3, mostly pin
access. The longer the net, the more of it lies on M6 and M7: 25.0% of
the 313 nets under 20 um, 62.1% of the 86 nets of 20 to 50 um, 92.5% of
the 33 nets of 50 to 100 um and 95.9% of the 15 nets over 100 um. The long
wires of the tree, whose delay grows with the square of their length, are
therefore faster than the estimate, so a branch with long wires arrives
earlier in the final layout than the stage expected. Which long nets feed
the ring's and the ingress registers was not traced.

Balancing against the right mean alone would not have moved the ring's
registers, since they lay above it at the clock tree stage. A balance that
holds in the final layout needs arrivals close to the final extraction when
it runs. The worst setup paths of the top are input paths into those early
ring registers (``l1a_valid`` and ``l1a_bx[*]`` into ``u_ring.accept_*``,
+22.5 to +26.7 ps at SS).

Trial of both fixes
~~~~~~~~~~~~~~~~~~~

Both causes were then taken out together in a scratch clone holding this
pass's flow: ``cts.tcl`` estimates clock wires as M6
(``set_wire_rc -clock -layer M6``), and ``balance_port_registers`` balances
against the mean of all the top's flops. The top was built again from its
placed database (the same file as this pass's), with every stage on 6
threads, since the clean repetition below held 8 of the 15 cores. It ran
from 02:03:50 to 03:26 UTC; the top's clock, slack and electrical checks
were then run on its final layout
(``signoff run signoff/dvs_top.toml --only clocks,slack,electrical``, all
three passing).

==============================  ==============  ==========================
Figure                          Tenth pass      Trial, 6 threads
==============================  ==============  ==========================
port balance: the two means     600.4, 612.0    607.6, 606.9 ps
(port registers, all flops)
global route, setup and hold    -13.3; -4.9     -1.6; +14.4 (SS), +5.0 (FF)
repair: before, after           -21.1/-17.1,    -40.5/-9.2, +11.0/+5.9
(setup/hold)                    +13.0/+1.0
final setup, SS                 +22.5 ps        +20.5 ps
final hold, SS; FF              +7.8; +6.5 ps   +5.9; +10.1 ps
port skew, SS                   39.4 ps         30.9 ps
clock skew, SS                  181.5 ps        140.3 ps
mean clock latency, SS          566.9 ps        585.5 ps
clock slew, TT                  34.0 ps         40.7 ps
buffers                         7,850           8,221
==============================  ==============  ==========================

This pass's stages up to the second repair round are the ninth pass's. In
the trial the port skew falls by 8.5 ps and the clock skew by 41.2 ps, at
2.0 ps of setup and 1.9 ps of hold at SS, and 371 more buffers. In the trial the
repair's first round reached +5.9 ps of hold at SS, above the SLVT stage's
target, so no flop went to RVT.

The same two changes were then committed on a branch of their own
(``654dbb3``, on ``9b1ebb5``) and built again with every stage on 8
threads, as the Makefile fixes it, from this pass's placed database:
``make`` of the top's GDS, then ``make -j3 signoff SIGNOFF_ARGS=--record``,
from 03:39:36 to 05:14:46 UTC, exit status 0. Every database from the clock
tree to the final layout came out byte for byte the same as the 6-thread
trial's, and so did every figure above. Its records are committed on that
branch (``bf0d3a1``):

- The top's sign-off run: **SIGNOFF OPEN**, 27 checks passing, lvs open on
  the wells item alone (the same 1,040 pieces). Setup +20.5 ps at SS, hold
  +5.9 ps at SS (+8.4 at TT, +10.1 at FF), port skew 30.9 ps at SS (26.7 at
  TT, 28.5 at FF), clock skew 140.3 ps, clock slew 40.7 ps at TT, IR drop
  1.48%, 109.05 mW, 3,556.0 um2 of cells, 304,869 um of wire.
- Flat timing passes in every mode and corner: setup +17.3 ps at SS, hold
  +5.9 ps at SS and +3.4 ps at FF; the clock at the top's registers spans
  569.4 to 721.6 ps at SS (152.3 ps, against 195.6 on this pass), and over
  both levels 562.9 to 721.6 ps (158.8 ps).
- View arcs, the tiles' clock pin transition (16.9, 12.1 and 9.9 ps on the
  mean), scan shift (36 of 36 chains), reset, gating (91.1%), shares,
  floorplan, wells and the GDS merge pass. The boundary report's four
  ranges move by 0.2 ps at most. The top's models need 0.900 early and
  1.078 late at SS (0.903 and 1.072 at TT, 0.904 and 1.066 at FF).

That branch is not in this pass. A clean clone's ``make -j3 signoff`` of
``bf0d3a1`` was started at 05:20:43 UTC and had not ended when this record
was written, so the branch has no clean repetition yet. That run was
stopped part way; a later clean clone's run of the same change repeated the
build, and the change is the eleventh pass (``eleventh-pass.rst``).

Wells
-----

The wells item was tried again twice with signoff 1.6d:
``signoff run signoff/dvs_top.toml --only lvs`` on the ninth pass's final
top (195 s), and within this pass's whole run. Both list the same 1,040
pieces, the first at (429.381, 129.06) um. Each notes that the tile is
traced to its pins and not checked inside (``wells.rst``).

Clean repetition
----------------

A clean clone's ``make -j3 signoff`` of ``9b1ebb5``, from an empty build
folder, repeated the tile and the top byte for byte (every database from
placement to the final netlist and DEF; the GDS files apart from their
time stamps), both record checks 18 of 18, the top SIGNOFF OPEN on the
wells row alone and every project check passing with the same figures, in
3 h 6 min 52 s (``make-signoff.rst``, *Tenth pass*).

Layout
------

The routed top of the tenth pass, written by the final stage
(``flow/scripts/final.tcl``) and reduced to 64 colours. It differs from the
ninth pass's layout only in two flops' threshold voltage:

.. image:: img/dvs_top_routed_tenth.png
