// Hit bus port and event framing

module hit_port (
  input              clk,
  input              rst_n,
  input              port_clear,
  input              scan_en,

  input      [127:0] hit_data,
  input              hit_valid,
  input              hit_last,
  input              hit_config,
  output reg         hit_ready,

  input      [2:0]   max_passes,
  input              early_stop,
  input      [6:0]   tail_start,
  input              tables_valid,

  output             config_valid,
  input              config_take,
  output             ingest_quiet,

  output reg         stage_valid,
  output reg [5:0]   stage_beat,
  output reg         stage_close,
  output reg [127:0] stage_data,
  output     [5:0]   read_beat,
  output             read_stop,
  input              read_ready,
  input              write_busy,
  input      [6:0]   earliest_pmt,
  input      [15:0]  earliest_time,

  input              centroid_done,
  input      [2:0]   origin_x,
  input      [2:0]   origin_y,
  input      [1:0]   origin_z,
  input      [22:0]  charge_sum,

  input              store_bank_free,
  output reg         ingest_done,
  output reg         ingest_keep,
  output     [72:0]  ingest_meta,

  input              bist_hold,
  output reg         ingest_idle,
  output reg [15:0]  drop_count
);

  // Cycles to wait after ingest_done before store_bank_free and grid_idle
  // are trusted, so that the event store and pass control have seen it
  localparam [2:0] SETTLE_CYCLES = 3'd4;

  reg         bus_valid;
  reg         bus_last;
  reg         bus_config;
  reg [127:0] bus_data;
  reg         bus_used;

  reg         held_pending;
  reg         held_last;
  reg         held_config;

  reg         in_event;
  reg [5:0]   beat_count;
  reg         discard;

  reg [2:0]   passes_copy;
  reg         early_copy;
  reg [6:0]   tail_copy;
  reg         valid_copy;

  reg         end_pending;
  reg         end_well_formed;
  reg [2:0]   settle;
  reg [7:0]   tag;
  reg         hold_q;

  // Register the bus inputs
  // The bus register only loads while hit_ready is 1, so a beat taken in the
  // last ready cycle stays there until the queue behind it has room.
  wire bus_clk;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (hit_ready),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid  <= 1'b0;
      bus_last   <= 1'b0;
      bus_config <= 1'b0;
    end else begin
      bus_valid  <= hit_valid;
      bus_last   <= hit_last;
      bus_config <= hit_config;
    end
  end

  always @(posedge bus_clk)
    bus_data <= hit_data;

  // Register bist_hold
  // It comes from the BIST controller across the die.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_q <= 1'b0;
    else
      hold_q <= bist_hold;
  end

  // Select the head beat
  // The held register is the older entry, so it goes first.
  wire bus_beat    = bus_valid & ~bus_used;
  wire bus_is_head = bus_beat & ~held_pending;
  wire head_valid  = held_pending | bus_beat;
  wire head_last   = held_pending ? held_last : bus_last;
  wire head_config = held_pending ? held_config : bus_config;

  wire head_event   = head_valid & ~head_config;
  wire head_command = head_valid & head_config;

  // Decide what happens to the head
  wire last_slot    = beat_count == 6'd63;
  wire settled      = ~end_pending & (settle == 3'd0);
  wire start_ready  = store_bank_free & settled & read_ready & ~write_busy;

  wire abort        = head_command & in_event;
  wire discard_take = head_event & discard;
  wire next_take    = head_event & in_event;
  wire first_take   = head_event & ~in_event & ~discard & start_ready;
  wire accept       = next_take | first_take;

  wire event_ends   = (first_take & head_last) | (next_take & (head_last | last_slot));
  wire good_end     = next_take & head_last & last_slot;
  wire late_end     = next_take & ~head_last & last_slot;
  wire close        = abort | event_ends;
  wire drop         = abort | (event_ends & ~good_end) | (good_end & ~valid_copy);

  assign config_valid = held_pending & held_config & ~in_event & ~discard;
  assign ingest_quiet = ~in_event & settled;

  // Move beats between the bus and held registers
  // A bus beat that is not consumed at once moves to the held register, so
  // the bus register is free whenever hit_ready is 1.
  wire head_gone   = accept | discard_take | config_take;
  wire held_freed  = held_pending & (discard_take | config_take);
  wire held_load   = (bus_is_head & ~discard_take) | (bus_beat & held_freed);
  wire bus_done    = (bus_is_head & discard_take) | held_load;
  wire bus_waiting = bus_beat & ~bus_done;

  wire held_pending_next = (held_pending & ~head_gone) | (held_load & ~(bus_is_head & accept));

  wire held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk)
    stage_data <= bus_data;

  always @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_last   <= 1'b0;
      held_config <= 1'b0;
    end else begin
      held_last   <= bus_last;
      held_config <= bus_config;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pending <= 1'b0;
      bus_used     <= 1'b0;
    end else begin
      held_pending <= held_pending_next;
      if (hit_ready)
        bus_used <= 1'b0;
      else if (bus_done)
        bus_used <= 1'b1;
    end
  end

  // Frame the events
  reg       in_event_next;
  reg [5:0] beat_count_next;
  reg       discard_next;

  always @(*) begin
    in_event_next   = in_event;
    beat_count_next = beat_count;
    discard_next    = discard;
    if (abort) begin
      in_event_next   = 1'b0;
      beat_count_next = 6'd0;
    end
    if (head_command & discard)
      discard_next = 1'b0;
    if (discard_take & head_last)
      discard_next = 1'b0;
    if (accept) begin
      in_event_next   = ~event_ends;
      beat_count_next = event_ends ? 6'd0 : beat_count + 6'd1;
    end
    if (late_end)
      discard_next = 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event   <= 1'b0;
      beat_count <= 6'd0;
      discard    <= 1'b0;
    end else begin
      in_event   <= in_event_next;
      beat_count <= beat_count_next;
      discard    <= discard_next;
    end
  end

  assign read_beat = beat_count_next;

  // Drive hit_ready
  // During a BIST hold the port still takes the rest of an event that has
  // started, one whose first beat is held included, and the tail of a late
  // event being discarded. It then offers ready only every other cycle, so
  // that the beat that ends the event is seen before another one can be
  // taken. Once the ingest is idle it takes nothing until the hold ends, so
  // no beat reaches a table or a control register during the run.
  wire event_open = in_event_next | discard_next;
  wire ready_next = ~held_pending_next & ~bus_waiting & ~read_stop &
                    (~hold_q | (event_open & ~hit_ready));

  // The port register has no asynchronous reset: port_clear comes from the
  // reset synchronizer and takes effect at the clk edge at which the core
  // reset is asserted, so hit_ready changes only at clk edges.
  always @(posedge clk) begin
    if (port_clear)
      hit_ready <= 1'b0;
    else
      hit_ready <= ready_next;
  end

  // Hand accepted beats to calibration
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_close <= 1'b0;
    end else begin
      stage_valid <= accept;
      stage_close <= close;
    end
  end

  always @(posedge clk) begin
    if (accept)
      stage_beat <= beat_count;
  end

  // Copy the control registers at the first beat
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_copy <= 3'd6;
      early_copy  <= 1'b1;
      tail_copy   <= 7'd8;
      valid_copy  <= 1'b0;
    end else if (first_take) begin
      passes_copy <= max_passes;
      early_copy  <= early_stop;
      tail_copy   <= tail_start;
      valid_copy  <= tables_valid;
    end
  end

  // Track the event until ingest_done
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending     <= 1'b0;
      end_well_formed <= 1'b0;
      ingest_keep     <= 1'b0;
      ingest_done     <= 1'b0;
      settle          <= 3'd0;
      tag             <= 8'd0;
    end else begin
      ingest_done <= centroid_done;
      if (close) begin
        end_pending     <= 1'b1;
        end_well_formed <= good_end;
        ingest_keep     <= good_end & valid_copy;
      end else if (ingest_done) begin
        end_pending <= 1'b0;
      end
      if (ingest_done)
        settle <= SETTLE_CYCLES;
      else if (settle != 3'd0)
        settle <= settle - 3'd1;
      if (ingest_done & end_well_formed)
        tag <= tag + 8'd1;
    end
  end

  // Pack the event metadata
  assign ingest_meta = {tag, tail_copy, early_copy, passes_copy, earliest_time, earliest_pmt,
                        charge_sum, origin_z, origin_y, origin_x};

  // Count dropped events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_count <= 16'd0;
    else if (drop & (drop_count != 16'hFFFF))
      drop_count <= drop_count + 16'd1;
  end

  // Report an idle ingest to the BIST controller
  // Idle means no event open, no beat in the bus or held register, no beat
  // able to arrive at the next edge, and no event or table write still being
  // finished. A discard does not count: the run does not wait for it. Once
  // idle under the hold, hit_ready stays 0, so the flag stays true until the
  // hold ends.
  assign read_stop = hold_q & ~hit_ready & ~in_event & ~held_pending & ~bus_beat &
                     ~end_pending & ~write_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ingest_idle <= 1'b0;
    else
      ingest_idle <= read_stop;
  end

endmodule
