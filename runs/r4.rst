Sign-off pass
=============

With the figures of run r3 recorded and the pending list gone (commit
3ffc1d9), ``make signoff`` ran again in the same clone. Make found the
layout and the hand-off views up to date, since none of their inputs had
changed, and went straight to the sign-off run and the project's own checks
(13 minutes 21 seconds)::

    PASS  slack        42 of 42 items passed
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

The five checks that did not apply: nothing is frozen for an ECO, the kit
has no antenna rules, no committed view is compared with a rebuilt one,
there is no hardened level below this block, and no project fault is
planted. The figures are those of r3.
