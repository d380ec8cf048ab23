# Leveret-LPM functional mode, in ps and fF

# Core period in ps, given by the build and by sign-off for each speed grade (889 or 750).
# Every budget below that is written in core periods follows it, rounded up to whole ps.
set core_period $::env(CORE_PERIOD)
set parser_budget [expr {(65 * $core_period + 99) / 100}]
set scan_budget [expr {($core_period + 1) / 2}]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has a typical view only, so its delays get twice the derate of the cells. The
# pattern takes the bucket macro of every variant (fakeram7_128x64, fakeram_256x64).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan is off in this mode, so every clock gate follows its enable and the macros follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Parser interface, west edge, at 65% of the core period
set_input_delay {*}$core -max $parser_budget [get_ports {req_valid req_vrf req_addr req_tag}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_vrf req_addr req_tag}]
set_output_delay {*}$core -max $parser_budget [get_ports req_hold]
set_output_delay {*}$core -min 0 [get_ports req_hold]

# Result interface, east edge
set_output_delay {*}$core -max 400 [get_ports {res_valid res_tag res_next_hop res_hit}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_tag res_next_hop res_hit}]

# Register ring, north edge
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data}]

# Scan chains, south edge, at half the core period (chain 7 is on the ring clock)
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Resets, south and north edges
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# rst_n asserts asynchronously into the two release flops of u_core_reset_sync and nothing else.
# Bound its wire to one core period and drop hold, which means nothing for an asynchronous input.
# Each of the two covers 2 endpoints, the D pins of the release flops.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset_sync.release_stage*]
# Hold is not defined for the asynchronous reset input.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset_sync.release_stage*]

# ring_rst_n likewise reaches only the release flops of u_ring_reset_sync, bounded to one ring period.
# Each of the two covers 2 endpoints.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.release_stage*]
# Hold is not defined for the asynchronous reset input.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.release_stage*]

# Commit request, ring to core. The first flop of u_request_sync samples a level that the ring holds
# until the acknowledge returns. Bound the wire to one core period so that the second flop keeps
# nearly a whole cycle to settle, and cut hold between the unrelated clocks. Each covers 1 endpoint.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_writer.u_request_sync.stage1_q*]
# Hold between unrelated clocks means nothing at a synchronizer's first flop.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_writer.u_request_sync.stage1_q*]

# Acknowledge and collision flag, core to ring, into the first flops of their synchronizers.
# Bound to one core period for the same reason as the commit request. Each covers 2 endpoints.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_ring_node.u_acknowledge_sync.stage1_q* u_ring_node.u_collision_sync.stage1_q*}]
# Hold between unrelated clocks means nothing at a synchronizer's first flop.
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_ring_node.u_acknowledge_sync.stage1_q* u_ring_node.u_collision_sync.stage1_q*}]

# Qualified staging, ring to core. The ring holds these fields stable from before the synchronized
# request rises until the acknowledge has fallen, so the core samples them many cycles after they
# change. Bound them to one core period to keep the bus short and its bits together, and cut hold,
# which cannot fail while the fields stand still. Each of the two covers 8,685 endpoints in the base
# part and 15,370 in the large-table derivative, whose writer copies the command into core flops:
#                                                                            base   large
#   row words to the macros' wd_in                                          1,536   1,536
#   root value, mask and length to the root entries                         6,784  13,568
#   root valid, command type and index to the root valid bits                 128     256
#   command type and index to the root entries' write clock gates             128       0
#   command type and index to the slices' row address and write enable        108       0
#   command type to the writer's collision flag (type 0 clears it)              1       0
#   command type and index to the writer's command copy                         0      10
set_max_delay $core_period -ignore_clock_latency -from [get_cells {g_slice*.u_slice.g_staging*.word_q* u_ring_node.root_value_q* u_ring_node.root_mask_q* u_ring_node.root_length_q* u_ring_node.root_valid_q* u_ring_node.command_type_q* u_ring_node.command_index_q*}] -to [get_clocks clk]
# Hold cannot fail on staging fields that stand still while the core reads them.
set_false_path -hold -from [get_cells {g_slice*.u_slice.g_staging*.word_q* u_ring_node.root_value_q* u_ring_node.root_mask_q* u_ring_node.root_length_q* u_ring_node.root_valid_q* u_ring_node.command_type_q* u_ring_node.command_index_q*}] -to [get_clocks clk]
