const
  LANES: 2;
  BANKS: 2;
  SLOTS: 2;
  SSNS: 4;
  DEPTH: 2;
  MAX_WAIT: 3;
  DRAIN_CYCLES: 4;
  CAPACITY: 4;

  -- weakened rules, all 0 in the shipped model
  -- arbiter: 0 oldest first, 1 round robin, 2 fixed lane priority
  ARBITER: 0;
  FREE_MISSES_QUEUE: 0;
  REPLAY_AT_RESPONSE: 0;
  ISSUE_BEHIND_HEAD: 0;

  -- request kinds of one lane: idle, insert to bank 0 at offset 0..SLOTS-1, lookup to bank 0
  -- with age offset 1..SLOTS, lookup to another bank younger than every store
  KINDS: 2 * SLOTS + BANKS;

  -- events: none, commit, squash at offset 0..SLOTS, commit and squash at offset 0..SLOTS-1 after the commit
  EVENTS: 3 + 2 * SLOTS;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  ssn_t: 0..SSNS-1;
  count_t: 0..SLOTS;
  entry_t: 0..DEPTH-1;
  wait_t: 0..MAX_WAIT;
  doom_t: 0..2;
  kind_t: 0..KINDS-1;
  event_t: 0..EVENTS-1;
  fate_t: enum { FATE_DROP, FATE_STORE, FATE_SPILL };
  result_t: enum { RESULT_NONE, RESULT_DATA, RESULT_REPLAY };
  mbist_t: enum { MBIST_IDLE, MBIST_HOLD, MBIST_DRAIN, MBIST_RUN };
  slots_t: array[slot_t] of boolean;

  answer_t: record
    kind: result_t;
    ssn: ssn_t;
  end;

  -- ssn is the SSN of an insert and the age of a lookup
  request_t: record
    valid: boolean;
    store: boolean;
    bank: bank_t;
    ssn: ssn_t;
    wait: wait_t;
    doomed: boolean;
    doom: doom_t;
    checked: boolean;
  end;

  access_t: record
    valid: boolean;
    store: boolean;
    ssn: ssn_t;
    waited: boolean;
    doomed: boolean;
    doom: doom_t;
    fate: fate_t;
    checked: boolean;
    expected: answer_t;
    forwarded: answer_t;
  end;

  -- one address per bank, in a set with one way left for it
  element_t: record
    valid: boolean;
    ssn: ssn_t;
    doomed: boolean;
    doom: doom_t;
  end;

  bank_state_t: record
    r2: access_t;
    r3: access_t;
    r4: access_t;
    r5: access_t;
    r6: access_t;
    element: element_t;
    spilled: slots_t;
    pointer: lane_t;
  end;

  reference_t: record
    held: boolean;
    holder: slot_t;
    spilled: slots_t;
  end;

var
  queue: array[lane_t] of array[entry_t] of request_t;
  bank: array[bank_t] of bank_state_t;

  -- live set
  commit_valid: boolean;
  commit_ssn: ssn_t;
  squash_valid: boolean;
  squash_ssn: ssn_t;
  live: slots_t;
  head: ssn_t;
  free_q: slots_t;
  live_b: slots_t;
  head_b: ssn_t;
  free_b: slots_t;

  mbist: mbist_t;
  drain: 0..DRAIN_CYCLES;

  -- stores in flight as the core sees them, numbered from the oldest, which is always SSN 0
  stores: count_t;

  -- each bank as the interface describes it, stepped at the decision cycles
  reference: array[bank_t] of reference_t;

  -- functions of the state above, kept to make the guards cheap
  accepting: array[lane_t] of boolean;
  occupied: 0..LANES * DEPTH + 5 * BANKS;
  quiet: boolean;
  blocked: boolean;


function slot_of(ssn: ssn_t): slot_t;
begin
  return ssn % SLOTS;
end;

function distance(target: ssn_t; origin: ssn_t): ssn_t;
begin
  return (target + SSNS - origin) % SSNS;
end;

function older(ssn: ssn_t; age: ssn_t): boolean;
var d: ssn_t;
begin
  d := distance(age, ssn);
  return d >= 1 & d <= SLOTS;
end;

-- the bank's test, from the slot and the head only
function slot_older(s: slot_t; age: ssn_t; h: ssn_t): boolean;
var n: ssn_t;
begin
  n := distance(age, h);
  return n >= SLOTS | (s + SLOTS - h % SLOTS) % SLOTS < n;
end;

procedure free_set(var f: slots_t; var h: ssn_t; cv: boolean; cs: ssn_t; sv: boolean; ss: ssn_t);
var q: ssn_t;
begin
  for s: slot_t do
    f[s] := false;
  end;
  if cv then
    f[slot_of(cs)] := true;
    h := (cs + 1) % SSNS;
  end;
  if sv then
    q := distance(ss, h);
    if q < SLOTS then
      for s: slot_t do
        if (s + SLOTS - h % SLOTS) % SLOTS >= q then
          f[s] := true;
        end;
      end;
    end;
  end;
end;

function entry_older(l1: lane_t; e1: entry_t; l2: lane_t; e2: entry_t): boolean;
var w1: wait_t; w2: wait_t;
begin
  w1 := queue[l1][e1].wait;
  w2 := queue[l2][e2].wait;
  return w1 > w2 | (w1 = w2 & (l1 < l2 | (l1 = l2 & e1 < e2)));
end;

function dropped(r: request_t): boolean;
begin
  return FREE_MISSES_QUEUE = 0 & r.valid & r.store & r.wait >= 2 & free_b[slot_of(r.ssn)];
end;

function occupancy(): 0..LANES * DEPTH + 5 * BANKS;
var n: 0..LANES * DEPTH + 5 * BANKS;
begin
  n := 0;
  for l: lane_t do
    for e: entry_t do
      if queue[l][e].valid then
        n := n + 1;
      end;
    end;
  end;
  for b: bank_t do
    if bank[b].r2.valid then n := n + 1; end;
    if bank[b].r3.valid then n := n + 1; end;
    if bank[b].r4.valid then n := n + 1; end;
    if bank[b].r5.valid then n := n + 1; end;
    if bank[b].r6.valid then n := n + 1; end;
  end;
  return n;
end;

function kind_store(k: kind_t): boolean;
begin
  return k >= 1 & k <= SLOTS;
end;

function kind_offset(k: kind_t): count_t;
begin
  if k = 0 then
    return 0;
  elsif kind_store(k) then
    return k - 1;
  elsif k <= 2 * SLOTS then
    return k - SLOTS;
  else
    return stores;
  end;
end;

function kind_bank(k: kind_t): bank_t;
begin
  if k <= 2 * SLOTS then
    return 0;
  else
    return k - 2 * SLOTS;
  end;
end;

function event_commit(e: event_t): boolean;
begin
  return e = 1 | e >= SLOTS + 3;
end;

function event_squash(e: event_t): boolean;
begin
  return e >= 2;
end;

function event_offset(e: event_t): count_t;
begin
  if e <= SLOTS + 2 then
    return e - 2;
  else
    return e - SLOTS - 3;
  end;
end;

-- in-order retirement: a store younger than a lookup still to be decided does not commit
function commit_blocked(): boolean;
begin
  for l: lane_t do
    for e: entry_t do
      if queue[l][e].valid & !queue[l][e].store & queue[l][e].checked & queue[l][e].ssn = 0 then
        return true;
      end;
    end;
  end;
  if REPLAY_AT_RESPONSE = 1 then
    for b: bank_t do
      if (bank[b].r2.valid & !bank[b].r2.store & bank[b].r2.checked & bank[b].r2.ssn = 0)
       | (bank[b].r3.valid & !bank[b].r3.store & bank[b].r3.checked & bank[b].r3.ssn = 0)
       | (bank[b].r4.valid & bank[b].r4.checked & bank[b].r4.ssn = 0)
       | (bank[b].r5.valid & bank[b].r5.checked & bank[b].r5.ssn = 0)
       | (bank[b].r6.valid & bank[b].r6.checked & bank[b].r6.ssn = 0) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure derive();
begin
  for l: lane_t do
    accepting[l] := mbist = MBIST_IDLE & !queue[l][DEPTH-1].valid;
  end;
  occupied := occupancy();
  quiet := !commit_valid & !squash_valid & !exists s: slot_t do free_q[s] end;
  blocked := commit_blocked();
end;

-- reference answer of a lookup at its decision cycle
function expect(b: bank_t; age: ssn_t): answer_t;
var a: answer_t; s: slot_t;
begin
  undefine a;
  a.kind := RESULT_NONE;
  for t: slot_t do
    if reference[b].spilled[t] & older(t, age) then
      a.kind := RESULT_REPLAY;
    end;
  end;
  if a.kind = RESULT_NONE & reference[b].held then
    s := reference[b].holder;
    if older(s, age) then
      a.kind := RESULT_DATA;
      a.ssn := s;
    end;
  end;
  return a;
end;

-- reference fate of an insert at its decision cycle
function decide(b: bank_t; r: request_t): fate_t;
begin
  if r.doomed then
    return FATE_DROP;
  elsif !reference[b].held | reference[b].holder = slot_of(r.ssn) then
    return FATE_STORE;
  else
    return FATE_SPILL;
  end;
end;

-- the bank's forwarding choice at the live sample
function forward(b: bank_t; age: ssn_t): answer_t;
var a: answer_t;
begin
  undefine a;
  a.kind := RESULT_NONE;
  if bank[b].element.valid & live_b[slot_of(bank[b].element.ssn)] & older(bank[b].element.ssn, age) then
    a.kind := RESULT_DATA;
    a.ssn := bank[b].element.ssn;
  end;
  return a;
end;

function replay(b: bank_t; age: ssn_t): boolean;
begin
  return exists s: slot_t do bank[b].spilled[s] & live_b[s] & slot_older(s, age, head_b) end;
end;

procedure check_answer(x: access_t; a: answer_t);
begin
  if x.checked & (a.kind != x.expected.kind | (a.kind = RESULT_DATA & a.ssn != x.expected.ssn)) then
    error "lookup result differs from the reference";
  end;
end;

procedure clear_access(var x: access_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

-- a lookup younger than the squash point belongs to a squashed gather
function squashed(age: ssn_t; q: ssn_t): boolean;
begin
  return distance(age, q) >= 1 & distance(age, q) <= SLOTS;
end;

procedure uncheck(var x: access_t; q: ssn_t);
begin
  if x.valid & !x.store & x.checked & squashed(x.ssn, q) then
    x.checked := false;
    undefine x.expected;
  end;
end;

-- doomed inserts and elements count down to the cycle of their free event
procedure age_access(var x: access_t);
begin
  if x.valid & x.store & x.doomed then
    if x.doom = 0 then
      error "an insert of a freed store outlives its free event";
    end;
    x.doom := x.doom - 1;
  end;
end;

procedure doom_access(var x: access_t; s: slot_t);
begin
  if x.valid & x.store & !x.doomed & slot_of(x.ssn) = s then
    x.doomed := true;
    x.doom := 2;
  end;
end;

-- the store in flight in slot s is freed by an event presented this cycle
procedure free_store(s: slot_t);
begin
  for l: lane_t do
    for e: entry_t do
      if queue[l][e].valid & queue[l][e].store & !queue[l][e].doomed & slot_of(queue[l][e].ssn) = s then
        queue[l][e].doomed := true;
        queue[l][e].doom := 2;
      end;
    end;
  end;
  for b: bank_t do
    doom_access(bank[b].r2, s);
    doom_access(bank[b].r3, s);
    if bank[b].element.valid & !bank[b].element.doomed & slot_of(bank[b].element.ssn) = s then
      bank[b].element.doomed := true;
      bank[b].element.doom := 2;
    end;
    if reference[b].held & reference[b].holder = s then
      reference[b].held := false;
      undefine reference[b].holder;
    end;
    reference[b].spilled[s] := false;
  end;
end;

procedure shift_access(var x: access_t);
begin
  if x.valid then
    x.ssn := (x.ssn + SSNS - 1) % SSNS;
    if !x.store & x.checked & x.expected.kind = RESULT_DATA then
      x.expected.ssn := (x.expected.ssn + SSNS - 1) % SSNS;
    end;
    if !x.store & !isundefined(x.forwarded.kind) then
      if x.forwarded.kind = RESULT_DATA then
        x.forwarded.ssn := (x.forwarded.ssn + SSNS - 1) % SSNS;
      end;
    end;
  end;
end;

procedure shift_slots(var v: slots_t);
var first: boolean;
begin
  first := v[0];
  for s: slot_t do
    if s < SLOTS - 1 then
      v[s] := v[s + 1];
    end;
  end;
  v[SLOTS - 1] := first;
end;

-- after a commit every SSN moves down by one, so the oldest store in flight stays at 0
procedure shift_all();
begin
  for l: lane_t do
    for e: entry_t do
      if queue[l][e].valid then
        queue[l][e].ssn := (queue[l][e].ssn + SSNS - 1) % SSNS;
      end;
    end;
  end;
  for b: bank_t do
    shift_access(bank[b].r2);
    shift_access(bank[b].r3);
    shift_access(bank[b].r4);
    shift_access(bank[b].r5);
    shift_access(bank[b].r6);
    if bank[b].element.valid then
      bank[b].element.ssn := (bank[b].element.ssn + SSNS - 1) % SSNS;
    end;
    shift_slots(bank[b].spilled);
    shift_slots(reference[b].spilled);
    if reference[b].held then
      reference[b].holder := (reference[b].holder + SLOTS - 1) % SLOTS;
    end;
  end;
  if commit_valid then
    commit_ssn := (commit_ssn + SSNS - 1) % SSNS;
  end;
  if squash_valid then
    squash_ssn := (squash_ssn + SSNS - 1) % SSNS;
  end;
  head := (head + SSNS - 1) % SSNS;
  head_b := (head_b + SSNS - 1) % SSNS;
  shift_slots(live);
  shift_slots(live_b);
  shift_slots(free_q);
  shift_slots(free_b);
end;


startstate
begin
  for l: lane_t do
    for e: entry_t do
      clear_request(queue[l][e]);
    end;
  end;
  for b: bank_t do
    clear_access(bank[b].r2);
    clear_access(bank[b].r3);
    clear_access(bank[b].r4);
    clear_access(bank[b].r5);
    clear_access(bank[b].r6);
    undefine bank[b].element;
    bank[b].element.valid := false;
    reference[b].held := false;
    undefine reference[b].holder;
    for s: slot_t do
      bank[b].spilled[s] := false;
      reference[b].spilled[s] := false;
    end;
    bank[b].pointer := 0;
  end;
  commit_valid := false;
  undefine commit_ssn;
  squash_valid := false;
  undefine squash_ssn;
  for s: slot_t do
    live[s] := false;
    free_q[s] := false;
    live_b[s] := false;
    free_b[s] := false;
  end;
  head := 0;
  head_b := 0;
  mbist := MBIST_IDLE;
  undefine drain;
  stores := 0;
  derive();
end;


ruleset kind0: kind_t; kind1: kind_t; event: event_t do
rule "cycle"
  -- an insert at offset stores takes the next SSN, and only one event is in the live set at a time
  (kind0 = 0 | (accepting[0] & (kind0 > 2 * SLOTS | (kind0 <= SLOTS & kind0 <= stores + 1) | (kind0 > SLOTS & kind0 <= stores + SLOTS))))
  & (kind1 = 0 | (accepting[1] & (kind1 > 2 * SLOTS | (kind1 <= SLOTS & kind1 <= stores + 1) | (kind1 > SLOTS & kind1 <= stores + SLOTS))))
  & occupied + (kind0 = 0 ? 0 : 1) + (kind1 = 0 ? 0 : 1) <= CAPACITY
  & (event = 0
     | (quiet
        & (event = 1 -> (stores > 0 & !blocked))
        & ((event >= 2 & event <= SLOTS + 2) -> event <= stores + 2)
        & (event >= SLOTS + 3 -> (!blocked & event <= stores + SLOTS + 2))))
==>
var
  start: boolean;
  found: boolean;
  grant: array[bank_t] of boolean;
  grant_lane: array[bank_t] of lane_t;
  grant_entry: array[bank_t] of entry_t;
  issued: array[lane_t] of array[entry_t] of boolean;
  best_lane: lane_t;
  best_entry: entry_t;
  l: lane_t;
  n: 0..DEPTH;
  k: kind_t;
  x: access_t;
  r: request_t;
  a: answer_t;
  s: slot_t;
  set: slots_t;
  f: slots_t;
  h: ssn_t;
  o: count_t;
begin
  start := mbist = MBIST_DRAIN & drain = 0;

  -- arbitration
  for b: bank_t do
    grant[b] := false;
    undefine grant_lane[b];
    undefine grant_entry[b];
    if ARBITER = 0 then
      found := false;
      undefine best_lane;
      undefine best_entry;
      for i: lane_t do
        for e: entry_t do
          if queue[i][e].valid & queue[i][e].bank = b & (!found | entry_older(i, e, best_lane, best_entry)) then
            found := true;
            best_lane := i;
            best_entry := e;
          end;
        end;
      end;
      if found & (best_entry = 0 | ISSUE_BEHIND_HEAD = 1) then
        grant[b] := true;
        grant_lane[b] := best_lane;
        grant_entry[b] := best_entry;
      end;
    else
      for i := 0 to LANES-1 do
        if ARBITER = 1 then
          l := (bank[b].pointer + i) % LANES;
        else
          l := i;
        end;
        if !grant[b] & queue[l][0].valid & queue[l][0].bank = b then
          grant[b] := true;
          grant_lane[b] := l;
          grant_entry[b] := 0;
        end;
      end;
    end;
  end;

  for i: lane_t do
    for e: entry_t do
      issued[i][e] := false;
    end;
  end;
  for b: bank_t do
    if grant[b] then
      if exists e: entry_t do issued[grant_lane[b]][e] end then
        error "a lane issues two requests in one cycle";
      end;
      issued[grant_lane[b]][grant_entry[b]] := true;
    end;
  end;

  -- order
  for b: bank_t do
    if grant[b] then
      for i: lane_t do
        for e: entry_t do
          if queue[i][e].valid & !issued[i][e] & !dropped(queue[i][e]) & queue[i][e].bank = b
           & entry_older(i, e, grant_lane[b], grant_entry[b]) then
            error "a bank passes an older request";
          end;
        end;
      end;
      if mbist = MBIST_RUN then
        error "an access reaches a bank during memory BIST";
      end;
    end;
  end;

  -- banks
  for b: bank_t do
    -- response, when replay is judged late
    if bank[b].r6.valid then
      a := bank[b].r6.forwarded;
      if replay(b, bank[b].r6.ssn) then
        undefine a;
        a.kind := RESULT_REPLAY;
      end;
      check_answer(bank[b].r6, a);
    end;
    bank[b].r6 := bank[b].r5;
    bank[b].r5 := bank[b].r4;
    clear_access(bank[b].r4);

    -- cycle 3
    x := bank[b].r3;
    if x.valid & x.store then
      s := slot_of(x.ssn);
      if free_b[s] then
        if x.fate != FATE_DROP then
          error "the bank drops an insert that the reference keeps";
        end;
      else
        if x.fate = FATE_DROP then
          error "the bank keeps an insert of a freed store";
        end;
        if !bank[b].element.valid | !live_b[slot_of(bank[b].element.ssn)] then
          if x.fate != FATE_STORE then
            error "the bank stores an insert that the reference spills";
          end;
          bank[b].element.valid := true;
          bank[b].element.ssn := x.ssn;
          bank[b].element.doomed := x.doomed;
          if x.doomed then
            bank[b].element.doom := x.doom;
          else
            undefine bank[b].element.doom;
          end;
        elsif bank[b].element.ssn = x.ssn then
          if x.fate != FATE_STORE then
            error "the bank stores an insert that the reference spills";
          end;
        else
          if x.fate != FATE_SPILL then
            error "the bank spills where the reference stores";
          end;
          bank[b].spilled[s] := true;
        end;
      end;
    elsif x.valid then
      a := forward(b, x.ssn);
      if REPLAY_AT_RESPONSE = 1 then
        bank[b].r4 := x;
        bank[b].r4.forwarded := a;
      else
        if replay(b, x.ssn) then
          undefine a;
          a.kind := RESULT_REPLAY;
        end;
        check_answer(x, a);
      end;
    end;

    -- free event
    if bank[b].element.valid & free_b[slot_of(bank[b].element.ssn)] then
      undefine bank[b].element;
      bank[b].element.valid := false;
    end;
    for t: slot_t do
      if free_b[t] then
        bank[b].spilled[t] := false;
      end;
    end;

    -- cycle 2
    x := bank[b].r2;
    if x.valid & x.store & x.waited & free_b[slot_of(x.ssn)] then
      if x.fate != FATE_DROP then
        error "the bank drops an insert that the reference keeps";
      end;
      clear_access(bank[b].r3);
    else
      bank[b].r3 := x;
    end;

    -- cycle 1, which is the decision cycle of the reference
    clear_access(bank[b].r2);
    if grant[b] then
      r := queue[grant_lane[b]][grant_entry[b]];
      undefine x;
      x.valid := true;
      x.store := r.store;
      x.ssn := r.ssn;
      x.waited := r.wait >= 1;
      if r.store then
        x.doomed := r.doomed;
        if r.doomed then
          x.doom := r.doom;
        end;
        x.fate := decide(b, r);
        if x.fate = FATE_STORE then
          reference[b].held := true;
          reference[b].holder := slot_of(r.ssn);
        elsif x.fate = FATE_SPILL then
          reference[b].spilled[slot_of(r.ssn)] := true;
        end;
      else
        x.checked := r.checked;
        if r.checked then
          x.expected := expect(b, r.ssn);
        end;
      end;
      if dropped(r) then
        if x.fate != FATE_DROP then
          error "the bank drops an insert that the reference keeps";
        end;
      else
        bank[b].r2 := x;
      end;
      if ARBITER = 1 then
        bank[b].pointer := (grant_lane[b] + 1) % LANES;
      end;
    end;

    -- memory BIST start
    if start then
      if bank[b].r2.valid | bank[b].r3.valid | bank[b].r4.valid | bank[b].r5.valid | bank[b].r6.valid then
        error "memory BIST starts with an access in the bank";
      end;
      undefine bank[b].element;
      bank[b].element.valid := false;
      for t: slot_t do
        bank[b].spilled[t] := bank[b].spilled[t] | live_b[t];
      end;
    end;
  end;

  -- live set inputs: inserts accepted in the previous cycle
  for t: slot_t do
    set[t] := false;
  end;
  for i: lane_t do
    for e: entry_t do
      if queue[i][e].valid & queue[i][e].store & queue[i][e].wait = 0 then
        set[slot_of(queue[i][e].ssn)] := true;
      end;
    end;
  end;

  -- lane queues
  for i: lane_t do
    for e: entry_t do
      if queue[i][e].valid & (issued[i][e] | dropped(queue[i][e])) then
        clear_request(queue[i][e]);
      end;
    end;
    if !queue[i][0].valid & queue[i][1].valid then
      queue[i][0] := queue[i][1];
      clear_request(queue[i][1]);
    end;
    for e: entry_t do
      if queue[i][e].valid then
        if queue[i][e].wait = MAX_WAIT then
          error "a request waits too long";
        end;
        queue[i][e].wait := queue[i][e].wait + 1;
      end;
    end;
    if i = 0 then
      k := kind0;
    else
      k := kind1;
    end;
    if k != 0 then
      if queue[i][0].valid then
        n := 1;
      else
        n := 0;
      end;
      queue[i][n].valid := true;
      queue[i][n].store := kind_store(k);
      queue[i][n].bank := kind_bank(k);
      queue[i][n].ssn := kind_offset(k);
      queue[i][n].wait := 0;
      if kind_store(k) then
        queue[i][n].doomed := false;
        if kind_offset(k) = stores then
          stores := stores + 1;
        end;
      else
        queue[i][n].checked := true;
      end;
    end;
  end;

  -- live set
  h := head;
  free_set(f, h, commit_valid, commit_ssn, squash_valid, squash_ssn);
  live_b := live;
  head_b := head;
  free_b := free_q;
  for t: slot_t do
    live[t] := (live[t] | set[t]) & !f[t];
  end;
  head := h;
  free_q := f;

  -- memory BIST: every store in flight that has inserted is spilled in every bank
  if start then
    for t: slot_t do
      if exists b: bank_t do (reference[b].held & reference[b].holder = t) | reference[b].spilled[t] end then
        for b: bank_t do
          reference[b].spilled[t] := true;
        end;
      end;
    end;
    for b: bank_t do
      reference[b].held := false;
      undefine reference[b].holder;
    end;
  end;

  -- doomed items move one cycle closer to their free event
  for i: lane_t do
    for e: entry_t do
      if queue[i][e].valid & queue[i][e].store & queue[i][e].doomed then
        if queue[i][e].doom = 0 then
          error "an insert of a freed store outlives its free event";
        end;
        queue[i][e].doom := queue[i][e].doom - 1;
      end;
    end;
  end;
  for b: bank_t do
    age_access(bank[b].r2);
    age_access(bank[b].r3);
    if bank[b].element.valid & bank[b].element.doomed then
      if bank[b].element.doom = 0 then
        error "an element of a freed store outlives its free event";
      end;
      bank[b].element.doom := bank[b].element.doom - 1;
    end;
  end;

  -- commit and squash presented this cycle, the commit first
  commit_valid := event_commit(event);
  squash_valid := event_squash(event);
  undefine commit_ssn;
  undefine squash_ssn;
  if commit_valid then
    commit_ssn := 0;
    free_store(0);
    stores := stores - 1;
  end;
  if squash_valid then
    o := event_offset(event);
    if commit_valid then
      squash_ssn := o + 1;
    else
      squash_ssn := o;
    end;
    for j: slot_t do
      if j >= o & j < stores then
        free_store(slot_of(squash_ssn + j - o));
      end;
    end;
    stores := o;
    for i: lane_t do
      for e: entry_t do
        if queue[i][e].valid & !queue[i][e].store & queue[i][e].checked & squashed(queue[i][e].ssn, squash_ssn) then
          queue[i][e].checked := false;
        end;
      end;
    end;
    for b: bank_t do
      uncheck(bank[b].r2, squash_ssn);
      uncheck(bank[b].r3, squash_ssn);
      uncheck(bank[b].r4, squash_ssn);
      uncheck(bank[b].r5, squash_ssn);
      uncheck(bank[b].r6, squash_ssn);
    end;
  end;
  if commit_valid then
    shift_all();
  end;

  -- memory BIST control
  if mbist = MBIST_HOLD & forall i: lane_t do !queue[i][0].valid end then
    mbist := MBIST_DRAIN;
    drain := DRAIN_CYCLES;
  elsif mbist = MBIST_DRAIN then
    if drain = 0 then
      mbist := MBIST_RUN;
      undefine drain;
    else
      drain := drain - 1;
    end;
  end;

  derive();
end;
end;

rule "memory BIST requested"
  mbist = MBIST_IDLE
==>
begin
  mbist := MBIST_HOLD;
  derive();
end;

rule "memory BIST done"
  mbist = MBIST_RUN
==>
begin
  mbist := MBIST_IDLE;
  derive();
end;
