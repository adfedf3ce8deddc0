const
  WAYS: 2;
  WINDOW: 2;
  KEYS: 2;
  SLOTS: 2;
  SSNS: 4;
  IN_FLIGHT: 2;

  -- weakened rules, all 0 in the shipped model
  WAY_STATE_AT_WRITE: 0;
  SRAM_OVER_WINDOW: 0;

  -- events: none, commit, squash at offset 0..SLOTS, of which only squashes of a store in flight are used
  EVENTS: 3 + SLOTS;

type
  way_t: 0..WAYS-1;
  window_t: 0..WINDOW-1;
  key_t: 0..KEYS-1;
  slot_t: 0..SLOTS-1;
  ssn_t: 0..SSNS-1;
  count_t: 0..SLOTS;
  doom_t: 0..2;
  byte_t: 0..1;
  mask_t: 0..3;
  event_t: 0..EVENTS-1;
  slots_t: array[slot_t] of boolean;
  decision_t: enum { DECISION_DROP, DECISION_MERGE, DECISION_ALLOCATE, DECISION_SPILL };

  -- data holds one bit per byte, 0 where the mask is 0
  word_t: record
    key: key_t;
    ssn: ssn_t;
    mask: mask_t;
    data: mask_t;
  end;

  access_t: record
    valid: boolean;
    store: boolean;
    word: word_t;
    waited: boolean;
    doomed: boolean;
    doom: doom_t;
  end;

  write_t: record
    valid: boolean;
    way: way_t;
    word: word_t;
  end;

  window_entry_t: record
    valid: boolean;
    way: way_t;
    word: word_t;
  end;

  element_t: record
    valid: boolean;
    word: word_t;
    doomed: boolean;
    doom: doom_t;
  end;

  mark_t: record
    valid: boolean;
    ssn: ssn_t;
    doomed: boolean;
    doom: doom_t;
  end;

var
  -- bank pipeline
  r2: access_t;
  r3: access_t;
  r4: write_t;
  r5: write_t;
  way_valid: array[way_t] of boolean;
  way_slot: array[way_t] of slot_t;
  sram: array[way_t] of word_t;
  window: array[window_t] of window_entry_t;
  spilled: slots_t;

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

  -- stores in flight as the core sees them, numbered from the oldest, which is always SSN 0
  stores: count_t;

  -- the set as the interface describes it, delayed to cycle 3
  element: array[way_t] of element_t;
  mark: array[slot_t] of mark_t;

  -- stores freed by the event in the live set pipeline, by slot
  gone: slots_t;
  gone_ssn: array[slot_t] of ssn_t;

  -- functions of the state above, kept to make the guards cheap
  quiet: boolean;
  pending_in: slots_t;
  busy: 0..3;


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

function has_byte(m: mask_t; i: byte_t): boolean;
begin
  return (m >> i) % 2 = 1;
end;

function byte_of(d: mask_t; i: byte_t): mask_t;
begin
  return (d >> i) % 2;
end;

function with_byte(d: mask_t; i: byte_t; b: mask_t): mask_t;
begin
  return d - byte_of(d, i) * (1 << i) + b * (1 << i);
end;

function join(a: mask_t; b: mask_t): mask_t;
var r: mask_t;
begin
  r := 0;
  for i: byte_t do
    if has_byte(a, i) | has_byte(b, i) then
      r := r + (1 << i);
    end;
  end;
  return r;
end;

-- the bytes of the new data where the new mask is set, the old data elsewhere
function overlay(old: mask_t; m: mask_t; new: mask_t): mask_t;
var r: mask_t;
begin
  r := old;
  for i: byte_t do
    if has_byte(m, i) then
      r := with_byte(r, i, byte_of(new, i));
    end;
  end;
  return r;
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

function event_commit(e: event_t): boolean;
begin
  return e = 1;
end;

function event_squash(e: event_t): boolean;
begin
  return e >= 2;
end;

function event_offset(e: event_t): count_t;
begin
  return e - 2;
end;

procedure derive();
var h: ssn_t;
begin
  quiet := !commit_valid & !squash_valid & !exists s: slot_t do free_q[s] end;
  h := head;
  free_set(pending_in, h, commit_valid, commit_ssn, squash_valid, squash_ssn);
  busy := (r2.valid ? 1 : 0) + (r3.valid ? 1 : 0) + (r4.valid ? 1 : 0);
end;

procedure clear_access(var x: access_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_write(var x: write_t);
begin
  undefine x;
  x.valid := false;
end;

-- the SRAM copy of a way is stale while the insert in cycle 4 writes it, and X while the one in cycle 5 did
function excluded(w: way_t): boolean;
begin
  return (r4.valid & r4.way = w) | (r5.valid & r5.way = w);
end;

-- reference items freed by an event whose local cycle is this one are no longer visible
function visible(e: element_t): boolean;
begin
  return e.valid & !(e.doomed & e.doom = 0);
end;

function marked(m: mark_t): boolean;
begin
  return m.valid & !(m.doomed & m.doom = 0);
end;

procedure doom_access(var x: access_t; s: slot_t);
begin
  if x.valid & x.store & !x.doomed & slot_of(x.word.ssn) = s then
    x.doomed := true;
    x.doom := 2;
  end;
end;

procedure age_access(var x: access_t);
begin
  if x.valid & x.store & x.doomed then
    if x.doom = 0 then
      error "an insert of a freed store outlives its free event";
    end;
    x.doom := x.doom - 1;
  end;
end;

-- the store in flight in slot s is freed by an event presented this cycle
procedure free_store(s: slot_t; ssn: ssn_t);
begin
  gone[s] := true;
  gone_ssn[s] := ssn;
  doom_access(r2, s);
  doom_access(r3, s);
  for w: way_t do
    if element[w].valid & !element[w].doomed & slot_of(element[w].word.ssn) = s then
      element[w].doomed := true;
      element[w].doom := 2;
    end;
  end;
  if mark[s].valid & !mark[s].doomed then
    mark[s].doomed := true;
    mark[s].doom := 2;
  end;
end;

procedure shift_ssn(var x: ssn_t);
begin
  x := (x + SSNS - 1) % SSNS;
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
var m: mark_t;
begin
  for s: slot_t do
    if gone[s] then
      shift_ssn(gone_ssn[s]);
    end;
  end;
  if r2.valid then
    shift_ssn(r2.word.ssn);
  end;
  if r3.valid then
    shift_ssn(r3.word.ssn);
  end;
  if r4.valid then
    shift_ssn(r4.word.ssn);
  end;
  for w: way_t do
    if way_valid[w] then
      way_slot[w] := (way_slot[w] + SLOTS - 1) % SLOTS;
    end;
    if !isundefined(sram[w].ssn) then
      shift_ssn(sram[w].ssn);
    end;
    if element[w].valid then
      shift_ssn(element[w].word.ssn);
    end;
  end;
  for j: window_t do
    if window[j].valid then
      shift_ssn(window[j].word.ssn);
    end;
  end;
  m := mark[0];
  for s: slot_t do
    if s < SLOTS - 1 then
      mark[s] := mark[s + 1];
    end;
  end;
  mark[SLOTS - 1] := m;
  for s: slot_t do
    if mark[s].valid then
      shift_ssn(mark[s].ssn);
    end;
  end;
  shift_slots(spilled);
  if commit_valid then
    shift_ssn(commit_ssn);
  end;
  if squash_valid then
    shift_ssn(squash_ssn);
  end;
  shift_ssn(head);
  shift_ssn(head_b);
  shift_slots(live);
  shift_slots(live_b);
  shift_slots(free_q);
  shift_slots(free_b);
end;


startstate
begin
  clear_access(r2);
  clear_access(r3);
  clear_write(r4);
  clear_write(r5);
  for w: way_t do
    way_valid[w] := false;
    undefine way_slot[w];
    undefine sram[w];
    undefine element[w];
    element[w].valid := false;
  end;
  for j: window_t do
    undefine window[j];
    window[j].valid := false;
  end;
  commit_valid := false;
  undefine commit_ssn;
  squash_valid := false;
  undefine squash_ssn;
  for s: slot_t do
    spilled[s] := false;
    live[s] := false;
    free_q[s] := false;
    live_b[s] := false;
    free_b[s] := false;
    undefine mark[s];
    mark[s].valid := false;
    gone[s] := false;
    undefine gone_ssn[s];
  end;
  head := 0;
  head_b := 0;
  stores := 0;
  derive();
end;


-- one clock cycle, with the access that enters R2 at its end and the event presented in it
procedure cycle(arrival: access_t; event: event_t)
var
  x: access_t;
  written: write_t;
  decided: write_t;
  word: word_t;
  target: way_t;
  found: boolean;
  decision: decision_t;
  expected: decision_t;
  spot: way_t;
  best: ssn_t;
  d: ssn_t;
  mask: mask_t;
  data: mask_t;
  ref_mask: mask_t;
  ref_data: mask_t;
  replay: boolean;
  ref_replay: boolean;
  set: slots_t;
  f: slots_t;
  h: ssn_t;
  o: count_t;
begin
  -- cycle 4: the SRAM write of r4 lands at the end of the cycle, unless the free event drops it
  written := r4;
  if written.valid & free_b[slot_of(written.word.ssn)] then
    clear_write(written);
  end;
  clear_write(decided);

  -- cycle 3
  x := r3;
  if x.valid & x.store then
    -- each written byte takes the complement of the byte it overwrites in the reference, so
    -- a stale copy always differs, and a new byte starts from the parity of the SSN
    x.word.data := 0;
    for i: byte_t do
      if has_byte(x.word.mask, i) & x.word.key = 0 then
        x.word.data := with_byte(x.word.data, i, 1 - x.word.ssn % 2);
        for w: way_t do
          if visible(element[w]) & element[w].word.key = x.word.key & element[w].word.ssn = x.word.ssn
           & has_byte(element[w].word.mask, i) then
            x.word.data := with_byte(x.word.data, i, 1 - byte_of(element[w].word.data, i));
          end;
        end;
      end;
    end;
    word := x.word;

    -- reference
    if x.doomed & x.doom = 0 then
      expected := DECISION_DROP;
    else
      found := false;
      undefine spot;
      for w: way_t do
        if visible(element[w]) & element[w].word.key = word.key & element[w].word.ssn = word.ssn then
          found := true;
          spot := w;
        end;
      end;
      if found then
        expected := DECISION_MERGE;
        element[spot].word.data := overlay(element[spot].word.data, word.mask, word.data);
        element[spot].word.mask := join(element[spot].word.mask, word.mask);
      else
        for w: way_t do
          if !found & !visible(element[w]) then
            found := true;
            spot := w;
          end;
        end;
        if found then
          expected := DECISION_ALLOCATE;
          element[spot].valid := true;
          element[spot].word := word;
          element[spot].doomed := x.doomed;
          if x.doomed then
            element[spot].doom := x.doom;
          else
            undefine element[spot].doom;
          end;
        else
          expected := DECISION_SPILL;
          if !marked(mark[slot_of(word.ssn)]) then
            mark[slot_of(word.ssn)].valid := true;
            mark[slot_of(word.ssn)].ssn := word.ssn;
            mark[slot_of(word.ssn)].doomed := x.doomed;
            if x.doomed then
              mark[slot_of(word.ssn)].doom := x.doom;
            else
              undefine mark[slot_of(word.ssn)].doom;
            end;
          end;
        end;
      end;
    end;

    -- bank
    if free_b[slot_of(word.ssn)] then
      decision := DECISION_DROP;
    else
      found := false;
      undefine target;
      for j: window_t do
        if !found & window[j].valid & window[j].word.key = word.key & window[j].word.ssn = word.ssn then
          found := true;
          target := window[j].way;
          word.mask := join(window[j].word.mask, x.word.mask);
          word.data := overlay(window[j].word.data, x.word.mask, x.word.data);
        end;
      end;
      for w: way_t do
        if !found & way_valid[w] & !excluded(w) & r5.valid & r5.way = w then
          error "an insert compares the X word of a way written on the same edge";
        end;
        if !found & way_valid[w] & !excluded(w) & sram[w].key = word.key & sram[w].ssn = word.ssn then
          found := true;
          target := w;
          word.mask := join(sram[w].mask, x.word.mask);
          word.data := overlay(sram[w].data, x.word.mask, x.word.data);
        end;
      end;
      if found then
        decision := DECISION_MERGE;
      else
        for w: way_t do
          if !found & (!way_valid[w] | !live_b[way_slot[w]]) then
            found := true;
            target := w;
          end;
        end;
        if found then
          decision := DECISION_ALLOCATE;
          if r4.valid & r4.way = target & !free_b[slot_of(r4.word.ssn)] then
            error "two inserts take one way";
          end;
        else
          decision := DECISION_SPILL;
        end;
      end;
    end;

    if decision != expected then
      error "the bank decides an insert differently from the reference";
    end;

    if decision = DECISION_MERGE | decision = DECISION_ALLOCATE then
      if WAY_STATE_AT_WRITE = 0 then
        way_valid[target] := true;
        way_slot[target] := slot_of(word.ssn);
      end;
      decided.valid := true;
      decided.way := target;
      decided.word := word;
      for j: window_t do
        if j < WINDOW - 1 then
          window[WINDOW - 1 - j] := window[WINDOW - 2 - j];
        end;
      end;
      window[0].valid := true;
      window[0].way := target;
      window[0].word := word;
    elsif decision = DECISION_SPILL then
      spilled[slot_of(word.ssn)] := true;
    end;

  elsif x.valid then
    -- bank: byte-wise youngest older candidate, window entries newest first, then the way copies
    mask := 0;
    data := 0;
    for i: byte_t do
      found := false;
      best := 0;
      if SRAM_OVER_WINDOW = 1 then
        for w: way_t do
          if way_valid[w] & live_b[way_slot[w]] & slot_older(way_slot[w], x.word.ssn, head_b) then
            if r5.valid & r5.way = w then
              error "a lookup compares the X word of a way written on the same edge";
            end;
            if isundefined(sram[w].key) then
              error "a lookup compares a way before its first write";
            end;
            if sram[w].key = x.word.key & older(sram[w].ssn, x.word.ssn) & has_byte(sram[w].mask, i) then
              d := distance(x.word.ssn, sram[w].ssn);
              if !found | d < best then
                found := true;
                best := d;
                data := with_byte(data, i, byte_of(sram[w].data, i));
              end;
            end;
          end;
        end;
      end;
      for j: window_t do
        if window[j].valid & window[j].word.key = x.word.key & live_b[slot_of(window[j].word.ssn)]
         & older(window[j].word.ssn, x.word.ssn) & has_byte(window[j].word.mask, i) then
          d := distance(x.word.ssn, window[j].word.ssn);
          if !found | d < best then
            found := true;
            best := d;
            data := with_byte(data, i, byte_of(window[j].word.data, i));
          end;
        end;
      end;
      if SRAM_OVER_WINDOW = 0 then
        for w: way_t do
          if way_valid[w] & !excluded(w) & r5.valid & r5.way = w then
            error "a lookup compares the X word of a way written on the same edge";
          end;
          if way_valid[w] & !excluded(w) & live_b[way_slot[w]] & sram[w].key = x.word.key
           & older(sram[w].ssn, x.word.ssn) & has_byte(sram[w].mask, i) then
            d := distance(x.word.ssn, sram[w].ssn);
            if !found | d < best then
              found := true;
              best := d;
              data := with_byte(data, i, byte_of(sram[w].data, i));
            end;
          end;
        end;
      end;
      if found then
        mask := with_byte(mask, i, 1);
      end;
    end;
    replay := exists s: slot_t do spilled[s] & live_b[s] & slot_older(s, x.word.ssn, head_b) end;

    -- reference
    ref_mask := 0;
    ref_data := 0;
    for i: byte_t do
      found := false;
      best := 0;
      for w: way_t do
        if visible(element[w]) & element[w].word.key = x.word.key & older(element[w].word.ssn, x.word.ssn)
         & has_byte(element[w].word.mask, i) then
          d := distance(x.word.ssn, element[w].word.ssn);
          if !found | d < best then
            found := true;
            best := d;
            ref_data := with_byte(ref_data, i, byte_of(element[w].word.data, i));
          end;
        end;
      end;
      if found then
        ref_mask := with_byte(ref_mask, i, 1);
      end;
    end;
    ref_replay := exists s: slot_t do marked(mark[s]) & older(mark[s].ssn, x.word.ssn) end;

    if replay != ref_replay then
      error "lookup replay differs from the reference";
    end;
    if !replay & (mask != ref_mask | data != ref_data) then
      error "lookup bytes differ from the reference";
    end;
  end;

  -- end of cycles 3 and 4
  if written.valid then
    if WAY_STATE_AT_WRITE = 1 then
      way_valid[written.way] := true;
      way_slot[written.way] := slot_of(written.word.ssn);
    end;
    sram[written.way] := written.word;
    r5.valid := true;
    r5.way := written.way;
    undefine r5.word;
  else
    clear_write(r5);
  end;
  r4 := decided;

  -- free event
  for w: way_t do
    if way_valid[w] & free_b[way_slot[w]] then
      way_valid[w] := false;
      undefine way_slot[w];
      undefine sram[w];
    end;
  end;
  for j: window_t do
    if window[j].valid & free_b[slot_of(window[j].word.ssn)] then
      undefine window[j];
      window[j].valid := false;
    end;
  end;
  for s: slot_t do
    if free_b[s] then
      spilled[s] := false;
    end;
  end;

  -- cycle 2
  x := r2;
  if x.valid & x.store & x.waited & free_b[slot_of(x.word.ssn)] then
    clear_access(r3);
  else
    r3 := x;
  end;

  -- cycle 1: the arrival loaded into R2
  for t: slot_t do
    set[t] := false;
  end;
  r2 := arrival;
  if arrival.valid & arrival.store then
    if !arrival.waited then
      set[slot_of(arrival.word.ssn)] := true;
    end;
    if !arrival.doomed & arrival.word.ssn = stores then
      stores := stores + 1;
    end;
  end;

  -- live set
  h := head;
  free_set(f, h, commit_valid, commit_ssn, squash_valid, squash_ssn);
  live_b := live;
  head_b := head;
  free_b := free_q;
  for s: slot_t do
    live[s] := (live[s] | set[s]) & !f[s];
  end;
  head := h;
  free_q := f;

  -- reference items freed this cycle leave, the others move one cycle closer to their free event
  for w: way_t do
    if element[w].valid & element[w].doomed then
      if element[w].doom = 0 then
        undefine element[w];
        element[w].valid := false;
      else
        element[w].doom := element[w].doom - 1;
      end;
    end;
  end;
  if !element[0].valid & element[1].valid then
    element[0] := element[1];
    undefine element[1];
    element[1].valid := false;
  end;
  for s: slot_t do
    if mark[s].valid & mark[s].doomed then
      if mark[s].doom = 0 then
        undefine mark[s];
        mark[s].valid := false;
      else
        mark[s].doom := mark[s].doom - 1;
      end;
    end;
  end;
  age_access(r2);
  age_access(r3);

  if !commit_valid & !squash_valid & !exists t: slot_t do free_q[t] end then
    for t: slot_t do
      gone[t] := false;
      undefine gone_ssn[t];
    end;
  end;

  -- commit and squash presented this cycle, the commit first
  commit_valid := event_commit(event);
  squash_valid := event_squash(event);
  undefine commit_ssn;
  undefine squash_ssn;
  if commit_valid then
    commit_ssn := 0;
    free_store(0, 0);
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
        free_store(slot_of(squash_ssn + j - o), squash_ssn + j - o);
      end;
    end;
    stores := o;
  end;
  if commit_valid then
    shift_all();
  end;

  derive();
end;


-- an insert at offset stores takes the next SSN, and only one event is in the live set at a time
ruleset event: event_t do
  rule "no access"
    event = 0 | (quiet & (event = 1 -> stores > 0) & (event >= 2 -> event <= stores + 1))
  ==>
  var x: access_t;
  begin
    clear_access(x);
    cycle(x, event);
  end;

  ruleset age: count_t do
    rule "lookup"
      busy < IN_FLIGHT & age <= stores
      & (event = 0 | (quiet & (event = 1 -> stores > 0) & (event >= 2 -> event <= stores + 1)))
    ==>
    var x: access_t;
    begin
      undefine x;
      x.valid := true;
      x.store := false;
      x.word.key := 0;
      x.word.ssn := age;
      cycle(x, event);
    end;
  end;

  -- key 1 only fills the set, with whole words of zero
  ruleset offset: slot_t; waited: boolean; key: key_t; wide: boolean do
    rule "insert"
      busy < IN_FLIGHT & offset <= stores & !pending_in[offset] & (key = 0 | wide)
      & (!waited | (live[offset] & !free_q[offset] & exists t: slot_t do free_q[t] end))
      & (event = 0 | (quiet & (event = 1 -> stores > 0) & (event >= 2 -> event <= stores + 1)))
    ==>
    var x: access_t;
    begin
      undefine x;
      x.valid := true;
      x.store := true;
      x.word.key := key;
      x.word.ssn := offset;
      x.word.mask := wide ? 3 : 1;
      x.waited := waited;
      x.doomed := false;
      cycle(x, event);
    end;
  end;

  -- an insert accepted in or before the cycle of the pending event that freed its store,
  -- not waited and waited while the event is in the input register, waited one cycle later
  ruleset slot: slot_t; stage: 0..2 do
    rule "insert of a freed store"
      busy < IN_FLIGHT & gone[slot] & ((stage <= 1) = (commit_valid | squash_valid))
      & (event = 0 | (quiet & (event = 1 -> stores > 0) & (event >= 2 -> event <= stores + 1)))
    ==>
    var x: access_t;
    begin
      undefine x;
      x.valid := true;
      x.store := true;
      x.word.key := 0;
      x.word.ssn := gone_ssn[slot];
      x.word.mask := 1;
      x.waited := stage != 0;
      x.doomed := true;
      x.doom := stage = 2 ? 1 : 2;
      cycle(x, event);
    end;
  end;
end;
