// Case package
package case_pkg;

  localparam int LANE_SCAN_CHAINS = 4;

endpackage
