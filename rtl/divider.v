// Shared divider

module divider (
  input clk,
  input rst_n,
  input scan_en,

  // Sums from the waveform
  input sums_valid,
  output sums_taken,
  input [8:0] total,
  input [8:0] tail,
  input [12:0] acceptance_sum,
  input [22:0] charge_sum,
  input [7:0] vertex,
  input [15:0] event_time,
  input [7:0] event_tag,

  // Result word
  output result_write,
  output [63:0] result_word,
  output divider_idle
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_ENERGY = 2'd1;
  localparam [1:0] STATE_RATIO = 2'd2;
  localparam [1:0] STATE_WRITE = 2'd3;

  reg [1:0] state;
  reg [3:0] step;

  assign sums_taken = sums_valid && (state == STATE_IDLE);
  assign divider_idle = (state == STATE_IDLE);
  assign result_write = (state == STATE_WRITE);

  // Gate the datapath clock
  wire divide_enable;
  wire divide_clk;

  assign divide_enable = sums_taken || (state != STATE_IDLE);

  clock_gate u_gate_divide (
    .clk(clk),
    .enable(divide_enable),
    .test_enable(scan_en),
    .gated_clk(divide_clk)
  );

  // Divide one quotient bit a cycle
  reg [12:0] remainder;
  reg [15:0] quotient;
  reg [12:0] divisor;
  reg saturate;
  reg [15:0] energy;
  reg [8:0] tail_copy;
  reg [8:0] total_copy;
  reg [7:0] vertex_copy;
  reg [15:0] time_copy;
  reg [7:0] tag_copy;

  wire [14:0] trial;
  wire quotient_bit;
  wire [15:0] ratio;

  assign trial = {1'b0, remainder, quotient[15]} - {2'd0, divisor};
  assign quotient_bit = !trial[14];
  assign ratio = (total_copy == 9'd0) ? 16'd0 : (saturate ? 16'hFFFF : quotient);
  assign result_word = {tag_copy, time_copy, ratio, energy, vertex_copy};

  always @(posedge divide_clk) begin
    case (state)
      STATE_IDLE: begin
        // Start the energy, (Q << 4) / A, saturating when the quotient needs 17 bits
        remainder <= {2'd0, charge_sum[22:12]};
        quotient <= {charge_sum[11:0], 4'd0};
        divisor <= acceptance_sum;
        saturate <= ({2'd0, charge_sum[22:12]} >= acceptance_sum);
        tail_copy <= tail;
        total_copy <= total;
        vertex_copy <= vertex;
        time_copy <= event_time;
        tag_copy <= event_tag;
      end
      STATE_ENERGY: begin
        if (quotient_bit)
          remainder <= trial[12:0];
        else
          remainder <= {remainder[11:0], quotient[15]};
        quotient <= {quotient[14:0], quotient_bit};
        if (step == 4'd15) begin
          // Start the ratio, (tail << 16) / total
          energy <= saturate ? 16'hFFFF : {quotient[14:0], quotient_bit};
          remainder <= {4'd0, tail_copy};
          quotient <= 16'd0;
          divisor <= {4'd0, total_copy};
          saturate <= (tail_copy >= total_copy);
        end
      end
      STATE_RATIO: begin
        if (quotient_bit)
          remainder <= trial[12:0];
        else
          remainder <= {remainder[11:0], quotient[15]};
        quotient <= {quotient[14:0], quotient_bit};
      end
      default: begin
      end
    endcase
  end

  // Sequence the two divisions
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 4'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          step <= 4'd0;
          if (sums_valid)
            state <= STATE_ENERGY;
        end
        STATE_ENERGY: begin
          step <= step + 4'd1;
          if (step == 4'd15)
            state <= STATE_RATIO;
        end
        STATE_RATIO: begin
          step <= step + 4'd1;
          if (step == 4'd15)
            state <= STATE_WRITE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Without saturation the remainder stays below the divisor
  always @(posedge clk)
    assert (!((state == STATE_ENERGY || state == STATE_RATIO) && !saturate && quotient_bit && trial[13]));

endmodule
