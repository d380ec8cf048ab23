===========================
Run r34: release run of 1.8
===========================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit cbf618e,
with an empty build folder and four threads, where the locked limits are
compared. For each grade it built the RTL to GDS, compared the synthesized
netlist with its release 1.6 checksum (runs/r30.rst) and the routed DEF with
its release 1.5 checksum (runs/r27.rst), rebuilt release 1.3 and checked it,
made the metal-only change and compared its DEF too, signed off both
databases, ran the own checks, the spare check, the layer compare and
``check-cases``, and built the hand-off views. Both derivatives followed, each
with its full build, its netlist compared with release 1.6's checksum and its
routed DEF with release 1.8's (runs/r33.rst), its sign-off, own checks, spare
check, placement check on the routed DEF, ``check-cases`` and hand-off views.
It took 84 minutes 28 seconds and ended with status 0::

    release 1.3, grade 1125, routed DEF: record 1674e6d7...2215, rebuilt 1674e6d7...2215
    release 1.5 full 1125 routed DEF: record 8d2508a6...424f, rebuilt 8d2508a6...424f
    release 1.6 netlist base 1125: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.5 metal 1125 routed DEF: record 91fde0b9...cd37, rebuilt 91fde0b9...cd37
    release 1.3, grade 1333, routed DEF: record b54f41f0...a17e, rebuilt b54f41f0...a17e
    release 1.5 full 1333 routed DEF: record fe824e67...239e, rebuilt fe824e67...239e
    release 1.6 netlist base 1333: record b689fade...22cd, rebuilt b689fade...22cd
    release 1.5 metal 1333 routed DEF: record 2d302da1...3856, rebuilt 2d302da1...3856
    release 1.8 compact routed DEF: record 74c138fa...eb1e, rebuilt 74c138fa...eb1e
    release 1.6 netlist compact: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.8 large routed DEF: record 6398e576...1cc2, rebuilt 6398e576...1cc2
    release 1.6 netlist large: record 36a52244...3a5c, rebuilt 36a52244...3a5c
    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-large: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration compared the lock and its record and met the release bars.
The four base DEFs equal release 1.5's checksums, so the base part's layouts
and the figures of run r22 stand, and both derivatives' DEFs equal run r33's,
whose figures therefore hold for release 1.8. All four netlists equal release
1.6's. Both derivatives' hand-off netlist, LEF, SPEF, Liberty views, SDC and
insertion table equal those that the development tree built from run r33's
layouts, byte for byte.

The own checks passed on all six databases, with 16 recorded mutants caught
where ``LEVERET_LARGE`` is unset and 12 at the large-table derivative. The
spare check passed on all six, and the layer compare on both metal-only
changes. The placement check passed on both derivatives' routed DEFs, with
every select cone cell in its region and no root table repeater outside it.
``check-cases`` refused every bad input on the four full builds, among them
the two new region cases::

    MISS 1 of 287 cells of the select cone lie outside region row_select, such as _32433_
    MISS 1 repeaters whose loads all lie in region root_table stand outside it, such as _049624_

A first release run of the same commit stopped after 51 minutes, when the
disk filled with the build folders of earlier release runs. By then the four
base configurations had given SIGNOFF PASS with their DEFs and netlists equal
to their checksums, and the area-reduced derivative's route could not write
its database. The old build folders were removed, and this run started again
from a fresh clone with an empty build folder.

CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed 29 steps and
failed none in 6 minutes 54 seconds on cbf618e, the release commit.
