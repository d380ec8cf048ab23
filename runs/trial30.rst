Trial placement at 30 entries
=============================

The first floorplan followed the plan's 30-entry layout: a west band for
the request port and root table, two columns of five slices, and an east
band for the last stages. The outline came from the netlist (5,534 um² of
cells after the scan swap, 7,223 um² of macros) at 48%: a core of
230.7 x 114.5 um. Placement took 80 s.

.. image:: trial30_placed.png
   :width: 600

At the slow corner with ideal clocks the worst slack was -0.49 ps, on one
endpoint of the row index (stage 3 to 4): about nine levels of final
select, then one gate driving the broadcast to every slice's address
register. The key broadcast into the root table (stage 1 to 2) followed at
+10.8 ps. The congestion estimate showed 9 overflowing edges at the ring
pins on the north edge. The west band needed 67 um instead of the plan's
50, because the root table alone holds 3,278 um² at 55% density, and the
columns abutted, which pushed some pipeline flops up to 55 um away in
legalization.

We then moved to 36 entries (see the size trial), which needed a third
column, a west band sized from the root table's area, and rows left free
north and south of the macro field.
