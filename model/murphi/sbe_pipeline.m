const
  WRITE_ENTRIES: 3;
  READ_ENTRIES: 2;
  HOSTS: 2;
  LINES: 2;
  BYTES: 2;
  MAX_WRITES: 3;
  MAX_READS: 1;
  HOST_CREDITS: 1;
  POOL_CREDITS: 1;

  -- revision and fixes, 1 = on
  ECO: 0;
  RETIRE_EXCLUDE: 1;
  STAGING_SKIP: 1;
  RELEASE_SNOOPED: 1;
  START_MATCH: 1;
  HOLD_LIVE: 1;
  HOLD_HEAD: 1;
  HOLD_SECOND: 1;
  HOLD_FIRST_CYCLE: 1;
  HOLD_YOUNGEST: 1;
  HOLD_FOLLOWS_CHAIN: 1;
  HOLD_ON_TARGET: 1;

  -- 1 also merges into a SNOOPED tail (not the rule)
  MERGE_SNOOPED: 0;

  -- 1 reads the macros at the edge that loads the pick register
  READ_FROM_PICK: 0;

type
  Entry: 0..WRITE_ENTRIES-1;
  EntryChoice: 0..WRITE_ENTRIES;
  ReadId: 0..READ_ENTRIES-1;
  Host: 0..HOSTS-1;
  Line: 0..LINES-1;
  ByteIndex: 0..BYTES-1;
  Seq: 0..MAX_WRITES;
  EnableCode: 0..3;

  EntryState: enum { FREE, WAITING, QUEUED, ISSUED, SNOOPED, SENT };
  Decision: enum { IDLE, STALL_READ, STALL_LINE, STALL_FULL, MERGE, ALLOCATE, CHAIN };
  HoldPlace: enum { NONE, ON_SECOND, ON_HEAD, ON_TAIL };

  HostMask: array [Host] of boolean;
  LineData: array [ByteIndex] of Seq;
  Enables: array [ByteIndex] of boolean;
  EntryMask: array [Entry] of boolean;
  ReadMask: array [ReadId] of boolean;

  WriteEntry: record
    state: EntryState;
    line: Line;
    host: Host;
    tail: boolean;
    has_successor: boolean;
    successor: Entry;
    outstanding: HostMask;
    order: Seq;
  end;

  BufferWord: record
    data: LineData;
    be: Enables;
  end;

  ReadEntry: record
    valid: boolean;
    line: Line;
    held: boolean;
    on_head: boolean;
    on_second: boolean;
    hold_index: Entry;
    sampled: boolean;
    before: LineData;
  end;

  Head: record
    valid: boolean;
    first: boolean;
    line: Line;
    host: Host;
    be: Enables;
    seq: Seq;
    reads: ReadMask;
  end;

  Staging: record
    valid: boolean;
    merge: boolean;
    index: Entry;
    data: LineData;
    be: Enables;
  end;

  SnoopUnit: record
    pending: EntryMask;
    new_valid: boolean;
    new_index: Entry;
    release_valid: boolean;
    release_index: Entry;
    pick_valid: boolean;
    pick_index: Entry;
    out_valid: boolean;
    out_index: Entry;
    credits: 0..HOST_CREDITS;
    in_flight: EntryMask;
  end;

  PoolWrite: record
    valid: boolean;
    index: Entry;
    line: Line;
    order: Seq;
    data: LineData;
    be: Enables;
  end;

  MatchResult: record
    decision: Decision;
    target: Entry;
    free_index: Entry;
    read_hits: ReadMask;
  end;

  PortEntry: record
    valid: boolean;
    index: Entry;
  end;

  ReadPort: record
    valid: boolean;
    id: ReadId;
    line: Line;
  end;

var
  head: Head;
  second: Head;
  writes: Seq;
  read_starts: 0..MAX_READS;
  entries: array [Entry] of WriteEntry;
  buffer: array [Entry] of BufferWord;
  stage: Staging;
  snoop: array [Host] of SnoopUnit;
  rsp_q: array [Host] of PortEntry;
  writer_pick: PortEntry;
  writer_credits: 0..POOL_CREDITS;
  pool_out: PoolWrite;
  pool_in_flight: EntryMask;
  cpl_q: PortEntry;
  start_q: ReadPort;
  done_q: ReadPort;
  fabric_in: Head;
  rsp_in: array [Host] of PortEntry;
  cpl_in: PortEntry;
  start_in: ReadPort;
  done_in: ReadPort;
  reads: array [ReadId] of ReadEntry;
  pool: array [Line] of LineData;
  reference: array [Line] of LineData;
  accepted: array [Line] of LineData;
  last_order: array [Line] of Seq;

-- region table: line 0 is shared by every host, line 1 by host 1 alone
function sharers(l: Line): HostMask;
var m: HostMask;
begin
  for h: Host do
    m[h] := (l = 0) | (h = 1);
  endfor;
  return m;
end;

function mask_empty(m: HostMask): boolean;
begin
  return forall h: Host do !m[h] endforall;
end;

function retiring(i: Entry): boolean;
begin
  return cpl_q.valid & cpl_q.index = i;
end;

function live(i: Entry): boolean;
begin
  return entries[i].state != FREE & !(RETIRE_EXCLUDE = 1 & retiring(i));
end;

function live_on_line(i: Entry; l: Line): boolean;
begin
  return live(i) & entries[i].line = l;
end;

function line_tail(l: Line): EntryChoice;
begin
  for i: Entry do
    if live_on_line(i, l) & entries[i].tail then
      return i;
    endif;
  endfor;
  return WRITE_ENTRIES;
end;

function read_counts(r: ReadId): boolean;
begin
  return reads[r].valid & !reads[r].held;
end;

-- the match stage
function match(): MatchResult;
var
  result: MatchResult;
  line_hit: boolean;
  tail: EntryChoice;
  any_read: boolean;
  free_found: boolean;
begin
  result.decision := IDLE;
  result.target := 0;
  result.free_index := 0;
  for r: ReadId do
    result.read_hits[r] := false;
  endfor;
  if !head.valid then
    return result;
  endif;

  any_read := false;
  for r: ReadId do
    if read_counts(r) & reads[r].line = head.line then
      result.read_hits[r] := true;
      any_read := true;
    endif;
  endfor;
  if START_MATCH = 1 & start_q.valid & start_q.line = head.line
     & (head.first | HOLD_HEAD = 0) then
    any_read := true;
  endif;

  line_hit := exists i: Entry do live_on_line(i, head.line) endexists;
  tail := line_tail(head.line);

  free_found := false;
  for i: Entry do
    if !free_found & entries[i].state = FREE then
      free_found := true;
      result.free_index := i;
    endif;
  endfor;

  if any_read then
    result.decision := STALL_READ;
  elsif line_hit & !(head.be[0] & head.be[1]) then
    if ECO = 1 & tail != WRITE_ENTRIES
       & entries[tail].host = head.host
       & (entries[tail].state = WAITING | entries[tail].state = QUEUED
          | (MERGE_SNOOPED = 1 & entries[tail].state = SNOOPED)) then
      result.decision := MERGE;
      result.target := tail;
    else
      result.decision := STALL_LINE;
    endif;
  elsif !free_found then
    result.decision := STALL_FULL;
  elsif line_hit then
    assert tail != WRITE_ENTRIES "full write hits a line with no tail";
    result.decision := CHAIN;
    result.target := tail;
  else
    result.decision := ALLOCATE;
  endif;
  return result;
end;

function head_leaves(m: MatchResult): boolean;
begin
  return m.decision = MERGE | m.decision = ALLOCATE | m.decision = CHAIN;
end;

function writer_candidate(i: Entry): boolean;
begin
  return entries[i].state = SNOOPED
         & !(STAGING_SKIP = 1 & stage.valid & stage.index = i);
end;

function writer_pick_legal(p: EntryChoice): boolean;
var any: boolean;
begin
  any := writer_credits > 0 & exists i: Entry do writer_candidate(i) endexists;
  if !any then
    return p = WRITE_ENTRIES;
  endif;
  return p != WRITE_ENTRIES & writer_candidate(p);
end;

-- new entries go first, then the lowest pending index
function snoop_pick(h: Host): EntryChoice;
begin
  if snoop[h].credits = 0 then
    return WRITE_ENTRIES;
  endif;
  if snoop[h].new_valid then
    return snoop[h].new_index;
  endif;
  for i: Entry do
    if snoop[h].pending[i] then
      return i;
    endif;
  endfor;
  return WRITE_ENTRIES;
end;

procedure clear_entry(i: Entry);
begin
  undefine entries[i];
  entries[i].state := FREE;
end;

procedure clear_read(r: ReadId);
begin
  undefine reads[r];
  reads[r].valid := false;
  reads[r].held := false;
  reads[r].on_head := false;
  reads[r].on_second := false;
  reads[r].sampled := false;
end;

-- the youngest write of the line accepted before the start, or the oldest with HOLD_YOUNGEST off
function hold_place(on_second: boolean; on_head: boolean; on_tail: boolean): HoldPlace;
begin
  if HOLD_YOUNGEST = 1 then
    if on_second then return ON_SECOND; endif;
    if on_head then return ON_HEAD; endif;
    if on_tail then return ON_TAIL; endif;
  else
    if on_tail then return ON_TAIL; endif;
    if on_head then return ON_HEAD; endif;
    if on_second then return ON_SECOND; endif;
  endif;
  return NONE;
end;

procedure load_head(start: ReadPort; done: ReadPort);
begin
  head.first := true;
  for r: ReadId do
    head.reads[r] := reads[r].valid & reads[r].line = head.line
                     & !(done.valid & done.id = r);
  endfor;
  if start.valid & start.line = head.line then
    head.reads[start.id] := true;
  endif;
  if start_in.valid & start_in.line = head.line then
    head.reads[start_in.id] := true;
  endif;
end;

procedure cycle(writer_choice: EntryChoice);
var
  m: MatchResult;
  picks: array [Host] of EntryChoice;
  sent: array [Host] of PortEntry;
  rsp: array [Host] of PortEntry;
  cpl: PortEntry;
  start: ReadPort;
  done: ReadPort;
  leaves: boolean;
  new_entry: Entry;
  outstanding: HostMask;
  successor: Entry;
  released: boolean;
  start_live: boolean;
  start_head: boolean;
  start_second: boolean;
  start_place: HoldPlace;
  start_tail: EntryChoice;
  push: boolean;
  new_stage: Staging;
  sample: PoolWrite;
  retire_index: Entry;
  retire_successor: boolean;
  read_picked: PortEntry;
begin
  -- combinational view of this cycle
  m := match();
  leaves := head_leaves(m);
  for h: Host do
    picks[h] := snoop_pick(h);
    sent[h].valid := snoop[h].out_valid;
    if sent[h].valid then
      sent[h].index := snoop[h].out_index;
    endif;
    rsp[h] := rsp_q[h];
  endfor;
  cpl := cpl_q;
  retire_successor := false;
  if cpl.valid then
    retire_index := cpl.index;
    assert entries[retire_index].state = SENT "completion for an entry not sent";
    retire_successor := entries[retire_index].has_successor;
    if retire_successor then
      successor := entries[retire_index].successor;
    endif;
  endif;
  start := start_q;
  done := done_q;

  -- read hold rule for the registered start
  start_live := false;
  start_head := false;
  start_second := false;
  start_place := NONE;
  if start.valid then
    start_tail := WRITE_ENTRIES;
    for i: Entry do
      if entries[i].state != FREE & !retiring(i) & entries[i].line = start.line
         & entries[i].tail then
        start_tail := i;
      endif;
    endfor;
    start_live := HOLD_LIVE = 1 & start_tail != WRITE_ENTRIES;
    start_head := HOLD_HEAD = 1 & head.valid & head.line = start.line
                  & (HOLD_FIRST_CYCLE = 1 | !head.first);
    start_second := HOLD_SECOND = 1 & second.valid & second.line = start.line;
    start_place := hold_place(start_second, start_head, start_live);
  endif;

  -- stalled on a read that was not there when the write arrived
  if m.decision = STALL_READ then
    for r: ReadId do
      assert !m.read_hits[r] | head.reads[r] "write stalled by a younger read";
    endfor;
  endif;

  -- memory writer: macro read, then the pool port
  sample.valid := false;
  if READ_FROM_PICK = 1 then
    read_picked.valid := writer_choice != WRITE_ENTRIES;
    if read_picked.valid then
      read_picked.index := writer_choice;
    endif;
  else
    read_picked := writer_pick;
  endif;
  if read_picked.valid then
    assert !isundefined(buffer[read_picked.index].be[0]) "memory writer reads a word before its write";
    sample.valid := true;
    sample.index := read_picked.index;
    sample.line := entries[read_picked.index].line;
    sample.order := entries[read_picked.index].order;
    sample.be := buffer[read_picked.index].be;
    for k: ByteIndex do
      if sample.be[k] then
        sample.data[k] := buffer[read_picked.index].data[k];
      else
        undefine sample.data[k];
      endif;
    endfor;
  endif;

  -- pool takes the write on its port
  if pool_out.valid then
    assert pool_out.order > last_order[pool_out.line] "pool write out of accept order";
    last_order[pool_out.line] := pool_out.order;
    for k: ByteIndex do
      if pool_out.be[k] then
        pool[pool_out.line][k] := pool_out.data[k];
      endif;
    endfor;
    pool_in_flight[pool_out.index] := true;
  endif;
  if sample.valid then
    pool_out := sample;
  else
    undefine pool_out;
    pool_out.valid := false;
  endif;

  -- macro write from staging
  if stage.valid then
    for k: ByteIndex do
      if stage.be[k] then
        buffer[stage.index].data[k] := stage.data[k];
        buffer[stage.index].be[k] := true;
      elsif !stage.merge then
        undefine buffer[stage.index].data[k];
        buffer[stage.index].be[k] := false;
      endif;
    endfor;
  endif;

  -- snoop output registers and hosts
  for h: Host do
    if sent[h].valid then
      assert entries[sent[h].index].state = QUEUED
             | entries[sent[h].index].state = ISSUED "bisnp for an entry not queued";
      if entries[sent[h].index].state = QUEUED then
        entries[sent[h].index].state := ISSUED;
      endif;
      snoop[h].in_flight[sent[h].index] := true;
    endif;
    snoop[h].out_valid := snoop[h].pick_valid;
    if snoop[h].pick_valid then
      snoop[h].out_index := snoop[h].pick_index;
    else
      undefine snoop[h].out_index;
    endif;
  endfor;

  -- birsp
  for h: Host do
    if rsp[h].valid then
      assert entries[rsp[h].index].state = ISSUED
             & entries[rsp[h].index].outstanding[h] "birsp not expected";
      entries[rsp[h].index].outstanding[h] := false;
      if mask_empty(entries[rsp[h].index].outstanding) then
        entries[rsp[h].index].state := SNOOPED;
      endif;
    endif;
  endfor;

  -- memory writer pick
  if writer_choice != WRITE_ENTRIES then
    entries[writer_choice].state := SENT;
    writer_credits := writer_credits - 1;
    writer_pick.valid := true;
    writer_pick.index := writer_choice;
  else
    undefine writer_pick;
    writer_pick.valid := false;
  endif;

  -- allocation or merge
  new_stage.valid := false;
  new_stage.merge := false;
  undefine new_stage.index;
  undefine new_stage.data;
  undefine new_stage.be;
  outstanding := sharers(0);
  new_entry := m.free_index;
  if leaves then
    for k: ByteIndex do
      if head.be[k] then
        reference[head.line][k] := head.seq;
      endif;
    endfor;
    new_stage.valid := true;
    new_stage.be := head.be;
    for k: ByteIndex do
      if head.be[k] then
        new_stage.data[k] := head.seq;
      endif;
    endfor;
    if m.decision = MERGE then
      new_stage.merge := true;
      new_stage.index := m.target;
    else
      new_stage.index := new_entry;
      outstanding := sharers(head.line);
      outstanding[head.host] := false;
      entries[new_entry].line := head.line;
      entries[new_entry].host := head.host;
      entries[new_entry].tail := true;
      entries[new_entry].has_successor := false;
      undefine entries[new_entry].successor;
      entries[new_entry].outstanding := outstanding;
      entries[new_entry].order := head.seq;
      if m.decision = CHAIN then
        entries[m.target].tail := false;
        entries[m.target].has_successor := true;
        entries[m.target].successor := new_entry;
        if RELEASE_SNOOPED = 0 & mask_empty(outstanding) then
          entries[new_entry].state := SNOOPED;
        else
          entries[new_entry].state := WAITING;
        endif;
      elsif mask_empty(outstanding) then
        entries[new_entry].state := SNOOPED;
      else
        entries[new_entry].state := QUEUED;
      endif;
    endif;
  endif;

  -- snoop pickers
  for h: Host do
    if picks[h] != WRITE_ENTRIES then
      snoop[h].credits := snoop[h].credits - 1;
    endif;
    if snoop[h].new_valid & picks[h] != snoop[h].new_index then
      snoop[h].pending[snoop[h].new_index] := true;
    endif;
    if snoop[h].release_valid then
      snoop[h].pending[snoop[h].release_index] := true;
    endif;
    if picks[h] != WRITE_ENTRIES then
      snoop[h].pending[picks[h]] := false;
      snoop[h].pick_valid := true;
      snoop[h].pick_index := picks[h];
    else
      snoop[h].pick_valid := false;
      undefine snoop[h].pick_index;
    endif;
    snoop[h].new_valid := leaves & m.decision = ALLOCATE & outstanding[h];
    if snoop[h].new_valid then
      snoop[h].new_index := new_entry;
    else
      undefine snoop[h].new_index;
    endif;
    snoop[h].release_valid := false;
    undefine snoop[h].release_index;
  endfor;

  -- retire and release the successor
  if cpl.valid then
    if retire_successor then
      assert entries[successor].state = WAITING "successor not waiting";
      if mask_empty(entries[successor].outstanding) then
        entries[successor].state := SNOOPED;
      else
        entries[successor].state := QUEUED;
      endif;
      for h: Host do
        snoop[h].release_valid := entries[successor].outstanding[h];
        if snoop[h].release_valid then
          snoop[h].release_index := successor;
        endif;
      endfor;
    endif;
    clear_entry(retire_index);
    undefine buffer[retire_index];
    writer_credits := writer_credits + 1;
  endif;

  -- read entries
  for r: ReadId do
    if reads[r].held & reads[r].on_head & leaves then
      reads[r].on_head := false;
      if m.decision = MERGE & HOLD_ON_TARGET = 1 then
        reads[r].hold_index := m.target;
      else
        reads[r].hold_index := new_entry;
      endif;
    elsif reads[r].held & reads[r].on_second & leaves then
      reads[r].on_second := false;
      reads[r].on_head := true;
    elsif reads[r].held & !reads[r].on_head & !reads[r].on_second & cpl.valid
          & reads[r].hold_index = retire_index then
      if HOLD_FOLLOWS_CHAIN = 1 & retire_successor then
        reads[r].hold_index := successor;
      else
        reads[r].held := false;
        undefine reads[r].hold_index;
      endif;
    endif;
  endfor;
  if done.valid then
    clear_read(done.id);
  endif;
  if start.valid then
    reads[start.id].valid := true;
    reads[start.id].line := start.line;
    reads[start.id].sampled := false;
    reads[start.id].before := accepted[start.line];
    reads[start.id].on_second := false;
    if start_place = ON_SECOND then
      reads[start.id].held := true;
      reads[start.id].on_head := leaves;
      reads[start.id].on_second := !leaves;
    elsif start_place = ON_HEAD then
      reads[start.id].held := true;
      if leaves then
        reads[start.id].on_head := false;
        if m.decision = MERGE & HOLD_ON_TARGET = 1 then
          reads[start.id].hold_index := m.target;
        else
          reads[start.id].hold_index := new_entry;
        endif;
      else
        reads[start.id].on_head := true;
      endif;
    elsif start_place = ON_TAIL then
      reads[start.id].held := true;
      reads[start.id].on_head := false;
      reads[start.id].hold_index := start_tail;
      if m.decision = CHAIN & m.target = reads[start.id].hold_index then
        reads[start.id].hold_index := new_entry;
      endif;
    else
      reads[start.id].held := false;
      reads[start.id].on_head := false;
    endif;
  endif;

  -- staging register
  stage := new_stage;

  -- ingress fifo
  -- the ready is registered, so a write is taken only into a slot that was free before the edge
  push := fabric_in.valid & !(head.valid & second.valid);
  if push then
    for k: ByteIndex do
      if fabric_in.be[k] then
        accepted[fabric_in.line][k] := fabric_in.seq;
      endif;
    endfor;
  endif;
  if leaves then
    undefine head;
    head.valid := false;
    if second.valid then
      head := second;
      load_head(start, done);
      undefine second;
      second.valid := false;
    endif;
  elsif head.valid then
    head.first := false;
    for r: ReadId do
      if done.valid & done.id = r then
        head.reads[r] := false;
      endif;
    endfor;
  endif;
  if push then
    if head.valid then
      second := fabric_in;
      undefine second.first;
      undefine second.reads;
    else
      head := fabric_in;
      load_head(start, done);
    endif;
    undefine fabric_in;
    fabric_in.valid := false;
  endif;

  -- port registers for the next cycle
  for h: Host do
    rsp_q[h] := rsp_in[h];
    undefine rsp_in[h];
    rsp_in[h].valid := false;
  endfor;
  cpl_q := cpl_in;
  undefine cpl_in;
  cpl_in.valid := false;
  start_q := start_in;
  undefine start_in;
  start_in.valid := false;
  done_q := done_in;
  undefine done_in;
  done_in.valid := false;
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
    clear_entry(i);
    undefine buffer[i];
    pool_in_flight[i] := false;
  endfor;
  undefine stage;
  stage.valid := false;
  for h: Host do
    undefine snoop[h];
    for i: Entry do
      snoop[h].pending[i] := false;
      snoop[h].in_flight[i] := false;
    endfor;
    snoop[h].new_valid := false;
    snoop[h].release_valid := false;
    snoop[h].pick_valid := false;
    snoop[h].out_valid := false;
    snoop[h].credits := HOST_CREDITS;
    undefine rsp_q[h];
    rsp_q[h].valid := false;
  endfor;
  undefine writer_pick;
  writer_pick.valid := false;
  writer_credits := POOL_CREDITS;
  undefine pool_out;
  pool_out.valid := false;
  undefine cpl_q;
  cpl_q.valid := false;
  undefine start_q;
  start_q.valid := false;
  undefine done_q;
  done_q.valid := false;
  undefine fabric_in;
  fabric_in.valid := false;
  for h: Host do
    undefine rsp_in[h];
    rsp_in[h].valid := false;
  endfor;
  undefine cpl_in;
  cpl_in.valid := false;
  undefine start_in;
  start_in.valid := false;
  undefine done_in;
  done_in.valid := false;
  for r: ReadId do
    clear_read(r);
  endfor;
  for l: Line do
    for k: ByteIndex do
      pool[l][k] := 0;
      reference[l][k] := 0;
      accepted[l][k] := 0;
    endfor;
    last_order[l] := 0;
  endfor;
end;

ruleset writer_choice: EntryChoice do
  rule "clock"
    writer_pick_legal(writer_choice)
  ==>
  begin
    cycle(writer_choice);
  end;
endruleset;

ruleset l: Line; h: Host; code: EnableCode do
  rule "fabric write"
    code != 0 & !fabric_in.valid & writes < MAX_WRITES
  ==>
  begin
    writes := writes + 1;
    fabric_in.valid := true;
    fabric_in.first := true;
    fabric_in.line := l;
    fabric_in.host := h;
    fabric_in.be[0] := code != 2;
    fabric_in.be[1] := code != 1;
    fabric_in.seq := writes;
    for r: ReadId do
      fabric_in.reads[r] := false;
    endfor;
  end;
endruleset;

ruleset h: Host; i: Entry do
  rule "birsp"
    snoop[h].in_flight[i] & !rsp_in[h].valid
  ==>
  begin
    rsp_in[h].valid := true;
    rsp_in[h].index := i;
    snoop[h].in_flight[i] := false;
    snoop[h].credits := snoop[h].credits + 1;
  end;
endruleset;

ruleset i: Entry do
  rule "pool completion"
    pool_in_flight[i] & !cpl_in.valid
  ==>
  begin
    cpl_in.valid := true;
    cpl_in.index := i;
    pool_in_flight[i] := false;
  end;
endruleset;

ruleset r: ReadId; l: Line do
  rule "read start"
    read_starts < MAX_READS & !start_in.valid & !reads[r].valid
    & !(start_q.valid & start_q.id = r)
    & !(done_q.valid & done_q.id = r)
  ==>
  begin
    read_starts := read_starts + 1;
    start_in.valid := true;
    start_in.id := r;
    start_in.line := l;
  end;
endruleset;

ruleset r: ReadId do
  rule "read done"
    reads[r].valid & reads[r].sampled & !done_in.valid
    & !(done_q.valid & done_q.id = r)
  ==>
  begin
    done_in.valid := true;
    done_in.id := r;
  end;

  rule "read data from the pool"
    reads[r].valid & !reads[r].held & !reads[r].sampled
  ==>
  begin
    for k: ByteIndex do
      assert pool[reads[r].line][k] >= reads[r].before[k] "read misses an earlier write";
    endfor;
    reads[r].sampled := true;
  end;
endruleset;

invariant "waiting entry has a live predecessor"
  forall i: Entry do
    entries[i].state = WAITING ->
      exists j: Entry do
        entries[j].state != FREE & entries[j].has_successor & entries[j].successor = i
      endexists
  endforall;

invariant "one tail per line"
  forall i: Entry do
    forall j: Entry do
      (entries[i].state != FREE & entries[j].state != FREE & i != j
       & entries[i].line = entries[j].line) -> !(entries[i].tail & entries[j].tail)
    endforall
  endforall;

invariant "pool holds the newest data of every idle line"
  forall l: Line do
    (forall i: Entry do entries[i].state = FREE | entries[i].line != l endforall)
    -> (forall k: ByteIndex do pool[l][k] = reference[l][k] endforall)
  endforall;
