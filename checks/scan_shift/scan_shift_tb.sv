// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic [7:0] pattern [0:65535];
  string pattern_path;
  int cycles;

  leveret dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .req_valid(1'b0),
    .req_vrf(8'h00),
    .req_addr(32'h0),
    .req_tag(16'h0),
    .req_hold(),
    .res_valid(),
    .res_tag(),
    .res_next_hop(),
    .res_hit(),
    .ring_in_valid(1'b0),
    .ring_in_data(64'h0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_in changes with both clocks low, and scan_out is printed 5 ns after the edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path))
      $fatal(1, "no +pattern file");
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles count");
    $readmemb(pattern_path, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
