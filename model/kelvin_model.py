"""Transaction-level reference model of the Kelvin-SCE commit engine."""

from collections import deque

ZERO_BLOCK = 0xFFF_FFFF
SLICES = 4
LOG_DEPTH = 256
FIFO_DEPTH = 128
FIFO_LOW = 64
CHUNK = 16
MAX_AWAIT_DONE = 63

OP_READ = 0
OP_WRITE = 1
OP_MERGE = 2

MASK28 = (1 << 28) - 1
MASK27 = (1 << 27) - 1
FULL_STRB = (1 << 64) - 1


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# Entry and record formats

def entry_pack(live=0, shadow=0, shadow_valid=0, shadow_epoch=0, valid=0, live_valid=0):
    return ((live & MASK28)
            | (shadow & MASK28) << 28
            | (shadow_valid & 1) << 56
            | (shadow_epoch & 1) << 57
            | (valid & 1) << 58
            | (live_valid & 1) << 59)


def entry_fields(entry):
    return dict(live=entry & MASK28,
                shadow=(entry >> 28) & MASK28,
                shadow_valid=(entry >> 56) & 1,
                shadow_epoch=(entry >> 57) & 1,
                valid=(entry >> 58) & 1,
                live_valid=(entry >> 59) & 1)


def entry_newest(entry):
    f = entry_fields(entry)
    if f["shadow_valid"]:
        return f["shadow"]
    if f["live_valid"]:
        return f["live"]
    return None


def entry_committed(entry, epoch_parity):
    f = entry_fields(entry)
    if f["shadow_valid"] and f["shadow_epoch"] != epoch_parity:
        return f["shadow"]
    if f["live_valid"]:
        return f["live"]
    return None


def entry_open_shadow(entry, epoch_parity):
    f = entry_fields(entry)
    return bool(f["shadow_valid"]) and f["shadow_epoch"] == epoch_parity


def record_pack(line, block):
    if block is None:
        return (line & MASK27) | 1 << 55
    return (line & MASK27) | (block & MASK28) << 27


def record_fields(record):
    no_block = (record >> 55) & 1
    block = None if no_block else (record >> 27) & MASK28
    return record & MASK27, block


def header_slice_pack(count0, count1, progress, drain_log, top):
    return ((count0 & 0x1FF)
            | (count1 & 0x1FF) << 9
            | (progress & 0x1FF) << 18
            | (drain_log & 1) << 27
            | (top & MASK28) << 28)


def header_slice_fields(word):
    return dict(count=[word & 0x1FF, (word >> 9) & 0x1FF],
                progress=(word >> 18) & 0x1FF,
                drain_log=(word >> 27) & 1,
                top=(word >> 28) & MASK28)


def media_address(block):
    return (block & MASK28) << 6


def split_address(host_addr):
    return host_addr & 3, (host_addr >> 2) & MASK27


def host_address(slice_index, line):
    return (line & MASK27) << 2 | (slice_index & 3)


class Config:
    def __init__(self, remap_base=0x10, meta_base=0x20, stack_base=0x18,
                 block_start=None, block_end=None):
        self.remap_base = remap_base & 0xFF
        self.meta_base = meta_base & 0xFF
        self.stack_base = stack_base & 0x7F
        self.block_start = list(block_start or [0x100, 0x2000, 0x4000, 0x6000])
        self.block_end = list(block_end or [0x1000, 0x3000, 0x5000, 0x7000])

    def remap_address(self, slice_index, line):
        return self.remap_base << 32 | (slice_index & 3) << 30 | (line & MASK27) << 3

    def header_address(self, word):
        return (self.meta_base << 32) + 8 * word

    def log_address(self, slice_index, parity, index):
        return (self.meta_base << 32) + 0x1000 + slice_index * 0x1000 + parity * 0x800 + 8 * index

    def stack_address(self, channel, index):
        return self.stack_base << 33 | (channel & 3) << 31 | (index & MASK28) << 3


class MediaCommand:
    __slots__ = ("op", "block", "source", "tag", "strb", "data", "request")

    def __init__(self, op, block, source, tag, strb, data, request):
        self.op = op
        self.block = block
        self.source = source
        self.tag = tag
        self.strb = strb
        self.data = data
        self.request = request

    def key(self):
        return (self.op, self.block, self.source, self.tag)

    def __repr__(self):
        names = {0: "read", 1: "write", 2: "merge"}
        src = "" if self.op != OP_MERGE else " src=%07x" % self.source
        return "%s blk=%07x%s tag=%03x" % (names[self.op], self.block, src, self.tag)


class Dram:
    """DRAM copy with an ordered transaction trace."""

    def __init__(self, posted=False):
        self.words = {}
        self.trace = []
        self.posted = posted
        self.in_flight = []

    def read(self, address, kind):
        value = self.words.get(address, 0)
        self.trace.append(("R", kind, address, value))
        return value

    def write(self, address, value, kind):
        value &= (1 << 64) - 1
        self.trace.append(("W", kind, address, value))
        if self.posted:
            self.in_flight.append((address, value))
        else:
            self.words[address] = value

    def respond(self):
        for address, value in self.in_flight:
            self.words[address] = value
        self.in_flight = []

    def latest(self, address):
        for pending, value in reversed(self.in_flight):
            if pending == address:
                return value
        return self.words.get(address, 0)

    def peek(self, address):
        return self.words.get(address, 0)


class Engine:
    """The engine's state, cleared by a core reset, and the durable DRAM copy."""

    def __init__(self, config=None, dram=None, serial_walker=True):
        self.config = config or Config()
        self.dram = dram or Dram()
        self.serial_walker = serial_walker
        self.media = [[] for _ in range(SLICES)]
        self.leaked = set()
        self.committed = {}
        self.allocations = []
        self.freed = []
        self.request_count = 0
        self.resets = 0
        self._clear_core()

    # Core state

    def _clear_core(self):
        self.state = "stopped"
        self.header_error = False
        self.epoch = 0
        self.closed_for_commit = False
        self.cache = [dict() for _ in range(SLICES)]
        self.fifo = [deque() for _ in range(SLICES)]
        self.logs = [[[], []] for _ in range(SLICES)]
        self.counts = [[0, 0] for _ in range(SLICES)]
        self.progress = [0] * SLICES
        self.drain_log = [1] * SLICES
        self.top = [0] * SLICES
        self.bump = [0] * SLICES
        self.bump_durable = [0] * SLICES
        self.await_done = [0] * SLICES
        self.spine = deque()
        self.reserved = [[0, 0] for _ in range(SLICES)]
        self.tasks = []
        self.commit_pending = False
        self.hits = [0] * SLICES
        self.misses = [0] * SLICES
        self.pool_empty = [False] * SLICES
        self.draining = [False] * SLICES
        self.drain_pushed = [False] * SLICES
        self.commit_task = None
        self.last_drain_records = [[] for _ in range(SLICES)]

    @property
    def parity(self):
        return self.epoch & 1

    @property
    def port_open(self):
        return self.state == "running" and not self.closed_for_commit

    def core_reset(self):
        """rst_n: everything on chip is lost, the DRAM copy stays."""
        for s in range(SLICES):
            for block in self.fifo[s]:
                self.leaked.add((s, block))
        self._clear_core()
        self.resets += 1

    # Register view

    def status(self):
        log_full = any(LOG_DEPTH - len(self.logs[s][self.parity]) - self.reserved[s][0] < 32
                       for s in range(SLICES)) if self.state == "running" else False
        return ((self.state == "running")
                | (self.state == "starting") << 1
                | (self.commit_task is not None or self.commit_pending) << 2
                | any(self.draining) << 3
                | log_full << 4
                | any(self.pool_empty) << 5
                | self.header_error << 7)

    def log_count(self, s):
        return len(self.logs[s][self.parity])

    # DRAM helpers

    def _header_slice_write(self, s):
        word = header_slice_pack(self.counts[s][0], self.counts[s][1], self.progress[s],
                                 self.drain_log[s], self.top[s])
        self.dram.write(self.config.header_address(1 + s), word, "header")

    def _entry_view(self, s, line):
        cached = self.cache[s].get(line)
        if cached is not None:
            return cached[0]
        return self.dram.peek(self.config.remap_address(s, line))

    def _lookup(self, s, line, host):
        cached = self.cache[s].get(line)
        if cached is not None:
            if host:
                self.hits[s] += 1
            return cached
        if host:
            self.misses[s] += 1
        address = self.config.remap_address(s, line)
        if self.serial_walker:
            self.dram.respond()
        value = self.dram.read(address, "fetch")
        check(value == self.dram.latest(address),
              "fetch of %x passed a write to the same address" % address)
        cached = [value, False]
        self.cache[s][line] = cached
        return cached

    def evict(self, s, line):
        """Victim eviction: a dirty entry is written back first."""
        cached = self.cache[s].pop(line, None)
        if cached is not None and cached[1]:
            self.dram.write(self.config.remap_address(s, line), cached[0], "writeback")

    # Start

    def start(self, mode):
        check(self.state == "stopped", "START while the engine runs is ignored by the model caller")
        self.config_latched = Config(self.config.remap_base, self.config.meta_base,
                                     self.config.stack_base, self.config.block_start,
                                     self.config.block_end)
        self.state = "starting"
        self.header_error = False
        task = self._initialise() if mode == 0 else self._recover()
        self.tasks.append(task)
        return task

    def _initialise(self):
        cfg = self.config
        self.epoch = 0
        self.dram.write(cfg.header_address(0), 0, "header")
        yield
        for s in range(SLICES):
            self.counts[s] = [0, 0]
            self.progress[s] = 0
            self.drain_log[s] = 1
            self.top[s] = 0
            self._header_slice_write(s)
            yield
        for c in range(SLICES):
            self.bump[c] = cfg.block_start[c]
            self.bump_durable[c] = cfg.block_start[c]
            self.dram.write(cfg.header_address(5 + c), cfg.block_start[c], "header")
            yield
        self._finish_start()

    def header_valid(self, words):
        """A recover start takes the header only if no unused bit is set and
        every bump word lies in its channel's range. The bump words are written
        last by an initialise, so a header that it left half written fails."""
        cfg = self.config
        if words[0] >> 32:
            return False
        if any(word >> 56 for word in words[1:5]):
            return False
        return all(cfg.block_start[c] <= words[5 + c] <= cfg.block_end[c] for c in range(SLICES))

    def _recover(self):
        cfg = self.config
        words = []
        for word in range(9):
            words.append(self.dram.read(cfg.header_address(word), "header"))
            yield
        if not self.header_valid(words):
            self.state = "stopped"
            self.header_error = True
            return
        self.epoch = words[0]
        for s in range(SLICES):
            word = header_slice_fields(words[1 + s])
            self.counts[s] = word["count"]
            self.progress[s] = word["progress"]
            self.drain_log[s] = word["drain_log"]
            self.top[s] = word["top"]
        for c in range(SLICES):
            self.bump_durable[c] = words[5 + c]
            self.bump[c] = self.bump_durable[c]

        # finish the closed drain from the DRAM log
        closed = 1 - self.parity
        for s in range(SLICES):
            if self.drain_log[s] != closed or self.progress[s] >= self.counts[s][closed]:
                continue
            records = []
            for k in range(self.counts[s][closed]):
                records.append(record_fields(self.dram.peek(cfg.log_address(s, closed, k))))
            self.draining[s] = True
            self.logs[s][closed] = records
            yield from self._drain_records(s, records)
            self.draining[s] = False

        # revert the open epoch
        for s in range(SLICES):
            for k in range(LOG_DEPTH):
                line, _ = record_fields(self.dram.read(cfg.log_address(s, self.parity, k), "log"))
                yield
                address = cfg.remap_address(s, line)
                entry = self.dram.read(address, "fetch")
                if not entry_open_shadow(entry, self.parity):
                    continue
                f = entry_fields(entry)
                reverted = entry_pack(f["live"], f["shadow"], 0, f["shadow_epoch"],
                                      f["live_valid"], f["live_valid"])
                self.dram.write(address, reverted, "revert")
                yield
                self._push(s, f["shadow"])
                yield
                self._header_slice_write(s)
                yield
        self.cache = [dict() for _ in range(SLICES)]
        self._finish_start()

    def _finish_start(self):
        self.state = "running"
        for s in range(SLICES):
            self.logs[s] = [[], []]
            self._refill(s)

    # Free pool

    def _push(self, c, block):
        check(block != ZERO_BLOCK, "zero block pushed on channel %d" % c)
        check(block != 0 or self.config.block_start[c] == 0, "block 0 freed on channel %d" % c)
        self.dram.write(self.config.stack_address(c, self.top[c]), block, "push")
        self.top[c] += 1
        self.freed.append((c, block))
        self.pool_empty[c] = False

    def _refill(self, s):
        cfg = self.config
        while len(self.fifo[s]) < FIFO_DEPTH:
            if self.top[s] > 0:
                block = self.dram.read(cfg.stack_address(s, self.top[s] - 1), "pop") & MASK28
                self.top[s] -= 1
                self._header_slice_write(s)
            elif self.bump[s] < cfg.block_end[s]:
                if self.bump[s] >= self.bump_durable[s]:
                    self.bump_durable[s] = min(self.bump_durable[s] + CHUNK, cfg.block_end[s])
                    self.dram.write(cfg.header_address(5 + s), self.bump_durable[s], "header")
                block = self.bump[s]
                self.bump[s] += 1
            else:
                self.pool_empty[s] = True
                return
            check((s, block) not in self.leaked, "leaked block %07x handed out again" % block)
            self.fifo[s].append(block)

    # Host port

    def can_accept(self, write):
        if not self.port_open:
            return False
        for s in range(SLICES):
            records_free = LOG_DEPTH - len(self.logs[s][self.parity]) - self.reserved[s][0]
            blocks_free = len(self.fifo[s]) - self.reserved[s][1]
            if records_free < 2 or blocks_free < 2:
                return False
        return True

    def host_request(self, host_addr, write, tag, strb=FULL_STRB, data=0):
        """Offer one line; returns the request number or None when the port refuses it."""
        if not self.can_accept(write):
            return None
        s, line = split_address(host_addr)
        number = self.request_count
        self.request_count += 1
        if write:
            self.reserved[s][0] += 1
            self.reserved[s][1] += 1
        self.spine.append((s, line, write, tag, strb, data, number))
        return number

    def advance(self, count=None):
        """Move accepted lines from the spine through their slices."""
        while self.spine and (count is None or count > 0):
            self._slice_request(*self.spine.popleft())
            if count is not None:
                count -= 1

    def _slice_request(self, s, line, write, tag, strb, data, number):
        cached = self._lookup(s, line, True)
        entry = cached[0]
        if not write:
            block = entry_newest(entry)
            self.media[s].append(MediaCommand(OP_READ, ZERO_BLOCK if block is None else block,
                                              0, tag, 0, 0, number))
            return
        self.reserved[s][0] -= 1
        self.reserved[s][1] -= 1
        self.committed.setdefault((s, line), None)
        check(self.await_done[s] < MAX_AWAIT_DONE, "more than 63 writes await media_done")
        self.await_done[s] += 1
        if entry_open_shadow(entry, self.parity):
            shadow = entry_fields(entry)["shadow"]
            self.media[s].append(MediaCommand(OP_WRITE, shadow, 0, tag, strb, data, number))
            return

        # first write in the epoch
        committed = entry_committed(entry, self.parity)
        check(len(self.fifo[s]) > 0, "fresh block missing on slice %d" % s)
        fresh = self.fifo[s].popleft()
        self._check_free(s, fresh)
        self.allocations.append((s, fresh))
        new_entry = entry_pack(live=committed or 0, shadow=fresh, shadow_valid=1,
                               shadow_epoch=self.parity, valid=1,
                               live_valid=committed is not None)
        log = self.logs[s][self.parity]
        check(len(log) < LOG_DEPTH, "log overflow on slice %d" % s)
        record = record_pack(line, committed)
        self.dram.write(self.config.log_address(s, self.parity, len(log)), record, "log")
        log.append((line, committed))
        cached[0] = new_entry
        cached[1] = True
        if strb == FULL_STRB:
            command = MediaCommand(OP_WRITE, fresh, 0, tag, strb, data, number)
        else:
            source = ZERO_BLOCK if committed is None else committed
            command = MediaCommand(OP_MERGE, fresh, source, tag, strb, data, number)
        self.media[s].append(command)
        if len(self.fifo[s]) < FIFO_LOW:
            self._refill(s)

    def media_done(self, s, count=1):
        check(self.await_done[s] >= count, "media_done without a write on channel %d" % s)
        self.await_done[s] -= count

    # Commit and drain

    def request_commit(self):
        if self.commit_task is not None:
            return self.commit_task
        self.commit_task = self._commit()
        self.tasks.append(self.commit_task)
        return self.commit_task

    def _commit(self):
        while any(self.draining):
            yield "wait_drain"
        self.closed_for_commit = True
        self.advance()
        while any(self.await_done):
            yield "wait_done"

        # flush
        for s in range(SLICES):
            for line, cached in sorted(self.cache[s].items()):
                if cached[1]:
                    self.dram.write(self.config.remap_address(s, line), cached[0], "flush")
                    cached[1] = False
                    yield

        # header and flip
        for s in range(SLICES):
            self.counts[s][self.parity] = len(self.logs[s][self.parity])
            self.drain_log[s] = self.parity
            self.progress[s] = 0
            self._header_slice_write(s)
            yield
        self.dram.write(self.config.header_address(0), self.epoch + 1, "header")
        self._commit_point()
        yield
        self.epoch += 1
        self.closed_for_commit = False
        self.commit_task = None
        closed = 1 - self.parity
        for s in range(SLICES):
            self.last_drain_records[s] = list(self.logs[s][closed])
            self.logs[s][self.parity] = []
            self.draining[s] = self.counts[s][closed] > 0
            if self.draining[s]:
                self.tasks.append(self._drain(s))

    def _commit_point(self):
        """Truth of what is committed, taken when the epoch word is in DRAM."""
        for s in range(SLICES):
            lines = {line for line, _ in self.logs[s][self.parity]} | set(self.cache[s])
            for line in lines:
                self.committed[(s, line)] = entry_newest(self._entry_view(s, line))

    def _drain(self, s):
        closed = 1 - self.parity
        yield from self._drain_records(s, self.logs[s][closed])
        self.draining[s] = False

    def _drain_records(self, s, records):
        closed = 1 - self.parity
        while self.progress[s] < self.counts[s][closed]:
            line, block = records[self.progress[s]]
            cached = self._lookup(s, line, False)
            entry = cached[0]
            f = entry_fields(entry)
            changed = False
            if f["shadow_valid"] and f["shadow_epoch"] != self.parity:
                entry = entry_pack(f["shadow"], f["shadow"], 0, f["shadow_epoch"], 1, 1)
                cached[0] = entry
                changed = True
                yield "rewritten"
            if changed or cached[1]:
                self.dram.write(self.config.remap_address(s, line), cached[0], "through")
                cached[1] = False
                yield
            if block is not None:
                self._push(s, block)
                self.drain_pushed[s] = True
                yield
            self.drain_pushed[s] = False
            self.progress[s] += 1
            self._header_slice_write(s)
            yield
            if len(self.fifo[s]) < FIFO_LOW and self.state == "running":
                self._refill(s)

    # Scheduling

    def step(self, chooser=None):
        """Run one step of one background task; returns False when none is left."""
        live = [t for t in self.tasks]
        if not live:
            return False
        task = live[0] if chooser is None else chooser(live)
        try:
            next(task)
        except StopIteration:
            self.tasks.remove(task)
        return True

    def run(self, limit=1_000_000, deliver_done=True):
        for _ in range(limit):
            if deliver_done:
                for s in range(SLICES):
                    if self.await_done[s]:
                        self.media_done(s, self.await_done[s])
            if not self.step():
                return
        raise ModelError("tasks did not finish")

    # Invariants

    def ownership(self):
        """Every block that someone owns, once; raises on a block owned twice."""
        owners = {}

        def own(channel, block, who):
            key = (channel, block)
            check(block != ZERO_BLOCK, "zero block owned by %s" % (who,))
            check(key not in owners, "block %x of channel %d owned by %s and %s"
                  % (block, channel, owners.get(key), who))
            owners[key] = who

        lines = {}
        for address, value in self.dram.words.items():
            if address >> 32 == self.config.remap_base:
                s = (address >> 30) & 3
                lines[(s, (address >> 3) & MASK27)] = value
        for s in range(SLICES):
            for line, cached in self.cache[s].items():
                lines[(s, line)] = cached[0]
        for (s, line), entry in lines.items():
            f = entry_fields(entry)
            if f["live_valid"]:
                own(s, f["live"], ("live", s, line))
            if f["shadow_valid"]:
                own(s, f["shadow"], ("shadow", s, line))
        if self.state != "stopped":
            closed = 1 - self.parity
            for s in range(SLICES):
                if not self.draining[s]:
                    continue
                records = self.logs[s][closed]
                for k in range(self.progress[s], self.counts[s][closed]):
                    line, block = records[k]
                    if block is None or (k == self.progress[s] and self.drain_pushed[s]):
                        continue
                    f = entry_fields(lines.get((s, line), 0))
                    if f["live_valid"] and f["live"] == block:
                        continue
                    own(s, block, ("record", s, line))
        for c in range(SLICES):
            top = self.top[c] if self.state != "stopped" else header_slice_fields(
                self.dram.peek(self.config.header_address(1 + c)))["top"]
            for k in range(top):
                own(c, self.dram.peek(self.config.stack_address(c, k)) & MASK28, ("stack", c, k))
            for block in self.fifo[c]:
                own(c, block, ("fifo", c))
        for key in self.leaked:
            check(key not in owners, "leaked block %x of channel %d owned by %s"
                  % (key[1], key[0], owners.get(key)))

        # without a reset nothing leaks, so every block handed out has exactly one owner
        if self.resets == 0 and self.state == "running" and not self.dram.in_flight:
            for c in range(SLICES):
                for block in range(self.config.block_start[c], self.bump[c]):
                    check((c, block) in owners, "block %x of channel %d has no owner" % (block, c))
        return owners

    def _check_free(self, s, block):
        check(block != ZERO_BLOCK, "zero block allocated")
        check((s, block) not in self.leaked, "leaked block %x allocated" % block)
        self.fifo[s].appendleft(block)
        try:
            owners = self.ownership()
        finally:
            self.fifo[s].popleft()
        check(owners.get((s, block)) == ("fifo", s), "fresh block %x already owned" % block)

    def check_recovered(self):
        """After recovery: no open shadow, every line holds exactly its committed block."""
        check(self.state == "running", "engine not running after recovery")
        for (s, line), block in self.committed.items():
            entry = self.dram.peek(self.config.remap_address(s, line))
            f = entry_fields(entry)
            check(not f["shadow_valid"], "line %d/%x keeps a shadow after recovery" % (s, line))
            check(f["valid"] == f["live_valid"], "line %d/%x valid differs from live_valid" % (s, line))
            if block is None:
                check(not f["live_valid"], "aborted write of line %d/%x became live" % (s, line))
            else:
                check(f["live_valid"] and f["live"] == block,
                      "line %d/%x holds %x, committed %x" % (s, line, f["live"], block))
        self.ownership()
