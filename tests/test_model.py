import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
from cache_agent import CacheAgent, PlannedStore, simulate  # noqa: E402
from loe_model import ALL_BYTES, COMMIT, DATA, LOG, LoeModel, initial_seed  # noqa: E402

READY_CYCLE = 258


def store(kind, txid, block, line=0, **options):
    return PlannedStore(kind, txid, block << 2 | line, (block * 4 + line) * 0x01000193 & 0xFFFFFFFF,
                        **options)


def events(result, name, **match):
    return [e for e in result.named(name) if all(e[k] == v for k, v in match.items())]


def grant_cycle(result, planned):
    return gen_vectors.grant_of(result, planned)["cycle"]


def test_ready_after_initialization():
    result = simulate([store(DATA, 1, 0x100)])
    ready = [outputs.ready for _, outputs in result.rows]
    assert ready[:READY_CYCLE] == [0] * READY_CYCLE
    assert ready[READY_CYCLE] == 1


def test_response_three_cycles_after_handshake():
    first = store(DATA, 1, 0x100)
    second = store(DATA, 1, 0x101, not_before=READY_CYCLE + 10)
    result = simulate([first, second])

    # the first store misses the row cache and stalls two cycles in S1
    assert first.responses[0][0] == first.handshakes[0] + 5
    assert second.responses == [(second.handshakes[0] + 3, False)]
    rows = result.rows
    assert rows[second.handshakes[0] + 3][1].rsp_valid == 1
    assert rows[second.handshakes[0] + 2][1].rsp_valid == 0


def test_hold_on_drain_queue_hit():
    def program(probe_cycle):
        target = store(DATA, 2, 0x200, 0, not_before=READY_CYCLE)
        stores = [store(DATA, 3, 0x300, not_before=READY_CYCLE), target]
        if probe_cycle is not None:
            stores.append(store(DATA, 3, 0x200, 1, not_before=probe_cycle))
        return stores, target

    stores, target = program(None)
    grant = grant_cycle(simulate(stores), target)

    # probe in S1 one cycle after the grant, when the block sits in the drain queue
    stores, target = program(grant)
    result = simulate(stores)
    probe = stores[-1]
    assert gen_vectors.s1_cycle(result, probe.seqs[0]) == grant + 1
    assert gen_vectors.first_response(result, probe)["reason"] == "drain"
    assert probe.responses[0] == (probe.handshakes[0] + 3, True)
    assert probe.responses[-1][1] is False


def test_data_issues_cycle_after_log():
    log = store(LOG, 4, 0x400, not_before=READY_CYCLE)
    data = [store(DATA, 4, 0x500, line) for line in range(4)]
    result = simulate([store(DATA, 4, 0x401), log] + data)
    log_grant = gen_vectors.grant_of(result, log)
    data_grant = gen_vectors.grant_of(result, data[0])
    assert data_grant["cycle"] == log_grant["cycle"] + 1
    assert data_grant["cleared"] == (log_grant["cycle"], log_grant["entry"])
    assert data_grant["mask"] == 0xF


def test_stale_log_bit_is_masked():
    def program(probe_cycle):
        log = store(LOG, 5, 0x600, not_before=READY_CYCLE + 8)
        stores = [store(DATA, 5, 0x601), log]
        if probe_cycle is not None:
            stores.append(store(DATA, 5, 0x700, not_before=probe_cycle))
        return stores, log

    stores, log = program(None)
    grant = grant_cycle(simulate(stores), log)
    stores, log = program(grant - 1)
    result = simulate(stores)
    data = stores[-1]
    assert gen_vectors.s1_cycle(result, data.seqs[0]) == grant
    assert gen_vectors.s2_events(result)[data.accept_seq]["row"] == 0
    grant_cycle(result, data)


def test_commit_waits_for_coalesced_data_line():
    committer, other, owner, filler = 0x21, 0x22, 0x23, 0x24
    fillers = [store(DATA, filler, 0x1000 + k, not_before=READY_CYCLE) for k in range(22)]
    opening = store(DATA, owner, 0x800, 0, after=fillers[-1], after_delay=1)
    line = store(DATA, committer, 0x800, 1, after=opening, after_delay=1)
    commit = store(COMMIT, committer, 0x900)
    log = store(LOG, other, 0xA00, after=commit, after_delay=1)
    late = store(DATA, other, 0x800, 2)
    program = fillers + [opening, line, commit, log, late]
    result = simulate(program, media_ready=lambda cycle: int(cycle >= READY_CYCLE + 140))

    block_entry = gen_vectors.entry_of(result, opening)[0]
    assert gen_vectors.s2_events(result)[line.accept_seq]["outcome"] == "coalesce"
    assert gen_vectors.s2_events(result)[late.accept_seq]["outcome"] == "coalesce"
    commit_entry, _, commit_alloc = gen_vectors.entry_of(result, commit)
    finish = events(result, "finish", entry=commit_entry)
    assert finish[0]["row"] == 1 << block_entry
    assert commit_alloc < gen_vectors.entry_of(result, log)[2]
    assert grant_cycle(result, log) < grant_cycle(result, opening) < grant_cycle(result, commit)


def test_overflow_commit_depends_on_all_entries():
    heavy, other, third = 0x31, 0x32, 0x33
    program = []
    for k in range(2052 // 4):
        program += [store(DATA, heavy, 0x10000 + k, line) for line in range(4)]
    program.append(store(LOG, other, 0xB00))
    program += [store(DATA, third, 0xC00 + k) for k in range(3)]
    commit = store(COMMIT, heavy, 0xD00)
    program.append(commit)

    model = LoeModel(trace=True)
    agent = CacheAgent(program)
    expected = None
    while not (agent.done() and model.idle()):
        assert model.cycle < 4000
        outputs = model.outputs()
        inputs = agent.drive(model.cycle, outputs)
        s2 = model.s2
        if s2 is not None and s2.store.kind == COMMIT:
            expected = model.window.log_data_mask()
        model.step(inputs)
        if expected is not None and s2 is not None and s2.store.kind == COMMIT:
            granted = [e["entry"] for e in model.events
                       if e["name"] == "grant" and e["cycle"] == model.cycle - 1]
            for entry in granted:
                expected &= ~(1 << entry)
            break

    commit_event = [e for e in model.events if e["name"] == "commit"][-1]
    overflowed = [e["txid"] for e in model.events if e["name"] == "overflow"]
    assert overflowed[0] == heavy
    assert commit_event["commit_class"] == "overflowed"
    assert commit_event["row"] == expected
    assert bin(expected).count("1") >= 4


def test_stale_line_held_and_sent_again():
    plan, rounds, _, result = gen_vectors.stale_line_run()
    for name in rounds:
        second = plan.labels[f"{name}_s2"]
        assert gen_vectors.first_response(result, second)["reason"] == "stale"
        assert [hold for _, hold in second.responses] == [True, True, False]

        # the store right behind the whole-line store meets it in S2 and is not checked against it
        whole, behind = plan.labels[f"{name}_whole"], plan.labels[f"{name}_low"]
        assert behind.handshakes[0] == whole.handshakes[0] + 1
        assert behind.responses == [(behind.handshakes[0] + 3, False)]


def test_stale_line_lost_without_hold():
    with pytest.raises(AssertionError, match="differs from its accepted stores in bytes 0 to 31"):
        gen_vectors.stale_line_run(stale_hold=False)


class FifoAndS2Count(LoeModel):
    def unanswered(self):
        return len(self.fifo) + (self.s2 is not None)


@pytest.mark.parametrize("name", ["early", "early_same"])
def test_store_formed_at_the_answer_edge_held(name):
    plan, _, _, result = gen_vectors.stale_line_run([name])
    first, late = plan.labels[f"{name}_s1"], plan.labels[f"{name}_x"]
    assert late.offers[0][0] == first.responses[0][0] == late.handshakes[0]
    assert late.offers[0][1] != first.offers[0][1]
    assert gen_vectors.first_response(result, late)["reason"] == "stale"
    assert [hold for _, hold in late.responses] == [True, False]
    assert late.offers[1][1] == first.offers[0][1]


@pytest.mark.parametrize("name", ["early", "early_same"])
def test_store_formed_at_the_answer_edge_lost_without_s3_count(name):
    plan, _, _ = gen_vectors.stale_line_plan([name])
    first, late = plan.labels[f"{name}_s1"], plan.labels[f"{name}_x"]
    lost = f"media write of line {first.addr:#x} differs from its accepted stores in bytes 0 to 31"
    with pytest.raises(AssertionError, match=lost):
        simulate(plan.stores, flush_delay=0, registered=True, model_class=FifoAndS2Count)
    assert [hold for _, hold in late.responses] == [False]


def test_fifo_and_s2_count_holds_stores_sent_before_the_answer():
    plan, rounds, _, _ = gen_vectors.stale_line_run(["same", "other"], model_class=FifoAndS2Count)
    for name in rounds:
        second = plan.labels[f"{name}_s2"]
        assert [hold for _, hold in second.responses] == [True, False]


def test_unanswered_count_taken_after_the_previous_transfer():
    # the count goes with the store before, so a store sent long after it still counts the stores
    # that were in flight then, and is held when one of them was accepted to its line
    whole = store(DATA, 6, 0xE00, not_before=READY_CYCLE)
    low = store(DATA, 6, 0xE00, be=(1 << 32) - 1, after=whole, after_delay=1)
    late = store(DATA, 6, 0xE00, be=(1 << 32) - 1, not_before=READY_CYCLE + 60)
    result = simulate([whole, low, late], flush_delay=0)
    assert gen_vectors.first_response(result, late)["reason"] == "stale"
    assert late.responses[-1][1] is False

    # another store between them takes the count instead
    whole = store(DATA, 6, 0xE00, not_before=READY_CYCLE)
    low = store(DATA, 6, 0xE00, be=(1 << 32) - 1, after=whole, after_delay=1)
    spacer = store(DATA, 6, 0xF00, not_before=READY_CYCLE + 30)
    late = store(DATA, 6, 0xE00, be=(1 << 32) - 1, not_before=READY_CYCLE + 60)
    simulate([whole, low, spacer, late], flush_delay=0)
    assert late.responses == [(late.handshakes[0] + 3, False)]


@pytest.mark.parametrize("name", ["holds", "stale_line"])
def test_agent_shows_only_accepted_bytes(name):
    result, _ = gen_vectors.SCENARIOS[name]()
    answered = {}
    for planned in result.agent.program:
        for (cycle, hold) in planned.responses:
            if not hold:
                answered.setdefault(planned.addr, []).append((cycle, planned.offers[-1]))
    partial = 0
    for planned in result.agent.program:
        for picked, seed, be in planned.offers:
            if be == ALL_BYTES:
                continue
            partial += 1
            image = [initial_seed(planned.addr)] * 64
            for cycle, (_, accepted_seed, accepted_be) in sorted(answered.get(planned.addr, [])):
                if cycle < picked or cycle == picked and not result.agent.registered:
                    image = [accepted_seed if accepted_be >> i & 1 else image[i] for i in range(64)]
            assert all(image[i] == seed for i in range(64) if not be >> i & 1), \
                f"{planned.label or planned.index} shows bytes no accepted store left"
    assert partial > 0


def test_walk_retry_evaluates_unpaired_record_once():
    result, _ = gen_vectors.walk_retry()
    s = {store.label: store for store in result.agent.program if store.label}
    commit_entry, _, commit_alloc = gen_vectors.entry_of(result, s["commit"])
    start = commit_alloc + 1
    assert [e["cycle"] for e in result.named("walk_retry")] == [start]
    finish = events(result, "finish", entry=commit_entry)[0]
    assert finish["row"] == 0
    assert grant_cycle(result, s["commit"]) + 1 == grant_cycle(result, s["reuse"])


@pytest.mark.parametrize("name", ["holds", "commits", "stale_line", "walk_retry"])
def test_committed_vectors_match_model(name):
    result, _ = gen_vectors.SCENARIOS[name]()
    vectors, grants, _, _ = gen_vectors.format_case(result)
    assert (ROOT / "tests" / "cases" / f"{name}.vec").read_text() == vectors
    assert (ROOT / "tests" / "cases" / f"{name}.grants").read_text() == grants
