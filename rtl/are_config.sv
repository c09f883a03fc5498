// =============================================================================
// are_config.sv -- core-side copy of the lane configuration
// =============================================================================

module are_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             ring_reset,

  input  logic [3:0][13:0] lane_control,
  input  logic [3:0][9:0]  lane_pass,
  input  logic             load_request,
  output logic             load_acknowledge,
  input  logic             idle,
  input  logic [1:0]       group_busy,

  output logic [3:0]       link_enable,
  output logic [3:0]       add_phase,
  output logic [3:0][4:0]  position,
  output logic [3:0][4:0]  origin,
  output logic [3:0][1:0]  turn_target,
  output logic [3:0][9:0]  pass_count,
  output logic [1:0][15:0] upper_pairs
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // The ring reset is watched through a synchronizer that the core reset
  // must not clear, or a power-on reset could never be seen.
  logic request_seen;
  logic ring_reset_seen;

  are_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (load_request),
    .q     (request_seen)
  );

  are_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (ring_reset),
    .q     (ring_reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Copy
  // ---------------------------------------------------------------------------

  // Ring registers 0..7 hold still while the request is up and for one ring
  // cycle after it falls, which outlasts the synchronizer, so they are
  // sampled directly under the synchronized request.
  logic             load;
  logic             clear;
  logic [3:0][13:0] control_copy;

  assign load  = request_seen & ~load_acknowledge & idle & ~reset;
  assign clear = reset & ring_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_acknowledge <= 1'b0;
    end else if (load) begin
      load_acknowledge <= 1'b1;
    end else if (~request_seen) begin
      load_acknowledge <= 1'b0;
    end
  end

  are_gated_register #(
    .WIDTH (4 * 14 + 4 * 10)
  ) u_copy (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .enable  (load),
    .d       ({lane_control, lane_pass}),
    .q       ({control_copy, pass_count})
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign link_enable[l] = control_copy[l][0];
    assign add_phase[l]   = control_copy[l][1];
    assign position[l]    = control_copy[l][6:2];
    assign origin[l]      = control_copy[l][11:7];
    assign turn_target[l] = control_copy[l][13:12];
  end

  // ---------------------------------------------------------------------------
  // Staging halves
  // ---------------------------------------------------------------------------

  // Group g is read by its phase-1 adder, the lowest lane of dimension g with
  // add_phase 0. The 8 slice pairs that the adder reads first take places 16
  // to 31, whose slots the next context reuses. They are the pairs m with
  // bit 3 of m + h set, for the rotation h. With position = origin + 1 the
  // chains arrive from slice origin downwards and h = ~((origin - 1) >> 1),
  // otherwise from origin upwards and h = 8 - ((origin + 1) >> 1). A group
  // without such a lane keeps h = 0. The choice is registered as one bit a
  // pair, so a slot lookup only selects a bit.
  logic [1:0][3:0]  rotation_next;
  logic [1:0][15:0] upper_next;

  for (genvar g = 0; g < 2; g++) begin : g_group
    localparam int LOW  = (g == 0) ? 1 : 0;
    localparam int HIGH = LOW + 2;

    logic [4:0] adder_origin;
    logic [4:0] adder_position;
    logic [4:0] before_origin;
    logic [4:0] after_origin;

    always_comb begin
      adder_origin   = add_phase[LOW] ? origin[HIGH] : origin[LOW];
      adder_position = add_phase[LOW] ? position[HIGH] : position[LOW];
      before_origin  = adder_origin - 5'd1;
      after_origin   = adder_origin + 5'd1;
      if (add_phase[LOW] & add_phase[HIGH]) begin
        rotation_next[g] = 4'd0;
      end else if (adder_position == after_origin) begin
        rotation_next[g] = ~before_origin[4:1];
      end else begin
        rotation_next[g] = 4'd8 - after_origin[4:1];
      end
      for (int m = 0; m < 16; m++) begin
        upper_next[g][m] = 4'(m + int'(rotation_next[g])) >= 4'd8;
      end
    end

    // The copy loads while every context is FREE or OPEN, so it can change
    // under an OPEN context that has already written staging. The halves are
    // therefore held while the group has a context that is not FREE or one
    // being opened, and every beat and read of a context sees one map.
    always_ff @(posedge clk) begin
      if (~group_busy[g]) begin
        upper_pairs[g] <= upper_next[g];
      end
    end
  end

endmodule
