// ============================================================================
// are_place_counter.sv
// Free-place counter of a reserved queue
// ============================================================================

// Thermometer code, bit i set while more than i places are free. A take is
// registered and applied in the next cycle, and the flags look past it, so
// the late issue decision only loads one flop here.
module are_place_counter #(
  parameter int PLACES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic take,
  input  logic give,
  output logic available,
  output logic spare
);

  logic [PLACES-1:0] free;
  logic [PLACES+1:0] padded;
  logic [PLACES-1:0] settled;
  logic [PLACES-1:0] free_next;
  logic              take_pending;

  assign padded = {2'b00, free};

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      settled[i] = take_pending ? padded[i+1] : padded[i];
    end
    for (int i = 0; i < PLACES; i++) begin
      if (i == 0) begin
        free_next[i] = give || settled[i];
      end else begin
        free_next[i] = give ? settled[(i == 0) ? 0 : i-1] : settled[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free         <= '1;
      take_pending <= 1'b0;
    end else begin
      free         <= free_next;
      take_pending <= take;
    end
  end

  assign available = take_pending ? padded[1] : padded[0];
  assign spare     = take_pending ? padded[2] : padded[1];

endmodule
