// =============================================================================
// cdc_request.sv: four-phase request handshake between the clocks
// =============================================================================

module cdc_request
  import cleat_pkg::*;
(
  input  logic        scan_en,

  // fabric side
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        fabric_start,
  input  logic        fabric_write,
  input  logic [15:0] fabric_addr,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,
  output logic        compute_ready,

  // compute side
  input  logic        clk,
  input  logic        rst_n,
  output logic        creq_valid,
  output logic        creq_write,
  output logic [15:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        cresp_valid,
  input  logic [31:0] cresp_rdata
);

endmodule
