// =============================================================================
// cleat_tile.sv: sector tile, Hough front end and fit
// =============================================================================

module cleat_tile
  import cleat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   hit_valid,
  input  logic [63:0]  hit_data,
  input  logic         hit_last,
  output logic         hit_room,

  output logic         trk_valid,
  input  logic         trk_ready,
  output logic [63:0]  trk_data,
  output logic         trk_last,

  output logic         cst_req,
  output logic [7:0]   cst_addr,
  input  logic         cst_valid,
  input  logic [127:0] cst_data,

  input  logic [3:0]   cfg_layer_min,
  input  logic [31:0]  cfg_chi2_cut,
  input  logic [1:0]   cfg_sector,

  output logic         sts_ready,
  output logic         sts_idle,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Reset and status
  // ---------------------------------------------------------------------------

  logic tile_rst_n;
  logic front_idle;
  logic fit_idle;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tile_rst_n)
  );

  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      sts_ready <= 1'b0;
      sts_idle  <= 1'b0;
    end else begin
      sts_ready <= 1'b1;
      sts_idle  <= front_idle & fit_idle;
    end
  end

  // chains are stitched in the flow
  assign scan_out = '0;

  // settings pin registers
  logic [3:0]  layer_min_q;
  logic [31:0] chi2_cut_q;

  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      layer_min_q <= 4'd7;
      chi2_cut_q  <= 32'hFFFF_FFFF;
    end else begin
      layer_min_q <= cfg_layer_min;
      chi2_cut_q  <= cfg_chi2_cut;
    end
  end

  // ---------------------------------------------------------------------------
  // Hit link and fill
  // ---------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_ready;
  logic        beat_last;
  logic [31:0] beat_data;
  logic        hit_take;
  logic        end_take;
  logic        input_idle;
  logic        buffer_ready;
  logic        finder_busy;

  tile_hit_input u_hit_input (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_room      (hit_room),
    .cfg_layer_min (layer_min_q),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .input_idle    (input_idle)
  );

  // An end beat also waits for the road finder, which holds one event's roads
  // until replay takes them.
  assign beat_ready = buffer_ready & (!beat_last | !finder_busy);
  assign hit_take   = beat_valid & beat_ready & !beat_last;
  assign end_take   = beat_valid & beat_ready & beat_last;

  logic                        fill_end;
  logic [NLAYERS-1:0]          fill_layer;
  logic [NROWS-1:0][NBINS-1:0] fill_mask;

  bin_range #(
    .TAG_W (1 + NLAYERS)
  ) u_fill_range (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .in_valid  (hit_take | end_take),
    .in_start  (beat_data[HIT_START_LSB +: START_W]),
    .in_step   (beat_data[HIT_STEP_LSB +: STEP_W]),
    .in_tag    ({end_take, NLAYERS'(hit_take) << beat_data[HIT_LAYER_LSB +: 3]}),
    .out_mask  (fill_mask),
    .out_tag   ({fill_end, fill_layer})
  );

  logic [NROWS-1:0][NBINS-1:0][NLAYERS-1:0] acc;

  hough_accumulator u_accumulator (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .mask         (fill_mask),
    .layer_onehot (fill_layer),
    .clear        (fill_end),
    .acc          (acc)
  );

  // ---------------------------------------------------------------------------
  // Roads
  // ---------------------------------------------------------------------------

  logic                   roads_valid;
  logic                   roads_take;
  logic [NROADS-1:0]      road_valid;
  logic [NROADS-1:0][2:0] road_row;
  logic [NROADS-1:0][4:0] road_bin;
  logic [7:0]             road_overflow;
  logic [15:0]            road_dropped;

  road_finder u_road_finder (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .end_take      (end_take),
    .end_dropped   (beat_data[31:16]),
    .end_layer_min (beat_data[3:0]),
    .snapshot      (fill_end),
    .acc           (acc),
    .busy          (finder_busy),
    .roads_valid   (roads_valid),
    .roads_take    (roads_take),
    .road_valid    (road_valid),
    .road_row      (road_row),
    .road_bin      (road_bin),
    .overflow      (road_overflow),
    .dropped       (road_dropped)
  );

  // ---------------------------------------------------------------------------
  // Cluster buffer and replay
  // ---------------------------------------------------------------------------

  logic        replay_start;
  logic        rd_valid;
  logic        rd_end;
  logic [31:0] rd_data;
  logic        buffer_idle;

  cluster_buffer u_cluster_buffer (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (hit_take),
    .wr_data      (beat_data),
    .wr_end       (end_take),
    .wr_ready     (buffer_ready),
    .replay_start (replay_start),
    .rd_valid     (rd_valid),
    .rd_end       (rd_end),
    .rd_data      (rd_data),
    .buffer_idle  (buffer_idle)
  );

  logic                        replay_end;
  logic                        replay_valid;
  logic [2:0]                  replay_layer;
  logic [1:0]                  replay_eta;
  logic [COORD_W-1:0]          replay_az;
  logic [NROWS-1:0][NBINS-1:0] replay_mask;

  bin_range #(
    .TAG_W (2 + 3 + 2 + COORD_W)
  ) u_replay_range (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rd_valid | rd_end),
    .in_start  (rd_data[HIT_START_LSB +: START_W]),
    .in_step   (rd_data[HIT_STEP_LSB +: STEP_W]),
    .in_tag    ({rd_end, rd_valid, rd_data[HIT_LAYER_LSB +: 3], rd_data[HIT_ETA_LSB +: 2],
                 rd_data[HIT_AZ_LSB +: COORD_W]}),
    .out_mask  (replay_mask),
    .out_tag   ({replay_end, replay_valid, replay_layer, replay_eta, replay_az})
  );

  // ---------------------------------------------------------------------------
  // Hit capture and fit bank
  // ---------------------------------------------------------------------------

  logic                                        bank_valid;
  logic                                        bank_done;
  logic [EVENT_W-1:0]                          bank_event;
  logic [NROADS-1:0]                           bank_road_valid;
  logic [NROADS-1:0][NLAYERS-1:0]              bank_present;
  logic [NROADS-1:0][1:0]                      bank_eta;
  logic [NROADS-1:0][NLAYERS-1:0][COORD_W-1:0] bank_coord;
  logic [15:0]                                 bank_dropped;
  logic [7:0]                                  bank_overflow;
  logic                                        capture_idle;

  hit_capture u_hit_capture (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .roads_valid     (roads_valid),
    .roads_take      (roads_take),
    .road_valid      (road_valid),
    .road_row        (road_row),
    .road_bin        (road_bin),
    .road_overflow   (road_overflow),
    .road_dropped    (road_dropped),
    .replay_start    (replay_start),
    .replay_valid    (replay_valid),
    .replay_end      (replay_end),
    .replay_mask     (replay_mask),
    .replay_layer    (replay_layer),
    .replay_eta      (replay_eta),
    .replay_az       (replay_az),
    .bank_valid      (bank_valid),
    .bank_done       (bank_done),
    .bank_event      (bank_event),
    .bank_road_valid (bank_road_valid),
    .bank_present    (bank_present),
    .bank_eta        (bank_eta),
    .bank_coord      (bank_coord),
    .bank_dropped    (bank_dropped),
    .bank_overflow   (bank_overflow),
    .capture_idle    (capture_idle)
  );

  assign front_idle = input_idle & !finder_busy & buffer_idle & capture_idle;

  // ---------------------------------------------------------------------------
  // Fit
  // ---------------------------------------------------------------------------

  logic [3:0][CONST_W-1:0] mac_constant;
  logic [COORD_W-1:0]      mac_coordinate;
  logic                    mac_product_load;
  logic                    mac_accumulate;
  logic                    mac_offset_load;
  logic [3:0][ACC_W-1:0]   mac_acc;
  logic                    result_low_load;
  logic                    result_high_load;
  logic [3:0]              road_pattern;
  logic [1:0]              road_index;
  logic [EVENT_W-1:0]      road_event;
  logic                    trailer_load;
  logic [EVENT_W-1:0]      trailer_event;
  logic [15:0]             trailer_dropped;
  logic [7:0]              trailer_overflow;
  logic [7:0]              trailer_unfitted;
  logic                    road_issue;
  logic                    room;
  logic                    trailer_ready;
  logic                    output_idle;

  fit_sequencer u_fit_sequencer (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .bank_valid       (bank_valid),
    .bank_done        (bank_done),
    .bank_event       (bank_event),
    .bank_road_valid  (bank_road_valid),
    .bank_present     (bank_present),
    .bank_eta         (bank_eta),
    .bank_coord       (bank_coord),
    .bank_dropped     (bank_dropped),
    .bank_overflow    (bank_overflow),
    .cst_req          (cst_req),
    .cst_addr         (cst_addr),
    .cst_valid        (cst_valid),
    .cst_data         (cst_data),
    .mac_constant     (mac_constant),
    .mac_coordinate   (mac_coordinate),
    .mac_product_load (mac_product_load),
    .mac_accumulate   (mac_accumulate),
    .mac_offset_load  (mac_offset_load),
    .result_low_load  (result_low_load),
    .result_high_load (result_high_load),
    .road_pattern     (road_pattern),
    .road_index       (road_index),
    .road_event       (road_event),
    .trailer_load     (trailer_load),
    .trailer_event    (trailer_event),
    .trailer_dropped  (trailer_dropped),
    .trailer_overflow (trailer_overflow),
    .trailer_unfitted (trailer_unfitted),
    .road_issue       (road_issue),
    .room             (room),
    .trailer_ready    (trailer_ready),
    .output_idle      (output_idle),
    .fit_idle         (fit_idle)
  );

  for (genvar m = 0; m < 4; m++) begin : g_mac
    fit_mac u_fit_mac (
      .clk          (clk),
      .rst_n        (tile_rst_n),
      .scan_en      (scan_en),
      .constant     (mac_constant[m]),
      .coordinate   (mac_coordinate),
      .product_load (mac_product_load),
      .accumulate   (mac_accumulate),
      .offset_load  (mac_offset_load),
      .acc          (mac_acc[m])
    );
  end

  fit_output u_fit_output (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .mac_acc          (mac_acc),
    .result_low_load  (result_low_load),
    .result_high_load (result_high_load),
    .road_pattern     (road_pattern),
    .road_index       (road_index),
    .road_event       (road_event),
    .trailer_load     (trailer_load),
    .trailer_event    (trailer_event),
    .trailer_dropped  (trailer_dropped),
    .trailer_overflow (trailer_overflow),
    .trailer_unfitted (trailer_unfitted),
    .road_issue       (road_issue),
    .room             (room),
    .trailer_ready    (trailer_ready),
    .output_idle      (output_idle),
    .cfg_chi2_cut     (chi2_cut_q),
    .cfg_sector       (cfg_sector),
    .trk_valid        (trk_valid),
    .trk_ready        (trk_ready),
    .trk_data         (trk_data),
    .trk_last         (trk_last)
  );

endmodule
