"""Stimulus schedules and the case-file writer used by gen_cases.py and the tests."""

from scp_model import Chip, PAIR_DEPTH, MODULES, check, transform

# Command words: opcode in [191:184]
OP_HITS = 0x01
OP_IDLE = 0x02
OP_RDMODE = 0x03
OP_AHB = 0x04
OP_WAITAHB = 0x05
OP_RESET = 0x06
OP_SEGMENT = 0x07
OP_SEGDEF = 0x08
OP_EXP = 0x09
OP_WSTART = 0x0A
OP_WSTOP = 0x0B
OP_SWEEP = 0x0C
OP_NOTE = 0x0D
OP_END = 0x0E
OP_FABRIC_ACCESS = 0x0F
OP_FABRIC_COUNT = 0x10
OP_CORE_COUNT = 0x11

CMP_NONE = 0
CMP_EXACT = 1
CMP_EITHER = 2
CMP_SLOT = 3
CMP_RECEIVED = 4
CMP_DROPPED = 5
CMP_TOTAL = 6
CMP_PRINT = 7

RESP_OKAY = 0
RESP_ERROR = 1
RESP_ANY = 2

SEG_EXACT = 0
SEG_PREFIX = 1
SEG_SUBSEQUENCE = 2

CORE_PERIOD_PS = 12500
RESET_PS = 200000

# Edges in reset seen by the model after an assertion in the middle of a cycle:
# 16 at the pin and up to three more through the top's synchronizer.
RESET_EDGES = 19
RESET_GUARD = 28

FABRIC_BASE = 0x0000
COUNT_BASE = 0x0100
PART_CFG_BASE = 0x1000
TABLE_BASE = 0x2000
QUEUE_LEVEL = 0x3000


def part_cfg_address(module, address):
    return PART_CFG_BASE + 0x200 * module + 4 * address


def table_address(table, entry):
    return TABLE_BASE + 0x400 * table + 4 * entry


def count_address(module, kind):
    return COUNT_BASE + 4 * (8 * module + kind)


class Schedule:
    """Hit streams of the eight sides, cycle by cycle. A sample is
    (valid, last, event, strip, charge, stream event); cycle c is sampled at the c-th edge
    of a play. The stream event counts the side's events from the first schedule on, so
    equal values on two streams are one event; only the model's checks read it."""

    def __init__(self, events=None):
        self.samples = {}
        self.event = [list(pair) for pair in events] if events else [[0, 0] for _ in range(MODULES)]
        self.marks = {}
        self.actions = {}
        self.length = 0

    def _put(self, cycle, module, side, sample):
        row = self.samples.setdefault(cycle, [[None, None] for _ in range(MODULES)])
        check(row[module][side] is None, "two samples for module %d side %d at %d" % (module, side, cycle))
        row[module][side] = sample
        self.length = max(self.length, cycle + 1)

    def hit(self, cycle, module, side, strip, charge, last=False):
        check(0 <= strip < 1024 and 0 <= charge < 64, "hit out of range")
        event = self.event[module][side]
        self._put(cycle, module, side, (1, int(last), event & 3, strip, charge, event))
        if last:
            self.event[module][side] += 1

    def cluster(self, cycle, module, side, first, charges, last=False):
        """Adjacent strips in consecutive cycles; returns the cycle after the cluster."""
        for i, charge in enumerate(charges):
            self.hit(cycle + i, module, side, first + i, charge, last and i == len(charges) - 1)
        return cycle + len(charges)

    def end(self, cycle, module, side):
        """Ends the side's current event at `cycle`, on the hit there if there is one."""
        row = self.samples.get(cycle)
        current = row[module][side] if row else None
        if current is not None:
            check(current[1] == 0, "event already ended here")
            row[module][side] = (current[0], 1) + current[2:]
            self.event[module][side] += 1
        else:
            event = self.event[module][side]
            self._put(cycle, module, side, (0, 1, event & 3, 0, 0, event))
            self.event[module][side] += 1

    def end_all(self, cycle, skip=()):
        for module in range(MODULES):
            for side in (0, 1):
                if (module, side) not in skip:
                    self.end(cycle, module, side)

    def action(self, cycle, function):
        """Runs `function` on the case just before the word of `cycle` is emitted."""
        self.actions.setdefault(cycle, []).append(function)
        self.length = max(self.length, cycle + 1)

    def mark(self, cycle, slot):
        self.marks[cycle] = slot

    def validate(self, allow_gap=False):
        """Checks the rules of the hit streams in the interface document."""
        done = [[0, 0] for _ in range(MODULES)]
        previous = [[None, None] for _ in range(MODULES)]
        expected = [[None, None] for _ in range(MODULES)]
        for cycle in range(self.length):
            row = self.samples.get(cycle)
            if row is None:
                continue
            for module in range(MODULES):
                for side in (0, 1):
                    sample = row[module][side]
                    if sample is None:
                        continue
                    valid, last, event, strip = sample[:4]
                    due = expected[module][side]
                    if due not in (None, event):
                        check(False, "module %d side %d: a sample of event tag %d at %d, where %d "
                              "is due" % (module, side, event, cycle, due))
                    expected[module][side] = (event + 1) & 3 if last else event
                    prev = previous[module][side]
                    if prev is not None and valid:
                        p_cycle, p_strip, p_event, p_ended = prev
                        if not p_ended and p_event == event:
                            check(strip > p_strip, "strips not increasing at %d" % cycle)
                            if strip == p_strip + 1:
                                check(p_cycle == cycle - 1, "cluster strips not consecutive at %d" % cycle)
                    if valid:
                        previous[module][side] = (cycle, strip, event, bool(last))
                    elif last:
                        previous[module][side] = (cycle, -1, event, True)
                    if last:
                        done[module][side] += 1
            if not allow_gap:
                for module in range(MODULES):
                    a, b = done[module]
                    neighbor = done[(module - 1) % MODULES]
                    check(abs(a - b) <= 1, "sides more than one event apart at %d" % cycle)
                    for mine in (a, b):
                        for theirs in neighbor:
                            check(abs(mine - theirs) <= 1, "neighbors more than one event apart at %d" % cycle)


def lfsr_next(state):
    bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (state >> 1) | (bit << 15)


class Case:
    """Builds one case file and runs the model alongside."""

    def __init__(self, name, depth=PAIR_DEPTH):
        self.name = name
        self.chip = Chip(depth)
        self.depth = depth
        self.words = []
        self.segment_id = 0
        self.segment_modes = {0: SEG_EXACT}
        self.expected = []
        self.store_index = 0
        self.refit_index = [0] * MODULES
        self.rd_mode = 0
        self.rd_duty = 0
        self.lfsr = 1
        self.reset_edges = set()
        self.guard_edges = set()
        self.mark_edge = {}
        self.probes = []
        # An end-of-edge record that meets a new copy at a free link edge waits one
        # cycle here. Either order is correct and only moves a flush by a cycle, so
        # cases may contain it.
        self.tolerated = {"eoe_vs_new_copy"}
        self.used_segments = set()
        self.nonblocking_tables = set()
        self.descriptions = []
        self.plan = None
        self.seed_offset = 0
        self.events = [[0, 0] for _ in range(MODULES)]

    def schedule(self):
        """A schedule whose event numbers continue from the last one played."""
        return Schedule(self.events)

    # model time
    @property
    def edge(self):
        return self.chip.edge

    def _rd_ready(self):
        if self.rd_mode == 2:
            ready = (self.lfsr & 15) < self.rd_duty
            self.lfsr = lfsr_next(self.lfsr)
            return ready
        return self.rd_mode == 1

    def _step(self, samples):
        edge = self.chip.edge + 1
        in_reset = edge in self.reset_edges
        if edge in self.guard_edges and samples is not None:
            for pair in samples:
                for sample in pair:
                    check(sample is None or not sample[1], "a last too close to a reset release")
        empty = [[None, None] for _ in range(MODULES)]
        self.chip.step(samples if samples is not None else empty, self._rd_ready(), reset=in_reset)
        self._collect()

    def _collect(self):
        """Expected points of the current segment: the points stored in the queue, or for an
        in-order subset every point that left a refit, dropped ones included."""
        log = self.chip.store_log
        while self.store_index < len(log):
            edge, point = log[self.store_index]
            self.store_index += 1
            if self.segment_modes[self.segment_id] != SEG_SUBSEQUENCE:
                self.expected.append((self.segment_id, point >> 62, point, edge))
            self.used_segments.add((point >> 56) & 0xFF)
        for part in self.chip.parts:
            log = part.refit_log
            while self.refit_index[part.module] < len(log):
                edge, point = log[self.refit_index[part.module]]
                self.refit_index[part.module] += 1
                self.used_segments.add((point >> 40) & 0xFF)
                if self.segment_modes[self.segment_id] == SEG_SUBSEQUENCE:
                    self.expected.append((self.segment_id, part.module,
                                          transform(point, self.chip.top.tables), edge))

    # command words
    def _word(self, op, payload=0):
        check(payload < (1 << 184), "payload too wide")
        self.words.append((op << 184) | payload)

    def note(self, text):
        self.descriptions.append(text)
        data = text.encode("ascii")
        chunks = [data[i:i + 23] for i in range(0, len(data), 23)] or [b""]
        if len(chunks[-1]) == 23:
            chunks.append(b"")
        for chunk in chunks:
            padded = chunk + b"\0" * (23 - len(chunk))
            self._word(OP_NOTE, int.from_bytes(padded, "big"))

    def rd_mode_set(self, mode, duty=0, seed=1):
        self.rd_mode = mode
        self.rd_duty = duty
        self.lfsr = seed
        self._word(OP_RDMODE, mode | (duty << 4) | (seed << 16))

    def idle(self, cycles):
        if cycles <= 0:
            return
        self._word(OP_IDLE, cycles)
        for _ in range(cycles):
            self._step(None)

    def play(self, schedule, tail=40, allow_gap=False):
        """Drives a schedule from the next cycle on, then `tail` idle cycles."""
        schedule.validate(allow_gap)
        self.events = [list(pair) for pair in schedule.event]
        start = self.chip.edge + 1
        idle_run = 0
        for cycle in range(schedule.length):
            row = schedule.samples.get(cycle)
            slot = schedule.marks.get(cycle)
            actions = schedule.actions.get(cycle, [])
            if actions and idle_run:
                self._word(OP_IDLE, idle_run)
                idle_run = 0
            for function in actions:
                function(self)
            if row is None and slot is None:
                idle_run += 1
                self._step(None)
                continue
            if idle_run:
                self._word(OP_IDLE, idle_run)
                idle_run = 0
            payload = 0
            row = row or [[None, None] for _ in range(MODULES)]
            for module in range(MODULES):
                for side in (0, 1):
                    sample = row[module][side]
                    if sample is None:
                        continue
                    valid, last, event, strip, charge = sample[:5]
                    bits = (valid << 19) | (last << 18) | (event << 16) | (strip << 6) | charge
                    payload |= bits << (20 * (2 * module + side))
            if slot is not None:
                payload |= (1 << 160) | (slot << 164)
                self.mark_edge[slot] = start + cycle
            self._word(OP_HITS, payload)
            self._step(row)
        if idle_run:
            self._word(OP_IDLE, idle_run)
        self.idle(tail)
        return start

    def settle(self, limit=4000):
        """Idle cycles until the model's pipelines are empty."""
        count = 0
        while not self.chip.quiet():
            self._step(None)
            count += 1
            check(count < limit, "model does not settle")
        if count:
            self._word(OP_IDLE, count)
        self.idle(8)

    # AHB
    def ahb(self, write, address, wdata=0, exp0=0, exp1=0, mask=0xFFFFFFFF, cmp=CMP_NONE,
            slot=0, resp=RESP_OKAY, blocking=True, after_reset=False):
        payload = (address & 0xFFFF) | (wdata << 16) | (exp0 << 48) | (exp1 << 80) | (mask << 112) \
            | (cmp << 144) | (slot << 148) | (resp << 152) | (int(write) << 154) \
            | (int(blocking) << 155) | (int(after_reset) << 156)
        self._word(OP_AHB, payload)
        if blocking:
            for _ in range(40):
                self._step(None)

    def read(self, address, expect, mask=0xFFFFFFFF, **kw):
        self.ahb(False, address, exp0=expect, mask=mask, cmp=CMP_EXACT, **kw)

    def wait_ahb(self):
        self._word(OP_WAITAHB)
        for _ in range(40):
            self._step(None)

    def cfg(self, module, address, value, blocking=True):
        """A configuration write. Writes that do not block must be followed by wait_ahb()
        before any traffic."""
        check(self.chip.quiet(), "configuration written while the pipelines are busy")
        self.ahb(True, part_cfg_address(module, address), wdata=value, blocking=blocking)
        self.chip.parts[module].config.write(address, value)

    def cfg_all(self, address, value):
        for module in range(MODULES):
            self.cfg(module, address, value)

    def table(self, table, entry, value, blocking=True):
        check(blocking or self.chip.quiet() or (table, entry) not in self.used_segments,
              "table entry in use")
        self.ahb(True, table_address(table, entry), wdata=value, blocking=blocking)
        self.chip.top.tables[table][entry] = value
        if not blocking:
            self.nonblocking_tables.add(entry)

    def segment_tables(self, seed=0, special=None):
        """Writes the three table words of every segment that the case uses. A dry run
        (plan None) fills the model's tables alone and finds the segments."""
        special = special or {}
        if self.plan is None:
            for segment in range(256):
                for table in range(3):
                    word = special.get((table, segment), table_word(table, segment, seed))
                    self.chip.top.tables[table][segment] = word
            return
        for segment in sorted(self.plan):
            for table in range(3):
                self.table(table, segment, special.get((table, segment), table_word(table, segment, seed)))

    # resets
    def reset(self, core=True, fabric=False, offset_ps=None, length_ps=RESET_PS):
        if offset_ps is None:
            offset_ps = CORE_PERIOD_PS // 2
        self._word(OP_RESET, int(core) | (int(fabric) << 1) | (offset_ps << 16) | (length_ps << 48))
        if core:
            edge = self.chip.edge
            cycles = -(-(offset_ps + length_ps) // CORE_PERIOD_PS)
            for e in range(edge + 1, edge + cycles + 4):
                self.reset_edges.add(e)
            for e in range(edge + 1, edge + cycles + RESET_GUARD - 16):
                self.guard_edges.add(e)

    def fabric_reset_access(self, edge, write, table, entry, value=None):
        """A fabric reset with another slave as the bus default, then a table access whose
        address phase starts at the given fabric edge after the pin rises."""
        check(1 <= edge <= 3 and self.chip.quiet(), "fabric reset access out of place")
        if write:
            self.chip.top.tables[table][entry] = value
        else:
            value = self.chip.top.tables[table][entry]
        self._word(OP_FABRIC_ACCESS, table_address(table, entry) | (value << 16) | (edge << 48)
                   | (int(write) << 50))
        self.idle_model(80)

    def fabric_reset_count(self, module, kind=None):
        """A fabric reset with traffic stopped, then a counter read in the first fabric cycle
        after the pin rises and another one cycle later. kind None is the points stored."""
        check(self.chip.quiet(), "counter read while the pipelines are busy")
        if kind is None:
            address = COUNT_BASE + 4 * 32
            count = self.chip.top.stores & 0xFFFF
        else:
            address = count_address(module, kind)
            count = self.chip.counts()[module][kind] & 0xFFFF
        check(count != 0, "a counter at 0 tells nothing after a fabric reset")
        self._word(OP_FABRIC_COUNT, address | (count << 16))
        self.idle_model(40)
        return count

    def core_reset_count(self, trials, count):
        """Core resets while an eviction counter is read in every fabric cycle. The bench makes
        its own traffic, which the model does not see, so this goes last in a case whose
        counters are all 0 and stay 0 after the final reset."""
        check(all(c == 0 for row in self.chip.counts() for c in row) and self.chip.top.stores == 0,
              "core reset trials need a case whose counters stay at 0")
        tag = self.events[0][0]
        check(all(pair == [tag, tag] for pair in self.events), "streams at different events")
        self._word(OP_CORE_COUNT, trials | (count << 8) | ((tag & 3) << 24))
        self.idle_model(40)

    def idle_model(self, cycles):
        for _ in range(cycles):
            self._step(None)

    def segment(self, mode, drain=True):
        """Starts a new segment of expected points; the point queue is emptied first
        unless a core reset has just cleared it."""
        if drain:
            self.rd_mode_set(1)
            self.settle()
            count = 0
            while self.chip.top.queue:
                self._step(None)
                count += 1
            self.idle(count + 40)
        self.segment_id += 1
        self.segment_modes[self.segment_id] = mode
        self._word(OP_SEGMENT, self.segment_id)

    def set_first_segment(self, mode):
        self.segment_modes[0] = mode

    def window(self, start):
        self._word(OP_WSTART if start else OP_WSTOP)

    def sweep(self, fabric, entry_address, old, base, count):
        self._word(OP_SWEEP, int(fabric) | (entry_address << 16) | (old << 32) | (base << 64)
                   | (count << 96))

    # end of a case
    def check_counts(self, subsequence_modules=()):
        counts = self.chip.counts()
        for module in range(MODULES):
            for kind in range(8):
                address = count_address(module, kind)
                if kind == 7:
                    self.read(address, 0)
                elif module in subsequence_modules and kind == 0:
                    self.ahb(False, address, cmp=CMP_RECEIVED, slot=module)
                elif module in subsequence_modules and kind == 4:
                    produced = (counts[module][0] + counts[module][4]) & 0xFFFF
                    self.ahb(False, address, exp0=produced, exp1=counts[module][4],
                             cmp=CMP_DROPPED, slot=module)
                else:
                    self.read(address, counts[module][kind])
        if subsequence_modules:
            self.ahb(False, COUNT_BASE + 4 * 32, cmp=CMP_TOTAL)
        else:
            self.read(COUNT_BASE + 4 * 32, self.chip.top.stores & 0xFFFF)

    def finish(self, subsequence_modules=(), check_notes=True):
        self.rd_mode_set(1)
        self.settle()
        count = 0
        while self.chip.top.queue:
            self._step(None)
            count += 1
        self._word(OP_IDLE, count + 40)
        for _ in range(40):
            self._step(None)
        self.check_counts(subsequence_modules)
        self.read(QUEUE_LEVEL, 0)
        # The bridge handshake returns to idle a few fabric cycles after the
        # core-side read above, and an edge later when a synchronizer resolves
        # late, so STATUS is read after a pause.
        self.idle(8)
        self.read(0x0004, 0)
        self._word(OP_END)
        if check_notes:
            kinds = {kind for _, _, kind, _ in self.chip.notes}
            check(kinds <= self.tolerated | {"eoe_vs_new_copy"}, "%s: ambiguous situations %s" % (self.name, sorted(kinds - self.tolerated)))
        for entry in self.nonblocking_tables:
            check(entry not in self.used_segments, "a table entry in use was written during traffic")

    def latency_report(self):
        """Latency of each probe: from the marked edge to the store of the probe's point."""
        result = []
        for slot, module in self.probes:
            mark = self.mark_edge[slot]
            found = [e for e in self.expected if e[1] == module and e[3] > mark]
            check(found, "probe %d has no point" % slot)
            result.append((slot, found[0][3] - mark, found[0][2]))
        return result

    def probe(self, slot, module):
        self.probes.append((slot, module))

    def lines(self, header):
        out = ["// Generated by model/gen_cases.py from the reference model; do not edit.",
               "// " + header]
        for text in self.descriptions:
            out.append("// " + text)
        for segment, mode in sorted(self.segment_modes.items()):
            out.append("%048x" % ((OP_SEGDEF << 184) | segment | (mode << 8)))
        for word in self.words:
            out.append("%048x" % word)
        probe_by_module = {}
        for slot, latency, point in self.latency_report() if self.probes else []:
            probe_by_module[point] = (slot, latency)
        for segment in sorted(self.segment_modes):
            for module in range(MODULES):
                for seg, mod, point, _ in self.expected:
                    if seg != segment or mod != module:
                        continue
                    payload = point | (module << 64) | (segment << 66)
                    if point in probe_by_module:
                        slot, latency = probe_by_module.pop(point)
                        payload |= (1 << 74) | (slot << 75) | (latency << 79)
                    out.append("%048x" % ((OP_EXP << 184) | payload))
        return out


def table_word(table, segment, seed=0):
    """Transform table contents: a rotation and an offset per segment."""
    module = segment >> 6
    region = segment & 63
    angle_c = [1024, 0, -1024, 0, 724, -724, 887, -512][(region + seed) % 8]
    angle_s = [0, 1024, 0, -1024, 724, 724, -512, 887][(region + seed) % 8]
    c = (angle_c * 5) & 0xFFFF
    s = (angle_s * 5) & 0xFFFF
    x0 = ((module - 2) * 400000 + region * 5113 - seed * 77) & 0xFFFFFF
    y0 = ((1 - module) * 350000 - region * 3001 + seed * 91) & 0xFFFFFF
    z0 = (1000 * module + 37 * region + seed) & 0xFFFF
    if table == 0:
        return (x0 << 8) | (c >> 8)
    if table == 1:
        return (y0 << 8) | (c & 0xFF)
    return (z0 << 16) | s
