`timescale 1ns/10ps

// Scan shift and capture on the placed netlists of mps_top and mps_part.
// The testbench shifts random bits through all eight chains, flushes them
// first and then captures loaded patterns, one clock each, with unload and
// load overlapped, followed by short bursts of capture and shift. It records
// scan_in, scan_out and the flop states and leaves the comparison to
// scripts/scan_sim.py. With +capture=port the capture clock comes from
// scan_en at the port. With +capture=pin scan_en stays high and every scan
// flop's own SCE is held low inside the cell instead, which is the reference.
module scan_tb;

  localparam int CHAINS = 8;

  logic clk = 1'b1;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // functional inputs
  logic [7:0] lane_valid;
  logic [71:0] lane_pixel;
  logic [95:0] lane_time;
  logic lane_frame_end;
  logic m_axis_tready;
  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_rready;

  mps_top u_top (
    .clk(clk),
    .rst_n(1'b1),
    .axil_rst_n(1'b1),
    .lane_valid(lane_valid),
    .lane_ready(),
    .lane_pixel(lane_pixel),
    .lane_time(lane_time),
    .lane_frame_end(lane_frame_end),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(s_axil_rready),
    .axil_phase(),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The first edge falls, so the first rising edge is already recorded.
  always #5 clk = ~clk;

  int length;
  int patterns;
  int seed;
  int record;
  int bursts;
  string capture;
  string record_name;

  // Generated per netlist: force_enable_pins, release_enable_pins,
  // clear_memories and record_state
  `include "scan_pins.svh"

  // One clock, recorded at the falling edge before it
  task automatic step(input string kind);
    @(negedge clk);
    scan_in = CHAINS'($random(seed));
    $fdisplay(record, "%s %b %b", kind, scan_in, scan_out);
  endtask

  task automatic capture_begin();
    if (capture == "port") begin
      scan_en = 1'b0;
    end else begin
      force_enable_pins();
    end
  endtask

  task automatic capture_end();
    if (capture == "port") begin
      scan_en = 1'b1;
    end else begin
      release_enable_pins();
    end
  endtask

  initial begin
    if (!$value$plusargs("length=%d", length) || !$value$plusargs("patterns=%d", patterns) ||
        !$value$plusargs("seed=%d", seed) || !$value$plusargs("capture=%s", capture) ||
        !$value$plusargs("bursts=%d", bursts) || !$value$plusargs("record=%s", record_name)) begin
      $fatal(1, "scan_tb: +length, +patterns, +bursts, +seed, +capture and +record are required");
    end
    if (capture != "port" && capture != "pin") begin
      $fatal(1, "scan_tb: +capture=%s, not port or pin", capture);
    end
    record = $fopen(record_name, "w");

    // Inputs are random constants, the same in both runs
    lane_valid = 8'($random(seed));
    lane_pixel = {$random(seed), $random(seed), $random(seed)};
    lane_time = {$random(seed), $random(seed), $random(seed)};
    lane_frame_end = 1'($random(seed));
    m_axis_tready = 1'($random(seed));
    s_axil_awaddr = 16'($random(seed));
    s_axil_awvalid = 1'($random(seed));
    s_axil_wdata = $random(seed);
    s_axil_wstrb = 4'($random(seed));
    s_axil_wvalid = 1'($random(seed));
    s_axil_bready = 1'($random(seed));
    s_axil_araddr = 16'($random(seed));
    s_axil_arvalid = 1'($random(seed));
    s_axil_rready = 1'($random(seed));

    // The SRAM models start unknown, and a word read before it is written
    // would make the captured bits unknown in both runs alike.
    clear_memories();

    scan_en = 1'b1;

    // flush
    // Its second half is the first pattern to capture.
    repeat (2 * length) begin
      step("shift");
    end

    // capture, then unload overlapped with the next load
    repeat (patterns) begin
      step("capture");
      capture_begin();
      step("shift");
      capture_end();
      repeat (length - 1) begin
        step("shift");
      end
    end

    // Bursts of one capture and one shift, each flop's state recorded
    // after every capture clock. A flop on a late scan enable takes the
    // wrong side in every clock of a burst, and many captures find the
    // flops whose captured bit equals the shifted one in a single pattern.
    repeat (bursts) begin
      step("burst");
      capture_begin();
      @(negedge clk);
      record_state();
      scan_in = CHAINS'($random(seed));
      capture_end();
    end

    $fclose(record);
    $finish;
  end

endmodule
