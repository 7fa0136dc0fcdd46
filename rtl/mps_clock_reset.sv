// Clock divider, reset synchronizers and their test-mode bypass.
// axil_clk is clk gated open in every other cycle by the axil_phase flop, so
// axil_phase is high in exactly the clk cycles that end on an axil_clk edge.
// The *_seen and *_flush levels rise on clk edges after a reset asserts and
// tell each side of the AXI4-Lite crossing when the other side has stopped.
module mps_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,
  output logic axil_clk,
  output logic axil_phase,
  output logic core_reset_n,
  output logic axil_reset_n,
  output logic core_reset_seen,
  output logic core_reset_flush,
  output logic axil_reset_seen,
  output logic axil_reset_flush
);

  logic core_reset_sync_n;
  logic axil_reset_sync_n;
  logic axil_pin_seen;
  logic divider_hold;
  logic [1:0] core_flush_delay;

  // reset synchronizers
  mps_sync u_core_sync (
    .clk(clk),
    .arst_n(rst_n),
    .d(1'b1),
    .q(core_reset_sync_n)
  );

  mps_sync u_axil_sync (
    .clk(axil_clk),
    .arst_n(axil_rst_n),
    .d(1'b1),
    .q(axil_reset_sync_n)
  );

  assign core_reset_n = test_mode ? rst_n : core_reset_sync_n;
  assign axil_reset_n = test_mode ? axil_rst_n : axil_reset_sync_n;

  // reset seen on clk
  // These synchronizers have no reset of their own, so each level rises
  // at a clk edge and never in the middle of a cycle.
  mps_sync u_core_seen (
    .clk(clk),
    .arst_n(1'b1),
    .d(~core_reset_n),
    .q(core_reset_seen)
  );

  mps_sync u_axil_seen (
    .clk(clk),
    .arst_n(1'b1),
    .d(~axil_reset_n),
    .q(axil_reset_seen)
  );

  // The divider must restart while axil_clk is stopped, so it watches the
  // axil_rst_n pin itself rather than the axil_clk synchronizer.
  mps_sync u_axil_pin_seen (
    .clk(clk),
    .arst_n(1'b1),
    .d(~axil_rst_n),
    .q(axil_pin_seen)
  );

  // flush timing
  // mps_axil stops taking answers at the first axil_clk edge after
  // core_reset_seen rises, and mps_regs at the first clk edge after
  // axil_reset_seen rises. Each flush level comes at least one clk cycle
  // after that edge.
  always_ff @(posedge clk) begin
    core_flush_delay <= {core_flush_delay[0], core_reset_seen};
    axil_reset_flush <= axil_reset_seen;
  end

  assign core_reset_flush = core_flush_delay[1];

  // divider
  // The hold is synchronous on purpose, so the gate enable changes only just
  // after a clk edge and never while the gate latch is open. The same flop
  // drives the axil_phase port.
  assign divider_hold = core_reset_seen & axil_pin_seen;

  always_ff @(posedge clk) begin
    if (divider_hold) begin
      axil_phase <= 1'b0;
    end else begin
      axil_phase <= ~axil_phase;
    end
  end

  mps_clock_gate u_gate (
    .clk(clk),
    .enable(axil_phase),
    .test_enable(test_mode),
    .gated_clk(axil_clk)
  );

endmodule
