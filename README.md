# Petrolia-DVS

Petrolia-DVS is the displaced-dimuon vertex selector of a Level-1 global muon
trigger. In every 25 ns bunch crossing it takes 16 muon candidates, turns each
into a track line, intersects all 120 pairs, applies vertex-radius and
pointing cuts and sends the four best pairs to the global trigger. A ring
buffer keeps every crossing's result for readout on a Level-1 accept. The
block runs at 1.122 GHz (891 ps) on ASAP7 as eight identical hardened tiles
(`dvs_tile`) under a top level (`dvs_top`) with five SRAMs.

![Routed top](runs/img/dvs_top_routed.png)

The tile is signed off: its whole `signoff run` ends SIGNOFF PASS at
1.122 GHz (setup +17.3 ps at SS, hold +3.4 ps at FF). The top is **not
signed off**: in its third pass it meets timing at every corner in the
sign-off run (setup +16.6 ps at SS, hold +3.7 ps at FF, port skew and clock
slew within their limits), and its whole run ends SIGNOFF OPEN, 27 checks
passing, with 10 pins over the slew limit and the n-well item of LVS open
(`runs/third-pass.rst`). The n-well item is a fault of the sign-off command,
which does not see the taps inside the tiles' layouts, so the project's own
`make check-wells` stands in for it. Flat timing of the whole hierarchy
disagrees with the sign-off run's timing on the tile views: one operand bus
net reaches four tiles through a single buffer with 1.08 ns of slew at the
tile pins, and flat timing misses setup by 127.8 ps there. Open items are
listed in `signoff/pending`. The RTL is frozen (commit `e954271`, see the
specification's *Tile outline*); two changes after freeze, each with its
reason in its commit message, copied the pair scheduler's select registers
and made that code readable to Icarus.

## Targets and results

Figures name the run that made them; the records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock period, tile | 891 ps | setup +17.3 ps at SS, hold +3.4 ps at FF, extracted | tile sign-off run, SIGNOFF PASS (`runs/second-pass.rst`) |
| Clock period, top | 891 ps | setup +16.6 ps at SS (`cand_orbit` into the sequencer), hold +3.7 ps at FF, every mode and corner | top sign-off run, SIGNOFF OPEN (`runs/third-pass.rst`) |
| Flat timing, whole hierarchy | no violation | setup -127.8 ps at SS (14 endpoints; the five worst are `op_data[5]` and `op_data[1]` into the tiles), hold +2.2 ps at FF; clock skew 169.3 ps over 563.7 to 733.1 ps of insertion | `make check-flat` on the third pass (`runs/third-pass.rst`) |
| Latency | at most 56 cycles | 49 cycles | testbench workload run |
| Throughput | 1.0 crossings a window | 1.0 | testbench workload run |
| Tile size | 26,000 cells planned, corrected to 35,000 | 33,941 cells at QW 12 | tile synthesis (`runs/second-pass.rst`) |
| Top's own logic | about 16,000 cells | 19,704 cells | top synthesis (`runs/second-pass.rst`) |
| Tile outline | 62% utilization of the frozen netlist | core 104.922 x 69.930 um, die 107.082 x 72.090 um; 66.6% used after routing | tile sign-off run |
| Channels between tiles | at most 10 um | 7.83 um | placed top, `make check-floorplan` |
| SLVT share | at most 28% of cells | 0.4% of the tile's cells, 0.3% of the top's (after the swap stage) | cell counts of the final databases (`runs/third-pass.rst`) |
| Flops behind global-enable gates | at least 85% | 94.3% of 34,879 flops (netlist); 70.8% of flop cycles gated off on the workload | `make check-shares`, `make check-gating` |
| Static IR drop | 3% a rail (0.5% tile, 2.5% top) | tile 0.09% at 8.44 mW, top 1.46% at 108.8 mW | tile and top sign-off runs (`runs/third-pass.rst`) |
| Scan shift | every chain | 36 of 36 chains pass on the final netlists | `make check-scan` on the third pass |
| Outputs known after reset | no unknown | all six outputs known from R-5 | `make check-reset` |
| Well taps | every n-well piece | tile 130 of 130, top 1,449 of 1,449 | `make check-wells` on the third pass |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 100%; tile 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | tile and top sign-off runs |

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
| `make tile-cts`, `make tile-route`, `make tile-eco`, `make tile-final` | the tile's clock tree, routing, repair on the routed database, fill, extraction, netlist and GDS |
| `make top-views` | the tile's LEF and one Liberty view a corner from the routed tile; each view's setup and hold are tabulated against the input transition, five sessions a corner, with the tile's derates added |
| `make top-place` | the same as `tile-place` for the top level, with the tile as a macro |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make check-shares` | SLVT share and the share of flops behind global-enable clock gates |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | the same for the top, with the tiles and SRAMs as macros; at the top the repair on the routed database runs twice, then swaps the cells of near-critical paths to SLVT (and of hold-violating ones to RVT) without routing |
| `make check-scan` | scan shift through every chain of both final netlists, with the SRAMs read back after the shift, and the SRAM wrappers' RTL through a shift (Icarus) |
| `make check-reset` | four-state simulation of the RTL through reset (Icarus) |
| `make check-flat` | flat timing of the whole hierarchy in `sta`, both modes and corners, with clock insertion and skew |
| `make check-boundary` | the ten worst tile boundary paths in the top's timing on the tile views and in flat timing, side by side |
| `make check-gating` | the share of flops whose clock sees no edge while the global enable is low on the sustained workload (the clock-gating target), and the flop cycles gated off |
| `make check-wells` | every n-well piece of both final layouts reaches a tap, through the tiles' own layouts at the top; the tile cell inside the top's GDS matches the tile's own layout and every row is filled |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty a corner, netlists, SPEF, SDC a mode) in `build/*/handoff`, and their check |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command on each, and the project's own checks (outside CI). From a clean clone of the second pass (`4f094da`) `make -j3 signoff` took 3 hours 35 minutes; the tile's run passed and the top's failed its record check, because its repair stage came out differently (`runs/make-signoff.rst`) |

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
