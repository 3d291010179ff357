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
