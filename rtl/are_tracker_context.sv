// =============================================================================
// are_tracker_context.sv -- state and counts of one tracker context
// =============================================================================

module are_tracker_context
  import are_pkg::*;
#(
  parameter int WORK_BITS = 12
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [3:0]           event_hit,
  input  logic                 turn_hit,
  input  logic                 result_hit,
  input  logic                 staging_done,
  input  logic                 open_command,
  input  logic                 start_command,
  input  logic                 free_command,
  input  logic                 link_down,
  input  logic                 phase1_taken,
  input  logic                 phase2_taken,
  input  logic [WORK_BITS-1:0] work_start,

  output logic [2:0]           state,
  output logic                 failed,
  output logic                 phase1_pending,
  output logic                 phase2_pending
);

  // State code {staged, released, step}: the first two bits drive
  // trk_staged and trk_release straight from their flops.
  localparam logic [2:0] CODE_FREE     = 3'b000;
  localparam logic [2:0] CODE_OPEN     = 3'b001;
  localparam logic [2:0] CODE_STAGED   = 3'b100;
  localparam logic [2:0] CODE_STARTED  = 3'b101;
  localparam logic [2:0] CODE_RELEASED = 3'b110;
  localparam logic [2:0] CODE_COMPLETE = 3'b111;

  logic                 is_open;
  logic                 is_started;
  logic                 is_released;
  logic                 is_complete;
  logic                 stage_now;
  logic                 release_now;
  logic                 complete_now;
  logic [2:0]           increment;
  logic [2:0]           increment_q;
  logic                 event_count;
  logic                 event_count_q;
  logic                 turn_count;
  logic                 result_count;

  // Work starts at minus the events still to come (staging reads, operand
  // reads and passes) and completes at zero. Turns count the phase-1 sums
  // from STAGED on, since another tile may start and turn them first.
  logic [WORK_BITS-1:0] work;
  logic [4:0]           turns;
  logic                 result_written;
  logic                 count_enable;
  logic                 staged_last;

  always_comb begin
    is_open      = state == CODE_OPEN;
    is_started   = state == CODE_STARTED;
    is_released  = state == CODE_RELEASED;
    is_complete  = state == CODE_COMPLETE;
    stage_now    = is_open & staging_done;
    increment    = 3'({2'b00, event_hit[0]} + {2'b00, event_hit[1]} + {2'b00, event_hit[2]} + {2'b00, event_hit[3]});
    turn_count   = turn_hit & state[2] & ~state[1];
    result_count = result_hit & is_released;
    release_now  = is_started & (turns == 5'(TURN_WRITES));
    complete_now = is_released & result_written & (work == '0);
    event_count  = (|event_hit) & state[2];
    count_enable = staged_last | event_count_q | turn_count | result_count;
  end

  // The events are decoded and summed in one cycle and added in the next,
  // because the event registers fan out to every context over the whole die.
  // Completion is seen a cycle later. No event can arrive in the cycle that
  // loads the counts, so a registered sum never meets the load.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_count_q <= 1'b0;
      increment_q   <= '0;
    end else begin
      event_count_q <= event_count;
      increment_q   <= event_count ? increment : 3'd0;
    end
  end

  // The counts are loaded in the cycle after STAGED, before any partition
  // can have seen the context staged and sent an event for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_last <= 1'b0;
    end else begin
      staged_last <= stage_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  logic [WORK_BITS+5:0] count_next;

  always_comb begin
    if (staged_last) begin
      count_next = {work_start, 5'd0, 1'b0};
    end else begin
      count_next = {work + WORK_BITS'(increment_q), turns + 5'(turn_count), result_written | result_count};
    end
  end

  are_gated_register #(
    .WIDTH (WORK_BITS + 6)
  ) u_counts (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (count_enable),
    .d       (count_next),
    .q       ({work, turns, result_written})
  );

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset | free_command) begin
      state <= CODE_FREE;
    end else if (open_command) begin
      state <= CODE_OPEN;
    end else if (stage_now) begin
      state <= CODE_STAGED;
    end else if (start_command) begin
      state <= CODE_STARTED;
    end else if (release_now) begin
      state <= CODE_RELEASED;
    end else if (complete_now) begin
      state <= CODE_COMPLETE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | free_command | open_command) begin
      failed <= 1'b0;
    end else if (link_down & state[2] & ~is_complete) begin
      failed <= 1'b1;
    end
  end

  // Origination jobs
  always_ff @(posedge clk) begin
    if (reset | free_command) begin
      phase1_pending <= 1'b0;
      phase2_pending <= 1'b0;
    end else begin
      if (start_command) begin
        phase1_pending <= 1'b1;
      end else if (phase1_taken) begin
        phase1_pending <= 1'b0;
      end
      if (release_now) begin
        phase2_pending <= 1'b1;
      end else if (phase2_taken) begin
        phase2_pending <= 1'b0;
      end
    end
  end

endmodule
