// =============================================================================
// are_tracker.sv -- context states, phase release and origination jobs
// =============================================================================

module are_tracker
  import are_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic [3:0]                        event_valid,
  input  logic [3:0][1:0]                   event_kind,
  input  logic [3:0][CONTEXT_BITS-1:0]      event_context,
  input  logic [3:0]                        write_valid,
  input  logic [3:0]                        write_kind,
  input  logic [3:0][CONTEXT_BITS-1:0]      write_context,
  input  logic [3:0]                        drop,
  input  logic [3:0]                        link_up,

  output logic [TRACKER_CONTEXTS-1:0]       staged,
  output logic [TRACKER_CONTEXTS-1:0]       released,

  output logic [3:0]                        origin_valid,
  output logic [3:0][CONTEXT_BITS-1:0]      origin_context,
  input  logic [3:0]                        origin_ready,
  output logic [1:0][CONTEXT_BITS-1:0]      gate_context,
  input  logic [1:0]                        gate_pending,

  input  logic                              command_valid,
  input  logic [1:0]                        command_op,
  input  logic [CONTEXT_BITS-1:0]           command_context,
  output logic                              abort_valid,
  output logic [CONTEXT_BITS-1:0]           abort_context,

  input  logic [CONTEXT_BITS-1:0]           arrival_context,
  output logic                              arrival_open,
  input  logic [CONTEXT_BITS-1:0]           ingest_context,
  input  logic                              beat_accept,
  input  logic                              beat_drop,
  input  logic [2:0]                        beat_discard,

  input  logic [CONTEXT_BITS-1:0]           query_context,
  output logic [2:0]                        query_state,
  output logic                              query_failed,
  input  logic                              read_out_valid,
  input  logic [CONTEXT_BITS-1:0]           read_out_context,
  output logic [1:0][1:0]                   result_port,

  output logic [3:0][15:0]                  drop_count,
  output logic [15:0]                       command_errors,
  output logic [15:0]                       ingest_errors,

  input  logic [3:0]                        add_phase,
  input  logic [3:0][1:0]                   turn_target,
  input  logic [3:0][9:0]                   pass_count,
  output logic                              idle,
  output logic [1:0]                        group_busy
);

  localparam int CONTEXTS    = TRACKER_CONTEXTS;
  localparam int HALF        = (CONTEXTS + 1) / 2;
  localparam int INDEX_BITS  = CONTEXT_BITS - 1;
  localparam int WORK_BITS   = 12;
  localparam int REGIONS     = (CONTEXTS + 15) / 16;
  localparam int SPACE       = 1 << CONTEXT_BITS;

  // ===========================================================================
  // Partition event registers
  // ===========================================================================

  logic [3:0]                   event_valid_q;
  logic [3:0][1:0]              event_kind_q;
  logic [3:0][CONTEXT_BITS-1:0] event_context_q;
  logic [3:0]                   write_valid_q;
  logic [3:0]                   write_kind_q;
  logic [3:0][CONTEXT_BITS-1:0] write_context_q;
  logic [3:0]                   drop_q;
  logic [3:0]                   link_up_q;
  logic [3:0]                   link_up_last;
  logic                         link_down;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid_q <= '0;
      write_valid_q <= '0;
      drop_q        <= '0;
      link_up_q     <= '0;
      link_up_last  <= '0;
    end else begin
      event_valid_q <= event_valid;
      write_valid_q <= write_valid;
      drop_q        <= drop;
      link_up_q     <= link_up;
      link_up_last  <= link_up_q;
    end
  end

  always_ff @(posedge clk) begin
    event_kind_q    <= event_kind;
    event_context_q <= event_context;
    write_kind_q    <= write_kind;
    write_context_q <= write_context;
  end

  assign link_down = |(link_up_last & ~link_up_q);

  // ===========================================================================
  // Roles from the configuration
  // ===========================================================================

  // Job class {phase 2, set type}: a lane with add_phase 0 originates phase 1
  // of its own dimension's set type, one with add_phase 1 phase 2 of the
  // other set type. The lowest lane of a class serves it.
  logic [3:0][1:0]           lane_class;
  logic [3:0]                lane_serves;
  logic [1:0][1:0]           turn_port;
  logic [1:0][WORK_BITS-1:0] work_start;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_class[p] <= {add_phase[p], ~1'(p % 2) ^ add_phase[p]};
    end

    always_comb begin
      lane_serves[p] = 1'b1;
      for (int q = 0; q < p; q++) begin
        if (lane_class[q] == lane_class[p]) begin
          lane_serves[p] = 1'b0;
        end
      end
    end
  end

  // Turned sums land where the phase-1 lane's turn target points, results
  // opposite the lane that adds the set type's phase 2. Work starts at
  // minus the events still to come once staged: staging reads, operand
  // reads and the passes of the row and column lanes that pass the set
  // type (a row lane passes its add_phase's other set type, a column lane
  // its own).
  for (genvar t = 0; t < 2; t++) begin : g_set_type
    logic [1:0] turn_port_next;
    logic [1:0] result_port_next;
    logic [9:0] row_pass;
    logic [9:0] column_pass;

    always_comb begin
      turn_port_next   = '0;
      result_port_next = '0;
      for (int p = 3; p >= 0; p--) begin
        if (lane_class[p] == {1'b0, 1'(t)}) begin
          turn_port_next = turn_target[p];
        end
        if (lane_class[p] == {1'b1, 1'(t)}) begin
          result_port_next = 2'(p) ^ 2'd2;
        end
      end
      row_pass    = ({10{add_phase[1] != 1'(t)}} & pass_count[1]) | ({10{add_phase[3] != 1'(t)}} & pass_count[3]);
      column_pass = ({10{add_phase[0] == 1'(t)}} & pass_count[0]) | ({10{add_phase[2] == 1'(t)}} & pass_count[2]);
    end

    always_ff @(posedge clk) begin
      turn_port[t]   <= turn_port_next;
      result_port[t] <= result_port_next;
      work_start[t]  <= ~(WORK_BITS'(row_pass) + WORK_BITS'(column_pass) + WORK_BITS'(STAGING_READS + OPERAND_READS - 1));
    end
  end

  // ===========================================================================
  // Commands
  // ===========================================================================

  logic [CONTEXTS-1:0]   state_staged;
  logic [CONTEXTS-1:0]   state_released;
  logic [CONTEXTS-1:0]   state_step;
  logic [CONTEXTS-1:0]   state_failed;
  logic [CONTEXTS-1:0]   occupied;

  assign occupied = state_staged | state_step;
  assign staged   = state_staged;
  assign released = state_released;
  assign idle     = ~|state_staged;

  // A group is busy while one of its contexts is not FREE or is being opened
  for (genvar g = 0; g < 2; g++) begin : g_busy
    always_comb begin
      group_busy[g] = command_valid & (command_op == COMMAND_OPEN) & (command_context[0] == 1'(g));
      for (int c = g; c < CONTEXTS; c += 2) begin
        group_busy[g] = group_busy[g] | occupied[c];
      end
    end
  end

  // Lookups index the whole context space; contexts out of range read FREE
  logic [SPACE-1:0]      staged_space;
  logic [SPACE-1:0]      released_space;
  logic [SPACE-1:0]      step_space;
  logic [SPACE-1:0]      failed_space;
  logic [SPACE-1:0]      occupied_space;

  assign staged_space   = SPACE'(state_staged);
  assign released_space = SPACE'(state_released);
  assign step_space     = SPACE'(state_step);
  assign failed_space   = SPACE'(state_failed);
  assign occupied_space = SPACE'(occupied);

  logic                    command_in_range;
  logic [2:0]              command_state;
  logic                    region_busy;
  logic                    open_ok;
  logic                    start_ok;
  logic                    abort_ok;
  logic                    command_error;
  logic [CONTEXT_BITS-1:0] region_member;

  // Contexts equal modulo 16 share a partial-bank operand region
  always_comb begin
    command_in_range = command_context < CONTEXT_BITS'(CONTEXTS);
    command_state    = {staged_space[command_context], released_space[command_context], step_space[command_context]};
    region_busy      = 1'b0;
    for (int k = 0; k < REGIONS; k++) begin
      region_member = {3'(k), command_context[3:0]};
      if (3'(k) != command_context[6:4]) begin
        region_busy = region_busy | occupied_space[region_member];
      end
    end
    open_ok       = (command_op == COMMAND_OPEN) & command_in_range & (command_state == 3'b000) & ~region_busy;
    start_ok      = (command_op == COMMAND_START) & command_in_range & (command_state == 3'b100);
    abort_ok      = (command_op == COMMAND_ABORT) & command_in_range;
    command_error = command_valid & ~(open_ok | start_ok | abort_ok);
    abort_valid   = command_valid & abort_ok;
    abort_context = command_context;
  end

  // ===========================================================================
  // Ingest beats, counted per group
  // ===========================================================================

  // A group's contexts are ingested one after another, so one count per
  // group follows the context being filled. After its last beat the context
  // drains: it stays OPEN until the write queues hold none of its words. The
  // queue check is registered in staging, so the drain waits one cycle for a
  // check that already sees the last beat's words.
  logic [1:0]                   fill_active;
  logic [1:0][CONTEXT_BITS-1:0] fill_context;
  logic [1:0][7:0]              fill_beats;
  logic [1:0]                   fill_match;
  logic [1:0]                   fill_last;
  logic [1:0]                   fill_done;
  logic                         fill_group;
  logic [1:0]                   drain_valid;
  logic [1:0]                   drain_checked;
  logic [1:0][CONTEXT_BITS-1:0] drain_context;
  logic [1:0]                   drain_stage;

  assign arrival_open = ~staged_space[arrival_context] & step_space[arrival_context];
  assign fill_group   = ingest_context[0];

  for (genvar g = 0; g < 2; g++) begin : g_fill
    logic group_accept;
    logic drain_abort;

    assign fill_match[g]  = fill_active[g] & (fill_context[g] == ingest_context);
    assign fill_last[g]   = fill_beats[g] == 8'(CHUNK_BEATS - 1);
    assign group_accept   = beat_accept & (fill_group == 1'(g));
    assign fill_done[g]   = group_accept & fill_match[g] & fill_last[g];
    assign drain_abort    = abort_valid & (abort_context == drain_context[g]);
    assign drain_stage[g] = drain_valid[g] & drain_checked[g] & ~gate_pending[g];

    always_ff @(posedge clk) begin
      if (reset) begin
        drain_valid[g]   <= 1'b0;
        drain_checked[g] <= 1'b0;
      end else if (fill_done[g]) begin
        drain_valid[g]   <= 1'b1;
        drain_checked[g] <= 1'b0;
      end else if (drain_stage[g] | drain_abort) begin
        drain_valid[g]   <= 1'b0;
        drain_checked[g] <= 1'b0;
      end else begin
        drain_checked[g] <= drain_valid[g];
      end
    end

    always_ff @(posedge clk) begin
      if (fill_done[g]) begin
        drain_context[g] <= ingest_context;
      end
    end

    assign gate_context[g] = drain_context[g];

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_active[g] <= 1'b0;
      end else if (group_accept) begin
        fill_active[g] <= ~(fill_match[g] & fill_last[g]);
      end else if (abort_valid & (abort_context == fill_context[g])) begin
        fill_active[g] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (group_accept) begin
        fill_context[g] <= ingest_context;
        if (fill_match[g]) begin
          fill_beats[g] <= fill_beats[g] + 8'd1;
        end else begin
          fill_beats[g] <= 8'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Read-back lookup
  // ===========================================================================

  logic [2:0] query_code;

  always_comb begin
    query_code   = {staged_space[query_context], released_space[query_context], step_space[query_context]};
    query_failed = failed_space[query_context];
    case (query_code)
      3'b001:  query_state = STATE_OPEN;
      3'b100:  query_state = STATE_STAGED;
      3'b101:  query_state = STATE_STARTED;
      3'b110:  query_state = STATE_RELEASED;
      3'b111:  query_state = STATE_COMPLETE;
      default: query_state = STATE_FREE;
    endcase
  end

  // ===========================================================================
  // Origination job classes
  // ===========================================================================

  logic [CONTEXTS-1:0]           phase1_pending;
  logic [CONTEXTS-1:0]           phase2_pending;
  logic [3:0][HALF-1:0]          class_pick;
  logic [3:0]                    hold_valid;
  logic [3:0][INDEX_BITS-1:0]    hold_index;
  logic [3:0]                    class_offer;
  logic [3:0]                    class_ready;
  logic [3:0]                    class_load;

  // Lowest pending context first. Jobs arrive far slower than a lane takes
  // them, so no context waits long.
  for (genvar k = 0; k < 4; k++) begin : g_class
    logic [HALF-1:0]       pending;
    logic [HALF-1:0]       pick;
    logic [INDEX_BITS-1:0] pick_index;
    logic                  seen;
    logic                  abort_hold;

    for (genvar i = 0; i < HALF; i++) begin : g_member
      if (2 * i + k % 2 < CONTEXTS) begin : g_present
        assign pending[i] = (k < 2) ? phase1_pending[2 * i + k % 2] : phase2_pending[2 * i + k % 2];
      end else begin : g_absent
        assign pending[i] = 1'b0;
      end
    end

    always_comb begin
      seen       = 1'b0;
      pick_index = '0;
      for (int i = 0; i < HALF; i++) begin
        pick[i]    = pending[i] & ~seen;
        seen       = seen | pending[i];
        pick_index = pick_index | ({INDEX_BITS{pick[i]}} & INDEX_BITS'(i));
      end
    end

    assign class_pick[k]    = pick;

    always_comb begin
      class_offer[k] = hold_valid[k];
      abort_hold     = abort_valid & (abort_context == {hold_index[k], 1'(k % 2)});
      class_load[k]  = (~hold_valid[k] | (class_offer[k] & class_ready[k])) & (|pending) & ~abort_valid;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        hold_valid[k] <= 1'b0;
      end else if (class_load[k]) begin
        hold_valid[k] <= 1'b1;
      end else if ((class_offer[k] & class_ready[k]) | abort_hold) begin
        hold_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (class_load[k]) begin
        hold_index[k] <= pick_index;
      end
    end

    always_comb begin
      class_ready[k] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (lane_serves[p] & (lane_class[p] == 2'(k))) begin
          class_ready[k] = class_ready[k] | origin_ready[p];
        end
      end
    end
  end

  // Lane hand-off
  for (genvar p = 0; p < 4; p++) begin : g_origin
    logic [1:0] class_index;

    assign class_index       = lane_class[p];
    assign origin_valid[p]   = lane_serves[p] & class_offer[class_index];
    assign origin_context[p] = {hold_index[class_index], class_index[0]};
  end

  // ===========================================================================
  // Contexts
  // ===========================================================================

  // One write port of each kind serves a set type
  logic [1:0]                   turn_valid;
  logic [1:0][CONTEXT_BITS-1:0] turn_context;
  logic [1:0]                   result_valid;
  logic [1:0][CONTEXT_BITS-1:0] result_context;

  for (genvar t = 0; t < 2; t++) begin : g_write_port
    assign turn_valid[t]     = write_valid_q[turn_port[t]] & ~write_kind_q[turn_port[t]];
    assign turn_context[t]   = write_context_q[turn_port[t]];
    assign result_valid[t]   = write_valid_q[result_port[t]] & write_kind_q[result_port[t]];
    assign result_context[t] = write_context_q[result_port[t]];
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [3:0] event_hit;
    logic       command_hit;
    logic [2:0] state;

    for (genvar p = 0; p < 4; p++) begin : g_event
      assign event_hit[p] = event_valid_q[p] & (event_kind_q[p] != 2'd3) & (event_context_q[p] == CONTEXT_BITS'(c));
    end

    assign command_hit = command_valid & (command_context == CONTEXT_BITS'(c));

    are_tracker_context #(
      .WORK_BITS (WORK_BITS)
    ) u_context (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .event_hit      (event_hit),
      .turn_hit       (turn_valid[c % 2] & (turn_context[c % 2] == CONTEXT_BITS'(c))),
      .result_hit     (result_valid[c % 2] & (result_context[c % 2] == CONTEXT_BITS'(c))),
      .staging_done   (drain_stage[c % 2] & (drain_context[c % 2] == CONTEXT_BITS'(c))),
      .open_command   (command_hit & open_ok),
      .start_command  (command_hit & start_ok),
      .free_command   ((command_hit & abort_ok) | (read_out_valid & (read_out_context == CONTEXT_BITS'(c)))),
      .link_down      (link_down),
      .phase1_taken   (class_load[c % 2] & class_pick[c % 2][c / 2]),
      .phase2_taken   (class_load[2 + c % 2] & class_pick[2 + c % 2][c / 2]),
      .work_start     (work_start[c % 2]),
      .state          (state),
      .failed         (state_failed[c]),
      .phase1_pending (phase1_pending[c]),
      .phase2_pending (phase2_pending[c])
    );

    assign state_staged[c]   = state[2];
    assign state_released[c] = state[1];
    assign state_step[c]     = state[0];
  end

  // ===========================================================================
  // Error and drop counters, saturating
  // ===========================================================================

  // Counted a cycle late, off the command and ingest paths. Beats discarded
  // from the write queues by an ABORT arrive as a registered count.
  logic        command_error_q;
  logic        beat_drop_q;
  logic [16:0] ingest_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_error_q <= 1'b0;
      beat_drop_q     <= 1'b0;
    end else begin
      command_error_q <= command_error;
      beat_drop_q     <= beat_drop;
    end
  end

  assign ingest_sum = 17'(ingest_errors) + 17'(beat_drop_q) + 17'(beat_discard);

  for (genvar p = 0; p < 4; p++) begin : g_drop
    always_ff @(posedge clk) begin
      if (reset) begin
        drop_count[p] <= '0;
      end else if (drop_q[p] & ~&drop_count[p]) begin
        drop_count[p] <= drop_count[p] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_errors <= '0;
      ingest_errors  <= '0;
    end else begin
      if (command_error_q & ~&command_errors) begin
        command_errors <= command_errors + 16'd1;
      end
      if (beat_drop_q | (|beat_discard)) begin
        ingest_errors <= ingest_sum[16] ? 16'hFFFF : ingest_sum[15:0];
      end
    end
  end

endmodule
