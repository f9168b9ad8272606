// Bangweulu-ROB shared constants
package rob_pkg;

  // reduction lanes per bank, 8 to 16
  localparam int LANES = 8;

  // ingress and egress streams
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int BEAT_BITS = 256;
  localparam int DESC_BITS = 40;
  localparam int ELEMENTS = 16;
  localparam int BEATS_PER_PACKET = 16;

  // descriptor fields
  localparam int CONTRIBUTOR_BITS = 8;
  localparam int SEQUENCE_BITS = 28;
  localparam int BEAT_INDEX_BITS = 4;

  // window
  localparam int ROWS = 8;
  localparam int CONTRIBUTORS = 8;
  localparam int WINDOW = 64;

  // request counts reported on ing_req
  localparam int REQUEST_BITS = 3;

  // retransmit request
  localparam int RTX_BITS = 64;

  // scan chains: four per bank, seven core chains and one register chain at the engine
  localparam int BANK_CHAINS = 4;
  localparam int ENGINE_CHAINS = 8;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + ENGINE_CHAINS;

  // timeout prescaler, core cycles per timer tick
  localparam int TICK_CYCLES = 16;

endpackage
