// Buchu-LDM shared parameters
package ldm_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int BANKS = 32;
  localparam int ROWS = 256;
  localparam int SLOTS = 4;
  localparam int LANE_QUEUE = 8;
  localparam int LANE_RIDERS = 48;
  localparam int LANE_TRAIL = 255;

  // sampler requests, one per beat position
  localparam int REQUESTS = 16;

  // samples counted behind the first of one merger order entry
  localparam int ORDER_RUN_W = 6;

  // kept hits of a match job in any min_match consecutive positions
  localparam int KEPT_HITS = 8;

  // field widths
  localparam int POS_W = 24;
  localparam int REF_W = 21;
  localparam int CHECK_W = 11;
  localparam int TAG_W = 6;
  localparam int BLOCK_W = POS_W - 4;
  localparam int BEAT_W = 20;
  localparam int ADDR_W = 40;

  // entry encoding
  localparam logic [REF_W-1:0] EMPTY_POS = '1;
  localparam int MAX_INSERT_POS = 2097151;
  localparam int MAX_REF_LEN = 2097152;

  // config values after reset
  localparam logic [3:0] RATE_LOG_RESET = 4'd6;
  localparam logic [7:0] MIN_MATCH_RESET = 8'd64;

  // reset sequencing
  localparam int CLEAR_CYCLES = 256;
  localparam int READ_DRAIN_CYCLES = 1024;

  // Gear table entry: an integer mix of the index. Bit 30 is cleared and bit 0 set so that
  // the hash of a run of one repeated byte (-G mod 2^32) never has its top bits zero.
  function automatic logic [31:0] gear(input int unsigned index);
    logic [31:0] x;
    x = 32'(index) * 32'h9E3779B1 + 32'h7F4A7C15;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return (x & 32'hBFFFFFFF) | 32'h00000001;
  endfunction

endpackage
