// Core reset synchronizer

module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_sync_n,
  output port_clear
);

  reg stage_1;
  reg stage_2;
  reg core_q;

  // Sample rst_n in two stages
  // Both its assertion and its release pass the synchronizer, so the core
  // reset changes only at clk edges. The clocks run during reset.
  always @(posedge clk) begin
    stage_1 <= rst_n;
    stage_2 <= stage_1;
  end

  // Drive the reset tree from one more register
  // core_q falls at the same edge at which port_clear first clears the port
  // registers, so the ports go to 0 at that edge and the logic behind them
  // enters reset just after it. On release, port_clear holds the ports at 0
  // through the edge at which core_q rises.
  always @(posedge clk)
    core_q <= stage_2;

  assign port_clear = ~(stage_2 & core_q);

  // Bypass in test mode
  // The pin drives the reset tree directly during scan, so shifting through
  // these flops can never reset the chains.
  assign rst_sync_n = test_mode ? rst_n : core_q;

endmodule
