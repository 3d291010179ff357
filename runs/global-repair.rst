Repair at the top's global route
================================

The top's global route stage (``flow/scripts/route_global.tcl``) runs with
``SKIP_GLOBAL_REPAIR=1``, because its repair either stopped or made slack
worse. These runs looked for the cause on the third pass's clock tree
database, with the stage's own settings (``TOP_STAGE``: M2 to M7,
resistance-aware routing, SS and FF, setup margin 15 ps, hold margin 12 ps,
legalizer window 65 by 40 um) and ``-threads 4``. Every run routed the
database afresh, and each was judged by the estimates from
``estimate_parasitics -global_routing``. Slack is in ps. Slew pins count the
pins over the slew or capacitance limit. Note that this database's routed
estimate (setup -49.6 ps) differs from the third pass's log (-35.5 ps),
because the database and the tile views were written again after that run.

Cause
-----

The repair stops at DPL-0036 before it can make slack better or worse. The
top has rows only in its channel (y 74.3 to 90.2 um) and at its two ends.
The tiles' abstracts block M1 to M6, so the router takes some channel nets
through the gaps between tiles, along the thin margins that the abstracts
leave free, and through the 1.1 um strips between the tile rows and the die
edge. The resizer places its buffers along these routes, and the nearest
row can then be 72 um away.

Two things in the tools turn this into a stop:

- ``repair_design`` and ``repair_timing`` route every net they change
  themselves (the estimator opens its own incremental routing while a repair
  runs), so the order of ``global_route -start_incremental`` and the repair
  makes no difference. Runs *a* and *b* below stopped on the same buffer
  after the same three legalizations.
- When that incremental routing meets congestion, the router retries and
  then legalizes the whole design in the stock window, before the stage's
  own ``detailed_placement`` runs. In the log this shows inside
  ``repair_design``::

     [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
     [INFO DPL-0035]  wire9933
     [ERROR DPL-0036] Detailed placement failed.

With ``-allow_congestion`` on the incremental routing, that legalization
goes away, and ``repair_design`` took about 5 minutes where run *a* had
spent about 17 before it stopped. The stage's own legalization then fails on
the same kind of buffer. Of the 16 repair buffers inside a tile's outline in
run *d1*, 10 lay along the die edge (for example ``wire9925
BUFx12f_ASAP7_75t_R at 159.52 1.35 over u_tile_1``) and 6 on the free
margins beside the gaps (x 137.6, 146.2 to 146.8 and 252.2 um).

Every ``global_route`` call also sets the router's options again from its
own arguments, so a ``-start_incremental`` without ``-resistance_aware``
turns resistance-aware routing off until the next call that names it. The
stage as written passes it at ``-end_incremental``, which sets the router's
mode for the rerouting, so as far as the source shows its routing was not
affected.

The loss seen in earlier passes also shows up in these runs when the
repaired database is routed again in full. After the repair, the stage's
estimate reads its own incremental routes, and on those the repair holds. A
full global route of the same repaired database in a new session read setup
about 100 ps worse than that, and 40 to 50 ps worse than the route before
the repair. The loss is on the long operand nets from the spine to the
tiles, which the router laid differently (in g1, ``operand_buffer_255363/Y``
to ``operand_buffer_245362/A``: 63 fF, 921 ps slew, 307 ps of wire). The saved guides, estimated in a new session, gave
exactly the stage's figures and no EST-0026, so the estimate is consistent
with the guides that detailed routing follows. What the earlier passes saw
as EST-0026 came from a second full routing in the same session, which was
not run again here.

The incremental routes themselves can take detours in the full channel. In
run *g2* the scan-enable net ``net5261`` (17 pins, all in the channel at y
79 to 90 um) was rerouted after the first legalization and came out with
guides from y 75 to 164 um, mostly on M2, and ``fanout5256/A`` read a slew
of 1.8 ns. Of the 59 slew pins that the repair added in *g2*, 56 are on the
scan-enable tree (flops' SE pins and its fanout buffers).

Fix
---

The proposed script (``build/h_grt/route_global.tcl``, not yet in the flow)
makes three changes:

1. The strips between the die edge and any macro that reaches the core edge
   are closed to the global router on M2 to M7 (a region adjustment of 1.0).
   The top has no pins there.
2. Nets whose guides leave the row areas by more than 3 um are marked
   dont-touch during the repairs, and the flag is cleared before the
   database is written. On the top that is 679 nets (699 without the
   closed strips). The repair after detailed routing still covers them.
3. Each repair runs inside ``global_route -start_incremental
   -allow_congestion`` with the stage's router options, and each
   ``-end_incremental`` passes them again, where congestion is checked.

The tile has no macros, so the first two changes leave it alone. The third
does apply to the tile, whose global route stage was not run again.

Results
-------

Runs are in ``build/h_grt`` under their letters. Unrepaired is the routed
estimate of the same run, before its repair.

=============  =================================  ================  ================  ================  ==========  ==========================
Run            Change                             Setup SS          Hold SS           Hold FF           Slew pins   Outcome
=============  =================================  ================  ================  ================  ==========  ==========================
a              stage as written                   -49.6             -3.7              -3.7              87          DPL-0036, wire9933
b              incremental start before repairs   -49.6             -3.7              -3.7              87          same cell, same place
c              182 nets over tile interiors kept  -49.6             -3.7              -3.7              87          same cell, same place
d1             ``-allow_congestion``              -49.6 to -40.3    -3.7              -3.7              87 to 23    DPL-0036, wire9937
d2             d1 and c's nets kept               as d1             as d1             as d1             as d1       as d1
f              d1, strips closed                  -29.0             -5.2              -10.3             51 to 12    DPL-0036, wire9925
g1             d1, nets off rows kept             -49.6 to +14.0    -3.7 to -9.7      -3.7 to -8.5      87 to 65    completes
g2             g1, strips closed                  -29.0 to +21.5    -5.2 to +9.9      -10.3 to +4.4     51 to 81    completes
g1 guides      g1's guides, new session           +14.0             -9.7              -8.5              65          equals g1
g1 fresh       g1 routed again in full            -86.9             +3.8              -3.7              51
g2 fresh       g2 routed again in full            -78.1             -5.4              -4.7              44
p              proposed script                    -29.0 to +21.5    -5.2 to +9.9      -10.3 to +4.4     51 to 81    completes, kept
=============  =================================  ================  ================  ================  ==========  ==========================

Runs *a*, *b* and *c* stopped inside ``repair_design``, in the router's
legalization with the stock window, and *d1*, *d2* and *f* in the stage's
own legalization (65 by 40 um). Run *d2* equalled *d1* because its list, the
nets over a tile's interior, missed the nets along the die edge and the
gaps. Run *p* is the proposed script unchanged, writing into
``build/h_grt/p``. It equalled *g2* figure for figure, legalized twice
(moving no cell more than 3.5 um), kept the repair by its own rule
(``global: worst setup -29.0 ps before the repair, 21.5 after; worst hold
-10.3 before, 4.4 after``) and wrote a database with no dont-touch net left.
Its worst slew pin is ``fanout5256/A`` at 1810 ps, on the rerouted
scan-enable net described above.

Placement estimates of the repaired databases read setup +11.8 ps (g1) and
+16.2 ps (g2), with one slew pin. In the full routes of the repaired
databases, the worst setup paths run from the spine's operand registers to
``u_tile_0`` and ``u_tile_4``, as before the repair.

Open points
-----------

- No repaired database was routed in detail or extracted, so it is not known
  whether the estimate's gain survives detailed routing along the saved
  guides. Until such a build has been compared with the present flow
  (repair after detailed routing only), ``SKIP_GLOBAL_REPAIR=1`` stays.
- The stage keeps a repair that does not worsen slack by more than 10 ps,
  and does not count slew pins, so run *g2* (51 to 81) would have been kept.
  The repair stage after detailed routing drops a repair that adds slew
  violations. The same rule is not yet in the proposed script.
- Closing the die-edge strips changes the routing before any repair (setup
  -49.6 to -29.0 ps, hold at FF -3.7 to -10.3 ps, slew pins 87 to 51). Its
  effect on detailed routing was not checked.
- The rule for nets off the rows uses a fixed 3 um margin. It also keeps
  the nets to the right-hand ports (rows end at x 493.6 um), which the
  repair could have reached.
- The OpenROAD behaviour above was read in the OpenROAD source (the
  estimator's incremental parasitics guard and the global router's
  ``updateDirtyRoutes``), a version that need not match the installed build
  exactly. The installed build's own ``global_route`` procedure was read
  with ``info body``.

The fourth pass keeps the stage out. With the spine's repeater trees built
at placement, its global route already read setup -2.0 ps and hold -10.9 ps
at SS (-7.6 ps at FF) before any repair, and the repair after detailed
routing closed both (``runs/fourth-pass.rst``).
