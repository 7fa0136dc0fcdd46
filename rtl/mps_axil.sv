// AXI4-Lite slave on axil_clk that takes one access at a time and passes it
// to mps_regs. The address and data registers are the request lines
// themselves, and the request rises one edge after they are loaded, so an
// AXI4-Lite reset landing on a handshake edge can never raise a request over
// a half-loaded word. Bad strobes, and accesses met by a core reset or by
// clearing, are answered here with SLVERR.
module mps_axil (
  input  logic        axil_clk,
  input  logic        axil_reset_n,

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

  input  logic        core_reset_seen,
  input  logic        axil_reset_flush,

  output logic        request_valid,
  output logic        request_write,
  output logic        request_tag,
  output logic [13:0] write_address,
  output logic [31:0] write_data,
  output logic [13:0] read_address,
  input  logic        answer_valid,
  input  logic        answer_tag,
  input  logic        answer_error,
  input  logic [31:0] answer_data,
  input  logic        core_ready
);

  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic strobe_ok;
  logic write_error;
  logic read_error;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic core_blocked;
  logic can_start;
  logic write_go;
  logic read_go;
  logic write_refused;
  logic read_refused;
  logic launch;
  logic answer_take;
  logic answer_abort;
  logic request_done;
  logic write_answer;
  logic read_answer;
  logic answer_slverr;
  logic aw_taken_next;
  logic w_taken_next;
  logic ar_taken_next;
  logic request_next;
  logic bvalid_next;
  logic rvalid_next;
  logic idle_next;
  logic open_next;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;

  // core_ready is low while the core is clearing and falls one clk cycle
  // into a core reset, so it closes the port before core_reset_seen does.
  assign core_blocked = core_reset_seen || !core_ready;

  // start of an access
  // A write that arrived together with a read goes first.
  assign can_start = !request_valid && !s_axil_bvalid && !s_axil_rvalid;
  assign write_go = can_start && aw_taken && w_taken;
  assign read_go = can_start && ar_taken && !aw_taken && !w_taken;
  assign write_refused = write_go && (!strobe_ok || core_blocked);
  assign read_refused = read_go && core_blocked;
  assign launch = (write_go || read_go) && !write_refused && !read_refused;

  // end of an access
  assign answer_take = request_valid && !core_reset_seen && answer_valid && answer_tag == request_tag;
  assign answer_abort = request_valid && !answer_take && core_blocked;
  assign request_done = answer_take || answer_abort;
  assign write_answer = (request_done && request_write) || write_refused;
  assign read_answer = (request_done && !request_write) || read_refused;
  assign answer_slverr = answer_abort || write_refused || read_refused || answer_error;

  // next state
  assign aw_taken_next = (aw_taken || aw_fire) && !write_answer;
  assign w_taken_next = (w_taken || w_fire) && !write_answer;
  assign ar_taken_next = (ar_taken || ar_fire) && !read_answer;
  assign request_next = launch || (request_valid && !request_done);
  assign bvalid_next = write_answer || (s_axil_bvalid && !s_axil_bready);
  assign rvalid_next = read_answer || (s_axil_rvalid && !s_axil_rready);
  assign idle_next = !aw_taken_next && !w_taken_next && !ar_taken_next && !request_next && !bvalid_next && !rvalid_next;
  assign open_next = idle_next && !core_blocked;

  // handshake and access state
  // Only the AXI4-Lite reset clears these flops, so every AXI4-Lite output
  // changes at axil_clk edges alone, and a core reset closes the port at
  // the first axil_clk edge after core_ready falls. A beat taken before
  // that edge is refused at the next one, since core_ready has fallen by
  // then, and is answered with SLVERR without reaching mps_regs.
  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      s_axil_awready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
      s_axil_rdata <= '0;
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      ar_taken <= 1'b0;
      strobe_ok <= 1'b0;
    end else begin
      s_axil_awready <= !aw_taken_next && !core_blocked && (w_taken_next || idle_next);
      s_axil_arready <= !ar_taken_next && open_next;
      // A write whose address is in keeps taking its data, even under a
      // core reset, so that it can be answered.
      s_axil_wready <= !w_taken_next && (aw_taken_next || open_next);
      s_axil_bvalid <= bvalid_next;
      s_axil_rvalid <= rvalid_next;
      aw_taken <= aw_taken_next;
      w_taken <= w_taken_next;
      ar_taken <= ar_taken_next;
      if (w_fire) begin
        strobe_ok <= s_axil_wstrb == 4'hf;
      end
      if (write_answer) begin
        write_error <= answer_slverr;
      end
      if (read_answer) begin
        read_error <= answer_slverr;
        s_axil_rdata <= answer_take ? answer_data : '0;
      end
    end
  end

  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};

  // request lines to mps_regs
  // These cross to clk and are never reset asynchronously. They are cleared
  // by axil_reset_flush once mps_regs ignores them. request_write and
  // request_tag change only at edges where no request is up or raised.
  always_ff @(posedge axil_clk) begin
    if (axil_reset_flush) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_tag <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      read_address <= '0;
    end else begin
      request_valid <= request_next;
      if (!request_valid && !launch) begin
        request_write <= aw_taken_next || w_taken_next;
        request_tag <= !answer_tag;
      end
      if (aw_fire) begin
        write_address <= s_axil_awaddr[15:2];
      end
      if (w_fire) begin
        write_data <= s_axil_wdata;
      end
      if (ar_fire) begin
        read_address <= s_axil_araddr[15:2];
      end
    end
  end

endmodule
