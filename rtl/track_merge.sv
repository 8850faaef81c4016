// =============================================================================
// track_merge.sv: event-ordered merge of the tile track streams
// =============================================================================

module track_merge
  import cleat_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // tile streams
  input  logic [3:0]      tile_valid,
  output logic [3:0]      tile_ready,
  input  logic [3:0][63:0] tile_data,
  input  logic [3:0]      tile_last,

  // output stream
  output logic            trk_valid,
  input  logic            trk_ready,
  output logic [63:0]     trk_data,
  output logic            trk_last,

  // status events
  output logic            evt_done,
  output logic [63:0]     evt_counts,
  output logic            trk_done
);

  // ---------------------------------------------------------------------------
  // Input buffer, two beats
  // ---------------------------------------------------------------------------

  logic [1:0]       in_tile;
  logic             in_fire;
  logic [64:0]      in_beat;
  logic [64:0]      entry_q [2];
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [1:0]       in_tile_next;
  logic             pop_one;
  logic             pop_two;
  logic [64:0]      head;
  logic [64:0]      second;

  assign in_fire = tile_valid[in_tile] & tile_ready[in_tile];
  assign in_beat = {tile_last[in_tile], tile_data[in_tile]};
  assign head    = entry_q[read_ptr];
  assign second  = entry_q[~read_ptr];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_reg;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_fire & (write_ptr == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_reg <= 65'd0;
      end else begin
        entry_reg <= in_beat;
      end
    end

    assign entry_q[i] = entry_reg;
  end

  assign count_next   = count + 2'(in_fire) - 2'(pop_one) - {pop_two, 1'b0};
  assign in_tile_next = in_tile + 2'(in_fire & in_beat[64]);

  // A tile's ready is registered, so it is given only while a beat arriving
  // in the next cycle finds a free entry. It drops right after the tile's
  // trailer so that the next event of that tile waits its turn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tile    <= 2'd0;
      write_ptr  <= 1'b0;
      read_ptr   <= 1'b0;
      count      <= 2'd0;
      tile_ready <= 4'd0;
    end else begin
      in_tile    <= in_tile_next;
      write_ptr  <= write_ptr ^ in_fire;
      // a taken trailer pops both entries and leaves the pointer in place
      read_ptr   <= read_ptr ^ pop_one;
      count      <= count_next;
      for (int t = 0; t < 4; t++) begin
        tile_ready[t] <= (in_tile_next == 2'(t)) & (count_next <= 2'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PAIR,
    SECOND,
    TRAILER0,
    TRAILER1
  } merge_state_t;

  merge_state_t state;
  logic [1:0]   tile_count;
  logic         trailer_held;
  logic [11:0]  event_number;
  logic         up_valid;
  logic         up_ready;
  logic         up_fire;
  logic [65:0]  up_beat;
  logic         take_trailer;
  logic         move;

  // A tile 0 trailer waits while the previous event trailer is still on the
  // port, because the sums feed evt_counts until that trailer has left.
  assign take_trailer = (state == PAIR) & (count == 2'd2) & second[64] & ((tile_count != 2'd0) | ~trailer_held);

  // sums of the tile trailers
  logic [15:0] sum_tracks;
  logic [15:0] sum_dropped;
  logic [15:0] sum_overflow;
  logic [7:0]  sum_unfitted;
  logic [7:0]  sum_rejected;
  logic [16:0] add_tracks;
  logic [16:0] add_dropped;
  logic [16:0] add_overflow;
  logic [8:0]  add_unfitted;
  logic [8:0]  add_rejected;
  logic        sum_clk;
  logic        first_tile;

  assign first_tile   = tile_count == 2'd0;
  assign add_tracks   = (first_tile ? 17'd0 : {1'b0, sum_tracks})   + head[TRL_TRACKS_LSB +: 16];
  assign add_dropped  = (first_tile ? 17'd0 : {1'b0, sum_dropped})  + head[TRL_DROPPED_LSB +: 16];
  assign add_overflow = (first_tile ? 17'd0 : {1'b0, sum_overflow}) + head[TRL_OVERFLOW_LSB +: 16];
  assign add_unfitted = (first_tile ? 9'd0 : {1'b0, sum_unfitted})  + head[TRL_UNFITTED_LSB +: 8];
  assign add_rejected = (first_tile ? 9'd0 : {1'b0, sum_rejected})  + head[TRL_REJECTED_LSB +: 8];

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (take_trailer),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_tracks   <= 16'd0;
      sum_dropped  <= 16'd0;
      sum_overflow <= 16'd0;
      sum_unfitted <= 8'd0;
      sum_rejected <= 8'd0;
    end else begin
      sum_tracks   <= add_tracks[15:0];
      sum_dropped  <= add_dropped[16]  ? 16'hFFFF : add_dropped[15:0];
      sum_overflow <= add_overflow[16] ? 16'hFFFF : add_overflow[15:0];
      sum_unfitted <= add_unfitted[8]  ? 8'hFF    : add_unfitted[7:0];
      sum_rejected <= add_rejected[8]  ? 8'hFF    : add_rejected[7:0];
    end
  end

  assign evt_counts = {sum_rejected, sum_unfitted, sum_overflow, sum_dropped, sum_tracks};

  // beat to the output stage, with {track end, last} above the data
  always_comb begin
    up_valid = 1'b0;
    up_beat  = {2'b00, head[63:0]};
    case (state)
      PAIR: begin
        up_valid = (count == 2'd2) & ~second[64];
      end
      SECOND: begin
        up_valid = count != 2'd0;
        up_beat  = {2'b10, head[63:0]};
      end
      TRAILER0: begin
        up_valid = 1'b1;
        up_beat  = {2'b00, evt_counts};
      end
      default: begin
        up_valid = 1'b1;
        up_beat  = {2'b01, REC_TRAILER, 10'd0, event_number, 40'd0};
      end
    endcase
  end

  assign up_fire = up_valid & up_ready;
  assign pop_one = up_fire & ((state == PAIR) | (state == SECOND));
  assign pop_two = take_trailer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= PAIR;
      tile_count   <= 2'd0;
      trailer_held <= 1'b0;
      event_number <= 12'd0;
    end else begin
      case (state)
        PAIR: begin
          if (up_fire) begin
            state <= SECOND;
          end else if (take_trailer & (tile_count == 2'd3)) begin
            state <= TRAILER0;
          end
        end
        SECOND: begin
          if (up_fire) begin
            state <= PAIR;
          end
        end
        TRAILER0: begin
          if (up_fire) begin
            state <= TRAILER1;
          end
        end
        default: begin
          if (up_fire) begin
            state        <= PAIR;
            event_number <= event_number + 12'd1;
          end
        end
      endcase

      if (take_trailer) begin
        tile_count <= tile_count + 2'd1;
      end

      if (take_trailer & (tile_count == 2'd3)) begin
        trailer_held <= 1'b1;
      end else if (move & trk_last) begin
        trailer_held <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output skid buffer
  // ---------------------------------------------------------------------------

  logic        out_track;
  logic        skid_valid;
  logic [65:0] skid_beat;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  assign up_ready  = ~skid_valid;
  assign move      = trk_valid & trk_ready;
  assign out_load  = (skid_valid | up_fire) & (~trk_valid | trk_ready);
  assign skid_load = up_fire & trk_valid & ~trk_ready;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_track <= 1'b0;
      trk_last  <= 1'b0;
      trk_data  <= 64'd0;
    end else begin
      {out_track, trk_last, trk_data} <= skid_valid ? skid_beat : up_beat;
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
      skid_beat <= 66'd0;
    end else begin
      skid_beat <= up_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid  <= 1'b0;
      skid_valid <= 1'b0;
      evt_done   <= 1'b0;
      trk_done   <= 1'b0;
    end else begin
      if (~trk_valid | trk_ready) begin
        trk_valid <= skid_valid | up_fire;
      end
      if (skid_valid) begin
        skid_valid <= ~trk_ready;
      end else begin
        skid_valid <= skid_load;
      end
      evt_done <= move & trk_last;
      trk_done <= move & out_track;
    end
  end

endmodule
