Top back end, first pass
========================

The top was synthesized from the frozen RTL and placed on the floorplan of
*Top placement*, with the tile views written from the routed tile. Slack is in
ps, the slow (SS) and fast (FF) corners loaded together, with 5% derates and
the specification's uncertainty.

Placement
---------

Three changes from the earlier placements reached this one:

- The ORBIT and CFG flag registers sit beside their pins on the east head,
  and their causes are registered a cycle earlier in the sequencer and the
  ingress (the flag paths were -134 and -120 ps with the registers moved but
  their causes not).
- The top's own scan chains are stitched after global placement, each running
  west through every fourth flop from the east and back. With strips by x
  their ends lay up to 450 um from the pins, and ``scan_out[0]`` missed by
  110 ps.
- Each tile's result captures have their own clock gate (below).

The placed top has 20,576 cells, 2,783 flops and 19 clock gates, and met
setup with ideal clocks (WNS 0). The spine paths keep at least 188 ps of
their budgets.

Clock tree
----------

The SRAM clock gates are taken off the clock net before the tree is built and
hung on the nearest leaf of the register tree afterwards, as four-drive gates
beside their SRAM's clock pin. A trial with the single-drive gates clocked the
ring SRAM 480 ps after its data registers (a 660 ps slew into a 41 fF load)
and needed 5,300 hold buffers. The tiles' views give their insertion delay
(196 to 242 ps at SS), which the builder allows for at their clock pins.

A trial tree also showed one clock gate for all eight tiles' capture registers
spread along the spine, which clocked the captures 150 ps after the sorter
stage. The sorter now gives each tile's captures a gate of its own.

==========  ===================  =========  ===========  =========
Step        Slow setup WNS/TNS   Slow hold  Fast setup   Fast hold
==========  ===================  =========  ===========  =========
tree built  -60.9 / -939.4       -109.5     +153.2       -99.4
repaired    +7.2 / 0             +12.4      +167.0       +6.8
==========  ===================  =========  ===========  =========

Hold repair added 4,053 buffers, most on the scan links and the SRAM inputs
(the SRAM views ask for 50 ps of hold).

Global routing
--------------

Global routing on M2 to M7 had no overflow (usage M2 26%, M3 17%, M4 29%, M5
8%, M6 22%, M7 0.5%; 360,241 um). Its estimates read setup -49.9 ps at SS and
hold -60.4 ps at FF, the hold misses on scan links.

The repair on these estimates made them worse each time it was tried: -597 ps
with the incremental router, -489 ps with a second full pass and -511 ps with
fresh pin access as well, while placement estimates of the same database gave
-17 ps. The second pass reported routes that miss moved pins (EST-0026). The
cause was not found, so ``flow/scripts/route_global.tcl`` now keeps the
database from before the repair when the repair makes slack worse, and
detailed routing started from it.
