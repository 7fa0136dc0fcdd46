// Breezeway-MPS top level: spine units and the four partitions
module mps_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic [7:0]  lane_valid,
  output logic [7:0]  lane_ready,
  input  logic [71:0] lane_pixel,
  input  logic [95:0] lane_time,
  input  logic        lane_frame_end,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [15:0] m_axis_tuser,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        axil_phase,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [mps_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [mps_pkg::SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic axil_clk;
  logic core_reset_n;
  logic axil_reset_n;
  logic core_reset_seen;
  logic core_reset_flush;
  logic axil_reset_seen;
  logic axil_reset_flush;

  // lanes
  logic [7:0] event_valid;
  logic [71:0] event_pixel;
  logic [95:0] event_time;
  logic [7:0] lane_credit;
  logic frame_end;
  logic ingress_idle;

  // requests and slots
  logic [15:0] req_valid;
  logic [319:0] req_data;
  logic [15:0] req_credit;
  logic [15:0] slot_valid;
  logic [287:0] slot_data;
  logic [23:0] credit_return;
  logic xbar_idle;

  // drain and frame sequencer
  logic lane_hold;
  logic phase;
  logic [14:0] frame_number;
  logic clearing;
  logic draining;
  logic frame_pending;
  logic marker_held;
  logic waited_pulse;
  logic overrun_pulse;
  logic [3:0] drain_read;
  logic [8:0] drain_addr;
  logic [3:0] drain_valid;
  logic [255:0] drain_data;
  logic [3:0] part_idle;
  logic block_idle;

  // register access
  logic request_valid;
  logic request_write;
  logic request_tag;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [13:0] read_address;
  logic answer_valid;
  logic answer_tag;
  logic answer_error;
  logic [31:0] answer_data;
  logic core_ready;
  logic [15:0] drain_delay;
  logic alt_enable;
  logic phase_write;
  logic phase_value;
  logic [3:0] cfg_valid;
  logic cfg_write;
  logic [10:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_done;
  logic [127:0] cfg_rdata;

  mps_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .test_mode(test_mode),
    .axil_clk(axil_clk),
    .axil_phase(axil_phase),
    .core_reset_n(core_reset_n),
    .axil_reset_n(axil_reset_n),
    .core_reset_seen(core_reset_seen),
    .core_reset_flush(core_reset_flush),
    .axil_reset_seen(axil_reset_seen),
    .axil_reset_flush(axil_reset_flush)
  );

  mps_lane_ingress u_lane_ingress (
    .clk(clk),
    .rst_n(core_reset_n),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_pixel(lane_pixel),
    .lane_time(lane_time),
    .lane_frame_end(lane_frame_end),
    .lane_hold(lane_hold),
    .lane_credit(lane_credit),
    .event_valid(event_valid),
    .event_pixel(event_pixel),
    .event_time(event_time),
    .frame_end(frame_end),
    .idle(ingress_idle)
  );

  mps_xbar u_xbar (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .credit_return(credit_return),
    .idle(xbar_idle)
  );

  // Every term is a flop output, and the sequencer waits for several idle
  // cycles in a row before it starts a drain.
  assign block_idle = xbar_idle & ingress_idle & (&part_idle);

  mps_drain u_drain (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .frame_end(frame_end),
    .drain_delay(drain_delay),
    .alt_enable(alt_enable),
    .phase_write(phase_write),
    .phase_value(phase_value),
    .block_idle(block_idle),
    .lane_hold(lane_hold),
    .phase(phase),
    .frame_number(frame_number),
    .clearing(clearing),
    .draining(draining),
    .frame_pending(frame_pending),
    .marker_held(marker_held),
    .waited_pulse(waited_pulse),
    .overrun_pulse(overrun_pulse),
    .drain_read(drain_read),
    .drain_addr(drain_addr),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  mps_axil u_axil (
    .axil_clk(axil_clk),
    .axil_reset_n(axil_reset_n),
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
    .core_reset_seen(core_reset_seen),
    .axil_reset_flush(axil_reset_flush),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_tag(request_tag),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .answer_valid(answer_valid),
    .answer_tag(answer_tag),
    .answer_error(answer_error),
    .answer_data(answer_data),
    .core_ready(core_ready)
  );

  mps_regs u_regs (
    .clk(clk),
    .rst_n(core_reset_n),
    .axil_reset_seen(axil_reset_seen),
    .core_reset_flush(core_reset_flush),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_tag(request_tag),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .answer_valid(answer_valid),
    .answer_tag(answer_tag),
    .answer_error(answer_error),
    .answer_data(answer_data),
    .core_ready(core_ready),
    .drain_delay(drain_delay),
    .alt_enable(alt_enable),
    .phase_write(phase_write),
    .phase_value(phase_value),
    .phase(phase),
    .frame_number(frame_number),
    .clearing(clearing),
    .draining(draining),
    .frame_pending(frame_pending),
    .marker_held(marker_held),
    .waited_pulse(waited_pulse),
    .overrun_pulse(overrun_pulse),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata)
  );

  // partitions
  // Partition p takes lanes 2p and 2p+1 and owns macro-pixels 16p to 16p+15.
  mps_part u_part0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .lane_valid(event_valid[1:0]),
    .lane_pixel(event_pixel[17:0]),
    .lane_time(event_time[23:0]),
    .lane_credit(lane_credit[1:0]),
    .req_valid(req_valid[3:0]),
    .req_data(req_data[79:0]),
    .req_credit(req_credit[3:0]),
    .slot_valid(slot_valid[3:0]),
    .slot_data(slot_data[71:0]),
    .credit_return(credit_return[5:0]),
    .drain_read(drain_read[0]),
    .drain_addr(drain_addr),
    .drain_valid(drain_valid[0]),
    .drain_data(drain_data[63:0]),
    .drain_idle(part_idle[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_phase(phase),
    .cfg_done(cfg_done[0]),
    .cfg_rdata(cfg_rdata[31:0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  mps_part u_part1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .lane_valid(event_valid[3:2]),
    .lane_pixel(event_pixel[35:18]),
    .lane_time(event_time[47:24]),
    .lane_credit(lane_credit[3:2]),
    .req_valid(req_valid[7:4]),
    .req_data(req_data[159:80]),
    .req_credit(req_credit[7:4]),
    .slot_valid(slot_valid[7:4]),
    .slot_data(slot_data[143:72]),
    .credit_return(credit_return[11:6]),
    .drain_read(drain_read[1]),
    .drain_addr(drain_addr),
    .drain_valid(drain_valid[1]),
    .drain_data(drain_data[127:64]),
    .drain_idle(part_idle[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_phase(phase),
    .cfg_done(cfg_done[1]),
    .cfg_rdata(cfg_rdata[63:32]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  mps_part u_part2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .lane_valid(event_valid[5:4]),
    .lane_pixel(event_pixel[53:36]),
    .lane_time(event_time[71:48]),
    .lane_credit(lane_credit[5:4]),
    .req_valid(req_valid[11:8]),
    .req_data(req_data[239:160]),
    .req_credit(req_credit[11:8]),
    .slot_valid(slot_valid[11:8]),
    .slot_data(slot_data[215:144]),
    .credit_return(credit_return[17:12]),
    .drain_read(drain_read[2]),
    .drain_addr(drain_addr),
    .drain_valid(drain_valid[2]),
    .drain_data(drain_data[191:128]),
    .drain_idle(part_idle[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_phase(phase),
    .cfg_done(cfg_done[2]),
    .cfg_rdata(cfg_rdata[95:64]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  mps_part u_part3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .lane_valid(event_valid[7:6]),
    .lane_pixel(event_pixel[71:54]),
    .lane_time(event_time[95:72]),
    .lane_credit(lane_credit[7:6]),
    .req_valid(req_valid[15:12]),
    .req_data(req_data[319:240]),
    .req_credit(req_credit[15:12]),
    .slot_valid(slot_valid[15:12]),
    .slot_data(slot_data[287:216]),
    .credit_return(credit_return[23:18]),
    .drain_read(drain_read[3]),
    .drain_addr(drain_addr),
    .drain_valid(drain_valid[3]),
    .drain_data(drain_data[255:192]),
    .drain_idle(part_idle[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_phase(phase),
    .cfg_done(cfg_done[3]),
    .cfg_rdata(cfg_rdata[127:96]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

endmodule
