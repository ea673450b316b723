// Charge centroid and first cell

module centroid (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             beat_valid,
  input      [5:0]  beat_number,
  input             beat_close,
  input      [15:0] charge_even,
  input      [15:0] charge_odd,
  input      [15:0] position_even,
  input      [15:0] position_odd,

  output reg        centroid_done,
  output reg [22:0] charge_sum,
  output reg [2:0]  origin_x,
  output reg [2:0]  origin_y,
  output reg [1:0]  origin_z
);

  // Place a centroid on the x or y cell origins (0 to 6)
  function [2:0] origin_xy;
    input [5:0] center;
    reg   [5:0] index;
    begin
      index = (center < 6'd2) ? 6'd0 : (center - 6'd2) >> 2;
      origin_xy = (index > 6'd6) ? 3'd6 : index[2:0];
    end
  endfunction

  // Place a centroid on the z cell origins (0 to 2)
  function [1:0] origin_depth;
    input [5:0] center;
    reg   [5:0] index;
    begin
      index = (center < 6'd2) ? 6'd0 : (center - 6'd2) >> 2;
      origin_depth = (index > 6'd2) ? 2'd2 : index[1:0];
    end
  endfunction

  // Register the beat
  // The centroid sits far from calibration, so its inputs start here.
  reg        in_valid;
  reg        in_first;
  reg        in_close;
  reg [15:0] in_charge_even;
  reg [15:0] in_charge_odd;
  reg [15:0] in_position_even;
  reg [15:0] in_position_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_close <= 1'b0;
    end else begin
      in_valid <= beat_valid;
      in_first <= beat_number == 6'd0;
      in_close <= beat_close;
    end
  end

  always @(posedge clk) begin
    in_charge_even   <= charge_even;
    in_charge_odd    <= charge_odd;
    in_position_even <= position_even;
    in_position_odd  <= position_odd;
  end

  // Form the weighted terms of the beat
  wire [21:0] x_even = {6'd0, in_charge_even} * {16'd0, in_position_even[5:0]};
  wire [21:0] x_odd  = {6'd0, in_charge_odd} * {16'd0, in_position_odd[5:0]};
  wire [21:0] y_even = {6'd0, in_charge_even} * {16'd0, in_position_even[11:6]};
  wire [21:0] y_odd  = {6'd0, in_charge_odd} * {16'd0, in_position_odd[11:6]};
  wire [19:0] z_even = {4'd0, in_charge_even} * {16'd0, in_position_even[15:12]};
  wire [19:0] z_odd  = {4'd0, in_charge_odd} * {16'd0, in_position_odd[15:12]};

  reg        term_valid;
  reg        term_first;
  reg        term_close;
  reg [16:0] term_charge;
  reg [22:0] term_x;
  reg [22:0] term_y;
  reg [20:0] term_z;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_close <= 1'b0;
    end else begin
      term_valid <= in_valid;
      term_first <= in_first;
      term_close <= in_close;
    end
  end

  always @(posedge clk) begin
    term_charge <= {1'b0, in_charge_even} + {1'b0, in_charge_odd};
    term_x      <= {1'b0, x_even} + {1'b0, x_odd};
    term_y      <= {1'b0, y_even} + {1'b0, y_odd};
    term_z      <= {1'b0, z_even} + {1'b0, z_odd};
  end

  // Divide by the charge sum
  // Each sum is below 64 Q, so six restoring steps against 32 Q give its
  // quotient, with the remainder shifted left in place.
  reg        dividing;
  reg [2:0]  step;
  reg        finish;
  reg [28:0] sum_x;
  reg [28:0] sum_y;
  reg [28:0] sum_z;
  reg [5:0]  quotient_x;
  reg [5:0]  quotient_y;
  reg [5:0]  quotient_z;

  wire [28:0] divisor = {1'b0, charge_sum, 5'd0};

  // verilator lint_off UNUSEDSIGNAL
  wire [29:0] rest_x = {1'b0, sum_x} - {1'b0, divisor};
  wire [29:0] rest_y = {1'b0, sum_y} - {1'b0, divisor};
  wire [29:0] rest_z = {1'b0, sum_z} - {1'b0, divisor};
  // verilator lint_on UNUSEDSIGNAL

  wire fits_x = ~rest_x[29];
  wire fits_y = ~rest_y[29];
  wire fits_z = ~rest_z[29];

  // Accumulate the sums
  // Beat 0 starts a new event, so its sums replace the old ones.
  wire [22:0] charge_base = term_first ? 23'd0 : charge_sum;
  wire [28:0] base_x      = term_first ? 29'd0 : sum_x;
  wire [28:0] base_y      = term_first ? 29'd0 : sum_y;
  wire [28:0] base_z      = term_first ? 29'd0 : sum_z;

  wire [22:0] charge_next = charge_base + {6'd0, term_charge};
  wire [28:0] add_x       = base_x + {6'd0, term_x};
  wire [28:0] add_y       = base_y + {6'd0, term_y};
  wire [28:0] add_z       = base_z + {8'd0, term_z};

  wire charge_clk;
  wire sum_clk;

  clock_gate u_charge_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (charge_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid | dividing),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge charge_clk or negedge rst_n) begin
    if (!rst_n)
      charge_sum <= 23'd0;
    else
      charge_sum <= charge_next;
  end

  always @(posedge sum_clk) begin
    if (dividing) begin
      sum_x <= {fits_x ? rest_x[27:0] : sum_x[27:0], 1'b0};
      sum_y <= {fits_y ? rest_y[27:0] : sum_y[27:0], 1'b0};
      sum_z <= {fits_z ? rest_z[27:0] : sum_z[27:0], 1'b0};
    end else begin
      sum_x <= add_x;
      sum_y <= add_y;
      sum_z <= add_z;
    end
  end

  always @(posedge clk) begin
    if (dividing) begin
      quotient_x <= {quotient_x[4:0], fits_x};
      quotient_y <= {quotient_y[4:0], fits_y};
      quotient_z <= {quotient_z[4:0], fits_z};
    end
  end

  // Sequence the division
  // It starts once the close marker has passed, which is in the cycle after
  // the last beat has been added.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      step     <= 3'd0;
      finish   <= 1'b0;
    end else begin
      finish <= dividing & (step == 3'd5);
      if (term_close) begin
        dividing <= 1'b1;
        step     <= 3'd0;
      end else if (dividing) begin
        step <= step + 3'd1;
        if (step == 3'd5)
          dividing <= 1'b0;
      end
    end
  end

  // Set the first cell origin
  // An event without charge is placed at the centre (16, 16, 6).
  wire       empty    = charge_sum == 23'd0;
  wire [5:0] center_x = empty ? 6'd16 : quotient_x;
  wire [5:0] center_y = empty ? 6'd16 : quotient_y;
  wire [5:0] center_z = empty ? 6'd6 : quotient_z;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid_done <= 1'b0;
      origin_x      <= 3'd0;
      origin_y      <= 3'd0;
      origin_z      <= 2'd0;
    end else begin
      centroid_done <= finish;
      if (finish) begin
        origin_x <= origin_xy(center_x);
        origin_y <= origin_xy(center_y);
        origin_z <= origin_depth(center_z);
      end
    end
  end

endmodule
