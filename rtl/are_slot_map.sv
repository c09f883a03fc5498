// =============================================================================
// are_slot_map.sv -- staging slot, bank and row of a word
// =============================================================================

module are_slot_map
  import are_pkg::*;
(
  input  logic [CONTEXT_BITS-2:0] context_index,
  input  logic [4:0]              slice,
  input  logic [3:0]              word,
  input  logic [15:0]             upper_pairs,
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

  // Place p = {upper, s[3:0]} of the slice, where the group's registered
  // bit for the slice pair gives the half. Both slices of a beat stay in one
  // pair, and p[4] only steers the last muxes.
  logic [3:0] place_low;
  logic       place_high;

  assign place_low  = slice[3:0];
  assign place_high = upper_pairs[slice[4:1]];

  // Third j = index mod 3, and bank (j + p + i) mod 3. Since 16 mod 3 = 1,
  // p[3:0] + i has the residue of the index {p[3:0], i}, summed as a balanced
  // tree of bit pairs, and p[4] adds one.
  logic [2:0] context_low;
  logic [2:0] word_low;
  logic [2:0] word_high;
  logic [2:0] third;
  logic [2:0] bank_low;

  always_comb begin
    context_low = residue_sum(pair_residue(context_index[1:0]), pair_residue(context_index[3:2]));
    word_low    = residue_sum(pair_residue(word[1:0]), pair_residue(word[3:2]));
    word_high   = residue_sum(pair_residue(place_low[1:0]), pair_residue(place_low[3:2]));
    third       = residue_sum(context_low, pair_residue(context_index[5:4]));
    bank_low    = residue_sum(third, residue_sum(word_low, word_high));
    bank        = place_high ? {bank_low[1:0], bank_low[2]} : bank_low;
  end

  // Slot q = (16 j + p) mod 48 = 16 b + p[3:0] in block third b = (j + p[4])
  // mod 3, and its row block q div 3, worked out for all three block thirds.
  logic [2:0]      block;
  logic [2:0][5:0] block_slot;
  logic [2:0][3:0] block_row;

  always_comb begin
    block = place_high ? {third[1:0], third[2]} : third;
    for (int b = 0; b < 3; b++) begin
      block_slot[b] = 6'(16 * b) + {2'b00, place_low};
      block_row[b]  = 4'(block_slot[b] / 6'd3);
    end
  end

  always_comb begin
    slot     = '0;
    row_high = '0;
    for (int b = 0; b < 3; b++) begin
      slot     = slot     | ({6{block[b]}} & block_slot[b]);
      row_high = row_high | ({4{block[b]}} & block_row[b]);
    end
  end

endmodule
