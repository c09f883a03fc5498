// =============================================================================
// are_ring.sv -- configuration ring registers on clk_ring
// =============================================================================

module are_ring (
  input  logic            clk,
  input  logic            reset,

  input  logic            ring_in_valid,
  input  logic [31:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic [31:0]     ring_out_data,

  output logic [3:0][13:0] lane_control,
  output logic [3:0][9:0]  lane_pass,
  output logic             load_request,
  input  logic             load_acknowledge
);

  localparam logic [1:0] RING_WRITE    = 2'd1;
  localparam logic [1:0] RING_READ     = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;
  localparam logic [3:0] REG_COMMIT    = 4'd8;

  // ---------------------------------------------------------------------------
  // Load handshake
  // ---------------------------------------------------------------------------

  // Four-phase: the request stays up until the acknowledge is seen, and the
  // load stays pending until the acknowledge has fallen again.
  logic acknowledge_seen;
  logic load_pending;

  are_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .d     (load_acknowledge),
    .q     (acknowledge_seen)
  );

  assign load_pending = load_request | acknowledge_seen;

  // ---------------------------------------------------------------------------
  // Message decode
  // ---------------------------------------------------------------------------

  logic [1:0]  message_op;
  logic [9:0]  message_hops;
  logic [3:0]  message_register;
  logic [15:0] message_value;
  logic        execute;
  logic        write_here;
  logic        commit_write;
  logic [3:0]  control_write;
  logic [3:0]  pass_write;
  logic [15:0] register_after;
  logic [31:0] message_out;

  always_comb begin
    message_op       = ring_in_data[31:30];
    message_hops     = ring_in_data[29:20];
    message_register = ring_in_data[19:16];
    message_value    = ring_in_data[15:0];
    execute          = ring_in_valid & ((message_op == RING_WRITE) | (message_op == RING_READ)) & (message_hops == 10'd0);
    write_here       = execute & (message_op == RING_WRITE);
    commit_write     = write_here & (message_register == REG_COMMIT);
    for (int l = 0; l < 4; l++) begin
      control_write[l] = write_here & ~load_pending & (message_register == 4'(l));
      pass_write[l]    = write_here & ~load_pending & (message_register == 4'(l + 4));
    end
  end

  // Register value after this message's write
  always_comb begin
    register_after = '0;
    if (message_register < 4'd4) begin
      if (control_write[message_register[1:0]]) begin
        register_after = {2'b00, message_value[13:0]};
      end else begin
        register_after = {2'b00, lane_control[message_register[1:0]]};
      end
    end else if (message_register < 4'd8) begin
      if (pass_write[message_register[1:0]]) begin
        register_after = {6'd0, message_value[9:0]};
      end else begin
        register_after = {6'd0, lane_pass[message_register[1:0]]};
      end
    end else if (message_register == REG_COMMIT) begin
      register_after = {15'd0, load_pending | commit_write};
    end
  end

  always_comb begin
    if (execute) begin
      message_out = {RING_RESPONSE, 10'd0, message_register, register_after};
    end else if ((message_op == RING_WRITE) | (message_op == RING_READ)) begin
      message_out = {message_op, message_hops - 10'd1, message_register, message_value};
    end else begin
      message_out = ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= message_out;
      end
    end
  end

  // A ring reset drops the load request first and clears registers 0 to 7
  // one cycle later. The core can still see the request for up to three core
  // cycles after it falls and loads straight from these registers, so they
  // must not change within that time.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_request <= 1'b0;
      if (~load_request) begin
        lane_control <= '0;
        lane_pass    <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (control_write[l]) begin
          lane_control[l] <= message_value[13:0];
        end
        if (pass_write[l]) begin
          lane_pass[l] <= message_value[9:0];
        end
      end
      if (commit_write & ~load_pending) begin
        load_request <= 1'b1;
      end else if (acknowledge_seen) begin
        load_request <= 1'b0;
      end
    end
  end

endmodule
