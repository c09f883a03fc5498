// ============================================================================
// are_rx_buffer.sv
// Receive buffer of one flow-control class
// ============================================================================

// The oldest stored flit is kept in a head register, so the issue logic
// sees either that register or the receive register behind one 2:1 mux.
// The issue grant reaches the head register only through its clock gate.
// The stored context is also given out alone, so that the lane can look up
// both contexts in parallel and select afterwards.
//
// A stored flit is stale when its context was not staged at arrival or was
// aborted while the flit waited. The lane drops a stale head, so that a
// context reopened and staged again never takes flits of its old incarnation.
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
  input  logic                    push_stale,

  // ABORT strobe, registered at the partition boundary
  input  logic                    abort_valid,
  input  logic [CONTEXT_BITS-1:0] abort_context,

  // Head
  output logic                    head_valid,
  output logic                    head_stored,
  output logic [FLIT_BITS-1:0]    head_flit,
  output logic [CONTEXT_BITS-1:0] stored_context,
  output logic                    head_ends,
  output logic                    head_error,
  output logic                    head_stale,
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
  logic rest_stored_stale;

  assign rest_push = push && first_valid && (rest_occupied || !pop);
  assign rest_pop  = first_valid && pop && rest_occupied;

  are_fifo #(
    .WIDTH (FLIT_BITS),
    .DEPTH (DEPTH - 1)
  ) u_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .flush        (flush),
    .push         (rest_push),
    .push_data    (push_flit),
    .push_stale   (push_stale),
    .pop          (rest_pop),
    .cancel_valid (abort_valid),
    .cancel_key   (abort_context),
    .occupied     (rest_occupied),
    .head_data    (rest_head),
    .head_stale   (rest_stored_stale)
  );

  // ==========================================================================
  // Head register
  // ==========================================================================

  // rest_head is the pushed flit while the queue is empty
  logic                 first_load;
  logic [FLIT_BITS-1:0] first_flit;
  logic                 first_ends;
  logic                 first_error;
  logic                 first_stale;
  logic                 rest_stale;
  logic                 first_abort;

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

  // The queue marks its entries a cycle after the strobe, so the entry that
  // moves into the head register in the strobe cycle is judged here.
  assign rest_stale  = rest_stored_stale || (abort_valid && (rest_head[FLIT_BITS-1 -: CONTEXT_BITS] == abort_context));
  assign first_abort = abort_valid && (first_flit[FLIT_BITS-1 -: CONTEXT_BITS] == abort_context);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stale <= 1'b0;
    end else if (first_load) begin
      first_stale <= rest_stale;
    end else if (first_abort) begin
      first_stale <= 1'b1;
    end
  end

  // ==========================================================================
  // Head select
  // ==========================================================================

  assign head_valid     = first_valid || push;
  assign head_stored    = first_valid;
  assign head_flit      = first_valid ? first_flit : push_flit;
  assign head_ends      = first_valid ? first_ends : push_ends;
  assign head_error     = first_valid ? first_error : push_error;
  assign head_stale     = first_valid && first_stale;
  assign stored_context = first_flit[FLIT_BITS-1 -: CONTEXT_BITS];

endmodule
