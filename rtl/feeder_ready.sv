// =============================================================================
// feeder_ready.sv: cluster stream ready register
// =============================================================================

// Kept as its own module so that synthesis cannot pull clu_valid and clu_last
// into the AND of the tiles' room flags, which come from across the die.
(* keep_hierarchy *)
module feeder_ready (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clu_valid,
  input  logic       clu_last,
  input  logic [3:0] hit_room,
  output logic       accept,
  output logic       clu_ready
);

  logic room;

  assign accept = clu_valid & clu_ready;
  assign room   = &hit_room;

  // no beat in the slot after a last beat, which carries the end beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_ready <= 1'b0;
    end else begin
      clu_ready <= (accept & clu_last) ? 1'b0 : room;
    end
  end

endmodule
