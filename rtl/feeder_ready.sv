// =============================================================================
// feeder_ready.sv: cluster stream ready register
// =============================================================================

// Kept as its own module so that synthesis cannot pull clu_valid and clu_last
// back into the FIFO room sums, which lie across the die.
(* keep_hierarchy *)
module feeder_ready (
  input  logic clk,
  input  logic rst_n,
  input  logic clu_valid,
  input  logic clu_last,
  input  logic ready_if_taken,
  input  logic ready_if_idle,
  output logic accept,
  output logic clu_ready
);

  assign accept = clu_valid & clu_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_ready <= 1'b0;
    end else begin
      clu_ready <= accept ? (ready_if_taken & ~clu_last) : ready_if_idle;
    end
  end

endmodule
