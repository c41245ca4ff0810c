"""Self-test of the reference model: collision scenarios and a random walk with resets."""

import random
import sys
import traceback

from .kelvin_model import (Config, Dram, Engine, ModelError, FULL_STRB, OP_MERGE, OP_READ,
                           OP_WRITE, SLICES, ZERO_BLOCK, entry_fields, header_slice_fields,
                           host_address, record_fields)

results = []


def scenario(function):
    results.append(function)
    return function


def started(**options):
    engine = Engine(**options)
    engine.start(0)
    engine.run()
    return engine


def write(engine, s, line, strb=FULL_STRB, tag=0):
    number = engine.host_request(host_address(s, line), True, tag, strb)
    assert number is not None, "write refused"
    engine.advance()
    return engine.media[s][-1]


def entry(engine, s, line):
    return entry_fields(engine._entry_view(s, line))


def commit(engine, drain=True):
    engine.request_commit()
    while engine.commit_task is not None:
        for s in range(SLICES):
            if engine.await_done[s]:
                engine.media_done(s, engine.await_done[s])
        engine.step(lambda tasks: engine.commit_task if engine.commit_task in tasks else tasks[0])
    if drain:
        engine.run()


def recover(engine):
    engine.core_reset()
    engine.start(1)
    engine.run()
    engine.check_recovered()


def drain_until(engine, s, marker):
    task = [t for t in engine.tasks if t.gi_frame and t.gi_code.co_name == "_drain"
            and t.gi_frame.f_locals.get("s") == s][0]
    while True:
        if next(task) == marker:
            return task


@scenario
def first_write_merges_from_zero_block():
    engine = started()
    command = write(engine, 1, 7, strb=0xFF)
    assert command.op == OP_MERGE and command.source == ZERO_BLOCK, command
    assert engine.logs[1][0] == [(7, None)]
    commit(engine)
    assert engine.freed == [], "a record without a block freed %r" % engine.freed
    e = entry(engine, 1, 7)
    assert e["live_valid"] and e["live"] == command.block and not e["shadow_valid"]

    # later partial write merges from the committed block
    again = write(engine, 1, 7, strb=0xF0)
    assert again.op == OP_MERGE and again.source == command.block, again
    fresh_line = write(engine, 1, 9)
    assert fresh_line.op == OP_WRITE
    engine.evict(1, 7)
    engine.evict(1, 9)
    recover(engine)
    assert all(block != 0 for _, block in engine.freed), engine.freed
    assert sorted(engine.freed) == sorted([(1, again.block), (1, fresh_line.block)]), engine.freed
    e = entry(engine, 1, 9)
    assert not e["valid"] and not e["live_valid"]


@scenario
def in_place_write_keeps_entry():
    engine = started()
    first = write(engine, 0, 3)
    before = engine._entry_view(0, 3)
    second = write(engine, 0, 3, strb=0x1)
    assert second.op == OP_WRITE and second.block == first.block and second.source == 0
    assert engine._entry_view(0, 3) == before
    assert engine.log_count(0) == 1
    read = engine.host_request(host_address(0, 3), False, 5)
    engine.advance()
    assert engine.media[0][-1].op == OP_READ and engine.media[0][-1].block == first.block
    engine.host_request(host_address(0, 4), False, 6)
    engine.advance()
    assert engine.media[0][-1].block == ZERO_BLOCK


@scenario
def miss_fetches_line_while_drain_rewrites_it():
    for serial in (True, False):
        engine = Engine(dram=Dram(posted=True), serial_walker=serial)
        engine.start(0)
        engine.run()
        engine.dram.respond()
        first = write(engine, 2, 40)
        commit(engine, drain=False)
        engine.dram.respond()
        engine.evict(2, 40)
        drain_until(engine, 2, "rewritten")
        task = engine.tasks[0]
        next(task)
        engine.evict(2, 40)
        try:
            again = write(engine, 2, 40, strb=0x3)
        except ModelError as error:
            assert not serial, error
            continue
        assert serial, "a walker that lets a fetch pass its write was not caught"
        assert again.op == OP_MERGE and again.source == first.block, again
        engine.dram.respond()
        engine.run()
        engine.dram.respond()
        engine.ownership()


@scenario
def drain_meets_rewrite_in_new_epoch():
    engine = started()
    base = write(engine, 3, 11)
    commit(engine)
    shadow1 = write(engine, 3, 11)
    assert engine.logs[3][1] == [(11, base.block)]
    commit(engine, drain=False)
    shadow2 = write(engine, 3, 11)
    assert shadow2.block not in (base.block, shadow1.block)
    assert engine.logs[3][0] == [(11, shadow1.block)]
    engine.run()
    assert engine.freed == [(3, base.block)], engine.freed
    e = entry(engine, 3, 11)
    assert e["live"] == shadow1.block and e["shadow"] == shadow2.block and e["shadow_valid"]
    engine.ownership()
    commit(engine)
    assert engine.freed == [(3, base.block), (3, shadow1.block)], engine.freed
    engine.ownership()


@scenario
def write_in_spine_during_commit_flush():
    engine = started()
    number = engine.host_request(host_address(0, 21), True, 9)
    assert number is not None
    task = engine.request_commit()
    assert engine.status() & 4
    next(task)
    assert engine.host_request(host_address(0, 22), True, 1) is None, "port open during commit"
    assert engine.media[0][-1].request == number
    commit(engine, drain=False)
    assert engine.counts[0][0] == 1, engine.counts
    words = [w for w in engine.dram.trace if w[0] == "W"]
    flush = [i for i, w in enumerate(words) if w[1] == "flush"]
    flip = [i for i, w in enumerate(words) if w[1] == "header" and w[2] == engine.config.header_address(0)]
    assert flush and flush[-1] < flip[-1], "flush after the epoch word"
    e = entry_fields(engine.dram.peek(engine.config.remap_address(0, 21)))
    assert e["shadow_valid"] and e["shadow_epoch"] == 0
    engine.run()
    assert engine.committed[(0, 21)] == engine.media[0][-1].block


@scenario
def reset_after_cache_only_drain_rewrite():
    engine = started()
    base = write(engine, 1, 5)
    commit(engine)
    shadow = write(engine, 1, 5)
    commit(engine, drain=False)
    drain_until(engine, 1, "rewritten")
    e = entry_fields(engine.dram.peek(engine.config.remap_address(1, 5)))
    assert e["shadow_valid"] and e["shadow"] == shadow.block
    recover(engine)
    assert engine.freed == [(1, base.block)], engine.freed
    e = entry(engine, 1, 5)
    assert e["live"] == shadow.block and not e["shadow_valid"]


@scenario
def reset_at_every_commit_and_drain_step():
    for cut in range(60):
        engine = started()
        lines = [(s, 100 + s) for s in range(SLICES)]
        for s, line in lines:
            write(engine, s, line)
        commit(engine)
        for s, line in lines:
            write(engine, s, line, strb=0xFF00)
            write(engine, s, line + 4)
        engine.request_commit()
        for _ in range(cut):
            for s in range(SLICES):
                engine.media_done(s, engine.await_done[s])
            if not engine.step():
                break
        recover(engine)
        for s, line in lines:
            write(engine, s, line)
        commit(engine)
        engine.ownership()


@scenario
def media_done_gates_commit():
    engine = started()
    write(engine, 0, 1)
    write(engine, 2, 1)
    task = engine.request_commit()
    for _ in range(20):
        assert next(task) == "wait_done"
    flip = engine.config.header_address(0)
    assert not any(w[2] == flip and w[3] == 1 for w in engine.dram.trace)
    engine.media_done(0)
    assert next(task) == "wait_done"
    engine.media_done(2)
    commit(engine)
    assert engine.epoch == 1


@scenario
def recovery_waits_for_start():
    engine = started()
    write(engine, 0, 8)
    commit(engine)
    write(engine, 0, 8)
    engine.core_reset()
    trace = len(engine.dram.trace)
    assert engine.host_request(host_address(0, 9), False, 0) is None
    assert not engine.step()
    assert len(engine.dram.trace) == trace, "DRAM traffic before START"
    assert engine.status() == 0
    engine.start(1)
    assert engine.status() & 2
    engine.run()
    engine.check_recovered()
    assert engine.status() & 1


@scenario
def reset_during_initialise():
    # a new device holds power-up contents, or zeros, outside the remap table
    for fill in ("random", "zero"):
        for cut in range(10):
            engine = Engine()
            if fill == "random":
                rng = random.Random(cut)
                for word in range(9):
                    engine.dram.words[engine.config.header_address(word)] = rng.getrandbits(64)
            engine.start(0)
            for _ in range(cut):
                engine.step()
            engine.core_reset()
            engine.start(1)
            engine.run()
            if cut < 9:
                assert engine.status() == 0x80, (fill, cut, engine.status())
                assert not engine.allocations
                assert not [t for t in engine.dram.trace if t[0] == "W" and t[1] != "header"]
            else:
                engine.check_recovered()
                assert engine.status() & 1
            engine.core_reset()
            assert engine.status() == 0


@scenario
def full_log_then_commit():
    engine = started()
    accepted = 0
    while engine.host_request(host_address(2, accepted), True, 0) is not None:
        engine.advance()
        engine.media_done(2)
        accepted += 1
    assert accepted == 255, accepted
    assert engine.status() & 0x10
    commit(engine)
    assert engine.host_request(host_address(2, 0), True, 0) is not None


@scenario
def empty_pool_then_commit():
    config = Config(block_start=[0x100, 0x2000, 0x4000, 0x6000],
                    block_end=[0x1000, 0x2028, 0x5000, 0x7000])
    engine = Engine(config=config)
    engine.start(0)
    engine.run()
    for line in range(16):
        write(engine, 1, line)
    commit(engine)
    line = 0
    while engine.host_request(host_address(1, line), True, 0) is not None:
        engine.advance()
        engine.media_done(1)
        line += 1
    assert len(engine.allocations) == 39, len(engine.allocations)
    assert engine.status() & 0x20
    commit(engine)
    assert len(engine.freed) == 16
    assert engine.host_request(host_address(1, line), True, 0) is not None
    engine.advance()
    engine.ownership()


@scenario
def random_walk_with_resets():
    epochs = resets = 0
    for seed in range(12):
        rng = random.Random(seed)
        engine = started()
        for _ in range(400):
            action = rng.random()
            if action < 0.6:
                s = rng.randrange(SLICES)
                line = rng.randrange(24)
                strb = FULL_STRB if rng.random() < 0.5 else rng.getrandbits(64)
                if engine.host_request(host_address(s, line), rng.random() < 0.7,
                                       rng.getrandbits(12), strb) is not None:
                    if rng.random() < 0.5:
                        engine.advance()
            elif action < 0.7:
                engine.evict(rng.randrange(SLICES), rng.randrange(24))
            elif action < 0.74 and engine.state == "running":
                engine.request_commit()
            elif action < 0.745:
                engine.core_reset()
                engine.start(1)
                engine.run()
                engine.check_recovered()
            else:
                for s in range(SLICES):
                    if engine.await_done[s] and rng.random() < 0.5:
                        engine.media_done(s)
                for _ in range(8):
                    engine.step(lambda tasks: rng.choice(tasks))
            engine.ownership()
        engine.run()
        engine.ownership()
        epochs += engine.epoch
        resets += engine.resets
    assert epochs > 50 and resets > 5, (epochs, resets)


@scenario
def checks_fail_on_a_bad_engine():
    from . import kelvin_model

    # logging the live block instead of the committed one frees a block twice
    original = kelvin_model.entry_committed
    kelvin_model.entry_committed = lambda e, parity: (
        entry_fields(e)["live"] if entry_fields(e)["live_valid"] else original(e, parity))
    try:
        drain_meets_rewrite_in_new_epoch()
    except (ModelError, AssertionError):
        pass
    else:
        raise AssertionError("double free not caught")
    finally:
        kelvin_model.entry_committed = original

    # a lost entry leaves its shadow block without an owner
    engine = started()
    write(engine, 0, 5)
    engine.cache[0].pop(5)
    try:
        engine.ownership()
    except ModelError:
        pass
    else:
        raise AssertionError("block without an owner not caught")

    # a recovery that skips the revert leaves an aborted write live
    engine = started()
    write(engine, 0, 2)
    engine.evict(0, 2)
    engine.core_reset()
    engine.start(1)
    engine.dram.words[engine.config.header_address(1)] = 0
    saved = dict(engine.dram.words)
    engine.run()
    engine.dram.words.update({a: v for a, v in saved.items() if a >> 32 == 0x10})
    try:
        engine.check_recovered()
    except ModelError:
        pass
    else:
        raise AssertionError("aborted write not caught")


@scenario
def case_files_are_current():
    import filecmp
    import os
    import tempfile
    from . import cases
    here = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for make in cases.CASES:
            case, lines = make()
            case.write_files(scratch, lines)
        for name in sorted(os.listdir(scratch)):
            assert filecmp.cmp(os.path.join(scratch, name), os.path.join(here, name), shallow=False), \
                "%s differs from the model, run %s" % (name, cases.COMMAND)


def main():
    passed = failed = 0
    for function in results:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
