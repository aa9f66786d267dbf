"""Reference model of Brockville-SCP, bit-accurate to the interface document and
cycle-accurate to the pipeline timing of the specification."""

PAIR_DEPTH = 6

FOREIGN_DEPTH = 4
SPLIT_DEPTH = 4
TX_DEPTH = 8
PAIR_QUEUE_DEPTH = 4
OUTPUT_DEPTH = 8
REFIT_EDGES = 6
MERGE_TO_STORE = 4
POINT_CAPACITY = 1027
MODULES = 4

COUNT_NAMES = ("point", "unpaired", "evicted", "pair_drop", "point_drop", "copy_drop", "gap_error")

CFG_DEFAULT_W = 3
CFG_DEFAULT_T = 1
CFG_DEFAULT_K = 4
CFG_DEFAULT_D = 8
CFG_DEFAULT_G = 0x1900

ID_VALUE = 0x5C500001


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Arithmetic

def scaled_charges(q_sum, k):
    return q_sum * (16 - k), q_sum * (16 + k)


def centroid(first, q_sum, s_sum):
    q = 0 if q_sum == 0 else (32 * s_sum) // q_sum
    return 32 * first + q


def refit(a, b, gain):
    """Returns (u, v, charge) of a pair, a from side a and b from side b."""
    m_a = centroid(a.first, a.q_sum, a.s_sum)
    m_b = centroid(b.first, b.q_sum, b.s_sum)
    u = (m_a + m_b) // 2
    v = ((m_a - m_b) * gain + 256) // 512
    v = max(-32768, min(32767, v))
    charge = min(255, (a.q_sum + b.q_sum) // 8)
    check(0 <= u < 65536, "u out of range")
    return u, v, charge


def pack_space_point(module, region, u, v, charge):
    return (module << 46) | (region << 40) | (u << 24) | ((v & 0xFFFF) << 8) | charge


def unpack_space_point(word):
    return {
        "module": (word >> 46) & 3,
        "region": (word >> 40) & 63,
        "u": (word >> 24) & 0xFFFF,
        "v": signed(word >> 8, 16),
        "charge": word & 0xFF,
    }


def transform(space_point, tables):
    """Global point from a 48-bit space point and the three transform tables."""
    sp = unpack_space_point(space_point)
    segment = (sp["module"] << 6) | sp["region"]
    word0 = tables[0][segment]
    word1 = tables[1][segment]
    word2 = tables[2][segment]
    check(None not in (word0, word1, word2), "segment %d has no table entry" % segment)
    x0 = signed(word0 >> 8, 24)
    y0 = signed(word1 >> 8, 24)
    c = signed(((word0 & 0xFF) << 8) | (word1 & 0xFF), 16)
    s = signed(word2 & 0xFFFF, 16)
    z0 = (word2 >> 16) & 0xFFFF
    u = sp["u"]
    v = sp["v"]
    x = ((x0 * 2048 + c * u - 2 * s * v + 16384) >> 15) & 0xFFFFF
    y = ((y0 * 2048 + s * u + 2 * c * v + 16384) >> 15) & 0xFFFFF
    return (sp["module"] << 62) | (sp["region"] << 56) | (x << 36) | (y << 16) | z0


# Sub-clusters, records and link words

class SubCluster:
    __slots__ = ("side", "tag", "first", "width", "q_sum", "s_sum", "low", "high",
                 "region", "copy", "count", "number", "truth")

    def __init__(self, side, tag, first, width, q_sum, s_sum, k, copy=False, count=0, truth=None):
        self.side = side
        self.tag = tag
        self.count = count
        self.number = None
        self.truth = truth
        self.first = first
        self.width = width
        self.q_sum = q_sum
        self.s_sum = s_sum
        self.low, self.high = scaled_charges(q_sum, k)
        self.region = None if copy else (first >> 4) & 63
        self.copy = copy

    @property
    def last(self):
        return self.first + self.width - 1

    @property
    def edge(self):
        return not self.copy and self.first < 8

    @property
    def high_edge(self):
        return not self.copy and self.last >= 1016

    def __repr__(self):
        return "Sub(%s t%d n%s f%d w%d Q%d S%d%s)" % (
            "ab"[self.side], self.tag, self.number, self.first, self.width, self.q_sum,
            self.s_sum, " copy" if self.copy else "")


def from_hits(side, tag, hits, k, count=0, truth=None):
    """Sub-cluster from a list of (strip, charge)."""
    q_sum = sum(q for _, q in hits)
    s_sum = sum(i * q for i, (_, q) in enumerate(hits))
    check(q_sum < 2048 and s_sum < 16384, "sub-cluster sums overflow")
    return SubCluster(side, tag, hits[0][0], len(hits), q_sum, s_sum, k, count=count, truth=truth)


def same_event(x, y):
    if x.number is not None and y.number is not None:
        return x.number == y.number
    return x.tag == y.tag


def can_pair(x, y, overlap):
    if not same_event(x, y):
        return False
    if not (x.low <= y.high and y.low <= x.high):
        return False
    if not (x.first <= y.last + overlap and y.first <= x.last + overlap):
        return False
    if x.copy and y.copy:
        return False
    if x.copy and not y.high_edge:
        return False
    if y.copy and not x.high_edge:
        return False
    return True


class LinkWord(int):
    """A link record. The hit stream's own event of a copy rides along for the model's
    cross-event check and is never sent."""


def copy_words(sub):
    head = LinkWord((1 << 30) | (sub.side << 29) | (sub.tag << 27) | ((sub.first & 7) << 24)
                    | (sub.width << 19) | (sub.q_sum << 8) | (sub.count & 255))
    head.truth = sub.truth
    tail = (2 << 30) | sub.s_sum
    return head, tail


def end_of_edge_word(side, tag, count):
    return (3 << 30) | (side << 29) | (tag << 27) | ((count & 255) << 19)


class Record:
    __slots__ = ("sub", "eoe", "tag", "ready", "count")

    def __init__(self, sub, eoe, tag, ready, count):
        self.sub = sub
        self.eoe = eoe
        self.tag = tag
        self.ready = ready
        self.count = count


def event_number(count, tag, t0):
    """Number of the event that count `count` with tag `tag` ends, in the frame of the
    reference stream whose first event had tag `t0`."""
    shift = signed(tag - count + 1 - t0, 2)
    return (count + shift) & 255


def finished(number, done):
    """Event `number` is finished when every done number (local a, local b, neighbor a,
    neighbor b, None while unknown) is known and none is less than it, modulo 256."""
    return all(value is not None and signed(value - number, 8) >= 0 for value in done)


# Configuration

class PartitionConfig:
    def __init__(self):
        self.width = [CFG_DEFAULT_W] * 64
        self.tolerance = [CFG_DEFAULT_T] * 64
        self.k = CFG_DEFAULT_K
        self.overlap = CFG_DEFAULT_D
        self.gain = CFG_DEFAULT_G

    def write(self, address, data):
        data &= 0xFFFF
        if address < 64:
            self.width[address] = max(1, data & 15)
            self.tolerance[address] = min(2, (data >> 4) & 3)
        elif address == 64:
            self.k = data & 15
        elif address == 65:
            self.overlap = data & 63
        elif address == 66:
            self.gain = data


# Side front end: input register, cluster assembler, splitter

class Cluster:
    def __init__(self, t0, event, width, tolerance, count, truth):
        self.t0 = t0
        self.event = event
        self.count = count
        self.truth = truth
        self.width = width
        self.tolerance = tolerance
        self.hits = []
        self.ended = False
        self.emitted = 0

    @property
    def last_strip(self):
        return self.hits[-1][0]


class FrontEnd:
    def __init__(self, side, notes):
        self.side = side
        self.notes = notes
        self.reset()

    def reset(self):
        self.discard = True
        self.sample = None
        self.sample_count = 0
        self.lasts = 0
        self.cluster = None
        self.queue = []
        self.out = None

    def idle(self):
        return self.sample is None and self.cluster is None and not self.queue and self.out is None

    def _make(self, cluster, j, size, ready, config, eoe):
        hits = cluster.hits[j * cluster.width:j * cluster.width + size]
        sub = from_hits(self.side, cluster.event, hits, config.k, cluster.count, cluster.truth)
        self.queue.append(Record(sub, eoe, cluster.event, ready, cluster.count))

    def _emit_full(self, cluster, edge, config):
        w, t = cluster.width, cluster.tolerance
        n = len(cluster.hits)
        if n <= w + t:
            return
        while (cluster.emitted + 1) * w <= n:
            j = cluster.emitted
            if cluster.ended and (j + 1) * w == n:
                break
            ready = max(cluster.t0 + (j + 1) * w + 1, cluster.t0 + w + t + 1)
            self._make(cluster, j, w, ready, config, False)
            cluster.emitted += 1

    def _close(self, edge, config):
        cluster = self.cluster
        self.cluster = None
        w, t = cluster.width, cluster.tolerance
        n = len(cluster.hits)
        if n <= w + t:
            self._make(cluster, 0, n, edge, config, cluster.ended)
            return
        count = (n + w - 1) // w
        while cluster.emitted < count:
            j = cluster.emitted
            size = min(w, n - j * w)
            final = j == count - 1
            self._make(cluster, j, size, edge, config, cluster.ended and final)
            cluster.emitted += 1

    def step(self, edge, sample, config):
        """Edge `edge`: load the output register, handle the sample taken at edge-1,
        then take `sample` (valid, last, event, strip, charge, stream event) or None."""
        self.out = None
        if self.queue and self.queue[0].ready <= edge - 1:
            self.out = self.queue.pop(0)

        s = self.sample
        cluster = self.cluster
        valid = s is not None and s[0]
        last = s is not None and s[1]
        extend = (cluster is not None and valid and not cluster.ended
                  and s[3] == cluster.last_strip + 1 and s[2] == cluster.event)
        if cluster is not None and not extend:
            self._close(edge, config)
        if extend:
            cluster.hits.append((s[3], s[4]))
        elif valid:
            region = (s[3] >> 4) & 63
            cluster = Cluster(edge - 1, s[2], config.width[region], config.tolerance[region],
                              self.sample_count, s[5])
            cluster.hits.append((s[3], s[4]))
            self.cluster = cluster
        if valid:
            if last:
                cluster.ended = True
            self._emit_full(cluster, edge, config)
        if last and not valid:
            self.queue.append(Record(None, True, s[2], edge + 1, self.sample_count))

        ready = sum(1 for r in self.queue if r.ready <= edge)
        check(ready <= SPLIT_DEPTH, "splitter queue over %d records" % SPLIT_DEPTH)

        # Samples are (valid, last, event, strip, charge, the stream's own event)
        self.sample = None
        if sample is not None and (sample[0] or sample[1]):
            if self.discard:
                # The first last after a reset still ends its event, with no hit.
                if sample[1]:
                    self.discard = False
                    self.sample = (0, 1, sample[2], 0, 0, sample[5])
            else:
                self.sample = sample
        if self.sample is not None:
            self.sample_count = (self.lasts + 1) & 255
            if self.sample[1]:
                self.lasts += 1


# Partition

class Entry:
    __slots__ = ("sub", "age")

    def __init__(self, sub, age):
        self.sub = sub
        self.age = age


class Partition:
    def __init__(self, module, depth, notes):
        self.module = module
        self.depth = depth
        self.notes = notes
        self.config = PartitionConfig()
        self.counts = [0] * 7
        self.reset()

    def reset(self):
        self.config = PartitionConfig()
        self.counts = [0] * 7
        self.front = [FrontEnd(0, self.notes), FrontEnd(1, self.notes)]
        self.local = [[None] * self.depth, [None] * self.depth]
        self.foreign = [[None] * FOREIGN_DEPTH, [None] * FOREIGN_DEPTH]
        self.done = [None] * 4
        self.done_count = [None] * 4
        self.t0 = None
        self.reference = None
        self.pair_queue = []
        self.refit_pipe = {}
        self.output = []
        self.link_reg = None
        self.tail = None
        self.tx_queue = []
        self.eoe_pending = [None, None]
        self.skid = []
        self.stage = None
        self.pairs_log = []
        self.refit_log = []
        self.multi_log = []
        self.tx_log = []
        self.tag_reuse_log = []

    # visible outputs after the last edge
    @property
    def sp_valid(self):
        return bool(self.output)

    @property
    def lnk_out_valid(self):
        return self.link_reg is not None

    @property
    def lnk_in_ready(self):
        return len(self.skid) < 2

    def quiet(self):
        return (all(f.idle() for f in self.front) and not self.pair_queue and not self.refit_pipe
                and not self.output and self.link_reg is None and self.tail is None
                and not self.tx_queue and self.eoe_pending == [None, None]
                and not self.skid and self.stage is None)

    def note(self, edge, kind, text=""):
        self.notes.append((edge, self.module, kind, text))

    def number(self, count, tag):
        return event_number(count, tag, self.t0)

    def done_numbers(self):
        return [None if self.done[i] is None else self.number(self.done_count[i], self.done[i])
                for i in range(4)]

    def _best(self, newcomer, candidates):
        best = None
        for cand_sub, age, key in candidates:
            if not can_pair(newcomer, cand_sub, self.config.overlap):
                continue
            diff = abs(newcomer.q_sum - cand_sub.q_sum)
            if best is None or diff < best[0] or (diff == best[0] and age < best[1]):
                best = (diff, age, cand_sub, key)
        return best

    def step(self, edge, samples, sp_ready, lnk_out_ready, lnk_in_valid, lnk_in_data):
        """One rising edge. Inputs are the values seen before the edge."""
        counts_before = list(self.counts)
        pairs = self._step(edge, samples, sp_ready, lnk_out_ready, lnk_in_valid, lnk_in_data)
        for kind in range(7):
            if self.counts[kind] - counts_before[kind] > 1:
                self.multi_log.append((edge, COUNT_NAMES[kind], self.counts[kind] - counts_before[kind]))
        return pairs

    def _step(self, edge, samples, sp_ready, lnk_out_ready, lnk_in_valid, lnk_in_data):
        config = self.config

        # Newcomers of the cycle ending at this edge
        newcomer = [None, None]
        newcomer_copy = [False, False]
        for side in (0, 1):
            rec = self.front[side].out
            if rec is not None and rec.sub is not None:
                newcomer[side] = rec.sub
        stage_used = False
        if self.stage is not None and self.stage[0] == "copy":
            sub = self.stage[1]
            if newcomer[sub.side] is None:
                newcomer[sub.side] = sub
                newcomer_copy[sub.side] = True
                stage_used = True

        # Event numbers
        numbers = self.done_numbers()
        entries = [e.sub for array in (self.local, self.foreign) for row in array for e in row if e]
        for side in (0, 1):
            sub = newcomer[side]
            if sub is None:
                continue
            if newcomer_copy[side]:
                sub.number = self.number(sub.count, sub.tag)
            else:
                check(numbers[side] is not None, "local sub-cluster before its side's first last")
                sub.number = (numbers[side] + 1) & 255

            # Entries of other events with the newcomer's tag
            others = sorted({e.number for e in entries if e.tag == sub.tag and e.number != sub.number})
            if others:
                self.tag_reuse_log.append((edge, side, newcomer_copy[side], sub.number, others))

        # Pairing, side a first
        pairs = []
        freed = set()
        matched = [False, False]
        a_new, b_new = newcomer
        if a_new is not None:
            cands = [(e.sub, e.age, ("l", 1, i)) for i, e in enumerate(self.local[1]) if e]
            cands += [(e.sub, e.age, ("f", 1, i)) for i, e in enumerate(self.foreign[1]) if e]
            if b_new is not None:
                cands.append((b_new, edge, ("n", 1, 0)))
            best = self._best(a_new, cands)
            if best is not None:
                pairs.append((a_new, best[2]))
                matched[0] = True
                if best[3][0] == "n":
                    matched[1] = True
                else:
                    freed.add(best[3])
        if b_new is not None and not matched[1]:
            cands = [(e.sub, e.age, ("l", 0, i)) for i, e in enumerate(self.local[0]) if e]
            cands += [(e.sub, e.age, ("f", 0, i)) for i, e in enumerate(self.foreign[0]) if e]
            best = self._best(b_new, cands)
            if best is not None:
                pairs.append((best[2], b_new))
                matched[1] = True
                freed.add(best[3])
        for a, b in pairs:
            check(a.truth is None or b.truth is None or a.truth == b.truth,
                  "pair of sub-clusters of events %s and %s: %s %s" % (a.truth, b.truth, a, b))

        # Flush of finished events
        flushed = set()
        for kind, array in (("l", self.local), ("f", self.foreign)):
            for side in (0, 1):
                for i, e in enumerate(array[side]):
                    if e is not None and finished(e.sub.number, numbers) and (kind, side, i) not in freed:
                        flushed.add((kind, side, i))
        self.counts[1] += len(flushed)

        # Writes of unmatched newcomers
        # The pairing steps come before the writes, so an entry freed by a pair in this
        # cycle is free for its own side's newcomer. An entry of a finished event is
        # freed only at the next edge, so a full side still evicts or drops. An evicted
        # entry is replaced rather than freed by the flush, so it counts as evicted only.
        writes = []
        for side in (0, 1):
            sub = newcomer[side]
            if sub is None or matched[side]:
                continue
            if newcomer_copy[side]:
                array, kind, depth = self.foreign[side], "f", FOREIGN_DEPTH
            else:
                array, kind, depth = self.local[side], "l", self.depth
            free = [i for i in range(depth) if array[i] is None or (kind, side, i) in freed]
            if free:
                writes.append((kind, side, free[0], sub))
            elif kind == "l":
                oldest = min(range(depth), key=lambda i: array[i].age)
                if (kind, side, oldest) in flushed:
                    self.note(edge, "evict_flushing_entry", "side %d" % side)
                    flushed.discard((kind, side, oldest))
                    self.counts[1] -= 1
                self.counts[2] += 1
                writes.append((kind, side, oldest, sub))
            else:
                self.counts[5] += 1

        for kind, side, i in freed | flushed:
            (self.local if kind == "l" else self.foreign)[side][i] = None
        for kind, side, i, sub in writes:
            (self.local if kind == "l" else self.foreign)[side][i] = Entry(sub, edge)

        # Done tags and gap errors
        updates = {}
        update_counts = {}
        eoe_new = [None, None]
        for side in (0, 1):
            rec = self.front[side].out
            if rec is not None and rec.eoe:
                updates[side] = rec.tag
                update_counts[side] = rec.count
                eoe_new[side] = (rec.tag, rec.count)
        stage_eoe = False
        if self.stage is not None and self.stage[0] == "eoe":
            updates[2 + self.stage[1]] = self.stage[2]
            update_counts[2 + self.stage[1]] = self.stage[3]
            stage_eoe = True
        # The reference is the first local side to end an event, side a on a tie
        reference_before = self.t0 is not None
        if self.t0 is None:
            for side in (0, 1):
                if side in updates:
                    self.t0 = updates[side]
                    self.reference = side
                    break
        for stream, count in update_counts.items():
            self.done_count[stream] = count
        # An update counts one gap error when any other done tag, as it stands after
        # this edge, is two events away. A neighbor's record still on the link has not
        # updated its done tag yet, so the neighbor's tags trail by the link's delay.
        if updates:
            after = list(self.done)
            for stream, value in updates.items():
                after[stream] = value
            for stream, value in updates.items():
                if any(j != stream and after[j] is not None and (value - after[j]) % 4 == 2
                       for j in range(4)):
                    self.counts[6] += 1
            self.done = after

        # Pair queue and refit
        # The head leaves before newcomers are counted, so a full queue still takes one
        # pair in a cycle in which it feeds the refit. The output and transmit queues
        # work the same way.
        entering = None
        was_full = len(self.pair_queue) == PAIR_QUEUE_DEPTH
        if self.pair_queue:
            entering = self.pair_queue.pop(0)
            incoming = pairs
        elif pairs:
            entering = pairs[0]
            incoming = pairs[1:]
        else:
            incoming = []
        if incoming and was_full:
            self.note(edge, "pair_full_pop")
        for pair in incoming:
            if len(self.pair_queue) < PAIR_QUEUE_DEPTH:
                self.pair_queue.append(pair)
            else:
                self.counts[3] += 1
        self.pairs_log.extend((edge, p) for p in pairs)
        if entering is not None:
            a, b = entering
            local = a if not a.copy else b
            u, v, charge = refit(a, b, config.gain)
            self.refit_pipe[edge + REFIT_EDGES] = pack_space_point(self.module, local.region, u, v, charge)

        # Output queue
        popped = False
        if self.output and sp_ready:
            self.output.pop(0)
            popped = True
        point = self.refit_pipe.pop(edge, None)
        if point is not None:
            self.refit_log.append((edge, point))
            if len(self.output) < OUTPUT_DEPTH:
                if popped and len(self.output) == OUTPUT_DEPTH - 1:
                    self.note(edge, "output_full_pop")
                self.output.append(point)
                self.counts[0] += 1
            else:
                self.counts[4] += 1

        # Front ends
        for side in (0, 1):
            self.front[side].step(edge, samples[side], config)

        # Link transmit
        taken = self.link_reg is not None and lnk_out_ready
        free = self.link_reg is None or taken
        new_copies = []
        for side in (0, 1):
            rec = self.front[side].out
            if rec is not None and rec.sub is not None and rec.sub.edge:
                new_copies.append(copy_words(rec.sub))
        if free:
            loaded = None
            if self.tail is not None:
                loaded, self.tail = self.tail, None
            elif self.tx_queue:
                loaded, self.tail = self.tx_queue.pop(0)
                if len(self.tx_queue) == TX_DEPTH - 1 and new_copies:
                    self.note(edge, "tx_full_pop")
            elif new_copies:
                # A new copy goes ahead of a pending end-of-edge record.
                if self.eoe_pending != [None, None]:
                    self.note(edge, "eoe_vs_new_copy")
                loaded, self.tail = new_copies.pop(0)
            elif self.eoe_pending[0] is not None:
                loaded = end_of_edge_word(0, *self.eoe_pending[0])
                self.eoe_pending[0] = None
            elif self.eoe_pending[1] is not None:
                loaded = end_of_edge_word(1, *self.eoe_pending[1])
                self.eoe_pending[1] = None
            self.link_reg = loaded
        for words in new_copies:
            if len(self.tx_queue) < TX_DEPTH:
                self.tx_queue.append(words)
                self.tx_log.append((edge, (words[0] >> 29) & 1, len(self.tx_queue)))
            else:
                self.counts[5] += 1
        for side in (0, 1):
            if eoe_new[side] is not None:
                self.eoe_pending[side] = eoe_new[side]

        # Link receive: stage, then skid
        ready_before = len(self.skid) < 2
        stage = self.stage
        if stage is not None and (stage_used or stage_eoe):
            stage = None
        # No record leaves the skid before the reference exists
        if self.skid and reference_before:
            word = self.skid[0]
            kind = word >> 30
            if stage is None:
                if kind == 1:
                    stage = ("head", word)
                    self.skid.pop(0)
                elif kind == 3:
                    stage = ("eoe", (word >> 29) & 1, (word >> 27) & 3, (word >> 19) & 255)
                    self.skid.pop(0)
                else:
                    check(kind == 0, "link tail without head")
                    self.skid.pop(0)
            elif stage[0] == "head":
                check(kind == 2, "link head not followed by its tail")
                head = stage[1]
                sub = SubCluster((head >> 29) & 1, (head >> 27) & 3, ((head >> 24) & 7) + 1024,
                                 (head >> 19) & 31, (head >> 8) & 2047, word & 0x3FFF,
                                 config.k, copy=True, count=head & 255,
                                 truth=getattr(head, "truth", None))
                stage = ("copy", sub)
                self.skid.pop(0)
        self.stage = stage
        if lnk_in_valid and ready_before:
            self.skid.append(lnk_in_data)
        return pairs


# Top level

class Top:
    def __init__(self):
        self.tables = [[None] * 256 for _ in range(3)]
        self.reset()

    def reset(self):
        self.skid = [[] for _ in range(MODULES)]
        self.next_module = 0
        self.pipe = {}
        self.queue = []
        self.stores = 0

    @property
    def rd_valid(self):
        return bool(self.queue)

    def sp_ready(self, module):
        return len(self.skid[module]) < 2

    def quiet(self):
        return not any(self.skid) and not self.pipe

    def step(self, edge, sp_valid, sp_data, rd_ready):
        stored = None
        ready = [len(s) < 2 for s in self.skid]
        if self.queue and rd_ready:
            self.queue.pop(0)
        # The merger stops while the points held and in flight fill the queue. Where the
        # design counts them is its own choice, so this timing is only exact while the
        # queue is not full.
        if len(self.queue) + len(self.pipe) < POINT_CAPACITY:
            for i in range(MODULES):
                module = (self.next_module + i) % MODULES
                if self.skid[module]:
                    point = self.skid[module].pop(0)
                    self.pipe[edge + MERGE_TO_STORE] = transform(point, self.tables)
                    self.next_module = (module + 1) % MODULES
                    break
        for module in range(MODULES):
            if sp_valid[module] and ready[module]:
                self.skid[module].append(sp_data[module])
        point = self.pipe.pop(edge, None)
        if point is not None:
            check(len(self.queue) < POINT_CAPACITY, "point queue overflow")
            self.queue.append(point)
            self.stores += 1
            stored = point
        return stored


class Chip:
    """Four partitions in a ring and the top. Edge numbers count clk_core edges."""

    def __init__(self, depth=PAIR_DEPTH):
        self.depth = depth
        self.notes = []
        self.parts = [Partition(m, depth, self.notes) for m in range(MODULES)]
        self.top = Top()
        self.edge = 0
        self.in_reset = False
        self.read_log = []
        self.store_log = []

    def core_reset(self):
        for part in self.parts:
            part.reset()
        self.top.reset()

    def quiet(self):
        return all(p.quiet() for p in self.parts) and self.top.quiet()

    def step(self, samples, rd_ready, reset=False):
        """samples[m] = (sample_a, sample_b), each None or a sample as in FrontEnd.step."""
        self.edge += 1
        edge = self.edge
        if reset:
            self.core_reset()
            return None
        parts = self.parts
        sp_valid = [p.sp_valid for p in parts]
        sp_data = [p.output[0] if p.output else None for p in parts]
        sp_ready = [self.top.sp_ready(m) for m in range(MODULES)]
        lnk_valid = [p.lnk_out_valid for p in parts]
        lnk_data = [p.link_reg for p in parts]
        lnk_ready = [p.lnk_in_ready for p in parts]
        rd_valid = self.top.rd_valid
        rd_point = self.top.queue[0] if rd_valid else None

        for m, part in enumerate(parts):
            sender = (m - 1) % MODULES
            receiver = (m + 1) % MODULES
            part.step(edge, samples[m], sp_ready[m], lnk_ready[receiver],
                      lnk_valid[sender], lnk_data[sender])
        stored = self.top.step(edge, sp_valid, sp_data, rd_ready)
        if rd_valid and rd_ready:
            self.read_log.append((edge, rd_point))
        if stored is not None:
            self.store_log.append((edge, stored))
        return stored

    def counts(self):
        return [[c & 0xFFFF for c in p.counts] for p in self.parts]
