// PMT calibration and first hit

module calibration (
  input              clk,
  input              rst_n,

  input              stage_valid,
  input      [5:0]   stage_beat,
  input              stage_close,
  input      [127:0] stage_data,
  input      [5:0]   read_beat,
  input              read_stop,
  output             read_ready,
  output             cal_idle,

  input              cal_write,
  input      [6:0]   cal_write_pmt,
  input      [63:0]  config_word,

  output reg         cal_even_men,
  output reg         cal_even_wen,
  output reg         cal_even_ren,
  output     [5:0]   cal_even_addr,
  output     [63:0]  cal_even_din,
  input      [63:0]  cal_even_dout,

  output reg         cal_odd_men,
  output reg         cal_odd_wen,
  output reg         cal_odd_ren,
  output     [5:0]   cal_odd_addr,
  output     [63:0]  cal_odd_din,
  input      [63:0]  cal_odd_dout,

  input              bist_active,

  output reg         ingest_write,
  output reg [5:0]   ingest_beat,
  output reg [63:0]  ingest_record_even,
  output reg [63:0]  ingest_record_odd,
  output reg         record_close,
  output reg [15:0]  position_even,
  output reg [15:0]  position_odd,

  output reg [6:0]   earliest_pmt,
  output reg [15:0]  earliest_time
);

  // Clamp one corrected hit time
  function [15:0] corrected_time;
    input [15:0] hit;
    input [15:0] offset;
    reg   [17:0] shifted;
    begin
      shifted = {2'b00, hit} - {{2{offset[15]}}, offset};
      if (hit == 16'hFFFF)
        corrected_time = 16'hFFFF;
      else if (shifted[17])
        corrected_time = 16'd0;
      else if (shifted[16] | (shifted[15:0] == 16'hFFFF))
        corrected_time = 16'hFFFE;
      else
        corrected_time = shifted[15:0];
    end
  endfunction

  // Order the three hits with the first one at the bottom
  function [47:0] ordered_hits;
    input [47:0] hits;
    reg   [15:0] time0;
    reg   [15:0] time1;
    reg   [15:0] time2;
    begin
      time0 = hits[15:0];
      time1 = hits[31:16];
      time2 = hits[47:32];
      if ((time0 <= time1) & (time0 <= time2))
        ordered_hits = {time2, time1, time0};
      else if (time1 <= time2)
        ordered_hits = {time2, time0, time1};
      else
        ordered_hits = {time1, time0, time2};
    end
  endfunction

  // Drive the memory port
  // Reads run every cycle at the next beat number, so the word for a beat
  // accepted in cycle n is in dout_q in cycle n+2, next to its data. They
  // stop once the ingest is idle under a BIST hold, before the BIST ports
  // take the macros.
  reg [5:0] cal_addr;

  wire write_even = cal_write & ~cal_write_pmt[0] & ~bist_active;
  wire write_odd  = cal_write & cal_write_pmt[0] & ~bist_active;
  wire reading    = ~cal_write & ~read_stop & ~bist_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_addr     <= 6'd0;
      cal_even_men <= 1'b0;
      cal_even_wen <= 1'b0;
      cal_even_ren <= 1'b0;
      cal_odd_men  <= 1'b0;
      cal_odd_wen  <= 1'b0;
      cal_odd_ren  <= 1'b0;
    end else begin
      cal_addr     <= cal_write ? cal_write_pmt[6:1] : read_beat;
      cal_even_men <= reading | write_even;
      cal_even_wen <= write_even;
      cal_even_ren <= reading;
      cal_odd_men  <= reading | write_odd;
      cal_odd_wen  <= write_odd;
      cal_odd_ren  <= reading;
    end
  end

  assign cal_even_addr = cal_addr;
  assign cal_odd_addr  = cal_addr;
  assign cal_even_din  = config_word;
  assign cal_odd_din   = config_word;

  assign read_ready = cal_even_ren & cal_odd_ren;

  // Align the beat with its calibration words
  reg         align_valid;
  reg         align_close;
  reg [5:0]   align_beat;
  reg [127:0] align_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_close <= 1'b0;
    end else begin
      align_valid <= stage_valid;
      align_close <= stage_close;
    end
  end

  always @(posedge clk) begin
    align_beat <= stage_beat;
    align_data <= stage_data;
  end

  // Subtract the pedestal and the time offset
  wire [127:0] cal_words = {cal_odd_dout, cal_even_dout};

  reg         correct_valid;
  reg         correct_close;
  reg [5:0]   correct_beat;
  reg [31:0]  excess;
  reg [31:0]  gain;
  reg [95:0]  hits;
  reg [31:0]  position;

  genvar pmt;

  generate
    for (pmt = 0; pmt < 2; pmt = pmt + 1) begin : correct
      wire [63:0] record   = align_data[64*pmt +: 64];
      wire [63:0] cal_word = cal_words[64*pmt +: 64];
      wire [16:0] charge_excess = {1'b0, record[15:0]} - {1'b0, cal_word[15:0]};

      always @(posedge clk) begin
        excess[16*pmt +: 16]   <= charge_excess[16] ? 16'd0 : charge_excess[15:0];
        gain[16*pmt +: 16]     <= cal_word[31:16];
        hits[48*pmt +: 16]     <= corrected_time(record[31:16], cal_word[47:32]);
        hits[48*pmt+16 +: 16]  <= corrected_time(record[47:32], cal_word[47:32]);
        hits[48*pmt+32 +: 16]  <= corrected_time(record[63:48], cal_word[47:32]);
        position[16*pmt +: 16] <= cal_word[63:48];
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
      correct_close <= 1'b0;
    end else begin
      correct_valid <= align_valid;
      correct_close <= align_close;
    end
  end

  always @(posedge clk)
    correct_beat <= align_beat;

  // Multiply by the gain in two halves
  // A full 16x16 product does not fit one cycle at the slow corner, so the
  // low and high gain bytes are multiplied here and added in the next stage.
  // The low eight bits of the low half never reach the result and are dropped.
  reg         scale_valid;
  reg         scale_close;
  reg [5:0]   scale_beat;
  reg [31:0]  low_part;
  reg [47:0]  high_part;
  reg [95:0]  ordered;
  reg [31:0]  scale_position;

  generate
    for (pmt = 0; pmt < 2; pmt = pmt + 1) begin : scale
      // verilator lint_off UNUSEDSIGNAL
      wire [23:0] low_product = {8'd0, excess[16*pmt +: 16]} * {16'd0, gain[16*pmt +: 8]};
      // verilator lint_on UNUSEDSIGNAL
      wire [23:0] high_product = {8'd0, excess[16*pmt +: 16]} * {16'd0, gain[16*pmt+8 +: 8]};

      always @(posedge clk) begin
        low_part[16*pmt +: 16]  <= low_product[23:8];
        high_part[24*pmt +: 24] <= high_product;
        ordered[48*pmt +: 48]   <= ordered_hits(hits[48*pmt +: 48]);
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_close <= 1'b0;
    end else begin
      scale_valid <= correct_valid;
      scale_close <= correct_close;
    end
  end

  always @(posedge clk) begin
    scale_beat     <= correct_beat;
    scale_position <= position;
  end

  // Add the halves and build the records
  // The sum holds product bits 31:8, so the charge is bits 19:4 of it and
  // anything in bits 23:20 saturates.
  // verilator lint_off UNUSEDSIGNAL
  wire [23:0] sum_even = {8'd0, low_part[15:0]} + high_part[23:0];
  wire [23:0] sum_odd  = {8'd0, low_part[31:16]} + high_part[47:24];
  // verilator lint_on UNUSEDSIGNAL

  wire [15:0] charge_even = (sum_even[23:20] != 4'd0) ? 16'hFFFF : sum_even[19:4];
  wire [15:0] charge_odd  = (sum_odd[23:20] != 4'd0) ? 16'hFFFF : sum_odd[19:4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_write <= 1'b0;
      record_close <= 1'b0;
    end else begin
      ingest_write <= scale_valid;
      record_close <= scale_close;
    end
  end

  always @(posedge clk) begin
    ingest_beat        <= scale_beat;
    ingest_record_even <= {ordered[47:0], charge_even};
    ingest_record_odd  <= {ordered[95:48], charge_odd};
    position_even      <= scale_position[15:0];
    position_odd       <= scale_position[31:16];
  end

  // Track the earliest PMT
  // The running minimum restarts at beat 0, and an earlier PMT keeps a tie.
  wire [15:0] first_even = ingest_record_even[31:16];
  wire [15:0] first_odd  = ingest_record_odd[31:16];

  wire        odd_wins   = first_odd < first_even;
  wire [15:0] beat_time  = odd_wins ? first_odd : first_even;
  wire [6:0]  beat_pmt   = {ingest_beat, odd_wins};

  wire        restart    = ingest_beat == 6'd0;
  wire [15:0] best_time  = restart ? 16'hFFFF : earliest_time;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earliest_pmt  <= 7'd0;
      earliest_time <= 16'hFFFF;
    end else if (ingest_write) begin
      if (beat_time < best_time) begin
        earliest_pmt  <= beat_pmt;
        earliest_time <= beat_time;
      end else if (restart) begin
        earliest_pmt  <= 7'd0;
        earliest_time <= 16'hFFFF;
      end
    end
  end

  assign cal_idle = ~align_valid & ~correct_valid & ~scale_valid & ~ingest_write & ~cal_even_wen & ~cal_odd_wen;

endmodule
