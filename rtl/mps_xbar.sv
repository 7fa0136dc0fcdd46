// Spine crossbar between the partitions' request streams and their slots.
// Each of the 16 request streams lands in a four-entry skid buffer. Every
// cycle the allocator grants, for each partition, up to four skid heads
// against the bank credits, in a priority order that rotates by one stream a
// cycle, and pops them. The grants are registered with a copy of the heads,
// and the slot multiplexers turn them into the slot registers one cycle later.
module mps_xbar #(
  parameter int QUEUE_DEPTH = mps_pkg::QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  req_valid,
  input  logic [319:0] req_data,
  output logic [15:0]  req_credit,
  output logic [15:0]  slot_valid,
  output logic [287:0] slot_data,
  input  logic [23:0]  credit_return,
  output logic         idle
);

  localparam int STREAMS = 16;
  localparam int PARTS = mps_pkg::PARTS;
  localparam int SLOTS = 4;
  localparam int SKID_DEPTH = mps_pkg::SKID_DEPTH;
  localparam int REQ_W = mps_pkg::REQ_W;
  localparam int SLOT_W = mps_pkg::SLOT_W;

  function automatic int width_for(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int CREDIT_W = width_for(QUEUE_DEPTH);

  // Counts that only matter up to four are kept as thermometer codes,
  // bit k set when the count is at least k+1.
  function automatic logic [3:0] therm_sum(logic [3:0] a, logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  function automatic logic [3:0] therm_count(logic [STREAMS-1:0] bits);
    logic [STREAMS-1:0][3:0] level;
    for (int i = 0; i < STREAMS; i++) begin
      level[i] = {3'b000, bits[i]};
    end
    for (int width = STREAMS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = therm_sum(level[2 * i], level[2 * i + 1]);
      end
    end
    return level[0];
  endfunction

  function automatic logic [2:0] therm_to_binary(logic [3:0] therm);
    logic [2:0] value;
    value[2] = therm[3];
    value[1] = therm[1] & ~therm[3];
    value[0] = (therm[0] & ~therm[1]) | (therm[2] & ~therm[3]);
    return value;
  endfunction

  // Skid buffers

  logic [REQ_W-1:0] skid_data [STREAMS][SKID_DEPTH];
  logic [2:0]       skid_count [STREAMS];
  logic [1:0]       write_pointer [STREAMS];
  logic [1:0]       read_pointer [STREAMS];
  logic [STREAMS-1:0] grant;

  // The head's valid, partition and bank are kept in their own flops, so
  // the allocator starts from registers rather than from the entry multiplexer.
  logic [STREAMS-1:0]      head_valid;
  logic [STREAMS-1:0][1:0] head_part;
  logic [STREAMS-1:0]      head_bank;

  for (genvar s = 0; s < STREAMS; s++) begin : g_skid
    logic [REQ_W-1:0] incoming;
    logic             last_leaves;
    logic [2:0]       current_head;
    logic [2:0]       following_head;
    logic [2:0]       next_head;

    assign incoming = req_data[REQ_W*s +: REQ_W];
    assign last_leaves = (skid_count[s] == 3'd0) | (skid_count[s] == 3'd1 & grant[s]);
    assign current_head = {skid_data[s][read_pointer[s]][5:4], skid_data[s][read_pointer[s]][0]};
    assign following_head = {skid_data[s][read_pointer[s] + 2'd1][5:4], skid_data[s][read_pointer[s] + 2'd1][0]};
    assign next_head = last_leaves ? {incoming[5:4], incoming[0]} : (grant[s] ? following_head : current_head);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_count[s] <= '0;
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        head_valid[s] <= 1'b0;
        head_part[s] <= '0;
        head_bank[s] <= 1'b0;
      end else begin
        assert (!(req_valid[s] && skid_count[s] == 3'(SKID_DEPTH)))
          else $error("mps_xbar: skid buffer %0d overflow", s);
        skid_count[s] <= skid_count[s] + 3'(req_valid[s]) - 3'(grant[s]);
        write_pointer[s] <= write_pointer[s] + 2'(req_valid[s]);
        read_pointer[s] <= read_pointer[s] + 2'(grant[s]);
        head_valid[s] <= ~last_leaves | req_valid[s];
        head_part[s] <= next_head[2:1];
        head_bank[s] <= next_head[0];
      end
    end

    always_ff @(posedge clk) begin
      if (req_valid[s]) begin
        skid_data[s][write_pointer[s]] <= incoming;
      end
    end
  end

  // Allocator

  // from_start[k] is set when stream k is at or after the stream that has
  // first priority in this cycle. Both rotate by one stream every cycle.
  logic [3:0]         priority_start;
  logic [STREAMS-1:0] from_start;
  logic [3:0]         next_start;

  assign next_start = priority_start + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_start <= '0;
      from_start <= '1;
    end else begin
      priority_start <= next_start;
      for (int k = 0; k < STREAMS; k++) begin
        from_start[k] <= 4'(k) >= next_start;
      end
    end
  end

  logic [STREAMS-1:0][STREAMS-1:0]        ahead;
  logic [STREAMS-1:0][STREAMS-1:0]        same_ahead;
  logic [STREAMS-1:0][STREAMS-1:0]        other_ahead;
  logic [STREAMS-1:0][3:0]                count_same;
  logic [STREAMS-1:0][3:0]                count_other;
  logic [PARTS-1:0][1:0][STREAMS-1:0]     class_request;
  logic [PARTS-1:0][1:0][3:0]             requested;
  logic [PARTS-1:0][1:0][3:0]             limit;
  logic [PARTS-1:0][1:0][3:0]             eligible;
  logic [PARTS-1:0][1:0][3:0]             taken;
  logic [PARTS-1:0]                       over_four;
  logic [PARTS-1:0][3:0]                  bank0_share;
  logic [PARTS-1:0][3:0]                  bank1_share;
  logic [STREAMS-1:0][3:0]                own_taken;
  logic [STREAMS-1:0][3:0]                other_taken;
  logic [STREAMS-1:0][3:0]                slot_therm;
  logic [STREAMS-1:0][1:0]                slot_index;
  logic [CREDIT_W-1:0]                    credit [PARTS][2];

  always_comb begin
    // j is ahead of s when it comes earlier in the order starting at priority_start
    for (int s = 0; s < STREAMS; s++) begin
      for (int j = 0; j < STREAMS; j++) begin
        if (j < s) begin
          ahead[s][j] = from_start[j] | ~from_start[s];
        end else if (j > s) begin
          ahead[s][j] = from_start[j] & ~from_start[s];
        end else begin
          ahead[s][j] = 1'b0;
        end
      end
    end

    // requests ahead to the same partition
    for (int s = 0; s < STREAMS; s++) begin
      for (int j = 0; j < STREAMS; j++) begin
        same_ahead[s][j] = ahead[s][j] & head_valid[j] & (head_part[j] == head_part[s]) & (head_bank[j] == head_bank[s]);
        other_ahead[s][j] = ahead[s][j] & head_valid[j] & (head_part[j] == head_part[s]) & (head_bank[j] != head_bank[s]);
      end
      count_same[s] = therm_count(same_ahead[s]);
      count_other[s] = therm_count(other_ahead[s]);
    end

    // grants per bank
    for (int p = 0; p < PARTS; p++) begin
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < STREAMS; j++) begin
          class_request[p][b][j] = head_valid[j] & (head_part[j] == 2'(p)) & (head_bank[j] == 1'(b));
        end
        requested[p][b] = therm_count(class_request[p][b]);
        for (int k = 0; k < 4; k++) begin
          limit[p][b][k] = credit[p][b] > CREDIT_W'(k);
        end
        eligible[p][b] = requested[p][b] & limit[p][b];
      end
    end

    // When both banks together have more than four eligible requests, each
    // bank gets at least two slots if it can use them, and the other the rest.
    for (int p = 0; p < PARTS; p++) begin
      over_four[p] = (eligible[p][0][0] & eligible[p][1][3])
                   | (eligible[p][0][1] & eligible[p][1][2])
                   | (eligible[p][0][2] & eligible[p][1][1])
                   | (eligible[p][0][3] & eligible[p][1][0]);
      bank0_share[p] = eligible[p][0] & ({~eligible[p][1][0], ~eligible[p][1][1], ~eligible[p][1][2], ~eligible[p][1][3]} | 4'b0011);
      bank1_share[p] = {~bank0_share[p][0], ~bank0_share[p][1], ~bank0_share[p][2], ~bank0_share[p][3]};
      taken[p][0] = over_four[p] ? bank0_share[p] : eligible[p][0];
      taken[p][1] = over_four[p] ? bank1_share[p] : eligible[p][1];
    end

    // A stream is granted when it is among the first taken[p][b] of its bank,
    // and its slot is the number of grants ahead of it in the partition.
    for (int s = 0; s < STREAMS; s++) begin
      own_taken[s] = taken[head_part[s]][head_bank[s]];
      other_taken[s] = taken[head_part[s]][~head_bank[s]];
      grant[s] = head_valid[s] & (|(own_taken[s] & ~count_same[s]));
      slot_therm[s] = therm_sum(count_same[s], count_other[s] & other_taken[s]);
      slot_index[s] = slot_therm[s][1] ? {1'b1, slot_therm[s][2]} : {1'b0, slot_therm[s][0]};
    end
  end

  // Bank credits

  for (genvar p = 0; p < PARTS; p++) begin : g_credit
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [CREDIT_W:0] next_credit;
      logic [2:0]        granted_count;
      logic [2:0]        returned;

      assign granted_count = therm_to_binary(taken[p][b]);
      assign returned = credit_return[6 * p + 3 * b +: 3];
      assign next_credit = (CREDIT_W + 1)'(credit[p][b]) - (CREDIT_W + 1)'(granted_count) + (CREDIT_W + 1)'(returned);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          credit[p][b] <= CREDIT_W'(QUEUE_DEPTH);
        end else begin
          assert (CREDIT_W'(granted_count) <= credit[p][b])
            else $error("mps_xbar: bank %0d.%0d credit underflow", p, b);
          assert (next_credit <= (CREDIT_W + 1)'(QUEUE_DEPTH))
            else $error("mps_xbar: bank %0d.%0d credit above queue depth", p, b);
          credit[p][b] <= next_credit[CREDIT_W-1:0];
        end
      end
    end
  end

  // Grant register

  // The slot multiplexers work one cycle after the grant, because
  // allocation and a 16-way multiplexer across the spine do not fit in one
  // cycle together. They read the granted entry where it still is, since
  // its stream gets the credit for it back only after that.
  logic [STREAMS-1:0]            granted;
  logic [STREAMS-1:0][1:0]       granted_slot;
  logic [1:0]                    granted_entry [STREAMS];
  logic [STREAMS-1:0][REQ_W-1:0] granted_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
      req_credit <= '0;
    end else begin
      granted <= grant;
      req_credit <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      granted_slot[s] <= slot_index[s];
      granted_entry[s] <= read_pointer[s];
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      granted_data[s] = skid_data[s][granted_entry[s]];
    end
  end

  // Slot multiplexers

  logic [PARTS-1:0][SLOTS-1:0][STREAMS-1:0] slot_select;
  logic [PARTS*SLOTS-1:0]                   next_slot_valid;
  logic [PARTS*SLOTS-1:0][SLOT_W-1:0]       next_slot_data;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        next_slot_valid[SLOTS * p + k] = 1'b0;
        next_slot_data[SLOTS * p + k] = '0;
        for (int s = 0; s < STREAMS; s++) begin
          slot_select[p][k][s] = granted[s] & (granted_data[s][5:4] == 2'(p)) & (granted_slot[s] == 2'(k));
          next_slot_valid[SLOTS * p + k] = next_slot_valid[SLOTS * p + k] | slot_select[p][k][s];
          next_slot_data[SLOTS * p + k] = next_slot_data[SLOTS * p + k] | ({SLOT_W{slot_select[p][k][s]}} & {granted_data[s][19:6], granted_data[s][3:0]});
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= next_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= next_slot_data;
  end

  // Idle

  logic credits_full;
  logic skid_empty;

  always_comb begin
    skid_empty = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      skid_empty = skid_empty & (skid_count[s] == 3'd0);
    end
    credits_full = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      for (int b = 0; b < 2; b++) begin
        credits_full = credits_full & (credit[p][b] == CREDIT_W'(QUEUE_DEPTH));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= skid_empty & ~(|granted) & ~(|slot_valid) & credits_full;
    end
  end

endmodule
