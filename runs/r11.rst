Release run of 1.1
==================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 6edae93,
release 1.1, with an empty build folder, 28 minutes on four threads. The
run built the full build of the 1.1 RTL, rebuilt release 1.0 from its commit,
ran the ECO on it, wrote the hand-off views from the ECO's database, and ran
both sign-offs with the release bars against the record of run r10.

Report lines (excerpt)::

    release 1.0 routed DEF: record 6b662045d3d95c92a2c2db671ca68a74056e8f8ae8084425a0867298675fd861, rebuilt 6b662045d3d95c92a2c2db671ca68a74056e8f8ae8084425a0867298675fd861
    SIGNOFF PASS leveret: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 185 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS leveret-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both databases::

    scan_shift: PASS (8 chains, 11530 scan flops)
    reset_xcheck: PASS
    reset_xcheck: PASS
    bus_slack: PASS
    cell_mix: PASS
    exceptions: PASS
    mutant_cases: PASS (4 caught)

Every figure equals run r10's, and the routed DEFs of the full build and of the
ECO are byte for byte those of r10. Release 1.1 (the ECO): setup slack
+66.8 ps at SS, hold slack +10.0 ps at FF, clock skew 19.8 ps, port skew
9.4 ps, clock-pin slew 31.6 ps at TT, 35,572 placed cells of 6,547.1 um²,
static IR drop 1.21% and 144.29 mW at TT (both estimates), 25 cells added,
none moved, removed or resized, 54 nets rerouted. The full build: setup
+75.8 ps, hold +8.3 ps, 35,192 placed cells. The deck sampled 68 of 338
windows, and the IR analysis is static.

``make check-cases`` then fed each own check its bad input, once on the full
build's routed design and once on the ECO's (the target's default, the placed
netlist, is not built by ``make signoff``, so the routed files were named on
the command line). Every check refused it: a broken scan chain, a register
without reset, a clock too fast for the buses, an SLVT-heavy netlist, a
widened exception and a comment-only mutant patch.

.. image:: r11_eco.png
