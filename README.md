# Petrolia-DVS

Petrolia-DVS is the displaced-dimuon vertex selector of a Level-1 global muon
trigger. In every 25 ns bunch crossing it takes 16 muon candidates, turns each
into a track line, intersects all 120 pairs, applies vertex-radius and
pointing cuts and sends the four best pairs to the global trigger. A ring
buffer keeps every crossing's result for readout on a Level-1 accept. The
block runs at 1.122 GHz (891 ps) on ASAP7 as eight identical hardened tiles
(`dvs_tile`) under a top level (`dvs_top`) with five SRAMs.

![Routed top, eleventh pass](runs/img/dvs_top_routed_eleventh.png)

The tile is signed off: its whole `signoff run` ends SIGNOFF PASS at 1.122
GHz (setup +17.3 ps at SS, hold +3.4 ps at FF). The top is **not signed
off**. Its latest build, the eleventh pass (commit `621b2cf`), ends its
whole run SIGNOFF OPEN, the record among the passing checks (setup +20.5 ps
at SS, hold +5.9 ps at SS and +10.1 ps at FF, port skew 30.9 ps against
44.55, clock skew 140.3 ps, no slew pin, IR 1.48%), with only the n-well
item of LVS open (`runs/eleventh-pass.rst`). That item is a fault of the
sign-off command, which counts only the top database's taps and not those
inside the tiles' layouts. The project's own `make check-wells` stands in
for it, and `runs/wells.rst` shows what rules out a cause in the project.
Flat timing of the whole hierarchy (`make check-flat`) passes on the
eleventh pass in every mode and corner: setup +17.3 ps at SS (the tile's
own worst path), hold +5.9 ps at SS (the top's own worst path, as in its
sign-off run) and +3.4 ps at FF (the tile's own).

Each tile's clock pin is driven from a buffer beside it
(`runs/eighth-pass.rst`), the tile views are written at the clock transition
that those buffers give at the tiles' pins (`runs/ninth-pass.rst`), and flat
slack lies above the views' slack at every tile pin in every boundary group.
The tenth pass holds the top to 5 ps of hold slack after routing: the stage
that swaps threshold voltages on the routed database also slows to RVT the
cells of every path under that target (`runs/tenth-pass.rst`). The eleventh
pass's clock tree stage estimates clock wires as M6, where the router lays
the tree's long wires, and balances the port registers against the mean of
all the top's registers, as sign-off does; port skew falls from 39.4 to
30.9 ps and clock skew from 181.5 to 140.3 ps, for 2.0 ps of setup and
1.9 ps of hold at SS. A clean clone's `make -j3 signoff` of the eleventh
pass repeated the recorded top byte for byte, the tile's DEF, netlist,
views and GDS too: the tile SIGNOFF PASS and the top SIGNOFF OPEN on the
wells row alone, both record checks 18 of 18, flat timing and every project
check passing (`runs/make-signoff.rst`, *Eleventh pass*). On a replaced
machine, with no earlier build left, another clean clone's run gave both
levels' recorded figures again in 2 h 28 min (*Eleventh pass on a new
machine*). A clean clone of commit `2d478a0`, which adds the hand-off views
fix below, repeated both levels' final DEF and netlist and the top's
database byte for byte, with the 3 ps rule on the top's arcs passing
(*Eleventh pass with the views fix*).

Open items are listed in `signoff/pending`. The RTL is frozen (commit
`e954271`, see the specification's *Tile outline*). Four changes after
freeze each give their reason in their commit message. Two in the tile
copied the pair scheduler's select registers (the specification's *Tile
outline*) and made that code readable to Icarus. Two at the top held the
SRAMs' write enables off in scan shift and tied the operand line's unread
index field (the design review, *Review of the second pass*).

## Release 1.0

Release 1.0 is the fourth pass. Its figures come from the build of commit
`ae8fdea`, recorded in commit `3e31076` (`runs/fourth-pass.rst`). The tile
is signed off: `signoff run --release` ends SIGNOFF PASS. The top is not
signed off: its `--release` run passes 29 checks, its record among them, and
fails on the wells item of LVS alone, which the sign-off command cannot
judge through the tiles' layouts and which `make check-wells` stands in for
(`runs/release.rst`, `runs/wells.rst`). The hand-off views of both levels
are built by `make views` and described in `doc/integration.rst`. A
`make -j3 signoff` from a clean clone of `ae8fdea` rebuilt both levels to
the same netlists and DEFs byte for byte and ended with the tile SIGNOFF
PASS and the top SIGNOFF OPEN (only the wells row), both record checks
passing; it was killed once by the kernel in the top's repair stage and
resumed, and took about 4 h 36 min (`runs/make-signoff.rst`).

A second `make -j3 signoff` from a clean clone of the same flow (`58ba2a9`)
ran in one piece in 3 h 48 min. It repeated the tile and its SIGNOFF PASS,
and the top's placement byte for byte, but not the top's clock tree stage,
whose mirroring pass differs from run to run; its top ended SIGNOFF FAIL on
one hold path at FF (-0.84 ps), and its flat timing read hold -1.2 ps
(`runs/make-signoff.rst`). Release 1.0's top figures therefore rest on a
build that one clean run repeated and one did not. The Liberty models of
the release read hold at a parent's registers up to 37.4 ps better than the
block's own paths, read at the first point of their load tables. Those
models, like every pass's up to the eleventh's first records, were written
after a timing report in the same session and keep the constraints' 5 fF
port load in each arc, 5.6 to 15.9 ps above the block's paths on the
eleventh pass. Written before any report, the eleventh pass's models lie
within 1.7 ps of its paths and read hold up to 30.6 ps better under 0.95
(`runs/view-arcs.rst`, *Why the top's arcs lay above its paths*).
`doc/integration.rst` (*Known limits*) gives the derates that cover the
eleventh pass's models written first, 0.913 early and 1.064 late.

## Targets and results

Figures name the run that made them; the records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock period, tile | 891 ps | setup +17.3 ps at SS, hold +3.4 ps at FF, extracted | tile sign-off run, SIGNOFF PASS (`runs/second-pass.rst`) |
| Clock period, top | 891 ps | setup +20.5 ps at SS, hold +5.9 ps at SS (+8.4 at TT, +10.1 at FF), every mode and corner; port skew 30.9 ps (limit 44.55) | top sign-off run of the eleventh pass and its clean rebuild, SIGNOFF OPEN (`runs/eleventh-pass.rst`, `runs/make-signoff.rst`) |
| Flat timing, whole hierarchy | no violation | met in both modes at SS and FF: setup +17.3 ps at SS (the tile's own worst path), hold +5.9 ps at SS (the top's own) and +3.4 ps at FF (the tile's own); clock at the top's registers 569.4 to 721.6 ps at SS (152.3 ps) | `make check-flat` on the eleventh pass and its clean rebuild, port budgets from the top's own register (`runs/tenth-pass.rst`, *Trial of both fixes*; `runs/eleventh-pass.rst`) |
| Latency | at most 56 cycles | 49 cycles | testbench workload run |
| Throughput | 1.0 crossings a window | 1.0 | testbench workload run |
| Tile size | 26,000 cells planned, corrected to 35,000 | 33,941 cells at QW 12 | tile synthesis (`runs/second-pass.rst`) |
| Top's own logic | about 16,000 cells | 19,492 cells | top synthesis (`runs/fourth-pass.rst`) |
| Tile outline | fixed at 7,719.0 to 7,720.0 um2 of die | core 104.922 x 69.930 um, die 107.082 x 72.090 um (7,719.5 um2); 66.6% utilization after routing, the sign-off run's figure (4,859 um2 of cells in a 7,337.2 um2 core) | tile sign-off run |
| Channels between tiles | at most 10 um | 7.83 um | placed top, `make check-floorplan` |
| SLVT share | at most 28% of cells | 0.1% of the tile's cells, 0.4% of the top's after the swap stage | `make check-shares`; the top's cell counts after the swap stage of the ninth and tenth passes (`runs/ninth-pass.rst`, `runs/tenth-pass.rst`) |
| Clock gating | at least 85% of flops see no clock edge while the global enable is low | 91.1% (31,759 of 34,857) over the workload's 502 enable-low cycles; 94.3% behind global-enable gates in the netlists; 70.6% of flop cycles gated off (activity) | `make check-gating`, `make check-shares` on the fourth to sixth and the eighth to eleventh pass (`runs/fourth-pass.rst`, `runs/ninth-pass.rst`, `runs/make-signoff.rst`; the measure in `runs/clock-gating.rst`, whose figures are an earlier netlist's) |
| Static IR drop | 3% a rail (0.5% tile, 2.5% top) | tile 0.09% at 8.44 mW, top 1.48% at 109.05 mW | tile sign-off run, top sign-off run of the eleventh pass (`runs/eleventh-pass.rst`) |
| Scan shift | every chain | 36 of 36 chains on the final netlists, the five SRAMs unchanged after the shift | `make check-scan` on the eleventh pass |
| Outputs known after reset | no unknown | the six functional outputs known from R-5 (the test output `scan_out` is not checked) | `make check-reset` |
| Well taps | every n-well piece | every piece of both final layouts tapped through the tiles' own layouts; the merged tile matches its own layout | `make check-wells` on the fourth to sixth and the eighth to eleventh pass (`runs/wells.rst`, `runs/make-signoff.rst`) |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 100%; tile 29 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | tile and top sign-off runs; survivors in the design review |

## Using the repository

You need the tools of this machine's EDA install: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang frontend,
Verilator, Icarus Verilog, OpenSTA (`sta`), Python 3, and the `signoff` command, which is the project's
sign-off tool. Point `build/` at a scratch folder if you like; everything
under it is generated.

| Command | What it does |
| --- | --- |
| `make test` | the continuous-integration checks (the test command), `make check-cases` among them |
| `make check-cases` | every comparison script's case file in `tests/cases` (small and broken inputs, each with its expected verdict) |
| `make bench` | `signoff run` of the testbench at the top level |
| `make tile-place` | tile synthesis, floorplan, scan, power grid and placement |
| `make tile-cts`, `make tile-route`, `make tile-eco`, `make tile-final` | the tile's clock tree, routing, repair on the routed database, fill, extraction, netlist and GDS |
| `make top-views` | the tile's LEF and one Liberty view a corner from the routed tile; each view's setup and hold are tabulated against the input transition, five sessions a corner, with the tile's derates added |
| `make top-place` | the same as `tile-place` for the top level, with the tile as a macro |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make check-shares` | SLVT share and the share of flops behind global-enable clock gates |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | the same for the top, with the tiles and SRAMs as macros; at the top the repair on the routed database runs twice, then swaps the cells of near-critical paths to SLVT, and those of paths under 5 ps of hold slack to RVT, without routing |
| `make check-scan` | scan shift through every chain of both final netlists, with the SRAMs read back after the shift, and the SRAM wrappers' RTL through a shift (Icarus) |
| `make check-reset` | four-state simulation of the RTL through reset (Icarus) |
| `make check-flat` | flat timing of the whole hierarchy in `sta`, both modes and corners, with clock insertion and skew; the port budgets count from the register that the top's own timing takes (`tools/port_reference.tcl`), and any violation fails the check |
| `make check-boundary` | the ten worst tile boundary paths in the top's timing on the tile views and in flat timing, side by side, both with the top's own port reference (a report, with no pass or fail) |
| `make check-view-arcs` | the tile views' clock-to-output arcs, read at the load plus the pin's capacitance as timing reads them, under the top's derates against the tile's own earliest and latest paths, at every corner (fails on the release build), and the clock transition the views are written at against the mean at the tiles' clock pins in the top's final layout, within 5 ps (failed on the eighth pass, passes on the ninth to eleventh; `runs/view-arcs.rst`) |
| `make check-gating` | the share of flops whose clock sees no edge while the global enable is low on the sustained workload (the clock-gating target), and the flop cycles gated off |
| `make check-wells` | every n-well piece of both final layouts reaches a tap, through the tiles' own layouts at the top; the tile cell inside the top's GDS matches the tile's own layout and every row is filled |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty a corner, netlists, SPEF, SDC a mode) in `build/*/handoff`, their check, and `make report-handoff-arcs`, the cell derates a parent needs on the top's Liberty models, which fails when an arc lies more than 3 ps from the top's own latest path without derates |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command on each, the project's own checks and the hand-off views (outside CI). Every stage runs on 8 threads, fixed in the Makefile, so that a rebuild repeats the recorded figures. The clean clones' runs, the one with the hand-off views fix the last, are recorded in `runs/make-signoff.rst` |

`.ci/run` installs what it needs and calls `make -j3 test`. From a clean
clone with an empty HOME its recent runs took 515 to 677 s, and 989 s while a
top build shared the cores (`runs/ci.rst`).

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
