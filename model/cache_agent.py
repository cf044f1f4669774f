from bisect import bisect_left, insort
from collections import defaultdict, deque
from dataclasses import dataclass, field

from loe_model import (ALL_BYTES, COMMIT, DATA, FLUSH_DELAY, LOG, RESERVED, LoeModel, PortInputs,
                       initial_seed)

LOOKAHEAD = 64


@dataclass
class PlannedStore:
    kind: int
    txid: int
    addr: int
    seed: int
    be: int = ALL_BYTES
    not_before: int = 0
    after: "PlannedStore" = None
    after_delay: int = 0
    label: str = ""
    resend: bool = True
    retry_delay: int = None
    index: int = -1
    state: str = "new"
    retry_at: int = 0
    sent_seed: int = 0
    sent_be: int = 0
    handshakes: list = field(default_factory=list)
    offers: list = field(default_factory=list)
    picked: int = 0
    responses: list = field(default_factory=list)
    seqs: list = field(default_factory=list)

    @property
    def accepted(self):
        return self.state == "accepted"

    @property
    def accept_seq(self):
        for seq, (_, hold) in zip(self.seqs, self.responses):
            if not hold:
                return seq
        return None


class CacheAgent:
    def __init__(self, program, media_ready=None, retry_delay=4, log_first=None, registered=False):
        self.program = list(program)
        self.media_ready = media_ready or (lambda cycle: 1)
        self.log_first = log_first or (lambda cycle: 0)
        self.retry_delay = retry_delay
        self.registered = registered
        self.pending = []
        self.inflight = deque()
        self.presenting = None
        self.handshake_count = 0
        self.unaccepted_logs = defaultdict(list)
        self.unaccepted = defaultdict(list)
        self.unsent_lines = defaultdict(list)

        # each byte of a line as the seed whose data it holds
        self.accepted_bytes = {}
        self.remaining = 0
        for index, store in enumerate(self.program):
            store.index = index
            self.pending.append(index)
            self.unsent_lines[store.addr].append(index)
            if store.kind == RESERVED:
                continue
            self.remaining += 1
            self.unaccepted[store.txid].append(index)
            if store.kind == LOG:
                self.unaccepted_logs[store.txid].append(index)

    def done(self):
        return self.remaining == 0 and self.presenting is None and not self.inflight

    def eligible(self, store, cycle):
        if cycle < store.not_before:
            return False
        if store.state == "held" and cycle < store.retry_at:
            return False
        if store.after is not None:
            if not store.after.handshakes or cycle < store.after.handshakes[0] + store.after_delay:
                return False
        if self.unsent_lines[store.addr][0] != store.index:
            return False
        if store.kind == DATA:
            logs = self.unaccepted_logs[store.txid]
            if logs and logs[0] < store.index:
                return False
        elif store.kind == COMMIT:
            earlier = self.unaccepted[store.txid]
            if earlier and earlier[0] < store.index:
                return False
        return True

    def take_response(self, cycle, outputs):
        if not outputs.rsp_valid:
            return
        store = self.inflight.popleft()
        assert outputs.rsp_txid == store.txid, "response out of order"
        hold = bool(outputs.rsp_hold)
        store.responses.append((cycle, hold))
        if store.kind == RESERVED:
            assert hold, "reserved store accepted"
            store.state = "done"
            return
        if hold:
            if store.resend:
                self.requeue(store, cycle)
            else:
                store.state = "dropped"
                self.retire(store)
            return
        store.state = "accepted"
        image = self.line_bytes(store.addr)
        for i in range(64):
            if store.sent_be >> i & 1:
                image[i] = store.sent_seed
        self.retire(store)

    def requeue(self, store, cycle):
        store.state = "held"
        delay = self.retry_delay if store.retry_delay is None else store.retry_delay
        store.retry_at = cycle + delay
        insort(self.pending, store.index)
        insort(self.unsent_lines[store.addr], store.index)

    def retire(self, store):
        self.remaining -= 1
        for table in (self.unaccepted, self.unaccepted_logs):
            indices = table[store.txid]
            position = bisect_left(indices, store.index)
            if position < len(indices) and indices[position] == store.index:
                indices.pop(position)

    def pick(self, cycle):
        for position, index in enumerate(self.pending[:LOOKAHEAD]):
            store = self.program[index]
            if not self.eligible(store, cycle):
                continue
            self.pending.pop(position)
            self.unsent_lines[store.addr].pop(0)
            store.sent_seed, store.sent_be = self.shown(store)
            store.picked = cycle
            store.state = "presented"
            return store
        return None

    def line_bytes(self, addr):
        if addr not in self.accepted_bytes:
            self.accepted_bytes[addr] = [initial_seed(addr)] * 64
        return self.accepted_bytes[addr]

    def shown(self, store):
        # Bytes outside the enables are shown as the accepted stores left them, leaving out the
        # unanswered ones, which is the oldest value the port contract allows. A registered agent
        # also leaves out the store answered in the cycle of the offer. The port carries one seed a
        # line, so a store whose outside bytes come from two seeds sends every byte.
        if store.be == ALL_BYTES:
            return store.seed, ALL_BYTES
        image = self.line_bytes(store.addr)
        seeds = {image[i] for i in range(64) if not store.be >> i & 1}
        if len(seeds) > 1:
            return store.seed, ALL_BYTES
        return seeds.pop(), store.be

    def drive(self, cycle, outputs):
        # a registered agent forms its offer at the edge that begins the cycle, before the response
        if self.registered:
            if self.presenting is None:
                self.presenting = self.pick(cycle)
            self.take_response(cycle, outputs)
        else:
            self.take_response(cycle, outputs)
            if self.presenting is None:
                self.presenting = self.pick(cycle)

        store = self.presenting
        inputs = PortInputs(media_ready=int(self.media_ready(cycle)),
                            log_first=int(self.log_first(cycle)))
        if store is not None:
            inputs.valid = 1
            inputs.addr = store.addr
            inputs.seed = store.sent_seed
            inputs.be = store.sent_be
            inputs.txid = store.txid
            inputs.kind = store.kind
            if outputs.ready:
                store.handshakes.append(cycle)
                store.offers.append((store.picked, store.sent_seed, store.sent_be))
                store.seqs.append(self.handshake_count)
                self.handshake_count += 1
                store.state = "inflight"
                self.inflight.append(store)
                self.presenting = None
        return inputs


@dataclass
class RunResult:
    model: LoeModel
    agent: CacheAgent
    rows: list

    @property
    def events(self):
        return self.model.events

    def named(self, name):
        return [e for e in self.model.events if e["name"] == name]


def simulate(program, media_ready=None, retry_delay=4, max_cycles=20000, tail=4, trace=True,
             log_first=None, flush_delay=FLUSH_DELAY, stale_hold=True, registered=False,
             model_class=LoeModel):
    model = model_class(flush_delay=flush_delay, trace=trace, stale_hold=stale_hold)
    agent = CacheAgent(program, media_ready, retry_delay, log_first, registered)
    rows = []
    idle_cycles = 0
    while idle_cycles < tail:
        assert model.cycle < max_cycles, f"run did not finish in {max_cycles} cycles"
        outputs = model.outputs()
        inputs = agent.drive(model.cycle, outputs)
        model.step(inputs)
        rows.append((inputs, outputs))
        started = model.txns.init_done
        idle_cycles = idle_cycles + 1 if started and agent.done() and model.idle() else 0
    return RunResult(model, agent, rows)
