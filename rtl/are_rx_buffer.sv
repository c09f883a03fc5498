// ============================================================================
// are_rx_buffer.sv
// Receive buffer of one flow-control class
// ============================================================================

// The oldest stored flit is kept in a head register, so the issue logic
// sees either that register or the receive register behind one 2:1 mux.
// The issue grant reaches the head register only through its clock gate.
// The stored context is also given out alone, so that the lane can look up
// both contexts in parallel and select afterwards.
module are_rx_buffer
  import are_pkg::*;
#(
  parameter int DEPTH  = 4,
  parameter bit PHASE2 = 1'b0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic [4:0]              position,

  // Flit of this class in the receive register
  input  logic                    push,
  input  logic [FLIT_BITS-1:0]    push_flit,

  // Head
  output logic                    head_valid,
  output logic                    head_stored,
  output logic [FLIT_BITS-1:0]    head_flit,
  output logic [CONTEXT_BITS-1:0] stored_context,
  output logic                    head_ends,
  output logic                    head_error,
  input  logic                    pop
);

  // ==========================================================================
  // Word decode
  // ==========================================================================

  // The owned field is the slice for phase 1 and the sub-slice for phase 2.
  // A phase-2 word index above 31 is an error.
  localparam int FIELD_LSB = PHASE2 ? DATA_BITS : DATA_BITS + 4;

  logic                 first_valid;
  logic [FLIT_BITS-1:0] rest_head;
  logic                 rest_ends;
  logic                 rest_error;
  logic                 push_ends;
  logic                 push_error;

  assign rest_ends  = rest_head[FIELD_LSB +: 5] == position;
  assign rest_error = PHASE2 && (rest_head[DATA_BITS+5 +: 4] != 4'd0);
  assign push_ends  = push_flit[FIELD_LSB +: 5] == position;
  assign push_error = PHASE2 && (push_flit[DATA_BITS+5 +: 4] != 4'd0);

  // ==========================================================================
  // Queue behind the head
  // ==========================================================================

  logic rest_occupied;
  logic rest_push;
  logic rest_pop;

  assign rest_push = push && first_valid && (rest_occupied || !pop);
  assign rest_pop  = first_valid && pop && rest_occupied;

  are_fifo #(
    .WIDTH (FLIT_BITS),
    .DEPTH (DEPTH - 1)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .flush     (flush),
    .push      (rest_push),
    .push_data (push_flit),
    .pop       (rest_pop),
    .occupied  (rest_occupied),
    .head_data (rest_head)
  );

  // ==========================================================================
  // Head register
  // ==========================================================================

  // rest_head is the pushed flit while the queue is empty
  logic                 first_load;
  logic [FLIT_BITS-1:0] first_flit;
  logic                 first_ends;
  logic                 first_error;

  assign first_load = first_valid ? pop : push;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      first_valid <= 1'b0;
    end else if (first_valid) begin
      first_valid <= !pop || rest_occupied || push;
    end else begin
      first_valid <= push && !pop;
    end
  end

  are_gated_register #(
    .WIDTH (FLIT_BITS + 2)
  ) u_first (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (first_load),
    .d       ({rest_error, rest_ends, rest_head}),
    .q       ({first_error, first_ends, first_flit})
  );

  // ==========================================================================
  // Head select
  // ==========================================================================

  assign head_valid     = first_valid || push;
  assign head_stored    = first_valid;
  assign head_flit      = first_valid ? first_flit : push_flit;
  assign head_ends      = first_valid ? first_ends : push_ends;
  assign head_error     = first_valid ? first_error : push_error;
  assign stored_context = first_flit[FLIT_BITS-1 -: CONTEXT_BITS];

endmodule
