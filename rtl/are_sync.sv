// ============================================================================
// are_sync.sv
// Two-flop synchronizer
// ============================================================================

module are_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] metastable;

  always_ff @(posedge clk) begin
    if (reset) begin
      metastable <= '0;
      q          <= '0;
    end else begin
      metastable <= d;
      q          <= metastable;
    end
  end

endmodule
