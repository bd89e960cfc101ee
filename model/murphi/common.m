-- SIZES
const
  LANES: 2;
  SLOTS: 4;                  -- W
  SEQS: 16;                  -- 4-bit sequence numbers
  HALF: 8;
  FAR: 2;                    -- keeps W - far >= 2 as at full size (1024 - 960)
  LAPS: SEQS / SLOTS;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  lap_t: 0..LAPS-1;
  lane_t: scalarset(LANES);
  result_t: enum { ACCEPTED, LATE, OVERRUN, DUPLICATE };

-- SEQUENCE ARITHMETIC
function diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function ahead(a: seq_t; b: seq_t): boolean;
begin
  return diff(a, b) >= 1 & diff(a, b) < HALF;
end;

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % SLOTS;
end;

function lap_of(s: seq_t): lap_t;
begin
  return s / SLOTS;
end;

-- STATE REDUCTION
-- Every state is shifted by a whole number of windows so that P lies in slot range 0 to W-1.
function shifted(x: seq_t; k: seq_t): seq_t;
begin
  return (x + SEQS - k) % SEQS;
end;

function shifted_lap(x: lap_t; k: seq_t): lap_t;
begin
  return (x + LAPS - k / SLOTS) % LAPS;
end;
