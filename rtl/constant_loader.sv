// =============================================================================
// constant_loader.sv: constant load and read-back requests
// =============================================================================

module constant_loader
  import cleat_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // request from the handshake
  input  logic             creq_valid,
  input  logic             creq_write,
  input  logic [15:0]      creq_addr,
  input  logic [31:0]      creq_wdata,
  output logic             cresp_valid,
  output logic [31:0]      cresp_rdata,

  // constant stores
  output logic [3:0]       ld_req,
  output logic             ld_write,
  output logic [7:0]       ld_word,
  output logic             ld_sram,
  output logic             ld_half,
  output logic [31:0]      ld_wdata,
  input  logic [3:0]       ld_ack,
  input  logic [3:0][31:0] ld_rdata
);

endmodule
