// ============================================================================
// are_lane.sv
// Lane issue, operand request and adder pipeline
// ============================================================================

module are_lane
  import are_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Configuration
  input  logic                        add_phase,
  input  logic [4:0]                  origin,
  input  logic [1:0]                  turn_target,

  // Receive buffer heads
  input  logic [CONTEXT_BITS-1:0]     arrival_context,
  output logic                        arrival_staged,
  input  logic                        phase1_valid,
  input  logic                        phase1_stored,
  input  logic [CONTEXT_BITS-1:0]     phase1_stored_context,
  input  logic [FLIT_BITS-1:0]        phase1_flit,
  input  logic                        phase1_ends,
  input  logic                        phase1_error,
  input  logic                        phase1_stale,
  output logic                        phase1_pop,
  input  logic                        phase2_valid,
  input  logic                        phase2_stored,
  input  logic [CONTEXT_BITS-1:0]     phase2_stored_context,
  input  logic [FLIT_BITS-1:0]        phase2_flit,
  input  logic                        phase2_ends,
  input  logic                        phase2_error,
  input  logic                        phase2_stale,
  output logic                        phase2_pop,

  // Tracker
  input  logic [TRACKER_CONTEXTS-1:0] trk_staged,
  input  logic [TRACKER_CONTEXTS-1:0] trk_release,
  input  logic                        trk_origin_valid,
  input  logic [CONTEXT_BITS-1:0]     trk_origin_context,
  output logic                        trk_origin_ready,
  output logic                        trk_event_valid,
  output logic [1:0]                  trk_event_kind,
  output logic [CONTEXT_BITS-1:0]     trk_event_context,
  output logic                        trk_drop,

  // ABORT strobe, registered at the partition boundary, and its copy one
  // cycle later
  input  logic                        abort_valid,
  input  logic [CONTEXT_BITS-1:0]     abort_context,
  input  logic                        abort_late_valid,
  input  logic [CONTEXT_BITS-1:0]     abort_late_context,

  // Stale flits discarded by the transmit queues and the partial bank
  input  logic [2:0]                  discard,

  // Reservation credits
  input  logic [1:0]                  fwd_in_credit,
  input  logic [3:0]                  turn_credit_in,
  input  logic                        result_credit_in,

  // Staging operand
  output logic                        opd_req_valid,
  output logic [CONTEXT_BITS-1:0]     opd_req_context,
  output logic [WORD_BITS-1:0]        opd_req_word,
  input  logic [DATA_BITS-1:0]        opd_data,

  // Partial-bank operand
  output logic                        bank_read_valid,
  output logic [7:0]                  bank_read_address,
  input  logic [DATA_BITS-1:0]        bank_read_data,

  // Stream to the switch
  output logic                        fwd_out_valid,
  output logic [1:0]                  fwd_out_op,
  output logic [1:0]                  fwd_out_target,
  output logic                        fwd_out_class,
  output logic [FLIT_BITS-1:0]        fwd_out_flit
);

  localparam int CONTEXT_SPACE = 1 << CONTEXT_BITS;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic [TRACKER_CONTEXTS-1:0] staged_q;
  logic [TRACKER_CONTEXTS-1:0] release_q;
  logic                        origin_valid_q;
  logic                        origin_offered_q;
  logic [CONTEXT_BITS-1:0]     origin_context_q;
  logic [1:0]                  fwd_credit_q;
  logic [3:0]                  turn_credit_q;
  logic                        result_credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_q         <= '0;
      release_q        <= '0;
      origin_valid_q   <= 1'b0;
      origin_offered_q <= 1'b0;
      fwd_credit_q     <= 2'b00;
      turn_credit_q    <= 4'b0000;
      result_credit_q  <= 1'b0;
    end else begin
      staged_q         <= trk_staged;
      release_q        <= trk_release;
      origin_valid_q   <= trk_origin_valid;
      origin_offered_q <= trk_origin_ready;
      fwd_credit_q     <= fwd_in_credit;
      turn_credit_q    <= turn_credit_in;
      result_credit_q  <= result_credit_in;
    end
  end

  always_ff @(posedge clk) begin
    origin_context_q <= trk_origin_context;
  end

  // ==========================================================================
  // Queue reservations
  // ==========================================================================

  logic [1:0] transmit_take;
  logic [1:0] transmit_available;
  logic [1:0] transmit_spare;
  logic       turn_take;
  logic       turn_available;
  logic       result_take;
  logic       result_available;

  are_place_counter #(
    .PLACES (TXQ_P1_DEPTH)
  ) u_phase1_places (
    .clk       (clk),
    .reset     (reset),
    .take      (transmit_take[0]),
    .give      (fwd_credit_q[0]),
    .available (transmit_available[0]),
    .spare     (transmit_spare[0])
  );

  are_place_counter #(
    .PLACES (TXQ_P2_DEPTH)
  ) u_phase2_places (
    .clk       (clk),
    .reset     (reset),
    .take      (transmit_take[1]),
    .give      (fwd_credit_q[1]),
    .available (transmit_available[1]),
    .spare     (transmit_spare[1])
  );

  // Exactly one lane turns into each bank, so one counter per lane suffices
  /* verilator lint_off PINCONNECTEMPTY */
  are_place_counter #(
    .PLACES (TURN_QUEUE_DEPTH)
  ) u_turn_places (
    .clk       (clk),
    .reset     (reset),
    .take      (turn_take),
    .give      (turn_credit_q[turn_target]),
    .available (turn_available),
    .spare     ()
  );

  are_place_counter #(
    .PLACES (RESULT_QUEUE_DEPTH)
  ) u_result_places (
    .clk       (clk),
    .reset     (reset),
    .take      (result_take),
    .give      (result_credit_q),
    .available (result_available),
    .spare     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Head decode
  // ==========================================================================

  logic [CONTEXT_SPACE-1:0] staged_space;
  logic [CONTEXT_SPACE-1:0] release_space;

  assign staged_space  = CONTEXT_SPACE'(staged_q);
  assign release_space = CONTEXT_SPACE'(release_q);

  // Context lookup as a one-hot AND-OR over groups of eight
  localparam int GROUPS = CONTEXT_SPACE / 8;

  function automatic logic context_bit(input logic [CONTEXT_SPACE-1:0] vector, input logic [CONTEXT_BITS-1:0] index);
    logic [7:0]        low;
    logic [GROUPS-1:0] high;
    logic [GROUPS-1:0] group;
    for (int i = 0; i < 8; i++) begin
      low[i] = index[2:0] == 3'(i);
    end
    for (int g = 0; g < GROUPS; g++) begin
      high[g]  = index[CONTEXT_BITS-1:3] == (CONTEXT_BITS-3)'(g);
      group[g] = |(vector[8*g +: 8] & low);
    end
    context_bit = |(group & high);
  endfunction

  // The stored head and the receive register are looked up in parallel,
  // and the head select comes last.
  logic arrival_released;

  assign arrival_staged   = context_bit(staged_space, arrival_context);
  assign arrival_released = context_bit(release_space, arrival_context);

  // Phase-1 head
  logic phase1_staged;
  logic phase1_adds;
  logic phase1_drop;
  logic phase1_turn;
  logic phase1_ready;

  assign phase1_staged = phase1_stored ? context_bit(staged_space, phase1_stored_context) : arrival_staged;
  assign phase1_adds   = !add_phase;
  assign phase1_drop   = !phase1_staged || phase1_error || phase1_stale;
  assign phase1_turn   = phase1_adds && phase1_ends;
  assign phase1_ready  = phase1_valid && (phase1_turn ? turn_available : transmit_available[0]);

  // Phase-2 head
  logic phase2_staged;
  logic phase2_released;
  logic phase2_adds;
  logic phase2_drop;
  logic phase2_result;
  logic phase2_waits;
  logic phase2_known_waiting;
  logic phase2_ready;

  assign phase2_staged   = phase2_stored ? context_bit(staged_space, phase2_stored_context) : arrival_staged;
  assign phase2_released = phase2_stored ? context_bit(release_space, phase2_stored_context) : arrival_released;
  assign phase2_adds     = add_phase;
  assign phase2_drop     = !phase2_staged || phase2_error || phase2_stale;
  assign phase2_result   = phase2_adds && phase2_ends;
  assign phase2_waits    = phase2_adds && !phase2_released && !phase2_drop;
  assign phase2_ready    = phase2_valid && (phase2_result ? result_available : transmit_available[1]) && !phase2_known_waiting;

  // A head that waits for its release stays at the head, so the result of
  // this cycle's lookup keeps it out of the next selection
  always_ff @(posedge clk) begin
    if (reset) begin
      phase2_known_waiting <= 1'b0;
    end else begin
      phase2_known_waiting <= phase2_valid && phase2_waits;
    end
  end

  // ==========================================================================
  // Origination jobs
  // ==========================================================================

  logic                    origin_take;
  logic                    job_active;
  logic                    job_phase2;
  logic [3:0]              job_index;
  logic [TAG_BITS-1:0]     job_tag;
  logic [CONTEXT_BITS-1:0] job_context;
  logic                    job_abort;
  logic                    job_cancel;
  logic                    job_ready;
  logic                    grant_origin;

  assign origin_take = origin_valid_q && origin_offered_q;
  assign job_context = job_tag[TAG_BITS-1 -: CONTEXT_BITS];

  // An ABORT cancels the job of its context, one just taken included. The
  // compare is registered, and an origination issued in the strobe cycle is
  // discarded in the pipeline.
  assign job_abort = abort_valid && ((origin_take && (origin_context_q == abort_context)) || (job_active && (job_context == abort_context)));

  always_ff @(posedge clk) begin
    if (reset) begin
      job_cancel <= 1'b0;
    end else begin
      job_cancel <= job_abort;
    end
  end

  // An origination needs two free places of its class (bubble rule)
  assign job_ready = job_active && !job_cancel && (job_phase2 ? transmit_spare[1] : transmit_spare[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
    end else if (origin_take) begin
      job_active <= 1'b1;
    end else if (job_cancel || (grant_origin && (job_phase2 || (job_index == 4'd15)))) begin
      job_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (origin_take) begin
      job_phase2 <= add_phase;
      job_index  <= 4'd0;
      job_tag    <= add_phase ? {origin_context_q, 4'd0, origin} : {origin_context_q, origin, 4'd0};
    end else if (grant_origin) begin
      job_index <= job_index + 4'd1;
      if (!job_phase2) begin
        job_tag[3:0] <= job_index + 4'd1;
      end
    end
  end

  // The job inputs are registered, so a transfer is seen one cycle late.
  // Ready is therefore offered every other cycle at most.
  always_ff @(posedge clk) begin
    if (reset) begin
      trk_origin_ready <= 1'b0;
    end else begin
      trk_origin_ready <= !trk_origin_ready && !origin_take && !job_active;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The source is selected from queue places and job state alone, without
  // the context lookups, which only decide in the same cycle whether the
  // selected flit issues, is dropped or keeps waiting for its release. A
  // phase-2 head found waiting loses that cycle once.
  logic last_phase1;
  logic last_phase2;
  logic select_phase1;
  logic select_phase2;
  logic select_origin;
  logic select_any;

  // Round robin over phase-1 head, phase-2 head and origination
  always_comb begin
    if (last_phase1) begin
      select_phase2 = phase2_ready;
      select_origin = job_ready && !phase2_ready;
      select_phase1 = phase1_ready && !phase2_ready && !job_ready;
    end else if (last_phase2) begin
      select_origin = job_ready;
      select_phase1 = phase1_ready && !job_ready;
      select_phase2 = phase2_ready && !job_ready && !phase1_ready;
    end else begin
      select_phase1 = phase1_ready;
      select_phase2 = phase2_ready && !phase1_ready;
      select_origin = job_ready && !phase1_ready && !phase2_ready;
    end
  end

  assign select_any   = select_phase1 || select_phase2 || select_origin;
  assign grant_origin = select_origin;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_phase1 <= 1'b0;
      last_phase2 <= 1'b0;
    end else if (select_any) begin
      last_phase1 <= select_phase1;
      last_phase2 <= select_phase2;
    end
  end

  // Issue outcome
  logic issue_phase1;
  logic issue_phase2;
  logic issue;
  logic drop;

  assign phase1_pop   = select_phase1;
  assign phase2_pop   = select_phase2 && !phase2_waits;
  assign issue_phase1 = select_phase1 && !phase1_drop;
  assign issue_phase2 = select_phase2 && !phase2_drop && !phase2_waits;
  assign issue        = issue_phase1 || issue_phase2 || select_origin;
  assign drop         = (select_phase1 && phase1_drop) || (select_phase2 && phase2_drop);

  assign transmit_take[0] = (issue_phase1 && !phase1_turn) || (select_origin && !job_phase2);
  assign transmit_take[1] = (issue_phase2 && !phase2_result) || (select_origin && job_phase2);
  assign turn_take        = issue_phase1 && phase1_turn;
  assign result_take      = issue_phase2 && phase2_result;

  // ==========================================================================
  // Drop pulses
  // ==========================================================================

  // The tracker counts one drop per cycle and partition, so discards that
  // meet in one cycle wait in a count. The head drop is the late input and
  // only selects between two sums formed ahead of it.
  localparam int BACKLOG_BITS = 8;

  logic [BACKLOG_BITS-1:0] drop_backlog;
  logic [BACKLOG_BITS-1:0] backlog_base;
  logic [BACKLOG_BITS-1:0] backlog_more;
  logic [BACKLOG_BITS+1:0] backlog_sum;
  logic                    drop_busy;

  assign drop_busy    = (drop_backlog != '0) || (discard != 3'b000);
  assign backlog_sum  = (BACKLOG_BITS+2)'(drop_backlog) + (BACKLOG_BITS+2)'(discard[0]) + (BACKLOG_BITS+2)'(discard[1])
                      + (BACKLOG_BITS+2)'(discard[2]) - (BACKLOG_BITS+2)'(drop_busy);
  assign backlog_base = (backlog_sum > (BACKLOG_BITS+2)'({BACKLOG_BITS{1'b1}})) ? '1 : backlog_sum[BACKLOG_BITS-1:0];
  assign backlog_more = (backlog_base == '1) ? backlog_base : backlog_base + BACKLOG_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_backlog <= '0;
    end else begin
      drop_backlog <= (drop && drop_busy) ? backlog_more : backlog_base;
    end
  end

  // ==========================================================================
  // Stage 1: request and event registers
  // ==========================================================================

  logic                 stage1_valid;
  logic [1:0]           stage1_op;
  logic                 stage1_class;
  logic                 stage1_add;
  logic                 stage1_origin;
  logic [TAG_BITS-1:0]  stage1_tag;
  logic [DATA_BITS-1:0] stage1_data;
  logic [TAG_BITS-1:0]  select_tag;
  logic [1:0]           select_op;
  logic                 select_pass;
  logic                 select_bank;

  always_comb begin
    if (select_phase1) begin
      select_tag = phase1_flit[FLIT_BITS-1:DATA_BITS];
    end else if (select_phase2) begin
      select_tag = phase2_flit[FLIT_BITS-1:DATA_BITS];
    end else begin
      select_tag = job_tag;
    end
  end

  always_comb begin
    if (select_phase1 && phase1_turn) begin
      select_op = OP_TURN;
    end else if (select_phase2 && phase2_result) begin
      select_op = OP_RESULT;
    end else begin
      select_op = OP_TX;
    end
  end

  assign select_pass = (select_phase1 && !phase1_adds) || (select_phase2 && !phase2_adds);
  assign select_bank = (select_phase2 && phase2_adds) || (select_origin && job_phase2);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid    <= 1'b0;
      opd_req_valid   <= 1'b0;
      trk_event_valid <= 1'b0;
      trk_event_kind  <= EVENT_READ_STAGING;
      trk_drop        <= 1'b0;
    end else begin
      stage1_valid    <= issue;
      opd_req_valid   <= (issue_phase1 && phase1_adds) || (select_origin && !job_phase2);
      trk_event_valid <= issue;
      trk_drop        <= drop || drop_busy;
      if (select_any) begin
        if (select_pass) begin
          trk_event_kind <= EVENT_PASS;
        end else if (select_bank) begin
          trk_event_kind <= EVENT_READ_OPERAND;
        end else begin
          trk_event_kind <= EVENT_READ_STAGING;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_any) begin
      stage1_op     <= select_op;
      stage1_class  <= select_phase2 || (select_origin && job_phase2);
      stage1_add    <= (select_phase1 && phase1_adds) || (select_phase2 && phase2_adds);
      stage1_origin <= select_origin;
    end
  end

  are_gated_register #(
    .WIDTH (TAG_BITS)
  ) u_stage1_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (reset),
    .enable  (select_any),
    .d       (select_tag),
    .q       (stage1_tag)
  );

  are_gated_register #(
    .WIDTH (DATA_BITS)
  ) u_stage1_data (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (select_phase1 || select_phase2),
    .d       (select_phase2 ? phase2_flit[DATA_BITS-1:0] : phase1_flit[DATA_BITS-1:0]),
    .q       (stage1_data)
  );

  // The request port has its own copy of the stage-1 tag, so that its
  // flops drive nothing but the port. The output budget leaves too little
  // for a shared flop and its buffering.
  logic [TAG_BITS-1:0] request_tag;

  are_gated_register #(
    .WIDTH (TAG_BITS)
  ) u_request_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (reset),
    .enable  (select_any),
    .d       (select_tag),
    .q       (request_tag)
  );

  assign opd_req_context   = request_tag[TAG_BITS-1 -: CONTEXT_BITS];
  assign opd_req_word      = request_tag[WORD_BITS-1:0];
  assign trk_event_context = stage1_tag[TAG_BITS-1 -: CONTEXT_BITS];

  // ==========================================================================
  // Stages 2 to 5: matched delay of the operand read
  // ==========================================================================

  logic                 stage2_valid;
  logic [1:0]           stage2_op;
  logic                 stage2_class;
  logic                 stage2_add;
  logic                 stage2_origin;
  logic [FLIT_BITS-1:0] stage2_flit;
  logic                 stage3_valid;
  logic [1:0]           stage3_op;
  logic                 stage3_class;
  logic                 stage3_add;
  logic                 stage3_origin;
  logic [FLIT_BITS-1:0] stage3_flit;
  logic                 stage4_valid;
  logic [1:0]           stage4_op;
  logic                 stage4_class;
  logic                 stage4_add;
  logic [FLIT_BITS-1:0] stage4_flit;
  logic                 stage5_valid;
  logic [1:0]           stage5_op;
  logic                 stage5_class;
  logic [TAG_BITS-1:0]  stage5_tag;
  logic [3:0]           stage5_add_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_op     <= stage1_op;
    stage2_class  <= stage1_class;
    stage2_add    <= stage1_add;
    stage2_origin <= stage1_origin;
    stage3_op     <= stage2_op;
    stage3_class  <= stage2_class;
    stage3_add    <= stage2_add;
    stage3_origin <= stage2_origin;
    stage4_op     <= stage3_op;
    stage4_class  <= stage3_class;
    stage4_add    <= stage3_add;
    stage5_op     <= stage4_op;
    stage5_class  <= stage4_class;
  end

  are_gated_register #(
    .WIDTH (FLIT_BITS)
  ) u_stage2_flit (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage1_valid),
    .d       ({stage1_tag, stage1_data}),
    .q       (stage2_flit)
  );

  are_gated_register #(
    .WIDTH (FLIT_BITS)
  ) u_stage3_flit (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage2_valid),
    .d       (stage2_flit),
    .q       (stage3_flit)
  );

  are_gated_register #(
    .WIDTH (FLIT_BITS)
  ) u_stage4_flit (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage3_valid),
    .d       (stage3_flit),
    .q       (stage4_flit)
  );

  are_gated_register #(
    .WIDTH (TAG_BITS)
  ) u_stage5_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage4_valid),
    .d       (stage4_flit[FLIT_BITS-1:DATA_BITS]),
    .q       (stage5_tag)
  );

  // Add mask, one flop per adder. A phase-2 add covers elements 2k[0] and
  // 2k[0]+1 of the word. keep stops synthesis from merging the flops of two
  // elements that always share a value.
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_mask
    (* keep *)
    always_ff @(posedge clk) begin
      stage5_add_mask[e] <= stage4_add && (!stage4_class || (stage4_flit[DATA_BITS] == 1'(e / 2)));
    end
  end

  // ==========================================================================
  // Partial-bank operand read
  // ==========================================================================

  // The read leaves from stage 2, so that the bank's data register is
  // loaded in the same cycle as the staging crossbar register.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read_valid <= 1'b0;
    end else begin
      bank_read_valid <= stage1_valid && stage1_class && (stage1_add || stage1_origin);
    end
  end

  assign bank_read_address = {1'b0, stage2_flit[DATA_BITS+WORD_BITS+3:DATA_BITS+WORD_BITS+1], stage2_flit[DATA_BITS+4:DATA_BITS+1]};

  // ==========================================================================
  // Adder operands
  // ==========================================================================

  // Both operands are selected before their registers, so that the adders
  // start straight from flops. Addition is commutative, so a phase-1 add
  // takes the staging operand on a and the flit on b. Elements that are not
  // added copy input a, which is the flit for a phase-2 add or a pass and
  // the operand for an origination.
  //
  //   operation          a                   b
  //   phase-1 add        staging operand     flit
  //   phase-2 add        flit                bank operand
  //   pass               flit                (unused)
  //   phase-1 origin     staging operand     (unused)
  //   phase-2 origin     bank operand        (unused)
  logic [ELEMENTS-1:0]  stage4_take_staging;
  logic [ELEMENTS-1:0]  stage4_take_bank;
  logic [DATA_BITS-1:0] first_select;
  logic [DATA_BITS-1:0] stage5_first;
  logic [DATA_BITS-1:0] stage5_second;

  // Input a select, one copy per adder to keep its fanout local. keep stops
  // synthesis from merging the copies.
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      stage4_take_staging[e] <= !stage3_class && (stage3_add || stage3_origin);
      stage4_take_bank[e]    <= stage3_class && stage3_origin;
    end
  end

  // The staging operand is registered at the input in its arrival cycle
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_first
    always_comb begin
      if (stage4_take_staging[e]) begin
        first_select[32*e +: 32] = opd_data[32*e +: 32];
      end else if (stage4_take_bank[e]) begin
        first_select[32*e +: 32] = bank_read_data[32*e +: 32];
      end else begin
        first_select[32*e +: 32] = stage4_flit[32*e +: 32];
      end
    end
  end

  are_gated_register #(
    .WIDTH (DATA_BITS)
  ) u_stage5_first (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage4_valid),
    .d       (first_select),
    .q       (stage5_first)
  );

  are_gated_register #(
    .WIDTH (DATA_BITS)
  ) u_stage5_second (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage4_valid && stage4_add),
    .d       (stage4_class ? bank_read_data : stage4_flit[DATA_BITS-1:0]),
    .q       (stage5_second)
  );

  // ==========================================================================
  // Stages 6 to 8: adders
  // ==========================================================================

  logic [DATA_BITS-1:0] sum;

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_adder
    are_fp32_add u_add (
      .clk        (clk),
      .add_enable (stage5_add_mask[e]),
      .a          (stage5_first[32*e +: 32]),
      .b          (stage5_second[32*e +: 32]),
      .sum        (sum[32*e +: 32])
    );
  end

  logic                stage6_valid;
  logic [1:0]          stage6_op;
  logic                stage6_class;
  logic [TAG_BITS-1:0] stage6_tag;
  logic                stage7_valid;
  logic [1:0]          stage7_op;
  logic                stage7_class;
  logic [TAG_BITS-1:0] stage7_tag;
  logic                stage8_valid;
  logic [1:0]          stage8_op;
  logic                stage8_class;
  logic [TAG_BITS-1:0] stage8_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_op    <= stage5_op;
    stage6_class <= stage5_class;
    stage7_op    <= stage6_op;
    stage7_class <= stage6_class;
    stage8_op    <= stage7_op;
    stage8_class <= stage7_class;
  end

  are_gated_register #(
    .WIDTH (TAG_BITS)
  ) u_stage6_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage5_valid),
    .d       (stage5_tag),
    .q       (stage6_tag)
  );

  are_gated_register #(
    .WIDTH (TAG_BITS)
  ) u_stage7_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage6_valid),
    .d       (stage6_tag),
    .q       (stage7_tag)
  );

  are_gated_register #(
    .WIDTH (TAG_BITS)
  ) u_stage8_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage7_valid),
    .d       (stage7_tag),
    .q       (stage8_tag)
  );

  // ==========================================================================
  // Stale flits in the pipeline
  // ==========================================================================

  // A flit in the pipeline when the strobe comes, or issued in the strobe
  // cycle, still reaches its destination, because its place there is
  // reserved. It goes out with CONTEXT_DISCARD, and the destination returns
  // the place without a write or a launch.
  logic [CONTEXT_BITS-1:0] stage1_context;
  logic [CONTEXT_BITS-1:0] stage2_context;
  logic [CONTEXT_BITS-1:0] stage3_context;
  logic [CONTEXT_BITS-1:0] stage4_context;
  logic [CONTEXT_BITS-1:0] stage5_context;
  logic [CONTEXT_BITS-1:0] stage6_context;
  logic [CONTEXT_BITS-1:0] stage7_context;
  logic [CONTEXT_BITS-1:0] stage8_context;
  logic                    stage2_discard;
  logic                    stage3_discard;
  logic                    stage4_discard;
  logic                    stage5_discard;
  logic                    stage6_discard;
  logic                    stage7_discard;
  logic                    stage8_discard;
  logic                    stream_discard;

  assign stage1_context = stage1_tag[TAG_BITS-1 -: CONTEXT_BITS];
  assign stage2_context = stage2_flit[FLIT_BITS-1 -: CONTEXT_BITS];
  assign stage3_context = stage3_flit[FLIT_BITS-1 -: CONTEXT_BITS];
  assign stage4_context = stage4_flit[FLIT_BITS-1 -: CONTEXT_BITS];
  assign stage5_context = stage5_tag[TAG_BITS-1 -: CONTEXT_BITS];
  assign stage6_context = stage6_tag[TAG_BITS-1 -: CONTEXT_BITS];
  assign stage7_context = stage7_tag[TAG_BITS-1 -: CONTEXT_BITS];
  assign stage8_context = stage8_tag[TAG_BITS-1 -: CONTEXT_BITS];

  // Stage 1 holds the flit issued in the strobe cycle one cycle later, so it
  // is also judged against the late copy
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_discard <= 1'b0;
      stage3_discard <= 1'b0;
      stage4_discard <= 1'b0;
      stage5_discard <= 1'b0;
      stage6_discard <= 1'b0;
      stage7_discard <= 1'b0;
      stage8_discard <= 1'b0;
    end else begin
      stage2_discard <= (abort_valid && (stage1_context == abort_context)) || (abort_late_valid && (stage1_context == abort_late_context));
      stage3_discard <= stage2_discard || (abort_valid && (stage2_context == abort_context));
      stage4_discard <= stage3_discard || (abort_valid && (stage3_context == abort_context));
      stage5_discard <= stage4_discard || (abort_valid && (stage4_context == abort_context));
      stage6_discard <= stage5_discard || (abort_valid && (stage5_context == abort_context));
      stage7_discard <= stage6_discard || (abort_valid && (stage6_context == abort_context));
      stage8_discard <= stage7_discard || (abort_valid && (stage7_context == abort_context));
    end
  end

  assign stream_discard = stage8_discard || (abort_valid && (stage8_context == abort_context));

  // ==========================================================================
  // Stage 9: stream output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_out_valid  <= 1'b0;
      fwd_out_op     <= OP_TX;
      fwd_out_target <= 2'd0;
      fwd_out_class  <= 1'b0;
    end else begin
      fwd_out_valid <= stage8_valid;
      if (stage8_valid) begin
        fwd_out_op     <= stage8_op;
        fwd_out_target <= (stage8_op == OP_TURN) ? turn_target : 2'd0;
        fwd_out_class  <= stage8_class;
      end
    end
  end

  are_gated_register #(
    .WIDTH (FLIT_BITS)
  ) u_stream_flit (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (stage8_valid),
    .d       ({stream_discard ? CONTEXT_DISCARD : stage8_context, stage8_tag[TAG_BITS-CONTEXT_BITS-1:0], sum}),
    .q       (fwd_out_flit)
  );

endmodule
