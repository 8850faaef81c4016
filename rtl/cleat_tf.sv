// =============================================================================
// cleat_tf.sv: CLEAT-TF block top
// =============================================================================

module cleat_tf
  import cleat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // cluster stream
  input  logic                   clu_valid,
  output logic                   clu_ready,
  input  logic [63:0]            clu_data,
  input  logic                   clu_last,

  // track stream
  output logic                   trk_valid,
  input  logic                   trk_ready,
  output logic [63:0]            trk_data,
  output logic                   trk_last,

  // AHB-Lite
  input  logic                   ahb_hclk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Compute reset
  // ---------------------------------------------------------------------------

  logic compute_rst_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (compute_rst_n)
  );

  // Every unit but the tiles takes its reset from a register of its own,
  // placed beside it, so that no reset tree spans the die. These units leave
  // reset together, one cycle ahead of the tiles, which synchronize
  // compute_rst_n again with two stages.
  localparam int FEEDER_RESET = 0;
  localparam int CSTORE_RESET = 1;    // 1 to 4, one a tile
  localparam int MERGE_RESET  = 5;
  localparam int REGS_RESET   = 6;
  localparam int LOADER_RESET = 7;
  localparam int CDC_RESET    = 8;
  localparam int UNIT_RESETS  = 9;

  logic [UNIT_RESETS-1:0] unit_rst_n;

  for (genvar u = 0; u < UNIT_RESETS; u++) begin : g_unit_reset
    reset_stage u_stage (
      .clk       (clk),
      .rst_n_pin (rst_n),
      .rst_n_in  (compute_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (unit_rst_n[u])
    );
  end

  // ---------------------------------------------------------------------------
  // Tile links
  // ---------------------------------------------------------------------------

  logic [3:0][1:0]         hit_valid;
  logic [63:0]             hit_data;
  logic                    hit_last;
  logic [3:0]              hit_room;
  logic [3:0]              tile_trk_valid;
  logic [3:0]              tile_trk_ready;
  logic [3:0][63:0]        tile_trk_data;
  logic [3:0]              tile_trk_last;
  logic [3:0]              cst_req;
  logic [3:0][7:0]         cst_addr;
  logic [3:0]              cst_valid;
  logic [3:0][127:0]       cst_data;
  logic [3:0]              sts_ready;
  logic [3:0]              sts_idle;
  logic [3:0]              cfg_layer_min;
  logic [31:0]             cfg_chi2_cut;

  logic [3:0]              ld_req;
  logic                    ld_write;
  logic [7:0]              ld_word;
  logic                    ld_sram;
  logic                    ld_half;
  logic [31:0]             ld_wdata;
  logic [3:0]              ld_ack;
  logic [3:0][31:0]        ld_rdata;

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  cleat_tile u_tile0 (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .hit_valid     (hit_valid[0]),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_room      (hit_room[0]),
    .trk_valid     (tile_trk_valid[0]),
    .trk_ready     (tile_trk_ready[0]),
    .trk_data      (tile_trk_data[0]),
    .trk_last      (tile_trk_last[0]),
    .cst_req       (cst_req[0]),
    .cst_addr      (cst_addr[0]),
    .cst_valid     (cst_valid[0]),
    .cst_data      (cst_data[0]),
    .cfg_layer_min (cfg_layer_min),
    .cfg_chi2_cut  (cfg_chi2_cut),
    .cfg_sector    (2'd0),
    .sts_ready     (sts_ready[0]),
    .sts_idle      (sts_idle[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  cleat_tile u_tile1 (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .hit_valid     (hit_valid[1]),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_room      (hit_room[1]),
    .trk_valid     (tile_trk_valid[1]),
    .trk_ready     (tile_trk_ready[1]),
    .trk_data      (tile_trk_data[1]),
    .trk_last      (tile_trk_last[1]),
    .cst_req       (cst_req[1]),
    .cst_addr      (cst_addr[1]),
    .cst_valid     (cst_valid[1]),
    .cst_data      (cst_data[1]),
    .cfg_layer_min (cfg_layer_min),
    .cfg_chi2_cut  (cfg_chi2_cut),
    .cfg_sector    (2'd1),
    .sts_ready     (sts_ready[1]),
    .sts_idle      (sts_idle[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  cleat_tile u_tile2 (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .hit_valid     (hit_valid[2]),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_room      (hit_room[2]),
    .trk_valid     (tile_trk_valid[2]),
    .trk_ready     (tile_trk_ready[2]),
    .trk_data      (tile_trk_data[2]),
    .trk_last      (tile_trk_last[2]),
    .cst_req       (cst_req[2]),
    .cst_addr      (cst_addr[2]),
    .cst_valid     (cst_valid[2]),
    .cst_data      (cst_data[2]),
    .cfg_layer_min (cfg_layer_min),
    .cfg_chi2_cut  (cfg_chi2_cut),
    .cfg_sector    (2'd2),
    .sts_ready     (sts_ready[2]),
    .sts_idle      (sts_idle[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  cleat_tile u_tile3 (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .hit_valid     (hit_valid[3]),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_room      (hit_room[3]),
    .trk_valid     (tile_trk_valid[3]),
    .trk_ready     (tile_trk_ready[3]),
    .trk_data      (tile_trk_data[3]),
    .trk_last      (tile_trk_last[3]),
    .cst_req       (cst_req[3]),
    .cst_addr      (cst_addr[3]),
    .cst_valid     (cst_valid[3]),
    .cst_data      (cst_data[3]),
    .cfg_layer_min (cfg_layer_min),
    .cfg_chi2_cut  (cfg_chi2_cut),
    .cfg_sector    (2'd3),
    .sts_ready     (sts_ready[3]),
    .sts_idle      (sts_idle[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  // The top's own chains are stitched in the flow after synthesis.
  assign scan_out[SCAN_CHAINS-1:NTILES*TILE_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Feeder, constant stores and merger
  // ---------------------------------------------------------------------------

  cluster_feeder u_feeder (
    .clk       (clk),
    .rst_n     (unit_rst_n[FEEDER_RESET]),
    .scan_en   (scan_en),
    .clu_valid (clu_valid),
    .clu_ready (clu_ready),
    .clu_data  (clu_data),
    .clu_last  (clu_last),
    .hit_valid (hit_valid),
    .hit_data  (hit_data),
    .hit_last  (hit_last),
    .hit_room  (hit_room)
  );

  constant_store u_cstore0 (
    .clk       (clk),
    .rst_n     (unit_rst_n[CSTORE_RESET + 0]),
    .scan_en   (scan_en),
    .cst_req   (cst_req[0]),
    .cst_addr  (cst_addr[0]),
    .cst_valid (cst_valid[0]),
    .cst_data  (cst_data[0]),
    .ld_req    (ld_req[0]),
    .ld_write  (ld_write),
    .ld_word   (ld_word),
    .ld_sram   (ld_sram),
    .ld_half   (ld_half),
    .ld_wdata  (ld_wdata),
    .ld_ack    (ld_ack[0]),
    .ld_rdata  (ld_rdata[0])
  );

  constant_store u_cstore1 (
    .clk       (clk),
    .rst_n     (unit_rst_n[CSTORE_RESET + 1]),
    .scan_en   (scan_en),
    .cst_req   (cst_req[1]),
    .cst_addr  (cst_addr[1]),
    .cst_valid (cst_valid[1]),
    .cst_data  (cst_data[1]),
    .ld_req    (ld_req[1]),
    .ld_write  (ld_write),
    .ld_word   (ld_word),
    .ld_sram   (ld_sram),
    .ld_half   (ld_half),
    .ld_wdata  (ld_wdata),
    .ld_ack    (ld_ack[1]),
    .ld_rdata  (ld_rdata[1])
  );

  constant_store u_cstore2 (
    .clk       (clk),
    .rst_n     (unit_rst_n[CSTORE_RESET + 2]),
    .scan_en   (scan_en),
    .cst_req   (cst_req[2]),
    .cst_addr  (cst_addr[2]),
    .cst_valid (cst_valid[2]),
    .cst_data  (cst_data[2]),
    .ld_req    (ld_req[2]),
    .ld_write  (ld_write),
    .ld_word   (ld_word),
    .ld_sram   (ld_sram),
    .ld_half   (ld_half),
    .ld_wdata  (ld_wdata),
    .ld_ack    (ld_ack[2]),
    .ld_rdata  (ld_rdata[2])
  );

  constant_store u_cstore3 (
    .clk       (clk),
    .rst_n     (unit_rst_n[CSTORE_RESET + 3]),
    .scan_en   (scan_en),
    .cst_req   (cst_req[3]),
    .cst_addr  (cst_addr[3]),
    .cst_valid (cst_valid[3]),
    .cst_data  (cst_data[3]),
    .ld_req    (ld_req[3]),
    .ld_write  (ld_write),
    .ld_word   (ld_word),
    .ld_sram   (ld_sram),
    .ld_half   (ld_half),
    .ld_wdata  (ld_wdata),
    .ld_ack    (ld_ack[3]),
    .ld_rdata  (ld_rdata[3])
  );

  logic        evt_done;
  logic [63:0] evt_counts;
  logic        trk_done;

  track_merge u_merge (
    .clk        (clk),
    .rst_n      (unit_rst_n[MERGE_RESET]),
    .scan_en    (scan_en),
    .tile_valid (tile_trk_valid),
    .tile_ready (tile_trk_ready),
    .tile_data  (tile_trk_data),
    .tile_last  (tile_trk_last),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_data   (trk_data),
    .trk_last   (trk_last),
    .evt_done   (evt_done),
    .evt_counts (evt_counts),
    .trk_done   (trk_done)
  );

  // ---------------------------------------------------------------------------
  // Bus, handshake and control
  // ---------------------------------------------------------------------------

  logic        compute_ready;
  logic        fabric_start;
  logic        fabric_write;
  logic [15:0] fabric_addr;
  logic [31:0] fabric_wdata;
  logic        fabric_done;
  logic        fabric_error;
  logic [31:0] fabric_rdata;

  logic        creq_valid;
  logic        creq_write;
  logic [15:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        cresp_valid;
  logic [31:0] cresp_rdata;
  logic        regs_resp_valid;
  logic [31:0] regs_resp_rdata;
  logic        loader_resp_valid;
  logic [31:0] loader_resp_rdata;

  ahb_slave u_ahb (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .compute_ready (compute_ready),
    .fabric_start  (fabric_start),
    .fabric_write  (fabric_write),
    .fabric_addr   (fabric_addr),
    .fabric_wdata  (fabric_wdata),
    .fabric_done   (fabric_done),
    .fabric_error  (fabric_error),
    .fabric_rdata  (fabric_rdata)
  );

  cdc_request u_cdc (
    .scan_en       (scan_en),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .fabric_start  (fabric_start),
    .fabric_write  (fabric_write),
    .fabric_addr   (fabric_addr),
    .fabric_wdata  (fabric_wdata),
    .fabric_done   (fabric_done),
    .fabric_error  (fabric_error),
    .fabric_rdata  (fabric_rdata),
    .compute_ready (compute_ready),
    .clk           (clk),
    .rst_n         (unit_rst_n[CDC_RESET]),
    .creq_valid    (creq_valid),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .cresp_valid   (cresp_valid),
    .cresp_rdata   (cresp_rdata)
  );

  control_regs u_regs (
    .clk           (clk),
    .rst_n         (unit_rst_n[REGS_RESET]),
    .scan_en       (scan_en),
    .creq_valid    (creq_valid),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .cresp_valid   (regs_resp_valid),
    .cresp_rdata   (regs_resp_rdata),
    .evt_done      (evt_done),
    .evt_counts    (evt_counts),
    .trk_done      (trk_done),
    .sts_ready     (sts_ready),
    .sts_idle      (sts_idle),
    .cfg_layer_min (cfg_layer_min),
    .cfg_chi2_cut  (cfg_chi2_cut)
  );

  constant_loader u_loader (
    .clk         (clk),
    .rst_n       (unit_rst_n[LOADER_RESET]),
    .scan_en     (scan_en),
    .creq_valid  (creq_valid),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .cresp_valid (loader_resp_valid),
    .cresp_rdata (loader_resp_rdata),
    .ld_req      (ld_req),
    .ld_write    (ld_write),
    .ld_word     (ld_word),
    .ld_sram     (ld_sram),
    .ld_half     (ld_half),
    .ld_wdata    (ld_wdata),
    .ld_ack      (ld_ack),
    .ld_rdata    (ld_rdata)
  );

  // Each unit answers only its own addresses, one access at a time.
  assign cresp_valid = regs_resp_valid | loader_resp_valid;
  assign cresp_rdata = loader_resp_valid ? loader_resp_rdata : regs_resp_rdata;

endmodule
