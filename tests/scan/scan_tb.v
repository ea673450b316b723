// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam CHAINS = 8;
  localparam MAX_BITS = 4096;
  localparam HALF_PERIOD = 20;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b1;
  reg          test_mode = 1'b1;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         hit_ready;
  wire [63:0]  res_data;
  wire         res_valid;
  wire         tdo;

  reconstructor dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_data   (128'd0),
    .hit_valid  (1'b0),
    .hit_last   (1'b0),
    .hit_config (1'b0),
    .hit_ready  (hit_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .tck        (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .trst_n     (1'b0),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;

  integer length [0:CHAINS-1];
  reg [MAX_BITS-1:0] stream [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer longest;
  integer pattern_bits;
  integer total;
  integer seed;
  integer chain;
  integer cycle;
  integer failed;
  integer given;
  reg [8*16-1:0] option;
  reg expected;
  reg observed;

  initial begin
    // Read the traced chain lengths
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      errors[chain] = 0;
      unknowns[chain] = 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(option, "length%0d=%%d", chain);
      if (!$value$plusargs(option, given)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Build the streams
    // A random pattern comes first, then 0011 shifted by one bit per chain so
    // that neighbouring chains differ, then zeros to flush both out.
    pattern_bits = longest + 16;
    total = 2 * pattern_bits + longest + 1;
    if (total > MAX_BITS || longest < 1) begin
      $display("SCAN FAIL: chain length %0d out of range", longest);
      $finish;
    end
    seed = 20260101;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      stream[chain] = {MAX_BITS{1'b0}};
      for (cycle = 0; cycle < pattern_bits; cycle = cycle + 1)
        stream[chain][cycle] = $random(seed);
      for (cycle = pattern_bits; cycle < 2 * pattern_bits; cycle = cycle + 1)
        stream[chain][cycle] = ((cycle + chain) >> 1) & 1;
    end
    $display("scan: lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d shift cycles",
             length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7], total);

    // Reset in test mode
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    $display("scan: reset released at %0d ns", $time);

    // Shift and compare
    // Each sample is taken on the falling edge, so after n rising edges a
    // chain of length L shows bit n-L of its stream.
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = stream[chain][cycle - length[chain]];
          observed = scan_out[chain];
          if (observed !== 1'b0 && observed !== 1'b1) begin
            if (unknowns[chain] < 3)
              $display("scan: chain %0d bit %0d is %b", chain, cycle - length[chain], observed);
            unknowns[chain] = unknowns[chain] + 1;
          end else if (observed !== expected) begin
            if (errors[chain] < 3)
              $display("scan: chain %0d bit %0d is %b, expected %b", chain, cycle - length[chain], observed, expected);
            errors[chain] = errors[chain] + 1;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
      if (cycle % 500 == 0 || cycle == total - 1)
        $display("scan: cycle %0d of %0d", cycle, total);
      @(negedge clk);
    end

    // Report per chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: chain %0d, %0d bits out, %0d wrong, %0d unknown",
               chain, total - length[chain], errors[chain], unknowns[chain]);
      if (errors[chain] != 0 || unknowns[chain] != 0)
        failed = failed + 1;
    end
    if (failed != 0)
      $display("SCAN FAIL: %0d of %0d chains shifted wrong or unknown bits", failed, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
