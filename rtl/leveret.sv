// Leveret-LPM finds the longest matching IPv4 prefix for one lookup per cycle,
// with a result exactly 11 cycles after its request. The root table picks a
// bucket row, every slice reads its part of the row and compares its entries,
// and the reduction selects the longest match or the bucket default. Table
// writes arrive over the register ring and take one lookup slot each.
module leveret
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        req_valid,
  input  logic [7:0]  req_vrf,
  input  logic [31:0] req_addr,
  input  logic [15:0] req_tag,
  output logic        req_hold,

  output logic        res_valid,
  output logic [15:0] res_tag,
  output logic [11:0] res_next_hop,
  output logic        res_hit,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_reset;
  logic ring_reset;

  lpm_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  lpm_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  // Register ring
  logic                  commit_req;
  logic [1:0]            command_type;
  logic [INDEX_BITS-1:0] command_index;
  logic [23:0]           root_value;
  logic [23:0]           root_mask;
  logic [4:0]            root_length;
  logic                  root_valid;
  logic [31:0]           staging_data;
  logic [ROW_WORDS-1:0]  staging_write;
  logic                  acknowledge;
  logic                  collision;

  lpm_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .acknowledge    (acknowledge),
    .collision      (collision),
    .commit_req     (commit_req),
    .command_type   (command_type),
    .command_index  (command_index),
    .root_value     (root_value),
    .root_mask      (root_mask),
    .root_length    (root_length),
    .root_valid     (root_valid),
    .staging_data   (staging_data),
    .staging_write  (staging_write)
  );

  // Commit writer
  logic                  stage1_valid_q;
  logic                  stage1_slot_q;
  logic                  stage3_slot_q;
  logic                  stage4_slot_q;
  logic                  collision_in_stage1;
  logic                  hold_next;
  logic                  slot;
  logic                  root_write;
  logic                  row_write_next;
  logic [INDEX_BITS-1:0] write_index;

  assign collision_in_stage1 = stage1_valid_q & stage1_slot_q;

  lpm_writer u_writer (
    .clk                 (clk),
    .core_reset          (core_reset),
    .commit_req          (commit_req),
    .command_type        (command_type),
    .command_index       (command_index),
    .slot_in_stage1      (stage1_slot_q),
    .slot_in_stage3      (stage3_slot_q),
    .slot_in_stage4      (stage4_slot_q),
    .collision_in_stage1 (collision_in_stage1),
    .hold_next           (hold_next),
    .slot                (slot),
    .root_write          (root_write),
    .row_write_next      (row_write_next),
    .write_index         (write_index),
    .acknowledge         (acknowledge),
    .collision           (collision)
  );

  // Hold and port open after reset. The port opens two cycles after the
  // reset hold drops, so a request in the cycle after that hold is ignored.
  logic req_hold_q;
  logic port_open1_q;
  logic port_open2_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_hold_q <= 1'b1;
      port_open1_q <= 1'b0;
      port_open2_q <= 1'b0;
    end else begin
      req_hold_q <= hold_next;
      port_open1_q <= 1'b1;
      port_open2_q <= port_open1_q;
    end
  end

  assign req_hold = req_hold_q;

  // Valid chain and slot marker, never gated
  logic stage2_valid_q;
  logic stage3_valid_q;
  logic stage4_valid_q;
  logic stage5_valid_q;
  logic stage6_valid_q;
  logic stage7_valid_q;
  logic stage8_valid_q;
  logic stage9_valid_q;
  logic stage10_valid_q;
  logic stage2_slot_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
      stage5_valid_q <= 1'b0;
      stage6_valid_q <= 1'b0;
      stage7_valid_q <= 1'b0;
      stage8_valid_q <= 1'b0;
      stage9_valid_q <= 1'b0;
      stage10_valid_q <= 1'b0;
      stage1_slot_q <= 1'b0;
      stage2_slot_q <= 1'b0;
      stage3_slot_q <= 1'b0;
      stage4_slot_q <= 1'b0;
    end else begin
      stage1_valid_q <= req_valid & port_open2_q;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      stage4_valid_q <= stage3_valid_q;
      stage5_valid_q <= stage4_valid_q;
      stage6_valid_q <= stage5_valid_q;
      stage7_valid_q <= stage6_valid_q;
      stage8_valid_q <= stage7_valid_q;
      stage9_valid_q <= stage8_valid_q;
      stage10_valid_q <= stage9_valid_q;
      stage1_slot_q <= slot;
      stage2_slot_q <= stage1_slot_q;
      stage3_slot_q <= stage2_slot_q;
      stage4_slot_q <= stage3_slot_q;
    end
  end

  // Stage 1: port flops. These load every cycle: a clock gate here would need
  // req_valid at its enable within the 578 ps input budget, which it misses.
  logic [7:0]  stage1_vrf_q;
  logic [31:0] stage1_addr_q;
  logic [15:0] stage1_tag_q;

  always_ff @(posedge clk) begin
    stage1_vrf_q <= req_vrf;
    stage1_addr_q <= req_addr;
    stage1_tag_q <= req_tag;
  end

  // Stage 2: root match and key copy
  logic [ROOT_ENTRIES-1:0]      root_match;
  logic [ROOT_ENTRIES-1:0][4:0] pivot_length;
  logic                         stage2_clk;
  logic [23:0]                  stage2_key_q;
  logic [15:0]                  stage2_tag_q;

  lpm_root_table u_root_table (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .root_write   (root_write),
    .write_index  (write_index),
    .root_value   (root_value),
    .root_mask    (root_mask),
    .root_length  (root_length),
    .root_valid   (root_valid),
    .lookup_valid (stage1_valid_q),
    .key          ({stage1_vrf_q, stage1_addr_q[31:16]}),
    .match        (root_match),
    .pivot_length (pivot_length)
  );

  lpm_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_key_q <= stage1_addr_q[23:0];
    stage2_tag_q <= stage1_tag_q;
  end

  // Stage 3: group winners
  logic                  encoder_hit;
  logic [INDEX_BITS-1:0] encoder_index;
  logic                  stage3_clk;
  logic [23:0]           stage3_key_q;
  logic [15:0]           stage3_tag_q;

  lpm_root_encoder u_root_encoder (
    .clk          (clk),
    .scan_en      (scan_en),
    .lookup_valid (stage2_valid_q),
    .match        (root_match),
    .pivot_length (pivot_length),
    .root_hit     (encoder_hit),
    .row_index    (encoder_index)
  );

  lpm_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_key_q <= stage2_key_q;
    stage3_tag_q <= stage2_tag_q;
  end

  // Stage 4: final select. A lookup that met the write slot is a collision and
  // goes on as a root miss, because the slot belongs to the row write. Its
  // collision mark follows it and sets the next hop to all ones in stage 10.
  logic                  root_hit;
  logic                  read_next;
  logic [INDEX_BITS-1:0] address_next;
  logic                  stage4_clk;
  logic [23:0]           stage4_key_q;
  logic [15:0]           stage4_tag_q;
  logic                  stage4_root_hit_q;
  logic                  stage4_collision_q;

  assign root_hit = encoder_hit & ~stage3_slot_q;
  assign read_next = stage3_valid_q & root_hit;
  assign address_next = row_write_next ? write_index : encoder_index;

  lpm_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_key_q <= stage3_key_q;
    stage4_tag_q <= stage3_tag_q;
    stage4_root_hit_q <= root_hit;
    stage4_collision_q <= stage3_slot_q;
  end

  // Stage 5: key for the slices
  logic        stage5_clk;
  logic [23:0] stage5_key_q;
  logic [15:0] stage5_tag_q;
  logic        stage5_root_hit_q;
  logic        stage5_collision_q;

  lpm_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_key_q <= stage4_key_q;
    stage5_tag_q <= stage4_tag_q;
    stage5_root_hit_q <= stage4_root_hit_q;
    stage5_collision_q <= stage4_collision_q;
  end

  // Slices, stages 4 to 7
  logic [SLICES-1:0]        slice_hit;
  logic [SLICES-1:0][5:0]   slice_length;
  logic [SLICES-1:0][11:0]  slice_next_hop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*SLICES-1:0]      slice_spare;
  logic [SLICES-1:0]        slice_discard;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    lpm_slice #(
      .SPARE_BITS  (spare_bits(s)),
      .DISCARD_BIT (s == DISCARD_SLICE)
    ) u_slice (
      .clk             (clk),
      .core_reset      (core_reset),
      .scan_en         (scan_en),
      .address_next    (address_next),
      .read_next       (read_next),
      .write_next      (row_write_next),
      .key_stage5      (stage5_key_q),
      .ring_clk        (ring_clk),
      .staging_data    (staging_data),
      .staging_write   (staging_write[4*s +: 4]),
      .winner_hit      (slice_hit[s]),
      .winner_length   (slice_length[s]),
      .winner_next_hop (slice_next_hop[s]),
      .spare           (slice_spare[2*s +: 2]),
      .discard         (slice_discard[s])
    );
  end

  // Stages 6 to 10: tag, root hit and collision mark follow the lookup
  logic        stage6_clk;
  logic [15:0] stage6_tag_q;
  logic        stage6_root_hit_q;
  logic        stage6_collision_q;

  lpm_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage5_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_tag_q <= stage5_tag_q;
    stage6_root_hit_q <= stage5_root_hit_q;
    stage6_collision_q <= stage5_collision_q;
  end

  logic        stage7_clk;
  logic [15:0] stage7_tag_q;
  logic        stage7_root_hit_q;
  logic        stage7_collision_q;

  lpm_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (stage6_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_tag_q <= stage6_tag_q;
    stage7_root_hit_q <= stage6_root_hit_q;
    stage7_collision_q <= stage6_collision_q;
  end

  logic        stage8_clk;
  logic [15:0] stage8_tag_q;
  logic        stage8_root_hit_q;
  logic        stage8_collision_q;

  lpm_clock_gate u_stage8_gate (
    .clk       (clk),
    .enable    (stage7_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_tag_q <= stage7_tag_q;
    stage8_root_hit_q <= stage7_root_hit_q;
    stage8_collision_q <= stage7_collision_q;
  end

  logic        stage9_clk;
  logic [15:0] stage9_tag_q;
  logic        stage9_root_hit_q;
  logic        stage9_collision_q;

  lpm_clock_gate u_stage9_gate (
    .clk       (clk),
    .enable    (stage8_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    stage9_tag_q <= stage8_tag_q;
    stage9_root_hit_q <= stage8_root_hit_q;
    stage9_collision_q <= stage8_collision_q;
  end

  logic        stage10_clk;
  logic [15:0] stage10_tag_q;

  lpm_clock_gate u_stage10_gate (
    .clk       (clk),
    .enable    (stage9_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    stage10_tag_q <= stage9_tag_q;
  end

  // Reduction, stages 8 to 10
  logic        final_hit;
  logic [11:0] final_next_hop;

  lpm_reduce u_reduce (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage7_valid   (stage7_valid_q),
    .stage8_valid   (stage8_valid_q),
    .stage9_valid   (stage9_valid_q),
    .root_hit       (stage9_root_hit_q),
    .collision      (stage9_collision_q),
    .slice_hit      (slice_hit),
    .slice_length   (slice_length),
    .slice_next_hop (slice_next_hop),
    .default_field  (slice_spare[DEFAULT_BITS-1:0]),
    .discard        (slice_discard[DISCARD_SLICE]),
    .hit            (final_hit),
    .next_hop       (final_next_hop)
  );

  // Stage 11: result port flops, zero while no result is valid
  logic        res_valid_q;
  logic [15:0] res_tag_q;
  logic [11:0] res_next_hop_q;
  logic        res_hit_q;

  always_ff @(posedge clk) begin
    if (core_reset || !stage10_valid_q) begin
      res_valid_q <= 1'b0;
      res_tag_q <= 16'd0;
      res_next_hop_q <= 12'd0;
      res_hit_q <= 1'b0;
    end else begin
      res_valid_q <= 1'b1;
      res_tag_q <= stage10_tag_q;
      res_next_hop_q <= final_next_hop;
      res_hit_q <= final_hit;
    end
  end

  assign res_valid = res_valid_q;
  assign res_tag = res_tag_q;
  assign res_next_hop = res_next_hop_q;
  assign res_hit = res_hit_q;

endmodule
