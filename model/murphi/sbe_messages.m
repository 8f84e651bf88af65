const
  HOSTS: 3;
  WRITE_ENTRIES: 2;
  READ_ENTRIES: 2;
  BYTES: 2;
  MAX_WRITES: 2;
  MAX_READS: 2;

  -- revision and fixes, 1 = on
  ECO: 0;
  HOLD_LIVE: 1;
  HOLD_HEAD: 1;
  HOLD_SECOND: 1;
  HOLD_FOLLOWS_CHAIN: 1;

type
  Host: 0..HOSTS-1;
  Entry: 0..WRITE_ENTRIES-1;
  EntryChoice: 0..WRITE_ENTRIES;
  ReadId: 0..READ_ENTRIES-1;
  ByteIndex: 0..BYTES-1;
  Seq: 0..MAX_WRITES;
  EnableCode: 1..3;

  EntryState: enum { FREE, WAITING, QUEUED, ISSUED, SNOOPED, SENT };
  ReadState: enum { IDLE, STARTED, REGISTERED, SAMPLED, DONE };

  HostMask: array [Host] of boolean;
  LineData: array [ByteIndex] of Seq;
  Enables: array [ByteIndex] of boolean;

  WriteEntry: record
    state: EntryState;
    host: Host;
    tail: boolean;
    has_successor: boolean;
    successor: Entry;
    outstanding: HostMask;
    snooped: HostMask;
    order: Seq;
    data: LineData;
    be: Enables;
  end;

  FabricWrite: record
    valid: boolean;
    host: Host;
    seq: Seq;
    be: Enables;
  end;

  PoolWrite: record
    valid: boolean;
    order: Seq;
    data: LineData;
    be: Enables;
  end;

  -- engine read entry and read path state of one read id
  Read: record
    state: ReadState;
    host: Host;
    held: boolean;
    on_head: boolean;
    on_second: boolean;
    hold_index: Entry;
    before: LineData;
    data: LineData;
  end;

  Cache: record
    valid: boolean;
    data: LineData;
  end;

var
  head: FabricWrite;
  second: FabricWrite;
  writes: Seq;
  read_starts: 0..MAX_READS;
  entries: array [Entry] of WriteEntry;
  bisnp: array [Host] of array [Entry] of boolean;
  birsp: array [Host] of array [Entry] of boolean;
  pool_write: array [Entry] of PoolWrite;
  completion: array [Entry] of boolean;
  reads: array [ReadId] of Read;
  caches: array [Host] of Cache;
  floor: array [Host] of LineData;
  writer: array [Seq] of Host;
  pool: LineData;
  reference: LineData;
  accepted: LineData;
  last_order: Seq;

function live(): boolean;
begin
  return exists i: Entry do entries[i].state != FREE endexists;
end;

function tail(): EntryChoice;
begin
  for i: Entry do
    if entries[i].state != FREE & entries[i].tail then
      return i;
    endif;
  endfor;
  return WRITE_ENTRIES;
end;

function free_entry(): EntryChoice;
begin
  for i: Entry do
    if entries[i].state = FREE then
      return i;
    endif;
  endfor;
  return WRITE_ENTRIES;
end;

function read_blocks(): boolean;
begin
  return exists r: ReadId do
    (reads[r].state = REGISTERED | reads[r].state = SAMPLED) & !reads[r].held
  endexists;
end;

function full(): boolean;
begin
  return forall k: ByteIndex do head.be[k] endforall;
end;

function can_merge(): boolean;
var t: EntryChoice;
begin
  t := tail();
  return ECO = 1 & t != WRITE_ENTRIES & entries[t].host = head.host
         & (entries[t].state = WAITING | entries[t].state = QUEUED);
end;

-- the match decision, true when the head leaves the match stage
function head_moves(): boolean;
begin
  if !head.valid | read_blocks() then
    return false;
  endif;
  if !full() & live() then
    return can_merge();
  endif;
  return free_entry() != WRITE_ENTRIES;
end;

function mask_empty(m: HostMask): boolean;
begin
  return forall h: Host do !m[h] endforall;
end;

procedure hold_moves_to(i: Entry);
begin
  for r: ReadId do
    if reads[r].state != IDLE & reads[r].held & reads[r].on_head then
      reads[r].on_head := false;
      reads[r].hold_index := i;
    elsif reads[r].state != IDLE & reads[r].held & reads[r].on_second then
      reads[r].on_second := false;
      reads[r].on_head := true;
    endif;
  endfor;
end;

startstate "reset"
begin
  undefine head;
  head.valid := false;
  undefine second;
  second.valid := false;
  writes := 0;
  read_starts := 0;
  for i: Entry do
    undefine entries[i];
    entries[i].state := FREE;
    undefine pool_write[i];
    pool_write[i].valid := false;
    completion[i] := false;
    for h: Host do
      bisnp[h][i] := false;
      birsp[h][i] := false;
    endfor;
  endfor;
  for r: ReadId do
    undefine reads[r];
    reads[r].state := IDLE;
  endfor;
  for h: Host do
    undefine caches[h];
    caches[h].valid := false;
    for k: ByteIndex do
      floor[h][k] := 0;
    endfor;
  endfor;
  for k: ByteIndex do
    pool[k] := 0;
    reference[k] := 0;
    accepted[k] := 0;
  endfor;
  last_order := 0;
  undefine writer;
end;

-- hosts
ruleset h: Host; code: EnableCode do
  rule "host sends fabric write"
    !second.valid & writes < MAX_WRITES
  ==>
  var write: FabricWrite;
  begin
    writes := writes + 1;
    write.valid := true;
    write.host := h;
    write.seq := writes;
    write.be[0] := code != 2;
    write.be[1] := code != 1;
    writer[writes] := h;
    for k: ByteIndex do
      if write.be[k] then
        accepted[k] := writes;
      endif;
    endfor;
    if head.valid then
      second := write;
    else
      head := write;
    endif;
    -- the source host is never snooped and drops its own copy
    undefine caches[h];
    caches[h].valid := false;
  end;
endruleset;

ruleset h: Host; i: Entry do
  rule "host takes bisnp"
    bisnp[h][i]
  ==>
  begin
    assert !birsp[h][i] "second bisnp to a host";
    bisnp[h][i] := false;
    undefine caches[h];
    caches[h].valid := false;
    birsp[h][i] := true;
  end;
endruleset;

-- engine
rule "engine takes fabric write"
  head_moves()
==>
var
  t: EntryChoice;
  f: EntryChoice;
begin
  t := tail();
  for k: ByteIndex do
    if head.be[k] then
      reference[k] := head.seq;
    endif;
  endfor;
  if !full() & live() then
    for k: ByteIndex do
      if head.be[k] then
        entries[t].data[k] := head.seq;
        entries[t].be[k] := true;
      endif;
    endfor;
    hold_moves_to(t);
  else
    f := free_entry();
    entries[f].host := head.host;
    entries[f].tail := true;
    entries[f].has_successor := false;
    undefine entries[f].successor;
    for h: Host do
      entries[f].outstanding[h] := h != head.host;
      entries[f].snooped[h] := false;
    endfor;
    entries[f].order := head.seq;
    entries[f].be := head.be;
    for k: ByteIndex do
      if head.be[k] then
        entries[f].data[k] := head.seq;
      else
        undefine entries[f].data[k];
      endif;
    endfor;
    if t != WRITE_ENTRIES then
      entries[t].tail := false;
      entries[t].has_successor := true;
      entries[t].successor := f;
      entries[f].state := WAITING;
    else
      entries[f].state := QUEUED;
    endif;
    hold_moves_to(f);
  endif;
  head := second;
  undefine second;
  second.valid := false;
end;

ruleset h: Host; i: Entry do
  rule "engine sends bisnp"
    (entries[i].state = QUEUED | entries[i].state = ISSUED)
    & entries[i].outstanding[h] & !entries[i].snooped[h]
  ==>
  begin
    entries[i].snooped[h] := true;
    entries[i].state := ISSUED;
    bisnp[h][i] := true;
  end;

  rule "engine takes birsp"
    birsp[h][i]
  ==>
  begin
    assert entries[i].state = ISSUED & entries[i].outstanding[h]
           & entries[i].snooped[h] "birsp not expected";
    birsp[h][i] := false;
    entries[i].outstanding[h] := false;
    for k: ByteIndex do
      if entries[i].be[k] & floor[h][k] < entries[i].data[k] then
        floor[h][k] := entries[i].data[k];
      endif;
    endfor;
    if mask_empty(entries[i].outstanding) then
      entries[i].state := SNOOPED;
    endif;
  end;
endruleset;

ruleset i: Entry do
  rule "engine sends pool write"
    entries[i].state = SNOOPED
  ==>
  begin
    assert !pool_write[i].valid & !completion[i] "pool write already in flight";
    entries[i].state := SENT;
    pool_write[i].valid := true;
    pool_write[i].order := entries[i].order;
    pool_write[i].data := entries[i].data;
    pool_write[i].be := entries[i].be;
  end;

  rule "pool takes write"
    pool_write[i].valid
  ==>
  begin
    assert pool_write[i].order > last_order "pool write out of accept order";
    last_order := pool_write[i].order;
    for k: ByteIndex do
      if pool_write[i].be[k] then
        pool[k] := pool_write[i].data[k];
      endif;
    endfor;
    undefine pool_write[i];
    pool_write[i].valid := false;
    completion[i] := true;
  end;

  rule "engine takes completion"
    completion[i]
  ==>
  var
    s: Entry;
    follow: boolean;
  begin
    assert entries[i].state = SENT "completion not expected";
    completion[i] := false;
    follow := entries[i].has_successor;
    if follow then
      s := entries[i].successor;
      assert entries[s].state = WAITING "successor not waiting";
      if mask_empty(entries[s].outstanding) then
        entries[s].state := SNOOPED;
      else
        entries[s].state := QUEUED;
      endif;
    endif;
    for r: ReadId do
      if reads[r].state != IDLE & reads[r].held & !reads[r].on_head
         & !reads[r].on_second & reads[r].hold_index = i then
        if HOLD_FOLLOWS_CHAIN = 1 & follow then
          reads[r].hold_index := s;
        else
          reads[r].held := false;
          undefine reads[r].hold_index;
        endif;
      endif;
    endfor;
    undefine entries[i];
    entries[i].state := FREE;
  end;
endruleset;

-- read path
ruleset r: ReadId; h: Host do
  rule "read path sends read start"
    reads[r].state = IDLE & read_starts < MAX_READS
  ==>
  begin
    read_starts := read_starts + 1;
    reads[r].state := STARTED;
    reads[r].host := h;
    reads[r].held := false;
    reads[r].on_head := false;
    reads[r].on_second := false;
  end;
endruleset;

ruleset r: ReadId do
  rule "engine takes read start"
    reads[r].state = STARTED
  ==>
  var t: EntryChoice;
  begin
    reads[r].state := REGISTERED;
    reads[r].before := accepted;
    t := tail();
    if HOLD_SECOND = 1 & second.valid then
      reads[r].held := true;
      reads[r].on_second := true;
    elsif HOLD_HEAD = 1 & head.valid then
      reads[r].held := true;
      reads[r].on_head := true;
    elsif HOLD_LIVE = 1 & t != WRITE_ENTRIES then
      reads[r].held := true;
      reads[r].hold_index := t;
    endif;
  end;

  rule "read path takes pool data"
    reads[r].state = REGISTERED & !reads[r].held
  ==>
  begin
    reads[r].state := SAMPLED;
    reads[r].data := pool;
    for k: ByteIndex do
      assert pool[k] >= reads[r].before[k]
             | writer[reads[r].before[k]] != reads[r].host "host reads data older than its own write";
    endfor;
  end;

  rule "host takes read data"
    reads[r].state = SAMPLED
  ==>
  begin
    for k: ByteIndex do
      assert reads[r].data[k] >= reads[r].before[k] "read misses an earlier write";
    endfor;
    caches[reads[r].host].valid := true;
    caches[reads[r].host].data := reads[r].data;
    reads[r].state := DONE;
  end;

  rule "engine takes read done"
    reads[r].state = DONE
  ==>
  begin
    undefine reads[r];
    reads[r].state := IDLE;
  end;
endruleset;

rule "idle"
  !head.valid & writes = MAX_WRITES & read_starts = MAX_READS & !live()
  & forall r: ReadId do reads[r].state = IDLE endforall
==>
begin
end;

invariant "no stale copy after a snoop"
  forall h: Host do
    caches[h].valid ->
      forall k: ByteIndex do caches[h].data[k] >= floor[h][k] endforall
  endforall;

invariant "pool holds the newest data when no write is live"
  !live() -> forall k: ByteIndex do pool[k] = reference[k] endforall;

liveness "every accepted write retires"
  !live();
