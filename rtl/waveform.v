// Realignment waveform

module waveform #(
  parameter WAVEFORM_BINS = 48
) (
  input clk,
  input rst_n,
  input scan_en,

  // Realignment pass
  input realign_start,
  input [7:0] realign_lane,
  input [7:0] vertex,
  input [22:0] charge_sum,
  input [6:0] tail_start,
  input [7:0] event_tag,

  // Lane streams, lane k in bits 32k+31 to 32k
  input [7:0] stream_valid,
  input [7:0] stream_time,
  input [255:0] stream_data,

  // Corrected hits of the replayed beat
  input [47:0] hits_even,
  input [47:0] hits_odd,

  // Sums for the divider
  output sums_valid,
  input sums_taken,
  output reg [8:0] total,
  output reg [8:0] tail,
  output reg [12:0] acceptance_sum,
  output reg [22:0] result_charge,
  output reg [7:0] result_vertex,
  output reg [15:0] result_time,
  output reg [7:0] result_tag,
  output waveform_idle
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_ACCUM = 2'd1;
  localparam [1:0] STATE_SUM = 2'd2;
  localparam [1:0] STATE_HOLD = 2'd3;
  localparam SUM_STEPS = (WAVEFORM_BINS + 3) / 4;
  localparam LAST_STEP = SUM_STEPS - 1;
  localparam BIN_SPAN = 16 * WAVEFORM_BINS;
  localparam COUNT_BITS = 9 * WAVEFORM_BINS;

  reg [1:0] state;
  reg [4:0] step;
  reg [COUNT_BITS-1:0] bin_count;

  assign sums_valid = (state == STATE_HOLD);
  assign waveform_idle = (state == STATE_IDLE);

  // Gate the stream and bin clocks
  wire stream_enable;
  wire stream_clk;
  wire bin_enable;
  wire bin_clk;
  reg beat_valid;
  reg beat_last;

  assign stream_enable = realign_start || (state == STATE_ACCUM);
  assign bin_enable = beat_valid || (state == STATE_SUM);

  clock_gate u_gate_stream (
    .clk(clk),
    .enable(stream_enable),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  clock_gate u_gate_bins (
    .clk(clk),
    .enable(bin_enable),
    .test_enable(scan_en),
    .gated_clk(bin_clk)
  );

  // Latch the event context
  reg [7:0] lane_select;
  reg [6:0] tail_first;

  always @(posedge stream_clk) begin
    if (realign_start) begin
      lane_select <= realign_lane;
      result_vertex <= vertex;
      result_charge <= charge_sum;
      result_tag <= event_tag;
      tail_first <= tail_start;
    end
  end

  // Select the winner lane's stream
  reg [31:0] selected_data;
  reg selected_valid;
  reg selected_time;
  integer lane;

  always @(*) begin
    selected_data = 32'd0;
    selected_valid = 1'b0;
    selected_time = 1'b0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      selected_data = selected_data | (stream_data[32*lane +: 32] & {32{lane_select[lane]}});
      selected_valid = selected_valid | (stream_valid[lane] & lane_select[lane]);
      selected_time = selected_time | (stream_time[lane] & lane_select[lane]);
    end
  end

  // Register the stream and the hits
  reg input_valid;
  reg input_time;
  reg [31:0] input_data;
  reg [47:0] input_hits_even;
  reg [47:0] input_hits_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_time <= 1'b0;
    end else begin
      input_valid <= selected_valid && (state == STATE_ACCUM);
      input_time <= selected_time;
    end
  end

  always @(posedge stream_clk) begin
    input_data <= selected_data;
    input_hits_even <= hits_even;
    input_hits_odd <= hits_odd;
  end

  // Add the event time to each PMT's flight time a beat ahead
  // The sum is registered to keep its carry chain off the bin compare. On the
  // edge that loads result_time, the event time is taken from input_data.
  wire [9:0] flight_even;
  wire [9:0] flight_odd;
  wire [15:0] event_time;
  reg [16:0] base_even;
  reg [16:0] base_odd;

  assign flight_even = selected_data[9:0];
  assign flight_odd = selected_data[25:16];
  assign event_time = (input_valid && input_time) ? input_data[15:0] : result_time;

  always @(posedge stream_clk) begin
    base_even <= {7'd0, flight_even} + {1'd0, event_time};
    base_odd <= {7'd0, flight_odd} + {1'd0, event_time};
  end

  // Find the bin of every present hit
  wire [5:0] acceptance_even;
  wire [5:0] acceptance_odd;
  wire [95:0] hit_times;
  wire [101:0] hit_bases;
  wire [41:0] index_next;
  wire [5:0] in_range_next;

  assign acceptance_even = input_data[15:10];
  assign acceptance_odd = input_data[31:26];
  assign hit_times = {input_hits_odd, input_hits_even};
  assign hit_bases = {base_odd, base_odd, base_odd, base_even, base_even, base_even};

  genvar hit;
  generate
    for (hit = 0; hit < 6; hit = hit + 1) begin : offset
      wire [15:0] time_value;
      wire [17:0] delay;

      assign time_value = hit_times[16*hit +: 16];
      assign delay = {2'd0, time_value} - {1'd0, hit_bases[17*hit +: 17]};
      assign in_range_next[hit] = (time_value != 16'hFFFF) && !delay[17] && (delay[16:0] < BIN_SPAN[16:0]);
      assign index_next[7*hit +: 7] = delay[10:4];
    end
  endgenerate

  reg [41:0] bin_index;
  reg [5:0] bin_hit;
  reg [5:0] beat_count;

  always @(posedge stream_clk) begin
    bin_index <= index_next;
    if (input_valid && input_time)
      result_time <= input_data[15:0];
    if (realign_start)
      acceptance_sum <= 13'd0;
    else if (input_valid && !input_time)
      acceptance_sum <= acceptance_sum + {7'd0, acceptance_even} + {7'd0, acceptance_odd};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_hit <= 6'd0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_count <= 6'd0;
    end else begin
      beat_valid <= input_valid && !input_time;
      beat_last <= input_valid && !input_time && (beat_count == 6'd63);
      if (input_valid && !input_time) begin
        bin_hit <= in_range_next;
        beat_count <= beat_count + 6'd1;
      end else begin
        bin_hit <= 6'd0;
      end
      if (realign_start)
        beat_count <= 6'd0;
    end
  end

  // Count up to six hits a cycle into each bin
  wire [3*WAVEFORM_BINS-1:0] increment;

  genvar bin;
  generate
    for (bin = 0; bin < WAVEFORM_BINS; bin = bin + 1) begin : count
      localparam [6:0] BIN = bin;
      wire [5:0] match;

      assign match[0] = bin_hit[0] && (bin_index[6:0] == BIN);
      assign match[1] = bin_hit[1] && (bin_index[13:7] == BIN);
      assign match[2] = bin_hit[2] && (bin_index[20:14] == BIN);
      assign match[3] = bin_hit[3] && (bin_index[27:21] == BIN);
      assign match[4] = bin_hit[4] && (bin_index[34:28] == BIN);
      assign match[5] = bin_hit[5] && (bin_index[41:35] == BIN);
      assign increment[3*bin +: 3] = {2'd0, match[0]} + {2'd0, match[1]} + {2'd0, match[2]} + {2'd0, match[3]} + {2'd0, match[4]} + {2'd0, match[5]};
    end
  endgenerate

  // Count into the bins, then shift four bins a cycle into the sums
  wire [8:0] bin_0;
  wire [8:0] bin_1;
  wire [8:0] bin_2;
  wire [8:0] bin_3;
  wire [8:0] tail_0;
  wire [8:0] tail_1;
  wire [8:0] tail_2;
  wire [8:0] tail_3;
  integer index;

  assign bin_0 = bin_count[8:0];
  assign bin_1 = bin_count[17:9];
  assign bin_2 = bin_count[26:18];
  assign bin_3 = bin_count[35:27];
  assign tail_0 = ({step, 2'd0} >= tail_first) ? bin_0 : 9'd0;
  assign tail_1 = ({step, 2'd1} >= tail_first) ? bin_1 : 9'd0;
  assign tail_2 = ({step, 2'd2} >= tail_first) ? bin_2 : 9'd0;
  assign tail_3 = ({step, 2'd3} >= tail_first) ? bin_3 : 9'd0;

  always @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= {COUNT_BITS{1'b0}};
    end else if (state == STATE_SUM) begin
      bin_count <= bin_count >> 36;
    end else begin
      for (index = 0; index < WAVEFORM_BINS; index = index + 1)
        bin_count[9*index +: 9] <= bin_count[9*index +: 9] + {6'd0, increment[3*index +: 3]};
    end
  end

  always @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 9'd0;
      tail <= 9'd0;
    end else if (state == STATE_SUM) begin
      total <= total + bin_0 + bin_1 + bin_2 + bin_3;
      tail <= tail + tail_0 + tail_1 + tail_2 + tail_3;
    end else if (beat_last) begin
      total <= 9'd0;
      tail <= 9'd0;
    end
  end

  // Sequence the event through the bins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 5'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (realign_start)
            state <= STATE_ACCUM;
        end
        STATE_ACCUM: begin
          if (beat_valid && beat_last) begin
            state <= STATE_SUM;
            step <= 5'd0;
          end
        end
        STATE_SUM: begin
          step <= step + 5'd1;
          if (step == LAST_STEP[4:0])
            state <= STATE_HOLD;
        end
        default: begin
          if (sums_taken)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    assert (!(realign_start && state != STATE_IDLE));
    assert (!(realign_start && bin_count != {COUNT_BITS{1'b0}}));
  end

endmodule
