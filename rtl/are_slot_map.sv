// =============================================================================
// are_slot_map.sv -- staging slot, bank and row of a slice
// =============================================================================

module are_slot_map
  import are_pkg::*;
(
  input  logic [CONTEXT_BITS-2:0] context_index,
  input  logic [4:0]              slice,
  output logic [5:0]              slot,
  output logic [1:0]              bank,
  output logic [3:0]              row_high
);

  // Slot q = (16 j + s) mod 48, bank q mod 3, row 16 (q div 3). The map is
  // worked out for all three thirds j in parallel and the context's third
  // picks one, which keeps the operand request path short.
  logic [1:0]      third;
  logic [2:0][5:0] third_slot;
  logic [2:0][1:0] third_bank;
  logic [2:0][3:0] third_row;

  always_comb begin
    third = 2'(context_index % (CONTEXT_BITS-1)'(3));
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      third_slot[j] = 6'((7'(16 * j) + {2'b00, slice}) % 7'd48);
      third_bank[j] = 2'(third_slot[j] % 6'd3);
      third_row[j]  = 4'(third_slot[j] / 6'd3);
    end
  end

  always_comb begin
    case (third)
      2'd1: begin
        slot     = third_slot[1];
        bank     = third_bank[1];
        row_high = third_row[1];
      end
      2'd2: begin
        slot     = third_slot[2];
        bank     = third_bank[2];
        row_high = third_row[2];
      end
      default: begin
        slot     = third_slot[0];
        bank     = third_bank[0];
        row_high = third_row[0];
      end
    endcase
  end

endmodule
