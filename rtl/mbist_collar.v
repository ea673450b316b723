// Memory BIST collar

module mbist_collar #(
  parameter ADDR_BITS = 10
) (
  input                      clk,
  input                      rst_n,
  input                      bist_en,
  input                      bist_men,
  input                      bist_wen,
  input                      bist_ren,
  input      [9:0]           bist_addr,
  input                      bist_data,
  input                      compare,
  input                      expected,
  input                      clear,
  input      [63:0]          dout_q,
  output reg                 macro_en,
  output reg                 macro_men,
  output reg                 macro_wen,
  output reg                 macro_ren,
  output reg [ADDR_BITS-1:0] macro_addr,
  output     [63:0]          macro_din,
  output reg                 fail
);

  reg  en_stage;
  reg  data_q;
  reg  compare_q;
  reg  expected_q;
  reg  clear_q;
  wire in_range;
  wire check_range;
  wire mismatch;

  // Decode the macro's own addresses
  assign in_range = {1'b0, bist_addr} < (11'd1 << ADDR_BITS);

  // Register the broadcast
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men  <= 1'b0;
      macro_wen  <= 1'b0;
      macro_ren  <= 1'b0;
      macro_addr <= {ADDR_BITS{1'b0}};
      data_q     <= 1'b0;
      compare_q  <= 1'b0;
      expected_q <= 1'b0;
      clear_q    <= 1'b0;
    end else begin
      macro_men  <= bist_men & in_range;
      macro_wen  <= bist_wen;
      macro_ren  <= bist_ren;
      macro_addr <= bist_addr[ADDR_BITS-1:0];
      data_q     <= bist_data;
      compare_q  <= compare;
      expected_q <= expected;
      clear_q    <= clear;
    end
  end

  assign macro_din = {64{data_q}};

  // Delay the BIST enable
  // These two flops have no reset. On rst_n the memory enable above falls at
  // once, while the BIST enable falls two edges later from the controller's
  // cleared output, so the macro sees no access next to the enable change.
  always @(posedge clk) begin
    en_stage <= bist_en;
    macro_en <= en_stage;
  end

  // Track the read address to the compare
  // A 64-word macro is idle above address 63, and its output register then
  // holds an older word that must not be compared.
  generate
    if (ADDR_BITS < 10) begin : g_range
      reg [2:0] range_pipe;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          range_pipe <= 3'b000;
        else
          range_pipe <= {range_pipe[1:0], in_range};
      end

      assign check_range = range_pipe[2];
    end else begin : g_full
      assign check_range = 1'b1;
    end
  endgenerate

  // Compare the read word
  assign mismatch = dout_q != {64{expected_q}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (clear_q)
      fail <= 1'b0;
    else if (compare_q & check_range & mismatch)
      fail <= 1'b1;
  end

endmodule
