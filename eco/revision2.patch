diff --git a/model/mps_model.sv b/model/mps_model.sv
index 4e7e7c4..b182501 100644
--- a/model/mps_model.sv
+++ b/model/mps_model.sv
@@ -6,9 +6,10 @@ package mps_model;
   localparam int MACRO_PIXELS = 64;
   localparam int BINS = 128;
   localparam int BEATS = 2048;
+  localparam int PACKET_BEATS = 64;
   localparam int COUNT_MAX = 65535;
 
-  localparam logic [31:0] ID_VALUE = 32'h4d50_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4d50_5302;
   localparam logic [31:0] GROUP_RESET = 32'h05ff_f000;
   localparam logic [31:0] DRAIN_DELAY_RESET = 32'h0000_0010;
 
@@ -132,6 +133,7 @@ package mps_model;
     longint last_event_cycle;
     int drain_delay;
     longint first_beat_due;
+    bit pair_last;
 
     function new();
       foreach (counts[m, b]) counts[m][b] = 0;
@@ -141,6 +143,7 @@ package mps_model;
       last_event_cycle = 0;
       drain_delay = 0;
       first_beat_due = -1;
+      pair_last = 0;
     endfunction
 
     function logic [63:0] beat_data(int beat);
@@ -157,6 +160,12 @@ package mps_model;
     function logic [15:0] beat_user();
       return {15'(frame_number), phase};
     endfunction
+
+    // With PAIR_LAST in force at the drain start every 64th beat closes a packet
+    function bit beat_last(int beat);
+      if (beat == BEATS - 1) return 1;
+      return pair_last && beat % PACKET_BEATS == PACKET_BEATS - 1;
+    endfunction
   endclass
 
   class histogram_model;
@@ -168,6 +177,7 @@ package mps_model;
     bit alt_enable;
     bit phase;
     logic [15:0] drain_delay;
+    bit pair_last;
     int frame_number;
 
     // counting state
@@ -194,6 +204,7 @@ package mps_model;
       alt_enable = 0;
       phase = 0;
       drain_delay = DRAIN_DELAY_RESET[15:0];
+      pair_last = DRAIN_DELAY_RESET[16];
       frame_number = 0;
       clear_counts();
       marker_active = 0;
@@ -297,6 +308,7 @@ package mps_model;
         phase = data[1];
       end else if (word_address == ADDR_DRAIN_DELAY) begin
         drain_delay = data[15:0];
+        pair_last = data[16];
       end else if (word_address >= 16'h1000 && word_address < 16'h1100) begin
         group[(word_address - 16'h1000) >> 2] = {5'b0, data[26:0]};
       end else if (word_address >= 16'h4000) begin
@@ -320,7 +332,7 @@ package mps_model;
       end else if (word_address == ADDR_STATUS) begin
         known = 0;
       end else if (word_address == ADDR_DRAIN_DELAY) begin
-        data = {16'b0, drain_delay};
+        data = {15'b0, pair_last, drain_delay};
       end else if (word_address == ADDR_FRAME) begin
         data = {17'b0, 15'(frame_number)};
       end else if (word_address >= 16'h1000 && word_address < 16'h1100) begin
diff --git a/rtl/mps_drain.sv b/rtl/mps_drain.sv
index b418afd..093de6a 100644
--- a/rtl/mps_drain.sv
+++ b/rtl/mps_drain.sv
@@ -2,15 +2,17 @@
 // A frame-end marker closes the lanes. Once DRAIN_DELAY has run out and the
 // block has reported idle long enough, the drain starts: the frame number
 // advances, the phase may toggle, and 2,048 reads go out to the partitions,
-// each only against a free place in the stream output FIFO. The last beat
-// taken on the stream ends the drain, and a marker held meanwhile starts the
-// next sequence.
+// each only against a free place in the stream output FIFO. Taking beat 2047
+// ends the drain, and a marker held meanwhile starts the next sequence. A
+// drain that starts with PAIR_LAST set also raises m_axis_tlast on the last
+// beat of every macro-pixel pair.
 module mps_drain (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         test_mode,
   input  logic         frame_end,
   input  logic [15:0]  drain_delay,
+  input  logic         pair_last,
   input  logic         alt_enable,
   input  logic         phase_write,
   input  logic         phase_value,
@@ -59,6 +61,7 @@ module mps_drain (
   logic        delay_over;
   logic        drain_start;
   logic        drain_end;
+  logic        last_beat;
   logic        restart;
   logic        taken;
   logic        next_clearing;
@@ -67,7 +70,7 @@ module mps_drain (
   logic        next_overrun;
 
   assign taken = m_axis_tvalid & m_axis_tready;
-  assign drain_end = taken & m_axis_tlast;
+  assign drain_end = taken & last_beat;
   assign delay_over = since_marker >= drain_delay;
   assign drain_start = frame_pending & ~draining & ~clearing & delay_over & (idle_run == 4'(IDLE_RUN));
 
@@ -237,6 +240,8 @@ module mps_drain (
   logic        fifo_push;
   logic        fifo_pop;
   logic [10:0] output_beat;
+  logic        pair_drain;
+  logic        pair_beat;
 
   assign fifo_empty = fifo_count == 4'd0;
   assign load_output = ~m_axis_tvalid | m_axis_tready;
@@ -284,21 +289,27 @@ module mps_drain (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       m_axis_tvalid <= 1'b0;
-      m_axis_tlast <= 1'b0;
+      last_beat <= 1'b0;
+      pair_beat <= 1'b0;
+      pair_drain <= 1'b0;
       output_beat <= '0;
     end else begin
       if (drain_start) begin
         output_beat <= '0;
+        pair_drain <= pair_last;
       end else if (load_output && (!fifo_empty || data_valid)) begin
         output_beat <= output_beat + 11'd1;
       end
       if (load_output) begin
         m_axis_tvalid <= ~fifo_empty | data_valid;
-        m_axis_tlast <= (~fifo_empty | data_valid) & (output_beat == 11'(LAST_BEAT));
+        last_beat <= (~fifo_empty | data_valid) & (output_beat == 11'(LAST_BEAT));
+        pair_beat <= (~fifo_empty | data_valid) & pair_drain & (output_beat[5:0] == 6'd63);
       end
     end
   end
 
+  assign m_axis_tlast = last_beat | pair_beat;
+
   always_ff @(posedge clk) begin
     if (load_output) begin
       m_axis_tdata <= fifo_empty ? data_word : fifo_word[fifo_read_pointer];
diff --git a/rtl/mps_regs.sv b/rtl/mps_regs.sv
index 46fcc6c..0945705 100644
--- a/rtl/mps_regs.sv
+++ b/rtl/mps_regs.sv
@@ -23,6 +23,7 @@ module mps_regs (
   output logic         core_ready,
 
   output logic [15:0]  drain_delay,
+  output logic         pair_last,
   output logic         alt_enable,
   output logic         phase_write,
   output logic         phase_value,
@@ -43,7 +44,7 @@ module mps_regs (
   input  logic [127:0] cfg_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4d50_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4d50_5302;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -150,6 +151,7 @@ module mps_regs (
       phase_write <= 1'b0;
       phase_value <= 1'b0;
       drain_delay <= 16'h0010;
+      pair_last <= 1'b0;
       drain_waited <= 1'b0;
       overrun <= 1'b0;
     end else begin
@@ -160,6 +162,7 @@ module mps_regs (
       end
       if (local_write && address[2:0] == 3'd3) begin
         drain_delay <= write_data[15:0];
+        pair_last <= write_data[16];
       end
       // a new event wins over a clear in the same cycle
       if (waited_pulse) begin
@@ -181,7 +184,7 @@ module mps_regs (
       3'd0: local_data = ID_VALUE;
       3'd1: local_data = {30'b0, phase, alt_enable};
       3'd2: local_data = {22'b0, overrun, drain_waited, 4'b0, marker_held, frame_pending, draining, clearing};
-      3'd3: local_data = {16'b0, drain_delay};
+      3'd3: local_data = {15'b0, pair_last, drain_delay};
       3'd4: local_data = {17'b0, frame_number};
       default: local_data = '0;
     endcase
diff --git a/rtl/mps_top.sv b/rtl/mps_top.sv
index 454034c..7d7d412 100644
--- a/rtl/mps_top.sv
+++ b/rtl/mps_top.sv
@@ -97,6 +97,7 @@ module mps_top (
   logic [31:0] answer_data;
   logic core_ready;
   logic [15:0] drain_delay;
+  logic pair_last;
   logic alt_enable;
   logic phase_write;
   logic phase_value;
@@ -162,6 +163,7 @@ module mps_top (
     .test_mode(test_mode),
     .frame_end(frame_end),
     .drain_delay(drain_delay),
+    .pair_last(pair_last),
     .alt_enable(alt_enable),
     .phase_write(phase_write),
     .phase_value(phase_value),
@@ -238,6 +240,7 @@ module mps_top (
     .answer_data(answer_data),
     .core_ready(core_ready),
     .drain_delay(drain_delay),
+    .pair_last(pair_last),
     .alt_enable(alt_enable),
     .phase_write(phase_write),
     .phase_value(phase_value),
diff --git a/tb/mps_tb.sv b/tb/mps_tb.sv
index fc4a897..dff4236 100644
--- a/tb/mps_tb.sv
+++ b/tb/mps_tb.sv
@@ -245,6 +245,8 @@ module mps_tb;
   longint answer_rise_cycle = 0;
   bit answer_up = 0;
   int frames_checked = 0;
+  int packets_seen = 0;
+  int last_frame_packets = 0;
   int unsigned got [MACRO_PIXELS][BINS];
   int release_phase_count [3][2];
 
@@ -275,6 +277,16 @@ module mps_tb;
   // block does. The outputs it compares were sampled before the fall.
   bit core_fall_late = 0;
 
+  // PAIR_LAST as the block holds it after each edge, from the writes seen at
+  // the port, so that a drain takes the value in force at its start
+  localparam int PAIR_LAST_HISTORY = 16;
+  localparam int PAIR_LAST_LEAD = 1;
+  bit pair_last_now = 0;
+  bit pair_last_history [PAIR_LAST_HISTORY];
+  longint pair_last_beat = -1;
+  longint pair_last_due = -1;
+  bit pair_last_written = 0;
+
   // lookups of a lane at full rate, found from lane_ready
   localparam int STALLED_WORDS = 4;
   bit stalled_on = 0;
@@ -318,6 +330,7 @@ module mps_tb;
     foreach (probe_loaded[l, p]) probe_loaded[l][p] = 0;
     foreach (second_slot_late[p, l, h, c]) second_slot_late[p][l][h][c] = 0;
     foreach (stall_at_beat[b]) stall_at_beat[b] = 0;
+    foreach (pair_last_history[k]) pair_last_history[k] = 0;
     foreach (special_mp[m]) special_mp[m] = 0;
     foreach (got[m, b]) got[m][b] = 0;
     foreach (release_phase_count[k, p]) release_phase_count[k][p] = 0;
@@ -375,6 +388,7 @@ module mps_tb;
       marker_near_reopen = 1;
     end
     check_axi();
+    track_pair_last();
     check_port();
   endfunction
 
@@ -457,6 +471,8 @@ module mps_tb;
     end
     if (!first_valid_seen) begin
       first_valid_seen = 1;
+      // the first beat comes at S + 6, and the drain copies what PAIR_LAST held after S - 1
+      model.pending[0].pair_last = pair_last_history[(cycle - FIRST_BEAT - PAIR_LAST_LEAD) % PAIR_LAST_HISTORY];
       if (model.pending[0].first_beat_due >= 0 && cycle != model.pending[0].first_beat_due) begin
         fail($sformatf("frame %0d: first beat offered at cycle %0d, expected %0d (marker at %0d)",
                        model.pending[0].frame_number, cycle, model.pending[0].first_beat_due,
@@ -491,9 +507,10 @@ module mps_tb;
       fail($sformatf("beat %0d: tuser 0x%04h, expected 0x%04h (frame %0d, phase %0d)",
                      beat_index, m_axis_tuser, frame.beat_user(), frame.frame_number, frame.phase));
     end
-    if (m_axis_tlast != (beat_index == BEATS - 1)) begin
-      fail($sformatf("beat %0d: tlast %0d", beat_index, m_axis_tlast));
+    if (m_axis_tlast != frame.beat_last(beat_index)) begin
+      fail($sformatf("beat %0d: tlast %0d, PAIR_LAST %0d at the drain start", beat_index, m_axis_tlast, frame.pair_last));
     end
+    if (m_axis_tlast) packets_seen++;
     for (int half = 0; half < 2; half++) begin
       for (int odd = 0; odd < 2; odd++) begin
         macro_pixel = beat_macro_pixel(beat_index, half);
@@ -514,6 +531,8 @@ module mps_tb;
     if (beat_index == BEATS) begin
       last_beat_cycle = cycle;
       frames_checked++;
+      last_frame_packets = packets_seen;
+      packets_seen = 0;
       $display("cycle %0d: frame %0d (phase %0d) drained, %0d mismatches, first beat %0d cycles after its marker",
                cycle, frame.frame_number, frame.phase, frame_errors, first_beat_cycle - frame.marker_cycle);
       if (rewrite_check_on) check_rewrite_counts();
@@ -546,6 +565,9 @@ module mps_tb;
     if (rst_n && cycle == reopen_cycle && !marker_near_reopen && !model.marker_active && lane_ready != 8'hff) begin
       fail($sformatf("lane_ready 0x%02h in the second cycle after a drain ended, expected 0xff", lane_ready));
     end
+    if (rst_n && cycle == reopen_cycle - 1 && lane_ready != 8'h00) begin
+      fail($sformatf("lane_ready 0x%02h after the edge of the last beat, expected 0x00", lane_ready));
+    end
 
     // Credits are taken only by transfers, so while the lanes are open a
     // lane_ready falls only at an edge at which that lane took an event.
@@ -663,6 +685,27 @@ module mps_tb;
     sampled_rdata = s_axil_rdata;
   endfunction
 
+  // A DRAIN_DELAY write lands at A0 + 3. Under axil_rst_n it is carried out
+  // for k of 2 or more, and rst_n clears the register whatever was written.
+  function automatic void track_pair_last();
+    if (!rst_n) begin
+      pair_last_now = 0;
+      pair_last_due = -1;
+    end else if (!axil_rst_n) begin
+      if (pair_last_due >= 0 && cycle - pair_last_beat < 2) pair_last_due = -1;
+    end else if (axi_edge && axi_busy && axi_write && (aw_fire || w_fire) && (aw_fire || aw_done) && (w_fire || w_done)
+                 && cycle >= port_clearing_end && s_axil_awaddr[15:2] == ADDR_DRAIN_DELAY[15:2] && s_axil_wstrb == 4'hf) begin
+      pair_last_beat = cycle + 1;
+      pair_last_due = cycle + 1 + LOCAL_EDGE;
+      pair_last_written = s_axil_wdata[16];
+    end
+    if (cycle == pair_last_due) begin
+      pair_last_now = pair_last_written;
+      pair_last_due = -1;
+    end
+    pair_last_history[cycle % PAIR_LAST_HISTORY] = pair_last_now;
+  endfunction
+
   // ------------------------------------------------------------------
   // AXI4-Lite port model. Every ready and valid output is predicted for
   // each axil_clk edge from the slave's handshake rules, the core side's
@@ -1666,6 +1709,7 @@ module mps_tb;
     rst_n = 1'b0;
     model.core_reset();
     beat_index = 0;
+    packets_seen = 0;
     stray_reported = 0;
     first_valid_seen = 0;
     marker_waiting = 0;
@@ -1845,10 +1889,26 @@ module mps_tb;
   task automatic test_workload();
     longint window_events;
     longint window_start;
+    longint shift_start;
+    int unsigned saved_state;
     watchdog_cycles = 140000;
     bring_up();
     reg_write(ADDR_CTRL, 32'h1);
 
+    // With +pair_last every frame goes out in packets. The write and a wait
+    // take exactly two allocator rotations, and the random draws start again
+    // from where they were, so the run is the plain one moved by 32 cycles
+    // and its figures compare one to one.
+    if ($test$plusargs("pair_last")) begin
+      saved_state = generator.state;
+      shift_start = cycle;
+      reg_write(ADDR_DRAIN_DELAY, {15'b0, 1'b1, model.drain_delay});
+      if (cycle > shift_start + 32) fail("workload: the PAIR_LAST write took more than 32 cycles");
+      step(int'(shift_start + 32 - cycle));
+      generator.state = saved_state;
+      $display("workload with PAIR_LAST set");
+    end
+
     // Each lane starts as soon as its map is loaded, to keep traffic flowing
     for (int lane = 0; lane < LANES; lane++) begin
       for (int pixel = 0; pixel < PIXELS; pixel++) begin
@@ -2679,6 +2739,11 @@ module mps_tb;
 
   task automatic test_resets(int kind);
     int reset_beat;
+    int answer;
+    logic [1:0] response;
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit known;
     bring_up();
     reset_traffic();
     sweep_all(kind);
@@ -2687,8 +2752,10 @@ module mps_tb;
       late_core_resets();
     end
 
-    // reset in a drain, with a stall to keep it going
+    // reset of the shortest length in a drain of 32 packets, with a stall
+    // to keep it going
     step(200);
+    reg_write(ADDR_DRAIN_DELAY, {15'b0, 1'b1, model.drain_delay});
     send_marker();
     sink_mode = 1;
     sink_percent = 60;
@@ -2697,12 +2764,28 @@ module mps_tb;
       axil_rst_n = 1'b0;
       step(8);
       axil_reset_release();
+      reg_check(ADDR_DRAIN_DELAY);
       reg_check(ADDR_ID);
+      wait_drained();
+      packets_check(32, "drain through axil_rst_n");
     end else begin
+      // The read is offered in the first cycle after the release and waits
+      // for the port to open. A marker in the clearing drains zeros with
+      // PAIR_LAST cleared.
       pulse_reset(kind);
+      axi_start(0, ADDR_DRAIN_DELAY, '0, '0);
+      step(3);
+      send_marker();
+      axi_wait(answer, response, data);
+      void'(model.read_register(ADDR_DRAIN_DELAY, expected, known));
+      if (answer != ANSWER_TAKEN || response != RESP_OKAY || data != expected) begin
+        fail($sformatf("DRAIN_DELAY read after rst_n in a drain: answer %0d response %b data 0x%08h, expected 0x%08h",
+                       answer, response, data, expected));
+      end
+      wait_drained();
+      packets_check(1, "frame of zeros after rst_n in a drain with PAIR_LAST set");
       wait_lanes_open();
     end
-    wait_drained();
     sink_mode = 0;
 
     // rst_n again while the last partition is read, every beat taken at once
@@ -2808,6 +2891,117 @@ module mps_tb;
     sink_mode = 0;
     wait_drained();
     stop_traffic();
+
+    pair_last_frames();
+  endtask
+
+  function automatic void packets_check(int expected, string when);
+    if (last_frame_packets != expected) begin
+      fail($sformatf("%s: %0d packets in the frame, expected %0d", when, last_frame_packets, expected));
+    end
+  endfunction
+
+  // Frames in packets of one macro-pixel pair. The drain copies PAIR_LAST at
+  // its start S, so a write in a drain applies from the next one. The drain
+  // ends only at beat 2047, and a held marker counts from there.
+  task automatic pair_last_frames();
+    longint dropped_before;
+    int frames_before;
+    longint marker_edge;
+    longint beat_edge;
+    bit written;
+    bit framed;
+
+    // set in a drain: that frame keeps one packet, the next has 32
+    reg_write(ADDR_DRAIN_DELAY, 32'd16);
+    set_traffic(60, 0, 32);
+    step(300);
+    send_marker();
+    while (beat_index < 500) step(1);
+    reg_write(ADDR_DRAIN_DELAY, 32'h0001_0010);
+    reg_check(ADDR_DRAIN_DELAY);
+    wait_drained();
+    packets_check(1, "PAIR_LAST set in a drain");
+
+    // Stalls at the end of the first packet and on beat 2047. While beat 64
+    // waits the drain still runs, and a marker is held. A third marker one
+    // edge before beat 127 is taken is dropped, because that beat ends a
+    // packet but not the drain.
+    step(300);
+    stall_at_beat[62] = 3;
+    stall_at_beat[63] = 2;
+    stall_at_beat[64] = 60;
+    stall_at_beat[127] = 30;
+    stall_at_beat[BEATS - 1] = 5;
+    sink_mode = 2;
+    send_marker();
+    while (!(beat_index == 64 && stall_left > 0)) step(1);
+    status_check(32'h0000_020e, 32'h0000_0006, "after the first packet");
+    send_marker();
+    status_check(32'h0000_020e, 32'h0000_000e, "with a marker held after the first packet");
+    if (beat_index != 64) fail("beat 64 was taken before the STATUS reads ended");
+    while (!(beat_index == 127 && stall_left > 0)) step(1);
+    dropped_before = markers_dropped;
+    marker_request = 1;
+    stall_left = 1;
+    step(4);
+    if (markers_dropped != dropped_before + 1) fail("a marker one edge before beat 127 was taken was not dropped");
+    status_check(32'h0000_020e, 32'h0000_020e, "after a marker at the end of a packet");
+    reg_write(ADDR_STATUS, 32'h0000_0200);
+    frames_before = frames_checked;
+    while (frames_checked == frames_before) step(1);
+    packets_check(32, "PAIR_LAST set, stalls at beats 62, 63, 64 and 2047");
+    sink_mode = 0;
+
+    // The held marker's drain starts from T, and a write that clears
+    // PAIR_LAST in it applies from the next drain.
+    if (model.pending.size() != 1 || model.pending[0].first_beat_due < 0) fail("the held marker has no drain due");
+    while (beat_index < 300) step(1);
+    reg_write(ADDR_DRAIN_DELAY, 32'h0000_0010);
+    reg_check(ADDR_DRAIN_DELAY);
+    wait_drained();
+    packets_check(32, "held marker's drain, PAIR_LAST cleared in it");
+
+    // PAIR_LAST written at S - 1, S or S + 1 with ALT_EN set, set and
+    // cleared in turn. Only a write that lands before S frames its drain.
+    // The lanes rest long enough before each marker for the drain to start
+    // at exactly M + 16.
+    reg_write(ADDR_CTRL, 32'h1);
+    for (int delta = -1; delta <= 1; delta++) begin
+      for (int k = 0; k < 2; k++) begin
+        set_traffic(60, 0, 32);
+        step(150);
+        stop_traffic(620);
+        written = !model.pair_last;
+        framed = delta < 0 ? written : !written;
+        marker_edge = cycle + 6;
+        beat_edge = marker_edge + 16 - LOCAL_EDGE + delta;
+        if (!axil_edge_at(beat_edge)) begin
+          marker_edge++;
+          beat_edge++;
+        end
+        timed_write(ADDR_DRAIN_DELAY, {15'b0, written, 16'd16}, beat_edge, marker_edge);
+        if (model.pending.size() != 1 || model.pending[0].first_beat_due != marker_edge + 16 + FIRST_BEAT) begin
+          fail("PAIR_LAST at the drain start: the marker was not taken as planned");
+        end
+        wait_drained();
+        packets_check(framed ? 32 : 1,
+                      $sformatf("PAIR_LAST %0d landing at %s", written, delta < 0 ? "S - 1" : (delta > 0 ? "S + 1" : "S")));
+        reg_check(ADDR_DRAIN_DELAY);
+      end
+    end
+
+    // A write that lets a waiting drain start at A0 + 4 frames it with its own PAIR_LAST
+    reg_write(ADDR_DRAIN_DELAY, 32'd300);
+    step(20);
+    send_marker();
+    beat_edge = axil_edge_after(40);
+    timed_write(ADDR_DRAIN_DELAY, 32'h0001_0014, beat_edge);
+    model.pending[0].drain_delay = int'(model.drain_delay);
+    model.pending[0].first_beat_due = beat_edge + LOCAL_EDGE + 1 + FIRST_BEAT;
+    wait_drained();
+    packets_check(32, "PAIR_LAST written with a DELAY that starts the drain at A0 + 4");
+    reg_write(ADDR_DRAIN_DELAY, 32'd16);
   endtask
 
   // ------------------------------------------------------------------
@@ -3076,6 +3270,12 @@ module mps_tb;
     reg_check(group_address(9));
     reg_write(ADDR_DRAIN_DELAY, 32'h0000_ffff);
     reg_check(ADDR_DRAIN_DELAY);
+    reg_write(ADDR_DRAIN_DELAY, 32'hffff_ffff);
+    reg_check(ADDR_DRAIN_DELAY);
+    reg_write(ADDR_DRAIN_DELAY, 32'h0001_0000);
+    reg_check(ADDR_DRAIN_DELAY);
+    reg_write(ADDR_DRAIN_DELAY, 32'hfffe_ffff);
+    reg_check(ADDR_DRAIN_DELAY);
     reg_write(ADDR_ID, 32'h0);
     reg_check(ADDR_ID);
     reg_write(ADDR_FRAME, 32'h1234);
