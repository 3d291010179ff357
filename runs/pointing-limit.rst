Pointing-limit edge cases
=========================

The pointing cut passes a pair when ``|cross|`` is at most ``lim =
round(point_limit * dot / 2^12)`` (the specification, *Pair evaluation*, step 7).
The vertex unit forms the product in three slices, adds the rounding
constant ``SCALED_HALF`` (bit 11 of the scaled sum) and drops the twelve
fraction bits. With the constant moved to bit 13, every limit comes out one
or two higher, and all eleven testbench runs still passed. The tie cases
of the bench hold ``|cross|`` exactly at the limit, and the failing cut
"point_limit one below" of each edge case lowers the limit by ``dot /
2^12``, which for the edge cases of that run was 12 to 7,550 units. Since every run
passed with the fault, no crossing of the bench put a pair that only the
pointing cut rejects, with ``|cross|`` one or two above its limit, where its
record would show.

The fix is in the testbench alone. The edge search of ``test=edges`` now
also finds, among slow lines drawn through a point 20 to 110 units from the origin, a
pair whose tight cuts put it on the pointing edge and whose failing cut
"point_limit one below" leaves ``|cross|`` exactly one over the limit, once
with the product's fraction under one half and once at one half or over.
Both cases are sent like every other edge case: four crossings that must
pass in four tiles on the tight cuts, then eight copies of each line on
each failing cut, whose 64 crossed pairs must all be rejected. The seed of
the run finds these two::

    edges: |cross| one over the limit at point_limit one below, fraction under 1/2: det -10804 num -2545 q 3 vertex (9, 41) r2 1762 dot 12875 cross 3213 point_limit 1023
    edges: |cross| one over the limit at point_limit one below, fraction 1/2 or over: det -2808 num -2076 q 11 vertex (10, 30) r2 1000 dot 5520 cross -1260 point_limit 935

At ``point_limit`` 1022 the first pair's product is 13,158,250, which is
3,212.46 units, so the limit is 3,212 and ``|cross|`` 3,213 is rejected.
With the constant at bit 13 the limit is 3,214.

Runs
----

Each row is ``signoff run signoff/dvs_top.toml --only design,bench`` on a
copy of the project with one change to ``SCALED_HALF`` in
``rtl/dvs_vertex.sv``, on 2026-12-24. "Before" is the testbench of
``d9e2cdc``, "after" that of ``337cf62``.

=====================  ==========================  ===========================================
``SCALED_HALF``        Before                      After
=====================  ==========================  ===========================================
bit 11 (the design)    11 of 11 runs pass          11 of 11 runs pass
bit 13 (the fault)     11 of 11 runs pass          ``test=edges`` fails at cycle 107421, on
                                                   the first new case
bit 13, second new     not run                     ``test=edges`` fails at cycle 107421 with
case alone                                         the plan's first new case replaced by the
                                                   second
bit 12                 11 of 11 runs pass          ``test=edges`` fails at cycle 107421, on
                                                   the first new case
bit 10                 ``test=directed`` fails     ``test=directed`` fails at cycle 98837, on
                       at cycle 98837              the tie of group 3
=====================  ==========================  ===========================================

The failing line with the constant at bit 13::

    fail run/test=edges: BENCH FAIL edges: cycle 107421: crossing bx 0 (word 0 in cycle 107344): pair_data 8d003c348d0034248d002c148d002404, expected 00000000000000000000000000000000, after: [107158] edges: |cross| one over the limit at point_limit one below, fract

The result bus carries the four best of the 64 records that the correct
design rejects, so the fault shows at the top's ports.

With the design as it is, ``make ci-function-top`` and ``make
ci-function-tile`` (lock, design, bench, coverage and mutants) passed on
``337cf62``, with the mutant check's draw killing 30 of 30 and 20 of 20 at
the top and 29 of 30 and 19 of 20 in the tile, as before. The two searches
add about one second to ``test=edges`` and the runs took 30.7 s together
(``rtl_simulation_s`` of the top's function check, beside a flow build).
The new cases are appended to the edge plan, so the earlier twelve cases
are the same pairs as before. The near-step sweep, whose searches come
after them, draws other placements: 746 in 201 crossings, where it had 744
in 204, still with all 423 table pairs placed.

Not checked: the gate-level runs of the bench with the new cases, which
the sign-off runs of this release make (``runs/release.rst``, *Release
1.4*).
