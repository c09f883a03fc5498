// ============================================================================
// are_partial_bank.sv
// Partial bank, write queue and read-back
// ============================================================================

module are_partial_bank
  import are_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Lane operand read, from the lane's stage-2 register. The bank is read
  // in the same cycle as staging, and the data register serves the lane.
  input  logic                    operand_valid,
  input  logic [7:0]              operand_address,
  output logic [DATA_BITS-1:0]    read_data,

  // Turned sums from the switch
  input  logic                    turn_in_valid,
  input  logic [CONTEXT_BITS-1:0] turn_in_context,
  input  logic [3:0]              turn_in_word,
  input  logic [DATA_BITS-1:0]    turn_in_data,

  // Results from the stream, registered at the boundary
  input  logic                    result_valid,
  input  logic [CONTEXT_BITS-1:0] result_context,
  input  logic [DATA_BITS-1:0]    result_data,
  input  logic                    result_stale,

  // ABORT strobe, registered at the partition boundary, and its copy one
  // cycle later
  input  logic                    abort_valid,
  input  logic [CONTEXT_BITS-1:0] abort_context,
  input  logic                    abort_late_valid,
  input  logic [CONTEXT_BITS-1:0] abort_late_context,

  // Write-queue places
  output logic                    turn_credit_out,
  output logic                    result_credit_out,

  // Read-back
  input  logic                    pb_rd_req_valid,
  output logic                    pb_rd_req_ready,
  input  logic [7:0]              pb_rd_req_address,
  output logic                    pb_rd_data_valid,

  // Tracker
  output logic                    trk_write_valid,
  output logic                    trk_write_kind,
  output logic [CONTEXT_BITS-1:0] trk_write_context,

  // Stale write discarded
  output logic                    discard
);

  localparam int TURN_WIDTH   = CONTEXT_BITS + 4 + DATA_BITS;
  localparam int RESULT_WIDTH = CONTEXT_BITS + DATA_BITS;
  localparam int ORDER_DEPTH  = TURN_QUEUE_DEPTH + RESULT_QUEUE_DEPTH;
  localparam int ORDER_BITS   = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT  = $clog2(ORDER_DEPTH + 1);

  localparam logic [ORDER_BITS-1:0] ORDER_LAST = ORDER_BITS'(ORDER_DEPTH - 1);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic                    turn_valid_q;
  logic [CONTEXT_BITS-1:0] turn_context_q;
  logic [3:0]              turn_word_q;
  logic [DATA_BITS-1:0]    turn_data_q;
  logic                    read_request_q;
  logic                    read_offered_q;
  logic [7:0]              read_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_valid_q   <= 1'b0;
      read_request_q <= 1'b0;
      read_offered_q <= 1'b0;
    end else begin
      turn_valid_q   <= turn_in_valid;
      read_request_q <= pb_rd_req_valid;
      read_offered_q <= pb_rd_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    turn_context_q <= turn_in_context;
    turn_word_q    <= turn_in_word;
    turn_data_q    <= turn_in_data;
    read_address_q <= pb_rd_req_address;
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic                    turn_occupied;
  logic [TURN_WIDTH-1:0]   turn_head;
  logic                    turn_pop;
  logic                    turn_stale;
  logic                    turn_head_stale;
  logic                    result_occupied;
  logic [RESULT_WIDTH-1:0] result_head;
  logic                    result_pop;
  logic                    result_head_stale;

  // The sums in the boundary register and on the switch when the strobe
  // comes left the lane unmarked, so they are judged against both copies of
  // the strobe. The lane marks later ones with CONTEXT_DISCARD.
  assign turn_stale = (turn_context_q == CONTEXT_DISCARD)
                   || (abort_valid && (turn_context_q == abort_context))
                   || (abort_late_valid && (turn_context_q == abort_late_context));

  are_fifo #(
    .WIDTH    (TURN_WIDTH),
    .DEPTH    (TURN_QUEUE_DEPTH),
    .KEY_LSB  (TURN_WIDTH - CONTEXT_BITS),
    .KEY_BITS (CONTEXT_BITS)
  ) u_turn_pool (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .flush        (1'b0),
    .push         (turn_valid_q),
    .push_data    ({turn_context_q, turn_word_q, turn_data_q}),
    .push_stale   (turn_stale),
    .pop          (turn_pop),
    .cancel_valid (abort_valid),
    .cancel_key   (abort_context),
    .occupied     (turn_occupied),
    .head_data    (turn_head),
    .head_stale   (turn_head_stale)
  );

  are_fifo #(
    .WIDTH    (RESULT_WIDTH),
    .DEPTH    (RESULT_QUEUE_DEPTH),
    .KEY_LSB  (RESULT_WIDTH - CONTEXT_BITS),
    .KEY_BITS (CONTEXT_BITS)
  ) u_result_pool (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .flush        (1'b0),
    .push         (result_valid),
    .push_data    ({result_context, result_data}),
    .push_stale   (result_stale),
    .pop          (result_pop),
    .cancel_valid (abort_valid),
    .cancel_key   (abort_context),
    .occupied     (result_occupied),
    .head_data    (result_head),
    .head_stale   (result_head_stale)
  );

  // Arrival order of the two pools. A turned sum and a result that arrive
  // together are taken turn first.
  logic [ORDER_DEPTH-1:0] order_kind;
  logic [ORDER_BITS-1:0]  order_write;
  logic [ORDER_BITS-1:0]  order_write_next;
  logic [ORDER_BITS-1:0]  order_read;
  logic [ORDER_COUNT-1:0] order_count;
  logic                   order_stored;
  logic                   queue_valid;
  logic                   queue_result;
  logic                   queue_pop;

  assign order_write_next = (order_write == ORDER_LAST) ? '0 : order_write + ORDER_BITS'(1);

  assign order_stored = order_count != '0;
  assign queue_valid  = turn_occupied || turn_valid_q || result_occupied || result_valid;
  assign queue_result = order_stored ? order_kind[order_read] : !turn_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_kind  <= '0;
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (turn_valid_q && result_valid) begin
        order_kind[order_write]      <= 1'b0;
        order_kind[order_write_next] <= 1'b1;
        order_write                  <= (order_write_next == ORDER_LAST) ? '0 : order_write_next + ORDER_BITS'(1);
      end else if (turn_valid_q || result_valid) begin
        order_kind[order_write] <= result_valid;
        order_write             <= order_write_next;
      end
      if (queue_pop) begin
        order_read <= (order_read == ORDER_LAST) ? '0 : order_read + ORDER_BITS'(1);
      end
      order_count <= order_count + ORDER_COUNT'(turn_valid_q) + ORDER_COUNT'(result_valid) - ORDER_COUNT'(queue_pop);
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  // The lane's operand read wins, then the write queue, then read-back
  logic       pending_valid;
  logic [7:0] pending_address;
  logic       read_back;
  logic       bank_enable;
  logic       bank_write;
  logic [7:0] bank_address;

  logic [CONTEXT_BITS-1:0] write_context;
  logic [3:0]              write_word;
  logic [DATA_BITS-1:0]    write_data;
  logic                    write_stale;

  // A stale head leaves its pool and returns its place without a write
  assign queue_pop   = queue_valid && !operand_valid;
  assign turn_pop    = queue_pop && !queue_result;
  assign result_pop  = queue_pop && queue_result;
  assign read_back   = pending_valid && !operand_valid && !queue_valid;
  assign write_stale = queue_result ? result_head_stale : turn_head_stale;

  assign write_context = queue_result ? result_head[RESULT_WIDTH-1 -: CONTEXT_BITS] : turn_head[TURN_WIDTH-1 -: CONTEXT_BITS];
  assign write_word    = turn_head[DATA_BITS +: 4];
  assign write_data    = queue_result ? result_head[DATA_BITS-1:0] : turn_head[DATA_BITS-1:0];

  always_comb begin
    if (operand_valid) begin
      bank_address = operand_address;
    end else if (queue_valid) begin
      bank_address = queue_result ? {1'b1, write_context} : {1'b0, write_context[3:1], write_word};
    end else begin
      bank_address = pending_address;
    end
  end

  assign bank_enable = operand_valid || queue_valid || pending_valid;
  assign bank_write  = queue_pop && !write_stale;

  logic [DATA_BITS-1:0] macro_data;

  are_sram u_sram_lo (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_data[63:0]),
    .read_data  (macro_data[63:0])
  );

  are_sram u_sram_hi (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_data[127:64]),
    .read_data  (macro_data[127:64])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic read_issued;
  logic read_back_issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued      <= 1'b0;
      read_back_issued <= 1'b0;
      pb_rd_data_valid <= 1'b0;
    end else begin
      read_issued      <= operand_valid || read_back;
      read_back_issued <= read_back;
      pb_rd_data_valid <= read_back_issued;
    end
  end

  // One register serves operand reads and read-back
  are_gated_register #(
    .WIDTH (DATA_BITS)
  ) u_read_data (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (read_issued),
    .d       (macro_data),
    .q       (read_data)
  );

  // ==========================================================================
  // Read-back requests
  // ==========================================================================

  // The request inputs are registered, so ready is offered every other
  // cycle at most and only while no request is pending.
  logic read_take;

  assign read_take = read_request_q && read_offered_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid   <= 1'b0;
      pb_rd_req_ready <= 1'b0;
    end else begin
      if (read_take) begin
        pending_valid <= 1'b1;
      end else if (read_back) begin
        pending_valid <= 1'b0;
      end
      pb_rd_req_ready <= !pb_rd_req_ready && !read_take && !pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      pending_address <= read_address_q;
    end
  end

  // ==========================================================================
  // Write events and credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      trk_write_valid   <= 1'b0;
      trk_write_kind    <= 1'b0;
      trk_write_context <= '0;
      turn_credit_out   <= 1'b0;
      result_credit_out <= 1'b0;
      discard           <= 1'b0;
    end else begin
      trk_write_valid   <= bank_write;
      turn_credit_out   <= turn_pop;
      result_credit_out <= result_pop;
      discard           <= queue_pop && write_stale;
      if (queue_pop) begin
        trk_write_kind    <= queue_result;
        trk_write_context <= write_context;
      end
    end
  end

endmodule
