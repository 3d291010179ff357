# Petrolia-DVS

Petrolia-DVS is the displaced-dimuon vertex selector of a Level-1 global muon
trigger. In every 25 ns bunch crossing it takes 16 muon candidates, turns each
into a track line, intersects all 120 pairs, applies vertex-radius and
pointing cuts and sends the four best pairs to the global trigger. A ring
buffer keeps every crossing's result for readout on a Level-1 accept. The
block runs at 1.122 GHz (891 ps) on ASAP7 as eight identical hardened tiles
(`dvs_tile`) under a top level (`dvs_top`) with five SRAMs.

![Routed top](runs/img/dvs_top_routed.png)

The design is **not signed off**. The RTL is frozen (commit `e954271`, see
the specification's *Tile outline*). Both levels are routed, extracted and
streamed to GDS. The tile's whole sign-off run ends OPEN: 24 checks pass, and
setup (-59.9 ps) and slew stay open on the pair scheduler's select fanout
(`runs/tile-signoff.rst`). The top's whole run passes DRC, gatesim, equiv and
14 more checks; setup (-34.1 ps), hold (-44.9 ps on scan links), slew, port
skew, an n-well tap finding and the tile abstract it was placed with stay
open (`runs/top-backend.rst`). Open items are listed in `signoff/pending`.

## Targets and results

Figures name the run that made them; the records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock period, tile | 891 ps | setup -59.9 ps at SS, extracted (29 endpoints on one select fanout); hold -0.3 ps at FF | tile sign-off run (`runs/tile-signoff.rst`) |
| Clock period, top | 891 ps | setup -34.1 ps at SS, hold -44.9 ps at FF, extracted | top sign-off run (`runs/top-backend.rst`) |
| Flat timing, whole hierarchy | no violation | setup -60.0 ps at SS, hold -45.2 ps at FF; clock skew 181 ps over 572 to 753 ps of insertion | `make check-flat` on the final netlists |
| Latency | at most 56 cycles | 49 cycles | testbench workload run |
| Throughput | 1.0 crossings a window | 1.0 | testbench workload run |
| Tile size | 26,000 cells planned, corrected to 35,000 | 34,503 cells at QW 12 | tile synthesis (`runs/cell-count.rst`) |
| Top's own logic | about 16,000 cells | 19,405 cells | top synthesis (`runs/top-place.rst`) |
| Tile outline | 62% utilization at freeze | core 105.732 x 70.470 um, die 107.892 x 72.630 um; 66.4% used after routing | tile sign-off run |
| Channels between tiles | at most 10 um | 7.88 um | placed top, `make check-floorplan` |
| SLVT share | at most 28% of cells | 0.4% of the tile's cells, 0.1% of the top's | `check_shares.tcl` on the final databases |
| Flops behind global-enable gates | at least 85% | 94.2% of 34,431 flops (netlist); 71.6% of flop cycles gated off on the workload | `make check-shares`, `make check-gating` on the final netlists |
| Static IR drop | 3% a rail (0.5% tile, 2.5% top) | tile 0.09% at 8.37 mW, top 1.34% at 107.7 mW | tile sign-off run, top power and IR run (`runs/top-backend.rst`) |
| Scan shift | every chain | 36 of 36 chains pass on the final netlists | `make check-scan` |
| Outputs known after reset | no unknown | all six outputs known from R-5 | `make check-reset` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 100%; 29 of 30 and 20 of 20 (top), 28 of 30 and 19 of 20 (tile) | `signoff run --only coverage,mutants`, tile sign-off run |

## Using the repository

You need the tools of this machine's EDA install: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang frontend,
Verilator, Icarus Verilog, OpenSTA (`sta`), Python 3, and the `signoff` command, which is the project's
sign-off tool. Point `build/` at a scratch folder if you like; everything
under it is generated.

| Command | What it does |
| --- | --- |
| `make test` | the continuous-integration checks (the test command) |
| `make bench` | `signoff run` of the testbench at the top level |
| `make tile-place` | tile synthesis, floorplan, scan, power grid and placement |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's clock tree, routing, fill, extraction, netlist and GDS |
| `make top-views` | the tile's LEF and one Liberty view a corner, each in its own session, from the routed tile |
| `make top-place` | the same as `tile-place` for the top level, with the tile as a macro |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make check-shares` | SLVT share and the share of flops behind global-enable clock gates |
| `make top-cts`, `make top-route`, `make top-final` | the same for the top, with the tiles and SRAMs as macros |
| `make check-scan` | scan shift through every chain of both final netlists (Icarus) |
| `make check-reset` | four-state simulation of the RTL through reset (Icarus) |
| `make check-flat` | flat timing of the whole hierarchy in `sta`, both modes and corners, with clock insertion and skew |
| `make check-gating` | flop cycles gated off on the sustained workload |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command on each, and the project's own checks (outside CI). It has not been timed end to end; its stages took about six hours in this session's runs, two of them in the tile's detailed routing |

`.ci/run` installs what it needs and calls `make -j3 test`. From a clean
clone with an empty HOME it took 17 to 20 minutes on this machine while other
flow runs shared its cores.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/` | the reference model used by the testbench |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | the runs table, run records and layout pictures |
| `tools/` | the pair schedule generator and the project's own checks |
| `tests/` | the reset check's testbench and the SRAM models it uses |
