#!/usr/bin/env python3
"""Writes the testbench cases of Brockville-SCP to tests/cases/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scp_model import (PAIR_DEPTH, MODULES, ID_VALUE, ModelError, SubCluster, check,  # noqa: E402
                       finished, from_hits, pack_space_point, refit, signed, unpack_space_point)
from casefile import (Case, CMP_EXACT, RESP_ANY, RESP_ERROR, SEG_EXACT,  # noqa: E402
                      SEG_PREFIX, SEG_SUBSEQUENCE, COUNT_BASE, QUEUE_LEVEL, count_address,
                      part_cfg_address, table_address)

EVENT_CYCLES = 64
REGIONS = (3, 9, 17, 26, 34, 45, 52, 58)


def angle(width, tolerance):
    return (tolerance << 4) | width


def pairs_of(case, module):
    return [p for _, p in case.chip.parts[module].pairs_log]


# Design-occupancy traffic

class Occupancy:
    """Strip allocation of one side in one event, with a free strip around every cluster."""

    def __init__(self):
        self.used = set()

    def take(self, first, width):
        span = range(first - 1, first + width + 1)
        if first < 0 or first + width > 1024 or any(s in self.used for s in span):
            return False
        self.used.update(range(first, first + width))
        return True


def design_event(sched, rng, start, length=EVENT_CYCLES, tracks=(4, 8), noise=(1, 4),
                 regions=REGIONS, edge_rate=0.35, wide_rate=0.1):
    """One event on all eight streams, inside cycles [start, start + length)."""
    clusters = {(m, s): [] for m in range(MODULES) for s in (0, 1)}
    occupied = {(m, s): Occupancy() for m in range(MODULES) for s in (0, 1)}

    def add(module, side, first, charges):
        if occupied[(module, side)].take(first, len(charges)):
            clusters[(module, side)].append((first, charges))
            return True
        return False

    def charges(width):
        return [rng.randint(8, 45) for _ in range(width)]

    for module in range(MODULES):
        for _ in range(rng.randint(*tracks)):
            region = rng.choice(regions)
            first = 16 * region + rng.randint(0, 9)
            width = rng.randint(5, 6) if rng.random() < wide_rate else rng.randint(1, 4)
            q_a = charges(width)
            scale = rng.uniform(0.85, 1.15)
            q_b = [max(1, min(63, int(q * scale))) for q in q_a]
            if width > 1 and rng.random() < 0.3:
                q_b = q_b[:-1]
            elif rng.random() < 0.3:
                q_b = q_b + [rng.randint(2, 6)]
            if add(module, 0, first, q_a):
                add(module, 1, first + rng.randint(-1, 2), q_b)
        if rng.random() < edge_rate:
            add(module, rng.randint(0, 1), rng.randint(0, 5), charges(rng.randint(1, 2)))
            receiver = (module + 1) % MODULES
            add(receiver, rng.randint(0, 1), rng.randint(1017, 1022), charges(rng.randint(1, 2)))
        if rng.random() < edge_rate:
            first = rng.randint(1012, 1019)
            add(module, 0, first, charges(2))
            add(module, 1, first + 1, charges(2))
        for side in (0, 1):
            for _ in range(rng.randint(*noise)):
                add(module, side, 16 * rng.choice(regions) + rng.randint(0, 12), charges(1))

    for (module, side), items in clusters.items():
        cycle = start + rng.randint(0, 3)
        final = None
        for first, qs in sorted(items):
            if cycle + len(qs) >= start + length - 2:
                break
            cycle = sched.cluster(cycle, module, side, first, qs)
            final = cycle - 1
            cycle += rng.randint(0, 2)
        if final is not None and rng.random() < 0.5:
            sched.end(final, module, side)
        else:
            sched.end(start + length - 1, module, side)


def opening(case, title):
    """Title, then the transform tables of every segment the case uses."""
    case.note(title)
    case.rd_mode_set(1)
    case.idle(16)
    case.segment_tables()


# Cases

def case_workload(case):
    opening(case, "workload: design occupancy, full point queue, backed-up window")
    case.set_first_segment(SEG_SUBSEQUENCE)
    rng = random.Random(1002 + case.seed_offset)

    case.note("phase 1: design occupancy, rd_ready 3/4 of the cycles")
    case.rd_mode_set(2, duty=12, seed=0x1D2B)
    sched = case.schedule()
    sched.end_all(1)
    for i in range(14):
        design_event(sched, rng, 4 + EVENT_CYCLES * i, noise=(0, 2))
    case.play(sched, tail=20)

    case.note("phase 2: rd_ready low until the point queue is full and the partitions drop")
    case.rd_mode_set(0)
    sched = case.schedule()

    def level_check(c):
        check(len(c.chip.top.queue) == 1027, "point queue not full when QUEUE_LEVEL is read")
        c.ahb(False, QUEUE_LEVEL, exp0=1027, mask=0x7FF, cmp=CMP_EXACT, blocking=False)

    events = 48
    for i in range(events):
        design_event(sched, rng, EVENT_CYCLES * i, tracks=(6, 9), noise=(0, 2))
    sched.action(EVENT_CYCLES * (events - 2), level_check)
    case.play(sched, tail=20)
    check(len(case.chip.top.queue) == 1027, "point queue not full after phase 2")
    check(any(p.counts[4] for p in case.chip.parts), "no point dropped in phase 2")

    case.note("phase 3: drain at one point a cycle")
    case.wait_ahb()
    case.rd_mode_set(1)
    case.settle()
    case.idle(1100)

    case.note("phase 4: every partition at one pair a cycle, rd_ready high, window of 200 cycles")
    sched = case.schedule()
    burst = 260
    for module in range(MODULES):
        for i in range(burst):
            q = rng.randint(12, 60)
            sched.hit(4 + i, module, 0, 10 + 2 * i, q)
            sched.hit(4 + i, module, 1, 10 + 2 * i, q)
    sched.end_all(4 + burst + 2)
    backed = []

    def start_window(c):
        c.window(True)
        backed.append(c.edge)

    def stop_window(c):
        c.window(False)
        backed.append(c.edge)

    sched.action(60, start_window)
    sched.action(260, stop_window)
    skid_empty = []

    def watch(c):
        if backed and len(backed) == 1 and not all(c.chip.top.skid):
            skid_empty.append(c.edge)

    for cycle in range(60, 260):
        sched.action(cycle, watch)
    case.play(sched, tail=40)
    check(not skid_empty, "a partition ran dry in the measured window")
    stores = [e for e, _ in case.chip.store_log if backed[0] < e <= backed[1]]
    check(len(stores) == backed[1] - backed[0], "model does not store one point a cycle in the window")

    case.tolerated = {"output_full_pop"}
    case.finish(subsequence_modules=range(MODULES))


def case_latency(case):
    opening(case, "latency: sparse input with idle cycles, four probes")
    case.note("R6: each latency counts from the later hit of its pair to rd_valid, in edges")
    case.note("probe 0: unsplit local pair, later hit on side a")
    case.note("probe 1: split cluster with W 1 and T 2, sub-cluster 0 completes the pair")
    case.note("probe 2: pair completed by an unsplit copy from module 0 in module 1")
    case.note("probe 3: pair completed by a split copy (W 1, T 2) from module 1 in module 2")
    case.note("R12: probes 2 and 3 cross the link, head, tail and assembly stage")
    case.cfg(0, 400 >> 4, angle(1, 2))
    case.cfg(1, 0, angle(1, 2))
    sched = case.schedule()
    sched.end_all(1)

    sched.hit(5, 0, 1, 300, 30)
    sched.hit(20, 0, 0, 301, 30)
    sched.mark(20, 0)
    sched.end_all(40)

    sched.hit(50, 0, 1, 400, 30)
    sched.cluster(60, 0, 0, 400, [30, 5, 55, 9])
    sched.mark(60, 1)
    sched.end_all(90)

    sched.hit(100, 1, 1, 1022, 30)
    sched.hit(120, 0, 0, 3, 30)
    sched.mark(120, 2)
    sched.end_all(150)

    sched.hit(160, 2, 1, 1023, 30)
    sched.cluster(180, 1, 0, 0, [30, 5, 55, 9])
    sched.mark(180, 3)
    sched.end_all(210)

    case.play(sched, tail=60)
    case.probe(0, 0)
    case.probe(1, 0)
    case.probe(2, 1)
    case.probe(3, 2)
    report = case.latency_report()
    check([r[1] for r in report] == [16, 18, 19, 21], "model latencies %s" % report)
    case.finish()


def first_segment(case):
    return min(case.plan) if case.plan else 0


def long_event(sched, start, cycles, rng, skip=()):
    """Single strips on both sides of one module a cycle in turn, which pair, then last.
    Every fifth cycle is empty, so the top takes the points as they come."""
    for i in range(cycles):
        module = i % 5
        if module == MODULES:
            continue
        q = rng.randint(15, 50)
        for side in (0, 1):
            if (module, side) not in skip:
                sched.hit(start + i, module, side, 40 + 2 * i, q)
    sched.end_all(start + cycles + 1, skip=skip)


def case_resets(case):
    opening(case, "resets: fabric, core and both in mid-traffic, 200 ns each")
    rng = random.Random(2002 + case.seed_offset)
    case.note("the run starts from both resets at 200 ns; plusargs may randomize the start state")
    sched = case.schedule()
    sched.end_all(1)
    for i in range(4):
        design_event(sched, rng, 4 + 48 * i, length=48, tracks=(3, 5))
    case.rd_mode_set(2, duty=10, seed=0x3C1)
    case.play(sched, tail=20)

    case.note("R5: fabric reset in mid-traffic, points and counters go on unchanged")
    case.note("access in the first fabric cycle after it: ID read, then a table read")

    def fabric_reset(c):
        c.reset(core=False, fabric=True, offset_ps=4100)
        c.ahb(False, 0x0000, exp0=ID_VALUE, cmp=CMP_EXACT, blocking=False, after_reset=True)
        segment = first_segment(c)
        c.ahb(False, table_address(1, segment), exp0=c.chip.top.tables[1][segment],
              cmp=CMP_EXACT, resp=RESP_ANY, blocking=False)

    sched = case.schedule()
    long_event(sched, 2, 70, rng)
    sched.action(30, fabric_reset)
    for i in range(2):
        design_event(sched, rng, 76 + 48 * i, length=48, tracks=(3, 5))
    case.play(sched, tail=20)
    case.wait_ahb()
    case.settle()

    case.note("N4: core reset in mid-traffic with module 0 side a one event ahead of side b")
    case.note("STATUS[0] reads 1 and counters read 0 during it, rd_valid stays low")
    case.note("after it each side drops its hits up to its first last, then pairing resumes")
    case.segment(SEG_PREFIX)
    sched = case.schedule()
    design_event(sched, rng, 2, length=48, tracks=(3, 5))
    sched.hit(54, 0, 0, 30, 40)
    sched.end(58, 0, 0)
    long_event(sched, 62, 70, rng)

    def core_reset(c):
        c.reset(core=True)

    def during(c):
        c.ahb(False, 0x0004, exp0=1, mask=1, cmp=CMP_EXACT, blocking=False)
        c.ahb(False, count_address(0, 0), exp0=0, cmp=CMP_EXACT, blocking=False)
        c.ahb(False, count_address(2, 1), exp0=0, cmp=CMP_EXACT, blocking=False)
        segment = first_segment(c)
        c.ahb(False, table_address(0, segment), exp0=c.chip.top.tables[0][segment],
              cmp=CMP_EXACT, resp=RESP_ANY, blocking=False, after_reset=True)

    def switch(c):
        c.segment(SEG_EXACT, drain=False)

    sched.action(86, core_reset)
    sched.action(94, during)
    sched.action(88, switch)
    t = 136
    sched.hit(t + 6, 0, 1, 300, 31)
    sched.end(t + 8, 0, 1)
    sched.end_all(t + 8, skip=[(0, 1), (0, 0)])
    sched.hit(t + 20, 0, 0, 400, 30)
    sched.hit(t + 20, 0, 1, 401, 33)
    sched.end(t + 32, 0, 0)
    sched.end(t + 32, 0, 1)
    for module in range(1, MODULES):
        sched.hit(t + 22, module, 0, 500 + module, 25)
        sched.hit(t + 23, module, 1, 501 + module, 27)
    sched.end_all(t + 30, skip=[(0, 0), (0, 1)])
    sched.end_all(t + 40, skip=[(0, 0), (0, 1)])
    sched.end(t + 46, 0, 0)
    sched.end(t + 46, 0, 1)
    for i in range(3):
        design_event(sched, rng, t + 50 + 48 * i, length=48, tracks=(3, 5))
    case.play(sched, tail=20)
    case.wait_ahb()
    recovered = [p for p in pairs_of(case, 0) if p[0].first == 400]
    check(len(recovered) == 1, "pairing does not recover after the core reset")
    lost = [p for p in pairs_of(case, 0) if p[1].first == 300]
    check(not lost, "side b's event after the reset should be unpaired")

    case.note("both resets together in mid-traffic, then an access in the first cycle")
    case.segment(SEG_PREFIX)

    def both(c):
        c.reset(core=True, fabric=True, offset_ps=5300)
        segment = first_segment(c)
        c.ahb(False, table_address(2, segment), exp0=c.chip.top.tables[2][segment],
              cmp=CMP_EXACT, resp=RESP_ANY, blocking=False, after_reset=True)

    sched = case.schedule()
    long_event(sched, 2, 70, rng)
    sched.action(30, both)
    sched.action(32, switch)
    for i in range(3):
        design_event(sched, rng, 76 + 48 * i, length=48, tracks=(3, 5))
    case.play(sched, tail=20)
    case.wait_ahb()
    case.settle()

    case.note("fabric reset with traffic stopped: counters read in the first fabric cycle after it")
    for module, kind in ((3, 0), (0, 1), (2, 0)):
        case.fabric_reset_count(module, kind)
    case.fabric_reset_count(0)
    case.finish()


def case_bridge(case):
    opening(case, "bridge: register map, ERROR in core reset, resets swept over a transfer")
    entry = 0x47
    case.note("register map: ID, STATUS, counters, unmapped and read-only addresses")
    case.read(0x0000, ID_VALUE)
    case.read(0x0004, 0)
    case.ahb(True, 0x0000, wdata=0x12345678)
    case.read(0x0000, ID_VALUE)
    for address in (0x0008, 0x00FC, 0x0184, 0x0200, 0x0FFC, 0x4000, 0x8000, 0xFFFC):
        case.ahb(True, address, wdata=0xFFFFFFFF)
        case.read(address, 0)
    for kind in range(8):
        case.read(count_address(3, kind), 0)
    case.read(COUNT_BASE + 4 * 32, 0)
    case.ahb(True, count_address(1, 2), wdata=0xFFFF)
    case.read(count_address(1, 2), 0)

    case.note("core side: table write and read-back, unmapped and write-only addresses")
    for table in range(3):
        for e in (0x00, 0x55, 0xAA, 0xFF, entry):
            value = (0x13579BDF * (table + 3) + e * 0x01010101) & 0xFFFFFFFF
            case.table(table, e, value)
    for table in range(3):
        for e in (0x00, 0x55, 0xAA, 0xFF, entry):
            case.read(table_address(table, e), case.chip.top.tables[table][e])
    for address in (0x1000, part_cfg_address(2, 66), part_cfg_address(3, 127), 0x1800, 0x1FFC,
                    0x2C00, 0x2FFC, 0x3004, 0x3FFC):
        case.read(address, 0)
    case.ahb(True, QUEUE_LEVEL, wdata=0x7FF)
    case.read(QUEUE_LEVEL, 0)
    case.ahb(True, 0x2C00 + 4 * entry, wdata=0xDEADBEEF)
    case.ahb(True, 0x3004, wdata=0xDEADBEEF)
    for table in range(3):
        case.read(table_address(table, entry), case.chip.top.tables[table][entry])

    case.note("core reset: STATUS[0] reads 1 and a counter reads 0 during it")
    case.reset(core=True, offset_ps=4000)
    case.idle(8)
    case.ahb(False, 0x0004, exp0=1, mask=1, cmp=CMP_EXACT, blocking=False)
    case.ahb(False, count_address(0, 0), exp0=0, cmp=CMP_EXACT, blocking=False)
    case.wait_ahb()
    case.idle(60)
    case.note("core-side write, then read, 100 ns into a core reset: both end with ERROR")
    old = case.chip.top.tables[0][0x55]
    case.reset(core=True, offset_ps=4000)
    case.idle(8)
    case.ahb(True, table_address(0, 0x55), wdata=0x0BADF00D, resp=RESP_ERROR, blocking=False)
    case.wait_ahb()
    case.idle(60)
    case.reset(core=True, offset_ps=4000)
    case.idle(8)
    case.ahb(False, table_address(1, 0x55), resp=RESP_ERROR, blocking=False)
    case.wait_ahb()
    case.idle(60)
    case.read(table_address(0, 0x55), old)
    case.read(0x0004, 0, mask=1)

    case.note("R5: core reset swept over every core cycle of a table write")
    case.sweep(False, table_address(0, entry), case.chip.top.tables[0][entry], 0xC0DE0000, 40)
    case.note("R5: fabric reset swept over every fabric cycle of a table write")
    case.sweep(True, table_address(1, entry), case.chip.top.tables[1][entry], 0xFAB00000, 24)
    case.idle(40)

    case.note("fabric reset with another slave as the bus default: hreadyout high in reset, and a")
    case.note("table write, then a read, at each of the first three fabric edges after the pin rises")
    places = ((0, 0x12), (1, 0x9C), (2, 0xE7))
    for edge, (table, e) in enumerate(places, 1):
        case.fabric_reset_access(edge, True, table, e, 0xA5000000 | (edge << 16) | (table << 8) | e)
    for edge, (table, e) in enumerate(places[1:] + places[:1], 1):
        case.fabric_reset_access(edge, False, table, e)

    case.note("core resets while an eviction counter at 341 (Gray 0x01FF) is read in every fabric cycle")
    case.core_reset_count(20, 341)
    case.finish()


def second_pair_alone(case):
    """Two pairs in one cycle leave one in the pair queue, and a side-b pair follows
    alone in the next cycle. With k 0 only equal charges pair."""
    case.note("every module: two pairs in one cycle, then a side-b pair alone behind them")
    case.cfg_all(64, 0)
    sched = case.schedule()
    sched.end_all(1)
    for module in range(MODULES):
        sched.hit(3, module, 0, 600, 20)
        sched.hit(5, module, 0, 602, 30)
        sched.hit(7, module, 1, 601, 50)
        sched.hit(12, module, 0, 604, 50)
        sched.hit(12, module, 1, 603, 20)
        sched.hit(13, module, 1, 605, 30)
    sched.end_all(30)
    case.play(sched, tail=40)
    case.settle()
    for part in case.chip.parts:
        log = part.pairs_log[-3:]
        firsts = [(a.first, b.first) for _, (a, b) in log]
        check(firsts == [(604, 601), (600, 603), (602, 605)], "second pair: %s" % firsts)
        check(log[0][0] == log[1][0] == log[2][0] - 1, "second pair: timing")


def flush_eviction(case):
    """Both sides hold eight unpaired entries when their own last finishes the event, and
    the next hit of each side, one cycle after that last, evicts the oldest entry in the
    cycle in which the flush frees it. The neighbors finish the event earlier. Before
    that, `slot` entries of another charge come first and are then paired away, so the
    oldest entry is the one written after them."""
    case.note("eviction of an entry in the cycle in which its event is flushed, both sides")
    case.note("it counts as evicted and not as unpaired; the neighbor has finished earlier")
    case.note("0 to 7 entries paired away first put the oldest entry in every place")
    case.cfg_all(64, 0)
    case.cfg_all(65, 63)
    for slot in range(case.depth):
        for group in ((0, 2), (1, 3)):
            before = [p.counts[:] for p in case.chip.parts]
            notes = len(case.chip.notes)
            sched = case.schedule()
            sched.end_all(1)
            for module in range(MODULES):
                if module not in group:
                    sched.end(16, module, 0)
                    sched.end(16, module, 1)
                    continue
                cycle = 3
                strip = 100
                for i in range(slot):
                    sched.hit(cycle, module, 0, strip, 20)
                    sched.hit(cycle, module, 1, strip, 25)
                    cycle += 2
                    strip += 3
                sched.hit(cycle, module, 0, strip, 10)
                sched.hit(cycle, module, 1, strip, 50)
                cycle += 4
                strip += 3
                for i in range(slot):
                    sched.hit(cycle, module, 0, strip, 25)
                    sched.hit(cycle, module, 1, strip, 20)
                    cycle += 2
                    strip += 3
                cycle = max(cycle + 4, 36)
                for i in range(case.depth - 1):
                    sched.hit(cycle, module, 0, strip, 10)
                    sched.hit(cycle, module, 1, strip, 50)
                    cycle += 2
                    strip += 3
                sched.end(cycle + 2, module, 0)
                sched.end(cycle + 2, module, 1)
                sched.hit(cycle + 3, module, 0, 500, 30)
                sched.hit(cycle + 3, module, 1, 500, 55)
            sched.end_all(72)
            case.play(sched, tail=40)
            case.settle()
            flagged = {(m, text) for _, m, kind, text in case.chip.notes[notes:]
                       if kind == "evict_flushing_entry"}
            for module in group:
                check(flagged >= {(module, "side 0"), (module, "side 1")},
                      "flush eviction: module %d" % module)
                counts = case.chip.parts[module].counts
                check(counts[2] - before[module][2] == 2, "flush eviction: evictions in module %d" % module)
    case.cfg_all(64, 4)
    case.cfg_all(65, 8)


def tie_storm(case, rng):
    """Single strips on both sides with k 0 and D 63, so every stored entry of the other
    side with the same charge ties and the oldest wins. In a storm, with one charge,
    entries pile up on one side and then the other. In a rotation one side gets a long
    run of unmatched strips, each evicting the oldest entry, and the odd strip on the
    other side takes the oldest entry of its charge, which leaves holes out of age order.
    Each module's first strips also reach its neighbor as copies, so up to four local
    and four foreign entries come before the run and move it through every slot."""
    case.note("tie storm: k 0, D 63, one charge, entries taken oldest first on both sides")
    case.note("rotations: long runs of unmatched strips on one side, each evicting the oldest")
    case.note("in a rotation three charges let the other side take entries out of age order")
    case.note("edge strips first, kept locally and as copies next door, shift the entries' places")
    case.cfg_all(64, 0)
    case.cfg_all(65, 63)
    for event in range(32):
        sched = case.schedule()
        sched.end_all(1)
        for module in range(MODULES):
            for side in (0, 1):
                for i in range(rng.randint(0, 4)):
                    sched.hit(2 + 2 * i + side, module, side, 2 * i, 5 + 4 * i + side)
            strip = [100, 100]
            cycle = 14 + rng.randint(0, 8)
            mode = rng.choice(("storm", 0, 1))
            while cycle < 84 and max(strip) < 156:
                if mode == "storm":
                    heavy = rng.random() < 0.5
                    run = rng.randint(2, 9)
                else:
                    heavy = mode == 1
                    run = 1
                for _ in range(run):
                    if cycle >= 90:
                        break
                    side = 1 if heavy else 0
                    if rng.random() < (0.25 if mode == "storm" else 0.15):
                        side = 1 - side
                    if strip[side] < 156:
                        charge = 30 if mode == "storm" else rng.choice((30, 30, 31, 32))
                        sched.hit(cycle, module, side, strip[side], charge)
                        strip[side] += 2
                    if mode == "storm" and rng.random() < 0.3 and strip[1 - side] < 156:
                        sched.hit(cycle, module, 1 - side, strip[1 - side], 30)
                        strip[1 - side] += 2
                    cycle += rng.randint(1, 3)
        sched.end_all(90)
        case.play(sched, tail=30)
    case.settle()
    case.cfg_all(64, 4)
    case.cfg_all(65, 8)


def odd_fraction(case):
    """k 1 in module 0, so that the odd bit of k scales both sums. Side a has Q 32, whose
    upper limit is 17 * 32 = 544. Side b's Q 35 and 36 (lower limits 525 and 540) pair
    with it in either order of arrival, and Q 37 (555) does not."""
    case.note("k 1 in module 0: Q 32 pairs with Q 35 and 36 in either order, not with 37")
    case.cfg(0, 64, 1)
    sched = case.schedule()
    sched.end_all(1)
    sched.hit(3, 0, 0, 300, 32)
    sched.hit(6, 0, 1, 301, 35)
    sched.hit(10, 0, 1, 320, 36)
    sched.hit(13, 0, 0, 321, 32)
    sched.hit(16, 0, 0, 340, 32)
    sched.hit(19, 0, 1, 341, 37)
    sched.end_all(30)
    before = len(case.chip.parts[0].pairs_log)
    unpaired = case.chip.parts[0].counts[1]
    case.play(sched, tail=40)
    case.settle()
    firsts = [(a.first, b.first) for _, (a, b) in case.chip.parts[0].pairs_log[before:]]
    check(firsts == [(300, 301), (321, 320)], "odd k: pairs %s" % firsts)
    check(case.chip.parts[0].counts[1] - unpaired == 2, "odd k: Q 37 paired")
    case.cfg(0, 64, 4)


def case_window(case):
    opening(case, "window: same-cycle rule, search order, ties, limits, eviction")
    sched = case.schedule()
    sched.end_all(1)
    marks = {}

    def here(name):
        def record(c):
            marks[name] = len(c.chip.parts[0].pairs_log)
        return record

    case.note("R1: side a 200,201 and side b 201,202 in one event give one point")
    t = 10
    sched.action(t, here("r1"))
    sched.cluster(t, 0, 0, 200, [20, 22], last=True)
    sched.cluster(t, 0, 1, 201, [21, 20], last=True)
    sched.end_all(t + 1, skip=[(0, 0), (0, 1)])

    case.note("side a prefers a stored entry over the same-cycle newcomer")
    t = 40
    sched.action(t, here("prefer"))
    sched.hit(t + 5, 0, 1, 300, 40)
    sched.hit(t + 12, 0, 0, 301, 40)
    sched.hit(t + 12, 0, 1, 303, 30)
    case.note("side a finds nothing, side b pairs with a stored side-a entry")
    sched.hit(t + 15, 0, 0, 400, 30)
    sched.hit(t + 22, 0, 0, 500, 30)
    sched.hit(t + 22, 0, 1, 401, 32)
    case.note("ties: the older entry wins, and an entry beats the newcomer")
    sched.hit(t + 24, 0, 1, 600, 40)
    sched.hit(t + 27, 0, 1, 603, 40)
    sched.hit(t + 32, 0, 0, 601, 40)
    sched.hit(t + 34, 0, 1, 700, 44)
    sched.hit(t + 40, 0, 0, 701, 40)
    sched.hit(t + 40, 0, 1, 702, 36)
    case.note("two pairs in one cycle leave side a's pair first")
    sched.hit(t + 43, 0, 0, 800, 20)
    sched.hit(t + 44, 0, 1, 801, 50)
    sched.hit(t + 52, 0, 0, 806, 50)
    sched.hit(t + 52, 0, 1, 807, 20)
    sched.end_all(t + 60)

    case.note("charge fraction and overlap at their limits")
    t = 110
    sched.action(t, here("limits"))
    sched.hit(t + 3, 0, 0, 100, 50)
    sched.hit(t + 5, 0, 1, 101, 30)
    sched.hit(t + 8, 0, 0, 120, 51)
    sched.hit(t + 10, 0, 1, 121, 30)
    sched.hit(t + 13, 0, 0, 140, 40)
    sched.hit(t + 15, 0, 1, 148, 40)
    sched.hit(t + 17, 0, 0, 160, 40)
    sched.hit(t + 19, 0, 1, 169, 40)
    sched.end_all(t + 30)

    depth = case.depth
    case.note("eviction: %d unmatched side-a entries, then partners of the first two" % (depth + 1))
    t = 150
    sched.action(t, here("evict"))
    for i in range(depth + 1):
        sched.hit(t + 2 + 2 * i, 0, 0, 200 + 10 * i, 30)
    u = t + 4 + 2 * (depth + 1)
    sched.hit(u, 0, 1, 201, 30)
    sched.hit(u + 2, 0, 1, 211, 30)
    sched.end_all(u + 10)

    case.note("both sides full: two evictions in one cycle, then %d entries flushed at once" % (2 * depth))
    t = u + 14
    sched.action(t, here("both"))
    for i in range(depth + 1):
        sched.hit(t + 2 + 2 * i, 0, 0, 300 + 10 * i, 10)
        sched.hit(t + 2 + 2 * i, 0, 1, 305 + 10 * i, 40)
    end_both = t + 6 + 2 * (depth + 1)
    sched.end_all(end_both)

    case.note("N5: three unpaired entries of one event flushed together in module 3")
    t = end_both + 4
    sched.hit(t + 2, 3, 0, 250, 30)
    sched.hit(t + 4, 3, 0, 270, 30)
    sched.hit(t + 6, 3, 1, 290, 30)
    sched.end_all(t + 12)
    case.play(sched, tail=60)

    log = case.chip.parts[0].pairs_log
    firsts = [(p[0].first, p[1].first) for _, p in log]
    check((200, 201) in firsts, "R1 gives no pair")
    check((301, 300) in firsts and (400, 401) in firsts, "search order not as intended")
    check((601, 600) in firsts and (701, 700) in firsts, "ties not as intended")
    i = firsts.index((806, 801))
    check(firsts[i + 1] == (800, 807) and log[i][0] == log[i + 1][0], "two pairs not in one cycle")
    check((100, 101) in firsts and (120, 121) not in firsts, "charge fraction limit")
    check((140, 148) in firsts and (160, 169) not in firsts, "overlap limit")
    check((210, 211) in firsts and (200, 201) not in firsts[marks["evict"]:], "eviction")
    check(case.chip.parts[0].counts[2] == 1 + 2, "evictions")
    check(case.chip.parts[3].counts[1] == 3, "three flushed entries")
    check(("unpaired", 3) in [(k, n) for _, k, n in case.chip.parts[3].multi_log], "three flushed at once")
    check(("evicted", 2) in [(k, n) for _, k, n in case.chip.parts[0].multi_log], "two evictions at once")
    case.settle()
    second_pair_alone(case)
    tie_storm(case, random.Random(8008 + case.seed_offset))
    flush_eviction(case)
    case.tolerated |= {"evict_flushing_entry"}
    case.settle()
    odd_fraction(case)
    case.finish()


def queue_fill(case):
    """Senders put eight one-strip copies a side into the transmit queue while the
    receiver holds their high-edge partners, one of exactly equal charge each."""
    case.note("transmit queue: rounds of 8 copies from strips 0 to 7 of one side, then of both")
    case.note("side a and side b are each written at all 8 places, and all 8 are held at once")
    case.note("each copy pairs in the receiver with the one high-edge entry of equal charge")
    for module in range(MODULES):
        case.cfg(module, 0, angle(1, 0))
        case.cfg(module, 63, angle(1, 0))
    start = [len(p.tx_log) for p in case.chip.parts]
    for sides in ((0,), (0,), (1,), (1,), (0, 1)):
        for senders in ((0, 2), (1, 3)):
            sched = case.schedule()
            sched.end_all(1)
            for sender in senders:
                receiver = (sender + 1) % MODULES
                for side in sides:
                    base = 40 if side == 0 else 10
                    sched.cluster(3, receiver, 1 - side, 1016, [base + i for i in range(8)])
                    sched.cluster(16 + side, sender, side, 0, [base + i for i in range(8)])
            sched.end_all(40)
            case.play(sched, tail=60)
            case.settle()

    # Each side's copy has been written at each of the eight queue places
    for module, part in enumerate(case.chip.parts):
        places = set()
        count = start[module]
        for _, side, depth in part.tx_log[start[module]:]:
            places.add((count % 8, side))
            count += 1
        check(len(places) == 16, "queue fill: module %d wrote only %s" % (module, sorted(places)))
        check(max(depth for _, _, depth in part.tx_log[start[module]:]) == 8,
              "queue fill: module %d never held 8 copies" % module)


def large_copies(case):
    """Copies with charge sums of 512 and more pair with a 16-strip high-edge cluster."""
    case.note("large copies: Q of 1023 and 1071 from side b, 567 and 1020 from side a")
    for module in range(MODULES):
        case.cfg(module, 0, angle(15, 2))
        case.cfg(module, 63, angle(15, 2))
    for side, sums in ((1, ([60, 61, 60, 61, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 61, 60], [63] * 17)),
                       (0, ([63] * 9, [60] * 17))):
        for charges in sums:
            total = sum(charges)
            sched = case.schedule()
            sched.end_all(1)
            for module in range(MODULES):
                sched.cluster(3, module, side, 0, charges)
                sched.cluster(30, module, 1 - side, 1008, [min(63, (total + 8) // 16)] * 16)
            sched.end_all(60)
            case.play(sched, tail=60)
            case.settle()
            for part in case.chip.parts:
                copy = part.pairs_log[-1][1][side]
                check(copy.copy and copy.q_sum == total, "large copies: Q %d did not pair" % total)


def upper_slots(case):
    """Module 0 side b holds copies from module 3 and its own entries together, which puts
    an entry in each of the window's upper slots. A newcomer takes the first free slot, so
    copies written after six local entries sit in slots 6 to 8, and copies written first
    push the local entries up to slot 7 or, with one evicted, to slot 10. With k 0 and
    D 63 only equal charges pair, and a side-a strip at 1000 overlaps every copy."""
    case.note("module 0 side b: copies from module 3 and local entries in the upper slots")
    case.cfg(0, 64, 0)
    case.cfg(0, 65, 63)
    case.cfg(0, 20, angle(15, 2))

    case.note("copy of equal charge behind six local entries, side a at 1000 is no high edge")
    sched = case.schedule()
    sched.end_all(1)
    for i in range(6):
        sched.hit(3 + 2 * i, 0, 1, 100 + 10 * i, 50 + i)
    for i in range(3):
        sched.hit(20 + 2 * i, 3, 1, 2 * i, 20 + i)
    sched.hit(60, 0, 0, 1000, 22)
    sched.end_all(70)
    before = len(case.chip.parts[0].pairs_log)
    case.play(sched, tail=40)
    case.settle()
    check(len(case.chip.parts[0].pairs_log) == before, "upper slots: a copy paired off the high edge")

    case.note("four copies, then seven local entries in an odd event, the last pairs from side a")
    sched = case.schedule()
    sched.end_all(1)
    if sched.event[0][1] % 2 == 0:
        sched.end_all(20)
    check(all(tag == sched.event[0][1] for pair in sched.event for tag in pair), "upper slots: events apart")
    for i in range(4):
        sched.hit(24 + 2 * i, 3, 1, 2 * i, 20 + i)
    for i in range(7):
        sched.hit(60 + 2 * i, 0, 1, 100 + 10 * i, 50 + i)
    sched.hit(80, 0, 0, 161, 56)
    sched.end_all(90)
    before = len(case.chip.parts[0].pairs_log)
    evicted = case.chip.parts[0].counts[2]
    case.play(sched, tail=40)
    case.settle()
    pairs = [(a.first, b.first, a.tag) for _, (a, b) in case.chip.parts[0].pairs_log[before:]]
    check(len(pairs) == 1 and pairs[0][:2] == (161, 160) and pairs[0][2] % 2 == 1, "upper slots: %s" % pairs)
    check(case.chip.parts[0].counts[2] - evicted == 1, "upper slots: eviction")

    case.note("two copies, five local strips and a 15-strip cluster of 63s, S 6615, paired whole")
    sched = case.schedule()
    sched.end_all(1)
    for i in range(2):
        sched.hit(3 + 2 * i, 3, 1, 2 * i, 20 + i)
    for i in range(5):
        sched.hit(40 + 2 * i, 0, 1, 100 + 10 * i, 50 + i)
    sched.cluster(52, 0, 1, 320, [63] * 15)
    sched.cluster(72, 0, 0, 320, [63] * 15)
    sched.end_all(95)
    before = len(case.chip.parts[0].pairs_log)
    case.play(sched, tail=40)
    case.settle()
    pairs = [(a.first, b.first, b.s_sum) for _, (a, b) in case.chip.parts[0].pairs_log[before:]]
    check(pairs == [(320, 320, 6615)], "upper slots: wide pair %s" % pairs)

    case.cfg(0, 64, 4)
    case.cfg(0, 65, 8)
    case.cfg(0, 20, angle(3, 1))


def case_edge(case):
    opening(case, "edge: edge zone, module boundary, wide copy, link back-up")
    case.cfg(0, 0, angle(15, 2))
    case.cfg(2, 0, angle(1, 0))
    sched = case.schedule()
    sched.end_all(1)

    case.note("R2: tracks inside the high-edge zone and across its border pair locally")
    t = 4
    sched.hit(t + 2, 2, 0, 1014, 20)
    sched.cluster(t + 2, 2, 1, 1013, [20, 25])
    sched.cluster(t + 3, 2, 0, 1015, [30, 12])
    sched.hit(t + 8, 2, 0, 1019, 33)
    sched.hit(t + 9, 2, 1, 1021, 30)
    case.note("R2 and R3: a copy from module 0 waits for module 1's high-edge partner")
    sched.hit(t + 2, 0, 0, 3, 30)
    for i in range(36):
        sched.hit(t + 4 + i, 1, 0, 100 + 3 * i, 20 + (i % 7))
    sched.hit(t + 44, 1, 1, 1022, 28)
    sched.end_all(t + 50)

    case.note("R3: a short event in module 1 stores its high-edge entry before the copy")
    t = 60
    sched.hit(t + 2, 1, 1, 1020, 25)
    sched.end(t + 3, 1, 1)
    sched.end(t + 3, 1, 0)
    sched.hit(t + 20, 0, 0, 3, 27)
    sched.end_all(t + 30, skip=[(1, 0), (1, 1)])

    case.note("N3: wide copy in two records, W 15, T 2, 17 strips from module 0 side b pair in module 1")
    t = 100
    sched.cluster(t + 2, 0, 1, 0, [15 + (i % 5) for i in range(17)])
    sched.cluster(t + 24, 1, 0, 1020, [60, 63, 62, 61])
    sched.end_all(t + 40)

    case.note("N2: copies back up, module 3 has local arrivals on both sides every cycle")
    case.note("module 2 sends 16 copies, drops two in one cycle, then its end-of-edge records")
    case.note("module 3 has more copies than foreign entries, evicts two a cycle and still flushes")
    t = 150
    for i in range(44):
        sched.hit(t + 2 + i, 3, 0, 20 + 2 * i, 20 + (i % 5))
        sched.hit(t + 2 + i, 3, 1, 600 + 2 * i, 50 + (i % 5))
    sched.cluster(t + 6, 2, 0, 0, [20 + i for i in range(8)])
    sched.cluster(t + 6, 2, 1, 0, [21 + i for i in range(8)])
    sched.end_all(t + 60)
    case.play(sched, tail=80)

    pairs1 = [(p[0].first, p[1].first, p[0].copy, p[1].copy) for p in pairs_of(case, 1)]
    check((1027, 1022, True, False) in pairs1, "boundary pair")
    check((1027, 1020, True, False) in pairs1, "copy after the entry")
    check((1020, 1024, False, True) in pairs1, "wide copy")
    check(any(p[1].width == 17 for p in pairs_of(case, 1)), "wide copy width")
    pairs2 = [(p[0].first, p[1].first) for p in pairs_of(case, 2)]
    check((1014, 1013) in pairs2 and (1019, 1021) in pairs2, "edge zone pairs")
    check(case.chip.parts[2].counts[5] >= 2 and case.chip.parts[3].counts[5] >= 2, "copy drops")
    check(case.chip.parts[3].counts[2] > 0, "evictions in module 3")
    check(("copy_drop", 2) in [(k, n) for _, k, n in case.chip.parts[2].multi_log], "two copy drops at once")
    check(("evicted", 2) in [(k, n) for _, k, n in case.chip.parts[3].multi_log], "evictions on both sides")
    check(case.chip.parts[3].counts[1] >= 2 * 4, "foreign entries flushed")

    case.settle()
    queue_fill(case)
    large_copies(case)
    case.settle()
    upper_slots(case)
    case.tolerated |= {"tx_full_pop"}
    case.finish()


def double_gap(case, module):
    """Both sides of `module` finish an event two ahead of its neighbor's side a and one
    ahead of its side b in the same cycle, which counts two gap errors at once. The other
    modules keep within one event of what they see, and all catch up afterwards."""
    case.note("N5: module %d, both sides two events ahead of the neighbor's side a, two gap "
              "errors in one cycle, one pulse a cycle" % module)
    sender = (module - 1) % MODULES
    others = [m for m in range(MODULES) if m not in (module, sender)]
    before = case.chip.parts[module].counts[6]
    logged = len(case.chip.parts[module].multi_log)
    sched = case.schedule()
    sched.end_all(1)
    sched.end(10, sender, 1)
    for other in others:
        sched.end(10, other, 0)
        sched.end(10, other, 1)
    sched.end(12, module, 0)
    sched.end(12, module, 1)
    sched.end(30, module, 0)
    sched.end(30, module, 1)
    sched.end(50, sender, 0)
    for other in [sender] + others:
        sched.end(60, other, 0)
        sched.end(60, other, 1)
    sched.end_all(80)
    case.play(sched, tail=40, allow_gap=True)
    part = case.chip.parts[module]
    check(part.counts[6] - before == 2, "double gap: module %d counts %d" % (module, part.counts[6] - before))
    check(("gap_error", 2) in [(k, n) for _, k, n in part.multi_log[logged:]], "double gap: not at once")


def link_lag_gap(case, apart, expected):
    """Modules 0 and 1 end an event on all four sides in one cycle, and module 1's side a
    ends the next one `apart` cycles later with no hits. Every stream keeps within one
    event, but module 0's end-of-edge records for the first event may still be on the
    link when module 1's side-a done tag moves on."""
    case.note("D1: module 1 side a ends the next event after %d cycles, gap errors %s" % (apart, expected))
    before = [part.counts[6] for part in case.chip.parts]
    sched = case.schedule()
    sched.end_all(2)
    sched.end(2 + apart, 1, 0)
    sched.end_all(30, skip=[(1, 0)])
    sched.end_all(50)
    case.play(sched, tail=40)
    counted = [part.counts[6] - before[module] for module, part in enumerate(case.chip.parts)]
    check(counted == expected, "link lag, %d cycles apart: gap errors %s" % (apart, counted))
    case.settle()
    counts = case.chip.counts()
    for module in range(MODULES):
        case.read(count_address(module, 6), counts[module][6])


def late_neighbor_records(case, module):
    """Both sides of `module` end four events in five cycles, the first with a lone
    strip on side a, while the other modules end the same four with no hits. The
    neighbor's end-of-edge records land four edges and more after each event ended,
    so the strip's event is finished only once they are in. A strip on side b at the
    same place and charge comes four events on, with the same tag, and must not pair."""
    case.note("module %d: lone side-a strip, then four events in five cycles, its neighbor's "
              "records behind" % module)
    case.note("flushed once its event has ended on all four streams, no pair four events on")
    part = case.chip.parts[module]
    others = [m for m in range(MODULES) if m != module]
    before = len(part.pairs_log)
    points = part.counts[0]
    unpaired = part.counts[1]
    seen = []

    def watch(c):
        entries = [e.sub.number for e in part.local[0] if e is not None and e.sub.first == 500]
        seen.append((part.done_numbers(), part.counts[1], entries))

    sched = case.schedule()
    t = 4
    sched.hit(t, module, 0, 500, 30, last=True)
    sched.end(t + 1, module, 1)
    for other in others:
        sched.end(t + 1, other, 0)
        sched.end(t + 1, other, 1)
    for cycle in range(t + 2, t + 5):
        sched.end_all(cycle)
    sched.hit(t + 35, module, 1, 500, 30, last=True)
    sched.end(t + 36, module, 0)
    for other in others:
        sched.end(t + 36, other, 0)
        sched.end(t + 36, other, 1)
    for cycle in range(t, t + 36):
        sched.action(cycle, watch)
    case.play(sched, tail=40)

    # The entry leaves in the first cycle in which its event is finished
    number = next(entries[0] for _, _, entries in seen if entries)
    flush = next(i for i, (_, count, _) in enumerate(seen) if count > unpaired)
    check(finished(number, seen[flush - 1][0]) and not any(finished(number, done) for done, _, _ in
                                                           seen[:flush - 1]),
          "late records: module %d flushes event %d off its finish" % (module, number))
    check(len(part.pairs_log) == before and part.counts[0] == points,
          "late records: module %d pairs across events" % module)
    check(part.counts[1] - unpaired == 2,
          "late records: module %d unpaired %d" % (module, part.counts[1] - unpaired))


def sides_step_together(case, module):
    """Side a of `module` runs one event ahead of side b, so at one edge side a ends
    the second event after a lone side-a strip while side b ends the first. The local
    done tags pass from one event apart to the next pair without both standing at the
    strip's next event, and the neighbor's records still trail."""
    case.note("module %d: side a one event ahead, both local done tags step at one edge" % module)
    part = case.chip.parts[module]
    others = [m for m in range(MODULES) if m != module]
    before = len(part.pairs_log)
    unpaired = part.counts[1]
    sched = case.schedule()
    t = 4
    sched.hit(t, module, 0, 500, 30, last=True)
    sched.end(t + 1, module, 0)
    sched.end(t + 1, module, 1)
    sched.end(t + 2, module, 0)
    sched.end(t + 2, module, 1)
    sched.end(t + 3, module, 1)
    sched.end(t + 4, module, 0)
    sched.end(t + 4, module, 1)
    for cycle in range(t + 1, t + 5):
        for other in others:
            sched.end(cycle, other, 0)
            sched.end(cycle, other, 1)
    sched.hit(t + 35, module, 1, 500, 30, last=True)
    sched.end(t + 36, module, 0)
    for other in others:
        sched.end(t + 36, other, 0)
        sched.end(t + 36, other, 1)
    case.play(sched, tail=40)
    check(len(part.pairs_log) == before, "sides together: module %d pairs across events" % module)
    check(part.counts[1] - unpaired == 2, "sides together: module %d unpaired" % module)


def neighbor_ahead_copy(case, module):
    """The neighbor of `module` runs one event ahead and sends an edge strip at the
    start of its next event, whose tag the local sides ended two events ago. The copy
    must wait for the local high-edge strip of that event."""
    case.note("module %d: copy from a neighbor one event ahead waits for its partner" % module)
    part = case.chip.parts[module]
    sender = (module - 1) % MODULES
    ahead = [sender, (module - 2) % MODULES]
    behind = [module, (module + 1) % MODULES]
    before = len(part.pairs_log)
    sched = case.schedule()
    t = 4
    sched.end_all(t)
    for m in ahead:
        sched.end(t + 2, m, 0)
        sched.end(t + 2, m, 1)
    sched.hit(t + 4, sender, 1, 2, 30)
    for m in behind:
        sched.end(t + 36, m, 0)
        sched.end(t + 36, m, 1)
    sched.hit(t + 46, module, 0, 1022, 30)
    for m in ahead:
        sched.end(t + 48, m, 0)
        sched.end(t + 48, m, 1)
    sched.end_all(t + 56, skip=[(m, side) for m in ahead for side in (0, 1)])
    sched.end_all(t + 64)
    case.play(sched, tail=40)
    pairs = [(a.first, b.first, b.copy) for _, (a, b) in part.pairs_log[before:]]
    check(pairs == [(1022, 1026, True)], "neighbor ahead: module %d pairs %s" % (module, pairs))


def copy_after_reset(case, module):
    """After a core reset the neighbor of `module` ends its first event at once and
    sends an edge strip in the next, tag 3, while both local done tags are still
    unknown. The copy must wait for the local high-edge strip of its event."""
    case.note("module %d: copy of tag 3 before the local sides' first last after a core reset" % module)
    sender = (module - 1) % MODULES
    ahead = [sender, (module - 2) % MODULES]
    behind = [module, (module + 1) % MODULES]
    sched = case.schedule()
    for cycle in range(2, 2 + (2 - case.events[module][0]) % 4):
        sched.end_all(cycle)
    case.play(sched, tail=20)
    case.settle()
    case.reset(core=True)
    case.idle(40)

    sched = case.schedule()
    t = 4
    for m in ahead:
        sched.end(t, m, 0)
        sched.end(t, m, 1)
    sched.hit(t + 2, sender, 1, 2, 30)
    for m in behind:
        sched.end(t + 30, m, 0)
        sched.end(t + 30, m, 1)
    sched.hit(t + 36, module, 0, 1022, 30)
    for m in ahead:
        sched.end(t + 38, m, 0)
        sched.end(t + 38, m, 1)
    sched.end_all(t + 46, skip=[(m, side) for m in ahead for side in (0, 1)])
    sched.end_all(t + 54)
    case.play(sched, tail=40)
    part = case.chip.parts[module]
    pairs = [(a.first, b.first, b.tag) for _, (a, b) in part.pairs_log]
    check(pairs[-1:] == [(1022, 1026, 3)], "copy after reset: module %d pairs %s" % (module, pairs[-1:]))


def aligned_event(case):
    """The event that every stream is in, after checking that they all agree."""
    event = case.events[0][0]
    check(all(pair == [event, event] for pair in case.events), "streams at different events")
    return event


def new_points(case, before):
    return [[p for _, p in part.refit_log[before[m]:]] for m, part in enumerate(case.chip.parts)]


def copy_behind_the_link(case, spacing):
    """Module 0 sends eight copies, and the one that pairs in module 1 (side b, strip 6,
    charge 20) is the last. Every stream ends the next event `spacing` cycles after
    the last of them has ended this one, which for a short spacing is before that copy
    is in. The pair must still form."""
    case.note("copy behind seven others on the link, next event %d cycles on, still pairs" % spacing)
    aligned_event(case)
    parts = case.chip.parts
    before = [len(part.refit_log) for part in parts]
    unpaired = [part.counts[1] for part in parts]
    sched = case.schedule()
    t = 4
    sched.hit(t, 0, 0, 0, 63)
    sched.hit(t, 0, 1, 0, 63)
    sched.hit(t, 1, 0, 1022, 10)
    sched.hit(t + 1, 1, 0, 1023, 10, last=True)
    for strip in (2, 4):
        sched.hit(t + strip, 0, 0, strip, 63)
        sched.hit(t + strip, 0, 1, strip, 63)
    sched.hit(t + 6, 0, 0, 6, 63, last=True)
    sched.hit(t + 6, 0, 1, 6, 20, last=True)
    sched.end_all(t + 8, skip=[(0, 0), (0, 1), (1, 0)])
    sched.end_all(t + 8 + spacing)
    case.play(sched, tail=60)
    points = new_points(case, before)
    check(points[1] == [pack_space_point(1, 63, 0x8048, -3000, 5)],
          "copy behind the link, %d cycles: module 1 points %s" % (spacing, points[1]))
    check([len(p) for p in points] == [3, 1, 0, 0], "copy behind the link: points %s" % points)
    check([part.counts[1] - unpaired[m] for m, part in enumerate(parts)] == [2, 7, 0, 0],
          "copy behind the link: unpaired")


def copy_of_an_older_event(case, early, later=(30, 30)):
    """Module 0, region 0 at W 1 and T 0, sends eight side-a copies and then a side-b
    copy of strip 0, which pairs with module 1's sub-cluster at 1020 of the same event.
    Module 1 has a sub-cluster of equal place and charges `later` four events on, with
    the same tag, which is left unpaired. Charges 30 and 30 give it the centroid of the
    first, so a pair with it would change only the charge field, and 20 and 40 move the
    centroid and so the global point. With `early` it reaches the window while the
    copies are still on the link, and both events keep their entries."""
    if early:
        case.note("copy behind a later event of its tag on the link still pairs in its own event")
    else:
        case.note("copy pairs in its own event, not with the strip four events on, charges %d %d"
                  % later)
    aligned_event(case)
    case.cfg(0, 0, angle(1, 0))
    parts = case.chip.parts
    before = [len(part.refit_log) for part in parts]
    counts = [list(part.counts) for part in parts]
    reuse = len(parts[1].tag_reuse_log)
    sched = case.schedule()
    t = 4
    sched.cluster(t, 0, 0, 0, [20] * 8, last=True)
    sched.hit(t + 9, 0, 1, 0, 40, last=True)
    sched.cluster(t, 1, 0, 1020, [20, 20], last=True)
    sched.end_all(t + 10, skip=[(0, 0), (0, 1), (1, 0)])
    ends = (11, 12, 13, 14) if early else (13, 16, 19, 22)
    for cycle in ends[:3]:
        sched.end_all(t + cycle)
    sched.cluster(t + ends[3], 1, 0, 1020, list(later), last=True)
    sched.end_all(t + ends[3] + 2, skip=[(1, 0)])
    case.play(sched, tail=60)
    points = new_points(case, before)
    delta = [[part.counts[k] - counts[m][k] for k in range(6)] for m, part in enumerate(parts)]
    copies = [side for _, side, copy, _, _ in parts[1].tag_reuse_log[reuse:] if copy]

    # Module 1 pairs the side-b copy and counts as unpaired its four stored side-a
    # copies and the later sub-cluster, and drops the other four copies at its full
    # foreign entries. Module 0 evicts two of its eight side-a entries.
    check(points == [[], [pack_space_point(1, 63, 0x7FC8, -1400, 10)], [], []],
          "copy of an older event: points %s" % points)
    check(delta == [[0, 7, 2, 0, 0, 0], [1, 5, 0, 0, 0, 4], [0] * 6, [0] * 6],
          "copy of an older event: counts %s" % delta)
    if early:
        check(copies == [0, 0, 1], "copy behind a later event: copies meeting its tag %s" % copies)
    else:
        check(copies == [], "copy in its own event: copies meeting its tag %s" % copies)
    case.cfg(0, 0, angle(3, 1))


def reference_on_side_b(case, module):
    """After a core reset, side b of `module` ends its first event three cycles before
    side a, so side b is the reference. The counter-clockwise neighbor ended that event
    before the reset, so its first last ends the next one and its counts run one behind
    the reference's. A copy of the event after that must pair with the local high-edge
    strip of the same event."""
    case.note("module %d: side b is the reference, the neighbor's first last ends the next event"
              % module)
    sender = (module - 1) % MODULES
    ahead = [sender, (module - 2) % MODULES]
    behind = [module, (module + 1) % MODULES]
    aligned_event(case)
    sched = case.schedule()
    for m in ahead:
        sched.end(2, m, 0)
        sched.end(2, m, 1)
    case.play(sched, tail=20)
    case.settle()
    case.reset(core=True)
    case.idle(40)

    part = case.chip.parts[module]
    sched = case.schedule()
    t = 4
    sched.end(t, module, 1)
    sched.end(t, behind[1], 0)
    sched.end(t, behind[1], 1)
    sched.end(t + 3, module, 0)
    for m in ahead:
        sched.end(t + 5, m, 0)
        sched.end(t + 5, m, 1)
    sched.hit(t + 7, sender, 1, 2, 30)
    for m in behind:
        sched.end(t + 30, m, 0)
        sched.end(t + 30, m, 1)
    sched.hit(t + 36, module, 0, 1022, 30)
    for m in ahead:
        sched.end(t + 38, m, 0)
        sched.end(t + 38, m, 1)
    sched.end_all(t + 46, skip=[(m, side) for m in ahead for side in (0, 1)])
    sched.end_all(t + 54)
    case.play(sched, tail=40)
    check(part.reference == 1, "reference: module %d takes side %s" % (module, part.reference))
    points = [p for _, p in part.refit_log]
    check(points == [pack_space_point(module, 63, 0x8000, -1600, 7)],
          "reference: module %d points %s" % (module, points))
    pairs = [(a.first, b.first, a.number) for _, (a, b) in part.pairs_log]
    check(pairs == [(1022, 1026, 3)], "reference: module %d pairs %s" % (module, pairs))


def backlog_event(sched, rng, start, length, heavy):
    """One event of `length` cycles on all eight streams. In a heavy event every side
    sends edge strips, one a cycle, more than the links carry, so copies reach the
    window events late. Any side may have a high-edge strip for the copies coming in,
    and the charges are close enough for every copy to pass the charge fraction."""
    end = start + length - 1
    for module in range(MODULES):
        for side in (0, 1):
            strips = sorted(rng.sample((0, 2, 4, 6), rng.randint(1, min(4, length)))) if heavy else []
            if rng.random() < 0.6:
                strips.append(rng.randint(1020, 1023))
            for cycle, strip in zip(range(start, end + 1), strips):
                sched.hit(cycle, module, side, strip, rng.choice((20, 24, 28)))
            sched.end(end, module, side)


def short_event(sched, rng, start, length):
    """One short event on all eight streams, ending inside [start, start + length).
    Each stream may have an edge and a high-edge strip, so that copies cross every
    boundary, and each module up to two tracks on both sides."""
    end = start + length - 1
    for module in range(MODULES):
        tracks = []
        for _ in range(rng.randint(0, 2)):
            first = 16 * rng.choice(REGIONS[:4]) + rng.randint(0, 9)
            tracks.append((first, [rng.randint(10, 40) for _ in range(rng.randint(1, 3))]))
        for side in (0, 1):
            occupied = Occupancy()
            items = []
            for first, charges in tracks:
                first += side * rng.randint(0, 1)
                if occupied.take(first, len(charges)):
                    items.append((first, charges))
            for low, high in ((0, 6), (0, 6), (1016, 1022), (1016, 1022)):
                first = rng.randint(low, high)
                charges = [rng.randint(10, 40) for _ in range(rng.randint(1, 2))]
                if rng.random() < 0.8 and occupied.take(first, len(charges)):
                    items.append((first, charges))
            cycle = start + rng.randint(0, 1)
            for first, charges in sorted(items):
                if cycle + len(charges) > end:
                    break
                cycle = sched.cluster(cycle, module, side, first, charges) + rng.randint(0, 1)
            sched.end(rng.randint(max(start, cycle - 1), end) if cycle <= end else end, module, side)


def case_events(case):
    opening(case, "events: empty sides, one side ahead, a gap of two, tag wrap")
    sched = case.schedule()
    sched.end_all(1)

    case.note("N1: side b ends an event with no hits, and its next event still pairs by tag")
    t = 4
    sched.end(t + 2, 0, 1)
    sched.hit(t + 10, 0, 1, 201, 30)
    sched.hit(t + 12, 0, 0, 200, 30, last=True)
    sched.end_all(t + 14, skip=[(0, 0), (0, 1)])
    sched.end(t + 22, 0, 1)
    sched.hit(t + 30, 0, 0, 202, 30)
    sched.end_all(t + 40, skip=[(0, 1)])

    case.note("R4: side a one event ahead; side b's older sub-cluster pairs by tag")
    t = 50
    sched.hit(t + 2, 0, 0, 402, 20)
    sched.end(t + 3, 0, 0)
    sched.hit(t + 6, 0, 0, 400, 30)
    sched.hit(t + 10, 0, 1, 401, 30)
    sched.end_all(t + 12, skip=[(0, 0)])
    sched.hit(t + 20, 0, 1, 401, 30)
    sched.end_all(t + 30)

    case.note("a gap of two events in module 1 counts one error there and one in module 2")
    t = 90
    sched.end_all(t + 2, skip=[(1, 1)])
    sched.end(t + 10, 1, 0)
    sched.end(t + 20, 1, 1)
    sched.end_all(t + 30, skip=[(1, 0)])
    sched.end_all(t + 40)

    case.note("eight more events with pairs wrap the event tag twice")
    rng = random.Random(3003 + case.seed_offset)
    for i in range(8):
        design_event(sched, rng, t + 44 + 48 * i, length=48, tracks=(2, 4), edge_rate=0.5)
    case.play(sched, tail=60, allow_gap=True)

    firsts = [(p[0].first, p[1].first) for p in pairs_of(case, 0)]
    check((202, 201) in firsts and (200, 201) not in firsts, "tags after an empty side")
    check((402, 401) in firsts and (400, 401) in firsts, "one side ahead")
    check(case.chip.parts[1].counts[6] == 1 and case.chip.parts[2].counts[6] == 1, "gap errors")
    check(sum(p.counts[6] for p in case.chip.parts) == 2, "gap errors elsewhere")
    case.settle()
    for module in range(MODULES):
        double_gap(case, module)

    # Up to four cycles apart, module 1's side-a update lands while module 0's records
    # for the first event are still on the link. At one cycle, module 1's side-a record
    # for the second event is also sent ahead of its side-b record for the first, which
    # counts in module 2. At five cycles, module 0's side-b record lands at the same edge
    # and counts with its new tag.
    link_lag_gap(case, 1, [0, 1, 1, 0])
    link_lag_gap(case, 4, [0, 1, 0, 0])
    link_lag_gap(case, 5, [0, 0, 0, 0])

    for module in range(MODULES):
        late_neighbor_records(case, module)
        case.settle()
    sides_step_together(case, 1)
    case.settle()
    neighbor_ahead_copy(case, 2)
    case.settle()
    copy_after_reset(case, 3)
    case.settle()

    # Each of these in a segment of its own, so that a lost point shows where it is
    for spacing in range(1, 9):
        case.segment(SEG_EXACT)
        copy_behind_the_link(case, spacing)
    for early, later in ((False, (30, 30)), (False, (20, 40)), (True, (30, 30))):
        case.segment(SEG_EXACT)
        copy_of_an_older_event(case, early, later)
    case.segment(SEG_EXACT)
    reference_on_side_b(case, 1)
    case.segment(SEG_EXACT)

    case.note("short events a few idle cycles apart, copies on every link")
    rng = random.Random(3103 + case.seed_offset)
    sched = case.schedule()
    t = 4
    for _ in range(200):
        length = rng.randint(2, 6)
        short_event(sched, rng, t, length)
        t += length + rng.randint(1, 3)
    before = [len(part.pairs_log) for part in case.chip.parts]
    case.play(sched, tail=60)
    copies = [sum(a.copy or b.copy for _, (a, b) in part.pairs_log[before[module]:])
              for module, part in enumerate(case.chip.parts)]
    check(min(copies) > 0, "short events: copy pairs %s" % copies)
    case.segment(SEG_EXACT)

    case.note("link backlog: up to eight edge copies a module in events of 2 to 6 cycles")
    rng = random.Random(3203 + case.seed_offset)
    sched = case.schedule()
    t = 4
    for _ in range(40):
        length = rng.randint(2, 6)
        backlog_event(sched, rng, t, length, rng.random() < 0.35)
        t += length
    parts = case.chip.parts
    before = [len(part.pairs_log) for part in parts]
    reuse = [len(part.tag_reuse_log) for part in parts]
    drops = [part.counts[5] for part in parts]
    case.play(sched, tail=200)

    # Every module pairs copies and drops some. Every module also meets newcomers whose
    # tag an entry of another event holds, copies behind a later event as well as
    # sub-clusters ahead of an older one, and some of those copies still pair.
    copies, behind, ahead, saved, dropped = [], [], [], [], []
    for m, part in enumerate(parts):
        pairs = part.pairs_log[before[m]:]
        late = set()
        newer = 0
        for edge, side, copy, number, others in part.tag_reuse_log[reuse[m]:]:
            if copy and any(signed(number - other, 8) < 0 for other in others):
                late.add((edge, side, number))
            if any(signed(number - other, 8) > 0 for other in others):
                newer += 1
        copies.append(sum(a.copy or b.copy for _, (a, b) in pairs))
        behind.append(len(late))
        ahead.append(newer)
        saved.append(sum((edge, x.side, x.number) in late for edge, pair in pairs for x in pair if x.copy))
        dropped.append(part.counts[5] - drops[m])
    check(min(copies) > 0 and min(behind) > 0 and min(ahead) > 0 and sum(saved) > 0 and min(dropped) > 0,
          "link backlog: copy pairs %s, copies behind a later event %s, newcomers ahead of an "
          "older event %s, copies behind a later event that pair %s, copy drops %s"
          % (copies, behind, ahead, saved, dropped))
    case.tolerated |= {"evict_flushing_entry", "tx_full_pop", "output_full_pop"}
    case.finish()


def short_behind_split(case):
    """Six strips at W 1, T 2 and then two strips in the next two cycles. The two-strip
    cluster's piece is held and dropped again while two pieces of the split cluster still
    wait in the splitter queue. A lone strip on side a of the last event stays unpaired."""
    case.note("W 1, T 2: two strips right behind six, while two of the six still wait")
    sched = case.schedule()
    sched.end_all(1)
    for side in (0, 1):
        sched.cluster(4, 0, side, 96, [12, 24, 36, 48, 60, 40])
        sched.cluster(10, 0, side, 104, [20, 45])
    sched.end_all(24)
    sched.hit(30, 0, 0, 700, 30)
    sched.end_all(40)
    before = len(case.chip.parts[0].pairs_log)
    unpaired = case.chip.parts[0].counts[1]
    case.play(sched, tail=60)
    case.settle()
    pairs = [(a.first, a.width, b.first, b.width) for _, (a, b) in case.chip.parts[0].pairs_log[before:]]
    check(len(pairs) == 7 and all(p[0] == p[2] and p[1] == p[3] for p in pairs), "short behind split: %s" % pairs)
    check(pairs[-1] == (104, 2, 104, 2), "short behind split: whole record")
    check(case.chip.parts[0].counts[1] - unpaired == 1, "short behind split: lone strip")


def case_split(case):
    opening(case, "split: W 1 T 2 back to back, limits of W plus T, clamped values")
    case.cfg(0, 6, angle(1, 2))
    case.cfg(0, 12, angle(1, 2))
    case.cfg(0, 20, angle(3, 1))
    case.cfg(0, 30, angle(15, 2))
    case.cfg(0, 31, angle(15, 2))
    case.cfg(1, 10, 0x30)
    case.cfg(1, 40, angle(2, 0))
    sched = case.schedule()
    sched.end_all(1)

    case.note("R8: W 1, T 2, clusters of 6 strips back to back on both sides")
    t = 4
    for side in (0, 1):
        sched.cluster(t, 0, side, 100, [10, 20, 30, 40, 50, 60])
        sched.cluster(t + 6, 0, side, 193, [15, 25, 35])
        sched.cluster(t + 9, 0, side, 200, [61, 51, 41, 31, 21, 11])
    sched.end_all(t + 30)

    case.note("W 3, T 1: four strips stay whole, five are cut 3 and 2")
    t = 40
    for side in (0, 1):
        sched.cluster(t, 0, side, 320, [20, 30, 40, 25])
        sched.cluster(t + 6, 0, side, 330, [22, 33, 44, 28, 19])
    case.note("W 15, T 2: 17 strips stay whole, 18 are cut 15 and 3")
    for side in (0, 1):
        sched.cluster(t + 14, 0, side, 480, [20 + (i * 7) % 40 for i in range(17)])
        sched.cluster(t + 33, 0, side, 500, [25 + (i * 5) % 35 for i in range(18)])
    case.note("W 0 and T 3 are stored as 1 and 2: four strips are cut in four")
    for side in (0, 1):
        sched.cluster(t + 2, 1, side, 160, [30, 31, 32, 33])
        sched.cluster(t + 8, 1, side, 170, [30, 31, 32])
    case.note("W 2, T 0: a tail of one strip")
    for side in (0, 1):
        sched.cluster(t + 14, 1, side, 640, [20, 40, 30, 50, 35])
    sched.end_all(t + 60)
    case.play(sched, tail=60)

    subs = [p[0] for p in pairs_of(case, 0)]
    widths = {}
    for s in subs:
        widths[s.first] = s.width
    check(all(widths.get(100 + i) == 1 for i in range(6)), "W 1 split")
    check(widths.get(193) == 3 and widths.get(320) == 4, "unsplit at W plus T")
    check(widths.get(330) == 3 and widths.get(333) == 2, "W 3 split")
    check(widths.get(480) == 17 and widths.get(500) == 15 and widths.get(515) == 3, "W 15")
    subs1 = {p[0].first: p[0].width for p in pairs_of(case, 1)}
    check(all(subs1.get(160 + i) == 1 for i in range(4)) and subs1.get(170) == 3, "clamp")
    check(subs1.get(640) == 2 and subs1.get(644) == 1, "W 2 tail")
    case.settle()
    short_behind_split(case)
    case.finish()


def case_burst(case):
    opening(case, "burst: one partition at full rate, two pairs a cycle, pair queue drops")
    case.cfg(1, 64, 0)
    case.cfg(1, 65, 63)
    sched = case.schedule()
    sched.end_all(1)
    rng = random.Random(4004 + case.seed_offset)

    case.note("R7: module 0 makes one pair a cycle for 48 cycles while the others idle")
    t = 4
    for i in range(48):
        q = rng.randint(10, 60)
        sched.hit(t + i, 0, 0, 10 + 2 * i, q)
        sched.hit(t + i, 0, 1, 10 + 2 * i, q)
    sched.end_all(t + 60)

    count = min(8, case.depth)
    case.note("module 1 (k 0, D 63): %d cycles with two pairs each fill the pair queue" % count)
    t = 70
    for i in range(count):
        sched.hit(t + i, 1, 0, 300 + 2 * i, 10 + i)
        sched.hit(t + i, 1, 1, 301 + 2 * i, 30 + i)
    for i in range(count):
        sched.hit(t + 20 + i, 1, 0, 320 + 2 * i, 30 + i)
        sched.hit(t + 20 + i, 1, 1, 321 + 2 * i, 10 + i)
    sched.end_all(t + 40)
    case.play(sched, tail=60)

    check(case.chip.parts[0].counts[0] == 48 and case.chip.parts[0].counts[4] == 0, "R7 rate")
    check(case.chip.parts[1].counts[3] > 0, "no pair dropped")

    # The queue stays full for three cycles of each fill, while its read pointer moves
    # on by one a cycle. A second fill starts one place further on, so that between
    # them the full queue is seen at every read pointer.
    case.settle()
    case.note("module 0 (k 0, D 63): two fills of the pair queue, one place apart")
    case.cfg(0, 64, 0)
    case.cfg(0, 65, 63)
    sched = case.schedule()
    sched.end_all(1)
    drops = case.chip.parts[0].counts[3]
    for start in (4, 54):
        for i in range(count):
            sched.hit(start + i, 0, 0, 300 + 2 * i, 10 + i)
            sched.hit(start + i, 0, 1, 301 + 2 * i, 30 + i)
        for i in range(count):
            sched.hit(start + 20 + i, 0, 0, 320 + 2 * i, 30 + i)
            sched.hit(start + 20 + i, 0, 1, 321 + 2 * i, 10 + i)
        sched.end_all(start + 40)
    case.play(sched, tail=60)
    check(case.chip.parts[0].counts[3] - drops == 2 * (count - 4), "module 0 pair drops")
    case.cfg(0, 64, 4)
    case.cfg(0, 65, 8)
    case.tolerated = {"pair_full_pop"}
    case.finish()


def case_arith(case):
    opening(case, "arith: refit and transform corners, random configuration and traffic")
    special = {}
    segment = (3 << 6) | 20
    special[(0, segment)] = (0x7FFFFF << 8) | 0x7F
    special[(1, segment)] = (0x800000 << 8) | 0xFF
    special[(2, segment)] = (0xFFFF << 16) | 0x8001
    segment = (2 << 6) | 21
    special[(0, segment)] = (0x800001 << 8) | 0x80
    special[(1, segment)] = (0x7FFFF0 << 8) | 0x00
    special[(2, segment)] = (0x0000 << 16) | 0x7FFF
    case.note("table words with extreme offsets and rotations")
    case.plan_special = special
    case.segment_tables(special=special)

    case.cfg(2, 65, 63)
    case.cfg(2, 66, 0xFFFF)
    case.cfg(3, 66, 0)
    case.cfg(1, 64, 15)
    case.cfg(3, 21, angle(15, 2))
    case.cfg(3, 20, angle(15, 2))
    sched = case.schedule()
    sched.end_all(1)
    case.note("zero charge, v clamped both ways, charge saturated, G 0, x and y wrapped")
    t = 4
    sched.cluster(t, 0, 0, 150, [0, 0])
    sched.cluster(t, 0, 1, 151, [0, 0])
    sched.hit(t + 4, 2, 0, 340, 40)
    sched.hit(t + 5, 2, 1, 400, 40)
    sched.hit(t + 10, 2, 1, 420, 41)
    sched.hit(t + 14, 2, 0, 470, 40)
    sched.cluster(t, 3, 0, 320, [63] * 17)
    sched.cluster(t, 3, 1, 321, [62] * 17)
    sched.cluster(t + 20, 3, 0, 345, [63, 1])
    sched.cluster(t + 20, 3, 1, 346, [2, 63])
    sched.cluster(t + 30, 1, 0, 600, [30])
    sched.cluster(t + 31, 1, 1, 601, [57])
    sched.end_all(t + 50)
    case.play(sched, tail=40)

    case.settle()
    case.note("random angle table, k, D and G per module, then 10 events")
    rng = random.Random(5010 + case.seed_offset)
    for module in range(MODULES):
        for region in REGIONS:
            case.cfg(module, region, angle(rng.randint(0, 15), rng.randint(0, 3)))
        case.cfg(module, 64, rng.randint(2, 8))
        case.cfg(module, 65, rng.randint(2, 20))
        case.cfg(module, 66, rng.randint(0x0800, 0x4000))
    sched = case.schedule()
    for i in range(10):
        design_event(sched, rng, 2 + 64 * i, wide_rate=0.3)
    case.rd_mode_set(2, duty=9, seed=0x77)
    case.play(sched, tail=40)

    points = [p for _, _, p, _ in case.expected]
    xs = {(p >> 36) & 0xFFFFF for p in points}
    check(any(x >= 0x80000 for x in xs) and any(x < 0x80000 for x in xs), "x signs")
    case.finish()


# Transform points on a rounding boundary

def boundary_words(rng, u, v, coordinate, target):
    """Table values (c, s, x0, y0) that put the rounding input of one coordinate at
    `target` modulo 2^15, or None. Near 0 a partial product lost anywhere lowers the
    result by one LSB, near 2^15 - 1 one gained raises it."""
    low = target & 2047
    v_bits = v & 0xFFFF
    for _ in range(64):
        c = rng.getrandbits(16)
        s = rng.getrandbits(16)
        options = []
        if u & 1:
            options.append("u")
        if v_bits & 1 and ((low - s * u) if coordinate == "y" else (c * u - low)) % 2 == 0:
            options.append("v")
        if not options:
            return None

        # Solve the low bits of c or s for the wanted remainder modulo 2048
        pick = rng.choice(options)
        if coordinate == "y" and pick == "u":
            s = (s & ~2047) | ((low - 2 * c * v_bits) * pow(u, -1, 2048)) % 2048
        elif coordinate == "y":
            c = (c & ~1023) | (((low - s * u) // 2) * pow(v_bits, -1, 1024)) % 1024
        elif pick == "u":
            c = (c & ~2047) | ((low + 2 * s * v_bits) * pow(u, -1, 2048)) % 2048
        else:
            s = (s & ~1023) | (((c * u - low) // 2) * pow(v_bits, -1, 1024)) % 1024

        if coordinate == "y":
            rest = (signed(s, 16) * u + 2 * signed(c, 16) * v + 16384) % 32768
        else:
            rest = (signed(c, 16) * u - 2 * signed(s, 16) * v + 16384) % 32768
        if rest % 2048 != low:
            continue
        x0 = rng.getrandbits(24)
        y0 = rng.getrandbits(24)
        offset = ((target - rest) >> 11) & 15
        if coordinate == "y":
            y0 = (y0 & ~15) | offset
        else:
            x0 = (x0 & ~15) | offset
        return c, s, x0, y0
    return None


def boundary_table(words, rng):
    c, s, x0, y0 = words
    return [(x0 << 8) | (c >> 8), (y0 << 8) | (c & 0xFF), (rng.getrandbits(16) << 16) | s]


TABLES_K = 15
TABLES_D = 3
BOUNDARY_TARGETS = (("x", 0), ("x", 32767), ("y", 0), ("y", 32767))


def boundary_local(rng, module, region, gain, index):
    """A local pair in one region whose point lands on a boundary."""
    while True:
        first_a = 16 * region + rng.randint(0, 12)
        first_b = first_a + rng.randint(-1, 2)
        charges_a = [rng.randint(3, 63) for _ in range(rng.randint(1, 3))]
        charges_b = [rng.randint(3, 63) for _ in range(rng.randint(1, 3))]
        a = from_hits(0, 0, [(first_a + i, q) for i, q in enumerate(charges_a)], TABLES_K)
        b = from_hits(1, 0, [(first_b + i, q) for i, q in enumerate(charges_b)], TABLES_K)
        u, v, _ = refit(a, b, gain)
        coordinate, target = BOUNDARY_TARGETS[index % 4]
        target ^= rng.randint(0, 1)
        words = boundary_words(rng, u, v, coordinate, target)
        if words:
            return {"module": module, "segment": (module << 6) | region, "a": (first_a, charges_a),
                    "b": (first_b, charges_b), "u": u, "v": v, "coordinate": coordinate,
                    "target": target, "words": words}


def boundary_copy(rng, module, gain, index):
    """Side a at 1022 or 1023 with a side-b copy from the neighbor's strips 1 and 2,
    which puts u at 32768 or more."""
    while True:
        first_a = rng.randint(1022, 1023)
        charges_a = [rng.randint(3, 63) for _ in range(1024 - first_a)]
        first_b = rng.randint(1, 2)
        charges_b = [rng.randint(3, 63) for _ in range(3 - first_b)]
        a = from_hits(0, 0, [(first_a + i, q) for i, q in enumerate(charges_a)], TABLES_K)
        b = from_hits(1, 0, [(first_b + i, q) for i, q in enumerate(charges_b)], TABLES_K)
        b = SubCluster(1, 0, 1024 + first_b, b.width, b.q_sum, b.s_sum, TABLES_K, copy=True)
        u, v, _ = refit(a, b, gain)
        coordinate, target = BOUNDARY_TARGETS[index % 4]
        target ^= rng.randint(0, 1)
        words = boundary_words(rng, u, v, coordinate, target) if u >= 32768 else None
        if words:
            return {"module": module, "segment": (module << 6) | 63, "a": (first_a, charges_a),
                    "b": (first_b, charges_b), "u": u, "v": v, "coordinate": coordinate,
                    "target": target, "words": words}


def boundary_hits(sched, cycle, point, sender):
    """Hits of one boundary point. A copy point's side b comes from the sender."""
    first_a, charges_a = point["a"]
    first_b, charges_b = point["b"]
    if sender is None:
        sched.cluster(cycle, point["module"], 0, first_a, charges_a)
        sched.cluster(cycle + 1, point["module"], 1, first_b, charges_b)
    else:
        sched.cluster(2, sender, 1, first_b, charges_b)
        sched.cluster(cycle, point["module"], 0, first_a, charges_a)


def case_tables(case):
    """Points whose x or y sits exactly on a rounding boundary, with dense c, s, u and v."""
    rng = random.Random(6006 + case.seed_offset)
    gains = [rng.randint(0x0400, 0xFFFF) for _ in range(MODULES)]
    points = []
    for module in range(MODULES):
        for region in sorted(rng.sample(range(1, 63), 30)):
            points.append(boundary_local(rng, module, region, gains[module], len(points)))
    copies = [[boundary_copy(rng, module, gains[module], 4 * phase + module) for module in range(MODULES)]
              for phase in range(2)]
    special = {}
    for point in points + copies[0]:
        for table, word in enumerate(boundary_table(point["words"], rng)):
            special[(table, point["segment"])] = word
    second = {}
    for point in copies[1]:
        for table, word in enumerate(boundary_table(point["words"], rng)):
            second[(table, point["segment"])] = word

    case.note("tables: transform of points exactly on a rounding boundary")
    case.rd_mode_set(1)
    case.idle(16)
    case.segment_tables(special=special)
    case.note("k 15, D 3 and a random G per module; tables solved for each point")
    for module in range(MODULES):
        case.cfg(module, 64, TABLES_K)
        case.cfg(module, 65, TABLES_D)
        case.cfg(module, 66, gains[module])

    case.note("%d local points with c s u v dense, half on each side of a boundary" % len(points))
    case.note("copies from strips 1 and 2 give u of 32768 and more in region 63")
    sched = case.schedule()
    sched.end_all(1)
    for module in range(MODULES):
        mine = [p for p in points if p["module"] == module]
        for i, point in enumerate(mine):
            boundary_hits(sched, 6 + 5 * i, point, None)
        boundary_hits(sched, 6 + 5 * len(mine), copies[0][module], (module - 1) % MODULES)
    sched.end_all(6 + 5 * 31 + 6)
    case.play(sched, tail=60)

    case.settle()
    case.note("second copy point per module after new words in region 63")
    for (table, segment), word in sorted(second.items()):
        case.table(table, segment, word)
    sched = case.schedule()
    for module in range(MODULES):
        boundary_hits(sched, 12, copies[1][module], (module - 1) % MODULES)
    sched.end_all(20)
    case.play(sched, tail=60)

    # Every planned pair gives its point with the u and v that the words were solved for
    fitted = [unpack_space_point(p) for part in case.chip.parts for _, p in part.refit_log]
    check(len(fitted) == len(points) + 2 * MODULES, "tables: %d points" % len(fitted))
    for point in points + copies[0] + copies[1]:
        found = [(f["u"], f["v"]) for f in fitted if (f["module"] << 6 | f["region"]) == point["segment"]]
        check((point["u"], point["v"]) in found, "tables: segment %d off its boundary" % point["segment"])
    case.finish()


# Angle table at every region

def region_values(rng, avoid):
    """(W, T) for the 64 regions, each different in both fields from its entry in
    `avoid`. W + T is at most 6 so that both probe clusters fit in the region's 16
    strips, and at most 3 in region 0, whose probes start at strip 8 to make no copy."""
    values = [(w, t) for t in range(3) for w in range(1, 7 - t)]
    table = []
    for region in range(64):
        old_w, old_t = avoid[region]
        limit = 3 if region == 0 else 6
        choices = [(w, t) for w, t in values if w != old_w and t != old_t and w + t <= limit]
        if old_t == 0:
            choices = [(w, t) for w, t in choices if t != 2]
        table.append(rng.choice(choices))
    return table


def angle_word(rng, width, tolerance):
    """Angle entry with random unused bits, and sometimes the clamped codes W 0 and T 3."""
    if width == 1 and rng.random() < 0.3:
        width = 0
    if tolerance == 2 and rng.random() < 0.3:
        tolerance = 3
    return (rng.getrandbits(10) << 6) | angle(width, tolerance)


def region_probes(sched, module, values, charges):
    """Identical clusters on both sides: W + T strips, which stay whole, then W + T + 1,
    which are cut at W. Each region takes 16 cycles."""
    for region, (width, tolerance) in enumerate(values):
        size = width + tolerance
        cycle = 4 + 16 * region
        first = 16 * region + (8 if region == 0 else 0)
        whole = charges(size)
        cut = charges(size + 1)
        for side in (0, 1):
            sched.cluster(cycle, module, side, first, whole)
            sched.cluster(cycle + size + 2, module, side, first + size + 1, cut)


def case_regions(case):
    opening(case, "regions: angle table written at every region, W and T shown by splits")
    rng = random.Random(7007 + case.seed_offset)
    values = [[(3, 1)] * 64 for _ in range(MODULES)]
    for round_index, final in enumerate((0x1908, 0x1926)):
        values = [region_values(rng, values[module]) for module in range(MODULES)]
        case.note("round %d: regions 0 to 63 of every module, then G 0x%04X, whose W and T no "
                  "region has" % (round_index + 1, final))
        for module in range(MODULES):
            for region in range(64):
                case.cfg(module, region, angle_word(rng, *values[module][region]), blocking=False)
            case.cfg(module, 66, final, blocking=False)
        case.wait_ahb()

        before = [len(part.pairs_log) for part in case.chip.parts]
        sched = case.schedule()
        sched.end_all(1)
        for module in range(MODULES):
            region_probes(sched, module, values[module],
                          lambda count: [rng.randint(4, 60) for _ in range(count)])
        sched.end_all(4 + 16 * 64 + 4)
        case.play(sched, tail=60)
        case.settle()

        # Every sub-cluster of the probes pairs with its twin
        for module, part in enumerate(case.chip.parts):
            count = sum(1 + -(-(w + t + 1) // w) for w, t in values[module])
            pairs = part.pairs_log[before[module]:]
            check(len(pairs) == count and part.counts[1] == 0 and part.counts[4] == 0,
                  "regions: module %d lost a probe" % module)
            check(all(a.first == b.first and a.width == b.width for _, (a, b) in pairs),
                  "regions: a probe pairs off its twin in module %d" % module)
    case.finish()


CASES = (
    ("workload", case_workload),
    ("latency", case_latency),
    ("resets", case_resets),
    ("bridge", case_bridge),
    ("window", case_window),
    ("edge", case_edge),
    ("events", case_events),
    ("split", case_split),
    ("burst", case_burst),
    ("arith", case_arith),
    ("tables", case_tables),
    ("regions", case_regions),
)


def build(name, function, depth, attempts=20):
    """Runs a case twice: once to find the table entries it uses, then for real. A random
    case whose traffic meets an ambiguous situation or misses its aim is drawn again."""
    for offset in range(attempts):
        try:
            dry = Case(name, depth)
            dry.seed_offset = offset
            function(dry)
            case = Case(name, depth)
            case.seed_offset = offset
            case.plan = set(dry.used_segments)
            function(case)
            return case
        except ModelError as error:
            failure = error
    raise failure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, function in CASES:
        if args.only and name not in args.only:
            continue
        case = build(name, function, PAIR_DEPTH)
        header = "case %s, PAIR_DEPTH %d, seed offset %d, %d words, %d points" % (
            name, PAIR_DEPTH, case.seed_offset, len(case.words), len(case.expected))
        path = os.path.join(args.out, name + ".mem")
        with open(path, "w") as handle:
            handle.write("\n".join(case.lines(header)) + "\n")
        latency = ""
        if case.probes:
            latency = ", latencies %s" % [r[1] for r in case.latency_report()]
        print("%-9s %6d words %5d points%s" % (name, len(case.words), len(case.expected), latency))


if __name__ == "__main__":
    main()
