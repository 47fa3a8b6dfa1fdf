// Shared constants of the PMI engine
package pmi_pkg;

  // Cycles from a lane command with cmd_last to its res_valid
  localparam int LANE_LATENCY = 5;

  // Matrix index of the wideband eigenvectors
  localparam int WIDEBAND_MATRIX = 19;

  localparam int MAX_SUBBANDS = 19;

endpackage
