#!/usr/bin/env python3
"""Reference model of the binner."""

import argparse
import random
import sys
from dataclasses import dataclass, field

SCREEN_WIDTH = 3840
SCREEN_HEIGHT = 2160
SUBPIXEL_BITS = 4
BIN_SHIFT = 11
COLUMNS = 30
ROWS = 17
PARTITIONS = 8
LOCAL_BINS = 64
BATCH_DEPTH = 256
SEQUENCE_MODULUS = 4096
COORDINATE_BITS = 20
BUDGET_MASK = (1 << 17) - 1
COVERAGE_MASK = (1 << 48) - 1
COUNTER_MASK = (1 << 32) - 1

# cycles from acceptance to issue, and the cases' two-buffer allowance a batch
ISSUE_LATENCY = 5
TWO_BUFFER_COST = 12
TURNAROUND_DESIGN = 10
TURNAROUND_LIMIT = 16

X_LIMIT = SCREEN_WIDTH << SUBPIXEL_BITS
Y_LIMIT = SCREEN_HEIGHT << SUBPIXEL_BITS

NEW_STATE_BIT = 120
FLUSH_BIT = 121
FLAGS_HIGH_LSB = 122


def diagonal_interleave(bx, by):
    return (bx + 3 * by) % PARTITIONS


def tiled_interleave(bx, by):
    # the rejected 4 x 2 tile map, kept to show the checks failing
    return (bx % 4) + 4 * (by % 2)


class BinMap:
    def __init__(self, interleave=diagonal_interleave):
        self.interleave = interleave
        self.partition = {}
        self.local = {}
        self.bins = [[] for _ in range(PARTITIONS)]
        for by in range(ROWS):
            for bx in range(COLUMNS):
                p = interleave(bx, by)
                self.partition[bx, by] = p
                self.local[bx, by] = len(self.bins[p])
                self.bins[p].append(global_bin(bx, by))


def global_bin(bx, by):
    return COLUMNS * by + bx


DEFAULT_MAP = BinMap()


def signed(value, bits=COORDINATE_BITS):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def encode(vertices, new_state=False, flush=False, flags=0):
    """Pack three (x, y) vertices in 1/16 pixel and the flags into a word.

    flags holds flags[7:2] as a 6-bit value.
    """
    word = 0
    position = 0
    for x, y in vertices:
        for value in (x, y):
            if not -(1 << 19) <= value < (1 << 19):
                raise ValueError(f"coordinate {value} out of S15.4 range")
            word |= (value & 0xFFFFF) << position
            position += COORDINATE_BITS
    word |= int(bool(new_state)) << NEW_STATE_BIT
    word |= int(bool(flush)) << FLUSH_BIT
    word |= (flags & 0x3F) << FLAGS_HIGH_LSB
    return word


@dataclass
class Triangle:
    word: int
    vertices: tuple
    new_state: bool
    flush: bool
    culled: bool
    bx_min: int = 0
    bx_max: int = -1
    by_min: int = 0
    by_max: int = -1
    coverage: int = 0
    k: tuple = (0,) * PARTITIONS
    target: int = 0

    @property
    def K(self):
        return max(self.k)

    @property
    def slot_cycles(self):
        return max(1, self.K)

    def bins(self):
        for by in range(self.by_min, self.by_max + 1):
            for bx in range(self.bx_min, self.bx_max + 1):
                yield bx, by


def decode(word, binmap=DEFAULT_MAP):
    coordinates = [signed(word >> (COORDINATE_BITS * n)) for n in range(6)]
    xs = coordinates[0::2]
    ys = coordinates[1::2]
    vertices = tuple(zip(xs, ys))
    new_state = bool((word >> NEW_STATE_BIT) & 1)
    flush = bool((word >> FLUSH_BIT) & 1)
    xmin, xmax = min(xs), max(xs)
    ymin, ymax = min(ys), max(ys)
    culled = xmax < 0 or ymax < 0 or xmin >= X_LIMIT or ymin >= Y_LIMIT
    triangle = Triangle(word, vertices, new_state, flush, culled)
    if culled:
        return triangle

    triangle.bx_min = clamp(xmin >> BIN_SHIFT, 0, COLUMNS - 1)
    triangle.bx_max = clamp(xmax >> BIN_SHIFT, 0, COLUMNS - 1)
    triangle.by_min = clamp(ymin >> BIN_SHIFT, 0, ROWS - 1)
    triangle.by_max = clamp(ymax >> BIN_SHIFT, 0, ROWS - 1)
    k = [0] * PARTITIONS
    for bx, by in triangle.bins():
        k[binmap.partition[bx, by]] += 1
    triangle.k = tuple(k)
    triangle.coverage = sum(k)
    triangle.target = sum(1 << p for p in range(PARTITIONS) if k[p])
    return triangle


@dataclass
class BinBudget:
    value: int


@dataclass
class CommandFlush:
    pass


@dataclass
class Batch:
    sequence: int
    budget: int
    entries: list = field(default_factory=list)
    coverage: int = 0
    causes: tuple = ()
    # position in the stream of the triangle whose issue slot makes the close
    # decision, None for COMMAND.FLUSH
    decision_triangle: int = None


@dataclass
class Result:
    triangles: list
    batches: list
    open_batch: Batch
    links: list
    counters: dict
    issue: list
    binning_bound_cycles: int
    binning_upper_cycles: int
    candidate: list


def raster_word(record, index, bin_number, first, last, last_of_batch, sequence):
    return (record
            | index << 128
            | bin_number << 136
            | int(first) << 145
            | int(last) << 146
            | int(last_of_batch) << 147
            | (sequence % SEQUENCE_MODULUS) << 148)


def unpack_raster_word(word):
    return {
        "record": word & ((1 << 128) - 1),
        "index": (word >> 128) & 0xFF,
        "bin": (word >> 136) & 0x1FF,
        "first": (word >> 145) & 1,
        "last": (word >> 146) & 1,
        "last_of_batch": (word >> 147) & 1,
        "sequence": (word >> 148) & 0xFFF,
    }


def replay(batch, binmap=DEFAULT_MAP):
    """Words of one closed batch for every link."""
    per_bin = {}
    for index, triangle in batch.entries:
        for bx, by in triangle.bins():
            per_bin.setdefault(global_bin(bx, by), []).append(index)
    records = dict(batch.entries)

    links = []
    for p in range(PARTITIONS):
        picks = []
        for bin_number in binmap.bins[p]:
            indices = sorted(per_bin.get(bin_number, ()))
            for n, index in enumerate(indices):
                picks.append((index, bin_number, n == 0,
                              n == len(indices) - 1))
        links.append([raster_word(records[index].word, index, bin_number,
                                  first, last, n == len(picks) - 1,
                                  batch.sequence)
                      for n, (index, bin_number, first, last)
                      in enumerate(picks)])
    return links


def issue_cycles(triangles, accepted=None):
    """Issue cycle of each triangle, counted from the first acceptance.

    accepted gives the acceptance cycle g(i) of each triangle. By default the
    stream has no gaps, so every word waits in the pipeline and issue(0) = 5.
    """
    if accepted is None:
        accepted = list(range(len(triangles)))
    issue = []
    for n, triangle in enumerate(triangles):
        earliest = accepted[n] - accepted[0] + ISSUE_LATENCY
        if n:
            earliest = max(earliest, issue[-1] + triangles[n - 1].slot_cycles)
        issue.append(earliest)
    return issue


def candidate_cycles(issue, accepted=None):
    """First cycle in which each triangle is the top's next candidate."""
    if accepted is None:
        accepted = list(range(len(issue)))
    candidate = []
    for n in range(len(issue)):
        earliest = accepted[n] - accepted[0] + ISSUE_LATENCY
        if n:
            earliest = max(earliest, issue[n - 1] + 1)
        candidate.append(earliest)
    return candidate


def run(stream, budget=0, binmap=DEFAULT_MAP, accepted=None):
    """Model a stream from a core reset.

    stream holds geometry words (int), BinBudget and CommandFlush items in
    order of arrival. budget is BIN_BUDGET before the stream. The issue
    cycles leave out the slot that a command takes, so they hold only for a
    stream without commands.
    """
    triangles = []
    batches = []
    register_budget = budget & BUDGET_MASK
    batch = Batch(0, 0)
    sequence = 0

    def close(causes, decision):
        nonlocal batch, sequence
        batch.causes = tuple(causes)
        batch.decision_triangle = decision
        batches.append(batch)
        sequence += 1
        batch = Batch(sequence, 0)

    for item in stream:
        if isinstance(item, BinBudget):
            register_budget = item.value & BUDGET_MASK
            continue
        if isinstance(item, CommandFlush):
            if batch.entries:
                close(["command"], None)
            continue

        triangle = decode(item, binmap)
        position = len(triangles)
        triangles.append(triangle)

        if triangle.new_state and batch.entries:
            close(["new_state"], position)

        if not triangle.culled:
            if not batch.entries:
                batch.budget = register_budget
            batch.entries.append((len(batch.entries), triangle))
            batch.coverage += triangle.coverage

        if not batch.entries:
            continue
        causes = []
        if triangle.flush:
            causes.append("flush")
        if not triangle.culled and len(batch.entries) == BATCH_DEPTH:
            causes.append("slots")
        if (not triangle.culled and batch.budget
                and batch.coverage >= batch.budget):
            causes.append("budget")
        if causes:
            close(causes, position)

    links = [[] for _ in range(PARTITIONS)]
    for closed in batches:
        for p, words in enumerate(replay(closed, binmap)):
            links[p].extend(words)

    stored = [t for t in triangles if not t.culled]
    counters = {
        "TRIANGLE_COUNT": len(triangles) & COUNTER_MASK,
        "CULLED_COUNT": (len(triangles) - len(stored)) & COUNTER_MASK,
        "BATCH_COUNT": len(batches) & COUNTER_MASK,
        "COVERAGE": sum(t.coverage for t in stored) & COVERAGE_MASK,
    }
    for p in range(PARTITIONS):
        counters[f"PRIMITIVE_COUNT_{p}"] = len(links[p]) & COUNTER_MASK

    # 12 cycles of two-buffer stall a batch bounds one_partition and
    # new_state8, not every stream. A batch that finds no room can wait for a
    # whole replay of the batch that holds the buffer.
    bound = sum(t.slot_cycles for t in triangles)
    upper = bound + TWO_BUFFER_COST * max(0, len(batches) - 1)
    issue = issue_cycles(triangles, accepted)
    return Result(triangles, batches, batch, links, counters, issue, bound,
                  upper, candidate_cycles(issue, accepted))


def close_cycles(result):
    """Cycle of each close decision, None for a command.

    A close after a triangle is decided in its issue cycle. A close before a
    new_state triangle is decided as soon as that triangle is the top's
    candidate, one cycle after the triangle ahead of it was issued, and is
    sent at once even while that triangle still holds the issue slot.
    """
    cycles = []
    for batch in result.batches:
        position = batch.decision_triangle
        if position is None:
            cycles.append(None)
        elif batch.causes == ("new_state",):
            cycles.append(result.candidate[position])
        else:
            cycles.append(result.issue[position])
    return cycles


def replay_holds(result, turnaround=TURNAROUND_DESIGN, margin=0):
    """Estimate of the closes at which a partition is still replaying.

    A partition replays one primitive a cycle from turnaround cycles after a
    close, or from the end of its previous batch. Every (partition, batch n)
    whose replay of batch n has not ended when batch n + 1 closes is listed,
    because there the words of batch n + 2 can hold the top back.
    """
    closes = close_cycles(result)
    if None in closes:
        raise ValueError("a command close has no issue cycle")
    holds = []
    for p in range(PARTITIONS):
        finish = 0
        for n, batch in enumerate(result.batches):
            words = sum(t.k[p] for _, t in batch.entries)
            if words:
                finish = max(closes[n] + turnaround, finish) + words
            if n + 1 < len(closes) and finish + margin > closes[n + 1]:
                holds.append((p, n, finish + margin - closes[n + 1]))
    return holds


APPEND_NEWER_LIMIT = 3


def walk_cycles(box, stored=True):
    """Walk bound of one input FIFO word: bin rows times column groups of 8.

    box is (bx_min, by_min, bx_max, by_max). A word that stores nothing in
    the partition is popped at the head in one cycle.
    """
    if not stored:
        return 1
    bx_min, by_min, bx_max, by_max = box
    return (by_max - by_min + 1) * ((bx_max - bx_min) // 8 + 1)


def may_append(newer_unpicked, older_unpicked, fifo_words):
    """Rule 4's last condition for appending a batch to the newer buffer.

    fifo_words lists (box, stored) for the words in the input FIFO's
    entries, the input register left out.
    """
    bound = sum(walk_cycles(box, stored) for box, stored in fifo_words)
    return newer_unpicked <= APPEND_NEWER_LIMIT or older_unpicked > bound


def walk_length(box, p, binmap=DEFAULT_MAP):
    bx_min, by_min, bx_max, by_max = box
    return sum(1 for by in range(by_min, by_max + 1)
               for bx in range(bx_min, bx_max + 1)
               if binmap.partition[bx, by] == p)


def check_walk_bound(checker, binmap, bound=walk_cycles):
    """The walk bound is at least every stored triangle's walk."""
    short = 0
    for bx_min in range(COLUMNS):
        for bx_max in range(bx_min, COLUMNS):
            for by_min in range(ROWS):
                for by_max in range(by_min, ROWS):
                    box = (bx_min, by_min, bx_max, by_max)
                    for p in range(PARTITIONS):
                        walk = walk_length(box, p, binmap)
                        if walk and bound(box) < walk:
                            short += 1
    checker.expect(short == 0, f"walk bound below the walk for {short} "
                   "boxes and partitions")

    # the review case: 8 picks left, a triangle of 8 bins and one of 1
    eight = (0, 0, 7, 7)
    checker.expect(walk_length(eight, 0, binmap) == 8, "eight-bin box")
    checker.expect(not may_append(100, 8, [(eight, True), ((0, 0, 0, 0), True)]),
                   "append behind a long walk with 8 picks left")
    checker.expect(may_append(100, 8, [((0, 0, 0, 0), True)] * 7),
                   "append of 7 one-bin triangles with 8 picks left")


def link_errors(result, binmap=DEFAULT_MAP):
    """Compare every link's words with the batches, field by field."""
    errors = []
    for p, words in enumerate(result.links):
        fields = [unpack_raster_word(w) for w in words]
        expected = []
        for batch in result.batches:
            for index, triangle in batch.entries:
                for bx, by in triangle.bins():
                    if binmap.partition[bx, by] == p:
                        expected.append((batch.sequence % SEQUENCE_MODULUS,
                                         binmap.local[bx, by], index,
                                         triangle.word))
        expected.sort()
        if len(expected) != len(fields):
            errors.append(f"link {p}: {len(fields)} words, "
                          f"{len(expected)} expected")
            continue
        local_of = {global_bin(*b): binmap.local[b] for b in binmap.local}
        for n, (word, want) in enumerate(zip(fields, expected)):
            got = (word["sequence"], local_of.get(word["bin"]),
                   word["index"], word["record"])
            if got != want:
                errors.append(f"link {p} word {n}: order or content")
                break
            place = (word["sequence"], word["bin"])
            before = fields[n - 1] if n else None
            after = fields[n + 1] if n + 1 < len(fields) else None
            first = not before or (before["sequence"], before["bin"]) != place
            last = not after or (after["sequence"], after["bin"]) != place
            last_of_batch = not after or after["sequence"] != place[0]
            if (word["first"], word["last"], word["last_of_batch"]) != (
                    first, last, last_of_batch):
                errors.append(f"link {p} word {n}: flags")
                break
    return errors


# model checks

class Checker:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)


def pixel(value):
    return value << SUBPIXEL_BITS


def box(x_low, y_low, x_high, y_high, **flags):
    """Triangle whose bounding box spans the given pixel corners."""
    vertices = ((x_low, y_low), (x_high, y_low), (x_low, y_high))
    return encode(tuple((pixel(x), pixel(y)) for x, y in vertices), **flags)


def bin_box(bx_low, by_low, bx_high, by_high, **flags):
    return box(bx_low * 128 + 5, by_low * 128 + 5,
               bx_high * 128 + 120, by_high * 128 + 120, **flags)


def check_bin_map(checker, binmap):
    for p in range(PARTITIONS):
        locals_of_p = [binmap.local[b] for b in binmap.local
                       if binmap.partition[b] == p]
        checker.expect(len(set(locals_of_p)) == len(locals_of_p),
                       f"partition {p}: local bin indices repeat")
        checker.expect(all(0 <= n < LOCAL_BINS for n in locals_of_p),
                       f"partition {p}: local bin index of 64 or more")
        checker.expect(len(locals_of_p) in (63, 64),
                       f"partition {p} owns {len(locals_of_p)} bins")
        for by in range(ROWS):
            c = (p - 3 * by) % PARTITIONS
            columns = [bx for bx in range(COLUMNS)
                       if binmap.partition[bx, by] == p]
            checker.expect(columns == list(range(c, COLUMNS, PARTITIONS)),
                           f"partition {p} row {by}: columns {columns}")
    checker.expect(sum(len(b) for b in binmap.bins) == COLUMNS * ROWS,
                   "bins lost in the map")

    # eight consecutive rows give every partition w bins
    for first_row in range(ROWS - 7):
        for width in range(1, COLUMNS + 1):
            for first_column in (0, COLUMNS - width):
                counts = [0] * PARTITIONS
                for by in range(first_row, first_row + 8):
                    for bx in range(first_column, first_column + width):
                        counts[binmap.partition[bx, by]] += 1
                checker.expect(counts == [width] * PARTITIONS,
                               f"rows {first_row}+8 width {width}: {counts}")

    # small boxes reach each partition at most once
    for columns, rows in ((3, 2), (2, 3), (8, 1), (1, 8)):
        for by in range(ROWS - rows + 1):
            for bx in range(COLUMNS - columns + 1):
                triangle = decode(
                    bin_box(bx, by, bx + columns - 1, by + rows - 1), binmap)
                checker.expect(triangle.K == 1,
                               f"{columns}x{rows} box at {bx},{by}: K "
                               f"{triangle.K}")


def check_screen(checker, binmap):
    def bins_of(word):
        t = decode(word, binmap)
        return None if t.culled else (t.bx_min, t.bx_max, t.by_min, t.by_max)

    checker.expect(bins_of(box(100, 2060, 200, 2150)) == (0, 1, 16, 16),
                   "triangle in bin row 16")
    checker.expect(bins_of(box(100, 2000, 100, 2100)) == (0, 0, 15, 16),
                   "triangle across y = 2048")
    checker.expect(bins_of(box(100, 2100, 100, 2200)) == (0, 0, 16, 16),
                   "triangle across y = 2160 clamped to row 16")
    checker.expect(bins_of(box(3800, 10, 3900, 10)) == (29, 29, 0, 0),
                   "triangle across x = 3840")
    checker.expect(bins_of(box(-50, -50, 10, 10)) == (0, 0, 0, 0),
                   "negative coordinates clamped")
    checker.expect(bins_of(box(-8000, -8000, 9000, 9000))
                   == (0, 29, 0, 16), "full screen")

    edge = [
        (encode(((-1, 0), (-100, 5), (-16, 9))), True, "xmax = -1 culled"),
        (encode(((0, 0), (-100, 5), (-16, 9))), False, "xmax = 0 kept"),
        (encode(((5, -1), (9, -100), (16, -9))), True, "ymax = -1 culled"),
        (encode(((X_LIMIT - 1, 0),) * 3), False, "xmin = 61439 kept"),
        (encode(((X_LIMIT, 0),) * 3), True, "xmin = 61440 culled"),
        (encode(((0, Y_LIMIT - 1),) * 3), False, "ymin = 34559 kept"),
        (encode(((0, Y_LIMIT),) * 3), True, "ymin = 34560 culled"),
        (encode(((-(1 << 19), -(1 << 19)), ((1 << 19) - 1, 0),
                 (0, (1 << 19) - 1))), False, "extreme coordinates kept"),
    ]
    for word, culled, message in edge:
        checker.expect(decode(word, binmap).culled == culled, message)

    full = decode(box(0, 0, 3839, 2159), binmap)
    checker.expect(full.coverage == COLUMNS * ROWS, "full-screen coverage")
    checker.expect(sorted(full.k) == sorted(len(b) for b in binmap.bins),
                   "full-screen k_p")
    checker.expect(full.K == 64 and full.target == 0xFF, "full-screen K")


def check_batches(checker, binmap):
    def causes(result):
        return [b.causes for b in result.batches]

    def sizes(result):
        return [len(b.entries) for b in result.batches]

    single = bin_box(3, 2, 3, 2)
    culled = encode(((-100, -100),) * 3)

    result = run([bin_box(3, 2, 3, 2, new_state=True)] * 2, binmap=binmap)
    checker.expect(causes(result) == [("new_state",)],
                   "new_state closes only a nonempty batch")
    result = run([encode(((-100, -100),) * 3, flush=True), single,
                  encode(((-100, -100),) * 3, new_state=True, flush=True)],
                 binmap=binmap)
    checker.expect(causes(result) == [("new_state",)] and sizes(result) == [1],
                   "culled new_state and flush")
    result = run([single, encode(((-9, -9),) * 3, flush=True), single],
                 binmap=binmap)
    checker.expect(causes(result) == [("flush",)] and sizes(result) == [1]
                   and len(result.open_batch.entries) == 1,
                 "flush on a culled triangle closes a nonempty batch")
    result = run([single, bin_box(0, 0, 0, 0, new_state=True, flush=True)],
                 binmap=binmap)
    checker.expect(causes(result) == [("new_state",), ("flush",)]
                   and sizes(result) == [1, 1], "new_state and flush")
    result = run([single] * 255 + [bin_box(3, 2, 3, 2, flush=True), single],
                 binmap=binmap)
    checker.expect(causes(result) == [("flush", "slots")]
                   and result.batches[0].entries[-1][0] == 255,
                   "index 255 with flush closes once")
    result = run([single, culled] * 300 + [bin_box(3, 2, 3, 2, flush=True)],
                 binmap=binmap)
    checker.expect(sizes(result) == [256, 45]
                   and result.counters["CULLED_COUNT"] == 300,
                   "culled triangles take no index")
    result = run([bin_box(0, 0, 1, 1)] * 5 + [single, BinBudget(3)]
                 + [single] * 4 + [bin_box(0, 0, 0, 0, flush=True)],
                 budget=10, binmap=binmap)
    checker.expect(causes(result) == [("budget",)] * 3 + [("flush",)]
                   and sizes(result) == [3, 4, 3, 1] and
                   [b.budget for b in result.batches] == [10, 10, 3, 3],
                   "budget sampled at the first stored triangle")
    result = run([single, CommandFlush(), CommandFlush(), single,
                  BinBudget(0), CommandFlush()], binmap=binmap)
    checker.expect(causes(result) == [("command",), ("command",)],
                   "command flush closes only a nonempty batch")
    checker.expect([b.sequence for b in result.batches] == [0, 1],
                   "sequence counts closed batches")

    # replay order and flags
    stream = [bin_box(0, 0, 2, 0), bin_box(0, 0, 0, 0),
              bin_box(8, 0, 8, 0, flush=True)]
    result = run(stream, binmap=binmap)
    words = [unpack_raster_word(w) for w in result.links[0]]
    checker.expect([(w["bin"], w["index"], w["first"], w["last"],
                     w["last_of_batch"]) for w in words]
                   == [(0, 0, 1, 0, 0), (0, 1, 0, 1, 0), (8, 2, 1, 1, 1)],
                   "link 0 order and flags")
    checker.expect(all(w["record"] == stream[w["index"]] for w in words),
                   "record carried unchanged")

    # issue cycles
    stream = [bin_box(0, 0, 0, 0), bin_box(0, 0, 29, 0), bin_box(0, 0, 0, 0)]
    result = run(stream, binmap=binmap)
    checker.expect(result.issue == [5, 6, 10],
                   f"issue cycles {result.issue}")
    checker.expect(issue_cycles(result.triangles, [0, 10, 11]) == [5, 15, 19],
                   "issue cycles with a gap")
    checker.expect(result.binning_bound_cycles == 6, "binning bound")

    # a close before a new_state triangle does not wait for the hold
    stream = [box(0, 0, 3839, 2159), bin_box(0, 0, 0, 0, new_state=True),
              bin_box(0, 0, 0, 0, new_state=True)]
    result = run(stream, binmap=binmap)
    checker.expect(result.issue == [5, 69, 70]
                   and close_cycles(result) == [6, 70],
                   f"close decisions {close_cycles(result)} during a hold")
    result = run(stream, binmap=binmap, accepted=[0, 30, 31])
    checker.expect(close_cycles(result) == [35, 70],
                   f"close decisions {close_cycles(result)} after a gap")


def check_links(checker, binmap):
    rng = random.Random(7)
    stream = []
    for n in range(700):
        x = rng.randrange(-2000, X_LIMIT + 2000)
        y = rng.randrange(-2000, Y_LIMIT + 2000)
        width = rng.choice((0, 0, 0, 2000, 6000, 20000))
        height = rng.choice((0, 0, 0, 2000, 6000, 20000))
        stream.append(encode(((x, y), (x + width, y), (x, y + height)),
                             new_state=rng.random() < 0.02,
                             flush=rng.random() < 0.01,
                             flags=rng.getrandbits(6)))
    stream.append(bin_box(0, 0, 0, 0, flush=True))
    result = run(stream, budget=900, binmap=binmap)
    errors = link_errors(result, binmap)
    checker.expect(not errors, f"random stream: {errors[:3]}")

    # the link comparison itself must catch a swapped pair and a lost flag
    busiest = max(range(PARTITIONS), key=lambda p: len(result.links[p]))
    words = result.links[busiest]
    words[3], words[4] = words[4], words[3]
    checker.expect(link_errors(result, binmap) != [],
                   "link comparison misses a swapped pair")
    words[3], words[4] = words[4], words[3]
    words[-1] &= ~(1 << 147)
    checker.expect(link_errors(result, binmap) != [],
                   "link comparison misses a lost last-of-batch flag")
    words[-1] |= 1 << 147
    checker.expect(link_errors(result, binmap) == [],
                   "link comparison after repair")


def floor_walk_cycles(box, stored=True):
    # column groups rounded down, kept to show the walk check failing
    bx_min, by_min, bx_max, by_max = box
    return (by_max - by_min + 1) * max(1, (bx_max - bx_min + 1) // 8)


def self_check(interleave, bound=walk_cycles):
    binmap = BinMap(interleave)
    checker = Checker()
    check_bin_map(checker, binmap)
    check_screen(checker, binmap)
    check_batches(checker, binmap)
    check_links(checker, binmap)
    check_walk_bound(checker, binmap, bound)
    for message in checker.failures[:20]:
        print("FAIL", message)
    if len(checker.failures) > 20:
        print(f"FAIL ... {len(checker.failures) - 20} more")
    print(f"{checker.count} checks, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="run the model's own checks")
    parser.add_argument("--bad-interleave", action="store_true",
                        help="check the rejected 4 x 2 tile map instead, "
                        "which must fail")
    parser.add_argument("--bad-walk-bound", action="store_true",
                        help="check a walk bound with column groups rounded "
                        "down instead, which must fail")
    parser.add_argument("--geom", metavar="FILE",
                        help="model a stream of geometry words in hex")
    parser.add_argument("--budget", type=lambda s: int(s, 0), default=0,
                        help="BIN_BUDGET before the stream")
    arguments = parser.parse_args()

    if arguments.check:
        interleave = (tiled_interleave if arguments.bad_interleave
                      else diagonal_interleave)
        bound = (floor_walk_cycles if arguments.bad_walk_bound
                 else walk_cycles)
        return self_check(interleave, bound)

    if arguments.geom:
        result = run(read_hex(arguments.geom), arguments.budget)
        for batch in result.batches:
            decision = batch.decision_triangle
            cycle = "" if decision is None else (
                f" in issue cycle {result.issue[decision]}")
            print(f"batch {batch.sequence}: {len(batch.entries)} triangles, "
                  f"coverage {batch.coverage}, closed by "
                  f"{'+'.join(batch.causes)}{cycle}")
        for name, value in result.counters.items():
            print(f"{name} {value}")
        print(f"binning_bound_cycles {result.binning_bound_cycles}")
        print(f"binning_upper_cycles {result.binning_upper_cycles}")
        return 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
