"""Reference model of akure_mce at its ports, driven one observed transfer at a time."""

from collections import Counter, defaultdict, deque

# formats
MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

NONE, WRITE, LOG, ACK, RETIRE, LINK_RESET, HELD = range(7)
MESSAGE_NAMES = {NONE: "NONE", WRITE: "WRITE", LOG: "LOG", ACK: "ACK", RETIRE: "RETIRE",
                 LINK_RESET: "LINK_RESET", HELD: "HELD"}

STATUS_OK, STATUS_GUARD, STATUS_REFTAG, STATUS_ABORTED = range(4)

LOG_RECORDS = 1024
PEER_LOG_LIMIT = 1024
RING_SLOTS = 64
STAGING_SLOTS = 8
MAX_BEATS = 64
RX_CREDITS = 8
CLEAR_CYCLES = 256
OWT_ENTRIES = 42
ACK_LATENCY = 5
ID_VALUE = 0x4D434531

# checker tolerances
# These bound pipeline latencies that the specification leaves open. A value read over
# AXI may reflect any state within AXI_WINDOW cycles of the trace line, an rx message
# takes effect within RX_LATENCY cycles unless the peer scoreboard is being cleared, and
# outputs are still taken as normal for RESET_GRACE cycles after rst_n falls.
AXI_WINDOW = 24
RX_LATENCY = 16
RESET_GRACE = 6
REPLAY_END_LATENCY = RX_LATENCY + 8
OWED_BEFORE_RESET = 64
TABLE_FIRST_SLACK = 8
HOST_ACK_QUEUE = 6


# CRC16 T10-DIF
def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8BB7) if crc & 0x8000 else (crc << 1)
            crc &= MASK16
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc16_t10dif(data, crc=0):
    table = CRC_TABLE
    for byte in data:
        crc = ((crc << 8) & MASK16) ^ table[(crc >> 8) ^ byte]
    return crc


def beat_bytes(beat):
    return beat.to_bytes(64, "little")


def sector_guard(beats):
    crc = 0
    for beat in beats:
        crc = crc16_t10dif(beat_bytes(beat), crc)
    return crc


# descriptor and message fields
class Descriptor:
    __slots__ = ("tag", "queue", "sectors", "volume", "lba", "cache_address")

    def __init__(self, raw):
        self.tag = raw & MASK16
        self.queue = (raw >> 16) & 7
        self.sectors = ((raw >> 19) & 7) + 1
        self.volume = (raw >> 22) & 0x1FF
        self.lba = (raw >> 32) & MASK48
        self.cache_address = (raw >> 80) & MASK24


def make_descriptor(tag, queue, sectors, volume, lba, cache_address):
    return (tag | queue << 16 | (sectors - 1) << 19 | volume << 22 | lba << 32
            | cache_address << 80)


def message_type(message):
    return (message >> 124) & 0xF


def make_record(kind, entry, epoch, sequence, volume, lba, sectors, cache_address):
    return (kind << 124 | entry << 118 | epoch << 110 | sequence << 86 | volume << 77
            | lba << 29 | (sectors - 1) << 26 | cache_address << 2)


def record_fields(message):
    return {
        "entry": (message >> 118) & 0x3F,
        "epoch": (message >> 110) & 0xFF,
        "sequence": (message >> 86) & MASK24,
        "volume": (message >> 77) & 0x1FF,
        "lba": (message >> 29) & MASK48,
        "sectors": ((message >> 26) & 7) + 1,
        "cache_address": (message >> 2) & MASK24,
        "low_bits": message & 3,
    }


def make_ack(entry, epoch, sequence, volume):
    """The switch returns the WRITE header's bits 123:77: entry index, epoch, sequence and
    volume, with every other bit zero."""
    return ACK << 124 | entry << 118 | epoch << 110 | sequence << 86 | volume << 77


def make_count_message(kind, count, tag=0):
    return kind << 124 | tag << 110 | count


def message_count(message):
    return message & 0x7FF


def message_tag(message):
    return (message >> 110) & 0xFF


# register map
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_EVENTS = 0x00C
REG_COMMAND = 0x010
REG_RETIRE = 0x014
REG_GUARD_ERRORS = 0x020
REG_REFTAG_ERRORS = 0x024
REG_ACK_DROPS = 0x028
REG_LOG_DROPS = 0x02C
REG_RETIRE_ERRORS = 0x030
REG_ABORTS = 0x034
REG_PEER_LOG_COUNT = 0x040
REG_LOG_COUNT = 0x044
REG_OPEN_WRITES = 0x048
REG_EPOCH = 0x04C
REG_REPLAYED = 0x050
REG_OWT_SELECT = 0x060
REG_OWT_ENTRY = 0x064

COUNTER_REGISTERS = {
    REG_GUARD_ERRORS: "GUARD_ERRORS",
    REG_REFTAG_ERRORS: "REFTAG_ERRORS",
    REG_ACK_DROPS: "ACK_DROPS",
    REG_LOG_DROPS: "LOG_DROPS",
    REG_RETIRE_ERRORS: "RETIRE_ERRORS",
    REG_ABORTS: "ABORTS",
}
MAPPED_REGISTERS = {REG_ID, REG_CONTROL, REG_STATUS, REG_EVENTS, REG_COMMAND, REG_RETIRE,
                    REG_PEER_LOG_COUNT, REG_LOG_COUNT, REG_OPEN_WRITES, REG_EPOCH,
                    REG_REPLAYED, REG_OWT_SELECT, REG_OWT_ENTRY} | set(COUNTER_REGISTERS)
AXI_OKAY = 0
AXI_SLVERR = 2

EVENT_PEER_RESET = 0
EVENT_REPLAY_DONE = 1


# check results
class Results:
    def __init__(self, keep=20):
        self.passed = Counter()
        self.failed = Counter()
        self.messages = defaultdict(list)
        self.keep = keep

    def check(self, name, ok, cycle=None, detail=""):
        if ok:
            self.passed[name] += 1
        else:
            self.failed[name] += 1
            if len(self.messages[name]) < self.keep:
                where = "end" if cycle is None else f"cycle {cycle}"
                self.messages[name].append(f"{where}: {detail}")
        return ok

    @property
    def total_passed(self):
        return sum(self.passed.values())

    @property
    def total_failed(self):
        return sum(self.failed.values())


# timed state
class Timeline:
    """Values a state took, each possible from its earliest cycle until the next one's latest."""

    def __init__(self, value):
        self.entries = [(-(1 << 60), -(1 << 60), value)]

    def record(self, earliest, latest, value):
        latest = max(latest, self.entries[-1][1])
        self.entries.append((earliest, latest, value))

    @property
    def last(self):
        return self.entries[-1][2]

    def values(self, start, end):
        found = []
        entries = self.entries
        for index in range(len(entries) - 1, -1, -1):
            earliest, latest, value = entries[index]
            superseded = entries[index + 1][1] if index + 1 < len(entries) else 1 << 60
            if earliest <= end and superseded >= start:
                found.append(value)
            if latest < start:
                break
        return found


class CounterEvents:
    """A clear-on-read counter: events with the window in which each is counted."""

    def __init__(self):
        self.events = []

    def add(self, earliest, latest, certain=True):
        event = [earliest, latest, certain]
        self.events.append(event)
        return event

    def resolve(self, event, counted):
        if counted:
            event[2] = True
        elif event in self.events:
            self.events.remove(event)

    def read(self, cycle, value):
        self.events.sort(key=lambda event: event[0])
        definite = sum(1 for earliest, latest, certain in self.events
                       if certain and latest < cycle - AXI_WINDOW)
        possible = sum(1 for earliest, latest, certain in self.events if earliest <= cycle)
        if value == 0xFFFF:
            ok = possible >= 0xFFFF
        else:
            ok = definite <= value <= possible
        consumed = min(max(value, definite), possible)
        del self.events[:consumed]
        return ok, definite, possible


# pass-through
class PassThrough:
    def __init__(self):
        self.stages = [0, 0]

    def step(self, value, reset=False):
        if reset:
            self.stages = [0, 0]
        else:
            self.stages = [value, self.stages[0]]
        return self.stages[1]


# one host write
class HostWrite:
    def __init__(self, number, descriptor):
        self.number = number
        self.desc = Descriptor(descriptor)
        self.last_cycle = None
        self.beats = []
        self.protection = []
        self.beat_count = 0
        self.status = None
        self.sequence = None
        self.header_cycle = None
        self.entry = None
        self.epoch = None
        self.link_beats = 0
        self.link_done_cycle = None
        self.cache_left = 0
        self.ack_cycle = None
        self.ack_credit = None
        self.ack_drop_events = []
        self.abort = None
        self.abort_since = None
        self.unblocked = None
        self.hack_cycle = None
        self.volume_mismatch = None

    @property
    def good(self):
        return self.status == STATUS_OK

    @property
    def ended(self):
        return self.hack_cycle is not None

    @property
    def beat_total(self):
        return 8 * self.desc.sectors

    def overlaps(self, other):
        if self.desc.volume != other.desc.volume:
            return False
        first = self.desc.lba
        last = first + self.desc.sectors - 1
        other_first = other.desc.lba
        other_last = other_first + other.desc.sectors - 1
        return first <= other_last and other_first <= last

    def name(self):
        return f"write #{self.number} (tag 0x{self.desc.tag:04x} queue {self.desc.queue})"


def write_verdict(write):
    """Status of a complete host write: 0 OK, 1 guard or length error, 2 reference-tag error."""
    if write.beat_count != write.beat_total:
        return STATUS_GUARD
    guard_bad = False
    reftag_bad = False
    for sector in range(write.desc.sectors):
        protection = write.protection[sector]
        guard = sector_guard(write.beats[8 * sector:8 * sector + 8])
        if guard != (protection >> 48) & MASK16:
            guard_bad = True
        if (protection & MASK32) != (write.desc.lba + sector) & MASK32:
            reftag_bad = True
    if guard_bad:
        return STATUS_GUARD
    if reftag_bad:
        return STATUS_REFTAG
    return STATUS_OK


class LinkReset:
    __slots__ = ("cycle", "latest", "tag", "occupancy", "epoch_before", "reply_cycle")

    def __init__(self, cycle, latest, tag, occupancy, epoch_before):
        self.cycle = cycle
        self.latest = latest
        self.tag = tag
        self.occupancy = occupancy
        self.epoch_before = epoch_before
        self.reply_cycle = None


class RetireCommand:
    __slots__ = ("cycle", "count", "decision", "error_event", "reset")

    def __init__(self, cycle, count):
        self.cycle = cycle
        self.count = count
        self.decision = None
        self.error_event = None
        # the peer LINK_RESET whose take drops this command if it has not left by then
        self.reset = None


class Replay:
    def __init__(self, cycle, start_index):
        self.start_cycle = cycle
        self.next = start_index
        self.issued = 0
        self.last_cycle = cycle
        self.tail_cycle = None
        self.ended = False


class Engine:
    def __init__(self, owt_entries=OWT_ENTRIES, results=None, ack_latency=None):
        self.owt_entries = owt_entries
        self.results = results if results is not None else Results()
        self.ack_latency = ack_latency
        # None until a power-on reset or the first header, EPOCH read or LINK_RESET shows it
        self.epoch = None
        self.epoch_register = Timeline(None)
        self.write_number = 0
        self.core_in_reset = False
        self.reset_assert_cycle = None
        self.reset_pending = False
        self.axi_in_reset = False
        self.failover_level = 0
        self.counters = {address: CounterEvents() for address in COUNTER_REGISTERS}
        self.event_sets = {EVENT_PEER_RESET: [], EVENT_REPLAY_DONE: []}
        self.event_clears = {EVENT_PEER_RESET: [], EVENT_REPLAY_DONE: []}
        self._clear_core(0)

    def check(self, name, ok, cycle=None, detail=""):
        return self.results.check(name, ok, cycle, detail)

    # core state
    def _clear_core(self, cycle):
        self.quiet_until = cycle + CLEAR_CYCLES
        self.intake = None
        self.writes = []
        self.bad_writes = deque(maxlen=64)
        self.pending_tx = deque()
        self.link_write = None
        self.cache_pending = defaultdict(deque)
        self.open_by_volume = defaultdict(list)
        self.entry_occupant = {}
        self.local_sequence = defaultdict(int)
        self.link_credits = 0
        self.link_cycles = 0
        self.link_reset_sent = None
        self.our_tag = None
        self.link_down = True
        self.held_cycle = None
        self.ignored_held_cycle = None
        self.peer_log = [0, 0]
        self.peer_log_register = Timeline((0, 0))
        self.last_peer_tag = None
        self.pending_resets = []
        self.resend_due = None
        self.resend_allowed = False
        self.retire_commands = []
        self.retire_takes = deque(maxlen=8)
        self.retire_allowances = []
        self.retire_refusals = deque(maxlen=16)
        self.rx_credits = 0
        self.rx_waiting = deque()
        self.rx_prompt = None
        self.rx_messages = 0
        self.rx_latest = cycle
        self.peer_clear_until = cycle
        self.peer_expected = {}
        self.log = []
        self.log_head = 0
        self.log_count = Timeline(0)
        self.replay = None
        self.replay_restart = None
        self.replayed = Timeline(0)
        self.last_host_ack_cycle = None
        self.recent_host_acks = deque(maxlen=HOST_ACK_QUEUE)
        self.control = Timeline(1)
        self.owt_select = Timeline(0)
        self.link_up = Timeline(0)
        for counter in self.counters.values():
            counter.events.clear()
        for bit in self.event_sets:
            self.event_sets[bit] = []
            self.event_clears[bit] = [cycle]

    # epoch
    def _set_epoch(self, earliest, latest, value):
        self.epoch = value
        self.epoch_register.record(earliest, latest, value)

    def _advance_epoch(self, earliest, latest):
        if self.epoch is not None:
            self._set_epoch(earliest, latest, (self.epoch + 1) & 0xFF)

    def _learn_epoch(self, cycle, value):
        if self.epoch is None:
            self._set_epoch(cycle, cycle, value)

    def _quiet(self, cycle):
        if self.core_in_reset:
            return cycle > self.reset_assert_cycle + RESET_GRACE
        return cycle <= self.quiet_until

    def _in_reset(self, cycle):
        return self.core_in_reset and cycle > self.reset_assert_cycle + RESET_GRACE

    def advance(self, cycle):
        if self.reset_pending and cycle > self.reset_assert_cycle + RESET_GRACE:
            self._apply_reset()

    def _apply_reset(self):
        # Outputs already in flight when rst_n falls are checked against the old state
        # for RESET_GRACE cycles, so the state is dropped only here.
        if not self.reset_pending:
            return
        self.reset_pending = False
        cycle = self.reset_assert_cycle
        self._check_owed_host_acks(cycle, cycle - OWED_BEFORE_RESET)
        self._clear_core(cycle)

    def reset(self, cycle, kind, level):
        if kind == "core":
            if level == 0 and not self.core_in_reset:
                self.core_in_reset = True
                self.reset_assert_cycle = cycle
                self.reset_pending = True
            elif level == 1 and self.core_in_reset:
                self._apply_reset()
                self.core_in_reset = False
                self._clear_core(cycle)
                if self.failover_level:
                    # failover_req held high through the reset looks like a new rising
                    # edge to the cleared synchronizer, so an empty replay may run
                    self.event_sets[EVENT_REPLAY_DONE].append((cycle, cycle + CLEAR_CYCLES, False))
                self._advance_epoch(cycle, cycle)
        elif kind == "por":
            if level == 0:
                self._set_epoch(cycle, cycle, 0)
        elif kind == "axi":
            self.axi_in_reset = level == 0

    # host intake
    def host_beat(self, cycle, first, last, descriptor, protection, data):
        self.check("host_in_ready low in reset and while clearing", not self._quiet(cycle),
                   cycle, "host beat accepted")
        if self._in_reset(cycle):
            return
        write = self.intake
        if write is None:
            self.check("host_in_first on the first beat of a write", first == 1, cycle,
                       "write starts on a beat without host_in_first")
            intake = self.control.values(cycle - 2, cycle)
            self.check("intake stops while INTAKE_EN is 0", any(intake), cycle,
                       "new write accepted with CONTROL.INTAKE_EN at 0")
            staged = sum(1 for other in self.writes
                         if other.last_cycle is None or (other.good and (
                             other.link_done_cycle is None or other.link_done_cycle > cycle + 4)))
            self.check("at most 8 writes in staging", staged < STAGING_SLOTS, cycle,
                       f"{staged} writes already hold staging slots")
            self.write_number += 1
            if self.write_number % 256 == 0:
                self._prune(cycle)
            write = HostWrite(self.write_number, descriptor)
            self.writes.append(write)
            self.intake = write
        else:
            self.check("host_in_first on the first beat of a write", first == 0, cycle,
                       "host_in_first inside a write")
        if write.beat_count < MAX_BEATS:
            write.beats.append(data)
            if write.beat_count % 8 == 7:
                write.protection.append(protection)
        write.beat_count += 1
        if last:
            self._complete(write, cycle)
            self.intake = None

    def _prune(self, cycle):
        def finished(write):
            if not write.ended or write.hack_cycle >= cycle - 4 * AXI_WINDOW:
                return False
            return not write.good or (write.link_done_cycle is not None
                                      and write.cache_left == 0)
        for write in self.writes:
            if finished(write) and not write.good:
                self.bad_writes.append(write)
        self.writes = [write for write in self.writes if not finished(write)]

    def _complete(self, write, cycle):
        write.last_cycle = cycle
        write.status = write_verdict(write)
        if write.status == STATUS_GUARD:
            self.counters[REG_GUARD_ERRORS].add(cycle, cycle + RX_LATENCY)
        elif write.status == STATUS_REFTAG:
            self.counters[REG_REFTAG_ERRORS].add(cycle, cycle + RX_LATENCY)
        if not write.good:
            write.beats = None
            return
        volume = write.desc.volume
        write.sequence = self.local_sequence[volume]
        self.local_sequence[volume] = (write.sequence + 1) & MASK24
        self.open_by_volume[volume].append(write)
        self.pending_tx.append(write)
        write.cache_left = write.beat_total
        for index, beat in enumerate(write.beats):
            address = (write.desc.cache_address + index) & MASK24
            self.cache_pending[address].append((write, beat))

    # link transmit
    def link_credit(self, cycle):
        if not self.core_in_reset:
            self.link_credits += 1

    def link_tx(self, cycle, side, data):
        self.check("link quiet in reset and while clearing", not self._quiet(cycle), cycle,
                   "link cycle sent")
        if self._in_reset(cycle):
            return
        self.link_cycles += 1
        self.check("link credit available", self.link_cycles <= self.link_credits, cycle,
                   f"link cycle {self.link_cycles} with {self.link_credits} credits returned")
        kind = message_type(side)
        if self.link_reset_sent is None:
            self.check("LINK_RESET first after reset", kind == LINK_RESET, cycle,
                       f"first link cycle carries {MESSAGE_NAMES.get(kind, kind)}")
        write = self.link_write
        if write is not None:
            self.check("no WRITE header inside a write", kind != WRITE, cycle,
                       f"header while {write.name()} has {write.link_beats} of "
                       f"{write.beat_total} beats sent")
            if kind != WRITE:
                index = write.link_beats
                # The switch would take this cycle as the write's next beat, so a message
                # whose data is not that beat went alone and is kept off the beat count.
                alone = (kind != NONE and write.beats is not None and index < len(write.beats)
                         and data != write.beats[index])
                self.check("no lone message inside a write", not alone, cycle,
                           f"{MESSAGE_NAMES.get(kind, kind)} alone between beats {index - 1} and "
                           f"{index} of {write.name()}")
                if not alone:
                    self._link_beat(cycle, write, data)
                if kind != NONE:
                    self._link_message(cycle, kind, side)
                return
        if kind == WRITE:
            self._link_header(cycle, side, data)
        elif kind == NONE:
            self.check("link data beat belongs to a write", False, cycle,
                       "data beat with no write in progress")
        else:
            # Outside a write's beats a message goes alone, and link_tx_data is 0 then.
            self.check("lone message carries zero data", data == 0, cycle,
                       f"{MESSAGE_NAMES.get(kind, kind)} alone with link_tx_data 0x{data:x}")
            self._link_message(cycle, kind, side)

    def _link_beat(self, cycle, write, data):
        index = write.link_beats
        if write.beats is not None and index < len(write.beats):
            self.check("link beat data", data == write.beats[index], cycle,
                       f"{write.name()} beat {index}")
        write.link_beats += 1
        if write.link_beats >= write.beat_total:
            write.link_done_cycle = cycle
            self.link_write = None
            self._release_beats(write)

    def _release_beats(self, write):
        if write.link_done_cycle is not None and write.cache_left == 0:
            write.beats = None

    def _link_header(self, cycle, side, data):
        fields = record_fields(side)
        write = self.pending_tx[0] if self.pending_tx else None
        matches = write is not None and (
            fields["volume"] == write.desc.volume and fields["lba"] == write.desc.lba
            and fields["cache_address"] == write.desc.cache_address)
        if not matches:
            bad = next((other for other in list(self.writes) + list(self.bad_writes)
                        if other.status in (STATUS_GUARD, STATUS_REFTAG)
                        and fields["volume"] == other.desc.volume
                        and fields["lba"] == other.desc.lba
                        and fields["cache_address"] == other.desc.cache_address), None)
            if bad is not None:
                self.check("no error write mirrored", False, cycle,
                           f"WRITE header for {bad.name()}, which ended with status {bad.status}")
                self.link_write = bad
                bad.link_beats = 1
                return
            self.check("link writes in insert order", False, cycle,
                       "WRITE header " + ("with no write waiting" if write is None else
                                          f"does not match the next write, {write.name()}, "
                                          f"expected volume {write.desc.volume} lba "
                                          f"0x{write.desc.lba:x}, got {fields}"))
            return
        self.check("link writes in insert order", True, cycle)
        self.check("WRITE header fields", fields["sequence"] == write.sequence
                   and fields["sectors"] == write.desc.sectors, cycle,
                   f"{write.name()} sent with sequence {fields['sequence']} and "
                   f"{fields['sectors']} sectors, expected {write.sequence} and "
                   f"{write.desc.sectors}")
        self.pending_tx.popleft()
        self.check("store and forward", write.last_cycle is not None and write.last_cycle < cycle,
                   cycle, f"{write.name()} sent before its last beat")
        linked = (self.link_reset_sent is not None and self.held_cycle is not None
                  and self.held_cycle < cycle)
        if not linked and self.ignored_held_cycle is not None:
            self.check("HELD taken only with our own tag while the link is down", False, cycle,
                       f"{write.name()} sent after the HELD of cycle {self.ignored_held_cycle}, "
                       f"which does not carry our tag {self.our_tag}")
        else:
            self.check("WRITE only after LINK_RESET and HELD", linked, cycle,
                       f"{write.name()} sent with no HELD received since the core reset")
        self._learn_epoch(cycle, fields["epoch"])
        # With a peer LINK_RESET at link_rx and our HELD reply still to leave, a header
        # with the epoch from before that LINK_RESET left before it was taken, so the
        # LINK_RESET aborts it. Any other header there left while the reply was pending.
        before_take = False
        if self.pending_resets:
            first = self.pending_resets[0]
            before_take = fields["epoch"] == first.epoch_before and cycle <= first.latest
            self.check("no WRITE header while a HELD reply is pending", before_take, cycle,
                       f"{write.name()} with epoch {fields['epoch']} after the LINK_RESET of "
                       f"cycle {first.cycle} and before the HELD reply")
        else:
            self.check("WRITE carries the epoch", fields["epoch"] == self.epoch, cycle,
                       f"epoch {fields['epoch']}, expected {self.epoch}")
        self.check("WRITE header reserved bits zero", fields["low_bits"] == 0, cycle,
                   "bits 1:0 set")
        entry = fields["entry"]
        self.check("entry index within the table", entry < self.owt_entries, cycle,
                   f"entry {entry} with {self.owt_entries} entries")
        previous = self.entry_occupant.get(entry)
        if previous is not None and not previous.ended:
            self.check("entry free at insert", self._may_have_released(previous), cycle,
                       f"entry {entry} still held by {previous.name()}")
        queue_open = sum(1 for other in self.writes
                         if other.desc.queue == write.desc.queue and other.header_cycle is not None
                         and not other.ended and other.ack_cycle is None and other.abort is None)
        self.check("ring slots per queue", queue_open < RING_SLOTS, cycle,
                   f"queue {write.desc.queue} has {queue_open} open writes")
        self.check("peer log never past 1024", self.peer_log[0] + 1 <= PEER_LOG_LIMIT, cycle,
                   f"WRITE with at least {self.peer_log[0]} records in the peer's log")
        self.peer_log[1] += 1
        if before_take:
            write.abort = "must"
            write.abort_since = self.pending_resets[0].latest
        else:
            self.peer_log[0] += 1
        low, high = self.peer_log_register.last
        self.peer_log_register.record(cycle - 2, cycle, (low if before_take else low + 1, high + 1))
        write.header_cycle = cycle
        write.entry = entry
        write.epoch = fields["epoch"]
        self.entry_occupant[entry] = write
        self.link_write = write
        self._link_beat(cycle, write, data)

    def _link_message(self, cycle, kind, side):
        count = message_count(side)
        if kind == LINK_RESET:
            self._link_reset_sent(cycle, side)
        elif kind == HELD:
            self._held_sent(cycle, side)
        elif kind == RETIRE:
            self._retire_sent(cycle, count)
        else:
            self.check("link sideband message type", False, cycle,
                       f"type {MESSAGE_NAMES.get(kind, kind)} on the link")

    def _link_reset_sent(self, cycle, side):
        tag = message_tag(side)
        self.check("LINK_RESET fields zero", side & ~(0xF << 124 | 0xFF << 110) == 0, cycle,
                   f"0x{side:032x}")
        if self.link_reset_sent is None:
            self.link_reset_sent = cycle
            self.our_tag = tag
            self._learn_epoch(cycle, tag)
            epochs = self.epoch_register.values(cycle - 2, cycle)
            self.check("LINK_RESET carries our epoch", tag in epochs, cycle,
                       f"tag {tag}, epoch {epochs}")
            return
        again = self.resend_due is not None or self.resend_allowed
        self.check("LINK_RESET again only for a new peer tag while the link is down", again,
                   cycle, f"LINK_RESET at cycle {self.link_reset_sent} already sent")
        self.check("LINK_RESET again with the same tag", tag == self.our_tag, cycle,
                   f"tag {tag}, the first had {self.our_tag}")
        self.resend_due = None
        self.resend_allowed = False

    def _held_sent(self, cycle, side):
        count = message_count(side)
        tag = message_tag(side)
        pending = self.pending_resets
        if not self.check("HELD answers a received LINK_RESET", bool(pending), cycle,
                          "HELD with no LINK_RESET received"):
            return
        self.check("HELD fields zero", side & ~(0xF << 124 | 0xFF << 110 | 0x7FF) == 0, cycle,
                   f"0x{side:032x}")
        # A LINK_RESET taken while the reply is pending replaces it, and one already past
        # its latest take must have been taken, so the reply answers that one or a newer one.
        oldest = max((index for index, reset in enumerate(pending) if reset.latest < cycle),
                     default=0)
        candidates = list(range(len(pending) - 1, oldest - 1, -1))
        matched = next((index for index in candidates
                        if pending[index].tag == tag and pending[index].occupancy == count), None)
        newest = pending[-1]
        self.check("HELD carries the tag of the LINK_RESET it answers",
                   any(pending[index].tag == tag for index in candidates), cycle,
                   f"HELD tag {tag}, LINK_RESET tag {newest.tag}")
        self.check("HELD carries the log occupancy",
                   matched is not None or not any(pending[index].tag == tag
                                                  for index in candidates), cycle,
                   f"HELD({count}), log held {newest.occupancy}")
        if matched is None:
            matched = len(pending) - 1
        answered = pending[:matched + 1]
        if self.resend_due is not None and self.resend_due in answered:
            self.check("our LINK_RESET again ahead of the HELD reply", False, cycle,
                       f"peer LINK_RESET of cycle {self.resend_due.cycle} carries a new tag "
                       f"while our link is down")
            self.resend_due = None
        for reset in answered:
            reset.reply_cycle = cycle
        del pending[:matched + 1]

    # RETIRE around a peer's LINK_RESET
    # The peer's log is empty after its reset, so a RETIRE that has not left when the peer's
    # LINK_RESET is taken is dropped without a count, and no RETIRE leaves between the take
    # and a firmware command accepted once PEER_LOG_COUNT is nonzero again. A command that
    # arrives once PEER_LOG_COUNT is 0 is refused and counted in RETIRE_ERRORS. The take
    # lies between the LINK_RESET at link_rx and its latest take, or its HELD reply if that
    # left first, so a command that can have been accepted before the take is kept as
    # stale: its RETIRE may still leave until then, and it is dropped after.
    @staticmethod
    def _take_deadline(reset):
        return reset.latest if reset.reply_cycle is None else min(reset.latest, reset.reply_cycle)

    def _retire_expire(self, cycle):
        # An undecided stale command keeps its uncertain count: refused (counted) or
        # accepted and dropped at the take (not counted).
        self.retire_commands = [command for command in self.retire_commands
                                if command.reset is None
                                or cycle <= self._take_deadline(command.reset)]
        self.retire_allowances = [[reset, high] for reset, high in self.retire_allowances
                                  if cycle <= self._take_deadline(reset)]

    @staticmethod
    def _retire_merge(count, commands):
        """Commands that one RETIRE(count) can carry: the oldest pending ones, each
        undecided command either in the sum or refused. Returns (included, refused)."""
        choices = {0: ([], [])}
        for command in commands:
            grown = {}
            for total, (included, refused) in choices.items():
                added = total + command.count
                if added <= count and added not in grown:
                    grown[added] = (included + [command], refused)
                if command.decision != "send" and total not in grown:
                    grown[total] = (included, refused + [command])
            choices = grown
            if count in choices and choices[count][0]:
                return choices[count]
            if not choices:
                break
        return None

    def _retire_sent(self, cycle, count):
        self._retire_expire(cycle)
        commands = self.retire_commands
        merge = self._retire_merge(count, commands) if count > 0 else None
        dropped = []
        if merge is None and count > 0:
            # the take came first: every stale command was dropped there
            stale = [command for command in commands if command.reset is not None]
            if stale:
                commands = [command for command in commands if command.reset is None]
                merge = self._retire_merge(count, commands)
                dropped = stale if merge is not None else []
        # Our records in the peer's log bound every RETIRE. After the peer's LINK_RESET is
        # taken these are only the records sent since, so a RETIRE that would free records
        # the peer did not get after its reset fails here even if a command allowed it.
        room = max([self.peer_log[1]] + [high for reset, high in self.retire_allowances])
        self.check("RETIRE frees only records the peer holds", count <= room, cycle,
                   f"RETIRE({count}) with at most {room} of our records in the peer's log")
        self.check("RETIRE sent for an accepted command", merge is not None, cycle,
                   f"RETIRE({count}) is not the sum of the oldest commands pending")
        for allowance in self.retire_allowances:
            allowance[1] = max(0, allowance[1] - count)
        if merge is None:
            return
        included, refused = merge
        for command in refused:
            self._refuse(command)
        for command in included:
            if command.error_event is not None:
                self.counters[REG_RETIRE_ERRORS].resolve(command.error_event, False)
        last = commands.index(included[-1])
        gone = {id(command) for command in commands[:last + 1] + dropped}
        self.retire_commands = [command for command in self.retire_commands
                                if id(command) not in gone]
        self.peer_log = [max(0, self.peer_log[0] - count), max(0, self.peer_log[1] - count)]
        low, high = self.peer_log_register.last
        self.peer_log_register.record(cycle - AXI_WINDOW, cycle,
                                      (max(0, low - count), max(0, high - count)))

    def _refuse(self, command, certain=True):
        if command.error_event is None:
            command.error_event = self.counters[REG_RETIRE_ERRORS].add(
                command.cycle - AXI_WINDOW, command.cycle + AXI_WINDOW, certain=certain)
            self.retire_refusals.append((command.cycle, command.error_event))
        else:
            self.counters[REG_RETIRE_ERRORS].resolve(command.error_event, True)

    def _retire_take_near(self, cycle):
        """The peer LINK_RESET whose take a command written at this cycle can have met:
        one that acted before the take may still be sent, and one that acted from the take
        to the abort is dropped without a count."""
        for reset in reversed(self.retire_takes):
            if reset.cycle <= cycle and cycle - AXI_WINDOW <= reset.latest + 4:
                return reset
        return None

    def retire_command(self, cycle, count):
        self._retire_expire(cycle)
        command = RetireCommand(cycle, count)
        near = self._retire_take_near(cycle)
        if near is not None and cycle - AXI_WINDOW <= self._take_deadline(near):
            command.reset = near
        if count == 0:
            command.decision = "refuse"
            self._refuse(command, certain=near is None)
            return
        window = self.peer_log_register.values(cycle - AXI_WINDOW, cycle + AXI_WINDOW)
        pending = sum(other.count for other in self.retire_commands if other.decision == "send")
        lowest = min(low for low, high in window) - pending
        highest = max(high for low, high in window)
        if count <= lowest:
            command.decision = "send"
        elif count > highest and near is None:
            command.decision = "refuse"
            self._refuse(command)
            return
        else:
            command.error_event = self.counters[REG_RETIRE_ERRORS].add(
                cycle - AXI_WINDOW, cycle + AXI_WINDOW, certain=False)
        self.retire_commands.append(command)

    # cache port
    def cache_write(self, cycle, address, data):
        self.check("cache port quiet in reset", not self._in_reset(cycle), cycle,
                   "cache write in reset")
        pending = self.cache_pending.get(address)
        if not pending:
            self.check("cache write expected", False, cycle,
                       f"cache write to 0x{address:06x} that no good write owes")
            return
        write, beat = pending[0]
        if beat != data:
            later = next((item for item in pending if item[1] == data), None)
            self.check("cache write expected", False, cycle,
                       f"cache write to 0x{address:06x} " +
                       ("out of insert order" if later else "with wrong data"))
            if later is None:
                return
            pending.remove(later)
            write = later[0]
        else:
            self.check("cache write expected", True, cycle)
            pending.popleft()
        if not pending:
            del self.cache_pending[address]
        write.cache_left -= 1
        self._release_beats(write)

    # link receive
    def rx_credit(self, cycle):
        self.check("rx credits quiet in reset and while clearing", not self._quiet(cycle), cycle,
                   "link_rx_credit pulse")
        if self._in_reset(cycle):
            return
        self.rx_credits += 1
        self.check("rx credits: 8 plus one per message",
                   self.rx_credits <= RX_CREDITS + self.rx_messages, cycle,
                   f"{self.rx_credits} credits for {self.rx_messages} messages")
        # Past the grant, each credit frees the oldest message, which was taken by then.
        # The shortest wait seen is a message taken at once; a longer one waited in the queue.
        if self.rx_credits > RX_CREDITS and self.rx_waiting:
            arrival, write = self.rx_waiting.popleft()
            wait = cycle - arrival
            self.rx_prompt = wait if self.rx_prompt is None else min(self.rx_prompt, wait)
            if write is not None and write.ack_cycle == arrival:
                write.ack_credit = cycle

    def link_rx(self, cycle, message):
        if self._in_reset(cycle):
            return
        self.rx_messages += 1
        self.check("testbench: rx message within credits", self.rx_messages <= self.rx_credits,
                   cycle, f"message {self.rx_messages} with {self.rx_credits} credits granted")
        kind = message_type(message)
        latest = max(self.rx_latest, cycle + RX_LATENCY)
        if kind == LOG and cycle <= self.peer_clear_until:
            latest = max(latest, self.peer_clear_until + RX_LATENCY)
        self.rx_latest = latest
        self.rx_waiting.append((cycle, None))
        if kind == LOG:
            self._rx_log(cycle, latest, message)
        elif kind == ACK:
            self._rx_ack(cycle, latest, message)
        elif kind == RETIRE:
            self._rx_retire(cycle, latest, message_count(message))
        elif kind == LINK_RESET:
            self._rx_link_reset(cycle, latest, message_tag(message))
        elif kind == HELD:
            self._rx_held(cycle, latest, message)

    def _rx_held(self, cycle, latest, message):
        # Any HELD but the one answering our own LINK_RESET is ignored and not counted
        if (not self.link_down or self.link_reset_sent is None
                or message_tag(message) != self.our_tag):
            if self.link_down:
                self.ignored_held_cycle = cycle
            return
        count = message_count(message)
        self.link_down = False
        self.held_cycle = cycle
        self.peer_log = [count, count]
        self.peer_log_register.record(cycle, latest, (count, count))
        self.link_up.record(cycle, latest, 1)

    @property
    def log_occupancy(self):
        return len(self.log) - self.log_head

    def _rx_log(self, cycle, latest, message):
        fields = record_fields(message)
        volume = fields["volume"]
        expected = self.peer_expected.get(volume)
        if self.link_down or self.log_occupancy >= LOG_RECORDS:
            self.counters[REG_LOG_DROPS].add(cycle, latest)
            return
        if expected is not None and expected != fields["sequence"]:
            self.counters[REG_LOG_DROPS].add(cycle, latest)
            return
        self.peer_expected[volume] = (fields["sequence"] + 1) & MASK24
        self._replay_append(cycle)
        self.log.append([message, cycle, None])
        self.log_count.record(cycle, latest, self.log_occupancy)

    def _rx_retire(self, cycle, latest, count):
        if self.link_down or count == 0 or count > self.log_occupancy:
            self.counters[REG_RETIRE_ERRORS].add(cycle, latest)
            return
        for index in range(self.log_head, self.log_head + count):
            self.log[index][2] = cycle
        self.log_head += count
        self.log_count.record(cycle, latest, self.log_occupancy)

    def _rx_link_reset(self, cycle, latest, tag):
        reset = LinkReset(cycle, latest, tag, self.log_occupancy, self.epoch)
        self.pending_resets.append(reset)
        self._advance_epoch(cycle, latest)
        if self.link_down and tag != self.last_peer_tag:
            # Our LINK_RESET may have been lost with the peer's reset, so it goes again. It
            # is owed only if our first one had left before this LINK_RESET came.
            if self.link_reset_sent is not None and self.link_reset_sent < cycle:
                self.resend_due = self.resend_due or reset
            else:
                self.resend_allowed = True
        self.last_peer_tag = tag
        # A RETIRE not yet left is dropped at the take, but one may still leave before it,
        # against the records the peer held before.
        self.retire_takes.append(reset)
        for command in self.retire_commands:
            if command.reset is None:
                command.reset = reset
        self.retire_allowances.append([reset, self.peer_log[1]])
        # A command written shortly before acts on clk within AXI_WINDOW of its trace line,
        # so it too may meet the take: dropped without a count up to the abort, refused and
        # counted from it on. Its decision and count are no longer certain.
        recent = cycle - AXI_WINDOW
        for command in self.retire_commands:
            if command.cycle >= recent and command.decision == "send":
                command.decision = None
                command.error_event = self.counters[REG_RETIRE_ERRORS].add(
                    command.cycle - AXI_WINDOW, command.cycle + AXI_WINDOW, certain=False)
        for command_cycle, event in self.retire_refusals:
            if command_cycle >= recent:
                event[2] = False
        self.peer_log = [0, 0]
        self.peer_log_register.record(cycle, latest, (0, 0))
        self.peer_expected.clear()
        self.peer_clear_until = latest + CLEAR_CYCLES
        self.event_sets[EVENT_PEER_RESET].append((cycle, latest, True))
        drops = self.counters[REG_ACK_DROPS]
        for write in self.writes:
            if write.header_cycle is None or write.ended or write.abort == "must":
                continue
            if write.ack_cycle is None:
                write.abort = "must"
                write.abort_since = latest
            else:
                # Released before the take, or aborted, and an ACK marking the entry in
                # the cycle of the take loses to the abort and counts as dropped
                write.abort = "may"
                write.ack_drop_events.append(drops.add(write.ack_cycle, latest, certain=False))

    def _rx_ack(self, cycle, latest, message):
        # An ACK carries the WRITE header's entry, epoch, sequence and volume (bits 123:77).
        # It is accepted only when the entry is open and sent and all three fields match the
        # write in it, so a repeated ACK of a freed write cannot release a write to another
        # volume that took the same entry with the same sequence in the same epoch.
        fields = record_fields(message)
        write = self.entry_occupant.get(fields["entry"])
        drops = self.counters[REG_ACK_DROPS]
        reason = None
        if write is None or write.header_cycle is None or write.header_cycle > cycle:
            reason = "entry not open and sent"
        elif write.sequence != fields["sequence"] or write.epoch != fields["epoch"]:
            reason = "sequence or epoch mismatch"
        elif write.desc.volume != fields["volume"]:
            reason = "volume mismatch"
            if not write.ended and write.volume_mismatch is None:
                write.volume_mismatch = (cycle, fields["volume"])
        elif write.ended:
            reason = "entry released"
        elif write.abort == "must":
            reason = "entry aborted"
        if reason is not None:
            drops.add(cycle, latest)
            return
        if write.ack_cycle is not None:
            drops.add(cycle, latest, certain=False)
            return
        write.ack_cycle = cycle
        self.rx_waiting[-1] = (cycle, write)

    # host ack
    def host_ack(self, cycle, tag, queue, status):
        self.check("host ack quiet in reset", not self._in_reset(cycle), cycle, "host ack in reset")
        self.check("one host ack per cycle", self.last_host_ack_cycle != cycle, cycle,
                   "two host acks in one cycle")
        self.last_host_ack_cycle = cycle
        candidates = [write for write in self.writes
                      if write.last_cycle is not None and not write.ended
                      and write.desc.tag == tag and write.desc.queue == queue]
        if not self.check("host ack for a completed write", bool(candidates), cycle,
                          f"tag 0x{tag:04x} queue {queue} status {status}"):
            return
        legal = [write for write in candidates if not self._ack_problems(write, status)]
        write = legal[0] if legal else candidates[0]
        for name, ok, detail in self._ack_checks(write, status):
            self.check(name, ok, cycle, f"{write.name()} status {status}: {detail}")
        if status in (STATUS_GUARD, STATUS_REFTAG):
            self._check_table_first(cycle, write)
        previous = self.recent_host_acks[-1] if self.recent_host_acks else None
        self.recent_host_acks.append(cycle)
        write.hack_cycle = cycle
        if write.good:
            volume_writes = self.open_by_volume[write.desc.volume]
            volume_writes.remove(write)
            for other in volume_writes:
                if other.number > write.number and other.overlaps(write):
                    other.unblocked = cycle
            for event in write.ack_drop_events:
                if status == STATUS_OK:
                    self.counters[REG_ACK_DROPS].resolve(event, False)
        if status == STATUS_ABORTED:
            self.counters[REG_ABORTS].add(cycle - AXI_WINDOW, cycle + RX_LATENCY)
        if self.ack_latency is not None and status == STATUS_OK:
            self._check_ack_latency(cycle, write, previous)

    def _check_ack_latency(self, cycle, write, previous):
        # A trace line carries the number of the next rising edge: the design samples an
        # LRX line at that edge, and a HACK line shows host_ack_valid from the edge before.
        # The latency in cycles is therefore one less than the difference of the labels.
        # Only an ACK without contention is held to it: no earlier overlapping write
        # still open, no wait in the receive queue and no other host ack in between. Low
        # host_ack_ready is not in the trace, so the check is for runs that keep it high.
        if write.ack_cycle is None or write.abort is not None:
            return
        if write.unblocked is not None and write.unblocked >= write.ack_cycle:
            return
        if write.ack_credit is not None and write.ack_credit - write.ack_cycle > self.rx_prompt:
            return
        if previous is not None and previous > write.ack_cycle:
            return
        self.check("ACK to host ack latency", cycle - 1 - write.ack_cycle <= self.ack_latency,
                   cycle, f"{write.name()} ACK at link_rx in cycle {write.ack_cycle}, "
                   f"host_ack_valid after edge {cycle - 1}")

    def _table_owed_since(self, write):
        if write.ended or not write.good or write.header_cycle is None:
            return None
        if write.abort == "must":
            # an aborted entry waits for its older overlapping writes to leave
            if self._earlier_open_overlaps(write):
                return None
            return max(write.abort_since, write.unblocked or write.abort_since)
        # An acked write is owed from its ACK's credit, since the ACK may wait in the queue
        if write.abort is None and write.ack_credit is not None \
                and not self._earlier_open_overlaps(write):
            return max(write.ack_credit, write.unblocked or write.ack_credit)
        return None

    def _check_table_first(self, cycle, error_write):
        # The error ack was chosen no earlier than its verdict, and no earlier than the
        # handshake HOST_ACK_QUEUE acks back, since that many chosen acks can wait at the
        # port. A table ack owed well before that should have been chosen first.
        acks = list(self.recent_host_acks)
        loaded = max([error_write.last_cycle] + acks[-HOST_ACK_QUEUE:-HOST_ACK_QUEUE + 1])
        owed = [(since, other) for other in self.writes
                for since in [self._table_owed_since(other)]
                if since is not None and since + TABLE_FIRST_SLACK < loaded]
        waiting = ", ".join(f"{other.name()} owed since cycle {since}" for since, other in owed[:3])
        self.check("host ack port serves the table first", not owed, cycle,
                   f"error ack for {error_write.name()} while {waiting}")

    def _earlier_open_overlaps(self, write):
        return [other for other in self.open_by_volume[write.desc.volume]
                if other.number < write.number and other.overlaps(write)]

    def _may_have_released(self, write, memo=None):
        """True when the write's entry can already be free: acked or aborted, with every
        earlier overlapping write free as well. An aborted entry too leaves only once every
        older overlapping write has left."""
        if write.ended:
            return True
        if write.ack_cycle is None and write.abort is None:
            return False
        memo = {} if memo is None else memo
        if write.number in memo:
            return memo[write.number]
        result = all(self._may_have_released(other, memo)
                     for other in self._earlier_open_overlaps(write))
        memo[write.number] = result
        return result

    def _ack_checks(self, write, status):
        if not write.good:
            return [("host ack status", status == write.status,
                     f"write ended with status {write.status}")]
        if status == STATUS_OK:
            memo = {}
            blocking = [other for other in self._earlier_open_overlaps(write)
                        if not self._may_have_released(other, memo)]
            no_ack = "no accepted ACK"
            if write.volume_mismatch is not None:
                no_ack += (f"; the ACK of cycle {write.volume_mismatch[0]} matched entry, epoch "
                           f"and sequence but carried volume {write.volume_mismatch[1]}")
            return [
                ("host ack status", write.abort != "must", "write was aborted by LINK_RESET"),
                ("host ack after own ACK", write.ack_cycle is not None, no_ack),
                ("host ack after earlier overlapping writes", not blocking,
                 "waits for " + ", ".join(other.name() for other in blocking)),
            ]
        if status == STATUS_ABORTED:
            # An aborted entry leaves only once every older overlapping write has left the
            # table, and a write's host ack follows its leaving in order, so every older
            # overlapping write has had its host ack by now, whatever its status.
            waiting = self._earlier_open_overlaps(write)
            return [
                ("host ack status", write.abort is not None,
                 "aborted with no LINK_RESET after its header"),
                ("abort host ack after earlier overlapping writes", not waiting,
                 "waits for " + ", ".join(other.name() for other in waiting)),
            ]
        return [("host ack status", False, "good write")]

    def _ack_problems(self, write, status):
        return [check for check in self._ack_checks(write, status) if not check[1]]

    # replay
    def failover(self, cycle, level):
        rising = level == 1 and self.failover_level == 0
        self.failover_level = level
        if rising:
            self._replay_trigger(cycle)

    def _replay_trigger(self, cycle):
        if self._in_reset(cycle):
            return
        replay = self.replay
        if replay is None or replay.ended:
            self._replay_start(cycle)
        elif replay.next >= len(self.log):
            self.replay_restart = (cycle, self.log_head)
            self.replayed.record(cycle - AXI_WINDOW, cycle + AXI_WINDOW, 0)

    def _replay_start(self, cycle, start=None):
        self.replay = Replay(cycle, self.log_head if start is None else start)
        self.replayed.record(cycle - AXI_WINDOW, cycle + AXI_WINDOW, 0)
        self._replay_at_tail(cycle)

    def _replay_at_tail(self, cycle):
        if self.replay.next >= len(self.log):
            self.replay.tail_cycle = cycle
            self.event_sets[EVENT_REPLAY_DONE].append((cycle, cycle + AXI_WINDOW, False))

    def _replay_append(self, cycle):
        replay = self.replay
        if replay is None or replay.ended or replay.tail_cycle is None:
            return
        if replay.next >= len(self.log) and cycle > replay.tail_cycle + REPLAY_END_LATENCY:
            replay.ended = True

    def _replay_find(self, start, cycle, descriptor):
        index = start
        while index < len(self.log):
            message, appended, retired = self.log[index]
            if message == descriptor:
                return index
            if retired is None or retired >= cycle:
                return None
            index += 1
        return None

    def replay_out(self, cycle, descriptor):
        self.check("replay quiet in reset", not self._in_reset(cycle), cycle,
                   "replay descriptor in reset")
        replay = self.replay
        if not self.check("replay descriptor during a replay",
                          replay is not None or self.replay_restart is not None, cycle,
                          "replay_desc with no replay started"):
            return
        index = None
        if replay is not None and not replay.ended:
            index = self._replay_find(replay.next, cycle, descriptor)
        if index is None and self.replay_restart is not None:
            start_cycle, start = self.replay_restart
            index = self._replay_find(start, cycle, descriptor)
            if index is not None:
                self._replay_start(start_cycle, start)
                replay = self.replay
        self.replay_restart = None
        if not self.check("replay order", index is not None, cycle,
                          f"0x{descriptor:032x} is not the next unretired record"):
            return
        replay.next = index + 1
        replay.issued += 1
        replay.last_cycle = cycle
        self.replayed.record(cycle - 2, cycle, replay.issued)
        self._replay_at_tail(cycle)

    # AXI4-Lite
    def _axi_cut_by_core_reset(self, cycle):
        """An access taken before a core reset completes on the AXI side, so its trace line
        (a read's response, a write's handover) can come in the reset, and its effect may
        be lost with the reset. The slave takes no access from the second aclk edge after
        rst_n falls, so such a line comes within AXI_WINDOW cycles of the fall."""
        start = self.reset_assert_cycle
        return (start is not None and not self.axi_in_reset
                and start + RESET_GRACE < cycle <= start + AXI_WINDOW)

    def _axi_open(self, cycle, kind):
        """False for an access that a core reset may have cut, whose effect is not checked."""
        if self._axi_cut_by_core_reset(cycle):
            return False
        self.check("AXI accepts nothing in reset", not self.axi_in_reset and not self._quiet(cycle),
                   cycle, f"{kind} during a reset or the clear after it")
        return True

    def axi_write(self, cycle, address, data, response):
        checked = self._axi_open(cycle, "write")
        mapped = address in MAPPED_REGISTERS
        self.check("AXI response", response == (AXI_OKAY if mapped else AXI_SLVERR), cycle,
                   f"write 0x{address:03x} answered {response}")
        if not mapped or not checked:
            return
        if address == REG_CONTROL:
            self.control.record(cycle - AXI_WINDOW, cycle, data & 1)
        elif address == REG_OWT_SELECT:
            self.owt_select.record(cycle - AXI_WINDOW, cycle, data & 0x3F)
        elif address == REG_EVENTS:
            for bit in self.event_clears:
                if data >> bit & 1:
                    self.event_clears[bit].append(cycle)
        elif address == REG_COMMAND:
            if data & 1:
                self._replay_trigger(cycle)
        elif address == REG_RETIRE:
            self.retire_command(cycle, data & 0x7FF)

    def axi_read(self, cycle, address, data, response):
        checked = self._axi_open(cycle, "read")
        mapped = address in MAPPED_REGISTERS
        self.check("AXI response", response == (AXI_OKAY if mapped else AXI_SLVERR), cycle,
                   f"read 0x{address:03x} answered {response}")
        if not mapped or not checked or address in (REG_COMMAND, REG_RETIRE):
            return
        start = cycle - AXI_WINDOW
        if address in COUNTER_REGISTERS:
            ok, definite, possible = self.counters[address].read(cycle, data)
            self.check("counter value", ok, cycle,
                       f"{COUNTER_REGISTERS[address]} read {data}, expected {definite}..{possible}")
            return
        if address == REG_ID:
            self.check("ID value", data == ID_VALUE, cycle, f"0x{data:08x}")
        elif address == REG_CONTROL:
            self.check("CONTROL value", data in self.control.values(start, cycle), cycle,
                       f"0x{data:08x}")
        elif address == REG_OWT_SELECT:
            self.check("OWT_SELECT value", data in self.owt_select.values(start, cycle), cycle,
                       f"0x{data:08x}")
        elif address == REG_EPOCH:
            self._learn_epoch(cycle, data & 0xFF)
            values = self.epoch_register.values(start, cycle)
            self.check("EPOCH value", data in values, cycle, f"{data}, expected one of {values}")
        elif address == REG_LOG_COUNT:
            values = self.log_count.values(start, cycle)
            self.check("LOG_COUNT value", data in values, cycle, f"{data}, expected one of {values}")
        elif address == REG_PEER_LOG_COUNT:
            values = self.peer_log_register.values(start, cycle)
            ok = any(low <= data <= high for low, high in values)
            self.check("PEER_LOG_COUNT value", ok, cycle, f"{data}, expected within {values}")
        elif address == REG_REPLAYED:
            values = self.replayed.values(start, cycle)
            self.check("REPLAYED value", data in values, cycle, f"{data}, expected one of {values}")
        elif address == REG_OPEN_WRITES:
            low, high = self._open_bounds(cycle)
            self.check("OPEN_WRITES value", low <= data <= high, cycle,
                       f"{data}, expected {low}..{high}")
        elif address == REG_STATUS:
            self._read_status(cycle, data)
        elif address == REG_EVENTS:
            self._read_events(cycle, data)
        elif address == REG_OWT_ENTRY:
            self._read_owt_entry(cycle, data)

    def _open_bounds(self, cycle):
        start = cycle - AXI_WINDOW
        low = sum(1 for write in self.writes
                  if write.header_cycle is not None and write.header_cycle < start
                  and not write.ended and write.ack_cycle is None and write.abort is None)
        high = sum(1 for write in self.writes
                   if write.good and write.last_cycle < cycle
                   and (write.hack_cycle is None or write.hack_cycle > start))
        return low, min(high, self.owt_entries)

    def _read_status(self, cycle, data):
        start = cycle - AXI_WINDOW
        self.check("STATUS.READY", data & 1 == 1, cycle, "read before the clear finished")
        link_up = self.link_up.values(start, cycle)
        self.check("STATUS.LINK_UP", (data >> 1 & 1) in link_up, cycle,
                   f"{data >> 1 & 1}, expected one of {link_up}")
        replay = self.replay
        if (replay is not None and replay.start_cycle < start and replay.next < len(self.log)
                and self.log[replay.next][1] < start):
            self.check("STATUS.REPLAY_ACTIVE", data >> 2 & 1 == 1, cycle,
                       "replay has records left")
        low, high = self._open_bounds(cycle)
        if high < self.owt_entries:
            self.check("STATUS.TABLE_FULL", data >> 3 & 1 == 0, cycle,
                       f"at most {high} open writes")
        elif low >= self.owt_entries:
            self.check("STATUS.TABLE_FULL", data >> 3 & 1 == 1, cycle, "table full")
        self.check("STATUS reserved bits", data >> 4 == 0, cycle, f"0x{data:08x}")

    def _read_events(self, cycle, data):
        for bit in (EVENT_PEER_RESET, EVENT_REPLAY_DONE):
            cleared = [clear for clear in self.event_clears[bit] if clear <= cycle]
            last_clear = max(cleared)
            must = any(certain and earliest > last_clear + AXI_WINDOW
                       and latest < cycle - AXI_WINDOW
                       for earliest, latest, certain in self.event_sets[bit])
            can = any(earliest <= cycle and latest >= last_clear - AXI_WINDOW
                      for earliest, latest, certain in self.event_sets[bit])
            value = data >> bit & 1
            self.check("EVENTS value", (value == 1 or not must) and (value == 0 or can), cycle,
                       f"bit {bit} read {value}")
        self.check("EVENTS reserved bits", data >> 2 == 0, cycle, f"0x{data:08x}")

    def _read_owt_entry(self, cycle, data):
        start = cycle - AXI_WINDOW
        selected = self.owt_select.values(start, cycle)
        self.check("OWT_ENTRY reserved bits", data & 0xFE00FC00 == 0, cycle, f"0x{data:08x}")
        if len(selected) != 1:
            return
        write = self.entry_occupant.get(selected[0])
        if (write is None or write.header_cycle is None or write.header_cycle >= start
                or write.ended or write.ack_cycle is not None or write.abort is not None):
            return
        expected = 0b011 | write.desc.volume << 16
        self.check("OWT_ENTRY value", data & 0x01FF0007 == expected, cycle,
                   f"0x{data:08x} for {write.name()} in entry {selected[0]}")

    # end of trace
    def _check_owed_host_acks(self, cycle, before):
        owed = {}
        for write in self.writes:
            if write.last_cycle is None or write.ended:
                continue
            if not write.good:
                owed[write.number] = True
                since = write.last_cycle
            elif write.abort == "must":
                # owed once every older overlapping write is owed: it leaves after them
                blocking = self._earlier_open_overlaps(write)
                owed[write.number] = all(owed.get(other.number, False) for other in blocking)
                since = write.last_cycle
            elif write.ack_cycle is not None:
                blocking = self._earlier_open_overlaps(write)
                owed[write.number] = all(owed.get(other.number, False) for other in blocking)
                since = write.ack_cycle
            else:
                owed[write.number] = False
                since = None
            if owed[write.number] and since is not None and since < before:
                self.check("every host ack issued", False, cycle,
                           f"{write.name()} owes a host ack since cycle {since}")

    def finish(self, cycle):
        self.advance(cycle)
        spare_credits = self.link_credits - self.link_cycles
        self._check_owed_host_acks(None, cycle + 1)
        if self.core_in_reset or cycle <= self.quiet_until + 64:
            return
        if spare_credits > 0:
            self.check("LINK_RESET first after reset", self.link_reset_sent is not None, None,
                       "no LINK_RESET sent although credits were returned")
            self.check("HELD answers a received LINK_RESET", not self.pending_resets, None,
                       f"no HELD reply to the LINK_RESET of cycle {self.pending_resets[0].cycle}"
                       if self.pending_resets else "")
            self.check("our LINK_RESET again ahead of the HELD reply", self.resend_due is None,
                       None, "no second LINK_RESET after a new peer tag while the link was down")
            self._retire_expire(cycle)
            self.check("RETIRE sent for an accepted command",
                       not any(command.decision == "send" and command.reset is None
                               for command in self.retire_commands),
                       None, "accepted RETIRE command never sent")
            write = self.link_write
            self.check("link beats of a write complete", write is None, None,
                       "" if write is None else f"{write.name()} stopped after "
                       f"{write.link_beats} beats")
            if self.pending_tx and self.held_cycle is not None:
                waiting = self.pending_tx[0]
                open_entries = sum(1 for write in self.writes
                                   if write.header_cycle is not None and not write.ended)
                queue_open = sum(1 for write in self.writes
                                 if write.header_cycle is not None and not write.ended
                                 and write.desc.queue == waiting.desc.queue)
                room = (open_entries < self.owt_entries and queue_open < RING_SLOTS
                        and self.peer_log[1] < PEER_LOG_LIMIT and spare_credits >= 1)
                self.check("every good write mirrored", not room, None,
                           f"{waiting.name()} never sent with table, ring, log and credits free")
        for address, pending in self.cache_pending.items():
            for write, beat in pending:
                if write.link_beats > 0:
                    self.check("every cache write issued", False, None,
                               f"{write.name()} beat to 0x{address:06x} missing")
        if cycle > self.rx_latest + RX_LATENCY and not self.pending_resets:
            self.check("rx credits: 8 plus one per message",
                       self.rx_credits == RX_CREDITS + self.rx_messages, None,
                       f"{self.rx_credits} credits for {self.rx_messages} messages")
        replay = self.replay
        if replay is not None and not replay.ended and replay.tail_cycle is None:
            self.check("replay reaches the tail", False, None,
                       f"stopped at record {replay.next} of {len(self.log)}")
