// =============================================================================
// control_regs.sv: settings and status counters
// =============================================================================

module control_regs
  import cleat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the handshake
  input  logic        creq_valid,
  input  logic        creq_write,
  input  logic [15:0] creq_addr,
  input  logic [31:0] creq_wdata,
  output logic        cresp_valid,
  output logic [31:0] cresp_rdata,

  // events from the merger
  input  logic        evt_done,
  input  logic [63:0] evt_counts,
  input  logic        trk_done,

  // tiles
  input  logic [3:0]  sts_ready,
  input  logic [3:0]  sts_idle,
  output logic [3:0]  cfg_layer_min,
  output logic [31:0] cfg_chi2_cut
);

endmodule
