// =============================================================================
// tile_hit_input.sv: hit link FIFO and event framing
// =============================================================================

module tile_hit_input
  import cleat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // hit link
  input  logic [1:0]  hit_valid,
  input  logic [63:0] hit_data,
  input  logic        hit_last,
  output logic        hit_room,

  input  logic [3:0]  cfg_layer_min,

  // beats to the fill pipeline
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        beat_last,
  output logic [31:0] beat_data,

  output logic        input_idle
);

  localparam int ENTRIES = TILE_FIFO_DEPTH;
  localparam int PTR_W   = $clog2(ENTRIES);
  localparam int CNT_W   = $clog2(ENTRIES + 1);

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------

  logic [1:0]  link_valid;
  logic [63:0] link_data;
  logic        link_last;
  logic        link_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 2'b00;
      link_last  <= 1'b0;
    end else begin
      link_valid <= hit_valid;
      link_last  <= hit_last;
    end
  end

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (|hit_valid),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= 64'd0;
    end else begin
      link_data <= hit_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Event framing
  // ---------------------------------------------------------------------------

  logic [7:0]  hit_count;
  logic [15:0] dropped;
  logic        keep0;
  logic        keep1;
  logic        drop0;
  logic        drop1;
  logic [1:0]  kept;
  logic [1:0]  lost;
  logic [16:0] dropped_sum;

  assign keep0 = link_valid[0] & (hit_count < 8'(BUF_EVENT));
  assign keep1 = link_valid[1] & ((hit_count + 8'(keep0)) < 8'(BUF_EVENT));
  assign drop0 = link_valid[0] & !keep0;
  assign drop1 = link_valid[1] & !keep1;
  assign kept  = 2'(keep0) + 2'(keep1);
  assign lost  = 2'(drop0) + 2'(drop1);

  assign dropped_sum = 17'(dropped) + 17'(lost);

  // hit and drop counters
  logic count_clk;
  logic dropped_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (link_last | (kept != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else if (link_last) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + 8'(kept);
    end
  end

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (link_last | ((lost != 2'd0) & (dropped != 16'hFFFF))),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (link_last) begin
      dropped <= '0;
    end else if (dropped_sum[16]) begin
      dropped <= 16'hFFFF;
    end else begin
      dropped <= dropped_sum[15:0];
    end
  end

  // An end beat carries no hit, so its entry takes the event's drop count
  // and the layer minimum sampled as the beat is written.
  logic [1:0]  writes;
  logic [32:0] first_word;
  logic [32:0] second_word;

  assign writes      = link_last ? 2'd1 : kept;
  assign first_word  = link_last ? {1'b1, dropped, 12'd0, cfg_layer_min}
                     : keep0     ? {1'b0, link_data[31:0]}
                     :             {1'b0, link_data[63:32]};
  assign second_word = {1'b0, link_data[63:32]};

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_ptr_one;
  logic [PTR_W-1:0] write_ptr_two;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] count;
  logic [CNT_W-1:0] next_count;
  logic [32:0]      storage [ENTRIES];
  logic             out_load;

  assign write_ptr_one = (write_ptr == PTR_W'(ENTRIES - 1)) ? '0 : write_ptr + 1'b1;
  assign write_ptr_two = (write_ptr_one == PTR_W'(ENTRIES - 1)) ? '0 : write_ptr_one + 1'b1;

  // The two words of a cycle go to neighbouring entries, whose parities
  // differ because ENTRIES is even, so the data select is made once for
  // the even and once for the odd entries.
  logic [1:0][32:0] parity_word;

  assign parity_word[0] = write_ptr[0] ? second_word : first_word;
  assign parity_word[1] = write_ptr[0] ? first_word : second_word;

  // storage, one gated bank per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        write_first;
    logic        write_second;
    logic        entry_clk;
    logic [32:0] entry_reg;

    assign write_first  = (writes != 2'd0) & (write_ptr == PTR_W'(i));
    assign write_second = writes[1] & (write_ptr_one == PTR_W'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_reg <= 33'd0;
      end else begin
        entry_reg <= parity_word[i % 2];
      end
    end

    assign storage[i] = entry_reg;
  end

  // pointers and fill count
  assign out_load   = (count != '0) & (!beat_valid | beat_ready);
  assign next_count = count + CNT_W'(writes) - CNT_W'(out_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      beat_valid <= 1'b0;
    end else begin
      case (writes)
        2'd0:    write_ptr <= write_ptr;
        2'd1:    write_ptr <= write_ptr_one;
        default: write_ptr <= write_ptr_two;
      endcase
      if (out_load) begin
        read_ptr <= (read_ptr == PTR_W'(ENTRIES - 1)) ? '0 : read_ptr + 1'b1;
      end
      count      <= next_count;
      beat_valid <= out_load | (beat_valid & !beat_ready);
    end
  end

  // A count reaches clu_ready through hit_room and the ready register, so
  // the source can still take a beat in the cycle of the count and in each
  // of the two after it. With the beats in the feeder's input and conversion
  // registers, five beats of two words can arrive that the count never saw.
  // An end beat inside them takes a beat's slot, but the end beat of the
  // fifth comes in the slot after it: 11 entries in all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_room <= 1'b0;
    end else begin
      hit_room <= (next_count <= CNT_W'(ENTRIES - HIT_LINK_RESERVE));
    end
  end

  // beat register, loaded straight from the storage read
  logic        beat_clk;
  logic [32:0] beat_word;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_word <= 33'd0;
    end else begin
      beat_word <= storage[read_ptr];
    end
  end

  assign beat_last  = beat_word[32];
  assign beat_data  = beat_word[31:0];
  assign input_idle = (link_valid == 2'b00) & !link_last & (count == '0) & !beat_valid &
                      (hit_count == 8'd0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every term is low while the reset holds the flops.
  link_end_empty: assert property (@(posedge clk) !(link_last && (link_valid != 2'b00)))
    else $error("hit link end beat carries hit words");

  fifo_no_overflow: assert property (@(posedge clk)
      count + CNT_W'(writes) <= CNT_W'(ENTRIES) + CNT_W'(out_load))
    else $error("tile hit FIFO written while full");

endmodule
