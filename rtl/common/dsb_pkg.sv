// =============================================================================
// dsb_pkg.sv : Citadel-DSB sizes and shared constants
// =============================================================================

package dsb_pkg;

  // Sizing
  localparam int SLOTS          = 6;
  localparam int PARTITIONS     = 4;
  localparam int GLOBAL_SLOTS   = SLOTS * PARTITIONS;
  localparam int CHIP_INTERVAL  = SLOTS / 2;

  // Packet format
  localparam int SF                 = 16;
  localparam int SYMBOLS_PER_PERIOD = 8;
  localparam int PERIOD_CHIPS       = SF * SYMBOLS_PER_PERIOD;
  localparam int PERIOD_WORDS       = PERIOD_CHIPS / 2;
  localparam int PILOT_WORDS        = SF / 2;

  // Snapshot
  localparam int LAG             = (SLOTS == 8) ? 73 : 75;
  localparam int RING_WORDS      = 2 * PERIOD_WORDS;
  localparam int SNAP_ROWS       = 512;
  localparam int SNAP_ADDR_BITS  = 9;

  // Front end
  localparam int WINDOW_BEATS    = 32;
  localparam int DRIFT_CHIPS     = 24;
  localparam int DRIFT_SHIFT_RST = 22;
  localparam int MIN_LEAD_BEATS  = 32;

  // Least-squares tables
  localparam int LS_ROWS      = 64;
  localparam int LS_ADDR_BITS = 6;

  // Credits across the partition boundary
  localparam int CREDITS = 4;

endpackage
