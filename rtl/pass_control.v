// Pass control

module pass_control (
  input clk,
  input rst_n,

  // Event store
  input event_ready,
  input [72:0] event_meta,
  input store_idle,
  output reg event_take,
  output reg replay_start,
  output reg replay_realign,

  // Result slots
  input slot_available,
  output reg slot_reserve,

  // Score compare
  input scores_ready,
  input winner_valid,
  input [2:0] winner_lane,
  input [7:0] winner_point,
  output reg origin_load,
  output reg [2:0] origin_x,
  output reg [2:0] origin_y,
  output reg [1:0] origin_z,

  // Lanes
  output reg pass_start,
  output reg [6:0] earliest_pmt,
  output reg [15:0] earliest_time,
  output reg realign,
  output reg [7:0] realign_lane,

  // Waveform
  output reg realign_start,
  output reg [7:0] vertex,
  output reg [22:0] charge_sum,
  output reg [6:0] tail_start,
  output reg [7:0] event_tag,

  // Idle status
  input waveform_idle,
  input divider_idle,
  input result_empty,
  output reg grid_idle,
  output reg core_idle
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_PASS = 2'd1;
  localparam [1:0] STATE_REALIGN = 2'd2;

  // The winner lane's macro takes its last realignment read 65 cycles after the
  // stop decision. Taking the next event at count 62 puts its first read one
  // cycle later.
  localparam [5:0] REALIGN_CYCLES = 6'd62;

  reg [1:0] state;
  reg [2:0] pass_number;
  reg [2:0] max_passes;
  reg early_stop;
  reg [2:0] previous_lane;
  reg [5:0] realign_count;

  wire engine_free;
  wire take;
  wire same_point;
  wire stop;

  assign engine_free = (state == STATE_IDLE) || (state == STATE_REALIGN && realign_count == REALIGN_CYCLES);
  assign take = engine_free && event_ready && slot_available;

  // A cell always contains the point that moved it, in the same lane, so the
  // same grid point wins twice exactly when the same lane wins twice.
  assign same_point = early_stop && (pass_number != 3'd1) && (winner_lane == previous_lane);
  assign stop = (pass_number >= max_passes) || same_point;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pass_number <= 3'd0;
      max_passes <= 3'd0;
      early_stop <= 1'b0;
      previous_lane <= 3'd0;
      realign_count <= 6'd0;
      event_take <= 1'b0;
      slot_reserve <= 1'b0;
      origin_load <= 1'b0;
      pass_start <= 1'b0;
      replay_start <= 1'b0;
      replay_realign <= 1'b0;
      realign <= 1'b0;
      realign_lane <= 8'd0;
      realign_start <= 1'b0;
      vertex <= 8'd0;
    end else begin
      event_take <= 1'b0;
      slot_reserve <= 1'b0;
      origin_load <= 1'b0;
      pass_start <= 1'b0;
      replay_start <= 1'b0;
      replay_realign <= 1'b0;
      realign_start <= 1'b0;

      // Take the next event and reserve its result slot
      if (take) begin
        state <= STATE_PASS;
        pass_number <= 3'd1;
        max_passes <= event_meta[56:54];
        early_stop <= event_meta[57];
        event_take <= 1'b1;
        slot_reserve <= 1'b1;
        origin_load <= 1'b1;
        realign <= 1'b0;
        realign_lane <= 8'd0;
      end else if (state == STATE_REALIGN && realign_count == REALIGN_CYCLES) begin
        state <= STATE_IDLE;
      end

      // Start the first pass, then one pass per set of scores
      if (origin_load || (state == STATE_PASS && scores_ready)) begin
        pass_start <= 1'b1;
        replay_start <= 1'b1;
      end

      // Decide between another pass and the realignment
      if (state == STATE_PASS && winner_valid) begin
        previous_lane <= winner_lane;
        if (stop) begin
          state <= STATE_REALIGN;
          realign <= 1'b1;
          realign_lane <= 8'd1 << winner_lane;
          vertex <= winner_point;
          realign_count <= 6'd0;
        end else begin
          pass_number <= pass_number + 3'd1;
        end
      end

      // Replay the event again for the waveform, two cycles behind the lane reads
      if (state == STATE_REALIGN) begin
        if (realign_count != REALIGN_CYCLES)
          realign_count <= realign_count + 6'd1;
        if (realign_count == 6'd0) begin
          replay_start <= 1'b1;
          replay_realign <= 1'b1;
          realign_start <= 1'b1;
        end
      end
    end
  end

  // Latch the event parameters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_x <= 3'd0;
      origin_y <= 3'd0;
      origin_z <= 2'd0;
      charge_sum <= 23'd0;
      earliest_pmt <= 7'd0;
      earliest_time <= 16'd0;
      tail_start <= 7'd0;
      event_tag <= 8'd0;
    end else if (take) begin
      origin_x <= event_meta[2:0];
      origin_y <= event_meta[5:3];
      origin_z <= event_meta[7:6];
      charge_sum <= event_meta[30:8];
      earliest_pmt <= event_meta[37:31];
      earliest_time <= event_meta[53:38];
      tail_start <= event_meta[64:58];
      event_tag <= event_meta[72:65];
    end
  end

  // Report idle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_idle <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      grid_idle <= (state == STATE_IDLE) && store_idle;
      core_idle <= (state == STATE_IDLE) && store_idle && waveform_idle && divider_idle && result_empty;
    end
  end

  always @(posedge clk) begin
    assert (!(winner_valid && state != STATE_PASS));
    assert (!(take && (event_meta[56:54] == 3'd0 || event_meta[56:54] == 3'd7)));
  end

endmodule
