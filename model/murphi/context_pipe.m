-- Context read-check-write pipeline, one rule firing per clk_core cycle
--
-- One pipeline serves every context macro and the key macros. An operation
-- reads the context macros at its session's address in its first cycle (age
-- 0, even cycles only), the macro's read data is registered at age 1, the
-- check runs at age 2 and the context write issues at age 3. The key macros
-- run one cycle later: read at age 1, registered at age 2, written at age 4.
-- The write stage forwards its value into the read-data register of an
-- operation of the same session that reads the macro it writes. The front
-- ends hold their request until the arbiter takes it.

const
  SESSIONS: 2;
  SEQ_TOP: 3;            -- sequence numbers 0 to SEQ_TOP
  WINDOW: 2;             -- stands for the 64-record window
  T_TOP: 2;              -- stands for 2^64 - 1
  OPERATIONS: 4;         -- operations offered in one run
  READ_FORWARD: true;    -- context write stage into the read-data register
  KEY_FORWARD: true;     -- key write stage into the key read-data register
  EVEN_READS: true;      -- operations enter on even cycles only

type
  session_t: scalarset(SESSIONS);
  seq_t: 0..SEQ_TOP;
  count_t: 0..T_TOP;
  bit_t: 0..1;
  state_t: 0..3;         -- bit 0 receive slot valid, bit 1 transmit slot valid
  value_t: 0..SEQ_TOP;
  age_t: 0..4;
  budget_t: 0..OPERATIONS;
  window_t: array [0..WINDOW-1] of boolean;
  salt_t: array [bit_t] of bit_t;    -- the salt macro that both generations share

  kind_t: enum {
    CHECK,               -- receive header check: reads state
    LOAD,                -- key and salt load: reads salt, then key
    COMMIT,              -- receive commit: reads H and B, writes them if accepted
    COUNT,               -- transmit count: reads T and state, writes T + 1 if taken
    READ_STATE,          -- configuration read of the state word
    WRITE_STATE,         -- configuration writes of whole words
    WRITE_HIGHEST,
    WRITE_TRANSMIT,
    WRITE_SALT,          -- half of the shared salt macro, so read, merge, write
    WRITE_KEY
  };

  front_t: enum { RECEIVE, VERDICT, MANAGEMENT, LANE };

  macro_t: enum { M_STATE, M_HIGHEST, M_BITMAP, M_TRANSMIT, M_SALT, M_KEY };

  context_t: record
    state: state_t;
    highest: seq_t;
    bitmap: window_t;
    transmit: count_t;
    salt: salt_t;
    key: bit_t;
  end;

  operation_t: record
    kind: kind_t;
    session: session_t;
    gen: bit_t;
    value: value_t;           -- commit number or write value
    data: context_t;          -- read-data registers, then the values to write
    taken: boolean;           -- the check decided to write
    expect: context_t;        -- sequential reference after this operation
    expect_taken: boolean;
    expect_result: value_t;   -- check result, read value or transmit number
  end;

var
  cycle_odd: boolean;
  budget: budget_t;
  front: array [front_t] of operation_t;
  front_valid: array [front_t] of boolean;
  pipe: array [age_t] of operation_t;
  pipe_valid: array [age_t] of boolean;
  memory: array [session_t] of context_t;
  reference: array [session_t] of context_t;
  issued: array [session_t] of array [count_t] of boolean;
  rewound: array [session_t] of boolean;

-- which macros an operation touches

function reads_context(k: kind_t; m: macro_t): boolean;
begin
  switch k
  case CHECK, READ_STATE: return m = M_STATE;
  case LOAD, WRITE_SALT: return m = M_SALT;
  case COMMIT: return m = M_HIGHEST | m = M_BITMAP;
  case COUNT: return m = M_TRANSMIT | m = M_STATE;
  else return false;
  end;
end;

function reads_key(k: kind_t): boolean;
begin
  return k = LOAD;
end;

function writes_context(k: kind_t; m: macro_t): boolean;
begin
  switch k
  case COMMIT: return m = M_HIGHEST | m = M_BITMAP;
  case COUNT, WRITE_TRANSMIT: return m = M_TRANSMIT;
  case WRITE_STATE: return m = M_STATE;
  case WRITE_HIGHEST: return m = M_HIGHEST;
  case WRITE_SALT: return m = M_SALT;
  else return false;
  end;
end;

function writes_key(k: kind_t): boolean;
begin
  return k = WRITE_KEY;
end;

function front_of(k: kind_t): front_t;
begin
  switch k
  case CHECK: return RECEIVE;
  case COMMIT: return VERDICT;
  case LOAD: return LANE;
  else return MANAGEMENT;
  end;
end;

-- window rule and transmit rule, shared by the pipeline and the reference

function window_accepts(c: context_t; s: seq_t): boolean;
begin
  if s > c.highest then
    return true;
  end;
  if c.highest - s >= WINDOW then
    return false;
  end;
  return !c.bitmap[c.highest - s];
end;

procedure window_update(var c: context_t; s: seq_t);
var shifted: window_t;
begin
  if s > c.highest then
    for i: 0..WINDOW-1 do
      if i >= s - c.highest then
        shifted[i] := c.bitmap[i - (s - c.highest)];
      else
        shifted[i] := false;
      end;
    end;
    shifted[0] := true;
    c.bitmap := shifted;
    c.highest := s;
  else
    c.bitmap[c.highest - s] := true;
  end;
end;

-- 0 taken, 1 slot not valid, 2 exhausted
function count_status(c: context_t): value_t;
begin
  if c.state / 2 = 0 then
    return 1;
  elsif c.transmit = T_TOP then
    return 2;
  else
    return 0;
  end;
end;

-- sequential reference, applied in the order the arbiter takes operations

procedure reference_apply(var o: operation_t);
var c: context_t;
begin
  c := reference[o.session];
  o.expect_taken := false;
  o.expect_result := 0;
  switch o.kind
  case CHECK:
    o.expect_result := c.state % 2;
  case READ_STATE:
    o.expect_result := c.state;
  case LOAD:
    o.expect_result := c.salt[o.gen] * 2 + c.key;
  case COMMIT:
    if window_accepts(c, o.value) then
      o.expect_taken := true;
      window_update(c, o.value);
    end;
  case COUNT:
    o.expect_result := count_status(c);
    if o.expect_result = 0 then
      o.expect_taken := true;
      c.transmit := c.transmit + 1;
    end;
  case WRITE_STATE:
    c.state := o.value;
  case WRITE_HIGHEST:
    c.highest := o.value;
  case WRITE_TRANSMIT:
    c.transmit := o.value;
    rewound[o.session] := true;
  case WRITE_SALT:
    c.salt[o.gen] := o.value;
  case WRITE_KEY:
    c.key := o.value;
  end;
  reference[o.session] := c;

  -- keep only the words that this operation writes
  o.expect := c;
  if !writes_context(o.kind, M_STATE) then undefine o.expect.state; end;
  if !writes_context(o.kind, M_HIGHEST) then undefine o.expect.highest; end;
  if !writes_context(o.kind, M_BITMAP) then undefine o.expect.bitmap; end;
  if !writes_context(o.kind, M_TRANSMIT) then undefine o.expect.transmit; end;
  if !writes_context(o.kind, M_SALT) then undefine o.expect.salt; end;
  undefine o.expect.key;
end;

-- one cycle of the pipeline

procedure check_ports();
var accesses: 0..4;
begin
  for m: macro_t do
    accesses := 0;
    for a: age_t do
      if pipe_valid[a] then
        if a = 0 & m != M_KEY & reads_context(pipe[a].kind, m) then
          accesses := accesses + 1;
        end;
        if a = 1 & m = M_KEY & reads_key(pipe[a].kind) then
          accesses := accesses + 1;
        end;
        if a = 3 & m != M_KEY & writes_context(pipe[a].kind, m) & pipe[a].taken then
          accesses := accesses + 1;
        end;
        if a = 4 & m = M_KEY & writes_key(pipe[a].kind) then
          accesses := accesses + 1;
        end;
      end;
    end;
    assert accesses <= 1 "a read meets a write on one macro port";
  end;
end;

procedure read_macros();
var c: context_t;
begin
  -- age 0: context macros at the operation's address
  if pipe_valid[0] then
    c := memory[pipe[0].session];
    if reads_context(pipe[0].kind, M_STATE) then pipe[0].data.state := c.state; end;
    if reads_context(pipe[0].kind, M_HIGHEST) then pipe[0].data.highest := c.highest; end;
    if reads_context(pipe[0].kind, M_BITMAP) then pipe[0].data.bitmap := c.bitmap; end;
    if reads_context(pipe[0].kind, M_TRANSMIT) then pipe[0].data.transmit := c.transmit; end;
    if reads_context(pipe[0].kind, M_SALT) then pipe[0].data.salt := c.salt; end;
  end;

  -- age 1: key macros, one cycle later
  if pipe_valid[1] & reads_key(pipe[1].kind) then
    pipe[1].data.key := memory[pipe[1].session].key;
  end;
end;

procedure forward();
begin
  -- context read data registered at age 1, write stage at age 3
  if READ_FORWARD & pipe_valid[1] & pipe_valid[3] & pipe[3].taken
     & pipe[1].session = pipe[3].session then
    for m: macro_t do
      if reads_context(pipe[1].kind, m) & writes_context(pipe[3].kind, m) then
        switch m
        case M_STATE: pipe[1].data.state := pipe[3].data.state;
        case M_HIGHEST: pipe[1].data.highest := pipe[3].data.highest;
        case M_BITMAP: pipe[1].data.bitmap := pipe[3].data.bitmap;
        case M_TRANSMIT: pipe[1].data.transmit := pipe[3].data.transmit;
        case M_SALT: pipe[1].data.salt := pipe[3].data.salt;
        else
        end;
      end;
    end;
  end;

  -- key read data registered at age 2, key write stage at age 4
  if KEY_FORWARD & pipe_valid[2] & pipe_valid[4] & reads_key(pipe[2].kind)
     & writes_key(pipe[4].kind) & pipe[2].session = pipe[4].session then
    pipe[2].data.key := pipe[4].data.key;
  end;
end;

procedure check_stage();
var status: value_t;
begin
  if pipe_valid[2] then
    alias o: pipe[2] do
      o.taken := false;
      switch o.kind
      case CHECK:
        assert o.data.state % 2 = o.expect_result "header check saw a stale state word";
      case READ_STATE:
        assert o.data.state = o.expect_result "configuration read saw a stale state word";
      case COMMIT:
        o.taken := window_accepts(o.data, o.value);
        assert o.taken = o.expect_taken "commit decision differs from the sequential order";
        if o.taken then
          window_update(o.data, o.value);
        end;
      case COUNT:
        status := count_status(o.data);
        assert status = o.expect_result "transmit status differs from the sequential order";
        if status = 0 then
          assert !issued[o.session][o.data.transmit] | rewound[o.session]
            "transmit number given twice";
          issued[o.session][o.data.transmit] := true;
          o.data.transmit := o.data.transmit + 1;
          o.taken := true;
        end;
      case WRITE_STATE:
        o.data.state := o.value;
        o.taken := true;
      case WRITE_HIGHEST:
        o.data.highest := o.value;
        o.taken := true;
      case WRITE_TRANSMIT:
        o.data.transmit := o.value;
        o.taken := true;
      case WRITE_SALT:
        o.data.salt[o.gen] := o.value;
        o.taken := true;
      case WRITE_KEY:
        o.data.key := o.value;
        o.taken := true;
      case LOAD:
      end;
    end;
  end;

  -- key and salt leave after the key register stage
  if pipe_valid[3] & pipe[3].kind = LOAD then
    assert pipe[3].data.salt[pipe[3].gen] * 2 + pipe[3].data.key = pipe[3].expect_result
      "key load saw a stale key or salt";
  end;
end;

procedure write_macros();
begin
  if pipe_valid[3] & pipe[3].taken then
    alias o: pipe[3] do
      if writes_context(o.kind, M_STATE) then
        assert o.data.state = o.expect.state "state write lost an update";
        memory[o.session].state := o.data.state;
      end;
      if writes_context(o.kind, M_HIGHEST) then
        assert o.data.highest = o.expect.highest "H write lost an update";
        memory[o.session].highest := o.data.highest;
      end;
      if writes_context(o.kind, M_BITMAP) then
        assert o.data.bitmap = o.expect.bitmap "bitmap write lost an update";
        memory[o.session].bitmap := o.data.bitmap;
      end;
      if writes_context(o.kind, M_TRANSMIT) then
        assert o.data.transmit = o.expect.transmit "T write lost an update";
        memory[o.session].transmit := o.data.transmit;
      end;
      if writes_context(o.kind, M_SALT) then
        assert o.data.salt = o.expect.salt "salt write lost an update";
        memory[o.session].salt := o.data.salt;
      end;
    end;
  end;

  if pipe_valid[4] & writes_key(pipe[4].kind) then
    memory[pipe[4].session].key := pipe[4].data.key;
  end;
end;

procedure clock();
begin
  check_ports();
  read_macros();
  forward();
  check_stage();
  write_macros();

  for a := 4 to 1 by -1 do
    pipe[a] := pipe[a - 1];
    pipe_valid[a] := pipe_valid[a - 1];
  end;
  undefine pipe[0];
  pipe_valid[0] := false;

  -- an operation leaves as soon as it has nothing left to do
  if pipe_valid[3] & !pipe[3].taken & pipe[3].kind != LOAD then
    undefine pipe[3];
    pipe_valid[3] := false;
  end;
  if pipe_valid[4] & !writes_key(pipe[4].kind) then
    undefine pipe[4];
    pipe_valid[4] := false;
  end;
  cycle_odd := !cycle_odd;
end;

function any_request(): boolean;
begin
  return exists f: front_t do front_valid[f] end;
end;

-- new requests at the front ends

procedure offer(o: operation_t);
begin
  front[front_of(o.kind)] := o;
  front_valid[front_of(o.kind)] := true;
  budget := budget - 1;
end;

-- Write values are cut to two per word, each unlike the reset value or unlike
-- the other, so that a stale read or a lost write always shows.
function offered(k: kind_t; g: bit_t; v: value_t): boolean;
begin
  if g = 1 & k != LOAD & k != WRITE_SALT then
    return false;
  end;
  switch k
  case COMMIT: return true;
  case WRITE_STATE: return v = 0 | v = 3;
  case WRITE_HIGHEST: return v = 1 | v = SEQ_TOP;
  case WRITE_TRANSMIT: return v = 0 | v = T_TOP;
  case WRITE_SALT, WRITE_KEY: return v = 1;
  else return v = 0;
  end;
end;

ruleset s: session_t; k: kind_t; g: bit_t; v: value_t do
  rule "request"
    budget > 0 & !front_valid[front_of(k)] & offered(k, g, v)
  ==>
  var o: operation_t;
  begin
    undefine o;
    o.kind := k;
    o.session := s;
    o.gen := g;
    o.value := v;
    offer(o);
  end;
end;

-- the arbiter takes one request into the read stage, or none

ruleset f: front_t do
  rule "cycle with grant"
    front_valid[f] & (!cycle_odd | !EVEN_READS)
  ==>
  begin
    pipe[0] := front[f];
    pipe_valid[0] := true;
    reference_apply(pipe[0]);
    undefine front[f];
    front_valid[f] := false;
    clock();
  end;
end;

rule "cycle without grant"
  cycle_odd | !any_request() | !EVEN_READS
==>
begin
  clock();
end;

startstate
begin
  cycle_odd := false;
  budget := OPERATIONS;
  undefine front;
  undefine pipe;
  for f: front_t do front_valid[f] := false; end;
  for a: age_t do pipe_valid[a] := false; end;
  for s: session_t do
    clear memory[s];
    clear reference[s];
    for n: count_t do issued[s][n] := false; end;
    rewound[s] := false;
  end;
end;

invariant "no lost update once the pipeline is empty"
  (exists a: age_t do pipe_valid[a] end)
  | (forall s: session_t do memory[s] = reference[s] end);

-- The check stage never holds an operation while the write stage holds
-- another, so a forward into the check stage would have nothing to carry.
invariant "check and write stages never both busy"
  !(pipe_valid[2] & pipe_valid[3]);

liveness "every request reaches the pipeline and drains"
  !any_request() & !(exists a: age_t do pipe_valid[a] end);
