Sign-off pass with the widened bench
====================================

``make signoff`` on commit 0bcdb39, in the clone that built r3 to r5, with
the layout up to date (10 minutes 38 seconds)::

    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS leveret: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan_shift: PASS (8 chains, 11524 scan flops)
    reset_xcheck: PASS
    reset_xcheck: PASS
    bus_slack: PASS
    cell_mix: PASS

Every figure matched the record of run r5 within its 2% (slack within 2% of
the period). This is the design as handed over.
