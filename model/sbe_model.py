#!/usr/bin/env python3
# ============================================================================
# sbe_model.py : bit-exact reference model of the segment engine
# ============================================================================

import sys

import numpy as np

# ---------------------------------------------------------------- sizes
CHANNELS = 64
ROW_BYTES = 64
MAX_ROWS = 16
GROUPS = 4
CLASSES = 4
TILES = 4
SLOTS = 2
BEATS_PER_ROW = 4
CHUNK_ROWS = 4
STORE_CHUNKS = 64
DESCRIPTORS = 64
WEIGHT_BEATS = 256
SCALE_BEATS = 16
BATCH_SEGMENTS = 4
RESET_CYCLES = 16
THRESHOLD_RESET = (4, 8, 12)
TILE_NAMES = ("u_tile_nw", "u_tile_sw", "u_tile_ne", "u_tile_se")

# ---------------------------------------------------------------- packet types
PACKET_SEGMENT = 0
PACKET_WEIGHTS = 1
PACKET_SCALES = 2
PACKET_THRESHOLD = 3
PACKET_FLUSH = 4

BF16_POSITIVE_ZERO = 0x0000
BF16_POSITIVE_INF = 0x7F80
BF16_CANONICAL_NAN = 0x7FC0

MASK128 = (1 << 128) - 1


class StimulusError(Exception):
    pass


# ============================================================================
# Arithmetic
# ============================================================================

def scale_bf16(pooled, scale_bits):
    """BF16 of |scale| x pooled with one rounding to nearest even."""
    if pooled < 0 or pooled >= (1 << 25):
        raise ValueError("pooled sum outside 25 bits: %d" % pooled)
    exponent = (scale_bits >> 23) & 0xFF
    fraction = scale_bits & 0x7FFFFF

    # special scales
    if exponent == 0xFF:
        if fraction != 0:
            return BF16_CANONICAL_NAN
        return BF16_POSITIVE_INF if pooled > 0 else BF16_CANONICAL_NAN
    if exponent == 0:
        return BF16_POSITIVE_ZERO
    if pooled == 0:
        return BF16_POSITIVE_ZERO

    # exact product = product x 2^power
    product = pooled * ((1 << 23) | fraction)
    power = exponent - 150

    # keep 8 significant bits
    shift = product.bit_length() - 8
    if shift > 0:
        kept = product >> shift
        rest = product & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 256:
            kept = 128
            shift += 1
    else:
        kept = product << -shift

    biased = shift + power + 7 + 127
    if biased >= 0xFF:
        return BF16_POSITIVE_INF
    if biased <= 0:
        raise ValueError("subnormal result, impossible for a normal scale")
    return (biased << 7) | (kept & 0x7F)


def pooled_sums(rows, weights, scale_bits):
    """Sign-corrected, rectified sum over rows of x.W for every channel."""
    if len(rows) == 0:
        return [0] * CHANNELS
    activations = np.asarray(rows, dtype=np.int64).reshape(-1, ROW_BYTES)
    accumulators = activations @ np.asarray(weights, dtype=np.int64)
    signs = np.array([-1 if (bits >> 31) & 1 else 1 for bits in scale_bits], dtype=np.int64)
    rectified = np.maximum(accumulators * signs, 0)
    return [int(value) for value in rectified.sum(axis=0)]


def segment_result(rows, weights, scale_bits):
    pooled = pooled_sums(rows, weights, scale_bits)
    return [scale_bf16(pooled[c], int(scale_bits[c])) for c in range(CHANNELS)]


def result_chunks(channels):
    chunks = []
    for chunk in range(8):
        word = 0
        for j in range(8):
            word |= (channels[8 * chunk + j] & 0xFFFF) << (16 * j)
        chunks.append(word)
    return chunks


# ============================================================================
# Stream encoding
# ============================================================================

def signed_byte(value):
    return value - 256 if value >= 128 else value


def header_segment(segment_id, length, group):
    return (PACKET_SEGMENT | (length & 0x1F) << 8 | (group & 3) << 16
            | (segment_id & 0xFFFF) << 32)


def header_load(kind, tile, slot, group):
    return kind | (group & 3) << 16 | (tile & 3) << 18 | (slot & 1) << 20


def header_threshold(group, thresholds):
    t0, t1, t2 = thresholds
    return (PACKET_THRESHOLD | (group & 3) << 16 | (t0 & 0x1F) << 32
            | (t1 & 0x1F) << 40 | (t2 & 0x1F) << 48)


def header_flush():
    return PACKET_FLUSH


def row_beats(row):
    beats = []
    for j in range(BEATS_PER_ROW):
        word = 0
        for k in range(16):
            word |= (int(row[16 * j + k]) & 0xFF) << (8 * k)
        beats.append(word)
    return beats


def weight_beats(weights):
    beats = []
    for b in range(WEIGHT_BEATS):
        k = b // 4
        word = 0
        for j in range(16):
            c = 16 * (b % 4) + j
            word |= (int(weights[k][c]) & 0xFF) << (8 * j)
        beats.append(word)
    return beats


def scale_beats(scale_bits):
    beats = []
    for b in range(SCALE_BEATS):
        word = 0
        for j in range(4):
            word |= (int(scale_bits[4 * b + j]) & 0xFFFFFFFF) << (32 * j)
        beats.append(word)
    return beats


def decode_row(beats):
    row = []
    for word in beats:
        for k in range(16):
            row.append(signed_byte((word >> (8 * k)) & 0xFF))
    return row


def decode_weights(beats):
    weights = np.zeros((ROW_BYTES, CHANNELS), dtype=np.int64)
    for b, word in enumerate(beats):
        for j in range(16):
            weights[b // 4][16 * (b % 4) + j] = signed_byte((word >> (8 * j)) & 0xFF)
    return weights


def decode_scales(beats):
    scales = []
    for word in beats:
        for j in range(4):
            scales.append((word >> (32 * j)) & 0xFFFFFFFF)
    return scales


def payload_beats(header):
    kind = header & 0xF
    if kind == PACKET_SEGMENT:
        length = (header >> 8) & 0x1F
        return length * BEATS_PER_ROW if length <= MAX_ROWS else 0
    if kind == PACKET_WEIGHTS:
        return WEIGHT_BEATS
    if kind == PACKET_SCALES:
        return SCALE_BEATS
    return 0


# ============================================================================
# Engine
# ============================================================================

class Slot:
    def __init__(self):
        self.weight_group = 0
        self.weight_valid = False
        self.scale_group = 0
        self.scale_valid = False
        self.weights = None
        self.scales = None

    def serves(self, group):
        return (self.weight_valid and self.scale_valid
                and self.weight_group == group and self.scale_group == group)


class Segment:
    def __init__(self, segment_id, length, group, seq):
        self.segment_id = segment_id
        self.length = length
        self.group = group
        self.seq = seq
        self.rows = []
        self.error = False
        self.channels = None
        self.chunks = None
        self.klass = None
        self.batch_length = 0
        self.lost = False
        self.epoch = 0
        self.untimed = False


class Engine:
    """Stream-order model: every segment is computed with the configuration
    that precedes it in the stream, and batches are formed as the bins
    would form them without store-full partial dispatch."""

    def __init__(self):
        self.slots = [[Slot() for _ in range(SLOTS)] for _ in range(TILES)]
        self.segments = []
        self.by_id = {}
        self.batches = []
        self.undetermined = False
        self.untimed = False
        self.epoch = 0
        self.reset()

    # ---------------------------------------------------------------- reset
    def reset(self):
        for tile in self.slots:
            for slot in tile:
                slot.weight_valid = False
                slot.scale_valid = False
        self.thresholds = [list(THRESHOLD_RESET) for _ in range(GROUPS)]
        self.bins = [[] for _ in range(GROUPS * CLASSES)]
        self.open_partial = {}
        self.uncertain = set()
        self.header = None
        self.payload = []
        self.current = None
        for segment in self.segments:
            if segment.epoch == self.epoch:
                segment.lost = True
        self.epoch += 1

    # ---------------------------------------------------------------- class lookup
    def length_class(self, group, length):
        t0, t1, t2 = self.thresholds[group]
        if length <= t0:
            return 0
        if length <= t1:
            return 1
        if length <= t2:
            return 2
        return 3

    def serving_slots(self, group):
        return [(t, s) for t in range(TILES) for s in range(SLOTS)
                if self.slots[t][s].serves(group)]

    # ---------------------------------------------------------------- bins
    # A segment taken after a flush may join a partial batch of that flush
    # while the batch waits for a tile, so such a bin's batches are not known
    # until the bin is next emptied with nothing waiting.
    def close_batch(self, index, members):
        length = max(1, max(m.length for m in members))
        uncertain = index in self.uncertain
        for m in members:
            m.batch_length = 0 if uncertain else length
        self.batches.append((members[0].group, members[0].klass, length,
                             [m.segment_id for m in members]))
        return members

    def flush_bins(self):
        self.open_partial = {}
        for index in range(len(self.bins)):
            if self.bins[index]:
                members = self.close_batch(index, self.bins[index])
                self.bins[index] = []
                if len(members) < BATCH_SEGMENTS:
                    self.open_partial[index] = members
            self.uncertain.discard(index)

    def batches_sent(self):
        """Every chosen batch has reached a tile: a barrier or a drained engine."""
        self.open_partial = {}
        for index in list(self.uncertain):
            if not self.bins[index]:
                self.uncertain.discard(index)

    def make_dispatchable(self, segment):
        index = segment.group * CLASSES + segment.klass
        if index in self.open_partial:
            for m in self.open_partial.pop(index):
                m.batch_length = 0
            self.uncertain.add(index)
        self.bins[index].append(segment)
        if len(self.bins[index]) == BATCH_SEGMENTS:
            self.close_batch(index, self.bins[index])
            self.bins[index] = []

    # ---------------------------------------------------------------- stream
    def feed(self, beat):
        if self.header is None:
            self.header = beat & MASK128
            self.payload = []
            self.start_packet()
            if payload_beats(self.header) == 0:
                self.end_packet()
            return
        self.payload.append(beat & MASK128)
        if len(self.payload) == payload_beats(self.header):
            self.end_packet()

    def start_packet(self):
        header = self.header
        if header & 0xF != PACKET_SEGMENT:
            return
        segment_id = (header >> 32) & 0xFFFF
        length = (header >> 8) & 0x1F
        group = (header >> 16) & 3
        segment = Segment(segment_id, length, group, len(self.segments))
        segment.epoch = self.epoch
        segment.untimed = self.untimed
        if segment_id in self.by_id and not self.by_id[segment_id].lost:
            raise StimulusError("segment id %04x in use" % segment_id)
        self.segments.append(segment)
        self.by_id[segment_id] = segment
        if length > MAX_ROWS or not self.serving_slots(group):
            segment.error = True
            segment.channels = [0] * CHANNELS
        else:
            segment.klass = self.length_class(group, length)
        self.current = segment

    def end_packet(self):
        header = self.header
        kind = header & 0xF
        self.header = None
        if kind == PACKET_SEGMENT:
            self.end_segment(self.current)
            self.current = None
        elif kind in (PACKET_WEIGHTS, PACKET_SCALES):
            self.flush_bins()
            self.batches_sent()
            tile = (header >> 18) & 3
            slot = self.slots[tile][(header >> 20) & 1]
            group = (header >> 16) & 3
            if kind == PACKET_WEIGHTS:
                slot.weights = decode_weights(self.payload)
                slot.weight_group = group
                slot.weight_valid = True
            else:
                slot.scales = decode_scales(self.payload)
                slot.scale_group = group
                slot.scale_valid = True
        elif kind == PACKET_THRESHOLD:
            self.flush_bins()
            self.batches_sent()
            group = (header >> 16) & 3
            self.thresholds[group] = [(header >> (32 + 8 * i)) & 0x1F for i in range(3)]
        elif kind == PACKET_FLUSH:
            self.flush_bins()

    def end_segment(self, segment):
        for r in range(segment.length if segment.length <= MAX_ROWS else 0):
            segment.rows.append(decode_row(self.payload[4 * r:4 * r + 4]))
        if not segment.error:
            serving = self.serving_slots(segment.group)
            first = self.slots[serving[0][0]][serving[0][1]]
            for tile, index in serving[1:]:
                other = self.slots[tile][index]
                if (not np.array_equal(first.weights, other.weights)
                        or list(first.scales) != list(other.scales)):
                    raise StimulusError("group %d served by slots with different contents "
                                        "at segment %04x" % (segment.group, segment.segment_id))
            segment.channels = segment_result(segment.rows, first.weights, first.scales)
            self.make_dispatchable(segment)
        segment.chunks = result_chunks(segment.channels)

    def note_store_full(self):
        """The stream may wait for space: batches are timing dependent from here."""
        self.undetermined = True


# ============================================================================
# Self-tests
# ============================================================================

def float_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def double_to_bf16(pooled, scale_bits):
    """Second rounding path for finite normal scales, through the exact double."""
    value = abs(float(np.array([scale_bits], dtype=np.uint32).view(np.float32)[0])) * pooled
    if value == 0.0:
        return BF16_POSITIVE_ZERO
    bits = int(np.array([value], dtype=np.float64).view(np.uint64)[0])
    kept = bits >> 45
    rest = bits & ((1 << 45) - 1)
    if rest > (1 << 44) or (rest == (1 << 44) and (kept & 1)):
        kept += 1
    exponent = (kept >> 7) - 1023 + 127
    if exponent >= 0xFF:
        return BF16_POSITIVE_INF
    return (exponent << 7) | (kept & 0x7F)


SELF_TESTS = [
    # pooled, scale bits, expected BF16, case
    (1, float_bits(1.0), 0x3F80, "one"),
    (256, float_bits(1.0), 0x4380, "exact power of two"),
    (257, float_bits(1.0), 0x4380, "tie rounds to even, down"),
    (259, float_bits(1.0), 0x4382, "tie rounds to even, up"),
    (258, float_bits(1.0), 0x4381, "exact eight bits"),
    (1025, float_bits(1.0), 0x4480, "below half rounds down"),
    (1029, float_bits(1.0), 0x4481, "above half rounds up"),
    (511, float_bits(1.0), 0x4400, "carry into the exponent"),
    (3, float_bits(0.5), 0x3FC0, "fraction scale"),
    (1, 0x3F808000, 0x3F80, "scale tie to even, down"),
    (1, 0x3F818000, 0x3F82, "scale tie to even, up"),
    (1, 0x3F808001, 0x3F81, "sticky bit above half"),
    (1, 0x00800000, 0x0080, "smallest normal result"),
    (1, 0x7F7F7FFF, 0x7F7F, "largest finite"),
    (1, 0x7F7F8000, 0x7F80, "tie at the top overflows"),
    (2, 0x7F000000, 0x7F80, "overflow to infinity"),
    ((1 << 25) - 1, 0x7F7FFFFF, 0x7F80, "largest sum, largest scale"),
    ((1 << 25) - 1, float_bits(1.0), 0x4C00, "largest sum rounds up"),
    (5, 0xBF800000, 0x40A0, "negative scale takes its magnitude"),
    (0, float_bits(3.0), 0x0000, "zero sum"),
    (7, 0x00000000, 0x0000, "zero scale"),
    (7, 0x80000000, 0x0000, "negative zero scale"),
    (7, 0x00000001, 0x0000, "subnormal scale"),
    (7, 0x807FFFFF, 0x0000, "negative subnormal scale"),
    (7, 0x7F800000, 0x7F80, "infinite scale"),
    (0, 0x7F800000, 0x7FC0, "infinite scale times zero"),
    (7, 0xFF800000, 0x7F80, "negative infinite scale"),
    (0, 0xFF800000, 0x7FC0, "negative infinite scale times zero"),
    (7, 0x7FC00000, 0x7FC0, "quiet NaN scale"),
    (0, 0x7F800001, 0x7FC0, "signalling NaN scale"),
    (7, 0xFFFFFFFF, 0x7FC0, "negative NaN scale"),
]


def self_test(cases=SELF_TESTS):
    failures = 0
    for pooled, scale, expected, name in cases:
        got = scale_bf16(pooled, scale)
        if got != expected:
            failures += 1
            print("FAIL %-36s pooled %8d scale %08x expected %04x got %04x"
                  % (name, pooled, scale, expected, got))

    # rectification and pooling
    weights = np.zeros((64, 64), dtype=np.int64)
    weights[0][0] = 1
    weights[0][1] = -1
    weights[1][2] = -128
    rows = [[0] * 64 for _ in range(3)]
    rows[0][0], rows[1][0], rows[2][0] = 5, -2, 3
    rows[0][1] = rows[1][1] = rows[2][1] = -128
    scales = [float_bits(1.0)] * 64
    scales[1] = float_bits(-1.0)
    scales[2] = float_bits(-1.0)
    pooled = pooled_sums(rows, weights, scales)
    expected_pooled = [8, 8, 0] + [0] * 61
    if pooled[:3] != expected_pooled[:3]:
        failures += 1
        print("FAIL rectified pooling expected %s got %s" % (expected_pooled[:3], pooled[:3]))

    full = [[-128] * 64 for _ in range(16)]
    extreme = np.full((64, 64), -128, dtype=np.int64)
    pooled = pooled_sums(full, extreme, [float_bits(1.0)] * 64)
    if pooled[0] != 1 << 24:
        failures += 1
        print("FAIL largest pooled sum expected %d got %d" % (1 << 24, pooled[0]))

    # stream formats round trip
    weights = np.array([[((k * 7 + c * 13) % 256) - 128 for c in range(64)] for k in range(64)])
    if not np.array_equal(decode_weights(weight_beats(weights)), weights):
        failures += 1
        print("FAIL weight beat format")
    row = [((k * 29) % 256) - 128 for k in range(64)]
    if decode_row(row_beats(row)) != row:
        failures += 1
        print("FAIL row beat format")

    # random cases against rounding of the exact double
    generator = np.random.default_rng(7)
    for _ in range(4000):
        pooled = int(generator.integers(0, 1 << 25))
        scale = int(generator.integers(0x00800000, 0x7F800000)) | (int(generator.integers(0, 2)) << 31)
        if scale_bf16(pooled, scale) != double_to_bf16(pooled, scale):
            failures += 1
            print("FAIL random case pooled %d scale %08x" % (pooled, scale))
            break

    print("self-test: %d cases, %d failures" % (len(cases) + 4 + 4000, failures))
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_test() else 0)
