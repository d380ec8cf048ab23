Run r20: LVT clock tree and a hold margin of 20 ps in both grades
==================================================================

After run r19 the request inputs were again the tightest ends of both grades,
with a setup-to-hold window of 31.2 ps at 750 ps. We read what the clock's
insertion delay is made of on release 1.2's routed 1.333 GHz database
(doc/plan.rst, "Insertion delay"): 92% of it at SS is cell delay in seven
levels of RVT buffers, and 25 ps is wire. A designed spine along the middle
line would save at most part of that wire, so we built none. A faster Vt for
the clock cells shortens the delay that all port registers and the budget's
reference register share.

Trial builds at commit e1deaca with the tree's buffers, the clock gates and
the macros' clock drivers in LVT gave, at sign-off:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup at SS
     - Hold at FF
     - Request inputs, setup and hold
   * - 1.333 GHz, RVT tree (r19)
     - +22.2 ps
     - +6.3 ps
     - +22.2, +9.0 ps
   * - 1.333 GHz, LVT tree
     - +29.5 ps
     - +12.9 ps
     - +29.5, +13.6 ps
   * - 1.125 GHz, RVT tree (r19)
     - +74.2 ps
     - +9.3 ps
     - +74.2, +11.2 ps
   * - 1.125 GHz, LVT tree
     - +104.7 ps
     - +7.9 ps
     - +104.7, +7.9 ps

The 1.125 GHz grade spent its gain on the setup side and lost 1.4 ps of hold.
Its hold repair aimed only 10 ps past each end, while the 1.333 GHz grade's
aimed 20 ps past since run r15. With over 100 ps of setup slack at the
request inputs that grade can take the same margin, and a trial build with it
routed at +80.8 ps of setup and +15.6 ps of hold by the flow's reading. Both
changes went into the flow (commits 71b1aa2, 4e2fcc0 and c9d270f). This
run is ``make final`` of both grades at c9d270f and ``make signoff-grade
SIGNOFF_ARGS=--record`` for each, at four threads. The 1.333 GHz grade was
signed off at 4e2fcc0, before the margin moved, and its rebuild at c9d270f
gave the same routed DEF byte for byte, since its margin did not change.

Both configurations passed, with the record renewed::

    SIGNOFF PASS leveret: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leveret-1333: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks and the spare check passed on both routed databases,
and ``make GRADE=1333 check-cases`` saw every check refuse its bad inputs,
the spare check's five among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.125 GHz, r19
     - 1.125 GHz, r20
     - 1.333 GHz, r19
     - 1.333 GHz, r20
   * - Setup slack at SS
     - +74.2 ps
     - +82.6 ps (``req_valid``)
     - +22.2 ps
     - +29.5 ps (``req_addr[1]``)
   * - Hold slack at FF
     - +9.3 ps
     - +15.2 ps (``req_vrf[5]``)
     - +6.3 ps
     - +12.9 ps (``scan_in[3]``)
   * - Request inputs' window
     - 85.4 ps
     - 97.8 ps
     - 31.2 ps
     - 43.1 ps
   * - Mean ``clk`` arrival, SS and FF
     - 329.5, 182.8 ps
     - 226.6, 133.8 ps
     - 302.6, 165.2 ps
     - 288.8, 172.3 ps
   * - Clock skew, port skew, clock slew
     - 38.7, 7.9, 29.1 ps
     - 28.7, 4.9, 35.8 ps
     - 20.6, 5.7, 28.8 ps
     - 22.5, 4.7, 25.3 ps
   * - Placed cells, cell area
     - 36,094, 6,645.3 um²
     - 36,433, 6,602.9 um²
     - 37,428, 6,725.9 um²
     - 36,842, 6,636.5 um²
   * - Utilization (cells, taps and macros)
     - 51.0%
     - 50.9%
     - 51.3%
     - 51.0%
   * - SLVT
     - 2.2%
     - 2.5%
     - 4.3%
     - 6.1%
   * - Power at TT, leakage (estimates)
     - 144.7, 3.11 mW
     - 144.4, 3.12 mW
     - 170.3, 3.13 mW
     - 170.2, 3.13 mW
   * - IR drop, VDD and VSS (estimates)
     - 1.11%
     - 1.11%, 1.10%
     - 1.56%
     - 1.31%, 1.30%

Routed slack of each bus-plan segment at SS (``make check-bus`` on the final
DEF and its SPEF), in ps:

.. list-table::
   :header-rows: 1

   * - Segment
     - 1.125 GHz, r17
     - 1.125 GHz, r20
     - 1.333 GHz, r17
     - 1.333 GHz, r20
   * - Read, macro pins to read station (estimate)
     - +493.2
     - +514.3
     - +343.1
     - +381.3
   * - Key, port flops to root entries
     - +147.0
     - +132.8
     - +106.1
     - +107.3
   * - Key, root table to macro field
     - +581.3
     - +584.7
     - +441.0
     - +455.2
   * - Key, into the slices
     - +396.2
     - +420.3
     - +210.2
     - +196.5
   * - Row index, final select to the slices
     - +130.2
     - +114.7
     - +87.1
     - +80.8
   * - Reduction, slices to column winner
     - +163.1
     - +153.9
     - +100.4
     - +104.8
   * - Reduction, columns to east edge
     - +214.8
     - +170.4
     - +101.3
     - +93.0

The spare clusters by cluster and by region, as the spare check wrote them
from the routed DEFs, are in ``runs/spares_1125.rst`` and
``runs/spares_1333.rst``. Every core logic cell lies within 27.4 um of a
core cluster in both grades, the spares are 1.13% (1.125 GHz) and 1.12%
(1.333 GHz) of the standard-cell area, and the farthest ring-domain register,
a row staging flop of slice 0, lies 158 to 159 um from the ring node's
cluster.

.. image:: r20_spares_1333.png
   :alt: Routed placement of the 1.333 GHz grade with the spare clusters in red

.. image:: r20_spares_1125.png
   :alt: Routed placement of the 1.125 GHz grade with the spare clusters in red

Route repair with the spares in
-------------------------------

Neither grade's route repair ran, since both met timing once routed. To see
that the repair leaves the spares alone, we ran flow/route_repair.tcl by hand
on the 1.333 GHz grade's routed database with the core period cut to 690 ps,
so that it had misses to mend, and wrote the result to a scratch folder::

    route repair: run (setup -13.0 ps, hold 12.5 ps before; setup 9.2 ps, hold 12.2 ps after), 0 cells added, 139 resized, 471 nets routed again, 69633 fill cells removed, 69632 added

No spare appears among its changes. The spare check with the insertion record
passed on the repaired DEF, and each of the 1,440 spare pins was on the same
net as before.

Not run here: the ECO's sign-off and the release run, which follow on the
release commit.
