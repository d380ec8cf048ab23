// Core side of a table commit. The ring's commit request is synchronized, and
// when it is up with the acknowledge low and no commit in progress, the writer
// raises the hold for one cycle and then marks the next port cycle as the write
// slot. The root write, the row write and the collision clear are timed by that
// marker in the top's valid chain, and the acknowledge rises as it leaves stage 4.
module lpm_writer
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  commit_req,
  input  logic [1:0]            command_type,
  input  logic [INDEX_BITS-1:0] command_index,
  input  logic                  slot_in_stage1,
  input  logic                  slot_in_stage3,
  input  logic                  slot_in_stage4,
  input  logic                  collision_in_stage1,
  output logic                  hold_next,
  output logic                  slot,
  output logic                  root_write,
  output logic                  row_write_next,
  output logic [INDEX_BITS-1:0] write_index,
  output logic                  acknowledge,
  output logic                  collision
);

  localparam logic [1:0] TYPE_CLEAR = 2'd0;

  logic request_sync;
  logic commit_active_q;
  logic hold_cycle_q;
  logic slot_q;
  logic acknowledge_q;
  logic collision_q;
  logic collision_clear;

  // Commit request
  lpm_sync u_request_sync (
    .clk      (clk),
    .async_in (commit_req),
    .sync_out (request_sync)
  );

  // Hold and slot
  assign hold_next = request_sync & ~acknowledge_q & ~commit_active_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_active_q <= 1'b0;
      hold_cycle_q <= 1'b0;
      slot_q <= 1'b0;
    end else begin
      commit_active_q <= hold_next | (commit_active_q & ~slot_in_stage4);
      hold_cycle_q <= hold_next;
      slot_q <= hold_cycle_q;
    end
  end

  assign slot = slot_q;

  // Table writes. The large-table derivative copies the command into core flops
  // when it takes the commit. Its index drives 256 root entries and the farthest
  // slice column, which the ring node's flops could not reach in one core period.
`ifdef LEVERET_LARGE
  logic [1:0]            command_type_q;
  logic [INDEX_BITS-1:0] command_index_q;

  always_ff @(posedge clk) begin
    if (hold_next) begin
      command_type_q <= command_type;
      command_index_q <= command_index;
    end
  end

  assign root_write = slot_in_stage1 & command_type_q[0];
  assign row_write_next = slot_in_stage3 & command_type_q[1];
  assign write_index = command_index_q;
`else
  assign root_write = slot_in_stage1 & command_type[0];
  assign row_write_next = slot_in_stage3 & command_type[1];
  assign write_index = command_index;
`endif

  // The acknowledge ignores the core reset. A commit whose marker has left
  // stage 4 is then never repeated, and an unfinished one is redone after reset.
  always_ff @(posedge clk) begin
    acknowledge_q <= request_sync & (acknowledge_q | slot_in_stage4);
  end

  assign acknowledge = acknowledge_q;

  // Collision flag, set wins over clear
`ifdef LEVERET_LARGE
  assign collision_clear = slot_in_stage1 & (command_type_q == TYPE_CLEAR);
`else
  assign collision_clear = slot_in_stage1 & (command_type == TYPE_CLEAR);
`endif

  always_ff @(posedge clk) begin
    if (core_reset) begin
      collision_q <= 1'b0;
    end else if (collision_in_stage1) begin
      collision_q <= 1'b1;
    end else if (collision_clear) begin
      collision_q <= 1'b0;
    end
  end

  assign collision = collision_q;

endmodule
