-- SIZES
const
  PIPES: 2;
  KEYS: 3;           -- groups A, B, C, all in the one set
  WAYS: 2;
  QUEUED: 2;         -- samples behind the head that a probe can reach
  SAMPLES0: 3;       -- samples sent to partition 0
  SAMPLES1: 2;       -- samples sent to partition 1
  CREDITS: 3;        -- miss credits, also the depth of each miss FIFO
  ENTRIES: 2;        -- miss queue entries
  WINDOW: 4;         -- cycles a fill's key and mask drop stale misses
  SEND_DELAY: 1;     -- 1 sends a miss in the cycle after its compare, 0 in the compare cycle

type
  Pipe: 0..PIPES-1;
  Key: scalarset(KEYS);
  Way: 0..WAYS-1;
  Position: 1..QUEUED;
  Seq: 0..SAMPLES0-1;
  Count: 0..SAMPLES0;
  Credit: 0..CREDITS;
  FifoSlot: 0..CREDITS-1;
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  Age: 1..WINDOW-1;

  Source: enum { SRC_NONE, SRC_HEAD, SRC_PROBE };
  FillStage: enum { FILL_IDLE, FILL_READ, FILL_WRITE };
  EntryState: enum { FREE, OUTSTANDING, ARRIVED };

  Arrival: record
    valid: boolean;
    key: Key;
  end;

  Sample: record
    valid: boolean;
    key: Key;
    seq: Seq;
  end;

  TagWay: record
    valid: boolean;
    key: Key;
  end;

  TagWord: array [Way] of TagWay;

  Miss: record
    valid: boolean;
    key: Key;
    mark: boolean;
  end;

  Partition: record
    sent_samples: Count;
    results: Count;
    queue: array [Position] of Sample;
    head: Sample;
    missing: boolean;
    sent: boolean;
    probe: 0..QUEUED+1;          -- 0 not started, QUEUED+1 finished
    fresh: boolean;              -- the head has not been read yet
    source: Source;
    probe_key: Key;
    hint: Miss;                  -- probe result waiting one cycle to be sent
    tags: TagWord;
    rr: Way;
    fill_stage: FillStage;
    fill_key: Key;
    read_word: TagWord;
    miss: Miss;
    credits: Credit;
    credit_in: boolean;
  end;

  FillRecord: record
    mask: array [Pipe] of boolean;
    key: Key;
  end;

  QueueEntry: record
    state: EntryState;
    key: Key;
    mask: array [Pipe] of boolean;
  end;

  Compare: record
    valid: boolean;
    pipe: Pipe;
    key: Key;
    mark: boolean;
    match: array [Entry] of boolean;
  end;

  MissUnit: record
    input: array [Pipe] of Miss;
    fifo: array [Pipe] of array [FifoSlot] of Miss;
    fifo_count: array [Pipe] of Credit;
    arbiter: Pipe;
    q1: Compare;
    q2: Compare;
    entry: array [Entry] of QueueEntry;
    arrival: array [Entry] of Entry;
    arrival_count: EntryOrNone;
    drain_valid: boolean;
    drain_entry: Entry;
    fill_out: FillRecord;
    fill_age: array [Age] of FillRecord;
    credit: array [Pipe] of boolean;
  end;

  State: record
    part: array [Pipe] of Partition;
    unit: MissUnit;
  end;

var
  S: State;

-- FUNCTIONS
function Holds(word: TagWord; key: Key): boolean;
begin
  return exists w: Way do word[w].valid & word[w].key = key endexists;
end;

function FillAny(f: FillRecord): boolean;
begin
  return exists p: Pipe do f.mask[p] endexists;
end;

function FillHits(f: FillRecord; p: Pipe; key: Key): boolean;
begin
  return f.mask[p] & f.key = key;
end;

-- Fill records of ages 0 to WINDOW-1 checked against a miss in the input register
function InWindow(u: MissUnit; p: Pipe; key: Key): boolean;
begin
  if FillHits(u.fill_out, p, key) then
    return true;
  endif;
  return exists a: Age do FillHits(u.fill_age[a], p, key) endexists;
end;

procedure ClearMiss(var m: Miss);
begin
  m.valid := false;
  undefine m.key;
  m.mark := false;
end;

procedure ClearCompare(var c: Compare);
begin
  c.valid := false;
  undefine c.pipe;
  undefine c.key;
  c.mark := false;
  for e: Entry do
    c.match[e] := false;
  endfor;
end;

procedure ClearSample(var s: Sample);
begin
  s.valid := false;
  undefine s.key;
  undefine s.seq;
end;

procedure ClearFill(var f: FillRecord);
begin
  for p: Pipe do
    f.mask[p] := false;
  endfor;
  undefine f.key;
end;

-- PARTITION CYCLE
procedure PipeCycle(p: Pipe; incoming: Arrival; o: State; var n: Partition);
var
  q: Partition;
  fill_here: boolean;
  writing: boolean;
  hit: boolean;
  advance: boolean;
  missing_now: boolean;
  head_send: boolean;
  hint_send: boolean;
  first: boolean;
  forced: boolean;
  victim: Way;
  placed: boolean;
  candidate: Miss;
begin
  q := o.part[p];
  n := q;
  fill_here := o.unit.fill_out.mask[p];
  writing := q.fill_stage = FILL_WRITE;

  -- fill register
  if fill_here then
    if q.fill_stage = FILL_READ then
      error "fills to one partition in consecutive cycles";
    endif;
    n.fill_stage := FILL_READ;
    n.fill_key := o.unit.fill_out.key;
  elsif q.fill_stage = FILL_READ then
    n.fill_stage := FILL_WRITE;
  else
    n.fill_stage := FILL_IDLE;
    undefine n.fill_key;
  endif;

  -- compare
  hit := false;
  if q.source = SRC_HEAD then
    hit := Holds(q.tags, q.head.key);
  endif;
  advance := q.source = SRC_HEAD & hit;
  if q.source = SRC_HEAD then
    missing_now := !hit;
  else
    missing_now := q.missing;
  endif;

  -- miss register
  head_send := q.head.valid & !advance & !q.sent & q.credits > 0;
  if SEND_DELAY = 0 then
    head_send := head_send & missing_now;
  else
    head_send := head_send & q.missing;
  endif;
  if head_send & writing then
    if q.fill_key = q.head.key then
      head_send := false;
    endif;
  endif;
  ClearMiss(n.hint);
  if q.source = SRC_PROBE then
    if !Holds(q.tags, q.probe_key) then
      n.hint.valid := true;
      n.hint.key := q.probe_key;
    endif;
  endif;
  if SEND_DELAY = 0 then
    candidate := n.hint;
    ClearMiss(n.hint);
  else
    candidate := q.hint;
  endif;
  hint_send := !head_send & candidate.valid & q.credits > 0;
  if hint_send & writing then
    if q.fill_key = candidate.key then
      hint_send := false;
    endif;
  endif;
  n.miss.mark := false;
  if head_send then
    n.miss.valid := true;
    n.miss.key := q.head.key;
  elsif hint_send then
    n.miss.valid := true;
    n.miss.key := candidate.key;
  else
    ClearMiss(n.miss);
  endif;

  -- credits
  n.credits := q.credits;
  if head_send | hint_send then
    n.credits := n.credits - 1;
  endif;
  if q.credit_in then
    if n.credits = CREDITS then
      error "more credits returned than taken";
    endif;
    n.credits := n.credits + 1;
  endif;
  n.credit_in := o.unit.credit[p];

  -- head flags
  first := q.source = SRC_HEAD & q.probe = 0;
  forced := q.fill_stage != FILL_IDLE;
  n.missing := missing_now;
  n.sent := q.sent | head_send;
  if writing & q.head.valid then
    if q.fill_key = q.head.key then
      n.missing := false;
      n.sent := false;
    endif;
  endif;

  -- head moves on, queue shifts
  if advance then
    if q.head.seq != q.results then
      error "results out of order";
    endif;
    n.results := q.results + 1;
    n.head := q.queue[1];
    for i: Position do
      if i < QUEUED then
        n.queue[i] := q.queue[i + 1];
      else
        ClearSample(n.queue[i]);
      endif;
    endfor;
    n.missing := false;
    n.sent := false;
    n.probe := 0;
    n.fresh := true;
  endif;

  -- new sample, straight into an empty lookup register
  if incoming.valid then
    if !n.head.valid then
      n.head.valid := true;
      n.head.key := incoming.key;
      n.head.seq := q.sent_samples;
      n.fresh := true;
    else
      placed := false;
      for i: Position do
        if !placed & !n.queue[i].valid then
          n.queue[i].valid := true;
          n.queue[i].key := incoming.key;
          n.queue[i].seq := q.sent_samples;
          placed := true;
        endif;
      endfor;
      if !placed then
        error "queue overflow";
      endif;
    endif;
    n.sent_samples := q.sent_samples + 1;
  endif;

  -- tag bank operation
  undefine n.probe_key;
  n.source := SRC_NONE;
  undefine n.read_word;
  if q.fill_stage = FILL_READ then
    n.read_word := q.tags;
  elsif writing then
    if Holds(q.read_word, q.fill_key) then
      error "fill for a key that the set already holds";
    endif;
    if !q.read_word[0].valid then
      victim := 0;
    elsif !q.read_word[1].valid then
      victim := 1;
    else
      victim := q.rr;
      if q.head.valid then
        if q.read_word[victim].key = q.head.key then
          victim := 1 - victim;
        endif;
      endif;
    endif;
    if q.head.valid & q.read_word[victim].valid then
      if q.read_word[victim].key = q.head.key then
        error "fill evicts a group of the head";
      endif;
    endif;
    n.tags := q.read_word;
    n.tags[victim].valid := true;
    n.tags[victim].key := q.fill_key;
    n.rr := 1 - victim;
  endif;

  -- next lookup read
  -- The read never waits for this cycle's compare. After a head's first compare the sample at position 1 is read:
  -- it is the new head's read on a hit and the first probe on a miss. A replay reads the head again, and if the
  -- replay hits, that read is compared by nobody and the new head reads in the next free cycle.
  if first & !hit then
    if q.queue[1].valid then
      n.probe := 1;
      if !forced then
        n.source := SRC_PROBE;
        n.probe_key := q.queue[1].key;
        n.probe := 2;
      endif;
    else
      n.probe := QUEUED + 1;
      if !forced then
        n.source := SRC_HEAD;
      endif;
    endif;
  elsif first & hit then
    if !forced & q.queue[1].valid then
      n.source := SRC_HEAD;
      n.fresh := false;
    endif;
  elsif q.source = SRC_HEAD then
    if !forced & !hit then
      n.source := SRC_HEAD;
    endif;
  elsif q.head.valid & !forced then
    if !q.fresh & q.probe >= 1 & q.probe <= QUEUED then
      if q.queue[q.probe].valid then
        n.source := SRC_PROBE;
        n.probe_key := q.queue[q.probe].key;
        n.probe := q.probe + 1;
      else
        n.probe := QUEUED + 1;
        n.source := SRC_HEAD;
      endif;
    else
      n.source := SRC_HEAD;
      n.fresh := false;
    endif;
  endif;

  if !n.head.valid then
    ClearSample(n.head);
    n.fresh := true;
  endif;
end;

-- MISS UNIT CYCLE
procedure UnitCycle(l1: EntryOrNone; o: State; var n: MissUnit);
var
  u: MissUnit;
  drop: boolean;
  q2_moves: boolean;
  q2_alloc: boolean;
  q2_merge: boolean;
  target: Entry;
  freed: boolean;
  freed_entry: Entry;
  found: boolean;
  q1_moves: boolean;
  chosen: Pipe;
  count: Credit;
begin
  u := o.unit;
  n := u;

  -- fill records
  n.fill_age[1] := u.fill_out;
  for a: Age do
    if a > 1 then
      n.fill_age[a] := u.fill_age[a - 1];
    endif;
  endfor;

  -- Q2 decision
  q2_moves := false;
  q2_alloc := false;
  q2_merge := false;
  undefine target;
  if u.q2.valid then
    drop := u.q2.mark | FillHits(u.fill_out, u.q2.pipe, u.q2.key);
    if drop then
      q2_moves := true;
    elsif exists e: Entry do u.q2.match[e] endexists then
      for e: Entry do
        if u.q2.match[e] then
          if u.entry[e].state = FREE | u.entry[e].key != u.q2.key then
            error "merge into an entry of another key";
          endif;
          target := e;
        endif;
      endfor;
      n.entry[target].mask[u.q2.pipe] := true;
      q2_merge := true;
      q2_moves := true;
    else
      found := false;
      for e: Entry do
        if !found & u.entry[e].state = FREE then
          target := e;
          found := true;
        endif;
      endfor;
      if found then
        for e: Entry do
          if u.entry[e].state != FREE & u.entry[e].key = u.q2.key then
            error "miss queue holds a key twice";
          endif;
        endfor;
        n.entry[target].state := OUTSTANDING;
        n.entry[target].key := u.q2.key;
        for p: Pipe do
          n.entry[target].mask[p] := p = u.q2.pipe;
        endfor;
        q2_alloc := true;
        q2_moves := true;
      endif;
    endif;
  endif;

  -- drain output register and release of the entry
  freed := false;
  undefine freed_entry;
  ClearFill(n.fill_out);
  if u.drain_valid then
    freed := true;
    freed_entry := u.drain_entry;
    n.fill_out.mask := u.entry[freed_entry].mask;
    n.fill_out.key := u.entry[freed_entry].key;
    if q2_merge then
      if target = freed_entry then
        n.fill_out.mask[u.q2.pipe] := true;
      endif;
    endif;
    n.entry[freed_entry].state := FREE;
    undefine n.entry[freed_entry].key;
    for p: Pipe do
      n.entry[freed_entry].mask[p] := false;
    endfor;
  endif;

  -- drain read, at most one every two cycles
  n.drain_valid := false;
  undefine n.drain_entry;
  count := u.arrival_count;
  if !u.drain_valid & u.arrival_count > 0 then
    n.drain_valid := true;
    n.drain_entry := u.arrival[0];
    for i: Entry do
      if i + 1 < u.arrival_count then
        n.arrival[i] := u.arrival[i + 1];
      else
        undefine n.arrival[i];
      endif;
    endfor;
    count := count - 1;
  endif;

  -- L1 fill, any order and any latency
  if l1 != ENTRIES then
    n.entry[l1].state := ARRIVED;
    n.arrival[count] := l1;
    count := count + 1;
  endif;
  n.arrival_count := count;

  -- Q1 to Q2, with the match vector corrected
  q1_moves := false;
  if !u.q2.valid | q2_moves then
    if u.q1.valid then
      n.q2 := u.q1;
      n.q2.mark := u.q1.mark | FillHits(u.fill_out, u.q1.pipe, u.q1.key);
      for e: Entry do
        n.q2.match[e] := u.entry[e].state != FREE & u.entry[e].key = u.q1.key;
        if freed & e = freed_entry then
          n.q2.match[e] := false;
        endif;
      endfor;
      if q2_alloc & u.q2.key = u.q1.key then
        n.q2.match[target] := true;
      endif;
      q1_moves := true;
    else
      ClearCompare(n.q2);
    endif;
  else
    n.q2.mark := u.q2.mark | FillHits(u.fill_out, u.q2.pipe, u.q2.key);
    if freed then
      n.q2.match[freed_entry] := false;
    endif;
  endif;

  -- arbiter into Q1
  for p: Pipe do
    n.credit[p] := false;
  endfor;
  if !u.q1.valid | q1_moves then
    ClearCompare(n.q1);
    found := false;
    undefine chosen;
    for i: Pipe do
      if !found & u.fifo_count[(u.arbiter + i) % PIPES] > 0 then
        chosen := (u.arbiter + i) % PIPES;
        found := true;
      endif;
    endfor;
    if found then
      n.q1.valid := true;
      n.q1.pipe := chosen;
      n.q1.key := u.fifo[chosen][0].key;
      n.q1.mark := u.fifo[chosen][0].mark | FillHits(u.fill_out, chosen, u.fifo[chosen][0].key);
      n.credit[chosen] := true;
      n.arbiter := (chosen + 1) % PIPES;
    endif;
  else
    n.q1.mark := u.q1.mark | FillHits(u.fill_out, u.q1.pipe, u.q1.key);
  endif;

  -- miss FIFOs and input registers
  for p: Pipe do
    count := u.fifo_count[p];
    for i: FifoSlot do
      if i < count then
        n.fifo[p][i].mark := u.fifo[p][i].mark | FillHits(u.fill_out, p, u.fifo[p][i].key);
      endif;
    endfor;
    if n.credit[p] then
      for i: FifoSlot do
        if i < CREDITS - 1 then
          n.fifo[p][i] := n.fifo[p][i + 1];
        endif;
      endfor;
      ClearMiss(n.fifo[p][CREDITS - 1]);
      count := count - 1;
    endif;
    if u.input[p].valid then
      if count = CREDITS then
        error "miss FIFO overflow";
      endif;
      n.fifo[p][count] := u.input[p];
      n.fifo[p][count].mark := InWindow(u, p, u.input[p].key);
      count := count + 1;
    endif;
    n.fifo_count[p] := count;
    n.input[p] := o.part[p].miss;
  endfor;
end;

-- RESET
startstate "reset"
begin
  for p: Pipe do
    S.part[p].sent_samples := 0;
    S.part[p].results := 0;
    for i: Position do
      ClearSample(S.part[p].queue[i]);
    endfor;
    ClearSample(S.part[p].head);
    S.part[p].missing := false;
    S.part[p].sent := false;
    S.part[p].probe := 0;
    S.part[p].fresh := true;
    S.part[p].source := SRC_NONE;
    undefine S.part[p].probe_key;
    for w: Way do
      S.part[p].tags[w].valid := false;
      undefine S.part[p].tags[w].key;
    endfor;
    S.part[p].rr := 0;
    S.part[p].fill_stage := FILL_IDLE;
    undefine S.part[p].fill_key;
    undefine S.part[p].read_word;
    ClearMiss(S.part[p].miss);
    ClearMiss(S.part[p].hint);
    S.part[p].credits := CREDITS;
    S.part[p].credit_in := false;

    ClearMiss(S.unit.input[p]);
    for i: FifoSlot do
      ClearMiss(S.unit.fifo[p][i]);
    endfor;
    S.unit.fifo_count[p] := 0;
    S.unit.credit[p] := false;
  endfor;
  S.unit.arbiter := 0;
  ClearCompare(S.unit.q1);
  ClearCompare(S.unit.q2);
  for e: Entry do
    S.unit.entry[e].state := FREE;
    undefine S.unit.entry[e].key;
    for p: Pipe do
      S.unit.entry[e].mask[p] := false;
    endfor;
    undefine S.unit.arrival[e];
  endfor;
  S.unit.arrival_count := 0;
  S.unit.drain_valid := false;
  undefine S.unit.drain_entry;
  ClearFill(S.unit.fill_out);
  for a: Age do
    ClearFill(S.unit.fill_age[a]);
  endfor;
end;

-- ONE CLOCK CYCLE
-- A cycle's inputs are a new sample for either partition, with its key, and the entry that the L1 answers
-- (ENTRIES for none).
function Budget(p: Pipe): Count;
begin
  if p = 0 then
    return SAMPLES0;
  endif;
  return SAMPLES1;
end;

function CanSend(p: Pipe): boolean;
begin
  return S.part[p].sent_samples < Budget(p) & !S.part[p].queue[QUEUED].valid;
end;

function None(): Arrival;
var
  a: Arrival;
begin
  a.valid := false;
  undefine a.key;
  return a;
end;

function Some(k: Key): Arrival;
var
  a: Arrival;
begin
  a.valid := true;
  a.key := k;
  return a;
end;

function CanAnswer(l1: EntryOrNone): boolean;
begin
  return l1 = ENTRIES | S.unit.entry[l1].state = OUTSTANDING;
end;

procedure Cycle(a0: Arrival; a1: Arrival; l1: EntryOrNone);
var
  o: State;
begin
  o := S;
  PipeCycle(0, a0, o, S.part[0]);
  PipeCycle(1, a1, o, S.part[1]);
  UnitCycle(l1, o, S.unit);
end;

ruleset l1: EntryOrNone do
  rule "cycle" CanAnswer(l1) ==>
  begin
    Cycle(None(), None(), l1);
  end;
endruleset;

ruleset k0: Key; l1: EntryOrNone do
  rule "cycle, sample to partition 0" CanAnswer(l1) & CanSend(0) ==>
  begin
    Cycle(Some(k0), None(), l1);
  end;
endruleset;

ruleset k1: Key; l1: EntryOrNone do
  rule "cycle, sample to partition 1" CanAnswer(l1) & CanSend(1) ==>
  begin
    Cycle(None(), Some(k1), l1);
  end;
endruleset;

ruleset k0: Key; k1: Key; l1: EntryOrNone do
  rule "cycle, samples to both" CanAnswer(l1) & CanSend(0) & CanSend(1) ==>
  begin
    Cycle(Some(k0), Some(k1), l1);
  end;
endruleset;

-- PROPERTIES
invariant "a set holds a key twice"
  forall p: Pipe do
    !(S.part[p].tags[0].valid & S.part[p].tags[1].valid & S.part[p].tags[0].key = S.part[p].tags[1].key)
  endforall;

invariant "the miss queue holds a key twice"
  forall e: Entry do forall f: Entry do
    (e < f & S.unit.entry[e].state != FREE & S.unit.entry[f].state != FREE) -> S.unit.entry[e].key != S.unit.entry[f].key
  endforall endforall;

-- A sent miss of the head is somewhere on its way, or its fill is.
invariant "a miss of the head is lost"
  forall p: Pipe do
    (S.part[p].head.valid & S.part[p].sent) ->
    (
      (S.part[p].miss.valid & S.part[p].miss.key = S.part[p].head.key) |
      (S.unit.input[p].valid & S.unit.input[p].key = S.part[p].head.key) |
      (exists i: FifoSlot do i < S.unit.fifo_count[p] & S.unit.fifo[p][i].key = S.part[p].head.key endexists) |
      (S.unit.q1.valid & S.unit.q1.pipe = p & S.unit.q1.key = S.part[p].head.key) |
      (S.unit.q2.valid & S.unit.q2.pipe = p & S.unit.q2.key = S.part[p].head.key) |
      (exists e: Entry do
        S.unit.entry[e].state != FREE & S.unit.entry[e].key = S.part[p].head.key & S.unit.entry[e].mask[p]
      endexists) |
      FillHits(S.unit.fill_out, p, S.part[p].head.key) |
      (S.part[p].fill_stage != FILL_IDLE & S.part[p].fill_key = S.part[p].head.key)
    )
  endforall;

invariant "a sent group of the head is already present"
  forall p: Pipe do
    (S.part[p].head.valid & S.part[p].sent) -> !Holds(S.part[p].tags, S.part[p].head.key)
  endforall;

liveness "every sample completes"
  forall p: Pipe do S.part[p].results = Budget(p) endforall;
