// ============================================================================
// are_link_rx.sv
// Link receive register, link-up and class buffers
// ============================================================================

module are_link_rx
  import are_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Configuration
  input  logic                    link_enable,
  input  logic                    dimension,
  input  logic [4:0]              position,

  // Stale marks
  input  logic                    arrival_staged,
  input  logic                    abort_valid,
  input  logic [CONTEXT_BITS-1:0] abort_context,

  // Link
  input  logic [FLIT_BITS-1:0]    rx_flit,
  input  logic                    rx_valid,
  output logic [1:0]              rx_credit,
  output logic                    up_out,
  input  logic                    up_in,
  output logic                    link_up,
  output logic                    link_up_level,

  // Buffer heads
  output logic [CONTEXT_BITS-1:0] arrival_context,
  output logic                    phase1_valid,
  output logic                    phase1_stored,
  output logic [CONTEXT_BITS-1:0] phase1_stored_context,
  output logic [FLIT_BITS-1:0]    phase1_flit,
  output logic                    phase1_ends,
  output logic                    phase1_error,
  output logic                    phase1_stale,
  input  logic                    phase1_pop,
  output logic                    phase2_valid,
  output logic                    phase2_stored,
  output logic [CONTEXT_BITS-1:0] phase2_stored_context,
  output logic [FLIT_BITS-1:0]    phase2_flit,
  output logic                    phase2_ends,
  output logic                    phase2_error,
  output logic                    phase2_stale,
  input  logic                    phase2_pop
);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic                 rx_valid_q;
  logic [FLIT_BITS-1:0] rx_flit_q;
  logic                 up_in_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
      up_in_q    <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      up_in_q    <= up_in;
    end
  end

  always_ff @(posedge clk) begin
    rx_flit_q <= rx_flit;
  end

  // A second copy of the context field serves only the lane's context
  // lookups, away from the fanout of the flit register. keep stops
  // synthesis from merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    arrival_context <= rx_flit[FLIT_BITS-1 -: CONTEXT_BITS];
  end

  // ==========================================================================
  // Link-up
  // ==========================================================================

  // up_out stays low for the first eight cycles after reset is released at
  // the port. One of them is spent in the reset register of the partition.
  logic [2:0] settle_count;
  logic       settled;
  logic       up_out_internal;

  assign settled = settle_count == 3'd6;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // The port flop drives only the long wire to the die edge, and a second
  // copy feeds the link-up logic. keep stops synthesis from merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      up_out <= 1'b0;
    end else begin
      up_out <= settled && link_enable;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      up_out_internal <= 1'b0;
    end else begin
      up_out_internal <= settled && link_enable;
    end
  end

  assign link_up = up_out_internal && up_in_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_level <= 1'b0;
    end else begin
      link_up_level <= link_up;
    end
  end

  // ==========================================================================
  // Class buffers
  // ==========================================================================

  // A flit is taken only if the link was up in the cycle it was on the port,
  // which link_up_level holds, and is still up now. The flit sent in the cycle
  // before up_out rises must be discarded without a credit.
  logic accept;
  logic phase2_flit_in;
  logic arrival_stale;

  assign accept         = rx_valid_q && link_up_level && link_up;

  // Phase 1 when the context's set type matches the link dimension
  assign phase2_flit_in = rx_flit_q[FLIT_BITS-7] ^ dimension;

  // A flit is stale from arrival when its context is not staged, or is
  // aborted in the cycle in which the lanes still see it staged
  assign arrival_stale  = !arrival_staged || (abort_valid && (rx_flit_q[FLIT_BITS-1 -: CONTEXT_BITS] == abort_context));

  // A link that goes down empties both buffers without returning credits
  are_rx_buffer #(
    .DEPTH  (P1_CREDITS),
    .PHASE2 (1'b0)
  ) u_phase1_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (!link_up),
    .position       (position),
    .push           (accept && !phase2_flit_in),
    .push_flit      (rx_flit_q),
    .push_stale     (arrival_stale),
    .abort_valid    (abort_valid),
    .abort_context  (abort_context),
    .head_valid     (phase1_valid),
    .head_stored    (phase1_stored),
    .head_flit      (phase1_flit),
    .stored_context (phase1_stored_context),
    .head_ends      (phase1_ends),
    .head_error     (phase1_error),
    .head_stale     (phase1_stale),
    .pop            (phase1_pop)
  );

  are_rx_buffer #(
    .DEPTH  (P2_CREDITS),
    .PHASE2 (1'b1)
  ) u_phase2_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (!link_up),
    .position       (position),
    .push           (accept && phase2_flit_in),
    .push_flit      (rx_flit_q),
    .push_stale     (arrival_stale),
    .abort_valid    (abort_valid),
    .abort_context  (abort_context),
    .head_valid     (phase2_valid),
    .head_stored    (phase2_stored),
    .head_flit      (phase2_flit),
    .stored_context (phase2_stored_context),
    .head_ends      (phase2_ends),
    .head_error     (phase2_error),
    .head_stale     (phase2_stale),
    .pop            (phase2_pop)
  );

  // ==========================================================================
  // Credit return
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_credit <= 2'b00;
    end else begin
      rx_credit <= {phase2_pop, phase1_pop};
    end
  end

endmodule
