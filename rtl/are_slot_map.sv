// =============================================================================
// are_slot_map.sv -- staging slot, bank and row of a word
// =============================================================================

module are_slot_map
  import are_pkg::*;
(
  input  logic [CONTEXT_BITS-2:0] context_index,
  input  logic [4:0]              slice,
  input  logic [3:0]              word,
  input  logic [3:0]              rotation,
  output logic [5:0]              slot,
  output logic [2:0]              bank,
  output logic [3:0]              row_high
);

  // Residues modulo 3 are carried one-hot. Since 2^k mod 3 alternates 1, 2,
  // a bit pair gives its residue directly and residues add by rotation.
  function automatic logic [2:0] pair_residue(input logic [1:0] bits);
    pair_residue = {bits[1] & ~bits[0], bits[0] & ~bits[1], ~(bits[1] ^ bits[0])};
  endfunction

  function automatic logic [2:0] residue_sum(input logic [2:0] a, input logic [2:0] b);
    residue_sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    residue_sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    residue_sum[2] = (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
  endfunction

  // Place of the slice. Slice pairs are rotated by the group's registered
  // rotation, so the two slices of a beat stay in one pair.
  logic [4:0] place;

  assign place = {slice[4:1] + rotation, slice[0]};

  // Third j = index mod 3, and bank (j + p + i) mod 3 of place p. Since
  // 16 mod 3 = 1, p + i has the residue of the 9-bit index {p, i}. Both are
  // summed as balanced trees of bit pairs.
  logic [2:0] context_low;
  logic [2:0] context_high;
  logic [2:0] word_low;
  logic [2:0] word_high;
  logic [2:0] third;

  always_comb begin
    context_low  = residue_sum(pair_residue(context_index[1:0]), pair_residue(context_index[3:2]));
    context_high = residue_sum(pair_residue(context_index[5:4]), {1'b0, place[4], ~place[4]});
    word_low     = residue_sum(pair_residue(word[1:0]), pair_residue(word[3:2]));
    word_high    = residue_sum(pair_residue(place[1:0]), pair_residue(place[3:2]));
    third        = residue_sum(context_low, pair_residue(context_index[5:4]));
    bank         = residue_sum(residue_sum(context_low, context_high), residue_sum(word_low, word_high));
  end

  // Slot q = (16 j + p) mod 48 and its row block q div 3, worked out for all
  // three thirds and picked by the context's third.
  logic [2:0][5:0] third_slot;
  logic [2:0][3:0] third_row;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      third_slot[j] = 6'((7'(16 * j) + {2'b00, place}) % 7'd48);
      third_row[j]  = 4'(third_slot[j] / 6'd3);
    end
  end

  always_comb begin
    slot     = '0;
    row_high = '0;
    for (int j = 0; j < 3; j++) begin
      slot     = slot     | ({6{third[j]}} & third_slot[j]);
      row_high = row_high | ({4{third[j]}} & third_row[j]);
    end
  end

endmodule
