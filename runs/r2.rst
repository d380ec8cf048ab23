Clock leaves, grid and bus layers
=================================

Commit 32b0d9c (layout) with the stage-1 port flops ungated (afd6e50), 36
entries. The whole sign-off run on this database took 14 minutes and
passed every check but ``record``; the rows of the pending list that r1
had left were then empty, and the run failed on them alone.

.. image:: r2_final.png
   :width: 600

Clock tree. The tree builder kept its new buffers out of every placement
region that had members, so 529 clock buffers sat in the free lane west of
the macro field and 406 of 622 leaves stood more than 15 um from their
flops. The regions are now emptied before the tree is built and refilled
before legalization (4 of 697 leaves beyond 15 um). Each macro gets its own
clock buffer beside its clock pin, fed from its slice's leaf, since a leaf
could otherwise carry four macro clock pins of 25 fF.

Power grid. Each rail carries about 205 mA, and with M7 to M9 at a 21.6 um
pitch an M7 strap alone took 9 mV of the 21 mV budget. M7, M8 and M9 are now
at a 10.8 um pitch (23 M9 pins a rail) and the M5 straps over the macros at
2.16 um.

Bus layers. OpenROAD sets layers only for all signal nets at once, so a
hook of the router's own applies the bus plan's layers to the nets between
its stations (48 to 124 nets a segment). The root-table-to-field segment
went from 13.5 um to 1,955 um on M6.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r1
     - r2
   * - Setup WNS at SS
     - +30.4 ps
     - +22.1 ps
   * - Hold WNS at FF
     - +4.7 ps
     - +10.2 ps
   * - Clock skew
     - 214.7 ps
     - 20.2 ps
   * - Clock-pin slew at TT (60 ps allowed)
     - 305.8 ps
     - 31.4 ps
   * - Port-register skew
     - 19.5 ps
     - 8.9 ps
   * - Static IR drop VDD / VSS (3% allowed)
     - 3.84% / 3.46%
     - 1.21% / 1.22%
   * - Power at TT (estimate)
     - 143.5 mW
     - 144.5 mW
   * - Mutants caught (26 of 30 needed)
     - 22
     - 26
   * - Cells placed, utilization
     - 36,056, 51.0%
     - 35,571, 50.7%

Excerpt::

    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row leveret:ir: remove the row
    OPEN  record       0 of 1 items passed

The setup slack fell by 8 ps. Its worst path is now the request input
(``req_addr[7]`` to ``stage1_addr_q[7]``) on its 578 ps budget, so the key
regions and the macro clock buffers did not cost the internal stages. The
gate-level runs passed from every start here, but the bench still released
``rst_n`` before the ring reset had acted, which the power-up order of the
specification forbids, so the pass from random starts was not yet proof.
The DRC deck ran on 68 of the die's 338 windows.
