// =============================================================================
// reset_stage.sv: local compute reset register, scan bypass
// =============================================================================

// Kept as its own module so that synthesis cannot merge the copies beside the
// units into one register.
(* keep_hierarchy *)
module reset_stage (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;

  // Delays both assertion and release by one cycle, so like the synchronizer
  // stages it has no reset of its own.
  always_ff @(posedge clk) begin
    stage <= rst_n_in;
  end

  // test mode takes the pin directly
  assign rst_n_out = scan_mode ? rst_n_pin : stage;

endmodule
