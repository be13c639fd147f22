// Dordogne-CIB shared constants
package cib_pkg;

  // Arrival-order queue and lane admission
  localparam int ORDER_DEPTH = 512;
  localparam int LANE_PACKETS = ORDER_DEPTH / 4;
  localparam int REC_CREDITS = 8;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 13;
  localparam int SCAN_CHAINS = 4 * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Command bytes of the ingress stream
  localparam logic [7:0] CMD_IDLE = 8'h07;
  localparam logic [7:0] CMD_START = 8'hFB;
  localparam logic [7:0] CMD_TERMINATE = 8'hFD;
  localparam logic [7:0] CMD_RECORD = 8'h5C;

  // Lane record fields
  localparam int REC_BITS = 114;
  localparam int REC_ID_LSB = 0;
  localparam int REC_TIMESTAMP_LSB = 16;
  localparam int REC_LENGTH_LSB = 80;
  localparam int REC_START_LSB = 96;
  localparam int REC_END_LSB = 104;
  localparam int REC_ERROR_BIT = 112;
  localparam int REC_TRUNCATED_BIT = 113;

endpackage
