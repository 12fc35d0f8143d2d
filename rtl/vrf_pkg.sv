// Skive-VRF shared sizes
package vrf_pkg;

  // operand-cache slots; 4 to 16 are allowed
  localparam int OCACHE_ENTRIES = 14;

  localparam int SLOT_BITS = 4;
  localparam int PREG_BITS = 6;
  localparam int EGROUP_BITS = 3;
  localparam int TAG_BITS = PREG_BITS + EGROUP_BITS;
  localparam int ROW_BITS = 7;
  localparam int BANK_PAIRS = 4;
  localparam int SOURCES = 3;
  localparam int HALF_ENTRIES = 16;
  localparam int PAYLOAD_BITS = 92;
  localparam int LANE_BITS = 128;
  localparam int OPERANDS = 6;
  localparam int WRITEBACK_PORTS = 2;
  localparam int SLICES = 4;

endpackage
