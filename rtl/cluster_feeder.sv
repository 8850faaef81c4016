// =============================================================================
// cluster_feeder.sv: cluster conversion and hit link to the tiles
// =============================================================================

module cluster_feeder
  import cleat_pkg::*;
#(
  parameter int AZ_BINS = NBINS
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // cluster stream
  input  logic            clu_valid,
  output logic            clu_ready,
  input  logic [63:0]     clu_data,
  input  logic            clu_last,

  // hit link, one bus to all tiles
  output logic [3:0][1:0] hit_valid,
  output logic [63:0]     hit_data,
  output logic            hit_last,
  input  logic [3:0]      hit_room
);

  // ---------------------------------------------------------------------------
  // Slope converter
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] hit_word(input logic [31:0] cluster);
    logic        [11:0] az;
    logic signed [12:0] slope;
    logic        [17:0] az_scaled;
    logic signed [19:0] slope_scaled;
    logic signed [9:0]  pos;
    logic signed [9:0]  step_wide;
    logic signed [9:0]  step;
    logic signed [9:0]  start;

    az           = cluster[CLU_AZ_LSB +: 12];
    slope        = cluster[CLU_SLOPE_LSB +: 13];
    az_scaled    = 18'(az) * 18'(AZ_BINS);
    slope_scaled = 20'(slope) * 20'(AZ_BINS);
    pos          = signed'(10'(az_scaled[17:10]));
    step_wide    = slope_scaled[19:10];

    if (step_wide < -10'sd32) begin
      step = -10'sd32;
    end else if (step_wide > 10'sd31) begin
      step = 10'sd31;
    end else begin
      step = step_wide;
    end

    start = pos - (step <<< 2);

    hit_word = {cluster[CLU_LAYER_LSB +: 3], cluster[CLU_ETA_LSB +: 2], az,
                start[START_W-1:0], step[STEP_W-1:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        accept;
  logic        in_valid;
  logic        in_end;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 64'd0;
      in_last <= 1'b0;
    end else begin
      in_data <= clu_data;
      in_last <= clu_last;
    end
  end

  // The cycle after a last beat carries the end-of-event markers, so no beat
  // is taken in it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_end   <= 1'b0;
    end else begin
      in_valid <= accept;
      in_end   <= in_valid & in_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Conversion register
  // ---------------------------------------------------------------------------

  logic [1:0]      in_used;
  logic [1:0][1:0] in_sector;
  logic [3:0][1:0] in_slot;
  logic [31:0]     conv_hit0;
  logic [31:0]     conv_hit1;
  logic            conv_clk;

  for (genvar h = 0; h < 2; h++) begin : g_slot
    assign in_used[h]   = in_data[32 * h + CLU_ETA_LSB +: 2] != ETA_EMPTY;
    assign in_sector[h] = in_data[32 * h + CLU_SECTOR_LSB +: 2];
  end

  for (genvar t = 0; t < 4; t++) begin : g_route
    assign in_slot[t][0] = in_valid & in_used[0] & (in_sector[0] == 2'(t));
    assign in_slot[t][1] = in_valid & in_used[1] & (in_sector[1] == 2'(t));
  end

  // The end beat follows the event's last words by a cycle and goes to
  // every tile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= '0;
      hit_last  <= 1'b0;
    end else begin
      hit_valid <= in_slot;
      hit_last  <= in_end;
    end
  end

  clock_gate u_conv_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (conv_clk)
  );

  always_ff @(posedge conv_clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_hit0 <= 32'd0;
      conv_hit1 <= 32'd0;
    end else begin
      conv_hit0 <= hit_word(in_data[31:0]);
      conv_hit1 <= hit_word(in_data[63:32]);
    end
  end

  assign hit_data = {conv_hit1, conv_hit0};

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  feeder_ready u_ready (
    .clk       (clk),
    .rst_n     (rst_n),
    .clu_valid (clu_valid),
    .clu_last  (clu_last),
    .hit_room  (hit_room),
    .accept    (accept),
    .clu_ready (clu_ready)
  );

endmodule
