-- Akure-MCE open-write table pipeline, one engine, one rule per clock cycle

const
  ENTRIES: 3;
  QUEUES: 1;
  RING_SLOTS: 3;
  SEQUENCES: 2;
  LINK_RESETS: 1;

  -- set false to show the counterexample each one answers
  SCOREBOARD_BYPASS: true;
  WRITE_BACK_STALL: true;
  EXCLUDE_FREEING: true;
  ABORT_SAME_CYCLE_SEND: true;
  ACK_RECHECK: true;

type
  Entry: 0..ENTRIES-1;
  Volume: 0..1;
  Queue: 0..QUEUES-1;
  Sequence: 0..SEQUENCES-1;
  Word: array [Volume] of Sequence;

  -- FREEING is the cycle between the release on the host ack port and the free in the table
  EntryState: enum { FREE, READY, SENT, ACKED, ABORTING, FREEING };

  TableEntry: record
    state: EntryState;
    queue: Queue;
    volume: Volume;
    sequence: Sequence;
    epoch: boolean;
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

  AckStage: record
    valid: boolean;
    entry: Entry;
    hit: boolean;
    stale: boolean;
  end;

  -- environment input of one cycle: 0 none, 1 guard fail, 2.. good write (queue, volume)
  Arrival: 0..1 + 2 * QUEUES;

var
  table: array [Entry] of TableEntry;
  older: array [Entry] of array [Entry] of boolean;
  ring_used: array [Queue] of 0..RING_SLOTS;
  insert_wait: boolean;

  scoreboard: Word;
  read_stage: Lookup;
  capture_stage: Lookup;
  landing: Landing;
  write_back: Word;
  write_back_valid: boolean;
  write_back_due: boolean;

  epoch: boolean;
  acks: array [Entry] of AckToken;
  ack_stage: AckStage;
  resets_left: 0..LINK_RESETS;

  head: Arrival;
  calm: boolean;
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

-- the entry written by this cycle's insert takes its match vector from the compare, not from the clear
procedure free_slot(e: Entry; inserted: 0..ENTRIES);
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
    for j: Entry do
      older[e][j] := false;
    end;
  end;
  for q: Queue do
    ring_used[q] := 0;
  end;
  insert_wait := false;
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
  undefine ack_stage;
  ack_stage.valid := false;
  resets_left := LINK_RESETS;
  head := 0;
  calm := false;
end;

ruleset arrival: Arrival; ack_choice: 0..ENTRIES; send: boolean; link_reset: boolean do
rule "clock"
  (arrival = 0 | (head = 0 & !calm))
  & (ack_choice = 0 | acks[ack_choice - 1].valid)
  & (!link_reset | (resets_left > 0 & !calm))
==>
var before: array [Entry] of TableEntry;
var freeing: 0..ENTRIES;
var released: 0..ENTRIES;
var inserted: 0..ENTRIES;
var sent: 0..ENTRIES;
var taken: 0..ENTRIES + 3;
var queue: Queue;
var volume: Volume;
var base: Word;
var issuing: boolean;
var n: Entry;
var e: Entry;
begin
  before := table;
  if arrival != 0 then
    head := arrival;
  end;

  -- table free, a cycle after the release
  freeing := ENTRIES;
  for i: Entry do
    if before[i].state = FREEING then
      freeing := i;
    end;
  end;

  -- host ack port: one per cycle, aborts first, then releases, then a guard fail
  released := ENTRIES;
  for i: Entry do
    if released = ENTRIES & before[i].state = ABORTING then
      released := i;
    end;
  end;
  for i: Entry do
    if released = ENTRIES & before[i].state = ACKED & forall j: Entry do !before[i].match[j] end then
      for j: Entry do
        assert !(open_entry(j) & older[j][i] & overlaps(before[j], before[i].volume))
          "host ack ahead of an earlier overlapping write";
      end;
      assert !doomed[i] "write ended by LINK_RESET acknowledged OK";
      released := i;
    end;
  end;
  if released = ENTRIES & head = 1 then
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

  -- release: ring slot back now, entry freed in the next cycle
  if released != ENTRIES then
    assert ring_used[before[released].queue] > 0 "ring slot freed twice";
    ring_used[before[released].queue] := ring_used[before[released].queue] - 1;
    table[released].state := FREEING;
    doomed[released] := false;
    if acks[released].valid then
      acks[released].stale := true;
    end;
    if ack_stage.valid & ack_stage.entry = released then
      ack_stage.stale := true;
    end;
  end;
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

  -- remote ack: compare in this cycle, mark in the next
  if ack_stage.valid & ack_stage.hit then
    e := ack_stage.entry;
    if before[e].state = SENT | (!ACK_RECHECK & before[e].state = ABORTING) then
      assert !ack_stage.stale "ACK released a write it was not sent for";
      table[e].state := ACKED;
    end;
  end;
  if ack_choice != 0 then
    e := ack_choice - 1;
    ack_stage.valid := true;
    ack_stage.entry := e;
    ack_stage.hit := before[e].state = SENT & before[e].sequence = acks[e].sequence & before[e].epoch = acks[e].epoch;
    ack_stage.stale := acks[e].stale;
    undefine acks[e];
    acks[e].valid := false;
  else
    undefine ack_stage;
    ack_stage.valid := false;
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
      table[sent].epoch := epoch;
      acks[sent].valid := true;
      acks[sent].sequence := table[sent].sequence;
      acks[sent].epoch := epoch;
      acks[sent].stale := false;
    end;
  end;

  -- LINK_RESET from the peer ends every write whose header has left
  if link_reset then
    resets_left := resets_left - 1;
    epoch := !epoch;
    for i: Entry do
      if table[i].state = SENT | table[i].state = ACKED then
        table[i].state := ABORTING;
        doomed[i] := true;
      end;
    end;
    if sent != ENTRIES & !ABORT_SAME_CYCLE_SEND then
      table[sent].state := SENT;
    end;
    if sent != ENTRIES then
      doomed[sent] := true;
    end;
  end;
end;
end;

-- Once calm, nothing more arrives and no link reset comes. The clock rule is always enabled, so stuck
-- detection never fires in this model. The liveness property below requires instead that a calm, drained
-- state can be reached from every state.
rule "environment calms"
  !calm
==>
begin
  calm := true;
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

liveness "deadlock"
  calm & head = 0 & forall e: Entry do !open_entry(e) end & !read_stage.valid & !capture_stage.valid & !landing.valid
  & !write_back_due & !ack_stage.valid & forall e: Entry do !acks[e].valid end;
