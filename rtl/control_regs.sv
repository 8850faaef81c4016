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
  localparam int COUNTERS = 6;
  localparam int EVENTS   = 0;
  localparam int TRACKS   = 1;
  localparam int DROPPED  = 2;
  localparam int OVERFLOW = 3;
  localparam int UNFITTED = 4;
  localparam int REJECTED = 5;

  // trailer capture
  logic        trailer_valid;
  logic        track_valid;
  logic [15:0] trailer_dropped;
  logic [15:0] trailer_overflow;
  logic [7:0]  trailer_unfitted;
  logic [7:0]  trailer_rejected;
  logic        trailer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_valid <= 1'b0;
      track_valid   <= 1'b0;
    end else begin
      trailer_valid <= evt_done;
      track_valid   <= trk_done;
    end
  end

  clock_gate u_trailer_gate (
    .clk         (clk),
    .enable      (evt_done),
    .test_enable (scan_en),
    .gated_clk   (trailer_clk)
  );

  // no reset, loaded before every use
  always_ff @(posedge trailer_clk) begin
    trailer_dropped  <= evt_counts[TRL_DROPPED_LSB +: 16];
    trailer_overflow <= evt_counts[TRL_OVERFLOW_LSB +: 16];
    trailer_unfitted <= evt_counts[TRL_UNFITTED_LSB +: 8];
    trailer_rejected <= evt_counts[TRL_REJECTED_LSB +: 8];
  end

  // two-cycle add
  logic [COUNTERS-1:0]       start;
  logic [COUNTERS-1:0]       commit;
  logic [COUNTERS-1:0][15:0] addend;
  logic [COUNTERS-1:0][31:0] total;

  assign start[EVENTS]   = trailer_valid;
  assign start[TRACKS]   = track_valid;
  assign start[DROPPED]  = trailer_valid;
  assign start[OVERFLOW] = trailer_valid;
  assign start[UNFITTED] = trailer_valid;
  assign start[REJECTED] = trailer_valid;

  assign addend[EVENTS]   = 16'd1;
  assign addend[TRACKS]   = 16'd1;
  assign addend[DROPPED]  = trailer_dropped;
  assign addend[OVERFLOW] = trailer_overflow;
  assign addend[UNFITTED] = 16'(trailer_unfitted);
  assign addend[REJECTED] = 16'(trailer_rejected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= '0;
    end else begin
      commit <= start;
    end
  end

  // The carry of the low half is registered one cycle before the commit, and
  // the whole counter is written at once, so a read never sees half an
  // update. A counter and its addend hold still between the two cycles
  // because trailers come at least 97 cycles apart and tracks at least two.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] low_sum;
    logic        carry;
    logic [31:0] count;
    logic        count_clk;

    assign low_sum = 17'(count[15:0]) + 17'(addend[i]);

    always_ff @(posedge clk) begin
      carry <= low_sum[16];
    end

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (commit[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= {count[31:16] + 16'(carry), low_sum[15:0]};
      end
    end

    assign total[i] = count;
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      10'd0:   read_value = {28'd0, cfg_layer_min};
      10'd1:   read_value = cfg_chi2_cut;
      10'd4:   read_value = total[EVENTS];
      10'd5:   read_value = total[TRACKS];
      10'd6:   read_value = total[DROPPED];
      10'd7:   read_value = total[OVERFLOW];
      10'd8:   read_value = total[UNFITTED];
      10'd9:   read_value = total[REJECTED];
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
