// Memory BIST controller

module mbist_controller (
  input             clk,
  input             rst_n,
  input             bist_start,
  input             ingest_idle,
  input             core_idle,
  input      [13:0] collar_fail,
  output reg        bist_hold,
  output reg        bist_active,
  output reg        bist_tables_clear,
  output reg        bist_running,
  output reg        bist_done,
  output reg [13:0] bist_fail,
  output reg        bist_en,
  output reg        bist_men,
  output reg        bist_wen,
  output reg        bist_ren,
  output reg [9:0]  bist_addr,
  output reg        bist_data,
  output reg        bist_compare,
  output reg        bist_expected,
  output reg        bist_clear
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] HOLD  = 3'd1;
  localparam [2:0] ENTER = 3'd2;
  localparam [2:0] MARCH = 3'd3;
  localparam [2:0] DRAIN = 3'd4;

  reg [2:0] state;
  reg [2:0] step;
  reg [2:0] element;
  reg       second_op;
  reg [9:0] count;
  reg       read_issued;
  reg       read_data;

  wire       paired;
  wire       descending;
  wire       write_op;
  wire       op_data;
  wire       element_end;
  wire [2:0] next_element;

  // Decode the March C- element
  // Elements 0 to 5: w0 up, (r0 w1) up, (r1 w0) up, (r0 w1) down,
  // (r1 w0) down, r0 up.
  assign paired          = (element != 3'd0) & (element != 3'd5);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign write_op        = (element == 3'd0) | (paired & second_op);
  assign op_data         = ((element == 3'd1) | (element == 3'd3)) ? second_op :
                           ((element == 3'd2) | (element == 3'd4)) ? ~second_op :
                           1'b0;
  assign element_end     = (count == 10'd1023) & (~paired | second_op);
  assign next_element    = element + 3'd1;

  // Sequence the run
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      step              <= 3'd0;
      element           <= 3'd0;
      second_op         <= 1'b0;
      count             <= 10'd0;
      bist_hold         <= 1'b0;
      bist_active       <= 1'b0;
      bist_tables_clear <= 1'b0;
      bist_running      <= 1'b0;
      bist_done         <= 1'b0;
      bist_fail         <= 14'd0;
      bist_en           <= 1'b0;
      bist_men          <= 1'b0;
      bist_wen          <= 1'b0;
      bist_ren          <= 1'b0;
      bist_addr         <= 10'd0;
      bist_data         <= 1'b0;
      bist_clear        <= 1'b0;
    end else begin
      bist_tables_clear <= 1'b0;
      bist_clear        <= 1'b0;
      bist_men          <= 1'b0;
      bist_wen          <= 1'b0;
      bist_ren          <= 1'b0;

      case (state)
        IDLE: begin
          if (bist_start) begin
            state        <= HOLD;
            step         <= 3'd0;
            bist_hold    <= 1'b1;
            bist_running <= 1'b1;
            bist_done    <= 1'b0;
            bist_fail    <= 14'd0;
          end
        end

        // Wait for a drained core
        // Both idle flags must hold for eight edges in a row, to cover an
        // event that is still being handed from ingest to the passes.
        HOLD: begin
          if (!(ingest_idle & core_idle)) begin
            step <= 3'd0;
          end else if (step == 3'd7) begin
            state       <= ENTER;
            step        <= 3'd0;
            bist_active <= 1'b1;
            bist_clear  <= 1'b1;
          end else begin
            step <= step + 3'd1;
          end
        end

        // Switch the macros to their BIST ports
        // The functional enables get four idle edges after bist_active, and
        // the memory enables four more after bist_en.
        ENTER: begin
          step <= step + 3'd1;
          if (step == 3'd3)
            bist_en <= 1'b1;
          if (step == 3'd7) begin
            state     <= MARCH;
            element   <= 3'd0;
            second_op <= 1'b0;
            count     <= 10'd0;
          end
        end

        // Issue one access a cycle
        MARCH: begin
          bist_men  <= 1'b1;
          bist_wen  <= write_op;
          bist_ren  <= ~write_op;
          bist_addr <= count ^ {10{descending}};
          bist_data <= op_data;

          if (paired & ~second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count     <= count + 10'd1;
          end

          if (element_end) begin
            if (element == 3'd5) begin
              state <= DRAIN;
              step  <= 3'd0;
            end else begin
              element <= next_element;
            end
          end
        end

        // Let the last compare land, then leave BIST
        DRAIN: begin
          step <= step + 3'd1;
          if (step == 3'd3)
            bist_en <= 1'b0;
          if (step == 3'd7) begin
            state             <= IDLE;
            bist_hold         <= 1'b0;
            bist_active       <= 1'b0;
            bist_running      <= 1'b0;
            bist_done         <= 1'b1;
            bist_fail         <= collar_fail;
            bist_tables_clear <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Align compare with the returning word
  // A read issued at edge n reaches the collar pins at n+1, the macro at n+2
  // and dout_q at n+3, so compare is broadcast at n+2 and registered in the
  // collar at n+3.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      read_data     <= 1'b0;
      bist_compare  <= 1'b0;
      bist_expected <= 1'b0;
    end else begin
      read_issued   <= bist_men & bist_ren & ~bist_wen;
      read_data     <= bist_data;
      bist_compare  <= read_issued;
      bist_expected <= read_data;
    end
  end

endmodule
