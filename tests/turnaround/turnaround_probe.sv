// Pass turnaround probe

module turnaround_probe;

  reconstructor_tb bench ();

  integer edge_count;
  integer last_beat_edge;
  integer turnaround;
  integer worst;
  integer passes;
  integer limit;

  initial begin
    if (!$value$plusargs("turnaround_limit=%d", limit))
      limit = 7;
    edge_count = 0;
    last_beat_edge = -1;
    worst = 0;
    passes = 0;
  end

  // Sample lane 0 before each edge updates it
  // The lane input register holds the last beat after edge T0, and the macro
  // samples the first read of the next pass at the edge where the address and
  // enable registers already show that read.
  always @(posedge bench.dut.clk) begin
    edge_count <= edge_count + 1;

    if (bench.dut.u_lane_0.input_beat && bench.dut.u_lane_0.input_last && !bench.dut.u_lane_0.realign_pass)
      last_beat_edge <= edge_count - 1;

    if (last_beat_edge >= 0 && bench.dut.u_lane_0.address_eread && bench.dut.u_lane_0.grid_men) begin
      turnaround = edge_count - last_beat_edge;
      passes <= passes + 1;
      if (turnaround > worst)
        worst <= turnaround;
      last_beat_edge <= -1;
    end
  end

  // Report at the end of the run
  final begin
    $display("turnaround: %0d pass ends measured, worst %0d cycles", passes, worst);
    if (passes == 0)
      $display("TURNAROUND FAIL: no pass end seen");
    else if (worst > limit)
      $display("TURNAROUND FAIL: %0d cycles exceeds %0d", worst, limit);
    else
      $display("TURNAROUND PASS: %0d cycles", worst);
  end

endmodule
