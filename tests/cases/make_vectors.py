#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
VECTORS = Path(__file__).resolve().parent / "vectors"
sys.path.insert(0, str(ROOT / "model"))

import srg_model

COUNTER_NAMES = [
    "REQUESTS", "ROUTES", "MINIMAL", "VALIANT", "PINNED", "ALIAS", "HINTS",
    "HINT_REFUSED", "HINT_DROPPED", "HINT_STALE", "STALE", "PARITY", "STALL", "MOVED",
]
DRAIN_CYCLES = 64
HEADER_WORDS = 24
MAGIC = 0x5352

# header events, one a word from word 5
EVENT_COMMIT = 1
EVENT_REFUSED = 2
EVENT_COUNTER = 3
EVENT_WINDOW = 4
EVENT_STILL = 5

# a commit issued at the start of a gap reaches the route domain a few
# fabric cycles later; the window covers that and the load
COMMIT_ARRIVAL = 12
COMMIT_WINDOW = 64


def package_valiant_count(package):
    text = package.read_text()
    return int(re.search(r"VALIANT_COUNT\s*=\s*(\d+)", text).group(1))


VALIANT_COUNT = package_valiant_count(ROOT / "rtl" / "srg_pkg.sv")


def make_settings(**changes):
    settings = dict(
        own_group=0, own_router=0, tick_cycles=0, drain_ticks=0,
        age_period=0, age_shift=0, alpha=2, stale_load=0x2000,
        margin=0x400, threshold=[0x100] * 16, plane_enable=0xF,
    )
    settings.update(changes)
    return settings


def counter_list(counters):
    if isinstance(counters, dict):
        values = []
        for number, name in enumerate(COUNTER_NAMES):
            for key in (name, name.lower(), number):
                if key in counters:
                    values.append(counters[key])
                    break
            else:
                raise KeyError(f"model has no counter {name}")
        return values
    return list(counters)


def hint_word(plane, group, load, seq):
    return (plane << 30) | (group << 21) | (load << 7) | seq


def dest_word(group, router, terminal):
    return (group << 10) | (router << 5) | terminal


def route_path(word):
    return (word & 3, (word >> 2) & 1, (word >> 48) & 0x1FF)


def route_pinned(word):
    return (word >> 62) & 1


def route_type(word):
    return (word >> 2) & 1


def route_intermediate(word):
    return (word >> 48) & 0x1FF


class Request:
    def __init__(self, dest, key, cls, ordered, label=None):
        self.dest = dest
        self.key = key
        self.cls = cls
        self.ordered = ordered
        self.label = label

    def flow(self):
        return (self.dest, self.key, self.cls)


class Scenario:
    def __init__(self, name, settings, seed):
        self.name = name
        self.settings = settings
        self.rng = random.Random(seed)
        model_settings = srg_model.Settings(**settings)
        self.domain = srg_model.RouteDomain(model_settings, valiant_count=VALIANT_COUNT)
        self.rows = []
        self.backlog = deque()
        self.offered = None
        self.in_flight = deque()
        self.routes = []
        self.window = (0, 0)
        self.idle_fields = (0, 0, 0, 0)
        self.garbage = False
        self.held = False
        self.events = []
        self.masked = False

    def offer(self, request):
        self.backlog.append(request)

    def busy(self):
        return self.offered is not None or bool(self.backlog) or bool(self.in_flight)

    def cycle(self, route_ready=1, hint=None):
        outputs = self.domain.outputs()
        req_ready = int(outputs["req_ready"])
        route_valid = int(outputs["route_valid"])
        route_data = int(outputs["route_data"])
        if self.offered is None and self.backlog and not self.held:
            self.offered = self.backlog.popleft()
        request = self.offered
        if request is not None:
            fields = (1, request.dest, request.key, request.cls, request.ordered)
            self.idle_fields = fields[1:]
        elif self.garbage:
            fields = (0, self.rng.getrandbits(19), self.rng.getrandbits(72),
                      self.rng.getrandbits(4), self.rng.getrandbits(1))
        else:
            fields = (0,) + tuple(self.idle_fields)
        hint_valid = int(hint is not None)
        if hint is not None:
            hint_data = hint
        elif self.garbage:
            hint_data = self.rng.getrandbits(32)
        else:
            hint_data = 0
        self.domain.step(*fields, route_ready, hint_valid, hint_data)
        cycle = len(self.rows)
        if request is not None and req_ready:
            self.in_flight.append((request, cycle))
            self.offered = None
        if route_valid and route_ready:
            taken, taken_cycle = self.in_flight.popleft()
            self.routes.append((taken, route_data, taken_cycle, cycle))
        assert not (self.masked and request is not None), "a request offered while req_ready is not compared"
        self.rows.append((fields, route_ready, hint_valid, hint_data, req_ready, route_valid, route_data,
                          int(self.masked)))
        return req_ready, route_valid, route_data

    def hold_source(self, hint=None):
        """stops taking requests from the backlog and runs until none is offered"""
        self.held = True
        while self.offered is not None:
            self.cycle(hint=hint() if hint else None)

    def drain_backlog(self, hint=None):
        while self.backlog or self.offered is not None:
            self.cycle(hint=hint() if hint else None)

    def release_source(self):
        self.held = False

    def current_settings(self):
        return dict(vars(self.domain.settings), threshold=list(self.domain.settings.threshold))

    def commit_window(self, plane_enable, kind, arrival=COMMIT_ARRIVAL, cycles=COMMIT_WINDOW, hint=None):
        """a commit in a gap without requests; req_ready is not compared in the
        gap, where the two clocks make the load cycle uncertain"""
        self.hold_source(hint)
        issue = len(self.rows)
        changed = srg_model.Settings(**dict(self.current_settings(), plane_enable=plane_enable))
        self.masked = True
        for number in range(cycles):
            if number == arrival:
                self.domain.commit(changed)
            self.cycle(hint=hint() if hint else None)
        self.masked = False
        assert self.domain.settings is changed, "the gap commit did not load in its window"
        self.events.append((kind, 0, plane_enable, issue, issue, issue + cycles))
        self.release_source()

    def gap_commit(self, plane_enable, hint=None):
        self.commit_window(plane_enable, EVENT_COMMIT, hint=hint)

    def refused_commit(self):
        self.events.append((EVENT_REFUSED, 0, 0, len(self.rows), len(self.rows), len(self.rows)))

    def counter_check(self, name, cycles=160, hint=None):
        """a counter read while the counter holds still, from 16 cycles before the
        read, which covers the stat pulses' registers"""
        number = COUNTER_NAMES.index(name)
        value = self.domain.counters[name]
        for _ in range(16):
            self.cycle(hint=hint() if hint else None)
        issue = len(self.rows)
        for _ in range(cycles):
            self.cycle(hint=hint() if hint else None)
            assert self.domain.counters[name] == value, f"counter {name} moved while it is read"
        self.events.append((EVENT_COUNTER, number, value, issue, issue, issue + cycles))
        return value

    def still_window(self, row, cycles):
        """tables that nothing reads or writes, with the parity flip in the middle"""
        domain = self.domain
        assert domain.settings.age_period == 0, "a still window needs AGE.PERIOD 0"
        self.hold_source()

        def still():
            return (all(stage is None for stage in domain.stages) and domain.east_hint is None
                    and all(hint is None for hint in domain.plane_hints)
                    and all(plane_slice.hint is None and all(entry.state == srg_model.FREE for entry in plane_slice.buffer)
                            for plane_slice in domain.slices))

        while not still():
            self.cycle()
        start = len(self.rows)
        for number in range(cycles):
            if number == cycles // 2 and row is not None:
                domain.flip_parity(row)
            self.cycle()
            assert still()
        self.events.append((EVENT_STILL, row or 0, 0, start, start, start + cycles))
        self.release_source()

    def run_until_idle(self, limit=400):
        for _ in range(limit):
            if not self.busy():
                break
            self.cycle()
        for _ in range(DRAIN_CYCLES):
            self.cycle()

    def routes_of(self, label):
        return [route for route in self.routes if route[0].label == label]

    def write(self):
        assert self.rows[0][0][0] == 1 and self.rows[0][4] == 1, "the first request must be taken in cycle 0"
        assert len(self.events) <= HEADER_WORDS - 5, "too many events for the header"
        settings = self.settings
        counters = counter_list(self.domain.counters)
        lines = [
            "// generated by tests/cases/make_vectors.py from the reference model; rerun it after a model change",
            f"// scenario {self.name}, VALIANT_COUNT {VALIANT_COUNT}, {len(self.rows)} cycles",
            f"// word 0 format, word 1 settings, word 2 thresholds, words 3 and 4 counters, events from word 5, "
            f"cycles from word {HEADER_WORDS}",
            "// event fields: kind, counter, value, end, start, issue cycle",
            "// cycle fields: expected flags, route_data, input flags, class, dest, flow key, hint_data",
        ]
        start, end = self.window
        lines.append(f"{end:08x}_{start:08x}_{len(self.rows):08x}_{VALIANT_COUNT:02x}_{MAGIC:04x}")
        lines.append(
            f"{settings['plane_enable']:01x}_"
            f"{settings['own_group']:03x}_{settings['own_router']:02x}_{settings['tick_cycles']:02x}_"
            f"{settings['drain_ticks']:03x}_{settings['age_period']:04x}_{settings['age_shift']:01x}_"
            f"{settings['alpha']:01x}_{settings['stale_load']:04x}_{settings['margin']:04x}"
        )
        lines.append("_".join(f"{value:04x}" for value in reversed(settings["threshold"])))
        lines.append("_".join(f"{value & 0xFFFFFFFF:08x}" for value in reversed(counters[:8])))
        lines.append("_".join(f"{value & 0xFFFFFFFF:08x}" for value in reversed(counters[8:])))
        for kind, number, value, issue, event_start, event_end in self.events:
            lines.append(f"{kind:01x}_{number:02x}_{value & 0xFFFFFFFF:08x}_{event_end:08x}_{event_start:08x}_{issue:08x}")
        for _ in range(HEADER_WORDS - 5 - len(self.events)):
            lines.append("0")
        for fields, route_ready, hint_valid, hint_data, req_ready, route_valid, route_data, masked in self.rows:
            req_valid, dest, key, cls, ordered = fields
            expected = req_ready | (route_valid << 1) | (masked << 2)
            flags = req_valid | (ordered << 1) | (hint_valid << 2) | (route_ready << 3)
            lines.append(
                f"{expected:x}_{route_data:016x}_{flags:x}_{cls:x}_{dest:06x}_{key:018x}_{hint_data:08x}"
            )
        VECTORS.mkdir(parents=True, exist_ok=True)
        (VECTORS / f"{self.name}.hex").write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {len(self.rows)} cycles, {len(self.routes)} routes, counters {counters}")


def flow_index(request):
    return srg_model.flow_hash(request.dest, request.key, request.cls) & 0x3FF


def flow_tag(request):
    return (srg_model.flow_hash(request.dest, request.key, request.cls) >> 10) & 0x3FF


# a flow key change that, with class bit 3 inverted, leaves hash bits [19:0] as they are, so that two
# flows of classes 8 apart share index and tag; the hash is linear in the message
def same_hash_key_change():
    def low(message):
        return (srg_model.crc32(message, 95) ^ srg_model.crc32(0, 95)) & 0xFFFFF
    rows = [(low(1 << (4 + bit)), 1 << bit) for bit in range(72)]
    target = low(1 << 3)
    pivots = {}
    for value, change in rows:
        for bit in sorted(pivots, reverse=True):
            if value >> bit & 1:
                value ^= pivots[bit][0]
                change ^= pivots[bit][1]
        if value:
            pivots[value.bit_length() - 1] = (value, change)
    change = 0
    for bit in sorted(pivots, reverse=True):
        if target >> bit & 1:
            target ^= pivots[bit][0]
            change ^= pivots[bit][1]
    assert target == 0
    return change


def covering_flows(make_flow):
    flows = []
    missing = {(shift, value) for shift in range(7) for value in range(16)}
    while missing:
        flow = make_flow(len(flows))
        index = flow_index(flow)
        covered = {(shift, (index >> shift) & 15) for shift in range(7)}
        if covered & missing:
            missing -= covered
            flows.append(flow)
    return flows


def random_dest(rng, own_group, near=0.25):
    if rng.random() < near:
        group = own_group
    else:
        group = rng.randrange(512)
    return dest_word(group, rng.randrange(32), rng.randrange(32))


class HintSource:
    def __init__(self, rng, stale_rate=0.05):
        self.rng = rng
        self.seq = {}
        self.load = {}
        self.stale_rate = stale_rate

    def hint(self, plane=None, group=None, load=None):
        rng = self.rng
        plane = rng.randrange(4) if plane is None else plane
        group = rng.randrange(512) if group is None else group
        key = (plane, group)
        seq = self.seq.get(key, rng.randrange(128))
        if rng.random() < self.stale_rate:
            sent = (seq - rng.randrange(1, 64)) & 0x7F
        else:
            seq = (seq + rng.randrange(1, 4)) & 0x7F
            sent = seq
        self.seq[key] = seq
        if load is None:
            level = self.load.get(key, rng.randrange(0x3000))
            level = max(0, min(0x3FFF, level + rng.randrange(-0x400, 0x401)))
            self.load[key] = level
            load = level
        return hint_word(plane, group, load, sent)


def check_one_path(scenario, label):
    routes = scenario.routes_of(label)
    paths = {route_path(word) for _, word, _, _ in routes}
    assert len(routes) >= 2, f"{scenario.name}: flow {label} has {len(routes)} routes"
    assert len(paths) == 1, f"{scenario.name}: flow {label} took {paths}"
    assert all(route_pinned(word) for _, word, _, _ in routes[1:]), f"{scenario.name}: flow {label} not pinned"


def workload():
    settings = make_settings(
        own_group=200, own_router=5, tick_cycles=31, drain_ticks=4,
        age_period=127, age_shift=2, alpha=2,
        threshold=[0x80 + 0x20 * c for c in range(16)],
    )
    scenario = Scenario("workload", settings, 1)
    rng = scenario.rng
    hints = HintSource(rng)
    flows = [Request(random_dest(rng, 200), rng.getrandbits(72), rng.randrange(16), rng.random() < 0.6, label=n)
             for n in range(96)]
    hot = sorted({flow.dest >> 10 for flow in flows})
    total = 3000
    for _ in range(total):
        flow = rng.choice(flows)
        scenario.offer(Request(flow.dest, flow.key, flow.cls, flow.ordered, flow.label))
    for number in range(total):
        hint = None
        if rng.random() < 0.7:
            if rng.random() < 0.6:
                hint = hints.hint(group=rng.choice(hot), load=rng.randrange(0x400, 0x3000))
            else:
                hint = hints.hint(load=rng.randrange(0, 0x800))
        scenario.cycle(hint=hint)
    scenario.window = (100, total)
    scenario.run_until_idle()
    assert all(route_cycle - taken_cycle == 12 for _, _, taken_cycle, route_cycle in scenario.routes)
    scenario.write()


def backpressure():
    settings = make_settings(
        own_group=77, own_router=31, tick_cycles=3, drain_ticks=8,
        age_period=31, age_shift=1, alpha=1, margin=0x300,
        threshold=[0x40 * (c + 1) for c in range(16)],
    )
    scenario = Scenario("backpressure", settings, 2)
    scenario.garbage = True
    rng = scenario.rng
    hints = HintSource(rng)
    drain_cycles = settings["drain_ticks"] * (settings["tick_cycles"] + 1)
    window_cycles = (min(settings["drain_ticks"] + 32, 511)) * (settings["tick_cycles"] + 1)
    ordered = Request(dest_word(400, 3, 9), rng.getrandbits(72), 5, 1, label="held")

    def other():
        return Request(random_dest(rng, 77), rng.getrandbits(72), rng.randrange(16), rng.random() < 0.3)

    for _ in range(40):
        scenario.offer(other())
    for _ in range(40):
        scenario.cycle(hint=hints.hint() if rng.random() < 0.5 else None)

    scenario.offer(ordered)
    for _ in range(4):
        scenario.offer(other())
    while scenario.backlog or scenario.offered:
        scenario.cycle(hint=hints.hint() if rng.random() < 0.5 else None)
    stall = 0
    while stall < drain_cycles + window_cycles + 100:
        if stall == 200:
            scenario.offer(Request(ordered.dest, ordered.key, ordered.cls, 1, label="held"))
        scenario.cycle(route_ready=0, hint=hints.hint() if rng.random() < 0.7 else None)
        stall += 1
    for _ in range(30):
        scenario.offer(other())
    for _ in range(60):
        scenario.cycle(hint=hints.hint(plane=ordered.dest >> 10 & 3) if rng.random() < 0.5 else None)

    for _ in range(300):
        scenario.offer(other())
    for number in range(900):
        if number % 97 == 0:
            scenario.offer(Request(ordered.dest, ordered.key, ordered.cls, 1, label="held"))
        ready = int(rng.random() < 0.55) if (number // 150) % 2 else int(number % 40 < 30)
        scenario.cycle(route_ready=ready, hint=hints.hint() if rng.random() < 0.5 else None)
    scenario.run_until_idle()
    held = scenario.routes_of("held")
    first, second = held[0], held[1]
    assert second[2] > first[2] and first[3] - first[2] > drain_cycles, "the held route did not wait in the queue"
    assert second[2] < first[3], "the second packet was not taken while the first waited"
    assert route_path(first[1]) == route_path(second[1])
    scenario.write()


def ordered_interleave():
    settings = make_settings(
        own_group=150, own_router=20, tick_cycles=0, drain_ticks=12,
        age_period=15, age_shift=3, alpha=0, margin=0x200,
        threshold=[0x10 * c for c in range(16)],
    )
    scenario = Scenario("ordered", settings, 3)
    scenario.garbage = True
    rng = scenario.rng
    hints = HintSource(rng, stale_rate=0.1)
    flow_a = Request(dest_word(151, 7, 2), rng.getrandbits(72), 3, 1, label="a")
    flow_b = Request(dest_word(480, 30, 31), rng.getrandbits(72), 12, 1, label="b")
    for _ in range(120):
        for flow in (flow_a, flow_b):
            for _ in range(rng.randrange(1, 9)):
                scenario.offer(Request(random_dest(rng, 150), rng.getrandbits(72), rng.randrange(16), rng.random() < 0.5))
            scenario.offer(Request(flow.dest, flow.key, flow.cls, 1, label=flow.label))
    while scenario.backlog or scenario.offered:
        group = rng.choice([151, 480, rng.randrange(512)])
        load = rng.choice([0, 0x3FFF, rng.randrange(0x4000)])
        scenario.cycle(route_ready=int(rng.random() < 0.9), hint=hints.hint(group=group, load=load) if rng.random() < 0.8 else None)
    scenario.run_until_idle()
    check_one_path(scenario, "a")
    check_one_path(scenario, "b")
    scenario.write()


def shared_index():
    settings = make_settings(
        own_group=10, own_router=31, tick_cycles=15, drain_ticks=20,
        age_period=0, age_shift=0, alpha=0, margin=0x400,
        threshold=[0x20] * 16,
    )
    scenario = Scenario("alias", settings, 4)
    rng = scenario.rng
    dest_a = dest_word(333, 4, 17)
    flow_a = Request(dest_a, rng.getrandbits(72), 6, 1, label="a")
    scenario.offer(Request(dest_word(5, 5, 5), rng.getrandbits(72), 0, 0))
    for plane in range(4):
        scenario.cycle(hint=hint_word(plane, 333, 0x3F00, 1))
    for _ in range(40):
        scenario.cycle()
    scenario.offer(flow_a)
    scenario.run_until_idle(limit=40)
    word = scenario.routes_of("a")[-1][1]
    assert route_type(word) == 1, "flow a did not take a Valiant path"
    intermediate = route_intermediate(word)
    index = flow_index(flow_a)
    dest_b = dest_word(intermediate, 9, 1)
    while True:
        flow_b = Request(dest_b, rng.getrandbits(72), 6, 1, label="b")
        if flow_index(flow_b) == index and flow_tag(flow_b) != flow_tag(flow_a):
            break
    # flow c's class differs from a's in bit 3, so that every bit of the class enters the index match
    flow_c = None
    while flow_c is None:
        candidate = Request(dest_word(rng.randrange(512), rng.randrange(32), 0), rng.getrandbits(72), 10, 1, label="c")
        if flow_index(candidate) == index and flow_tag(candidate) != flow_tag(flow_a):
            flow_c = candidate
    # flows x and y share index and tag with classes 8 apart, so y takes x's path with no alias
    flow_x = Request(random_dest(rng, 10), rng.getrandbits(72), 6, 1, label="x")
    flow_y = Request(flow_x.dest, flow_x.key ^ same_hash_key_change(), 14, 1, label="y")
    assert flow_index(flow_x) == flow_index(flow_y) and flow_tag(flow_x) == flow_tag(flow_y)
    for number in range(60):
        for flow in (flow_b, flow_a, flow_c, flow_b) + ((flow_x, flow_y) if number % 10 == 0 else ()):
            scenario.offer(Request(flow.dest, flow.key, flow.cls, 1, label=flow.label))
            for _ in range(rng.randrange(0, 4)):
                scenario.offer(Request(random_dest(rng, 10), rng.getrandbits(72), rng.randrange(16), 1))
        for _ in range(30):
            scenario.cycle(hint=hint_word(rng.randrange(4), rng.randrange(512), rng.randrange(0x4000), rng.randrange(128)))
    scenario.run_until_idle()
    routes_b = scenario.routes_of("b")
    assert routes_b and all(route_pinned(word) and route_type(word) == 0 for _, word, _, _ in routes_b)
    routes_y = scenario.routes_of("y")
    assert routes_y and all(route_pinned(word) for _, word, _, _ in routes_y)
    scenario.write()


def hint_storm():
    settings = make_settings(
        own_group=64, own_router=0, tick_cycles=9, drain_ticks=3,
        age_period=2, age_shift=5, alpha=3, stale_load=0x1800, margin=0x600,
        threshold=[0x100] * 16,
    )
    scenario = Scenario("single_dest", settings, 5)
    rng = scenario.rng
    seqs = {}
    dest = dest_word(99, 12, 7)

    def storm_hint(plane, group):
        key = (plane, group)
        step = rng.randrange(1, 3) if rng.random() < 0.9 else 64 + rng.randrange(60)
        seqs[key] = (seqs.get(key, rng.randrange(128)) + step) & 0x7F
        return hint_word(plane, group, rng.randrange(0x4000), seqs[key])

    def walker(plane):
        return getattr(scenario.domain.slices[plane], "walker_group", len(scenario.rows) // 3)

    # every bank at full rate
    for number in range(1400):
        scenario.offer(Request(dest, rng.getrandbits(72), rng.randrange(16), 0))
        plane = (number // 300) & 3 if number < 1200 else number & 3
        group = 99 if number % 5 == 0 else (rng.randrange(64) << 3) | (number & 7)
        scenario.cycle(hint=storm_hint(plane, group))

    # hints around the aging walker, half of them in the busy bank
    for number in range(1000):
        scenario.offer(Request(dest, rng.getrandbits(72), rng.randrange(16), 0))
        plane = number & 3
        group = (walker(plane) + rng.randrange(-2, 4)) % 512
        if rng.random() < 0.5:
            group = (group & ~7) | 3
        scenario.cycle(hint=storm_hint(plane, group))

    # a lone hint for a busy-bank group just ahead of the walker
    for number in range(1200):
        scenario.offer(Request(dest, rng.getrandbits(72), rng.randrange(16), 0))
        plane = number & 3
        position = walker(plane)
        target = position + 1 + (3 - position - 1) % 8
        hint = None
        if target - position <= 4:
            hint = storm_hint(plane, target % 512)
        elif rng.random() < 0.1:
            hint = storm_hint(plane, rng.randrange(512))
        scenario.cycle(hint=hint)

    # fill each buffer with hints for the busy bank, then read those groups
    filled = []
    for number in range(400):
        if number % 100 == 0:
            chosen = [(row << 3) | 3 for row in rng.sample(range(64), 12)]
            filled += chosen
        scenario.offer(Request(dest, rng.getrandbits(72), rng.randrange(16), 0))
        scenario.cycle(hint=storm_hint(number // 100, rng.choice(chosen)))
    for number in range(600):
        scenario.offer(Request(dest_word(rng.choice(filled), rng.randrange(32), rng.randrange(32)),
                               rng.getrandbits(72), rng.randrange(16), 0))
        hint = storm_hint(rng.randrange(4), rng.choice(filled)) if rng.random() < 0.5 else None
        scenario.cycle(hint=hint)
    scenario.run_until_idle()
    scenario.write()
    assert counter_list(scenario.domain.counters)[8] > 0, "no hint was dropped"
    return seqs


def hints_after_reset(seqs):
    settings = make_settings(
        own_group=64, own_router=0, tick_cycles=9, drain_ticks=3,
        age_period=2000, age_shift=2, alpha=0, stale_load=0x1800, margin=0x600,
        threshold=[0x100] * 16,
    )
    scenario = Scenario("hints_reset", settings, 6)
    rng = scenario.rng
    used = sorted(seqs)[:300]
    for _ in range(100):
        scenario.offer(Request(dest_word(rng.randrange(512), 1, 1), rng.getrandbits(72), rng.randrange(16), 0))
    for number, (plane, group) in enumerate(used):
        seq = (seqs[(plane, group)] + 64) & 0x7F
        scenario.cycle(hint=hint_word(plane, group, 0x3000 + number, seq) if number % 3 else None)
    stale = counter_list(scenario.domain.counters)[9]
    assert stale == 0, f"hints after a route reset were discarded ({stale})"
    scenario.run_until_idle()
    scenario.write()


def flowlet_ageing():
    settings = make_settings(
        own_group=500, own_router=17, tick_cycles=0, drain_ticks=500,
        age_period=50, age_shift=1, alpha=1, threshold=[0x40] * 16,
    )
    scenario = Scenario("flowlet", settings, 7)
    scenario.garbage = True
    rng = scenario.rng
    hints = HintSource(rng)
    flows = {name: Request(random_dest(rng, 500, near=0), rng.getrandbits(72), rng.randrange(16), 1, label=name)
             for name in "abcdef"}
    plan = {0: "a", 3: "b", 5: "a", 10: "c", 20: "d", 400: "c", 530: "d", 700: "b",
            1130: "e", 1135: "e", 1100: "a", 1105: "a", 1300: "c", 1560: "f", 1700: "f"}

    # flows across the wrap of the tick count, which shifts the use bits, on indices that cover every
    # four-bit field
    crossing = covering_flows(lambda number: Request(random_dest(rng, 500, near=0), rng.getrandbits(72),
                                                     rng.randrange(16), 1, label=f"x{number}"))
    assert len(crossing) <= 55
    for number, flow in enumerate(crossing):
        flows[flow.label] = flow
        for start in (445, 560, 960, 1040):
            plan[start + number] = flow.label

    # one flow of index low bits 13 reaching the entry stage in each cycle around the wrap, which falls
    # in row 1025
    sweep_rng = random.Random(13)
    sweep = []
    taken = {flow_index(flow) for flow in flows.values()}
    while len(sweep) < 24:
        flow = Request(random_dest(sweep_rng, 500, near=0), sweep_rng.getrandbits(72), sweep_rng.randrange(16), 1,
                       label=f"s{len(sweep)}")
        if flow_index(flow) & 15 == 13 and flow_index(flow) not in taken:
            taken.add(flow_index(flow))
            sweep.append(flow)
    for number, flow in enumerate(sweep):
        flows[flow.label] = flow
        plan[825 + number] = flow.label
        plan[1015 + number] = flow.label

    # indices never written, 489 among them, asked for after the time wraps, when a last-use time of 0 looks recent
    fresh = []
    while len(fresh) < 8:
        flow = Request(random_dest(sweep_rng, 500, near=0), sweep_rng.getrandbits(72), sweep_rng.randrange(16), 1,
                       label=f"n{len(fresh)}")
        index = flow_index(flow)
        if index not in taken and (fresh or index == 489):
            taken.add(index)
            fresh.append(flow)
    for number, flow in enumerate(fresh):
        flows[flow.label] = flow
        plan[1110 + number] = flow.label

    # one flow of every group of 16 indices, used at ticks 879 to 942 and asked for again after the
    # second wrap, near tick 2352, where the ten time bits alone read about 450 ticks
    stale = []
    groups = set()
    while len(stale) < 64:
        flow = Request(random_dest(sweep_rng, 500, near=0), sweep_rng.getrandbits(72), sweep_rng.randrange(16), 1,
                       label=f"w{len(stale)}")
        index = flow_index(flow)
        if index not in taken and index >> 4 not in groups:
            taken.add(index)
            groups.add(index >> 4)
            stale.append(flow)
    for number, flow in enumerate(stale):
        flows[flow.label] = flow
        plan[880 + number] = flow.label
        plan[2620 + number] = flow.label

    # one flow of every group on an index never written, asked for in the first 100 ticks, when a
    # last-use time of 0 lies within the limit
    early = []
    groups = set()
    while len(early) < 64:
        flow = Request(random_dest(sweep_rng, 500, near=0), sweep_rng.getrandbits(72), sweep_rng.randrange(16), 1,
                       label=f"v{len(early)}")
        index = flow_index(flow)
        if index not in taken and index >> 4 not in groups:
            taken.add(index)
            groups.add(index >> 4)
            early.append(flow)
    for number, flow in enumerate(early):
        flows[flow.label] = flow
        plan[30 + number] = flow.label

    for number in range(2700):
        if number in plan:
            flow = flows[plan[number]]
            scenario.offer(Request(flow.dest, flow.key, flow.cls, 1, label=flow.label))
        elif rng.random() < 0.2:
            scenario.offer(Request(random_dest(rng, 500), rng.getrandbits(72), rng.randrange(16), 0))
        ready = 0 if 1200 <= number < 1500 and number % 50 < 45 else 1
        scenario.cycle(route_ready=ready, hint=hints.hint() if rng.random() < 0.3 else None)
    scenario.run_until_idle()
    pinned = {name: [route_pinned(word) for _, word, _, _ in scenario.routes_of(name)] for name in flows}
    assert pinned["a"] == [0, 1, 0, 1], pinned
    assert pinned["e"] == [0, 1], pinned
    assert all(pinned[flow.label] == [0, 1, 1, 1] for flow in crossing), pinned
    assert all(pinned[flow.label] == [0, 1] for flow in sweep), pinned
    assert all(pinned[flow.label] == [0] for flow in fresh), pinned
    assert all(pinned[flow.label] == [0, 0] for flow in stale), pinned
    assert all(pinned[flow.label] == [0] for flow in early), pinned
    scenario.write()


# every index written in the window before the wrap of the tick count and asked for again after it,
# 512 ticks later, so that every group of use bits shifts with marks in it
def use_sweep():
    settings = make_settings(
        own_group=3, own_router=9, tick_cycles=1, drain_ticks=511,
        age_period=100, age_shift=2, alpha=2, threshold=[0x80] * 16,
    )
    scenario = Scenario("use_sweep", settings, 11)
    rng = scenario.rng
    by_index = {}
    while len(by_index) < 1024:
        flow = Request(random_dest(rng, 3), rng.getrandbits(72), rng.randrange(16), 1)
        by_index.setdefault(flow_index(flow), flow)
    flows = [by_index[index] for index in sorted(by_index)]

    # one index of every group asked for first, which after a route reset must find no use bit
    for group in range(64):
        probe = by_index[group * 16 + group % 16]
        scenario.offer(Request(probe.dest, probe.key, probe.cls, 1, label=f"p{group}"))
    while scenario.domain.tick < 512:
        if rng.random() < 0.2 or not scenario.rows:
            scenario.offer(Request(random_dest(rng, 3), rng.getrandbits(72), rng.randrange(16), 0))
        scenario.cycle(hint=hint_word(rng.randrange(4), rng.randrange(512), rng.randrange(0x4000), rng.randrange(128))
                       if rng.random() < 0.3 else None)
    for index, flow in enumerate(flows):
        flow.label = index
        scenario.offer(flow)
    for flow in flows:
        scenario.offer(Request(flow.dest, flow.key, flow.cls, 1, label=flow.label))
    scenario.run_until_idle(limit=2400)
    pinned = [route_pinned(scenario.routes_of(index)[1][1]) for index in range(1024)]
    assert all(pinned), "a flow lost its entry across the wrap"
    assert not any(route_pinned(scenario.routes_of(f"p{group}")[0][1]) for group in range(64))
    scenario.write()


# banks that the next request's candidates will read
def draw_banks(scenario, dest_group):
    domain = scenario.domain
    draw = domain.draw
    if domain.stages[0] is not None:
        draw = srg_model.xorshift64(draw)
    groups = srg_model.valiant_draw(draw, dest_group, scenario.settings["own_group"], VALIANT_COUNT)
    return {dest_group % 8} | {group % 8 for group in groups}


def bank_request(scenario, hit, avoid=None, row=40):
    for bank in range(8):
        group = row * 8 + bank
        banks = draw_banks(scenario, group)
        if hit in banks and avoid not in banks:
            break
    return Request(dest_word(group, 7, 1), scenario.rng.getrandbits(72), 0, 0)


def buffer_corners():
    settings = make_settings(
        own_group=5, own_router=3, tick_cycles=1, drain_ticks=2,
        age_period=999, age_shift=7, alpha=0, stale_load=0x2400,
        threshold=[0x100] * 14 + [0x44C, 0],
    )
    scenario = Scenario("buffer", settings, 12)
    seqs = {}

    def hint(plane, group, load=0x3FF0, step=1):
        seqs[plane, group] = (seqs.get((plane, group), 0) + step) & 0x7F
        return hint_word(plane, group, load, seqs[plane, group])

    def cycles(count, hints=(), request=None):
        hints = list(hints)
        for number in range(count):
            if request is not None:
                scenario.offer(request())
            scenario.cycle(hint=hints[number] if number < len(hints) else None)

    def forwarded(dest, number, minimal):
        cycles(4, [hint(plane, dest, load) for plane, load in enumerate(minimal)])
        cycles(20)
        draw = scenario.domain.draw
        for _ in range(3):
            draw = srg_model.xorshift64(draw)
        target = srg_model.valiant_draw(draw, dest, settings["own_group"], VALIANT_COUNT)[number - 1]

        # the second request reads the hinted group, so the fourth meets the entry in its merge cycle
        scenario.offer(Request(dest_word(1 + 8 * 62, 0, 0), scenario.rng.getrandbits(72), 0, 0))
        scenario.offer(Request(dest_word(target, 0, 0), scenario.rng.getrandbits(72), 0, 0))
        scenario.offer(Request(dest_word(1 + 8 * 62, 0, 0), scenario.rng.getrandbits(72), 0, 0))
        scenario.offer(Request(dest_word(dest, 6, 6), scenario.rng.getrandbits(72), 0, 0, label=f"forwarded {number}"))
        cycles(40, [hint(0, target, 100)])
        word = scenario.routes_of(f"forwarded {number}")[0][1]
        assert route_path(word) == (0, 1, target), f"Valiant candidate {number} was not taken from the buffer"

    # plane 3 buffer filled in bank 5, then merges into the entries waiting to write
    filled = [5 + 8 * row for row in range(1, 9)]
    fill_hints = [hint(3, group) for group in filled] + [hint(3, filled[6]) for _ in range(40)]
    cycles(2, request=lambda: bank_request(scenario, 5))
    cycles(60, fill_hints, request=lambda: bank_request(scenario, 5))
    cycles(40)
    for group in filled:
        scenario.offer(Request(dest_word(group, 1, 2), scenario.rng.getrandbits(72), 0, 0))
    cycles(40)

    # bank 0 held, then a bank 3 entry with no candidate in its bank: entry 5 of plane 3, entry 6 of plane 0
    for plane, held in ((3, 5), (0, 6)):
        lone = 3 + 8 * 10
        held_hints = [hint(plane, 8 * row) for row in range(1, held + 1)] + [hint(plane, lone) for _ in range(14)]
        cycles(2, request=lambda: bank_request(scenario, 0, avoid=3))
        cycles(40, held_hints, request=lambda: bank_request(scenario, 0, avoid=3))
        cycles(40)

    # plane 0 bank 4 held until its two entries turn urgent, each meeting a request in that bank;
    # the first request's minimal candidate is stale and competes at STALE.LOAD, the second shares the read
    urgent_groups = [4 + 8 * 20, 4 + 8 * 21]
    stale_dest = 4 + 8 * 22

    def blocker():
        return Request(dest_word(4 + 8 * 23, 0, 0), scenario.rng.getrandbits(72), 0, 0)

    cycles(3, [hint(plane, stale_dest, 0x3FFF) for plane in (1, 2, 3)])
    cycles(8)  # written back before bank 4 is held
    cycles(2, [hint(0, group) for group in urgent_groups], request=blocker)
    buffer = scenario.domain.slices[0].buffer
    for _ in range(20):
        if buffer[0].state == srg_model.WAIT_READ and buffer[0].wait == 5:
            break
        cycles(1, request=blocker)
    assert buffer[0].wait == 5, "the bank 4 entries were read before they turned urgent"
    scenario.offer(Request(dest_word(stale_dest, 4, 4), scenario.rng.getrandbits(72), 14, 0, label="stale"))
    scenario.offer(Request(dest_word(urgent_groups[1], 4, 4), scenario.rng.getrandbits(72), 0, 0))
    cycles(60)
    assert route_type(scenario.routes_of("stale")[0][1]) == 1, "the minimal candidate was not stale at STALE.LOAD"

    # Valiant draws among equal untouched scores, whose margin bounds cross 8192
    crowded = 6 + 8 * 50
    cycles(6, [hint(plane, crowded, 0x3FFF) for plane in range(4)])
    for _ in range(40):
        scenario.offer(Request(dest_word(crowded, 5, 5), scenario.rng.getrandbits(72), 0, 0))
    cycles(60)

    # Valiant candidates 2 and 3 of plane 0 read while their entries merge a hint, so their scores come
    # from the buffer; the second request's minimal score lies 2 above the forwarded one plus THRESHOLD
    forwarded(dest=7 + 8 * 52, number=2, minimal=(0x3FFF,) * 4)
    forwarded(dest=7 + 8 * 54, number=min(3, VALIANT_COUNT), minimal=(100 + 0x100 + 2,) + (0x3FFF,) * 3)

    # plane 0 bank 0 held; entry 1 waits to read until the first Valiant candidate of a request reads
    # its group, and then takes the next hints for it while it waits to write
    cycles(20)
    draw = scenario.domain.draw
    for _ in range(6):
        draw = srg_model.xorshift64(draw)
    dest = (-1 - (draw & 7) % 7) % 8 + 8 * 57
    shared = srg_model.valiant_draw(draw, dest, settings["own_group"], VALIANT_COUNT)[0]
    for number in range(21):
        group = dest if number == 6 else 8 * 61
        scenario.offer(Request(dest_word(group, 0, 0), scenario.rng.getrandbits(72), 0, 0))
    cycles(60, [hint(0, 8 * 59), hint(0, shared)] + [None] * 6 + [hint(0, shared) for _ in range(12)])

    # group 0 of plane 1 just below the untouched score 63 << 7, other planes far above
    walker = scenario.domain.slices[1]
    cycles(20, [hint(0, 0, 0x3FFF), hint(1, 0, 8000), hint(2, 0, 0x3FFF), hint(3, 0, 0x3FFF)])
    assert walker.walker_count < settings["age_period"] - 14, "the walker reached group 0 too early"
    while walker.walker_count != settings["age_period"] - 14:
        cycles(1)

    # bank 0 held; when the walker ages group 0, a stale hint for it waits for its read in plane 1,
    # and in plane 0 the step takes entry 5 and a stale hint joins it there
    aging_hints = [None] * 4 + [hint(1, 0, 0x1000, step=64)] + [hint(0, 8 * row) for row in range(1, 6)]
    aging_hints += [None] * 2 + [hint(0, 0, 0x1000, step=64)]
    cycles(34, aging_hints, request=lambda: bank_request(scenario, 0, row=30))
    cycles(30)
    scenario.offer(Request(dest_word(0, 2, 2), scenario.rng.getrandbits(72), 15, 0))
    scenario.run_until_idle()
    assert route_type(scenario.routes[-1][1]) == 1, "the aged entry did not lose to the Valiant candidates"

    # plane 2 bank 4 held; entries 0 to 5 are read first, so entry 6 turns urgent alone under a candidate read
    def holder():
        return Request(dest_word(4 + 8 * 40, 0, 0), scenario.rng.getrandbits(72), 0, 0)

    held_hints = [hint(2, 4 + 8 * row) for row in range(30, 37)]
    buffer = scenario.domain.slices[2].buffer
    alone = False
    cycles(2, request=holder)
    for step in range(30):
        cycles(1, held_hints[step:step + 1], request=holder)
        urgent = [number for number, entry in enumerate(buffer)
                  if entry.state in (srg_model.WAIT_READ, srg_model.WAIT_WRITE) and entry.wait >= srg_model.LONG_WAIT]
        alone = alone or urgent == [6]
    assert alone, "entry 6 never turned urgent alone in bank 4"
    scenario.run_until_idle()

    # class 7 threshold on plane 1 Valiant candidate 1
    # The minimal score lies 4 above that candidate's score plus THRESHOLD[7], so the path type follows
    # bit 3 of the threshold sum formed for that candidate alone.
    dest = 2 + 8 * 33
    threshold_class = 7
    valiant_score = 0x35
    minimal_score = valiant_score + settings["threshold"][threshold_class] + 4
    assert scenario.domain.stages[0] is None
    low = srg_model.valiant_draw(scenario.domain.draw, dest, settings["own_group"], VALIANT_COUNT)[0]
    cycles(6, [hint(1, low, valiant_score)] + [hint(plane, dest, minimal_score) for plane in range(4)])
    cycles(20)
    scenario.offer(Request(dest_word(dest, 9, 4), scenario.rng.getrandbits(72), threshold_class, 0, label="class 7"))
    scenario.run_until_idle()
    word = scenario.routes_of("class 7")[0][1]
    assert route_path(word) == (1, 1, low), "plane 1 Valiant candidate 1 did not win against the threshold"
    scenario.write()


def stream(name, settings, seed, total, ready_rate=1.0, commits=(), second_commit=False):
    scenario = Scenario(name, settings, seed)
    rng = scenario.rng
    hints = HintSource(rng)
    flows = [Request(random_dest(rng, settings["own_group"]), rng.getrandbits(72), rng.randrange(16), rng.random() < 0.5, label=n)
             for n in range(40)]
    early = covering_flows(lambda number: Request(random_dest(rng, settings["own_group"]), rng.getrandbits(72),
                                                  rng.randrange(16), 1, label=f"e{number}"))
    for flow in early:
        scenario.offer(flow)
    flows += early
    for _ in range(total - len(early)):
        flow = rng.choice(flows)
        scenario.offer(Request(flow.dest, flow.key, flow.cls, flow.ordered, flow.label))
    hot = sorted({flow.dest >> 10 for flow in flows})

    def stream_hint():
        if rng.random() < 0.5:
            if rng.random() < 0.6:
                return hints.hint(group=rng.choice(hot), load=rng.randrange(0x400, 0x3000))
            return hints.hint(load=rng.randrange(0, 0x800))
        return None

    for number in range(total):
        # the bench's second commit of the same set, just after the start of the run
        if number == 1 and second_commit:
            scenario.commit_window(settings["plane_enable"], EVENT_WINDOW, arrival=20, cycles=90, hint=stream_hint)
        # a commit of the same set in a gap, for a fabric reset that needs one
        if number in commits:
            scenario.gap_commit(settings["plane_enable"], hint=stream_hint)
        hint = stream_hint()
        scenario.cycle(route_ready=int(rng.random() < ready_rate), hint=hint)
    scenario.run_until_idle()
    scenario.write()


def route_plane(word):
    return word & 3


def taken_between(scenario, start, end):
    return [route for route in scenario.routes if start <= route[2] < end]


def planes_out_of_service():
    settings = make_settings(
        own_group=90, own_router=14, tick_cycles=3, drain_ticks=6,
        age_period=63, age_shift=2, alpha=1, margin=0x400,
        threshold=[0xC0 + 0x10 * c for c in range(16)], plane_enable=0b1011,
    )
    scenario = Scenario("planes", settings, 14)
    rng = scenario.rng
    hints = HintSource(rng)

    # group 333 is full on every plane until plane 2 hears of a low load while it is out
    back = 333
    back_seq = {}

    def back_hint(plane, load):
        back_seq[plane] = back_seq.get(plane, 0) + 1
        return hint_word(plane, back, load, back_seq[plane])

    flows = [Request(random_dest(rng, 90), rng.getrandbits(72), rng.randrange(16), rng.random() < 0.5, label=n)
             for n in range(80)]
    flows = [flow for flow in flows if flow.dest >> 10 != back]
    hot = sorted({flow.dest >> 10 for flow in flows})

    def traffic_hint():
        if rng.random() < 0.7:
            group = rng.choice(hot) if rng.random() < 0.6 else rng.randrange(512)
            if group != back:
                return hints.hint(group=group, load=rng.randrange(0x200, 0x3000))
        return None

    def to_back(ordered=0, label="back"):
        return Request(dest_word(back, rng.randrange(32), rng.randrange(32)), rng.getrandbits(72), rng.randrange(16),
                       ordered, label=label)

    moving = Request(dest_word(back, 9, 21), rng.getrandbits(72), 4, 1, label="moving")

    def again(flow):
        return Request(flow.dest, flow.key, flow.cls, flow.ordered, flow.label)

    def unordered():
        return Request(random_dest(rng, 90), rng.getrandbits(72), rng.randrange(16), 0)

    # one plane out under load
    start_a = len(scenario.rows)
    for number in range(1500):
        if number < 8:
            hint = back_hint(number % 4, 0x3000)
        elif 300 <= number < 330 and number % 3 == 0:
            hint = back_hint(2, 0x20)
        else:
            hint = traffic_hint()
        if number >= 400 and number % 50 == 0:
            scenario.offer(to_back())
        flow = rng.choice(flows)
        scenario.offer(again(flow))
        scenario.cycle(hint=hint)
    scenario.drain_backlog(traffic_hint)
    end_a = len(scenario.rows)

    # plane 2 back in service
    scenario.gap_commit(0xF, hint=traffic_hint)
    start_b = len(scenario.rows)
    for number in range(400):
        if number % 40 == 0:
            scenario.offer(again(moving))
        elif number % 25 == 0:
            scenario.offer(to_back())
        else:
            scenario.offer(unordered())
        scenario.cycle(hint=traffic_hint())
    scenario.offer(again(moving))
    scenario.drain_backlog(traffic_hint)
    end_b = len(scenario.rows)

    # the pinned flow's plane out, which is plane 2 unless the flow met a stale candidate first
    pinned_plane = route_plane(scenario.routes_of("moving")[0][1])
    scenario.gap_commit(0xF & ~(1 << pinned_plane), hint=traffic_hint)
    start_c = len(scenario.rows)
    scenario.offer(again(moving))
    scenario.offer(again(moving))
    for number in range(200):
        if number == 4 or number % 30 == 29:
            scenario.offer(again(moving))
        scenario.offer(unordered())
        scenario.cycle(hint=traffic_hint())
    scenario.drain_backlog(traffic_hint)
    end_c = len(scenario.rows)
    moved = scenario.counter_check("MOVED", hint=traffic_hint)

    # a refused commit in full traffic
    for number in range(400):
        if number == 200:
            scenario.refused_commit()
        scenario.offer(again(rng.choice(flows)))
        scenario.cycle(hint=traffic_hint())
    scenario.drain_backlog(traffic_hint)

    # three planes out
    scenario.gap_commit(0b1000, hint=traffic_hint)
    start_e = len(scenario.rows)
    for number in range(600):
        scenario.offer(again(rng.choice(flows)) if number % 7 else to_back(ordered=1, label=None))
        scenario.cycle(hint=traffic_hint())
    scenario.run_until_idle()

    # the rules that the replay shows
    routes_a = taken_between(scenario, start_a, end_a)
    shares = [sum(route_plane(route[1]) == plane for route in routes_a) / len(routes_a) for plane in range(4)]
    assert shares[2] == 0 and min(shares[0], shares[1], shares[3]) > 0.05, shares
    assert all(route_plane(word) != 2 for _, word, _, _ in scenario.routes_of("back") if start_a <= _ < end_a)
    back_b = [word for request, word, taken, _ in taken_between(scenario, start_b, end_b) if request.label == "back"]
    # with more candidates a bank conflict now and then leaves the minimal candidate stale
    assert sum(route_path(word) == (2, 0, 0) for word in back_b) >= 3, "plane 2 did not keep its table"
    back_a = [word for request, word, taken, _ in routes_a if request.label == "back"]
    assert back_a and all(route_plane(word) != 2 for word in back_a)
    pinned = scenario.routes_of("moving")
    before = [route for route in pinned if route[2] < start_c]
    after = [route for route in pinned if start_c <= route[2] < end_c]
    assert all(route_path(word) == route_path(before[0][1]) for _, word, _, _ in before) and len(before) >= 10
    assert route_pinned(after[0][1]) == 0 and route_plane(after[0][1]) != pinned_plane
    assert all(route_pinned(word) and route_path(word) == route_path(after[0][1]) for _, word, _, _ in after[1:])
    assert len(after) >= 6 and moved == 1, (len(after), moved)
    routes_e = taken_between(scenario, start_e, len(scenario.rows))
    assert all(route_plane(word) == 3 for _, word, _, _ in routes_e)
    assert {route_type(word) for _, word, _, _ in routes_e} == {0, 1}
    print(f"planes: shares with plane 2 out {' '.join(f'{share:.3f}' for share in shares)}")
    scenario.write()


PARITY_ROW = 21


def parity_turn(flip=True):
    settings = make_settings(
        own_group=260, own_router=2, tick_cycles=1, drain_ticks=3,
        age_period=0, age_shift=1, alpha=0, margin=0x300, threshold=[0x80] * 16,
    )
    scenario = Scenario("parity", settings, 15)
    rng = scenario.rng
    targets = [PARITY_ROW * 8 + bank for bank in range(8)]
    seqs = {}

    def target_hint(plane, group, load):
        seqs[plane, group] = seqs.get((plane, group), 0) + 1
        return hint_word(plane, group, load, seqs[plane, group])

    def other_hint():
        if rng.random() < 0.3:
            group = rng.randrange(512)
            if group not in targets:
                return hint_word(rng.randrange(4), group, rng.randrange(0x400, 0x3000), rng.randrange(128))
        return None

    def to_target(label):
        return Request(dest_word(rng.choice(targets), rng.randrange(32), rng.randrange(32)), rng.getrandbits(72),
                       rng.randrange(16), rng.random() < 0.3, label=label)

    def other():
        return Request(random_dest(rng, 260), rng.getrandbits(72), rng.randrange(16), rng.random() < 0.3)

    # the row's groups cheap on every plane
    low = [target_hint(plane, group, 0x10) for group in targets for plane in range(4)]
    for number in range(300):
        if number % 6 == 0:
            scenario.offer(to_target("before" if number > 100 else None))
        else:
            scenario.offer(other())
        hint = low[number // 2] if number % 2 == 0 and number // 2 < len(low) else other_hint()
        scenario.cycle(hint=hint)

    scenario.still_window(PARITY_ROW if flip else None, 300)
    start = len(scenario.rows)

    # every plane's minimal candidate of the row scores STALE.LOAD until a hint mends it on plane 1
    for number in range(500):
        if number % 5 == 0:
            scenario.offer(to_target("after" if number < 250 else "mended" if number > 300 else None))
        else:
            scenario.offer(other())
        if 250 <= number < 250 + 2 * len(targets) and number % 2 == 0:
            hint = target_hint(1, targets[(number - 250) // 2], 0x10)
        else:
            hint = other_hint()
        scenario.cycle(hint=hint)
    scenario.run_until_idle()
    if flip:
        assert all(route_type(word) == 1 for _, word, _, _ in scenario.routes_of("after"))
        assert all(route_path(word) == (1, 0, 0) for _, word, _, _ in scenario.routes_of("mended"))
    assert all(route_path(word)[1] == 0 for _, word, _, _ in scenario.routes_of("before"))
    return scenario, start


def parity_scenario():
    scenario, start = parity_turn(flip=True)
    unturned, _ = parity_turn(flip=False)
    differ = sum(word != other for (_, word, _, _), (_, other, _, _) in zip(scenario.routes, unturned.routes))
    parity = scenario.domain.counters["PARITY"]
    assert unturned.domain.counters["PARITY"] == 0 and parity > 0
    # a scorer that ignores parity routes as if the bit had not turned
    assert differ >= 20, differ
    print(f"parity: {differ} routes differ from the unturned tables, PARITY {parity}")
    scenario.write()


SETTINGS_A = make_settings(
    own_group=37, own_router=12, tick_cycles=7, drain_ticks=6,
    age_period=200, age_shift=1, alpha=2, stale_load=0x2000, margin=0x400,
    threshold=[0x100 + 0x20 * c for c in range(16)],
)
SETTINGS_B = make_settings(
    own_group=300, own_router=31, tick_cycles=3, drain_ticks=10,
    age_period=0, age_shift=3, alpha=1, stale_load=0x1000, margin=0x800,
    threshold=[0x40 * c for c in range(16)],
)


SCENARIOS = {
    "workload": workload,
    "backpressure": backpressure,
    "ordered": ordered_interleave,
    "alias": shared_index,
    "single_dest": hint_storm,
    "hints_reset": lambda: hints_after_reset(hint_storm()),
    "flowlet": flowlet_ageing,
    "use_sweep": use_sweep,
    "stream_a": lambda: stream("stream_a", SETTINGS_A, 8, 1600, ready_rate=0.95, commits=(560,)),
    "stream_b": lambda: stream("stream_b", SETTINGS_B, 9, 700, ready_rate=0.8),
    "defaults": lambda: stream("defaults", make_settings(), 10, 500, ready_rate=0.9, second_commit=True),
    "buffer": buffer_corners,
    "planes": planes_out_of_service,
    "parity": parity_scenario,
}


def main():
    global VALIANT_COUNT, VECTORS
    parser = argparse.ArgumentParser(description="vectors from the reference model")
    parser.add_argument("--package", type=Path, help="package whose VALIANT_COUNT applies (default rtl/srg_pkg.sv)")
    parser.add_argument("--out", type=Path, help=f"vector folder (default {VECTORS.relative_to(ROOT)})")
    parser.add_argument("--only", nargs="+", choices=sorted(SCENARIOS), help="vector files to write")
    args = parser.parse_args()
    if args.package:
        VALIANT_COUNT = package_valiant_count(args.package)
    if args.out:
        VECTORS = args.out

    # single_dest hands its sequence numbers to hints_reset, so the two run together
    if args.only:
        for name in args.only:
            if name != "single_dest" or "hints_reset" not in args.only:
                SCENARIOS[name]()
        return
    workload()
    backpressure()
    ordered_interleave()
    shared_index()
    seqs = hint_storm()
    hints_after_reset(seqs)
    flowlet_ageing()
    use_sweep()
    SCENARIOS["stream_a"]()
    SCENARIOS["stream_b"]()
    SCENARIOS["defaults"]()
    buffer_corners()
    planes_out_of_service()
    parity_scenario()


if __name__ == "__main__":
    main()
