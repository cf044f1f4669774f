import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
from cache_agent import CacheAgent, PlannedStore, simulate  # noqa: E402
from loe_model import COMMIT, DATA, LOG, LoeModel  # noqa: E402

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


@pytest.mark.parametrize("name", ["holds", "commits"])
def test_committed_vectors_match_model(name):
    result, _ = gen_vectors.SCENARIOS[name]()
    vectors, grants, _, _ = gen_vectors.format_case(result)
    assert (ROOT / "tests" / "cases" / f"{name}.vec").read_text() == vectors
    assert (ROOT / "tests" / "cases" / f"{name}.grants").read_text() == grants
