// ============================================================================
// are_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module are_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic metastable_n;

  // The only asynchronous reset in the design. Assertion must reach the
  // domain without a clock, and release is retimed to clk.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      metastable_n <= 1'b0;
      reset_out_n  <= 1'b0;
    end else begin
      metastable_n <= 1'b1;
      reset_out_n  <= metastable_n;
    end
  end

endmodule
