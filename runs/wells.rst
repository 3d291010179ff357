Wells at the top and the merged tile
====================================

The top's final GDS is streamed from its DEF, with the kit's cell GDS and the
tile's final GDS read into the same layout. It places the hardened tile eight
times (``u_tile_0`` to ``u_tile_7``), holds the four table SRAMs and the ring
SRAM as empty black boxes, and fills the top's own rows. The top's sign-off
run (signoff 1.6d, ``build/signoff/dvs_top``) leaves one LVS item open::

    wells  fail  1040 n-wells reach no tap (fill every row): 429.381,129.06 um,
                 429.381,131.76 um, 429.381,131.22 um, 429.381,133.38 um,
                 429.381,135.54 um and 1035 more

The pending list takes this for a fault of the tool. Before that can stand, a
cause in the project has to be ruled out, and ``tools/gds_merge_check.py``
does that. It holds the tile cell inside the top's GDS to the tile's own GDS,
covers every row of both levels with the placed cells, and follows each
n-well piece to the taps that reach it. You run it from the project's root::

    $PYTHON_EXE tools/gds_merge_check.py

It reads ``build/dvs_top/final/dvs_top.gds`` and
``build/dvs_tile/final/dvs_tile.gds``, both final databases (through
``openroad -threads 1``) and the kit's three cell GDS files, and writes
nothing unless you give ``--work``. It takes about 4 minutes on one thread,
exits with 1 on any difference and with 2 when an input is missing or can't be
read. The figures below are from its run on the final layouts
(``build/h_wells/run_final.log``), whose GDS files have the hashes that the
sign-off report lists for them.

Result
------

=====  ==============================================  ======  ===========
Part   Check                                           Result  Differences
=====  ==============================================  ======  ===========
a      the tile cell as in the tile's own GDS          FAIL    1
b      every row filled, on the tile and the top       PASS    0
c      every n-well tapped, none across a tile edge    PASS    0
=====  ==============================================  ======  ===========

The one difference is in how the leaf cells were merged, and it changes no
geometry. Nothing in the three parts lets the tile's n-well reach a tap of the
top, or leaves a piece untapped.

Tile cell
---------

All eight tile placements of the top's database hold the cell ``dvs_tile`` in
the GDS, with no second tile cell and no cell renamed on the merge (no name
with a ``$`` suffix). The cell has the same 111 sub-cells, the same 521,978
instances and the same shapes of its own as the tile's GDS. Flattened, it
gives an empty XOR against the tile's GDS on all 34 layers. Every standard
cell of both files matches the kit's layout of that name, taps and fillers
included, so no cell was taken from another source.

The difference is that 110 of the 112 cells that both files hold contain each
of their shapes exactly twice in the top's GDS:

==============================================  =====  ============================================
Cells present in both files                     Count  Cells
==============================================  =====  ============================================
the same                                        2      ``dvs_tile``, ``VIA_via1_2_104922_18_1_2914_36_36``
every shape twice, the same geometry            110    101 kit cells used in the tile, 9 via cells
different                                       0
==============================================  =====  ============================================

The 9 via cells are those that the top's DEF also defines (``VIA_VIA12`` to
``VIA_VIA56``, ``VIA_VIA23_1_3_36_36``, ``VIA_VIA34_1_2_58_52``,
``VIA_VIA45_1_2_58_58`` and ``VIA_via5_6_120_288_1_2_58_322``). The flattened
tile therefore has up to twice the shapes on a layer (1,264,670 on 2/0 in the
tile's GDS, 2,529,340 in the top's) and the same geometry. The 40 kit cells
that only the top uses, ``TAPCELL_ASAP7_75t_R`` among them, hold one copy
each.

The cause is the stream step of the top. The flow's ``def2stream.py`` reads
the kit's GDS files and then the tile's GDS into one layout, and KLayout adds
the shapes of a cell that it reads a second time to the cell it already has.
The tile's own stream reads each cell once. The two copies coincide, so DRC,
the n-well pieces and the taps are the same as with one. The top's stream
step was not changed here. A stream that reads the tile's GDS with KLayout's
``SkipNewCell`` conflict resolution would keep the first copy of each cell and
still fill the empty tile cell, which KLayout always merges. That was not
tried, and the check has to be run again after any such change.

Rows
----

Every row of both levels is covered end to end by placed standard, tap and
fill cells, and each GDS holds exactly its database's placements, master and
place.

=====  ====  ==============  ==========  ====
Level  Rows  Row area (um2)  Placements  Gaps
=====  ====  ==============  ==========  ====
tile   259   7,337.195       126,198     0
top    815   12,445.036      338,287     0
=====  ====  ==============  ==========  ====

All rows are 0.27 um high. The floorplan cuts the top's rows under each macro
and its 1 um keep-out, and drops any row shorter than 7 um. The channels
between tiles and beside the table SRAMs therefore have no rows, and hold no
cell and no n-well. These are the areas of the top's core at least a row high
and wide that lie outside rows and keep-outs:

=======================  ======================================================  ===============
Area                     Place (um)                                              Size (um)
=======================  ======================================================  ===============
channels between tiles   x 139.186 to 145.016, 254.098 to 259.928 and 369.010    5.830 x 73.170,
                         to 374.840, in both tile rows                           six
beside the table SRAMs   x 10.656 to 14.984 and 25.344 to 30.104, y 29.970 to    4.328 or 4.760
                         74.250 and 90.180 to 134.460                            x 44.280, four
east of the ring SRAM    x 512.360 to 513.432, y 39.150 to 125.280               1.072 x 86.130
=======================  ======================================================  ===============

N-wells
-------

Each n-well piece is tapped by the taps of its own level:

===============================  ======  =====================================  ============
Layout                           Pieces  Taps                                   Reach no tap
===============================  ======  =====================================  ============
tile, its own GDS                130     1,040 ``TAPCELL_ASAP7_75t_L``          0
tile cell in the top's GDS       130     1,040 ``TAPCELL_ASAP7_75t_L``          0
top's own rows                   409     2,460 ``TAPCELL_ASAP7_75t_R``          0
top, every level merged          1,449   the above, 8 tiles and the top         0
===============================  ======  =====================================  ============

A piece counts as tapped when a tap's own n-well lies in it. No n-well of the
top's rows touches a tile's outline. The top's rows end 1.026 um outside each
tile (the 1 um keep-out on the site grid), and the tile's rows start 1.080 um
inside its outline, so the nearest top n-well is 2.106 um from a tile's
n-well. Every piece of the merged top is thus either a top piece or a tile
piece, and 1,040 of the 1,449 lie inside tile outlines, 130 in each tile.

Why the 1,040 pieces are listed
-------------------------------

The check finds exactly 1,040 pieces of the merged top that no tap of the
top's own level reaches. All of them lie inside the tiles, and each is reached
by the tile's own ``TAPCELL_ASAP7_75t_L``. The tile's rows run from 1.080 to
106.002 um across it, so each piece in ``u_tile_7`` (placed at 375.840 um) is
centred at x 429.381 um. The five places that the sign-off item prints
(y 129.06, 131.22, 131.76, 133.38 and 135.54 um) are centres of ``u_tile_7``'s
pieces, as computed from the tile's GDS mirrored at the tile's top edge
(163.350 um) for this record.

What the sign-off check reads was taken from its help, its report and its run
folder. Its source was not read.

- ``signoff help decks`` says that on ASAP7 ``lvs`` traces the GDS's metal
  and vias to every pin, with no device extracted, and that each n-well must
  reach a tap. ``signoff help layout`` names a tap as a cell of LEF class
  CORE WELLTAP.
- The report notes ``traced to their pins, and not checked inside:
  dvs_tile``.
- The run's database export (``layout/export.log``) lists the top's masters.
  ``dvs_tile`` is a BLOCK of 8, and the one tap master is
  ``TAPCELL_ASAP7_75t_R`` (CORE_WELLTAP, 2,460). ``TAPCELL_ASAP7_75t_L`` is
  not in the top's database at all. The survey (``placement/survey.tsv``)
  holds the 338,287 instances of the top's own level and none inside a tile.
- No file of the run keeps the LVS step's own log or list of pieces.

The n-well that the sign-off check merges comes from inside the tile's
layout, since the places it prints are the tile's pieces. The pieces it lists
match in number, and in the five places printed, those that no tap of the
top's own level reaches. It therefore counts the taps of the top's database
alone, where the tile is a block with no taps. With no top n-well joined to a
tile's, every piece of every tile is left with no tap that it sees. Its hint
cannot change that, because every row is filled already and no row reaches a
tile's n-well.

No project cause was found for the 1,040 pieces, so the wells item can stay a
tool row with ``make check-wells`` standing in. The doubled shapes of part a
are a separate fault of the top's stream step, and leave the wells as they
are.

The stream step was then changed: ``flow/scripts/stream_top.py`` replaces the
flow's ``def2stream.py`` at the top and reads the tile's GDS with KLayout's
``SkipNewCell``. Streamed from the third pass's DEF with it, the top's GDS
passes all three parts (a scratch run of the check, 173 s)::

    gds merge: part a, tile cell the same as the tile's GDS: PASS
    gds merge: part b, every row filled: PASS
    gds merge: part c, n-wells tapped, none across a tile outline: PASS

It still finds the same 1,040 pieces reached by no tap of the top's own level,
130 in each tile and each reached by the tile's own taps. ``make
check-wells`` now runs the merge check after the tap counts.

Bad inputs
----------

``tests/cases/wells_bad_gds.py`` writes a broken copy of the top's GDS into
``build/h_wells``, and the check was run on each copy
(``build/h_wells/run_CASE.log``):

==========  ==========================================  ==================================================  ====
Case        Change                                      Check's report                                      Exit
==========  ==========================================  ==================================================  ====
final       none                                        a: the doubled cells                                1
tap         one end cap taken out of a copy of the      a: ``u_tile_7`` placed as ``dvs_tile$1``, 1,039     1
            tile, placed as ``u_tile_7``                taps, XOR on 11 layers. b: a placement in the
                                                        database only. c: the copy's n-well 0.014580 um2
                                                        short
piece       the 8 taps of one n-well piece taken out    a and b as for ``tap``, 1,032 taps. c: 1 piece in   1
            of that copy                                ``u_tile_7`` reaches no tap at any level
filler      one filler of a top row, at (138.726,       b: row gap at (138.726, 79.920) to (138.834,        1
            79.920) um, taken out                       80.190) um, a placement in the database only
missing     no top GDS                                  ERROR missing input                                 2
truncated   the top GDS cut at 1 MB                     ERROR cannot read, unexpected end of file           2
==========  ==========================================  ==================================================  ====

Not checked
-----------

- The SRAMs are black boxes with empty cells in the GDS, so their layout, and
  any n-well in it, is not there to check.
- Only the n-well drawing layer (1/0) is followed. The spacing of taps along a
  row (the kit's 30 um rule) is left to the sign-off placement check.
- Part a compares the leaf cells with the kit's GDS files and with each other,
  not with the cells' LEF.
- The doubled shapes are reported and not removed, so part a fails on the
  final layouts until the top's stream step is changed.

Tried again
-----------

On 2026-12-21 the lvs group alone was run again on the fourth pass's final
top (``signoff run signoff/dvs_top.toml --only lvs --out
build/signoff-lvs-retry``, signoff 1.6d, 270 s): the same 1,040 n-well
pieces, the first at (429.381, 129.06) um, with the same hint, and the six
other lvs items passing (GDS wires and cells, devices, ports, shorts, 27,121
nets without an open). Its notes still say that the tile is traced to its
pins and not checked inside. The row stays a ``tool:`` row.

The whole top run repeated it with signoff 1.6d on the sixth pass's top and
its clean rebuild (``sixth-pass.rst``, ``make-signoff.rst``), and on the
eighth pass's top, twice in its scratch clone and once in its clean rebuild
(``eighth-pass.rst``), and on the ninth pass's top and its clean rebuild
(``ninth-pass.rst``, ``make-signoff.rst``): the same 1,040 pieces each
time.

On 2026-12-22 the lvs group alone was run again on the ninth pass's final
top (``signoff run signoff/dvs_top.toml --only lvs``, signoff 1.6d, 195 s),
and the whole top run repeated it on the tenth pass's top and its clean
rebuild (``tenth-pass.rst``, ``make-signoff.rst``): the same 1,040 pieces,
the first at (429.381, 129.06) um, with the note that the tile is traced to
its pins and not checked inside.

On 2026-12-22 it was tried again four times on the eleventh pass's top:
within the whole run of its recorded build, with the lvs group alone on
that build's final top (``signoff run signoff/dvs_top.toml --only lvs``,
signoff 1.6d, 198 s), within the ``--release`` run on the same build
(``release.rst``), and within the whole run of its clean rebuild
(``make-signoff.rst``): the same 1,040 pieces, the first at (429.381,
129.06) um, with the note that the tile is traced to its pins and not
checked inside.

Later on 2026-12-22 the lvs group alone was run once more on the eleventh
pass's clean rebuild (``signoff run signoff/dvs_top.toml --only lvs``,
signoff 1.6d, 180 s): the same 1,040 pieces, the first at (429.381,
129.06) um, with the same hint, the six other lvs items passing, and the
note that the tile is traced to its pins and not checked inside.

On 2026-12-22, on a replaced machine, the whole top run of a clean clone's
``make signoff`` of the eleventh pass (``make-signoff.rst``, *Eleventh pass
on a new machine*; signoff 1.6d) repeated it once more: the same 1,040
pieces, the first at (429.381, 129.06) um, with the same hint and the six
other lvs items passing. ``make check-wells`` passed in the same run (130
n-well pieces of the tile and 1,449 of the top, each reaching a tap; the
GDS merge check's three parts passed).

Later on 2026-12-22 (20:35 UTC), on the same machine, the lvs group alone
was run on that clean rebuild's final top (``signoff run
signoff/dvs_top.toml --only lvs``, signoff 1.6d, 173 s): the same 1,040
pieces, the first at (429.381, 129.06) um, with the same hint, the six other
lvs items passing, and the note that the tile is traced to its pins and not
checked inside. This is the eighteenth retry.

Within the whole top run of a clean clone's ``make signoff`` of ``2d478a0``
(``make-signoff.rst``, *Eleventh pass with the views fix*; signoff 1.6d),
the item listed the same 1,040 pieces, the first at (429.381, 129.06) um,
with the same hint and the six other lvs items passing, and ``make
check-wells`` passed in the same run. This is the nineteenth retry.

On 2026-12-23 (00:59 UTC), on the same machine, the lvs group alone was
run again on the final top of the clean rebuild on a new machine
(``signoff run signoff/dvs_top.toml --only lvs``, signoff 1.6d, 174 s; that
top's final DEF and database are the same bytes as the views-fix rebuild's):
the same 1,040 pieces, the first at (429.381, 129.06) um, with the same
hint, the six other lvs items passing, and the note that the tile is traced
to its pins and not checked inside. This is the twentieth retry.

Within the whole top run of release 1.1's ``make signoff``
(``make-signoff.rst``, *Release 1.1*; signoff 1.6d), on a top that now
carries 15 spare clusters and whose tiles carry 24 each, the item listed the
same 1,040 pieces, the first at (429.381, 129.06) um, with the same hint and
the six other lvs items passing. ``make check-wells`` passed in the same run
(130 n-well pieces of the tile and 1,449 of the top, each reaching a tap; the
GDS merge check's three parts passed). This is the twenty-first retry.

On 2026-12-23, on a new machine, within the whole top runs of two
``make signoff`` builds of release 1.1's flow (``make-signoff.rst``,
*Release 1.2*; signoff 1.6d), a fresh checkout of ``1b879f7`` (lvs 473 s)
and a clean clone of ``0a17819`` (lvs 547 s), the item listed the same
1,040 pieces, the first at (429.381, 129.06) um, with the same hint and the
six other lvs items passing. ``make check-wells`` passed in both runs.
``signoff run --release`` on the clean clone's build (``release.rst``,
*Release 1.2*; lvs 522 s) listed the same pieces again, and so did a second
release run on the same build from the checkout of release 1.3
(``release.rst``, *Release 1.3*; lvs 534 s). These are the twenty-second to
twenty-fifth retries.
