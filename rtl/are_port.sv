// ============================================================================
// are_port.sv
// Port partition of the all-reduce engine
// ============================================================================

module are_port
  import are_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  // Only the row or column bit of the index is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                  cfg_index,
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS_PORT-1:0] scan_in,
  output logic [SCAN_CHAINS_PORT-1:0] scan_out,

  // Link
  input  logic [FLIT_BITS-1:0]        rx_flit,
  input  logic                        rx_valid,
  output logic [1:0]                  rx_credit,
  output logic [FLIT_BITS-1:0]        tx_flit,
  output logic                        tx_valid,
  input  logic [1:0]                  tx_credit,
  output logic                        up_out,
  input  logic                        up_in,

  // Stream to the switch
  output logic                        fwd_out_valid,
  output logic [1:0]                  fwd_out_op,
  output logic [1:0]                  fwd_out_target,
  output logic                        fwd_out_class,
  output logic [FLIT_BITS-1:0]        fwd_out_flit,

  // Stream from the switch
  input  logic                        fwd_in_valid,
  input  logic [1:0]                  fwd_in_op,
  input  logic                        fwd_in_class,
  input  logic [FLIT_BITS-1:0]        fwd_in_flit,

  // Turned sums from the switch
  input  logic                        turn_in_valid,
  input  logic [CONTEXT_BITS-1:0]     turn_in_context,
  input  logic [3:0]                  turn_in_word,
  input  logic [DATA_BITS-1:0]        turn_in_data,

  // Queue credits
  output logic [1:0]                  fwd_out_credit,
  input  logic [1:0]                  fwd_in_credit,
  output logic                        turn_credit_out,
  input  logic [3:0]                  turn_credit_in,
  output logic                        result_credit_out,
  input  logic                        result_credit_in,

  // Staging operand
  output logic                        opd_req_valid,
  output logic [CONTEXT_BITS-1:0]     opd_req_context,
  output logic [WORD_BITS-1:0]        opd_req_word,
  input  logic [DATA_BITS-1:0]        opd_data,

  // Partial-bank read-back
  input  logic                        pb_rd_req_valid,
  output logic                        pb_rd_req_ready,
  input  logic [7:0]                  pb_rd_req_address,
  output logic                        pb_rd_data_valid,
  output logic [DATA_BITS-1:0]        pb_rd_data,

  // Tracker
  output logic                        trk_event_valid,
  output logic [1:0]                  trk_event_kind,
  output logic [CONTEXT_BITS-1:0]     trk_event_context,
  output logic                        trk_write_valid,
  output logic                        trk_write_kind,
  output logic [CONTEXT_BITS-1:0]     trk_write_context,
  output logic                        trk_drop,
  output logic                        trk_link_up,
  input  logic [TRACKER_CONTEXTS-1:0] trk_staged,
  input  logic [TRACKER_CONTEXTS-1:0] trk_release,
  input  logic                        trk_origin_valid,
  input  logic [CONTEXT_BITS-1:0]     trk_origin_context,
  output logic                        trk_origin_ready,
  input  logic                        trk_abort_valid,
  input  logic [CONTEXT_BITS-1:0]     trk_abort_context,

  // Configuration
  input  logic                        cfg_link_enable,
  input  logic                        cfg_add_phase,
  input  logic [4:0]                  cfg_position,
  input  logic [4:0]                  cfg_origin,
  input  logic [1:0]                  cfg_turn_target
);

  // Chains are stitched in the scan insertion step
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS_PORT-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Configuration
  logic       dimension;
  logic       link_enable;
  logic       add_phase;
  logic [4:0] position;
  logic [4:0] origin;
  logic [1:0] turn_target;

  always_ff @(posedge clk) begin
    dimension   <= !cfg_index[0];
    link_enable <= cfg_link_enable;
    add_phase   <= cfg_add_phase;
    position    <= cfg_position;
    origin      <= cfg_origin;
    turn_target <= cfg_turn_target;
  end

  // Stream from the switch, shared by the transmit queues and the bank
  logic                 stream_valid;
  logic [1:0]           stream_op;
  logic                 stream_class;
  logic [FLIT_BITS-1:0] stream_flit;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= fwd_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_op    <= fwd_in_op;
    stream_class <= fwd_in_class;
    stream_flit  <= fwd_in_flit;
  end

  // ABORT strobe, and its copy one cycle later for flits that were on the
  // stream when it came
  logic                    abort_valid;
  logic [CONTEXT_BITS-1:0] abort_context;
  logic                    abort_late_valid;
  logic [CONTEXT_BITS-1:0] abort_late_context;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      abort_valid      <= 1'b0;
      abort_late_valid <= 1'b0;
    end else begin
      abort_valid      <= trk_abort_valid;
      abort_late_valid <= abort_valid;
    end
  end

  always_ff @(posedge clk) begin
    abort_context      <= trk_abort_context;
    abort_late_context <= abort_context;
  end

  // The word in the stream register and the word on the switch when the
  // strobe comes left the opposite lane unmarked, so both copies judge it
  logic [CONTEXT_BITS-1:0] stream_context;
  logic                    stream_stale;

  assign stream_context = stream_flit[FLIT_BITS-1 -: CONTEXT_BITS];
  assign stream_stale   = (stream_context == CONTEXT_DISCARD)
                       || (abort_valid && (stream_context == abort_context))
                       || (abort_late_valid && (stream_context == abort_late_context));

  // ==========================================================================
  // Link receive
  // ==========================================================================

  logic                    link_up;
  logic [1:0]              rx_credit_q;
  logic                    up_out_q;
  logic [CONTEXT_BITS-1:0] arrival_context;
  logic                    phase1_valid;
  logic                    phase1_stored;
  logic [CONTEXT_BITS-1:0] phase1_stored_context;
  logic [FLIT_BITS-1:0]    phase1_flit;
  logic                    phase1_ends;
  logic                    phase1_error;
  logic                    phase1_stale;
  logic                    phase1_pop;
  logic                    phase2_valid;
  logic                    phase2_stored;
  logic [CONTEXT_BITS-1:0] phase2_stored_context;
  logic [FLIT_BITS-1:0]    phase2_flit;
  logic                    phase2_ends;
  logic                    phase2_error;
  logic                    phase2_stale;
  logic                    phase2_pop;
  logic                    arrival_staged;

  are_link_rx u_rx (
    .clk                   (clk),
    .reset                 (reset_q),
    .scan_en               (scan_en),
    .link_enable           (link_enable),
    .dimension             (dimension),
    .position              (position),
    .arrival_staged        (arrival_staged),
    .abort_valid           (abort_valid),
    .abort_context         (abort_context),
    .rx_flit               (rx_flit),
    .rx_valid              (rx_valid),
    .rx_credit             (rx_credit_q),
    .up_out                (up_out_q),
    .up_in                 (up_in),
    .link_up               (link_up),
    .link_up_level         (trk_link_up),
    .arrival_context       (arrival_context),
    .phase1_valid          (phase1_valid),
    .phase1_stored         (phase1_stored),
    .phase1_stored_context (phase1_stored_context),
    .phase1_flit           (phase1_flit),
    .phase1_ends           (phase1_ends),
    .phase1_error          (phase1_error),
    .phase1_stale          (phase1_stale),
    .phase1_pop            (phase1_pop),
    .phase2_valid          (phase2_valid),
    .phase2_stored         (phase2_stored),
    .phase2_stored_context (phase2_stored_context),
    .phase2_flit           (phase2_flit),
    .phase2_ends           (phase2_ends),
    .phase2_error          (phase2_error),
    .phase2_stale          (phase2_stale),
    .phase2_pop            (phase2_pop)
  );

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic                 bank_read_valid;
  logic [7:0]           bank_read_address;
  logic [DATA_BITS-1:0] bank_read_data;
  logic [1:0]           transmit_discard;
  logic                 bank_discard;

  are_lane u_lane (
    .clk                   (clk),
    .reset                 (reset_q),
    .scan_en               (scan_en),
    .add_phase             (add_phase),
    .origin                (origin),
    .turn_target           (turn_target),
    .arrival_context       (arrival_context),
    .arrival_staged        (arrival_staged),
    .phase1_valid          (phase1_valid),
    .phase1_stored         (phase1_stored),
    .phase1_stored_context (phase1_stored_context),
    .phase1_flit           (phase1_flit),
    .phase1_ends           (phase1_ends),
    .phase1_error          (phase1_error),
    .phase1_stale          (phase1_stale),
    .phase1_pop            (phase1_pop),
    .phase2_valid          (phase2_valid),
    .phase2_stored         (phase2_stored),
    .phase2_stored_context (phase2_stored_context),
    .phase2_flit           (phase2_flit),
    .phase2_ends           (phase2_ends),
    .phase2_error          (phase2_error),
    .phase2_stale          (phase2_stale),
    .phase2_pop            (phase2_pop),
    .trk_staged            (trk_staged),
    .trk_release           (trk_release),
    .trk_origin_valid      (trk_origin_valid),
    .trk_origin_context    (trk_origin_context),
    .trk_origin_ready      (trk_origin_ready),
    .trk_event_valid       (trk_event_valid),
    .trk_event_kind        (trk_event_kind),
    .trk_event_context     (trk_event_context),
    .trk_drop              (trk_drop),
    .abort_valid           (abort_valid),
    .abort_context         (abort_context),
    .abort_late_valid      (abort_late_valid),
    .abort_late_context    (abort_late_context),
    .discard               ({bank_discard, transmit_discard}),
    .fwd_in_credit         (fwd_in_credit),
    .turn_credit_in        (turn_credit_in),
    .result_credit_in      (result_credit_in),
    .opd_req_valid         (opd_req_valid),
    .opd_req_context       (opd_req_context),
    .opd_req_word          (opd_req_word),
    .opd_data              (opd_data),
    .bank_read_valid       (bank_read_valid),
    .bank_read_address     (bank_read_address),
    .bank_read_data        (bank_read_data),
    .fwd_out_valid         (fwd_out_valid),
    .fwd_out_op            (fwd_out_op),
    .fwd_out_target        (fwd_out_target),
    .fwd_out_class         (fwd_out_class),
    .fwd_out_flit          (fwd_out_flit)
  );

  // ==========================================================================
  // Link transmit
  // ==========================================================================

  logic tx_valid_q;

  are_link_tx u_tx (
    .clk            (clk),
    .reset          (reset_q),
    .scan_en        (scan_en),
    .stream_valid   (stream_valid),
    .stream_op      (stream_op),
    .stream_class   (stream_class),
    .stream_flit    (stream_flit),
    .stream_stale   (stream_stale),
    .abort_valid    (abort_valid),
    .abort_context  (abort_context),
    .link_up        (link_up),
    .tx_flit        (tx_flit),
    .tx_valid       (tx_valid_q),
    .tx_credit      (tx_credit),
    .fwd_out_credit (fwd_out_credit),
    .discard        (transmit_discard)
  );

  // ==========================================================================
  // Partial bank
  // ==========================================================================

  are_partial_bank u_pb (
    .clk                (clk),
    .reset              (reset_q),
    .scan_en            (scan_en),
    .operand_valid      (bank_read_valid),
    .operand_address    (bank_read_address),
    .read_data          (bank_read_data),
    .turn_in_valid      (turn_in_valid),
    .turn_in_context    (turn_in_context),
    .turn_in_word       (turn_in_word),
    .turn_in_data       (turn_in_data),
    .result_valid       (stream_valid && (stream_op == OP_RESULT)),
    .result_context     (stream_context),
    .result_data        (stream_flit[DATA_BITS-1:0]),
    .result_stale       (stream_stale),
    .abort_valid        (abort_valid),
    .abort_context      (abort_context),
    .abort_late_valid   (abort_late_valid),
    .abort_late_context (abort_late_context),
    .turn_credit_out    (turn_credit_out),
    .result_credit_out  (result_credit_out),
    .pb_rd_req_valid    (pb_rd_req_valid),
    .pb_rd_req_ready    (pb_rd_req_ready),
    .pb_rd_req_address  (pb_rd_req_address),
    .pb_rd_data_valid   (pb_rd_data_valid),
    .trk_write_valid    (trk_write_valid),
    .trk_write_kind     (trk_write_kind),
    .trk_write_context  (trk_write_context),
    .discard            (bank_discard)
  );

  assign pb_rd_data = bank_read_data;

  // ==========================================================================
  // Link outputs
  // ==========================================================================

  // In shift mode the output flops carry scan data, which a neighbour in
  // functional mode would count, so scan_en gates these three after the flop.
  assign tx_valid  = tx_valid_q && !scan_en;
  assign rx_credit = rx_credit_q & {2{!scan_en}};
  assign up_out    = up_out_q && !scan_en;

endmodule
