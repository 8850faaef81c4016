// =============================================================================
// tile_hit_input.sv: hit link skid buffer and event framing
// =============================================================================

module tile_hit_input
  import cleat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // hit link
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,
  input  logic        hit_last,

  input  logic [3:0]  cfg_layer_min,

  // beats to the fill pipeline
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        beat_last,
  output logic [31:0] beat_data,

  output logic        input_idle
);

  // ---------------------------------------------------------------------------
  // Event framing
  // ---------------------------------------------------------------------------

  logic        link_take;
  logic        hit_kept;
  logic        push;
  logic [32:0] push_entry;
  logic [7:0]  hit_count;
  logic [15:0] dropped;

  assign link_take = hit_valid & hit_ready;
  assign hit_kept  = hit_count != 8'(BUF_EVENT);
  assign push      = link_take & (hit_last | hit_kept);

  // An end beat carries no hit, so its data field takes the event's drop
  // count and the layer minimum sampled as the beat is taken.
  assign push_entry = hit_last ? {1'b1, dropped, 12'd0, cfg_layer_min}
                               : {1'b0, hit_data};

  // hit and drop counters
  logic count_clk;
  logic dropped_clk;
  logic dropped_en;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else if (hit_last) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + 8'd1;
    end
  end

  assign dropped_en = link_take & (hit_last | (!hit_kept & (dropped != 16'hFFFF)));

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_en),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (hit_last) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic        skid_valid;
  logic [32:0] skid_entry;
  logic [32:0] main_entry;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        main_clk;
  logic        skid_clk;

  assign main_free = !beat_valid | beat_ready;
  assign main_load = main_free & (skid_valid | push);
  assign skid_load = push & !main_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        beat_valid <= skid_valid | push;
      end
      skid_valid <= skid_load | (skid_valid & !main_free);
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_entry <= '0;
    end else if (skid_valid) begin
      main_entry <= skid_entry;
    end else begin
      main_entry <= push_entry;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_entry <= '0;
    end else begin
      skid_entry <= push_entry;
    end
  end

  assign hit_ready  = !skid_valid;
  assign beat_last  = main_entry[32];
  assign beat_data  = main_entry[31:0];
  assign input_idle = !beat_valid & (hit_count == 8'd0);

endmodule
