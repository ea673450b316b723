// Clock gate probe

package clock_gate_totals;
  bit     scan_enable = 1'b0;
  int     gates = 0;
  longint expected_edges = 0;
  longint seen_edges = 0;
  longint missing_edges = 0;
  longint extra_edges = 0;
  longint held_cycles = 0;
endpackage

module clock_gate_check (
  input clk,
  input enable,
  input gated_clk
);

  string  name;
  bit     started = 1'b0;
  bit     sampled_enable = 1'b0;
  bit     sampled_scan = 1'b0;
  bit     expected;
  int     rises = 0;
  int     excess;
  longint enabled_cycles = 0;
  longint held_cycles = 0;
  longint scan_cycles = 0;
  longint edges = 0;
  longint missing = 0;
  longint extra = 0;
  int     reported = 0;

  // Name the gate by its path under the design's top
  string  prefix = "clock_gate_probe.bench.dut.";
  string  suffix = ".u_check";

  initial begin
    name = $sformatf("%m");
    name = name.substr(prefix.len(), name.len() - suffix.len() - 1);
    clock_gate_totals::gates++;
  end

  // Take the enable that the cell's latch holds through the high phase
  always @(posedge clk) begin
    started = 1'b1;
    sampled_enable = enable;
    sampled_scan = clock_gate_totals::scan_enable;
  end

  always @(posedge gated_clk)
    rises++;

  // Judge each cycle at the falling edge
  // Every gate's test enable is the top-level scan_en, so the gate must pass
  // exactly the rising edges at which enable or scan_en is 1. A gated edge
  // falls in the time step of its rising edge of clk, so counting from one
  // falling edge to the next gives every rise to the cycle that it belongs to.
  always @(negedge clk) begin
    if (started) begin
      expected = sampled_enable || sampled_scan;

      if (sampled_scan)
        scan_cycles++;
      else if (sampled_enable)
        enabled_cycles++;
      else
        held_cycles++;

      edges += rises;
      clock_gate_totals::seen_edges += rises;
      if (expected)
        clock_gate_totals::expected_edges++;
      else
        clock_gate_totals::held_cycles++;

      if (expected && rises == 0) begin
        missing++;
        clock_gate_totals::missing_edges++;
      end
      excess = expected ? rises - 1 : rises;
      if (excess > 0) begin
        extra += excess;
        clock_gate_totals::extra_edges += excess;
      end

      if (rises != (expected ? 1 : 0) && reported < 3) begin
        $display("clock gate %s: %0d gated edges in the cycle at %0.3f us, enable %b and scan_en %b at its rising edge",
                 name, rises, $realtime / 1000.0, sampled_enable, sampled_scan);
        reported++;
      end
    end
    rises = 0;
  end

  final
    $display("clock gate %s: %0d cycles enabled, %0d held, %0d with scan_en, %0d edges, %0d missing, %0d extra",
             name, enabled_cycles, held_cycles, scan_cycles, edges, missing, extra);

endmodule

module clock_gate_probe;

  reconstructor_tb bench ();

  bind clock_gate clock_gate_check u_check (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk)
  );

  always @*
    clock_gate_totals::scan_enable = bench.dut.scan_en;

  final
    $display("clock gates: %0d checked, %0d edges expected, %0d seen, %0d missing, %0d extra, %0d cycles held",
             clock_gate_totals::gates, clock_gate_totals::expected_edges, clock_gate_totals::seen_edges,
             clock_gate_totals::missing_edges, clock_gate_totals::extra_edges, clock_gate_totals::held_cycles);

endmodule
