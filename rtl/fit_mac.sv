// =============================================================================
// fit_mac.sv: fit multiply-accumulate unit, one row
// =============================================================================

module fit_mac
  import cleat_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // operands of the word in the cst_data register
  input  logic signed [CONST_W-1:0] constant,      // column constant, or the offset
  input  logic [COORD_W-1:0]       coordinate,

  // controls from fit_sequencer
  input  logic                     product_load,  // a column word stands in cst_data
  input  logic                     accumulate,    // add the product register into acc
  input  logic                     offset_load,   // first accumulate of a road-pass

  output logic signed [ACC_W-1:0]  acc
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // One row per coordinate bit. The sign bit of each row is inverted and the
  // sum of the removed weights is added once as a constant row, so the rows
  // need no sign extension and the tree works modulo 2^ACC_W.
  localparam int ROWS = COORD_W + 1;
  localparam logic [ACC_W-1:0] SIGN_CORRECTION =
    ACC_W'(-(64'sd1 << (CONST_W - 1)) * ((64'sd1 << COORD_W) - 1));

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int tree_depth(int rows);
    int count;
    int depth;
    count = rows;
    depth = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      depth++;
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth(ROWS);

  logic [ACC_W-1:0] tree [DEPTH+1][ROWS];

  for (genvar bit_index = 0; bit_index < COORD_W; bit_index++) begin : g_row
    logic [CONST_W-1:0] row;

    assign row = constant & {CONST_W{coordinate[bit_index]}};
    assign tree[0][bit_index] = ACC_W'({~row[CONST_W-1], row[CONST_W-2:0]}) << bit_index;
  end

  assign tree[0][COORD_W] = SIGN_CORRECTION;

  // ---------------------------------------------------------------------------
  // Carry-save tree
  // ---------------------------------------------------------------------------

  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [ACC_W-1:0] a;
      logic [ACC_W-1:0] b;
      logic [ACC_W-1:0] c;
      logic [ACC_W-1:0] majority;

      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign tree[level+1][2*group]   = a ^ b ^ c;
      assign tree[level+1][2*group+1] = {majority[ACC_W-2:0], 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
    end
  end

  // ---------------------------------------------------------------------------
  // Product register
  // ---------------------------------------------------------------------------

  logic             product_clk;
  logic [ACC_W-1:0] product_sum;
  logic [ACC_W-1:0] product_carry;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum   <= '0;
      product_carry <= '0;
    end else begin
      product_sum   <= tree[DEPTH][0];
      product_carry <= tree[DEPTH][1];
    end
  end

  // ---------------------------------------------------------------------------
  // Offset-load select and 3:2 compressor
  // ---------------------------------------------------------------------------

  logic [ACC_W-1:0] start;
  logic [ACC_W-1:0] compress_sum;
  logic [ACC_W-1:0] compress_carry;
  logic [ACC_W-1:0] majority;

  assign start = offset_load ? ACC_W'(constant) << CONST_FRAC : acc;
  assign majority = (start & product_sum) | (start & product_carry) | (product_sum & product_carry);
  assign compress_sum   = start ^ product_sum ^ product_carry;
  assign compress_carry = {majority[ACC_W-2:0], 1'b0};

  // ---------------------------------------------------------------------------
  // Kogge-Stone adder
  // ---------------------------------------------------------------------------

  localparam int PREFIX_LEVELS = $clog2(ACC_W);

  logic [ACC_W-1:0] generate_level  [PREFIX_LEVELS+1];
  logic [ACC_W-1:0] propagate_level [PREFIX_LEVELS+1];
  logic [ACC_W-1:0] half_sum;
  logic [ACC_W-1:0] total;

  assign half_sum = compress_sum ^ compress_carry;
  assign generate_level[0]  = compress_sum & compress_carry;
  assign propagate_level[0] = half_sum;

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < ACC_W; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign generate_level[level+1][bit_index] =
          generate_level[level][bit_index] |
          (propagate_level[level][bit_index] & generate_level[level][bit_index-SPAN]);
        assign propagate_level[level+1][bit_index] =
          propagate_level[level][bit_index] & propagate_level[level][bit_index-SPAN];
      end else begin : g_keep
        assign generate_level[level+1][bit_index]  = generate_level[level][bit_index];
        assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
      end
    end
  end

  assign total = half_sum ^ {generate_level[PREFIX_LEVELS][ACC_W-2:0], 1'b0};

  // ---------------------------------------------------------------------------
  // Accumulator register
  // ---------------------------------------------------------------------------

  logic acc_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= total;
    end
  end

endmodule
