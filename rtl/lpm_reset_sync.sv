// Reset synchronizer with an active-high synchronous output
module lpm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic release_stage1_q;
  logic release_stage2_q;
  logic reset_stage3_q;
  logic reset_stage4_q;

  // Asynchronous assertion, release on the clock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_stage1_q <= 1'b0;
      release_stage2_q <= 1'b0;
    end else begin
      release_stage1_q <= 1'b1;
      release_stage2_q <= release_stage1_q;
    end
  end

  // Two plain flops retime the assertion as well, so the distributed reset is
  // an ordinary single-cycle path from a flop of this clock.
  always_ff @(posedge clk) begin
    reset_stage3_q <= ~release_stage2_q;
    reset_stage4_q <= reset_stage3_q;
  end

  assign reset = reset_stage4_q;

endmodule
