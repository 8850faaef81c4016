// =============================================================================
// bin_range.sv: row masks of one hit, three stages
// =============================================================================

module bin_range
  import cleat_pkg::*;
#(
  parameter int TAG_W = 1
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic signed [START_W-1:0]    in_start,
  input  logic signed [STEP_W-1:0]     in_step,
  input  logic [TAG_W-1:0]             in_tag,

  output logic [NROWS-1:0][NBINS-1:0]  out_mask,
  output logic [TAG_W-1:0]             out_tag
);

  // ---------------------------------------------------------------------------
  // Valid and tag stages
  // ---------------------------------------------------------------------------

  // Tags load every cycle and are zero behind an empty slot, so a one-hot tag
  // can drive its consumer without a valid gate.
  logic             valid_1;
  logic             valid_2;
  logic [TAG_W-1:0] tag_1;
  logic [TAG_W-1:0] tag_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      tag_1     <= '0;
      tag_2     <= '0;
      out_tag   <= '0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      tag_1     <= in_valid ? in_tag : '0;
      tag_2     <= tag_1;
      out_tag   <= tag_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: odd step multiples
  // ---------------------------------------------------------------------------

  logic signed [START_W-1:0] start_1;
  logic signed [STEP_W-1:0]  step_1;
  logic signed [9:0]         step3_1;
  logic signed [9:0]         step5_1;
  logic signed [9:0]         step7_1;
  logic                      stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_1 <= '0;
      step_1  <= '0;
      step3_1 <= '0;
      step5_1 <= '0;
      step7_1 <= '0;
    end else begin
      start_1 <= in_start;
      step_1  <= in_step;
      step3_1 <= (10'(in_step) <<< 1) + 10'(in_step);
      step5_1 <= (10'(in_step) <<< 2) + 10'(in_step);
      step7_1 <= (10'(in_step) <<< 3) - 10'(in_step);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: boundaries in bins
  // ---------------------------------------------------------------------------

  // b(r) = start + r * step, each from one add of a shifted multiple
  logic signed [10:0] step_11;
  logic signed [10:0] start_11;
  logic signed [10:0] multiple [NROWS+1];
  logic signed [10:0] boundary [NROWS+1];

  assign step_11     = 11'(step_1);
  assign start_11    = 11'(start_1);
  assign multiple[0] = '0;
  assign multiple[1] = step_11;
  assign multiple[2] = step_11 <<< 1;
  assign multiple[3] = 11'(step3_1);
  assign multiple[4] = step_11 <<< 2;
  assign multiple[5] = 11'(step5_1);
  assign multiple[6] = 11'(step3_1) <<< 1;
  assign multiple[7] = 11'(step7_1);
  assign multiple[8] = step_11 <<< 3;

  // Any 9-bit start and 6-bit step keep b(r) within 11 bits and
  // b(r) >>> 2 within 8, so the floor is kept in 8 bits.
  logic signed [7:0] bin_2 [NROWS+1];
  logic              falling_2;
  logic              stage2_clk;

  for (genvar r = 0; r <= NROWS; r++) begin : g_boundary
    assign boundary[r] = start_11 + multiple[r];
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      falling_2 <= 1'b0;
      for (int r = 0; r <= NROWS; r++) begin
        bin_2[r] <= '0;
      end
    end else begin
      falling_2 <= step_1[STEP_W-1];
      for (int r = 0; r <= NROWS; r++) begin
        bin_2[r] <= 8'(boundary[r] >>> POS_FRAC);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: row masks
  // ---------------------------------------------------------------------------

  // The sign of the step orders the two boundaries of every row, so no
  // compare is needed to find lo and hi.
  logic signed [7:0]           row_lo [NROWS];
  logic signed [7:0]           row_hi [NROWS];
  logic [NROWS-1:0][NBINS-1:0] mask;
  logic                        stage3_clk;

  for (genvar r = 0; r < NROWS; r++) begin : g_row
    assign row_lo[r] = falling_2 ? bin_2[r+1] : bin_2[r];
    assign row_hi[r] = falling_2 ? bin_2[r] : bin_2[r+1];

    for (genvar k = 0; k < NBINS; k++) begin : g_bin
      localparam logic signed [7:0] BIN = 8'(k);

      assign mask[r][k] = (row_lo[r] <= BIN) & (row_hi[r] >= BIN);
    end
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_mask <= '0;
    end else begin
      out_mask <= mask;
    end
  end

endmodule
