#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : stimulus and expected results of every bench run
# ============================================================================

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True

import sbe_model as sbe  # noqa: E402

# ---------------------------------------------------------------- stimulus operations
OP_BEAT = 0x01
OP_IDLE = 0x02
OP_WAIT_OUTSTANDING = 0x03
OP_READY_PERCENT = 0x04
OP_READY_HOLD = 0x05
OP_RESET = 0x06
OP_MARK_START = 0x07
OP_MARK_TIME = 0x08
OP_CHECK_TIME = 0x09
OP_VALID_IN_RESET = 0x0A
OP_RESET_WITH_BEAT = 0x0B
OP_END = 0x0F

BEAT_HEADER = 1 << 16
BEAT_LATENCY_MARK = 1 << 17
BEAT_LATENCY_ROWS_LSB = 18
BEAT_LATENCY_ROWS_MAX = 63

# ---------------------------------------------------------------- header bits in use
SEGMENT_FIELDS = 0xF | 0x1F << 8 | 0x3 << 16 | 0xFFFF << 32
LOAD_FIELDS = 0xF | 0x3 << 16 | 0x3 << 18 | 0x1 << 20
THRESHOLD_FIELDS = 0xF | 0x3 << 16 | 0x1F << 32 | 0x1F << 40 | 0x1F << 48

# ---------------------------------------------------------------- expectation flags
RECORD_ERROR = 1 << 16
RECORD_NO_RESULT = 1 << 17

# Outstanding segments that keep every header inside the store's 64 chunks
# and 64 descriptors: 14 waiting segments hold at most 56 chunks.
SAFE_WINDOW = 15

# A window at least this large never waits on segments that sit in bins of
# fewer than four, of which there are at most 3 x 16.
OPEN_WINDOW = 49

RUNS = [
    ("workload", None),
    ("lengths", None),
    ("gaps", 1),
    ("store_full", None),
    ("flush", None),
    ("barrier", None),
    ("slots", None),
    ("reserved", None),
    ("backpressure", None),
    ("reset", None),
    ("random", 2),
    ("random", 3),
]


def run_file_name(test, seed):
    return test if seed is None else "%s_%d" % (test, seed)


class Run:
    """Stimulus of one bench run, fed through the model as it is written."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random("%s/%s" % (name, seed))
        self.engine = sbe.Engine()
        self.entries = []
        self.window = SAFE_WINDOW
        self.large_window_safe = False
        self.diverged = False
        self.sent = 0
        self.timing_check = True
        self.next_id = self.random.randrange(0x10000)
        self.figure_rows = None
        self.notes = []

    # ---------------------------------------------------------------- raw entries
    def op(self, code, argument=0, data=0):
        self.entries.append((code, argument, data))

    def beat(self, data, gap=0, header=False):
        self.op(OP_BEAT, (gap & 0xFFFF) | (BEAT_HEADER if header else 0), data)
        self.engine.feed(data)

    def packet(self, header, payload, gap=0, inner_gap=None):
        self.beat(header, gap, header=True)
        for word in payload:
            self.beat(word, inner_gap() if inner_gap else 0)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def mark_latency(self, rows):
        """Mark the last beat written as the one that closes a batch on an
        idle engine, with the rows of all its segments."""
        code, argument, data = self.entries[-1]
        if code != OP_BEAT or rows > BEAT_LATENCY_ROWS_MAX:
            raise sbe.StimulusError("%s: latency mark on no beat, or on %d rows" % (self.name, rows))
        self.entries[-1] = (code, argument | BEAT_LATENCY_MARK | rows << BEAT_LATENCY_ROWS_LSB, data)

    def wait_outstanding(self, count):
        self.op(OP_WAIT_OUTSTANDING, count)

    def drain(self):
        if self.open_segments():
            raise sbe.StimulusError("%s waits for segments that no batch holds" % self.name)
        self.op(OP_WAIT_OUTSTANDING, 0)
        self.engine.batches_sent()
        self.diverged = False

    def open_segments(self):
        return sum(len(queue) for queue in self.engine.bins)

    def hold_window(self):
        """Wait until a header fits the window, and never for segments that
        wait for a fourth member of their bin."""
        if self.window <= SAFE_WINDOW:
            if self.diverged or self.open_segments() > self.window - 1:
                self.flush()
        elif self.window < OPEN_WINDOW and not self.large_window_safe:
            raise sbe.StimulusError("%s: window %d can wait on open bins" % (self.name, self.window))
        else:
            self.diverged = True
        self.wait_outstanding(self.window - 1)

    def ready_percent(self, percent):
        self.op(OP_READY_PERCENT, percent)

    def ready_hold(self, cycles):
        self.op(OP_READY_HOLD, cycles)

    def header_at_reset_edge(self, group, length, cycles=sbe.RESET_CYCLES):
        """A segment header presented at the edge that registers the reset,
        which the design must drop."""
        segment_id = self.new_id()
        header = sbe.header_segment(segment_id, length, group)
        self.op(OP_RESET_WITH_BEAT, cycles, header)
        self.engine.feed(header)
        self.engine.reset()
        return segment_id

    def untimed(self, state):
        """Segments sent while results are held back get no batch-rows check."""
        self.engine.untimed = state

    def reset(self, cycles=sbe.RESET_CYCLES, valid_during=False):
        if valid_during:
            self.op(OP_VALID_IN_RESET, 1)
        self.op(OP_RESET, cycles)
        self.engine.reset()

    # ---------------------------------------------------------------- identifiers
    def new_id(self):
        while True:
            candidate = self.next_id
            self.next_id = (self.next_id + self.random.randrange(1, 4000)) & 0xFFFF
            if candidate not in self.engine.by_id:
                return candidate

    # ---------------------------------------------------------------- random contents
    def random_weights(self):
        return [[self.random.randrange(-128, 128) for _ in range(64)] for _ in range(64)]

    def random_scales(self, negative=0.25, low=-12, high=-4):
        scales = []
        for _ in range(64):
            value = self.random.uniform(1.0, 2.0) * 2.0 ** self.random.randrange(low, high)
            if self.random.random() < negative:
                value = -value
            scales.append(sbe.float_bits(value))
        return scales

    def random_row(self, style="uniform"):
        if style == "extreme":
            return [self.random.choice((-128, 127, -1, 0, 1)) for _ in range(64)]
        return [self.random.randrange(-128, 128) for _ in range(64)]

    # ---------------------------------------------------------------- packets
    def load_weights(self, tile, slot, group, weights, gap=0, inner_gap=None, header_noise=0):
        header = sbe.header_load(sbe.PACKET_WEIGHTS, tile, slot, group) | header_noise
        self.packet(header, sbe.weight_beats(weights), gap, inner_gap)
        self.diverged = False

    def load_scales(self, tile, slot, group, scales, gap=0, inner_gap=None, header_noise=0):
        header = sbe.header_load(sbe.PACKET_SCALES, tile, slot, group) | header_noise
        self.packet(header, sbe.scale_beats(scales), gap, inner_gap)
        self.diverged = False

    def load_group(self, group, places, weights=None, scales=None):
        weights = weights if weights is not None else self.random_weights()
        scales = scales if scales is not None else self.random_scales()
        for tile, slot in places:
            self.load_weights(tile, slot, group, weights)
            self.load_scales(tile, slot, group, scales)
        return weights, scales

    def thresholds(self, group, values, gap=0, header_noise=0):
        self.packet(sbe.header_threshold(group, values) | header_noise, [], gap)
        self.diverged = False

    def flush(self, gap=0, header_noise=0):
        self.packet(sbe.header_flush() | header_noise, [], gap)
        self.diverged = False

    def segment(self, group, length, rows=None, gap=0, inner_gap=None, window=True,
                segment_id=None, header_noise=0, row_style="uniform"):
        if window:
            self.hold_window()
        else:
            self.diverged = True
        segment_id = self.new_id() if segment_id is None else segment_id
        if rows is None:
            rows = [self.random_row(row_style) for _ in range(min(length, sbe.MAX_ROWS))]
        payload = []
        if length <= sbe.MAX_ROWS:
            for row in rows:
                payload.extend(sbe.row_beats(row))
        header = sbe.header_segment(segment_id, length, group) | header_noise
        self.packet(header, payload, gap, inner_gap)
        self.sent += 1
        return segment_id

    def segment_header_only(self, group, length, gap=0):
        """Header of a segment that a reset will cut off before its rows."""
        segment_id = self.new_id()
        self.beat(sbe.header_segment(segment_id, length, group), gap, header=True)
        return segment_id

    def partial_rows(self, count, gap=0):
        for _ in range(count):
            self.beat(self.random.getrandbits(128), gap)

    def partial_weights(self, tile, slot, group, weights, count):
        """Header and the first beats of a weight load that a reset cuts off."""
        beats = sbe.weight_beats(weights)[:count]
        self.packet(sbe.header_load(sbe.PACKET_WEIGHTS, tile, slot, group), beats)

    # ---------------------------------------------------------------- reserved bits
    def noise(self, used_masks):
        used = 0
        for mask in used_masks:
            used |= mask
        return self.random.getrandbits(128) & ~used & sbe.MASK128

    # ---------------------------------------------------------------- output
    def estimate(self):
        """Cycles if every batch ran at 4 columns on one of two tiles."""
        compute = sum(1024 * length for _, _, length, _ in self.engine.batches) // 2
        stream = 0
        for code, argument, _ in self.entries:
            if code == OP_BEAT:
                stream += 1 + (argument & 0xFFFF)
            elif code in (OP_IDLE, OP_READY_HOLD, OP_RESET):
                stream += argument
        return compute + stream

    def balanced_estimate(self):
        """Cycles at 8 columns with the batches spread over four tiles."""
        return sum(512 * length for _, _, length, _ in self.engine.batches) // 4

    def write(self, folder):
        if self.engine.header is not None:
            raise sbe.StimulusError("%s ends inside a packet" % self.name)
        if self.open_segments():
            raise sbe.StimulusError("%s ends with segments in open bins" % self.name)
        self.op(OP_END)
        limit = int(1.5 * self.estimate()) + 20000
        base = os.path.join(folder, self.name)
        command = "model/gen_vectors.py"
        with open(base + ".stim.hex", "w") as handle:
            handle.write("// Generated by %s, do not edit. Run %s: %d entries, "
                         "[159:152] operation, [151:128] argument, [127:0] beat.\n"
                         "// First word: [31:0] entries, [63:32] cycle limit.\n"
                         % (command, self.name, len(self.entries)))
            handle.write("%040x\n" % (len(self.entries) | limit << 32))
            for code, argument, data in self.entries:
                handle.write("%02x%06x%032x\n" % (code, argument & 0xFFFFFF, data & sbe.MASK128))

        records = []
        for segment in self.engine.segments:
            info = segment.segment_id
            if segment.error:
                info |= RECORD_ERROR
            if segment.chunks is None:
                info |= RECORD_NO_RESULT
            if self.timing_check and not self.engine.undetermined and not segment.error \
                    and segment.chunks is not None and not segment.untimed:
                info |= segment.batch_length << 24
            records.append([info] + (segment.chunks or [0] * 8))
        with open(base + ".expect.hex", "w") as handle:
            handle.write("// Generated by %s, do not edit. Run %s: %d segments, "
                         "record of 9 words: [15:0] id, [16] error, [17] no result, "
                         "[28:24] batch rows checked by timing, then chunks 0 to 7.\n"
                         % (command, self.name, len(records)))
            handle.write("%032x\n" % len(records))
            for record in records:
                for word in record:
                    handle.write("%032x\n" % word)
        return len(self.entries), len(records)


# ============================================================================
# Common set-ups
# ============================================================================

# Each group in two tiles, one slot each, so that all four tiles work.
PAIRED_PLACES = {
    0: [(sbe.TILE_NAMES.index("u_tile_nw"), 0), (sbe.TILE_NAMES.index("u_tile_sw"), 0)],
    1: [(sbe.TILE_NAMES.index("u_tile_nw"), 1), (sbe.TILE_NAMES.index("u_tile_sw"), 1)],
    2: [(sbe.TILE_NAMES.index("u_tile_ne"), 0), (sbe.TILE_NAMES.index("u_tile_se"), 0)],
    3: [(sbe.TILE_NAMES.index("u_tile_ne"), 1), (sbe.TILE_NAMES.index("u_tile_se"), 1)],
}


def start(run, reset_cycles=20):
    run.reset(reset_cycles)


def load_all_groups(run, places=PAIRED_PLACES):
    contents = {}
    for group in range(sbe.GROUPS):
        contents[group] = run.load_group(group, places[group])
    return contents


def random_length_for_class(run, group, klass):
    t = [-1] + list(run.engine.thresholds[group]) + [sbe.MAX_ROWS]
    candidates = [length for length in range(sbe.MAX_ROWS + 1)
                  if run.engine.length_class(group, length) == klass]
    return run.random.choice(candidates) if candidates else None


# ============================================================================
# Runs
# ============================================================================

def build_workload(run, batches_per_bin=16, window=40):
    start(run)
    load_all_groups(run)

    # Four bins of class 3, batches in turn over the two tile pairs. The
    # window keeps the store under 48 chunks, so no header waits for space
    # and the batches are the model's. Every batch has one segment of 16
    # rows, so that all four tiles get the same work.
    run.window = window
    run.large_window_safe = True
    order = [0, 2, 1, 3]
    lengths = []
    for _ in range(batches_per_bin):
        for group in order:
            batch = [run.random.randrange(13, 17) for _ in range(3)]
            batch.insert(run.random.randrange(4), 16)
            lengths.append((group, batch))
    rows_total = sum(max(batch) for _, batch in lengths)
    run.op(OP_MARK_START, rows_total)
    run.figure_rows = rows_total
    for group, batch in lengths:
        for length in batch:
            run.segment(group, length)
    run.notes.append("workload: %d batches, %d batch rows" % (len(lengths), rows_total))


def build_lengths(run):
    start(run)
    load_all_groups(run)

    # every length in every group under the reset thresholds
    for group in range(sbe.GROUPS):
        order = list(range(sbe.MAX_ROWS + 1))
        run.random.shuffle(order)
        for length in order:
            run.segment(group, length)
    run.flush()

    # new thresholds, including equal and unordered ones, at their edges
    settings = {0: (0, 1, 2), 1: (16, 16, 16), 2: (3, 9, 15), 3: (10, 5, 12)}
    for group, values in settings.items():
        run.thresholds(group, values)
    for group, values in settings.items():
        edges = set()
        for t in values:
            for length in (t - 1, t, t + 1):
                if 0 <= length <= sbe.MAX_ROWS:
                    edges.add(length)
        order = sorted(edges) + [run.random.randrange(17) for _ in range(3)]
        run.random.shuffle(order)
        for length in order:
            run.segment(group, length)
    run.flush()

    # thresholds of 31 and 0 put everything in one class
    run.thresholds(0, (31, 31, 31))
    run.thresholds(1, (0, 0, 0))
    for length in (16, 0, 1, 7):
        run.segment(0, length)
    for length in (0, 16, 2, 9, 0):
        run.segment(1, length)
    run.flush()

    # The bins are chosen round robin from the one after the last chosen.
    # After a full batch of bin 14 one of bins 8 to 14 holds the only full
    # batch, so the choice wraps around to it, while bin 8 below it holds
    # one short segment that must wait for three longer ones.
    run.drain()
    for group in (0, 1):
        run.thresholds(group, (2, 4, 6))
    for group in (2, 3):
        run.thresholds(group, (1, 2, 3))
    for bin_index in range(8, 15):
        low_group, low_class = divmod(bin_index - 8, 4)
        run.segment(low_group, 2 * low_class + 1)
        for _ in range(4):
            run.segment(3, 3)
        for _ in range(4):
            run.segment(bin_index // 4, bin_index % 4 + 1)
        for _ in range(3):
            run.segment(low_group, 2 * low_class + 2)
        run.drain()

    # Result latency on an idle engine. Each batch of group 0 is closed by the
    # last row beat of its fourth segment, or by a flush, which the bench marks.
    run.thresholds(0, (31, 31, 31))
    batches = []
    for rows in (1, 2, 5, 16):
        lengths = [rows] + [run.random.randrange(rows + 1) for _ in range(3)]
        run.random.shuffle(lengths)
        batches.append(lengths)
    batches += [[0, 0, 0, 4], [4, 0, 0, 0], [0, 0, 0, 0], [16, 16, 16, 15]]
    for lengths in batches:
        run.drain()
        run.idle(40)
        for length in lengths:
            run.segment(0, length)
        run.mark_latency(sum(lengths))
    for lengths in ([0], [3], [2, 5], [0, 0, 0], [1, 0, 16]):
        run.drain()
        run.idle(40)
        for length in lengths:
            run.segment(0, length)
        run.flush()
        run.mark_latency(sum(lengths))
    run.drain()


def build_gaps(run):
    start(run)
    gap = lambda: 0 if run.random.random() < 0.8 else run.random.choice([1, 2, 3, 20, 40, run.random.randrange(41)])
    for group in range(sbe.GROUPS):
        weights = run.random_weights()
        scales = run.random_scales()
        for tile, slot in PAIRED_PLACES[group]:
            run.load_weights(tile, slot, group, weights, gap=gap(), inner_gap=gap)
            run.load_scales(tile, slot, group, scales, gap=gap(), inner_gap=gap)

    # three one-row segments wait, the fourth header fills the bin and its
    # rows come 20 to 40 cycles later
    for delay in (20, 40, 33):
        for _ in range(3):
            run.segment(0, 1, gap=gap(), inner_gap=gap)
        run.segment(0, 1, gap=gap(), inner_gap=lambda: delay)
        run.segment(0, 16, gap=delay, inner_gap=gap)
        run.segment(2, 0, gap=delay)
    run.flush(gap=40)

    for _ in range(40):
        group = run.random.randrange(4)
        length = run.random.randrange(17)
        run.segment(group, length, gap=gap(), inner_gap=gap)
        if run.random.random() < 0.05:
            run.flush(gap=gap())
    run.flush(gap=gap())


def build_store_full(run):
    start(run)
    load_all_groups(run)
    run.timing_check = False
    run.engine.note_store_full()
    run.window = 1 << 20

    # Three segments in each of the 16 bins hold 120 chunks, but no batch of
    # four forms: a waiting header must start a partial dispatch, and every
    # chunk is used in segments of one to four chunks.
    segments = []
    for group in range(sbe.GROUPS):
        for length in (4, 5, 9, 13):
            for _ in range(3):
                segments.append((group, length))
    run.random.shuffle(segments)
    for group, length in segments:
        run.segment(group, length, window=False)
    run.flush()
    run.drain()

    # Group 0 fills both buffers of its two tiles and one more batch; the
    # group-2 segments behind it must not wait for group 0.
    run.op(OP_MARK_TIME)
    beats = 0
    for _ in range(21):
        run.segment(0, 8, window=False)
        beats += 33
    for _ in range(8):
        run.segment(2, 8, window=False)
        beats += 33
    run.op(OP_CHECK_TIME, 2 * beats + 1000)
    run.flush()
    run.drain()

    # Length-0 segments behind busy tiles use up the 64 descriptors
    for _ in range(16):
        run.segment(1, 8, window=False)
    for _ in range(70):
        run.segment(1, 0, window=False)
    for _ in range(6):
        run.segment(1, run.random.randrange(1, 5), window=False)
    run.flush()

    # Mixed lengths at full input rate, mostly of three and four chunks, so
    # that freed chunks are reused out of order, with gaps inside rows
    for _ in range(90):
        length = run.random.choice((run.random.randrange(17), run.random.randrange(9, 17)))
        run.segment(run.random.randrange(4), length, window=False,
                    inner_gap=lambda: run.random.choice([0, 0, 0, 5]))
    run.flush()


def build_flush(run):
    start(run)
    contents = load_all_groups(run)

    # flushes on an empty engine
    run.flush()
    run.flush()

    # length 0 alone, on a flush
    run.segment(0, 0)
    run.flush()
    run.drain()

    # four of length 0 form a full batch
    for _ in range(4):
        run.segment(0, 0)
    run.drain()

    # length 0 among others
    for length in (0, 3, 1, 0):
        run.segment(0, length)
    for length in (2, 0, 4):
        run.segment(1, length)
    run.flush()
    run.flush()

    # a flush of several bins at once, one of them with a full batch waiting
    for group, length in [(0, 2), (0, 6), (1, 10), (2, 14), (3, 1), (3, 3), (3, 0), (3, 4),
                          (3, 2), (1, 12), (2, 7)]:
        run.segment(group, length)
    run.flush()
    run.drain()

    # a bin of five: one full batch, one on the flush
    for length in (9, 11, 10, 12, 9):
        run.segment(2, length)
    run.flush()
    run.drain()

    # A flush taken while the full batch of its bin is still being popped,
    # with a fifth segment behind the batch that only the flush sends. Then
    # the fifth header is taken in the cycle that pops the last segment of
    # the batch, while the link of that segment still names an older one.
    # The thresholds put one-row segments in each class in turn, so every
    # bin sees both.
    for group in range(sbe.GROUPS):
        for values in ((1, 4, 8), (0, 1, 4), (0, 0, 1), (0, 0, 0)):
            run.thresholds(group, values)
            for header_gap, flush_gap in ((0, 1), (0, 3), (10, 0)):
                for _ in range(4):
                    run.segment(group, 1)
                run.segment(group, 1, gap=header_gap)
                run.flush(gap=flush_gap)
                run.drain()
        run.thresholds(group, sbe.THRESHOLD_RESET)

    # Results held back keep all four buffers of the group-2 tiles full, so
    # that nine segments wait in one bin when the flush comes.
    run.untimed(True)
    run.ready_hold(3000)
    for _ in range(16 + 9):
        run.segment(2, 1, window=False)
    run.flush()
    run.drain()
    run.untimed(False)

    # infinite and NaN scales on a length-0 segment give NaN, on rows +Inf
    weights, scales = contents[3]
    special = list(scales)
    special[0] = 0x7F800000
    special[1] = 0xFF800000
    special[2] = 0x7FC00000
    special[3] = 0x00000000
    special[4] = 0x00400000
    special[5] = 0x7F7FFFFF
    for tile, slot in PAIRED_PLACES[3]:
        run.load_scales(tile, slot, 3, special)
    run.segment(3, 0)
    run.flush()
    for length in (5, 6):
        run.segment(3, length, row_style="extreme")
    run.flush()

    # flush right before and after a threshold load
    run.segment(1, 7)
    run.flush()
    run.thresholds(1, (2, 4, 6))
    run.flush()
    for length in (0, 7, 1, 5):
        run.segment(1, length)
    run.flush()

    rounding_cases(run, 1)
    power_cases(run, 3)


# Pooled sums that put the product exactly on, just below and just above a
# rounding boundary, which random data almost never does.
ROUNDING_SUMS = (255, 256, 257, 258, 259, 383, 384, 385, 387, 511, 513, 514, 515,
                 769, 771, 1025, 1026, 1027, 1028, 1029, 1536, 1537, 2031, 2032)
ROUNDING_SCALES = (0x3F800000, 0x3F800001, 0x3F808000, 0x3F818000, 0x3F808001,
                   0x3F7FFFFF, 0x35800000, 0x4B000001, 0xBF800000, 0xBF808000,
                   0x00800000, 0x7E800000, 0x7F000000, 0x3FC00000, 0x3FA00000, 0x3F8000FF)


def rounding_cases(run, group):
    """Channel c takes input byte 0 with weight 1, 16, -1 or -16, so that
    every channel pools a known multiple of one sum under its own scale."""
    factors = (1, 16, -1, -16)
    weights = [[0] * 64 for _ in range(64)]
    scales = []
    for c in range(64):
        factor = factors[c // 16]
        weights[0][c] = factor
        bits = ROUNDING_SCALES[c % 16]
        if factor < 0:
            bits ^= 0x80000000
        scales.append(bits)
    for tile, slot in PAIRED_PLACES[group]:
        run.load_weights(tile, slot, group, weights)
        run.load_scales(tile, slot, group, scales)

    for total in ROUNDING_SUMS:
        rows = []
        remaining = total
        while remaining > 0:
            value = min(127, remaining)
            rows.append(value)
            remaining -= value
        while len(rows) < 16 and run.random.random() < 0.5:
            rows.insert(run.random.randrange(len(rows) + 1), -run.random.randrange(1, 129))
        full_rows = []
        for value in rows:
            row = [run.random.randrange(-128, 128) for _ in range(64)]
            row[0] = value
            full_rows.append(row)
        run.segment(group, len(full_rows), rows=full_rows)
    run.flush()


# Row A is one 1 and then -128s, row B all -128. Against a column whose
# weight 0 is w0 and whose other weights sum to -n, row A gives
# w0 + 128 n and row B gives 128 (n - w0).
ROW_A = [1] + [-128] * 63
ROW_B = [-128] * 64

# Row-A sums and scales that put one-row results at exponents 253 and 254,
# on the largest finite value and rounding up into +Inf
EDGE_CHANNELS = (
    (16, 0x3F800000),       # 16 under a scale of 1
    (255, 0x7B800000),      # 255 x 2^120, largest finite
    (511, 0x7B000000),      # rounds up into +Inf
    (511, 0x7A800000),      # rounds up to 2^127
    (1, 0x7F7F7FFF),        # largest finite
    (1, 0x7F7F8000),        # tie at the top, +Inf
    (3, 0x7E000000),        # 1.5 x 2^126
    (1, 0x7F000000),        # 2^127
    (1, 0x7E800000),        # 2^126
    (1, 0x7E7FFFFF),        # rounds up to 2^126
    (2, 0x7F7F0000),        # overflows
)


def column_for_sum(weights, channel, value):
    """Weights of one channel that give row A the sum value."""
    weights[0][channel] = value % 128
    remaining = value // 128
    for k in range(1, 64):
        step = min(128, remaining)
        weights[k][channel] = -step
        remaining -= step
    if remaining:
        raise sbe.StimulusError("row-A sum %d out of reach" % value)


def power_cases(run, group):
    """Pooled sums of every single bit 2^0 to 2^24, results with exponent
    fields 253 and 254, and full batches whose sums pass 2^21 in every
    segment slot."""
    weights = [[0] * 64 for _ in range(64)]
    scales = [0] * 64

    # Channels 0 to 19 pool 2^c from one row A, under a scale that puts the
    # result at 2^127 or 2^126.
    for c in range(20):
        column_for_sum(weights, c, 1 << c)
        scales[c] = sbe.float_bits(2.0 ** (127 - c - (c & 1)))

    # Channel 20 pools 2^20 from each row B, under a scale of 1
    for k in range(64):
        weights[k][20] = -128
    scales[20] = sbe.float_bits(1.0)

    for index, (value, bits) in enumerate(EDGE_CHANNELS):
        column_for_sum(weights, 21 + index, value)
        scales[21 + index] = bits

    # Extreme columns with modest scales keep sums above 2^21 finite
    for c in range(21 + len(EDGE_CHANNELS), 64):
        if c < 48:
            fill = -128 if c % 2 == 0 else 127
            column = [fill] * 64
        else:
            column = [run.random.choice((-128, 127)) for _ in range(64)]
        for k in range(64):
            weights[k][c] = column[k]
        value = run.random.uniform(1.0, 2.0) * 2.0 ** run.random.randrange(-12, -2)
        negative = (column[0] == 127) if c < 48 else (run.random.random() < 0.5)
        scales[c] = sbe.float_bits(-value if negative else value)

    for tile, slot in PAIRED_PLACES[group]:
        run.load_weights(tile, slot, group, weights)
        run.load_scales(tile, slot, group, scales)

    def biased_row():
        return [-128 if run.random.random() < 0.8 else 127 for _ in range(64)]

    # One full batch of short segments, two of eight rows, one full batch of 16
    run.segment(group, 1, rows=[ROW_A])
    run.segment(group, 1, rows=[ROW_B])
    run.segment(group, 2, rows=[ROW_B] * 2)
    run.segment(group, 4, rows=[ROW_B] * 4)
    run.segment(group, 8, rows=[ROW_B] * 8)
    run.segment(group, 8, rows=[ROW_A] * 8)
    run.flush()
    run.segment(group, 16, rows=[ROW_B] * 16)
    run.segment(group, 16, rows=[ROW_A] * 16)
    run.segment(group, 16, rows=[biased_row() for _ in range(16)])
    run.segment(group, 16, rows=[ROW_A, ROW_B] * 8)
    run.flush()


def build_barrier(run):
    start(run)
    run.timing_check = False
    nw = sbe.TILE_NAMES.index("u_tile_nw")
    sw = sbe.TILE_NAMES.index("u_tile_sw")
    run.load_group(0, [(nw, 0)])
    run.load_group(1, [(sw, 1)])

    # Scale load right behind a batch on the same slot while results are
    # held back, so that the tile is busy long after its credits return.
    run.ready_hold(7000)
    for _ in range(4):
        run.segment(0, 8)
    run.load_scales(nw, 0, 0, run.random_scales(negative=0.5))
    for _ in range(4):
        run.segment(0, run.random.randrange(1, 9))
    run.flush()
    run.drain()

    # a scale load right behind a full batch with results flowing
    for _ in range(4):
        run.segment(0, 16)
    run.load_scales(nw, 0, 0, run.random_scales(negative=0.5))
    run.segment(0, 5)
    run.flush()
    run.drain()

    # the same with a weight load and a partial batch
    run.ready_hold(3000)
    for length in (3, 4):
        run.segment(0, length)
    run.load_weights(nw, 0, 0, run.random_weights())
    run.segment(0, 2)
    run.flush()
    run.drain()

    # Weight load right behind a one-row segment on an idle engine
    for _ in range(3):
        run.segment(0, 1)
        run.load_weights(nw, 0, 0, run.random_weights())
        run.segment(0, 1)
        run.flush()
        run.drain()

    # Threshold and scale loads right behind segments of another group
    run.segment(1, 8)
    run.segment(1, 4)
    run.thresholds(1, (1, 2, 3))
    run.segment(1, 4)
    run.load_scales(sw, 1, 1, run.random_scales())
    run.segment(1, 4)
    run.segment(0, 1)
    run.flush()
    run.drain()

    # a load to one tile while the other computes
    run.segment(1, 8)
    run.segment(1, 7)
    run.flush()
    run.load_weights(nw, 0, 0, run.random_weights())
    run.segment(0, 3)
    run.segment(1, 2)
    run.flush()

    # A length-0 segment and a flush right behind a scale load send a batch
    # header that reaches the tile while it still writes the held scale
    # words, and later rows use every scale of the load
    for tile, slot, group in ((sw, 1, 1), (nw, 0, 0)):
        run.load_scales(tile, slot, group, run.random_scales(negative=0.5))
        run.segment(group, 0)
        run.flush()
        for length in (3, 1, 2, 4):
            run.segment(group, length)
        run.flush()


def build_slots(run):
    start(run)
    run.timing_check = False
    nw, sw, ne, se = range(4)

    # before any load every group is unserved
    for group in range(4):
        run.segment(group, run.random.randrange(17))
    run.flush()

    # scale loads alone, one for each group, serve nothing
    for tile, slot, group in [(se, 1, 0), (sw, 1, 1), (ne, 1, 2), (nw, 1, 3)]:
        run.load_scales(tile, slot, group, run.random_scales())
    for group in range(4):
        run.segment(group, run.random.randrange(1, 17))
    run.flush()

    # a weight load alone serves nothing
    weights2 = run.random_weights()
    run.load_weights(nw, 0, 2, weights2)
    run.segment(2, 3)
    run.segment(2, 0)

    # weight group 2 with scale group 3 serves neither
    scales3 = run.random_scales()
    run.load_scales(nw, 0, 3, scales3)
    run.segment(2, 5)
    run.segment(3, 5)

    # matching scales serve group 2
    scales2 = run.random_scales()
    run.load_scales(nw, 0, 2, scales2)
    run.segment(2, 5)
    run.segment(3, 5)
    run.segment(1, 5)
    run.flush()

    # a scale load alone on another slot serves nothing
    run.load_scales(ne, 1, 1, run.random_scales())
    run.segment(1, 2)

    # slot 1 of the same tile for group 3, weights after scales
    run.load_weights(nw, 1, 3, run.random_weights())
    run.segment(3, 4)
    run.flush()

    # Group 0 in three slots of three tiles with the same contents: the
    # results must not depend on which tile computes them.
    weights0 = run.random_weights()
    scales0 = run.random_scales()
    for tile, slot in [(sw, 0), (se, 0), (ne, 0)]:
        run.load_weights(tile, slot, 0, weights0)
        run.load_scales(tile, slot, 0, scales0)
    # one group and two classes leave at most six segments in open bins
    run.window = 40
    run.large_window_safe = True
    for _ in range(24):
        run.segment(0, run.random.randrange(1, 9))
    run.window = SAFE_WINDOW
    run.large_window_safe = False
    run.flush()

    # contents differ for a while with no group-0 segment, then agree again
    weights0b = run.random_weights()
    run.load_weights(sw, 0, 0, weights0b)
    run.load_weights(se, 0, 0, weights0b)
    run.segment(2, 3)
    run.load_weights(ne, 0, 0, weights0b)
    for _ in range(8):
        run.segment(0, run.random.randrange(1, 17))
    run.flush()

    # a slot moved to another group stops serving the old one
    run.load_weights(nw, 0, 1, run.random_weights())
    run.segment(2, 6)
    run.load_scales(nw, 0, 1, run.random_scales())
    run.segment(1, 6)
    run.segment(2, 6)
    run.flush()

    # The scale group of one tile's slot and the weight group of another
    # tile's same slot agree, which serves nothing. Group 0 is left with one
    # slot, so that its batches queue for that tile alone.
    for tile, slot, weight_group, scale_group in [(sw, 1, 0, 2), (se, 1, 2, 0),
                                                  (nw, 1, 3, 3), (ne, 0, 3, 2),
                                                  (se, 0, 1, 1)]:
        run.load_weights(tile, slot, weight_group, run.random_weights())
        run.load_scales(tile, slot, scale_group, run.random_scales())
    run.segment(2, 4)
    for _ in range(12):
        run.segment(0, 8)
    run.segment(3, 4)
    run.flush()

    # Each slot serves each group alone in turn, while the same slot of the
    # other three tiles serves the other three groups and the other slot of
    # every tile serves nothing. A slot judged by another tile's groups then
    # leaves its group unserved.
    contents = {group: (run.random_weights(), run.random_scales()) for group in range(4)}
    for slot in range(sbe.SLOTS):
        for tile in range(sbe.TILES):
            run.load_weights(tile, 1 - slot, tile, run.random_weights())
            run.load_scales(tile, 1 - slot, (tile + 1) % 4, run.random_scales())
        for turn in range(4):
            for tile in range(sbe.TILES):
                group = (tile + turn) % 4
                run.load_weights(tile, slot, group, contents[group][0])
                run.load_scales(tile, slot, group, contents[group][1])
            for group in range(4):
                run.segment(group, 1)
            run.flush()


def build_reserved(run):
    start(run)
    run.timing_check = False
    segment_mask = SEGMENT_FIELDS
    load_mask = LOAD_FIELDS
    threshold_mask = THRESHOLD_FIELDS
    weights = {g: run.random_weights() for g in range(4)}
    scales = {g: run.random_scales() for g in range(4)}
    for group in range(4):
        for tile, slot in PAIRED_PLACES[group]:
            run.load_weights(tile, slot, group, weights[group],
                             header_noise=run.noise([load_mask]))
            run.load_scales(tile, slot, group, scales[group],
                            header_noise=run.noise([load_mask]))

    def reserved_type():
        kind = run.random.randrange(5, 16)
        run.packet(kind | run.noise([0xF]), [])

    # every reserved type, between and after segments
    for kind in range(5, 16):
        run.packet(kind | run.noise([0xF]), [])
        run.segment(kind % 4, run.random.randrange(17), header_noise=run.noise([segment_mask]))

    # every reserved length
    for length in range(17, 32):
        run.segment(run.random.randrange(4), length, header_noise=run.noise([segment_mask]))
        if run.random.random() < 0.5:
            reserved_type()
        run.segment(run.random.randrange(4), run.random.randrange(17),
                    header_noise=run.noise([segment_mask]))

    # reserved bits in thresholds and flushes
    run.thresholds(2, (1, 5, 9), header_noise=run.noise([threshold_mask]))
    for _ in range(12):
        run.segment(2, run.random.randrange(17), header_noise=run.noise([segment_mask]))
    run.flush(header_noise=run.noise([0xF]))
    reserved_type()
    run.segment(1, 31)
    run.flush(header_noise=run.noise([0xF]))


def build_backpressure(run):
    start(run)
    run.timing_check = False
    load_all_groups(run)
    run.window = 64

    # everything in flight, results held back for long stretches
    run.ready_hold(6000)
    for _ in range(16):
        run.segment(run.random.randrange(4), run.random.randrange(1, 9))
    run.flush()
    run.idle(200)
    run.ready_hold(3000)
    run.idle(3000)

    # ready toggling at random
    run.ready_percent(15)
    for _ in range(24):
        run.segment(run.random.randrange(4), run.random.randrange(0, 9))
    run.flush()
    run.drain()

    # short holds while results stream
    run.ready_percent(100)
    for _ in range(16):
        run.segment(run.random.randrange(4), run.random.randrange(1, 6))
        run.ready_hold(run.random.randrange(1, 300))
    run.flush()
    run.ready_percent(60)


def build_reset(run):
    # reset at its minimum length from a random start
    run.reset(sbe.RESET_CYCLES)
    run.timing_check = True
    contents = load_all_groups(run)
    run.thresholds(0, (1, 2, 3))
    for _ in range(12):
        run.segment(run.random.randrange(4), run.random.randrange(1, 17))

    # Reset alone in mid-traffic, between two row beats of a segment, while
    # tiles compute and results leave. The header held valid during reset is
    # taken no earlier than the first cycle that reset allows.
    run.segment_header_only(1, 9)
    run.partial_rows(7)
    run.reset(sbe.RESET_CYCLES, valid_during=True)

    # The slot table is empty after reset: the first segment is an error
    run.segment(0, 4)
    run.segment(3, 0)
    run.flush()
    run.drain()

    # Every valid bit of the slot table is cleared: a scale load alone to
    # each slot, for group 0 and then for the group it served before the
    # reset, and after another reset a weight load alone for group 0, serve
    # nothing
    for tile in range(sbe.TILES):
        for slot in range(sbe.SLOTS):
            run.load_scales(tile, slot, 0, contents[0][1])
    run.segment(0, 1)
    for group in range(4):
        for tile, slot in PAIRED_PLACES[group]:
            run.load_scales(tile, slot, group, contents[group][1])
    for group in range(4):
        run.segment(group, 1)
    run.flush()
    run.drain()
    run.reset(sbe.RESET_CYCLES)
    for tile in range(sbe.TILES):
        for slot in range(sbe.SLOTS):
            run.load_weights(tile, slot, 0, contents[0][0])
    run.segment(0, 1)
    run.flush()
    run.drain()
    run.reset(sbe.RESET_CYCLES)

    # reload and check that thresholds are back at their reset values
    for group in range(4):
        weights, scales = contents[group]
        for tile, slot in PAIRED_PLACES[group]:
            run.load_weights(tile, slot, group, weights)
            run.load_scales(tile, slot, group, scales)
    for length in (1, 4, 2, 3, 5, 8):
        run.segment(0, length)
    run.flush()
    run.drain()

    # reset in the middle of a weight load, the slot then serves nothing
    for _ in range(8):
        run.segment(2, 4)
    run.partial_weights(0, 0, 0, contents[0][0], 57)
    run.reset(sbe.RESET_CYCLES + 3)
    run.segment(0, 2)
    run.segment(2, 2)
    run.flush()
    run.drain()

    # a header at the edge that takes the reset is dropped
    for _ in range(6):
        run.segment(2, run.random.randrange(1, 9))
    run.header_at_reset_edge(2, 3)

    # a header right after reset, then normal traffic
    run.reset(sbe.RESET_CYCLES)
    run.load_group(2, PAIRED_PLACES[2])
    run.load_group(0, PAIRED_PLACES[0][:1])
    for _ in range(10):
        run.segment(run.random.choice((0, 2)), run.random.randrange(17))
    run.flush()
    run.drain()

    # Reset while a result beat waits for ready: valid must fall in the
    # cycle after the edge that takes the reset.
    run.untimed(True)
    run.ready_hold(3000)
    for length in (2, 1, 2, 0):
        run.segment(2, length)
    run.flush()
    run.idle(1500)
    run.reset(sbe.RESET_CYCLES)
    run.ready_hold(0)
    run.untimed(False)
    run.load_group(2, PAIRED_PLACES[2])
    for length in (3, 1, 4, 2, 0):
        run.segment(2, length)
    run.flush()

    # Results held back after that reset use up the result credits of both
    # group-2 tiles, so a beat or credit left over from before it would show
    run.untimed(True)
    run.ready_hold(2500)
    for length in (2, 3, 1, 2, 4, 1, 2, 3):
        run.segment(2, length)
    run.flush()
    run.untimed(False)


def build_random(run):
    start(run)
    run.timing_check = False
    run.engine.note_store_full()
    gap_limit = run.random.choice((0, 3, 12))
    gap = lambda: 0 if run.random.random() < 0.7 else run.random.randrange(gap_limit + 1)
    places = [(t, s) for t in range(4) for s in range(2)]

    def reload(group):
        # every slot that serves the group, or a random one, gets the new contents
        serving = run.engine.serving_slots(group)
        if not serving or run.random.random() < 0.3:
            free = [p for p in places if p not in serving]
            serving = serving + run.random.sample(free, run.random.randrange(1, 3))
        weights = run.random_weights()
        scales = run.random_scales(negative=0.3, low=-16, high=-2)
        for tile, slot in serving:
            run.load_weights(tile, slot, group, weights, gap=gap(), inner_gap=gap)
            run.load_scales(tile, slot, group, scales, gap=gap(), inner_gap=gap)

    for group in range(4):
        reload(group)
    for _ in range(100):
        choice = run.random.random()
        if choice < 0.80:
            run.window = run.random.choice((8, 15, 64))
            length = run.random.choice((run.random.randrange(7), run.random.randrange(17)))
            if run.random.random() < 0.03:
                length = run.random.randrange(17, 32)
            noise = run.noise([SEGMENT_FIELDS]) if run.random.random() < 0.3 else 0
            run.segment(run.random.randrange(4), length, gap=gap(), inner_gap=gap, header_noise=noise)
        elif choice < 0.86:
            run.flush(gap=gap(), header_noise=run.noise([0xF]))
        elif choice < 0.90:
            values = sorted(run.random.randrange(17) for _ in range(3))
            run.thresholds(run.random.randrange(4), values, gap=gap(),
                           header_noise=run.noise([THRESHOLD_FIELDS]))
        elif choice < 0.93:
            run.packet(run.random.randrange(5, 16), [], gap())
        elif choice < 0.95:
            reload(run.random.randrange(4))
        elif choice < 0.97:
            run.ready_percent(run.random.choice((100, 100, 50, 20)))
        elif choice < 0.99:
            run.ready_hold(run.random.randrange(10, 2000))
        else:
            # reset inside a packet, then every group is loaded again
            if run.random.random() < 0.5:
                run.segment_header_only(run.random.randrange(4), run.random.randrange(1, 17))
                run.partial_rows(run.random.randrange(4))
            else:
                run.partial_weights(run.random.randrange(4), run.random.randrange(2),
                                    run.random.randrange(4), run.random_weights(),
                                    run.random.randrange(256))
            run.reset(run.random.randrange(sbe.RESET_CYCLES, sbe.RESET_CYCLES + 8),
                      valid_during=run.random.random() < 0.5)
            run.diverged = False
            for group in range(4):
                reload(group)
    run.ready_percent(100)
    run.flush()


BUILDERS = {
    "workload": build_workload,
    "lengths": build_lengths,
    "gaps": build_gaps,
    "store_full": build_store_full,
    "flush": build_flush,
    "barrier": build_barrier,
    "slots": build_slots,
    "reserved": build_reserved,
    "backpressure": build_backpressure,
    "reset": build_reset,
    "random": build_random,
}


# ============================================================================
# Tile bench runs
# ============================================================================

TILE_RUNS = ["batches", "reset"]

TILE_RECORD_WORDS = 1 + sbe.BATCH_SEGMENTS * 16

DISPATCH_BATCH = 0
DISPATCH_WEIGHTS = 1
DISPATCH_SCALES = 2

# Tile bench operations that differ from the top bench's
TILE_OP_WAIT_CREDIT = 0x03
TILE_OP_WAIT_IDLE = 0x04
TILE_OP_CREDIT_HOLD = 0x05


def dispatch_header(kind, slot=0, lengths=None, rows=None):
    header = kind | (slot & 1) << 2
    if kind == DISPATCH_BATCH:
        mask = 0
        for index, length in enumerate(lengths):
            if length is not None:
                mask |= 1 << index
                header |= (length & 0x1F) << (16 + 5 * index)
        header |= mask << 4 | (rows & 0x1F) << 8
    return header


class TileRun:
    """Dispatch beats of one tile bench run and the result beats of every
    batch, with the slot contents kept as the tile keeps them."""

    def __init__(self, name):
        self.name = name
        self.random = random.Random("tile/%s" % name)
        self.entries = []
        self.weights = [None, None]
        self.scales = [None, None]
        self.records = []
        self.rows_total = 0

    def op(self, code, argument=0, data=0):
        self.entries.append((code, argument, data))

    def beat(self, data, gap=0, header=False):
        self.op(OP_BEAT, (gap & 0xFFFF) | (BEAT_HEADER if header else 0), data)

    def reset(self, cycles=sbe.RESET_CYCLES):
        self.op(OP_RESET, cycles)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def wait_idle(self):
        self.op(TILE_OP_WAIT_IDLE)

    def credit_hold(self, cycles):
        self.op(TILE_OP_CREDIT_HOLD, cycles)

    def load_weights(self, slot, weights, gap=0, count=None):
        self.wait_idle()
        beats = sbe.weight_beats(weights)
        self.beat(dispatch_header(DISPATCH_WEIGHTS, slot), gap, header=True)
        for word in beats[:count]:
            self.beat(word)
        self.weights[slot] = None if count is not None else weights

    def load_scales(self, slot, scales, gap=0, count=None):
        self.wait_idle()
        beats = sbe.scale_beats(scales)
        self.beat(dispatch_header(DISPATCH_SCALES, slot), gap, header=True)
        for word in beats[:count]:
            self.beat(word)
        self.scales[slot] = None if count is not None else scales

    def batch(self, slot, lengths, rows=None, gap=0, inner_gap=None, style="uniform", cut=None):
        """lengths[s] is None for an empty segment slot; rows defaults to the
        longest segment, at least 1. A batch cut off by a reset sends only
        its first cut payload beats."""
        longest = max(length for length in lengths if length is not None)
        rows = max(1, longest) if rows is None else rows
        self.op(TILE_OP_WAIT_CREDIT)
        self.beat(dispatch_header(DISPATCH_BATCH, slot, lengths, rows), gap, header=True)
        mask = 0
        record = [0] * TILE_RECORD_WORDS
        payload = []
        for index, length in enumerate(lengths):
            if length is None:
                continue
            mask |= 1 << index
            data = [self.row(style) for _ in range(length)]
            for row in data:
                payload.extend(sbe.row_beats(row))
            channels = sbe.segment_result(data, self.weights[slot], self.scales[slot])
            for quarter in range(16):
                word = 0
                for lane in range(4):
                    word |= channels[4 * quarter + lane] << (16 * lane)
                record[1 + 16 * index + quarter] = word
        for word in payload[:cut]:
            self.beat(word, inner_gap() if inner_gap else 0)
        record[0] = mask
        self.records.append(record)
        self.rows_total += rows

    def row(self, style):
        if style == "extreme":
            return [self.random.choice((-128, 127)) for _ in range(64)]
        return [self.random.randrange(-128, 128) for _ in range(64)]

    def random_weights(self):
        return [[self.random.randrange(-128, 128) for _ in range(64)] for _ in range(64)]

    def random_scales(self, special=False):
        scales = []
        for _ in range(64):
            value = self.random.uniform(1.0, 2.0) * 2.0 ** self.random.randrange(-14, -4)
            if self.random.random() < 0.3:
                value = -value
            scales.append(sbe.float_bits(value))
        if special:
            for channel, bits in zip(self.random.sample(range(64), 6),
                                     (0x7F800000, 0xFF800000, 0x7FC00000, 0x00000000,
                                      0x80400000, 0x7F7F7FFF)):
                scales[channel] = bits
        return scales

    def write(self, folder):
        self.op(OP_END)
        limit = 3 * 512 * self.rows_total + 20000
        for code, argument, _ in self.entries:
            if code in (OP_BEAT,):
                limit += 2 + (argument & 0xFFFF)
            elif code in (OP_IDLE, OP_RESET, TILE_OP_CREDIT_HOLD):
                limit += argument
        base = os.path.join(folder, "tile_" + self.name)
        command = "model/gen_vectors.py"
        with open(base + ".stim.hex", "w") as handle:
            handle.write("// Generated by %s, do not edit. Tile run %s: %d entries, "
                         "[159:152] operation, [151:128] argument, [127:0] dispatch beat.\n"
                         "// First word: [31:0] entries, [63:32] cycle limit.\n"
                         % (command, self.name, len(self.entries)))
            handle.write("%040x\n" % (len(self.entries) | limit << 32))
            for code, argument, data in self.entries:
                handle.write("%02x%06x%032x\n" % (code, argument & 0xFFFFFF, data & sbe.MASK128))
        with open(base + ".expect.hex", "w") as handle:
            handle.write("// Generated by %s, do not edit. Tile run %s: %d batches, "
                         "record of %d words: [3:0] valid mask, then quarters 0 to 15 "
                         "of segment slots 0 to 3.\n"
                         % (command, self.name, len(self.records), TILE_RECORD_WORDS))
            handle.write("%016x\n" % len(self.records))
            for record in self.records:
                for word in record:
                    handle.write("%016x\n" % word)
        return len(self.entries), len(self.records)


def tile_load_both(run):
    for slot in range(sbe.SLOTS):
        run.load_weights(slot, run.random_weights())
        run.load_scales(slot, run.random_scales(special=(slot == 1)))


def build_tile_batches(run):
    run.reset(20)
    tile_load_both(run)

    # every valid mask, on both slots, with short lengths
    masks = list(range(1, 16))
    run.random.shuffle(masks)
    for mask in masks:
        lengths = [run.random.randrange(0, 4) if mask >> s & 1 else None for s in range(4)]
        run.batch(run.random.randrange(2), lengths,
                  gap=run.random.choice((0, 0, 3, 17)),
                  inner_gap=lambda: run.random.choice((0, 0, 0, 1, 6)))

    # more rows than any segment, all lengths 0, and the longest segment
    run.batch(0, [2, None, 0, 3], rows=5)
    run.batch(1, [0, 0, None, 0], rows=3)
    run.batch(0, [None, 16, None, None], style="extreme")

    # Result credits held back while both row buffers fill
    run.credit_hold(2500)
    run.batch(1, [4, 1, 3, 2])
    run.batch(0, [None, 2, None, 4])
    run.batch(1, [None, None, 1, None])
    run.credit_hold(0)

    # a batch in the cycle after a load on the same slot
    run.load_scales(1, run.random_scales(special=True))
    run.batch(1, [2, None, 1, 3])
    run.load_weights(0, run.random_weights())
    run.batch(0, [None, 3, 2, None])
    run.wait_idle()


def build_tile_reset(run):
    run.reset(sbe.RESET_CYCLES)
    tile_load_both(run)

    # Reset while batches compute and results leave. The slots keep their
    # contents through reset.
    run.batch(0, [3, 2, None, 4])
    run.batch(1, [1, None, None, 2])
    run.idle(1900)
    run.reset(sbe.RESET_CYCLES)
    run.batch(1, [None, 2, 2, None])
    run.batch(0, [1, None, None, None])
    run.wait_idle()

    # reset while result beats wait for credits
    run.credit_hold(3000)
    run.batch(0, [2, 2, 2, 2])
    run.idle(1200)
    run.reset(sbe.RESET_CYCLES + 5)
    run.credit_hold(0)
    run.batch(0, [None, None, 3, 1])
    run.wait_idle()

    # reset in the middle of a scale load, then the slot is loaded again
    run.load_scales(1, run.random_scales(), count=9)
    run.reset(sbe.RESET_CYCLES)
    run.load_scales(1, run.random_scales())
    run.batch(1, [1, 3, None, 2])
    run.wait_idle()

    # reset right after a batch header and its first rows
    run.batch(0, [4, 4, None, None], cut=11)
    run.reset(sbe.RESET_CYCLES)
    run.batch(0, [2, None, 1, None])
    run.wait_idle()


TILE_BUILDERS = {
    "batches": build_tile_batches,
    "reset": build_tile_reset,
}


def main():
    parser = argparse.ArgumentParser(description="write the bench's vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tb", "vectors"))
    parser.add_argument("--only", help="one run, as NAME or NAME_SEED")
    arguments = parser.parse_args()

    if sbe.self_test():
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    for test, seed in RUNS:
        name = run_file_name(test, seed)
        if arguments.only and arguments.only != name:
            continue
        run = Run(name, seed)
        BUILDERS[test](run)
        entries, records = run.write(arguments.out)
        errors = sum(1 for s in run.engine.segments if s.error)
        print("%-14s %6d entries %5d segments %4d errors %4d batches %7d cycles%s"
              % (name, entries, records, errors, len(run.engine.batches),
                 run.estimate() - 3 * run.balanced_estimate(),
                 "" if run.figure_rows is None else ", %d batch rows" % run.figure_rows))
    for name in TILE_RUNS:
        if arguments.only and arguments.only != "tile_" + name:
            continue
        run = TileRun(name)
        TILE_BUILDERS[name](run)
        entries, records = run.write(arguments.out)
        print("%-14s %6d entries %5d batches %7d batch rows"
              % ("tile_" + name, entries, records, run.rows_total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
