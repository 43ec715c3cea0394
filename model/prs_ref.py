QUADS = 256
SLOT_BYTES = 0x5000
HEADER_BEATS = 2
MIN_BEATS = 66
MAX_BEATS = 546

UNIFORM = 0
SAMPLE_RESOLVED = 1
BASE_PLUS_DELTA = 2
RAW = 3

RECORD_WORDS = {UNIFORM: 2, SAMPLE_RESOLVED: 5, BASE_PLUS_DELTA: 10, RAW: 17}
CLASS_NAMES = {UNIFORM: "uniform", SAMPLE_RESOLVED: "sample-resolved",
               BASE_PLUS_DELTA: "base-plus-delta", RAW: "raw"}

WORD_MASK = 0xFFFFFFFF


class Quad:
    """Sixteen samples, index 4*p+s, and the quad's mask word."""

    def __init__(self, samples, mask):
        if len(samples) != 16:
            raise ValueError("a quad has 16 samples")
        self.samples = [value & WORD_MASK for value in samples]
        self.mask = mask & WORD_MASK

    def __eq__(self, other):
        return self.samples == other.samples and self.mask == other.mask

    def __repr__(self):
        return "Quad(%s, mask=%08x)" % (
            " ".join("%08x" % value for value in self.samples), self.mask)

    def color(self, position):
        value = 0
        for sample in range(4):
            value |= self.samples[4 * position + sample] << (32 * sample)
        return value

    def to_int(self):
        """Packed as {mask, color 3, color 2, color 1, color 0}, 544 bits."""
        value = self.mask << 512
        for position in range(4):
            value |= self.color(position) << (128 * position)
        return value

    @classmethod
    def from_int(cls, value):
        samples = [(value >> (32 * index)) & WORD_MASK for index in range(16)]
        return cls(samples, (value >> 512) & WORD_MASK)


# PIXEL ADDRESSING

def quad_of(x, y):
    return 16 * (y // 2) + x // 2


def position_of(x, y):
    return 2 * (y % 2) + x % 2


def pixel_of(quad, position):
    """Pixel coordinates (x, y) of a quad's position."""
    x = 2 * (quad % 16) + position % 2
    y = 2 * (quad // 16) + position // 2
    return x, y


def bitrev8(step):
    result = 0
    for bit in range(8):
        if step & (1 << bit):
            result |= 1 << (7 - bit)
    return result


def walk_order():
    return [bitrev8(step) for step in range(QUADS)]


# CLASS DECISION

def channel_delta(value, base, channel):
    difference = ((value >> (8 * channel)) - (base >> (8 * channel))) & 0xFF
    return difference - 256 if difference >= 128 else difference


def within_delta(value, base):
    return all(-8 <= channel_delta(value, base, channel) <= 7 for channel in range(4))


def classify(quad):
    samples = quad.samples
    if all(value == samples[0] for value in samples):
        return UNIFORM
    if all(samples[4 * p + s] == samples[4 * p] for p in range(4) for s in range(4)):
        return SAMPLE_RESOLVED
    if all(within_delta(value, samples[0]) for value in samples):
        return BASE_PLUS_DELTA
    return RAW


# RECORDS

def encode_record(quad):
    code = classify(quad)
    samples = quad.samples
    if code == UNIFORM:
        colors = [samples[0]]
    elif code == SAMPLE_RESOLVED:
        colors = [samples[4 * p] for p in range(4)]
    elif code == BASE_PLUS_DELTA:
        field = 0
        for index in range(1, 16):
            for channel in range(4):
                delta = channel_delta(samples[index], samples[0], channel) & 0xF
                field |= delta << (16 * (index - 1) + 4 * channel)
        colors = [samples[0]] + [(field >> (32 * word)) & WORD_MASK for word in range(8)]
    else:
        colors = list(samples)
    words = [quad.mask] + colors
    assert len(words) == RECORD_WORDS[code]
    return code, words


def decode_record(code, words):
    if len(words) != RECORD_WORDS[code]:
        raise ValueError("record of class %d has %d words" % (code, len(words)))
    mask = words[0]
    if code == UNIFORM:
        samples = [words[1]] * 16
    elif code == SAMPLE_RESOLVED:
        samples = [words[1 + p] for p in range(4) for _ in range(4)]
    elif code == BASE_PLUS_DELTA:
        base = words[1]
        field = 0
        for word in range(8):
            field |= words[2 + word] << (32 * word)
        if field >> 240:
            raise ValueError("delta field bits 255:240 are not zero")
        samples = [base]
        for index in range(1, 16):
            value = 0
            for channel in range(4):
                nibble = (field >> (16 * (index - 1) + 4 * channel)) & 0xF
                delta = nibble - 16 if nibble >= 8 else nibble
                byte = ((base >> (8 * channel)) + delta) & 0xFF
                value |= byte << (8 * channel)
            samples.append(value)
    else:
        samples = list(words[1:17])
    return Quad(samples, mask)


# SLOT IMAGE

def record_length(quads):
    words = sum(RECORD_WORDS[classify(quad)] for quad in quads)
    return HEADER_BEATS + (words + 7) // 8


def header_bits(codes):
    value = 0
    for step, code in enumerate(codes):
        value |= code << (2 * step)
    return value


def slot_image(quads):
    """Beats 0 to length-1 of a tile's slot, each as (data, strobes)."""
    if len(quads) != QUADS:
        raise ValueError("a tile has 256 quads")
    codes = []
    stream = []
    for quad_index in walk_order():
        code, words = encode_record(quads[quad_index])
        codes.append(code)
        stream.extend(words)

    header = header_bits(codes)
    beats = [(header & ((1 << 256) - 1), WORD_MASK),
             (header >> 256, WORD_MASK)]

    for first in range(0, len(stream), 8):
        chunk = stream[first:first + 8]
        data = 0
        strobes = 0
        for slot, word in enumerate(chunk):
            data |= word << (32 * slot)
            strobes |= 0xF << (4 * slot)
        beats.append((data, strobes))

    assert len(beats) == record_length(quads)
    assert MIN_BEATS <= len(beats) <= MAX_BEATS
    return beats


def header_length(header):
    words = sum(RECORD_WORDS[(header >> (2 * step)) & 3] for step in range(QUADS))
    return HEADER_BEATS + (words + 7) // 8


def decode_slot(beats):
    """Quads and record length from a slot image; beats may carry strobes."""
    data = [beat[0] if isinstance(beat, tuple) else beat for beat in beats]
    header = data[0] | (data[1] << 256)
    length = header_length(header)
    if len(data) < length:
        raise ValueError("slot image has %d beats, header needs %d" % (len(data), length))

    stream = []
    for beat in data[HEADER_BEATS:length]:
        stream.extend((beat >> (32 * slot)) & WORD_MASK for slot in range(8))

    quads = [None] * QUADS
    position = 0
    for step, quad_index in enumerate(walk_order()):
        code = (header >> (2 * step)) & 3
        count = RECORD_WORDS[code]
        quads[quad_index] = decode_record(code, stream[position:position + count])
        position += count
    if any(stream[position:]):
        raise ValueError("unused words of the last data beat are not zero")
    return quads, length


def class_counts(quads):
    counts = {code: 0 for code in RECORD_WORDS}
    for quad in quads:
        counts[classify(quad)] += 1
    return counts
