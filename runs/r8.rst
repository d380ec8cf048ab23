Sign-off pass at the updated limits, from a clean clone
=======================================================

``make signoff`` a second time in the clone of run r7 (commit 40308e0 with
the record that r7 wrote), 15 minutes 39 seconds. The layout was up to date,
so this ran the whole sign-off, the own checks and the path report on r7's
database. This is the design as handed over.

.. image:: r8_final.png
   :width: 600

Report lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  macros       7 of 7 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  crossings    6 of 6 items passed, 124 s
    PASS  bench        14 of 14 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  electrical   13 of 13 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  corners      11 of 11 items passed, 168 s
    PASS  slack        42 of 42 items passed, 169 s
    PASS  rtl          6 of 6 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 243 s
    PASS  routing      6 of 6 items passed, 414 s
    PASS  clocks       16 of 16 items passed, 428 s
    PASS  constrained  19 of 19 items passed, 428 s
    PASS  exceptions   3 of 3 items passed, 428 s
    PASS  sdc          21 of 21 items passed, 428 s
    PASS  gatesim      20 of 20 items passed, 432 s
    PASS  drc          3 of 3 items passed, 559 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  power        4 of 4 items passed, 567 s
    PASS  ir           2 of 2 items passed, 690 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS leveret: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks::

    scan_shift: PASS (8 chains, 11524 scan flops)
    reset_xcheck: PASS
    reset_xcheck: PASS
    bus_slack: PASS
    cell_mix: PASS
    exceptions: PASS
    mutant_cases: PASS (3 caught)
    20_group4_quad1_win.patch: caught by +test=root: BENCH FAIL: result tag 0e75 hit 1 next hop a4c, expected tag 0e75 hit 1 next hop a48 (32918.637 ns, core cycle 37029, ring cycle 8229)
    25_root125_length_bit0.patch: caught by +test=root: BENCH FAIL: result tag 0e7d hit 1 next hop a7e, expected tag 0e7d hit 1 next hop a7d (32925.749 ns, core cycle 37037, ring cycle 8231)
    29_root67_quad_hit.patch: caught by +test=root: BENCH FAIL: result tag 0e74 hit 1 next hop a40, expected tag 0e74 hit 1 next hop a44 (32917.748 ns, core cycle 37028, ring cycle 8229)

Worst paths by group
--------------------

``make path-groups`` times the final database on the sign-off's own
parasitics in one session a corner, in the functional mode, with the port
budgets counted from the built tree. The worst five setup paths at SS and
hold paths at FF of each group, slack in ps. Paths into and out of the macros
rest on the typical-only view and are estimates.

Setup at SS::

    input_to_register         65.7  req_tag[4] -> stage1_tag_q[4]$_DFF_P_/D
    input_to_register         67.8  req_addr[26] -> stage1_addr_q[26]$_DFF_P_/D
    input_to_register         68.4  req_valid -> stage1_valid_q$_SDFF_PP0_/D
    input_to_register         69.2  req_tag[6] -> stage1_tag_q[6]$_DFF_P_/D
    input_to_register         70.4  req_tag[14] -> stage1_tag_q[14]$_DFF_P_/D
    register_to_register     115.1  g_slice[5].u_slice.stage6_row_q[41]$_DFF_P_/QN -> g_slice[5].u_slice.stage7_next_hop_q[7]$_DFF_P_/D
    register_to_register     116.0  g_slice[5].u_slice.stage6_row_q[41]$_DFF_P_/QN -> g_slice[5].u_slice.stage7_next_hop_q[4]$_DFF_P_/D
    register_to_register     116.2  g_slice[5].u_slice.stage6_row_q[41]$_DFF_P_/QN -> g_slice[5].u_slice.stage7_next_hop_q[8]$_DFF_P_/D
    register_to_register     116.3  g_slice[5].u_slice.stage6_row_q[41]$_DFF_P_/QN -> g_slice[5].u_slice.stage7_next_hop_q[1]$_DFF_P_/D
    register_to_register     116.6  g_slice[5].u_slice.stage6_row_q[41]$_DFF_P_/QN -> g_slice[5].u_slice.stage7_next_hop_q[11]$_DFF_P_/D
    register_to_output       118.4  req_hold_q$_SDFF_PP1_/QN -> req_hold
    register_to_output       140.3  u_root_table.g_entry[77].value_q[21]$_DFF_P_/QN -> scan_out[0]
    register_to_output       144.2  u_root_table.g_entry[114].value_q[22]$_DFF_P_/QN -> scan_out[2]
    register_to_output       151.6  u_root_table.g_entry[9].mask_q[16]$_DFF_P_/QN -> scan_out[5]
    register_to_output       162.2  u_root_table.g_entry[41].mask_q[19]$_DFF_P_/QN -> scan_out[1]
    into_macros              408.0  g_slice[5].u_slice.stage4_address_q[1]$_DFF_P_/QN -> g_slice[5].u_slice.u_sram_right.u_macro/addr_in[1]
    into_macros              411.4  g_slice[5].u_slice.stage4_address_q[4]$_DFF_P_/QN -> g_slice[5].u_slice.u_sram_right.u_macro/addr_in[4]
    into_macros              422.6  g_slice[4].u_slice.stage4_address_q[6]$_DFF_P_/QN -> g_slice[4].u_slice.u_sram_right.u_macro/addr_in[6]
    into_macros              425.5  g_slice[5].u_slice.stage4_address_q[5]$_DFF_P_/QN -> g_slice[5].u_slice.u_sram_right.u_macro/addr_in[5]
    into_macros              425.7  g_slice[5].u_slice.stage4_address_q[5]$_DFF_P_/QN -> g_slice[5].u_slice.u_sram_left.u_macro/addr_in[5]
    out_of_macros            502.6  g_slice[9].u_slice.u_sram_left.u_macro/rd_out[53] -> g_slice[9].u_slice.stage6_row_q[53]$_DFF_P_/D
    out_of_macros            502.7  g_slice[9].u_slice.u_sram_left.u_macro/rd_out[24] -> g_slice[9].u_slice.stage6_row_q[24]$_DFF_P_/D
    out_of_macros            502.9  g_slice[9].u_slice.u_sram_left.u_macro/rd_out[27] -> g_slice[9].u_slice.stage6_row_q[27]$_DFF_P_/D
    out_of_macros            502.9  g_slice[9].u_slice.u_sram_left.u_macro/rd_out[42] -> g_slice[9].u_slice.stage6_row_q[42]$_DFF_P_/D
    out_of_macros            503.0  g_slice[9].u_slice.u_sram_left.u_macro/rd_out[31] -> g_slice[9].u_slice.stage6_row_q[31]$_DFF_P_/D

Hold at FF::

    input_to_register         10.9  req_addr[13] -> stage1_addr_q[13]$_DFF_P_/D
    input_to_register         12.9  req_addr[1] -> stage1_addr_q[1]$_DFF_P_/D
    input_to_register         12.9  req_addr[24] -> stage1_addr_q[24]$_DFF_P_/D
    input_to_register         13.0  req_vrf[7] -> stage1_vrf_q[7]$_DFF_P_/D
    input_to_register         14.5  req_tag[7] -> stage1_tag_q[7]$_DFF_P_/D
    register_to_register      10.6  u_root_table.g_entry[73].mask_q[4]$_DFF_P_/QN -> u_root_table.g_entry[101].value_q[10]$_DFF_P_/SI
    register_to_register      10.9  u_root_table.g_entry[29].mask_q[22]$_DFF_P_/QN -> u_root_table.g_entry[28].value_q[15]$_DFF_P_/SI
    register_to_register      11.0  u_root_table.g_entry[103].mask_q[11]$_DFF_P_/QN -> u_root_table.g_entry[46].value_q[12]$_DFF_P_/SI
    register_to_register      11.0  u_root_table.g_entry[31].value_q[16]$_DFF_P_/QN -> u_root_table.g_entry[30].mask_q[12]$_DFF_P_/SI
    register_to_register      11.1  u_root_table.g_entry[12].mask_q[15]$_DFF_P_/QN -> u_root_table.g_entry[85].value_q[6]$_DFF_P_/SI
    register_to_output        34.1  res_tag_q[0]$_SDFF_PP0_/QN -> res_tag[0]
    register_to_output        34.4  res_next_hop_q[0]$_SDFF_PP0_/QN -> res_next_hop[0]
    register_to_output        34.8  res_next_hop_q[11]$_SDFF_PP0_/QN -> res_next_hop[11]
    register_to_output        35.1  res_tag_q[9]$_SDFF_PP0_/QN -> res_tag[9]
    register_to_output        35.2  res_tag_q[15]$_SDFF_PP0_/QN -> res_tag[15]
    into_macros               16.4  g_slice[11].u_slice.stage4_write_q$_SDFF_PP0_/QN -> g_slice[11].u_slice.u_sram_left.u_macro/we_in
    into_macros               18.5  g_slice[11].u_slice.stage4_write_q$_SDFF_PP0_/QN -> g_slice[11].u_slice.u_sram_right.u_macro/we_in
    into_macros               19.4  g_slice[8].u_slice.stage4_address_q[3]$_DFF_P_/QN -> g_slice[8].u_slice.u_sram_right.u_macro/addr_in[3]
    into_macros               19.4  g_slice[11].u_slice.stage4_write_q$_SDFF_PP0_/QN -> g_slice[11].u_slice.u_sram_right.u_macro/ce_in
    into_macros               19.8  g_slice[9].u_slice.stage4_read_q$_SDFF_PP0_/QN -> g_slice[9].u_slice.u_sram_right.u_macro/ce_in
    out_of_macros            177.6  g_slice[0].u_slice.u_sram_left.u_macro/rd_out[43] -> g_slice[0].u_slice.stage6_row_q[43]$_DFF_P_/D
    out_of_macros            177.6  g_slice[0].u_slice.u_sram_left.u_macro/rd_out[46] -> g_slice[0].u_slice.stage6_row_q[46]$_DFF_P_/D
    out_of_macros            177.8  g_slice[0].u_slice.u_sram_left.u_macro/rd_out[27] -> g_slice[0].u_slice.stage6_row_q[27]$_DFF_P_/D
    out_of_macros            177.8  g_slice[0].u_slice.u_sram_left.u_macro/rd_out[25] -> g_slice[0].u_slice.stage6_row_q[25]$_DFF_P_/D
    out_of_macros            177.9  g_slice[0].u_slice.u_sram_left.u_macro/rd_out[21] -> g_slice[0].u_slice.stage6_row_q[21]$_DFF_P_/D

The request inputs set the setup slack, and the worst of them agrees with
the sign-off's figure of +65.6 ps within 0.1 ps. The worst hold paths are scan paths between root
table flops, ahead of the request inputs at +10.9 ps. The output group holds
``req_hold`` and the scan outputs at SS, and the result port at FF.

Bus plan
--------

``make check-bus`` on the routed DEF and its SPEF (checks/bus_slack.py). The
table in the plan's section "Bus plan" is written from this run. Lengths are
in um; "long" counts nets that span 20 um or more, and the flag gives the wire
on layers outside the segment's planned range::

    bus        segment                      cycle   starts   ends endpoints   slack ps  worst path
    read       macro pins to read station   5-6         24   1525      1525      502.9  g_slice[9].u_slice.u_sram_left.u_macro/rd_out[53] -> g_slice[9].u_slice.stage6_row_q[53]$_DFF_P_/D
    key        port flops to root entries   1-2         40    128       128      141.2  stage1_addr_q[21]$_DFF_P_/QN -> u_root_table.g_group[5].stage2_match_q[9]$_SDFF_PP0_/D
    key        root table to macro field    2-5         72     72        72      580.6  stage4_key_q[7]$_DFF_P_/QN -> stage5_key_q[7]$_DFF_P_/D
    key        into the slices              5-6         24    288       288      410.8  stage5_key_q[3]$_DFF_P_/QN -> g_slice[5].u_slice.stage6_key_q[3]$_DFF_P_/D
    row index  final select to the slices   3-4         80     96        96      115.7  u_root_encoder.g_group[2].stage3_length_q[0]$_DFF_P_/QN -> g_slice[8].u_slice.stage4_address_q[0]$_DFF_P_/D
    reduction  slices to column winner      7-8        241     70        70      145.1  g_slice[0].u_slice.stage7_length_q[1]$_DFF_P_/QN -> u_reduce.g_column[0].stage8_next_hop_q[1]$_DFF_P_/D
    reduction  columns to east edge         8-11       109     52        52      236.2  u_reduce.g_column[0].stage8_length_q[1]$_DFF_P_/QN -> u_reduce.stage9_next_hop_q[3]$_DFF_P_/D
    planned layers (hook range, or global range M2-M7) and stations as placed, um
    bus        segment                      layers     from    start registers                     end registers
    read       macro pins to read station   M2-M7      global  24 at (65, 17) to (232, 110)        1,525 at (84, 17) to (213, 106)
    key        port flops to root entries   M2-M7      global  40 at (3, 55) to (6, 72)            128 at (11, 7) to (48, 121)
    key        root table to macro field    M6-M7      hook    72 at (56, 49) to (100, 68)         72 at (56, 63) to (150, 68)
    key        into the slices              M5-M7      hook    24 at (139, 65) to (150, 68)        288 at (89, 29) to (206, 107)
    row index  final select to the slices   M6-M7      hook    80 at (53, 14) to (56, 112)         96 at (84, 37) to (202, 110)
    reduction  slices to column winner      M5-M7      hook    241 at (89, 26) to (210, 95)        70 at (91, 62) to (213, 65)
    reduction  columns to east edge         M6-M7      hook    109 at (91, 60) to (241, 67)        52 at (235, 58) to (246, 68)
    routed wire of every net between the start and end registers, um; long nets span 20 um or more
    bus        segment                       nets  long       M1       M2       M3       M4       M5       M6       M7  longest   outside  flag
    read       macro pins to read station    1525   892      0.0    767.3   2241.7   8384.5   2155.9    385.3     20.5     24.8       0.0  
    key        port flops to root entries    3797   376      0.0   2885.3   8624.6  10480.1   8099.5   8299.0   2977.2    182.5       0.0  
    key        root table to macro field      144    48      0.0     80.6    176.6     25.9     28.2   1954.0    253.2     64.0     311.3  OUTSIDE PLAN M2 81, M3 177, M4 26, M5 28, long nets 15.3, most 0.9 on _10009_
    key        into the slices                 93    80      0.0     24.9     51.4     13.4   2132.6   2754.7   2829.4    277.7      89.6  OUTSIDE PLAN M2 25, M3 51, M4 13, long nets 21.1, most 0.8 on _23299_
    row index  final select to the slices     396    80      0.0    244.5    576.3    122.9    144.9   1780.8   3316.9    239.8    1088.6  OUTSIDE PLAN M2 245, M3 576, M4 123, M5 145, long nets 69.9, most 2.7 on net1202
    reduction  slices to column winner        626   124      0.0    456.8    886.1    363.5   2548.1    599.9   1434.8     84.5    1706.4  OUTSIDE PLAN M2 457, M3 886, M4 364, long nets 35.8, most 1.3 on _10405_
    reduction  columns to east edge           303    99      0.0    192.8    214.0     93.5     36.2   6832.3   1223.7    160.5     536.5  OUTSIDE PLAN M2 193, M3 214, M4 94, M5 36, long nets 38.3, most 1.6 on _00368_
    tables in build/checks/bus/bus_plan.rst and build/checks/bus/bus_plan.csv
    bus_slack: PASS

Exceptions
----------

The sign-off record counts 22 exceptions and 34,768 excepted endpoints of
50,250 timed ones. Both are sums over the two modes, and the endpoint figure
also counts each endpoint once for each exception that covers it, so the two
staging exceptions of each mode (the setup bound and the hold cut on the same
paths) count 8,685 endpoints twice. In each mode 8,692 distinct endpoints sit
under an exception, and 6,912 of them are the root table's own registers (128
entries of 54 bits), which load only from the ring staging.

``make check-exceptions`` (checks/exceptions/exceptions.py) lists the
endpoints under each exception from a timer session that records the
exceptions without applying them, and holds each endpoint to the registers
that the exception's reason names. It passed on run r8's routed netlist. The
table below is its output, by group of start registers. The timer used here
passes no clock through a clock gate whose test enable is held at 1, so in the
shift mode the check opens the gates through their enables, and the counts
then equal the functional ones, as in the sign-off record.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception (line)
     - Check
     - From
     - Registers reached
     - Endpoints
   * - func
     - set_max_delay (64)
     - setup
     - ``rst_n``
     - core reset release flops
     - 2
   * - func
     - set_false_path (66)
     - hold
     - ``rst_n``
     - core reset release flops
     - 2
   * - func
     - set_max_delay (70)
     - setup
     - ``ring_rst_n``
     - ring reset release flops
     - 2
   * - func
     - set_false_path (72)
     - hold
     - ``ring_rst_n``
     - ring reset release flops
     - 2
   * - func
     - set_max_delay (77)
     - setup
     - ``ring_clk``
     - commit request synchronizer, first flop
     - 1
   * - func
     - set_false_path (79)
     - hold
     - ``ring_clk``
     - commit request synchronizer, first flop
     - 1
   * - func
     - set_max_delay (83)
     - setup
     - ``clk``
     - acknowledge and collision synchronizers, first flops
     - 2
   * - func
     - set_false_path (85)
     - hold
     - ``clk``
     - acknowledge and collision synchronizers, first flops
     - 2
   * - func
     - set_max_delay (97)
     - setup
     - ``g_slice[*].u_slice.g_staging[*].word_q[*]``
     - macro write data
     - 1,536
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.command_index_q[*]``
     - root table valid bits
     - 128
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.command_index_q[*]``
     - root table write enables
     - 128
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.command_index_q[*]``
     - slice row address and write enable
     - 84
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.command_type_q[*]``
     - collision flag clear
     - 1
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.command_type_q[*]``
     - root table valid bits
     - 128
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.command_type_q[*]``
     - root table write enables
     - 128
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.command_type_q[*]``
     - slice row address and write enable
     - 108
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.root_length_q[*]``
     - root table value, mask and length
     - 640
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.root_mask_q[*]``
     - root table value, mask and length
     - 3,072
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.root_valid_q``
     - root table valid bits
     - 128
   * - func
     - set_max_delay (97)
     - setup
     - ``u_ring_node.root_value_q[*]``
     - root table value, mask and length
     - 3,072
   * - func
     - set_false_path (99)
     - hold
     - ``g_slice[*].u_slice.g_staging[*].word_q[*]``
     - macro write data
     - 1,536
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.command_index_q[*]``
     - root table valid bits
     - 128
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.command_index_q[*]``
     - root table write enables
     - 128
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.command_index_q[*]``
     - slice row address and write enable
     - 84
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.command_type_q[*]``
     - collision flag clear
     - 1
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.command_type_q[*]``
     - root table valid bits
     - 128
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.command_type_q[*]``
     - root table write enables
     - 128
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.command_type_q[*]``
     - slice row address and write enable
     - 108
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.root_length_q[*]``
     - root table value, mask and length
     - 640
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.root_mask_q[*]``
     - root table value, mask and length
     - 3,072
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.root_valid_q``
     - root table valid bits
     - 128
   * - func
     - set_false_path (99)
     - hold
     - ``u_ring_node.root_value_q[*]``
     - root table value, mask and length
     - 3,072
   * - shift
     - set_max_delay (60)
     - setup
     - ``rst_n``
     - core reset release flops
     - 2
   * - shift
     - set_false_path (62)
     - hold
     - ``rst_n``
     - core reset release flops
     - 2
   * - shift
     - set_max_delay (66)
     - setup
     - ``ring_rst_n``
     - ring reset release flops
     - 2
   * - shift
     - set_false_path (68)
     - hold
     - ``ring_rst_n``
     - ring reset release flops
     - 2
   * - shift
     - set_max_delay (73)
     - setup
     - ``ring_clk``
     - commit request synchronizer, first flop
     - 1
   * - shift
     - set_false_path (75)
     - hold
     - ``ring_clk``
     - commit request synchronizer, first flop
     - 1
   * - shift
     - set_max_delay (79)
     - setup
     - ``clk``
     - acknowledge and collision synchronizers, first flops
     - 2
   * - shift
     - set_false_path (81)
     - hold
     - ``clk``
     - acknowledge and collision synchronizers, first flops
     - 2
   * - shift
     - set_max_delay (87)
     - setup
     - ``g_slice[*].u_slice.g_staging[*].word_q[*]``
     - macro write data
     - 1,536
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.command_index_q[*]``
     - root table valid bits
     - 128
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.command_index_q[*]``
     - root table write enables
     - 128
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.command_index_q[*]``
     - slice row address and write enable
     - 84
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.command_type_q[*]``
     - collision flag clear
     - 1
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.command_type_q[*]``
     - root table valid bits
     - 128
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.command_type_q[*]``
     - root table write enables
     - 128
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.command_type_q[*]``
     - slice row address and write enable
     - 108
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.root_length_q[*]``
     - root table value, mask and length
     - 640
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.root_mask_q[*]``
     - root table value, mask and length
     - 3,072
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.root_valid_q``
     - root table valid bits
     - 128
   * - shift
     - set_max_delay (87)
     - setup
     - ``u_ring_node.root_value_q[*]``
     - root table value, mask and length
     - 3,072
   * - shift
     - set_false_path (89)
     - hold
     - ``g_slice[*].u_slice.g_staging[*].word_q[*]``
     - macro write data
     - 1,536
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.command_index_q[*]``
     - root table valid bits
     - 128
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.command_index_q[*]``
     - root table write enables
     - 128
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.command_index_q[*]``
     - slice row address and write enable
     - 84
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.command_type_q[*]``
     - collision flag clear
     - 1
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.command_type_q[*]``
     - root table valid bits
     - 128
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.command_type_q[*]``
     - root table write enables
     - 128
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.command_type_q[*]``
     - slice row address and write enable
     - 108
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.root_length_q[*]``
     - root table value, mask and length
     - 640
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.root_mask_q[*]``
     - root table value, mask and length
     - 3,072
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.root_valid_q``
     - root table valid bits
     - 128
   * - shift
     - set_false_path (89)
     - hold
     - ``u_ring_node.root_value_q[*]``
     - root table value, mask and length
     - 3,072

No exception reaches beyond its reason, so none was narrowed. The constraints'
comments now give these counts.

Mutants
-------

The draw of this run caught 30 of 30 mutants and 20 of 20 in the control draw
(one each set aside by the sign-off's rule, one control mutant proved
equivalent). The three mutants that survived earlier draws are kept as patches
in tests/cases/mutants/, and ``make mutant-cases`` shows the bench failing on
each (lines above). Two of them change only the quad select of encoder group 4,
because synthesis takes the group's registered hit from its 16 match bits
directly. They show only when nothing in the mutated quad matches and the
group's winner has pivot length 0, so that an empty quad ties with it. The
root run now loads such a grid of entries.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r8
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup slack at SS
     - +22.1 ps
     - +65.6 ps
   * - Hold slack at FF
     - +10.2 ps
     - +10.5 ps
   * - Clock skew
     - 20.2 ps
     - 19.8 ps
   * - Port register skew, ``clk`` at SS
     - not recorded
     - 9.5 ps
   * - Clock-pin slew at TT
     - 31.4 ps
     - 31.6 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 1.21% / 1.22%
     - 1.21% / 1.21%
   * - Power at TT (estimate)
     - 144.26 mW
     - 144.28 mW
   * - Cells placed / cell area
     - 35,571 / 6,535.1 um²
     - 35,547 / 6,543.5 um²
   * - SLVT share
     - 1.8%
     - 5.9%
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Router and deck violations
     - 0 / 0
     - 0 / 0

The SLVT share rose with repair's different choices at global route and
stays far below the specification's 25%. The deck still samples 68 of the
die's windows and the IR analysis is static.
