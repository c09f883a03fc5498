// =============================================================================
// are_tm_in.sv -- tile-memory ingest data and command channels
// =============================================================================

module are_tm_in
  import are_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    tm_in_valid,
  output logic                    tm_in_ready,
  input  logic [CONTEXT_BITS-1:0] tm_in_context,
  input  logic [7:0]              tm_in_beat,
  input  logic [2*DATA_BITS-1:0]  tm_in_data,
  input  logic [1:0][15:0]        upper_pairs,

  input  logic                    tm_in_cmd_valid,
  output logic                    tm_in_cmd_ready,
  input  logic [1:0]              tm_in_cmd_op,
  input  logic [CONTEXT_BITS-1:0] tm_in_cmd_context,

  output logic                    beat_valid,
  output logic [CONTEXT_BITS-1:0] beat_context,
  output logic [4:0]              beat_pair,
  output logic [2:0]              beat_bank_low,
  output logic [2:0]              beat_bank_high,
  output logic [7:0]              beat_row_low,
  output logic [7:0]              beat_row_high,
  output logic [2*DATA_BITS-1:0]  beat_data,
  output logic                    beat_open,
  input  logic                    beat_take,

  output logic [CONTEXT_BITS-1:0] arrival_context,
  input  logic                    arrival_open,
  input  logic                    abort_valid,
  input  logic [CONTEXT_BITS-1:0] abort_context,

  output logic                    command_valid,
  output logic [1:0]              command_op,
  output logic [CONTEXT_BITS-1:0] command_context
);

  // ---------------------------------------------------------------------------
  // Slot map of the arriving beat
  // ---------------------------------------------------------------------------

  // The low word is slice 2m of the beat and always takes the even slot of
  // a pair, and the high word the odd slot.
  logic [5:0] arrival_slot;
  logic [5:0] arrival_slot_high;
  logic [2:0] arrival_bank_low;
  logic [2:0] arrival_bank_high;
  logic [3:0] arrival_row_low;
  logic [3:0] arrival_row_high;
  logic [15:0] arrival_upper;

  assign arrival_upper = upper_pairs[tm_in_context[0]];

  are_slot_map u_slot_map_low (
    .context_index (tm_in_context[CONTEXT_BITS-1:1]),
    .slice         ({tm_in_beat[7:4], 1'b0}),
    .word          (tm_in_beat[3:0]),
    .upper_pairs   (arrival_upper),
    .slot          (arrival_slot),
    .bank          (arrival_bank_low),
    .row_high      (arrival_row_low)
  );

  are_slot_map u_slot_map_high (
    .context_index (tm_in_context[CONTEXT_BITS-1:1]),
    .slice         ({tm_in_beat[7:4], 1'b1}),
    .word          (tm_in_beat[3:0]),
    .upper_pairs   (arrival_upper),
    .slot          (arrival_slot_high),
    .bank          (arrival_bank_high),
    .row_high      (arrival_row_high)
  );

  // ---------------------------------------------------------------------------
  // Two-entry beat buffer
  // ---------------------------------------------------------------------------

  // Two entries keep the registered ready at one beat per cycle. The head's
  // control fields are kept in their own register so that the dispatch
  // logic starts from flops rather than from the read-pointer mux.
  localparam int CONTROL_BITS = CONTEXT_BITS + 5 + 3 + 3 + 4 + 4 + 4;

  logic [1:0]                   entry_valid;
  logic [1:0][CONTROL_BITS-1:0] entry_control;
  logic [1:0][2*DATA_BITS-1:0]  entry_data;
  logic [CONTROL_BITS-1:0]      arrival_control;
  logic [CONTROL_BITS-1:0]      head_control;
  logic [CONTROL_BITS-1:0]      head_control_next;
  logic                         head_valid;
  logic                         write_pointer;
  logic                         read_pointer;
  logic                         read_pointer_next;
  logic                         accept;
  logic [1:0]                   entry_load;
  logic [1:0]                   valid_next;

  assign accept          = tm_in_valid & tm_in_ready;
  assign arrival_control = {tm_in_context, arrival_slot[5:1], arrival_bank_low, arrival_bank_high, arrival_row_low, arrival_row_high,
                            tm_in_beat[3:0]};

  always_comb begin
    entry_load = 2'b00;
    entry_load[write_pointer] = accept;
  end

  always_comb begin
    valid_next = entry_valid;
    if (beat_take) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      valid_next[write_pointer] = 1'b1;
    end
    read_pointer_next = read_pointer ^ beat_take;
  end

  // beat_take comes late from the staging buffer at the centre, so both
  // possible heads are built first and the take only selects between them.
  logic [CONTROL_BITS-1:0] head_held;
  logic [CONTROL_BITS-1:0] head_taken;

  always_comb begin
    if (accept & (write_pointer == read_pointer)) begin
      head_held = arrival_control;
    end else begin
      head_held = entry_control[read_pointer];
    end
    if (accept & (write_pointer != read_pointer)) begin
      head_taken = arrival_control;
    end else begin
      head_taken = entry_control[~read_pointer];
    end
    head_control_next = beat_take ? head_taken : head_held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= 2'b00;
      head_valid    <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      tm_in_ready   <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      head_valid    <= valid_next[read_pointer_next];
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer_next;
      tm_in_ready   <= ~&valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head_control <= head_control_next;
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    are_gated_register #(
      .WIDTH (CONTROL_BITS + 2 * DATA_BITS)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (1'b0),
      .enable  (entry_load[e]),
      .d       ({arrival_control, tm_in_data}),
      .q       ({entry_control[e], entry_data[e]})
    );
  end

  logic [3:0] head_row_low;
  logic [3:0] head_row_high;
  logic [3:0] head_word;

  // Head of the buffer
  assign beat_valid    = head_valid;
  assign beat_data     = entry_data[read_pointer];
  assign {beat_context, beat_pair, beat_bank_low, beat_bank_high, head_row_low, head_row_high, head_word} = head_control;
  assign beat_row_low  = {head_row_low, head_word};
  assign beat_row_high = {head_row_high, head_word};

  // ---------------------------------------------------------------------------
  // Beat verdict
  // ---------------------------------------------------------------------------

  // A beat is judged by its context's state in the cycle after its transfer.
  // That state includes every command transferred before the beat and none
  // transferred with it or later. The verdict is kept with the entry, and an
  // ABORT of the context clears it while the beat waits.
  logic                         arrival_valid;
  logic                         arrival_entry;
  logic [1:0]                   entry_open;
  logic [1:0]                   entry_abort;
  logic                         head_fresh;
  logic                         head_abort;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    arrival_entry   <= write_pointer;
    arrival_context <= tm_in_context;
  end

  for (genvar e = 0; e < 2; e++) begin : g_verdict
    assign entry_abort[e] = abort_valid & (abort_context == entry_control[e][CONTROL_BITS-1 -: CONTEXT_BITS]);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_open[e] <= 1'b0;
      end else if (arrival_valid & (arrival_entry == 1'(e))) begin
        entry_open[e] <= arrival_open & ~entry_abort[e];
      end else begin
        entry_open[e] <= entry_open[e] & ~entry_abort[e];
      end
    end
  end

  assign head_fresh = arrival_valid & (arrival_entry == read_pointer);
  assign head_abort = abort_valid & (abort_context == beat_context);
  assign beat_open  = (head_fresh ? arrival_open : entry_open[read_pointer]) & ~head_abort;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks wait for the first reset, because a simulation may start
  // every register at a random value.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !reset && tm_in_valid) begin
      assert (!arrival_slot[0] && arrival_slot_high == arrival_slot + 6'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Command channel
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      tm_in_cmd_ready <= 1'b0;
      command_valid   <= 1'b0;
    end else begin
      tm_in_cmd_ready <= 1'b1;
      command_valid   <= tm_in_cmd_valid & tm_in_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tm_in_cmd_valid & tm_in_cmd_ready) begin
      command_op      <= tm_in_cmd_op;
      command_context <= tm_in_cmd_context;
    end
  end

endmodule
