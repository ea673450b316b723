// JTAG TAP controller

module tap_controller (
  input         clk,
  input         rst_n,
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output reg    tdo,
  input  [33:0] status,
  output reg    bist_start
);

  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  localparam [3:0]  IDCODE      = 4'b0010;
  localparam [3:0]  BIST_START  = 4'b1000;
  localparam [3:0]  BIST_STATUS = 4'b1001;
  localparam [15:0] PART_NUMBER = 16'h5243;
  localparam [33:0] IN_RESET    = 34'h0_0002_0000;

  wire [3:0]  version;
  wire [10:0] manufacturer;
  wire [31:0] id_value;

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  ir_shift;
  reg  [3:0]  instruction;
  reg  [33:0] dr_shift;
  wire [33:0] status_capture;

  reg         status_live;
  reg         status_toggle;
  reg  [33:0] status_held;
  reg         status_seen;
  reg  [33:0] status_word;
  reg         status_fresh;
  wire        status_ack_clk;
  wire        status_toggle_tck;
  wire        status_load;
  wire        status_arrival;

  wire        core_ready_tck;
  wire        core_in_reset;

  reg         start_request;
  reg         start_ack;
  wire        start_request_clk;
  wire        start_ack_tck;

  // Form the IDCODE
  idcode_fields u_idcode_fields (
    .version      (version),
    .manufacturer (manufacturer)
  );

  assign id_value = {version, PART_NUMBER, manufacturer, 1'b1};

  // Step the TAP state
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Shift the instruction
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 4'b0101;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0101;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Update the instruction on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // Capture and shift the data register
  // Every instruction shares one shift register. Bit 0 feeds tdo, and tdi
  // enters at the top bit of the selected register's length.
  assign status_capture = core_in_reset ? IN_RESET : status_word & ~IN_RESET;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 34'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr_shift <= {2'b00, id_value};
        BIST_STATUS: dr_shift <= status_capture;
        default:     dr_shift <= 34'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      dr_shift <= {2'b00, tdi, dr_shift[31:1]};
        BIST_STATUS: dr_shift <= {tdi, dr_shift[33:1]};
        default:     dr_shift <= {33'd0, tdi};
      endcase
    end
  end

  // Drive tdo on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

  // Bring the core reset into tck
  // The core reset clears this synchronizer directly, so the TAP sees a reset
  // at once and its release two tck edges later.
  sync_cell u_core_reset_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_ready_tck)
  );

  assign core_in_reset = ~(core_ready_tck & status_fresh);

  // Hold the status word in the core domain
  // The held word has no reset, so a core reset alone never clears a word
  // that the TAP side may be capturing. It is loaded only after the handshake
  // has returned, and the toggle changes on the same edge.
  assign status_load = status_live & (status_ack_clk == status_toggle);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_live   <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      status_live <= 1'b1;
      if (status_load)
        status_toggle <= ~status_toggle;
    end
  end

  always @(posedge clk) begin
    if (status_load)
      status_held <= status;
  end

  sync_cell u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_seen),
    .q     (status_ack_clk)
  );

  // Capture the held word in tck
  // A word counts as fresh only when it arrives while the core is seen out of
  // reset, which skips any word taken around a core reset.
  sync_cell u_status_toggle_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_toggle),
    .q     (status_toggle_tck)
  );

  assign status_arrival = status_toggle_tck != status_seen;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_seen  <= 1'b0;
      status_word  <= 34'd0;
      status_fresh <= 1'b0;
    end else begin
      if (status_arrival) begin
        status_seen <= status_toggle_tck;
        status_word <= status_held;
      end
      if (!core_ready_tck)
        status_fresh <= 1'b0;
      else if (status_arrival)
        status_fresh <= 1'b1;
    end
  end

  // Request a BIST run from tck
  // Four-phase handshake. The request is dropped while the core is in reset,
  // so a reset of minimum length always cancels it.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      start_request <= 1'b0;
    else if (core_in_reset)
      start_request <= 1'b0;
    else if (start_ack_tck)
      start_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == BIST_START && dr_shift[0])
      start_request <= 1'b1;
  end

  sync_cell u_start_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_request_clk)
  );

  // Acknowledge and pulse in the core domain
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack  <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      start_ack  <= start_request_clk;
      bist_start <= start_request_clk & ~start_ack;
    end
  end

  sync_cell u_start_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (start_ack),
    .q     (start_ack_tck)
  );

endmodule
