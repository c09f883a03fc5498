// ============================================================================
// are_fifo.sv
// First-in first-out queue with head bypass
// ============================================================================

// While the queue is empty the head is the word being pushed, and a pop in
// that cycle takes it through. Every push is written into the entry array
// all the same. The caller guarantees that a push never finds the queue
// full (credits or reservations).
//
// Each entry carries a stale bit. It is loaded with push_stale and is set
// one cycle after a cancel whose key equals the entry's key field, so the
// caller must judge a word pushed in the cancel cycle itself.
module are_fifo #(
  parameter int WIDTH    = 144,
  parameter int DEPTH    = 4,
  parameter int KEY_LSB  = 137,
  parameter int KEY_BITS = 7
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                flush,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                push_stale,
  input  logic                pop,
  input  logic                cancel_valid,
  input  logic [KEY_BITS-1:0] cancel_key,
  output logic                occupied,
  output logic [WIDTH-1:0]    head_data,
  output logic                head_stale
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;

  // Both neighbours of the count are formed ahead of push and pop
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;

  assign count_up   = count + COUNT_BITS'(1);
  assign count_down = count - COUNT_BITS'(1);

  always_comb begin
    if (push && !pop) begin
      count_next = count_up;
    end else if (pop && !push) begin
      count_next = count_down;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      occupied      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      count <= count_next;
      if (push && !pop) begin
        occupied <= 1'b1;
      end else if (pop && !push) begin
        occupied <= count_down != '0;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_stale;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write_enable;
    logic             entry_clock;
    logic [WIDTH-1:0] value;
    logic             cancel_hit;

    assign write_enable = push && (write_pointer == POINTER_BITS'(i));

    are_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entry_data[i] = value;

    // Stale mark
    assign cancel_hit = cancel_valid && (value[KEY_LSB +: KEY_BITS] == cancel_key);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_stale[i] <= 1'b0;
      end else if (write_enable) begin
        entry_stale[i] <= push_stale;
      end else if (cancel_hit) begin
        entry_stale[i] <= 1'b1;
      end
    end
  end

  assign head_data  = occupied ? entry_data[read_pointer] : push_data;
  assign head_stale = occupied ? entry_stale[read_pointer] : push_stale;

endmodule
