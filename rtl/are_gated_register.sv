// ============================================================================
// are_gated_register.sv
// Register group behind one clock gate
// ============================================================================

module are_gated_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic group_clock;

  are_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable || clear),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (clear) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
