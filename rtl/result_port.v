// Result port

module result_port (
  input clk,
  input rst_n,
  input port_clear,

  // Slot reservation and results from the divider
  input slot_reserve,
  output slot_available,
  output result_empty,
  input result_write,
  input [63:0] result_word,

  // Result bus
  output reg [63:0] res_data,
  output reg res_valid,
  input res_ready
);

  reg [63:0] second_data;
  reg second_valid;
  reg [1:0] slots_used;

  wire head_load;
  wire result_taken;

  // res_ready is the port itself, not a register, so that a result is never taken
  // twice or dropped. It reaches the head and second register enables directly.
  assign head_load = !res_valid || res_ready;
  assign result_taken = res_valid && res_ready;
  assign slot_available = (slots_used != 2'd2);
  assign result_empty = (slots_used == 2'd0);

  // Load the head register
  // The port registers have no asynchronous reset: port_clear comes from the
  // reset synchronizer and takes effect at the clk edge at which the core
  // reset is asserted, so res_valid and res_data change only at clk edges.
  always @(posedge clk) begin
    if (port_clear) begin
      res_data <= 64'd0;
      res_valid <= 1'b0;
    end else if (head_load) begin
      if (second_valid) begin
        res_data <= second_data;
        res_valid <= 1'b1;
      end else if (result_write) begin
        res_data <= result_word;
        res_valid <= 1'b1;
      end else begin
        res_valid <= 1'b0;
      end
    end
  end

  // Load the second register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_data <= 64'd0;
      second_valid <= 1'b0;
    end else if (second_valid && head_load) begin
      second_data <= result_word;
      second_valid <= result_write;
    end else if (!second_valid && !head_load && result_write) begin
      second_data <= result_word;
      second_valid <= 1'b1;
    end
  end

  // Count reserved and held slots
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slots_used <= 2'd0;
    else if (slot_reserve && !result_taken)
      slots_used <= slots_used + 2'd1;
    else if (!slot_reserve && result_taken)
      slots_used <= slots_used - 2'd1;
  end

  always @(posedge clk) begin
    assert (!(slot_reserve && !slot_available));
    assert (!(result_write && second_valid && !head_load));
  end

endmodule
