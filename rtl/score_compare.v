// Score compare and cell move

module score_compare (
  input clk,
  input rst_n,
  input scan_en,

  // Lane scores, lane k in bits 16k+15 to 16k
  input [127:0] lane_score,
  input [7:0] lane_score_valid,

  // First cell of an event
  input origin_load,
  input [2:0] origin_x,
  input [2:0] origin_y,
  input [1:0] origin_z,

  // Pass results
  output reg scores_ready,
  output reg winner_valid,
  output reg [2:0] winner_lane,
  output reg [7:0] winner_point,

  // Cell broadcast, x div 2 of the even and odd candidate on each axis
  output reg [1:0] half_x_even,
  output reg [1:0] half_x_odd,
  output reg [1:0] half_y_even,
  output reg [1:0] half_y_odd,
  output reg half_z_even,
  output reg half_z_odd
);

  // Capture the lane scores
  wire capture_clk;
  reg [15:0] score_0;
  reg [15:0] score_1;
  reg [15:0] score_2;
  reg [15:0] score_3;
  reg [15:0] score_4;
  reg [15:0] score_5;
  reg [15:0] score_6;
  reg [15:0] score_7;

  clock_gate u_gate_capture (
    .clk(clk),
    .enable(lane_score_valid[0]),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always @(posedge capture_clk) begin
    score_0 <= lane_score[15:0];
    score_1 <= lane_score[31:16];
    score_2 <= lane_score[47:32];
    score_3 <= lane_score[63:48];
    score_4 <= lane_score[79:64];
    score_5 <= lane_score[95:80];
    score_6 <= lane_score[111:96];
    score_7 <= lane_score[127:112];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scores_ready <= 1'b0;
    else
      scores_ready <= lane_score_valid[0];
  end

  // The lanes run in lockstep, so lane 0 stands for all
  always @(posedge clk)
    assert (lane_score_valid == 8'h00 || lane_score_valid == 8'hFF);

  // Pick the lowest score, the lower lane on a tie
  // Each group of four compares every pair that can meet in parallel, so the
  // whole choice takes two comparator delays instead of three.
  wire [1:0] group_low;
  wire [1:0] group_high;
  reg [15:0] best_low;
  reg [15:0] best_high;
  wire pick_high;
  wire [2:0] best_lane;

  assign group_low = best_of_four(score_0, score_1, score_2, score_3);
  assign group_high = best_of_four(score_4, score_5, score_6, score_7);

  always @(*) begin
    case (group_low)
      2'd0: best_low = score_0;
      2'd1: best_low = score_1;
      2'd2: best_low = score_2;
      default: best_low = score_3;
    endcase
    case (group_high)
      2'd0: best_high = score_4;
      2'd1: best_high = score_5;
      2'd2: best_high = score_6;
      default: best_high = score_7;
    endcase
  end

  assign pick_high = best_high < best_low;
  assign best_lane = pick_high ? {1'b1, group_high} : {1'b0, group_low};

  function [1:0] best_of_four;
    input [15:0] first;
    input [15:0] second;
    input [15:0] third;
    input [15:0] fourth;
    reg second_wins;
    reg fourth_wins;
    reg right_wins;
    begin
      second_wins = second < first;
      fourth_wins = fourth < third;
      case ({second_wins, fourth_wins})
        2'b00: right_wins = third < first;
        2'b01: right_wins = fourth < first;
        2'b10: right_wins = third < second;
        default: right_wins = fourth < second;
      endcase
      best_of_four = right_wins ? {1'b1, fourth_wins} : {1'b0, second_wins};
    end
  endfunction

  // Precompute both moves on each axis
  reg [2:0] cell_x;
  reg [2:0] cell_y;
  reg [1:0] cell_z;

  wire [2:0] up_x;
  wire [2:0] up_y;
  wire [1:0] up_z;
  wire [2:0] down_x;
  wire [2:0] down_y;
  wire [1:0] down_z;

  assign up_x = (cell_x == 3'd6) ? 3'd6 : cell_x + 3'd1;
  assign up_y = (cell_y == 3'd6) ? 3'd6 : cell_y + 3'd1;
  assign up_z = (cell_z == 2'd2) ? 2'd2 : cell_z + 2'd1;
  assign down_x = (cell_x == 3'd0) ? 3'd0 : cell_x - 3'd1;
  assign down_y = (cell_y == 3'd0) ? 3'd0 : cell_y - 3'd1;
  assign down_z = (cell_z == 2'd0) ? 2'd0 : cell_z - 2'd1;

  // The winner sits at the upper coordinate when its parity differs from the origin's
  wire move_x;
  wire move_y;
  wire move_z;
  wire [2:0] point_x;
  wire [2:0] point_y;
  wire [1:0] point_z;
  wire [2:0] next_x;
  wire [2:0] next_y;
  wire [1:0] next_z;

  assign move_x = best_lane[2] ^ cell_x[0];
  assign move_y = best_lane[1] ^ cell_y[0];
  assign move_z = best_lane[0] ^ cell_z[0];
  assign point_x = cell_x + {2'd0, move_x};
  assign point_y = cell_y + {2'd0, move_y};
  assign point_z = cell_z + {1'd0, move_z};
  assign next_x = move_x ? up_x : down_x;
  assign next_y = move_y ? up_y : down_y;
  assign next_z = move_z ? up_z : down_z;

  // Halve both moves ahead of the winner, off the compare path
  wire [1:0] next_x_even;
  wire [1:0] next_y_even;
  wire next_z_even;

  assign next_x_even = move_x ? half_even_3(up_x) : half_even_3(down_x);
  assign next_y_even = move_y ? half_even_3(up_y) : half_even_3(down_y);
  assign next_z_even = move_z ? (up_z != 2'd0) : (down_z != 2'd0);

  // Register the winner and the next cell
  wire [2:0] load_x;
  wire [2:0] load_y;
  wire [1:0] load_z;
  wire [1:0] load_x_even;
  wire [1:0] load_y_even;
  wire load_z_even;

  assign load_x = origin_load ? origin_x : next_x;
  assign load_y = origin_load ? origin_y : next_y;
  assign load_z = origin_load ? origin_z : next_z;
  assign load_x_even = origin_load ? half_even_3(origin_x) : next_x_even;
  assign load_y_even = origin_load ? half_even_3(origin_y) : next_y_even;
  assign load_z_even = origin_load ? (origin_z != 2'd0) : next_z_even;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_lane <= 3'd0;
      winner_point <= 8'd0;
      cell_x <= 3'd0;
      cell_y <= 3'd0;
      cell_z <= 2'd0;
      half_x_even <= 2'd0;
      half_x_odd <= 2'd0;
      half_y_even <= 2'd0;
      half_y_odd <= 2'd0;
      half_z_even <= 1'b0;
      half_z_odd <= 1'b0;
    end else begin
      winner_valid <= scores_ready;
      if (scores_ready) begin
        winner_lane <= best_lane;
        winner_point <= {point_x, point_y, point_z};
      end
      if (origin_load || scores_ready) begin
        cell_x <= load_x;
        cell_y <= load_y;
        cell_z <= load_z;
        half_x_even <= load_x_even;
        half_x_odd <= load_x[2:1];
        half_y_even <= load_y_even;
        half_y_odd <= load_y[2:1];
        half_z_even <= load_z_even;
        half_z_odd <= load_z[1];
      end
    end
  end

  // Halve the even candidate of an origin (origin + origin[0])
  function [1:0] half_even_3;
    input [2:0] origin;
    begin
      half_even_3 = origin[2:1] + {1'b0, origin[0]};
    end
  endfunction

  always @(posedge clk)
    assert (!(origin_load && scores_ready));

endmodule
