// ============================================================================
// model_fp32_harness.sv
// Reference model adder exposed to a C++ test
// ============================================================================

module model_fp32_harness (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  assign sum = are_model_pkg::fp32_add(a, b);

endmodule
