-- =============================================================================
-- link.m
-- One link direction: credits, link-up and core reset
-- =============================================================================

const
  CREDITS_1:    4;
  CREDITS_2:    2;
  BUFFER_1:     4;
  BUFFER_2:     2;
  HOLD_CYCLES:  8;
  ORDER_RANGE:  4;

type
  phase_t:   1..2;
  choice_t:  0..2;
  count_t:   0..4;
  hold_t:    0..HOLD_CYCLES-1;
  order_t:   0..ORDER_RANGE-1;
  slot_t:    0..3;

  -- order and stale are checker state and carry no hardware
  flit_t: record
    valid:  boolean;
    phase:  phase_t;
    order:  order_t;
    stale:  boolean;
  end;

  entry_t: record
    order:  order_t;
    stale:  boolean;
  end;

  buffer_t: record
    count:  count_t;
    entry:  array [slot_t] of entry_t;
  end;

  pulse_t: record
    valid:  boolean;
    stale:  boolean;
  end;

  up_t: record
    hold:   hold_t;
    up:     boolean;
    up_in:  boolean;
  end;

var
  -- transmitting tile
  tx_up:       up_t;
  tx_live_q:   boolean;
  tx_credit:   array [phase_t] of count_t;
  tx_flit:     flit_t;
  tx_order:    array [phase_t] of order_t;

  -- receiving tile
  rx_up:       up_t;
  rx_flit:     flit_t;
  rx_buffer:   array [phase_t] of buffer_t;
  rx_credit:   array [phase_t] of pulse_t;
  rx_order:    array [phase_t] of order_t;

  -- checker state
  session_q:   boolean;
  stalled_1:   boolean;
  delivered:   boolean;
  quiet:       boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function credits(phase: phase_t): count_t;
begin
  if phase = 1 then return CREDITS_1; else return CREDITS_2; end;
end;

function capacity(phase: phase_t): count_t;
begin
  if phase = 1 then return BUFFER_1; else return BUFFER_2; end;
end;

function live(u: up_t): boolean;
begin
  return u.up & u.up_in;
end;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_buffer(var b: buffer_t);
begin
  undefine b;
  b.count := 0;
end;

procedure clear_pulse(var p: pulse_t);
begin
  undefine p;
  p.valid := false;
end;

procedure reset_up(var u: up_t);
begin
  u.hold := 0;
  u.up := false;
  u.up_in := false;
end;

-- up_out stays low for HOLD_CYCLES cycles after the reset is released
procedure step_up(var u: up_t; peer_up: boolean);
begin
  u.up := u.hold = HOLD_CYCLES - 1;
  if u.hold < HOLD_CYCLES - 1 then
    u.hold := u.hold + 1;
  end;
  u.up_in := peer_up;
end;

function in_flight(phase: phase_t): count_t;
var n: count_t;
begin
  n := 0;
  if tx_flit.valid then
    if tx_flit.phase = phase & !tx_flit.stale then n := n + 1; end;
  end;
  if rx_flit.valid then
    if rx_flit.phase = phase & !rx_flit.stale then n := n + 1; end;
  end;
  for i: slot_t do
    if i < rx_buffer[phase].count then
      if !rx_buffer[phase].entry[i].stale then n := n + 1; end;
    end;
  end;
  if rx_credit[phase].valid then
    if !rx_credit[phase].stale then n := n + 1; end;
  end;
  return n;
end;

function head_ready(phase: phase_t): boolean;
begin
  if rx_buffer[phase].count > 0 then return true; end;
  if rx_flit.valid then return rx_flit.phase = phase; end;
  return false;
end;

function idle(): boolean;
begin
  return !tx_flit.valid & !rx_flit.valid
       & (forall p: phase_t do
            rx_buffer[p].count = 0 & !rx_credit[p].valid
          end);
end;

-- A new session starts when both up_out are high again. Whatever is still in
-- flight then belongs to an earlier session and must never be accepted.
procedure mark_stale();
begin
  if tx_flit.valid then
    tx_flit.stale := true;
    undefine tx_flit.order;
  end;
  if rx_flit.valid then
    rx_flit.stale := true;
    undefine rx_flit.order;
  end;
  for p: phase_t do
    for i: slot_t do
      if i < rx_buffer[p].count then
        rx_buffer[p].entry[i].stale := true;
        undefine rx_buffer[p].entry[i].order;
      end;
    end;
    if rx_credit[p].valid then
      rx_credit[p].stale := true;
    end;
  end;
end;

procedure pop(phase: phase_t);
begin
  for i: slot_t do
    if i + 1 < rx_buffer[phase].count then
      rx_buffer[phase].entry[i] := rx_buffer[phase].entry[i + 1];
    end;
  end;
  rx_buffer[phase].count := rx_buffer[phase].count - 1;
  undefine rx_buffer[phase].entry[rx_buffer[phase].count];
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  reset_up(tx_up);
  tx_live_q := false;
  clear_flit(tx_flit);
  for p: phase_t do
    tx_credit[p] := 0;
    tx_order[p] := 0;
    clear_buffer(rx_buffer[p]);
    clear_pulse(rx_credit[p]);
    rx_order[p] := 0;
  end;
  reset_up(rx_up);
  clear_flit(rx_flit);
  session_q := false;
  stalled_1 := false;
  delivered := false;
  quiet := false;
end;

-- =============================================================================
-- Clock cycle
-- =============================================================================

-- Inputs per cycle: a core reset of either tile, the class the transmitter
-- launches (0 for none) and the class the receiving lane takes (0 for none).
ruleset tx_reset: boolean; rx_reset: boolean; launch: choice_t; issue: choice_t do
rule "cycle"
  !(quiet & (tx_reset | rx_reset))
  & (launch = 0 | (!tx_reset & live(tx_up) & tx_credit[launch] > 0))
  & (issue = 0 | (!rx_reset & live(rx_up) & head_ready(issue)))
==>
var
  tx_live:    boolean;
  rx_live:    boolean;
  arriving:   flit_t;
  returned:   array [phase_t] of pulse_t;
  tx_up_now:  boolean;
  rx_up_now:  boolean;
  taken:      boolean;
  next:       0..5;
begin
  -- session bookkeeping
  if tx_up.up & rx_up.up & !session_q then
    mark_stale();
    stalled_1 := false;
    delivered := false;
  end;
  session_q := tx_up.up & rx_up.up;

  -- wires between the tiles
  tx_live := live(tx_up);
  rx_live := live(rx_up);
  arriving := tx_flit;
  returned := rx_credit;
  tx_up_now := tx_up.up;
  rx_up_now := rx_up.up;

  -- receiver
  if rx_reset then
    reset_up(rx_up);
    clear_flit(rx_flit);
    for p: phase_t do
      clear_buffer(rx_buffer[p]);
      clear_pulse(rx_credit[p]);
      rx_order[p] := 0;
    end;
  else
    if !rx_live then
      for p: phase_t do
        clear_buffer(rx_buffer[p]);
        clear_pulse(rx_credit[p]);
        rx_order[p] := 0;
      end;
    else
      -- accept the input register
      if rx_flit.valid then
        assert !rx_flit.stale "stale flit accepted after link-up";
        assert rx_flit.order = rx_order[rx_flit.phase] "flit lost, duplicated or out of order";
        rx_order[rx_flit.phase] := (rx_order[rx_flit.phase] + 1) % ORDER_RANGE;
      end;

      -- lane takes the head of one class, from the buffer or by bypass
      taken := false;
      for p: phase_t do
        if p = 1 & issue != 1 & head_ready(1) then
          stalled_1 := true;
        end;
        if issue = p then
          delivered := true;
          if rx_buffer[p].count > 0 then
            pop(p);
          else
            taken := true;
          end;
        end;
      end;

      -- write the input register into its buffer
      if rx_flit.valid & !taken then
        alias b: rx_buffer[rx_flit.phase] do
          assert b.count < capacity(rx_flit.phase) "receive buffer overflow";
          b.entry[b.count].order := rx_flit.order;
          b.entry[b.count].stale := false;
          b.count := b.count + 1;
        end;
      end;

      -- rx_credit is registered
      for p: phase_t do
        if issue = p then
          rx_credit[p].valid := true;
          rx_credit[p].stale := false;
        else
          clear_pulse(rx_credit[p]);
        end;
      end;
    end;

    if arriving.valid then
      rx_flit := arriving;
    else
      clear_flit(rx_flit);
    end;
    step_up(rx_up, tx_up_now);
  end;

  -- transmitter
  if tx_reset then
    reset_up(tx_up);
    tx_live_q := false;
    clear_flit(tx_flit);
    for p: phase_t do
      tx_credit[p] := 0;
      tx_order[p] := 0;
    end;
  else
    for p: phase_t do
      if returned[p].valid & tx_up.up then
        assert tx_up.up_in "credit returned while the peer is down";
        assert tx_live_q "credit returned before the counters were loaded";
        assert !returned[p].stale "stale credit accepted after link-up";
      end;

      if !tx_live then
        tx_credit[p] := 0;
        tx_order[p] := 0;
      elsif !tx_live_q then
        tx_credit[p] := credits(p);
      else
        next := tx_credit[p];
        if returned[p].valid then
          next := next + 1;
        end;
        if launch = p then
          next := next - 1;
        end;
        assert next <= credits(p) "credit counter above its limit";
        tx_credit[p] := next;
      end;
    end;

    if launch != 0 then
      tx_flit.valid := true;
      tx_flit.phase := launch;
      tx_flit.order := tx_order[launch];
      tx_flit.stale := false;
      tx_order[launch] := (tx_order[launch] + 1) % ORDER_RANGE;
    else
      clear_flit(tx_flit);
    end;

    tx_live_q := tx_live;
    step_up(tx_up, rx_up_now);
  end;
end;
end;

rule "resets end"
  !quiet
==>
begin
  quiet := true;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "credits never exceed the receive buffer"
  forall p: phase_t do
    tx_credit[p] + in_flight(p) <= capacity(p)
  end;

invariant "credits are conserved while the link is up"
  (live(tx_up) & tx_live_q & live(rx_up))
  -> forall p: phase_t do tx_credit[p] + in_flight(p) = credits(p) end;

invariant "both sides restart empty"
  (live(tx_up) & !tx_live_q)
  -> forall p: phase_t do tx_credit[p] = 0 & in_flight(p) = 0 end;

invariant "no stale flit is held while the receiver is live"
  live(rx_up)
  -> forall p: phase_t do
       forall i: slot_t do
         i < rx_buffer[p].count -> !rx_buffer[p].entry[i].stale
       end
     end;

invariant "four credits carry one phase-1 flit per cycle"
  (live(tx_up) & tx_live_q & live(rx_up) & !stalled_1) -> tx_credit[1] > 0;

liveness "link carries traffic and drains once resets stop"
  quiet & live(tx_up) & tx_live_q & live(rx_up) & delivered & idle()
  & forall p: phase_t do tx_credit[p] = credits(p) end;

cover "receiver reset with flits buffered"
  !rx_up.up & tx_up.up & tx_credit[1] > 0 & tx_credit[1] < CREDITS_1;
