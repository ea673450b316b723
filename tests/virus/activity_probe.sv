// Activity window probe

`timescale 1ns/1ps

module activity_probe;

  reconstructor_tb bench ();

  real from_ns;
  real to_ns;
  string path;

  // Trace only the steady window, then stop
  // The SAIF writer counts the time before $dumpvars as low time, so
  // tests/virus/window_saif.py rewrites the durations to the window afterwards.
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("activity_file=%s", path))
        path = "activity.saif";
      #(from_ns);
      $display("ACTIVITY START %0.3f", $realtime);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
