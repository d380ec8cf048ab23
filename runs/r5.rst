Widened bench, recorded again
=============================

The bench gained cases (every entry position and tie, the interface's
worked example with its ring words, core resets at 18 offsets around a
commit) in commit bed6379, with no change to the RTL or the layout. Make
found the layout up to date, and ``make signoff SIGNOFF_ARGS=--record`` ran
the whole sign-off and the own checks in 10 minutes 26 seconds::

    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS leveret: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Workload window
     - 6,228 cycles
     - 5,760 cycles
   * - Power at TT (estimate)
     - 144.48 mW
     - 144.26 mW

Slack, area, drop and every layout figure are unchanged. The two mutants
that survive are in the root encoder's group 4 (a quad hit and one match bit
stuck at 1), where the draw allows for them. The new figures went into
``runs/signoff.csv``, and run r6 judged the record against them.
