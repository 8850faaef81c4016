// =============================================================================
// ahb_slave.sv: AHB-Lite slave and fabric-side registers
// =============================================================================

module ahb_slave
  import cleat_pkg::*;
(
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // fabric side of the handshake
  input  logic        compute_ready,
  output logic        fabric_start,
  output logic        fabric_write,
  output logic [15:0] fabric_addr,
  output logic [31:0] fabric_wdata,
  input  logic        fabric_done,
  input  logic        fabric_error,
  input  logic [31:0] fabric_rdata
);

endmodule
