from collections import deque
from dataclasses import dataclass, field

GROUPS = 512
PLANES = 4
BANKS = 8
ROWS = 64
BUFFER_ENTRIES = 8
LONG_WAIT = 8
CREDITS = 16
QUEUE_DEPTH = 16
FLOWLET_ENTRIES = 1024
BYPASS_DEPTH = 7
TIME_MASK = 0x3FF
AGE_MAX = 63

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
DRAW_SEED = 0x9E3779B97F4A7C15
SELECT_SEED = 0x2545F491
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

COUNTER_NAMES = (
    "REQUESTS", "ROUTES", "MINIMAL", "VALIANT", "PINNED", "ALIAS", "HINTS",
    "HINT_REFUSED", "HINT_DROPPED", "HINT_STALE", "STALE", "PARITY", "STALL", "MOVED",
)

IDLE_MAX = 15
IDLE_TO_LOAD = 11
PARITY_BIT = 1 << 27

FREE, WAIT_READ, READING, WAIT_WRITE = range(4)


@dataclass
class Settings:
    own_group: int = 0
    own_router: int = 0
    tick_cycles: int = 0
    drain_ticks: int = 0
    age_period: int = 0
    age_shift: int = 0
    alpha: int = 2
    stale_load: int = 0x2000
    margin: int = 0x0400
    threshold: list[int] = field(default_factory=lambda: [0x0100] * 16)
    plane_enable: int = 0xF

    def enabled(self, plane):
        return bool(self.plane_enable >> plane & 1)


def parity(value):
    return bin(value).count("1") & 1


# flow hash

def crc32(message, length):
    # remainder of init * x^length + message * x^32 over the generator, which
    # is what the bit-serial register with no reflection computes
    dividend = CRC_INIT << length ^ message << 32
    generator = 1 << 32 | CRC_POLY
    for bit in range(length + 31, 31, -1):
        if dividend >> bit & 1:
            dividend ^= generator << (bit - 32)
    return dividend


def flow_hash(dest, flow_key, cls):
    message = (dest & 0x7FFFF) << 76 | (flow_key & ((1 << 72) - 1)) << 4 | cls & 0xF
    return crc32(message, 95)


# random generators

def xorshift64(x):
    x ^= x << 13 & MASK64
    x ^= x >> 7
    x ^= x << 17 & MASK64
    return x


def xorshift32(y):
    y ^= y << 13 & MASK32
    y ^= y >> 17
    y ^= y << 5 & MASK32
    return y


def valiant_draw(x, dest_group, own_group, valiant_count):
    start = (x & 7) % 7
    groups = []
    for k in range(valiant_count):
        bank = (dest_group + 1 + (start + k) % 7) % BANKS
        row = x >> (3 + 6 * k) & 0x3F
        group = row * BANKS + bank
        if group == own_group:
            group ^= 8
        groups.append(group)
    return groups


# congestion entries

def make_entry(load, age, seq):
    value = load | age << 14 | seq << 20
    return value | parity(value) << 27


def entry_fields(entry):
    return entry & 0x3FFF, entry >> 14 & 0x3F, entry >> 20 & 0x7F


ENTRY_INIT = make_entry(0, AGE_MAX, 0)


def merge(entry, hint, age_step, alpha):
    """hint is (load, seq) or None; returns the new entry and whether the hint was accepted"""
    load, age, seq = entry_fields(entry)
    if age_step:
        age = min(age + 1, AGE_MAX)
    accepted = False
    if hint is not None:
        hint_load, hint_seq = hint
        if age == AGE_MAX or (hint_seq - seq) % 128 < 64:
            load += (hint_load - load) >> alpha
            seq = hint_seq
            age = 0
            accepted = True
    return make_entry(load, age, seq), accepted


# fabric

def local_port(router, target):
    return 32 + target if target < router else 32 + target - 1


def segment(source, target):
    link = (target - source - 1) % GROUPS
    back = (source - target - 1) % GROUPS
    return link // 16, 63 + link % 16, back // 16


def hop_list(own_group, own_router, dest_group, dest_router, dest_terminal, path_type, intermediate):
    if path_type:
        if intermediate in (own_group, dest_group):
            raise ValueError("a Valiant segment from a group to itself needs link 511")
        waypoints = [intermediate, dest_group]
    elif dest_group != own_group:
        waypoints = [dest_group]
    else:
        waypoints = []

    hops = []
    group = own_group
    router = own_router
    for target in waypoints:
        gateway, port, arrival = segment(group, target)
        if router != gateway:
            hops.append(local_port(router, gateway))
        hops.append(port)
        group = target
        router = arrival
    if router != dest_router:
        hops.append(local_port(router, dest_router))
    hops.append(dest_terminal)
    return hops


def route_word(plane, path_type, hops, intermediate, cls, ordered, pinned):
    word = plane | path_type << 2 | len(hops) << 3
    for slot, port in enumerate(hops):
        word |= port << (6 + 7 * slot)
    word |= intermediate << 48 | cls << 57 | ordered << 61 | pinned << 62
    return word | parity(word) << 63


# flowlet entries

def make_flowlet(tag, plane, path_type, intermediate, time):
    return tag | plane << 10 | path_type << 12 | intermediate << 13 | time << 22


def flowlet_fields(entry):
    return entry & 0x3FF, entry >> 10 & 3, entry >> 12 & 1, entry >> 13 & 0x1FF, entry >> 22 & 0x3FF


class BufferEntry:
    __slots__ = ("state", "group", "value", "hint", "aging", "wait", "phase", "read_value")

    def __init__(self):
        self.state = FREE
        self.group = 0
        self.value = 0
        self.hint = None
        self.aging = False
        self.wait = 0
        self.phase = 0
        self.read_value = 0


class Request:
    def __init__(self, dest, flow_key, cls, ordered):
        self.dest = dest
        self.flow_key = flow_key
        self.cls = cls
        self.ordered = ordered
        self.index = 0
        self.tag = 0
        self.groups = []
        self.scores = [None] * PLANES
        self.flowlet = 0
        self.bypassed = False
        self.best_minimal = None
        self.best_valiant = None
        self.selected = None
        self.decision = None
        self.route = 0


class Decision:
    __slots__ = ("index", "write", "entry", "path", "pinned", "alias", "moved")

    def __init__(self, index, write, entry, path, pinned, alias, moved=0):
        self.index = index
        self.write = write
        self.entry = entry
        self.path = path
        self.pinned = pinned
        self.alias = alias
        self.moved = moved


class PlaneSlice:
    def __init__(self, plane, settings, valiant_count, counters):
        self.plane = plane
        self.settings = settings
        self.valiant_count = valiant_count
        self.counters = counters
        self.banks = [[ENTRY_INIT] * ROWS for _ in range(BANKS)]
        self.read_data = [ENTRY_INIT] * BANKS
        self.buffer = [BufferEntry() for _ in range(BUFFER_ENTRIES)]
        self.hint = None
        self.age_period = 0
        self.walker_count = 0
        self.walker_group = 0

    def _free_entry(self):
        for entry in self.buffer:
            if entry.state == FREE:
                return entry
        return None

    def _handle_hint(self, owner, updates):
        group, load, seq = self.hint
        entry = owner.get(group)
        if entry is None:
            entry = self._free_entry()
            if entry is None:
                self.counters["HINT_DROPPED"] += 1
                return
            entry.state = WAIT_READ
            entry.group = group
            entry.hint = (load, seq)
            entry.aging = False
            entry.wait = 0
            owner[group] = entry
        elif entry.state == WAIT_WRITE:
            updates.setdefault(entry, [None, False])[0] = (load, seq)
        elif entry.state == WAIT_READ and entry.hint is None:
            entry.hint = (load, seq)
        else:
            self.counters["HINT_DROPPED"] += 1

    def _handle_aging(self, owner, updates):
        if self.age_period == 0:
            return
        if self.walker_count != self.age_period:
            self.walker_count += 1
            return

        # a step blocked by a read in progress or a full buffer is retried
        # with the walker count held
        group = self.walker_group
        entry = owner.get(group)
        if entry is None:
            entry = self._free_entry()
            if entry is None:
                return
            entry.state = WAIT_READ
            entry.group = group
            entry.hint = None
            entry.aging = True
            entry.wait = 0
            owner[group] = entry
        elif entry.state == WAIT_WRITE:
            updates.setdefault(entry, [None, False])[1] = True
        elif entry.state == WAIT_READ:
            entry.aging = True
        else:
            return
        self.walker_count = 0
        self.walker_group = (group + 1) % GROUPS

    def _merge(self, entry, value, hint, age_step):
        merged, accepted = merge(value, hint, age_step, self.settings.alpha)
        if hint is not None and not accepted:
            self.counters["HINT_STALE"] += 1
        return merged

    def step(self, groups, next_hint, next_age_period):
        """one edge; groups are the candidates in the boundary register, the
        result is their entries as they stand after this edge (None when stale)"""
        buffer = self.buffer
        before = [(entry.state, entry.wait) for entry in buffer]
        owner = {entry.group: entry for entry in buffer if entry.state != FREE}

        # hint, then aging step
        updates = {}
        if self.hint is not None:
            self._handle_hint(owner, updates)
        self._handle_aging(owner, updates)

        # merges into waiting writes and completed reads; a write in this
        # cycle still carries the value from before the merge
        written_value = {}
        for entry, (hint, age_step) in updates.items():
            written_value[id(entry)] = entry.value
            entry.value = self._merge(entry, entry.value, hint, age_step)
        # a read's data is registered at the edge after the read and merged
        # in the cycle after that
        for number, entry in enumerate(buffer):
            if before[number][0] != READING:
                continue
            if entry.phase == 0:
                entry.read_value = self.read_data[entry.group % BANKS]
                entry.phase = 1
                continue
            entry.value = self._merge(entry, entry.read_value, entry.hint, entry.aging)
            entry.state = WAIT_WRITE
            entry.hint = None
            entry.aging = False
            entry.wait = 0

        # bank arbitration
        candidate_bank = {}
        if groups is not None:
            for number, group in enumerate(groups):
                candidate_bank[group % BANKS] = group
        accesses = [None] * BANKS
        for bank in range(BANKS):
            waiting = [
                number for number, entry in enumerate(buffer)
                if before[number][0] in (WAIT_READ, WAIT_WRITE) and entry.group % BANKS == bank
            ]
            urgent = [number for number in waiting if before[number][1] >= LONG_WAIT]
            if urgent:
                accesses[bank] = urgent[0]
            elif bank in candidate_bank:
                accesses[bank] = "candidate"
            elif waiting:
                accesses[bank] = waiting[0]

        # bank accesses
        served = {}
        restarted = set()
        for bank, access in enumerate(accesses):
            if access is None:
                continue
            if access == "candidate":
                group = candidate_bank[bank]
                self.read_data[bank] = self.banks[bank][group // BANKS]
                for number, entry in enumerate(buffer):
                    if before[number][0] == WAIT_READ and entry.group == group:
                        entry.state = READING
                        entry.phase = 0
                        entry.wait = 0
                served[bank] = ("read", group, None)
                continue
            entry = buffer[access]
            row = entry.group // BANKS
            if before[access][0] == WAIT_WRITE:
                value = written_value.get(id(entry), entry.value)
                self.banks[bank][row] = value
                served[bank] = ("write", entry.group, value)
                if id(entry) in written_value:
                    restarted.add(access)
                else:
                    entry.state = FREE
                    entry.hint = None
                    entry.aging = False
            else:
                self.read_data[bank] = self.banks[bank][row]
                served[bank] = ("read", entry.group, None)
                entry.state = READING
                entry.phase = 0
                entry.wait = 0

        # wait counts of entries that stayed in their state
        for number, entry in enumerate(buffer):
            state, wait = before[number]
            if number in restarted:
                entry.wait = 0
            elif entry.state == state and state in (WAIT_READ, WAIT_WRITE):
                entry.wait = min(wait + 1, LONG_WAIT)

        # candidate entries after the read edge
        results = None
        if groups is not None:
            waiting_write = {entry.group: entry.value for entry in buffer if entry.state == WAIT_WRITE}
            results = []
            for group in groups:
                kind, served_group, written = served[group % BANKS]
                if served_group != group:
                    results.append(None)
                elif group in waiting_write:
                    results.append(waiting_write[group])
                elif kind == "write":
                    results.append(written)
                else:
                    results.append(self.read_data[group % BANKS])

        self.hint = next_hint
        self.age_period = next_age_period
        return results

    def scores(self, entries, groups):
        settings = self.settings
        candidates = []
        for entry, group in zip(entries, groups):
            if entry is None:
                candidates.append((settings.stale_load, group, 1, 0))
            elif parity(entry):
                candidates.append((settings.stale_load, group, 0, 1))
            else:
                load, age, _ = entry_fields(entry)
                candidates.append((load + (age << settings.age_shift), group, 0, 0))
        return candidates


class RouteDomain:
    def __init__(self, settings: Settings, valiant_count: int = 3):
        if not 2 <= valiant_count <= 5:
            raise ValueError("VALIANT_COUNT must be 2 to 5")
        if settings.plane_enable & 0xF == 0:
            raise ValueError("a set with PLANES.ENABLE zero is never committed")
        self.settings = settings
        self.valiant_count = valiant_count
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.cycle = 0

        # top
        self.req_ready = 1
        self.credits = CREDITS
        self.draw = DRAW_SEED
        self.stages = [None] * 11
        self.east_hint = None
        self.plane_hints = [None] * PLANES
        self.port = None
        self.port_data = 0
        self.queue = deque()
        self.hold = 1
        self.transfer = None
        self.idle = IDLE_MAX

        # slices
        self.slices = [PlaneSlice(plane, settings, valiant_count, self.counters) for plane in range(PLANES)]

        # path unit
        self.route_hold = 1
        self.select = SELECT_SEED
        self.prescaler = 0
        self.tick = 0
        self.flowlet = [0] * FLOWLET_ENTRIES
        # wraps of the tick count between each entry's last use and now (0 or 1), None when unmarked
        self.use_window = [None] * FLOWLET_ENTRIES
        self.decisions = deque([None] * BYPASS_DEPTH, maxlen=BYPASS_DEPTH)

    def outputs(self) -> dict:
        return {
            "req_ready": self.req_ready,
            "route_valid": int(self.port is not None),
            "route_data": self.port_data,
        }

    def in_flight(self):
        return CREDITS - self.credits

    def commit(self, settings: Settings):
        """a transfer reaches the route domain in the current cycle; it loads at the
        first edge with the idle count at 11 or more"""
        if settings.plane_enable & 0xF == 0:
            raise ValueError("a commit with PLANES.ENABLE zero is refused in the fabric domain")
        self.transfer = settings

    def waiting(self):
        return self.transfer is not None

    def flip_parity(self, row):
        """inverts the parity bit of one row in every bank of every slice, between two edges"""
        for plane_slice in self.slices:
            for bank in plane_slice.banks:
                bank[row] ^= PARITY_BIT

    def _load(self, settings):
        self.settings = settings
        for plane_slice in self.slices:
            plane_slice.settings = settings

    # path unit stages

    def _best(self, request):
        minimal = None
        valiant = None
        for plane in range(PLANES):
            if not self.settings.enabled(plane):
                continue
            for number, candidate in enumerate(request.scores[plane]):
                key = (candidate[0], plane, number)
                if number == 0:
                    if minimal is None or key < minimal:
                        minimal = key
                elif valiant is None or key < valiant:
                    valiant = key
        request.best_minimal = minimal
        request.best_valiant = valiant

    def _select(self, request):
        settings = self.settings
        minimal_score, minimal_plane, _ = request.best_minimal
        best_score = request.best_valiant[0]
        random = self.select & 0xFFFF
        self.select = xorshift32(self.select)
        if minimal_score <= best_score + settings.threshold[request.cls]:
            request.selected = (minimal_plane, 0, 0)
            return

        margin = settings.margin
        weights = []
        for plane in range(PLANES):
            for candidate in request.scores[plane][1:]:
                diff = candidate[0] - best_score
                if not settings.enabled(plane) or diff > margin:
                    weight = 0
                else:
                    weight = 1 + (diff <= margin // 2) + (diff <= margin // 4) + (diff <= margin // 8)
                weights.append((weight, plane, candidate[1]))
        total = sum(weight for weight, _, _ in weights)
        draw_bits = (4 * PLANES * self.valiant_count).bit_length() - 1
        if 4 * PLANES * self.valiant_count > 1 << draw_bits:
            draw_bits += 1
        threshold = random & ((1 << draw_bits) - 1)
        running = 0
        for weight, plane, group in weights:
            running += weight
            if running > threshold:
                request.selected = (plane, 1, group)
                return
        _, best_plane, best_number = request.best_valiant
        request.selected = (best_plane, 1, request.scores[best_plane][best_number][1])

    def _flowlet_bypass(self, request):
        for decision in list(self.decisions)[:BYPASS_DEPTH]:
            if decision is not None and decision.write and decision.index == request.index:
                request.flowlet = decision.entry
                request.bypassed = True
                return

    def _decide(self, request):
        settings = self.settings
        entry = request.flowlet
        bypassed = request.bypassed
        previous = self.decisions[0]
        if previous is not None and previous.write and previous.index == request.index:
            entry = previous.entry
            bypassed = True
        window = self.use_window[request.index]
        used = bypassed or window is not None
        now = self.tick
        tag, plane, path_type, intermediate, last_use = flowlet_fields(entry)
        if bypassed:
            age = (now - last_use) & TIME_MASK
        elif used:
            age = window * 1024 + now - last_use
        live = used and age <= settings.drain_ticks + 32

        # an entry from a decision in flight was taken under this set, so its
        # plane counts as enabled without a check
        enabled = bypassed or settings.enabled(plane)

        if request.ordered and live and enabled:
            path = (plane, path_type, intermediate)
            written = make_flowlet(tag, plane, path_type, intermediate, now)
            return Decision(request.index, True, written, path, 1, int(tag != request.tag))
        if request.ordered:
            selected_plane, selected_type, selected_group = request.selected
            written = make_flowlet(request.tag, selected_plane, selected_type, selected_group, now)
            return Decision(request.index, True, written, request.selected, 0, 0, int(live))
        return Decision(request.index, False, 0, request.selected, 0, 0)

    def _build_route(self, request):
        settings = self.settings
        decision = request.decision
        plane, path_type, intermediate = decision.path
        dest_group = request.dest >> 10 & 0x1FF
        dest_router = request.dest >> 5 & 0x1F
        dest_terminal = request.dest & 0x1F

        # a pinned Valiant path can name the destination or own group when two
        # ordered flows share an index, so it is sent minimal on its plane
        if path_type and intermediate in (settings.own_group, dest_group):
            path_type = 0
            intermediate = 0
        hops = hop_list(settings.own_group, settings.own_router, dest_group, dest_router, dest_terminal,
                        path_type, intermediate)
        request.route = route_word(plane, path_type, hops, intermediate, request.cls, request.ordered,
                                   decision.pinned)

        counters = self.counters
        counters["VALIANT" if path_type else "MINIMAL"] += 1
        counters["PINNED"] += decision.pinned
        counters["ALIAS"] += decision.alias
        counters["MOVED"] += decision.moved

    def step(self, req_valid, req_dest, req_flow_key, req_class, req_ordered, route_ready, hint_valid,
             hint_data) -> None:
        settings = self.settings
        counters = self.counters
        stages = self.stages
        accepted = bool(req_valid) and bool(self.req_ready)
        offered = self.port is not None
        taken = offered and bool(route_ready)
        stall = offered and not route_ready

        counters["REQUESTS"] += accepted
        counters["ROUTES"] += taken
        counters["STALL"] += stall
        counters["HINTS"] += bool(hint_valid)

        # edge 11: route port register or output queue
        incoming = stages[10].route if stages[10] is not None else None
        port_free = self.port is None or taken
        if not self.queue and port_free:
            self.port = incoming
        else:
            if port_free:
                self.port = self.queue.popleft()
            if incoming is not None:
                self.queue.append(incoming)
        if self.port is not None:
            self.port_data = self.port
        assert len(self.queue) <= QUEUE_DEPTH

        # edge 10: route word and flowlet write
        flowlet_write = None
        if stages[9] is not None:
            self._build_route(stages[9])
            if stages[9].decision.write:
                flowlet_write = stages[9].decision

        # edge 9: flowlet decision
        decision = None
        if stages[8] is not None:
            decision = self._decide(stages[8])
            stages[8].decision = decision

        # edge 8: threshold test, weighted draw and bypass of older decisions
        if stages[7] is not None:
            self._select(stages[7])
            self._flowlet_bypass(stages[7])

        # edge 7: best candidates
        if stages[6] is not None:
            self._best(stages[6])

        # edge 5: scores at the slice boundary
        if stages[4] is not None:
            for plane in range(PLANES):
                scores = stages[4].scores[plane]
                counters["STALE"] += any(candidate[2] for candidate in scores)
                counters["PARITY"] += any(candidate[3] for candidate in scores)

        # edge 3: bank reads in the slices and flowlet read
        request = stages[2]
        for plane, plane_slice in enumerate(self.slices):
            groups = request.groups if request is not None else None
            entries = plane_slice.step(groups, self.plane_hints[plane], settings.age_period)
            if request is not None:
                request.scores[plane] = plane_slice.scores(entries, groups)
        if request is not None:
            request.flowlet = self.flowlet[request.index]

        # hint registers ahead of the slices
        self.plane_hints = [None] * PLANES
        if self.east_hint is not None:
            plane, group, load, seq = self.east_hint
            self.plane_hints[plane] = (group, load, seq)
        self.east_hint = None
        if hint_valid:
            self.east_hint = (hint_data >> 30 & 3, hint_data >> 21 & 0x1FF, hint_data >> 7 & 0x3FFF,
                              hint_data & 0x7F)

        # edge 1: hash, minimal group and Valiant draw
        if stages[0] is not None:
            request = stages[0]
            hashed = flow_hash(request.dest, request.flow_key, request.cls)
            request.index = hashed & 0x3FF
            request.tag = hashed >> 10 & 0x3FF
            dest_group = request.dest >> 10 & 0x1FF
            request.groups = [dest_group] + valiant_draw(self.draw, dest_group, settings.own_group,
                                                         self.valiant_count)
            self.draw = xorshift64(self.draw)

        # edge 0: request register
        new_request = None
        if accepted:
            new_request = Request(req_dest & 0x7FFFF, req_flow_key & ((1 << 72) - 1), req_class & 0xF,
                                  int(bool(req_ordered)))
        self.stages = [new_request] + stages[:10]

        # flowlet time, use bits and the write of edge 10
        if not self.route_hold:
            if self.prescaler >= settings.tick_cycles:
                self.prescaler = 0
                self.tick = (self.tick + 1) & TIME_MASK
                if self.tick == 0:
                    self.use_window = [1 if window == 0 else None for window in self.use_window]
            else:
                self.prescaler += 1
        if flowlet_write is not None:
            self.flowlet[flowlet_write.index] = flowlet_write.entry
            last_use = flowlet_write.entry >> 22 & TIME_MASK
            wrapped = (last_use >> 9 & 1) and not (self.tick >> 9 & 1)
            self.use_window[flowlet_write.index] = 1 if wrapped else 0
        self.decisions.appendleft(decision)

        # hold registers, credits and req_ready; a waiting transfer keeps the
        # intake shut, also at the edge that loads it
        self.route_hold = self.hold
        self.hold = int(stall)
        self.credits += taken - accepted
        assert 0 <= self.credits <= CREDITS
        waiting = self.transfer is not None
        self.req_ready = int(self.credits >= 1 and not waiting)

        # setting load once no request in flight reads a setting
        if waiting and self.idle >= IDLE_TO_LOAD:
            self._load(self.transfer)
            self.transfer = None
        self.idle = 0 if accepted else min(self.idle + 1, IDLE_MAX)
        self.cycle += 1
