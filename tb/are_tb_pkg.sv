// =============================================================================
// are_tb_pkg.sv -- ARE tile testbench ports and bench class
// =============================================================================

interface are_tile_ports;

  logic                  clk_core;
  logic                  clk_ring;
  logic                  rst_core_n;
  logic                  rst_ring_n;
  logic [3:0][143:0]     rx_flit;
  logic [3:0]            rx_valid;
  logic [3:0][1:0]       rx_credit;
  logic [3:0][143:0]     tx_flit;
  logic [3:0]            tx_valid;
  logic [3:0][1:0]       tx_credit;
  logic [3:0]            up_out;
  logic [3:0]            up_in;
  logic                  tm_in_valid;
  logic                  tm_in_ready;
  logic [6:0]            tm_in_context;
  logic [7:0]            tm_in_beat;
  logic [255:0]          tm_in_data;
  logic                  tm_in_cmd_valid;
  logic                  tm_in_cmd_ready;
  logic [1:0]            tm_in_cmd_op;
  logic [6:0]            tm_in_cmd_context;
  logic                  tm_out_req_valid;
  logic                  tm_out_req_ready;
  logic                  tm_out_req_op;
  logic [6:0]            tm_out_req_context;
  logic                  tm_out_valid;
  logic                  tm_out_ready;
  logic [255:0]          tm_out_data;
  logic                  ring_in_valid;
  logic [31:0]           ring_in_data;
  logic                  ring_out_valid;
  logic [31:0]           ring_out_data;

endinterface

package are_tb_pkg;

  import are_pkg::*;
  import are_model_pkg::*;

  localparam int SPECIAL_COUNT     = 16;
  localparam int ALLOW_FREE_OPEN   = 'b000011;
  localparam int ALLOW_OPEN_STAGED = 'b000110;

  // Planned traffic of a context, by kind
  localparam int PLAN_PHASE1       = 0;
  localparam int PLAN_PASSES       = 1;
  localparam int PLAN_PHASE2       = 2;
  localparam int PLAN_KINDS        = 3;

  // Line of 32 tiles: a chain crosses 62 hops of 12 cycles and brings 16 words
  localparam int  RING_HOPS           = 62;
  localparam int  HOP_CYCLES          = 12;
  localparam int  RING_DELAY_CYCLES   = RING_HOPS * HOP_CYCLES + SLICE_WORDS;
  localparam int  RING_CONTEXTS       = 32;
  localparam int  LINE_GROUP_CONTEXTS = 3;
  localparam int  LINE_ORIGIN         = 20;
  localparam int  LINK_FLITS          = 527;
  localparam real LINE_RATE_GBPS      = 563.2;
  localparam real SUSTAINED_GBPS      = 506.9;

  typedef struct {
    int           ctx;
    int           beat;
    logic [255:0] data;
    logic         store;
  } beat_t;

  typedef struct {
    int   op;
    int   ctx;
    logic error;
  } command_t;

  typedef struct {
    int    lane;
    flit_t flit;
  } planned_t;

  typedef struct {
    int op;
    int ctx;
    int id;
  } request_t;

  typedef struct {
    logic        valid;
    logic [31:0] data;
    int          id;
    logic        ignored;
    logic [31:0] expected;
    logic        defined;
  } ring_input_t;

  // ===========================================================================
  // Bench
  // ===========================================================================

  // The bench is a class so that the simulator compiles each method once
  // instead of inlining it at every call.
  class are_tile_bench;

    virtual are_tile_ports pins;

    // Run options and state
    string        test_name;
    string        test_list;
    int           earlier_errors;
    int           seed;
    real          period_ns;
    longint       cycle_limit;
    longint       cycle;
    int           errors;
    logic         checks_on;
    logic [63:0]  random_state;
    logic         special_data;
    are_model     model;
    ring_model    ring;

    // Link senders, bench to tile
    flit_t        send_queue     [LANES][CLASSES][$];
    flit_t        force_queue    [LANES][$];
    int           send_credits   [LANES][CLASSES];
    int           send_inflight  [LANES][CLASSES];
    logic         credit_seen_1  [LANES][CLASSES];
    logic         credit_seen_2  [LANES][CLASSES];
    logic         sender_up      [LANES];
    int           last_class     [LANES];
    longint       send_cycles    [LANES][CLASSES][$];
    int           loop_histogram [LANES][CLASSES][16];
    int           unsent         [CONTEXT_SPACE];
    logic         pause_lanes;
    logic         pause_lane     [LANES];
    planned_t     plan           [CONTEXT_SPACE][PLAN_KINDS][$];
    logic         planned        [CONTEXT_SPACE][PLAN_KINDS];
    int           credit_count   [LANES][CLASSES];

    // Flood of a neighbour that ignores the link state, one flit per cycle until up_out rises
    logic         flood          [LANES];
    logic         flood_low      [LANES];
    int           flood_accepted [LANES];
    longint       flood_cycle    [LANES];

    // Link receivers, tile to bench
    longint       return_due     [LANES][CLASSES][$];
    int           tx_outstanding [LANES][CLASSES];
    logic         withhold       [LANES];
    logic         withhold_class [LANES][CLASSES];
    logic         bench_up       [LANES];
    logic         bench_up_last  [LANES];
    logic         up_out_last    [LANES];
    logic         up_out_last2   [LANES];
    logic         tile_link_up   [LANES];
    logic         tile_link_last [LANES];
    flit_t        tx_flit_last   [LANES];

    // Latency samples
    logic         latency_sampling;
    int           max_latency;
    int           min_latency;
    int           latency_samples;
    logic         latency_seen   [LANES][2];
    flit_t        held_queue     [LANES][CLASSES][$];

    // Statistics, as running totals per cycle
    longint       rx_total;
    longint       tx_total;
    longint       beats_total;
    longint       ingest_stalls;
    longint       credit_waits;
    longint       occupancy_total;
    longint       rx_history        [$];
    longint       tx_history        [$];
    longint       beat_history      [$];
    longint       stall_history     [$];
    longint       wait_history      [$];
    longint       occupancy_history [$];
    longint       lane_last_busy    [LANES];
    int           tx_run            [LANES];
    int           origin_streak     [LANES];
    int           origin_streak_ctx [LANES];
    int           origin_longest    [CONTEXT_SPACE];
    int           tx_run_longest    [LANES];
    longint       start_cycles      [$];

    // Ingest, one queue per staging group; beats of the two groups alternate on the port
    beat_t        ingest_queue   [2][$];
    int           ingest_group;
    int           beats_accepted [CONTEXT_SPACE];

    // Commands and read-back
    command_t     command_queue  [$];
    int           commands_issued;
    int           commands_accepted;
    request_t     request_queue  [$];
    int           requests_issued;
    int           response_ids   [$];
    logic [255:0] response_data  [int];
    logic         out_ready_random;

    // Core reset
    logic         control_hold;
    logic         in_core_reset;
    longint       core_reset_cycle;
    longint       core_release_cycle;
    longint       first_after_release;

    // Configuration ring
    ring_input_t  ring_queue     [$];
    ring_input_t  ring_previous;
    logic [32:0]  ring_results   [int];
    int           ring_issued;
    int           ring_since_release;
    int           ring_since_assert;
    lane_config_t next_config    [LANES];
    logic         config_settled;

    // Contexts
    int           batch          [$];
    int           active_contexts;
    int           contexts_done;
    logic         abandon        [CONTEXT_SPACE];
    logic         phase2_early;
    logic         hold_starts;
    logic         start_held     [CONTEXT_SPACE];
    logic         finished       [CONTEXT_SPACE];
    int           ring_delay;
    logic         read_order;

    // Bubble case: originations of one context must stay behind the forwarded flits that held the queue
    logic         bubble_watch;
    int           bubble_port;
    int           bubble_context;
    int           bubble_feeder;
    int           bubble_forwarded;
    int           bubble_expected;

    // Class order on one port after its held credits return
    logic         class_watch;
    int           class_watch_port;
    int           class_sequence [$];

    function new(virtual are_tile_ports ports);
      pins = ports;
    endfunction

    // ===========================================================================
    // Reporting and stimulus data
    // ===========================================================================

    function void fail(input string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    function string lane_name(input int lane);
      case (lane)
        0:       return "N";
        1:       return "E";
        2:       return "S";
        default: return "W";
      endcase
    endfunction

    // xorshift64, so that runs do not depend on the simulator's generator
    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function int random_below(input int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function logic [31:0] special_element();
      logic [31:0] value;
      value = random32();
      case (random_below(SPECIAL_COUNT))
        0:       return 32'h0000_0000;
        1:       return 32'h8000_0000;
        2:       return 32'h7F80_0000;
        3:       return 32'hFF80_0000;
        4:       return {value[31], 8'hFF, 1'b1, value[21:0]};
        5:       return {value[31], 8'hFF, 1'b0, value[21:1], 1'b1};
        6:       return {value[31], 8'h00, value[22:0]};
        7:       return {value[31], 31'h0000_0001};
        8:       return {value[31], 31'h007F_FFFF};
        9:       return {value[31], 31'h0080_0000};
        10:      return {value[31], 31'h7F7F_FFFF};
        11:      return {value[31], 8'hFE, value[22:0]};
        12:      return {value[31], 8'h01, value[22:0]};
        13:      return {value[31], 8'(value[30:28]), value[22:0]};
        default: return {value[31], 8'(110 + random_below(30)), value[22:0]};
      endcase
    endfunction

    function logic [31:0] random_element();
      logic [31:0] value;
      if (special_data && random_below(2) == 0) begin
        return special_element();
      end
      value = random32();

      // Special runs also clear a random number of low mantissa bits, which spreads the trailing zeros
      if (special_data && random_below(2) == 0) begin
        value[22:0] = value[22:0] & ~23'((64'd1 << random_below(24)) - 64'd1);
      end
      return {value[31], 8'(118 + random_below(16)), value[22:0]};
    endfunction

    function word_t random_word();
      word_t word;
      for (int e = 0; e < 4; e++) begin
        word[32*e +: 32] = random_element();
      end
      return word;
    endfunction

    // Element close to an operand element: a near cancellation that leaves a random number of leading zeros,
    // or an exponent within the alignment range with a random number of trailing zeros
    function logic [31:0] near_element(input logic [31:0] operand);
      logic [31:0] value;
      logic [22:0] low_bits;
      int          exponent;
      value    = random32();
      low_bits = 23'((64'd1 << random_below(24)) - 64'd1);
      if (random_below(2) == 0) begin
        return {~operand[31], operand[30:23], operand[22:0] ^ (value[22:0] & low_bits)};
      end
      exponent = int'(operand[30:23]) + random_below(57) - 28;
      if (exponent < 1) begin
        exponent = 1;
      end
      if (exponent > 254) begin
        exponent = 254;
      end
      return {value[31], 8'(exponent), value[22:0] & ~low_bits};
    endfunction

    // Element whose sum with the operand rounds on the sticky bit alone: it lies distance binades below, its
    // bit at the guard position is set, the round bit is clear and one set bit lies further down
    function logic [31:0] sticky_element(input logic [31:0] operand);
      logic [31:0] value;
      logic [23:0] significand;
      int          distance;
      int          position;
      int          exponent;
      value    = random32();
      distance = 4 + random_below(21);
      position = random_below(distance - 3);
      exponent = int'(operand[30:23]) - distance;
      if (operand[30:23] == 8'hFF || exponent < 1) begin
        return near_element(operand);
      end
      significand = {1'b1, value[22:0]};
      significand[distance - 1] = 1'b1;
      significand[distance - 2] = 1'b0;
      for (int k = 0; k <= distance - 3; k++) begin
        significand[k] = (k == position);
      end
      return {operand[31], 8'(exponent), significand[22:0]};
    endfunction

    // Element that lies distance binades above the operand, with distance chosen so that the operand's own bits
    // set the guard, clear the round and third bits and leave a set bit further down for the sticky bit
    function logic [31:0] sticky_above(input logic [31:0] operand);
      logic [31:0] value;
      logic [23:0] significand;
      int          lowest;
      int          distances [$];
      int          distance;
      value       = random32();
      significand = {1'b1, operand[22:0]};
      lowest      = 23;
      for (int k = 22; k >= 0; k--) begin
        if (significand[k]) begin
          lowest = k;
        end
      end
      for (int d = 4; d <= 24; d++) begin
        if (significand[d - 1] && !significand[d - 2] && !significand[d - 3] && lowest < d - 3
            && int'(operand[30:23]) + d <= 254) begin
          distances.push_back(d);
        end
      end
      if (operand[30:23] == 8'h00 || operand[30:23] == 8'hFF || distances.size() == 0) begin
        return near_element(operand);
      end
      distance = distances[random_below(distances.size())];
      return {operand[31], 8'(int'(operand[30:23]) + distance), value[22:0]};
    endfunction

    // Element whose sum with the operand is an exact tie: the lowest set bit of the smaller one lands on the
    // guard position of the larger one, so the result rounds to even
    function logic [31:0] tie_element(input logic [31:0] operand);
      logic [31:0] value;
      logic [23:0] significand;
      int          lowest;
      int          exponent;
      value = random32();
      if (operand[30:23] == 8'h00 || operand[30:23] == 8'hFF) begin
        return near_element(operand);
      end

      // Flit below the operand
      if (random_below(2) == 0) begin
        lowest      = random_below(24);
        exponent    = int'(operand[30:23]) - lowest - 1;
        significand = {1'b1, value[22:0]};
        for (int k = 0; k < lowest; k++) begin
          significand[k] = 1'b0;
        end
        significand[lowest] = 1'b1;
        if (exponent < 1) begin
          return near_element(operand);
        end
        return {operand[31], 8'(exponent), significand[22:0]};
      end

      // Flit above the operand
      significand = {1'b1, operand[22:0]};
      lowest      = 23;
      for (int k = 22; k >= 0; k--) begin
        if (significand[k]) begin
          lowest = k;
        end
      end
      exponent = int'(operand[30:23]) + lowest + 1;
      if (exponent > 254) begin
        return near_element(operand);
      end
      return {operand[31], 8'(exponent), value[22:0]};
    endfunction

    // Flit data against an operand; special runs often cancel, double or nearly cancel it
    function word_t special_data_for(input word_t operand);
      word_t data;
      data = random_word();
      for (int e = 0; e < 4; e++) begin
        case (random_below(12))
          0:       data[32*e +: 32] = operand[32*e +: 32] ^ 32'h8000_0000;
          1:       data[32*e +: 32] = operand[32*e +: 32];
          2, 3:    data[32*e +: 32] = near_element(operand[32*e +: 32]);
          4, 5:    data[32*e +: 32] = sticky_element(operand[32*e +: 32]);
          6, 7:    data[32*e +: 32] = sticky_above(operand[32*e +: 32]);
          8, 9:    data[32*e +: 32] = tie_element(operand[32*e +: 32]);
          default: data[32*e +: 32] = data[32*e +: 32];
        endcase
      end
      return data;
    endfunction

    // Flit data for a phase-1 add
    function word_t add_data(input int ctx, input int word);
      if (special_data) begin
        return special_data_for(model.staging[ctx][word]);
      end
      return random_word();
    endfunction

    // ===========================================================================
    // Core cycle: drive at the falling edge, sample a quarter period later
    // ===========================================================================

    task core_cycles();
      forever begin
        @(negedge pins.clk_core);
        cycle++;
        drive_links();
        drive_control();
        #(period_ns / 4.0);
        sample_links();
        sample_control();
        record_statistics();
      end
    endtask

    task drive_links();
      int    choice;
      int    flit_class_index;
      flit_t flit;
      logic  up;
      logic  busy;
      for (int lane = 0; lane < LANES; lane++) begin

        // Sender link state, one register stage behind both up signals
        up = bench_up[lane] && bench_up_last[lane] && up_out_last[lane] && up_out_last2[lane];
        if (up && !sender_up[lane]) begin
          for (int c = 0; c < CLASSES; c++) begin
            send_credits[lane][c]  = class_credits(c);
            send_inflight[lane][c] = 0;
            send_cycles[lane][c].delete();
            credit_seen_1[lane][c] = 1'b0;
            credit_seen_2[lane][c] = 1'b0;
          end

          // The flood's flit in the first up cycle holds a buffer entry, so it uses a credit
          if (flood_accepted[lane] >= 0) begin
            send_credits[lane][flood_accepted[lane]]--;
            send_inflight[lane][flood_accepted[lane]]++;
            send_cycles[lane][flood_accepted[lane]].push_back(flood_cycle[lane]);
            flood_accepted[lane] = -1;
          end
        end
        if (!up) begin
          for (int c = 0; c < CLASSES; c++) begin
            send_credits[lane][c]  = 0;
            send_inflight[lane][c] = 0;
            send_cycles[lane][c].delete();
          end
        end
        sender_up[lane] = up;
        if (up) begin
          for (int c = 0; c < CLASSES; c++) begin
            send_credits[lane][c] += int'(credit_seen_2[lane][c]);
            if (send_credits[lane][c] + send_inflight[lane][c] > class_credits(c)) begin
              fail($sformatf("lane %s class %0d: more credits returned than flits sent", lane_name(lane), c));
            end
          end
        end

        // Flit
        pins.rx_valid[lane] = 1'b0;
        pins.rx_flit[lane]  = '0;
        busy = !pause_lanes && !pause_lane[lane]
            && ((send_queue[lane][0].size() != 0) || (send_queue[lane][1].size() != 0));
        if (busy) begin
          lane_last_busy[lane] = cycle;
        end
        if (flood[lane]) begin
          flit                = make_flit(16 + int'(cycle % 2), 16 * 5 + int'(cycle % 16), random_word());
          pins.rx_flit[lane]  = flit;
          pins.rx_valid[lane] = 1'b1;
          if (!pins.up_out[lane]) begin
            flood_low[lane] = 1'b1;
          end else if (flood_low[lane]) begin
            flood[lane]          = 1'b0;
            flood_low[lane]      = 1'b0;
            flood_accepted[lane] = flit_class(lane, flit_context(flit));
            flood_cycle[lane]    = cycle;
            void'(model.receive(lane, flit, cycle));
            rx_total++;
          end
        end else if (force_queue[lane].size() != 0) begin
          pins.rx_flit[lane]  = force_queue[lane].pop_front();
          pins.rx_valid[lane] = 1'b1;
        end else if (up && busy) begin
          choice = -1;
          for (int k = 1; k <= CLASSES; k++) begin
            flit_class_index = (last_class[lane] + k) % CLASSES;
            if (choice < 0 && send_queue[lane][flit_class_index].size() != 0 && send_credits[lane][flit_class_index] > 0) begin
              choice = flit_class_index;
            end
          end
          if (choice >= 0) begin
            flit           = send_queue[lane][choice].pop_front();
            pins.rx_flit[lane]  = flit;
            pins.rx_valid[lane] = 1'b1;
            send_credits[lane][choice]--;
            send_inflight[lane][choice]++;
            send_cycles[lane][choice].push_back(cycle);
            last_class[lane] = choice;
            void'(model.receive(lane, flit, cycle));
            if (model.last_entry != null) begin
              model.last_entry.sample = latency_sampling;
            end
            unsent[flit_context(flit)]--;
            rx_total++;
          end else begin
            credit_waits++;
          end
        end

        // Credit returns to the tile's transmitter
        for (int c = 0; c < CLASSES; c++) begin
          pins.tx_credit[lane][c] = 1'b0;
          if (!withhold[lane] && !withhold_class[lane][c] && return_due[lane][c].size() != 0
              && return_due[lane][c][0] <= cycle) begin
            void'(return_due[lane][c].pop_front());
            pins.tx_credit[lane][c] = 1'b1;
            tx_outstanding[lane][c]--;
          end
        end
        pins.up_in[lane] = bench_up[lane];
      end
    endtask

    task sample_links();
      int           loop;
      int           ctx;
      int           flit_class_index;
      int           latency;
      string        message;
      expected_flit entry;
      for (int lane = 0; lane < LANES; lane++) begin

        // Receive credits
        for (int c = 0; c < CLASSES; c++) begin
          if (pins.rx_credit[lane][c]) begin
            credit_count[lane][c]++;
          end
          if (sender_up[lane] && pins.rx_credit[lane][c]) begin
            if (send_inflight[lane][c] == 0) begin
              fail($sformatf("lane %s rx_credit[%0d] with no flit outstanding", lane_name(lane), c));
            end else begin
              send_inflight[lane][c]--;
              loop = int'(cycle - send_cycles[lane][c].pop_front());
              loop_histogram[lane][c][(loop > 15) ? 15 : loop]++;
            end
          end
          credit_seen_2[lane][c] = credit_seen_1[lane][c];
          credit_seen_1[lane][c] = sender_up[lane] && pins.rx_credit[lane][c];
        end
        if (checks_on && !pins.up_out[lane] && pins.rx_credit[lane] != 2'b00) begin
          fail($sformatf("lane %s rx_credit while up_out is low", lane_name(lane)));
        end

        // Transmit side link state as the tile sees it: while it is down the tile holds no credit
        tile_link_up[lane] = pins.up_out[lane] && bench_up_last[lane];
        if (!tile_link_up[lane]) begin
          for (int c = 0; c < CLASSES; c++) begin
            return_due[lane][c].delete();
            tx_outstanding[lane][c] = 0;
          end
        end

        // The transmit register loads only with a flit, so an idle link holds its data lines outside reset
        if (checks_on && !in_core_reset && cycle > core_release_cycle + 4 && cycle > core_reset_cycle + 4
            && !pins.tx_valid[lane] && pins.tx_flit[lane] !== tx_flit_last[lane]) begin
          fail($sformatf("port %s tx_flit changed from %h to %h with tx_valid low", lane_name(lane),
                         tx_flit_last[lane][143:128], pins.tx_flit[lane][143:128]));
        end
        tx_flit_last[lane] = pins.tx_flit[lane];

        // Longest run of back-to-back flits
        tx_run[lane] = pins.tx_valid[lane] ? tx_run[lane] + 1 : 0;
        if (!pins.tx_valid[lane]) begin
          origin_streak[lane] = 0;
        end
        if (tx_run[lane] > tx_run_longest[lane]) begin
          tx_run_longest[lane] = tx_run[lane];
        end

        if (pins.tx_valid[lane]) begin
          if (checks_on && !tile_link_last[lane]) begin
            fail($sformatf("port %s tx_valid while the link was down", lane_name(lane)));
          end
          // Outputs are judged only once reset has acted
          if (bench_up[lane] && checks_on) begin
            ctx              = flit_context(pins.tx_flit[lane]);
            flit_class_index = flit_class(lane, ctx);
            tx_outstanding[lane][flit_class_index]++;
            if (tx_outstanding[lane][flit_class_index] > class_credits(flit_class_index)) begin
              fail($sformatf("port %s class %0d flit sent without a credit", lane_name(lane), flit_class_index));
            end
            return_due[lane][flit_class_index].push_back(cycle + 2);
            if (class_watch && lane == class_watch_port) begin
              class_sequence.push_back(flit_class_index);
            end
            entry = model.match_transmit(lane, pins.tx_flit[lane], message);
            if (bubble_watch && lane == bubble_port && entry != null) begin
              if (entry.origination && entry.ctx == bubble_context && bubble_forwarded < bubble_expected) begin
                fail($sformatf("port %s: origination of context %0d after %0d of the %0d forwarded flits ahead of it",
                               lane_name(lane), bubble_context, bubble_forwarded, bubble_expected));
              end
              if (!entry.origination && entry.ctx == bubble_feeder) begin
                bubble_forwarded++;
              end
            end
            // Phase-1 originations of one context on consecutive cycles
            if (entry != null && entry.origination && flit_class(lane, entry.ctx) == 0) begin
              if (origin_streak[lane] != 0 && origin_streak_ctx[lane] == entry.ctx) begin
                origin_streak[lane]++;
              end else begin
                origin_streak[lane] = 1;
              end
              origin_streak_ctx[lane] = entry.ctx;
              if (origin_streak[lane] > origin_longest[entry.ctx]) begin
                origin_longest[entry.ctx] = origin_streak[lane];
              end
            end else begin
              origin_streak[lane] = 0;
            end
            if (entry == null) begin
              fail($sformatf("port %s: %s", lane_name(lane), message));
            end else if (!entry.origination && entry.sample) begin
              latency = int'(cycle - entry.sent_cycle);
              latency_samples++;
              latency_seen[entry.lane][entry.added] = 1'b1;
              if (latency > max_latency) begin
                max_latency = latency;
              end
              if (latency < min_latency) begin
                min_latency = latency;
              end
            end
            tx_total++;
          end
        end

        tile_link_last[lane] = tile_link_up[lane];
        bench_up_last[lane]  = bench_up[lane];
        up_out_last2[lane]   = up_out_last[lane];
        up_out_last[lane]    = pins.up_out[lane];
      end
      check_up_out();
    endtask

    // up_out follows reset, the 8-cycle hold and link_enable
    task check_up_out();
      logic in_reset;
      logic holding;
      logic settled;
      logic enabled;
      if (!checks_on) begin
        return;
      end
      in_reset = in_core_reset && cycle >= core_reset_cycle + 3;
      holding  = !in_core_reset && cycle <= core_release_cycle + 8 && cycle >= core_reset_cycle + 3;
      settled  = !in_core_reset && cycle > core_release_cycle + 16 && config_settled;
      for (int lane = 0; lane < LANES; lane++) begin
        enabled = model.lanes[lane].link_enable;
        if ((in_reset || holding) && pins.up_out[lane]) begin
          fail($sformatf("lane %s up_out high in core reset or within 8 cycles after it", lane_name(lane)));
        end
        if (settled && pins.up_out[lane] != enabled) begin
          fail($sformatf("lane %s up_out %b with link_enable %b", lane_name(lane), pins.up_out[lane], enabled));
        end
      end
    endtask

    task drive_control();
      beat_t    beat;
      command_t command;
      request_t request;

      pins.tm_in_valid      = 1'b0;
      pins.tm_in_cmd_valid  = 1'b0;
      pins.tm_out_req_valid = 1'b0;
      if (!control_hold && ingest_pending() != 0) begin
        if (ingest_queue[ingest_group].size() == 0) begin
          ingest_group = 1 - ingest_group;
        end
        beat          = ingest_queue[ingest_group][0];
        pins.tm_in_valid   = 1'b1;
        pins.tm_in_context = 7'(beat.ctx);
        pins.tm_in_beat    = 8'(beat.beat);
        pins.tm_in_data    = beat.data;
      end
      if (!control_hold && command_queue.size() != 0) begin
        command           = command_queue[0];
        pins.tm_in_cmd_valid   = 1'b1;
        pins.tm_in_cmd_op      = 2'(command.op);
        pins.tm_in_cmd_context = 7'(command.ctx);
      end
      if (!control_hold && request_queue.size() != 0) begin
        request            = request_queue[0];
        pins.tm_out_req_valid   = 1'b1;
        pins.tm_out_req_op      = 1'(request.op);
        pins.tm_out_req_context = 7'(request.ctx);
      end
      pins.tm_out_ready = out_ready_random ? (random_below(4) != 0) : 1'b1;
    endtask

    task sample_control();
      beat_t    beat;
      command_t command;
      request_t request;
      int       id;

      // Reset refusal
      if (checks_on && ((in_core_reset && cycle >= core_reset_cycle + 2) || cycle == first_after_release)) begin
        if (pins.tm_in_ready || pins.tm_in_cmd_ready || pins.tm_out_req_ready) begin
          fail($sformatf("ready in core reset (data %b, command %b, read-back %b)", pins.tm_in_ready, pins.tm_in_cmd_ready,
                         pins.tm_out_req_ready));
        end
      end
      if (checks_on && !in_core_reset && cycle > core_release_cycle + 16 && !pins.tm_in_cmd_ready) begin
        fail("tm_in_cmd_ready low outside reset");
      end

      // Ingest beat
      if (pins.tm_in_valid && pins.tm_in_ready) begin
        beat         = ingest_queue[ingest_group].pop_front();
        ingest_group = 1 - ingest_group;
        if (beat.store) begin
          model.write_beat(beat.ctx, beat.beat, beat.data);
          beats_accepted[beat.ctx]++;
        end else begin
          model.ingest_errors++;
        end
        beats_total++;
      end else if (pins.tm_in_valid) begin
        ingest_stalls++;
      end

      // Command
      if (pins.tm_in_cmd_valid && pins.tm_in_cmd_ready) begin
        command = command_queue.pop_front();
        commands_accepted++;
        if (command.error) begin
          model.command_errors++;
        end else if (command.op == int'(COMMAND_START)) begin
          model.start_context(command.ctx, cycle);
          active_contexts++;
          start_cycles.push_back(cycle);
        end
      end

      // Read-back request and response
      if (pins.tm_out_req_valid && pins.tm_out_req_ready) begin
        request = request_queue.pop_front();
        response_ids.push_back(request.id);
      end
      if (checks_on && pins.tm_out_valid && pins.tm_out_ready) begin
        if (response_ids.size() == 0) begin
          fail("tm_out response without a request");
        end else begin
          id = response_ids.pop_front();
          response_data[id] = pins.tm_out_data;
        end
      end
    endtask

    task record_statistics();
      longint occupancy;
      occupancy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        occupancy += longint'(tx_outstanding[lane][0]) + longint'(tx_outstanding[lane][1]);
      end
      occupancy_total += occupancy;
      rx_history.push_back(rx_total);
      tx_history.push_back(tx_total);
      beat_history.push_back(beats_total);
      stall_history.push_back(ingest_stalls);
      wait_history.push_back(credit_waits);
      occupancy_history.push_back(occupancy_total);
    endtask

    // ===========================================================================
    // Configuration ring: drive at the falling edge, check one cycle later
    // ===========================================================================

    task ring_cycles();
      ring_input_t now;
      forever begin
        @(negedge pins.clk_ring);
        if (pins.rst_ring_n) begin
          ring_since_release++;
          ring_since_assert = 0;
        end else begin
          ring_since_release = 0;
          ring_since_assert++;
        end

        // The load may happen at any moment once every context is FREE or OPEN
        if (ring.pending && model.idle()) begin
          ring.pending_known = 1'b0;
        end

        now.valid   = 1'b0;
        now.data    = '0;
        now.id      = -1;
        if (ring_queue.size() != 0) begin
          now = ring_queue.pop_front();
        end
        // The first ring cycle after the release still finds the logic in reset
        now.ignored = !pins.rst_ring_n || ring_since_release <= 1;

        // The model steps when the message enters, because its write can take effect within this ring cycle
        if (now.valid && !now.ignored) begin
          now.expected = ring.step(now.data, now.defined);
        end
        pins.ring_in_valid = now.valid;
        pins.ring_in_data  = now.data;
        #1.0;
        sample_ring();
        ring_previous = now;
      end
    endtask

    task sample_ring();
      logic [31:0] expected;
      logic        defined;
      if (!pins.rst_ring_n) begin
        ring.reset();
        if (checks_on && ring_since_assert >= 2 && (pins.ring_out_valid || pins.ring_out_data != '0)) begin
          fail($sformatf("ring output %b %h in ring reset", pins.ring_out_valid, pins.ring_out_data));
        end
        if (ring_previous.id >= 0) begin
          ring_results[ring_previous.id] = {1'b0, 32'd0};
        end
        return;
      end
      if (!checks_on) begin
        return;
      end
      if (!ring_previous.valid || ring_previous.ignored) begin
        if (pins.ring_out_valid) begin
          fail($sformatf("ring output %h with no message accepted a cycle before", pins.ring_out_data));
        end
        if (ring_previous.id >= 0) begin
          ring_results[ring_previous.id] = {pins.ring_out_valid, pins.ring_out_data};
        end
        return;
      end
      expected = ring_previous.expected;
      defined  = ring_previous.defined;
      if (!pins.ring_out_valid) begin
        fail($sformatf("ring message %h gave no output", ring_previous.data));
      end else if (defined && pins.ring_out_data !== expected) begin
        fail($sformatf("ring message %h gave %h, expected %h", ring_previous.data, pins.ring_out_data, expected));
      end else if (!defined && pins.ring_out_data[31:16] !== expected[31:16]) begin
        fail($sformatf("ring message %h gave %h, expected %h (value free)", ring_previous.data, pins.ring_out_data,
                       expected));
      end
      if (!defined && ring_previous.data[19:16] == 4'(REGISTER_COMMIT) && ring_previous.data[31:30] == 2'(RING_READ)) begin
        if (pins.ring_out_data[15:0] == 16'd0) begin
          ring.pending       = 1'b0;
          ring.pending_known = 1'b1;
        end
      end
      if (ring_previous.id >= 0) begin
        ring_results[ring_previous.id] = {pins.ring_out_valid, pins.ring_out_data};
      end
    endtask

    task ring_transfer(input logic [31:0] message, output logic [32:0] result);
      ring_input_t item;
      int          id;
      while (ring_since_release < 4) begin
        @(posedge pins.clk_ring);
      end
      id         = ring_issued++;
      item.valid = 1'b1;
      item.data  = message;
      item.id    = id;
      ring_queue.push_back(item);
      while (!ring_results.exists(id)) begin
        @(posedge pins.clk_ring);
      end
      result = ring_results[id];
      ring_results.delete(id);
    endtask

    task ring_write(input int address, input int value, output logic [15:0] response);
      logic [32:0] result;
      if (address == REGISTER_COMMIT) begin
        config_settled = 1'b0;
      end
      ring_transfer(ring_message(RING_WRITE, 0, address, value), result);
      response = result[15:0];
    endtask

    task ring_read(input int address, output logic [15:0] value);
      logic [32:0] result;
      ring_transfer(ring_message(RING_READ, 0, address, 0), result);
      value = result[15:0];
    endtask

    // ===========================================================================
    // Configuration
    // ===========================================================================

    // N adds C1 and turns into W, E adds R1 and turns into S, S adds R2, W adds C2
    task default_config(input int phase1_pass, input int phase2_pass);
      next_config[0] = {1'b1, 1'b0, 5'd25, 5'd26, 2'd3, 10'(phase2_pass)};
      next_config[1] = {1'b1, 1'b0, 5'd20, 5'd21, 2'd2, 10'(phase2_pass)};
      next_config[2] = {1'b1, 1'b1, 5'd5,  5'd6,  2'd0, 10'(phase1_pass)};
      next_config[3] = {1'b1, 1'b1, 5'd17, 5'd18, 2'd1, 10'(phase1_pass)};
    endtask

    // Roles swapped: S adds C1 into E, W adds R1 into N, N adds R2, E adds C2
    task swapped_config(input int phase1_pass, input int phase2_pass);
      next_config[0] = {1'b1, 1'b1, 5'd12, 5'd13, 2'd2, 10'(phase1_pass)};
      next_config[1] = {1'b1, 1'b1, 5'd3,  5'd4,  2'd3, 10'(phase1_pass)};
      next_config[2] = {1'b1, 1'b0, 5'd28, 5'd29, 2'd1, 10'(phase2_pass)};
      next_config[3] = {1'b1, 1'b0, 5'd22, 5'd23, 2'd0, 10'(phase2_pass)};
    endtask

    // E adds R1 and turns into N, S adds C1 and turns into W, N adds R2, W adds C2
    task row_east_config(input int phase1_pass, input int phase2_pass);
      next_config[0] = {1'b1, 1'b1, 5'd9,  5'd10, 2'd0, 10'(phase1_pass)};
      next_config[1] = {1'b1, 1'b0, 5'd30, 5'd31, 2'd0, 10'(phase2_pass)};
      next_config[2] = {1'b1, 1'b0, 5'd14, 5'd15, 2'd3, 10'(phase2_pass)};
      next_config[3] = {1'b1, 1'b1, 5'd1,  5'd2,  2'd0, 10'(phase1_pass)};
    endtask

    // W adds R1 and turns into S, N adds C1 and turns into E, S adds R2, E adds C2
    task row_west_config(input int phase1_pass, input int phase2_pass);
      next_config[0] = {1'b1, 1'b0, 5'd7,  5'd8,  2'd1, 10'(phase2_pass)};
      next_config[1] = {1'b1, 1'b1, 5'd26, 5'd27, 2'd0, 10'(phase1_pass)};
      next_config[2] = {1'b1, 1'b1, 5'd19, 5'd20, 2'd0, 10'(phase1_pass)};
      next_config[3] = {1'b1, 1'b0, 5'd11, 5'd12, 2'd2, 10'(phase2_pass)};
    endtask

    // Tile of a line whose two phase-1 adders originate slice origin and own slice origin + 1, so that the chain
    // of the own slice starts farthest upstream and its slot is freed last
    // With +line_reverse the adders own slice origin - 1, so their chains arrive from the origin upwards
    task ring_line_config(input int origin, input int phase1_pass, input int phase2_pass);
      int position;
      position = $test$plusargs("line_reverse") ? origin - 1 : origin + 1;
      next_config[0] = {1'b1, 1'b0, 5'(position), 5'(origin), 2'd3, 10'(phase2_pass)};
      next_config[1] = {1'b1, 1'b0, 5'(position), 5'(origin), 2'd2, 10'(phase2_pass)};
      next_config[2] = {1'b1, 1'b1, 5'd5,  5'd6,  2'd0, 10'(phase1_pass)};
      next_config[3] = {1'b1, 1'b1, 5'd17, 5'd18, 2'd1, 10'(phase1_pass)};
    endtask

    task write_config_registers();
      logic [15:0] response;
      for (int lane = 0; lane < LANES; lane++) begin
        ring_write(lane, int'(lane_control_value(next_config[lane])), response);
        ring_write(lane + 4, int'(lane_pass_value(next_config[lane])), response);
      end
    endtask

    task wait_commit();
      logic [15:0] value;
      int          polls;
      polls = 0;
      value = 16'd1;
      while (value != 16'd0) begin
        ring_read(REGISTER_COMMIT, value);
        polls++;
        if (polls > 200) begin
          fail("configuration load never completed");
          return;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        model.lanes[lane] = decode_lane(ring.registers[lane], ring.registers[lane + 4]);
      end
      config_settled = 1'b1;
    endtask

    task configure();
      logic [15:0] response;
      write_config_registers();
      ring_write(REGISTER_COMMIT, 1, response);
      wait_commit();
      wait_links_up();
    endtask

    task wait_links_up();
      int waited;
      waited = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        while (model.lanes[lane].link_enable && bench_up[lane] && !sender_up[lane]) begin
          @(posedge pins.clk_core);
          waited++;
          if (waited > 200) begin
            fail($sformatf("lane %s never came up", lane_name(lane)));
            return;
          end
        end
      end
    endtask

    // ===========================================================================
    // Tile-memory ports
    // ===========================================================================

    task wait_cycles(input int count);
      repeat (count) @(posedge pins.clk_core);
    endtask

    task issue_command(input int op, input int ctx, input logic error, output int id);
      command_t command;
      command.op    = op;
      command.ctx   = ctx;
      command.error = error;
      id            = commands_issued++;
      command_queue.push_back(command);
    endtask

    task command(input int op, input int ctx, input logic error);
      int id;
      issue_command(op, ctx, error, id);
      while (commands_accepted <= id) begin
        @(posedge pins.clk_core);
      end
    endtask

    task readback(input int op, input int ctx, output readback_t response);
      request_t request;
      request.op  = op;
      request.ctx = ctx;
      request.id  = requests_issued++;
      request_queue.push_back(request);
      while (!response_data.exists(request.id)) begin
        @(posedge pins.clk_core);
      end
      response = decode_readback(response_data[request.id]);
      response_data.delete(request.id);
      if (response.op != op || response.ctx != ctx) begin
        fail($sformatf("read-back for op %0d context %0d answered op %0d context %0d", op, ctx, response.op,
                       response.ctx));
      end
    endtask

    task read_status(input int ctx, output readback_t response);
      readback(READBACK_STATUS, ctx, response);
      if (response.status_zero != 32'd0) begin
        fail($sformatf("STATUS bits 127:96 are %h", response.status_zero));
      end
    endtask

    // Polls STATUS until the state is reached; every answer must be one of the allowed states
    task wait_state(input int ctx, input int state, input int allowed_mask, input int failed);
      readback_t response;
      int        polls;
      polls = 0;
      forever begin
        read_status(ctx, response);
        if (((allowed_mask >> response.state) & 1) == 0) begin
          fail($sformatf("context %0d in %s while waiting for %s", ctx, state_name(response.state),
                         state_name(state)));
          return;
        end
        if (failed >= 0 && int'(response.failed) != failed) begin
          fail($sformatf("context %0d failed flag %b, expected %b", ctx, response.failed, failed));
        end
        if (response.state == state) begin
          return;
        end
        polls++;
        if (polls > 2000) begin
          fail($sformatf("context %0d never reached %s", ctx, state_name(state)));
          return;
        end
        wait_cycles(2);
      end
    endtask

    // Counters in STATUS against the model, at a quiet moment
    task check_counters(input string when);
      readback_t response;
      read_status(0, response);
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(response.drops[lane]) != model.drops[lane]) begin
          fail($sformatf("%s: lane %s drop counter %0d, expected %0d", when, lane_name(lane), response.drops[lane],
                         model.drops[lane]));
        end
      end
      if (int'(response.command_errors) != model.command_errors) begin
        fail($sformatf("%s: command errors %0d, expected %0d", when, response.command_errors, model.command_errors));
      end
      if (int'(response.ingest_errors) != model.ingest_errors) begin
        fail($sformatf("%s: ingest errors %0d, expected %0d", when, response.ingest_errors, model.ingest_errors));
      end
    endtask

    // ===========================================================================
    // Context flow
    // ===========================================================================

    task open_context(input int ctx);
      command(int'(COMMAND_OPEN), ctx, 1'b0);
      wait_state(ctx, int'(STATE_OPEN), ALLOW_FREE_OPEN, 0);
      model.free_context(ctx);
      clear_plan(ctx);
      abandon[ctx]         = 1'b0;
      finished[ctx]        = 1'b0;
      beats_accepted[ctx]  = 0;
      unsent[ctx]          = 0;
    endtask

    // Beat group m whose slice pair lies at pair place p of the staging order (ARE Tile Bank Map, section 1.3)
    function int place_group(input int ctx, input int pair_place);
      int group;
      group = pair_place % 8;
      if (model.slice_place(ctx, 2 * group) / 2 != pair_place) begin
        group += 8;
      end
      return group;
    endfunction

    // Upper places first, since they land in slots that the previous context of the group frees first. Within
    // each half the word index is outer, so that consecutive beats write different banks.
    task ingest_context(input int ctx);
      beat_t beat;
      for (int half = 1; half >= 0; half--) begin
        for (int i = 0; i < 16; i++) begin
          for (int p = 8 * half; p < 8 * half + 8; p++) begin
            beat.ctx   = ctx;
            beat.beat  = (place_group(ctx, p) << 4) | i;
            beat.data  = {random_word(), random_word()};
            beat.store = 1'b1;
            push_beat(beat);
          end
        end
      end
    endtask

    task wait_staged(input int ctx);
      while (beats_accepted[ctx] < CHUNK_BEATS && !abandon[ctx]) begin
        @(posedge pins.clk_core);
      end
      if (abandon[ctx]) begin
        return;
      end
      wait_state(ctx, int'(STATE_STAGED), ALLOW_OPEN_STAGED, 0);
      model.staged[ctx] = 1'b1;
    endtask

    function void push_beat(input beat_t beat);
      ingest_queue[beat.ctx & 1].push_back(beat);
    endfunction

    function int ingest_pending();
      return ingest_queue[0].size() + ingest_queue[1].size();
    endfunction

    task enqueue(input int lane, input flit_t flit);
      send_queue[lane][flit_class(lane, flit_context(flit))].push_back(flit);
      unsent[flit_context(flit)]++;
    endtask

    // A chain's 16 words arrive back to back, as on a ring where every tile forwards whole chains.
    // The plusarg +interleave=N mixes N slices word by word instead.
    task plan_phase1(input int ctx);
      int       origin;
      int       slice;
      int       group;
      planned_t item;
      planned_t list [$];
      item.lane = model.phase1_adder(ctx & 1);
      origin    = int'(model.lanes[item.lane].origin);
      if (!$value$plusargs("interleave=%d", group)) begin
        group = 1;
      end
      for (int n = 0; n < SLICES; n += group) begin
        for (int i = 0; i < SLICE_WORDS; i++) begin
          for (int k = 0; k < group; k++) begin
            slice = 2 * place_group(ctx, ((n + k + 16) % SLICES) / 2) + (n + k) % 2;
            if (slice != origin) begin
              item.flit = make_flit(ctx, slice * SLICE_WORDS + i, add_data(ctx, slice * SLICE_WORDS + i));
              list.push_back(item);
            end
          end
        end
      end
      plan[ctx][PLAN_PHASE1] = list;
    endtask

    task plan_passes(input int ctx);
      planned_t item;
      planned_t list [$];
      item.lane = model.phase1_passer(ctx & 1);
      for (int n = 0; n < int'(model.lanes[item.lane].pass_count); n++) begin
        item.flit = make_flit(ctx, random_below(CHUNK_WORDS), random_word());
        list.push_back(item);
      end
      item.lane = model.phase2_passer(ctx & 1);
      for (int n = 0; n < int'(model.lanes[item.lane].pass_count); n++) begin
        item.flit = make_flit(ctx, random_below(SLICES), random_word());
        list.push_back(item);
      end
      plan[ctx][PLAN_PASSES] = list;
    endtask

    task plan_phase2(input int ctx);
      int       origin;
      int       subslice;
      word_t    data;
      planned_t item;
      planned_t list [$];
      item.lane = model.phase2_adder(ctx & 1);
      origin    = int'(model.lanes[item.lane].origin);
      // The operands are final once the context is released
      for (int n = 1; n < SLICES; n++) begin
        subslice = (origin + n) % SLICES;
        if (special_data && model.released[ctx]) begin
          data = special_data_for(model.bank[item.lane][{1'b0, 3'(ctx >> 1), 4'(subslice >> 1)}]);
        end else begin
          data = random_word();
        end
        item.flit = make_flit(ctx, subslice, data);
        list.push_back(item);
      end
      plan[ctx][PLAN_PHASE2] = list;
    endtask

    task plan_traffic(input int ctx, input int kind);
      if (planned[ctx][kind]) begin
        return;
      end
      planned[ctx][kind] = 1'b1;
      case (kind)
        PLAN_PHASE1: plan_phase1(ctx);
        PLAN_PASSES: plan_passes(ctx);
        default:     plan_phase2(ctx);
      endcase
    endtask

    function void clear_plan(input int ctx);
      for (int kind = 0; kind < PLAN_KINDS; kind++) begin
        plan[ctx][kind].delete();
        planned[ctx][kind] = 1'b0;
      end
    endfunction

    // The first count planned flits of a kind on one lane (any lane for -1) are sent ahead of the rest. The
    // plan is copied out first, because the simulator loses a pop from a queue inside an array of queues.
    task send_early(input int ctx, input int kind, input int lane, input int count);
      int       sent;
      planned_t list [$];
      planned_t kept [$];
      plan_traffic(ctx, kind);
      list = plan[ctx][kind];
      sent = 0;
      foreach (list[i]) begin
        if (sent < count && (lane < 0 || list[i].lane == lane)) begin
          enqueue(list[i].lane, list[i].flit);
          sent++;
        end else begin
          kept.push_back(list[i]);
        end
      end
      plan[ctx][kind] = kept;
    endtask

    task send_planned(input int ctx, input int kind);
      planned_t list [$];
      plan_traffic(ctx, kind);
      list = plan[ctx][kind];
      foreach (list[i]) begin
        enqueue(list[i].lane, list[i].flit);
      end
      plan[ctx][kind].delete();
    endtask

    task send_phase1(input int ctx);
      send_planned(ctx, PLAN_PHASE1);
    endtask

    task send_passes(input int ctx);
      send_planned(ctx, PLAN_PASSES);
    endtask

    task send_phase2(input int ctx);
      send_planned(ctx, PLAN_PHASE2);
    endtask

    // No START for a context that is aborted while it waits
    task start_context(input int ctx);
      while ((hold_starts || start_held[ctx]) && !abandon[ctx]) begin
        @(posedge pins.clk_core);
      end
      if (!abandon[ctx]) begin
        command(int'(COMMAND_START), ctx, 1'b0);
      end
    endtask

    task finish_context(input int ctx);
      readback_t response;
      while (unsent[ctx] != 0 && !abandon[ctx]) begin
        @(posedge pins.clk_core);
      end
      forever begin
        if (abandon[ctx]) begin
          return;
        end
        readback(READBACK_RESULT, ctx, response);
        if (response.result_valid) begin
          check_result(ctx, response);
          return;
        end
        if (response.data != '0 || response.failed || (response.state != int'(STATE_STARTED) && response.state != int'(STATE_RELEASED))) begin
          fail($sformatf("RESULT of context %0d before completion: %s failed %b data %h", ctx,
                         state_name(response.state), response.failed, response.data));
        end
        wait_cycles(12);
      end
    endtask

    task check_result(input int ctx, input readback_t response);
      if (!model.complete(ctx)) begin
        fail($sformatf("context %0d complete early: staging %0d operand %0d result %0d pass %0d of %0d", ctx,
                       model.staging_reads[ctx], model.operand_reads[ctx], model.result_writes[ctx],
                       model.passes[ctx], model.pass_total(ctx & 1)));
      end
      if (response.data !== model.result[ctx]) begin
        fail($sformatf("context %0d result %h, expected %h", ctx, response.data, model.result[ctx]));
      end
      if (response.state != int'(STATE_COMPLETE) && response.state != int'(STATE_FREE)) begin
        fail($sformatf("context %0d result read in state %s", ctx, state_name(response.state)));
      end
      if (response.failed) begin
        fail($sformatf("context %0d result with failed flag", ctx));
      end
      model.free_context(ctx);
      active_contexts--;
    endtask

    // Started unless already, traffic sent, result read back
    task complete_context(input int ctx);
      if (!model.started[ctx]) begin
        start_context(ctx);
      end
      if (!abandon[ctx]) begin
        send_phase1(ctx);
        send_passes(ctx);
        if (phase2_early) begin
          send_phase2(ctx);
        end else begin
          while (!model.released[ctx] && !abandon[ctx]) begin
            @(posedge pins.clk_core);
          end
          if (!abandon[ctx]) begin
            send_phase2(ctx);
          end
        end
        finish_context(ctx);
      end
      finished[ctx] = 1'b1;
      contexts_done++;
    endtask

    task run_context(input int ctx);
      wait_staged(ctx);
      complete_context(ctx);
    endtask

    // Open and ingest in order, then run every context of the batch
    task run_batch();
      int done_target;
      done_target = contexts_done + batch.size();
      foreach (batch[i]) begin
        open_context(batch[i]);
        ingest_context(batch[i]);
      end
      foreach (batch[i]) begin
        automatic int ctx = batch[i];
        fork
          run_context(ctx);
        join_none
      end
      while (contexts_done < done_target) begin
        @(posedge pins.clk_core);
      end
    endtask

    // ===========================================================================
    // Quiet tile and end of run
    // ===========================================================================

    function logic links_quiet();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (send_queue[lane][c].size() != 0 || return_due[lane][c].size() != 0) begin
            return 1'b0;
          end
          if (sender_up[lane] && send_inflight[lane][c] != 0) begin
            return 1'b0;
          end
        end
      end
      return ingest_pending() == 0 && command_queue.size() == 0 && request_queue.size() == 0
          && model.outstanding(1'b0) == 0;
    endfunction

    task wait_quiet(input int limit);
      int waited;
      waited = 0;
      while (!links_quiet()) begin
        @(posedge pins.clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("tile not quiet after %0d cycles: %0d flits still expected", limit, model.outstanding(1'b0)));
          report_expected();
          return;
        end
      end
      wait_cycles(40);
    endtask

    function void report_expected();
      for (int index = 0; index < 2 * LANES; index++) begin
        if (model.forwards[index].size() != 0) begin
          $display("  port %s class %0d: %0d forwarded flits expected, first %h", lane_name(index / 2), index % 2,
                   model.forwards[index].size(), model.forwards[index][0].flit[143:128]);
        end
      end
      foreach (model.originations[key]) begin
        $display("  origination %h expected on port %s", 16'(key), lane_name(key >> 17));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        $display("  lane %s queued %0d/%0d credits %0d/%0d inflight %0d/%0d", lane_name(lane),
                 send_queue[lane][0].size(), send_queue[lane][1].size(), send_credits[lane][0],
                 send_credits[lane][1], send_inflight[lane][0], send_inflight[lane][1]);
      end
    endfunction

    // Every context free, counters as expected, every credit back
    task finish_run();
      check_end();
      $display("FIGURE cycles %0d", cycle);
      if (errors + earlier_errors != 0) begin
        $display("BENCH FAIL: %0d errors in test %s", errors + earlier_errors, test_list);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    task check_end();
      readback_t response;
      wait_quiet(20000);
      model.purge_lossy();
      for (int ctx = 0; ctx < TRACKER_CONTEXTS; ctx++) begin
        read_status(ctx, response);
        if (response.state != int'(STATE_FREE) || response.failed) begin
          fail($sformatf("context %0d left in %s, failed %b", ctx, state_name(response.state), response.failed));
        end
      end
      check_counters("end of run");
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (sender_up[lane] && send_credits[lane][c] != class_credits(c)) begin
            fail($sformatf("lane %s class %0d holds %0d credits at the end", lane_name(lane), c,
                           send_credits[lane][c]));
          end
        end
      end
    endtask

    // ===========================================================================
    // Resets
    // ===========================================================================

    task power_on();
      pins.rst_core_n        = 1'b0;
      pins.rst_ring_n        = 1'b0;
      pins.ring_in_valid     = 1'b0;
      pins.ring_in_data      = '0;
      pins.tm_in_valid       = 1'b0;
      pins.tm_in_context     = '0;
      pins.tm_in_beat        = '0;
      pins.tm_in_data        = '0;
      pins.tm_in_cmd_valid   = 1'b0;
      pins.tm_in_cmd_op      = '0;
      pins.tm_in_cmd_context = '0;
      pins.tm_out_req_valid  = 1'b0;
      pins.tm_out_req_op     = '0;
      pins.tm_out_req_context = '0;
      pins.tm_out_ready      = 1'b1;
      pins.rx_valid          = '0;
      pins.rx_flit           = '0;
      pins.tx_credit         = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        pins.up_in[lane] = 1'b1;
      end
      wait_cycles(8);
      checks_on = 1'b1;

      // Resets change between the bench's own edge-aligned steps
      @(negedge pins.clk_ring);
      #0.2;
      pins.rst_ring_n = 1'b1;
      @(negedge pins.clk_core);
      #(period_ns / 16.0);
      pins.rst_core_n     = 1'b1;
      in_core_reset       = 1'b0;
      core_release_cycle  = cycle;
      first_after_release = cycle + 1;
      wait_cycles(20);
    endtask

    // ===========================================================================
    // Tests
    // ===========================================================================

    task print_rate(input string name, input longint count, input longint span);
      real gbps;
      gbps = real'(count) * 128.0 / (real'(span) * period_ns);
      $display("FIGURE %s %0.1f", name, gbps);
    endtask

    // Fast neighbours by default. With +line_origin=N the run is that of a line tile without line delay.
    task test_workload();
      longint window_start;
      longint window_end;
      longint span;
      if ($test$plusargs("line_origin=")) begin
        test_line("", SLICE_WORDS);
        return;
      end
      default_config(496, 31);
      configure();
      for (int ctx = 0; ctx < 12; ctx++) begin
        batch.push_back(ctx);
      end
      run_batch();

      // Window: both set types started, and no lane has run out of flits
      window_start = start_cycles[1] + 32;
      window_end   = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_last_busy[lane] < window_end) begin
          window_end = lane_last_busy[lane];
        end
      end
      span = window_end - window_start;
      if (span < 1000) begin
        fail($sformatf("measuring window of %0d cycles is too short", span));
        span = 1000;
        window_end = window_start + span;
      end
      $display("workload window: cycles %0d to %0d", window_start, window_end);
      print_rate("rx_payload_gbps", rx_history[window_end] - rx_history[window_start], span);
      print_rate("tx_payload_gbps", tx_history[window_end] - tx_history[window_start], span);
      $display("FIGURE ingest_beats_per_cycle %0.3f",
               real'(beat_history[window_end] - beat_history[window_start]) / real'(span));
      $display("FIGURE ingest_stall_cycles %0d", stall_history[window_end] - stall_history[window_start]);
      $display("FIGURE rx_credit_wait_cycles %0d", wait_history[window_end] - wait_history[window_start]);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          string line;
          line = "";
          for (int k = 2; k < 16; k++) begin
            line = {line, $sformatf(" %0d", loop_histogram[lane][c][k])};
          end
          $display("lane %s class %0d credit loop cycles 2..15:%s", lane_name(lane), c, line);
        end
      end
      $display("FIGURE tx_credits_in_use %0.2f",
               real'(occupancy_history[window_end] - occupancy_history[window_start]) / real'(span));
      check_sustained(payload_gbps(rx_history[window_end] - rx_history[window_start], span),
                      payload_gbps(tx_history[window_end] - tx_history[window_start], span), "fast neighbours");

      // Sustained rate: every port sends 16 or more flits back to back
      for (int lane = 0; lane < LANES; lane++) begin
        $display("port %s longest run of tx_valid: %0d cycles", lane_name(lane), tx_run_longest[lane]);
        if (tx_run_longest[lane] < 16) begin
          fail($sformatf("port %s never sent 16 flits back to back (longest run %0d)", lane_name(lane),
                         tx_run_longest[lane]));
        end
      end
    endtask

    function real payload_gbps(input longint flits, input longint span);
      return real'(flits) * 128.0 / (real'(span) * period_ns);
    endfunction

    task check_sustained(input real rx_gbps, input real tx_gbps, input string setting);
      if (rx_gbps < SUSTAINED_GBPS || tx_gbps < SUSTAINED_GBPS) begin
        fail($sformatf("sustained payload %0.1f Gb/s received and %0.1f Gb/s sent with %s, below %0.1f Gb/s (%0.0f%% of the line rate)",
                       rx_gbps, tx_gbps, setting, SUSTAINED_GBPS, 100.0 * SUSTAINED_GBPS / LINE_RATE_GBPS));
      end
    endtask

    // ===========================================================================
    // Line of 32 tiles
    // ===========================================================================

    // Adder steps from the originator of a slice's chain to this lane. The chain of the own slice starts farthest
    // upstream, 31 steps away, and the configuration may place the own position on either side of the origin.
    function int adder_steps(input int lane, input int slice);
      int origin;
      int position;
      origin   = int'(model.lanes[lane].origin);
      position = int'(model.lanes[lane].position);
      if (position == (origin + 1) % SLICES) begin
        return (origin - slice + SLICES) % SLICES;
      end
      return (slice - origin + SLICES) % SLICES;
    endfunction

    // Hops from the origin of a planned flit's chain to this tile, two per adder. Passed flits are spread evenly
    // over the line.
    function int chain_hops(input int kind, input int lane, input flit_t flit, input int index);
      if (kind == PLAN_PHASE1) begin
        return 2 * adder_steps(lane, flit_word(flit) >> 4);
      end
      if (kind == PLAN_PHASE2) begin
        return 2 * adder_steps(lane, flit_word(flit) & 31);
      end
      if (flit_class(lane, flit_context(flit)) == 0) begin
        return 2 * (index / SLICE_WORDS) + 1;
      end
      return 2 * index + 1;
    endfunction

    function longint arrival_cycles(input int hops);
      return longint'(ring_delay - SLICE_WORDS) * longint'(hops) / longint'(RING_HOPS);
    endfunction

    // Each upstream adder originates its chain between forwarded flits, so a phase-1 chain at k adder steps
    // brings its 16 words one every second cycle, offset by a cycle from the chain before it. It cannot start
    // before the chains ahead of it have had their link time of 16 cycles each.
    function longint arrival_offset(input int kind, input int lane, input flit_t flit, input int index);
      int     steps;
      longint offset;
      offset = arrival_cycles(chain_hops(kind, lane, flit, index));
      if (kind != PLAN_PHASE1) begin
        return offset;
      end
      steps = adder_steps(lane, flit_word(flit) >> 4);
      if (offset < longint'(SLICE_WORDS * (steps - 1))) begin
        offset = longint'(SLICE_WORDS * (steps - 1));
      end
      return offset + longint'(2 * (flit_word(flit) & 15) + (steps - 1) % 2);
    endfunction

    // Planned flits of one lane, each sent when it reaches the tile after the event at cycle base. The sort key
    // holds the arrival, the hops and the plan index, so flits due in one cycle keep line order.
    task send_timed(input int ctx, input int kind, input int lane, input longint base);
      planned_t list [$];
      longint   order [$];
      longint   key;
      int       index;
      int       item;
      plan_traffic(ctx, kind);
      list  = plan[ctx][kind];
      index = 0;
      foreach (list[i]) begin
        if (list[i].lane == lane) begin
          key = arrival_offset(kind, lane, list[i].flit, index) * 64 + longint'(chain_hops(kind, lane, list[i].flit, index));
          order.push_back(key * 1024 + longint'(i));
          index++;
        end
      end
      order.sort();
      foreach (order[n]) begin
        while (cycle < base + order[n] / (64 * 1024)) begin
          @(posedge pins.clk_core);
        end
        item = int'(order[n] % 1024);
        enqueue(list[item].lane, list[item].flit);
      end
    endtask

    // The lower places land in slots of the group's previous context, so their slice pairs are sent in the order
    // in which this tile reads that context's places 16 to 31. The upper places land in a free third.
    task ingest_in_read_order(input int ctx);
      beat_t beat;
      int    lane;
      int    freed [8];
      lane = model.phase1_adder(ctx & 1);
      for (int p = 0; p < 8; p++) begin
        freed[p] = 0;
        for (int s = 0; s < 2; s++) begin
          if (adder_steps(lane, 2 * place_group(ctx, 8 + p) + s) > freed[p]) begin
            freed[p] = adder_steps(lane, 2 * place_group(ctx, 8 + p) + s);
          end
        end
      end
      beat.ctx   = ctx;
      beat.store = 1'b1;
      for (int i = 0; i < 16; i++) begin
        for (int p = 8; p < 16; p++) begin
          beat.beat = (place_group(ctx, p) << 4) | i;
          beat.data = {random_word(), random_word()};
          push_beat(beat);
        end
      end
      for (int steps = 0; steps < SLICES; steps++) begin
        for (int p = 0; p < 8; p++) begin
          if (freed[p] == steps) begin
            for (int i = 0; i < 16; i++) begin
              beat.beat = (place_group(ctx, p) << 4) | i;
              beat.data = {random_word(), random_word()};
              push_beat(beat);
            end
          end
        end
      end
    endtask

    // The module starts a context once every tile has staged it, and this tile stages last
    task run_ring_context(input int ctx);
      longint started;
      longint released;
      wait_staged(ctx);
      start_context(ctx);
      started = cycle;
      fork
        send_timed(ctx, PLAN_PHASE1, model.phase1_adder(ctx & 1), started);
        send_timed(ctx, PLAN_PASSES, model.phase1_passer(ctx & 1), started);
        begin
          while (!model.released[ctx]) begin
            @(posedge pins.clk_core);
          end
          released = cycle;
          fork
            send_timed(ctx, PLAN_PHASE2, model.phase2_adder(ctx & 1), released);
            send_timed(ctx, PLAN_PASSES, model.phase2_passer(ctx & 1), released);
          join
        end
      join
      finish_context(ctx);
      finished[ctx] = 1'b1;
      contexts_done++;
    endtask

    // Contexts opened and ingested in order, three of each group in flight
    task open_ring_contexts(input int count);
      for (int ctx = 0; ctx < count; ctx++) begin
        automatic int next = ctx;
        if (next >= 2 * LINE_GROUP_CONTEXTS) begin
          while (!finished[next - 2 * LINE_GROUP_CONTEXTS]) begin
            @(posedge pins.clk_core);
          end
        end
        open_context(next);
        if (read_order) begin
          ingest_in_read_order(next);
        end else begin
          ingest_context(next);
        end
        fork
          run_ring_context(next);
        join_none
      end
    endtask

    task test_ring_delay();
      test_line("ring_", RING_DELAY_CYCLES);
    endtask

    // Line tile at +line_origin=N (20 unless given), fed as its neighbours on the line would feed it
    task test_line(input string prefix, input int default_delay);
      int     origin;
      int     count;
      int     first;
      int     last;
      longint window_start;
      longint window_end;
      longint span;
      real    period;
      real    rx_gbps;
      real    tx_gbps;
      if (!$value$plusargs("ring_delay=%d", ring_delay)) begin
        ring_delay = default_delay;
      end
      if (!$value$plusargs("line_origin=%d", origin)) begin
        origin = LINE_ORIGIN;
      end
      read_order = !$test$plusargs("workload_order");
      if (!$value$plusargs("ring_contexts=%d", count)) begin
        count = RING_CONTEXTS;
      end
      if (!$test$plusargs("cycle_limit=")) begin
        cycle_limit = 40000 + longint'(count) * longint'(ring_delay + 400);
      end
      if (ring_delay < SLICE_WORDS || count < 12 || count > TRACKER_CONTEXTS || origin < 0 || origin >= SLICES) begin
        fail($sformatf("ring delay %0d, context count %0d or origin %0d out of range", ring_delay, count, origin));
        return;
      end
      ring_line_config(origin, 496, 31);
      configure();
      phase2_early = 1'b0;
      fork
        open_ring_contexts(count);
      join_none
      while (contexts_done < count) begin
        @(posedge pins.clk_core);
      end

      // Window: whole start periods of both groups, after the first two contexts of each
      first        = 4;
      last         = first + 2 * ((count - 2 - first) / 2);
      window_start = start_cycles[first];
      window_end   = start_cycles[last];
      span         = window_end - window_start;
      period       = real'(span) / real'((last - first) / 2);
      rx_gbps      = payload_gbps(rx_history[window_end] - rx_history[window_start], span);
      tx_gbps      = payload_gbps(tx_history[window_end] - tx_history[window_start], span);
      $display("line origin %0d, ring delay %0d cycles, %0d contexts, window: starts %0d to %0d, cycles %0d to %0d",
               origin, ring_delay, count, first, last, window_start, window_end);
      $display("FIGURE %srx_payload_gbps %0.1f", prefix, rx_gbps);
      $display("FIGURE %stx_payload_gbps %0.1f", prefix, tx_gbps);
      $display("FIGURE %scontext_period_cycles %0.1f", prefix, period);
      $display("FIGURE %slink_load_pct %0.1f", prefix, 100.0 * real'(LINK_FLITS) / period);
      $display("FIGURE %singest_beats_per_cycle %0.3f", prefix,
               real'(beat_history[window_end] - beat_history[window_start]) / real'(span));
      $display("FIGURE %singest_stall_cycles %0d", prefix, stall_history[window_end] - stall_history[window_start]);
      check_sustained(rx_gbps, tx_gbps, $sformatf("line origin %0d and a ring delay of %0d cycles", origin, ring_delay));
    endtask

    // Isolated flits on every lane and class, then the rest at full rate
    task test_latency();
      int ctx;
      row_west_config(6, 6);
      configure();
      phase2_early = 1'b0;
      for (ctx = 30; ctx < 32; ctx++) begin
        open_context(ctx);
        ingest_context(ctx);
      end
      for (ctx = 30; ctx < 32; ctx++) begin
        wait_staged(ctx);
        start_context(ctx);
      end
      wait_quiet(2000);

      // Started in a quiet tile, the 16 originations leave back to back
      for (ctx = 30; ctx < 32; ctx++) begin
        $display("context %0d: %0d originations back to back", ctx, origin_longest[ctx]);
        if (origin_longest[ctx] != SLICE_WORDS) begin
          fail($sformatf("context %0d: longest run of back-to-back originations %0d, expected %0d", ctx,
                         origin_longest[ctx], SLICE_WORDS));
        end
      end

      // Phase 1: adds and passes, one flit in the tile at a time
      for (ctx = 30; ctx < 32; ctx++) begin
        send_phase1(ctx);
        send_passes(ctx);
      end
      latency_sampling = 1'b1;
      for (int round = 0; round < 4; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int c = 0; c < CLASSES; c++) begin
            sample_one(lane, c);
          end
        end
      end
      latency_sampling = 1'b0;
      release_all();
      for (ctx = 30; ctx < 32; ctx++) begin
        while (!model.released[ctx]) begin
          @(posedge pins.clk_core);
        end
      end
      wait_quiet(4000);

      // Phase 2 adds
      for (ctx = 30; ctx < 32; ctx++) begin
        send_phase2(ctx);
      end
      latency_sampling = 1'b1;
      for (int round = 0; round < 4; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          sample_one(lane, 1);
        end
      end
      latency_sampling = 1'b0;
      release_all();
      for (ctx = 30; ctx < 32; ctx++) begin
        finish_context(ctx);
      end
      $display("latency samples %0d, smallest %0d", latency_samples, min_latency);
      $display("FIGURE forward_latency_cycles %0d", max_latency);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!latency_seen[lane][0] || !latency_seen[lane][1]) begin
          fail($sformatf("lane %s has no latency sample of a pass (%b) or an add (%b)", lane_name(lane),
                         latency_seen[lane][0], latency_seen[lane][1]));
        end
      end
      if (max_latency != 12 || min_latency != 12) begin
        fail($sformatf("forward latency %0d to %0d cycles, expected 12 for every add and pass", min_latency,
                       max_latency));
      end
    endtask

    task hold_all();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          while (send_queue[lane][c].size() != 0) begin
            held_queue[lane][c].push_back(send_queue[lane][c].pop_front());
          end
        end
      end
    endtask

    task release_all();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          while (held_queue[lane][c].size() != 0) begin
            send_queue[lane][c].push_back(held_queue[lane][c].pop_front());
          end
        end
      end
    endtask

    // One flit of the lane and class alone in the tile, if one is queued
    task sample_one(input int lane, input int flit_class_index);
      flit_t flit;
      int    ctx;
      logic  ends_here;
      hold_all();
      for (int i = 0; i < held_queue[lane][flit_class_index].size(); i++) begin
        flit = held_queue[lane][flit_class_index][i];
        ctx  = flit_context(flit);
        ends_here = model.lane_adds(lane, flit_class_index)
                 && ((flit_class_index == 0) ? ((flit_word(flit) >> 4) == int'(model.lanes[lane].position))
                                             : ((flit_word(flit) & 31) == int'(model.lanes[lane].position)));
        if (!ends_here) begin
          held_queue[lane][flit_class_index].delete(i);
          send_queue[lane][flit_class_index].push_back(flit);
          wait_quiet(200);
          return;
        end
      end
    endtask

    task core_reset_in_traffic();
      int        id;
      readback_t response;
      // Contexts 0..3 in mid-traffic
      for (int ctx = 0; ctx < 4; ctx++) begin
        open_context(ctx);
        ingest_context(ctx);
      end
      for (int ctx = 0; ctx < 4; ctx++) begin
        wait_staged(ctx);
        start_context(ctx);
        send_phase1(ctx);
        send_passes(ctx);
      end
      while (rx_total < 1200) begin
        @(posedge pins.clk_core);
      end

      // Reset asserted between edges; the link, ingest and command state is lost
      #(period_ns / 3.0);
      pins.rst_core_n  = 1'b0;
      in_core_reset    = 1'b1;
      core_reset_cycle = cycle;
      control_hold     = 1'b1;
      for (int ctx = 0; ctx < TRACKER_CONTEXTS; ctx++) begin
        model.lossy[ctx] = 1'b1;
      end
      wait_cycles(3);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          send_queue[lane][c].delete();
        end
      end
      ingest_queue[0].delete();
      ingest_queue[1].delete();
      wait_cycles(6);
      model.reset_core();
      active_contexts = 0;
      for (int ctx = 0; ctx < CONTEXT_SPACE; ctx++) begin
        unsent[ctx] = 0;
      end

      // Release, and an access on every port in the first cycle after it
      @(negedge pins.clk_core);
      #(period_ns / 16.0);
      pins.rst_core_n     = 1'b1;
      in_core_reset       = 1'b0;
      core_release_cycle  = cycle;
      first_after_release = cycle + 1;
      control_hold        = 1'b0;
      begin
        beat_t beat;
        beat.ctx   = 40;
        beat.beat  = 3;
        beat.data  = {random_word(), random_word()};
        beat.store = 1'b0;
        push_beat(beat);
      end
      issue_command(int'(COMMAND_OPEN), 8, 1'b0, id);
      for (int lane = 0; lane < LANES; lane++) begin
        force_queue[lane].push_back(make_flit(1, 16 * 3 + 1, random_word()));
      end
      readback(READBACK_STATUS, 9, response);
      if (response.state != int'(STATE_FREE) || response.failed) begin
        fail($sformatf("context 9 after core reset: %s failed %b", state_name(response.state), response.failed));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (response.drops[lane] != 16'd0) begin
          fail($sformatf("lane %s drop counter %0d after core reset", lane_name(lane), response.drops[lane]));
        end
      end
      if (response.command_errors != 16'd0) begin
        fail("command error counter not cleared by the core reset");
      end
      while (commands_accepted <= id) begin
        @(posedge pins.clk_core);
      end
      while (ingest_pending() != 0) begin
        @(posedge pins.clk_core);
      end
      wait_state(8, int'(STATE_OPEN), ALLOW_FREE_OPEN, 0);
      model.free_context(8);
      beats_accepted[8] = 0;
      wait_links_up();
    endtask

    task test_core_reset();
      logic [15:0] value;
      default_config(40, 10);
      configure();
      phase2_early = 1'b0;
      core_reset_in_traffic();

      // Configuration kept: registers unchanged and the same roles carry new contexts
      for (int address = 0; address < RING_LOADED; address++) begin
        ring_read(address, value);
      end
      ingest_context(8);
      batch.delete();
      for (int ctx = 0; ctx < 4; ctx++) begin
        batch.push_back(ctx);
      end
      fork
        run_context(8);
      join_none
      run_batch();
      while (contexts_done < 5) begin
        @(posedge pins.clk_core);
      end
      core_reset_pulse();

      // The tile recovers with the same roles
      batch.delete();
      batch.push_back(20);
      batch.push_back(21);
      run_batch();
    endtask

    // One-cycle reset while every link carries traffic. Each neighbour drives a flit in every cycle until it
    // sees up_out high: only the flit of that first up cycle is taken, dropped for its free slot and credited.
    task core_reset_pulse();
      int  credits_before [LANES][CLASSES];
      int  credits_after;
      for (int ctx = 16; ctx < 18; ctx++) begin
        open_context(ctx);
        ingest_context(ctx);
      end
      for (int ctx = 16; ctx < 18; ctx++) begin
        wait_staged(ctx);
      end
      for (int ctx = 16; ctx < 18; ctx++) begin
        start_context(ctx);
        send_phase1(ctx);
        send_passes(ctx);
      end
      wait_cycles(30);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_last_busy[lane] + 1 < cycle) begin
          fail($sformatf("lane %s carries no traffic when the reset pulse starts", lane_name(lane)));
        end
      end

      @(negedge pins.clk_core);
      #(period_ns / 3.0);
      pins.rst_core_n  = 1'b0;
      in_core_reset    = 1'b1;
      core_reset_cycle = cycle;
      control_hold     = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        flood[lane] = 1'b1;
      end
      for (int ctx = 0; ctx < TRACKER_CONTEXTS; ctx++) begin
        model.lossy[ctx] = 1'b1;
      end
      @(negedge pins.clk_core);
      #(period_ns / 3.0);
      pins.rst_core_n     = 1'b1;
      in_core_reset       = 1'b0;
      core_release_cycle  = cycle;
      first_after_release = cycle + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          send_queue[lane][c].delete();
        end
      end
      wait_cycles(3);

      // rx_credit is low from here on in reset, so every later pulse answers a flit of the flood
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          credits_before[lane][c] = credit_count[lane][c];
        end
      end
      model.reset_core();
      active_contexts = 0;
      for (int ctx = 0; ctx < CONTEXT_SPACE; ctx++) begin
        unsent[ctx] = 0;
        clear_plan(ctx);
      end
      control_hold = 1'b0;

      // The flood ends in the first cycle with up_out high
      for (int lane = 0; lane < LANES; lane++) begin
        while (flood[lane]) begin
          @(posedge pins.clk_core);
          if (cycle > core_release_cycle + 40) begin
            fail($sformatf("lane %s: up_out never rose after the reset pulse", lane_name(lane)));
            flood[lane] = 1'b0;
          end
        end
      end
      wait_links_up();
      wait_cycles(20);
      for (int lane = 0; lane < LANES; lane++) begin
        credits_after = 0;
        for (int c = 0; c < CLASSES; c++) begin
          credits_after += credit_count[lane][c] - credits_before[lane][c];
        end
        if (credits_after != 1) begin
          fail($sformatf("lane %s returned %0d rx_credit after the reset pulse, expected 1 (first up cycle)",
                         lane_name(lane), credits_after));
        end
      end
      check_counters("after the reset pulse");
    endtask

    task test_ring_reset();
      ring_input_t item;
      logic [15:0] value;
      row_east_config(40, 10);
      configure();
      phase2_early = 1'b0;
      for (int ctx = 34; ctx < 40; ctx++) begin
        batch.push_back(ctx);
      end
      fork
        run_batch();
      join_none
      while (rx_total < 1500) begin
        @(posedge pins.clk_core);
      end

      // A write during the reset and a read in its first cycle after are ignored
      @(negedge pins.clk_ring);
      #2.0;
      pins.rst_ring_n = 1'b0;
      item.valid = 1'b1;
      item.data  = ring_message(RING_WRITE, 0, 0, 'h1234);
      item.id    = -1;
      ring_queue.push_back(item);
      repeat (4) @(negedge pins.clk_ring);
      #2.0;
      pins.rst_ring_n = 1'b1;
      item.data  = ring_message(RING_READ, 0, 1, 0);
      ring_queue.push_back(item);

      // Registers cleared, nothing pending
      for (int address = 0; address <= REGISTER_COMMIT; address++) begin
        ring_read(address, value);
        if (value != 16'd0) begin
          fail($sformatf("ring register %0d reads %h after the ring reset", address, value));
        end
      end
      while (contexts_done < 6) begin
        @(posedge pins.clk_core);
      end
    endtask

    task test_link_flap();
      readback_t response;
      int        failed_set [$];
      logic      ready;
      int        adder;
      int        port;
      int        waiting;
      default_config(60, 20);
      configure();
      phase2_early = 1'b1;
      adder   = model.phase1_adder(0);
      port    = opposite_lane(adder);
      waiting = model.phase2_adder(0);

      // Context 3 is staged but kept from starting, context 20 stays OPEN
      open_context(20);
      for (int ctx = 0; ctx < 4; ctx++) begin
        batch.push_back(ctx);
      end
      start_held[3] = 1'b1;
      fork
        run_batch();
      join_none

      // Mid-traffic: every started context still has flits to send, and the lane that feeds port W has a backlog
      ready = 1'b0;
      while (!ready) begin
        @(posedge pins.clk_core);
        ready = active_contexts >= 1 && rx_total >= 600 && model.staged[3] && send_queue[adder][0].size() >= 40;
        for (int ctx = 0; ctx < 4; ctx++) begin
          if (model.started[ctx] && !finished[ctx] && unsent[ctx] < 10) begin
            ready = 1'b0;
          end

          // A context whose last beat is in must be seen STAGED first, so that its flag is known
          if (!finished[ctx] && beats_accepted[ctx] == CHUNK_BEATS && !model.staged[ctx]) begin
            ready = 1'b0;
          end
        end
      end
      hold_starts = 1'b1;
      for (int ctx = 0; ctx < 4; ctx++) begin
        if (model.staged[ctx] && !finished[ctx]) begin
          failed_set.push_back(ctx);
        end
      end

      // West neighbour goes down, then sends anyway: the tile must discard it. The lane that feeds port W
      // keeps its backlog for the credit case below. The south link drops too, with early phase-2 flits
      // waiting in its buffer, which must be discarded without a credit.
      @(posedge pins.clk_core);
      bench_up[port]    = 1'b0;
      bench_up[waiting] = 1'b0;
      pause_lane[adder] = 1'b1;
      model.link_down();
      foreach (failed_set[i]) begin
        model.lossy[failed_set[i]] = 1'b1;
        abandon[failed_set[i]]     = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CLASSES; c++) begin
          for (int i = send_queue[lane][c].size() - 1; i >= 0; i--) begin
            if (lane != adder && abandon[flit_context(send_queue[lane][c][i])]) begin
              send_queue[lane][c].delete(i);
            end
          end
        end
      end
      wait_cycles(6);
      force_queue[port].push_back(make_flit(2, 16 * 20 + 2, random_word()));
      wait_cycles(24);

      // Credit overfill case: up again with no tx_credit returned, so the tile may use only its initial credits
      withhold[port]    = 1'b1;
      bench_up[port]    = 1'b1;
      bench_up[waiting] = 1'b1;
      pause_lane[adder] = 1'b0;
      while (!tile_link_up[port]) begin
        @(posedge pins.clk_core);
      end
      wait_cycles(120);
      $display("link drop at port %s: %0d contexts failed, %0d and %0d flits sent after link-up without a credit",
               lane_name(port), failed_set.size(), tx_outstanding[port][0], tx_outstanding[port][1]);
      if (tx_outstanding[port][0] != P1_CREDITS || tx_outstanding[port][1] > P2_CREDITS) begin
        fail($sformatf("port %s sent %0d and %0d flits after link-up before a credit returned, expected %0d and at most %0d",
                       lane_name(port), tx_outstanding[port][0], tx_outstanding[port][1], P1_CREDITS, P2_CREDITS));
      end
      withhold[port] = 1'b0;
      wait_cycles(200);

      // Staged, started and released contexts failed, the open one not; then all are aborted
      foreach (failed_set[i]) begin
        read_status(failed_set[i], response);
        if (!model.failed[failed_set[i]] || !response.failed || response.state < int'(STATE_STAGED)
            || response.state > int'(STATE_RELEASED)) begin
          fail($sformatf("context %0d after the link went down: %s failed %b", failed_set[i],
                         state_name(response.state), response.failed));
        end
      end
      read_status(3, response);
      if (response.state != int'(STATE_STAGED) || !response.failed) begin
        fail($sformatf("staged context 3 after the link went down: %s failed %b", state_name(response.state),
                       response.failed));
      end
      read_status(20, response);
      if (response.failed || response.state != int'(STATE_OPEN)) begin
        fail($sformatf("open context 20 after the link went down: %s failed %b", state_name(response.state),
                       response.failed));
      end
      command(int'(COMMAND_ABORT), 20, 1'b0);
      foreach (failed_set[i]) begin
        command(int'(COMMAND_ABORT), failed_set[i], 1'b0);
        wait_state(failed_set[i], int'(STATE_FREE), 'b111111, -1);
        if (model.started[failed_set[i]]) begin
          active_contexts--;
        end
      end
      hold_starts   = 1'b0;
      start_held[3] = 1'b0;
      while (contexts_done < 4) begin
        @(posedge pins.clk_core);
      end
      wait_quiet(4000);
      model.purge_lossy();

      // Drops of the aborted contexts' waiting flits are not predictable: the counters are taken as seen
      read_status(0, response);
      for (int lane = 0; lane < LANES; lane++) begin
        model.drops[lane] = int'(response.drops[lane]);
      end

      // Every link carries traffic again, from full credits
      foreach (failed_set[i]) begin
        model.free_context(failed_set[i]);
        read_status(failed_set[i], response);
        if (response.failed) begin
          fail($sformatf("context %0d keeps its failed flag after ABORT", failed_set[i]));
        end
      end
      batch.delete();
      batch.push_back(18);
      batch.push_back(19);
      batch.push_back(22);
      batch.push_back(23);
      run_batch();
      foreach (failed_set[i]) begin
        open_context(failed_set[i]);
        command(int'(COMMAND_ABORT), failed_set[i], 1'b0);
        wait_state(failed_set[i], int'(STATE_FREE), ALLOW_FREE_OPEN, 0);
      end
      waiting_flush_case();
    endtask

    // Phase-2 flits that wait for their release when the link goes down leave with the buffer. Stray flits
    // of a free context sent after link-up must then reach the head and be dropped with their credits.
    task waiting_flush_case();
      readback_t response;
      int        ctx;
      int        lane;
      ctx  = 24;
      lane = model.phase2_adder(ctx & 1);
      open_context(ctx);
      ingest_context(ctx);
      wait_staged(ctx);
      for (int i = 1; i <= P2_CREDITS; i++) begin
        enqueue(lane, make_flit(ctx, i, random_word()));
      end
      while (send_queue[lane][1].size() != 0) begin
        @(posedge pins.clk_core);
      end
      wait_cycles(40);
      if (send_inflight[lane][1] != P2_CREDITS) begin
        fail($sformatf("lane %s holds %0d phase-2 flits of unreleased context %0d, expected %0d", lane_name(lane),
                       send_inflight[lane][1], ctx, P2_CREDITS));
      end

      // Link down and up again with both flits still waiting
      bench_up[lane] = 1'b0;
      model.link_down();
      model.lossy[ctx] = 1'b1;
      abandon[ctx]     = 1'b1;
      wait_cycles(30);
      bench_up[lane] = 1'b1;
      while (!sender_up[lane]) begin
        @(posedge pins.clk_core);
      end
      for (int i = 0; i < P2_CREDITS; i++) begin
        enqueue(lane, make_flit(30, i, random_word()));
      end
      wait_lane_drained(lane, 1, 100, "stray phase-2 flits after link-up");

      // The waiting context failed and is aborted
      read_status(ctx, response);
      if (!response.failed || response.state != int'(STATE_STAGED)) begin
        fail($sformatf("context %0d after its waiting link went down: %s failed %b", ctx,
                       state_name(response.state), response.failed));
      end
      command(int'(COMMAND_ABORT), ctx, 1'b0);
      wait_state(ctx, int'(STATE_FREE), 'b000101, -1);
      wait_quiet(1000);
      model.purge_lossy();
      model.free_context(ctx);
    endtask

    // Every flit of a lane's class issued and credited back, within a number of cycles
    task wait_lane_drained(input int lane, input int flit_class_index, input int limit, input string what);
      int waited;
      waited = 0;
      while (send_queue[lane][flit_class_index].size() != 0 || send_inflight[lane][flit_class_index] != 0) begin
        @(posedge pins.clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("lane %s: %s not taken within %0d cycles (%0d queued, %0d without rx_credit)", lane_name(lane),
                         what, limit, send_queue[lane][flit_class_index].size(), send_inflight[lane][flit_class_index]));
          return;
        end
      end
    endtask

    // Bubble case: phase-1 credits of the port withheld until one place of its transmit queue is left. The
    // lane's origination needs two places and must wait, while one more forwarded flit still issues.
    task bubble_case();
      int ctx;
      int lane;
      int port;
      int places;
      ctx    = 0;
      lane   = model.phase1_adder(ctx & 1);
      port   = opposite_lane(lane);
      places = P1_CREDITS + TXQ_P1_DEPTH - 1;
      open_context(ctx);
      ingest_context(ctx);
      wait_staged(ctx);

      withhold_class[port][0] = 1'b1;
      bubble_watch     = 1'b1;
      bubble_port      = port;
      bubble_context   = ctx;
      bubble_feeder    = ctx;
      bubble_forwarded = 0;
      bubble_expected  = places + 1;
      send_early(ctx, PLAN_PHASE1, lane, places);
      wait_lane_drained(lane, 0, 200, "the flits that fill the transmit queue");
      wait_cycles(20);
      if (tx_outstanding[port][0] != P1_CREDITS) begin
        fail($sformatf("port %s sent %0d flits with its credits withheld, expected %0d", lane_name(port),
                       tx_outstanding[port][0], P1_CREDITS));
      end

      // START with one place left, then one more flit to forward
      start_context(ctx);
      wait_cycles(40);
      send_early(ctx, PLAN_PHASE1, lane, 1);
      wait_lane_drained(lane, 0, 60, "the forwarded flit behind a waiting origination");
      wait_cycles(20);
      withhold_class[port][0] = 1'b0;
      complete_context(ctx);
      if (bubble_forwarded < bubble_expected) begin
        fail($sformatf("port %s carried %0d of the %0d forwarded flits", lane_name(port), bubble_forwarded,
                       bubble_expected));
      end
      bubble_watch = 1'b0;
    endtask

    // Queue capacity: with one class of the port's credits withheld, the lane takes exactly the link credits
    // and the queue places of that class, and one flit more waits until the credits return. Three rounds,
    // started after idle gaps of both parities, so that an idle place count is also tried.
    task fill_queue(input int ctx, input int kind, input int lane, input int flit_class_index);
      for (int round = 0; round < 3; round++) begin
        fill_queue_once(ctx, kind, lane, flit_class_index);
        wait_cycles(20 + round);
      end
    endtask

    task fill_queue_once(input int ctx, input int kind, input int lane, input int flit_class_index);
      int port;
      int capacity;
      port     = opposite_lane(lane);
      capacity = class_credits(flit_class_index) + ((flit_class_index == 0) ? TXQ_P1_DEPTH : TXQ_P2_DEPTH);
      withhold_class[port][flit_class_index] = 1'b1;
      send_early(ctx, kind, lane, capacity);
      wait_lane_drained(lane, flit_class_index, 200, $sformatf("the %0d flits that fill class %0d of port %s",
                                                                capacity, flit_class_index, lane_name(port)));
      wait_cycles(20);
      if (tx_outstanding[port][flit_class_index] != class_credits(flit_class_index)) begin
        fail($sformatf("port %s sent %0d class %0d flits with its credits withheld, expected %0d", lane_name(port),
                       tx_outstanding[port][flit_class_index], flit_class_index, class_credits(flit_class_index)));
      end
      send_early(ctx, kind, lane, 1);
      wait_cycles(40);
      if (send_inflight[lane][flit_class_index] != 1) begin
        fail($sformatf("lane %s took class %0d flits beyond the %0d places of port %s", lane_name(lane),
                       flit_class_index, capacity, lane_name(port)));
      end
      withhold_class[port][flit_class_index] = 1'b0;
      wait_lane_drained(lane, flit_class_index, 200, "the flit that waited for a place");
    endtask

    // Every forwarding lane and class of the default roles, by passes and by phase-1 adds
    task fill_cases();
      int column_first;
      int row_first;
      column_first = 1;
      row_first    = 2;
      for (int ctx = column_first; ctx <= row_first; ctx++) begin
        open_context(ctx);
        ingest_context(ctx);
      end
      for (int ctx = column_first; ctx <= row_first; ctx++) begin
        wait_staged(ctx);
      end
      fill_queue(row_first, PLAN_PASSES, model.phase1_passer(0), 0);
      fill_queue(row_first, PLAN_PASSES, model.phase2_passer(0), 1);
      fill_queue(column_first, PLAN_PASSES, model.phase1_passer(1), 0);
      fill_queue(column_first, PLAN_PASSES, model.phase2_passer(1), 1);
      fill_queue(column_first, PLAN_PHASE1, model.phase1_adder(1), 0);
      alternation_case(column_first, row_first);
      fork
        complete_context(column_first);
        complete_context(row_first);
      join
    endtask

    // Both classes of a port held full behind withheld credits. When the credits return together, the port
    // alternates its classes until the phase-2 queue is empty, and every flit leaves once in its class order.
    task alternation_case(input int phase1_ctx, input int phase2_ctx);
      int lane;
      int port;
      int phase1_places;
      int phase2_places;
      int phase2_seen;
      int waited;
      lane          = model.phase1_adder(phase1_ctx & 1);
      port          = opposite_lane(lane);
      phase1_places = P1_CREDITS + TXQ_P1_DEPTH;
      phase2_places = P2_CREDITS + TXQ_P2_DEPTH;
      if (model.phase2_passer(phase2_ctx & 1) != lane) begin
        fail($sformatf("alternation case: lane %s adds phase 1 of context %0d but does not pass phase 2 of %0d",
                       lane_name(lane), phase1_ctx, phase2_ctx));
        return;
      end

      withhold[port] = 1'b1;
      send_early(phase2_ctx, PLAN_PASSES, lane, phase2_places);
      send_early(phase1_ctx, PLAN_PHASE1, lane, phase1_places);
      wait_lane_drained(lane, 1, 200, "the phase-2 flits that fill the held port");
      wait_lane_drained(lane, 0, 200, "the phase-1 flits that fill the held port");
      wait_cycles(20);
      if (tx_outstanding[port][0] != P1_CREDITS || tx_outstanding[port][1] != P2_CREDITS) begin
        fail($sformatf("port %s sent %0d and %0d flits of classes 0 and 1 with its credits withheld", lane_name(port),
                       tx_outstanding[port][0], tx_outstanding[port][1]));
      end

      // Credits of both classes back in the same cycles
      class_sequence.delete();
      class_watch_port = port;
      class_watch      = 1'b1;
      withhold[port]   = 1'b0;
      waited           = 0;
      while (class_sequence.size() < TXQ_P1_DEPTH + TXQ_P2_DEPTH && waited < 200) begin
        @(posedge pins.clk_core);
        waited++;
      end
      class_watch = 1'b0;
      if (class_sequence.size() != TXQ_P1_DEPTH + TXQ_P2_DEPTH) begin
        fail($sformatf("port %s sent %0d of its %0d queued flits after its credits returned", lane_name(port),
                       class_sequence.size(), TXQ_P1_DEPTH + TXQ_P2_DEPTH));
      end
      phase2_seen = 0;
      for (int i = 0; i < class_sequence.size() && phase2_seen < TXQ_P2_DEPTH; i++) begin
        if (i > 0 && class_sequence[i] == class_sequence[i - 1]) begin
          fail($sformatf("port %s sent two class %0d flits in a row (flits %0d and %0d) with both classes queued",
                         lane_name(port), class_sequence[i], i - 1, i));
        end
        phase2_seen += class_sequence[i];
      end
      if (phase2_seen != TXQ_P2_DEPTH) begin
        fail($sformatf("port %s sent %0d of its %0d queued phase-2 flits", lane_name(port), phase2_seen,
                       TXQ_P2_DEPTH));
      end
    endtask

    task test_backpressure();
      default_config(120, 40);
      configure();
      phase2_early = 1'b0;
      bubble_case();
      fill_cases();
      out_ready_random = 1'b1;
      for (int ctx = 12; ctx < 18; ctx++) begin
        batch.push_back(ctx);
      end
      fork
        run_batch();
      join_none
      while (contexts_done < 9) begin
        for (int lane = 0; lane < LANES; lane++) begin
          withhold[lane] = (random_below(3) == 0);
        end
        if (random_below(4) == 0) begin
          for (int lane = 0; lane < LANES; lane++) begin
            withhold[lane] = 1'b1;
          end
        end
        wait_cycles(60 + random_below(240));
        for (int lane = 0; lane < LANES; lane++) begin
          withhold[lane] = 1'b0;
        end
        wait_cycles(20 + random_below(60));
      end
    endtask

    task test_slot_reuse();
      readback_t response;
      beat_t     beat;
      int        id;
      default_config(30, 10);
      configure();
      phase2_early = 1'b0;

      // Context 2 completes, is read back, and is reopened in the next cycle
      open_context(2);
      ingest_context(2);
      fork
        run_context(2);
      join_none
      while (contexts_done < 1) begin
        @(posedge pins.clk_core);
      end
      command(int'(COMMAND_OPEN), 2, 1'b0);
      wait_state(2, int'(STATE_OPEN), ALLOW_FREE_OPEN, 0);
      model.free_context(2);
      clear_plan(2);
      finished[2] = 1'b0;
      beats_accepted[2] = 0;
      unsent[2] = 0;

      // Stray flits: the reopened slot, a free slot, and phase-2 words out of range
      open_context(5);
      ingest_context(5);
      wait_staged(5);
      enqueue(1, make_flit(2, 16 * 3 + 4, random_word()));
      enqueue(3, make_flit(2, 16 * 7 + 1, random_word()));
      enqueue(0, make_flit(30, 9, random_word()));
      enqueue(2, make_flit(30, 4, random_word()));
      enqueue(3, make_flit(5, 'h0A3, random_word()));
      enqueue(1, make_flit(5, 'h1E0, random_word()));
      enqueue(0, make_flit(100, 16 * 2, random_word()));
      wait_quiet(500);
      check_counters("after stray flits");

      // Command and ingest errors
      command(int'(COMMAND_START), 2, 1'b1);
      command(int'(COMMAND_OPEN), 2, 1'b1);
      command(int'(COMMAND_OPEN), 18, 1'b1);
      command(int'(COMMAND_OPEN), 100, 1'b1);
      command(int'(COMMAND_START), 70, 1'b1);
      beat.ctx   = 30;
      beat.beat  = 17;
      beat.data  = {random_word(), random_word()};
      beat.store = 1'b0;
      push_beat(beat);
      beat.ctx   = 5;
      push_beat(beat);
      wait_quiet(500);
      check_counters("after command and ingest errors");

      // Aborted contexts free their slots: an open one, a staged one and a half-ingested one
      command(int'(COMMAND_ABORT), 2, 1'b0);
      wait_state(2, int'(STATE_FREE), 'b000011, 0);
      open_context(4);
      ingest_context(4);
      wait_staged(4);
      command(int'(COMMAND_ABORT), 4, 1'b0);
      wait_state(4, int'(STATE_FREE), 'b000101, 0);
      model.free_context(4);
      open_context(2);
      ingest_context(2);

      // Repeated ABORTs of the freed context 4 while context 2 claims the slots it held
      for (int i = 0; i < 24; i++) begin
        command(int'(COMMAND_ABORT), 4, 1'b0);
      end
      open_context(6);
      for (int i = 0; i < 100; i++) begin
        beat.ctx   = 6;
        beat.beat  = (place_group(6, i >> 4) << 4) | (i & 15);
        beat.data  = {random_word(), random_word()};
        beat.store = 1'b1;
        push_beat(beat);
      end
      while (ingest_pending() != 0) begin
        @(posedge pins.clk_core);
      end
      command(int'(COMMAND_ABORT), 6, 1'b0);
      wait_state(6, int'(STATE_FREE), 'b000011, 0);
      model.free_context(6);

      // The freed slots take three more row-first contexts
      batch.delete();
      batch.push_back(8);
      batch.push_back(10);
      batch.push_back(12);
      fork
        run_context(2);
        run_context(5);
      join_none
      run_batch();
      while (contexts_done < 6) begin
        @(posedge pins.clk_core);
      end
      back_to_back_starts();
    endtask

    // Two origination jobs for one lane, started back to back: the second waits until the lane has sent all
    // sixteen of the first. Context first has every phase-1 word but its origin slice read beforehand, so its
    // one held slot lets context second stage too.
    // The second context skips the third that holds first's origin slice, which only first's originations read
    task back_to_back_starts();
      int first;
      int second;
      int id;
      int origin;
      first  = 14;
      origin = int'(model.lanes[model.phase1_adder(first & 1)].origin);
      second = (model.slice_place(first, origin) >= SLICES / 2) ? 18 : 16;
      open_context(first);
      ingest_context(first);
      wait_staged(first);
      send_phase1(first);
      wait_quiet(2000);
      open_context(second);
      ingest_context(second);
      wait_staged(second);
      issue_command(int'(COMMAND_START), first, 1'b0, id);
      issue_command(int'(COMMAND_START), second, 1'b0, id);
      while (commands_accepted <= id) begin
        @(posedge pins.clk_core);
      end
      wait_quiet(2000);
      fork
        complete_context(first);
        complete_context(second);
      join
    endtask

    // Early phase-2 flit of a staged context at the lane that adds phase 2. It waits without a credit while
    // phase-1 passes stream through the same port at one flit per cycle.
    task early_phase2_case(input int waiting, input int passing);
      int     lane;
      int     phase2_credits;
      int     phase1_credits;
      int     window;
      lane    = model.phase2_adder(waiting & 1);
      window  = 150;
      for (int ctx = waiting; ctx <= passing; ctx++) begin
        open_context(ctx);
        ingest_context(ctx);
      end
      for (int ctx = waiting; ctx <= passing; ctx++) begin
        wait_staged(ctx);
      end

      phase2_credits = credit_count[lane][1];
      send_early(waiting, PLAN_PHASE2, lane, 1);
      send_early(passing, PLAN_PASSES, lane, int'(model.lanes[lane].pass_count));
      wait_cycles(20);
      phase1_credits = credit_count[lane][0];
      wait_cycles(window);
      if (credit_count[lane][0] - phase1_credits != window) begin
        fail($sformatf("lane %s returned %0d phase-1 credits in %0d cycles while a phase-2 flit waits for release",
                       lane_name(lane), credit_count[lane][0] - phase1_credits, window));
      end
      if (credit_count[lane][1] != phase2_credits || model.released[waiting]) begin
        fail($sformatf("lane %s returned a phase-2 credit for context %0d before its release", lane_name(lane),
                       waiting));
      end

      // After the release the flit is added and its credit returns
      fork
        complete_context(waiting);
        complete_context(passing);
      join
      if (credit_count[lane][1] == phase2_credits) begin
        fail($sformatf("lane %s never returned the phase-2 credit of context %0d", lane_name(lane), waiting));
      end
    endtask

    task test_phase2_wait();
      default_config(200, 80);
      configure();
      phase2_early = 1'b1;
      early_phase2_case(0, 1);
      for (int ctx = 30; ctx < 38; ctx++) begin
        batch.push_back(ctx);
      end
      run_batch();
    endtask

    // Passes held back until the result is written: the context must stay RELEASED until its last pass
    task passes_last_case(input int ctx);
      readback_t response;
      open_context(ctx);
      ingest_context(ctx);
      wait_staged(ctx);
      start_context(ctx);
      send_phase1(ctx);
      while (!model.released[ctx]) begin
        @(posedge pins.clk_core);
      end
      send_phase2(ctx);
      while (unsent[ctx] != 0) begin
        @(posedge pins.clk_core);
      end
      wait_quiet(2000);
      wait_cycles(100);
      readback(READBACK_RESULT, ctx, response);
      if (response.result_valid || response.state != int'(STATE_RELEASED) || response.failed) begin
        fail($sformatf("context %0d in %s (result %b, failed %b) with its %0d passes still to come", ctx,
                       state_name(response.state), response.result_valid, response.failed,
                       model.pass_total(ctx & 1)));
      end
      send_passes(ctx);
      finish_context(ctx);
      finished[ctx] = 1'b1;
      contexts_done++;
    endtask

    // Turned sums wait in the pool of the phase-2 adder whenever a phase-2 flit reads its operand in the same
    // cycle. ABORTs of the context that differs from theirs in bit 5 alone, issued in every cycle of the turns,
    // must leave them in place, so the context is still released.
    task held_turn_case(input int ctx);
      int       adder;
      int       target;
      int       position;
      int       id;
      int       streams [2];
      planned_t list    [$];
      planned_t turned  [$];
      adder    = model.phase1_adder(ctx & 1);
      target   = model.phase2_adder(ctx & 1);
      position = int'(model.lanes[adder].position);
      streams  = '{ctx ^ 2, ctx ^ 4};

      // Two released contexts whose phase-2 flits wait in the bench
      pause_lane[target] = 1'b1;
      foreach (streams[i]) begin
        open_context(streams[i]);
        ingest_context(streams[i]);
        wait_staged(streams[i]);
        start_context(streams[i]);
        send_phase1(streams[i]);
        send_passes(streams[i]);
        while (!model.released[streams[i]]) begin
          @(posedge pins.clk_core);
        end
        send_phase2(streams[i]);
      end

      // Every phase-1 flit of the context but the sixteen that end here
      open_context(ctx);
      ingest_context(ctx);
      wait_staged(ctx);
      start_context(ctx);
      plan_traffic(ctx, PLAN_PHASE1);
      list = plan[ctx][PLAN_PHASE1];
      plan[ctx][PLAN_PHASE1].delete();
      foreach (list[i]) begin
        if (flit_word(list[i].flit) / SLICE_WORDS == position) begin
          turned.push_back(list[i]);
        end else begin
          enqueue(list[i].lane, list[i].flit);
        end
      end
      wait_lane_drained(adder, 0, 4000, $sformatf("phase-1 flits of context %0d", ctx));

      // The turns meet the phase-2 stream under a run of ABORTs
      pause_lane[target] = 1'b0;
      foreach (turned[i]) begin
        enqueue(turned[i].lane, turned[i].flit);
      end
      for (int i = 0; i < 80; i++) begin
        issue_command(int'(COMMAND_ABORT), ctx ^ 32, 1'b0, id);
      end
      while (commands_accepted <= id) begin
        @(posedge pins.clk_core);
      end
      wait_state(ctx, int'(STATE_RELEASED), 'b011000, 0);
      fork
        complete_context(streams[0]);
        complete_context(streams[1]);
        complete_context(ctx);
      join
    endtask

    // Swapped roles: N adds the row-first phase 2 and S adds and turns the column-first phase-1 sums. Contexts
    // 24 to 31 have both bits of a residue pair set in their group index, which S reads only in this role.
    task test_swapped_roles();
      swapped_config(200, 80);
      configure();
      phase2_early = 1'b1;
      early_phase2_case(20, 21);
      phase2_early = 1'b0;
      passes_last_case(1);
      held_turn_case(2);
      batch.delete();
      batch.push_back(24);
      batch.push_back(25);
      batch.push_back(30);
      batch.push_back(31);
      run_batch();
    endtask

    task test_fp_special();
      default_config(40, 20);
      configure();
      special_data = 1'b1;
      phase2_early = 1'b0;
      for (int ctx = 24; ctx < 30; ctx++) begin
        batch.push_back(ctx);
      end
      run_batch();
    endtask

    task test_ring_config();
      ring_input_t item;
      logic [32:0] result;
      logic [15:0] value;
      logic [15:0] response;
      readback_t   response_status;
      int          held;

      // Every link is disabled until the first load: flits sent anyway are discarded without a credit
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 6; i++) begin
          force_queue[lane].push_back(make_flit(1, 16 * i, random_word()));
        end
      end

      // Forwarding: a request for a tile further on loses one hop and changes nothing here
      default_config(30, 10);
      ring_transfer(ring_message(RING_WRITE, 3, 0, 'h0ABC), result);
      ring_transfer(ring_message(RING_READ, 1, 5, 0), result);
      ring_transfer(ring_message(RING_RESPONSE, 0, 2, 'h5555), result);
      ring_transfer(ring_message(0, 7, 9, 'hAAAA), result);
      ring_transfer(ring_message(RING_RESPONSE, 12, 1, 'h0001), result);
      ring_read(0, value);
      if (value != 16'd0) begin
        fail("forwarded write changed register 0");
      end

      // Unused registers, then every register written and read back
      ring_write(12, 'hFFFF, response);
      ring_read(12, value);
      ring_read(15, value);
      ring_write(0, 'h3FFF, response);
      ring_write(5, 'h03FF, response);
      ring_read(0, value);
      ring_read(5, value);

      // Link W disabled by its own lane: up_out stays low and its flits are discarded
      default_config(30, 10);
      next_config[3].link_enable = 1'b0;
      configure();
      for (int i = 0; i < 6; i++) begin
        force_queue[3].push_back(make_flit(1, 16 * i, random_word()));
      end
      wait_cycles(30);
      check_counters("after flits on disabled links");
      default_config(30, 10);
      configure();
      for (int address = 0; address < RING_LOADED; address++) begin
        ring_read(address, value);
      end

      // Back-to-back messages with idle gaps between them
      for (int i = 0; i < 6; i++) begin
        item.valid = (i % 3) != 2;
        item.data  = ring_message(RING_READ, i % 2, i % 8, 0);
        item.id    = -1;
        ring_queue.push_back(item);
      end
      repeat (10) @(posedge pins.clk_ring);

      // Commit during traffic: pending while contexts are started, writes ignored meanwhile
      phase2_early = 1'b0;
      for (int ctx = 0; ctx < 4; ctx++) begin
        batch.push_back(ctx);
      end
      fork
        run_batch();
      join_none
      while (active_contexts < 1 || rx_total < 300) begin
        @(posedge pins.clk_core);
      end
      pause_lanes = 1'b1;
      hold_starts = 1'b1;
      swapped_config(30, 10);
      write_config_registers();
      ring_write(REGISTER_COMMIT, 1, response);
      for (int i = 0; i < 3; i++) begin
        ring_read(REGISTER_COMMIT, value);
        if (value != 16'd1) begin
          fail("load not pending while contexts are started");
        end
      end
      // Writes to every loaded register are ignored while the load is pending
      default_config(60, 20);
      write_config_registers();
      for (int address = 0; address < RING_LOADED; address++) begin
        ring_read(address, value);
      end
      swapped_config(30, 10);

      // The started contexts finish. Those kept from starting are STAGED and still hold the load off.
      pause_lanes = 1'b0;
      while (active_contexts != 0) begin
        @(posedge pins.clk_core);
      end
      held = -1;
      for (int ctx = 0; ctx < 4; ctx++) begin
        if (!finished[ctx] && !model.started[ctx]) begin
          wait_staged(ctx);
          held = ctx;
        end
      end
      if (held < 0) begin
        open_context(6);
        ingest_context(6);
        wait_staged(6);
        held = 6;
        fork
          run_context(6);
        join_none
      end
      for (int i = 0; i < 3; i++) begin
        ring_read(REGISTER_COMMIT, value);
        if (value != 16'd1) begin
          fail($sformatf("load not pending while context %0d is STAGED", held));
        end
      end
      read_status(held, response_status);
      if (response_status.state != int'(STATE_STAGED)) begin
        fail($sformatf("context %0d in %s while held back from START", held, state_name(response_status.state)));
      end

      // An OPEN context does not hold the load off; the staged ones run on the old roles first. Context 11 takes
      // half of its beats before the load and half after it, and the load must not move its staging slots.
      open_context(11);
      for (int number = 0; number < CHUNK_BEATS / 2; number++) begin
        push_beat(new_beat(11, number, 1'b1));
      end
      hold_starts = 1'b0;
      while (contexts_done < 4 + int'(held == 6)) begin
        @(posedge pins.clk_core);
      end
      wait_commit();
      wait_links_up();
      read_status(11, response_status);
      if (response_status.state != int'(STATE_OPEN)) begin
        fail($sformatf("context 11 in %s after the load", state_name(response_status.state)));
      end
      $display("context 11: %0d beats accepted before the load", beats_accepted[11]);

      // Swapped roles carry new traffic
      for (int number = CHUNK_BEATS / 2; number < CHUNK_BEATS; number++) begin
        push_beat(new_beat(11, number, 1'b1));
      end
      batch.delete();
      for (int ctx = 8; ctx < 11; ctx++) begin
        batch.push_back(ctx);
      end
      fork
        run_context(11);
      join_none
      run_batch();
      while (contexts_done < 8 + int'(held == 6)) begin
        @(posedge pins.clk_core);
      end
    endtask

    // ===========================================================================
    // Staging writes and ingest judged at transfer
    // ===========================================================================

    // Staging bank of a word (ARE Tile Bank Map, section 1.3)
    function int staging_bank(input int ctx, input int word);
      return ((ctx >> 1) % 3 + model.slice_place(ctx, word >> 4) + (word & 15)) % 3;
    endfunction

    // Beat number at position n of the order that ingest_context uses
    function int ingest_beat(input int ctx, input int n);
      int half;
      int rest;
      half = 1 - n / 128;
      rest = n % 128;
      return (place_group(ctx, 8 * half + rest % 8) << 4) | (rest / 8);
    endfunction

    function beat_t new_beat(input int ctx, input int number, input logic store);
      beat_t beat;
      beat.ctx   = ctx;
      beat.beat  = number;
      beat.data  = {random_word(), random_word()};
      beat.store = store;
      return beat;
    endfunction

    // Places first to last of the ingest order, without the beats numbered skip_a and skip_b
    task push_ordered(input int ctx, input int first, input int last, input int skip_a, input int skip_b);
      int number;
      for (int n = first; n <= last; n++) begin
        number = ingest_beat(ctx, n);
        if (number != skip_a && number != skip_b) begin
          push_beat(new_beat(ctx, number, 1'b1));
        end
      end
    endtask

    task wait_ingest_taken(input int limit, input string what);
      int waited;
      waited = 0;
      while (ingest_pending() != 0) begin
        @(posedge pins.clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d beats not taken within %0d cycles", what, ingest_pending(), limit));
          return;
        end
      end
    endtask

    // The later steps build on the state just checked, so a failure there ends the run
    task stop_if_failed(input string what);
      if (errors != 0) begin
        $display("BENCH FAIL: %0d errors in test %s, stopped after %s", errors, test_name, what);
        $finish;
      end
    endtask

    task expect_state(input int ctx, input int state, input string what);
      readback_t response;
      read_status(ctx, response);
      if (response.state != state) begin
        fail($sformatf("context %0d reads %s %s, expected %s", ctx, state_name(response.state), what,
                       state_name(state)));
      end
    endtask

    // Bookkeeping of an OPEN that the test has sent itself
    function void note_open(input int ctx);
      model.free_context(ctx);
      clear_plan(ctx);
      abandon[ctx]        = 1'b0;
      finished[ctx]       = 1'b0;
      beats_accepted[ctx] = 0;
      unsent[ctx]         = 0;
    endfunction

    // Planned phase-1 flits of one lane whose slice has its place in place_low to place_high and whose word lies
    // in the given staging bank (any bank for -1), at most count of them, are sent ahead of the rest
    task send_selected(input int ctx, input int lane, input int place_low, input int place_high, input int bank,
                       input int count, output int sent);
      int       place;
      planned_t list [$];
      planned_t kept [$];
      int       word;
      plan_traffic(ctx, PLAN_PHASE1);
      list = plan[ctx][PLAN_PHASE1];
      sent = 0;
      foreach (list[i]) begin
        word  = flit_word(list[i].flit);
        place = model.slice_place(ctx, word >> 4);
        if (sent < count && list[i].lane == lane && place >= place_low && place <= place_high
            && (bank < 0 || staging_bank(ctx, word) == bank)) begin
          enqueue(list[i].lane, list[i].flit);
          sent++;
        end else begin
          kept.push_back(list[i]);
        end
      end
      plan[ctx][PLAN_PHASE1] = kept;
    endtask

    // Context held is STAGED and STARTED with its places 16 to 31 read, and context later (held + 2) is OPEN
    // with 255 beats written. A burst of phase-1 flits of held that all read one bank X keeps X's write queue
    // from draining, and the last beat of later, with one word for X, is taken during the burst. later must
    // stay OPEN until that word is written, and its two flits right behind the burst are dropped and counted.
    task test_staged_write();
      int        held;
      int        later;
      int        lane;
      int        last_beat;
      int        bank_word;
      int        bank;
      int        burst;
      int        sent;
      int        polls;
      int        remaining;
      int        id;
      longint    first_sent;
      longint    last_sent;
      int        previous;
      logic      early;
      request_t  request;
      readback_t response;
      default_config(30, 10);
      configure();
      phase2_early = 1'b0;
      held      = 0;
      later     = held + 2;
      lane      = model.phase1_adder(held & 1);
      last_beat = ingest_beat(later, CHUNK_BEATS - 1);
      bank_word = ((last_beat >> 4) << 5) | (last_beat & 15);
      bank      = staging_bank(later, bank_word);
      burst     = 72;

      // held staged, started, places 16 to 31 read
      open_context(held);
      ingest_context(held);
      wait_staged(held);
      start_context(held);
      send_selected(held, lane, SLICES / 2, SLICES - 1, -1, CHUNK_WORDS, sent);
      wait_quiet(3000);

      // later open with every beat but the last written
      open_context(later);
      push_ordered(later, 0, CHUNK_BEATS - 1, last_beat, -1);
      wait_ingest_taken(2000, $sformatf("255 beats of context %0d", later));
      wait_cycles(40);
      expect_state(later, int'(STATE_OPEN), "with 255 of its beats written");
      stop_if_failed("the setup");

      // Burst on bank X, then two flits of later for the words of its last beat
      send_selected(held, lane, 0, SLICES / 2 - 1, bank, burst, sent);
      if (sent != burst) begin
        fail($sformatf("only %0d planned flits of context %0d read bank %0d", sent, held, bank));
      end
      enqueue(lane, make_flit(later, bank_word, random_word()));
      enqueue(lane, make_flit(later, bank_word + SLICE_WORDS, random_word()));
      $display("burst of %0d flits of context %0d on bank %0d, last beat %0d of context %0d", burst, held, bank,
               last_beat, later);

      // The last beat goes in once the burst has begun. STATUS is polled while the burst still has 4 or more
      // flits to send, since every one of them keeps bank X from taking the queued word.
      first_sent = -1;
      last_sent  = -1;
      previous   = unsent[held];
      polls      = 0;
      id         = -1;
      early      = 1'b0;
      while (unsent[held] != 0) begin
        @(posedge pins.clk_core);
        if (unsent[held] < previous) begin
          if (first_sent < 0) begin
            first_sent = cycle;
          end
          last_sent = cycle;
        end
        previous  = unsent[held];
        remaining = unsent[held];
        if (remaining == burst - 8) begin
          push_beat(new_beat(later, last_beat, 1'b1));
        end
        if (id >= 0 && response_data.exists(id)) begin
          response = decode_readback(response_data[id]);
          response_data.delete(id);
          polls++;
          if (response.state == int'(STATE_STAGED) && remaining >= 4 && !early) begin
            early = 1'b1;
            fail($sformatf("context %0d reads STAGED while %0d flits of the burst on bank %0d, which holds a word of its beat %0d in the write queue, are still to come",
                           later, remaining, bank, last_beat));
          end else if (response.state != int'(STATE_OPEN) && response.state != int'(STATE_STAGED)) begin
            fail($sformatf("context %0d reads %s during the burst", later, state_name(response.state)));
          end
          id = -1;
        end
        if (id < 0 && remaining < burst - 8 && ingest_pending() == 0 && remaining >= 12) begin
          request.op  = READBACK_STATUS;
          request.ctx = later;
          request.id  = requests_issued++;
          id          = request.id;
          request_queue.push_back(request);
        end
      end
      while (id >= 0 && !response_data.exists(id)) begin
        @(posedge pins.clk_core);
      end
      if (id >= 0) begin
        response_data.delete(id);
      end
      if (last_sent - first_sent != burst - 1 || polls < 4) begin
        fail($sformatf("the burst took cycles %0d to %0d for %0d flits, with %0d STATUS answers during it", first_sent,
                       last_sent, burst, polls));
      end

      // Both flits of later dropped and counted, then later staged
      wait_quiet(2000);
      check_counters($sformatf("after the flits of the OPEN context %0d", later));
      wait_state(later, int'(STATE_STAGED), ALLOW_OPEN_STAGED, 0);
      model.staged[later] = 1'b1;

      // Both run to the end on the staged words
      fork
        complete_context(held);
        complete_context(later);
      join
    endtask

    // ABORT of an OPEN context and a beat of it in cycle t, OPEN of it and another beat in cycle t + 1. The
    // first beat is discarded and the second dropped, each counted as an ingest error (Interface 5.2), and the
    // new incarnation stages exactly its own 256 beats.
    task test_ingest_abort();
      int    ctx;
      int    last_beat;
      int    id;
      default_config(30, 10);
      configure();
      phase2_early = 1'b0;
      ctx       = 4;
      last_beat = ingest_beat(ctx, CHUNK_BEATS - 1);
      open_context(ctx);
      push_ordered(ctx, 0, 99, -1, -1);
      wait_ingest_taken(500, $sformatf("100 beats of context %0d", ctx));
      wait_cycles(20);

      // Cycle t, then t + 1
      @(posedge pins.clk_core);
      issue_command(int'(COMMAND_ABORT), ctx, 1'b0, id);
      push_beat(new_beat(ctx, ingest_beat(ctx, 100), 1'b0));
      @(posedge pins.clk_core);
      if (commands_accepted <= id || ingest_pending() != 0) begin
        fail("ABORT and its beat not taken in one cycle");
      end
      issue_command(int'(COMMAND_OPEN), ctx, 1'b0, id);
      push_beat(new_beat(ctx, last_beat, 1'b0));
      @(posedge pins.clk_core);
      if (commands_accepted <= id || ingest_pending() != 0) begin
        fail("OPEN and its beat not taken in the cycle after the ABORT");
      end
      note_open(ctx);
      wait_state(ctx, int'(STATE_OPEN), ALLOW_FREE_OPEN, 0);

      // OPEN after 255 of the new beats, STAGED after the 256th
      push_ordered(ctx, 0, CHUNK_BEATS - 1, last_beat, -1);
      wait_ingest_taken(2000, $sformatf("255 beats of the new context %0d", ctx));
      wait_cycles(40);
      expect_state(ctx, int'(STATE_OPEN), "with 255 beats of the new incarnation written");
      check_counters("with the beat taken with the ABORT discarded and the one taken with the OPEN dropped");
      stop_if_failed($sformatf("the new context %0d was ingested", ctx));
      push_beat(new_beat(ctx, last_beat, 1'b1));
      run_context(ctx);
    endtask

    // A beat of h + 2 waits for the slots of h's places 16 and 17 (later 18 and 19), and a beat of the other
    // group is taken behind it. Case FREE: the other context is FREE when its beat is taken and OPEN when it
    // goes on, so the beat is dropped and counted. Case ABORT: the other context is OPEN, then aborted and
    // reopened while its beat waits, so the beat is discarded and counted (Interface 5.2).
    task hold_behind(input int held, input int waiting, input int number, input int other, input int other_number,
                     input logic store);
      push_beat(new_beat(waiting, number, 1'b1));
      wait_ingest_taken(20, $sformatf("beat %0d of context %0d", number, waiting));
      push_beat(new_beat(other, other_number, store));
      wait_ingest_taken(20, $sformatf("beat of context %0d behind the waiting beat", other));
      wait_cycles(8);
      if (pins.tm_in_ready) begin
        fail($sformatf("tm_in_ready high with beat %0d of context %0d waiting for the slots of context %0d", number,
                       waiting, held));
      end
    endtask

    task release_places(input int held, input int place);
      int sent;
      send_selected(held, model.phase1_adder(held & 1), place, place + 1, -1, 2 * SLICE_WORDS, sent);
      wait_quiet(1000);
      wait_cycles(20);
    endtask

    task test_ingest_held();
      int held;
      int waiting;
      int other;
      int last_beat;
      int first_beat;
      int second_beat;
      default_config(30, 10);
      configure();
      phase2_early = 1'b0;
      held        = 0;
      waiting     = held + 2;
      other       = 1;
      last_beat   = ingest_beat(other, CHUNK_BEATS - 1);
      first_beat  = place_group(waiting, 0) << 4;
      second_beat = place_group(waiting, 1) << 4;
      open_context(held);
      ingest_context(held);
      wait_staged(held);
      open_context(waiting);

      // FREE when taken, OPEN when it goes on
      hold_behind(held, waiting, first_beat, other, last_beat, 1'b0);
      open_context(other);
      release_places(held, SLICES / 2);
      check_counters($sformatf("with the beat taken while context %0d was FREE counted", other));

      // Taken while OPEN, then ABORT and OPEN while it waits
      hold_behind(held, waiting, second_beat, other, last_beat, 1'b1);
      command(int'(COMMAND_ABORT), other, 1'b0);
      model.ingest_errors++;
      wait_state(other, int'(STATE_FREE), ALLOW_FREE_OPEN, 0);
      open_context(other);
      release_places(held, SLICES / 2 + 2);
      push_ordered(other, 0, CHUNK_BEATS - 1, last_beat, -1);
      wait_ingest_taken(2000, $sformatf("255 beats of the reopened context %0d", other));
      wait_cycles(40);
      expect_state(other, int'(STATE_OPEN), "with 255 beats of the new incarnation written");
      check_counters($sformatf("with the waiting beat of the aborted context %0d discarded", other));
      stop_if_failed($sformatf("context %0d was reopened", other));

      // Every context runs to the end
      push_beat(new_beat(other, last_beat, 1'b1));
      wait_staged(other);
      push_ordered(waiting, 0, CHUNK_BEATS - 1, first_beat, second_beat);
      fork
        complete_context(held);
        run_context(waiting);
        complete_context(other);
      join
    endtask

    // ===========================================================================
    // ABORT and ring reset cases
    // ===========================================================================

    // The ABORT is registered at the tile input (cycle t + 1), the tracker state falls at the end of t + 1 and
    // the lane's trk_staged register at the end of t + 2. An origination issued in t + 2 is the last one, and it
    // leaves the opposite port 11 cycles after its issue.
    localparam int ABORT_TX_CYCLES = 13;

    logic         stale_watch;
    int           stale_seen;
    int           stale_wrong;
    int           stale_foreign;
    logic [15:0]  stale_wrong_tag;
    longint       stale_first_cycle;
    logic [15:0]  stale_first_tag;
    lane_config_t reload_config [2][LANES];
    logic [31:0]  burst_messages [$];
    logic [32:0]  burst_results  [$];

    // Flits of one context (and one slice, unless -1) on one port after a given cycle. With owner set, the
    // slice's originations are also checked against the staged words of ctx and of owner, the context that
    // takes the slot after ctx at the place 16 lower.
    task watch_stale(input int port, input int ctx, input int slice, input longint after, input int owner);
      flit_t flit;
      int    word;
      stale_seen    = 0;
      stale_wrong   = 0;
      stale_foreign = 0;
      stale_watch   = 1'b1;
      while (stale_watch) begin
        @(negedge pins.clk_core);
        #(period_ns * 3.0 / 8.0);
        flit = pins.tx_flit[port];
        word = flit_word(flit);
        if (pins.tx_valid[port] && flit_context(flit) == ctx && (slice < 0 || (word >> 4) == slice)) begin
          if (cycle > after) begin
            if (stale_seen == 0) begin
              stale_first_cycle = cycle;
              stale_first_tag   = flit[143:128];
            end
            stale_seen++;
          end
          if (owner >= 0 && flit[127:0] !== model.staging[ctx][word]) begin
            if (stale_wrong == 0) begin
              stale_wrong_tag = flit[143:128];
            end
            stale_wrong++;
            if (flit[127:0] === model.staging[owner][owner_word(ctx, owner, word)]) begin
              stale_foreign++;
            end
          end
        end
      end
    endtask

    // Word of owner in the slot that holds word of ctx, for a slice of ctx at place 16 or above
    function int owner_word(input int ctx, input int owner, input int word);
      int place;
      place = model.slice_place(ctx, word >> 4) - SLICES / 2;
      return (2 * place_group(owner, place / 2) + place % 2) * SLICE_WORDS + (word & 15);
    endfunction

    // Beats of the slice pairs at pair places first to last (word i outer), so that consecutive beats write
    // different banks
    task ingest_places(input int ctx, input int first_pair, input int last_pair, input int skip_pair);
      beat_t beat;
      for (int i = 0; i < 16; i++) begin
        for (int p = first_pair; p <= last_pair; p++) begin
          if (p != skip_pair) begin
            beat.ctx   = ctx;
            beat.beat  = (place_group(ctx, p) << 4) | i;
            beat.data  = {random_word(), random_word()};
            beat.store = 1'b1;
            push_beat(beat);
          end
        end
      end
    endtask

    task wait_ingest_done(input int limit, input string what);
      int waited;
      waited = 0;
      while (ingest_pending() != 0) begin
        @(posedge pins.clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d beats still not taken after %0d cycles", what, ingest_pending(), limit));
          return;
        end
      end
    endtask

    // Context first is STAGED with the place of its origin slice o in 16 to 31. Context next = first + 2 is
    // OPEN, and its beats for the place 16 lower wait for the slot of slice o, which only the originations of
    // first read. START first, then ABORT it delay cycles later. With hold set, the opposite port's phase-1
    // credits are held and forwarded flits fill its transmit queue, so that no origination can issue before
    // the ABORT.
    task abort_origination_case(input int delay, input logic hold, input logic finish);
      int     first;
      int     next;
      int     lane;
      int     port;
      int     origin;
      int     pair;
      longint start_cycle;
      longint abort_cycle;
      string  held_note;
      first  = 0;
      next   = 2;
      lane   = model.phase1_adder(0);
      port   = opposite_lane(lane);
      origin = int'(model.lanes[lane].origin);
      pair   = (model.slice_place(first, origin) - SLICES / 2) / 2;
      if (pair < 0) begin
        fail($sformatf("origin slice %0d of context %0d lies at place %0d, below 16", origin, first,
                       model.slice_place(first, origin)));
        return;
      end

      open_context(first);
      ingest_context(first);
      wait_staged(first);
      open_context(next);
      ingest_places(next, 8, 15, -1);
      ingest_places(next, pair, pair, -1);
      while (beats_accepted[next] < CHUNK_BEATS / 2) begin
        @(posedge pins.clk_core);
      end
      wait_cycles(30);

      if (hold) begin
        withhold_class[port][0] = 1'b1;
        for (int word = 0; word < P1_CREDITS + TXQ_P1_DEPTH; word++) begin
          enqueue(lane, make_flit(first, word, add_data(first, word)));
        end
        wait_lane_drained(lane, 0, 300, "the forwarded flits that fill the transmit queue");
        wait_cycles(20);
      end

      command(int'(COMMAND_START), first, 1'b0);
      start_cycle = cycle;
      if (delay > 1) begin
        wait_cycles(delay - 1);
      end
      command(int'(COMMAND_ABORT), first, 1'b0);
      abort_cycle = cycle;
      model.lossy[first]  = 1'b1;
      model.staged[first] = 1'b0;
      active_contexts--;
      fork
        watch_stale(port, first, origin, abort_cycle + ABORT_TX_CYCLES, next);
      join_none

      // The freed slot takes the waiting beats of next
      if (hold) begin
        wait_cycles(200);
        withhold_class[port][0] = 1'b0;
        wait_cycles(100);
      end else begin
        wait_cycles(80);
      end
      stale_watch = 1'b0;
      held_note   = hold ? ", credits held" : "";
      $display("ABORT %0d cycles after START (cycles %0d and %0d)%s: %0d originations of context %0d later than %0d cycles, %0d with other words (%0d of context %0d)",
               abort_cycle - start_cycle, start_cycle, abort_cycle, held_note, stale_seen, first, ABORT_TX_CYCLES,
               stale_wrong, stale_foreign, next);
      if (stale_seen != 0) begin
        fail($sformatf("port %s: %0d originations of context %0d left more than %0d cycles after its ABORT in cycle %0d (START in cycle %0d%s), the first %h in cycle %0d",
                       lane_name(port), stale_seen, first, ABORT_TX_CYCLES, abort_cycle, start_cycle, held_note,
                       stale_first_tag, stale_first_cycle));
      end
      if (stale_wrong != 0) begin
        fail($sformatf("port %s: %0d originations of context %0d carry words that are not its own, %0d of them those of context %0d: their staging reads landed after the ABORT in cycle %0d freed the slot (first %h)",
                       lane_name(port), stale_wrong, first, stale_foreign, next, abort_cycle, stale_wrong_tag));
      end
      wait_ingest_done(200, $sformatf("context %0d after the ABORT of context %0d", next, first));
      wait_state(first, int'(STATE_FREE), 'b000001, -1);
      model.purge_lossy();
      model.free_context(first);

      // Context next stages in full and runs on its own words
      if (finish) begin
        ingest_places(next, 0, 7, pair);
        wait_staged(next);
        complete_context(next);
      end else begin
        command(int'(COMMAND_ABORT), next, 1'b0);
        wait_state(next, int'(STATE_FREE), 'b000011, 0);
        model.free_context(next);
      end
    endtask

    // The R1 adder originates slice 26 from position 25, which puts its origin slice at places 16 to 31
    task test_abort_origination();
      readback_t response;
      default_config(30, 10);
      next_config[1].position = 5'd25;
      next_config[1].origin   = 5'd26;
      configure();
      phase2_early = 1'b0;
      abort_origination_case(0, 1'b0, 1'b0);
      abort_origination_case(4, 1'b0, 1'b0);
      abort_origination_case(8, 1'b0, 1'b0);
      abort_origination_case(12, 1'b0, 1'b0);
      abort_origination_case(4, 1'b1, 1'b1);

      // Flits of the aborted context held in the transmit queue may go or be discarded
      wait_quiet(2000);
      read_status(0, response);
      for (int lane = 0; lane < LANES; lane++) begin
        model.drops[lane] = int'(response.drops[lane]);
      end
    endtask

    // Contexts y and x of group 0 are STAGED, and the lane that adds R1 has origin 0 and position 1. Its
    // opposite port returns no phase-1 credit: 20 flits of y fill the port, its queue and the head of the
    // receive buffer, and three flits of x wait behind them. x is aborted, reopened and staged again before
    // the credits return, so the three old flits reach the head in the new incarnation.
    task test_abort_stale();
      readback_t response;
      int        y;
      int        x;
      int        lane;
      int        port;
      int        drops_before;
      longint    abort_cycle;
      y = 0;
      x = 2;
      default_config(30, 10);
      next_config[1].position = 5'd1;
      next_config[1].origin   = 5'd0;
      configure();
      phase2_early = 1'b0;
      lane = model.phase1_adder(0);
      port = opposite_lane(lane);

      // Places 16 to 31 of y and its own slice 1 are added first, which frees the slots of x's places 0 to 15
      open_context(y);
      ingest_context(y);
      wait_staged(y);
      send_early(y, PLAN_PHASE1, lane, 17 * SLICE_WORDS);
      open_context(x);
      ingest_context(x);
      wait_staged(x);
      wait_lane_drained(lane, 0, 1000, $sformatf("the first flits of context %0d", y));
      wait_quiet(200);

      // 4 flits on the link, 15 in the queue, one at the head
      withhold_class[port][0] = 1'b1;
      send_early(y, PLAN_PHASE1, lane, P1_CREDITS + TXQ_P1_DEPTH + 1);
      while (send_queue[lane][0].size() != 0) begin
        @(posedge pins.clk_core);
      end
      wait_cycles(40);
      if (send_inflight[lane][0] != 1 || tx_outstanding[port][0] != P1_CREDITS) begin
        fail($sformatf("lane %s holds %0d flits of context %0d and port %s sent %0d, expected 1 and %0d",
                       lane_name(lane), send_inflight[lane][0], y, lane_name(port), tx_outstanding[port][0],
                       P1_CREDITS));
      end

      // The model takes the three flits of x as dropped, since they reach the head after the ABORT
      model.staged[x] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        enqueue(lane, make_flit(x, 16 * SLICE_WORDS + i, random_word()));
      end
      while (send_queue[lane][0].size() != 0) begin
        @(posedge pins.clk_core);
      end
      wait_cycles(10);
      if (send_inflight[lane][0] != P1_CREDITS) begin
        fail($sformatf("lane %s holds %0d flits, expected %0d", lane_name(lane), send_inflight[lane][0], P1_CREDITS));
      end
      read_status(0, response);
      drops_before = int'(response.drops[lane]);

      // ABORT x, OPEN x 10 cycles later, and the new x is staged
      command(int'(COMMAND_ABORT), x, 1'b0);
      abort_cycle = cycle;
      fork
        watch_stale(port, x, -1, abort_cycle + ABORT_TX_CYCLES, -1);
      join_none
      wait_cycles(9);
      open_context(x);
      ingest_context(x);
      wait_staged(x);

      // The credits return and the held flits drain
      withhold_class[port][0] = 1'b0;
      wait_quiet(1000);
      stale_watch = 1'b0;
      read_status(0, response);
      $display("stale flits of context %0d: %0d dropped by lane %s, %0d left port %s", x,
               int'(response.drops[lane]) - drops_before, lane_name(lane), stale_seen, lane_name(port));
      if (int'(response.drops[lane]) != drops_before + 3) begin
        fail($sformatf("lane %s dropped %0d flits after the ABORT of context %0d, expected its 3 old flits",
                       lane_name(lane), int'(response.drops[lane]) - drops_before, x));
      end
      if (stale_seen != 0) begin
        fail($sformatf("port %s: %0d flits of context %0d left after its ABORT in cycle %0d and before its new flits, the first %h in cycle %0d",
                       lane_name(port), stale_seen, x, abort_cycle, stale_first_tag, stale_first_cycle));
      end
      check_counters("after the stale flits");

      // Both contexts complete, the new x on its own words
      fork
        complete_context(x);
        complete_context(y);
      join
    endtask

    // Lane that originates the phase-1 chains of a set type in a configuration
    function int config_adder(input int index, input int set_type);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_dimension(lane) == set_type && !reload_config[index][lane].add_phase) begin
          return lane;
        end
      end
      return -1;
    endfunction

    function int origination_left(input int index, input int ctx);
      int lane;
      int port;
      int origin;
      int count;
      lane   = config_adder(index, ctx & 1);
      port   = opposite_lane(lane);
      origin = int'(reload_config[index][lane].origin);
      count  = 0;
      for (int i = 0; i < SLICE_WORDS; i++) begin
        if (model.originations.exists(model.origination_key(port, 0, {7'(ctx), 5'(origin), 4'(i)}))) begin
          count++;
        end
      end
      return count;
    endfunction

    function void drop_originations(input int index, input int ctx);
      int lane;
      int port;
      int origin;
      lane   = config_adder(index, ctx & 1);
      port   = opposite_lane(lane);
      origin = int'(reload_config[index][lane].origin);
      for (int i = 0; i < SLICE_WORDS; i++) begin
        model.originations.delete(model.origination_key(port, 0, {7'(ctx), 5'(origin), 4'(i)}));
      end
    endfunction

    // Ring messages back to back, one per ring cycle
    task ring_burst();
      ring_input_t item;
      int          ids [$];
      while (ring_since_release < 4) begin
        @(posedge pins.clk_ring);
      end
      foreach (burst_messages[i]) begin
        item.valid = 1'b1;
        item.data  = burst_messages[i];
        item.id    = ring_issued++;
        ids.push_back(item.id);
        ring_queue.push_back(item);
      end
      burst_results.delete();
      foreach (ids[i]) begin
        while (!ring_results.exists(ids[i])) begin
          @(posedge pins.clk_ring);
        end
        burst_results.push_back(ring_results[ids[i]]);
        ring_results.delete(ids[i]);
      end
      burst_messages.delete();
    endtask

    // START of a staged context shows which configuration the copy holds, by the port and tags of its
    // originations. Returns the index of that configuration, or -1.
    task probe_config(input int ctx, input int current, input int offset, output int found);
      int other;
      int lane;
      int origin;
      int waited;
      other = 1 - current;
      model.lanes = reload_config[current];
      command(int'(COMMAND_START), ctx, 1'b0);
      lane   = config_adder(other, ctx & 1);
      origin = int'(reload_config[other][lane].origin);
      for (int i = 0; i < SLICE_WORDS; i++) begin
        model.add_origination(lane, make_flit(ctx, origin * SLICE_WORDS + i, model.staging[ctx][origin * SLICE_WORDS + i]),
                              cycle);
      end
      model.lossy[ctx] = 1'b1;
      waited = 0;
      while (origination_left(current, ctx) != 0 && origination_left(other, ctx) != 0 && waited < 200) begin
        @(posedge pins.clk_core);
        waited++;
      end
      wait_cycles(20);
      found = -1;
      if (origination_left(current, ctx) == 0 && origination_left(other, ctx) == SLICE_WORDS) begin
        found = current;
      end else if (origination_left(other, ctx) == 0 && origination_left(current, ctx) == SLICE_WORDS) begin
        found = other;
      end else begin
        fail($sformatf("ABORT at offset %0d: context %0d sent %0d originations of configuration A and %0d of B, expected 16 of one",
                       offset, ctx, SLICE_WORDS - origination_left(0, ctx), SLICE_WORDS - origination_left(1, ctx)));
      end
      drop_originations(0, ctx);
      drop_originations(1, ctx);
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        if (!pins.up_out[lane_index]) begin
          fail($sformatf("ABORT at offset %0d: up_out of lane %s is low after the ring reset", offset,
                         lane_name(lane_index)));
        end
      end
    endtask

    // Configuration A is loaded and B is committed while a context is STARTED, so the load waits. The ring
    // reset falls, and the ABORT that would let the load go comes offset core cycles later. The copy must
    // keep A or take B, and the ring registers read zero with nothing pending.
    task test_ring_reset_load();
      logic [15:0] value;
      logic [15:0] response;
      int          blocking;
      int          probe;
      int          current;
      int          found;
      int          fall_cycle;
      int          abort_cycle;
      string       held_name;
      realtime     fall_time;
      default_config(30, 10);
      reload_config[0] = next_config;
      swapped_config(30, 10);
      reload_config[1] = next_config;
      next_config = reload_config[0];
      configure();
      phase2_early = 1'b0;
      current  = 0;
      blocking = 0;
      open_context(blocking);
      ingest_context(blocking);
      wait_staged(blocking);

      for (int offset = 1; offset <= 12; offset++) begin

        // The other configuration, committed while the load cannot complete
        for (int lane = 0; lane < LANES; lane++) begin
          burst_messages.push_back(ring_message(RING_WRITE, 0, lane, int'(lane_control_value(reload_config[1 - current][lane]))));
          burst_messages.push_back(ring_message(RING_WRITE, 0, lane + 4, int'(lane_pass_value(reload_config[1 - current][lane]))));
        end
        ring_burst();
        ring_write(REGISTER_COMMIT, 1, response);
        ring_read(REGISTER_COMMIT, value);
        if (value != 16'd1) begin
          fail($sformatf("load not pending while context %0d is staged", blocking));
        end

        // Ring reset from just after a falling clk_ring edge, ABORT offset core cycles later
        @(negedge pins.clk_ring);
        #0.2;
        pins.rst_ring_n = 1'b0;
        fall_time = $realtime + 0.3;
        while ($realtime < fall_time) begin
          @(posedge pins.clk_core);
        end
        fall_cycle = int'(cycle);
        if (offset > 1) begin
          wait_cycles(offset - 1);
        end
        command(int'(COMMAND_ABORT), blocking, 1'b0);
        abort_cycle = int'(cycle);
        if (model.started[blocking]) begin
          active_contexts--;
        end
        model.free_context(blocking);
        repeat (3) @(negedge pins.clk_ring);
        #0.2;
        pins.rst_ring_n = 1'b1;

        // Registers cleared and nothing pending, read while the next context is ingested
        probe = 2 * offset;
        fork
          begin
            for (int address = 0; address <= REGISTER_COMMIT; address++) begin
              burst_messages.push_back(ring_message(RING_READ, 0, address, 0));
            end
            ring_burst();
            foreach (burst_results[address]) begin
              if (burst_results[address][15:0] != 16'd0) begin
                fail($sformatf("ABORT at offset %0d: ring register %0d reads %h after the ring reset", offset,
                               address, burst_results[address][15:0]));
              end
            end
          end
          begin
            open_context(probe);
            ingest_context(probe);
            wait_staged(probe);
          end
        join
        probe_config(probe, current, offset, found);
        held_name = (found < 0) ? "neither A nor B" : (found == current) ? "kept " : "took ";
        if (found >= 0) begin
          held_name = {held_name, (found == 0) ? "A" : "B"};
        end
        $display("ABORT %0d cycles after rst_ring_n fell (cycle %0d): the copy %s", abort_cycle - fall_cycle, fall_cycle,
                 held_name);
        if (found < 0) begin
          return;
        end
        config_settled = 1'b1;
        current        = found;
        model.lanes = reload_config[current];
        blocking    = probe;
      end

      // The copy carries a whole context of each set type
      command(int'(COMMAND_ABORT), blocking, 1'b0);
      wait_state(blocking, int'(STATE_FREE), 'b111111, -1);
      active_contexts--;
      model.free_context(blocking);
      batch.delete();
      batch.push_back(30);
      batch.push_back(31);
      run_batch();
    endtask

    // ===========================================================================
    // Main
    // ===========================================================================

    task watchdog();
      while (cycle < cycle_limit) begin
        @(posedge pins.clk_core);
      end
      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, cycle_limit);
      report_expected();
      $display("BENCH FAIL: watchdog");
      $finish;
    endtask

    // Every bench variable is set here: gate-level runs start them at random values
    task init_bench();
      model               = new();
      ring                = new();
      random_state        = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      errors              = 0;
      cycle               = 0;
      checks_on           = 1'b0;
      config_settled      = 1'b1;
      control_hold        = 1'b0;
      in_core_reset       = 1'b1;
      core_reset_cycle    = 0;
      core_release_cycle  = 0;
      first_after_release = -1;
      special_data        = 1'b0;
      ring_delay          = RING_DELAY_CYCLES;
      read_order          = 1'b0;
      phase2_early        = 1'b0;
      pause_lanes         = 1'b0;
      hold_starts         = 1'b0;
      latency_sampling    = 1'b0;
      out_ready_random    = 1'b0;
      max_latency         = 0;
      min_latency         = 1000;
      latency_samples     = 0;
      active_contexts     = 0;
      contexts_done       = 0;
      ingest_group        = 0;
      rx_total            = 0;
      tx_total            = 0;
      beats_total         = 0;
      ingest_stalls       = 0;
      credit_waits        = 0;
      occupancy_total     = 0;
      commands_issued     = 0;
      commands_accepted   = 0;
      requests_issued     = 0;
      ring_issued         = 0;
      ring_since_release  = 0;
      ring_since_assert   = 0;
      ring_previous.valid = 1'b0;
      ring_previous.data  = '0;
      ring_previous.id    = -1;
      ring_previous.ignored = 1'b1;
      ring_previous.expected = '0;
      ring_previous.defined  = 1'b0;
      bubble_watch        = 1'b0;
      bubble_port         = 0;
      bubble_context      = 0;
      bubble_feeder       = 0;
      bubble_forwarded    = 0;
      bubble_expected     = 0;
      class_watch         = 1'b0;
      class_watch_port    = 0;
      class_sequence.delete();
      for (int ctx = 0; ctx < CONTEXT_SPACE; ctx++) begin
        unsent[ctx]          = 0;
        beats_accepted[ctx]  = 0;
        abandon[ctx]         = 1'b0;
        start_held[ctx]      = 1'b0;
        origin_longest[ctx]  = 0;
        finished[ctx]        = 1'b0;
        for (int kind = 0; kind < PLAN_KINDS; kind++) begin
          planned[ctx][kind] = 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        bench_up[lane]       = 1'b1;
        bench_up_last[lane]  = 1'b0;
        up_out_last[lane]    = 1'b0;
        up_out_last2[lane]   = 1'b0;
        sender_up[lane]      = 1'b0;
        tile_link_up[lane]   = 1'b0;
        tile_link_last[lane] = 1'b0;
        withhold[lane]       = 1'b0;
        pause_lane[lane]     = 1'b0;
        flood[lane]          = 1'b0;
        flood_low[lane]      = 1'b0;
        flood_accepted[lane] = -1;
        flood_cycle[lane]    = 0;
        tx_run[lane]         = 0;
        origin_streak[lane]  = 0;
        origin_streak_ctx[lane] = 0;
        tx_run_longest[lane] = 0;
        latency_seen[lane][0] = 1'b0;
        latency_seen[lane][1] = 1'b0;
        last_class[lane]     = 0;
        lane_last_busy[lane] = 0;
        for (int c = 0; c < CLASSES; c++) begin
          for (int k = 0; k < 16; k++) begin
            loop_histogram[lane][c][k] = 0;
          end
          send_credits[lane][c]   = 0;
          send_inflight[lane][c]  = 0;
          credit_seen_1[lane][c]  = 1'b0;
          credit_seen_2[lane][c]  = 1'b0;
          tx_outstanding[lane][c] = 0;
          withhold_class[lane][c] = 1'b0;
          credit_count[lane][c]   = 0;
        end
      end
    endtask

    task run();
      string names[$];
      int    start;
      int    first_seed;
      if (!$value$plusargs("test=%s", test_list)) begin
        test_list = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.909;
      end
      if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
        cycle_limit = 40000;
      end
      // A comma-separated list runs its tests one after another, each from
      // power-on with the next seed, since the sign-off bench allows 12 runs
      names.delete();
      start = 0;
      for (int k = 0; k <= test_list.len(); k++) begin
        if (k == test_list.len() || test_list[k] == ",") begin
          names.push_back(test_list.substr(start, k - 1));
          start = k + 1;
        end
      end
      first_seed     = seed;
      earlier_errors = 0;
      foreach (names[k]) begin
        test_name = names[k];
        seed      = first_seed + k;
        if (k == 0) begin
          init_bench();
          $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
          fork
            core_cycles();
            ring_cycles();
            watchdog();
          join_none
        end else begin
          check_end();
          earlier_errors += errors;
          init_bench();
          $display("test %s seed %0d after %0d errors", test_name, seed, earlier_errors);
        end
        power_on();
        run_test();
      end
      finish_run();
    endtask

    task run_test();
      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "core_reset":   test_core_reset();
        "ring_reset":   test_ring_reset();
        "link_flap":    test_link_flap();
        "backpressure": test_backpressure();
        "slot_reuse":   test_slot_reuse();
        "phase2_wait":  test_phase2_wait();
        "fp_special":   test_fp_special();
        "ring_config":  test_ring_config();
        "ring_delay":   test_ring_delay();
        "staged_write": test_staged_write();
        "ingest_abort": test_ingest_abort();
        "ingest_held":  test_ingest_held();
        "abort_origination": test_abort_origination();
        "abort_stale":       test_abort_stale();
        "ring_reset_load":   test_ring_reset_load();
        "swapped_roles":     test_swapped_roles();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
