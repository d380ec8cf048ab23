Runs r15 and r16: both grades signed off
========================================

Run r15 was ``make GRADE=1333 final`` at commit 2af1742 (placement repair on
the bus check's wire values, hold margin 20 ps) in a clone, six threads, and
``make final`` of the 1.125 GHz grade at the same commit in the project's
tree. Run r16 added the repair on the routed database (commit c5b98ef),
rebuilt both grades from the route stage and ran
``make GRADE=1333 signoff-grade`` and ``make signoff-grade`` with
``SIGNOFF_ARGS=--record``, the 1.125 GHz grade with its block winner still in
the east band.

Run r15
-------

The placed bus check of the 1.333 GHz grade passed on every segment (key
+92.0 ps, row index +86.9 ps, columns to the east edge +183.4 ps), and both
grades routed, but the flow's own report left the request inputs with little
hold::

    1.333 GHz   worst slack max 36.69   worst slack min (FF) 1.09   req_addr[14]
    1.125 GHz   worst slack max 72.07   worst slack min (FF) 1.19   req_tag[13]

Repair after the clock tree had aimed them 20 ps past the limit. Reading the
routed database the way sign-off does (extracted, with the constraints read
after the parasitics, so that the port budgets count from the register
nearest the routed mean arrival) gave -0.8 ps on the 1.333 GHz grade. The
flow's report keeps the reference register of the clock tree stage, and the
inputs' hold moved by up to 19 ps between the two choices. The route stage
now ends with ``flow/route_repair.tcl``: it extracts, reads the constraints
again, and repairs only where an end misses (hold by 3 ps, setup by 0, and
hold repair may take no end below 10 ps of setup), with every other cell
locked and only the touched nets routed again. Its first version resized hold
buffers to the xp cells that the flow bars, and setup fell to +3.2 ps; it now
takes the flow's list of cells not to use.

Run r16
-------

``build/flow/reports/route_repair.txt`` of each grade::

    1.333 GHz  route repair: run (setup 38.9 ps, hold -0.8 ps before; setup 28.1 ps, hold 3.4 ps after), 19 cells added, 19 resized, 76 nets routed again
    1.125 GHz  route repair: run (setup 72.1 ps, hold 2.9 ps before; setup 72.1 ps, hold 9.5 ps after), 14 cells added, 14 resized, 56 nets routed again

The router reported no violation after either repair. Both sign-offs
passed, with ``frozen`` holding ports, pins, pin order and outline to the
rebuilt release 1.0::

    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS leveret-1333: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leveret: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both routed databases: scan shift through
8 chains of 11,530 scan flops, reset with no unknown control output, every
bus segment positive, cell mix, exceptions and the four mutant cases.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.333 GHz, r16
     - 1.125 GHz, r16
     - 1.125 GHz, r10
   * - Setup slack at SS
     - +27.8 ps (request input)
     - +71.0 ps
     - +75.8 ps
   * - Hold slack at FF
     - +4.0 ps
     - +10.1 ps
     - +8.3 ps
   * - Clock skew, port skew
     - 26.8 ps, 8.3 ps
     - 16.2 ps, 5.1 ps
     - 19.8 ps, 9.4 ps
   * - Clock pin slew at TT
     - 42.6 ps
     - 31.9 ps
     - 29.5 ps
   * - Placed cells, cell area
     - 36,914, 6,721.3 um²
     - 34,915, 6,473.6 um²
     - 35,192, 6,506.7 um²
   * - SLVT
     - 7.5%
     - 5.6%
     - 4.1%
   * - Power at TT, IR drop (estimates)
     - 170.7 mW, 1.31%
     - 144.1 mW, 1.11%
     - 144.3 mW, 1.11%

Worst paths of the 1.333 GHz grade at SS by group (``make path-groups``, on
sign-off's parasitics; its timer reads the port budgets lower than sign-off,
see run r13)::

    input_to_register          29.1  req_addr[9] -> stage1_addr_q[9]$_DFF_P_/D
    register_to_register       59.0  u_root_table.g_entry[67].length_q[4]$_DFF_P_/QN -> u_root_encoder.g_group[4].stage3_index_q[0]$_DFF_P_/D
    register_to_output         64.3  req_hold_q$_SDFF_PP1_/QN -> req_hold
    into_macros               221.7  g_slice[1].u_slice.stage4_address_q[5]$_DFF_P_/QN -> g_slice[1].u_slice.u_sram_right.u_macro/addr_in[5]
    out_of_macros             341.6  g_slice[1].u_slice.u_sram_right.u_macro/rd_out[34] -> g_slice[1].u_slice.stage6_row_q[98]$_DFF_P_/D

Sign-off itself reads ``req_hold`` at +95.8 ps.

One weakness showed on the 1.125 GHz grade. Its placement, rebuilt with the
placement repair and release 1.0's pins, read only +2.0 ps placed from the
columns to the block winner in the east band. The block winner now stands in
the middle column in both grades (commit b292d02), as it did in the
1.333 GHz grade here. The runs above used six threads, while ``make signoff``
and CI use four, so their layouts differ from these.
