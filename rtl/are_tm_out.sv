// =============================================================================
// are_tm_out.sv -- tile-memory read-back of results and status
// =============================================================================

module are_tm_out
  import are_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            tm_out_req_valid,
  output logic                            tm_out_req_ready,
  input  logic                            tm_out_req_op,
  input  logic [CONTEXT_BITS-1:0]         tm_out_req_context,
  output logic                            tm_out_valid,
  input  logic                            tm_out_ready,
  output logic [2*DATA_BITS-1:0]          tm_out_data,

  output logic [CONTEXT_BITS-1:0]         query_context,
  input  logic [2:0]                      query_state,
  input  logic                            query_failed,
  output logic                            read_out_valid,
  output logic [CONTEXT_BITS-1:0]         read_out_context,
  input  logic [1:0][1:0]                 result_port,

  input  logic [3:0][15:0]                drop_count,
  input  logic [15:0]                     command_errors,
  input  logic [15:0]                     ingest_errors,

  output logic [3:0]                      pb_rd_req_valid,
  input  logic [3:0]                      pb_rd_req_ready,
  output logic [7:0]                      pb_rd_req_address,
  input  logic [3:0]                      pb_rd_data_valid,
  input  logic [3:0][DATA_BITS-1:0]       pb_rd_data
);

  localparam logic REQUEST_RESULT = 1'b0;
  localparam logic REQUEST_STATUS = 1'b1;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  // One request at a time: ready returns when its response is taken.
  logic                    request_busy;
  logic                    request_op;
  logic [CONTEXT_BITS-1:0] request_context;
  logic                    bank_wait;
  logic [3:0]              bank_port;
  logic                    respond;
  logic                    result_ready;
  logic                    request_accept;
  logic                    response_accept;
  logic                    lookup;

  // The tracker lookup is registered, and the request acts on it in the
  // cycle after.
  logic       looked_up;
  logic [2:0] request_state;
  logic       request_failed;

  assign request_accept  = tm_out_req_valid & tm_out_req_ready;
  assign response_accept = tm_out_valid & tm_out_ready;
  assign lookup          = looked_up & ~bank_wait & ~tm_out_valid;
  assign query_context   = request_context;
  assign result_ready    = |(bank_port & pb_rd_data_valid);

  always_comb begin
    read_out_valid   = lookup & (request_op == REQUEST_RESULT) & (request_state == STATE_COMPLETE);
    read_out_context = request_context;
    respond          = (lookup & ~read_out_valid) | (bank_wait & result_ready);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      looked_up <= 1'b0;
    end else begin
      looked_up <= request_busy & ~response_accept;
    end
  end

  always_ff @(posedge clk) begin
    request_state  <= query_state;
    request_failed <= query_failed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tm_out_req_ready <= 1'b0;
      request_busy     <= 1'b0;
    end else if (request_accept) begin
      tm_out_req_ready <= 1'b0;
      request_busy     <= 1'b1;
    end else if (response_accept | ~request_busy) begin
      tm_out_req_ready <= 1'b1;
      request_busy     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      request_op      <= tm_out_req_op;
      request_context <= tm_out_req_context;
    end
  end

  // ---------------------------------------------------------------------------
  // Result bank read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_wait       <= 1'b0;
      bank_port       <= '0;
      pb_rd_req_valid <= '0;
    end else if (read_out_valid) begin
      bank_wait       <= 1'b1;
      bank_port       <= 4'b0001 << result_port[request_context[0]];
      pb_rd_req_valid <= 4'b0001 << result_port[request_context[0]];
    end else begin
      pb_rd_req_valid <= pb_rd_req_valid & ~pb_rd_req_ready;
      if (result_ready) begin
        bank_wait <= 1'b0;
        bank_port <= '0;
      end
    end
  end

  // Results lie at 128 + context in each partial bank (ARE Tile Bank Map,
  // section 2.1), so the address's top bit is a constant and only the context
  // is registered.
  assign pb_rd_req_address[7] = 1'b1;

  always_ff @(posedge clk) begin
    if (read_out_valid) begin
      pb_rd_req_address[CONTEXT_BITS-1:0] <= request_context;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [12:0]          header;
  logic [12:0]          header_next;
  logic [DATA_BITS-1:0] body;
  logic [DATA_BITS-1:0] body_next;
  logic                 body_load;

  // The header is taken at the lookup, so a RESULT reports COMPLETE
  always_ff @(posedge clk) begin
    if (reset) begin
      tm_out_valid <= 1'b0;
    end else if (respond) begin
      tm_out_valid <= 1'b1;
    end else if (tm_out_ready) begin
      tm_out_valid <= 1'b0;
    end
  end

  always_comb begin
    header_next = {request_op, request_context, request_state, request_failed, read_out_valid};
    body_next   = '0;
    if (bank_wait) begin
      for (int p = 0; p < 4; p++) begin
        body_next = body_next | ({DATA_BITS{bank_port[p]}} & pb_rd_data[p]);
      end
    end else if (request_op == REQUEST_STATUS) begin
      body_next = {32'd0, ingest_errors, command_errors, drop_count[3], drop_count[2], drop_count[1], drop_count[0]};
    end
    body_load = lookup | (bank_wait & result_ready);
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      header <= header_next;
    end
  end

  are_gated_register #(
    .WIDTH (DATA_BITS)
  ) u_body (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (1'b0),
    .enable  (body_load),
    .d       (body_next),
    .q       (body)
  );

  assign tm_out_data = {header, 115'd0, body};

endmodule
