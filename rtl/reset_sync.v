// Core reset synchronizer

module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_sync_n
);

  reg stage_1;
  reg stage_2;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Bypass in test mode
  // The pin drives the reset tree directly during scan, so shifting through
  // these two flops can never reset the chains.
  assign rst_sync_n = test_mode ? rst_n : stage_2;

endmodule
