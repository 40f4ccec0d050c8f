import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.srg_model import (  # noqa: E402
    Request, RouteDomain, Settings, flow_hash, hop_list, make_entry, entry_fields, merge, route_word,
    valiant_draw,
)

OWN_GROUP = 7
OWN_ROUTER = 3


def serial_crc(bits):
    register = 0xFFFFFFFF
    for bit in bits:
        feedback = register >> 31 ^ bit
        register = register << 1 & 0xFFFFFFFF
        if feedback:
            register ^= 0x04C11DB7
    return register


def to_bits(value, width):
    return [value >> position & 1 for position in range(width - 1, -1, -1)]


def dest(group, router, terminal):
    return group << 10 | router << 5 | terminal


def route_fields(word):
    count = word >> 3 & 7
    return {
        "plane": word & 3,
        "type": word >> 2 & 1,
        "hops": [word >> (6 + 7 * slot) & 0x7F for slot in range(count)],
        "intermediate": word >> 48 & 0x1FF,
        "class": word >> 57 & 0xF,
        "ordered": word >> 61 & 1,
        "pinned": word >> 62 & 1,
    }


def hint_word(plane, group, load, seq):
    return plane << 30 | group << 21 | load << 7 | seq


class Bench:
    """drives a model with a source that holds each request until it is taken"""

    def __init__(self, settings, valiant_count=3):
        self.model = RouteDomain(settings, valiant_count)
        self.accepted = []
        self.taken = []

    def cycle(self, request=None, route_ready=1, hint=None):
        outputs = self.model.outputs()
        if outputs["route_valid"] and route_ready:
            self.taken.append((self.model.cycle, outputs["route_data"]))
        if request is not None and outputs["req_ready"]:
            self.accepted.append((self.model.cycle, request))
        group_dest, flow_key, cls, ordered = request if request is not None else (0, 0, 0, 0)
        self.model.step(int(request is not None), group_dest, flow_key, cls, ordered, route_ready,
                        int(hint is not None), hint or 0)
        return outputs

    def idle(self, cycles, hint=None):
        for _ in range(cycles):
            self.cycle(hint=hint)


def load_destination(bench, group, load=0x3FFF):
    # one hint per plane drives the minimal candidates away from the threshold
    for plane in range(4):
        bench.cycle(hint=hint_word(plane, group, load, 1))
    bench.idle(24)


# flow hash

def test_reference_crc_matches_mpeg2_check_value():
    assert serial_crc(to_bits(int.from_bytes(b"123456789", "big"), 72)) == 0x0376E6E7


def test_flow_hash_matches_bit_serial_crc():
    generator = random.Random(11)
    messages = [(0, 0, 0), ((1 << 19) - 1, (1 << 72) - 1, 15), (dest(300, 5, 2), 0x123456789ABCDEF012, 9)]
    messages += [(generator.getrandbits(19), generator.getrandbits(72), generator.getrandbits(4))
                 for _ in range(20)]
    for request_dest, flow_key, cls in messages:
        bits = to_bits(request_dest, 19) + to_bits(flow_key, 72) + to_bits(cls, 4)
        assert flow_hash(request_dest, flow_key, cls) == serial_crc(bits)


# hop lists, worked by hand from the fabric rules

def test_hop_list_intra_group_by_hand():
    # router 3 to router 7 is local port 32 + 7 - 1, then terminal 12
    assert hop_list(5, 3, 5, 7, 12, 0, 0) == [38, 12]
    # router 10 to router 4 is local port 32 + 4
    assert hop_list(5, 10, 5, 4, 1, 0, 0) == [36, 1]
    assert hop_list(5, 3, 5, 3, 30, 0, 0) == [30]


def test_hop_list_minimal_by_hand():
    # group 5 to 100 is link 94: router 5, global port 63 + 14; it arrives
    # at router (5 - 100 - 1) mod 512 / 16 = 26, then local port 32 + 20
    assert hop_list(5, 3, 100, 20, 9, 0, 0) == [36, 77, 52, 9]
    # gateway and arrival routers already in place
    assert hop_list(5, 5, 100, 26, 9, 0, 0) == [77, 9]
    # group 500 to 3 wraps to link 14 on router 0 and arrives at router 31
    assert hop_list(500, 0, 3, 31, 4, 0, 0) == [77, 4]


def test_hop_list_valiant_by_hand():
    # group 5 to 200 is link 194 (router 12, port 65), arriving at router 19;
    # group 200 to 100 is link 411 (router 25, port 74), arriving at router 6
    assert hop_list(5, 3, 100, 20, 9, 1, 200) == [43, 65, 56, 74, 51, 9]


def test_hop_list_refuses_link_511():
    with pytest.raises(ValueError):
        hop_list(5, 3, 100, 20, 9, 1, 100)
    with pytest.raises(ValueError):
        hop_list(5, 3, 100, 20, 9, 1, 5)


def test_route_word_fields_and_parity():
    hops = [43, 65, 56, 74, 51, 9]
    word = route_word(2, 1, hops, 200, 9, 1, 0)
    assert route_fields(word) == {"plane": 2, "type": 1, "hops": hops, "intermediate": 200, "class": 9,
                                  "ordered": 1, "pinned": 0}
    assert bin(word).count("1") % 2 == 0
    assert word >> 63 == bin(word & ((1 << 63) - 1)).count("1") % 2


def test_valiant_draw_banks_and_own_group():
    generator = random.Random(5)
    for valiant_count in range(2, 6):
        for _ in range(200):
            x = generator.getrandbits(64)
            dest_group = generator.randrange(512)
            own_group = generator.randrange(512)
            groups = valiant_draw(x, dest_group, own_group, valiant_count)
            banks = [dest_group % 8] + [group % 8 for group in groups]
            assert len(set(banks)) == valiant_count + 1
            assert own_group not in groups and dest_group not in groups

    # x = 0 puts candidate 0 in bank 1 at row 0, which is group 1 and
    # moves to group 9 when it is the own group
    assert valiant_draw(0, 0, 1, 2) == [9, 2]


# congestion merge

def test_merge_discards_older_sequence():
    entry = make_entry(100, 5, 10)
    assert merge(entry, (200, 9), False, 0) == (entry, False)
    assert merge(entry, (200, 10 + 64), False, 0) == (entry, False)
    assert entry_fields(merge(entry, (200, 10 + 63), False, 0)[0]) == (200, 0, 73)
    assert entry_fields(merge(entry, (200, 10), False, 0)[0]) == (200, 0, 10)


def test_merge_at_age_63_accepts_any_sequence():
    assert merge(make_entry(100, 63, 10), (200, 9), False, 0) == (make_entry(200, 0, 9), True)
    # the aging step comes first, so age 62 also accepts
    assert merge(make_entry(100, 62, 10), (200, 9), True, 0) == (make_entry(200, 0, 9), True)
    assert merge(make_entry(100, 61, 10), (200, 9), True, 0) == (make_entry(100, 62, 10), False)


def test_merge_rounds_toward_minus_infinity():
    # 10 + floor(-3 / 4) = 9 for a falling load, 7 + floor(3 / 4) = 7 for a rising one
    assert entry_fields(merge(make_entry(10, 0, 0), (7, 1), False, 2)[0]) == (9, 0, 1)
    assert entry_fields(merge(make_entry(7, 0, 0), (10, 1), False, 2)[0]) == (7, 0, 1)
    assert entry_fields(merge(make_entry(0x3FFF, 0, 0), (0, 1), False, 7)[0]) == (0x3FFF - 128, 0, 1)


def test_merge_recomputes_parity():
    broken = make_entry(100, 5, 10) ^ 1 << 27
    merged, _ = merge(broken, None, True, 2)
    assert merged == make_entry(100, 6, 10)


# pipeline

def minimal_route(request_dest, cls, ordered=0):
    group, router, terminal = request_dest >> 10, request_dest >> 5 & 31, request_dest & 31
    hops = hop_list(OWN_GROUP, OWN_ROUTER, group, router, terminal, 0, 0)
    return route_word(0, 0, hops, 0, cls, ordered, 0)


def numbered_request(number):
    return (dest((number * 37) % 512, number % 32, (number // 32) % 32), number, number % 16, 0)


@pytest.mark.parametrize("valiant_count", [2, 3, 5])
def test_stream_latency_is_12_edges(valiant_count):
    bench = Bench(Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER), valiant_count)
    count = 60
    for number in range(count):
        outputs = bench.cycle(numbered_request(number))
        assert outputs["req_ready"] == 1
        assert outputs["route_valid"] == int(number >= 12)
    bench.idle(14)

    assert [cycle for cycle, _ in bench.accepted] == list(range(count))
    assert [cycle for cycle, _ in bench.taken] == [number + 12 for number in range(count)]
    expected = [minimal_route(request[0], request[2]) for _, request in bench.accepted]
    assert [route for _, route in bench.taken] == expected
    counters = bench.model.counters
    assert counters["REQUESTS"] == counters["ROUTES"] == counters["MINIMAL"] == count
    assert counters["STALL"] == 0


def test_backpressure_keeps_order_and_16_in_flight():
    generator = random.Random(3)
    bench = Bench(Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER))
    number = 0
    most = 0
    stalls = 0
    held = None
    for cycle in range(1500):
        route_ready = int(generator.random() < (0.2 if cycle < 700 else 0.7))
        outputs = bench.cycle(numbered_request(number), route_ready)
        if held is not None:
            assert outputs["route_valid"] and outputs["route_data"] == held
        held = outputs["route_data"] if outputs["route_valid"] and not route_ready else None
        stalls += outputs["route_valid"] and not route_ready
        if bench.accepted and bench.accepted[-1][1] == numbered_request(number):
            number += 1
        in_flight = len(bench.accepted) - len(bench.taken)
        most = max(most, in_flight)
        assert in_flight <= 16
    for _ in range(40):
        bench.cycle(route_ready=1)

    assert most == 16
    expected = [minimal_route(request[0], request[2]) for _, request in bench.accepted]
    assert [route for _, route in bench.taken] == expected
    counters = bench.model.counters
    assert counters["REQUESTS"] == counters["ROUTES"] == len(bench.accepted)
    assert counters["STALL"] == stalls


def distinct_index_keys(count, request_dest, cls):
    keys = []
    indices = set()
    key = 0x5A00
    while len(keys) < count:
        index = flow_hash(request_dest, key, cls) & 0x3FF
        if index not in indices:
            indices.add(index)
            keys.append(key)
        key += 1
    return keys


@pytest.mark.parametrize("valiant_count", [2, 3, 5])
def test_ordered_flow_keeps_path_across_gaps(valiant_count):
    settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0)
    bench = Bench(settings, valiant_count)
    target = dest(300, 5, 2)
    load_destination(bench, 300)

    # one fresh ordered flow for every distance, so a missed bypass sees an
    # empty entry and picks a new random path
    flows = distinct_index_keys(10, target, 0)
    filler = 0x777000
    stream = []
    for distance in range(1, 10):
        flow = flows[distance]
        stream += [(target, flow, 0, 1)]
        stream += [(target, filler + position, 0, 0) for position in range(distance - 1)]
        stream += [(target, flow, 0, 1), (target, flow, 0, 1)]
        filler += 16
    for request in stream:
        bench.cycle(request)
    bench.idle(14)

    assert len(bench.taken) == len(stream)
    paths = {}
    unordered = set()
    for (_, request), (_, word) in zip(bench.accepted, bench.taken):
        fields = route_fields(word)
        path = (fields["plane"], fields["type"], fields["intermediate"])
        if request[3]:
            if request[1] in paths:
                assert path == paths[request[1]]
                assert fields["pinned"] == 1
            else:
                paths[request[1]] = path
                assert fields["pinned"] == 0
        else:
            unordered.add(path)
    assert len(unordered) > 10
    assert all(path[1] == 1 for path in paths.values())
    assert bench.model.counters["PINNED"] == 2 * 9
    assert bench.model.counters["ALIAS"] == 0


def ticks_in_cycle(cycle, tick_cycles):
    # route_hold is high in cycles 0 and 1 of the run, so the prescaler
    # first steps at the end of cycle 2
    return max(cycle - 2, 0) // (tick_cycles + 1)


# the last case takes its first route 7 ticks before the tick count wraps, so its entry must stay
# live across the wrap
@pytest.mark.parametrize("tick_cycles, drain_ticks, first",
                         [(3, 0, 40), (3, 5, 40), (0, 500, 40), (0, 505, 40), (0, 511, 40), (3, 511, 40),
                          (0, 511, 1007)])
def test_flowlet_expires_after_drain_plus_32_ticks(tick_cycles, drain_ticks, first):
    limit = drain_ticks + 32
    first_now = ticks_in_cycle(first + 9, tick_cycles)
    last_live = max(cycle for cycle in range(first, first + 4000)
                    if ticks_in_cycle(cycle + 9, tick_cycles) - first_now <= limit)
    request_dest = dest(300, 5, 2)
    for second, live in ((last_live, 1), (last_live + 1, 0)):
        settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0, tick_cycles=tick_cycles,
                            drain_ticks=drain_ticks)
        bench = Bench(settings)
        load_destination(bench, 300)
        while bench.model.cycle < first:
            bench.cycle()
        bench.cycle((request_dest, 0xABC, 3, 1))
        while bench.model.cycle < second:
            bench.cycle()
        bench.cycle((request_dest, 0xABC, 3, 1))
        bench.idle(14)

        first_route, second_route = (route_fields(word) for _, word in bench.taken)
        assert first_route["pinned"] == 0
        assert second_route["pinned"] == live
        assert bench.model.counters["PINNED"] == live


def test_degenerate_pinned_route_avoids_link_511():
    settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0)
    bench = Bench(settings)
    first_dest = dest(300, 5, 2)
    load_destination(bench, 300)
    bench.cycle((first_dest, 0xABC, 3, 1))
    bench.idle(14)
    first = route_fields(bench.taken[0][1])
    assert first["type"] == 1
    intermediate = first["intermediate"]

    # a second ordered flow to the first one's intermediate group that
    # shares its flowlet index with another tag
    index = flow_hash(first_dest, 0xABC, 3) & 0x3FF
    tag = flow_hash(first_dest, 0xABC, 3) >> 10 & 0x3FF
    second_dest = dest(intermediate, 17, 29)
    key = next(key for key in range(1 << 16)
               if flow_hash(second_dest, key, 3) & 0x3FF == index and flow_hash(second_dest, key, 3) >> 10 != tag)
    bench.cycle((second_dest, key, 3, 1))
    bench.idle(14)

    hops = hop_list(OWN_GROUP, OWN_ROUTER, intermediate, 17, 29, 0, 0)
    assert bench.taken[1][1] == route_word(first["plane"], 0, hops, 0, 3, 1, 1)
    counters = bench.model.counters
    assert (counters["PINNED"], counters["ALIAS"], counters["MINIMAL"], counters["VALIANT"]) == (1, 1, 1, 1)


# write buffer and bank arbitration

def stream_planes(hint_group, hint_cycle, cycles=60):
    bench = Bench(Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0))
    for cycle in range(cycles):
        hint = hint_word(0, hint_group, 0x3FFF, 1) if cycle == hint_cycle else None
        bench.cycle((dest(300, 1, 1), cycle, 0, 0), hint=hint)
    bench.idle(14)
    assert [cycle for cycle, _ in bench.accepted] == list(range(cycles))
    return bench, [route_fields(word)["plane"] for _, word in bench.taken]


def test_hint_reaches_candidates_six_cycles_after_intake():
    # handled in cycle 23, served by the candidate read of cycle 24, its data
    # registered in cycle 25 and merged in cycle 26, where the request taken
    # in cycle 23 reads its bank
    bench, planes = stream_planes(300, 20)
    assert planes == [0] * 23 + [1] * 37
    assert bench.model.counters["STALE"] == 0


def test_long_wait_displaces_candidate_of_another_group():
    # group 308 shares bank 4 with the stream's group 300, so its entry takes
    # the bank after eight cycles in wait read (cycle 32) and again after
    # eight in wait write (cycle 43, one cycle later for the read register),
    # each time leaving one candidate stale
    bench, planes = stream_planes(308, 20)
    stale = [29, 40]
    assert [number for number, plane in enumerate(planes) if plane] == stale
    assert bench.model.counters["STALE"] == 2
    bank = bench.model.slices[0].banks[4]
    assert entry_fields(bank[308 // 8]) == (0x3FFF, 0, 1)


def test_aging_walker_steps_every_period_plus_one():
    period = 3
    bench = Bench(Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, age_period=period))
    for group in range(4):
        bench.cycle(hint=hint_word(2, group, 100, 5))
    bench.idle(200)
    walker = bench.model.slices[2]
    # the registered period arrives in cycle 1, so steps go out in cycles 4, 8, ...
    assert walker.walker_group == (bench.model.cycle - 1) // (period + 1)
    ages = [entry_fields(walker.banks[group % 8][group // 8])[1] for group in range(4)]
    assert ages == [0, 1, 1, 1]


# planes out of service

def fixed_scores(minimal, valiant, valiant_count=3):
    """scores per plane: minimal[p] and valiant[p][k], group 100 + 10 p + k"""
    return [[(minimal[plane], 100 + 10 * plane, 0, 0)]
            + [(valiant[plane][number], 101 + 10 * plane + number, 0, 0) for number in range(valiant_count)]
            for plane in range(4)]


def select_with(settings, scores, random, cls=0):
    domain = RouteDomain(settings)
    request = Request(0, 0, cls, 0)
    request.scores = scores
    domain._best(request)
    domain.select = random
    domain._select(request)
    return request.selected


def test_minimal_choice_skips_disabled_planes():
    # plane 1 has the lowest minimal score but is out of service; ties among
    # the rest go to the lower enabled plane
    scores = fixed_scores([50, 10, 50, 50], [[900] * 3] * 4)
    assert select_with(Settings(plane_enable=0xF), scores, 0) == (1, 0, 0)
    assert select_with(Settings(plane_enable=0b1101), scores, 0) == (0, 0, 0)
    assert select_with(Settings(plane_enable=0b1100), scores, 0) == (2, 0, 0)


def test_threshold_test_uses_best_enabled_valiant():
    # a disabled plane's Valiant score of 100 would make 500 > 100 + 256 and
    # send the request Valiant
    scores = fixed_scores([500] * 4, [[100] * 3] + [[400] * 3] * 3)
    assert select_with(Settings(plane_enable=0xF), scores, 0)[1] == 1
    assert select_with(Settings(plane_enable=0b1110), scores, 0) == (1, 0, 0)


def test_valiant_weights_zero_on_disabled_planes():
    # equal Valiant scores weigh 4 each; with plane 0 out, r = 5 lands on the
    # second candidate of plane 1, and r = 40 beyond the sum of 36 on the best
    # enabled candidate
    scores = fixed_scores([0x3FFF] * 4, [[300] * 3] * 4)
    settings = Settings(plane_enable=0b1110)
    assert select_with(settings, scores, 5) == (1, 1, 112)
    assert select_with(settings, scores, 40) == (1, 1, 111)
    assert select_with(Settings(plane_enable=0xF), scores, 5) == (0, 1, 102)


def test_no_route_names_a_disabled_plane_under_load():
    settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0, plane_enable=0b1011)
    bench = Bench(settings)
    target = 300
    # plane 2 is the cheapest for the destination, the others are full
    for plane in range(4):
        bench.cycle(hint=hint_word(plane, target, 0 if plane == 2 else 0x3FFF, 1))
    bench.idle(24)
    for number in range(200):
        bench.cycle((dest(target, number % 32, 1), number, number % 16, 0))
    bench.idle(14)
    planes = [route_fields(word)["plane"] for _, word in bench.taken]
    assert len(planes) == 200
    assert 2 not in planes
    assert {0, 1, 3} <= set(planes)
    assert bench.model.counters["VALIANT"] == 200


def pinned_flow_bench(planes_after, second=None):
    """an ordered flow pinned on plane 2, then a commit in a gap that leaves planes_after"""
    settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0)
    bench = Bench(settings)
    target = dest(300, 5, 2)
    for plane in range(4):
        bench.cycle(hint=hint_word(plane, 300, 0 if plane == 2 else 0x3FFF, 1))
    bench.idle(24)
    flow = (target, 0xF10, 3, 1)
    for _ in range(3):
        bench.cycle(flow)
        bench.idle(2)
    bench.idle(20)
    bench.model.commit(Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0, plane_enable=planes_after))
    bench.idle(4)
    bench.cycle(second or flow)
    bench.cycle(flow)
    bench.idle(3)
    bench.cycle(flow)
    bench.idle(14)
    return bench


def test_live_entry_on_disabled_plane_moves_once():
    bench = pinned_flow_bench(0b1011)
    routes = [route_fields(word) for _, word in bench.taken]
    assert [route["plane"] for route in routes[:3]] == [2, 2, 2]
    assert [route["pinned"] for route in routes] == [0, 1, 1, 0, 1, 1]
    moved = routes[3]
    assert moved["plane"] != 2
    # the request after the move takes the new path through the bypass, and
    # the last one from the rewritten entry
    path = (moved["plane"], moved["type"], moved["intermediate"])
    assert all((route["plane"], route["type"], route["intermediate"]) == path for route in routes[4:])
    counters = bench.model.counters
    assert (counters["MOVED"], counters["PINNED"], counters["ALIAS"]) == (1, 4, 0)


def test_moved_entry_takes_its_own_tag():
    # a second flow on the same index with another tag leaves the disabled
    # plane with its own tag, is not an alias, and the first flow then aliases
    target = dest(300, 5, 2)
    hashed = flow_hash(target, 0xF10, 3)
    other = next(key for key in range(1, 1 << 16)
                 if flow_hash(target, key, 3) & 0x3FF == hashed & 0x3FF and flow_hash(target, key, 3) >> 10 != hashed >> 10)
    bench = pinned_flow_bench(0b1011, second=(target, other, 3, 1))
    routes = [route_fields(word) for _, word in bench.taken]
    assert [route["pinned"] for route in routes] == [0, 1, 1, 0, 1, 1]
    entry = bench.model.flowlet[hashed & 0x3FF]
    assert entry & 0x3FF == flow_hash(target, other, 3) >> 10 & 0x3FF
    counters = bench.model.counters
    assert (counters["MOVED"], counters["ALIAS"]) == (1, 2)


def test_expired_entry_on_disabled_plane_is_not_moved():
    settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0, tick_cycles=0, drain_ticks=0)
    bench = Bench(settings)
    flow = (dest(300, 5, 2), 0xF10, 3, 1)
    for plane in range(4):
        bench.cycle(hint=hint_word(plane, 300, 0 if plane == 2 else 0x3FFF, 1))
    bench.idle(24)
    bench.cycle(flow)
    bench.model.commit(Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0, plane_enable=0b1011))
    bench.idle(60)
    bench.cycle(flow)
    bench.idle(14)
    assert [route_fields(word)["pinned"] for _, word in bench.taken] == [0, 0]
    assert bench.model.counters["MOVED"] == 0


def stream_with_commit(commit_cycle, new_settings, count=80, gap=None):
    settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER)
    bench = Bench(settings)
    ready = []
    loaded = None
    number = 0
    while bench.model.cycle < count + 40:
        if bench.model.cycle == commit_cycle:
            bench.model.commit(new_settings)
        request = numbered_request(number) if gap is None or not gap[0] <= bench.model.cycle < gap[1] else None
        outputs = bench.cycle(request)
        ready.append(outputs["req_ready"])
        if bench.accepted and bench.accepted[-1][1] == request and bench.accepted[-1][0] == bench.model.cycle - 1:
            number += 1
        if loaded is None and bench.model.settings is new_settings:
            loaded = bench.model.cycle
    return bench, ready, loaded


def test_commit_in_traffic_loads_12_edges_after_the_last_request():
    new = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, plane_enable=0b0110)
    bench, ready, loaded = stream_with_commit(30, new)
    # the request of cycle 30 is the last one taken; the set loads at edge
    # 31 + 12 and req_ready is low from cycle 31 to that edge's cycle
    assert ready[25:45] == [1] * 6 + [0] * 13 + [1]
    assert loaded == 43
    assert max(cycle for cycle, _ in bench.accepted if cycle < 40) == 30


def test_commit_after_11_idle_edges_loads_at_once():
    new = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, plane_enable=0b0110)
    bench, ready, loaded = stream_with_commit(41, new, gap=(30, 60))
    # last request at cycle 29, taken at edge 30; the count stands at 11 in cycle 41
    assert loaded == 42
    assert ready[40:44] == [1, 1, 0, 1]
    bench, ready, loaded = stream_with_commit(40, new, gap=(30, 60))
    assert loaded == 42
    assert ready[40:44] == [1, 0, 0, 1]


def test_every_route_is_made_with_one_set():
    # OWN changes with the commit, so a route that mixes the sets would
    # differ from both hop lists
    new = Settings(own_group=OWN_GROUP + 1, own_router=OWN_ROUTER + 2, plane_enable=0b0110)
    bench, ready, loaded = stream_with_commit(30, new)
    stop = ready.index(0, 25)
    for (taken, request), (_, word) in zip(bench.accepted, bench.taken):
        group, router = (OWN_GROUP, OWN_ROUTER) if taken < stop else (OWN_GROUP + 1, OWN_ROUTER + 2)
        request_dest = request[0]
        hops = hop_list(group, router, request_dest >> 10, request_dest >> 5 & 31, request_dest & 31, 0, 0)
        plane = 0 if taken < stop else 1
        assert word == route_word(plane, 0, hops, 0, request[2], 0, 0)


def test_refused_set_is_never_loaded():
    with pytest.raises(ValueError):
        RouteDomain(Settings(plane_enable=0))
    domain = RouteDomain(Settings())
    with pytest.raises(ValueError):
        domain.commit(Settings(plane_enable=0))
    assert not domain.waiting()


def test_disabled_plane_keeps_its_table():
    settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0, age_period=3, plane_enable=0b0001)
    bench = Bench(settings)
    bench.cycle(hint=hint_word(3, 300, 1234, 9))
    bench.idle(40)
    # the hint merged and two aging steps of group 0 went through on plane 3
    assert entry_fields(bench.model.slices[3].banks[300 % 8][300 // 8]) == (1234, 0, 9)
    assert entry_fields(bench.model.slices[3].banks[0][0])[1] == 63


def test_flipped_parity_scores_stale_load_until_a_merge():
    settings = Settings(own_group=OWN_GROUP, own_router=OWN_ROUTER, alpha=0)
    bench = Bench(settings)
    target = 300
    for plane in range(4):
        bench.cycle(hint=hint_word(plane, target, 5, 1))
    bench.idle(24)
    bench.cycle((dest(target, 1, 1), 1, 0, 0))
    bench.idle(20)
    bench.model.flip_parity(target // 8)
    bench.idle(3)
    bench.cycle((dest(target, 1, 1), 2, 0, 0))
    bench.idle(20)
    bench.cycle(hint=hint_word(1, target, 5, 2))
    bench.idle(20)
    bench.cycle((dest(target, 1, 1), 3, 0, 0))
    bench.idle(14)
    routes = [route_fields(word) for _, word in bench.taken]
    # before the flip minimal on plane 0; after it every minimal candidate
    # scores STALE.LOAD; the merge on plane 1 mends its entry
    assert (routes[0]["type"], routes[0]["plane"]) == (0, 0)
    assert routes[1]["type"] == 1
    assert (routes[2]["type"], routes[2]["plane"]) == (0, 1)
    assert bench.model.counters["PARITY"] == 4 + 3
