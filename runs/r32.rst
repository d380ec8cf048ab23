===========================
Run r32: release run of 1.7
===========================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 68e9a45,
with an empty build folder and four threads, where the locked limits are
compared. For each grade it built the RTL to GDS, compared the synthesized
netlist with its release 1.6 checksum (runs/r30.rst) and the routed DEF with
its release 1.5 checksum (runs/r27.rst), rebuilt release 1.3 and checked it,
made the metal-only change and compared its DEF too, signed off both
databases, ran the own checks, the spare check, the layer compare and
``check-cases``, and built the hand-off views. Both derivatives followed, each
with its full build, its netlist and routed DEF compared with their
checksums, its sign-off, own checks, spare check, ``check-cases`` and hand-off
views. It took 80 minutes 47 seconds and ended with status 0::

    release 1.3, grade 1125, routed DEF: record 1674e6d7...2215, rebuilt 1674e6d7...2215
    release 1.5 full 1125 routed DEF: record 8d2508a6...424f, rebuilt 8d2508a6...424f
    release 1.6 netlist base 1125: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.5 metal 1125 routed DEF: record 91fde0b9...cd37, rebuilt 91fde0b9...cd37
    release 1.3, grade 1333, routed DEF: record b54f41f0...a17e, rebuilt b54f41f0...a17e
    release 1.5 full 1333 routed DEF: record fe824e67...239e, rebuilt fe824e67...239e
    release 1.6 netlist base 1333: record b689fade...22cd, rebuilt b689fade...22cd
    release 1.5 metal 1333 routed DEF: record 2d302da1...3856, rebuilt 2d302da1...3856
    release 1.5 compact routed DEF: record 8edef3bc...1d40, rebuilt 8edef3bc...1d40
    release 1.6 netlist compact: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.6 large routed DEF: record 50198b13...f8ba, rebuilt 50198b13...f8ba
    release 1.6 netlist large: record 36a52244...3a5c, rebuilt 36a52244...3a5c
    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-large: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration compared the lock and its record and met the release bars.
All six routed DEFs and all four netlists equal their recorded checksums, so
no layout of release 1.6 moved and the figures of runs r22, r25 and r28 stand.
The large-table derivative's hand-off netlist, LEF, SPEF, Liberty views, SDC
and insertion table equal those of run r29 byte for byte. Its GDS differs, as
GDS files written at different times do.

The own checks passed on all six databases. The recorded mutants now count 16
where ``LEVERET_LARGE`` is unset (the 12 of release 1.6 and the four base-only
mutants of ``COMMAND`` bit 7) and 12 at the large-table derivative::

    scan_shift: PASS (8 chains, 11614 scan flops)    full builds of both grades
    scan_shift: PASS (8 chains, 11610 scan flops)    metal-only changes
    scan_shift: PASS (8 chains, 11624 scan flops)    area-reduced derivative
    scan_shift: PASS (8 chains, 18794 scan flops)    large-table derivative
    mutant_cases: PASS (16 caught)                   both grades, both metal-only changes, area-reduced derivative
    mutant_cases: PASS (12 caught)                   large-table derivative

The spare check passed on all six databases and the layer compare on both
metal-only changes. ``check-cases`` ran on the four full builds' routed
databases, and every check refused its bad inputs, among them the placement
check's redrawn case, which exited 1 with its five faults on all four::

    MISS macro g_slice[0].u_slice.u_sram_left.u_macro is N, the left macro must be FN
    MISS pin req_valid at (100.0, 26.0) is off its stretch of the left edge
    MISS cell u_writer.slot_q$_DFF_P_ stands in a macro keep-out
    MISS 1 cells of region slice_0 lie outside it, such as g_slice[0].u_slice.stage6_key_q[0]$_DFF_P_
    MISS 0 scan chains traced, 8 expected

The sign-off's bench, gate simulation and coverage of ``leveret``,
``leveret-1333``, both metal-only changes and ``leveret-compact`` ran the ring
run with the new test of ``COMMAND`` bit 7, and all passed.

CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed 29 steps and
failed none in 8 minutes 43 seconds on 89ba7f0, after the bench change, and in
8 minutes 22 seconds on f7560a7, after the bus check's nets moved into
``checks/bus_nets.tcl``. The release commit 68e9a45 follows f7560a7 with one
README line.
