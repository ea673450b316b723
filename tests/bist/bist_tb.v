// Memory BIST testbench

`timescale 1ns / 1ps

module bist_tb;

  localparam CORE_HIGH   = 4.716;
  localparam CORE_LOW    = 4.717;
  localparam TCK_HALF    = 50;
  localparam IR_START    = 4'b1000;
  localparam IR_STATUS   = 4'b1001;
  localparam IDCODE      = 32'h1524_3001;
  localparam DONE        = 34'h0_0000_4000;
  localparam RUNNING     = 34'h0_0000_8000;
  localparam IN_RESET    = 34'h0_0002_0000;
  localparam POLL_GAP_NS = 10000;
  localparam TIMEOUT_NS  = 400000;
  localparam RESET_TIMEOUT_NS = 50000;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          tck = 1'b0;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg          trst_n = 1'b0;
  wire         tdo;
  wire         hit_ready;
  wire [63:0]  res_data;
  wire         res_valid;
  wire [7:0]   scan_out;

  // Hold scan idle as the mbist mode does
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
    .res_ready  (1'b1),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always begin
    #CORE_HIGH clk = 1'b1;
    #CORE_LOW clk = 1'b0;
  end

  always #TCK_HALF tck = ~tck;

  // Annotate the delays
  reg [8*512-1:0] sdf_file;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $display("bist: annotating %0s", sdf_file);
      $sdf_annotate(sdf_file, dut);
    end
  end

  // Stick one bit of one macro's array
  // The bit is written back on every falling edge of that macro's own clock,
  // which lies between a write and any later read of it. An array word can
  // not be forced in Icarus, so the fault is a deposit. The instance names are
  // the plain forms that tests/bist/icarus_views.py gives them.
  reg [8*32-1:0] fault_macro;
  integer        fault_index = -1;
  integer        fault_address = 0;
  integer        fault_bit = 0;
  integer        fault_value = 0;

  always @(negedge dut.grid_0__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 0) dut.grid_0__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.grid_1__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 1) dut.grid_1__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.grid_2__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 2) dut.grid_2__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.grid_3__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 3) dut.grid_3__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.grid_4__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 4) dut.grid_4__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.grid_5__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 5) dut.grid_5__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.grid_6__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 6) dut.grid_6__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.grid_7__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 7) dut.grid_7__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.cal_even__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 8) dut.cal_even__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.cal_odd__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 9) dut.cal_odd__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.event_a_low__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 10) dut.event_a_low__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.event_a_high__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 11) dut.event_a_high__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.event_b_low__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 12) dut.event_b_low__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
  always @(negedge dut.event_b_high__u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
    if (fault_index == 13) dut.event_b_high__u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;

  // Name the macros in status bit order
  function [8*16-1:0] macro_name;
    input integer index;
    begin
      case (index)
        0:  macro_name = "grid_0";
        1:  macro_name = "grid_1";
        2:  macro_name = "grid_2";
        3:  macro_name = "grid_3";
        4:  macro_name = "grid_4";
        5:  macro_name = "grid_5";
        6:  macro_name = "grid_6";
        7:  macro_name = "grid_7";
        8:  macro_name = "cal_even";
        9:  macro_name = "cal_odd";
        10: macro_name = "event_a_low";
        11: macro_name = "event_a_high";
        12: macro_name = "event_b_low";
        13: macro_name = "event_b_high";
        default: macro_name = "none";
      endcase
    end
  endfunction

  // Step the TAP one tck cycle
  // Inputs change on the falling edge and tdo is sampled on the rising one.
  reg sampled;

  task tap_step;
    input next_tms;
    input next_tdi;
    begin
      @(negedge tck);
      tms = next_tms;
      tdi = next_tdi;
      @(posedge tck);
      sampled = tdo;
    end
  endtask

  // Load an instruction from Run-Test/Idle
  task load_instruction;
    input [3:0] code;
    integer position;
    begin
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (position = 0; position < 4; position = position + 1)
        tap_step(position == 3, code[position]);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  // Shift a data register from Run-Test/Idle, least significant bit first
  reg [33:0] shifted;

  task shift_data;
    input [33:0] data_in;
    input integer length;
    integer position;
    begin
      shifted = 34'd0;
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (position = 0; position < length; position = position + 1) begin
        tap_step(position == length - 1, data_in[position]);
        shifted[position] = sampled;
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  // Report the fail flags of a status word
  task show_status;
    input [33:0] status;
    integer index;
    begin
      $write("bist: %0.1f us, status 0x%09h (done %b, running %b, in reset %b, drops %0d), flagged:",
             $realtime / 1000.0, status, status[14], status[15], status[17], status[33:18]);
      if (status[13:0] == 14'd0)
        $write(" none");
      for (index = 0; index < 14; index = index + 1)
        if (status[index])
          $write(" %0s", macro_name(index));
      $write("\n");
    end
  endtask

  reg [33:0]     status;
  reg [33:0]     expected;
  reg [8*32-1:0] case_name;
  reg [8*32-1:0] expect_macro;
  reg [8*64-1:0] option;
  reg            seen_running;
  integer        expect_index;
  integer        index;
  integer        cases;
  integer        failures;
  realtime       started;
  realtime       finished;

  // Run one case from reset
  // A case that fails reports it and leaves the rest to run.
  task run_case;
    input integer number;
    reg failed;
    integer macro;
    realtime released;
    begin
      failed = 1'b0;
      fault_index = -1;
      fault_address = 0;
      fault_bit = 0;
      fault_value = 0;
      $sformat(option, "name%0d=%%s", number);
      if (!$value$plusargs(option, case_name))
        $sformat(case_name, "case%0d", number);
      $sformat(option, "fault%0d=%%s", number);
      if (!$value$plusargs(option, fault_macro))
        fault_macro = "none";
      $sformat(option, "expect%0d=%%s", number);
      if (!$value$plusargs(option, expect_macro))
        expect_macro = fault_macro;
      $sformat(option, "address%0d=%%d", number);
      void'($value$plusargs(option, fault_address));
      $sformat(option, "bit%0d=%%d", number);
      void'($value$plusargs(option, fault_bit));
      $sformat(option, "value%0d=%%d", number);
      void'($value$plusargs(option, fault_value));
      $display("bist: case %0s", case_name);

      // Look up the macros
      expect_index = -1;
      for (macro = 0; macro < 14; macro = macro + 1) begin
        if (macro_name(macro) == fault_macro)
          fault_index = macro;
        if (macro_name(macro) == expect_macro)
          expect_index = macro;
      end
      if (fault_index < 0 && fault_macro != "none") begin
        $display("bist: no macro %0s", fault_macro);
        failed = 1'b1;
      end
      if (expect_index < 0 && expect_macro != "none") begin
        $display("bist: no macro %0s", expect_macro);
        failed = 1'b1;
      end
      if (fault_index < 0)
        $display("bist: no fault");
      else
        $display("bist: %0s word %0d bit %0d stuck at %0d", fault_macro, fault_address, fault_bit, fault_value);
      expected = DONE;
      if (expect_index >= 0)
        expected[expect_index] = 1'b1;

      // Reset both domains
      // Both resets are held for 10 tck periods, beyond the 4 tck and 10 clk
      // that the core reset needs. trst_n is released while tck is low.
      @(negedge tck);
      trst_n = 1'b0;
      rst_n = 1'b0;
      tms = 1'b1;
      tdi = 1'b0;
      #(20 * TCK_HALF);
      @(negedge tck);
      #(TCK_HALF / 2);
      trst_n = 1'b1;
      #(3.3);
      rst_n = 1'b1;
      released = $realtime;
      $display("bist: resets released at %0.1f us", released / 1000.0);

      // Check the TAP path with IDCODE
      if (!failed) begin
        tap_step(1'b0, 1'b0);
        shift_data(34'd0, 32);
        if (shifted[31:0] !== IDCODE) begin
          $display("bist: IDCODE 0x%08h, expected 0x%08h", shifted[31:0], IDCODE);
          failed = 1'b1;
        end else begin
          $display("bist: IDCODE 0x%08h", shifted[31:0]);
        end
      end

      // Wait for the status to leave reset
      if (!failed) begin
        load_instruction(IR_STATUS);
        status = IN_RESET;
        while (status === IN_RESET && $realtime < released + RESET_TIMEOUT_NS) begin
          shift_data(34'd0, 34);
          status = shifted;
        end
        show_status(status);
        if (status !== 34'd0) begin
          $display("bist: status 0x%09h after reset, expected 0", status);
          failed = 1'b1;
        end
      end

      // Request the run
      if (!failed) begin
        load_instruction(IR_START);
        shift_data(34'd1, 1);
        started = $realtime;
        $display("bist: start requested at %0.1f us", started / 1000.0);
      end

      // Poll until done
      if (!failed) begin
        load_instruction(IR_STATUS);
        status = RUNNING;
        seen_running = 1'b0;
        while (!(status[14] === 1'b1 && status[15] === 1'b0) && ^status !== 1'bx
               && $realtime < started + TIMEOUT_NS) begin
          #(POLL_GAP_NS);
          shift_data(34'd0, 34);
          status = shifted;
          show_status(status);
          if (status[15] === 1'b1)
            seen_running = 1'b1;
        end
        finished = $realtime;
        if (^status === 1'bx) begin
          $display("bist: unknown bits in status 0x%09h", status);
          failed = 1'b1;
        end else if (status[14] !== 1'b1) begin
          $display("bist: not done %0.1f us after the request", (finished - started) / 1000.0);
          failed = 1'b1;
        end else if (!seen_running) begin
          $display("bist: running was never seen");
          failed = 1'b1;
        end else begin
          $display("bist: done within %0.1f us of the request", (finished - started) / 1000.0);
        end
      end

      // Read the final word again
      if (!failed) begin
        shift_data(34'd0, 34);
        status = shifted;
        show_status(status);
        $display("bist: case %0s final status 0x%09h, expected 0x%09h", case_name, status, expected);
        if (status !== expected)
          failed = 1'b1;
      end

      if (failed) begin
        $display("bist: case %0s FAIL", case_name);
        failures = failures + 1;
      end else begin
        $display("bist: case %0s pass", case_name);
      end
    end
  endtask

  initial begin
    started = 0;
    failures = 0;
    if (!$value$plusargs("cases=%d", cases) || cases < 1) begin
      $display("BIST FAIL: no cases given");
      $finish;
    end
    for (index = 0; index < cases; index = index + 1)
      run_case(index);
    if (failures != 0)
      $display("BIST FAIL: %0d of %0d cases failed", failures, cases);
    else
      $display("BIST PASS: %0d cases", cases);
    $finish;
  end

endmodule
