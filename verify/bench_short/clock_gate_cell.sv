// =============================================================================
// clock_gate_cell.sv: kit clock gate cell for the Verilator bench
// =============================================================================

// The kit's model drives its inputs through the delayed copies of its specify
// block, which Verilator ignores, so the cell is modelled here.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
