// =============================================================================
// are_model_pkg.sv -- ARE tile flit-level reference model
// =============================================================================

package are_model_pkg;

  import are_pkg::*;

  typedef logic [FLIT_BITS-1:0] flit_t;
  typedef logic [DATA_BITS-1:0] word_t;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  localparam int CONTEXT_SPACE = 1 << CONTEXT_BITS;
  localparam int LANES       = 4;
  localparam int CLASSES     = 2;
  localparam int BANK_WORDS  = 256;
  localparam int RING_LOADED = 8;

  // ===========================================================================
  // Binary32 addition
  // ===========================================================================

  // Both operands are taken as integers times 2^(scale - 150) and summed
  // exactly on 300 bits, so a single rounding step gives the IEEE result.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic [7:0]   a_exponent;
    logic [7:0]   b_exponent;
    logic         a_nan;
    logic         b_nan;
    logic         a_inf;
    logic         b_inf;
    int           a_scale;
    int           b_scale;
    int           low_scale;
    int           lsb_scale;
    int           msb;
    int           shift;
    logic [299:0] a_magnitude;
    logic [299:0] b_magnitude;
    logic [299:0] total;
    logic [299:0] kept;
    logic [299:0] below;
    logic         sign;
    logic         guard;
    logic         sticky;
    logic [24:0]  rounded;
    int           biased;

    a_exponent = a[30:23];
    b_exponent = b[30:23];
    a_nan      = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
    b_nan      = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);
    a_inf      = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
    b_inf      = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);

    // Special operands
    if (a_nan || b_nan) begin
      return CANONICAL_NAN;
    end
    if (a_inf && b_inf) begin
      return (a[31] != b[31]) ? CANONICAL_NAN : a;
    end
    if (a_inf) begin
      return a;
    end
    if (b_inf) begin
      return b;
    end

    // Exact sum
    a_scale     = (a_exponent == 8'd0) ? 1 : int'(a_exponent);
    b_scale     = (b_exponent == 8'd0) ? 1 : int'(b_exponent);
    low_scale   = (a_scale < b_scale) ? a_scale : b_scale;
    a_magnitude = 300'({a_exponent != 8'd0, a[22:0]}) << (a_scale - low_scale);
    b_magnitude = 300'({b_exponent != 8'd0, b[22:0]}) << (b_scale - low_scale);

    if (a[31] == b[31]) begin
      total = a_magnitude + b_magnitude;
      sign  = a[31];
    end else if (a_magnitude >= b_magnitude) begin
      total = a_magnitude - b_magnitude;
      sign  = a[31];
    end else begin
      total = b_magnitude - a_magnitude;
      sign  = b[31];
    end

    // Exact zero is +0 unless both operands are -0
    if (total == '0) begin
      return {a[31] & b[31], 31'd0};
    end

    msb = 0;
    for (int i = 0; i < 300; i++) begin
      if (total[i]) begin
        msb = i;
      end
    end

    // Result quantum: 24 significant bits, never finer than 2^-149
    lsb_scale = msb + low_scale - 150 - 23;
    if (lsb_scale < -149) begin
      lsb_scale = -149;
    end
    shift = lsb_scale - (low_scale - 150);

    // Round to nearest even
    if (shift <= 0) begin
      kept   = total << (-shift);
      guard  = 1'b0;
      sticky = 1'b0;
    end else begin
      kept   = total >> shift;
      guard  = total[shift-1];
      below  = total & ((300'd1 << (shift - 1)) - 300'd1);
      sticky = below != '0;
    end
    rounded = kept[24:0] + 25'(guard && (sticky || kept[0]));
    if (rounded[24]) begin
      rounded   = rounded >> 1;
      lsb_scale = lsb_scale + 1;
    end

    // Pack
    if (rounded[23]) begin
      biased = lsb_scale + 150;
      if (biased >= 255) begin
        return {sign, 8'hFF, 23'd0};
      end
      return {sign, 8'(biased), rounded[22:0]};
    end
    return {sign, 8'd0, rounded[22:0]};
  endfunction

  // Elements with a clear mask bit are copied bit for bit
  function automatic word_t add_word(input word_t data, input word_t operand, input logic [3:0] mask);
    word_t sum;
    for (int e = 0; e < 4; e++) begin
      sum[32*e +: 32] = mask[e] ? fp32_add(data[32*e +: 32], operand[32*e +: 32]) : data[32*e +: 32];
    end
    return sum;
  endfunction

  // ===========================================================================
  // Flit fields and link geometry
  // ===========================================================================

  function automatic int flit_context(input flit_t flit);
    return int'(flit[143:137]);
  endfunction

  function automatic int flit_word(input flit_t flit);
    return int'(flit[136:128]);
  endfunction

  function automatic flit_t make_flit(input int ctx, input int word, input word_t data);
    return {7'(ctx), 9'(word), data};
  endfunction

  // N and S carry column links (dimension 1), E and W row links (dimension 0)
  function automatic int lane_dimension(input int lane);
    return ((lane & 1) == 0) ? 1 : 0;
  endfunction

  function automatic int opposite_lane(input int lane);
    return lane ^ 2;
  endfunction

  // Class 0 is phase 1, class 1 is phase 2
  function automatic int flit_class(input int lane, input int ctx);
    return ((ctx & 1) == lane_dimension(lane)) ? 0 : 1;
  endfunction

  function automatic int class_credits(input int flit_class_index);
    return (flit_class_index == 0) ? P1_CREDITS : P2_CREDITS;
  endfunction

  // Staging slot of a slice at a given place
  function automatic int staging_slot(input int ctx, input int place);
    return (16 * ((ctx >> 1) % 3) + place) % STAGING_SLOTS;
  endfunction

  // ===========================================================================
  // Configuration
  // ===========================================================================

  typedef struct packed {
    logic       link_enable;
    logic       add_phase;
    logic [4:0] position;
    logic [4:0] origin;
    logic [1:0] turn_target;
    logic [9:0] pass_count;
  } lane_config_t;

  function automatic logic [15:0] lane_control_value(input lane_config_t lane);
    return {2'b00, lane.turn_target, lane.origin, lane.position, lane.add_phase, lane.link_enable};
  endfunction

  function automatic logic [15:0] lane_pass_value(input lane_config_t lane);
    return {6'd0, lane.pass_count};
  endfunction

  // Registers 0..7 as held by the ring
  function automatic lane_config_t decode_lane(input logic [15:0] control, input logic [15:0] pass);
    lane_config_t lane;
    lane.link_enable = control[0];
    lane.add_phase   = control[1];
    lane.position    = control[6:2];
    lane.origin      = control[11:7];
    lane.turn_target = control[13:12];
    lane.pass_count  = pass[9:0];
    return lane;
  endfunction

  // ===========================================================================
  // Tracker states and read-back layout
  // ===========================================================================

  localparam int READBACK_RESULT = 0;
  localparam int READBACK_STATUS = 1;

  function automatic string state_name(input int state);
    case (state)
      0:       return "FREE";
      1:       return "OPEN";
      2:       return "STAGED";
      3:       return "STARTED";
      4:       return "RELEASED";
      5:       return "COMPLETE";
      default: return $sformatf("STATE%0d", state);
    endcase
  endfunction

  typedef struct {
    int          op;
    int          ctx;
    int          state;
    logic        failed;
    logic        result_valid;
    logic [15:0] drops [LANES];
    logic [15:0] command_errors;
    logic [15:0] ingest_errors;
    logic [31:0] status_zero;
    word_t       data;
  } readback_t;

  function automatic readback_t decode_readback(input logic [255:0] data);
    readback_t response;
    response.op             = int'(data[255]);
    response.ctx        = int'(data[254:248]);
    response.state          = int'(data[247:245]);
    response.failed         = data[244];
    response.result_valid   = data[243];
    for (int lane = 0; lane < LANES; lane++) begin
      response.drops[lane] = data[16*lane +: 16];
    end
    response.command_errors = data[79:64];
    response.ingest_errors  = data[95:80];
    response.status_zero    = data[127:96];
    response.data           = data[127:0];
    return response;
  endfunction

  // ===========================================================================
  // Expected transmit flit
  // ===========================================================================

  class expected_flit;
    flit_t  flit;
    logic   resolved;
    int     ctx;
    int     lane;
    logic   origination;
    logic   added;
    logic   sample;
    longint sent_cycle;

    function new(input flit_t expected, input logic known, input int from_lane, input logic originated,
                 input logic summed, input longint cycle);
      flit        = expected;
      resolved    = known;
      ctx         = flit_context(expected);
      lane        = from_lane;
      origination = originated;
      added       = summed;
      sent_cycle  = cycle;
      sample      = 1'b0;
    endfunction
  endclass

  typedef enum int {
    ACTION_DROP,
    ACTION_PASS,
    ACTION_ADD,
    ACTION_TURN,
    ACTION_RESULT,
    ACTION_WAIT
  } action_t;

  // Phase-2 add waiting for its context's release
  class pending_flit;
    int           lane;
    flit_t        flit;
    expected_flit entry;
  endclass

  // ===========================================================================
  // Tile model
  // ===========================================================================

  class are_model;

    // Core-side configuration copy
    lane_config_t lanes [LANES];

    // Memories
    word_t staging [TRACKER_CONTEXTS][CHUNK_WORDS];
    word_t bank    [LANES][BANK_WORDS];

    // Context records
    logic  staged         [TRACKER_CONTEXTS];
    logic  started        [TRACKER_CONTEXTS];
    logic  released       [TRACKER_CONTEXTS];
    logic  lossy          [TRACKER_CONTEXTS];
    logic  failed         [TRACKER_CONTEXTS];
    int    turns          [TRACKER_CONTEXTS];
    int    staging_reads  [TRACKER_CONTEXTS];
    int    operand_reads  [TRACKER_CONTEXTS];
    int    result_writes  [TRACKER_CONTEXTS];
    int    passes         [TRACKER_CONTEXTS];
    word_t result         [TRACKER_CONTEXTS];
    // Sized to the whole context space: the simulator mishandles push_back on an
    // array element whose index it must bounds-check
    pending_flit waiting  [CONTEXT_SPACE][$];

    // Expected transmit traffic, index 2 * port + class
    expected_flit forwards [2*LANES][$];
    expected_flit originations [int];

    // Expectation made by the last receive, for latency samples
    expected_flit last_entry;

    // Counters read through STATUS
    int drops [LANES];
    int command_errors;
    int ingest_errors;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane] = '0;
        for (int address = 0; address < BANK_WORDS; address++) begin
          bank[lane][address] = '0;
        end
      end
      reset_core();
    endfunction

    // Core reset: tracker, counters and queues cleared, configuration kept
    function void reset_core();
      for (int ctx = 0; ctx < TRACKER_CONTEXTS; ctx++) begin
        free_context(ctx);
      end
      for (int index = 0; index < 2 * LANES; index++) begin
        forwards[index].delete();
      end
      originations.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        drops[lane] = 0;
      end
      command_errors = 0;
      ingest_errors  = 0;
    endfunction

    function void free_context(input int ctx);
      staged[ctx]        = 1'b0;
      started[ctx]       = 1'b0;
      released[ctx]      = 1'b0;
      lossy[ctx]         = 1'b0;
      failed[ctx]        = 1'b0;
      turns[ctx]         = 0;
      staging_reads[ctx] = 0;
      operand_reads[ctx] = 0;
      result_writes[ctx] = 0;
      passes[ctx]        = 0;
      result[ctx]        = '0;
      waiting[ctx].delete();
    endfunction

    // -------------------------------------------------------------------------
    // Lane roles
    // -------------------------------------------------------------------------

    function logic lane_adds(input int lane, input int flit_class_index);
      return int'(lanes[lane].add_phase) == flit_class_index;
    endfunction

    // Lane of the given dimension and add_phase
    function int find_lane(input int dimension, input int add_phase);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_dimension(lane) == dimension && int'(lanes[lane].add_phase) == add_phase) begin
          return lane;
        end
      end
      return -1;
    endfunction

    // Set type 0 is row-first, 1 column-first
    function int phase1_adder(input int set_type);
      return find_lane(set_type, 0);
    endfunction

    // Staging rotation h of a group: ~((origin - 1) >> 1) with position =
    // origin + 1, else 8 - ((origin + 1) >> 1), or 0 for a group without a
    // phase-1 adder. It follows the lanes at once, while the tile takes new
    // halves only once the group is empty.
    function int slot_rotation(input int set_type);
      int lane;
      int origin;
      lane = phase1_adder(set_type);
      if (lane < 0) begin
        return 0;
      end
      origin = int'(lanes[lane].origin);
      if (int'(lanes[lane].position) == (origin + 1) % SLICES) begin
        return 15 - ((origin + SLICES - 1) % SLICES) / 2;
      end
      return (24 - ((origin + 1) % SLICES) / 2) % 16;
    endfunction

    // Place {upper, s[3:0]}: a slice pair is in the upper half when bit 3 of
    // its index plus the rotation is set
    function int slice_place(input int ctx, input int slice);
      return 16 * int'((slice / 2 + slot_rotation(ctx & 1)) % 16 >= 8) + slice % 16;
    endfunction

    function int phase2_adder(input int set_type);
      return find_lane(1 - set_type, 1);
    endfunction

    function int phase1_passer(input int set_type);
      return find_lane(set_type, 1);
    endfunction

    function int phase2_passer(input int set_type);
      return find_lane(1 - set_type, 0);
    endfunction

    function int pass_total(input int set_type);
      return int'(lanes[phase1_passer(set_type)].pass_count) + int'(lanes[phase2_passer(set_type)].pass_count);
    endfunction

    // Bank that holds a context's result
    function int result_bank(input int ctx);
      return opposite_lane(phase2_adder(ctx & 1));
    endfunction

    // -------------------------------------------------------------------------
    // Ingest and commands
    // -------------------------------------------------------------------------

    function void write_beat(input int ctx, input int beat, input logic [255:0] data);
      int low_word;
      low_word = ((beat >> 4) << 5) | (beat & 15);
      staging[ctx][low_word]      = data[127:0];
      staging[ctx][low_word + 16] = data[255:128];
    endfunction

    // START: sixteen originations of the phase-1 adder
    function void start_context(input int ctx, input longint cycle);
      int    lane;
      int    origin;
      flit_t flit;
      lane   = phase1_adder(ctx & 1);
      origin = int'(lanes[lane].origin);
      started[ctx] = 1'b1;
      for (int i = 0; i < SLICE_WORDS; i++) begin
        flit = make_flit(ctx, origin * SLICE_WORDS + i, staging[ctx][origin * SLICE_WORDS + i]);
        add_origination(lane, flit, cycle);
        staging_reads[ctx]++;
      end

      // Turns count from STAGED on, so all sixteen may be in before START
      if (turns[ctx] == TURN_WRITES) begin
        release_context(ctx, cycle);
      end
    endfunction

    function void add_origination(input int lane, input flit_t flit, input longint cycle);
      expected_flit entry;
      int           port;
      int           key;
      port  = opposite_lane(lane);
      key   = origination_key(port, flit_class(port, flit_context(flit)), flit[143:128]);
      entry = new(flit, 1'b1, lane, 1'b1, 1'b1, cycle);
      if (originations.exists(key)) begin
        $display("ERROR model: origination %h expected twice on port %0d", flit[143:128], port);
      end
      originations[key] = entry;
    endfunction

    function int origination_key(input int port, input int flit_class_index, input logic [15:0] tag);
      return (port << 17) | (flit_class_index << 16) | int'(tag);
    endfunction

    // -------------------------------------------------------------------------
    // Receive lane decision
    // -------------------------------------------------------------------------

    function action_t receive(input int lane, input flit_t flit, input longint cycle);
      flit_t        forwarded;
      int           ctx;
      int           word;
      int           flit_class_index;
      int           port;
      word_t        sum;
      expected_flit entry;
      pending_flit  item;

      ctx          = flit_context(flit);
      word             = flit_word(flit);
      flit_class_index = flit_class(lane, ctx);
      port             = opposite_lane(lane);
      last_entry       = null;

      // Context not staged, or a phase-2 index out of range
      if (ctx >= TRACKER_CONTEXTS || !staged[ctx] || (flit_class_index == 1 && (word >> 5) != 0)) begin
        drops[lane]++;
        return ACTION_DROP;
      end

      // Passed class
      if (!lane_adds(lane, flit_class_index)) begin
        passes[ctx]++;
        entry = new(flit, 1'b1, lane, 1'b0, 1'b0, cycle);
        forwards[2 * port + flit_class_index].push_back(entry);
        last_entry = entry;
        return ACTION_PASS;
      end

      // Phase-1 add
      if (flit_class_index == 0) begin
        staging_reads[ctx]++;
        sum = add_word(flit[127:0], staging[ctx][word], 4'hF);
        if ((word >> 4) == int'(lanes[lane].position)) begin
          bank[lanes[lane].turn_target][{1'b0, 3'(ctx >> 1), 4'(word)}] = sum;
          turns[ctx]++;
          if (turns[ctx] == TURN_WRITES && started[ctx]) begin
            release_context(ctx, cycle);
          end
          return ACTION_TURN;
        end
        // A constructor argument built by a function call arrives as zero in the simulator, so a variable is passed
        forwarded = make_flit(ctx, word, sum);
        entry     = new(forwarded, 1'b1, lane, 1'b0, 1'b1, cycle);
        forwards[2 * port + 0].push_back(entry);
        last_entry = entry;
        return ACTION_ADD;
      end

      // Phase-2 add, held until release
      operand_reads[ctx]++;
      entry = null;
      if ((word & 31) != int'(lanes[lane].position)) begin
        entry = new(flit, 1'b0, lane, 1'b0, 1'b1, cycle);
        forwards[2 * port + 1].push_back(entry);
      end
      last_entry = entry;
      item       = new();
      item.lane  = lane;
      item.flit  = flit;
      item.entry = entry;
      if (released[ctx]) begin
        resolve(item);
      end else begin
        waiting[ctx].push_back(item);
      end
      return (entry == null) ? ACTION_RESULT : ACTION_WAIT;
    endfunction

    // Sixteen turned sums written and the context started: phase-2 origination and waiting flits
    function void release_context(input int ctx, input longint cycle);
      pending_flit item;
      int    lane;
      int    origin;
      flit_t flit;
      released[ctx] = 1'b1;
      lane   = phase2_adder(ctx & 1);
      origin = int'(lanes[lane].origin);
      flit   = make_flit(ctx, origin, bank[lane][{1'b0, 3'(ctx >> 1), 4'(origin >> 1)}]);
      add_origination(lane, flit, cycle);
      operand_reads[ctx]++;
      while (waiting[ctx].size() != 0) begin
        item = waiting[ctx][0];
        waiting[ctx].delete(0);
        resolve(item);
      end
    endfunction

    function void resolve(input pending_flit item);
      int    ctx;
      int    subslice;
      word_t operand;
      word_t sum;
      ctx  = flit_context(item.flit);
      subslice = flit_word(item.flit) & 31;
      operand  = bank[item.lane][{1'b0, 3'(ctx >> 1), 4'(subslice >> 1)}];
      sum      = add_word(item.flit[127:0], operand, ((subslice & 1) != 0) ? 4'b1100 : 4'b0011);
      if (item.entry == null) begin
        bank[opposite_lane(item.lane)][{1'b1, 7'(ctx)}] = sum;
        result[ctx] = sum;
        result_writes[ctx]++;
      end else begin
        item.entry.flit     = make_flit(ctx, flit_word(item.flit), sum);
        item.entry.resolved = 1'b1;
      end
    endfunction

    // Every event that COMPLETE needs has been sent
    function logic complete(input int ctx);
      return released[ctx]
          && staging_reads[ctx] == STAGING_READS
          && operand_reads[ctx] == OPERAND_READS
          && result_writes[ctx] == 1
          && passes[ctx] == pass_total(ctx & 1);
    endfunction

    // -------------------------------------------------------------------------
    // Link drop and configuration load
    // -------------------------------------------------------------------------

    // Every context from STAGED to RELEASED gets the failed flag
    function void link_down();
      for (int ctx = 0; ctx < TRACKER_CONTEXTS; ctx++) begin
        if (staged[ctx] && !complete(ctx)) begin
          failed[ctx] = 1'b1;
        end
      end
    endfunction

    // The copy may load once no context is known to be STAGED or later. A context whose events have all been
    // sent may already be COMPLETE and freed by its read-back, so it no longer counts.
    function logic idle();
      for (int ctx = 0; ctx < TRACKER_CONTEXTS; ctx++) begin
        if (staged[ctx] && !complete(ctx)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Transmit check
    // -------------------------------------------------------------------------

    // Returns the matched entry, or null with a message
    function expected_flit match_transmit(input int port, input flit_t flit, output string message);
      int           ctx;
      int           flit_class_index;
      int           key;
      int           index;
      expected_flit entry;

      message          = "";
      ctx          = flit_context(flit);
      flit_class_index = flit_class(port, ctx);
      index            = 2 * port + flit_class_index;
      key              = origination_key(port, flit_class_index, flit[143:128]);

      // Origination, matched by tag
      if (originations.exists(key)) begin
        entry = originations[key];
        if (entry.flit !== flit) begin
          message = $sformatf("origination %h data %h, expected %h", flit[143:128], flit[127:0], entry.flit[127:0]);
          return null;
        end
        originations.delete(key);
        return entry;
      end

      // A lost context may lose any flit
      if (ctx < TRACKER_CONTEXTS && lossy[ctx]) begin
        for (int i = 0; i < forwards[index].size(); i++) begin
          if (forwards[index][i].flit === flit) begin
            entry = forwards[index][i];
            forwards[index].delete(i);
            return entry;
          end
        end
        message = $sformatf("flit %h %h of failed context %0d matches nothing expected", flit[143:128],
                            flit[127:0], ctx);
        return null;
      end

      // Forwarded flits keep their order
      while (forwards[index].size() != 0 && lossy[forwards[index][0].ctx]) begin
        void'(forwards[index].pop_front());
      end
      if (forwards[index].size() == 0) begin
        message = $sformatf("unexpected flit %h %h (class %0d)", flit[143:128], flit[127:0], flit_class_index);
        return null;
      end
      entry = forwards[index][0];
      if (!entry.resolved) begin
        message = $sformatf("flit %h arrived while the next expected flit %h (context %0d) waits for its release",
                            flit[143:128], entry.flit[143:128], entry.ctx);
        return null;
      end
      if (entry.flit !== flit) begin
        message = $sformatf("flit %h %h, expected %h %h (class %0d, from lane %0d)", flit[143:128], flit[127:0],
                            entry.flit[143:128], entry.flit[127:0], flit_class_index, entry.lane);
        return null;
      end
      void'(forwards[index].pop_front());
      return entry;
    endfunction

    function int outstanding(input logic include_lossy);
      int           count;
      expected_flit entry;
      count = 0;
      for (int index = 0; index < 2 * LANES; index++) begin
        foreach (forwards[index][i]) begin
          entry = forwards[index][i];
          if (include_lossy || !lossy[entry.ctx]) begin
            count++;
          end
        end
      end
      foreach (originations[key]) begin
        entry = originations[key];
        if (include_lossy || !lossy[entry.ctx]) begin
          count++;
        end
      end
      return count;
    endfunction

    // Expectations of lost contexts are dropped once the tile is quiet
    function void purge_lossy();
      int           keys [$];
      expected_flit entry;
      for (int index = 0; index < 2 * LANES; index++) begin
        for (int i = forwards[index].size() - 1; i >= 0; i--) begin
          entry = forwards[index][i];
          if (lossy[entry.ctx]) begin
            forwards[index].delete(i);
          end
        end
      end
      foreach (originations[key]) begin
        entry = originations[key];
        if (lossy[entry.ctx]) begin
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        originations.delete(keys[i]);
      end
    endfunction

  endclass

  // ===========================================================================
  // Configuration ring registers
  // ===========================================================================

  localparam int RING_WRITE    = 1;
  localparam int RING_READ     = 2;
  localparam int RING_RESPONSE = 3;

  localparam int REGISTER_COMMIT = 8;

  function automatic logic [31:0] ring_message(input int op, input int hops, input int address, input int value);
    return {2'(op), 10'(hops), 4'(address), 16'(value)};
  endfunction

  function automatic logic [15:0] register_mask(input int address);
    if (address < 4) begin
      return 16'h3FFF;
    end
    if (address < 8) begin
      return 16'h03FF;
    end
    return 16'h0000;
  endfunction

  class ring_model;
    logic [15:0] registers [RING_LOADED];
    logic        pending;
    // The core can load the copy at any moment once every context is FREE or OPEN
    logic        pending_known;

    function new();
      reset();
    endfunction

    function void reset();
      for (int address = 0; address < RING_LOADED; address++) begin
        registers[address] = '0;
      end
      pending       = 1'b0;
      pending_known = 1'b1;
    endfunction

    // Message leaving the tile one ring cycle after it entered
    function logic [31:0] step(input logic [31:0] message, output logic defined);
      int          op;
      int          hops;
      int          address;
      logic [15:0] value;
      op       = int'(message[31:30]);
      hops     = int'(message[29:20]);
      address = int'(message[19:16]);
      value    = message[15:0];
      defined  = 1'b1;
      if (op == RING_WRITE || op == RING_READ) begin
        if (hops != 0) begin
          return ring_message(op, hops - 1, address, int'(value));
        end
        if (op == RING_WRITE) begin
          if (address < RING_LOADED) begin
            if (!pending_known) begin
              defined = 1'b0;
            end else if (!pending) begin
              registers[address] = value & register_mask(address);
            end
            return ring_message(RING_RESPONSE, 0, address, int'(registers[address]));
          end
          if (address == REGISTER_COMMIT) begin
            pending       = 1'b1;
            pending_known = 1'b1;
            return ring_message(RING_RESPONSE, 0, address, 1);
          end
          return ring_message(RING_RESPONSE, 0, address, 0);
        end
        if (address < RING_LOADED) begin
          return ring_message(RING_RESPONSE, 0, address, int'(registers[address]));
        end
        if (address == REGISTER_COMMIT) begin
          defined = pending_known;
          return ring_message(RING_RESPONSE, 0, address, int'(pending));
        end
        return ring_message(RING_RESPONSE, 0, address, 0);
      end
      return message;
    endfunction
  endclass

endpackage
