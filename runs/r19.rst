Run r19: spare clusters in the base of both grades
==================================================

``make place`` and ``make GRADE=1333 place`` at commit 1a1b0a7 (the spare
clusters inserted once the taps stand), then CI's placement steps, ``make
final`` for both grades and ``make signoff-grade SIGNOFF_ARGS=--record`` for
each, at four threads. The clock tree was still release 1.2's, of RVT cells.

The insertion placed 40 clusters of 16 cells (640 cells, 74.65 um\ :sup:`2`)
and the placer and every repair after it left them where they stood::

    [INFO FLW-0963] 40 spare clusters, 640 cells.
    [INFO FLW-0958] 80 spare flops held.
    [WARNING RSZ-9918] 80 constant output(s), such as spare_c00_tiehi/H, hold too many pins or too much wire and were left so.

The warning is the tie fanout repair meeting the dont-touch tie nets, which is
what the marking is for. The stitch put the 80 spare flops on the chains of
their domain (chains 0 to 6 grew to 1,407 or 1,408 flops, chain 7 to 1,755),
and equivalence of the placed netlist, the placement check, the bus check and
the early sign-off passed on both grades.

Placement, judged against release 1.2
--------------------------------------

Release 1.2's placements were read again from run r18's databases with the
same reports. Cells and area leave out taps and fill, and the path groups give
the worst setup slack at placement with ideal clocks. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, r17
     - 1.125 GHz, r19
     - 1.333 GHz, r17
     - 1.333 GHz, r19
   * - Cells, cell area
     - 31,503, 6,076.5 um²
     - 32,391, 6,275.2 um²
     - 31,760, 6,259.6 um²
     - 32,124, 6,189.4 um²
   * - Utilization with macros
     - 49%
     - 50%
     - 50%
     - 50%
   * - ``clk``, ``ring_clk`` groups
     - +82.1, +1307.3
     - +78.8, +1290.1
     - +38.2, +1274.2
     - +64.9, +1146.7
   * - Bounded crossings (``path delay``)
     - +170.4
     - +221.7
     - +193.8
     - +69.5
   * - Read, macro pins to read station
     - +579.6
     - +579.4
     - +440.7
     - +440.9
   * - Key, port flops to root entries
     - +104.2
     - +133.1
     - +92.0
     - +87.8
   * - Key, root table to macro field
     - +630.9
     - +635.2
     - +490.3
     - +501.2
   * - Key, into the slices
     - +386.4
     - +389.1
     - +226.8
     - +226.9
   * - Row index
     - +114.6
     - +109.8
     - +86.9
     - +101.1
   * - Reduction, slices to column winner
     - +148.4
     - +201.9
     - +180.9
     - +94.8
   * - Reduction, columns to east edge
     - +218.8
     - +255.7
     - +183.4
     - +70.2

The spares cost their own area and, in the 1.125 GHz grade, about 120
um\ :sup:`2` of other cells; the 1.333 GHz grade came out smaller than
before. Every segment stayed positive at placement. The reduction of the
1.333 GHz grade lost 86 and 113 ps at placement, and the bounded crossings
from the ring node into the root table lost 124 ps there. We read both as
placement moving with the new fixed cells rather than as a cost of the
spares, since neither path passes a cluster's rows, and both came back once
routed (below). We judged the base good enough to route.

Routed and signed off
---------------------

Neither grade needed the route repair::

    route repair: not run, routed timing met (setup 73.4 ps, hold 9.2 ps)
    route repair: not run, routed timing met (setup 22.6 ps, hold 8.2 ps)

Both configurations passed, each with its record renewed::

    SIGNOFF PASS leveret: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leveret-1333: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks and the spare check passed on both routed databases
(worst reach 27.4 and 27.3 um against 30 um, spare share 1.12% and 1.11%).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.125 GHz, r17
     - 1.125 GHz, r19
     - 1.333 GHz, r17
     - 1.333 GHz, r19
   * - Setup slack at SS
     - +74.3 ps
     - +74.2 ps
     - +27.8 ps
     - +22.2 ps
   * - Hold slack at FF
     - +4.1 ps
     - +9.3 ps
     - +4.0 ps
     - +6.3 ps
   * - Placed cells, cell area
     - 34,974, 6,480.7 um²
     - 36,094, 6,645.3 um²
     - 36,914, 6,721.3 um²
     - 37,428, 6,725.9 um²
   * - SLVT
     - 3.5%
     - 2.2%
     - 7.5%
     - 4.3%
   * - Clock skew, port skew
     - 23.3, 7.6 ps
     - 38.7, 7.9 ps
     - 26.8, 8.3 ps
     - 20.6, 5.7 ps
   * - Power at TT, IR drop (estimates)
     - 143.9 mW, 1.11%
     - 144.7 mW, 1.11%
     - 170.7 mW, 1.31%
     - 170.3 mW, 1.56%
   * - Routed bus check, worst segment
     - +130.2 ps (row index)
     - +112.4 ps (row index)
     - +87.1 ps (row index)
     - +84.2 ps (key, port flops to root)

The routed reduction of the 1.333 GHz grade read +111.3 and +163.5 ps, above
release 1.2's +100.4 and +101.3 ps. The worst setup paths of the 1.333 GHz
grade are request inputs (``req_addr[23]``, +22.2 ps) and so are its worst
hold paths after a scan input (``req_tag[6]``, +9.0 ps), which left the
request inputs a window of 31.2 ps, as in release 1.2. Run r20 takes that on.

Not run here: the ECO's sign-off, the hand-off views and the release run.
