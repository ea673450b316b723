// Event reconstructor testbench

`timescale 1ns/1ps

module reconstructor_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_RESULTS = 256;
  localparam int EVENT_BEATS = 64;
  localparam int EVENT_PERIOD_LIMIT = 512;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam real STATUS_AGE_NS = 1500.0;
  localparam int STALL_LIMIT = 60000;
  localparam int BIST_LIMIT = 150000;
  localparam int RELEASE_LIMIT = 16;
  localparam real RUN_LIMIT_NS = 30000000.0;
  localparam int REALIGN_BEFORE = 90;
  localparam int REALIGN_AFTER = 3;
  localparam int RESET_BEFORE = 80;
  localparam int RESET_DENSE_END = 48;
  localparam int RESET_SUM_START = 8;
  localparam int RESET_AFTER = 16;
  localparam int RESET_SAMPLES = 6;
  localparam int LANE_COUNT = 8;
  localparam int CALIBRATION_WRITE_PMTS = 4;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1524_3001;
  localparam logic [33:0] STATUS_IN_RESET = 34'h0_0002_0000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_HOLD = 3;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] hit_data = '0;
  logic         hit_valid = 1'b0;
  logic         hit_last = 1'b0;
  logic         hit_config = 1'b0;
  wire          hit_ready;
  wire  [63:0]  res_data;
  wire          res_valid;
  logic         res_ready = 1'b0;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b1;
  wire          tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  reconstructor dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_last   (hit_last),
    .hit_config (hit_config),
    .hit_ready  (hit_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name = "";
  int unsigned seed = 1;
  real clk_period_ns = 9.433;
  real tck_phase_ns = 0.0;
  bit failed = 1'b0;

  // Random numbers
  int unsigned random_state = 32'h1;
  int unsigned ready_random_state = 32'h2;

  function automatic int unsigned step_random(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic int unsigned next_random();
    random_state = step_random(random_state);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  // Reporting
  task automatic note(input string message);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.3f us: %s", test_name, $realtime / 1000.0, message);
    failed = 1'b1;
    $finish;

    // Hold the caller so nothing runs on after the verdict
    wait (!failed);
  endtask

  // Case files
  logic [135:0] beat_mem [MAX_BEATS];
  logic [63:0]  result_mem [MAX_RESULTS];
  logic [31:0]  count_mem [3];
  string        case_name = "";
  int           beat_count = 0;
  int           result_count = 0;
  int           case_drops = 0;

  // Framing of the loaded case as the hit bus rules give it
  bit           beat_first [MAX_BEATS];
  int           grid_writes_before [MAX_BEATS + 1];
  int           idle_before [MAX_BEATS + 1];
  int           result_first_beat [MAX_RESULTS];
  int           predicted_results = 0;
  int           predicted_drops = 0;
  bit           predicted_tables_valid = 1'b0;
  bit           case_parse_agrees = 1'b0;
  int           event_first_beats [$];
  int           table_load_end = 0;

  // Scoreboard
  logic [63:0]  expected_queue [$];
  longint       result_cycles [$];
  longint       first_beat_cycles [$];
  int           next_tag = 0;
  int           expected_drops = 0;
  bit           model_tables_valid = 1'b0;
  bit           model_bist_done = 1'b0;
  logic [13:0]  model_fail_flags = '0;
  logic [13:0]  expected_fail_flags = '0;

  // Monitor state
  longint       cycle = 0;
  int           beats_taken = 0;
  longint       last_beat_cycle = 0;
  int           results_taken = 0;
  longint       last_result_cycle = 0;
  int           release_edges = 0;
  int           reset_edges = 0;
  int           accept_release_edges = 0;
  bit           ports_cleared = 1'b0;
  int           reset_beats = 0;
  int           reset_results = 0;
  logic         reset_hit_ready [RESET_SAMPLES];
  logic         reset_res_valid [RESET_SAMPLES];
  bit           checks_armed = 1'b0;
  bit           hold_pending = 1'b0;
  logic [63:0]  held_data = '0;
  bit           offered_first = 1'b0;
  bit           watch_armed = 1'b0;
  realtime      watch_first_accept = 0;
  bit           watch_seen = 1'b0;
  bit           result_since_reset = 1'b0;
  realtime      last_clk_edge = 0;
  realtime      last_rise_time = 0;

  // Traffic control
  int           ready_mode = READY_ALWAYS;
  bit           ready_phase = 1'b0;
  bit           traffic_abort = 1'b0;
  bit           traffic_stop = 1'b0;
  bit           traffic_running = 1'b0;
  bit           background_busy = 1'b0;
  bit           progress_stop = 1'b0;

  // TAP state kept by the bench
  logic [3:0]   current_ir = IR_IDCODE;
  bit           tap_abort = 1'b0;
  bit           tap_marker = 1'b0;
  realtime      last_capture_time = 0;

  // Monitors

  // Check reset behaviour of the handshakes
  // Edges are counted from the first one that samples rst_n low or high. The
  // ports are cleared at the third low edge and stay 0 up to and including
  // the fourth high edge, so ports_cleared covers the samples from the fourth
  // low edge to the fourth high edge. Transfers at the first three low edges
  // are normal ones.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      reset_edges = 0;
      if (release_edges < 1000000)
        release_edges = release_edges + 1;
    end else begin
      release_edges = 0;
      if (reset_edges < 1000000)
        reset_edges = reset_edges + 1;
    end

    if (checks_armed) begin
      if (ports_cleared) begin
        if (hit_ready !== 1'b0)
          fail($sformatf("hit_ready is %b after the third edge of rst_n and before the fifth edge of its release",
                         hit_ready));
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid is %b after the third edge of rst_n and before the fifth edge of its release",
                         res_valid));
      end
      if (rst_n && ($isunknown(hit_ready) || $isunknown(res_valid)))
        fail("hit_ready or res_valid unknown after reset");
      if (rst_n && res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid is 1");
      if (!result_since_reset && res_valid !== 1'b1 && res_data !== 64'd0)
        fail($sformatf("res_data is %016h after the third edge of rst_n and before the first result", res_data));
    end
    if (!ports_cleared && res_valid === 1'b1)
      result_since_reset = 1'b1;

    // Record the port samples around the last rst_n assertion
    if (reset_edges >= 1 && reset_edges <= RESET_SAMPLES) begin
      reset_hit_ready[reset_edges - 1] = hit_ready;
      reset_res_valid[reset_edges - 1] = res_valid;
    end

    // Count hit bus transfers
    if (checks_armed && !ports_cleared && hit_valid && hit_ready === 1'b1) begin
      beats_taken = beats_taken + 1;
      last_beat_cycle = cycle;
      accept_release_edges = release_edges;
      if (!rst_n)
        reset_beats = reset_beats + 1;
      if (offered_first)
        first_beat_cycles.push_back(cycle);
      if (watch_armed && !watch_seen) begin
        watch_seen = 1'b1;
        watch_first_accept = $realtime;
      end
    end

    // Check that a shown result holds until taken
    if (checks_armed && !ports_cleared && hold_pending) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell while the result was not taken");
      else if (res_data !== held_data)
        fail($sformatf("res_data changed from %016h to %016h while not taken", held_data, res_data));
    end
    hold_pending = !ports_cleared && res_valid === 1'b1 && !res_ready;
    held_data = res_data;

    // Compare every result taken
    if (checks_armed && !ports_cleared && res_valid === 1'b1 && res_ready) begin
      if (expected_queue.size() == 0)
        fail($sformatf("unexpected result %016h after %0d results", res_data, results_taken));
      else begin
        logic [63:0] expected_word;
        expected_word = expected_queue.pop_front();
        if (res_data !== expected_word)
          fail($sformatf("result %0d is %016h, expected %016h", results_taken, res_data, expected_word));
      end
      results_taken = results_taken + 1;
      last_result_cycle = cycle;
      result_cycles.push_back(cycle);
      if (!rst_n)
        reset_results = reset_results + 1;
    end

    // Drop the ingest and the results at the third edge of rst_n
    if (reset_edges == 3) begin
      ports_cleared = 1'b1;
      result_since_reset = 1'b0;
      hold_pending = 1'b0;
      core_reset_bookkeeping();
    end
    if (release_edges == 4)
      ports_cleared = 1'b0;
  end

  always @(negedge clk) begin
    if (checks_armed && ports_cleared && (hit_ready !== 1'b0 || res_valid !== 1'b0 || res_data !== 64'd0))
      fail($sformatf("hit_ready %b, res_valid %b, res_data %016h after the third edge of rst_n and before the fifth edge of its release",
                     hit_ready, res_valid, res_data));
  end

  // Check that the port registers change only at rising clk edges
  always @(hit_ready or res_valid or res_data) begin
    if (checks_armed && $realtime != last_rise_time)
      fail($sformatf("hit_ready %b, res_valid %b, res_data %016h changed %0.3f ns after a rising clk edge",
                     hit_ready, res_valid, res_data, $realtime - last_rise_time));
  end

  // Drive res_ready
  always @(posedge clk) begin
    #(DRIVE_SKEW_NS);
    case (ready_mode)
      READY_ALWAYS:
        res_ready = 1'b1;
      READY_RANDOM: begin
        ready_random_state = step_random(ready_random_state);
        res_ready = (ready_random_state % 100) < 55;
      end
      READY_ALTERNATE: begin
        ready_phase = !ready_phase;
        res_ready = ready_phase;
      end
      default:
        res_ready = 1'b0;
    endcase
  end

  // Watchdog
  always @(posedge clk) begin
    if ($realtime > RUN_LIMIT_NS)
      fail($sformatf("watchdog: run still going after %0.0f us", RUN_LIMIT_NS / 1000.0));
  end

  // Case loading

  task automatic load_case(input string name);
    string path;
    case_name = name;
    for (int i = 0; i < 3; i++)
      count_mem[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++)
      beat_mem[i] = '1;
    for (int i = 0; i < MAX_RESULTS; i++)
      result_mem[i] = '1;

    // Read the counts first
    path = {"tests/cases/", name, ".counts.hex"};
    $readmemh(path, count_mem);
    if (count_mem[2] === 32'hFFFF_FFFF)
      fail($sformatf("cannot read %s (three lines expected)", path));
    beat_count = count_mem[0];
    result_count = count_mem[1];
    case_drops = count_mem[2];
    if (beat_count <= 0 || beat_count > MAX_BEATS)
      fail($sformatf("%s gives %0d beats, the bench holds 1 to %0d", path, beat_count, MAX_BEATS));
    if (result_count < 0 || result_count > MAX_RESULTS)
      fail($sformatf("%s gives %0d results, the bench holds at most %0d", path, result_count, MAX_RESULTS));

    // Read beats and results, and check their lengths
    path = {"tests/cases/", name, ".beats.hex"};
    $readmemh(path, beat_mem);
    if (beat_mem[beat_count - 1] === '1)
      fail($sformatf("%s has fewer than %0d lines", path, beat_count));
    if (beat_count < MAX_BEATS && beat_mem[beat_count] !== '1)
      fail($sformatf("%s has more than %0d lines", path, beat_count));
    path = {"tests/cases/", name, ".results.hex"};
    if (result_count > 0) begin
      $readmemh(path, result_mem);
      if (result_mem[result_count - 1] === '1)
        fail($sformatf("%s has fewer than %0d lines", path, result_count));
      if (result_count < MAX_RESULTS && result_mem[result_count] !== '1)
        fail($sformatf("%s has more than %0d lines", path, result_count));
    end
    parse_case();
    note($sformatf("case %s: %0d beats, %0d results, %0d drops expected",
                   name, beat_count, result_count, case_drops));
  endtask

  // Frame the loaded beats by the hit bus rules
  task automatic parse_case();
    int beat_index;
    int event_start;
    int tags;
    bit discarding;
    bit tables_valid;
    bit event_tables_valid;
    bit tags_agree;
    logic [135:0] item;

    beat_index = 0;
    event_start = 0;
    tags = 0;
    discarding = 1'b0;
    tables_valid = 1'b0;
    event_tables_valid = 1'b0;
    tags_agree = 1'b1;
    predicted_results = 0;
    predicted_drops = 0;
    event_first_beats.delete();
    grid_writes_before[0] = 0;
    idle_before[0] = 0;
    for (int i = 0; i < beat_count; i++) begin
      item = beat_mem[i];
      beat_first[i] = 1'b0;
      grid_writes_before[i + 1] = grid_writes_before[i];
      idle_before[i + 1] = idle_before[i] + int'(item[135:130]);
      if (item[129]) begin
        if (discarding)
          discarding = 1'b0;
        else if (beat_index != 0) begin
          predicted_drops++;
          beat_index = 0;
        end
        if (item[83:80] == 4'd0 && item[79:64] == 16'd2)
          tables_valid = item[0];
        if (item[83:80] == 4'd2)
          grid_writes_before[i + 1] = grid_writes_before[i] + 1;
      end else if (discarding) begin
        if (item[128])
          discarding = 1'b0;
      end else begin
        if (beat_index == 0) begin
          beat_first[i] = 1'b1;
          event_start = i;
          event_tables_valid = tables_valid;
        end
        if (beat_index == EVENT_BEATS - 1) begin
          if (item[128]) begin
            event_first_beats.push_back(event_start);
            if (event_tables_valid) begin
              if (predicted_results < MAX_RESULTS) begin
                result_first_beat[predicted_results] = event_start;
                if (predicted_results < result_count && result_mem[predicted_results][63:56] != tags[7:0])
                  tags_agree = 1'b0;
              end
              predicted_results++;
            end else
              predicted_drops++;
            tags++;
          end else begin
            predicted_drops++;
            discarding = 1'b1;
          end
          beat_index = 0;
        end else if (item[128]) begin
          predicted_drops++;
          beat_index = 0;
        end else
          beat_index++;
      end
    end
    predicted_tables_valid = tables_valid;
    case_parse_agrees = predicted_results == result_count && predicted_drops == case_drops && tags_agree;
    if (!case_parse_agrees)
      note($sformatf("note: framing the beats gives %0d results and %0d drops (tags %s), the case file says %0d and %0d",
                     predicted_results, predicted_drops, tags_agree ? "agree" : "differ", result_count, case_drops));
  endtask

  // Check that a case holds a table load and then plain events
  task automatic check_basic_layout();
    if (!case_parse_agrees || event_first_beats.size() != result_count || result_count == 0 || case_drops != 0)
      fail($sformatf("case %s is not a table load followed by well-formed events", case_name));
    table_load_end = event_first_beats[0];
    for (int i = 0; i < table_load_end; i++)
      if (!beat_mem[i][129])
        fail($sformatf("case %s has an event beat inside its table load", case_name));
    for (int i = table_load_end; i < beat_count; i++)
      if (beat_mem[i][129])
        fail($sformatf("case %s has a configuration beat after its table load", case_name));
    if (beat_mem[table_load_end - 1][83:64] != 20'h0_0002 || !beat_mem[table_load_end - 1][0])
      fail($sformatf("case %s does not end its table load by setting tables_valid", case_name));
    for (int i = 0; i < result_count; i++)
      if (result_mem[i][63:56] != i[7:0])
        fail($sformatf("case %s result %0d has tag %0d", case_name, i, result_mem[i][63:56]));
  endtask

  // Clocking and hit bus driver

  task automatic clock_step();
    @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      clock_step();
  endtask

  // Move an asynchronous change away from clk edges and from the
  // instant at which the bench drives its inputs, to keep the order fixed
  task automatic avoid_clk_edge();
    real since;
    since = $realtime - last_clk_edge;
    while (since < 0.3 || (since > DRIVE_SKEW_NS - 0.3 && since < DRIVE_SKEW_NS + 0.3) ||
           clk_period_ns / 2.0 - since < 0.3) begin
      #(0.35);
      since = $realtime - last_clk_edge;
    end
  endtask

  task automatic bus_idle();
    hit_valid = 1'b0;
    offered_first = 1'b0;
  endtask

  task automatic offer_item(input logic [135:0] item, input bit first);
    hit_data = item[127:0];
    hit_last = item[128];
    hit_config = item[129];
    offered_first = first;
    hit_valid = 1'b1;
  endtask

  // Offer one item and wait until it is taken
  task automatic send_item(input logic [135:0] item, input bit first, input bit use_idle);
    int taken_before;
    int waited;
    if (use_idle && item[135:130] != 0) begin
      bus_idle();
      for (int i = 0; i < int'(item[135:130]); i++) begin
        clock_step();
        if (traffic_abort)
          return;
      end
    end
    offer_item(item, first);
    taken_before = beats_taken;
    waited = 0;
    while (beats_taken == taken_before) begin
      clock_step();
      if (traffic_abort)
        return;
      waited++;
      if (waited > STALL_LIMIT)
        fail($sformatf("hit bus hangs: beat not taken for %0d cycles (hit_config %b)", waited, item[129]));
    end
  endtask

  task automatic send_range(input int first, input int last, input bit use_idle);
    for (int i = first; i <= last; i++) begin
      send_item(beat_mem[i], beat_first[i], use_idle);
      if (traffic_abort)
        break;
    end
    bus_idle();
  endtask

  function automatic logic [135:0] config_item(input logic [3:0] target, input logic [15:0] address,
                                               input logic [63:0] word);
    return {6'd0, 1'b1, 1'b0, 44'd0, target, address, word};
  endfunction

  task automatic set_tables_valid(input bit value);
    send_item(config_item(4'd0, 16'd2, {63'd0, value}), 1'b0, 1'b0);
    bus_idle();
    model_tables_valid = value;
  endtask

  // Load every table word from the basic case and set tables_valid
  task automatic load_tables();
    note("loading the calibration and grid tables");
    send_range(0, table_load_end - 1, 1'b0);
    model_tables_valid = 1'b1;
  endtask

  function automatic logic [63:0] with_tag(input logic [63:0] word, input int tag);
    return {tag[7:0], word[55:0]};
  endfunction

  // Book one event of the basic case, then send it
  task automatic book_event(input int index);
    if (model_tables_valid)
      expected_queue.push_back(with_tag(result_mem[index], next_tag));
    else
      expected_drops++;
    next_tag++;
  endtask

  task automatic send_event_beats(input int index, input int first_beat, input int last_beat);
    int start;
    start = event_first_beats[index];
    for (int i = first_beat; i <= last_beat; i++) begin
      send_item(beat_mem[start + i], i == 0, 1'b0);
      if (traffic_abort)
        return;
    end
  endtask

  task automatic send_event(input int index);
    book_event(index);
    send_event_beats(index, 0, EVENT_BEATS - 1);
    bus_idle();
  endtask

  task automatic background_event(input int index);
    send_event(index);
    background_busy = 1'b0;
  endtask

  task automatic start_background_event(input int index);
    background_busy = 1'b1;
    fork
      background_event(index);
    join_none
  endtask

  // Send basic events one after the other until stopped
  task automatic traffic_loop(input int first_index);
    int index;
    index = first_index;
    traffic_running = 1'b1;
    while (!traffic_stop && !traffic_abort) begin
      book_event(index);
      send_event_beats(index, 0, EVENT_BEATS - 1);
      index = (index + 1) % result_count;
    end
    bus_idle();
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(input int first_index);
    traffic_stop = 1'b0;
    traffic_abort = 1'b0;
    fork
      traffic_loop(first_index);
    join_none
    wait (traffic_running);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (!traffic_running);
    traffic_stop = 1'b0;
  endtask

  task automatic wait_results(input string where);
    longint start;
    start = cycle;
    while (expected_queue.size() != 0) begin
      clock_step();
      if (cycle - (last_result_cycle > start ? last_result_cycle : start) > STALL_LIMIT)
        fail($sformatf("%s: %0d results missing after %0d cycles without one", where,
                       expected_queue.size(), STALL_LIMIT));
    end
  endtask

  // Reset sequences

  task automatic core_reset_bookkeeping();
    expected_queue.delete();
    next_tag = 0;
    expected_drops = 0;
    model_tables_valid = 1'b0;
    model_bist_done = 1'b0;
    model_fail_flags = '0;
  endtask

  // The monitor keeps comparing results up to the third edge of rst_n and
  // then drops the bookkeeping
  task automatic assert_core_reset();
    avoid_clk_edge();
    if (traffic_running || expected_queue.size() != 0)
      note($sformatf("rst_n asserted with %0d results outstanding after %0d beats", expected_queue.size(), beats_taken));
    rst_n = 1'b0;
    traffic_abort = traffic_running;
  endtask

  // Release rst_n and offer the first beat of event 0 in the same instant
  task automatic release_core_reset_with_beat();
    int taken_before;
    int waited;
    avoid_clk_edge();
    wait (!traffic_running);
    traffic_abort = 1'b0;
    book_event(0);
    rst_n = 1'b1;
    offer_item(beat_mem[event_first_beats[0]], 1'b1);
    taken_before = beats_taken;
    waited = 0;
    while (beats_taken == taken_before) begin
      clock_step();
      waited++;
      if (waited > RELEASE_LIMIT)
        fail($sformatf("first beat after rst_n release not taken within %0d cycles", RELEASE_LIMIT));
    end
    if (accept_release_edges != 5)
      fail($sformatf("first beat offered at rst_n release taken at edge %0d of the release, not at the fifth",
                     accept_release_edges));
    note($sformatf("first beat after rst_n release taken at edge %0d", accept_release_edges));
    send_event_beats(0, 1, EVENT_BEATS - 1);
    bus_idle();
  endtask

  // Release trst_n in the low half of a tck period with tms 0, so the TAP
  // must leave Test-Logic-Reset on the very next rising edge
  task automatic release_tap_reset();
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    current_ir = IR_IDCODE;
  endtask

  // Assert trst_n in the low half of a tck period for a whole number of periods
  task automatic pulse_tap_reset(input real length);
    @(negedge tck);
    #(1.0 + random_below(40));
    tms = 1'b1;
    trst_n = 1'b0;
    #(length);
    release_tap_reset();
  endtask

  task automatic power_on();
    note($sformatf("power-on reset, clk %0.3f ns, tck phase %0.1f ns", clk_period_ns, tck_phase_ns));
    bus_idle();
    #(1.0);
    avoid_clk_edge();
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (3)
      @(posedge clk);
    #(DRIVE_SKEW_NS);
    checks_armed = 1'b1;
    #(5.0 * TCK_PERIOD_NS);
    @(negedge tck);
    #(1.0);
    release_tap_reset();
    repeat (2)
      @(posedge clk);
    avoid_clk_edge();
    rst_n = 1'b1;
    repeat (RELEASE_LIMIT)
      clock_step();
    if (hit_ready !== 1'b1)
      fail($sformatf("hit_ready not 1 within %0d cycles of the power-on reset", RELEASE_LIMIT));
  endtask

  // TAP access

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    if (!tap_abort) begin
      tms = tms_value;
      tdi = tdi_value;
    end
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    captured = '0;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    current_ir = code;
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  // Scan a data register, raising tap_marker at Select-DR and at Update-DR
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_marker = 1'b1;
    tap_clock(1'b0, 1'b0, bit_out);
    tap_marker = 1'b0;
    tap_clock(1'b0, 1'b0, bit_out);
    last_capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      if (tap_abort)
        return;
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    if (tap_abort)
      return;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_marker = 1'b1;
    tap_clock(1'b0, 1'b0, bit_out);
    tap_marker = 1'b0;
  endtask

  function automatic logic [63:0] random_bits();
    return {next_random(), next_random()};
  endfunction

  task automatic check_idcode(input string where);
    logic [63:0] data_out;
    shift_dr(32, random_bits(), data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %08h, expected %08h", where, data_out[31:0], IDCODE_VALUE));
    note($sformatf("%s: IDCODE %08h", where, data_out[31:0]));
  endtask

  task automatic check_bypass(input string where, input int length);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = random_bits();
    shift_dr(length, data_in, data_out);
    if (data_out[0] !== 1'b0)
      fail($sformatf("%s: bypass captured %b, expected 0", where, data_out[0]));
    for (int i = 1; i < length; i++)
      if (data_out[i] !== data_in[i - 1])
        fail($sformatf("%s: bypass bit %0d is %b, expected %b", where, i, data_out[i], data_in[i - 1]));
  endtask

  task automatic check_instruction_bypass(input logic [3:0] code, input string name);
    load_ir(code);
    check_bypass(name, 24);
    note($sformatf("%s (%b) selects the one-bit bypass", name, code));
  endtask

  // Check a data register length by the delay of a marker pattern
  task automatic check_register_length(input logic [3:0] code, input int length, input string name);
    logic [63:0] data_in;
    logic [63:0] data_out;
    load_ir(code);
    data_in = random_bits();
    data_in[length + 15] = 1'b0;
    shift_dr(length + 16, data_in, data_out);
    for (int i = 0; i < 16; i++)
      if (data_out[length + i] !== data_in[i])
        fail($sformatf("%s data register is not %0d bits long", name, length));
    note($sformatf("%s data register is %0d bits", name, length));
  endtask

  task automatic read_status(output logic [33:0] status);
    logic [63:0] data_out;
    if (current_ir != IR_BIST_STATUS)
      load_ir(IR_BIST_STATUS);
    shift_dr(34, '0, data_out);
    status = data_out[33:0];
  endtask

  task automatic request_bist();
    logic [63:0] data_out;
    if (current_ir != IR_BIST_START)
      load_ir(IR_BIST_START);
    shift_dr(1, 64'd1, data_out);
    note("BIST requested");
  endtask

  function automatic string status_text(input logic [33:0] status);
    return $sformatf("drops %0d, in reset %b, tables_valid %b, running %b, done %b, fail flags %04h",
                     status[33:18], status[17], status[16], status[15], status[14], status[13:0]);
  endfunction

  function automatic logic [33:0] expected_status();
    int drops;
    drops = expected_drops > 16'hFFFF ? 16'hFFFF : expected_drops;
    return {drops[15:0], 1'b0, model_tables_valid, 1'b0, model_bist_done, model_fail_flags};
  endfunction

  // Read the status once it has settled and compare it with the bench's state
  task automatic check_status(input string where);
    logic [33:0] status;
    logic [33:0] expected;
    #(STATUS_AGE_NS);
    read_status(status);
    expected = expected_status();
    if (status !== expected)
      fail($sformatf("%s: status %s, expected %s", where, status_text(status), status_text(expected)));
    note($sformatf("%s: status %s", where, status_text(status)));
  endtask

  // Case runs

  task automatic run_case(input string name, input int mode);
    load_case(name);
    power_on();
    ready_mode = mode;
    for (int i = 0; i < result_count; i++)
      expected_queue.push_back(result_mem[i]);
    expected_drops = case_drops;
    note($sformatf("sending %0d beats", beat_count));
    progress_stop = 1'b0;
    fork
      report_progress();
    join_none
    send_range(0, beat_count - 1, 1'b1);
    note($sformatf("all %0d beats taken", beat_count));
    wait_results("end of case");
    progress_stop = 1'b1;
    note($sformatf("all %0d results match", results_taken));
    model_tables_valid = predicted_tables_valid;
    if (!case_parse_agrees)
      note("note: tables_valid at the end is taken from the bench's own framing");
    check_status("end of case");
  endtask

  task automatic report_progress();
    int reported;
    reported = 0;
    while (!progress_stop) begin
      clock_step();
      if (results_taken >= reported + 4) begin
        reported = results_taken;
        note($sformatf("%0d of %0d results taken, %0d beats taken", results_taken, result_count, beats_taken));
      end
    end
  endtask

  task automatic run_workload();
    int count;
    longint span;
    int per_event;
    int longest;
    real start_ns;
    real end_ns;
    run_case("workload", READY_ALWAYS);
    count = result_cycles.size();
    if (count < 6)
      fail($sformatf("workload gives %0d results, at least 6 are needed for a steady state", count));

    // Measure between results after the pipeline has filled
    span = result_cycles[count - 1] - result_cycles[2];
    per_event = int'((span + count - 4) / (count - 3));
    longest = 0;
    for (int i = 3; i < count; i++)
      if (result_cycles[i] - result_cycles[i - 1] > longest)
        longest = int'(result_cycles[i] - result_cycles[i - 1]);
    note($sformatf("steady state: %0d cycles per event between results, longest gap %0d", per_event, longest));
    if (first_beat_cycles.size() >= 6)
      note($sformatf("steady state: %0d cycles per event between first beats",
                     int'((first_beat_cycles[first_beat_cycles.size() - 1] - first_beat_cycles[3]) /
                          (first_beat_cycles.size() - 4))));
    start_ns = (result_cycles[2] - 1) * clk_period_ns;
    end_ns = (result_cycles[count - 2] - 1) * clk_period_ns;
    $display("FIGURE cycles_per_event %0d", per_event);
    $display("FIGURE workload_steady_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_steady_end_ns %0d", int'(end_ns));
    if (per_event > EVENT_PERIOD_LIMIT)
      fail($sformatf("throughput %0d cycles per event, the limit is %0d", per_event, EVENT_PERIOD_LIMIT));
  endtask

  // Switch res_ready between random, stalled and alternating by result count
  task automatic backpressure_pattern();
    int quarter;
    int stalls_checked;
    quarter = result_count / 4;
    stalls_checked = 0;
    while (expected_queue.size() != 0 || results_taken == 0) begin
      if (results_taken < quarter) begin
        ready_mode = READY_RANDOM;
        clock_step();
      end else if (results_taken < 2 * quarter) begin
        int taken_before;
        int target;
        bit offered;
        ready_mode = READY_HOLD;
        wait_cycles(2500);
        taken_before = beats_taken;
        offered = 1'b1;
        for (int i = 0; i < 1500; i++) begin
          clock_step();
          if (!hit_valid)
            offered = 1'b0;
        end
        if (offered) begin
          if (beats_taken != taken_before)
            fail($sformatf("hit bus still took %0d beats after 2500 cycles of res_ready 0",
                           beats_taken - taken_before));
          stalls_checked++;
        end
        target = results_taken + 1;
        ready_mode = READY_ALWAYS;
        while (results_taken < target)
          clock_step();
      end else if (results_taken < 3 * quarter) begin
        ready_mode = READY_ALTERNATE;
        clock_step();
      end else begin
        ready_mode = READY_RANDOM;
        clock_step();
      end
      if (cycle - last_result_cycle > STALL_LIMIT && results_taken > 0)
        break;
    end
    ready_mode = READY_ALWAYS;
    note($sformatf("hit bus seen stopped in %0d long res_ready stalls", stalls_checked));
    if (stalls_checked == 0)
      fail("no long res_ready stall found the hit bus busy, so the stop was never checked");
  endtask

  task automatic run_backpressure();
    load_case("backpressure");
    power_on();
    for (int i = 0; i < result_count; i++)
      expected_queue.push_back(result_mem[i]);
    expected_drops = case_drops;
    if (result_count < 8)
      fail("backpressure needs at least 8 results");
    fork
      send_range(0, beat_count - 1, 1'b1);
      backpressure_pattern();
    join
    wait_results("end of case");
    note($sformatf("all %0d results taken once and in order under back-pressure", results_taken));
    model_tables_valid = predicted_tables_valid;
    check_status("end of case");
  endtask

  // Check the result period where only control or calibration beats separate events
  task automatic run_config();
    int pairs;
    int longest;
    run_case("config", READY_ALWAYS);
    if (!case_parse_agrees)
      fail("the throughput check needs the bench's framing of the case to agree with its counts");
    pairs = 0;
    longest = 0;
    for (int i = 2; i < result_count; i++) begin
      int from;
      int to;
      int gap;
      from = result_first_beat[i - 2];
      to = result_first_beat[i];
      if (grid_writes_before[to] == grid_writes_before[from] && idle_before[to + 1] == idle_before[from + 1]) begin
        gap = int'(result_cycles[i] - result_cycles[i - 1]);
        pairs++;
        if (gap > longest)
          longest = gap;
        if (gap > EVENT_PERIOD_LIMIT)
          fail($sformatf("results %0d and %0d are %0d cycles apart with configuration beats between events",
                         i - 1, i, gap));
      end
    end
    if (pairs == 0)
      fail("config case has no back-to-back events without grid writes to measure throughput on");
    note($sformatf("throughput with configuration traffic: at most %0d cycles per event over %0d results",
                   longest, pairs));
  endtask

  // TAP and memory BIST

  // Poll the status until a run is done, giving the last capture that saw it running
  task automatic wait_bist_done(input string where, input bit pulse_trst, output realtime last_running);
    logic [33:0] status;
    bit running_seen;
    bit trst_done;
    longint start;
    running_seen = 1'b0;
    trst_done = 1'b0;
    last_running = 0;
    start = cycle;
    forever begin
      read_status(status);
      if (status[17])
        fail($sformatf("%s: core in reset during BIST", where));
      if (status[15]) begin
        if (!running_seen)
          note($sformatf("%s: BIST running", where));
        running_seen = 1'b1;
        last_running = last_capture_time;
        if (status[14])
          fail($sformatf("%s: running and done both set", where));
        if (pulse_trst && !trst_done) begin
          note($sformatf("%s: trst_n pulse while BIST runs", where));
          pulse_tap_reset(2.0 * TCK_PERIOD_NS);
          check_idcode("first access after trst_n");
          request_bist();
          trst_done = 1'b1;
        end
      end else if (running_seen && status[14]) begin
        if (status[13:0] != expected_fail_flags)
          fail($sformatf("%s: BIST fail flags %04h, expected %04h", where, status[13:0], expected_fail_flags));
        if (status[16])
          fail($sformatf("%s: tables_valid still set after BIST", where));
        note($sformatf("%s: BIST done, %s", where, status_text(status)));
        break;
      end
      if (cycle - start > BIST_LIMIT)
        fail($sformatf("%s: BIST not done after %0d cycles (%s)", where, BIST_LIMIT, status_text(status)));
    end
    model_bist_done = 1'b1;
    model_tables_valid = 1'b0;
    model_fail_flags = expected_fail_flags;
  endtask

  task automatic check_no_beat_before(input realtime limit, input string where);
    if (watch_seen && watch_first_accept < limit)
      fail($sformatf("%s: a beat was taken at %0.3f us while BIST ran", where, watch_first_accept / 1000.0));
    watch_armed = 1'b0;
    watch_seen = 1'b0;
  endtask

  // A pending request may already show running with done cleared, or
  // still the previous run's flags, but never a changed table state
  task automatic check_pending(input string where);
    logic [33:0] status;
    read_status(status);
    if (status[15] == status[14] || status[13:0] != 0 || !status[16] || status[17])
      fail($sformatf("BIST request pending with %s: status %s", where, status_text(status)));
    note($sformatf("BIST request pending with %s: %s", where, status_text(status)));
  endtask

  task automatic check_not_restarted(input string where);
    logic [33:0] status;
    #(3000.0);
    read_status(status);
    if (status[15] || status[14] != model_bist_done)
      fail($sformatf("%s: BIST started again (%s)", where, status_text(status)));
  endtask

  // Run BIST with a stuck-at cell in each memory of a set, whose fail
  // flags must then name exactly that set
  task automatic run_faulty_bist(input logic [13:0] faulty_memories);
    realtime last_running;
    for (int index = 0; index < memory_faults::MEMORIES; index++)
      if (!memory_faults::present[index])
        fail($sformatf("no memory model with faults stands for %s", memory_faults::memory_name(index)));
    for (int index = 0; index < memory_faults::MEMORIES; index++) begin
      memory_faults::active[index] = faulty_memories[index];
      memory_faults::address[index] = random_below(index < 8 ? 1024 : 64);
      memory_faults::bit_index[index] = random_below(64);
      memory_faults::value[index] = random_below(2) == 1;
      if (faulty_memories[index])
        note($sformatf("stuck-at-%0d cell in %s, word %0d, bit %0d", memory_faults::value[index],
                       memory_faults::memory_name(index), memory_faults::address[index],
                       memory_faults::bit_index[index]));
    end
    expected_fail_flags = faulty_memories;
    request_bist();
    wait_bist_done($sformatf("BIST with faults %04h", faulty_memories), 1'b0, last_running);
    memory_faults::clear_all();
    expected_fail_flags = '0;
    check_status("after BIST with faults");
  endtask

  task automatic run_tap_bist();
    logic [3:0] captured;
    logic bit_out;
    logic [63:0] data_out;
    logic [33:0] status;
    realtime last_running;
    realtime request_time;
    logic [13:0] fault_set;

    load_case("basic");
    check_basic_layout();
    power_on();

    // Check IDCODE, IR capture and the bypass instructions
    check_idcode("after trst_n");
    shift_ir(IR_BYPASS, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    note($sformatf("IR captures %b", captured));
    check_bypass("BYPASS", 24);
    check_instruction_bypass(IR_EXTEST, "EXTEST");
    check_instruction_bypass(IR_SAMPLE, "SAMPLE/PRELOAD");
    check_instruction_bypass(4'b0110, "unused code");
    check_instruction_bypass(4'b1110, "unused code");
    load_ir(IR_IDCODE);
    check_idcode("IDCODE instruction");

    // Reset the TAP by five tms ones from Shift-DR
    load_ir(IR_BYPASS);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b1, bit_out);
    repeat (5)
      tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    current_ir = IR_IDCODE;
    check_idcode("after five tms ones");

    // Check the user data registers
    check_register_length(IR_BIST_START, 1, "BIST_START");
    check_register_length(IR_BIST_STATUS, 34, "BIST_STATUS");
    check_status("after power-on");

    // Load the tables and run the basic events
    load_tables();
    for (int i = 0; i < result_count; i++)
      send_event(i);
    wait_results("basic events");
    check_status("after basic events");

    // Run BIST from idle with a beat waiting
    request_time = $realtime;
    request_bist();
    model_tables_valid = 1'b0;
    #(2000.0);
    watch_seen = 1'b0;
    watch_armed = 1'b1;
    start_background_event(0);
    wait_bist_done("BIST from idle", 1'b1, last_running);
    check_no_beat_before(last_running - STATUS_AGE_NS, "BIST from idle");
    check_not_restarted("after BIST from idle and a second request");
    wait (!background_busy);
    wait_cycles(10);

    // Check that events are dropped until the tables are loaded again
    send_event(1);
    check_status("event after BIST");
    load_tables();
    for (int i = 0; i < result_count; i++)
      send_event(i);
    wait_results("events after reload");
    check_status("after reload");

    // Request BIST in mid-traffic with results held back
    note("BIST requested in mid-traffic");
    ready_mode = READY_HOLD;
    send_event(0);
    send_event(1);
    book_event(2);
    send_event_beats(2, 0, 31);
    bus_idle();
    request_bist();
    request_bist();
    #(3000.0);
    check_pending("event half taken");
    send_event_beats(2, 32, EVENT_BEATS - 1);
    bus_idle();
    note("event in progress completed after the request");
    watch_seen = 1'b0;
    watch_armed = 1'b1;
    model_tables_valid = 1'b0;
    start_background_event(3);
    #(3000.0);
    check_pending("results not taken");
    if (watch_seen)
      fail("a beat was taken after a BIST request and the event in progress");
    ready_mode = READY_RANDOM;
    wait_bist_done("BIST in mid-traffic", 1'b0, last_running);
    check_no_beat_before(last_running - STATUS_AGE_NS, "BIST in mid-traffic");
    ready_mode = READY_ALWAYS;
    wait_results("events accepted before BIST");
    check_not_restarted("after BIST in mid-traffic and a request while pending");
    wait (!background_busy);
    wait_cycles(10);
    check_status("after BIST in mid-traffic");

    // Assert rst_n during a BIST run
    request_time = $realtime;
    request_bist();
    forever begin
      read_status(status);
      if (status[15])
        break;
      if (status[14] || $realtime - request_time > 100000.0)
        fail($sformatf("BIST not seen running before the reset (%s)", status_text(status)));
    end
    note("rst_n during BIST");
    assert_core_reset();
    #(4.0 * TCK_PERIOD_NS);
    release_core_reset_with_beat();
    for (int i = 0; i < 3; i++) begin
      read_status(status);
      if (status !== STATUS_IN_RESET && status !== 34'd0 && status !== {16'd1, 18'd0})
        fail($sformatf("status after rst_n during BIST: %s", status_text(status)));
    end
    #(20000.0);
    check_status("rst_n during BIST, no restart");

    // Inject faults into one half of the memories and then into the other
    fault_set = 14'(next_random());
    if (fault_set == 0 || fault_set == 14'h3FFF)
      fault_set = 14'h2AAA;
    run_faulty_bist(fault_set);
    run_faulty_bist(~fault_set);

    // Reload and finish with the basic events
    load_tables();
    for (int i = 0; i < result_count; i++)
      send_event(i);
    wait_results("events after reset");
    check_status("end of run");
  endtask

  // Reset run

  task automatic reload_and_run(input string where);
    load_tables();
    for (int i = 0; i < result_count; i++)
      send_event(i);
    wait_results(where);
    check_status(where);
  endtask

  task automatic run_resets();
    logic [63:0] data_in;
    logic [63:0] data_out;
    logic [33:0] status;
    logic [33:0] before_reset;
    realtime last_running;
    realtime reset_time;
    real sweep_base;
    int delay;

    load_case("basic");
    check_basic_layout();
    power_on();
    load_tables();
    send_event(0);
    send_event(1);
    wait_results("first events");

    // Assert rst_n alone in mid-traffic while a bypass scan runs
    load_ir(IR_BYPASS);
    ready_mode = READY_RANDOM;
    start_traffic(2);
    delay = 100 + random_below(1400);
    note($sformatf("rst_n alone after %0d cycles of traffic", delay));
    wait_cycles(delay);
    data_in = random_bits();
    fork
      shift_dr(64, data_in, data_out);
      begin
        #(500.0 + random_below(2000));
        assert_core_reset();
        #(4.0 * TCK_PERIOD_NS);
        release_core_reset_with_beat();
      end
    join
    if (data_out[0] !== 1'b0 || data_out[63:1] !== data_in[62:0])
      fail("bypass scan disturbed by rst_n: the TAP or its instruction was reset");
    note("TAP kept its instruction and scan through rst_n");
    ready_mode = READY_ALWAYS;
    check_status("after rst_n alone");
    reload_and_run("events after rst_n alone");

    // Assert trst_n alone in mid-traffic during a status scan
    ready_mode = READY_RANDOM;
    start_traffic(0);
    delay = 100 + random_below(1400);
    note($sformatf("trst_n alone after %0d cycles of traffic", delay));
    wait_cycles(delay);
    load_ir(IR_BIST_STATUS);
    fork
      shift_dr(34, '0, data_out);
      begin
        #(300.0 + random_below(2500));
        tap_abort = 1'b1;
        pulse_tap_reset(2.0 * TCK_PERIOD_NS);
      end
    join
    tap_abort = 1'b0;
    check_idcode("first access after trst_n alone");
    stop_traffic();
    ready_mode = READY_ALWAYS;
    wait_results("traffic through trst_n");
    note("no result lost or added through trst_n");
    check_status("after trst_n alone");

    // Assert both resets together in mid-traffic
    ready_mode = READY_RANDOM;
    start_traffic(1);
    delay = 100 + random_below(1400);
    note($sformatf("rst_n and trst_n together after %0d cycles of traffic", delay));
    wait_cycles(delay);
    load_ir(IR_BYPASS);
    fork
      shift_dr(64, random_bits(), data_out);
      begin
        #(300.0 + random_below(2500));
        tap_abort = 1'b1;
        @(negedge tck);
        #(1.0 + random_below(40));
        assert_core_reset();
        tms = 1'b1;
        trst_n = 1'b0;
        #(4.0 * TCK_PERIOD_NS);
        fork
          release_tap_reset();
          release_core_reset_with_beat();
        join
      end
    join
    tap_abort = 1'b0;
    check_idcode("first access after both resets");
    ready_mode = READY_ALWAYS;
    check_status("after both resets");
    reload_and_run("events after both resets");

    // Sweep rst_n across a status transfer
    note("rst_n swept across a status capture");
    for (int step = 0; step < 11; step++) begin
      #(random_below(1000));
      set_tables_valid(1'b0);
      send_event(2);
      set_tables_valid(1'b1);
      #(STATUS_AGE_NS);
      read_status(before_reset);
      if (before_reset !== expected_status())
        fail($sformatf("status before sweep step %0d: %s", step, status_text(before_reset)));
      fork
        shift_dr(34, '0, data_out);
        begin
          wait (tap_marker);
          #(TCK_PERIOD_NS + step * clk_period_ns + 0.5);
          assert_core_reset();
          reset_time = $realtime;
          #(4.0 * TCK_PERIOD_NS);
          avoid_clk_edge();
          rst_n = 1'b1;
        end
      join
      if (data_out[33:0] !== before_reset && data_out[33:0] !== STATUS_IN_RESET)
        fail($sformatf("sweep step %0d: torn status captured (%s)", step, status_text(data_out[33:0])));
      note($sformatf("status sweep step %0d: rst_n %0.1f ns before capture, %s word captured", step,
                     last_capture_time - reset_time, data_out[33:0] === before_reset ? "old" : "in-reset"));
      read_status(status);
      if (status !== STATUS_IN_RESET && status !== 34'd0)
        fail($sformatf("sweep step %0d: status after release %s", step, status_text(status)));
      check_status($sformatf("after status sweep step %0d", step));
    end

    // Sweep rst_n across a BIST start request
    // Each seed takes the next tck period of the request handshake, so
    // seeds 1 to 3 together cover its first three periods.
    sweep_base = ((seed - 1) % 4) * TCK_PERIOD_NS;
    note($sformatf("rst_n swept across a BIST start request, from %0.0f ns after Update-DR", sweep_base));
    for (int step = -1; step < 11; step++) begin
      load_ir(IR_BIST_START);
      fork
        shift_dr(1, 64'd1, data_out);
        begin
          wait (tap_marker);
          wait (!tap_marker);
          wait (tap_marker);
          #(TCK_PERIOD_NS / 2.0 + sweep_base + step * clk_period_ns + 0.5);
          assert_core_reset();
          #(4.0 * TCK_PERIOD_NS);
          avoid_clk_edge();
          rst_n = 1'b1;
        end
      join
      wait_cycles(4);
      check_not_restarted($sformatf("BIST sweep step %0d", step));
      check_status($sformatf("BIST sweep step %0d", step));
    end

    // Check that a normal request still runs
    request_bist();
    wait_bist_done("BIST after the sweeps", 1'b0, last_running);
    check_status("after BIST");
    reload_and_run("end of run");
  endtask

  // Realignment pass runs

  // Rewrite the last grid word of the table load, which changes nothing
  function automatic logic [135:0] grid_rewrite();
    logic [135:0] item;
    item = beat_mem[table_load_end - 2];
    item[135:130] = '0;
    return item;
  endfunction

  // Send one event into an idle block and offer grid rewrites right after it. The
  // block may hold the first rewrites inside, but a later one waits on the bus until
  // they are written, after the event has left its passes and its realignment pass.
  // The distance from the last beat to that rewrite therefore places the realignment pass.
  task automatic measure_realign(input int index, output int span);
    longint last_beat;
    send_event(index);
    last_beat = last_beat_cycle;
    for (int i = 0; i < 4; i++)
      send_item(grid_rewrite(), 1'b0, 1'b0);
    bus_idle();
    span = int'(last_beat_cycle - last_beat);
    if (span < 2 * EVENT_BEATS)
      fail($sformatf("event %0d: four grid rewrites taken within %0d cycles of its last beat", index, span));
    wait_results("realignment window");
    if (index == 0)
      note($sformatf("event 0: last grid rewrite taken %0d cycles and result %0d cycles after its last beat",
                     span, last_result_cycle - last_beat));
  endtask

  task automatic measure_all_realign(output int spans [$]);
    int span;
    int shortest;
    int longest;
    spans.delete();
    shortest = 1000000;
    longest = 0;
    if (beat_mem[table_load_end - 2][129] !== 1'b1 || beat_mem[table_load_end - 2][83:80] != 4'd2)
      fail($sformatf("case %s does not end its table load with a grid word", case_name));
    for (int i = 0; i < result_count; i++) begin
      measure_realign(i, span);
      spans.push_back(span);
      if (span < shortest)
        shortest = span;
      if (span > longest)
        longest = span;
    end
    note($sformatf("last grid rewrite taken %0d to %0d cycles after the last beat of the %0d events",
                   shortest, longest, result_count));
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      clock_step();
  endtask

  // Offer an event with hit-bus stalls of up to three cycles before some beats
  task automatic send_stalled_event(input int index);
    int start;
    book_event(index);
    start = event_first_beats[index];
    for (int i = 0; i < EVENT_BEATS; i++) begin
      if (random_below(3) == 0) begin
        bus_idle();
        wait_cycles(1 + random_below(3));
      end
      send_item(beat_mem[start + i], i == 0, 1'b0);
    end
    bus_idle();
  endtask

  // Apply hit-bus stalls, configuration beats and held results in every cycle
  // around each event's realignment pass
  task automatic run_realign_traffic();
    int spans [$];
    int step;
    int index;
    int next;
    longint last_beat;
    logic [135:0] item;
    load_case("realign");
    check_basic_layout();
    power_on();
    load_tables();
    measure_all_realign(spans);
    step = 0;
    for (int offset = -REALIGN_BEFORE; offset <= REALIGN_AFTER; offset++) begin
      index = step % result_count;
      next = (index + 1) % result_count;
      ready_mode = READY_HOLD;
      send_event(index);
      last_beat = last_beat_cycle;
      wait_until_cycle(last_beat + (spans[index] + offset > 1 ? spans[index] + offset : 1));
      case (step % 4)
        0: ;
        1: send_item(config_item(4'd0, 16'd1, 64'd8), 1'b0, 1'b0);
        2: begin
          item = beat_mem[index % 128];
          item[135:130] = '0;
          send_item(item, 1'b0, 1'b0);
        end
        default: send_item(grid_rewrite(), 1'b0, 1'b0);
      endcase
      ready_mode = step % 2 == 0 ? READY_ALTERNATE : READY_RANDOM;
      send_stalled_event(next);
      ready_mode = READY_ALWAYS;
      wait_results($sformatf("traffic %0d cycles from the grid rewrite", offset));
      step++;
      if (step % 16 == 0)
        note($sformatf("%0d of %0d offsets done, %0d results taken", step,
                       REALIGN_BEFORE + REALIGN_AFTER + 1, results_taken));
    end
    check_status("end of traffic sweep");
  endtask

  // Assert rst_n around the realignment pass, in every cycle near its start, in every
  // fourth cycle while the waveform accumulates, and in every cycle from the end of the
  // accumulation through the sums and their hand-off to the divider. Then load the
  // tables and check the next event's whole result word.
  task automatic run_realign_reset();
    int spans [$];
    int step;
    int index;
    int clean;
    longint last_beat;
    load_case("realign");
    check_basic_layout();
    power_on();
    load_tables();
    measure_all_realign(spans);
    step = 0;
    for (int offset = -RESET_BEFORE; offset <= RESET_AFTER;
         offset += (offset < -RESET_DENSE_END || offset >= -RESET_SUM_START) ? 1 : 4) begin
      index = (5 * step) % result_count;
      clean = (index + 1) % result_count;
      send_event(index);
      last_beat = last_beat_cycle;
      wait_until_cycle(last_beat + spans[index] + offset);
      note($sformatf("rst_n during event %0d, %0d cycles from its last grid rewrite", index, offset));
      assert_core_reset();
      #(4.0 * TCK_PERIOD_NS);
      release_core_reset_with_beat();
      load_tables();
      send_event(clean);
      wait_results($sformatf("event after rst_n %0d cycles from the grid rewrite", offset));
      step++;
      if (step % 8 == 0)
        check_status($sformatf("after %0d resets", step));
    end
    check_status("end of reset sweep");
  endtask

  // Table writes behind an event

  int           flip_write_beat [LANE_COUNT];
  int           restore_write_beat [LANE_COUNT];

  function automatic string write_unit(input logic [135:0] item);
    if (item[83:80] == 4'd1)
      return $sformatf("PMT %0d", item[70:64]);
    return $sformatf("lane %0d", item[76:74]);
  endfunction

  // Check that the case gives each group an event, a write to the target that
  // changes its result, the same event, a write that restores the word, and the
  // event once more
  task automatic check_write_layout(input logic [3:0] target, input int groups);
    int first;
    logic [135:0] flip;
    logic [135:0] restore;
    if (!case_parse_agrees || result_count != 3 * groups || event_first_beats.size() != result_count ||
        case_drops != 0)
      fail($sformatf("case %s is not a table load followed by three events a group", case_name));
    table_load_end = event_first_beats[0];
    for (int i = 0; i < table_load_end; i++)
      if (!beat_mem[i][129])
        fail($sformatf("case %s has an event beat inside its table load", case_name));
    if (beat_mem[table_load_end - 1][83:64] != 20'h0_0002 || !beat_mem[table_load_end - 1][0])
      fail($sformatf("case %s does not end its table load by setting tables_valid", case_name));
    for (int group = 0; group < groups; group++) begin
      first = event_first_beats[3 * group];
      flip_write_beat[group] = first + EVENT_BEATS;
      restore_write_beat[group] = first + 2 * EVENT_BEATS + 1;
      if (event_first_beats[3 * group + 1] != flip_write_beat[group] + 1 ||
          event_first_beats[3 * group + 2] != restore_write_beat[group] + 1)
        fail($sformatf("case %s group %0d: its events are not one write apart", case_name, group));
      flip = beat_mem[flip_write_beat[group]];
      restore = beat_mem[restore_write_beat[group]];
      if (!flip[129] || flip[83:80] != target || !restore[129] || restore[83:80] != target ||
          flip[79:64] != restore[79:64] || flip[63:0] == restore[63:0])
        fail($sformatf("case %s group %0d: no write and restore of one word between its events",
                       case_name, group));
      for (int beat = 0; beat < EVENT_BEATS; beat++)
        if (beat_mem[first + beat][128:0] !== beat_mem[event_first_beats[3 * group + 1] + beat][128:0] ||
            beat_mem[first + beat][128:0] !== beat_mem[event_first_beats[3 * group + 2] + beat][128:0])
          fail($sformatf("case %s group %0d: the three events differ in beat %0d", case_name, group, beat));
      if (result_mem[3 * group][55:0] !== result_mem[3 * group + 2][55:0] ||
          result_mem[3 * group][55:0] === result_mem[3 * group + 1][55:0])
        fail($sformatf("case %s %s: the write does not change the result, or the restore does not undo it",
                       case_name, write_unit(flip)));
    end
  endtask

  function automatic logic [135:0] without_idle(input logic [135:0] item);
    return {6'd0, item[129:0]};
  endfunction

  // Offer a write on the edge after the last beat of the event before, then a
  // second write or the next event's first beat, then the rest of the next event.
  // Both must be taken on consecutive edges, and hit_ready must fall behind them,
  // so the beat after them is the first one that waited on the bus.
  task automatic send_behind_event(input logic [135:0] first_write, input logic [135:0] second_write,
                                   input bit two_writes, input int next_index, output int held_cycles);
    longint last_beat;
    int start;
    int resume;
    last_beat = last_beat_cycle;
    start = event_first_beats[next_index];
    book_event(next_index);

    // Check that both kept beats are taken at once
    send_item(first_write, 1'b0, 1'b0);
    if (last_beat_cycle != last_beat + 1)
      fail($sformatf("write taken %0d cycles after the last beat of the event before",
                     last_beat_cycle - last_beat));
    if (two_writes)
      send_item(second_write, 1'b0, 1'b0);
    else
      send_item(beat_mem[start], 1'b1, 1'b0);
    if (last_beat_cycle != last_beat + 2)
      fail($sformatf("the beat after a waiting write taken %0d cycles after the write, not on the next edge",
                     last_beat_cycle - last_beat - 1));

    // Time the beat that waited behind them
    resume = two_writes ? 0 : 1;
    send_item(beat_mem[start + resume], resume == 0, 1'b0);
    held_cycles = int'(last_beat_cycle - last_beat);
    if (held_cycles < 3)
      fail($sformatf("a third beat taken %0d cycles after the last beat of the event before, with two beats held",
                     held_cycles));
    send_event_beats(next_index, resume + 1, EVENT_BEATS - 1);
    bus_idle();
  endtask

  // Offer one write a number of idle edges after the last beat of the event
  // before, and the next event's first beat on the edge after it
  task automatic send_after_gap(input logic [135:0] write, input int gap, input int next_index);
    longint last_beat;
    last_beat = last_beat_cycle;
    book_event(next_index);
    wait_cycles(gap);
    send_item(write, 1'b0, 1'b0);
    if (last_beat_cycle != last_beat + gap + 1)
      fail($sformatf("write offered %0d idle edges after an event taken %0d cycles after it",
                     gap, last_beat_cycle - last_beat));
    send_event_beats(next_index, 0, EVENT_BEATS - 1);
    bus_idle();
  endtask

  // In each group, write and restore the word that decides an event right
  // behind that event, two writes at a time and one write with the next event
  // behind it. Every event must read the table as the bus order leaves it.
  // Grid writes wait for the passes of the event before. Calibration writes
  // wait only for its calibration, so they are also offered one to eight idle
  // edges after the last beat, across the end of that calibration.
  task automatic run_write_passes(input string name, input logic [3:0] target, input int groups);
    logic [135:0] flip;
    logic [135:0] restore;
    int original;
    int flipped;
    int held_cycles;
    int shortest [2];
    int longest [2];
    int gaps;
    load_case(name);
    check_write_layout(target, groups);
    power_on();
    load_tables();
    gaps = target == 4'd1 ? 8 : 0;
    for (int kind = 0; kind < 2; kind++) begin
      shortest[kind] = 1000000;
      longest[kind] = 0;
    end
    for (int group = 0; group < groups; group++) begin
      flip = without_idle(beat_mem[flip_write_beat[group]]);
      restore = without_idle(beat_mem[restore_write_beat[group]]);
      original = 3 * group;
      flipped = 3 * group + 1;
      send_event(original);
      for (int step = 0; step < 5; step++) begin
        case (step)
          0: send_behind_event(flip, restore, 1'b1, original, held_cycles);
          1: send_behind_event(restore, flip, 1'b1, flipped, held_cycles);
          2: send_behind_event(flip, restore, 1'b1, original, held_cycles);
          3: send_behind_event(flip, '0, 1'b0, flipped, held_cycles);
          default: send_behind_event(restore, '0, 1'b0, original, held_cycles);
        endcase

        // Check the wait against the target's rule
        if (target == 4'd2 && held_cycles < 2 * EVENT_BEATS)
          fail($sformatf("%s: a third beat taken %0d cycles after the last beat of the event in its passes",
                         write_unit(flip), held_cycles));
        if (target == 4'd1 && step < 3 && held_cycles > EVENT_BEATS)
          fail($sformatf("%s: two held calibration writes kept the next beat waiting %0d cycles",
                         write_unit(flip), held_cycles));
        if (held_cycles < shortest[step / 3])
          shortest[step / 3] = held_cycles;
        if (held_cycles > longest[step / 3])
          longest[step / 3] = held_cycles;
      end
      for (int gap = 1; gap <= gaps; gap++)
        send_after_gap(gap % 2 == 1 ? flip : restore, gap, gap % 2 == 1 ? flipped : original);
      wait_results(write_unit(flip));
      note($sformatf("%s: %0d events, 5 held write groups, %0d writes after a gap, %0d results taken",
                     write_unit(flip), 6 + gaps, gaps, results_taken));
    end
    note($sformatf("the beat after two held writes taken %0d to %0d cycles after the last beat of the event before",
                   shortest[0], longest[0]));
    note($sformatf("the beat after a held write and first beat taken %0d to %0d cycles after that last beat",
                   shortest[1], longest[1]));
    check_status("end of run");
  endtask

  // BIST requests against hit-bus traffic

  localparam int EVENT_FINISH_LIMIT = 3000;
  localparam int FIRST_BEAT_WAIT = 300;

  bit           sender_busy = 1'b0;
  longint       sent_cycles [$];

  // Offer events back to back from a given beat, keeping hit_valid at 1
  // between them, and record the cycle at which each beat is taken
  task automatic sender_events(input int index, input int count, input int first_beat);
    int start;
    for (int event_number = 0; event_number < count; event_number++) begin
      start = event_first_beats[(index + event_number) % result_count];
      for (int i = (event_number == 0 ? first_beat : 0); i < EVENT_BEATS; i++) begin
        send_item(beat_mem[start + i], i == 0, 1'b0);
        if (traffic_abort)
          break;
        sent_cycles.push_back(last_beat_cycle);
      end
      if (traffic_abort)
        break;
    end
    bus_idle();
    sender_busy = 1'b0;
  endtask

  task automatic start_sender(input int index, input int count, input int first_beat);
    sent_cycles.delete();
    sender_busy = 1'b1;
    fork
      sender_events(index, count, first_beat);
    join_none
  endtask

  // Require the event in progress to finish well inside the time of a BIST run
  task automatic wait_sender(input string where, input longint start, input int first_beat, input string since);
    int position;
    while (sender_busy) begin
      clock_step();
      if (cycle - start > EVENT_FINISH_LIMIT) begin
        position = first_beat + sent_cycles.size();
        fail($sformatf("%s: event %0d of the sequence stops at beat %0d, not taken %0d cycles after %s",
                       where, position / EVENT_BEATS + 1, position % EVENT_BEATS, EVENT_FINISH_LIMIT, since));
      end
    end
  endtask

  // Offer an event behind the one in progress, which must wait for the run
  task automatic offer_after_request(input int index);
    model_tables_valid = 1'b0;
    watch_seen = 1'b0;
    watch_armed = 1'b1;
    start_background_event(index);
  endtask

  task automatic finish_bist_run(input string where);
    realtime last_running;
    wait_bist_done(where, 1'b0, last_running);
    check_no_beat_before(last_running - STATUS_AGE_NS, where);
    wait (!background_busy && !sender_busy);
    wait_cycles(10);
    check_status($sformatf("%s, after the run", where));
  endtask

  // Check that a case holds a table load, a search write of six passes
  // without early stop, and then plain events
  task automatic check_six_pass_layout();
    logic [135:0] search;
    if (!case_parse_agrees || event_first_beats.size() != result_count || result_count < 4 || case_drops != 0)
      fail($sformatf("case %s is not a table load followed by well-formed events", case_name));
    table_load_end = event_first_beats[0];
    for (int i = 0; i < table_load_end; i++)
      if (!beat_mem[i][129])
        fail($sformatf("case %s has an event beat inside its table load", case_name));
    search = beat_mem[table_load_end - 1];
    if (search[83:64] != 20'h0_0000 || search[3:0] != 4'b0110)
      fail($sformatf("case %s does not end its table load with max_passes 6 and early_stop 0", case_name));
    if (beat_mem[table_load_end - 2][83:64] != 20'h0_0002 || !beat_mem[table_load_end - 2][0])
      fail($sformatf("case %s does not set tables_valid before its search write", case_name));
    if (beat_mem[table_load_end - 3][83:80] != 4'd2)
      fail($sformatf("case %s has no grid word before tables_valid", case_name));
    for (int i = 0; i < result_count; i++)
      if (result_mem[i][63:56] != i[7:0])
        fail($sformatf("case %s result %0d has tag %0d", case_name, i, result_mem[i][63:56]));
  endtask

  // Three six-pass events at full rate fill both event-store banks, and the
  // third one waits for a bank after two beats while the request arrives
  task automatic run_bist_full_rate();
    longint request_cycle;
    int third;
    load_case("workload");
    check_six_pass_layout();
    power_on();
    send_range(0, table_load_end - 1, 1'b0);
    model_tables_valid = 1'b1;
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 3; i++)
      book_event(i);
    start_sender(0, 3, 0);
    third = 2 * EVENT_BEATS;
    while (sent_cycles.size() < third + 2) begin
      clock_step();
      if (!sender_busy)
        fail("the three events ended before the third one waited");
    end
    clock_step();
    if (sent_cycles[third] != sent_cycles[third - 1] + 1 || sent_cycles[third + 1] != sent_cycles[third] + 1 ||
        sent_cycles.size() != third + 2)
      fail($sformatf("third event: beats 0 to 2 taken %0d, %0d and %0d cycles after the last beat of the second",
                     sent_cycles[third] - sent_cycles[third - 1], sent_cycles[third + 1] - sent_cycles[third - 1],
                     sent_cycles.size() > third + 2 ? sent_cycles[third + 2] - sent_cycles[third - 1] : -1));
    note("third event waits for a bank after beats 0 and 1");

    // Request the run while the third event waits
    request_bist();
    request_cycle = cycle;
    if (sent_cycles.size() != third + 2)
      fail("the third event went on before Update-DR, so the request did not meet it waiting");
    note($sformatf("BIST requested %0d cycles after beat 1 of the third event", request_cycle - sent_cycles[third + 1]));
    wait_sender("full-rate traffic", request_cycle, 0, "the BIST request");
    note($sformatf("third event completed %0d cycles after the request", last_beat_cycle - request_cycle));
    wait_results("three events before the run");
    offer_after_request(3);
    finish_bist_run("full-rate traffic");
  endtask

  // Offer a first beat at a sweep of times around the request's arrival in
  // the core. An event whose first beat is taken must finish before the run,
  // and one whose first beat waits is taken only after it and dropped.
  task automatic run_bist_first_beat();
    logic [63:0] data_out;
    longint update_cycle;
    longint offer_cycle;
    int index;
    int finished;
    int waited;
    load_case("basic");
    check_basic_layout();
    power_on();
    finished = 0;
    waited = 0;
    for (int offset = 5; offset <= 14; offset++) begin
      index = offset % result_count;
      load_tables();
      load_ir(IR_BIST_START);
      fork
        shift_dr(1, 64'd1, data_out);
        begin
          wait (tap_marker);
          wait (!tap_marker);
          wait (tap_marker);
          @(negedge tck);
          update_cycle = cycle;
          repeat (offset)
            @(posedge clk);
          #(DRIVE_SKEW_NS);
          offer_cycle = cycle;
          watch_seen = 1'b0;
          watch_armed = 1'b1;
          start_sender(index, 1, 0);
        end
      join
      while (sent_cycles.size() == 0 && cycle - offer_cycle < FIRST_BEAT_WAIT)
        clock_step();
      if (sent_cycles.size() != 0) begin
        note($sformatf("offset %0d: first beat taken %0d edges after Update-DR", offset,
                       sent_cycles[0] - update_cycle));
        watch_armed = 1'b0;
        watch_seen = 1'b0;
        expected_queue.push_back(with_tag(result_mem[index], next_tag));
        next_tag++;
        wait_sender($sformatf("offset %0d", offset), sent_cycles[0], 0, "its first beat");
        wait_results($sformatf("offset %0d, event before the run", offset));
        model_tables_valid = 1'b0;
        finish_bist_run($sformatf("offset %0d", offset));
        finished++;
      end else begin
        note($sformatf("offset %0d: first beat waits for the run", offset));
        expected_drops++;
        next_tag++;
        model_tables_valid = 1'b0;
        finish_bist_run($sformatf("offset %0d", offset));
        waited++;
      end
    end
    note($sformatf("%0d events finished before the run, %0d waited for it", finished, waited));
    if (finished == 0 || waited == 0)
      fail("the sweep did not cross the arrival of the request in the core");
  endtask

  // Hold a grid write and the next event's first beat behind an event in its
  // passes, then request the run
  task automatic run_bist_grid_first_beat();
    logic [135:0] flip;
    longint last_beat;
    longint request_cycle;
    load_case("gridwrite");
    check_write_layout(4'd2, LANE_COUNT);
    power_on();
    load_tables();
    load_ir(IR_BIST_START);
    flip = without_idle(beat_mem[flip_write_beat[0]]);
    send_event(0);
    last_beat = last_beat_cycle;
    book_event(1);
    send_item(flip, 1'b0, 1'b0);
    send_item(beat_mem[event_first_beats[1]], 1'b1, 1'b0);
    if (last_beat_cycle != last_beat + 2)
      fail($sformatf("grid write and first beat taken up to %0d cycles after the last beat, not on the next two edges",
                     last_beat_cycle - last_beat));
    start_sender(1, 1, 1);
    request_bist();
    request_cycle = cycle;
    if (sent_cycles.size() != 0 || request_cycle - last_beat >= 2 * EVENT_BEATS)
      fail($sformatf("beat 1 went on before Update-DR, %0d cycles after the held beats", request_cycle - last_beat));
    note($sformatf("BIST requested %0d cycles after the last beat, with a grid write and a first beat held",
                   request_cycle - last_beat));
    wait_sender("held first beat", request_cycle, 1, "the BIST request");
    wait_results("event with the written table");
    note("event behind the held grid write completed with the written table");
    offer_after_request(2);
    finish_bist_run("held first beat");
  endtask

  // Hold a grid write and a tables_valid write behind a six-pass event, then
  // request the run. Both must land before it, so the run leaves
  // tables_valid at 0.
  task automatic run_bist_held_writes();
    longint last_beat;
    longint request_cycle;
    load_case("workload");
    check_six_pass_layout();
    power_on();
    send_range(0, table_load_end - 1, 1'b0);
    model_tables_valid = 1'b1;
    load_ir(IR_BIST_START);
    send_event(0);
    last_beat = last_beat_cycle;
    send_item(without_idle(beat_mem[table_load_end - 3]), 1'b0, 1'b0);
    send_item(config_item(4'd0, 16'd2, 64'd1), 1'b0, 1'b0);
    bus_idle();
    if (last_beat_cycle != last_beat + 2)
      fail($sformatf("the two writes taken up to %0d cycles after the last beat, not on the next two edges",
                     last_beat_cycle - last_beat));
    request_bist();
    request_cycle = cycle;
    if (hit_ready !== 1'b0 || request_cycle - last_beat >= 6 * EVENT_BEATS)
      fail($sformatf("the writes may have left before Update-DR, %0d cycles after the last beat (hit_ready %b)",
                     request_cycle - last_beat, hit_ready));
    note($sformatf("BIST requested %0d cycles after the last beat, with two writes held", request_cycle - last_beat));
    wait_results("six-pass event");
    model_tables_valid = 1'b0;
    finish_bist_run("held writes");
    send_event(1);
    check_status("event after the run");
  endtask

  // Core reset against the ports

  // Assert rst_n at several points of a clk period with results waiting and
  // an event streaming in. Per step: res_ready set with rst_n, held through
  // the reset, or set after the second edge so that the result leaves at the
  // third. The monitors check when the ports move.
  task automatic run_reset_ports();
    real offsets [4];
    int kind;
    longint start;
    string ready_text [3];
    offsets = '{1.6, 3.0, 6.0, 8.5};
    ready_text = '{"res_ready 1", "res_ready held at 0", "res_ready set after the second edge"};
    load_case("basic");
    check_basic_layout();
    power_on();
    load_tables();
    for (int step = 0; step < 12; step++) begin
      kind = step % 3;

      // Fill both result slots and stream the next event
      ready_mode = READY_HOLD;
      send_event(step % result_count);
      send_event((step + 1) % result_count);
      wait_cycles(2 * EVENT_PERIOD_LIMIT);
      if (res_valid !== 1'b1)
        fail("no result waiting before the reset");
      book_event((step + 2) % result_count);
      start_sender((step + 2) % result_count, 1, 0);
      start = cycle;
      while (sent_cycles.size() < 8) begin
        clock_step();
        if (cycle - start > STALL_LIMIT)
          fail("the event behind two waiting results was not taken");
      end

      // Assert rst_n at the chosen point after a rising edge
      reset_beats = 0;
      reset_results = 0;
      @(posedge clk);
      #(offsets[step / 3]);
      rst_n = 1'b0;
      if (kind == 0) begin
        ready_mode = READY_ALWAYS;
        res_ready = 1'b1;
      end
      note($sformatf("rst_n asserted %0.2f ns after a rising edge, %s", $realtime - last_rise_time,
                     ready_text[kind]));
      if (kind == 2) begin
        wait (reset_edges == 2);
        ready_mode = READY_ALWAYS;
      end
      wait (reset_edges == RESET_SAMPLES);
      traffic_abort = 1'b1;
      wait (!sender_busy);
      traffic_abort = 1'b0;

      // Check the samples at the edges of the reset
      for (int edge_number = 1; edge_number <= RESET_SAMPLES; edge_number++) begin
        if (reset_hit_ready[edge_number - 1] !== (edge_number <= 3))
          fail($sformatf("hit_ready %b at edge %0d of rst_n with a beat offered", reset_hit_ready[edge_number - 1],
                         edge_number));
        if (kind != 0 && reset_res_valid[edge_number - 1] !== (edge_number <= 3))
          fail($sformatf("res_valid %b at edge %0d of rst_n with a result held", reset_res_valid[edge_number - 1],
                         edge_number));
        if (kind == 0 && edge_number > 3 && reset_res_valid[edge_number - 1] !== 1'b0)
          fail($sformatf("res_valid %b at edge %0d of rst_n", reset_res_valid[edge_number - 1], edge_number));
      end
      if (reset_beats != 3)
        fail($sformatf("%0d beats taken at the first three edges of rst_n, 3 offered", reset_beats));
      if ((kind == 0 && reset_results == 0) || (kind == 1 && reset_results != 0) || (kind == 2 && reset_results != 1))
        fail($sformatf("%0d results taken at the first three edges of rst_n", reset_results));
      note($sformatf("%0d beats and %0d results taken at the first three edges, ports 0 from the third",
                     reset_beats, reset_results));

      // Release and check the next events against the model
      ready_mode = READY_ALWAYS;
      #(4.0 * TCK_PERIOD_NS);
      release_core_reset_with_beat();
      reload_and_run($sformatf("events after reset step %0d", step));
    end
  endtask

  // Main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 9.433;
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    if (random_state == 0)
      random_state = 1;
    ready_random_state = random_state ^ 32'h5A5A_A5A5;
    memory_faults::clear_all();
    tck_phase_ns = random_below(1000) / 10.0;
    note($sformatf("seed %0d", seed));

    // Start both clocks
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = !clk;
        last_clk_edge = $realtime;
        if (clk)
          last_rise_time = $realtime;
      end
      begin
        #(tck_phase_ns);
        forever #(TCK_PERIOD_NS / 2.0) tck = !tck;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "config": run_config();
      "malformed": run_case("malformed", READY_RANDOM);
      "geometry": run_case("geometry", READY_ALWAYS);
      "gridload": begin
        run_case("gridload", READY_ALTERNATE);
        run_case("gridwrite", READY_ALWAYS);
      end
      "tap_bist": run_tap_bist();
      "resets": run_resets();
      "realign_edges": run_case("realign", READY_ALWAYS);
      "realign_traffic": run_realign_traffic();
      "realign_reset": run_realign_reset();
      "gridwrite_passes": run_write_passes("gridwrite", 4'd2, LANE_COUNT);
      "calwrite_passes": run_write_passes("calwrite", 4'd1, CALIBRATION_WRITE_PMTS);
      "bist_full_rate": run_bist_full_rate();
      "bist_first_beat": run_bist_first_beat();
      "bist_grid_first_beat": run_bist_grid_first_beat();
      "bist_held_writes": run_bist_held_writes();
      "reset_ports": run_reset_ports();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (expected_queue.size() != 0)
      fail($sformatf("%0d results still expected at the end", expected_queue.size()));
    if (!failed) begin
      note($sformatf("%0d beats and %0d results in %0d cycles", beats_taken, results_taken, cycle));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
