// =============================================================================
// fit_mac.sv: fit multiply-accumulate unit, one row
// =============================================================================

module fit_mac
  import cleat_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // operands of the word in the cst_data register
  input  logic signed [CONST_W-1:0] constant,      // column constant, or the offset
  input  logic [COORD_W-1:0]       coordinate,

  // controls from fit_sequencer
  input  logic                     product_load,  // a column word stands in cst_data
  input  logic                     accumulate,    // add the product register into acc
  input  logic                     offset_load,   // first accumulate of a road-pass

  output logic signed [ACC_W-1:0]  acc
);

  assign acc = '0;

endmodule
