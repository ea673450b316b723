// Power-virus probe

`timescale 1ns/1ps

// Registers of one lane and of the waveform, every target of a clocked assignment
`define LANE_STATE(k) { \
  bench.dut.u_lane_``k``.grid_men, bench.dut.u_lane_``k``.grid_wen, bench.dut.u_lane_``k``.grid_ren, bench.dut.u_lane_``k``.grid_addr, \
  bench.dut.u_lane_``k``.grid_din, bench.dut.u_lane_``k``.score, bench.dut.u_lane_``k``.score_valid, bench.dut.u_lane_``k``.stream_valid, \
  bench.dut.u_lane_``k``.stream_time, bench.dut.u_lane_``k``.stream_data, bench.dut.u_lane_``k``.point, bench.dut.u_lane_``k``.reading, \
  bench.dut.u_lane_``k``.beat, bench.dut.u_lane_``k``.realign_pass, bench.dut.u_lane_``k``.lane_selected, bench.dut.u_lane_``k``.address_eread, \
  bench.dut.u_lane_``k``.address_beat, bench.dut.u_lane_``k``.address_odd, bench.dut.u_lane_``k``.address_first, bench.dut.u_lane_``k``.address_last, \
  bench.dut.u_lane_``k``.macro_eread, bench.dut.u_lane_``k``.macro_beat, bench.dut.u_lane_``k``.macro_odd, bench.dut.u_lane_``k``.macro_first, \
  bench.dut.u_lane_``k``.macro_last, bench.dut.u_lane_``k``.input_eread, bench.dut.u_lane_``k``.input_beat, bench.dut.u_lane_``k``.input_odd, \
  bench.dut.u_lane_``k``.input_first, bench.dut.u_lane_``k``.input_last, bench.dut.u_lane_``k``.input_realign, bench.dut.u_lane_``k``.input_selected, \
  bench.dut.u_lane_``k``.hit_even, bench.dut.u_lane_``k``.hit_odd, bench.dut.u_lane_``k``.earliest_pmt_low, bench.dut.u_lane_``k``.earliest_time_copy, \
  bench.dut.u_lane_``k``.event_time, bench.dut.u_lane_``k``.residual_even, bench.dut.u_lane_``k``.residual_odd, bench.dut.u_lane_``k``.residual_valid, \
  bench.dut.u_lane_``k``.residual_first, bench.dut.u_lane_``k``.residual_last, bench.dut.u_lane_``k``.turnaround_open, bench.dut.u_lane_``k``.turnaround_cycles \
}

`define WAVEFORM_STATE { \
  bench.dut.u_waveform.state, bench.dut.u_waveform.step, bench.dut.u_waveform.bin_count, bench.dut.u_waveform.lane_select, \
  bench.dut.u_waveform.tail_first, bench.dut.u_waveform.result_vertex, bench.dut.u_waveform.result_charge, bench.dut.u_waveform.result_tag, \
  bench.dut.u_waveform.input_valid, bench.dut.u_waveform.input_time, bench.dut.u_waveform.input_data, bench.dut.u_waveform.input_hits_even, \
  bench.dut.u_waveform.input_hits_odd, bench.dut.u_waveform.bin_index, bench.dut.u_waveform.result_time, bench.dut.u_waveform.acceptance_sum, \
  bench.dut.u_waveform.bin_hit, bench.dut.u_waveform.beat_valid, bench.dut.u_waveform.beat_last, bench.dut.u_waveform.beat_count, \
  bench.dut.u_waveform.total, bench.dut.u_waveform.tail, bench.dut.u_waveform.base_even, bench.dut.u_waveform.base_odd \
}

module virus_probe;

  localparam int LANE_WIDTH = 512;
  localparam int WAVEFORM_WIDTH = 1024;

  reconstructor_tb bench ();

  integer trace;
  string path;

  logic [13:0] access;
  logic [13:0] access_before;
  logic [LANE_WIDTH-1:0] lane_now [8];
  logic [LANE_WIDTH-1:0] lane_before [8];
  logic [7:0] lane_beat;
  logic [63:0] lane_data [8];
  logic [63:0] lane_data_last [8];
  logic [WAVEFORM_WIDTH-1:0] waveform_now;
  logic [WAVEFORM_WIDTH-1:0] waveform_before;
  logic [863:0] bins_before;
  logic waveform_beat_before;
  logic transfer_before;
  logic config_before;
  logic last_before;
  logic [127:0] data_before;
  logic result_before;
  int binned_before;
  bit started;

  initial begin
    if (!$value$plusargs("virus_trace=%s", path))
      path = "virus_trace.txt";
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "virus: cannot open %s", path);
    $fwrite(trace, "# lane_bits %0d waveform_bits %0d\n", $bits(`LANE_STATE(0)), $bits(`WAVEFORM_STATE));
    $fwrite(trace, "# edge access lane_toggles_0..7 lane_beats lane_changed waveform_toggles waveform_beat bins_changed");
    $fwrite(trace, " event_take pass_start realign_start engine_waiting engine_idle hit_transfer hit_config hit_last hits_even hits_odd result binned\n");
    started = 1'b0;
  end

  function automatic int hit_count(input logic [63:0] record);
    int count;
    count = 0;
    for (int slot = 1; slot < 4; slot++)
      if (record[16*slot +: 16] != 16'hFFFF)
        count++;
    return count;
  endfunction

  // Sample between edges, once every register has settled
  always @(negedge bench.dut.clk) begin
    int toggles [8];
    int waveform_toggles;
    logic [7:0] lane_changed;
    logic bins_changed;

    access[0] = bench.dut.grid_0.men || bench.dut.grid_0.bist_men;
    access[1] = bench.dut.grid_1.men || bench.dut.grid_1.bist_men;
    access[2] = bench.dut.grid_2.men || bench.dut.grid_2.bist_men;
    access[3] = bench.dut.grid_3.men || bench.dut.grid_3.bist_men;
    access[4] = bench.dut.grid_4.men || bench.dut.grid_4.bist_men;
    access[5] = bench.dut.grid_5.men || bench.dut.grid_5.bist_men;
    access[6] = bench.dut.grid_6.men || bench.dut.grid_6.bist_men;
    access[7] = bench.dut.grid_7.men || bench.dut.grid_7.bist_men;
    access[8] = bench.dut.cal_even.men || bench.dut.cal_even.bist_men;
    access[9] = bench.dut.cal_odd.men || bench.dut.cal_odd.bist_men;
    access[10] = bench.dut.event_a_low.men || bench.dut.event_a_low.bist_men;
    access[11] = bench.dut.event_a_high.men || bench.dut.event_a_high.bist_men;
    access[12] = bench.dut.event_b_low.men || bench.dut.event_b_low.bist_men;
    access[13] = bench.dut.event_b_high.men || bench.dut.event_b_high.bist_men;

    lane_now[0] = LANE_WIDTH'(`LANE_STATE(0));
    lane_beat[0] = bench.dut.u_lane_0.input_beat && (!bench.dut.u_lane_0.input_realign || bench.dut.u_lane_0.input_selected);
    lane_data[0] = {bench.dut.u_lane_0.hit_even, bench.dut.u_lane_0.hit_odd, bench.dut.u_lane_0.stream_data};
    lane_now[1] = LANE_WIDTH'(`LANE_STATE(1));
    lane_beat[1] = bench.dut.u_lane_1.input_beat && (!bench.dut.u_lane_1.input_realign || bench.dut.u_lane_1.input_selected);
    lane_data[1] = {bench.dut.u_lane_1.hit_even, bench.dut.u_lane_1.hit_odd, bench.dut.u_lane_1.stream_data};
    lane_now[2] = LANE_WIDTH'(`LANE_STATE(2));
    lane_beat[2] = bench.dut.u_lane_2.input_beat && (!bench.dut.u_lane_2.input_realign || bench.dut.u_lane_2.input_selected);
    lane_data[2] = {bench.dut.u_lane_2.hit_even, bench.dut.u_lane_2.hit_odd, bench.dut.u_lane_2.stream_data};
    lane_now[3] = LANE_WIDTH'(`LANE_STATE(3));
    lane_beat[3] = bench.dut.u_lane_3.input_beat && (!bench.dut.u_lane_3.input_realign || bench.dut.u_lane_3.input_selected);
    lane_data[3] = {bench.dut.u_lane_3.hit_even, bench.dut.u_lane_3.hit_odd, bench.dut.u_lane_3.stream_data};
    lane_now[4] = LANE_WIDTH'(`LANE_STATE(4));
    lane_beat[4] = bench.dut.u_lane_4.input_beat && (!bench.dut.u_lane_4.input_realign || bench.dut.u_lane_4.input_selected);
    lane_data[4] = {bench.dut.u_lane_4.hit_even, bench.dut.u_lane_4.hit_odd, bench.dut.u_lane_4.stream_data};
    lane_now[5] = LANE_WIDTH'(`LANE_STATE(5));
    lane_beat[5] = bench.dut.u_lane_5.input_beat && (!bench.dut.u_lane_5.input_realign || bench.dut.u_lane_5.input_selected);
    lane_data[5] = {bench.dut.u_lane_5.hit_even, bench.dut.u_lane_5.hit_odd, bench.dut.u_lane_5.stream_data};
    lane_now[6] = LANE_WIDTH'(`LANE_STATE(6));
    lane_beat[6] = bench.dut.u_lane_6.input_beat && (!bench.dut.u_lane_6.input_realign || bench.dut.u_lane_6.input_selected);
    lane_data[6] = {bench.dut.u_lane_6.hit_even, bench.dut.u_lane_6.hit_odd, bench.dut.u_lane_6.stream_data};
    lane_now[7] = LANE_WIDTH'(`LANE_STATE(7));
    lane_beat[7] = bench.dut.u_lane_7.input_beat && (!bench.dut.u_lane_7.input_realign || bench.dut.u_lane_7.input_selected);
    lane_data[7] = {bench.dut.u_lane_7.hit_even, bench.dut.u_lane_7.hit_odd, bench.dut.u_lane_7.stream_data};
    waveform_now = WAVEFORM_WIDTH'(`WAVEFORM_STATE);

    // Count toggles at the edge just taken
    for (int k = 0; k < 8; k++) begin
      toggles[k] = started ? $countones(lane_now[k] ^ lane_before[k]) : 0;
      lane_changed[k] = started && lane_beat[k] && (lane_data[k] != lane_data_last[k]);
      if (lane_beat[k])
        lane_data_last[k] = lane_data[k];
      lane_before[k] = lane_now[k];
    end
    waveform_toggles = started ? $countones(waveform_now ^ waveform_before) : 0;
    bins_changed = started && (864'(bench.dut.u_waveform.bin_count) != bins_before);

    if (started)
      $fwrite(trace, "%0d %04h %0d %0d %0d %0d %0d %0d %0d %0d %02h %02h %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
              bench.cycle, access_before,
              toggles[0], toggles[1], toggles[2], toggles[3], toggles[4], toggles[5], toggles[6], toggles[7],
              lane_beat, lane_changed, waveform_toggles, waveform_beat_before, bins_changed,
              bench.dut.u_pass_control.event_take, bench.dut.u_pass_control.pass_start,
              bench.dut.u_pass_control.realign_start,
              bench.dut.u_pass_control.engine_free && !bench.dut.u_pass_control.take,
              bench.dut.u_pass_control.state == 2'd0,
              transfer_before, config_before, last_before,
              hit_count(data_before[63:0]), hit_count(data_before[127:64]), result_before, binned_before);

    // Keep what the next edge will take
    access_before = access;
    waveform_before = waveform_now;
    bins_before = 864'(bench.dut.u_waveform.bin_count);
    waveform_beat_before = bench.dut.u_waveform.beat_valid;
    binned_before = $countones(bench.dut.u_waveform.bin_hit);
    transfer_before = bench.rst_n && bench.hit_valid && bench.hit_ready === 1'b1;
    config_before = bench.hit_config;
    last_before = bench.hit_last;
    data_before = bench.hit_data;
    result_before = bench.rst_n && bench.res_valid === 1'b1 && bench.res_ready;
    started = 1'b1;
  end

  final
    $fclose(trace);

endmodule
