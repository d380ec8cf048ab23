// The root table holds its ternary entries in flops and matches all of them
// against the stage-1 key, registering one match bit per entry in stage 2. A
// root write loads one entry through its own clock gate, while the valid bits
// stay on the free-running clock so that a core reset clears them.
module lpm_root_table
  import lpm_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             scan_en,
  input  logic                             root_write,
  input  logic [INDEX_BITS-1:0]            write_index,
  input  logic [23:0]                      root_value,
  input  logic [23:0]                      root_mask,
  input  logic [4:0]                       root_length,
  input  logic                             root_valid,
  input  logic                             lookup_valid,
  input  logic [23:0]                      key,
  output logic [ROOT_ENTRIES-1:0]          match,
  output logic [ROOT_ENTRIES-1:0][4:0]     pivot_length
);

  // Valid bits
  logic [ROOT_ENTRIES-1:0] entry_valid_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid_q <= '0;
    end else if (root_write) begin
      entry_valid_q[write_index] <= root_valid;
    end
  end

  // Entries and their ternary compares
  logic [ROOT_ENTRIES-1:0] entry_match;

  for (genvar entry = 0; entry < ROOT_ENTRIES; entry++) begin : g_entry
    logic        entry_write;
    logic        write_clk;
    logic [23:0] value_q;
    logic [23:0] mask_q;
    logic [4:0]  length_q;

    assign entry_write = root_write & (write_index == INDEX_BITS'(entry));

    lpm_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value_q <= root_value;
      mask_q <= root_mask;
      length_q <= root_length;
    end

    assign entry_match[entry] = entry_valid_q[entry] & ~|((key ^ value_q) & mask_q);
    assign pivot_length[entry] = length_q;
  end

  // Stage 2: match bits, one gate per encoder group
  for (genvar group = 0; group < ROOT_GROUPS; group++) begin : g_group
    logic                     match_clk;
    logic [GROUP_ENTRIES-1:0] stage2_match_q;

    lpm_clock_gate u_match_gate (
      .clk       (clk),
      .enable    (lookup_valid),
      .scan_en   (scan_en),
      .gated_clk (match_clk)
    );

    always_ff @(posedge match_clk) begin
      stage2_match_q <= entry_match[GROUP_ENTRIES*group +: GROUP_ENTRIES];
    end

    assign match[GROUP_ENTRIES*group +: GROUP_ENTRIES] = stage2_match_q;
  end

endmodule
