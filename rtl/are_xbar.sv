// =============================================================================
// are_xbar.sv -- staging bank mux and operand crossbar
// =============================================================================

module are_xbar
  import are_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic [1:0][2:0]                 read_bank,
  input  logic [1:0][3:0]                 read_port,
  input  logic [1:0][2:0][DATA_BITS-1:0]  bank_data,

  output logic [3:0][DATA_BITS-1:0]       operand_data
);

  logic [1:0][DATA_BITS-1:0] group_data;
  logic [3:0][DATA_BITS-1:0] port_data;
  logic [3:0]                port_load;

  // Bank mux per group
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [2:0]                 banks;
    logic [2:0][DATA_BITS-1:0]  words;

    always_comb begin
      banks         = read_bank[g];
      words         = bank_data[g];
      group_data[g] = '0;
      for (int b = 0; b < 3; b++) begin
        group_data[g] = group_data[g] | ({DATA_BITS{banks[b]}} & words[b]);
      end
    end
  end

  // Crossbar to the requesting partition, registered in the read cycle
  for (genvar p = 0; p < 4; p++) begin : g_port
    assign port_load[p] = read_port[0][p] | read_port[1][p];
    assign port_data[p] = ({DATA_BITS{read_port[0][p]}} & group_data[0]) | ({DATA_BITS{read_port[1][p]}} & group_data[1]);

    are_gated_register #(
      .WIDTH (DATA_BITS)
    ) u_operand (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (1'b0),
      .enable  (port_load[p]),
      .d       (port_data[p]),
      .q       (operand_data[p])
    );
  end

endmodule
