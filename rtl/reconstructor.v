// Event reconstructor top level

module reconstructor #(
  parameter WAVEFORM_BINS = 48
) (
  input          clk,
  input          rst_n,

  input  [127:0] hit_data,
  input          hit_valid,
  input          hit_last,
  input          hit_config,
  output         hit_ready,

  output [63:0]  res_data,
  output         res_valid,
  input          res_ready,

  input          tck,
  input          tms,
  input          tdi,
  input          trst_n,
  output         tdo,

  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Core reset
  wire         rst_core_n;
  wire         port_clear;

  // Hit port and configuration
  wire         config_valid;
  wire         config_take;
  wire         ingest_quiet;
  wire         write_busy;
  wire         stage_valid;
  wire [5:0]   stage_beat;
  wire         stage_close;
  wire [127:0] stage_data;
  wire [5:0]   read_beat;
  wire         read_stop;
  wire         read_ready;
  wire         cal_idle;
  wire         cal_write;
  wire [6:0]   cal_write_pmt;
  wire [63:0]  config_word;
  wire [2:0]   max_passes;
  wire         early_stop;
  wire [6:0]   tail_start;
  wire         tables_valid;
  wire [15:0]  drop_count;
  wire         ingest_idle;

  // Calibration memories
  wire         cal_even_men;
  wire         cal_even_wen;
  wire         cal_even_ren;
  wire [5:0]   cal_even_addr;
  wire [63:0]  cal_even_din;
  wire [63:0]  cal_even_dout;
  wire         cal_odd_men;
  wire         cal_odd_wen;
  wire         cal_odd_ren;
  wire [5:0]   cal_odd_addr;
  wire [63:0]  cal_odd_din;
  wire [63:0]  cal_odd_dout;

  // Corrected records and event metadata
  wire         ingest_write;
  wire [5:0]   ingest_beat;
  wire [63:0]  ingest_record_even;
  wire [63:0]  ingest_record_odd;
  wire         record_close;
  wire [15:0]  position_even;
  wire [15:0]  position_odd;
  wire [6:0]   earliest_pmt;
  wire [15:0]  earliest_time;
  wire         centroid_done;
  wire [22:0]  centroid_charge_sum;
  wire [2:0]   centroid_x;
  wire [2:0]   centroid_y;
  wire [1:0]   centroid_z;
  wire         ingest_done;
  wire         ingest_keep;
  wire [72:0]  ingest_meta;

  // Event store
  wire         store_bank_free;
  wire         store_idle;
  wire         event_take;
  wire         replay_start;
  wire         replay_realign;
  wire         event_ready;
  wire [72:0]  event_meta;
  wire [15:0]  lane_time_even;
  wire [15:0]  lane_time_odd;
  wire [47:0]  wave_hits_even;
  wire [47:0]  wave_hits_odd;
  wire         bank_a_men;
  wire         bank_a_wen;
  wire         bank_a_ren;
  wire [5:0]   bank_a_addr;
  wire         bank_b_men;
  wire         bank_b_wen;
  wire         bank_b_ren;
  wire [5:0]   bank_b_addr;
  wire [63:0]  store_din_low;
  wire [63:0]  store_din_high;
  wire [63:0]  event_a_low_dout;
  wire [63:0]  event_a_high_dout;
  wire [63:0]  event_b_low_dout;
  wire [63:0]  event_b_high_dout;

  // Pass engine
  wire         slot_available;
  wire         slot_reserve;
  wire         result_empty;
  wire         scores_ready;
  wire         winner_valid;
  wire [2:0]   winner_lane;
  wire [7:0]   winner_point;
  wire         origin_load;
  wire [2:0]   origin_x;
  wire [2:0]   origin_y;
  wire [1:0]   origin_z;
  wire         pass_start;
  wire [6:0]   pass_earliest_pmt;
  wire [15:0]  pass_earliest_time;
  wire         realign;
  wire [7:0]   realign_lane;
  wire         realign_start;
  wire [7:0]   vertex;
  wire [22:0]  pass_charge_sum;
  wire [6:0]   pass_tail_start;
  wire [7:0]   event_tag;
  wire         waveform_idle;
  wire         divider_idle;
  wire         grid_idle;
  wire         core_idle;

  // Cell broadcast
  wire [1:0]   half_x_even;
  wire [1:0]   half_x_odd;
  wire [1:0]   half_y_even;
  wire [1:0]   half_y_odd;
  wire         half_z_even;
  wire         half_z_odd;

  // Grid tables
  wire         grid_write;
  wire [2:0]   grid_write_lane;
  wire [9:0]   grid_write_addr;
  wire [63:0]  grid_write_data;
  wire         grid_men  [0:7];
  wire         grid_wen  [0:7];
  wire         grid_ren  [0:7];
  wire [9:0]   grid_addr [0:7];
  wire [63:0]  grid_din  [0:7];
  wire [63:0]  grid_dout [0:7];

  // Lane scores and realignment streams
  wire [127:0] lane_score;
  wire [7:0]   lane_score_valid;
  wire [7:0]   stream_valid;
  wire [7:0]   stream_time;
  wire [255:0] stream_data;

  // Waveform sums and results
  wire         sums_valid;
  wire         sums_taken;
  wire [8:0]   sum_total;
  wire [8:0]   sum_tail;
  wire [12:0]  acceptance_sum;
  wire [22:0]  result_charge;
  wire [7:0]   result_vertex;
  wire [15:0]  result_time;
  wire [7:0]   result_tag;
  wire         result_write;
  wire [63:0]  result_word;

  // Memory BIST
  wire         bist_start;
  wire         bist_hold;
  wire         bist_active;
  wire         bist_tables_clear;
  wire         bist_running;
  wire         bist_done;
  wire [13:0]  bist_fail;
  wire [13:0]  collar_fail;
  wire         bist_en;
  wire         bist_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [9:0]   bist_addr;
  wire         bist_data;
  wire         bist_compare;
  wire         bist_expected;
  wire         bist_clear;
  wire [33:0]  status;

  // Memory BIST pins
  wire        grid_0_bist_en;
  wire        grid_0_bist_men;
  wire        grid_0_bist_wen;
  wire        grid_0_bist_ren;
  wire [9:0]  grid_0_bist_addr;
  wire [63:0] grid_0_bist_din;
  wire        grid_1_bist_en;
  wire        grid_1_bist_men;
  wire        grid_1_bist_wen;
  wire        grid_1_bist_ren;
  wire [9:0]  grid_1_bist_addr;
  wire [63:0] grid_1_bist_din;
  wire        grid_2_bist_en;
  wire        grid_2_bist_men;
  wire        grid_2_bist_wen;
  wire        grid_2_bist_ren;
  wire [9:0]  grid_2_bist_addr;
  wire [63:0] grid_2_bist_din;
  wire        grid_3_bist_en;
  wire        grid_3_bist_men;
  wire        grid_3_bist_wen;
  wire        grid_3_bist_ren;
  wire [9:0]  grid_3_bist_addr;
  wire [63:0] grid_3_bist_din;
  wire        grid_4_bist_en;
  wire        grid_4_bist_men;
  wire        grid_4_bist_wen;
  wire        grid_4_bist_ren;
  wire [9:0]  grid_4_bist_addr;
  wire [63:0] grid_4_bist_din;
  wire        grid_5_bist_en;
  wire        grid_5_bist_men;
  wire        grid_5_bist_wen;
  wire        grid_5_bist_ren;
  wire [9:0]  grid_5_bist_addr;
  wire [63:0] grid_5_bist_din;
  wire        grid_6_bist_en;
  wire        grid_6_bist_men;
  wire        grid_6_bist_wen;
  wire        grid_6_bist_ren;
  wire [9:0]  grid_6_bist_addr;
  wire [63:0] grid_6_bist_din;
  wire        grid_7_bist_en;
  wire        grid_7_bist_men;
  wire        grid_7_bist_wen;
  wire        grid_7_bist_ren;
  wire [9:0]  grid_7_bist_addr;
  wire [63:0] grid_7_bist_din;
  wire        cal_even_bist_en;
  wire        cal_even_bist_men;
  wire        cal_even_bist_wen;
  wire        cal_even_bist_ren;
  wire [5:0]  cal_even_bist_addr;
  wire [63:0] cal_even_bist_din;
  wire        cal_odd_bist_en;
  wire        cal_odd_bist_men;
  wire        cal_odd_bist_wen;
  wire        cal_odd_bist_ren;
  wire [5:0]  cal_odd_bist_addr;
  wire [63:0] cal_odd_bist_din;
  wire        event_a_low_bist_en;
  wire        event_a_low_bist_men;
  wire        event_a_low_bist_wen;
  wire        event_a_low_bist_ren;
  wire [5:0]  event_a_low_bist_addr;
  wire [63:0] event_a_low_bist_din;
  wire        event_a_high_bist_en;
  wire        event_a_high_bist_men;
  wire        event_a_high_bist_wen;
  wire        event_a_high_bist_ren;
  wire [5:0]  event_a_high_bist_addr;
  wire [63:0] event_a_high_bist_din;
  wire        event_b_low_bist_en;
  wire        event_b_low_bist_men;
  wire        event_b_low_bist_wen;
  wire        event_b_low_bist_ren;
  wire [5:0]  event_b_low_bist_addr;
  wire [63:0] event_b_low_bist_din;
  wire        event_b_high_bist_en;
  wire        event_b_high_bist_men;
  wire        event_b_high_bist_wen;
  wire        event_b_high_bist_ren;
  wire [5:0]  event_b_high_bist_addr;
  wire [63:0] event_b_high_bist_din;
  // Scan outputs are driven once the flow stitches the chains
  assign scan_out = 8'd0;

  // Synchronize core reset
  reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n),
    .port_clear (port_clear)
  );

  // Frame the hit bus
  hit_port u_hit_port (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .port_clear      (port_clear),
    .scan_en         (scan_en),
    .hit_data        (hit_data),
    .hit_valid       (hit_valid),
    .hit_last        (hit_last),
    .hit_config      (hit_config),
    .hit_ready       (hit_ready),
    .max_passes      (max_passes),
    .early_stop      (early_stop),
    .tail_start      (tail_start),
    .tables_valid    (tables_valid),
    .config_valid    (config_valid),
    .config_take     (config_take),
    .ingest_quiet    (ingest_quiet),
    .stage_valid     (stage_valid),
    .stage_beat      (stage_beat),
    .stage_close     (stage_close),
    .stage_data      (stage_data),
    .read_beat       (read_beat),
    .read_stop       (read_stop),
    .read_ready      (read_ready),
    .write_busy      (write_busy),
    .earliest_pmt    (earliest_pmt),
    .earliest_time   (earliest_time),
    .centroid_done   (centroid_done),
    .origin_x        (centroid_x),
    .origin_y        (centroid_y),
    .origin_z        (centroid_z),
    .charge_sum      (centroid_charge_sum),
    .store_bank_free (store_bank_free),
    .ingest_done     (ingest_done),
    .ingest_keep     (ingest_keep),
    .ingest_meta     (ingest_meta),
    .bist_hold       (bist_hold),
    .ingest_idle     (ingest_idle),
    .drop_count      (drop_count)
  );

  // Decode configuration beats
  config_decoder u_config (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .config_valid      (config_valid),
    .config_data       (stage_data[83:0]),
    .config_take       (config_take),
    .ingest_quiet      (ingest_quiet),
    .write_busy        (write_busy),
    .cal_idle          (cal_idle),
    .cal_write         (cal_write),
    .cal_write_pmt     (cal_write_pmt),
    .config_word       (config_word),
    .grid_idle         (grid_idle),
    .grid_write        (grid_write),
    .grid_write_lane   (grid_write_lane),
    .grid_write_addr   (grid_write_addr),
    .grid_write_data   (grid_write_data),
    .max_passes        (max_passes),
    .early_stop        (early_stop),
    .tail_start        (tail_start),
    .tables_valid      (tables_valid),
    .bist_tables_clear (bist_tables_clear)
  );

  // Correct each record
  calibration u_calibration (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .stage_valid        (stage_valid),
    .stage_beat         (stage_beat),
    .stage_close        (stage_close),
    .stage_data         (stage_data),
    .read_beat          (read_beat),
    .read_stop          (read_stop),
    .read_ready         (read_ready),
    .cal_idle           (cal_idle),
    .cal_write          (cal_write),
    .cal_write_pmt      (cal_write_pmt),
    .config_word        (config_word),
    .cal_even_men       (cal_even_men),
    .cal_even_wen       (cal_even_wen),
    .cal_even_ren       (cal_even_ren),
    .cal_even_addr      (cal_even_addr),
    .cal_even_din       (cal_even_din),
    .cal_even_dout      (cal_even_dout),
    .cal_odd_men        (cal_odd_men),
    .cal_odd_wen        (cal_odd_wen),
    .cal_odd_ren        (cal_odd_ren),
    .cal_odd_addr       (cal_odd_addr),
    .cal_odd_din        (cal_odd_din),
    .cal_odd_dout       (cal_odd_dout),
    .bist_active        (bist_active),
    .ingest_write       (ingest_write),
    .ingest_beat        (ingest_beat),
    .ingest_record_even (ingest_record_even),
    .ingest_record_odd  (ingest_record_odd),
    .record_close       (record_close),
    .position_even      (position_even),
    .position_odd       (position_odd),
    .earliest_pmt       (earliest_pmt),
    .earliest_time      (earliest_time)
  );

  // Find the charge centroid
  centroid u_centroid (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .beat_valid    (ingest_write),
    .beat_number   (ingest_beat),
    .beat_close    (record_close),
    .charge_even   (ingest_record_even[15:0]),
    .charge_odd    (ingest_record_odd[15:0]),
    .position_even (position_even),
    .position_odd  (position_odd),
    .centroid_done (centroid_done),
    .charge_sum    (centroid_charge_sum),
    .origin_x      (centroid_x),
    .origin_y      (centroid_y),
    .origin_z      (centroid_z)
  );

  // Store and replay events
  event_store u_event_store (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .bist_active        (bist_active),
    .ingest_write       (ingest_write),
    .ingest_beat        (ingest_beat),
    .ingest_record_even (ingest_record_even),
    .ingest_record_odd  (ingest_record_odd),
    .ingest_done        (ingest_done),
    .ingest_keep        (ingest_keep),
    .ingest_meta        (ingest_meta),
    .store_bank_free    (store_bank_free),
    .store_idle         (store_idle),
    .event_take         (event_take),
    .replay_start       (replay_start),
    .replay_realign     (replay_realign),
    .event_ready        (event_ready),
    .event_meta         (event_meta),
    .lane_time_even     (lane_time_even),
    .lane_time_odd      (lane_time_odd),
    .wave_hits_even     (wave_hits_even),
    .wave_hits_odd      (wave_hits_odd),
    .bank_a_men         (bank_a_men),
    .bank_a_wen         (bank_a_wen),
    .bank_a_ren         (bank_a_ren),
    .bank_a_addr        (bank_a_addr),
    .bank_a_dout_low    (event_a_low_dout[63:16]),
    .bank_a_dout_high   (event_a_high_dout[63:16]),
    .bank_b_men         (bank_b_men),
    .bank_b_wen         (bank_b_wen),
    .bank_b_ren         (bank_b_ren),
    .bank_b_addr        (bank_b_addr),
    .bank_b_dout_low    (event_b_low_dout[63:16]),
    .bank_b_dout_high   (event_b_high_dout[63:16]),
    .store_din_low      (store_din_low),
    .store_din_high     (store_din_high)
  );

  // Sequence the passes
  pass_control u_pass_control (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .event_ready    (event_ready),
    .event_meta     (event_meta),
    .store_idle     (store_idle),
    .event_take     (event_take),
    .replay_start   (replay_start),
    .replay_realign (replay_realign),
    .slot_available (slot_available),
    .slot_reserve   (slot_reserve),
    .scores_ready   (scores_ready),
    .winner_valid   (winner_valid),
    .winner_lane    (winner_lane),
    .winner_point   (winner_point),
    .origin_load    (origin_load),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .origin_z       (origin_z),
    .pass_start     (pass_start),
    .earliest_pmt   (pass_earliest_pmt),
    .earliest_time  (pass_earliest_time),
    .realign        (realign),
    .realign_lane   (realign_lane),
    .realign_start  (realign_start),
    .vertex         (vertex),
    .charge_sum     (pass_charge_sum),
    .tail_start     (pass_tail_start),
    .event_tag      (event_tag),
    .waveform_idle  (waveform_idle),
    .divider_idle   (divider_idle),
    .result_empty   (result_empty),
    .grid_idle      (grid_idle),
    .core_idle      (core_idle)
  );

  // Pick the winning lane
  score_compare u_score_compare (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .lane_score       (lane_score),
    .lane_score_valid (lane_score_valid),
    .origin_load      (origin_load),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .origin_z         (origin_z),
    .scores_ready     (scores_ready),
    .winner_valid     (winner_valid),
    .winner_lane      (winner_lane),
    .winner_point     (winner_point),
    .half_x_even      (half_x_even),
    .half_x_odd       (half_x_odd),
    .half_y_even      (half_y_even),
    .half_y_odd       (half_y_odd),
    .half_z_even      (half_z_even),
    .half_z_odd       (half_z_odd)
  );

  // Build the realigned waveform
  waveform #(.WAVEFORM_BINS(WAVEFORM_BINS)) u_waveform (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .realign_start  (realign_start),
    .realign_lane   (realign_lane),
    .vertex         (vertex),
    .charge_sum     (pass_charge_sum),
    .tail_start     (pass_tail_start),
    .event_tag      (event_tag),
    .stream_valid   (stream_valid),
    .stream_time    (stream_time),
    .stream_data    (stream_data),
    .hits_even      (wave_hits_even),
    .hits_odd       (wave_hits_odd),
    .sums_valid     (sums_valid),
    .sums_taken     (sums_taken),
    .total          (sum_total),
    .tail           (sum_tail),
    .acceptance_sum (acceptance_sum),
    .result_charge  (result_charge),
    .result_vertex  (result_vertex),
    .result_time    (result_time),
    .result_tag     (result_tag),
    .waveform_idle  (waveform_idle)
  );

  // Divide energy and tail ratio
  divider u_divider (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .sums_valid     (sums_valid),
    .sums_taken     (sums_taken),
    .total          (sum_total),
    .tail           (sum_tail),
    .acceptance_sum (acceptance_sum),
    .charge_sum     (result_charge),
    .vertex         (result_vertex),
    .event_time     (result_time),
    .event_tag      (result_tag),
    .result_write   (result_write),
    .result_word    (result_word),
    .divider_idle   (divider_idle)
  );

  // Hold results for the east edge
  result_port u_result_port (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .port_clear     (port_clear),
    .slot_reserve   (slot_reserve),
    .slot_available (slot_available),
    .result_empty   (result_empty),
    .result_write   (result_write),
    .result_word    (result_word),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready)
  );

  // Test access port
  tap_controller u_tap (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .status     (status),
    .bist_start (bist_start)
  );

  // Assemble the status word; the TAP sets bit 17
  assign status = {drop_count, 1'b0, tables_valid, bist_running, bist_done, bist_fail};

  // Sequence the memory BIST
  mbist_controller u_mbist (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .bist_start        (bist_start),
    .ingest_idle       (ingest_idle),
    .core_idle         (core_idle),
    .collar_fail       (collar_fail),
    .bist_hold         (bist_hold),
    .bist_active       (bist_active),
    .bist_tables_clear (bist_tables_clear),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expected     (bist_expected),
    .bist_clear        (bist_clear)
  );

  // Lane 0
  vertex_lane #(.LANE(3'd0)) u_lane_0 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .pass_start      (pass_start),
    .half_x_even     (half_x_even),
    .half_x_odd      (half_x_odd),
    .half_y_even     (half_y_even),
    .half_y_odd      (half_y_odd),
    .half_z_even     (half_z_even),
    .half_z_odd      (half_z_odd),
    .earliest_pmt    (pass_earliest_pmt),
    .earliest_time   (pass_earliest_time),
    .realign         (realign),
    .realign_select  (realign_lane[0]),
    .hit_time_even   (lane_time_even),
    .hit_time_odd    (lane_time_odd),
    .grid_write      (grid_write),
    .grid_write_lane (grid_write_lane),
    .grid_write_addr (grid_write_addr),
    .grid_write_data (grid_write_data),
    .grid_men        (grid_men[0]),
    .grid_wen        (grid_wen[0]),
    .grid_ren        (grid_ren[0]),
    .grid_addr       (grid_addr[0]),
    .grid_din        (grid_din[0]),
    .grid_dout       (grid_dout[0]),
    .score           (lane_score[15:0]),
    .score_valid     (lane_score_valid[0]),
    .stream_valid    (stream_valid[0]),
    .stream_time     (stream_time[0]),
    .stream_data     (stream_data[31:0])
  );

  // Lane 1
  vertex_lane #(.LANE(3'd1)) u_lane_1 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .pass_start      (pass_start),
    .half_x_even     (half_x_even),
    .half_x_odd      (half_x_odd),
    .half_y_even     (half_y_even),
    .half_y_odd      (half_y_odd),
    .half_z_even     (half_z_even),
    .half_z_odd      (half_z_odd),
    .earliest_pmt    (pass_earliest_pmt),
    .earliest_time   (pass_earliest_time),
    .realign         (realign),
    .realign_select  (realign_lane[1]),
    .hit_time_even   (lane_time_even),
    .hit_time_odd    (lane_time_odd),
    .grid_write      (grid_write),
    .grid_write_lane (grid_write_lane),
    .grid_write_addr (grid_write_addr),
    .grid_write_data (grid_write_data),
    .grid_men        (grid_men[1]),
    .grid_wen        (grid_wen[1]),
    .grid_ren        (grid_ren[1]),
    .grid_addr       (grid_addr[1]),
    .grid_din        (grid_din[1]),
    .grid_dout       (grid_dout[1]),
    .score           (lane_score[31:16]),
    .score_valid     (lane_score_valid[1]),
    .stream_valid    (stream_valid[1]),
    .stream_time     (stream_time[1]),
    .stream_data     (stream_data[63:32])
  );

  // Lane 2
  vertex_lane #(.LANE(3'd2)) u_lane_2 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .pass_start      (pass_start),
    .half_x_even     (half_x_even),
    .half_x_odd      (half_x_odd),
    .half_y_even     (half_y_even),
    .half_y_odd      (half_y_odd),
    .half_z_even     (half_z_even),
    .half_z_odd      (half_z_odd),
    .earliest_pmt    (pass_earliest_pmt),
    .earliest_time   (pass_earliest_time),
    .realign         (realign),
    .realign_select  (realign_lane[2]),
    .hit_time_even   (lane_time_even),
    .hit_time_odd    (lane_time_odd),
    .grid_write      (grid_write),
    .grid_write_lane (grid_write_lane),
    .grid_write_addr (grid_write_addr),
    .grid_write_data (grid_write_data),
    .grid_men        (grid_men[2]),
    .grid_wen        (grid_wen[2]),
    .grid_ren        (grid_ren[2]),
    .grid_addr       (grid_addr[2]),
    .grid_din        (grid_din[2]),
    .grid_dout       (grid_dout[2]),
    .score           (lane_score[47:32]),
    .score_valid     (lane_score_valid[2]),
    .stream_valid    (stream_valid[2]),
    .stream_time     (stream_time[2]),
    .stream_data     (stream_data[95:64])
  );

  // Lane 3
  vertex_lane #(.LANE(3'd3)) u_lane_3 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .pass_start      (pass_start),
    .half_x_even     (half_x_even),
    .half_x_odd      (half_x_odd),
    .half_y_even     (half_y_even),
    .half_y_odd      (half_y_odd),
    .half_z_even     (half_z_even),
    .half_z_odd      (half_z_odd),
    .earliest_pmt    (pass_earliest_pmt),
    .earliest_time   (pass_earliest_time),
    .realign         (realign),
    .realign_select  (realign_lane[3]),
    .hit_time_even   (lane_time_even),
    .hit_time_odd    (lane_time_odd),
    .grid_write      (grid_write),
    .grid_write_lane (grid_write_lane),
    .grid_write_addr (grid_write_addr),
    .grid_write_data (grid_write_data),
    .grid_men        (grid_men[3]),
    .grid_wen        (grid_wen[3]),
    .grid_ren        (grid_ren[3]),
    .grid_addr       (grid_addr[3]),
    .grid_din        (grid_din[3]),
    .grid_dout       (grid_dout[3]),
    .score           (lane_score[63:48]),
    .score_valid     (lane_score_valid[3]),
    .stream_valid    (stream_valid[3]),
    .stream_time     (stream_time[3]),
    .stream_data     (stream_data[127:96])
  );

  // Lane 4
  vertex_lane #(.LANE(3'd4)) u_lane_4 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .pass_start      (pass_start),
    .half_x_even     (half_x_even),
    .half_x_odd      (half_x_odd),
    .half_y_even     (half_y_even),
    .half_y_odd      (half_y_odd),
    .half_z_even     (half_z_even),
    .half_z_odd      (half_z_odd),
    .earliest_pmt    (pass_earliest_pmt),
    .earliest_time   (pass_earliest_time),
    .realign         (realign),
    .realign_select  (realign_lane[4]),
    .hit_time_even   (lane_time_even),
    .hit_time_odd    (lane_time_odd),
    .grid_write      (grid_write),
    .grid_write_lane (grid_write_lane),
    .grid_write_addr (grid_write_addr),
    .grid_write_data (grid_write_data),
    .grid_men        (grid_men[4]),
    .grid_wen        (grid_wen[4]),
    .grid_ren        (grid_ren[4]),
    .grid_addr       (grid_addr[4]),
    .grid_din        (grid_din[4]),
    .grid_dout       (grid_dout[4]),
    .score           (lane_score[79:64]),
    .score_valid     (lane_score_valid[4]),
    .stream_valid    (stream_valid[4]),
    .stream_time     (stream_time[4]),
    .stream_data     (stream_data[159:128])
  );

  // Lane 5
  vertex_lane #(.LANE(3'd5)) u_lane_5 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .pass_start      (pass_start),
    .half_x_even     (half_x_even),
    .half_x_odd      (half_x_odd),
    .half_y_even     (half_y_even),
    .half_y_odd      (half_y_odd),
    .half_z_even     (half_z_even),
    .half_z_odd      (half_z_odd),
    .earliest_pmt    (pass_earliest_pmt),
    .earliest_time   (pass_earliest_time),
    .realign         (realign),
    .realign_select  (realign_lane[5]),
    .hit_time_even   (lane_time_even),
    .hit_time_odd    (lane_time_odd),
    .grid_write      (grid_write),
    .grid_write_lane (grid_write_lane),
    .grid_write_addr (grid_write_addr),
    .grid_write_data (grid_write_data),
    .grid_men        (grid_men[5]),
    .grid_wen        (grid_wen[5]),
    .grid_ren        (grid_ren[5]),
    .grid_addr       (grid_addr[5]),
    .grid_din        (grid_din[5]),
    .grid_dout       (grid_dout[5]),
    .score           (lane_score[95:80]),
    .score_valid     (lane_score_valid[5]),
    .stream_valid    (stream_valid[5]),
    .stream_time     (stream_time[5]),
    .stream_data     (stream_data[191:160])
  );

  // Lane 6
  vertex_lane #(.LANE(3'd6)) u_lane_6 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .pass_start      (pass_start),
    .half_x_even     (half_x_even),
    .half_x_odd      (half_x_odd),
    .half_y_even     (half_y_even),
    .half_y_odd      (half_y_odd),
    .half_z_even     (half_z_even),
    .half_z_odd      (half_z_odd),
    .earliest_pmt    (pass_earliest_pmt),
    .earliest_time   (pass_earliest_time),
    .realign         (realign),
    .realign_select  (realign_lane[6]),
    .hit_time_even   (lane_time_even),
    .hit_time_odd    (lane_time_odd),
    .grid_write      (grid_write),
    .grid_write_lane (grid_write_lane),
    .grid_write_addr (grid_write_addr),
    .grid_write_data (grid_write_data),
    .grid_men        (grid_men[6]),
    .grid_wen        (grid_wen[6]),
    .grid_ren        (grid_ren[6]),
    .grid_addr       (grid_addr[6]),
    .grid_din        (grid_din[6]),
    .grid_dout       (grid_dout[6]),
    .score           (lane_score[111:96]),
    .score_valid     (lane_score_valid[6]),
    .stream_valid    (stream_valid[6]),
    .stream_time     (stream_time[6]),
    .stream_data     (stream_data[223:192])
  );

  // Lane 7
  vertex_lane #(.LANE(3'd7)) u_lane_7 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .pass_start      (pass_start),
    .half_x_even     (half_x_even),
    .half_x_odd      (half_x_odd),
    .half_y_even     (half_y_even),
    .half_y_odd      (half_y_odd),
    .half_z_even     (half_z_even),
    .half_z_odd      (half_z_odd),
    .earliest_pmt    (pass_earliest_pmt),
    .earliest_time   (pass_earliest_time),
    .realign         (realign),
    .realign_select  (realign_lane[7]),
    .hit_time_even   (lane_time_even),
    .hit_time_odd    (lane_time_odd),
    .grid_write      (grid_write),
    .grid_write_lane (grid_write_lane),
    .grid_write_addr (grid_write_addr),
    .grid_write_data (grid_write_data),
    .grid_men        (grid_men[7]),
    .grid_wen        (grid_wen[7]),
    .grid_ren        (grid_ren[7]),
    .grid_addr       (grid_addr[7]),
    .grid_din        (grid_din[7]),
    .grid_dout       (grid_dout[7]),
    .score           (lane_score[127:112]),
    .score_valid     (lane_score_valid[7]),
    .stream_valid    (stream_valid[7]),
    .stream_time     (stream_time[7]),
    .stream_data     (stream_data[255:224])
  );

  // Memory grid_0
  sram_grid grid_0 (
    .clk       (clk),
    .men       (grid_men[0]),
    .wen       (grid_wen[0]),
    .ren       (grid_ren[0]),
    .addr      (grid_addr[0]),
    .din       (grid_din[0]),
    .bist_en   (grid_0_bist_en),
    .bist_men  (grid_0_bist_men),
    .bist_wen  (grid_0_bist_wen),
    .bist_ren  (grid_0_bist_ren),
    .bist_addr (grid_0_bist_addr),
    .bist_din  (grid_0_bist_din),
    .dout_q    (grid_dout[0])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_grid_0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (grid_dout[0]),
    .macro_en   (grid_0_bist_en),
    .macro_men  (grid_0_bist_men),
    .macro_wen  (grid_0_bist_wen),
    .macro_ren  (grid_0_bist_ren),
    .macro_addr (grid_0_bist_addr),
    .macro_din  (grid_0_bist_din),
    .fail       (collar_fail[0])
  );

  // Memory grid_1
  sram_grid grid_1 (
    .clk       (clk),
    .men       (grid_men[1]),
    .wen       (grid_wen[1]),
    .ren       (grid_ren[1]),
    .addr      (grid_addr[1]),
    .din       (grid_din[1]),
    .bist_en   (grid_1_bist_en),
    .bist_men  (grid_1_bist_men),
    .bist_wen  (grid_1_bist_wen),
    .bist_ren  (grid_1_bist_ren),
    .bist_addr (grid_1_bist_addr),
    .bist_din  (grid_1_bist_din),
    .dout_q    (grid_dout[1])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_grid_1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (grid_dout[1]),
    .macro_en   (grid_1_bist_en),
    .macro_men  (grid_1_bist_men),
    .macro_wen  (grid_1_bist_wen),
    .macro_ren  (grid_1_bist_ren),
    .macro_addr (grid_1_bist_addr),
    .macro_din  (grid_1_bist_din),
    .fail       (collar_fail[1])
  );

  // Memory grid_2
  sram_grid grid_2 (
    .clk       (clk),
    .men       (grid_men[2]),
    .wen       (grid_wen[2]),
    .ren       (grid_ren[2]),
    .addr      (grid_addr[2]),
    .din       (grid_din[2]),
    .bist_en   (grid_2_bist_en),
    .bist_men  (grid_2_bist_men),
    .bist_wen  (grid_2_bist_wen),
    .bist_ren  (grid_2_bist_ren),
    .bist_addr (grid_2_bist_addr),
    .bist_din  (grid_2_bist_din),
    .dout_q    (grid_dout[2])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_grid_2 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (grid_dout[2]),
    .macro_en   (grid_2_bist_en),
    .macro_men  (grid_2_bist_men),
    .macro_wen  (grid_2_bist_wen),
    .macro_ren  (grid_2_bist_ren),
    .macro_addr (grid_2_bist_addr),
    .macro_din  (grid_2_bist_din),
    .fail       (collar_fail[2])
  );

  // Memory grid_3
  sram_grid grid_3 (
    .clk       (clk),
    .men       (grid_men[3]),
    .wen       (grid_wen[3]),
    .ren       (grid_ren[3]),
    .addr      (grid_addr[3]),
    .din       (grid_din[3]),
    .bist_en   (grid_3_bist_en),
    .bist_men  (grid_3_bist_men),
    .bist_wen  (grid_3_bist_wen),
    .bist_ren  (grid_3_bist_ren),
    .bist_addr (grid_3_bist_addr),
    .bist_din  (grid_3_bist_din),
    .dout_q    (grid_dout[3])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_grid_3 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (grid_dout[3]),
    .macro_en   (grid_3_bist_en),
    .macro_men  (grid_3_bist_men),
    .macro_wen  (grid_3_bist_wen),
    .macro_ren  (grid_3_bist_ren),
    .macro_addr (grid_3_bist_addr),
    .macro_din  (grid_3_bist_din),
    .fail       (collar_fail[3])
  );

  // Memory grid_4
  sram_grid grid_4 (
    .clk       (clk),
    .men       (grid_men[4]),
    .wen       (grid_wen[4]),
    .ren       (grid_ren[4]),
    .addr      (grid_addr[4]),
    .din       (grid_din[4]),
    .bist_en   (grid_4_bist_en),
    .bist_men  (grid_4_bist_men),
    .bist_wen  (grid_4_bist_wen),
    .bist_ren  (grid_4_bist_ren),
    .bist_addr (grid_4_bist_addr),
    .bist_din  (grid_4_bist_din),
    .dout_q    (grid_dout[4])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_grid_4 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (grid_dout[4]),
    .macro_en   (grid_4_bist_en),
    .macro_men  (grid_4_bist_men),
    .macro_wen  (grid_4_bist_wen),
    .macro_ren  (grid_4_bist_ren),
    .macro_addr (grid_4_bist_addr),
    .macro_din  (grid_4_bist_din),
    .fail       (collar_fail[4])
  );

  // Memory grid_5
  sram_grid grid_5 (
    .clk       (clk),
    .men       (grid_men[5]),
    .wen       (grid_wen[5]),
    .ren       (grid_ren[5]),
    .addr      (grid_addr[5]),
    .din       (grid_din[5]),
    .bist_en   (grid_5_bist_en),
    .bist_men  (grid_5_bist_men),
    .bist_wen  (grid_5_bist_wen),
    .bist_ren  (grid_5_bist_ren),
    .bist_addr (grid_5_bist_addr),
    .bist_din  (grid_5_bist_din),
    .dout_q    (grid_dout[5])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_grid_5 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (grid_dout[5]),
    .macro_en   (grid_5_bist_en),
    .macro_men  (grid_5_bist_men),
    .macro_wen  (grid_5_bist_wen),
    .macro_ren  (grid_5_bist_ren),
    .macro_addr (grid_5_bist_addr),
    .macro_din  (grid_5_bist_din),
    .fail       (collar_fail[5])
  );

  // Memory grid_6
  sram_grid grid_6 (
    .clk       (clk),
    .men       (grid_men[6]),
    .wen       (grid_wen[6]),
    .ren       (grid_ren[6]),
    .addr      (grid_addr[6]),
    .din       (grid_din[6]),
    .bist_en   (grid_6_bist_en),
    .bist_men  (grid_6_bist_men),
    .bist_wen  (grid_6_bist_wen),
    .bist_ren  (grid_6_bist_ren),
    .bist_addr (grid_6_bist_addr),
    .bist_din  (grid_6_bist_din),
    .dout_q    (grid_dout[6])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_grid_6 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (grid_dout[6]),
    .macro_en   (grid_6_bist_en),
    .macro_men  (grid_6_bist_men),
    .macro_wen  (grid_6_bist_wen),
    .macro_ren  (grid_6_bist_ren),
    .macro_addr (grid_6_bist_addr),
    .macro_din  (grid_6_bist_din),
    .fail       (collar_fail[6])
  );

  // Memory grid_7
  sram_grid grid_7 (
    .clk       (clk),
    .men       (grid_men[7]),
    .wen       (grid_wen[7]),
    .ren       (grid_ren[7]),
    .addr      (grid_addr[7]),
    .din       (grid_din[7]),
    .bist_en   (grid_7_bist_en),
    .bist_men  (grid_7_bist_men),
    .bist_wen  (grid_7_bist_wen),
    .bist_ren  (grid_7_bist_ren),
    .bist_addr (grid_7_bist_addr),
    .bist_din  (grid_7_bist_din),
    .dout_q    (grid_dout[7])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_grid_7 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (grid_dout[7]),
    .macro_en   (grid_7_bist_en),
    .macro_men  (grid_7_bist_men),
    .macro_wen  (grid_7_bist_wen),
    .macro_ren  (grid_7_bist_ren),
    .macro_addr (grid_7_bist_addr),
    .macro_din  (grid_7_bist_din),
    .fail       (collar_fail[7])
  );

  // Memory cal_even
  sram_small cal_even (
    .clk       (clk),
    .men       (cal_even_men),
    .wen       (cal_even_wen),
    .ren       (cal_even_ren),
    .addr      (cal_even_addr),
    .din       (cal_even_din),
    .bist_en   (cal_even_bist_en),
    .bist_men  (cal_even_bist_men),
    .bist_wen  (cal_even_bist_wen),
    .bist_ren  (cal_even_bist_ren),
    .bist_addr (cal_even_bist_addr),
    .bist_din  (cal_even_bist_din),
    .dout_q    (cal_even_dout)
  );

  mbist_collar #(.ADDR_BITS(6)) u_collar_cal_even (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (cal_even_dout),
    .macro_en   (cal_even_bist_en),
    .macro_men  (cal_even_bist_men),
    .macro_wen  (cal_even_bist_wen),
    .macro_ren  (cal_even_bist_ren),
    .macro_addr (cal_even_bist_addr),
    .macro_din  (cal_even_bist_din),
    .fail       (collar_fail[8])
  );

  // Memory cal_odd
  sram_small cal_odd (
    .clk       (clk),
    .men       (cal_odd_men),
    .wen       (cal_odd_wen),
    .ren       (cal_odd_ren),
    .addr      (cal_odd_addr),
    .din       (cal_odd_din),
    .bist_en   (cal_odd_bist_en),
    .bist_men  (cal_odd_bist_men),
    .bist_wen  (cal_odd_bist_wen),
    .bist_ren  (cal_odd_bist_ren),
    .bist_addr (cal_odd_bist_addr),
    .bist_din  (cal_odd_bist_din),
    .dout_q    (cal_odd_dout)
  );

  mbist_collar #(.ADDR_BITS(6)) u_collar_cal_odd (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (cal_odd_dout),
    .macro_en   (cal_odd_bist_en),
    .macro_men  (cal_odd_bist_men),
    .macro_wen  (cal_odd_bist_wen),
    .macro_ren  (cal_odd_bist_ren),
    .macro_addr (cal_odd_bist_addr),
    .macro_din  (cal_odd_bist_din),
    .fail       (collar_fail[9])
  );

  // Memory event_a_low
  sram_small event_a_low (
    .clk       (clk),
    .men       (bank_a_men),
    .wen       (bank_a_wen),
    .ren       (bank_a_ren),
    .addr      (bank_a_addr),
    .din       (store_din_low),
    .bist_en   (event_a_low_bist_en),
    .bist_men  (event_a_low_bist_men),
    .bist_wen  (event_a_low_bist_wen),
    .bist_ren  (event_a_low_bist_ren),
    .bist_addr (event_a_low_bist_addr),
    .bist_din  (event_a_low_bist_din),
    .dout_q    (event_a_low_dout)
  );

  mbist_collar #(.ADDR_BITS(6)) u_collar_event_a_low (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (event_a_low_dout),
    .macro_en   (event_a_low_bist_en),
    .macro_men  (event_a_low_bist_men),
    .macro_wen  (event_a_low_bist_wen),
    .macro_ren  (event_a_low_bist_ren),
    .macro_addr (event_a_low_bist_addr),
    .macro_din  (event_a_low_bist_din),
    .fail       (collar_fail[10])
  );

  // Memory event_a_high
  sram_small event_a_high (
    .clk       (clk),
    .men       (bank_a_men),
    .wen       (bank_a_wen),
    .ren       (bank_a_ren),
    .addr      (bank_a_addr),
    .din       (store_din_high),
    .bist_en   (event_a_high_bist_en),
    .bist_men  (event_a_high_bist_men),
    .bist_wen  (event_a_high_bist_wen),
    .bist_ren  (event_a_high_bist_ren),
    .bist_addr (event_a_high_bist_addr),
    .bist_din  (event_a_high_bist_din),
    .dout_q    (event_a_high_dout)
  );

  mbist_collar #(.ADDR_BITS(6)) u_collar_event_a_high (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (event_a_high_dout),
    .macro_en   (event_a_high_bist_en),
    .macro_men  (event_a_high_bist_men),
    .macro_wen  (event_a_high_bist_wen),
    .macro_ren  (event_a_high_bist_ren),
    .macro_addr (event_a_high_bist_addr),
    .macro_din  (event_a_high_bist_din),
    .fail       (collar_fail[11])
  );

  // Memory event_b_low
  sram_small event_b_low (
    .clk       (clk),
    .men       (bank_b_men),
    .wen       (bank_b_wen),
    .ren       (bank_b_ren),
    .addr      (bank_b_addr),
    .din       (store_din_low),
    .bist_en   (event_b_low_bist_en),
    .bist_men  (event_b_low_bist_men),
    .bist_wen  (event_b_low_bist_wen),
    .bist_ren  (event_b_low_bist_ren),
    .bist_addr (event_b_low_bist_addr),
    .bist_din  (event_b_low_bist_din),
    .dout_q    (event_b_low_dout)
  );

  mbist_collar #(.ADDR_BITS(6)) u_collar_event_b_low (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (event_b_low_dout),
    .macro_en   (event_b_low_bist_en),
    .macro_men  (event_b_low_bist_men),
    .macro_wen  (event_b_low_bist_wen),
    .macro_ren  (event_b_low_bist_ren),
    .macro_addr (event_b_low_bist_addr),
    .macro_din  (event_b_low_bist_din),
    .fail       (collar_fail[12])
  );

  // Memory event_b_high
  sram_small event_b_high (
    .clk       (clk),
    .men       (bank_b_men),
    .wen       (bank_b_wen),
    .ren       (bank_b_ren),
    .addr      (bank_b_addr),
    .din       (store_din_high),
    .bist_en   (event_b_high_bist_en),
    .bist_men  (event_b_high_bist_men),
    .bist_wen  (event_b_high_bist_wen),
    .bist_ren  (event_b_high_bist_ren),
    .bist_addr (event_b_high_bist_addr),
    .bist_din  (event_b_high_bist_din),
    .dout_q    (event_b_high_dout)
  );

  mbist_collar #(.ADDR_BITS(6)) u_collar_event_b_high (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .compare    (bist_compare),
    .expected   (bist_expected),
    .clear      (bist_clear),
    .dout_q     (event_b_high_dout),
    .macro_en   (event_b_high_bist_en),
    .macro_men  (event_b_high_bist_men),
    .macro_wen  (event_b_high_bist_wen),
    .macro_ren  (event_b_high_bist_ren),
    .macro_addr (event_b_high_bist_addr),
    .macro_din  (event_b_high_bist_din),
    .fail       (collar_fail[13])
  );
endmodule
