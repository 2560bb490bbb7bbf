-- Akure-MCE link protocol: two engines and the switch between them

const
  ENTRIES: 2;
  VOLUMES: 2;
  SEQUENCES: 4;
  LOG_PLACES: 2;
  TX_POOL: 1;
  RX_DEPTH: 1;
  MAX_RESETS: 2;
  ACK_REPEATS: true;
  EPOCH_TOP: 10;
  ENGINE_B_WRITES: false;

  -- protocol fixes, each one can be turned off to show its counterexample
  KEEP_EPOCH: true;
  HELD_REPLY: true;
  LOG_IN_REPLAY: true;
  ABORT_ON_LINK_RESET: true;
  UNSET_EXPECTED: true;
  EPOCH_ON_LINK_RESET: true;
  HELD_TAGGED: true;
  DROP_BEFORE_HELD: true;
  HELD_BEFORE_WRITE: true;
  RESEND_RESET: true;
  ACK_MATCHES_VOLUME: true;

type
  Engine: 0..1;
  Entry: scalarset(ENTRIES);
  Position: 0..ENTRIES-1;
  Volume: scalarset(VOLUMES);
  Sequence: 0..SEQUENCES-1;
  Epoch: 0..EPOCH_TOP;
  Count: 0..LOG_PLACES;
  Place: 0..LOG_PLACES-1;

  Kind: enum { WRITE, ACK, RETIRE, LINK_RESET, HELD };

  Message: record
    kind: Kind;
    entry: Entry;
    epoch: Epoch;
    sequence: Sequence;
    volume: Volume;
    count: Count;
    tag: Epoch;
    stale: boolean;
    latest: boolean;
    repeat: boolean;
  end;

  EntryState: enum { FREE, OPEN, SENT, ACKED };

  TableEntry: record
    state: EntryState;
    volume: Volume;
    sequence: Sequence;
    epoch: Epoch;
    match: array [Entry] of boolean;
    lost: boolean;
  end;

  LogRecord: record
    volume: Volume;
    sequence: Sequence;
    epoch: Epoch;
  end;

  AckToken: record
    valid: boolean;
    epoch: Epoch;
    sequence: Sequence;
    volume: Volume;
    stale: boolean;
    repeat: boolean;
  end;

  EngineState: record
    epoch: Epoch;
    reset_pending: boolean;
    reset_tag: Epoch;
    link_up: boolean;
    reply_pending: boolean;
    reply_count: Count;
    reply_tag: Epoch;
    peer_tag: Epoch;
    peer_count: Count;

    table: array [Entry] of TableEntry;
    order: array [Position] of Entry;
    open: 0..ENTRIES;
    next_sequence: array [Volume] of Sequence;

    expected: array [Volume] of Sequence;
    log: array [Place] of LogRecord;
    log_count: Count;

    replaying: boolean;

    tx_credits: 0..TX_POOL;
    tx_queue: array [0..TX_POOL-1] of Message;
    tx_count: 0..TX_POOL;
    rx_credits: 0..RX_DEPTH;
    rx_queue: array [0..RX_DEPTH-1] of Message;
    rx_count: 0..RX_DEPTH;
    acks: array [Entry] of AckToken;

    -- ghost state for the checks
    counted: array [Place] of LogRecord;
    peer_reset_unseen: boolean;
  end;

var
  engine: array [Engine] of EngineState;
  calm: boolean;
  resets: 0..MAX_RESETS;

function peer(x: Engine): Engine;
begin
  return 1 - x;
end;

-- queues

procedure tx_push(x: Engine; m: Message);
begin
  assert engine[x].tx_count < TX_POOL "switch buffer overrun";
  engine[x].tx_queue[engine[x].tx_count] := m;
  engine[x].tx_count := engine[x].tx_count + 1;
end;

procedure rx_push(x: Engine; m: Message);
begin
  assert engine[x].rx_count < RX_DEPTH "rx queue overrun";
  engine[x].rx_queue[engine[x].rx_count] := m;
  engine[x].rx_count := engine[x].rx_count + 1;
end;

function tx_pop(x: Engine): Message;
var m: Message;
begin
  m := engine[x].tx_queue[0];
  for i: 0..TX_POOL-1 do
    if i + 1 < TX_POOL then
      engine[x].tx_queue[i] := engine[x].tx_queue[i+1];
    end;
  end;
  undefine engine[x].tx_queue[TX_POOL-1];
  engine[x].tx_count := engine[x].tx_count - 1;
  return m;
end;

function rx_pop(x: Engine): Message;
var m: Message;
begin
  m := engine[x].rx_queue[0];
  for i: 0..RX_DEPTH-1 do
    if i + 1 < RX_DEPTH then
      engine[x].rx_queue[i] := engine[x].rx_queue[i+1];
    end;
  end;
  undefine engine[x].rx_queue[RX_DEPTH-1];
  engine[x].rx_count := engine[x].rx_count - 1;
  return m;
end;

-- every message still carrying entry e of engine x belongs to a write that has ended
procedure mark_stale(x: Engine; e: Entry);
begin
  for i: 0..TX_POOL-1 do
    if i < engine[x].tx_count & engine[x].tx_queue[i].kind = WRITE & engine[x].tx_queue[i].entry = e then
      engine[x].tx_queue[i].stale := true;
    end;
  end;
  for i: 0..RX_DEPTH-1 do
    if i < engine[peer(x)].rx_count & engine[peer(x)].rx_queue[i].kind = WRITE & engine[peer(x)].rx_queue[i].entry = e then
      engine[peer(x)].rx_queue[i].stale := true;
    end;
    if i < engine[x].rx_count & engine[x].rx_queue[i].kind = ACK & engine[x].rx_queue[i].entry = e then
      engine[x].rx_queue[i].stale := true;
    end;
  end;
  if engine[x].acks[e].valid then
    engine[x].acks[e].stale := true;
  end;
end;

-- A stale ACK with an epoch behind the engine's can match only a write of that epoch still in its entry,
-- because later writes take a later epoch. Without such a write its fields are forgotten, which merges
-- states. Epochs only grow while KEEP_EPOCH holds.
function dead_ack(x: Engine; e: Entry; ep: Epoch): boolean;
begin
  return KEEP_EPOCH & ep < engine[x].epoch & !(engine[x].table[e].state != FREE & engine[x].table[e].epoch = ep);
end;

procedure forget_dead_acks(x: Engine);
begin
  for e: Entry do
    if engine[x].acks[e].valid & engine[x].acks[e].stale & !isundefined(engine[x].acks[e].epoch)
      & dead_ack(x, e, engine[x].acks[e].epoch) then
      undefine engine[x].acks[e].epoch;
      undefine engine[x].acks[e].sequence;
      undefine engine[x].acks[e].volume;
    end;
  end;
  for i: 0..RX_DEPTH-1 do
    if i < engine[x].rx_count & engine[x].rx_queue[i].kind = ACK & engine[x].rx_queue[i].stale
      & !isundefined(engine[x].rx_queue[i].epoch)
      & dead_ack(x, engine[x].rx_queue[i].entry, engine[x].rx_queue[i].epoch) then
      undefine engine[x].rx_queue[i].epoch;
      undefine engine[x].rx_queue[i].sequence;
      undefine engine[x].rx_queue[i].volume;
    end;
  end;
end;

-- table

procedure free_entry(x: Engine; e: Entry);
var k: 0..ENTRIES;
begin
  mark_stale(x, e);
  for j: Entry do
    if engine[x].table[j].state != FREE then
      engine[x].table[j].match[e] := false;
    end;
  end;
  k := 0;
  for i: Position do
    if i < engine[x].open & engine[x].order[i] != e then
      engine[x].order[k] := engine[x].order[i];
      k := k + 1;
    end;
  end;
  assert k + 1 = engine[x].open "entry freed twice";
  engine[x].open := k;
  undefine engine[x].order[k];
  undefine engine[x].table[e];
  engine[x].table[e].state := FREE;
end;

procedure abort_sent(x: Engine);
begin
  for e: Entry do
    if engine[x].table[e].state = SENT | engine[x].table[e].state = ACKED then
      free_entry(x, e);
    end;
  end;
end;

-- log

procedure log_free(x: Engine; n: Count);
begin
  for k: 1..LOG_PLACES do
    if k <= n then
      for i: Place do
        if i + 1 < LOG_PLACES then
          engine[x].log[i] := engine[x].log[i+1];
        end;
      end;
      undefine engine[x].log[LOG_PLACES-1];
      engine[x].log_count := engine[x].log_count - 1;
    end;
  end;
end;

function holds(x: Engine; v: Volume; s: Sequence; ep: Epoch): boolean;
begin
  for k: Place do
    if k < engine[x].log_count & engine[x].log[k].volume = v & engine[x].log[k].sequence = s & engine[x].log[k].epoch = ep then
      return true;
    end;
  end;
  return false;
end;

-- the records of x that the peer will hold once every message in flight is processed
function settled_count(x: Engine): 0..8;
var c: -8..8;
var waiting: boolean;
var m: Message;
var y: Engine;
begin
  y := peer(x);
  c := engine[y].log_count;
  waiting := DROP_BEFORE_HELD & !engine[y].link_up;
  for i: 0..RX_DEPTH + TX_POOL - 1 do
    if i < engine[y].rx_count then
      m := engine[y].rx_queue[i];
    elsif i >= RX_DEPTH & i - RX_DEPTH < engine[x].tx_count then
      m := engine[x].tx_queue[i - RX_DEPTH];
    else
      undefine m;
    end;
    if !isundefined(m.kind) & m.kind != ACK then
      if waiting then
        if m.kind = HELD & (!HELD_TAGGED | m.tag = engine[y].reset_tag) then
          waiting := false;
        end;
      elsif m.kind = WRITE then
        c := c + 1;
      elsif m.kind = RETIRE then
        c := c - m.count;
      end;
    end;
  end;
  if c < 0 then
    return 8;
  end;
  return c;
end;

-- a write is older than entry i and overlaps it while it is still open
function older_overlap(x: Engine; i: Entry): boolean;
begin
  for k: Position do
    if k < engine[x].open then
      if engine[x].order[k] = i then
        return false;
      end;
      if engine[x].table[engine[x].order[k]].volume = engine[x].table[i].volume then
        return true;
      end;
    end;
  end;
  error "open entry missing from the insert order";
end;

-- firmware retires only records of writes that have ended
function retirable(x: Engine; n: Count): boolean;
begin
  for k: Place do
    if k < n & !isundefined(engine[x].counted[k].volume) then
      for e: Entry do
        if engine[x].table[e].state != FREE & engine[x].table[e].volume = engine[x].counted[k].volume
          & engine[x].table[e].sequence = engine[x].counted[k].sequence & engine[x].table[e].epoch = engine[x].counted[k].epoch then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- A repeat still owed when its volume's sequence comes round in the same epoch would match the new write
-- of that volume. The RTL's sequence has 24 bits and the model's 2, so such an insert waits here.
function repeat_owed(x: Engine; v: Volume; s: Sequence): boolean;
begin
  for e: Entry do
    if engine[x].acks[e].valid & engine[x].acks[e].repeat & !isundefined(engine[x].acks[e].epoch)
      & engine[x].acks[e].epoch = engine[x].epoch & engine[x].acks[e].volume = v
      & engine[x].acks[e].sequence = s then
      return true;
    end;
  end;
  for i: 0..RX_DEPTH-1 do
    if i < engine[x].rx_count & engine[x].rx_queue[i].kind = ACK & engine[x].rx_queue[i].repeat
      & !isundefined(engine[x].rx_queue[i].epoch) & engine[x].rx_queue[i].epoch = engine[x].epoch
      & engine[x].rx_queue[i].volume = v & engine[x].rx_queue[i].sequence = s then
      return true;
    end;
  end;
  return false;
end;

-- resets

procedure core_reset(x: Engine);
var y: Engine;
begin
  y := peer(x);
  for e: Entry do
    if engine[x].table[e].state != FREE then
      mark_stale(x, e);
    end;
    if engine[y].table[e].state != FREE then
      engine[y].table[e].lost := true;
    end;
  end;
  for i: 0..RX_DEPTH-1 do
    if i < engine[y].rx_count & engine[y].rx_queue[i].kind = LINK_RESET then
      engine[y].rx_queue[i].latest := false;
    end;
  end;
  engine[y].peer_reset_unseen := true;
  engine[x].peer_reset_unseen := false;

  resets := resets + 1;
  if KEEP_EPOCH then
    engine[x].epoch := engine[x].epoch + 1;
  else
    engine[x].epoch := 0;
  end;
  engine[x].reset_pending := false;
  undefine engine[x].reset_tag;
  engine[x].link_up := false;
  engine[x].reply_pending := false;
  undefine engine[x].reply_count;
  undefine engine[x].reply_tag;
  undefine engine[x].peer_tag;
  engine[x].peer_count := 0;

  for e: Entry do
    undefine engine[x].table[e];
    engine[x].table[e].state := FREE;
  end;
  undefine engine[x].order;
  engine[x].open := 0;
  for v: Volume do
    engine[x].next_sequence[v] := 0;
    if UNSET_EXPECTED then
      undefine engine[x].expected[v];
    else
      engine[x].expected[v] := 0;
    end;
  end;
  undefine engine[x].log;
  engine[x].log_count := 0;
  engine[x].replaying := false;

  undefine engine[x].tx_queue;
  engine[x].tx_count := 0;
  undefine engine[x].rx_queue;
  engine[x].rx_count := 0;
  undefine engine[x].counted;

  -- scoreboard clear: nothing moves on our ports meanwhile, so it is taken as done at once
  engine[x].rx_credits := RX_DEPTH;
  engine[x].tx_credits := TX_POOL;
  engine[x].reset_pending := true;
  engine[x].reset_tag := engine[x].epoch;
end;

startstate
begin
  undefine engine;
  for x: Engine do
    engine[x].epoch := 0;
    engine[x].reset_pending := false;
    engine[x].link_up := true;
    engine[x].reply_pending := false;
    engine[x].peer_count := 0;
    for e: Entry do
      engine[x].table[e].state := FREE;
      engine[x].acks[e].valid := false;
    end;
    engine[x].open := 0;
    for v: Volume do
      engine[x].next_sequence[v] := 0;
    end;
    engine[x].log_count := 0;
    engine[x].replaying := false;
    engine[x].tx_credits := TX_POOL;
    engine[x].tx_count := 0;
    engine[x].rx_credits := RX_DEPTH;
    engine[x].rx_count := 0;
    engine[x].peer_reset_unseen := false;
  end;
  calm := false;
  resets := 0;
end;

ruleset x: Engine do

  -- host and firmware

  ruleset v: Volume; e: Entry do
    rule "insert"
      !calm & (x = 0 | ENGINE_B_WRITES) & engine[x].table[e].state = FREE
      & !repeat_owed(x, v, engine[x].next_sequence[v])
    ==>
    begin
      engine[x].table[e].state := OPEN;
      engine[x].table[e].volume := v;
      engine[x].table[e].sequence := engine[x].next_sequence[v];
      engine[x].table[e].epoch := engine[x].epoch;
      engine[x].table[e].lost := false;
      engine[x].next_sequence[v] := (engine[x].next_sequence[v] + 1) % SEQUENCES;
      for j: Entry do
        engine[x].table[e].match[j] := engine[x].table[j].state != FREE & j != e & engine[x].table[j].volume = v;
      end;
      engine[x].order[engine[x].open] := e;
      engine[x].open := engine[x].open + 1;
    end;
  end;

  ruleset i: Entry do
    rule "host ack"
      engine[x].table[i].state = ACKED & forall j: Entry do !engine[x].table[i].match[j] end
    ==>
    var y: Engine;
    begin
      y := peer(x);
      assert !older_overlap(x, i) "host ack ahead of an earlier overlapping write";
      assert engine[x].table[i].lost
        | holds(y, engine[x].table[i].volume, engine[x].table[i].sequence, engine[x].table[i].epoch)
        "acknowledged write missing from the peer log";
      free_entry(x, i);
      forget_dead_acks(x);
    end;
  end;

  ruleset n: 1..LOG_PLACES do
    rule "firmware retire"
      !engine[x].reset_pending & engine[x].tx_credits > 0
      & n <= engine[x].peer_count & retirable(x, n)
    ==>
    var m: Message;
    begin
      undefine m;
      m.kind := RETIRE;
      m.count := n;
      tx_push(x, m);
      engine[x].tx_credits := engine[x].tx_credits - 1;
      engine[x].peer_count := engine[x].peer_count - n;
      for k: Place do
        if k + n < LOG_PLACES then
          engine[x].counted[k] := engine[x].counted[k + n];
        else
          undefine engine[x].counted[k];
        end;
      end;
    end;
  end;

  -- with LOG_IN_REPLAY a running replay changes nothing that the model tracks, so it is left out
  rule "failover request"
    !LOG_IN_REPLAY & !calm & !engine[x].replaying & (x = 1 | ENGINE_B_WRITES)
  ==>
  begin
    engine[x].replaying := true;
  end;

  -- the walk itself is not modelled: replay may end at any time, because it ends at the tail
  rule "replay done"
    engine[x].replaying
  ==>
  begin
    engine[x].replaying := false;
  end;

  -- resets

  rule "core reset"
    !calm & resets < MAX_RESETS
  ==>
  begin
    core_reset(x);
    forget_dead_acks(x);
  end;

  -- transmit

  rule "send link reset"
    engine[x].reset_pending & engine[x].tx_credits > 0
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := LINK_RESET;
    m.tag := engine[x].reset_tag;
    m.latest := true;
    tx_push(x, m);
    engine[x].tx_credits := engine[x].tx_credits - 1;
    engine[x].reset_pending := false;
    if !HELD_REPLY then
      engine[x].link_up := true;
    end;
  end;

  rule "send held"
    !engine[x].reset_pending & engine[x].reply_pending & engine[x].tx_credits > 0
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := HELD;
    m.count := engine[x].reply_count;
    m.tag := engine[x].reply_tag;
    tx_push(x, m);
    engine[x].tx_credits := engine[x].tx_credits - 1;
    engine[x].reply_pending := false;
    undefine engine[x].reply_count;
    undefine engine[x].reply_tag;
  end;

  rule "send write"
    !engine[x].reset_pending & engine[x].link_up & engine[x].tx_credits > 0
    & engine[x].peer_count < LOG_PLACES
    & !(HELD_BEFORE_WRITE & engine[x].reply_pending)
    & exists k: Position do k < engine[x].open & engine[x].table[engine[x].order[k]].state = OPEN end
  ==>
  var e: Entry;
  var k: Position;
  var m: Message;
  begin
    k := 0;
    while engine[x].table[engine[x].order[k]].state != OPEN do
      k := k + 1;
    end;
    e := engine[x].order[k];
    engine[x].table[e].state := SENT;
    if engine[x].peer_reset_unseen then
      engine[x].table[e].lost := true;
    end;
    undefine m;
    m.kind := WRITE;
    m.entry := e;
    m.epoch := engine[x].table[e].epoch;
    m.sequence := engine[x].table[e].sequence;
    m.volume := engine[x].table[e].volume;
    m.stale := false;
    tx_push(x, m);
    engine[x].tx_credits := engine[x].tx_credits - 1;
    engine[x].counted[engine[x].peer_count].volume := m.volume;
    engine[x].counted[engine[x].peer_count].sequence := m.sequence;
    engine[x].counted[engine[x].peer_count].epoch := m.epoch;
    engine[x].peer_count := engine[x].peer_count + 1;
  end;

  -- switch

  rule "switch forward"
    engine[x].tx_count > 0 & engine[peer(x)].rx_credits > 0
  ==>
  var m: Message;
  begin
    m := tx_pop(x);
    rx_push(peer(x), m);
    engine[peer(x)].rx_credits := engine[peer(x)].rx_credits - 1;
    engine[x].tx_credits := engine[x].tx_credits + 1;
  end;

  -- The ACK returns the WRITE header's volume, epoch and sequence. The switch may deliver a live ACK twice,
  -- with one repeat owed at a time, so every calm run stays finite.
  ruleset e: Entry; again: boolean do
    rule "switch ack"
      engine[x].acks[e].valid & engine[x].rx_credits > 0
      & (!again | (ACK_REPEATS & !engine[x].acks[e].stale & !engine[x].acks[e].repeat
                   & forall f: Entry do !(engine[x].acks[f].valid & engine[x].acks[f].repeat) end))
    ==>
    var m: Message;
    begin
      undefine m;
      m.kind := ACK;
      m.entry := e;
      if !isundefined(engine[x].acks[e].epoch) then
        m.epoch := engine[x].acks[e].epoch;
        m.sequence := engine[x].acks[e].sequence;
        m.volume := engine[x].acks[e].volume;
      end;
      m.stale := engine[x].acks[e].stale;
      m.repeat := engine[x].acks[e].repeat;
      rx_push(x, m);
      engine[x].rx_credits := engine[x].rx_credits - 1;
      -- repeat owed, delivered once more at any later time
      if again then
        engine[x].acks[e].repeat := true;
      else
        undefine engine[x].acks[e];
        engine[x].acks[e].valid := false;
      end;
    end;
  end;

  -- receive

  rule "receive"
    engine[x].rx_count > 0
  ==>
  var m: Message;
  var y: Engine;
  var e: Entry;
  begin
    y := peer(x);
    m := rx_pop(x);
    engine[x].rx_credits := engine[x].rx_credits + 1;

    switch m.kind

    case ACK:
      e := m.entry;
      if (engine[x].table[e].state = SENT | engine[x].table[e].state = ACKED) & !isundefined(m.epoch)
        & engine[x].table[e].sequence = m.sequence & engine[x].table[e].epoch = m.epoch
        & (!ACK_MATCHES_VOLUME | engine[x].table[e].volume = m.volume) then
        -- repeat for an acked entry accepted with no effect
        if engine[x].table[e].state = SENT then
          assert !m.stale "ACK released a write it was not sent for";
          engine[x].table[e].state := ACKED;
        end;
      else
        assert m.stale "ACK of a live write dropped";
      end;

    case WRITE:
      -- the switch acks a LOG once it is taken, whether it is appended or dropped
      assert !engine[y].acks[m.entry].valid | engine[y].acks[m.entry].stale "pending ack overwritten";
      engine[y].acks[m.entry].valid := true;
      engine[y].acks[m.entry].epoch := m.epoch;
      engine[y].acks[m.entry].sequence := m.sequence;
      engine[y].acks[m.entry].volume := m.volume;
      engine[y].acks[m.entry].stale := m.stale;
      engine[y].acks[m.entry].repeat := false;
      if DROP_BEFORE_HELD & !engine[x].link_up then
        -- dropped and counted: sent before the peer saw our LINK_RESET
      elsif engine[x].replaying & !LOG_IN_REPLAY then
        -- dropped and counted
      else
        assert engine[x].log_count < LOG_PLACES "LOG arrived at a full log";
        assert isundefined(engine[x].expected[m.volume]) | engine[x].expected[m.volume] = m.sequence
          "LOG out of sequence";
        engine[x].log[engine[x].log_count].volume := m.volume;
        engine[x].log[engine[x].log_count].sequence := m.sequence;
        engine[x].log[engine[x].log_count].epoch := m.epoch;
        engine[x].log_count := engine[x].log_count + 1;
        engine[x].expected[m.volume] := (m.sequence + 1) % SEQUENCES;
      end;

    case RETIRE:
      if DROP_BEFORE_HELD & !engine[x].link_up then
        -- dropped and counted
      else
        assert m.count <= engine[x].log_count "RETIRE beyond the log occupancy";
        log_free(x, m.count);
      end;

    case LINK_RESET:
      engine[x].reply_pending := HELD_REPLY;
      if HELD_REPLY then
        engine[x].reply_count := engine[x].log_count;
        engine[x].reply_tag := m.tag;
      end;
      engine[x].peer_count := 0;
      undefine engine[x].counted;
      for v: Volume do
        if UNSET_EXPECTED then
          undefine engine[x].expected[v];
        else
          engine[x].expected[v] := 0;
        end;
      end;
      if ABORT_ON_LINK_RESET then
        abort_sent(x);
      end;
      if EPOCH_ON_LINK_RESET then
        assert engine[x].epoch < EPOCH_TOP "epoch bound of the model";
        engine[x].epoch := engine[x].epoch + 1;
      end;
      if m.latest then
        engine[x].peer_reset_unseen := false;
      end;
      -- a new peer reset may have lost our own LINK_RESET, so it goes again ahead of the reply
      if RESEND_RESET & !engine[x].link_up & !engine[x].reset_pending
        & (isundefined(engine[x].peer_tag) | engine[x].peer_tag != m.tag) then
        engine[x].reset_pending := true;
      end;
      engine[x].peer_tag := m.tag;

    case HELD:
      if !HELD_TAGGED | (!isundefined(engine[x].reset_tag) & m.tag = engine[x].reset_tag & !engine[x].link_up) then
        engine[x].peer_count := m.count;
        engine[x].link_up := true;
        for k: Place do
          if k < engine[y].log_count then
            engine[x].counted[k] := engine[y].log[k];
          else
            undefine engine[x].counted[k];
          end;
        end;
      end;
    end;
    forget_dead_acks(x);
    forget_dead_acks(y);
  end;

end;

-- Once calm, the host stops writing and nothing more is reset or replayed. Every calm run is finite,
-- so a calm state with no rule enabled that has not drained is a deadlock (run with stuck detection).
rule "environment calms"
  !calm
==>
begin
  calm := true;
end;

function drained(): boolean;
begin
  return forall x: Engine do
      engine[x].link_up & engine[x].open = 0 & !engine[x].reset_pending
      & !engine[x].reply_pending & engine[x].tx_count = 0 & engine[x].rx_count = 0
      & !engine[x].replaying & forall e: Entry do !engine[x].acks[e].valid end
    end;
end;

rule "drained"
  calm & drained()
==>
begin
end;

-- properties

invariant "credits conserved"
  forall x: Engine do
    engine[x].tx_credits + engine[x].tx_count = TX_POOL & engine[x].rx_credits + engine[x].rx_count = RX_DEPTH
  end;

-- replay walks the log in arrival order, so the log itself must be in sequence order
invariant "log in per-volume sequence order"
  forall x: Engine do
    forall i: Place do
      forall j: Place do
        !(i < j & j < engine[x].log_count
          & engine[x].log[i].volume = engine[x].log[j].volume & engine[x].log[i].epoch = engine[x].log[j].epoch
          & !exists k: Place do i < k & k < j & engine[x].log[k].volume = engine[x].log[i].volume end)
        | engine[x].log[j].sequence = (engine[x].log[i].sequence + 1) % SEQUENCES
      end
    end
  end;

invariant "entries and order agree"
  forall x: Engine do
    forall e: Entry do
      (engine[x].table[e].state = FREE)
      = !(exists k: Position do k < engine[x].open & engine[x].order[k] = e end)
    end
  end;

invariant "peer log count matches the peer log"
  forall x: Engine do
    !(engine[x].link_up & !engine[x].peer_reset_unseen)
    | engine[x].peer_count = settled_count(x)
  end;
