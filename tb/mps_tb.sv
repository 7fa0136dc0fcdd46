`timescale 1ns/1ps

// Self-checking testbench of mps_top, one test for each +test= run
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

  // xorshift32, so runs repeat exactly whatever the simulator's own seed
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % $unsigned(limit));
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
  int time_low = 0;
  int time_high = 4095;
  bit edge_times = 0;
  bit marker_request = 0;

  // stream sink: 0 always ready, 1 random, 2 stalls at listed beats, 3 held low
  int sink_mode = 0;
  int sink_percent = 100;
  int stall_at_beat [BEATS];
  int stall_left = 0;

  // AXI4-Lite master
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

  // ------------------------------------------------------------------
  // Monitor state

  bit checks_on = 0;
  longint clearing_until = 0;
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
  int phase_hold = 8;
  logic previous_phase = 1'b0;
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
  longint core_assert_cycle = 0;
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
      pixel_base[i] = 0;
      pixel_span[i] = 1;
      divert_on[i] = 0;
      divert_pixel[i] = 0;
    end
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
    check_lanes();
    if (lane_frame_end && rst_n) begin
      markers_seen++;
      last_marker_cycle = cycle;
      if (!model.marker(cycle)) markers_dropped++;
    end
    check_axi();
  endfunction

  // The divider stops only while both resets are asserted
  function automatic void check_phase();
    if (!rst_n && !axil_rst_n) begin
      phase_hold = 6;
    end else if (phase_hold > 0) begin
      phase_hold--;
    end else if (axil_phase == previous_phase) begin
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
    if (m_axis_tready) take_beat();
  endfunction

  function automatic void take_beat();
    frame_record frame;
    int macro_pixel;
    int bin;
    int value;
    frame = model.pending[0];
    if (beat_index == 0) begin
      first_beat_cycle = cycle;
      frame_errors = 0;
      if (cycle - frame.marker_cycle < longint'(frame.drain_delay) + 1) begin
        fail($sformatf("first beat %0d cycles after the marker, DRAIN_DELAY is %0d",
                       cycle - frame.marker_cycle, frame.drain_delay));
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
    end
  endfunction

  function automatic void check_lanes();
    bit closed;
    int pixel;
    int time_value;
    closed = !rst_n || cycle < clearing_until || model.marker_active;
    if (closed && lane_ready != 0) begin
      fail($sformatf("lane_ready 0x%02h while the lanes must be closed (reset %0d, clearing %0d, frame end %0d)",
                     lane_ready, !rst_n, cycle < clearing_until, model.marker_active));
    end
    lane_fire = rst_n ? (lane_valid & lane_ready) : 8'h00;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_fire[lane]) continue;
      pixel = int'(lane_pixel[9 * lane +: 9]);
      time_value = int'(lane_time[12 * lane +: 12]);
      accepted_total++;
      transfer_cycle[lane] = cycle;
      if (divert_on[lane] && pixel == divert_pixel[lane]) begin
        record_diverted(lane, time_value);
      end else begin
        model.add_event(lane, pixel, time_value);
      end
    end
  endfunction

  function automatic void check_axi();
    bit core_closed;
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

    core_closed = !rst_n || cycle < clearing_until;
    if (core_closed && (s_axil_awready || s_axil_arready)) begin
      fail($sformatf("AWREADY %0d ARREADY %0d while the core is in reset or clearing (%0d cycles after rst_n fell, rst_n %0d)",
                     s_axil_awready, s_axil_arready, cycle - core_assert_cycle, rst_n));
    end

    // answers only to an outstanding access, and held until taken
    if (s_axil_bvalid && !(axi_busy && axi_write && aw_done && w_done)) begin
      fail("BVALID without an outstanding write");
    end
    if (s_axil_rvalid && !(axi_busy && !axi_write && ar_done)) begin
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
    b_fire = s_axil_bvalid && s_axil_bready && axi_busy && axi_write && aw_done && w_done;
    r_fire = s_axil_rvalid && s_axil_rready && axi_busy && !axi_write && ar_done;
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
    if (axi_edge && (b_fire || r_fire)) begin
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

    s_axil_bready = random_below(100) < axi_ready_percent;
    s_axil_rready = random_below(100) < axi_ready_percent;

    if (axi_request && !axi_busy) begin
      axi_request = 0;
      axi_busy = 1;
      axi_write = axi_request_write;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
      axi_accept_cycle = -1;
      if (axi_write) begin
        aw_hold = 0;
        w_hold = 0;
        if (axi_split) begin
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
      end else begin
        s_axil_araddr = axi_request_address;
        s_axil_arvalid = 1'b1;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Register access

  task automatic axi_start(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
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

  task automatic axi_wait(output int answer, output logic [1:0] response, output logic [31:0] data);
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

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    int answer;
    logic [1:0] response;
    logic [31:0] unused;
    logic [1:0] expected;
    axi_start(1, address, data, strobe);
    axi_wait(answer, response, unused);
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

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int answer;
    axi_start(0, address, '0, '0);
    axi_wait(answer, response, data);
    if (answer != ANSWER_TAKEN) fail($sformatf("read 0x%04h got no answer", address));
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected_data;
    logic [1:0] expected_response;
    bit known;
    reg_read(address, data, response);
    expected_response = model.read_register(address, expected_data, known);
    if (response != expected_response) begin
      fail($sformatf("read 0x%04h: response %b, expected %b", address, response, expected_response));
    end else if (response != RESP_OKAY && data != 0) begin
      fail($sformatf("read 0x%04h: SLVERR with data 0x%08h", address, data));
    end else if (known && data != expected_data) begin
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", address, data, expected_data));
    end
  endtask

  // An undisturbed access with its answer after the stated number of axil_clk cycles
  task automatic answer_time_check(bit write, logic [15:0] address, int expected);
    int answer;
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value;
    bit known;
    void'(model.read_register(address, value, known));
    axi_start(write, address, value, 4'hf);
    axi_wait(answer, response, data);
    if (answer != ANSWER_TAKEN || response != RESP_OKAY) begin
      fail($sformatf("%s 0x%04h: answer %0d response %b", write ? "write" : "read", address, answer, response));
    end else if (answer_rise_cycle - request_beat_cycle != 2 * expected) begin
      fail($sformatf("%s 0x%04h answered %0d clk cycles after its last beat, expected %0d axil_clk cycles",
                     write ? "write" : "read", address, answer_rise_cycle - request_beat_cycle, expected));
    end
  endtask

  task automatic status_check(logic [31:0] mask, logic [31:0] expected, string when);
    logic [31:0] data;
    logic [1:0] response;
    reg_read(ADDR_STATUS, data, response);
    if (response != RESP_OKAY || (data & mask) != expected) begin
      fail($sformatf("STATUS %s: 0x%08h (response %b), expected 0x%08h under mask 0x%08h",
                     when, data, response, expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_assert_cycle = cycle;
    model.core_reset();
    beat_index = 0;
    stray_reported = 0;
  endtask

  task automatic core_reset_release();
    release_phase_count[0][axil_phase]++;
    rst_n = 1'b1;
    core_release_cycle = cycle;
    clearing_until = cycle + 512;
  endtask

  task automatic axil_reset_release();
    release_phase_count[1][axil_phase]++;
    axil_rst_n = 1'b1;
  endtask

  task automatic wait_lanes_open();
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
  task automatic bring_up();
    test_mode = 1'b1;
    #(period_ns * 0.05);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(period_ns * 0.05);
    test_mode = 1'b0;
    step(3);
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    checks_on = 1;
    step(9);
    core_reset_release();
    axil_reset_release();
    wait_lanes_open();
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

  task automatic stop_traffic(int settle = 40);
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

  task automatic send_marker();
    marker_request = 1;
    step(1);
  endtask

  task automatic wait_drained(int limit = 40000);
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

  task automatic end_frame();
    send_marker();
    wait_drained();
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
  endtask

  // ------------------------------------------------------------------
  // Reset sweeps. kind 0: rst_n alone, 1: axil_rst_n alone,
  // 2: both, rst_n released first, 3: both released together.

  task automatic pulse_reset(int kind, bit stagger = 0);
    if (kind == 3) release_phase_count[2][axil_phase]++;
    if (kind != 1) core_reset_assert();
    if (kind == 2 && stagger) step(1);
    if (kind != 0) axil_rst_n = 1'b0;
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

  // Cycles from start to answer of one undisturbed access
  task automatic access_length(bit write, logic [15:0] address, output int length);
    int answer;
    logic [1:0] response;
    logic [31:0] data;
    longint start;
    start = cycle;
    axi_start(write, address, write ? model.map[3][450] : '0, 4'hf);
    axi_wait(answer, response, data);
    length = int'(cycle - start);
  endtask

  task automatic sweep_resets(int kind, bit write);
    int length;
    int answer;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] target;
    logic [15:0] probe;
    bit on_map;
    bit core;
    int access_class;
    bit partial;
    bit aw_seen;
    bit w_seen;
    bit resolved;
    bit landed;
    longint accepted_at;

    core = kind != 1;
    access_length(write, map_address(3, 450), length);
    $display("cycle %0d: kind %0d %s sweep over %0d cycles", cycle, kind, write ? "write" : "read", length + 3);

    for (int offset = 0; offset <= length + 2; offset++) begin
      // configuration that a core reset must undo
      if (core) begin
        reg_write(ADDR_CTRL, 32'h3);
        reg_write(group_address(offset % 64), group_word(random_below(4096), random_below(4096), random_below(6)));
      end
      reg_write(ADDR_DRAIN_DELAY, 32'(16 + 1 + random_below(500)));

      on_map = offset % 2 == 0 || !write;
      target = on_map ? map_address(3, 400 + offset) : ADDR_DRAIN_DELAY;
      void'(model.read_register(target, old_value, resolved));
      new_value = on_map ? random_word() : 32'(600 + offset);
      if (new_value == old_value) new_value = ~old_value;
      if (!write) target = offset % 4 == 1 ? ADDR_ID : map_address(3, 400 + offset);

      // start the access, then reset in its offset-th cycle
      axi_start(write, target, new_value, 4'hf);
      step(offset);
      // handshakes at the edge just passed are not yet in the master's flags
      aw_seen = aw_done || aw_fire;
      w_seen = w_done || w_fire;
      partial = axi_busy && axi_write && (aw_seen != w_seen);
      if ((!axi_busy && !axi_request) || b_fire || r_fire) access_class = 0;
      else if (axi_busy && (axi_write ? (aw_seen && w_seen) : (ar_done || ar_fire))) access_class = 1;
      else if (axi_busy) access_class = 2;
      else access_class = 3;
      pulse_reset(kind, offset % 2);

      // the swept access: answered before, accepted, half accepted, not yet driven
      axi_wait(answer, response, data);
      accepted_at = axi_accept_cycle;
      landed = answer == ANSWER_TAKEN && response == RESP_OKAY;

      // With staggered assertions a waiting request can be driven in the
      // cycle between rst_n and axil_rst_n, so it was in flight after all.
      if (kind == 2 && offset % 2 == 1 && access_class == 3 && answer == ANSWER_ABORTED) access_class = 2;

      if (access_class == 0) begin
        if (answer != ANSWER_TAKEN || response != RESP_OKAY) fail("access answered before the reset went wrong");
      end else if (kind == 0) begin
        if (answer != ANSWER_TAKEN) begin
          fail("rst_n alone lost an AXI4-Lite access");
        end else if (access_class == 1 || partial) begin
          if (response == RESP_SLVERR && data != 0) fail("SLVERR read after core reset with data");
          if (response != RESP_SLVERR && response != RESP_OKAY) fail("bad response after core reset");
        end else if (response != RESP_OKAY) begin
          fail($sformatf("access offered in reset (class %0d) answered %b", access_class, response));
        end
      end else if (access_class == 1 || access_class == 2) begin
        if (answer != ANSWER_ABORTED) fail("access in flight survived axil_rst_n");
      end else if (answer != ANSWER_TAKEN || response != RESP_OKAY) begin
        fail($sformatf("access held through axil_rst_n answered %0d/%b", answer, response));
      end

      // a read answered OKAY returns the right word
      if (!write && answer == ANSWER_TAKEN && response == RESP_OKAY) begin
        void'(model.read_register(target, old_value, resolved));
        if (data != old_value) fail($sformatf("read 0x%04h around a reset: 0x%08h, expected 0x%08h", target, data, old_value));
      end

      // then the first access of the new session
      if (!write) begin
        probe = target == ADDR_ID ? map_address(3, 401) : ADDR_ID;
        reg_check(probe);
      end else begin
        reg_read(target, data, read_response);
        if (on_map) begin
          if (data != old_value && data != new_value) begin
            fail($sformatf("map word after a reset in a write: 0x%08h, neither 0x%08h nor 0x%08h",
                           data, old_value, new_value));
          end
          if (landed && data != new_value) begin
            fail($sformatf("map write answered OKAY around a reset did not land: 0x%08h", data));
          end
        end else if (core) begin
          // only a write taken after the release survives a core reset
          if (landed && accepted_at > core_release_cycle) begin
            if (data != new_value) fail($sformatf("DRAIN_DELAY 0x%08h, the write after the reset was 0x%08h", data, new_value));
          end else if (data != DRAIN_DELAY_RESET) begin
            fail($sformatf("DRAIN_DELAY 0x%08h after a core reset, access class %0d", data, access_class));
          end
        end else begin
          if (data != old_value && data != new_value) begin
            fail($sformatf("DRAIN_DELAY 0x%08h after axil_rst_n in a write, neither old nor new", data));
          end
          if (landed && data != new_value) fail("write answered OKAY around axil_rst_n did not land");
        end
        void'(model.write_register(target, data, 4'hf));
      end

      // a core reset leaves the configuration at its reset values
      if (core) begin
        reg_check(ADDR_CTRL);
        reg_check(ADDR_FRAME);
        reg_check(group_address(offset % 64));
        status_check(32'hffff_ffff, 32'h0, "after a core reset");
        if (!write || on_map) reg_check(ADDR_DRAIN_DELAY);
        wait_lanes_open();
      end
    end
  endtask

  task automatic reset_traffic();
    for (int pixel = 400; pixel < 460; pixel++) reg_write(map_address(3, pixel), random_word());
    load_spread_map(16, 1);
    set_traffic(40, 0, 16);
  endtask

  task automatic test_resets(int kind);
    bring_up();
    reset_traffic();
    for (int pass = 0; pass < 2; pass++) begin
      sweep_resets(kind, pass == 1);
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
  endtask

  task automatic test_both_resets();
    bring_up();
    reset_traffic();
    for (int pass = 0; pass < 4; pass++) begin
      sweep_resets(pass < 2 ? 2 : 3, pass % 2 == 1);
    end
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
      end
      sink_mode = 0;
      wait_drained();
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

    // markers in a stalled drain: one held, one dropped
    set_traffic(50, 0, 16);
    reg_write(ADDR_DRAIN_DELAY, 32'd5);
    step(300);
    sink_mode = 3;
    send_marker();
    while (!m_axis_tvalid) step(1);
    status_check(32'h0000_020e, 32'h0000_0006, "in a drain");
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
  endtask

  // ------------------------------------------------------------------
  // contention on one bank

  task automatic wait_scripted(int lane);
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
  task automatic credit_backlog(int partition, int bank, int streams[$], int cycles);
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
  task automatic credit_bursts(int partition, int bank, int streams[$], int bursts);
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
  task automatic credit_edge_bursts(int partition, int bank, int streams[$], int bursts);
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

  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("print_limit=%d", print_limit));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (seed * 32'h9e37_79b9);
    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "map_rewrite": test_map_rewrite();
      "core_reset": test_resets(0);
      "axil_reset": test_resets(1);
      "both_resets": test_both_resets();
      "stream": test_stream();
      "binning": test_binning();
      "saturation": test_saturation();
      "control": test_control();
      "credit": test_credit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(20);
    finish_run();
  end

endmodule
