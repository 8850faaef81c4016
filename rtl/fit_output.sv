// =============================================================================
// fit_output.sv: rounding, chi-square cut, records and output FIFO
// =============================================================================

module fit_output
  import cleat_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // accumulators of the four MACs
  input  logic [3:0][ACC_W-1:0]        mac_acc,

  // results and road data from fit_sequencer
  input  logic                         result_low_load,   // mac_acc holds rows 0 to 3
  input  logic                         result_high_load,  // mac_acc holds rows 4 to 7
  input  logic [3:0]                   road_pattern,      // valid with result_high_load
  input  logic [1:0]                   road_index,
  input  logic [EVENT_W-1:0]           road_event,

  // tile trailer from fit_sequencer
  input  logic                         trailer_load,
  input  logic [EVENT_W-1:0]           trailer_event,
  input  logic [15:0]                  trailer_dropped,
  input  logic [7:0]                   trailer_overflow,
  input  logic [7:0]                   trailer_unfitted,

  // FIFO space, claimed two beats at a time
  input  logic                         road_issue,        // claims a road's record
  output logic                         room,              // two more beats can be claimed
  output logic                         trailer_ready,     // no tile trailer waits
  output logic                         output_idle,       // FIFO and output registers empty

  // settings
  input  logic [31:0]                  cfg_chi2_cut,
  input  logic [1:0]                   cfg_sector,

  // track stream
  output logic                         trk_valid,
  input  logic                         trk_ready,
  output logic [63:0]                  trk_data,
  output logic                         trk_last
);

  assign room          = 1'b0;
  assign trailer_ready = 1'b0;
  assign output_idle   = 1'b1;
  assign trk_valid     = 1'b0;
  assign trk_data      = '0;
  assign trk_last      = 1'b0;

endmodule
