// Ping-pong event store

module event_store (
  input clk,
  input rst_n,
  input bist_active,

  // Ingest
  input ingest_write,
  input [5:0] ingest_beat,
  input [63:0] ingest_record_even,
  input [63:0] ingest_record_odd,
  input ingest_done,
  input ingest_keep,
  input [72:0] ingest_meta,
  output store_bank_free,
  output store_idle,

  // Pass engine
  input event_take,
  input replay_start,
  input replay_realign,
  output event_ready,
  output [72:0] event_meta,

  // Beat broadcast
  output [15:0] lane_time_even,
  output [15:0] lane_time_odd,
  output [47:0] wave_hits_even,
  output [47:0] wave_hits_odd,

  // Bank A macros (event_a_low, event_a_high)
  output bank_a_men,
  output bank_a_wen,
  output bank_a_ren,
  output [5:0] bank_a_addr,
  input [63:16] bank_a_dout_low,
  input [63:16] bank_a_dout_high,

  // Bank B macros (event_b_low, event_b_high)
  output bank_b_men,
  output bank_b_wen,
  output bank_b_ren,
  output [5:0] bank_b_addr,
  input [63:16] bank_b_dout_low,
  input [63:16] bank_b_dout_high,

  // Write data of both banks
  output [63:0] store_din_low,
  output [63:0] store_din_high
);

  localparam [1:0] BANK_FREE = 2'd0;
  localparam [1:0] BANK_FULL = 2'd1;
  localparam [1:0] BANK_BUSY = 2'd2;

  reg [1:0] state_a;
  reg [1:0] state_b;
  reg fill_bank;
  reg replay_bank;
  reg current_bank;
  reg ingest_busy;
  reg [72:0] meta_a;
  reg [72:0] meta_b;

  reg read_a;
  reg read_b;
  reg [5:0] beat_a;
  reg [5:0] beat_b;
  reg realign_a;
  reg realign_b;

  wire fill_state_free;
  wire finish_a;
  wire finish_b;

  assign fill_state_free = fill_bank ? (state_b == BANK_FREE) : (state_a == BANK_FREE);
  assign store_bank_free = fill_state_free && !ingest_busy;
  assign store_idle = (state_a == BANK_FREE) && (state_b == BANK_FREE) && !ingest_busy;
  assign event_ready = replay_bank ? (state_b == BANK_FULL) : (state_a == BANK_FULL);
  assign event_meta = replay_bank ? meta_b : meta_a;

  // The macro takes the last realignment read at this edge, so the bank is free after it
  assign finish_a = read_a && realign_a && (beat_a == 6'd63);
  assign finish_b = read_b && realign_b && (beat_b == 6'd63);

  // Track the bank states
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_a <= BANK_FREE;
      state_b <= BANK_FREE;
      fill_bank <= 1'b0;
      replay_bank <= 1'b0;
      current_bank <= 1'b0;
      ingest_busy <= 1'b0;
    end else begin
      if (ingest_write)
        ingest_busy <= 1'b1;
      else if (ingest_done)
        ingest_busy <= 1'b0;

      // Close a kept event in the bank being filled
      if (ingest_done && ingest_keep) begin
        fill_bank <= !fill_bank;
        if (fill_bank)
          state_b <= BANK_FULL;
        else
          state_a <= BANK_FULL;
      end

      // Hand the oldest event to the pass engine
      if (event_take) begin
        replay_bank <= !replay_bank;
        current_bank <= replay_bank;
        if (replay_bank)
          state_b <= BANK_BUSY;
        else
          state_a <= BANK_BUSY;
      end

      if (finish_a)
        state_a <= BANK_FREE;
      if (finish_b)
        state_b <= BANK_FREE;
    end
  end

  // Keep each bank's metadata
  always @(posedge clk) begin
    if (ingest_done && ingest_keep && !fill_bank)
      meta_a <= ingest_meta;
    if (ingest_done && ingest_keep && fill_bank)
      meta_b <= ingest_meta;
  end

  // Replay each bank one beat a cycle
  // The lanes read the earliest PMT's word before the first beat, so a beat is read
  // here one cycle ahead of its grid word and both meet at the lane input registers.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
      beat_a <= 6'd0;
      beat_b <= 6'd0;
      realign_a <= 1'b0;
      realign_b <= 1'b0;
    end else begin
      if (replay_start && !current_bank) begin
        read_a <= !bist_active;
        beat_a <= 6'd0;
        realign_a <= replay_realign;
      end else if (read_a) begin
        beat_a <= beat_a + 6'd1;
        if (beat_a == 6'd63)
          read_a <= 1'b0;
      end

      if (replay_start && current_bank) begin
        read_b <= !bist_active;
        beat_b <= 6'd0;
        realign_b <= replay_realign;
      end else if (read_b) begin
        beat_b <= beat_b + 6'd1;
        if (beat_b == 6'd63)
          read_b <= 1'b0;
      end
    end
  end

  // Drive the macro ports
  wire write_a;
  wire write_b;

  assign write_a = ingest_write && !fill_bank && !bist_active;
  assign write_b = ingest_write && fill_bank && !bist_active;

  assign bank_a_men = write_a || read_a;
  assign bank_a_wen = write_a;
  assign bank_a_ren = read_a;
  assign bank_a_addr = read_a ? beat_a : ingest_beat;
  assign bank_b_men = write_b || read_b;
  assign bank_b_wen = write_b;
  assign bank_b_ren = read_b;
  assign bank_b_addr = read_b ? beat_b : ingest_beat;
  assign store_din_low = ingest_record_even;
  assign store_din_high = ingest_record_odd;

  // Track each read to the macro output register
  reg sampled_a;
  reg sampled_b;
  reg sampled_realign_a;
  reg sampled_realign_b;
  reg output_a;
  reg output_b;
  reg output_realign_a;
  reg output_realign_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_a <= 1'b0;
      sampled_b <= 1'b0;
      sampled_realign_a <= 1'b0;
      sampled_realign_b <= 1'b0;
      output_a <= 1'b0;
      output_b <= 1'b0;
      output_realign_a <= 1'b0;
      output_realign_b <= 1'b0;
    end else begin
      sampled_a <= read_a;
      sampled_b <= read_b;
      sampled_realign_a <= realign_a;
      sampled_realign_b <= realign_b;
      output_a <= sampled_a;
      output_b <= sampled_b;
      output_realign_a <= sampled_realign_a;
      output_realign_b <= sampled_realign_b;
    end
  end

  // Route each bank's output to the lanes or to the waveform
  wire lanes_from_b;
  wire wave_from_b;

  assign lanes_from_b = output_b && !output_realign_b;
  assign wave_from_b = output_b && output_realign_b;

  assign lane_time_even = lanes_from_b ? bank_b_dout_low[31:16] : bank_a_dout_low[31:16];
  assign lane_time_odd = lanes_from_b ? bank_b_dout_high[31:16] : bank_a_dout_high[31:16];
  assign wave_hits_even = wave_from_b ? bank_b_dout_low[63:16] : bank_a_dout_low[63:16];
  assign wave_hits_odd = wave_from_b ? bank_b_dout_high[63:16] : bank_a_dout_high[63:16];

  always @(posedge clk) begin
    assert (!(ingest_write && !fill_state_free));
    assert (!(event_take && !event_ready));
    assert (!(output_a && output_b && (output_realign_a == output_realign_b)));
  end

endmodule
