// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  reg          clk;
  reg          rst_n;
  reg  [127:0] hit_data;
  reg          hit_valid;
  reg          hit_last;
  reg          hit_config;
  wire         hit_ready;
  wire [63:0]  res_data;
  wire         res_valid;
  reg          res_ready;
  reg          tck;
  reg          tms;
  reg          tdi;
  reg          trst_n;
  wire         tdo;
  reg          scan_en;
  reg          test_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  integer      cycle;
  integer      failures;

  reconstructor dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_last   (hit_last),
    .hit_config (hit_config),
    .hit_ready  (hit_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks
  initial clk = 1'b0;
  always #4.7165 clk = !clk;
  initial tck = 1'b0;
  always #50 tck = !tck;

  // Check the control outputs on every core edge after reset
  task check_controls;
    begin
      if (^{hit_ready, res_valid, tdo, scan_out} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("xprop: cycle %0d unknown control output: hit_ready=%b res_valid=%b tdo=%b scan_out=%b",
                   cycle, hit_ready, res_valid, tdo, scan_out);
      end
    end
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    hit_data = {128{1'bx}};
    hit_valid = 1'b0;
    hit_last = 1'b0;
    hit_config = 1'b0;
    res_ready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    // Apply both resets at their minimum lengths
    $display("xprop: asserting rst_n and trst_n");
    rst_n = 1'b0;
    trst_n = 1'b0;
    #500;
    trst_n = 1'b1;
    #100;
    rst_n = 1'b1;

    // Idle the bus and hold the TAP in Test-Logic-Reset
    $display("xprop: checking control outputs for 400 cycles after release");
    repeat (400) begin
      @(negedge clk);
      cycle = cycle + 1;
      check_controls;
    end

    // Offer idle beats with unknown data and check again
    $display("xprop: checking with unknown bus data");
    repeat (200) begin
      @(negedge clk);
      cycle = cycle + 1;
      check_controls;
    end

    if (failures == 0)
      $display("XPROP PASS: no control output unknown after reset");
    else
      $display("XPROP FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
