Release run of 1.2
==================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit d773cd0,
release 1.2, with an empty build folder, four threads, 40 minutes. The run
rebuilt release 1.0 from its commit and checked it, ran the release 1.1 ECO
on it, built both grades from synthesis to GDS, ran the three sign-offs with
the release bars and the record of runs r10, r16 and r17, the project's own
checks on the three databases, the worst paths by group, and both grades'
hand-off views.

Report lines (excerpt)::

    release 1.0 routed DEF: record 6b662045d3d95c92a2c2db671ca68a74056e8f8ae8084425a0867298675fd861, rebuilt 6b662045d3d95c92a2c2db671ca68a74056e8f8ae8084425a0867298675fd861
    route repair: not run, routed timing met (setup 74.3 ps, hold 4.6 ps)
    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    route repair: run (setup 38.9 ps, hold -0.8 ps before; setup 28.1 ps, hold 3.4 ps after), 19 cells added, 19 resized, 76 nets routed again, 68752 fill cells removed, 68752 added
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration passed ``frozen`` (ports, pins, pin order and outline
against the rebuilt release 1.0; placement and clock tree as well for the
ECO), ``slack`` with 42 of 42 items and ``record`` with 21 of 21. The own
checks passed on all three databases, 21 results in all: scan shift through
8 chains of 11,530 scan flops in each, reset in RTL and netlist,
bus plan, cell mix, exceptions and the four mutant cases.

The routed DEFs of both grades and of the ECO are byte for byte those of run
r17 and of the ECO's earlier runs, so every figure of runs r17 and r11 holds
for this commit. In particular the 1.333 GHz grade: setup +27.8 ps at SS and
hold +4.0 ps at FF (both request inputs), 36,914 placed cells, 7.5% SLVT,
170.7 mW and 1.31% IR drop (estimates); the 1.125 GHz full build: +74.3 ps,
+4.1 ps, 34,974 placed cells, 3.5% SLVT, 143.9 mW and 1.11%.

The hand-off views of both grades came out in ``build/handoff/`` (from the
ECO's database) and ``build/g1333/handoff/``, and the insertion delays equal
those that doc/integration.rst gives.

CI on the same commit, ``bash .ci/run`` in another fresh clone with an empty
HOME, passed 13 steps and failed none in 10 minutes 11 seconds, with the
placed bus check at +104.2 ps (1.125 GHz) and +86.9 ps (1.333 GHz) worst.
``make check-cases`` and ``make GRADE=1333 check-cases`` on the routed files
of run r17 saw each own check refuse its bad input.

Not covered by this run: the typical-only macro view (all macro figures are
estimates), the DRC deck's 68 of 338 windows, and IR drop beyond static.
