// Configuration beat decoder

module config_decoder (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              config_valid,
  input      [83:0]  config_data,
  output             config_take,
  input              ingest_quiet,
  output reg         write_busy,

  input              cal_idle,
  output             cal_write,
  output     [6:0]   cal_write_pmt,
  output reg [63:0]  config_word,

  input              grid_idle,
  output reg         grid_write,
  output reg [2:0]   grid_write_lane,
  output reg [9:0]   grid_write_addr,
  output     [63:0]  grid_write_data,

  output reg [2:0]   max_passes,
  output reg         early_stop,
  output reg [6:0]   tail_start,
  output reg         tables_valid,

  input              bist_tables_clear
);

  wire [15:0] address = config_data[79:64];
  wire [3:0]  target  = config_data[83:80];
  wire [63:0] word    = config_data[63:0];

  wire target_control = target == 4'd0;
  wire target_cal     = target == 4'd1;
  wire target_grid    = target == 4'd2;

  // Register grid_idle
  // It comes from pass control across the die.
  reg grid_idle_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      grid_idle_q <= 1'b0;
    else
      grid_idle_q <= grid_idle;
  end

  // Wait for the units that read the target
  wire grid_ready = grid_idle_q & ingest_quiet;
  wire target_ready = target_cal ? cal_idle : (target_grid ? grid_ready : 1'b1);

  assign config_take = config_valid & target_ready;

  wire control_write = config_take & target_control;
  wire grid_take     = config_take & target_grid;

  assign cal_write     = config_take & target_cal;
  assign cal_write_pmt = address[6:0];

  // Latch the table word
  wire word_load = cal_write | grid_take;
  wire word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    config_word     <= word;
    grid_write_lane <= address[12:10];
    grid_write_addr <= address[9:0];
  end

  assign grid_write_data = config_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_write <= 1'b0;
      write_busy <= 1'b0;
    end else begin
      grid_write <= grid_take;
      write_busy <= word_load;
    end
  end

  // Write the control registers
  // A max_passes of 0 is stored as 1 and 7 as 6, so every reader sees 1 to 6.
  reg [2:0] passes_limited;

  always @(*) begin
    case (word[2:0])
      3'd0:    passes_limited = 3'd1;
      3'd7:    passes_limited = 3'd6;
      default: passes_limited = word[2:0];
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_passes <= 3'd6;
      early_stop <= 1'b1;
    end else if (control_write & (address == 16'd0)) begin
      max_passes <= passes_limited;
      early_stop <= word[3];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tail_start <= 7'd8;
    else if (control_write & (address == 16'd1))
      tail_start <= word[6:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tables_valid <= 1'b0;
    else if (bist_tables_clear)
      tables_valid <= 1'b0;
    else if (control_write & (address == 16'd2))
      tables_valid <= word[0];
  end

endmodule
