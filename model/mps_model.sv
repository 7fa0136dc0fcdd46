// Reference model of Breezeway-MPS at the level of transfers and registers
package mps_model;

  localparam int LANES = 8;
  localparam int PIXELS = 512;
  localparam int MACRO_PIXELS = 64;
  localparam int BINS = 128;
  localparam int BEATS = 2048;
  localparam int COUNT_MAX = 65535;

  localparam logic [31:0] ID_VALUE = 32'h4d50_5301;
  localparam logic [31:0] GROUP_RESET = 32'h05ff_f000;
  localparam logic [31:0] DRAIN_DELAY_RESET = 32'h0000_0010;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Edge counts at the ports. Event edges count from the
  // lane transfer (E0), register edges from the last beat of an access (A0),
  // reset edges from the first clk edge after the pin rises (edge 1).
  localparam int LOOKUP_EDGE = 2;
  localparam int SPINE_EDGE = 5;
  localparam int GRANT_TO_BIN = 3;
  localparam int BIN_TO_ISSUE = 2;
  localparam int ISSUE_TO_WRITE = 2;
  localparam int CONFIG_EDGE = 5;
  localparam int PHASE_SEND_EDGE = 6;
  localparam int LOCAL_EDGE = 3;
  localparam int ROTATION_START = 3;
  localparam int DRAIN_MIN_WAIT = 10;
  localparam int DRAIN_IDLE_WAIT = 10;
  localparam int FIRST_BEAT = 6;
  localparam int LANES_OPEN = 530;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DRAIN_DELAY = 16'h000c;
  localparam logic [15:0] ADDR_FRAME = 16'h0010;

  function automatic logic [15:0] group_address(int macro_pixel);
    return 16'h1000 + 16'(4 * macro_pixel);
  endfunction

  function automatic logic [15:0] map_address(int lane, int pixel);
    return 16'h4000 + 16'(lane * 'h800) + 16'(4 * pixel);
  endfunction

  // one destination byte: {weight, macro_pixel}
  function automatic logic [7:0] destination(int weight, int macro_pixel);
    return {2'(weight), 6'(macro_pixel)};
  endfunction

  function automatic logic [31:0] map_word(logic [7:0] phase0_dest0, logic [7:0] phase0_dest1,
                                           logic [7:0] phase1_dest0, logic [7:0] phase1_dest1);
    return {phase1_dest1, phase1_dest0, phase0_dest1, phase0_dest0};
  endfunction

  function automatic logic [31:0] group_word(int low, int high, int shift);
    return {5'b0, 3'(shift), 12'(high), 12'(low)};
  endfunction

  // Beat b of a drain carries partition b[10:9], address b[8:0] = {k, j}
  function automatic int beat_macro_pixel(int beat, int half);
    int partition;
    int k;
    partition = beat >> 9;
    k = (beat >> 6) & 7;
    return 16 * partition + 2 * k + half;
  endfunction

  function automatic int beat_bin(int beat, int odd);
    return 2 * (beat & 63) + odd;
  endfunction

  // Crossbar allocation at one edge. Stream s = 4i + 2l + d carries
  // destination d of lane 2i + l, and is candidate 2i + d of pool l (slots 2l
  // and 2l + 1) of the partition that its head addresses. Each pool grants
  // the first two eligible candidates in the order that starts at candidate
  // rotation[2:0]. A candidate is eligible when it has fewer than two
  // requesters of its bank ahead of it in its pool, and its bank has more
  // credits than those requesters plus the other pool's requesters of that
  // bank (at most two), when the other pool is first (rotation[3]).
  function automatic logic [15:0] allocate(logic [15:0] head_valid, int head_part [16], bit head_bank [16],
                                           int rotation, int credit [4][2]);
    logic [15:0] grant;
    int first_pool;
    int stream;
    int candidate;
    int bank;
    int earlier;
    int pool_count [2][2];
    int same_ahead [2];
    int won;
    grant = '0;
    first_pool = (rotation >> 3) & 1;
    for (int p = 0; p < 4; p++) begin
      foreach (pool_count[l, b]) pool_count[l][b] = 0;
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 8; c++) begin
          stream = 4 * (c / 2) + 2 * l + c % 2;
          if (head_valid[stream] && head_part[stream] == p) pool_count[l][head_bank[stream]]++;
        end
      end
      for (int l = 0; l < 2; l++) begin
        same_ahead = '{0, 0};
        won = 0;
        for (int k = 0; k < 8; k++) begin
          candidate = (rotation + k) % 8;
          stream = 4 * (candidate / 2) + 2 * l + candidate % 2;
          if (!head_valid[stream] || head_part[stream] != p) continue;
          bank = head_bank[stream];
          earlier = l == first_pool ? 0 : (pool_count[1 - l][bank] > 2 ? 2 : pool_count[1 - l][bank]);
          if (same_ahead[bank] < 2 && credit[p][bank] > same_ahead[bank] + earlier && won < 2) begin
            grant[stream] = 1'b1;
            won++;
          end
          same_ahead[bank]++;
        end
      end
    end
    return grant;
  endfunction

  // A drained or expected frame
  class frame_record;
    int unsigned counts [MACRO_PIXELS][BINS];
    int frame_number;
    bit phase;
    longint marker_cycle;
    longint last_event_cycle;
    int drain_delay;
    longint first_beat_due;

    function new();
      foreach (counts[m, b]) counts[m][b] = 0;
      frame_number = 0;
      phase = 0;
      marker_cycle = 0;
      last_event_cycle = 0;
      drain_delay = 0;
      first_beat_due = -1;
    endfunction

    function logic [63:0] beat_data(int beat);
      int even_mp;
      int odd_mp;
      int bin;
      even_mp = beat_macro_pixel(beat, 0);
      odd_mp = beat_macro_pixel(beat, 1);
      bin = beat_bin(beat, 0);
      return {16'(counts[odd_mp][bin + 1]), 16'(counts[odd_mp][bin]),
              16'(counts[even_mp][bin + 1]), 16'(counts[even_mp][bin])};
    endfunction

    function logic [15:0] beat_user();
      return {15'(frame_number), phase};
    endfunction
  endclass

  class histogram_model;

    // configuration as the block holds it
    logic [31:0] map [LANES][PIXELS];
    bit map_written [LANES][PIXELS];
    logic [31:0] group [MACRO_PIXELS];
    bit alt_enable;
    bit phase;
    logic [15:0] drain_delay;
    int frame_number;

    // counting state
    int unsigned counts [MACRO_PIXELS][BINS];
    longint events_accepted;
    longint events_counted;

    // frame sequencer
    bit marker_active;
    bit marker_held;
    frame_record pending [$];

    function new();
      foreach (map[l, w]) begin
        map[l][w] = '0;
        map_written[l][w] = 0;
      end
      core_reset();
    endfunction

    // Map words are kept through every reset
    function void core_reset();
      foreach (group[m]) group[m] = GROUP_RESET;
      alt_enable = 0;
      phase = 0;
      drain_delay = DRAIN_DELAY_RESET[15:0];
      frame_number = 0;
      clear_counts();
      marker_active = 0;
      marker_held = 0;
      pending.delete();
    endfunction

    function void clear_counts();
      foreach (counts[m, b]) counts[m][b] = 0;
    endfunction

    // Bin of one timestamp in one group, or -1 when the gate or the bin limit drops it
    function int bin_of(int macro_pixel, int time_value);
      int low;
      int high;
      int shift;
      int bin;
      low = group[macro_pixel][11:0];
      high = group[macro_pixel][23:12];
      shift = group[macro_pixel][26:24];
      if (time_value < low || time_value > high) return -1;
      bin = (time_value - low) >> shift;
      if (bin > BINS - 1) return -1;
      return bin;
    endfunction

    function void add_destination(logic [7:0] dest, int time_value);
      int weight;
      int macro_pixel;
      int bin;
      weight = dest[7:6];
      macro_pixel = dest[5:0];
      if (weight == 0) return;
      bin = bin_of(macro_pixel, time_value);
      if (bin < 0) return;
      events_counted++;
      counts[macro_pixel][bin] += weight;
      if (counts[macro_pixel][bin] > COUNT_MAX) counts[macro_pixel][bin] = COUNT_MAX;
    endfunction

    // One destination binned with a given GROUP word, for requests whose
    // binning edge decides between an old and a new word
    function void add_destination_with(logic [7:0] dest, int time_value, logic [31:0] group_value);
      logic [31:0] kept;
      kept = group[dest[5:0]];
      group[dest[5:0]] = group_value;
      add_destination(dest, time_value);
      group[dest[5:0]] = kept;
    endfunction

    // An accepted lane transfer
    function void add_event(int lane, int pixel, int time_value);
      logic [15:0] entry;
      events_accepted++;
      entry = phase ? map[lane][pixel][31:16] : map[lane][pixel][15:0];
      add_destination(entry[7:0], time_value);
      add_destination(entry[15:8], time_value);
    endfunction

    // A frame-end marker at an edge. Returns 0 when it is dropped.
    // Phase and frame number advance at drain start. Nothing else can move
    // them between the marker and that start, so we advance them here.
    function bit marker(longint cycle);
      frame_record frame;
      if (marker_active && marker_held) return 0;
      frame = new();
      // Copied word by word, because Verilator writes a whole-array copy out
      // as one statement for each of the 8,192 words.
      foreach (counts[m, b]) frame.counts[m][b] = counts[m][b];
      frame.frame_number = frame_number;
      frame.phase = phase;
      frame.marker_cycle = cycle;
      frame.drain_delay = drain_delay;
      pending.push_back(frame);
      clear_counts();
      frame_number = (frame_number + 1) & 'h7fff;
      if (alt_enable) phase = !phase;
      if (marker_active) marker_held = 1;
      marker_active = 1;
      return 1;
    endfunction

    // The last beat of a frame has been taken
    function void drain_ended();
      void'(pending.pop_front());
      if (marker_held) begin
        marker_held = 0;
      end else begin
        marker_active = 0;
      end
    endfunction

    // Register write. Returns the expected response.
    function logic [1:0] write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      if (!mapped(word_address)) return RESP_SLVERR;
      if (strobe != 4'hf) return RESP_SLVERR;
      if (word_address == ADDR_CTRL) begin
        alt_enable = data[0];
        phase = data[1];
      end else if (word_address == ADDR_DRAIN_DELAY) begin
        drain_delay = data[15:0];
      end else if (word_address >= 16'h1000 && word_address < 16'h1100) begin
        group[(word_address - 16'h1000) >> 2] = {5'b0, data[26:0]};
      end else if (word_address >= 16'h4000) begin
        map[(word_address - 16'h4000) >> 11][((word_address - 16'h4000) >> 2) & 511] = data;
        map_written[(word_address - 16'h4000) >> 11][((word_address - 16'h4000) >> 2) & 511] = 1;
      end
      return RESP_OKAY;
    endfunction

    // Register read. STATUS depends on timing, so the caller checks it.
    function logic [1:0] read_register(logic [15:0] address, output logic [31:0] data, output bit known);
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      known = 1;
      data = '0;
      if (!mapped(word_address)) return RESP_SLVERR;
      if (word_address == ADDR_ID) begin
        data = ID_VALUE;
      end else if (word_address == ADDR_CTRL) begin
        data = {30'b0, phase, alt_enable};
      end else if (word_address == ADDR_STATUS) begin
        known = 0;
      end else if (word_address == ADDR_DRAIN_DELAY) begin
        data = {16'b0, drain_delay};
      end else if (word_address == ADDR_FRAME) begin
        data = {17'b0, 15'(frame_number)};
      end else if (word_address >= 16'h1000 && word_address < 16'h1100) begin
        data = group[(word_address - 16'h1000) >> 2];
      end else begin
        // a word never written holds whatever the SRAM came up with
        data = map[(word_address - 16'h4000) >> 11][((word_address - 16'h4000) >> 2) & 511];
        known = map_written[(word_address - 16'h4000) >> 11][((word_address - 16'h4000) >> 2) & 511];
      end
      return RESP_OKAY;
    endfunction

    static function bit mapped(logic [15:0] word_address);
      if (word_address <= ADDR_FRAME) return 1;
      if (word_address >= 16'h1000 && word_address < 16'h1100) return 1;
      if (word_address >= 16'h4000 && word_address < 16'h8000) return 1;
      return 0;
    endfunction

  endclass

endpackage
