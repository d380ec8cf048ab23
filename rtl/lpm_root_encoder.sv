// The root encoder picks the matching entry with the longest pivot, the lowest
// index on a tie. Stage 3 registers the winner of each group, found in two
// steps, the first over four entries, and the final select over the group winners is
// left combinational for the stage-4 registers in the slices and the top.
module lpm_root_encoder
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         lookup_valid,
  input  logic [ROOT_ENTRIES-1:0]      match,
  input  logic [ROOT_ENTRIES-1:0][4:0] pivot_length,
  output logic                         root_hit,
  output logic [INDEX_BITS-1:0]        row_index
);

  localparam int QUADS = GROUP_ENTRIES / 4;
  localparam int QUAD_BITS = $clog2(QUADS);

  // Every select compares all its inputs in pairs at once instead of in a
  // tree, which takes one comparator delay per select. An input wins when it
  // hits and each other hitting input is shorter, or as long with a higher
  // index, so exactly one input wins when any hits.

  logic                        stage3_clk;
  logic [ROOT_GROUPS-1:0]      stage3_hit;
  logic [ROOT_GROUPS-1:0][4:0] stage3_length;
  logic [ROOT_GROUPS-1:0][GROUP_INDEX_BITS-1:0] stage3_index;

  lpm_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  for (genvar group = 0; group < ROOT_GROUPS; group++) begin : g_group
    logic [QUADS-1:0]      quad_hit;
    logic [QUADS-1:0][4:0] quad_length;
    logic [QUADS-1:0][1:0] quad_index;

    // Four entries
    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
      localparam int BASE = GROUP_ENTRIES * group + 4 * quad;

      logic [3:0] win;
      logic [4:0] selected_length;
      logic [1:0] selected_index;

      for (genvar entry = 0; entry < 4; entry++) begin : g_entry
        logic [3:0] prefer;

        for (genvar other = 0; other < 4; other++) begin : g_other
          if (other > entry) begin : g_above
            assign prefer[other] = pivot_length[BASE+entry] >= pivot_length[BASE+other];
          end else if (other < entry) begin : g_below
            assign prefer[other] = ~g_entry[other].prefer[entry];
          end else begin : g_self
            assign prefer[other] = 1'b1;
          end
        end

        assign win[entry] = match[BASE+entry] & &(~match[BASE +: 4] | prefer);
      end

      always_comb begin
        selected_length = 5'd0;
        selected_index = 2'd0;
        for (int entry = 0; entry < 4; entry++) begin
          selected_length |= {5{win[entry]}} & pivot_length[BASE+entry];
          selected_index |= {2{win[entry]}} & 2'(entry);
        end
      end

      assign quad_hit[quad] = |match[BASE +: 4];
      assign quad_length[quad] = selected_length;
      assign quad_index[quad] = selected_index;
    end

    // Quads
    logic [QUADS-1:0] quad_win;
    logic [4:0]       group_length;
    logic [GROUP_INDEX_BITS-1:0] group_index;

    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad_win
      logic [QUADS-1:0] prefer;

      for (genvar other = 0; other < QUADS; other++) begin : g_other
        if (other > quad) begin : g_above
          assign prefer[other] = quad_length[quad] >= quad_length[other];
        end else if (other < quad) begin : g_below
          assign prefer[other] = ~g_quad_win[other].prefer[quad];
        end else begin : g_self
          assign prefer[other] = 1'b1;
        end
      end

      assign quad_win[quad] = quad_hit[quad] & &(~quad_hit | prefer);
    end

    always_comb begin
      group_length = 5'd0;
      group_index = '0;
      for (int quad = 0; quad < QUADS; quad++) begin
        group_length |= {5{quad_win[quad]}} & quad_length[quad];
        group_index |= {GROUP_INDEX_BITS{quad_win[quad]}} & {QUAD_BITS'(quad), quad_index[quad]};
      end
    end

    // Stage 3: group winner
    logic       stage3_hit_q;
    logic [4:0] stage3_length_q;
    logic [GROUP_INDEX_BITS-1:0] stage3_index_q;

    always_ff @(posedge stage3_clk) begin
      stage3_hit_q <= |quad_hit;
      stage3_length_q <= group_length;
      stage3_index_q <= group_index;
    end

    assign stage3_hit[group] = stage3_hit_q;
    assign stage3_length[group] = stage3_length_q;
    assign stage3_index[group] = stage3_index_q;
  end

  // Final select over the group winners
  logic [ROOT_GROUPS-1:0] group_win;

  for (genvar group = 0; group < ROOT_GROUPS; group++) begin : g_group_win
    logic [ROOT_GROUPS-1:0] prefer;

    for (genvar other = 0; other < ROOT_GROUPS; other++) begin : g_other
      if (other > group) begin : g_above
        assign prefer[other] = stage3_length[group] >= stage3_length[other];
      end else if (other < group) begin : g_below
        assign prefer[other] = ~g_group_win[other].prefer[group];
      end else begin : g_self
        assign prefer[other] = 1'b1;
      end
    end

    assign group_win[group] = stage3_hit[group] & &(~stage3_hit | prefer);
  end

  assign root_hit = |stage3_hit;

  always_comb begin
    row_index = '0;
    for (int group = 0; group < ROOT_GROUPS; group++) begin
      row_index |= {INDEX_BITS{group_win[group]}} & {GROUP_BITS'(group), stage3_index[group]};
    end
  end

endmodule
