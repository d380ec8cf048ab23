Release run of 1.0
==================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit a228255,
release 1.0, with an empty build folder, 16 minutes on the flow's default
of four threads. The run rebuilt every step from synthesis to GDS and the
hand-off views, applied the release bars and compared the record of run r7.

Report lines (excerpt)::

    PASS  size         2 of 2 items passed, 46 s
    PASS  slack        42 of 42 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 292 s
    PASS  routing      6 of 6 items passed, 420 s
    PASS  clocks       16 of 16 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 556 s
    PASS  drc          3 of 3 items passed, 612 s
    PASS  ir           2 of 2 items passed, 639 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS leveret: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks::

    scan_shift: PASS (8 chains, 11524 scan flops)
    reset_xcheck: PASS
    reset_xcheck: PASS
    bus_slack: PASS
    cell_mix: PASS
    exceptions: PASS
    mutant_cases: PASS (3 caught)

Every figure of the report equals run r8's: setup slack +65.6 ps at SS, hold
slack +10.5 ps at FF, clock skew 19.8 ps, clock-pin slew 31.6 ps at TT,
static IR drop 1.21% on each rail, 144.28 mW at TT, 35,547 placed cells of
6,543.5 um², 30 of 30 and 20 of 20 mutants caught. The layout repeats exactly
from the committed files at a fixed thread count, so the hand-off views of
this run are those of r8's database. Macro figures rest on the typical-only
view and are estimates, the deck sampled 68 of 338 windows and the IR
analysis is static.

``make check-cases`` in the same clone afterwards fed each own check its bad
input (a broken scan chain, a register without reset, a clock too fast for the
buses, an SLVT-heavy netlist, a commit request exception widened to every core
register, a comment-only mutant patch), and every check refused it, so the
target passed.

The routed DEF of this run (``build/flow/final.def``) has the checksum below,
read from the run's build folder. The release 1.1 ECO rebuilds release 1.0
from its commit and starts only from a database that gives the same DEF::

    routed DEF sha256 6b662045d3d95c92a2c2db671ca68a74056e8f8ae8084425a0867298675fd861
