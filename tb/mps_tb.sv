`timescale 1ns/1ps

// Self-checking testbench of mps_top, one test for each +test= run

// xorshift32, so runs repeat exactly whatever the simulator's own seed
class random_source;
  int unsigned state = 32'h2545_f491;

  function int unsigned word();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function int below(int limit);
    return int'(word() % $unsigned(limit));
  endfunction
endclass

module mps_tb;

  import mps_model::*;

  localparam int ANSWER_NONE = 0;
  localparam int ANSWER_TAKEN = 1;
  localparam int ANSWER_ABORTED = 2;

  // clock and resets
  real period_ns = 8.51;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;

  // event lanes
  logic [7:0] lane_valid = '0;
  logic [7:0] lane_ready;
  logic [71:0] lane_pixel = '0;
  logic [95:0] lane_time = '0;
  logic lane_frame_end = 1'b0;

  // histogram stream
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [15:0] m_axis_tuser;

  // configuration
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic axil_phase;

  // scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mps_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_pixel(lane_pixel),
    .lane_time(lane_time),
    .lane_frame_end(lane_frame_end),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .axil_phase(axil_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  histogram_model model = new();

  string test_name = "workload";
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int error_count = 0;
  int print_limit = 40;

  // Held in a class, whose methods Verilator keeps as functions instead of
  // copying them into every caller.
  random_source generator = new();

  function automatic int unsigned random_word();
    return generator.word();
  endfunction

  function automatic int random_below(int limit);
    return generator.below(limit);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= print_limit) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Stimulus settings, changed by the tests

  int lane_rate [LANES];
  int pixel_base [LANES];
  int pixel_span [LANES];
  int script_pixel [LANES][$];
  int script_time [LANES][$];
  longint script_after [LANES];
  int script_gap [LANES];
  int time_low = 0;
  int time_high = 4095;
  bit edge_times = 0;
  bit marker_request = 0;

  // stream sink: 0 always ready, 1 random, 2 stalls at listed beats, 3 held low
  int sink_mode = 0;
  int sink_percent = 100;
  int stall_at_beat [BEATS];
  int stall_left = 0;

  // AXI4-Lite master, which can offer a read with a write
  bit pair_request = 0;
  bit pair_pending = 0;
  int pair_aw_hold = 0;
  int pair_w_hold = 0;
  int pair_ar_hold = 0;
  longint pair_answer_edge = -1;
  logic [15:0] pair_address = '0;
  logic [1:0] pair_response = '0;
  logic [31:0] pair_read_data = '0;
  bit pair_read_first = 0;
  bit axi_request = 0;
  bit axi_request_write = 0;
  logic [15:0] axi_request_address = '0;
  logic [31:0] axi_request_data = '0;
  logic [3:0] axi_request_strobe = '0;
  int axi_ready_percent = 100;
  bit axi_split = 0;
  bit axi_busy = 0;
  bit axi_write = 0;
  bit aw_done = 0;
  bit w_done = 0;
  bit ar_done = 0;
  int aw_hold = 0;
  int w_hold = 0;
  int ar_hold = 0;
  int axi_answer = ANSWER_NONE;
  logic [1:0] axi_response = '0;
  logic [31:0] axi_read_data = '0;
  longint axi_accept_cycle = -1;

  // map rewrite case: events of one pixel on two lanes are kept out of the model
  bit divert_on [LANES];
  int divert_pixel [LANES];
  longint divert_cycle [2][BINS];
  int divert_seen [2][BINS];
  longint rewrite_done_cycle [2][4];
  bit special_mp [MACRO_PIXELS];
  bit rewrite_check_on = 0;

  // GROUP writes under traffic: one stream in each partition, kept out of the model
  localparam int RACE_PIXEL = 300;
  localparam int EDGE_PIXEL = 301;
  bit group_race_on = 0;
  longint race_transfer_edge [4][64];

  // ------------------------------------------------------------------
  // Monitor state

  bit checks_on = 0;
  logic [7:0] lane_fire = '0;
  bit axi_edge = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit ar_fire = 0;
  bit b_fire = 0;
  bit r_fire = 0;
  logic [1:0] sampled_bresp = '0;
  logic [1:0] sampled_rresp = '0;
  logic [31:0] sampled_rdata = '0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_r = '0;
  logic previous_phase = 1'b0;
  bit both_low_before = 0;
  bit core_pin_before = 1;
  bit axil_pin_before = 1;
  longint divider_stop_cycle = -1;
  longint divider_restart_cycle = -1;
  int divider_restarts = 0;
  bit stream_waiting = 0;
  logic [80:0] held_beat = '0;
  bit stray_reported = 0;
  longint accepted_total = 0;
  longint markers_seen = 0;
  longint markers_dropped = 0;
  int beat_index = 0;
  int frame_errors = 0;
  longint first_beat_cycle = 0;
  longint core_release_cycle = 0;
  longint last_beat_cycle = 0;
  longint last_marker_cycle = 0;
  longint transfer_cycle [LANES];
  longint answer_cycle = 0;
  longint request_beat_cycle = 0;
  longint answer_rise_cycle = 0;
  bit answer_up = 0;
  int frames_checked = 0;
  int unsigned got [MACRO_PIXELS][BINS];
  int release_phase_count [3][2];

  // exact timing checks
  longint lanes_open_cycle = 0;
  bit marker_waiting = 0;
  longint marker_waiting_cycle = 0;
  bit marker_since_open = 0;
  longint last_transfer_cycle = 0;
  bit first_valid_seen = 0;
  longint reopen_cycle = -1;
  bit marker_near_reopen = 0;
  bit timed_lane [LANES];
  int timed_more [LANES];
  longint timed_transfer [LANES];
  longint axil_release_cycle = 0;
  longint first_core_assert = -1;
  longint first_axil_assert = -1;
  bit busy_at_axil_assert = 0;
  longint aw_edge = -1;
  longint w_edge = -1;
  longint ar_edge = -1;
  bit port_checks_on = 0;
  logic [7:0] ready_before = '0;

  // Set by a test that drops rst_n after a sample and before the coming
  // edge, so that the port model clears the core side at that edge as the
  // block does. The outputs it compares were sampled before the fall.
  bit core_fall_late = 0;

  // lookups of a lane at full rate, found from lane_ready
  localparam int STALLED_WORDS = 4;
  bit stalled_on = 0;
  int stalled_lane = 0;
  int stalled_pixel = 0;
  bit stalled_full = 0;
  bit stalled_tracking = 0;
  longint stalled_tracking_end = -1;
  int stalled_times [$];
  int stalled_words [$];
  longint stalled_exits [$];
  longint ready_low_samples = 0;

  // ------------------------------------------------------------------
  // Clock and the per-cycle loop. Outputs are sampled at the falling edge,
  // which gives exactly the values that the next rising edge takes, and
  // inputs change a fifth of a period after the rising edge.

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    foreach (lane_rate[i]) begin
      lane_rate[i] = 0;
      script_after[i] = 0;
      script_gap[i] = 0;
      pixel_base[i] = 0;
      pixel_span[i] = 1;
      divert_on[i] = 0;
      divert_pixel[i] = 0;
      timed_lane[i] = 0;
      timed_more[i] = 0;
      timed_transfer[i] = 0;
      transfer_cycle[i] = 0;
    end
    foreach (probe_loaded[l, p]) probe_loaded[l][p] = 0;
    foreach (second_slot_late[p, l, h, c]) second_slot_late[p][l][h][c] = 0;
    foreach (stall_at_beat[b]) stall_at_beat[b] = 0;
    foreach (special_mp[m]) special_mp[m] = 0;
    foreach (got[m, b]) got[m][b] = 0;
    foreach (release_phase_count[k, p]) release_phase_count[k][p] = 0;
    forever begin
      @(negedge clk);
      sample_and_check();
      @(posedge clk);
      cycle++;
      #(period_ns * 0.2);
      drive();
    end
  end

  // One step of the test: just after the rising edge, ahead of the drivers
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
  endtask

  // ------------------------------------------------------------------
  // Monitor and checks

  function automatic void sample_and_check();
    axi_edge = axil_phase;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!checks_on) begin
      lane_fire = '0;
      aw_fire = 0;
      w_fire = 0;
      ar_fire = 0;
      b_fire = 0;
      r_fire = 0;
      previous_phase = axil_phase;
      return;
    end
    check_phase();
    check_stream();

    // The model takes a marker one sample late, after the stream check,
    // because a marker at the edge before the last beat's edge is held.
    if (marker_waiting) begin
      marker_waiting = 0;
      take_marker(marker_waiting_cycle);
    end
    check_lanes();
    if (lane_frame_end && rst_n && cycle >= core_release_cycle + 2) begin
      marker_waiting = 1;
      marker_waiting_cycle = cycle;
      marker_since_open = 1;
      marker_near_reopen = 1;
    end
    check_axi();
    check_port();
  endfunction

  // Drain start and first beat: DRAIN_DELAY and the idle wait count from
  // the marker's edge, or from the edge before the last beat for a marker
  // that was held. The block must be empty by then, which we know only when
  // the lanes have been quiet for long.
  function automatic void take_marker(longint marker_cycle);
    int wait_cycles;
    markers_seen++;
    last_marker_cycle = marker_cycle;
    if (!model.marker(marker_cycle)) begin
      markers_dropped++;
      return;
    end
    model.pending[$].last_event_cycle = last_transfer_cycle;
    wait_cycles = int'(model.drain_delay) > DRAIN_MIN_WAIT ? int'(model.drain_delay) : DRAIN_MIN_WAIT;
    if (model.pending.size() == 1 && (marker_cycle - last_transfer_cycle > 600 || last_transfer_cycle < core_release_cycle)) begin
      // a marker in the clearing waits for its end
      model.pending[$].first_beat_due = marker_cycle + 1 + wait_cycles;
      if (model.pending[$].first_beat_due < lanes_open_cycle) model.pending[$].first_beat_due = lanes_open_cycle;
      model.pending[$].first_beat_due += FIRST_BEAT;
    end
  endfunction

  // The divider stops only while both resets are asserted. axil_phase still
  // toggles at the first two edges after the later fall, is low from the
  // third, and rises again at edge 5 after rst_n rises or edge 3 after
  // axil_rst_n rises, whichever comes first.
  function automatic void check_phase();
    bit both_low;
    longint due;
    both_low = !rst_n && !axil_rst_n;
    if (both_low && !both_low_before) begin
      divider_stop_cycle = cycle + 3;
      divider_restart_cycle = -1;
    end
    if (divider_stop_cycle >= 0) begin
      due = -1;
      if (rst_n && !core_pin_before) due = cycle + 5;
      if (axil_rst_n && !axil_pin_before) due = cycle + 3;
      if (due >= 0 && (divider_restart_cycle < 0 || due < divider_restart_cycle)) divider_restart_cycle = due;
    end
    both_low_before = both_low;
    core_pin_before = rst_n;
    axil_pin_before = axil_rst_n;

    if (divider_stop_cycle >= 0 && cycle >= divider_stop_cycle
        && (divider_restart_cycle < 0 || cycle < divider_restart_cycle)) begin
      if (axil_phase !== 1'b0) fail("axil_phase high while the divider must be stopped");
    end else if (divider_stop_cycle >= 0 && cycle == divider_restart_cycle) begin
      if (axil_phase !== 1'b1) fail("the divider did not restart at its edge after the first reset release");
      divider_stop_cycle = -1;
      divider_restarts++;
    end else if (axil_phase === previous_phase) begin
      fail("axil_phase did not alternate");
    end
    previous_phase = axil_phase;
  endfunction

  function automatic void check_stream();
    logic [80:0] beat;
    beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (!rst_n) begin
      if (m_axis_tvalid) fail("m_axis_tvalid high during core reset");
      stream_waiting = 0;
      return;
    end
    if (stream_waiting) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was taken");
      else if (beat != held_beat) fail("beat changed while it waited for m_axis_tready");
    end
    stream_waiting = m_axis_tvalid && !m_axis_tready;
    held_beat = beat;
    if (!m_axis_tvalid) return;
    if (model.pending.size() == 0) begin
      if (!stray_reported) fail("m_axis_tvalid high with no frame to drain");
      stray_reported = 1;
      return;
    end
    if (!first_valid_seen) begin
      first_valid_seen = 1;
      if (model.pending[0].first_beat_due >= 0 && cycle != model.pending[0].first_beat_due) begin
        fail($sformatf("frame %0d: first beat offered at cycle %0d, expected %0d (marker at %0d)",
                       model.pending[0].frame_number, cycle, model.pending[0].first_beat_due,
                       model.pending[0].marker_cycle));
      end
    end
    if (m_axis_tready) take_beat();
  endfunction

  function automatic void take_beat();
    frame_record frame;
    int macro_pixel;
    int bin;
    int value;
    int wait_cycles;
    frame = model.pending[0];
    if (beat_index == 0) begin
      first_beat_cycle = cycle;
      frame_errors = 0;
      if (cycle - frame.marker_cycle < longint'(frame.drain_delay) + 1) begin
        fail($sformatf("first beat %0d cycles after the marker, DRAIN_DELAY is %0d",
                       cycle - frame.marker_cycle, frame.drain_delay));
      end

      // The block is empty at E12 at the earliest, for an event whose
      // requests are all dropped, so S >= E0 + 22 for the frame's last event.
      if (cycle < frame.last_event_cycle + 1 + 22 + FIRST_BEAT) begin
        fail($sformatf("first beat %0d cycles after the frame's last event", cycle - frame.last_event_cycle));
      end
    end
    if (m_axis_tuser != frame.beat_user()) begin
      fail($sformatf("beat %0d: tuser 0x%04h, expected 0x%04h (frame %0d, phase %0d)",
                     beat_index, m_axis_tuser, frame.beat_user(), frame.frame_number, frame.phase));
    end
    if (m_axis_tlast != (beat_index == BEATS - 1)) begin
      fail($sformatf("beat %0d: tlast %0d", beat_index, m_axis_tlast));
    end
    for (int half = 0; half < 2; half++) begin
      for (int odd = 0; odd < 2; odd++) begin
        macro_pixel = beat_macro_pixel(beat_index, half);
        bin = beat_bin(beat_index, odd);
        value = int'(m_axis_tdata[32 * half + 16 * odd +: 16]);
        got[macro_pixel][bin] = value;
        if (!special_mp[macro_pixel] && value != frame.counts[macro_pixel][bin]) begin
          frame_errors++;
          if (frame_errors <= print_limit / 5) begin
            fail($sformatf("frame %0d beat %0d: macro-pixel %0d bin %0d is %0d, expected %0d",
                           frame.frame_number, beat_index, macro_pixel, bin, value,
                           frame.counts[macro_pixel][bin]));
          end
        end
      end
    end
    beat_index++;
    if (beat_index == BEATS) begin
      last_beat_cycle = cycle;
      frames_checked++;
      $display("cycle %0d: frame %0d (phase %0d) drained, %0d mismatches, first beat %0d cycles after its marker",
               cycle, frame.frame_number, frame.phase, frame_errors, first_beat_cycle - frame.marker_cycle);
      if (rewrite_check_on) check_rewrite_counts();
      model.drain_ended();
      beat_index = 0;
      first_valid_seen = 0;
      reopen_cycle = cycle + 2;
      marker_near_reopen = marker_waiting;
      if (model.pending.size() > 0) begin
        wait_cycles = int'(model.drain_delay) > DRAIN_MIN_WAIT ? int'(model.drain_delay) : DRAIN_MIN_WAIT;
        model.pending[0].first_beat_due = cycle + wait_cycles + FIRST_BEAT;
      end
    end
  endfunction

  function automatic void check_lanes();
    bit closed;
    int pixel;
    int time_value;
    closed = !rst_n || cycle < lanes_open_cycle || model.marker_active;
    if (closed && lane_ready != 0) begin
      fail($sformatf("lane_ready 0x%02h while the lanes must be closed (reset %0d, clearing %0d, frame end %0d)",
                     lane_ready, !rst_n, cycle < lanes_open_cycle, model.marker_active));
    end

    // the edges at which the lanes open again, after clearing and after a drain
    if (rst_n && cycle == lanes_open_cycle && !marker_since_open && lane_ready != 8'hff) begin
      fail($sformatf("lane_ready 0x%02h at the end of clearing, expected 0xff", lane_ready));
    end
    if (rst_n && cycle == reopen_cycle && !marker_near_reopen && !model.marker_active && lane_ready != 8'hff) begin
      fail($sformatf("lane_ready 0x%02h in the second cycle after a drain ended, expected 0xff", lane_ready));
    end

    // Credits are taken only by transfers, so while the lanes are open a
    // lane_ready falls only at an edge at which that lane took an event.
    if (!closed && (ready_before & ~lane_ready & ~lane_fire) != 0) begin
      fail($sformatf("lane_ready fell from 0x%02h to 0x%02h without a transfer on those lanes", ready_before, lane_ready));
    end
    ready_before = closed ? 8'h00 : lane_ready;
    if (!closed && lane_ready != 8'hff) ready_low_samples++;

    // Once a lane that offers an event every cycle has run out of credits,
    // it never gets back more than one: a lookup at edge L returns one at
    // L + 1, so lane_ready is high after edge s exactly when a lookup was
    // made at s - 1, and its requests leave the lookup register at s + 1.
    if (stalled_on && rst_n) begin
      if (!stalled_full && !lane_ready[stalled_lane] && stalled_times.size() > 0) begin
        stalled_full = 1;
        stalled_tracking = 1;
        stalled_exits.delete();
        repeat (stalled_times.size() - 8) stalled_exits.push_back(-1);
      end else if (stalled_tracking) begin
        if (lane_ready[stalled_lane]) stalled_exits.push_back(cycle + 1);
        if (!lane_valid[stalled_lane]) begin
          stalled_tracking = 0;
          stalled_tracking_end = cycle;
        end
      end
    end

    lane_fire = rst_n ? (lane_valid & lane_ready) : 8'h00;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_fire[lane]) continue;
      pixel = int'(lane_pixel[9 * lane +: 9]);
      time_value = int'(lane_time[12 * lane +: 12]);
      accepted_total++;
      transfer_cycle[lane] = cycle;
      last_transfer_cycle = cycle;
      if (timed_lane[lane]) begin
        // a timed probe counts its own events, which follow on consecutive edges
        if (cycle != timed_transfer[lane]) begin
          fail($sformatf("lane %0d: timed event transferred at cycle %0d, expected %0d", lane, cycle, timed_transfer[lane]));
        end
        timed_transfer[lane]++;
        if (timed_more[lane] > 0) timed_more[lane]--;
        else timed_lane[lane] = 0;
      end else if (group_race_on && lane % 2 == 0 && pixel == RACE_PIXEL) begin
        // raced against a GROUP write, checked after the drain
        if (time_value >= 64 && time_value < 128) race_transfer_edge[lane / 2][time_value - 64] = cycle + 1;
      end else if (divert_on[lane] && pixel == divert_pixel[lane]) begin
        record_diverted(lane, time_value);
      end else if (stalled_on && lane == stalled_lane && pixel >= stalled_pixel && pixel < stalled_pixel + STALLED_WORDS) begin
        stalled_times.push_back(time_value);
        stalled_words.push_back(pixel - stalled_pixel);
      end else begin
        model.add_event(lane, pixel, time_value);
      end
    end
  endfunction

  function automatic void check_axi();
    if (!axil_rst_n) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail("AXI4-Lite ready or valid output high during axil_rst_n");
      end
      aw_fire = 0;
      w_fire = 0;
      ar_fire = 0;
      b_fire = 0;
      r_fire = 0;
      b_waiting = 0;
      r_waiting = 0;
      return;
    end
    if (!axi_edge) begin
      aw_fire = 0;
      w_fire = 0;
      ar_fire = 0;
      b_fire = 0;
      r_fire = 0;
      return;
    end

    // answers only to an outstanding access, and held until taken
    if (s_axil_bvalid && !(axi_busy && axi_write && aw_done && w_done)) begin
      fail("BVALID without an outstanding write");
    end
    if (s_axil_rvalid && !(axi_busy && ar_done && (!axi_write || pair_pending && pair_read_first))) begin
      fail("RVALID without an outstanding read");
    end
    if (b_waiting && (!s_axil_bvalid || s_axil_bresp != held_bresp)) begin
      fail("B answer changed before it was taken");
    end
    if (r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != held_r)) begin
      fail("R answer changed before it was taken");
    end
    b_waiting = s_axil_bvalid && !s_axil_bready;
    r_waiting = s_axil_rvalid && !s_axil_rready;
    held_bresp = s_axil_bresp;
    held_r = {s_axil_rresp, s_axil_rdata};

    aw_fire = s_axil_awvalid && s_axil_awready;
    w_fire = s_axil_wvalid && s_axil_wready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    if (aw_fire) aw_edge = cycle + 1;
    if (w_fire) w_edge = cycle + 1;
    if (ar_fire) ar_edge = cycle + 1;
    b_fire = s_axil_bvalid && s_axil_bready && axi_busy && axi_write && aw_done && w_done;
    r_fire = s_axil_rvalid && s_axil_rready && axi_busy && ar_done && (!axi_write || pair_pending && pair_read_first);
    if (b_fire || r_fire) answer_cycle = cycle;
    // edges of the last request beat and of the answer's rise
    if (aw_fire || w_fire || ar_fire) request_beat_cycle = cycle + 1;
    if ((s_axil_bvalid || s_axil_rvalid) && !answer_up) answer_rise_cycle = cycle - 1;
    answer_up = s_axil_bvalid || s_axil_rvalid;
    sampled_bresp = s_axil_bresp;
    sampled_rresp = s_axil_rresp;
    sampled_rdata = s_axil_rdata;
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite port model. Every ready and valid output is predicted for
  // each axil_clk edge from the slave's handshake rules, the core side's
  // answer times and both reset sequences, and compared in every cycle.

  typedef enum int {CORE_IDLE, CORE_PART, CORE_LOADED, CORE_ANSWER} core_state_t;

  bit port_core_sync [2] = '{0, 0};
  bit port_axil_sync [2] = '{0, 0};
  bit port_core_seen [2] = '{1, 1};
  bit port_axil_seen [2] = '{1, 1};
  bit port_axil_flush = 1;
  bit port_core_flush [2] = '{1, 1};
  bit port_awready = 0;
  bit port_wready = 0;
  bit port_arready = 0;
  bit port_bvalid = 0;
  bit port_rvalid = 0;
  bit port_aw_held = 0;
  bit port_w_held = 0;
  bit port_ar_held = 0;
  bit port_strobe_ok = 0;
  bit port_write_error = 0;
  bit port_read_error = 0;
  bit port_request = 0;
  bit port_request_write = 0;
  bit port_request_tag = 0;
  logic [13:0] port_write_address = '0;
  logic [13:0] port_read_address = '0;
  bit port_running = 0;
  core_state_t port_state = CORE_IDLE;
  bit port_access_tag = 0;
  int port_part_left = 0;
  bit port_answer_valid = 0;
  bit port_answer_tag = 0;
  bit port_answer_error = 0;
  bit port_core_ready = 0;
  longint port_clearing_end = 0;
  logic [40:0] port_outputs_before = '0;
  bit port_edge_before = 0;
  bit port_core_pin_before = 1;
  longint port_close_edge = -1;
  longint port_ready_low_from = -1;
  longint port_ready_low_until = -1;

  // both resets held long enough for every flush, as at the end of bring-up
  function automatic void port_model_reset();
    port_core_sync = '{0, 0};
    port_axil_sync = '{0, 0};
    port_core_seen = '{1, 1};
    port_axil_seen = '{1, 1};
    port_axil_flush = 1;
    port_core_flush = '{1, 1};
    {port_awready, port_wready, port_arready, port_bvalid, port_rvalid} = '0;
    {port_aw_held, port_w_held, port_ar_held, port_strobe_ok, port_write_error, port_read_error} = '0;
    {port_request, port_request_write, port_request_tag} = '0;
    port_write_address = '0;
    port_read_address = '0;
    port_running = 0;
    port_state = CORE_IDLE;
    port_access_tag = 0;
    port_part_left = 0;
    {port_answer_valid, port_answer_tag, port_answer_error, port_core_ready} = '0;
  endfunction

  // Called at every sample: asynchronous clears, the comparison, then the
  // state after the coming edge.
  function automatic void check_port();
    bit core_pin;
    logic [40:0] outputs;
    bit core_reset_n;
    bit axil_reset_n;
    bit core_reset_seen;
    bit axil_reset_seen;
    bit core_reset_flush;
    bit aw_fire_now;
    bit w_fire_now;
    bit ar_fire_now;
    bit core_blocked;
    bit can_start;
    bit write_go;
    bit read_go;
    bit write_refused;
    bit read_refused;
    bit launch;
    bit answer_take;
    bit answer_abort;
    bit request_done;
    bit write_answer;
    bit read_answer;
    bit answer_slverr;
    bit aw_next;
    bit w_next;
    bit ar_next;
    bit request_next;
    bit bvalid_next;
    bit rvalid_next;
    bit idle_next;
    bit open_next;
    logic [13:0] address;
    bit is_local;
    bit is_group;
    bit is_map;
    bit start;
    bit start_part;
    bit start_local;
    bit part_done;
    core_state_t state_next;
    bit clearing;
    bit axil_edge_next;
    bit flush_before;
    bit answer_tag_before;

    // asynchronous assertion
    // rst_n clears only the core side. AWREADY and ARREADY are cleared
    // by axil_rst_n alone and otherwise change only at axil_clk edges.
    core_pin = rst_n && !core_fall_late;
    if (!core_pin) begin
      port_core_sync = '{0, 0};
      port_running = 0;
      port_state = CORE_IDLE;
      port_access_tag = 0;
    end
    if (!axil_rst_n) begin
      port_axil_sync = '{0, 0};
      {port_awready, port_wready, port_arready, port_bvalid, port_rvalid} = '0;
      {port_aw_held, port_w_held, port_ar_held} = '0;
      {port_strobe_ok, port_write_error, port_read_error} = '0;
    end
    core_reset_n = port_core_sync[1];
    axil_reset_n = port_axil_sync[1];

    // Outside axil_rst_n no handshake output may change over a clk edge
    // that is not an axil_clk edge, whatever rst_n does.
    outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
               s_axil_bresp, s_axil_rresp, s_axil_rdata};
    if (port_checks_on && axil_rst_n && !port_edge_before && outputs !== port_outputs_before) begin
      fail($sformatf("AXI4-Lite port: outputs changed over a clk edge that is not an axil_clk edge (AW/W/AR ready %b%b%b before, %b%b%b now)",
                     port_outputs_before[40], port_outputs_before[39], port_outputs_before[38],
                     s_axil_awready, s_axil_wready, s_axil_arready));
    end
    port_outputs_before = outputs;
    port_edge_before = axil_phase || !axil_rst_n;

    // Under rst_n the core side closes at edge a, the first clk edge after
    // the fall. AWREADY and ARREADY may still be high at edge a and at the
    // first axil_clk edge after it, and are low from that edge through
    // edge 530 after the rise.
    if (!core_pin && port_core_pin_before) begin
      port_close_edge = cycle + 1;
      port_ready_low_from = port_close_edge + (axil_phase ? 2 : 1);
      port_ready_low_until = -1;
    end
    if (core_pin && !port_core_pin_before) port_ready_low_until = cycle + LANES_OPEN;
    port_core_pin_before = core_pin;
    if (port_checks_on && port_ready_low_from >= 0 && cycle >= port_ready_low_from
        && (port_ready_low_until < 0 || cycle <= port_ready_low_until) && (s_axil_awready || s_axil_arready)) begin
      fail($sformatf("AXI4-Lite port: AW/AR ready %b%b after edge a + %0d of a core reset, expected 00",
                     s_axil_awready, s_axil_arready, cycle - port_close_edge));
    end

    if (port_checks_on) begin
      if (s_axil_awready !== port_awready || s_axil_wready !== port_wready || s_axil_arready !== port_arready
          || s_axil_bvalid !== port_bvalid || s_axil_rvalid !== port_rvalid
          || (port_bvalid && s_axil_bresp !== {port_write_error, 1'b0})
          || (port_rvalid && s_axil_rresp !== {port_read_error, 1'b0})) begin
        fail($sformatf("AXI4-Lite port: AW/W/AR ready %b%b%b B/R valid %b%b resp %b/%b, expected %b%b%b %b%b %b/%b",
                             s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                             s_axil_bresp, s_axil_rresp, port_awready, port_wready, port_arready, port_bvalid, port_rvalid,
                             {port_write_error, 1'b0}, {port_read_error, 1'b0}));
      end
    end

    // levels that cross between the clocks
    core_reset_seen = port_core_seen[1];
    axil_reset_seen = port_axil_seen[1];
    core_reset_flush = port_core_flush[1];
    clearing = !core_pin || cycle < port_clearing_end;

    // AXI4-Lite side, for the coming edge
    aw_fire_now = s_axil_awvalid && port_awready;
    w_fire_now = s_axil_wvalid && port_wready;
    ar_fire_now = s_axil_arvalid && port_arready;
    core_blocked = core_reset_seen || !port_core_ready;
    can_start = !port_request && !port_bvalid && !port_rvalid;
    write_go = can_start && port_aw_held && port_w_held;
    read_go = can_start && port_ar_held && !port_aw_held && !port_w_held;
    write_refused = write_go && (!port_strobe_ok || core_blocked);
    read_refused = read_go && core_blocked;
    launch = (write_go || read_go) && !write_refused && !read_refused;
    answer_take = port_request && !core_reset_seen && port_answer_valid && port_answer_tag == port_request_tag;
    answer_abort = port_request && !answer_take && core_blocked;
    request_done = answer_take || answer_abort;
    write_answer = (request_done && port_request_write) || write_refused;
    read_answer = (request_done && !port_request_write) || read_refused;
    answer_slverr = answer_abort || write_refused || read_refused || port_answer_error;
    aw_next = (port_aw_held || aw_fire_now) && !write_answer;
    w_next = (port_w_held || w_fire_now) && !write_answer;
    ar_next = (port_ar_held || ar_fire_now) && !read_answer;
    request_next = launch || (port_request && !request_done);
    bvalid_next = write_answer || (port_bvalid && !s_axil_bready);
    rvalid_next = read_answer || (port_rvalid && !s_axil_rready);
    idle_next = !aw_next && !w_next && !ar_next && !request_next && !bvalid_next && !rvalid_next;
    open_next = idle_next && !core_blocked;

    // core side, for the coming edge
    address = port_request_write ? port_write_address : port_read_address;
    is_local = address[13:3] == '0 && address[2:0] <= 3'd4;
    is_group = address[13:6] == 8'h10;
    is_map = address[13:12] == 2'b01;
    start = port_running && port_state == CORE_IDLE && port_request && !axil_reset_seen;
    start_part = start && (is_group || is_map);
    start_local = start && !is_group && !is_map;
    part_done = port_state == CORE_PART && port_part_left == 0;
    state_next = port_state;
    case (port_state)
      CORE_IDLE: if (start_part) state_next = CORE_PART; else if (start_local) state_next = CORE_LOADED;
      CORE_PART: if (part_done) state_next = CORE_LOADED;
      CORE_LOADED: state_next = axil_reset_seen ? CORE_IDLE : CORE_ANSWER;
      default: if (!port_request || axil_reset_seen) state_next = CORE_IDLE;
    endcase

    axil_edge_next = axil_phase;
    flush_before = port_axil_flush;
    answer_tag_before = port_answer_tag;

    // the coming clk edge
    if (core_reset_flush) begin
      {port_answer_valid, port_answer_tag, port_answer_error, port_core_ready} = '0;
    end else begin
      if (start_local) begin
        port_answer_tag = port_request_tag;
        port_answer_error = !is_local;
      end
      if (part_done) begin
        port_answer_tag = port_access_tag;
        port_answer_error = 0;
      end
      if (port_state == CORE_LOADED) port_answer_valid = !axil_reset_seen;
      if (port_state == CORE_ANSWER && state_next == CORE_IDLE) port_answer_valid = 0;
      port_core_ready = port_running && !clearing && !axil_reset_seen && (state_next == CORE_IDLE || port_request);
    end
    if (core_reset_n) begin
      if (start) port_access_tag = port_request_tag;
      if (start_part) port_part_left = is_map && !port_request_write ? 4 : 2;
      else if (port_state == CORE_PART && port_part_left > 0) port_part_left--;
      port_state = state_next;
      port_running = 1;
    end
    // two-stage shifts, the later stage first
    port_core_flush[1] = port_core_flush[0];
    port_core_flush[0] = core_reset_seen;
    port_axil_flush = axil_reset_seen;
    port_core_seen[1] = port_core_seen[0];
    port_core_seen[0] = !core_reset_n;
    port_axil_seen[1] = port_axil_seen[0];
    port_axil_seen[0] = !axil_reset_n;
    port_core_sync[1] = core_pin && port_core_sync[0];
    port_core_sync[0] = core_pin;

    // the coming axil_clk edge
    if (axil_edge_next) begin
      if (axil_reset_n) begin
        port_awready = !aw_next && !core_blocked && (w_next || idle_next);
        port_arready = !ar_next && open_next;
        port_wready = !w_next && (aw_next || open_next);
        port_bvalid = bvalid_next;
        port_rvalid = rvalid_next;
        port_aw_held = aw_next;
        port_w_held = w_next;
        port_ar_held = ar_next;
        if (w_fire_now) port_strobe_ok = s_axil_wstrb == 4'hf;
        if (write_answer) port_write_error = answer_slverr;
        if (read_answer) port_read_error = answer_slverr;
      end
      if (flush_before) begin
        port_request = 0;
        port_request_write = 0;
        port_request_tag = 0;
        port_write_address = '0;
        port_read_address = '0;
      end else begin
        if (!port_request && !launch) begin
          port_request_write = aw_next || w_next;
          port_request_tag = !answer_tag_before;
        end
        port_request = request_next;
        if (aw_fire_now) port_write_address = s_axil_awaddr[15:2];
        if (ar_fire_now) port_read_address = s_axil_araddr[15:2];
      end
      port_axil_sync[1] = axil_rst_n && port_axil_sync[0];
      port_axil_sync[0] = axil_rst_n;
    end
  endfunction

  // ------------------------------------------------------------------
  // Drivers

  function automatic void drive();
    drive_lanes();
    drive_sink();
    drive_axi();
    lane_frame_end = marker_request;
    marker_request = 0;
  endfunction

  function automatic int pick_time(int lane, int pixel);
    logic [15:0] entry;
    logic [7:0] dest;
    int low;
    int high;
    int shift;
    int choice;
    if (!edge_times) return time_low + random_below(time_high - time_low + 1);
    entry = model.phase ? model.map[lane][pixel][31:16] : model.map[lane][pixel][15:0];
    dest = random_below(2) == 0 ? entry[7:0] : entry[15:8];
    low = model.group[dest[5:0]][11:0];
    high = model.group[dest[5:0]][23:12];
    shift = model.group[dest[5:0]][26:24];
    choice = random_below(9);
    case (choice)
      0: return (low - 1) & 4095;
      1: return low;
      2: return high;
      3: return (high + 1) & 4095;
      4: return (low + (127 << shift)) & 4095;
      5: return (low + (128 << shift) - 1) & 4095;
      6: return (low + (128 << shift)) & 4095;
      default: return random_below(4096);
    endcase
  endfunction

  function automatic void drive_lanes();
    int pixel;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && !lane_fire[lane]) continue;
      if (script_pixel[lane].size() > 0 && cycle >= script_after[lane]) begin
        lane_valid[lane] = 1'b1;
        lane_pixel[9 * lane +: 9] = 9'(script_pixel[lane].pop_front());
        lane_time[12 * lane +: 12] = 12'(script_time[lane].pop_front());
        if (script_gap[lane] > 0) script_after[lane] = cycle + script_gap[lane];
      end else if (lane_rate[lane] > 0 && random_below(100) < lane_rate[lane]) begin
        pixel = pixel_base[lane] + random_below(pixel_span[lane]);
        lane_valid[lane] = 1'b1;
        lane_pixel[9 * lane +: 9] = 9'(pixel);
        lane_time[12 * lane +: 12] = 12'(pick_time(lane, pixel));
      end else begin
        lane_valid[lane] = 1'b0;
      end
    end
  endfunction

  function automatic void drive_sink();
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
      return;
    end
    case (sink_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = random_below(100) < sink_percent;
      2: begin
        if (m_axis_tvalid && stall_at_beat[beat_index] > 0) begin
          stall_left = stall_at_beat[beat_index] - 1;
          stall_at_beat[beat_index] = 0;
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
      default: m_axis_tready = 1'b0;
    endcase
  endfunction

  // The master moves only just after an axil_clk edge, found from axil_phase
  function automatic void drive_axi();
    if (axi_edge && pair_pending && (pair_read_first ? r_fire : b_fire)) begin
      // the first access of a pair is answered, the other follows
      pair_pending = 0;
      pair_response = pair_read_first ? sampled_rresp : sampled_bresp;
      pair_read_data = sampled_rdata;
      pair_answer_edge = cycle;
      axi_write = pair_read_first;
    end else if (axi_edge && (b_fire || r_fire)) begin
      axi_busy = 0;
      axi_answer = ANSWER_TAKEN;
      axi_response = b_fire ? sampled_bresp : sampled_rresp;
      axi_read_data = b_fire ? '0 : sampled_rdata;
    end
    if (!axil_rst_n) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      if (axi_busy) begin
        axi_busy = 0;
        pair_pending = 0;
        axi_answer = ANSWER_ABORTED;
      end
      return;
    end
    if (!axi_edge) return;

    if (aw_fire) begin
      s_axil_awvalid = 1'b0;
      aw_done = 1;
    end
    if (w_fire) begin
      s_axil_wvalid = 1'b0;
      w_done = 1;
    end
    if (ar_fire) begin
      s_axil_arvalid = 1'b0;
      ar_done = 1;
    end
    if (axi_busy && axi_accept_cycle < 0 && (axi_write ? (aw_done && w_done) : ar_done)) begin
      axi_accept_cycle = cycle;
    end

    // split address and data beats
    if (axi_busy && axi_write) begin
      if (!aw_done && !s_axil_awvalid) begin
        if (aw_hold == 0) s_axil_awvalid = 1'b1;
        else aw_hold--;
      end
      if (!w_done && !s_axil_wvalid) begin
        if (w_hold == 0) s_axil_wvalid = 1'b1;
        else w_hold--;
      end
    end
    if (axi_busy && pair_pending && !ar_done && !s_axil_arvalid) begin
      if (ar_hold == 0) s_axil_arvalid = 1'b1;
      else ar_hold--;
    end

    s_axil_bready = random_below(100) < axi_ready_percent;
    s_axil_rready = random_below(100) < axi_ready_percent;

    if (axi_request && !axi_busy) begin
      axi_request = 0;
      axi_busy = 1;
      axi_write = axi_request_write;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
      aw_edge = -1;
      w_edge = -1;
      ar_edge = -1;
      axi_accept_cycle = -1;
      if (axi_write) begin
        aw_hold = 0;
        w_hold = 0;
        ar_hold = 0;
        if (pair_request) begin
          aw_hold = pair_aw_hold;
          w_hold = pair_w_hold;
          ar_hold = pair_ar_hold;
        end else if (axi_split) begin
          case (random_below(3))
            0: aw_hold = 1 + random_below(2);
            1: w_hold = 1 + random_below(2);
            default: ;
          endcase
        end
        s_axil_awaddr = axi_request_address;
        s_axil_wdata = axi_request_data;
        s_axil_wstrb = axi_request_strobe;
        s_axil_awvalid = aw_hold == 0;
        s_axil_wvalid = w_hold == 0;
        if (aw_hold > 0) aw_hold--;
        if (w_hold > 0) w_hold--;
        pair_pending = pair_request;
        if (pair_request) begin
          s_axil_araddr = pair_address;
          s_axil_arvalid = ar_hold == 0;
          if (ar_hold > 0) ar_hold--;
        end
        pair_request = 0;
      end else begin
        s_axil_araddr = axi_request_address;
        s_axil_arvalid = 1'b1;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Services. Verilator inlines every task into its caller, and one copy of
  // a long task at each call site made the test process too large for the
  // C++ compiler. The register accesses, resets, traffic waits and frame
  // ends therefore run in a service process, and the tests hand them over
  // and wait for them to finish, all within the same time step.

  typedef enum int {
    OP_AXI_START, OP_AXI_WAIT, OP_REG_WRITE, OP_REG_READ, OP_REG_CHECK, OP_STATUS_CHECK,
    OP_TIMED_WRITE, OP_WRITE_WITH_READ, OP_ANSWER_TIME_CHECK, OP_ACCESS_LENGTH,
    OP_BRING_UP, OP_WAIT_LANES_OPEN, OP_PULSE_RESET,
    OP_STOP_TRAFFIC, OP_SEND_MARKER, OP_WAIT_DRAINED, OP_END_FRAME, OP_WAIT_SCRIPTED
  } operation_t;

  // request and results
  operation_t operation = OP_AXI_START;
  int unsigned operations_asked = 0;
  int unsigned operations_done = 0;
  bit operation_write = 0;
  bit operation_stagger = 0;
  logic [15:0] operation_address = '0;
  logic [15:0] operation_read_address = '0;
  logic [31:0] operation_data = '0;
  logic [31:0] operation_mask = '0;
  logic [3:0] operation_strobe = '0;
  longint operation_edge = 0;
  longint operation_marker_edge = 0;
  int operation_count = 0;
  string operation_text = "";
  int result_answer = ANSWER_NONE;
  logic [1:0] result_response = '0;
  logic [31:0] result_data = '0;
  int result_length = 0;

  initial begin
    forever begin
      wait (operations_done != operations_asked);
      case (operation)
        OP_AXI_START: serve_axi_start(operation_write, operation_address, operation_data, operation_strobe);
        OP_AXI_WAIT: serve_axi_wait(result_answer, result_response, result_data);
        OP_REG_WRITE: serve_reg_write(operation_address, operation_data, operation_strobe);
        OP_REG_READ: serve_reg_read(operation_address, result_data, result_response);
        OP_REG_CHECK: serve_reg_check(operation_address);
        OP_STATUS_CHECK: serve_status_check(operation_mask, operation_data, operation_text);
        OP_TIMED_WRITE: serve_timed_write(operation_address, operation_data, operation_edge, operation_marker_edge);
        OP_WRITE_WITH_READ: serve_write_with_read(operation_address, operation_data, operation_read_address);
        OP_ANSWER_TIME_CHECK: serve_answer_time_check(operation_write, operation_address, operation_count);
        OP_ACCESS_LENGTH: serve_access_length(operation_write, operation_address, result_length);
        OP_BRING_UP: serve_bring_up();
        OP_WAIT_LANES_OPEN: serve_wait_lanes_open();
        OP_PULSE_RESET: serve_pulse_reset(operation_count, operation_stagger);
        OP_STOP_TRAFFIC: serve_stop_traffic(operation_count);
        OP_SEND_MARKER: serve_send_marker();
        OP_WAIT_DRAINED: serve_wait_drained(operation_count);
        OP_END_FRAME: serve_end_frame();
        default: serve_wait_scripted(operation_count);
      endcase
      operations_done++;
    end
  end

  task automatic perform(operation_t requested);
    operation = requested;
    operations_asked++;
    wait (operations_done == operations_asked);
  endtask

  task automatic axi_start(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    operation_write = write;
    operation_address = address;
    operation_data = data;
    operation_strobe = strobe;
    perform(OP_AXI_START);
  endtask

  task automatic axi_wait(output int answer, output logic [1:0] response, output logic [31:0] data);
    perform(OP_AXI_WAIT);
    answer = result_answer;
    response = result_response;
    data = result_data;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    operation_address = address;
    operation_data = data;
    operation_strobe = strobe;
    perform(OP_REG_WRITE);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    operation_address = address;
    perform(OP_REG_READ);
    data = result_data;
    response = result_response;
  endtask

  task automatic reg_check(logic [15:0] address);
    operation_address = address;
    perform(OP_REG_CHECK);
  endtask

  task automatic status_check(logic [31:0] mask, logic [31:0] expected, string when);
    operation_mask = mask;
    operation_data = expected;
    operation_text = when;
    perform(OP_STATUS_CHECK);
  endtask

  task automatic timed_write(logic [15:0] address, logic [31:0] data, longint beat_edge, longint marker_edge = -1);
    operation_address = address;
    operation_data = data;
    operation_edge = beat_edge;
    operation_marker_edge = marker_edge;
    perform(OP_TIMED_WRITE);
  endtask

  task automatic write_with_read(logic [15:0] address, logic [31:0] data, logic [15:0] read_address);
    operation_address = address;
    operation_data = data;
    operation_read_address = read_address;
    perform(OP_WRITE_WITH_READ);
  endtask

  task automatic answer_time_check(bit write, logic [15:0] address, int expected);
    operation_write = write;
    operation_address = address;
    operation_count = expected;
    perform(OP_ANSWER_TIME_CHECK);
  endtask

  task automatic access_length(bit write, logic [15:0] address, output int length);
    operation_write = write;
    operation_address = address;
    perform(OP_ACCESS_LENGTH);
    length = result_length;
  endtask

  task automatic bring_up();
    perform(OP_BRING_UP);
  endtask

  task automatic wait_lanes_open();
    perform(OP_WAIT_LANES_OPEN);
  endtask

  task automatic pulse_reset(int kind, bit stagger = 0);
    operation_count = kind;
    operation_stagger = stagger;
    perform(OP_PULSE_RESET);
  endtask

  task automatic stop_traffic(int settle = 40);
    operation_count = settle;
    perform(OP_STOP_TRAFFIC);
  endtask

  task automatic send_marker();
    perform(OP_SEND_MARKER);
  endtask

  task automatic wait_drained(int limit = 40000);
    operation_count = limit;
    perform(OP_WAIT_DRAINED);
  endtask

  task automatic end_frame();
    perform(OP_END_FRAME);
  endtask

  task automatic wait_scripted(int lane);
    operation_count = lane;
    perform(OP_WAIT_SCRIPTED);
  endtask

  // Reset sweeps, allocator probes and credit bursts call the services
  // above, so they run in a second process of their own.

  typedef enum int {
    SCENARIO_SWEEP_RESETS, SCENARIO_RUN_PROBE, SCENARIO_CREDIT_BACKLOG, SCENARIO_CREDIT_BURSTS,
    SCENARIO_CREDIT_EDGE_BURSTS
  } scenario_t;

  scenario_t scenario = SCENARIO_SWEEP_RESETS;
  int unsigned scenarios_asked = 0;
  int unsigned scenarios_done = 0;
  int scenario_kind = 0;
  int scenario_target = 0;
  int scenario_lane = 0;
  int scenario_partition = 0;
  int scenario_bank = 0;
  int scenario_count = 0;
  int scenario_streams[$];
  int scenario_lanes[$];
  int scenario_pixels[$];
  int scenario_rotation = 0;
  int scenario_raced_stream = 0;
  int scenario_marker_edge = 0;
  longint result_empty_edge = 0;
  bit result_late = 0;
  longint result_start = 0;
  int scenario_status_offset = 0;
  int result_status_offset = 0;

  initial begin
    forever begin
      wait (scenarios_done != scenarios_asked);
      case (scenario)
        SCENARIO_SWEEP_RESETS: serve_sweep_resets(scenario_kind, scenario_target, scenario_lane);
        SCENARIO_RUN_PROBE: serve_run_probe(scenario_lanes, scenario_pixels, scenario_rotation, scenario_raced_stream,
                                            scenario_marker_edge, result_empty_edge, result_late, result_start);
        SCENARIO_CREDIT_BACKLOG: serve_credit_backlog(scenario_partition, scenario_bank, scenario_streams, scenario_count);
        SCENARIO_CREDIT_BURSTS: serve_credit_bursts(scenario_partition, scenario_bank, scenario_streams, scenario_count);
        default: serve_credit_edge_bursts(scenario_partition, scenario_bank, scenario_streams, scenario_count);
      endcase
      scenarios_done++;
    end
  end

  task automatic play(scenario_t requested);
    scenario = requested;
    scenarios_asked++;
    wait (scenarios_done == scenarios_asked);
  endtask

  task automatic sweep_resets(int kind, int target, int lane);
    scenario_kind = kind;
    scenario_target = target;
    scenario_lane = lane;
    play(SCENARIO_SWEEP_RESETS);
  endtask

  task automatic run_probe(int lanes[$], int pixels[$], int rotation, int raced_stream, int marker_edge,
                           output longint empty_edge, output bit late, output longint start);
    scenario_lanes = lanes;
    scenario_pixels = pixels;
    scenario_rotation = rotation;
    scenario_raced_stream = raced_stream;
    scenario_marker_edge = marker_edge;
    play(SCENARIO_RUN_PROBE);
    empty_edge = result_empty_edge;
    late = result_late;
    start = result_start;
  endtask

  task automatic credit_backlog(int partition, int bank, int streams[$], int cycles);
    scenario_partition = partition;
    scenario_bank = bank;
    scenario_streams = streams;
    scenario_count = cycles;
    play(SCENARIO_CREDIT_BACKLOG);
  endtask

  task automatic credit_bursts(int partition, int bank, int streams[$], int bursts);
    scenario_partition = partition;
    scenario_bank = bank;
    scenario_streams = streams;
    scenario_count = bursts;
    play(SCENARIO_CREDIT_BURSTS);
  endtask

  task automatic credit_edge_bursts(int partition, int bank, int streams[$], int bursts);
    scenario_partition = partition;
    scenario_bank = bank;
    scenario_streams = streams;
    scenario_count = bursts;
    play(SCENARIO_CREDIT_EDGE_BURSTS);
  endtask

  // ------------------------------------------------------------------
  // Register access

  task automatic serve_axi_start(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    longint start;
    start = cycle;
    while (axi_request || axi_busy) begin
      step(1);
      if (cycle - start > 4000) begin
        fail("AXI4-Lite master stuck");
        finish_run();
      end
    end
    axi_request_write = write;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_answer = ANSWER_NONE;
    axi_request = 1;
  endtask

  task automatic serve_axi_wait(output int answer, output logic [1:0] response, output logic [31:0] data);
    longint start;
    start = cycle;
    while (axi_request || axi_busy) begin
      step(1);
      if (cycle - start > 4000) begin
        fail($sformatf("AXI4-Lite access to 0x%04h not answered", axi_request_address));
        finish_run();
      end
    end
    answer = axi_answer;
    response = axi_response;
    data = axi_read_data;
  endtask

  task automatic serve_reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    int answer;
    logic [1:0] response;
    logic [31:0] unused;
    logic [1:0] expected;
    serve_axi_start(1, address, data, strobe);
    serve_axi_wait(answer, response, unused);
    if (answer != ANSWER_TAKEN) begin
      fail($sformatf("write 0x%04h got no answer", address));
      return;
    end
    expected = model.write_register(address, data, strobe);
    if (response != expected) begin
      fail($sformatf("write 0x%04h = 0x%08h strobe %h: response %b, expected %b",
                     address, data, strobe, response, expected));
    end
  endtask

  task automatic serve_reg_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int answer;
    serve_axi_start(0, address, '0, '0);
    serve_axi_wait(answer, response, data);
    if (answer != ANSWER_TAKEN) fail($sformatf("read 0x%04h got no answer", address));
  endtask

  task automatic serve_reg_check(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected_data;
    logic [1:0] expected_response;
    bit known;
    serve_reg_read(address, data, response);
    expected_response = model.read_register(address, expected_data, known);
    if (response != expected_response) begin
      fail($sformatf("read 0x%04h: response %b, expected %b", address, response, expected_response));
    end else if (response != RESP_OKAY && data != 0) begin
      fail($sformatf("read 0x%04h: SLVERR with data 0x%08h", address, data));
    end else if (known && data != expected_data) begin
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", address, data, expected_data));
    end
  endtask

  // Edge e is an axil_clk edge when an even number of edges lies between it
  // and the last one. The tasks run just after an edge, and axi_edge tells
  // whether that edge was one.
  function automatic bit axil_edge_at(longint edge_number);
    return axi_edge == ((edge_number - cycle) % 2 == 0);
  endfunction

  // A write whose address and data beats are both taken at the given edge.
  // The master raises both valids just after the axil_clk edge before it.
  task automatic serve_timed_write(logic [15:0] address, logic [31:0] data, longint beat_edge, longint marker_edge = -1);
    int answer;
    logic [1:0] response;
    logic [31:0] unused;
    logic [1:0] expected;
    if (!axil_edge_at(beat_edge) || beat_edge - 2 < cycle || (marker_edge >= 0 && marker_edge - 1 < cycle)) begin
      fail($sformatf("timed write at edge %0d cannot be placed at cycle %0d", beat_edge, cycle));
      return;
    end
    while (cycle < beat_edge - 2) begin
      if (cycle == marker_edge - 1) marker_request = 1;
      step(1);
    end
    if (axi_request || axi_busy) fail("timed write: the master is busy");
    axi_request_write = 1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = 4'hf;
    axi_answer = ANSWER_NONE;
    axi_request = 1;
    while (cycle < marker_edge - 1) step(1);
    if (cycle == marker_edge - 1) marker_request = 1;
    serve_axi_wait(answer, response, unused);
    if (aw_edge != beat_edge || w_edge != beat_edge) begin
      fail($sformatf("timed write 0x%04h: beats at edges %0d and %0d, wanted %0d", address, aw_edge, w_edge, beat_edge));
    end
    expected = model.write_register(address, data, 4'hf);
    if (answer != ANSWER_TAKEN || response != expected) begin
      fail($sformatf("timed write 0x%04h: answer %0d response %b", address, answer, response));
    end
  endtask

  // One event on an idle lane, transferred at the given edge. The caller
  // counts it in the model.
  task automatic timed_event(int lane, int pixel, int time_value, longint transfer_edge);
    if (transfer_edge - 1 <= cycle) fail("timed event placed too late");
    timed_lane[lane] = 1;
    timed_transfer[lane] = transfer_edge - 1;
    script_after[lane] = transfer_edge - 1;
    script_pixel[lane].push_back(pixel);
    script_time[lane].push_back(time_value);
  endtask

  function automatic void count_word(logic [31:0] word, int time_value, bit phase);
    logic [15:0] entry;
    entry = phase ? word[31:16] : word[15:0];
    model.add_destination(entry[7:0], time_value);
    model.add_destination(entry[15:8], time_value);
  endfunction

  // the first axil_clk edge at least the given number of edges ahead
  function automatic longint axil_edge_after(int edges);
    longint edge_number;
    edge_number = cycle + edges;
    if (!axil_edge_at(edge_number)) edge_number++;
    return edge_number;
  endfunction

  // A write and a read offered at the same edge, or with their beats held
  // back by pair_aw_hold, pair_w_hold and pair_ar_hold axil_clk cycles. A
  // read taken with the first write beat waits for the write, and a later
  // one is not taken before the write is answered. Either way the write is
  // answered first and the read sees the written word. A read offered ahead
  // of both write beats is answered first with the old word, and the write
  // beats are taken at the next axil_clk edge after its answer.
  task automatic serve_write_with_read(logic [15:0] address, logic [31:0] data, logic [15:0] read_address);
    int answer;
    logic [1:0] response;
    logic [31:0] read_data;
    logic [31:0] expected_data;
    logic [1:0] expected;
    bit known;
    int first_hold;
    longint first_edge;
    logic [1:0] write_response;
    while (axi_request || axi_busy) step(1);
    first_hold = pair_aw_hold < pair_w_hold ? pair_aw_hold : pair_w_hold;
    pair_read_first = pair_ar_hold < first_hold;
    pair_request = 1;
    pair_address = read_address;
    serve_axi_start(1, address, data, 4'hf);
    serve_axi_wait(answer, response, read_data);
    write_response = pair_response;
    if (pair_read_first) begin
      write_response = response;
      response = pair_response;
      read_data = pair_read_data;
      if (pair_pending) fail($sformatf("read 0x%04h ahead of a write: the write was answered first", read_address));
      if (aw_edge != pair_answer_edge + 2 || w_edge != pair_answer_edge + 2) begin
        fail($sformatf("read ahead of a write: answer taken at %0d, write beats at %0d and %0d, expected %0d",
                       pair_answer_edge, aw_edge, w_edge, pair_answer_edge + 2));
      end
      expected = model.read_register(read_address, expected_data, known);
      if (response != expected || (known && read_data != expected_data)) begin
        fail($sformatf("read 0x%04h ahead of a write: 0x%08h (%b), expected 0x%08h (%b)",
                       read_address, read_data, response, expected_data, expected));
      end
    end
    expected = model.write_register(address, data, 4'hf);
    if (answer != ANSWER_TAKEN || write_response != expected) begin
      fail($sformatf("write 0x%04h with a read: answer %0d, write response %b", address, answer, write_response));
    end
    first_edge = aw_edge < w_edge ? aw_edge : w_edge;
    if (pair_read_first) begin
      pair_read_first = 0;
      pair_aw_hold = 0;
      pair_w_hold = 0;
      pair_ar_hold = 0;
      return;
    end
    if (pair_ar_hold <= first_hold && ar_edge != first_edge) begin
      fail($sformatf("read not taken with the first write beat: AW %0d W %0d AR %0d", aw_edge, w_edge, ar_edge));
    end else if (pair_ar_hold > first_hold && ar_edge <= pair_answer_edge) begin
      fail($sformatf("read taken at %0d before the write was answered at %0d", ar_edge, pair_answer_edge));
    end
    pair_aw_hold = 0;
    pair_w_hold = 0;
    pair_ar_hold = 0;
    expected = model.read_register(read_address, expected_data, known);
    if (response != expected || (known && read_data != expected_data)) begin
      fail($sformatf("read 0x%04h with a write: 0x%08h (%b), expected 0x%08h (%b)",
                     read_address, read_data, response, expected_data, expected));
    end
  endtask

  // An undisturbed access with its answer after the stated number of axil_clk cycles
  task automatic serve_answer_time_check(bit write, logic [15:0] address, int expected);
    int answer;
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value;
    bit known;
    void'(model.read_register(address, value, known));
    serve_axi_start(write, address, value, 4'hf);
    serve_axi_wait(answer, response, data);
    if (answer != ANSWER_TAKEN || response != RESP_OKAY) begin
      fail($sformatf("%s 0x%04h: answer %0d response %b", write ? "write" : "read", address, answer, response));
    end else if (!write && known && data != value) begin
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", address, data, value));
    end else if (answer_rise_cycle - request_beat_cycle != 2 * expected) begin
      fail($sformatf("%s 0x%04h answered %0d clk cycles after its last beat, expected %0d axil_clk cycles",
                     write ? "write" : "read", address, answer_rise_cycle - request_beat_cycle, expected));
    end
  endtask

  task automatic serve_status_check(logic [31:0] mask, logic [31:0] expected, string when);
    logic [31:0] data;
    logic [1:0] response;
    serve_reg_read(ADDR_STATUS, data, response);
    if (response != RESP_OKAY || (data & mask) != expected) begin
      fail($sformatf("STATUS %s: 0x%08h (response %b), expected 0x%08h under mask 0x%08h",
                     when, data, response, expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    model.core_reset();
    beat_index = 0;
    stray_reported = 0;
    first_valid_seen = 0;
    marker_waiting = 0;
    reopen_cycle = -1;
  endtask

  // The lanes open, and the core side takes accesses again, a fixed number
  // of edges after the release, when clearing and the idle wait are done.
  task automatic core_reset_release();
    release_phase_count[0][axil_phase]++;
    rst_n = 1'b1;
    core_release_cycle = cycle;
    lanes_open_cycle = cycle + LANES_OPEN;
    port_clearing_end = cycle + LANES_OPEN - 1;
    marker_since_open = 0;
  endtask

  task automatic axil_reset_assert();
    axil_rst_n = 1'b0;
  endtask

  task automatic axil_reset_release();
    release_phase_count[1][axil_phase]++;
    axil_rst_n = 1'b1;
    axil_release_cycle = cycle;
  endtask

  task automatic serve_wait_lanes_open();
    longint start;
    start = cycle;
    while (lane_ready != 8'hff) begin
      step(1);
      if (cycle - start > 1200) begin
        fail($sformatf("lane_ready 0x%02h long after reset and clearing", lane_ready));
        return;
      end
    end
  endtask

  // Both resets fall before the first clock edge, so that the asynchronous
  // clears act on a random start state before any flop is clocked. The
  // partitions are cleared by the spine's core reset, which may already start
  // low and then never falls, so test_mode is held high while the pins fall
  // to pass the edge straight to every clear, and dropped before the clock.
  task automatic serve_bring_up();
    test_mode = 1'b1;
    #(period_ns * 0.05);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(period_ns * 0.05);
    test_mode = 1'b0;
    step(3);
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    // Both pins fell before the first clk edge, which the loop counts as
    // cycle 0, so the divider is stopped from cycle 2 on.
    both_low_before = 1;
    core_pin_before = 0;
    axil_pin_before = 0;
    divider_stop_cycle = 2;
    checks_on = 1;
    step(9);
    port_model_reset();
    port_checks_on = 1;
    core_reset_release();
    axil_reset_release();
    serve_wait_lanes_open();
    $display("cycle %0d: out of reset, lanes open", cycle);
  endtask

  // ------------------------------------------------------------------
  // Traffic and frames

  task automatic set_traffic(int rate, int base, int span);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = rate;
      pixel_base[lane] = base;
      pixel_span[lane] = span;
    end
  endtask

  task automatic serve_stop_traffic(int settle = 40);
    longint start;
    foreach (lane_rate[lane]) lane_rate[lane] = 0;
    start = cycle;
    while (lane_valid != 0 || script_pending()) begin
      step(1);
      if (cycle - start > 20000) begin
        fail("lanes never took their last events");
        return;
      end
    end
    step(settle);
  endtask

  function automatic bit script_pending();
    for (int lane = 0; lane < LANES; lane++) begin
      if (script_pixel[lane].size() > 0) return 1;
    end
    return 0;
  endfunction

  // The model takes a marker at the second sample after it is driven
  task automatic serve_send_marker();
    marker_request = 1;
    step(2);
  endtask

  task automatic serve_wait_drained(int limit = 40000);
    longint start;
    start = cycle;
    while (model.pending.size() > 0) begin
      step(1);
      if (cycle - start > limit) begin
        fail($sformatf("drain not finished after %0d cycles (beat %0d)", limit, beat_index));
        finish_run();
      end
    end
  endtask

  task automatic serve_end_frame();
    serve_send_marker();
    serve_wait_drained();
  endtask

  // Phase 0: i and i+32, phase 1 shifted by one, weight 2 each
  function automatic logic [31:0] spread_word(int pixel, bit same_phases);
    int shifted;
    shifted = same_phases ? pixel : pixel + 1;
    return map_word(destination(2, pixel % 64), destination(2, (pixel + 32) % 64),
                    destination(2, shifted % 64), destination(2, (shifted + 32) % 64));
  endfunction

  task automatic load_spread_map(int pixels, bit same_phases);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pixel = 0; pixel < pixels; pixel++) begin
        reg_write(map_address(lane, pixel), spread_word(pixel + lane, same_phases));
      end
    end
  endtask

  function automatic logic [7:0] random_destination();
    return destination(random_below(4), random_below(64));
  endfunction

  task automatic load_random_map(int pixels);
    logic [7:0] first;
    logic [7:0] second;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pixel = 0; pixel < pixels; pixel++) begin
        first = random_destination();
        second = random_below(4) == 0 ? first : random_destination();
        reg_write(map_address(lane, pixel),
                  map_word(first, second, random_destination(), random_destination()));
      end
    end
  endtask

  function automatic void finish_run();
    if (model.pending.size() != 0) fail($sformatf("%0d frames still expected at the end", model.pending.size()));
    $display("FIGURE cycles %0d", cycle);
    $display("open lanes not ready in %0d samples", ready_low_samples);
    $display("summary: %0d events accepted, %0d markers (%0d dropped), %0d frames checked, %0d errors",
             accepted_total, markers_seen, markers_dropped, frames_checked, error_count);
    if (error_count == 0 && frames_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (frames_checked == 0) $display("ERROR: no frame was checked");
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // workload: sustained rate and power activity

  task automatic test_workload();
    longint window_events;
    longint window_start;
    watchdog_cycles = 140000;
    bring_up();
    reg_write(ADDR_CTRL, 32'h1);

    // Each lane starts as soon as its map is loaded, to keep traffic flowing
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        reg_write(map_address(lane, pixel), spread_word(pixel, 0));
      end
      lane_rate[lane] = 100;
      pixel_base[lane] = 0;
      pixel_span[lane] = PIXELS;
    end
    $display("FIGURE traffic_full_ns %0d", longint'($realtime));

    step(400);
    window_events = accepted_total;
    window_start = cycle;
    step(3000);
    window_events = accepted_total - window_events;
    $display("FIGURE sustained_events_per_kcycle %0d", window_events * 1000 / (cycle - window_start));
    $display("steady window: %0d events in %0d cycles", window_events, cycle - window_start);

    end_frame();
    $display("FIGURE drain_cycles %0d", last_beat_cycle - last_marker_cycle);

    step(3000);
    end_frame();
    step(2000);
    end_frame();
    step(500);
    stop_traffic();
    reg_check(ADDR_FRAME);
    reg_check(ADDR_CTRL);
  endtask

  // frames: marker with every lane FIFO full and alternation on
  task automatic test_frames();
    bring_up();
    load_spread_map(32, 0);
    reg_write(ADDR_CTRL, 32'h1);
    set_traffic(100, 0, 32);

    for (int frame = 0; frame < 3; frame++) begin
      step(250 + 37 * frame);
      $display("cycle %0d: marker with lane_ready 0x%02h", cycle, lane_ready);
      end_frame();
    end
    step(300);
    stop_traffic();
    reg_check(ADDR_FRAME);
    reg_check(ADDR_CTRL);

    // fixed phases, written while idle
    reg_write(ADDR_CTRL, 32'h0);
    set_traffic(100, 0, 32);
    step(300);
    end_frame();
    step(200);
    stop_traffic();
    reg_write(ADDR_CTRL, 32'h2);
    set_traffic(100, 0, 32);
    step(300);
    end_frame();

    // no delay at all, with alternation back on
    step(100);
    stop_traffic();
    reg_write(ADDR_CTRL, 32'h3);
    reg_write(ADDR_DRAIN_DELAY, 32'h0);
    set_traffic(100, 0, 32);
    step(300);
    end_frame();
    step(300);
    end_frame();
    stop_traffic();
    reg_check(ADDR_FRAME);
    reg_check(ADDR_CTRL);

    markers_with_long_delay();
    phase_write_probes();
    phase_at_drain_start();
  endtask

  // Markers in full traffic with DRAIN_DELAY at 200. The block is empty long
  // before that, so the drain starts at exactly M + 200 and does not set
  // DRAIN_WAITED.
  task automatic markers_with_long_delay();
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_DRAIN_DELAY, 32'd200);
    reg_write(ADDR_STATUS, 32'h0000_0100);
    set_traffic(100, 0, 32);
    for (int frame = 0; frame < 2; frame++) begin
      step(200 + 13 * frame);
      send_marker();
      if (model.pending.size() != 1) begin
        fail("long delay: the marker was not taken");
        continue;
      end
      model.pending[0].first_beat_due = model.pending[0].marker_cycle + 1 + 200 + FIRST_BEAT;
      wait_drained();
      status_check(32'h0000_0100, 32'h0, "after a marker in traffic with DRAIN_DELAY 200");
    end
    stop_traffic();
    reg_write(ADDR_DRAIN_DELAY, 32'h0);
  endtask

  // CTRL.PHASE applies to requests that leave the lookup register from
  // A0 + 6 on, which are those of events transferred from A0 + 2 on.
  task automatic phase_write_probes();
    int lane;
    int pixel;
    int offset;
    int time_value;
    bit new_phase;
    longint beat_edge;
    logic [31:0] word;
    reg_write(ADDR_CTRL, 32'h0);
    for (int round = 0; round < 16; round++) begin
      lane = random_below(LANES);
      pixel = 480 + random_below(8);
      word = map_word(destination(1, random_below(64)), destination(2, random_below(64)),
                      destination(3, random_below(64)), destination(1, random_below(64)));
      reg_write(map_address(lane, pixel), word);
      offset = 1 + round % 2;
      new_phase = !model.phase;
      beat_edge = axil_edge_after(8);
      time_value = random_below(4096);
      timed_event(lane, pixel, time_value, beat_edge + offset);
      count_word(word, time_value, offset + LOOKUP_EDGE + 2 >= PHASE_SEND_EDGE ? new_phase : !new_phase);
      timed_write(ADDR_CTRL, {30'b0, new_phase, 1'b0}, beat_edge);
      step(12);
    end
    end_frame();
  endtask

  // A CTRL write whose phase lands at A0 + 4, one edge before the drain
  // start S, at S, or one edge after, with ALT_EN set. The frame keeps the
  // phase that was in force before S, and the written phase wins over the
  // toggle at S, so only a write that lands before S is toggled.
  task automatic phase_at_drain_start();
    longint marker_edge;
    longint beat_edge;
    bit written;
    bit old_phase;
    reg_write(ADDR_DRAIN_DELAY, 32'd16);
    reg_write(ADDR_CTRL, 32'h1);
    step(60);
    for (int delta = -1; delta <= 1; delta++) begin
      for (int k = 0; k < 2; k++) begin
        written = random_below(2);
        marker_edge = cycle + 6;
        beat_edge = marker_edge + 16 - 4 + delta;
        if (!axil_edge_at(beat_edge)) begin
          marker_edge++;
          beat_edge++;
        end
        old_phase = model.phase;
        timed_write(ADDR_CTRL, {30'b0, written, 1'b1}, beat_edge, marker_edge);
        if (model.pending.size() != 1) begin
          fail("phase at drain start: the marker was not taken");
          continue;
        end
        model.pending[0].phase = delta < 0 ? written : old_phase;
        model.phase = delta < 0 ? !written : written;
        model.pending[0].first_beat_due = marker_edge + 16 + FIRST_BEAT;
        wait_drained();
        reg_check(ADDR_CTRL);
        step(20);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // map_rewrite: one pixel every cycle while its map word is rewritten

  function automatic logic [31:0] rewrite_word(int slot, int version);
    logic [7:0] first;
    logic [7:0] second;
    first = destination(1, 16 * slot + version);
    second = destination(2, 32 + 16 * slot + version);
    return map_word(first, second, first, second);
  endfunction

  function automatic void record_diverted(int lane, int time_value);
    int slot;
    slot = lane == divert_lane(0) ? 0 : 1;
    if (time_value < BINS) begin
      divert_cycle[slot][time_value] = cycle;
      divert_seen[slot][time_value]++;
    end
  endfunction

  function automatic int divert_lane(int slot);
    return slot == 0 ? 0 : 5;
  endfunction

  // Each event has its own time, so its own bin, and the version that its
  // lookup used is the macro-pixel where it landed
  function automatic void check_rewrite_counts();
    int used;
    int previous;
    int found;
    int switches;
    for (int slot = 0; slot < 2; slot++) begin
      previous = 0;
      switches = 0;
      for (int t = 0; t < BINS; t++) begin
        if (divert_seen[slot][t] != 1) begin
          fail($sformatf("rewrite lane %0d: time %0d sent %0d times", divert_lane(slot), t, divert_seen[slot][t]));
          continue;
        end
        found = 0;
        used = -1;
        for (int version = 0; version < 4; version++) begin
          if (got[16 * slot + version][t] != 0 || got[32 + 16 * slot + version][t] != 0) begin
            found++;
            used = version;
            if (got[16 * slot + version][t] != 1 || got[32 + 16 * slot + version][t] != 2) begin
              fail($sformatf("rewrite lane %0d time %0d: version %0d counted %0d and %0d, expected 1 and 2",
                             divert_lane(slot), t, version, got[16 * slot + version][t],
                             got[32 + 16 * slot + version][t]));
            end
          end
        end
        if (found != 1) begin
          fail($sformatf("rewrite lane %0d time %0d: counted under %0d map versions", divert_lane(slot), t, found));
          continue;
        end
        if (used < previous) begin
          fail($sformatf("rewrite lane %0d time %0d: used version %0d after version %0d",
                         divert_lane(slot), t, used, previous));
        end
        if (used > previous) switches++;
        for (int version = 1; version < 4; version++) begin
          if (divert_cycle[slot][t] > rewrite_done_cycle[slot][version] && used < version) begin
            fail($sformatf("rewrite lane %0d time %0d: accepted at cycle %0d after write %0d ended at %0d, used version %0d",
                           divert_lane(slot), t, divert_cycle[slot][t], version,
                           rewrite_done_cycle[slot][version], used));
          end
        end
        previous = used;
      end
      $display("rewrite lane %0d: %0d version changes seen", divert_lane(slot), switches);
    end
  endfunction

  task automatic test_map_rewrite();
    logic [7:0] dest;
    int pixel [2];
    bit busy_lane;
    bring_up();

    // background lanes avoid the eight macro-pixels of each rewritten word
    for (int m = 0; m < 4; m++) begin
      special_mp[m] = 1;
      special_mp[16 + m] = 1;
      special_mp[32 + m] = 1;
      special_mp[48 + m] = 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < 16; p++) begin
        logic [7:0] d [4];
        foreach (d[k]) begin
          do dest = random_destination(); while (special_mp[dest[5:0]]);
          d[k] = dest;
        end
        reg_write(map_address(lane, p), map_word(d[0], d[1], d[2], d[3]));
      end
    end
    for (int m = 0; m < 64; m++) begin
      if (special_mp[m]) reg_write(group_address(m), group_word(0, 127, 0));
    end
    pixel[0] = 200;
    pixel[1] = 311;
    rewrite_check_on = 1;

    for (int frame = 0; frame < 3; frame++) begin
      for (int slot = 0; slot < 2; slot++) begin
        reg_write(map_address(divert_lane(slot), pixel[slot]), rewrite_word(slot, 0));
        divert_on[divert_lane(slot)] = 1;
        divert_pixel[divert_lane(slot)] = pixel[slot];
        for (int t = 0; t < BINS; t++) begin
          divert_seen[slot][t] = 0;
          script_pixel[divert_lane(slot)].push_back(pixel[slot]);
          script_time[divert_lane(slot)].push_back(t);
        end
        for (int version = 0; version < 4; version++) rewrite_done_cycle[slot][version] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        busy_lane = lane == divert_lane(0) || lane == divert_lane(1);
        lane_rate[lane] = busy_lane ? 0 : 50;
        pixel_base[lane] = 0;
        pixel_span[lane] = 16;
      end
      step(6 + 7 * frame);
      for (int version = 1; version < 4; version++) begin
        for (int slot = 0; slot < 2; slot++) begin
          reg_write(map_address(divert_lane(slot), pixel[slot]), rewrite_word(slot, version));
          rewrite_done_cycle[slot][version] = cycle;
          step(random_below(3) + frame);
        end
      end
      stop_traffic();
      for (int lane = 0; lane < LANES; lane++) divert_on[lane] = 0;
      end_frame();
      pixel[0] = (pixel[0] + 77) % PIXELS;
      pixel[1] = (pixel[1] + 91) % PIXELS;
    end
    rewrite_check_on = 0;
    map_collision_probes();
  endtask

  // A lookup of the word that a MAP write changes. The word is written at
  // A0 + 5: a lookup at A0 + 4 reads the old word, one due at A0 + 5 is held
  // for a cycle and reads the new word, and later ones read the new word.
  // In the last eight rounds each word has one destination, DRAIN_DELAY is
  // 0 and a marker follows at E0 + 3, so the first beat at E0 + 30 shows
  // the count written at E13, or at E14 behind a held lookup.
  task automatic map_collision_probes();
    int lane;
    int pixel;
    int offset;
    int time_value;
    bit timed;
    longint beat_edge;
    longint transfer_edge;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [7:0] dest [4];
    for (int round = 0; round < 40; round++) begin
      timed = round >= 32;
      if (round == 32) reg_write(ADDR_DRAIN_DELAY, 32'h0);
      lane = random_below(LANES);
      pixel = 500 + random_below(12);
      offset = 3 + round % 4;
      foreach (dest[k]) begin
        do dest[k] = destination(1 + random_below(3), random_below(64)); while (special_mp[dest[k][5:0]]);
      end
      if (timed) begin
        dest[1] = 8'h00;
        dest[3] = 8'h00;
      end
      old_word = map_word(dest[0], dest[1], dest[0], dest[1]);
      new_word = map_word(dest[2], dest[3], dest[2], dest[3]);
      reg_write(map_address(lane, pixel), old_word);
      beat_edge = axil_edge_after(8);
      time_value = random_below(4096);
      transfer_edge = beat_edge + offset - LOOKUP_EDGE;
      timed_event(lane, pixel, time_value, transfer_edge);
      count_word(offset >= CONFIG_EDGE ? new_word : old_word, time_value, model.phase);
      if (!timed) begin
        timed_write(map_address(lane, pixel), new_word, beat_edge);
        step(12);
        continue;
      end
      timed_write(map_address(lane, pixel), new_word, beat_edge, transfer_edge + 3);
      if (model.pending.size() != 1) begin
        fail("map collision: the marker was not taken");
        continue;
      end
      model.pending[0].first_beat_due = transfer_edge + 24 + (offset == CONFIG_EDGE ? 1 : 0) + FIRST_BEAT;
      wait_drained();
    end
    reg_write(ADDR_DRAIN_DELAY, 32'd16);
    end_frame();
  endtask

  // ------------------------------------------------------------------
  // Reset sweeps. kind 0: rst_n alone, 1: axil_rst_n alone,
  // 2: both, rst_n released first, 3: both released together,
  // 4: both, axil_rst_n asserted first and released first, or with a
  // stagger asserted two edges before rst_n and released after it.

  task automatic serve_pulse_reset(int kind, bit stagger = 0);
    first_core_assert = -1;
    first_axil_assert = -1;
    if (kind == 3) release_phase_count[2][axil_phase]++;
    if (kind == 4) begin
      busy_at_axil_assert = axi_busy;
      axil_rst_n = 1'b0;
      first_axil_assert = cycle;
      step(1 + stagger);
      core_reset_assert();
      first_core_assert = cycle;
      if (stagger) begin
        step(6);
        core_reset_release();
        step(1);
        axil_reset_release();
      end else begin
        step(7);
        axil_reset_release();
        step(1);
        core_reset_release();
      end
      return;
    end
    if (kind != 1) begin
      core_reset_assert();
      first_core_assert = cycle;
    end
    if (kind == 2 && stagger) step(1);
    if (kind != 0) begin
      busy_at_axil_assert = axi_busy;
      axil_rst_n = 1'b0;
      first_axil_assert = cycle;
    end
    case (kind)
      0: begin
        step(4);
        core_reset_release();
      end
      1: begin
        step(8);
        axil_reset_release();
      end
      2: begin
        step(4 - stagger);
        core_reset_release();
        step(4 + stagger);
        axil_reset_release();
      end
      default: begin
        step(8);
        core_reset_release();
        axil_reset_release();
      end
    endcase
  endtask

  // Cycles from start to answer of one undisturbed access. The model takes
  // the measuring write, since the first access of a sweep can meet the
  // closed core side and leave the word as this write left it.
  task automatic serve_access_length(bit write, logic [15:0] address, output int length);
    int answer;
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value;
    longint start;
    start = cycle;
    value = write ? model.map[3][450] : '0;
    serve_axi_start(write, address, value, 4'hf);
    serve_axi_wait(answer, response, data);
    length = int'(cycle - start);
    if (write && answer == ANSWER_TAKEN && response == RESP_OKAY) void'(model.write_register(address, value, 4'hf));
  endtask

  // Edges from an access's last beat to the edge at which the core side
  // raises its answer, and axil_clk cycles from that beat to the answer
  function automatic int answer_ready_edge(logic [15:0] address, bit write);
    if (address >= 16'h4000 && address < 16'h8000) return write ? 7 : 9;
    if (address >= 16'h1000 && address < 16'h1100) return 7;
    return 4;
  endfunction

  function automatic int answer_cycles(logic [15:0] address, bit write);
    if (address >= 16'h4000 && address < 16'h8000) return write ? 4 : 5;
    if (address >= 16'h1000 && address < 16'h1100) return 4;
    return 3;
  endfunction

  // Targets of a sweep: 0 map write, 1 DRAIN_DELAY write, 2 GROUP write,
  // 3 map read, 4 ID read, 5 GROUP read, 6 CTRL write, 7 STATUS write,
  // 8 unmapped write, 9 DRAIN_DELAY write with a partial strobe. Map targets
  // are on the given lane.
  localparam int TARGET_PARTIAL = 9;

  // last beats taken at edges a, a + 1 and a + 2 of a core reset
  int closed_beats [3] = '{0, 0, 0};

  function automatic logic [15:0] sweep_target(int target, int lane, int offset);
    case (target)
      0, 3: return map_address(lane, 400 + offset);
      1, TARGET_PARTIAL: return ADDR_DRAIN_DELAY;
      2, 5: return group_address((7 * offset + lane) % 64);
      6: return ADDR_CTRL;
      7: return ADDR_STATUS;
      8: return 16'h2000 + 16'(4 * offset);
      default: return ADDR_ID;
    endcase
  endfunction

  function automatic bit sweep_write(int target);
    return target < 3 || target > 5;
  endfunction

  // A reset of the given kind in each cycle of one access. The outcome
  // follows from k, the number of edges from the access's last beat to the
  // edge after which each reset pin falls: under rst_n the answer is OKAY
  // once the core side has raised it and SLVERR before, and a MAP write is
  // carried out from k = 5; under axil_rst_n the access is carried out from
  // k = 2, and its answer is lost unless it was taken before. AWREADY and
  // ARREADY fall only at the first axil_clk edge after edge a, so a last
  // beat can still be taken at edge a or at that edge (k of -1 or -2). The
  // core side is closed by then, and the access is answered SLVERR one
  // axil_clk cycle later and has no effect.
  task automatic serve_sweep_resets(int kind, int target, int lane);
    int length;
    int answer;
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;
    bit write;
    bit core;
    bit axil;
    bit known;
    bit done;
    bit taken;
    bit okay;
    bit refused;
    bit closed;
    logic [3:0] strobe;
    logic [1:0] expected;
    longint beat;
    int core_k;
    int axil_k;
    int ready_edge;
    int cycles_to_answer;

    write = sweep_write(target);
    core = kind != 1;
    axil = kind != 0;
    strobe = target == TARGET_PARTIAL ? 4'h7 : 4'hf;

    // the length of a DRAIN_DELAY write stands for every local register,
    // because the measuring write does not go through the model
    access_length(write, target > 5 ? ADDR_DRAIN_DELAY : sweep_target(target, lane, 0), length);
    $display("cycle %0d: kind %0d target %0d lane %0d, sweep over %0d cycles", cycle, kind, target, lane, length + 3);

    for (int offset = 0; offset <= length + 2; offset++) begin
      // configuration that a core reset must undo
      if (core) begin
        reg_write(ADDR_CTRL, 32'h3);
        reg_write(group_address(offset % 64), group_word(random_below(4096), random_below(4096), random_below(6)));
      end

      // a sticky bit for the swept STATUS write to clear
      if (target == 7 && !core) begin
        reg_write(ADDR_DRAIN_DELAY, 32'h0);
        send_marker();
        wait_drained();
        status_check(32'h0000_0100, 32'h0000_0100, "before the swept STATUS write");
      end
      reg_write(ADDR_DRAIN_DELAY, 32'(16 + 1 + random_below(500)));

      address = sweep_target(target, lane, offset);
      void'(model.read_register(address, old_value, known));
      new_value = target == 1 ? 32'(600 + offset) : (target == 2 ? {5'b0, random_word()} & 32'h07ff_ffff : random_word());
      if (new_value == old_value) new_value = ~old_value & (target == 2 ? 32'h07ff_ffff : 32'hffff_ffff);

      // CTRL keeps the phase that the lookups use, which a core reset sets to 0
      if (target == 6) new_value = {new_value[31:2], core ? 1'b0 : model.phase, !model.alt_enable};
      if (target == 7) new_value[8] = 1'b1;

      // A partial strobe is refused by the AXI4-Lite side alone, after one
      // axil_clk cycle, so it is answered SLVERR whatever rst_n does.
      refused = strobe != 4'hf || !histogram_model::mapped({address[15:2], 2'b00});
      ready_edge = strobe != 4'hf ? -1000 : answer_ready_edge(address, write);
      cycles_to_answer = strobe != 4'hf ? 1 : answer_cycles(address, write);

      // start the access, then the reset in its offset-th cycle
      axi_start(write, address, new_value, strobe);
      step(offset);
      pulse_reset(kind, offset % 2);
      axi_wait(answer, response, data);

      // expected outcome
      beat = write ? (aw_edge > w_edge ? aw_edge : w_edge) : ar_edge;
      if (write && (aw_edge < 0 || w_edge < 0)) beat = -1;
      core_k = core && beat >= 0 ? int'(first_core_assert - beat) : -1;
      axil_k = axil && beat >= 0 ? int'(first_axil_assert - beat) : -1;
      closed = core && beat > first_core_assert && beat <= core_release_cycle + LANES_OPEN;
      if (!core && !axil) begin
        done = 1;
      end else if (closed) begin
        done = 0;
      end else if (beat < 0 || (core && core_k < 0) || (!core && axil_k < 0)) begin
        // the beats came after the reset and its clearing, or never
        done = !(axil && busy_at_axil_assert);
      end else begin
        done = (!core || core_k >= CONFIG_EDGE) && (!axil || axil_k >= 2);
      end
      if (axil && beat >= 0 && axil_k >= 0) begin
        taken = axil_k >= 2 * cycles_to_answer + 2 && (!core || core_k >= ready_edge);
      end else if (axil) begin
        taken = !busy_at_axil_assert;
      end else begin
        taken = 1;
      end
      okay = !(core && beat >= 0 && core_k >= 0 && core_k < ready_edge) && !closed;
      expected = okay && !refused ? RESP_OKAY : RESP_SLVERR;

      if (taken && answer != ANSWER_TAKEN) begin
        fail($sformatf("kind %0d offset %0d: access to 0x%04h lost (k %0d/%0d)", kind, offset, address, core_k, axil_k));
      end else if (!taken && answer != ANSWER_ABORTED) begin
        fail($sformatf("kind %0d offset %0d: access to 0x%04h answered through axil_rst_n (k %0d/%0d)", kind, offset, address, core_k, axil_k));
      end else if (taken && response != expected) begin
        fail($sformatf("kind %0d offset %0d: access to 0x%04h answered %b, expected %b (k %0d)", kind, offset, address,
                       response, expected, core_k));
      end else if (taken && response != RESP_OKAY && data != 0) begin
        fail("SLVERR read with data");
      end else if (taken && closed && answer_rise_cycle != beat + 2) begin
        fail($sformatf("kind %0d offset %0d: access to 0x%04h with its last beat at edge a + %0d answered at edge a + %0d, expected a + %0d",
                       kind, offset, address, beat - first_core_assert - 1, answer_rise_cycle - first_core_assert - 1,
                       beat - first_core_assert + 1));
      end
      if (closed && beat - first_core_assert <= 3) closed_beats[beat - first_core_assert - 1]++;

      // a read answered OKAY returns the right word
      if (!write && taken && okay) begin
        void'(model.read_register(address, old_value, known));
        if (data != old_value) fail($sformatf("read 0x%04h around a reset: 0x%08h, expected 0x%08h", address, data, old_value));
      end

      // the written register after the reset, which a core reset also clears
      if (write) begin
        if (target == 0) begin
          if (done) void'(model.write_register(address, new_value, 4'hf));
          reg_check(address);
        end else begin
          // a write taken before a core reset is undone by it
          if (done && !(core && beat >= 0 && core_k >= 0)) void'(model.write_register(address, new_value, strobe));
          reg_check(address);
          if (target == 7 && !core) begin
            status_check(32'h0000_0100, done ? 32'h0 : 32'h0000_0100,
                         $sformatf("after a STATUS write met by axil_rst_n (k %0d)", axil_k));
          end
        end
      end

      // a core reset leaves the configuration at its reset values
      if (core) begin
        reg_check(ADDR_CTRL);
        reg_check(ADDR_FRAME);
        reg_check(group_address(offset % 64));
        status_check(32'hffff_ffff, 32'h0, "after a core reset");
        reg_check(ADDR_DRAIN_DELAY);
        wait_lanes_open();
      end
    end
  endtask

  int sweep_lanes [4] = '{0, 3, 4, 7};

  task automatic reset_traffic();
    for (int pixel = 400; pixel < 460; pixel++) reg_write(map_address(3, pixel), random_word());
    foreach (sweep_lanes[k]) begin
      for (int pixel = 400; pixel < 424; pixel++) reg_write(map_address(sweep_lanes[k], pixel), random_word());
    end
    load_spread_map(16, 1);
    set_traffic(40, 0, 16);
  endtask

  // Every kind of access, and a MAP write into each partition, meets the
  // reset in each of its cycles. Lanes 0, 3, 4 and 7 lie in partitions 0 to 3.
  task automatic sweep_all(int kind);
    if (kind == 4) begin
      sweep_both_first(kind);
      return;
    end
    foreach (sweep_lanes[p]) sweep_resets(kind, 0, sweep_lanes[p]);
    sweep_resets(kind, 1, 0);

    // GROUP words that stay in force must not change under traffic, whose
    // counts the model takes at the transfer. Under a core reset the frame
    // is lost anyway.
    if (kind == 1) stop_traffic();
    sweep_resets(kind, 2, 0);
    if (kind == 1) set_traffic(40, 0, 16);
    sweep_resets(kind, 3, sweep_lanes[random_below(4)]);
    sweep_resets(kind, 4, 0);
    sweep_resets(kind, 5, 0);
    if (kind < 2) begin
      for (int target = 6; target <= TARGET_PARTIAL; target++) sweep_resets(kind, target, 0);
    end else if (kind == 3) begin
      sweep_resets(kind, 6, 0);
      sweep_resets(kind, 7, 0);
    end
  endtask

  // axil_rst_n ahead of rst_n: the register writes of every kind, and a
  // MAP write and read at either end of the spine
  task automatic sweep_both_first(int kind);
    sweep_resets(kind, 0, 0);
    sweep_resets(kind, 0, 7);
    for (int target = 1; target <= TARGET_PARTIAL; target++) begin
      if (sweep_write(target) || target == 3) sweep_resets(kind, target, target == 3 ? 4 : 0);
    end
  endtask

  // Markers met by a core reset: one in its last cycle or at the first two
  // edges after it is ignored, one at the third is taken, and one in the
  // clearing drains a frame of zeros once the clearing has ended. With both
  // set, axil_rst_n falls with rst_n and rises with it or one edge later.
  task automatic reset_markers(bit both = 0);
    stop_traffic();
    for (int offset = -1; offset < 3; offset++) begin
      core_reset_assert();
      if (both) axil_reset_assert();
      step(4 + (offset < 0 ? -1 : 0));
      if (offset < 0) begin
        marker_request = 1;
        step(1);
      end
      core_reset_release();
      if (both && offset % 2 == 0) axil_reset_release();
      if (offset >= 0) begin
        step(offset);
        marker_request = 1;
      end
      if (both && !axil_rst_n) begin
        step(1);
        axil_reset_release();
      end
      step(40);
      marker_request = 1;
      step(2);
      if (model.pending.size() == 0) fail("a marker in the clearing was not taken");
      wait_drained();
      wait_lanes_open();
    end
    set_traffic(40, 0, 16);
  endtask

  // The master's access ends within limit cycles. A port that hangs is
  // reported, and axil_rst_n then ends the access so that the run goes on.
  task automatic wait_answer(int limit, string what, output bit answered);
    longint start;
    start = cycle;
    while ((axi_request || axi_busy) && cycle - start < limit) step(1);
    answered = !axi_request && !axi_busy && axi_answer == ANSWER_TAKEN;
    if (axi_request || axi_busy) begin
      fail($sformatf("%s: no answer within %0d cycles, the AXI4-Lite port hangs", what, limit));
      axil_reset_assert();
      step(8);
      axil_reset_release();
      step(8);
    end
  endtask

  task automatic checked_access(bit write, logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] expected;
    logic [1:0] expected_response;
    bit known;
    bit answered;
    axi_start(write, address, value, 4'hf);
    wait_answer(60, what, answered);
    if (!answered) return;
    if (write) expected_response = model.write_register(address, value, 4'hf);
    else expected_response = model.read_register(address, expected, known);
    if (axi_response != expected_response || (!write && known && axi_read_data != expected)) begin
      fail($sformatf("%s: response %b data 0x%08h, expected %b 0x%08h", what, axi_response, axi_read_data,
                     expected_response, write ? 32'h0 : expected));
    end
  endtask

  // rst_n falls after the master has sampled the ready outputs, a quarter
  // period before the axil_clk edge at which it counts its beats, so that
  // edge is edge a. We try a DRAIN_DELAY write, an ID read and a MAP write,
  // whose word is kept through the reset, each with its beats offered
  // together. The slave must take them at edge a and answer SLVERR at the
  // next axil_clk edge, and the port must work once the clearing is over.
  task automatic late_core_resets();
    logic [15:0] address;
    logic [31:0] value;
    longint beat_edge;
    longint limit;
    bit write;
    bit offered;
    bit answered;
    string what;
    stop_traffic();
    reg_write(map_address(2, 77), 32'h1357_9bdf);

    for (int access = 0; access < 3; access++) begin
      write = access != 1;
      address = access == 0 ? ADDR_DRAIN_DELAY : (access == 1 ? ADDR_ID : map_address(2, 77));
      value = access == 0 ? 32'h0000_0033 : (access == 1 ? 32'h0 : 32'h2468_ace0);
      if (write) what = $sformatf("write 0x%04h with its beats counted at edge a", address);
      else what = $sformatf("read 0x%04h with its beats counted at edge a", address);

      // wait for the cycle that ends on the master's beat edge
      axi_start(write, address, value, 4'hf);
      limit = cycle + 8;
      #(period_ns * 0.2);
      offered = 0;
      while (!offered && cycle < limit) begin
        offered = axil_phase && (write ? s_axil_awvalid && s_axil_wvalid : s_axil_arvalid);
        if (!offered) begin
          step(1);
          #(period_ns * 0.2);
        end
      end
      if (!offered || !(write ? s_axil_awready && s_axil_wready : s_axil_arready)) begin
        fail($sformatf("%s: not offered to a ready port before the reset", what));
        finish_run();
      end

      core_fall_late = 1;
      @(negedge clk);
      #(period_ns * 0.25);
      core_reset_assert();
      first_core_assert = cycle;
      beat_edge = cycle + 1;
      step(1);
      core_fall_late = 0;
      if (write ? (aw_edge != beat_edge || w_edge != beat_edge) : ar_edge != beat_edge) begin
        fail($sformatf("%s: the master did not count its beats at edge a", what));
      end
      step(4);
      core_reset_release();

      wait_answer(int'(beat_edge + 24 - cycle), what, answered);
      if (answered && (axi_response != RESP_SLVERR || answer_rise_cycle != beat_edge + 2 || axi_read_data != 0)) begin
        fail($sformatf("%s: response %b data 0x%08h at edge a + %0d, expected SLVERR with data 0 at edge a + 2",
                       what, axi_response, axi_read_data, answer_rise_cycle - beat_edge));
      end else if (answered) begin
        $display("cycle %0d: %s answered SLVERR at edge a + 2", cycle, what);
      end

      // the target word, then a DRAIN_DELAY write and its read back
      wait_lanes_open();
      checked_access(0, address, '0, $sformatf("read 0x%04h after the reset", address));
      checked_access(1, ADDR_DRAIN_DELAY, 32'h40 + 32'(access), "DRAIN_DELAY write after the reset");
      checked_access(0, ADDR_DRAIN_DELAY, '0, "DRAIN_DELAY read after the reset");
    end
    set_traffic(40, 0, 16);
  endtask

  task automatic test_resets(int kind);
    int reset_beat;
    bring_up();
    reset_traffic();
    sweep_all(kind);
    if (kind == 0) begin
      reset_markers();
      late_core_resets();
    end

    // reset in a drain, with a stall to keep it going
    step(200);
    send_marker();
    sink_mode = 1;
    sink_percent = 60;
    while (beat_index < 700) step(1);
    if (kind == 1) begin
      axil_rst_n = 1'b0;
      step(8);
      axil_reset_release();
      reg_check(ADDR_ID);
    end else begin
      pulse_reset(kind);
      wait_lanes_open();
    end
    wait_drained();
    sink_mode = 0;

    // rst_n again while the last partition is read, every beat taken at once
    if (kind == 0) begin
      step(200);
      send_marker();
      reset_beat = 1600 + random_below(400);
      while (beat_index < reset_beat) step(1);
      pulse_reset(0);
      wait_lanes_open();
    end

    // counts after the resets come only from events after them
    step(300);
    end_frame();
    step(300);
    stop_traffic();
    for (int p = 0; p < 16; p++) reg_check(map_address(p % 8, p));
    $display("releases in each divider phase: core %0d/%0d, axi %0d/%0d, both %0d/%0d",
             release_phase_count[0][0], release_phase_count[0][1],
             release_phase_count[1][0], release_phase_count[1][1],
             release_phase_count[2][0], release_phase_count[2][1]);
    if (kind != 1 && (release_phase_count[0][0] < 2 || release_phase_count[0][1] < 2)) fail("core releases missed a divider phase");
    if (kind != 0 && (release_phase_count[1][0] < 2 || release_phase_count[1][1] < 2)) fail("AXI releases missed a divider phase");
    if (kind == 0) begin
      $display("last beats taken on the closed core side at edges a, a + 1, a + 2: %0d/%0d/%0d",
               closed_beats[0], closed_beats[1], closed_beats[2]);
      if (closed_beats[0] == 0 || closed_beats[1] == 0 || closed_beats[2] == 0) fail("the sweeps missed a last beat on the closed core side");
    end
  endtask

  task automatic test_both_resets();
    watchdog_cycles = 360000;
    bring_up();
    reset_traffic();
    sweep_all(2);
    sweep_all(3);
    sweep_all(4);
    reset_markers(1);
    step(200);
    send_marker();
    while (beat_index < 300) step(1);
    pulse_reset(3);
    wait_lanes_open();
    step(200);
    end_frame();
    step(100);
    stop_traffic();
    for (int p = 0; p < 16; p++) reg_check(map_address(p % 8, p));
    $display("releases in each divider phase: core %0d/%0d, axi %0d/%0d, joint assertions %0d/%0d",
             release_phase_count[0][0], release_phase_count[0][1],
             release_phase_count[1][0], release_phase_count[1][1],
             release_phase_count[2][0], release_phase_count[2][1]);
    $display("divider stops and restarts compared: %0d", divider_restarts);
    if (release_phase_count[1][0] < 2 || release_phase_count[1][1] < 2) fail("staggered releases missed a divider phase");
    if (release_phase_count[2][0] == 0 || release_phase_count[2][1] == 0) fail("joint resets missed a divider phase");
  endtask

  // ------------------------------------------------------------------
  // stream: back-pressure on every kind of beat

  task automatic test_stream();
    int positions [15] = '{0, 1, 2, 63, 64, 65, 511, 512, 513, 1023, 1024, 1535, 1536, 2046, 2047};
    bring_up();
    load_random_map(32);
    set_traffic(60, 0, 32);

    // random
    step(400);
    sink_mode = 1;
    sink_percent = 50;
    end_frame();

    // stalls on block, partition and frame edges, one long enough to fill the output FIFO
    step(400);
    foreach (positions[k]) stall_at_beat[positions[k]] = 1 + (k * 7) % 23;
    stall_at_beat[1024] = 60;
    sink_mode = 2;
    end_frame();

    // sink not ready when the drain starts
    step(400);
    sink_mode = 3;
    send_marker();
    while (!m_axis_tvalid) step(1);
    step(45);
    sink_mode = 1;
    sink_percent = 85;
    wait_drained();
    sink_mode = 0;
    step(200);

    // The sink holds m_axis_tready low for 3,000 cycles from the drain
    // start. The drain waits with its beat unchanged, the lanes stay closed,
    // and a marker meanwhile is held for the next drain.
    sink_mode = 3;
    send_marker();
    while (!m_axis_tvalid) step(1);
    step(3000);
    status_check(32'h0000_020f, 32'h0000_0006, "with the sink stalled");
    send_marker();
    status_check(32'h0000_020f, 32'h0000_000e, "with the sink stalled and a marker held");
    sink_mode = 0;
    wait_drained();
    stop_traffic();
  endtask

  // ------------------------------------------------------------------
  // binning: range gates, bin limit, weights, same-word destinations

  task automatic test_binning();
    int low;
    int high;
    int shift;
    int edges [7];
    bring_up();

    // lane 0 pixels 0 to 7: one macro-pixel each, second destination unused
    reg_write(group_address(0), group_word(1000, 1500, 2));
    reg_write(group_address(1), group_word(0, 4095, 0));
    reg_write(group_address(2), group_word(100, 4000, 3));
    reg_write(group_address(3), group_word(2000, 2000, 1));
    reg_write(group_address(4), group_word(3000, 2000, 0));
    reg_write(group_address(5), group_word(4000, 4095, 5));
    reg_write(group_address(6), group_word(0, 127, 0));
    reg_write(group_address(7), group_word(64, 4095, 4));
    for (int p = 0; p < 8; p++) begin
      reg_write(map_address(0, p), map_word(destination(1, p), destination(0, 63 - p),
                                            destination(1, p), destination(0, 63 - p)));
    end

    // both destinations on one count, and on one bank but two words
    reg_write(map_address(1, 0), map_word(destination(3, 9), destination(2, 9), destination(3, 9), destination(2, 9)));
    reg_write(map_address(1, 1), map_word(destination(1, 10), destination(1, 12), destination(1, 10), destination(1, 12)));
    reg_write(map_address(2, 0), map_word(destination(0, 20), destination(3, 21), destination(0, 20), destination(3, 21)));

    for (int p = 0; p < 8; p++) begin
      low = model.group[p][11:0];
      high = model.group[p][23:12];
      shift = model.group[p][26:24];
      edges = '{low - 1, low, high, high + 1, low + (127 << shift), low + (128 << shift) - 1, low + (128 << shift)};
      foreach (edges[k]) begin
        if (edges[k] < 0 || edges[k] > 4095) continue;
        script_pixel[0].push_back(p);
        script_time[0].push_back(edges[k]);
      end
    end
    for (int k = 0; k < 40; k++) begin
      script_pixel[1].push_back(k % 2);
      script_time[1].push_back(random_below(4096));
      script_pixel[2].push_back(0);
      script_time[2].push_back(random_below(4096));
    end
    step(10);
    stop_traffic();
    end_frame();

    // random maps and groups with times around the gate edges, rewritten in each drain
    load_random_map(16);
    edge_times = 1;
    for (int frame = 0; frame < 3; frame++) begin
      for (int m = 0; m < 64; m++) begin
        low = random_below(4096);
        high = random_below(8) == 0 ? random_below(4096) : low + random_below(4096 - low);
        reg_write(group_address(m), group_word(low, high, random_below(6)));
      end
      set_traffic(70, 0, 16);
      step(600);
      stop_traffic(0);

      // group and map writes while the drain runs apply to the next frame
      sink_mode = 1;
      sink_percent = 30;
      send_marker();
      while (beat_index < 20) step(1);
      for (int k = 0; k < 8; k++) begin
        reg_write(map_address(random_below(8), random_below(16)),
                  map_word(random_destination(), random_destination(), random_destination(), random_destination()));
        if (k % 2 == 0) reg_write(group_address(random_below(64)), group_word(random_below(2048), 4095, random_below(6)));
      end
      sink_mode = 0;
      wait_drained();
    end
    group_writes_in_traffic();
    group_edge_probes();
  endtask

  // Each GROUP word in turn, written while two events of one lane that name
  // it are binned at A0 + 5 and A0 + 6. The lanes are otherwise quiet, so
  // events at E0 = A0 - 4 and A0 - 3 are binned at E9. The first must still
  // use the old word and the second the new one, and the old and new ranges
  // put each in a bin of its own.
  task automatic group_edge_probes();
    int lane;
    int first_time;
    int second_time;
    longint beat_edge;
    longint transfer_edge;
    logic [7:0] dest;
    logic [31:0] old_group;
    logic [31:0] new_group;
    stop_traffic();
    old_group = group_word(0, 4095, 0);
    new_group = group_word(64, 4095, 0);
    for (int m = 0; m < MACRO_PIXELS; m++) begin
      lane = random_below(LANES);
      dest = destination(1 + random_below(3), m);
      reg_write(map_address(lane, EDGE_PIXEL), map_word(dest, 8'h00, dest, 8'h00));
      reg_write(group_address(m), old_group);
      first_time = 64 + random_below(64);
      do second_time = 64 + random_below(64); while (second_time == first_time);

      beat_edge = axil_edge_after(8);
      transfer_edge = beat_edge + CONFIG_EDGE - (SPINE_EDGE + 1 + GRANT_TO_BIN);
      timed_event(lane, EDGE_PIXEL, first_time, transfer_edge);
      timed_more[lane] = 1;
      script_pixel[lane].push_back(EDGE_PIXEL);
      script_time[lane].push_back(second_time);
      model.add_destination_with(dest, first_time, old_group);
      model.add_destination_with(dest, second_time, new_group);
      timed_write(group_address(m), new_group, beat_edge);
      step(12);
    end
    end_frame();
  endtask

  // One event every other cycle on lane 0 of each partition, times 64 to
  // 127, to a macro-pixel of its own, with the other lanes busy elsewhere.
  // Nothing delays these events, so each is binned at E9, and a GROUP write
  // that moves the range from 0 to 64 sends an event to bin t - 64 exactly
  // when E0 >= A0 - 3, and to bin t before.
  task automatic group_writes_in_traffic();
    int race_mp [4];
    longint write_edge [4];
    logic [7:0] dest [4];
    int old_count;
    int new_count;
    bit expect_new;
    stop_traffic();
    for (int i = 0; i < 4; i++) begin
      race_mp[i] = 16 * i + 3 + 2 * random_below(6);
      special_mp[race_mp[i]] = 1;
      reg_write(group_address(race_mp[i]), group_word(0, 4095, 0));
      reg_write(map_address(2 * i, RACE_PIXEL), map_word(destination(1, race_mp[i]), 8'h00, destination(1, race_mp[i]), 8'h00));
    end
    for (int l = 1; l < LANES; l += 2) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        foreach (dest[k]) begin
          do dest[k] = random_destination(); while (special_mp[dest[k][5:0]]);
        end
        reg_write(map_address(l, pixel), map_word(dest[0], dest[1], dest[2], dest[3]));
      end
      lane_rate[l] = 40;
      pixel_base[l] = 0;
      pixel_span[l] = 16;
    end

    group_race_on = 1;
    for (int i = 0; i < 4; i++) begin
      script_gap[2 * i] = 2;
      for (int k = 0; k < 64; k++) begin
        script_pixel[2 * i].push_back(RACE_PIXEL);
        script_time[2 * i].push_back(64 + k);
      end
    end
    step(16);
    for (int i = 0; i < 4; i++) begin
      reg_write(group_address(race_mp[i]), group_word(64, 4095, 0));
      write_edge[i] = aw_edge > w_edge ? aw_edge : w_edge;
      step(random_below(4));
    end
    stop_traffic();
    group_race_on = 0;
    foreach (script_gap[l]) script_gap[l] = 0;
    end_frame();

    for (int i = 0; i < 4; i++) begin
      old_count = 0;
      new_count = 0;
      for (int k = 0; k < 64; k++) begin
        expect_new = race_transfer_edge[i][k] >= write_edge[i] - 3;
        if (got[race_mp[i]][64 + k] + got[race_mp[i]][k] != 1 || got[race_mp[i]][k] != 32'(expect_new)) begin
          fail($sformatf("GROUP %0d written at A0 %0d: event at E0 %0d counted %0d in bin %0d and %0d in bin %0d",
                         race_mp[i], write_edge[i], race_transfer_edge[i][k], got[race_mp[i]][64 + k], 64 + k,
                         got[race_mp[i]][k], k));
        end
        if (got[race_mp[i]][k] != 0) new_count++;
        else old_count++;
      end
      $display("GROUP %0d written under traffic: %0d events with the old word, %0d with the new", race_mp[i], old_count, new_count);
      special_mp[race_mp[i]] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // saturation: two lanes of each partition on one count, 12 a cycle,
  // then every stream on one bank

  task automatic test_saturation();
    bring_up();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(map_address(lane, 0), map_word(destination(3, 16 * (lane / 2) + 1), destination(3, 16 * (lane / 2) + 1),
                                               destination(3, 16 * (lane / 2) + 1), destination(3, 16 * (lane / 2) + 1)));
      reg_write(map_address(lane, 1), map_word(destination(1, 16 * (lane / 2) + 5), destination(2, 16 * (lane / 2) + 6),
                                               destination(1, 16 * (lane / 2) + 5), destination(2, 16 * (lane / 2) + 6)));
    end
    time_low = 0;
    time_high = 31;
    set_traffic(100, 0, 1);
    for (int partition = 0; partition < 4; partition++) begin
      while (model.counts[16 * partition + 1][0] < COUNT_MAX) begin
        step(100);
        if (cycle > 40000) begin
          fail("the saturation case never reached 65535");
          finish_run();
        end
      end
    end
    $display("cycle %0d: every partition's count has reached the limit", cycle);
    set_traffic(100, 0, 2);
    step(400);
    end_frame();

    // the next frame starts from zero
    time_high = 4095;
    set_traffic(30, 0, 2);
    step(300);
    stop_traffic();
    end_frame();

    contention_frames();
    credit_backlogs();
  endtask

  // ------------------------------------------------------------------
  // control: registers, STATUS, DRAIN_DELAY, held and dropped markers

  task automatic test_control();
    logic [15:0] unmapped [8] = '{16'h0014, 16'h0100, 16'h0ffc, 16'h1100, 16'h2000, 16'h3ffc, 16'h8000, 16'hfffc};
    bring_up();

    // identity and reset values
    reg_check(ADDR_ID);
    reg_check(ADDR_CTRL);
    status_check(32'hffff_ffff, 32'h0, "after reset");
    reg_check(ADDR_DRAIN_DELAY);
    reg_check(ADDR_FRAME);
    for (int m = 0; m < 64; m++) reg_check(group_address(m));

    // answer times
    for (int k = 0; k < 2; k++) begin
      answer_time_check(k == 1, ADDR_ID, 3);
      answer_time_check(k == 1, ADDR_CTRL, 3);
      answer_time_check(k == 1, ADDR_DRAIN_DELAY, 3);
      answer_time_check(k == 1, ADDR_FRAME, 3);
      answer_time_check(k == 1, group_address(5 + 16 * k), 4);
      if (k == 0) answer_time_check(0, map_address(3, 17), 5);
      answer_time_check(k == 1, ADDR_CTRL, 3);
    end

    // reserved bits, read-only registers, low address bits
    axi_split = 1;
    axi_ready_percent = 60;
    reg_write(ADDR_CTRL, 32'hffff_fffc);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0000_0001);
    reg_check(16'h0007);
    reg_write(group_address(9), 32'hffff_ffff);
    reg_check(group_address(9));
    reg_write(group_address(9) + 16'h2, 32'h0012_3456);
    reg_check(group_address(9));
    reg_write(ADDR_DRAIN_DELAY, 32'h0000_ffff);
    reg_check(ADDR_DRAIN_DELAY);
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID);
    reg_write(ADDR_FRAME, 32'h1234);
    reg_check(ADDR_FRAME);
    reg_write(map_address(7, 511), 32'hdead_beef);
    reg_check(map_address(7, 511));
    reg_write(map_address(0, 0), 32'h0102_0304);
    reg_check(map_address(0, 0));

    // partial strobes and unmapped addresses change nothing
    reg_write(ADDR_DRAIN_DELAY, 32'h0000_0077, 4'h7);
    reg_write(ADDR_CTRL, 32'h0000_0002, 4'h1);
    reg_write(group_address(9), 32'h0, 4'h0);
    reg_write(map_address(7, 511), 32'h0, 4'he);
    reg_check(ADDR_DRAIN_DELAY);
    reg_check(ADDR_CTRL);
    reg_check(group_address(9));
    reg_check(map_address(7, 511));
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hffff_ffff);
      reg_check(unmapped[k]);
    end
    reg_check(ADDR_DRAIN_DELAY);
    reg_write(group_address(9), GROUP_RESET);
    reg_write(ADDR_CTRL, 32'h1);
    axi_split = 0;
    axi_ready_percent = 100;

    load_spread_map(16, 0);

    // a long DRAIN_DELAY after light traffic: no wait, status while pending
    reg_write(ADDR_DRAIN_DELAY, 32'd200);
    lane_rate[2] = 20;
    pixel_span[2] = 16;
    step(300);
    stop_traffic(0);
    send_marker();
    status_check(32'h0000_030f, 32'h0000_0004, "while the drain waits for DRAIN_DELAY");
    wait_drained();
    if (first_beat_cycle - last_marker_cycle > 200 + 64) fail("drain started long after DRAIN_DELAY");
    status_check(32'h0000_030f, 32'h0, "after a drain that did not wait");

    // one event just before the marker is counted within 16 cycles
    reg_write(ADDR_DRAIN_DELAY, 32'd16);
    script_pixel[3].push_back(5);
    script_time[3].push_back(1234);
    while (!lane_fire[3]) step(1);
    send_marker();
    wait_drained();
    status_check(32'h0000_0100, 32'h0, "after one event and DRAIN_DELAY 16");

    full_rate_lane();
    phase_write_full_rate();

    // markers in a stalled drain: one held, one dropped
    set_traffic(50, 0, 16);
    reg_write(ADDR_DRAIN_DELAY, 32'd5);
    step(300);
    sink_mode = 3;
    send_marker();
    while (!m_axis_tvalid) step(1);
    status_check(32'h0000_020e, 32'h0000_0006, "in a drain");

    // registers answer as usual while the drain runs
    reg_check(ADDR_FRAME);
    reg_check(ADDR_CTRL);
    reg_check(group_address(21));
    reg_check(map_address(1, 3));
    reg_write(group_address(21), group_word(10, 3000, 3));
    reg_check(group_address(21));
    send_marker();
    status_check(32'h0000_020e, 32'h0000_000e, "with a marker held");
    send_marker();
    status_check(32'h0000_020e, 32'h0000_020e, "after a dropped marker");
    if (markers_dropped != 1) fail("the third marker was not dropped by the model");
    reg_write(ADDR_STATUS, 32'h0000_0000);
    status_check(32'h0000_0200, 32'h0000_0200, "after writing 0");
    sink_mode = 1;
    sink_percent = 70;
    wait_drained();
    sink_mode = 0;
    step(50);
    status_check(32'h0000_020f, 32'h0000_0200, "after both drains");
    reg_write(ADDR_STATUS, 32'h0000_0300);
    status_check(32'h0000_0300, 32'h0, "after clearing OVERRUN");

    // a marker held before its frame's drain starts
    reg_write(ADDR_DRAIN_DELAY, 32'd60);
    step(200);
    send_marker();
    step(3);
    send_marker();
    wait_drained();
    status_check(32'h0000_020f, 32'h0, "after a marker held before its drain");

    // no delay in full traffic: DRAIN_WAITED, then W1C
    reg_write(ADDR_DRAIN_DELAY, 32'd0);
    set_traffic(100, 0, 16);
    step(300);

    // MAP reads of words being looked up and GROUP reads of macro-pixels
    // being binned take the usual time
    for (int k = 0; k < 8; k++) begin
      answer_time_check(0, map_address(k, random_below(16)), 5);
      answer_time_check(0, group_address(random_below(16) + 32 * (k % 2) + k), 4);
    end
    end_frame();
    step(20);
    stop_traffic();
    status_check(32'h0000_030f, 32'h0000_0100, "after a drain that waited");
    reg_write(ADDR_STATUS, 32'h0000_00ff);
    status_check(32'h0000_0100, 32'h0000_0100, "after writing other bits");
    reg_write(ADDR_STATUS, 32'h0000_0100);
    status_check(32'h0000_0300, 32'h0, "after clearing DRAIN_WAITED");
    reg_check(ADDR_FRAME);
    reg_check(ADDR_CTRL);

    write_read_pairs();
    drain_delay_while_waiting();
    overrun_clear_race();
    marker_at_last_beat(0);
    marker_at_last_beat(1);
    access_in_clearing();
  endtask

  // One lane at full rate on otherwise idle banks, with both destinations
  // used and then one. A request credit comes back four edges after it was
  // taken, and a lookup right behind another needs a credit left on both
  // streams, so one lookup in six waits a cycle. Once the lane FIFO has
  // filled, lane_ready is low in one cycle of every six.
  task automatic full_rate_lane();
    longint first_low;
    int transfers;
    reg_write(map_address(6, 200), map_word(destination(1, 50), destination(2, 51), destination(1, 50), destination(2, 51)));
    reg_write(map_address(6, 201), map_word(destination(3, 52), 8'h00, destination(3, 52), 8'h00));
    for (int pixel = 200; pixel < 202; pixel++) begin
      for (int k = 0; k < 160; k++) begin
        script_pixel[6].push_back(pixel);
        script_time[6].push_back(random_below(4096));
      end
      while (lane_ready[6]) step(1);
      first_low = cycle;
      transfers = 0;
      while (script_pixel[6].size() > 12) begin
        if (lane_ready[6] != ((cycle - first_low) % 6 != 0)) begin
          fail($sformatf("full-rate lane: lane_ready %0d at %0d cycles after it first fell", lane_ready[6], cycle - first_low));
        end
        if (lane_fire[6]) transfers++;
        step(1);
      end
      $display("full-rate lane: %0d transfers in %0d cycles after the FIFO filled", transfers, cycle - first_low);
      stop_traffic();
    end
  endtask

  // A CTRL.PHASE write while one lane runs at full rate, so its lookups are
  // stalled one cycle in six. Each round takes the next lane, twice over,
  // and its events look up four words at random. Phase 0 and phase 1 of every word send
  // the events to different macro-pixels, and each event whose requests
  // leave the lookup register from A0 + 6 on must be counted with the new
  // phase. The rounds start the lane one cycle apart to move the write
  // across the six-cycle pattern.
  task automatic phase_write_full_rate();
    logic [31:0] words [STALLED_WORDS];
    longint beat_edge;
    bit old_phase;
    bit phase_used;
    int new_count;
    stalled_pixel = 210;
    for (int round = 0; round < 2 * LANES; round++) begin
      // one bank for each destination and phase, so no bank takes more than a request a cycle
      stalled_lane = round % LANES;
      foreach (words[w]) begin
        words[w] = map_word(destination(1, 16 + 2 * random_below(8)), destination(1, 32 + 2 * random_below(8)),
                            destination(1, 1 + 2 * random_below(8)), destination(1, 48 + 2 * random_below(8)));
        reg_write(map_address(stalled_lane, stalled_pixel + w), words[w]);
      end

      step(round);
      stalled_times.delete();
      stalled_words.delete();
      stalled_exits.delete();
      stalled_full = 0;
      stalled_tracking_end = -1;
      stalled_on = 1;
      for (int k = 0; k < 120; k++) begin
        script_pixel[stalled_lane].push_back(stalled_pixel + random_below(STALLED_WORDS));
        script_time[stalled_lane].push_back(random_below(4096));
      end
      while (!stalled_full) step(1);

      old_phase = model.phase;
      beat_edge = axil_edge_after(10 + random_below(4));
      timed_write(ADDR_CTRL, {30'b0, !old_phase, model.alt_enable}, beat_edge);
      stop_traffic();
      stalled_on = 0;

      if (stalled_tracking_end < 0 || stalled_tracking_end + 2 < beat_edge + PHASE_SEND_EDGE) begin
        fail($sformatf("phase write at full rate: lookups tracked only to %0d", stalled_tracking_end));
      end
      new_count = 0;
      foreach (stalled_times[k]) begin
        phase_used = k < stalled_exits.size() && stalled_exits[k] < beat_edge + PHASE_SEND_EDGE ? old_phase : !old_phase;
        if (phase_used != old_phase) new_count++;
        count_word(words[stalled_words[k]], stalled_times[k], phase_used);
      end
      $display("phase write at full rate on lane %0d: write at %0d, %0d of %0d events in the new phase, %0d lookups tracked",
               stalled_lane, beat_edge, new_count, stalled_times.size(), stalled_exits.size());
    end
  endtask

  task automatic write_read_pairs();
    write_with_read(map_address(2, 77), 32'h1357_9bdf, map_address(2, 77));
    write_with_read(group_address(40), group_word(5, 900, 2), group_address(40));
    write_with_read(ADDR_DRAIN_DELAY, 32'd33, ADDR_DRAIN_DELAY);
    write_with_read(ADDR_CTRL, 32'h1, ADDR_STATUS);
    write_with_read(map_address(6, 9), 32'h0246_8ace, ADDR_ID);

    // beats offered apart, the read never ahead of both write beats
    for (int k = 0; k < 12; k++) begin
      pair_aw_hold = k % 3;
      pair_w_hold = (k / 3) % 3;
      pair_ar_hold = (pair_aw_hold < pair_w_hold ? pair_aw_hold : pair_w_hold) + k / 9 + (k % 2);
      case (k % 4)
        0: write_with_read(map_address(k % 8, 90 + k), random_word(), map_address(k % 8, 90 + k));
        1: write_with_read(group_address(40 + k), {5'b0, random_word()} & 32'h07ff_ffff, group_address(40 + k));
        2: write_with_read(ADDR_DRAIN_DELAY, 32'(20 + k), ADDR_DRAIN_DELAY);
        default: write_with_read(ADDR_CTRL, 32'(k % 2), ADDR_CTRL);
      endcase
    end

    // the read ahead of both write beats
    for (int k = 0; k < 8; k++) begin
      pair_ar_hold = k / 4;
      pair_aw_hold = pair_ar_hold + 1 + k % 2;
      pair_w_hold = pair_ar_hold + 1 + (k / 2) % 2;
      case (k % 4)
        0: write_with_read(map_address(k, 60 + k), random_word(), map_address(k, 60 + k));
        1: write_with_read(group_address(50 + k), {5'b0, random_word()} & 32'h07ff_ffff, group_address(50 + k));
        2: write_with_read(ADDR_DRAIN_DELAY, 32'(40 + k), ADDR_DRAIN_DELAY);
        default: write_with_read(ADDR_CTRL, 32'(k % 2), ADDR_CTRL);
      endcase
    end
    reg_write(ADDR_DRAIN_DELAY, 32'd16);
  endtask

  // A DRAIN_DELAY write lands at A0 + 3 and applies to a drain that still
  // waits: one below the cycles already waited starts the drain at A0 + 4,
  // one above them at the marker's edge plus the new value.
  task automatic drain_delay_while_waiting();
    longint marker_edge;
    longint beat_edge;
    stop_traffic();
    for (int k = 0; k < 2; k++) begin
      reg_write(ADDR_DRAIN_DELAY, 32'd300);
      step(20);
      marker_edge = cycle + 1;
      send_marker();
      beat_edge = axil_edge_after(40);
      timed_write(ADDR_DRAIN_DELAY, k == 0 ? 32'd20 : 32'd150, beat_edge);
      model.pending[0].drain_delay = int'(model.drain_delay);
      model.pending[0].first_beat_due = k == 0 ? beat_edge + LOCAL_EDGE + 1 + FIRST_BEAT : marker_edge + 150 + FIRST_BEAT;
      wait_drained();
    end
    reg_write(ADDR_DRAIN_DELAY, 32'd16);
  endtask

  // A STATUS write of 1 clears OVERRUN at A0 + 3. A marker dropped at an
  // edge after A0 sets it again at that same edge or later, so it stays set,
  // and one dropped at A0 is cleared.
  task automatic overrun_clear_race();
    longint beat_edge;
    set_traffic(30, 0, 16);
    step(200);
    sink_mode = 3;
    send_marker();
    while (!m_axis_tvalid) step(1);
    send_marker();
    for (int late = 0; late < 2; late++) begin
      beat_edge = axil_edge_after(8);
      timed_write(ADDR_STATUS, 32'h0000_0200, beat_edge, beat_edge + late);
      status_check(32'h0000_020e, late ? 32'h0000_020e : 32'h0000_000e, "after a clear that met a dropped marker");
      reg_write(ADDR_STATUS, 32'h0000_0200);
    end
    sink_mode = 0;
    wait_drained();
    stop_traffic();
  endtask

  // The last beat of a drain stalls with a marker held, and a third marker
  // comes two edges before the last beat's edge, or one. The first is
  // dropped. The second is held, because the drain has ended at the edge at
  // which the sequencer takes it.
  task automatic marker_at_last_beat(int variant);
    longint dropped_before;
    set_traffic(30, 0, 16);
    step(200);
    sink_mode = 2;
    stall_at_beat[BEATS - 1] = 1000;
    send_marker();
    while (!m_axis_tvalid) step(1);
    send_marker();
    while (!(beat_index == BEATS - 1 && stall_left > 0)) step(1);
    dropped_before = markers_dropped;
    marker_request = 1;
    stall_left = 2 - variant;
    step(4);
    if (markers_dropped != dropped_before + (variant == 0 ? 1 : 0)) begin
      fail($sformatf("marker %0d edges before the last beat: %0d dropped", 2 - variant, markers_dropped - dropped_before));
    end
    status_check(32'h0000_020c, variant == 0 ? 32'h0000_0204 : 32'h0000_000c, "after a marker at the last beat");
    stall_at_beat[BEATS - 1] = 0;
    sink_mode = 0;
    wait_drained();
    reg_write(ADDR_STATUS, 32'h0000_0300);
    stop_traffic();
  endtask

  // Accesses offered in the clearing after a core reset wait until the port
  // opens, at the first axil_clk edge after the lanes open, and are then
  // carried out as usual. The port model checks each edge of the wait.
  task automatic access_in_clearing();
    int answer;
    logic [1:0] response;
    logic [31:0] data;
    core_reset_assert();
    step(4);
    core_reset_release();
    step(100);
    axi_start(1, map_address(5, 11), 32'h00c0_ffee, 4'hf);
    axi_wait(answer, response, data);
    if (answer != ANSWER_TAKEN || response != RESP_OKAY) fail("write in the clearing not carried out");
    else void'(model.write_register(map_address(5, 11), 32'h00c0_ffee, 4'hf));
    if (cycle < lanes_open_cycle) fail("write in the clearing answered before the port opened");
    reg_check(map_address(5, 11));
    core_reset_assert();
    step(4);
    core_reset_release();
    step(300);

    // STATUS asked for in the clearing is read once the clearing is over,
    // so CLEARING reads as 0
    status_check(32'hffff_ffff, 32'h0, "read offered in the clearing");
    if (cycle < lanes_open_cycle) fail("STATUS read in the clearing answered before the port opened");
    reg_check(ADDR_ID);
    reg_check(ADDR_DRAIN_DELAY);
    wait_lanes_open();
  endtask

  // ------------------------------------------------------------------
  // contention on one bank

  task automatic serve_wait_scripted(int lane);
    longint start;
    start = cycle;
    while (script_pixel[lane].size() > 0 || lane_valid[lane]) begin
      step(1);
      if (cycle - start > 2000) begin
        fail($sformatf("lane %0d never took its scripted events", lane));
        return;
      end
    end
  endtask

  task automatic contention_frames();
    logic [7:0] first;
    logic [7:0] second;
    int low;
    int lane;
    int write_cycles;
    longint start;

    // Every lane at full rate on the odd macro-pixels of partition 1. Narrow
    // range gates drop most requests and return their credits at once, so
    // that up to 16 heads meet an allowance of four in every priority order.
    for (int m = 17; m < 32; m += 2) begin
      low = random_below(3000);
      reg_write(group_address(m), group_word(low, low + 300 + random_below(200), 2));
    end
    for (int l = 0; l < LANES; l++) begin
      for (int pixel = 32; pixel < 64; pixel++) begin
        first = destination(1 + random_below(3), 17 + 2 * random_below(8));
        second = destination(1 + random_below(3), 17 + 2 * random_below(8));
        reg_write(map_address(l, pixel), map_word(first, second, first, second));
      end
    end
    set_traffic(100, 32, 32);
    step(600);
    stop_traffic();

    // then in bursts, with some second destinations unused
    for (int l = 0; l < LANES; l++) begin
      for (int pixel = 32; pixel < 64; pixel += 3) begin
        first = destination(1 + random_below(3), 17 + 2 * random_below(8));
        reg_write(map_address(l, pixel), map_word(first, 8'h00, first, 8'h00));
      end
    end
    for (int burst = 0; burst < 16; burst++) begin
      set_traffic(100, 32, 32);
      step(10 + random_below(60));
      set_traffic(0, 32, 32);
      step(random_below(40));
    end
    stop_traffic();

    // then with each destination on that bank or on bank 0 of partition 2,
    // so that the heads on the busy bank are an ever-changing subset
    for (int m = 32; m < 48; m += 2) begin
      low = random_below(3000);
      reg_write(group_address(m), group_word(low, low + 300 + random_below(200), 2));
    end
    for (int l = 0; l < LANES; l++) begin
      for (int pixel = 32; pixel < 64; pixel++) begin
        first = destination(1 + random_below(3), 17 + 2 * random_below(8) + 15 * random_below(2));
        second = destination(1 + random_below(3), 17 + 2 * random_below(8) + 15 * random_below(2));
        reg_write(map_address(l, pixel), map_word(first, second, first, second));
      end
    end
    set_traffic(100, 32, 32);
    step(1000);
    stop_traffic();
    end_frame();

    // Lanes other than 0 and 4 keep bank 0 of partition 0 full, each event on
    // two words of it. Lane 0 or 4, empty until then, sends four events with
    // destination 1 there, which fill that stream's spine buffer, and then an
    // event with destination 0 alone to an idle bank. Nothing contends with
    // that event, so it is counted within 16 cycles. A GROUP write that
    // would drop it is started so that its answer comes 17 cycles after the
    // transfer, from the shortest write measured here. The GROUP goes back
    // once the event is surely in.
    for (int l = 0; l < LANES; l++) begin
      for (int pixel = 0; pixel < 32; pixel++) begin
        first = destination(1, 2 * random_below(8));
        second = destination(1, 2 * random_below(8));
        reg_write(map_address(l, pixel), map_word(first, second, first, second));
      end
      first = destination(1, 32);
      second = destination(1, 2 * random_below(8));
      reg_write(map_address(l, 100), map_word(first, second, first, second));
      first = destination(1, 49);
      reg_write(map_address(l, 128), map_word(first, 8'h00, first, 8'h00));
    end
    for (int l = 0; l < LANES; l++) begin
      lane_rate[l] = l % 4 == 0 ? 0 : 100;
      pixel_base[l] = 0;
      pixel_span[l] = 32;
    end
    write_cycles = 1000;
    for (int k = 0; k < 6; k++) begin
      start = cycle;
      reg_write(group_address(49), GROUP_RESET);
      if (answer_cycle - start < write_cycles) write_cycles = int'(answer_cycle - start);
      step(random_below(3));
    end
    for (int round = 0; round < 40; round++) begin
      lane = round % 2 == 0 ? 4 : 0;
      step(40 + random_below(16));
      for (int k = 0; k < 4; k++) begin
        script_pixel[lane].push_back(100);
        script_time[lane].push_back(random_below(4096));
      end
      wait_scripted(lane);
      step(4 + random_below(4));
      script_pixel[lane].push_back(128);
      script_time[lane].push_back(32 * round);
      wait_scripted(lane);
      while (cycle < transfer_cycle[lane] + 17 - write_cycles) step(1);
      reg_write(group_address(49), group_word(4095, 4095, 5));
      if (answer_cycle - transfer_cycle[lane] < 17) fail("the GROUP write was answered within 16 cycles of the event");
      step(40);
      reg_write(group_address(49), GROUP_RESET);
    end
    stop_traffic();
    end_frame();
  endtask

  // ------------------------------------------------------------------
  // bank credits at their limit

  // Each stream, given as 2 * lane + destination, goes to a random word of
  // one bank. With drop set, the range gates drop a random share of the
  // requests, whose credits then come back early.
  task automatic load_backlog_map(int partition, int bank, int streams[$], bit drop);
    logic [7:0] chosen [2];
    for (int k = 0; k < 8; k++) begin
      reg_write(group_address(16 * partition + 2 * k + bank), group_word(0, drop ? 1024 + random_below(3072) : 4095, 5));
    end
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < 2; d++) begin
        chosen[d] = 8'h00;
        foreach (streams[i]) begin
          if (streams[i] == 2 * l + d) chosen[d] = destination(1 + random_below(3), 16 * partition + 2 * random_below(8) + bank);
        end
      end
      reg_write(map_address(l, 300), map_word(chosen[0], chosen[1], chosen[0], chosen[1]));
    end
  endtask

  // Full rate keeps the bank's spine credit between 0 and 3, with every
  // order of the heads ahead of each stream.
  task automatic serve_credit_backlog(int partition, int bank, int streams[$], int cycles);
    load_backlog_map(partition, bank, streams, 1);
    for (int l = 0; l < LANES; l++) begin
      lane_rate[l] = 0;
      pixel_base[l] = 300;
      pixel_span[l] = 1;
    end
    foreach (streams[i]) begin
      lane_rate[streams[i] / 2] = 100;
    end
    step(cycles);
    stop_traffic();
  endtask

  // A grant beyond the credit is harmless when a credit comes back in the
  // same cycle, so we also let the credit fall from 16 in short bursts,
  // before the first one returns. In every other burst the lanes start with
  // random offsets, so that the count of grants in a cycle varies.
  task automatic serve_credit_bursts(int partition, int bank, int streams[$], int bursts);
    bit active [LANES];
    load_backlog_map(partition, bank, streams, 0);
    foreach (active[l]) active[l] = 0;
    foreach (streams[i]) active[streams[i] / 2] = 1;
    for (int burst = 0; burst < bursts; burst++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!active[l]) continue;
        repeat (10 + random_below(8)) begin
          script_pixel[l].push_back(300);
          script_time[l].push_back(random_below(4096));
        end
        if (burst % 2 == 1) step(random_below(3));
      end
      for (int l = 0; l < LANES; l++) begin
        if (active[l]) wait_scripted(l);
      end
      step(40 + random_below(16));
    end
  endtask

  task automatic credit_backlogs();
    int streams[$];
    time_low = 0;
    time_high = 4095;

    // two heads in the first pool and one in the second, on bank 1 of
    // partition 1 and of partition 2, then two in each
    credit_bursts(1, 1, '{8, 12, 10}, 16);
    credit_bursts(2, 1, '{0, 4, 2}, 16);
    credit_bursts(1, 1, '{8, 12, 10, 14}, 8);
    credit_backlog(1, 1, '{8, 12}, 200);
    credit_backlog(2, 1, '{0, 4}, 200);

    // two heads in the first pool and one or two in the second, on bank 0 of partition 2
    credit_backlog(2, 0, '{0, 4, 11}, 300);
    credit_backlog(2, 0, '{0, 2, 11}, 300);
    credit_bursts(2, 0, '{0, 4, 11}, 12);

    // random sets of two to five streams on random banks
    for (int round = 0; round < 12; round++) begin
      streams.delete();
      for (int s = 0; s < 16; s++) begin
        if (random_below(16) < 2 + random_below(4)) streams.push_back(s);
      end
      if (streams.size() < 2) streams = '{random_below(8), 8 + random_below(8)};
      if (round % 2 == 0) credit_backlog(random_below(4), random_below(2), streams, 150);
      else credit_bursts(random_below(4), random_below(2), streams, 6);
    end
    end_frame();
  endtask

  // ------------------------------------------------------------------
  // credit: bank credits run out before the first one comes back

  // Two streams of each pool start a short burst on one bank from full
  // credit. The first credit returns only some five cycles after the first
  // grant, so a lane that starts a cycle or two late leaves the credit at 1,
  // 2 or 3 in a cycle without a return, with the heads in many orders.
  task automatic serve_credit_edge_bursts(int partition, int bank, int streams[$], int bursts);
    bit active [LANES];
    load_backlog_map(partition, bank, streams, 0);
    foreach (active[l]) active[l] = 0;
    foreach (streams[i]) active[streams[i] / 2] = 1;
    for (int burst = 0; burst < bursts; burst++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!active[l]) continue;
        script_after[l] = cycle + random_below(3);
        repeat (8 + random_below(5)) begin
          script_pixel[l].push_back(300);
          script_time[l].push_back(random_below(4096));
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (active[l]) wait_scripted(l);
      end
      step(48 + random_below(16));
    end
  endtask

  // Each bank meets every candidate of both pools, paired once across the
  // two halves of its pool's priority order and once within a half.
  task automatic test_credit();
    int pairs [8][2] = '{'{0, 5}, '{1, 6}, '{2, 7}, '{3, 4}, '{0, 2}, '{1, 3}, '{4, 6}, '{5, 7}};
    int streams[$];
    int candidate;
    bring_up();
    for (int bank = 0; bank < 8; bank++) begin
      for (int set = 0; set < 8; set++) begin
        streams.delete();
        for (int pool = 0; pool < 2; pool++) begin
          for (int k = 0; k < 2; k++) begin
            candidate = pairs[4 * (set / 4) + (set + pool) % 4][k];
            streams.push_back(4 * (candidate / 2) + 2 * pool + candidate % 2);
          end
        end
        credit_edge_bursts(bank / 2, bank % 2, streams, 10);
      end
    end
    end_frame();
  endtask

  // ------------------------------------------------------------------
  // allocator: grant order and timing in the crossbar. Requests are placed
  // so that they meet in one pool at an edge whose rotation we choose, and a
  // GROUP write lands at the edge at which one of them is binned, so a grant
  // a cycle early or late moves its count to another bin.

  class probe_request;
    int lane;
    int stream;
    int part;
    int bank;
    logic [7:0] dest;
    int time_value;
    longint arrive_edge;
    longint grant_edge;
    longint bin_edge;
  endclass

  bit probe_loaded [LANES][PIXELS];
  int race_late = 0;
  int race_early = 0;
  int low_credit_grants = 0;
  bit second_slot_late [4][2][2][8];
  localparam int BANK_CREDITS = 16;

  // Pixel 17a + b of a lane sends destination 0 by choice a and destination
  // 1 by choice b. Choice 0 is unused, and choice 1 + 4p + 2k + j goes to
  // bank k of partition p, on group j of the destination's own two.
  function automatic int choice_macro_pixel(int choice, int d);
    int x;
    x = choice - 1;
    return 16 * (x >> 2) + 2 * (2 * d + (x & 1)) + ((x >> 1) & 1);
  endfunction

  function automatic int random_choice(int part);
    return 1 + 4 * part + random_below(4);
  endfunction

  function automatic logic [31:0] probe_word(int lane, int pixel);
    logic [7:0] first;
    logic [7:0] second;
    first = pixel / 17 == 0 ? 8'h00 : destination(1 + lane % 3, choice_macro_pixel(pixel / 17, 0));
    second = pixel % 17 == 0 ? 8'h00 : destination(1 + (lane + 1) % 3, choice_macro_pixel(pixel % 17, 1));
    return map_word(first, second, first, second);
  endfunction

  function automatic int rotation_at(longint edge_number);
    return int'((edge_number - core_release_cycle - ROTATION_START) % 16);
  endfunction

  function automatic int bin_with(int time_value, logic [31:0] group_value);
    if (time_value < int'(group_value[11:0]) || time_value > int'(group_value[23:12])) return -1;
    return (time_value - int'(group_value[11:0])) >> group_value[26:24];
  endfunction

  // Events on several lanes transfer at one edge E0 (start), chosen so that
  // the allocation at E0 + 6 starts at the given candidate. The request on
  // stream raced_stream, if any, has its GROUP rewritten, and a marker can
  // follow at E0 + marker_edge. Returns the edge from which the block is
  // empty, and whether the GROUP write landed on the raced request's own
  // binning edge.
  task automatic serve_run_probe(int lanes[$], int pixels[$], int rotation, int raced_stream, int marker_edge,
                           output longint empty_edge, output bit late, output longint start);
    probe_request requests[$];
    probe_request request;
    int events [LANES];
    int event_times [$];
    int time_value;
    bit spaced;
    longint credit_back [$];
    int credit_bank [$];
    longint queue_issue [8];
    bit stream_granted [16];
    int granted_now [$];
    int sim_word [16];
    int sim_bank [16];
    int bin;
    int raced;
    longint edge_number;
    longint beat_edge;
    logic [15:0] head_valid;
    int head_part [16];
    bit head_bank [16];
    int credit [4][2];
    logic [15:0] grant;
    int waiting;
    int race_mp;
    logic [31:0] old_group;
    logic [31:0] new_group;
    logic [31:0] used;
    logic [31:0] map_value;
    longint issue [8];
    longint last_write;
    int word [$];
    bit merged;
    int bank_index;
    longint drain_start;
    longint status_edge;

    foreach (lanes[i]) begin
      if (!probe_loaded[lanes[i]][pixels[i]]) begin
        reg_write(map_address(lanes[i], pixels[i]), probe_word(lanes[i], pixels[i]));
        probe_loaded[lanes[i]][pixels[i]] = 1;
      end
    end

    // Requests in list order, destination 0 first. Events of one lane
    // follow on consecutive edges. With more events than lanes each event
    // gets a time in a 64-unit step of its own, which keeps most of their
    // bank words apart.
    start = cycle + 4;
    while (rotation_at(start + SPINE_EDGE + 1) % 8 != rotation) start++;
    foreach (events[l]) events[l] = 0;
    spaced = lanes.size() > LANES;
    foreach (lanes[i]) begin
      time_value = spaced ? 64 * (1 + i) + random_below(64) : 64 + random_below(1984);
      event_times.push_back(time_value);
      map_value = model.map[lanes[i]][pixels[i]];
      for (int d = 0; d < 2; d++) begin
        if (map_value[8 * d + 6 +: 2] == 0) continue;
        request = new();
        request.lane = lanes[i];
        request.stream = 4 * (lanes[i] / 2) + 2 * (lanes[i] % 2) + d;
        request.dest = map_value[8 * d +: 8];
        request.part = request.dest[5:4];
        request.bank = request.dest[0];
        request.time_value = time_value;
        request.arrive_edge = start + SPINE_EDGE + 1 + events[lanes[i]];
        request.grant_edge = -1;
        requests.push_back(request);
      end
      events[lanes[i]]++;
    end

    // the raced request, whose GROUP write is placed once its grant is known
    race_mp = -1;
    beat_edge = -1000;
    late = 0;
    new_group = '0;
    raced = -1;
    foreach (requests[i]) if (requests[i].stream == raced_stream) raced = i;
    if (raced >= 0) begin
      race_mp = requests[raced].dest[5:0];
      old_group = model.group[race_mp];
      new_group = old_group[26:24] == 3'd5 ? group_word(0, 4095, 4) : group_word(0, 4095, 5);
    end

    // Allocation edge by edge. A grant takes a bank credit, and it counts
    // again two edges after its entry is issued, one entry a cycle from two
    // edges after binning, or three edges after binning for a request that
    // is dropped or merged into another binned at the same edge.
    foreach (credit[p, b]) credit[p][b] = BANK_CREDITS;
    foreach (queue_issue[k]) queue_issue[k] = 0;
    edge_number = start + SPINE_EDGE + 1;
    waiting = requests.size();
    while (waiting > 0) begin
      foreach (credit_back[j]) begin
        if (credit_back[j] == edge_number) credit[credit_bank[j] / 2][credit_bank[j] % 2]++;
      end
      head_valid = '0;
      for (int i = requests.size() - 1; i >= 0; i--) begin
        if (requests[i].grant_edge < 0 && requests[i].arrive_edge <= edge_number) begin
          head_valid[requests[i].stream] = 1'b1;
          head_part[requests[i].stream] = requests[i].part;
          head_bank[requests[i].stream] = requests[i].bank;
        end
      end
      grant = allocate(head_valid, head_part, head_bank, rotation_at(edge_number), credit);
      foreach (stream_granted[k]) stream_granted[k] = 0;
      granted_now.delete();
      foreach (requests[i]) begin
        if (requests[i].grant_edge < 0 && requests[i].arrive_edge <= edge_number && grant[requests[i].stream]
            && !stream_granted[requests[i].stream]) begin
          stream_granted[requests[i].stream] = 1;
          requests[i].grant_edge = edge_number;
          requests[i].bin_edge = edge_number + GRANT_TO_BIN;
          granted_now.push_back(i);
          waiting--;
          if (i == raced) begin
            late = axil_edge_at(requests[i].bin_edge - CONFIG_EDGE);
            beat_edge = requests[i].bin_edge - CONFIG_EDGE - (late ? 0 : 1);
          end
        end
      end
      foreach (granted_now[g]) begin
        request = requests[granted_now[g]];
        bank_index = 2 * request.part + request.bank;
        used = model.group[request.dest[5:0]];
        if (int'(request.dest[5:0]) == race_mp && request.bin_edge > beat_edge + CONFIG_EDGE) used = new_group;
        bin = bin_with(request.time_value, used);
        sim_word[g] = bin < 0 || bin >= BINS ? -1 : int'(request.dest[3:1]) * 64 + bin / 2;
        merged = sim_word[g] < 0;
        for (int h = 0; h < g; h++) begin
          if (sim_word[h] == sim_word[g] && sim_bank[h] == bank_index) merged = 1;
        end
        sim_bank[g] = bank_index;
        credit[request.part][request.bank]--;
        if (credit[request.part][request.bank] < 3) low_credit_grants++;
        if (merged) begin
          credit_back.push_back(request.bin_edge + 3);
        end else begin
          queue_issue[bank_index] = queue_issue[bank_index] < request.bin_edge + BIN_TO_ISSUE
                                    ? request.bin_edge + BIN_TO_ISSUE : queue_issue[bank_index] + 1;
          credit_back.push_back(queue_issue[bank_index] + 2);
        end
        credit_bank.push_back(bank_index);
      end
      edge_number++;
      if (edge_number > start + 100) begin
        fail("allocator model: a probe request was never granted");
        break;
      end
    end

    // The GROUP word lands at A0 + 5, and a request binned at that edge still
    // uses the old word. Landing on the raced request's own binning edge
    // shows a late grant, landing one edge before shows an early one.
    if (raced >= 0) begin
      if (late) race_late++;
      else race_early++;
    end

    // expected counts, each with the GROUP word in force at its binning edge
    foreach (requests[i]) begin
      used = model.group[requests[i].dest[5:0]];
      if (int'(requests[i].dest[5:0]) == race_mp && requests[i].bin_edge > beat_edge + CONFIG_EDGE) used = new_group;
      model.add_destination_with(requests[i].dest, requests[i].time_value, used);
      word.push_back(int'(requests[i].dest[3:1]) * 64 + bin_with(requests[i].time_value, used) / 2);
    end

    // Entries of one bank issue one a cycle, two edges after their binning at
    // the earliest, and are written two edges after that. Same-word
    // requests binned at one edge merge into one entry.
    foreach (issue[k]) issue[k] = 0;
    last_write = 0;
    for (longint edge_value = start; edge_value < start + 160; edge_value++) begin
      foreach (requests[i]) begin
        if (requests[i].bin_edge != edge_value) continue;
        merged = 0;
        for (int j = 0; j < i; j++) begin
          if (requests[j].part == requests[i].part && requests[j].bank == requests[i].bank
              && word[j] == word[i] && requests[j].bin_edge == requests[i].bin_edge) merged = 1;
        end
        if (merged) continue;
        bank_index = 2 * requests[i].part + requests[i].bank;
        issue[bank_index] = issue[bank_index] < edge_value + BIN_TO_ISSUE ? edge_value + BIN_TO_ISSUE : issue[bank_index] + 1;
        if (issue[bank_index] + ISSUE_TO_WRITE > last_write) last_write = issue[bank_index] + ISSUE_TO_WRITE;
      end
    end
    empty_edge = last_write + 1;

    // A STATUS write of 1 to DRAIN_WAITED placed near the drain start S of a
    // drain that waits, on the wanted edge from S or on its neighbour when
    // that is no axil_clk edge
    status_edge = -1;
    result_status_offset = 0;
    if (scenario_status_offset != 0 && marker_edge > 0) begin
      drain_start = start + marker_edge + (int'(model.drain_delay) > DRAIN_MIN_WAIT ? int'(model.drain_delay) : DRAIN_MIN_WAIT);
      if (empty_edge + DRAIN_IDLE_WAIT > drain_start) drain_start = empty_edge + DRAIN_IDLE_WAIT;
      status_edge = drain_start + scenario_status_offset;
      if (!axil_edge_at(status_edge)) status_edge = drain_start + (scenario_status_offset == -2 ? -3 : -2);
      result_status_offset = int'(status_edge - drain_start);
    end
    scenario_status_offset = 0;

    foreach (lanes[i]) begin
      if (!timed_lane[lanes[i]]) begin
        timed_lane[lanes[i]] = 1;
        timed_more[lanes[i]] = events[lanes[i]] - 1;
        timed_transfer[lanes[i]] = start - 1;
        script_after[lanes[i]] = start - 1;
      end
    end
    foreach (lanes[i]) begin
      script_pixel[lanes[i]].push_back(pixels[i]);
      script_time[lanes[i]].push_back(event_times[i]);
    end
    if (marker_edge > 0) begin
      while (cycle < start + marker_edge - 1) step(1);
      marker_request = 1;
    end
    if (raced >= 0) timed_write(group_address(race_mp), new_group, beat_edge);
    else if (status_edge >= 0) timed_write(ADDR_STATUS, 32'h0000_0100, status_edge);
    while (cycle < start + 20 || cycle < empty_edge + 2) step(1);
    foreach (lanes[i]) begin
      if (timed_lane[lanes[i]]) begin
        fail($sformatf("lane %0d: timed event never transferred", lanes[i]));
        timed_lane[lanes[i]] = 0;
      end
    end

  endtask

  // Candidate a ahead of candidate c in the order that starts at rotation
  function automatic bit ahead(int a, int c, int rotation);
    return (a - rotation + 8) % 8 < (c - rotation + 8) % 8;
  endfunction

  function automatic int pixel_for(int choice, int d);
    return d == 0 ? 17 * choice : choice;
  endfunction

  // The second slot of a pool: candidate c right behind candidate 0 or 4,
  // which are first in their half of the order masks, for every pool of
  // one destination partition. The rotation is picked so that the GROUP
  // write lands on c's binning edge when the axil_clk phase allows.
  task automatic second_slot_probes(int part);
    int lanes[$];
    int pixels[$];
    int rotations[$];
    int lane_a;
    int lane_c;
    int rotation;
    longint empty_edge;
    longint start;
    bit late;
    for (int l = 0; l < 2; l++) begin
      for (int half = 0; half < 2; half++) begin
        for (int c = 0; c < 8; c++) begin
          int a;
          a = 4 * half;
          if (c == a) continue;
          lane_a = 2 * (a / 2) + l;
          lane_c = 2 * (c / 2) + l;
          lanes.delete();
          pixels.delete();
          if (lane_a == lane_c) begin
            lanes.push_back(lane_a);
            pixels.push_back(17 * random_choice(part) + random_choice(part));
          end else begin
            lanes.push_back(lane_a);
            pixels.push_back(pixel_for(random_choice(part), a % 2));
            lanes.push_back(lane_c);
            pixels.push_back(pixel_for(random_choice(part), c % 2));
          end
          rotations.delete();
          for (int r = 0; r < 8; r++) begin
            if (ahead(a, c, r) && axil_edge_at(r + core_release_cycle + 1)) rotations.push_back(r);
          end
          if (rotations.size() == 0) begin
            for (int r = 0; r < 8; r++) if (ahead(a, c, r)) rotations.push_back(r);
          end
          rotation = rotations[random_below(rotations.size())];
          run_probe(lanes, pixels, rotation, 4 * (c / 2) + 2 * l + c % 2, 0, empty_edge, late, start);
          if (late) second_slot_late[part][l][half][c] = 1;
        end
      end
    end
  endtask

  // Up to four events on random lanes, each destination used or not
  task automatic random_probes(int count);
    int lanes[$];
    int pixels[$];
    int lane;
    int choice [2];
    int streams[$];
    longint empty_edge;
    longint start;
    bit late;
    repeat (count) begin
      lanes.delete();
      pixels.delete();
      streams.delete();
      repeat (1 + random_below(4)) begin
        lane = random_below(LANES);
        if (lane inside {lanes}) continue;
        for (int d = 0; d < 2; d++) begin
          choice[d] = random_below(3) == 0 ? 0 : random_choice(random_below(4));
          if (choice[d] != 0) streams.push_back(4 * (lane / 2) + 2 * (lane % 2) + d);
        end
        if (choice[0] == 0 && choice[1] == 0) begin
          choice[0] = random_choice(random_below(4));
          streams.push_back(4 * (lane / 2) + 2 * (lane % 2));
        end
        lanes.push_back(lane);
        pixels.push_back(17 * choice[0] + choice[1]);
      end
      run_probe(lanes, pixels, random_below(8), streams[random_below(streams.size())], 0, empty_edge, late, start);
    end
  endtask

  // Three to eight candidates of one pool at once, so that some wait while
  // the order turns. The race is on the one that comes last.
  task automatic crowded_probes(int count);
    int lanes[$];
    int pixels[$];
    int chosen[$];
    int part;
    int pool;
    int rotation;
    int last;
    int choice [LANES][2];
    longint empty_edge;
    longint start;
    bit late;
    repeat (count) begin
      part = random_below(4);
      pool = random_below(2);
      rotation = random_below(8);
      chosen.delete();
      for (int c = 0; c < 8; c++) if (random_below(8) < 5) chosen.push_back(c);
      while (chosen.size() < 3) begin
        int c;
        c = random_below(8);
        if (!(c inside {chosen})) chosen.push_back(c);
      end
      foreach (choice[l, d]) choice[l][d] = 0;
      last = chosen[0];
      foreach (chosen[k]) begin
        choice[2 * (chosen[k] / 2) + pool][chosen[k] % 2] = random_choice(part);
        if (!ahead(chosen[k], last, rotation)) last = chosen[k];
      end
      lanes.delete();
      pixels.delete();
      for (int l = 0; l < LANES; l++) begin
        if (choice[l][0] == 0 && choice[l][1] == 0) continue;
        lanes.push_back(l);
        pixels.push_back(17 * choice[l][0] + choice[l][1]);
      end
      run_probe(lanes, pixels, rotation, 4 * (last / 2) + 2 * pool + last % 2, 0, empty_edge, late, start);
    end
  endtask

  // Two events on each lane, both destinations on one bank, so that its 16
  // credits run out within four edges and later grants wait for credits to
  // come back, with the other pool's term in play. Every fourth probe is
  // closed by a marker, whose drain start depends on the last count write.
  task automatic low_credit_probes(int count);
    int lanes[$];
    int pixels[$];
    int choice_base;
    int part;
    int streams[$];
    longint empty_edge;
    longint start;
    longint due;
    bit late;
    for (int round = 0; round < count; round++) begin
      part = random_below(4);
      choice_base = 1 + 4 * part + 2 * random_below(2);
      lanes.delete();
      pixels.delete();
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < LANES; l++) begin
          lanes.push_back(l);
          pixels.push_back(17 * (choice_base + random_below(2)) + choice_base + random_below(2));
        end
      end
      if (round % 4 == 3) begin
        run_probe(lanes, pixels, random_below(8), -1, 3, empty_edge, late, start);
        due = start + 3 + DRAIN_MIN_WAIT;
        if (empty_edge + DRAIN_IDLE_WAIT > due) due = empty_edge + DRAIN_IDLE_WAIT;
        if (model.pending.size() != 1) fail("low-credit probe: the marker was not taken");
        else model.pending[0].first_beat_due = due + FIRST_BEAT;
        wait_drained();
      end else begin
        run_probe(lanes, pixels, random_below(8), random_below(16), 0, empty_edge, late, start);
      end
    end
  endtask

  // One event into the given partition just before a marker. With a short
  // DRAIN_DELAY the drain waits for the block to be empty, and its first
  // beat comes a fixed number of edges after the event's count is written.
  task automatic closing_probe(int part, int drain_delay_value);
    int lanes[$];
    int pixels[$];
    longint empty_edge;
    longint start;
    longint marker_edge;
    longint due;
    bit late;
    int wait_cycles;
    lanes.push_back(random_below(LANES));
    pixels.push_back(17 * random_choice(part));
    run_probe(lanes, pixels, random_below(8), -1, 3, empty_edge, late, start);
    marker_edge = start + 3;
    wait_cycles = drain_delay_value > DRAIN_MIN_WAIT ? drain_delay_value : DRAIN_MIN_WAIT;
    due = marker_edge + wait_cycles;
    if (empty_edge + DRAIN_IDLE_WAIT > due) due = empty_edge + DRAIN_IDLE_WAIT;
    due += FIRST_BEAT;
    if (model.pending.size() != 1) fail("closing probe: the marker was not taken");
    else model.pending[0].first_beat_due = due;
    wait_drained();
  endtask

  // One event whose two destinations share a bank word and merge into one
  // entry, or lie in two words of one bank and queue one behind the other.
  // With DRAIN_DELAY at 0 the first beat edge shows whether the last count
  // was written at E13 or E14.
  task automatic merge_closing_probe(int part, bit same_word);
    int lanes[$];
    int pixels[$];
    longint empty_edge;
    longint start;
    longint due;
    bit late;
    int macro_pixel;
    logic [7:0] first;
    logic [7:0] second;
    lanes.push_back(random_below(LANES));
    pixels.push_back(400 + 2 * part + same_word);
    macro_pixel = 16 * part + random_below(14);
    first = destination(1 + random_below(3), macro_pixel);
    second = destination(1 + random_below(3), same_word ? macro_pixel : macro_pixel + 2);
    reg_write(map_address(lanes[0], pixels[0]), map_word(first, second, first, second));
    probe_loaded[lanes[0]][pixels[0]] = 1;
    run_probe(lanes, pixels, random_below(8), -1, 3, empty_edge, late, start);
    due = start + 3 + DRAIN_MIN_WAIT;
    if (empty_edge + DRAIN_IDLE_WAIT > due) due = empty_edge + DRAIN_IDLE_WAIT;
    if (model.pending.size() != 1) fail("merge probe: the marker was not taken");
    else model.pending[0].first_beat_due = due + FIRST_BEAT;
    wait_drained();
    probe_loaded[lanes[0]][pixels[0]] = 0;
  endtask

  // DRAIN_WAITED is set at S + 1. A clear landing at A0 + 3 on that edge or
  // before it leaves the bit set, and one landing after it clears it.
  task automatic waited_clear_race(int part);
    int lanes[$];
    int pixels[$];
    longint empty_edge;
    longint start;
    longint due;
    bit late;
    bit covered [3];
    int wanted;
    covered = '{0, 0, 0};
    for (int round = 0; round < 12 && !(covered[0] && covered[1] && covered[2]); round++) begin
      wanted = -3;
      while (wanted < -1 && covered[wanted + 3]) wanted++;
      lanes.delete();
      pixels.delete();
      lanes.push_back(random_below(LANES));
      pixels.push_back(17 * random_choice(part));
      scenario_status_offset = wanted;
      run_probe(lanes, pixels, random_below(8), -1, 3, empty_edge, late, start);
      due = start + 3 + DRAIN_MIN_WAIT;
      if (empty_edge + DRAIN_IDLE_WAIT > due) due = empty_edge + DRAIN_IDLE_WAIT;
      if (model.pending.size() != 1) fail("DRAIN_WAITED race: the marker was not taken");
      else model.pending[0].first_beat_due = due + FIRST_BEAT;
      wait_drained();
      status_check(32'h0000_0100, result_status_offset <= -2 ? 32'h0000_0100 : 32'h0,
                   $sformatf("after a clear landing at S%0d", result_status_offset + LOCAL_EDGE));
      covered[result_status_offset + 3] = 1;
    end
    if (!(covered[0] && covered[1] && covered[2])) fail("DRAIN_WAITED race: not every clear edge was reached");
  endtask

  task automatic test_allocator();
    int missing;
    bring_up();
    for (int epoch = 0; epoch < 2; epoch++) begin
      // The second epoch releases the core reset one edge later in the
      // axil_clk phase, so that each rotation meets the other parity of
      // GROUP write edges.
      if (epoch == 1) begin
        core_reset_assert();
        step(4);
        if ((cycle - core_release_cycle) % 2 == 0) step(1);
        core_reset_release();
        wait_lanes_open();
      end
      reg_write(ADDR_DRAIN_DELAY, 32'h0);
      for (int part = 0; part < 4; part++) begin
        second_slot_probes(part);
        random_probes(24);
        crowded_probes(12);
        if (epoch == 1 && part == 3) begin
          reg_write(ADDR_DRAIN_DELAY, 32'd40);
          closing_probe(part, 40);
          reg_write(ADDR_DRAIN_DELAY, 32'h0);
        end
        closing_probe(part, 0);
        if (epoch == 0) begin
          merge_closing_probe(part, 1);
          merge_closing_probe(part, 0);
        end
      end
      waited_clear_race(epoch + 1);
      low_credit_probes(12);
    end
    missing = 0;
    foreach (second_slot_late[p, l, half, c]) begin
      if (c != 4 * half && !second_slot_late[p][l][half][c]) missing++;
    end
    $display("GROUP writes on the binning edge %0d, one edge before %0d; second-slot cases never raced late: %0d",
             race_late, race_early, missing);
    $display("grants that left their bank below 3 credits: %0d", low_credit_grants);
    if (missing != 0) fail("some second-slot cases were never raced on their binning edge");
  endtask

  // ------------------------------------------------------------------

  // Each test runs in a process of its own, so that each is a separate
  // function of modest size in the generated C++.

  typedef enum int {
    TEST_NONE, TEST_WORKLOAD, TEST_FRAMES, TEST_MAP_REWRITE, TEST_RESETS, TEST_BOTH_RESETS, TEST_STREAM,
    TEST_BINNING, TEST_SATURATION, TEST_CONTROL, TEST_CREDIT, TEST_ALLOCATOR
  } test_t;

  test_t test_chosen = TEST_NONE;
  int reset_kind = 0;
  bit test_finished = 0;

  initial begin
    wait (test_chosen == TEST_WORKLOAD);
    test_workload();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_FRAMES);
    test_frames();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_MAP_REWRITE);
    test_map_rewrite();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_RESETS);
    test_resets(reset_kind);
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_BOTH_RESETS);
    test_both_resets();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_STREAM);
    test_stream();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_BINNING);
    test_binning();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_SATURATION);
    test_saturation();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_CONTROL);
    test_control();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_CREDIT);
    test_credit();
    test_finished = 1;
  end

  initial begin
    wait (test_chosen == TEST_ALLOCATOR);
    test_allocator();
    test_finished = 1;
  end

  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("print_limit=%d", print_limit));
    if ($value$plusargs("seed=%d", seed)) generator.state = generator.state ^ (seed * 32'h9e37_79b9);
    case (test_name)
      "workload": test_chosen = TEST_WORKLOAD;
      "frames": test_chosen = TEST_FRAMES;
      "map_rewrite": test_chosen = TEST_MAP_REWRITE;
      "core_reset": test_chosen = TEST_RESETS;
      "axil_reset": begin
        reset_kind = 1;
        test_chosen = TEST_RESETS;
      end
      "both_resets": test_chosen = TEST_BOTH_RESETS;
      "stream": test_chosen = TEST_STREAM;
      "binning": test_chosen = TEST_BINNING;
      "saturation": test_chosen = TEST_SATURATION;
      "control": test_chosen = TEST_CONTROL;
      "credit": test_chosen = TEST_CREDIT;
      "allocator": test_chosen = TEST_ALLOCATOR;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_chosen != TEST_NONE) wait (test_finished);
    step(20);
    finish_run();
  end

endmodule
