==============================
Leveret-LPM integration notes
==============================

Leveret-LPM is a hard block, one per ingress pipeline. It takes lookups from
the parser on its west edge, returns results to the adjacency block on its east
edge 11 cycles later, and is written over the register ring on its north edge.
The die is 250.128 x 127.44 um, with a core of 245.808 x 123.12 um, and
holds 36 bucket entries in 24 SRAM macros. The outline is fixed at RTL freeze,
and the LEF gives the final figure. The behaviour at the ports is specified in
doc/interface.rst, and the block's floorplan and budgets in doc/plan.rst.

The block comes in two speed grades that drop into the same slot, at 1.125
GHz (889 ps) and at 1.333 GHz (750 ps), in an area-reduced derivative of
the 1.125 GHz grade with a smaller die (section "Area-reduced derivative"),
and in a large-table derivative of that grade with 256 buckets and a larger
die (section "Large-table derivative"). What follows holds for all of them
unless one is named.


Changes in release 1.4
======================

Release 1.4 changes one result: a lookup that falls to a bucket default
marked as a discard route (``D[13]`` = 1) returns ``res_hit`` 0 with the
default's next hop (section "Adjacency side"). Software must clear ``D[13]``
in every row it writes before the chip moves to this release.

In both grades the change is made on release 1.3's routed layout in metal and
vias alone. The chip therefore needs new masks of M1 to M5 and V1 to V4 only,
and every other mask of release 1.3 stands. The outline, the pins with their
shapes, layers and order, the supply pins, the clock tree and its insertion
delays (within 0.1 ps) and the port budgets are those of release 1.3. The
netlist, the GDS and the SPEF change in the 18 rerouted nets and the 10 spare
cells that they reach, and the LEF's obstructions take in the changed metal.
The Liberty views and the resolved constraints are written again from the
changed layout. In the constraints only the budgets' reference register
changed, to another clock pin of nearly the same arrival.

Speed grades
============

Both grades are laid out from the same RTL by the same scripts, and they share
everything that the chip sees outside the timing:

- the die and core (250.128 x 127.44 um), with every pin at the same place, on
  the same layer, with the same size and in the same order as in release 1.0,
  so the same LEF pin shapes and the same chip wiring serve either,
- the function, the register map and the 11-cycle latency,
- the supply pins on M9 and the 3% share of static IR drop per rail,
- the 40 spare clusters at the same planned places (section "Spare cells").

They differ in the core period and the budgets written in it, in the layout
inside the outline, and so in the hand-off views:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz
     - 1.333 GHz
   * - ``clk`` period
     - 889 ps
     - 750 ps
   * - Request input and ``req_hold`` output budgets (65%)
     - 578 ps
     - 488 ps
   * - Scan ports in the functional mode (half period)
     - 445 ps
     - 375 ps
   * - Result outputs, ring, ``ring_clk``, shift clock
     - 400 ps, 2 ns, 4 ns, 10 ns
     - the same
   * - Power at TT on the workload (estimate)
     - 144.4 mW, run r20
     - 170.2 mW, run r20
   * - Macro power taken for IR analysis
     - 2.5 mW a macro
     - 2.97 mW a macro
   * - Layout, LEF obstructions, Liberty, SPEF, netlist
     - the grade's own full build
     - the grade's own full build

The two LEFs have the same size and pins but different obstructions, since
the routing inside differs. The Liberty views give each grade's own clock
insertion delay and port arcs, and the chip must take the view of the grade it
places.


Area-reduced derivative
=======================

The derivative is the 1.125 GHz grade in a smaller slot. Its die is 223.56 x
113.94 um (25,472 um\ :sup:`2`) with a core of 219.24 x 109.62 um, against
250.128 x 127.44 um for the grades. It is the same block in everything that
the chip sees apart from the outline and the pin positions:

- the same ports, each on the same edge, in the same order along the edge and
  with the same spacing as in release 1.0, on the same layers and with the
  same pin shapes,
- the same port budgets, clocks, modes and eight scan chains (chain 7 holds
  1,769 flops with the ring-domain spares), the same function,
  register map and 11-cycle latency, and the same RTL as release 1.4,
- the supply pins on M9 and the 3% share of static IR drop per rail.

Each edge's pins are moved along the edge as one group by a whole number of
pin tracks:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.0 to 1.4 (um)
     - Derivative (um)
   * - west
     - request pins and ``req_hold``
     - y = 55.12 to 72.30
     - y = 48.40 to 65.58
   * - east
     - result pins
     - y = 55.12 to 72.30
     - y = 48.40 to 65.58
   * - north
     - ring pins, ``ring_clk``, ``ring_rst_n``
     - x = 138.25 to 158.80
     - x = 127.31 to 147.85
   * - south
     - ``clk``, ``rst_n``, scan ports
     - x = 26.60 to 64.72
     - x = 24.11 to 62.22

``make VARIANT=compact handoff`` builds the derivative's views in
``build/compact/handoff/`` from its own routed database, the same set and in
the same way as for the grades (section "Hand-off views"). Its LEF has the
smaller outline, and its Liberty views give its own insertion delays, which
are up to 35 ps longer for ``clk`` at SS than those of the 1.125 GHz grade's
hand-off views (run r35's layout). Since release 1.9 the macros' clock
drivers join the tree before it is built, so the macros are clocked with the
registers, and the ``clk`` minimum at SS rose by 15 ps against release 1.8's
(206.6 / 275.8 ps).

.. list-table::
   :header-rows: 1

   * - Clock and model
     - Derivative, min / max (ps)
     - 1.125 GHz grade, release 1.4 (ps)
   * - ``clk``, SS
     - 221.7 / 256.4
     - 187.2 / 255.5
   * - ``ring_clk``, SS
     - 170.2 / 186.5
     - 144.8 / 159.8
   * - ``clk``, FF
     - 136.0 / 159.3
     - 114.3 / 158.2
   * - ``ring_clk``, FF
     - 104.7 / 116.8
     - 92.1 / 104.1

The figures are at a rising clock edge with 20 ps of input transition and are
estimates, as the models are. In run r35 the derivative drew 143.8 mW at TT on
the workload and dropped 1.08% on both rails (estimates), about the same as
the 1.125 GHz grade.


Large-table derivative
======================

The large-table derivative is the 1.125 GHz grade with 256 buckets behind a
root table of 256 entries, for a higher-end part. Its die is 336.528 x 170.64
um (57,425 um\ :sup:`2`) with a core of 332.208 x 166.32 um. It holds 24
``fakeram_256x64`` of 16.72 x 42 um in four columns of three slices. It is the
same block as the 1.125 GHz grade in everything that the chip sees apart from
the table's depth, the outline and the pin positions:

- the same ports, each on the same edge and in the same order along the edge
  as in release 1.0, on the same layers and with the same pin shapes,
- the same port budgets, clocks, modes, eight scan chains, entry and default
  formats, register map and latency of exactly 11 cycles, so the adjacency
  block's schedule is the same for both parts,
- the ``COMMAND`` index is 8 bits wide (doc/interface.rst, "Large-table
  derivative"), so software addresses rows and root entries 0 to 255,
- the supply pins on M9 and the 3% share of static IR drop per rail.

Each edge's pins keep their order and spacing and move along the edge as one
group by a whole number of pin tracks. The ring pins stand above the ring
node, which sits over the first column, near the writer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.0 to 1.4 (um)
     - Large-table derivative (um)
   * - west
     - request pins and ``req_hold``
     - y = 55.12 to 72.30
     - y = 76.72 to 93.90
   * - east
     - result pins
     - y = 55.12 to 72.30
     - y = 76.72 to 93.90
   * - north
     - ring pins, ``ring_clk``, ``ring_rst_n``
     - x = 138.25 to 158.80
     - x = 88.62 to 109.16
   * - south
     - ``clk``, ``rst_n``, scan ports
     - x = 26.60 to 64.72
     - x = 45.71 to 83.82

``make VARIANT=large handoff`` builds its views in ``build/large/handoff/``
from its own routed database, the same set and in the same way as for the
grades (section "Hand-off views"). Its clock insertion delays are longer than
the 1.125 GHz grade's, because its tree spans a wider die, and the chip's
tree must allow for them:

.. list-table::
   :header-rows: 1

   * - Clock and model
     - Large-table derivative, min / max (ps)
     - 1.125 GHz grade, release 1.4 (ps)
   * - ``clk``, SS
     - 250.4 / 280.7
     - 187.2 / 255.5
   * - ``ring_clk``, SS
     - 206.4 / 224.8
     - 144.8 / 159.8
   * - ``clk``, FF
     - 157.6 / 181.8
     - 114.3 / 158.2
   * - ``ring_clk``, FF
     - 132.0 / 147.0
     - 92.1 / 104.1

The figures are at a rising clock edge with 20 ps of input transition (views
of run r38's layout, release 1.10) and are estimates, as the models are. The
``clk`` delays are within 6 ps of release 1.6's (244.6 / 309.5 ps at SS,
155.3 / 199.4 ps at FF) or shorter, and the ``ring_clk`` delays within 6 ps
of release 1.6's (205.1 / 223.9 ps at SS, 126.8 / 146.0 ps at FF). Release
1.9's ``ring_clk`` delays were 28 to 51 ps longer, and release 1.10 builds
that tree again on its own (doc/plan.rst, "Clock tree" of the large-table
derivative).

In run r38 the derivative drew 147.3 mW at TT on the workload, 135.8 mW of it
in the macros and 3.79 mW in the clock trees, and dropped 0.79% on VDD and
0.78% on VSS (estimates). It
carries 85 spare clusters of the usual kinds: 71 in the core domain, one
below and one in each slice among them, and 14 on ``ring_clk``, one in each
slice for the row staging, one at the ring node and one beside the writer.
Every core logic cell lies within 30 um of a core cluster (26.5 um routed)
and every ring-domain cell within 60 um of a ring cluster (39.4 um).
runs/spares_large.rst lists them with their routed centres.


Pins
====

Port budgets are the share of the cycle that the chip may use outside the
block. They are counted from the mean clock arrival at the block's port
registers, so the chip's clock tree must account for the block's insertion
delay, which the Liberty view gives. The block is timed with minimum input and
output delays of 0.

.. list-table::
   :header-rows: 1
   :widths: 10 38 12 40

   * - Edge
     - Pins
     - Clock
     - Chip's budget
   * - west
     - ``req_valid``, ``req_vrf[7:0]``, ``req_addr[31:0]``, ``req_tag[15:0]``
     - ``clk``
     - 578 ps input delay (65%)
   * - west
     - ``req_hold``
     - ``clk``
     - 578 ps output delay (65%)
   * - east
     - ``res_valid``, ``res_tag[15:0]``, ``res_next_hop[11:0]``, ``res_hit``
     - ``clk``
     - 400 ps output delay
   * - north
     - ``ring_in_valid``, ``ring_in_data[63:0]``
     - ``ring_clk``
     - 2 ns input delay
   * - north
     - ``ring_out_valid``, ``ring_out_data[63:0]``
     - ``ring_clk``
     - 2 ns output delay
   * - north
     - ``ring_clk``, ``ring_rst_n``
     -
     -
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk`` or ``ring_clk`` in shift
     - 10 ns shift clock

Positions along an edge are measured from the die's south-west corner. In
both grades the request and ``req_hold`` pins lie on the west edge between y = 55.08 and
72.36 um, and the result pins on the east edge over the same span. The ring
pins are on the north edge from x = 120.62 to 176.17 um, and the south pins
from x = 26.57 to 64.80 um.

All outputs come straight from flops. ``VDD`` and ``VSS`` are pins on M9.
The block routes signals on M1 to M7 and its power mesh on M8 and M9, so no
chip wiring can pass over it.


Clocks and resets
=================

``clk`` runs at 889 ps (1.125 GHz), or at 750 ps (1.333 GHz) in the faster
grade, and ``ring_clk`` at 4 ns (250 MHz). The two
are asynchronous, and all crossings between them are inside the block. In shift
mode both run at 10 ns. No clock leaves the block, and there is no divided
clock.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously.
Each is synchronized to its clock inside the block, so the clock must run
for the reset to take effect and to end. Hold each low for at least two rising
edges of its clock.

At power-up both resets must be asserted, and ``rst_n`` must stay low until
``ring_rst_n`` has been low for at least four rising ``ring_clk`` edges. The
ring's commit request flop is cleared only by the ring reset, and a core that
left reset first would take its random start value as a table commit. After
that either reset can be applied alone. A core reset leaves the ring working,
and a ring reset leaves lookups going on. The cycle at which each port accepts
again is given in the interface document.


Parser side
===========

The parser sits across the die, behind top-level repeaters without flops.
The request path from the parser's flops through those repeaters to our pins
gets 578 ps of the 889 ps cycle at SS with OCV, and so does the path from
``req_hold`` back to the parser's flops. The block keeps the remaining 311 ps.
In the 1.333 GHz grade the chip gets 488 ps of the 750 ps cycle, and the
block keeps 262 ps.
Its request flops and the ``req_hold`` flop stand within about 5 um of the
west edge. The repeater chains must be sized and placed for these budgets, and
the clocks of the parser and the block balanced, since any skew between them
eats into the same figure.

When ``req_hold`` is high in a cycle, the parser must send no request in the
next one. Outside resets this happens once per table commit.


Adjacency side
==============

The adjacency block schedules against a fixed latency. A request in cycle t
returns its result in cycle t+11, always, and the result port has no
back-pressure. ``res_valid`` marks each result, and the fields are 0 in all
other cycles. Lookups in flight when a core reset acts are dropped without a
result, so the adjacency block should take ``res_valid`` as the mark of a
result rather than count requests. It has 400 ps of the cycle from our pins to
its flops.

From release 1.1 a request that the parser sent in a write slot, against the
hold, returns ``res_hit`` 0 with next hop 0xFFF, while an address with no
route returns ``res_hit`` 0 with next hop 0. A result with ``res_hit`` 1 is a
route whatever its next hop, 0xFFF included. The adjacency block can count the
first kind as lookups that were never made.

From release 1.4 a bucket default with bit ``D[13]`` set is a discard route.
A lookup that falls to it returns ``res_hit`` 0 with the default's next hop,
which software keeps off 0 and 0xFFF, so the adjacency block can drop the
packet and count it under that next hop. Up to release 1.3 the block ignored
``D[13]``, and software was never told to write it 0. Before a chip moves to
release 1.4, software must therefore clear ``D[13]`` in every row it writes,
and rewrite any row whose ``D[13]`` may be set. Otherwise a default with a
stale ``D[13]`` turns into a discard.


Register ring
=============

The ring is a daisy chain. ``ring_out_*`` of one node drives ``ring_in_*`` of
the next, and the last node returns to the ring master. Each node adds one
flop stage, so a word takes one ring cycle per node. The hop count in bits
[63:60] selects the node: the first node after the master is reached with hop
0, the next with hop 1, and so on up to 15. A node passes a request with the
hop count decremented and answers one with hop 0, and the response then goes on
around the ring to the master. Each Leveret-LPM on the chip is one node.

The block's part of each ring path is within its 2 ns budget on either
side. The wiring and clock skew between two nodes have to fit into what the two
blocks leave of the 4 ns cycle. A node in reset drops the words that reach it,
so the master should time out and resend.


Scan
====

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold the ``clk`` domain and chain 7 the ``ring_clk`` domain, so no chain mixes
clocks. From release 1.3 the spare flops are on the chains as well. Chain 7
holds the ring node, the row staging of all slices and the ring node's two
spare flops, 1,755 flops, and the core chains hold 1,407 or 1,408 each, 11,610
scan flops in all (run r20), in both grades. Shift runs at 100 MHz with ``scan_en`` high. All clock
gates are then open, and the macros' chip and write enables are forced low, so
shifting cannot write the SRAMs. The capture cycle is timed in the functional
mode.

The eight reset synchronizer flops are the only registers off the chains.
Keep ``rst_n`` and ``ring_rst_n`` high during test, so that the internal resets
are inactive and known. Capture cycles can load any state, and with
``scan_en`` low they can write the macros. After testing, both domains are
reset in the power-up order above and software loads the tables again.


Spare cells
===========

From release 1.3 both grades carry 40 clusters of spare cells, so that a logic
fix after tape-out changes only metal and via masks. Each cluster holds two
scan flops (SDFHx1), four INVx1, a BUFx4, NAND2x1, NOR2x1, AND2x2, AOI21x1,
OAI21x1, XOR2x2 and AO32x1, all RVT, with a TIEHIx1 and a TIELOx1 of its own.
Every spare is named ``spare_<cluster>_<cell>``, for example
``spare_c14_nand``, and the tie nets are ``spare_<cluster>_high`` and
``spare_<cluster>_low``. The cells are fixed in place and marked dont-touch in
the database.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Where
     - Clusters
     - Names and centres
   * - root table
     - 10
     - ``c00`` to ``c07`` at x = 14.4 and 38.8 um, y = 17.6, 48.3, 79.1 and
       109.9 um; ``c12`` below the request port (4.3, 54.0); ``c13`` below
       the writer (46.7, 122.6)
   * - root encoder strip
     - 4
     - ``c08`` to ``c11`` at x = 53.6 um, the same heights
   * - slice channels
     - 12
     - ``c14`` to ``c25``, slice 0 to 11, in the middle of each channel, at
       y = 31.6, 55.4, 79.1 and 102.9 um in each column
   * - block winner, reduction, result port
     - 3
     - ``c26`` (148.3, 58.9), ``c27`` (239.3, 58.3), ``c28`` (245.8, 54.0)
   * - field rows south and north of the macros
     - 8
     - ``c29`` to ``c32`` at y = 8.7 um, ``c33`` to ``c36`` at y = 118.7 um
   * - east band
     - 2
     - ``c37`` (240.0, 21.7), ``c38`` (240.0, 98.7)
   * - ring node
     - 1
     - ``c39`` (148.4, 118.7), flops on ``ring_clk``

These are the planned centres. The routed positions of every spare are in the
DEF and in the spare table of run r20. Every logic cell of the core domain
lies within 30 um of a core cluster.

Release 1.4 used 10 spares in each grade, the same in both: both flops and
``inv_0`` of ``c20``, both flops, ``inv_0``, ``inv_1``, ``nor`` and ``nand`` of
``c26``, and ``and`` of ``c27`` (doc/plan.rst, "Metal-only change of release
1.4"). Those three clusters are no longer complete, and the other 37 are as
release 1.3 left them.

The derivative carries 45 clusters of the same kinds at places of its own: 37
in the core domain by the same rules, with the farthest core logic cell within
30 um of one, and eight on ``ring_clk``, ``c37`` at the ring node, ``c38`` to
``c43`` in the channels of slices 1, 2, 5, 6, 9 and 10 and ``c44`` beside the
writer, so that every ring-domain logic cell, the row staging included, lies
within 60 um of one.
runs/spares_compact.rst lists them with their routed centres.

An ECO reaches a spare as follows. To use a gate input, cut it from its tie
net and connect the new signal. Leave the tie cells in place, since the other
spares still hang on them. A gate output needs only a new wire. A spare flop
already sits on a clock leaf of its domain and on a scan chain, so an ECO that
uses it connects D and takes its QN output, which also drives the next scan
input. It needs no change to the clock tree. Before the ECO, the dont-touch
marks on the cells that it uses must be cleared in the database.


Power
=====

The block is fed through its M9 pins. Its share of the static IR drop is 3% of
the supply on each of VDD and VSS, measured from those pins, and the chip's
grid must keep its drop to the pins within the chip's share, because the
two add. For the analysis each macro is taken as read every cycle at 2.5 mW,
60 mW for the 24 macros, and at 2.97 mW (71.3 mW) in the 1.333 GHz grade. The
measured drop and power are reported with each sign-off run.

Release 1.4's 1.125 GHz grade (run r22) draws 144.4 mW at TT on the
testbench's workload, most of it in the macros, as release 1.3's did. The macro figure rests on
their typical-only view and is an estimate. The static drop is 1.11% on VDD
and 1.10% on VSS, within the 3% share. The 1.333 GHz grade draws 170.2 mW,
about 160 mW of it in the macros, and drops 1.31% on VDD and 1.30% on VSS.
These are estimates too, because the macros' share of the current is the
assumed figure per macro rather than one of their own.


Hand-off views
==============

``make handoff`` builds these views in ``build/handoff/`` from the database
of the 1.125 GHz grade's release 1.4 metal-only change, and ``make GRADE=1333
handoff`` builds the 1.333 GHz grade's in ``build/g1333/handoff/`` from its
own. These are the masks that the chip receives. Each timing view is written in a session that
loads only its own corner, so that no corner's delays leak into another's, and
from the constraints without their driving cells, which the model would
otherwise count into every arc.

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 50

   * - View
     - Corner
     - Mode
     - How it is made
   * - ``leveret.gds``
     - none
     - none
     - the routed block with the macro and cell layouts merged in
   * - ``leveret.lef``
     - none
     - none
     - abstract of the final database: outline, pins with their edges and
       layers, obstructions on M1 to M9
   * - ``leveret.v``
     - none
     - none
     - final gate-level netlist with the scan chains stitched
   * - ``leveret.spef``
     - all
     - none
     - parasitics extracted from the final database. ASAP7 has one set of
       extraction rules, so one file serves every corner
   * - ``leveret_SS.lib``
     - SS
     - functional
     - timing model of the ports from the final database and its parasitics
       (estimate, since the macro paths rest on the typical-only view)
   * - ``leveret_FF.lib``
     - FF
     - functional
     - as the SS model, at the fast corner (estimate)
   * - ``leveret_func.sdc``
     - none
     - functional
     - the functional constraints with the port budgets resolved against the
       built clock tree, and the crossing constraints with their reasons
   * - ``leveret_shift.sdc``
     - none
     - scan shift
     - the shift-mode constraints, written the same way
   * - ``insertion.txt``
     - SS, FF
     - functional
     - the clock insertion delay that the two timing models give

The models state the clock insertion delay as the minimum and maximum clock
tree path of each clock pin. At a rising clock edge with 20 ps of input
transition, the models of release 1.3 (run r20) give these figures, which
are estimates, as the models are. Release 1.4's models (run r22) give the
same figures within 0.1 ps. With the LVT clock tree of release 1.3 the
1.125 GHz grade's ``clk`` insertion fell by 73 to 85 ps at SS from release
1.1's, while the 1.333 GHz grade's maximum fell by 20 ps at SS and its minimum
rose by 6 ps at SS and 13 ps at FF from release 1.2's. The chip's tree must be
balanced to the view of the grade it places.

.. list-table::
   :header-rows: 1

   * - Grade and clock
     - SS, min
     - SS, max
     - FF, min
     - FF, max
   * - 1.125 GHz, ``clk``
     - 187.2 ps
     - 255.5 ps
     - 114.3 ps
     - 158.2 ps
   * - 1.125 GHz, ``ring_clk``
     - 144.8 ps
     - 159.8 ps
     - 92.1 ps
     - 104.1 ps
   * - 1.333 GHz, ``clk``
     - 268.4 ps
     - 331.9 ps
     - 156.2 ps
     - 204.4 ps
   * - 1.333 GHz, ``ring_clk``
     - 168.0 ps
     - 183.0 ps
     - 101.8 ps
     - 114.1 ps

The minimum and maximum take in the spread of the block's clock leaves and the
5% derates of the constraints. Since the port budgets are counted from the
mean arrival at the port registers, the chip's tree must bring ``clk`` to the
block's pin earlier than to the parser's and the adjacency block's flops by
about the block's insertion delay.

The block's share of the static IR drop is 3% per rail at the M9 pins, with
the figure measured at sign-off.


Known limitations
=================

Each item below names the part it concerns and the run or reason behind it.
The README lists them in a line each. Nothing stands in a pending list of
sign-off.

Every part
----------

- The SRAM macros have a typical-only timing view. Every figure that involves
  them (their paths, the power and IR drop they cause, and the block's
  Liberty views) is an estimate.
- The IR analysis is static only.
- The DRC deck runs on a drawn subset of the die's windows at each sign-off:
  68 of 338 in the base part, 56 of 276 in the area-reduced derivative and
  123 of 612 in the large-table derivative (release run r29).
- The base part has about 29,200 cells after synthesis and 35,000 to 37,000
  after layout, against the requirements' estimate of about 48,000, which no
  allowed bucket size comes near (runs/sizes.rst). The specification's ceiling
  is 72,000. The large-table derivative has 48,096 after synthesis and 61,070
  after layout against a ceiling of 102,000, because its root table and
  encoder are twice the base's (run r38).
- The worst-path reports of ``make path-groups`` read the port budgets lower
  than sign-off does, because their timer counts from the reference
  register's early arrival with reconvergence credit (run r13).
- The macro wrapper exists once for each macro (``rtl/lpm_sram.sv`` and
  ``rtl/lpm_sram_large.sv``, three lines apart). One file with the macro and
  address width chosen by ``LEVERET_LARGE`` gave netlists equal to release
  1.6's for all four parts, but sign-off's design item failed for the
  large-table derivative with "1 macros of the RTL are missing from
  "macros": fakeram7_128x64", both with an ``else`` branch and with a separate
  ``ifndef`` block, because the item finds macro names in the RTL text outside
  the design's defines (run r31). The two files stay.

Base part, both grades
----------------------

- The request inputs are the tightest ends of the 1.333 GHz grade: +30.3 ps
  of setup slack on the metal-only change and +34.3 ps on the full build, and
  the full build's worst hold, +11.8 ps, is a request input too, because the
  budget counts from the mean clock arrival at the port registers and the 5%
  derate of the whole clock latency falls on both sides (run r22; doc/plan.rst,
  "Insertion delay").
- The ring-domain row staging in the slice channels lies up to 159 um from
  the only ring-domain spare cluster, at the ring node (run r20).
- After release 1.4's metal-only change, 30 core logic cells of the 1.125 GHz
  grade and 32 of the 1.333 GHz grade lie more than 30 um (at most 32.4 um)
  from a complete core spare cluster, since clusters c20, c26 and c27 gave
  cells to the change. The spare check reports this on a changed database and
  does not require it (run r22).
- The discard mask's net from the stage 9 registers to the stage 10 hit
  register runs 109 um on M2 to M5, outside the M6 and M7 that the bus plan
  gives the reduction's last segment, so that the M6 and M7 masks stand. The
  bus check lists it as wire outside the plan (run r22).
- The metal-only change rebuilds release 1.3 from its commit, so it needs the
  project's git history.

Area-reduced derivative
-----------------------

- Its row index segment has +104.3 ps of routed slack, against +107.6 ps in
  release 1.5 and a target of no less (run r35; +93.9 ps in run r33). The
  select region brought the segment's wire from 13,432 to 6,726 um, but the
  bits now leave the lane at mid-height and reach the far slices of the top
  row over longer repeater trees, which the flow's repair leaves alone above
  its 60 ps margin. A higher margin for placement's bus repair and a repair
  of the segment alone gave +86.4 and +91.3 ps and were not kept (run r33).
- Its fullest slice channel is 63.4% placed, 1.6 points under the limit
  (run r33).

Large-table derivative
----------------------

- Its worst setup path is a request input at +43.1 ps, against +53.8 ps (a
  group select of stage 3) in release 1.6 and a target of +50 ps, and the
  narrowest request window is 75.9 ps on the flow's parasitics against 85.6
  ps (run r38; +45.0 and 77.7 ps in run r35). The tree's latency is back
  below release 1.6's, but the request registers arrive about 8 ps later at
  FF, against the budgets' reference register, than at SS, and hold takes one
  more buffer. Three attempts are in run r35.
- Its clock trees draw 3.79 mW at TT against 3.66 mW in release 1.6 and a
  target of 3.75 mW (run r38). The ``ring_clk`` tree, built on its own since
  release 1.10, has 104 buffers (92 in release 1.6, 109 in release 1.8) and
  draws 0.146 mW, against 0.132 mW in release 1.8, in a trunk of larger cells;
  at the builder's looser aims it grew to 118 and 159 buffers (run r38).
- Its last reduction segment routes at +155.1 ps, against +182.8 ps in release
  1.9 and a target of +130 ps, and its key segment into the root table at
  +97.0 ps against +122.1 ps, behind 63 ps of hold buffers (run r38).
- It repairs with a setup margin of 25 ps instead of 60 ps, so that its
  request inputs get their hold buffers (run r28).
- Of the crossings of the root table's last GCell column over its full height,
  514 still come from top-level repeaters in the lane, whose loads lie both in
  and outside the root table. Global route leaves no edge over capacity
  (run r33).
