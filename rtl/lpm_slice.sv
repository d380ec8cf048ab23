// A slice holds two bucket macros and the three entries stored across them. A
// lookup with a root hit reads both macros at its row index and registers the
// 128-bit word beside them, with its own copy of the low address bits. Three
// masked compares and a longest-length select give the slice winner. During a
// row write the macros take their data straight from the row staging words,
// which the ring clock loads.
module lpm_slice
  import lpm_pkg::*;
#(
  // Row bits 126 and up that carry default bits
  parameter int SPARE_BITS = 2,
  // Registers row bit 127 as the default's discard mark
  parameter bit DISCARD_BIT = 1'b0
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic [INDEX_BITS-1:0] address_next,
  input  logic                  read_next,
  input  logic                  write_next,
  input  logic [23:0]           key_stage5,
  input  logic                  ring_clk,
  input  logic [31:0]           staging_data,
  input  logic [3:0]            staging_write,
  output logic                  winner_hit,
  output logic [5:0]            winner_length,
  output logic [11:0]           winner_next_hop,
  output logic [1:0]            spare,
  output logic                  discard
);

  localparam int ENTRY_BITS = 42;

  // Row staging, ring clock
  for (genvar word = 0; word < 4; word++) begin : g_staging
    logic staging_clk;
    logic [31:0] word_q;

    lpm_clock_gate u_staging_gate (
      .clk       (ring_clk),
      .enable    (staging_write[word]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      word_q <= staging_data;
    end
  end

  // Stage 4: row address and enables
  logic       address_load;
  logic       address_clk;
  logic [INDEX_BITS-1:0] stage4_address_q;
  logic       stage4_read_q;
  logic       stage4_write_q;
  logic       stage5_read_q;
  logic       stage6_read_q;

  assign address_load = read_next | write_next;

  lpm_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    stage4_address_q <= address_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage4_read_q <= 1'b0;
      stage4_write_q <= 1'b0;
      stage5_read_q <= 1'b0;
      stage6_read_q <= 1'b0;
    end else begin
      stage4_read_q <= read_next;
      stage4_write_q <= write_next;
      stage5_read_q <= stage4_read_q;
      stage6_read_q <= stage5_read_q;
    end
  end

  // Stage 5: macros
  logic [63:0] row_left;
  // Spare bits above the default field are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] row_right;
  /* verilator lint_on UNUSEDSIGNAL */

  lpm_sram u_sram_left (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (stage4_read_q),
    .write      (stage4_write_q),
    .address    (stage4_address_q),
    .write_data ({g_staging[1].word_q, g_staging[0].word_q}),
    .read_data  (row_left)
  );

  lpm_sram u_sram_right (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (stage4_read_q),
    .write      (stage4_write_q),
    .address    (stage4_address_q),
    .write_data ({g_staging[3].word_q, g_staging[2].word_q}),
    .read_data  (row_right)
  );

  // Stage 6: read station and key copy
  logic                    station_clk;
  logic [3*ENTRY_BITS-1:0] stage6_row_q;
  logic [23:0]             stage6_key_q;

  lpm_clock_gate u_station_gate (
    .clk       (clk),
    .enable    (stage5_read_q),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  always_ff @(posedge station_clk) begin
    stage6_row_q <= {row_right[3*ENTRY_BITS-65:0], row_left};
    stage6_key_q <= key_stage5;
  end

  // Entry compares
  logic [2:0][5:0]  entry_length;
  logic [2:0][11:0] entry_next_hop;
  logic [2:0]       entry_match;

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic [23:0] prefix;
    logic [23:0] care;
    logic        length_ok;

    assign prefix = stage6_row_q[ENTRY_BITS*entry +: 24];
    assign entry_next_hop[entry] = stage6_row_q[ENTRY_BITS*entry+24 +: 12];
    assign entry_length[entry] = stage6_row_q[ENTRY_BITS*entry+36 +: 6];

    // Address bit 23 - k is compared for lengths above 8 + k
    for (genvar position = 0; position < 24; position++) begin : g_care
      assign care[position] = entry_length[entry] >= 6'(32 - position);
    end

    assign length_ok = (entry_length[entry] >= 6'd8) & (entry_length[entry] <= 6'd32);
    assign entry_match[entry] = length_ok & ~|((prefix ^ stage6_key_q) & care);
  end

  // Longest match, lowest entry on a tie. The lengths are compared in parallel
  // with the address compares, so only the match bits steer the result late.
  logic        longer_1_0;
  logic        longer_2_0;
  logic        longer_2_1;
  logic        pick0;
  logic        pick1;
  logic        pick2;
  logic [5:0]  best_length;
  logic [11:0] best_next_hop;

  assign longer_1_0 = entry_length[1] > entry_length[0];
  assign longer_2_0 = entry_length[2] > entry_length[0];
  assign longer_2_1 = entry_length[2] > entry_length[1];

  assign pick2 = entry_match[2] & (~entry_match[0] | longer_2_0) & (~entry_match[1] | longer_2_1);
  assign pick1 = entry_match[1] & (~entry_match[0] | longer_1_0) & (~entry_match[2] | ~longer_2_1);
  assign pick0 = entry_match[0] & (~entry_match[1] | ~longer_1_0) & (~entry_match[2] | ~longer_2_0);

  // At most one pick is set, and none leaves the length at 0
  assign best_length = ({6{pick0}} & entry_length[0]) | ({6{pick1}} & entry_length[1]) | ({6{pick2}} & entry_length[2]);
  assign best_next_hop = ({12{pick0}} & entry_next_hop[0]) | ({12{pick1}} & entry_next_hop[1]) | ({12{pick2}} & entry_next_hop[2]);

  // Stage 7: slice winner
  logic        winner_clk;
  logic        stage7_hit_q;
  logic [5:0]  stage7_length_q;
  logic [11:0] stage7_next_hop_q;

  lpm_clock_gate u_winner_gate (
    .clk       (clk),
    .enable    (stage6_read_q),
    .scan_en   (scan_en),
    .gated_clk (winner_clk)
  );

  // The length is 0 without a match, which the later selects rely on
  always_ff @(posedge winner_clk) begin
    stage7_hit_q <= |entry_match;
    stage7_length_q <= best_length;
    stage7_next_hop_q <= best_next_hop;
  end

  assign winner_hit = stage7_hit_q;
  assign winner_length = stage7_length_q;
  assign winner_next_hop = stage7_next_hop_q;

  // Default bits in the spare row bits
  if (SPARE_BITS > 0) begin : g_spare
    logic [SPARE_BITS-1:0] stage6_spare_q;
    logic [SPARE_BITS-1:0] stage7_spare_q;

    always_ff @(posedge station_clk) begin
      stage6_spare_q <= row_right[3*ENTRY_BITS-64 +: SPARE_BITS];
    end

    always_ff @(posedge winner_clk) begin
      stage7_spare_q <= stage6_spare_q;
    end

    assign spare = 2'(stage7_spare_q);
  end else begin : g_no_spare
    assign spare = 2'b00;
  end

  // The discard mark is clocked in every cycle, unlike the gated default bits.
  // Each lookup with a root hit reads the macro, and the mark moves one stage a
  // cycle beside it, so it stays with the lookup that uses it.
  if (DISCARD_BIT) begin : g_discard
    logic stage6_discard_q;
    logic stage7_discard_q;

    always_ff @(posedge clk) begin
      stage6_discard_q <= row_right[63];
      stage7_discard_q <= stage6_discard_q;
    end

    assign discard = stage7_discard_q;
  end else begin : g_no_discard
    assign discard = 1'b0;
  end

endmodule
