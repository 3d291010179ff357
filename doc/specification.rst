Petrolia-DVS specification
==========================

Petrolia-DVS is the displaced-dimuon vertex selector of the Level-1 global
muon trigger. In every bunch crossing it receives 16 muon candidates from the
upstream muon sorter, turns each into a straight track line in the transverse
plane, intersects all 120 pairs of lines, applies vertex cuts and sends the
four best pairs to the global trigger. Every crossing's result is also kept in
a ring buffer and read out on a Level-1 accept.

The block runs on one clock of 1.122 GHz (period 891 ps), 28 cycles to a
crossing of 25 ns. It is built as eight identical hardened tiles (``dvs_tile``)
under a top level (``dvs_top``) that holds the feeders, the sequencer, the
sorter, the ring buffer and five SRAMs. Each tile evaluates a fixed share of 15
pairs a crossing, one pair a cycle.

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers are listed in the interface description
(*Petrolia-DVS interface*). Figures that derive from a run name that run.

Parameters
----------

======================  =========  ==============================================
Parameter               Value      Meaning
======================  =========  ==============================================
``QW``                  12         quotient width in bits, 12 to 16, even
``QF``                  4          fractional bits of the quotient, ``QW-8``
``VW``                  14         width of a vertex coordinate in bits
======================  =========  ==============================================

``QW`` was set from the trial synthesis counts (see *Cell counts*). The
integer part of the quotient keeps 8 bits (sign included) at every ``QW``, so a
change of ``QW`` changes only the resolution of ``t``.

Number formats and rounding
---------------------------

All values are two's complement unless called unsigned. A product is rounded
to an integer by dropping its fractional bits with rounding to nearest, ties
away from zero::

    round(p / 2^k) = sign(p) * floor((|p| + 2^(k-1)) / 2^k)

Each product is rounded on its own, and any sum is formed after rounding.
``sat12(v)`` clamps ``v`` to the range -2048 to 2047. The quotient is truncated
toward zero.

Candidate word
--------------

A candidate word on ``cand_data`` carries two candidates: bits 47:0 are
candidate 2k (lane A) and bits 95:48 are candidate 2k+1 (lane B), where k is the
word's number within the crossing.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
7:0        ``phi``     azimuth, 256 steps of a full turn; trigonometry table address
15:8       ``ptc``     pT code; scale-conversion table address
31:16      ``d0``      signed impact parameter, 4 fractional bits, line units
41:32      ``eta``     pseudorapidity, signed
42         ``qsign``   charge sign, 1 for negative
43         ``qvalid``  charge sign is measured
47:44      ``qual``    quality, 0 to 15
=========  ==========  ========================================================

Feeder and track line
---------------------

Each feeder lane holds a trigonometry table and a scale-conversion table, each
256 words of 32 bits.

==================  ======================  ===============================================
Table word          Bits                    Meaning
==================  ======================  ===============================================
trigonometry        15:0                    ``sin(phi)``, signed, 14 fractional bits
trigonometry        31:16                   ``cos(phi)``, signed, 14 fractional bits
scale-conversion    15:0                    ``pt``, unsigned, 4 fractional bits, line units
scale-conversion    17:16                   ``ptclass``, carried to the rank key
scale-conversion    31:18                   not used
==================  ======================  ===============================================

The point of closest approach is ``d0 * (sin, -cos)`` and the momentum is
``pt * (cos, sin)``. With ``S`` and ``C`` the table's raw sine and cosine, the
feeder forms::

    x0 = sat12(  round(d0 * S / 2^18))
    y0 = sat12(- round(d0 * C / 2^18))
    px = sat12(  round(pt * C / 2^18))
    py = sat12(  round(pt * S / 2^18))

The track line is 64 bits. Its valid bit travels beside it as ``op_valid``.

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
11:0       ``x0``       point of closest approach, x
23:12      ``y0``       point of closest approach, y
35:24      ``px``       momentum, x
47:36      ``py``       momentum, y
51:48      ``qual``     quality from the candidate
52         ``qsign``    charge sign from the candidate
53         ``qvalid``   charge-valid bit from the candidate
57:54      ``etareg``   pseudorapidity region, ``eta[9:6]``
61:58      ``index``    candidate number in the crossing, 0 to 15
63:62      ``ptclass``  from the scale-conversion word
=========  ===========  =========================================================

A line is valid when the word that carried its candidate had ``cand_valid``
high in its phase (see *Crossing sequencer*).

Pair evaluation
---------------

Tile ``t`` (its ``tile_id``) evaluates 15 pairs a crossing in slots 0 to 14.
The 120 pairs (i, j) with i < j are numbered in order of j, then i: (0,1),
(0,2), (1,2), (0,3), (1,3), (2,3), and so on. Pair number ``8*s + t`` belongs
to slot ``s`` of tile ``t``. Slot ``s`` then uses only lines up to ``2*s+5``,
which have been stored when it issues. The generated table is in the interface
description.

For a pair, ``i`` is the lower index. Every rule below rejects the pair; a pair
passes when no rule rejects it.

1. Charge and quality. Either line is invalid. Either line's ``qual`` is below
   ``qual_min`` for its ``etareg``. ``charge_rule[1]`` is set and either
   ``qvalid`` is 0. ``charge_rule[0]`` is set and the two ``qsign`` bits are
   equal.
2. Determinant. With ``det = px_i*py_j - py_i*px_j`` and
   ``num = (x_j-x_i)*py_j - (y_j-y_i)*px_j``, the pair is rejected when
   ``det`` is 0 or ``|det| < det_floor``. A floor of 0 still rejects
   ``det = 0``.
3. Quotient range. The pair is rejected when ``|num| >= 128*|det|``, that is
   when ``|num| * 2^QF / |det|`` does not fit ``QW-1`` bits.
4. Quotient. ``q = floor(|num| * 2^QF / |det|)`` and ``t = q`` when ``num`` and
   ``det`` have the same sign, else ``t = -q``. ``t`` has ``QF`` fractional
   bits and is taken against line ``i``.
5. Vertex. ``vx = x_i + round(t*px_i / 2^QF)`` and
   ``vy = y_i + round(t*py_i / 2^QF)``. The pair is rejected when either does
   not fit ``VW`` bits (-8192 to 8191).
6. Radius window. ``r2 = vx^2 + vy^2`` (28 bits, unsigned). The pair is
   rejected unless ``r2_min <= r2 <= r2_max``.
7. Pointing. With the pair momentum ``Px = px_i + px_j``, ``Py = py_i + py_j``,
   ``cross = vx*Py - vy*Px``, ``dot = vx*Px + vy*Py`` and
   ``lim = round(point_limit * dot / 2^12)``, the pair is rejected unless
   ``dot > 0`` and ``|cross| <= lim``.

A passing pair gets a 16-bit rank key and a 32-bit pair record. A higher key
ranks higher.

===========  ===========================================================
Key bits     Value
===========  ===========================================================
15:13        ``ptclass_i + ptclass_j``
12:8         ``qual_i + qual_j``
7:0          ``min(255, r2 >> 12)``
===========  ===========================================================

===========  ===========  ===============================================
Record bits  Field        Meaning
===========  ===========  ===============================================
31           ``valid``    1 for a passing pair
30:15        ``key``      rank key
14:11        ``i``        lower candidate number
10:7         ``j``        higher candidate number
6:4          ``tile``     tile number
3:0          ``slot``     slot, 0 to 14
===========  ===========  ===============================================

A record with no pair is all zeros. Each tile returns the best passing pair of
the crossing: the highest key, and among equal keys the lowest slot. The
sorter ranks the eight tile records by ``valid``, then ``key``, then the lower
tile number, and sends the best four. ``pair_data[31:0]`` holds rank 0 (the
best) and ``pair_data[127:96]`` rank 3. All-zero records rank last.

Crossing sequencer
------------------

Phases and windows
^^^^^^^^^^^^^^^^^^

The sequencer counts a phase from 0 to 27 in every cycle at the candidate port.
The 28 cycles from phase 0 to phase 27 are a window. The phase advances every
cycle and wraps, except that an accepted ``cand_orbit`` makes its own cycle
phase 0. Each window in the configuration orbit and in a processing orbit has a
crossing number ``bx`` (12 bits) that starts at 0 with the orbit.

States
^^^^^^

============  =================================================================
State         Behaviour
============  =================================================================
``WAIT``      After reset. Until the ring's clear has ended, the candidate
              port is ignored. After it, valid words are dropped and set
              ``CAND``, and the first ``cand_orbit`` starts the
              configuration orbit. No ring entry is written but the clear.
``CONFIG``    The configuration orbit. No crossing is processed. Every
              window of the configuration orbit is HELD, and those with
              ``bx >= gap_start`` are also configuration windows. The next
              accepted ``cand_orbit`` starts the first processing orbit.
``RUN``       Processing orbits.
============  =================================================================

An orbit ends with the next accepted ``cand_orbit``. The cycle after the
window with ``bx = orbit_length-1`` (or any later window, if ``orbit_length``
was lowered below the current count) is phase 0 of the next orbit whether or
not ``cand_orbit`` is high in it. A ``cand_orbit`` in that cycle is on time.
If that cycle has no accepted ``cand_orbit``, the sequencer starts the next
orbit itself (``bx = 0``, ``CONFIG`` moves to ``RUN``) and sets ``ORBIT``.

Windows in a processing orbit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each window is decided in its phase 0 and is one of three kinds. The decision
reads ``cand_valid`` at the port in phase 0.

==========  ==================================================================
Kind        Rule
==========  ==================================================================
ACTIVE      ``bx < gap_start`` and ``cand_valid`` is high in phase 0
DRAIN       not ACTIVE, a crossing is owed, and the previous window was HELD
HELD        otherwise
==========  ==================================================================

A crossing is owed from its ACTIVE window until its result leaves the sorter.
The pipeline enable is high for ACTIVE and DRAIN windows and low for HELD
ones. So the pipeline is held through at most one window, and the following
DRAIN window pushes the owed crossing out. A DRAIN window carries no crossing
of its own. Every window of the configuration orbit is HELD, and those with
``bx >= gap_start`` are also configuration windows.

In an ACTIVE window, word k (k = 0 to 7) is on ``cand_data`` in phase k, and
its two lines are valid when ``cand_valid`` is high in that phase. A valid word
in phases 8 to 27 of an ACTIVE window, or in a HELD or DRAIN window that is not
a configuration window, is dropped and sets ``CAND``.

Gap and configuration windows
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Windows with ``bx >= gap_start`` form the orbit gap, in the configuration orbit
as in a processing orbit. A window of the gap whose start finds no crossing
owed is a configuration window, and no other window is one. Consecutive
configuration windows form one configuration period, also across the end of
an orbit, whether a marker or the count ends it. A ``cand_orbit`` is
accepted in ``WAIT``, in any cycle of a configuration window and in the first
cycle after one. A marker in phase 0 of a window that would be a
configuration window is accepted. It is ignored elsewhere, where it sets
``ORBIT``. With ``gap_start >= orbit_length`` an orbit has no gap and every
orbit ends by count.

The configuration orbit uses ``gap_start`` as its reset leaves it (3444), so
after a reset in mid-traffic the candidates that the muon sorter keeps sending
in crossings 0 to 3443 are dropped and set ``CAND``. No candidate word is read
as a configuration header, and the tables are written only in the gap that
follows. A start-up sequence must therefore wait for ``bx = gap_start`` of the
configuration orbit before it sends the first packet.

Pipeline enable and reset distribution
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The window decision goes to the enable spine register in the cycle of phase 0,
so the enable register samples ``cand_valid`` straight from the port. It then
takes one cycle to the capture flops in the top and in each tile
(``pipe_en``). The captured enable is therefore high from phase 2 of an
enabled window to phase 1 of the next window. Every clock gate and pipeline
register of the block uses the captured copy.

The port ``rst_n`` takes the same path: the reset spine register, then a
capture flop in the top and in each tile. Every register of the block is
reset by its captured copy.

Configuration
-------------

In configuration windows the valid words on the candidate bus form packets. A
packet is a header followed by its data words. Cycles with ``cand_valid`` low
may fall anywhere.

===========  ==========  =====================================================
Header bits  Field       Rule
===========  ==========  =====================================================
95:80        signature   16'hA5C3
79:76        table       0 to 3
75:68        start       first address
67:60        count       number of data words minus 1
59:0         zero        must be 0
===========  ==========  =====================================================

A header is accepted when its signature is right, its reserved bits are zero,
its table exists and ``start + count`` is below the table's size. Otherwise it
is dropped and sets ``CFG``, and the next valid word is again read as a header.
Each data word writes its bits 31:0 to the next address; bits 95:32 are not
read. Two packets may follow each other with no idle cycle. A packet that is still open when its configuration period ends is
abandoned and sets ``CFG``; its earlier words stay written.

=====  ==============================  ======  =====================================
Table  Contents                        Size    Written to
=====  ==============================  ======  =====================================
0      trigonometry                    256     both feeder lanes in the same cycle
1      scale-conversion                256     both feeder lanes in the same cycle
2      tile cut registers              7       all eight tiles, by ``op_cfg``
3      top registers                   2       ``dvs_sequencer``
=====  ==============================  ======  =====================================

=========  ================  ====  ============  ======================
Table.Adr  Register          Bits  Reset value   Use
=========  ================  ====  ============  ======================
2.0        ``det_floor``     24    64            determinant floor
2.1        ``r2_min``        28    10000         radius window, low
2.2        ``r2_max``        28    2250000       radius window, high
2.3        ``point_limit``   12    410           pointing limit, 12 fractional bits
2.4        ``qual_min_lo``   32    32'h44444444  ``qual_min`` for ``etareg`` 0 to 7, 4 bits each
2.5        ``qual_min_hi``   32    32'h44444444  ``qual_min`` for ``etareg`` 8 to 15
2.6        ``charge_rule``   2     2'b11         bit 1 charges measured, bit 0 opposite
3.0        ``gap_start``     12    3444          first crossing of the gap
3.1        ``orbit_length``  12    3564          crossings in an orbit, 0 acts as 1
=========  ================  ====  ============  ======================

A data word's unused high bits are ignored. A write whose word is on
``cand_data`` in cycle c is used by every candidate word on ``cand_data`` in
cycle c+2 or later and by every window decision in cycle c+4 or later. ``qual_min`` of region e is bits 4e+3:4e of
``qual_min_lo`` for e below 8, and bits 4(e-8)+3:4(e-8) of ``qual_min_hi``
for the others. The feeder tables have no reset value and keep their
contents through a reset; they must be written before the first crossing.

Ring buffer and readout
-----------------------

The ring buffer has 256 entries of 128 bits, addressed by ``bx[7:0]``, and one
port. Each crossing of the configuration and processing orbits is written
exactly once:

- an ACTIVE crossing's four records, in the cycle in which its ``pair_valid``
  is high;
- zeros, in the cycle after phase 3 of each HELD or DRAIN window (its phase
  4), at that window's address. A window that an accepted ``cand_orbit`` ends
  before its phase 3 (only a configuration window can be) is
  written with zeros in the cycle after the marker
  instead, so the marker's port path stays short. No other write falls in
  that cycle.

Results leave the sorter in phase 21, so the two kinds of write never meet.
After reset the ring writes zeros to entries 0 to 255, one a cycle, in cycles
R+2 to R+257 (see *Reset*). The sequencer stays in ``WAIT`` until the clear has
ended, so no other write falls in it.

A Level-1 accept (``l1a_valid`` with ``l1a_bx``) names the entry of a crossing
that is at most 128 crossings old. Accepts enter an eight-entry queue and are
served in order. The accept port and the window starts reach the queue through
one register each. For an accept that is on the port in cycle a:

- It reaches the queue in cycle a+1. If the queue holds eight accepts at the
  start of cycle a+1, the accept is dropped and sets ``L1A``, even when the
  head leaves in that cycle. Otherwise it joins the tail at the end of cycle
  a+1.
- Its age in cycle x is the number of cycles from a+1 to x-2 that are phase 0
  of a window, held at 127. A phase 0 made by an accepted ``cand_orbit``
  counts like any other.
- The head accept leaves the queue in the first cycle x in which its age is at
  least 3, no ring write takes place, ``ro_valid`` is low and no entry was read
  in cycle x-1. If its age in cycle x is 100 or more, it is dropped and sets
  ``L1A``. Otherwise it reads its entry in cycle x. The next accept can leave
  from cycle x+1.

An age of 3 window starts lets every crossing's result be written first. The
age bound of 100 keeps a read ahead of the next write of the same address: the
accepted crossing is at most 128 windows older than the accept, and the same
address comes back no sooner than 236 windows later at the reset
``orbit_length`` (3564, which leaves 236 in its last 256). This bound holds for
``orbit_length`` values whose remainder modulo 256 is 0 or at least 229, with
every ``cand_orbit`` on time. Other values, and a marker accepted early,
shorten the time that an entry survives, and the bound is not adjusted.

The entry read in cycle x is registered in cycle x+1, and ``ro_valid`` goes
high in cycle x+2 with the entry on ``ro_data`` and the accept's ``l1a_bx`` on
``ro_bx``. It stays high until the cycle in which ``ro_ready`` is high.
``ro_data`` and ``ro_bx`` change only when a new entry is presented and hold it
after the transfer. Both are zero after reset. Because every readout carries
its crossing number, a receiver can match readouts to accepts after one has
been dropped. Accepts, readout and the status flags
do not use the pipeline enable, so they work through held windows and the
orbit gap.

Status flags
------------

``sts_flags`` holds four sticky flags. Only a reset clears them. Each flag is
high no later than four cycles after its cause.

====  ==========  ==============================================================
Bit   Name        Set by
====  ==========  ==============================================================
0     ``CAND``    a valid word outside its place: in ``WAIT`` from cycle
                  R+258, in phases 8 to 27, or in a window with no crossing
                  and no configuration
1     ``CFG``     a bad header, or a packet abandoned at the end of its period
2     ``ORBIT``   an orbit ended by count, or a ``cand_orbit`` ignored
3     ``L1A``     an accept dropped for a full queue or for its age
====  ==========  ==============================================================

Reset
-----

``rst_n`` is synchronous and active low, and the block has one clock domain, so
a reset resets all of it. It must be held low for at least 3 cycles. Let R be
the first cycle with ``rst_n`` high. The captured reset is low from two cycles
after ``rst_n`` falls until cycle R+1, and in those cycles the block is in
reset.

In reset every register returns to its reset value: the sequencer to ``WAIT``
with phase 0, the register tables to the values above, the flags to 0, the
queue to empty, and ``pair_valid`` and ``ro_valid`` to low. Every clock gate is
open while its reset is asserted. The feeder tables keep their contents.

==================================  =========================================
Port                                First cycle in which a transfer is accepted
==================================  =========================================
``cand_orbit``, ``cand_valid``      R+258, the cycle after the ring's clear
``l1a_valid``                       R+258
``ro_ready``                        with the first ``ro_valid``
==================================  =========================================

A transfer offered before its port's first cycle is ignored and sets no flag.

Pipeline and latency
--------------------

Latency runs from the cycle in which the first candidate word of a crossing is
on ``cand_data`` to the cycle in which its ``pair_valid`` is high. It is two
free-running ingress cycles plus ``41 + QW/2`` enabled cycles, 49 cycles in all
at ``QW`` = 12. A held window adds its 28 cycles without adding to the count.
``pair_valid`` is high for one cycle per ACTIVE crossing, in phase 21.
``pair_data`` changes only in that cycle and holds the records until the next
one; it is zero after reset.

The table counts cycles from word 0 on the port with no held window. "Ends at"
is the cycle in which the stage's output register holds word 0's (or slot 14's)
result.

=============================================  ==========  =======
Step                                           Cycles      Ends at
=============================================  ==========  =======
Ingress, two free-running stages               2           2
Table read (SRAM, then output register)        2           4
Products (two stages), rounding, line format   3           7
Feeder to spine register                       1           8
Spine register to tile capture                 1           9
Store write, then slot 14 operand fetch        18          27
Determinant and numerator, sign and floor      3           30
Divider, ``QW/2`` stages                       6           36
Quotient sign, vertex products (two stages)    3           39
Radius, dot and cross products (two stages)    2           41
Pointing limit product (two stages), decision  3           44
Best-pair register                             1           45
Tile result to top capture                     1           46
Sorter, three stages, the last the output      3           49
=============================================  ==========  =======

Word k (entries 2k and 2k+1) is held in the store from cycle 10+k, and the
operand register of slot ``s`` holds its two lines in cycle 13+s, so slot
``s`` reads the store in the cycle after word ``s+2`` is stored. ``op_first`` marks word 0 and clears the
valid bits of all 16 stored lines, so a partly filled crossing never pairs
with lines of the one before.

The divider retires two quotient bits a stage. One bit a stage would give a
latency of 55 cycles at ``QW`` = 12, within the bound of 56, but 57 at
``QW`` = 14 and 59 at ``QW`` = 16. Two bits a stage keep every allowed ``QW``
within the bound.

Clock gating and test
---------------------

Clock gates are instantiated through ``dvs_clock_gate`` (``ICGx*_ASAP7_75t_R``),
one per pipeline stage group. Their enable is the captured pipeline enable,
with the stage's valid bits where useful, ORed with the inverted captured
reset. Their test enable is ``scan_en``. The flops that do not use the
pipeline enable are the configuration registers, the sequencer, the ingress
stages, the enable and reset capture flops, and the ring buffer, accept
queue, readout and status logic.

At least 85% of the block's flops, the eight tiles' flops included, must see
no clock edge in any cycle in which the global enable is low. The share is
measured on the testbench's sustained workload, over the window in which power
is measured (from ``workload_start_ns`` to ``workload_end_ns``). A cycle ends
at a rising edge of ``clk``, and the enable is low in it when the captured
pipeline enable is low before that edge. A flop is counted when its clock pin
rises at the end of none of the enable-low cycles of the window. Each clock
pin is traced through the clock buffers of the final netlist to the ``clk``
port or to a clock gate, and a pin behind a gate rises when the gate's output
rises in the simulation. The window must contain enable-low cycles, which the
orbit gaps and any crossing sent empty provide. A window without them, a clock
pin that cannot be traced or a simulation that does not finish is a failed
measurement. The share of flop cycles gated off over the window describes
activity for power and is not held to this target.

Scan is mux-D, with flops swapped for ``SDFHx*`` after synthesis. Each tile
has four chains. The top has four chains of its own, and each tile chain has
its own port pair: top chains 0 to 3 are the top's, and chain ``4 + 4*t + c``
is chain ``c`` of tile ``t``. Until the chains are stitched, ``scan_out`` is
tied low.

Modes
-----

=========  ========  ==========================================================
Mode       Period    Conditions
=========  ========  ==========================================================
``func``   891 ps    ``scan_en`` low, port budgets as in the interface description (*Ports*)
``shift``  10 ns     ``scan_en`` held at 1, every port 4 ns in and out
=========  ========  ==========================================================

Sizes and margins
-----------------

Cell counts
^^^^^^^^^^^

The first estimates were 26,000 cells a tile and 16,000 for the top's own
logic. The sign-off setting ``cells`` is twice the estimate (52,000 and 32,000),
because synthesis settings alone move the count by half, and the size check
allows 1.5 times the setting. If the first count of a tile is more than 30%
off its estimate, the planned size is corrected here before the outline is
frozen. No logic is added or removed to reach a size.

The trial counts of the tile at ``QW`` = 12, 14 and 16 were 34,503, 35,151 and
37,447 cells (tile synthesis with the flow's settings, *Tile cell count and
quotient width*), all more than 30% over the estimate of 26,000. ``QW`` is
therefore 12, the width nearest the estimate, and the planned tile size is
corrected to 35,000 cells.

Boundary budgets
^^^^^^^^^^^^^^^^

Paths between the top and a tile are split between the levels. On paths into a
tile (operand bus, ``pipe_en``, ``rst_n``) the top owns 60% of the period (535
ps) and the tile 40% (356 ps). On the result path the tile owns 60% and the
top 40%. The tile is therefore constrained with an input delay of 535 ps and
an output delay of 356 ps.

Tile outline
^^^^^^^^^^^^

The tile is a 1.5:1 rectangle whose core holds the cells at 62% utilization.
With ``A`` the cell area after synthesis and scan, the core is
``W x H`` with ``W = 1.5*H`` and ``W*H = A/0.62``. The outline is frozen at
RTL freeze from the frozen netlist.

The RTL is frozen at commit ``e954271``. The frozen tile netlist has 34,503
cells and 4,605.6 um2 of cell area after scan, which gives this outline:

==========  ====================  ==========
Outline     Size (um)             Area (um2)
==========  ====================  ==========
core        105.732 x 70.470      7,450.9
die         107.892 x 72.630      7,836.2
==========  ====================  ==========

The die adds a 1.08 um margin on each side of the core. After freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

The pair scheduler's copies of the line numbers (commit ``b176916``, for the
select fanout that missed setup by 59.9 ps on the routed tile) gave a netlist
of 33,941 cells and 4,525.9 um2 after scan. By the rule above, that netlist
gives the outline below, which is now fixed: the tile floorplan takes it as
constants (259 rows of 0.27 um and 1,943 sites of 0.054 um in the core), and a
later RTL change raises the core's utilization instead of moving the outline.

==========  ====================  ==========
Outline     Size (um)             Area (um2)
==========  ====================  ==========
core        104.922 x 69.930      7,337.2
die         107.082 x 72.090      7,719.5
==========  ====================  ==========

IR drop
^^^^^^^

The drops of the two levels add. The 3% limit on each rail is split into 0.5%
inside a tile, fed from its M6 straps, and 2.5% at the top, fed from bumps on a
50 um grid for each rail, each bump a 16 um pad of feed points on the M9
straps. The top's share is checked at the power measured in the sustained
workload. Each SRAM is taken as 2.0 mW.

Throughput figures
------------------

The testbench's sustained workload sends full crossings back to back and
reports two figures. ``crossings_per_window`` is the number of crossings whose
pairs came out and matched the model, with successive results exactly 28
enabled cycles apart, over the number of crossings sent. It must be at least
1.0. ``latency_cycles`` is the longest latency seen, counted as in *Pipeline
and latency*, and must be at most 56.

Floorplan
---------

Tiles sit in two rows of four, about 8 um apart (at most 10 um, 7.83 um on
the placed top), on either side of a horizontal spine. The lower row is placed R0 with its pins on the north edge, and the
upper row is mirrored (MX) with its pins on the south edge, so every tile's
pins face the spine. The spine widens at both ends into full-height heads.

==========  ===================================================================
Region      Contents
==========  ===================================================================
West head   candidate, clock and reset pins; ingress; the four table SRAMs in
            two columns with pins facing east, lane A north and lane B south
Spine band  spine registers at the centre, enable and reset buffering, result
            capture, sorter, clock trunk
Tile rows   eight tiles, lower row R0, upper row MX; each column's two tiles
            take their scan chain pins at the foot of the nearest channel on
            the south edge (the last two columns share the third channel)
East head   ring buffer SRAM with pins facing west; pair pins on the east edge,
            readout, accept, status, scan enable and the top's own scan pins
            on the south edge
==========  ===================================================================

SRAMs are placed R0 or MY only. Tiles route M1 to M6, with pins on M5 and
supply straps on M6. The top routes M1 to M7, and M8 and M9 carry power only.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a functional fix after
tape-out can be made by changing metal and vias alone. A cluster holds the
cells that such fixes usually need: a second inverter or buffer to restore
polarity or drive, the two-input functions to gate or merge a term, an
exclusive OR to flip a condition, a complex gate to fold an enable into a
term, and a scan flop and a clock gate for a missing register stage.

=========  =========================  ===================================================
Role       Cell                       Use
=========  =========================  ===================================================
``inv2a``  ``INVx2_ASAP7_75t_L``      inversion, or with ``inv2b`` a non-inverting repeater
``inv2b``  ``INVx2_ASAP7_75t_L``      as ``inv2a``
``inv4``   ``INVx4_ASAP7_75t_L``      inversion with drive for a longer net
``buf2``   ``BUFx2_ASAP7_75t_L``      delay or isolation of a load
``buf4``   ``BUFx4_ASAP7_75t_L``      repeater for a longer net
``nand2``  ``NAND2x1_ASAP7_75t_L``    two-input function
``nor2``   ``NOR2x1_ASAP7_75t_L``     two-input function
``and2``   ``AND2x2_ASAP7_75t_L``     gating a term with a condition
``or2``    ``OR2x2_ASAP7_75t_L``      merging two terms
``xor2``   ``XOR2x2_ASAP7_75t_L``     conditional inversion
``xnor2``  ``XNOR2x2_ASAP7_75t_L``    equality of two bits
``aoi21``  ``AOI21x1_ASAP7_75t_L``    and-or term in one stage
``oai21``  ``OAI21x1_ASAP7_75t_L``    or-and term in one stage
``sdff``   ``SDFHx1_ASAP7_75t_L``     register stage, the same scan flop as the logic's
``icg``    ``ICGx1_ASAP7_75t_R``      clock gate, the same cell as ``dvs_clock_gate``
``tiehi``  ``TIEHIx1_ASAP7_75t_L``    constant one for a fix, connected to nothing
``tielo``  ``TIELOx1_ASAP7_75t_L``    holds every input of the cluster low
=========  =========================  ===================================================

A cluster is 17 cells and 2.0 um2, laid in two adjacent rows about 3.7 um
long. The logic cells use LVT, so the spares do too, apart from the clock gate,
which matches the design's own gates.

The tile has 24 clusters on a grid of six columns by four rows, one at the
centre of each equal part of the core (17.5 by 17.5 um), so no logic cell lies
farther than 20 um from a cluster, measured along the axes between cell
centres. The top has 15 clusters: eight spread evenly along the spine's
centre line from the first tile column to the last, and seven in the heads.
The west head has one on the spine's line between the north and south table
SRAMs, one below them and one above them. The east head has two in the strip
between the tiles and the ring buffer SRAM, 26 um below and above the spine's
line, one below that SRAM and one above it. No logic cell of the top lies
farther than 40 um from a cluster. The spares are about 1% of each level's
standard cells (408 in the tile, 255 at the top).

Every spare is named ``spare_<cluster>_<role>``, with tile clusters ``r0c0``
to ``r3c5`` (row from the south, column from the west) and top clusters
``spine0`` to ``spine7`` (west to east), ``west0`` to ``west2`` and ``east0``
to ``east3`` (south to north). The cluster's low tie drives the net
``spare_<cluster>_low``, which ties every input of the cluster, the flop's
``CLK``, ``D``, ``SE`` and ``SI`` and the clock gate's ``CLK``, ``ENA`` and
``SE`` among them. Every output is left open. The spare flops and clock gates
therefore never toggle, are on no clock tree and on no scan chain.

The clusters are placed by the placement stage of each level before the
timing-driven global placement, fixed (``FIRM``) and marked ``dont_touch``, so
the logic is placed around them, every row stays filled and tapped, and no
repair stage resizes, moves or removes them. Because ``global_connect`` skips
``dont_touch`` cells, the placement stage connects their supply pins itself.
``make check-spares`` holds each final layout to these rules.

A fix clears ``dont_touch`` on the spares it uses, takes their inputs off the
cluster's low net, connects them, and routes only the nets it changed. The
sign-off command's ``frozen`` group then compares the result with the released
layout, keeping the base layers, pins, pin order and outline.
