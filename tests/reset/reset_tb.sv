`timescale 1ns/1ps

// Four-state reset of the placed netlists, outputs recorded at every falling edge
module reset_tb;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  wire [7:0] lane_ready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_arready;
  wire s_axil_bvalid;
  wire s_axil_rvalid;
  wire axil_phase;

  mps_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .lane_valid(8'h00),
    .lane_ready(lane_ready),
    .lane_pixel(72'h0),
    .lane_time(96'h0),
    .lane_frame_end(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(),
    .s_axil_awaddr(16'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'h0),
    .s_axil_wstrb(4'h0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(16'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .axil_phase(axil_phase),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out()
  );

  // 117.5 MHz, the first edge falls
  always #4.255 clk = ~clk;

  int reset_cycles;
  int cycles;
  int record;
  string record_name;

  task automatic sample(input string phase, input int cycle);
    @(negedge clk);
    $fdisplay(record, "%s %0d %b %b %b %b %b %b %b %b %b", phase, cycle, lane_ready, m_axis_tvalid,
              m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
              s_axil_rvalid, axil_phase);
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("record=%s", record_name)) begin
      $fatal(1, "reset_tb: +reset_cycles, +cycles and +record are required");
    end
    record = $fopen(record_name, "w");

    // The first sample comes before any rising edge, so it sees only what
    // the asynchronous resets have set.
    for (int cycle = 0; cycle < reset_cycles; cycle++) begin
      sample("reset", cycle);
    end

    sample("release", 0);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      sample("run", cycle);
    end

    $fclose(record);
    $finish;
  end

endmodule
