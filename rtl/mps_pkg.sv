package mps_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 16;
  localparam int LANES = 8;
  localparam int PARTS = 4;
  localparam int LANE_FIFO_DEPTH = 8;
  localparam int SKID_DEPTH = 4;

  // event and request fields
  localparam int PIXEL_W = 9;
  localparam int TIME_W = 12;
  localparam int MPIX_W = 6;
  localparam int WEIGHT_W = 2;
  localparam int REQ_W = TIME_W + WEIGHT_W + MPIX_W;
  localparam int SLOT_W = TIME_W + WEIGHT_W + 4;

  // histogram
  localparam int BINS = 128;
  localparam int COUNT_W = 16;
  localparam int BANK_ADDR_W = 9;

  // scan chains per partition
  localparam int PART_CHAINS = 2;
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS;

endpackage
