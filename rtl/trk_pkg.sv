package trk_pkg;

  // multiplier lanes per partition
  localparam int LANES = 2;

  // update interval and contexts in flight follow from the lanes
  // an update holds its context for 59 cycles, so contexts = ceil(59 / INTERVAL)
  localparam int INTERVAL = (LANES == 3) ? 22 : 32;
  localparam int CONTEXTS = (LANES == 3) ? 3 : 2;

  localparam int CHANNELS = 512;
  localparam int PARTITIONS = 4;
  localparam int PART_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 32;

endpackage
