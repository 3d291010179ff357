Tile clock tree and routing, first pass
=======================================

The first pass of the tile's back end ran ``make tile-cts`` and ``make
tile-route`` on the ``QW`` 12 placement (setup WNS +4.6 ps). Slack is in ps,
with the slow (SS) and fast (FF) corners loaded together, 5% derates and the
specification's uncertainty.

Clock tree
----------

BUFx12 buffers, the clock wires estimated on M5, sink clustering. The 41
clock gates sit on one tree and the 171 free registers on another. Register
clock arrival was 222 to 259 ps at the slow corner (mean 236, spread 37) and
128 to 151 ps at the fast corner (spread 24). ``report_clock_skew`` gave 203
and 118 ps, which pairs a register with a clock gate's clock pin, not two
registers.

===============  ===================  =========  ===========  =========
Step             Slow setup WNS/TNS   Slow hold  Fast setup   Fast hold
===============  ===================  =========  ===========  =========
Tree built       -29.6 / -400.8       -39.5      +175.5       -28.7
After repair     +10.2 / 0            +22.2      +163.5       +6.9
===============  ===================  =========  ===========  =========

Hold repair added 2,056 buffers: 36,375 cells, 4,934 um2, 66% utilization,
0.2% SLVT.

Global and detailed routing
---------------------------

Global routing on M2 to M6 had no overflow (usage M2 56%, M3 41%, M4 28%, M5
5%, M6 2%; 178,679 um of wire). Setup at the slow corner read -106.2 ps before
repair and -4.0 ps (TNS -11.5) after it; fast-corner hold was 3.1 ps over the
uncertainty, less than the 8 ps margin wanted for flat timing under the top.

Detailed routing was started from the globally routed database. Its first
call stopped at once because this OpenROAD rejects ``-bottom_routing_layer``
(DRT-0509); the flag was removed from ``flow/scripts/route.tcl`` (since split into
``route_global.tcl`` and ``route_detail.tcl``) and the
router restarted with the same commands in a separate session, so the script
has not run end to end since. Iteration 0 took 23 minutes and left 8,828
violations, mostly on M2 and M3; iteration 1 took 26 minutes and left 1,583
(1,268 at its end); iteration 2 was still running when this record was
written.

Not reached: fill, the final database, GDS, the tile's views from a built
tree, and a whole sign-off run. ``flow/scripts/final.tcl`` and the GDS recipe
ran only on the unrouted database (fill needed every flavour's fillers listed,
after DPL-0050). ``flow/dvs_top/tile_views.tcl`` writes views with ideal
clocks and must be given the built tree before the routed tile's views are
written.
