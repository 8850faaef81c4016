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


  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic       access;
  logic [9:0] offset;
  logic       layer_write;
  logic       cut_write;

  assign access      = creq_valid && creq_addr[15:12] == 4'h1;
  assign offset      = creq_addr[11:2];
  assign layer_write = access && creq_write && offset == 10'd0;
  assign cut_write   = access && creq_write && offset == 10'd1;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  logic layer_clk;
  logic cut_clk;

  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (layer_write),
    .test_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_layer_min <= 4'd7;
    end else begin
      cfg_layer_min <= creq_wdata[3:0];
    end
  end

  clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (cut_write),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_chi2_cut <= 32'hFFFF_FFFF;
    end else begin
      cfg_chi2_cut <= creq_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  logic        event_clk;
  logic        track_clk;
  logic [31:0] events;
  logic [31:0] tracks;
  logic [31:0] dropped;
  logic [31:0] overflow;
  logic [31:0] unfitted;
  logic [31:0] rejected;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (evt_done),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      events   <= '0;
      dropped  <= '0;
      overflow <= '0;
      unfitted <= '0;
      rejected <= '0;
    end else begin
      events   <= events + 32'd1;
      dropped  <= dropped + 32'(evt_counts[TRL_DROPPED_LSB +: 16]);
      overflow <= overflow + 32'(evt_counts[TRL_OVERFLOW_LSB +: 16]);
      unfitted <= unfitted + 32'(evt_counts[TRL_UNFITTED_LSB +: 8]);
      rejected <= rejected + 32'(evt_counts[TRL_REJECTED_LSB +: 8]);
    end
  end

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (trk_done),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracks <= '0;
    end else begin
      tracks <= tracks + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      10'd0:   read_value = {28'd0, cfg_layer_min};
      10'd1:   read_value = cfg_chi2_cut;
      10'd4:   read_value = events;
      10'd5:   read_value = tracks;
      10'd6:   read_value = dropped;
      10'd7:   read_value = overflow;
      10'd8:   read_value = unfitted;
      10'd9:   read_value = rejected;
      10'd10:  read_value = {24'd0, sts_idle, sts_ready};
      default: read_value = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cresp_valid <= 1'b0;
      cresp_rdata <= 32'h0000_0000;
    end else begin
      cresp_valid <= access;
      cresp_rdata <= (access && !creq_write) ? read_value : 32'h0000_0000;
    end
  end

endmodule
