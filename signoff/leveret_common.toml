# Ports, crossings and power, shared by both speed grades and the ECO. The modes read
# the grade's core period, so each configuration names its own.

# Activity for power and IR: the sustained workload, the parser sending in every cycle that the hold allows
[power]
workload = "test=workload"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port drivers and the scan ports, which the specification leaves to the block
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_req_q"]
reason = "the commit request is a level held until the acknowledge returns, sampled by two flops in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.acknowledge_q", "u_writer.collision_q"]
reason = "the acknowledge and the collision flag are levels, sampled by two flops in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["g_slice*.u_slice.g_staging*.word_q", "u_ring_node.root_value_q", "u_ring_node.root_mask_q", "u_ring_node.root_length_q", "u_ring_node.root_valid_q", "u_ring_node.command_type_q", "u_ring_node.command_index_q"]
reason = "staging and command fields stand still from before the synchronized request rises until the acknowledge has fallen; the core writes them only in the slot that the synchronized request starts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously into its own two-flop synchronizer, then two plain flops"
