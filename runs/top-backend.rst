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

Detailed routing and the final top
----------------------------------

Detailed routing on 12 threads took 38 minutes (violations 4,520, 682, 492,
9, 17, 17, then 0) with a peak of 13.6 GB. It used 311,723 um of wire and
268,843 vias, almost nothing on M7. Fill, extraction and the GDS merge with
the routed tile followed; the fakeram SRAMs stay empty cells, since the kit
has no layout for them.

.. image:: img/dvs_top_routed.png

===================  ===================  =========  ===========  =========
Step                 Slow setup WNS/TNS   Slow hold  Fast setup   Fast hold
===================  ===================  =========  ===========  =========
global route         -49.9 / -749.7       -12.3      +84.7        -60.4
extracted            -39.8 / -221.9       -2.7       +96.2        -44.9
===================  ===================  =========  ===========  =========

The worst setup paths at SS:

- ``scan_in[9]`` to ``u_tile_1/scan_in[1]``, -39.8 ps. The scan pins of each
  tile sit on the south edge under its column, so the inputs of the lower
  row climb past the tile to its pins on the north edge. In ``func`` this
  path carries no function, but it is timed with the port budget.
- ``u_sorter.g_capture[0].record[17]`` to ``u_sorter.order_above[0][2]``,
  -34.1 ps, and five more sorter comparisons down to -7 ps. The capture
  registers are still clocked up to 90 ps after the sorter stage.
- ``cand_orbit`` to ``u_sequencer.window_zero``, -9.1 ps.

The worst hold paths at FF are scan links from the spine's operand register
to the feeder's registers (``u_spine.op_data[56]`` to
``u_feeder_a.read_side[10]/SI``, -44.9 ps, and 3,052 ps in all). They were met
after the clock tree on placement estimates, and the repair at global route,
which would have padded them, was dropped as described above.

Sign-off
--------

``signoff run signoff/dvs_top.toml -j 10 --record`` ran on the final top,
with the tile's views from its routed database, in 47 minutes. These checks
passed: bench, coverage, mutants, gatesim on both netlists,
equiv, rtl, structure, crossings, placement, grid, routing, antenna, power,
DRC, corners, parasitics and the SDC checks. These stay open:

- ``slack``: setup -34.1 ps at SS (12 endpoints, the sorter comparisons) and
  hold -44.9 ps at FF (218 endpoints, scan links into the feeder), in both
  modes.
- ``electrical``: 77 pins over the slew limit at SS, the worst a port buffer
  at 467 ps, and 10 pins over the capacitance limit.
- ``clocks``: port skew up to 51.7 ps at FF against 44.55 ps
  (``u_ring.accept_address[2]``), and 89 ps clock slew at two pins at TT.
- ``macros``: the top was placed with the abstract of the placed tile, whose
  implant-layer obstructions differ from the routed tile's.
- ``lvs``: 1,048 n-well pieces reach no tap, listed in the column of
  ``u_tile_7`` (an MX copy); not analyzed.
- ``ir``: the bump sources had come from an earlier floorplan and one VSS
  point lay on no wire. They were written again from the final grid, and a
  run of power and IR alone (``build/signoff/top_ir``) passed: 107.7 mW over
  the sustained traffic (88.9 mW of it in the tiles and SRAMs) and a static
  drop of 9.4 mV (1.34%) against the top's 2.5% share. With the tile's own
  0.09%, the two levels take 1.43% of the 3% limit.

DRC of the whole top, tiles included, ran on 177 of the die's 884 windows in
47 minutes and passed: its 282,713 markers lie in the 17 rules that stock
blocks break too. The run ended SIGNOFF FAIL on pending rows that had become
empty (now removed) and OPEN on macros, IR (the stale sources, since passed
in their own run), LVS, slack, clocks, electrical and levels. Its figures are
in ``runs/signoff.csv``: 19,704 synthesized cells, a die of 85,693 um2, 311,723
um of wire, 107.7 mW.

Own checks on the final netlists
--------------------------------

==================  ==========================================================
Check               Result
==================  ==========================================================
scan shift          36 of 36 chains pass (top 696, 696, 696 and 695 flops,
                    each tile chain 989), 1,264 s in Icarus
flat timing, func   setup -60.0 ps at SS (the tiles' own select fanout), hold
                    -45.2 ps at FF on 342 endpoints
flat timing, shift  setup met with 3.9 ns to spare, hold -45.2 ps at FF on
                    217 endpoints
clock               insertion 572 to 753 ps at SS, skew 181 ps; top registers
                    635.5 ps on average, each tile's 604.9 to 633.8 ps
gated cycles        71.6% of the block's flop cycles gated off on the
                    sustained workload, 28.0% clocked
shares              94.2% of flops behind global-enable gates; SLVT 0.4% of
                    the tile's cells and 0.1% of the top's
==================  ==========================================================

Weaknesses
----------

The top's mutant check left one survivor, the ``op_cfg`` term of the spine's
clock-gate enable, which no test reaches yet. The repair at global route is
unexplained, and the hold misses on the scan links appeared only after
routing. The lower row's scan inputs climb past their tile, which costs the
``func`` timing of paths that carry no function there.
