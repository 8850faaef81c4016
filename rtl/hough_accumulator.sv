// =============================================================================
// hough_accumulator.sv: layer bits of every row and bin
// =============================================================================

module hough_accumulator
  import cleat_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [NROWS-1:0][NBINS-1:0]             mask,
  input  logic [NLAYERS-1:0]                      layer_onehot,
  input  logic                                    clear,

  output logic [NROWS-1:0][NBINS-1:0][NLAYERS-1:0] acc
);

  // Every bit is set on its own and cleared with all others at the end of an
  // event, so no bank here has a common load enable.
  for (genvar r = 0; r < NROWS; r++) begin : g_row
    for (genvar k = 0; k < NBINS; k++) begin : g_bin
      for (genvar l = 0; l < NLAYERS; l++) begin : g_layer
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            acc[r][k][l] <= 1'b0;
          end else if (clear) begin
            acc[r][k][l] <= 1'b0;
          end else if (mask[r][k] & layer_onehot[l]) begin
            acc[r][k][l] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
