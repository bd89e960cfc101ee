const
  RESTART: false;            -- fragments more than W behind or ahead of the base, return to unset
  SOFT_RESET: true;          -- lane soft resets
  DRAIN: true;               -- carriers may stop, for the drain check
  FIX_STREAM_HEAD: true;     -- rule 1 uses the leading head, kept through a lane reset
  FIX_RESTART_AHEAD: true;   -- two far overruns in succession also return to unset
  FIX_HOLD_EPOCH: true;      -- holds released before a return to unset do not set the base
  FIX_FAILED_START: true;    -- a failed fragment before the start takes P and the highest again
  FIX_START_HELD: true;      -- no start while a lane holds the slot at P

type
  hold_t: 0..1;
  phase_t: enum { IDLE, ASKING, STORING, REFUSED };

  claim_t: record
    valid: boolean;
    stale: boolean;
    seq: seq_t;
  end;

  lane_state_t: record
    phase: phase_t;
    seq: seq_t;
    written: boolean;
    far: boolean;            -- refused fragment counts towards a return to unset
  end;

  head_t: record
    ahead: boolean;
    seq: seq_t;
  end;

var
  pointer_set: boolean;
  started: boolean;
  P: seq_t;
  highest: seq_t;
  present: array [slot_t] of boolean;
  tag: array [slot_t] of lap_t;  -- lap of the fragment whose data the bank row holds
  claim: array [lane_t] of claim_t;
  lane: array [lane_t] of lane_state_t;
  head: array [lane_t] of head_t;
  stored_once: array [lane_t] of boolean;  -- carrier had a fragment marked present
  undo_pending: boolean;
  overdue: array [lane_t] of boolean;
  history_valid: boolean;
  history_lead: seq_t;
  far_count: 0..1;
  hold: array [hold_t] of claim_t;
  released: boolean;      -- a record was released since the pointer was set
  quiet: boolean;

  -- P stands where a claim put it (placed), and that claim has failed (failed_pointer)
  placed: array [lane_t] of boolean;
  failed_pointer: boolean;

-- SLOT STATE
function base(): seq_t;
begin
  for h: hold_t do
    if hold[h].valid & !(FIX_HOLD_EPOCH & hold[h].stale) then
      return hold[h].seq;
    end;
  end;
  return P;
end;

function slot_claimed(s: slot_t): boolean;
begin
  return exists l: lane_t do claim[l].valid & slot_of(claim[l].seq) = s end;
end;

function slot_busy(s: seq_t; me: lane_t): boolean;
begin
  return present[slot_of(s)]
    | (exists l: lane_t do l != me & claim[l].valid & slot_of(claim[l].seq) = slot_of(s) end)
    | (exists h: hold_t do hold[h].valid & slot_of(hold[h].seq) = slot_of(s) end);
end;

function passed(c: lane_t; s: seq_t): boolean;
begin
  return head[c].ahead & ahead(head[c].seq, s);
end;

function some_passed(s: seq_t): boolean;
begin
  if FIX_STREAM_HEAD then
    return history_valid & ahead(history_lead, s);
  end;
  return exists c: lane_t do passed(c, s) end;
end;

function lost(s: seq_t): boolean;
begin
  return !slot_claimed(slot_of(s))
    & ((some_passed(s) & forall c: lane_t do passed(c, s) | overdue[c] end)
       | exists c: lane_t do passed(c, s) & diff(head[c].seq, s) >= FAR end);
end;

function start_allowed(): boolean;
begin
  return pointer_set & !started & !undo_pending & !(FIX_START_HELD & slot_claimed(slot_of(P)));
end;

-- POINTER MOVES
procedure pointer_moved();
begin
  for c: lane_t do
    placed[c] := false;
  end;
  failed_pointer := false;
end;

procedure advance();
begin
  pointer_moved();
  for c: lane_t do
    if head[c].ahead & head[c].seq = P then
      head[c].ahead := false;
      undefine head[c].seq;
    end;
    overdue[c] := false;
  end;
  P := next_seq(P);

  -- History entries are assumed not to wrap within the history depth
  if history_valid & !ahead(history_lead, P) then
    history_valid := false;
    undefine history_lead;
  end;
end;

procedure return_to_unset();
begin
  pointer_set := false;
  started := false;
  undefine P;
  undefine highest;
  for s: slot_t do
    if present[s] then
      undefine tag[s];
    end;
    present[s] := false;
  end;
  for c: lane_t do
    head[c].ahead := false;
    undefine head[c].seq;
    overdue[c] := false;
    stored_once[c] := false;
    if claim[c].valid then
      claim[c].stale := true;
    end;
  end;
  history_valid := false;
  undefine history_lead;
  far_count := 0;
  released := false;
  undo_pending := false;
  pointer_moved();
  for h: hold_t do
    if hold[h].valid then
      hold[h].stale := true;
    end;
  end;
end;

procedure start_releases();
begin
  started := true;
  undefine highest;
  for c: lane_t do
    stored_once[c] := false;
  end;
end;

procedure take(offset: seq_t; var found: boolean; var low: seq_t; var high: seq_t);
begin
  if !found | offset < low then
    low := offset;
  end;
  if !found | offset > high then
    high := offset;
  end;
  found := true;
end;

-- The walk's members are the stored fragments and the held claims that are not stale, all from
-- P to less than W ahead of it, so they are ordered by their offset from P.
procedure undo();
var found: boolean; low, high: seq_t;
begin
  found := false;
  low := 0;
  high := 0;
  for s: slot_t do
    if present[s] then
      take(diff(tag[s] * SLOTS + s, P), found, low, high);
    end;
  end;
  for c: lane_t do
    if claim[c].valid & !claim[c].stale then
      take(diff(claim[c].seq, P), found, low, high);
    end;
  end;
  assert high < SLOTS "walk member outside the window";

  pointer_moved();
  if found then
    highest := (P + high) % SEQS;
    P := (P + low) % SEQS;
  else
    pointer_set := false;
    undefine P;
    undefine highest;
  end;
  undo_pending := false;
end;

procedure drop_claim(l: lane_t);
begin
  claim[l].valid := false;
  claim[l].stale := false;
  undefine claim[l].seq;
  placed[l] := false;
end;

-- An accepted fragment that fails its CRC, or that a soft reset drops, makes an undo due before
-- the start.
procedure fail_claim(l: lane_t);
begin
  if lane[l].phase = STORING & !claim[l].stale then
    if placed[l] then
      failed_pointer := true;
    end;
    if FIX_FAILED_START & !started then
      undo_pending := true;
    end;
  end;
end;

procedure discard(l: lane_t);
begin
  if lane[l].phase = STORING then
    if lane[l].written then
      undefine tag[slot_of(lane[l].seq)];
    end;
    drop_claim(l);
  end;
end;

procedure lane_idle(l: lane_t);
begin
  lane[l].phase := IDLE;
  undefine lane[l].seq;
  lane[l].written := false;
  lane[l].far := false;
end;

-- STATE REDUCTION
procedure normalize();
var k: seq_t;
begin
  if pointer_set & P >= SLOTS then
    k := P - P % SLOTS;
    P := shifted(P, k);
    if !isundefined(highest) then
      highest := shifted(highest, k);
    end;
    for c: lane_t do
      if claim[c].valid then
        claim[c].seq := shifted(claim[c].seq, k);
      end;
      if !isundefined(lane[c].seq) then
        lane[c].seq := shifted(lane[c].seq, k);
      end;
      if head[c].ahead then
        head[c].seq := shifted(head[c].seq, k);
      end;
    end;
    if history_valid then
      history_lead := shifted(history_lead, k);
    end;
    for h: hold_t do
      if hold[h].valid then
        hold[h].seq := shifted(hold[h].seq, k);
      end;
    end;
    for s: slot_t do
      if !isundefined(tag[s]) then
        tag[s] := shifted_lap(tag[s], k);
      end;
    end;
  end;
end;

-- CARRIERS
-- Offsets from P, once set: late by more than W, late, each slot of the window, overrun, and
-- more than W ahead
ruleset l: lane_t; o: seq_t do
  rule "header"
    !quiet & lane[l].phase = IDLE
    & ((!pointer_set & o < SLOTS) | (pointer_set & (o <= 4 | (RESTART & (o = 10 | o = 5)) | o = 15)))
  ==>
  begin
    lane[l].phase := ASKING;
    if pointer_set then
      lane[l].seq := (P + o) % SEQS;
    else
      lane[l].seq := o;
    end;
  end;
endruleset;

-- CLAIM DECISION
ruleset l: lane_t do
  rule "decide"
    lane[l].phase = ASKING
  ==>
  var s: seq_t; result: result_t; lower: boolean; b: seq_t;
  begin
    s := lane[l].seq;
    lower := false;
    result := ACCEPTED;
    if !pointer_set then
      if slot_busy(s, l) then
        result := DUPLICATE;
      end;
    elsif !started then
      if ahead(P, s) then
        if diff(highest, s) < SLOTS then
          lower := true;
        else
          result := LATE;
        end;
      elsif diff(s, P) >= SLOTS then
        result := OVERRUN;
      end;
      if result = ACCEPTED & slot_busy(s, l) then
        result := DUPLICATE;
      end;
    else
      b := base();
      if ahead(P, s) then
        result := LATE;
      elsif diff(s, b) >= SLOTS then
        result := OVERRUN;
      elsif slot_busy(s, l) then
        result := DUPLICATE;
      end;
    end;

    assert !(failed_pointer & !undo_pending & (result = LATE | result = OVERRUN))
      "header refused against the number of a failed fragment";

    if result = ACCEPTED then
      if !pointer_set then
        pointer_set := true;
        P := s;
        highest := s;
        pointer_moved();
        placed[l] := true;
      else
        if lower then
          assert !released "records out of order";
          P := s;
          pointer_moved();
          placed[l] := true;
        end;
        if !started & ahead(s, highest) then
          highest := s;
        end;
      end;
      claim[l].valid := true;
      claim[l].stale := false;
      claim[l].seq := s;

      -- Bank writes follow the ack; no hold can appear on the slot before its done
      assert !exists h: hold_t do hold[h].valid & slot_of(hold[h].seq) = slot_of(s) end
        "slot reused while the egress reads it";
      assert !present[slot_of(s)] "write over a present slot";
      tag[slot_of(s)] := lap_of(s);
      lane[l].written := true;
      lane[l].phase := STORING;
    else
      lane[l].far := false;
      if pointer_set then
        b := base();
        -- An overrun counts only after the start and with every head behind P
        lane[l].far := (result = LATE & diff(b, s) > SLOTS & diff(b, s) < HALF)
           | (RESTART & FIX_RESTART_AHEAD & result = OVERRUN & started & diff(s, b) > SLOTS & diff(s, b) < HALF
              & forall c: lane_t do !head[c].ahead end);
      end;
      -- A refused fragment that is not far behind has no further effect
      if lane[l].far then
        lane[l].phase := REFUSED;
      else
        lane_idle(l);
      end;
    end;
    normalize();
  end;
endruleset;

-- LANE STORES THE FRAGMENT
ruleset l: lane_t do
  rule "done ok"
    lane[l].phase = STORING | lane[l].phase = REFUSED
  ==>
  var s: seq_t;
  begin
    s := lane[l].seq;
    if lane[l].phase = STORING then
      assert claim[l].valid "done without a claim";
      if !claim[l].stale then
        assert tag[slot_of(s)] = lap_of(s) "stored data is not the fragment's";
        assert !ahead(P, s) "presence set behind P";
        present[slot_of(s)] := true;
        head[l].ahead := true;
        head[l].seq := s;
        if !history_valid | ahead(s, history_lead) then
          history_valid := true;
          history_lead := s;
        end;
        far_count := 0;
        if !started then
          stored_once[l] := true;
        end;
      end;
      if claim[l].stale then
        undefine tag[slot_of(s)];
      end;
      drop_claim(l);
      lane_idle(l);
    else
      if lane[l].far then
        lane_idle(l);
        if far_count = 1 then
          return_to_unset();
        else
          far_count := 1;
        end;
      else
        lane_idle(l);
      end;
    end;
  end;

  rule "crc failure"
    lane[l].phase = STORING | lane[l].phase = REFUSED
  ==>
  begin
    fail_claim(l);
    discard(l);
    lane_idle(l);
  end;
endruleset;

ruleset l: lane_t do
  rule "lane soft reset"
    SOFT_RESET & !quiet & (lane[l].phase != IDLE | head[l].ahead)
  ==>
  begin
    fail_claim(l);
    discard(l);
    lane_idle(l);
    head[l].ahead := false;
    undefine head[l].seq;
    overdue[l] := false;
  end;
endruleset;

-- START AND TIMEOUTS
rule "every carrier has a fragment marked present"
  start_allowed() & forall c: lane_t do stored_once[c] end
==>
begin
  start_releases();
end;

rule "C samples after the pointer was set"
  start_allowed()
==>
begin
  start_releases();
end;

rule "undo after a failed fragment"
  undo_pending
==>
begin
  undo();
  normalize();
end;

ruleset c: lane_t do
  rule "timeout has expired for carrier c at slot P"
    started & !overdue[c] & history_valid & ahead(history_lead, P)
  ==>
  begin
    overdue[c] := true;
  end;
endruleset;

-- RELEASE LOOP
rule "release"
  started & present[slot_of(P)] & !hold[1].valid
==>
var h: hold_t;
begin
  assert tag[slot_of(P)] = lap_of(P) "released slot holds another fragment";
  released := true;
  present[slot_of(P)] := false;
  if hold[0].valid then
    h := 1;
  else
    h := 0;
  end;
  hold[h].valid := true;
  hold[h].stale := false;
  hold[h].seq := P;
  advance();
  normalize();
end;

rule "skip"
  started & !present[slot_of(P)] & lost(P)
==>
begin
  advance();
  normalize();
end;

-- EGRESS
rule "egress has read the record"
  hold[0].valid
==>
begin
  assert tag[slot_of(hold[0].seq)] = lap_of(hold[0].seq) "record data changed while read";
  undefine tag[slot_of(hold[0].seq)];
  hold[0] := hold[1];
  hold[1].valid := false;
  undefine hold[1].stale;
  undefine hold[1].seq;
end;

-- DRAIN
rule "carriers stop"
  DRAIN & !quiet
==>
begin
  quiet := true;
end;

startstate
begin
  for s: slot_t do
    present[s] := false;
    undefine tag[s];
  end;
  for c: lane_t do
    claim[c].valid := false;
    claim[c].stale := false;
    undefine claim[c].seq;
    lane_idle(c);
  end;
  for h: hold_t do
    hold[h].valid := false;
    undefine hold[h].seq;
  end;
  return_to_unset();
  quiet := false;
end;

-- PROPERTIES
invariant "no presence bit behind P"
  forall s: slot_t do
    present[s] -> (pointer_set & !isundefined(tag[s]) & diff(tag[s] * SLOTS + s, P) < SLOTS)
  end;

invariant "P never passes a slot a lane holds"
  forall l: lane_t do
    (pointer_set & claim[l].valid & !claim[l].stale) -> !ahead(P, claim[l].seq)
  end;

liveness "window drains once the carriers stop"
  !quiet | forall s: slot_t do !present[s] end;
