// Register block on clk with the control and status registers, and GROUP and
// MAP access to the partitions over the cfg bus. Each access is taken from the
// request lines of mps_axil, and its answer word is loaded one edge before
// answer_valid rises, which then stays up until the request falls. Requests
// are ignored while axil_reset_seen is high, but an access already started
// always completes.
module mps_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_reset_seen,
  input  logic         core_reset_flush,

  input  logic         request_valid,
  input  logic         request_write,
  input  logic         request_tag,
  input  logic [13:0]  write_address,
  input  logic [31:0]  write_data,
  input  logic [13:0]  read_address,
  output logic         answer_valid,
  output logic         answer_tag,
  output logic         answer_error,
  output logic [31:0]  answer_data,
  output logic         core_ready,

  output logic [15:0]  drain_delay,
  output logic         alt_enable,
  output logic         phase_write,
  output logic         phase_value,
  input  logic         phase,
  input  logic [14:0]  frame_number,
  input  logic         clearing,
  input  logic         draining,
  input  logic         frame_pending,
  input  logic         marker_held,
  input  logic         waited_pulse,
  input  logic         overrun_pulse,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [10:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_done,
  input  logic [127:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4d50_5301;

  typedef enum logic [1:0] {
    IDLE,
    PART,
    LOADED,
    ANSWER
  } state_t;

  state_t state;
  state_t state_next;
  logic running;
  logic access_tag;
  logic [3:0] part_select;
  logic drain_waited;
  logic overrun;

  logic [13:0] address;
  logic is_local;
  logic is_group;
  logic is_map;
  logic [1:0] part_index;
  logic [10:0] part_address;
  logic start;
  logic start_local;
  logic start_part;
  logic local_write;
  logic part_done;
  logic [31:0] local_data;
  logic [31:0] part_data;

  // address decode
  assign address = request_write ? write_address : read_address;
  assign is_local = address[13:3] == '0 && address[2:0] <= 3'd4;
  assign is_group = address[13:6] == 8'h10;
  assign is_map = address[13:12] == 2'b01;

  always_comb begin
    if (is_map) begin
      part_index = address[11:10];
      part_address = {1'b0, address[9:0]};
    end else begin
      part_index = address[5:4];
      part_address = {7'b100_0000, address[3:0]};
    end
  end

  // access control
  assign start = running && state == IDLE && request_valid && !axil_reset_seen;
  assign start_part = start && (is_group || is_map);
  assign start_local = start && !is_group && !is_map;
  assign local_write = start_local && request_write && is_local;
  assign part_done = state == PART && (cfg_done & part_select) != '0;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_part) begin
          state_next = PART;
        end else if (start_local) begin
          state_next = LOADED;
        end
      end
      PART: begin
        if (part_done) begin
          state_next = LOADED;
        end
      end
      LOADED: begin
        if (axil_reset_seen) begin
          state_next = IDLE;
        end else begin
          state_next = ANSWER;
        end
      end
      default: begin
        if (!request_valid || axil_reset_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      access_tag <= 1'b0;
      part_select <= '0;
    end else begin
      state <= state_next;
      running <= 1'b1;
      if (start) begin
        access_tag <= request_tag;
        part_select <= 4'b0001 << part_index;
      end
    end
  end

  // local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alt_enable <= 1'b0;
      phase_write <= 1'b0;
      phase_value <= 1'b0;
      drain_delay <= 16'h0010;
      drain_waited <= 1'b0;
      overrun <= 1'b0;
    end else begin
      phase_write <= local_write && address[2:0] == 3'd1;
      if (local_write && address[2:0] == 3'd1) begin
        alt_enable <= write_data[0];
        phase_value <= write_data[1];
      end
      if (local_write && address[2:0] == 3'd3) begin
        drain_delay <= write_data[15:0];
      end
      // a new event wins over a clear in the same cycle
      if (waited_pulse) begin
        drain_waited <= 1'b1;
      end else if (local_write && address[2:0] == 3'd2 && write_data[8]) begin
        drain_waited <= 1'b0;
      end
      if (overrun_pulse) begin
        overrun <= 1'b1;
      end else if (local_write && address[2:0] == 3'd2 && write_data[9]) begin
        overrun <= 1'b0;
      end
    end
  end

  always_comb begin
    local_data = '0;
    case (address[2:0])
      3'd0: local_data = ID_VALUE;
      3'd1: local_data = {30'b0, phase, alt_enable};
      3'd2: local_data = {22'b0, overrun, drain_waited, 4'b0, marker_held, frame_pending, draining, clearing};
      3'd3: local_data = {16'b0, drain_delay};
      3'd4: local_data = {17'b0, frame_number};
      default: local_data = '0;
    endcase
  end

  // cfg bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= start_part ? 4'b0001 << part_index : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_part) begin
      cfg_write <= request_write;
      cfg_addr <= part_address;
      cfg_wdata <= write_data;
    end
  end

  always_comb begin
    part_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (part_select[p]) begin
        part_data = part_data | cfg_rdata[32*p +: 32];
      end
    end
  end

  // answer lines to mps_axil
  // These cross to axil_clk and are never reset asynchronously. They are
  // cleared by core_reset_flush, after mps_axil has stopped taking answers,
  // and until then running keeps a new access from loading them while the
  // core is in reset.
  always_ff @(posedge clk) begin
    if (core_reset_flush) begin
      answer_valid <= 1'b0;
      answer_tag <= 1'b0;
      answer_error <= 1'b0;
      answer_data <= '0;
      core_ready <= 1'b0;
    end else begin
      if (start_local) begin
        answer_tag <= request_tag;
        answer_error <= !is_local;
        answer_data <= is_local ? local_data : '0;
      end
      if (part_done) begin
        answer_tag <= access_tag;
        answer_error <= 1'b0;
        answer_data <= part_data;
      end
      if (state == LOADED) begin
        answer_valid <= !axil_reset_seen;
      end
      if (state == ANSWER && state_next == IDLE) begin
        answer_valid <= 1'b0;
      end
      // An access left over from before an AXI4-Lite reset keeps the core
      // side busy after the request lines were flushed.
      core_ready <= running && !clearing && !axil_reset_seen && (state_next == IDLE || request_valid);
    end
  end

endmodule
