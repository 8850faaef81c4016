// =============================================================================
// fit_sequencer.sv: road issue, constant fetch and MAC control
// =============================================================================

module fit_sequencer
  import cleat_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // event bank from hit_capture
  input  logic                                bank_valid,
  output logic                                bank_done,
  input  logic [EVENT_W-1:0]                  bank_event,
  input  logic [NROADS-1:0]                   bank_road_valid,
  input  logic [NROADS-1:0][NLAYERS-1:0]      bank_present,
  input  logic [NROADS-1:0][1:0]              bank_eta,
  input  logic [NROADS-1:0][NLAYERS-1:0][COORD_W-1:0] bank_coord,
  input  logic [15:0]                         bank_dropped,
  input  logic [7:0]                          bank_overflow,

  // constant store
  output logic                                cst_req,
  output logic [7:0]                          cst_addr,
  input  logic                                cst_valid,
  input  logic [127:0]                        cst_data,

  // MAC operands and controls
  output logic [3:0][CONST_W-1:0]             mac_constant,
  output logic [COORD_W-1:0]                  mac_coordinate,
  output logic                                mac_product_load,
  output logic                                mac_accumulate,
  output logic                                mac_offset_load,

  // results to fit_output
  output logic                                result_low_load,
  output logic                                result_high_load,
  output logic [3:0]                          road_pattern,
  output logic [1:0]                          road_index,
  output logic [EVENT_W-1:0]                  road_event,

  // tile trailer to fit_output
  output logic                                trailer_load,
  output logic [EVENT_W-1:0]                  trailer_event,
  output logic [15:0]                         trailer_dropped,
  output logic [7:0]                          trailer_overflow,
  output logic [7:0]                          trailer_unfitted,

  // FIFO space in fit_output
  output logic                                road_issue,
  input  logic                                room,
  input  logic                                trailer_ready,
  input  logic                                output_idle,

  output logic                                fit_idle
);

  assign bank_done        = 1'b0;
  assign cst_req          = 1'b0;
  assign cst_addr         = '0;
  assign mac_constant     = '0;
  assign mac_coordinate   = '0;
  assign mac_product_load = 1'b0;
  assign mac_accumulate   = 1'b0;
  assign mac_offset_load  = 1'b0;
  assign result_low_load  = 1'b0;
  assign result_high_load = 1'b0;
  assign road_pattern     = '0;
  assign road_index       = '0;
  assign road_event       = '0;
  assign trailer_load     = 1'b0;
  assign trailer_event    = '0;
  assign trailer_dropped  = '0;
  assign trailer_overflow = '0;
  assign trailer_unfitted = '0;
  assign road_issue       = 1'b0;
  assign fit_idle         = 1'b1;

endmodule
