// =============================================================================
// are_write_queue.sv -- two-entry ingest write queue of one bank
// =============================================================================

module are_write_queue
  import are_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [7:0]              push_row,
  input  logic [CONTEXT_BITS-2:0] push_owner,
  input  logic [DATA_BITS-1:0]    push_data,
  input  logic                    push_low,
  input  logic                    push_partner,
  output logic                    push_entry,
  output logic                    full,

  output logic [1:0]              low_written,
  output logic [1:0]              high_written,
  input  logic [1:0]              partner_written,

  input  logic                    discard,
  input  logic [CONTEXT_BITS-2:0] discard_owner,
  output logic [1:0]              discarded,

  input  logic                    read_enable,
  input  logic [7:0]              read_row,
  input  logic                    check_enable,

  input  logic [CONTEXT_BITS-2:0] query_owner,
  output logic                    query_hit,

  output logic                    macro_enable,
  output logic                    macro_write,
  output logic [7:0]              macro_address,
  output logic [DATA_BITS-1:0]    macro_write_data
);

  localparam int OWNER_BITS = CONTEXT_BITS - 1;

  logic [1:0]                 entry_valid;
  logic [1:0][7:0]            entry_row;
  logic [1:0][OWNER_BITS-1:0] entry_owner;
  logic [1:0][DATA_BITS-1:0]  entry_data;
  logic [1:0]                 entry_low;
  logic [1:0]                 entry_partner;
  logic [1:0]                 entry_cancelled;
  logic [1:0]                 partner_pending;
  logic                       write_pointer;
  logic                       read_pointer;
  logic                       busy;
  logic                       pop;
  logic                       head_cancelled;
  logic [1:0]                 popping;
  logic [1:0]                 valid_next;
  logic [1:0]                 entry_load;

  assign full           = &entry_valid;
  assign busy           = |entry_valid;
  assign pop            = busy & ~read_enable;
  assign head_cancelled = entry_cancelled[read_pointer];
  assign push_entry     = write_pointer;

  always_comb begin
    valid_next = entry_valid;
    entry_load = 2'b00;
    popping    = 2'b00;
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
      popping[read_pointer]    = 1'b1;
    end
    if (push) begin
      valid_next[write_pointer] = 1'b1;
      entry_load[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    are_gated_register #(
      .WIDTH (8 + OWNER_BITS + DATA_BITS + 2)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (1'b0),
      .enable  (entry_load[e]),
      .d       ({push_row, push_owner, push_data, push_low, push_partner}),
      .q       ({entry_row[e], entry_owner[e], entry_data[e], entry_low[e], entry_partner[e]})
    );
  end

  // Macro pins: the lane read wins, the oldest entry writes otherwise. A
  // discarded entry leaves in its turn without a write.
  always_comb begin
    macro_enable     = read_enable | (busy & ~head_cancelled);
    macro_write      = pop & ~head_cancelled;
    macro_write_data = entry_data[read_pointer];
    if (read_enable) begin
      macro_address = read_row;
    end else begin
      macro_address = entry_row[read_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Beat partners and ABORT discard
  // ---------------------------------------------------------------------------

  // The two words of a beat sit in neighbouring banks, the low word's partner
  // in the next bank and the high word's in the one before. Each entry holds
  // its partner's entry index and learns when that partner leaves, so that an
  // ABORT counts every beat with a word still queued exactly once: the low
  // word counts, and a high word counts only when its low word has gone.
  logic [1:0] discard_hit;
  logic [1:0] discard_weight;

  always_comb begin
    low_written  = 2'b00;
    high_written = 2'b00;
    if (pop & partner_pending[read_pointer]) begin
      low_written[entry_partner[read_pointer]]  = entry_low[read_pointer];
      high_written[entry_partner[read_pointer]] = ~entry_low[read_pointer];
    end
    for (int e = 0; e < 2; e++) begin
      discard_hit[e]    = discard & entry_valid[e] & ~entry_cancelled[e] & ~popping[e] & (entry_owner[e] == discard_owner);
      discard_weight[e] = entry_low[e] | ~partner_pending[e] | partner_written[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_cancelled <= 2'b00;
      partner_pending <= 2'b00;
      discarded       <= 2'd0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (entry_load[e]) begin
          entry_cancelled[e] <= 1'b0;
          partner_pending[e] <= 1'b1;
        end else begin
          entry_cancelled[e] <= entry_cancelled[e] | discard_hit[e];
          partner_pending[e] <= partner_pending[e] & ~partner_written[e];
        end
      end
      discarded <= 2'(discard_hit[0] & discard_weight[0]) + 2'(discard_hit[1] & discard_weight[1]);
    end
  end

  // Staging gate: the context still has a word waiting here
  assign query_hit = (entry_valid[0] & ~entry_cancelled[0] & (entry_owner[0] == query_owner))
                   | (entry_valid[1] & ~entry_cancelled[1] & (entry_owner[1] == query_owner));

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A lane read never finds its word still waiting, neither in this cycle
  // nor among the words pushed at its end.
  logic       read_last;
  logic [7:0] read_row_last;
  logic [1:0] waiting_now;
  logic [1:0] waiting_next;

  always_ff @(posedge clk) begin
    read_last     <= read_enable & ~reset;
    read_row_last <= read_row;
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      waiting_now[e]  = read_enable & entry_valid[e] & ~entry_cancelled[e] & (entry_row[e] == read_row);
      waiting_next[e] = read_last & entry_valid[e] & ~entry_cancelled[e] & (entry_row[e] == read_row_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && check_enable) begin
      assert (waiting_now == 2'b00);
      assert (waiting_next == 2'b00);
    end
  end

endmodule
