// Memory macro models with stuck-at faults

package memory_faults;

  localparam int MEMORIES = 14;

  // Faults by status bit, set by the testbench
  // Every entry has an initial value, because a gate-level run fills
  // uninitialised variables at random.
  bit          active [MEMORIES] = '{default: 1'b0};
  int unsigned address [MEMORIES] = '{default: 0};
  int unsigned bit_index [MEMORIES] = '{default: 0};
  bit          value [MEMORIES] = '{default: 1'b0};

  // Memories whose model has found its own name
  bit          present [MEMORIES] = '{default: 1'b0};

  function automatic string memory_name(input int index);
    case (index)
      8: return "cal_even";
      9: return "cal_odd";
      10: return "event_a_low";
      11: return "event_a_high";
      12: return "event_b_low";
      13: return "event_b_high";
      default: return $sformatf("grid_%0d", index);
    endcase
  endfunction

  // Find the memory in a hierarchical name, which reads "grid_7.u_macro"
  // in the RTL and may carry a prefix such as "u_grid_7.u_macro" in a
  // flattened netlist
  function automatic int memory_index(input string path);
    string name;
    byte previous;
    for (int index = 0; index < MEMORIES; index++) begin
      name = {memory_name(index), ".u_macro"};
      for (int start = 0; start + name.len() <= path.len(); start++) begin
        previous = start == 0 ? "." : path[start - 1];
        if (path.substr(start, start + name.len() - 1) == name &&
            !(previous inside {["a":"z"], ["A":"Z"], ["0":"9"]}))
          return index;
      end
    end
    return -1;
  endfunction

  task automatic clear_all();
    for (int index = 0; index < MEMORIES; index++)
      active[index] = 1'b0;
  endtask

endpackage

// Single-port array with the BIST port
// Behaves as the kit's functional model: the BIST port takes over every pin
// while A_BIST_EN is 1, a write with A_REN also reads the written word, and
// A_DOUT holds the last word read.
module memory_array #(
  parameter int ADDR_BITS = 10
) (
  input                  A_CLK,
  input                  A_MEN,
  input                  A_WEN,
  input                  A_REN,
  input  [ADDR_BITS-1:0] A_ADDR,
  input  [63:0]          A_DIN,
  input  [63:0]          A_BM,
  output [63:0]          A_DOUT,
  input                  A_BIST_CLK,
  input                  A_BIST_EN,
  input                  A_BIST_MEN,
  input                  A_BIST_WEN,
  input                  A_BIST_REN,
  input  [ADDR_BITS-1:0] A_BIST_ADDR,
  input  [63:0]          A_BIST_DIN,
  input  [63:0]          A_BIST_BM
);

  logic [63:0] memory [2**ADDR_BITS];
  logic [63:0] read_word;
  int          index = -1;

  wire                 clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                 enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                 write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                 read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0]          data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0]          mask = A_BIST_EN ? A_BIST_BM : A_BM;

  initial begin
    index = memory_faults::memory_index($sformatf("%m"));
    if (index >= 0)
      memory_faults::present[index] = 1'b1;
  end

  // Apply this memory's stuck-at cell to a word read at its address
  function automatic logic [63:0] faulty(input logic [ADDR_BITS-1:0] at, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (index >= 0 && memory_faults::active[index] && at == memory_faults::address[index][ADDR_BITS-1:0])
      result[memory_faults::bit_index[index][5:0]] = memory_faults::value[index];
    return result;
  endfunction

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read)
        read_word <= faulty(address, (memory[address] & ~mask) | (data & mask));
    end else if (enable && read)
      read_word <= faulty(address, memory[address]);
  end

  assign A_DOUT = read_word;

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  memory_array #(.ADDR_BITS(10)) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_DOUT      (A_DOUT),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  memory_array #(.ADDR_BITS(6)) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_DOUT      (A_DOUT),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
