-- Akure-MCE open-write table pipeline, one engine, one rule per clock cycle

const
  ENTRIES: 3;
  QUEUES: 1;
  RING_SLOTS: 3;
  SEQUENCES: 2;
  LINK_RESETS: 1;
  DRAIN_CYCLES: 60;
  DRAIN_CHECK: true;

  -- set false to show the counterexample each one answers
  SCOREBOARD_BYPASS: true;
  WRITE_BACK_STALL: true;
  EXCLUDE_FREEING: true;
  ABORT_SAME_CYCLE_SEND: true;
  ABORT_QUIET: true;
  SEARCH_SKIPS_PICKS: true;
  CANDIDATES_SKIP_LEAVING: true;
  ABORT_ENDS_PICK: true;
  ABORT_WAITS_CLEAR: true;

type
  Entry: 0..ENTRIES-1;
  Slot: 0..ENTRIES;
  Volume: 0..1;
  Queue: 0..QUEUES-1;
  Sequence: 0..SEQUENCES-1;
  Word: array [Volume] of Sequence;

  -- RELEASED and FREEING are the two cycles between the release decision and the free in the table
  EntryState: enum { FREE, READY, SENT, ENDED, RELEASED, FREEING };

  TableEntry: record
    state: EntryState;
    acked: boolean;
    queue: Queue;
    volume: Volume;
    sequence: Sequence;
    match: array [Entry] of boolean;
    youngest_valid: boolean;
    youngest: Entry;
  end;

  Lookup: record
    valid: boolean;
    queue: Queue;
    volume: Volume;
    word: Word;
  end;

  Landing: record
    valid: boolean;
    entry: Entry;
    queue: Queue;
    volume: Volume;
    sequence: Sequence;
  end;

  AckToken: record
    valid: boolean;
    sequence: Sequence;
    epoch: boolean;
    stale: boolean;
  end;

  AckCheck: record
    valid: boolean;
    entry: Entry;
    equal: boolean;
    stale: boolean;
  end;

  Candidates: array [Entry] of boolean;

  -- environment input of one cycle: 0 none, 1 guard fail, 2.. good write (queue, volume)
  Arrival: 0..1 + 2 * QUEUES;

var
  table: array [Entry] of TableEntry;
  older: array [Entry] of array [Entry] of boolean;
  ring_used: array [Queue] of 0..RING_SLOTS;
  insert_wait: boolean;
  ring_write: boolean;

  scoreboard: Word;
  read_stage: Lookup;
  capture_stage: Lookup;
  landing: Landing;
  write_back: Word;
  write_back_valid: boolean;
  write_back_due: boolean;

  epoch: boolean;
  acks: array [Entry] of AckToken;
  ack_check: AckCheck;
  resets_left: 0..LINK_RESETS;
  abort_in: 0..3;

  abort_pending: Candidates;
  slow_candidates: Candidates;
  abort_candidates: Candidates;
  slow_pick: Slot;
  abort_pick: Slot;
  release: Slot;
  release_abort: boolean;

  head: Arrival;
  issued: array [Volume] of Sequence;
  doomed: array [Entry] of boolean;

-- block ranges are left out: writes to one volume overlap
function overlaps(a: TableEntry; volume: Volume): boolean;
begin
  return a.volume = volume;
end;

function open_entry(e: Entry): boolean;
begin
  return table[e].state != FREE;
end;

function lowest(c: Candidates): Slot;
begin
  for i: Entry do
    if c[i] then
      return i;
    end;
  end;
  return ENTRIES;
end;

-- the entry written by this cycle's insert takes its match vector from the compare, not from the clear
procedure free_slot(e: Entry; inserted: Slot);
begin
  assert table[e].state = FREEING "entry freed twice";
  for i: Entry do
    if table[i].state != FREE & i != inserted then
      table[i].match[e] := false;
      if table[i].youngest_valid & table[i].youngest = e then
        table[i].youngest_valid := false;
        undefine table[i].youngest;
      end;
    end;
    older[e][i] := false;
    older[i][e] := false;
  end;
  undefine table[e];
  table[e].state := FREE;
end;

startstate
begin
  undefine table;
  for e: Entry do
    table[e].state := FREE;
    acks[e].valid := false;
    doomed[e] := false;
    abort_pending[e] := false;
    slow_candidates[e] := false;
    abort_candidates[e] := false;
    for j: Entry do
      older[e][j] := false;
    end;
  end;
  for q: Queue do
    ring_used[q] := 0;
  end;
  insert_wait := false;
  ring_write := false;
  for v: Volume do
    scoreboard[v] := 0;
    issued[v] := 0;
  end;
  undefine read_stage;
  read_stage.valid := false;
  undefine capture_stage;
  capture_stage.valid := false;
  undefine landing;
  landing.valid := false;
  undefine write_back;
  write_back_valid := false;
  write_back_due := false;
  epoch := false;
  undefine ack_check;
  ack_check.valid := false;
  resets_left := LINK_RESETS;
  abort_in := 0;
  slow_pick := ENTRIES;
  abort_pick := ENTRIES;
  release := ENTRIES;
  release_abort := false;
  head := 0;
end;

procedure cycle(arrival: Arrival; ack_choice: 0..ENTRIES; send: boolean; link_reset: boolean);
var before: array [Entry] of TableEntry;
var pending: Candidates;
var search: Candidates;
var freeing: Slot;
var inserted: Slot;
var leaving: Slot;
var sent: Slot;
var taken: 0..ENTRIES + 3;
var queue: Queue;
var volume: Volume;
var base: Word;
var issuing: boolean;
var hit: boolean;
var fast: boolean;
var aborting: boolean;
var picked: boolean;
var slow_before: Slot;
var abort_before: Slot;
var n: Entry;
var e: Entry;
begin
  before := table;
  aborting := abort_in = 1;
  if arrival != 0 then
    head := arrival;
  end;

  -- table free, two cycles after the release decision
  freeing := ENTRIES;
  for i: Entry do
    if before[i].state = FREEING then
      freeing := i;
    end;
  end;

  -- ACK check, second cycle: entry state, mark and the fast release
  hit := false;
  fast := false;
  if ack_check.valid then
    e := ack_check.entry;
    hit := before[e].state = SENT & ack_check.equal & !(ABORT_QUIET & aborting);
    fast := hit & !before[e].acked & !abort_pending[e] & forall j: Entry do !before[e].match[j] end;
  end;

  -- Release choice: abort pick, then slow pick, then the fresh ACK. The ring read port is taken by the
  -- descriptor write in the cycle after each insert, and a release waits for it.
  leaving := ENTRIES;
  picked := abort_pick != ENTRIES | slow_pick != ENTRIES;
  slow_before := slow_pick;
  abort_before := abort_pick;
  if !ring_write then
    if abort_pick != ENTRIES then
      leaving := abort_pick;
    elsif slow_pick != ENTRIES then
      leaving := slow_pick;
    elsif fast then
      leaving := ack_check.entry;
    end;
  end;
  if leaving != ENTRIES then
    assert before[leaving].state = SENT | before[leaving].state = ENDED "release of an entry not open or already released";
    if abort_pick != ENTRIES then
      assert before[leaving].state = ENDED "status 3 release of a write not ended";
    else
      assert before[leaving].acked | before[leaving].state = ENDED | fast "status 0 release of a write not acked";
    end;
  end;

  -- released entry on the host ack port, ring slot freed
  if release != ENTRIES then
    e := release;
    assert before[e].state = RELEASED "entry freed twice";
    -- an entry that frees now had its host ack in the cycle before
    for j: Entry do
      assert !(before[j].state != FREE & before[j].state != FREEING & older[j][e]
               & overlaps(before[j], before[e].volume))
        "host ack ahead of an earlier overlapping write";
    end;
    if !release_abort then
      assert !doomed[e] "write ended by LINK_RESET acknowledged OK";
    end;
    assert ring_used[before[e].queue] > 0 "ring slot freed twice";
    ring_used[before[e].queue] := ring_used[before[e].queue] - 1;
    table[e].state := FREEING;
    doomed[e] := false;
    if acks[e].valid then
      acks[e].stale := true;
    end;
    if ack_check.valid & ack_check.entry = e then
      ack_check.stale := true;
    end;
  end;

  -- guard-fail ack only while the table has nothing on the way to the port
  if head = 1 & freeing = ENTRIES & abort_pick = ENTRIES & slow_pick = ENTRIES & !ack_check.valid then
    head := 0;
  end;

  -- issue: one every two cycles, in arrival order, counting the writes on their way into the table
  issuing := false;
  taken := 0;
  for i: Entry do
    if before[i].state != FREE then
      taken := taken + 1;
    end;
  end;
  if read_stage.valid then
    taken := taken + 1;
  end;
  if capture_stage.valid then
    taken := taken + 1;
  end;
  if landing.valid then
    taken := taken + 1;
  end;
  if head >= 2 then
    queue := (head - 2) / 2;
    volume := (head - 2) % 2;
  end;
  if head >= 2 & !insert_wait & ring_used[queue] < RING_SLOTS & !(WRITE_BACK_STALL & write_back_due)
     & taken < ENTRIES then
    head := 0;
    ring_used[queue] := ring_used[queue] + 1;
    issuing := true;
  end;

  -- landing: overlap compare against the table, leaving out the entry that frees now
  inserted := ENTRIES;
  if landing.valid then
    n := landing.entry;
    assert before[n].state = FREE "entry taken twice";
    inserted := n;
    table[n].state := READY;
    table[n].acked := false;
    table[n].queue := landing.queue;
    table[n].volume := landing.volume;
    table[n].sequence := landing.sequence;
    table[n].youngest_valid := false;
    for j: Entry do
      table[n].match[j] := j != n & before[j].state != FREE & (before[j].state != FREEING | !EXCLUDE_FREEING)
                           & overlaps(before[j], landing.volume);
      older[j][n] := j != n & before[j].state != FREE & (before[j].state != FREEING | !EXCLUDE_FREEING);
      older[n][j] := false;
    end;
    for j: Entry do
      if table[n].match[j] & forall k: Entry do !(table[n].match[k] & older[j][k]) end then
        table[n].youngest_valid := true;
        table[n].youngest := j;
      end;
    end;
  end;
  ring_write := landing.valid;

  if freeing != ENTRIES then
    free_slot(freeing, inserted);
  end;

  -- sequence take: read, capture, modify into the write-back register, write
  if write_back_due then
    assert !issuing "scoreboard read and write in one cycle";
    scoreboard := write_back;
    write_back_due := false;
  end;
  undefine landing;
  landing.valid := false;
  if capture_stage.valid then
    if SCOREBOARD_BYPASS & write_back_valid then
      base := write_back;
    else
      base := capture_stage.word;
    end;
    assert base[capture_stage.volume] = issued[capture_stage.volume] "sequence taken twice";
    issued[capture_stage.volume] := (issued[capture_stage.volume] + 1) % SEQUENCES;

    -- lowest entry free at the start of this cycle
    n := 0;
    while n < ENTRIES - 1 & before[n].state != FREE do
      n := n + 1;
    end;
    landing.valid := true;
    landing.entry := n;
    landing.queue := capture_stage.queue;
    landing.volume := capture_stage.volume;
    landing.sequence := base[capture_stage.volume];

    base[capture_stage.volume] := (base[capture_stage.volume] + 1) % SEQUENCES;
    write_back := base;
    write_back_valid := true;
    write_back_due := true;
  end;
  capture_stage := read_stage;
  if issuing then
    read_stage.valid := true;
    read_stage.queue := queue;
    read_stage.volume := volume;
    read_stage.word := scoreboard;
  else
    undefine read_stage;
    read_stage.valid := false;
  end;
  insert_wait := issuing;

  -- ACK mark, and the ACK check's first cycle: sequence and epoch compared, the epoch as it is after
  -- this cycle's step
  if hit then
    assert !ack_check.stale "ACK released a write it was not sent for";
    table[ack_check.entry].acked := true;
  end;
  if ack_choice != 0 then
    e := ack_choice - 1;
    ack_check.valid := true;
    ack_check.entry := e;
    ack_check.equal := before[e].state != FREE & before[e].sequence = acks[e].sequence
                       & acks[e].epoch = (epoch != aborting);
    ack_check.stale := acks[e].stale;
    undefine acks[e];
    acks[e].valid := false;
  else
    undefine ack_check;
    ack_check.valid := false;
  end;

  -- Transmit in insert order. It comes after the ack intake, which takes the token owed at the start of
  -- the cycle, so that a header sent now keeps the token it creates.
  sent := ENTRIES;
  if send then
    for i: Entry do
      if sent = ENTRIES & before[i].state = READY
         & forall j: Entry do !(older[j][i] & before[j].state = READY) end then
        sent := i;
      end;
    end;
    if sent != ENTRIES then
      table[sent].state := SENT;
      acks[sent].valid := true;
      acks[sent].sequence := table[sent].sequence;
      acks[sent].epoch := epoch;
      acks[sent].stale := false;
    end;
  end;

  -- A LINK_RESET taken from the peer ends, three cycles later, every write whose header has left,
  -- except a release already decided. A fresh ACK checked in the abort cycle decides nothing.
  if link_reset then
    resets_left := resets_left - 1;
    abort_in := 3;
  elsif abort_in > 0 then
    abort_in := abort_in - 1;
  end;
  -- The RTL keeps the acked bit of an ended entry, but an ended entry is never a slow candidate, so
  -- clearing it here only merges states.
  if aborting then
    epoch := !epoch;
    for i: Entry do
      if before[i].state = SENT & !(i = leaving & picked) then
        doomed[i] := true;
        if i != leaving then
          table[i].state := ENDED;
          table[i].acked := false;
        end;
      end;
    end;
    if sent != ENTRIES then
      doomed[sent] := true;
      if ABORT_SAME_CYCLE_SEND then
        table[sent].state := ENDED;
        table[sent].acked := false;
      end;
    end;
  end;

  -- Candidate lists, registered from this cycle's table and searched in the next cycle. The picks are
  -- registered too, so a release is named two cycles after the state it was found in. An ended entry
  -- joins the abort list only once its match vector is clear, so overlapping writes leave oldest first.
  for i: Entry do
    pending[i] := abort_pending[i]
                  | (aborting & before[i].state != FREE
                     & (before[i].state = SENT | (ABORT_SAME_CYCLE_SEND & i = sent)));
    if CANDIDATES_SKIP_LEAVING & (i = leaving | before[i].state = RELEASED | before[i].state = FREEING) then
      pending[i] := false;
    end;
  end;
  for i: Entry do
    search[i] := slow_candidates[i] & !(SEARCH_SKIPS_PICKS & (i = slow_before | i = abort_before))
                 & !(ABORT_ENDS_PICK & pending[i]);
  end;
  slow_pick := lowest(search);
  for i: Entry do
    search[i] := abort_candidates[i] & !(SEARCH_SKIPS_PICKS & (i = abort_before | i = slow_before));
  end;
  abort_pick := lowest(search);
  for i: Entry do
    slow_candidates[i] := before[i].state != FREE & before[i].acked & !pending[i]
                          & forall j: Entry do !before[i].match[j] end
                          & !(CANDIDATES_SKIP_LEAVING
                              & (i = leaving | before[i].state = RELEASED | before[i].state = FREEING));
    abort_candidates[i] := pending[i] & before[i].state != FREE
                           & !(ABORT_WAITS_CLEAR & exists j: Entry do before[i].match[j] end);
  end;
  abort_pending := pending;

  if leaving != ENTRIES then
    table[leaving].state := RELEASED;
    release_abort := abort_before != ENTRIES;
  else
    release_abort := false;
  end;
  release := leaving;
end;

function drained(): boolean;
begin
  return head = 0 & abort_in = 0 & !read_stage.valid & !capture_stage.valid & !landing.valid & !write_back_due
         & !ring_write & !ack_check.valid & slow_pick = ENTRIES & abort_pick = ENTRIES
         & forall e: Entry do
             !open_entry(e) & !acks[e].valid & !slow_candidates[e] & !abort_candidates[e]
           end;
end;

ruleset arrival: Arrival; ack_choice: 0..ENTRIES; send: boolean; link_reset: boolean do
rule "clock"
  (arrival = 0 | head = 0)
  & (ack_choice = 0 | (acks[ack_choice - 1].valid & !(ABORT_QUIET & (link_reset | abort_in > 1))))
  & (!link_reset | (resets_left > 0 & abort_in = 0))
==>
begin
  cycle(arrival, ack_choice, send, link_reset);
end;
end;

-- From every state, the run with no more arrivals or link resets, every header sent and every owed ACK
-- delivered at once, must drain within DRAIN_CYCLES. The run is taken inside the rule and the state put
-- back, so no state is added.
rule "drain"
  DRAIN_CHECK
==>
var saved_table: array [Entry] of TableEntry;
var saved_older: array [Entry] of array [Entry] of boolean;
var saved_ring_used: array [Queue] of 0..RING_SLOTS;
var saved_insert_wait: boolean;
var saved_ring_write: boolean;
var saved_scoreboard: Word;
var saved_read_stage: Lookup;
var saved_capture_stage: Lookup;
var saved_landing: Landing;
var saved_write_back: Word;
var saved_write_back_valid: boolean;
var saved_write_back_due: boolean;
var saved_epoch: boolean;
var saved_acks: array [Entry] of AckToken;
var saved_ack_check: AckCheck;
var saved_resets_left: 0..LINK_RESETS;
var saved_abort_in: 0..3;
var saved_abort_pending: Candidates;
var saved_slow_candidates: Candidates;
var saved_abort_candidates: Candidates;
var saved_slow_pick: Slot;
var saved_abort_pick: Slot;
var saved_release: Slot;
var saved_release_abort: boolean;
var saved_head: Arrival;
var saved_issued: array [Volume] of Sequence;
var saved_doomed: array [Entry] of boolean;
var choice: 0..ENTRIES;
begin
  saved_table := table;
  saved_older := older;
  saved_ring_used := ring_used;
  saved_insert_wait := insert_wait;
  saved_ring_write := ring_write;
  saved_scoreboard := scoreboard;
  saved_read_stage := read_stage;
  saved_capture_stage := capture_stage;
  saved_landing := landing;
  saved_write_back := write_back;
  saved_write_back_valid := write_back_valid;
  saved_write_back_due := write_back_due;
  saved_epoch := epoch;
  saved_acks := acks;
  saved_ack_check := ack_check;
  saved_resets_left := resets_left;
  saved_abort_in := abort_in;
  saved_abort_pending := abort_pending;
  saved_slow_candidates := slow_candidates;
  saved_abort_candidates := abort_candidates;
  saved_slow_pick := slow_pick;
  saved_abort_pick := abort_pick;
  saved_release := release;
  saved_release_abort := release_abort;
  saved_head := head;
  saved_issued := issued;
  saved_doomed := doomed;

  for step: 1..DRAIN_CYCLES do
    if !drained() then
      choice := 0;
      if !(ABORT_QUIET & abort_in > 1) then
        for e: Entry do
          if choice = 0 & acks[e].valid then
            choice := e + 1;
          end;
        end;
      end;
      cycle(0, choice, true, false);
    end;
  end;
  assert drained() "deadlock";

  table := saved_table;
  older := saved_older;
  ring_used := saved_ring_used;
  insert_wait := saved_insert_wait;
  ring_write := saved_ring_write;
  scoreboard := saved_scoreboard;
  read_stage := saved_read_stage;
  capture_stage := saved_capture_stage;
  landing := saved_landing;
  write_back := saved_write_back;
  write_back_valid := saved_write_back_valid;
  write_back_due := saved_write_back_due;
  epoch := saved_epoch;
  acks := saved_acks;
  ack_check := saved_ack_check;
  resets_left := saved_resets_left;
  abort_in := saved_abort_in;
  abort_pending := saved_abort_pending;
  slow_candidates := saved_slow_candidates;
  abort_candidates := saved_abort_candidates;
  slow_pick := saved_slow_pick;
  abort_pick := saved_abort_pick;
  release := saved_release;
  release_abort := saved_release_abort;
  head := saved_head;
  issued := saved_issued;
  doomed := saved_doomed;
end;

-- properties

function ring_owners(q: Queue): 0..ENTRIES + 3;
var count: 0..ENTRIES + 3;
begin
  count := 0;
  for e: Entry do
    if open_entry(e) & table[e].state != FREEING & table[e].queue = q then
      count := count + 1;
    end;
  end;
  if read_stage.valid & read_stage.queue = q then
    count := count + 1;
  end;
  if capture_stage.valid & capture_stage.queue = q then
    count := count + 1;
  end;
  if landing.valid & landing.queue = q then
    count := count + 1;
  end;
  return count;
end;

invariant "ring slots owned by open entries"
  forall q: Queue do ring_used[q] = ring_owners(q) end;

invariant "match vector holds every open older overlapping entry"
  forall i: Entry do
    forall j: Entry do
      !open_entry(i)
      | (table[i].match[j] = (open_entry(j) & older[j][i] & overlaps(table[j], table[i].volume)))
    end
  end;

invariant "youngest names a live older overlapping entry"
  forall i: Entry do
    !open_entry(i) | !table[i].youngest_valid
    | (open_entry(table[i].youngest) & older[table[i].youngest][i]
       & overlaps(table[table[i].youngest], table[i].volume)
       & forall k: Entry do !(open_entry(k) & older[table[i].youngest][k] & older[k][i]
                              & overlaps(table[k], table[i].volume)) end)
  end;

invariant "age order is strict"
  forall i: Entry do
    !older[i][i] & forall j: Entry do !(older[i][j] & older[j][i]) & (!older[i][j] | (open_entry(i) & open_entry(j))) end
  end;

