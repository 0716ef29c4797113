package mtb_pkg;

  localparam logic [30:0] MODULUS = 31'h7fffffff;

  // slot cadence
  localparam int ROUNDS = 10;
  localparam int ROUND_SLOTS = 15;
  localparam int STATE_SLOTS = 32;
  localparam int THREADS_PER_UNIT = 4;
  localparam int POWER_CHAIN_CYCLES = 168;

  // cycles from a lane start to the cycle in which its whole state is in state_q
  localparam int LANE_STATE_DELAY = 21;

endpackage
