from dataclasses import dataclass, field

WINDOW_DEPTH = 32
FLUSH_DELAY = 8
DRAIN_DEPTH = 16
STAGING_BLOCKS = 64
ROW_CACHE_SLOTS = 16
WALK_QUEUE_DEPTH = 4
MEDIA_BUFFER_DEPTH = 4
CLOSE_CYCLES = 4
NEAR_FULL_MARGIN = 8
TABLE_ROWS = 256
RECORD_BANKS = 4
BANK_WORDS = 256
WAIT_LIMIT = 63
LATE_WAIT = 32

DATA, LOG, COMMIT, RESERVED = 0, 1, 2, 3
ALLOC, COALESCE, HOLD = "alloc", "coalesce", "hold"

ALL_BYTES = (1 << 64) - 1
RECORD_BITS = (1 << 64) - 1
RECENT_STORES = 3

# readings where the cycle definition leaves a choice
#  1. the table initializer writes row 0 in the first cycle the core synchronizer output is high
#     (cycle 1), so init_done is high from cycle 257 and cache_st_ready from cycle 258
#  2. the first store to a line of a pending block writes all 64 bytes, also when it coalesces;
#     later stores to that line write their enabled bytes (OPENING_LINE_WRITES_ALL)
#  3. a row installed from the write-back buffer keeps its dirty bit (WRITE_BACK_INSTALL_DIRTY)
#  4. the victim skip looks at any store held in S2, whatever its kind or outcome
#  5. stall (d) counts every commit allocation in S2, also those that push no walk job
#  6. OVERFLOWS counts the store that overflows and every later record-less store of the transaction
#  7. a walk job starts in the cycle after its push at the earliest; a read refused by the bank
#     port is retried at the same address in every following cycle
#  8. the staging macro read returns the line as it was before any write on the same edge; the
#     model asserts that the two never meet
#  9. a drain entry stays in the conflict check up to the end of the cycle that issues its last line
# 10. the media buffer shifts on a handshake before the macro output is appended on the same edge
# 11. commit_pending clears at the edge of the commit line's media handshake, so S1 still holds a
#     store of that transaction in the handshake cycle
# 12. a held store changes nothing but the response and the HELD counter
# 13. rst_n is not an input of the model; it starts from the testbench reset release
# 14. the row cache victim is chosen in the install cycle (m0 for a write-back install, m1 after a
#     table read) against the store in S2 in that cycle
# 15. S1 sees an entry as closed when its elig_count had reached 4 at the start of the cycle
# 16. next_word, next_free_entry and next_free_block come out of reset at index 0
OPENING_LINE_WRITES_ALL = True
WRITE_BACK_INSTALL_DIRTY = True


def line_data(seed):
    value = 0
    for k in range(16):
        word = (((seed ^ (k * 0x01010101)) & 0xFFFFFFFF) * 0x9E3779B1) & 0xFFFFFFFF
        value |= word << (32 * k)
    return value


def initial_seed(addr):
    # the cache's copy of a line before any store, as the testbench takes it
    return (addr & 0xFFFFFFFF) ^ ((addr >> 32 & 3) << 24 | 0x5A5A5A)


def checksum(data):
    result = 0
    for k in range(16):
        result ^= (data >> (32 * k)) & 0xFFFFFFFF
    return result


def expand_byte_enables(be):
    mask = 0
    for i in range(64):
        if be >> i & 1:
            mask |= 0xFF << (8 * i)
    return mask


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


def pack_record(entry, gen, kind, line, tag):
    return entry | gen << 6 | kind << 10 | line << 12 | tag << 14


def record_entry(record):
    return record & 0x3F


def record_gen(record):
    return record >> 6 & 0xF


def pack_word(first, second, link_valid, link):
    second = (second & ~(0x7FF << 46)) | int(link_valid) << 56 | link << 46
    return first | second << 64


def word_link(word):
    second = word >> 64
    return second >> 56 & 1, second >> 46 & 0x3FF


@dataclass
class PortInputs:
    valid: int = 0
    addr: int = 0
    seed: int = 0
    be: int = 0
    txid: int = 0
    kind: int = 0
    media_ready: int = 0
    log_first: int = 0


@dataclass
class PortOutputs:
    ready: int = 0
    rsp_valid: int = 0
    rsp_hold: int = 0
    rsp_txid: int = 0
    media_valid: int = 0
    media_addr: int = 0
    media_csum: int = 0


@dataclass
class Store:
    seq: int
    addr: int
    seed: int
    be: int
    txid: int
    kind: int
    data: int
    ahead: int = 0
    number: int = 0

    @property
    def tag(self):
        return self.addr >> 2

    @property
    def line(self):
        return self.addr & 3


@dataclass
class S2Register:
    store: Store
    outcome: str
    target: int
    log_row: int
    reason: str


@dataclass
class Row:
    last_word: int = 0
    word_count: int = 0
    unpaired_valid: bool = False
    unpaired: int = 0

    def pack(self):
        return (self.last_word | self.word_count << 10 | int(self.unpaired_valid) << 21
                | self.unpaired << 22)

    @classmethod
    def unpack(cls, value):
        return cls(value & 0x3FF, value >> 10 & 0x7FF, bool(value >> 21 & 1),
                   value >> 22 & RECORD_BITS)

    def copy(self):
        return Row(self.last_word, self.word_count, self.unpaired_valid, self.unpaired)


@dataclass
class Slot:
    valid: bool = False
    txid: int = 0
    row: Row = field(default_factory=Row)
    dirty: bool = False


@dataclass
class WalkJob:
    release_only: bool
    entry: int
    last_word: int
    word_count: int
    unpaired_valid: bool
    unpaired: int


@dataclass
class DrainEntry:
    tag: int
    block: int
    mask: int
    kind: int
    txid: int
    last: dict


class Window:
    def __init__(self, depth):
        self.depth = depth
        self.valid = [False] * depth
        self.tag = [0] * depth
        self.kind = [0] * depth
        self.txid = [0] * depth
        self.block = [0] * depth
        self.mask = [0] * depth
        self.gen = [0] * depth
        self.wait = [0] * depth
        self.elig_count = [0] * depth
        self.schedulable = [False] * depth
        self.dep = [0] * depth
        self.older = [0] * depth
        self.next_free_entry = 0
        self.grant_q = None

        # bookkeeping for checks and traces only
        self.members = [dict() for _ in range(depth)]
        self.last = [dict() for _ in range(depth)]
        self.dep_wait_seen = [False] * depth
        self.dep_cleared = [None] * depth
        self.late_cycles = [0] * depth
        self.last_select = None

    def valid_mask(self):
        mask = 0
        for i in range(self.depth):
            if self.valid[i]:
                mask |= 1 << i
        return mask

    def log_data_mask(self):
        mask = 0
        for i in range(self.depth):
            if self.valid[i] and self.kind[i] in (LOG, DATA):
                mask |= 1 << i
        return mask

    def valid_count(self):
        return sum(self.valid)

    def closed(self, entry):
        return self.elig_count[entry] == CLOSE_CYCLES

    def find_tag(self, tag):
        for i in range(self.depth):
            if self.valid[i] and self.tag[i] == tag:
                return i
        return None

    def select(self, keepout, drain_count, flush_delay, log_first=0):
        near_full = self.valid_count() >= self.depth - NEAR_FULL_MARGIN
        drain_room = drain_count < DRAIN_DEPTH
        eligible = 0
        candidates = 0
        waiting = []
        for i in range(self.depth):
            if not (self.valid[i] and self.schedulable[i]):
                continue
            if self.mask[i] == 0xF or self.wait[i] >= flush_delay or near_full:
                eligible |= 1 << i
                if i == keepout or not drain_room:
                    continue
                if self.dep[i] == 0:
                    candidates |= 1 << i
                elif not self.dep_wait_seen[i]:
                    self.dep_wait_seen[i] = True
                    waiting.append((i, self.dep[i]))

        # ECO revision: log entries ahead of data and commit entries whose wait is below 32
        first = False
        if log_first:
            for i in range(self.depth):
                if (self.valid[i] and self.kind[i] == LOG and i != keepout
                        and self.elig_count[i] != 0):
                    first = True
        picks = candidates
        if first:
            picks = 0
            for i in bits(candidates):
                if self.kind[i] == LOG or self.wait[i] >= LATE_WAIT:
                    picks |= 1 << i

        grant = None
        for i in bits(picks):
            if self.older[i] & picks == 0:
                assert grant is None, "two grants in one cycle"
                grant = i
        assert picks == 0 or grant is not None, "candidates without a grant"

        # a data or commit candidate is granted within a window's depth of late candidate cycles
        for i in bits(candidates):
            if self.wait[i] >= LATE_WAIT:
                self.late_cycles[i] += 1
                assert i == grant or self.late_cycles[i] < self.depth, \
                    f"entry {i} a candidate for {self.late_cycles[i]} cycles after its wait reached 32"
        self.last_select = dict(first=first, masked=candidates & ~picks, lost=candidates != 0 and picks == 0,
                                late=grant is not None and first and self.kind[grant] != LOG)
        return eligible, grant, waiting

    def advance(self, eligible, grant, cycle):
        for i in range(self.depth):
            if self.valid[i]:
                self.wait[i] = min(self.wait[i] + 1, WAIT_LIMIT)
                if eligible >> i & 1:
                    self.elig_count[i] = min(self.elig_count[i] + 1, CLOSE_CYCLES)

        if grant is None:
            return
        self.valid[grant] = False
        column = ~(1 << grant)
        for i in range(self.depth):
            if self.dep[i] >> grant & 1:
                self.dep[i] &= column
                if self.dep[i] == 0:
                    self.dep_cleared[i] = (cycle, grant)

    def insert(self, entry, store, block, gen, row, schedulable, valid_mask, grant_mask):
        self.valid[entry] = True
        self.tag[entry] = store.tag
        self.kind[entry] = store.kind
        self.txid[entry] = store.txid
        self.block[entry] = block
        self.mask[entry] = 1 << store.line
        self.gen[entry] = gen
        self.wait[entry] = 0
        self.elig_count[entry] = 0
        self.schedulable[entry] = schedulable
        self.dep[entry] = row
        self.older[entry] = valid_mask & ~grant_mask
        column = ~(1 << entry)
        for i in range(self.depth):
            self.older[i] &= column
        self.members[entry] = {store.txid: (store.seq, store.seq)}
        self.last[entry] = {store.line: store.number}
        self.dep_wait_seen[entry] = False
        self.dep_cleared[entry] = None
        self.late_cycles[entry] = 0

    def coalesce(self, entry, store, row):
        self.mask[entry] |= 1 << store.line
        self.dep[entry] |= row
        self.last[entry][store.line] = store.number
        low, high = self.members[entry].get(store.txid, (store.seq, store.seq))
        self.members[entry][store.txid] = (min(low, store.seq), max(high, store.seq))

    def check_order(self, grant):
        kind = self.kind[grant]
        if kind == DATA:
            for txid, (_, high) in self.members[grant].items():
                for e in range(self.depth):
                    if e == grant or not self.valid[e] or self.kind[e] != LOG:
                        continue
                    span = self.members[e].get(txid)
                    assert span is None or span[0] > high, \
                        f"data entry {grant} of txn {txid:#x} granted ahead of its log entry {e}"
        elif kind == COMMIT:
            txid = self.txid[grant]
            for e in range(self.depth):
                if e != grant and self.valid[e] and self.kind[e] in (LOG, DATA):
                    assert txid not in self.members[e], \
                        f"commit entry {grant} of txn {txid:#x} granted ahead of entry {e}"

    def check_structure(self):
        valid = self.valid_mask()
        for i in range(self.depth):
            if not self.valid[i]:
                continue
            assert self.dep[i] & ~valid == 0, f"entry {i} depends on a free entry"
            for j in bits(self.dep[i]):
                if self.kind[i] == DATA:
                    assert self.kind[j] == LOG, f"data entry {i} depends on non-log entry {j}"
                elif self.kind[i] == COMMIT:
                    assert self.kind[j] in (LOG, DATA), f"commit entry {i} depends on entry {j}"
                else:
                    raise AssertionError(f"log entry {i} has a dependency")


class TxnTable:
    def __init__(self):
        self.table = [0] * TABLE_ROWS
        self.slots = [Slot() for _ in range(ROW_CACHE_SLOTS)]
        self.write_back = None
        self.read_txid = None
        self.read_data = 0
        self.round_robin = 0
        self.init_row = 0
        self.init_done = False
        self.commit_pending = [False] * TABLE_ROWS
        self.overflow = [False] * TABLE_ROWS

    def find(self, txid):
        for slot in self.slots:
            if slot.valid and slot.txid == txid:
                return slot
        return None

    def port_cycle(self, miss_txid, s2_txid, trace):
        if not self.init_done:
            self.table[self.init_row] = 0
            self.init_row += 1
            if self.init_row == TABLE_ROWS:
                self.init_done = True
            return

        # m1: install the row read in the previous cycle
        if self.read_txid is not None:
            assert miss_txid == self.read_txid, "miss target changed during a table read"
            assert self.write_back is None, "write-back buffer busy at a read install"
            self.install(miss_txid, Row.unpack(self.read_data), False, s2_txid, trace)
            trace("install", txid=miss_txid, source="table")
            self.read_txid = None
            return

        # m0
        if miss_txid is not None:
            held = self.write_back
            if held is not None and held[0] == miss_txid:
                self.write_back = None
                self.install(miss_txid, held[1], WRITE_BACK_INSTALL_DIRTY, s2_txid, trace)
                trace("install", txid=miss_txid, source="write_back")
            elif held is not None:
                self.flush_write_back(trace)
            else:
                self.read_data = self.table[miss_txid]
                self.read_txid = miss_txid
                trace("table_read", txid=miss_txid)
            return

        if self.write_back is not None:
            self.flush_write_back(trace)

    def flush_write_back(self, trace):
        txid, row = self.write_back
        self.table[txid] = row.pack()
        self.write_back = None
        trace("table_write", txid=txid)

    def install(self, txid, row, dirty, s2_txid, trace):
        victim = self.round_robin
        slot = self.slots[victim]
        if s2_txid is not None and slot.valid and slot.txid == s2_txid:
            victim = (victim + 1) % ROW_CACHE_SLOTS
            slot = self.slots[victim]
        if slot.valid:
            trace("evict", txid=slot.txid, dirty=slot.dirty)
            if slot.dirty:
                assert self.write_back is None, "write-back buffer overrun"
                self.write_back = (slot.txid, slot.row)
        self.slots[victim] = Slot(True, txid, row.copy(), dirty)
        self.round_robin = (victim + 1) % ROW_CACHE_SLOTS


class RecordStore:
    def __init__(self):
        self.words = [[0] * BANK_WORDS for _ in range(RECORD_BANKS)]
        self.free = [(1 << BANK_WORDS) - 1] * RECORD_BANKS
        self.next_valid = [True] * RECORD_BANKS
        self.next_index = [0] * RECORD_BANKS
        self.rotation = 0
        self.read_data = 0

    def choose_bank(self):
        for k in range(RECORD_BANKS):
            bank = (self.rotation + k) % RECORD_BANKS
            if self.next_valid[bank]:
                return bank
        return None

    def free_words(self):
        return sum(bin(mask).count("1") for mask in self.free)

    def edge(self, write, read, release):
        old_free = list(self.free)
        taken = [0] * RECORD_BANKS

        if read is not None:
            bank, index = read
            assert write is None or write[0] != bank, "walker read granted on a written bank"
            self.read_data = self.words[bank][index]

        if write is not None:
            bank, index, word = write
            assert old_free[bank] >> index & 1, "word taken twice"
            self.words[bank][index] = word
            self.free[bank] &= ~(1 << index)
            taken[bank] = 1 << index
            self.rotation = (bank + 1) % RECORD_BANKS

        if release is not None:
            bank, index = release
            assert not old_free[bank] >> index & 1, "word freed twice"
            self.free[bank] |= 1 << index

        for bank in range(RECORD_BANKS):
            available = old_free[bank] & ~taken[bank]
            self.next_valid[bank] = available != 0
            self.next_index[bank] = lowest_bit(available) if available else 0


class CommitWalker:
    def __init__(self):
        self.queue = []
        self.phase = "idle"
        self.row = 0
        self.remaining = 0
        self.address = 0

    @staticmethod
    def evaluate(record, window):
        entry = record_entry(record)
        if (window.valid[entry] and window.gen[entry] == record_gen(record)
                and window.kind[entry] in (LOG, DATA)):
            return 1 << entry
        return 0

    def try_read(self, busy_bank):
        if self.address >> 8 != busy_bank:
            self.phase = "data"
            return (self.address >> 8, self.address & 0xFF)
        self.phase = "retry"
        return None

    def cycle(self, window, grant_mask, busy_bank, read_data):
        read = release = finish = None
        if self.phase == "idle":
            if not self.queue:
                return None, None, None
            job = self.queue[0]
            new_bits = 0
            if job.unpaired_valid and not job.release_only:
                new_bits = self.evaluate(job.unpaired, window)
            if job.word_count == 0:
                return None, None, (job, new_bits & ~grant_mask)
            self.remaining = job.word_count
            self.address = job.last_word
            read = self.try_read(busy_bank)
            self.row = new_bits & ~grant_mask

        elif self.phase == "retry":
            read = self.try_read(busy_bank)
            self.row &= ~grant_mask

        else:
            job = self.queue[0]
            new_bits = 0
            if not job.release_only:
                new_bits = (self.evaluate(read_data & RECORD_BITS, window)
                            | self.evaluate(read_data >> 64 & RECORD_BITS, window))
            release = (self.address >> 8, self.address & 0xFF)
            self.remaining -= 1
            row = self.row | new_bits
            if self.remaining == 0:
                self.phase = "idle"
                return None, release, (job, row & ~grant_mask)
            link_valid, link = word_link(read_data)
            assert link_valid, "chain ends before its word count"
            self.address = link
            read = self.try_read(busy_bank)
            self.row = row & ~grant_mask

        return read, release, finish


class Staging:
    def __init__(self):
        self.lines = {}
        self.written = {}
        self.free = (1 << STAGING_BLOCKS) - 1
        self.next_free_block = 0
        self.write_register = None

    def free_count(self):
        return bin(self.free).count("1")

    def read(self, index):
        assert self.written.get(index, 0) == ALL_BYTES, f"staging line {index} read before it was written"
        return self.lines[index]

    def edge(self, write_next, alloc_block, released_block):
        if self.write_register is not None:
            index, data, be = self.write_register
            mask = expand_byte_enables(be)
            self.lines[index] = (self.lines.get(index, 0) & ~mask) | (data & mask)
            self.written[index] = self.written.get(index, 0) | be
        self.write_register = write_next

        old_free = self.free
        alloc_mask = 0
        if alloc_block is not None:
            assert old_free >> alloc_block & 1, "staging block allocated twice"
            alloc_mask = 1 << alloc_block
            self.free &= ~alloc_mask
            for line in range(4):
                self.written[alloc_block * 4 + line] = 0
        if released_block is not None:
            assert not old_free >> released_block & 1, "staging block freed twice"
            self.free |= 1 << released_block
        available = old_free & ~alloc_mask
        self.next_free_block = lowest_bit(available) if available else None


class Media:
    def __init__(self):
        self.drain = []
        self.read_request = None
        self.macro_stage = None
        self.buffer = []


class LineImages:
    def __init__(self):
        self.count = 0
        self.image = {}
        self.pending = {}

    def accept(self, store):
        self.count += 1
        value = self.image.get(store.addr)
        if value is None:
            value = line_data(initial_seed(store.addr))
        mask = expand_byte_enables(store.be)
        value = (value & ~mask) | (store.data & mask)
        self.image[store.addr] = value
        self.pending.setdefault(store.addr, []).append((self.count, value))
        return self.count

    def write(self, addr, last, data):
        pending = self.pending.get(addr, [])
        while pending and pending[0][0] < last:
            pending.pop(0)
        assert pending and pending[0][0] == last, f"media write of line {addr:#x} without its store"
        _, value = pending.pop(0)
        if data != value:
            lost = [i for i in range(64) if (data ^ value) >> (8 * i) & 0xFF]
            raise AssertionError(f"media write of line {addr:#x} differs from its accepted stores "
                                 f"in bytes {lost[0]} to {lost[-1]}")


class LoeModel:
    def __init__(self, depth=WINDOW_DEPTH, flush_delay=FLUSH_DELAY, enable=True, trace=False,
                 stale_hold=True):
        self.depth = depth
        self.flush_delay = flush_delay
        self.enable = enable
        self.stale_hold = stale_hold
        self.tracing = trace
        self.events = []
        self.cycle = 0
        self.sync = [1, 0]
        self.next_seq = 0
        self.counters = dict(accepted=0, held=0, coalesced=0, media_lines=0, commits=0, overflows=0)
        self.reset_core()

    def reset_core(self):
        self.window = Window(self.depth)
        self.txns = TxnTable()
        self.records = RecordStore()
        self.walker = CommitWalker()
        self.staging = Staging()
        self.media = Media()
        self.images = LineImages()
        self.fifo = []
        self.ready_register = False
        self.s2 = None
        self.s3 = None
        self.push_q = False
        self.ahead_q = 0
        self.recent = [None] * RECENT_STORES

    def trace(self, name, **data):
        if self.tracing:
            data["name"] = name
            data["cycle"] = self.cycle
            self.events.append(data)

    @property
    def core_released(self):
        return self.sync[1] == 1

    def outputs(self):
        released = self.core_released
        result = PortOutputs()
        result.ready = int(self.ready_register and released)
        if self.s3 is not None:
            result.rsp_valid = 1
            result.rsp_hold = int(self.s3[0])
            result.rsp_txid = self.s3[1]
        if released and self.media.buffer:
            head = self.media.buffer[0]
            result.media_valid = 1
            result.media_addr = head["addr"]
            result.media_csum = checksum(head["data"])
        return result

    def idle(self):
        media = self.media
        return (not self.fifo and self.s2 is None and self.s3 is None
                and self.window.valid_count() == 0 and not media.drain
                and media.read_request is None and media.macro_stage is None
                and not media.buffer and not self.walker.queue
                and self.txns.write_back is None)

    def step(self, inputs):
        result = self.outputs()
        if not self.core_released:
            self.sync = [1, self.sync[0]]
            self.cycle += 1
            return result

        window = self.window
        txns = self.txns
        records = self.records
        staging = self.staging
        media = self.media
        s2 = self.s2

        # window select
        keepout = s2.target if s2 is not None and s2.outcome == COALESCE else None
        eligible, grant, waiting = window.select(keepout, len(media.drain), self.flush_delay,
                                                 inputs.log_first)
        grant_mask = 1 << grant if grant is not None else 0
        valid_mask = window.valid_mask()
        valid_count = window.valid_count()
        for entry, row in waiting:
            self.trace("dep_wait", entry=entry, gen=window.gen[entry], row=row)
        chosen = window.last_select
        if chosen["first"]:
            self.trace("log_first", masked=chosen["masked"], lost=chosen["lost"], late=chosen["late"])
        if grant is not None:
            assert window.dep[grant] == 0, "grant of an entry with a dependency"
            window.check_order(grant)
            self.trace("grant", entry=grant, gen=window.gen[grant], kind=window.kind[grant],
                       txid=window.txid[grant], tag=window.tag[grant], mask=window.mask[grant],
                       cleared=window.dep_cleared[grant])

        # S2 decision and actions
        s2_accept = False
        s2_entry = None
        response = None
        write_next = None
        alloc_block = None
        insert = None
        coalesce = None
        word_write = None
        job_push = None
        commit_set = None
        if s2 is not None:
            store = s2.store
            hold = s2.outcome == HOLD or (s2.outcome == COALESCE and window.grant_q == s2.target)
            response = (hold, store.txid)
            if hold:
                self.counters["held"] += 1
                reason = s2.reason if s2.outcome == HOLD else "granted"
                self.trace("s2", seq=store.seq, accept=False, outcome=s2.outcome,
                           entry=s2.target, reason=reason)
            else:
                s2_accept = True
                self.counters["accepted"] += 1
                store.number = self.images.accept(store)
                if s2.outcome == ALLOC:
                    entry = window.next_free_entry
                    block = staging.next_free_block
                    assert not window.valid[entry], "allocation of a valid entry"
                    assert block is not None, "allocation without a free block"
                    assert window.find_tag(store.tag) is None, "second pending copy of a block"
                    assert all(d.tag != store.tag for d in media.drain), "second pending copy of a block"
                    gen = (window.gen[entry] + 1) & 0xF
                    write_next = (block * 4 + store.line, store.data, ALL_BYTES)
                    alloc_block = block
                else:
                    entry = s2.target
                    assert window.valid[entry] and entry != grant, "coalesce into a lost entry"
                    gen = window.gen[entry]
                    opening = not window.mask[entry] >> store.line & 1
                    be = ALL_BYTES if opening and OPENING_LINE_WRITES_ALL else store.be
                    write_next = (window.block[entry] * 4 + store.line, store.data, be)
                    self.counters["coalesced"] += 1
                s2_entry = entry

                row = 0
                if store.kind == DATA:
                    row = s2.log_row & valid_mask & ~grant_mask
                slot = txns.find(store.txid)
                assert slot is not None, "S2 row cache slot missing"
                if store.kind in (LOG, DATA):
                    record = pack_record(entry, gen, store.kind, store.line, store.tag)
                    word_write = self.append_record(slot, store.txid, record)

                schedulable = True
                if store.kind == COMMIT:
                    self.counters["commits"] += 1
                    commit_set = store.txid
                    snapshot = slot.row
                    slot.row = Row()
                    slot.dirty = True
                    if txns.overflow[store.txid]:
                        commit_class = "overflowed"
                        row = valid_mask & window.log_data_mask() & ~grant_mask
                        txns.overflow[store.txid] = False
                        if snapshot.word_count:
                            job_push = WalkJob(True, entry, snapshot.last_word,
                                               snapshot.word_count, False, 0)
                    elif snapshot.word_count == 0 and not snapshot.unpaired_valid:
                        commit_class = "empty"
                    else:
                        commit_class = "walk"
                        schedulable = False
                        job_push = WalkJob(False, entry, snapshot.last_word, snapshot.word_count,
                                           snapshot.unpaired_valid, snapshot.unpaired)
                    self.trace("commit", seq=store.seq, txid=store.txid, entry=entry,
                               commit_class=commit_class, row=row,
                               words=snapshot.word_count, unpaired=snapshot.unpaired_valid)

                if s2.outcome == ALLOC:
                    insert = (entry, store, alloc_block, gen, row, schedulable)
                else:
                    coalesce = (entry, store, row)
                self.trace("s2", seq=store.seq, accept=True, outcome=s2.outcome, entry=entry,
                           gen=gen, row=row, reason="")

        # S1 lookup, outcome and stall
        s2_alloc = int(s2 is not None and s2.outcome == ALLOC)
        s2_commit_alloc = int(s2_alloc and s2.store.kind == COMMIT)
        s2_next = None
        pop = False
        miss_txid = None
        if self.fifo and txns.init_done:
            store = self.fifo[0]
            stall = None
            if store.kind == RESERVED:
                outcome, target, reason, log_row = HOLD, None, "reserved", 0
            else:
                outcome, target, reason = self.classify(store, s2, s2_entry)
                if self.stale_open(store, s2, outcome, target):
                    outcome, target, reason = HOLD, None, "stale"
                log_row = self.log_row(store, s2, s2_accept, s2_entry) if store.kind == DATA else 0
                if txns.find(store.txid) is None:
                    stall = "miss"
                    miss_txid = store.txid
                elif outcome == ALLOC and self.depth - valid_count - s2_alloc == 0:
                    stall = "window"
                elif outcome == ALLOC and staging.free_count() - s2_alloc == 0:
                    stall = "blocks"
                elif (store.kind == COMMIT and outcome == ALLOC
                      and len(self.walker.queue) + s2_commit_alloc >= WALK_QUEUE_DEPTH):
                    stall = "walk"
            if stall is None:
                pop = True
                s2_next = S2Register(store, outcome, target, log_row, reason)
                self.trace("s1", seq=store.seq, outcome=outcome, target=target, reason=reason)
            else:
                self.trace("stall", seq=store.seq, reason=stall)

        # commit walker
        busy_bank = word_write[0] if word_write is not None else None
        walk_read, walk_release, walk_finish = self.walker.cycle(
            window, grant_mask, busy_bank, records.read_data)
        if walk_read is None and self.walker.phase == "retry":
            self.trace("walk_retry", bank=self.walker.address >> 8)
        if walk_finish is not None:
            job, row = walk_finish
            self.trace("finish", entry=job.entry, row=row, release_only=job.release_only)

        # drain issue and media handshake
        handshake = bool(media.buffer) and inputs.media_ready
        issue = None
        released_block = None
        if media.drain:
            inflight = (media.read_request is not None) + (media.macro_stage is not None)
            if len(media.buffer) + inflight < MEDIA_BUFFER_DEPTH:
                head = media.drain[0]
                line = lowest_bit(head.mask)
                issue = dict(index=head.block * 4 + line, addr=head.tag << 2 | line,
                             commit=head.kind == COMMIT, txid=head.txid, last=head.last[line])
                if head.mask == 1 << line:
                    released_block = head.block

        push = bool(inputs.valid) and result.ready == 1
        self.edge(inputs, push, eligible, grant, valid_mask, insert, coalesce, walk_finish,
                  job_push, word_write, walk_read, walk_release, issue, released_block, handshake,
                  write_next, alloc_block, commit_set, miss_txid, pop, s2_next, response)
        return result

    def classify(self, store, s2, s2_entry):
        txns = self.txns
        window = self.window
        if txns.commit_pending[store.txid]:
            return HOLD, None, "commit"
        if (s2 is not None and s2.store.kind == COMMIT and s2.outcome == ALLOC
                and s2.store.txid == store.txid):
            return HOLD, None, "commit"
        if any(d.tag == store.tag for d in self.media.drain):
            return HOLD, None, "drain"

        entry = window.find_tag(store.tag)
        if entry is not None:
            kind, txid, closed = window.kind[entry], window.txid[entry], window.closed(entry)
            assert not (s2 is not None and s2.outcome == ALLOC and s2.store.tag == store.tag), \
                "block both pending and in allocation"
        elif s2 is not None and s2.outcome == ALLOC and s2.store.tag == store.tag:
            entry = s2_entry
            kind, txid, closed = s2.store.kind, s2.store.txid, False
        else:
            return ALLOC, None, ""

        if kind != store.kind or store.kind == COMMIT:
            return HOLD, None, "kind"
        if store.kind == LOG and txid != store.txid:
            return HOLD, None, "txid"
        if closed:
            return HOLD, None, "closed"
        return COALESCE, entry, ""

    def stale_open(self, store, s2, outcome, target):
        # an accepted store to the line that may have been unanswered when this one was offered,
        # and this one would write its bytes outside the enables, which may be older
        if not self.stale_hold or outcome == HOLD:
            return False
        nearest = 1 + (s2 is not None)
        hit = any(recent is not None and recent[1] and recent[0] == store.addr
                  and position + nearest <= store.ahead
                  for position, recent in enumerate(self.recent))
        if not hit:
            return False

        # an entry that S2 allocates in this cycle is not in the window yet and counts as clear
        entry = self.window.find_tag(store.tag)
        return entry is None or not self.window.mask[entry] >> store.line & 1

    def unanswered(self):
        # A cache can form the offer it drives in a cycle at the edge that begins the cycle, before
        # it sees that cycle's response, so the store in S3 counts as unanswered as well.
        return len(self.fifo) + (self.s2 is not None) + (self.s3 is not None)

    def log_row(self, store, s2, s2_accept, s2_entry):
        window = self.window
        row = 0
        for i in range(self.depth):
            if window.valid[i] and window.kind[i] == LOG and window.txid[i] == store.txid:
                row |= 1 << i
        if (s2 is not None and s2_accept and s2.store.kind == LOG
                and s2.store.txid == store.txid):
            row |= 1 << s2_entry
        return row

    def append_record(self, slot, txid, record):
        txns = self.txns
        if txns.overflow[txid]:
            self.counters["overflows"] += 1
            return None
        row = slot.row
        slot.dirty = True
        if not row.unpaired_valid:
            row.unpaired = record
            row.unpaired_valid = True
            return None

        bank = self.records.choose_bank()
        if bank is None:
            txns.overflow[txid] = True
            row.unpaired_valid = False
            self.counters["overflows"] += 1
            self.trace("overflow", txid=txid)
            return None

        index = self.records.next_index[bank]
        word = pack_word(row.unpaired, record, row.word_count != 0, row.last_word)
        row.last_word = bank << 8 | index
        row.word_count += 1
        row.unpaired_valid = False
        return (bank, index, word)

    def edge(self, inputs, push, eligible, grant, valid_mask, insert, coalesce, walk_finish, job_push,
             word_write, walk_read, walk_release, issue, released_block, handshake, write_next,
             alloc_block, commit_set, miss_txid, pop, s2_next, response):
        window = self.window
        media = self.media
        staging = self.staging
        txns = self.txns
        grant_mask = 1 << grant if grant is not None else 0
        init_done = txns.init_done

        # window
        if grant is not None:
            granted = DrainEntry(window.tag[grant], window.block[grant], window.mask[grant],
                                 window.kind[grant], window.txid[grant], dict(window.last[grant]))
        window.advance(eligible, grant, self.cycle)
        alloc_mask = 0
        if insert is not None:
            entry, store, block, gen, row, schedulable = insert
            window.insert(entry, store, block, gen, row, schedulable, valid_mask, grant_mask)
            alloc_mask = 1 << entry
        if coalesce is not None:
            entry, store, row = coalesce
            window.coalesce(entry, store, row)
        if walk_finish is not None:
            job, row = walk_finish
            if not job.release_only:
                assert window.valid[job.entry] and not window.schedulable[job.entry]
                window.dep[job.entry] = row
                window.schedulable[job.entry] = True
        window.grant_q = grant
        free_entries = ~valid_mask & ~alloc_mask & ((1 << self.depth) - 1)
        window.next_free_entry = lowest_bit(free_entries) if free_entries else 0
        window.check_structure()

        # drain queue
        if issue is not None:
            head = media.drain[0]
            head.mask &= ~(1 << (issue["index"] & 3))
            if head.mask == 0:
                media.drain.pop(0)
        if grant is not None:
            media.drain.append(granted)
        assert len(media.drain) <= DRAIN_DEPTH
        tags = [d.tag for d in media.drain] + [window.tag[i] for i in range(self.depth)
                                               if window.valid[i]]
        assert len(tags) == len(set(tags)), "two pending copies of one block"

        # staging read path and media buffer
        if handshake:
            sent = media.buffer.pop(0)
            self.counters["media_lines"] += 1
            self.trace("media", addr=sent["addr"], csum=checksum(sent["data"]), data=sent["data"],
                       commit=sent["commit"], txid=sent["txid"])
            self.images.write(sent["addr"], sent["last"], sent["data"])
            if sent["commit"]:
                assert txns.commit_pending[sent["txid"]]
                txns.commit_pending[sent["txid"]] = False
        if media.macro_stage is not None:
            media.buffer.append(media.macro_stage)
        assert len(media.buffer) <= MEDIA_BUFFER_DEPTH, "media buffer overrun"
        if media.read_request is not None:
            request = media.read_request
            pending_write = staging.write_register
            assert pending_write is None or pending_write[0] != request["index"], \
                "staging read meets a write"
            media.macro_stage = dict(request, data=staging.read(request["index"]))
        else:
            media.macro_stage = None
        media.read_request = issue

        staging.edge(write_next, alloc_block, released_block)

        # records and walker
        self.records.edge(word_write, walk_read, walk_release)
        if walk_finish is not None:
            self.walker.queue.pop(0)
            self.walker.phase = "idle"
        if job_push is not None:
            self.walker.queue.append(job_push)
        assert len(self.walker.queue) <= WALK_QUEUE_DEPTH, "walk queue overrun"

        # transaction table
        s2_txid = self.s2.store.txid if self.s2 is not None else None
        txns.port_cycle(miss_txid, s2_txid, self.trace)
        if commit_set is not None:
            txns.commit_pending[commit_set] = True

        # intake
        unanswered = self.unanswered()
        ahead = unanswered if self.push_q else self.ahead_q
        if self.push_q:
            self.ahead_q = unanswered
        self.push_q = push
        if response is not None:
            self.recent = [(self.s2.store.addr, not response[0])] + self.recent[:RECENT_STORES - 1]
        if pop:
            self.fifo.pop(0)
        if push:
            store = Store(self.next_seq, inputs.addr, inputs.seed, inputs.be, inputs.txid,
                          inputs.kind, line_data(inputs.seed), ahead)
            self.next_seq += 1
            self.fifo.append(store)
            self.trace("handshake", seq=store.seq, addr=store.addr, txid=store.txid,
                       kind=store.kind)
        assert len(self.fifo) <= 2, "input FIFO overrun"
        self.ready_register = init_done and self.enable and len(self.fifo) < 2
        self.s2 = s2_next
        self.s3 = response
        self.cycle += 1
