// =============================================================================
// are_staging.sv -- staging banks, slot occupancy and ingest write queues
// =============================================================================

module are_staging
  import are_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic [3:0]                            request_valid,
  input  logic [3:0][CONTEXT_BITS-1:0]          request_context,
  input  logic [3:0][WORD_BITS-1:0]             request_word,
  input  logic [1:0][15:0]                      upper_pairs,

  output logic [1:0][2:0]                       read_bank,
  output logic [1:0][3:0]                       read_port,
  output logic [1:0][2:0][DATA_BITS-1:0]        bank_data,

  input  logic                                  beat_valid,
  input  logic [CONTEXT_BITS-1:0]               beat_context,
  input  logic [4:0]                            beat_pair,
  input  logic [2:0]                            beat_bank_low,
  input  logic [2:0]                            beat_bank_high,
  input  logic [7:0]                            beat_row_low,
  input  logic [7:0]                            beat_row_high,
  input  logic [2*DATA_BITS-1:0]                beat_data,
  input  logic                                  beat_open,
  output logic                                  beat_take,
  output logic                                  beat_accept,
  output logic                                  beat_drop,
  output logic [2:0]                            beat_discard,

  input  logic                                  abort_valid,
  input  logic [CONTEXT_BITS-1:0]               abort_context,

  input  logic [1:0][CONTEXT_BITS-1:0]          query_context,
  output logic [1:0]                            query_pending
);

  localparam int OWNER_BITS = CONTEXT_BITS - 1;
  localparam int PAIRS      = STAGING_SLOTS / 2;

  // ===========================================================================
  // Cycle 2: slot translation, group select, request register
  // ===========================================================================

  logic [3:0][5:0]            request_slot;
  logic [3:0][3:0]            request_row_high;
  logic [3:0][7:0]            request_row;
  logic [3:0][4:0]            request_pair;
  logic [3:0][2:0]            request_bank_select;

  // Lane p reads only group (p + 1) mod 2, so its halves need no select
  for (genvar p = 0; p < 4; p++) begin : g_request
    are_slot_map u_slot_map (
      .context_index (request_context[p][CONTEXT_BITS-1:1]),
      .slice         (request_word[p][8:4]),
      .word          (request_word[p][3:0]),
      .upper_pairs   (upper_pairs[(p + 1) % 2]),
      .slot          (request_slot[p]),
      .bank          (request_bank_select[p]),
      .row_high      (request_row_high[p])
    );

    assign request_row[p]  = {request_row_high[p], request_word[p][3:0]};
    assign request_pair[p] = request_slot[p][5:1];
  end

  logic [1:0][3:0]            grant;
  logic [1:0][7:0]            group_row;
  logic [1:0][4:0]            group_pair;
  logic [1:0][2:0]            group_banks;

  // A phase-1 adder of dimension d reads only contexts with context[0] = d,
  // so group 0 takes the E and W requests and group 1 the N and S requests,
  // without decoding the context bit. No legal input behaves differently.
  // One lane reads a group, so its requests are merged without priority. A
  // second reader is a configuration fault that the assertions below report.
  for (genvar g = 0; g < 2; g++) begin : g_group
    localparam logic [3:0] READERS = (g == 0) ? 4'b1010 : 4'b0101;

    logic [3:0] requests;
    logic [7:0] row;
    logic [4:0] pair;
    logic [2:0] banks;

    always_comb begin
      requests = request_valid & READERS;
      row      = '0;
      pair     = '0;
      banks    = '0;
      for (int p = 0; p < 4; p++) begin
        row   = row   | ({8{requests[p]}} & request_row[p]);
        pair  = pair  | ({5{requests[p]}} & request_pair[p]);
        banks = banks | ({3{requests[p]}} & request_bank_select[p]);
      end
    end

    assign grant[g]       = requests;
    assign group_row[g]   = row;
    assign group_pair[g]  = pair;
    assign group_banks[g] = banks;
  end

  // The macros of a group lie in two corner pockets, up to 300 um from the
  // reading partition, so the translated request is registered at the
  // centre and drives the macro pins in the next cycle.
  logic [1:0][3:0]            access_port;
  logic [1:0][2:0]            access_bank;
  logic [1:0][7:0]            access_row;
  logic [1:0][4:0]            access_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_port <= '0;
      access_bank <= '0;
    end else begin
      access_port <= grant;
      access_bank <= group_banks;
    end
  end

  always_ff @(posedge clk) begin
    access_row  <= group_row;
    access_pair <= group_pair;
  end

  // ===========================================================================
  // Cycle 3: ingest write queues and macro pins
  // ===========================================================================

  // Both groups share one push bus per bank index, since a beat feeds one group
  logic [2:0][7:0]                 push_row;
  logic [2:0][DATA_BITS-1:0]       push_data;
  logic [1:0][2:0]                 queue_push;
  logic [1:0][2:0]                 queue_full;
  logic [1:0][2:0]                 queue_entry;
  logic [1:0][2:0]                 queue_partner;
  logic [1:0][2:0][1:0]            low_written;
  logic [1:0][2:0][1:0]            high_written;
  logic [1:0][2:0][1:0]            partner_written;
  logic [1:0][2:0][1:0]            discarded;
  logic [1:0][2:0]                 queue_query;
  logic [1:0][2:0]                 macro_enable;
  logic [1:0][2:0]                 macro_write;
  logic [1:0][2:0][7:0]            macro_address;
  logic [1:0][2:0][DATA_BITS-1:0]  macro_write_data;
  logic                            check_enable;

  for (genvar b = 0; b < 3; b++) begin : g_push
    assign push_row[b]  = beat_bank_low[b] ? beat_row_low : beat_row_high;
    assign push_data[b] = beat_bank_low[b] ? beat_data[DATA_BITS-1:0] : beat_data[2*DATA_BITS-1:DATA_BITS];
  end

  // A beat's low word lies in bank b and its high word in bank b + 1 mod 3
  for (genvar g = 0; g < 2; g++) begin : g_queue_group
    for (genvar b = 0; b < 3; b++) begin : g_queue_bank
      localparam int UPPER = (b + 1) % 3;
      localparam int LOWER = (b + 2) % 3;

      assign queue_partner[g][b]   = beat_bank_low[b] ? queue_entry[g][UPPER] : queue_entry[g][LOWER];
      assign partner_written[g][b] = low_written[g][LOWER] | high_written[g][UPPER];

      are_write_queue u_queue (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .push             (queue_push[g][b]),
        .push_row         (push_row[b]),
        .push_owner       (beat_context[CONTEXT_BITS-1:1]),
        .push_data        (push_data[b]),
        .push_low         (beat_bank_low[b]),
        .push_partner     (queue_partner[g][b]),
        .push_entry       (queue_entry[g][b]),
        .full             (queue_full[g][b]),
        .low_written      (low_written[g][b]),
        .high_written     (high_written[g][b]),
        .partner_written  (partner_written[g][b]),
        .discard          (abort_valid & (abort_context[0] == 1'(g))),
        .discard_owner    (abort_context[CONTEXT_BITS-1:1]),
        .discarded        (discarded[g][b]),
        .read_enable      (access_bank[g][b]),
        .read_row         (access_row[g]),
        .check_enable     (check_enable),
        .query_owner      (query_context[g][CONTEXT_BITS-1:1]),
        .query_hit        (queue_query[g][b]),
        .macro_enable     (macro_enable[g][b]),
        .macro_write      (macro_write[g][b]),
        .macro_address    (macro_address[g][b]),
        .macro_write_data (macro_write_data[g][b])
      );
    end
  end

  // Staging gate and discard count, registered toward the tracker
  always_ff @(posedge clk) begin
    if (reset) begin
      query_pending <= 2'b00;
      beat_discard  <= 3'd0;
    end else begin
      query_pending <= {|queue_query[1], |queue_query[0]};
      beat_discard  <= 3'(discarded[0][0]) + 3'(discarded[0][1]) + 3'(discarded[0][2])
                     + 3'(discarded[1][0]) + 3'(discarded[1][1]) + 3'(discarded[1][2]);
    end
  end

  are_sram u_bank_g0_b0_lo (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (macro_write_data[0][0][63:0]),
    .read_data  (bank_data[0][0][63:0])
  );

  are_sram u_bank_g0_b0_hi (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (macro_write_data[0][0][127:64]),
    .read_data  (bank_data[0][0][127:64])
  );

  are_sram u_bank_g0_b1_lo (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (macro_write_data[0][1][63:0]),
    .read_data  (bank_data[0][1][63:0])
  );

  are_sram u_bank_g0_b1_hi (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (macro_write_data[0][1][127:64]),
    .read_data  (bank_data[0][1][127:64])
  );

  are_sram u_bank_g0_b2_lo (
    .clk        (clk),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0][2]),
    .address    (macro_address[0][2]),
    .write_data (macro_write_data[0][2][63:0]),
    .read_data  (bank_data[0][2][63:0])
  );

  are_sram u_bank_g0_b2_hi (
    .clk        (clk),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0][2]),
    .address    (macro_address[0][2]),
    .write_data (macro_write_data[0][2][127:64]),
    .read_data  (bank_data[0][2][127:64])
  );

  are_sram u_bank_g1_b0_lo (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (macro_write_data[1][0][63:0]),
    .read_data  (bank_data[1][0][63:0])
  );

  are_sram u_bank_g1_b0_hi (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (macro_write_data[1][0][127:64]),
    .read_data  (bank_data[1][0][127:64])
  );

  are_sram u_bank_g1_b1_lo (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (macro_write_data[1][1][63:0]),
    .read_data  (bank_data[1][1][63:0])
  );

  are_sram u_bank_g1_b1_hi (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (macro_write_data[1][1][127:64]),
    .read_data  (bank_data[1][1][127:64])
  );

  are_sram u_bank_g1_b2_lo (
    .clk        (clk),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1][2]),
    .address    (macro_address[1][2]),
    .write_data (macro_write_data[1][2][63:0]),
    .read_data  (bank_data[1][2][63:0])
  );

  are_sram u_bank_g1_b2_hi (
    .clk        (clk),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1][2]),
    .address    (macro_address[1][2]),
    .write_data (macro_write_data[1][2][127:64]),
    .read_data  (bank_data[1][2][127:64])
  );

  // ===========================================================================
  // Cycle 4: read registers for the crossbar and the slot counts
  // ===========================================================================

  logic [1:0][4:0]            read_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= '0;
      read_port <= '0;
    end else begin
      read_bank <= access_bank;
      read_port <= access_port;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= access_pair;
  end

  // ===========================================================================
  // Slot occupancy
  // ===========================================================================

  // A beat writes both slots of a pair, so a pair is claimed, filled and
  // freed as one: its count runs through the 16 beats that fill it, then
  // through the 32 reads of its two slices, and the last read frees it.
  // The owner is kept after the pair is freed, so an ABORT frees only a
  // held pair. A claim needs a free pair, so it never meets an ABORT hit.
  logic [1:0][PAIRS-1:0]                 pair_held;
  logic [1:0][PAIRS-1:0]                 pair_filled;
  logic [1:0][PAIRS-1:0][4:0]            pair_count;
  logic [1:0][PAIRS-1:0][OWNER_BITS-1:0] pair_owner;
  logic [1:0][OWNER_BITS-1:0]            fill_owner;
  logic [1:0][PAIRS-1:0]                 read_hit;
  logic [1:0]                            read_match;

  // Dispatch of the head beat. A group's contexts are ingested one after
  // another, so a pair that is still filling belongs to the group's last
  // ingested context. The pair update of an accepted beat is registered and
  // lands a cycle later, so the next beat sees a pair in flight as held and
  // still filling.
  logic                  head_group;
  logic [PAIRS-1:0]      head_held;
  logic [PAIRS-1:0]      head_filled;
  logic [OWNER_BITS-1:0] head_owner;
  logic [2:0]            head_full;
  logic                  head_in_flight;
  logic                  head_free;
  logic                  queue_space;
  logic                  update_valid;
  logic                  update_group;
  logic [4:0]            update_pair;
  logic [OWNER_BITS-1:0] update_owner;
  logic                  update_abort;

  always_comb begin
    head_group     = beat_context[0];
    head_held      = pair_held[head_group];
    head_filled    = pair_filled[head_group];
    head_owner     = fill_owner[head_group];
    head_full      = queue_full[head_group];
    head_in_flight = update_valid & (update_group == head_group) & (update_pair == beat_pair);
    head_free      = ~(head_held[beat_pair] | head_in_flight) | ((~head_filled[beat_pair] | head_in_flight) & (head_owner == beat_context[CONTEXT_BITS-1:1]));
    queue_space    = ~|(head_full & (beat_bank_low | beat_bank_high));
    beat_accept    = beat_valid & beat_open & head_free & queue_space;
    beat_drop      = beat_valid & ~beat_open;
    beat_take      = beat_accept | beat_drop;
    update_abort   = abort_valid & (abort_context == {update_owner, update_group});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= beat_accept;
    end
  end

  always_ff @(posedge clk) begin
    update_group <= head_group;
    update_pair  <= beat_pair;
    update_owner <= beat_context[CONTEXT_BITS-1:1];
  end

  for (genvar g = 0; g < 2; g++) begin : g_pair_group
    logic group_accept;
    logic group_update;

    assign group_accept = beat_accept & (head_group == 1'(g));
    assign group_update = update_valid & (update_group == 1'(g)) & ~update_abort;

    for (genvar b = 0; b < 3; b++) begin : g_push_bank
      assign queue_push[g][b] = group_accept & (beat_bank_low[b] | beat_bank_high[b]);
    end

    always_ff @(posedge clk) begin
      if (group_accept) begin
        fill_owner[g] <= beat_context[CONTEXT_BITS-1:1];
      end
    end

    assign read_match[g] = |read_hit[g];

    for (genvar k = 0; k < PAIRS; k++) begin : g_pair
      logic abort_hit;
      logic claim;
      logic fill;

      always_comb begin
        read_hit[g][k] = (|read_bank[g]) & (read_pair[g] == 5'(k)) & pair_held[g][k] & pair_filled[g][k];
        abort_hit      = abort_valid & (abort_context[0] == 1'(g)) & pair_held[g][k] & (pair_owner[g][k] == abort_context[CONTEXT_BITS-1:1]);
        claim          = group_update & (update_pair == 5'(k)) & ~pair_held[g][k];
        fill           = group_update & (update_pair == 5'(k)) & pair_held[g][k] & ~pair_filled[g][k];
      end

      are_gated_register #(
        .WIDTH (OWNER_BITS)
      ) u_owner (
        .clk     (clk),
        .scan_en (scan_en),
        .clear   (1'b0),
        .enable  (claim),
        .d       (update_owner),
        .q       (pair_owner[g][k])
      );

      always_ff @(posedge clk) begin
        if (reset) begin
          pair_held[g][k] <= 1'b0;
        end else if (claim) begin
          pair_held[g][k] <= 1'b1;
        end else if (abort_hit | (read_hit[g][k] & (pair_count[g][k] == 5'd31))) begin
          pair_held[g][k] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (claim) begin
          pair_filled[g][k] <= 1'b0;
        end else if (fill & (pair_count[g][k] == 5'd15)) begin
          pair_filled[g][k] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (claim) begin
          pair_count[g][k] <= 5'd1;
        end else if (fill & (pair_count[g][k] == 5'd15)) begin
          pair_count[g][k] <= 5'd0;
        end else if (fill | read_hit[g][k]) begin
          pair_count[g][k] <= pair_count[g][k] + 5'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // The checks wait for the first reset, because a simulation may start
  // every register at a random value.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // Reads shortly after an ABORT may still be in flight for the aborted
  // context, so the unwritten-word checks are held off for 32 cycles.
  logic [5:0] abort_quiet;

  always_ff @(posedge clk) begin
    if (reset | abort_valid) begin
      abort_quiet <= '1;
    end else if (abort_quiet != 6'd0) begin
      abort_quiet <= abort_quiet - 6'd1;
    end
  end

  assign check_enable = checking && abort_quiet == 6'd0;

  // A lane requests only its own dimension's group
  for (genvar p = 0; p < 4; p++) begin : g_check_request
    always_ff @(posedge clk) begin
      if (checking && !reset && request_valid[p]) begin
        assert (request_context[p][0] == 1'((p + 1) % 2));
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_check
    logic [3:0] requests;
    logic       reading;

    assign requests = grant[g];
    assign reading  = |read_bank[g];

    // A lane operand read is never refused
    always_ff @(posedge clk) begin
      if (checking && !reset) begin
        assert ((requests & (requests - 4'd1)) == 4'd0);
      end
    end

    // An operand read finds its pair filled and held
    always_ff @(posedge clk) begin
      if (!reset && check_enable) begin
        assert (!reading || read_match[g]);
      end
    end
  end

endmodule
