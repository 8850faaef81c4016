// =============================================================================
// reset_sync.sv: reset synchronizer, both edges, scan bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized as well as release, so that the domain enters
  // reset on a clock edge and no SRAM access is cut inside its hold window.
  // The stages therefore have no reset of their own.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // test mode takes the pin directly
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
