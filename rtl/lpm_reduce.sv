// The reduction takes the slice winners to the final result in three stages.
// Stage 8 registers the longest match of each column at its middle, stage 9 the
// longest over the columns, and stage 10 substitutes the bucket default when no
// entry matched and clears the result on a root miss. The default bits ride with
// the winners, registered in stage 8 by the column that read them. A default
// marked as a discard route keeps its next hop but gives no hit.
module lpm_reduce
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         stage7_valid,
  input  logic                         stage8_valid,
  input  logic                         stage9_valid,
  input  logic                         root_hit,
  input  logic                         collision,
  input  logic [SLICES-1:0]            slice_hit,
  input  logic [SLICES-1:0][5:0]       slice_length,
  input  logic [SLICES-1:0][11:0]      slice_next_hop,
  input  logic [DEFAULT_BITS-1:0]      default_field,
  input  logic                         discard,
  output logic                         hit,
  output logic [11:0]                  next_hop
);

  // Each select compares all its inputs in pairs at once. The length alone
  // orders them, because a slice reports length 0 without a match. An input
  // wins when it is longer than every lower input and at least as long as every
  // higher one, which leaves exactly one winner even when none hits.

  logic [COLUMNS-1:0]       stage8_hit;
  logic [COLUMNS-1:0][5:0]  stage8_length;
  logic [COLUMNS-1:0][11:0] stage8_next_hop;
  logic [DEFAULT_BITS-1:0]  stage8_default;

  // Stage 8: column winners
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int FIRST_SLICE = COLUMN_SLICES * column;
    localparam int COUNT = (SLICES - FIRST_SLICE < COLUMN_SLICES) ? SLICES - FIRST_SLICE : COLUMN_SLICES;
    localparam int FIRST_BIT = 2 * FIRST_SLICE;
    localparam int END_BIT = (2 * (FIRST_SLICE + COUNT) < DEFAULT_BITS) ? 2 * (FIRST_SLICE + COUNT) : DEFAULT_BITS;

    logic [COUNT-1:0] win;
    logic             selected_hit;
    logic [5:0]       selected_length;
    logic [11:0]      selected_next_hop;

    for (genvar member = 0; member < COUNT; member++) begin : g_member
      logic [COUNT-1:0] prefer;

      for (genvar other = 0; other < COUNT; other++) begin : g_other
        if (other > member) begin : g_above
          assign prefer[other] = slice_length[FIRST_SLICE+member] >= slice_length[FIRST_SLICE+other];
        end else if (other < member) begin : g_below
          assign prefer[other] = ~g_member[other].prefer[member];
        end else begin : g_self
          assign prefer[other] = 1'b1;
        end
      end

      assign win[member] = &prefer;
    end

    always_comb begin
      selected_hit = 1'b0;
      selected_length = 6'd0;
      selected_next_hop = 12'd0;
      for (int member = 0; member < COUNT; member++) begin
        selected_hit |= win[member] & slice_hit[FIRST_SLICE+member];
        selected_length |= {6{win[member]}} & slice_length[FIRST_SLICE+member];
        selected_next_hop |= {12{win[member]}} & slice_next_hop[FIRST_SLICE+member];
      end
    end

    logic        column_clk;
    logic        stage8_hit_q;
    logic [5:0]  stage8_length_q;
    logic [11:0] stage8_next_hop_q;

    lpm_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (stage7_valid),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      stage8_hit_q <= selected_hit;
      stage8_length_q <= selected_length;
      stage8_next_hop_q <= selected_next_hop;
    end

    assign stage8_hit[column] = stage8_hit_q;
    assign stage8_length[column] = stage8_length_q;
    assign stage8_next_hop[column] = stage8_next_hop_q;

    // Default bits read by this column's slices
    if (FIRST_BIT < DEFAULT_BITS) begin : g_default
      logic [END_BIT-FIRST_BIT-1:0] stage8_default_q;

      always_ff @(posedge column_clk) begin
        stage8_default_q <= default_field[END_BIT-1:FIRST_BIT];
      end

      assign stage8_default[END_BIT-1:FIRST_BIT] = stage8_default_q;
    end
  end

  // Block select over the columns
  logic [COLUMNS-1:0] column_win;
  logic               block_hit;
  logic [11:0]        block_next_hop;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_win
    logic [COLUMNS-1:0] prefer;

    for (genvar other = 0; other < COLUMNS; other++) begin : g_other
      if (other > column) begin : g_above
        assign prefer[other] = stage8_length[column] >= stage8_length[other];
      end else if (other < column) begin : g_below
        assign prefer[other] = ~g_column_win[other].prefer[column];
      end else begin : g_self
        assign prefer[other] = 1'b1;
      end
    end

    assign column_win[column] = &prefer;
  end

  always_comb begin
    block_hit = 1'b0;
    block_next_hop = 12'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      block_hit |= column_win[column] & stage8_hit[column];
      block_next_hop |= {12{column_win[column]}} & stage8_next_hop[column];
    end
  end

  // Stage 9: block winner
  logic                    stage9_clk;
  logic                    stage9_hit_q;
  logic [11:0]             stage9_next_hop_q;
  logic [DEFAULT_BITS-1:0] stage9_default_q;

  lpm_clock_gate u_stage9_gate (
    .clk       (clk),
    .enable    (stage8_valid),
    .scan_en   (scan_en),
    .gated_clk (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    stage9_hit_q <= block_hit;
    stage9_next_hop_q <= block_next_hop;
    stage9_default_q <= stage8_default;
  end

  // Discard mark, clocked in every cycle as in the slice
  logic stage8_discard_q;
  logic stage9_discard_q;

  always_ff @(posedge clk) begin
    stage8_discard_q <= discard;
    stage9_discard_q <= stage8_discard_q;
  end

  // Default and root-miss substitution
  logic        default_valid;
  logic [11:0] default_next_hop;
  logic        final_hit;
  logic [11:0] final_next_hop;

  assign default_next_hop = stage9_default_q[11:0];
  assign default_valid = stage9_default_q[12];
  assign final_hit = root_hit & (stage9_hit_q | (default_valid & ~stage9_discard_q));

  always_comb begin
    if (!root_hit) begin
      final_next_hop = 12'd0;
    end else if (stage9_hit_q) begin
      final_next_hop = stage9_next_hop_q;
    end else if (default_valid) begin
      final_next_hop = default_next_hop;
    end else begin
      final_next_hop = 12'd0;
    end
  end

  // Stage 10: final next hop and hit
  logic        stage10_clk;
  logic        stage10_hit_q;
  logic [11:0] stage10_next_hop_q;

  lpm_clock_gate u_stage10_gate (
    .clk       (clk),
    .enable    (stage9_valid),
    .scan_en   (scan_en),
    .gated_clk (stage10_clk)
  );

  // A collision always comes with root_hit low, so the next hop it meets here
  // is zero and the mark alone makes it all ones.
  always_ff @(posedge stage10_clk) begin
    stage10_hit_q <= final_hit;
    stage10_next_hop_q <= final_next_hop | {12{collision}};
  end

  assign hit = stage10_hit_q;
  assign next_hop = stage10_next_hop_q;

endmodule
