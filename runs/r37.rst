=========================================
Run r37: release run of commit b295f10
=========================================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit b295f10,
with an empty build folder and four threads, where the locked limits are
compared. For each grade it built the RTL to GDS, compared the synthesized
netlist with its release 1.6 checksum (runs/r30.rst) and the routed DEF with
its release 1.5 checksum (runs/r27.rst), rebuilt release 1.3 and checked it,
made the metal-only change and compared its DEF too, signed off both
databases, ran the own checks, the spare check, the layer compare and
``check-cases``, and built the hand-off views. Both derivatives followed, each
with its full build, its netlist compared with release 1.6's checksum and its
routed DEF with release 1.9's (runs/r35.rst), its sign-off, own checks, spare
check, placement check on the routed DEF, ``check-cases`` and hand-off views.
It took 214 minutes 3 seconds and ended with status 0::

    release 1.3, grade 1125, routed DEF: record 1674e6d7...2215, rebuilt 1674e6d7...2215
    release 1.5 full 1125 routed DEF: record 8d2508a6...424f, rebuilt 8d2508a6...424f
    release 1.6 netlist base 1125: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.5 metal 1125 routed DEF: record 91fde0b9...cd37, rebuilt 91fde0b9...cd37
    release 1.3, grade 1333, routed DEF: record b54f41f0...a17e, rebuilt b54f41f0...a17e
    release 1.5 full 1333 routed DEF: record fe824e67...239e, rebuilt fe824e67...239e
    release 1.6 netlist base 1333: record b689fade...22cd, rebuilt b689fade...22cd
    release 1.5 metal 1333 routed DEF: record 2d302da1...3856, rebuilt 2d302da1...3856
    release 1.9 compact routed DEF: record a64ef60e...b33d, rebuilt a64ef60e...b33d
    release 1.6 netlist compact: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.9 large routed DEF: record 0a229d0c...c648, rebuilt 0a229d0c...c648
    release 1.6 netlist large: record 36a52244...3a5c, rebuilt 36a52244...3a5c
    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-large: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration compared the lock and its record and met the release bars.
The four base DEFs equal release 1.5's checksums, so the base part's layouts
and the figures of run r22 stand, and both derivatives' DEFs equal run r35's,
whose figures therefore hold for release 1.9. All four netlists equal release
1.6's. The derivatives' hand-off insertion tables give the delays that
doc/integration.rst lists (``clk`` at SS 221.7 / 256.4 ps and 252.4 / 280.5
ps, at FF 136.0 / 159.3 ps and 158.6 / 182.1 ps at 20 ps of input
transition, area-reduced and large-table). The other hand-off views were not
compared with a development build, since run r35's build folders are gone
with the machine that made them.

The own checks passed on all six databases, with 16 recorded mutants caught
where ``LEVERET_LARGE`` is unset and 12 at the large-table derivative. The
spare check passed on all six, and the layer compare on both metal-only
changes. The placement check passed on both derivatives' routed DEFs, with
every select cone cell in its region, no root table repeater outside it,
every macro clock driver beside its pin and no register on a net that feeds
drivers. ``check-cases`` refused every bad input on the four full builds,
among them the region cases and the two clock cases of each derivative::

    MISS 1 of 287 cells of the select cone lie outside region row_select, such as _32433_
    MISS macro clock driver macro_clock_driver_0 stands 42.6 um from g_slice[0].u_slice.u_sram_left.u_macro/clk, over the 8.0 um the plan allows
    MISS clock net clknet_leaf_33_clk feeds macro drivers of slices 0, 1 and also drives g_slice[2].u_slice.stage4_read_q$_SDFF_PP0_/CLK
    MISS 1 repeaters whose loads all lie in region root_table stand outside it, such as _049624_
    MISS macro clock driver macro_clock_driver_0 stands 42.9 um from g_slice[0].u_slice.u_sram_left.u_macro/clk, over the 8.0 um the plan allows
    MISS clock net clknet_leaf_87_clk feeds macro drivers of slice 0 and also drives g_slice[1].u_slice.stage4_read_q$_SDFF_PP0_/CLK

Every line above equals run r36's, so the moves of the tree builder's and the
segment repair's options into tools/ changed no layout and no netlist. The
run took 214 minutes against run r36's 93 at the same four threads; its
stage times were not compared with run r36's. Before it, 13 GB of the disk were in use and 119 GB free,
and the machine held no earlier release build folder.

CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed 29 steps and
failed none in 8 minutes 35 seconds on b295f10, the release commit.
