// West-edge lane registers and lane credit counters.
// Each lane holds one credit for every entry of its partition FIFO and offers
// lane_ready only while a credit is left, the lanes are not held for a drain
// and no frame-end marker is being taken. The marker itself is registered
// once here and passed on to the frame sequencer.
module mps_lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   lane_valid,
  output logic [7:0]   lane_ready,
  input  logic [71:0]  lane_pixel,
  input  logic [95:0]  lane_time,
  input  logic         lane_frame_end,
  input  logic         lane_hold,
  input  logic [7:0]   lane_credit,
  output logic [7:0]   event_valid,
  output logic [71:0]  event_pixel,
  output logic [95:0]  event_time,
  output logic         frame_end,
  output logic         idle
);

  localparam int CREDITS = mps_pkg::LANE_FIFO_DEPTH;
  localparam int COUNT_W = 4;

  logic [7:0] transfer;
  logic [COUNT_W-1:0] credit_count [8];
  logic [COUNT_W-1:0] credit_next [8];
  logic [7:0] credit_left;
  logic [7:0] credit_full;

  assign transfer = lane_valid & lane_ready;

  // credit counters
  for (genvar i = 0; i < 8; i++) begin : g_lane
    always_comb begin
      credit_next[i] = credit_count[i];
      if (transfer[i] && !lane_credit[i]) begin
        credit_next[i] = credit_count[i] - 1'b1;
      end
      if (lane_credit[i] && !transfer[i]) begin
        credit_next[i] = credit_count[i] + 1'b1;
      end
    end

    assign credit_left[i] = credit_next[i] != '0;
    assign credit_full[i] = credit_next[i] == COUNT_W'(CREDITS);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_count[i] <= COUNT_W'(CREDITS);
      end else begin
        assert (!(transfer[i] && !lane_credit[i] && credit_count[i] == '0))
          else $error("mps_lane_ingress: lane %0d took an event without a credit", i);
        assert (!(lane_credit[i] && !transfer[i] && credit_count[i] == COUNT_W'(CREDITS)))
          else $error("mps_lane_ingress: lane %0d got a credit back while full", i);
        credit_count[i] <= credit_next[i];
      end
    end
  end

  // lane ready and marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready <= '0;
      frame_end <= 1'b0;
      event_valid <= '0;
      idle <= 1'b0;
    end else begin
      lane_ready <= credit_left & {8{!lane_hold && !lane_frame_end && !frame_end}};
      frame_end <= lane_frame_end;
      event_valid <= transfer;
      // A full counter also means that no event waits at E0, because the
      // credit is taken at the same edge that loads the lane register.
      idle <= &credit_full;
    end
  end

  // lane registers
  for (genvar i = 0; i < 8; i++) begin : g_event
    always_ff @(posedge clk) begin
      if (transfer[i]) begin
        event_pixel[9*i +: 9] <= lane_pixel[9*i +: 9];
        event_time[12*i +: 12] <= lane_time[12*i +: 12];
      end
    end
  end

endmodule
