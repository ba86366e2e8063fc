-- Sortie-SB bank pipeline model

const
  LINES: 2;
  TAGS: 2;
  RECORDS: 2;
  SECTORS: 2;
  SKID_DEPTH: 2;
  REFUSE_LIMIT: 4;
  L2_STALL_MAX: 2;
  FENCE_BOUND: 47;
  STORE_SCOPES: 1;
  CHECK_PROGRESS: false;

  -- Rules under check. Each is true in the design. A variant run turns
  -- one off and must then fail, which shows that the checks can see it.
  COLLISION_RULE: true;
  READ_MERGE: true;
  ACCEPT_MERGE: true;
  FREE_MERGE: true;
  SWEEP_END_AT_ACCEPT: true;
  IN_DRAIN_GUARD: true;
  DRAIN_WAIT: true;
  COLLISION_REFUSES: true;
  PICK_PAST_FINISHING: true;

type
  Source: scalarset(2);
  Tag: scalarset(TAGS);
  LineIndex: 0..LINES-1;
  RecordIndex: 0..RECORDS-1;
  Sector: 0..SECTORS-1;
  Scope: 0..2;
  StoreScope: 0..STORE_SCOPES-1;
  FenceScope: 1..STORE_SCOPES;
  -- a copy of a byte is either the latest store to its address or older
  Age: enum { CURRENT, STALE };
  Kind: enum { NONE, STORE, PROBE, FENCE };
  Phase: enum { IDLE, TO_READ, IN_FLIGHT };
  Pending: enum { CLEAN, DIRTY, COPIED };

  -- operation in the lane tap register (edge 3)
  Operation: record
    kind: Kind;
    tag: Tag;
    sector: Sector;
    source: Source;
    scope: Scope;
  end;

  -- operation after the match (edge 4), at the SRAM at edge 5
  Access: record
    kind: Kind;
    line: LineIndex;
    tag: Tag;
    sector: Sector;
    source: Source;
    scope: StoreScope;
    hit: boolean;
  end;

  SectorState: record
    valid: boolean;
    in_drain: boolean;
    rewritten: boolean;
  end;

  Line: record
    valid: boolean;
    tag: Tag;
    source: Source;
    dirty: array [StoreScope] of boolean;
    conflict: boolean;
    marked: boolean;
    sector: array [Sector] of SectorState;
  end;

  ConflictRecord: record
    valid: boolean;
    source: Source;
    dirty: array [StoreScope] of boolean;
    line: LineIndex;
    armed: boolean;
  end;

  Copy: record
    valid: boolean;
    line: LineIndex;
    tag: Tag;
    sector: Sector;
    value: Age;
  end;

var
  tap: Operation;
  access: Access;
  line: array [LineIndex] of Line;
  sram: array [LineIndex] of array [Sector] of Age;
  conflicts: array [RecordIndex] of ConflictRecord;
  count: array [Source] of array [StoreScope] of 0..3;
  zero: array [Source] of array [StoreScope] of boolean;

  -- the reading sweep, and the sweep that waits for its last acceptances
  sweep_active: boolean;
  sweep_line: LineIndex;
  phase: array [Sector] of Phase;
  finish_active: boolean;
  finish_line: LineIndex;
  finish_phase: array [Sector] of boolean;
  last_pick_conflict: boolean;
  read_copy: Copy;
  skid_count: 0..SKID_DEPTH;
  skid: array [0..SKID_DEPTH-1] of Copy;
  refused: 0..REFUSE_LIMIT;
  drain_wait: boolean;
  drain_wait_seen: boolean;

  -- L2 slice and the top's view
  memory: array [Tag] of array [Sector] of Age;
  stall: 0..L2_STALL_MAX;
  fence_busy: array [Source] of boolean;
  fence_scope: array [Source] of Scope;
  watch_busy: boolean;
  watch_source: Source;
  watch_cycles: 0..FENCE_BOUND;

  -- ghost state for the checks
  pending: array [Tag] of array [Sector] of array [Source] of array [StoreScope] of Pending;

-- table lookups
function hit_line(t: Tag; var found: boolean): LineIndex;
var l: LineIndex;
begin
  found := false;
  l := 0;
  for i: LineIndex do
    if line[i].valid then
      if line[i].tag = t then
        found := true;
        l := i;
      end;
    end;
  end;
  return l;
end;

function free_lines(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for i: LineIndex do
    if !line[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_records(): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: RecordIndex do
    if !conflicts[r].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function recount(s: Source; k: StoreScope): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: LineIndex do
    if line[i].valid then
      if line[i].source = s & line[i].dirty[k] then
        n := n + 1;
      end;
    end;
  end;
  for r: RecordIndex do
    if conflicts[r].valid then
      if conflicts[r].source = s & conflicts[r].dirty[k] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function store_in_pipe(s: Source): boolean;
begin
  if tap.kind = STORE then
    if tap.source = s then
      return true;
    end;
  end;
  if access.kind = STORE then
    if access.source = s then
      return true;
    end;
  end;
  return false;
end;

function valid_lines(): 0..LINES;
begin
  return LINES - free_lines();
end;

-- the address has a store on its way to the SRAM
function write_pending(t: Tag; x: Sector): boolean;
begin
  if access.kind = STORE then
    if access.tag = t & access.sector = x then
      return true;
    end;
  end;
  return false;
end;

-- the newest copy of every byte is the latest store
function address_ok(t: Tag; x: Sector): boolean;
var found: boolean;
var l: LineIndex;
var v: Age;
begin
  if write_pending(t, x) then
    return true;
  end;
  l := hit_line(t, found);
  if found then
    if line[l].sector[x].valid then
      return sram[l][x] = CURRENT;
    end;
  end;
  found := false;
  if read_copy.valid then
    if read_copy.tag = t & read_copy.sector = x then
      found := true;
      v := read_copy.value;
    end;
  end;
  if !found then
    for i: 0..SKID_DEPTH-1 do
      if i < skid_count then
        if skid[i].tag = t & skid[i].sector = x then
          found := true;
          v := skid[i].value;
        end;
      end;
    end;
  end;
  if found then
    return v = CURRENT;
  end;
  return memory[t][x] = CURRENT;
end;

function copies_in_path(t: Tag; x: Sector): 0..SKID_DEPTH+1;
var n: 0..SKID_DEPTH+1;
begin
  n := 0;
  if read_copy.valid then
    if read_copy.tag = t & read_copy.sector = x then
      n := n + 1;
    end;
  end;
  for i: 0..SKID_DEPTH-1 do
    if i < skid_count then
      if skid[i].tag = t & skid[i].sector = x then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a new store makes every older copy of its address stale
procedure make_stale(t: Tag; x: Sector);
var found: boolean;
var l: LineIndex;
begin
  memory[t][x] := STALE;
  if read_copy.valid then
    if read_copy.tag = t & read_copy.sector = x then
      read_copy.value := STALE;
    end;
  end;
  for i: 0..SKID_DEPTH-1 do
    if i < skid_count then
      if skid[i].tag = t & skid[i].sector = x then
        skid[i].value := STALE;
      end;
    end;
  end;
  l := hit_line(t, found);
  if found then
    if !isundefined(sram[l][x]) then
      sram[l][x] := STALE;
    end;
  end;
end;

-- count updates
procedure count_up(s: Source; k: StoreScope);
begin
  count[s][k] := count[s][k] + 1;
end;

procedure count_down(s: Source; k: StoreScope);
begin
  if count[s][k] = 0 then
    error "count below zero";
  end;
  count[s][k] := count[s][k] - 1;
end;

procedure release_record(r: RecordIndex);
begin
  for k: StoreScope do
    if conflicts[r].dirty[k] then
      count_down(conflicts[r].source, k);
    end;
  end;
  undefine conflicts[r];
  conflicts[r].valid := false;
end;

-- the line is in one of the two sweeps
function busy(i: LineIndex): boolean;
begin
  if sweep_active then
    if sweep_line = i then
      return true;
    end;
  end;
  if finish_active & PICK_PAST_FINISHING then
    if finish_line = i then
      return true;
    end;
  end;
  return false;
end;

function busy_lines(): 0..2;
begin
  return (sweep_active ? 1 : 0) + (finish_active ? 1 : 0);
end;

-- end the finishing sweep and release the records that its start armed
procedure end_finish();
begin
  for r: RecordIndex do
    if conflicts[r].valid then
      if conflicts[r].line = finish_line & conflicts[r].armed then
        release_record(r);
      end;
    end;
  end;
  finish_active := false;
  undefine finish_line;
  for x: Sector do
    finish_phase[x] := false;
  end;
end;

function finish_done(): boolean;
begin
  if !SWEEP_END_AT_ACCEPT then
    return true;
  end;
  return forall x: Sector do !finish_phase[x] endforall;
end;

-- one clock edge of the bank
procedure clock(next: Operation; ready: boolean);
var found: boolean;
var l: LineIndex;
var count_before: array [Source] of array [StoreScope] of 0..3;
var store_hit: boolean;
var store_line: LineIndex;
var store_conflict: boolean;
var mark: array [LineIndex] of boolean;
var want_read: boolean;
var read_sector: Sector;
var read_now: boolean;
var port_busy: boolean;
var collision: boolean;
var accept_now: boolean;
var accepted: Copy;
var has_conflict: boolean;
var has_marked: boolean;
var start: boolean;
var start_line: LineIndex;
var start_conflict: boolean;
var keep: boolean;
var kept_by_store: array [LineIndex] of boolean;
var next_access: Access;
var slot_found: boolean;
var st: boolean;
var rd: boolean;
var ac: boolean;
var old: SectorState;
var done: boolean;
var reads_done: boolean;
var finish_ending: boolean;
var hand_over: boolean;
begin
  count_before := count;

  -- check the probe read of edge 5
  port_busy := false;
  if access.kind = PROBE then
    port_busy := true;
    if access.hit then
      if sram[access.line][access.sector] != CURRENT then
        error "probe returned a stale byte";
      end;
    elsif memory[access.tag][access.sector] != CURRENT then
      error "probe missed a byte that is not yet in the L2";
    end;
  end;

  -- decide the drain read of this edge
  want_read := false;
  read_sector := 0;
  accept_now := ready & skid_count > 0;
  if sweep_active then
    for x: Sector do
      if !want_read & phase[x] = TO_READ then
        if !IN_DRAIN_GUARD | !line[sweep_line].sector[x].in_drain then
          want_read := true;
          read_sector := x;
        end;
      end;
    end;
  end;
  if want_read then
    if skid_count + (read_copy.valid ? 1 : 0) - (accept_now ? 1 : 0) >= SKID_DEPTH then
      want_read := false;
    end;
  end;
  collision := false;
  if want_read & access.kind = STORE then
    if access.line = sweep_line & access.sector = read_sector then
      collision := true;
    end;
  end;
  read_now := want_read & !port_busy & !(collision & COLLISION_RULE);
  if read_now then
    if collision then
      error "drain read and store write of one SRAM word in one cycle";
    end;
    if line[sweep_line].sector[read_sector].in_drain then
      error "drain read of a sector that is in drain";
    end;
  end;

  -- count refused drain cycles, raise drain-wait at the limit
  drain_wait_seen := drain_wait;
  drain_wait := false;
  if want_read & !read_now & (port_busy | COLLISION_REFUSES) then
    if refused = REFUSE_LIMIT - 1 then
      drain_wait := DRAIN_WAIT;
      refused := 0;
    else
      refused := refused + 1;
    end;
  elsif read_now then
    refused := 0;
  end;

  -- write the store of edge 5 into the SRAM
  if access.kind = STORE then
    make_stale(access.tag, access.sector);
    sram[access.line][access.sector] := CURRENT;
    pending[access.tag][access.sector][access.source][access.scope] := DIRTY;
  end;

  -- L2 accepts the skid head
  undefine accepted;
  if accept_now then
    accepted := skid[0];
    for i: 0..SKID_DEPTH-1 do
      if i + 1 < SKID_DEPTH then
        skid[i] := skid[i+1];
      end;
    end;
    undefine skid[SKID_DEPTH-1];
    skid[SKID_DEPTH-1].valid := false;
    skid_count := skid_count - 1;
    memory[accepted.tag][accepted.sector] := accepted.value;
    for s: Source do
      for k: StoreScope do
        if pending[accepted.tag][accepted.sector][s][k] = COPIED then
          pending[accepted.tag][accepted.sector][s][k] := CLEAN;
        end;
      end;
    end;
    if !line[accepted.line].valid then
      error "acceptance for a free line";
    end;
    if !line[accepted.line].sector[accepted.sector].in_drain then
      error "acceptance for a sector that is not in drain";
    end;
  end;

  -- move read data into the skid and take the new read
  if read_copy.valid then
    skid[skid_count] := read_copy;
    skid_count := skid_count + 1;
  end;
  undefine read_copy;
  read_copy.valid := false;
  if read_now then
    read_copy.valid := true;
    read_copy.line := sweep_line;
    read_copy.tag := line[sweep_line].tag;
    read_copy.sector := read_sector;
    read_copy.value := sram[sweep_line][read_sector];
    for s: Source do
      for k: StoreScope do
        if pending[line[sweep_line].tag][read_sector][s][k] = DIRTY then
          pending[line[sweep_line].tag][read_sector][s][k] := COPIED;
        end;
      end;
    end;
  end;

  -- hand the reading sweep over at its last read if the other sweep ends
  reads_done := false;
  if sweep_active then
    reads_done := forall x: Sector do phase[x] != TO_READ | (read_now & read_sector = x) endforall;
  end;
  finish_ending := false;
  if finish_active then
    finish_ending := !SWEEP_END_AT_ACCEPT | forall x: Sector do
      !finish_phase[x] | (accept_now & accepted.line = finish_line & accepted.sector = x)
    endforall;
  end;
  hand_over := reads_done & (!finish_active | finish_ending);

  -- pick the next sweep on the flags before this edge, past both sweeps' lines
  start := false;
  start_line := 0;
  start_conflict := false;
  if !sweep_active | hand_over then
    has_conflict := exists i: LineIndex do line[i].valid & line[i].conflict & !busy(i) endexists;
    has_marked := exists i: LineIndex do line[i].valid & line[i].marked & !busy(i) endexists;
    for i: LineIndex do
      if !start & line[i].valid & !busy(i) then
        if has_conflict & (!has_marked | !last_pick_conflict) then
          if line[i].conflict then
            start := true;
            start_conflict := true;
          end;
        elsif has_marked then
          start := line[i].marked;
        elsif valid_lines() - busy_lines() > LINES / 2 then
          start := true;
        end;
        if start then
          start_line := i;
        end;
      end;
    end;
    if start & (has_conflict | has_marked) then
      last_pick_conflict := start_conflict;
    end;
  end;

  -- match the operation of edge 4
  store_hit := false;
  store_conflict := false;
  store_line := 0;
  for i: LineIndex do
    mark[i] := false;
  end;
  undefine next_access;
  next_access.kind := NONE;
  if tap.kind = STORE then
    store_line := hit_line(tap.tag, found);
    if found then
      store_hit := true;
      store_conflict := line[store_line].source != tap.source;
    else
      for i: LineIndex do
        if !found & !line[i].valid then
          found := true;
          store_line := i;
        end;
      end;
      if !found then
        error "store miss with no free line";
      end;
      alias target: line[store_line] do
        target.valid := true;
        target.tag := tap.tag;
        target.source := tap.source;
        for k: StoreScope do
          target.dirty[k] := false;
        end;
        target.conflict := false;
        target.marked := false;
        for x: Sector do
          target.sector[x].valid := false;
          target.sector[x].in_drain := false;
          target.sector[x].rewritten := false;
          undefine sram[store_line][x];
        end;
      end;
    end;
    next_access.kind := STORE;
    next_access.line := store_line;
    next_access.tag := tap.tag;
    next_access.sector := tap.sector;
    next_access.source := tap.source;
    next_access.scope := tap.scope;
  elsif tap.kind = PROBE then
    l := hit_line(tap.tag, found);
    next_access.kind := PROBE;
    next_access.tag := tap.tag;
    next_access.sector := tap.sector;
    next_access.hit := false;
    if found then
      if line[l].sector[tap.sector].valid then
        next_access.hit := true;
        next_access.line := l;
      end;
    end;
  elsif tap.kind = FENCE then
    for i: LineIndex do
      if line[i].valid then
        if line[i].source = tap.source then
          for k: StoreScope do
            if k < tap.scope & line[i].dirty[k] then
              mark[i] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Update each sector. A store, a drain read and an acceptance can meet
  -- on one sector in one edge, and the next state takes all three.
  for i: LineIndex do
    kept_by_store[i] := false;
    if line[i].valid then
      for x: Sector do
        st := tap.kind = STORE & store_line = i & tap.sector = x;
        rd := read_now & sweep_line = i & read_sector = x;
        ac := accept_now & accepted.line = i & accepted.sector = x;
        old := line[i].sector[x];
        alias new: line[i].sector[x] do
          new.in_drain := (old.in_drain & !ac) | rd;
          if READ_MERGE then
            new.rewritten := old.rewritten | (st & (old.in_drain | rd));
          else
            new.rewritten := old.rewritten | (st & old.in_drain);
          end;
          if ac then
            new.rewritten := false;
            if ACCEPT_MERGE then
              new.valid := old.rewritten | st;
            else
              new.valid := old.rewritten;
            end;
          else
            new.valid := old.valid | st;
          end;
          if st & store_hit & !(ac ? old.rewritten : old.valid) & !new.in_drain then
            kept_by_store[i] := true;
          end;
        end;
        if rd then
          phase[x] := IN_FLIGHT;
        end;
        if ac & sweep_active & sweep_line = i & phase[x] = IN_FLIGHT then
          phase[x] := IDLE;
        end;
        if ac & finish_active & finish_line = i then
          finish_phase[x] := false;
        end;
      end;
    end;
  end;

  -- the store updates owner, scope-dirty bits and conflict records
  if tap.kind = STORE then
    alias target: line[store_line] do
      if store_conflict then
        slot_found := false;
        for r: RecordIndex do
          if !slot_found & !conflicts[r].valid then
            slot_found := true;
            conflicts[r].valid := true;
            conflicts[r].source := target.source;
            conflicts[r].dirty := target.dirty;
            conflicts[r].line := store_line;
            conflicts[r].armed := false;
          end;
        end;
        if !slot_found then
          error "conflict with no free record";
        end;
        target.source := tap.source;
        for k: StoreScope do
          target.dirty[k] := false;
        end;
      end;
      if !target.dirty[tap.scope] then
        target.dirty[tap.scope] := true;
        count_up(tap.source, tap.scope);
      end;
    end;
  end;

  -- end the finishing sweep when the L2 has accepted every sector it took
  if finish_active then
    if finish_done() then
      end_finish();
    end;
  end;

  -- hand the reading sweep over once every sector it took has been read
  if sweep_active then
    done := true;
    for x: Sector do
      if phase[x] = TO_READ then
        done := false;
      end;
    end;
    done := done & !finish_active;
    if done != hand_over then
      error "hand-over differs from the pick's view";
    end;
    if done then
      finish_active := true;
      finish_line := sweep_line;
      for x: Sector do
        finish_phase[x] := phase[x] = IN_FLIGHT;
        phase[x] := IDLE;
      end;
      sweep_active := false;
      undefine sweep_line;
      if finish_done() then
        end_finish();
      end;
    end;
  end;

  -- a new sweep takes the valid sectors, arms the line's records and clears its flags
  if start then
    for r: RecordIndex do
      if conflicts[r].valid then
        if conflicts[r].line = start_line then
          conflicts[r].armed := true;
        end;
      end;
    end;
    line[start_line].conflict := false;
    line[start_line].marked := false;
    for x: Sector do
      phase[x] := line[start_line].sector[x].valid ? TO_READ : IDLE;
    end;
  end;

  -- set flags after the clear, so a flag set in the start edge is kept
  for i: LineIndex do
    if mark[i] then
      line[i].marked := true;
    end;
  end;
  if store_conflict then
    line[store_line].conflict := true;
  end;

  -- free a line left with no data, and every record made from it
  for i: LineIndex do
    if line[i].valid & !(sweep_active & sweep_line = i) & !(finish_active & finish_line = i) & !(start & start_line = i) then
      keep := false;
      for x: Sector do
        if line[i].sector[x].valid | line[i].sector[x].in_drain then
          keep := true;
        end;
      end;
      if !FREE_MERGE & kept_by_store[i] then
        -- the free is decided on the state without this edge's store
        keep := false;
        for x: Sector do
          if (line[i].sector[x].valid & !(tap.sector = x)) | line[i].sector[x].in_drain then
            keep := true;
          end;
        end;
      end;
      if !keep then
        for k: StoreScope do
          if line[i].dirty[k] then
            count_down(line[i].source, k);
          end;
        end;
        for r: RecordIndex do
          if conflicts[r].valid then
            if conflicts[r].line = i then
              release_record(r);
            end;
          end;
        end;
        undefine line[i];
        line[i].valid := false;
      end;
    end;
  end;

  -- the picked sweep is active from the next cycle
  if start then
    sweep_active := true;
    sweep_line := start_line;
  end;

  -- count-zero register follows the counts one edge later
  for s: Source do
    for k: StoreScope do
      zero[s][k] := count_before[s][k] = 0;
    end;
  end;

  -- pipeline registers move on
  access := next_access;
  tap := next;
  if ready | !CHECK_PROGRESS then
    stall := 0;
  else
    stall := stall + 1;
  end;

  -- top: fence completion, with stores in the pipeline counted as in flight
  for s: Source do
    if fence_busy[s] & !store_in_pipe(s) then
      done := true;
      for k: StoreScope do
        if k < fence_scope[s] & !zero[s][k] then
          done := false;
        end;
      end;
      if done then
        for t: Tag do
          for x: Sector do
            for k: StoreScope do
              if k < fence_scope[s] & pending[t][x][s][k] != CLEAN then
                error "fence done before the L2 accepted an earlier store";
              end;
            end;
          end;
        end;
        fence_busy[s] := false;
        undefine fence_scope[s];
        if watch_busy & watch_source = s then
          watch_busy := false;
          undefine watch_source;
          watch_cycles := 0;
        end;
      end;
    end;
  end;

  -- watch one fence at a time for the progress bound
  if watch_busy then
    if watch_cycles = FENCE_BOUND then
      error "fence not done within the bound";
    end;
    watch_cycles := watch_cycles + 1;
  end;
  if next.kind = FENCE then
    fence_busy[next.source] := true;
    fence_scope[next.source] := next.scope;
    if CHECK_PROGRESS & !watch_busy then
      watch_busy := true;
      watch_source := next.source;
      watch_cycles := 0;
    end;
  end;
end;

-- the top may send a store or probe of source s
function may_send(s: Source): boolean;
begin
  return !fence_busy[s] & !drain_wait_seen;
end;

-- store-hold, given exact counts of free lines and records
function may_store(): boolean;
var in_flight: 0..1;
begin
  in_flight := (tap.kind = STORE) ? 1 : 0;
  return free_lines() > in_flight & free_records() > in_flight;
end;

startstate "reset"
begin
  undefine tap;
  tap.kind := NONE;
  undefine access;
  access.kind := NONE;
  for i: LineIndex do
    undefine line[i];
    line[i].valid := false;
    undefine sram[i];
  end;
  for r: RecordIndex do
    undefine conflicts[r];
    conflicts[r].valid := false;
  end;
  for s: Source do
    for k: StoreScope do
      count[s][k] := 0;
      zero[s][k] := true;
    end;
    fence_busy[s] := false;
    undefine fence_scope[s];
  end;
  sweep_active := false;
  undefine sweep_line;
  for x: Sector do
    phase[x] := IDLE;
  end;
  finish_active := false;
  undefine finish_line;
  for x: Sector do
    finish_phase[x] := false;
  end;
  last_pick_conflict := false;
  undefine read_copy;
  read_copy.valid := false;
  skid_count := 0;
  for i: 0..SKID_DEPTH-1 do
    undefine skid[i];
    skid[i].valid := false;
  end;
  refused := 0;
  drain_wait := false;
  drain_wait_seen := false;
  stall := 0;
  watch_busy := false;
  undefine watch_source;
  watch_cycles := 0;
  for t: Tag do
    for x: Sector do
      memory[t][x] := CURRENT;
      for s: Source do
        for k: StoreScope do
          pending[t][x][s][k] := CLEAN;
        end;
      end;
    end;
  end;
end;

-- one rule per cycle; the operation entering the lane tap and L2 ready are free
ruleset ready: boolean do
  rule "idle"
    ready | stall < L2_STALL_MAX
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := NONE;
    clock(op, ready);
  end;
end;

ruleset t: Tag; x: Sector; s: Source; k: StoreScope; ready: boolean do
  rule "store"
    (ready | stall < L2_STALL_MAX) & may_send(s) & may_store()
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := STORE;
    op.tag := t;
    op.sector := x;
    op.source := s;
    op.scope := k;
    clock(op, ready);
  end;
end;

ruleset t: Tag; x: Sector; ready: boolean do
  rule "probe"
    (ready | stall < L2_STALL_MAX) & !drain_wait_seen
    & exists s: Source do !fence_busy[s] endexists
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := PROBE;
    op.tag := t;
    op.sector := x;
    clock(op, ready);
  end;
end;

ruleset s: Source; f: FenceScope; ready: boolean do
  rule "fence"
    (ready | stall < L2_STALL_MAX) & !fence_busy[s] & !watch_busy
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := FENCE;
    op.source := s;
    op.scope := f;
    clock(op, ready);
  end;
end;

invariant "counts match the tables"
  forall s: Source do
    forall k: StoreScope do
      count[s][k] = recount(s, k)
    endforall
  endforall;

-- every unaccepted store is covered by a count of its source
invariant "ownership"
  forall t: Tag do
    forall x: Sector do
      forall s: Source do
        forall k: StoreScope do
          pending[t][x][s][k] = CLEAN | count[s][k] > 0
        endforall
      endforall
    endforall
  endforall;

invariant "data"
  forall t: Tag do
    forall x: Sector do
      address_ok(t, x)
    endforall
  endforall;

invariant "one copy in the drain path"
  forall t: Tag do
    forall x: Sector do
      copies_in_path(t, x) <= 1
    endforall
  endforall;

invariant "one line per tag"
  forall i: LineIndex do
    forall j: LineIndex do
      i = j | !line[i].valid | !line[j].valid | line[i].tag != line[j].tag
    endforall
  endforall;
