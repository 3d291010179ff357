Release runs
============

``signoff run --release`` holds a level to every bar with nothing left open.
It was run on the fourth pass's final build, one level after the other, each
into a folder of its own (``build/signoff/release_tile`` and
``build/signoff/release_top``), after the recorded runs.

=========  ==========================================  ===================================
Level      Verdict                                     Open or failed
=========  ==========================================  ===================================
dvs_tile   SIGNOFF PASS, 28 checks (record included,   none
           18 of 18 figures as recorded)
dvs_top    SIGNOFF FAIL, 29 checks pass (record        lvs: the wells item, which the
           included, 18 of 18 figures as recorded)     pending list holds as a ``tool:``
                                                       row and a release run does not
                                                       accept as open
=========  ==========================================  ===================================

The top's lines::

    FAIL  lvs          6 of 7 items passed, 560 s
            fail wells: 1040 n-wells reach no tap (fill every row): 429.381,129.06 um, ...
    PASS  drc          3 of 3 items passed, 1242 s
    SIGNOFF FAIL dvs_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

Every other check of the top passed, its figures among them (setup +17.5 ps
at SS, hold +9.4 ps at FF, IR 1.43%). The top is therefore not signed off:
the sign-off command's wells item counts only the top database's taps, and
the project's own ``make check-wells`` stands in for it (``runs/wells.rst``).

Eleventh pass
-------------

``signoff run --release`` was run again on 2026-12-22, from 06:30 to 07:05
UTC, on the build of the eleventh pass's flow that is recorded in
``runs/signoff.csv`` (the 8-thread build of ``eleventh-pass.rst``, *Trial
and build*), one level after the other, each into a folder of its own. It
ran in a scratch clone with no locked files beside it, so its lock check
was not applicable; ``signoff lock`` in the project's own checkout is
recorded in ``eleventh-pass.rst``.

=========  ==========================================  ===================================
Level      Verdict                                     Open or failed
=========  ==========================================  ===================================
dvs_tile   SIGNOFF PASS, 27 checks (record included,   none
           18 of 18 figures as recorded), 15 min
dvs_top    SIGNOFF FAIL, 28 checks pass (record        lvs: the wells item, the same
           included, 18 of 18 figures as recorded),    1,040 pieces
           20 min
=========  ==========================================  ===================================

The top's lines::

    FAIL  lvs          6 of 7 items passed, 553 s
            fail wells: 1040 n-wells reach no tap (fill every row): 429.381,129.06 um, ...
    PASS  drc          3 of 3 items passed, 1182 s
    SIGNOFF FAIL dvs_top (not signed off): 28 passed; failed: lvs; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check of the top passed, its figures among them (setup +20.5 ps
at SS, hold +5.9 ps, 109.05 mW, 304,869 um of wire). The top is still not
signed off, for the same reason as on the fourth pass.

Release 1.1
-----------

``signoff run --release`` was run on 2026-12-23, from 08:56 UTC, on release
1.1's build (``make-signoff.rst``, *Release 1.1*), whose figures
``runs/signoff.csv`` records (commit ``6301566``), both levels side by side,
each into a folder of its own (``build/signoff/release_tile`` and
``build/signoff/release_top``), from the project's own checkout, so the lock
check ran.

=========  ==========================================  ===================================
Level      Verdict                                     Open or failed
=========  ==========================================  ===================================
dvs_tile   SIGNOFF PASS, 28 checks (lock and record    none
           included, 18 of 18 figures as recorded),
           9 min
dvs_top    SIGNOFF FAIL, 29 checks pass (lock,         lvs: the wells item, the same
           record and levels included, 18 of 18        1,040 pieces, which the pending
           figures as recorded), 12 min                list holds as a ``tool:`` row
                                                       and a release run does not
                                                       accept as open
=========  ==========================================  ===================================

The top's lines::

    FAIL  lvs          6 of 7 items passed, 421 s
            fail wells: 1040 n-wells reach no tap (fill every row): 429.381,129.06 um, ...
    PASS  drc          3 of 3 items passed, 869 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dvs_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

Every other check of the top passed, the levels check among them, which
found the tile's whole run passed on the same GDS and RTL. The top is
therefore not signed off, for the same reason as in release 1.0: the
sign-off command's wells item counts only the top database's taps, and the
project's own ``make check-wells`` stands in for it (``runs/wells.rst``).

Release 1.2
-----------

``signoff run --release`` was run on 2026-12-23, from 19:12 UTC, on release
1.2's build (``make-signoff.rst``, *Release 1.2*), whose figures
``runs/signoff.csv`` records, both levels side by side, each into a folder
of its own (``build/signoff/release_tile`` and ``build/signoff/release_top``),
from the project's own checkout at ``0a17819``, so the lock check ran.

=========  ==========================================  ===================================
Level      Verdict                                     Open or failed
=========  ==========================================  ===================================
dvs_tile   SIGNOFF PASS, 28 checks (lock and record    none
           included, 18 of 18 figures as recorded),
           14 min
dvs_top    SIGNOFF FAIL, 29 checks pass (lock,         lvs: the wells item, the same
           record and levels included, 18 of 18        1,040 pieces, which the pending
           figures as recorded), 18 min                list holds as a ``tool:`` row
                                                       and a release run does not
                                                       accept as open
=========  ==========================================  ===================================

The top's lines::

    FAIL  lvs          6 of 7 items passed, 522 s
            fail wells: 1040 n-wells reach no tap (fill every row): 429.381,129.06 um, ...
    PASS  drc          3 of 3 items passed, 1087 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dvs_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The top is therefore not signed off, for the same reason as in releases 1.0
and 1.1 (``runs/wells.rst``). The SLVT share is not a check of the sign-off
command, and ``make check-slvt`` measured it in the same build.

Release 1.3
-----------

``signoff run --release`` was run again on 2026-12-23, from 19:39 UTC, on
the same build as release 1.2's, from the project's own checkout at
``42515af`` (the documents of release 1.3), each level into a folder of its
own (``build/signoff/release13_tile`` and ``build/signoff/release13_top``).

=========  ==========================================  ===================================
Level      Verdict                                     Open or failed
=========  ==========================================  ===================================
dvs_tile   SIGNOFF PASS, 28 checks (lock and record    none
           included, 18 of 18 figures as recorded),
           15 min
dvs_top    SIGNOFF FAIL, 29 checks pass (lock,         lvs: the wells item, the same
           record and levels included, 18 of 18        1,040 pieces (lvs 534 s)
           figures as recorded), 19 min
=========  ==========================================  ===================================

The verdicts and figures are release 1.2's, as expected of a change to the
documents alone.

Release 1.4
-----------

``signoff run --release`` was run for the tile on 2026-12-24, from 17:57
UTC, on release 1.4's build (``make-signoff.rst``, *Release 1.4*), from the
project's own checkout at ``0ac1837``, so the lock check ran, into a folder
of its own (``build/signoff/release14_tile``).

=========  ==========================================  ===================================
Level      Verdict                                     Open or failed
=========  ==========================================  ===================================
dvs_tile   SIGNOFF PASS, 28 checks (lock and record    none
           included, 18 of 18 figures as recorded),
           28 min
dvs_top    not run when this record was written: the   \-
           clean run's top had not reached its final
           stage
=========  ==========================================  ===================================

::

    PASS  bench        14 of 14 items passed, 253 s
    PASS  gatesim      22 of 22 items passed, 1486 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dvs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
