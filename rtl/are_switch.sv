// =============================================================================
// are_switch.sv -- centre stream registers, turn routing and credits
// =============================================================================

module are_switch
  import are_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [3:0]                      stream_valid,
  input  logic [3:0][1:0]                 stream_op,
  input  logic [3:0][1:0]                 stream_target,
  input  logic [3:0]                      stream_class,
  input  logic [3:0][FLIT_BITS-1:0]       stream_flit,

  output logic [3:0]                      forward_valid,
  output logic [3:0][1:0]                 forward_op,
  output logic [3:0]                      forward_class,
  output logic [3:0][FLIT_BITS-1:0]       forward_flit,

  output logic [3:0]                      turn_valid,
  output logic [3:0][CONTEXT_BITS-1:0]    turn_context,
  output logic [3:0][3:0]                 turn_word,
  output logic [3:0][DATA_BITS-1:0]       turn_data,

  input  logic [3:0][1:0]                 forward_credit_out,
  output logic [3:0][1:0]                 forward_credit_in,
  input  logic [3:0]                      turn_credit_out,
  output logic [3:0][3:0]                 turn_credit_in,
  input  logic [3:0]                      result_credit_out,
  output logic [3:0]                      result_credit_in
);

  // ---------------------------------------------------------------------------
  // Centre registers
  // ---------------------------------------------------------------------------

  logic [3:0]                 centre_forward;
  logic [3:0][3:0]            centre_turn;
  logic [3:0][1:0]            centre_op;
  logic [3:0]                 centre_class;
  logic [3:0][FLIT_BITS-1:0]  centre_flit;
  logic [3:0][CONTEXT_BITS-1:0] centre_context;
  logic [3:0][3:0]            centre_word;
  logic [3:0][DATA_BITS-1:0]  centre_data;

  for (genvar i = 0; i < 4; i++) begin : g_stream
    logic       forward_next;
    logic [3:0] turn_next;

    always_comb begin
      forward_next = stream_valid[i] & ((stream_op[i] == OP_TX) | (stream_op[i] == OP_RESULT));
      for (int p = 0; p < 4; p++) begin
        turn_next[p] = stream_valid[i] & (stream_op[i] == OP_TURN) & (stream_target[i] == 2'(p));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        centre_forward[i] <= 1'b0;
        centre_turn[i]    <= '0;
      end else begin
        centre_forward[i] <= forward_next;
        centre_turn[i]    <= turn_next;
      end
    end

    are_gated_register #(
      .WIDTH (3 + FLIT_BITS)
    ) u_stream (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (1'b0),
      .enable  (stream_valid[i]),
      .d       ({stream_op[i], stream_class[i], stream_flit[i]}),
      .q       ({centre_op[i], centre_class[i], centre_flit[i]})
    );

    assign centre_context[i] = centre_flit[i][FLIT_BITS-1:FLIT_BITS-CONTEXT_BITS];
    assign centre_word[i]    = centre_flit[i][DATA_BITS+3:DATA_BITS];
    assign centre_data[i]    = centre_flit[i][DATA_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Forward to the opposite partition
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_forward
    assign forward_valid[p] = centre_forward[p ^ 2];
    assign forward_op[p]    = centre_op[p ^ 2];
    assign forward_class[p] = centre_class[p ^ 2];
    assign forward_flit[p]  = centre_flit[p ^ 2];
  end

  // ---------------------------------------------------------------------------
  // Turned sums to the target partition
  // ---------------------------------------------------------------------------

  // One phase-1 adder turns into each target, so at most one source is set.
  logic [3:0][3:0] turn_sources;

  for (genvar p = 0; p < 4; p++) begin : g_turn
    for (genvar i = 0; i < 4; i++) begin : g_source
      assign turn_sources[p][i] = centre_turn[i][p];
    end

    logic [3:0]           sources;

    always_comb begin
      sources         = turn_sources[p];
      turn_valid[p]   = |sources;
      turn_context[p] = '0;
      turn_word[p]    = '0;
      turn_data[p]    = '0;
      for (int i = 0; i < 4; i++) begin
        turn_context[p] = turn_context[p] | ({CONTEXT_BITS{sources[i]}} & centre_context[i]);
        turn_word[p]    = turn_word[p]    | ({4{sources[i]}} & centre_word[i]);
        turn_data[p]    = turn_data[p]    | ({DATA_BITS{sources[i]}} & centre_data[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ((sources & (sources - 4'd1)) == 4'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue credits
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_credit
    assign forward_credit_in[p] = forward_credit_out[p ^ 2];
    assign turn_credit_in[p]    = turn_credit_out;
    assign result_credit_in[p]  = result_credit_out[p ^ 2];
  end

endmodule
