// Two-flop synchronizer

module sync_cell (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg stage_1;
  reg stage_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= d;
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
