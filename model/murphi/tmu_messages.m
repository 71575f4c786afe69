-- SIZES
const
  PIPES: 2;
  KEYS: 2;           -- group A of slot 0 and group B of slot 1, in the one set
  WAYS: 2;
  SAMPLES: 2;        -- samples sent to each partition
  CREDITS: 2;        -- miss credits, also the depth of each miss FIFO
  ENTRIES: 2;        -- miss queue entries, also staging rows
  SRAMS: 2;          -- ping-pong staging memories

type
  Pipe: scalarset(PIPES);
  Key: 1..KEYS;
  Way: 0..WAYS-1;
  Count: 0..SAMPLES;
  Seq: 0..SAMPLES-1;
  Credit: 0..CREDITS;
  FifoSlot: 0..CREDITS-1;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Sram: 0..SRAMS-1;
  Version: 0..1;     -- descriptor version of slot 0

  EntryState: enum { FREE, WAITING, ISSUED, ARRIVED };
  Walk: enum { NO_WALK, RESET_WALK, CONFIG_WALK };
  Config: enum { RUNNING, CONFIG_WAIT, CONFIG_WALKING };

  -- a group's data is named by its key and the descriptor it was fetched under
  Data: record
    key: Key;
    version: Version;
  end;

  Sample: record
    valid: boolean;
    key: Key;
    seq: Seq;
  end;

  TagWay: record
    valid: boolean;
    data: Data;
  end;

  Miss: record
    key: Key;
    stale: boolean;   -- sent before a fill of its key already on its way to the partition was written
  end;

  Fill: record
    valid: boolean;
    data: Data;
  end;

  Partition: record
    sent_samples: Count;
    next_result: Count;
    head: Sample;
    next: Sample;                -- the sample behind the head, reached by a probe
    sent: boolean;
    probed: boolean;
    tags: array [Way] of TagWay;
    walk: Walk;
    credits: Credit;
    fill: Fill;                  -- fill on its way from the drain, written next
  end;

  QueueEntry: record
    state: EntryState;
    key: Key;
    mask: array [Pipe] of boolean;
    version: Version;            -- descriptor version when the request was made
  end;

  Request: record
    valid: boolean;
    data: Data;
  end;

  Row: record
    valid: boolean;
    data: Data;
  end;

  Arrival: record
    id: Entry;
    sram: Sram;
  end;

var
  part: array [Pipe] of Partition;
  fifo: array [Pipe] of array [FifoSlot] of Miss;
  fifo_count: array [Pipe] of Credit;
  credit_back: array [Pipe] of Credit;       -- credits on their way to the partition
  entry: array [Entry] of QueueEntry;
  order: array [Entry] of Entry;             -- allocated ids, oldest first
  order_count: EntryCount;
  l1: array [Entry] of Request;              -- requests the L1 holds, by id
  l1_old: array [Entry] of Request;          -- requests made before the last reset
  issued_since_reset: boolean;
  staging: array [Sram] of array [Entry] of Row;
  arrival: array [Entry] of Arrival;
  arrival_count: EntryCount;
  draining: boolean;
  drain_id: Entry;
  drain_sram: Sram;
  config: Config;
  version: Version;
  resets_left: 0..1;
  configs_left: 0..1;
  strays_left: 0..1;

-- FUNCTIONS
function SlotOf(k: Key): 0..1;
begin
  if k = KEYS then
    return 1;
  endif;
  return 0;
end;

function Current(k: Key): Version;
begin
  if SlotOf(k) = 0 then
    return version;
  endif;
  return 0;
end;

function Holds(p: Pipe; k: Key): boolean;
begin
  return exists w: Way do part[p].tags[w].valid & part[p].tags[w].data.key = k endexists;
end;

function FillOnWay(p: Pipe; k: Key): boolean;
begin
  return part[p].fill.valid & part[p].fill.data.key = k;
end;

-- A fill on its way to a partition is counted by the unit's busy, as in the RTL, not by the partition's idle.
function Idle(p: Pipe): boolean;
begin
  return !part[p].head.valid & !part[p].next.valid & part[p].walk = NO_WALK;
end;

function Busy(): boolean;
begin
  return (exists p: Pipe do fifo_count[p] > 0 | part[p].fill.valid endexists) |
         (exists e: Entry do entry[e].state != FREE endexists) |
         draining;
end;

procedure ClearSample(var s: Sample);
begin
  s.valid := false;
  undefine s.key;
  undefine s.seq;
end;

procedure ClearFill(var f: Fill);
begin
  f.valid := false;
  undefine f.data;
end;

procedure FreeEntry(e: Entry);
begin
  entry[e].state := FREE;
  undefine entry[e].key;
  undefine entry[e].version;
  for p: Pipe do
    entry[e].mask[p] := false;
  endfor;
end;

procedure SendMiss(p: Pipe; k: Key);
var
  n: Credit;
begin
  if part[p].credits = 0 then
    error "miss sent without a credit";
  endif;
  n := fifo_count[p];
  if n = CREDITS then
    error "miss FIFO overflow";
  endif;
  part[p].credits := part[p].credits - 1;
  fifo[p][n].key := k;
  fifo[p][n].stale := FillOnWay(p, k);
  fifo_count[p] := n + 1;
end;

procedure PopMiss(p: Pipe);
begin
  for i: FifoSlot do
    if i + 1 < fifo_count[p] then
      fifo[p][i] := fifo[p][i + 1];
    else
      undefine fifo[p][i];
    endif;
  endfor;
  fifo_count[p] := fifo_count[p] - 1;
  credit_back[p] := credit_back[p] + 1;
end;

procedure ResetAll();
begin
  for p: Pipe do
    ClearSample(part[p].head);
    ClearSample(part[p].next);
    part[p].next_result := part[p].sent_samples;
    part[p].sent := false;
    part[p].probed := false;
    for w: Way do
      part[p].tags[w].valid := false;
      undefine part[p].tags[w].data;
    endfor;
    part[p].walk := RESET_WALK;
    part[p].credits := CREDITS;
    ClearFill(part[p].fill);
    for i: FifoSlot do
      undefine fifo[p][i];
    endfor;
    fifo_count[p] := 0;
    credit_back[p] := 0;
  endfor;
  for e: Entry do
    FreeEntry(e);
    undefine order[e];
    undefine arrival[e];
    if l1[e].valid then
      l1_old[e] := l1[e];
      l1[e].valid := false;
      undefine l1[e].data;
    endif;
    for s: Sram do
      staging[s][e].valid := false;
      undefine staging[s][e].data;
    endfor;
  endfor;
  order_count := 0;
  arrival_count := 0;
  issued_since_reset := false;
  draining := false;
  undefine drain_id;
  undefine drain_sram;
  config := RUNNING;
end;

-- START
-- The budgets of reset, configuration and stray fills start at 0 or 1, so that every state reached without them
-- is also checked for deadlock with none left.
ruleset r: 0..1; c: 0..1; s: 0..1 do
startstate "reset"
begin
  for p: Pipe do
    part[p].sent_samples := 0;
  endfor;
  for e: Entry do
    l1[e].valid := false;
    undefine l1[e].data;
    l1_old[e].valid := false;
    undefine l1_old[e].data;
  endfor;
  ResetAll();
  version := 0;
  resets_left := r;
  configs_left := c;
  strays_left := s;
end;
endruleset;

-- PARTITIONS
ruleset p: Pipe; k: Key do
  rule "sample arrives"
    config = RUNNING & part[p].walk = NO_WALK & part[p].sent_samples < SAMPLES & !part[p].next.valid
  ==>
  var
    s: Sample;
  begin
    s.valid := true;
    s.key := k;
    s.seq := part[p].sent_samples;
    part[p].sent_samples := part[p].sent_samples + 1;
    if !part[p].head.valid then
      part[p].head := s;
      part[p].sent := false;
      part[p].probed := false;
    else
      part[p].next := s;
    endif;
  end;
endruleset;

ruleset p: Pipe do
  rule "head hits"
    part[p].head.valid & part[p].walk = NO_WALK & Holds(p, part[p].head.key)
  ==>
  begin
    for w: Way do
      if part[p].tags[w].valid & part[p].tags[w].data.key = part[p].head.key then
        if part[p].tags[w].data.version != Current(part[p].head.key) then
          error "hit on a group of an old descriptor";
        endif;
      endif;
    endfor;
    if part[p].head.seq != part[p].next_result then
      error "results out of order";
    endif;
    part[p].next_result := part[p].next_result + 1;
    part[p].head := part[p].next;
    ClearSample(part[p].next);
    part[p].sent := false;
    part[p].probed := false;
  end;

  rule "head misses, miss sent"
    part[p].head.valid & part[p].walk = NO_WALK & !Holds(p, part[p].head.key) & !part[p].sent & part[p].credits > 0
  ==>
  begin
    SendMiss(p, part[p].head.key);
    part[p].sent := true;
  end;

  rule "probe, hint sent"
    part[p].head.valid & part[p].walk = NO_WALK & !Holds(p, part[p].head.key) & !part[p].probed &
    part[p].next.valid & !Holds(p, part[p].next.key) & part[p].credits > 0
  ==>
  begin
    SendMiss(p, part[p].next.key);
    part[p].probed := true;
  end;

  rule "probe, hint dropped"
    part[p].head.valid & part[p].walk = NO_WALK & !Holds(p, part[p].head.key) & !part[p].probed & part[p].next.valid
  ==>
  begin
    part[p].probed := true;
  end;

  rule "fill written"
    part[p].fill.valid
  ==>
  var
    k: Key;
    victim: Way;
  begin
    if part[p].walk != NO_WALK then
      error "fill reaches a partition during a walk";
    endif;
    k := part[p].fill.data.key;
    if Holds(p, k) then
      error "fill for a key that the set already holds";
    endif;
    if !part[p].tags[0].valid then
      victim := 0;
    elsif !part[p].tags[1].valid then
      victim := 1;
    else
      error "fill for a full set";
    endif;
    part[p].tags[victim].valid := true;
    part[p].tags[victim].data := part[p].fill.data;
    if part[p].head.valid then
      if part[p].head.key = k then
        part[p].sent := false;
      endif;
    endif;
    ClearFill(part[p].fill);
  end;

  rule "credit returns"
    credit_back[p] > 0
  ==>
  begin
    if part[p].credits = CREDITS then
      error "more credits returned than taken";
    endif;
    credit_back[p] := credit_back[p] - 1;
    part[p].credits := part[p].credits + 1;
  end;

  rule "walk ends"
    part[p].walk != NO_WALK
  ==>
  begin
    if part[p].walk = CONFIG_WALK then
      for w: Way do
        if part[p].tags[w].valid then
          if SlotOf(part[p].tags[w].data.key) = 0 then
            part[p].tags[w].valid := false;
            undefine part[p].tags[w].data;
          endif;
        endif;
      endfor;
    endif;
    part[p].walk := NO_WALK;
  end;
endruleset;

-- MISS QUEUE
ruleset p: Pipe do
  rule "arbiter takes a miss"
    fifo_count[p] > 0 &
    (fifo[p][0].stale |
     (exists e: Entry do entry[e].state != FREE & entry[e].key = fifo[p][0].key endexists) |
     (exists e: Entry do entry[e].state = FREE endexists))
  ==>
  var
    m: Miss;
    found: boolean;
  begin
    m := fifo[p][0];
    PopMiss(p);
    if !m.stale then
      found := false;
      for e: Entry do
        if entry[e].state != FREE & entry[e].key = m.key then
          entry[e].mask[p] := true;
          found := true;
        endif;
      endfor;
      for e: Entry do
        if !found & entry[e].state = FREE then
          entry[e].state := WAITING;
          entry[e].key := m.key;
          for q: Pipe do
            entry[e].mask[q] := q = p;
          endfor;
          undefine entry[e].version;
          order[order_count] := e;
          order_count := order_count + 1;
          found := true;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- L1
rule "request issued"
  order_count > 0
==>
var
  e: Entry;
begin
  e := order[0];
  for i: Entry do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    else
      undefine order[i];
    endif;
  endfor;
  order_count := order_count - 1;
  if entry[e].state != WAITING then
    error "request for an entry that is not waiting";
  endif;
  if l1[e].valid then
    error "id reused while outstanding";
  endif;
  entry[e].state := ISSUED;
  entry[e].version := Current(entry[e].key);
  l1[e].valid := true;
  l1[e].data.key := entry[e].key;
  l1[e].data.version := entry[e].version;
  issued_since_reset := true;
end;

-- A fill is staged only for an issued entry. The SRAM that the drain is reading cannot take the write.
procedure AcceptFill(e: Entry; d: Data);
var
  s: Sram;
begin
  if entry[e].state = ISSUED then
    s := 0;
    if draining & drain_sram = 0 then
      s := 1;
    endif;
    if draining & drain_sram = s then
      error "staging SRAM written while the drain reads it";
    endif;
    if staging[s][e].valid then
      error "staging row overwritten before it was drained";
    endif;
    staging[s][e].valid := true;
    staging[s][e].data := d;
    entry[e].state := ARRIVED;
    arrival[arrival_count].id := e;
    arrival[arrival_count].sram := s;
    arrival_count := arrival_count + 1;
  endif;
end;

-- An answer to a request made before the last reset may come only until the first request after the reset.
ruleset e: Entry do
  rule "L1 answers"
    l1[e].valid
  ==>
  var
    d: Data;
  begin
    d := l1[e].data;
    l1[e].valid := false;
    undefine l1[e].data;
    AcceptFill(e, d);
  end;

  rule "L1 answers a request made before the reset"
    l1_old[e].valid & !issued_since_reset
  ==>
  var
    d: Data;
  begin
    d := l1_old[e].data;
    l1_old[e].valid := false;
    undefine l1_old[e].data;
    AcceptFill(e, d);
  end;

  rule "L1 discards an answer to a request made before the reset"
    l1_old[e].valid
  ==>
  begin
    l1_old[e].valid := false;
    undefine l1_old[e].data;
  end;
endruleset;

ruleset e: Entry; k: Key do
  rule "stray fill"
    strays_left > 0 & entry[e].state != ISSUED
  ==>
  var
    d: Data;
  begin
    strays_left := strays_left - 1;
    d.key := k;
    d.version := 0;
    AcceptFill(e, d);
  end;
endruleset;

-- DRAIN
rule "drain reads staging"
  !draining & arrival_count > 0
==>
begin
  draining := true;
  drain_id := arrival[0].id;
  drain_sram := arrival[0].sram;
  for i: Entry do
    if i + 1 < arrival_count then
      arrival[i] := arrival[i + 1];
    else
      undefine arrival[i];
    endif;
  endfor;
  arrival_count := arrival_count - 1;
end;

-- A partition writes each fill within two cycles and fills leave at most every two cycles, so the drain never meets
-- a fill that is still on its way.
rule "drain sends the fill"
  draining & forall p: Pipe do entry[drain_id].mask[p] -> !part[p].fill.valid endforall
==>
var
  d: Data;
  k: Key;
begin
  if entry[drain_id].state != ARRIVED then
    error "drain of an entry without a fill";
  endif;
  if !staging[drain_sram][drain_id].valid then
    error "drain reads an empty staging row";
  endif;
  d := staging[drain_sram][drain_id].data;
  k := entry[drain_id].key;
  if d.key != k | d.version != entry[drain_id].version then
    error "fill data of another group";
  endif;
  for p: Pipe do
    if entry[drain_id].mask[p] then
      part[p].fill.valid := true;
      part[p].fill.data := d;
      for i: FifoSlot do
        if i < fifo_count[p] then
          if fifo[p][i].key = k then
            fifo[p][i].stale := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  staging[drain_sram][drain_id].valid := false;
  undefine staging[drain_sram][drain_id].data;
  FreeEntry(drain_id);
  draining := false;
  undefine drain_id;
  undefine drain_sram;
end;

-- CONFIGURATION AND RESET
rule "configuration beat"
  config = RUNNING & configs_left > 0 & forall p: Pipe do part[p].walk = NO_WALK endforall
==>
begin
  configs_left := configs_left - 1;
  config := CONFIG_WAIT;
end;

rule "configuration starts"
  config = CONFIG_WAIT & !Busy() & forall p: Pipe do Idle(p) endforall
==>
begin
  version := 1 - version;
  for p: Pipe do
    part[p].walk := CONFIG_WALK;
  endfor;
  config := CONFIG_WALKING;
end;

rule "configuration ends"
  config = CONFIG_WALKING & forall p: Pipe do part[p].walk = NO_WALK endforall
==>
begin
  config := RUNNING;
end;

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ResetAll();
  version := 0;
end;

rule "finished"
  config = RUNNING & resets_left = 0 & configs_left = 0 & strays_left = 0 & !Busy() &
  forall p: Pipe do Idle(p) & part[p].sent_samples = SAMPLES & credit_back[p] = 0 endforall &
  forall e: Entry do !l1[e].valid & !l1_old[e].valid endforall
==>
begin
end;

-- PROPERTIES
invariant "a set holds a key twice"
  forall p: Pipe do
    !(part[p].tags[0].valid & part[p].tags[1].valid & part[p].tags[0].data.key = part[p].tags[1].data.key)
  endforall;

invariant "the miss queue holds a key twice"
  forall e: Entry do forall f: Entry do
    (e < f & entry[e].state != FREE & entry[f].state != FREE) -> entry[e].key != entry[f].key
  endforall endforall;

invariant "a miss of the head is lost"
  forall p: Pipe do
    (part[p].head.valid & part[p].sent) ->
    (
      (exists i: FifoSlot do i < fifo_count[p] & fifo[p][i].key = part[p].head.key & !fifo[p][i].stale endexists) |
      (exists e: Entry do entry[e].state != FREE & entry[e].key = part[p].head.key & entry[e].mask[p] endexists) |
      FillOnWay(p, part[p].head.key)
    )
  endforall;

invariant "an arrived entry is not in the arrival queue"
  forall e: Entry do
    entry[e].state = ARRIVED ->
      ((draining & drain_id = e) | exists i: Entry do i < arrival_count & arrival[i].id = e endexists)
  endforall;

invariant "an issued request is not at the L1"
  forall e: Entry do entry[e].state = ISSUED -> l1[e].valid endforall;

invariant "credits are not conserved"
  forall p: Pipe do part[p].credits + fifo_count[p] + credit_back[p] = CREDITS endforall;
