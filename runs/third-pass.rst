Third pass of the top
=====================

The tile was not built again: its routed database and views are those of the
second full pass (``runs/second-pass.rst``), and its sign-off run was
repeated on them (below). The top was
built again from its floorplan with the changes below, each called for by a
figure of the second pass's top sign-off run. Slack is in ps at the slow
corner (SS) unless a corner is named.

Changes
-------

- **Scan pins.** The pins of each tile column's scan chains sit at the foot
  of the nearest channel between tiles (the last two columns share the
  third), in place of the die edge under the column. The global router does
  not take a net straight over a tile, where M7 alone is free: from pins
  under the column, on M4 and M5 and also on M7 in a trial, it ran each scan
  input along the die edge and up a channel on M2 to M4, 180 to 230 um, and
  the port buffers' inputs slewed up to 489 ps. From the channel's foot each
  scan input climbs its channel in 5 to 7 guide boxes, and no port buffer
  is over the slew limit at global route or at sign-off.
- **Operand bus.** repair_design found the operand bus nets over the slew
  limit and left 42 of them (43 in the final build) unbuffered: 72 fF of
  wire from the spine's centre to all eight tiles, 340 ps at the driver and
  566 ps at the far tiles. Each such net now gets a BUFx6f under each tile column on the
  spine's centre line (``flow/dvs_top/operand_bus.tcl``). On the placed top
  the slew violators fell from 46 to 13, and the far tile's operand arrived
  at 238.6 ps instead of 336.4 ps.
- **Port registers.** After the tree, a register on a port path more than
  20 ps before the mean clock arrival of the port registers goes behind a
  BUFx4 of its leaf net, and one more than 20 ps after it comes off the delay
  buffer that put it there, for up to three rounds
  (``flow/dvs_top/port_balance.tcl``). The second pass had
  ``u_sorter.pair_valid`` 77 ps early at sign-off. In the final build the
  step took the sequencer's ``cand_flag`` and ``orbit_flag`` off the spine
  step's buffer (44.8 ps late) and inserted six buffers in two rounds; the
  port registers' estimated arrivals went from 583.2 to 683.3 ps to 622.2 to
  655.2 ps about a mean of 638.8 ps.
- **Far clock pins.** A flop whose clock pin lies more than 60 um from its
  driver gets a buffer of its own at the flop. The tree builder's long-wire
  repair had left ``u_ingress.cfg_fault`` 117 um from its driver (87.6 ps of
  clock slew at TT).
- **Margins.** The repair on the routed database uses 20% slew margin and a
  20 ps setup margin at the top (10% and 0 ps at the tile, as before). The
  top's earlier stages repair setup with 15 ps and hold with 12 ps of margin
  (5 and 8 before): sign-off read the second pass's worst path 19 ps slower
  than the flow, and flat timing found hold 2.1 ps short at FF.
- **Repair after routing.** The top runs the repair stage twice, then a
  stage of its own (``flow/scripts/eco_vt.tcl``) that swaps the cells of
  paths within 20 ps of setup, and the drivers of slewing nets, to SLVT,
  and the LVT cells of hold-violating paths that lie on no such setup path
  to RVT, all without routing. A repair whose routing worsens setup or hold
  by more than 2 ps is now kept where the two misses together shrink and
  slew violations do not grow (``runs/make-signoff.rst`` shows the case that
  called for it).

Stages
------

==================  =======================  ==========================================
Stage               Run time, threads        Result
==================  =======================  ==========================================
floorplan to        5 min, 4                 43 operand nets buffered (172 BUFx6f);
placement                                    setup -33.4 (ideal clocks)
clock tree          3 min, 4                 2 far clock pins buffered; port balance
                                             6 buffers, 2 flops taken off; setup
                                             +12.3, hold +13.4, +8.6 at FF; 3,238
                                             hold buffers
global route        10 min, 4                resistance-aware, no overflow,
                                             373,368 um; setup -35.5, hold -5.1 at
                                             FF; no repair
detailed route      38 min, 6                0 violations after 7 passes,
                                             321,822 um, 283,959 vias
repair, round 1     41 min, 6                extracted before: setup -65.4
                                             (``u_tile_0/op_data[5]``, a BUFx3 that
                                             placement put on four tiles, 106 fF),
                                             hold -1.7 at FF, 70 slew pins; 86 slew
                                             and 254 hold buffers, 6 VT swaps; after
                                             rerouting: setup -18.2, hold -1.0, 15
                                             slew pins (kept)
repair, round 2     40 min, 6                rerouted: setup -28.6, hold +9.0, 16
                                             slew pins; dropped, round 1 kept
SLVT and RVT        2 min, 6                 60 cells to SLVT, 2 to RVT: setup
swaps                                        +24.6, hold +3.7 at FF, 10 slew pins
fill, extraction    2 min, 6                 setup +24.6, hold +6.3 (SS) and +3.7
                                             (FF), flow extraction
==================  =======================  ==========================================

The clock tree and global route stages ran twice in this build: the first
time the port balance step found the two sequencer flags 44.8 ps late and had
no way to bring them back, and the step was extended to take such flops off
their delay buffer. A trial that buffered the whole operand bus before
``repair_design`` (131 nets, after removing the buffers that timing-driven
placement had put on them) read setup -117.7 ps at global route against
-35.5 ps, and was not taken; its cause was not analyzed.

.. image:: img/dvs_top_routed.png

The picture shows the pin groups on the south edge: the tiles' scan chains at
the foot of the three channels, and readout, status and the top's own chains
under the east head.

An earlier build of this pass put the scan pins on M7 under the tile columns.
Its global route still ran the scan inputs around the tiles (``scan_in[8]``
in 121 guide boxes from x 146 um, M7 only at the pin, 443 ps at its port
buffer's input), and it was stopped in its repair stage.

Top sign-off
------------

The first whole run on this top (``signoff run signoff/dvs_top.toml -j 6``,
before the SLVT and RVT stage) passed 25 checks and ended SIGNOFF FAIL: setup
-42.2 ps (``cand_valid`` into ``u_sequencer.window_zero``, through a BUFx2
wire buffer that drove 36.7 fF with 242 ps of slew), hold -1.0 ps at FF into
an SRAM's write data, 15 slew pins, and ``levels``, since the tile's sign-off
report predated a comment change in ``rtl/dvs_pair_sched.sv``. Clock skew,
port skew and clock slew had passed. The tile's run was repeated (below). On
the final database, a first run was stopped once its slack and clocks checks
had passed, to remove their pending rows, under which nothing failed any
more. The next run started while the tile's run had emptied its folder: it read no tile report, so ``levels`` failed and the
tiles' power was left out (41.3 mW in all), while every other check gave the
figures below. The third run (``signoff run signoff/dvs_top.toml -j 8 --record``, 34
minutes, 28 of them DRC), with the tile's report in place, is the one
recorded in ``runs/signoff.csv``:

==========================  ====================================================
Check or figure             Top sign-off run (``build/signoff/dvs_top``)
==========================  ====================================================
verdict                     SIGNOFF OPEN: 27 checks pass; lvs (the ``tool:``
                            row) and electrical are open under their pending rows
setup WNS, SS func          +16.6 ps (``cand_orbit`` into ``u_sequencer.bx[4]``);
                            shift +5,486 ps
hold WNS, FF                +3.7 ps (met in every mode and corner)
clocks                      port skew 34.2 ps at SS and 20.8 ps at TT against
                            44.55 ps (0 of 419 port registers over); clock slew
                            39.7 ps at TT; register skew 159.2 ps
electrical                  10 slew pins at SS (4 at TT and FF, worst 637.5 ps
                            at ``_22087_/A2``), none over the capacitance limit
lvs                         wells: 1,040 n-wells reported untapped, all inside
                            the tiles (the ``tool:`` row); opens, shorts and
                            ports pass
power, IR                   108.8 mW over the sustained traffic (89.4 mW in the
                            tiles and SRAMs); static drop 10.2 mV, 1.46%
DRC                         0 violations (282,198 markers in the stock rules)
coverage, mutants           100% lines and branches; 29 of 30, 20 of 20
die, wire                   84,601 um2; 318,521 um, 288,108 vias
==========================  ====================================================

The ``clocks`` and ``slack`` rows were removed from the pending list, since
nothing fails under them.

The tile's whole run was repeated on the unchanged tile, to bring its report
up to date with the RTL text: **SIGNOFF PASS**, 27 checks (lock among them), with the same figures as the second pass.

Own checks
----------

All ran on the final databases and netlists of this pass (``make -k
check-flat check-scan check-wells check-gating check-floorplan check-shares
check-reset``), beside the top's sign-off run.

==================  ==========================================================
Check               Result
==================  ==========================================================
scan shift          36 of 36 chains pass (tile 4 of 4 in 55 s, top with the
                    tiles 36 of 36 in 834 s, Icarus)
reset               every one of the 6 outputs known from R-5 (Icarus)
flat timing, func   setup -127.8 ps at SS on 14 endpoints (TNS -570.0 ps;
                    operand bus into the tiles, below), met at FF by 161.4 ps;
                    hold +4.6 ps at SS and +2.2 ps at FF
flat timing, shift  setup met by 3.9 ns, hold as in func
clock               insertion 563.7 to 733.1 ps at SS, skew 169.3 ps; top mean
                    639.2 ps, tile means 588.7 to 636.6 ps
gated cycles        70.8% of the block's flop cycles gated off on the
                    sustained workload, 28.8% clocked
shares              94.3% of 34,879 flops behind global-enable gates; SLVT
                    0.1% of the tile's placed cells and 0.0% of the top's
                    (0.3% of the top's final cells, after the swaps)
floorplan           pass; channels 7.83 um, tile utilization 62.3%
well taps           tile 130 of 130 n-well pieces, top 1,449 of 1,449
==================  ==========================================================

Flat timing and the views
-------------------------

Flat timing misses setup by 127.8 ps where the top's own timing, and the
sign-off run, read the same path met. ``u_spine.op_data[5]`` reaches tiles 0,
1, 4 and 5 through one buffer that the placement stage's repair put there
(a BUFx5 in SLVT after the repairs); after routing it drives 99.7 fF, and
the slew at the tile pins is 1.08 ns at SS. In flat timing the wire and the
tile's first buffer behind the pin take 536 ps. The tile's
Liberty views give each input a scalar setup time (-85.9 ps for
``op_data[5]``) and no slew limit, so neither the top's repair nor the
sign-off run's timing and electrical checks see it; the top reads +38.0 ps
there. The next pass needs slew limits on the views' inputs, or a design-wide
``set_max_transition`` in the top's SDC, so that repair buffers these nets,
and the whole operand bus buffered before repair (the trial above).

Weaknesses
----------

- Flat timing misses setup by 127.8 ps on 14 endpoints into the tiles
  (above); the top is not timing-clean as a whole, whatever its sign-off run
  reads on the views.
- Ten pins stay over the slew limit: long two-pin nets in the spine driven by
  XNOR2x2 gates (up to 637.5 ps), a BUFx5 net with a 73 um branch, and the
  BUFx2 fan-out tree of ``scan_en``. Neither repair round nor the swaps
  cleared them.
- The top's stages of this pass ran with 4 threads (floorplan to global
  route) and 6 (detailed routing on), the make default being 8. A rebuild of
  the second pass with other thread counts changed its repair stage's result
  (``runs/make-signoff.rst``); whether this pass's top rebuilds to the same
  database with 8 threads was not tried.
- The second repair round rerouted every signal net for 40 minutes and was
  dropped; the setup and hold gains came from the swaps, which need no
  routing.
- The setup swap stage takes every cell on paths within 20 ps, 60 cells here;
  SLVT stays at 0.3% of the top's cells, far under the 28% cap, but leakage
  was not compared.
- Several stage outputs were given new times (``make -t``) after
  script changes that did not change them in effect: the tile's stages after
  the repair stage's options and judgement rule changed, and the top's
  repair rounds after the judgement rule changed. The reasoning is in the
  commit messages.
- The mutant survivors of the second pass stand, each with an argument and no
  proof (``runs/second-pass.rst``).
