// =============================================================================
// road_finder.sv: flagged bins and the first four roads
// =============================================================================

module road_finder
  import cleat_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // end-of-event beat taken from the link
  input  logic                                     end_take,
  input  logic [15:0]                              end_dropped,
  input  logic [3:0]                               end_layer_min,

  // end marker at the accumulator
  input  logic                                     snapshot,
  input  logic [NROWS-1:0][NBINS-1:0][NLAYERS-1:0] acc,

  output logic                                     busy,

  // roads to hit_capture
  output logic                                     roads_valid,
  input  logic                                     roads_take,
  output logic [NROADS-1:0]                        road_valid,
  output logic [NROADS-1:0][2:0]                   road_row,
  output logic [NROADS-1:0][4:0]                   road_bin,
  output logic [7:0]                               overflow,
  output logic [15:0]                              dropped
);

  // ---------------------------------------------------------------------------
  // Event settings
  // ---------------------------------------------------------------------------

  logic [3:0] layer_min;
  logic       meta_clk;

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (end_take),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped   <= '0;
      layer_min <= '0;
    end else begin
      dropped   <= end_dropped;
      layer_min <= end_layer_min;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic       finding;
  logic [1:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      finding     <= 1'b0;
      step        <= '0;
      roads_valid <= 1'b0;
    end else begin
      if (end_take) begin
        busy <= 1'b1;
      end else if (roads_take) begin
        busy <= 1'b0;
      end

      if (snapshot) begin
        finding <= 1'b1;
        step    <= '0;
      end else if (finding) begin
        finding <= step != 2'd3;
        step    <= step + 2'd1;
      end

      if (finding & (step == 2'd3)) begin
        roads_valid <= 1'b1;
      end else if (roads_take) begin
        roads_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bin flags
  // ---------------------------------------------------------------------------

  logic [NROWS-1:0][NBINS-1:0] flags;
  logic [NROWS-1:0][NBINS-1:0] flags_new;
  logic [NROWS-1:0][NBINS-1:0] pick;
  logic                        flags_clk;

  // layer count of one bin as a carry-save tree
  function automatic logic [3:0] layer_count(input logic [NLAYERS-1:0] layers);
    logic sum_a, carry_a, sum_b, carry_b, sum_c, carry_c, carry_d, sum_e, carry_e, carry_f;
    {carry_a, sum_a} = layers[0] + layers[1] + layers[2];
    {carry_b, sum_b} = layers[3] + layers[4] + layers[5];
    {carry_c, sum_c} = sum_a + sum_b + layers[6];
    carry_d          = sum_c & layers[7];
    {carry_e, sum_e} = carry_a + carry_b + carry_c;
    carry_f          = sum_e & carry_d;
    return {carry_e & carry_f, carry_e ^ carry_f, sum_e ^ carry_d, sum_c ^ layers[7]};
  endfunction

  always_comb begin
    for (int r = 0; r < NROWS; r++) begin
      for (int k = 0; k < NBINS; k++) begin
        flags_new[r][k] = layer_count(acc[r][k]) >= layer_min;
      end
    end
  end

  clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (snapshot | finding),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (snapshot) begin
      flags <= flags_new;
    end else begin
      flags <= flags & ~pick;
    end
  end

  // ---------------------------------------------------------------------------
  // First flagged bin
  // ---------------------------------------------------------------------------

  logic [NROWS-1:0] row_any;
  logic [NROWS-1:0] row_first;
  logic [NBINS-1:0] row_flags;
  logic [NBINS-1:0] bin_first;
  logic             found;
  logic [2:0]       pick_row;
  logic [4:0]       pick_bin;

  always_comb begin
    logic seen;

    for (int r = 0; r < NROWS; r++) begin
      row_any[r] = |flags[r];
    end

    seen = 1'b0;
    for (int r = 0; r < NROWS; r++) begin
      row_first[r] = row_any[r] & !seen;
      seen         = seen | row_any[r];
    end
    found = seen;

    row_flags = '0;
    pick_row  = '0;
    for (int r = 0; r < NROWS; r++) begin
      row_flags = row_flags | (flags[r] & {NBINS{row_first[r]}});
      pick_row  = pick_row | (3'(r) & {3{row_first[r]}});
    end

    seen     = 1'b0;
    pick_bin = '0;
    for (int k = 0; k < NBINS; k++) begin
      bin_first[k] = row_flags[k] & !seen;
      seen         = seen | row_flags[k];
      pick_bin     = pick_bin | (5'(k) & {5{bin_first[k]}});
    end

    for (int r = 0; r < NROWS; r++) begin
      pick[r] = bin_first & {NBINS{row_first[r]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Roads
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < NROADS; i++) begin : g_road
    logic       road_clk;
    logic       valid;
    logic [2:0] row;
    logic [4:0] bin;

    clock_gate u_road_gate (
      .clk         (clk),
      .enable      (finding & (step == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (road_clk)
    );

    always_ff @(posedge road_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        row   <= '0;
        bin   <= '0;
      end else begin
        valid <= found;
        row   <= pick_row;
        bin   <= pick_bin;
      end
    end

    assign road_valid[i] = valid;
    assign road_row[i]   = row;
    assign road_bin[i]   = bin;
  end

  // ---------------------------------------------------------------------------
  // Overflow count
  // ---------------------------------------------------------------------------

  // Row counts are taken from the full flag set in the first find step, and
  // their sum in the second, well before the roads are handed on.
  logic [NROWS-1:0][4:0] row_count;
  logic [7:0]            flag_total;
  logic                  count_clk;
  logic                  total_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (finding & (step == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
    end else begin
      for (int r = 0; r < NROWS; r++) begin
        logic [4:0] count;
        count = '0;
        for (int k = 0; k < NBINS; k++) begin
          count = count + 5'(flags[r][k]);
        end
        row_count[r] <= count;
      end
    end
  end

  always_comb begin
    flag_total = '0;
    for (int r = 0; r < NROWS; r++) begin
      flag_total = flag_total + 8'(row_count[r]);
    end
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (finding & (step == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= '0;
    end else if (flag_total > 8'(NROADS)) begin
      overflow <= flag_total - 8'(NROADS);
    end else begin
      overflow <= '0;
    end
  end

endmodule
