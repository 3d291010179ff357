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
1.122 GHz (setup +17.3 ps at SS, hold +3.4 ps at FF, `runs/second-pass.rst`).
The top is **not signed off**; its state is in `runs/second-pass.rst`, and
its open items are listed in `signoff/pending`. The RTL is frozen (commit
`e954271`, see the specification's *Tile outline*); two changes after
freeze, each with its reason in its commit message, copied the pair
scheduler's select registers and made that code readable to Icarus.

## Targets and results

Figures name the run that made them; the records are in `runs/`.

TOP_TABLE_PLACEHOLDER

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
| `make top-views` | the tile's LEF and one Liberty view a corner, each in its own session, from the routed tile |
| `make top-place` | the same as `tile-place` for the top level, with the tile as a macro |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make check-shares` | SLVT share and the share of flops behind global-enable clock gates |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | the same for the top, with the tiles and SRAMs as macros |
| `make check-scan` | scan shift through every chain of both final netlists (Icarus) |
| `make check-reset` | four-state simulation of the RTL through reset (Icarus) |
| `make check-flat` | flat timing of the whole hierarchy in `sta`, both modes and corners, with clock insertion and skew |
| `make check-gating` | flop cycles gated off on the sustained workload |
| `make check-wells` | every n-well piece of both final layouts reaches a tap, through the tiles' own layouts at the top |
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
