``make signoff`` from a clean checkout
======================================

``make -j3 signoff SIGNOFF_ARGS="-j 4"`` was run once, under ``/usr/bin/time``,
in a fresh clone of commit ``4f094da`` (the second full pass) with an empty
build folder of its own, outside the working tree. ``THREADS`` kept its
default of 8. The machine's 15 cores were shared with the third pass of the
top (``runs/third-pass.rst``), which used 4 to 6 threads for most of the time,
so the times are upper figures. The lock check reads N/A in such a clone,
which has no locked files beside it.

Time and verdicts
-----------------

It ran from 16:05:36 to 19:40:40 UTC, **3 hours 35 minutes** of wall clock,
and make ended with exit status 2:

- ``signoff run signoff/dvs_tile.toml``: **SIGNOFF PASS**, 26 checks, the
  same figures as the recorded second pass (setup +17.3 ps at SS, hold
  +3.4 ps at FF; the repair stage swapped the same driver, ``_46511_``, to
  SLVT).
- ``signoff run signoff/dvs_top.toml``: **SIGNOFF FAIL** on ``record``: hold
  read -23.0 ps (at SS; -17.3 ps at FF) where ``runs/signoff.csv`` holds
  +0.1 ps. Setup read -40.6 ps; DRC, IR (1.46%) and 24 checks in all passed;
  lvs (the ``tool:`` row), slack, clocks and electrical were open under their
  pending rows.
- The project's checks ran beside the top's sign-off run (``make -k``): scan
  shift 36 of 36 chains, reset pass, floorplan pass, shares 94.3%, gated
  cycles 70.8%, flat timing setup -131.7 ps and hold -22.7 ps at SS.

Why the top differed
--------------------

Up to the detailed routing the clean top matched the recorded second pass
figure for figure (clock tree +4.6 ps, global route -38.9 ps). Its repair
stage changed 880 nets where the recorded run changed 878, and its routing
came out 3 ps worse on setup (-35.0 ps against -32.0 ps), although hold went
from -23.0 to -3.3 ps and slew violations from 129 to 39. The stage's rule
then kept the routed database without the repair, since setup had worsened by
more than 2 ps. The recorded run had used 10 threads in that stage, the clean
run 8. The rule is changed in the third pass (``runs/third-pass.rst``), and
the difference between thread counts is listed there as a weakness.

========================  ==========  ==========================================
Part                      Time        Notes
========================  ==========  ==========================================
tile, synthesis to views  70 min      detailed routing 52 of them
tile sign-off run         25 min      beside the top's build
top, synthesis to GDS     79 min      detailed routing 33, repair stage 31
top sign-off run          66 min      with ``-j 4``, beside the project's checks
                                      and the third pass
own checks                about 20    beside the top's sign-off run
========================  ==========  ==========================================

Fourth pass
-----------

``make -j3 signoff`` was started at 00:44:58 UTC under ``/usr/bin/time`` in a
fresh clone of ``ae8fdea`` (the fourth pass's final flow), with an empty
build folder of its own and every stage on 8 threads, while the working
tree's final build and its checks shared the cores.

- The tile came out byte for byte the same as the working tree's (final DEF
  and netlist; the SPEF differs in its date line alone), as did the three
  tile views, and ``signoff run signoff/dvs_tile.toml`` ended **SIGNOFF
  PASS**, 27 checks.
- The top's placed and routed databases were byte for byte the same as the
  final build's, and its first repair stage read the same figures (setup
  -28.3 ps, hold -44.3 ps, 29 slew pins before the repair).
- At 03:09:20, 2 h 24 min in, the kernel killed that repair stage (exit 137)
  while the working tree's sign-off run and checks held most of the
  machine's memory. The same command was started again in the same clone at
  03:27:14, and make went on from the repair stage.
- Before the top's sign-off step, the clone's ``runs/signoff.csv`` and
  ``signoff/pending`` were replaced by those of ``3e31076``, which records
  the final build's figures and closes the electrical and flat timing rows;
  no build input changed.

- The second invocation's repair rounds and swap stage read the same
  figures as the final build (setup -28.0 then +17.5 ps, hold +9.4 ps at FF,
  37 SLVT swaps), and the top's final netlist and DEF came out byte for byte
  the same as the final build's; its GDS differs in the header's date.
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF OPEN**, 28 checks
  passing, with lvs open on its ``tool:`` row alone, and its ``record``
  check passed 18 of 18: the clean build repeated the recorded figures
  (setup +17.5 ps at SS, hold +9.4 ps at FF, 108.81 mW). The second
  invocation's sign-off run ended at about 05:21 UTC, so the whole took
  about 4 h 36 min of wall clock with the 18 minutes between the two
  invocations.
- The project's checks and the hand-off views were still running in the
  clone when this record was written; their results are not part of it.

Fourth pass, second clean run
-----------------------------

``make -j3 signoff`` was started again at 05:39:05 UTC on 2026-12-21 under
``/usr/bin/time`` in a fresh clone of ``58ba2a9`` (the fourth pass's flow;
only records changed after ``ae8fdea``), with an empty build folder of its
own. It ran in one piece, 3 h 48 min, with a peak resident size of 16.6 GB,
while the fifth pass's build (``fifth-pass.rst``) shared the cores. Make
ended with exit status 2, because the top's sign-off run failed.

- The tile came out byte for byte the same as recorded (final DEF and
  netlist, the three views), and ``signoff run signoff/dvs_tile.toml``
  ended **SIGNOFF PASS**, its record check 18 of 18.
- The top's synthesis, floorplan, scan, grid and placement databases were
  the same as recorded, byte for byte. Its clock tree database was not: the
  stage's log agrees with the recorded one up to the mirroring pass at its
  end, which mirrored 8,779 cells against 8,781. Runs of that stage alone
  show that the pass gives a different result in each run
  (``fifth-pass.rst``, *A stage that differs from run to run*).
- From there the top went its own way: the first repair round read setup
  -27.4 ps, hold -43.6 ps and 33 slew pins before (recorded: -28.3, -44.3,
  29), and the last repair round left hold at -0.8 ps at FF. The final
  extraction read setup +20.4 ps and hold +13.3 ps at SS, and -0.8 ps at FF.
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF FAIL**: slack failed
  on one endpoint, hold at FF by 0.841 ps in both modes, from
  ``u_sorter.g_capture[5].record[12]`` to the scan input of
  ``u_sorter.g_capture[1].record[21]``; lvs stayed open on its wells item;
  the other 27 checks passed, the record check among them (18 of 18:
  setup +17.3 ps, hold -0.84 ps, 108.81 mW, all within its tolerance).
- Of the project's checks, the floorplan, shares, scan shift (36 of 36
  chains, 5 of 5 SRAMs unchanged), reset, clock gating (91.1%), wells and
  GDS merge checks passed, and both views checks passed. Flat timing
  reported setup +17.3 ps at SS and hold -1.2 ps at FF in both modes, one
  endpoint, and was then stopped by mistake before it ended: a ``pkill``
  meant for the fifth pass's flat run matched this run's too. Check-boundary
  ran (flat minus views medians +11.6, -1.2, +5.4 and -7.1 ps, as in the
  recorded build).

So the fourth pass's flow does not repeat its result from a clean clone:
its top depends on a pass whose result changes from run to run, and its
hold margin at FF (9.4 ps in the recorded build) did not cover the
difference.

Sixth pass
----------

``make -j3 signoff`` was started at 12:20:45 UTC on 2026-12-21 under
``/usr/bin/time`` in a fresh clone of ``daabe5c`` (the sixth pass's flow,
without the mirroring pass at the top's clock tree stage, and its recorded
figures), with an empty build folder of its own and every stage on 8
threads, while a trial build (a tile with a larger hold margin, and a top
on it), the sixth pass's own checks and analysis sessions shared the cores.

- The tile came out byte for byte the same as recorded (final DEF and
  netlist), and ``signoff run signoff/dvs_tile.toml`` ended **SIGNOFF
  PASS**, 27 checks, its record check 18 of 18.
- The top's placed database and its clock tree database were byte for byte
  those of the sixth pass's build; the clock tree stage read the same
  figures (setup +15.5 ps, hold +13.2 ps at SS and +10.9 ps at FF).
- From there the top's stages read the recorded figures at every step
  (global route setup -10.6 ps; repair rounds +5.5 and +10.5 ps; 21 SLVT
  swaps; final setup +20.4 ps, hold +14.2 ps at SS and +10.4 ps at FF), and
  the final netlist and DEF came out byte for byte those of the sixth
  pass's build.
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF OPEN**, 28 checks
  passing, with lvs open on its wells item alone (the same 1,040 pieces),
  and its record check passed 18 of 18 with the recorded figures exactly
  (setup +20.4 ps, hold +10.4 ps, 108.94 mW, 306,065 um of wire).
- The project's checks, as they stood at ``daabe5c``: floorplan, shares,
  scan shift (36 of 36 chains, 5 of 5 SRAMs unchanged, the SRAM wrappers'
  RTL), reset, view arcs, clock gating (91.1%), wells (130 and 1,449
  pieces) and the GDS merge passed; both views checks passed, and the
  top's models need 0.898 early and 1.084 late at SS (0.903 and 1.077 at
  TT, 0.905 and 1.071 at FF). Flat timing read the same as the sixth
  pass's own run under the old port reference (hold -13.7 ps at SS, -1.7
  and -0.1 ps at FF), and the check still exited 0 on a violated verdict,
  so make ended with exit status 0; both faults of the check are mended in
  ``c1242ee`` (``sixth-pass.rst``).
- The whole ran in one piece in **4 h 11 min 47 s** (12:20:45 to 16:32:32
  UTC), with a peak resident size of 16.7 GB.

So the sixth pass's flow repeats its recorded result from a clean clone:
tile and top byte for byte, both record checks passing. What it does not do
is sign the top off: the wells item stays a ``tool:`` row, and flat timing
misses by 0.1 ps inside ``u_tile_1``.


Eighth pass
-----------

``make -j3 signoff`` was started at 17:37:15 UTC on 2026-12-21 under
``/usr/bin/time`` in a fresh clone of ``56cf9c7`` (the eighth pass's flow:
a buffer beside each tile's clock pin), with an empty build folder of its
own and every stage on 8 threads, while the eighth pass's own build in a
scratch clone, its sign-off runs and its checks shared the cores.

The make process was stopped (SIGSTOP) at 20:12:59 UTC, while the top's
second repair round ran, and continued at 21:00:38 UTC, once the clone had
been fast-forwarded to ``cd6c4f8``, which adds the eighth pass's recorded
figures (``git diff 56cf9c7 cd6c4f8`` touches ``runs/`` alone, which no
rule of the Makefile reads). The round itself ran on and ended at 20:41:23
UTC, so make stood idle for about 19 minutes; the top's sign-off run
therefore compared against the eighth pass's record.

- The tile came out byte for byte the same as the sixth pass's (final DEF
  and netlist), and ``signoff run signoff/dvs_tile.toml`` ended **SIGNOFF
  PASS**, 27 checks, its record check 18 of 18.
- The top's placed, clock tree, global route, routed, first and second
  repair databases were byte for byte those of the eighth pass's build, and
  so were the final netlist and DEF.
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF OPEN**, 28 checks
  passing, with lvs open on its wells item alone (the same 1,040 pieces),
  and its record check passed 18 of 18 (setup +21.5 ps, hold +5.0 ps,
  109.00 mW, 306,248 um of wire).
- The project's checks: flat timing **passed** (4 sessions in 250 s, none
  violated); floorplan, shares, scan shift (36 of 36 chains, 5 of 5 SRAMs
  unchanged, the SRAM wrappers' RTL), reset, view arcs, clock gating
  (91.1%), wells (130 and 1,449 pieces) and the GDS merge passed; both
  views checks passed, and the top's models need 0.899 early and 1.082 late
  at SS (0.903 and 1.076 at TT, 0.905 and 1.069 at FF).
- The whole took **3 h 49 min 0 s** (17:37:15 to 21:26:15 UTC) with the
  pause, exit status 0, peak resident size 16.6 GB.

So the eighth pass's flow repeats its recorded result from a clean clone,
tile and top byte for byte, with flat timing met. What it does not do is
sign the top off: the wells item stays a ``tool:`` row. Unlike the sixth
pass's clean run, this one did not run in one piece: it was held for 47
minutes, idle for about 19 of them.

Ninth pass
----------

``make -j3 signoff`` was started at 21:47:06 UTC on 2026-12-21 under
``/usr/bin/time`` in a fresh clone of ``4a0fe25`` (the ninth pass's flow:
the tile views clocked at 17, 12 and 10 ps), with an empty build folder of
its own and every stage on 8 threads, beside the ninth pass's own build,
``make -j3 signoff SIGNOFF_ARGS=--record`` in a scratch clone of the same
commit started two seconds earlier (``ninth-pass.rst``). The two ran in
step and shared the cores.

So that the top's sign-off run would compare against the ninth pass's
record and not the eighth's, a watcher stopped the make process (SIGSTOP)
at 23:58:41 UTC, while the top's GDS was being written; that step ended at
23:58:51, and make went on (SIGCONT) at 00:16:30 UTC, once the clone had
been fast-forwarded to ``91ca35a``, which adds the scratch clone's recorded
figures (``git diff 4a0fe25 91ca35a`` touches ``runs/signoff.csv`` alone,
which no rule of the Makefile reads). Make stood idle for about 17.6
minutes.

- The tile came out byte for byte the same as the scratch clone's (final
  DEF and netlist), and ``signoff run signoff/dvs_tile.toml`` ended
  **SIGNOFF PASS**, 27 checks, its record check 18 of 18 against the
  eighth pass's record, which the ninth pass leaves unchanged.
- The top's placed, clock tree, global route, routed, first and second
  repair and swap databases were byte for byte those of the scratch
  clone's build, and so were the final netlist and DEF. Both levels' GDS
  files differ only in their BGNLIB and BGNSTR records, which carry the
  time of writing (compared record by record).
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF OPEN**, 28 checks
  passing, with lvs open on its wells item alone (the same 1,040 pieces),
  and its record check passed 18 of 18 (setup +22.5 ps, hold +0.96 ps,
  108.95 mW, 305,459 um of wire). The lock check is not applicable in a
  clone with no locked files beside it; ``signoff lock`` in the project's
  own checkout passed (2 of 2 files unchanged).
- The project's checks: flat timing **passed** (4 sessions in 300 s, none
  violated); view arcs and the tiles' clock pin transition passed at every
  corner; floorplan, shares, scan shift (36 of 36 chains, 5 of 5 SRAMs
  unchanged, the SRAM wrappers' RTL), reset, clock gating (91.1%), wells
  (130 and 1,449 pieces) and the GDS merge passed; both views checks
  passed. Every figure line of flat timing, boundary, view arcs, clock pin
  transition, gating and the models' derates is the same as in the scratch
  clone's run (their lines compared), and so is the boundary report.
- The whole took **2 h 57 min 46 s** (21:47:06 to 00:44:52 UTC) with the
  pause, exit status 0, peak resident size 16.7 GB.

So the ninth pass's flow repeats its recorded result from a clean clone,
tile and top byte for byte, with flat timing and every project check
passing. The top is still not signed off: the wells item stays a ``tool:``
row.

Tenth pass
----------

``make -j3 signoff`` was started at 01:58:01 UTC on 2026-12-22 under
``/usr/bin/time`` in a fresh clone of ``9b1ebb5`` (the tenth pass's flow:
the hold target at the SLVT stage), with an empty build folder of its own
and every stage on 8 threads. The tenth pass's own build had ended a few
minutes before, and ``9b1ebb5`` already holds its recorded figures, so no
pause was needed. A scratch build of another flow on 6 threads, and later
one on 8, shared the cores (``tenth-pass.rst``, *Trial of both fixes*).

- The tile came out byte for byte the same as the ninth pass's (final
  database, DEF and netlist), and ``signoff run signoff/dvs_tile.toml``
  ended **SIGNOFF PASS**, 27 checks, its record check 18 of 18.
- The top's placed, clock tree, global route, routed, first and second
  repair databases were byte for byte those of the ninth pass's build, and
  its SLVT stage's database, final database, DEF and netlist those of the
  tenth pass's build. Both levels' GDS files differ from the tenth pass's
  only in their BGNLIB and BGNSTR records, which carry the time of writing
  (compared record by record: 113 and 174 of those records, no other).
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF OPEN**, 28 checks
  passing, with lvs open on its wells item alone (the same 1,040 pieces),
  and its record check passed 18 of 18 (setup +22.5 ps, hold +6.5 ps,
  108.95 mW, 305,459 um of wire). The lock check is not applicable in a
  clone with no locked files beside it; ``signoff lock`` in the project's
  own checkout passed (2 of 2 files unchanged).
- The project's checks: flat timing **passed** (4 sessions in 440 s, none
  violated); view arcs and the tiles' clock pin transition passed at every
  corner; floorplan, shares, scan shift (36 of 36 chains, 5 of 5 SRAMs
  unchanged, the SRAM wrappers' RTL), reset, clock gating (91.1%), wells
  (130 and 1,449 pieces) and the GDS merge passed; both views checks
  passed. Every figure line of flat timing, boundary, view arcs, clock pin
  transition, gating and the models' derates is the same as in the tenth
  pass's build (their lines compared), and so is the boundary report.
- The whole took **3 h 6 min 52 s** (01:58:01 to 05:04:53 UTC), exit
  status 0, peak resident size 16.7 GB.

So the tenth pass's flow repeats its recorded result from a clean clone,
tile and top byte for byte, with flat timing and every project check
passing. The top is still not signed off: the wells item stays a ``tool:``
row.

Eleventh pass
-------------

``make -j3 signoff`` was started at 05:53:18 UTC on 2026-12-22 under
``/usr/bin/time`` in a fresh clone of ``ba8b9c3`` (the eleventh pass's
flow: the top's clock tree stage with clock wires estimated as M6 and the
port registers balanced against the mean of all flops, and the record of
its 8-thread build), with an empty build folder of its own and every stage
on 8 threads. A repair stage trial on 6 threads and both levels'
``--release`` runs shared the cores for part of the time
(``eleventh-pass.rst``, ``release.rst``).

- The tile's final DEF, netlist, views and GDS (apart from 113 time-stamp
  records) came out the same as those of every earlier build of this flow,
  and ``signoff run signoff/dvs_tile.toml`` ended **SIGNOFF PASS**, 27
  checks, its record check 18 of 18. Its databases from the global route on
  differ in 438 to 928 bytes of stored order that no DEF, netlist or figure
  shows (``eleventh-pass.rst``).
- The top's placed, clock tree, global route, routed, first and second
  repair, SLVT stage and final databases, its DEF and its netlist were byte
  for byte those of the 8-thread build recorded in ``runs/signoff.csv``. Its
  GDS differs from that build's only in 178 time-stamp records.
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF OPEN**, 28 checks
  passing, with lvs open on its wells item alone (the same 1,040 pieces),
  and its record check passed 18 of 18 (setup +20.5 ps, hold +5.9 ps,
  109.05 mW, 304,869 um of wire). The lock check is not applicable in a
  clone with no locked files beside it; ``signoff lock`` in the project's
  own checkout passed.
- The project's checks: flat timing **passed** (4 sessions in 241 s, none
  violated); view arcs and the tiles' clock pin transition, floorplan,
  shares, scan shift, reset, clock gating, wells and the GDS merge passed,
  and both views checks passed. Every file that the checks wrote under
  ``build/checks`` is the same as in the recorded build, apart from lines
  that carry times.
- The whole took **2 h 49 min 56 s** (05:53:18 to 08:43:14 UTC), exit
  status 0, peak resident size 16.8 GB.

So the eleventh pass's flow repeats its recorded result from a clean clone,
with flat timing and every project check passing. The top is still not
signed off: the wells item stays a ``tool:`` row.

Eleventh pass on a new machine
------------------------------

The machine was replaced before this run, and ``/var/cache`` started empty:
no database, view or report of an earlier build was on it. ``make -j3
signoff`` was started at 16:32:37 UTC on 2026-12-22 under ``/usr/bin/time``
in a fresh clone of ``27fb1f4`` (the eleventh pass's flow and records),
with an empty build folder of its own and every stage on 8 threads, with
nothing else running for most of the time.

- ``signoff run signoff/dvs_tile.toml`` ended **SIGNOFF PASS**, 27 checks,
  its record check 18 of 18 with every figure equal to the recorded one
  (setup +17.272 ps, hold +3.426 ps, 128,280 um of wire, 4,859 um2).
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF OPEN**, 28 checks
  passing, with lvs open on its wells item alone (the same 1,040 pieces,
  the first at (429.381, 129.06) um), and its record check passed 18 of 18
  with the recorded figures: setup +20.461 ps and hold +5.919 ps at SS,
  hold +8.357 ps at TT and +10.071 ps at FF, 109.05 mW, 304,869 um of
  wire, port skew 30.9 ps, clock skew 140.3 ps, IR drop 1.48%.
- The project's checks: flat timing **passed** (4 sessions in 249 s; setup
  +17.3 ps and hold +5.9 ps at SS, hold +3.4 ps at FF); view arcs (smallest
  hold margin 0.7 ps at SS), the tiles' clock pin transition, floorplan,
  shares, scan shift (36 of 36 chains, 5 of 5 SRAMs unchanged), reset,
  clock gating, wells, the GDS merge and both views checks passed. The
  top's hand-off arcs read the recorded derates (0.892 early, 1.043 late
  at SS) with the views script of that commit, which ``view-arcs.rst``
  corrects (*Why the top's arcs lay above its paths*).
- The whole took **2 h 28 min 34 s** (16:32:37 to 19:01:11 UTC), exit
  status 0, peak resident size 16.6 GB.

No database of the recorded build was left to compare bytes with. For the
next such comparison, the SHA-256 sums (first 16 digits) of this build's
final DEF and netlist: ``dvs_top.def`` 482d6b2302a9af87, ``dvs_top.v``
3dbb8b133dd64272, ``dvs_tile.def`` f7da5f323825b334, ``dvs_tile.v``
969679521c0fe4d4.

So on a different machine of the same kind, the eleventh pass's flow gives
the recorded figures of both levels from a clean clone. The top is still
not signed off: the wells item stays a ``tool:`` row.

Eleventh pass with the views fix
--------------------------------

``make -j3 signoff`` was started at 22:01:57 UTC on 2026-12-22 under
``/usr/bin/time`` in a fresh clone of ``2d478a0``, on the same machine as
the run above, with an empty build folder of its own and every stage on 8
threads. Beside the eleventh pass's flow, this commit holds the hand-off
views script that writes each timing model before any timing report, the
3 ps rule of ``make report-handoff-arcs`` and the documents' corrections.
A CI run shared the cores for its first ten minutes.

- ``signoff run signoff/dvs_tile.toml`` ended **SIGNOFF PASS**, 27 checks,
  its record check 18 of 18.
- ``signoff run signoff/dvs_top.toml`` ended **SIGNOFF OPEN**, 28 checks
  passing, with lvs open on its wells item alone (the same 1,040 pieces),
  and its record check passed 18 of 18: setup +20.461 ps and hold
  +5.919 ps at SS, hold +8.357 ps at TT and +10.071 ps at FF, 109.05 mW,
  304,869 um of wire, port skew 30.9 ps, clock skew 140.3 ps, IR drop
  1.48%.
- The project's checks: flat timing **passed** (setup +17.3 ps and hold
  +5.9 ps at SS, hold +3.4 ps at FF); view arcs, the tiles' clock pin
  transition, floorplan, shares, scan shift (36 of 36 chains, 5 of 5 SRAMs
  unchanged), reset, clock gating (91.1%), wells, the GDS merge and both
  views checks passed. ``make report-handoff-arcs`` passed at all three
  corners (``port wire gaps pass: every arc within 3.0 ps of its path``),
  with the derates 0.913 early and 1.063 late at SS, 0.914 and 1.063 at
  TT, 0.916 and 1.064 at FF, as in the integration notes.
- The whole took **2 h 27 min 04 s**, exit status 0, peak resident size
  16.8 GB.

Against the build of the run above: the final DEF and netlist of both
levels have the same SHA-256 sums (``dvs_top.def`` 482d6b2302a9af87,
``dvs_top.v`` 3dbb8b133dd64272, ``dvs_tile.def`` f7da5f323825b334,
``dvs_tile.v`` 969679521c0fe4d4), the top's final database is the same
bytes, the top's three hand-off models are the same apart from their date
lines, and both GDS files hold the same layout (KLayout's ``LayoutDiff``;
their bytes differ in the time stamps). The tile's databases from the
global route on differ, 204 bytes at global route and 556 in the routed and
final databases, as the eleventh pass's record explains (*The tile's
databases in the clean clone*).

So the committed flow, with the hand-off views fix, gives the recorded
figures of both levels from a clean clone, and the new arc rule passes
inside ``make signoff``. The top is still not signed off: the wells item
stays a ``tool:`` row.

Release 1.1
-----------

``make -j3 signoff SIGNOFF_ARGS=--record`` was started at 05:02:38 UTC on
2026-12-23 in a fresh clone of ``82a6b15`` (the spare cells, the project
checks' handling of them, ``make check-spares`` and the supply labels of the
hand-off GDS), under ``/usr/bin/time``, with an empty build folder of its own
outside the working tree. It ran in three pieces in the same clone:

1. From 05:02:38 for 1 h 12 min. The tile's stages ran to GDS and its
   sign-off run ended **SIGNOFF PASS** (26 checks, setup +13.6 ps at SS,
   hold +4.4 ps at FF). The top's placement stage stopped in
   ``repair_design``: it could not insert a buffer before the loads of
   ``reset_spine``, one of which is the dont_touch root of that net's spine
   tree (ODB-1211, RSZ-3006). Commit ``1166729`` puts each tree net's loads
   outside the tiles behind a buffer of their own beside the driver
   (``flow/dvs_top/spine_tree.tcl``), and a scratch placement with the new
   tile views then completed.
2. From 06:28:39 for 1 h 22 min, after ``git pull`` had brought the clone to
   ``1166729``. Make ran none of the tile's stages again, since none of
   their inputs had changed, and ran the tile's sign-off run again with the
   same verdict and figures. The top ran from placement to its second repair
   stage, where make was stopped at 07:51 by a signal meant for another run
   (exit 143). The openroad session of that stage went on and wrote its
   database, log and judgement at 08:06 (setup +19.1 ps, hold +8.5 ps).
3. From 08:24:15 for 29 min, make was started again in the same clone. It
   took the second repair stage's database as up to date and ran the rest,
   ending with exit status 0 at 08:52:53.

A second fresh clone of ``1166729`` was started at 06:29 beside piece 2, at
the lowest priority, and stopped at 07:51, after its tile's final stage, to
free the cores. Its tile's final DEF and netlist are the same bytes as those
of the build above, as are those of the working build from which the flow
change was tried.

The pieces took 3 h 3 min of wall clock in all, with up to 14.7 GB of
memory. The verdicts and checks of the third piece, the run whose figures
``runs/signoff.csv`` holds (commit ``6301566``):

- ``signoff run signoff/dvs_tile.toml --record``: **SIGNOFF PASS**, 26
  checks, setup +13.6 ps at SS, hold +4.4 ps at FF, 8.43 mW, IR 0.09%.
- ``signoff run signoff/dvs_top.toml --record``: **SIGNOFF OPEN**, 27
  checks passing, open only on lvs, whose wells item listed the same 1,040
  n-well pieces as every earlier run (``runs/wells.rst``). Setup +22.9 ps at
  SS, hold +8.5 ps at SS, +9.5 ps at TT and +8.7 ps at FF, port skew
  29.0 ps (FF; 23.5 ps at SS), clock slew 50.2 ps at TT, 109.12 mW, IR
  1.46%.
- Project checks: floorplan pass at both levels, shares (SLVT 0.1% of the
  tile, 94.3% of the block's flops behind global-enable gates), scan shift
  36 of 36 chains with the SRAMs unchanged, reset pass, flat timing met in
  every mode and corner (setup +13.6 ps, hold +8.5 ps at SS and +4.4 ps at
  FF), view arcs pass, clock gating 91.1%, wells pass, ``make check-spares``
  pass at both levels with its 14 spoiled copies failing.
- ``make views``: both levels' checks pass, the top's GDS with its ``VDD``
  and ``VSS`` labels on M9, and ``make report-handoff-arcs`` passes the 3 ps
  rule at every corner, with derates of 0.908 early and 1.064 late.

::

    SIGNOFF PASS dvs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  lvs          6 of 7 items passed, 327 s
            fail wells: 1040 n-wells reach no tap (fill every row): 429.381,129.06 um, ...
    SIGNOFF OPEN dvs_top (not signed off): 27 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS: met in every mode and corner
    SPARES PASS
    SPARES CASES PASS: 11 bad inputs failed the check

The lock reads N/A in the clone, which has no locked files beside it;
``signoff lock`` in the project's own checkout passed. The record check
reads N/A in a run that writes the record. So the flow of ``1166729``
builds release 1.1 from an empty build folder to its recorded figures, but
in a clone that was changed and resumed on the way; an uninterrupted run of
that commit from a clean clone is still to be made.

Release 1.2
-----------

``make -j3 signoff SIGNOFF_ARGS=--record`` was started at 15:33:25 UTC on
2026-12-23 in a fresh clone of ``0a17819`` (``make check-slvt`` added to the
project checks; the flow's stages are those of release 1.1), with an empty
build folder of its own outside the working tree, on a new machine. It ran
in one piece and ended with exit status 0 at 19:10:50, after 3 h 37 min. It
shared the cores with a second build for most of that time, so its stage
times are longer than on an idle machine. The total memory in use on the
machine, sampled every 30 s, peaked at 41.2 GB with both builds and a CI run
together; this run was not under ``/usr/bin/time``.

The second build was ``make -j3 signoff`` without ``--record``, from
15:24 to 19:00 UTC, in a fresh checkout of ``1b879f7`` (release 1.1's
records commit) with an empty build folder, so its sign-off runs also
checked the lock and the record. Its tile ended **SIGNOFF PASS** with 28
checks and its top **SIGNOFF OPEN** with 29 passing, on the wells row alone,
both record checks finding 18 of 18 figures as recorded. The two builds'
final DEFs and netlists are the same bytes at both levels.

- ``signoff run signoff/dvs_tile.toml --record``: **SIGNOFF PASS**, 26
  checks, setup +13.6 ps at SS, hold +4.4 ps at FF, 8.43 mW.
- ``signoff run signoff/dvs_top.toml --record``: **SIGNOFF OPEN**, 27
  checks passing, open only on lvs, whose wells item listed the same 1,040
  n-well pieces as every earlier run (``runs/wells.rst``). Setup +22.9 ps,
  hold +8.5 ps, 109.12 mW. The record that the two runs wrote is release
  1.1's ``runs/signoff.csv`` byte for byte.
- ``make check-slvt``: the tile's final database has 163 SLVT cells of
  36,280 (0.449%), the top's own 111 of 26,464 (0.419%), and the whole
  block, with the tile counted eight times, 1,415 of 316,704 (0.447%),
  against the 28% cap. Fill, decap and tap cells are left out of the count
  (88,784 in the tile, 393 of its fillers in the SLVT flavour, and 309,018
  at the top), and spare cells count as cells. The six cases gave their
  expected verdicts: a copy of the final tile with 10,159 of 36,280 cells
  in SLVT (one over 28%) failed, one with 10,158 passed, and the tiles'
  counts pushing the block over the cap, a count written as ``36,000``, a
  count given alone and a missing database each failed.
- The other project checks: floorplan pass at both levels, gated share
  95.7% of the tile's placed flops and 94.3% of the block's, scan shift 36
  of 36 chains with the SRAMs unchanged, reset pass, flat timing met in
  every mode and corner (setup +13.6 ps, hold +8.5 ps at SS and +4.4 ps at
  FF), view arcs pass, clock gating 91.1%, wells pass, ``make check-spares``
  pass at both levels with its 14 spoiled copies failing.
- ``make views``: both levels' checks pass, and ``make report-handoff-arcs``
  gives derates of 0.908 early and 1.064 late.

::

    SIGNOFF PASS dvs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  lvs          6 of 7 items passed, 547 s
            fail wells: 1040 n-wells reach no tap (fill every row): 429.381,129.06 um, ...
    SIGNOFF OPEN dvs_top (not signed off): 27 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SLVT in this level: 163 of 36280 cells, 0.449% (limit 28%)
    SLVT with the tiles: 1415 of 316704 cells, 0.447% (limit 28%)
    SLVT CASES PASS: 6 cases gave their expected verdicts
    FLAT TIMING PASS: met in every mode and corner

This is the first uninterrupted ``make signoff`` from a clean clone of the
flow that release 1.1 introduced. The final stage's own cell mix (SLVT 0.4%
of the tile's cells, 0.3% of the top's) counts fill cells too, and is not
the measure that the check fails on.

Release 1.4
-----------

``make -j3 signoff SIGNOFF_ARGS=--record`` was started at 15:26:44 UTC on
2026-12-24 in a fresh clone of ``0ac1837`` (the testbench's two new edge
cases and their run record; the RTL, constraints and flow of release 1.2),
with an empty build folder of its own outside the working tree, on a new
machine. A CI run shared the cores for its first 20 minutes, and the tile's
release run for 28 minutes later on.

This machine's detailed router is slower than the last one's. The tile's
stages, from synthesis to its views, took 2 h 25 min (15:26 to 17:51), of
which detailed routing took 1 h 55 min (15:52 to 17:47). The top's
synthesis started at 17:51 and its detailed routing at 18:31.

- ``signoff run signoff/dvs_tile.toml --record``: **SIGNOFF PASS**, 26
  checks, setup +13.6 ps at SS, hold +4.4 ps at FF, 8.43 mW, with the
  bench's eleven runs and the gate-level runs passing on the new testbench
  and the mutant check killing 29 of 30 and 19 of 20 (survivors 28 and 92,
  the design review's two). The clone's ``runs/signoff.csv`` is unchanged
  after it, so its 16 tile figures are the recorded ones.

::

    SIGNOFF PASS dvs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top's part of the run had not ended when this record was written.
Its detailed routing ran from 18:31 to 19:42 UTC, and at 20:27 the top was
in the first of its two repair stages on the routed database, with the
second, the VT swaps and the final stage still to come. The top's sign-off,
the project checks and ``make views`` of this run are therefore not part of
this record, and the session ended before the run did.
