const
  STARTUP: false;            -- start from reset and stop new headers soon after the start
  FIX_PICK_CLAIMS: true;     -- lost(x) also counts every pending claim request
  FIX_FLAG_ON_LOAD: true;    -- lost flag cleared when a claim sets or lowers P
  FIX_RELEASE_GAP: true;     -- no release in the cycle after a release
  FIX_FAIL_DRAIN: true;      -- a failed accepted fragment waits for its writes like an ok one
  WINDOW: true;              -- presence from the two-word window, late clear, undo, start of the spec
  FIX_WINDOW_DROP: true;     -- a land is dropped unless its word is the word of P or of P + 1

type
  half_t: 0..1;              -- window register (word mod 2) and bitmap half (word / 2)
  bank_t: 0..1;              -- bank = seq[0], row = seq[1]
  phase_t: enum { IDLE, ASKING, STORING, REFUSED, DONE };
  crc_t: enum { PENDING, PASSED, FAILED };
  send_t: enum { LONG, SHORT };

  tag_t: record              -- which fragment a word came from
    lap: lap_t;
    lane: lane_t;
  end;

  contents_t: array [slot_t] of tag_t;

  word_t: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  port_op_t: record          -- SRAM input register
    valid: boolean;
    read: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  lane_state_t: record
    phase: phase_t;
    seq: seq_t;
    crc: crc_t;
    out: word_t;             -- lane output register
    meta_request: boolean;
    meta_acked: boolean;
    done_ok: boolean;
  end;

  seq_flag_t: record
    valid: boolean;
    seq: seq_t;
  end;

  stage_t: record
    valid: boolean;
    lane: lane_t;
    seq: seq_t;
  end;

  record_t: record
    valid: boolean;
    seq: seq_t;
    read_stage: 0..4;        -- 0 not issued, 1 in the SRAM input register, 2 and 3 returning, 4 back
    send: send_t;
  end;

var
  -- release controller
  pointer_set: boolean;
  started: boolean;
  P: seq_t;
  highest: seq_t;
  present: array [slot_t] of boolean;
  claim: array [lane_t] of seq_flag_t;
  stage: stage_t;
  set_pending: stage_t;
  lost_flag: boolean;
  rel_valid: boolean;
  rel_seq: seq_t;
  head: array [lane_t] of seq_flag_t;
  accepted_once: array [lane_t] of boolean;  -- start count of the direct read
  stored_once: array [lane_t] of boolean;    -- start count of the window
  undo_pending: boolean;
  claim_ok: array [lane_t] of boolean;
  samples_done: boolean;
  present_reg: boolean;

  -- presence window, fetch and late clear
  window_valid: array [half_t] of boolean;
  window_tag: array [half_t] of half_t;
  window_bit: array [half_t] of boolean;
  fetch_read_valid: boolean;
  fetch_word: slot_t;
  fetch_half: array [half_t] of boolean;
  fetch_land_valid: boolean;
  fetch_land_word: slot_t;
  clear_valid: boolean;
  clear_slot: slot_t;

  -- lanes, crossbar, bank and metadata ports
  lane: array [lane_t] of lane_state_t;
  bus: word_t;
  buffer: array [bank_t] of word_t;
  bank_input: array [bank_t] of port_op_t;
  data: contents_t;
  meta_input: port_op_t;
  meta_written: stage_t;
  meta: contents_t;

  -- egress
  current: record_t;
  following: record_t;
  rel_ready: boolean;

  since_start: 0..3;        -- cycles since the start, in the start-up run
  env_phase: 0..2;          -- lanes, then the egress and the start timer, then the clock edge
  lane_input_set: array [lane_t] of boolean;

-- BANKS
function bank_of(s: slot_t): bank_t;
begin
  return s % 2;
end;

-- RELEASE CONTROLLER TERMS
function held(r: record_t): boolean;
begin
  return r.valid & r.read_stage < 4;
end;

function base(): seq_t;
begin
  if held(current) then
    return current.seq;
  end;
  if held(following) then
    return following.seq;
  end;
  if rel_valid then
    return rel_seq;
  end;
  return P;
end;

function claimed(x: seq_t): boolean;
begin
  return (exists l: lane_t do claim[l].valid & slot_of(claim[l].seq) = slot_of(x) end)
    | (stage.valid & slot_of(stage.seq) = slot_of(x))
    | (FIX_PICK_CLAIMS
       & exists l: lane_t do lane[l].phase = ASKING & slot_of(lane[l].seq) = slot_of(x) end);
end;

function passed(c: lane_t; x: seq_t): boolean;
begin
  return head[c].valid & ahead(head[c].seq, x);
end;

function lost(x: seq_t): boolean;
begin
  return !claimed(x)
    & (((exists c: lane_t do passed(c, x) end) & forall c: lane_t do passed(c, x) end)
       | exists c: lane_t do passed(c, x) & diff(head[c].seq, x) >= FAR end);
end;

function slot_busy(s: seq_t; me: lane_t): boolean;
begin
  return present[slot_of(s)]
    | (exists l: lane_t do l != me & claim[l].valid & slot_of(claim[l].seq) = slot_of(s) end)
    | (held(current) & slot_of(current.seq) = slot_of(s))
    | (held(following) & slot_of(following.seq) = slot_of(s))
    | (rel_valid & slot_of(rel_seq) = slot_of(s));
end;

function writes_pending(l: lane_t): boolean;
begin
  return (bus.valid & bus.tag.lane = l)
    | (exists b: bank_t do
         (buffer[b].valid & buffer[b].tag.lane = l)
         | (bank_input[b].valid & !bank_input[b].read & bank_input[b].tag.lane = l)
       end);
end;

-- PRESENCE WINDOW
-- A bitmap word holds one slot at this size, so words are numbered as slots.
function word_held(w: slot_t): boolean;
begin
  return window_valid[w % 2] & window_tag[w % 2] = w / 2;
end;

function word_carried(w: slot_t): boolean;
begin
  return (fetch_read_valid & fetch_word = w) | (fetch_land_valid & fetch_land_word = w);
end;

-- EGRESS READ RETURN
-- Data and metadata of a record leave the SRAMs at the edge after the read was loaded.
-- The slot's contents are forgotten once read, which keeps the state space small.
procedure read_return(r: record_t; var n_r: record_t; var n_data: contents_t; var n_meta: contents_t);
begin
  if r.valid & r.read_stage = 1 then
    assert data[slot_of(r.seq)].lap = lap_of(r.seq)
      & meta[slot_of(r.seq)].lap = lap_of(r.seq)
      & data[slot_of(r.seq)].lane = meta[slot_of(r.seq)].lane
      "record read another fragment's data";
    undefine n_data[slot_of(r.seq)];
    undefine n_meta[slot_of(r.seq)];
  end;
  if r.valid & r.read_stage >= 1 & r.read_stage < 4 then
    n_r.read_stage := r.read_stage + 1;
  end;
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
    if rel_valid then
      rel_seq := shifted(rel_seq, k);
    end;
    if stage.valid then
      stage.seq := shifted(stage.seq, k);
    end;
    for c: lane_t do
      if claim[c].valid then
        claim[c].seq := shifted(claim[c].seq, k);
      end;
      if !isundefined(lane[c].seq) then
        lane[c].seq := shifted(lane[c].seq, k);
      end;
      if lane[c].out.valid then
        lane[c].out.tag.lap := shifted_lap(lane[c].out.tag.lap, k);
      end;
      if head[c].valid then
        head[c].seq := shifted(head[c].seq, k);
      end;
    end;
    if current.valid then
      current.seq := shifted(current.seq, k);
    end;
    if following.valid then
      following.seq := shifted(following.seq, k);
    end;
    if bus.valid then
      bus.tag.lap := shifted_lap(bus.tag.lap, k);
    end;
    for b: bank_t do
      if buffer[b].valid then
        buffer[b].tag.lap := shifted_lap(buffer[b].tag.lap, k);
      end;
      if bank_input[b].valid & !bank_input[b].read then
        bank_input[b].tag.lap := shifted_lap(bank_input[b].tag.lap, k);
      end;
    end;
    if meta_input.valid & !meta_input.read then
      meta_input.tag.lap := shifted_lap(meta_input.tag.lap, k);
    end;
    for s: slot_t do
      if !isundefined(data[s].lap) then
        data[s].lap := shifted_lap(data[s].lap, k);
      end;
      if !isundefined(meta[s].lap) then
        meta[s].lap := shifted_lap(meta[s].lap, k);
      end;
    end;
  end;
end;

-- ENVIRONMENT
procedure lane_inputs_done(l: lane_t);
begin
  lane_input_set[l] := true;
  if forall c: lane_t do lane_input_set[c] end then
    env_phase := 1;
  end;
end;

-- Between two edges each lane, then the egress or the start timer, may change its inputs once.
-- Headers land in the first three slots of the window, or one behind P before the start; the
-- acceptance table itself is covered by the message model.
ruleset l: lane_t; o: seq_t do
  rule "header after word 1"
    env_phase = 0 & !lane_input_set[l] & lane[l].phase = IDLE & !lane[l].out.valid
    & (o < SLOTS - 1 | (pointer_set & !started & o = SEQS - 1))
    & (!STARTUP | since_start < 3)
  ==>
  begin
    lane[l].phase := ASKING;
    if pointer_set then
      lane[l].seq := (P + o) % SEQS;
    else
      lane[l].seq := o;
    end;
    lane_inputs_done(l);
  end;
endruleset;

ruleset l: lane_t; ok: boolean do
  rule "CRC word"
    env_phase = 0 & !lane_input_set[l] & (lane[l].phase = STORING | lane[l].phase = REFUSED) & lane[l].crc = PENDING
  ==>
  begin
    if ok then
      lane[l].crc := PASSED;
    else
      lane[l].crc := FAILED;
    end;
    lane_inputs_done(l);
  end;
endruleset;

ruleset l: lane_t do
  rule "lane input unchanged"
    env_phase = 0 & !lane_input_set[l]
  ==>
  begin
    lane_inputs_done(l);
  end;
endruleset;

rule "C samples after the pointer was set"
  env_phase = 1 & pointer_set & !started & !samples_done
==>
begin
  if WINDOW then
    samples_done := true;
  else
    started := true;
  end;
  env_phase := 2;
end;

rule "egress word boundary"
  env_phase = 1 & current.valid & current.read_stage = 4
==>
begin
  if current.send = LONG then
    current.send := SHORT;
  else
    current := following;
    following.valid := false;
    undefine following.seq;
    undefine following.read_stage;
    undefine following.send;
  end;
  env_phase := 2;
end;

rule "egress and start timer unchanged"
  env_phase = 1
==>
begin
  env_phase := 2;
end;

-- CLOCK EDGE
-- Each arbiter's first choice is free, which covers every order that round robin gives. The
-- undo walk may end in any cycle without a change of members, which covers its length.
ruleset pick_next: lane_t; grant_next: lane_t; meta_next: lane_t; set_next: lane_t; walk_ends: boolean do
rule "clock"
  env_phase = 2 & (walk_ends -> undo_pending)
==>
var
  -- next register values
  n_lane: array [lane_t] of lane_state_t;
  n_claim, n_head: array [lane_t] of seq_flag_t;
  n_claim_ok: array [lane_t] of boolean;
  n_present: array [slot_t] of boolean;
  n_data, n_meta: contents_t;
  n_buffer: array [bank_t] of word_t;
  n_bank_input: array [bank_t] of port_op_t;
  meta_op: port_op_t;
  granted: word_t;
  picked, n_set, n_meta_written: stage_t;
  n_current, n_following: record_t;
  n_window_valid, n_window_bit, n_fetch_half: array [half_t] of boolean;
  n_window_tag: array [half_t] of half_t;
  n_present_reg, lost_next, new_rel: boolean;
  p_next, new_rel_seq: seq_t;

  -- terms of this cycle
  present_at_p, release, skip, advance, p_loaded, window_ready, start_now: boolean;
  claim_failed, member_change, undo_now, undo_found, undo_stored: boolean;
  low, high: seq_t;
  write_valid, write_value, set_write, set_blocked, issue_valid, land, read_now: boolean;
  result: result_t;
  lower: boolean;
  s: seq_t;
  read_slot, write_slot, issue_word, w: slot_t;
begin
  n_lane := lane;
  n_claim := claim;
  n_head := head;
  n_present := present;
  n_data := data;
  n_meta := meta;
  n_buffer := buffer;
  n_current := current;
  n_following := following;
  n_claim_ok := claim_ok;
  n_window_valid := window_valid;
  n_window_tag := window_tag;
  n_window_bit := window_bit;
  undefine n_fetch_half;
  undefine n_set;
  n_set.valid := false;
  undefine n_meta_written;
  n_meta_written.valid := false;
  p_loaded := false;

  -- BITMAP WRITE PORT
  -- The due clear takes the port first and a set waits a cycle.
  set_blocked := WINDOW & set_pending.valid & clear_valid;
  set_write := set_pending.valid & !set_blocked;
  write_valid := false;
  undefine write_slot;
  undefine write_value;
  if WINDOW & clear_valid then
    write_valid := true;
    write_slot := clear_slot;
    write_value := false;
  elsif set_pending.valid then
    write_valid := true;
    write_slot := slot_of(set_pending.seq);
    write_value := true;
  end;
  if set_blocked then
    assert !rel_valid "set held back by a clear waits a second cycle";
  end;

  -- WINDOW CHECKS
  if WINDOW & clear_valid then
    assert present[clear_slot] "clear finds its bit clear";
    n_present[clear_slot] := false;
    assert !pointer_set | (clear_slot != slot_of(P) & clear_slot != slot_of(next_seq(P)))
      "clear falls on P or P + 1";
    assert forall l: lane_t do !(claim[l].valid & slot_of(claim[l].seq) = clear_slot) end
      "a held claim has the slot index of a due clear";
    assert !(set_pending.valid & slot_of(set_pending.seq) = clear_slot)
      "a set has the slot index of a due clear";
  end;

  -- RELEASE LOOP
  -- At full size P stays at least 32 cycles in a word, so the window holds the word of P + 1
  -- long before P needs it. With one slot a word the model lets the loop wait for it instead.
  window_ready := true;
  if WINDOW & pointer_set then
    window_ready := word_held(slot_of(P)) & word_held(slot_of(next_seq(P)));
  end;
  advance := false;
  release := false;
  if started then
    if WINDOW then
      present_at_p := present_reg;
    else
      present_at_p := present[slot_of(P)];
    end;
    release := present_at_p & rel_ready & !(FIX_RELEASE_GAP & rel_valid) & window_ready;
    skip := !present_at_p & lost_flag & window_ready;
    advance := release | skip;
    if advance then
      lost_next := lost(next_seq(P));
      p_next := next_seq(P);
      for c: lane_t do
        if head[c].valid & head[c].seq = P then
          n_head[c].valid := false;
          undefine n_head[c].seq;
        end;
      end;
    else
      lost_next := lost(P);
    end;
    if release & !WINDOW then
      n_present[slot_of(P)] := false;
    end;
  elsif pointer_set then
    lost_next := lost(P);
  else
    lost_next := false;
  end;
  new_rel := release;
  if release then
    new_rel_seq := P;
  end;

  -- UNDO AFTER A FAILED FRAGMENT
  -- The walk restarts on a change of members, so the members are those of the cycle in which
  -- it ends.
  claim_failed := exists l: lane_t do lane[l].phase = DONE & !lane[l].done_ok & claim[l].valid end;
  member_change := stage.valid | set_pending.valid | claim_failed;
  undo_now := WINDOW & undo_pending & walk_ends & !member_change;
  undo_found := false;
  undo_stored := false;
  low := 0;
  high := 0;
  if undo_now then
    for x: slot_t do
      if present[x] then
        w := (x + SLOTS - slot_of(P)) % SLOTS;
        if !undo_found | w < low then
          low := w;
          undo_stored := true;
        end;
        if !undo_found | w > high then
          high := w;
        end;
        undo_found := true;
      end;
    end;
    for l: lane_t do
      if claim[l].valid then
        if !undo_found | diff(claim[l].seq, P) < low then
          low := diff(claim[l].seq, P);
          undo_stored := false;
        end;
        if !undo_found | diff(claim[l].seq, P) > high then
          high := diff(claim[l].seq, P);
        end;
        undo_found := true;
      end;
    end;
    if undo_found then
      assert high < SLOTS "walk member outside the window";
      p_next := (P + low) % SEQS;
      highest := (P + high) % SEQS;
    end;
  end;

  -- START
  -- Registered only in a cycle without a move of P, with no undo due or failure, no claim at P
  -- and both words in the window.
  start_now := false;
  if WINDOW & pointer_set & !started & window_ready & !undo_pending & !claim_failed
     & !(exists l: lane_t do claim[l].valid & slot_of(claim[l].seq) = slot_of(P) end)
     & (samples_done | forall c: lane_t do stored_once[c] end) then
    start_now := true;
  end;

  -- CLAIM CHECK
  if stage.valid then
    s := stage.seq;
    lower := false;
    result := ACCEPTED;
    if !pointer_set then
      if slot_busy(s, stage.lane) then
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
      if result = ACCEPTED & slot_busy(s, stage.lane) then
        result := DUPLICATE;
      end;
    else
      if ahead(P, s) then
        result := LATE;
      elsif diff(s, base()) >= SLOTS then
        result := OVERRUN;
      elsif slot_busy(s, stage.lane) then
        result := DUPLICATE;
      end;
    end;
    assert lane[stage.lane].phase = ASKING "claim ack without a request";
    if WINDOW & ((rel_valid & slot_of(rel_seq) = slot_of(s)) | (clear_valid & clear_slot = slot_of(s))) then
      assert result = LATE | result = OVERRUN "claim for a released slot with its bit set is not refused as late or overrun";
    end;
    if result = ACCEPTED then
      if !pointer_set then
        p_next := s;
        highest := s;
        p_loaded := true;
      else
        if lower then
          p_next := s;
          p_loaded := true;
        end;
        if !started & ahead(s, highest) then
          highest := s;
        end;
      end;
      n_claim[stage.lane].valid := true;
      n_claim[stage.lane].seq := s;
      n_claim_ok[stage.lane] := false;
      if !WINDOW then
        accepted_once[stage.lane] := true;
      end;
      n_lane[stage.lane].phase := STORING;
      n_lane[stage.lane].out.valid := true;
      n_lane[stage.lane].out.slot := slot_of(s);
      n_lane[stage.lane].out.tag.lap := lap_of(s);
      n_lane[stage.lane].out.tag.lane := stage.lane;
      n_lane[stage.lane].meta_request := true;
    else
      -- A refused fragment has no further effect here
      n_lane[stage.lane].phase := IDLE;
      undefine n_lane[stage.lane].seq;
    end;
  end;
  if FIX_FLAG_ON_LOAD & p_loaded then
    lost_next := false;
  end;
  if p_loaded then
    start_now := false;
  end;

  -- CLAIM PICK
  undefine picked;
  picked.valid := false;
  for first: 0..1 do
    for l2: lane_t do
      if (first = 0) = (l2 = pick_next) then
        if !picked.valid then
          if lane[l2].phase = ASKING
             & !(stage.valid & stage.lane = l2) & !claim[l2].valid then
            picked.valid := true;
            picked.lane := l2;
            picked.seq := lane[l2].seq;
          end;
        end;
      end;
    end;
  end;

  -- PRESENCE SET
  if set_write then
    s := claim[set_pending.lane].seq;
    assert claim[set_pending.lane].valid "presence set without a claim";
    assert !ahead(P, s) "presence set behind P";
    assert data[slot_of(s)].lap = lap_of(s) & data[slot_of(s)].lane = set_pending.lane
      "presence set before the data is in the bank";
    assert meta[slot_of(s)].lap = lap_of(s) & meta[slot_of(s)].lane = set_pending.lane
      "presence set before the metadata is written";
    n_present[slot_of(s)] := true;
    n_claim[set_pending.lane].valid := false;
    undefine n_claim[set_pending.lane].seq;
    n_claim_ok[set_pending.lane] := false;
    n_head[set_pending.lane].valid := true;
    n_head[set_pending.lane].seq := s;
    if !started then
      stored_once[set_pending.lane] := true;
    end;
  end;

  -- DONE FROM THE LANES
  for l: lane_t do
    if lane[l].phase = DONE then
      if lane[l].done_ok & claim[l].valid then
        if WINDOW then
          n_claim_ok[l] := true;
        else
          n_set.valid := true;
          n_set.lane := l;
          n_set.seq := claim[l].seq;
        end;
      elsif claim[l].valid then
        n_claim[l].valid := false;
        undefine n_claim[l].seq;
        undefine n_data[slot_of(claim[l].seq)];
        undefine n_meta[slot_of(claim[l].seq)];
      end;
      n_lane[l].phase := IDLE;
      undefine n_lane[l].seq;
      n_lane[l].meta_request := false;
      n_lane[l].crc := PENDING;
      n_lane[l].done_ok := false;
      n_lane[l].meta_acked := false;
    end;
  end;

  -- SET REGISTER
  -- One ready claim a cycle; a set held back by a clear stays in the register.
  if WINDOW then
    if set_blocked then
      n_set := set_pending;
    else
      for first: 0..1 do
        for l2: lane_t do
          if (first = 0) = (l2 = set_next) then
            if !n_set.valid & claim[l2].valid
               & (claim_ok[l2] | (lane[l2].phase = DONE & lane[l2].done_ok))
               & !(set_pending.valid & set_pending.lane = l2) then
              n_set.valid := true;
              n_set.lane := l2;
              n_set.seq := claim[l2].seq;
            end;
          end;
        end;
      end;
    end;
  end;

  -- PRESENCE WINDOW
  if WINDOW then
    -- issue, from P and the tags
    issue_valid := false;
    undefine issue_word;
    if pointer_set then
      w := slot_of(P);
      if !word_held(w) & !word_carried(w) then
        issue_valid := true;
        issue_word := w;
      else
        w := (slot_of(P) + 1) % SLOTS;
        if !word_held(w) & !word_carried(w) then
          issue_valid := true;
          issue_word := w;
        end;
      end;
    end;

    -- read, both halves with this cycle's write
    if fetch_read_valid then
      for h: half_t do
        w := h * 2 + fetch_word % 2;
        if write_valid & write_slot = w then
          n_fetch_half[h] := write_value;
        else
          n_fetch_half[h] := present[w];
        end;
      end;
    end;

    -- valid copies take this cycle's write
    for r: half_t do
      if window_valid[r] & write_valid & write_slot % 2 = r & write_slot / 2 = window_tag[r] then
        n_window_bit[r] := write_value;
      end;
    end;

    -- land, dropped unless its word is still needed
    if fetch_land_valid then
      w := fetch_land_word;
      land := !FIX_WINDOW_DROP
              | (pointer_set & (w = slot_of(P) | w = (slot_of(P) + 1) % SLOTS));
      if land then
        n_window_valid[w % 2] := true;
        n_window_tag[w % 2] := w / 2;
        if write_valid & write_slot = w then
          n_window_bit[w % 2] := write_value;
        else
          n_window_bit[w % 2] := fetch_half[w / 2];
        end;
      end;
    end;

    -- presence at the next P, with this cycle's write
    -- Before the start a word that the window does not hold keeps the register, so that P taken
    -- again from a stored fragment still reads present.
    n_present_reg := false;
    if undo_now then
      n_present_reg := undo_stored;
    elsif pointer_set & !p_loaded then
      if advance then
        w := slot_of(next_seq(P));
      else
        w := slot_of(P);
      end;
      if word_held(w) & write_valid & write_slot = w then
        n_present_reg := write_value;
      elsif word_held(w) then
        n_present_reg := window_bit[w % 2];
      elsif !advance & write_valid & write_slot = w then
        n_present_reg := write_value;
      elsif !advance then
        n_present_reg := present_reg;
      end;
    end;
  end;

  -- CROSSBAR GRANT
  undefine granted;
  granted.valid := false;
  for first: 0..1 do
    for l2: lane_t do
      if (first = 0) = (l2 = grant_next) then
        if !granted.valid & lane[l2].out.valid then
          if !buffer[bank_of(lane[l2].out.slot)].valid
             & !(bus.valid & bank_of(bus.slot) = bank_of(lane[l2].out.slot)) then
            granted := lane[l2].out;
          end;
        end;
      end;
    end;
  end;
  if granted.valid then
    n_lane[granted.tag.lane].out.valid := false;
    undefine n_lane[granted.tag.lane].out.slot;
    undefine n_lane[granted.tag.lane].out.tag;
  end;

  -- EGRESS READ REQUEST
  read_now := false;
  if rel_valid & !current.valid then
    read_now := true;
    read_slot := slot_of(rel_seq);
  elsif current.valid & current.read_stage = 0 then
    read_now := true;
    read_slot := slot_of(current.seq);
    n_current.read_stage := 1;
  elsif following.valid & following.read_stage = 0 & current.valid & current.read_stage = 4
        & current.send = SHORT then
    read_now := true;
    read_slot := slot_of(following.seq);
    n_following.read_stage := 1;
  end;

  -- BANK PORTS
  for b: bank_t do
    undefine n_bank_input[b];
    n_bank_input[b].valid := false;
    if read_now & bank_of(read_slot) = b then
      n_bank_input[b].valid := true;
      n_bank_input[b].read := true;
      n_bank_input[b].slot := read_slot;
    elsif buffer[b].valid then
      n_bank_input[b].valid := true;
      n_bank_input[b].read := false;
      n_bank_input[b].slot := buffer[b].slot;
      n_bank_input[b].tag := buffer[b].tag;
      n_buffer[b].valid := false;
      undefine n_buffer[b].slot;
      undefine n_buffer[b].tag;
    end;
    if bank_input[b].valid & !bank_input[b].read then
      n_data[bank_input[b].slot] := bank_input[b].tag;
    end;
  end;
  if bus.valid then
    assert !buffer[bank_of(bus.slot)].valid | !n_buffer[bank_of(bus.slot)].valid "bank buffer overrun";
    n_buffer[bank_of(bus.slot)] := bus;
  end;

  -- METADATA PORT
  undefine meta_op;
  meta_op.valid := false;
  if read_now then
    meta_op.valid := true;
    meta_op.read := true;
    meta_op.slot := read_slot;
  else
    for first: 0..1 do
      for l2: lane_t do
        if (first = 0) = (l2 = meta_next) then
          if !meta_op.valid & lane[l2].meta_request then
            meta_op.valid := true;
            meta_op.read := false;
            meta_op.slot := slot_of(lane[l2].seq);
            meta_op.tag.lap := lap_of(lane[l2].seq);
            meta_op.tag.lane := l2;
            n_lane[l2].meta_request := false;
          end;
        end;
      end;
    end;
  end;
  if meta_input.valid & !meta_input.read then
    n_meta[meta_input.slot] := meta_input.tag;
    n_meta_written.valid := true;
    n_meta_written.lane := meta_input.tag.lane;
  end;
  if meta_written.valid then
    n_lane[meta_written.lane].meta_acked := true;
  end;

  -- EGRESS READ RETURN
  read_return(current, n_current, n_data, n_meta);
  read_return(following, n_following, n_data, n_meta);

  -- EGRESS RECORD INTAKE
  if rel_valid then
    if !current.valid then
      n_current.valid := true;
      n_current.seq := rel_seq;
      n_current.read_stage := 1;
      n_current.send := LONG;
    else
      assert !following.valid "record released with no room in the egress";
      n_following.valid := true;
      n_following.seq := rel_seq;
      n_following.read_stage := 0;
      n_following.send := LONG;
    end;
  end;

  -- LANE PROGRESS
  for l: lane_t do
    if lane[l].phase = STORING then
      if lane[l].crc = PASSED & !lane[l].out.valid & !writes_pending(l) & lane[l].meta_acked then
        n_lane[l].phase := DONE;
        n_lane[l].done_ok := true;
      elsif lane[l].crc = FAILED
            & (!FIX_FAIL_DRAIN | (!lane[l].out.valid & !writes_pending(l) & lane[l].meta_acked)) then
        n_lane[l].phase := DONE;
        n_lane[l].done_ok := false;
      end;
    elsif lane[l].phase = REFUSED & lane[l].crc != PENDING then
      n_lane[l].phase := DONE;
      n_lane[l].done_ok := false;
    end;
  end;

  -- REGISTER UPDATE
  if WINDOW then
    if start_now then
      started := true;
      for c: lane_t do
        stored_once[c] := false;
      end;
    end;
  elsif stage.valid & result = ACCEPTED & forall c: lane_t do accepted_once[c] end then
    started := true;
  end;
  if WINDOW then
    claim_ok := n_claim_ok;
    window_valid := n_window_valid;
    window_tag := n_window_tag;
    window_bit := n_window_bit;
    for r: half_t do
      if !window_valid[r] then
        undefine window_tag[r];
        undefine window_bit[r];
      end;
    end;
    fetch_land_valid := fetch_read_valid;
    if fetch_read_valid then
      fetch_land_word := fetch_word;
      fetch_half := n_fetch_half;
    else
      undefine fetch_land_word;
      undefine fetch_half;
    end;
    fetch_read_valid := issue_valid;
    if issue_valid then
      fetch_word := issue_word;
    else
      undefine fetch_word;
    end;
    clear_valid := rel_valid;
    if rel_valid then
      clear_slot := slot_of(rel_seq);
    else
      undefine clear_slot;
    end;
    present_reg := n_present_reg;
  end;
  if p_loaded | advance | (undo_now & undo_found) then
    pointer_set := true;
    P := p_next;
  elsif undo_now then
    pointer_set := false;
    undefine P;
    undefine highest;
    samples_done := false;
  end;
  if WINDOW & claim_failed & !started then
    undo_pending := true;
  elsif undo_now then
    undo_pending := false;
  end;
  lane := n_lane;
  claim := n_claim;
  head := n_head;
  present := n_present;
  data := n_data;
  meta := n_meta;
  buffer := n_buffer;
  bank_input := n_bank_input;
  meta_input := meta_op;
  meta_written := n_meta_written;
  bus := granted;
  stage := picked;
  set_pending := n_set;
  lost_flag := lost_next;
  rel_valid := new_rel;
  if new_rel then
    rel_seq := new_rel_seq;
  else
    undefine rel_seq;
  end;
  current := n_current;
  following := n_following;
  rel_ready := !following.valid & (!current.valid | current.send = SHORT);
  if STARTUP & started & since_start < 3 then
    since_start := since_start + 1;
  end;
  env_phase := 0;
  for l: lane_t do
    lane_input_set[l] := false;
  end;
  normalize();
end;
endruleset;

startstate
begin
  since_start := 0;
  if STARTUP then
    pointer_set := false;
    started := false;
    undefine P;
  else
    pointer_set := true;
    started := true;
    P := 0;
  end;
  undefine highest;
  samples_done := false;
  present_reg := false;
  undo_pending := false;
  for r: half_t do
    undefine window_tag[r];
    undefine window_bit[r];
    undefine fetch_half[r];
    window_valid[r] := !STARTUP & WINDOW;
    if !STARTUP & WINDOW then
      window_tag[r] := 0;
      window_bit[r] := false;
    end;
  end;
  fetch_read_valid := false;
  undefine fetch_word;
  fetch_land_valid := false;
  undefine fetch_land_word;
  clear_valid := false;
  undefine clear_slot;
  for s: slot_t do
    present[s] := false;
    undefine data[s];
    undefine meta[s];
  end;
  for l: lane_t do
    claim[l].valid := false;
    undefine claim[l].seq;
    head[l].valid := false;
    undefine head[l].seq;
    accepted_once[l] := false;
    stored_once[l] := false;
    claim_ok[l] := false;
    lane[l].phase := IDLE;
    undefine lane[l].seq;
    lane[l].crc := PENDING;
    undefine lane[l].out;
    lane[l].out.valid := false;
    lane[l].meta_request := false;
    lane[l].meta_acked := false;
    lane[l].done_ok := false;
  end;
  undefine stage;
  stage.valid := false;
  undefine set_pending;
  set_pending.valid := false;
  lost_flag := false;
  rel_valid := false;
  undefine rel_seq;
  undefine bus;
  bus.valid := false;
  for b: bank_t do
    undefine buffer[b];
    buffer[b].valid := false;
    undefine bank_input[b];
    bank_input[b].valid := false;
  end;
  undefine meta_input;
  meta_input.valid := false;
  undefine meta_written;
  meta_written.valid := false;
  undefine current;
  current.valid := false;
  undefine following;
  following.valid := false;
  rel_ready := true;
  env_phase := 0;
  for l: lane_t do
    lane_input_set[l] := false;
  end;
end;

-- PROPERTIES
invariant "no presence bit behind P"
  forall s: slot_t do
    present[s] -> (pointer_set & diff(data[s].lap * SLOTS + s, P) < SLOTS)
                  | (WINDOW & ((rel_valid & slot_of(rel_seq) = s) | (clear_valid & clear_slot = s)))
  end;

invariant "window copy equals its bitmap word"
  forall r: half_t do
    window_valid[r] -> window_bit[r] = present[window_tag[r] * 2 + r]
  end;

invariant "fetch copy equals its bitmap word"
  fetch_land_valid -> forall h: half_t do fetch_half[h] = present[h * 2 + fetch_land_word % 2] end;

invariant "presence at P equals the bitmap"
  (WINDOW & pointer_set) -> present_reg = present[slot_of(P)];

invariant "window holds the word of P once started"
  (WINDOW & started) -> word_held(slot_of(P));

invariant "P never passes a slot a lane holds"
  forall l: lane_t do
    (pointer_set & claim[l].valid) -> !ahead(P, claim[l].seq)
  end;
