// Four-state reset bench
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF_NS = 0.4445;
  localparam real RING_HALF_NS = 2.0;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  localparam logic [15:0] STATUS = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0001;
  localparam logic [15:0] ROOT_VALUE = 16'h0002;
  localparam logic [15:0] ROOT_MASK = 16'h0003;
  localparam logic [15:0] ROOT_CONTROL = 16'h0004;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic        req_valid = 1'b0;
  logic [7:0]  req_vrf = 'x;
  logic [31:0] req_addr = 'x;
  logic [15:0] req_tag = 'x;
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = 'x;

  wire        req_hold;
  wire        res_valid;
  wire [15:0] res_tag;
  wire [11:0] res_next_hop;
  wire        res_hit;
  wire        ring_out_valid;
  wire [63:0] ring_out_data;
  wire [7:0]  scan_out;

  leveret dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .req_hold(req_hold),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_next_hop(res_next_hop),
    .res_hit(res_hit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Checking windows
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  bit check_scan_out = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int results = 0;
  int responses = 0;
  int holds = 0;
  logic hold_seen = 1'b1;
  int failures = 0;
  string phase = "power-up";

  task automatic report(string what, string value);
    failures++;
    if (failures <= 20)
      $error("%s unknown at %0t ns (%s): %s", what, $time / 1000.0, phase, value);
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      results += (res_valid === 1'b1);
      holds += (rst_n === 1'b1 && req_hold === 1'b1 && hold_seen === 1'b0);
      hold_seen = req_hold;
      if ($isunknown(req_hold)) report("req_hold", $sformatf("%b", req_hold));
      if ($isunknown(res_valid)) report("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(res_hit)) report("res_hit", $sformatf("%b", res_hit));
      if ($isunknown(res_tag)) report("res_tag", $sformatf("%b", res_tag));
      if ($isunknown(res_next_hop)) report("res_next_hop", $sformatf("%b", res_next_hop));
      if (check_scan_out && $isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      responses += (ring_out_valid === 1'b1 && ring_out_data[59:58] === 2'd3);
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_data)) report("ring_out_data", $sformatf("%h", ring_out_data));
    end
  end

  // Lookups, random, never in the cycle after a hold
  bit lookups_on = 1'b0;
  logic hold_before = 1'b1;

  always @(negedge clk) begin
    if (lookups_on && !hold_before && ($urandom % 2 == 0)) begin
      req_valid <= 1'b1;
      req_vrf <= 8'($urandom);
      req_addr <= $urandom;
      req_tag <= 16'($urandom);
    end else begin
      req_valid <= 1'b0;
      req_vrf <= 'x;
      req_addr <= 'x;
      req_tag <= 'x;
    end
    hold_before <= req_hold;
  end

  // Ring words, with unknown data whenever the valid bit is low
  task automatic ring_word(logic [3:0] hop, logic [1:0] op, logic [15:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {hop, op, 1'b0, 9'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_traffic();
    ring_word(4'd0, OP_READ, STATUS, 32'd0);
    ring_word(4'd3, OP_READ, ROOT_VALUE, 32'd0);
    ring_word(4'd0, OP_NONE, 16'h1234, 32'h5a5a_0f0f);
    ring_word(4'd0, OP_WRITE, ROOT_VALUE, 32'h00ab_cdef);
    ring_word(4'd0, OP_WRITE, ROOT_MASK, 32'h00ff_ff00);
    ring_word(4'd0, OP_WRITE, ROOT_CONTROL, 32'h0000_0010);
    ring_word(4'd0, OP_READ, ROOT_VALUE, 32'd0);
    ring_word(4'd0, OP_READ, 16'h0777, 32'd0);
    ring_word(4'd0, OP_WRITE, STATUS, 32'hffff_ffff);
  endtask

  // A commit of type 0 (clear collision), then a root commit of an invalid entry
  task automatic ring_commits();
    ring_word(4'd0, OP_WRITE, COMMAND, 32'h0000_0000);
    repeat (6) ring_word(4'd0, OP_READ, STATUS, 32'd0);
    ring_word(4'd0, OP_READ, COMMAND, 32'd0);
    ring_idle(4);
    ring_word(4'd0, OP_WRITE, COMMAND, 32'h0000_0105);
    repeat (6) ring_word(4'd0, OP_READ, STATUS, 32'd0);
    ring_word(4'd0, OP_READ, ROOT_CONTROL, 32'd0);
  endtask

  initial begin
    check_scan_out = $test$plusargs("check_scan_out");

    // Unknown state before any reset
    repeat (3) @(negedge ring_clk);

    // Both resets, asserted together and released apart. Each domain is checked
    // from four edges after its reset is asserted, once the synchronizer has
    // passed it on and the flops have loaded.
    phase = "both resets";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(negedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    lookups_on = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Traffic, after the ring's post-reset busy window
    phase = "traffic";
    ring_idle(14);
    ring_traffic();
    ring_commits();

    // Core reset alone, in mid-traffic
    phase = "core reset alone";
    fork
      ring_traffic();
      begin
        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    phase = "after core reset";
    ring_idle(4);
    ring_traffic();

    // Ring reset alone, in mid-traffic
    phase = "ring reset alone";
    fork
      ring_traffic();
      begin
        ring_idle(3);
        ring_rst_n = 1'b0;
        ring_idle(4);
        ring_rst_n = 1'b1;
      end
    join
    phase = "after ring reset";
    ring_idle(14);
    ring_traffic();
    ring_commits();
    ring_idle(8);

    $display("RESET_XCHECK samples core %0d ring %0d, results %0d, responses %0d, write holds %0d, failures %0d",
             core_samples, ring_samples, results, responses, holds, failures);
    if (results == 0 || responses == 0 || holds == 0)
      $error("the bench saw no result, no ring response or no write hold");
    if (failures == 0 && results > 0 && responses > 0 && holds > 0)
      $display("RESET_XCHECK PASS");
    else
      $display("RESET_XCHECK FAIL");
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog: the bench did not finish");
    $finish;
  end

endmodule
