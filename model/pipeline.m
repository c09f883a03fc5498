-- =============================================================================
-- pipeline.m
-- Lane pipeline, transmit queues and phase release
-- =============================================================================

-- One tile with both lines looped back at its own ports. On each line a chain
-- is originated at the adding lane, passed by the opposite lane and added again
-- at the adding lane, LINE_TILES adds in all, so the tile stands for a line of
-- LINE_TILES tiles in mirror image. Phase-2 originations stand for the
-- neighbour's and wait for the neighbour's release, which is an input.

const
  -- lane, cycles after issue
  PIPE_STAGES:         10;
  READ_STAGE:          2;
  RETURN_STAGES:       3;

  -- storage
  QUEUE_1:             15;
  QUEUE_2:             2;
  WRITE_QUEUE:         2;
  CREDITS_1:           4;
  CREDITS_2:           2;
  BUFFER_1:            4;
  BUFFER_2:            2;
  ORIGINATION_PLACES:  2;

  -- traffic
  LINE_TILES:          2;
  WORD_RANGE:          2;
  ROW_WORDS_1:         2;
  ROW_WORDS_2:         2;
  COLUMN_WORDS_1:      2;
  COLUMN_WORDS_2:      2;

  -- a lane must not stall on phase-1 queue places while that queue is empty
  RATE_CHECK:          false;

type
  port_t:      enum { west, east, north, south };
  context_t:   0..1;
  phase_t:     1..2;
  choice_t:    enum { idle, forward_1, forward_2, originate };
  tile_t:      0..LINE_TILES-1;
  visit_t:     0..LINE_TILES;
  arrival_t:   1..LINE_TILES-1;
  word_t:      0..WORD_RANGE-1;
  words_t:     0..WORD_RANGE;
  long_t:      0..QUEUE_1;
  short_t:     0..4;
  stage_t:     1..PIPE_STAGES;
  return_t:    1..RETURN_STAGES;
  freed_t:     0..2;

  -- visits and sum are decoded from the tag in hardware and kept here
  flit_t: record
    context:  context_t;
    word:     word_t;
    visits:   visit_t;
    sum:      array [tile_t] of boolean;
  end;

  hold_t: record
    valid:    boolean;
    flit:     flit_t;
  end;

  lane_stage_t: record
    valid:    boolean;
    flit:     flit_t;
    to_bank:  boolean;
    reads:    boolean;
    own:      boolean;
  end;

  long_fifo_t: record
    count:    long_t;
    entry:    array [0..QUEUE_1-1] of flit_t;
  end;

  short_fifo_t: record
    count:    short_t;
    entry:    array [0..3] of flit_t;
  end;

var
  -- links, each looped back into its own port
  tx_flit:       array [port_t] of hold_t;
  tx_credit:     array [port_t] of array [phase_t] of short_t;
  tx_last:       array [port_t] of phase_t;
  tx_queue_1:    array [port_t] of long_fifo_t;
  tx_queue_2:    array [port_t] of short_fifo_t;
  rx_flit:       array [port_t] of hold_t;
  rx_buffer:     array [port_t] of array [phase_t] of short_fifo_t;
  rx_credit:     array [port_t] of array [phase_t] of boolean;

  -- lanes, named by the port they receive from
  pipe:          array [port_t] of array [stage_t] of lane_stage_t;
  places:        array [port_t] of array [phase_t] of long_t;
  place_return:  array [port_t] of array [return_t] of freed_t;
  write_places:  array [port_t] of short_t;
  write_return:  array [port_t] of array [return_t] of boolean;
  originated:    array [port_t] of words_t;

  -- partial banks
  write_queue:   array [port_t] of short_fifo_t;
  written:       array [port_t] of array [word_t] of boolean;

  -- tracker
  started:       array [context_t] of boolean;
  sums:          array [context_t] of words_t;
  released:      array [context_t] of boolean;
  results:       array [context_t] of words_t;
  neighbour:     array [context_t] of boolean;

  -- checker state
  next_word:     array [port_t] of array [phase_t] of array [arrival_t] of words_t;

-- =============================================================================
-- Roles
-- =============================================================================

function row(p: port_t): boolean;
begin
  return p = west | p = east;
end;

function opposite(p: port_t): port_t;
begin
  if p = west then return east;
  elsif p = east then return west;
  elsif p = north then return south;
  else return north;
  end;
end;

-- context bit 0 is the set type, 0 row-first and 1 column-first
function phase_of(c: context_t; p: port_t): phase_t;
begin
  if (c = 0) = row(p) then return 1; else return 2; end;
end;

function adds(p: port_t): phase_t;
begin
  if p = west | p = south then return 1; else return 2; end;
end;

function origin_context(p: port_t): context_t;
begin
  if (adds(p) = 1) = row(p) then return 0; else return 1; end;
end;

-- phase-1 sums turn into the bank of the lane that adds phase 2,
-- phase-2 sums go to the opposite partition's bank
function bank_of(p: port_t): port_t;
begin
  if p = west then return north;
  elsif p = south then return east;
  else return opposite(p);
  end;
end;

function source_of(b: port_t): port_t;
begin
  if b = north then return west;
  elsif b = east then return south;
  else return opposite(b);
  end;
end;

function words(c: context_t; phase: phase_t): words_t;
begin
  if c = 0 then
    if phase = 1 then return ROW_WORDS_1; else return ROW_WORDS_2; end;
  else
    if phase = 1 then return COLUMN_WORDS_1; else return COLUMN_WORDS_2; end;
  end;
end;

function queue_size(phase: phase_t): long_t;
begin
  if phase = 1 then return QUEUE_1; else return QUEUE_2; end;
end;

function credits(phase: phase_t): short_t;
begin
  if phase = 1 then return CREDITS_1; else return CREDITS_2; end;
end;

function buffer_size(phase: phase_t): short_t;
begin
  if phase = 1 then return BUFFER_1; else return BUFFER_2; end;
end;

function finished(c: context_t): boolean;
begin
  return (started[c] | words(c, 1) + words(c, 2) = 0)
       & sums[c] = words(c, 1) & results[c] = words(c, 2);
end;

-- =============================================================================
-- Storage
-- =============================================================================

procedure clear_hold(var h: hold_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_stage(var s: lane_stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_long(var q: long_fifo_t);
begin
  undefine q;
  q.count := 0;
end;

procedure clear_short(var q: short_fifo_t);
begin
  undefine q;
  q.count := 0;
end;

procedure push_long(var q: long_fifo_t; f: flit_t);
begin
  assert q.count < QUEUE_1 "transmit queue overflow";
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop_long(var q: long_fifo_t);
begin
  for i: 0..QUEUE_1-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_short(var q: short_fifo_t; f: flit_t; size: short_t);
begin
  assert q.count < size "queue or buffer overflow";
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop_short(var q: short_fifo_t);
begin
  for i: 0..2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- =============================================================================
-- Issue rules
-- =============================================================================

function head_ready(l: port_t; phase: phase_t): boolean;
begin
  if rx_buffer[l][phase].count > 0 then return true; end;
  if rx_flit[l].valid then return phase_of(rx_flit[l].flit.context, l) = phase; end;
  return false;
end;

function head(l: port_t; phase: phase_t): flit_t;
begin
  if rx_buffer[l][phase].count > 0 then
    return rx_buffer[l][phase].entry[0];
  end;
  return rx_flit[l].flit;
end;

function ends_here(l: port_t; phase: phase_t; f: flit_t): boolean;
begin
  return adds(l) = phase & f.visits + 1 = LINE_TILES;
end;

-- phase-2 flits wait for release only at the lane that adds them
function waiting(l: port_t; phase: phase_t; f: flit_t): boolean;
begin
  return adds(l) = phase & phase = 2 & !released[f.context];
end;

function forward_ready(l: port_t; phase: phase_t): boolean;
var f: flit_t;
begin
  if !head_ready(l, phase) then return false; end;
  f := head(l, phase);
  if waiting(l, phase, f) then return false; end;
  if ends_here(l, phase, f) then return write_places[l] > 0; end;
  return places[l][phase] > 0;
end;

-- bubble rule: an origination leaves one place of its class free
function originate_ready(l: port_t): boolean;
var c: context_t;
begin
  c := origin_context(l);
  if originated[l] >= words(c, adds(l)) then return false; end;
  if adds(l) = 1 & !started[c] then return false; end;
  if adds(l) = 2 & !neighbour[c] then return false; end;
  return places[l][adds(l)] >= ORIGINATION_PLACES;
end;

function ready(l: port_t; choice: choice_t): boolean;
begin
  if choice = forward_1 then return forward_ready(l, 1);
  elsif choice = forward_2 then return forward_ready(l, 2);
  elsif choice = originate then return originate_ready(l);
  else
    return !forward_ready(l, 1) & !forward_ready(l, 2) & !originate_ready(l);
  end;
end;

-- a phase-1 flit held back only by queue places while the queue is empty
function rate_stall(l: port_t): boolean;
var c: context_t; f: flit_t;
begin
  if tx_queue_1[opposite(l)].count > 0 then return false; end;
  if head_ready(l, 1) then
    f := head(l, 1);
    if !ends_here(l, 1, f) & places[l][1] = 0 then return true; end;
  end;
  if adds(l) = 1 then
    c := origin_context(l);
    if started[c] & originated[l] < words(c, 1) & places[l][1] < ORIGINATION_PLACES then
      return true;
    end;
  end;
  return false;
end;

-- =============================================================================
-- Accounting
-- =============================================================================

function pipe_places(l: port_t; phase: phase_t): long_t;
var n: long_t;
begin
  n := 0;
  for i: stage_t do
    if pipe[l][i].valid then
      if !pipe[l][i].to_bank & phase_of(pipe[l][i].flit.context, l) = phase then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pipe_writes(l: port_t): short_t;
var n: short_t;
begin
  n := 0;
  for i: stage_t do
    if pipe[l][i].valid then
      if pipe[l][i].to_bank then n := n + 1; end;
    end;
  end;
  return n;
end;

function queue_count(t: port_t; phase: phase_t): long_t;
begin
  if phase = 1 then return tx_queue_1[t].count; else return tx_queue_2[t].count; end;
end;

function returning(l: port_t; phase: phase_t): long_t;
var n: long_t;
begin
  n := 0;
  for i: return_t do
    if place_return[l][i] = phase then n := n + 1; end;
  end;
  return n;
end;

function write_returning(l: port_t): short_t;
var n: short_t;
begin
  n := 0;
  for i: return_t do
    if write_return[l][i] then n := n + 1; end;
  end;
  return n;
end;

function link_held(t: port_t; phase: phase_t): short_t;
var n: short_t;
begin
  n := rx_buffer[t][phase].count;
  if tx_flit[t].valid then
    if phase_of(tx_flit[t].flit.context, t) = phase then n := n + 1; end;
  end;
  if rx_flit[t].valid then
    if phase_of(rx_flit[t].flit.context, t) = phase then n := n + 1; end;
  end;
  if rx_credit[t][phase] then n := n + 1; end;
  return n;
end;

function drained(): boolean;
begin
  return forall p: port_t do
           !tx_flit[p].valid & !rx_flit[p].valid
           & tx_queue_1[p].count = 0 & tx_queue_2[p].count = 0
           & write_queue[p].count = 0
           & (forall i: stage_t do !pipe[p][i].valid end)
           & (forall i: return_t do place_return[p][i] = 0 & !write_return[p][i] end)
           & (forall c: phase_t do rx_buffer[p][c].count = 0 & !rx_credit[p][c] end)
         end;
end;

-- =============================================================================
-- Start
-- =============================================================================

procedure open_contexts();
begin
  for c: context_t do
    started[c] := false;
    sums[c] := 0;
    released[c] := false;
    results[c] := 0;
    neighbour[c] := false;
  end;
  for p: port_t do
    originated[p] := 0;
    for w: word_t do
      written[p][w] := false;
    end;
    for c: phase_t do
      for v: arrival_t do
        next_word[p][c][v] := 0;
      end;
    end;
  end;
end;

procedure reset_tile();
begin
  for p: port_t do
    clear_hold(tx_flit[p]);
    clear_hold(rx_flit[p]);
    clear_long(tx_queue_1[p]);
    clear_short(tx_queue_2[p]);
    clear_short(write_queue[p]);
    tx_last[p] := 2;
    for c: phase_t do
      tx_credit[p][c] := credits(c);
      clear_short(rx_buffer[p][c]);
      rx_credit[p][c] := false;
      places[p][c] := queue_size(c);
    end;
    for i: stage_t do
      clear_stage(pipe[p][i]);
    end;
    for i: return_t do
      place_return[p][i] := 0;
      write_return[p][i] := false;
    end;
    write_places[p] := WRITE_QUEUE;
  end;
  open_contexts();
end;

startstate "reset"
begin
  reset_tile();
end;

-- =============================================================================
-- Clock cycle
-- =============================================================================

ruleset west_issue: choice_t; east_issue: choice_t;
        north_issue: choice_t; south_issue: choice_t do
rule "cycle"
  ready(west, west_issue) & ready(east, east_issue)
  & ready(north, north_issue) & ready(south, south_issue)
==>
var
  choice:      array [port_t] of choice_t;
  link_in:     array [port_t] of hold_t;
  credit_in:   array [port_t] of array [phase_t] of boolean;
  stream:      array [port_t] of lane_stage_t;
  freed_in:    array [port_t] of freed_t;
  write_in:    array [port_t] of boolean;
  bank_busy:   array [port_t] of boolean;
  issued:      lane_stage_t;
  f:           flit_t;
  phase:       phase_t;
  taken:       boolean;
  arriving:    boolean;
  send:        freed_t;
  pick:        freed_t;
  s:           port_t;
begin
  choice[west] := west_issue;
  choice[east] := east_issue;
  choice[north] := north_issue;
  choice[south] := south_issue;

  -- register outputs seen this cycle
  for p: port_t do
    link_in[p] := tx_flit[p];
    credit_in[p] := rx_credit[p];
    stream[p] := pipe[p][PIPE_STAGES];
    freed_in[p] := place_return[p][RETURN_STAGES];
    write_in[p] := write_return[p][RETURN_STAGES];
    bank_busy[p] := pipe[p][READ_STAGE].valid;
    if bank_busy[p] then
      bank_busy[p] := pipe[p][READ_STAGE].reads;
      if pipe[p][READ_STAGE].own then
        assert written[p][pipe[p][READ_STAGE].flit.word] "phase-2 operand read before its phase-1 sum was written";
      end;
    end;
  end;

  -- lanes
  for l: port_t do
    if RATE_CHECK & choice[l] = idle then
      assert !rate_stall(l) "phase-1 transmit queue too shallow for one flit per cycle";
    end;

    clear_stage(issued);
    taken := false;
    for c: phase_t do
      rx_credit[l][c] := false;
    end;

    if choice[l] = forward_1 | choice[l] = forward_2 then
      if choice[l] = forward_1 then phase := 1; else phase := 2; end;
      f := head(l, phase);
      if rx_buffer[l][phase].count > 0 then
        pop_short(rx_buffer[l][phase]);
      else
        taken := true;
      end;
      rx_credit[l][phase] := true;

      assert f.word = next_word[l][phase][f.visits] "flits of a class out of order";
      next_word[l][phase][f.visits] := next_word[l][phase][f.visits] + 1;

      issued.valid := true;
      issued.to_bank := false;
      issued.reads := false;
      issued.own := false;
      if adds(l) = phase then
        assert !f.sum[f.visits] "operand added twice";
        f.sum[f.visits] := true;
        f.visits := f.visits + 1;
        issued.reads := phase = 2;
        issued.own := phase = 2;
      end;
      if f.visits = LINE_TILES then
        assert forall t: tile_t do f.sum[t] end "sum is missing an operand";
        issued.to_bank := true;
        write_places[l] := write_places[l] - 1;
      else
        places[l][phase] := places[l][phase] - 1;
      end;
      issued.flit := f;
    elsif choice[l] = originate then
      phase := adds(l);
      undefine f;
      f.context := origin_context(l);
      f.word := originated[l];
      f.visits := 1;
      for t: tile_t do
        f.sum[t] := t = 0;
      end;
      originated[l] := originated[l] + 1;
      places[l][phase] := places[l][phase] - 1;
      issued.valid := true;
      issued.flit := f;
      issued.to_bank := false;
      issued.reads := phase = 2;
      issued.own := false;
    end;

    -- input register into its buffer
    if rx_flit[l].valid & !taken then
      phase := phase_of(rx_flit[l].flit.context, l);
      push_short(rx_buffer[l][phase], rx_flit[l].flit, buffer_size(phase));
    end;
    if link_in[l].valid then
      rx_flit[l] := link_in[l];
    else
      clear_hold(rx_flit[l]);
    end;

    -- pipeline advances without stalls
    for i := PIPE_STAGES to 2 by -1 do
      pipe[l][i] := pipe[l][i - 1];
    end;
    pipe[l][1] := issued;

    -- queue places return through three registers
    if freed_in[l] != 0 then
      places[l][freed_in[l]] := places[l][freed_in[l]] + 1;
    end;
    if write_in[l] then
      write_places[l] := write_places[l] + 1;
    end;
  end;

  -- transmit side, fed by the opposite lane
  for t: port_t do
    s := opposite(t);
    arriving := false;
    if stream[s].valid then
      arriving := !stream[s].to_bank;
    end;

    pick := 0;
    for c: phase_t do
      if tx_credit[t][c] > 0 & c != tx_last[t] then
        if queue_count(t, c) > 0 then
          pick := c;
        elsif arriving then
          if phase_of(stream[s].flit.context, t) = c then pick := c; end;
        end;
      end;
    end;
    if pick = 0 then
      for c: phase_t do
        if tx_credit[t][c] > 0 & pick = 0 then
          if queue_count(t, c) > 0 then
            pick := c;
          elsif arriving then
            if phase_of(stream[s].flit.context, t) = c then pick := c; end;
          end;
        end;
      end;
    end;

    send := 0;
    if pick = 1 then
      send := 1;
      tx_flit[t].valid := true;
      if tx_queue_1[t].count > 0 then
        tx_flit[t].flit := tx_queue_1[t].entry[0];
        pop_long(tx_queue_1[t]);
      else
        tx_flit[t].flit := stream[s].flit;
        arriving := false;
      end;
    elsif pick = 2 then
      send := 2;
      tx_flit[t].valid := true;
      if tx_queue_2[t].count > 0 then
        tx_flit[t].flit := tx_queue_2[t].entry[0];
        pop_short(tx_queue_2[t]);
      else
        tx_flit[t].flit := stream[s].flit;
        arriving := false;
      end;
    else
      clear_hold(tx_flit[t]);
    end;
    if send != 0 then
      tx_last[t] := send;
      tx_credit[t][send] := tx_credit[t][send] - 1;
    end;

    if arriving then
      if phase_of(stream[s].flit.context, t) = 1 then
        push_long(tx_queue_1[t], stream[s].flit);
      else
        push_short(tx_queue_2[t], stream[s].flit, QUEUE_2);
      end;
    end;

    for c: phase_t do
      if credit_in[t][c] then
        assert tx_credit[t][c] < credits(c) "link credit above its limit";
        tx_credit[t][c] := tx_credit[t][c] + 1;
      end;
    end;

    for i := RETURN_STAGES to 2 by -1 do
      place_return[s][i] := place_return[s][i - 1];
    end;
    place_return[s][1] := send;
  end;

  -- partial banks: lane reads first, then the write queue
  for bank: port_t do
    s := source_of(bank);
    for i := RETURN_STAGES to 2 by -1 do
      write_return[s][i] := write_return[s][i - 1];
    end;
    write_return[s][1] := false;

    if !bank_busy[bank] & write_queue[bank].count > 0 then
      f := write_queue[bank].entry[0];
      pop_short(write_queue[bank]);
      write_return[s][1] := true;
      assert !written[bank][f.word] "partial-bank word written twice";
      written[bank][f.word] := true;
      if bank = north | bank = east then
        sums[f.context] := sums[f.context] + 1;
        if sums[f.context] = words(f.context, 1) then
          released[f.context] := true;
        end;
      else
        results[f.context] := results[f.context] + 1;
      end;
    end;

    if stream[s].valid then
      if stream[s].to_bank then
        push_short(write_queue[bank], stream[s].flit, WRITE_QUEUE);
      end;
    end;
  end;
end;
end;

-- =============================================================================
-- Inputs
-- =============================================================================

ruleset c: context_t do
  rule "start command"
    !started[c] & words(c, 1) > 0
  ==>
  begin
    started[c] := true;
  end;

  rule "neighbour released"
    started[c] & !neighbour[c] & words(c, 2) > 0
  ==>
  begin
    neighbour[c] := true;
  end;
end;

-- The drained tile differs from reset only in its round-robin pointers, which
-- are reset as well so that the next round repeats the states already seen.
rule "contexts read back and reopened"
  drained() & forall c: context_t do finished(c) end
==>
begin
  for t: port_t do
    for c: phase_t do
      assert tx_credit[t][c] = credits(c) & places[t][c] = queue_size(c) "tables not restored";
    end;
    assert write_places[t] = WRITE_QUEUE "tables not restored";
  end;
  reset_tile();
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "transmit-queue places are owned by exactly one flit"
  forall l: port_t do
    forall c: phase_t do
      places[l][c] + pipe_places(l, c) + queue_count(opposite(l), c) + returning(l, c)
        = queue_size(c)
    end
  end;

invariant "write-queue places are owned by exactly one flit"
  forall l: port_t do
    write_places[l] + pipe_writes(l) + write_queue[bank_of(l)].count + write_returning(l)
      = WRITE_QUEUE
  end;

invariant "link credits are conserved"
  forall t: port_t do
    forall c: phase_t do
      tx_credit[t][c] + link_held(t, c) = credits(c)
    end
  end;

invariant "release follows every phase-1 sum"
  forall c: context_t do
    released[c] -> sums[c] = words(c, 1)
  end;

-- DR-1 case, reached where both lines carry phase 2
cover "phase-2 flits wait for release on both lines while phase 1 runs"
  ROW_WORDS_2 = 0 | COLUMN_WORDS_2 = 0
  | head_ready(north, 2) & head_ready(east, 2)
  & !released[0] & !released[1]
  & sums[0] < ROW_WORDS_1 & sums[1] < COLUMN_WORDS_1;
