# Petrolia-DVS

Petrolia-DVS is the displaced-dimuon vertex selector of a Level-1 global muon
trigger. In every 25 ns bunch crossing it takes 16 muon candidates, turns each
into a track line, intersects all 120 pairs, applies vertex-radius and
pointing cuts and sends the four best pairs to the global trigger. A ring
buffer keeps every crossing's result for readout on a Level-1 accept. The
block runs at 1.122 GHz (891 ps) on ASAP7 as eight identical hardened tiles
(`dvs_tile`) under a top level (`dvs_top`) with five SRAMs.

![Routed top, releases 1.1 to 1.4](runs/img/dvs_top_routed_1_1.png)

Release 1.4 is the current release. Its testbench has two more edge cases,
pairs whose `|cross|` lies exactly one over the pointing limit, so that a
limit stage that rounds high now fails the bench at the top's ports
(`runs/pointing-limit.rst`). The block and its flow are those of release
1.2, which holds the SLVT share of both final layouts, and of the whole
block, to the specification's 28% cap (`make check-slvt`), and a clean run
of release 1.4 repeats release 1.2's recorded tile figures. Release 1.3
corrected the specification and the interface description in six places.
Release 1.2 builds its layouts with the flow of release 1.1, spare cells
included (the specification, *Spare cells*; `runs/spare-cells.rst`). The tile is signed
off: its whole `signoff run` ends SIGNOFF PASS at 1.122 GHz (setup +13.6 ps
at SS, hold +4.4 ps at FF). The top is **not signed off**. Its whole run
ends SIGNOFF OPEN on the n-well item of LVS alone (setup +22.9 ps at SS,
hold +8.5 ps at SS and +8.7 ps at FF, port skew 29.0 ps against 44.55, IR
1.46%). The SRAMs have a typical Liberty view only, so the slack of SRAM
paths at SS and FF, the power and the drop are estimates (the integration
notes, *Known limits*). The open item is a fault of the sign-off command,
which counts only the top database's taps and not those inside the tiles'
layouts. The
project's own `make check-wells` stands in for it, and `runs/wells.rst`
shows what rules out a cause in the project. Flat timing of the whole
hierarchy (`make check-flat`) passes in every mode and corner: setup
+13.6 ps at SS (the tile's own worst path), hold +8.5 ps at SS (the top's
own) and +4.4 ps at FF (the tile's own).

Open items are listed in `signoff/pending`. The RTL is frozen (commit
`e954271`, see the specification's *Tile outline*). Four changes after
freeze each give their reason in their commit message. Two in the tile
copied the pair scheduler's select registers (the specification's *Tile
outline*) and made that code readable to Icarus. Two at the top held the
SRAMs' write enables off in scan shift and tied the operand line's unread
index field (the design review, *Review of the second pass*).

## Releases

### Release 1.4

Release 1.4 is commit `0ac1837`. It changes the testbench alone (commit
`337cf62`) and adds the change's run record. The edges run's search also
finds two pairs on the pointing edge whose failing cut "point_limit one
below" leaves `|cross|` exactly one over the limit, once with the product's
fraction under one half and once at one half or over, and sends them like
the run's other edge cases. With the limit stage's rounding constant moved
from bit 11 of the scaled sum to bit 13, or to bit 12, all eleven runs of
the earlier testbench passed, and `test=edges` now fails on either
(`runs/pointing-limit.rst`). The RTL, the constraints and the flow are
unchanged.

Its clean run is a `make -j3 signoff SIGNOFF_ARGS=--record` in a fresh
clone of `0ac1837`, started at 15:26 UTC on 2026-12-24 from an empty build
folder (`runs/make-signoff.rst`, *Release 1.4*). Its tile part has ended:
the tile's `signoff run` gives SIGNOFF PASS (26 checks) with release 1.2's
recorded figures, the new edge cases passing in the bench and the gate-level
runs. The top's part had not ended when these records were written, since
this machine's detailed router is slower than the last one's, so the top's
sign-off, the project checks and the views of release 1.4 are not yet
recorded, and the top's figures below are release 1.2's.

`signoff run --release` on the tile of this build, from the project's
checkout at `0ac1837`, ends SIGNOFF PASS (28 checks, the lock and the record
among them; `runs/release.rst`, *Release 1.4*). The top's release run waits
for the top's final stage. `.ci/run` from a
fresh clone of `0ac1837` with an empty HOME passed in 1,217 s while the
flow build shared the cores (`runs/ci.rst`, *Release 1.4*).

Closed by 1.4: the bench now fails on a pointing limit that rounds one or
two too high. Open: the top's part of the clean run and the top's release
run, and the wells row, a `tool:` row of the pending list, with `make
check-wells` standing in. Two weak points are listed. The two new
cases test the limit's rounding at one product each, with `dot` of 12,875
and 5,520, so a fault that moves the limit by one only for large products
is caught only where another case happens to lie within one of its limit.
The eleven runs took 38.5 s together in that CI run, beside a flow build,
close to the 40 s that the sign-off command asks of a bench.

### Release 1.3

Release 1.3 is commit `42515af`, a change of documents alone. The
specification (*States*, *Windows in a processing orbit*, *Gap and
configuration windows* and the register table of *Configuration*) and the
interface description (*Candidate bus*, *Registers* and *Other cases*) now
say that a
configuration period goes on across the end of an orbit when `gap_start` is
0, a marker in the same cycle as a valid word included; that a `gap_start`
write which puts the next window outside the gap abandons the rest of its
packet, and how to send such a packet; that a marker in phase 0 of a window
that would be a configuration window is accepted; that an `orbit_length` of
0 acts as 1; and that every window of the configuration orbit is HELD, its
windows of the gap also being configuration windows. The block and its
testbench are unchanged, and the commit after it marks the figures of this
README that rest on the SRAMs' typical-only view as estimates. Between
`0a17819` and `42515af` only documents, run records and the wording of the
pending list's wells row changed, so release 1.2's clean run is this
release's build.

`signoff run --release` on release 1.2's build, from the project's checkout
at `42515af`, gives release 1.2's verdicts: SIGNOFF PASS at the tile (28
checks) and SIGNOFF FAIL at the top on the wells item alone, with 29 checks
passing (`runs/release.rst`, *Release 1.3*).

Closed by 1.3: the six places in the documents. Open: the wells row, a
`tool:` row of the pending list, with `make check-wells` standing in. One
new sentence in the interface description (*Other cases*, the write to
`gap_start` or `orbit_length`) holds only with the register table's "0 acts
as 1" applied: with both registers 0, window 0 is in the gap and is a
configuration window, although `gap_start` is not below `orbit_length`.

### Release 1.2

Release 1.2 is commit `0a17819`. It adds `make check-slvt` to `make
signoff`, which measures the SLVT share on the final database of each level
and of the whole block and fails above 28%. `make check-shares` keeps the
clock-gating share on the placed levels. The flow's stages are those of
release 1.1. Its figures come from a `make -j3 signoff
SIGNOFF_ARGS=--record` in a clean clone of `0a17819`, which ran in one piece
from an empty build folder in 3 h 37 min (`runs/make-signoff.rst`, *Release
1.2*). The tile ends SIGNOFF PASS (26 checks) and the top SIGNOFF OPEN on the
wells row alone (27 checks passing), with every project check passing, and
`make views` with its checks. The record that run wrote is release 1.1's
`runs/signoff.csv` byte for byte. A fresh checkout of `1b879f7` (release
1.1's records), built beside it with an empty build folder, gave the same
final DEFs and netlists at both levels, and its sign-off runs, which checked
the lock and the record, ended SIGNOFF PASS (28 checks) and SIGNOFF OPEN on
the wells row (29 passing). The final stage's picture of the routed top is
the same bytes as release 1.1's, shown above.

`signoff run --release` on this build, from the project's checkout at
`0a17819`, ends SIGNOFF PASS at the tile (28 checks, the lock and the record
among them) and SIGNOFF FAIL at the top on the wells item alone, with 29
checks passing, its record among them (`runs/release.rst`, *Release 1.2*).

Closed by 1.2: the SLVT share is measured on the layouts that are handed
off (tile 0.45%, top's own 0.42%, whole block 0.45%), and `make check-slvt`
failed on a tile copy one cell over the cap and passed one exactly at it.
Also closed: the uninterrupted `make signoff` from a clean clone that 1.1
lacked. Open: the wells row, a `tool:` row of the pending list, with `make
check-wells` standing in.

### Release 1.1

Release 1.1 is the flow of commit `1166729`: the spare cells in both
levels, the project checks' handling of them, `make check-spares`, the
supply labels of the hand-off GDS and the spine trees' branch buffers. Its
figures come from a `make -j3 signoff SIGNOFF_ARGS=--record` in a clean
clone, recorded in `runs/signoff.csv` by commit `6301566`. The run started
from `82a6b15` and stopped in the top's placement stage on a repair fault
that `1166729` fixes. It was then resumed twice in the same clone, once
after that fix and once after a stray signal had stopped make, and its
three pieces took 3 h 3 min of wall clock in all. The tile's stages ran
once, from an empty build folder (`runs/make-signoff.rst`, *Release 1.1*). The
tile ends SIGNOFF PASS (26 checks) and the top SIGNOFF OPEN on the wells row
alone (27 checks passing), with every project check passing, `make
check-spares` among them, and `make views` with its checks. A second clean
clone of `1166729`, stopped after its tile's final stage, gave the same
final tile DEF and netlist byte for byte.

`signoff run --release` on this build ends SIGNOFF PASS at the tile (28
checks, the lock and the record among them) and SIGNOFF FAIL at the top on
the wells item alone, with 29 checks passing, its record among them
(`runs/release.rst`, *Release 1.1*).

Closed by 1.1: 24 spare clusters of 17 cells in the tile (408 cells, 1.12%
of its standard cells, every logic cell within 19.0 um of each spare type)
and 15 at the top (255 cells, 0.96%, within 36.3 um), placed and protected
by the flow and held to their rules by `make check-spares`; a trial of a
metal-only fix on the routed tile, which the sign-off command's `frozen`
group passed with no cell added and 4 nets rerouted; and the supply labels
of both levels' hand-off GDS (`runs/spare-cells.rst`). Open: the wells row,
a `tool:` row of the pending list, with `make check-wells` standing in, and
an uninterrupted `make signoff` of `1166729` from a clean clone, since the
one above was resumed.

### Release 1.0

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
The derates that cover the eleventh pass's models written first are 0.913
early and 1.064 late (`runs/view-arcs.rst`).

## Targets and results

Figures name the run that made them; the records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock period, tile | 891 ps | setup +13.6 ps at SS, hold +4.4 ps at FF, extracted | tile sign-off run of 1.2, SIGNOFF PASS |
| Clock period, top | 891 ps | setup +22.9 ps at SS, hold +8.5 ps at SS (+9.5 at TT, +8.7 at FF), every mode and corner; port skew 29.0 ps (limit 44.55); the slack of SRAM paths at SS and FF is an estimate, since the SRAMs have a typical view only | top sign-off run of 1.2, SIGNOFF OPEN on the wells row alone |
| Flat timing, whole hierarchy | no violation | met in both modes at SS and FF: setup +13.6 ps at SS (the tile's own worst path), hold +8.5 ps at SS (the top's own) and +4.4 ps at FF (the tile's own); clock at the top's registers 539.4 to 711.4 ps at SS (172.0 ps); the slack of SRAM paths at SS and FF is an estimate, since the SRAMs have a typical view only | `make check-flat` on 1.2, port budgets from the top's own register |
| Latency | at most 56 cycles | 49 cycles | testbench workload run in the top sign-off run of 1.2 |
| Throughput | 1.0 crossings a window | 1.0 | testbench workload run in the top sign-off run of 1.2 |
| Tile size | 26,000 cells planned, corrected to 35,000 | 33,941 cells at QW 12 | tile synthesis of 1.2 |
| Top's own logic | about 16,000 cells | 19,492 cells | top synthesis of 1.2 |
| Tile outline | fixed at 7,719.0 to 7,720.0 um2 of die | core 104.922 x 69.930 um, die 107.082 x 72.090 um (7,719.5 um2); 67.1% utilization after routing, the sign-off run's figure (4,895.8 um2 of cells in a 7,337.2 um2 core) | tile sign-off run of 1.2 |
| Channels between tiles | at most 10 um | 7.83 um | placed top of 1.2, `make check-floorplan` |
| SLVT share | at most 28% of cells | final layouts: tile 163 of 36,280 cells (0.45%), top's own 111 of 26,464 (0.42%), whole block with eight tiles 1,415 of 316,704 (0.45%); fill, decap and tap cells not counted | `make check-slvt` in the clean run of 1.2 |
| Clock gating | at least 85% of flops see no clock edge while the global enable is low | 91.1% (31,759 of 34,857) over the workload's 502 enable-low cycles; 94.3% behind global-enable gates in the netlists | `make check-gating`, `make check-shares` on 1.2 (the measure in `runs/clock-gating.rst`) |
| Static IR drop | 3% a rail (0.5% tile, 2.5% top) | tile 0.09% at 8.43 mW, top 1.46% at 109.12 mW; the top's power and drop are estimates, since each SRAM is taken as 2.0 mW | tile and top sign-off runs of 1.2 |
| Scan shift | every chain | 36 of 36 chains on the final netlists, the five SRAMs unchanged after the shift | `make check-scan` on 1.2 |
| Outputs known after reset | no unknown | the six functional outputs known from R-5 (the test output `scan_out` is not checked) | `make check-reset` on 1.2 |
| Well taps | every n-well piece | every piece of both final layouts tapped through the tiles' own layouts; the merged tile matches its own layout | `make check-wells` on 1.2 (`runs/wells.rst`) |
| Spare cells | about 1% of each level's cells; every logic cell within 20 um (tile) and 40 um (top) of each spare type | tile 408 (1.12%), farthest 19.0 um; top 255 (0.96%), farthest 36.3 um; inputs tied, outputs open, none on a clock or chain, none moved since placement | `make check-spares` on 1.2 (`runs/spare-cells.rst`) |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 100%; tile 29 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | tile sign-off run of 1.4, top's function check in the CI run of 1.4; the tile's two survivors in the design review |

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
| `make check-shares` | the share of flops behind global-enable clock gates in both placed levels, the tiles' flops counted eight times at the top |
| `make check-slvt` | the SLVT share of each final level and of the whole block, the tiles' cells counted eight times at the top, against the 28% cap; then the same check on six cases, a tile copy one cell over the cap, one exactly at it, and four bad inputs, each with its expected verdict |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | the same for the top, with the tiles and SRAMs as macros; at the top the repair on the routed database runs twice, then swaps the cells of near-critical paths to SLVT, and those of paths under 5 ps of hold slack to RVT, without routing |
| `make check-scan` | scan shift through every chain of both final netlists, with the SRAMs read back after the shift, and the SRAM wrappers' RTL through a shift (Icarus) |
| `make check-reset` | four-state simulation of the RTL through reset (Icarus) |
| `make check-flat` | flat timing of the whole hierarchy in `sta`, both modes and corners, with clock insertion and skew; the port budgets count from the register that the top's own timing takes (`tools/port_reference.tcl`), and any violation fails the check |
| `make check-boundary` | the ten worst tile boundary paths in the top's timing on the tile views and in flat timing, side by side, both with the top's own port reference (a report, with no pass or fail) |
| `make check-view-arcs` | the tile views' clock-to-output arcs, read at the load plus the pin's capacitance as timing reads them, under the top's derates against the tile's own earliest and latest paths, at every corner (fails on the release build), and the clock transition the views are written at against the mean at the tiles' clock pins in the top's final layout, within 5 ps (failed on the eighth pass, passes on the ninth to eleventh; `runs/view-arcs.rst`) |
| `make check-gating` | the share of flops whose clock sees no edge while the global enable is low on the sustained workload (the clock-gating target), and the flop cycles gated off |
| `make check-wells` | every n-well piece of both final layouts reaches a tap, through the tiles' own layouts at the top; the tile cell inside the top's GDS matches the tile's own layout and every row is filled |
| `make check-spares` | the spare cells of both final layouts: inventory, the distance from every logic cell to the nearest spare of each type (20 um in the tile, 40 um at the top), inputs on their cluster's tie, outputs open, none on a clock or scan chain, none moved or resized since placement; then the same check on eleven spoiled copies of the tile and three of the top, each of which must fail |
| `make spare-trial` | a trial of a metal-only fix on a copy of the routed tile: a spare inverter pair wired into one net, only the changed nets routed, judged by the sign-off command's `frozen` and `routing` groups (`runs/spare-cells.rst`) |
| `make spare-map` | pictures of each level's spare clusters over its logic cells, in `runs/img` |
| `make views` | the hand-off views of both levels (GDS with `VDD` and `VSS` labelled, LEF, Liberty a corner, netlists, SPEF, SDC a mode) in `build/*/handoff`, their check, and `make report-handoff-arcs`, the cell derates a parent needs on the top's Liberty models, which fails when an arc lies more than 3 ps from the top's own latest path without derates |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command on each, the project's own checks, `make check-spares` among them, and the hand-off views (outside CI). Every stage runs on 8 threads, fixed in the Makefile, so that a rebuild repeats the recorded figures. The clean clones' runs are recorded in `runs/make-signoff.rst` |

`.ci/run` installs what it needs and calls `make -j3 test`. From a clean
clone with an empty HOME its recent runs took 515 to 677 s, and 743 to 1,190 s
while flow runs shared the cores (`runs/ci.rst`).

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
