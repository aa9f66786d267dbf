"""Arithmetic and pairing-window checks of the reference model."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import scp_model  # noqa: E402
from scp_model import (PAIR_DEPTH, ModelError, PartitionConfig, SubCluster, can_pair, centroid,  # noqa: E402
                       copy_words, end_of_edge_word, event_number, finished, pack_space_point, refit,
                       signed, transform, unpack_space_point)
from casefile import Case  # noqa: E402
from gen_cases import boundary_words  # noqa: E402


def sub(side, first, width, q_sum, s_sum, tag=0, k=4, copy=False):
    return SubCluster(side, tag, first, width, q_sum, s_sum, k, copy=copy)


def run(build):
    """Plays one schedule on a fresh model with every table entry filled."""
    case = Case("test")
    case.segment_tables()
    sched = case.schedule()
    sched.end_all(1)
    build(sched)
    case.play(sched, tail=60)
    return case


# Arithmetic

def test_centroid():
    assert centroid(100, 0, 0) == 3200
    assert centroid(100, 60, 30) == 3200 + 16
    assert centroid(7, 3, 1) == 224 + 10


def test_refit_hand_worked():
    a = sub(0, 301, 1, 30, 0)
    b = sub(1, 300, 1, 30, 0)
    assert refit(a, b, 0x1900) == (9616, 400, 7)
    assert refit(b, a, 0x1900) == (9616, -400, 7)


def test_refit_rounding_and_limits():
    a = sub(0, 300, 1, 40, 0)
    b = sub(1, 363, 1, 40, 0)
    assert refit(a, b, 0xFFFF)[1] == -32768
    assert refit(b, a, 0xFFFF)[1] == 32767
    assert refit(a, b, 0)[1] == 0
    wide = sub(0, 320, 17, 1071, 8568)
    assert refit(wide, wide, 0x1900)[2] == 255
    odd = sub(1, 300, 2, 3, 1)
    assert refit(a, odd, 0x100) == ((9600 + 9610) // 2, (-10 * 256 + 256) // 512, 5)
    half = sub(0, 300, 2, 32, 1)
    assert refit(half, sub(1, 300, 1, 32, 0), 0x100)[1] == 1
    assert refit(sub(0, 300, 1, 32, 0), half, 0x100)[1] == 0


def test_space_point_fields():
    word = pack_space_point(2, 45, 0xBEEF, -3, 200)
    assert unpack_space_point(word) == {"module": 2, "region": 45, "u": 0xBEEF, "v": -3, "charge": 200}


def test_transform_hand_worked():
    tables = [[None] * 256 for _ in range(3)]
    segment = (1 << 6) | 5
    c = 5120
    tables[0][segment] = (0 << 8) | (c >> 8)
    tables[1][segment] = (0 << 8) | (c & 0xFF)
    tables[2][segment] = (1234 << 16) | 0
    point = transform(pack_space_point(1, 5, 3200, 16, 0), tables)
    assert (point >> 36) & 0xFFFFF == 500
    assert (point >> 16) & 0xFFFFF == 5
    assert point & 0xFFFF == 1234
    assert point >> 56 == segment

    tables[0][segment] = (0xFFFFFF << 8) | 0
    tables[1][segment] = (0xFFFFF0 << 8) | 0
    point = transform(pack_space_point(1, 5, 0, 0, 0), tables)
    assert (point >> 36) & 0xFFFFF == 0
    assert (point >> 16) & 0xFFFFF == 0xFFFFF


def test_pairing_conditions():
    x = sub(0, 100, 1, 50, 0)
    assert can_pair(x, sub(1, 101, 1, 30, 0), 8)
    assert not can_pair(x, sub(1, 101, 1, 29, 0), 8)
    assert can_pair(sub(0, 140, 1, 40, 0), sub(1, 148, 1, 40, 0), 8)
    assert not can_pair(sub(0, 140, 1, 40, 0), sub(1, 149, 1, 40, 0), 8)
    assert not can_pair(x, sub(1, 101, 1, 50, 0, tag=1), 8)
    copy = sub(0, 1027, 1, 30, 0, copy=True)
    assert can_pair(copy, sub(1, 1022, 1, 30, 0), 8)
    assert not can_pair(copy, sub(1, 1010, 2, 30, 0), 30)


def test_charge_fraction_with_odd_k():
    x = sub(0, 300, 1, 32, 0, k=1)
    assert (x.low, x.high) == (480, 544)
    assert can_pair(x, sub(1, 301, 1, 35, 0, k=1), 8)
    assert can_pair(x, sub(1, 301, 1, 36, 0, k=1), 8)
    assert not can_pair(x, sub(1, 301, 1, 37, 0, k=1), 8)


def test_copy_pairs_only_with_a_high_edge_entry():
    copy = sub(1, 1028, 1, 22, 0, k=0, copy=True)
    assert not can_pair(sub(0, 1000, 1, 22, 0, k=0), copy, 63)
    assert can_pair(sub(0, 1016, 1, 22, 0, k=0), copy, 63)


def test_configuration_clamps():
    config = PartitionConfig()
    config.write(10, 0x30)
    assert (config.width[10], config.tolerance[10]) == (1, 2)
    assert (config.width[0], config.tolerance[0], config.k, config.overlap, config.gain) == (3, 1, 4, 8, 0x1900)


def test_copy_records():
    head, tail = copy_words(SubCluster(1, 2, 5, 17, 1071, 8568, 4, count=0xA5))
    assert head >> 30 == 1 and (head >> 29) & 1 == 1 and (head >> 27) & 3 == 2
    assert (head >> 24) & 7 == 5 and (head >> 19) & 31 == 17 and (head >> 8) & 2047 == 1071
    assert head & 0xFF == 0xA5
    assert tail == (2 << 30) | 8568


def test_end_of_edge_record():
    word = end_of_edge_word(1, 3, 0x81)
    assert word >> 30 == 3 and (word >> 29) & 1 == 1 and (word >> 27) & 3 == 3
    assert (word >> 19) & 0xFF == 0x81 and word & 0x7FFFF == 0


# Event numbers in the reference stream's frame

def test_event_numbers_of_the_interface_example():
    assert event_number(1, 3, 3) == 1
    assert event_number(1, 0, 3) == 2
    assert event_number(1, 2, 3) == 0
    assert event_number(2, 0, 3) == 2
    assert event_number(5, 3, 3) == 5


def test_event_numbers_wrap_with_the_count():
    assert event_number(255, 1, 3) == 255
    assert event_number(0, 2, 3) == 0
    assert event_number(255, 2, 3) == 0
    assert event_number(0, 1, 3) == 255


# Window cases

def test_r1_same_cycle_newcomers_pair():
    def build(sched):
        sched.cluster(10, 0, 0, 200, [20, 22], last=True)
        sched.cluster(10, 0, 1, 201, [21, 20], last=True)
        sched.end_all(11, skip=[(0, 0), (0, 1)])
    case = run(build)
    pairs = [(a.first, b.first) for _, (a, b) in case.chip.parts[0].pairs_log]
    assert pairs == [(200, 201)]
    assert case.chip.parts[0].counts[:2] == [1, 0]


def test_side_a_prefers_stored_entry():
    def build(sched):
        sched.hit(5, 0, 1, 300, 40)
        sched.hit(12, 0, 0, 301, 40)
        sched.hit(12, 0, 1, 303, 30)
        sched.end_all(20)
    case = run(build)
    pairs = [(a.first, b.first) for _, (a, b) in case.chip.parts[0].pairs_log]
    assert pairs == [(301, 300)]
    assert case.chip.parts[0].counts[1] == 1


def test_ties_go_to_the_older_entry():
    def build(sched):
        sched.hit(3, 0, 1, 600, 40)
        sched.hit(6, 0, 1, 603, 40)
        sched.hit(12, 0, 0, 601, 40)
        sched.hit(14, 0, 1, 700, 44)
        sched.hit(20, 0, 0, 701, 40)
        sched.hit(20, 0, 1, 702, 36)
        sched.end_all(30)
    case = run(build)
    pairs = [(a.first, b.first) for _, (a, b) in case.chip.parts[0].pairs_log]
    assert pairs == [(601, 600), (701, 700)]
    assert case.chip.parts[0].counts[1] == 2


def test_two_pairs_in_one_cycle_keep_side_a_first():
    def build(sched):
        sched.hit(3, 0, 0, 800, 20)
        sched.hit(4, 0, 1, 801, 50)
        sched.hit(12, 0, 0, 806, 50)
        sched.hit(12, 0, 1, 807, 20)
        sched.end_all(20)
    case = run(build)
    log = case.chip.parts[0].pairs_log
    assert [(a.first, b.first) for _, (a, b) in log] == [(806, 801), (800, 807)]
    assert log[0][0] == log[1][0]
    stored = [p for _, m, p, _ in case.expected if m == 0]
    assert [(p >> 36) & 0xFFFFF for p in stored] == [
        (transform(pack_space_point(0, 50, *refit(a, b, 0x1900)), case.chip.top.tables) >> 36) & 0xFFFFF
        for _, (a, b) in log]


def test_split_first_sub_cluster_timing():
    case = Case("test")
    case.segment_tables()
    case.chip.parts[0].config.write(25, 0x21)
    sched = case.schedule()
    sched.end_all(1)
    sched.hit(5, 0, 1, 400, 30)
    sched.cluster(20, 0, 0, 400, [30, 5, 55, 9])
    sched.mark(20, 0)
    sched.end_all(40)
    case.play(sched, tail=60)
    case.probe(0, 0)
    assert case.latency_report()[0][1] == 18
    widths = [a.width for _, (a, b) in case.chip.parts[0].pairs_log]
    assert widths == [1]


def test_entry_freed_by_a_pair_takes_the_newcomer():
    def build(sched):
        for i in range(PAIR_DEPTH):
            sched.hit(2 + 2 * i, 0, 1, 100 + 4 * i, 50)
        sched.hit(30, 0, 0, 126, 50)
        sched.hit(30, 0, 1, 200, 10)
        sched.end_all(40)
    case = run(build)
    part = case.chip.parts[0]
    assert [(a.first, b.first) for _, (a, b) in part.pairs_log] == [(126, 120)]
    assert part.counts[:3] == [1, PAIR_DEPTH, 0]


def test_entry_evicted_in_its_flush_cycle_counts_once():
    def build(sched):
        for i in range(PAIR_DEPTH):
            sched.hit(2 + 2 * i, 0, 0, 100 + 4 * i, 10)
        sched.end(20, 0, 1)
        for module in range(1, 4):
            sched.end(20, module, 0)
            sched.end(20, module, 1)
        sched.end(30, 0, 0)
        sched.hit(31, 0, 0, 300, 20)
        sched.end_all(50)
    case = run(build)
    assert case.chip.parts[0].counts[1:3] == [PAIR_DEPTH, 1]
    assert "evict_flushing_entry" in {kind for _, _, kind, _ in case.chip.notes}


def test_boundary_words_put_the_rounding_input_on_target():
    rng = random.Random(11)
    solved = 0
    for _ in range(200):
        u = rng.randint(0, 65535)
        v = rng.randint(-32768, 32767)
        coordinate = rng.choice("xy")
        target = rng.choice((0, 1, 32766, 32767))
        words = boundary_words(rng, u, v, coordinate, target)
        if words is None:
            continue
        c, s, x0, y0 = (signed(w, b) for w, b in zip(words, (16, 16, 24, 24)))
        if coordinate == "x":
            total = x0 * 2048 + c * u - 2 * s * v + 16384
        else:
            total = y0 * 2048 + s * u + 2 * c * v + 16384
        assert total % 32768 == target
        solved += 1
    assert solved > 100


# Gap errors while end-of-edge records are on the link. play() rejects hit streams
# more than one event apart, so every count here comes from the link's delay.

@pytest.mark.parametrize("apart, expected", [
    (1, [0, 1, 1, 0]),
    (2, [0, 1, 0, 0]),
    (3, [0, 1, 0, 0]),
    (4, [0, 1, 0, 0]),
    (5, [0, 0, 0, 0]),
    (8, [0, 0, 0, 0]),
])
def test_d1_gap_counted_while_end_of_edge_records_are_on_the_link(apart, expected):
    def build(sched):
        sched.end_all(10)
        sched.end(10 + apart, 1, 0)
        sched.end_all(40, skip=[(1, 0)])
        sched.end_all(60)
    case = run(build)
    assert [part.counts[6] for part in case.chip.parts] == expected


def test_d1_gap_counted_before_the_neighbor_records_land():
    seen = []

    def build(sched):
        sched.end_all(10)
        sched.end(11, 1, 0)
        sched.end_all(40, skip=[(1, 0)])
        sched.end_all(60)
        for cycle in range(10, 30):
            sched.action(cycle, lambda case: seen.append((list(case.chip.parts[1].done),
                                                          case.chip.parts[1].counts[6])))
    run(build)
    first = next(i for i, (_, count) in enumerate(seen) if count)
    assert seen[first - 1] == ([1, 1, 0, 0], 0)
    assert seen[first] == ([2, 1, 0, 0], 1)
    assert seen[-1] == ([2, 1, 1, 1], 1)


# Finished rule. Done numbers are local a, local b, neighbor a, neighbor b.

@pytest.mark.parametrize("done, numbers", [
    ([1, 2, 1, 2], {0, 1}),
    ([0, 0, 0, 0], {0}),
    ([1, 1, None, None], set()),
    ([2, 3, None, 0], set()),
    ([0, 1, 3, 0], {0}),
    ([1, 2, 0, 0], {0}),
    ([3, 3, 1, 1], {0, 1}),
    ([None, 2, 2, 2], set()),
])
def test_finished_events(done, numbers):
    assert {n for n in range(4) if finished(n, done)} == numbers


def test_finished_compares_modulo_256():
    done = [255, 0, 1, 255]
    assert [n for n in (252, 253, 254, 255, 0, 1) if finished(n, done)] == [252, 253, 254, 255]
    assert finished(250, [2, 2, 2, 2]) and not finished(3, [2, 2, 2, 2])


def test_event_finished_once_the_neighbor_records_land():
    # Module 0's sides end four events in five cycles while its neighbor's end-of-edge
    # records land later. The lone strip's entry leaves in the first cycle in which
    # all four done numbers have reached its event, and its twin four events on, with
    # the same tag, does not pair with it.
    seen = []

    def build(sched):
        sched.hit(10, 0, 0, 500, 30, last=True)
        sched.end_all(11, skip=[(0, 0)])
        for cycle in (12, 13, 14):
            sched.end_all(cycle)
        sched.hit(45, 0, 1, 500, 30, last=True)
        sched.end_all(46, skip=[(0, 1)])
        for cycle in range(10, 45):
            sched.action(cycle, lambda case: seen.append(
                (case.chip.parts[0].done_numbers(), case.chip.parts[0].counts[1])))
    case = run(build)
    part = case.chip.parts[0]
    assert part.pairs_log == []
    assert part.counts[:2] == [0, 2]
    flush = next(i for i, (_, count) in enumerate(seen) if count)
    assert seen[flush - 1][0] == [5, 5, 5, 5]
    assert seen[flush - 2][0] == [5, 5, 5, 1] and not finished(2, seen[flush - 2][0])


def test_receiver_waits_for_the_reference():
    # After a core reset module 0 ends an event at once, while module 1's sides end
    # theirs only later; module 1's skid holds module 0's records until then.
    case = Case("test")
    case.segment_tables()
    case.reset(core=True)
    case.idle(40)
    stage = []

    def build(sched):
        sched.end(4, 0, 0)
        sched.end(4, 0, 1)
        sched.end(4, 3, 0)
        sched.end(4, 3, 1)
        sched.end(30, 1, 0)
        sched.end(30, 1, 1)
        sched.end(30, 2, 0)
        sched.end(30, 2, 1)
        for cycle in range(4, 40):
            sched.action(cycle, lambda c: stage.append(
                (c.chip.parts[1].t0 is not None, c.chip.parts[1].stage, len(c.chip.parts[1].skid))))
    sched = case.schedule()
    build(sched)
    case.play(sched, tail=40)
    waiting = [entry for entry in stage if not entry[0]]
    assert all(entry[1] is None for entry in waiting)
    assert max(entry[2] for entry in waiting) == 2
    assert case.chip.parts[1].done[2:] == [case.chip.parts[0].done[0], case.chip.parts[0].done[1]]


def one_event_apart(sched):
    """Side a of module 0 stores a strip and ends its event, and side b's next event
    brings a strip that would pair with it, while the neighbor's records are still on
    the link."""
    sched.hit(10, 0, 0, 300, 30, last=True)
    sched.end(10, 0, 1)
    sched.hit(11, 0, 1, 301, 30)
    sched.end_all(10, skip=[(0, 0), (0, 1)])
    sched.end_all(20)


def test_sub_clusters_of_two_events_do_not_pair():
    case = run(one_event_apart)
    assert case.chip.parts[0].pairs_log == []
    assert case.chip.parts[0].counts[:2] == [0, 2]


def test_cross_event_pair_is_caught(monkeypatch):
    # A window that ignores event numbers pairs the two strips, and the model's check
    # on the streams' own events stops it
    monkeypatch.setattr(scp_model, "same_event", lambda x, y: True)
    with pytest.raises(ModelError, match="pair of sub-clusters of events"):
        run(one_event_apart)


# Every entry keeps its own event number

def test_entry_outlives_four_later_events_of_its_tag():
    # Module 0's side-b copy of strip 0 waits on the link behind eight side-a copies,
    # and its end-of-edge records behind it, while module 1 ends four more events and
    # stores a sub-cluster of the same place and tag in the last of them. Both entries
    # stay, and the copy pairs with the one of its own event.
    case = Case("test")
    case.segment_tables()
    case.chip.parts[0].config.write(0, 0x01)
    part = case.chip.parts[1]
    seen = []

    def watch(c):
        entries = sorted(e.sub.number for e in part.local[0] if e is not None and e.sub.first == 1020)
        seen.append((part.done_numbers(), entries, len(part.pairs_log)))

    sched = case.schedule()
    sched.end_all(1)
    t = 4
    sched.cluster(t, 0, 0, 0, [20] * 8, last=True)
    sched.hit(t + 9, 0, 1, 0, 40, last=True)
    sched.cluster(t, 1, 0, 1020, [20, 20], last=True)
    sched.end_all(t + 10, skip=[(0, 0), (0, 1), (1, 0)])
    for cycle in (11, 12, 13):
        sched.end_all(t + cycle)
    sched.cluster(t + 14, 1, 0, 1020, [30, 30], last=True)
    sched.end_all(t + 16, skip=[(1, 0)])
    for cycle in range(t, t + 60):
        sched.action(cycle, watch)
    case.play(sched, tail=60)

    pairs = [(a.first, b.first, b.copy, a.number) for _, (a, b) in part.pairs_log]
    number = pairs[0][3]
    assert pairs == [(1020, 1024, True, number)]
    later = (number + 4) & 255
    both = [done for done, entries, _ in seen if entries == [number, later]]
    assert both and all(done[0] == later for done in both) and [later, later] in [done[:2] for done in both]
    assert all(not finished(number, done) for done in both)
    paired = next(i for i, (_, _, count) in enumerate(seen) if count)
    assert seen[paired - 1][1] == [number, later] and seen[paired][1] == [later]
    assert [entry[1:] for entry in part.tag_reuse_log] == [
        (0, False, later, [number]), (0, True, number, [later]), (0, True, number, [later]),
        (1, True, number, [later])]
    assert part.counts[:2] == [1, 5]


def drive(part, inputs, edges):
    """Steps one partition alone. inputs[edge] may give "a" and "b" samples and a "link"
    word presented at lnk_in before that edge."""
    for edge in range(1, edges + 1):
        given = inputs.get(edge, {})
        word = given.get("link")
        part.step(edge, (given.get("a"), given.get("b")), True, True, word is not None, word or 0)
        yield edge


def test_finished_events_are_flushed_and_counted():
    # Module 1 alone: its sides end event 1 and then store a strip each of event 2,
    # which do not pair. The neighbor's records for event 1 land, then a copy of event 1,
    # which is stored although its event is finished, and the records for event 2.
    part = scp_model.Partition(1, PAIR_DEPTH, [])
    end = (0, 1, 0, 0, 0, 0)
    head, tail = copy_words(SubCluster(0, 0, 3, 1, 30, 0, 4, count=1))
    inputs = {
        1: {"a": end, "b": end},
        4: {"a": (1, 1, 1, 500, 30, 1), "b": (1, 1, 1, 900, 30, 1)},
        10: {"link": end_of_edge_word(0, 0, 1)},
        11: {"link": end_of_edge_word(1, 0, 1)},
        20: {"link": head},
        21: {"link": tail},
        30: {"link": end_of_edge_word(0, 1, 2)},
        31: {"link": end_of_edge_word(1, 1, 2)},
    }
    seen = {}
    for edge in drive(part, inputs, 50):
        local = sorted(e.sub.number for row in part.local for e in row if e is not None)
        foreign = [e.sub.number for e in part.foreign[0] if e is not None]
        seen[edge] = (part.done_numbers(), local, foreign, part.counts[1])

    stored = [edge for edge in seen if seen[edge][2]]
    assert len(stored) == 1 and seen[stored[0]][0] == [2, 2, 1, 1]
    assert seen[stored[0]][1:] == ([2, 2], [1], 0)
    assert seen[stored[0] + 1][1:] == ([2, 2], [], 1)
    flush = next(edge for edge in seen if edge > 1 and not seen[edge][1] and seen[edge - 1][1])
    assert seen[flush - 1][0] == [2, 2, 2, 2] and seen[flush - 2][0] != [2, 2, 2, 2]
    assert seen[flush][3] == 3
    assert part.pairs_log == [] and part.counts == [0, 3, 0, 0, 0, 0, 0]


def copy_beside_a_later_event(arrival):
    """Module 1 alone holds a high-edge strip of event 2 on side a, and its sides end
    events 3 to 5 and bring a strip of event 6, tag 0 again, while the neighbor sends
    no end-of-edge record. A side-b copy of event 2 comes in at `arrival`."""
    part = scp_model.Partition(1, PAIR_DEPTH, [])
    inputs = {edge: {} for edge in range(1, 41)}
    inputs[1].update(a=(0, 1, 3, 0, 0, 1), b=(0, 1, 3, 0, 0, 1))
    inputs[3].update(a=(1, 1, 0, 1020, 30, 2), b=(0, 1, 0, 0, 0, 2))
    for edge, tag in ((5, 1), (6, 2), (7, 3)):
        inputs[edge].update(a=(0, 1, tag, 0, 0, tag + 2), b=(0, 1, tag, 0, 0, tag + 2))
    inputs[9].update(a=(1, 1, 0, 1020, 30, 6), b=(0, 1, 0, 0, 0, 6))
    head, tail = copy_words(SubCluster(1, 0, 3, 1, 30, 0, 4, count=2))
    inputs[arrival]["link"] = head
    inputs[arrival + 1]["link"] = tail
    for _ in drive(part, inputs, 40):
        pass
    return part


@pytest.mark.parametrize("arrival", range(4, 24))
def test_copy_pairs_in_its_own_event_beside_a_later_newcomer_of_its_tag(arrival):
    part = copy_beside_a_later_event(arrival)
    pairs = [(a.first, a.number, b.first, b.number) for _, (a, b) in part.pairs_log]
    assert pairs == [(1020, 2, 1027, 2)]
    assert [(e.sub.first, e.sub.number) for e in part.local[0] if e is not None] == [(1020, 6)]
    assert part.counts == [1, 0, 0, 0, 0, 0, 0]
    assert part.done_numbers() == [6, 6, None, None]


def test_copy_sweep_meets_the_later_newcomer_in_its_cycle():
    # The sweep above has the copy come in before, with and after the strip of event 6
    offsets = []
    for arrival in range(4, 24):
        part = copy_beside_a_later_event(arrival)
        written = next(e.age for e in part.local[0] if e is not None)
        offsets.append(part.pairs_log[0][0] - written)
    assert min(offsets) < 0 < max(offsets) and 0 in offsets
