Petrolia-DVS design review
==========================

The first version of the plan was reviewed before design work started.
The reviews were independent and were given only the requirements and the
plan. Each one hunted one kind of failure through the whole design: ordinary
operation (two reviews), limits, errors and mode changes, and the budgets. A
review reported only the faults it could show with a worked case. Every
finding was fixed before design work went on.

The table gives each finding by its failing case, with the fix as it now
stands, the section of the *Petrolia-DVS specification* that holds it, and the
testbench run or flow run that covers it. The testbench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Accept or readout lost in an empty crossing. An accept in an empty
       crossing or in the gap met a closed clock gate and was lost without a
       flag. With ``ro_ready`` high, a held ``ro_valid`` was taken once per held
       cycle, 28 times in one empty crossing.
     - serious
     - The accept queue, readout and status flags do not use the pipeline
       enable, and zero writes come from the sequencer (*Ring buffer and
       readout*, *Clock gating and test*).
     - ``l1a`` run, with accepts and readout in held windows and the gap and
       ``ro_ready`` toggling, and ``gap`` run
   * - Partly filled crossing paired with stale lines. Crossing n full and
       crossing n+1 valid in words 0 to 3 only. Pair (2, 11) paired candidate 2
       of n+1 with candidate 11 of n and could win.
     - serious
     - Each line carries a valid bit from ``cand_valid``, ``op_first`` clears
       all 16, and an invalid line rejects the pair (*Pair evaluation*,
       *Pipeline and latency*). A valid word in a window whose phase 0 was
       empty is dropped and sets ``CAND`` (*Windows in a processing orbit*).
     - ``partial`` run, against the model, and ``badcfg`` run for valid words
       in a held window
   * - Result frozen through a long empty run. With bunches at crossings 0 and
       800 only, crossing 0's result was written at crossing 800 over address 0
       after empty crossing 768 had written zeros there. Its accept waited
       about 670 crossings and blocked the queue.
     - serious
     - The pipeline is held through one window at most, and the next window is
       a DRAIN window that pushes the owed crossing out. A result is written by
       phase 21 of the second window after its own (*Windows in a processing
       orbit*).
     - ``sparse`` run, with accepts for empty and full crossings
   * - Candidate words taken for configuration after reset. A reset in
       mid-traffic opened a configuration window until the next ``cand_orbit``,
       and about 14,000 candidate words rewrote the tables and ``gap_start``,
       which could move the gap out of the orbit for good.
     - serious
     - After reset the candidate port is ignored until the ring's clear has
       ended, and from cycle R+258 the sequencer drops valid words in ``WAIT``
       until the first ``cand_orbit``. That marker starts a configuration
       orbit, and processing starts at the next marker (*States*, *Reset*). A
       packet needs a header with a signature and a word count
       (*Configuration*). An orbit with no marker ends by count after the
       window with ``bx = orbit_length-1``. Each violation is dropped and
       flagged.
     - ``reset`` run, with traffic through the reset and a word and marker in
       R+257 and R+258, ``orbit`` run for orbits ended by count, and ``badcfg``
       run
   * - Ring entry unwritten after reset. An accept in the first accepted cycle
       after reset, for a crossing lost in the reset, read pairs from before the
       reset, or random contents in a gate-level simulation.
     - serious
     - The ring writes zeros to all 256 entries in cycles R+2 to R+257, and
       ``l1a_valid``, ``cand_valid`` and ``cand_orbit`` are accepted from cycle
       R+258, so no other write meets the clear (*Ring buffer and readout*,
       *Reset*).
     - ``reset`` run, with an accept in R+257 that is ignored and one in R+258
       for a crossing lost in the reset
   * - Waiting accept reads a rewritten entry. With ``ro_ready`` low, an accept
       that came 128 crossings after its crossing waited until the entry was
       rewritten 256 crossings on (236 across the orbit wrap), and it returned
       the newer crossing's pairs with no flag.
     - serious
     - Each queued accept has an age in window starts, counted from the cycle
       after it was on the port, and one whose age is 100 or more when it would
       leave the queue is dropped and sets ``L1A`` (*Ring buffer and
       readout*).
     - ``l1a`` run, with ``ro_ready`` held low for 140 crossings while accepts
       age past 100 and 127, and across the orbit wrap an accept dropped at age
       exactly 100 and one served at 99
   * - Latency shorter after an empty window, and slot timing misstated. After
       an empty crossing the enabled count from word 0 was 48, not 50. Slot 14
       was said to issue 15 cycles after word 0 is stored, which leaves 6 pairs
       for 8 tiles at slot 0.
     - minor
     - Latency is the two ingress cycles plus ``41 + QW/2`` enabled cycles, 49
       at ``QW`` 12, and slot ``s`` holds its lines in cycle 13+s, 17 cycles
       after word 0 is stored for slot 14 (*Pipeline and latency*).
     - ``pair_valid`` cycle checked on every crossing of every run, ``sparse``
       run for the first crossing after an empty window
   * - Rounding applied to a sum. With x = 3 and t*px = -0.5, rounding the
       product gives 2 and rounding the sum gives 3.
     - minor
     - Each product is rounded on its own before any sum (*Number formats and
       rounding*).
     - ``directed`` run, ties of both signs
   * - Cell limit misread. The plan took the ``cells`` setting for the limit,
       so a count of 40,000 a tile would have looked safe, and nothing said how
       the estimate is corrected.
     - minor
     - The planned sizes are 26,000 cells a tile and 16,000 for the top's own
       logic. The ``cells`` setting is twice that (52,000 and 32,000), the size
       check allows 1.5 times the setting, and a first count more than 30% off
       its estimate corrects the planned size before the outline is frozen.
       ``QW`` is set from the first synthesis count (*Cell counts*,
       *Parameters*).
     - first synthesis run of each level
   * - Bump modelled as a single feed point. One feed point per bump on a 50 um
       grid read 2.7% at 1.6 W/mm2 in a measured case, and would read about 3.4%
       at the block's estimated 2 W/mm2, over the whole 3% limit.
     - serious
     - Each bump is a 16 um pad of feed points on the M9 straps, and the top
       keeps 2.5% of the drop. The top's share is checked at the power measured
       in the sustained workload (*IR drop*, *Throughput figures*).
     - top IR check, at the power of the workload (1.48% at 109.05 mW in the
       eleventh pass's top sign-off run, ``runs/eleventh-pass.rst``)
   * - Enable path out of step with the ingress stages. The two-cycle enable
       path lines up with the two ingress stages only if the enable spine
       register samples ``cand_valid`` straight from the port.
     - minor
     - The enable register samples ``cand_valid`` at the port (*Pipeline enable
       and reset distribution*).
     - top placement run, timing from the port through the enable spine
       register to the capture flops (the first placed top missed setup by up
       to 137 ps on port paths into the sequencer's other registers; the
       eleventh pass's top sign-off run meets setup in every mode and corner,
       +20.5 ps at SS)
   * - Feeder stages short by a product. A scale factor for the impact
       parameter from a table is a second product in series, so the feeder
       would need two more stages than the latency table had.
     - minor
     - The impact parameter is used as given and ``pt`` comes from the
       scale-conversion table, so each line component is one product (*Feeder
       and track line*).
     - latency check on every crossing, ``workload`` run
   * - Out-of-range vertex wrapping into the cuts. Lines (-20, 198, -848, -84)
       and (-106, -1190, 1209, -108) with the plan's integer quotient t = 8 meet
       at (-6804, -474), radius 6820. Kept in 13 bits the vertex wraps to
       (1388, -474), radius 1467, and passes a 100 to 1500 window. A feeder
       product of 2047.5 rounds to 2048 and wraps to -2048 in 12 bits.
     - serious
     - A vertex coordinate that does not fit ``VW`` bits rejects the pair, line
       components saturate, the quotient's fractional bits are the parameter
       ``QF``, a floor of 0 still rejects ``det = 0``, and ``t`` is taken
       against the lower-index line (*Pair evaluation*, *Feeder and track
       line*, *Parameters*).
     - ``directed`` run, with far vertices, saturating table entries and
       ``det = 0`` with a floor of 0
   * - Throughput figure blind to dropped crossings. A design that dropped every
       second crossing scored 500/500 = 1.0 when only windows with
       ``pair_valid`` were counted.
     - serious
     - ``crossings_per_window`` counts the crossings whose pairs came out and
       matched the model, with successive results exactly 28 enabled cycles
       apart, over the crossings sent. It must be at least 1.0 (*Throughput
       figures*).
     - ``workload`` run, figures ``crossings_per_window`` and
       ``latency_cycles``
   * - Sorter tie order lost in a plain network. Keys (0, 0, 0, 0, 0, 0, 0, 1)
       for tiles 0 to 7 through a Batcher network on the key alone gave tiles 7,
       1, 2, 3, where the rule asks for 7, 0, 1, 2.
     - minor
     - The sorter compares ``valid``, then the key, then the lower tile number,
       and an empty output holds an all-zero record (*Pair evaluation*).
     - ``directed`` run, equal keys across tiles

Points settled differently from the plan
----------------------------------------

The plan held the pipeline through one empty window and then drained it by
whole windows, two at most, with the drain windows giving all-zero results
like empty crossings. The specification drains within one DRAIN window. A
DRAIN window carries no crossing of its own, and its ring entry gets zeros in
its phase 4, the cycle after its phase 3, like a HELD window's. A result is
therefore written by phase 21 of the second window after its own crossing,
which is what lets an accept wait for an age of only 3 window starts.

The plan gave the latency as the two ingress cycles plus 48 enabled cycles.
The specification writes it as ``2 + 41 + QW/2``, which is 49 at ``QW`` 12, the
width set from the first synthesis count, and follows a change of ``QW``.

Second review of the plan
-------------------------

A second review read the plan and the requirements again and reported four
cases, none of them from a run. Each was worked through the specification as
it then stood and given a directed check in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Outcome
     - Covered by
   * - The last drain window never drains. With the plan's drain, an enabled
       empty window after a held one became a crossing of its own, whose zero
       result waited for the next enabled window, possibly the next orbit. Its
       ring entry stayed stale, an accept for it read old pairs or blocked the
       queue, and "drained", which opens the configuration period, had no
       bound.
     - serious
     - Already handled. A DRAIN window starts no crossing and writes its own
       zeros in its phase 4, and a gap window is a configuration window only
       when no crossing is owed (*Windows in a processing orbit*, *Ring buffer
       and readout*).
     - ``gap`` run, last drain window
   * - One dropped accept shifts every later readout to the wrong event,
       because ``ro_data`` carries no crossing number and an empty result is
       all zeros.
     - serious
     - Fixed. The new output ``ro_bx`` carries the accepted ``l1a_bx`` with
       each readout, under the same handshake as ``ro_data`` (*Ring buffer and
       readout*).
     - ``directed`` run, dropped accept
   * - After a reset in mid-traffic, the configuration orbit took every valid
       word as configuration, so a candidate pair that looked like a header
       could write a feeder table or a cut register with no flag.
     - serious
     - Fixed. In the configuration orbit only the gap (``bx >= gap_start``,
       3444 after reset) holds configuration windows. Other valid words are
       dropped and set ``CAND``, and a marker is accepted there only as in a
       processing orbit (*States*, *Gap and configuration windows*).
     - ``reset`` run, reset in mid-traffic with look-alike headers
   * - Ring entries come back after 236 crossings at the orbit boundary, not
       256, so an accept that waits long can read the next orbit's pairs.
     - serious
     - Already handled. An accept is dropped at an age of 100 window starts,
       counted by a counter that does not restart with the orbit, and 128 +
       100 stays below 236 (*Ring buffer and readout*).
     - ``l1a`` run, orbit of 492 crossings, and a readout check in
       every run

Checked and found sound
-----------------------

The reviews also recomputed these points and found no fault: the latency table
sums (50 at ``QW`` 14, 51 at 16, and 57 with one quotient bit a stage), the
15-slot schedule with one store, the tile area at 62% utilization, the die
outline, the pin counts on the tile and die edges, the boundary budgets for
about 200 um of buffered route, the clock gate enable slack, the SRAM access
time with its derate, the clock-gating share (about 95% estimated) and the
0.5% tile share of the IR drop. At ``QW`` 12, the width now set, the same
table sums to 49, and one quotient bit a stage would give 55.

Later changes to the RTL are listed below with the cases that called for them.

Review of the second pass
-------------------------

Two changes were made to the top's RTL after freeze, once the second full pass
had been built. The tile is not changed, so its hardened views stay as they
are. Each row gives the case that called for the change, and the testbench
runs are those of the top's sign-off bench (``signoff run --only
lock,design,bench``), all eleven passing with ``crossings_per_window`` 1.0 and
``latency_cycles`` 49.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Scan shift writes the SRAMs. With ``scan_en`` high the SRAM clock gates
       are open and ``we_in`` follows logic fed by scan flops, so a shift
       rewrote the feeder tables, which keep their contents through reset, and
       the ring.
     - serious
     - The SRAM wrappers hold ``we_in`` low while ``scan_en`` is high.
       ``ce_in`` stays high, so a shift edge only reads, because a low
       ``ce_in`` would drop the read data on every edge. ``scan_en`` is held 0
       by case analysis in ``func``. A capture cycle can still write, as the
       *Petrolia-DVS interface* gives (*Known weaknesses*).
     - ``make check-scan``: the shift of the top's final netlist now loads
       every SRAM model with known words and reads them back after the shift
       (on the netlist before the change, 0 of 5 SRAMs unchanged; on a netlist
       placed from the changed RTL, 5 of 5), and ``scan_shift.py --rtl``
       shifts both wrappers' RTL for 1,100 cycles with random enables (232 of
       256 words changed before the change, none after).
   * - Operand bus carries an unread field. Bits 61:58 and 125:122 of
       ``op_data``, the ``index`` field of each line, were registered in the
       spine, buffered along it and routed to all eight tiles, and no tile
       reads them.
     - minor
     - The spine no longer registers the two fields and drives them 0, so
       synthesis ties the tiles' pins and the spine has eight registers fewer.
       The spine still reads lane A's word number from the feeder's line for
       ``op_first``. The tile's sign-off keeps the pins as unread inputs.
     - testbench runs, and every top built from the fourth pass on, whose
       RTL holds the change

Mutants that survive
^^^^^^^^^^^^^^^^^^^^

The mutant check of the second pass's RTL (``signoff run --only
lock,design,bench,coverage,mutants``) kills 29 of 30 mutants of the tile (19
of 20 control mutants) and 30 of 30 of the top (20 of 20). The tile's
mutant 15, the reset term of the intersect unit's control gate, is killed by
``test=reset``. The top's draw no longer holds the ``op_cfg`` term of the
spine's gate enable, which moved with the spine's change above. Two mutants
survive, and no test of the bench can reach them.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Mutant
     - Why it survives
     - Evidence
   * - Tile 28, bit 24 of ``range_below`` held at 0
     - The bit is 1 only when the product difference is negative beyond
       2^24, and the largest magnitude of ``dy*px_j - dx*py_j`` for any
       register values is 16,775,168, under 2^24. Clearing the bit keeps the
       sign of ``range_below``.
     - ``yosys -s tests/cases/range_below_bit24.ys`` proves the outputs equal
       over all difference and momentum values (2 s), and the same proof with
       bit 23 cleared fails with a counterexample.
   * - Tile 92, the cut stage's clock gate held open
     - It changes a result only when the tile's enable falls right after a
       passing pair enters the cut stage. The sequencer lowers ``pipe_en``
       only at phase 2 of a window, when the cut stage holds the empty slot.
     - A tile bench with a free ``pipe_en`` outside the interface's contract
       shows differences (909 result cycles at 75% enable); with the window
       pattern of the interface, none.
   * - Top, the ``op_cfg`` term of the spine's gate enable held at 1 (not in
       the current draw)
     - The extra loads come only while the enable is low and no configuration
       word passes, when the feeder output is frozen, so the tiles take one
       invalid bubble instead of another.
     - All eleven bench runs pass with the mutation forced into a copy of the
       spine.

