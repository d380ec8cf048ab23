Trial sizes
===========

The bucket row holds ``ENTRIES`` entries, 24 to 36 in steps of three, and
the specification asks for the size nearest the 48,000-cell estimate. We
synthesized the RTL of commit 152056f at every allowed size, flat, at the
slow corner and 889 ps, with registers kept as written. Slack is the
synthesis tool's own layout estimate.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Flops
     - Clock gates
     - Cell area (um²)
     - Macro area (um²)
     - Slack (ps)
   * - 24
     - 25,760
     - 10,265
     - 207
     - 4,453
     - 5,504
     - +4
   * - 27
     - 26,723
     - 10,577
     - 214
     - 4,600
     - 6,192
     - +1
   * - 30
     - 27,527
     - 10,889
     - 221
     - 4,741
     - 6,880
     - +3
   * - 33
     - 28,362
     - 11,220
     - 229
     - 4,868
     - 7,568
     - +5
   * - 36
     - 29,232
     - 11,532
     - 236
     - 5,017
     - 8,256
     - +4

Each step of three entries adds two macros and about 850 cells, because
the 128-entry root table (6,912 flops) and its encoder dominate and do
not grow with the bucket. No allowed size comes near 48,000 cells, so we
took the nearest, 36 entries (twelve slices, 24 macros), and added
nothing to reach a size. The layout adds about 6,800 cells (clock tree,
hold and repair buffers), which brings the routed design to about 36,000.
