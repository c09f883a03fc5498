// ============================================================================
// are_link_tx.sv
// Class transmit queues and link credits
// ============================================================================

module are_link_tx
  import are_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Stream from the switch, registered at the boundary
  input  logic                    stream_valid,
  input  logic [1:0]              stream_op,
  input  logic                    stream_class,
  input  logic [FLIT_BITS-1:0]    stream_flit,
  input  logic                    stream_stale,

  // ABORT strobe, registered at the partition boundary
  input  logic                    abort_valid,
  input  logic [CONTEXT_BITS-1:0] abort_context,

  // Link
  input  logic                    link_up,
  output logic [FLIT_BITS-1:0]    tx_flit,
  output logic                    tx_valid,
  input  logic [1:0]              tx_credit,

  // Queue places returned to the opposite lane
  output logic [1:0]              fwd_out_credit,

  // Stale flits discarded, one pulse per class
  output logic [1:0]              discard
);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic [1:0] tx_credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_credit_q <= 2'b00;
    end else begin
      tx_credit_q <= tx_credit;
    end
  end

  // ==========================================================================
  // Transmit queues
  // ==========================================================================

  logic                 phase1_push;
  logic                 phase2_push;
  logic                 phase1_occupied;
  logic                 phase2_occupied;
  logic                 phase1_valid;
  logic                 phase2_valid;
  logic [FLIT_BITS-1:0] phase1_flit;
  logic [FLIT_BITS-1:0] phase2_flit;
  logic                 phase1_pop;
  logic                 phase2_pop;
  logic                 phase1_stale;
  logic                 phase2_stale;

  assign phase1_push = stream_valid && (stream_op == OP_TX) && !stream_class;
  assign phase2_push = stream_valid && (stream_op == OP_TX) && stream_class;

  assign phase1_valid = phase1_occupied || phase1_push;
  assign phase2_valid = phase2_occupied || phase2_push;

  are_fifo #(
    .WIDTH (FLIT_BITS),
    .DEPTH (TXQ_P1_DEPTH)
  ) u_phase1_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .flush        (1'b0),
    .push         (phase1_push),
    .push_data    (stream_flit),
    .push_stale   (stream_stale),
    .pop          (phase1_pop),
    .cancel_valid (abort_valid),
    .cancel_key   (abort_context),
    .occupied     (phase1_occupied),
    .head_data    (phase1_flit),
    .head_stale   (phase1_stale)
  );

  are_fifo #(
    .WIDTH (FLIT_BITS),
    .DEPTH (TXQ_P2_DEPTH)
  ) u_phase2_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .flush        (1'b0),
    .push         (phase2_push),
    .push_data    (stream_flit),
    .push_stale   (stream_stale),
    .pop          (phase2_pop),
    .cancel_valid (abort_valid),
    .cancel_key   (abort_context),
    .occupied     (phase2_occupied),
    .head_data    (phase2_flit),
    .head_stale   (phase2_stale)
  );

  // ==========================================================================
  // Link credits
  // ==========================================================================

  // Counters are zero while the link is down and are set full in the first
  // cycle of link-up. Launching starts in the cycle after.
  localparam int PHASE1_BITS = $clog2(P1_CREDITS + 1);
  localparam int PHASE2_BITS = $clog2(P2_CREDITS + 1);

  logic                   link_up_previous;
  logic                   link_settled;
  logic [PHASE1_BITS-1:0] phase1_credits;
  logic [PHASE2_BITS-1:0] phase2_credits;
  logic                   phase1_launch;
  logic                   phase2_launch;

  assign link_settled = link_up && link_up_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_previous <= 1'b0;
    end else begin
      link_up_previous <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      phase1_credits <= '0;
      phase2_credits <= '0;
    end else if (!link_up_previous) begin
      phase1_credits <= PHASE1_BITS'(P1_CREDITS);
      phase2_credits <= PHASE2_BITS'(P2_CREDITS);
    end else begin
      phase1_credits <= phase1_credits + PHASE1_BITS'(tx_credit_q[0]) - PHASE1_BITS'(phase1_launch);
      phase2_credits <= phase2_credits + PHASE2_BITS'(tx_credit_q[1]) - PHASE2_BITS'(phase2_launch);
    end
  end

  // ==========================================================================
  // Class arbitration
  // ==========================================================================

  logic phase1_ready;
  logic phase2_ready;
  logic last_phase2;

  assign phase1_ready = phase1_valid && !phase1_stale && link_settled && ((phase1_credits != '0) || tx_credit_q[0]);
  assign phase2_ready = phase2_valid && !phase2_stale && link_settled && ((phase2_credits != '0) || tx_credit_q[1]);

  assign phase1_launch = phase1_ready && (!phase2_ready || last_phase2);
  assign phase2_launch = phase2_ready && (!phase1_ready || !last_phase2);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_phase2 <= 1'b0;
    end else if (phase1_launch || phase2_launch) begin
      last_phase2 <= phase2_launch;
    end
  end

  // A stale head leaves its queue without a link credit and returns its
  // place like a launched flit. While the link is down both queues drain one
  // flit per cycle each, and every discarded flit returns its place.
  logic phase1_discard;
  logic phase2_discard;

  assign phase1_discard = phase1_valid && phase1_stale;
  assign phase2_discard = phase2_valid && phase2_stale;

  assign phase1_pop = link_up ? (phase1_launch || phase1_discard) : phase1_valid;
  assign phase2_pop = link_up ? (phase2_launch || phase2_discard) : phase2_valid;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid       <= 1'b0;
      fwd_out_credit <= 2'b00;
      discard        <= 2'b00;
    end else begin
      tx_valid       <= phase1_launch || phase2_launch;
      fwd_out_credit <= {phase2_pop, phase1_pop};
      discard        <= {phase2_discard, phase1_discard} & {2{link_up}};
    end
  end

  are_gated_register #(
    .WIDTH (FLIT_BITS)
  ) u_tx_flit (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (phase1_launch || phase2_launch),
    .d       (phase2_launch ? phase2_flit : phase1_flit),
    .q       (tx_flit)
  );

endmodule
