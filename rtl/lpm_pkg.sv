// Sizes of the lookup engine
package lpm_pkg;

  // Bucket row
  localparam int ENTRIES = 36;
  localparam int SLICES = ENTRIES / 3;
  localparam int MACROS = 2 * SLICES;
  /* verilator lint_off UNUSEDPARAM */
  localparam int ROW_BITS = 64 * MACROS;
  /* verilator lint_on UNUSEDPARAM */
  localparam int ROW_WORDS = 2 * MACROS;

  // Root table and its encoder groups. The large-table derivative doubles the
  // buckets in groups of 32, so that the final select across the macro field stays
  // eight-way, and its twelve slices stand in four columns of three.
`ifdef LEVERET_LARGE
  localparam int ROOT_ENTRIES = 256;
  localparam int ROOT_GROUPS = 8;
`else
  localparam int ROOT_ENTRIES = 128;
  localparam int ROOT_GROUPS = 8;
`endif
  localparam int GROUP_ENTRIES = ROOT_ENTRIES / ROOT_GROUPS;
  localparam int INDEX_BITS = $clog2(ROOT_ENTRIES);
  localparam int GROUP_BITS = $clog2(ROOT_GROUPS);
  localparam int GROUP_INDEX_BITS = $clog2(GROUP_ENTRIES);

  // Reduction columns
`ifdef LEVERET_LARGE
  localparam int COLUMNS = 4;
`else
  localparam int COLUMNS = (SLICES > 10) ? 3 : 2;
`endif
  localparam int COLUMN_SLICES = (SLICES + COLUMNS - 1) / COLUMNS;

  // Default next hop and its valid bit, in the spare bits of the low slices
  localparam int DEFAULT_BITS = 13;

  // The discard mark D[13] is bit 127 of this slice's row, read from its right macro
  localparam int DISCARD_SLICE = 6;

  // Number of default bits held by a slice
  function automatic int spare_bits(int slice);
    int remaining;
    remaining = DEFAULT_BITS - 2 * slice;
    if (remaining > 2) begin
      remaining = 2;
    end
    if (remaining < 0) begin
      remaining = 0;
    end
    return remaining;
  endfunction

endpackage
