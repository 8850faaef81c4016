// =============================================================================
// cleat_pkg.sv: block sizes and word formats
// =============================================================================

package cleat_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NBINS            = 12;     // azimuth bins per curvature row
  localparam int NROWS            = 8;      // curvature rows
  localparam int NLAYERS          = 8;
  localparam int NTILES           = 4;
  localparam int NROADS           = 4;      // roads kept per tile and event
  localparam int BUF_EVENT        = 128;    // cluster buffer words per event half
  localparam int TILE_FIFO_DEPTH  = 48;     // hit words in a tile's input FIFO
  localparam int HIT_LINK_RESERVE = 11;      // five beats and the fifth's end entry pass a count
  localparam int TILE_CHAINS      = 7;
  localparam int TOP_CHAINS       = 3;      // two compute, one fabric
  localparam int SCAN_CHAINS      = NTILES * TILE_CHAINS + TOP_CHAINS;

  // ---------------------------------------------------------------------------
  // Cluster word (clu_data halves)
  // ---------------------------------------------------------------------------
  localparam int CLU_LAYER_LSB  = 29;  // [31:29]
  localparam int CLU_SECTOR_LSB = 27;  // [28:27]
  localparam int CLU_ETA_LSB    = 25;  // [26:25], 3 = empty slot
  localparam int CLU_AZ_LSB     = 13;  // [24:13]
  localparam int CLU_SLOPE_LSB  = 0;   // [12:0], signed
  localparam logic [1:0] ETA_EMPTY = 2'd3;

  // ---------------------------------------------------------------------------
  // Hit word (feeder to tile, cluster buffer)
  // ---------------------------------------------------------------------------
  localparam int HIT_LAYER_LSB = 29;   // [31:29]
  localparam int HIT_ETA_LSB   = 27;   // [28:27]
  localparam int HIT_AZ_LSB    = 15;   // [26:15]
  localparam int HIT_START_LSB = 6;    // [14:6], signed, 2 fraction bits
  localparam int HIT_STEP_LSB  = 0;    // [5:0], signed, 2 fraction bits
  localparam int START_W       = 9;
  localparam int STEP_W        = 6;
  localparam int POS_FRAC      = 2;    // fraction bits of start, step and boundaries

  // ---------------------------------------------------------------------------
  // Track record and trailer, beat 1 (beat 0 holds values only)
  // ---------------------------------------------------------------------------
  localparam logic [1:0] REC_TRACK   = 2'b01;
  localparam logic [1:0] REC_TRAILER = 2'b10;
  localparam int REC_TYPE_LSB    = 62;  // [63:62]
  localparam int REC_SECTOR_LSB  = 58;  // [59:58]
  localparam int REC_ROAD_LSB    = 56;  // [57:56]
  localparam int REC_PATTERN_LSB = 52;  // [55:52]
  localparam int REC_EVENT_LSB   = 40;  // [51:40]
  localparam int REC_CHI2_LSB    = 16;  // [39:16], saturated
  localparam int REC_PARAM4_LSB  = 0;   // [15:0]
  localparam int CHI2_FIELD_W    = 24;
  localparam int EVENT_W         = 12;

  // trailer beat 0
  localparam int TRL_TRACKS_LSB    = 0;   // [15:0]
  localparam int TRL_DROPPED_LSB   = 16;  // [31:16]
  localparam int TRL_OVERFLOW_LSB  = 32;  // [47:32]
  localparam int TRL_UNFITTED_LSB  = 48;  // [55:48]
  localparam int TRL_REJECTED_LSB  = 56;  // [63:56]

  // ---------------------------------------------------------------------------
  // Fit arithmetic
  // ---------------------------------------------------------------------------
  localparam int COORD_W  = 12;
  localparam int CONST_W  = 16;
  localparam int CONST_FRAC = 12;
  localparam int ACC_W    = 36;
  localparam int RESID_W  = 20;
  localparam int CHI2_W   = 38;
  localparam int SETS     = 27;
  localparam int SET_WORDS = 9;

endpackage
