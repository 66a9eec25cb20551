#!/usr/bin/env python3
import copy
import sys

SLOT_NS = 64
BUCKETS = 16
SLOT_CAP = 32
BANK_ENTRIES = 4 * (256 - BUCKETS)
REPORT_PORT = 127
RECORD_PORT = 126
REFUSED_CODE = 31
COUNTERS = 17
SLOT_MASK = (1 << 26) - 1
GUARD_MAX = SLOT_NS * BUCKETS - 448     # keeps one slot of lateness tolerance
TIME_MASK = (1 << 32) - 1

OP_NOP = 0
OP_SET_GUARD = 1
OP_SET_ENABLE = 2
OP_SET_BASE = 3
OP_READ_COUNT = 4


def signed32(value):
    value &= TIME_MASK
    return value - (1 << 32) if value & (1 << 31) else value


def pack(ts, port, handle):
    return ((ts & TIME_MASK) << 24) | ((port & 0x7F) << 17) | (handle & 0x1FFFF)


def unpack(word):
    return (word >> 24) & TIME_MASK, (word >> 17) & 0x7F, word & 0x1FFFF


def key(word):
    ts, port, _ = unpack(word)
    return (ts & 63, port)


class Engine:
    def __init__(self):
        self.host = []
        self.closes = 0
        self.core_reset()

    # CORE RESET

    def core_reset(self):
        self.guard = 128
        self.enable = 1
        self.mask = 0xF
        self.base = None
        self.times = [None] * 4
        self.counters = [0] * COUNTERS
        self.stored = [dict() for _ in range(4)]
        self.pending = set()
        self.refused_base = 0
        self.payload_expected = False

    def enabled(self, group):
        return (self.mask >> group) & 1 == 1

    def occupancy(self, group):
        return sum(len(entries) for entries in self.stored[group].values())

    def calendar_empty(self):
        return all(self.occupancy(group) == 0 for group in range(4))

    # GROUP BUS

    def group_word(self, group, word):
        ts, port, _ = unpack(word)
        if not self.enabled(group):
            return None
        if port == REPORT_PORT:
            self.times[group] = ts
            self.load_base()
            self.run_sequencer()
            return None
        outcome = self.classify(group, word)
        self.counters[4 * group + outcome] += 1
        if outcome == 3:
            self.stored[group].setdefault(ts >> 6, []).append(word)
        return outcome

    def classify(self, group, word):
        ts = unpack(word)[0]
        if self.base is None:
            return 0
        rel = ((ts >> 6) - self.base) & SLOT_MASK
        if rel >= 1 << 25:
            return 0
        if rel >= BUCKETS:
            return 1
        if len(self.stored[group].get(ts >> 6, [])) >= SLOT_CAP:
            return 2
        if self.occupancy(group) >= BANK_ENTRIES:
            return 2
        return 3

    # SEQUENCER

    def reporting_groups(self):
        return [g for g in range(4) if self.enabled(g) and self.times[g] is not None]

    def load_base(self):
        if self.base is not None:
            return
        groups = [g for g in range(4) if self.enabled(g)]
        if not groups or any(self.times[g] is None for g in groups):
            return
        oldest = self.times[groups[0]]
        for g in groups[1:]:
            if signed32(self.times[g] - oldest) < 0:
                oldest = self.times[g]
        self.base = oldest >> 6

    def run_sequencer(self):
        while self.enable and self.base is not None:
            groups = self.reporting_groups()
            if not groups:
                return
            lead = min(signed32(self.times[g] - self.base * SLOT_NS) for g in groups)
            if lead < SLOT_NS + self.guard:
                return
            self.close()

    def close(self):
        slot = self.base
        words = []
        for group in range(4):
            words += self.stored[group].pop(slot, [])
        words.sort(key=lambda word: (key(word), word))
        for word in words:
            self.host.append(("D", word, (self.closes, key(word))))
        self.base = (self.base + 1) & SLOT_MASK
        self.closes += 1
        self.send_records()

    def send_records(self):
        for code in sorted(self.pending, key=lambda code: -1 if code == REFUSED_CODE else code):
            if code == REFUSED_CODE:
                value = self.refused_base
            else:
                value = self.counters[code]
            self.host.append(("R", pack(value, RECORD_PORT, code << 12), None))
        self.pending.clear()

    # COMMAND DECODER

    def command(self, word):
        if word >> 31:
            opcode = (word >> 27) & 0xF
            self.payload_expected = opcode == OP_SET_BASE
            if opcode == OP_SET_GUARD:
                self.guard = min(word & 0x3FF, GUARD_MAX)
            elif opcode == OP_SET_ENABLE:
                self.enable = (word >> 4) & 1
                self.mask = word & 0xF
                self.load_base()
            elif opcode == OP_READ_COUNT:
                if (word & 0x1F) < COUNTERS:
                    self.pending.add(word & 0x1F)
            self.run_sequencer()
            return
        if not self.payload_expected:
            self.counters[16] = (self.counters[16] + 1) & TIME_MASK
            return
        self.payload_expected = False
        if self.calendar_empty():
            self.base = word & SLOT_MASK
            self.run_sequencer()
        else:
            if REFUSED_CODE not in self.pending:
                self.refused_base = word & SLOT_MASK
            self.pending.add(REFUSED_CODE)


# STIMULUS FILES


def parse_number(text):
    return int(text, 0)


def read_stimulus(path):
    steps = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                steps.append([fields[0]] + [parse_number(field) for field in fields[1:]])
    return steps


def region(ts, base):
    rel = ((ts >> 6) - base) & SLOT_MASK
    if rel >= 1 << 25:
        return "late"
    return "early" if rel >= BUCKETS else "open"


def check_step(engine, items, base_before):
    # A descriptor that a close or base write of its own step can overtake
    # in the pipeline has no single outcome, so such a step is refused.
    if base_before == engine.base:
        return
    for _, word in items:
        ts = unpack(word)[0]
        if base_before is None or region(ts, base_before) != region(ts, engine.base):
            raise ValueError("descriptor %014x races a close or base write" % word)


def apply(engine, step):
    if step[0] == "send":
        engine.group_word(step[1], pack(step[2], step[3], step[4]))
    elif step[0] == "cmd":
        engine.command(step[1])


def snapshot(engine):
    host = engine.host
    engine.host = []
    copied = copy.deepcopy(engine)
    engine.host = host
    return copied


def outcome(engine, produced):
    return (engine.base, engine.closes, engine.counters, engine.guard, engine.enable,
            engine.mask, sorted(engine.pending), produced)


def check_interleaving(start, step_list, result):
    # Groups and the command stream reach the core in any interleaving, so
    # the step must end the same way with the groups taken in reverse order
    # and with the commands first or last.
    sources = {step[1] if step[0] == "send" else "cmd" for step in step_list}
    if len(sources) < 2:
        return
    for commands_first in (True, False):
        def rank(step):
            if step[0] == "send":
                return 3 - step[1]
            return -1 if commands_first else 4
        engine = snapshot(start)
        for step in sorted(step_list, key=rank):
            apply(engine, step)
        if outcome(engine, len(engine.host)) != result:
            raise ValueError("step ending with %s depends on the arrival order" % step_list[-1])


def run(steps):
    engine = Engine()
    checks = []
    items = []
    step_list = []
    start = snapshot(engine)
    step_host = 0
    base_before = engine.base
    for step in steps:
        name = step[0]
        if name in ("send", "cmd"):
            step_list.append(step)
            apply(engine, step)
            if name == "send" and step[3] != REPORT_PORT and engine.enabled(step[1]):
                items.append((step[1], pack(step[2], step[3], step[4])))
        elif name == "check":
            descriptors = sum(1 for entry in engine.host if entry[0] == "D")
            checks.append((descriptors, len(engine.host) - descriptors, list(engine.counters)))
        elif name in ("wait", "core_reset"):
            if name == "core_reset":
                engine.core_reset()
            else:
                check_step(engine, items, base_before)
                check_interleaving(start, step_list, outcome(engine, len(engine.host) - step_host))
            items = []
            step_list = []
            start = snapshot(engine)
            step_host = len(engine.host)
            base_before = engine.base
    return engine, checks


def main():
    engine, _ = run(read_stimulus(sys.argv[1]))
    for kind, word, order in engine.host:
        ts, port, handle = unpack(word)
        print(kind, "%08x %3d %05x" % (ts, port, handle), "" if order is None else order)
    for group in range(4):
        late, early, full, accepted = engine.counters[4 * group:4 * group + 4]
        print("group %d late %d early %d full %d accepted %d" % (group, late, early, full, accepted))
    print("command errors %d" % engine.counters[16])


if __name__ == "__main__":
    main()
