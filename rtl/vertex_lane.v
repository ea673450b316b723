// Vertex lane

module vertex_lane #(
  parameter [2:0] LANE = 3'd0
) (
  input clk,
  input rst_n,
  input scan_en,
  input bist_active,

  // Pass commands
  input pass_start,
  input [1:0] half_x_even,
  input [1:0] half_x_odd,
  input [1:0] half_y_even,
  input [1:0] half_y_odd,
  input half_z_even,
  input half_z_odd,
  input [6:0] earliest_pmt,
  input [15:0] earliest_time,
  input realign,
  input realign_select,

  // Beat broadcast
  input [15:0] hit_time_even,
  input [15:0] hit_time_odd,

  // Grid table writes
  input grid_write,
  input [2:0] grid_write_lane,
  input [9:0] grid_write_addr,
  input [63:0] grid_write_data,

  // Grid table macro
  output reg grid_men,
  output reg grid_wen,
  output reg grid_ren,
  output reg [9:0] grid_addr,
  output reg [63:0] grid_din,
  input [63:0] grid_dout,

  // Score
  output reg [15:0] score,
  output reg score_valid,

  // Realignment stream
  output reg stream_valid,
  output reg stream_time,
  output reg [31:0] stream_data
);

  // Select this lane's candidate point
  wire [1:0] point_x;
  wire [1:0] point_y;
  wire point_z;
  wire [4:0] point_index;

  assign point_x = LANE[2] ? half_x_odd : half_x_even;
  assign point_y = LANE[1] ? half_y_odd : half_y_even;
  assign point_z = LANE[0] ? half_z_odd : half_z_even;
  assign point_index = {point_x, point_y, point_z};

  // Sequence the grid reads and tag each stage
  reg [4:0] point;
  reg reading;
  reg [5:0] beat;
  reg realign_pass;
  reg lane_selected;

  reg address_eread;
  reg address_beat;
  reg address_odd;
  reg address_first;
  reg address_last;

  reg macro_eread;
  reg macro_beat;
  reg macro_odd;
  reg macro_first;
  reg macro_last;

  reg input_eread;
  reg input_beat;
  reg input_odd;
  reg input_first;
  reg input_last;
  reg input_realign;
  reg input_selected;

  reg residual_valid;
  reg residual_first;
  reg residual_last;

  wire write_hit;
  wire idle_pass;

  assign write_hit = grid_write && (grid_write_lane == LANE) && !bist_active;
  assign idle_pass = realign_pass && !lane_selected;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_men <= 1'b0;
      grid_wen <= 1'b0;
      grid_ren <= 1'b0;
      grid_addr <= 10'd0;
      point <= 5'd0;
      reading <= 1'b0;
      beat <= 6'd0;
      realign_pass <= 1'b0;
      lane_selected <= 1'b0;
      address_eread <= 1'b0;
      address_beat <= 1'b0;
      address_odd <= 1'b0;
      address_first <= 1'b0;
      address_last <= 1'b0;
    end else begin
      grid_men <= 1'b0;
      grid_wen <= 1'b0;
      grid_ren <= 1'b0;
      address_eread <= 1'b0;
      address_beat <= 1'b0;

      // Start a pass with the earliest PMT's word
      if (pass_start) begin
        grid_men <= !bist_active;
        grid_ren <= !bist_active;
        grid_addr <= {point_index, earliest_pmt[6:2]};
        point <= point_index;
        reading <= 1'b1;
        beat <= 6'd0;
        address_eread <= 1'b1;
      end else if (reading) begin
        // Stop after beat 0 when another lane realigns
        if (idle_pass && !address_eread) begin
          reading <= 1'b0;
        end else begin
          grid_men <= !bist_active;
          grid_ren <= !bist_active;
          grid_addr <= {point, beat[5:1]};
          address_beat <= 1'b1;
          address_odd <= beat[0];
          address_first <= (beat == 6'd0);
          address_last <= (beat == 6'd63);
          beat <= beat + 6'd1;
          if (beat == 6'd63)
            reading <= 1'b0;
        end
      end else if (write_hit) begin
        grid_men <= 1'b1;
        grid_wen <= 1'b1;
        grid_addr <= grid_write_addr;
      end

      // Take the pass mode once the pass has started
      if (address_eread) begin
        realign_pass <= realign;
        lane_selected <= realign_select;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_eread <= 1'b0;
      macro_beat <= 1'b0;
      macro_odd <= 1'b0;
      macro_first <= 1'b0;
      macro_last <= 1'b0;
      input_eread <= 1'b0;
      input_beat <= 1'b0;
      input_odd <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_realign <= 1'b0;
      input_selected <= 1'b0;
    end else begin
      macro_eread <= address_eread && grid_men;
      macro_beat <= address_beat && grid_men;
      macro_odd <= address_odd;
      macro_first <= address_first;
      macro_last <= address_last;
      input_eread <= macro_eread;
      input_beat <= macro_beat;
      input_odd <= macro_odd;
      input_first <= macro_first;
      input_last <= macro_last;
      input_realign <= realign_pass;
      input_selected <= lane_selected;
    end
  end

  // Gate the datapath clocks
  wire datapath_enable;
  wire datapath_clk;
  wire write_clk;

  assign datapath_enable = macro_eread || macro_beat || input_eread || input_beat || residual_valid;

  clock_gate u_gate_datapath (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  clock_gate u_gate_write (
    .clk(clk),
    .enable(write_hit),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk)
    grid_din <= grid_write_data;

  // Register the beat and copy the event constants
  reg [15:0] hit_even;
  reg [15:0] hit_odd;
  reg [1:0] earliest_pmt_low;
  reg [15:0] earliest_time_copy;

  always @(posedge datapath_clk) begin
    hit_even <= hit_time_even;
    hit_odd <= hit_time_odd;
    earliest_pmt_low <= earliest_pmt[1:0];
    earliest_time_copy <= earliest_time;
  end

  // Form this candidate's event time
  reg [9:0] earliest_flight;
  wire [15:0] event_time_next;

  always @(*) begin
    case (earliest_pmt_low)
      2'd0: earliest_flight = grid_dout[9:0];
      2'd1: earliest_flight = grid_dout[25:16];
      2'd2: earliest_flight = grid_dout[41:32];
      default: earliest_flight = grid_dout[57:48];
    endcase
  end

  assign event_time_next = (earliest_time_copy >= {6'd0, earliest_flight}) ? earliest_time_copy - {6'd0, earliest_flight} : 16'd0;

  // Look up the residual likelihood
  reg [15:0] event_time;
  wire [31:0] pair_word;
  wire [7:0] term_even;
  wire [7:0] term_odd;

  assign pair_word = input_odd ? grid_dout[63:32] : grid_dout[31:0];
  assign term_even = likelihood_term(hit_even, pair_word[9:0], pair_word[15:10], event_time);
  assign term_odd = likelihood_term(hit_odd, pair_word[25:16], pair_word[31:26], event_time);

  function [7:0] likelihood_term;
    input [15:0] hit;
    input [9:0] flight;
    input [5:0] acceptance;
    input [15:0] reference;
    reg [17:0] offset;
    reg [5:0] index;
    begin
      // Bias the residual by 16 so that the clamp range -16..47 becomes 0..63
      offset = {2'd0, hit} - {2'd0, reference} - {8'd0, flight} + 18'd16;
      if (offset[17])
        index = 6'd0;
      else if (offset[16:6] != 11'd0)
        index = 6'd63;
      else
        index = offset[5:0];

      if (hit == 16'hFFFF)
        likelihood_term = {2'd0, acceptance};
      else if (index >= 6'd16)
        likelihood_term = {2'd0, index - 6'd16};
      else
        likelihood_term = early_penalty(index[3:0]);
    end
  endfunction

  // Penalty 4 r^2 for r = index - 16, capped at 255
  function [7:0] early_penalty;
    input [3:0] index;
    begin
      case (index)
        4'd15: early_penalty = 8'd4;
        4'd14: early_penalty = 8'd16;
        4'd13: early_penalty = 8'd36;
        4'd12: early_penalty = 8'd64;
        4'd11: early_penalty = 8'd100;
        4'd10: early_penalty = 8'd144;
        4'd9: early_penalty = 8'd196;
        default: early_penalty = 8'd255;
      endcase
    end
  endfunction

  reg [7:0] residual_even;
  reg [7:0] residual_odd;

  always @(posedge datapath_clk) begin
    if (input_eread)
      event_time <= event_time_next;
    residual_even <= term_even;
    residual_odd <= term_odd;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_first <= 1'b0;
      residual_last <= 1'b0;
    end else begin
      residual_valid <= input_beat && !input_realign;
      residual_first <= input_first;
      residual_last <= input_last;
    end
  end

  // Accumulate the score
  always @(posedge datapath_clk) begin
    if (residual_valid) begin
      if (residual_first)
        score <= {8'd0, residual_even} + {8'd0, residual_odd};
      else
        score <= score + {8'd0, residual_even} + {8'd0, residual_odd};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      score_valid <= 1'b0;
    else
      score_valid <= residual_valid && residual_last;
  end

  // Stream the realignment words
  wire stream_take;

  assign stream_take = input_realign && input_selected && (input_eread || input_beat);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_time <= 1'b0;
    end else begin
      stream_valid <= stream_take;
      stream_time <= input_eread;
    end
  end

  always @(posedge datapath_clk) begin
    if (stream_take) begin
      if (input_eread)
        stream_data <= {16'd0, event_time_next};
      else
        stream_data <= pair_word;
    end
  end

  // Measure the pass turnaround
  reg turnaround_open;
  reg [3:0] turnaround_cycles;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turnaround_open <= 1'b0;
      turnaround_cycles <= 4'd0;
    end else if (macro_beat && macro_last && !realign_pass) begin
      turnaround_open <= 1'b1;
      turnaround_cycles <= 4'd0;
    end else if (turnaround_open) begin
      if (turnaround_cycles != 4'd15)
        turnaround_cycles <= turnaround_cycles + 4'd1;
      if (address_eread && grid_men)
        turnaround_open <= 1'b0;
    end
  end

  // The next pass must read within 7 cycles of the last beat
  always @(posedge clk) begin
    assert (!(turnaround_open && turnaround_cycles >= 4'd7));
    assert (!(write_hit && (pass_start || reading)));
  end

endmodule
