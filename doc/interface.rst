Petrolia-DVS interface
======================

Petrolia-DVS takes 16 muon candidates in every bunch crossing, sends the four
best displaced-dimuon pairs to the global trigger and keeps each crossing's
result for a Level-1 accept. It has one clock (``clk``) and one synchronous
reset (``rst_n``). You see it at two levels, the top (``dvs_top``) and the
eight hardened tiles (``dvs_tile``) under it. Timing is given in cycles of
``clk`` and in the phases 0 to 27 of the crossing window, which the
*Petrolia-DVS specification* defines (*Crossing sequencer*).

Top level
---------

Ports
^^^^^

==============  =====  =========  =====  =====  ===========  ====================================================
Port            Width  Direction  Edge   Clock  Budget       Meaning
==============  =====  =========  =====  =====  ===========  ====================================================
``cand_valid``  1      in         west   clk    360 ps in    ``cand_data`` holds a word
``cand_orbit``  1      in         west   clk    360 ps in    first cycle of crossing 0 of an orbit
``cand_data``   96     in         west   clk    360 ps in    two candidates, or a configuration word
``pair_valid``  1      out        east   clk    450 ps out   ``pair_data`` holds a crossing's result
``pair_data``   128    out        east   clk    450 ps out   four pair records, best in bits 31:0
``l1a_valid``   1      in         south  clk    420 ps in    Level-1 accept
``l1a_bx``      8      in         south  clk    420 ps in    bits 7:0 of the accepted crossing's ``bx``
``ro_valid``    1      out        south  clk    400 ps out   ``ro_data`` holds a ring entry
``ro_data``     128    out        south  clk    400 ps out   ring entry, laid out as ``pair_data``
``ro_bx``       8      out        south  clk    400 ps out   the ``l1a_bx`` of the accept that ``ro_data`` answers
``ro_ready``    1      in         south  clk    420 ps in    the receiver takes ``ro_data``
``sts_flags``   4      out        south  clk    450 ps out   sticky flags ``CAND``, ``CFG``, ``ORBIT``, ``L1A``
                                                             (bits 0 to 3)
``clk``         1      in         west          none         clock, 891 ps in ``func``, 10 ns in ``shift``
``rst_n``       1      in         west   clk    420 ps in    synchronous reset, active low
``scan_en``     1      in         south  clk    420 ps in    scan enable, low in ``func``
``scan_in``     36     in         south  clk    420 ps in    scan chain inputs
``scan_out``    36     out        south  clk    450 ps out   scan chain outputs
==============  =====  =========  =====  =====  ===========  ====================================================

The budget is the largest external delay in ``func``, and the smallest is 0
ps. In ``shift`` every port has 4 ns in and 4 ns out. Every port is driven by
a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Scan chains 0 to 3 are the top's own, and chain ``4 + 4*t + c`` is chain ``c``
of tile ``t``. Until the chains are stitched, ``scan_out`` is tied low.

Candidate bus
^^^^^^^^^^^^^

The candidate bus has no backpressure. The block reads ``cand_data`` only in
cycles with ``cand_valid`` high, and what a valid word is depends on where it
falls.

=========================================================  ==========================================
Valid word                                                 Outcome
=========================================================  ==========================================
before cycle R+258 after a reset                           ignored, no flag
in ``WAIT`` from cycle R+258                               dropped, sets ``CAND``
in a configuration window                                  configuration word
in phase k of an ACTIVE window, k from 0 to 7              candidate word k (candidates 2k and 2k+1)
in phases 8 to 27 of an ACTIVE window                      dropped, sets ``CAND``
in any other HELD or DRAIN window                          dropped, sets ``CAND``
=========================================================  ==========================================

A window of a processing orbit is ACTIVE only when ``cand_valid`` is high in
its phase 0 and its ``bx`` is below ``gap_start``, so a crossing that has
candidates must send word 0 as valid. Words 1 to 7 may be sent with
``cand_valid`` low, and their lines are then invalid and take part in no pair. The word format is in the
specification (*Candidate word*), and the window kinds are in *Windows in a
processing orbit*.

``cand_orbit`` marks the first cycle of crossing 0 of an orbit. Like
``cand_valid``, it is ignored without a flag before cycle R+258. From then on
it is accepted in ``WAIT``, in any cycle of a configuration window and in the
first cycle after one. A marker in phase 0 of a window that would be a
configuration window is accepted. An accepted marker
makes its own cycle phase 0 of the window with ``bx`` 0. Elsewhere the marker
is ignored and sets ``ORBIT``.

An orbit also ends by count. A window with ``bx >= orbit_length-1`` is the last
of its orbit, so a write that lowers ``orbit_length`` to ``bx+1`` or less ends
the orbit after the current window. The cycle after the last window is
phase 0 of window 0 of the next orbit whether or not ``cand_orbit`` is high in
it. In normal operation the marker comes in that cycle and is on time. It is
accepted and sets no flag when the last window was a configuration window. If that cycle has no accepted marker, the
sequencer starts the next orbit itself, moves from ``CONFIG`` to ``RUN`` if
it was in the configuration orbit, and sets ``ORBIT``.

Pair output
^^^^^^^^^^^

``pair_valid`` is high for one cycle for each ACTIVE crossing, always in phase
21. With no held window this is phase 21 of the window after the crossing's
own, 49 cycles after word 0 was on ``cand_data`` (*Pipeline and latency* in the
specification). A held window delays the pulse by its 28 cycles. A DRAIN window
has no crossing of its own and gives no pulse. The port has no backpressure.

==========  ==================
Bits        Record
==========  ==================
31:0        rank 0 (the best)
63:32       rank 1
95:64       rank 2
127:96      rank 3
==========  ==================

The record format and the ranking rule are in the specification (*Pair
evaluation*). ``pair_valid`` is high even when no pair of the crossing passed,
and the records are then all zeros. ``pair_data`` changes only in the cycle of
``pair_valid`` and holds the records until the next pulse. It is zero after
reset.

Level-1 accept
^^^^^^^^^^^^^^

An accept is one cycle of ``l1a_valid`` with ``l1a_bx`` set to bits 7:0 of the
accepted crossing's ``bx``, which is also its ring address. The port has no
backpressure and takes accepts from cycle R+258 after a reset. An accept must
name a crossing whose window has started and that is at most 128 crossings
old. Accepts enter a queue of eight and are served in order, each by one
readout. A dropped accept sets ``L1A`` and gets no readout.

The port and the window starts each reach the queue through one register. The
table follows an accept that is on the port in cycle a (*Ring buffer and
readout* in the specification).

==========  ==========================================================================
Cycle       Event
==========  ==========================================================================
a           ``l1a_valid`` high, ``l1a_bx`` names the entry
a+1         the accept reaches the queue and joins its tail at the end of the cycle,
            or is dropped if the queue held eight accepts at the start of the cycle
x           the accept leaves the queue from its head and reads its entry, or is
            dropped if its age is 100 or more
==========  ==========================================================================

The accept's age in a cycle y is the number of cycles from a+1 to y-2 that are
phase 0 of a window, held at 127. A phase 0 made by an accepted ``cand_orbit``
counts too. Cycle x is the first cycle in which the accept is at the head, its
age is at least 3, no ring write takes place, ``ro_valid`` is low and no entry
was read in the cycle before. The next accept can leave from cycle x+1.

Readout
^^^^^^^

The readout port is a valid/ready handshake. An entry is transferred in the
cycle in which ``ro_valid`` and ``ro_ready`` are both high. ``ro_data`` changes
only when a new entry is presented, and it holds that entry after the
transfer. ``ro_bx`` gives the ``l1a_bx`` of the accept that the entry
answers and changes with ``ro_data``, so you can match each readout to its
accept even after an accept has been dropped. Both are zero after reset.
``ro_ready`` may be high in any cycle and has
no effect while ``ro_valid`` is low.

==========  ================================================================
Cycle       Event
==========  ================================================================
x           the head accept leaves the queue and reads its ring entry
x+1         the entry is registered
x+2         ``ro_valid`` goes high with the entry on ``ro_data`` and its ``l1a_bx`` on ``ro_bx``
T           ``ro_valid`` and ``ro_ready`` are high, the entry is transferred
T+1         ``ro_valid`` is low, and the next accept can leave the queue
T+3         earliest next ``ro_valid``
==========  ================================================================

The port therefore delivers at most one entry every three cycles. The accept
queue, the readout and the status flags do not use the pipeline enable, so
they keep working through held windows and the orbit gap.

Known weaknesses
^^^^^^^^^^^^^^^^

With ``scan_en`` high every clock runs, also those of the SRAMs, but their
write enables are held low, so a scan shift leaves the feeder tables and the
ring as they were. Each shift edge still reads the entry that the shifted
address selects. A capture cycle runs with ``scan_en`` low, and the write
enables then follow the loaded scan state, so a capture can write an entry.
After a scan test with capture cycles, reset the block and write the feeder
tables again. The reset restores the register tables and clears the ring.

Status flags
^^^^^^^^^^^^

``sts_flags`` holds four sticky flags, listed with their causes in the
specification (*Status flags*). Only a reset clears them. Each flag is high no
later than four cycles after its cause, and it may rise sooner, so compare
``sts_flags`` with the expected value from the fourth cycle after the last
cause.

Configuration
-------------

Packets
^^^^^^^

Configuration words are the valid words of configuration windows (*Gap and
configuration windows* in the specification).
They form packets, each a header followed by ``count + 1`` data words. Cycles
with ``cand_valid`` low may fall anywhere in a packet, and a packet may span
several windows of one configuration period.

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
A data word writes its bits 31:0 to the next address and bits 95:32 are not
read. Send data words with bits 95:32 at zero to avoid a data word being taken
for a header after a dropped one. A packet still open when its configuration
period ends is abandoned and sets ``CFG``, and its earlier words stay written.

Tables
^^^^^^

=====  ==================  ====  ===================================  ==============
Table  Contents            Size  Written to                           Through reset
=====  ==================  ====  ===================================  ==============
0      trigonometry        256   both feeder lanes in the same cycle  kept
1      scale-conversion    256   both feeder lanes in the same cycle  kept
2      tile cut registers  7     all eight tiles, by ``op_cfg``       reset
3      top registers       2     the sequencer                        reset
=====  ==================  ====  ===================================  ==============

The entry formats of tables 0 and 1 are in the specification (*Feeder and
track line*). These tables have no reset value, so you must write them before
the first crossing. A reset leaves their contents as they were.

A write whose data word is on ``cand_data`` in cycle c is seen by every table
read and window decision in cycle c+4 or later. A candidate word reads the
feeder tables after its two ingress stages, so a crossing whose word 0 is on
``cand_data`` in cycle c+2 or later uses the new entry.

Registers
^^^^^^^^^

A register takes the low bits of the data word given below and ignores the
rest. No table or register can be read back, so you check a write through its
effect on pairs or on the sequencer.

=========  ================  =========  ===============  ==========================================
Table.Adr  Register          Data bits  Reset value      Meaning
=========  ================  =========  ===============  ==========================================
2.0        ``det_floor``     23:0       64               a pair with ``|det|`` below it is rejected
2.1        ``r2_min``        27:0       10000            lowest passing ``r2``
2.2        ``r2_max``        27:0       2250000          highest passing ``r2``
2.3        ``point_limit``   11:0       410              pointing limit, 12 fractional bits
2.4        ``qual_min_lo``   31:0       32'h44444444     ``qual_min`` of ``etareg`` e in bits
                                                         4e+3:4e, e from 0 to 7
2.5        ``qual_min_hi``   31:0       32'h44444444     ``qual_min`` of ``etareg`` 8+e in bits
                                                         4e+3:4e, e from 0 to 7
2.6        ``charge_rule``   1:0        2'b11            bit 1 requires both charges measured,
                                                         bit 0 requires opposite charges
3.0        ``gap_start``     11:0       3444             ``bx`` of the first window of the gap
3.1        ``orbit_length``  11:0       3564             windows in an orbit, 0 acts as 1
=========  ================  =========  ===============  ==========================================

The cuts are applied as the specification gives them (*Pair evaluation*). Every
register is unsigned.

Tile
----

Ports
^^^^^

Every tile pin sits on the long edge of the tile that faces the spine. Inputs
have an input delay of 535 ps and outputs an output delay of 356 ps in
``func`` (*Boundary budgets* in the specification), and every port has 4 ns
in ``shift``.

===============  =====  =========  ==============================================================
Port             Width  Direction  Meaning
===============  =====  =========  ==============================================================
``op_data``      128    in         lane A's line in bits 63:0 and lane B's in bits 127:64, or a
                                   configuration word
``op_valid``     2      in         bit 0 marks lane A's line valid, bit 1 lane B's
``op_first``     1      in         ``op_data`` holds word 0 of a crossing
``op_cfg``       1      in         ``op_data`` holds a tile register write
``pipe_en``      1      in         pipeline enable from the enable spine register
``rst_n``        1      in         reset from the reset spine register, active low
``tile_id``      3      in         tile number ``t``, tied at the top
``res_valid``    1      out        ``res_data`` holds the crossing's result
``res_data``     32     out        the tile's best pair record, all zeros if none passed
``clk``          1      in         clock
``scan_en``      1      in         scan enable
``scan_in``      4      in         scan chain inputs
``scan_out``     4      out        scan chain outputs
===============  =====  =========  ==============================================================

Operand bus and result
^^^^^^^^^^^^^^^^^^^^^^

The line format is in the specification (*Feeder and track line*). The top
carries each line on ``op_data`` without its ``index`` field, which is
reserved and driven 0, because a tile takes the candidate numbers of a pair
from its pair schedule.

=========  ===========================================
Bits       Contents of ``op_data``
=========  ===========================================
57:0       lane A's line, bits 57:0
61:58      reserved, driven 0
63:62      lane A's ``ptclass``
121:64     lane B's line, bits 57:0
125:122    reserved, driven 0
127:126    lane B's ``ptclass``
=========  ===========================================

The cycles below count from word 0 on ``cand_data`` with no held window.

===========  ==========================  ======================================================
Cycle        Phase                       At the tile pins
===========  ==========================  ======================================================
8 + k        8 + k of the ACTIVE window  word k's two lines on ``op_data``, with ``op_valid``
8            8 of the ACTIVE window      ``op_first`` high
45           17 of the next window       ``res_valid`` high for one cycle, result on ``res_data``
===========  ==========================  ======================================================

``op_valid`` is low in every other cycle. ``pipe_en`` is high from phase 1 of
an ACTIVE or DRAIN window to phase 0 of the next window. A held window delays
``res_valid`` by 28 cycles, and the pulse stays in phase 17. ``res_data`` is
defined only in the cycle of ``res_valid``.

For a write to a tile register, ``op_cfg`` is high for one cycle with the value
in ``op_data[31:0]`` and the register address (0 to 6) in ``op_data[34:32]``.
The other bits of ``op_data`` are not read. ``op_cfg`` comes only from
configuration words, which never share a window with a crossing, so it is
never high together with ``op_first`` or an ``op_valid`` bit.

Pair schedule
^^^^^^^^^^^^^

The 120 pairs (i, j) with i < j are numbered in order of j, then i, and pair
number ``8*s + t`` is evaluated in slot ``s`` of tile ``t`` (*Pair evaluation*
in the specification). The table gives each tile's pair in every slot. Issue
is the cycle in which the slot's operand register holds its two lines, counted
from the first cycle in which word 0 is held in the store. Port cycle counts
the same cycle from word 0 on ``cand_data``. Lines stored are the lines in the
store when the slot reads it, one cycle before it issues.

.. include:: pair_schedule.rst

Where requests meet
-------------------

Ring buffer port
^^^^^^^^^^^^^^^^

The ring buffer has a single port, shared by the clear, the result and zero
writes and the accept reads. Every window of the configuration orbit and of a
processing orbit writes its entry exactly once.

================  =================================================================
Request           Cycle
================  =================================================================
clear             entries 0 to 255, one a cycle, in cycles R+2 to R+257
result write      the cycle of ``pair_valid`` (phase 21)
zero write        phase 4 of each HELD or DRAIN window, the cycle after its phase 3
cut zero write    the cycle after an accepted ``cand_orbit`` that ends a window
                  before its phase 3
accept read       cycle x of the accept (*Level-1 accept*)
================  =================================================================

The writes never meet. The sequencer stays in ``WAIT`` and the accept port is
closed until the clear has ended, so nothing else falls in the clear. Result
writes fall in phase 21. A zero write falls in phase 4 of its own window, or
in phase 0 or 1 of the window that a marker starts. Only a configuration
window can be cut short, and such a window has no crossing owed. An accept read waits for a cycle with no write.

A window that a marker ends before its phase 3 gets its zeros one cycle after
the marker, because the write is registered to keep ``cand_orbit`` off the
path to the ring. A window that has reached its phase 3 has its zero write in
the marker's cycle.

Other cases
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Accept and the result write of its own crossing
     - The accept reads after the write. A crossing's result is written by phase
       21 of the second window after its own. An accept for it is on the port
       in cycle a, no earlier than the crossing's phase 0, so it can leave the
       queue no sooner than two cycles after the third window start after
       cycle a.
   * - Accept and a later write of the same address
     - The accept is served or dropped before the address is written again,
       as long as every ``cand_orbit`` comes on time and ``orbit_length``
       leaves a remainder of 0 or at least 229 modulo 256 (the reset value
       3564 leaves 236). Otherwise the accept may read a newer crossing.
   * - Accept on the port in cycle a while the queue is full
     - The accept is dropped and sets ``L1A`` when the queue holds eight
       accepts at the start of cycle a+1, even if the head leaves the queue in
       that cycle.
   * - Configuration write and feeder table read
     - Configuration words come only while no crossing is owed, and they pass
       the same two ingress stages as candidate words, in port order. Word 0
       of crossing 0 can follow the last configuration word in the next cycle,
       which is sooner than the rule under *Tables* covers. Leave at least one
       cycle between the last data word of a feeder table packet and the
       marker whose crossing 0 must use it.
   * - Tile register write and pair evaluation
     - No pair is in evaluation during a configuration window, so every pair of
       a crossing sees the values written before that crossing's window.
   * - Write to ``gap_start`` or ``orbit_length`` and the window decision
     - With the data word on ``cand_data`` in cycle c, every window decision in
       cycle c+4 or later uses the new value. A decision in cycles c+1 to c+3
       may use either value, so leave three cycles between the last word of
       such a packet and the next window start, also one that a marker makes.
       A ``gap_start`` write that puts the next window outside the gap ends
       the configuration period at that window, and the rest of its packet is
       abandoned. Send such a packet whole within one window, its last word at
       least four cycles before the window ends, or write ``orbit_length``
       first. With ``gap_start`` at or above ``orbit_length`` no window is a
       configuration window, so only a reset restores configuration.
   * - ``cand_orbit`` and a valid word in the same cycle
     - The marker is taken first, and the word belongs to phase 0 of the new
       orbit's window 0. When the marker starts the configuration orbit, the
       word is dropped and sets ``CAND``, unless ``gap_start`` is 0 and the
       window is a configuration window. For a marker that starts a
       processing orbit, with ``gap_start`` above 0 the word is word 0 of
       crossing 0, the window is ACTIVE, and the configuration period ends
       before the marker's cycle, so a packet still open is abandoned and sets
       ``CFG``. With ``gap_start`` 0 the new window is a configuration window
       too, so the word is a configuration word and the period goes on.
   * - Two packets back to back
     - The header of the second packet may follow the last data word of the
       first in the next cycle. Writes take effect in port order, so the later
       write to an address wins.
   * - Reset and queued accepts or a pending readout
     - See *Reset* below.

Reset
-----

The first cycle in which each port accepts a transfer after a reset is given
in the specification (*Reset*), with R the first cycle in which ``rst_n`` is
high. Let F be the first cycle in which ``rst_n`` is low. The block is in reset
from cycle F+2 to cycle R+1, and a register shows its reset value from the
cycle after it was first reset.

======================================  ========================================================================
Port                                    During and after reset
======================================  ========================================================================
``pair_valid``, ``pair_data``           a result due before cycle F+3 still comes out, and crossings still in the
                                        pipeline are lost. From cycle F+3 ``pair_valid`` is low and ``pair_data``
                                        is zero.
``ro_valid``, ``ro_data``, ``ro_bx``    low and zero from cycle F+3, and a transfer in cycles F to F+2 is complete
``sts_flags``                           0 from cycle F+3
``l1a_valid``                           an accept offered from cycle F to R+257 is lost, and no flag stays set
``cand_valid``, ``cand_orbit``          ignored from cycle F+2 to R+257. A word or marker in cycle F or F+1 is
                                        still taken, but what it starts is lost, and no flag stays set.
tile ``rst_n``                          low from cycle F+1 to cycle R
======================================  ========================================================================

A reset empties the accept queue and drops a pending readout without setting
``L1A``, and the dropped entries are not offered again. The ring is cleared in
cycles R+2 to R+257. The register tables return to their reset values. A feeder
table word that is still on its way when the reset reaches the ingress stages
may or may not be written, and the order is free, so send the packet again
after the reset.
