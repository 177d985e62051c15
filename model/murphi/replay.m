-- Receive records of one session against the replay window and a key update
--
-- Records arrive one message at a time. The header check reads the slot of
-- the record's generation and allocates an in-flight entry, which also names
-- the key in use. A lane loads the key, computes the tag once all words are
-- in, and offers its oldest finished record for a verdict. Control gives
-- verdicts in arrival order and the window decides at commit. Firmware loads
-- keys and writes the valid bits through configuration writes, which wait
-- until no record of the session is in flight and hold new header checks
-- meanwhile. The peer numbers its records upwards; an attacker replays them,
-- forges records and breaks messages after their header.

const
  RECORDS: 4;            -- records offered in one run
  SEQ_TOP: 3;            -- the peer numbers 1 to SEQ_TOP
  WINDOW: 2;             -- stands for the 64-record window
  LANES: 2;
  LANE_JOBS: 2;          -- jobs queued in one lane
  ENTRIES: 3;            -- in-flight table
  STEPS: 4;              -- configuration writes of the key update
  VERSION_TOP: 2;        -- key contents per slot, 0 is the reset key
  ABORT_FIRST: true;     -- control learns of a drop before the lane can finish
  WRITE_WAITS: true;     -- configuration writes wait for records in flight

type
  record_t: 0..RECORDS-1;
  record_count_t: 0..RECORDS;
  seq_t: 0..SEQ_TOP;
  gen_t: 0..1;
  version_t: 0..VERSION_TOP;
  lane_t: scalarset(LANES);
  step_t: 0..STEPS;

  arrival_t: enum { NEW, FORGED, REPLAY };

  phase_t: enum {
    RECEIVING,           -- header checked, packets still arriving
    QUEUED,              -- message ended, in its lane
    FINISHED             -- discarded at the header or given its verdict
  };

  record_state_t: record
    phase: phase_t;
    seq: seq_t;
    gen: gen_t;
    version: version_t;  -- key the tag was made with, 0 for a forgery
    checked: version_t;  -- slot content at the header check
    lane: lane_t;
    words: boolean;      -- every word is in the lane
    filler: boolean;     -- the lane got filler words after a drop
    dropped: boolean;    -- the message broke after its header
    abort_pending: boolean;
    aborted: boolean;    -- control knows of the drop
    key_loaded: boolean;
    computed: boolean;
    tag_ok: boolean;
  end;

  write_kind_t: enum { WRITE_KEY, WRITE_VALID };

  write_t: record
    kind: write_kind_t;
    gen: gen_t;
    value: 0..3;         -- key content, or valid bits (bit 0 gen 0, bit 1 gen 1)
  end;

  slot_t: record
    key: version_t;
    valid: boolean;
  end;

var
  records: array [record_t] of record_state_t;
  sent: record_count_t;
  peer_seq: seq_t;
  peer_key: array [gen_t] of version_t;

  slots: array [gen_t] of slot_t;
  highest: seq_t;
  bitmap: array [0..WINDOW-1] of boolean;

  write: write_t;             -- mg_in takes no new frame while a write waits
  write_waiting: boolean;
  step: step_t;

  released: array [seq_t] of boolean;
  peer_gen: array [seq_t] of gen_t;
  peer_version: array [seq_t] of version_t;

function in_flight(r: record_t): boolean;
begin
  return r < sent & (records[r].phase = RECEIVING | records[r].phase = QUEUED);
end;

function entries_used(): record_count_t;
var n: record_count_t;
begin
  n := 0;
  for r: record_t do
    if in_flight(r) then n := n + 1; end;
  end;
  return n;
end;

function lane_jobs(l: lane_t): record_count_t;
var n: record_count_t;
begin
  n := 0;
  for r: record_t do
    if in_flight(r) & records[r].lane = l then n := n + 1; end;
  end;
  return n;
end;

-- oldest jobs of lane l still short of a step, or RECORDS when none
function oldest_without_key(l: lane_t): record_count_t;
begin
  for r: record_t do
    if in_flight(r) & records[r].lane = l & !records[r].key_loaded then return r; end;
  end;
  return RECORDS;
end;

function oldest_not_computed(l: lane_t): record_count_t;
begin
  for r: record_t do
    if in_flight(r) & records[r].lane = l & !records[r].computed then return r; end;
  end;
  return RECORDS;
end;

function oldest_in_flight(): record_count_t;
begin
  for r: record_t do
    if in_flight(r) then return r; end;
  end;
  return RECORDS;
end;

function receiving(): boolean;
begin
  return sent > 0 & records[sent - 1].phase = RECEIVING;
end;

-- the window rule of the interface, scaled to WINDOW records

function window_accepts(s: seq_t): boolean;
begin
  if s > highest then return true; end;
  if highest - s >= WINDOW then return false; end;
  return !bitmap[highest - s];
end;

procedure window_update(s: seq_t);
var shifted: array [0..WINDOW-1] of boolean;
begin
  if s > highest then
    for i: 0..WINDOW-1 do
      if i >= s - highest then
        shifted[i] := bitmap[i - (s - highest)];
      else
        shifted[i] := false;
      end;
    end;
    shifted[0] := true;
    bitmap := shifted;
    highest := s;
  else
    bitmap[highest - s] := true;
  end;
end;

-- highest number among released records, from the ghost record
function highest_released(): seq_t;
var h: seq_t;
begin
  h := 0;
  for s: seq_t do
    if released[s] then h := s; end;
  end;
  return h;
end;

procedure finish(r: record_t);
var pending: boolean;
begin
  pending := !isundefined(records[r].abort_pending) & records[r].abort_pending;
  undefine records[r];
  records[r].phase := FINISHED;
  if pending then
    records[r].abort_pending := true;
  end;
end;

-- arrivals

-- A record is created when it reaches the header check, which stands for the
-- whole time it spent on the wire. The peer's next record may use any key it
-- has held for its generation, since it may have been sent before an update.
-- A replay repeats a record of the peer exactly. A forgery has any number up
-- to the peer's next and fails its tag under every key.
function arrival_allowed(kind: arrival_t; s: seq_t; g: gen_t; v: version_t): boolean;
begin
  switch kind
  case NEW: return s = peer_seq + 1 & v > 0 & v <= peer_key[g];
  case FORGED: return s > 0 & s <= peer_seq + 1 & v = 0;
  case REPLAY: return s > 0 & s <= peer_seq & g = peer_gen[s] & v = peer_version[s];
  end;
end;

function header_check_open(): boolean;
begin
  return sent < RECORDS & !receiving() & entries_used() < ENTRIES
    & !(write_waiting & entries_used() > 0 & WRITE_WAITS);
end;

procedure arrive(kind: arrival_t; s: seq_t; g: gen_t; v: version_t);
begin
  if kind = NEW then
    peer_seq := s;
    peer_gen[s] := g;
    peer_version[s] := v;
  end;
  sent := sent + 1;
end;

ruleset kind: arrival_t; s: seq_t; g: gen_t; v: version_t do
  rule "header check finds the slot not valid"
    header_check_open() & !slots[g].valid & arrival_allowed(kind, s, g, v)
  ==>
  begin
    arrive(kind, s, g, v);
    records[sent - 1].phase := FINISHED;
  end;
end;

ruleset kind: arrival_t; s: seq_t; g: gen_t; v: version_t; l: lane_t do
  rule "header check and dispatch"
    header_check_open() & slots[g].valid & lane_jobs(l) < LANE_JOBS & arrival_allowed(kind, s, g, v)
  ==>
  begin
    arrive(kind, s, g, v);
    alias r: records[sent - 1] do
      r.phase := RECEIVING;
      r.seq := s;
      r.gen := g;
      r.version := v;
      r.checked := slots[g].key;
      r.lane := l;
      r.words := false;
      r.filler := false;
      r.dropped := false;
      r.abort_pending := false;
      r.aborted := false;
      r.key_loaded := false;
      r.computed := false;
    end;
  end;
end;

rule "message ends whole"
  receiving()
==>
begin
  alias r: records[sent - 1] do
    r.phase := QUEUED;
    r.words := true;
  end;
end;

ruleset late: boolean do
  rule "message breaks after its header"
    receiving() & (ABORT_FIRST -> !late)
  ==>
  begin
    alias r: records[sent - 1] do
      r.phase := QUEUED;
      r.dropped := true;
      r.words := true;
      if ABORT_FIRST then
        -- receive side tells control in the cycle it drops, before any filler word
        r.aborted := true;
        r.filler := true;
      else
        -- the abort travels on its own while the words reach the lane; a late
        -- drop (too long at EOM) has already passed the real tag word
        r.abort_pending := true;
        r.filler := !late;
      end;
    end;
  end;
end;

ruleset r: record_t do
  rule "control takes an abort"
    r < sent & !isundefined(records[r].abort_pending) & records[r].abort_pending
  ==>
  begin
    if records[r].phase = FINISHED then
      error "abort for a record that already has its verdict";
    end;
    records[r].abort_pending := false;
    records[r].aborted := true;
  end;
end;

-- lanes

ruleset l: lane_t do
  rule "lane loads a key"
    oldest_without_key(l) < RECORDS
  ==>
  var r: record_t;
  begin
    r := oldest_without_key(l);
    assert slots[records[r].gen].valid & slots[records[r].gen].key = records[r].checked
      "key at load differs from the key checked at the header";
    records[r].key_loaded := true;
  end;
end;

ruleset l: lane_t; chance: boolean do
  rule "lane computes the tag"
    oldest_not_computed(l) < RECORDS
    & records[oldest_not_computed(l)].key_loaded & records[oldest_not_computed(l)].words
    & (chance -> records[oldest_not_computed(l)].filler)
  ==>
  var r: record_t;
  begin
    r := oldest_not_computed(l);
    records[r].computed := true;
    -- filler words may match by chance, which the verdict must not trust
    records[r].tag_ok := chance
      | (!records[r].filler & records[r].version > 0 & records[r].version = records[r].checked);
  end;
end;

-- verdict and commit, oldest record first

rule "verdict"
  oldest_in_flight() < RECORDS & records[oldest_in_flight()].phase = QUEUED
  & records[oldest_in_flight()].computed
==>
var r: record_t;
var s: seq_t;
begin
  r := oldest_in_flight();
  s := records[r].seq;
  assert slots[records[r].gen].valid & slots[records[r].gen].key = records[r].checked
    "key at commit differs from the key checked at the header";

  if records[r].aborted | !records[r].tag_ok then
    -- discarded, window untouched
  elsif window_accepts(s) then
    window_update(s);
    assert !records[r].dropped "plaintext of a dropped message released";
    assert !released[s] "plaintext released twice for one sequence number";
    assert records[r].version > 0 "forged record released";
    released[s] := true;
  else
    assert released[s] | s + WINDOW <= highest_released()
      "genuine record shut out by a record that was never released";
  end;
  finish(r);
end;

-- firmware

procedure push_write(kind: write_kind_t; g: gen_t; v: 0..3);
begin
  write.kind := kind;
  write.gen := g;
  write.value := v;
  write_waiting := true;
end;

-- Firmware runs one key update and then reloads the retired slot: load the
-- generation 1 key, mark both slots valid, retire generation 0, load a new
-- generation 0 key. Each write may come at any time. The peer takes a new key
-- when firmware issues its write, so it may run ahead of the engine.
rule "firmware issues its next write"
  step < STEPS & !write_waiting
==>
begin
  switch step
  case 0:
    peer_key[1] := 1;
    push_write(WRITE_KEY, 1, 1);
  case 1:
    push_write(WRITE_VALID, 0, 3);
  case 2:
    push_write(WRITE_VALID, 0, 2);
  case 3:
    peer_key[0] := 2;
    push_write(WRITE_KEY, 0, 2);
  end;
  step := step + 1;
end;

rule "configuration write"
  write_waiting & (entries_used() = 0 | !WRITE_WAITS)
==>
begin
  if write.kind = WRITE_KEY then
    slots[write.gen].key := write.value;
  else
    slots[0].valid := write.value % 2 = 1;
    slots[1].valid := write.value >= 2;
  end;
  undefine write;
  write_waiting := false;
end;

function all_done(): boolean;
begin
  return entries_used() = 0 & !write_waiting
    & !(exists r: record_t do r < sent & !isundefined(records[r].abort_pending)
                              & records[r].abort_pending end);
end;

-- Every other rule moves a bounded measure (records in, phases, keys loaded,
-- tags computed, verdicts, firmware steps), so every path ends where only
-- this rule may fire. The checker's stuck test therefore finds any deadlock.
rule "quiet"
  all_done() & sent = RECORDS & step = STEPS
==>
begin
end;

startstate
begin
  undefine records;
  sent := 0;
  peer_seq := 0;
  peer_key[0] := 1;
  peer_key[1] := 0;
  slots[0].key := 1;
  slots[0].valid := true;
  slots[1].key := 0;
  slots[1].valid := false;
  highest := 0;
  for i: 0..WINDOW-1 do bitmap[i] := false; end;
  undefine write;
  write_waiting := false;
  step := 0;
  for s: seq_t do released[s] := false; end;
  undefine peer_gen;
  undefine peer_version;
end;

invariant "in-flight table within its size"
  entries_used() <= ENTRIES;
