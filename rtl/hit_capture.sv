// =============================================================================
// hit_capture.sv: road coordinates from replay, fit bank
// =============================================================================

module hit_capture
  import cleat_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // roads from road_finder
  input  logic                                        roads_valid,
  output logic                                        roads_take,
  input  logic [NROADS-1:0]                           road_valid,
  input  logic [NROADS-1:0][2:0]                      road_row,
  input  logic [NROADS-1:0][4:0]                      road_bin,
  input  logic [7:0]                                  road_overflow,
  input  logic [15:0]                                 road_dropped,

  // replay
  output logic                                        replay_start,
  input  logic                                        replay_valid,
  input  logic                                        replay_end,
  input  logic [NROWS-1:0][NBINS-1:0]                 replay_mask,
  input  logic [2:0]                                  replay_layer,
  input  logic [1:0]                                  replay_eta,
  input  logic [COORD_W-1:0]                          replay_az,

  // fit bank to fit_sequencer
  output logic                                        bank_valid,
  input  logic                                        bank_done,
  output logic [EVENT_W-1:0]                          bank_event,
  output logic [NROADS-1:0]                           bank_road_valid,
  output logic [NROADS-1:0][NLAYERS-1:0]              bank_present,
  output logic [NROADS-1:0][1:0]                      bank_eta,
  output logic [NROADS-1:0][NLAYERS-1:0][COORD_W-1:0] bank_coord,
  output logic [15:0]                                 bank_dropped,
  output logic [7:0]                                  bank_overflow,

  output logic                                        capture_idle
);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // The capture bank takes event N from replay while the fit bank holds
  // event N-1. A complete capture bank is copied across once the fit bank
  // is released.
  logic capturing;
  logic complete;
  logic copy;

  assign replay_start = roads_valid & !capturing & !complete;
  assign roads_take   = replay_start;
  assign copy         = complete & !bank_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing  <= 1'b0;
      complete   <= 1'b0;
      bank_valid <= 1'b0;
    end else begin
      if (replay_start) begin
        capturing <= 1'b1;
      end else if (replay_end) begin
        capturing <= 1'b0;
      end

      if (capturing & replay_end) begin
        complete <= 1'b1;
      end else if (copy) begin
        complete <= 1'b0;
      end

      if (copy) begin
        bank_valid <= 1'b1;
      end else if (bank_done) begin
        bank_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Capture bank: event data
  // ---------------------------------------------------------------------------

  logic [EVENT_W-1:0]       event_count;
  logic [EVENT_W-1:0]       cap_event;
  logic [NROADS-1:0]        cap_road_valid;
  logic [NROADS-1:0][2:0]   cap_row;
  logic [NROADS-1:0][4:0]   cap_bin;
  logic [15:0]              cap_dropped;
  logic [7:0]               cap_overflow;
  logic                     start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (replay_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count    <= '0;
      cap_event      <= '0;
      cap_road_valid <= '0;
      cap_row        <= '0;
      cap_bin        <= '0;
      cap_dropped    <= '0;
      cap_overflow   <= '0;
    end else begin
      event_count    <= event_count + 1'b1;
      cap_event      <= event_count;
      cap_road_valid <= road_valid;
      cap_row        <= road_row;
      cap_bin        <= road_bin;
      cap_dropped    <= road_dropped;
      cap_overflow   <= road_overflow;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture bank: coordinates
  // ---------------------------------------------------------------------------

  logic [NLAYERS-1:0]                          hit_layer;
  logic [NLAYERS-1:0]                          below_layer;
  logic [COORD_W-1:0]                          coord_in;
  logic [NROADS-1:0][NLAYERS-1:0]              cap_present;
  logic [NROADS-1:0][1:0]                      cap_eta;
  logic [NROADS-1:0][NLAYERS-1:0][COORD_W-1:0] cap_coord;

  assign hit_layer   = NLAYERS'(1) << replay_layer;
  assign below_layer = hit_layer - NLAYERS'(1);

  // Starting an event loads zeros through the same gates, so a missing layer
  // reads 0 without a clear of its own.
  assign coord_in = replay_start ? '0 : replay_az;

  for (genvar i = 0; i < NROADS; i++) begin : g_road
    logic [31:0]        row_mask;
    logic               road_hit;
    logic [NLAYERS-1:0] take;
    logic               lowest;
    logic               eta_clk;
    logic [1:0]         eta;

    assign row_mask = 32'(replay_mask[cap_row[i]]);
    assign road_hit = capturing & replay_valid & cap_road_valid[i] & row_mask[cap_bin[i]];
    assign take     = hit_layer & ~cap_present[i] & {NLAYERS{road_hit}};
    assign lowest   = !(|(cap_present[i] & below_layer));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cap_present[i] <= '0;
      end else if (replay_start) begin
        cap_present[i] <= '0;
      end else begin
        cap_present[i] <= cap_present[i] | take;
      end
    end

    clock_gate u_eta_gate (
      .clk         (clk),
      .enable      (replay_start | (|take & lowest)),
      .test_enable (scan_en),
      .gated_clk   (eta_clk)
    );

    always_ff @(posedge eta_clk or negedge rst_n) begin
      if (!rst_n) begin
        eta <= '0;
      end else if (replay_start) begin
        eta <= '0;
      end else begin
        eta <= replay_eta;
      end
    end

    assign cap_eta[i] = eta;

    for (genvar l = 0; l < NLAYERS; l++) begin : g_layer
      logic               coord_clk;
      logic [COORD_W-1:0] coord;

      clock_gate u_coord_gate (
        .clk         (clk),
        .enable      (replay_start | take[l]),
        .test_enable (scan_en),
        .gated_clk   (coord_clk)
      );

      always_ff @(posedge coord_clk or negedge rst_n) begin
        if (!rst_n) begin
          coord <= '0;
        end else begin
          coord <= coord_in;
        end
      end

      assign cap_coord[i][l] = coord;
    end
  end

  // ---------------------------------------------------------------------------
  // Fit bank
  // ---------------------------------------------------------------------------

  logic bank_clk;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_event      <= '0;
      bank_road_valid <= '0;
      bank_present    <= '0;
      bank_eta        <= '0;
      bank_coord      <= '0;
      bank_dropped    <= '0;
      bank_overflow   <= '0;
    end else begin
      bank_event      <= cap_event;
      bank_road_valid <= cap_road_valid;
      bank_present    <= cap_present;
      bank_eta        <= cap_eta;
      bank_coord      <= cap_coord;
      bank_dropped    <= cap_dropped;
      bank_overflow   <= cap_overflow;
    end
  end

  assign capture_idle = !capturing & !complete & !bank_valid;

endmodule
